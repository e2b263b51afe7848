Final timing against sign-off
=============================

The flow's final timing (``flow/final_timing.tcl``) gave +11.3 ps on the top's worst setup path at SS, from the input ``bf_tuser`` to ``u_splitter.snap_parity``, where sign-off read +0.9 ps (top-signoff-02). The comparison below takes the routed top and lane of top-signoff-02 and lane-signoff-02 as they are, and sets the flow's final timing beside sign-off's own timing of those runs (``build/signoff/LEVEL/timing/MODE/CORNER/sta.tsv``). It was run on the working tree at commit ce4a69b.

Causes
------

The flow timed the top with parasitics of the router's own extraction. On the same layout and rules file these hold 119.7 pF of wire capacitance, where OpenROAD's extraction, which sign-off runs, holds 110.5 pF (the median net 14% less). The port budgets count from the registers' mean clock arrival, which the slower tree moved from 471.2 ps at sign-off to 462.1 ps in the flow at SS, so every input was launched 9 ps early. This was most of the 10.4 ps on the ``bf_tuser`` path. With sign-off's SPEF read in the flow's own session that path read +1.5 ps.

The router's timer also adds a term for gate inputs that switch together. On ``u_splitter.error_frame`` two ``OA331x1`` gates came out 9.7 ps slower than at sign-off, and the path read 17.2 ps against 26.5 ps. It is switched off in a hook of the tools folder (tools/README.rst, Layout timing).

Sign-off takes the reference register of the port budgets from the arrivals as they stand when the constraints are read. The CTS, hold and route stages read the constraints before they had any wire parasitics. On the routed top in func at SS and FF, reading the constraints ahead of the parasitics put 20 of the 40 worst endpoints more than 3 ps from sign-off, up to 5.7 ps. Reading them after a placement estimate left 2.0 ps at most, and reading them again after the extracted parasitics left 1.2 ps, as reading them once after the parasitics does.

The sessions were otherwise alike. Each loads one corner, with the lane's view of that corner only, the same constraints (drivers, loads, uncertainty and derates on cells and nets), and SRAM views equal to the platform's. The flow's final timing did not time the shift mode at all.

Changes
-------

* ``flow/extract.tcl`` extracts a DEF in OpenROAD with the platform's rules and via resistances. It writes ``6_final.spef`` after the final stage and ``5_2_route.spef`` after detailed routing, which the ECO stage now reads. The first is byte for byte sign-off's SPEF of the same layout, apart from its header.
* ``flow/finish.tcl`` runs the router's extraction only for the opens and shorts that stop it, and writes no SPEF.
* ``flow/final_timing.tcl`` runs for both modes at SS, TT and FF, enables recovery, removal and gating checks, and writes the worst 100 endpoints of each path group to ``6_final_MODE_CORNER.ends``.
* The CTS, hold and route stages estimate the wires before they read the constraints, the route stage reads them again on the global routes, and every timing session of the router sources the timer hook.
* ``scripts/compare_timing.py`` (``make compare-timing-top``, ``make compare-timing-lane``) compares the ten worst setup and hold endpoints of either report in each mode and corner that sign-off timed. It fails on a difference over 3 ps, an endpoint missing from either report, or a report that is missing or cannot be read. ``tests/cases/timing_compare_check.sh`` runs it on seven small cases in ``make check-cases``.

Results
-------

With the changes, the top's ten worst setup and ten worst hold endpoints agree with sign-off within 1.2 ps in both modes at every corner (120 endpoints), against 10.4 ps and 8 of 71 endpoints outside 3 ps before. The func endpoints in ps, setup at SS and hold at FF:

===== ====== ================================================== ======== =========== ==========
check corner endpoint                                           sign-off flow before flow after
===== ====== ================================================== ======== =========== ==========
setup SS     ``u_splitter.snap_parity$_SDFFE_PP0P_/D``          +0.9     +11.3       +1.8
setup SS     ``u_splitter.queue_count[1]$_SDFF_PP0_/D``         +10.5    +18.7       +11.4
setup SS     ``u_reset_control.g_gate[0].u_gate.u_icg/ENA``     +13.1    +17.3       +13.9
setup SS     ``u_splitter.ready$_SDFF_PP0_/D``                  +13.9    +22.6       +14.8
setup SS     ``u_splitter.write_pointer$_SDFF_PP0_/D``          +21.5    +29.9       +22.4
setup SS     ``u_splitter.error_frame$_SDFF_PP0_/D``            +26.5    +20.1       +27.3
setup SS     ``u_splitter.queue_count[0]$_SDFF_PP0_/D``         +27.9    +36.4       +28.8
setup SS     ``u_output_stage.u_queue.count[2]$_SDFF_PP0_/D``   +33.4    +31.8       +34.2
setup SS     ``u_output_stage.u_queue.count[3]$_SDFF_PP0_/D``   +33.9    +32.2       +34.8
setup SS     ``u_output_stage.u_queue.count[1]$_SDFF_PP0_/D``   +34.4    +32.7       +35.3
hold  FF     ``pair_data[2][6]$_DFFE_PP_/SI``                   +12.4    +13.2       +12.4
hold  FF     ``u_spine_column2.beat_data_out[1]$_DFFE_PP_/SI``  +12.5    +12.7       +12.5
hold  FF     ``area_high[1]$_DFF_P_/SI``                        +12.5    +12.5       +12.5
hold  FF     ``u_planner.bound[0][15]$_DFFE_PP_/SI``            +12.6    +12.9       +12.6
hold  FF     ``u_output_stage.written[0][2]$_SDFFE_PP0P_/SI``   +12.8    +12.9       +12.8
hold  FF     ``column_plan_beam_step[2][1]$_DFFE_PP_/SI``       +12.9    +13.1       +12.9
hold  FF     ``column_plan_row[2][2]$_DFFE_PP_/SI``             +12.9    +13.4       +12.9
hold  FF     ``u_spine_column1.beat_data_out[36]$_DFFE_PP_/SI`` +13.0    +13.2       +13.0
hold  FF     ``u_output_stage.fo_tdata[150]$_DFFE_PP_/SI``      +13.1    +13.2       +13.1
hold  FF     ``lane_plan_share_first[5][7]$_DFFE_PP_/SI``       +13.1    +13.2       +13.1
===== ====== ================================================== ======== =========== ==========

The 0.9 ps left on ``snap_parity`` comes from the reference register. The sign-off helper takes another branch in the router's session, and its register nearest the mean (``u_output_stage.written[0][9]``) reaches the late edge 0.9 ps before sign-off's (``u_output_stage.u_queue.storage[0][138]``).

The lane, with the same changes, agrees within 0.4 ps on 120 of its 122 endpoints, against 15.7 ps and 8 of 75 outside before. The two left are ``scan_out[1]`` at FF in both modes, at 145.6 ps in the flow against 163.4 ps at sign-off, so ``make compare-timing-lane`` fails.

Output ports
------------

The router's timer times an output delay with ``-reference_pin`` against the reference register's early arrival for setup, with reconvergence credit, and its late arrival for hold. OpenSTA does the opposite. An OpenROAD session on the lane's layout, parasitics and constraints read ``scan_out[1]`` at +163.4 ps against the register's late arrival of 182.0 ps, where the router's timer took the early 157.8 ps. The six output ports that were compared, in ps at SS:

============ ================== ===== ======== ======
level        port               check sign-off flow
============ ================== ===== ======== ======
``dsc_top``  ``fo_tvalid``      setup +107.2   +82.6
``dsc_top``  ``bf_tready``      setup +124.0   +89.1
``dsc_top``  ``fo_tdata[109]``  hold  +91.2    +66.7
``dsc_lane`` ``scan_out[1]``    setup +84.8    +55.9
``dsc_lane`` ``vox_index[0]``   setup +107.0   +78.1
``dsc_lane`` ``vox_valid``      hold  +93.3    +64.4
============ ================== ===== ======== ======

No option of the router changes this, and the constraints stay as they are. The flow is pessimistic at every output port by the spread of the reference register's arrival, so the repairs buy margin there that sign-off does not ask for, and a comparison fails wherever an output joins the ten worst paths. Timing the final report in OpenROAD would remove the difference, but OpenROAD leaves the registers behind every clock gate unclocked in shift with the approved library (17,959 unconstrained endpoints on this top at SS), so that was not done.

Top rebuilt with the changed stages
-----------------------------------

The top was then taken by hand through the Makefile's recipes from its clock tree to the final timing, on the placement of top-signoff-02 with 4 threads (about 4 minutes), and sign-off's slack check was run on the result with ``signoff run signoff/dsc_top.toml --only slack``. Every stage passed, with no router marker. The check passed (42 of 42 items, 790 s) and the flow agrees with it within 0.7 ps on all 122 endpoints of the comparison:

=============================== ============== ============
figure                          top-signoff-02 this rebuild
=============================== ============== ============
sign-off setup slack, func, SS  +0.9 ps        +3.5 ps
sign-off hold slack, func, FF   +12.4 ps       +11.1 ps
flow setup slack, func, SS      +11.3 ps       +3.0 ps
flow hold slack, func, FF       +12.5 ps       +11.1 ps
largest difference, 6 sessions  10.4 ps        0.7 ps
=============================== ============== ============

The worst setup path of the rebuild is ``bf_tvalid`` into the enable of ``u_reset_control.g_gate[0]``. The ``set_propagated_clock`` after the second reading of the constraints in the route stage was added after this run. The sign-off helper already propagates every clock when it measures the tree, so the line changes nothing there.

Not checked
-----------

The changed stages were not run on the lane. The lane's views now read OpenROAD's parasitics and the timer hook, and a top timed against such views has not been signed off. Flat timing and the power and drop scripts still time in the router's session without the hook. CI was not run.

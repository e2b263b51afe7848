Flat timing
===========

Sign-off times ``dsc_top`` against the Liberty views of ``dsc_lane``, so it sees neither the lanes' own paths as they sit in the top nor the real clock and wire on each side of a lane's pins. Flat timing links the top's netlist with six copies of the routed lane netlist below it (``u_lane0`` to ``u_lane5``), reads each lane's extracted parasitics under its instance and the top's own parasitics, and times the whole in both modes at every corner. ``make flat-timing`` runs it. The script ``scripts/flat_timing.tcl`` runs in the router's command line, one session for each step, mode and corner, and ``scripts/check_flat_timing.py`` reads the reports and gives the verdict.

Inputs
------

Every input is a make variable, so that the same target serves the routed top later.

===================== ================================== ==========================================================
variable              default                            content
===================== ================================== ==========================================================
``FLAT_TOP_DB``       ``build/dsc_top/3_place.odb``      the top's database, for the views step and the estimate
``FLAT_TOP_NETLIST``  ``build/dsc_top/3_place.v``        the top's netlist, linked in the flat step
``FLAT_TOP_SPEF``     empty                              the top's parasitics; empty takes the placement estimate
``FLAT_TOP_CLOCKS``   ``ideal``                          ``propagated`` once the top has its clock tree
``FLAT_LANE_DB``      ``build/dsc_lane/6_final.odb``     the routed lane, timed alone in the lane step
``FLAT_LANE_NETLIST`` ``build/dsc_lane/6_final.v``       the routed lane's netlist, linked six times
``FLAT_LANE_SPEF``    ``build/dsc_lane/6_final.spef``    the lane's extracted parasitics
``FLAT_LANE_VIEWS``   ``build/dsc_lane/views/*.lib``     the lane's Liberty views at SS, TT and FF
``FLAT_MODES``        ``func shift``                     modes, each with ``constraints/dsc_top.MODE.sdc``
``FLAT_CORNERS``      ``SS TT FF``                       corners, one session each
===================== ================================== ==========================================================

For the routed top, set ``FLAT_TOP_DB``, ``FLAT_TOP_NETLIST`` and ``FLAT_TOP_SPEF`` to ``build/dsc_top/6_final.odb``, ``6_final.v`` and ``6_final.spef``, and ``FLAT_TOP_CLOCKS=propagated``. The run first copies every input into ``build/flat_timing/inputs/``, so that a rebuild of either level during the run cannot mix two layouts, and writes the commit, the date and an MD5 prefix of each file to ``inputs.txt``. A missing or unreadable input stops the run with ``flat timing: missing input``.

Steps
-----

===================== ==========================================================================================
step                  session
===================== ==========================================================================================
``estimate``          once: the top's database with the flow's wire values (``flow/set_rc.tcl``), and
                      ``estimate_parasitics -placement -spef_file``; left out when ``FLAT_TOP_SPEF`` is given
``views``             the top's database with the lane's view of the corner and the top's parasitics, as
                      sign-off sees the top
``lane``              the lane's database with its parasitics and ``constraints/dsc_lane.MODE.sdc``, read as
                      ``flow/dsc_lane/final_timing.tcl`` reads them
``flat``              both netlists linked from Liberty, the top's parasitics, the lane's parasitics with
                      ``read_spef -path u_laneN`` for each lane, and ``constraints/dsc_top.MODE.sdc``
===================== ==========================================================================================

Each session loads one corner only: the approved Liberty files of that corner and the SRAM views, which are typical at every corner. It also takes the timer settings that every timing stage of the flow takes (``TIMER_SETUP``, tools/README.rst), so that the inputs of a gate that carry one signal are timed one by one, as at sign-off. Without them the router's timer read an ``AO32x1`` behind a lane's output 15 ps faster than sign-off, and the hold of that path 10.2 ps better at SS (76.3 ps with the settings, 66.0 without, on the routed top of commit 18907c1's flow). The lane has one extraction for all corners, as in the lane's own final timing, since ASAP7 has one set of wire values. A net that crosses a lane's pin is annotated from both files, and the timer joins the two parts at the hierarchical pin. The nets of tie cells carry constants and have no parasitics. Every other net that reaches a load must be annotated whole, which also catches parasitics of another layout, whose pins the reader cannot find.

Constraints
-----------

The top's constraint file of the mode is read whole. After it, every session sets the following, so that the run does not depend on the file carrying them:

* derates of 0.95 early and 1.05 late on cell and net delays.
* derates of 0.90 early and 1.10 late on the cell delays of ``fakeram7_128x64`` and ``fakeram7_256x32``. The lane's SRAMs need this line, because only the lane's constraints carry it.
* the clock uncertainty of the limits, from ``signoff/dsc_top.limits.toml`` and ``signoff/dsc_lane.limits.toml``, where each pair gives hold and then setup. The two files must agree on a clock, or the run stops.

=========== ====== ====== =========
clock       mode   hold   setup
=========== ====== ====== =========
``clk``     both   8 ps   21 ps
``reg_clk`` both   150 ps 150 ps
=========== ====== ====== =========

Clocks before the top's tree
----------------------------

A placed top has no clock tree. Its clock stays ideal, as in the top's own placement, because the unbuffered clock net of about 7,800 pins would add several nanoseconds. Each lane's tree is timed from its root buffer (``u_laneN/clkbuf_0_clk/A``) by a generated clock ``u_laneN_clk``, divided by 1 from ``clk``, propagated, with the slew of an ideal clock (0) at the root. The generated clock takes the uncertainty of ``clk``. Its source latency is the negative of the lane's mean register arrival (midway between early and late, SRAMs left out), so that the lane's registers are centred on the top's ideal edge. This takes the top's tree to be balanced against the lanes' mean arrival. Paths inside a lane do not depend on it. Paths across a lane's pins do, and are estimates until the top has its tree.

With ``FLAT_TOP_CLOCKS=propagated`` no clock is generated: ``clock_tree_built`` is set, the parasitics are read before and after the constraints, and every clock is propagated from its port. The port budgets of the top's file then count from the mean arrival over the registers of the whole flat design, lanes included, which is not what sign-off counts on the top alone.

Reports
-------

Each session writes into ``build/flat_timing/MODE/CORNER/``:

=========================== ================================================================================
file                        content
=========================== ================================================================================
``STEP.log``                the session, with a line ``flat_timing: STEP MODE CORNER KEY ...`` for each figure
``STEP.time``               wall time and peak memory of the session
``STEP_paths_*.rpt``        the worst path of each kind, with clock, slew, load and fanout
``STEP_electrical.rpt``     slew, capacitance and fanout violators, not judged
``STEP_check_setup.rpt``    the timer's own list of unclocked and unconstrained pins
=========================== ================================================================================

The worst setup and hold path is reported for each kind:

=============== ======================================================================== ===========
kind            paths                                                                    steps
=============== ======================================================================== ===========
``all``         every path                                                               all
``top``         from a port or top cell to a port or top cell                            views, flat
``top_to_lane`` through an input pin of a lane (``clk`` left out), ending at the view    views, flat
                in the views step
``lane_to_top`` through an output pin of a lane, starting at the view in the views step  views, flat
``inside``      from a lane cell to a lane cell                                          lane, flat
=============== ======================================================================== ===========

The summary lines also give the total negative slack, the count of unconstrained endpoints, the count of loaded nets without parasitics, each clock's uncertainty and each lane's mean latency. ``build/flat_timing/summary.txt`` holds the judge's table.

Verdict
-------

The judge reads every summary line. A line it cannot read, a figure that is missing, a path report without a slack line or with a worst slack other than the summary's, and a missing session log fail the run as unparsed. For each mode and corner of the flat step, these items fail:

=============================== ===========================================================
item                            fails on
=============================== ===========================================================
``setup/MODE/CORNER``           negative setup slack
``hold/MODE/CORNER``            negative hold slack
``unconstrained/MODE/CORNER``   an endpoint without a timing check
``parasitics/MODE/CORNER``      a loaded net that no file annotates, or annotates in part
=============================== ===========================================================

A failing item is excused by a row ``dsc_top:flat_timing:ITEM reason`` in ``signoff/pending``, where ``ITEM`` may hold ``*``. The run then ends ``OPEN`` with exit 0, and a row that covers nothing is printed as a note. Setup is judged at every corner that runs. The views and lane steps are printed beside the flat figures and not judged, since sign-off and the lane's flow judge them.

Failure cases
-------------

``make flat-timing-cases`` runs the following, each of which must fail:

* ``tests/cases/flat_timing_check.sh`` gives the judge summaries written from ``tests/cases/flat_timing_summary.log`` with negative setup and hold, unconstrained endpoints, unannotated nets, a missing line, a line that cannot be read, a path report that disagrees, a missing report and a missing session, and checks the pending rows. It needs no router and ends with ``N passed, N failed``.
* ``tests/cases/flat_timing_slow_lane.py`` puts 40 ``BUFx2_ASAP7_75t_R`` in front of the data pin of ``u_beam_pass.g_interp[1].u_interp.high_product[0][9]$_DFF_P_``, the end of the lane's worst setup path, in a copy of the lane netlist. Flat timing of that copy must fail ``setup/func/SS`` and name the register as the worst path inside the lanes.
* a lane parasitics file that does not exist (``tests/cases/flat_timing_absent.spef``) must stop the run as a missing input.

All three were seen to fail as expected. The lengthened path read -1,074.8 ps inside the lanes (17.7 ps before), and the run also failed ``parasitics/func/SS`` on 242 nets, the 240 new ones and the two parts of the net that the chain cut. A trial that read the top's estimate from one placement beside the netlist of the next failed ``parasitics/func/SS`` on 1,275 nets, since the reader could not find their pins.

Results
-------

The first run used commit abac30d, before the scan pipeline registers, with the script and checker described here, and these inputs:

=========================================== =================== ==============
file                                        date (UTC)          MD5 prefix
=========================================== =================== ==============
``build/dsc_top/3_place.odb``               2026-12-23 17:42:54 b06022683551
``build/dsc_top/3_place.v``                 2026-12-23 17:42:54 44be3fa726fd
``build/dsc_lane/6_final.odb``              2026-12-23 16:50:57 798532abb796
``build/dsc_lane/6_final.v``                2026-12-23 16:50:58 cfc9c3f542d3
``build/dsc_lane/6_final.spef``             2026-12-23 16:51:02 723251e0aaf5
``build/dsc_lane/views/dsc_lane_SS.lib``    2026-12-23 17:16:36 4a70f3769f3c
``build/dsc_lane/views/dsc_lane_TT.lib``    2026-12-23 17:16:42 8cb76e2b8e8b
``build/dsc_lane/views/dsc_lane_FF.lib``    2026-12-23 17:16:47 7e64968cdccb
=========================================== =================== ==============

The views come from the same lane database and parasitics. The lane step equals the lane flow's own final timing of that build (setup 17.71, 111.96 and 154.37 ps, hold 29.34, 18.99 and 11.18 ps at SS, TT and FF).

Every figure across a lane's pins is an estimate: the top's wires are estimated from placement, the top's clock is ideal with the balance described above, and paths through an SRAM rest on its typical view. The worst slack in ps:

====== ====== ============ ============= ============ ============ ============= ============
mode   corner setup flat   setup views   setup lane   hold flat    hold views    hold lane
====== ====== ============ ============= ============ ============ ============= ============
func   SS     -68.6        -30.5         17.7         -98.0        -98.0         29.3
func   TT     62.6         85.8          112.0        -115.2       -115.2        19.0
func   FF     133.7        144.0         154.4        -124.7       -124.7        11.2
shift  SS     151.7        151.7         3,750.2      -98.0        -98.0         29.3
shift  TT     337.0        337.0         3,827.0      -115.2       -115.2        19.0
shift  FF     441.4        441.4         3,869.4      -124.7       -124.7        11.2
====== ====== ============ ============= ============ ============ ============= ============

No endpoint was unconstrained and every loaded net was annotated whole in every session. The worst path of each kind in ``func``, flat against the views (inside the lanes, against the lane alone), runs through the same pins in both, where the views end or start at the lane's pin:

====== ================= ======= ======== ==================================================================
corner kind              flat    views    worst flat path
====== ================= ======= ======== ==================================================================
SS     setup top to lane -68.6   -30.5    ``scan_in[23]`` to ``u_lane2/plan_elev_start_q[2]`` (SI)
SS     setup lane to top -44.3   -28.1    ``u_lane3/plan_elev_step_q[4]`` to ``scan_out[30]``
SS     setup inside      17.7    17.7     ``u_beam_pass.taps_phase[1][2]`` to ``g_interp[1]``'s ``high_product[0][9]``
SS     hold top to lane  145.6   179.2    ``column_plan_width[1][3]`` to ``u_lane1/plan_width_q[3]``
SS     hold lane to top  96.4    115.1    ``u_lane4/vox_valid`` to ``pair_data[4][3]``
SS     hold inside       35.2    35.2     ``u_beam_pass.taps_background[0][1]`` to ``[0][0]`` (SI)
TT     setup top to lane 62.6    93.1     ``scan_in[22]`` to ``u_lane2/plan_elev_start_q[8]`` (SI)
TT     setup lane to top 73.1    85.8     as at SS
TT     hold top to lane  95.9    121.9    as at SS
TT     hold lane to top  64.9    80.4     as at SS
TT     hold inside       21.0    21.0     as at SS
FF     setup top to lane 133.7   159.8    as at TT
FF     setup lane to top 141.4   152.4    as at SS
FF     hold top to lane  64.8    87.4     ``column_plan_background[1][10]`` to ``u_lane4/plan_background_q[10]``
FF     hold lane to top  47.0    61.1     as at SS
FF     hold inside       12.4    12.4     as at SS
====== ================= ======= ======== ==================================================================

The ``shift`` mode gives the same hold figures, and setup of at least 151 ps.

Inside the lanes, flat timing equals the lane alone to 0.1 ps at every corner and in both modes, because each lane's tree is timed from its root on the same parasitics, one corner a session. Across the lane's pins the views are optimistic by 11 to 38 ps on the same paths. Two causes were found. The views place the lane's tree under an ideal clock by its earliest register for setup and its latest for hold (``min_clock_tree_path`` 232.9 ps and ``max_clock_tree_path`` 268.0 ps at SS), where flat timing takes the mean (251.2 ps). The views' setup and hold arcs also hold the lane's clock latency without the 5% derate that flat timing puts on every clock buffer, while their clock-to-output arcs take the top's cell derate. Both causes were removed later (Corrected lane views below).

The misses at the placed top are the top's own, and the views show them too. Hold fails on the ``reg_clk`` scan links of ``u_reg_port`` (down to -124.7 ps at FF), which have no hold repair before the top's tree under the 150 ps hold uncertainty. Setup fails at SS on the scan paths from ``scan_in`` into lane 2 and from lane 3 to ``scan_out[30]``, and on the top's own path into ``product_high[16]`` (-4.1 ps). The electrical reports, which are not judged, list no violation.

A whole run of both modes and three corners took 5.7 minutes on 4 threads. Each flat session took 46 to 55 s and 3.3 GB at most, each views session 2.4 to 3.7 s (0.56 GB), each lane session 4.6 to 5.7 s (0.81 GB) and the estimate about 2 s.

The top with its tree
~~~~~~~~~~~~~~~~~~~~~

A trial took the top's database after its clock tree and hold repair (``build/dsc_top/4_2_hold.odb`` of 17:45:25, MD5 224a5bd6e7b5, with a netlist written from it) with ``FLAT_TOP_CLOCKS=propagated``, its wires still estimated from placement. Every clock is then propagated from its port, and no balance is assumed. In ``func`` (ps):

====== ============ ============= ============ ============= ================= =================
corner setup flat   setup views   hold flat    hold views    hold top to lane  hold lane to top
====== ============ ============= ============ ============= ================= =================
SS     -124.7       -113.4        31.9         31.9          136.2 / 153.6     55.6 / 55.9
TT     22.1         30.6          21.0         23.0          82.5 / 96.8       32.0 / 32.1
FF     99.9         100.6         12.4         14.9          47.9 / 59.4       16.3 / 16.4
====== ============ ============= ============ ============= ================= =================

The last two columns give flat and views. Hold passes at every corner, and the worst hold at FF is inside the lanes, as alone. Setup misses at SS on the scan path from ``scan_in[22]`` into lane 2 (-124.7 ps, -108.3 against the views) and on the top's own path into the address of ``u_planner.u_elev_table`` (-113.4 ps), and in ``shift`` at SS on the bound of ``rst_n`` to its synchronizer (-48.9 ps). With a real tree the views agree with flat timing on paths out of the lanes, within 0.3 ps of hold, and stay optimistic by 11 to 17 ps of hold on paths into them, which is the latency without derate in their check arcs. The top's constraints count their port budgets here from the mean arrival over all registers, lanes included. A flat session took 35 to 42 s and 3.9 GB at most.

Routed top
~~~~~~~~~~

On the routed top of commit 2cf16dc with the signed-off lane the run passed at every corner in both modes, with +17.3 ps of setup at SS (inside a lane, as alone) and +11.8 ps of hold at FF (the top's output register to ``fo_tdata[7]``). runs/flat-timing-01.rst holds the figures. On the routed top of make-signoff-01 (RTL of commit 19bcfd1, with the FIFO storage gates and the scan pipeline registers) it passed again, with +5.6 ps of setup at SS (the input ``bf_tuser`` into the splitter) and +12.5 ps of hold at FF. runs/flat-timing-02.rst holds the figures.

On the routed top of make-signoff-03 (commit 1fe2d0a, with the corrected lane views) the run failed on one path. Hold at FF reads -3.0 ps in both modes from the top's output register to ``fo_tdata[87]``, where sign-off against the lane views reads +12.6 ps as the top's worst hold. Setup passed at every corner, the worst +11.9 ps at SS from ``fo_tready`` into the output FIFO's count, and the worst paths inside a lane read as in the lane alone (+26.1 ps of setup at SS, +14.3 ps of hold at FF). ``scripts/compare_lane_pins.py`` set sign-off's timing of the top beside flat timing for the worst path of each mode, corner, check and direction across the lanes' pins. The 24 paths agree within 0.3 ps, none over the 5 ps limit. runs/make-signoff-03.rst holds the figures.

The flat session had taken the reference register of the port budgets from every register, the lanes' included, and chose one in lane 3 whose clock arrives 8 ps after the top's own reference. ``scripts/flat_timing.tcl`` now chooses it among the top's own registers, as sign-off and the boundary constraints do. On the same layouts flat timing then passed with +26.1 ps of setup at SS and +12.6 ps of hold at FF, equal to sign-off, and the 24 paths across the lanes' pins stayed within 0.3 ps (runs/flat-timing-03.rst).

Corrected lane views
~~~~~~~~~~~~~~~~~~~~

The lane's views are now written with the lane's derates in their setup and hold arcs and with both clock tree paths at the lane's mean register arrival (doc/integration.rst, Timing models). The routed lane and top of commit 18907c1's flow were timed again without a rebuild: ``make views`` wrote the new views from the unchanged lane, sign-off timed the top against them (``signoff run signoff/dsc_top.toml --only timing``, SIGNOFF PARTIAL with every timing item passed, the same worst slack as before), and ``make flat-timing`` ran with the routed top's inputs and passed. The worst path of each kind across the lanes' pins in ``func``, in ps, sign-off against flat timing:

====== ================= ============== ============== ========
corner paths             sign-off,      sign-off,      flat
                         old views      new views
====== ================= ============== ============== ========
SS     setup top to lane 125.9          106.5          106.5
SS     hold top to lane  170.3          151.5          151.5
SS     setup lane to top 106.0          106.0          106.0
SS     hold lane to top  76.3           76.3           76.3
TT     setup top to lane 303.6          289.7          294.3
TT     hold top to lane  107.5          92.3           92.3
TT     setup lane to top 276.7          276.7          277.1
TT     hold lane to top  51.8           51.8           51.7
FF     setup top to lane 395.3          383.6          387.6
FF     hold top to lane  61.9           49.8           49.8
FF     setup lane to top 366.6          366.6          366.5
FF     hold lane to top  37.4           37.4           37.3
====== ================= ============== ============== ========

The sign-off figures come from a separate OpenSTA session, not kept in the repository, that read sign-off's extraction, the top's DEF, the lane views and ``constraints/dsc_top.func.sdc``. Its worst setup and hold equal sign-off's at each corner. Paths into the lanes were 7.7 to 19.4 ps optimistic and now agree within 0.1 ps in hold and at SS. At TT and FF the worst setup path into a lane is another one in the views (``plan_beam_step[3]`` of lane 2, 4.0 and 4.6 ps pessimistic), whose pin carries about 18 fF of wire that the view lumps into the pin. Paths out of the lanes agree within 0.4 ps, before as after, because their clock-to-output arcs did not change. The views step of the run agrees with flat timing within 0.7 ps on the same kinds but for the same two setup paths. Flat timing's worst hold at FF is now +10.5 ps, equal to sign-off's +10.4 ps (it read +2.9 ps with the router's default timer settings).

What was not checked
~~~~~~~~~~~~~~~~~~~~

* Crosstalk, and the lane's parasitics at each corner apart, since there is one extraction.
* Recovery and removal are among the checks of every path kind, but the resets were not reported on their own.
* Path-based analysis, which the timer does not offer, so every figure is graph-based.

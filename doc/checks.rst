Checks of the project's own
===========================

The sign-off command judges function, logic, timing, layout and the rule decks of each level, but five targets of the specification lie outside what it measures: the SLVT share, the idle power, the sum of the two levels' static drops, the approved cell list in the layouts, and the spare cells. Each of these has a short script in ``scripts/`` and a make target in ``mk/checks.mk``. A target fails when its figure is over the bar, and also when an input is missing, unreadable or incomplete.

================================= ===================================== ========================= ======================
target                            bar                                   make target               script
================================= ===================================== ========================= ======================
SLVT share of each level          at most 35% of the standard cells     ``check-slvt``            ``check_slvt.py``
approved list, netlists, layouts  no instance of another cell           ``check-approved-all``    ``check_approved.py``
idle power of each level          at most 15% of full-load power        ``check-idle-power``      ``check_idle_power.py``
static drop, lane and top added   at most 3% on each rail               ``check-ir-split``        ``check_ir_split.py``
spare cells of each level         gates left 0.75% to 1.5% of the       ``check-spares``          ``check_spares.py``
                                  logic cells, one mix, every cell
                                  within 25 um of gates left
================================= ===================================== ========================= ======================

``make checks`` runs all five, and ``make check-cases`` runs the small bad inputs of ``tests/cases`` that each check must reject. Every target reads the level folders as they stand and never rebuilds them, so synthesis and layout must have run first.

The top's final layout is ``build/dsc_top``, which ``TOP_FINAL`` names in the Makefile. ``make signoff`` builds both levels to GDS and runs the sign-off command on ``signoff/dsc_lane.toml`` and ``signoff/dsc_top.toml``. It then runs the project's checks (``SIGNOFF_OWN``), flat timing of the top with its comparison across the lanes' pins, and the hand-off. Every part runs, and any failure fails the target.

SLVT share
----------

The script counts the instances of a netlist or of the COMPONENTS of a DEF by the LEF class of their cell. Standard cells are those of class ``CORE`` with logic, and an SLVT cell is one whose name ends in ``_ASAP7_75t_SL``. Taps (``CORE WELLTAP``), fill and decap (``CORE SPACER``) have no logic and are counted apart, as are macros (``BLOCK``): the SRAMs in both levels and the six lanes in the top. The share at the top is that of the top's own cells, because each lane is judged at its own level. A cell that no LEF names fails the check.

The inputs are the synthesized, placed and final netlists and DEFs of both levels (``LANE_DESIGNS`` and ``TOP_DESIGNS`` in ``mk/checks.mk``), the top's final files being those of ``TOP_FINAL``.

Approved cell list
------------------

``check_approved.py`` reads gate netlists (synthesis and the router's ``3_place.v`` and ``6_final.v``), the COMPONENTS of a DEF, and GDS, and lists every instance whose cell is not in ``build/kit/approved.txt``. The three macros of the design (``fakeram7_128x64``, ``fakeram7_256x32`` and ``dsc_lane``) are not judged. Taps, fill and decap are, because the list holds the kit's physical cells of every threshold flavour. ``check-approved-all`` checks every netlist, DEF and GDS of both levels, and fails when one of them is missing. The ``check-approved`` target of the Makefile covers the two synthesized netlists alone.

Spare cells
-----------

``check_spares.py`` reads a placed or final DEF with the LEFs of its cells, which give each cell's class, size and pin directions. Logic cells are those of class ``CORE`` other than taps, fill and decap, and not named ``spare_*``. Spares are grouped into clusters by the number in their names (``spare_N_KIND``), and a cluster's position is the mean of its cells' centres.

A spare gate is in use when its output is on a net, or when one of its inputs is on a net other than its cluster's tie nets (``spare_N_lo`` and ``spare_N_hi``). A tie cell is in use when its net reaches a pin outside its own cluster's spares. The connections are read from the NETS statements that name a spare. A gate in use counts as a logic cell, because it now does the work of one, so the share is that of the spare gates left, tie cells not counted. The mix and the spread are judged on every spare as placed, those in use included, because a metal fix changes no cell. The reach is measured to the clusters that still hold at least one gate left. For each kind of gate in use, the script also prints the distance from the farthest logic cell to a gate of that kind left. That figure is not judged, because a single gate in use can take some cells past 25 um for its kind.

The check fails (exit 1) when:

* the spare gates left are under 0.75% or over 1.5% of the logic cells,
* a cluster's cells differ from the mix of the most common cluster,
* a spare lies over 10 um from its cluster's position,
* a logic cell's centre lies over 25 um from every cluster with a gate left, or no cluster holds one,
* a spare gate has an input on no net,
* a spare gate in use drives no net.

It exits with 2 when an input cannot be read: a missing file, a cell that no LEF names or whose LEF gives no pin directions, a component that is not placed, a DEF without NETS, or a net statement that it cannot parse.

The place stage of each level runs it on ``3_place.def`` with the share held to 0.75% to 2.0%, since placement holds about a quarter fewer cells than the final layout, and fails when it fails. ``check-spares`` runs it on the lane's final DEF and on that of ``TOP_FINAL``. With ``--list FILE`` it writes the spares in use and then the spares left, each part under a comment line with its count (``# spares in use: N, with the nets they drive`` and ``# spares left: N``) and a header line. Each line gives the spare's cluster, name, cell and centre in um, tab-separated, and a spare in use also gives the nets that it drives, or ``-`` for none. ``make handoff`` hands the list off for each level (doc/integration.rst).

Idle power
----------

The workload run of the top-level testbench prints the full-load window (``full_start_ns`` to ``full_end_ns``, the middle half of the volume) and the idle window that follows the volume (``idle_start_ns`` to ``idle_end_ns``, 2,000 cycles with the clock running and no valid data). The sign-off power check takes the whole workload, or one window, so the ratio of the two is measured here.

The activity comes from a simulation of the layout netlist of the level, not of the RTL. For the lane, the testbench runs on the top's RTL with the lane's final netlist in all six lanes, and for the top on the top's netlist with the lanes as RTL. The SRAMs run as their models and the cells as zero-delay models written from the approved typical Liberty (``cell_models.py``). Every net of the netlist is traced, so the activity is exact for the workload, but glitches are not counted. The simulator counts the activity of the level's instance from a given time, so each window takes one run that counts from the window's start and stops at its end, and a third run of the whole workload must end in ``BENCH PASS`` with the same windows as the RTL run of ``make bench``. The three runs go side by side (``power_windows.py``, three threads). The simulation is four-state with every register starting at 0, and a window fails when one of its nets is unknown for any part of it, or when the file does not cover exactly the window. The power analysis reads activity for pins, so every cell pin of the window's file takes the activity of its net. The simulator and its options are set in ``tools/power.mk``. On 3 threads, with 4 for the power analysis, the lane's measurement takes about 4 minutes and the top's about 5, mostly the window runs (idle-power-01).

The power of each window is then reported for the lane's ``u_lane0`` on its routed database and parasitics, and for the top on its own layout, at the typical corner with the approved Liberty, the functional constraints and the propagated tree (``window_power.tcl``, run as ``$(PNR)``). Standard-cell power is the total less the macro and pad groups, so the SRAMs and, at the top, the lanes are left out. The check fails when fewer than 90% of the pins take their activity from the simulation. The layouts are named by ``LANE_POWER_DB``, ``LANE_POWER_SPEF`` and ``LANE_POWER_NETLIST`` and the same for the top, whose defaults are the final files of ``TOP_FINAL``. For a placed top, ``TOP_POWER_SPEF`` is left empty, and the wires are then estimated from placement with ideal clocks.

Static drop of both levels
--------------------------

The drops of the lane and the top add, and the specification shares the 3% of each rail as 1.0% in the lane and 2.0% at the top, with 2.5 mW for each SRAM. Sign-off holds each level to its own share (``ir_drop_pct`` in its limits file), so ``check_ir_split.py`` adds the worst drop of each rail over both levels from their ``report.json`` files and holds the sum to 3%. A level whose drop check did not run, a missing rail and a report that is missing all fail. With both levels within their shares the sum is within 3%, so the check mainly guards the shares and the presence of every figure.

``make ir-estimate-lane`` estimates the lane's drop independently, as a cross-check of the sign-off figure and not as a judgement. It runs the router's power grid analysis on the routed lane with the activity of the full-load window, the SRAMs at 2.5 mW each, and sources along every supply pin shape on M6 (``level_ir.tcl``), and reports the worst drop of each rail from the voltage files (``ir_estimate.py``).

Sign-off measures the top's drop too. ``make ir-estimate-top`` cross-checks it at full load and fails above the top's 2.0% share. It runs the same analysis on the routed top with the top's full-load activity, the two tables at 2.5 mW, each lane at the total power of the lane's own sign-off run (``power_mw`` in its ``report.json``, drawn at the lane's M6 supply pins), M8 and M9 at 8.4 and 8.9 ohm/um, and sources along every M9 pin shape. The drop inside each lane comes on top of this figure and is the lane's own sign-off figure.

Estimate against sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~

Both analyses feed a level over its supply pin shapes on their highest layer, along their whole length, and both take the same resistances on M1 to M7 and their vias. The estimate's per-micron values of the platform are turned into sheet resistances at each layer's minimum width, which gives the sign-off command's own figures (1.268 ohm/sq on M1, 0.832 on M2, 0.463 on M5, 0.380 on M6, 17.2 ohm for each V1 to V3 cut and 11.8 for V4 and V5). On the lane, feeding the whole pin shapes in place of the estimate's sources every micron moved neither rail's worst drop by more than 0.03 mV. Three things differ:

* Power. Sign-off takes the activity of the whole workload and gives each SRAM its Liberty power plus 2.5 mW (5.6 mW, 200.1 mW for the lane in all). The estimate takes the full-load window and 2.5 mW for each SRAM (104 mW for the lane). Because the gated clock branches are open longer in the full-load window, the cells around the lane's worst point draw 1.35 times the power of the whole workload there (825 against 610 uW over the 16 x 16 um around it, 192 against 148 uW in the clock buffers).
* The solver. The estimate runs the router's analysis and sign-off runs OpenROAD's. Given sign-off's own instance powers and the same feed and resistances, the router's analysis read 0.86% on VDD and 1.22% on VSS on the lane of lane-signoff-02, 1.28 and 1.24 times sign-off's figures. No third solution was made, so it is not known which of the two is closer.
* M8 and M9, at the top only. At the 0.04 um minimum width, 8.4 and 8.9 ohm/um are 0.336 and 0.356 ohm/sq. Sign-off takes 0.401 ohm/sq on M8 and M9 and 6.3 ohm for each V8 and V9 cut, so its mesh is 19% and 13% more resistive than the estimate's.

On the lane the first two account for the whole gap (runs/lane-ir-01.rst):

================================================================ ============ ============
analysis, lane of lane-signoff-02                                VDD          VSS
================================================================ ============ ============
sign-off (whole workload, SRAMs at Liberty plus 2.5 mW)          0.67%        0.99%
router's analysis, sign-off's powers, feed and resistances       0.86%        1.22%
``ir-estimate-lane`` (full-load window, SRAMs at 2.5 mW)         1.137%       1.602%
================================================================ ============ ============

At the top, sign-off would take the same feed (signoff/dsc_top.toml gives no sources) and the same lane power, so from the scripts its figure can be expected to differ from ``ir-estimate-top`` in four ways. The full-load activity of the top's own cells and the router's solver make the estimate the higher figure. The tables, which sign-off takes at their Liberty power plus 2.5 mW, and the lower M8 and M9 resistances make it the lower one. The sign of the difference was not known until sign-off ran there (Results at commit e5b5fcd). Two further points were not examined. The voltage files list each macro and lane at one point, so how each solver spreads a block's current over its pins is not known. The lane's figure is taken with its M6 pins fed along their whole length, while the top joins them only where its M7 straps cross, every 10.8 um, and whether the top's analysis counts the lane's M6 between those crossings was not checked.

Bad inputs
----------

=============================== =================================================================== ====================
script                          cases                                                               expected
=============================== =================================================================== ====================
``approved_check.sh``           a netlist, a DEF and a router netlist with cells outside the list   exit 1
``slvt_check.sh``               3 SLVT of 7 standard cells (43%), in a netlist and a DEF            exit 1
``slvt_check.sh``               a cell that no LEF names, and a missing file                        exit 2
``idle_power_check.sh``         idle at 20% of full load                                            exit 1
``idle_power_check.sh``         activity on the ports alone, and a level without reports            exit 2
``power_windows_check.sh``      a file longer than its window, a net unknown for part of it, states exit 2
                                that do not fill it, an unreadable net line, a file without its
                                duration or the scope, and a simulator that fails
``ir_split_check.sh``           0.98% in the lane and 2.10% at the top on VSS                       exit 1
``ir_split_check.sh``           a rail missing at one level, a drop check that did not run          exit 2
``ir_estimate_check.sh``        a voltage file without voltages                                     exit 2
``ir_estimate_check.sh``        a rail at 1.000% against a limit of 0.8%                            exit 1
``spares_check.sh``             one cluster of two (0.50%), a cluster with ``NAND2x2`` in place of  exit 1
                                ``NAND2x1``, a logic cell 60 um away, a spare flop 15 um from its
                                cluster
``spares_check.sh``             two gates and a tie cell in use (0.87% left), with the three listed exit 0
                                with their nets and the 17 left
``spares_check.sh``             a gate with an input moved and its output open, a gate with an      exit 1
                                open input, five gates of one cluster in use (0.69% left)
``spares_check.sh``             a missing DEF                                                       exit 2
=============================== =================================================================== ====================

Each script prints a line for every case and ends with the counts of passed and failed cases. Rows with exit 0 are inputs that the check must accept.

Results
-------

The newest figures come first.

Results of make-signoff-06
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` on the design files of commit e6c80de (runs/make-signoff-06.rst), with the top laid out from revision 1.2 and the lane unchanged, gave the figures below.

============================= ================================================================ ==========
check                         figure                                                           verdict
============================= ================================================================ ==========
SLVT share                    lane 8,668 of 56,175 standard cells (15.43%), top 6,825 of       pass
                              87,234 (7.82%), in each final netlist and DEF
approved list                 every netlist, DEF and GDS file of both levels, no cell outside  pass
                              the list
idle power, lane              1.336 mW idle of 23.262 mW full load (5.7%)                      pass
idle power, top               3.454 mW idle of 49.856 mW full load (6.9%)                      pass
drop split                    VDD 0.651% + 1.618% = 2.269%, VSS 0.650% + 1.494% = 2.144%       pass
top drop estimate             1.874% VDD at ``u_planner.u_elev_table``, 1.859% VSS at the      pass
                              clock buffer ``clkbuf_0__017846_``
spare cells, lane             69 clusters, 0.99% of 55,485 logic cells, every cell within      pass
                              23.0 um
spare cells, top              132 clusters, 1.23% of 85,914 logic cells, every cell within     pass
                              18.4 um
============================= ================================================================ ==========

The estimate reads 0.256 points above sign-off on ``VDD`` and 0.365 on ``VSS``. Its worst ``VSS`` point is the clock buffer ``clkbuf_0__017846_`` at (317.0, 217.6) um, while sign-off's stays at the elevation table.

Results at commit 7caecbc
~~~~~~~~~~~~~~~~~~~~~~~~~

The plain ``make signoff`` of a fresh clone of commit 7caecbc, the release 1.1 run (runs/release-1.1.rst), gave the figures below, equal to those of run make-signoff-04 on the same design files.

============================= ================================================================ ==========
check                         figure                                                           verdict
============================= ================================================================ ==========
SLVT share                    lane 8,668 of 56,175 standard cells (15.43%), top 6,158 of       pass
                              85,148 (7.23%), in each final netlist and DEF
approved list                 every netlist, DEF and GDS file of both levels, no cell outside  pass
                              the list
idle power, lane              1.336 mW idle of 23.262 mW full load (5.7%)                      pass
idle power, top               3.455 mW idle of 47.898 mW full load (7.2%)                      pass
drop split                    VDD 0.651% + 1.627% = 2.278%, VSS 0.650% + 1.503% = 2.153%       pass
top drop estimate             1.868% VDD and 1.773% VSS, both at ``u_planner.u_elev_table``    pass
spare cells, lane             69 clusters, 0.99% of 55,485 logic cells, every cell within      pass
                              23.0 um
spare cells, top              138 clusters, 1.32% of 83,768 logic cells, every cell within     pass
                              21.8 um
============================= ================================================================ ==========

In run make-signoff-03 the estimate had read 2.208% on ``VSS`` at a clock leaf buffer at the end of the rows beside the elevation table, 4.9 um from the nearest M5 strap pair, where sign-off read 1.55%. With an M5 pair at that row end (doc/plan.rst, Power grid) both analyses put their worst point at the elevation table again, and the estimate reads 0.24 and 0.27 points above sign-off, as before (runs/top-fixes-01.rst).

Results at commit e5b5fcd
~~~~~~~~~~~~~~~~~~~~~~~~~

The whole ``make signoff`` of a clean clone of commit e5b5fcd (run make-signoff-02) gave the figures below, on the RTL with the idle gates, the port registers and admission by parity, the lane with cut supply pins and row-end straps, and the flow of run timing-correlation-01.

============================= ================================================================ ==========
check                         figure                                                           verdict
============================= ================================================================ ==========
SLVT share                    lane 10,643 of 55,757 standard cells (19.09%), top 6,844 of      pass
                              85,309 (8.02%), in each final netlist and DEF
approved list                 12 netlists, DEFs and GDS files of both levels, no cell outside  pass
                              the list
idle power, lane              1.382 mW idle of 23.466 mW full load (5.9%)                      pass
idle power, top               3.370 mW idle of 49.079 mW full load (6.9%)                      pass
drop split                    VDD 0.651% + 1.636% = 2.287%, VSS 0.650% + 1.521% = 2.171%       pass
top drop estimate             1.861% VDD and 1.767% VSS, both at ``u_planner.u_elev_table``    pass
============================= ================================================================ ==========

The top's idle power fell from 13.243 mW to 3.370 mW with the gates over the gather slices, the spine, the lane pair, plan and register block registers, against an estimate of about 12% before the layout (the gates close for part of each volume too, and the clock tree below them was not counted in the estimate).

The estimate of the top's drop reads 0.23 points above sign-off on VDD and 0.25 on VSS, at the same point, the elevation table, and both analyses load the lanes in the same way, at their own runs' power at the centre of each cut pin shape. The estimate is the higher figure because it takes the activity of the full-load window, where sign-off averages the whole workload, and because the router's solver read the lane 1.24 to 1.28 times higher than sign-off's on the same powers (section Estimate against sign-off). The tables, which sign-off takes at their Liberty power plus 2.5 mW, and the lower M8 and M9 resistances of the estimate work the other way, by less. ``ir-estimate-top`` is kept as a cross-check only.

Results at commit 19bcfd1
~~~~~~~~~~~~~~~~~~~~~~~~~

The layouts of make-signoff-01 (RTL of commit 19bcfd1, flow of commit ff3cb0b) gave the figures below. The clean clone of that run and the working tree built the same layouts (equal MD5 of each DEF), and the idle power and the top's drop estimate were measured on the working tree's copy (runs/make-signoff-01.rst says why).

============================= ================================================================ ==========
check                         figure                                                           verdict
============================= ================================================================ ==========
SLVT share                    lane 11,400 of 55,490 standard cells (20.54%), top 6,375 of      pass
                              82,402 (7.74%), in each final netlist and DEF
approved list                 12 netlists, DEFs and GDS files of both levels, 49,233 to        pass
                              1,420,212 instances, no cell outside the list
idle power, lane              1.375 mW idle of 23.694 mW full load (5.8%)                      pass
idle power, top               13.243 mW idle of 49.432 mW full load (26.8%)                    fail
drop split                    lane 0.67% VDD and 0.99% VSS; the top's sign-off has no figure   fail
top drop estimate             1.852% VDD and 1.824% VSS, both at ``u_planner.u_elev_table``    pass
lane drop estimate            1.137% VDD and 1.602% VSS, at the root clock buffers             not judged
============================= ================================================================ ==========

Idle power, at most 15% (typical corner, final layouts with their parasitics; standard cells alone):

========== ========== ============ ========== ========== ========= ===============
level      window     sequential   clock      logic      standard  pins annotated
========== ========== ============ ========== ========== ========= ===============
lane       full load  11.526 mW    5.324 mW   6.843 mW   23.694 mW 98.3%
lane       idle       0.687 mW     0.517 mW   0.171 mW   1.375 mW  98.3%
top        full load  26.279 mW    11.362 mW  11.791 mW  49.432 mW 99.2%
top        idle       8.629 mW     4.502 mW   0.111 mW   13.243 mW 99.2%
========== ========== ============ ========== ========== ========= ===============

The FIFO storage gates took the lane from 23.2% to 5.8%. The top fails at 26.8%. In its idle window 5,094 of its 16,990 flops still take the clock: the assembly and word registers of the six gather slices (2,934), the spine columns (495), the lane pair registers (336), the column and lane plan registers (573), the register block and port (303) and smaller groups. These were counted from the clock nets' toggles in the idle window's activity. Gating the gather slices' assembly and word registers by their load enables, and the spine and column registers by their valid, is the change that this figure calls for. At the idle window's 1.69 uW of sequential power for each clocked flop, the gather slices account for about 5.0 mW of the 13.2 mW, which would leave about 17% before any saving in the clock tree. The spine, lane pair and plan registers (1,404 flops, about 2.4 mW) take it to about 12%. This is an estimate from the figures above, not a measurement.

These figures came from a two-state compiled simulation (Verilator) that traced every net from time zero, with each window taken as the difference of two runs. At the top its build took 2 hours 5 minutes and its runs 33 minutes. Its optimizations stopped with internal faults on the top's netlist, so the model was built without them, which kept every cell as an object of its own and gave two precompiled headers of 239 MB (about an hour) and 762 MB of C++ (about another hour). Tracing made each run five times slower. The present method (above) measured the same layouts again on the working tree of commit ce4a69b (idle-power-01). Every figure of the table came out the same to the third decimal, with the same share of annotated pins, and the whole check of both levels took 9.2 and 10.4 minutes in two runs:

========== ========== ================ ================ ====================
level      window     earlier method   present method   nets, equal toggles
========== ========== ================ ================ ====================
lane       full load  23.694 mW        23.694 mW        60,039 of 60,039
lane       idle       1.375 mW         1.375 mW         60,039 of 60,039
top        full load  49.432 mW        49.432 mW        83,665 of 83,665
top        idle       13.243 mW        13.243 mW        83,665 of 83,665
========== ========== ================ ================ ====================

Each net of both levels toggled exactly as often in each window as in the earlier runs. The lane's window files are identical line for line. At the top, 35 nets that never toggle in either window (the ``QN`` of flops that are never loaded, such as ``u_output_stage.total[1][0]``, and nets driven from them) hold the opposite level, so only their leakage moves, by 13 nW in the idle window.

RTL count with the register gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The gates of the register groups (doc/plan.rst, section Registers, clocks and resets) were counted ahead of a new netlist measurement. The flops of the top's synthesized netlist, before the change (RTL of commit 19bcfd1) and after it, were each traced to ``clk``, ``reg_clk`` or the clock gate that drives them, and the rising edges of every one of these clocks were counted in the RTL simulation of the workload run (``+test=workload +seed=1``), inside the idle window that the run prints (1,999 ``clk`` edges in each case). A flop counts as clocked when its clock has an edge in the window, and is weighted by its edges against those of ``clk``. The merge units and the output stage see the last 30 or 31 edges of the merge gate's hold at the start of the window, the register port sees 286 ``reg_clk`` edges, and the beamformer port register is clocked in every other cycle. Weighted figures are in parentheses where they differ from the count.

=============================== ======= ======= ================= =================
unit                            flops   flops   clocked           clocked
                                before  after   before            after
=============================== ======= ======= ================= =================
gather slices                   5,862   5,862   2,934             90
plan registers and credits      609     609     609               33
lane port registers             468     468     468               24
spine columns                   495     495     495               24
register block and port         303     351     303 (231.8)       148 (35.7)
``volume_total`` multiplier     127     127     127               127
scan pipeline registers         96      96      96                96
splitter                        926     1,074   36                37
beamformer port register                132                       132 (66.5)
resets and gate control         24      24      24 (22.3)         24 (22.3)
merge units and output stage    5,882   5,882   2,432 (37.7)      2,432 (36.5)
planner and background writer   2,196   2,196   0                 0
total                           16,988  17,316  7,524 (5,056.8)   3,167 (592.1)
=============================== ======= ======= ================= =================

Without the merge gate's hold, 5,092 flops are clocked in the window before the change and 735 after it. At 1.69 uW for each flop clocked in every cycle, the gates take 4,465 weighted flops, about 7.55 mW, from the 13.243 mW of the idle window, which leaves about 5.70 mW, 11.5% of the 49.432 mW full load. The same count over the full-load window falls from 13,986 to 12,922 weighted flops, because the gates also close during a volume, so the full-load power falls by about 1.8 mW at the same rate, and the ratio comes to about 12.0%. This is an estimate and not a measurement: the clock tree below the gates is not counted, the figure of 1.69 uW comes from the idle window of the netlist at commit 19bcfd1, and the layout adds and removes registers.

The top's drop estimate takes each lane at 200.08 mW, the power of the lane's own sign-off run, and feeds both rails over 11,640 points on the 24 M9 pin shapes. The drop inside the lanes comes on top of it.

Earlier results
~~~~~~~~~~~~~~~

The figures below come from the layouts in the build folders on the day of the runs: the lane synthesized at 16:49 and routed at 16:50 (``6_final``), an earlier routed lane of 15:18, and the top synthesized at 17:38 and placed at 17:42 (``3_place``). The top is not routed yet, so every target that names its final files fails for now.

SLVT share, at most 35%:

============================= ============ ============== ========== ========================
layout                        SLVT cells   standard cells share      not counted
============================= ============ ============== ========== ========================
lane ``synth.v``              6,078        47,706         12.74%     32 SRAMs
lane ``3_place.def`` and .v   12,548       51,498         24.37%     32 SRAMs, 4,743 taps
lane ``6_final.def`` and .v   12,945       54,656         23.68%     also 349,469 fill, decap
lane ``6_final.def`` (15:18)  10,479       56,375         18.59%     also 353,968 fill, decap
top ``synth.v``               1,497        59,298         2.52%      6 lanes, 2 SRAMs
top ``3_place.def`` and .v    2,119        65,681         3.23%      also 15,980 taps
top ``final.def`` and .v      missing                     fails
============================= ============ ============== ========== ========================

In the lane, the share nearly doubles between synthesis and placement (12.7% to 24.4%) and changes little after that.

On the final layouts of commit 2cf16dc (the signed-off lane and the routed top) the check passes at both levels:

============================= ============ ============== ==========
layout                        SLVT cells   standard cells share
============================= ============ ============== ==========
lane ``6_final.def`` and .v   10,517       54,444         19.32%
top ``6_final.def`` and .v    6,083        80,515         7.56%
============================= ============ ============== ==========

Approved list: every netlist, DEF and GDS of the lane (``synth.v``, ``3_place.v``, ``3_place.def``, ``6_final.v``, ``6_final.def``, ``6_final.gds``, 47,738 to 408,900 instances) and the top's ``synth.v``, ``3_place.v`` and ``3_place.def`` hold no cell outside the list. On the final layouts of commit 2cf16dc ``check-approved-all`` passes at both levels, the top's ``6_final.v``, ``6_final.def`` and ``6_final.gds`` (1,421,741 instances with fill) included.

Static drop: the lane's whole sign-off run (on a routed lane older than both above) gives 0.752% on VDD and 0.796% on VSS, each within its 1.0%. The top has no sign-off report yet, so ``check-ir-split`` fails on the missing figures.

Idle power, at most 15% (lane routed at 15:18, ``6_final.odb`` with ``6_final.spef``, typical corner):

============== ========== ============ ========== ========== ========= ===============
window         length     sequential   clock      logic      standard  pins annotated
============== ========== ============ ========== ========== ========= ===============
full load      15,606 ns  15.217 mW    6.723 mW   6.796 mW   28.736 mW 98.3%
idle           1,427 ns   4.455 mW     2.041 mW   0.160 mW   6.656 mW  98.3%
============== ========== ============ ========== ========== ========= ===============

The lane fails at 23.2%. Nearly all of its idle power is the clock into the registers (the clock pins count under sequential) and the tree, because the clock keeps running into the lane's registers between volumes. The netlist run ended in ``BENCH PASS`` with the RTL's windows. Every connected cell pin of the netlist took its net's activity, and the 1.7% of pins that the analysis still counts as unannotated were not examined.

The top is not measured. The simulator stopped with an internal fault on the top's placed netlist at its default optimization, both with the lanes as RTL and as netlists. With ``-O0`` it passed that point, but that build and its runs were not finished, and the top's figure would come from a placed layout with ideal clocks in any case. ``check-idle-power`` therefore fails at the top.

Lane drop estimate (``ir-estimate-lane``, lane of 15:18, full-load activity, 109 mW in all with the SRAMs at 2.5 mW each): 1.112% on VDD and 1.345% on VSS, both at the clock buffers near the middle of the lane. The sign-off figures above (0.752% and 0.796%) come from an older layout, the whole workload's activity and the sign-off command's own sources and resistances, so the two do not measure the same case. The estimate is over the lane's 1.0% share, which the next sign-off run of the lane should confirm or clear.

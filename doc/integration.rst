Integration notes
=================

Bridle-DSC is delivered as a hardened top level, ``dsc_top``, with six copies of the hardened lane partition ``dsc_lane`` inside it. The chip places ``dsc_top`` as one block of 520.668 x 488.160 um, with its own supply mesh on M8 and M9. This page gives what the chip around it must do and what it receives. The ports and registers, and the outcome where requests meet, are specified in doc/interface.rst.

The top carries revision 1.2 of the register map, with ``STATUS`` bit 3 (``ERROR_ANY``) and ``ID`` 0x4453_4302 (doc/interface.rst, Changes from revision 1.1). Its register port finishes no access during a core reset, because a copy of ``rst_n`` synchronized to ``reg_clk`` holds the acknowledgement off. An access that a core reset meets before its acknowledgement is performed once the core leaves reset, and acknowledged then (doc/plan.rst, Resets, and doc/interface.rst, Where requests meet). The top's final layout, ``build/dsc_top/``, is laid out from this RTL.

Both levels passed sign-off in make-signoff-06, ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on the design files of commit e6c80de, with SIGNOFF PASS for ``dsc_lane`` (28 checks passed) and for ``dsc_top`` (30 passed). Every project check, flat timing and the hand-off passed in the same run.

The tables of this page are renewed from the files of make-signoff-06 as the last section says.

Views handed over
-----------------

``make handoff`` writes the views of each level from the final database of the same build into ``build/handoff/dsc_lane/`` and ``build/handoff/dsc_top/``. The top's final database is that of ``build/dsc_top/``, which the Makefile names ``TOP_FINAL``. ``make signoff`` builds them too, after the sign-off runs and the project's own checks. Every view is read back once before the target passes: the LEF and GDS in KLayout, the Liberty, netlists and SPEF in OpenSTA, each linking and timing the level against its constraints. A view that cannot be read back fails the target.

==================== ================================= ======================================================= =====================================================
view                 file                              written from                                            read back
==================== ================================= ======================================================= =====================================================
layout               ``LEVEL.gds``                     the final GDS; the top's holds the lanes merged from    KLayout: one top cell inside the outline, no empty
                                                       the lane's own GDS                                      cell but the SRAMs, six lanes with their own layout
abstract             ``LEVEL.lef``                     the final database, in the SS session                   KLayout: outline, ``VDD`` and ``VSS`` on the supply
                                                                                                               layer, obstructions, pin names equal to the
                                                                                                               netlist's and the Liberty's
timing models        ``LEVEL_SS.lib``, ``_TT``,        the final database and its extraction, one corner a     OpenSTA: linked in a wrapper of the same ports and
                     ``_FF``                           session, from ``constraints/LEVEL.views.sdc``           timed against the boundary constraints, both modes
netlist              ``LEVEL.v``                       the final stage's netlist                               OpenSTA: linked, annotated and timed at each corner
netlist with supply  ``LEVEL_supply.v``                the final database, in the SS session                   OpenSTA: linked
parasitics           ``LEVEL_SS.spef``, ``_TT``,       the final stage's extraction                            OpenSTA: every loaded net annotated whole
                     ``_FF``
constraints          ``LEVEL_MODE_CORNER.sdc``         ``constraints/LEVEL.MODE.sdc`` by                       OpenSTA: read with the model and with the netlist
                                                       ``scripts/boundary_sdc.tcl``
scan chains          ``dsc_top_scan_chains.txt``       ``make chain-list``                                     the list's own check of gaps and pipeline registers
spare cells          ``LEVEL_spares.txt``              the final DEF, by ``scripts/check_spares.py``           the spare check itself: share, mix and reach
==================== ================================= ======================================================= =====================================================

The corners are those of the kit's libraries: SS at 0.63 V and 100 C, TT at 0.70 V and 25 C, FF at 0.77 V and 0 C. The timing models are written from constraints without a driving cell on the clock port, so that no port driver is counted into every arc, and with the block's own derates (Timing models below). Each is written in a session with its corner alone, because with several corners loaded the fast model takes the slow clock-to-output and hides hold misses. ASAP7 has one set of wire values, so the three parasitics files are copies of one extraction. The SRAM macros have typical views only, so every timing figure through them is an estimate.

The lane's views are byte for byte those that the top was built and signed off against (``build/dsc_lane/views/``). The lane's abstract and models serve where the chip wants to time or place the lanes on their own, and the lane's netlist and parasitics serve flat timing of the block.

``LEVEL_spares.txt`` lists the spares in use first, each by cluster, name, cell, the position of its centre in um and the net that it drives, and then the spares left, by cluster, name, cell and position. A comment line above each part gives its count. Neither level has a spare in use, so each list holds every spare: 1,320 at the top (1,056 gates and 264 tie cells) and 690 in the lane (552 gates and 138 tie cells).

``build/handoff/LEVEL/readback.txt`` gives the read-back of each level. The figures on this page come from make-signoff-06 unless another run is named.

Outline and pins
----------------

The top's pins lie on its four edges, on the layers below. Positions are in um from the block's lower left corner (make-signoff-06, shapes from the abstract, positions from the final DEF).

===== ================================================== ====== ============== =======================
edge  ports                                              layers pin shapes     position along the edge
===== ================================================== ====== ============== =======================
west  ``clk``, ``rst_n``, ``reg_rst_n``, ``bf_*``        M4, M6 82 M4, 53 M6   y = 232.8 to 268.3
east  ``fo_*``                                           M4, M6 143 M4, 101 M6  y = 220.1 to 267.8
north ``reg_clk`` and the register port                  M5, M7 48 M5, 36 M7   x = 169.3 to 341.8
south ``scan_en``, ``scan_in[55:0]``, ``scan_out[55:0]`` M5, M7 67 M5, 46 M7   x = 169.3 to 351.4
===== ================================================== ====== ============== =======================

``clk`` is on M6 at y = 232.8 um, ``rst_n`` on M6 at y = 264.3 um and ``reg_rst_n`` on M4 at y = 268.3 um. The north and south pins stand over the two channels between lanes (x = 169.24 to 181.15 um and 339.59 to 351.46 um).

The block's standard cells keep 1.08 um inside its outline, and the block keeps its own straps and taps 1.08 um from each lane. The chip must keep the same 1.08 um between the block's outline and its own cells, rails and straps on M1 to M7, and reach each pin on its own layer from outside the outline.

Nothing of the chip may be routed over the block. The abstract blocks M1 to M9 over the whole outline: M1 to M7 carry the block's signals and straps, and M8 and M9 are its supply mesh.

Supply
------

``VDD`` and ``VSS`` are pins on M9 (make-signoff-06, from the abstract), each 24 upright straps of 1.6 um, 21.6 um apart, running from y = 1.071 to 487.089 um. The ``VDD`` straps are centred at x = 502.68 - 21.6 k um (k = 0 to 23), and each ``VSS`` strap lies 2.8 um west of its ``VDD`` strap. The chip's supply must meet every one of these straps along its length. The block's drop figures take the supply as fed along the whole of every M9 strap (11,640 points on the 24 straps, doc/checks.rst). A sparser feed, such as bumps at a wide pitch, adds drop that no run here has measured.

The static drop is held to 3% of the supply on each rail for the block, shared as 1.0% inside the lane and 2.0% at the top, with 2.5 mW taken for each SRAM. The chip's own drop down to the M9 straps comes on top of this.

===== ===== ============================================= =====================================
level share measured                                      run
===== ===== ============================================= =====================================
lane  1.0%  0.651% on ``VDD``, 0.650% on ``VSS``          make-signoff-06
top   2.0%  1.618% on ``VDD``, 1.494% on ``VSS``          make-signoff-06
===== ===== ============================================= =====================================

The top's worst point on both rails is its elevation table (``u_planner.u_elev_table.u_macro``), with 11.3 mV on ``VDD`` at x = 266.5, y = 244.2 um and 10.5 mV on ``VSS`` at x = 266.5, y = 243.8 um. ``make ir-estimate-top`` reads 1.874% on ``VDD`` at the same table and 1.859% on ``VSS`` at the clock tree buffer ``clkbuf_0__017846_`` (x = 317.0, y = 217.6 um), and passes the 2.0% share. In make-signoff-03 the worst ``VSS`` point was a clock leaf buffer at the end of a row beside that table, where the estimate read 2.21%, because the regular M5 strap pair near that row end fell inside the table's halo. The top's grid therefore gives each row end beside the two tables that has no regular pair within 1.5 um a pair of its own (runs/top-fixes-01.rst). The sign-off command loads each lane at the centre of each of its supply pin shapes, and the lane's M6 pins are written in pieces, one for each M5 strap that feeds them, so that the load falls where the lane's current enters its pins (runs/top-ir-01.rst).

The block's current is estimated from the power runs below, at 0.70 V (TT). Each lane counts at the total power of its own sign-off run, its 32 SRAMs at 2.5 mW each included, and the top at its standard-cell power in the testbench's full-load and idle windows, with its two tables at 2.5 mW.

========= ==================================================== ======== ======= ======================================
state     parts                                                power    current runs
========= ==================================================== ======== ======= ======================================
full load 6 x 199.6 mW lanes, 49.9 mW top cells, 5.0 mW tables 1,252 mW 1.79 A  make-signoff-06
idle      6 x 1.336 mW lane cells, 3.45 mW top cells           11.5 mW  16 mA   make-signoff-06 (``check-idle-power``)
========= ==================================================== ======== ======= ======================================

Both are estimates. The idle figure leaves out the SRAMs' standby power, which their models do not give, and the lanes' power other than that of their standard cells. The lane's full-load standard-cell power in the window (23.3 mW) with 80 mW for its SRAMs is about half the sign-off run's 199.6 mW, in which each SRAM counts at its Liberty power plus 2.5 mW. The larger figure is used here. The sign-off command's own total for the whole block on the workload is 1,244.5 mW (make-signoff-06).

Clocks
------

``clk`` enters on the west edge at the spine, runs east along the spine to its centre and branches there to the six lanes and the spine's registers. ``reg_clk`` enters on the north edge and clocks only the register port (129 scan flops in make-signoff-06 and the synchronizers of its domain).

==================== ============== ============================================================
signal               requirement    note
==================== ============== ============================================================
``clk``              0.714 ns       a quarter of the volume store's 5.6 GT/s; uncertainty 21 ps setup, 8 ps hold
``reg_clk``          5.0 ns         asynchronous to ``clk``; uncertainty 150 ps
``scan_en``          0 in function  1 during scan shift at 100 MHz on both clocks
==================== ============== ============================================================

The insertion delay from each clock pin, with no driver on the pin (make-signoff-06), is given below. The mean is that of the top's own registers, from which the port budgets count (``dsc_top_CORNER.latency``). The range is that of the timer's earliest and latest clock tree paths at a 0 ps slew on the pin (``views_CORNER.log``), and reaches the registers inside the lanes.

========== ============= ======================= ============= =======================
corner     ``clk`` mean  ``clk`` range           ``reg_clk``   ``reg_clk`` range
                                                 mean
========== ============= ======================= ============= =======================
SS         483.1 ps      459.9 to 559.4 ps       309.6 ps      298.3 to 315.8 ps
TT         374.0 ps      356.7 to 431.7 ps       246.8 ps      238.3 to 252.2 ps
FF         314.0 ps      296.4 to 361.6 ps       211.9 ps      204.8 to 217.1 ps
========== ============= ======================= ============= =======================

The models give the mean for both the earliest and the latest clock tree path (Timing models), so the range does not appear in them. The mean insertion of ``clk`` moves by 169.2 ps between FF and SS. The chip's tree must bring the edge to ``clk`` early by the mean at each corner, so that the block's registers and their neighbours across the ports see one edge. A chip tree of other cells tracks the corners differently, and the difference counts against the port budgets below. The models' minimum period is 655.8 ps at SS for ``clk`` and 1,640.4 ps for ``reg_clk``, with the block's derates.

The two clocks have no phase relation, and need none. Every crossing between them passes a two-flop synchronizer (``dsc_sync``) with its data held stable, and is bounded at 714 ps without clock latency. In scan shift both run at 100 MHz, in phase.

Resets
------

==================== ============== ============================================================
signal               requirement    note
==================== ============== ============================================================
``rst_n``            16 ``clk``     minimum low time with ``clk`` running; asynchronous assertion
``reg_rst_n``        4 ``reg_clk``  minimum low time with ``reg_clk`` running; asynchronous assertion
==================== ============== ============================================================

Each reset asserts at once and is released through a synchronizer of its own clock. The 16 cycles of ``rst_n`` cover the synchronizer, the two register stages that take the reset to the lanes, the clock gates' latency and two clock edges. The two resets are independent and may come in either order or together. A core reset loses the volumes in flight and returns the configuration to its reset values. The geometry tables keep their contents through both resets and have no reset values, so software must write every row that a volume uses before its first volume. The release needs no timing from the chip, because each synchronizer retimes it. Inside the block the path from each reset port to its synchronizer is bounded at 714 ps.

Port budgets
------------

Each budget counts from the mean arrival of the port's clock at the top's registers, as the constraints give it (doc/constraints.rst). Seen from the block's clock pin, an input budget is later and an output budget earlier by the mean insertion delay of the corner. ``LEVEL_MODE_CORNER.sdc`` gives every budget so, with the clock defined on the block's pin. The functional mode's maximum delays at the pin (make-signoff-06, ``dsc_top_func_CORNER.sdc``) are:

============================================ ======= ============= ========== ========== ==========
ports                                        clock   budget        SS         TT         FF
============================================ ======= ============= ========== ========== ==========
``bf_tvalid``, ``bf_tdata``, ``bf_tlast``,   clk     in 285 ps     768.1 ps   659.0 ps   599.0 ps
``bf_tuser``
``bf_tready``                                clk     out 285 ps    -198.1 ps  -89.0 ps   -29.0 ps
``fo_tready``                                clk     in 357 ps     840.1 ps   731.0 ps   671.0 ps
``fo_tvalid``, ``fo_tdata``, ``fo_tkeep``,   clk     out 357 ps    -126.1 ps  -17.0 ps   43.0 ps
``fo_tuser``, ``fo_tlast``
``reg_req``, ``reg_we``, ``reg_addr``,       reg_clk in 2,250 ps   2,559.6 ps 2,496.8 ps 2,461.9 ps
``reg_wdata``
``reg_ack``, ``reg_rdata``                   reg_clk out 2,250 ps  1,940.4 ps 2,003.2 ps 2,038.1 ps
``scan_en``, ``scan_in``                     clk     in 215 ps     698.1 ps   589.0 ps   529.0 ps
``scan_out``                                 clk     out 215 ps    -268.1 ps  -159.0 ps  -99.0 ps
============================================ ======= ============= ========== ========== ==========

Every minimum delay is 0 from the mean arrival, so an input must hold until the mean insertion delay after the edge at the pin, and an output may change from the same time on. In scan shift every port has 30% of the 10 ns period. The budgets take each input driven by ``BUFx4_ASAP7_75t_R`` and each output loaded with 4 fF (8 fF on ``fo_*``).

With data at exactly these budgets, flat timing of the routed block with its six routed lanes gave +20.5 ps of setup at SS, from ``fo_tready`` into the output register ``fo_tdata[30]``, and +13.1 ps of hold at FF, on a scan input of the output stage (make-signoff-06). Both paths are the top's, and each is within 0.1 ps of the top's sign-off figure. The worst path inside a lane reads +24.0 ps at SS. Flat timing counts the budgets from the mean arrival at the top's own registers, as sign-off and the boundary constraints do. Flat timing in make-signoff-03 still took the reference over the lanes' registers as well, and read -3.0 ps of hold at FF on ``fo_tdata[87]`` on that layout, because that reference arrives 8 ps later (run flat-timing-03).

Timing models
-------------

Each model is written by ``flow/timing_model.tcl`` in a session of one corner that reads the level's final database, its extraction and ``constraints/LEVEL.views.sdc``. That file carries the block's own derates, 0.95 early and 1.05 late on cells and nets and 0.90 and 1.10 on the SRAMs. Trials on the routed lane showed what the router's timer puts into each kind of arc:

=============================== ======================================== ============================================
arc                             derates of the session                   clock insertion
=============================== ======================================== ============================================
setup and hold checks           taken: late data against the early       taken off, to the register of the worst path
                                clock for setup, the reverse for hold    
clock-to-output, early and late not taken                                included
clock tree paths, min and max   not taken                                earliest and latest register
minimum period, pulse width     taken                                    none
=============================== ======================================== ============================================

With the derates, the lane's ``in_last`` and ``rst_n`` setup and hold arcs grew by 18.6 to 19.7 ps at SS, about 5% of the lane's 247 ps insertion and of the path behind the pin, while no clock-to-output or clock tree figure moved. A reader's cell derate acts on the clock-to-output arcs, as on any cell, and never on check arcs. The block's variation is therefore counted once: inside the check arcs by the block, and on the clock-to-output arcs by the reader. The top's constraints need no derate of 1.0 on the lane's cell for this, and the chip must derate ``dsc_top`` with its own cell derates only, never with a check derate (``-cell_check``).

The timer writes the clock tree paths from the earliest and the latest register, and a reader with an ideal clock takes the first off every setup check and the second off every hold check and clock-to-output arc. The flow shifts both tables so that their figure at a 0 ps slew equals the mean register arrival of the clock at the corner, the point from which the port budgets count. A reader with an ideal clock then centres the block's registers on its edge, as flat timing and the budgets do, and a tree builder that balances on these paths balances on the mean. With propagated clocks neither path enters the timing.

The resets are bounded with the clock latency ignored, which a check arc cannot express, because the timer takes the insertion off it. The flow adds back the early insertion of the capture register of each reset's worst path (``rst_n`` 456.8 ps and ``reg_rst_n`` 286.5 ps at SS in make-signoff-06), so that the setup arcs of ``rst_n`` and ``reg_rst_n`` read the bound of the boundary constraints as flat timing does. These two arcs serve that bound alone: a reader that timed the resets as clocked inputs with their latency would read them pessimistic by the insertion.

``make handoff`` times each model in a wrapper and the same layout flat, in the router's timer with the flow's timer settings and the boundary constraints of each mode and corner: the lane's model against the lane's netlist with its extraction, and the top's against the top with its six routed lanes. It compares the worst path of every port bus, setup and hold, grouped as inputs by clock, outputs by clock and resets, and fails where a model reads more than 3 ps better or more than 30 ps worse than flat timing, unless ``signoff/pending`` holds a row ``LEVEL:handoff:CHECK/PORTS`` for it. ``build/handoff/LEVEL/flat_check.txt`` gives every row, and ``build/handoff/dsc_lane/edited_arc.txt`` shows the comparison failing on a lane model whose ``in_last`` setup arcs were made 20 ps shorter (20.0 ps optimistic). The earlier models were written at commit 18907c1's flow without derates and with the timer's clock tree paths.

The model less flat timing, in ps, on the routed lane and top of make-signoff-06, in ``func`` (``shift`` gives the same figures). Positive is optimistic:

====== ======= ================ ============== ============== ==============
level  check   ports            SS             TT             FF
====== ======= ================ ============== ============== ==============
top    setup   ``clk`` inputs   -5.4 to 0.1    -2.5 to 0.1    -2.4 to 0.0
top    hold    ``clk`` inputs   0.0 to 1.8     0.0 to 2.1     0.0 to 2.0
top    setup   ``reg_clk``      -3.1 to -1.3   -2.8 to -1.0   -2.6 to -1.0
               inputs
top    hold    ``reg_clk``      1.0 to 2.2     0.8 to 1.8     1.0 to 1.8
               inputs
top    setup   resets           -0.2 to 0.0    -0.1 to 0.0    -0.1 to 0.0
top    both    outputs          -1.3 to -0.1   -0.9 to -0.1   -0.7 to 0.0
lane   setup   inputs           -0.2 to 0.0    -0.2 to 0.1    -0.1 to 0.0
lane   hold    inputs           0.0 to 0.1     -0.1 to 0.0    0.0 to 0.1
lane   both    outputs          -0.8 to 0.6    -0.4 to 0.3    -0.5 to 0.2
====== ======= ================ ============== ============== ==============

The most optimistic arc is the hold of ``reg_addr``, 2.2 ps at SS, and the most pessimistic the setup of ``fo_tready``, 5.4 ps at SS. The comparison passed at both levels with no pending row. On the routed lane and top of commit 18907c1's flow the earlier models were 25.8 to 41.8 ps optimistic at SS on the top's inputs (324.4 to 456.0 ps on the resets) and 18.0 to 26.8 ps on the lane's, and 15.4 to 22.8 ps at FF on the top's inputs and 5.8 to 13.2 ps on the lane's. ``fo_tkeep``, whose four odd bits have their own buffers, agrees within 0.5 ps.

Three lane inputs read up to 9.4 ps optimistic in hold on that layout (``plan_width``, ``plan_base`` and ``plan_beam_start``), because the first buffer behind each sat about 110 um from its pin, and the model lumps the 18 fF of wire between them into the pin. The lane's clock tree stage now places the buffer behind every input at its pin (``flow/dsc_lane/cts.tcl``). On the lane rebuilt so, every lane group agrees with flat timing within 0.8 ps in both modes at SS, TT and FF, and no input's first cell lies more than 10 um from its pin (run lane-ports-01). make-signoff-06 gives the same 0.8 ps.

Scan
----

A tester sees 56 chains, from ``scan_in[c]`` to ``scan_out[c]``, with every scan port on ``clk``. Chains 0 to 47 are the lanes' chains (lane ``l`` on bits ``8 l`` to ``8 l + 7``), each with a plain pipeline register on ``clk`` at each end, and chains 48 to 55 are the top's own. The table gives the chains of the layout that is handed off (``make chain-list``).

============ ========================================== ============== ==========
ports        content                                    shift cycles   inverting
============ ========================================== ============== ==========
0 to 47      pipeline register, lane chain of 1,293     1,295          yes
             scan flops, pipeline register
48 to 50     top chain of 2,152 scan flops              2,152          no
51 to 54     top chain of 2,151 scan flops              2,151          yes
55           top chain of 2,151 scan flops and two      2,151          yes
             lockup latches, which add no cycle
============ ========================================== ============== ==========

During shift the tester must hold ``scan_en`` at 1, which also opens every clock gate, hold ``rst_n`` and ``reg_rst_n`` high, and run ``clk`` and ``reg_clk`` at 100 MHz in phase, with their pins at most 1 ns apart, because chain 55 passes the 129 ``reg_clk`` flops (flops 280 to 408) between its two lockup latches. Sign-off times these two hand-offs in shift with that skew (doc/constraints.rst, Exceptions). ``scan_en`` must be 0 in function. The pipeline registers have no scan enable and load at every ``clk`` edge, so in a capture cycle each takes the bit in front of it, and pattern generation must model them as non-scan stages. ``dsc_top_scan_chains.txt`` lists every chain in shift order (port, shift cycle, element, kind, clock), and doc/scan.rst describes the chains.

Spare cells
-----------

Both levels hold clusters of spare gates for fixes in the metal layers alone (doc/plan.rst, Spare cells). Each cluster has the same ten RVT cells: ``INVx1``, ``BUFx2``, ``NAND2x1``, ``NOR2x1``, ``AO22x1``, ``OA22x2``, ``XOR2x1``, ``SDFHx1`` and the ``TIELOx1`` and ``TIEHIx1`` that tie their inputs. ``AO22x1`` with the cluster's inverter stands in for a 2:1 mux, which the approved list lacks. The spare check of make-signoff-06 on the final layouts gave:

======== ======== ====== =========== ========== ================================ ==========================
level    clusters in use gates left  tie cells  share of the final logic cells   farthest logic cell
======== ======== ====== =========== ========== ================================ ==========================
lane     69       0      552         138        0.99% of 55,485                  23.0 um
top      132      0      1,056       264        1.23% of 85,914                  18.4 um
======== ======== ====== =========== ========== ================================ ==========================

The share is that of the gates left, and the logic cells include the gates in use. The farthest logic cell is measured to the nearest cluster that still holds a gate. Both levels are within the check's reach limit of 25.0 um, and ``make handoff`` wrote both lists. The cluster sites cover the free rows within 20 um of the placed logic as well as the placed cells, because in make-signoff-03 two slew repair buffers of the top stood in a stretch of a channel that was empty when the clusters were placed, 26.4 um from the nearest one (runs/top-fixes-01.rst).

Every input of a spare left sits on its cluster's tie nets and its output is open, so a fix disconnects the ties it needs and routes new wires. The spare flops have their clock tied low and are in no scan chain. A fix that uses one must connect ``CLK`` to a leaf of the clock tree, and its ``SE`` to ``scan_en`` only if the flop is also stitched into a chain, which changes the chain list. The six lanes of the top are copies of one layout, so a metal fix inside the lane changes all six.

Sender of the input stream
--------------------------

The volume store's reader must be programmed with the same range start, range step, samples a line (NS), window length (W) and output depth (Z) as the block. For each depth group ``g`` of four output rows it sends every line of the volume in elevation-major, beam-minor order, W beats a line, starting at beat

``w = clamp(floor((floor(r(4g)) - 1) / 8), 0, NS / 8 - W)``

where ``r(z) = range_start + z * range_step``. The window holds every tap of the group when ``3 * range_step + 12 <= 8 * W``. Software must choose W to meet this rule, because the block does not check it: a tap outside the delivered window reads the background value. The first beat of a volume carries ``bf_tuser[0]`` and the last ``bf_tlast``. A volume is exactly Z / 4 * 4,096 * W beats.

The stream may pause at any beat. The block holds ``bf_tready`` low while it plans a group (about Y + 40 cycles for the first group of a volume, 295 at X = Y = 256), while a lane's input FIFO is full, and while two volumes are in flight.

Memory fabric
-------------

Every write is 12 voxels of consecutive index starting at ``fo_tuser[23:0]``, with byte qualifiers in ``fo_tkeep``. The fabric must file each write by the parity in ``fo_tuser[24]``, because the writes of two volumes can interleave. ``fo_tlast`` marks the write that completes a volume, whichever lane or the background writer made it. The voxel index is ``z * 65536 + y * 256 + x`` whatever the volume's size, so a volume of fewer than 256 values of x or y leaves gaps in the address space.

Known weaknesses
----------------

* The models' check arcs carry the block's own derates, and their clock-to-output arcs none, so the chip must derate ``dsc_top`` with its own cell derates and no check derate. A chip flow that puts the block's variation into a library derate of its own would count it twice on the inputs (Timing models).
* The setup arcs of ``rst_n`` and ``reg_rst_n`` carry the reset bound without clock latency, and are pessimistic by the insertion for a reader that times the resets with it.
* The models leave out the constraints' exceptions that name ``-to`` (the bounds between ``clk`` and ``reg_clk``). This can make them tighter on those paths, never looser.
* The shift constraints handed off keep the hold cuts into the ``D`` pins of the functional crossings' receiving registers (doc/constraints.rst, Exceptions) behind a query of those pins, so that they act where the block is timed flat and match nothing against the timing model. Without them, flat timing of the block in shift read about -1,050 ps of hold on those pins at every corner, most of it the 1,000 ps of uncertainty between the clocks. With them it reads +13.1 ps at FF, as sign-off does (``build/handoff/dsc_top/flat/flat_shift_CORNER.log``, ``make handoff`` on the layout of make-signoff-06 after that run). A chip that times the block flat under another instance name must give the query that instance as its scope.
* The models range from 0.6 ps optimistic to 0.8 ps pessimistic against flat timing in the lane. At the top they range from 2.2 ps optimistic (``reg_addr`` hold at SS) to 5.4 ps pessimistic (``fo_tready`` setup at SS) in make-signoff-06.
* The top's worst setup path at sign-off is +20.5 ps at SS, from ``fo_tready`` into the output register ``fo_tdata[30]`` (make-signoff-06), and the output FIFO's count reads +27.2 ps from the same port. ``fo_tready`` reaches the FIFO's pop and the output registers' load enables through logic, not flops alone (doc/design_review.rst, L5), so the chip must meet its input budget on this port. The worst path between the top's own registers reads +58.3 ps at SS, into ``product_low[19]``.
* The reference register of the port budgets is chosen by the sign-off command's own ``at_mean_arrival``. Its version for the router's timer ranks the edge-triggered registers only, while the version for OpenSTA also ranks latches, so sign-off can take a latch, such as the scan lockup latch ``scan_lockup_55_2`` on ``reg_clk``, where the flow takes a flop. In make-signoff-06 sign-off took a flop for both clocks at every corner. The flow's final timing and sign-off read the 240 compared endpoints within 1.4 ps, the largest on ``fo_tdata`` at TT (``make compare-timing-top``), and within 0.2 ps when the flow is timed again with sign-off's reference registers (``make compare-timing-top-reference``), both on the files of make-signoff-06. The hand-off constraints name no reference register. ``dsc_top_func_FF.sdc`` defines ``reg_clk`` on the block's pin and moves every ``reg_clk`` budget by the mean register arrival of 211.940 ps that the hand-off session in the router's timer wrote (``dsc_top_FF.latency``), so a chip that applies them counts from that mean and not from any one register.
* The top's drop of 1.618% on ``VDD`` leaves 0.382% of its 2.0% share, and the lane's 0.651% leaves 0.349% of its 1.0% (make-signoff-06). ``make ir-estimate-top`` reads 1.874% on ``VDD``, 0.126% below the top's share, and 1.859% on ``VSS``.
* The capture test applies one pattern without timing, with the SRAMs' read data held constant (doc/scan.rst). CI shifts the top's chains over a stub of the lanes. make-signoff-06 shifted them with the lanes' own netlists and traced and captured every chain of the final netlists of both levels, and all passed.
* One extraction serves all three corners, and crosstalk was not analysed.
* Every figure through the SRAMs, timing and power, rests on their typical-only views and is an estimate.

Renewing the figures
--------------------

A change of the RTL or the flow moves most figures on this page. The top's files are those of its final layout, ``build/dsc_top/``, and its sign-off run, ``build/signoff/dsc_top/``. Each table is renewed from these files after ``make handoff`` (or ``make signoff``):

=============================== ==================================================================================
table                           source
=============================== ==================================================================================
outline and pins                ``build/handoff/dsc_top/check/layout.log`` (``lef_pin_shapes``); the positions from
                                the top's final DEF, ``build/dsc_top/6_final.def``
supply pins                     ``build/handoff/dsc_top/dsc_top.lef``, pins ``VDD`` and ``VSS``
drop                            the level's sign-off ``report.json``; ``make ir-estimate-top``
current                         the lane's sign-off ``power_mw``; ``make check-idle-power``
insertion delay                 ``dsc_top_CORNER.latency``; the timer's clock tree paths in ``views_CORNER.log``;
                                ``minimum_period`` of ``clk`` and ``reg_clk`` in ``dsc_top_CORNER.lib``
port budgets                    ``dsc_top_func_CORNER.sdc``
models against flat timing      ``build/handoff/dsc_lane/flat_check.txt``, ``build/handoff/dsc_top/flat_check.txt``
scan                            ``make chain-list``
spare cells                     the ``spares:`` lines of the check on the final DEF; ``LEVEL_spares.txt``
=============================== ==================================================================================

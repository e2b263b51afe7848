Scan chains
===========

Every flop of ``dsc_lane`` and ``dsc_top`` except the synchronizers and the top's scan pipeline registers is a scan flop (``SDFHx1`` to ``SDFHx4``), with its scan enable on ``scan_en``. Each level has eight chains of its own, stitched by location at the end of placement. The scan flop has only an inverting output (``QN``), so every stage inverts, and a chain of odd length returns its input inverted.

Chains
------

================ ========== ================================ ======== ============== =================
level            flops      ports                            chains   length         inverting
================ ========== ================================ ======== ============== =================
``dsc_lane``     10,344     ``scan_in[7:0]``, ``scan_out``   8        1,293          all
``dsc_top``      17,211     ``scan_in[55:48]``, ``scan_out`` 8        2,151 or 2,152 the 2,151 (51 to 55)
================ ========== ================================ ======== ============== =================

Chains at the top's ports
-------------------------

A tester sees 56 chains at the top. The lengths below are shift cycles from ``scan_in[c]`` to ``scan_out[c]``, from the chain lists of the layout that is handed off.

============ ============================================ ============== ==========
ports        content                                      shift cycles   inverting
============ ============================================ ============== ==========
0 to 47      pipeline register, lane chain of 1,293 scan  1,295          yes
             flops, pipeline register
48 to 50     top chain of 2,152 scan flops                2,152          no
51 to 55     top chain of 2,151 scan flops (55 also holds 2,151          yes
             the two lockup latches, which add no cycle)
============ ============================================ ============== ==========

The pipeline registers have no scan enable and load on every ``clk`` edge, so in a capture cycle each one takes the bit in front of it like any shift cycle. After capture, the first bit unloaded from a lane chain is the pipeline register's own shifted bit, and the lane's captured bits follow it. Pattern generation must model the two registers as non-scan stages of the chain. ``make chain-list`` writes every one of the 56 chains in shift order to ``build/dsc_top/scan_chains_ports.txt`` (port, shift cycle, element, kind, clock), with the pipeline registers, the lane flops under their instance (``u_lane2/...``), the top's flops and the lockup latches, which share the cycle of the flop before them. It stops with exit 2 where a chain list is missing or has a gap, or where a pipeline register of bits 0 to 47 is not found exactly once in the top's final netlist, as on the copy with ``scan_in_stage[5]`` renamed below.

Chain ``c`` runs from ``scan_in[c]`` to ``scan_out[c]``. The top wires the eight chains of lane ``l`` to bits ``8 l`` to ``8 l + 7`` in its RTL, through a plain register on ``clk`` at each end (``scan_in_stage`` and ``scan_out_stage``), so a full top has 56 chains and each lane chain is two shift cycles longer at the top's ports than at the lane's. The pipeline registers do not invert and are left out of the scan swap. Shift runs at 100 MHz on ``clk`` and ``reg_clk``, with ``scan_en`` at 1, which also opens every clock gate.

The lane has ``clk`` alone. The top's 129 ``reg_clk`` flops of the register port stand in chain 55 between two lockup latches:

==================== ============== ================= =====================================
latch                after flop     clock             between
==================== ============== ================= =====================================
``scan_lockup_55_1`` 279            ``clk``           ``clk`` flop 279 and ``reg_clk`` flop 280
``scan_lockup_55_2`` 408            ``reg_clk``       ``reg_clk`` flop 408 and ``clk`` flop 409
==================== ============== ================= =====================================

Each latch is a ``DLLx1``, transparent while the launching flop's clock is low, which gives the next flop half a period of hold. A latch adds no shift cycle. Every scan port therefore sees ``clk`` flops only, because the constraints time ``scan_in`` and ``scan_out`` on ``clk``, and a ``reg_clk`` flop next to a port would meet a bound of one core period across the clocks. The synchronizer flops are not scan flops, so no chain starts or ends on one.

The spare flops (``spare_N_flop``, doc/plan.rst, Spare cells) are ``SDFHx1`` cells with clock, data, scan input and scan enable tied low, and stay off the chains. The stitching stage skips every instance named ``spare_*``, and the shift test's list check, the chain trace and the capture test leave them out of their counts of scan flops and of the registers outside the chains. The equivalence check drops them with the other spare cells, whose outputs are open.

Ordering
--------

The stage ``flow/scan_stitch.tcl`` runs inside ``flow/dsc_lane/place.tcl`` and ``flow/dsc_top/place.tcl``, after detailed placement and before a second legalization. It takes the flops of the largest clock domain and builds two orderings, each of eight chains of equal length:

* bands across the scan port edge, cut by x, each walked away from the ports along its west half and back along its east half.
* strips along the scan port edge, cut by y, each walked from ``scan_in`` away from ``scan_out`` along the half nearer the ports, past both ports along the far half, and back to ``scan_out`` along the near half.

Both walks go slice by slice (2 um), in a serpentine. The ordering whose chain ends lie nearer the scan ports is kept. At the lane the bands won (chain ends at most 93.5 um from their ports, against 180.7), and at the top the strips won (268.3 um, against 501.1), because the top's flops stand in the spine, about 200 um above the scan ports at the south edge. The flops of another clock go into the chain that passes nearest to them, at its flop nearest to them, and that chain gives up as many of its own.

The functional constraints time the scan paths at the core clock, and placement repair has already run, so a link longer than 60 um gets ``BUFx4_ASAP7_75t_SL`` repeaters every 60 um at most, the first beside its driver, along an L that leaves a port vertically. Every ``scan_out`` is driven by a buffer of the same cell at its port (``scan_out_buffer_c``), which replaces the tie of the RTL. The lane got 8 repeaters and the top 111.

The stage writes ``build/<level>/scan_chains.txt`` with one line for each flop (chain, position from 1 at ``scan_in``, flop, clock port) and ``build/<level>/scan_lockups.txt`` with the latches. Flop names are those of the netlist.

Shift test
----------

``make scan-lane`` and ``make scan-top`` simulate the placed netlist (``build/<level>/3_place.v``) and then the final one (``6_final.v``, with the clock tree, hold buffers and ECO cells) with the platform's cell models, run without timing (a renamed copy for each threshold voltage, since the platform has RVT models only), and the behavioural models of ``fakeram7_128x64`` and ``fakeram7_256x32`` in ``sim/``. The simulator and its options are in ``tools/scan.mk``. The harness ``tests/scan/scan_tb.sv`` holds ``scan_en`` and the resets at 1, leaves the other inputs open, and runs both clocks in phase at 10 ns.

The runner ``tests/scan/run_scan.py`` first checks that every scan flop of the netlist stands in the chain list exactly once, at positions 1 to n. It then passes the chain lengths to the harness, which shifts a 31-bit sequence of its own seed into every chain for three times the longest chain (so the longest is filled twice over) and compares each ``scan_out`` just before the rising edge with the bit sent exactly the chain's length earlier, inverted for an odd length. A chain fails on any wrong or unknown bit. At the top the runner also requires exactly one ``scan_in_stage`` and one ``scan_out_stage`` register for each of bits 0 to 47, so a lane chain that lost a pipeline register fails even where the simulated length would agree. The runner prints one line a chain and ends with ``N passed, N failed``, and it fails a run that reports fewer chains than the level has.

In ``make scan-top`` the lane is a stub, written from the lane netlist's ports, whose chains are shift registers of the lengths in the lane's list. The top's own chains are thus shifted through the real netlist, lockups included, and the lane chains through the top's wiring to its ports. ``make scan-top-lanes`` runs the same test on the top's final netlist with six copies of the lane's final netlist below it, outside CI. It passed all 56 chains in 5 s of simulation and 7 s in all, in 2.0 GB (run scan-capture-01). An earlier attempt with the lane's netlist below the top had stopped on an internal fault of the simulator and then run for 20 minutes without a result, and this run did not repeat it.

Results
-------

Placement (estimated parasitics, slow corner) and the shift test gave:

=========== ============================== ============ ============= =============== ==================== ==========
level       worst setup slack unstitched   stitched     ``scan_in``   ``scan_out``    shift test           run time
=========== ============================== ============ ============= =============== ==================== ==========
dsc_lane    22.6 ps                        13.4 ps      128.2 ps      59.1 ps         8 passed, 0 failed   3 s
dsc_top     25.4 ps                        21.5 ps      189.4 ps      60.8 ps         56 passed, 0 failed  6 s
=========== ============================== ============ ============= =============== ==================== ==========

The unstitched figures come from a trial placement of the same floorplan that stopped ahead of the stage. The ``scan_in`` and ``scan_out`` columns give the worst slack of a path from or to the scan ports. Run times are of the simulation alone.

The test was seen to fail on two copies of the placed lane netlist and one of the top's final netlist, which were then deleted:

============================================================ =================================================================
bad input                                                    result
============================================================ =================================================================
chain 3, flop 600 with its scan input tied to its own output chain 3: 2,602 of 2,602 bits wrong, the first at cycle 1,293 (x)
scan inputs of flop 100 of chains 5 and 6 swapped            chains 5 and 6: 1,251 of 2,602 bits wrong each, from cycle 1,296
top final netlist, ``scan_in_stage[5]`` renamed              list: scan_in_stage[5] found 0 times; chain 5: 2,493 of 5,055 bits
                                                             wrong; 55 passed, 2 failed
============================================================ =================================================================

The shift test runs without timing. Sign-off times the shift mode with ``clk`` and ``reg_clk`` in phase, so the two hand-offs of chain 55 are checked for setup and hold like any other shift path (doc/constraints.rst, Exceptions). Sign-off must allow the two latches (``[[allow]]``, ``what = "latch"``, ``scan_lockup_*``).

Chain trace
-----------

``make scan-trace`` writes the chain list (``make chain-list``) and traces every chain of the top through the final netlists, ``build/dsc_top/6_final.v`` with ``build/dsc_lane/6_final.v`` under each lane instance. ``scripts/trace_chains.py`` starts at ``scan_out[c]`` and walks back through buffers and inverters to the flop or latch that drives the net, then on from that element's shift input (``SI`` of a scan flop, ``D`` of a pipeline register or lockup latch), into a lane at its ``scan_out`` pin and out at its ``scan_in`` pin, until it reaches a port. Pins, functions and storage of the cells come from the kit's Liberty files, so each inversion is counted from the cell's function, including the one between a flop's input and its state. Chain lengths come from the chain list alone.

A chain fails on:

* a break, where the walk meets any other cell, a constant, an undriven net or a loop.
* a swap, where the chain starts at another chain's ``scan_in``.
* a length, order or element kind (scan, pipeline, lockup) that differs from the chain list.
* an inversion: a scan stage that does not invert, a pipeline or lockup stage that inverts, an inverted path from ``scan_in`` to the first element, or a chain whose inversion differs from the parity of its scan flops.

The run also fails where a scan flop or latch stands in no chain or in two, or where an ``SE`` pin does not reach ``scan_en`` through buffers and an even number of inverters. It stops with exit 2 on a netlist statement, Liberty function or chain list line that it cannot read. Fill, tap and decap cells without pins are the only statements it skips.

On the final netlists of run scan-capture-01 every chain passed (``56 passed, 0 failed``, 78,948 scan flops) in 27 s and 0.9 GB. The trace was seen to fail on a copy of the top's final netlist in which the scan inputs of flop 500 of chains 48 and 49 were swapped and flop 1,000 of chain 52 took its scan input from its own ``D`` net:

============ ==============================================================================================
chain        result
============ ==============================================================================================
48           swap: ``scan_out[48]`` is reached from ``scan_in[49]``
49           swap: ``scan_out[49]`` is reached from ``scan_in[48]``
52           break: ``_101485_`` (``AO32x1_ASAP7_75t_R``) drives the chain, 1,111 elements traced before it
whole run    999 scan flops in no chain; ``53 passed, 4 failed``, exit 1
============ ==============================================================================================

``make check-cases`` runs ``tests/cases/scan_trace_check.sh`` on a small top with one lane and four chains (``tests/cases/scan_trace_*.v``). The good netlists pass. Copies made at run time with one chain broken behind a gate and the first scan inputs of two lane chains swapped, with an inverter in place of a buffer, with a list one element short, with a statement that cannot be read, or with a missing netlist each fail as expected.

Capture test
------------

``make capture-lane`` and ``make capture-top`` load every chain, apply one capture cycle with ``scan_en`` low, unload, and compare each unloaded bit with the value that the netlist must capture. Both run on the final netlists, the top with six copies of the lane's final netlist below it. The runner is ``tests/scan/run_capture.py`` with the harness ``tests/scan/capture_tb.sv``, and the simulator and its options are in ``tools/scan.mk``. The cell models, clocks and sampling are those of the shift test.

================ ================================================================================================
phase            stimulus
================ ================================================================================================
load             as many cycles as the longest chain, ``scan_en`` at 1, random bits on every ``scan_in``
capture          one cycle, ``scan_en`` at 0, one more random bit on every ``scan_in``
unload           the longest chain and four cycles more, ``scan_en`` at 1, random bits on every ``scan_in``
================ ================================================================================================

The functional inputs are held at random values throughout, with ``rst_n`` and ``reg_rst_n`` at 1. All random bits come from one seed (``--seed``, 1 by default), so a run repeats exactly. ``scan_out`` is compared from the capture cycle on, and every bit must match, including the bits sent after capture.

The expected values are computed by the runner from the netlist and the Liberty functions, not from the simulator's cell models. The state of each chain flop after the load follows from the bits sent and the inversions found by the trace. The flops outside the chains (the synchronizers) start unknown and are replayed over the last 16 load cycles. At the capture edge every register takes the value of its Liberty next-state function, with its inputs evaluated through the combinational logic at ``scan_en`` = 0. A register behind a clock gate keeps its value where the gate's enable and test enable are both 0, and asynchronous set and reset act. The lockup latches are open while their clock is low, so they pass their input. The pipeline registers take the bit in front of them as in a shift, so the first bit unloaded from a lane chain is the ``scan_out_stage`` register's copy of the lane's last flop before capture, and the lane's captured bits follow it.

The SRAM macros are held in a defined state rather than simulated. Each macro type is replaced by a model whose read data are constant random bits of the seed, the same at every instance, and the expected values use the same bits. The SRAMs' own reads and writes, and the logic that feeds only their inputs, are therefore not covered here.

A run fails on a wrong or unknown bit, on a flop whose expected value is unknown, on a chain that does not trace, on fewer reported cycles than were run, or on a simulator exit other than 0. ``--reference`` takes the expected values from another netlist with the same chains, which is how a faulty copy is checked against the real one.

Run scan-capture-01 gave:

============================== ============= ====================== ================ ==================== ========= ============ ========
level                          chain flops   captured other than    behind a closed  result               model     simulation   target
                                             a shift would give     clock gate
============================== ============= ====================== ================ ==================== ========= ============ ========
``dsc_lane``                   10,344        5,110                  3,152            8 passed, 0 failed   6 s       1 s          7 s
``dsc_top`` with six lanes     79,044        39,416                 22,618           56 passed, 0 failed  25 s      4 s          30 s
============================== ============= ====================== ================ ==================== ========= ============ ========

All 96 pipeline registers captured the bit in front of them, and the 10 flops outside the chains at the top were known before capture. The top's target took 2.0 GB.

The test was seen to fail on copies of the final netlists in which one inverter in front of a ``D`` pin was made a buffer, with the expected values from the real netlist:

================================================ =============================================================================
bad input                                        result
================================================ =============================================================================
lane, ``_053364_`` made ``BUFx2_ASAP7_75t_R``    chain 6: 1 of 1,298 bits wrong, the first at unload cycle 820
                                                 (``u_elev_pass.u_interp_low.result[1]$_DFF_P_`` captured 1, expected 0)
top, ``_066776_`` made ``BUFx2_ASAP7_75t_R``     chain 54: 1 of 2,116 bits wrong, the first at unload cycle 1,503
                                                 (``volume_total[3]$_DFF_P_`` captured 0, expected 1)
================================================ =============================================================================

``make check-cases`` runs ``tests/cases/capture_check.sh`` on the small netlists of the trace cases. The good netlists pass. A copy with one inverter made a buffer fails at the flop behind it, and a simulator that does not start and a netlist that cannot be read fail too.

Only one pattern is applied, without timing, with the functional inputs constant and the resets inactive. The test takes the ``SE`` pins as the netlist wires them, so a flop whose ``SE`` is miswired would be expected to behave as wired. The trace above catches such a pin.


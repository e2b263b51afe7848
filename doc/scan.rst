Scan chains
===========

Every flop of ``dsc_lane`` and ``dsc_top`` except the synchronizers and the top's scan pipeline registers is a scan flop (``SDFHx1`` to ``SDFHx4``), with its scan enable on ``scan_en``. Each level has eight chains of its own, stitched by location at the end of placement. The scan flop has only an inverting output (``QN``), so every stage inverts, and a chain of odd length returns its input inverted.

Chains
------

================ ========== ================================ ======== ============== =================
level            flops      ports                            chains   length         inverting
================ ========== ================================ ======== ============== =================
``dsc_lane``     10,344     ``scan_in[7:0]``, ``scan_out``   8        1,293          all
``dsc_top``      16,884     ``scan_in[55:48]``, ``scan_out`` 8        2,110 or 2,111 the 2,111 (48 to 51)
================ ========== ================================ ======== ============== =================

Chains at the top's ports
-------------------------

A tester sees 56 chains at the top. The lengths below are shift cycles from ``scan_in[c]`` to ``scan_out[c]``, from the chain lists of the build of commit 19bcfd1 and later.

============ ============================================ ============== ==========
ports        content                                      shift cycles   inverting
============ ============================================ ============== ==========
0 to 47      pipeline register, lane chain of 1,293 scan  1,295          yes
             flops, pipeline register
48 to 51     top chain of 2,111 scan flops                2,111          yes
52 to 55     top chain of 2,110 scan flops (55 also holds 2,110          no
             the two lockup latches, which add no cycle)
============ ============================================ ============== ==========

The pipeline registers have no scan enable and load on every ``clk`` edge, so in a capture cycle each one takes the bit in front of it like any shift cycle. After capture, the first bit unloaded from a lane chain is the pipeline register's own shifted bit, and the lane's captured bits follow it. Pattern generation must model the two registers as non-scan stages of the chain. ``make chain-list`` writes every one of the 56 chains in shift order to ``build/dsc_top/scan_chains_ports.txt`` (port, shift cycle, element, kind, clock), with the pipeline registers, the lane flops under their instance (``u_lane2/...``), the top's flops and the lockup latches, which share the cycle of the flop before them. It stops with exit 2 where a chain list is missing or has a gap, or where a pipeline register of bits 0 to 47 is not found exactly once in the top's final netlist, as on the copy with ``scan_in_stage[5]`` renamed below.

Chain ``c`` runs from ``scan_in[c]`` to ``scan_out[c]``. The top wires the eight chains of lane ``l`` to bits ``8 l`` to ``8 l + 7`` in its RTL, through a plain register on ``clk`` at each end (``scan_in_stage`` and ``scan_out_stage``), so a full top has 56 chains and each lane chain is two shift cycles longer at the top's ports than at the lane's. The pipeline registers do not invert and are left out of the scan swap. Shift runs at 100 MHz on ``clk`` and ``reg_clk``, with ``scan_en`` at 1, which also opens every clock gate.

The lane has ``clk`` alone. The top's 81 ``reg_clk`` flops of the register port stand in chain 55 between two lockup latches:

==================== ============== ================= =====================================
latch                after flop     clock             between
==================== ============== ================= =====================================
``scan_lockup_55_1`` 249            ``clk``           ``clk`` flop 249 and ``reg_clk`` flop 250
``scan_lockup_55_2`` 330            ``reg_clk``       ``reg_clk`` flop 330 and ``clk`` flop 331
==================== ============== ================= =====================================

Each latch is a ``DLLx1``, transparent while the launching flop's clock is low, which gives the next flop half a period of hold. A latch adds no shift cycle. Every scan port therefore sees ``clk`` flops only, because the constraints time ``scan_in`` and ``scan_out`` on ``clk``, and a ``reg_clk`` flop next to a port would meet a bound of one core period across the clocks. The synchronizer flops are not scan flops, so no chain starts or ends on one.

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

At the top the lane is a stub, written from the lane netlist's ports, whose chains are shift registers of the lengths in the lane's list. The top's own chains are thus shifted through the real netlist, lockups included, and the lane chains through the top's wiring to its ports. The lane's own netlist was tried below the top, but the simulator stopped on an internal fault and then ran for 20 minutes without a result. Icarus took 17.5 minutes for the lane alone, which puts the top with six lanes at hours.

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

Neither the lane's chains below the top nor the shift mode's timing was checked here. The crossings of chain 55 have no hold check at sign-off, because hold is false between ``clk`` and ``reg_clk``. Sign-off must allow the two latches (``[[allow]]``, ``what = "latch"``, ``scan_lockup_*``).

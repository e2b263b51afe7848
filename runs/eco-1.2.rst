Revision 1.2 as a metal-only change
===================================

Revision 1.2 of the register map adds ``STATUS`` bit 3, ``ERROR_ANY``, and moves ``ID`` to 0x4453_4302 (doc/interface.rst, Registers). Release 1.1 is frozen, so the change is made on its final top layout with the spare cells that it placed, and no cell is added, removed, moved or resized. The lane is not touched. This record gives the patch, the three structures that were tried before it met timing, and the figures of the change's layout. The layout runs were made in the working tree on a build of release 1.1 copied from its release clone. The sign-off run of the change, make-signoff-05, is ``make signoff SIGNOFF_FLAGS=--record`` on the design files of commit be21dd1, in 79 minutes, and its record is commit 35eb80e.

The frozen top
--------------

Before the change reads it, the rebuilt frozen top is compared with release 1.1 itself: checksums of its final DEF by section and of its GDS by layer, dates left out, were taken from the release build of commit 7caecbc and stand in ``eco/frozen_top.checksums``. All 63 compared equal. A changed DEF coordinate, a moved shape and a moved cell each fail the comparison (``tests/cases/frozen_check.sh``, 32 cases).

The patch
---------

Synthesis of the patched RTL cones was not used, because the synthesized read mux of ``read_data`` differs from release 1.1's across all 32 bits, far more than the change. The patch is written at gate level for three flops, ``read_data[0]``, ``[1]`` and ``[3]``, whose next state changes only in the ``ACCESS`` cycle of a register read of word 0 (``ID``) or word 1 (``STATUS``). ``equiv`` proves the result against the synthesis of the patched RTL.

============================ ============================================================================
flop                         change
============================ ============================================================================
``read_data[0]``             the AO32 that drives its D pin loses its load term in an ``ID`` read, through
                             its input A2
``read_data[1]``             the same AO32 kind has its hold term forced to 1 in an ``ID`` read, through
                             inputs A1 to A3
``read_data[3]``             an OR at the D pin with ``ERROR_ANY`` in a ``STATUS`` read, from the cluster
                             3.3 um from the flop
============================ ============================================================================

Bits 0 and 1 enter through the mux cells' hold inputs so that the decode paths into ``read_data``, the critical ones, keep their wires and cells. The register-cycle term comes from the state register and arrives late (716 ps at SS), so it enters each change through one gate. The word decodes take two gates from the ``access_word`` flops.

Eighteen spare gates are used. ``flow/dsc_top_eco/patch.tcl`` finds each gate's spare by the least total wire, counted as half perimeters of the new nets and distances from the drivers of the nets that it reads, with ten times the weight on the gates of late paths. It starts from the nearest free spare in list order and moves or swaps gates of a kind while that gains. The nearest spare alone put the bit 3 OR 22 um from its flop.

================ ======================= ======== ==================== ==============================
spare            cell                    position net driven           function
================ ======================= ======== ==================== ==============================
``spare_9_oai``  ``OA22x2_ASAP7_75t_R``  214, 269 eco_read_data3_next  D of ``read_data[3]``
``spare_9_nor``  ``NOR2x1_ASAP7_75t_R``  213, 269 eco_status_error     STATUS read with an error
``spare_5_oai``  ``OA22x2_ASAP7_75t_R``  201, 258 eco_read_data0_load  A2 of the AO32 of bit 0
``spare_5_aoi``  ``AO22x1_ASAP7_75t_R``  200, 257 eco_read_data1_keep  A2 and A3 of the AO32 of bit 1
``spare_9_aoi``  ``AO22x1_ASAP7_75t_R``  214, 269 eco_read_data1_hold  A1 of the AO32 of bit 1
``spare_5_nor``  ``NOR2x1_ASAP7_75t_R``  200, 258 eco_register_cycle   register access in ACCESS
``spare_9_inv``  ``INVx1_ASAP7_75t_R``   213, 269 eco_register_cycle_n
``spare_2_nor``  ``NOR2x1_ASAP7_75t_R``  173, 270 eco_word01_low       word bits 1:0 zero
``spare_2_oai``  ``OA22x2_ASAP7_75t_R``  174, 270 eco_word23_low       word bits 3:2 zero
``spare_2_aoi``  ``AO22x1_ASAP7_75t_R``  173, 271 eco_id               word 0
``spare_2_nand`` ``NAND2x1_ASAP7_75t_R`` 174, 270 eco_id_n
``spare_4_nor``  ``NOR2x1_ASAP7_75t_R``  177, 242 eco_word1_low        word bits 1:0 equal 1
``spare_4_nand`` ``NAND2x1_ASAP7_75t_R`` 178, 242 eco_status_n         not word 1
``spare_6_oai``  ``OA22x2_ASAP7_75t_R``  207, 241 eco_status_any_n     not (word 1 and an error)
``spare_5_nand`` ``NAND2x1_ASAP7_75t_R`` 200, 257 eco_error01          ERROR bit 0 or 1
``spare_6_nand`` ``NAND2x1_ASAP7_75t_R`` 207, 241 eco_error23          ERROR bit 2 or 3
``spare_6_nor``  ``NOR2x1_ASAP7_75t_R``  206, 241 eco_error03_none     no ERROR bit 0 to 3
``spare_6_aoi``  ``AO22x1_ASAP7_75t_R``  206, 241 eco_error_none       no ERROR bit
================ ======================= ======== ==================== ==============================

Positions are cell centres in um. Inputs that a gate leaves unused stay on the tie net that they had. 1,086 spare gates and 276 tie cells are left in 138 clusters, 1.30% of the logic cells, and every logic cell lies within 21.8 um of a cluster that still holds a gate (``make check-spares``). The tie-high cells of clusters 2 and 5 now drive no pin, since every input that they held went to the patch.

Routing
-------

44 nets change their pins: the 18 new nets, the 16 frozen nets that the gates read or take pins from, and the tie nets of the five clusters. ``flow/dsc_top_eco/route.tcl`` reads the patched layout as DEF, turns every other signal net, 85,109 in all and the clock nets among them, into special wiring with its own shapes, and routes the 44 nets alone on M2 to M7, in about 5 s with no violation. ``scripts/splice_nets.py`` copies their wiring into the patched DEF and checks that each has the same pins in both. An incremental route on the routed database would have moved neighbours and clock trunks (doc/design_review.rst, Review of the revision 1.2 change, E4).

Structures tried
----------------

The first three did not meet timing at ``read_data``, whose decode paths had 114.8 ps (bit 1), 143.4 ps (bit 0) and 139.4 ps (bit 3) of setup slack at SS in release 1.1:

=== ====================================================================== ============ ============================
try structure                                                              worst patch  cause
                                                                           path, SS
=== ====================================================================== ============ ============================
1   OR and AND gates at the three D pins, nearest spares                    -21.9 ps     the decode path ran through
                                                                                         a spare AO22x1 13 um away
                                                                                         (75.6 ps) and a slower AO32
2   the mux cells' hold inputs, with the select chained through five gates  -73.4 ps     the late register cycle
                                                                                         passed five gates and 30 um
                                                                                         wires
3   the register cycle in one gate per change, word decode in four levels   +10.5 ps     the word decode from
                                                                                         ``access_word``
4   the register cycle in one gate, word decode in two levels (kept)        +58.0 ps
=== ====================================================================== ============ ============================

Results
-------

=============================== ============================== ==============================
figure                          release 1.1                    revision 1.2 change
=============================== ============================== ==============================
flow final timing, setup SS     +28.4 ps                       +28.4 ps
flow final timing, hold FF      +12.6 ps                       +12.6 ps
worst patch path, setup SS      none                           +58.0 ps, into ``read_data[1]``
worst patch path, hold FF       none                           +54.9 ps, into ``read_data[3]``
cells added, removed, resized,  none                           0, 0, 0, 0
moved
nets rerouted                   none                           44, the patch's 44 nets
router check, final layout      0 markers                      0 markers
=============================== ============================== ==============================

The patch paths come from ``build/dsc_top_eco/eco_paths_SS.txt`` and ``eco_paths_FF.txt``: each spare's worst setup path at SS and worst hold path at FF, in ps.

================ ==================== ========= ======== ==========================
spare            net driven           setup, SS hold, FF endpoint of the setup path
================ ==================== ========= ======== ==========================
``spare_9_oai``  eco_read_data3_next  +86.8     +54.9    ``read_data[3]``
``spare_9_nor``  eco_status_error     +165.4    +95.9    ``read_data[3]``
``spare_5_oai``  eco_read_data0_load  +134.9    +110.8   ``read_data[0]``
``spare_5_aoi``  eco_read_data1_keep  +78.0     +125.6   ``read_data[1]``
``spare_9_aoi``  eco_read_data1_hold  +58.0     +102.6   ``read_data[1]``
``spare_5_nor``  eco_register_cycle   +134.9    +125.6   ``read_data[0]``
``spare_9_inv``  eco_register_cycle_n +134.9    +136.0   ``read_data[0]``
``spare_2_nor``  eco_word01_low       +166.5    +124.6   ``read_data[1]``
``spare_2_oai``  eco_word23_low       +58.0     +148.3   ``read_data[1]``
``spare_2_aoi``  eco_id               +58.0     +168.6   ``read_data[1]``
``spare_2_nand`` eco_id_n             +195.2    +124.6   ``read_data[0]``
``spare_4_nor``  eco_word1_low        +255.6    +136.1   ``read_data[3]``
``spare_4_nand`` eco_status_n         +165.4    +136.1   ``read_data[3]``
``spare_6_oai``  eco_status_any_n     +165.4    +95.9    ``read_data[3]``
``spare_5_nand`` eco_error01          +238.7    +107.5   ``read_data[3]``
``spare_6_nand`` eco_error23          +259.1    +99.7    ``read_data[3]``
``spare_6_nor``  eco_error03_none     +238.7    +99.7    ``read_data[3]``
``spare_6_aoi``  eco_error_none       +238.7    +95.9    ``read_data[3]``
================ ==================== ========= ======== ==========================

The cell and net figures are those of sign-off's ``frozen`` check.

Sign-off, make-signoff-05
-------------------------

Closing lines::

   SIGNOFF PASS dsc_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dsc_top_eco: 31 passed; not applicable: antenna, rebuilt, record

``record`` wrote 23 figures of the lane, equal to release 1.1's, and 24 of the change. The change's own items:

=============== ========================================================================================
check           result
=============== ========================================================================================
``frozen``      13 of 13: base layers, pins, pin order, outline, ports and clock tree unchanged, and V0,
                V7, M8, V8, M9, V9 and the pad layer without a changed shape
``goals``       8 of 8: cells added, removed, resized and moved 0, nets rerouted 44 of at most 44,
                and the two rates of the testbench
``equiv``       6 of 6 against the synthesis of the patched RTL
``rtl``         6 of 6 against the patched RTL
``faults``      2 of 2: ``ERROR_ANY`` stuck at 0, and with ADDRESS left out, each fail the ``registers`` run
``levels``      1 of 1, behind the lane's run
=============== ========================================================================================

Every project check of ``make signoff`` passed on the change's layout:

============================== ========================================================================= ==========
check                          figure                                                                    verdict
============================== ========================================================================= ==========
scan shift                     8 lane chains and 56 top chains, placed and final netlists                pass
reset simulation               both resets, on the revision 1.2 RTL; the bad case fails                  pass
SLVT share                     lane 15.43%, top 7.23%, against 35%                                       pass
approved list                  every netlist, DEF and GDS of both levels and the change                  pass
idle power                     lane 1.336 of 23.262 mW (5.7%), top 3.455 of 47.899 mW (7.2%)             pass
drop of both levels            VDD 0.651 + 1.627 = 2.278%, VSS 0.650 + 1.503 = 2.153%, against 3%        pass
top drop estimate              1.868% VDD and 1.773% VSS, at the elevation table, against 2.0%           pass
spare cells                    top: 18 in use, 1.30% left, within 21.8 um of a cluster with a gate left  pass
registers, change's netlist    the patched ``registers`` run, cells without delays                       pass
registers, release 1.1         the same run on release 1.1's netlist fails on ID 0x4453_4301             pass
flat timing                    setup +24.0 ps at SS (inside lane 3), hold +12.6 ps at FF                 pass
worst paths at lane pins       24 paths, sign-off and flat timing within 0.7 ps                          pass
hand-off                       views written and read back; models against flat timing, lane -0.8 to     pass
                               +0.6 ps and top -6.8 to +2.3 ps; the list of changed masks
============================== ========================================================================= ==========

The chain trace and the capture tests were not part of this run's ``make signoff``; they were added to it in commit 78285aa, and passed in CI on commit be21dd1 on the change's layout. The two register runs are each seen to fail on a bad input: the patched run on release 1.1's netlist (``ECO_NETLIST=build/dsc_top/6_final.v``) fails on ``ERROR_ANY``, and the release 1.1 run given the change's netlist (``ECO_FROZEN_NETLIST=build/dsc_top_eco/6_final.v``) fails because that netlist passes.

Coverage of the revision 1.2 RTL equals release 1.1's: lines 100% and branches 99.69%, and 99.9% and 99.1% by the top-level testbench alone. The mutant draw over all modules catches 28 of 30, as in release 1.1. The control draw caught 16 of 20, one fewer than release 1.1's 17: control mutant 92 (``|beat_valid_in`` stuck at 1 in ``dsc_spine_stage``, which loads ``beat_data_out`` in cycles without a beat) was set aside in release 1.1, because what it changes reaches no output, and counts as a survivor here. The command says that this analysis may not finish on a large design, and make-signoff-05 ran beside a CI run that was also drawing mutants; CI counted it as a survivor too. The bench cannot catch it, since no output reads ``beat_data_out`` without its valid.

Masks
-----

``make eco-masks`` compared the GDS of the frozen top and of the change layer by layer, shapes flattened:

========== ======== ========= ======= =========
layer      GDS      removed   added   changed
========== ======== ========= ======= =========
M1         19/0     64        82      146
V1         21/0     64        82      146
M2         20/0     394       528     922
V2         25/0     140       212     352
M3         30/0     323       545     868
V3         35/0     44        117     161
M4         40/0     92        339     431
V4         45/0     8         91      99
M5         50/0     18        252     270
V5         55/0     2         45      47
M6         60/0     3         74      77
V6         65/0     0         4       4
M7         70/0     0         6       6
========== ======== ========= ======= =========

Every other layer is unchanged: the layers below M1 (well, fin, gate, active, LIG, LISD, V0 and the threshold implants), V7, M8, V8 and M9. A comparison of two GDS files that differ in one moved cell fails (``tests/cases/masks_check.sh``, 25 cases).

.. image:: eco-1.2-patch.png
   :width: 600

The patch's nets (bright green) and spares over the part of the top that they span, south of the table macros.

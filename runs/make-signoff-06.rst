Whole sign-off of the top laid out from revision 1.2, with the core-reset hold-off and in-phase shift timing
==========================================================================================================

The working tree of commit 8850e30, with the design files of commit e6c80de (only documents changed after it), ran ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on a new machine with an empty build folder. The lane and the top were built from scratch. The lane's layout equals release 1.1's, since its RTL, constraints and flow did not change. The top is a new layout from RTL that carries register map revision 1.2 and the register port's hold-off during a core reset::

   SIGNOFF PASS dsc_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dsc_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
   make signoff exit 0

No project check failed. The run took 1 h 23 min, from 02:25 to 03:48. ``record`` is N/A because the run wrote the figures into runs/signoff.csv, which the commit of this record holds. ``faults`` passed 3 of 3: ``ERROR_ANY`` stuck at 0 and without ERROR.ADDRESS fail the ``registers`` run, and the register port without its hold-off fails the ``resets`` run.

.. image:: make-signoff-06-top.png
   :width: 360

The routed top of make-signoff-06: the six lanes in two rows of three, the spine across the middle, and the M8 and M9 supply mesh over them.

Cause and fix
-------------

A core reset that fell 2.2 to 10.2 ns before ``reg_ack`` rose cleared the write, or the read data, while the done level of the access was already in the register port's synchronizer. The port then acknowledged the access inside the reset, dropped its request and loaded ``reg_rdata``, so the write was lost and a read returned the value from before the reset. ``dsc_reset_control`` now gives the port a copy of ``rst_n`` synchronized to ``reg_clk``, and the port finishes no access while that copy is asserted. It releases two ``reg_clk`` edges after ``rst_n``, so the first done level that the port can act on was sampled after the reset: zero, or that of the access performed again. The request level stays high through the reset, and the core takes the request as soon as it leaves reset. The register block's 15-cycle wait after a core reset had covered the same window from the other side and is removed.

The shift constraints of the top kept the functional bounds and hold cuts between ``clk`` and ``reg_clk``, although chain 55 passes the 129 ``reg_clk`` flops of the register port between two lockup latches. They now time the two clocks as the in-phase clocks that the tester drives, with 1,000 ps of uncertainty between them for the tester's pins, and cut hold only into the ``D`` pins of the functional crossings' receiving registers. Without that cut, the first final timing of the new top read -47.5 ps of hold at SS from ``u_reg_port.request_write`` into the ``D`` pin of ``u_reg_block.access_write``, a register that takes its scan input in shift.

Testbench
---------

The ``resets`` run now sweeps a core reset of 16 cycles over clock offsets 0 to 35 after ``reg_req`` rises, for a write of WIDTH and a read of it. On the RTL before the hold-off it failed at offsets 17 to 30 for both accesses, 70 errors in all::

   WIDTH write of 200 over 120, core reset at offset 17: reg_ack rose while rst_n was low
   WIDTH write of 200 over 120, core reset at offset 17 before reg_ack: WIDTH reads 256, expected 200
   WIDTH read of 120, core reset at offset 17 before reg_ack: read gave 120, expected 256

On the current RTL every offset passes, and the undisturbed access is acknowledged after offset 31.

Sign-off figures
----------------

================================== ==================== ==================== ====================
figure                             ``dsc_lane``         ``dsc_top``          top, release 1.1
================================== ==================== ==================== ====================
setup slack, SS                    +24.1 ps             +20.5 ps             +28.5 ps
hold slack, FF                     +13.5 ps             +13.1 ps             +12.6 ps
shift setup and hold, SS and FF    +3,740.1, +13.5 ps   +209.9, +13.1 ps
power                              199.6 mW             1,244.5 mW           1,242.9 mW
static drop, VDD and VSS           0.651% and 0.650%    1.618% and 1.494%    1.627% and 1.503%
synthesized cells                  49,201               60,125               60,016
placed cells                       56,175               87,234               85,148
cell area                          8,811.8 um2          12,729.3 um2         12,522.4 um2
wire length                        508,491 um           726,360 um           704,034 um
DRC and router markers             0                    0                    0
lines and branches covered         100%, 99.5%          100%, 99.7%          100%, 99.7%
mutants caught, all and control    28 of 30, 18 of 20   29 of 30, 16 of 20   28 of 30, 17 of 20
================================== ==================== ==================== ====================

The top's worst setup path moved from +28.5 to +20.5 ps at SS, still above the 5 ps that the project keeps. Its shift figures now include the crossings of chain 55: the final timing of the layout gives each hand-off at least 3.5 ns of setup and 4.0 ns of hold at SS and FF, with the 1,000 ps between the clocks. The 12 exceptions cover 283 endpoints, against 14 and 356 in release 1.1.

Project checks
--------------

========================== ===================================================================== ==========
check                      figure                                                                verdict
========================== ===================================================================== ==========
scan shift                 8 lane chains and 56 top chains, placed and final netlists            pass
chain trace and capture    56 chains traced; capture of 79,371 chain flops, 12 outside the       pass
                           chains, none unknown
reset simulation           both resets, core and register port; the bad case fails               pass
SLVT share                 lane 15.43% of 56,175 cells, top 7.82% of 87,234, against 35%         pass
approved list              every netlist, DEF and GDS of both levels                             pass
idle power                 lane 5.7%, top 6.9% of full load                                      pass
drop of both levels        2.269% on VDD and 2.144% on VSS, against 3%                           pass
top drop estimate          1.874% VDD at the elevation table, 1.859% VSS at a clock buffer,      pass
                           against 2.0%
spare cells                lane 69 clusters, 0.99%, within 23.0 um; top 132 clusters, 1.23%,     pass
                           within 18.4 um
flat timing                setup +20.5 ps at SS, hold +13.1 ps at FF, both on the top            pass
worst paths at lane pins   sign-off and flat timing equal on each path                           pass
timing models              lane from 0.6 ps optimistic to 0.8 ps pessimistic, top from 2.2 ps    pass
                           optimistic (``reg_addr`` hold, shift, SS) to 5.4 ps pessimistic
                           (``fo_tready`` setup, SS); the edited-arc case fails as it must
hand-off views             every view written and read back, both spare lists written            pass
========================== ===================================================================== ==========

After the run, ``make compare-timing-top`` gave 240 endpoints within 1.4 ps of sign-off and ``make compare-timing-lane`` 244 within 0.8 ps.

Reading the hand-off afterwards showed that the shift constraints handed off had lost the new hold cuts, since the script that writes them dropped every exception on a pin inside the block. Flat timing of the block with them read about -1,050 ps of hold into the crossings' receivers at every corner, while ``make handoff`` passed, because it compares port groups alone. Commit 7a64c2d keeps such exceptions behind a query of their pins. ``make handoff`` on the same layout then gave +13.1 ps of hold in shift at FF and +35.9 ps at SS, equal to sign-off, and every model check and read-back passed.

Flat timing of the routed top with its six routed lanes::

   mode   corner  setup flat   views    lane   hold flat   views    lane
   func   SS        20.5    20.5    24.0      35.9    35.9    38.0
   func   TT       113.3   113.3   105.4      22.8    22.8    23.2
   func   FF       162.2   162.2   146.8      13.1    13.1    13.5
   shift  SS       209.9   209.9  3740.7      35.9    35.9    38.0
   shift  TT       368.1   368.1  3820.4      22.8    22.8    23.2
   shift  FF       456.1   456.1  3861.8      13.1    13.1    13.5

Mutants
-------

The top's draw caught 29 of 30 over all modules, with survivor 2 (the merge head reads the neighbour lane's low byte, caught only by the writer-lag run outside the draw), and 16 of 20 in control logic, with survivors 92, 100, 101 and 105. Mutants 8, 91 and 99 were proved equivalent. The wait after a core reset is gone, and with it the earlier survivor that shortened it. Control mutant 92 (spine data loaded without a beat) was set aside in release 1.1 and counted as a survivor in make-signoff-05 and again here, on an unloaded machine.

Not run
-------

This run is not a release run: no fresh clone, and no ``signoff run --release``. The writer-lag run (``make bench-writer-lag``) and the run of the top's chains with the real lanes (``make scan-top-lanes``) are outside ``make signoff`` and were not run on this layout. ``make compare-timing-top-reference`` was not run.

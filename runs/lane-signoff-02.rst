Lane sign-off after the FIFO storage gates: SIGNOFF PASS
========================================================

The lane was rebuilt from a clean clone of commit fb80381 by ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` (see make-signoff-01), whose first part is ``signoff run signoff/dsc_lane.toml --record --out build/signoff/dsc_lane``. The RTL is that of commit 19bcfd1, in which every FIFO clocks its storage through a gate opened only by a push. The run took 38 minutes and ended::

   SIGNOFF PASS dsc_lane: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

The lock check had nothing to compare in the clone, which holds the project alone. Its figures stand in runs/signoff.csv. The layout picture is runs/dsc_lane_final.png. The DEF of this run is identical (same MD5) to the lane built in the working tree, on which the idle power was measured.

Figures
-------

======================================== ================ ================
figure                                   lane-signoff-01  this run
======================================== ================ ================
setup slack, func, SS                    +20.3 ps         +20.1 ps
hold slack, func, FF                     +9.4 ps          +12.9 ps
setup slack, shift, SS                   +3.76 ns         +3.74 ns
port skew, func, SS                      11.6 ps          11.2 ps
synthesized cells                        48,438           49,201
router markers                           0                0
static IR drop, VDD / VSS                0.75% / 0.80%    0.67% / 0.99% (1.0% allowed)
lines / branches covered                 100% / 100%      100% / 99.5%
mutants caught                           28 of 30, 18/20  28 of 30, 18 of 20
total power (SRAMs at 2.5 mW)            204.5 mW         200.1 mW
idle against full-load standard cells    23.2%            5.8% (own check)
======================================== ================ ================

The storage gates add two ICG cells to the lane (input FIFO and output queue), and synthesis gives 763 cells more than for commit 2cf16dc. The one branch left uncovered is the else of the storage write's ``if (push)`` (``rtl/dsc_fifo.sv:38``): behind the gate the storage clock only ticks for a push in function, so only shift mode could reach it. The VSS drop of 0.99% is the nearest figure to its bar: its worst point is the root clock buffer in the middle of the lane, and the project's own estimate reads 1.60% there (doc/checks.rst), with other sources and resistances.

Power and every timing figure through the SRAMs are estimates, because fakeram7_128x64 has a typical view only. The DRC deck ran on 68 of the die's 336 windows, and 29,189 markers in the 11 rules that stock blocks break too were not judged. LVS traced metal and vias to the cells' pins and extracted no devices, since the kit has no LVS deck.

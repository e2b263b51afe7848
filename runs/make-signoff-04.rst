Whole sign-off with the row-end straps, the spare rows and the moved hold buffers
=================================================================================

The clone of make-signoff-03, updated to commit 95bd457, ran ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` with an empty home folder. The commit adds to the flow of make-signoff-03 the top's M5 pairs at the row ends beside the tables, spare sites on the free rows near the logic, the hold trim's move of kept buffers onto the short path (runs/top-fixes-01.rst) and flat timing's reference among the top's own registers (runs/flat-timing-03.rst). The layouts of both levels had been built in that clone from the same files during top-fixes-01. Make compares the content of each stage's inputs, so it ran again only the hold trim of both levels, whose script had gained a comment since and whose outputs came out unchanged, and then both sign-off runs and every project check::

   SIGNOFF PASS dsc_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dsc_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

No project check failed. The run took 1 h 21 min. ``record`` is N/A because the run wrote the figures, which commit 7caecbc holds in runs/signoff.csv. The plain ``make signoff`` of a fresh clone of that commit is the release run (runs/release-1.1.rst).

Sign-off figures
----------------

================================== ==================== ====================
figure                             ``dsc_lane``         ``dsc_top``
================================== ==================== ====================
setup slack, SS                    +24.1 ps             +28.5 ps
hold slack, FF                     +13.5 ps             +12.6 ps
power                              199.6 mW             1,242.9 mW
static drop, VDD and VSS           0.651% and 0.650%    1.627% and 1.503%
placed cells                       56,175               85,148
cell area                          8,811.8 um2          12,522.4 um2
wire length                        508,491 um           704,034 um
DRC and router markers             0                    0
lines and branches covered         100%, 99.5%          100%, 99.7%
mutants caught, all and control    28 of 30, 18 of 20   28 of 30, 17 of 20
================================== ==================== ====================

Both levels keep more than 10 ps of setup and hold at sign-off and in flat timing. Against make-signoff-03 the lane's setup fell by 1.2 ps and the top's rose by 2.5 ps. Sign-off's worst ``VSS`` point at the top moved from the clock buffer at the row end (1.55%) to the elevation table (1.503%), where its worst ``VDD`` point lies too.

Project checks
--------------

========================== ===================================================================== ==========
check                      figure                                                                verdict
========================== ===================================================================== ==========
scan shift                 8 lane chains and 56 top chains, placed and final netlists            pass
reset simulation           both resets, core and register port; the bad case fails               pass
SLVT share                 lane 15.43% of 56,175 cells, top 7.23% of 85,148, against 35%         pass
approved list              every netlist, DEF and GDS of both levels                             pass
idle power                 lane 5.7%, top 7.2% of full load                                      pass
drop of both levels        2.278% on VDD and 2.153% on VSS, against 3%                           pass
top drop estimate          1.868% VDD and 1.773% VSS, both at the elevation table, against 2.0%  pass
spare cells                lane 69 clusters, 0.99%, within 23.0 um; top 138 clusters, 1.32%,     pass
                           within 21.8 um
flat timing                setup +24.0 ps at SS (inside a lane), hold +12.6 ps at FF             pass
worst paths at lane pins   24 paths, sign-off and flat timing within 0.7 ps                      pass
timing models              lane from 0.6 ps optimistic to 0.8 ps pessimistic on every group,     pass
                           top from 2.3 ps optimistic (``bf_tlast`` hold, SS) to 6.8 ps
                           pessimistic (``scan_in`` setup, SS), both modes and every corner;
                           the edited-arc case fails as it must
hand-off views             every view written and read back, both spare lists written            pass
========================== ===================================================================== ==========

Flat timing of the routed top with its six routed lanes::

   mode   corner  setup flat   views    lane   hold flat   views    lane
   func   SS        24.0    28.4    24.0      36.6    36.6    38.0
   func   TT       118.7   118.7   105.4      22.7    22.7    23.2
   func   FF       158.8   158.8   146.8      12.6    12.6    13.5

Timing comparisons
------------------

Run by hand on the same build afterwards, since ``make signoff`` does not call them. ``make compare-timing-lane`` passed, with 244 endpoints within 0.8 ps of sign-off. ``make compare-timing-top`` failed: 219 of 241 endpoints agree within 3 ps, and 22, every one an output on ``reg_clk`` (``reg_rdata`` and ``reg_ack``) at FF, differ by 3.5 to 3.8 ps::

   func   FF     hold       +37.3     +40.9    +3.7  reg_rdata[11]  DIFFERS
   shift  FF     setup    +6419.3   +6415.6    -3.8  reg_rdata[31]  DIFFERS
   compare timing: 241 endpoints in 6 sessions, largest difference 3.8 ps, 22 outside 3 ps or unmatched

The two timers count these outputs from different reference registers. The constraints take the reference from the sign-off command's own procedure (``at_mean_arrival``), which has one implementation for OpenSTA and one for the router's timer. At FF the sign-off session chose the scan lockup latch ``scan_lockup_55_2`` (clock arrival 207.0 to 232.1 ps), and the flow's final timing ``u_reg_port.reg_rdata[8]`` (203.5 to 228.5 ps), 3.5 and 3.6 ps apart, which is the whole difference. The router's implementation ranks the edge-triggered registers alone, and OpenSTA's ranks the latches as well, so the two differ wherever a latch lies nearest the mean. At TT they chose the same two registers (1.5 ps apart), and at SS two others. The item is open (README, Status), since the cause lies in the sign-off command and the port budgets of the block are sign-off's.

``make compare-timing-top-reference`` (``scripts/reference_timing.tcl``) stands in for it. It times the routed top again in the router's timer in both modes at every corner, with each clock's port budgets counted from the reference register that sign-off's effective constraints name (``build/signoff/dsc_top/timing/MODE/CORNER/effective.sdc``), and runs the same comparison. On this build it passed, with 240 endpoints within 0.3 ps of sign-off. With a copy of sign-off's constraints in which the FF reference of ``reg_clk`` was replaced by the flow's ``u_reg_port.reg_rdata[8]`` (``REFERENCE_SIGNOFF`` set to the copy), it failed as it must, with 22 endpoints 3.8 ps apart. Both runs were made after the record run, on the same build::

   compare timing: 240 endpoints in 6 sessions, largest difference 0.3 ps, 0 outside 3 ps or unmatched
   compare timing: 240 endpoints in 6 sessions, largest difference 3.8 ps, 22 outside 3 ps or unmatched

.. image:: top-fixes-01-top.png

The picture is that of run top-fixes-01, whose top layout this run signed off unchanged.

Release 1.1
===========

The release commit is 7caecbc. Its runs/signoff.csv holds the figures that ``make signoff SIGNOFF_FLAGS=--record`` wrote on the same design files (run make-signoff-04, on commit 95bd457, whose design files equal those of 7caecbc). A fresh clone of 7caecbc with an empty build folder and an empty home folder ran a plain ``make signoff THREADS=8`` once, in 1 h 36 min, and then ``signoff run --release`` at each level in the same clone, in which nothing was open.

Closing lines of the plain ``make signoff``, whose ``record`` check compared every figure with the committed runs/signoff.csv (25 figures in the lane and 26 at the top, all equal)::

   SIGNOFF PASS dsc_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dsc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Closing lines of the release runs::

   SIGNOFF PASS dsc_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dsc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The release runs took 17 and 48 minutes. Their ``record`` checks passed with 25 and 26 figures, and the top's ``levels`` check passed behind the lane.

The lock check is N/A in the clone, which does not stand beside the locked limits. ``signoff lock`` in the working tree of the same commit gave LOCK PASS, with neither locked file changed.

The clone built the same layouts as make-signoff-04: the final DEFs of both levels, the lane's views and every hand-off timing model, abstract and spare list are equal byte for byte, and the GDS files differ only in their date records.

Project checks
--------------

Every project check of ``make signoff`` passed:

========================== ===================================================================== ==========
check                      figure                                                                verdict
========================== ===================================================================== ==========
scan shift                 8 lane chains and 56 top chains, placed and final netlists            pass
reset simulation           both resets, core and register port; the bad case fails               pass
SLVT share                 lane 15.43% of 56,175 cells, top 7.23% of 85,148, against 35%         pass
approved list              every netlist, DEF and GDS of both levels                             pass
idle power                 lane 1.336 of 23.262 mW (5.7%), top 3.455 of 47.898 mW (7.2%)         pass
drop of both levels        VDD 0.651 + 1.627 = 2.278%, VSS 0.650 + 1.503 = 2.153%, against 3%    pass
top drop estimate          1.868% VDD and 1.773% VSS, both at the elevation table, against 2.0%  pass
spare cells                lane 69 clusters, 0.99%, within 23.0 um; top 138 clusters, 1.32%,     pass
                           within 21.8 um
flat timing                setup +24.0 ps at SS (inside lane 3), hold +12.6 ps at FF             pass
worst paths at lane pins   24 paths, sign-off and flat timing within 0.7 ps                      pass
timing models              every group, both modes, SS, TT and FF, within 3 ps optimistic and    pass
                           30 ps pessimistic (below); the edited-arc case fails as it must
hand-off views             every view of both levels written and read back, both spare lists     pass
========================== ===================================================================== ==========

Run by hand in the same clone after ``make signoff``: ``make compare-timing-lane`` passed with 244 endpoints within 0.8 ps of sign-off. ``make compare-timing-top`` failed, with 22 of 241 endpoints 3.5 to 3.8 ps apart, every one an output on ``reg_clk`` at FF, because the two timers take different reference registers for the port budgets (runs/make-signoff-04.rst, Timing comparisons). That item stays open. Its stand-in, ``make compare-timing-top-reference``, was run on the build of make-signoff-04, whose layouts and sign-off reports this run reproduced, and passed with 240 endpoints within 0.3 ps.

Models against flat timing
--------------------------

The model less flat timing, in ps, on the routed layouts of the release run, over every port group in both modes (``build/handoff/LEVEL/flat_check.txt``). Positive is optimistic, and the limits are +3 and -30 ps:

====== ============================ ============================ ============================
level  SS                           TT                           FF
====== ============================ ============================ ============================
lane   -0.8 (``stat_busy`` hold)    -0.4 (``vox_data`` hold)     -0.5 (``vox_end`` hold)
       to +0.6 (``stat_busy``       to +0.3 (``stat_busy``       to +0.2 (``in_credit``
       setup)                       setup)                       setup)
top    -6.8 (``scan_in`` setup)     -6.3 (``scan_in`` setup)     -5.9 (``scan_in`` setup)
       to +2.3 (``bf_tlast`` hold)  to +2.3 (``bf_tlast`` hold)  to +2.1 (``bf_tlast`` hold)
====== ============================ ============================ ============================

The pessimism left is largest on ``scan_in`` setup, up to 6.8 ps, and every other group lies within 3 ps. The models give every clock tree path as the mean register arrival (doc/integration.rst, Timing models), so a group whose capture registers are clocked later than the mean reads pessimistic in setup by the difference. That this is the cause on ``scan_in`` was not traced in this run.

Against release 1.0
-------------------

========================================== ============================== ============================
figure                                     release 1.0 (make-signoff-02)  release 1.1
========================================== ============================== ============================
lane setup, SS                             +2.2 ps                        +24.1 ps
lane hold, FF                              +13.1 ps                       +13.5 ps
top setup, SS                              +19.6 ps                       +28.5 ps
top hold, FF                               +12.6 ps                       +12.6 ps
flat timing, setup and hold                +8.3 ps, +7.2 ps               +24.0 ps, +12.6 ps
top power                                  1,244.9 mW                     1,242.9 mW
lane power                                 199.7 mW                       199.6 mW
static drop, sum of both levels            2.287% VDD, 2.171% VSS         2.278% VDD, 2.153% VSS
SLVT share, final                          lane 19.09%, top 8.02%         lane 15.43%, top 7.23%
idle power                                 lane 5.9%, top 6.9%            lane 5.7%, top 7.2%
lane and top cell area                     8,763.8 and 12,518.5 um2       8,811.8 and 12,522.4 um2
top models against flat timing, SS         inputs 28 to 45 ps             2.3 ps optimistic to 6.8 ps
                                           optimistic, ``fo_tkeep``       pessimistic
                                           240 ps pessimistic
spare cells                                none                           69 and 138 clusters
mutants caught, top, all and control       28 of 30, 17 of 20             28 of 30, 17 of 20
========================================== ============================== ============================

Both levels keep more than 10 ps of setup and hold at sign-off and in flat timing. The RTL, the bench figures and the synthesized cell counts (49,201 and 60,016) are those of release 1.0.

Not run
-------

The admission and whole-volume runs and the writer-lag runs, which are make targets outside ``make signoff`` (runs tb-admission-02 and tb-whole-volume-01, doc/verification.rst). CI on a clean clone of commit e60a492, whose design files equal the release's, passed 28 of 28 steps in 82 minutes, with the record run beside it; After the release runs, CI on a clean clone of commit 685c045, which adds run records, documents and the stand-in comparison to 7caecbc, passed 28 of 28 steps in 47 minutes.

Whole sign-off of the flow with spare cells and the corrected timing models
===========================================================================

A clean clone of commit 1fe2d0a with an empty build folder ran ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` with an empty home folder. The commit holds the RTL of release 1.0 and the flow changes since then: the hold trim at both levels, an output buffer of its own for each top output whose net drives another output, the output reference of the final timing (runs/timing-correlation-02.rst), the timing models with the blocks' derates and mean reference (runs/handoff-02.rst), the lane's input buffers at their pins (runs/lane-ports-01.rst) and the spare cells (doc/plan.rst, Spare cells). Both levels were laid out again from synthesis, and the top against the lane's new views.

::

   SIGNOFF PASS dsc_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dsc_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   signoff: ir-estimate-top failed
   signoff: check-spares failed
   signoff: flat-timing failed
   signoff: handoff failed

The run took 1 h 54 min. ``record`` is N/A because the run wrote the figures (runs/signoff.csv, committed with this record). The lock check is N/A in a clone that does not stand beside the locked limits.

Sign-off figures
----------------

================================== ==================== ====================
figure                             ``dsc_lane``         ``dsc_top``
================================== ==================== ====================
setup slack, SS                    +25.3 ps             +26.0 ps
hold slack, FF                     +14.2 ps             +12.6 ps
power                              199.7 mW             1,242.9 mW
static drop                        0.65% and 0.65%      1.62% and 1.55%
placed cells                       56,334               84,481
cell area                          8,840.7 um2          12,454.8 um2
wire length                        518,768 um           701,677 um
DRC and router markers             0                    0
lines and branches covered         100%, 99.5%          100%, 99.7%
mutants caught, all and control    28 of 30, 18 of 20   28 of 30, 16 of 20
================================== ==================== ====================

Against release 1.0 (make-signoff-02) the lane's setup slack rose from +2.2 ps, by the hold trim, and the top's from +19.6 ps. Both levels keep more than 10 ps of setup and hold at sign-off.

Project checks
--------------

========================== ===================================================================== ==========
check                      figure                                                                verdict
========================== ===================================================================== ==========
scan shift                 8 lane chains and 56 top chains, placed and final netlists            pass
reset simulation           both resets, core and register port; the bad case fails               pass
SLVT share                 lane 17.20% of 56,334 cells, top 7.41% of 84,481, against 35%         pass
approved list              every netlist, DEF and GDS of both levels                             pass
idle power                 lane 5.8%, top 6.5% of full load                                      pass
drop of both levels        2.276% on VDD and 2.198% on VSS, against 3%                           pass
top drop estimate          1.916% VDD, 2.208% VSS, against 2.0%                                  fail
spare cells                lane 67 clusters, 0.96%, within 22.8 um; top 124 clusters, 1.19%,     fail
                           2 cells at 26.4 um
flat timing                setup +11.9 ps at SS, hold -3.0 ps at FF on ``fo_tdata[87]``          fail
                           (+26.1 ps and +12.6 ps with the top's own reference, flat-timing-03)
worst paths at lane pins   24 paths, sign-off and flat timing within 0.3 ps                      pass
timing models              lane within 0.8 ps of flat timing on every group, top from 3.0 ps     pass
                           optimistic to 4.6 ps pessimistic, both modes and every corner
hand-off views             every view written and read back; the top's spare list not written,   fail
                           since its check failed
========================== ===================================================================== ==========

Run by hand on the same build afterwards: ``make compare-timing-lane`` passed with 241 endpoints within 0.2 ps of sign-off, and ``make compare-timing-top`` with 240 endpoints within 1.3 ps, output ports included. The lane-pin row was run by hand on the same build after the run, with ``scripts/compare_lane_pins.py`` of commit d42b610, since ``make signoff`` of commit 1fe2d0a does not call it yet.

Failures
--------

* **Flat timing, hold at FF.** The top's output register ``u_output_stage.fo_tdata[87]`` to the port reads -3.0 ps flat and +12.6 ps against the lane views. The path is the top's own, but flat timing took the reference register of the port budgets from every register, the lanes' included, and picked ``u_lane3/u_elev_pass.tap_high[10]``, whose clock arrives 8 ps later than the top's reference. With the reference taken among the top's own registers, as sign-off and the hand-off constraints take it, the same layout passes flat timing with +26.1 ps of setup and +12.6 ps of hold (runs/flat-timing-03.rst).
* **Top drop estimate.** The router's power grid analysis reads 2.208% on ``VSS`` at a clock leaf buffer near (272, 224) um, where sign-off reads 1.55% on the same rail. The estimate has read 0.2 to 0.3 points above sign-off before (doc/checks.rst); the cause of the larger gap was not found.
* **Spare reach at the top.** Two logic cells at (340.8, 458.5) and (340.8, 459.5) um lie up to 26.4 um from the nearest cluster, against 25 um. They are slew repair buffers (``load_slew19563`` and ``load_slew19564``, ``BUFx2``) that repair put at the left edge of a row segment after placement, where the placement reach of 17 um had covered the cells then present.

Not run
-------

The release bars (``signoff run --release``), which wait for the three failures above, and a plain ``make signoff`` of a fresh clone of the commit that holds this record. CI on a clean clone of commit 1fe2d0a passed 28 of 28 steps in 51 minutes.

.. image:: make-signoff-03-top.png
   :width: 600

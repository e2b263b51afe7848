make signoff from a clean clone
===============================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit fb80381, with an empty build folder. It synthesized both levels, took them to GDS (the top against the lane's views), and ran the lane's whole sign-off, which passed (lane-signoff-02).

The top's sign-off then started with a pending row for the top's DRC that had become stale: a separate ``--only drc,grid,routing`` run on the same layout had just passed DRC, and the command fails a pending row under which nothing fails. The make run was stopped five minutes into the top's sign-off, the row was removed (commit d734f88, with documents and the scan and drop checks of commits 7c3a8f4 to 8c42058), the clone was brought to that commit, and the rest of the recipe was run by hand in the same clone and build folder: the top's whole sign-off and then each own check in the recipe's order. Neither the RTL nor the flow, the constraints or the sign-off configuration changed between the two commits apart from that row and the reason text of one ``[[inserted]]`` entry, so the layouts are those that make built. Each layout's DEF has the same MD5 in the clone, in CI's clone and in the working tree.

============================ ============================================= ==========
part                         result                                        time
============================ ============================================= ==========
synthesis to GDS, both       done                                          8 min
lane sign-off                SIGNOFF PASS (lane-signoff-02)                38 min
top sign-off                 SIGNOFF OPEN on power and ir (top-signoff-02) 52 min
scan-lane, scan-top          8 and 56 chains pass, placed and final        1 min
reset-sim, reset-sim-bad     pass; the bad input fails as it must          1 min
check-slvt                   20.5% lane, 7.7% top                          1 min
check-approved-all           no cell outside the list, 12 files            2 min
check-idle-power             lane 5.8% pass, top 26.8% fail (working tree)  2.5 h
check-ir-split               fails: the top's sign-off has no drop figure  1 s
ir-estimate-top              1.85% VDD, 1.82% VSS, pass (working tree)     20 s
flat-timing                  PASS (flat-timing-02)                         3 min
============================ ============================================= ==========

The top's idle power needs a simulation of the top's netlist, whose build takes over two hours in the simulator at the optimization that it survives. That build was stopped in the clone, and the top's figure comes from the same measurement on the working tree, whose top layout has the same DEF MD5 and whose RTL is that of commit 19bcfd1. ``ir-estimate-top`` needs the same simulation's full-load activity and ran there too.

``check-ir-split`` fails as it must while the top's sign-off has no drop figure: it reads each level's sign-off report, and the top's drop is open in signoff/pending. ``ir-estimate-top`` stands in for the top's share.

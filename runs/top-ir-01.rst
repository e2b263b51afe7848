Top drop with the lanes at their own power
==========================================

The corrected top limits give a macro power only for the top's own tables, so the sign-off command could measure the top's power and static drop for the first time. It ran ``--only power,ir`` on the routed top of make-signoff-01 (layout of commit d734f88, lane views of the same build) in a clean clone with the limits of commit ce4a69b.

Power passed at 1,249 mW on the workload at the typical corner, each lane counting with the 200.1 mW of its own run. The drop failed on both rails::

   FAIL  ir           0 of 2 items passed, 1119 s
           fail drop/VDD: 7.0193 % (at most 2), 49.1 mV at u_lane2 (430.674, 373.497)
           fail drop/VSS: 6.0113 % (at most 2), 42.1 mV at u_lane5 (430.674, 115.047)
           note: static, with ideal supplies: VDD over its 24 pin shapes on M9; VSS over its 24 pin shapes on M9

Cause
-----

Both worst points lie at the centre of a lane column (x = 430.674 is the middle of lanes 2 and 5). The analysis loads a hardened block at the centre of each of its supply pin shapes. The lane's view gave each M6 strap as one pin shape the width of the lane, so each of its 38 VDD straps took 7.5 mA at its midpoint. The branch currents of the analysis show that load running along the strap itself, 0.288 um of M6, from the top's nearest M7 strap about 4 um away (5.5 mA on that one segment), and the top's M8 straps converging on the lanes' middle column at 14 to 16 mA each. The lane's own cells in fact feed each M6 strap at every one of its M5 straps, 5.4 um apart, where the lane's current enters it from below.

The project's own estimate (``ir-estimate-top``) loads the lanes in the same way but had read 1.85% and 1.82%, because it takes the kit's layer resistances, and 8.4 and 8.9 mohm a square on M8 and M9, where the sign-off command takes 0.38 to 0.40 ohm a square on M6 to M9.

Fix
---

The lane's supply pins are now cut halfway between the M5 straps of their net (flow/dsc_lane/supply_pins.tcl), so that each of the 1,102 pieces of each rail centres on the strap that feeds it. The metal is unchanged. To judge the change before rebuilding the lane, the sign-off command's own drop scripts were run again on the same top layout, with only the lane's LEF replaced by a copy cut in the same way (5.4 um pieces):

========= ============ ===========================================
rail      pins uncut   pins cut at 5.4 um (same layout, same loads)
========= ============ ===========================================
VDD       7.02%        1.65%, worst at the elevation table SRAM
VSS       6.01%        1.53%
========= ============ ===========================================

With the pins cut the lanes' centres read 0.67% to 0.77% on VDD, and the worst point moves to the top's own elevation table (``u_planner.u_elev_table.u_macro``) and the rows beside it at the spine's north edge. The run with the cut copy is an experiment on a hand-edited view and does not count as sign-off. The top's next whole sign-off run, on a lane rebuilt with cut pins, gives the figure.

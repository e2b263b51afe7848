Lane static drop: M5 pairs at the row ends
==========================================

The lane of lane-signoff-02 passed IR drop at 0.67% on VDD and 0.99% on VSS against its 1.0% share, while ``make ir-estimate-lane`` read 1.137% and 1.602% on the same layout. Both put the worst point at the same cells: the root buffer of one gated clock branch (``clkbuf_0__012395_``) and a leaf buffer beside it, at x = 116.3 um and y = 132.8 um.

Cause
-----

The worst point lies at the west end of a row in the channel between the third and fourth macro columns. Rows stop at the macro halo (x = 115.76 um), and the regular M5 pair nearest that end (x = 114.78 um) falls inside the halo, where the rails do not run. The first pair that reaches those rails is at x = 120.18 um, so the cells at the row end were fed over 4.4 um of M1 and M2 rail from one side only. The clock tree places its root buffers in these channels, and the BUFx12 root there draws about 18 uW. The other channels and the east end of the port strip had the same dead ends, up to 4.6 um long, and the worst VDD point of sign-off (``clkbuf_leaf_20__012394_``, x = 19.4 um) was another of them.

The two analyses differ for two reasons, and not in their feed or resistances. Both feed the 38 M6 pin shapes of each rail along their whole length and take the same sheet and via resistances on M1 to M6 (doc/checks.rst, Estimate against sign-off). Sign-off takes the whole workload's activity, and the estimate the full-load window, which draws 1.35 times the power around the worst point. With sign-off's own instance powers, the router's analysis reads 1.24 to 1.28 times sign-off's figure on the same network.

================================================================ ============ ============
analysis, lane of lane-signoff-02                                VDD          VSS
================================================================ ============ ============
sign-off, ``--only power,ir``                                    0.673%       0.986%
router's analysis, sign-off's powers, estimate's sources         0.86%        1.22%
router's analysis, sign-off's powers, whole pin shapes as feed   0.86%        1.22%
``level_ir.tcl`` as in ``ir-estimate-lane``                      1.137%       1.602%
================================================================ ============ ============

Sign-off's figure is the one that counts, and both figures found the same weak point.

Fix
---

``flow/dsc_lane/power_grid.tcl`` adds an M5 pair 0.2 um inside each row end that has no regular pair within 1.5 um, at the macro halos and at the core's east edge. The row ends are found from the placed macros and the core area. In this lane that gives seven pairs (x = 19.08, 42.15, 61.74, 96.36, 115.96, 139.02 and 156.84 um), and no rail is fed from one end over more than 1.5 um. Widths, pitch, the M6 straps and the outline are unchanged, so the M6 pins stand where they were and the top's grid needs no change. Before the layout was rebuilt, the same grid redrawn on the routed lane read 0.71% and 0.70% in the router's analysis with sign-off's powers, against 0.86% and 1.22% for the old grid. An M5 pitch of 2.7 um read 0.33% and 0.47% there, but doubles the M2 to M5 via stacks in every row and was not tried in a layout.

The lane was rebuilt with ``make lane-final`` (four threads for the router), then checked with ``signoff run signoff/dsc_lane.toml --only timing,layout,drc,goals --out build/signoff/lane_check``, which ended in SIGNOFF PARTIAL with 16 checks passed and antenna not applicable. The comment above the new lines was reworded after that build, with no change to the commands.

======================================== ========================= =========================
figure                                   lane-signoff-02           lane_check
======================================== ========================= =========================
setup slack, func, SS                    +20.1 ps                  +29.6 ps
hold slack, FF                           +12.9 ps                  +9.7 ps
router markers                           0                         0
DRC (68 of 336 windows)                  pass                      pass
static drop, VDD                         0.67%                     0.65%
static drop, VSS                         0.99%                     0.65%
worst point                              ``clkbuf_0__012395_``     SRAMs of bank 5
total power                              200.1 mW                  200.0 mW
die                                      158.4 x 205.7 um          158.4 x 205.7 um
======================================== ========================= =========================

The VSS figure of lane-signoff-02 was measured again in this clone (``--only power,ir``, build/signoff/lane_ir) and gave 0.986%. The root buffer ``clkbuf_0__012395_`` stands almost where it stood and now sees 1.17 mV on VSS, against 6.90 mV. The worst standard-cell point is now 2.15 mV (0.31%) in the bottom row of the port strip. The worst points on both rails are now SRAMs, which sign-off takes at 5.6 mW each (Liberty plus 2.5 mW), at 4.56 mV or 0.65%. That leaves 35% of the share free. The estimate on the new layout reads 0.466% on VDD and 0.464% on VSS, with the full-load activity of the old netlist, whose names matched 235,252 pins against 246,343 before.

Not checked
-----------

The rebuilt lane has no whole sign-off run. Lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, LVS, rebuilt, levels, faults and record were not run, nor were the equivalence check, the scan shift tests and the project's own checks on the new netlist. The lane's views for the top were not written again, and the top was not rebuilt. The DRC deck left 31,262 markers in the 11 rules that stock blocks break too, against 29,189 on the lane of lane-signoff-02, in its 68 windows. The full-load window was not simulated on the new netlist, so the estimate above uses the old activity. Which solver is closer to the real drop was not settled.

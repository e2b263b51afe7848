Top sign-off: first whole run
=============================

The routed top of top-route-01 (RTL and flow of commit 2cf16dc, against the views of the signed-off lane) was signed off whole with ``signoff run signoff/dsc_top.toml --record --out build/signoff/dsc_top``. The run took 80 minutes, most of it in DRC, and ended::

   SIGNOFF FAIL dsc_top (not signed off): 25 passed; failed: crossings, power, ir, drc; not applicable: frozen, antenna, rebuilt, faults, record

Timing, clocks, electrical rules, LVS, routing, gate-level simulation, equivalence, the RTL check, coverage (100% of lines and branches), mutants (26 of 30 and 14 of 20), the goals and the levels check (the lane's own passing run on this GDS and RTL) passed. Its figures stand in runs/signoff.csv.

================================ ===========================================
figure                           value
================================ ===========================================
setup slack, func, SS            +43.0 ps
hold slack, func, FF             +13.3 ps
setup slack, shift, SS           +118.0 ps
clock latency / skew / port skew 474 / 21.0 / 9.7 ps
clock slew at the registers      34.7 ps
synthesized cells (top's own)    59,490
cells at all levels              349,475
die                              520.0 x 487.1 um
router markers                   0
================================ ===========================================

The failures and what followed:

=========== =============================================================================================
check       item, cause and state
=========== =============================================================================================
crossings   87 crossings of the register port and the two resets had no ``[[crossing]]`` entry. They are
            now listed with their schemes (commit f8ea0c0), and ``--only crossings`` passes 6 of 6 on
            the same layout.
drc         2 markers of rule M6.W.2 at (510.49, 243.54) and (2.27, 243.54): at each side of the core an
            M5 stripe runs inside an M7 strap over the full height, and the grid's M5 to M7 connection
            leaves an M6 shape of 0.12 x 484.9 um. Pending (``dsc_top:drc``); the grid must offset the
            straps so that they only cross.
power, ir   the command stops on ``power.macro_mw.fakeram7_128x64`` of the locked top limits, because
            that SRAM stands only inside the lanes. Pending (``dsc_top:power``, ``dsc_top:ir``).
=========== =============================================================================================

The DRC deck ran on 520 of the die's 2,597 windows, and 270,461 markers in the 17 rules that stock blocks break too were not judged. LVS traced the lanes to their pins and did not check inside them. The SRAMs have typical views only, so paths through the tables are estimates.

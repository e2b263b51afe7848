Top sign-off: second whole run, SIGNOFF OPEN
============================================

The top was rebuilt in a clean clone by ``make signoff`` (make-signoff-01) from the RTL of commit 19bcfd1 and the flow of commit ff3cb0b, against the lane of lane-signoff-02, and signed off whole with ``signoff run signoff/dsc_top.toml --record --out build/signoff/dsc_top`` at commit d734f88, whose pending list no longer holds the DRC row. The run took 52 minutes and ended::

   SIGNOFF OPEN dsc_top (not signed off): 26 passed; open: power, ir; not applicable: lock, frozen, antenna, rebuilt, faults, record

Every check that measured passed: timing in both modes at every corner, clocks, electrical rules, DRC, LVS, routing, crossings (6 of 6, all now listed), gate-level simulation, equivalence, the RTL check, coverage, mutants, the goals and the levels check (the lane's own passing run on this GDS and RTL). Power and IR drop stay open for the reason in signoff/pending (``dsc_top:power``, ``dsc_top:ir``). The layout picture is runs/dsc_top_final.png.

Causes and fixes since top-signoff-01
-------------------------------------

=========== =============================================================================================
check       cause and fix
=========== =============================================================================================
drc         The two M6.W.2 markers came from a grid that was cut off: M5 and M7 both run vertically,
            so they never crossed, and the router's grid generator then laid extra M5 straps under the
            M7 straps at the core's edge, whose via stacks left die-high M6 shapes. M6 straps at the M7
            pitch now join M5 to M7, and a 1.08 um halo keeps the top's straps off the lanes' pins
            (commit ff3cb0b). The grid is whole at its first build, and DRC passes 3 of 3.
crossings   Listed since commit f8ea0c0; passes in the whole run.
=========== =============================================================================================

Figures
-------

================================ ================= =================
figure                           top-signoff-01    this run
================================ ================= =================
setup slack, func, SS            +43.0 ps          +0.9 ps
hold slack, func, FF             +13.3 ps          +12.4 ps
setup slack, shift, SS           +118.0 ps         +113.6 ps
port skew, func, SS, clk         9.7 ps            10.9 ps
clock slew at the registers      34.7 ps           36.0 ps
synthesized cells (top's own)    59,490            60,434
die                              520.0 x 487.1 um  520.7 x 488.2 um
router markers                   0                 0
lines / branches covered         100% / 100%       100% / 99.8%
mutants caught                   26 of 30, 14/20   26 of 30, 14 of 20
================================ ================= =================

The setup slack is now thin. The worst path runs from the input port ``bf_tuser`` (0.285 ns of input delay at the west edge) to ``u_splitter.snap_parity``, while the flow's own final report gave +11.3 ps as its worst setup slack at SS, with its own delay calculation and the lanes' views. The die grew with the lane's outline (158.4 x 205.7 um), since the lane holds two more clock gates and 763 more synthesized cells. The uncovered branch is the else of the storage write's ``if (push)`` in ``rtl/dsc_fifo.sv``, which only shift mode could reach.

The DRC deck ran on 520 of the die's 2,597 windows, and 285,345 markers in the 16 rules that stock blocks break too were not judged. LVS traced the lanes to their pins and did not check inside them. The SRAMs have typical views only, so paths through the tables are estimates.

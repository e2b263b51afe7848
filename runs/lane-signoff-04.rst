Lane sign-off after the hold trim
=================================

The lane's worst setup paths at SS were its ``in_data`` inputs into their port registers, at +2.2 ps in run make-signoff-02, each with four or five hold buffers and +38.9 ps of hold slack at FF. The buffers came from the routed ECO, which settles hold at FF alone. It keeps the routed wires of the nets it leaves alone and gives none to the nets it makes, so it read too little delay behind each new buffer and inserted 1,151 of them where the extracted layout needed fewer. Every hold stage runs one corner a session, so none of them saw what its buffers cost at SS.

A hold trim stage now follows the ECO (flow/trim.tcl, flow/setup_list.tcl, flow/trim_hold.tcl). The ECO's database is extracted, an SS session lists every endpoint under 25 ps of setup slack with the hold buffers on its worst path and their SS delays, and an FF session removes, on each listed path, the buffers with the most SS delay per FF delay while the path's FF hold slack stays at 15 ps or more. The merged nets are routed again. On the lane it listed 105 endpoints and removed 93 of 98 chosen buffers. The resizer keeps the other five, which are driven by a port alone.

``signoff run signoff/dsc_lane.toml`` ran whole on the lane of commit f7e91b1, in a working clone whose lane stages up to the ECO were those of make-signoff-02 (the same inputs), in 31 minutes::

   PASS  slack        36 of 36 items passed, 354 s
   PASS  drc          3 of 3 items passed, 1387 s
   PASS  ir           2 of 2 items passed, 1847 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS dsc_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

========================= ================= =================
figure                    make-signoff-02   this run
========================= ================= =================
setup slack, SS           +2.2 ps           +15.6 ps
hold slack, FF            +13.1 ps          +13.1 ps
drop VDD                  0.651%            0.651%
power                     199.74 mW         199.74 mW
mutants                   28 of 30, 18/20   28 of 30, 18/20
lines, branches           100%, 99.5%       100%, 99.5%
========================= ================= =================

The worst setup endpoint is now ``plan_elev_start_q[5]``, whose one hold buffer is driven by its port alone and was kept. The ``in_data`` paths read +31 to +50 ps by the trim's own estimate. The layout picture is runs/lane-signoff-04.png.

The whole ``make signoff`` of a commit with this stage, and so the top against these lane views, flat timing and the hand-off views, has not been run (see runs/top-trim-01.rst).

Lane sign-off with cut supply pins and row-end straps
=====================================================

The lane was rebuilt on the working tree of commit 88dfacf: its M6 supply pins cut at the M5 straps that feed them (run top-ir-01), an M5 pair at every row end (run lane-ir-01), and the flow's routed parasitics and port budgets as in run timing-correlation-01. The lane's RTL is that of commit 19bcfd1. ``signoff run signoff/dsc_lane.toml`` ran whole, in 30 minutes.

Every check passed but ``record``::

   FAIL  record       21 of 22 items passed, 0 s
           fail setup_slack_ns: 0.002157, recorded as 0.020118 (within 0.0143)
   SIGNOFF FAIL dsc_lane (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

``record`` compares the figures with runs/signoff.csv, which held those of lane-signoff-02. The run was made to find faults of the new lane before the whole ``make signoff``, which renews the record.

========================= ================= =================
figure                    lane-signoff-02   this run
========================= ================= =================
setup slack, SS           +20.1 ps          +2.2 ps
hold slack, FF            +12.9 ps          +13.1 ps
drop VDD / VSS            0.67% / 0.99%     0.65% / 0.65%
power                     200.08 mW         200.11 mW
die                       32,597 um2        32,597 um2
mutants                   28 of 30, 18/20   28 of 30, 18/20
lines, branches           100%, 99.5%       100%, 99.5%
========================= ================= =================

Setup margin
------------

The worst setup paths at SS are the lane's inputs ``in_data[87]``, ``in_data[42]``, ``in_data[112]`` and ``in_data[25]`` into their port registers (+2.2 to +3.9 ps). Each carries five hold buffers, 170 ps at SS, and the same path holds +38.9 ps of hold slack at FF. The port registers sit on the ungated branch of the lane's tree, and at FF they are clocked 16 ps later than the register at the mean arrival, from which the port budgets count, while at SS the two are clocked alike. The hold repair at the tree stage, on estimated wires and with a margin of 15 ps, then inserted about twice the delay that the routed FF corner needs. The flow's own final report read +2.6 ps on the same path. Nothing was tried on this run. Removing two of the five buffers on these paths, or clocking the port registers from the same depth of tree as the registers at the mean, would each give back about 70 ps at SS. Both change the routed lane and need the lane's whole sign-off again, and are left open.

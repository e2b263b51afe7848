Timing models against flat timing
=================================

This run wrote the timing models of both levels again on the routed lane and top of commit 18907c1's flow (top ``6_final.odb`` 96cd044175da, lane ``6_final.odb`` c15403ce7ccb), in a working tree of commit 48ffb27 with the changes described here, and compared each model with flat timing of its own layout. Neither level was rebuilt: every make call named both final databases with ``-o``.

Cause
-----

Trials on the routed lane, with the views constraints alone and with the functional derates added, showed what the router's timer writes into each arc. The derates moved the setup and hold arcs of ``in_last`` and ``rst_n`` by 18.6 to 19.7 ps at SS and left every clock-to-output and clock tree figure unchanged. The old views, written without derates, therefore lacked the 5% on the lane's tree and on the path behind each input, which flat timing applies, while the reader's own cell derate already covered the clock-to-output arcs. A wrapper read in OpenSTA showed the reader's use of the clock tree paths: with an ideal clock it takes the earliest register's path (233.2 ps at SS) off setup checks and the latest (263.5 ps) off hold checks and clock-to-output arcs, and with propagated clocks neither.

Fix
---

The views constraints of both levels keep the derates of the functional files. ``flow/timing_model.tcl`` writes each model and then sets both clock tree paths to the mean register arrival of the clock at the corner, and gives the setup arcs of the top's resets back the early insertion of their capture register (413.6 ps for ``rst_n`` and 306.4 ps for ``reg_rst_n`` at SS), because their bound ignores clock latency. ``make handoff`` now compares both levels' models with flat timing in both modes at every corner and fails outside +3 and -30 ps. The comparison sessions and flat timing take the flow's timer settings: without them, the router's timer read an ``AO32x1`` whose two inputs carry one signal up to 15 ps faster than sign-off, which showed as 15.6 ps of false optimism on ``bf_tdata`` in the first comparison.

Commands
--------

::

   make views -o build/dsc_lane/6_final.odb PNR_THREADS=4 THREADS=4
   signoff run signoff/dsc_top.toml --only timing --out build/signoff/top_views_1
   make flat-timing FLAT_TOP_DB=build/dsc_top/6_final.odb FLAT_TOP_NETLIST=build/dsc_top/6_final.v \
     FLAT_TOP_SPEF=build/dsc_top/6_final.spef FLAT_TOP_CLOCKS=propagated PNR_THREADS=4 THREADS=4
   make -k handoff -o build/dsc_top/6_final.odb -o build/dsc_lane/6_final.odb PNR_THREADS=4 THREADS=4
   make check-cases PNR_THREADS=4 THREADS=4

Sign-off gave SIGNOFF PARTIAL with every timing item passed, +14.6 ps of setup at SS and +10.4 ps of hold at FF, as in run top-trim-01, in 16 minutes. Flat timing passed (``flat timing PASS: 0 misses, 0 pending``) in under 3 minutes. ``make handoff`` passed in about 10 minutes: the top's comparison passed at every mode and corner, and the lane's ended ``OPEN`` on three pending rows::

   pending: hold input plan_width optimistic by 9.4 ps: the lane's model lumps the wire behind the pin into its capacitance, ...
   models against flat timing OPEN: 0 outside the limits, 3 pending
   FAIL: setup input in_last optimistic by 20.0 ps (limits +3 and -30 ps)
   pass: a model with an in_last setup arc 20 ps short fails the comparison

``make check-cases`` passed, with 26 cases of the hand-off check.

Results
-------

Model less flat timing in ``func``, in ps (positive is optimistic), with the models as written before and after the change, both compared with the same flat sessions:

====== ======= ================ ============== ============== ============== ==============
level  check   ports            SS before      SS after       FF before      FF after
====== ======= ================ ============== ============== ============== ==============
top    setup   ``clk`` inputs   25.8 to 32.0   -1.9 to 0.2    15.4 to 19.7   -2.0 to 0.0
top    hold    ``clk`` inputs   27.9 to 28.9   -0.2 to 1.5    16.8 to 18.4   -0.1 to 1.5
top    setup   ``reg_clk``      35.6 to 41.8   -2.0 to 0.0    19.3 to 20.5   -2.2 to -0.9
top    hold    ``reg_clk``      37.2 to 39.7   0.0 to 2.5     22.1 to 22.8   0.1 to 1.5
top    setup   resets           324.4 to 456.0 -0.1 to 0.0    217.4 to 291.8 -0.1 to 0.0
top    both    outputs          -1.0 to 0.0    -1.0 to 0.0    -0.9 to -0.1   -0.9 to -0.1
lane   setup   inputs           18.0 to 21.4   -0.9 to 0.0    5.8 to 12.5    -6.1 to 0.0
lane   hold    inputs           18.1 to 26.8   0.0 to 9.4     10.8 to 13.2   0.0 to 1.7
lane   both    outputs          -0.9 to 0.4    -0.9 to 0.4    -0.5 to 0.2    -0.5 to 0.2
====== ======= ================ ============== ============== ============== ==============

Sign-off of the top against the new lane views and flat timing of the routed top agree within 0.1 ps on the worst hold paths across the lanes' pins at every corner, and within 0.4 ps on setup paths out of the lanes. The worst setup path into a lane is 4.6 ps pessimistic at TT and 4.0 ps at FF, where it was 7.7 to 19.4 ps optimistic with the old views (doc/flat_timing.rst, Corrected lane views).

Not checked
-----------

The sign-off figures across the lanes' pins come from a separate OpenSTA session, not kept in the repository, in ``func`` only. The top was not rebuilt against the new views, and no whole ``make signoff`` ran. The first ``make flat-timing`` call stopped at once with ``flat timing: missing input build/dsc_top/6_final.odb`` although the file was readable; the same call a minute later ran through, and the cause was not found. The lane's three plan inputs remain optimistic in hold, and no effective capacitance was tried for them.

Flat timing of the routed top after the FIFO storage gates
==========================================================

``make flat-timing`` ran as part of make-signoff-01 in the clean clone (commit d734f88), on the top and lane of top-signoff-02 and lane-signoff-02, with ``FLAT_TOP_CLOCKS=propagated``. The inputs, with the MD5 prefixes that ``build/flat_timing/inputs.txt`` gives:

================================= ==============
file                              MD5 prefix
================================= ==============
``build/dsc_top/6_final.odb``     127742ffe66b
``build/dsc_top/6_final.v``       6ff1dd3e034c
``build/dsc_top/6_final.spef``    f6acd0a653d3
``build/dsc_lane/6_final.odb``    c38b6736df86
``build/dsc_lane/6_final.v``      1281aea402e2
``build/dsc_lane/6_final.spef``   862c00b73398
================================= ==============

The run took 3 minutes on 8 threads (each flat session 18 to 23 s and 4.2 GB) and ended::

   flat timing PASS: 0 misses, 0 pending

Worst slack in the functional mode, in ps, flat and against the lane's views (or the lane alone, for paths inside the lanes):

====== =============== =============== =============== =============== ==========
corner top's own       top to lane     lane to top     inside lanes    worst hold
====== =============== =============== =============== =============== ==========
SS     5.6 / 11.3      89.1 / 105.5    101.2 / 100.0   22.3 / 22.3     33.9
TT     111.1 / 118.3   282.2 / 293.5   284.1 / 283.2   175.5 / 175.5   20.8
FF     152.0 / 157.8   374.3 / 380.3   380.8 / 380.4   232.9 / 232.9   12.5
====== =============== =============== =============== =============== ==========

The top's own worst path is the input ``bf_tuser`` into ``u_splitter.snap_parity``, as at sign-off (+0.9 ps there). Flat timing reads it 5.7 ps worse than against the views, because the port budget counts from the mean clock arrival over all registers, lanes included. Paths into the lanes read 6 to 16 ps worse flat than against the views, as in flat-timing-01. The lanes' own paths time the same flat as alone. In the shift mode setup has more than 100 ps and hold matches the functional mode. Every endpoint was constrained and every net had parasitics. The SRAMs have typical views only, so paths through them are estimates. Crosstalk was not analysed.

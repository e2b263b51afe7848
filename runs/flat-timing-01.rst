Flat timing of the routed top
=============================

``make flat-timing`` ran on the routed top and the signed-off lane (the top's ``6_final`` of 19:08 and the lane's ``6_final`` of 19:03, both built from commit 2cf16dc), with ``FLAT_TOP_DB``, ``FLAT_TOP_NETLIST`` and ``FLAT_TOP_SPEF`` set to the top's final files and ``FLAT_TOP_CLOCKS=propagated``. Six copies of the routed lane sit under the top, each with the lane's extracted parasitics read under its instance. The run took 9 minutes on 4 threads and ended::

   flat timing PASS: 0 misses, 0 pending

Worst slack in the functional mode, in ps, flat and against the lane's views (or the lane alone, for paths inside the lanes):

====== =============== =============== =============== =============== ==========
corner top's own       top to lane     lane to top     inside lanes    worst hold
====== =============== =============== =============== =============== ==========
SS     30.8 / 38.3     105.4 / 124.7   102.0 / 101.2   17.3 / 17.3     34.9
TT     115.4 / 127.8   280.3 / 294.9   281.3 / 280.4   164.9 / 164.9   20.3
FF     159.0 / 171.3   376.3 / 388.2   379.1 / 378.4   224.9 / 224.9   11.8
====== =============== =============== =============== =============== ==========

The lanes' own paths time the same flat as alone, to 0.1 ps. Paths from the top into the lanes read 12 to 19 ps worse flat than against the views, which carry the lane's clock latency without the 5% derate in their check arcs. The top's own worst path is 7.5 ps worse flat (``fo_tready`` into the output stage), because its port budget counts from the mean arrival over all registers, lanes included. In the shift mode setup has more than 9 ns and hold matches the functional mode. Every endpoint was constrained and every net had parasitics. The SRAMs have typical views only, so paths through them are estimates. Crosstalk was not analysed.

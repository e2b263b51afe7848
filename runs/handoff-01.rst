Hand-off views of both levels
=============================

``make handoff PNR_THREADS=4`` ran on the layouts of make-signoff-01 (RTL of commit 19bcfd1, flow of commit ff3cb0b), copied into a clone of commit ce4a69b with the hand-off rules added. The stamps of every stage held, so neither level was rebuilt. The input MD5 prefixes are those of flat-timing-02 (top ``6_final.odb`` 127742ffe66b, lane ``6_final.odb`` c38b6736df86). The target passed. From an empty ``build/handoff`` it took 9 minutes 46 seconds on 4 threads, while other work held the machine's load at 20 to 28, and a second run after a change of the view scripts took 9 minutes 30 seconds and wrote the same views. Most of the time goes to the three sessions of each level that link and time its netlist with parasitics (about 45 s for the lane and 70 s for the top). ``make handoff-abstracts``, which writes and reads back the LEF and Liberty of both levels alone, took 1 minute 54 seconds.

The lane's abstract and three models are byte for byte those of ``build/dsc_lane/views/``, against which the top was built and signed off. A second run of ``handoff-abstracts`` into another folder wrote the same files again.

Read-back
---------

KLayout read both abstracts and GDS files. The top's GDS holds one top cell within the outline and six lane instances with their own layout, and the abstract gives ``VDD`` and ``VSS`` on M9, obstructions on M1 to M9 and the 576 ports of the netlist and the models. OpenSTA linked every model in a wrapper and every netlist with its parasitics, and timed them against the boundary constraints of each corner. Every endpoint was constrained and every loaded net annotated. Worst slack in the functional mode, in ps:

====== ============ ============ ================ ================
corner lane model   lane netlist top model        top netlist
====== ============ ============ ================ ================
SS     61.5 / 75.7  22.3 / 35.8  73.2 / 61.4      42.9 / 34.0
TT     122.5 / 50.6 119.4 / 22.6 154.5 / 39.7     140.9 / 20.8
FF     153.4 / 35.6 153.6 / 13.0 193.9 / 27.1     177.0 / 12.5
====== ============ ============ ================ ================

Each pair is setup and hold. The models time only the paths across their ports, the netlists every path. The top's netlist takes the lanes by their models, as sign-off does.

Models against flat timing
--------------------------

The top's model was timed in a wrapper, and the top with six routed lanes flat, in the router's timer with the same boundary constraints. The worst path across each port group differs as follows (model less flat, in ps; positive is optimistic):

=============================== ================ ================ ================
paths                           SS               TT               FF
=============================== ================ ================ ================
setup into ``clk`` inputs       24.6 to 34.7     18.4 to 25.8     15.0 to 20.3
hold into ``clk`` inputs        28.2 to 33.2     21.3 to 25.0     17.4 to 20.4
setup into register port        33.3 to 76.1     23.3 to 52.2     17.6 to 38.4
hold into register port         30.6 to 37.3     22.2 to 26.9     17.4 to 20.7
setup into ``rst_n``            458.7            351.2            292.0
setup into ``reg_rst_n``        212.3            167.4            142.4
outputs, setup and hold         -0.7 to 0.0      -0.6 to -0.1     -0.5 to 0.0
=============================== ================ ================ ================

Outputs agree, because their clock-to-output arcs are derated by the reader like any cell. On inputs the models' check arcs hold the clock insertion without the 5% derate, which flat timing puts on the capture clock, and the path from the port to its register is derated only in flat timing, so both setup and hold read better in the models, by about 5% of the insertion (438 ps at SS) and the input's own path together. The reset inputs are bounded with clock latency ignored, which the models cannot express, so the insertion is credited to them in full. Flat timing itself passed every port path (worst +42.5 ps of setup at SS on ``bf_tuser``, +27.3 ps of hold at FF on ``fo_tdata``), and its worst paths overall were those of flat-timing-02 (+22.3 ps of setup inside a lane at SS, +12.5 ps of hold at FF).

Not checked
-----------

The models were not compared with flat timing in the shift mode, and the lane's model was compared with nothing but its own netlist. The supply netlist was linked, not timed. The GDS was not compared with the abstract beyond its outline and cell names, and the parasitics are one extraction copied to each corner's name.

Top with the trimmed lane, output buffers and the hold trim
==========================================================

This run took the top of commit 18907c1 to GDS against the views of the trimmed lane (run lane-signoff-04) and ran its sign-off. Three changes went into it.

Stale top build
---------------

The first top build after the lane trim reused every top stage. The top's stamps named the lane's LEF, which the trim leaves unchanged, but not its Liberty views, which every top stage reads. The views are now grouped targets of their rule and inputs of each top stage's stamp (commit dea00b6).

``fo_tkeep`` in the top's timing model
--------------------------------------

The top's SS model read ``fo_tkeep`` at -138.9 ps of setup slack against +101.4 ps in flat timing (run make-signoff-02). Per bit, the difference fell on four odd bits alone, and every other output agreed within 1.2 ps:

=============== ============ =========== ================
bit             model, ps    flat, ps    model - flat, ps
=============== ============ =========== ================
``fo_tkeep[1]`` -138.9       +101.4      -240.3
``fo_tkeep[3]`` -95.3        +114.9      -210.2
``fo_tkeep[9]`` -136.0       +107.2      -243.2
``fo_tkeep[11]`` -138.0      +109.0      -247.0
=============== ============ =========== ================

Each voxel's two ``fo_tkeep`` bits are equal, and synthesis drives the odd bit by a buffer from the even bit's port net. In four of the twelve pairs that buffer stayed on the port net after repair, so the odd bit's delay depended on the load at the even port. A Liberty arc depends on the load at its own pin only, so the model took the neighbour at its capacitance limit (92.16 fF) where flat timing had the 8 fF budget. The arrival at ``fo_tkeep[1]`` in the model session rose from 633 ps with 8 fF on ``fo_tkeep[0]`` to 854 ps with 92.16 fF, which gives the model's figure with the 1.05 derate. The top's tree stage now gives each output whose net drives another output a buffer of its own (12 outputs, ``*_out_buffer``), so that no output port net feeds a cell. The hand-off views of this layout have not been written or compared with flat timing yet.

Hold trim at the top
--------------------

With the output buffers, the top's flow read +1.5 ps of setup at SS, on ``fo_tready`` into the output FIFO's count, whose path carried two hold buffers (73 ps at SS). The hold trim of run lane-signoff-04 now runs at the top too. It listed four endpoints and removed one buffer from each of the two that carried any.

============================ ================= ================= =================
flow's final timing, func    make-signoff-02   output buffers    and hold trim
============================ ================= ================= =================
setup slack, SS              +18.5 ps          +1.5 ps           +14.6 ps
hold slack, FF               +12.6 ps          +10.5 ps          +10.5 ps
============================ ================= ================= =================

The worst setup path is now ``fo_tready`` into ``u_output_stage.u_queue.count[3]``, through logic alone, and the worst hold path the register port's write data at FF.

Sign-off
--------

``signoff run signoff/dsc_top.toml`` ran whole on this top, in a working clone at commit 18907c1 whose lane was that of run lane-signoff-04, in 52 minutes::

   PASS  slack        42 of 42 items passed, 1564 s
   PASS  ir           2 of 2 items passed, 1685 s
   PASS  drc          3 of 3 items passed, 2816 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS dsc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

=================== ================= =================
figure              make-signoff-02   this run
=================== ================= =================
setup slack, SS     +19.6 ps          +14.6 ps
hold slack, FF      +12.6 ps          +10.4 ps
drop VDD / VSS      1.64% / 1.52%     1.63% / 1.51%
power               1,244.9 mW        1,244.1 mW
=================== ================= =================

The top keeps less setup margin than before (+14.6 ps against +19.6 ps), on ``fo_tready`` through logic into the output FIFO's count (doc/design_review.rst, L5). No layout picture was renewed for this run.

What was not run: the whole ``make signoff`` of commit 18907c1, so flat timing, idle power, the drop split and the hand-off views with their read-back have not been renewed for this layout.

Top drop estimate, spare reach and a hold trim miss
===================================================

Run make-signoff-03 left two project checks failing at the top. The drop estimate read 2.208% on ``VSS`` against the top's 2.0% share, and two slew repair buffers lay 26.4 um from the nearest spare cluster against 25 um. This record gives the cause and fix of both, and of a setup miss that the changed placement showed in the flow's own final timing. The runs were made in the clone of make-signoff-03 (commit 1fe2d0a), with main's scripts copied in as they changed, and ended on the design files of commit 95bd457.

Drop at a row end
-----------------

Both the estimate and sign-off put the worst ``VSS`` point at the same cell, the clock leaf buffer ``clkbuf_leaf_2__017854_`` at (272.3, 223.6) um, where sign-off read 10.83 mV (1.55%) and the estimate 15.46 mV. The buffer stands at the east end of the rows beside the elevation table. Those rows start at the table's halo, at x = 271.77 um, and the first M5 strap pair that reaches their rails stands at 276.72 um, since the regular pair at 271.32 um falls inside the halo. Along that row the estimate's drop rises from 9.9 mV at the strap to 15.5 mV at the row end, while the rows above and below stay at 9 to 10 mV. The lane met the same case at its SRAM halos and already gives each such row end a pair of its own (doc/plan.rst, Power grid).

The top's grid now does the same beside the two tables: a row end with no regular pair within 1.5 um gets a pair 0.2 um inside it. Three pairs were added, at x = 246.7, 257.9 and 271.9 um.

Spare reach
-----------

The two buffers, ``load_slew19563`` and ``load_slew19564``, stood in the channel between lanes 1 and 2, in a stretch that held no cell when the clusters were placed. ``flow/spares.tcl`` now counts free rows as well as the placed cells, and moves each cluster site onto a row segment that leaves it room. Three versions were built and checked:

=============================================== ========== ============= ============= ==========
rows counted                                    top        share, placed share, final  farthest
=============================================== ========== ============= ============= ==========
none (make-signoff-03)                          124        not recorded  1.19%         26.4 um
every free row, row reach 22 um                 175        2.11%         not routed    
rows within 10 um of the placed logic           132        1.59%         1.25%         27.5 um
rows within 20 um of the placed logic           138        1.66%         1.32%         21.8 um
=============================================== ========== ============= ============= ==========

Every free row put most of its clusters into the empty strips along the die's edges and broke the 2.0% share at placement. Rows within 10 um left a slew buffer (``load_slew16333``) on the north edge strip at 27.5 um. The last version is kept. In the lane it gives 69 clusters, 0.99% of the final cells, every cell within 23.0 um. The first try of the row points put a cluster at the end of a segment beside an SRAM, and the legalizer moved its flop 18 um across the macro; the move onto a segment with room cures that.

Hold buffers on a long path
---------------------------

With the new placement the top's final timing missed setup at SS by 2.5 ps, from ``product_high[0]`` through the adder of ``volume_total`` into ``volume_total[24]``. Two hold buffers (72 ps at SS) stood at the register's input, behind the last XOR, where the carry chain and a one-gate path from ``product_high[17]`` meet. The short path needs them: its launch clock arrives 45 ps before the capture clock at FF, and it keeps 27.9 ps of hold with them. The hold trim could not take them out without breaking its 15 ps hold floor.

The trim (``flow/trim_hold.tcl``) now moves such buffers, where every kept buffer stands behind the gate at which the short path joins the long one, ahead of that gate onto the short path's own input (``_082035_/B`` here), and legalizes them with every other cell held in place. The long path keeps its slack and the short path its hold.

Results
-------

=============================== ============================== ==============================
check                           make-signoff-03                95bd457, this run
=============================== ============================== ==============================
``ir-estimate-top``, VDD        1.916%, clock leaf buffer      1.868%, elevation table
``ir-estimate-top``, VSS        2.208%, clock leaf buffer      1.773%, elevation table
spares, lane                    67 clusters, 0.96%, 22.8 um    69 clusters, 0.99%, 23.0 um
spares, top                     124 clusters, 1.19%, 26.4 um   138 clusters, 1.32%, 21.8 um
top final timing, setup SS      +26.0 ps                       +28.4 ps
top final timing, hold FF       +12.6 ps                       +12.6 ps
lane final timing, setup SS     +25.3 ps                       +24.0 ps
=============================== ============================== ==============================

The figures are the flow's own final timing, ``make check-spares`` and ``make ir-estimate-top`` (with the lane power of make-signoff-03's lane report). Sign-off, flat timing and the hand-off views were not run on this build; the whole run of commit 95bd457 is make-signoff-04.

.. image:: top-fixes-01-top.png

Lane input buffers at their pins
================================

The lane's timing model read ``plan_width``, ``plan_base`` and ``plan_beam_start`` up to 9.4 ps optimistic in hold at SS against flat timing of the lane (run handoff-02). The first cell behind each of these pins was a buffer that setup repair at placement had put about 110 um inside the lane, next to its loads. A Liberty pin holds one capacitance, so the model takes those 18 fF of wire as lumped on the pin, and the top's driver reads slower into it than into the extracted wire.

Change
------

``flow/dsc_lane/cts.tcl`` moves the buffer behind every input to its pin, for the port buffers that it inserts and for an input whose only load is already a buffer, and keeps them from later repairs. Detailed placement then legalizes them beside the pin.

Run
---

The lane of commit 899e6c6 with this change, rebuilt from the clock tree stage with ``make THREADS=8 lane-final views``, then ``make build/handoff/dsc_lane/flat_check.txt``. The first cell behind every input other than ``scan_en`` now lies within 9.5 um of the pin, against 113.3 um before. The flow's final timing gave +14.9 ps of setup at SS and +12.9 ps of hold at FF.

Model less flat timing, in ps (positive is optimistic), the range over every port of the group, both modes:

========= ============== =========== =========== ===========
check     ports          SS          TT          FF
========= ============== =========== =========== ===========
setup     inputs         -0.1 to 0.0 -0.1 to 0.1 -0.1 to 0.0
hold      inputs         0.0 to 0.1  -0.1 to 0.0 0.0 to 0.1
setup     outputs        -0.2 to 0.4 -0.2 to 0.1 -0.1 to 0.2
hold      outputs        -0.8 to -0.1 -0.6 to -0.1 -0.5 to 0.0
========= ============== =========== =========== ===========

::

   models against flat timing PASS: 0 outside the limits, 0 pending

The three pending rows of the hand-off check are removed. Not run on this lane: sign-off, the top against its views, and the spare cells, which came later.

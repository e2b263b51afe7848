Final timing against sign-off on output ports
=============================================

``make compare-timing-lane`` failed at FF on ``scan_out[1]``, which the flow read at +140.0 ps of setup and sign-off at +158.0 ps. The run took the routed lane and top of commit 18907c1 with their sign-off timing (runs lane-signoff-04 and top-trim-01) and timed them again in the flow's final timing sessions, at commit 48ffb27 with the changes below.

Cause
-----

Every port delay counts from a reference register near the mean clock arrival (``-reference_pin``). For an output, the router's timer takes that register's early arrival for setup and adds reconvergence credit, and takes its late arrival for hold. Sign-off's OpenSTA takes the late arrival for setup and the early one for hold, with no credit. On ``scan_out[1]`` at FF the reference register arrives between 156.1 and 179.9 ps, so the flow's required time was 18 ps earlier. The same term made every output port 24 to 35 ps worse in the flow at SS. The ten worst endpoints compared so far were registers, except at the lane at FF, so only ``scan_out[1]`` had shown it.

A session of OpenSTA with sign-off's layout, parasitics and constraints confirmed the arrivals that sign-off takes: setup +157.98 ps and hold +85.65 ps on ``scan_out[1]`` at FF.

Changes
-------

* ``flow/output_reference.tcl`` wraps ``set_output_delay`` in the final timing sessions. A delay with ``-reference_pin`` becomes a plain delay less the register's late arrival (``-max``) or early arrival (``-min``), read from the timer in the same session, so that the required time equals sign-off's.
* ``flow/final_timing.tcl`` sources it before the constraints, and lists the 20 worst output ports of each path group in ``6_final_MODE_CORNER.ends``.
* ``scripts/compare_timing.py`` also compares sign-off's ten worst output ports of each side (``--outputs``). A new case in ``tests/cases/timing_compare_check.sh`` fails on an output port 24.6 ps from sign-off that lies outside the worst endpoints.

Results
-------

Ten worst endpoints and ten worst output ports of each side, both modes, SS, TT and FF:

========== ========= ============================== ==============================
level      endpoints before                         after
========== ========= ============================== ==============================
``dsc_lane`` 240     120 outside 3 ps, up to 29.2   none outside, up to 0.2
``dsc_top``  240     114 outside 3 ps, up to 34.5   none outside, up to 0.4
========== ========= ============================== ==============================

Lines from the comparison (``make compare-timing-top``, func at SS, before and after):

::

  func   SS     setup     +111.9     +77.4   -34.5  fo_tvalid  DIFFERS
  func   SS     setup     +132.6     +98.1   -34.5  bf_tready  DIFFERS
  func   SS     setup     +111.9    +112.0    +0.0  fo_tvalid
  func   SS     setup     +132.6    +132.7    +0.0  bf_tready
  compare timing: 240 endpoints in 6 sessions, largest difference 0.4 ps, 0 outside 3 ps or unmatched

and at the lane, func at FF after:

::

  func   FF     setup     +158.0    +157.9    -0.1  scan_out[1]
  compare timing: 240 endpoints in 6 sessions, largest difference 0.2 ps, 0 outside 3 ps or unmatched

Not done
--------

The stages before the final timing still read the outputs 24 to 35 ps pessimistic, so their repairs may buy margin on outputs that sign-off does not ask for. They were left unchanged, because a change there moves the layout. The final stage reruns with the changed script; the layouts above were not rebuilt for this run.

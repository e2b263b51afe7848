Flat timing with the top's own reference register
=================================================

Flat timing of the routed top in run make-signoff-03 failed hold at FF by 3.0 ps, on the top's own output path from ``u_output_stage.fo_tdata[87]`` to the port, which sign-off read at +12.6 ps. The path lies wholly in the top, so flat timing and sign-off time the same cells and wires. They differed in the reference register of the port budgets. The constraints take it from the registers' mean clock arrival, and in the flat session the lanes' registers are registers of the design too, so the session chose ``u_lane3/u_elev_pass.tap_high[10]``, whose clock arrives 8 ps after the top's own reference. The budgets of the block count from the top's own registers, at sign-off and in the hand-off constraints (doc/integration.rst, Port budgets).

Change
------

``scripts/flat_timing.tcl`` leaves the lanes' registers out of the register list while the flat session reads the constraints, so that the reference is chosen among the top's own registers as at sign-off. Every other step and every check after the constraints are read see all registers.

Run
---

The routed top and lane of make-signoff-03 (clean clone of commit 1fe2d0a), with the changed script, ``make flat-timing FLAT_TOP_DB=build/dsc_top/6_final.odb FLAT_TOP_NETLIST=build/dsc_top/6_final.v FLAT_TOP_SPEF=build/dsc_top/6_final.spef FLAT_TOP_CLOCKS=propagated THREADS=8``::

   mode   corner  setup flat   views    lane   hold flat   views    lane
   func   SS        26.1    26.1    25.2      35.1    35.1    36.4
   func   TT       125.4   125.4   104.2      19.6    19.6    23.0
   func   FF       165.2   165.2   142.2      12.6    12.6    14.3
   flat timing PASS: 0 misses, 0 pending

======== ================================== ======== ========
check    before (make-signoff-03)           after    sign-off
======== ================================== ======== ========
setup SS +11.9 ps (``fo_tready``)           +26.1 ps +26.0 ps
hold FF  -3.0 ps (``fo_tdata[87]``)         +12.6 ps +12.6 ps
======== ================================== ======== ========

The worst paths across the lanes' pins did not move: ``scripts/compare_lane_pins.py`` gives 24 paths within 0.3 ps of sign-off, as before. The run was made once, in the clone of make-signoff-03 with the changed script copied in (its ``inputs.txt`` says ``1 changed``); ``make signoff`` of a fresh clone has not run it yet.

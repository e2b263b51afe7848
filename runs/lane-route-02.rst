Lane sign-off: first whole run and the port buffers
===================================================

The routed lane of lane-route-01, with the hold repair on routed wires and the renamed scan repeater nets (commit 3c746c9), was signed off whole with ``signoff run signoff/dsc_lane.toml --out build/signoff/dsc_lane``. The final check of the flow had failed on the 28 router markers, so the GDS of this run was merged from the written DEF by hand. The run took 29 minutes and ended::

   SIGNOFF FAIL dsc_lane (not signed off): 23 passed; failed: rtl, structure, routing, electrical, record

Timing, clocks, DRC, LVS, power, IR drop, gate-level simulation and the equivalence of the final netlist with the synthesized one passed, with 24.0 ps of setup slack, 12.6 ps of hold slack and 204.7 mW. The failed items were:

============= ========================================================================================
check         item and figure
============= ========================================================================================
structure     unread_input: ``in_beat[0]`` to ``in_beat[2]`` are read by nothing and not listed
routing       rules/Metal_Spacing/M4: the 28 markers at abutting SRAMs of lane-route-01
electrical    port_buffers: ``in_valid``, ``plan_valid`` and ``vox_ready`` meet logic with no buffer
rtl           registers: 232 of 10,473 registers differ from the RTL, 65 final registers have no partner
record        runs/signoff.csv has no row for dsc_lane
============= ========================================================================================

The rtl differences lie in ``u_range_pass`` (gather, write_data, tap_data, row_select, row_tap_flag) and in three registers of ``u_elev_pass`` (tap_background, tap_out_background, window_error). The final netlist is proved equal to the synthesized one, so they stand between the RTL and synthesis, not in the layout.

The clock tree stage now puts a BUFx2 behind every input that meets logic (282 ports, all but scan_en). The first rebuilt lane failed the slew limit at 20 to 22 scan enable pins (up to 0.3405 ns against 0.32 ns, in both modes at the slow corner), with and without a buffer on scan_en, where the whole run had passed them. The scan enable tree was near its limit and never repaired, because repair ran with scan_en held constant, and only the shift mode's check sees its slews. Slew repair therefore runs with scan_en free, in the tree and global route stages. On the rebuilt lane (commit c0b5fad) ``--only electrical,slack,clocks`` passed:

================================ ============== ============== ===============
lane                             setup          hold           electrical
================================ ============== ============== ===============
signed off whole (3c746c9)       +24.0 ps       +12.6 ps       port_buffers
port buffers, scan_en buffered   +26.5 ps       +12.2 ps       22 slews
port buffers, scan_en free       +20.8 ps       +13.1 ps       pass
================================ ============== ============== ===============

The rebuilt lane routed globally with no overflow against full capacity (12 gcell edges over the adjusted capacity) and +14.5 ps of setup, took 1,188 hold buffers at the fast corner after the tree and 963 on routed wires, and has a design area of 20,472 um2. It still has the 28 router markers. The layout picture is runs/dsc_lane_route.png. Structure, rtl, routing and record were not run again on it, and no whole run has been made of it.

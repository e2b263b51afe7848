Design review
=============

The architecture was reviewed before design work by reviewers who had only the requirements and the plan, and the specification was then reviewed again in the same way. Each row below is a failing case that was shown on the plan, with its severity, the fix that the specification now carries (or the reason for none), and the run or check that covers it. A run named here is a run of the top-level testbench (see the verification plan, section Runs), unless another check is named.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Lanes owned the values of y on their own whole lines. An 11-line slab owns 44 values of y (5,632 cycles a row, 11.64 voxels a cycle). An elevation zoom-in put every y on one or two lanes, and outside-sector values of y fell on no lane.
     - high
     - The slab planner divides each group's elevation span into six position intervals and gives each lane the inside values of y that fall in its interval. A background writer in the top writes the outside values in free merge slots.
     - workload (rate of at least 11,600 voxels a kilocycle), zoom_in, zoom, and the exactly-once check of every run
   * - R2
     - The elevation position came from a per-y word fixed for all rows, so rows of a pyramid were off by up to 21 lines.
     - high
     - Elevation table word ``z`` holds a start and a step, and the position is accumulated along y.
     - pyramid
   * - R3
     - Back-to-back volumes with only a 24-bit index: a fast lane's rows of volume N+1 were filed into volume N.
     - high
     - A parity bit on every write, ``fo_tlast`` on each volume's last write, table writes refused during a volume, and at most two volumes in flight.
     - back_to_back, background
   * - R4
     - The 24-bit accumulator with 10 unsigned integer bits wrapped (range 8.0 + 254 x 4.0 reached sample 0; beam start -60 could not be held).
     - high
     - Signed Q13.11 positions. Field formats bound every position to 4,088 in magnitude, and a range step of 12.0 or more is refused.
     - interval analysis of the reference model (widths), range_w5, registers
   * - R5
     - Registers behind closed root gates missed a reset between volumes, gate enables were unknown at power-up, and a closed root gate could not be reopened by the next beat.
     - high
     - Port registers and lane control stay on an ungated branch. Every gate enable is forced on while its reset is asserted. The minimum reset length covers synchronizer, pipeline, gate latency and two edges.
     - resets; four-state reset simulation (not yet written)
   * - R6
     - A 128-cube output still carries all 4,096 lines a group, and a range step of 8.0 did not fit a 24-sample window.
     - medium
     - The input bound is stated (at most X * Y / (1,024 W) voxels a cycle), and W is a register of 3 to 5 beats.
     - range_w5
   * - R7
     - A table write during a volume moved later rows outside a lane's window and gave wrong voxels without an error.
     - medium
     - Table writes during a volume are refused with ERROR.TABLE. Each lane checks every tap line against its window and sets ERROR.WINDOW.
     - registers. The window error cannot be provoked through the ports for legal tables, so its check is left to a lane-level test.
   * - R8
     - A ready signal across the spine needed about 300 um in one cycle, and a registered stall left about ten beats in flight with no room.
     - medium
     - The splitter sends against per-lane credits returned one column a cycle, into a lane FIFO of 16 beats.
     - stalls
   * - R9
     - With three lanes across there is no middle channel for the clock.
     - medium
     - The core clock enters on the west edge at the spine and runs along the spine to its centre.
     - clock tree report of the top and flat timing (not yet run)
   * - R10
     - Utilization counted standard cells only, so the lane was at 77 to 79% of the core, not 62%.
     - medium
     - Utilization is all instance area, macros included, over the core area, as the placer reports it.
     - floorplan check in CI

Cases from a second review of the plan
--------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A pyramid from just below its apex (elevation step 63 / (z + 5) centred on y = 127.5): with equal per-row shares, lane 1 of group 0 needs lines 11 to 29 (19 lines), so the first groups were refused.
     - high
     - Shares come from six position intervals of the group's span, not from equal counts of each row, so a window never exceeds 15 lines and no group is refused. The case's first rows have steps of 12.6 to 9.0 lines, beyond the specification's bound of 8 lines a step, so the test runs the same pyramid from step 63 / (z + 8).
     - pyramid; the reference model's self-test plans this geometry
   * - S2
     - During continuous volumes the background writer got only free slots and fell three volumes behind, so its writes carried the parity of a newer volume.
     - high
     - The merge head reserves every slot for the background writer while it is more than four rows behind the slowest lane, and a volume is admitted only while fewer than two are in flight.
     - background
   * - S3
     - Configuration applied at each lane's first beat took effect at different times in different lanes and passes, so one volume was built from two configurations.
     - medium
     - The configuration is captured once, at the volume's first beat, and travels with the volume's plans to every pass, the background writer and the output logic.
     - back_to_back (background value and range start changed during the first volume)

Review of the specification
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - Voxel pairs reach the gather slice 11 cycles after issue, while its room was counted for four, so 8 or 9 pairs could be lost when the merge chain backs up, or the pass would stall mid-pipeline.
     - high
     - An output queue of 16 pairs in the lane. The elevation pass issues only while the queue has room for every pair in its pipeline, and the queue alone waits for ``vox_ready``.
     - stalls (long ``fo_tready`` stops), background
   * - F2
     - RANGE_STEP of 10.0 with W = 5 was legal but the window missed a tap (r(7) = 70.5 needs sample 72 of a window ending at 71), so voxels took the background value.
     - high
     - The register block refuses any write of RANGE_STEP or WINDOW_BEATS that breaks 3 x step + 12 <= 8 W.
     - registers, range_w5
   * - F3
     - A closed spine gate could drop the in_credit pulses of a lane that drains its FIFO after the splitter went idle, so the next volume's beats for that lane were never sent.
     - high
     - Lane port receivers, every credit counter, the row counters and the register block stay on the ungated clock.
     - back_to_back, background (volumes after idle gaps)
   * - F4
     - Registered ``bf_tready``, ``fo_tvalid`` and ``reg_ack`` stayed high until the first edge after a reset asserted, so a transfer happened into logic in reset.
     - high
     - Each is its output register ANDed with the domain's synchronized reset, which asserts asynchronously.
     - resets
   * - F5
     - ``plan_ready`` as room for four plans let five more arrive, so the ninth plan of an eight-entry queue overflowed.
     - medium
     - Plans are sent against eight credits a lane, and ``plan_ready`` pulses once for each freed entry.
     - every run with more than two depth groups
   * - F6
     - A core reset after an access was acknowledged made the core perform it again and change ``reg_rdata`` under ``reg_ack``.
     - medium
     - The register side captures the read data and drops its request level as soon as the return level arrives.
     - resets (core reset in each cycle of a register transfer)
   * - F7
     - The spine's per-cycle reach is a lane and a channel, about 172 um, not 150 um.
     - medium
     - The timing budget uses 172 um. Placed timing of the top shows the chain stages.
     - top placement timing report
   * - F8
     - A table write in the cycle of a volume's capture, and reads of STATUS, ERROR or VOLUMES in the cycle of a change, had no stated outcome.
     - low
     - The interface states both outcomes.
     - registers
   * - F9
     - Buffer halves chosen by the group number within a volume gave every volume of depth 4 the same half, so the next volume's range pass waited for the last one's beam pass.
     - low
     - Halves alternate on running counts that only the core reset clears.
     - back_to_back

Review of the scan pipeline registers
-------------------------------------

The registers that each lane chain passes at the top (``scan_in_stage`` and ``scan_out_stage``, doc/scan.rst) were reviewed on their own, from the requirements, the plan, the RTL, the constraints, the scan flow and the run records. No simulation or sign-off run was part of the review. The fixes marked open are listed under Known weaknesses in the README. P3 was closed later by the capture test (doc/scan.rst).

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The registers depart from the plan's scan structure to mend a functional-mode setup miss (``scan_in[22]`` to ``u_lane2/scan_in[6]``, -102.9 ps at placement) on a path that only shift mode uses. The lane's timing views carry the scan arcs without a condition on ``scan_en``, so the top's functional mode times them.
     - medium
     - Kept. A setup exception on the scan ports in functional mode would need its own proof and reason, and the registers cost two shift cycles a lane chain. The plan (doc/plan.rst, Scan) states the change and its reason.
     - sign-off timing in both modes, flat timing of the routed top
   * - P2
     - A chip team had no chain table for the top's ports: lengths, inversion and the registers' behaviour in capture were not stated, and the top's chain list holds only chains 48 to 55.
     - high
     - doc/scan.rst now gives every port's chain length, inversion and the registers' capture behaviour, and ``make chain-list`` writes all 56 chains in shift order.
     - ``make chain-list``
   * - P3
     - Capture is never simulated. The shift harness holds ``scan_en`` at 1, and the lane stub holds its chain when ``scan_en`` is 0, while the pipeline registers load on every edge.
     - low
     - Closed. The capture test loads a pattern, gives one capture pulse with ``scan_en`` low and unloads, against the values that the netlist's logic gives through the kit's Liberty functions, at both levels and at the top over six real lane netlists. Every pipeline register captures as in a shift, so each lane chain unloads one stale bit ahead of its captured bits (run scan-capture-01: 8 of 8 and 56 of 56 chains). It was seen to fail at both levels on a copy with one gate inverted.
     - ``capture-lane``, ``capture-top``
   * - P4
     - The shift test takes its expected lengths from the netlist, so a netlist that lacked one pipeline register would still pass, at 1,294 cycles.
     - low
     - The shift test now requires one register in and one out for each of bits 0 to 47, and was seen to fail on a netlist that lacked one.
     - ``scan-top``
   * - P5
     - Shift is simulated only on the placed netlist, not on the final one with the clock tree, hold buffers and ECO.
     - low
     - The shift test now runs on the final netlists of both levels as well.
     - ``scan-lane``, ``scan-top``
   * - P6
     - The sign-off configuration said that the RTL ties ``scan_out`` low, which holds only for bits 55 to 48.
     - low
     - The reason in signoff/dsc_top.toml now says so.
     - reading only
   * - P7
     - doc/plan.rst said that chains are stitched after a first global placement; they are stitched after detailed placement.
     - low
     - Corrected.
     - reading only

Review of the landed design
---------------------------

Cases found in a review of the design as it landed at RTL freeze. For each, the run was written first and run on the design as it stood, and the design was changed only where the run failed.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - Admission counted volumes in flight, not the volume of the same parity. Three volumes of Z = 4 on one set of tables, the second with no background: the second completed while the background writer was still on row 1 of the first, the third was admitted two cycles later with the parity of the first, and its writes reached ``fo_`` while the first was still in flight.
     - high
     - Failed on the frozen RTL. A volume is now admitted only when the volume of its parity has left the output port, which the output stage reports with the done parity (commit 8c1f7bf). The run passes.
     - ``make bench-admission``, splitter unit testbench
   * - L2
     - The zoom run used steps of 0.5 only, while the tables accept steps up to 8 lines an output element, so the half-rate bar was never shown at the most zoomed-out legal geometry.
     - medium
     - None needed. The zoom run now holds three volumes at X = Y = 256, at steps 0.5, 1.0 (a 4x zoom-out) and 0x3FFF, the largest the tables accept, where the background writer carries 31 of every 32 voxels. The rates are 11,994, 11,988 and 11,978 voxels a kilocycle against 6,000, and the sign-off figure comes from the last.
     - zoom
   * - L3
     - A whole 256 x 256 x 256 volume had never been simulated.
     - medium
     - None needed. One full-sector volume on the RTL matches the reference model's digest and takes 1,425,811 cycles from the first beat to the last word, against 1,409,024 planned (+1.2%), with 5,429 cycles of fill and 48,345 of drain, at 11,991 voxels a kilocycle (22 s). The top's mutant 3 (paired lanes' row counts past 256) is not killed by it, because a full sector has no background and the lanes' lead over the writer never matters (run on the RTL before the port registers, same digest).
     - ``make bench-whole-volume``
   * - L4
     - Mutant survivors of the top: 104 (the writer's record queue never filled), 2 (a core reset against the register port's synchronizer) and 107 (a core reset inside a word of lane 5).
     - medium
     - None in the design. The background run now puts the writer 12 rows behind the planner and catches 104; a sweep of 17 cuts of a lane 5 word in the resets run catches 107. Mutant 2 shortened the register block's wait after a core reset, which the register port's hold-off (L6) has since made unneeded, and the wait is gone.
     - background, resets
   * - L5
     - ``fo_tready`` reaches the output FIFO's pop and the load enables of the output registers through two gates, not only flops.
     - low
     - Kept. A register stage that takes ``fo_tready`` into flops alone puts a mux behind the ``fo_`` output registers, and synthesis then missed the output budget by 143 to 146 ps. The path is timed at sign-off in both modes at every corner.
     - sign-off timing
   * - L6
     - A core reset 2.2 to 10.2 ns before ``reg_ack`` rose: the port acknowledged the access inside the reset, after the reset had cleared the write or the read data, so the write was lost and a read returned the value from before the reset.
     - high
     - The register port finishes no access while its copy of the core reset, synchronized to ``reg_clk``, is asserted, and that copy releases two ``reg_clk`` edges after ``rst_n``. The request stays pending, and the core performs it once it leaves reset.
     - resets (a core reset over every clock offset of a write and a read), the fault ``finish_in_core_reset``, ``dsc_reg_tb``
   * - L7
     - The shift constraints cut hold and bounded setup between ``clk`` and ``reg_clk``, although chain 55 passes from ``clk`` flops to ``reg_clk`` flops and back.
     - medium
     - The shift files time the two clocks in phase, with 1,000 ps between the tester's pins, and cut hold only into the ``D`` pins of the functional crossings' receiving registers.
     - sign-off timing, shift mode (make-signoff-06)

Review of the revision 1.2 change
---------------------------------

Cases worked through the metal-only change of revision 1.2 (``STATUS`` bit 3 ``ERROR_ANY``, ``ID`` 0x4453_4302) before its sign-off configuration and its layout script were written. The change and the runs named below stand at commit d7132c0 (eco/README.rst). The RTL now carries revision 1.2, and the top is laid out from it.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A configuration of the change that points only ``files.synth`` at revision 1.2 still runs ``rtl`` and the testbenches on revision 1.1, and the unit testbench of the register abort expects ``ID`` 0x4453_4301.
     - high
     - The configuration names its own design description, ``eco/design.json``, whose RTL and testbench files, and the extra unit testbenches, are the patched copies under ``build/eco/src/``.
     - sign-off of ``dsc_top_eco`` (``rtl``, ``bench``, ``gatesim``, coverage, mutants)
   * - E2
     - A start database without fillers makes ``frozen`` count every filler of the final layout as added.
     - high
     - The change starts from the frozen top's ``6_final`` database, fillers placed, and no filler, tap or placement step runs after it. ``frozen.start`` is that layout's DEF.
     - ``frozen`` and the goal ``cells_added`` = 0
   * - E3
     - A configuration whose name has no locked limits file fails ``lock``.
     - medium
     - The configuration is ``signoff/dsc_top_eco.toml`` and includes its locked limits, ``signoff/dsc_top_eco.limits.toml``.
     - ``lock``
   * - E4
     - An incremental route moves neighbouring nets and clock trunks to make way, and ``frozen`` does not see that as a change of the patch.
     - high
     - The patch's nets are routed in a session in which every other net is held as special wiring with its own shapes, and only their wiring is spliced into the layout (``flow/dsc_top_eco/route.tcl``, ``scripts/splice_nets.py``).
     - ``frozen`` (``clock_tree``) and the goal ``nets_rerouted`` at most the 44 nets of the patch
   * - E5
     - Every comparison against a rebuild of the frozen top passes even if the rebuild has drifted from release 1.1.
     - high
     - Checksums of release 1.1's final DEF and of each of its GDS layers are committed with their script, and the change's first stage waits for their comparison.
     - ``make eco-frozen-check`` and its case on a changed layout

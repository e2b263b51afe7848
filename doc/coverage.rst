Coverage and reset simulation
=============================

Code coverage of the RTL is measured by sign-off (group ``coverage``) over every run of the design's testbench and of the extra benches of each level's configuration. Each level must reach 90% of its lines and of its branches, where a module counts once however many instances it has. At a release only the design's own testbench counts.

Coverage
--------

The top-level testbench alone left six branches and four lines open at the top, and two of each in the lane. The default branch of the beam pass's row sequencer is excluded, and unit benches, run as extra benches of the sign-off configuration, reach the rest. The range pass in IDLE with no plan is out of reach at both levels, because the pass's clock gate opens only for a plan, a busy pass or a pulse, unless ``scan_en`` forces it on. Its unit bench runs the pass on a free clock.

===================== ======= ================== ================== ================== ==================
level                 bench   lines before       branches before    lines after        branches after
===================== ======= ================== ================== ================== ==================
``dsc_top``           all     99.72% (1447/1451) 99.04% (621/627)   100% (1451/1451)   100% (626/626)
``dsc_top``           own     99.72%             99.04%             99.9%              99.2%
``dsc_lane``          all     99.66% (587/589)   99.05% (209/211)   100% (587/587)     100% (210/210)
``dsc_lane``          own     99.7%              99.1%              100.0%             99.5%
===================== ======= ================== ================== ================== ==================

Row ``own`` counts the design's testbench alone and row ``all`` adds the extra benches. The lane's figures count the lane below ``dut.u_lane0`` of the top-level testbench and the lane testbench. The RTL changed between the runs (the range pass lost its beat tag and the output stage's voxel total gained a stage), so the totals do not differ by the exclusion alone.

With the register gates and the port registers in the working tree after commit 19bcfd1, the top reached 100% of its lines (1,493) and 99.69% of its branches (643 of 645) with all benches, and 99.9% and 98.9% with its own testbench alone (sign-off output build/signoff/rtl_cov). The two open branches are the storage write of ``dsc_fifo`` and the VOLUMES count of ``dsc_reg_block`` in a cycle without a load, which cannot occur in function because the gate of each opens only for a push or for ``volume_done`` (and during a reset).

Extra benches
~~~~~~~~~~~~~

================== ============================== ==================================================================
level              bench                          reaches
================== ============================== ==================================================================
both               ``dsc_range_pass_tb``          the range pass in IDLE with no plan valid
``dsc_top``        ``dsc_planner_tb``             a background row record held while the background writer is not ready
``dsc_top``        ``dsc_reg_abort_tb``           a register port reset that drops the request while the core decodes, performs or waits on the tables for an access
================== ============================== ==================================================================

The planner's case needs the background writer's row queue to be full when the planner's gated clock runs, which the top-level runs do not produce. The register block's cases need the request to fall within the two cycles between capture and access, which the random resets of ``dsc_tb`` and ``dsc_reg_tb`` did not hit. ``dsc_reg_abort_tb`` sweeps the release of a core reset across one register clock period, from 2.0 ns after a ``reg_clk`` edge in steps of 179 ps, against a register port reset 4.8 ns after the same edge. The core takes the pending request about two ``clk`` cycles after the release, so its capture moves across the fall of the request. Each run must see accesses that were not performed and at least five that were performed without an acknowledge, and every access that was acknowledged must have been performed. It also resets the register port while a table write waits on the planner and reads the same word at once, which must return the written word.

Exclusions
~~~~~~~~~~

================= ==================== =========================================================================
module            text                 reason
================= ==================== =========================================================================
``dsc_beam_pass`` ``default: begin``   the row sequencer is a two-bit state of three codes, reset to IDLE and assigned only IDLE, ISSUE and DRAIN, so its fourth code never occurs
================= ==================== =========================================================================

Reset simulation
----------------

``make reset-sim`` runs the top RTL (the files of ``design.json`` with the models in ``sim/``) in the four-state simulator from an all-unknown start, with ``clk`` at 0.714 ns and ``reg_clk`` at 5.0 ns. Each reset is held for exactly its minimum length (16 ``clk`` and 4 ``reg_clk`` rising edges) and released away from the clock edges. Inputs stay idle and legal: no beats, ``fo_tready`` high, no register request and ``scan_en`` low. The bench is ``tests/reset/dsc_reset_tb.sv``.

These control outputs are sampled at every falling edge of ``clk`` for 600 cycles after the last reset input rises:

============== ===== ================================
output         width domain
============== ===== ================================
``bf_tready``  1     core
``fo_tvalid``  1     core
``fo_tkeep``   24    core
``fo_tlast``   1     core
``reg_ack``    1     register port
============== ===== ================================

The top has no error or interrupt output, because errors are read from the ERROR register. While ``rst_n`` is low ``bf_tready`` and ``fo_tvalid`` must be 0, and while ``reg_rst_n`` is low ``reg_ack`` must be 0.

========== ================================================================================ ======
mode       resets                                                                           result
========== ================================================================================ ======
both       both from the unknown start, then ``rst_n`` alone and ``reg_rst_n`` alone        pass
core       ``rst_n`` alone from the unknown start, with ``reg_ack`` not judged              pass
register   ``reg_rst_n`` alone from the unknown start, with the core's outputs not judged   pass
========== ================================================================================ ======

Each window of mode ``both`` lasts 600 cycles. In the single modes the other reset input is held high from the start, so the outputs of its domain are printed but not judged.

Every judged output is known in every cycle of every window, on the RTL of commit cc65e62. The first run, on the RTL before it, found ``fo_tkeep`` and ``fo_tlast`` unknown in every cycle after each core reset, while ``fo_tvalid`` was low::

   ERROR: tests/reset/dsc_reset_tb.sv:176: both: fo_tkeep unknown in 600 of 600 cycles (0 with fo_tvalid not low), first at 26.418 ns
   ERROR: tests/reset/dsc_reset_tb.sv:176: both: fo_tlast unknown in 600 of 600 cycles (0 with fo_tvalid not low), first at 26.418 ns

They came from the output register of ``dsc_output_stage``, which was loaded only on a pop of the output FIFO and had no reset. A core reset now clears ``fo_tlast`` and the keep bits.

``make reset-sim-bad`` removes the reset term of the splitter's ``ready`` register from a copy of the RTL (case ``tests/cases/reset_lost_ready.txt``) and runs mode ``both``. It passes only when the run ends with ``bf_tready`` reported unknown, as it does::

   ERROR: tests/reset/dsc_reset_tb.sv:176: both: bf_tready unknown in 600 of 600 cycles (0 with fo_tvalid not low), first at 26.418 ns

The run does not check data outputs (``fo_tdata``, ``fo_tuser``, ``reg_rdata``, ``scan_out``), outputs under traffic or register accesses, reset lengths other than the minimum, glitches on the reset inputs, or the netlists.

Bridle-DSC specification
========================

Bridle-DSC is the volume scan converter of a matrix-probe 4D ultrasound SoC. It takes log-detected beam data, 64 x 64 lines of up to 1,024 16-bit range samples a volume, and writes a Cartesian volume of up to 256 x 256 x 256 16-bit voxels to the memory fabric. It is built on ASAP7 with the approved cell list, at a core clock of 1.4 GHz (0.714 ns), as a top level ``dsc_top`` that holds six identical hardened lane partitions ``dsc_lane`` (instances ``u_lane0`` to ``u_lane5``). Each lane holds 32 fakeram7_128x64 macros and the top holds two fakeram7_256x32, 194 macros in all.

Each lane resamples one elevation slab in three separable passes (range, beam, elevation), each a 4-tap, 32-phase polyphase interpolator, with a corner-turn buffer between passes. The top splits the input stream over the lanes, plans the slabs, writes the voxels that fall outside the sector, packs the lanes' output into 192-bit writes and decodes the register port.

The sizing parameter ``SAMPLES_PER_CYCLE`` (P) is 2. Every pass yields two samples a cycle, so six lanes give at most 12 voxels a cycle.

Number formats
--------------

Samples, intermediate values and voxels are unsigned 16-bit numbers. Positions are signed 24-bit fixed-point numbers with 13 integer bits (sign included) and 11 fraction bits (Q13.11). For a position ``P`` (the raw 24-bit integer), the integer part is ``f = P >>> 11`` (floor) and the phase is ``k = P[10:6]``, the top five fraction bits.

Geometry fields use two formats:

============ ======================= ======================= ==========================
field        format                  range                   position of element ``i``
============ ======================= ======================= ==========================
start        signed Q12.6, 18 bits   -2048.0 to 2047.984     ``(start << 5) + i * step``
step         unsigned Q3.11, 14 bits 0 to 7.9995             (as above)
range start  signed Q11.6, 17 bits   -1024.0 to 1023.984     ``(range_start << 5) + z * range_step``
range step   unsigned Q4.11, 15 bits 0 to 11.9995 (legal)    (as above)
============ ======================= ======================= ==========================

A step is at most 8 samples, beams or lines an output element, so the block serves zoomed-out views down to eight input elements an output element. The range step is further bound by the window rule below (at most 9.33 with W = 5). With ``i`` and ``z`` at most 255, a position stays within 2048 + 255 x 8 = 4088 (tables) and 1024 + 255 x 12 = 4084 (range) in magnitude, inside the 4096 that Q13.11 holds. Every accumulator therefore keeps all 24 bits, and no legal combination of fields overflows. A range step of 12.0 or more is refused by the register block. Steps are never negative, so positions never decrease along a pass.

Interpolator
------------

Every pass computes an output at position ``P`` from the four inputs ``s_t`` at indices ``n_t = f - 1 + t`` (``t`` = 0 to 3):

``y = c_0(k) s_0 + c_1(k) s_1 + c_2(k) s_2 + c_3(k) s_3``, and the output is ``(y + 512) >>> 10``, saturated to 0 to 65,535.

The coefficients are the Catmull-Rom cubic (Keys, a = -0.5) at ``u = k / 32``, scaled by 1,024 and held as signed 12-bit numbers. With integer arithmetic:

* ``c_0 = rnd((-k^3 + 64 k^2 - 1024 k) / 64)``
* ``c_2 = rnd((-3 k^3 + 128 k^2 + 1024 k) / 64)``
* ``c_3 = rnd((k^3 - 32 k^2) / 64)``
* ``c_1 = 1024 - c_0 - c_2 - c_3``

where ``rnd`` rounds half away from zero. Each phase's four coefficients sum to exactly 1,024, so a flat input passes unchanged. The table runs from (0, 1024, 0, 0) at ``k`` = 0 through (-64, 576, 576, -64) at ``k`` = 16 to (0, 17, 1022, -15) at ``k`` = 31.

An input index outside the pass's data (samples 0 to NS - 1, beams 0 to 63, lines 0 to 63) reads the background value (register BACKGROUND) in place of a sample. An output whose integer part ``f`` lies outside the same range is the background value itself, whatever its taps.

No datapath width is trimmed. The products are 28 bits and the sum 30 bits, which hold every value that the formats allow. The reference model checks these ranges by interval analysis over all phases and sample values (Gort and Anderson, "Range and Bitmask Analysis for Hardware Optimization in High-Level Synthesis", section on range analysis).

Volume and configuration
------------------------

A volume is described by the configuration registers (see the interface specification): the output width X (even, 2 to 256), height Y (1 to 256) and depth Z (a multiple of 4, 4 to 256), the samples a line NS (a multiple of 8, 40 to 1,024), the window length W (3 to 5 beats), the range start and step, and the background value. The geometry tables give, for each output depth row ``z``, the beam start and step along x (beam table word ``z``) and the elevation start and step along y (elevation table word ``z``).

The voxel at (x, y, z) has the index ``z * 65536 + y * 256 + x`` whatever the sizes. Voxels with ``x >= X`` or ``y >= Y`` are not written.

The configuration is captured when the splitter takes the first beat of a volume, one cycle after its transfer on ``bf_``. That copy, with the volume's parity bit, travels with the volume's plans to every lane pass, to the background writer and to the output logic, so a register write during a volume takes effect at the next volume in every unit at once. Tables are read only by the slab planner. A table write while a volume is in flight is acknowledged, not performed, and sets ERROR.TABLE.

Output values
-------------

The voxel values depend only on the input samples, the configuration and the tables, never on how the lanes share the work. For row ``z`` the passes compute:

#. Range pass, for every line (``e``, ``b``) with elevation line ``e`` and beam ``b``: ``a(z, e, b)`` at position ``(range_start << 5) + z * range_step`` over the line's samples.
#. Beam pass, for every line ``e`` and ``x < X``: ``c(z, e, x)`` at position ``(beam_start[z] << 5) + x * beam_step[z]`` over ``a(z, e, 0..63)``.
#. Elevation pass, for ``y < Y`` and ``x < X``: the voxel at position ``q = (elev_start[z] << 5) + y * elev_step[z]`` over ``c(z, 0..63, x)``.

A value of y whose elevation position has ``0 <= floor(q) <= 63`` is inside the sector at row ``z``. Inside values are computed by the lanes. Every voxel of an outside value of y is the background value, written by the background writer. Because steps are not negative, the inside values of each row form one contiguous run of y.

In the range pass a sample is also taken as background if it lies outside the window of W beats that the sender delivers for the line (see below). The sender's rule keeps every tap inside the window for legal settings.

Input data order
----------------

The input stream is read from the volume store in depth groups of four output rows. A volume of depth Z has Z / 4 groups. For group ``g`` the sender delivers every line of the volume in elevation-major, beam-minor order (line ``e * 64 + b``), W consecutive 128-bit beats a line, so a group is 4,096 W beats. Beat ``j`` of a line holds samples ``8 (w + j)`` to ``8 (w + j) + 7``, sample ``8 (w + j) + i`` in bits ``16 i + 15`` to ``16 i`` of ``bf_tdata``, where

``w = clamp(floor((floor(r(4g)) - 1) / 8), 0, NS / 8 - W)``

and ``r(z)`` is the range position of row ``z``. Floors round toward minus infinity. The window then holds every tap of the group's four rows when ``3 * range_step + 12 <= 8 * W``: W = 3 serves range steps up to 4.0, W = 4 up to 6.66 and W = 5 up to 9.33. The register block keeps this rule: a write of RANGE_STEP or WINDOW_BEATS that would break it is refused, so W is raised before a larger step is written and lowered after a smaller one. ``bf_tuser[0]`` marks the first beat of a volume and ``bf_tlast`` its last beat.

Framing. The block counts beats and trusts the count. A beat that arrives while no volume is open and has ``bf_tuser[0]`` low is accepted, dropped, and sets ERROR.FRAME. A ``bf_tuser[0]`` inside a volume, a ``bf_tlast`` on any beat but the last, and a last beat without ``bf_tlast`` each set ERROR.FRAME, and the beat is used as its count says.

Volume admission. Volumes alternate in parity, and at most one volume of each parity is in flight. The first beat of a new volume is held (``bf_tready`` low) while the volume of its parity is still in flight, so a volume's writes never meet those of the volume two before it, which carries the same parity. Because a volume can finish before the one ahead of it (a volume behind one whose last row one lane alone carries), admission waits for the volume of the same parity, not for a count, and at most two volumes are in flight in any case. A volume is in flight from when the splitter takes the first beat of a volume, one cycle after its transfer on ``bf_``, to the transfer of its write with ``fo_tlast``.

Slab planner
------------

The planner in the top reads both table words of each row, once per row, and computes for each depth group ``g`` (rows ``4g`` to ``4g + 3``):

#. For each row, the first and last inside values of y, ``y_lo(z)`` and ``y_hi(z)``, found by stepping the elevation position along y.
#. The group's span: ``q_lo`` is the smallest position ``q(y_lo(z))`` and ``q_hi`` the largest ``q(y_hi(z))`` over the rows that have inside values (raw 24-bit positions).
#. Six equal position intervals: ``B_k = q_lo + floor(k * (q_hi - q_lo) / 6)`` for ``k`` = 0 to 6.
#. For each row and lane ``l``, the share: the inside values of y whose position ``q`` has exactly ``l`` of ``B_1`` to ``B_5`` at or below it. A share is a contiguous run of y, given as its first value and count. An empty share has first value 0 and count 0.
#. For each lane, the window base ``base_l = (B_l >>> 11) - 1``. Lane ``l`` holds window lines ``base_l`` to ``base_l + 15``.

A group in which no row has an inside value gets ``B_k = 0``, ``base_l = -1`` and empty shares.

A share's positions lie in ``[B_l, B_(l+1)]``, an interval shorter than 64 / 6 + 1 lines, so the integer parts of its positions lie between ``base_l + 1`` and ``base_l + 12``, and every tap line, ``floor(q) - 1`` to ``floor(q) + 2``, lies in the window. No group is refused. In a full-sector geometry every row spans the whole volume and the shares are 42 or 43 values of y. Near the apex of a pyramid the shares of a row can be unequal, because the rows of a group differ, but every lane's window still holds its taps.

The planner sends one plan a row to each lane, in row order, and one group record to the splitter and the background writer. A plan carries the row, the volume's parity, both table words, the lane's share and window base, and the volume's captured range start and step, W, NS, X and background value.

Splitter and lane input
-----------------------

The splitter passes each beat of line ``e`` to every lane whose window holds ``e``, in the same cycle, tagged with the window line ``e - base_l`` (``in_line``), the beam (``in_beam``), the beat within the line (``in_beat``) and ``in_last`` on the lane's last beat of the group (line ``min(base_l + 15, 63)``, beam 63, beat W - 1). A line in no window is dropped. The splitter starts a group only after the planner has given its windows, and sends a beat only when every lane that takes it holds a credit.

Port register. The beamformer inputs go straight into a port register, which loads in every cycle in which ``bf_tready`` is high, and the splitter takes its beat in the next cycle, so the port adds one cycle of latency. ``bf_tready`` is a register that the splitter sets one cycle ahead for the worst beat that may still stand in the port register: an opening beat while no volume is open, and the last beat of the volume where the counters say it comes next. It is therefore low after every cycle in which a beat may have opened a volume, so between volumes it is high in every other cycle at most, and it falls after a possible last beat while the volume of the next parity is still in flight. The splitter's beat queue holds three beats, one more than the splitter alone needs, so that a beat is still taken in every cycle of a volume. The port never takes a beat that the splitter would refuse, so admission, the wait for the first group and the framing checks act on the same transfers as without the port register.

Each lane has an input FIFO of 16 beats. The top keeps a credit counter for each lane, 16 after reset, takes one for each beat sent and adds one for each ``in_credit`` pulse, which the lane gives for every beat that leaves its FIFO. The broadcast bus runs east along the spine with a register stage at each lane column, and credits return the same way, so no stall crosses the spine within a cycle.

Lane
----

Buffers. Buffer 1 holds, for one depth group, 64 rows (16 window lines by 4 depth rows, row ``4 * line + d`` for row ``4g + d``) of 64 beams. A 64-bit word holds four adjacent beams of one row, beam ``b`` in bits ``16 (b mod 4) + 15`` to ``16 (b mod 4)``, in bank ``(b / 4) mod 8`` at address ``2 * row + b / 32``. Buffer 2 holds, for one depth row, 16 window lines by 256 values of x. A word holds four adjacent x of one line, x in bits ``16 (x mod 4)`` upward, in bank ``line mod 8`` at address ``64 * (line / 8) + x / 4``. Each buffer is eight banks by two halves, one fakeram7_128x64 each. Buffer 1's halves alternate by depth group and buffer 2's by depth row.

Ownership. Lane control keeps a full flag for each half. The halves alternate on running counts of groups and rows that only the core reset clears, so they keep alternating from one volume to the next. The range pass fills its next buffer 1 half once it is empty and sets it full after the group's last write. The beam pass reads a full half of buffer 1, fills its next buffer 2 half once it is empty, sets that full after the row, and empties the buffer 1 half after its fourth row. The elevation pass reads a full buffer 2 half and empties it after the row. A writer and a reader therefore never share a macro.

Range pass. It reads the lane's input FIFO one beat a cycle and collects a line's W beats. For each complete line it computes the four rows of the group, two a cycle, and gathers four beams into a word for each row, which it writes to buffer 1 in four cycles. Lines outside 0 to 63 never arrive, and their buffer rows are never read.

Beam pass. For each row of the group (``d`` = 0 to 3) and each window line whose volume line lies in 0 to 63, it issues X / 2 pairs of positions ``p`` and ``p + step``, one pair a cycle. The two outputs need at most ``step + 4`` adjacent beams, at most 12 beams or four words, which always lie in distinct banks, so the pass reads all eight banks in one cycle and never stalls on a bank. A bank-steering mux, with one-hot selects registered a cycle ahead, loads the eight tap registers in the cycle of the read. The pass writes one buffer 2 word every second cycle.

Elevation pass. For each value of y in the lane's share, in order, and each pair of x, it reads the four window lines of ``floor(q) - 1`` to ``floor(q) + 2``, which lie in four distinct banks, and sends the voxel pair (x, x + 1) with its index, parity and ``vox_end`` on the last pair of the share. A tap line outside the lane's window gives the background value and sets ``stat_window_error`` for one cycle, which the top records in ERROR.WINDOW. The planner's windows make that impossible for legal tables, so it indicates a fault. After each row, empty shares included, the pass pulses ``stat_row_done``.

Pipeline bound. Each pass takes at most nine cycles from an issued position to its output sample: position, bank address, read and steer into the tap registers, two multiply stages, two sum stages, round and saturate, output register.

Plans. The lane keeps up to eight plans, which cover every row that its passes can hold at once: the range pass needs the first plan of group g + 1 while the elevation pass may still be on row 4g - 2, seven plans. Plans are sent against credits, as beats are. The top keeps eight credits for each lane, takes one for each plan sent and adds one for each pulse of ``plan_ready``, which the lane gives for every plan that the elevation pass frees.

Voxel pairs. The elevation pass writes its pairs into an output queue of 16 pairs in the lane, and issues a pair only while the queue has room for it and every pair in its pipeline, so the pass never stalls mid-pipeline. The queue sends to the top only in a cycle in which its registered copy of ``vox_ready`` is high. The gather slice holds ``vox_ready`` high while its pair FIFO of 8 has room for four more, which covers the two pairs that the lane can send after ``vox_ready`` falls and the two in the port registers.

Gather, merge and output
------------------------

Gather slice. Beside each lane port, a slice packs voxel pairs into 12-voxel words. A word starts at a pair's index and takes the following pairs while their indices continue it, their parity matches, and it holds fewer than six. It is closed early by a pair that does not continue it and by ``vox_end``. Voxel ``i`` of a word, at index ``I0 + i``, lies in ``fo_tdata[16 i + 15 : 16 i]``, with ``fo_tkeep`` bits ``2 i`` and ``2 i + 1`` set where it is written, and ``fo_tuser`` holds ``{parity, I0}``.

Merge chain. A pipelined 192-bit chain runs east along the spine with one stage at each lane (in the order lane 0, 3, 1, 4, 2, 5 by column), then the background writer, then the output FIFO of 16 words. Its head issues one slot a cycle while it holds a credit of the output FIFO. A stage with a closed word fills the first empty slot that is not reserved. A slot that reaches the tail empty returns its credit, and the FIFO returns one for each word that leaves on ``fo_``.

Background writer. For each row of each volume it writes the values of y below ``y_lo(z)`` and above ``y_hi(z)`` (every y when the row has no inside value), all x below X, in index order. Each run of consecutive index within the row (one value of y, or several when X = 256) is cut into words of 12 voxels from its start, the last word of a run holding the rest. A word never crosses from one row to the next. It fills empty slots. While it is more than four rows behind the slowest lane (rows counted by ``stat_row_done`` and by its own finished rows), the head reserves every slot for it, so it never falls further behind.

Volume end. The output stage counts the voxels written for each parity. The word that completes a volume's X * Y * Z voxels carries ``fo_tlast``, and its transfer ends the volume's flight.

Registers, clocks and resets
----------------------------

Register port. ``reg_req``, ``reg_we``, ``reg_addr`` and ``reg_wdata`` are registered on ``reg_clk`` before any logic reads them, and the request's fields are captured from these registers when the request starts. The request crosses to ``clk`` as a level through a two-flop synchronizer, with address and data held stable (a qualified crossing). The core performs the access and returns a level through another synchronizer, with the read data held. When the return level arrives, the register side captures the read data in its own domain, raises ``reg_ack`` and drops its request level at once, so an access that has been acknowledged is never seen by the core again, even across a core reset. ``reg_ack`` stays high until ``reg_req`` falls, and a new request is taken only after the return level has dropped. An access takes about five ``reg_clk`` cycles. Configuration, status and counters live in the core domain.

Resets. ``rst_n`` and ``reg_rst_n`` are active low. Each asserts asynchronously and deasserts through a synchronizer of its own domain (``dsc_reset_sync``). A second synchronizer on ``reg_clk`` gives the register port its own copy of the core reset. The top passes the core reset to the lanes through two register stages. Functional registers take a synchronous reset from the synchronized reset, because ASAP7 has no scan flop with an asynchronous reset, and only control registers are reset. Every clock gate is forced on while its domain's reset is asserted.

``rst_n`` must stay low for at least 16 ``clk`` cycles with ``clk`` running: two for the synchronizer, two for the reset pipeline, one for the gate latency, two clock edges, with margin. ``reg_rst_n`` must stay low for at least 4 ``reg_clk`` cycles.

A core reset alone clears every core register: volumes in flight are lost, the configuration returns to its reset values, and the tables keep their contents. While it lasts ``bf_tready`` and ``fo_tvalid`` are low. They are the output registers ANDed with the synchronized reset, which asserts asynchronously, so neither port transfers at the first clock edge of a reset. ``reg_ack`` is gated by the register domain's synchronized reset in the same way. A register access that is pending or starts during a core reset is performed once the core leaves reset and acknowledged then. The register port finishes no access while its copy of the core reset is asserted, and that copy releases two ``reg_clk`` edges after ``rst_n``, so a done level that reaches the port from before the reset never acknowledges an access. The request level stays high through the reset, and the core takes the request again as soon as it leaves reset. A register domain reset alone ends any handshake (``reg_ack`` low) and leaves the core running. An access in progress in the core is completed there, and its acknowledgement is not given.

Clock gating. Each lane has a root gate ahead of everything but its port registers and lane control, which stay on a small ungated branch so that the next plan or beat can reopen a closed gate. The root gate is enabled while the lane holds a plan, a beat or a busy pass, and one gate for each pass sits below it. The splitter, planner, background writer and merge units of the top have gates of their own, enabled while they hold work. The credit counters of beats, plans and output words, the valid and pulse registers of the lane ports, and the register block's access sequence stay on the ungated clock, so that no returning credit or pulse is lost while a gate is closed. The data registers behind them have gates near the root of their groups, each opened by the valid or pulse that loads them, so that they take no clock between volumes:

=========================================== ==================================================== ========
registers                                   gate enable                                          gates
=========================================== ==================================================== ========
gather slice pair history                   ``pair_valid``                                       6
gather slice assembly word                  pair FIFO not empty                                  6
gather slice closed word                    assembly word valid                                  6
spine column data                           any beat valid at the column's input                 3
lane port pair registers and row counter    a pair or a finished row from the lane               6
column and lane plan registers              ``plan_valid``                                       1
beamformer port register                    ``bf_tready``                                        1
register block access and configuration     request seen or an access in progress                1
register block VOLUMES                      ``volume_done``                                      1
=========================================== ==================================================== ========

Each enable is the condition that loads the registers, or one that every such load implies, so a register behind a gate never misses a load. Every FIFO clocks its entries through a gate of its own, enabled by a push, so that an idle FIFO's storage takes no clock. Gates are ``dsc_clock_gate`` instances of the approved ICG cell with the test enable on ``scan_en``.

Scan. Every flop but the synchronizers is a scan flop, stitched by location after detailed placement. The lane has eight chains, and the top brings each lane's chains and eight of its own to ``scan_in[55:0]`` and ``scan_out[55:0]`` (lane ``l`` on bits ``8 l`` to ``8 l + 7``, the top on 48 to 55). Chains may invert, since ASAP7's scan flop has only QN. At the top each lane chain passes a plain register on ``clk`` on its way in and another on its way out, because a lane's scan pins lie up to 350 um from the scan ports on the south edge, farther than the functional mode's port budget reaches in one cycle. These 96 pipeline registers and the synchronizers are the only flops outside the chains' scan cells. Shift runs at 100 MHz on both clocks.

Size
----

The requirements estimate a lane at about 50,000 cells and the top's own logic at about 28,000. The lane synthesizes to 49,201 cells at P = 2. The top's own logic came out at about twice its estimate, and its planned size is corrected to about 60,000 cells, taken from synthesis without padding or cuts. The table gives the top's synthesized cells by unit, with each logic cell counted in the unit of the registers that it feeds (``make unit-counts``, synthesis of commit 0200930, the RTL with the idle gates, the port registers and admission by parity).

==================== ========== ======= =======
unit                 registers  logic   cells
==================== ========== ======= =======
gather slices (6)    5,886      13,048  18,934
output stage         4,037      10,006  14,043
planner              1,725      5,794   7,519
merge chain          1,847      4,863   6,710
splitter             1,076      2,455   3,531
plan registers       610        1,466   2,076
background writer    472        1,321   1,793
spine (3 columns)    498        1,130   1,628
lane ports           474        666     1,140
register block       222        784     1,006
volume total         127        543     670
register port        131        144     275
input port           133        139     272
scan pipeline        96         0       96
other                30         293     323
total                17,364     42,652  60,016
==================== ========== ======= =======

Most of the excess over the estimate is registers: the six gather slices hold a word of 192 bits with its fields and a pair FIFO each, and the output stage holds 16 output words with their fields between its FIFO and its output register, and the written counts of both parities. The block as a whole is then about 355,000 cells (six lanes and the top).

Floorplan
---------

The die is about 520 x 480 um. A horizontal spine about 55 um tall crosses it from the west edge (``bf_``) to the east edge (``fo_``). Lanes 0 to 2 stand north of the spine at R0 and lanes 3 to 5 south of it at MX, west to east, so that every lane's ports face the spine, with 12 um channels between lanes. The register port sits on the north edge over the two channels between the northern lanes, the clock and resets at the west end of the spine, and scan on the south edge over the southern channels. The spine holds the splitter at the west end, the tables, planner and register block in the middle, the gather slices beside each lane port, and the output FIFO at the east end. The core clock enters at the west end of the spine and runs along it to its centre, where it branches to the six lane clock pins and the spine's registers.

A lane is about 160 x 206 um. Its 32 macros stand in four columns of eight: buffer 1 half 0 (MY), a channel of about 27 um, buffer 1 half 1 (R0), a centre of about 39 um, buffer 2 half 0 (MY), a channel, buffer 2 half 1 (R0). The macro pins face the two channels, which hold the writers, the steering muxes and the tap registers. A strip of rows along the spine edge holds the port registers. The outline is set so that all instance area, standard cells with scan and macros, is 62% of the core area as the placer reports it.

Power grid
----------

The lane has rails on M1 and M2, straps on M5 over the macros' M4 pins, and M6 straps that are its supply pins. The M5 straps stand in VDD and VSS pairs at a 5.4 um pitch. Rows end at the macro halos and at the core's east edge, where the nearest regular pair can lie in the halo or beyond the core, and a rail there would be fed from one end only over up to 4.6 um. Each such row end without a regular pair within 1.5 um gets a pair of its own, 0.2 um inside it (seven pairs in the lane), because the clock tree places its root buffers in the channels. The top has rails, M5 straps, M6 straps at a 10.8 um pitch that join them to the M7 straps (M5 and M7 both run vertically), M7 straps onto the lanes' M6 pins and an M8 and M9 mesh fed at modelled bumps on M9. The top's own straps keep 1.08 um from each lane's outline. The rows beside the two tables end at their halos in the same way, and the row ends without a regular pair within 1.5 um get a pair of their own there too (three pairs), because a clock buffer at the east end of the rows beside the elevation table, 4.9 um from the nearest pair, read the top's worst drop (runs/top-grid-01.rst). Static IR drop is held to 3% a rail in total, 1.0% in the lane and 2.0% at the top, with 2.5 mW for each macro.

Spare cells
-----------

Both levels carry spare gates, so that a later functional fix can be made in the metal layers alone, with the base layers unchanged. They stand in clusters of one fixed mix, about 1% of each level's logic cells in all, and every logic cell of the level lies within 25 um of a cluster. Each cluster holds eight gates and two tie cells, all of the approved list in the RVT flavour, so that the SLVT share does not rise:

======================== ========================================================================
cell                     use
======================== ========================================================================
``INVx1``                inverter, or the select inverter of a 2:1 mux
``BUFx2``                buffer
``NAND2x1``, ``NOR2x1``  two-input NAND and NOR
``AO22x1``               two-group AND-OR, or a 2:1 mux with the inverter
``OA22x2``               two-group OR-AND
``XOR2x1``               exclusive OR
``SDFHx1``               scan flop, used as a plain flop
``TIELOx1``, ``TIEHIx1`` the cluster's inputs
======================== ========================================================================

The approved list has no 2:1 mux cell. ``AO22x1`` with the select on ``B2`` and its inverse from the cluster's ``INVx1`` on ``A2`` gives ``Y = A1 & !S | B1 & S``, a non-inverting mux in two cells of the same cluster.

Until a fix uses a spare, every input is tied, the NAND and OR-AND inputs high and all others low, and every output is open. The gates and the tie nets are kept from optimization (``set_dont_touch``). The spare flops are left free, because the tree builder stops on a flop under ``dont_touch`` (ODB-0370). Their clock, data, scan input and scan enable are tied low, so they take no clock and stand in no scan chain. Every spare instance is named ``spare_N_KIND`` (for example ``spare_12_nand``), with N the cluster.

``flow/spares.tcl`` places the clusters after global placement and before the first legalization, so that the rows still have room for them. It counts logic cells, the level's signal ports and, at the top, the lanes' pins on a square grid, and takes the squares fullest first. A square gets clusters until every point in it lies within the reach of one, each cluster at the point nearest the centre of the points still out of reach. A cell that global placement left over a macro counts at the macro's nearest edge. Free rows within 20 um of any of those points count as well, sampled every 5 um on every fourth row and 2 um inside each row segment's ends, with the larger row reach, because repair and later fixes put cells where placement left none. Each site then moves to the nearest point of a row segment that leaves 2 um at its ends, so that a cluster at a macro's edge keeps to one segment. The reach at placement is smaller than the 25 um bar, because the clock tree, repair and hold buffers come later and the legalizer moves cells:

======== ========= ========= ========= ======== =========== ================ =================================
level    grid      reach     row reach clusters spare gates  share at place   final share, farthest logic cell
======== ========= ========= ========= ======== =========== ================ =================================
lane     22 um     16 um     22 um     69       552         1.05% of 52,558  0.99% of 55,485, 23.0 um
top      30 um     17 um     22 um     138      1,104       1.66% of 66,356  1.32% of 83,768, 21.8 um
======== ========= ========= ========= ======== =========== ================ =================================

``scripts/check_spares.py`` checks the placed DEF of each level at the end of placement and both final DEFs in ``make check-spares`` (doc/checks.rst). The placed layout holds about a quarter fewer cells than the final one, so the share at placement is held to 0.75% to 2.0% and the final share to 0.75% to 1.5%. Counting the placed cells alone left two slew repair buffers, which repair put into the channel between lanes 1 and 2 after placement, 26.4 um from the nearest cluster in run make-signoff-03. Every free row sampled instead took 180 clusters at the top, 2.2% at placement, most of them in the empty strips along the die's edges. Rows within 10 um of the placed logic left a repair buffer on the north edge strip at 27.5 um, and rows within 20 um cover every final cell (runs/top-fixes-01.rst).

A fix connects the inputs of a spare gate to the nets that it needs and its output to a new net, and the gate keeps its place. From then on the spare check counts the gate as a logic cell, and the share and the 25 um reach are those of the gates left. At the top, ``make check-spares`` judges the final DEF of revision 1.2, which uses 18 gates (section Revision 1.2).

Timing budgets
--------------

The steering read is the budget that sets the lane's pipeline. SRAM clock-to-output is 0.218 ns, 0.240 ns with the 10% derate of a view that is typical only, then about 0.06 ns of pin wire, a one-hot AND-OR steering mux of about 0.2 ns and the tap register's setup, against 0.714 ns less 0.021 ns of uncertainty and 5% OCV. The position accumulator is one 24-bit add with a registered step. The merge chain and the broadcast bus travel one lane column a cycle, the lane's width and a channel, about 172 um. Lane boundary paths run register to register and each side keeps 40% of the period. Placed timing at the slow corner, with scan flops, clock gates, OCV and uncertainty in, must come within 5% of the period (no worse than -0.036 ns) before a floorplan is taken to routing.

Rates
-----

With X = Y = 256 and a full sector, a lane with 43 values of y needs 43 * 128 = 5,504 cycles a row. The beam pass needs 16 * 128 = 2,048 cycles a row and the range pass about 3,072 a group, against 22,016 for the group's four rows of the elevation pass. The input port carries a group in 4,096 W cycles (12,288 with W = 3), 56% of the group's time. Six lanes give 12 voxels a cycle at most, exactly one 192-bit word a cycle, so the merge chain runs at its capacity and the measured rate is expected just under 12 voxels a cycle. The input bounds smaller outputs: at most X * Y / (1,024 W) voxels a cycle. The rate holds where the four rows of a depth group cover the same elevation lines; where they differ, the lane with the largest share of the group sets it.

Revision 1.2
------------

Revision 1.2 of the register map adds ``ERROR_ANY`` as STATUS bit 3, which reads 1 while any bit of ERROR is set, and changes ID to 0x4453_4302 (the interface specification, section Changes from revision 1.1). The RTL carries it, and the top is laid out from that RTL. The metal-only change that first made it on the release 1.1 top, with its patches, scripts and sign-off configuration, stays in ``eco/`` and ``flow/dsc_top_eco/`` outside the build (eco/README.rst).
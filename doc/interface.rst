Bridle-DSC interface
====================

This page gives what is seen at the ports and registers of ``dsc_top`` and of the lane partition ``dsc_lane``. The function behind them is in the specification.

Top ports
---------

====================== ====== ===== =========== ==================================================================
port                   dir    width clock       function
====================== ====== ===== =========== ==================================================================
``clk``                in     1                 core clock, 0.714 ns in mode ``func``
``rst_n``              in     1     async       core reset, active low, at least 16 ``clk`` cycles
``reg_clk``            in     1                 register clock, 5.0 ns, asynchronous to ``clk``
``reg_rst_n``          in     1     async       register port reset, active low, at least 4 ``reg_clk`` cycles
``bf_tvalid``          in     1     ``clk``     beamformer beat valid (AXI4-Stream)
``bf_tready``          out    1     ``clk``     beat accepted in a cycle with ``bf_tvalid``
``bf_tdata``           in     128   ``clk``     eight range samples, sample ``i`` in bits ``16 i + 15 : 16 i``
``bf_tlast``           in     1     ``clk``     last beat of a volume
``bf_tuser``           in     1     ``clk``     bit 0: first beat of a volume
``fo_tvalid``          out    1     ``clk``     output write valid (AXI4-Stream)
``fo_tready``          in     1     ``clk``     write accepted in a cycle with ``fo_tvalid``
``fo_tdata``           out    192   ``clk``     twelve voxels, voxel ``i`` (index ``I0 + i``) in bits ``16 i + 15 : 16 i``
``fo_tkeep``           out    24    ``clk``     byte qualifiers: bits ``2 i`` and ``2 i + 1`` set where voxel ``i`` is written
``fo_tuser``           out    25    ``clk``     bits 23:0: voxel index ``I0`` of voxel 0; bit 24: volume parity
``fo_tlast``           out    1     ``clk``     last write of a volume
``reg_req``            in     1     ``reg_clk`` request, four-phase
``reg_ack``            out    1     ``reg_clk`` acknowledge, four-phase
``reg_we``             in     1     ``reg_clk`` write when high, held with ``reg_req``
``reg_addr``           in     16    ``reg_clk`` byte address, bits 1:0 ignored, held with ``reg_req``
``reg_wdata``          in     32    ``reg_clk`` write data, held with ``reg_req``
``reg_rdata``          out    32    ``reg_clk`` read data, valid while ``reg_ack`` is high
``scan_en``            in     1                 scan shift enable, 0 in functional operation
``scan_in``            in     56                scan chain inputs (lane ``l``: bits ``8 l + 7 : 8 l``; top: 55:48)
``scan_out``           out    56                scan chain outputs, in the same order
====================== ====== ===== =========== ==================================================================

Every input of the ``bf_`` and register ports goes straight into a register, at most through a load enable that a register drives, and ``bf_tready`` is a register ANDed with the synchronized reset. The transfers at both ports are the same as without these registers, under the AXI4-Stream and four-phase rules, and each port adds one cycle of latency. The outputs of ``fo_`` come straight from registers, and ``fo_tready`` steers the load of those registers and the output FIFO's pop in the same cycle.

============ =======================================================================================================
port         registers at the boundary
============ =======================================================================================================
``bf_``      a port register loads ``bf_tvalid``, ``bf_tdata``, ``bf_tlast`` and ``bf_tuser`` in every cycle with
             ``bf_tready`` high, and the splitter takes its beat one cycle later
``reg_``     ``reg_req``, ``reg_we``, ``reg_addr`` and ``reg_wdata`` are registered on ``reg_clk``, so an access takes one
             ``reg_clk`` cycle longer
============ =======================================================================================================

The volume index of a voxel (x, y, z) is ``z * 65536 + y * 256 + x``. The parity bit is 0 for the first volume after reset and alternates with each volume. ``fo_tkeep`` qualifies bytes as AXI4-Stream does, so a voxel has two equal bits, and the data of voxels not written are 0 in ``fo_tdata``. Every voxel of a volume is written exactly once. Words of two volumes can interleave, but never those of volumes two apart.

Beamformer input
~~~~~~~~~~~~~~~~

A volume is Z / 4 depth groups, each of every line in elevation-major, beam-minor order, W beats a line. The beats of a line start at beat ``w`` of the line, as the specification gives it from the volume's range registers. The block keeps ``bf_tready`` low during a core reset, while it plans a depth group, while a lane that takes the beat lacks a credit, and while a new volume waits for admission (two volumes in flight). Because ``bf_tready`` is set a cycle ahead, it is also low in the cycle after any beat that may open a volume, so between volumes it is high in every other cycle at most, and it is low after a possible last beat of a volume while two volumes are in flight. During a volume a beat is taken in every cycle at full rate. A framing fault sets ERROR.FRAME (see below) and never stops the stream.

Register port
~~~~~~~~~~~~~

An access starts when ``reg_req`` rises with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable. They must stay stable until ``reg_ack`` rises. ``reg_ack`` rises once the access has been performed in the core, with ``reg_rdata`` valid for a read, and stays high until ``reg_req`` falls. ``reg_req`` may rise again only after ``reg_ack`` has fallen. Every access is acknowledged, including a refused write and an unmapped address. ``reg_clk`` may stop while no access is in progress (``reg_req`` and ``reg_ack`` low).

Registers
---------

Addresses are byte addresses of 32-bit registers. Bits not listed read 0 and ignore writes. Configuration registers are copied into a volume when the splitter takes its first beat from the port register, one cycle after ``bf_`` accepted it, so a write takes effect at the next volume. A write with an illegal value is acknowledged, leaves the register unchanged and sets ERROR.CONFIG.

============= ================ ====== ========= ============= ============================================================
address       name             access bits      reset         function
============= ================ ====== ========= ============= ============================================================
0x0000        ID               RO     31:0      0x4453_4302   block identifier, register map version in bits 7:0
0x0004        STATUS           RO     1:0       0             volumes in flight (0 to 2)
                                      2         0             slab planner busy, from a volume's capture until the plans of its last depth group have been taken, which can be after its last write
                                      3         0             ERROR_ANY: 1 while any bit of ERROR is set
0x0008        ERROR            W1C    0         0             FRAME: input framing fault
                                      1         0             TABLE: table write refused during a volume
                                      2         0             CONFIG: illegal configuration value refused
                                      3         0             WINDOW: a lane position fell outside its window
                                      4         0             ADDRESS: access to an unmapped address
0x000C        VOLUMES          RO     31:0      0             volumes completed (``fo_tlast`` transfers), wraps
0x0010        WIDTH            RW     8:0       256           output width X; legal: even, 2 to 256
0x0014        HEIGHT           RW     8:0       256           output height Y; legal: 1 to 256
0x0018        DEPTH            RW     8:0       256           output depth Z; legal: multiple of 4, 4 to 256
0x001C        SAMPLES          RW     10:0      1024          samples a line NS; legal: multiple of 8, 40 to 1024
0x0020        WINDOW_BEATS     RW     2:0       3             beats a line W; legal: 3 to 5, and 3 x RANGE_STEP + 12 <= 8 W
0x0024        RANGE_START      RW     16:0      0             range start, signed Q11.6 samples
0x0028        RANGE_STEP       RW     14:0      0x2000 (4.0)  range step, unsigned Q4.11 samples; legal: 3 x step + 12 <= 8 W
0x002C        BACKGROUND       RW     15:0      0             background voxel value
0x1000-0x13FC BEAM_TABLE[z]    RW     31:0      none          word ``z``: bits 31:14 beam start (signed Q12.6), 13:0 beam step (Q3.11)
0x1400-0x17FC ELEV_TABLE[z]    RW     31:0      none          word ``z``: bits 31:14 elevation start (signed Q12.6), 13:0 elevation step (Q3.11)
============= ================ ====== ========= ============= ============================================================

Any other address reads 0, ignores writes and sets ERROR.ADDRESS. The table contents are not reset.

Changes from revision 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

The register map above is revision 1.2. Release 1.1 has revision 1.1, which differs in the two fields below and in nothing else.

============ ====== ============== ==============
register     bits   revision 1.1   revision 1.2
============ ====== ============== ==============
ID           31:0   0x4453_4301    0x4453_4302
STATUS       3      reads 0        ERROR_ANY
============ ====== ============== ==============

Where requests meet
-------------------

* Register write and volume capture in the same cycle: the capture takes the value from before the write, and the write takes effect at the next volume.
* Table write in the cycle in which the splitter takes a volume's first beat (the cycle after its transfer on ``bf_``): the write is performed (no volume was in flight before that edge), and the volume uses the new word, because the planner reads the tables only after the capture.
* The first beat of a volume is accepted once the volume of its parity, two before it, has left the output port, whether or not a later volume is still in flight. ``bf_tready`` then stays low until the planner has given the volume's first group, and the beat is routed then.
* A read of STATUS (ERROR_ANY included), ERROR or VOLUMES in the cycle in which the value changes returns the value from before the change.
* Table write while a volume is in flight (STATUS bits 1:0 not zero): acknowledged, not performed, sets ERROR.TABLE. Table writes between volumes are performed.
* Table read against the slab planner: the planner has priority for the table macros. A register read of a table waits until the planner leaves the macro free for a cycle, then is performed and acknowledged. Reads are allowed at any time and return the stored word.
* ERROR write-one-to-clear against a new error in the same cycle: the new error wins and its bit stays set, so STATUS.ERROR_ANY stays 1.
* Register access during a core reset: performed and acknowledged once the core leaves reset, on the reset values of the configuration.
* Register port reset during an access: ``reg_ack`` falls at once and the access is not acknowledged. A write that had already reached the core is performed. A ``reg_req`` still high when the register port leaves reset starts a new access.
* Core reset after an access was acknowledged: the access is not performed again. A core reset before the acknowledgement: the access is performed once the core leaves reset.
* A beat offered in the first cycle after ``rst_n`` rises is not accepted until the core has left reset internally (``bf_tready`` stays low for the synchronizer's cycles).

Lane ports
----------

Every lane port is registered on the lane side, and every top-side driver and receiver is a register in the spine beside the lane.

======================= ==== ===== ===================================================================
port                    dir  width function
======================= ==== ===== ===================================================================
``clk``                 in   1     core clock, from the top's tree
``rst_n``               in   1     core reset, synchronous to ``clk``, active low
``lane_id``             in   3     lane number, tied at the top
``in_valid``            in   1     input beat valid
``in_data``             in   128   eight samples, as on ``bf_tdata``
``in_line``             in   4     window line (volume line minus the window base)
``in_beam``             in   6     beam of the line
``in_beat``             in   3     beat within the line, 0 to W - 1; not read, since the range pass counts beats
``in_last``             in   1     the lane's last beat of the depth group
``in_credit``           out  1     one pulse for each beat that leaves the input FIFO
``plan_valid``          in   1     plan valid
``plan_ready``          out  1     one pulse for each plan entry freed (a credit; eight after reset)
``plan_row``            in   8     output depth row z
``plan_parity``         in   1     volume parity
``plan_beam_start``     in   18    beam table start, signed Q12.6
``plan_beam_step``      in   14    beam table step, Q3.11
``plan_elev_start``     in   18    elevation table start, signed Q12.6
``plan_elev_step``      in   14    elevation table step, Q3.11
``plan_share_first``    in   8     first y of the lane's share
``plan_share_count``    in   9     values of y in the share (0 to 256)
``plan_base``           in   7     window base line, signed (-1 to 62)
``plan_range_start``    in   17    range start, signed Q11.6
``plan_range_step``     in   15    range step, Q4.11
``plan_window_beats``   in   3     W
``plan_samples``        in   11    NS
``plan_width``          in   9     X
``plan_background``     in   16    background value
``vox_valid``           out  1     voxel pair valid
``vox_ready``           in   1     room for four more pairs in the gather slice (registered in the top)
``vox_data``            out  32    voxel x in bits 15:0, x + 1 in bits 31:16
``vox_index``           out  24    index of voxel x
``vox_parity``          out  1     volume parity
``vox_end``             out  1     last pair of the lane's share of the row
``stat_busy``           out  1     the lane holds a plan, a beat or a busy pass
``stat_row_done``       out  1     one pulse for each finished row
``stat_window_error``   out  1     one pulse for each tap line outside the window
``scan_en``             in   1     scan shift enable
``scan_in``             in   8     scan chain inputs
``scan_out``            out  8     scan chain outputs
======================= ==== ===== ===================================================================

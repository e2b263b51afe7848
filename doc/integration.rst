Integration notes
=================

Bridle-DSC is delivered as a hardened top level, ``dsc_top``, with six copies of the hardened lane partition ``dsc_lane`` inside it. This page lists what the chip around it must do, and what it receives.

Sender of the input stream
--------------------------

The volume store's reader must be programmed with the same range start, range step, samples a line (NS), window length (W) and output depth (Z) as the block. For each depth group ``g`` of four output rows it sends every line of the volume in elevation-major, beam-minor order, W beats a line, starting at beat

``w = clamp(floor((floor(r(4g)) - 1) / 8), 0, NS / 8 - W)``

where ``r(z) = range_start + z * range_step``. The window holds every tap of the group when ``3 * range_step + 12 <= 8 * W``. Software must choose W to meet this rule, because the block does not check it: a tap outside the delivered window reads the background value. The first beat of a volume carries ``bf_tuser[0]`` and the last ``bf_tlast``. A volume is exactly Z / 4 * 4,096 * W beats.

The stream may pause at any beat. The block holds ``bf_tready`` low while it plans a group (about 1,500 cycles at the start of a volume), while a lane's input FIFO is full, and while two volumes are in flight.

Memory fabric
-------------

Every write is 12 voxels of consecutive index starting at ``fo_tuser[23:0]``, with byte qualifiers in ``fo_tkeep``. The fabric must file each write by the parity in ``fo_tuser[24]``, because the writes of two volumes can interleave. ``fo_tlast`` marks the write that completes a volume, whichever lane or the background writer made it. The voxel index is ``z * 65536 + y * 256 + x`` whatever the volume's size, so a volume of fewer than 256 values of x or y leaves gaps in the address space.

Clocks and resets
-----------------

==================== ============== ============================================================
signal               requirement    note
==================== ============== ============================================================
``clk``              0.714 ns       a quarter of the volume store's 5.6 GT/s, enters at the west end of the spine
``reg_clk``          5.0 ns         asynchronous to ``clk``, enters on the north edge
``rst_n``            16 ``clk``     minimum low time with ``clk`` running; asynchronous assertion
``reg_rst_n``        4 ``reg_clk``  minimum low time with ``reg_clk`` running; asynchronous assertion
``scan_en``          0 in function  1 during scan shift at 100 MHz on both clocks
==================== ============== ============================================================

The two resets are independent. A core reset loses the volumes in flight and returns the configuration to its reset values. The geometry tables keep their contents through both resets and have no reset values, so software must write every row that a volume uses before its first volume.

Views handed over
-----------------

The Makefile builds, for each level: the netlist, the DEF and GDS of the routed layout, a LEF abstract, Liberty timing views at the slow, typical and fast corners (each written in a session of its own, from constraints without a driving cell), extracted parasitics (SPEF) and the constraints of both modes. For test, ``make chain-list`` writes the top's 56 scan chains in shift order, and doc/scan.rst gives each port's shift length and inversion and the two pipeline registers of every lane chain. The lane's views are those that the top reads. Figures that rest on the SRAM models, which have a typical view only, are estimates.

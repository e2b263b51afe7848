Timing constraints
==================

Each level has one constraint file for each mode of sign-off and one for its timing views, in ``constraints/``. Times are in ps and loads in fF, the units of the ASAP7 Liberty files. All figures come from the locked limits of each level.

========================= ==================================================================
file                      read for
========================= ==================================================================
``dsc_lane.func.sdc``     the lane's functional mode: synthesis, layout and sign-off
``dsc_lane.shift.sdc``    the lane's scan shift mode at sign-off
``dsc_lane.views.sdc``    the lane's Liberty views, which the top reads
``dsc_top.func.sdc``      the top's functional mode: synthesis, layout and sign-off
``dsc_top.shift.sdc``     the top's scan shift mode at sign-off
``dsc_top.views.sdc``     the top's Liberty views, handed to the chip
========================= ==================================================================

Clocks
------

================ =========== ============ ============ ============== =============
clock            port        func period  shift period setup uncert.  hold uncert.
================ =========== ============ ============ ============== =============
``clk``          ``clk``     714          10,000       21             8
``reg_clk``      ``reg_clk`` 5,000        10,000       150            150
================ =========== ============ ============ ============== =============

The lane has ``clk`` alone. No latency or transition is set on either clock. The layout propagates the clocks once the tree is built, and sign-off times them propagated.

``scan_en`` is held at 0 by case analysis in the functional mode and at 1 in the shift mode. In function the two clocks have no phase relation. In shift both run at 100 MHz in phase, as the tester drives them (doc/integration.rst, Scan), and the shift files time every path between them as a path within one clock, with 1,000 ps of uncertainty between the clocks for the skew between the tester's two clock pins.

Drivers, loads and derates
--------------------------

Every input, the clock ports included, is driven by ``BUFx4_ASAP7_75t_R``. Every port carries 4 fF, and the ``fo_`` ports of the top carry 8 fF. Cell and net delays are derated by 0.95 early and 1.05 late. The SRAMs (``fakeram7_128x64`` in the lane, ``fakeram7_256x32`` in the top) have a typical view only, so their cell delays are derated by 0.90 early and 1.10 late on their library cells.

Port budgets
------------

Every port delay counts from the mean clock arrival at the registers. Each file sources ``/opt/signoff/sdc.tcl`` after the clocks, case analysis, loads and derates, and takes the clock words of every delay from ``at_mean_arrival``. Before the clock tree these are ``-clock CLOCK``. After it they add ``-reference_pin`` at the register nearest the mean, so the layout must read the file again after clock tree synthesis with ``clock_tree_built`` set to 1. The register is chosen from the arrivals as they stand when the file is read, so every stage after the tree reads it only once the wires it times with are estimated or extracted, and reads or estimates the parasitics again afterwards for the port loads. Read ahead of the parasitics, the reference moved the worst input paths of the routed top by up to 5.7 ps (runs/timing-correlation-01.rst). Every minimum delay is 0.

The top's budgets are those of the limits:

=================================================== ========= =========== ========== ===========
ports                                               direction clock       func       shift
=================================================== ========= =========== ========== ===========
``bf_tvalid bf_tdata bf_tlast bf_tuser``            input     ``clk``     285        3,000
``bf_tready``                                       output    ``clk``     285        3,000
``fo_tready``                                       input     ``clk``     357        3,000
``fo_tvalid fo_tdata fo_tkeep fo_tuser fo_tlast``   output    ``clk``     357        3,000
``reg_req reg_we reg_addr reg_wdata``               input     ``reg_clk`` 2,250      3,000
``reg_ack reg_rdata``                               output    ``reg_clk`` 2,250      3,000
``scan_en scan_in``                                 input     ``clk``     215        3,000
``scan_out``                                        output    ``clk``     215        3,000
``rst_n``                                           input     ``clk``     0          0
``reg_rst_n``                                       input     ``reg_clk`` 0          0
=================================================== ========= =========== ========== ===========

The scan ports take 30% of the period, 214.2 ps in function, rounded up to 215, and 3,000 ps in shift. The resets have a delay of 0 only so that every input has one. Their paths are bounded by the exceptions below.

The lane has no locked budgets. Every lane port is registered inside the lane, and the top registers it again in the spine, so a boundary path runs from register to register. Each side keeps 40% of the period and the wire across the boundary takes the remaining 20%, so each side sees 60% of the period outside it. Every lane port except ``clk`` therefore has a maximum input or output delay of 60% of the period, 429 ps in function (428.4 rounded up) and 6,000 ps in shift. Inside the lane this leaves 714 - 429 - 21 = 264 ps from a pin to its register or from a register to its pin. ``lane_id`` is tied at the top and is timed like the other ports, which costs nothing because it is registered.

Exceptions
----------

Every exception is in the top's files. The lane's files have none but the case analysis on ``scan_en``. There is no false path on whole clocks, no clock group and no multicycle path.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - exception
     - reason
   * - ``set_case_analysis 0 [get_ports scan_en]`` (func), ``1`` (shift)
     - The test controller holds the scan enable in each mode.
   * - ``set_max_delay 714 -ignore_clock_latency`` from ``reg_clk`` to ``clk`` (func)
     - ``reg_clk`` and ``clk`` have no phase relation. The request enters a ``dsc_sync`` synchronizer, and the address and data that it qualifies are held stable, so the path needs only a bound of one core period (the limit ``max_delay_ns``).
   * - ``set_max_delay 714 -ignore_clock_latency`` from ``clk`` to ``reg_clk`` (func)
     - The same holds for the return level and the read data.
   * - ``set_false_path -hold`` from ``reg_clk`` to ``clk`` and from ``clk`` to ``reg_clk`` (func)
     - Hold has no meaning between clocks without a phase relation. The synchronizer resolves the sampling.
   * - ``set_false_path -hold`` from ``reg_clk`` to the ``D`` pins of ``u_reg_block.u_request_sync.stage1``, ``access_write``, ``access_word`` and ``access_data``, and from ``clk`` to those of ``u_reg_port.u_done_sync.stage1`` and ``reg_rdata`` (shift)
     - These are the receiving registers of the functional crossings (the synchronizers' first stages and the registers that a synchronized level qualifies). A synchronizer is on no chain, and a qualified register takes its scan input while ``scan_en`` is 1, so no shift data cross on these pins. Their scan inputs keep their hold checks.
   * - ``set_max_delay 714 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]``
     - The resets assert asynchronously and reach only the ``dsc_reset_sync`` flops, whose release is synchronous to their own clock.
   * - ``set_false_path -hold -from [get_ports {rst_n reg_rst_n}]``
     - An asynchronous assertion has no removal requirement, and the synchronizer retimes the release.

Chain 55 passes from ``clk`` flops to the 129 ``reg_clk`` flops of the register port and back through two lockup latches (doc/scan.rst). The shift files time these hand-offs for setup and hold like any path within one clock. Each latch holds the data of the launching clock for half a period, which left at least 3.5 ns of setup and 4.0 ns of hold on each hand-off at SS and FF in the final timing of the layout, the 1,000 ps between the clocks included.

Timing views
------------

The views files are the functional constraints less two things. They have no driving cell, because the view would count the clock port's driver into every arc (25 ps on ASAP7) and the reader drives the pin itself. ``scan_en`` is left free, so that the views keep the scan arcs that the top's shift mode needs. Each view is written in a session of its own for one corner.

The views files keep the derates of the functional files, SRAMs included. The timer puts them only into the setup and hold arcs of a view, where they stand for the block's own tree and paths as flat timing derates them. Clock-to-output and clock tree arcs come out nominal, and the reader's own derates act on them as on any cell, so the block's variation is counted once (doc/integration.rst, Timing models).

Known limits
------------

The router's timer times an output delay with ``-reference_pin`` against the reference register's early arrival for setup, with reconvergence credit, and its late arrival for hold, where sign-off's OpenSTA takes the late arrival for setup and the early one for hold, without credit. Output ports read 24 to 35 ps worse in the flow's final timing than at sign-off for this reason (runs/timing-correlation-01.rst). The final timing therefore reads the constraints through ``flow/output_reference.tcl``, which gives each such output delay to the router's timer as a plain number, counted from the arrival that sign-off takes at the same register. The stages before it still see the constraints as written, so their repairs keep the outputs 24 to 35 ps pessimistic. With the change the flow's final timing agreed with sign-off within 0.4 ps on the ten worst endpoints and the ten worst output ports of each side, mode and corner at both levels (runs/timing-correlation-02.rst).

OpenSTA passes no rising edge through an ICG cell whose ``SE`` or ``ENA`` is held at 1. In a session of the team's own, the shift files therefore leave the registers behind every ``dsc_clock_gate`` unclocked, and ``check_setup`` lists their paths as unconstrained (seen on a trial netlist and again on the routed top). Sign-off times these registers, and so does the router's timer, whose shift-mode final timing lists no unconstrained endpoint.

Libraries
---------

The constraints are read with the approved cell library that ``scripts/cut_library.py`` builds in ``build/kit`` from the platform's NLDM Liberty and cell LEF files, for the R, L and SL flavours at SS, TT and FF. It removes fractional-drive cells (a drive written with ``p``), AND-OR-INVERT and OR-AND-INVERT gates of three or more input groups, and every SLVT flip-flop, latch and clock gate. The physical-only cells stay, ``FILLERxp5`` among them, because they have no drive and the one-site filler is needed to fill the rows. The SLVT sequential files keep no cell and are not written. The multi-bit ``DFFHQN*_FAKE`` libraries and the SRAM-flavour cells are left out, because the flow uses neither. The SRAM views are copied unchanged. The RVT FF file named ``211120`` in the platform is a link to the library of 250407, and is copied as it is.

``build/kit/approved.txt`` lists the approved cells, and ``scripts/check_approved.py`` holds a netlist, DEF or GDS to it. SRAMs, the hardened ``dsc_lane`` and the physical-only cells (``TAPCELL*``, ``FILLER*``, ``DECAP*``) are allowed by rule.

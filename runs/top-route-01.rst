Top level: clock tree, routing and GDS
======================================

The top was taken through its clock tree, hold repair at the fast corner, global and detailed routing, a hold ECO on the routed wires, fill and its final checks, against the views of the signed-off lane (lane-signoff-01), with the RTL and flow of commit 2cf16dc. Its GDS holds the six lanes merged from the lane's own GDS. The layout picture is runs/dsc_top_final.png.

First tree: reset and scan paths
--------------------------------

The first tree met setup inside the top but missed two kinds of port path at the slow corner, with the placement's wire estimate::

   rst_n -> u_reset_control.u_port_reset_sync.stage2/RESETN   recovery   -50.7 ps
   scan_in[22] -> u_lane2/scan_in[6]                          setup     -102.9 ps

The resets had their input delay from the registers' mean clock arrival (564 ps), while their bound of 714 ps ignores clock latency, so the whole insertion delay was lost to the bound. The resets now take their delay from the clock's edge at its source. The scan ports stand on the south edge, and lane 2's scan pins are about 350 um away across the spine: ten repeaters took 350 ps of the cycle, and inside the lane the first flop of each chain lies behind about 125 ps of hold buffers. Each lane chain now passes a plain register on ``clk`` at the top on its way in and another on its way out (96 registers, left out of the scan swap), and the scan shift test counts them. With both changes the tree stage met setup with +16.2 ps.

Routing
-------

============================================ =================================================================
finding                                      fix
============================================ =================================================================
47 M8 and M9 spacing markers between the     straps of 1.6 um need 1.0 um over a long run; the pairs now stand
VDD and VSS straps                           1.2 um apart
158 ps of clock slew at a table's clock pin  the tables' pins were hung on a register leaf 49 um away; one
                                             BUFx8 beside the tables now drives both
-15.3 ps of setup from ``bf_tuser`` to       the global route's estimate read 36 ps faster than the extracted
``u_splitter.ready`` after extraction        wires; setup repair at global route keeps a 30 ps margin
============================================ =================================================================

The lanes' clock pins are tapped at 282 to 293 ps and the top's registers sit at a mean of 575 ps, so the lanes' internal 290 ps brings their registers to the top's mean. Global routing ended with no overflow against full capacity. Hold took 611 buffers after the tree, 3,072 at the fast corner and 1,810 on the routed wires.

============================== ============ ============ ============
figure                         tree (SS)    global route final
============================== ============ ============ ============
setup slack, SS                +16.2 ps     +32.1 ps     +38.3 ps
hold slack (SS, then FF)                    -15.4 ps     +13.6 ps   
router markers                                           0
design area                                              207,874 um2
============================== ============ ============ ============

The global route stage reads hold at the slow corner, before the ECO at the fast one. Final setup at TT is +127.8 ps and at FF +171.3 ps. The SRAMs have typical views only, so paths through the tables are estimates.

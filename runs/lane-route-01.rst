Lane route: hold on routed wires and abutting macros
====================================================

The placed lane (3_place.odb with the scan chains stitched, 10,344 registers) was taken through the clock tree, hold repair at the fast corner, global and detailed routing and fill. The tree has 425 buffers, a latency of 297.5 to 310.8 ps and 13.2 ps of skew by the tree builder's estimate at the slow corner, and every SRAM clock pin lies within 7.6 ps of the registers' mean arrival. Global routing had no overflow against the layers' full capacity (34 gcell edges over the capacity less the 25% adjustment) and met setup by 15.7 ps after repair, so the run went on to detailed routing.

On the extracted wires the slow corner met setup by 19.1 ps, but hold failed at the typical and fast corners on the plan and beat port inputs::

   164.440  164.440   clock network delay (propagated)
     7.603  172.043 v plan_row[3] (in)
    22.583  194.627 v hold9017/Y (BUFx4_ASAP7_75t_R)
   192.321  192.321   clock network delay (propagated)
           -13.386   slack (VIOLATED)

The input delay counts from the reference register near the mean arrival, and the routed clock reaches these port registers about 28 ps later than its estimate did, so the 15 ps hold margin of the placed stage was not enough. A hold repair on the extracted wires at the fast corner, with an incremental route (eco.tcl, 1,058 buffers), brought every corner's hold above 11 ps and left setup unchanged.

The router left 28 M4 spacing markers, one at the lowest pin (rd_out[0], 0.048 um above the macro's edge) of every SRAM that sits on another one in its column::

   violation type: Metal Spacing
       srcs: net:_011606_ inst:u_buffer1.u_bank7_half0.u_macro
       bbox = (17.7760, 52.9440) - (17.8000, 52.9920) on Layer M4

The macros of a column abut, and their M4 obstruction covers the whole outline, so the pin lies 0.048 um from the wide obstruction below it, where the rule asks 0.072 um. No route can clear it. A scratch run of the same flow with the floorplan changed to leave one row (0.27 um) between the macros of a column routed with no marker and passed the final checks. The floorplan itself was not changed here.

The stitched netlist also holds six scan repeater cells whose output nets carry the cell's own name (``scan_repeater_0_0_0`` and five more), which the netlist reader of sign-off refuses. The final stage now renames such nets with a ``_net`` suffix.

========================== ============ ============ ========== =========== ==============
state                      setup SS     hold SS      hold TT    hold FF     router markers
========================== ============ ============ ========== =========== ==============
detailed route             +19.1 ps     +2.2 ps      -7.1 ps    -13.4 ps    28
routed hold repair         +19.1 ps     +32.7 ps     +21.0 ps   +11.9 ps    28
one row between macros     not timed    not timed    not timed  not timed   0
========================== ============ ============ ========== =========== ==============

The largest clock pin slew is 33.7 ps at the typical corner. The design area is 20,451 um2 (64% of the core). From the placed database to the filled one the stages took 19 s (tree), 4 s (fast-corner hold), 42 s (global and detailed route), 32 s (routed hold repair) and 22 s (fill, products and checks), and the GDS merge 77 s. The final check fails on the 28 markers, so the GDS, picture (runs/dsc_lane_route.png) and views of this run were made from the checked products by hand. The scratch run with the spaced macros was not timed at the other corners or signed off.

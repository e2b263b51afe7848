Lane placement: steering mux and setup repair
=============================================

The lane was placed three times on the designed floorplan (four macro columns, ports on the spine edge, 62% starting utilization), with scan flops swapped in, clock gates in the netlist, 5% OCV and the setup uncertainty of 21 ps, at the slow corner with ideal clocks.

Run 1 (commit 995ca7d) missed by 36.5 ps on one path, the beam pass's read of buffer 1 into its tap registers::

   239.800  239.800 v u_buffer1.u_bank0_half0.u_macro/rd_out[34] (fakeram7_128x64)
   139.847  379.647 v _055809_/Y (AO332x1_ASAP7_75t_R)
    81.236  529.504 v _074765_/Y (OR5x1_ASAP7_75t_SL)
    76.777  700.747 v _082421_/Y (OR4x1_ASAP7_75t_SL)
           -36.484   slack (VIOLATED)

The one-hot steering mux took both halves of buffer 1, 64 sources a tap bit, which mapped to five levels behind the SRAM's 240 ps clock-to-output (218 ps with the 10% derate of its typical-only view). The half is known for the whole row, so run 2 chooses it first with a register of its own and steers over 32 sources. The steering path then met, and the worst paths moved into the interpolators' first multiply stage and their sum stage (-49.9 ps, TNS -862 ps), which the placement had not repaired.

Run 3 (commit d2116d6) adds setup repair after global placement with a 10 ps margin. Every path met.

======== ========== ========== ============== =================================
run      WNS        TNS        area (um2)     worst path
======== ========== ========== ============== =================================
1        -0.036 ns  -0.036 ns  20,449         buffer 1 read and steering
2        -0.050 ns  -0.862 ns  20,105         interpolator multiply and sum
3        +0.024 ns  0          20,132         none failing
======== ========== ========== ============== =================================

Timing here is with ideal clocks and estimated wires. The clock tree, hold and the fast corner were not run at this stage. The layout picture of the placed lane is runs/dsc_lane_place.png.

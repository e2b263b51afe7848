First synthesis of both levels
==============================

Both levels were synthesized at full size on the approved cell list, slow corner, all three threshold flavours, with the core clock at 0.714 ns (RTL at commit 995ca7d, ``make build/dsc_lane/synth.v`` and the top with the lane as a black box).

============ ======= ========= ============= ============================
level        cells   registers estimated WNS estimate in the plan
============ ======= ========= ============= ============================
dsc_lane     51,165  10,644    -0.011 ns     50,000 cells
dsc_top      58,950  16,829    -0.116 ns     28,000 cells
============ ======= ========= ============= ============================

With SAMPLES_PER_CYCLE at 2 the lane lands within 2% of its estimate, so P stays at 2. The top is more than twice its estimate and 5% over the planned 56,000 cells that the sign-off size check multiplies by 1.5. Its registers are the six gather slices (5,862 flops), the output stage (4,034), the spine's column registers of the broadcast bus and the plans, and the merge chain. It was left as it is for this trial, because the size check allows 84,000.

The lane's worst estimated paths were the interpolators' sum stages and the range pass's window registers behind the input FIFO's read pointer. The top's were the ports behind the reset gating of ``bf_tready`` and ``fo_tvalid`` and the voxel total.

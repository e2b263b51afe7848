run,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
synth-01,995ca7d,dsc_lane,synthesis,-0.011,,,,,18683,51165 cells (10644 registers) by the synthesis estimate; P = 2
synth-01,995ca7d,dsc_top,synthesis,-0.116,-2.865,,,,9533,58950 cells (16829 registers); lane as a black box
lane-place-01,995ca7d,dsc_lane,placement,-0.036,-0.036,,,,20449,64-way steering mux behind the SRAM outputs
lane-place-02,3413485,dsc_lane,placement,-0.050,-0.862,,,,20105,half chosen first; interpolator and sum stages now worst
lane-place-03,d2116d6,dsc_lane,placement,0.024,0.000,,,,20132,setup repair at placement with a 10 ps margin
top-place-01,d2116d6,dsc_top,placement,-0.051,-0.257,,,,206771,voxel total product in one cycle
lane-route-01,cd7a2aa,dsc_lane,detailed route,0.019,0.000,-0.013,0,28,20362,fast-corner hold missed on routed wires and 28 M4 markers at abutting macros
synth-02,9c2bb6b,dsc_lane,synthesis,-0.012,,,,,18360,49091 cells (10389 registers); CI run
synth-02,9c2bb6b,dsc_top,synthesis,-0.017,,,,,9553,59156 cells (16870 registers); CI run
lane-place-04,9c2bb6b,dsc_lane,placement,0.023,0.000,,,,20133,scan chains stitched by location; CI run
top-place-02,9c2bb6b,dsc_top,placement,-0.036,-0.155,,,,206812,voxel total in two stages; scan stitched with 111 repeaters; CI run
mutants-01,9c2bb6b,dsc_top,mutants,,,,,,,22 of 30 and 11 of 20 caught; listed in signoff/pending
lane-place-05,8330589,dsc_lane,placement,0.013,0.000,,,,,range pass window slot from a one-hot pop count; twelve bench runs pass and the equivalence check proves the placed lane
lane-route-02,3c746c9,dsc_lane,sign-off,0.024,0.000,0.013,0,28,20451,whole sign-off FAIL on rtl structure routing electrical and record
lane-route-03,c0b5fad,dsc_lane,final,0.021,0.000,0.013,0,28,20472,port buffers and slew repair with scan_en free pass electrical
lane-route-04,fa8b437,dsc_lane,final,0.019,0.000,0.011,0,0,,one row between stacked macros; no router markers; rtl check passes on this RTL
lane-signoff-01,2cf16dc,dsc_lane,sign-off,0.020,0.000,0.009,0,0,20373,SIGNOFF PASS; port buffers kept from repair
top-route-01,2cf16dc,dsc_top,final,0.038,0.000,0.014,0,0,207874,reset input delay from the source; scan pipeline registers; M8 and M9 pairs 1.2 um apart; table clock buffer; 30 ps setup margin at global route
mutants-02,b08d726,dsc_top,mutants,,,,,,,26 of 30 and 14 of 20 caught
mutants-02,5bb983b,dsc_lane,mutants,,,,,,,28 of 30 and 18 of 20 caught
flat-timing-01,2cf16dc,dsc_top,flat timing,0.017,0.000,0.012,,,,top with six routed lanes flat at SS TT FF in both modes; PASS
top-signoff-01,2cf16dc,dsc_top,sign-off,0.043,0.000,0.013,0,2,207874,SIGNOFF FAIL on crossings (since listed) drc (2 M6 width markers) power and ir (locked limit names an SRAM inside the lanes)
lane-signoff-02,19bcfd1,dsc_lane,sign-off,0.020,0.000,0.013,0,0,,SIGNOFF PASS; FIFO storage gates; idle 5.8% of full load
top-signoff-02,d734f88,dsc_top,sign-off,0.001,0.000,0.012,0,0,,SIGNOFF OPEN on power and ir; M6 straps join M5 to M7 and DRC passes
flat-timing-02,d734f88,dsc_top,flat timing,0.006,0.000,0.013,,,,PASS in both modes at every corner; six routed lanes under the routed top
make-signoff-01,d734f88,both,make signoff,,,,,,,lane PASS and top OPEN; top idle power 26.8% fails; top drop estimate 1.85%
scan-capture-01,d734f88,both,scan,,,,,,,trace 56 of 56; capture 8 and 56 of 56 with six real lanes; top shift with six real lanes 56 of 56
top-ir-01,d734f88,dsc_top,power and ir,,,,,,,power 1249 mW passes; drop 7.02% VDD 6.01% VSS fails at the lanes' pin centres; with the lane's pins cut at its M5 straps 1.65% and 1.53%
timing-correlation-01,ce4a69b,dsc_top,final timing,0.002,,0.012,,,,working tree; final timing of the top-signoff-02 layout within 1.2 ps of sign-off on its 120 worst endpoints; the lane within 0.4 ps but for scan_out[1] at FF (17.8 ps)
handoff-01,ce4a69b,both,hand-off views,0.043,,0.013,,,,"make handoff passes; top model 15 to 35 ps optimistic on clk inputs against flat timing, outputs within 0.7 ps"
lane-ir-01,ce4a69b,dsc_lane,sign-off groups,0.030,0.000,0.010,0,0,,"M5 pairs at the row ends; drop 0.65% on both rails at the SRAMs; timing layout drc and goals only, working tree"
idle-power-01,ce4a69b,both,idle power,,,,,,,check-idle-power in 9.2 min; lane 5.8% and top 26.8% as in make-signoff-01; four-state simulator
lane-signoff-03,88dfacf,dsc_lane,sign-off,0.002,0.000,0.013,0,0,,FAIL on record alone (setup 2.2 ps against 20.1 recorded); cut supply pins and row-end straps; drop 0.65% on both rails
rtl-mutants-01,86853e0,dsc_top,mutants,,,,,,,working tree with the idle gates and port registers; 28 of 30 and 14 of 20; an earlier state left 13 of 20 (survivor 95)
tb-bench-01,ce4a69b,dsc_top,bench,,,,,,,working tree with the review runs; 12 runs pass in 17.6 s; zoom 11994 11988 11978 at steps 0.5 1.0 and the largest
tb-mutants-01,ce4a69b,dsc_top,mutants,,,,,,,working tree with the review runs on the frozen RTL; 26 of 30 and 16 of 20; 104 and 107 caught
tb-admission-01,ce4a69b,dsc_top,bench,,,,,,,admission run FAILS on the frozen RTL: volume 2 admitted while volume 0 of its parity is in flight
tb-admission-02,8c1f7bf,dsc_top,bench,,,,,,,admission run passes with admission by parity
tb-whole-volume-01,8c1f7bf,dsc_top,bench,,,,,,,one 256-cube: 1425811 cycles against 1409024 planned; digest equal to the model
ci-0200930,0200930,both,CI,,,,,,,26 of 28 in 54 min; capture_top and handoff_abstracts failed on the cut supply pins and a Liberty attribute without a semicolon
make-signoff-02,e5b5fcd,both,make signoff,0.002,0.000,0.013,0,0,,SIGNOFF PASS at both levels; every project check passes; top setup +19.6 ps hold +12.6 ps; drop 1.64% and 1.52%; idle 6.9%; flat +8.3 and +7.2 ps
ci-e5b5fcd,e5b5fcd,both,CI,,,,,,,28 of 28 in 52 min with an empty home folder
release-1.0,e5b5fcd,both,release,0.002,0.000,0.013,0,0,,signoff run --release PASS at both levels after make-signoff-02
ci-f13abad,f13abad,both,CI,,,,,,,18 of 28 failed from top_final on: a full disk on the build machine (md5sum: write error); no design fault
ci-a9682fc,a9682fc,both,CI,,,,,,,28 of 28 in 56 min with an empty home folder; free-space check at the start
lane-signoff-04,f7e91b1,dsc_lane,signoff,0.016,0.000,0.013,0,0,,SIGNOFF PASS; hold trim after the routed ECO removed 93 hold buffers; setup +15.6 ps from +2.2 ps
top-trim-01,18907c1,dsc_top,signoff,0.015,0.000,0.010,0,0,,SIGNOFF PASS against the trimmed lane; 12 output buffers for fo_tkeep; hold trim removed 2 buffers; drop 1.63% and 1.51%
ci-18907c1,18907c1,both,CI,,,,,,,28 of 28 in 57 min with an empty home folder; hold trim at both levels and the top's output buffers
timing-correlation-02,48ffb27,both,final timing,,,,,,,compare with sign-off on the routed lane and top of 18907c1: 240 endpoints a level within 0.2 and 0.4 ps with output ports included; 120 and 114 outside 3 ps before
handoff-02,18907c1,both,handoff,0.015,,0.010,,,,"models with the blocks' derates and the mean in their clock tree paths; top within 2.5 ps of flat timing, lane within 2.2 ps in hold but three plan inputs (9.4 ps, pending)"
lane-ports-01,899e6c6,dsc_lane,handoff,0.015,,0.013,,,,buffer behind every input at its pin; lane model within 0.8 ps of flat timing on every group and corner (from 9.4 ps on three plan inputs)
make-signoff-03,1fe2d0a,both,signoff,0.025,0.000,0.013,0,0,,"SIGNOFF PASS both levels with --record (lane +25.3/+14.2 ps, top +26.0/+12.6 ps); failed: flat timing hold -3.0 ps at fo_tdata[87], top drop estimate 2.208% VSS, top spare reach 26.4 um"
ci-1fe2d0a,1fe2d0a,both,CI,,,,,,,28 of 28 in 51 min with an empty home folder
flat-timing-03,b6345f8,dsc_top,flat timing,0.026,,0.013,,,,"reference register among the top's own registers; PASS on the layouts of make-signoff-03, from -3.0 ps hold at fo_tdata[87]"
ci-cbc3d8d,cbc3d8d,both,CI,,,,,,,28 of 28 in 45 min with an empty home folder
top-fixes-01,95bd457,dsc_top,final timing,0.028,,0.013,,,,"row-end M5 pairs beside the tables, spare sites on free rows, kept hold buffers moved onto the short path; drop estimate 1.868% VDD and 1.773% VSS, spares 138 clusters within 21.8 um"
make-signoff-04,95bd457,both,sign-off,0.0241,,0.0126,,0,,"make signoff --record in the clone of make-signoff-03 at 95bd457: SIGNOFF PASS both levels (lane +24.1/+13.5 ps, top +28.5/+12.6 ps), every project check passed; compare-timing-top 3.8 ps on reg_clk outputs at FF (reference register chosen differently by the two timers)"
release-1.1,7caecbc,both,sign-off,0.0241,,0.0126,,0,,"plain make signoff of a fresh clone of 7caecbc: SIGNOFF PASS both levels with record (25 and 26 figures equal), every project check passed; then signoff run --release at both levels"
ci-685c045,685c045,both,CI,,,,,,,28 of 28 in 47 min with an empty home folder, after the release run
eco-1.2,be21dd1,dsc_top_eco,final timing,0.028,,0.013,,0,,"revision 1.2 as a metal-only change of the release 1.1 top: 18 spares, 44 nets rerouted with every other net held, no cell changed; worst patch path +58.0 ps setup at SS and +54.9 ps hold at FF; only M1 to M7 and V1 to V6 changed"
make-signoff-05,be21dd1,both,sign-off,0.0241,,0.0126,,0,,"make signoff --record: SIGNOFF PASS dsc_lane and dsc_top_eco (frozen, goals, faults, equiv, rtl passing; top +28.5/+12.6 ps), every project check passed; record commit 35eb80e"
ci-be21dd1,be21dd1,both,CI,,,,,,,"32 of 32 in 79 min with an empty home folder, beside make-signoff-05"
release-1.2-a,35eb80e,both,sign-off,,,,,,,"plain make signoff of a fresh clone of 35eb80e: lane SIGNOFF PASS, the change's sign-off found no patched sources or synthesis (make did not build them in an empty folder); stopped, mended in d7132c0"
release-1.2-b,d7132c0,both,sign-off,0.0241,,0.0126,,0,,"plain make signoff of a fresh clone of d7132c0: SIGNOFF PASS dsc_lane and dsc_top_eco with record, every project check passed; signoff run --release not yet run"
ci-50de168,50de168,both,CI,,,,,,,"32 of 32 in 80 min with an empty home folder, beside the fresh-clone run of d7132c0"
top-reset-01,d7f1eb6,dsc_top,final timing,0.0205,,-0.0475,,0,,"first layout of the top from revision 1.2 with the core-reset hold-off (RTL of d7f1eb6), its shift file without the cross-clock bounds and hold cuts: -47.5 ps hold at SS into the D pins of the qualified crossing registers, which take their scan input in shift; hold cut into the crossings' receivers only"
make-signoff-06,e6c80de,both,sign-off,0.0205,,0.0131,,0,12729,"make signoff --record, new top layout: SIGNOFF PASS dsc_lane and dsc_top (faults 3 of 3), every project check passed; top +20.5/+13.1 ps, chain 55 hand-offs at least 3.5 ns setup and 4.0 ns hold in shift"
ci-f0357e5,f0357e5,both,CI,,,,,,,"28 of 28 in 50 min with an empty home folder, beside the fresh-clone make signoff of f0357e5"
release-1.3-a,f0357e5,both,sign-off,0.0205,,0.0131,,0,,"plain make signoff of a fresh clone of f0357e5: SIGNOFF PASS dsc_lane and dsc_top with record, every project check passed, final DEFs equal to make-signoff-06; signoff run --release passed for dsc_top, not run for dsc_lane"

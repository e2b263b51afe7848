Bridle-DSC verification plan
============================

The block is verified by one self-checking top-level testbench (``dsc_tb``), written from the specification and the interface tables, and by a bit-exact reference model in Python. The testbench holds its own model of the output values, drives the ports only, and checks every write. The Python model computes the same volumes independently, and the digests of the two are compared by a script of the project.

Test data
---------

Every input sample is a function of the run's seed ``s``, the volume number ``v`` (0 for the first volume of the run), the elevation line ``e``, the beam ``b`` and the sample index ``n``. With every operation on unsigned 32-bit numbers, wrapping:

* ``h = s * 0x9E3779B1 + v * 0x85EBCA77 + e * 0xC2B2AE3D + b * 0x27D4EB2F + n * 0x165667B1``
* ``h = h ^ (h >> 15)``, then ``h = h * 0x2C1B3C6D``, then ``h = h ^ (h >> 12)``
* the sample is ``h & 0xFFFF``, and a run may scale it down by a right shift that it states (so that smooth and small inputs are also covered).

The same line is sent again in every depth group, with the window of that group, so a sample never depends on the group.

The digest of a volume is the CRC-32 (the polynomial and conventions of zlib's ``crc32``) over the values of all voxels with ``x < X``, ``y < Y`` and ``z < Z`` in index order, each as two bytes, low byte first.

Checks in every run
-------------------

* Each write's voxels are compared with the testbench's model, by index and parity.
* Every voxel of a volume is written exactly once, and no voxel outside ``X``, ``Y``, ``Z`` is written.
* ``fo_tlast`` marks exactly the write that completes each volume, and the parity alternates by volume.
* ``fo_tkeep`` has equal bit pairs and the data of unwritten voxels are 0.
* Every write holds a run of voxels from voxel 0, and a write of fewer than 12 voxels ends at ``x = X - 1``. Lane shares and background runs are whole values of y, so only the end of a run leaves a word short.
* ``bf_tready`` stays low for four edges after a volume's first beat, because the planner reads the table words of the group's four rows after the capture before it can give the first group.
* No first beat is accepted while two volumes are in flight, nor while the volume two before it, which has the same parity, is in flight.
* Each write is filed under the oldest volume in flight with its parity, as the fabric would file it. A write that arrives while two volumes of its parity are in flight fails, because the fabric cannot tell them apart.
* AXI4-Stream rules on both streams: data stable while valid waits for ready.
* No output is unknown after reset, and ``reg_ack`` follows the four-phase handshake.
* A watchdog ends the run with a failure if no write is seen for 200,000 cycles.
* The run prints, for each volume, ``DIGEST <run> <volume> <crc32 hex>`` with the CRC-32 of the received values, a line ``VOLUME <run> <volume> X=.. Y=.. Z=.. NS=.. W=.. RANGE_START=0x.. RANGE_STEP=0x.. BACKGROUND=0x.. SEED=.. SHIFT=..`` and a line ``TABLE <run> <volume> <beam|elev> <z> 0x<word>`` for each table word used, so that the reference model can recompute the volume.

Throughput figures
------------------

``FIGURE voxels_per_kcycle N`` (workload run) and ``FIGURE zoom_voxels_per_kcycle N`` (zoomed-out run) give the voxels written per 1,000 cycles between the write that takes the volume's written count past 25% and the write that takes it past 75%. At that point of a full-sector volume every lane is in steady state, so the figure measures the sustained rate without fill and drain.

The half-rate bar holds for every zoomed-out geometry, so the zoom figure is taken at the most zoomed-out one that the tables accept, steps of 0x3FFF (7.9995 lines an output element). There only 8 of 256 values of y and x lie inside the sector, and the background writer carries 31 of every 32 voxels. The zoom run also gives the rates at steps of 0.5 and 1.0 (twice and four times the full sector's step).

================= =================== ============================ =================
steps             inside values of y  figure                       voxels per kcycle
================= =================== ============================ =================
0.5               128 of 256          ``zoom2_voxels_per_kcycle``  11,994
1.0               64 of 256           ``zoom4_voxels_per_kcycle``  11,988
0x3FFF (7.9995)   8 of 256            ``zoom_voxels_per_kcycle``   11,978
================= =================== ============================ =================

The rates come from run tb-bench (``signoff run signoff/dsc_top.toml --only lock,design,bench``, working tree on commit ce4a69b). All three stay within 0.2% of the full-sector rate, against a bar of 6,000.

Runs
----

============= ==========================================================================================
run           content
============= ==========================================================================================
workload      full sector, X = Y = 256, Z = 8, W = 3; prints the rate, then an idle window of 2,000 cycles for idle power (``FIGURE idle_start_ns`` and ``FIGURE idle_end_ns``)
zoom          zoomed out, X = Y = 256, one volume each at beam and elevation steps of 0.5, 1.0 and 0x3FFF; prints the three rates, the last as the zoom rate
zoom_in       elevation zoom-in: 256 values of y over four lines, and a beam zoom-in
pyramid       both fans of a pyramid from close to its apex (elevation and beam steps 63 / (z + 8) centred on the middle of the output, the steepest that the 8-line step bound allows), where shares of equal count in each row would need windows of more than 16 lines
back_to_back  three volumes without a gap, with the background value and range start changed during the first for the second; checks parity and ``fo_tlast`` on every write. The last write of the first volume is held back (``fo_tready`` low for it alone) until the second has sent its last beat, so the third volume's first beat is offered while two volumes are in flight
range_w5      128-cube view at range step 8.0 with W = 5 over 1,024 samples, whose last row lies just past the last sample (integer part 1,024, phase 9); its rate is printed against the input bound
registers     every register: reset values, legal and illegal writes, W1C, unmapped addresses, table rows 0, 1, 2, 4 to 128 and 255 (one for each address bit, so that no two rows alias), a table write and a table read during a volume
stalls        random ``bf_tvalid`` gaps and random ``fo_tready`` backpressure, including long stops
malformed     garbage beats before a volume, a spurious ``bf_tuser``, an early and a missing ``bf_tlast``; the volume is still right and ERROR.FRAME is set
resets        each reset alone in mid-traffic and both together, at the minimum length, from a random state, with an access in the first cycle after each reset ends, the register reset in each cycle of a register transfer, the core reset at each of 42 clock edges of a register write, a core reset of 16 clock cycles at each clock offset from ``reg_req`` rising to four offsets after ``reg_ack`` rises, over a write and a read of WIDTH (``reg_ack`` must not rise while ``rst_n`` is low, the write must be in force and the read must return the reset value, unless the acknowledgement came first), and 17 core resets one cycle apart across a lane 5 word that runs from one value of y into the next, each followed by a volume whose lane 5 share would continue that word
background    back-to-back volumes of a pyramid whose inside count grows from a few values of y to all, so that the background writer carries half of the writes, then a volume of 16 rows with half of y inside, in which the lanes fill the merge chain and the writer falls more than eight rows behind the planner; prints that distance
limits        the smallest sizes (X = 2, Y = 1) at the widest steps, zero steps, a group with no inside value, and a volume of X = 2, Y = 256 and Z = 36 whose depth groups alternate between every value of y on line 0 (every window base -1) and rows from line 30 outward (no base negative)
============= ==========================================================================================

The twelve runs take 17.6 s together in the sign-off command's Verilator build (limit 40 s) in run tb-bench, of which limits takes 3.7 s, resets 3.5 s, zoom 2.8 s and background 2.5 s. The sign-off command runs four at a time, so the single times vary with the load. The sign-off command allows twelve runs, so the runs below are make targets of the project, outside CI.

============= ============================= ==================================================================================
run           target                        content
============= ============================= ==================================================================================
admission     ``make bench-admission``      three volumes of Z = 4 on one set of tables; the second (every y inside, lane 5 with few writes and a late window) completes before the first (most of y left to the background writer), and the third is offered right after the second's last beat
whole_volume  ``make bench-whole-volume``   one 256-cube, full sector, W = 3, input as fast as ``bf_tready`` allows; the digest is compared with the reference model, and the cycles with fill and drain are printed against the plan
writer_lag    ``make bench-writer-lag``     a volume of X = Y = Z = 256 and then one of Z = 16 without a gap, with more than half of the voxels background, in which lane 1 runs ahead of lane 0 while the row counts pass 256; fails when the background writer trails the lanes by more than six rows, and the digests are compared with the reference model
============= ============================= ==================================================================================

Admission by parity
~~~~~~~~~~~~~~~~~~~

The admission run failed on the frozen design (run tb-admission, ``make bench-admission`` on the working tree of commit ce4a69b, Verilator)::

   MISMATCH t=20552.847 ns cycle 28786: volume 2 admitted while volume 0 of the same parity is in flight
   MISMATCH t=20552.847 ns cycle 28786: write at index 0x01b91c with parity 0 while volumes 0 and 2 of that parity are in flight
   MISMATCH t=22886.199 ns cycle 32054: volume 0 voxel index 0x000000 written twice

Volume 1 has no background and completes first, at cycle 28,784 (a print of every write, added to an earlier build of the same run and not kept, showed the background writer on row 1 of volume 0 then). The block then admits volume 2, because it counts one volume in flight. Volume 2 carries parity 0, as volume 0 does, and its writes reach ``fo_`` from cycle 32,054, while volume 0 is still in flight. A fabric that files writes by parity puts them into volume 0, which is what the third line shows. The run stopped at 200 mismatches. Admission now waits for the volume of the same parity (commit 8c1f7bf), and the same run then passed (``make bench-admission`` on the working tree of that commit): volume 1 still completes 8,220 cycles before volume 0, and volume 2 waits for volume 0.

Whole volume
~~~~~~~~~~~~

One 256 x 256 x 256 volume (full sector, W = 3, range start 10.25 and step 3.9) in run tb-whole-volume (``make bench-whole-volume``, Verilator, working tree of commit 8c1f7bf, with the port registers and the admission by parity; the same run on the frozen RTL took 28 cycles more):

============================================= ==============
figure                                        value
============================================= ==============
cycles, first beat to ``fo_tlast``            1,425,811
planned (256 rows of 5,504 cycles)            1,409,024
fill, first beat to first write               5,429
drain, last beat to ``fo_tlast``              48,345
voxels per kcycle, 25% to 75%                 11,991
digest against the reference model            equal (575c9569)
time in the simulator                         22 s
============================================= ==============

The volume takes 1.2% more cycles than the plan, which counts neither fill nor drain.

Background writer lag
~~~~~~~~~~~~~~~~~~~~~

The merge head reserves every slot for the background writer while it is more than four rows behind the slowest lane (doc/plan.rst, Merge chain). Seen at the output, a row is finished by the lanes once every inside voxel of it has been written, and by the writer once every outside voxel has, counted from the start of the run. The writer_lag run fails when the second count trails the first by more than six rows. That is five rows and one more for a row that a lane can finish from its output queue while the reservation holds it.

Each group of four rows is built so that the lanes run unevenly. Its first row has 120 values of y inside over the whole elevation span, 20 for each lane, and sets the planner's six intervals. The next two rows lie in intervals 2 to 5 (start 21.2 lines, 30 values of y for each of lanes 2 to 5), and the last lies in interval 0 (60 values of y for lane 0). Lane 1 therefore has about a quarter of the work of the other lanes and runs several rows ahead of lane 0, and the writer has 134 to 196 values of y a row. The second volume keeps every lane busy while its count passes 256.

The run on the working tree (``make THREADS=4 bench-writer-lag``) and against top mutant 3 (the bench of build/signoff/mut3_draw/mutants/bench0, built again with this testbench and run with ``+test=writer_lag +signoff_mutant=3``) gave:

================================= ================= =========================
figure                            RTL               top mutant 3
================================= ================= =========================
``FIGURE writer_lag_rows``        4                 9
digests, volumes 0 and 1          e7ab6dcf 54fc3c22 e7ab6dcf 54fc3c22
verdict                           BENCH PASS        BENCH FAIL
================================= ================= =========================

The mutant gives lane 0 the borrow of lane 1's low byte. Once lane 1 has finished 256 rows since the reset and lane 0 has not, the head takes lane 0 for a lane that does not lead the writer and stops reserving, so the writer falls behind while the other lanes fill the slots::

   MISMATCH t=994869.393 ns cycle 1393374: background writer 7 rows behind the lanes (252 rows written by every lane, 245 by the writer)
   MISMATCH t=999525.387 ns cycle 1399895: background writer 9 rows behind the lanes (255 rows written by every lane, 246 by the writer)

The values are the same as on the RTL, so only the lag shows the mutant. The whole-volume run, a full sector with no background, gave the same digest and cycles with the mutant, Trial volumes of 256 rows followed by 16, not kept, in which lane 1 kept pace with lane 0 (equal shares, or lane 0 with one value of y more in each row), gave the same digests and cycles with and without the mutant. Lane 0, first in the merge chain, kept up with lane 1 there. The run takes 20 s on the RTL and 34 s on the mutant's bench, which is built at a lower optimization. ``make bench-writer-lag-bad`` runs the same volume on a merge head without the line that sets the reservation (tests/cases/writer_lag_no_reserve.txt), and the run must fail with the lag message.

Mutants
-------

The sign-off command draws mutants of the RTL (one bit of an operator, condition, constant or register, inverted or stuck, or a lost reset) and runs every bench against each. A mutant is caught when a run fails or hangs. The bars are 26 of 30 over all modules and 14 of 20 in control logic, at both levels. The top's draw is run against the twelve runs above, and the lane's against the same runs and the lane's own bench (``tests/unit/dsc_lane_tb.sv`` with three plusarg sets). A mutant can be repeated from ``mutants/runs/NUMBER.log.cmd`` in the output folder of its draw.

============ ============ ================ ==============================
draw         all (bar 26) control (bar 14) output folder
============ ============ ================ ==============================
top, before  22 of 30     11 of 20         build/h_mut/mut_top_before
top, after   26 of 30     14 of 20         build/h_mut/mut_top_after
top, sweeps  26 of 30     16 of 20         build/signoff/tb_mut
lane, before 27 of 30     18 of 20         build/h_mut/lane_mutants
lane, after  28 of 30     18 of 20         build/h_mut/lane_mutants_after
lane, sweeps 28 of 30     18 of 20         build/signoff/tb_lane_mut
============ ============ ================ ==============================

The draw of the top was run again on the working tree after commit 19bcfd1, with the register gates and the port registers (build/signoff/rtl_mut): 28 of 30 over all modules and 14 of 20 in control logic. Its survivors are top 2, 3, 92, 100, 101, 104, 105 and 107 of the table below. Top 21 and 30 are no longer drawn, and the enable of a gather slice's assembly gate stuck at 1 (top 9) was proved equivalent. An earlier state of the change left top 95 alive, because the top's port ready repeated the wait for the first group beside the splitter's own ``ready_next``; the port ready now follows ``ready_next``, and the malformed run catches it.

The whole ``make signoff`` of commit e5b5fcd (run make-signoff-02), with the review runs, the register gates, the port registers and admission by parity, drew again at both levels. The top caught 28 of 30 over all modules and 17 of 20 in control logic, with survivors top 2, 3, 100, 101 and 105; the command set top 92 aside by its own rule (it changes only a memory's idle pins, unused reads, the order of words or scan mode) and redrew it. The lane caught 28 of 30 and 18 of 20, with survivors lane 13, 25, 90 and 98. Mutant numbers belong to each draw, so the same change can carry another number in another run.

Revision 1.2 of the register map (``STATUS`` bit 3 ``ERROR_ANY`` and ``ID`` 0x4453_4302) is checked by the ``registers`` run after each error that the ports can cause, after partial and full clears and against a new error in the cycle of a clear, and the ``resets`` run expects it after a core reset. Three faults of ``signoff/dsc_top.toml`` must fail their run: ``ERROR_ANY`` stuck at 0 and ``ERROR_ANY`` without ADDRESS fail ``registers``, and a register port that finishes an access during a core reset fails ``resets``. The draw of make-signoff-06, on the top laid out from that RTL with the register port's hold-off, caught 29 of 30 over all modules and 16 of 20 in control logic. Its survivors are 2 (the merge head's ``lead_low`` index, top 3 of the table below) and 92, 100, 101 and 105, and it proved 8, 91 and 99 equivalent. Control mutant 92 was set aside by the command's own rule in release 1.1's run and counted as a survivor in make-signoff-05 and in make-signoff-06, the latter on an otherwise idle machine; its reason stands in the table below. The register block no longer waits after a core reset, so the survivor that shortened that wait is gone.

Each check below was seen to fail on the mutant that it answers.

==================================================== ======================================= ==========================
mutant                                               change at the ports                     caught by
==================================================== ======================================= ==========================
top 8, gather slice 5 closes a word after every pair words of one pair from lane 5           packing check
top 3, merge head uses the neighbour lane's low byte writer not reserved, 9 rows behind      writer_lag (``make bench-writer-lag``)
top 14, lane 1 plan queue reads row bit 5 as 0       rows 32 to 35 written over rows 0 to 3  limits (Z = 36)
top 25, elevation table address bit 7 stuck at 1     rows z and z + 128 alias                registers (row walk)
top 28, splitter window sign loaded every cycle      next group's window used during a group limits (alternating bases)
top 94, admission sees a closing volume as open      third volume admitted beside two        back_to_back (held write)
top 95, no wait for the first group                  bf_tready high after a first beat       first-group check
top 104, planner overwrites a queued row record      the volume never completes              background (writer 12 rows behind), watchdog
top 106, lane 1 beam pass valid stuck at 1           stray buffer 2 writes at X = 2          limits (X = 2, Y = 256)
top 107, gather slice 5 word state not reset         stale voxels of a cut word written      resets (lane 5 word cuts)
lane 12, range pass sample count 4 too high          a row at integer part NS not background lane bench (seed 1)
==================================================== ======================================= ==========================

The survivors that stay are listed with the reason why no run shows them. None was proved equivalent by the sign-off command. Top 3 is caught only by the writer_lag run, which the sign-off command's draw does not run, so the draw still counts it as a survivor. A draw of the top on the working tree before the run was added (build/signoff/mut3_draw, ``signoff run signoff/dsc_top.toml --only mutants -j 4``, 895 s) caught 28 of 30 over all modules and 17 of 20 in control logic, with survivors top 2, 3, 100, 101 and 105, and drew top 3 as the same change (``rtl/dsc_merge_head.sv:82``, bit 0 of the index of ``lead_low[l]`` for lane 0).

==================================================== ============================================================================================================================================================================================================================
survivor                                             reason
==================================================== ============================================================================================================================================================================================================================
top 21, lane 0 root gate test enable inverted        The gate is forced on in functional mode. Only power changes.
top 30, lane 3 range pass write enable not reset     The enable is recomputed every cycle from registers that the reset clears, so it falls within two cycles of a reset of at least 16. A write in those cycles lands in a buffer 1 half that the reset has marked empty.
top 92, spine data registers load every cycle        Data of a cycle without a valid beat are never used by a lane. Only power changes.
top 100, lane 4 range pass clock enable stuck on     Only power changes.
top 101, splitter route register not reset           The credit counters are full during a reset, so the pending beat is sent and the register cleared in its first cycle, while the broadcast valid is held low by its own reset. No beat reaches a lane.
top 105, lane 90, range pass flag loads every cycle  The background flag is read only in the cycle after a select, and it holds the same value then.
lane 13, plan queue range start slot bit 1 stuck     The range pass reads the range start only from a group's first plan, which always lies in slot 0 or 4 because plans come four a group and the reset clears the pointer.
lane 25, beam pass keeps line -1 of a window         The pass fills buffer 2 line 0 for volume line -1, which the elevation pass never reads (it takes the background there). Only X / 2 cycles a row are lost.
lane 98, beam pass read valid not reset              It follows the issue valid, which the reset clears, one cycle later, so it is low after the first two cycles of a reset.
==================================================== ============================================================================================================================================================================================================================

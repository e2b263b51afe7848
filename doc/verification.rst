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
* AXI4-Stream rules on both streams: data stable while valid waits for ready.
* No output is unknown after reset, and ``reg_ack`` follows the four-phase handshake.
* A watchdog ends the run with a failure if no write is seen for 200,000 cycles.
* The run prints, for each volume, ``DIGEST <run> <volume> <crc32 hex>`` with the CRC-32 of the received values, a line ``VOLUME <run> <volume> X=.. Y=.. Z=.. NS=.. W=.. RANGE_START=0x.. RANGE_STEP=0x.. BACKGROUND=0x.. SEED=.. SHIFT=..`` and a line ``TABLE <run> <volume> <beam|elev> <z> 0x<word>`` for each table word used, so that the reference model can recompute the volume.

Throughput figures
------------------

``FIGURE voxels_per_kcycle N`` (workload run) and ``FIGURE zoom_voxels_per_kcycle N`` (zoomed-out run) give the voxels written per 1,000 cycles between the write that takes the volume's written count past 25% and the write that takes it past 75%. At that point of a full-sector volume every lane is in steady state, so the figure measures the sustained rate without fill and drain.

Runs
----

============= ==========================================================================================
run           content
============= ==========================================================================================
workload      full sector, X = Y = 256, Z = 8, W = 3; prints the rate, then an idle window of 2,000 cycles for idle power (``FIGURE idle_start_ns`` and ``FIGURE idle_end_ns``)
zoom          zoomed out: beam and elevation steps of 0.5, so half of each axis is outside the sector; prints the zoom rate
zoom_in       elevation zoom-in: 256 values of y over four lines, and a beam zoom-in
pyramid       both fans of a pyramid from close to its apex (elevation and beam steps 63 / (z + 8) centred on the middle of the output, the steepest that the 8-line step bound allows), where shares of equal count in each row would need windows of more than 16 lines
back_to_back  three volumes without a gap, with the background value and range start changed during the first for the second; checks parity and ``fo_tlast`` on every write
range_w5      128-cube view at range step 8.0 with W = 5 over 1,024 samples; its rate is printed against the input bound
registers     every register: reset values, legal and illegal writes, W1C, unmapped addresses, a table write and a table read during a volume
stalls        random ``bf_tvalid`` gaps and random ``fo_tready`` backpressure, including long stops
malformed     garbage beats before a volume, a spurious ``bf_tuser``, an early and a missing ``bf_tlast``; the volume is still right and ERROR.FRAME is set
resets        each reset alone in mid-traffic and both together, at the minimum length, from a random state, with an access in the first cycle after each reset ends, and the register reset in each cycle of a register transfer
background    back-to-back volumes of a pyramid whose inside count grows from a few values of y to all, so that the background writer carries half of the writes
============= ==========================================================================================

Bridle-DSC reference model
==========================

The reference model is a bit-exact Python description of the output of ``dsc_top``, written from the specification, the interface tables and the verification plan. It computes the voxels of a volume from the configuration, the two geometry tables and the test data, and it predicts the slab planner's data and the words that reach ``fo_``. It needs Python 3.11 and numpy. The library is ``model/dsc_model.py``, and the same file is the command line.

What the model computes
-----------------------

The coefficient table follows the formulas of the specification, with ``rnd`` rounding half away from zero. The table holds 32 phases of four signed 12-bit numbers, each phase summing to 1,024. Note that it is not mirror-symmetric at odd phases, because ``c_1`` takes the rounding residue and ``c_2`` does not (phase 1 is (-15, 1021, 18, 0) while phase 31 is (0, 17, 1022, -15)).

The voxel values are computed in three passes over numpy arrays, with every product and sum in 64-bit integers. The range pass takes the samples of the delivered window only (beats ``w`` to ``w + W - 1`` of each line), and a tap outside the window or outside 0 to NS - 1 reads the background value. The beam and elevation passes take taps outside 0 to 63 as background, and every pass gives the background value itself where the integer part of the position lies outside its data. A value of y whose elevation position lies outside lines 0 to 63 is background. A second, scalar path computes one voxel at a time from the sample formula and is used only to check the array passes.

The planner data are computed from the tables alone, without the passes. For every group the model gives the inside run of each row, ``q_lo``, ``q_hi``, the bounds ``B_0`` to ``B_6``, the six window bases and the share (first value of y and count) of every lane in every row. An empty share is given as first 0, count 0. The window check takes the lowest and highest tap line of each share and reports any that falls outside lines ``base_l`` to ``base_l + 15``.

The output words are predicted per source. A lane's words follow its pairs in the order row, share y, x, and close at six pairs, at a pair whose index does not continue the word, and at the share's last pair. With X = 256 a word therefore runs on from one value of y to the next within a share. The background writer's words cover, row by row, the values of y below ``y_lo(z)`` and above ``y_hi(z)`` (every y of a row without inside values), as runs of consecutive index cut into words of 12 voxels from the start of each run. The model cuts them as the specification does (section Background writer). A background word never crosses from one row z to the next.

The order between sources is free, so the model does not predict which word carries ``fo_tlast``. That word must be the last word of one of the seven sources, and the model lists those seven candidates. Given a transferred sequence of words, it also finds the word that completes the volume's count for its parity.

The digest is the CRC-32 of zlib over the voxels with ``x < X``, ``y < Y`` and ``z < Z`` in index order, two bytes a voxel, low byte first.

Running the model
-----------------

=========================================== ===================================================================
command                                     output
=========================================== ===================================================================
``python3 model/dsc_model.py table``        the coefficient table, one phase a row (``--hex`` for 12-bit codes)
``python3 model/dsc_model.py widths``       the interval analysis of the datapath, positions and planner
``python3 model/dsc_model.py windows``      the bound of a share's tap lines against its window
``python3 model/dsc_model.py plan``         the planner data of every group and the window check
``python3 model/dsc_model.py digest``       the ``DIGEST`` line of one volume
``python3 model/dsc_model.py words``        the words of each source and the last-word candidates
``python3 model/dsc_model.py emit``         ``VOLUME``, ``TABLE`` and ``DIGEST`` lines as a testbench prints them
``python3 tests/check_model.py LOG...``     the comparison of a testbench log with the model
``python3 tests/model_selftest.py``         the model's own tests
=========================================== ===================================================================

The volume commands take ``--geometry`` (``full``, ``half``, ``zoom_out``, ``zoom_in`` or ``pyramid``), ``--x``, ``--y``, ``--z``, ``--ns``, ``--w``, ``--range-start`` and ``--range-step`` (raw register values), ``--background``, ``--seed``, ``--shift``, ``--volume`` (the volume number of the run) and ``--run``. The full-sector geometry has start 0 and step 64 / X lines (0.25 at X = 256), the zoom-in geometry puts 256 values of y over four lines from line 30, and the pyramid has step 63 / (z + 5) centred on the middle of the axis. The first three pyramid rows would need steps of 12.6, 10.5 and 9.0 lines, beyond the largest Q3.11 step of 7.9995, so the model clamps them to 0x3FFF and centres them with the clamped step.

A full-sector volume of 256 x 256 x 8 is computed in 0.12 to 0.17 s and a 256-cube in 1.2 s, on this project's 15-core machine.

Digest comparison
-----------------

``tests/check_model.py`` reads the lines ``VOLUME``, ``TABLE`` and ``DIGEST`` of one or more logs, which may carry a prefix such as the simulator's. ``RANGE_START`` is the 17-bit register value, ``SHIFT`` the right shift of every generated sample, and the volume number of a line is the ``v`` of the test data. The script recomputes each volume that has a ``DIGEST`` line and exits with 1 on any of these:

* a digest that differs from the model's,
* a ``DIGEST`` without its ``VOLUME`` line or without a ``TABLE`` line for every row of both tables,
* a malformed or conflicting line, or an illegal configuration,
* no ``DIGEST`` line in the logs.

Each failure names the run and the volume. The last line gives the count of passed and failed volumes.

``tests/cases/model_good_digest.log`` is generated by the model::

    python3 model/dsc_model.py emit --run model_small --geometry pyramid --x 16 --y 12 --z 12 \
        --ns 40 --w 3 --range-start 0x20 --range-step 0x1a00 --background 0x1234 --seed 7 \
        --shift 2 --volumes 2

``tests/cases/model_bad_digest.log`` is the same log with the lowest bit of the first digest inverted. The script passes the first and fails the second on run ``model_small`` volume 0.

Width analysis
--------------

The ranges are found by interval analysis (Gort and Anderson, "Range and Bitmask Analysis for Hardware Optimization in High-Level Synthesis", section on range analysis) over all 32 phases and all 16-bit samples. Each sample feeds exactly one product, so the intervals of a phase are attained, and the ranges below are exact, not bounds. Bits are two's complement.

=========================== ============= ============ ===== =====
quantity                    min           max          needs holds
=========================== ============= ============ ===== =====
product ``c_0 s``           -4,980,660    0            24    28
product ``c_1 s``           0             67,107,840   27    28
product ``c_2 s``           0             66,976,770   27    28
product ``c_3 s``           -4,980,660    0            24    28
partial ``p_0 + p_1``       -4,980,660    67,107,840   27    30
partial ``p_2 + p_3``       -4,980,660    66,976,770   27    30
sum ``y``                   -8,388,480    75,496,320   28    30
``(y + 512) >>> 10``        -8,192        73,727       18    30
=========================== ============= ============ ===== =====

The sum reaches its extremes at phases 15 to 17, with taps (65535, 0, 0, 65535) for the minimum and (0, 65535, 65535, 0) for the maximum, so both ends of the saturation are used. The 28-bit products and the 30-bit sum hold every value. Without changing any voxel, the outer products could be cut to 24 bits, the inner ones to 27 bits and the sum to 28 bits. Nothing is trimmed in the RTL today.

Positions are analysed over the legal field ranges, for indices up to 255, and for index 256, the value that an accumulator reaches if it steps once past the last output.

==================================== ============== ============== ===== ==================== =========
accumulator                          min            max            needs lines                integer bits
==================================== ============== ============== ===== ==================== =========
beam or elevation, index 255         -4,194,304     8,371,937      24    -2048.0 to 4087.86   13
beam or elevation, index 256         -4,194,304     8,388,320      24    -2048.0 to 4095.86   13
range, z = 255                       -2,097,152     8,363,745      24    -1024.0 to 4083.86   13
range, z = 256                       -2,097,152     8,388,320      24    -1024.0 to 4095.86   13
range, step up to 0x7FFF             -2,097,152     10,452,705     25    -1024.0 to 5103.86   14
==================================== ============== ============== ===== ==================== =========

Every accumulator needs 13 integer bits (sign included) and all 11 fraction bits, so the 24-bit Q13.11 format is used in full and none of the three can be trimmed. The last row shows that the register block's refusal of a range step of 12.0 or more is what keeps the range position in 24 bits. A position far outside the data gives the background value, so a narrower accumulator would be possible only with a sticky out-of-range flag, which is a change of design rather than a trim.

In the planner, ``q_hi - q_lo`` and ``B_k`` lie in 0 to 131,071 (18 bits signed) and the product ``k (q_hi - q_lo)`` in 0 to 786,426 (21 bits signed).

Window check
------------

A share's positions lie in ``[B_l, B_(l+1)]``. Over every span ``q_hi - q_lo`` from 0 to 131,071, the widest interval between bounds is 21,846 (10.67 lines), so the integer part of a share's position is at most ``base_l + 12`` and its last tap line at most ``base_l + 14``. The window holds every tap of every legal table with one line to spare. The check also found no tap outside its window in 300 random groups of legal table words, nor in the full-sector, zoom and pyramid geometries.

On the pyramid geometry (X = Y = 256, 64 groups) the planner's windows need at most 15 lines. Shares cut by count within each row need 16 lines when the remainder is spread over the lanes, and 25 lines when every lane but the last takes the rounded-up count.

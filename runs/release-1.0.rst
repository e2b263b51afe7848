Release 1.0
===========

The release commit is e5b5fcd. A clean clone of it with an empty build folder ran ``make signoff`` once (run make-signoff-02, 1 h 53 min), and then ``signoff run --release`` at each level in the same clone, in which nothing was open::

   SIGNOFF PASS dsc_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dsc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The release runs took 15 and 37 minutes. Their ``record`` check compared every figure with runs/signoff.csv, which make-signoff-02 wrote, and passed (25 and 26 figures), so the README's table, taken from make-signoff-02, agrees with the release runs. The lock check is N/A in the clone, which does not stand beside the locked limits; the working tree of the same commit compared equal.

Every project check of ``make signoff`` passed (runs/make-signoff-02.rst gives each figure), and ``make handoff`` built and read back every view of both levels. Not run: the admission and whole-volume runs (make targets outside ``make signoff``), and a CI run after the release runs; CI on a clean clone of e5b5fcd passed 28 of 28 steps in 52 minutes before them.

Correction
----------

The record that the release bars compared with is not the one that commit e5b5fcd holds. Run make-signoff-02 was made with ``--record``, which wrote the figures of that build into runs/signoff.csv of the clone, and the release runs in the same clone compared with that file. The file was committed afterwards, in commit b38470c. The runs/signoff.csv of e5b5fcd predates make-signoff-02, so a plain ``make signoff`` of a fresh clone of e5b5fcd builds the same design but ends in SIGNOFF FAIL at both levels: ``record`` fails on the figures below, and the top's ``levels`` check fails behind the lane.

======================================== ================== ==================
figure                                   e5b5fcd            b38470c
======================================== ================== ==================
``dsc_lane`` setup slack                 0.020118 ns        0.002157 ns
``dsc_lane`` hold slack                  0.012871 ns        0.013061 ns
``dsc_lane`` cell area                   8,746.79 um2       8,763.83 um2
``dsc_lane`` power                       200.082 mW         199.75 mW
``dsc_lane`` wire length                 507,038 um         508,921 um
``dsc_top`` setup slack                  0.000894 ns        0.019573 ns
``dsc_top`` hold slack                   0.012436 ns        0.012602 ns
``dsc_top`` cell area                    12,088.3 um2       12,518.5 um2
``dsc_top`` synthesis cells              60,434             60,016
``dsc_top`` timed endpoints              72,438             73,824
``dsc_top`` wire length                  694,237 um         706,750 um
``dsc_top`` power                        (missing)          1,244.94 mW
bench figures, both levels               four differ,       ``bench_writer_behind_rows``,
                                         three missing      ``bench_zoom2_`` and ``bench_zoom4_voxels_per_kcycle`` added
======================================== ================== ==================

The design files of e5b5fcd and b38470c are equal, and make-signoff-02 gave SIGNOFF PASS at both levels on them with the figures of b38470c. Neither commit has passed a plain ``make signoff`` of a fresh clone: e5b5fcd fails ``record`` as above, and b38470c has not been run so.

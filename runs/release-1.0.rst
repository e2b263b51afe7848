Release 1.0
===========

The release commit is e5b5fcd. A clean clone of it with an empty build folder ran ``make signoff`` once (run make-signoff-02, 1 h 53 min), and then ``signoff run --release`` at each level in the same clone, in which nothing was open::

   SIGNOFF PASS dsc_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dsc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The release runs took 15 and 37 minutes. Their ``record`` check compared every figure with runs/signoff.csv, which make-signoff-02 wrote, and passed (25 and 26 figures), so the README's table, taken from make-signoff-02, agrees with the release runs. The lock check is N/A in the clone, which does not stand beside the locked limits; the working tree of the same commit compared equal.

Every project check of ``make signoff`` passed (runs/make-signoff-02.rst gives each figure), and ``make handoff`` built and read back every view of both levels. Not run: the admission and whole-volume runs (make targets outside ``make signoff``), and a CI run after the release runs; CI on a clean clone of e5b5fcd passed 28 of 28 steps in 52 minutes before them.

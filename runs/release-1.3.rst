Release 1.3
===========

Release 1.3 is to be made from commit f0357e5, whose runs/signoff.csv holds the record of make-signoff-06 (runs/make-signoff-06.rst). The release runs are a plain ``make signoff THREADS=8`` of a fresh clone of that commit with an empty build folder and an empty home folder, then ``signoff run --release`` for both levels in the same clone.

Plain sign-off of a fresh clone
-------------------------------

The plain ``make signoff THREADS=8`` of a fresh clone of f0357e5 ran from 04:08 to 06:16 (2 h 8 min), beside a CI run for its first 50 minutes and, from 05:36, beside the release run of the top below. Both final DEFs are equal byte for byte to those of make-signoff-06::

   SIGNOFF PASS dsc_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dsc_top: 30 passed; not applicable: lock, frozen, antenna, rebuilt

``record`` passed at both levels, 26 of 26 figures at the top, and ``faults`` passed 3 of 3. The lock check is N/A in a clone that does not stand beside the locked limits; ``signoff lock`` in the working tree gave LOCK PASS, with none of the three locked files changed. Every project check passed with the figures of make-signoff-06:

============================== ========================================================================= ==========
check                          figure                                                                    verdict
============================== ========================================================================= ==========
scan shift                     8 lane chains and 56 top chains, placed and final netlists                pass
chain trace and capture        both levels, final netlists                                               pass
reset simulation               both resets; the bad case fails                                           pass
SLVT share                     lane 15.43%, top 7.82%, against 35%                                       pass
idle power                     lane 5.7%, top 6.9% of full load                                          pass
drop of both levels            2.269% on VDD and 2.144% on VSS, against 3%                               pass
top drop estimate              1.874% VDD and 1.859% VSS, against 2.0%                                   pass
spare cells                    lane 0.99% within 23.0 um, top 1.23% within 18.4 um                       pass
flat timing                    setup +20.5 ps at SS, hold +13.1 ps at FF                                 pass
hand-off views                 every view written and read back, models within their limits              pass
============================== ========================================================================= ==========

Release runs
------------

``signoff run signoff/dsc_top.toml --release`` in the same clone, from 05:36 to 06:28 (52 minutes, beside the end of the plain run), passed with the release bars on::

   SIGNOFF PASS dsc_top: 30 passed; not applicable: lock, frozen, antenna, rebuilt

``record`` passed 26 of 26 and ``faults`` 3 of 3. ``signoff run signoff/dsc_lane.toml --release`` has not been run in this clone. The lane's layout and views are release 1.1's, whose lane passed its release run in runs/release-1.1.rst, but release 1.3 is made only once it passes here too, and until then release 1.1 stays the signed-off block.

Not run: the lane's release run, ``make bench-writer-lag``, ``make scan-top-lanes`` and ``make compare-timing-top-reference`` in the clone.

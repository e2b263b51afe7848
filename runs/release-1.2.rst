Release 1.2
===========

Release 1.2 is to be made from a commit whose runs/signoff.csv holds the record of make-signoff-05, the ``make signoff SIGNOFF_FLAGS=--record`` run of the revision 1.2 change on the design files of commit be21dd1 (runs/eco-1.2.rst). The release runs are a plain ``make signoff THREADS=8`` of a fresh clone of that commit, with an empty build folder and an empty home folder, and then ``signoff run --release`` for ``dsc_lane`` and for ``dsc_top_eco`` in the same clone.

First clone: commit 35eb80e
---------------------------

The plain ``make signoff`` of a fresh clone of 35eb80e built the lane, the release 1.1 top and the change to GDS in 18 minutes. The rebuilt top matched release 1.1's checksums (``frozen_checksums: 63 items equal``), and the change's final DEF was equal byte for byte to that of make-signoff-05. The lane's sign-off passed::

   SIGNOFF PASS dsc_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The change's sign-off then found no file under ``build/eco/src/`` and no ``build/dsc_top_eco/synth.v``::

   FAIL  design       2 of 4 items passed, 0 s
           fail files: 29 named files do not exist: build/eco/src/rtl/dsc_clock_gate.sv, ...
   ERROR equiv        0 of 1 items passed, 62 s
           error run: files.synth: there is no file build/dsc_top_eco/synth.v

In the working tree both had been made by earlier targets, so make-signoff-05 did not show it. ``make signoff`` depended on the change's layout alone, and that layout is built from the frozen database, not from the patched sources. The run was stopped there. Commit d7132c0 makes ``eco-final`` depend on the patched sources and their synthesis as well, and a dry run of ``make eco-final`` in an empty clone then lists the patch and the synthesis of the patched RTL. The design files are those of be21dd1, and runs/signoff.csv is that of 35eb80e.

Second clone: commit d7132c0
----------------------------

A plain ``make signoff THREADS=8`` of a fresh clone of d7132c0, with an empty build folder and an empty home folder, ran in 1 h 47 min, beside a CI run for its first 50 minutes. The rebuilt top matched release 1.1's checksums, and the change's final DEF is equal byte for byte to make-signoff-05's. Closing lines, whose ``record`` checks compared every figure with the committed runs/signoff.csv::

   SIGNOFF PASS dsc_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dsc_top_eco: 31 passed; not applicable: lock, antenna, rebuilt

``record`` passed with 26 figures of the change. The lock check is N/A in a clone that does not stand beside the locked limits; ``signoff lock`` in the working tree gave LOCK PASS, with none of the three locked files changed. The change's ``frozen`` check passed 13 of 13, its goals 8 of 8 (no cell added, removed, resized or moved, 44 nets rerouted) and its faults 2 of 2.

Every project check of ``make signoff`` passed:

============================== ========================================================================= ==========
check                          figure                                                                    verdict
============================== ========================================================================= ==========
scan shift                     8 lane chains and 56 top chains, placed and final netlists                pass
chain trace and capture        both levels, final netlists                                               pass
reset simulation               both resets, on the revision 1.2 RTL; the bad case fails                  pass
SLVT share                     lane 15.43%, top 7.23%, against 35%                                       pass
approved list                  every netlist, DEF and GDS of both levels and the change                  pass
idle power                     lane 1.336 of 23.262 mW (5.7%), top 3.455 of 47.899 mW (7.2%)             pass
drop of both levels            VDD 0.651 + 1.627 = 2.278%, VSS 0.650 + 1.503 = 2.153%, against 3%        pass
top drop estimate              1.868% VDD and 1.773% VSS, at the elevation table, against 2.0%           pass
spare cells                    top: 18 in use, 1.30% left, within 21.8 um of a cluster with a gate left  pass
registers, change's netlist    the patched ``registers`` run, cells without delays                       pass
registers, release 1.1         the same run on release 1.1's netlist fails on ID 0x4453_4301             pass
flat timing                    0 misses                                                                  pass
worst paths at lane pins       24 paths, sign-off and flat timing within 0.7 ps                          pass
hand-off                       views written and read back, models against flat timing, changed masks    pass
============================== ========================================================================= ==========

Figures against release 1.1:

=============================== ====================== ======================
figure                          release 1.1            this run
=============================== ====================== ======================
top setup and hold, sign-off    +28.5 ps, +12.6 ps     +28.5 ps, +12.6 ps
lane setup and hold, sign-off   +24.1 ps, +13.5 ps     +24.1 ps, +13.5 ps
top power at the workload       1,242.9 mW             1,242.9 mW
drop, top, VDD and VSS          1.627%, 1.503%         1.627%, 1.503%
top spare gates left            1,104, 1.32%           1,086, 1.30%
mutants, top, all and control   28 of 30, 17 of 20     28 of 30, 16 of 20
coverage, top, lines, branches  100%, 99.69%           100%, 99.69%
=============================== ====================== ======================

Control mutant 92 counted as a survivor again (runs/eco-1.2.rst); this run's mutant draw overlapped the CI run's.

``signoff run signoff/dsc_lane.toml --release`` then passed in the same clone, in 17 minutes::

   SIGNOFF PASS dsc_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``signoff run signoff/dsc_top_eco.toml --release`` has not been run yet, so release 1.2 is not made.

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

A plain ``make signoff THREADS=8`` of a fresh clone of d7132c0 was started at 14:55.

Whole sign-off of commit e5b5fcd
================================

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran once, in 1 h 53 min, in a clean clone of commit e5b5fcd with an empty build folder. It synthesized both levels, took them to GDS (the top against the routed lane's views), ran the sign-off command at each level and then the project's own checks, flat timing of the routed top and the hand-off views. Every part passed. The clone does not stand beside the locked limits, so the command's lock check read N/A there; ``signoff run --only lock`` on the working tree of the same commit passed at both levels.

Closing lines of the two sign-off runs::

   SIGNOFF PASS dsc_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dsc_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

``record`` is N/A because ``--record`` wrote the figures to runs/signoff.csv in place of comparing them.

Sign-off figures
----------------

============================== ================================== ==================================
figure                         dsc_lane                           dsc_top
============================== ================================== ==================================
setup slack, SS                +2.2 ps, ``in_data[87]`` to its    +19.6 ps, ``fo_tready`` to the
                               port register                      output FIFO's count
hold slack, FF                 +13.1 ps                           +12.6 ps
static drop VDD / VSS          0.651% / 0.650% (share 1.0%)       1.636% / 1.521% (share 2.0%)
power on the workload, TT      199.7 mW                           1,244.9 mW, each lane at 199.7 mW
synthesized cells              49,201                             60,016 (354,439 with the lanes)
die                            32,597 um2 (goal 33,000)           254,169 um2 (goal 257,000)
mutants caught                 28 of 30, 18 of 20                 28 of 30, 17 of 20
lines, branches                100%, 99.5%                        100%, 99.7%
zoomed-out rate                                                   11,979 voxels a kilocycle
============================== ================================== ==================================

Project checks
--------------

============================= ======================================================================= =======
check                         figure                                                                  verdict
============================= ======================================================================= =======
scan shift                    8 of 8 lane chains and 56 of 56 top chains, placed and final netlists   pass
reset simulation              three modes pass; the bad case is caught                                pass
SLVT share                    lane 19.09%, top 8.02%                                                  pass
approved list                 12 netlists, DEFs and GDS files                                         pass
idle power                    lane 1.382 of 23.466 mW (5.9%), top 3.370 of 49.079 mW (6.9%)           pass
drop split                    VDD 0.651 + 1.636 = 2.287%, VSS 0.650 + 1.521 = 2.171%                  pass
top drop estimate             1.861% VDD, 1.767% VSS, a cross-check only                              pass
flat timing                   setup +8.3 ps (SS), hold +7.2 ps (FF), both modes, every corner         pass
hand-off views                every view of both levels read back                                     pass
============================= ======================================================================= =======

Flat timing reads the top's worst setup path, ``fo_tready`` into the output FIFO, 10 ps worse than the top's own sign-off with the lanes as views, and its worst hold on the output ``fo_tdata[6]`` at FF. The hand-off's comparison of the top's models with flat timing (``build/handoff/dsc_top/flat_check.txt``) finds the inputs 28 to 45 ps optimistic at SS and the output ``fo_tkeep`` 240 ps pessimistic (-138.9 ps in the model, +101.4 ps flat), which was not examined further.

Margins under 5 ps
------------------

The lane keeps +2.2 ps of setup at SS on its ``in_data`` inputs, whose hold buffers hold +38.9 ps of hold slack at FF (runs/lane-signoff-03.rst gives the cause). Nothing was tried on it in this run. Every other worst path of both levels keeps more than 5 ps.

Not run
-------

The release bars (``signoff run --release``) and the admission and whole-volume runs (make targets outside ``make signoff``; runs tb-admission-02 and tb-whole-volume-01). After the run, the comparison of the flow's final timing with sign-off's was made in the same clone: the top's 122 worst endpoints agree within 1.9 ps, and the lane's within 3 ps but for ``scan_out[1]`` at FF in both modes (18.0 ps, the output-delay difference of runs/timing-correlation-01.rst).

.. image:: dsc_top_final.png
   :width: 600

.. image:: dsc_lane_final.png
   :width: 300

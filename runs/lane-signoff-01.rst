Lane sign-off: SIGNOFF PASS
===========================

The lane was built to GDS with the RTL and flow of commit 2cf16dc and signed off whole with ``signoff run signoff/dsc_lane.toml --record --out build/signoff/dsc_lane``. The testbench files of that working tree were committed afterwards in b08d726 and 5bb983b. The run took 48 minutes on a loaded machine and ended::

   SIGNOFF PASS dsc_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures stand in runs/signoff.csv. The layout picture is runs/dsc_lane_final.png.

Causes and fixes since lane-route-02
------------------------------------

Four checks had failed in the first whole run (lane-route-02). Each was traced to its cause and mended in the design or the flow:

============= ====================================================== ==================================================================
check         cause                                                   fix
============= ====================================================== ==================================================================
routing       28 M4 spacing markers where stacked SRAMs abut          one row (0.27 um) between stacked macros (commit 9b25dd8)
structure     ``in_beat`` unread since the range pass counts beats    the tag is no longer stored in the input FIFO, and the port is
                                                                      listed under ``[[allow]]`` with its reason (a8ff7c2)
rtl           471 registers unpaired or different                     packed rows for the range pass's selects and gather words, so that
                                                                      the layout's register names pair with the RTL's, and the window
                                                                      checks of both passes written as offsets in place of signed
                                                                      compares with negative constants (fa8b437)
electrical    ``in_valid``, ``plan_valid`` and ``vox_ready`` without  setup repair at global route took their buffers out again; the
              a port buffer                                           buffers are found by the name that the insertion gives them, which
                                                                      carries a number, and kept from repairs (2cf16dc)
============= ====================================================== ==================================================================

The rtl check had paired ``row_select[7][4]`` of the RTL (outer dimensions flattened) with nothing, while synthesis named the same bit ``row_select[1][22]`` (inner dimension and bits flattened). With packed rows both name it the same way, and the check passes with 721 of 33,465 compare points resting on random cycles (the interpolators' products), as its note says.

Figures
-------

======================================== ============== ==============
figure                                   lane-route-02  this run
======================================== ============== ==============
setup slack, func, SS                    +24.0 ps       +20.3 ps
hold slack, func, FF                     +12.6 ps       +9.4 ps
router markers                           28             0
synthesized cells                        47,706         48,438
placed cells (no fill or taps)                          54,444
utilization                                             64.3%
clock skew / port skew                                  20.3 / 11.6 ps
static IR drop                                          0.78% (1.0% allowed)
lines / branches covered                                100% / 100%
mutants caught                                          28 of 30, 18 of 20
total power (SRAMs at their Liberty)     204.7 mW       204.5 mW
======================================== ============== ==============

Power and every timing figure through the SRAMs are estimates, because fakeram7_128x64 has a typical view only. The DRC deck ran on 68 of the die's 336 windows, and 27,982 markers in the 11 rules that stock blocks break too were not judged. LVS traced metal and vias to the cells' pins and extracted no devices, since the kit has no LVS deck. The shift mode's setup slack is +3.76 ns.

Not checked here
----------------

The lane's idle power against full load is not measured by sign-off. The project's own check (doc/checks.rst) read 23.2% on an earlier routed lane, over the 15% target, and is listed as pending.

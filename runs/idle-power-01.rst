Idle power in the four-state simulator
======================================

``make PNR_THREADS=4 check-idle-power`` ran on the working tree of commit ce4a69b with the new method of doc/checks.rst, on the layouts of make-signoff-01, with the workload log of that run's bench. The inputs had these MD5 prefixes:

================================= ==============
file                              MD5 prefix
================================= ==============
``build/dsc_top/6_final.odb``     127742ffe66b
``build/dsc_top/6_final.v``       6ff1dd3e034c
``build/dsc_top/6_final.spef``    f6acd0a653d3
``build/dsc_lane/6_final.odb``    c38b6736df86
``build/dsc_lane/6_final.v``      1281aea402e2
``build/dsc_lane/6_final.spef``   862c00b73398
``build/bench/logs/workload.log`` b7ee52c6cdaf
================================= ==============

The top's measurement for make-signoff-01 had taken 2 hours 38 minutes, too long to renew within a session. Its timestamps and build log show where the time went. With its own optimizations on, the compiled simulator (Verilator) stopped with internal faults on the top's netlist, so the model was built without them. Every cell then stayed an object of its own, and the build spent about an hour on two precompiled headers of 239 MB and another on 762 MB of C++, of which a third was trace code. Tracing made each run five times slower, and the longest of the four traced runs took 28 minutes. Verilation itself took 5 minutes. tools/README.rst gives the phases and the faults.

The four-state simulator compiles the same bench in seconds and counts activity from a given time, so each window now takes one run from its start to its end instead of the difference of two runs from time zero. The first run of the check took 9.2 minutes for both levels and ended::

   check_idle_power: PASS lane: idle 1.375 mW of full load 23.694 mW = 5.8% (at most 15%)
   check_idle_power: FAIL top: idle 13.243 mW of full load 49.432 mW = 26.8% (at most 15%)

================================= ======================= ========================
part of the top's measurement     make-signoff-01         idle-power-01
================================= ======================= ========================
simulation build                  2 h 5 min               none, compiled per run
whole workload                    5.6 min                 12 s
window runs                       28 min (longest of 4)   4.9 min (longer of 2)
power analysis                    under 1 min             12 s
top in all                        2 h 38 min              5.2 min
================================= ======================= ========================

The lane took 3.6 minutes, against about 16 minutes before (10.4 minutes of build and 6 of runs). Each figure of doc/checks.rst came out the same to the last digit printed, with 99.2% and 98.3% of pins annotated. Every net of both levels toggled exactly as often in each window as in make-signoff-01, and the lane's window files are identical line for line. At the top 35 nets that never toggle hold the opposite level, which moves idle leakage by 13 nW. The first run used a form of ``power_windows.py`` that read any time unit of the activity file. The script now accepts 1 ps alone and removes a window run's old file first, and a second run with it gave the same power reports byte for byte in 10.4 minutes (lane 4.2, top 5.8), with the machine's load average at about 22 on its 15 cores.

Not run here: ``ir-estimate-lane`` and ``ir-estimate-top``, which read the same full-load files, and ``make signoff`` as a whole. A Verilator build with its optimizations on but for localize and gate (``-fno-localize -fno-gate``) was verilated but not compiled or run, so its time is unknown.

Scan trace, capture and shift with real lanes
=============================================

The final netlists of make-signoff-01 (built from commit d734f88; MD5 prefixes ``6ff1dd3e034c`` for ``build/dsc_top/6_final.v`` and ``1281aea402e2`` for ``build/dsc_lane/6_final.v``) were checked with the scripts of the working tree on commit ce4a69b, one target at a time, with the simulator on 4 threads. The layouts were not rebuilt (``make -o`` on the ``6_final.odb`` and ``3_place.odb`` of both levels).

============================ ===================================================== ========= ==========
target                       result                                                wall time memory
============================ ===================================================== ========= ==========
``make scan-trace``          56 passed, 0 failed (78,948 scan flops)               27 s      0.9 GB
``make capture-lane``        8 passed, 0 failed                                    7 s       0.5 GB
``make capture-top``         56 passed, 0 failed, six real lanes                   30 s      2.0 GB
``make scan-top-lanes``      56 passed, 0 failed, six real lanes                   7 s       2.0 GB
============================ ===================================================== ========= ==========

The machine was shared with other runs, and a repeat of the first three targets took 40 s, 16 s and 33 s with the same results.

The shift test of the top had been run only with a stub of the lane, because an earlier attempt with the lane's netlist below the top had stopped on an internal fault of the simulator. With six copies of the lane's final netlist it now simulates in 5 s. The capture test therefore runs at the top with the real lanes as well, and no stub was needed.

The capture runs report how much the capture cycle did::

   model: of 79044 chain flops, 39416 capture another value than a shift would give, 22618 stand behind a closed clock gate, 40616 capture a 1 in their state
   model: 96 of 96 pipeline registers capture the bit in front of them, as in a shift

Both checks were seen to fail on faulty copies of the final netlists (doc/scan.rst, Chain trace and Capture test), which were then deleted. The SRAMs were held at constant read data, one pattern was applied, and timing was not simulated.

Revision 1.2
============

These patches, scripts and rules run at commit d7132c0, where the RTL is release 1.1's. The RTL now carries revision 1.2 itself, so the patches no longer apply, and neither ``make`` nor CI reads this folder. The make rules of the change stand in ``eco/make/`` and ``tools/eco.mk``, and ``flow/dsc_top_eco/``, ``signoff/dsc_top_eco.toml`` and ``tests/faults/error_any_*.patch`` belong to it.

Revision 1.2 of the register map was made as a metal-only change of the release 1.1 top level, with the spare cells of its final layout. The lanes are not touched. Two fields change:

============ ========== ============= =====================================================================
register     bits       release 1.1   revision 1.2
============ ========== ============= =====================================================================
``ID``       31:0       0x4453_4301   0x4453_4302
``STATUS``   3          0             ``ERROR_ANY``, set while any bit of ``ERROR`` is set
============ ========== ============= =====================================================================

The RTL, testbenches, constraints and flow of release 1.1 stay as they are, so that ``make`` still rebuilds that release. The change is held in patches in this folder, which ``make eco-source`` applies to a copy under ``build/eco/src/`` with the same relative paths. ``design.json`` here is the design description of revision 1.2. It is that of the release with every RTL and testbench file taken from the copy, and the same testbench runs.

Sources
-------

The copy holds the files that ``eco/design.json`` and ``signoff/dsc_top_eco.toml`` name under ``build/eco/src/``, and every file that a patch changes. Each ``eco/*.patch`` is applied in name order with ``patch -p1`` and no fuzz, and a patch that does not apply stops the target with the patch's name. The copy is made again when the content of a source or a patch changes.

Testbenches
-----------

``eco/bench.patch`` changes the top-level testbench and the two unit testbenches of the register block, since ``tb/README.rst`` and ``tests/unit/README.rst`` describe revision 1.1. In the ``registers`` run the top-level testbench reads ``ID`` as 0x4453_4302 and checks ``ERROR_ANY`` after each error that it can cause from the ports (ADDRESS, CONFIG, TABLE, FRAME), after partial and full clears, and across a clear of ERROR against a stray beat that sets FRAME, swept one ``clk`` cycle at a time so that one step meets the clear in the same cycle. The ``resets`` run expects ``ERROR_ANY`` at 1 after a core reset, because its stray beat sets FRAME. ``dsc_reg_tb`` checks each ERROR bit alone, a clear against a new error in the same cycle for the same and for another bit, and a STATUS read in the cycle in which FRAME is set. The patched testbenches fail on the RTL of release 1.1, and the testbenches of release 1.1 fail on revision 1.2 (``ID``, and ``STATUS`` after a core reset).

Two mutants of the new bit stand as faults of the configuration: ``tests/faults/error_any_stuck.patch`` (``ERROR_ANY`` stuck at 0) and ``tests/faults/error_any_missing_bit.patch`` (ADDRESS left out of it). Each fails the ``registers`` run.

Targets
-------

===================================== ==============================================================================
target                                result
===================================== ==============================================================================
``make eco-source``                   ``build/eco/src/`` and the list of its files, ``build/eco/sources.txt``
``build/dsc_top_eco/synth.v``         synthesis of the patched RTL with the top's script and settings
``make equiv-top-eco``                equivalence of ``ECO_EQUIV_NETLIST`` (default ``build/dsc_top_eco/6_final.v``)
                                      with the patched RTL
``make eco-netlist-registers``        the ``registers`` run of the patched testbench on ``ECO_NETLIST`` (default
                                      ``build/dsc_top_eco/6_final.v``)
``make eco-netlist-registers-frozen`` the same run on ``build/dsc_top/6_final.v``, which passes only when the run
                                      reaches its verdict and fails on the ``ID`` read of 0x4453_4301
===================================== ==============================================================================

The synthesis script of the top reads ``design.json`` and the constraints from the folder it runs in, so the ECO's synthesis runs in ``build/dsc_top_eco/synth/``, which holds the ECO's description with paths from there and a copy of the functional constraints. Run in such a folder with the release 1.1 description, the script wrote a netlist equal byte for byte to ``build/dsc_top/synth.v``.

The gate-level runs take the top's netlist over six copies of the release 1.1 lane netlist, ``build/dsc_lane/6_final.v``, with the platform's cell models and without delays. Registers start at 0, because from an unknown start the table reads of the ``registers`` run leave x on ``reg_rdata`` while ``reg_ack`` is high. A run takes about 15 s.

The equivalence job is that of the top. Because the change rewires spare cells, only the spare cells whose pins all lie on their cluster's tie nets are left out of the netlist, and the tie cells are kept.

Sign-off
--------

``signoff/dsc_top_eco.toml`` is the configuration of revision 1.2, with the locked limits ``signoff/dsc_top_eco.limits.toml``. Corners, modes, macros, scan, exceptions, crossings, the unit benches and the coverage exclusion are those of the top. Its ``[frozen]`` table compares the final layout with ``build/dsc_top/6_final.def`` and keeps the cells, fill, pins, pin order, outline, ports and clock tree. Its ``layers`` are the layers whose every shape must stay: ``V0`` and everything above ``M7``, the supply mesh on ``M8`` and ``M9`` among them. Sign-off holds each named layer fixed, so the layers that the patch's nets use, ``M1`` to ``M7`` with ``V1`` to ``V6``, are not named there. Goals hold the cells added, removed, resized and moved at 0 and ``nets_rerouted`` at the count of the patch's nets.

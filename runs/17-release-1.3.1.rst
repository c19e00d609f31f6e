Release 1.3.1: STATUS.SAT in the metal and via layers of release 1.3
=====================================================================

Release 1.3.1 adds ``STATUS.SAT`` to release 1.3 (commit 8fcd679, run release-11) in the metal and via layers alone (Orvieto-BAG interface specification, register map; Orvieto-BAG plan, section "Spare cells").
``make signoff`` at its commit builds release 1.3 from that release's commit (``make base``), synthesizes the present RTL, puts the change onto the base's spare cells (``make final``, flow variant ``metal``), writes the hand-off views and runs the sign-off with ``[frozen]``, ``equiv`` and ``rtl``, then every own check.
The record "Release 1.3.1: the metal-only stage and its sign-off, tried on release-10" gives the first trial, on a base that release 1.3 later mended.

Trial on release-11's base
--------------------------

Before the release run had its own base, the stage and its sign-off ran at commit 0ae4b8e on the build of run release-11 (``BASE_BUILD``), which is release 1.3 as signed off:

metal-2
  ``make final BASE_BUILD=<release-11's build> NUM_CORES=7`` on cores 8 to 14: synthesis of the present RTL, ``tools/eco_patch.py``, ``flow/eco_spares.tcl`` on release-11's ``6_final.odb``, ``do-6_final.sdc do-6_report do-gds`` in the variant ``metal``; 46 min 35 s.

so131-2
  ``signoff run signoff/orvieto_bag.toml -D base=<release-11's results> -j 7 --out build/signoff/trial`` on metal-2's views: SIGNOFF PASS, 31 checks passed (rebuilt, levels and faults not applicable), 33 min 38 s.

checks131-2
  ``make handoff``, ``make check-clock-table`` on so131-2's SPEF, every own check of ``make signoff`` one at a time, and ``make port-slacks`` on so131-2's SPEF, with ``BASE_BUILD`` set: every one exits 0.

The patch and the spares (metal-2):

- ``tools/eco_patch.py``: 10 gates (3 ``sg13g2_inv_1``, 3 ``sg13g2_nand2_1``, 1 ``sg13g2_nor2_1``, 1 ``sg13g2_a21oi_1``, 2 ``sg13g2_o21ai_1``), one changed register (``u_regbank.rdata[10]``) and two new ones (``u_combiner.dmd_sat``, ``u_regbank.sat``), every patched next state proven, 8,494 registers of the patched old netlist equal to the new one on 65,536 patterns.
- ``flow/eco_spares.tcl``: 18 spares of 8 groups (c05r0: ``inv_1``, ``o21ai_1``, ``buf_4``; c05r1: the flop for ``u_regbank.sat``, two ``nand2_1``, ``o21ai_1``; c06r1: ``inv_1``; c07r1: ``buf_4`` and its antenna diode; c09r2: the flop for ``u_combiner.dmd_sat``; c09r3: ``buf_4``, ``nand2_1``, ``inv_1``; c10r2: ``buf_4``, ``nor2_1``, ``a21oi_1``; c10r3: ``buf_4``).
  Five ``buf_4``: three on patch nets past the reach (``spare_c09r2_q``, 901.7 um; ``eco_net_02``, 262.0 um; ``eco_net_06``, 467.9 um) and two in front of taps on old nets (``net2448``, 606.5 um; ``_126187_``, 554.1 um).
- 46 connections changed, 15 nets made, 40 nets changed in all; 25 nets lost their wires and were routed again; 444,420 instances before and after, none added, removed, moved or resized.
- Base's antenna violations before the change: 0. After the detailed route one patch net (``spare_c09r2_q``, at the ``buf_4`` of c07r1) broke the rule and took c07r1's open diode, 37.6 um away; after one more route 0 antenna violations and 0 DRC violations.
- Worst slew on a changed net 0.667 ns (``spare_c09r2_q``, slow corner, flow extraction), against 1.0 ns.

The sign-off (so131-2): ``frozen`` 6 of 6 (base_layers, pins, pin_order, outline, ports and clock_tree, 0 changes each; cells_added, cells_removed, cells_resized and cells_moved 0, nets_rerouted 153), ``equiv`` and ``rtl`` 6 of 6 each, bench 18 of 18, gatesim 24 of 24, mutants, coverage, electrical 28 of 28, slack 54 of 54: setup +0.065 ns (slow, ``u_regbank.freq[117]``, release-11 +0.068 ns), hold +0.052 ns (fast, ``tnr_tag[0]``, release-11 +0.053 ns), power 94.193 mW (release-11 94.19 mW).
The own checks (checks131-2): clock table 38 rows, 0 missed (adc mean 2.567 ns, 2.503 to 2.605 ns, capture slow); ``PASS spare cells: 864 cells in 54 groups as listed`` with 18 used; port slacks ``tnr`` 2.124 ns setup and 0.052 ns hold (fast), ``dmd_out`` hold 0.166 ns (fast), charges 0.159 and 0.224 ns at slow, 0.122 and 0.148 ns at fast; GDS layers that differ from release 1.3: Metal1 to Metal5 and Via1 to Via4, 0 instances added or removed, 494 via instances added and 347 removed.

This is a trial on an existing base, not release 1.3.1's run: the release run below builds its base from release 1.3's commit in its own build folder.

New paths of the trial (run newpaths-2, ``make new-paths`` at 1456a39 on metal-2's views and so131-2's SPEF, each mode's SDC, one session a mode and corner, ns):

.. list-table::
   :header-rows: 1

   * - register (spare)
     - func and capture: setup slow / hold slow / setup fast / hold fast
     - shift: setup slow / hold fast
   * - ``u_regbank.sat`` (``spare_c05r1_sdfrbpq_1_0``)
     - +1.324 / +0.815 / +5.594 / +0.291
     - +32.242 / +0.291
   * - ``u_regbank.rdata[10]``
     - +2.557 / +1.061 / +6.047 / +0.379
     - +33.474 / +0.379
   * - ``u_combiner.dmd_sat`` (``spare_c09r2_sdfrbpq_1_0``)
     - +4.391 / +1.187 / +6.744 / +0.426
     - +35.308 / +0.426

``make new-paths`` was seen to fail once on a bad input: given release 1.3's own ``6_final.odb``, which has no ``eco_net_d_*`` net, each session stops with ``CANNOT RUN`` and the target exits 1.

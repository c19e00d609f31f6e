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

The release run
---------------

release-12
  ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit 0ae4b8e, with ``build`` a link to an empty folder, 8 threads on cores 0 to 7: 3 h 57 min 10 s, exit 0.

release-1.3.1
  ``signoff run signoff/orvieto_bag.toml --release --out build/signoff/release -j 7`` on release-12's database, cores 8 to 14: SIGNOFF PASS, 31 checks passed (the record compared with release-12's figures), nothing pending; 31 min 50 s.

power-steady-6, ports-7, newpaths-3
  ``make power-steady NUM_CORES=7`` and ``make port-slacks`` in release-12's clone, and ``make new-paths`` at 1456a39 with ``FINAL`` and ``SPEF_DIR`` on release-12's views and SPEF.

Stages of release-12 (from the stamps' times):

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - what it did
   * - ``make base``
     - 2 h 20 min
     - ``git archive`` of 8fcd679 into ``build/base/src`` and its own ``make finish``: synthesis, floorplan, placement, tree and both routing stages with release-11's stage keys; ``3_place.odb``, ``4_cts.odb``, ``5_1_grt.odb``, ``5_2_route.odb``, ``5_4_eco.odb``, ``6_final.odb``, ``6_final.v`` and ``spare_cells.json`` byte for byte release-11's (the GDS differs from release-11's only in the dates of its library and 446 structure records, and ``tools/gds_layers.py`` finds no layer that differs; the SPEF only in its date line)
   * - synthesis of the present RTL
     - 4 min 30 s
     - 155,346 cells, 74,456 logic cells, 8,494 registers (the sign-off's size check)
   * - ``make final`` (metal)
     - 37 min 50 s
     - ``tools/eco_patch.py`` and ``flow/eco_spares.tcl`` on the base, then ORFS's report and GDS steps; its log equals metal-2's line for line but for the build path
   * - ``make handoff``
     - 2 min 40 s
     - every view, the spare list (18 used) and the GDS layer report
   * - sign-off
     - 33 min
     - SIGNOFF PASS, 30 checks passed (record written, not compared)
   * - own checks
     - 19 min
     - the clock table and all 21 own checks exit 0

The change, as built in release-12 (the same as metal-2 above):

- spares used by group: c05r0 (``inv_1``, ``o21ai_1``, ``buf_4``), c05r1 (the flop for ``u_regbank.sat``, two ``nand2_1``, ``o21ai_1``), c06r1 (``inv_1``), c07r1 (``buf_4`` and its open diode), c09r2 (the flop for ``u_combiner.dmd_sat``), c09r3 (``buf_4``, ``nand2_1``, ``inv_1``), c10r2 (``buf_4``, ``nor2_1``, ``a21oi_1``), c10r3 (``buf_4``): 18 spares of 8 groups, of the 702 free gates, flops and diodes (the 162 tie cells aside);
- nets: 46 connections changed, 15 nets made, 40 nets changed in all, 25 routed again by the stage; ``frozen`` counts 153 nets rerouted, the 25 and the neighbours whose wires the detailed router moved;
- ``frozen``: base_layers, pins, pin_order, outline, ports and clock_tree 0 changes each; cells_added, cells_removed, cells_resized, cells_moved 0;
- antenna: 0 in the base, one patch net after the first route (``spare_c09r2_q``), mended by c07r1's diode 37.6 um away, then 0; DRC 0.

New paths (run newpaths-3 on release-12's views and sign-off SPEF): the same figures as newpaths-2 to the last digit, worst setup +1.324 ns (``u_regbank.sat``, func and capture, slow) and worst hold +0.291 ns (``u_regbank.sat``, every mode, fast); shift setup is at least +32.242 ns.

Before and after (release 1.3 is release-11; release 1.3.1 is release-12 and the runs named):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.3.1
   * - verdict
     - SIGNOFF PASS, 29 checks (30 at the release bars)
     - SIGNOFF PASS, 30 checks with ``frozen`` (31 at the release bars)
   * - setup WNS, slow
     - +0.068 ns (``u_regbank.freq[117]``)
     - +0.065 ns (the same endpoint)
   * - hold WNS, fast
     - +0.053 ns (``tnr_tag[0]``)
     - +0.052 ns (the same endpoint)
   * - cells, cell area
     - 89,377, 1,329,692 um2
     - the same instances; 18 spares used
   * - wire
     - 4,202,520 um
     - 4,206,653 um
   * - adc tree, func and capture, slow: mean (min to max), skew
     - 2.563 (2.499 to 2.600), 0.101 ns
     - 2.567 (2.503 to 2.605), 0.102 ns
   * - core tree, slow
     - 2.476 (2.255 to 2.534), 0.279 ns
     - the same
   * - clock-pin slew, typical
     - 102.1 ps
     - the same
   * - worst SRAM pin slew, slow
     - 0.553 ns (EB ``B_CLK``)
     - the same
   * - workload power
     - 94.186 mW
     - 94.193 mW (clock network 19.80, registers 47.91, combinational 22.70, macros 3.78)
   * - steady-output power
     - 140.45 mW (power-steady-5)
     - 140.47 mW (power-steady-6: 19.80, 58.06, 41.66, 20.95)
   * - port slacks (ports-6, ports-7)
     - ``tnr_*`` 2.120 / 0.053 ns, ``dmd_out`` hold 0.166 ns; charges 0.164 / 0.224 ns slow, 0.123 / 0.148 ns fast
     - ``tnr_*`` 2.124 / 0.052 ns, ``dmd_out`` hold 0.166 ns; charges 0.159 / 0.224 ns slow, 0.122 / 0.148 ns fast
   * - IR drop
     - 0.087%
     - 0.087% (VSS), 0.076% (VDD)
   * - timing models against the routed design
     - within 0.002 ns
     - within 0.002 ns
   * - GDS layers that differ from release 1.3
     - 
     - Metal1 to Metal5, Via1 to Via4 (932 Metal2 shapes added, 753 removed; 494 via instances added, 347 removed)

What failed or was tried: nothing failed in release-12 or release-1.3.1. Before them, the first trial (metal-1, so131-1) on release-10 failed on that base's own setup and antenna misses, and a far spare diode raised an SRAM pin's slew; release 1.3 mended the base, and the stage still picks the nearest diode without looking at its slew (the README lists it as open).
The picture ``runs/img/final.png`` is release-12's final database, drawn by ``flow/scripts/layout_shapes.py`` and ``flow/scripts/placed_image.py`` at 601ba88 (used spares in black).

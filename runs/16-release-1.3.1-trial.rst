Release 1.3.1: the metal-only stage and its sign-off, tried on release-10
=========================================================================

Release 1.3.1 adds ``STATUS.SAT`` to release 1.3 in the metal and via layers alone (Orvieto-BAG interface specification, register map; Orvieto-BAG plan, section "Spare cells").
``make signoff`` at its commit builds release 1.3 from that release's commit (``make base``), synthesizes the present RTL, puts the change onto the base's spare cells (``make final``, flow variant ``metal``), writes the hand-off views and runs the sign-off with ``[frozen]``, ``equiv`` and ``rtl``.
This record is a trial of that stage and its sign-off on the build of run release-10 (release 1.3 as built at commit 81c7c0d, given with ``BASE_BUILD``), before release 1.3's own clean run had ended.
It is not release 1.3.1: that is one clean ``make signoff`` of its commit, with the base built from release 1.3's commit, and it was not run.

Runs
----

metal-1
  ``make final BASE_BUILD=<release-10's build>`` at the branch commit of release 1.3.1, 8 threads (on two to seven cores): synthesis of the present RTL, ``tools/eco_patch.py`` on release-10's ``6_final.v``, ``flow/eco_spares.tcl`` on its ``6_final.odb``, then ORFS's ``do-6_final.sdc do-6_report do-gds`` in the variant ``metal``.

so131-1
  ``signoff run signoff/orvieto_bag.toml -D base=<release-10's results> -j 7`` on metal-1's views, every check.

checks131-1
  ``make handoff`` and the own checks of ``make signoff`` on metal-1's views, with ``BASE_BUILD`` set.

The patch
---------

``tools/eco_patch.py`` found 10 gates, one changed register (``u_regbank.rdata[10]``) and two new ones (``u_combiner.dmd_sat``, ``u_regbank.sat``), and proved every patched next state (``PASS eco patch: 3 registers, 10 cells``).
``flow/eco_spares.tcl`` put them onto 17 spares of 9 groups:

.. list-table::
   :header-rows: 1

   * - group
     - spares used
   * - c05r0
     - ``sg13g2_inv_1``, ``sg13g2_o21ai_1``
   * - c05r1
     - the scan flop (``u_regbank.sat``), two ``sg13g2_nand2_1``, ``sg13g2_o21ai_1``, the antenna diode
   * - c07r1
     - ``sg13g2_buf_4`` (the 667 um patch net ``eco_net_01``)
   * - c07r2
     - ``sg13g2_inv_1``
   * - c08r2
     - the scan flop (``u_combiner.dmd_sat``)
   * - c09r2
     - ``sg13g2_a21oi_1``, ``sg13g2_inv_1``
   * - c09r3, c10r4
     - ``sg13g2_buf_4`` each (taps on ``net2414`` and ``net2420`` beyond the reach)
   * - c10r2
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
   * - c00r1
     - the antenna diode (on the base's ``net10957``)

40 connections changed and 13 nets were made; 24 nets lost their wires and were routed again.
The detailed route ended with 0 violations; one antenna violation of the patch (``eco_net_01_buffered``) and the base's own (``net10957``, ratio 200.93, left by release-10's ECO) each took the open diode of a group, 30 um and 188 um away, and were routed once more: 0 antenna violations, 0 DRC.

New paths on the flow's extraction, flow SDC (ns):

.. list-table::
   :header-rows: 1

   * - endpoint
     - setup, slow
     - hold, slow
     - setup, fast
     - hold, fast
   * - ``u_regbank.sat`` (spare_c05r1 flop) D
     - +0.65
     - +0.81
     - +5.37
     - +0.29
   * - ``u_regbank.rdata[10]`` D
     - +1.89
     - +0.96
     - +5.90
     - +0.34
   * - ``u_combiner.dmd_sat`` (spare_c08r2 flop) D
     - +3.83
     - +1.18
     - +6.56
     - +0.42

The same endpoints on so131-1's database and the sign-off's SPEF, with each mode's SDC, one corner a session (run newpaths-1, ns):

.. list-table::
   :header-rows: 1

   * - endpoint
     - func and capture: setup slow / hold fast
     - shift: setup slow / hold fast
   * - ``u_regbank.sat`` (spare_c05r1 flop) D
     - +0.651 / +0.289
     - +31.568 / +0.289
   * - ``u_regbank.rdata[10]`` D
     - +1.892 / +0.344
     - +32.809 / +0.344
   * - ``u_combiner.dmd_sat`` (spare_c08r2 flop) D
     - +3.830 / +0.421
     - +34.747 / +0.421

Hold at the slow corner is +0.809, +0.957 and +1.181 ns in every mode, and setup at the fast corner +5.375, +5.901 and +6.564 ns in func and capture.

Sign-off of the trial (so131-1)
-------------------------------

SIGNOFF FAIL with 28 checks passed; failed: slack, electrical, record.

- frozen: pass, 6 of 6 items (base_layers, pins, pin_order, outline, ports, clock_tree, each 0 changes); cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 135 (the 24 rerouted nets and the neighbours whose wires the router moved).
- equiv: pass, 6 of 6 items, against this commit's synthesis of the present RTL, compared with ``scan_en = 0``; the two spare flops that took ``u_combiner.dmd_sat`` and ``u_regbank.sat`` keep their spare names and were paired by the check.
- rtl: pass, 6 of 6 items, against rtl/.
- bench 18 of 18, gatesim 24 of 24, coverage 100% of lines and branches, mutants 96.7% and 95.0%, crossings 12 of 12, antenna, routing, DRC, LVS, grid, IR: pass.
- slack: setup -0.114 ns at the slow corner in func and capture, at DL0 ``B_ADDR[6]``: release-10's own miss, on a path that the change does not touch.
- electrical: slew 0.858 ns at EB ``A_DIN[21]`` at the slow corner (0.505 ns at typical), against 0.5952 ns (0.476 ns): release-10's miss at this pin (0.618 ns) made worse by the spare diode that mended its antenna ratio, 188 um away.
- record: ``runs/signoff.csv`` holds release 1.2's figures.
- power 94.35 mW, as release-10.

GDS layers against release-10 (``tools/gds_layers.py``): Metal1 to Metal5 and Via1 to Via4 differ (Metal2: 949 shapes added and 727 removed; Metal1 only by the landing pads of Via1), TopVia1, TopMetal1 and every cell instance are the same.

What this shows, and what it does not
-------------------------------------

- The stage and its sign-off run end to end from the Makefile: the metal-only change passes ``frozen`` with no exception, ``equiv`` and ``rtl`` pair the renamed spare flops (design review S5), and the used spares pass ``make check-spares`` held to their places (S8; checks131-1 below).
- The two failures come from the release-10 base; release 1.3's commit mends both at their cause (the flow SDC's missing setup uncertainty at the SRAM clock pins, and a buffer in place of diodes at an SRAM input), so the base of release 1.3.1 has neither.
- A spare diode far from the pin that it protects adds wire to the net: here it cost 0.24 ns of slew at an SRAM input. The stage picks the diode of the nearest group and does not look at the slew it leaves; the sign-off's electrical check is what catches it.
- The base was not built from release 1.3's commit here, so this is not a build of release 1.3.1. ``make base`` itself was started in a clean clone of the merged commit (run base-1): its synthesis, floorplan and placement stage keys equal release-11's, and its placed database is byte for byte release-11's ``3_place.odb``; it was stopped by hand in the tree stage.

Own checks on the trial (checks131-1)
-------------------------------------

``make handoff`` and the own checks of ``make signoff``, one at a time, with ``BASE_BUILD`` set; every one exits 0 but ``check-clock-table``:

- handoff: every view written; ``orvieto_bag_spares.csv`` marks the 17 used spares; the LEF is byte for byte release-10's; the Liberty models move by at most 0.012 ns (func, slow); the SDC files' reference pins and neighbours' charges follow the new extraction (``tnr_*`` charged delay 4.5233 to 4.5186 ns).
- check-spares: ``PASS spare cells: 864 cells in 54 groups as listed``, 17 used, held to their places in release-10's database.
- check-timing-model, check-scan-enable, sim-scan (eight chains, the two used spare flops in them), sim-xstate, sim-clock-ctrl (three corners), check-tm2, check-utilization (against release-10's floorplan), check-shift-proof, and the bad cases of the timing model, the scan enable and the controller simulation: exit 0.
- check-clock-table: release-10's adc miss, 2.764 ns against 2.7 ns (2.768 ns in release-10; the re-extraction moved it by 4 ps).

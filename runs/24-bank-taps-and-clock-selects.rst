Bank taps and clock selects
===========================

Runs pin-1 and pin-2, the first layout of the present RTL from an empty build folder, missed two targets that lay-3 had met:

::

    FAIL insertion func slow core: 2.761 ns, at most 2.7
    FAIL select apb after fall: the select moves from 20.649 ns, scan_clk is low at the mux from 20.785 ns

The core tree's latest sinks were the 49 flops behind ``u_regbank.u_gate_command``, and the scan-enable check's bad case no longer failed with its expected set, because its APB select now failed the other way.
Both causes were found on pin-1's database. Its placement is the same, bit for bit, as that of run lay-4 below, which ran the same synthesis and placement again from an empty build folder.

Cause: the command bank's tap
-----------------------------

The tap step (``flow/gate_tap.tcl``) was run again alone on pin-1's database as it stood before the step, with a line per round for the command bank.
It gives pin-1's figures exactly:

::

    round 1 error -0.421 clock 1.394 cur clknet_0_core_tree_clk      best clknet_1_0_0 (clone) pred 1.634
    round 2 error -0.355 clock 1.445 corr -0.142 cur gatetree_clone_10  best clknet_3_4_0 pred 1.821
    round 3 error +0.255 clock 2.081 corr -0.016 cur clknet_3_4_0      best clknet_1_0_0 (clone) pred 1.619
    round 4 error -0.365 clock 1.445 corr -0.142 cur gatetree_clone_13  best clknet_3_4_0 pred 1.840
    round 5: only measured; the bank ends on clknet_3_4_0, 0.257 ns late

- The rounds size a tap up for the slew at its gate. On the clone net the bank's tap was 0.142 ns faster than the model of a ``sg13g2_buf_4``, as a larger cell is on a long wire, and that difference was carried into the prediction for the next net.
- A tap that moved was put back to ``sg13g2_buf_4``, so on ``clknet_3_4_0`` it landed 0.26 ns later than predicted, and the bank swung between 0.36 ns early and 0.26 ns late. With the size kept (the same replay), the command bank ends 0.151 ns late after the rounds instead of 0.257 ns.
- The last round only measures, and it fell on a late state. With the functional leg's cell the 49 flops read 2.705 to 2.761 ns after routing.
- The tree's levels lie about 0.25 ns apart near the south pins, so no net there gives this bank its aim; other banks likewise end 0.1 to 0.26 ns early.

Cause: the clock select's drive
-------------------------------

Synthesis shares one gate for ``test_mode`` and ``scan_en`` among the three clock selects (a ``sg13g2_nand2_1`` and an inverter at the south pins), and the resizer feeds it from the ``scan_en`` fanout tree.
No step of the flow set its delay.
After the tree stage its inverter was an ``sg13g2_inv_1`` driving the long net to the core and adc muxes, and the APB select moved 0.94 ns after the port at the fast corner (placement estimate, 0.10 ns after the fall of ``scan_clk`` at the mux).
A later repair made it an ``sg13g2_inv_4`` with a wire buffer towards the core and adc muxes, and the APB select moved 0.25 ns earlier:

::

    u_clock_ctrl_adc.u_clock_mux.select  sg13g2_inv_4 at (1151, 56)   drives the APB mux at (1346, 90)
                                          and wire10472 (sg13g2_buf_8) to the core and adc muxes

The fast-corner select delays of run release-8 (1.0 to 1.4 ns) are close to those after the tree stage here (0.94 to 1.48 ns); release-8's cells on that path were not read.

Change
------

Commits a46d887 and 4937c23:

- A tap that moves keeps its size.
- After the rounds, a bank still late by more than 0.04 ns tries the three nets that predict best, each measured on its own flops, and keeps the nearest.
- A bank still early gets a ``sg13g2_dlygate4sd1_1`` (0.20 to 0.23 ns) or a ``sg13g2_buf_2`` (0.10 to 0.15 ns) ahead of its gate's clock pin, whichever comes nearer to what it lacks, in passes with every bank measured again.
- ``flow/scan_select.tcl`` puts delay cells ahead of each mux's select pin until, at both corners, its earliest move follows the latest fall of ``scan_clk`` at the mux by 0.35 to 0.65 ns: in the tree stage on the placement estimate, and in the ECO again on the extraction, after its repairs.
- Tried on pin-1 and pin-2 before the run: the replayed tap step gave gated flops at 2.357 to 2.590 ns against 2.326 to 2.774 ns (estimate, before the functional leg), and the select step on pin-2's extraction read -0.136 ns at the APB mux, as ``make check-scan-enable`` did, and added three cells there and two at the adc mux.
- The first start of a46d887 stopped in the tree stage, because ORFS sources a hook inside a procedure and the new settings were local to it (4937c23).

Run lay-4
---------

``make signoff`` from a clean clone of 4937c23, 8 threads. Its build folder started empty: synthesis, floorplan and placement ran there first, at 9083bcd, whose keys for those stages are the same, and ``make signoff`` ran the tree stage and everything after it. The placement is the same file, bit for bit, as pin-1's.

The tree stage and the ECO printed:

::

    Bank gate taps: 5 late banks, 15 nets tried.
    Bank gate taps, early banks, pass 1: 15 delay cells added.
    Bank gate taps, final, ungated: 5607 flops, 2.322 to 2.592 ns, mean 2.539 ns
    Bank gate taps, final, gated: 2643 flops, 2.357 to 2.590 ns, mean 2.459 ns
    Bank gate u_regbank.u_gate_command.u_cell: sg13g2_buf_8 from clknet_2_2_0_core_tree_clk, 730 um, clock 1.876 ns, 49 flops 2.531 to 2.590 ns
    Clock select of apb: 1 delay cells, 1 added (sg13g2_dlygate4sd3_1), the select moves 0.099 to 0.493 ns after the fall of scan_clk at the mux
    (ECO) Clock select of adc: 2 delay cells, 2 added, the select moves 0.085 to 0.475 ns after the fall of scan_clk at the mux
    (ECO) Clock select of apb: 3 delay cells, 2 added, the select moves 0.098 to 0.567 ns after the fall of scan_clk at the mux

Between the tree stage's estimate and the ECO's extraction the APB and adc selects lost 0.3 to 0.4 ns, and the ECO's step put it back.

.. list-table::
   :header-rows: 1

   * - figure
     - lay-3 (b2005ab)
     - pin-2 (8717c02)
     - lay-4 (4937c23)
     - limit
   * - core tree, slow corner, func and capture
     - 2.286 to 2.612 ns
     - 2.306 to 2.761 ns, skew 0.455 ns
     - 2.307 to 2.590 ns, mean 2.499 ns, skew 0.283 ns
     - at most 2.7 ns, skew 0.6 ns
   * - adc tree, slow corner
     - 
     - 2.369 to 2.590 ns
     - 2.362 to 2.581 ns
     - at most 2.7 ns
   * - earliest ``scan_en`` to the APB select, fast corner
     - after the fall of ``scan_clk`` there
     - 0.649 ns, ``scan_clk`` low there from 0.785 ns
     - 1.366 ns, ``scan_clk`` low there from 0.789 ns (core 0.734 and 0.285 ns, adc 1.325 and 0.721 ns)
     - after the fall
   * - ``make check-scan-enable-bad``
     - fails as expected
     - misses "select apb before rise"
     - fails as expected (4 items)
     - its expected set
   * - setup, hold (sign-off)
     - 
     - +0.101, +0.055 ns
     - +0.097, +0.057 ns
     - met
   * - power in steady output
     - 
     - 127.87 mW
     - 127.94 mW
     - at most 130 mW
   * - sign-off verdict
     - 
     - OPEN, 29 passed, record open
     - FAIL, 26 passed; grid, ir and electrical failed; record open
     - PASS

``make check-clock-table``, ``check-scan-enable`` and ``check-scan-enable-bad`` pass, and so do all 23 own checks of ``make signoff`` (``check-antenna-gds`` among them). Every clock-tree pin reads at most 0.1413 ns of slew at the typical corner. The clock controller simulation passes at all three corners, with the selects switching 1.17 to 2.21 ns after ``scan_en`` at the typical corner, 2.04 to 3.68 ns at the slow and 0.72 to 1.42 ns at the fast.

Misses of lay-4
---------------

The sign-off failed three checks that pin-2 had passed:

::

    fail pins: 10 supply pins are on no net of their kind (global_connect ties cells that were added late):
      scan_select_pad_apb_0/VDD, scan_select_pad_apb_0/VSS, scan_select_pad_apb_2/VDD, ...
    error run: the current of scan_select_pad_apb_0, scan_select_pad_apb_2, scan_select_pad_apb_1 and 2 more
      cannot be counted, since their supply pins are on no supply net
    fail slew/func/slow_1p08V_125C: 13 pins over; worst _257988_/A 1.003 ns (at most 1), ANTENNA_166/A 1.003 ns (at most 1)

- Grid and IR drop: the select step makes its delay cells dont_touch, and ``global_connect`` passes over a dont_touch cell, so the five cells stayed off VDD and VSS. 3d41d53 joins their supplies before the flag is set; tried on pin-2's extraction, where the four cells that the step adds there are on VDD and VSS. It has not run in the flow, and the IR drop of lay-4 was not measured.
- Slew: the 13 pins are the 6 gate inputs and 7 antenna diodes of one net, ``u_combiner.operand[213]``, driven by a ``sg13g2_sdfrbpq_1``, at 1.003 ns against 1.0 ns at the slow corner. The ECO takes every antenna diode off its net while ``repair_design`` runs (2,106 pins, so that Liberty's fanout limit splits no net for them), so ``repair_design`` read this net without its seven diodes. The ECO's own report after it showed the same 13 pins at 1.00 ns. This is not mended.
- ``b2005ab`` was not laid out again from an empty build folder, so it is not known whether lay-3's synthesis and placement would have shown the two misses of pin-1.

Runs release-3, eco-7 and signoff-3b: the 5-point combiner from a clean checkout
================================================================================

Release-3
---------

Run release-3 is ``make signoff SIGNOFF_ARGS=--record`` in a clean checkout of commit 504e02a with an empty build folder (8 threads); it took 3 h 5 min.
It built the 5-point combiner through every stage, the ECO included, wrote the hand-off views, ran the whole sign-off and every own check.

.. list-table:: Stages of release-3
   :header-rows: 1

   * - stage
     - result
   * - placement
     - 53.4% at start; setup WNS -0.059 ns after repair (placement estimate, ideal clocks)
   * - tree and repair
     - functional legs: one ``sg13g2_buf_2`` on core (estimate 2.347 to 2.449 ns), one ``sg13g2_dlygate4sd2_1`` on adc (2.192 to 2.474 ns); 154 hold buffers
   * - global route
     - no overflow (Metal2 51.6%, Metal3 49.1%); setup +0.05 ns after 80 buffers, no hold miss
   * - detailed route
     - 0 violations, then antenna rounds; design area 1,988,316 um2 (58%)
   * - ECO
     - before: setup +0.187 ns, hold +0.053 ns (own extraction, flow SDC); after: setup -0.736 ns
   * - sign-off
     - SIGNOFF FAIL: 26 checks pass, slack and electrical fail, crossings open (tool)

The sign-off's lines:

.. code-block:: text

   FAIL  electrical   22 of 28 items passed, 555 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout9892/X 341 fF (at most 300)
           fail capacitance/shift/slow_1p08V_125C: 2 pins over; worst fanout9901/X 348.5 fF (at most 300), fanout9892/X 341 fF (at most 300)
   FAIL  slack        52 of 54 items passed, 569 s
           fail setup/func/slow_1p08V_125C: -0.73644 ns (at least 0), u_rotator.sin_rdata[5]$_DFF_PN0_/Q to u_rotator.bs_hi[23]$_DFF_PN0_/D; 17 of 17268 endpoints miss, by 7.019 ns in all

Every other check passed: bench (18 of 18), coverage, mutants, gatesim (24 of 24), equivalence, placement, antenna, grid, macros, parasitics, corners, power (120.2 mW), constrained, clocks, sdc, exceptions, ir (VDD 0.15%, VSS 0.10%), rtl, routing, lvs and drc (0 errors in the main, front-end, back-end and well rules; the extra rules are not run).
Hold WNS is +0.023 ns.
Every own check passed: clock table (38 rows, 0 missed), scan shift, four-state reset, clock controllers, TM2.bR (no TopMetal2 drawn), utilization, the shift-mode proof, and every bad case.

Cause of the two failures
~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO read the same setup WNS as the sign-off, -0.736 ns, so its extraction is a faithful stand-in, and the miss was made in the ECO.
Its ``repair_design`` found 8 fanout violations and split them with 14 buffers.
Liberty's fanout limit counts antenna diodes, the sign-off's does not: ``fanout5094`` drove 5 loads and 11 diodes.
The split put ``fanout9897`` (``sg13g2_buf_1``) on 0.268 pF with a slew of 1.68 ns, which adds 1.26 ns to the path from the sine-table register to the rotator's product, and two more of those buffers drive 341 and 348.5 fF.
The repairs after it could not see any of this, because the new nets had no parasitics until they were routed.

The ECO now takes every antenna diode pin off its net while ``repair_design`` runs (245 pins on this database) and puts it back after.

Mean insertion
~~~~~~~~~~~~~~

The clock table of release-3 (slow corner, func and capture):

.. list-table::
   :header-rows: 1

   * - domain
     - min
     - mean
     - max
     - skew
   * - core
     - 2.275
     - 2.446
     - 2.494
     - 0.220
   * - core controller flops
     - 2.431
     - 2.431
     - 2.432
     - 0.001
   * - adc
     - 2.206
     - 2.310
     - 2.355
     - 0.148
   * - adc controller flops
     - 2.171
     - 2.172
     - 2.173
     - 0.001

Shift mode over all three trees: 1.947 to 2.229 ns, skew 0.282 ns.
The core tree is inside 2.5 +- 0.1 ns and the adc tree 0.09 ns below it, because the tree stage sized the leg on its estimate, which reads the adc tree long.
The clock table of 504e02a only printed the mean; it now fails a mean outside the aim, and its bad case shows it.

Eco-7: the ECO of the next commits on release-3's routed database
-----------------------------------------------------------------

Run eco-7 is ``flow/eco_extract.tcl`` and ``flow/eco.tcl`` of d7cadf4 (diodes off their nets, legs trimmed on the extraction) called directly with 6 threads on release-3's ``5_3_fillcell.odb``, with the flow SDC of that commit.

.. code-block:: text

   Functional leg of core_clk: 2 cells, mean arrival 2.445 to 2.532 ns at the slow corner on the extraction, aim 2.5 ns.
   Functional leg of adc_clk: 2 cells, mean arrival 2.309 to 2.483 ns at the slow corner on the extraction, aim 2.5 ns.
   [INFO RSZ-0038] Inserted 3 buffers in 3 nets.
   Antenna diode pins off their nets during repair_design: 245

.. list-table:: ECO's own extraction, flow SDC
   :header-rows: 1

   * - figure
     - release-3 before the ECO
     - release-3 after its ECO
     - eco-7 after
   * - setup WNS, slow
     - +0.187 ns
     - -0.736 ns
     - +0.184 ns
   * - hold WNS, fast
     - +0.053 ns
     - +0.056 ns
     - +0.053 ns
   * - slew violations, slow
     - 3 pins (2.80 ns at most)
     - none
     - none
   * - capacitance violations
     - none
     - 2 pins
     - none
   * - mean arrival core / adc, slow
     - 2.445 / 2.309 ns
     - unchanged
     - 2.532 / 2.483 ns

Five cells were new, ten nets were routed again, and the router ended at 0 violations after one antenna round, in 43 minutes.

Signoff-3b: the sign-off's timing on eco-7
------------------------------------------

Run signoff-3b took eco-7's database through the finish stage (ORFS ``do-finish`` and ``do-gds`` on a copy of release-3's build folder, in a checkout of 330d7e2 whose stage keys were not used) and ran ``signoff run --only slack,electrical,routing,antenna`` on it:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 119 s
   PASS  electrical   28 of 28 items passed, 364 s
   PASS  slack        54 of 54 items passed, 366 s
   PASS  routing      6 of 6 items passed, 704 s
   figures: wire_length_um=3.8628e+06 period_ns=8.333 setup_slack_ns=0.18423 hold_slack_ns=0.023703

Setup is +0.184 ns and hold +0.024 ns in every mode and corner, and no electrical limit is broken.
The project's clock table on that database and signoff-3b's parasitics (with the mean check of d7cadf4) gives 38 rows and 0 missed: at the slow corner in func and capture, core 2.388 / 2.559 / 2.607 ns (min / mean / max, skew 0.220 ns) and adc 2.444 / 2.548 / 2.592 ns (skew 0.148 ns), controller flops 2.429 and 2.173 ns, and 0.281 ns over all three trees in shift.
Both means are inside 2.5 +- 0.1 ns and every sink is under 2.7 ns.
The other checks (DRC, LVS, IR, the benches and every own check) did not run on this database, and it was not made by one ``make signoff``.

Not run
-------

- No whole sign-off has run on the ECO of d7cadf4: signoff-3b ran four of its checks on eco-7's database, and no clean ``make signoff`` has run on the final commit.
- The fanout report still lists drivers over 8 loads, all with antenna diodes among their loads; the sign-off passed fanout on release-3.
- The ECO's repairs still cannot see the parasitics of nets that they create; only the extraction after the ECO shows them.

Correction, release 1.1: the crossings stop in shift mode came from the shift SDC, which left ``scan_en`` free, and not from the tool (run record "Release 1.1", section "Constraints on release-4's database").

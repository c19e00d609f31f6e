Runs bench-3, eco-1, release-2, route-2 and route-3: the sign-off's RC corners, an ECO that did not route, timing met
=====================================================================================================================

Bench-3: the shift-mode parts of the bench
------------------------------------------

Signoff-1 failed gatesim on the final netlist in the shift-mode parts of bench runs regs and tapcollide.
Those parts run the functional logic on ``scan_clk`` with ``scan_en`` high, which holds for the RTL only: in the netlists with scan, the flops then shift.
Commit 85531e6 runs them only with ``+shift``, in an ``[[extra_bench]]`` of ``signoff/orvieto_bag.toml`` on the RTL, where they count for coverage and mutants; the chains of the final netlist are flushed by ``make sim-scan``.
The first try failed the bench check (``clock/scan_clk: period_ns is 40.0; no run toggled it``), since the bench check reads only the main runs; ``scan_clk`` now runs at its period through the whole workload run, which must not notice it (test_mode low).
Run bench-3 (``signoff run --only bench`` on 85531e6): 18 of 18 items, 222 s.

Eco-1: why the flow's slack was 0.35 ns better than sign-off's
--------------------------------------------------------------

Route-1's own report (flow extraction) gave setup WNS +0.282 ns, and signoff-1 -0.071 ns on the same database.
The path ``u_regbank.cmd_addr[4]`` to ``u_regbank.freq[112]`` read +0.380 ns with the flow's SPEF and -0.071 ns with the sign-off's, under the same SDC and Liberty.
The two SPEF files differ in one header line: the sign-off's slow-corner file has ``*C_UNIT 1.12 PF`` and its fast-corner file ``*C_UNIT 0.88 PF`` (maximum and minimum RC), while the flow's is nominal.
Restoring the technology LEF's via resistance (20 ohm a via on Via1 to Via4, where the platform's RC file leaves 2 ohm in the database) moved the WNS by 0.001 ns only.

``flow/eco.tcl`` extracts the routed database with the kit's rules and the LEF's via resistance and reads it at x1.12 (slow) and x0.88 (fast).
On the route-1 database it reproduced signoff-1 exactly: setup WNS -0.071 ns, TNS -0.242 ns; hold WNS -0.052 ns, TNS -0.298 ns; the same 2 slew pins and ``clkbuf_0_apb_tree_clk`` with a fanout of 16.
Its own fanout report also listed two nodes of the core macro tree (14 and 10 loads), but 9 and 5 of those loads are antenna diodes, which the sign-off leaves out of the fanout; the split now leaves diodes out too, and only the apb root (16 buffers) was split, over two buffers.
Repairs on the extracted database: 3 buffers for slew, capacitance and fanout (``repair_design``), 2 cells resized for setup (estimated WNS +0.045 ns), 38 hold buffers for 60 endpoints (estimated hold WNS +0.031 ns); 45 new or resized cells, 85 nets to route again.

The detailed route did not work on the re-read database:

- The router stopped with DRT-1010 ("Unsupported non-orthogonal wire") on 36 nets that the ECO had not touched, all at off-grid port and macro pins. Each of them holds an extended point in its wire; the router cannot read back that part of what it wrote. Removing the wires of every net with an extended point (2,083 nets) let it run.
- It then read 376,989 violations after the first pass and 374,663 after the second, where the first route of the block had 11,795 after its first pass. The run was stopped.
- A probe on the unedited routed database, with only the wires of those 2,084 nets removed, read 1,628 violations after the first pass. So one of the ECO's own steps causes the rest; the most likely is the incremental global route in a fresh session, which may give new guides to nets that keep their old wires. It is not found yet.

``make eco`` is therefore outside the chain, and the finish stage reads the routed database as before.
What the run did decide is where the misses come from: the flow repaired against nominal capacitance, 12% below the sign-off's slow corner.

Route-2: estimates at the sign-off's RC corners
-----------------------------------------------

Commit baa5248 gives every stage the platform's RC values with the capacitance scaled per corner (``flow/layer_rc.tcl`` as ``LAYER_PARASITICS_FILE``: x1.12 slow, x0.88 fast), and splits clock nets over the fanout limit right after the tree (``flow/clock_fanout.tcl``), before the tree stage's repair.
The flow's final report and the hand-off Liberty read the flow's SPEF at the same corners (``flow/rc_corner.tcl``).

Run route-2 is that flow in the working checkout (8 threads), from the floorplan on (the synthesis key did not change); run signoff-2 is ``make signoff SIGNOFF_ARGS=--record`` on it, the whole sign-off and every own check.

- Placement: -0.022 ns setup at the slow corner on the scaled estimates. After the tree: -0.459 ns before and -0.218 ns after repair (41 buffers, 142 hold buffers); the mean arrival read 2.501 ns (core) and 2.516 ns (adc) on those estimates. At global route: -0.766 ns before repair, +0.033 ns after (139 buffers inserted, 133 cells resized, 14 buffers removed), hold +0.062 ns after 14 hold buffers; no overflow.
- The tree stage split ``clknet_0_apb_tree_clk`` (16 loads) over two buffers.
- Detailed routing: 11,762, 2,786, 2,156, 20 and 0 violations, then one antenna round (358, 19, 10, 0); 43 minutes. Design area 1,634,600 um2, 57% utilization. Floorplan to GDS took 80 minutes.

Sign-off (signoff-2), against release-2 on the same RTL:

.. list-table::
   :header-rows: 1

   * - figure
     - release-2 (nominal estimates)
     - signoff-2 on route-2 (estimates at the RC corners)
   * - setup WNS, slow
     - -0.071 ns, 4 endpoints
     - +0.194 ns, met in every mode
   * - hold WNS, slow / typical / fast
     - -0.048 / -0.038 / -0.052 ns
     - -0.103 / -0.074 / -0.060 ns (8, 8 and 29 endpoints in func)
   * - slew
     - 3 pins over (3.042 ns)
     - 2 pins over (``_200691_/A`` 2.785 ns, ``_200681_/Y`` 2.780 ns, against 2.507 ns)
   * - capacitance, fanout
     - 2 and 1 pins over
     - pass
   * - crossings
     - func: ``scan_out[2]``; shift: tool
     - func and capture pass; shift: tool
   * - cell area (sign-off)
     - 993,683 um2
     - 995,010 um2
   * - power (sign-off's workload)
     - 90.71 mW
     - 90.76 mW

Every hold miss is at an SRAM data pin, such as ``u_align_delay.u_dl0.g_512.u_macro/A_DIN[14]`` from ``u_resampler.r_q[14]`` and ``u_eb.g_256.u_macro/A_DIN[17]`` from ``u_tuner_if.word_i[5]``.
The SRAMs' Liberty asks for 0.88 ns of hold at the slow corner (``u_eb``, A_DIN[17]: data 0.65 ns after its flop's clock edge, the SRAM's clock 0.08 ns earlier than the flop's); the repair at global route had estimated these paths at +0.062 ns or better.
So routing and extraction cost those paths up to 0.17 ns against the estimate.
Signoff-2 passed everything else: lock, design, size, structure, equiv, placement, bench, antenna, grid, parasitics, corners, coverage, clocks, constrained, exceptions, sdc, routing, macros, gatesim (24 of 24), rtl, mutants, power, ir, lvs, drc (0 errors, extra rules not run, density not checked) and goals; drc and record failed only on their stale pending rows, which are now removed, and ``runs/signoff.csv`` holds signoff-2's figures.

Own checks on route-2 (in signoff-2): the clock table passes (38 rows, 0 missed): core 2.088 / 2.239 / 2.381 ns and adc 1.763 / 1.989 / 2.052 ns at the slow corner in func, controller flops 2.504 ns (core) and 2.546 ns (adc), skew at most 0.293 ns per tree and 0.343 ns over all three trees in shift.
Scan shift, four-state reset, clock controllers, TM2.bR, utilization and every bad case passed.
The shift-mode proof first failed: the tree builder had hung a dummy load (``clkload517``, whose output drives nothing) on ``scan_clk``, which the proof counted as a stray load. It now accepts a load that drives nothing, and its bad case gained a flop on ``scan_clk`` that does drive a net, which it still catches; on route-2 it passes 9 of 9.

Release-2: make signoff from a clean checkout
---------------------------------------------

Run release-2 is ``make signoff SIGNOFF_ARGS=--record`` in a clean checkout of commit 85531e6 (8 threads), started with an empty build folder.
Its flow repeated route-1 stage by stage: the same stage keys, the same router counts (11,795, 2,817 and 2,335 violations after the first three passes), 0 violations at the end, the same design area of 1,633,272 um2 (57% utilization) and the same timing.
Detailed routing took 68 minutes; synthesis to GDS about 1 h 40 min; the whole sign-off command 27 minutes (1,636 s), now that the kit's extra rule decks are left out (``[decks] extra_rules = false``, as a release does above 10,000 cells, and printed on every run).

The sign-off ran whole, in func, shift and capture at the slow, typical and fast corners.
It passed lock, design, size, structure, equiv, placement, bench (18 of 18), antenna, grid, parasitics, corners, coverage, clocks (27 of 27), constrained (26 of 26), exceptions, sdc (35 of 35), routing, macros, rtl, mutants, power, ir and lvs (12 of 12).
Three checks failed only because a pending row had nothing left under it, and each of those rows is now gone:

- gatesim: every run on the synthesized and the final netlist, from three random starts and from all ones (the shift-mode parts now run on the RTL only, bench-3 above);
- drc: 0 errors in the kit's main, front-end, back-end and well rules; the extra rules were not run, and density was not checked;
- record: the 14 main figures were written to ``runs/signoff.csv`` of that checkout.

Open, under their rows in ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - slack, setup, func and capture, slow
     - -0.071 ns, ``u_regbank.cmd_addr[4]`` to ``u_regbank.freq[112]``, 4 of 12,704 endpoints, -0.242 ns in all
   * - slack, hold
     - -0.048 ns slow, -0.038 ns typical, -0.052 ns fast (25 endpoints in func, 30 in shift), at ``u_rotator.u_sin.u_macro/A_DIN[16]`` and other SRAM data pins
   * - electrical
     - 3 slew pins (worst ``_204275_/A`` 3.042 ns against 2.507 ns), ``u_align_delay.u_dl1.g_512.u_macro/B_DOUT[11]`` at 66.54 fF and ``u_eb.g_256.u_macro/B_DOUT[5]`` at 66.35 fF against 64 fF, ``clkbuf_0_apb_tree_clk`` with a fanout of 16 against 8
   * - crossings, func
     - ``u_tuner_if.u_rptr_sync.q[0]`` (adc_clk) to ``scan_out[2]`` (core_clk): the adc chain's ``scan_out`` had its output delay from core_clk (fixed in c527ca0: each ``scan_out`` takes its own chain's clock)
   * - crossings, shift
     - "mode shift: no clock of the SDC reaches a register", as in signoff-1 (signoff 1.6d); a ``tool:`` row

Every own check that ``make signoff`` runs passed: the clock table (38 rows, 0 missed; core 2.058 / 2.223 / 2.385 ns and adc 1.796 / 1.898 / 1.985 ns at the slow corner in func, skew at most 0.328 ns per tree and 0.329 ns over all three trees in shift), scan shift through 8 of 8 chains, four-state reset, the clock controllers (14 of 14 nodes), TM2.bR (no TopMetal2 shapes), utilization (52.19% at start), and every bad case.
``make signoff`` exits 1, since the verdict is SIGNOFF FAIL and not SIGNOFF PASS.

Route-3: more hold at the SRAMs' data pins, a slew margin
---------------------------------------------------------

Route-2 left two kinds of miss, and each fix follows from its paths:

- Hold at SRAM data pins: sign-off read them up to 0.17 ns worse than the repair's estimate at global route. ``constraints/flow.sdc`` (the flow's SDC alone) now gives the SRAMs' clock pins 0.2 ns of hold uncertainty, 0.15 ns over the specification's 0.05 ns, which the sign-off SDCs keep.
- Slew: two two-pin nets read 11% over the limit. ``SLEW_MARGIN = 20`` makes ``repair_design`` aim 20% under it.

Run route-3 is ``make finish`` in a clean checkout of commit 9402350 (an empty build folder, 8 threads); the checkout was then rebased onto the later commits of records and tools (the stage keys did not change) and ``make signoff SIGNOFF_ARGS=--record`` ran in it (run signoff-3).

- After the tree: 332 hold endpoints, 93 hold buffers. At global route: setup -0.034 ns estimated after repair (144 buffers), hold +0.064 ns after 18 hold buffers; no overflow.
- Detailed routing: 12,047, 2,768, 2,312, 22 and 0 violations, two antenna rounds; 46 minutes. Design area 1,638,046 um2 (57%).

Signoff-3 met every timing and electrical limit: setup WNS +0.190 ns and hold WNS +0.004 ns (shift, fast corner) over every mode and corner, and slew, capacitance and fanout pass.
It passed 26 checks: lock, design, size, structure, equiv, placement, bench, antenna, parasitics, electrical, slack, corners, grid, coverage, constrained, clocks, sdc, exceptions, routing, macros, gatesim, rtl, power, mutants, ir, drc (0 errors in the main, front-end, back-end and well rules; the extra rules not run, density not checked), lvs and goals; slack and electrical failed only on their pending rows, which had nothing left under them and are removed.
Still open: crossings in shift mode (the ``tool:`` row). ``runs/signoff.csv`` holds signoff-3's figures, and the picture in the README is route-3's.

Correction, release 1.1: the crossings stop in shift mode came from the shift SDC, which left ``scan_en`` free, and not from the tool (run record "Release 1.1", section "Constraints on release-4's database").

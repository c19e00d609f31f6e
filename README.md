# Orvieto-BAG

Orvieto-BAG is the band aggregator of a satellite gateway demodulator, in IHP SG13G2.
It takes one carrier of up to 90 MHz that the RF side has split over four tuners, as four complex slices of 28 Msps interleaved on one word stream, and rebuilds it as one complex stream of 120 Msps for the demodulator back end.
The datapath is an elastic buffer, a cubic Farrow resampler on one shared read position with its timing loop, an alignment delay line, NCOs and a rotator with pilot loops that lock slices 1 to 3 to slice 0, a group-delay equalizer and a polyphase combiner: a 5-point inverse DFT for the tuners' 24 MHz spacing and four branches of a 31-tap prototype.
It runs on four clocks (``core_clk``, ``adc_clk``, ``apb_clk``, ``scan_clk``) in three modes (func, shift, capture), with six kit SRAMs, in one flat level ``orvieto_bag``.

<img src="runs/img/final.png" width="480" alt="routed layout: SRAMs in grey, cells in blue, scan flops in green, clock buffers and controllers in orange, spare cells in magenta, TopMetal1 straps in red">

The picture is the routed design of run release-10 (release 1.3, see runs/), without its fill cells; the 54 spare groups are in magenta.

## State

The design is **signed off as release 1.2**: ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit ab5f484 with an empty build folder (run release-8) ends SIGNOFF PASS with 29 checks passed, and the release bars (``signoff run signoff/orvieto_bag.toml --release``, run release-1.2) end SIGNOFF PASS on its database with 30 checks passed.
Every own check of ``make signoff`` passes on it.

**Release 1.3 is built but not signed off.** It adds spare cells to the base layers and places tuner_if by the tuner pins, with release 1.2's RTL.
Run release-10 built it from a clean clone of commit 81c7c0d with an empty build folder; its ``make signoff`` stopped at the hand-off on a fault of the spare check's group radius, and was continued in the same build folder at commit 60b2312, whose stage keys are the same, through the hand-off, the sign-off and the own checks.
The sign-off ends SIGNOFF FAIL with 26 checks passed and three failed, all on two nets:

- antenna: ``net10957`` on Metal2 at EB's ``A_DIN[21]``, ratio 200.93 against 200.00, left by the ECO's reroute; the ECO's four rounds of ``repair_antennas`` each added a diode, which stands outside the macro halo and joins the pin only through Metal3, so the ratio did not move;
- electrical: slew 0.618 ns at the same pin against the SRAM's 0.5952 ns, from those four diodes' load;
- slack: setup -0.115 ns at the slow corner in func and capture, from ``u_resampler.r_slot[0]`` to DL0's ``B_ADDR[6]``, one endpoint; the ECO's own extraction had read +0.019 ns.

Of the own checks of ``make signoff``, 20 of 21 pass; ``check-clock-table`` fails on the adc tree's latest sink (2.768 ns at the slow corner against 2.7 ns), which is one of the adc reset synchronizers outside the tuner_if region.
The release bars were not run on it, since the sign-off failed. The four misses stand in ``signoff/pending`` with their figures.
The ECO script changed after release-10 (one shared proc), so release-10's ECO stage is no longer a build of the latest commit.
The tree, the spare cells and the tuner_if region are in place (below); the three failures are the next work, and release 1.3's commit will be the one whose clean run passes.

**Release 1.3.1** (``STATUS.SAT`` as a metal-only change on release 1.3's spares) is not built. Its RTL, model, bench and specification change is in rtl/, model/, tb/ and doc/ from this commit on; the bench passes (18 of 18 items) and fails in six runs on release 1.3's RTL, and the mutants score 30 of 30 and 20 of 20 (run satpatch-1). ``tools/eco_patch.py`` gives the functional patch (10 cells and two flops on release 1.2's netlist, run satpatch-1).

**Release 1.2** is the design and database of commit ab5f484 (run release-8). Its workload power is 92.9 mW, and 138.4 mW in steady output.
**Release 1.1** (commit 20ae8b6, runs release-7 and release-1.1) stays buildable from its commit: setup +0.107 ns, hold +0.012 ns, workload power 120.4 mW, SIGNOFF PASS (29 checks, and 30 at the release bars). Its ``make signoff`` reports failure on its own passing run, because the target compared the whole verdict line with ``SIGNOFF PASS``.

Changes in release 1.3:

- Spare cells (Orvieto-BAG plan, section "Spare cells"): 54 groups of 16 cells (a scan flop, ten small gates, an open antenna diode and three tie cells) on a grid of 214.6 by 242.6 um, 864 cells, 1.16% of the logic cells. The flops are on their domain's tree and chains, the gates' inputs on tie cells. ``make check-spares`` counts them by group in the final database, ``make check-spares-place`` in CI on the placed one, and ``make handoff`` writes their list.
- tuner_if is held by a placement region between the tuner pins and EB's port A (``flow/global_place_pre.tcl``). Its flops moved from x 263 to 1,379 um, y 45 to 321 um (release-8) to x 85 to 220 um, y 359 to 968 um (release-10).
- One shared insert, measure and back-off of clock leg cells (``flow/clock_leg.tcl``) for the functional legs, the scan legs and the ECO.
- ``make power-steady`` and ``make port-slacks`` give the steady-output power and the port slacks from the repository.

| target | specification | measured | run |
|---|---|---|---|
| bench, all twelve runs | pass | 18 of 18 items pass on the RTL | release-8 |
| tuner plan, through the RTL | every tone at its own frequency, within 0.3 dB of the stated gain; images and aliases 20 dB down | within 0.08 dB; largest other component -21.21 dB; the 4-point combiner fails every tone | release-4, model-4 (RTL unchanged since) |
| samples per cycle (workload run) | 1.0 | 1.0 | release-8 |
| coverage of the bench | 90% of lines and of branches | 100% of lines and of branches | release-8 |
| mutants | 85% of all, 70% in control logic | 96.7% and 95.0% with the design's own bench | release-8 |
| gate-level simulation | every run on both netlists | 24 of 24 items pass | release-8 |
| planned size | about 32,000 cells | 74,675 logic cells at EQ_TAPS 3 (Booth), 35,625 of them in the combiner | release-8, synth-6 |
| outline | 1.6:1, long side east-west, 53% at start; die at most 3,610,000 um2 | die 2400.96 x 1500.66 um (1.600:1, 3,603,025 um2), core 2360.64 x 1455.30 um, 53.35% at start | release-8 |
| setup, every mode and corner | met | WNS +0.189 ns (func, slow corner) | release-8 |
| hold, every mode and corner | met | WNS +0.008 ns (shift, fast corner) | release-8 |
| port budgets at the neighbours' latency | ``tnr_*`` 4.2 ns, ``dmd_pilot`` 3.8 ns, ``dmd_*`` 3.3 ns, from trees of 2.7 ns | charged 0.135 to 0.233 ns at slow and 0.090 to 0.159 ns at fast; worst slacks 1.981 ns (``tnr_*`` setup), 2.912 ns (``dmd_pilot``), 0.169 ns (``dmd_*`` output hold, fast), 0.027 ns (``tnr_*`` hold, fast) | release-8, ports-3 |
| insertion delay, core and adc, func and capture, slow | mean 2.5 +- 0.1 ns, at most 2.7 ns | core mean 2.467 ns (2.245 to 2.524 ns), adc mean 2.576 ns (2.472 to 2.665 ns) | release-8 |
| skew per domain, every mode | at most 0.6 ns | at most 0.279 ns per tree; shift over all three trees 0.357 ns | release-8 |
| clock-pin slew, typical corner | at most 150 ps | 119.7 ps | release-8 |
| slew, capacitance, fanout | Liberty's limits and 1.0 ns of slew on every pin | met; worst data slew 0.971 ns (slow corner), worst capacitance and fanout well inside | release-8 |
| workload power (whole workload run, typical corner) | at most 110 mW | 92.9 mW: clock network 19.5, registers 47.6, combinational 22.1, macros 3.8 mW | release-8 |
| power in steady output (last 34 us of the workload run) | budgeted at 140 mW in the plan; no limit | 138.4 mW (release 1.1: 165.8 mW) | power-steady-2, power-steady-1 |
| static IR drop | at most 3% per rail | 0.081% (ideal supplies on the TopMetal1 pins) | release-8 |
| routing, antennas, LVS | clean | clean | release-8 |
| DRC | clean, no waiver | 0 errors in the kit's main, front-end, back-end and well rules; the extra rules are not run (``[decks] extra_rules = false``) and density is not checked | release-8 |
| TopMetal2 spacing TM2.bR | 5 um | no TopMetal2 drawn, passes | release-8 |
| scan chains | 8 (1 adc, 1 apb, 6 core) | 8 chains, 8,477 flops; shift simulation passes; no flop captures D on scan_clk (shift-mode proof) | release-8 |
| scan enable | settles within the shift period and before the first capture pulse | worst SCE setup 6.390 ns at slow; selects move 2.7 to 3.7 ns after the port, inside the low phase of ``scan_clk`` | release-8 |
| clock controllers | two full pulses per capture, domains in turn, no runt | passes at the typical, slow and fast corners, 380 swept triggers each | release-8 |
| crossings | every crossing listed and of its scheme | 12 of 12 (func and capture listed, shift only shifts the chains) | release-8 |
| timing models | agree with the routed design | within 0.001 ns at sample ports of every interface, func and shift, both corners (limit 0.02 ns) | release-8 |

The table gives release 1.2's signed-off figures. Release 1.3 (run release-10, not signed off) differs in these:

| target | specification | release 1.3, release-10 |
|---|---|---|
| setup, every mode and corner | met | **missed**: -0.115 ns, func and capture at the slow corner, one endpoint (``u_resampler.r_slot[0]`` to DL0 ``B_ADDR[6]``) |
| hold, every mode and corner | met | +0.001 ns (shift, fast corner) |
| antennas | clean | **missed**: ``net10957`` at EB ``A_DIN[21]``, ratio 200.93 against 200.00 |
| slew at the SRAM pins | Liberty's 0.5952 ns | **missed**: 0.618 ns at EB ``A_DIN[21]`` |
| insertion, adc, func and capture, slow | mean 2.5 +- 0.1 ns, at most 2.7 ns | **missed**: mean 2.591 ns, latest 2.768 ns (the adc reset synchronizers) |
| insertion, core, func and capture, slow | as above | mean 2.462 ns (2.231 to 2.524 ns) |
| skew per domain, every mode | at most 0.6 ns | at most 0.293 ns per tree; shift over all three trees 0.449 ns |
| workload power | at most 110 mW | 94.3 mW; 140.8 mW in steady output (run power-steady-4) |
| port budgets | as above | worst slacks 2.026 ns (``tnr_*`` setup), 0.106 ns (``tnr_*`` hold, fast), 0.181 ns (``dmd_*`` output hold, fast) (run ports-5) |
| spare cells | about 1% of the logic cells, every group whole | 864 cells in 54 groups (1.16%), ``make check-spares`` passes |
| tuner_if between the tuner pins and EB | floorplan | flops at x 85 to 220 um, y 359 to 968 um |
| static IR drop | at most 3% per rail | 0.091% |

Insertion and skew per domain, mode and corner (clock table of release-8, ns):

| mode | corner | core mean (min to max) | adc mean (min to max) | apb mean | skew core / adc / apb |
|---|---|---|---|---|---|
| func, capture | slow | 2.467 (2.245 to 2.524) | 2.576 (2.472 to 2.665) | 1.044 | 0.279 / 0.193 / 0.016 |
| func, capture | fast | 1.011 (0.921 to 1.037) | 1.085 (1.038 to 1.114) | 0.432 | 0.117 / 0.076 / 0.008 |
| shift (all on scan_clk) | slow | 2.280 | 2.326 | 2.314 | 0.357 over all three trees |
| shift (all on scan_clk) | fast | 0.922 | 0.953 | 0.964 | 0.150 over all three trees |

The run record "Release 1.2: workload power" in runs/ gives the breakdown before and after, the estimates and the trials, and the table of runs lists every run.

## Using it

The project needs these installed tools: the ``signoff`` command (sign-off of the block; `signoff help`), OpenROAD-flow-scripts in ``$FLOW_HOME`` with the IHP SG13G2 platform, the IHP SG13G2 PDK in ``$PDK_ROOT``, Yosys with ``read_slang``, Verilator 5, Icarus Verilog, OpenROAD, KLayout and Python 3 with pytest and NumPy.
The ``signoff`` command is the project's sign-off, and only its verdict SIGNOFF PASS signs the block off.

| command | what it does |
|---|---|
| ``bash .ci/run`` | the test command: model tests, `signoff run ... --only lock,design,bench`, coverage and mutants, the flow through placement with its checks and bad cases (`make ci-flow`), `signoff run ... --early` on the placed database, and the floorplan and scan check |
| ``make signoff`` | builds everything from the checkout to GDS and the hand-off views, runs `signoff run signoff/orvieto_bag.toml` and every check of the project, and lists the results in ``build/logs/signoff_summary.txt`` |
| ``make synth``, ``floorplan``, ``place``, ``cts``, ``grt``, ``route``, ``eco``, ``finish`` | the flow stages; a stage is redone when the content of its inputs changes |
| ``make eco`` | the ECO on the routed database (``flow/eco_extract.tcl``, ``flow/eco.tcl``): clock fanout, the functional clock legs, slew, capacitance, setup and hold at the sign-off's RC corners, then an incremental detailed route; ``finish`` reads its ``5_4_eco.odb`` |
| ``make handoff`` | the views for the chip in ``build/handoff``: GDS, LEF, Liberty models in func, shift and capture at the slow and fast corners, the netlist with and without supply pins, SPEF at both RC corners and one SDC per mode (doc/integration.rst, section "Hand-off views") |
| ``make check-timing-model`` | times sample ports of every interface and clock on the routed design and through the Liberty model at the same corner, in func and shift |
| ``make check-spares`` | counts the spare cells by group in the final database and fails on a missing, changed, moved or untied one (``tools/spare_cells.py``; ``check-spares-place`` on the placed database in CI, ``check-spares-bad`` on its bad case) |
| ``make check-floorplan`` | holds the placed design and the flow settings to the floorplan and scan targets, chains included |
| ``make check-clock-table``, ``check-tm2``, ``check-utilization`` | insertion and skew per domain, mode and corner; TopMetal2 spacing on the GDS; utilization |
| ``make sim-scan``, ``sim-xstate``, ``sim-clock-ctrl`` | netlist simulations: shift through every chain; four-state reset; the clock controllers through shift, capture and back, with triggers at the fall of ``scan_en``, during the second pulse of a capture and swept across one period of their clock around the fall of the clock select, and the domains pulsed in turn, at the typical, slow (maximum RC) and fast (minimum RC) corners side by side (``sim-clock-ctrl-typ``, ``-slow``, ``-fast`` run one) |
| ``make check-scan-enable`` | times ``scan_en`` to every SCE pin and clock select at the slow and fast corners, which the shift mode holds at 1: setup and hold at the ``scan_clk`` edges with the tester's change 20 to 30 ns after the rise, the selects while both mux inputs are low, and everything settled before the first capture pulse |
| ``make check-shift-proof`` | proves on the final database that no flop captures D on ``scan_clk`` (so the hold false paths of ``constraints/shift.sdc`` are false); ``check-shift-proof-place`` does it on the placed database in CI |
| ``make check-signoff-verdict`` | the verdict test of ``make signoff`` on the cases in ``tests/cases/signoff_verdict``: the passing line passes, the open, failing and partial ones fail |
| ``openroad -python tools/power_breakdown.py --signoff build/signoff/orvieto_bag --odb build/signoff/orvieto_bag/layout/final.odb --out FILE`` | the workload power of a sign-off run by group, by unit (registers, power, toggle rate) and by clock tree (cells by role and drive, switched capacitance) |
| ``make power-steady`` | the sign-off's power check over the steady output of the workload run (``signoff/orvieto_bag_steady.toml``, output in ``build/signoff/orvieto_bag_steady``), printed by group; a reported figure with no limit, outside ``make signoff`` |
| ``make port-slacks`` | worst setup and hold slack of the ``tnr_*``, ``dmd_pilot``, ``dmd_*`` and ``apb_*`` ports under the neighbours' charges, func mode, at the slow and fast corners on the sign-off's SPEF; ``RESULTS=`` and ``SPEF_DIR=`` read another build |
| ``make check-floorplan-bad``, ``check-clock-table-bad``, ``check-tm2-bad``, ``check-utilization-bad``, ``check-shift-proof-bad``, ``check-timing-model-bad``, ``check-scan-enable-bad``, ``check-eco-patch-bad``, ``sim-bad``, ``sim-clock-ctrl-bad`` | each own check failing on its bad case in ``tests/cases`` |
| ``make eco-patch ECO_OLD=FILE`` | the metal-only patch that takes a release's routed netlist (its ``6_final.v``) to this checkout's synthesis (``tools/eco_patch.py``): the changed and new registers, the old nets it taps, the patch mapped onto the spare-cell types with a proof of each patched next state, and a simulation of every register; the patch and its placement data go to ``build/flow/eco_patch`` |
| ``make eco-spares ECO_IN=FILE`` | puts that patch onto the free spare cells of a release's routed, filled database (``flow/eco_spares.tcl``), holds every instance and changed net to the plan, routes the changed nets again and times the new paths at the slow and fast corners on the extraction; the database, reports and list of used spares go to ``build/flow/eco_spares``, and ``ECO_ROUTE=0`` tries the connections alone on an unrouted database; outside ``make signoff`` |
| ``make timing-final`` | routed timing per mode and corner with the flow's extraction, read at the sign-off's RC corners |
| ``make image-final`` | the routed picture in ``runs/img/final.png`` |
| ``python3 model/gen_cases.py`` | regenerates the bench's cases in ``tests/cases`` from the reference model |
| ``python3 tools/outline.py 1182925`` | the die and core for a cell area after scan replacement (um2; 1,182,925 is the synthesis of run synth-6), at 53% and 1.6:1 |

## Layout of the repository

| folder | contents |
|---|---|
| ``rtl/`` | SystemVerilog of the block, one module per file |
| ``tb/`` | the self-checking testbench, and the netlist benches of the project's own simulations |
| ``model/`` | the bit-exact reference model, its tests and the case generator |
| ``tests/cases/`` | generated bench cases and the bad inputs of the project's checks |
| ``constraints/`` | one SDC per mode, and the flow's SDC |
| ``flow/`` | ORFS configuration and hook scripts (floorplan, pins, grid, scan, clock controllers, tree repair, routing, hand-off) |
| ``tools/`` | the project's own checks |
| ``signoff/`` | sign-off configuration and the locked limits |
| ``doc/`` | the plan (specification with floorplan and clocking), the interface specification, the design review table and the integration notes |
| ``runs/`` | the table of runs, run records and the layout pictures |

## Open

- Release 1.3 is not signed off (run release-10): one antenna and one slew miss on EB's ``A_DIN[21]``, a setup miss of 0.115 ns at DL0's read address, and the adc tree's latest sink at 2.768 ns. Its make signoff was continued at a later commit in the same build folder after it stopped at the hand-off, so no clean run of one commit covers it yet.
- Release 1.3.1 (``STATUS.SAT`` on the spares) is not built. ``flow/eco_spares.tcl`` (``make eco-spares``) puts a patch of ``tools/eco_patch.py`` onto free spares of a routed database and reroutes the changed nets; on release-10's final database (trial eco-spares-3) it used 17 spares, changed 38 nets, added, removed, moved or resized no instance, routed with 0 DRC and 0 antenna violations (two spare diodes, one on the base's ``net10957``), and its new paths meet setup and hold at slow and fast on the flow's extraction. It is not yet part of ``make signoff``, and the sign-off of the change as metal-only (``frozen``, ``equiv`` against the resynthesized RTL) is neither configured nor run.
- The workload run gives steady output only for its last 34 us of 111 us; the first 72 us write the registers and memories over APB and fill the pipeline. The sign-off's power, and so the 92.9 mW, averages over the whole run. In steady output the block takes 138.4 mW (run power-steady-2), over the 110 mW that the plan holds for the whole run; registers (57.6 mW) and macros (21.0 mW) then weigh more, and only register clock gating and fewer SRAM accesses would lower them.
- Register clock gating was judged and not taken in release 1.2 (run record "Release 1.2: workload power"): the only clock gates are the three controller gates, and every register is clocked in every cycle.
- In release 1.2 the placed tuner_if flops lie along the south edge (x 263 to 1,379 um, y 45 to 321 um); release 1.3 places them by the pins. The adc reset synchronizers are still outside that region.
- Hold has 8 ps of margin at the fast corner in shift in release 1.2 (release-8), and 0.6 ps in release 1.3 (release-10).
- The kit's extra DRC rule decks are not run: on this die one of them had not ended after 2 h 25 min (signoff-1). Density is not checked.
- The flow's SDC keeps 0.06 ns of extra hold uncertainty at the SRAM clock pins and charges a fixed 0.2 ns to the port budgets at the neighbours' latency; the SRAM margin covers the estimate's remaining error on long nets (runs cts-1 to cts-5).
- The ECO's repairs cannot see the parasitics of the nets that they create; only its extraction afterwards shows them.
- The flow's SDC keeps the crossings' hold false paths on whole cells, scan inputs included, so the flow would not repair hold on a chain link between two such cells; the sign-off's shift SDC ends them on D pins.
- The tuner plan's largest image or alias (-21.21 dB) has 1.2 dB of margin on the stated -20 dB; the crossover dip of 4.7 dB is the cubic Farrow's, which the requirements fix.
- The timing models hold one table per arc, so the earliest clock-to-output equals the latest, they assume an ideal clock edge at the ports, and the capture-mode models are written but not checked.
- The clock controller simulation times cells only, not wires (the SDF's INTERCONNECT delays are dropped), its flops have no setup or hold window (a trigger inside the first synchronizer flop's window is taken as an ideal flop would; the sweep counts such triggers), and its sweep keeps the fall of ``scan_en`` at one phase of each clock (a third of a cycle after an edge) and moves only the trigger. Its bad case runs at the slow corner.
- ``make check-scan-enable`` takes the tester's window for ``scan_en`` (the first half of the low phase of ``scan_clk``) and the 0.25 ns lead of a trigger as given; the sign-off's shift budget of 16 ns after the rise does not describe ``scan_en``, which must change while ``scan_clk`` is low.

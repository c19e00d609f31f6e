# Orvieto-BAG

Orvieto-BAG is the band aggregator of a satellite gateway demodulator, in IHP SG13G2.
It takes one carrier of up to 90 MHz that the RF side has split over four tuners, as four complex slices of 28 Msps interleaved on one word stream, and rebuilds it as one complex stream of 120 Msps for the demodulator back end.
The datapath is an elastic buffer, a cubic Farrow resampler on one shared read position with its timing loop, an alignment delay line, NCOs and a rotator with pilot loops that lock slices 1 to 3 to slice 0, a group-delay equalizer and a polyphase combiner: a 5-point inverse DFT for the tuners' 24 MHz spacing and four branches of a 31-tap prototype.
It runs on four clocks (``core_clk``, ``adc_clk``, ``apb_clk``, ``scan_clk``) in three modes (func, shift, capture), with six kit SRAMs, in one flat level ``orvieto_bag``.

<img src="runs/img/final.png" width="480" alt="routed layout: SRAMs in grey, cells in blue, scan flops in green, clock buffers and controllers in orange, free spare cells in magenta, spare cells used by release 1.3.1 in black, TopMetal1 straps in red">

The picture is the routed design of run release-12 (release 1.3.1), without its fill cells; the 54 spare groups are in magenta, and the 18 spares that release 1.3.1 used, in 8 groups, are in black.

## State

The design is **signed off as release 1.3.1** (commit 0ae4b8e): ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of that commit with an empty build folder (run release-12) built release 1.3 from commit 8fcd679 (``make base``; its final database byte for byte release-11's), put ``STATUS.SAT`` onto its spare cells in the metal and via layers (``make final``) and ended SIGNOFF PASS with 30 checks passed, ``frozen``, ``equiv`` and ``rtl`` among them (the record was written, so not compared); the clock table and every own check of ``make signoff`` pass on its database. The release bars (``signoff run signoff/orvieto_bag.toml --release``, run release-1.3.1) on its database end SIGNOFF PASS with 31 checks passed (the record compared with release-12's figures) and nothing pending.
The commits after 0ae4b8e add run records (``runs/signoff.csv`` now holds release-12's figures), the used spares' colour in the picture, the report target ``make new-paths`` and one shared session script (``tools/timing_session.tcl``) for it and ``make port-slacks``; none of them changes the RTL, the flow scripts and settings, the constraints, the stage keys or the sign-off configuration. CI (``.ci/run``) passes at 601ba88 (ci-22) and f46d233 (ci-23), 6 steps passed each; it was not run after eac664d, which changes only the two report scripts that ``.ci/run`` does not call (their outputs on release-12 are unchanged, run tsess-1).

**Release 1.3** (commit 8fcd679, runs release-11 and release-1.3, SIGNOFF PASS with 29 checks and 30 at the release bars, nothing pending) is release 1.2's RTL with spare cells in the base layers and tuner_if placed by the tuner pins. It stays buildable from its commit, and release 1.3.1's ``make signoff`` builds it from that commit's own sources.
**Release 1.2** is the design and database of commit ab5f484 (runs release-8 and release-1.2, SIGNOFF PASS with 29 checks and 30 at the release bars): setup +0.189 ns, hold +0.008 ns, workload power 92.9 mW and 138.4 mW in steady output.
**Release 1.1** (commit 20ae8b6, runs release-7 and release-1.1) stays buildable from its commit: setup +0.107 ns, hold +0.012 ns, workload power 120.4 mW, SIGNOFF PASS (29 checks, and 30 at the release bars). Its ``make signoff`` reports failure on its own passing run, because the target compared the whole verdict line with ``SIGNOFF PASS``.

Changes in release 1.3.1 (commit 0ae4b8e; run record "Release 1.3.1: STATUS.SAT in the metal and via layers of release 1.3"):

- ``STATUS`` bit 10, ``SAT``: 1 once an output sample with ``dmd_valid`` high was saturated on ``dmd_i`` or ``dmd_q``, cleared by writing 1, kept set where a saturated sample and a clearing write meet, reset with the core domain (Orvieto-BAG interface specification, register map). rtl/, the model, the bench (18 of 18 items) and the specification hold it; nothing else in the function changes.
- The change is release 1.3's layout with 10 gates and 3 registers (``u_regbank.sat``, ``u_combiner.dmd_sat`` and the changed ``u_regbank.rdata[10]``) on 18 spares of 8 groups, five of them ``sg13g2_buf_4`` on nets past a spare gate's reach and one a spare diode 37.6 um from its net: 46 connections, 15 nets made and 40 changed, 25 nets routed again, 0 instances added, removed, moved or resized, 0 DRC and 0 antenna violations (release-12).
- For the chip: the GDS differs in Metal1 to Metal5 and Via1 to Via4 only, the LEF is byte for byte release 1.3's, the netlist, SPEF, Liberty (within 0.0066 ns) and SDC are written again, and the spare-cell list marks the used spares (doc/integration.rst, section "Release 1.3.1: STATUS.SAT").
- ``make signoff`` builds release 1.3 from its own commit (``make base``), the metal-only change on it (``make final``, ``tools/eco_patch.py`` and ``flow/eco_spares.tcl``), and signs it off with ``[frozen]`` (start at release 1.3's final database; base_layers, pins, pin_order, outline, ports and clock_tree kept, no ``except``), ``equiv`` against the synthesized present RTL and ``rtl`` against rtl/.

Changes in release 1.3 (commit 8fcd679; run records "Release 1.3" in runs/):

- Spare cells (Orvieto-BAG plan, section "Spare cells"): 54 groups of 16 cells (a scan flop, ten small gates, an open antenna diode and three tie cells) on a grid of 214.6 by 242.6 um, 864 cells, 1.16% of the logic cells. The flops are on their domain's tree and chains, the gates' inputs on tie cells. ``make check-spares`` counts them by group in the final database, ``make check-spares-place`` in CI on the placed one, and ``make handoff`` writes their list (``orvieto_bag_spares.csv``).
- tuner_if and the adc domain's two reset synchronizers are held by a placement region between the tuner pins and EB's port A (``flow/global_place_pre.tcl``). The tuner_if flops moved from x 263 to 1,379 um, y 45 to 321 um (release-8) to x 86 to 220 um, y 367 to 964 um (release-11), and the adc tree's skew at the slow corner fell from 0.193 to 0.101 ns.
- The flow's SDC names the setup uncertainty at the SRAM clock pins (a pin's extra hold uncertainty had replaced it, so the flow read every path into an SRAM 0.25 ns better than the sign-off), and times the functional ports against ``scan_clk`` as the shift SDC does.
- The ECO buffers an SRAM input whose net breaks the antenna rule, just outside the macro halo, instead of adding diodes that reach the pin only through a higher metal.
- One shared insert, measure and back-off of clock leg cells (``flow/clock_leg.tcl``) for the functional legs, the scan legs and the ECO.
- ``make power-steady`` and ``make port-slacks`` give the steady-output power and the port slacks from the repository.

Release 1.3.1's figures, from run release-12 unless named; release 1.3's (release-11) beside them where they differ:

| target | specification | release 1.3.1 | release 1.3 |
|---|---|---|---|
| bench, all twelve runs | pass | 18 of 18 items pass on the RTL with ``STATUS.SAT``, its checks among them | 18 of 18 on release 1.2's RTL, without the ``STATUS.SAT`` checks |
| tuner plan, through the RTL | every tone at its own frequency, within 0.3 dB of the stated gain; images and aliases 20 dB down | within 0.08 dB; largest other component -21.21 dB; the 4-point combiner fails every tone (release-4, model-4; datapath unchanged since) | |
| samples per cycle (workload run) | 1.0 | 1.0 | |
| coverage of the bench | 90% of lines and of branches | 100% of lines (1,165) and of branches (365) | 100% and 100% |
| mutants | 85% of all, 70% in control logic | 100% and 100% (30 of 30, 20 of 20); 96.7% and 95.0% with the design's own bench alone | |
| gate-level simulation | every run on both netlists | 24 of 24 items pass | |
| planned size | about 32,000 cells | 74,456 logic cells in the synthesis of the present RTL at EQ_TAPS 3 (the routed design is release 1.3's netlist with the patch on its spares) | 74,675 (synth-6) |
| outline | 1.6:1, long side east-west, 53% at start; die at most 3,610,000 um2 | die 2400.96 x 1500.66 um (1.600:1, 3,603,025 um2), core 2360.64 x 1455.30 um; 53.35% at start, 57.32% at sign-off | |
| placed cells, cell area | | 89,377 cells (864 spares, 18 of them used), 1,329,692 um2 | 89,377 cells (864 spares, none used) |
| metal-only change | base layers, pins, pin order, outline, ports and clock tree of release 1.3 kept, no exception; equal to the RTL | ``frozen`` 6 of 6: 0 cells added, removed, resized or moved, 153 nets rerouted (25 by the stage, the rest moved by the router beside them); ``equiv`` and ``rtl`` 6 of 6 | not applicable |
| setup, every mode and corner | met | WNS +0.065 ns (func and capture, slow corner, ``u_regbank.freq[117]``) | +0.068 ns |
| hold, every mode and corner | met | WNS +0.052 ns (func and capture, fast corner, ``tnr_tag[0]``) | +0.053 ns |
| new paths of the change | met | worst setup +1.324 ns (``u_regbank.sat``, func and capture, slow), worst hold +0.291 ns (the same, fast); each mode and corner in the run record (run newpaths-3) | not applicable |
| port budgets at the neighbours' latency | ``tnr_*`` 4.2 ns, ``dmd_pilot`` 3.8 ns, ``dmd_*`` 3.3 ns, from trees of 2.7 ns | worst slacks 2.124 ns (``tnr_*`` setup), 2.967 ns (``dmd_pilot``), 0.166 ns (``dmd_*`` output hold, fast), 0.052 ns (``tnr_*`` hold, fast); charged 0.159 (tuner) and 0.224 ns (back end) at slow, 0.122 and 0.148 ns at fast (ports-7) | 2.120 ns (``tnr_*`` setup), 0.053 ns (``tnr_*`` hold); tuner charged 0.164 ns at slow, 0.123 ns at fast (ports-6) |
| insertion delay, core and adc, func and capture, slow | mean 2.5 +- 0.1 ns, at most 2.7 ns | core mean 2.476 ns (2.255 to 2.534 ns), adc mean 2.567 ns (2.503 to 2.605 ns) | adc 2.563 (2.499 to 2.600) |
| skew per domain, every mode | at most 0.6 ns | at most 0.279 ns per tree (adc 0.102 ns); shift over all three trees 0.279 ns | adc 0.101 ns |
| clock-pin slew, typical corner | at most 150 ps | 102.1 ps | |
| slew, capacitance, fanout | Liberty's limits and 1.0 ns of slew on every pin | met; worst SRAM pin slew 0.553 ns at EB ``B_CLK`` against 0.5952 ns (slow corner); worst slew on a changed net 0.667 ns (``spare_c09r2_q``, flow extraction) | |
| workload power (whole workload run, typical corner) | at most 110 mW | 94.19 mW: clock network 19.8, registers 47.9, combinational 22.7, macros 3.8 mW (``tools/power_breakdown.py`` on release-12) | |
| power in steady output (last 34 us of the workload run) | budgeted at 140 mW in the plan; no limit | 140.47 mW: clock network 19.80, registers 58.06, combinational 41.66, macros 20.95 mW (power-steady-6) | 140.45 mW (power-steady-5) |
| static IR drop | at most 3% per rail | 0.087% (ideal supplies on the TopMetal1 pins) | |
| routing, antennas, LVS | clean | clean; wire 4.21 m | wire 4.20 m |
| DRC | clean, no waiver | 0 errors in the kit's main, front-end, back-end and well rules; the extra rules are not run (``[decks] extra_rules = false``) and density is not checked | |
| TopMetal2 spacing TM2.bR | 5 um | no TopMetal2 drawn, passes | |
| spare cells | about 1% of the logic cells, every group whole | 864 cells in 54 groups (1.16%), 18 used in 8 groups and held to their cells and places; ``make check-spares`` passes | none used |
| scan chains | 8 (1 adc, 1 apb, 6 core) | 8 chains, 8,531 flops with the 54 spare flops (the two used ones in their core chains); shift simulation passes; no flop captures D on scan_clk (shift-mode proof) | |
| clock controllers | two full pulses per capture, domains in turn, no runt | passes at the typical, slow and fast corners, 380 swept triggers each | |
| crossings | every crossing listed and of its scheme | 12 of 12 (func and capture listed, shift only shifts the chains) | |
| timing models | agree with the routed design | within 0.002 ns at sample ports of every interface, func and shift, both corners (limit 0.02 ns) | |

Insertion and skew per domain, mode and corner (clock table of release-12, ns; release 1.3's differ only in the adc tree, by at most 5 ps):

| mode | corner | core mean (min to max) | adc mean (min to max) | apb mean | skew core / adc / apb |
|---|---|---|---|---|---|
| func, capture | slow | 2.476 (2.255 to 2.534) | 2.567 (2.503 to 2.605) | 1.086 | 0.279 / 0.102 / 0.031 |
| func, capture | fast | 1.022 (0.930 to 1.042) | 1.059 (1.035 to 1.072) | 0.449 | 0.113 / 0.038 / 0.015 |
| shift (all on scan_clk) | slow | 2.500 | 2.487 | 2.442 | 0.279 over all three trees |
| shift (all on scan_clk) | fast | 1.002 | 1.015 | 1.012 | 0.119 over all three trees |

The run record "Release 1.3.1: STATUS.SAT in the metal and via layers of release 1.3" in runs/ gives the change, the spares used by group, the nets changed and rerouted, the new paths and the run; "Release 1.3" gives the spare plan and its cost, the tuner_if spread, the causes of release-10's misses and the run; "Release 1.2: workload power" gives the power breakdown and its trials, and the table of runs lists every run.

## Using it

The project needs these installed tools: the ``signoff`` command (sign-off of the block; `signoff help`), OpenROAD-flow-scripts in ``$FLOW_HOME`` with the IHP SG13G2 platform, the IHP SG13G2 PDK in ``$PDK_ROOT``, Yosys with ``read_slang``, Verilator 5, Icarus Verilog, OpenROAD, KLayout and Python 3 with pytest and NumPy.
The ``signoff`` command is the project's sign-off, and only its verdict SIGNOFF PASS signs the block off.

| command | what it does |
|---|---|
| ``bash .ci/run`` | the test command: model tests, `signoff run ... --only lock,design,bench`, coverage and mutants, the flow through placement with its checks and bad cases (`make ci-flow`), `signoff run ... --early` on the placed database, and the floorplan and scan check |
| ``make signoff`` | builds release 1.3.1 from the checkout to GDS and the hand-off views (``make base``, ``make final``), runs `signoff run signoff/orvieto_bag.toml` and every check of the project, and lists the results in ``build/logs/signoff_summary.txt`` |
| ``make synth``, ``floorplan``, ``place``, ``cts``, ``grt``, ``route``, ``eco``, ``finish`` | this commit's flow stages on the present RTL (CI runs them to placement); a stage is redone when the content of its inputs changes |
| ``make base`` | release 1.3's layout, built from commit 8fcd679's own sources in ``build/base/src``; ``BASE_BUILD=FOLDER`` names an existing build of that commit instead, for trials |
| ``make final`` | release 1.3.1: the STATUS.SAT patch put onto release 1.3's spare cells in the metal and via layers, and the final views (flow variant ``metal``), which the hand-off, the sign-off and every own check read |
| ``make eco`` | the ECO on the routed database (``flow/eco_extract.tcl``, ``flow/eco.tcl``): clock fanout, the functional clock legs, slew, capacitance, setup and hold at the sign-off's RC corners, then an incremental detailed route; ``finish`` reads its ``5_4_eco.odb`` |
| ``make handoff`` | the views for the chip in ``build/handoff``: GDS, LEF, Liberty models in func, shift and capture at the slow and fast corners, the netlist with and without supply pins, SPEF at both RC corners, one SDC per mode, the spare-cell list and the GDS layers that differ from release 1.3 (doc/integration.rst, section "Hand-off views") |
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
| ``make port-slacks`` | worst setup and hold slack of the ``tnr_*``, ``dmd_pilot``, ``dmd_*`` and ``apb_*`` ports under the neighbours' charges, func mode, at the slow and fast corners on the sign-off's SPEF; ``FINAL=`` (a folder of final views) and ``SPEF_DIR=`` read another build |
| ``make check-floorplan-bad``, ``check-clock-table-bad``, ``check-tm2-bad``, ``check-utilization-bad``, ``check-shift-proof-bad``, ``check-timing-model-bad``, ``check-scan-enable-bad``, ``check-eco-patch-bad``, ``sim-bad``, ``sim-clock-ctrl-bad`` | each own check failing on its bad case in ``tests/cases`` |
| ``make eco-patch ECO_OLD=FILE`` | the metal-only patch that takes a release's routed netlist (its ``6_final.v``) to this checkout's synthesis (``tools/eco_patch.py``): the changed and new registers, the old nets it taps, the patch mapped onto the spare-cell types with a proof of each patched next state, and a simulation of every register; the patch and its placement data go to ``build/flow/eco_patch`` |
| ``make eco-spares ECO_IN=FILE`` | puts that patch onto the free spare cells of a release's routed, filled database (``flow/eco_spares.tcl``), holds every instance and changed net to the plan, routes the changed nets again and times the new paths at the slow and fast corners on the extraction; the database, reports and list of used spares go to ``build/flow/eco_spares``, and ``ECO_ROUTE=0`` tries the connections alone on an unrouted database; outside ``make signoff`` |
| ``make new-paths`` | worst setup and hold slack at each register that the metal-only change made or changed (the loads of its ``eco_net_d_*`` nets) in func, shift and capture at the slow and fast corners, one session each on the sign-off's SPEF (``tools/new_paths.tcl``); ``FINAL=`` and ``SPEF_DIR=`` read another build; a reported figure outside ``make signoff`` |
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

- ``flow/eco_spares.tcl`` mends an antenna violation with the open diode of the nearest group and does not look at the slew that the diode's wire leaves. In release-12 the one diode it used lay 37.6 um from its net; in the trial on release-10 a diode 188 um from EB's ``A_DIN[21]`` raised that pin's slew from 0.618 to 0.858 ns. The sign-off's electrical check is what would catch it.
- The metal-only change's ``nets_rerouted`` (153 in release-12) counts the neighbours whose wires the detailed router moved as well as the 25 nets that the stage rerouted; the router takes no fixed wires.
- The workload run gives steady output only for its last 34 us of 111 us; the first 72 us write the registers and memories over APB and fill the pipeline. The sign-off's power, and so release 1.3.1's 94.2 mW, averages over the whole run. In steady output release 1.3.1 takes 140.47 mW (run power-steady-6; release 1.3 140.45 mW, release 1.2 138.4 mW), over the 110 mW that the plan holds for the whole run; registers (58.06 mW) and macros (20.95 mW) then weigh more, and only register clock gating and fewer SRAM accesses would lower them.
- Register clock gating was judged and not taken in release 1.2 (run record "Release 1.2: workload power"): the only clock gates are the three controller gates, and every register is clocked in every cycle.
- Hold has 52 ps of margin at the fast corner in release 1.3.1 (release-12, ``tnr_tag[0]``; 53 ps in release 1.3, 8 ps in release 1.2); setup has 65 ps at the slow corner, on the register bank's frequency words, which the change does not reach.
- The sign-off limits plan 64,000 cells for the size check (at most 96,000), where the requirements state about 32,000 cells; the design has 74,456 logic cells in the synthesis of the present RTL (Orvieto-BAG plan, section "Sizing"), which passes the check's bar but is 2.3 times the requirements' figure.
- The kit's extra DRC rule decks are not run: on this die one of them had not ended after 2 h 25 min (signoff-1). Density is not checked.
- The flow's SDC keeps 0.06 ns of extra hold uncertainty at the SRAM clock pins and charges a fixed 0.2 ns to the port budgets at the neighbours' latency; the SRAM margin covers the estimate's remaining error on long nets (runs cts-1 to cts-5).
- The ECO's repairs cannot see the parasitics of the nets that they create; only its extraction afterwards shows them.
- The flow's SDC keeps the crossings' hold false paths on whole cells, scan inputs included, so the flow would not repair hold on a chain link between two such cells; the sign-off's shift SDC ends them on D pins.
- The tuner plan's largest image or alias (-21.21 dB) has 1.2 dB of margin on the stated -20 dB; the crossover dip of 4.7 dB is the cubic Farrow's, which the requirements fix.
- The timing models hold one table per arc, so the earliest clock-to-output equals the latest, they assume an ideal clock edge at the ports, and the capture-mode models are written but not checked.
- The clock controller simulation times cells only, not wires (the SDF's INTERCONNECT delays are dropped), its flops have no setup or hold window (a trigger inside the first synchronizer flop's window is taken as an ideal flop would; the sweep counts such triggers), and its sweep keeps the fall of ``scan_en`` at one phase of each clock (a third of a cycle after an edge) and moves only the trigger. Its bad case runs at the slow corner.
- ``make check-scan-enable`` takes the tester's window for ``scan_en`` (the first half of the low phase of ``scan_clk``) and the 0.25 ns lead of a trigger as given; the sign-off's shift budget of 16 ns after the rise does not describe ``scan_en``, which must change while ``scan_clk`` is low.

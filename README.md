# Orvieto-BAG

Orvieto-BAG is the band aggregator of a satellite gateway demodulator, in IHP SG13G2.
It takes one carrier of up to 90 MHz that the RF side has split over four tuners, as four complex slices of 28 Msps interleaved on one word stream, and rebuilds it as one complex stream of 120 Msps for the demodulator back end.
The datapath is an elastic buffer, a cubic Farrow resampler on one shared read position with its timing loop, an alignment delay line, NCOs and a rotator with pilot loops that lock slices 1 to 3 to slice 0, a group-delay equalizer and a polyphase combiner: a 5-point inverse DFT for the tuners' 24 MHz spacing and four branches of a 31-tap prototype.
It runs on four clocks (``core_clk``, ``adc_clk``, ``apb_clk``, ``scan_clk``) in three modes (func, shift, capture), with six kit SRAMs, in one flat level ``orvieto_bag``.

<img src="runs/img/final.png" width="480" alt="routed layout: SRAMs in grey, cells in blue, scan flops in green, clock buffers and controllers in orange, free spare cells in magenta, spare cells used by release 1.3.1 in black, TopMetal1 straps in red">

The picture is the routed design of run release-12 (release 1.3.1), without its fill cells; the 54 spare groups are in magenta, and the 18 spares that release 1.3.1 used, in 8 groups, are in black.

## State

The design is **signed off as release 1.3.1** (commit 0ae4b8e, runs release-12 and release-1.3.1): release 1.3's layout with ``STATUS.SAT`` put onto its spare cells in the metal and via layers.
doc/release_notes.rst gives its sign-off in full, its figures against release 1.3 and the notes of every earlier release:

- release 1.3: commit 8fcd679, runs release-11 and release-1.3, SIGNOFF PASS;
- release 1.2: commit ab5f484, runs release-8 and release-1.2, SIGNOFF PASS;
- release 1.1: commit 20ae8b6, runs release-7 and release-1.1, SIGNOFF PASS;
- release 1.0: commit 10fc372, run release-4, not signed off.

**Release 1.4 is in work and not signed off.** It gates the clocks of 2,643 registers in 46 banks to bring the power in steady output to at most 130 mW, the specification's new limit, with release 1.3.1's function, timing and clock contract (Orvieto-BAG plan, sections "Register clock gating" and "Power budget").
Since commit 892b5da every run starts from empty regions and every region begins on one instant: the tuner card keeps a rule of the stream, and the block counts each slice's instants from the adc reset and keeps, at each start, refill and after a core reset, only the words from one instant on (interface specification, "Tuner stream"; run record "Start of a run").

The present RTL was laid out last in run lay-4 (``make signoff`` from a clean clone of 4937c23 in a build folder that started empty; the picture runs/img/lay-4.png).
Its floorplan puts an antenna diode beside every SRAM input, in rows of its own inside the halo, and beside every gate that an SRAM output drives, and its ECO gives a diode to every other gate input at 95% of an antenna ratio or more (run record "Pin diodes").
Its tree stage trims each bank gate's tap with measured trials and delay cells, and puts delay cells ahead of each controller's clock select, again in the ECO (run record "Bank taps and clock selects").
It ends **SIGNOFF FAIL** with 26 checks passed: grid and IR drop fail on the five clock select delay cells, which the flow made dont_touch before it joined their supplies (mended in 3d41d53, which has not run in the flow, so the IR drop of lay-4 was not measured), and electrical on one net, ``u_combiner.operand[213]``, whose 6 gate inputs and 7 antenna diodes read 1.003 ns of slew against 1.0 ns at the slow corner (not mended); ``record`` stays open. The four stand in ``signoff/pending``.

All 23 own checks of ``make signoff`` pass; ``make signoff`` exits 1 on the verdict.
The core tree spans 2.307 to 2.590 ns at the slow corner in func and capture (mean 2.499 ns, skew 0.283 ns), the adc tree 2.362 to 2.581 ns, and every pin of the trees reads at most 0.1413 ns at the typical corner.
Each controller's select moves at least 0.45 ns after the fall of ``scan_clk`` has reached its mux at the fast corner, and the scan-enable check's bad case fails with its expected set.
``make check-antenna-gds`` finds no fault on the GDS in the kit's antenna deck or in the strict count.
Setup (+0.097 ns), hold (+0.057 ns), equivalence, 13 of 13 crossings, the bench (18 of 18 items), gate-level simulation (24 of 24), coverage, mutants, the antenna check, LVS and DRC pass.
Steady output takes 127.94 mW against 130 mW (sign-off's figure on lay-4).
CI passes at 4937c23 (run ci34, 7 passed, about 1,090 s on 7 cores beside lay-4) and at 27f6a47, which adds the documents, the pending rows and runs/ on top of 3d41d53 (run ci35, 7 passed, about 1,180 s on 8 cores beside a flow run on the other 7); the commit after it changes only runs/ and this line.

Release 1.3.1's figures, from run release-12 unless the row names another run:

| target | specification | release 1.3.1 |
|---|---|---|
| bench, all twelve runs | pass | 18 of 18 items pass on the RTL with ``STATUS.SAT``, its checks among them |
| tuner plan, through the RTL | every tone at its own frequency, within 0.3 dB of the stated gain; images and aliases 20 dB down | within 0.08 dB; largest other component -21.21 dB; the 4-point combiner fails every tone (release-4, model-4; datapath unchanged since) |
| samples per cycle (workload run) | 1.0 | 1.0 |
| coverage of the bench | 90% of lines and of branches | 100% of lines (1,165) and of branches (365) |
| mutants | 85% of all, 70% in control logic | 100% and 100% (30 of 30, 20 of 20); 96.7% and 95.0% with the design's own bench alone |
| gate-level simulation | every run on both netlists | 24 of 24 items pass |
| planned size | about 32,000 cells | 74,456 logic cells in the synthesis of the present RTL at EQ_TAPS 3 (the routed design is release 1.3's netlist with the patch on its spares) |
| outline | 1.6:1, long side east-west, 53% at start; die at most 3,610,000 um2 | die 2400.96 x 1500.66 um (1.600:1, 3,603,025 um2), core 2360.64 x 1455.30 um; 53.35% at start, 57.32% at sign-off |
| placed cells, cell area |  | 89,377 cells (864 spares, 18 of them used), 1,329,692 um2 |
| metal-only change | base layers, pins, pin order, outline, ports and clock tree of release 1.3 kept, no exception; equal to the RTL | ``frozen`` 6 of 6: 0 cells added, removed, resized or moved, 153 nets rerouted (25 by the stage, the rest moved by the router beside them); ``equiv`` and ``rtl`` 6 of 6 |
| setup, every mode and corner | met | WNS +0.065 ns (func and capture, slow corner, ``u_regbank.freq[117]``) |
| hold, every mode and corner | met | WNS +0.052 ns (func and capture, fast corner, ``tnr_tag[0]``) |
| new paths of the change | met | worst setup +1.324 ns (``u_regbank.sat``, func and capture, slow), worst hold +0.291 ns (the same, fast); each mode and corner in the run record (run newpaths-3) |
| port budgets at the neighbours' latency | ``tnr_*`` 4.2 ns, ``dmd_pilot`` 3.8 ns, ``dmd_*`` 3.3 ns, from trees of 2.7 ns | worst slacks 2.124 ns (``tnr_*`` setup), 2.967 ns (``dmd_pilot``), 0.166 ns (``dmd_*`` output hold, fast), 0.052 ns (``tnr_*`` hold, fast); charged 0.159 (tuner) and 0.224 ns (back end) at slow, 0.122 and 0.148 ns at fast (ports-7) |
| insertion delay, core and adc, func and capture, slow | mean 2.5 +- 0.1 ns, at most 2.7 ns | core mean 2.476 ns (2.255 to 2.534 ns), adc mean 2.567 ns (2.503 to 2.605 ns) |
| skew per domain, every mode | at most 0.6 ns | at most 0.279 ns per tree (adc 0.102 ns); shift over all three trees 0.279 ns |
| clock-pin slew, typical corner | at most 150 ps | 102.1 ps at the register clock pins (the sign-off's figure); at every pin of the tree the SRAM clock pins reach 0.397 ns (run slew-1, after the release) |
| slew, capacitance, fanout | Liberty's limits and 1.0 ns of slew on every pin | met; worst SRAM pin slew 0.553 ns at EB ``B_CLK`` against 0.5952 ns (slow corner); worst slew on a changed net 0.667 ns (``spare_c09r2_q``, flow extraction) |
| workload power (whole workload run, typical corner) | at most 110 mW | 94.19 mW: clock network 19.8, registers 47.9, combinational 22.7, macros 3.8 mW (``tools/power_breakdown.py`` on release-12) |
| power in steady output (last 34 us of the workload run) | at most 130 mW from release 1.4 on | 140.47 mW: clock network 19.80, registers 58.06, combinational 41.66, macros 20.95 mW (power-steady-6) |
| static IR drop | at most 3% per rail | 0.087% (ideal supplies on the TopMetal1 pins) |
| routing, antennas, LVS | clean | clean; wire 4.21 m |
| DRC | clean, no waiver | 0 errors in the kit's main, front-end, back-end and well rules; the extra rules are not run (``[decks] extra_rules = false``) and density is not checked |
| TopMetal2 spacing TM2.bR | 5 um | no TopMetal2 drawn, passes |
| spare cells | about 1% of the logic cells, every group whole | 864 cells in 54 groups (1.16%), 18 used in 8 groups and held to their cells and places; ``make check-spares`` passes |
| scan chains | 8 (1 adc, 1 apb, 6 core) | 8 chains, 8,531 flops with the 54 spare flops (the two used ones in their core chains); shift simulation passes; no flop captures D on scan_clk (shift-mode proof) |
| clock controllers | two full pulses per capture, domains in turn, no runt | passes at the typical, slow and fast corners, 380 swept triggers each |
| crossings | every crossing listed and of its scheme | 12 of 12 (func and capture listed, shift only shifts the chains) |
| timing models | agree with the routed design | within 0.002 ns at sample ports of every interface, func and shift, both corners (limit 0.02 ns) |

The clock table of release-12 (insertion and skew per domain, mode and corner) is in doc/release_notes.rst.
The run records are in runs/, and runs/runs.rst lists every run.

## Using it

The project needs these installed tools: the ``signoff`` command (sign-off of the block; `signoff help`), OpenROAD-flow-scripts in ``$FLOW_HOME`` with the IHP SG13G2 platform, the IHP SG13G2 PDK in ``$PDK_ROOT``, Yosys with ``read_slang``, Verilator 5, Icarus Verilog, OpenROAD, KLayout and Python 3 with pytest and NumPy.
The ``signoff`` command is the project's sign-off, and only its verdict SIGNOFF PASS signs the block off.

| command | what it does |
|---|---|
| ``bash .ci/run`` | the test command: model tests, the bench, coverage and mutants, the flow through placement with its checks and bad cases (``make ci-flow``), ``signoff run --early`` on the placed database and the floorplan and scan check |
| ``make signoff`` | the present RTL from the checkout to GDS and the hand-off views, ``signoff run signoff/orvieto_bag.toml`` (power, IR drop and record in steady output) and every own check, listed in ``build/logs/signoff_summary.txt`` |
| ``make synth`` ... ``finish`` (``final``) | the flow's stages (``floorplan``, ``place``, ``cts``, ``grt``, ``route``, ``eco``); a stage is redone when the content of its inputs changes |
| ``make handoff`` | the views for the chip in ``build/handoff`` (doc/integration.rst, section "Hand-off views") |
| ``make check-clock-table``, ``check-scan-enable``, ``check-shift-proof``, ``check-timing-model``, ``check-spares``, ``check-tm2``, ``check-antenna-gds``, ``check-utilization``, ``check-floorplan`` | the own checks: insertion, skew and the slew at every tree pin; ``scan_en`` timing; the shift-mode proof; the timing models against the layout; the spare cells; TM2.bR; the kit's antenna deck and the strict antenna count on the GDS (about half an hour); utilization; floorplan and scan targets |
| ``make sim-scan``, ``sim-xstate``, ``sim-clock-ctrl`` | netlist simulations: shift through every chain, four-state reset, the clock controllers through shift, capture and back at three corners |
| ``make *-bad``, ``sim-bad`` | each own check failing on its bad case in ``tests/cases`` |
| ``make power-whole``, ``port-slacks``, ``controller-gate-paths``, ``timing-final``, ``image-final`` | reported figures outside ``make signoff``: the whole-run power, the port slacks under the neighbours' charges, the clock-gating check at each controller's gate in capture with its cells, routed timing per mode and corner, the routed picture |
| ``openroad -python tools/power_breakdown.py --signoff DIR --odb FILE --out FILE`` | a sign-off run's power by group, unit and clock tree |
| ``make eco-patch ECO_OLD=FILE``, ``eco-spares ECO_IN=FILE`` | a metal-only change on a release's routed database (doc/integration.rst, section "Spare cells and metal-only changes"); neither runs in ``make signoff`` or CI, and release 1.3.1's change (``STATUS.SAT`` on the spares) runs at its commit 0ae4b8e |
| ``python3 model/gen_cases.py`` | the bench's cases from the reference model |

## Layout of the repository

``rtl/`` the block's SystemVerilog, one module per file; ``tb/`` the self-checking testbench and the netlist benches; ``model/`` the bit-exact reference model, its tests and the case generator; ``tests/cases/`` the bench cases and the checks' bad inputs; ``constraints/`` one SDC per mode and the flow's SDC; ``flow/`` ORFS configuration and hook scripts; ``tools/`` the project's own checks; ``signoff/`` the sign-off configuration and the locked limits; ``doc/`` the plan, the interface specification, the design review, the integration notes and the release notes; ``runs/`` the table of runs, the run records and the layout pictures.

## Open

- ``flow/eco_spares.tcl`` mends an antenna violation with the nearest group's open diode without looking at the slew that the diode's wire leaves (0.618 to 0.858 ns at EB ``A_DIN[21]`` in the trial on release-10); only the sign-off's electrical check would catch it.
- A metal-only change's ``nets_rerouted`` (153 in release-12) counts the neighbours that the detailed router moved with the 25 nets that the stage rerouted.
- Release 1.4 is not signed off: see "State" for run lay-4. Open are the supplies of the clock select delay cells (mended in 3d41d53, not run), the slew of ``u_combiner.operand[213]`` with its diodes, the IR drop of the new layout, the record and the release run (``make signoff SIGNOFF_ARGS=--record`` from a clean clone, then ``--release`` on its database).
- The ECO's ``repair_design`` runs with every antenna diode off its net, so it does not see the diodes' capacitance (run lay-4: 1.003 ns on a net with 7 diodes).
- The core tree and select misses of pin-1 were traced to the tap step and to the select's undriven delay (run record "Bank taps and clock selects"). A run of b2005ab from an empty build folder was not made, so it is not known whether lay-3's synthesis and placement would have shown them.
- The tap step's trials and delay cells and the select step re-estimate the whole design for every try, and the tree stage took 16 min in lay-4 against 12 min in pin-1. The tree stage's estimate read the APB and adc selects 0.3 to 0.4 ns later than the ECO's extraction did, so the select delay rests on the ECO's step.
- ``make sim-clock-ctrl`` stops tracing a mux select's cone at 20 cells; lay-4's has 14.
- ``flow/eco_spares.tcl`` does not move a pin diode when it cuts a pin from its net; it was not run on the pin diode layout.
- About ten pins of each north and south SRAM lie under a strap, which blocks a straight Metal2 drop to their diodes, and EB's diodes are reached sideways; 69 of the 232 gate diodes stand more than 10 um from their gate's cell (the farthest 51.7 um, run pin-1). Only the strict count on the GDS checks how the router joined them.
- The strict antenna count on the GDS was not run on release 1.3.1's layout; its antenna row is the sign-off's check, which does not see the SRAMs' own wire.
- Release 1.3.1 meets 150 ps of clock-pin slew at the typical corner at its register clock pins (102.1 ps, the sign-off's figure), but not at every pin of its tree: its SRAM clock pins read up to 0.397 ns, on the macro tree's long nets (run slew-1, measured after the release with the clock table's new slew part).
- The steady-output power, the specification's limit from release 1.4 on, was 140.47 mW in release 1.3.1 (power-steady-6); the whole-run figure of earlier releases stays reported (``make power-whole``). Other levers than the gating were not tried in release 1.4: the tree's dummy loads (about 2.2 mW), the resampler's history ring and the equalizer's sample line, which shift in every cycle (about 3.3 and 3.0 mW), and the operand isolation of the pilot loop's products; the macros are read and written only as often as the function needs (run regclass-1).
- The core never sees ``apb_rst_n``, so an APB reset while the core takes a request can hand it a request with cleared fields (design review G5); release 1.4 keeps release 1.3.1's behaviour.
- Mutant 11 (the clock pin of the FREQ gate of slice 3 inverted) survives every bench: it loads the same word half a cycle early, which no port shows. Mutant 13 (tuner_if's run synchronizer left without its reset) survives too: it differs from the design only for an adc reset shorter than the specified 8 cycles (derived in the run record "Start of a run", not simulated). The bars pass without them (run start-1).
- CI took 1,323, 1,183, about 1,080 and 1,172 s (runs ci29 to ci32, 7 cores beside a layout on the other 8), about the aim of 20 minutes; 3_4's ``repair_design`` on 233 register nets of 1 to 2.4 mm stays its longest step (runs ci24 and ci24c).
- Hold in release 1.3.1 has 52 ps of margin at the fast corner (release-12, ``tnr_tag[0]``); setup has 65 ps at the slow corner, on the register bank's frequency words.
- The sign-off limits plan 64,000 cells for the size check (at most 96,000), where the requirements state about 32,000; release 1.3.1's synthesis has 74,456 logic cells (Orvieto-BAG plan, section "Sizing"), which passes the check's bar but is 2.3 times the requirements' figure.
- The kit's extra DRC rule decks are not run (on this die one had not ended after 2 h 25 min, signoff-1), and density is not checked.
- The flow's SDC keeps 0.06 ns of extra hold uncertainty at the SRAM clock pins (runs cts-1 to cts-5) and charges a fixed 0.2 ns to the port budgets at the neighbours' latency.
- The ECO's repairs cannot see the parasitics of the nets that they create; only its extraction afterwards shows them.
- The flow's SDC keeps the crossings' hold false paths on whole cells, scan inputs included, so the flow would not repair hold on a chain link between two such cells; the sign-off's shift SDC ends them on D pins.
- The tuner plan's largest image or alias (-21.21 dB) has 1.2 dB of margin on the stated -20 dB; the crossover dip of 4.7 dB is the cubic Farrow's, which the requirements fix.
- The timing models hold one table per arc (the earliest clock-to-output equals the latest) and assume an ideal clock edge at the ports; the capture-mode models are written but not checked.
- The clock controller simulation takes from the SDF the delays of these cells only: the clock network (buffers and inverters from the clock ports, each controller's gate and mux and the tree behind it) and the trigger's buffers, at their largest delay; the cells from the ports to the mux selects, likewise; the cells from each controller's window flops to its gate's GATE pin, at their smallest delay; and the flops' clock-to-output. Every other cell and every wire runs in zero time (the SDF's INTERCONNECT delays are dropped). Its flops have no setup or hold window (a trigger inside the first synchronizer flop's window is taken as an ideal flop would; the sweep counts such triggers); its sweep keeps the fall of ``scan_en`` at one phase of each clock (a third of a cycle after an edge) and moves only the trigger; its bad case runs at the slow corner.
- ``make check-scan-enable`` takes the tester's window for ``scan_en`` (the first half of the low phase of ``scan_clk``) and the 0.25 ns lead of a trigger as given; the sign-off's shift budget of 16 ns after the rise does not describe ``scan_en``, which must change while ``scan_clk`` is low.

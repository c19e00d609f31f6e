# Orvieto-BAG

Orvieto-BAG is the band aggregator of a satellite gateway demodulator, in IHP SG13G2.
It takes one carrier of up to 90 MHz that the RF side has split over four tuners, as four complex slices of 28 Msps interleaved on one word stream, and rebuilds it as one complex stream of 120 Msps for the demodulator back end.
The datapath is an elastic buffer, a cubic Farrow resampler on one shared read position with its timing loop, an alignment delay line, NCOs and a rotator with pilot loops that lock slices 1 to 3 to slice 0, a group-delay equalizer and a polyphase combiner: a 5-point inverse DFT for the tuners' 24 MHz spacing and four branches of a 31-tap prototype.
It runs on four clocks (``core_clk``, ``adc_clk``, ``apb_clk``, ``scan_clk``) in three modes (func, shift, capture), with six kit SRAMs, in one flat level ``orvieto_bag``.

<img src="runs/img/final.png" width="480" alt="routed layout: SRAMs in grey, cells in blue, scan flops in green, clock buffers and controllers in orange, TopMetal1 straps in red">

The picture is the routed design of run release-4 (see runs/), without its fill cells.

## State

The design is **not signed off**: its sign-off ends SIGNOFF OPEN, with 28 checks passed and only the crossings check open, as a ``tool:`` row.
Run release-4 is ``make signoff SIGNOFF_ARGS=--record`` in one go from a clean clone of commit 10fc372, with an empty build folder: it rebuilt everything from the RTL to GDS, the ECO included, in 2 h 59 min, wrote the hand-off views, ran the whole sign-off in func, shift and capture at the slow, typical and fast corners, and every own check.
Every measured item of the sign-off passed, but the verdict was SIGNOFF FAIL, because three pending rows from release-3 no longer had a miss to hold.
Run release-4b is the same command in the same checkout after those rows were dropped (commit c0da636, whose stage keys all equal release-4's, so the flow stages were reused): SIGNOFF OPEN, 28 checks passed, crossings open, and every own check passed (16 of 16, the model checks included).
The figures below come from release-4's database, built from commit 10fc372, with the sign-off verdict of release-4b.
The one open item is signoff's crossings check in shift mode, which stops on the tool's own setting (a ``tool:`` row in ``signoff/pending``).

**Release 1.0** is the design and database of commit 10fc372 (run release-4), handed over with the views of ``make handoff`` and the notes of doc/integration.rst at the commit that carries this line.
It is released for chip integration with one item open and is not signed off: the release run (``signoff run signoff/orvieto_bag.toml --release``, run release-1.0) ends SIGNOFF FAIL with 29 checks passed and crossings failed, because a release admits no open row and the crossings check cannot run in shift mode.

| target | specification | measured | run |
|---|---|---|---|
| bench, all twelve runs | pass | 18 of 18 items pass on the RTL | release-4 |
| tuner plan, through the RTL | every tone at its own frequency, within 0.3 dB of the stated gain; images and aliases 20 dB down | within 0.08 dB; largest other component -21.21 dB; the 4-point combiner fails every tone | release-4, model-4 |
| samples per cycle (workload run) | 1.0 | 1.0 | release-4 |
| coverage of the bench | 90% of lines and of branches | 100% of lines and of branches | release-4 |
| mutants | 85% of all, 70% in control logic | 96.7% and 95.0% with the design's own bench | release-4 |
| gate-level simulation | every run on both netlists | 24 of 24 items pass | release-4 |
| planned size | about 32,000 cells | 74,675 logic cells at EQ_TAPS 3 (Booth), 35,625 of them in the combiner | release-4, synth-6 |
| outline | 1.6:1, long side east-west, 53% at start | die 2400.96 x 1500.66 um (1.600:1), core 2360.64 x 1455.30 um, 53.35% at start, 57.88% final | release-4 |
| setup, every mode and corner | met | WNS +0.184 ns (func, slow corner) | release-4 |
| hold, every mode and corner | met | WNS +0.024 ns | release-4 |
| insertion delay, core and adc, func and capture, slow | mean 2.5 +- 0.1 ns, at most 2.7 ns | core mean 2.559 ns (2.388 to 2.607 ns), adc mean 2.548 ns (2.444 to 2.592 ns) | release-4 |
| skew per domain, every mode | at most 0.6 ns | at most 0.220 ns per tree; shift over all three trees 0.281 ns | release-4 |
| slew, capacitance, fanout | Liberty and SDC limits | met; worst capacitance 260.3 fF of 300, worst fanout 5 of 8 | release-4 |
| static IR drop | at most 3% per rail | VDD 0.15%, VSS 0.10% (ideal supplies on the TopMetal1 pins) | release-4 |
| power of the workload | 60 to 110 mW expected | 120.2 mW (clock 46.3 mW) | release-4 |
| routing, antennas, LVS | clean | clean | release-4 |
| DRC | clean, no waiver | 0 errors in the kit's main, front-end, back-end and well rules; the extra rules are not run (``[decks] extra_rules = false``) and density is not checked | release-4 |
| TopMetal2 spacing TM2.bR | 5 um | no TopMetal2 drawn, passes | release-4 |
| scan chains | 8 (1 adc, 1 apb, 6 core) | 8 chains, 8,477 flops; shift simulation passes; no flop captures D on scan_clk (shift-mode proof) | release-4 |
| clock controllers | two full pulses per capture, domains in turn, no runt | passes, with triggers at the fall of ``scan_en`` and during the second pulse (final netlist) | release-4, handoff-1 |
| crossings | every crossing listed and of its scheme | func and capture pass; shift cannot run (tool) | release-4 |
| timing models | agree with the routed design | within 0.011 ns at sample ports of every interface, func and shift, both corners (limit 0.02 ns) | handoff-1 |

Insertion and skew per domain, mode and corner (clock table of release-4, ns):

| mode | corner | core mean (min to max) | adc mean (min to max) | apb mean | skew core / adc / apb |
|---|---|---|---|---|---|
| func, capture | slow | 2.559 (2.388 to 2.607) | 2.548 (2.444 to 2.592) | 1.088 | 0.220 / 0.148 / 0.008 |
| func, capture | fast | 1.106 (1.028 to 1.147) | 1.107 (1.051 to 1.128) | 0.460 | 0.119 / 0.077 / 0.009 |
| shift (all on scan_clk) | slow | 2.118 | 2.097 | 2.224 | 0.281 over all three trees |
| shift (all on scan_clk) | fast | 0.918 | 0.900 | 0.944 | 0.119 over all three trees |

runs/11-release-4.rst gives the stages, the causes and the figures, and runs/runs.rst the table of every run.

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
| ``make check-floorplan`` | holds the placed design and the flow settings to the floorplan and scan targets, chains included |
| ``make check-clock-table``, ``check-tm2``, ``check-utilization`` | insertion and skew per domain, mode and corner; TopMetal2 spacing on the GDS; utilization |
| ``make sim-scan``, ``sim-xstate``, ``sim-clock-ctrl`` | netlist simulations: shift through every chain; four-state reset; the clock controllers through shift, capture and back, with triggers at the fall of ``scan_en``, during the second pulse of a capture and swept across one period of their clock around the fall of the clock select, and the domains pulsed in turn, at the typical, slow (maximum RC) and fast (minimum RC) corners side by side (``sim-clock-ctrl-typ``, ``-slow``, ``-fast`` run one) |
| ``make check-shift-proof`` | proves on the final database that no flop captures D on ``scan_clk`` (so the hold false paths of ``constraints/shift.sdc`` are false); ``check-shift-proof-place`` does it on the placed database in CI |
| ``make check-floorplan-bad``, ``check-clock-table-bad``, ``check-tm2-bad``, ``check-utilization-bad``, ``check-shift-proof-bad``, ``check-timing-model-bad``, ``sim-bad``, ``sim-clock-ctrl-bad`` | each own check failing on its bad case in ``tests/cases`` |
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
| ``signoff/`` | sign-off configuration, the locked limits and the list of open items |
| ``doc/`` | the plan (specification with floorplan and clocking), the interface specification, the design review table and the integration notes |
| ``runs/`` | the table of runs, run records and the layout pictures |

## Open

- signoff's crossings check stops in shift mode, where it holds ``scan_en`` low as ``[[inserted]]`` says and no clock then reaches a register (a ``tool:`` row); the clock table and the shift-mode proof stand in.
- The kit's extra DRC rule decks are not run: on this die one of them had not ended after 2 h 25 min (signoff-1). Density is not checked.
- The flow's SDC keeps 0.06 ns of extra hold uncertainty at the SRAM clock pins and holds the ``dmd_*`` outputs 0.2 ns past the edge; the cause of the SRAM gap (the platform's layer RC) is fixed, and the rest is the estimate's remaining error on long nets (runs cts-1 to cts-5).
- The ECO's repairs cannot see the parasitics of the nets that they create; only its extraction afterwards shows them.
- The power of the workload, 120.2 mW, is above the plan's expected 60 to 110 mW; the IR drop is 0.15% on VDD.
- The flow's SDC keeps the crossings' hold false paths on whole cells, scan inputs included, so the flow would not repair hold on a chain link between two such cells; the sign-off's shift SDC ends them on D pins.
- The tuner plan's largest image or alias (-21.21 dB) has 1.2 dB of margin on the stated -20 dB; the crossover dip of 4.7 dB is the cubic Farrow's, which the requirements fix.
- The timing models hold one table per arc, so the earliest clock-to-output equals the latest (up to 0.011 ns later than the routed design at the slow corner), they assume an ideal clock edge at the ports, and the capture-mode models are written but not checked.
- The ECO's trim of the functional clock legs repeats the insert and undo steps of ``flow/clock_latency.tcl`` rather than sharing them, since that script runs its sizing loop when it is sourced.
- The clock controller simulation times cells only, not wires (the SDF's INTERCONNECT delays are dropped), its flops have no setup or hold window (a trigger inside the first synchronizer flop's window is taken as an ideal flop would; the sweep counts such triggers), and its sweep keeps the fall of ``scan_en`` at one phase of each clock (a third of a cycle after an edge) and moves only the trigger. Its bad case runs at the slow corner.

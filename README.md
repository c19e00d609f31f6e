# Orvieto-BAG

Orvieto-BAG is the band aggregator of a satellite gateway demodulator, in IHP SG13G2.
It takes one carrier of up to 90 MHz that the RF side has split over four tuners, as four complex slices of 28 Msps interleaved on one word stream, and rebuilds it as one complex stream of 120 Msps for the demodulator back end.
The datapath is an elastic buffer, a cubic Farrow resampler on one shared read position with its timing loop, an alignment delay line, NCOs and a rotator with pilot loops that lock slices 1 to 3 to slice 0, a group-delay equalizer and a polyphase combiner: a 5-point inverse DFT for the tuners' 24 MHz spacing and four branches of a 31-tap prototype.
It runs on four clocks (``core_clk``, ``adc_clk``, ``apb_clk``, ``scan_clk``) in three modes (func, shift, capture), with six kit SRAMs, in one flat level ``orvieto_bag``.

<img src="runs/img/final.png" width="480" alt="routed layout: SRAMs in grey, cells in blue, scan flops in green, clock buffers and controllers in orange, TopMetal1 straps in red">

The picture is the routed design of run release-3 (see runs/), without its fill cells.

## State

The design is **not signed off**.
Run release-3 is ``make signoff SIGNOFF_ARGS=--record`` in one go from a clean checkout of commit 504e02a, with an empty build folder: the 5-point combiner, the outline of its synthesis, the clock legs and the ECO stage in the chain.
It rebuilt everything to GDS and the hand-off views, ran the whole sign-off in func, shift and capture at the slow, typical and fast corners, and every own check, and ended SIGNOFF FAIL: 26 checks pass, slack and electrical fail, crossings stays open (a ``tool:`` row).
Both failures come from the ECO stage of that commit: ``repair_design`` counted antenna diodes as loads and split nets whose excess loads were diodes (one had 5 loads and 11 diodes), and one of its buffers drives 0.27 pF, which costs 0.736 ns of setup on a rotator path; two of them are over the capacitance limit.
The ECO now takes the diodes off their nets while ``repair_design`` runs, and it trims the functional clock legs on the extraction; run eco-7 repeated the ECO of release-3's routed database with both changes (figures below), but no whole sign-off has run on them yet.
Every check that is not met stands in ``signoff/pending`` with its figure and reason.

| target | specification | measured | run |
|---|---|---|---|
| bench, all twelve runs | pass | 18 of 18 items pass on the RTL | release-3 |
| tuner plan, through the RTL | every tone at its own frequency, within 0.3 dB of the stated gain; images and aliases 20 dB down | within 0.08 dB; largest other component -21.21 dB; the 4-point combiner fails every tone | release-3, model-4 |
| samples per cycle (workload run) | 1.0 | 1.0 | release-3 |
| coverage of the bench | 90% of lines and of branches | 100% of lines and of branches | release-3 |
| mutants | 85% of all, 70% in control logic | 96.7% and 95.0% with the design's own bench | function-6, release-3 |
| gate-level simulation | every run on both netlists | 24 of 24 items pass | release-3 |
| planned size | about 32,000 cells | 74,684 logic cells at EQ_TAPS 3 (Booth), 35,625 of them in the combiner | synth-6 |
| outline | 1.6:1, long side east-west, 53% at start | die 2400.96 x 1500.66 um (1.600:1), core 2360.64 x 1455.30 um, 53.4% at start | release-3 |
| setup, every mode and corner | met | WNS -0.736 ns (func and capture, slow corner; 17 endpoints, caused by the ECO); +0.187 ns before the ECO (ECO's own extraction) | release-3 |
| hold, every mode and corner | met | WNS +0.023 ns | release-3 |
| insertion delay, core and adc, func and capture, slow | mean 2.5 +- 0.1 ns, at most 2.7 ns | core mean 2.446 ns (2.275 to 2.494 ns); adc mean 2.310 ns (2.206 to 2.355 ns), 0.09 ns below the aim; with the ECO's leg trim, core 2.559 ns (up to 2.607 ns) and adc 2.548 ns (up to 2.592 ns) | release-3; signoff-3b |
| skew per domain, every mode | at most 0.6 ns | at most 0.220 ns per tree; shift over all three trees 0.282 ns | release-3 |
| slew, capacitance, fanout | Liberty and SDC limits | 2 pins over the 300 fF capacitance limit (341 and 348.5 fF, both buffers of the ECO); slew and fanout pass | release-3 |
| static IR drop | at most 3% per rail | VDD 0.15%, VSS 0.10% (ideal supplies on the TopMetal1 pins) | release-3 |
| power of the workload | 60 to 110 mW expected | 120.2 mW | release-3 |
| routing, antennas, LVS | clean | clean | release-3 |
| DRC | clean, no waiver | 0 errors in the kit's main, front-end, back-end and well rules; the extra rules are not run (``[decks] extra_rules = false``) and density is not checked | release-3 |
| TopMetal2 spacing TM2.bR | 5 um | no TopMetal2 drawn, passes | release-3 |
| scan chains | 8 (1 adc, 1 apb, 6 core) | 8 chains; shift simulation passes; no flop captures D on scan_clk (shift-mode proof) | release-3 |
| clock controllers | two full pulses per capture, no runt | passes through shift, capture and back (final netlist) | release-3 |
| crossings | every crossing listed and of its scheme | func and capture pass; shift cannot run (tool) | release-3 |

Run eco-7 repeated the ECO on release-3's routed database with the two fixes that followed it (commit d7cadf4), and run signoff-3b took its database through the finish stage and ran the sign-off's slack, electrical, routing and antenna checks on it: all four pass, with setup +0.184 ns and hold +0.024 ns in every mode and corner and no electrical limit broken. The clock table on that database gives mean arrivals of 2.559 ns (core) and 2.548 ns (adc), inside 2.5 +- 0.1 ns. The rest of the sign-off has not run on that database, and no clean ``make signoff`` has run on the final commit.
runs/10-release-3.rst gives the stages, the cause and the figures.
The figures of every run are in runs/runs.rst.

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
| ``make sim-scan``, ``sim-xstate``, ``sim-clock-ctrl`` | netlist simulations: shift through every chain; four-state reset; the clock controllers through shift, capture and back, with triggers at the fall of ``scan_en`` and during the second pulse of a capture, and the domains pulsed in turn |
| ``make check-shift-proof`` | proves on the final database that no flop captures D on ``scan_clk`` (so the hold false paths of ``constraints/shift.sdc`` are false); ``check-shift-proof-place`` does it on the placed database in CI |
| ``make check-floorplan-bad``, ``check-clock-table-bad``, ``check-tm2-bad``, ``check-utilization-bad``, ``check-shift-proof-bad``, ``check-timing-model-bad``, ``sim-bad``, ``sim-clock-ctrl-bad`` | each own check failing on its bad case in ``tests/cases`` |
| ``make timing-final`` | routed timing per mode and corner with the flow's extraction, read at the sign-off's RC corners |
| ``make image-final`` | the routed picture in ``runs/img/final.png`` |
| ``python3 model/gen_cases.py`` | regenerates the bench's cases in ``tests/cases`` from the reference model |
| ``python3 tools/outline.py AREA`` | the die and core for a cell area after scan replacement, at 53% and 1.6:1 |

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

- The ECO of commit d7cadf4 (diodes off their nets during ``repair_design``, clock legs trimmed on the extraction) has run as eco-7, and signoff-3b passed slack, electrical, routing and antenna on it; no ``make signoff`` from a clean checkout has run on it, so release-3's setup miss (-0.736 ns), two capacitance pins and the adc mean arrival of 2.310 ns stand as the figures of the last whole sign-off.
- signoff's crossings check stops in shift mode, where it holds ``scan_en`` low as ``[[inserted]]`` says and no clock then reaches a register (a ``tool:`` row); the clock table and the shift-mode proof stand in.
- The kit's extra DRC rule decks are not run: on this die one of them had not ended after 2 h 25 min (signoff-1). Density is not checked.
- The flow's SDC keeps 0.06 ns of extra hold uncertainty at the SRAM clock pins and holds the ``dmd_*`` outputs 0.2 ns past the edge; the cause of the SRAM gap (the platform's layer RC) is fixed, and the rest is the estimate's remaining error on long nets (runs cts-1 to cts-5).
- The ECO's repairs cannot see the parasitics of the nets that they create; only its extraction afterwards shows them.
- The power of the workload, 120.2 mW, is above the plan's expected 60 to 110 mW; the IR drop is 0.15% on VDD.
- The flow's SDC keeps the crossings' hold false paths on whole cells, scan inputs included, so the flow would not repair hold on a chain link between two such cells; the sign-off's shift SDC ends them on D pins.
- The tuner plan's largest image or alias (-21.21 dB) has 1.2 dB of margin on the stated -20 dB; the crossover dip of 4.7 dB is the cubic Farrow's, which the requirements fix.

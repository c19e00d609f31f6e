# Orvieto-BAG

Orvieto-BAG is the band aggregator of a satellite gateway demodulator, in IHP SG13G2.
It takes one carrier of up to 90 MHz that the RF side has split over four tuners, as four complex slices of 28 Msps interleaved on one word stream, and rebuilds it as one complex stream of 120 Msps for the demodulator back end.
The datapath is an elastic buffer, a cubic Farrow resampler on one shared read position with its timing loop, an alignment delay line, NCOs and a rotator with pilot loops that lock slices 1 to 3 to slice 0, a group-delay equalizer and a polyphase combiner: a 5-point inverse DFT for the tuners' 24 MHz spacing and four branches of a 31-tap prototype.
It runs on four clocks (``core_clk``, ``adc_clk``, ``apb_clk``, ``scan_clk``) in three modes (func, shift, capture), with six kit SRAMs, in one flat level ``orvieto_bag``.

<img src="runs/img/final.png" width="480" alt="routed layout: SRAMs in grey, cells in blue, scan flops in green, clock buffers and controllers in orange, TopMetal1 straps in red">

The picture is the routed design of run release-7 (see runs/), without its fill cells.

## State

The design is **signed off**: ``signoff run signoff/orvieto_bag.toml`` on the database of run release-7 ends SIGNOFF PASS with 29 checks passed, and the release bars (``--release``, run release-1.1) end SIGNOFF PASS as well, with 30 checks passed.
Release-7 is ``make signoff SIGNOFF_ARGS=--record`` at commit 20ae8b6. Its build folder held the stages of run release-5 through detailed routing: release-5 is the same command in a clean clone of commit 9269f33 with an empty build folder, and every stage key up to routing is equal at both commits, so release-7 reused them and rebuilt the ECO, the GDS and the views, then ran the whole sign-off and every own check.
Release-5 itself ended SIGNOFF FAIL on one pin (an SRAM address input at 0.5953 ns of slew against its 0.5952 ns), which the ECO of commit 20ae8b6 mends.
A whole ``make signoff`` from a clean checkout of the last commit was not run.
In release-7 every own check passed except the controller simulation at the slow corner, whose retrigger case placed the trigger by the port clock; with the bench of commit 9aecc2d it passes at all three corners and its bad case fails as expected (run ctrl-2).

**Release 1.1** is the design and database of commit 20ae8b6 (run release-7; later commits change only the controller bench and the records), handed over with the views of ``make handoff`` and the notes of doc/integration.rst.
It is signed off in every mode at the slow, typical and fast corners, with no open row: runs release-7 and release-1.1 both end SIGNOFF PASS.

Changes since release 1.0 (commit 10fc372, run release-4, which was not signed off):

- The shift SDC holds ``scan_en`` at 1, so the crossings check searches func and capture and reports that shift only shifts the chains; its ``tool:`` row is gone. ``make check-scan-enable`` times the ``scan_en`` tree against the ``scan_clk`` edges and the first capture pulse.
- The SDCs of func and capture charge the difference between the neighbours' 2.7 ns trees (1.72 and 1.17 ns at the typical and fast corners) and our mean arrival to the ``tnr_*`` and ``dmd_pilot`` setup and the ``dmd_*`` output hold budgets, so no remainder is left to the chip.
- Every pin is held to 1.0 ns of slew in every mode and in the flow, and the ECO buffers an SRAM input that is over 90% of its own 0.5952 ns limit.
- The clock controller simulation runs at the typical, slow and fast corners with a sweep of every trigger across one period of its clock.
- The crossings entry of the Gray pointers no longer names ``u_tuner_if.wptr[6]``, which starts no crossing in this netlist, and the limits carry the die-area goal.

| target | specification | measured | run |
|---|---|---|---|
| bench, all twelve runs | pass | 18 of 18 items pass on the RTL | release-7 |
| tuner plan, through the RTL | every tone at its own frequency, within 0.3 dB of the stated gain; images and aliases 20 dB down | within 0.08 dB; largest other component -21.21 dB; the 4-point combiner fails every tone | release-4, model-4 |
| samples per cycle (workload run) | 1.0 | 1.0 | release-7 |
| coverage of the bench | 90% of lines and of branches | 100% of lines and of branches | release-7 |
| mutants | 85% of all, 70% in control logic | 96.7% and 95.0% with the design's own bench | release-7 |
| gate-level simulation | every run on both netlists | 24 of 24 items pass | release-7 |
| planned size | about 32,000 cells | 74,675 logic cells at EQ_TAPS 3 (Booth), 35,625 of them in the combiner | release-7, synth-6 |
| outline | 1.6:1, long side east-west, 53% at start; die at most 3,610,000 um2 | die 2400.96 x 1500.66 um (1.600:1, 3,603,025 um2), core 2360.64 x 1455.30 um, 53.35% at start | release-7 |
| setup, every mode and corner | met | WNS +0.107 ns (func, slow corner) | release-7 |
| hold, every mode and corner | met | WNS +0.012 ns (shift, fast corner) | release-7 |
| port budgets at the neighbours' latency | ``tnr_*`` 4.2 ns, ``dmd_pilot`` 3.8 ns, ``dmd_*`` 3.3 ns, from trees of 2.7 ns | charged 0.136 to 0.154 ns at slow and 0.058 to 0.079 ns at fast; worst slacks 2.247 ns (``tnr_*`` setup), 3.006 ns (``dmd_pilot``), 0.302 ns (``dmd_*`` output hold) | release-7, ports-2 |
| insertion delay, core and adc, func and capture, slow | mean 2.5 +- 0.1 ns, at most 2.7 ns | core mean 2.546 ns (2.404 to 2.588 ns), adc mean 2.573 ns (2.479 to 2.612 ns) | release-7 |
| skew per domain, every mode | at most 0.6 ns | at most 0.185 ns per tree; shift over all three trees 0.260 ns | release-7 |
| slew, capacitance, fanout | Liberty's limits and 1.0 ns of slew on every pin | met; worst slew 0.925 ns (slow corner), worst capacitance and fanout well inside | release-7 |
| static IR drop | at most 3% per rail | VDD 0.115%, VSS 0.114% (ideal supplies on the TopMetal1 pins) | release-7 |
| power of the workload | 60 to 110 mW expected | 120.4 mW | release-7 |
| routing, antennas, LVS | clean | clean | release-7 |
| DRC | clean, no waiver | 0 errors in the kit's main, front-end, back-end and well rules; the extra rules are not run (``[decks] extra_rules = false``) and density is not checked | release-7 |
| TopMetal2 spacing TM2.bR | 5 um | no TopMetal2 drawn, passes | release-7 |
| scan chains | 8 (1 adc, 1 apb, 6 core) | 8 chains, 8,477 flops; shift simulation passes; no flop captures D on scan_clk (shift-mode proof) | release-7 |
| scan enable | settles within the shift period and before the first capture pulse | worst SCE setup 5.969 ns at slow; selects move 2.7 to 3.7 ns after the port, inside the low phase of ``scan_clk`` | release-7 |
| clock controllers | two full pulses per capture, domains in turn, no runt | passes at the typical, slow and fast corners, 380 swept triggers each | ctrl-2 |
| crossings | every crossing listed and of its scheme | 12 of 12 (func and capture listed, shift only shifts the chains) | release-7 |
| timing models | agree with the routed design | within 0.001 ns at sample ports of every interface, func and shift, both corners (limit 0.02 ns) | release-7 |

Insertion and skew per domain, mode and corner (clock table of release-7, ns):

| mode | corner | core mean (min to max) | adc mean (min to max) | apb mean | skew core / adc / apb |
|---|---|---|---|---|---|
| func, capture | slow | 2.546 (2.404 to 2.588) | 2.573 (2.479 to 2.612) | 1.100 | 0.185 / 0.133 / 0.007 |
| func, capture | fast | 1.112 (1.041 to 1.146) | 1.095 (1.045 to 1.106) | 0.466 | 0.105 / 0.061 / 0.006 |
| shift (all on scan_clk) | slow | 2.104 | 2.110 | 2.217 | 0.260 over all three trees |
| shift (all on scan_clk) | fast | 0.912 | 0.910 | 0.952 | 0.114 over all three trees |

The run record "Release 1.1" in runs/ gives the stages, the causes and the figures, and the table of runs lists every run.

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
| ``make check-scan-enable`` | times ``scan_en`` to every SCE pin and clock select at the slow and fast corners, which the shift mode holds at 1: setup and hold at the ``scan_clk`` edges with the tester's change 20 to 30 ns after the rise, the selects while both mux inputs are low, and everything settled before the first capture pulse |
| ``make check-shift-proof`` | proves on the final database that no flop captures D on ``scan_clk`` (so the hold false paths of ``constraints/shift.sdc`` are false); ``check-shift-proof-place`` does it on the placed database in CI |
| ``make check-floorplan-bad``, ``check-clock-table-bad``, ``check-tm2-bad``, ``check-utilization-bad``, ``check-shift-proof-bad``, ``check-timing-model-bad``, ``check-scan-enable-bad``, ``sim-bad``, ``sim-clock-ctrl-bad`` | each own check failing on its bad case in ``tests/cases`` |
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

- A whole ``make signoff`` from a clean checkout of the last commit was not run: release-7 reused the routed stages of release-5, a clean build of 9269f33 with equal stage keys, and the controller simulation was repeated after its bench fix (ctrl-2).
- The kit's extra DRC rule decks are not run: on this die one of them had not ended after 2 h 25 min (signoff-1). Density is not checked.
- The flow's SDC keeps 0.06 ns of extra hold uncertainty at the SRAM clock pins and charges a fixed 0.2 ns to the port budgets at the neighbours' latency; the SRAM margin covers the estimate's remaining error on long nets (runs cts-1 to cts-5).
- The ECO's repairs cannot see the parasitics of the nets that they create; only its extraction afterwards shows them.
- The power of the workload, 120.4 mW, is above the plan's expected 60 to 110 mW; the IR drop is 0.115% on VDD.
- The flow's SDC keeps the crossings' hold false paths on whole cells, scan inputs included, so the flow would not repair hold on a chain link between two such cells; the sign-off's shift SDC ends them on D pins.
- The tuner plan's largest image or alias (-21.21 dB) has 1.2 dB of margin on the stated -20 dB; the crossover dip of 4.7 dB is the cubic Farrow's, which the requirements fix.
- The timing models hold one table per arc, so the earliest clock-to-output equals the latest, they assume an ideal clock edge at the ports, and the capture-mode models are written but not checked.
- The ECO's trim of the functional clock legs repeats the insert and undo steps of ``flow/clock_latency.tcl`` rather than sharing them, since that script runs its sizing loop when it is sourced.
- The clock controller simulation times cells only, not wires (the SDF's INTERCONNECT delays are dropped), its flops have no setup or hold window (a trigger inside the first synchronizer flop's window is taken as an ideal flop would; the sweep counts such triggers), and its sweep keeps the fall of ``scan_en`` at one phase of each clock (a third of a cycle after an edge) and moves only the trigger. Its bad case runs at the slow corner.
- ``make check-scan-enable`` takes the tester's window for ``scan_en`` (the first half of the low phase of ``scan_clk``) and the 0.25 ns lead of a trigger as given; the sign-off's shift budget of 16 ns after the rise does not describe ``scan_en``, which must change while ``scan_clk`` is low.

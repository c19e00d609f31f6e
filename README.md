# Orvieto-BAG

Orvieto-BAG is the band aggregator of a satellite gateway demodulator, in IHP SG13G2.
It takes one carrier of up to 90 MHz that the RF side has split over four tuners, as four complex slices of 28 Msps interleaved on one word stream, and rebuilds it as one complex stream of 120 Msps for the demodulator back end.
The datapath is an elastic buffer, a cubic Farrow resampler on one shared read position with its timing loop, an alignment delay line, NCOs and a rotator with pilot loops that lock slices 1 to 3 to slice 0, a group-delay equalizer and a four-branch polyphase combiner.
It runs on four clocks (``core_clk``, ``adc_clk``, ``apb_clk``, ``scan_clk``) in three modes (func, shift, capture), with six kit SRAMs, in one flat level ``orvieto_bag``.

<img src="runs/img/final.png" width="480" alt="routed layout: SRAMs in grey, cells in blue, scan flops in green, clock buffers and controllers in orange, TopMetal1 straps in red">

The picture is the routed design of run route-3 (see runs/), without its fill cells.

## State

The design is **not signed off**: the sign-off's crossings check cannot run in shift mode (a ``tool:`` row in ``signoff/pending``), and the other open rows are the project's own.
Run route-3 built the flow of commit 9402350 to GDS from a clean checkout, and run signoff-3 ran ``make signoff`` in that checkout (rebased first onto later commits that change only records and tools, which left every stage key as it was): the whole sign-off in func, shift and capture at the slow, typical and fast corners, and every own check.
Setup, hold, slew, capacitance and fanout are met in every mode and at every corner.
Before that, run release-2 was ``make signoff`` in one go from a clean checkout of commit 85531e6, the first pass's flow.
The RTL is frozen at commit 15f92b7 (doc/plan.rst, RTL freeze).
Every check that is not met stands in ``signoff/pending`` with its figure and reason.

| target | specification | measured | run |
|---|---|---|---|
| bench, all twelve runs | pass | 18 of 18 items pass on the RTL | signoff-3 |
| samples per cycle (workload run) | 1.0 | 1.0 | signoff-3 |
| coverage of the bench | 90% of lines and of branches | 100% of lines and of branches | signoff-3 |
| mutants | 26 of 30, and 14 of 20 in control logic | pass; 29 of 30 and 19 of 20 with the main bench alone | function-3, signoff-3 |
| gate-level simulation | every run on both netlists | 24 of 24 items pass | signoff-3 |
| planned size | about 32,000 cells | 52,870 logic cells at EQ_TAPS 3 (Booth) | synth-3tap-booth |
| outline | 1.6:1, long side east-west, 53% at start | core 2145.60 x 1341.90 um, die 2185.92 x 1387.26 um, 52.19% at start, 57% routed | route-3 |
| setup, every mode and corner | met | WNS +0.190 ns (slow corner) | signoff-3 |
| hold, every mode and corner | met | WNS +0.004 ns (shift, fast corner) | signoff-3 |
| insertion delay, core and adc, func and capture, slow | at most 2.7 ns | core 2.097 to 2.409 ns, adc 1.791 to 2.107 ns, controller flops up to 2.568 ns | route-3, with the parasitics of signoff-3 |
| skew per domain, every mode | at most 0.6 ns | at most 0.316 ns; shift over all three trees 0.355 ns | route-3, with the parasitics of signoff-3 |
| slew, capacitance, fanout | Liberty and SDC limits | pass | signoff-3 |
| static IR drop | at most 3% per rail | passes | signoff-3 |
| routing, antennas, LVS | clean | clean | signoff-3 |
| DRC | clean, no waiver | 0 errors in the kit's main, front-end, back-end and well rules; the extra rules are not run (``[decks] extra_rules = false``) and density is not checked | signoff-3 |
| TopMetal2 spacing TM2.bR | 5 um | no TopMetal2 drawn, passes | signoff-3 |
| scan chains | 8 (1 adc, 1 apb, 6 core) | 8 chains; shift simulation passes; no flop captures D on scan_clk (shift-mode proof) | signoff-3 |
| clock controllers | two full pulses per capture, no runt | 14 of 14 clock nodes pass | signoff-3 |
| crossings | every crossing listed and of its scheme | func and capture pass; shift cannot run (tool) | signoff-3 |

Release-2 (first pass's flow) gave setup -0.071 ns, hold -0.052 ns and six electrical misses; route-2 (estimates at the sign-off's RC corners) met setup and missed hold at SRAM data pins by 0.103 ns; runs/06-rc-corners-and-eco.rst compares the three.
The figures of every run are in runs/runs.rst.

## Using it

The project needs these installed tools: the ``signoff`` command (sign-off of the block; `signoff help`), OpenROAD-flow-scripts in ``$FLOW_HOME`` with the IHP SG13G2 platform, the IHP SG13G2 PDK in ``$PDK_ROOT``, Yosys with ``read_slang``, Verilator 5, Icarus Verilog, OpenROAD, KLayout and Python 3 with pytest and NumPy.
The ``signoff`` command is the project's sign-off, and only its verdict SIGNOFF PASS signs the block off.

| command | what it does |
|---|---|
| ``bash .ci/run`` | the test command: model tests, `signoff run ... --only lock,design,bench`, coverage and mutants, the flow through placement with its checks and bad cases (`make ci-flow`), `signoff run ... --early` on the placed database, and the floorplan and scan check |
| ``make signoff`` | builds everything from the checkout to GDS and the hand-off views, runs `signoff run signoff/orvieto_bag.toml` and every check of the project, and lists the results in ``build/logs/signoff_summary.txt`` |
| ``make synth``, ``floorplan``, ``place``, ``cts``, ``grt``, ``route``, ``finish`` | the flow stages; a stage is redone when the content of its inputs changes |
| ``make eco`` | outside the chain: mends timing, slew, capacitance and clock fanout on the routed database at the sign-off's RC corners (``flow/eco.tcl``) into ``5_4_eco.odb``; its detailed route does not converge yet (run eco-1) |
| ``make handoff`` | GDS, LEF, Liberty (slow and fast), netlist, SPEF and the three SDCs in ``build/handoff`` |
| ``make check-floorplan`` | holds the placed design and the flow settings to the floorplan and scan targets, chains included |
| ``make check-clock-table``, ``check-tm2``, ``check-utilization`` | insertion and skew per domain, mode and corner; TopMetal2 spacing on the GDS; utilization |
| ``make sim-scan``, ``sim-xstate``, ``sim-clock-ctrl`` | netlist simulations: shift through every chain; four-state reset; the clock controllers through shift, capture and back |
| ``make check-shift-proof`` | proves on the final database that no flop captures D on ``scan_clk`` (so the hold false paths of ``constraints/shift.sdc`` are false); ``check-shift-proof-place`` does it on the placed database in CI |
| ``make check-floorplan-bad``, ``check-clock-table-bad``, ``check-tm2-bad``, ``check-utilization-bad``, ``check-shift-proof-bad``, ``sim-bad``, ``sim-clock-ctrl-bad`` | each own check failing on its bad case in ``tests/cases`` |
| ``make timing-final`` | routed timing per mode and corner with the flow's extraction, read at the sign-off's RC corners |
| ``make image-final`` | the routed picture in ``runs/img/final.png`` |
| ``python3 model/gen_cases.py`` | regenerates the bench's cases in ``tests/cases`` from the reference model |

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
- Hold at the SRAMs' data pins is met with 0.15 ns of extra hold uncertainty in the flow's SDC, which the sign-off SDCs do not have; the worst hold slack is +0.004 ns.
- Route-3's flow was built and signed off in one clean checkout but in two ``make`` calls, with a rebase onto record and tool commits between them; no single ``make signoff`` from a clean checkout has been run on it.
- ``make eco`` (an ECO on the routed database) reproduces the sign-off's figures and makes repairs, but its detailed route does not converge (run eco-1), so it is outside the chain.
- The flow's SDC keeps the crossings' hold false paths on whole cells, scan inputs included, so the flow would not repair hold on a chain link between two such cells; route-2's and route-3's chains have none (read from their scan_chains.json), and the sign-off's shift SDC ends them on D pins.
- The mean insertion is 2.250 ns on core and 2.012 ns on adc, against the plan's aim of about 2.5 ns; the adc tree is not padded.
- The DL1 read capture flops sit behind wire buffers, not at the DOUT pins as the plan says.
- The locked planned size (64,000 cells) is twice the specification's 32,000; the row ``lock-cells`` in ``signoff/pending`` says so.
- The second review of the plan found that the combiner places the slices 30 MHz apart while overlapping 28 Msps slices must be less than 28 MHz apart (doc/design_review.rst, second review, case 1). It is not fixed.

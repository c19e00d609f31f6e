Runs bench-3, eco-1, release-2 and route-2: the sign-off's RC corners, an ECO that did not route, a second clean-checkout run
=========================================================================================================================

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

RESULTS OF ROUTE-2

Release-2: make signoff from a clean checkout
---------------------------------------------

RESULTS OF RELEASE-2

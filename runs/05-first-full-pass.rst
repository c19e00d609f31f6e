Runs route-1, signoff-1 and release-1: first full pass to GDS
=============================================================

Run route-1 took the trial netlist through scan stitching, clock trees, routing and GDS (flow of commit 905bbe9, 8 threads), and run signoff-1 ran the whole ``signoff run signoff/orvieto_bag.toml`` on its database with the bench of commit 01136b9.
Run release-1 is ``make signoff`` from a clean checkout of commit 81815d2, whose flow files are those of route-1.
Its flow repeated route-1 stage by stage (the same stage keys, and the same router counts of 11,795, 2,817 and 2,335 violations in the first three passes).

Clock trees
-----------

The first trees missed the 2.7 ns cap by far.
A trial on the placed database gave 3.17 to 4.20 ns on ``core_clk`` and 3.19 to 3.84 ns on ``adc_clk``.
The clock path showed the cause::

    0.126  0.790  0.624  0.886 ^ u_clock_ctrl_core.u_clock_gate.u_cell/GCLK (sg13g2_lgcp_1)
    0.079  0.262  0.586  1.472 ^ u_clock_ctrl_core.u_clock_mux.u_cell/X (sg13g2_mux2_2)

The placer had left each controller between the test ports and its tree, and the tree builder then moved the mux, but not the gate, to the middle of the net it drives, so the small gate and mux cells drove long wires (1.2 ns in the controller alone).
The flow now moves each controller to the centre of the sinks of its mux before the tree is built, and holds the gate and the mux there (``flow/clock_ctrl_place.tcl``, ``flow/cts_prepare.tcl``).
A buffer distance of 250 um gave shorter trees than 100 um.
Three other settings made the trees worse in trials and were not taken: ``-balance_levels`` (no change), a branching-point buffer distance of 100 or 200 um (core 2.70 to 3.31 ns), and ``repair_clock_nets`` with a wire limit of 150 or 300 um after the tree (up to 5.8 ns).
A buffer at each clock port gained only 0.04 ns and was not taken either.

In shift, ``scan_clk`` arrived 0.6 ns earlier at the adc tree and 1.2 ns earlier at the apb tree than at the core tree.
The clock-tree stage measures the mean arrival of each tree in shift and pads the scan_clk legs of the shallower trees with delay cells, one on adc and two on apb.

.. list-table:: Insertion in ns, slow corner, func (capture is the same)
   :header-rows: 1

   * - tree
     - trial, controller left by the placer
     - route-1 after the tree, placement parasitics
     - route-1 routed, flow extraction
   * - core
     - 3.17 to 4.20
     - 2.264 / 2.436 / 2.825
     - 2.014 / 2.175 / 2.326
   * - adc
     - 3.19 to 3.84
     - 2.232 / 2.328 / 2.510
     - 1.739 / 1.838 / 1.917
   * - adc controller flops
     - 
     - 2.711
     - 2.389
   * - skew, shift, all trees
     - 
     - 0.560
     - 0.340

The routed figures are min / mean / max from ``tools/clock_table.tcl`` with the flow's own extraction (nominal rules).
With the parasitics that signoff-1 extracted (max RC at the slow corner) the table gives core 2.058 / 2.223 / 2.385 ns, adc 1.796 / 1.898 / 1.985 ns, the controller flops 2.503 ns (core) and 2.426 ns (adc), and skew of at most 0.328 ns per tree and 0.329 ns over all three trees in shift.
Every target of the table is met, in every mode and at both corners (38 rows, 0 missed, with either set of parasitics).
The mean arrival stays below the plan's aim of about 2.5 ns, and the adc tree was not padded towards it.

Routing
-------

Global routing had no overflow (Metal2 50%, Metal3 44%, Metal4 14%, Metal5 7% of the resources).
Detailed routing went from 11,795 violations after the first pass to none after the sixth.
Antenna repair took four more rounds of incremental routing (18, 6, 2, 1, then 0 violations).
The detailed-routing step took 82 minutes on 8 threads in release-1, about half of it in the antenna rounds.

Sign-off
--------

Run signoff-1 (on route-1) passed lock, design, size, bench, coverage, mutants, equiv, rtl, placement, macros, grid, routing, antenna, power, ir, clocks, parasitics, corners, sdc and lvs; the ones that failed only because their old pending rows had nothing left under them are counted as passed here.
What failed:

.. list-table::
   :header-rows: 1

   * - check
     - item
     - figure
   * - slack
     - setup, func and capture, slow
     - -0.071 ns, ``u_regbank.cmd_addr[4]`` to ``u_regbank.freq[112]``, 4 of 12,704 endpoints, -0.242 ns in all
   * - slack
     - hold, every mode, slow and typical
     - -0.048 ns, ``u_regbank.sin_wdata[16]`` to ``u_rotator.u_sin.u_macro/A_DIN[16]``
   * - slack
     - hold, every mode, fast
     - -0.052 ns, the same path; 25 endpoints in func, 30 in shift
   * - electrical
     - slew, slow, every mode
     - 3 pins over, worst ``_204275_/A`` 3.042 ns against 2.507 ns
   * - electrical
     - capacitance, slow, every mode
     - ``u_align_delay.u_dl1.g_512.u_macro/B_DOUT[11]`` 66.54 fF and ``u_eb.g_256.u_macro/B_DOUT[5]`` 66.35 fF against 64 fF
   * - electrical
     - fanout, every corner and mode
     - ``clkbuf_0_apb_tree_clk/X`` drives 16 against 8
   * - gatesim
     - final netlist, runs regs and tapcollide
     - the shift-mode parts of both runs fail from every start: with ``scan_en`` high the final netlist's flops shift
   * - crossings
     - mode shift
     - "no clock of the SDC reaches a register": the check holds ``scan_en`` at 0 as ``[[inserted]]`` says, which in shift selects the stopped functional clocks
   * - structure
     - unread inputs
     - ``apb_paddr[0]``, ``apb_paddr[1]``, ``apb_penable``; now listed under ``[[allow]]`` with the specification's reason

The setup paths start at the regbank command registers; the hold misses are SRAM data pins whose clock arrives late against flops near them.
Both are left for an ECO on the routed database, together with the slew, capacitance and fanout misses.
The hold margin of the flow (0.06 ns on placement and global-route parasitics) did not hold up against the sign-off's extraction.

The project's own checks on route-1 all passed: scan shift through 8 of 8 chains, four-state reset (4 of 4 control outputs known after the resets), clock controllers (14 of 14 nodes, two full pulses per capture), TM2.bR (no TopMetal2 shapes), utilization (52.19% at start, 56.73% routed), and the clock table above.

Release-1 ran the same sign-off with the bench and constraints of commit 81815d2 and gave the same slack and electrical figures.
Its bench of that commit has no test-mode runs, so its gate-level simulation passed every run on both netlists, while its mutants stayed at 25 of 30; with it, constrained and exceptions failed on the stitched ``scan_out`` ports, which had no output delay in func and capture.
Commit 361226b gives ``scan_out`` an output delay there, and the early sign-off on a stitched placement then passes constrained (26 of 26) and exceptions (3 of 3).

Not complete when this record was written:

- DRC: in signoff-1 every part of the kit's deck but one reported 0 errors, ``extra0.drc`` (the maximum rule set) after 2 h 8 min; ``extra4.drc`` was still running after 2 h 25 min, and release-1 was at the same point.
- Release-1 therefore had not yet reached the project's own checks that ``make signoff`` runs after the sign-off command.
- The sign-off's ``record`` check fails (``runs/signoff.csv`` is written only by a run with ``--record``).

Bank gate taps
==============

The layout of the present RTL (run mend-1) missed the core tree's insertion and skew by far more than the figures that trial-1.4-1 had given for the same gated tree: 2.073 to 3.524 ns at the slow corner against 2.788 ns at most, skew 1.451 ns against 0.512 ns, and 223 tree pins over 150 ps at the typical corner, the worst 0.403 ns.
We found the cause in the tap step (``flow/gate_tap.tcl``), changed the tap and subtree steps (commit f6b0819), tried them on mend-1's placement in runs taps-1 to taps-5, and laid the RTL out once more from the tree stage in run lay-2. The ECO then mended the slew that lay-2 left at 4 tree pins (commit ccee068, run lay-3).

Cause
-----

We read mend-1's tree database (``4_cts.odb``) with the flow's placement estimate at the slow corner:

::

    gatetree_tap_25  sg13g2_buf_2  hpwl  1108.9  A 1.394 (slew 0.085)  X->u_regbank.u_gate_answer.u_cell/CLK 1.962 (slew 0.549)
    gatetree_tap_43  sg13g2_buf_4  hpwl   843.5  A 1.962 (slew 0.549)  X->u_resampler.u_gate_rate_base.u_cell/CLK 2.508 (slew 0.240)
    gatetree_tap_29  sg13g2_buf_4  hpwl   339.3  A 2.508 (slew 0.240)  X->u_regbank.g_freq\[2\].u_gate.u_cell/CLK 2.816 (slew 0.111)

- The step walked up a gate's branch through any ``sg13g2_buf_*`` cell, and its second pass looked one net down into any buffer's net. An earlier tap is such a buffer, so a later gate could be put on a tap's own net. Three gates hung behind other taps: ``_29`` behind ``_43`` behind ``_25``, ``_13`` behind ``_15`` and ``_44`` behind ``_37``.
- Its sizing pass made the tap of every early bank a ``sg13g2_buf_2``, whatever wire it drove. Six taps were ``sg13g2_buf_2`` on 420 to 1,100 um, so the wire of ``_25`` gave 0.549 ns of slew, and ``_43`` and ``_29`` took it on to the FREQ2 bank.
- It gave every late bank ``sg13g2_buf_8`` roots, placed at the middle of their leaves. The gate's drive-1 output then drove two large inputs across half the bank, with up to 0.37 ns of slew at the slow corner.
- Roots and leaves were ``sg13g2_buf_4`` and ``sg13g2_buf_2`` whatever the bank's spread, so spread banks left 0.27 to 0.31 ns at their flops' clock pins.

Nothing in the flow checked any of this before the sign-off's clock table.

Change
------

- A tap takes only a net that the tree builder's own buffers drive in the core tree, so it can never take a tap's or a bank's net. The net's nearest load must lie within 900 um of the gate. A net that already has 8 loads is taken through a copy of its driver, placed beside it on the same input.
- Nets are chosen over the whole core tree by the arrival that they predict at the gate (the tap's delay against its wire length). A late miss counts twice, since the insertion limit leaves 0.2 ns above the mean. Up to five rounds measure and move the banks still more than 0.04 ns off.
- Roots stand next to their gate. A root whose leaves spread over 900 um drives two branch buffers. Taps, roots, branches and leaves are sized from ``sg13g2_buf_2`` up to ``sg13g2_buf_16`` until their loads see at most 0.17 ns at the slow corner on the placement estimate. No size is used to move a bank's arrival.

Trials on mend-1's placement
----------------------------

Each trial ran the tree stage (``make cts``) on a copy of mend-1's placed database. The figures are the tap step's own, on the placement estimate at the slow corner before the functional leg, and the clock table on the tree database with the platform's RC (the table's estimate, which read mend-1's tree at 2.251 to 3.753 ns, skew 1.502 ns).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - gated flops (ns)
     - ungated flops (ns)
     - what it showed
   * - taps-1
     - no chains, sizing by slew, whole-tree choice
     - 2.236 to 2.748
     - 2.310 to 2.594
     - the second-level nets, whose arrival most banks want, filled to 8 loads; clock table 2.355 to 2.922 ns, skew 0.568 ns, 10 tree pins over 150 ps, the worst 0.372 ns at the leaves of the equalizer read-back bank, whose only root drove 1.65 mm. Its first start stopped on a limit set without ``::`` in the hook
   * - taps-2
     - late misses count twice
     - 2.115 to 2.726
     - 2.332 to 2.601
     - with the second level full, four banks went to a first-level net, 0.25 to 0.3 ns early
   * - taps-3
     - drivers of full nets cloned
     - 2.322 to 2.667
     - 2.324 to 2.603
     - five clones; only the answer bank stays late, its gate 620 um from the nearest third-level load and beyond reach of the second level; clock table 2.457 to 2.850 ns, skew 0.393 ns
   * - taps-4
     - branch buffers for spread roots, sizes up to ``sg13g2_buf_16``
     - 2.322 to 2.668
     - 2.324 to 2.604
     - two branches under the read-back bank's root; the answer bank as in taps-3
   * - taps-5
     - reach 900 um, taps up to ``sg13g2_buf_16``
     - 2.333 to 2.558
     - 2.324 to 2.633
     - every bank inside the ungated range; seven clones; committed as f6b0819

Layout, run lay-2
-----------------

``make signoff`` from a clean clone of f6b0819, whose build folder held mend-1's synthesis, floorplan and placement (stage keys unchanged), so the flow ran from the tree stage to GDS and then the whole sign-off and every own check.
The tree stage equals taps-5: 46 taps (41 ``sg13g2_buf_4``, 5 ``sg13g2_buf_8``) on wires of 46 to 861 um (median 327 um), 20 of them on clones, the worst slew at a gate 0.161 ns; 266 hold buffers against mend-1's 361.
Global route repaired as in mend-1 (206 setup endpoints, 17 hold). The ECO took setup from -0.118 to +0.047 ns at the slow corner (flow extraction).

::

    SIGNOFF FAIL orvieto_bag (not signed off): 28 passed; failed: clocks; open: record
    FAIL  clocks       27 of 28 items passed
            fail pending/slew/*: nothing fails under the pending row orvieto_bag:clocks:slew/*: remove the row

    func     slow    core       core_clk  8262   2643   2.286  2.497  2.639  0.353  ok
    shift    slow    all        scan_clk  8601   2643   2.220  2.432  2.573  0.353  ok
    38 rows, 0 missed
    SLEW func typical 13926 pins, worst 0.1534 ns at gatetree_leaf_199/A (sg13g2_buf_2); 8616 register and macro clock pins, worst 0.1175 ns

``clocks`` failed only because its pending row was no longer needed. With the row removed, run pending-2 (``--only clocks,goals,record`` on the same database) passes ``clocks`` with 27 of 27 items; its goals and record had no figures, since the checks that give them were not in that run, and in lay-2 goals passed.
Of the 21 own checks, 20 pass, the clock controller simulation at three corners among them. The clock-gating check at each controller's gate in capture holds +0.391 (core), +0.512 (adc) and +0.235 ns (apb) at the fast corner (run gate-paths-2). The clock table meets insertion and skew in every mode and corner and misses the slew at 4 tree pins: the leaves under ``gatetree_branch_1``, one of the read-back bank's two branches, whose inputs read 0.169 ns on the placement estimate, just under the step's 0.17 ns, and 0.1534 ns at the typical corner after routing.

.. list-table:: The layout of the present RTL before and after the change (sign-off figures)
   :header-rows: 1

   * - figure
     - mend-1
     - lay-2
     - limit
   * - core tree, slow corner, func and capture
     - 2.073 to 3.524 ns, mean 2.491 ns
     - 2.286 to 2.639 ns, mean 2.497 ns
     - at most 2.7 ns, mean 2.5 +- 0.1 ns
   * - core skew, every mode
     - 1.451 ns
     - 0.353 ns (0.144 ns fast)
     - 0.6 ns
   * - tree pins over 150 ps, typical corner
     - 223, worst 0.403 ns
     - 4, worst 0.1534 ns
     - none
   * - register and macro clock pins, typical corner
     - worst 0.2139 ns, 138 over
     - worst 0.1175 ns
     - 150 ps
   * - setup, hold
     - +0.106, +0.030 ns
     - +0.047, +0.047 ns
     - met
   * - power in steady output
     - 129.26 mW
     - 129.32 mW
     - 130 mW
   * - cell area
     - 1,299,400 um2
     - 1.2974e6 um2 (the sign-off's figure)
     -

The adc tree has no gates and is as before (2.315 to 2.550 ns, skew 0.235 ns).
Trial-1.4-1's figures for the gated tree (2.788 ns at most, skew 0.512 ns, tree pins up to 0.337 ns) came from an earlier RTL, whose database is not on this machine, so its taps were not read.

ECO for the last slews, run lay-3
--------------------------------

The 4 pins that lay-2 left over the limit read 0.2551 ns at the slow corner on the ECO's extraction, 1.66 times their typical figure. The ECO now makes a clock buffer one size larger where its loads see more than 0.19 ns at the slow corner (commit ccee068), before the legs are padded again and timing is repaired. Run lay-3 is ``make signoff`` from a clean clone of ccee068 on a copy of lay-2's build folder, so it ran from the ECO on. A first start, at a commit whose comment gave the slow corner's slews as 1.4 times the typical ones, was stopped ten minutes in once its ECO had printed the 5 resized buffers (1.66 times at the leaves); the comment was corrected and the run started again:

::

    Clock buffer gatetree_branch_0: sg13g2_buf_4 to sg13g2_buf_8, slew at its loads 0.1965 ns
    Clock buffer gatetree_branch_1: sg13g2_buf_4 to sg13g2_buf_8, slew at its loads 0.2551 ns
    Clock buffer gatetree_root_40: sg13g2_buf_4 to sg13g2_buf_8, slew at its loads 0.2115 ns
    Clock buffer gatetree_tap_29: sg13g2_buf_4 to sg13g2_buf_8, slew at its loads 0.2151 ns
    Clock buffer gatetree_root_55: sg13g2_buf_4 to sg13g2_buf_8, slew at its loads 0.2049 ns
    slow: setup WNS 0.045 TNS 0.000, hold WNS 0.229 TNS 0.000 (ns)
    fast: setup WNS 3.042 TNS 0.000, hold WNS 0.044 TNS 0.000 (ns)

    SIGNOFF OPEN orvieto_bag (not signed off): 29 passed; open: record
    func     slow    core       core_clk  8262   2643   2.286  2.494  2.612  0.327  ok
    38 rows, 0 missed
    SLEW func typical 13926 pins, worst 0.1325 ns at core_clk_leg_0/A (sg13g2_buf_2); 8616 register and macro clock pins, worst 0.1176 ns
    3 modes, 0 missed

.. list-table:: Lay-2 and lay-3 (sign-off figures)
   :header-rows: 1

   * - figure
     - lay-2
     - lay-3
   * - core tree, slow corner, func and capture
     - 2.286 to 2.639 ns, mean 2.497 ns, skew 0.353 ns
     - 2.286 to 2.612 ns, mean 2.494 ns, skew 0.327 ns
   * - tree pins over 150 ps, typical corner
     - 4, worst 0.1534 ns
     - none, worst 0.1325 ns
   * - setup, hold
     - +0.047, +0.047 ns
     - +0.045, +0.047 ns
   * - power in steady output
     - 129.32 mW
     - 129.31 mW
   * - own checks of ``make signoff``
     - 20 of 21
     - 21 of 21

Not done
--------

- The tree stage's own limit (0.17 ns on the placement estimate) was left as it is; the ECO mends what the estimate reads short.
- The tap step's delay model (0.16 ns and 0.22 ps per um, fitted on mend-1's ``sg13g2_buf_4`` taps) serves only to rank nets; the rounds correct it by measurement.
- The release run (``--record`` from a clean clone, then ``--release``) was not made; the record stays open. Lay-3 is not a run from an empty build folder: it reused lay-2's stages up to the detailed route, and lay-2 reused mend-1's synthesis and placement, each under unchanged stage keys.

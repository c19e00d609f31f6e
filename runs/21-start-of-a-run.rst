Start of a run
==============

Two faults of how a run started, seen at the ports in RTL simulation, and their mend (commit 892b5da), bench runs start-0 and start-1, and the layout of the mended RTL, run mend-1.

The faults
----------

1. RUN set again soon after it was cleared. While stopped, the read pointers followed the write pointers one word per core cycle, so the regions held the last run's fill (about 32 words) for some 30 core cycles after a stop; a run started in that time read what was left, and the start decision (every region at 32 words or more) counted it.
2. The four slices started on different input instants. The block kept every word that arrived after the core saw RUN, so with the tuner sending across the write that sets RUN, each region began on whatever word of its slice came next: the slices of such a run stay whole input samples (35.7 ns) apart for as long as it lasts. The same held after a core reset, and at the refill after an adc reset where the card's words of one instant straddle the release.

Nothing in the stream marked an instant and the order of tags between slices is free, so the mend needs a rule that the card keeps (interface specification, "Tuner stream"): one word per slice and instant, no instant left out, every slice starting on one instant after the adc reset, slices fewer than 64 instants apart.

The mend
--------

- tuner_if counts each slice's words from the adc reset (8 bits per slice, on through core resets and stops), which by the rule is the instant of the slice's next word. It writes only while it sees the core run, through a new three-flop synchronizer of ``u_ebuf_rd.run_sent``. When it sees a run, it notes the earliest instant of which no slice's word has arrived and keeps in each slice only the words of that instant and later ones; a slice's count is compared with that instant only until its first word is kept, since the counts wrap.
- ebuf_rd gives every datapath unit ``run_go`` in place of ``CTRL.RUN``. A clear acts at once. A set waits until tuner_if's ``active`` is seen low (three synchronizer flops and two more, so that the copies of the write pointers hold the last words), every region is empty, and the core has been stopped for 15 cycles (the round trip of a stop through both synchronizers, however short the stop). CTRL reads RUN as written.
- The two new crossings are declared in ``signoff/orvieto_bag_checks.toml`` and bounded in the four SDC files like the other level crossings (8.0 ns, no hold).

Bench
-----

The bench's tuner keeps the rule: after an adc reset it sends nothing in the two cycles that the block ignores and starts every slice on one instant; the regs run resets the adc domain after capture and shift, whose words count as instants.
Its output tracker accepts a start, and a resumption after an adc reset, only where every region begins on one instant; where none explains the output, the search by stream position names the first words that do.
Two runs go beside the twelve as an extra bench (the design check allows the main bench twelve): restart (RUN set again 0 to 10 idle apb cycles after the transfer that cleared it, tuner quiet from the restart with ``FILL`` read 20 core cycles after it, or sending throughout) and startorder (twelve starts on a stream of random tag order within each instant, sent across the write that sets RUN).

.. list-table:: The bench on the RTL before and after the mend
   :header-rows: 1

   * - run
     - RTL
     - result
   * - start-0
     - f565515's RTL, the new bench
     - 16 of 20 items: restart fails (``FILL`` 0x0a090909 after a restart 0 idle apb cycles after the stop, tuner quiet from the restart), startorder fails (first words 73 76 57 71), reset_core fails (first words 125 125 125 124 after the core reset) and reset_all fails (106 106 106 105)
   * - start-1
     - 892b5da
     - bench 18 of 18 items (the twelve runs, the two ``+shift`` runs, the restart bench's two and the two new runs); coverage 3 of 3 (lines and branches 100% by the design's own bench); mutants 2 of 2 (all 90.0%, control 85.0% by the design's own bench alone)

Three runs on the way there failed and shaped the mend and the bench (runs table, start-dev-1 to start-dev-3): the count compared with the first instant for the whole run wrapped after 128 instants and dropped words (bench 9 of 18); the bench's card first realigned at its first word after an adc reset and counted no capture or shift words (overflow and regs failed); and the design check allows the main bench twelve runs, so the new runs went to an extra bench.

In start-1 the restart run reads ``FILL`` 0 twenty core cycles after every one of the eleven quiet restarts, and every run of both new tests begins all four regions on one word index (for example 140 140 140 140, 1014 1014 1014 1014).

Two mutants survive start-1, and the bars pass without them:

- 11, the clock pin of the FREQ gate of slice 3 inverted: it loads the same word half a cycle early, which no port shows (the survivor of earlier runs under a new number);
- 13, ``u_tuner_if.u_run_sync`` left without its reset. It differs from the design only when an adc reset is shorter than the synchronizer needs to fill with the core's low ``run_sent``: the core sees the adc domain in reset two to three core cycles after the port falls, ``run_sent`` falls a cycle later and reaches the third flop three adc cycles after that, while the adc domain leaves reset two cycles after the port rises, so a reset of the specified least length, 8 cycles, clears the unreset flops as the reset does (derived from the synchronizer depths, not simulated). No bench within the specification tells the two apart.

Layout, run mend-1
------------------

``make signoff`` from a clean clone with an empty build folder, on the mended RTL: commit 5501d95 from synthesis to the detailed route, then commit e16cf58 from the ECO on.
The first ECO stopped with ``can't read "::macro_halo"``: after its detailed route the antenna check found violations at EB ``A_DIN[10]`` and on ``tnr_tag[1]``, and the antenna buffer at a macro pin needs the macros' halo, which ``flow/eco.tcl`` now reads from ``flow/macro_plan.tcl``; with it the ECO put one buffer at ``A_DIN[10]`` in two repair rounds.
The flow's own figures after the ECO: setup +0.106 ns and hold +0.082 ns at the slow corner, hold +0.026 ns at the fast corner; functional legs of 1 cell (core, mean 2.490 ns) and 3 cells (adc, 2.465 ns) at the slow corner on the extraction.
Synthesis to sign-off took 1 h 35 min to the stop in the ECO and 1 h 26 min from the ECO on, at 8 threads on cores 0 to 7.

::

    PASS  crossings    13 of 13 items passed
    PASS  slack        54 of 54 items passed
    PASS  power        6 of 6 items passed
    OPEN  clocks       24 of 27 items passed
            fail slew/func/typ_1p20V_25C: 213.93 ps (at most 150), u_regbank.freq[67]$_DFF_PN0_/CLK; 138 of 8605 pins over
    FAIL  goals        3 of 4 items passed
            fail pending/power_mw: nothing fails under the pending row orvieto_bag:goals:power_mw: remove the row
    SIGNOFF FAIL orvieto_bag (not signed off): 27 passed; failed: goals; open: clocks, record; not applicable: frozen, rebuilt, levels, faults
    figures: synth_cells=1.4772e+05 cell_area_um2=1.2994e+06 wire_length_um=4.2847e+06 power_mw=129.26 setup_slack_ns=0.10565 hold_slack_ns=0.029858

``goals`` fails only because ``power_mw`` now meets its limit (129.26 mW in steady output, against 130.95 mW in trial-1.4-1) under a pending row written for the trial; the row is gone, and a partial run of power, goals, clocks and record on the same database after its removal (pending-1) raises no fault on ``power_mw``.
Every other check passes but ``clocks`` and ``record``, which stay open in ``signoff/pending``: bench 18 of 18, gate-level simulation 24 of 24, coverage and mutants, ``equiv`` and ``rtl`` 6 of 6, crossings 13 of 13 (the run synchronizer and the activity synchronizer among them), slack 54 of 54 with the clock-gating checks, electrical 28 of 28, IR drop (0.10%), routing, antennas, LVS and DRC.
The steady output's groups (``tools/power_breakdown.py`` on mend-1): clock network 17.62, registers 50.36, combinational 40.33, macros 20.95 mW, against 18.01, 50.32, 41.66 and 20.95 mW in trial-1.4-1; the difference comes with a new synthesis, placement and tree and is not traced to one change.

Of the 21 own checks 20 pass. The clock table misses:

::

    func     slow    core       core_clk  8262   2643   2.073  2.491  3.524  1.451  MISS
    func     slow    core ctrl  core_clk  5      0      0.560  0.560  0.560  0.001  ok
    func     slow    adc        adc_clk   245    0      2.320  2.485  2.561  0.241  ok
    func     slow    adc ctrl   adc_clk   5      0      1.480  1.480  1.481  0.001  ok
    SLEW func typical 13909 pins, worst 0.4026 ns at gatetree_tap_43/A (sg13g2_buf_4); 8616 register and macro clock pins, worst 0.2139 ns

The latest sinks are the FREQ2 bank (``u_regbank.freq[64..95]``); an STA report of the latest arrival at every flop clock pin of the same database, with the timing derates, which reads that bank at 3.70 ns where the clock table reads 3.524 ns, puts 490 pins over 2.7 ns: its gate ``u_regbank.g_freq[2].u_gate`` is clocked through three taps in a chain, ``gatetree_tap_25`` (``sg13g2_buf_2`` driving 0.206 pF, 0.657 ns of slew at the slow corner), ``gatetree_tap_43`` and ``gatetree_tap_29``, so the bank arrives about 1 ns after the tree's mean.
This is the tree through the bank gates that release 1.4 still has to close (run record "Clock tree through the bank gates"); the layout was made once, as asked, and no tree change was tried on it.

Clock controllers on mend-1
---------------------------

``tools/clock_ctrl_sim.py`` now times the enable cone of each controller's gate, from the window flops and ``test_mode`` to the gate's GATE pin, with the cells' smallest SDF delays (5, 7 and 4 cells on core, adc and apb in mend-1, the layout's input and repair buffers among them).
Run ccsim-1 (``make sim-clock-ctrl`` on mend-1's database) passes at the typical, slow and fast corners: 380 swept triggers, 380 full pairs and 0 runts at each.
Run gate-paths-1 (``make controller-gate-paths``) reports the clock-gating check at each gate in capture mode on the sign-off's parasitics:

.. list-table:: Clock-gating hold at the controllers' gates, capture mode (gate-paths-1)
   :header-rows: 1

   * - controller
     - slow corner
     - fast corner
     - fast corner: enable at GATE, gate's clock edge
   * - core
     - +1.058 ns
     - +0.362 ns
     - 0.599 ns from ``window[1]`` (clock 0.212 ns), gate clock 0.235 ns
   * - adc
     - +1.433 ns
     - +0.543 ns
     - 1.139 ns from ``window[0]`` (clock 0.584 ns) through ``wire11051``, ``_270416_`` (or3) and ``wire11046``, gate clock 0.645 ns behind the three leg cells
   * - apb
     - +0.705 ns
     - +0.221 ns
     - 0.346 ns from ``window[1]`` (clock 0.108 ns), gate clock 0.119 ns

The window flops and each gate hang on the same branch behind the leg cells, so the enable changes 0.36 to 0.54 ns after the gate's clock edge at the fast corner, and the simulation and the sign-off agree on this database.
Trial-1.4-1's database, where the simulation found every adc capture pair a cycle early while the sign-off passed, is not on this machine, so which of the two was right there was not settled.

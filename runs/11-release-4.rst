Runs release-4 and release-4b: the clean run of the fixed ECO, and the hand-off views
====================================================================================

Release-4
---------

Run release-4 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit 10fc372 with an empty build folder (8 threads).
It took 2 h 59 min (16:32 to 19:31), rebuilt everything from the RTL to GDS, the ECO included, wrote the hand-off views, ran the whole sign-off and every own check.

.. list-table:: Stages of release-4
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 3 min
     - 155,786 cells, 74,675 logic cells, 8,492 registers
   * - floorplan and placement
     - 13 min
     - 53.35% at start
   * - tree and repair
     - 10 min
     - setup +0.006 ns, hold +0.064 ns after repair (flow estimate)
   * - global route
     - 10 min
     - no overflow; setup -0.140 ns before repair, met after
   * - detailed route and antennas
     - 56 min
     - 0 violations
   * - ECO
     - 39 min
     - before: setup +0.187 ns, hold +0.053 ns (own extraction, flow SDC); after: setup +0.184 ns, hold +0.053 ns
   * - finish and GDS
     - 9 min
     - 57.88% with fill counted as free
   * - sign-off
     - 26 min
     - SIGNOFF FAIL, see below
   * - own checks
     - 13 min
     - 14 of 14 exit 0

The sign-off ended ``SIGNOFF FAIL orvieto_bag (not signed off): 26 passed; failed: slack, electrical; open: crossings``.
Both failures are the pending rows of release-3, which no longer had anything to hold:

.. code-block:: text

   FAIL  electrical   28 of 29 items passed, 453 s
           fail pending/capacitance/*: nothing fails under the pending row orvieto_bag:electrical:capacitance/*: remove the row
   FAIL  slack        54 of 55 items passed, 462 s
           fail pending/setup/*: nothing fails under the pending row orvieto_bag:slack:setup/*: remove the row

Every measured item passed.
Setup is +0.184 ns (func, slow corner, ``u_regbank.cmd_addr[5]`` to ``u_regbank.freq[36]``) and hold +0.024 ns over every mode and corner.
The worst capacitance is 260.3 fF (``fanout4291/X``, limit 300 fF), the worst slew 2.492 ns (limit 2.507 ns) and the worst fanout 5 (limit 8).
IR drop is 0.15% on VDD and 0.10% on VSS, the workload's power 120.2 mW, DRC 0 in the main, front-end, back-end and well rules, and LVS clean.
The clock table has 38 rows and 0 missed, with mean arrivals of 2.559 ns (core) and 2.548 ns (adc) at the slow corner in func and capture.
The figures equal those of eco-7 and signoff-3b, which ran the same ECO on release-3's routed database, to the last digit.

The three rows were dropped from ``signoff/pending`` (commit c0da636).
The crossings row stays: the check was tried again on release-3b's database (run cross-4) and in release-4, and it still stops in shift mode with "no clock of the SDC reaches a register".

Release-4b
----------

Run release-4b is ``make signoff SIGNOFF_ARGS=--record`` again in the same checkout, pulled to commit c0da636.
Every stage key of that commit equals the one of release-4 (synthesis 6e788b6f, floorplan de71cd30, placement 0438c5fa, tree 30119321, route 227d8112, ECO 1c89f2ef, finish ff46db4c), so the flow stages were taken from release-4 and the hand-off views, the sign-off and every own check ran again.
The commits between 10fc372 and c0da636 change the hand-off script, the project's own checks, the clock controller bench, the pending list and the documents, and none of the inputs of a flow stage.

It took 46 min (19:32 to 20:18) and ended:

.. code-block:: text

   signoff run: SIGNOFF OPEN orvieto_bag (not signed off): 28 passed; open: crossings; not applicable: frozen, rebuilt, levels, faults, record

Slack and electrical now pass with the same figures as release-4, and crossings is the one open check, held by its ``tool:`` row.
All 16 own checks exit 0, the clock table, the timing model check and its bad case included.
``make signoff`` itself exits with an error, since it passes only on SIGNOFF PASS.
The sign-off's figures (runs/signoff.csv) are equal to release-4's.

Hand-off views and the timing model check
-----------------------------------------

Run handoff-1 is ``make handoff``, ``make check-timing-model`` and ``make check-timing-model-bad`` on release-4's routed database, with the scripts of commit 6b24323.
It wrote a Liberty model per mode and corner, SPEF at both RC corners, both netlists, the LEF and one SDC per mode, in six sessions side by side (3 min).

The first models disagreed with the routed design at every output.
The clock-to-output arcs were 0.09 ns late at the slow corner and 0.04 ns at the fast corner, because the session that writes the model had timed the design with the SDC's 20 fF on the outputs inside ``at_mean_arrival``.
The reduced parasitics of the output nets kept that load through ``set_load 0`` and through ``write_timing_model``, which then counted it into every arc ahead of the chip's own load.
The views now read the SDC with its output load left out.
They are written at nominal delay, since ``write_timing_model`` leaves derates out of every arc, and without the assumed input driver.

.. list-table:: Largest difference between the model and the routed design (ns)
   :header-rows: 1

   * - mode, corner
     - inputs (setup, hold)
     - outputs, first models
     - outputs, handoff-1
   * - func, slow
     - 0.000
     - 0.096
     - 0.011
   * - func, fast
     - 0.000
     - 0.038
     - 0.002
   * - shift, slow
     - 0.000
     - 0.064
     - 0.004
   * - shift, fast
     - 0.000
     - 0.025
     - 0.001

The tolerance is 0.02 ns.
The remaining 0.011 ns is in the earliest clock-to-output: a model holds one table per arc, so its earliest figure on an edge equals its latest, while the design's earliest apb output comes 0.011 ns sooner.
The bad case reads the fast model against the slow design and fails at all 14 sample ports (0.245 to 2.059 ns).
The capture models are written but not checked.

Clock controllers on the final netlist
--------------------------------------

The clock controller simulation now adds triggers at the fall of ``scan_en`` (0.25 ns before, at and after it), a second trigger during the second pulse of a capture in the same domain and in another, and the check that no two domains pulse at once.
It ran on release-4's final netlist with the bench of commit 0955768 (typical corner with the flow's SPEF): 14 of 14 nodes pass, 9 of 9 ``scan_en`` cases, 3 of 3 retriggers, 3 of 3 handovers, 66 capture pulses in 30 captures with no overlap, closest 19.6 ns apart.
The bad case with four planted faults fails as expected on the synthesized and the final netlist.
One capture, the handover from core to adc (0.5 ns a column):

.. code-block:: text

   port.core_clk         __########________#########________########_________########________#########________########_______
   port.test_trig_core   ______####################################################################################################
   core.gate             _____________________________________________________________________########_________########_________
   core.root             ______________________________________________________________________########________#########________
   core.sink0            _______________________________________________________________________#########________########_______
   port.test_trig_adc    _________________________________________________________________________________________#############

The adc pair follows 27.5 ns after the core pair ends.
The simulation does not time the trigger inputs ahead of their synchronizers, runs only the typical corner, and has no case with the trigger at the instant the clock select switches (2.6 ns after ``scan_en``).

Release run
-----------

Run release-1.0 is ``signoff run signoff/orvieto_bag.toml --release`` on release-4's database, in release-4's checkout at commit c0da636 (32 min).
It ended ``SIGNOFF FAIL orvieto_bag (not signed off): 29 passed; failed: crossings``.
A release admits no open item, so the crossings check in shift mode, which the pending list holds as a ``tool:`` row in an ordinary run, counts as failed there.
Every other check passed, the extra DRC rules aside, which a release of over 10,000 cells leaves out.

The README's commands
---------------------

The commands of the README were run in order on clean clones: ``bash .ci/run`` (run ci-10 on 6b24323 and ci-11 on c558fa5, 6 passed each), ``make signoff`` (release-4), and then, in release-4's checkout pulled to commit 3072fbd, ``make handoff`` (within release-4b), ``make check-floorplan`` (6 s), ``make timing-final`` (9 min, func slow +0.184 ns setup and +0.241 ns hold on the flow's extraction), ``make image-final``, ``python3 model/gen_cases.py`` (the committed cases come out unchanged) and ``python3 tools/outline.py``.
The README gave ``AREA`` for the outline's argument without a value, and now names the area of run synth-6.
A whole ``make signoff`` on a fresh clone of the last commit was not run again, since its flow inputs equal those of release-4.

Not run
-------

- The kit's extra DRC rule decks and the density check (``[decks] extra_rules = false``).
- The crossings check in shift mode (tool row).
- A check of the capture-mode timing models.

Correction, release 1.1: the crossings stop in shift mode came from the shift SDC, which left ``scan_en`` free, and not from the tool (run record "Release 1.1", section "Constraints on release-4's database").

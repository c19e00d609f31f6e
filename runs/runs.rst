Runs
====

Timing is func mode at the slow corner (1.08 V, 125 C) with 5% derates and 0.25 ns uncertainty.
Up to place-5 it is on placement parasitics with ideal clocks; route-1 gives the flow's own figure after routing (flow extraction, nominal rules), and signoff-1 the sign-off's (its own extraction, max RC at the slow corner).
Hold is the worst over every mode and corner.
Area is the flow's design area (cells and macros).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - synth-4tap
     - f1ec706 + RTL of 6d1138a..d63d37b
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 2.21e6 with ABC buffers
     - Trial synthesis and the tap count
   * - synth-3tap
     - 645fdbe
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 
     - Trial synthesis and the tap count
   * - synth-3tap-booth
     - 645fdbe, SYNTH_ARGS -booth
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 
     - Trial synthesis and the tap count
   * - place-1
     - 645fdbe + flow of 6eb8d5a
     - detailed placement
     - -11.765
     - -2561.1
     - not run
     - not run
     - not run
     - 
     - Run place-1
   * - place-2
     - fde7d0f + flow of 6eb8d5a
     - detailed placement
     - -3.779
     - -296.9
     - not run
     - not run
     - not run
     - 
     - Runs trial-repair and place-2, place-3
   * - trial-repair
     - fde7d0f, -booth, repair on the placed database
     - detailed placement and setup repair
     - -0.17
     - -0.54
     - not run
     - not run
     - not run
     - 
     - Runs trial-repair and place-2, place-3
   * - place-3a
     - 98203b1
     - detailed placement with setup repair
     - -2.675
     - -914.8
     - not run
     - not run
     - not run
     - 1,462,631
     - Runs trial-repair and place-2, place-3
   * - place-3
     - 43656c9
     - detailed placement with setup repair
     - -0.167
     - -0.579
     - not run
     - not run
     - not run
     - 1,494,675
     - Runs trial-repair and place-2, place-3
   * - place-4
     - 22e59fa
     - detailed placement with setup repair
     - -0.328
     - -0.633
     - not run
     - not run
     - not run
     - 
     - Runs trial-repair and place-2, place-3
   * - place-5
     - 15f92b7
     - detailed placement with setup repair
     - -0.045
     - -0.077
     - not run
     - not run
     - not run
     - 
     - Runs trial-repair and place-2, place-3
   * - bench-2
     - 43656c9
     - ``signoff run --only lock,design,bench``
     - 
     - 
     - 
     - 
     - 
     - 
     - bench 18 of 18 items, samples_per_cycle 1
   * - mut1
     - 43656c9
     - ``signoff run --only mutants``
     - 
     - 
     - 
     - 
     - 
     - 
     - Runs mut1 and mut2
   * - mut2
     - 15f92b7
     - ``signoff run --only mutants``
     - 
     - 
     - 
     - 
     - 
     - 
     - Runs mut1 and mut2: 25 of 30 caught, control passes
   * - route-1
     - 905bbe9 (flow), RTL 15f92b7
     - GDS
     - 0.282
     - 0.0
     - -0.100
     - 0
     - 0 (router), 0 antenna
     - 1,633,272
     - Runs route-1, signoff-1 and release-1
   * - signoff-1
     - route-1 database, bench of 01136b9
     - ``signoff run`` (whole), DRC not finished
     - -0.071
     - -0.242
     - -0.052
     - 
     - 0 in the finished parts of the deck
     - 
     - Runs route-1, signoff-1 and release-1
   * - release-1
     - 81815d2, clean checkout
     - ``make signoff``: GDS, hand-off views, sign-off up to DRC
     - -0.071
     - -0.242
     - -0.052
     - 0
     - DRC not finished
     - 1,633,272
     - Runs route-1, signoff-1 and release-1
   * - mut3
     - 01136b9
     - ``signoff run --only mutants`` (default draw and --seed 2)
     - 
     - 
     - 
     - 
     - 
     - 
     - 30 of 30 and 20 of 20; with --seed 2, 27 of 30 and 17 of 20
   * - bench-3
     - 85531e6
     - ``signoff run --only bench``
     - 
     - 
     - 
     - 
     - 
     - 
     - bench 18 of 18 items, 222 s; runs bench-3, eco-1, release-2 and route-2
   * - function-3
     - baa5248
     - ``signoff run --only coverage,mutants -j 4``
     - 
     - 
     - 
     - 
     - 
     - 
     - coverage 100% of lines and branches; mutants pass (the design's own bench alone: 29 of 30, 19 of 20)
   * - eco-1
     - route-1 database, flow/eco.tcl of cefdb75 with the extended-point removal of baa5248
     - ECO repairs; detailed route stopped
     - -0.071 before
     - -0.242 before
     - -0.052 before
     - 
     - 374,663 after two router passes
     - 
     - Runs bench-3, eco-1, release-2, route-2 and route-3
   * - release-2
     - 85531e6, clean checkout
     - ``make signoff``: GDS, hand-off views, whole sign-off, own checks
     - -0.071
     - -0.242
     - -0.052
     - 0
     - 0 (main, front-end, back-end and well rules; extra rules not run)
     - 1,633,272
     - Runs bench-3, eco-1, release-2, route-2 and route-3
   * - route-2
     - baa5248 (flow), RTL 15f92b7
     - GDS
     - 
     - 
     - 
     - 0
     - 0 (router), 0 antenna
     - 1,634,600
     - Runs bench-3, eco-1, release-2, route-2 and route-3
   * - signoff-2
     - route-2 database, c527ca0 (bench, SDCs)
     - ``make signoff`` (whole sign-off with --record, own checks)
     - 0.194
     - 0.0
     - -0.103
     - 
     - 0 (main, front-end, back-end and well rules; extra rules not run)
     - 
     - Runs bench-3, eco-1, release-2, route-2 and route-3
   * - route-3
     - 17ad131 (flow of 9402350), clean checkout
     - GDS
     - 
     - 
     - 
     - 0
     - 0 (router), 0 antenna
     - 1,638,046
     - Runs bench-3, eco-1, release-2, route-2 and route-3
   * - signoff-3
     - route-3, same checkout
     - ``make signoff`` (whole sign-off with --record, own checks)
     - 0.190
     - 0.0
     - 0.004
     - 
     - 0 (main, front-end, back-end and well rules; extra rules not run)
     - 
     - Runs bench-3, eco-1, release-2, route-2 and route-3
   * - cts-1
     - 6dd7c5c, route-3's databases
     - hold at the SRAM pins: ``5_1_grt.odb`` (global-route estimate, platform RC) against ``6_final.spef``
     - 
     - 
     - 0.249 routed, 0.526 estimated (slow)
     - 
     - 
     - 
     - Runs cts-1 to cts-5
   * - cts-2
     - b35d7c1 (layer RC), route-3's databases
     - as cts-1, fitted layer RC
     - 
     - 
     - 0.249 routed, 0.252 estimated (slow)
     - 
     - 
     - 
     - Runs cts-1 to cts-5
   * - cts-3
     - 4cb1f23, route-3's ``3_place.odb``
     - global route (flow's estimate)
     - 0.055
     - 0.0
     - 0.069
     - 0
     - not run
     - 1,633,588
     - Runs cts-1 to cts-5
   * - cts-4
     - 37de21c, route-3's ``3_place.odb``
     - global route (flow's estimate)
     - 0.055
     - 0.0
     - 0.069
     - 0
     - not run
     - 1,634,110
     - Runs cts-1 to cts-5
   * - cts-5
     - bacf3e9, empty build folder
     - detailed placement, ``make check-floorplan``
     - -0.029
     - -0.064
     - not run
     - not run
     - not run
     - 
     - Runs cts-1 to cts-5: floorplan and scan check 73 of 73
   * - model-4
     - c2058e3
     - reference model (tuner plan, 47 tests)
     - 
     - 
     - 
     - 
     - 
     - 
     - Runs model-4, synth-6 and place-6: the 5-point combiner
   * - synth-6
     - 3c4b1aa (5-point combiner)
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 1,059,662 cells without ABC buffers, 74,684 logic cells
     - Runs model-4, synth-6 and place-6: the 5-point combiner
   * - bench-6
     - 867028f
     - bench (signoff --only lock,design,bench): 18 of 18
     - 
     - 
     - 
     - 
     - 
     - 
     - Runs model-4, synth-6 and place-6: the 5-point combiner
   * - function-6
     - 867028f
     - coverage (lines and branches 100%), mutants (96.7% all, 95.0% control)
     - 
     - 
     - 
     - 
     - 
     - 
     - Runs model-4, synth-6 and place-6: the 5-point combiner
   * - place-6
     - c4fd776
     - placement, setup repaired
     - -0.059
     - -0.1
     - 
     - 
     - 
     - 1,832,849 at the floorplan (53.4% start, 55.2% placed)
     - Runs model-4, synth-6 and place-6: the 5-point combiner
   * - eco-2
     - route-3 database, no edit
     - global route start and end incremental, two router passes (3 threads)
     - 
     - 
     - 
     - 
     - 125 after each pass
     - 
     - Runs eco-2 to eco-6: an ECO that routes only what it changed
   * - eco-3
     - route-3 database, no edit
     - extraction in the session, one router pass (3 threads)
     - 
     - 
     - 
     - 
     - 398,337 after one pass
     - 
     - Runs eco-2 to eco-6: an ECO that routes only what it changed
   * - eco-4
     - route-3 database, flow/eco.tcl of f2c848f
     - ECO repairs, detailed route, antennas, fill
     - 0.231 (own extraction, flow SDC)
     - 0.0
     - 0.057 (fast, flow SDC)
     - 
     - 0 (router), 0 antenna
     - 
     - Runs eco-2 to eco-6: an ECO that routes only what it changed
   * - eco-5
     - route-3 build folder, f2c848f
     - ``make finish``: ECO, then finish and GDS
     - 0.231 (own extraction, flow SDC)
     - 0.0
     - 0.057 (fast, flow SDC)
     - 
     - 0 (router), 0 antenna
     - 
     - Runs eco-2 to eco-6: an ECO that routes only what it changed
   * - route-6
     - c4fd776, working checkout (flow SDC before 0ad799f)
     - detailed route, fill
     - 
     - 
     - 
     - 0
     - 0 (router), 0 antenna
     - 
     - Runs eco-2 to eco-6: an ECO that routes only what it changed
   * - eco-6
     - 1c91f87 on route-6, 6 threads
     - ECO: clock legs trimmed, 45 cells, 89 nets routed again
     - +0.117 (own extraction, flow SDC)
     - 0.0
     - +0.050 (fast, flow SDC)
     - 
     - 0 (router), 0 antenna
     - 
     - Runs eco-2 to eco-6: an ECO that routes only what it changed
   * - release-3
     - 504e02a, clean checkout, empty build folder
     - ``make signoff`` (GDS, hand-off, whole sign-off with --record, own checks)
     - -0.736
     - -7.019
     - 0.023
     - 0
     - 0 (main decks; extra rules not run)
     - 1,988,316
     - Runs release-3, eco-7 and signoff-3b: the 5-point combiner from a clean checkout
   * - eco-7
     - d7cadf4 on release-3, 6 threads
     - ECO: diodes off their nets, clock legs trimmed; 5 cells, 10 nets routed again
     - +0.184 (own extraction, flow SDC)
     - 0.0
     - +0.053 (fast, flow SDC)
     - 
     - 0 (router), 0 antenna
     - 
     - Runs release-3, eco-7 and signoff-3b: the 5-point combiner from a clean checkout
   * - signoff-3b
     - eco-7 database, finish of 330d7e2 on a copy of release-3's build
     - ``signoff run --only slack,electrical,routing,antenna``: 4 of 4 pass
     - +0.184
     - 0.0
     - +0.024
     - 
     - 
     - 
     - Runs release-3, eco-7 and signoff-3b: the 5-point combiner from a clean checkout
   * - cross-4
     - 330d7e2 checkout on signoff-3b's database
     - ``signoff run --only crossings``: func and capture pass, shift stops (then taken for a tool fault; the shift SDC left ``scan_en`` free)
     - 
     - 
     - 
     - 
     - 
     - 
     - Runs release-4 and release-4b
   * - ci-10
     - 6b24323, clean clone, empty HOME
     - ``bash .ci/run``: 6 passed, 0 failed in 24 min
     - 
     - 
     - 
     - 
     - 
     - 
     - Runs release-4 and release-4b
   * - release-4
     - 10fc372, clean clone, empty build folder
     - ``make signoff`` (GDS, hand-off, whole sign-off with --record, own checks): every item passes, SIGNOFF FAIL on three stale pending rows
     - +0.184
     - 0.0
     - +0.024
     - 0
     - 0 (main decks; extra rules not run)
     - 1,988,366
     - Runs release-4 and release-4b
   * - handoff-1
     - 6b24323 scripts on release-4's database
     - ``make handoff``, ``check-timing-model`` (pass, within 0.011 ns), ``check-timing-model-bad`` (fails as expected), ``sim-clock-ctrl`` with the new cases
     - 
     - 
     - 
     - 
     - 
     - 
     - Runs release-4 and release-4b
   * - release-4b
     - c0da636, release-4's checkout and stages (equal keys)
     - ``make signoff`` again after the stale rows were dropped: SIGNOFF OPEN, 28 passed, crossings open (then a ``tool:`` row; the cause was the shift SDC); 16 of 16 own checks pass
     - +0.184
     - 0.0
     - +0.024
     - 0
     - 0 (main decks; extra rules not run)
     - 1,988,366
     - Runs release-4 and release-4b
   * - release-1.0
     - c0da636 on release-4's database
     - ``signoff run --release``: SIGNOFF FAIL, 29 passed, crossings failed (its row does not hold at a release; the cause was the shift SDC)
     - +0.184
     - 0.0
     - +0.024
     - 0
     - 0 (main decks; extra rules not run)
     - 1,988,366
     - Runs release-4 and release-4b
   * - ci-11
     - c558fa5, clean clone, empty HOME
     - ``bash .ci/run``: 6 passed, 0 failed in 23 min
     - 
     - 
     - 
     - 
     - 
     - 
     - Runs release-4 and release-4b
   * - cons-1
     - 9269f33 constraints on release-4's database
     - ``signoff run --only timing,crossings,lock,goals``: crossings searched in func and capture, shift only shifts the chains; one stale entry name; 664 pins over the new 1.0 ns slew limit
     - +0.184
     - 0.0
     - +0.024
     - 
     - 
     - 
     - Release 1.1: constraints at the neighbours' latency, scan enable, data slew and the controllers at every corner
   * - cons-2
     - the same, entry fixed
     - ``signoff run --only crossings``: 12 of 12 pass
     - 
     - 
     - 
     - 
     - 
     - 
     - Release 1.1: constraints at the neighbours' latency, scan enable, data slew and the controllers at every corner
   * - ports-1
     - release-4's database, old and new func SDC
     - port slacks fall by the charge: ``tnr_*`` setup 1.856 to 1.695 ns, ``dmd_*`` output hold 0.923 to 0.782 ns (slow)
     - 
     - 
     - 
     - 
     - 
     - 
     - Release 1.1: constraints at the neighbours' latency, scan enable, data slew and the controllers at every corner
   * - ctrl-1
     - 9269f33 bench on release-4's netlist
     - controller simulation at typ, slow and fast with the trigger sweep: 380 of 380 full pairs each, no runt; bad case fails at slow
     - 
     - 
     - 
     - 
     - 
     - 
     - Release 1.1: constraints at the neighbours' latency, scan enable, data slew and the controllers at every corner
   * - sce-1
     - 85464fa on release-4's database
     - ``make check-scan-enable``: passes at slow and fast; its bad case fails at 4 items
     - 
     - 
     - 
     - 
     - 
     - 
     - Release 1.1: constraints at the neighbours' latency, scan enable, data slew and the controllers at every corner
   * - release-5
     - 9269f33, clean clone, empty build folder
     - ``make signoff``: SIGNOFF FAIL, 28 passed, electrical fails at one SRAM address pin (0.5953 ns against 0.5952 ns); controller simulation fails its retrigger case at slow
     - +0.107
     - 0.0
     - +0.012
     - 0
     - 0 (main decks; extra rules not run)
     - 1,364,900
     - Release 1.1: constraints at the neighbours' latency, scan enable, data slew and the controllers at every corner
   * - release-6
     - 85464fa, clean clone
     - stopped in detailed routing, since its stages equal release-5's and release-5 had shown the SRAM pin
     - 
     - 
     - 
     - 
     - 
     - 
     - Release 1.1: constraints at the neighbours' latency, scan enable, data slew and the controllers at every corner
   * - ci-12
     - 20ae8b6, clean clone, empty HOME
     - ``bash .ci/run``: 6 passed, 0 failed in 32 min
     - 
     - 
     - 
     - 
     - 
     - 
     - Release 1.1: constraints at the neighbours' latency, scan enable, data slew and the controllers at every corner
   * - release-7
     - 20ae8b6, release-5's stages through detailed routing (equal keys)
     - ``make signoff``: ECO with the SRAM input buffer, **SIGNOFF PASS**, 29 passed; 17 of 18 own checks pass, the controller simulation's retrigger case fails at slow
     - +0.107
     - 0.0
     - +0.012
     - 0
     - 0 (main decks; extra rules not run)
     - 1,364,902
     - Release 1.1: constraints at the neighbours' latency, scan enable, data slew and the controllers at every corner
   * - ports-2
     - release-7's database
     - port slacks under the charges: ``tnr_*`` setup 2.247 ns, ``dmd_pilot`` 3.006 ns (slow), ``dmd_*`` output hold 0.302 ns (fast)
     - 
     - 
     - 
     - 
     - 
     - 
     - Release 1.1: constraints at the neighbours' latency, scan enable, data slew and the controllers at every corner
   * - ctrl-2
     - 9aecc2d bench on release-7's netlist
     - ``make sim-clock-ctrl``: typ, slow and fast each 380 of 380 full pairs, no runt; ``sim-clock-ctrl-bad`` fails as expected
     - 
     - 
     - 
     - 
     - 
     - 
     - Release 1.1: constraints at the neighbours' latency, scan enable, data slew and the controllers at every corner
   * - release-1.1
     - 20ae8b6 on release-7's database
     - ``signoff run --release``: **SIGNOFF PASS**, 30 passed (the record check compares release-7's figures)
     - +0.107
     - 0.0
     - +0.012
     - 0
     - 0 (main decks; extra rules not run)
     - 1,364,902
     - Release 1.1: constraints at the neighbours' latency, scan enable, data slew and the controllers at every corner
   * - ci-13
     - 3308ceb, clean clone, empty HOME
     - ``bash .ci/run``: 6 passed, 0 failed in 29 min
     - 
     - 
     - 
     - 
     - 
     - 
     - Release 1.1: constraints at the neighbours' latency, scan enable, data slew and the controllers at every corner
   * - power-steady-1
     - 20ae8b6 on release-7's database
     - ``signoff run --only power`` with the activity counted from 74.1 to 108.5 us (steady output): 165.83 mW, against 120.44 mW over the whole run
     - 
     - 
     - 
     - 
     - 
     - 
     - Release 1.2: workload power
   * - tree-1
     - trial script on release-7's placement
     - ``clock_tree_synthesis`` with five buffer plans and the tree stage's leg steps, no repair; clock network 27.6 mW (``buf_16``) to 11.7 mW (``buf_8`` trunk, ``buf_2`` leaves) on the placement estimate; a ``buf_4`` trunk 2.95 ns long
     - 
     - 
     - 
     - 
     - 
     - 
     - Release 1.2: workload power
   * - ci-14
     - ab5f484, clean clone, empty HOME
     - ``bash .ci/run``: 6 passed, 0 failed in 32 min
     - 
     - 
     - 
     - 
     - 
     - 
     - Release 1.2: workload power
   * - tree-2
     - ab5f484, release-7's stages through placement (equal keys)
     - ``make signoff``: every check passes but record (power 92.95 against the recorded 120.44 mW, as expected without ``--record``); every own check passes
     - +0.189
     - 0.0
     - +0.008
     - 0
     - 0 (main decks; extra rules not run)
     - 1,309,772
     - Release 1.2: workload power
   * - ports-3
     - tree-2's database
     - port slacks under the charges: ``tnr_*`` setup 1.981 ns, ``dmd_pilot`` 2.912 ns (slow), ``dmd_*`` output hold 0.169 ns, ``tnr_*`` hold 0.027 ns (fast)
     - 
     - 
     - 
     - 
     - 
     - 
     - Release 1.2: workload power
   * - power-steady-2
     - ab5f484 on tree-2's database
     - ``signoff run --only power`` in the steady window: 138.39 mW
     - 
     - 
     - 
     - 
     - 
     - 
     - Release 1.2: workload power
   * - release-8
     - ab5f484, clean clone, empty build folder
     - ``make signoff SIGNOFF_ARGS=--record`` (flow, views, whole sign-off, own checks) in 3 h 39 min beside tree-2 and ci-14: **SIGNOFF PASS**, 29 passed, power 92.95 mW; 19 of 19 own checks pass and the target exits 0; every figure, netlist and DEF equal to tree-2's
     - +0.189
     - 0.0
     - +0.008
     - 0
     - 0 (main decks; extra rules not run)
     - 1,309,772
     - Release 1.2: workload power
   * - release-1.2
     - ab5f484 on release-8's database, with release-8's runs/signoff.csv
     - ``signoff run --release`` (own ``--out``): **SIGNOFF PASS**, 30 passed, record 16 of 16
     - +0.189
     - 0.0
     - +0.008
     - 0
     - 0 (main decks; extra rules not run)
     - 1,309,772
     - Release 1.2: workload power
   * - ci-15
     - c313ec4, clean clone, empty HOME
     - ``bash .ci/run``: 6 passed, 0 failed in 33 min
     - 
     - 
     - 
     - 
     - 
     - 
     - Release 1.2: workload power
   * - ports-4
     - aef81fb on release-8's database and sign-off parasitics
     - ``make port-slacks`` in 2 min 24 s: ``tnr_*`` setup 1.981 ns, ``dmd_pilot`` 2.912 ns (slow), ``dmd_*`` output hold 0.169 ns, ``tnr_*`` hold 0.027 ns (fast), as ports-3
     - 
     - 
     - 
     - 
     - 
     - 
     - Release 1.2: workload power
   * - power-steady-3
     - aef81fb on release-8's database
     - ``make power-steady`` in 6 min 25 s: 138.39 mW in the steady window, every figure equal to power-steady-2's
     - 
     - 
     - 
     - 
     - 
     - 
     - Release 1.2: workload power
   * - synth-7
     - the RTL of eco/status_sat.patch
     - ``make synth NUM_CORES=4``: 8,494 flops (release 1.2 and the two STATUS.SAT flops) in 3 min 52 s
     - 
     - 
     - 
     - 
     - 
     - 
     - STATUS.SAT: metal-only patch
   * - satpatch-1
     - the RTL of eco/status_sat.patch with tools/eco_patch.py, on release-8's routed netlist and synth-7's
     - ``make eco-patch``: 2 new and 1 changed register, 10 cells, 3 of 3 next states proven, 8,494 registers match on fresh patterns, in 38 s
     - 
     - 
     - 
     - 
     - 
     - 
     - STATUS.SAT: metal-only patch
   * - spare-1
     - d356ba9 to 3c59b11 on release-8's synthesis and floorplan, 8 threads
     - ``make cts`` in a work folder: placement failed twice (ODB-0440 at a spare flop's open Q, DPL-0033 at region boxes off the site grid) and then passed; the tree stage passed with setup -0.038 ns on the estimate; 810 spares found off the supply nets (ODB-0383) and one spare flop upsized
     - -0.038
     - 
     - +0.060
     - 
     - 
     - 
     - Release 1.3: spare cells and the tuner interface region
   * - gp-hold
     - d356ba9 before the region, on release-8's floorplan
     - global placement with the adc controller and its resets held between the tuner pins and EB: the tuner_if pointers stayed at the south window (x 988 to 1,384 um), so it was dropped
     - 
     - 
     - 
     - 
     - 
     - 
     - Release 1.3: spare cells and the tuner interface region
   * - equiv-spare-1
     - 3c59b11 on spare-1's placed database
     - ``signoff run --only equiv,structure,size``: 3 passed; the spares need no entry
     - 
     - 
     - 
     - 
     - 
     - 
     - Release 1.3: spare cells and the tuner interface region
   * - release-9
     - c7ca531, clean clone, empty build folder
     - ``make signoff``: stopped in placement repair, RSZ-3006 at a dont_touch spare flop's RESET_B on the core reset net
     - 
     - 
     - 
     - 
     - 
     - 
     - Release 1.3: spare cells and the tuner interface region
   * - ci-16
     - 81c7c0d, clean clone, empty HOME, 4 cores
     - ``.ci/run``: flow failed at check-shift-proof-place (scan_en cone deeper than 12 cells); stopped
     - 
     - 
     - 
     - 
     - 
     - 
     - Release 1.3: spare cells and the tuner interface region
   * - ci-17
     - 857006b, clean clone, empty HOME, 5 cores
     - ``.ci/run``: 6 passed in 45 min
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - release-10
     - 81c7c0d, clean clone, empty build folder; continued at 60b2312 (same stage keys) from the hand-off
     - ``make signoff SIGNOFF_ARGS=--record``: flow to GDS in 3 h 14 min, stopped at the hand-off on the spare check's 40 um radius; continued: **SIGNOFF FAIL**, 26 passed, failed antenna (net10957 at EB A_DIN[21], ratio 200.93), slack (-0.115 ns, r_slot to DL0 B_ADDR[6]) and electrical (0.618 ns at A_DIN[21]); power 94.34 mW; own checks 20 of 21 exit 0, check-clock-table fails (adc latest sink 2.768 ns)
     - -0.115
     - -0.115
     - +0.001
     - 0
     - 0 (main decks; extra rules not run)
     - 1,329,237
     - Release 1.3: spare cells and the tuner interface region
   * - ant-1
     - release-10's ECO database (5_4_eco.odb), 4 threads
     - ``repair_antennas -jumper_only`` and a detailed route: net10957 still at 200.93
     - 
     - 
     - 
     - 
     - 
     - 
     - Release 1.3: spare cells and the tuner interface region
   * - ports-5
     - 60b2312 on release-10's database and sign-off parasitics
     - ``make port-slacks``: ``tnr_*`` setup 2.026 ns (slow), hold 0.106 ns (fast); ``dmd_*`` output hold 0.181 ns (fast); ``dmd_pilot`` 2.882 ns
     - 
     - 
     - 
     - 
     - 
     - 
     - Release 1.3: spare cells and the tuner interface region
   * - power-steady-4
     - 60b2312 on release-10's database
     - ``make power-steady``: 140.80 mW in the steady window (clock 19.93, registers 58.12, combinational 41.80, macros 20.95 mW), against 138.39 mW for release 1.2
     - 
     - 
     - 
     - 
     - 
     - 
     - Release 1.3: spare cells and the tuner interface region
   * - ci-18
     - b4a4dbe, clean clone, empty HOME, 5 cores
     - ``.ci/run``: 6 passed in 49 min (the later commits add a Makefile target, a flow script outside the stages and records)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - eco-spares-1
     - the RTL of eco/status_sat.patch, on spare-1's tree-stage database
     - ``make eco-spares ECO_ROUTE=0``: 16 spares, 37 nets changed, 0 instances added, removed, moved or resized; connections only, timed on the estimate
     - 
     - 
     - 
     - 
     - 
     - 
     - STATUS.SAT: metal-only patch
   * - eco-spares-2
     - the same, on release-10's 5_3_fillcell.odb, 4 threads
     - ``make eco-spares``: 16 spares, 37 nets, 0 instances changed; detailed route 0 DRC, one new antenna violation mended with a spare diode; new paths: slack at least +0.50 ns setup (slow) and +0.29 ns hold (fast); 57 min
     - 
     - 
     - 
     - 
     - 
     - 
     - STATUS.SAT: metal-only patch
   * - eco-spares-3
     - the same, on release-10's 6_final.odb, 4 threads
     - ``make eco-spares``: 17 spares, 38 nets, 0 instances changed; 0 DRC, 0 antenna violations (two spare diodes, one on the base's net10957); block setup +0.038 ns (slow, flow extraction), hold +0.070 ns (fast); new paths at least +0.65 ns setup, +0.29 ns hold; not signed off; 54 min
     - 
     - 
     - 
     - 
     - 
     - 
     - STATUS.SAT: metal-only patch
   * - cmp-1
     - release-10's final database and the ECO's slow and fast SPEF
     - the DL0 ``B_ADDR[6]`` path and the worst shift hold timed with the sign-off's func SDC and with the flow's: -0.115 and +0.135 ns (the flow SDC's SRAM clock pins without setup uncertainty); shift hold from ``apb_pwdata[30]`` untimed by the flow SDC, +0.0005 ns once timed
     - -0.115
     - 
     - +0.0005
     - 
     - 
     - 
     - Release 1.3
   * - ant-2
     - 8fcd679's antenna step of flow/eco.tcl, on a copy of release-10's 6_final.odb, 8 threads
     - one buffer in front of EB ``A_DIN[21]`` outside the halo, one round: 0 antenna violations, 0 DRC; 13 min
     - 
     - 
     - 
     - 
     - 0
     - 
     - Release 1.3
   * - ci-19
     - 8fcd679
     - .ci/run: 6 passed (placement with the adc reset synchronizers in the tuner_if region and the new flow SDC)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - release-11
     - 8fcd679, clean clone, empty build folder, 8 threads
     - ``make signoff SIGNOFF_ARGS=--record``: flow to GDS in 2 h 14 min, SIGNOFF PASS (29 checks), the clock table and 21 own checks exit 0; 3 h 12 min in all; release 1.3
     - +0.068
     - 0
     - +0.053
     - 0
     - 0
     - 1,329,692 cells
     - Release 1.3
   * - release-1.3
     - release-11's database
     - ``signoff run signoff/orvieto_bag.toml --release --out build/signoff/release -j 7``: SIGNOFF PASS, 30 passed (record compared with release-11's figures), nothing pending
     - +0.068
     - 0
     - +0.053
     - 
     - 0
     - 
     - Release 1.3
   * - ct-11
     - release-11's 5_4_eco.odb with the ECO's extraction
     - ``tools/clock_table.tcl`` before the finish stage: 38 rows, none missed (adc 2.499 to 2.600 ns at slow)
     - 
     - 
     - 
     - 
     - 
     - 
     - Release 1.3
   * - ports-6
     - release-11's database and sign-off SPEF
     - ``make port-slacks``: ``tnr_*`` setup 2.120 ns, hold 0.053 ns (fast); ``dmd_*`` output hold 0.166 ns (fast); charges 0.164 / 0.224 ns at slow
     - 
     - 
     - 
     - 
     - 
     - 
     - Release 1.3
   * - power-steady-5
     - release-11's database
     - ``make power-steady``: 140.45 mW (clock 19.80, registers 58.05, combinational 41.65, macros 20.95)
     - 
     - 
     - 
     - 
     - 
     - 
     - Release 1.3
   * - metal-1
     - release 1.3.1's branch (e233cf8), make final with BASE_BUILD = release-10's build, 8 threads
     - the metal-only stage: patch 10 gates and 3 registers on 17 spares of 9 groups, 40 connections, 24 nets rerouted, 0 instances added, removed, moved or resized, 0 DRC, 0 antenna (two spare diodes); final views and GDS of the variant metal
     - -0.114
     - -0.114
     - +0.001
     - 
     - 0
     - 
     - Release 1.3.1: trial
   * - so131-1
     - metal-1's views, -D base = release-10's results
     - sign-off: FAIL, 28 passed; frozen 6 of 6 (0 cells added, removed, resized, moved; 135 nets rerouted), equiv and rtl pass; slack and electrical fail on release-10's own misses, record on release 1.2's figures
     - -0.114
     - -0.114
     - +0.001
     - 
     - 0
     - 1.329e6 cells
     - Release 1.3.1: trial
   * - checks131-1
     - metal-1's views
     - make handoff and 13 own checks exit 0 (check-spares with 17 used spares among them); check-clock-table fails on release-10's adc tree (2.764 ns)
     - 
     - 
     - 
     - 
     - 
     - 
     - Release 1.3.1: trial
   * - newpaths-1
     - so131-1's database and SPEF, the sign-off SDC of each mode, one corner a session
     - the three patched endpoints in func, shift and capture at slow and fast: worst setup +0.651 ns (func and capture, slow), worst hold +0.289 ns (fast)
     - +0.651
     - 
     - +0.289
     - 
     - 
     - 
     - Release 1.3.1: trial
   * - ci-20
     - release 1.3.1's branch (40a957e)
     - .ci/run: 6 passed
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - ci-21
     - 0d472a4 (release 1.3.1 merged)
     - .ci/run: 6 passed
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - base-1
     - 0d472a4, clean clone, ``make base``, 8 threads
     - release 1.3 built from 8fcd679's sources inside the build: synthesis, floorplan and placement keys equal to release-11's, ``3_place.odb`` byte for byte release-11's, tree stage with the same leg lines; stopped by hand in the tree stage, not run to its end
     - 
     - 
     - 
     - 
     - 
     - 
     - Release 1.3.1: trial

   * - metal-2
     - 0ae4b8e, make final with BASE_BUILD = release-11's build, 7 threads on cores 8 to 14
     - the metal-only stage on release 1.3 as signed off: patch 10 gates and 3 registers on 18 spares of 8 groups (five ``sg13g2_buf_4``, one spare diode 37.6 um from its net), 46 connections, 25 nets rerouted, 0 instances added, removed, moved or resized, 0 DRC, 0 antenna; 46 min 35 s
     - +0.065
     - 0
     - +0.226 (slow)
     - 
     - 0
     - 
     - Release 1.3.1
   * - so131-2
     - metal-2's views, -D base = release-11's results, 7 threads
     - sign-off: SIGNOFF PASS, 31 passed; frozen 6 of 6 (0 cells added, removed, resized, moved; 153 nets rerouted), equiv and rtl 6 of 6; power 94.193 mW; 33 min 38 s
     - +0.065
     - 0
     - +0.052
     - 
     - 0
     - 1.3297e6 cells
     - Release 1.3.1
   * - checks131-2
     - metal-2 and so131-2, BASE_BUILD = release-11's build
     - ``make handoff``, ``check-clock-table`` (38 rows, 0 missed), every own check of ``make signoff`` and ``port-slacks``: all exit 0; LEF byte for byte release-11's, Liberty within 0.0066 ns of release-11's, layers that differ Metal1 to Metal5 and Via1 to Via4
     - 
     - 
     - +0.052 (``tnr_*``)
     - 
     - 
     - 
     - Release 1.3.1
   * - ci-22
     - 601ba88
     - .ci/run: 6 passed, 36 min 10 s
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - newpaths-2
     - 1456a39, ``make new-paths`` on metal-2's views and so131-2's SPEF
     - worst slack at the three patched registers in func, shift and capture, slow and fast, one session each: setup +1.324 ns (``u_regbank.sat``, func and capture, slow), hold +0.291 ns (fast); on release 1.3's own database it stops with CANNOT RUN (no ``eco_net_d_*`` net)
     - +1.324
     - 
     - +0.291
     - 
     - 
     - 
     - Release 1.3.1
   * - release-12
     - 0ae4b8e, clean clone, empty build folder, 8 threads on cores 0 to 7
     - ``make signoff SIGNOFF_ARGS=--record``: release 1.3 built from 8fcd679 (final database byte for byte release-11's) in 2 h 20 min, the metal-only change (18 spares of 8 groups, 25 nets rerouted, 0 instances added, removed, moved or resized), SIGNOFF PASS (30 checks; frozen 6 of 6 with 153 nets rerouted, equiv and rtl 6 of 6), the clock table and 21 own checks exit 0; 3 h 57 min in all; release 1.3.1
     - +0.065
     - 0
     - +0.052
     - 0
     - 0
     - 1,329,692 cells
     - Release 1.3.1
   * - release-1.3.1
     - release-12's database, 7 threads on cores 8 to 14
     - ``signoff run signoff/orvieto_bag.toml --release --out build/signoff/release -j 7``: SIGNOFF PASS, 31 passed (record compared with release-12's figures), nothing pending; 31 min 50 s
     - +0.065
     - 0
     - +0.052
     - 
     - 0
     - 
     - Release 1.3.1
   * - power-steady-6
     - release-12's database, ``make power-steady NUM_CORES=7``
     - steady output 140.47 mW: clock network 19.80, registers 58.06, combinational 41.66, macros 20.95 mW
     - 
     - 
     - 
     - 
     - 
     - 
     - Release 1.3.1
   * - ports-7
     - release-12's database and SPEF, ``make port-slacks``
     - ``tnr`` 2.124 / 0.052 ns, ``dmd_pilot`` 2.967 ns, ``dmd_out`` hold 0.166 ns (fast); charges 0.159 / 0.224 ns at slow, 0.122 / 0.148 ns at fast
     - 
     - 
     - +0.052
     - 
     - 
     - 
     - Release 1.3.1
   * - newpaths-3
     - 1456a39, ``make new-paths`` on release-12's views and SPEF
     - the three patched registers in func, shift and capture, slow and fast: worst setup +1.324 ns, worst hold +0.291 ns, the same as newpaths-2
     - +1.324
     - 
     - +0.291
     - 
     - 
     - 
     - Release 1.3.1
   * - ci-23
     - f46d233
     - .ci/run: 6 passed, 33 min 32 s
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - tsess-1
     - eac664d, ``make port-slacks`` and ``make new-paths`` on release-12's views and SPEF
     - the two report scripts on one shared session (``tools/timing_session.tcl``): output equal to ports-7 and newpaths-3 line for line; new-paths on release 1.3's database stops with CANNOT RUN, and a missing Liberty or a wrong CORNER stops both
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - breakdown-1
     - 593388a, ``tools/power_breakdown.py`` on power-steady-6's folder and release-12's database
     - steady output of release 1.3.1 by group, unit and tree: 140.47 mW (clock 19.80, registers 58.06, combinational 41.66, macros 20.95)
     - 
     - 
     - 
     - 
     - 
     - 
     - Steady-output power of release 1.3.1
   * - regclass-1
     - 593388a, own reading of power-steady-6's instance table and activity
     - registers by load class (5,591 every cycle, 393 every cycle from a static source, 2,123 one cycle in four or fewer, 385 APB only, 54 never); a holding flop takes 5.10 uW; gating plan estimated at -13.49 mW, 127.0 mW
     - 
     - 
     - 
     - 
     - 
     - 
     - Steady-output power of release 1.3.1
   * - bench-gates-1
     - 027c50d (RTL of the gating)
     - ``signoff run --only design,bench``: 18 of 18 bench items, the shift-mode runs included
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - function-gates-1
     - 027c50d
     - coverage 100% of lines and branches; mutants 28 of 30 and 17 of 20 with the locked bench (survivors 10, 108, 110)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - restart-bench-1
     - f8c6d6a (``tb/restart_tb.sv`` as an extra bench)
     - bench 18 of 18, mutants 29 of 30 and 20 of 20 (108 and 110 caught; 10, the FREQ gate's clock inverted, shows at no port)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - synth-gates-1
     - 027c50d
     - synthesis: 147,162 cells, 8,495 flops, 46 ``sg13g2_slgcp_1`` over 2,643 flops
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - place-gates-1
     - 027c50d
     - placement, 26.6 min at 8 threads; 46 gates on scan_en; floorplan check 71 of 71
     - -0.174
     - -0.493
     - 
     - 
     - 
     - 
     - 
   * - cts-gates-1
     - 027c50d, tree builder with insertion delays
     - gates and SRAMs on a macro tree, both trees padded: core 2.446 to 3.299 ns, mean 3.058 ns, skew 0.854 ns (placement estimate)
     - +0.008
     - 
     - +0.049
     - 
     - 
     - 
     - Clock tree through the bank gates
   * - cts-gates-2 to cts-gates-8
     - scratch builds of 027c50d's placement, tree settings and gate scripts in turn
     - see the run record: no insertion delays, own gated branches, taps on trunk nets and through tap buffers, means and middles
     - 
     - 
     - 
     - 
     - 
     - 
     - Clock tree through the bank gates
   * - cts-gates-9
     - 8c70d1e's rules (main build)
     - ungated 2.298 to 2.590 ns, gated 2.307 to 2.668 ns (late derate); clock table core 2.451 to 2.847 ns, mean 2.675 ns, skew 0.396 ns (placement estimate)
     - +0.032
     - 0.000
     - +0.051
     - 
     - 
     - 
     - Clock tree through the bank gates
   * - cts-gates-10 to cts-gates-12
     - scratch
     - a second pass on the ungated range, trim cells: no better, dropped
     - 
     - 
     - 
     - 
     - 
     - 
     - Clock tree through the bank gates
   * - cts-gates-13
     - 8c70d1e (scratch)
     - every tap line and the tree database equal to cts-gates-9
     - 
     - 
     - 
     - 
     - 
     - 
     - Clock tree through the bank gates
   * - grt-gates-1
     - 027c50d with cts-gates-9
     - global route: 0 overflow, 219 antenna violations repaired to 0
     - -0.152
     - -56.9
     - +0.061
     - 0
     - 
     - 
     - 
   * - ci24
     - 593388a, ``.ci/run`` on 7 shared cores
     - 6 passed, 1,855 s (synthesis 187 s, 3_3 233 s, 3_4 679 s, 3_5 327 s, early 184 s)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - ci24c
     - ``.ci/run`` of 83b2bd0 on 7 shared cores
     - 7 passed, 1,917 s; the databases to 3_place equal ci-23's
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - cts-gates-14
     - scratch, compact leaves and roots with trunk cells, tap repeaters, clock pin buffers
     - gated flops 2.153 to 3.029 ns; dropped
     - 
     - 
     - 
     - 
     - 
     - 
     - Clock tree through the bank gates
   * - slew-1
     - 11327d1's clock table on release-12's final database and on cts-gates-9's tree
     - slew at every tree pin, typical corner: release-12 0.397 ns at EB ``B_CLK`` (38 pins over 150 ps), cts-gates-9 0.373 ns at a gated leaf (325 over, estimate)
     - 
     - 
     - 
     - 
     - 
     - 
     - Clock tree through the bank gates
   * - route-gates-1
     - 027c50d with cts-gates-9
     - detailed route: 0 violations, then 2 antenna violations repaired
     - 
     - 
     - 
     - 
     - 0
     - 
     - 
   * - trial-1.4-1
     - the stages of this session's build (027c50d's RTL, cts-gates-9), ``make signoff``
     - SIGNOFF FAIL, 27 passed, failed clocks (240.6 ps at typical), goals (power_mw 130.95), record; clock table core 2.276 to 2.788 ns, mean 2.518 ns; power 130.95 mW in steady output
     - +0.087
     - 0.000
     - +0.044
     - 0
     - 0
     - 1,299,134
     - Release 1.4 trial
   * - power-whole-1
     - trial-1.4-1's database, ``make power-whole``
     - whole workload run 83.45 mW (release 1.3.1: 94.19 mW)
     - 
     - 
     - 
     - 
     - 
     - 
     - Release 1.4 trial
   * - ci25
     - ``.ci/run`` at 11327d1 on 7 cores beside the trial
     - 7 passed, 1,932 s
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - cts-gates-15
     - ff3eb5c's tree stage (scratch), legs at the port's root cell
     - functional legs: core 1 cell, mean 2.385 to 2.489 ns; adc 2 cells, 1.293 to 2.464 ns; taps as in cts-gates-9
     - 
     - 
     - 
     - 
     - 
     - 
     - Release 1.4 trial
   * - breakdown-2
     - 593388a, ``tools/power_breakdown.py`` on release-12's whole-run folder
     - the whole-run columns of the steady-output breakdown: 94.19 mW
     - 
     - 
     - 
     - 
     - 
     - 
     - Steady-output power of release 1.3.1
   * - ci24b
     - ``.ci/run`` of 83b2bd0 on 7 cores, other runs on the same cores
     - 7 passed, 2,216 s; a measure of contention, not of the change
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - cts-gates-16
     - the tree stage of the commit that puts the gated subtrees' buffer step into one procedure (scratch)
     - every gate subtree and tap figure equal to cts-gates-9's (56 lines; only the labels of the tap passes differ)
     - 
     - 
     - 
     - 
     - 
     - 
     - Clock tree through the bank gates
   * - start-0
     - the bench of 892b5da on the RTL of f565515
     - bench 16 of 20 items: restart, startorder, reset_core and reset_all fail (regions left with words of the last run; first words of different instants)
     - 
     - 
     - 
     - 
     - 
     - 
     - Start of a run
   * - start-1
     - 892b5da, ``signoff run --only lock,design,bench,coverage,mutants``
     - bench 18 of 18 items, coverage 3 of 3, mutants 2 of 2 (survivors 11 and 13)
     - 
     - 
     - 
     - 
     - 
     - 
     - Start of a run
   * - ci26
     - ``.ci/run`` of a7bedf7 on 7 cores beside mend-1
     - 6 passed, 1 failed (sim-bad: the enable cone stopped on the bad case's gate without a GATE pin), 1,188 s
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - ci27
     - ``.ci/run`` of 53a14c1 on 7 cores beside mend-1
     - 7 passed, 1,187 s
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - mend-1
     - ``make signoff`` from a clean clone, empty build: 5501d95 to the detailed route, e16cf58 from the ECO on (the first ECO stopped on ``::macro_halo``)
     - SIGNOFF FAIL, 27 passed; goals failed only on the stale pending row of power_mw (129.26 mW in steady output); clocks (213.9 ps at typical, 138 pins) and record open; own checks 20 of 21, the clock table missing (core 2.073 to 3.524 ns, mean 2.491 ns, skew 1.451 ns)
     - +0.106
     - 0.000
     - +0.030
     - 0
     - 0
     - 1,299,400
     - Start of a run
   * - ccsim-1
     - ``make sim-clock-ctrl`` at e16cf58 with the enable cone timed, on mend-1's database
     - passes at the typical, slow and fast corners (380 full pairs each, 0 runts, 0 misses)
     - 
     - 
     - 
     - 
     - 
     - 
     - Start of a run
   * - gate-paths-1
     - ``make controller-gate-paths`` on mend-1's database
     - clock-gating hold in capture: core +1.058 / +0.362, adc +1.433 / +0.543, apb +0.705 / +0.221 ns (slow / fast)
     - 
     - 
     - 
     - 
     - 
     - 
     - Start of a run
   * - pending-1
     - ``signoff run --only power,goals,clocks,record`` on mend-1's database after the power row left ``signoff/pending``
     - power passes (129.26 mW); goals raises no pending or limit fault on power_mw and errs only on the figures that the partial run does not measure (bench_samples_per_cycle, die_area_um2); clocks and record open
     - 
     - 
     - 
     - 
     - 
     - 
     - Start of a run
   * - ci28
     - ``.ci/run`` of 4b37954 on 15 cores, nothing else running
     - 7 passed, 1,304 s
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - start-dev-1
     - the first form of the mend (892b5da's parent work, uncommitted), ``signoff run --only design,bench``
     - bench 9 of 18 items: slips from about sample 557 on (OVF or UDF in the workload), because a slice's 8-bit count was compared with the first instant for the whole run and wrapped after 128 instants; mended by comparing only until the slice's first word is kept
     - 
     - 
     - 
     - 
     - 
     - 
     - Start of a run
   * - start-dev-2
     - the mend with the bench's start search on one instant, uncommitted
     - bench 16 of 18 items: overflow (the card's instants realigned at its first word after an adc reset, after the trial had taken its word counts) and regs (words taken in capture and shift counted as instants) fail; mended in the bench by realigning at the release and resetting the adc domain after test mode
     - 
     - 
     - 
     - 
     - 
     - 
     - Start of a run
   * - start-dev-3
     - the two new runs in the design's bench list, uncommitted
     - design 13 of 14 items: 14 bench runs against at most 12; the two runs moved to an extra bench
     - 
     - 
     - 
     - 
     - 
     - 
     - Start of a run
   * - taps-1
     - the tap step without chains, sizing by slew, whole-tree choice, uncommitted, on mend-1's placement
     - tree stage: gated 2.236 to 2.748 ns, ungated 2.310 to 2.594 ns (placement estimate, slow, before the leg); clock table estimate 2.355 to 2.922 ns, skew 0.568 ns, 10 tree pins over 150 ps (read-back bank's leaves, 0.372 ns); first start stopped on a hook variable set without ``::``
     - 
     - 
     - 
     - 
     - 
     - 
     - Bank gate taps
   * - taps-2
     - taps-1 with late misses counted twice, uncommitted
     - tree stage: gated 2.115 to 2.726 ns; second-level nets full, four banks 0.25 to 0.3 ns early
     - 
     - 
     - 
     - 
     - 
     - 
     - Bank gate taps
   * - taps-3
     - taps-2 with drivers of full nets cloned, uncommitted
     - tree stage: gated 2.322 to 2.667 ns, 5 clones; answer bank late, beyond reach of the second level; clock table estimate 2.457 to 2.850 ns, skew 0.393 ns
     - 
     - 
     - 
     - 
     - 
     - 
     - Bank gate taps
   * - taps-4
     - taps-3 with branch buffers and sizes up to sg13g2_buf_16, uncommitted
     - tree stage: gated 2.322 to 2.668 ns, 2 branches; answer bank as in taps-3
     - 
     - 
     - 
     - 
     - 
     - 
     - Bank gate taps
   * - taps-5
     - taps-4 with a reach of 900 um and taps up to sg13g2_buf_16 (f6b0819's flow)
     - tree stage: gated 2.333 to 2.558 ns inside the ungated 2.324 to 2.633 ns, 7 clones
     - 
     - 
     - 
     - 
     - 
     - 
     - Bank gate taps
   * - lay-2
     - ``make signoff`` from a clean clone of f6b0819, mend-1's synthesis and placement kept (stage keys unchanged), from the tree stage
     - SIGNOFF FAIL, 28 passed; clocks failed only on its stale pending row (removed, pending-2), record open; own checks 20 of 21: the clock table meets insertion and skew (core 2.286 to 2.639 ns, mean 2.497 ns, skew 0.353 ns) and misses slew at 4 tree pins (0.1534 ns); power 129.32 mW in steady output
     - +0.047
     - 0.000
     - +0.047
     - 0
     - 0
     - 1,297,400
     - Bank gate taps
   * - pending-2
     - ``signoff run --only clocks,goals,record`` on lay-2's database after the slew row left ``signoff/pending``
     - clocks 27 of 27 items pass without the row; goals and record give errors only for want of the figures of checks not run (bench, size, power), which lay-2 ran and passed
     - 
     - 
     - 
     - 
     - 
     - 
     - Bank gate taps
   * - ci29
     - ``.ci/run`` of f6b0819 on 7 cores beside lay-2
     - 7 passed, 1,323 s
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - gate-paths-2
     - ``make controller-gate-paths`` on lay-2's database
     - clock-gating check at each controller's gate in capture: hold +1.138, +1.387, +0.748 ns (core, adc, apb) at the slow corner and +0.391, +0.512, +0.235 ns at the fast corner; setup at least +6.315 ns
     - 
     - 
     - 
     - 
     - 
     - 
     - Bank gate taps
   * - lay-3
     - ``make signoff`` from a clean clone of ccee068 on a copy of lay-2's build folder, from the ECO on
     - SIGNOFF OPEN, 29 passed, only record open; own checks 21 of 21 (make exits 1 on the open verdict); clock table 38 rows and 3 slew modes met (core 2.286 to 2.612 ns, mean 2.494 ns, skew 0.327 ns; tree pins at most 0.1325 ns at the typical corner); power 129.31 mW in steady output
     - +0.045
     - 0.000
     - +0.047
     - 0
     - 0
     - 1,297,500
     - Bank gate taps
   * - ci30
     - ``.ci/run`` of ccee068 on 7 cores beside lay-3
     - 7 passed, 1,183 s
     - 
     - 
     - 
     - 
     - 
     - 
     - 

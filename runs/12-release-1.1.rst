Release 1.1: constraints at the neighbours' latency, scan enable, data slew and the controllers at every corner
================================================================================================================

Release 1.0 (commit 10fc372, run release-4) was handed over with the crossings check stopped in shift mode.
Release 1.1 keeps its RTL and closes four items on it: the shift mode's scan enable, the port budgets at the neighbours' latency, a limit on data slew, and the controller simulation at the sign-off corners.

Constraints on release-4's database
-----------------------------------

Run cons-1 read the new mode SDCs on release-4's database (``signoff run ... --only timing,crossings,lock,goals`` with its own ``--out``), and cons-2 the crossings check again after the entry fix below.

Crossings.
The shift SDC had left ``scan_en`` free.
The crossings check takes a free scan enable as 0, where every clock mux selects its stopped functional clock, so it stopped with "mode shift: no clock of the SDC reaches a register" (runs signoff-1 to release-4).
The shift SDC now holds ``scan_en`` at 1, which it is for the whole shift.

.. list-table:: Crossings check, before and after
   :header-rows: 1

   * - run
     - func
     - shift
     - capture
     - verdict
   * - release-4 (old SDC)
     - passes
     - stops: no clock of the SDC reaches a register
     - passes
     - open (``tool:`` row)
   * - cons-1 (new SDC)
     - 165 crossings listed
     - "mode shift only shifts scan chains, and was not searched"
     - 8,855 listed (8,696 of them the reset ports through the bypass)
     - 11 of 12: the entry name ``u_tuner_if.wptr[6]`` matches no crossing
   * - cons-2 (entry fixed)
     - as cons-1
     - as cons-1
     - as cons-1
     - 12 of 12 pass

With the check running through, the Gray pointer entry was seen to name ``u_tuner_if.wptr[6]``, which this netlist keeps apart from ``wptr_gray[6]`` and which starts no crossing, so the name was dropped.
Every exception of the shift SDC still covers endpoints in shift mode with ``scan_en`` at 1, because the Liberty setup and hold arcs of D have no condition on SCE (sign-off audit of cons-1: the 18 lines cover 28, 28, 4, 4, 4, 4, 4, 4, 1, 1, 1, 1, 49, 49, 33 and 33 endpoints), so all were kept.
The ``scan_en`` tree is timed by ``make check-scan-enable`` instead (below).

Port budgets.
The SDCs of func and capture now charge the difference between the neighbours' trees and our mean arrival to the ``tnr_*`` and ``dmd_pilot`` setup budgets and the ``dmd_*`` output hold budget (Orvieto-BAG plan, section "Port budgets at the neighbours' latency").
Worst port slacks on release-4's database with the sign-off's parasitics, func mode (run ports-1, one OpenSTA session a corner and SDC):

.. list-table:: Port slacks, old and new SDC (ns)
   :header-rows: 1

   * - ports
     - slow, old
     - slow, new
     - fast, old
     - fast, new
   * - ``tnr_*`` setup
     - 1.856
     - 1.695
     - 3.158
     - 3.091
   * - ``dmd_pilot`` setup
     - 3.248
     - 3.107
     - 3.895
     - 3.831
   * - ``dmd_*`` output hold
     - 0.923
     - 0.782
     - 0.309
     - 0.245

The slacks fall by exactly the charge (0.161 and 0.141 ns at slow, 0.067 and 0.064 ns at fast), and every port path keeps ample margin, so the flow's fixed 0.2 ns charge costs nothing.

Data slew.
At 1.0 ns, release-4 had 664 pins over the new limit at the slow corner and 32 at the typical one (cons-1), up to 2.492 ns.
The worst nets were weak cells on long nets that Liberty's 2.507 ns limit never flagged:

.. list-table:: Slowest nets of release-4, slow corner
   :header-rows: 1

   * - driver
     - cell
     - slew
     - load
     - distance
   * - ``_286578_``
     - ``sg13g2_a22oi_1``
     - 2.489 ns
     - register read-back mux to ``u_regbank.rdata[13]``
     - 721 um
   * - ``_211925_``
     - ``sg13g2_nand4_1``
     - 2.247 ns
     - ``u_combiner.operand[233]``
     - 611 um
   * - ``_286427_``, ``_286186_``, ``_286112_``
     - ``sg13g2_a22oi_1``
     - 1.9 to 2.05 ns
     - ``u_regbank.rdata`` bits 16, 21 and 23
     - 796 to 855 um
   * - ``fanout4291``
     - ``sg13g2_buf_1``
     - 1.640 ns
     - reset fanout to 10 loads in ``u_tuner_if``
     -
   * - ``hold9688``
     - ``sg13g2_dlygate4sd3_1``
     - 1.606 ns
     - hold delay cell on a long net
     -

Of the drivers over 0.8 ns, 73 were ``sg13g2_buf_1``, 72 scan flops, 67 ``sg13g2_nand4_1`` and 53 hold delay cells.
Every mode SDC and the flow's SDC now set ``set_max_transition 1.0`` on the design, and the flow's own repair buffers or resizes these drivers.

Controller simulation
---------------------

Run ctrl-1 took ``tools/clock_ctrl_sim.py`` to the typical, slow (maximum RC) and fast (minimum RC) corners of release-4's netlist, each with an SDF of its corner, and swept each trigger across one whole period of its clock in steps of 0.097 to 0.098 ns, with one trigger at the first synchronizer flop exactly as the mux select falls and one at the port at that instant.

.. list-table:: Controller sweep on release-4's netlist (ctrl-1)
   :header-rows: 1

   * - corner
     - triggers
     - full pairs
     - root pulses
     - runts
     - select after ``scan_en``
     - time
   * - typical
     - 380
     - 380
     - 760
     - 0
     - 2.615 ns
     - 109 s
   * - slow
     - 380
     - 380
     - 760
     - 0
     - 4.711 ns
     - 103 s
   * - fast
     - 380
     - 380
     - 760
     - 0
     - 1.569 ns
     - 106 s

The triggers are 87 on core, 87 on adc and 206 on apb at every corner, and 3,388 pulses over the 14 watched nodes showed no runt, miss or overlap.
The first slow run failed the shift-width check at the apb tree (20.123 ns against 20.046 ns expected): the apb scan leg's two buffers and two delay cells stretch the high time by 0.071 ns at slow, so the check now starts from the width at the mux's scan input.
The bad case (``tests/cases/clock_ctrl_bad``) fails with all 11 expected messages at the slow corner, and also at fast, typical and without delays.
The simulation keeps cell delays only (the SDF's wire delays are dropped), its flops have no setup or hold window, and the fall of ``scan_en`` stays at one phase of each clock while the trigger moves.

Scan enable
-----------

Run sce-1 ran ``make check-scan-enable`` on release-4's database.
With the tester moving ``scan_en`` 20 to 30 ns after the rise of ``scan_clk``, every SCE pin (8,477) keeps 4.804 ns of setup slack at the slow corner and 7.685 ns at the fast one, each select moves 4.53 to 5.81 ns after the port at slow (1.53 to 2.00 ns at fast), after ``scan_clk`` has fallen at its mux and at least 3.6 ns ahead of its next rise, and every pin settles within 23.75 ns, before the first capture pulse.
The bad case shifts at 8 ns and fails at four items: SCE setup and the three selects before the next rise.

Release-5
---------

Run release-5 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit 9269f33 with an empty build folder (8 threads).

It took 2 h 50 min (00:35 to 03:25).

.. list-table:: Stages of release-5
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis and floorplan
     - 4 min
     - 155,792 cells, the netlist of release-4
   * - placement
     - 20 min
     - repair_design found 1,135 slew violations against 267 in release-4, resized 430 cells (62) and inserted 8,688 buffers (7,854)
   * - tree and repair
     - 11 min
     - setup +0.060 ns, hold +0.062 ns after repair (flow estimate; release-4 +0.006 and +0.064 ns)
   * - global route
     - 10 min
     - no overflow; 30 slew violations repaired
   * - detailed route and antennas
     - 56 min
     - 0 violations
   * - ECO
     - 21 min
     - before: setup +0.101 ns, hold +0.043 ns, 20 pins up to 1.22 ns over the 1.0 ns limit; after: setup +0.107 ns, hold +0.042 ns, one SRAM pin left at its limit
   * - finish, views, sign-off, own checks
     - 42 min
     - see below

The sign-off ended SIGNOFF FAIL with 28 checks passed and one failed: ``electrical`` at ``u_eb.g_256.u_macro/B_ADDR[0]``, 0.5953 ns of slew against the SRAM's own 0.5952 ns, in all three modes at the slow corner.
The pin is driven by a hold delay cell (``sg13g2_dlygate4sd3_1``) 230 um away, through 63 fF of wire.
repair_design judges the slew at the driver (0.446 ns), so it did not see the wire's share at the macro.
Commit 20ae8b6 has the ECO put a buffer beside every SRAM input over 90% of that limit.
Every other check passed: crossings 12 of 12, setup +0.107 ns, hold +0.012 ns, slew under 1.0 ns at every other pin, DRC and LVS clean, and the die-area goal (3,603,025 um2).
Of the own checks (those of commit 9269f33), only the controller simulation failed, at the slow corner: its retrigger case raised the trigger a quarter cycle after the port's fifth edge, before the second pulse at the tree root, which lags the port by 4.2 ns there.
Commit 9aecc2d places the retrigger by the root instead (run ctrl-2).


Run release-6, a clean clone of commit 85464fa started beside release-5, was stopped in detailed routing: its stage keys equal release-5's, and release-5 had already shown the SRAM pin.

Release-7
---------

Run release-7 is ``make signoff SIGNOFF_ARGS=--record`` at commit 20ae8b6 (8 threads), started at 02:54 with a copy of release-5's build folder.
The stage keys of synthesis, floorplan, placement, tree, global and detailed route are equal at both commits, so those stages were reused, and the ECO, finish, views, whole sign-off and own checks ran again.
The ECO put one buffer at ``u_eb.g_256.u_macro/B_ADDR[0]`` (0.5952 ns before) and otherwise did what release-5's did: setup +0.107 ns and hold +0.043 ns on its own extraction.

The sign-off ends **SIGNOFF PASS**, 29 checks passed, with no pending row:

.. list-table:: Release-7 against release-4
   :header-rows: 1

   * - figure
     - release-4
     - release-7
   * - verdict
     - SIGNOFF FAIL on stale rows (OPEN in release-4b)
     - SIGNOFF PASS
   * - crossings
     - shift stops (``tool:`` row)
     - 12 of 12; shift only shifts the chains
   * - setup WNS
     - +0.184 ns
     - +0.107 ns (func, slow)
   * - hold WNS
     - +0.024 ns
     - +0.012 ns (shift, fast)
   * - worst data slew, slow corner
     - 2.492 ns (664 pins over 1.0 ns)
     - 0.925 ns (``u_ebuf_rd.rd_data[7]`` SCD)
   * - ``tnr_*`` charge, slow / fast
     - none
     - 0.136 / 0.079 ns
   * - ``dmd_*`` charge, slow / fast
     - none
     - 0.154 / 0.058 ns
   * - core and adc mean, slow
     - 2.559 / 2.548 ns
     - 2.546 / 2.573 ns
   * - cell area
     - 1,348,780 um2
     - 1,364,902 um2
   * - power
     - 120.2 mW
     - 120.4 mW
   * - IR drop VDD / VSS
     - 0.15% / 0.10%
     - 0.115% / 0.114%

Port slacks under the charges, func mode, on release-7's database (run ports-2):

.. list-table:: Port slacks of release-7 (ns)
   :header-rows: 1

   * - ports
     - slow
     - fast
   * - ``tnr_*`` setup
     - 2.247
     - 3.219
   * - ``dmd_pilot`` setup
     - 3.006
     - 3.810
   * - ``dmd_*`` output hold
     - 0.793
     - 0.302
   * - ``tnr_*`` hold
     - 0.223
     - 0.044

``make check-scan-enable`` on release-7: every SCE pin keeps 5.969 ns of setup at the slow corner and 8.054 ns at the fast one with the change at 30 ns, and each select moves 2.7 to 3.7 ns after the port at slow (1.0 to 1.4 ns at fast), after the fall of ``scan_clk`` at its mux and at least 5.7 ns before the next rise.
The 1.0 ns slew limit made the ``scan_en`` tree faster than release-4's (4.5 to 5.8 ns at slow).
``make check-timing-model`` agrees within 0.001 ns at every sample port.

Own checks: 17 of 18 passed.
``sim-clock-ctrl`` failed at the slow corner on the retrigger placement described under release-5 (the bench of commit 20ae8b6); run ctrl-2 below repeats it with the fixed bench.

Controller simulation on release-7
----------------------------------

Run ctrl-2 is ``make sim-clock-ctrl`` and ``make sim-clock-ctrl-bad`` in release-7's checkout after the bench fix of commit 9aecc2d, on release-7's netlist and extraction.
The retrigger case of commit 20ae8b6 raised the second trigger a quarter cycle after the port's fifth edge.
At the slow corner the tree root lags the port by 4.2 ns, so that instant came before the second pulse at the root, and the pair was taken one edge late (cycles 0, 1, 6 and 7).
The bench now waits for the second rising edge at the root, and a root that never pulses (the bad case) releases it after four cycles.

.. list-table:: Controller simulation of release-7's netlist (ctrl-2)
   :header-rows: 1

   * - corner
     - triggers swept
     - full pairs
     - root pulses
     - runts, misses, overlaps
     - select after ``scan_en`` (core, adc)
     - in the first flop's window
   * - typical
     - 380
     - 380
     - 760
     - 0
     - 1.744, 1.633 ns
     - 2
   * - slow
     - 380
     - 380
     - 760
     - 0
     - 3.020, 2.827 ns
     - 4
   * - fast
     - 380
     - 380
     - 760
     - 0
     - 1.085, 1.019 ns
     - 0

At every corner 14 of 14 nodes pass, with 9 of 9 ``scan_en`` cases, 3 of 3 retriggers, 3 of 3 handovers and 3 of 3 sweeps, and the domains pulse in turn.
The bad case fails as expected at the slow corner, with all 11 expected messages.
The triggers that land inside the first flop's setup and hold window are resolved as an ideal flop would, since the simulated flops have no such window.
Excerpt at the slow corner, the core trigger arriving at its first synchronizer flop as the select falls (0.5 ns a column)::

  port.core_clk         ___#########________########_________########________#########________########_________########________###
  port.scan_en          #########_________________________________________________________________________________________________
  core.select           ###############___________________________________________________________________________________________
  port.test_trig_core   ______________############################################################################################
  core.sample           ________########________#########________#########________########________#########________#########______
  core.gate             _______________________________________________________________________########_________########__________
  core.root             ________________________________________________________________________########_________########_________
  core.sink0            __________________________________________________________________________#########________#########______

The select falls 3.02 ns after ``scan_en`` (14834.430 to 14837.450 ns), and the pair leaves the gate on the fourth edge after the trigger, full width at the root and at the sink.


Release-1.1
-----------

Run release-1.1 is ``signoff run signoff/orvieto_bag.toml --release --out`` to a folder of its own, in release-7's checkout at commit 20ae8b6, on release-7's database (04:02 to 04:32).
It ends **SIGNOFF PASS** with 30 checks passed: release-7's 29 and the record check, whose 16 figures equal those that release-7 wrote to ``runs/signoff.csv``.
The release bars count coverage (100% of lines and branches) and mutants (96.7% of all, 95.0% in control logic) by the design's own bench alone.
Release 1.0's release run (release-1.0) had ended SIGNOFF FAIL on the crossings check.

Not run or not met:

- A whole ``make signoff`` from a clean checkout of the last commit. Release-7 reused the stages through routing of release-5 (a clean build of 9269f33, equal keys), and the controller bench was fixed after release-7 (run ctrl-2).
- The kit's extra DRC rule decks and the density check, as before.
- The power of the workload, 120.4 mW, stays above the plan's expected 60 to 110 mW.

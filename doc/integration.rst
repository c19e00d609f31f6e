Orvieto-BAG integration notes
=============================

Orvieto-BAG is one flat hard block, ``orvieto_bag``, placed once on the chip between the tuner interface on its west side and the demodulator back end on its east side.
The ports and registers are specified in the Orvieto-BAG interface specification, and these notes cover what the chip needs to place, clock, power and test the block.

Hand-off views
--------------

``make handoff`` writes every view to ``build/handoff`` from the routed database, in one OpenROAD session per mode and corner.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``orvieto_bag.gds``
     - the routed block, with the kit SRAMs referenced by name
   * - ``orvieto_bag.lef``
     - outline, signal pins on Metal2 (south) and Metal3 (west, east), supply pins on TopMetal1, and obstructions over the whole block on Metal1 to Metal5 and TopMetal1
   * - ``orvieto_bag_MODE_CORNER.lib``
     - Liberty timing model of the top for func, shift and capture, at the slow corner (1.08 V, 125 C, maximum RC) and the fast corner (1.32 V, -40 C, minimum RC)
   * - ``orvieto_bag.v``, ``orvieto_bag_pg.v``
     - the final netlist with scan inserted, without and with the supply pins; fill and decap cells are left out, antenna diodes are kept so that the SPEF matches
   * - ``orvieto_bag_slow.spef``, ``orvieto_bag_fast.spef``
     - parasitics of the flow's extraction at maximum RC (capacitance x1.12) and minimum RC (x0.88), as the sign-off reads them
   * - ``orvieto_bag_MODE.sdc``
     - the sign-off constraints of each mode as OpenSTA reads them, written out in full (``write_sdc``)
   * - ``orvieto_bag_spares.csv``
     - the spare cells: instance, cell, place, orientation, group, domain of each flop, and whether a metal-only change has used it (section "Spare cells and metal-only changes")
   * - ``orvieto_bag_layers.txt``
     - the GDS layers in which this build differs from release 1.3, with the shapes added and removed on each (``tools/gds_layers.py``; a report for the chip, the sign-off's ``frozen`` check judges the change)

Notes on the timing models:

- Each model is written in a session with one corner loaded. With several corners loaded, the fast model would take the slow clock-to-output and hide hold misses at the chip.
- The models are at nominal delay. The block is timed at sign-off with a derate of 0.95 early and 1.05 late on cells and nets, and the chip must derate the model's arcs in the same way as its own cells.
- The models leave out the block's assumed input driver (``sg13g2_buf_4``) and output load (20 fF), which the chip's own cells replace. The SDC files leave them out for the same reason.
- The clock ports are characterized with an ideal edge. A clock slew of 0.1 ns at the port moves the arcs by 0.05 to 0.07 ns.
- The port delays in the SDC files count from a register clock pin near the mean arrival (``-reference_pin``). That pin lies inside the block, so a flat chip analysis must read the file under the block's instance.
- Each model holds one table per arc, so its earliest clock-to-output on an edge equals its latest. The routed design's earliest figure was up to 0.011 ns earlier at the slow corner in run handoff-1, and within 0.001 ns in release-8.

``make check-timing-model`` times sample ports of every interface and clock on the routed design and through the model at the same corner, in func and shift, under the same constraints, and fails where a setup, hold or clock-to-output figure differs by more than 0.02 ns.
The capture models are written but not checked.

Pins and sides
--------------

The die is 2400.96 x 1500.66 um. Pin positions count from its lower left corner (run release-8, LEF of the hand-off; the floorplan is release-4's).

.. list-table::
   :header-rows: 1

   * - side
     - ports
     - count
     - layer
     - window
   * - west
     - ``tnr_valid``, ``tnr_tag``, ``tnr_i``, ``tnr_q``, ``adc_clk``, ``adc_rst_n``
     - 29
     - Metal3
     - y 908.9 to 1,188.6 um, ``adc_clk`` at y 1,048.7 um
   * - east
     - ``dmd_valid``, ``dmd_i``, ``dmd_q``, ``dmd_pilot``
     - 34
     - Metal3
     - y 372.5 to 1,188.6 um
   * - south
     - ``apb_*``, ``apb_clk``, ``apb_rst_n``, ``core_clk``, ``core_rst_n``, ``scan_*``, ``test_*``
     - 109
     - Metal2
     - x 1,143.8 to 1,498.6 um, ``core_clk`` at x 1,200.5 um, ``apb_clk`` at 1,203.4 um, ``scan_clk`` at 1,146.2 um

The north side has no pins.
The windows follow the outline by query in the floorplan (flow/pins.tcl), so they move with it.

Clocks
------

.. list-table:: Insertion from the port, final database (run release-12, release 1.3.1, ns)
   :header-rows: 1

   * - clock
     - period
     - func and capture, slow: mean (min to max)
     - func and capture, fast: mean (min to max)
     - shift, slow / fast: mean
     - notes
   * - ``core_clk``
     - 8.333 ns
     - 2.476 (2.255 to 2.534)
     - 1.022 (0.930 to 1.042)
     - 2.500 / 1.002
     - from the chip tree
   * - ``adc_clk``
     - 8.3325 ns (120 MHz + 100 ppm)
     - 2.567 (2.503 to 2.605)
     - 1.059 (1.035 to 1.072)
     - 2.487 / 1.015
     - from the tuner card, asynchronous to ``core_clk``
   * - ``apb_clk``
     - 20 ns
     - 1.086 (1.077 to 1.107)
     - 0.449 (0.443 to 0.458)
     - 2.442 / 1.012
     - asynchronous, no cap
   * - ``scan_clk``
     - 40 ns
     - 
     - 
     - 2.499 / 1.002 over all three trees
     - shift mode only

The shift column gives each tree's mean arrival from ``scan_clk``.
Skew is at most 0.279 ns per domain in func and capture and 0.279 ns over the three trees in shift, against a limit of 0.6 ns.
The trees are built of ``sg13g2_buf_8`` on the root and trunk and ``sg13g2_buf_2`` at the leaves (Orvieto-BAG plan, section "Clock tree plan"), and the worst clock-pin slew is 102.1 ps at the typical corner.
The chip's tree balances against these figures, and the timing models carry the same latency in their arcs.
Each functional clock passes through the block's own clock controller before its tree, so the chip drives plain clocks into the ports and controls test clocking only through the pins given under "Test".

Port budgets
------------

The external delays count from the mean clock arrival at the block's registers, with inputs driven by ``sg13g2_buf_4`` and outputs loading 20 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - external delay
   * - ``tnr_*``
     - ``adc_clk``
     - input 4.2 ns
   * - ``dmd_pilot``
     - ``core_clk``
     - input 3.8 ns
   * - ``dmd_valid``, ``dmd_i``, ``dmd_q``
     - ``core_clk``
     - output 3.3 ns
   * - ``apb_*``
     - ``apb_clk``
     - 9 ns each way
   * - ``scan_*``, ``test_*``
     - ``scan_clk``
     - 16 ns each way, shift mode

The back end asserts ``dmd_pilot`` PILOT_LEAD cycles ahead of the pilot frames, within the range given in the interface specification (section "Output stream and pilot strobe").

Insertion against the neighbours
--------------------------------

The neighbours' trees are 2.7 ns from the same roots at the slow corner.
The tree's own stages make up most of the 2.5 ns, and the flow pads the leg from ``core_clk`` and ``adc_clk`` with delay cells at the input of each port's root cell, ahead of the controller's flops and its gate, where the mean arrival of its tree falls short of 2.5 ns at the slow corner (flow/clock_latency.tcl, flow/eco.tcl), and leaves the ``apb_clk`` and ``scan_clk`` trees as built. In the layout of the present RTL (run lay-4, not a release) the core leg has one cell and the adc leg three, and the means are 2.499 and 2.533 ns. Release 1.3's base (release-11, and release-12 on the same base) had its leg cells at each controller's gate: the core tree needed no leg cell (2.476 ns) and the adc leg has three; the metal-only change of release 1.3.1 leaves every clock cell and its connections as they were (the sign-off's ``frozen`` check, clock_tree: 0 changes), and after it the adc tree's mean is 4 ps later, from the wires that the router moved and the new extraction.
The block's own SDCs charge the remaining difference to the ``tnr_*`` and ``dmd_pilot`` setup budgets and to the ``dmd_*`` output hold budget, at each corner, as the Orvieto-BAG plan derives (section "Port budgets at the neighbours' latency").
The neighbours' arrival is taken as 2.7 ns at the slow corner, 1.72 ns at the typical and 1.17 ns at the fast one, and the block meets its budgets against it, so no remainder is left to the chip.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - charged at slow / fast (release-12, run ports-7)
     - sign-off budget
   * - ``tnr_*`` inputs
     - ``adc_clk``
     - 0.159 / 0.122 ns
     - input ``-max`` 4.2 ns plus the charge
   * - ``dmd_pilot`` input
     - ``core_clk``
     - 0.224 / 0.148 ns
     - input ``-max`` 3.8 ns plus the charge
   * - ``dmd_*`` outputs
     - ``core_clk``
     - 0.224 / 0.148 ns
     - output ``-min`` of minus the charge
   * - ``apb_*``
     - ``apb_clk``
     - none
     - no cap on this tree; 1.04 ns mean at slow, taken from the 10.4 ns that each way leaves
   * - ``scan_*``, ``test_*``
     - ``scan_clk`` (shift)
     - none
     - 2.28 ns mean at slow, taken from the 24 ns that the 16 ns budgets leave

The charges follow the tree of the final database, since each SDC computes its own mean.
The SDCs of the hand-off are written at the slow corner and hold its charges as numbers.

Resets
------

``core_rst_n``, ``adc_rst_n`` and ``apb_rst_n`` are asynchronous at the ports and synchronized inside the block on assertion and release.
The clocks must run during reset, and assertion takes effect two cycles of the observing clock after the port falls.
The minimum lengths, with the clocks running, are those of the interface specification (section "Resets"):

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
   * - ``core_rst_n``
     - 160 ns
   * - ``adc_rst_n``
     - 67 ns
   * - ``apb_rst_n``
     - 160 ns

Each reset may be asserted alone, and the block keeps running in the other domains.

At power-up the chip holds all three resets low with the clocks running for at least 160 ns and may release them in any order.
After ``apb_rst_n`` rises, a transfer that starts in the first ``apb_clk`` cycle is served two cycles later.
After ``core_rst_n`` rises, transfers in the next two to three ``apb_clk`` cycles end with PSLVERR, since the bridge still sees the core in reset.
After ``adc_rst_n`` rises, tuner words are taken from the third ``adc_clk`` cycle on, and earlier words are ignored without a flag.

Test
----

``test_mode`` is static, low in functional operation and high for the whole test.
The block has eight scan chains on ``scan_in[7:0]`` and ``scan_out[7:0]``, shifted by ``scan_clk`` at 25 MHz while ``scan_en`` is high.
In test mode the reset synchronizers are bypassed, so the tester drives the reset ports directly.

For at-speed capture the chip test controller lowers ``scan_en`` while ``scan_clk`` is low and then raises one of ``test_trig_core``, ``test_trig_adc`` or ``test_trig_apb``.
That domain's controller gives exactly two full-width pulses of its functional clock, so the functional clocks must run during capture.
The domains are pulsed in turn, one at a time.
``scan_en`` may change only in the first half of the low phase of ``scan_clk`` (20 to 30 ns after its rise at the port) and while no capture pulse is pending.
Each controller's select follows ``scan_en`` by 2.0 to 4.1 ns at the slow corner and 0.73 to 1.62 ns at the fast one, at least 0.45 ns after the fall of ``scan_clk`` has reached its mux (run lay-4), so it then moves while both clock inputs of its mux are low, and every SCE pin meets setup and hold at the ``scan_clk`` edges on either side (make check-scan-enable).

The trigger is synchronized by two flops on the domain's free-running clock, and the first pulse comes on the fourth clock edge after the trigger rises.
A trigger that rises within 0.25 ns of the fall of ``scan_en`` still gives exactly one full pair, because the controllers' clock selects switch 1.2 to 2.2 ns after ``scan_en`` at the typical corner (2.0 to 3.7 ns at the slow corner, 0.7 to 1.4 ns at the fast; make sim-clock-ctrl, run lay-4) and well before that edge.
A second trigger of the same domain that rises during the second pulse gives a second full pair, and a trigger of another domain in that cycle gives its own pair after the first pair has ended.
A trigger at any phase of its clock, the instant at which the select switches included, gives exactly one full pair.
The simulation of the final netlist (make sim-clock-ctrl) shows these cases, with each trigger swept across one period of its clock in steps of at most 0.1 ns, at the typical, slow and fast corners with no runt and no overlap of domains at the tree roots.

Power and grid
--------------

The supply pins VDD and VSS are the TopMetal1 straps, 2.2 um wide at a pitch of 75.6 um, which run north-south across the whole block and join a ring of 5 um on Metal5 and TopMetal1 around the core.
The chip connects to them from TopMetal2.
The LEF obstructs Metal1 to Metal5 and TopMetal1 over the whole block, so the chip may route over it only on TopMetal2, which the block leaves free.
The chip's TopMetal2 over the block must keep the kit's TM2.bR spacing, like any other TopMetal2 on the die.

The block holds its static IR drop within 3% per rail (36 mV at the typical 1.2 V) at the power of its workload.

.. list-table:: Power at the typical corner (runs release-12 and power-steady-6, release 1.3.1, mW)
   :header-rows: 1

   * - group
     - whole workload run
     - steady output
   * - clock network
     - 19.8
     - 19.8
   * - registers
     - 47.9
     - 58.1
   * - combinational
     - 22.7
     - 41.7
   * - macros
     - 3.8
     - 21.0
   * - leakage
     - 0.02
     - 0.02
   * - total
     - 94.2
     - 140.5

The whole-run figure is the sign-off's, averaged over a workload run whose first 72 us write the registers and memories and fill the pipeline.
The steady figure is the same power check counted over the last 34 us, while the block streams, and is the one to plan the chip's supply for.
The drop at the whole-run figure is 0.087% (release 1.2: 92.9 mW and 0.081%; release 1.1: 120.4 mW and 0.115%).
That figure treats the block as the one level and feeds it at every TopMetal1 strap.
The drops of the levels add, so when the chip shares the budget out between its levels, the block's share is the figure that the chip gives, and the block is checked again against it.

Since release 1.4 the block gates the clocks of its registers.
46 bank clock gates (``sg13g2_slgcp_1`` behind the ``bank_clock_gate`` wrapper) hold 2,643 core flops, a third of the block's registers, that load in at most one cycle of four in steady output or only over APB (Orvieto-BAG plan, section "Register clock gating").
Each gate sits in the core tree behind its domain's controller and ahead of its own small subtree, and its test enable is joined to ``scan_en``, so in shift mode every gate is open and every chain shifts as before.
In capture mode (``scan_en`` low) the gates follow their enables as in function.
The chip sees the same ports, modes and clock contract: the insertion and skew figures above count every flop behind a gate in its domain.
The clock power therefore falls while the block is configured but not streaming, and the steady-output figure is the one to plan the supply for.

Spare cells and metal-only changes
----------------------------------

The block carries groups of spare cells in its base layers (the Orvieto-BAG plan, section "Spare cells"), so that a late change of function can be made in the metal and via layers alone while every base mask is kept.
Each group holds one scan flop, ten small gates, an open antenna diode and three tie cells.
``make handoff`` writes the list of spare cells, ``orvieto_bag_spares.csv``, with each instance, its cell, its place (lower-left corner, um), its orientation, its group, the domain of each flop, and whether it is used.

.. list-table:: State of every spare cell in the base
   :header-rows: 1

   * - spare
     - inputs
     - output
     - clock, reset and scan
   * - gate
     - every input on a ``sg13g2_tielo`` of its group, at most 8 inputs to a tie cell
     - open
     - none
   * - flop
     - D on a tie cell
     - Q drives only the next flop's scan input
     - on its domain's clock tree and reset net, in a chain of its domain

A metal-only change is made on the routed database of the release before it by a scripted stage, ``make final`` (as ``make eco-patch`` and ``make eco-spares`` do on a given database):

- the changed RTL is synthesized again, and the fan-in cones of its new and changed registers are taken from that netlist, cut where a net of the routed design already carries the same function, and mapped onto the cells of the spare mix;
- each gate and register bit of the patch goes on a free spare of its cell, found by query, where its wire to what it connects to is least, and the spares' inputs are cut from their ties and connected. A new register takes a spare flop on the clock and reset of a register of its domain. The spare flops sit on the ungated part of their domain's tree, so a register that must load on an enable is made from the spare flop and the group's ``sg13g2_mux2_1``, which feeds the flop's output back while the enable is low;
- a patch net or a tap onto an old net that runs past the weakest spare's reach (the Orvieto-BAG plan, section "Spare cells") goes through a group's ``sg13g2_buf_4``, and a tap onto a net with eight loads goes to one of its buffered copies or behind such a buffer;
- every net whose pins changed loses its wires and is routed again. A net that then breaks an antenna rule takes the open diode of the nearest group and is routed once more, because ``repair_antennas`` on a routed block would insert new diodes;
- extraction, the reports and the GDS follow, and no instance is added, removed, moved or resized. The stage holds every instance and every changed net to its plan, and writes the list of the spares that it used, which the spare check reads.

Such a change alters only the signal layers of the GDS (Metal1 to Metal5 and Via1 to Via4), the netlist and SPEF, and the timing models and SDC where a new path reaches a port.
The LEF and the block's pins stay as they are.
A spare flop keeps its scan connection, so the chains and their lengths do not change.

Release 1.4: register clock gating
----------------------------------

Release 1.4 keeps release 1.3.1's function, ports, pins, outline and clock contract and lowers the block's power in steady output by gating the clocks of 2,643 registers (section "Power and grid").
It is a new layout from synthesis on, so every view is built again, and the chip should take the whole set of views of the release together.

.. list-table::
   :header-rows: 1

   * - view
     - change from release 1.3.1
   * - ``orvieto_bag.gds``
     - a new placement and routing of the same outline, macros, pins and grid
   * - ``orvieto_bag.lef``
     - the same outline, pins and obstructions
   * - ``orvieto_bag.v``, ``orvieto_bag_pg.v``
     - a new netlist with the 46 bank clock gates and their subtrees
   * - ``orvieto_bag_MODE_CORNER.lib``, ``orvieto_bag_MODE.sdc``
     - the same ports, arcs and constraints, with the new layout's values
   * - ``orvieto_bag_spares.csv``
     - a new list: the groups are placed again, and no spare is used

Release 1.3.1's change and its views against release 1.3 are described in the Orvieto-BAG release notes.

Rebuilding the views
--------------------

Every view comes from committed files.
``make signoff`` builds the block from RTL to GDS (about three hours at 8 threads), writes the views and runs the sign-off and the project's checks.
On a routed build, ``make handoff`` writes the views again in a few minutes, and ``make check-timing-model`` holds the models to the routed design.
A stage of the flow is redone only when the content of its inputs changes.

What was run and what was not
-----------------------------

Run release-8 is one ``make signoff`` from a clean checkout of commit ab5f484 with an empty build folder: the whole flow, the views, the whole sign-off in func, shift and capture at the slow, typical and fast corners on the final database (bench, coverage, mutants, gate-level simulation, equivalence, crossings, timing, electrical limits, power, IR drop, routing, antennas, LVS and DRC) and every project check.
It ends SIGNOFF PASS, and the release run on the same database (release-1.2) ends SIGNOFF PASS as well.
Release-8 wrote these views and checked the func and shift models against the routed design.
The project's own checks ran on the same database: the clock table, the ``scan_en`` timing, the scan shift simulation, the four-state reset simulation, the clock controller simulation at three corners, TM2.bR, utilization and the shift-mode proof.

Release 1.3 is run release-11: one ``make signoff`` from a clean checkout of commit 8fcd679 with an empty build folder, with the same sign-off and project checks; it ends SIGNOFF PASS, and every project check passes. Release 1.3's hand-off views and spare-cell list come from that run.

Release 1.3.1 is run release-12: one ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit 0ae4b8e with an empty build folder. It built release 1.3 from commit 8fcd679 inside the build (its final database byte for byte release-11's), then the metal-only change, the views, the whole sign-off with ``frozen``, ``equiv`` and ``rtl``, and every project check. The hand-off views of release 1.3.1, the spare-cell list and the figures of its views against release 1.3 (Orvieto-BAG release notes, section "Release 1.3.1") come from that run, set against release-11's views.

Release 1.4 has no release run yet: its figures in these notes come from trial runs on this commit's flow, named where they are given, and are not signed off.

Not run or not checked:

- the kit's extra DRC rule decks and the density check,
- the capture-mode timing models,
- any timing of the block inside the chip, flat or through the models,
- IR drop with the chip's real supply network (the block is fed at every TopMetal1 strap),
- the power of steady output at any corner but the typical one.

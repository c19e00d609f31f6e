Runs eco-2 to eco-6: an ECO that routes only what it changed
=============================================================

The ECO stage (``flow/eco.tcl``) repairs the routed, filled database at the sign-off's RC corners, legalizes only new and resized cells, and routes again only the nets whose pins changed.
In run eco-1 its detailed route read 376,989 violations after the first pass, where the first route of the block had 11,795.
All runs below start from route-3's ``5_3_fillcell.odb`` (flow of 17ad131), with 6 threads unless noted.

The cause
---------

Neither suspect of eco-1 touches an unchanged net, by OpenROAD's own code.
``global_route -start_incremental`` in a fresh session builds its grid with every routed wire as an obstruction, makes no FastRoute net of a net that has wires, and saves guides only for nets that it routes again.
The detailed router marks every net with wires as having initial routing and then runs its first three passes in the INCR rip-up mode, which routes only the nets without wires.
Two probes on the unedited database, at 3 threads, then found the step that does touch them:

- Run eco-2: ``global_route -start_incremental`` and ``-end_incremental`` with nothing in between, then ``detailed_route``. The guides of all 64,242 nets were unchanged and no wire was removed. The router gave ``[INFO DRT-0199] Number of violations = 125.`` in both passes (107 Metal1 and 18 Metal2 spacing markers) and no DRT-1010.
- Run eco-3: ``extract_parasitics`` as eco.tcl ran it, then ``detailed_route``. The extraction had re-encoded all 64,119 routed wires in driver order. Walked the way the router's reader walks them (it ends a segment at a turn only when the next point carries no extension), 1,156 of the new encodings read as diagonals, against none before the extraction. With those wires removed, the first pass read ``[INFO DRT-0199] Number of violations = 398337.``, eco-1's order of magnitude without any repair.

.. list-table:: Router markers after the first pass of run eco-3
   :header-rows: 1

   * - layer
     - short
     - minimum area
     - spacing
   * - Metal2
     - 15,811
     - 144,590
     - 19,304
   * - Metal3
     - 154,731
     - 18,631
     - 1,771
   * - Metal4, Metal5
     - 37,201
     - 4,268
     - 1,604

So the router was reading wires that the extraction had rewritten in the same session. DRT-1010 came from the same rewrite, and the removal of the wires of all 2,083 nets with an extended point only hid part of it.

The fix
-------

``flow/eco_extract.tcl`` extracts the routed database in a session of its own and writes the nominal, slow (x1.12) and fast (x0.88) SPEF files; ``flow/eco.tcl`` reads them, repairs, routes, writes its database, and only then extracts again for its report.
The removal of wires with extended points is gone.
The layer RC of ``flow/layer_rc.tcl`` replaces the platform's nominal file, as in the other stages.
The report gives setup and hold WNS and TNS per corner and the worst hold at the SRAM data pins.

``make eco`` now runs between ``route`` and ``finish``. Its stamp key covers the route key and the ECO's scripts, the finish key covers the ECO key, and ``5_4_eco.odb`` replaces ``5_route.odb``, the finish stage's input.

Run eco-4
---------

Run eco-4 is ``flow/eco_extract.tcl`` and ``flow/eco.tcl`` called directly, as committed in f2c848f but for one comment of ``flow/eco_parasitics.tcl`` (so eco-4 and eco-5 ran under ECO key 82bdf4a551a46609, and f2c848f gives 7b6dcf89d18b9263).
The repairs added one fanout buffer and five hold buffers, and 12 nets were routed again.
The router went 206, 131, 135 and 0 violations, then 41, 1 and 0 in one antenna round (two nets, six diodes).
The extraction took 38 s and the ECO 32 min, of which pin access took 5 min in each of the two ``detailed_route`` calls and the passes 8 min and 6.5 min.

.. list-table:: Run eco-4, the ECO's own extraction and the flow's SDC
   :header-rows: 1

   * - figure
     - route-3 database
     - after the ECO
   * - setup WNS, slow / fast
     - +0.231 / +3.175 ns
     - +0.231 / +3.175 ns
   * - hold WNS, slow / fast
     - +0.099 / -0.060 ns
     - +0.230 / +0.057 ns
   * - hold TNS, fast
     - -0.158 ns
     - 0
   * - slew, capacitance
     - met
     - met
   * - fanout over 8, antenna diodes counted
     - 3 drivers
     - 3 drivers
   * - router markers
     - 
     - 0, antennas 0

The hold misses were all at SRAM data pins at the fast corner, under the flow's SDC, whose SRAM hold uncertainty is 0.15 ns above the sign-off's.
The worst was ``u_eb.g_256.u_macro/A_DIN[4]`` at -0.060 ns, then ``A_DIN[1]`` and ``A_DIN[6]`` at -0.05 ns.
After the five hold buffers the worst SRAM data pin at the fast corner is ``u_eb.g_256.u_macro/A_DIN[16]`` at +0.06 ns (+0.34 ns at the slow corner), as the repair had estimated (+0.057 ns).

The three fanout drivers pass once their antenna diodes are left out, as the sign-off counts. ``fanout3721`` drove 5 buffers and 6 diodes, so ``repair_design`` split a net that needed no split.

Of the 64,242 nets of the input, 108 have other wires in the output, and the six new buffers drive six new nets.
Of the 108, 15 are the nets routed again and their neighbours, and 93 are clock nets of ``sg13g2_buf_16`` cells.
A new session of the router reads 107 Metal1 spacing markers at those cells' pins on the unedited route (run eco-2 too), and the fourth pass cleared them by rerouting the connections there.

Run eco-5: the chain
--------------------

Run eco-5 is ``make finish NUM_CORES=6`` in a copy of route-3's build folder, whose stamps matched every key up to route, with the Makefile of f2c848f.
Only eco and finish ran, in 35 min.
Its ``5_4_eco.odb`` is byte for byte the file of run eco-4, and its SPEF files differ from eco-4's only in the date line, so the ECO repeats exactly at a fixed thread count.
The final netlist and ``6_final.odb`` hold the ECO's buffers and diodes.

Run eco-6: the new netlist, and the clock legs trimmed on the extraction
------------------------------------------------------------------------

Run eco-6 is ``flow/eco_extract.tcl`` and ``flow/eco.tcl`` of 1c91f87, called directly with 6 threads on the routed database of the 5-point combiner (run route-6, the flow of c4fd776 in the working checkout) and the flow SDC of that commit.
The tree stage had sized the functional clock legs on its own estimate, and the extraction read the adc tree 0.18 ns short of the aim:

.. code-block:: text

   Functional leg of core_clk: 2 cells, mean arrival 2.447 to 2.534 ns at the slow corner on the extraction, aim 2.5 ns.
   Functional leg of adc_clk: 2 cells, mean arrival 2.295 to 2.470 ns at the slow corner on the extraction, aim 2.5 ns.

The ECO now adds a delay cell to a leg, next to its controller's gate, while the mean arrival on the extraction stays within 0.05 ns of 2.5 ns; one cell went into each leg.
With 11 buffers from ``repair_design`` and 32 hold buffers, 45 cells were new and 89 nets were routed again.
The router went 417, 186, 175 and 0 violations, then 122 and 0 in one antenna round, and the run took 41 minutes.

.. list-table:: Run eco-6, the ECO's own extraction and the flow's SDC
   :header-rows: 1

   * - figure
     - before
     - after
   * - setup WNS slow / fast
     - +0.122 / +3.188 ns
     - +0.117 / +3.182 ns
   * - hold WNS slow / fast
     - +0.195 / -0.080 ns
     - +0.241 / +0.050 ns
   * - hold TNS fast
     - -0.725 ns
     - 0
   * - router markers, antennas
     - 0, 0
     - 0, 0

Release-3 ran the chain of 504e02a, without this step: its trees keep the arrival that the tree stage gave them.

Unchecked
---------

- The sign-off has not run on an ECO database (eco-5's ``6_final`` is the first), so its DRC has not judged the 107 Metal1 markers or their repair. The sign-off DRC of route-3 found no error at those cells.
- The ECO ran on the combiner's new netlist in runs eco-6 and release-3; the sign-off judged only release-3's, which has no leg trim.
- During the repairs the new nets had no wire estimate (``[WARNING EST-0027] no estimated parasitics. Using wire load models.``). The extraction after the ECO is the measure.
- Each ``detailed_route`` call repeats pin access over the whole block and sweeps every worker in its INCR passes, so each call costs about 10 min whatever the number of changed nets.

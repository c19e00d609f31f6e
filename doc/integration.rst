Orvieto-BAG integration notes
=============================

Orvieto-BAG is one flat hard block, ``orvieto_bag``, placed once on the chip between the tuner interface on its west side and the demodulator back end on its east side.
The ports and registers are specified in the Orvieto-BAG interface specification, and these notes cover what the chip needs to place, clock, power and test the block.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - the routed block, with the kit SRAMs referenced by name
   * - LEF
     - outline, pins, routing obstructions on Metal1 to Metal5, and the supply pins on TopMetal1
   * - Liberty
     - timing model of the top in func mode, one file per sign-off corner (slow at 1.08 V and 125 C with maximum RC, fast at 1.32 V with minimum RC), each written in a session of its own and without the SDC's driving cell
   * - netlist
     - the final Verilog netlist with scan inserted, for chip simulation and equivalence
   * - SPEF
     - parasitics from the flow's own extraction with the kit's rules and the technology LEF's via resistance, at nominal capacitance, one file; the Liberty views and the flow's timing reports read it at maximum RC for the slow corner (capacitance x1.12) and minimum RC for the fast corner (x0.88), as the sign-off does
   * - SDC
     - one file per mode: func, shift, capture

``make handoff`` writes every view to ``build/handoff`` from the routed database.
Every view is built from the signed-off database, or from the best routed database while the block is not signed off.

Pins and sides
--------------

.. list-table::
   :header-rows: 1

   * - side
     - ports
     - count
     - window (core of about 1,996 x 1,248 um)
   * - west
     - ``tnr_valid``, ``tnr_tag``, ``tnr_i``, ``tnr_q``, ``adc_clk``, ``adc_rst_n``
     - 29
     - y 760 to 1,000
   * - east
     - ``dmd_valid``, ``dmd_i``, ``dmd_q``, ``dmd_pilot``
     - 34
     - y 300 to 1,000
   * - south
     - ``apb_*``, ``apb_clk``, ``apb_rst_n``, ``core_clk``, ``core_rst_n``, ``scan_*``, ``test_*``
     - 109
     - x 950 to 1,250, ``core_clk`` at the middle of the south edge

The windows scale with the core, which is fixed from the first synthesis.
With five equalizer taps the ``dmd_*`` pins move down the east edge, below the seventh macro.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - insertion in func and capture
     - notes
   * - ``core_clk``
     - 8.333 ns
     - at most 2.7 ns to every flop and macro pin, mean about 2.5 ns
     - from the chip tree
   * - ``adc_clk``
     - 8.3325 ns (120 MHz + 100 ppm)
     - at most 2.7 ns, mean about 2.5 ns
     - from the tuner card, asynchronous to ``core_clk``
   * - ``apb_clk``
     - 20 ns
     - no cap
     - asynchronous
   * - ``scan_clk``
     - 40 ns
     - one arrival over all three trees
     - shift mode only

Skew is at most 0.6 ns per domain in every mode.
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

The neighbours' trees are 2.7 ns from the same roots.
The flow pads the leg from ``core_clk`` and ``adc_clk`` to each controller's gate with delay cells until the mean arrival of its tree reaches 2.5 ns at the slow corner (flow/clock_latency.tcl), and leaves the ``apb_clk`` and ``scan_clk`` trees as built.
The external delays above count from our own mean arrival, so the chip sees the remaining difference on top of them.
The figures below are at the slow corner, from the clock table of run release-3 (the signed-off database).

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - our mean arrival
     - difference to 2.7 ns
     - at the chip
   * - ``tnr_*`` inputs
     - ``adc_clk``
     - 2.31 ns
     - 0.39 ns
     - setup from the tuner's flops shorter, hold longer, by the difference
   * - ``dmd_*`` outputs
     - ``core_clk``
     - 2.45 ns
     - 0.25 ns
     - hold at the back end's flops shorter, setup longer, by the difference
   * - ``dmd_pilot`` input
     - ``core_clk``
     - 2.45 ns
     - 0.25 ns
     - setup shorter by the difference
   * - ``apb_*``
     - ``apb_clk``
     - 1.09 ns
     - 1.61 ns
     - no cap on this tree; taken from the 10.4 ns that each way leaves
   * - ``scan_*``, ``test_*``
     - ``scan_clk`` (shift)
     - 2.12 ns
     - 0.58 ns
     - taken from the 24 ns that the 16 ns budgets leave

A tuner word launches at 2.7 ns and is captured at our mean arrival, so the ``tnr_*`` paths have 8.333 + 2.31 - 0.25 - 2.7 - 4.2 = 3.49 ns from pin to flop, against the 3.88 ns that the SDC counts.
The sign-off times the inputs against the SDC's count, which does not hold the 0.39 ns difference; the chip must take it from the tuner side's budget, and the ``tnr_*`` port slack of release-3 was not read out on its own.
On the ``dmd_*`` outputs our data launches 0.25 ns earlier than the back end's clock edge, and the back end's hold check must include it.
The flow's SDC holds the ``dmd_*`` outputs 0.2 ns past the edge that the sign-off SDCs count from, so the block keeps that margin at the fast corner in its own repair.
The ECO that trims the functional legs on the extraction takes the means to 2.56 ns (core) and 2.55 ns (adc), and the differences to 0.14 and 0.15 ns (clock table on the database of run signoff-3b, which no whole make signoff has covered yet).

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

Test
----

``test_mode`` is static, low in functional operation and high for the whole test.
The block has eight scan chains on ``scan_in[7:0]`` and ``scan_out[7:0]``, shifted by ``scan_clk`` at 25 MHz while ``scan_en`` is high.
In test mode the reset synchronizers are bypassed, so the tester drives the reset ports directly.

For at-speed capture the chip test controller lowers ``scan_en`` while ``scan_clk`` is low and then raises one of ``test_trig_core``, ``test_trig_adc`` or ``test_trig_apb``.
That domain's controller gives exactly two full-width pulses of its functional clock, so the functional clocks must run during capture.
The domains are pulsed in turn, one at a time.
``scan_en`` may change only while ``scan_clk`` is low and no capture pulse is pending.

Power
-----

The supply pins VDD and VSS are the TopMetal1 straps, which run north-south across the whole block and join a ring on Metal5 and TopMetal1.
Nothing is drawn on TopMetal2, which is free for the chip.
The chip's TopMetal2 over the block must keep the kit's TM2.bR spacing, like any other TopMetal2 on the die.

The block holds its static IR drop within 3% per rail (36 mV at the typical 1.2 V) at the power of its workload, which we expect at 60 to 110 mW.
That figure treats the block as the one level.
The drops of the levels add, so when the chip shares the budget out between its levels, the block's share is the figure that the chip gives, and the block is checked again against it.

Runs model-4, synth-6 and place-6: the 5-point combiner
=======================================================

The 4-point combiner put the slices 30 MHz apart, while overlapping slices of 28 Msps must lie less than 28 MHz apart (second review, case 1).
We rewrote it for the 24 MHz tuner plan: a 5-point inverse DFT with bin 4 empty and the -36 MHz shift in its twiddles, and four polyphase branches of eight taps of a 31-tap Kaiser prototype (plan, section "Tuner plan and combiner").

Model-4: the tuner plan in the reference model
----------------------------------------------

The datapath case is now built as the tuners would build it: 17 tones of 256 LSB across the carrier, each slice shifted by its centre, cut at +-14 MHz and sampled at 28 Msps, after 200 words of every slice at the four full-scale corners.
``python3 -m pytest model`` measures the output spectrum over the last 2,400 samples (commit c2058e3, 47 tests passed):

.. list-table::
   :header-rows: 1

   * - tone
     - gain (dB)
   * - near a slice centre (-36.20, -11.75, +12.30, +36.35 MHz)
     - +0.48 to +0.50
   * - in an overlap, 10 MHz off one centre (-25.95, -22.40, -2.30, +2.15, +21.65, +26.20 MHz)
     - -3.22 to -2.19
   * - 10 MHz outside an outer centre (-46.10, +45.95 MHz)
     - -3.20, -2.84
   * - at a crossover (-24, 0, +24 MHz)
     - -4.71
   * - 14 MHz outside an outer centre, beyond the carrier (-49.60, +49.85 MHz)
     - -23.95, -27.59
   * - largest other component
     - -21.2 dB re a tone of 0 dB gain (at -23.95 MHz)

The same case with the reference tap moved one frame either way, a delay that the modulation does not count, loses 0.6 to 3.1 dB at every crossover, and the test fails as it should.
The cubic Farrow alone gives -1.06, -2.32 and -4.32 dB at 8, 10 and 12 MHz in a 28 Msps slice, with images at -22.7, -14.3 and -6.9 dBc, so the crossover dip is the resampler's.

The 4-point combiner fails this test.
The model of commit 6dd7c5c, run on the same case, puts every tone at the wrong frequency: the 17 tone bins read 43 to 106 dB below their stated gains, and the largest other component is -6.0 dB.

Synth-6: trial synthesis of the new combiner
--------------------------------------------

Commit 3c4b1aa, the flow's synthesis settings (ABC_AREA, Booth multipliers), three taps.
Logic cells are counted with buffers and ties aside; the per-unit counts come from a hierarchical run of the same settings.

.. list-table::
   :header-rows: 1

   * - unit
     - 4-point combiner
     - 5-point combiner
   * - combiner
     - 13,664
     - 35,625 (3,623 flops)
   * - resampler
     - 15,865
     - 15,865
   * - equalizer
     - 10,656
     - 10,656
   * - rotator
     - 6,095
     - 5,948
   * - pilot_loop
     - 4,889
     - 5,113
   * - regbank
     - 2,027
     - 2,027
   * - nco
     - 1,148
     - 1,148
   * - other units
     - 2,035
     - 2,051
   * - whole design, flat as the flow runs it
     - 53,993
     - 74,684 (8,492 flops)

The combiner costs 1.8 times the plan's estimate of 20,000 cells, the same factor that the first trial synthesis found for the other units.
Cell area without the synthesis buffers is 1,059,662 um2, and 1,182,925 um2 with scan flops.
The outline follows (``tools/outline.py``): core area (1,182,925 + 639,589) / 0.53 = 3,438,706 um2, die 2,400.96 x 1,500.66 um, core 2,360.64 x 1,455.30 um, 19% more core than before.
The rotator and pilot-loop counts move a little with no change to their RTL, which is the mapper's run-to-run spread.

Place-6: placement of the new netlist
-------------------------------------

Run place-6 is ``make place`` in the working checkout at commit c4fd776, with the new outline and the SRAM capture flops moved to their pins after global placement (232 flops).
Start utilization is 53.4% and placed utilization 55.2%; the floorplan and scan check passes 71 of 71.
Setup repair after placement started from -4.506 ns at ``u_combiner.scaled_q`` (the twiddle products, fed by the equalizer's output registers) and ended at -0.059 ns with one endpoint, inside the 0.42 ns allowed before routing.
The same flow went on to global route without overflow (run route-6 and release-3), and every SRAM output of release-3 drives its capture flop with no buffer between, at most 75.6 um from the pin.

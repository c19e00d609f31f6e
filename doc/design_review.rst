Orvieto-BAG design review
=========================

The plan was reviewed against the requirements twice, the combiner of the 24 MHz tuner plan once more on its own, the clock tree plan and power budget of release 1.2 once, and the spare cells of release 1.3 with the STATUS.SAT change of release 1.3.1 once, the register clock gating of release 1.4 once and the pin diode rows once. Every finding was shown with a failing case worked through the plan.
A serious finding breaks a function or a target, and a moderate one overstates a margin or a size.
No requirement was eased.
The results below come from the first full pass: run route-1 (the layout to GDS) and run signoff-1 (the whole sign-off on it, with the bench of commit 01136b9, 18 of 18 bench items passed); runs/ gives the figures.

First review of the plan
------------------------

.. list-table::
   :header-rows: 1

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - R1
     - The delay line sat after the rotator. With ``D_0`` = 10 and ``D_1`` = 70 frames, one rotator frame held slice 0 and slice 1 from instants 60 frames apart, so the phase detector saw noise and the pilot loops never locked.
     - serious
     - align_delay was moved ahead of the rotator, and SIN with the rotator to the middle of the north edge.
     - bench run pilot
     - passes (pilot, bit-exact)
   * - R2
     - ``PILOT_DELAY`` can only delay the strobe, but a frame leaves the rotator L_RO cycles before it reaches the back end. With any delay of 0 or more the detector ran on the frames after the pilots.
     - serious
     - ``dmd_pilot`` leads the pilot frames by PILOT_LEAD cycles. L_RO is 19 cycles with the 5-point combiner (16 before it) and the strobe path one, so ``PILOT_DELAY = PILOT_LEAD - 20`` and the least PILOT_LEAD is 20.
     - bench run pilot
     - passes (pilot, bit-exact)
   * - R3
     - The overflow flag was kept in the core, which cannot see a drop. With write pointer 100 and read pointer 36, the core reads word 36 while tuner_if still sees 36 and drops the next word, and the core never sees a fill of 64.
     - serious
     - Sticky overflow flags live in tuner_if, reach the core as synchronized levels, and are cleared by request and acknowledge.
     - bench run overflow
     - passes
   * - R4
     - A core reset cleared the read pointer from 45 to 0 while the write pointer stayed at 77, so the core read 77 stale words from a region of 64. An asynchronous adc reset also changed several Gray bits at once.
     - serious
     - Either reset flushes both sides. Every domain synchronizes its peers' resets with two flops and holds its pointers and its copies at zero until both sides are out of reset. Pointer synchronizers have three flops, so the reset flag always arrives first.
     - bench reset runs
     - passes (reset_adc, reset_core, reset_apb, reset_all; signoff-1)
   * - R5
     - The APB synchronizer caught the acknowledge at 2 ns and the core reset fell at 3 ns. At 22 ns the bridge ended the read with ``apb_prdata`` 0 and no error, before it saw the core in reset.
     - serious
     - The bridge answers PSLVERR whenever it sees the core in reset, and a read that ends before the flag arrives returns the correct data. The acknowledge synchronizer has three flops, so the flag arrives first. The core takes a request only on a low-to-high change seen after its own reset.
     - bench reset runs (core reset in every apb cycle of a pending read and write)
     - passes (reset_core; signoff-1)
   * - R6
     - In shift mode ``scan_clk`` drove three trees of 2.3, 1.5 and about 0.8 ns. The 1.5 ns spread is over the skew cap, and every chain hop between trees was a hold violation.
     - serious
     - The ``scan_clk`` legs into the shorter trees are padded to one arrival within 0.3 ns, and no chain hops between trees. Skew is taken over every sink behind a controller, and in shift over all three trees, with the controller flops tabulated apart.
     - sign-off timing in shift at both corners, insertion and skew table
     - route-1: the scan_clk legs are padded (one delay cell on adc, two on apb) and the three trees arrive within 0.329 ns at the slow corner in shift (parasitics of signoff-1); chains stay in one tree each. signoff-1: shift setup met; shift hold misses by 0.048 ns at an SRAM data pin, not on a chain
   * - R7
     - Pointer 2 to 3 flips bit 0 and 3 to 4 flips bit 2 one adc cycle later. With 8 ns on bit 0 and 0.6 ns of skew, the core can catch bit 2 alone, which decodes as 5 while 4 words are written.
     - serious
     - ``set_max_delay`` of 5.0 ns on the Gray pointer bits, and at most 8 ns on every other crossing.
     - sign-off timing (max-delay slack) in every mode
     - signoff-1: the 5.0 ns bounds on the Gray pointers met with 4.09 ns to spare (func, slow corner); every max-delay bound met in every mode
   * - R8
     - At R90 the Metal4 supply stripes of EB run east-west, parallel to Metal5, so no Metal5 strap crossed them and EB was left floating.
     - serious
     - At R90 and R270, TopMetal1 straps are placed over each supply band with stacked vias from Metal4.
     - CI supply check, sign-off grid and IR checks
     - CI supply check passes (every Metal4 stripe of every macro supply pin reached); signoff-1: grid, macros and IR checks pass
   * - R9
     - A tap was counted at 1,000 cells, but its two 16x16 multipliers are about 600 cells each without a full-adder cell. The sizing rule could then pick five taps and a seventh macro that the floorplan did not show.
     - moderate
     - The step per tap is measured at trial synthesis, the macro count (six or seven) is settled before the outline, and the place of TAP2 is reserved on the east edge.
     - trial synthesis run record
     - done: EQ_TAPS 3, step 4,062 cells per tap, six macros
   * - R10
     - The DL read was given 0.84 ns of margin. 6.63 ns at 0.19 ns clock slew, x 1.05, and a scan flop setup of 0.31 ns leave about 0.6 ns.
     - moderate
     - The capture flops are placed at the DOUT pins, and the DL clock pins may be clocked up to 0.3 ns early inside the skew cap.
     - placed and routed timing at the slow corner, DL read paths in the run record
     - route-1, routed with the flow's extraction: the DL1 read meets with 0.34 ns (``dl1_word[11]``), and DL0 is not among the ten worst paths; DL1's capture flops are still behind wire buffers, not at the pins

Second review of the plan
-------------------------

.. list-table::
   :header-rows: 1

   * - case
     - failing case
     - severity
     - fix or reason for none
     - covered by
     - result
   * - 1
     - Slices whose edges overlap must have centres less than 28 MHz apart, but the combiner stacks the slices at 30 MHz. A tone in an overlap is present in two slices and leaves the block twice, at two frequencies.
     - serious
     - A 5-point inverse DFT with bin 4 empty for a tuner plan of 24 MHz spacing, with the -36 MHz shift folded into its twiddles, and a 31-tap Nyquist(5) prototype. It was reviewed on its own (third table).
     - model tests of the tuner plan, bench run datapath (spectrum of the RTL output)
     - passes: every tone of the tuner plan leaves once, at its own frequency, within 0.08 dB of its stated gain (bench-6); the 4-point combiner fails the same test on every tone (run model-4)
   * - 2
     - A peer's "in reset" flag was asserted asynchronously, so it changed registers of a domain that kept running between that domain's clock edges, and the running logic could capture a half-cleared state.
     - serious
     - Every reset and every peer flag is synchronized by two flops on assertion and release, so no register changes between clock edges.
     - bench reset runs
     - passes (reset runs)
   * - 3
     - Each slice had its own read position and timing loop. With a tag order other than 0, 1, 2, 3 the fills differ by a word when they are sampled, one slice consumes a frame earlier than another, and the combiner sums samples of different instants.
     - serious
     - One read position is shared by all four slices, with one consume decision per frame and the timing loop on the fill of region 0.
     - bench run tagorder
     - passes (tagorder, bit-exact)
   * - 4
     - An asynchronous reset assertion changed the registers that drive SRAM enable, address and data pins between clock edges, so a macro pin could move inside the setup or hold window of its clock.
     - serious
     - Fixed in the same reset scheme as case 2.
     - bench reset runs, sign-off timing of the macro pins
     - passes (reset runs, and the reset_core sweep of a core reset in every apb cycle of a pending tap write); signoff-1: the macro pins meet setup, and hold misses by up to 0.052 ns at SRAM data pins, which is not specific to reset; signoff-2 (route-2): setup met, hold misses by up to 0.103 ns at SRAM data pins; signoff-3 (route-3): setup and hold met at every corner
   * - 5
     - The trees were aimed at 2.3 ns (core) and 1.5 ns (adc), while the neighbours' trees are 2.7 ns from the same roots. A tuner word launched at 2.7 ns and captured on a 1.5 ns tree has 2.68 ns from pin to flop, not the 3.9 ns that the sign-off counts from the mean arrival.
     - serious
     - Both fast trees are aimed at a mean of 2.5 +- 0.1 ns by delay cells in each functional leg, ahead of the controller's gate, and the SDCs charge the remaining difference to the port budgets at each corner (case R2 below).
     - insertion and skew table, sign-off port timing
     - passes in release-7: mean arrivals at the slow corner in func and capture of 2.546 ns (core, 2.404 to 2.588 ns) and 2.573 ns (adc, 2.479 to 2.612 ns), skew at most 0.185 ns per tree and 0.260 ns over the three trees in shift. Release-4 had 2.559 ns (core, 2.388 to 2.607 ns) and 2.548 ns (adc, 2.444 to 2.592 ns), skew at most 0.220 ns per tree and 0.281 ns over the three trees in shift, from the clock table on the final database. Earlier runs fell short: route-1 had 2.223 and 1.898 ns, route-3 2.250 and 2.012 ns, and release-3, with the legs sized at the tree stage only, 2.446 and 2.310 ns. The ECO now trims the legs on the extraction.

Review of the 5-point combiner
------------------------------

The combiner was rewritten for the 24 MHz tuner plan (second review, case 1) and reviewed once against the requirements, the plan and the interface specification.
The bin and rotation arithmetic, the indexing by ``n mod 5`` and ``n mod 10`` across frames and the throughput were found right.
Model figures come from ``python3 -m pytest model`` at commit c2058e3, and bench figures from run bench-6 (the RTL of commit 3c4b1aa, bench of 867028f).

.. list-table::
   :header-rows: 1

   * - case
     - failing case
     - severity
     - fix or reason for none
     - covered by
     - result
   * - C1
     - The modulation counted output samples from the frame instant, while the content reaches the output ``t`` samples later, so neighbours differed by ``2 pi t / 5``. A 32-tap prototype (``t = 15.5``) gave 36 degrees and -0.56 dB at a crossover, and a 3-tap equalizer centred on tap 1 added 4 samples, 288 degrees and -2.0 dB.
     - serious
     - The prototype has 31 taps with its centre on a tap, and the modulation is indexed by ``k = n - D``, where ``D = 19`` counts the equalizer's reference tap (tap 1) and the prototype's centre. The specification fixes both.
     - model tests of the tuner plan (crossover tones, and the same case with the reference tap moved one frame either way, which must fail); bench run datapath (spectrum of the RTL output)
     - passes: crossovers at -4.71 dB in the model, and -4.69, -4.63 and -4.65 dB in bench-6 (0.3 dB allowed); the reference tap moved one frame either way loses 0.6 to 3.1 dB there and fails
   * - C2
     - A stopband from 16 MHz put the transition from 8 to 16 MHz. A tone at -3 MHz lies at +9 MHz in slice 1 and at -15 MHz in slice 2, outside that slice's content, and left at -0.79 dB.
     - serious
     - The transition lies inside the overlap, 10 to 14 MHz. Eight taps per branch give 22.8 dB of stopband from 14 MHz and a crossover sum between -0.60 and +0.83 dB.
     - model tests of the prototype and of the tuner plan (tones near 10 and 14 MHz off each centre); bench run datapath
     - passes: the overlap tones are within 0.01 dB of the table in bench-6; stopband 22.8 dB
   * - C3
     - The cubic Farrow's images lie in the overlaps: a 10 MHz tone in a 28 Msps slice leaves it at -2.3 dB with an image at 12 MHz at -14.3 dBc, a 12 MHz tone at -4.3 dB with an image at -6.9 dBc.
     - serious
     - None in the design, because the requirements fix a cubic Farrow resampler. The specification states its droop and images near the slice edges and the block's figures that follow (crossover -4.71 dB, every image and alias at least 20 dB below a tone of 0 dB gain), and the prototype is sized to match them.
     - model test of the Farrow at 8, 10 and 12 MHz; bench run datapath
     - stated, and met: largest image or alias -21.21 dB re a tone of 0 dB gain in bench-6, against the limit of -20 dB; the margin is 1.2 dB
   * - C4
     - The plan costed the combiner at 10,000 cells, while a trial-synthesis tap costs about 4,000 cells for two multipliers, so the combiner would be about 40,000 cells and utilization on the present core 71%.
     - serious
     - The output rotation folds into the transform (no multiplier), and the taps have 12-bit coefficients, so the combiner has 16 multipliers of 19 by 12 bits. The planned size and the outline follow the trial synthesis.
     - trial synthesis record (runs), outline check at 53% starting utilization
     - synth-6: the combiner is 35,625 logic cells (1.8 times the estimate) and the block 74,684; the outline was redone for 53% (start utilization 53% in run place-6)
   * - C5
     - Four full-scale slices (32767, 0), (32767, -32767), (-32767, -32767), (-32767, 32767) give a transform component of 165,594, above the 18-bit limit of 131,071.
     - minor
     - ``v`` is kept at 19 bits (largest component of any input 174,120).
     - model test at the full-scale corners (the example gives -163,989 with the project's twiddles); bench run datapath, whose case opens with 200 words of every slice at those corners
     - passes: the model test, and bench-6 datapath bit-exact over the full-scale stretch (0 of 4,800 samples differ)


Review of release 1.0
---------------------

Release 1.0 (commit 10fc372, run release-4) was read once more as the chip's integrators would read it.
Results come from run release-7, the signed-off build of release 1.1, and from run ctrl-2, the controller simulation on its netlist.

.. list-table::
   :header-rows: 1

   * - case
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - R1
     - The shift SDC left ``scan_en`` free. The sign-off's crossings check takes a free scan enable as 0, and at 0 every clock mux selects its stopped functional clock, so no clock reached a register and the check stopped in shift mode.
     - serious
     - The shift SDC holds ``scan_en`` at 1, as it is for the whole shift. The ``scan_en`` tree is timed instead by ``make check-scan-enable`` against the next ``scan_clk`` edge and the first capture pulse, and every exception of the shift SDC still covers paths in shift.
     - sign-off crossings and exceptions checks; ``make check-scan-enable`` and its bad case
     - passes in release-7: crossings 12 of 12, with func and capture listed and shift reported as only shifting the chains; every exception of the shift SDC covers paths in shift (run cons-1); ``make check-scan-enable`` passes at both corners (worst SCE setup 5.969 ns at slow with the change at 30 ns, selects moving 2.7 to 3.7 ns after the port) and its bad case fails at four items
   * - R2
     - The port budgets counted from our mean arrival (2.55 ns at the slow corner), while the neighbours clock their flops at 2.7 ns, so 0.15 ns of ``tnr_*`` setup, 0.14 ns of ``dmd_pilot`` setup and 0.14 ns of ``dmd_*`` output hold were left to the chip.
     - moderate
     - The SDCs of func and capture charge the difference at each corner, computed from the tree's own mean against the neighbours' 2.7, 1.72 and 1.17 ns (slow, typical, fast). The flow charges 0.2 ns.
     - sign-off port timing
     - passes in release-7: charges of 0.136 and 0.154 ns at slow, 0.079 and 0.058 ns at fast (``tnr_*``, ``dmd_*``), with worst slacks of 2.247 ns (``tnr_*`` setup), 3.006 ns (``dmd_pilot`` setup) and 0.302 ns (``dmd_*`` output hold, fast) under them (run ports-2); setup WNS +0.107 ns and hold WNS +0.012 ns over every mode and corner
   * - R3
     - The worst data slew was 2.492 ns against Liberty's 2.507 ns, in the widest step of the library's tables, and the SDCs set no limit of their own. 664 pins were over 1.0 ns.
     - moderate
     - ``set_max_transition 1.0`` in every mode and in the flow's SDC, so that the flow's repair and the ECO buffer or resize the weak drivers of long nets.
     - sign-off electrical check
     - passes in release-7: 0 pins over 1.0 ns in every mode and corner, worst data slew 0.925 ns at the slow corner (``u_ebuf_rd.rd_data[7]`` SCD); one SRAM address pin at 0.5953 ns against its own 0.5952 ns, left by release-5's ECO behind a hold delay cell, now gets a buffer in the ECO
   * - R4
     - The controller simulation ran at the typical corner only, with triggers at a few fixed instants, while a runt comes from delays.
     - moderate
     - The simulation runs at the typical, slow and fast corners with the final database's delays, and sweeps each trigger across one period of its clock in steps of at most 0.1 ns, the instant at which the select switches included.
     - ``make sim-clock-ctrl`` and its bad case at the slow corner
     - passes in run ctrl-2 on release-7's netlist: 380 triggers swept at each of the typical, slow and fast corners, 380 full pairs each, no runt, miss or overlap; the bad case fails as expected at the slow corner. The first run at the slow corner (release-7, bench of commit 20ae8b6) failed its retrigger case, which placed the trigger by the port clock while the root lags it by 4.2 ns, and the bench was fixed


Review of the clock tree plan and the power budget
--------------------------------------------------

Release 1.2 changed the plan's clock tree (``sg13g2_buf_8`` root and trunk, ``sg13g2_buf_2`` leaves, in place of ``sg13g2_buf_16`` throughout) and added a power budget by group.
The changed sections were read once by a reader who had only the requirements and those sections, checked against the kit's Liberty.
Results come from run release-8, the clean build of release 1.2, from run ports-3 on its database, and from runs power-steady-1 and power-steady-2 on the databases of release 1.1 and 1.2.

.. list-table::
   :header-rows: 1

   * - case
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - T1
     - The macro row (4 mW) was far below the kit's energy per access. A read of a 256x32 macro takes 26.0 pJ, so the tap and sine reads alone, in every cycle, take 3 x 26.0 pJ x 120 MHz = 9.4 mW, and the elastic buffer and the delay lines at their data rates bring the group to about 25 mW.
     - serious
     - The sign-off's power averages over the whole workload run, which gives steady output only for its last 34 us. The budget gives both figures, and the steady one is measured with the sign-off's power check in that window.
     - run power-steady-1 (release 1.1) and power-steady-2 (release 1.2): ``signoff run --only power`` with the activity counted from 74,100 to 108,500 ns
     - release 1.1 in steady output: 165.8 mW, of which macros 20.95 mW, against 120.4 mW over the whole run. Release 1.2: 138.4 mW in steady output, macros 20.95 mW, against 92.9 mW over the whole run. The steady figure is over the 110 mW that the plan holds for the whole run, and the README lists it as open
   * - T2
     - The register row took 45 fJ a cycle for each flop, while the clock pin of ``sg13g2_sdfrbpq_1`` has 19 to 22 fJ a cycle in its own table.
     - moderate
     - The row now says that 45 fJ is the sign-off's measured figure on release 1.1 and where the clock pin's share ends.
     - sign-off power by group
     - release-8: registers 47.6 mW over the whole run and 57.6 mW in steady output, against the budget's 48 and 58 mW
   * - T3
     - With the functional leg down to at most one small cell, the controller flops ahead of each gate would arrive about 2 ns before the rest of their domain.
     - moderate
     - Since release 1.4 the tree builder takes no insertion delays and does not balance that branch. The leg cells sit at the input of each port's root cell, ahead of the controller's flops and its gate alike (plan, "Timing budgets"), so the flops that drive the gate's enable move with the gate's clock pin; they exchange data only among themselves and with the gate and are tabulated apart.
     - the clock table's controller rows; the clock-gating check at each controller's gate (``make controller-gate-paths``); the clock controller simulation with its enable cone timed
     - lay-2: the controller flops arrive at 0.579 ns (core), 1.475 ns (adc) and 0.270 ns (apb) at the slow corner, against their gates' clock pins on the same branch; clock-gating hold at the gates in capture +0.391, +0.512 and +0.235 ns at the fast corner (gate-paths-2); the simulation passes at the typical, slow and fast corners
   * - T4
     - The leaf slew was derived at the typical corner only, while the requirements have the tree built to meet its limit at the slow corner. ``sg13g2_buf_2`` gives 129 ps at 36 fF at the slow corner.
     - minor
     - The plan gives the slow-corner figure, and the design's 1.0 ns limit holds at every pin at every corner, clock pins included.
     - sign-off electrical check at every corner; clock-pin slew figure
     - release-8: 0 pins over 1.0 ns at every corner and mode, worst data slew 0.971 ns at slow; clock-pin slew 119.7 ps at typical
   * - T5
     - The adc tree was said to lie along the south edge, while the floorplan puts tuner_if between the west pins and EB.
     - minor
     - The table gives the placed spread. The placed tuner_if flops lie along the south edge (x 263 to 1,379 um, y 45 to 321 um), not at the west pins as the floorplan section says. This was listed as open in the README until release 1.3 (doc/release_notes.rst, section "Release 1.3").
     - sign-off port timing on ``tnr_*``; placed spread of the tuner_if flops
     - release-8: ``tnr_*`` setup slack 1.981 ns at slow and hold slack 0.027 ns at fast (run ports-3 on the same database). Release 1.3 holds tuner_if in a placement region by the pins: release-10 places its flops at x 85 to 220 um, y 359 to 968 um, with ``tnr_*`` setup 2.026 ns and hold 0.106 ns (run ports-5)
   * - T6
     - The IR drop limit was taken as 3% of 1.2 V (36 mV), while the requirements list it among the slow-corner targets (3% of 1.08 V is 32.4 mV).
     - minor
     - None needed: the measured drop is about 0.1% of the supply, far inside either figure. The sign-off's IR check runs at the typical corner.
     - sign-off ir check
     - release-8: 0.081% of the supply (0.97 mV) at the typical corner

Review of the spare cells and STATUS.SAT
----------------------------------------

Release 1.3 adds spare cells to the base layers (plan, section "Spare cells") and places tuner_if in a region by the tuner pins, and release 1.3.1 is to add ``STATUS.SAT`` as a change in the metal alone.
The changed sections and the new field were read once, before the runs, by a reader who had only the requirements and those sections, checked against the kit's Liberty and LEF.
Results come from run release-10, the build of release 1.3 at commit 81c7c0d, from run satpatch-1, the dry run of the patch on release 1.2's netlist, from runs metal-1, so131-1 and checks131-1, a trial of release 1.3.1's metal-only stage and its sign-off on release-10's layout, and from run release-12, the build and sign-off of release 1.3.1 at commit 0ae4b8e.

.. list-table::
   :header-rows: 1

   * - case
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - S1
     - The planned STATUS.SAT change needs two 5-bit all-equal checks at the combiner. With xnor2 for range checks that is 8 xnor2, and with one a group the eight nearest groups lie 124 to 547 um from the sum registers, where an xnor2 drives 69 to 96 fF and gives 0.91 to 1.25 ns of transition.
     - serious
     - A group holds two xnor2. The patch is cut at every net of the routed design that already carries the same function, and the combiner's clamp already computes whether each component is in range, so those two nets are taken as they are and the range checks need no new gates.
     - the ECO of release 1.3.1 (patch gates by group, slew of every patch net)
     - satpatch-1, the dry run on release 1.2's routed netlist (the RTL of release 1.3's base): the patch is 10 cells (3 ``sg13g2_inv_1``, 3 ``sg13g2_nand2_1``, 1 ``sg13g2_nor2_1``, 1 ``sg13g2_a21oi_1``, 2 ``sg13g2_o21ai_1``) and two flops, and each range check is the AND of two nets that the clamp already has, so no xnor2 is needed; metal-1, the trial of the metal-only stage on release-10's layout: the 10 gates and two flops on 17 spares of 9 groups, with three ``sg13g2_buf_4`` on the nets past the reach, and the worst slew on a changed net 0.760 ns (``_055799_``, five loads) against 1.0 ns; release-12, release 1.3.1: the 10 gates and two flops on 18 spares of 8 groups, five ``sg13g2_buf_4`` on nets past the reach, worst slew on a changed net 0.667 ns (``spare_c09r2_q``, flow extraction) against 1.0 ns, and the sign-off's electrical check passes (28 of 28)
   * - S2
     - The drive figures were too high for three cells: at 0.8 ns of transition ``sg13g2_o21ai_1`` drives 51 fF (45 fF behind a slow input), ``sg13g2_xnor2_1`` 60 fF and ``sg13g2_nand2_1`` 87 fF, so the 340 um bound was too loose, and a dropped grid point left neighbouring groups 416 to 429 um apart.
     - moderate
     - The pitch is bound by the weakest cell behind a slow input, 243 um. A grid point inside a macro keep-out moves to the nearest spot outside it instead of being dropped.
     - the placed grid (``flow/spare_cells.tcl`` log) and ``make check-spares``
     - release-10: 54 groups on a grid of 214.6 by 242.6 um, 21 points moved out of a macro keep-out and 12 dropped (1 by a controller, 4 in empty areas, 7 within half a pitch of another group); ``make check-spares`` passes on its final database
   * - S3
     - The latency of SAT was bounded ("by the second core cycle"), so a clearing write one cycle after a saturated sample could leave the flag 0 in one correct design and 1 in another.
     - moderate
     - The specification gives the exact latency, one core cycle, and the outcome of a clearing write in that cycle.
     - bench, STATUS.SAT checks (run regs sweeps a read and a clear across a saturated burst)
     - in the RTL of release 1.3.1; the bench passes on it (18 of 18 items) and fails on release 1.3's in six runs; so131-1: bench 18 of 18 and gatesim 24 of 24 on the trial layout; release-12: bench 18 of 18 and gatesim 24 of 24
   * - S4
     - A combiner flag that holds its value like the output registers could stay 1 after the last saturated sample before ``RUN`` falls and defeat every clear.
     - moderate
     - The combiner's flag is loaded in every cycle with the valid term of ``dmd_valid`` and reset with the core domain, so it is a one-cycle pulse.
     - bench, STATUS.SAT checks; mutants of the new logic
     - in the RTL of release 1.3.1: mutants 30 of 30 and 20 of 20 caught in satpatch-1, the two drawn in the SAT logic among them; so131-1: the sign-off's mutants check passes (96.7% of all, 95.0% in control logic); release-12: the same (100% and 100% with the project's extra cases, 96.7% and 95.0% by the design's own bench alone)
   * - S5
     - Spare flops keep their own names, so a check that paired registers by name would leave the two used flops unpaired.
     - moderate
     - None in the design: the sign-off's equivalence check pairs renamed registers. If it does not, the change renames the two instances, which changes no layer.
     - sign-off equiv and rtl on the ECO netlist
     - so131-1, the sign-off of the trial metal-1: equiv and rtl pass, each pairing the two used spare flops with ``u_combiner.dmd_sat`` and ``u_regbank.sat``; release-12: equiv and rtl 6 of 6 each
   * - S6
     - No group fell inside the tuner_if region, so a change there would reach a group at a pitch or more.
     - moderate
     - A placement region without a group gets one at the middle of its largest box.
     - the placed grid
     - release-10: group c00r1 lies inside the region's strip by EB, with an adc flop, and the adc domain has four groups
   * - S7
     - ``repair_antennas`` inserts diode cells, which would change the base layers.
     - minor
     - Each group holds an unconnected ``sg13g2_antennanp`` that a metal change can connect, and the router's own layer changes are tried first.
     - the ECO of release 1.3.1 (antenna check, sign-off frozen)
     - release-10: 54 open diodes in the base; metal-1: two spare diodes mended the two nets that broke the rule (one the base's own), 0 antenna violations, and so131-1's frozen check passes with no exception (base_layers 0 changes); the diode 188 um from its SRAM pin raised that pin's slew from 0.618 to 0.858 ns, see S12; release-12: the base has 0 antenna violations, one patch net (``spare_c09r2_q``) took group c07r1's diode 37.6 um away, 0 antenna violations after one more route, and ``frozen`` passes with no exception
   * - S8
     - ``make check-spares`` would fail on the changed database, where using a spare is the point.
     - minor
     - The change writes the list of spares that it used, and the check holds those only to their cell and place.
     - ``make check-spares`` on the ECO database
     - checks131-1: ``make check-spares`` on metal-1's database passes, 864 spares found, 17 used and held to their places in the base; release-12: passes, 864 found, 18 used
   * - S9
     - A weak gate at 62 fF takes 0.70 ns, not 0.6 ns, and 0.95 to 1.10 ns behind a slow input, so four gates take 4.0 to 4.4 ns.
     - minor
     - The plan gives those figures and budgets from the clock: about 5.5 ns from a register, inside 8.08 ns.
     - sign-off timing of the ECO database
     - metal-1 on the flow's extraction: the new paths meet setup by 0.65 ns at the slow corner and hold by 0.29 ns at the fast corner; so131-1: the block's only setup miss is release-10's own (DL0 ``B_ADDR[6]``, not on the patch); release-12: slack 54 of 54, block setup +0.065 ns and hold +0.052 ns, and the new paths meet setup by 1.324 ns at the slow corner and hold by 0.291 ns at the fast corner in every mode (newpaths-3)
   * - S10
     - The count did not follow from the pitch: the 11 by 7 grid had 77 points, of which about 58 survive the keep-outs.
     - minor
     - The plan derives the pitch from the aim over the standard-cell area and gives the count as the grid's outcome.
     - the placed grid
     - release-10: 54 groups, 864 cells (1.16% of the logic cells)
   * - S11
     - ``STATUS`` is listed with a reset value of 0, while bit 9 (``ADC_RESET``) reads 1 right after the resets, while the core still sees the adc domain in reset through its synchronizer.
     - minor
     - The register map gives bit 9's value after reset: 1 until the core sees the adc domain out of reset.
     - bench run reset_all (reads ``STATUS`` after the resets)
     - specification fixed; the bench's reading of bit 9 after reset was not checked against it
   * - S12
     - A patch that taps a net which already has 8 loads breaks Liberty's fanout limit, and no buffer may be added.
     - minor
     - A busy net is tapped behind the group's ``sg13g2_buf_4``. The plan says so.
     - sign-off electrical check on the ECO database
     - so131-1: fanout and capacitance pass; the one slew miss is at EB ``A_DIN[21]``, release-10's own net, made worse by the far spare diode (0.858 ns against 0.5952 ns); release-12: electrical 28 of 28, worst SRAM pin slew 0.553 ns at EB ``B_CLK``

Review of register clock gating
-------------------------------

The plan's section "Register clock gating" of release 1.4, with its clock tree, test, reset and power text, was reviewed by one reader who had only the requirements, the changed sections, the gate's wrapper and the kit's Liberty and models.
The reader checked the bank and flop counts (46 gates, 2,643 flops), the gate's own cost, setup and hold at the gates' enables, capture with its two pulses, shift and the moves between shift and capture, the tie of SCE in the RTL against its connection in layout, the gates that open in reset, the configuration copies on ``config_load`` and the spare flops, and found them sound.

.. list-table::
   :header-rows: 1

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - G1
     - ``sg13g2_slgcp_1`` has drive 1 and reaches 150 ps of output slew at 21 fF at the slow corner and 35 fF at the typical one. A gate that drives the leaf buffers of a bank of 32 flops itself sees 29 to 35 fF, 195 to 232 ps at the slow corner.
     - serious
     - Each gate drives one or two roots placed next to it, the roots drive the leaves, or two branch buffers where the leaves spread over more than 900 um, and every root, branch, leaf and tap is sized for the slew at its loads, in the tree stage on the placement estimate and again in the ECO on the extraction (``flow/gate_tree.tcl``, ``flow/gate_tap.tcl``, ``flow/eco.tcl``).
     - the clock table's slew at every tree pin at the typical corner
     - met on the layout of the present RTL (pin-2): every pin of the trees reads at most 0.1455 ns at the typical corner, every register and macro clock pin at most 0.1183 ns
   * - G2
     - A single root over more than 8 leaves breaks the fanout limit of 8: the combiner's banks of 95 flops need 12 leaves, and the tree builder's own subtrees split such nets again.
     - moderate
     - Banks of more than 64 flops get two roots on the gate, each over at most 8 leaves.
     - sign-off fanout check on clock nets
     - cts-gates-9: every gated net has at most 8 loads (flow/gate_tree.tcl); the sign-off's electrical check on the trial decides
   * - G3
     - The saving of 45 fJ a flop and cycle is the average of release 1.1's flops, data included. The flop's clock tables alone give 21.5 fJ with D and Q steady, which would save about 7.8 mW, not 13.7 mW, and leave the steady output near 131 mW.
     - serious
     - None in the design. The sign-off charges a flop that holds 5.1 uW, 42 fJ a cycle (606 quiet flops in run regclass-1), because its power model adds the unconditional and the state tables of the clock pin, and the limit is judged on the sign-off's figure. The plan derives the saving from that figure and names it as an estimate.
     - the sign-off's power check in steady output
     - partly shown: the trial saves 7.7 mW at the flops against 10.9 mW estimated, because the gated flops' D inputs now move while their gates are closed (the combiner's history 2.50 uW a flop, not 1.3), and the steady output was 130.95 mW in trial-1.4-1; the layout of the present RTL takes 127.87 mW (pin-2), inside the limit
   * - G4
     - The power budget still said that every register is clocked in every cycle and counted 8,492 flops.
     - minor
     - The budget was rewritten by group for steady output, with the gated flops, the gates and one flop count.
     - the plan, section "Power budget"
     - fixed
   * - G5
     - The core never sees ``apb_rst_n``. An APB reset 40 ns after the bridge raises a write can clear the request fields while the core's command bank captures them, so the core may execute a mixed command. This predates the gating.
     - moderate
     - None in this release, which holds release 1.3.1's function. The fix (request fields without reset, or an "APB in reset" flag that blocks the take) changes the interface specification and needs its own test.
     - none yet
     - open, listed in the README

Review of the pin diode rows
----------------------------

The floorplan gained rows of antenna diodes inside the SRAM halos, after the antenna count on the GDS of run lay-3, with each diode and drain counted only from the layer that joins it, found two SRAM address nets over the kit's ratio of 200 (run record "Pin diodes").
The change (plan, section "Floorplan"; ``flow/tapcell.tcl``, ``flow/pin_diodes.tcl``, the ECO's diode step and ``tools/antenna_gds.py``) was read once by a reader who had only the requirements, the plan and the change, and who worked the cases below on the floorplan database of commit 4ec9010 and on small generated layouts.

.. list-table::
   :header-rows: 1

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - P1
     - The band rows took their orientation from the block's first row, which the EB band had already deleted. 92 of EB's 185 rows and 7 of the 15 north and south band rows were R180 beside MX rows, and since EB's rows run on to x 2380.8, every cell in half the rows from y 26 to 722 was placed R180. Read again in another session, the freed row gave R90.
     - serious
     - The first row's origin and orientation are kept as values before any row is replaced, and the floorplan stops when the rows at one height differ in orientation or break the alternation from the core's first row.
     - the floorplan stage's own orientation check
     - fixed in b2d9c9e; the floorplan of run pin-1 passes the check
   * - P2
     - The strict copy of the antenna deck sets a layer's ratio to zero once a diode joins, so it keeps no limit for a gate with a diode. A gate of 0.13 um2 with a diode on Metal1 and 3,000 um2 of Metal3 (ratio about 23,000) passed it, while the kit's deck fails it against 20,000 (Ant.e).
     - moderate
     - The check runs the kit's deck beside the strict copy and fails on either.
     - ``make check-antenna-gds-bad`` (that gate is in the bad case)
     - fixed in 9f398d6; the bad case fails with 4 faults as expected
   * - P3
     - The note that a diode this close joins its pin on Metal2 did not hold for about a third of the pins: the diodes went to the nearest free site by distance, and 104 of DL0's 312 stood more than one Metal2 track off their pin's x. At SIN ``A_ADDR[7]`` the diode sits four tracks off and joins on Metal3, so a route to the driver that leaves on Metal2 for more than 138 um would break the ratio at Metal2. About 10 pins per macro lie under a strap, whose via stacks on the band's rails block a straight Metal2 drop. EB's diodes all stand east of their pins and are reached sideways.
     - moderate
     - An offset along the pin edge costs ten times one across it, and the pins on signal nets choose before the tied ones: 1,469 of the 1,473 diodes along the north and south edges stand within one track of their pin on the same floorplan. The pins under a strap and EB's pins keep the router's choice, and the plan says so.
     - ``make check-antenna-gds`` on the final GDS
     - run pin-2: no fault in the strict count or the kit's deck; pin-1 had one net at 200.8, a flop's D pin away from the macros, which the ECO's antenna margin step now covers

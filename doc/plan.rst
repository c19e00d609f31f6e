Orvieto-BAG plan
================

Overview
--------

Orvieto-BAG rebuilds one wide carrier from four tuner slices.
The tuner card sends four complex slices of 28 Msps, interleaved on one word stream of 112 Mwords/s on ``adc_clk``.
The block puts every slice on the core sample grid of 30 Msps, aligns the slices in time, removes their residual frequency and phase offset, equalizes the group delay of each slice, and synthesizes one complex carrier of 120 Msps for the demodulator back end.
Control is APB3 on ``apb_clk``.

The core datapath is time-shared over a frame of four core cycles.
Slot ``s`` of every frame carries slice ``s``, so every unit handles one slice-sample per cycle and the combiner sends four output samples per frame, one in every core cycle.

The block is one flat level, ``orvieto_bag``, with six kit SRAMs (seven with five equalizer taps).
The planned size is 74,700 logic cells at three taps, measured by the synthesis of the 5-point combiner (see "Sizing"), against the first estimate of about 32,000. Even at that size a hierarchy would only add abstracts and budgets, so we have no partitions.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - function
     - macros
     - multipliers per cycle
     - cells (estimate)
   * - tuner_if
     - adc
     - port registers, a count of instants, a write pointer and a sticky overflow flag per slice, the start of a run on one instant, buffer port A
     - EB (A)
     - 0
     - 400
   * - ebuf_rd
     - core
     - read pointers, fill levels and underflow events per slice, the datapath's run state
     - EB (B)
     - 0
     - 600
   * - resampler
     - core
     - shared read position and timing loop, cubic Farrow per slot, four-sample history per slice
     - none
     - 6
     - 6,700
   * - align_delay
     - core
     - delay line of 256 frames per slice, delay ``D_s`` per slice
     - DL0, DL1
     - 0
     - 600
   * - nco
     - core
     - 32-bit phase per slice, phase plus step plus correction in one cycle
     - none
     - 0
     - 700
   * - rotator
     - core
     - quarter-wave table fold and unfold, complex multiply, rounding
     - SIN
     - 4
     - 2,800
   * - pilot_loop
     - core
     - strobe register and delay, phase detector on pilot frames, PI filters of slices 1 to 3
     - none
     - 2
     - 1,500
   * - equalizer
     - core
     - ``EQ_TAPS`` real taps per slice on I and Q, one tap set per slice
     - TAP0, TAP1 (TAP2)
     - 2 x ``EQ_TAPS``
     - 8,000
   * - combiner
     - core
     - 5-point inverse DFT per frame (bin 4 empty, the -36 MHz shift folded into its twiddles), four polyphase branches of eight fixed taps over the last eight frames, one output sample per cycle
     - none
     - 16 (19 x 12 bits), plus constant twiddles
     - 20,000
   * - regbank
     - core
     - control and status registers, sine-table and tap-memory access
     - SIN, TAP (B)
     - 0
     - 2,000
   * - apb_bridge
     - apb
     - APB3 slave, four-phase handshake to the core
     - none
     - 0
     - 300
   * - clock_ctrl (3), reset_sync
     - own
     - test clocking, reset and peer-flag synchronizers
     - none
     - 0
     - 150

The estimates in this table add up to about 28,000 cells before scan and repair buffers, against about 32,000 in the requirements.
They were low by about a factor of two: the first synthesis measured about 61,000 logic cells at three taps, and with the 5-point combiner the design has 74,684 (see "Sizing").

Pipeline rules:

- A 12x16 multiply fills most of a period at the slow corner, so every multiplier has a stage of its own and its sum goes into the next stage.
- Every SRAM output is registered by a flop at its pin with no logic in front of it. An address presented in cycle ``c`` gives usable data in cycle ``c + 2``.
- The delay line comes before the rotator, so every rotator frame holds one instant of all four slices and the phase detector compares like with like.
- The four slices share one read position, with one consume decision per frame and the timing loop on the fill of region 0, and every region begins on the same instant (below). The slices therefore stay aligned by instant whatever the tag order on the tuner stream.
- The pilot phase loop is exactly 8 core cycles from a rotator output to the rotator output that carries its correction, inside the required 10. Four stages run from the rotator output to the NCO (multiply, error, loop filter, NCO add) and four back (table read with the fold ahead of the address pins, table output register, multiply, unfold and rounding). The loop gains are designed for this latency and for the one-cycle NCO add.
- The rotator-to-output latency L_RO is 19 core cycles and the strobe path is one register, so ``PILOT_DELAY = PILOT_LEAD - 20`` and the least PILOT_LEAD is 20 cycles.
- tuner_if writes words only while it sees the core run (``run_sent`` from ebuf_rd, synchronized). While the core is stopped its read pointers follow the synchronized write pointers one word per core cycle, so the regions empty after a stop, and a stopped core never overflows the buffer.
- A set of ``CTRL.RUN`` reaches the datapath as ``run_go`` from ebuf_rd, which every unit registers in place of ``RUN``. A clear acts at once. A set waits until the last run has ended in both domains: tuner_if's ``active`` (a run's words may still be written) is seen low after its three synchronizer flops and two more, so that the copies of the write pointers hold its last words; every region is empty; and the core has been stopped for 15 cycles, which covers the round trip of a stop through both synchronizers however short the stop. Every run therefore starts from an empty buffer.
- tuner_if counts each slice's words from the adc reset (8 bits per slice, on through core resets and stops). By the rule of the tuner stream (interface specification, "Tuner stream") the count is the instant of the slice's next word. When tuner_if sees a run, it notes the earliest instant of which no slice's word has arrived and keeps in each slice only the words of that instant and later ones; a slice's count is compared with it (signed, slices fewer than 128 instants apart) only until its first word is kept. Every region therefore begins on one instant, at each start, at the refill after an adc reset and after a core reset.

Tuner plan and combiner
-----------------------

The tuners centre slice ``s`` at ``(s - 1.5) x 24`` MHz, and each slice carries content to +-14 MHz of its centre (interface specification, section "Tuner plan").
Slices of 28 Msps that overlap must lie less than 28 MHz apart, and a spacing of 24 MHz is one fifth of the output rate, so the synthesis is a 5-point inverse DFT with bin 4 empty.
Bin ``s`` of that transform lies at ``s x 24`` MHz, and a shift of -36 MHz moves it to ``(s - 1.5) x 24`` MHz.
The shift needs no multiplier: ``exp(j pi (2 s - 3)(r + 5) / 5) = -exp(j pi (2 s - 3) r / 5)``, so the modulation is a bin index ``k mod 5`` and a sign that changes every five samples.

We index the modulation by ``k = n - D``, where ``D`` counts every output sample from the rotator output, where the pilot loops align the slices, to the centre of the prototype.
A delay of ``t`` samples that the modulation does not count turns neighbouring slices ``2 pi t / 5`` apart, so ``D`` must be exact.
It holds the equalizer's reference tap (tap 1, one frame of four samples) and the prototype's centre (15 samples), so ``D = 19``.

The prototype is real, of odd length 31 with its centre on a tap, and a Nyquist(5) filter, so the responses of neighbouring slices add to a flat gain wherever both carry content.
Its transition must lie inside the overlap (10 to 14 MHz, -6 dB at 12 MHz), because a slice has no content beyond 14 MHz for its neighbour to complement.
Eight taps per branch with a Kaiser window (beta 0.5) give 22.8 dB of stopband from 14 MHz, which also takes the images of the 30 Msps slices from 16 MHz on.
A longer prototype buys little, because near the slice edges the cubic Farrow resampler's own images are only 7 to 14 dB down.
We scale the taps by 2048, so the largest is 1638 and 12-bit coefficients hold them.

Figures of the chain, measured in the reference model (``model/test_model.py``, tuner-built slices, 2,400-sample windows):

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cubic Farrow in a 28 Msps slice: gain at 8, 10, 12, 14 MHz
     - -1.06, -2.32, -4.32, -7.22 dB
   * - cubic Farrow: largest image for a tone at 8, 10, 12 MHz
     - -22.7 dBc (at 10 MHz), -14.3 dBc (at 12 MHz), -6.9 dBc (at 14 MHz)
   * - prototype alone: crossover sum of two slices, 0 to 12 MHz off a centre
     - -0.60 to +0.83 dB (-0.24 dB at 12 MHz)
   * - prototype stopband from 14 MHz
     - 22.8 dB
   * - block: tone near a slice centre
     - +0.49 to +0.50 dB
   * - block: tone in an overlap, 10 MHz off one centre and 14 off the other
     - -3.22 to -2.19 dB
   * - block: tone at a crossover (-24, 0, +24 MHz)
     - -4.71 dB
   * - block: largest image or alias, tones from -46 to +46 MHz
     - -21.2 dB below a tone of 0 dB gain

The dip at the crossovers is the Farrow's droop and not the prototype's.
The requirements fix a cubic Farrow resampler, so the specification states these figures and the test holds the design to them.

The transform needs ``v`` of 19 bits: four full-scale slices reach ``4 x 32767 x 1.25`` on one component (for example ``z = (32767, 0), (32767, -32767), (-32767, -32767), (-32767, 32767)`` gives ``vQ[1] = -163,989``), above the 18-bit limit of 131,071, and no input exceeds 174,120.
Per cycle the combiner makes eight real-by-complex products, 16 multipliers of 19 by 12 bits whose coefficient the branch chooses from four constants.
The transform runs once per frame with constant twiddles, spread over the frame's four cycles as the slices arrive.
The combiner holds eight frames of five complex words of ``v`` (1,520 flops).

Latency: the equalizer holds slice 0 of frame ``g`` 9 cycles after the rotator output and slice 3 three cycles later.
The combiner then takes seven stages to the first output sample of the frame: the twiddle products of slice 3, the last accumulation, the write into the history, the bin select, the multipliers, the sum with its rounding, and the output register.
That makes L_RO 19 cycles, three more than the 4-point combiner, and the least PILOT_LEAD 20 cycles.
The pilot phase loop ends at the rotator and is not affected.

Datapath arithmetic
-------------------

This section fixes every width, rounding and order of the datapath, so that the RTL and the reference model agree bit for bit.
``>>>`` is an arithmetic shift right (rounding toward minus infinity), ``sat16`` clamps to -32768 .. 32767, and products are exact.
Index ``g`` counts the frames processed since ``CTRL.RUN`` rose, from 0, and ``s`` is the slice.
Slot ``s`` of every frame carries slice ``s``.

Elastic buffer word
~~~~~~~~~~~~~~~~~~~

A tuner word is stored as ``{8'b0, I[11:0], Q[11:0]}``.
The region of slice ``s`` occupies buffer words ``64 s`` to ``64 s + 63``, addressed by ``{s, pointer[5:0]}``.
Pointers are 7 bits, the fill is ``write pointer - read pointer`` (mod 128), and a region is full at 64.

Read position and timing loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The four slices are sampled together, so they share one read position.
Its fraction ``p`` is 24 bits; ``p`` is 0 before frame 0, and frame 0 adds ``rate[0]``, with the history of every slice zero.
In every frame, at slot 0::

    sum        = p + rate[g]                  (25 bits)
    consume[g] = sum[24]
    p          = sum[23:0]
    mu[g]      = p[23:8]                      (unsigned, 16 bits)

When ``consume[g]`` is 1, every slice in its own slot of frame ``g`` shifts one new word into its history ``h0 .. h3`` (``h3`` newest).
An empty region shifts in its newest sample again (and sets ``UDF``), and so does every region while the core refills after a flush.

With ``CTRL.TLOOP_EN`` at 0, ``rate[g] = RATE_NOM``.
With it at 1, the loop steers on the fill of region 0, sampled at slot 0 of frame ``g - 1``, before that slot's read, as a signed error ``e = fill - 32``::

    acc       = acc + (e <<< KI)              (24 bits, wrapping)
    rate[g]   = RATE_NOM + (e <<< KP) + acc   (24 bits, wrapping)

The loop is held (``acc`` and ``rate`` unchanged) while the core refills after a flush or sees the adc domain in reset.
The loop is also held in frame 0 and in the first frame after a refill.
Its settling and the accuracy of ``RATE`` are not specified: software chooses ``KP`` and ``KI`` for its card.
A rate error ``e`` moves the two copies of each overlap's content 24 MHz x ``e`` apart at the output (derived, not measured).

Farrow resampler
~~~~~~~~~~~~~~~~

For each slice, on ``I`` and ``Q`` alike, from the 12-bit history after the shift of frame ``g``::

    C1 = -2 h0 - 3 h1 + 6 h2 - h3
    C2 =  3 h0 - 6 h1 + 3 h2
    C3 = -h0 + 3 h1 - 3 h2 + h3
    T2 = C2 + ((mu * C3) >>> 16)
    T1 = C1 + ((mu * T2) >>> 16)
    T0 = (mu * T1) >>> 16
    r  = sat16((h1 <<< 4) + ((T0 * 21845 + 4096) >>> 13))

This is cubic Lagrange interpolation between ``h1`` and ``h2`` at position ``mu / 65536``, scaled from 12 to 16 bits.
``21845 / 8192`` stands for 16/6.

Alignment delay
~~~~~~~~~~~~~~~

``x_s[g] = r_s[g - D_s]`` when ``g >= D_s``, and 0 before.
The delay lines hold 256 frames per slice, written at ``{s[0], g[7:0]}`` and read at ``{s[0], g[7:0] - D_s}``.
Slices 0 and 1 use DL0, slices 2 and 3 DL1.

NCO and rotator
~~~~~~~~~~~~~~~

Each slice has a 32-bit phase ``P_s``, zero before frame 0::

    P_s[g] = P_s[g-1] + FREQ_s + LF_s[g-2]        (mod 2^32, LF_s[g] = 0 for g < 0)

The three terms are added in one cycle.
The table word at index ``P[29:22]`` is ``{c, s}`` (cosine in bits 31 to 16), and the quadrant is ``q = P[31:30]``.
With ``pIc = xI * c``, ``pIs = xI * s``, ``pQc = xQ * c`` and ``pQs = xQ * s``:

.. list-table::
   :header-rows: 1

   * - q
     - sum for yI
     - sum for yQ
   * - 0
     - pIc + pQs
     - pQc - pIs
   * - 1
     - pQc - pIs
     - -pQs - pIc
   * - 2
     - -pIc - pQs
     - pIs - pQc
   * - 3
     - pIs - pQc
     - pQs + pIc

``y = sat16((sum + 16384) >>> 15)`` on each component, which is ``x`` turned back by the phase.
The model's table is ``{round(32767 cos(2 pi i / 1024)), round(32767 sin(2 pi i / 1024))}``, loaded by software.

Pilot loops
~~~~~~~~~~~

For slices 1 to 3, from the rotator output of frame ``g`` and slice 0 of the same frame::

    d        = yQ_s * yI_0 - yI_s * yQ_0          (33 bits)
    e        = pilot[g] ? (d >>> 16) : 0          (17 bits)
    acc_s    = acc_s + (e <<< KI)                 (32 bits, wrapping, sign-extended e)
    LF_s[g]  = (e <<< KP) + acc_s                 (32 bits, wrapping)

``pilot[g]`` is the delayed strobe in the cycle in which the rotator output holds slice 0 of frame ``g``.
With ``CTRL.PLOOP_EN`` at 0, ``e`` is 0 and ``acc_s`` is held at 0.
``LF_0`` is always 0, so slice 0 is the phase reference.
The loop from a rotator output to the rotator output that carries its correction is 8 cycles: pilot multiply, error, loop filter and NCO add, then the table read with the fold ahead of the address pins, the table output register, the rotator multiply, and the unfold and rounding.

Equalizer
~~~~~~~~~

With ``T`` taps (``EQ_TAPS``, 3 in this design), the tap set ``TAPSET_s`` of slice ``s``, and ``y_s[g] = 0`` for ``g < 0``, on each component::

    z_s[g] = sat16((sum over j < T of tap_j * y_s[g - j] + 8192) >>> 14)

Combiner
~~~~~~~~

Let ``z_s[g]`` be the equalizer output of slice ``s`` in frame ``g``, ``n = 4 g + m`` the output index with ``m`` the branch, and ``k = n - D``.
Once per frame the combiner forms a 5-point inverse DFT with bin 4 empty, on each of ``r = 0 .. 4`` (``a = ((2 s - 3) r) mod 10``)::

    vI_g[r] = (sum over s < 4 of (zI_s[g] * C[a] - zQ_s[g] * S[a]) + 8192) >>> 14     (19 bits)
    vQ_g[r] = (sum over s < 4 of (zI_s[g] * S[a] + zQ_s[g] * C[a]) + 8192) >>> 14

with ``C[a] = round(16384 cos(36 a degrees))`` and ``S[a] = round(16384 sin(36 a degrees))``, so ``C[1] = 13255``, ``C[2] = 5063``, ``S[1] = 9630`` and ``S[2] = 15582``, and ``v_g[0]`` is the plain sum.
With ``v_g = 0`` for ``g < 0``, each output sample is, on each component::

    acc[n]  = sum over i < 8 of p[m + 4 i] * v_(g-i)[k mod 5]        (34 bits)
    out[n]  = sat16((sign(k) * acc[n] + 1024) >>> 11),   sign(k) = -1 where k mod 10 >= 5, else +1

``mod`` is the non-negative remainder.
``D = 4 R + 15`` is the delay in output samples from the rotator output to the centre of the prototype, where ``R = (EQ_TAPS - 1) / 2`` (rounded down) is the equalizer's reference tap, so ``D = 19`` at three taps.
The prototype ``p`` has 31 taps and ``p[31] = 0``:

.. list-table::
   :header-rows: 1

   * - n
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - p[n]
     - 0
     - 104
     - 182
     - 199
     - 135
     - 0
     - -167
     - -305
     - -350
     - -253
     - 0
     - 382
     - 825
     - 1239
     - 1532
     - 1638

``p[30 - n] = p[n]``.
It is ``round(2048 x 0.8 sinc(0.2 (n - 15)) w[n])`` with ``w`` a Kaiser window of beta 0.5 over 31 taps, so its zeros at ``n = 15 +- 5 j`` are exact.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - kit macro
     - ports
     - addressing
     - collision rule
   * - EB
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - A writes on ``adc_clk``, B reads on ``core_clk``
     - ``{slice, pointer[5:0]}``, one region of 64 words per slice
     - the core reads only words that its copy of the Gray write pointer has passed, and tuner_if writes only words that its copy of the read pointer has freed, so one address never sees both ports in one cycle
   * - SIN
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - one port on ``core_clk``
     - table index ``P[29:22]``
     - the rotator reads it every cycle while running, and APB reads and writes it only while ``CTRL.RUN`` is 0 (PSLVERR otherwise)
   * - DL0, DL1
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - A writes, B reads, both on ``core_clk``
     - DL0 slices 0 and 1, DL1 slices 2 and 3, write ``{s[0], g[7:0]}``, read ``{s[0], g[7:0] - D_s}``
     - ``D_s`` is 1 to 255, so the read address never equals the write address
   * - TAP0, TAP1, TAP2
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - A read by the equalizer every cycle, B for APB, both on ``core_clk``
     - ``{slice, TAPSET_s[5:0]}``, 64 sets per slice
     - an APB write to the word read in that cycle is held one cycle, so the sample in flight uses the old taps and the next sample of that slice the new ones

TAP2 exists only with five taps.
On every macro the ``A_DLY`` and ``B_DLY`` pins are tied to 1, the BIST inputs to 0 and the byte masks to all ones.
The wrappers ``sram_2p`` and ``sram_1p`` hide the kit pin names.

The elastic buffer holds four independent FIFOs of 64 words.
Each slice has a 7-bit Gray write pointer in the adc domain and a 7-bit Gray read pointer in the core domain.
A full region drops the word, and only tuner_if can see the drop, so the sticky overflow flags live there and reach the core as synchronized levels.
They are cleared by a request and acknowledge.
An empty region makes its slice repeat its newest sample and sets the underflow flag of that slice in the core.

A reset of either side flushes the whole buffer.
While a side is in reset, or sees the other side in reset, it holds its own pointers and its copies of the other side's pointers at zero.
Reading restarts only when both sides are out of reset, so the two pointer sets always restart together.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period in the SDC
     - domain
     - insertion
   * - ``core_clk``
     - port, from the chip tree
     - 8.333 ns (120.0 MHz)
     - every core unit, SIN, DL, TAP, EB port B
     - at most 2.7 ns in func and capture, mean about 2.5 ns
   * - ``adc_clk``
     - port, from the tuner card, asynchronous
     - 8.3325 ns (120 MHz + 100 ppm)
     - tuner_if, EB port A
     - at most 2.7 ns, mean about 2.5 ns
   * - ``apb_clk``
     - port, asynchronous
     - 20 ns
     - apb_bridge
     - no cap
   * - ``scan_clk``
     - port
     - 40 ns, shift mode only
     - every scanned flop
     - one arrival over all three trees, within 0.3 ns

The SDC creates exactly these four clocks on their ports and no generated clocks.

Each functional clock passes through its own clock controller before its tree.
The controller is an integrated clock gate on the functional clock followed by a clock mux to ``scan_clk``, both standard cells behind wrappers (``clock_gate`` and ``clock_mux``).
The mux selects ``scan_clk`` when ``test_mode`` and ``scan_en`` are both 1.
The gate is open whenever ``test_mode`` is 0.
In test mode it opens for exactly two cycles after a rising edge of the domain's trigger, which is synchronized by two flops on the free-running functional clock.
The gate's latch makes every pulse full width, and the tester changes ``scan_en`` only while ``scan_clk`` is low and the gate is closed, so the mux never switches on a live edge.
Controller flops are not scanned.

In shift mode all three trees hang from ``scan_clk``.
The ``scan_clk`` legs into the muxes of the shorter trees are padded so that all three trees arrive within 0.3 ns of each other.
Chains never hop between trees, so no lockup latches are needed.

The clock table of run release-8 gives the trees on the final database (insertion from the port to each flop and macro clock pin, rising edge, ns; "ctrl" is the controller's own flops):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - domain
     - sinks
     - min
     - mean
     - max
     - skew
   * - func, capture
     - slow
     - core
     - 8,206
     - 2.245
     - 2.467
     - 2.524
     - 0.279
   * - func, capture
     - slow
     - core ctrl
     - 5
     - 2.519
     - 2.520
     - 2.520
     - 0.001
   * - func, capture
     - slow
     - adc
     - 192
     - 2.472
     - 2.576
     - 2.665
     - 0.193
   * - func, capture
     - slow
     - adc ctrl
     - 5
     - 2.144
     - 2.144
     - 2.145
     - 0.001
   * - func, capture
     - slow
     - apb
     - 90
     - 1.037
     - 1.044
     - 1.053
     - 0.016
   * - func, capture
     - fast
     - core
     - 8,206
     - 0.921
     - 1.011
     - 1.037
     - 0.117
   * - func, capture
     - fast
     - adc
     - 192
     - 1.038
     - 1.085
     - 1.114
     - 0.076
   * - func, capture
     - fast
     - apb
     - 90
     - 0.428
     - 0.432
     - 0.437
     - 0.008
   * - shift
     - slow
     - all on ``scan_clk``
     - 8,488
     - 2.058
     - 2.282
     - 2.415
     - 0.357
   * - shift
     - fast
     - all on ``scan_clk``
     - 8,488
     - 0.831
     - 0.923
     - 0.982
     - 0.150

Both fast trees meet the mean of 2.5 +- 0.1 ns at the slow corner, every sink is within 2.7 ns, and the skew stays under 0.6 ns in every mode.

Clock tree plan
~~~~~~~~~~~~~~~

The trees are built from the sinks' spread and three targets (the controller flops ahead of each gate are not counted as sinks): at most 8 loads on a net (Liberty's fanout limit), at most 150 ps of slew at every clock pin at the typical corner, and a mean insertion of 2.5 ns at the slow corner.
Insertion is part of the clock contract, so the tree may be slow, and the cheapest tree is the one whose own stages make up the 2.5 ns with the smallest cells.

.. list-table::
   :header-rows: 1

   * - tree
     - sinks
     - spread
     - leaf clusters
   * - ``core_clk``
     - 8,206 (8,196 flops, 10 macro clock pins)
     - whole core, 2,360 x 1,455 um
     - 1,213 of up to 8 sinks within 50 um
   * - ``adc_clk``
     - 192 (191 flops, EB port A)
     - 1,120 x 280 um along the south edge, as placed
     - 32
   * - ``apb_clk``
     - 90 flops
     - 270 x 60 um at the south pins, as placed
     - 16

- Leaves. A leaf drives at most 8 scan-flop clock pins of 2.94 fF and about 100 um of wire at 0.125 fF/um, so about 36 fF. ``sg13g2_buf_2`` gives about 85 ps of output slew there at the typical corner (its table reads 104 ps at 47 fF) and about 130 ps at the slow corner, while ``sg13g2_buf_1`` would give about 150 ps at the typical corner, at the limit. The leaf cell is therefore ``sg13g2_buf_2``. It takes about 20 fJ a cycle and loads its driver with 2.6 fF, against 150 fJ and 17 fF for the ``sg13g2_buf_16`` that the tree builder picks by default. The design's own slew limit of 1.0 ns holds at every pin at every corner, clock pins included.
- Trunk. The trunk is an H-tree with a buffer every 250 um, so a segment carries about 31 fF of wire and up to 8 buffer inputs. ``sg13g2_buf_8`` is the trunk and root cell. A trunk of ``sg13g2_buf_4`` made the core tree 2.95 ns long at the slow corner on the placement estimate, past the 2.7 ns cap (run tree-1).
- Levels. The core tree has 8 or 9 buffers from its controller to a flop. With ``sg13g2_buf_8`` and ``sg13g2_buf_2`` it reaches a mean of 2.47 ns at the slow corner on its own (run tree-1), so its functional leg needs no cell (release-8). The shallower adc tree still takes three small cells on its leg.
- The tree builder balances the leaf loads with dummy inverters. Since release 1.4 it takes no insertion delays (section "Register clock gating"), so it no longer pads the branch to the controller flops ahead of each gate (about 30 delay buffers on core in release 1.3.1). Those flops sit behind the functional leg's cells with their gate, at the port's root, and arrive at 0.579 ns (core), 1.475 ns (adc, behind three leg cells) and 0.270 ns (apb) at the slow corner (run lay-2); they exchange data only among themselves and with the gate, and are tabulated apart. ``flow/clock_fanout.tcl`` splits any net over 8 loads with a copy of its driver, now a small cell.
- In shift mode the ``scan_clk`` legs into the adc and apb muxes get delay cells, largest first, until each tree is within 0.05 ns of the core tree.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
     - operation
   * - func
     - 0 (case)
     - 0 (case)
     - ``core_clk``, ``adc_clk``, ``apb_clk``
     - normal operation
   * - shift
     - 1 (case)
     - 1 (case); its own paths are timed by ``make check-scan-enable``
     - ``scan_clk``
     - every chain shifts through the three controllers
   * - capture
     - 1 (case)
     - 0 (case)
     - ``core_clk``, ``adc_clk``, ``apb_clk``
     - two pulses per domain on ``test_trig_core``, ``test_trig_adc`` or ``test_trig_apb``, one domain at a time

Case analysis on ``test_mode`` and ``scan_en`` selects the controller paths in each mode.
Because shift holds ``scan_en`` at 1, no mode of the sign-off times the ``scan_en`` tree.
``make check-scan-enable`` times it at the slow and fast corners on the shift SDC with ``scan_en`` set free.
The tester moves ``scan_en`` in the first half of the low phase of ``scan_clk`` (20 to 30 ns after its rise at the port), and a trigger may lead its fall by 0.25 ns.
Every SCE pin must then meet setup and hold at the ``scan_clk`` edges on either side, and each controller's select must move after the fall of ``scan_clk`` has reached its mux and settle 1 ns (the setup uncertainty) before the next rise reaches it.
Both the SCE pins and the selects must settle within 3 x 8.3325 - 0.25 - 1 = 23.75 ns of the port, before the first capture pulse of the fastest domain.
Synthesis shares one gate for ``test_mode`` and ``scan_en`` among the three selects, and the resizer drives it from the ``scan_en`` fanout tree, so nothing in that tree sets the select's delay.
``flow/scan_select.tcl`` therefore puts delay cells ahead of each mux's select pin until, at both corners, its earliest move follows the latest fall of ``scan_clk`` at the mux by 0.35 to 0.65 ns.
It runs in the tree stage on the placement estimate and again in the ECO on the extraction, after the repairs that can speed up the shared gate.

Every domain synchronizes its own reset port and the "in reset" flags of its peers with two flops on its own clock.
Assertion and release are both synchronized, so the clocks must run during reset, and no register changes between clock edges.
Neither the running logic of a peer nor a macro pin ever sees an asynchronous change.
The core sees ``adc_rst_n``, and the adc and apb domains see ``core_rst_n``.
The pointer, request and acknowledge synchronizers between domains have three flops, one more than the flag, so a domain always sees a peer's reset before any pointer or handshake change that the reset causes.
In test mode the reset synchronizers are bypassed and the tester drives the reset ports directly, and in shift mode the SDC holds the resets inactive.

The effect of each reset alone, its minimum length and the first access after it are given in the interface specification (Orvieto-BAG interface specification, section "Resets").

Register clock gating
~~~~~~~~~~~~~~~~~~~~~

A register that holds its value still takes a clock edge in every cycle, and in release 1.3.1 that cost about 45 fJ a cycle in each of the 8,494 flops whether it loaded or not.
Banks of registers that share an enable and load in at most one cycle of four in steady output therefore sit behind a clock gate of their own.
The gate is the kit's integrated gate with a test enable, ``sg13g2_slgcp_1``, behind the wrapper ``bank_clock_gate``, and the bank's registers load without a hold multiplexer, because the closed gate holds them.

.. list-table::
   :header-rows: 1

   * - unit
     - banks
     - flops
     - enable
     - loads in steady output
   * - combiner
     - 16, one for each frame and component of the history of v
     - 16 x 95
     - its own phase copy is 3
     - one cycle in four
   * - resampler
     - 6 mu digit copies, the loop terms, the rate base, the integrator, the rate, the read position
     - 6 x 25, 48, 24, 24, 24, 25
     - the slot or phase of each stage, and the loop hold
     - one cycle in four
   * - pilot_loop
     - the slice 0 reference, one loop filter for each of slices 1 to 3
     - 49, 3 x 64
     - a valid slot 0, a valid error of the slice or the loop off
     - one cycle in four
   * - regbank
     - the command, the answer, the control fields, RATE_NOM, FREQ of each slice, DELAY, TAPSET
     - 49, 33, 29, 24, 4 x 32, 32, 24
     - a request taken, an answer to load, a write to the register
     - APB only
   * - rotator, equalizer, resampler, pilot_loop
     - the local copies of the configuration
     - 128, 24, 35, 17
     - ``config_load``, the cycle after a register write and the first cycle after reset
     - APB only
   * - equalizer
     - the port B read-back words
     - 64
     - the cycle after a port B access
     - APB only

The 46 gates hold 2,643 flops, a third of the block's registers, as synthesis counts them (the read position and mu share 16 flops).
Registers that load in every cycle (the pipeline stages, the delay and sample lines, the resampler's ring, the NCO phases) and the synchronizers stay on the ungated tree, and so does the apb domain, where 76 bridge flops at 50 MHz would save under 0.2 mW.

Bank width. A gate takes about 15 fJ a cycle at its clock pin and loads the tree with 5 fF, about 22 fJ in all, and it saves about 45 fJ a cycle for each flop in each cycle that the bank does not load.
It would pay from one flop up, so the limit comes from the tree instead.
Every gate heads a branch of its own that the tree builder must balance with the rest, so we gate only banks that fill at least one leaf cluster of 8 sinks.
The smallest bank holds 17 flops.

Test. The RTL ties each gate's test enable (SCE) low, and the layout flow joins it to ``scan_en`` when it connects the scan flops' enables (``flow/scan_stitch.tcl``).
In shift mode every gate is then open, so every flop behind it shifts, while in capture mode ``scan_en`` is 0 and the gates follow their enables as in function.
The RTL keeps the tie so that its shift-mode runs, which clock the functional logic on ``scan_clk`` with ``scan_en`` high, still see every bank hold while its enable is low.
Each gate also opens while its unit's reset is asserted, because a reset that is already low when a simulation starts gives no falling edge, and a closed bank would keep its random start value there.
The answer registers have no reset and must hold through one, so their gate takes no reset.

Tree. The tree builder treats a clock gate as a sink of its own tree. Given the gates' insertion delays, it made them a macro tree with the SRAMs and padded both that tree and the register tree by about 0.5 ns, to a mean of 2.91 ns at the slow corner (run cts-gates-1). With ``-no_insertion_delay`` it clocks each gate from a leaf, like a flop, and gives the gated net an H-tree of ``sg13g2_buf_8`` three to five cells deep, so the gated flops came 0.5 to 0.9 ns after the ungated ones (run cts-gates-2). The flow therefore builds the gated branches itself after the tree builder:

- ``flow/gate_tree.tcl`` moves each gate to the middle of its flops and replaces the builder's cells below it with one root next to the gate (two for more than 64 flops) and leaves over clusters of at most 8 flops. A root whose leaves spread over more than 900 um drives two branch buffers, each at the middle of its half, because no single cell drives such a wire within the slew limit. The gate then drives one or two inputs a few um away, and its flops sit two or three cells below it, 0.6 to 0.7 ns at the slow corner.
- ``flow/gate_tap.tcl`` first sizes the roots, branches and leaves, from ``sg13g2_buf_2`` up to ``sg13g2_buf_16``, until none of their loads sees more than 0.17 ns of slew at the slow corner on the placement estimate, about 0.12 ns at the typical corner.
- It then clocks each gate through a tap buffer from an earlier net of the builder's core tree, placed at that net's load nearest to the gate, so that the middle of the gate's flops' arrivals meets the middle of the ungated core flops'. Taps on the trunk nets themselves, without a buffer, loaded them with the wires to the gates and made every flop 0.27 ns later (run cts-gates-4).
- A tap takes only a net that the builder's own buffers drive, never the net of a tap or of a bank's subtree, so no gate is clocked through a chain of taps. The net's nearest load must lie within 900 um of the gate. A net that already has 8 loads is taken through a copy of its driver placed beside it, on the same input.
- Each tap is sized for the slew at its gate like the subtree cells. No cell size is used to move a bank's arrival. Up to five rounds measure the banks and move any bank that is more than 0.04 ns off its aim to the net that then predicts best. A late miss counts twice, because the insertion limit leaves 0.2 ns above the tree's mean and the skew limit 0.6 ns below its latest flop. A tap that moves keeps its size, since the prediction that moved it carries a correction measured at that size.
- The tree's levels lie about 0.25 ns apart, so some banks end between two of them. A bank still late by more than 0.04 ns tries the three nets that predict best, each measured on its own flops, and keeps the nearest. A bank still early by more than about half a cell's delay gets a ``sg13g2_dlygate4sd1_1`` (about 0.22 ns at the slow corner) or a ``sg13g2_buf_2`` (about 0.12 ns) ahead of its gate's clock pin, in up to three passes.
- After routing, the ECO reads the extracted block and makes any clock buffer one size larger where its loads see more than 0.19 ns at the slow corner, about 0.12 ns at the typical corner (``flow/eco.tcl``), since the placement estimate reads some spread subtrees short.
- The functional leg ahead of the controller then brings the mean arrival of the domain to 2.5 ns, as before.

Timing. A gate's clock therefore arrives earlier than its flops' clock, by the gate and its subtree, about 0.6 to 0.8 ns at the slow corner, and earlier than the clock of the flops that launch its enable by about as much.
The enable has about 8.08 - 0.8 - 0.2 = 7.1 ns, less the launch flop's clock-to-output, against a flop's 8.08 ns.
Every enable is a decode of a slot or phase counter, the request state or the register decode, a few gates deep, and the widest (the register decode) takes about 2 ns at the slow corner.
The clock-gating check at each gate's enable is timed by the sign-off in func and capture at both corners.

Spare flops. The spare flops sit on the ungated part of their domain's tree (``flow/spare_cells.tcl`` takes a domain's clock net only from flops that the controller clocks directly).
A metal-only change that needs a register which loads on an enable makes it from a spare flop and the group's ``sg13g2_mux2_1``, which holds the flop by feeding its output back while the enable is low.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - from
     - to
     - signals
     - scheme
   * - adc
     - core
     - write pointers per slice, Gray
     - synchronizer, three flops
   * - core
     - adc
     - read pointers per slice, Gray
     - synchronizer, three flops
   * - adc
     - core
     - overflow flags per slice (levels)
     - synchronizer, three flops
   * - core
     - adc
     - overflow clear request, and its acknowledge back
     - synchronizer, three flops each way
   * - core
     - adc
     - run state (``run_sent``, level)
     - synchronizer, three flops
   * - adc
     - core
     - activity of the adc domain (``active``, level)
     - synchronizer, three flops
   * - apb
     - core
     - request (four-phase level)
     - synchronizer, three flops
   * - apb
     - core
     - address, write data and direction, held while the request is high
     - qualified by the request
   * - core
     - apb
     - acknowledge and error
     - synchronizer, three flops
   * - core
     - apb
     - read data, held while the acknowledge is high
     - qualified by the acknowledge
   * - reset ports
     - every domain that observes them
     - ``core_rst_n``, ``adc_rst_n``, ``apb_rst_n``, own reset and peer flags
     - reset synchronizer, two flops
   * - ports
     - controllers
     - ``test_trig_core``, ``test_trig_adc``, ``test_trig_apb``
     - synchronizer, two flops

Every crossing is bounded by a ``set_max_delay -ignore_clock_latency`` with a false path for hold, in every mode.
The sign-off's crossings check lists them in func and capture. In shift every flop takes its scan input, since the SDC holds ``scan_en`` at 1, so the check reports that the mode only shifts the chains and does not search it.
In shift every domain runs on ``scan_clk``, so these hold false paths lie inside one clock; there they end on the capture flops' D pins only.
They are false because a flop is clocked by ``scan_clk`` only while its scan enable is 1, when it captures its scan input and never D: ``tools/shift_proof.py`` proves this on the final database (``make check-shift-proof``), and its bad case ``tests/cases/shift_bad`` fails on four planted faults.
The Gray pointer bits get 5.0 ns, so that the delay plus 0.6 ns of launch and capture skew stays below one adc period and the pointer keeps its Gray order.
Every other crossing gets at most 8 ns.
No combinational path runs from an APB input to an APB output.

Timing budgets
--------------

All budgets are at the slow corner (1.08 V, 125 C) with 5% OCV.
The fast clocks have 8.333 - 0.25 = 8.08 ns after setup uncertainty.

SRAM reads:

- The DL read takes 6.63 ns at 0.19 ns clock slew and 10 fF. With OCV that is 6.63 x 1.05 = 6.96 ns, and with the scan flop setup of 0.31 ns and about 0.2 ns of clock OCV about 0.6 ns is left for wire and skew. The capture flops are placed at the DOUT pins, and the DL clock pins may be clocked up to 0.3 ns early, inside the skew cap.
- The EB and TAP reads take 5.34 ns and the SIN read 5.22 ns at the same slew and load (5.25 and 5.13 ns at the lightest slew and load of the Liberty tables). The same sum leaves about 2.0 and 2.1 ns.

Clock trees:

- Insertion on ``core_clk`` and ``adc_clk`` is at most 2.7 ns from the port to every flop and macro clock pin, controller included, in func and capture mode. The neighbours run trees of 2.7 ns from the same roots.
- We aim both fast trees at a mean arrival of 2.5 +- 0.1 ns at the slow corner in func and capture mode. A shorter tree would take the difference from the port paths, because data from a neighbour launches at 2.7 ns. The remaining 0.2 ns is taken from the port budgets below. The tree of small buffers (section "Clock tree plan") spends most of the 2.5 ns in its own stages. Where it falls short, delay cells go into the functional clock leg at the input of the port's root cell (``flow/clock_latency.tcl`` at the tree stage, ``flow/eco.tcl`` on the extraction), ahead of the controller's flops and its gate alike, so the controller flops move with the gate. The ``scan_clk`` tree keeps its arrival.
- Skew is at most 0.6 ns per domain in every mode, and we aim at 0.4 ns. Skew is the spread of arrival over every flop and macro clock pin behind a controller, and in shift mode over all three trees together. Note that the latest sink must still meet 2.7 ns, so with a 2.5 ns mean the tree must be balanced to span about 2.3 to 2.7 ns.
- The few controller flops that run on the free clock ahead of the gate exchange data only among themselves and with the gate, and are tabulated apart with their own arrival.

Ports, counted from the mean clock arrival at the registers as the sign-off measures them, and against the neighbours' arrival of 2.7 ns:

.. list-table::
   :header-rows: 1

   * - ports
     - external delay
     - from the mean arrival
     - against the neighbours' 2.7 ns
     - placement
   * - ``tnr_*`` inputs
     - 4.2 ns
     - 8.08 - 4.2 = 3.9 ns, pin to flop
     - 8.33 + 2.5 - 0.25 - (2.7 + 4.2) = 3.68 ns
     - port flops within 100 um of the west pins
   * - ``dmd_pilot`` input
     - 3.8 ns
     - 8.08 - 3.8 = 4.28 ns
     - 4.08 ns
     - strobe register at the east edge
   * - ``dmd_*`` outputs
     - 3.3 ns
     - 8.08 - 3.3 = 4.8 ns, clock to pin
     - 4.98 ns for setup, and 0.2 ns of early launch against the back end for hold
     - output flops at the east edge
   * - ``apb_*``
     - 9 ns each way
     - 20 - 0.6 - 9 = 10.4 ns
     - no cap on the apb tree
     - bridge flops at the south pins

Placed timing at the slow corner, with scan flops, clock gates, OCV and uncertainty, must be within 5% of the period (0.42 ns) before routing starts.

Port budgets at the neighbours' latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tuner card and the back end clock their flops 2.7 ns after the shared roots at the slow corner.
We take their trees to shrink at the faster corners as ours does, so their arrival is 2.7 ns times our mean at that corner over our mean at the slow corner.
The sign-off's means on release-4's trees are 2.559, 1.627 and 1.106 ns on ``core_clk`` and 2.539, 1.620 and 1.103 ns on ``adc_clk`` (slow, typical, fast), so the ratios are 0.637 and 0.433 and the neighbours arrive at 2.7, 1.72 and 1.17 ns.
These three figures are fixed in the SDCs of func and capture.

Each of those SDCs computes our own mean at its corner and charges the difference to the budgets:

- ``tnr_*`` inputs: ``-max`` of 4.2 ns plus the neighbours' arrival less our ``adc_clk`` mean,
- ``dmd_pilot``: ``-max`` of 3.8 ns plus the neighbours' arrival less our ``core_clk`` mean,
- ``dmd_*`` outputs: ``-min`` of minus the neighbours' arrival less our ``core_clk`` mean.

The inputs' ``-min`` and the outputs' ``-max`` stay at the budgets, since a later edge at the neighbour only adds margin there.
A charge is never negative, and ideal clocks (before the tree) take no charge.
A session that loads both corners, such as the clock table, takes the slow corner's charge, which is the larger.
On release-4's trees the charges are:

.. list-table::
   :header-rows: 1

   * - corner
     - neighbours' arrival
     - ``adc_clk`` mean
     - ``tnr_*`` charge
     - ``core_clk`` mean
     - ``dmd_*`` charge
   * - slow
     - 2.70 ns
     - 2.539 ns
     - 0.161 ns
     - 2.559 ns
     - 0.141 ns
   * - typical
     - 1.72 ns
     - 1.620 ns
     - 0.100 ns
     - 1.627 ns
     - 0.093 ns
   * - fast
     - 1.17 ns
     - 1.103 ns
     - 0.067 ns
     - 1.106 ns
     - 0.064 ns

The flow charges a fixed 0.2 ns on the same three port groups at every stage, since its estimate of the mean before routing can read high and so hide the charge.
This replaces the flow's former 0.2 ns hold margin on the ``dmd_*`` outputs.
The block thus meets its port budgets at the neighbours' latency by itself, and leaves no remainder to the chip.

Data slew
~~~~~~~~~

Every pin is held to 1.0 ns of slew in every mode (``set_max_transition`` on the design, in the flow's SDC too).
The library's delay and constraint tables are indexed at 0.64, 1.26 and 2.51 ns of input slew, and its own limit is the last point, 2.507 ns, so a pin near that limit is read in the widest step of the tables.
A limit of 1.0 ns keeps every lookup below the 1.26 ns point and is 12% of the 8.333 ns period.
The flow repairs to 0.8 ns (``SLEW_MARGIN`` of 20%) and the ECO to 0.9 ns, for the nets that it routes again.
The limit covers clock pins as well, which stay far below it (0.289 ns at worst at the typical corner on release-4), so the sign-off's electrical check reads it at every pin of the trees, at each mode and corner.

On release-4, 664 pins were over 1.0 ns at the slow corner, up to 2.492 ns.
Each was a weak cell on a long net that Liberty's limit never flagged: the register read-back gates in regbank (``sg13g2_a22oi_1``, 560 to 860 um to the ``rdata`` flops), the combiner's operand gates (``sg13g2_nand4_1``, 470 to 610 um), reset fanout buffers (``sg13g2_buf_1`` with 10 loads), hold delay cells and synchronizer flops on long nets.
The flow's own repair now buffers or resizes them.

Sizing
------

``EQ_TAPS`` (package parameter, 3 to 5) sizes the design, with one tap macro per two taps and no change in throughput.
Each tap adds two 16x16 multipliers, their product registers and 4 x 32 history flops, which we estimate at 1,500 to 2,000 cells because the kit has no full-adder cell.
Trial synthesis counts the cells (logic cells, with buffers and ties aside) and measures the step per tap.
``EQ_TAPS`` is then set to the value nearest 32,000 cells, and the macro count (six, or seven with TAP2) is settled before the outline is fixed.

The trial synthesis (run record "Trial synthesis and the tap count") measured:

.. list-table::
   :header-rows: 1

   * - EQ_TAPS
     - multipliers
     - logic cells
     - standard-cell area after scan replacement
   * - 4
     - Yosys default
     - 65,123
     - 940,451 um2
   * - 3
     - Yosys default
     - 61,060
     - 885,483 um2
   * - 3
     - Booth
     - 52,870
     - not measured after scan

A tap costs about 4,060 logic cells and 55,000 um2, twice our estimate.
We set ``EQ_TAPS`` to 3, the value nearest 32,000 cells, which keeps six macros (TAP1 holds tap 2 alone).
The design is still well above the planned size, because every multiplier of the resampler, rotator, pilot loop, equalizer and combiner costs several hundred cells more than estimated in a kit without a full-adder cell.

The 5-point combiner then added 21,961 logic cells (run synth-6, Booth multipliers): the combiner has 35,625 and the whole design 74,684 logic cells at three taps, with 8,492 flops.
That figure is the planned size from here on, and the outline follows it (section "Floorplan").
The sign-off's size check takes the locked cell figure as a ceiling on the synthesized size, not as the planned size.

Floorplan
---------

The core area is derived from the first synthesis of the full RTL:

    core area = (standard-cell area at first synthesis, scan included + macro area) / 0.53

The macros take 0.640 mm2 (3 x 96,267 + 49,488 + 2 x 150,650 um2).
With our estimate of 0.60 to 0.75 mm2 of cells the core is 2.34 to 2.62 mm2, which at 1.6:1 is 1,935 x 1,209 um to 2,048 x 1,280 um.
The outline is the die, a rectangle of 1.6:1 with the long side east-west, and the core is inset by the ring margin.
The numbers are fixed from the synthesis of the 5-point combiner at three taps (run synth-6, Booth multipliers, as the flow maps them): 74,684 logic cells, 1,059,662 um2 of cells without the synthesis buffers, and 1,182,925 um2 once the 8,492 flops are replaced by scan flops.
``tools/outline.py`` gives:

- core area = (1,182,925 + 639,589) / 0.53 = 3,438,706 um2,
- die 2,400.96 x 1,500.66 um (1.600:1), the outline,
- core 2,360.64 x 1,455.30 um (4,918 sites by 385 rows), inset by 20.16 um east and west and 22.68 um north and south, with its origin at (20.16, 22.68) on the site, row and track grids, so the ring has its 20 um margin.

The outline of the 4-point combiner was a core of 2,145.60 x 1,341.90 um, so the core grew by 19%.
The start utilization of the placed design is held to 53 +- 3 % by the floorplan check.

The coordinates below are for the plan's example core of about 1,996 x 1,248 um, with the origin at the south-west corner of the core. The scripts scale them to the real core.

.. list-table::
   :header-rows: 1

   * - macro
     - orientation
     - place
     - pins face
   * - EB
     - R90
     - west edge, x 0 to 137, y 0 to 703
     - east
   * - DL0
     - R0
     - north-west corner, x 0 to 685
     - south
   * - SIN
     - R0
     - north edge in the middle, x 745 to 1,162
     - south
   * - TAP0
     - R0
     - north-east corner
     - south
   * - DL1
     - MX
     - south edge, x 200 to 885
     - north
   * - TAP1
     - MX
     - south-east corner
     - north
   * - TAP2 (five taps only)
     - R270
     - east edge below TAP0
     - west

The kit macros have every signal pin on their south edge at R0, which sets these orientations.

- Data flows west to east. The tuner pins sit on the west edge (y 760 to 1,000), with tuner_if between them and the pin edge of EB. A placement region holds tuner_if there: a box along the tuner pins, 100 um deep, and a strip 40 um wide down the edge of EB's halo to its port A pins (``flow/global_place_pre.tcl``). Without it the placer drew the pointers and their synchronizers to the register bank at the south window, together with ebuf_rd, because the two pointer sets and the fill levels tie them there more strongly than EB's few port A pins do (release 1.2: the tuner_if flops lay along the south edge from x 263 to 1,379 um). The adc domain's two reset synchronizers (u_reset_sync_adc, u_reset_sync_core_in_adc) are in the same region: left free, the one on ``core_rst_n`` went to that pin at the south edge, and both were the adc tree's latest sinks (run release-10: 2.768 ns at the slow corner against the 2.7 ns limit). The resampler is placed east of EB, the align_delay logic between DL0 and DL1, the rotator, nco and pilot_loop under SIN, the equalizer between TAP0 and TAP1, and the combiner at the east edge beside the ``dmd_*`` pins (y 300 to 1,000).
- The north row needs 685 + 60 + 417 + 60 + 703 = 1,925 um, which fits the smallest core width of 1,935 um.
- The south pin window runs between DL1 and TAP1 (x 950 to 1,250), with apb_bridge and regbank above it. ``core_clk`` enters at the middle of the south edge.
- Macros sit flush with the core edges. Channels between macros are at least 60 um, macro halos are 40 um, and soft blockages keep cells out of the channel mouths.
- Every SRAM input has an antenna diode in rows of its own inside the halo, beside the pin. The kit's ratio of metal to gate area (200 without a diode) counts the macro's own wire too, which takes up to 41% of it at an input (81.5 at ``A_ADDR[7]`` of the two-port macros), and ``check_antennas`` does not see that wire. A diode beyond the 40 um halo would join the pin through whatever layers the route takes, so three rows are put back inside the halo along each pin edge, 3 um from the macro, where the grid can reach them (``flow/tapcell.tcl``). Along EB's east edge each of these rows runs on into the row beyond the halo, because no strap crosses a row that short. A hard blockage keeps every other cell out of the rows.
- The diodes are placed after global route and its repairs, which would otherwise split a diode from its pin (``flow/pin_diodes.tcl``). The pins on signal nets choose first and the tied pins after them, each the free site that puts the diode most nearly in line with its pin, so that the router can drop straight down to it on Metal2. Along EB's east edge the rows run across the pins, so the diodes there stand east of their pins, at the rows' start 3 um from the macro or beyond, and are reached sideways. The band's blockage is then replaced by blockages over the sites left free, which the ECO removes before its fill, since bare gaps between diodes leave NWell notches. Every gate input on a net that an SRAM output drives gets a diode at the free site nearest its cell as well. The ECO moves a diode to its pin's new net when it puts a buffer in front of the pin, and puts a diode beside every other gate input whose ratio in ``check_antennas`` reaches 95% of the limit, because the count on the GDS reads a little higher where a driver joins only through a higher metal. The floorplan check reads the placed database, before the diodes, so its rule that no cell stands in a halo still holds for every other cell.
- With five taps, TAP2 stands on the east edge below TAP0 and the ``dmd_*`` pins move below it.
- The scripts find macros and ports by query (master name and instance path), never by a fixed index.

Spare cells
-----------

The block keeps spare cells in its base layers, so that a late change of function can be made in the metal and via layers alone.
The changes that a block like this meets late are small: a few gates of control logic (a decode term or a flag), a register bit, a bit on a read multiplexer, a compare or range check, and a buffer where an ECO net runs long.
One group serves one such change, and neighbouring groups serve a larger one together.

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - serves
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - a register bit, the design's own scan flop
   * - ``sg13g2_inv_1``
     - 1
     - polarity
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - decode and control terms
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - set and clear terms of a flag
   * - ``sg13g2_xnor2_1``
     - 2
     - compares and range checks
   * - ``sg13g2_mux2_1``
     - 1
     - a bit on a read multiplexer
   * - ``sg13g2_buf_4``
     - 1
     - a long ECO net
   * - ``sg13g2_antennanp``
     - 1
     - an antenna repair in the metal, left unconnected
   * - ``sg13g2_tielo``
     - 3
     - the 24 tied inputs, at most 8 to a tie cell (Liberty's fanout limit)

A group holds 16 cells and 205 um2.
We aim at about 1% of the logic cells, 750 of release 1.2's 74,675, which is 47 groups.

Spacing. A spare gate must drive its patch net alone, without a buffer, to the next group or to the cell that it changes.
The table gives the load at which each output reaches 0.8 ns of transition at the slow corner (the flow's repair aim, 20% under the 1.0 ns limit), and the wire that it then drives, less 5 fF of pins, at 0.166 fF/um (the wire estimate at the slow RC corner).

.. list-table::
   :header-rows: 1

   * - cell
     - load at 0.17 ns input slew
     - load at 0.8 ns input slew
     - wire
   * - ``sg13g2_o21ai_1``
     - 51 fF
     - 45 fF
     - 277 um, 243 um
   * - ``sg13g2_a21oi_1``, ``sg13g2_nor2_1``
     - 60 to 62 fF
     - not taken
     - about 330 um
   * - ``sg13g2_xnor2_1``
     - 60 fF
     - 53 fF
     - 331 um, 289 um
   * - ``sg13g2_nand2_1``
     - 87 fF
     - 75 fF
     - 494 um, 422 um
   * - ``sg13g2_mux2_1``
     - 126 fF
     - not taken
     - 729 um
   * - ``sg13g2_buf_4``
     - 502 fF
     - not taken
     - about 3 mm

On a grid of pitches Px and Py every point lies within (Px + Py) / 2 (Manhattan) of a group, and neighbouring groups lie Px or Py apart, so neither pitch may exceed 243 um, the weakest cell's reach behind a slow input.
``sg13g2_buf_4`` serves any longer net.
A weak gate at 62 fF takes 0.70 ns behind a sharp input and 0.95 to 1.10 ns behind an input of 0.8 ns, so a patch of four gates takes 4.0 to 4.4 ns and, with a loaded clock-to-output of about 0.8 ns, about 5.5 ns from a register, inside the 8.08 ns period.
Over the standard-cell area (the core less the macros and their halos, 2.36 mm2) the 47 groups would stand 224 um apart, under the bound, which gives a grid of 11 columns by 6 rows (214.6 by 242.6 um) on this core.

Placement (``flow/spare_cells.tcl``).

- The groups sit on that grid. A point inside a macro's halo plus 25 um moves to the nearest spot outside it, or is dropped where that spot lies within half a pitch of another group, so that the logic along the macro edges keeps a group within reach.
- A placement region (tuner_if) without a group gets one at the middle of its largest box.
- A point is dropped within 60 um of the place where a clock controller goes at the tree stage (the centre of its mux's sinks), and where cells take under 20% of the 200 um square around it after global placement, so that the groups follow the logic.
- The count is therefore the grid's outcome, not the aim. The trial on the release 1.3 placement gave 54 groups and 864 cells (1.16% of the logic cells), with 21 points moved out of a keep-out and 12 dropped.
- The groups are made after global placement, before the chains are stitched, and detailed placement legalizes them.

Connections.

- Every gate input and the flop's D are tied low through the kit's tie cells of the group, never straight to a rail, so that a metal change can cut an input from its tie and connect it. Cutting one input leaves the tie's other loads as they are. Outputs are left open, and so is the diode.
- The flop is clocked from its domain's controller before the tree is built, so it is a sink of its domain's tree from the base and counts in the clock table, the insertion and the skew. It joins a scan chain of its domain (``flow/scan_stitch.tcl``) and shifts in the scan shift simulation. A change that uses it keeps its scan connection, so the chains do not change.
- The flop's reset pin is on its domain's reset net, not tied. A spare flop used as a state bit needs its domain's reset in nearly every change (a status flag, a control bit), and the reset nets are buffered trees over the whole domain that a metal change could reach only with a long new wire. With D tied low the unused flop holds 0 after reset, so the four-state run sees a known value.
- A group's flop takes the domain of most of the 16 flops nearest to it. The adc and apb domains then get at least four groups each, the nearest to the middle of their flops.
- Gates, ties and the diode are dont_touch from their creation. The flops become dont_touch once the tree is built, because the tree builder stops on a dont_touch sink.

A change on the spares must also respect the limits that the flow repaired for: no patch may add a ninth load to a net (Liberty's fanout limit), so a busy net is tapped on one of its buffered copies or behind a group's ``sg13g2_buf_4``, and new paths need hold at the fast corner, where a long patch net against a leaf that lags by more than about 0.45 ns is the case to check.

``tools/spare_cells.py`` counts the spares by group in the final database and fails on a missing, changed or moved cell or a broken tie (``make check-spares``, and ``make check-spares-place`` in CI on the placed database).
After a metal-only change it reads the change's list of used spares and holds those only to their cell and place.
The hand-off views include the list of spare cells (instance, cell, place, and the domain of each flop).

Power grid
----------

- Metal1 followpins on every row are joined by via stacks to TopMetal1 straps running north-south across the whole core.
- Over each SRAM at R0 or MX, Metal5 straps run east-west across its ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins on Metal4 and are joined to TopMetal1.
- At R90 or R270 (EB, and TAP2 if present) the Metal4 supply stripes run east-west, parallel to Metal5, so no Metal5 strap could cross them. There, TopMetal1 straps are placed over each supply band with stacked vias from Metal4.
- ``VDDARRAY!`` is connected to VDD.
- A ring runs on Metal5 and TopMetal1. The block's supply pins are its TopMetal1 straps, and nothing is drawn on TopMetal2, which belongs to the chip.
- Signals are routed on Metal1 to Metal5.

The static IR drop is at most 3% of the supply per rail (36 mV at the typical 1.2 V), at the steady-output power of the workload run (section "Power budget").
We hold the block to the whole 3% as the one level.
When the chip shares the budget out between its levels, the block's share is the figure that the chip gives.

Power budget
------------

The block is budgeted at its steady output, because a streaming block draws that power for as long as it runs and the chip plans its supply for it.
The figure is the sign-off's power check on the final netlist, in func mode at the typical corner (1.2 V, 25 C), with extracted parasitics and the activity of the workload run counted over its throughput window only.
The specification's limit is 130 mW.
The average over the whole workload run, whose first 72 us write the registers and memories over APB and fill the pipeline, was the figure of releases 1.1 to 1.3.1 and stays a reported figure (``make power-whole``).

The budget below starts from release 1.3.1 in steady output (run power-steady-6) and takes off what register clock gating saves (section "Register clock gating").
A gated flop saves its clock-pin cost of 5.1 uW, as the sign-off charges a flop that holds, and its share of the leaf tree, about 1.3 uW, in each cycle that its bank does not load.
The gates take about 2.3 uW each at one cycle in four.
The figures are estimates from the breakdown of release 1.3.1 (runs breakdown-1 and regclass-1, run record "Steady-output power of release 1.3.1").

.. list-table::
   :header-rows: 1

   * - group
     - release 1.3.1, steady output
     - gating
     - budget
   * - registers
     - 58.1 mW: 8,494 flops at 5.1 uW of clock pin each, 43 mW, and their data
     - -10.9 mW: 2,643 flops, of which 2,056 load one cycle in four and 587 only over APB
     - 47.2 mW
   * - clock network
     - 19.8 mW: about 1,230 leaves at 1.3 uW a sink, trunks and roots at 0.75 uW a sink, 2.2 mW of dummy loads
     - -2.5 mW: the leaves behind closed gates, less 0.1 mW for the 46 gates
     - 17.3 mW
   * - combinational
     - 41.7 mW: the multipliers and adders at the steady activity
     - -0.7 mW: about 1,350 hold multiplexers that the gates replace
     - 41.0 mW
   * - macros
     - 21.0 mW: EB, DL0 and DL1, SIN, TAP0 and TAP1, each accessed exactly as often as the function needs
     - none
     - 21.0 mW
   * - total
     - 140.5 mW
     - -14.1 mW
     - 126.4 mW

The budget leaves 3.6 mW under the limit for the gated subtrees that the tree builder adds, which the estimate does not count.
The next levers, in order of size, are the resampler's history ring and the equalizer's sample line, which shift in every cycle although their content changes once a frame (3.3 and 3.0 mW), and the tree's dummy loads (2.2 mW).

The steady window is fixed in the sign-off configuration.
The testbench opens the throughput window 256 core cycles after the first output sample and counts 4,144 core cycles in it, the case's 4,800 expected samples less 256 at the start and 400 at the end.
The run's log notes the end of the window one core cycle after the last cycle counted (``4144 valid samples in 4144 core cycles`` at 108,584.4 ns with seed 1), so the window spans 74,044 to 108,576 ns of the 111,443 ns run.
The power check counts from 74,100 to 108,500 ns, the window rounded inward to 100 ns, which leaves 34.4 us of steady output.
``make power-whole`` gives the whole-run figure from a sign-off run without that window, and ``tools/power_figures.py --run steady`` checks a run's counted span against the window that its own log notes.

Verification
------------

A bit-exact Python model of the datapath is written from the specification before the RTL, and generates the input, register and expected-output files of the bench.
The self-checking SystemVerilog testbench is written from the specification by a different author than the RTL.
It has at most twelve runs, under 40 s together.

.. list-table::
   :header-rows: 1

   * - run
     - checks
   * - workload
     - four slices with every loop closed and no overflow or underflow flag, which also gives the activity for power. It prints ``FIGURE samples_per_cycle N`` over at least 4,096 core cycles of steady output, and N must be 1.0
   * - datapath
     - every output sample bit for bit against the model, with a different tone, delay and tap set on every slice. ``STATUS.SAT`` is set in the case's full-scale stretch and stays clear after a clear that follows it
   * - pilot
     - a different ``D_s`` on every slice and a strobe that leads by PILOT_LEAD. The detector gates exactly the pilot frames, and the loops of slices 1 to 3 lock to slice 0
   * - tagorder
     - the datapath case with another tag order on the tuner stream gives the same output
   * - reset runs
     - each reset alone and all three together, at minimum length, in mid-traffic, from a random start state and in every cycle of a crossing transfer, with an access in the first cycle after each reset. A core reset falls in each apb cycle of a pending tap write, and every other tap set is read back. A core reset in mid-traffic clears ``STATUS.SAT``
   * - overflow
     - every dropped word is flagged, no flag is set without a drop, and the clear works, also with the core stopped in capture
   * - underflow
     - an empty region repeats the last sample and sets ``UDF``
   * - tapcollide
     - tap writes that meet the equalizer's reads, also stepped on ``scan_clk`` in shift, and read-back of every tap word
   * - regs
     - the register map, reset values, PSLVERR cases, and sine-table access while running. Each clock controller is taken through capture, where every trigger must give exactly two pulses (seen at RATE, FILL and ``apb_pready``), and through shift on ``scan_clk`` alone. ``STATUS.SAT`` stays clear after sums of exactly 32767 or -32768, is set by either component saturating alone, stays set after a clear inside sustained saturation and after writes of 0 or to the other bits, and stays set where a clear meets the setting sample

Two more runs of the same bench go beside the twelve as an extra bench of the sign-off:

.. list-table::
   :header-rows: 1

   * - run
     - checks
   * - restart
     - RUN set again 0 to 10 idle apb cycles after the transfer that cleared it ends: with the tuner quiet from the restarting transfer on, ``FILL`` reads 0 twenty core cycles after it ends; with words arriving throughout, the new run matches the model from its first sample with every region beginning on one instant
   * - startorder
     - twelve starts on a stream that sends each instant's four words in a random order of tags, across the write that sets RUN, with 100 to 300 core cycles between runs: every run matches the model with every region beginning on one instant

In every run the tracker of the output accepts a start, and a resumption after an adc reset, only where every region begins on one instant, and the bench's tuner keeps the rule of the stream (interface specification, "Tuner stream"): after an adc reset it starts every slice on one instant.

Every STATUS read of every run is judged for ``SAT`` against the combiner sums of the bench model, where the model gives every sample on the rails since the last clear.
The bench model does not follow closed loops, so ``SAT`` is not judged in the pilot and workload runs.

The sign-off runs mutants on the bench from the first landing whose testbench passes, and surviving mutants get better tests.
Coverage is collected from RTL freeze on.

Sign-off set-up
---------------

The level and top module are ``orvieto_bag``.
The modes func, shift and capture each have their own SDC, arranged by clock and interface, and every timing exception has a written reason.

Our own scripts cover what the sign-off command does not measure:

- a scan shift simulation through every chain,
- a short four-state simulation (Icarus) in which no control output is unknown after reset,
- a simulation of the clock controllers in the final netlist through shift, capture and back, at the typical, slow and fast corners with each trigger swept across one period of its clock, in which every capture gives exactly two full-width pulses and no runt reaches a tree,
- the timing of ``scan_en`` to every SCE pin and clock select, which the shift mode holds constant,
- a table of insertion delay and skew per domain and mode from the signed-off database,
- the TopMetal2 spacing rule TM2.bR (5 um between lines wider than 5 um that run side by side for over 50 um), measured on the final layout,
- the starting utilization,
- the floorplan and scan check that CI runs on the placed design (utilization, keep-outs, pin sides, macro orientations, chains, routing layers).

CI runs the lock, design and bench checks of the sign-off, then the flow through global placement, then the early sign-off on the placed database and the floorplan and scan check.
The flow stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply.
The full sign-off rebuilds the block from a clean checkout to GDS and runs outside CI.

RTL freeze
----------

The RTL under ``rtl/`` is frozen at commit 15f92b7, which is the RTL of the first full pass to GDS.
From here on, an RTL change needs a reason from a report, a review finding or a failing test, and its commit message quotes the line that asks for it.
Coverage of the bench is part of CI from the freeze on.

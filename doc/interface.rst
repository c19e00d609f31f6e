Orvieto-BAG interface specification
===================================

Orvieto-BAG takes four complex tuner slices of 28 Msps, interleaved on one word stream from the tuner card, and delivers one complex stream of 120 Msps to the demodulator back end.
This document gives what is seen at the ports and in the registers, fully enough to verify the block from it.
The arithmetic of the datapath is given in the plan (section "Datapath arithmetic"), and the reference model in ``model/`` follows it bit for bit.

Ports
-----

Every input is driven by an ``sg13g2_buf_4`` and every output loads 20 fF.
Budgets count from the mean clock arrival at the registers.

.. list-table:: West side
   :header-rows: 1

   * - port
     - width
     - direction
     - clock
     - budget
     - function
   * - ``adc_clk``
     - 1
     - in
     - 
     - 
     - tuner card clock, 120 MHz +-100 ppm, asynchronous to every other clock
   * - ``adc_rst_n``
     - 1
     - in
     - async
     - 
     - tuner-side reset, active low
   * - ``tnr_valid``
     - 1
     - in
     - ``adc_clk``
     - input 4.2 ns
     - a word is offered in this cycle
   * - ``tnr_tag``
     - 2
     - in
     - ``adc_clk``
     - input 4.2 ns
     - slice of the word
   * - ``tnr_i``, ``tnr_q``
     - 12 each
     - in
     - ``adc_clk``
     - input 4.2 ns
     - in-phase and quadrature sample, two's complement

.. list-table:: East side
   :header-rows: 1

   * - port
     - width
     - direction
     - clock
     - budget
     - function
   * - ``dmd_valid``
     - 1
     - out
     - ``core_clk``
     - output 3.3 ns
     - an output sample is on ``dmd_i`` and ``dmd_q``
   * - ``dmd_i``, ``dmd_q``
     - 16 each
     - out
     - ``core_clk``
     - output 3.3 ns
     - combined carrier, two's complement, saturated
   * - ``dmd_pilot``
     - 1
     - in
     - ``core_clk``
     - input 3.8 ns
     - pilot-position strobe from the back end, leading the pilot frames by PILOT_LEAD cycles

.. list-table:: South side
   :header-rows: 1

   * - port
     - width
     - direction
     - clock
     - budget
     - function
   * - ``core_clk``
     - 1
     - in
     - 
     - 
     - core clock, 120.0 MHz, from the chip tree
   * - ``core_rst_n``
     - 1
     - in
     - async
     - 
     - core reset, active low
   * - ``apb_clk``
     - 1
     - in
     - 
     - 
     - APB clock, 50 MHz, asynchronous
   * - ``apb_rst_n``
     - 1
     - in
     - async
     - 
     - APB-side reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - 1 each
     - in
     - ``apb_clk``
     - input 9 ns
     - APB3 control; a transfer is taken in its first cycle with ``apb_psel`` high, so ``apb_penable`` is not read
   * - ``apb_paddr``
     - 14
     - in
     - ``apb_clk``
     - input 9 ns
     - byte address; bits 1 and 0 are ignored
   * - ``apb_pwdata``
     - 32
     - in
     - ``apb_clk``
     - input 9 ns
     - write data
   * - ``apb_prdata``
     - 32
     - out
     - ``apb_clk``
     - output 9 ns
     - read data, valid in the cycle with ``apb_pready`` high
   * - ``apb_pready``, ``apb_pslverr``
     - 1 each
     - out
     - ``apb_clk``
     - output 9 ns
     - end of transfer and its error flag
   * - ``scan_clk``
     - 1
     - in
     - 
     - 
     - scan clock, 25 MHz, shift mode only
   * - ``scan_en``
     - 1
     - in
     - ``scan_clk``
     - 16 ns
     - shift enable
   * - ``scan_in``
     - 8
     - in
     - ``scan_clk``
     - 16 ns
     - chain inputs
   * - ``scan_out``
     - 8
     - out
     - ``scan_clk``
     - 16 ns
     - chain outputs, low in the RTL until scan insertion
   * - ``test_mode``
     - 1
     - in
     - static
     - 16 ns
     - test mode, low in functional operation
   * - ``test_trig_core``, ``test_trig_adc``, ``test_trig_apb``
     - 1 each
     - in
     - async
     - 16 ns
     - capture triggers of the three clock controllers

Pin counts are 29 on the west side, 34 on the east side and 109 on the south side.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
     - operation
   * - func
     - 0
     - 0
     - ``core_clk``, ``adc_clk``, ``apb_clk``
     - normal operation
   * - shift
     - 1
     - 1
     - ``scan_clk``
     - every chain shifts; all three trees run from ``scan_clk``
   * - capture
     - 1
     - 0
     - ``core_clk``, ``adc_clk``, ``apb_clk``
     - two functional pulses per domain after a rising edge of its trigger, one domain at a time

In test mode the reset synchronizers are bypassed, so the tester drives every domain's reset from the reset ports.
``scan_en`` may change only in the first half of the low phase of ``scan_clk`` (20 to 30 ns after its rise) and while no capture pulse is pending.

Tuner stream
------------

A word is taken on each rising edge of ``adc_clk`` with ``tnr_valid`` high.
``tnr_tag`` names its slice, and the word is written to that slice's region of the elastic buffer.
Each region is a first-in first-out buffer of 64 words, so the order of tags between slices is free and each slice keeps the order of its own words.
The card delivers 28 Msps per slice, 112 Mwords/s in all, and the tuners sample the four slices at the same instants.

The card keeps one rule, by which the block knows the instant of every word:

- it sends one word per slice and instant, each slice in the order of its instants, and leaves out no instant of any slice;
- after ``adc_rst_n`` rises, the first word of every slice that the block takes (from the third ``adc_clk`` cycle on, see "Resets") is of one instant;
- no slice runs 64 or more instants ahead of another.

The block counts each slice's words from the adc reset, through core resets and stops, so the count is the instant of the slice's next word.
Words taken in test mode count too, so the adc domain is reset after test mode before a run.

While the adc domain does not see the core run, no word is written.
When ``CTRL.RUN`` is set, the core starts the run once the last run has ended in both domains: the adc domain has seen the stop and writes no more of its words, every region is empty, and the core has been stopped for at least 15 core cycles.
The adc domain sees the run 3 to 4 ``adc_clk`` cycles after the core starts it, and keeps in each slice the words of the earliest instant of which no slice's word had arrived by then, and of every later instant.
Every region therefore begins on the same instant, at each start of a run, at the refill after an adc reset and after a core reset, and no word that arrives before the core executes the write that sets ``RUN`` is kept.

Tuner plan
~~~~~~~~~~

The output is only right for this tuner plan:

- slice ``s`` is centred at ``(s - 1.5) x 24`` MHz from the carrier centre, that is -36, -12, +12 and +36 MHz, so the spacing is exactly one fifth of the output rate;
- each slice carries content to +-14 MHz of its centre and nothing beyond, so neighbours overlap from 10 to 14 MHz off each centre and cross over at 12 MHz;
- the four slices together cover +-50 MHz, which holds a carrier of up to 90 MHz;
- a tuner's residual offset from its nominal centre is removed by the NCO of that slice, and the phase of slices 1 to 3 against slice 0 by the pilot loops.

With the timing loop, the NCOs and the pilot loops open, equal ``DELAY`` values that are a multiple of 5 frames, and every tap set at the reference tap (16384 there, the others 0), the block passes a tone of the carrier as in the table below.
The figures were measured in the reference model with tones of 256 LSB on the tuner words (4096 at the output for a gain of 0 dB), slice phases aligned at the rotator, and a window of 2,400 output samples.
Gains are within 0.3 dB of the table, and every other component of the output (images of the cubic resampler and of the interpolation, and aliases) is at least 20 dB below the output level of a tone of 0 dB gain, for any tone between -46 and +46 MHz.
The gain dips near the crossovers because the cubic Farrow resampler falls by 2.3 dB at 10 MHz and by 4.3 dB at 12 MHz in a 28 Msps slice, and its own images there lie 14 and 7 dB below the tone (see the plan, section "Combiner").

.. list-table:: Tone gains of the tuner plan
   :header-rows: 1

   * - tone (MHz)
     - position
     - gain (dB)
   * - -49.60
     - 13.6 MHz outside slice 0's centre, beyond the carrier
     - -23.95
   * - -46.10
     - 10.1 MHz outside slice 0's centre
     - -3.20
   * - -36.20
     - near the centre of slice 0
     - +0.50
   * - -25.95
     - overlap of slices 0 and 1
     - -2.69
   * - -24.00
     - crossover of slices 0 and 1
     - -4.71
   * - -22.40
     - overlap of slices 0 and 1
     - -3.22
   * - -11.75
     - near the centre of slice 1
     - +0.50
   * - -2.30
     - overlap of slices 1 and 2
     - -2.29
   * - 0.00
     - crossover of slices 1 and 2
     - -4.71
   * - +2.15
     - overlap of slices 1 and 2
     - -2.61
   * - +12.30
     - near the centre of slice 2
     - +0.49
   * - +21.65
     - overlap of slices 2 and 3
     - -2.19
   * - +24.00
     - crossover of slices 2 and 3
     - -4.71
   * - +26.20
     - overlap of slices 2 and 3
     - -2.50
   * - +36.35
     - near the centre of slice 3
     - +0.49
   * - +45.95
     - 9.95 MHz outside slice 3's centre
     - -2.84
   * - +49.85
     - 13.85 MHz outside slice 3's centre, beyond the carrier
     - -27.59

The tones lie on the 0.05 MHz grid of the window, and no two of them are an even number of MHz apart except the three crossovers, so the images of one tone (at even offsets of 2, 4 and 26 to 34 MHz) never fall on another tone.

A word that arrives while its region is full is dropped, and the slice's overflow flag (``STATUS.OVF``) is set.
Words are neither written nor flagged while the adc domain is in reset, sees the core domain in reset or does not see the core run, so the buffer cannot overflow then.
A word that arrives before the end of the APB transfer that clears ``RUN`` can still be dropped and flagged.

Output stream and pilot strobe
------------------------------

When ``CTRL.RUN`` is set, the core starts the run once the last run has ended (see "Tuner stream") and then waits until every region holds at least 32 words.
It then starts at the next frame boundary, and from there it processes one frame of four slice samples every four core cycles.
``dmd_valid`` rises with the first output sample of frame 0 and stays high in every core cycle while ``CTRL.RUN`` is 1.
Output sample ``4g + m`` (frame ``g``, branch ``m`` from 0 to 3) is on ``dmd_i`` and ``dmd_q`` in the ``m``-th cycle of output frame ``g``, so the first cycle with ``dmd_valid`` high carries branch 0 of frame 0.
After ``CTRL.RUN`` is cleared, ``dmd_valid`` falls within 4 core cycles and the samples in flight are discarded.

The rotator-to-output latency L_RO is 19 core cycles: output sample ``4g`` is on the ports 19 cycles after the cycle in which the rotator output register holds slice 0 of frame ``g``.
``dmd_pilot`` is registered at the east edge (one cycle), then delayed by ``PILOT_DELAY`` cycles.
The phase detector uses frame ``g`` when the delayed strobe is high in the cycle in which the rotator output register holds slice 0 of frame ``g``.
The back end holds ``dmd_pilot`` high for the four cycles of every output frame that carries pilots, PILOT_LEAD cycles before that frame leaves the ports, and software sets

    ``PILOT_DELAY = PILOT_LEAD - L_RO - 1 = PILOT_LEAD - 20``.

The least PILOT_LEAD that the block accepts is therefore 20 cycles, and the largest is 83 (``PILOT_DELAY`` is 6 bits).

APB
---

The slave follows APB3.
A transfer starts in any cycle with ``apb_psel`` high while the bridge is idle, so a setup phase that the bridge missed (for example in the cycles of its own reset release) is still served.
The bridge passes the transfer to the core domain by a four-phase request and acknowledge, holds ``apb_pready`` low meanwhile, and ends the transfer with ``apb_pready`` high for one cycle.
A transfer ends at most 16 ``apb_clk`` cycles after it starts.
``apb_prdata`` is zero outside the last cycle of a read.

A transfer ends with ``apb_pslverr`` high, and nothing is written, in these cases:

- the address is not in the map below, or a read-only register is written;
- the sine-table window is read or written while ``CTRL.RUN`` is 1;
- 0 is written to the field of a ``DELAY`` register (bits [7:0], whatever the other bits hold);
- the bridge sees the core domain in reset while the transfer is pending, even where the core has already executed it (a write may then have taken effect).

While the bridge itself is in reset, ``apb_pready`` is low.

Register map
------------

Addresses are byte offsets.
Fields not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4F424147
     - block identifier
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - [0] ``RUN``, [1] ``TLOOP_EN`` (timing loop closed), [2] ``PLOOP_EN`` (pilot loops closed)
   * - 0x008
     - ``STATUS``
     - RW1C
     - 0, except bit 9, which reads 1 until the core sees the adc domain out of reset
     - [3:0] ``OVF`` per slice (write 1 to clear), [7:4] ``UDF`` per slice (write 1 to clear), [8] ``STARTED`` (RO, 1 from the processing of frame 0 until ``RUN`` is cleared), [9] ``ADC_RESET`` (RO, the core sees the adc domain in reset), [10] ``SAT`` (write 1 to clear, an output sample was saturated)
   * - 0x00C
     - ``RATE_NOM``
     - RW
     - 0xEEEEEF
     - [23:0] nominal input advance per output sample, unsigned fraction of one input sample (28/30)
   * - 0x010
     - ``TLOOP``
     - RW
     - 0x0000030A
     - [4:0] ``KP`` shift, [12:8] ``KI`` shift of the timing loop
   * - 0x014
     - ``PLOOP``
     - RW
     - 0x00000A0F
     - [4:0] ``KP`` shift, [12:8] ``KI`` shift of the pilot loops
   * - 0x018
     - ``PILOT_DELAY``
     - RW
     - 0
     - [5:0] strobe delay in core cycles
   * - 0x01C
     - ``FILL``
     - RO
     - 0
     - [6:0], [14:8], [22:16], [30:24] fill of regions 0 to 3 in words, as the core sees it; after ``RUN`` is cleared each region empties by one word per core cycle, so ``FILL`` falls from the run's fill to 0
   * - 0x020
     - ``RATE``
     - RO
     - 0xEEEEEF
     - [23:0] input advance in use, equal to ``RATE_NOM`` while the timing loop is open or the core is stopped
   * - 0x030 + 4s
     - ``FREQ0`` to ``FREQ3``
     - RW
     - 0
     - [31:0] NCO phase step of slice s, in units of 2^-32 of a turn per frame
   * - 0x040 + 4s
     - ``DELAY0`` to ``DELAY3``
     - RW
     - 1
     - [7:0] alignment delay D_s of slice s in frames, 1 to 255
   * - 0x050 + 4s
     - ``TAPSET0`` to ``TAPSET3``
     - RW
     - 0
     - [5:0] equalizer tap set of slice s
   * - 0x060 + 4s
     - ``PCORR0`` to ``PCORR3``
     - RO
     - 0
     - [31:0] pilot loop integrator of slice s (0 for slice 0)
   * - 0x400 to 0x7FC
     - sine table
     - RW
     - none
     - word i at 0x400 + 4i: [31:16] cosine, [15:0] sine of angle 2 pi i / 1024
   * - 0x800 to 0xBFC
     - tap memory 0
     - RW
     - none
     - word {s, set} at 0x800 + 4 (64 s + set): [15:0] tap 0, [31:16] tap 1
   * - 0xC00 to 0xFFC
     - tap memory 1
     - RW
     - none
     - word {s, set} at 0xC00 + 4 (64 s + set): [15:0] tap 2, [31:16] tap 3
   * - 0x1000 to 0x13FC
     - tap memory 2
     - RW
     - none
     - present only with five taps: [15:0] tap 4

Taps are signed with 14 fraction bits (16384 is 1.0).
Tap ``(EQ_TAPS - 1) / 2``, rounded down, is the reference tap of every tap set (tap 1 with three taps): the combiner's modulation counts the delay of that tap (constant ``D`` in the plan, section "Combiner"), so a tap set whose main tap lies elsewhere turns its slice against the neighbours by 72 degrees per frame of difference.
The sine table and the tap memories are not initialized by any reset and keep their contents through every reset, so software loads the table and every tap set in use before ``RUN`` is set.
With three taps, bits [31:16] of tap memory 1 are stored and not used.

Writing 1 to ``STATUS.OVF[s]`` sends a clear request to the adc domain.
The flag reads 1 until the clear has been carried out (at most 16 core cycles), and a word dropped after the clear sets it again.
``STATUS.UDF[s]`` is set when slice s had to repeat its last input sample because its region was empty, while the core was reading and saw the adc domain out of reset.
``STATUS.SAT`` is set when an output sample with ``dmd_valid`` high was saturated on ``dmd_i`` or ``dmd_q``, that is, when the combiner's sum for that sample lay outside -32768 to 32767 on either component and the port carries 32767 or -32768 in its place.
The flag reads 1 from the core cycle after the one in which that sample is on the ports, and every read that the core executes from then on returns 1 until the flag is cleared.
Writing 1 to ``STATUS.SAT`` clears it, and writing 0 leaves it as it is.
It resets to 0 with the core domain (``core_rst_n``).

Changes while running
---------------------

``FREQ``, ``DELAY``, ``TAPSET``, ``RATE_NOM``, the loop gains and ``PILOT_DELAY`` may be written while ``CTRL.RUN`` is 1.
A new value of a slice's register is used for every frame of that slice from some frame onward, and the frame in which it takes effect is not specified.
A write to ``CTRL``, ``TLOOP`` or ``PLOOP`` while running may take effect in a different frame in each slice and each stage.
A change of ``DELAY`` makes slice s skip or repeat samples once.
Clearing ``TLOOP_EN`` freezes the timing loop, so ``RATE`` returns to ``RATE_NOM`` and the integrator is cleared; clearing ``PLOOP_EN`` clears the pilot integrators and corrections.
Clearing ``RUN`` clears the resampler state, the NCO phases, the loop integrators, the delay-line fill and the equalizer and combiner histories, so that every run starts from the same state.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - APB tap write to the word that the equalizer reads in that cycle
     - the write is held one cycle, so the sample in flight uses the old taps and the next sample of that slice the new ones
   * - APB tap read while running
     - served, on the memory's second port; it never delays the equalizer
   * - APB access to the sine table while running
     - PSLVERR, no access
   * - tuner word into a full region
     - dropped, ``OVF`` of that slice set
   * - read of an empty region
     - the slice repeats its last input sample, ``UDF`` of that slice set
   * - ``DELAY``, ``TAPSET`` or ``FREQ`` written while running
     - taken from some frame onward (above)
   * - APB transfer pending when ``core_rst_n`` falls
     - PSLVERR, or, if the bridge completes before it sees the core in reset, the correct read data; no access is executed twice or after it was answered
   * - APB transfer that starts while the bridge sees the core in reset
     - PSLVERR, not executed
   * - overflow clear request and a new drop in the same cycle
     - the flag stays set
   * - ``STATUS.SAT`` cleared by a write that takes effect in the core cycle after a saturated sample is on the ports, the cycle in which that sample sets the flag
     - the flag stays set
   * - ``core_rst_n`` and ``adc_rst_n`` together
     - each domain resets as alone; the buffer restarts empty

Resets
------

Each of ``core_rst_n``, ``adc_rst_n`` and ``apb_rst_n`` is asynchronous at its port.
Each domain synchronizes its own reset and the resets of the domains it depends on, with two flops on its own clock, on both edges.
Assertion therefore takes effect two clock cycles after the port falls, the clocks keep running during reset, and no register changes between clock edges.
The pointer, request and acknowledge synchronizers between domains have three flops, so a domain always sees a peer's reset before any pointer or handshake change that the reset causes.

.. list-table::
   :header-rows: 1

   * - reset alone
     - effect
   * - ``adc_rst_n``
     - clears tuner_if and its overflow flags. The core sees the adc domain in reset, holds its read pointers and its copies of the write pointers at zero, which flushes all four regions, and holds the timing loop. The output keeps running: each slice repeats its last input sample without setting ``UDF``, and reading resumes at a frame boundary once every region again holds 32 words, every region beginning on one instant (see "Tuner stream").
   * - ``core_rst_n``
     - clears the whole core, registers included, and drives ``dmd_valid`` low. tuner_if sees the core in reset, clears its overflow flags, takes no words and holds its write pointers and its copies of the read pointers at zero; its counts of instants run on. The bridge answers PSLVERR as given above.
   * - ``apb_rst_n``
     - returns the bridge to idle with ``apb_pready`` low. A request that the core had already taken completes once in the core. The core takes a request only on a low-to-high change that it sees after its own reset, so a request left high across a core reset is never executed.

A reset must be held low for at least 8 cycles of the slowest clock that observes it, with the clocks running.
That covers the two flops of assertion in its own domain plus the three flops of a pointer or handshake synchronizer in the observing domain, with margin for the phase between the clocks.

.. list-table::
   :header-rows: 1

   * - reset
     - observed by
     - minimum length
   * - ``core_rst_n``
     - core, adc and apb domains
     - 160 ns (8 ``apb_clk`` cycles)
   * - ``adc_rst_n``
     - adc and core domains
     - 67 ns (8 ``core_clk`` cycles)
   * - ``apb_rst_n``
     - apb domain, and the core through the request
     - 160 ns (8 ``apb_clk`` cycles)

The first access after a reset:

- After ``apb_rst_n`` rises, a transfer that starts in the first ``apb_clk`` cycle is served once the bridge leaves reset, two cycles later.
- After ``core_rst_n`` rises, the bridge sees the core in reset for two to three more ``apb_clk`` cycles, and a transfer that starts in that time ends with PSLVERR. Later transfers are executed.
- After ``adc_rst_n`` rises, tuner words are taken from the third ``adc_clk`` cycle on; earlier words are ignored and not flagged.

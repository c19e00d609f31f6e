Runs mut1 and mut2: mutants
===========================

``signoff run signoff/orvieto_bag.toml --only mutants`` on commit 43656c9 stopped before drawing any mutant, because the bench with no mutant
on does not pass on the RTL as Yosys reads it (read_slang, proc, flatten and the tool's tidying passes), while all twelve runs pass on the RTL.

Tool lines::

    ERROR mutants      0 of 1 items passed, 253 s
        error run: with no mutant on, run test=workload,seed=1 of orvieto_bag_tb does not pass on the RTL as Yosys reads it:
        BENCH FAIL [workload] t=200000.000 ns: watchdog: run not finished after 200000 ns

The other runs' logs show the same picture: no output in datapath, pilot, tagorder and workload, "the output did not lock to the model" in the
reset, tapcollide and underflow runs, and in overflow ``FILL with reads stopped: read 0x01c = 0x00000040, expected 0x3f404040``, so only region 0
of the elastic buffer fills. regs passes.

Cause: tuner_if wrote the Gray write pointer of one region by a variable part-select, ``wptr_gray[7*word_tag +: 7]``. Yosys turns it into a
masked merge whose data is a 7-bit vector read at a negative offset, ``_9171_[$signed(_0658_) +: 28]`` with ``_0658_ = -(3'h7 * tag)``, and
Verilator warns on that line::

    %Warning-SELRANGE ... mutated.v:6057:25: Extracting 28 bits from only 7 bit number

A four-line test shows Verilator shifting the value right instead of left there, so only region 0's pointer ever moved; Icarus evaluates it
correctly. Yosys maps the select to correct gates, so the synthesized netlist is not expected to carry the fault, but that has not been
checked by a gate-level simulation.

Fix: the write now loops over the four regions with constant offsets. With it, the Yosys-read netlist passes all twelve runs in a scratch
build that repeats the tool's commands, and the RTL still passes all twelve.

Run mut2 (the commit with the fix) then drew the mutants, in 8 minutes on three cores::

    OPEN  mutants      1 of 2 items passed, 477 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

The control-logic draw passed. The survivors:

.. list-table::
   :header-rows: 1

   * - mutant
     - place
     - why the bench misses it
   * - 4
     - clock_ctrl: trigger edge detect (``~trigger_prev`` inverted)
     - no run uses test mode
   * - 13
     - clock_ctrl: adc trigger synchronizer stage stuck at 1
     - no run uses test mode
   * - 17
     - clock_ctrl: core clock-gate enable stuck at 1
     - the gate is open in functional mode anyway; no run uses test mode
   * - 102 (control)
     - clock_ctrl: core scan mux select stuck at 0
     - no run uses shift mode
   * - 8
     - equalizer: ``~collide`` stuck at 1, so a colliding tap write is never held
     - the tap-collision run does not see it; not analysed further
   * - 28
     - tuner_if: slice 3's overflow clear edge
     - not analysed
   * - 100 (control)
     - regbank: ``settle[0]`` stuck at 1 (arming after a core reset)
     - not analysed

Each needs a better test: a bench run of the clock controllers in capture and shift, a collision check that sees the held write, and the two
reset and clear cases. Mutants are not part of CI yet.

Run mut3 (bench of commit 01136b9) answers every survivor with a better test, and signoff-1 repeats it:

.. list-table::
   :header-rows: 1

   * - mutant
     - caught by
   * - 4, 13, 17, 102
     - regs: capture with exact pulse counts seen at RATE, FILL and ``apb_pready``, and an APB access on ``scan_clk`` alone in shift
   * - 8
     - tapcollide: writes to the tap word in use, in consecutive cycles of a frame in shift, where exactly one takes a cycle longer
   * - 28
     - overflow: the flags are cleared with the core stopped in capture, and one dropped word per region must set all four again
   * - 100
     - reset_core: a request held across a core reset in capture is never answered

The draw is then caught 30 of 30 over all modules and 20 of 20 in control logic; a second draw (``--seed 2``) 27 of 30 and 17 of 20.
Its six survivors are an equivalent Booth digit, a half-cycle shift of the gated core clock, a PILOT_DELAY that no run uses, a port-B enable that the kit's RAM model ignores, a bridge register that changes only if the master breaks APB, and a resampler valid that needs RUN cleared and set within 12 cycles.
Mutants and coverage now run in CI.
The shift-mode parts of regs and tapcollide hold only for the RTL and the synthesized netlist: in the final netlist ``scan_en`` switches the flops to their chains, and gate-level simulation of those runs fails there (run signoff-1).

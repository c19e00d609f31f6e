Pin diodes
==========

An antenna count on the GDS of run lay-3 (commit b2005ab), with the metal and gates inside the SRAMs included and each driver or diode counted only from the metal that joins it, found two nets over the kit's ratio of 200:

::

    u_equalizer.g_tap[1].u_tap.g_256.u_macro/A_ADDR[0] (net7693): 239 on Metal3
    u_align_delay.u_dl1.g_512.u_macro/A_ADDR[7] (net8833): 223 on Metal3

The sign-off's antenna check and the flow's ``check_antennas`` read the macros' LEF views, which do not show the macro's own wire, so neither could see these nets. The kit's own deck passes most such nets, because it counts a driver that only a higher metal joins.

Cause
-----

- An SRAM input carries the macro's own wire, up to 41% of the kit's ratio (81.5 at ``A_ADDR[7]`` of the two-port macros), which the abstract does not show.
- ``repair_antennas`` puts its diodes beyond the 40 um halo, so a diode joins the pin through whatever layers the route takes.
- A new route moves such faults to other nets, so mending the two nets alone would not hold.

Change
------

- Three rows of sites are put back inside the halo along every SRAM's pin edge, 3 um from the macro, under a hard blockage (``flow/tapcell.tcl``, commits 4ec9010, fda4e4b and b2d9c9e). Along EB's east edge each row runs on into the row beyond the halo, because no strap crosses a row that short.
- After global route and its repairs, every SRAM input gets an ``sg13g2_antennanp`` in those rows, in line with its pin where a site is free, and every gate input on an SRAM output net gets one next to its cell (``flow/pin_diodes.tcl``). The ECO keeps each diode on its pin's net when it buffers the pin.
- ``make check-antenna-gds`` runs the kit's deck and the strict copy on the final GDS and fails on a fault of either (``tools/antenna_gds.py``, commits ef35991 and 9f398d6). Its bad case fails with the 4 faults that it is built to show.
- The change was read once against the plan (design review, "Review of the pin diode rows").

Run pin-1
---------

``make signoff`` from a clean clone of 9f398d6 with an empty build folder, 8 threads, the whole flow from synthesis.
The diode step printed:

::

    Pin diodes at EB: 308, blockages over the free sites: 185
    Pin diodes at DL0: 312, blockages over the free sites: 222
    Pin diodes at SIN: 154, blockages over the free sites: 110
    Pin diodes at TAP0: 308, blockages over the free sites: 209
    Pin diodes at DL1: 312, blockages over the free sites: 215
    Pin diodes at TAP1: 308, blockages over the free sites: 209
    Pin diodes: 1702, farthest 16.57 um from its pin (x plus y)
    Gate diodes at SRAM outputs: 232

The legalizer moved the gate diodes up to 51.7 um; 69 of the 232 stand more than 10 um from their gate's cell, since the capture flops at the SRAM outputs stand close together.
The ECO buffered EB ``A_DIN[21]``, whose pin diode is reached sideways, and ended with no violation in ``check_antennas``.

The kit's deck passed the GDS. The strict copy failed one net, which is not at a macro:

::

    FAIL strict Ant.b at (619.91, 441.04): ratio 200.8, over from Metal3 (5 categories)
    FAIL strict Ant.b at (620.17, 439.44): ratio 200.8, over from Metal3 (5 categories)

Both markers are gates of ``u_resampler.digit[61]`` pin D (net4977), which ``check_antennas -verbose`` put at 199.82 on Metal3, against 200. Its driver joins the net only on Metal4. In the same report 25 gate inputs read between 180 and 199.82. ``repair_antennas -ratio_margin 10`` on the final database found no violation and added no diode. The kit's limits on these layers are cumulative ratios, and the cause was not traced further.

The sign-off failed ``drc`` with 112 NW.b markers (NWell space or notch under 0.62 um) along the pin diode rows of DL0, SIN, TAP0, DL1 and TAP1. The blockages over the free sites kept the fill out, so diodes one or two sites apart stood with bare gaps between them:

::

    FAIL  drc          3 of 4 items passed, 1152 s
            fail rule/NW.b: 112 of '5.1.NW.b : Min. NWell space or notch (same net). ...' at (2006.40, 1333.52) in orvieto_bag, ...

Three other own checks failed, the clock table, the scan-enable check and that check's bad case, so 19 of the 23 own checks passed:

::

    func     slow    core       core_clk  8260   2643   2.306  2.510  2.761  0.455  MISS
    FAIL select apb after fall: the select moves from 20.649 ns, scan_clk is low at the mux from 20.785 ns

- The core tree's latest sinks are the 49 flops behind ``u_regbank.u_gate_command``, at 2.705 to 2.761 ns against 2.7 ns; every other sink is at most 2.630 ns.
- At the fast corner ``scan_en`` reaches the select of the APB clock mux 0.649 ns after the port, before ``scan_clk`` has fallen there (0.785 ns), so a change in the first part of the low phase could cut a pulse. The check's bad case expects a fixed set of failures and no longer matches this layout.

Lay-3 reused mend-1's synthesis and placement, so pin-1 is the first layout of the present RTL from an empty build folder. A run of b2005ab from an empty build folder was not made, so it is not known how much of the two misses comes from the pin diode rows and how much from the new synthesis and placement.

ECO changes, run pin-2
----------------------

- A gate input (macro inputs aside) whose cumulative ratio in ``check_antennas -verbose`` reaches 95% of its limit gets a diode beside its cell, and its net is routed again, before the antenna rounds (commit bc4c4c1).
- Before its fill, the ECO removes every hard blockage inside a pin diode row, so that the free sites are filled (commit 3e24aef).

Run pin-2 is ``make signoff`` from a clean clone of 8717c02 on a copy of pin-1's build folder, so the flow ran from the ECO on (stage keys of the earlier stages unchanged). Its first start, at 3e24aef, stopped at the margin step on a call that the database object does not have; the step was then run alone on pin-1's final database (11 diodes, legalized and routed; the rerouted net4977 then broke the ratio at another of its loads, ``fanout4977/A``, 244.2 on Metal3, which is what the antenna rounds after the step mend) before the run was started again. The ECO printed:

::

    Gate inputs at 95% of an antenna ratio or more, diodes added: 12
    Antenna buffer at u_eb.g_256.u_macro/A_DIN[21], (199.1, 536.7) um
    Antenna repair rounds: 2, buffers at macro pins: 1
    Blockages over the pin diode rows removed for the fill: 1150
    slow: setup WNS 0.101 TNS 0.000, hold WNS 0.185 TNS 0.000 (ns)
    fast: setup WNS 3.078 TNS 0.000, hold WNS 0.045 TNS 0.000 (ns)

and the sign-off and the antenna check on the GDS:

::

    SIGNOFF OPEN orvieto_bag (not signed off): 29 passed; open: record; not applicable: frozen, rebuilt, levels, faults
    PASS  drc          3 of 3 items passed, 1046 s
    PASS no antenna violation in 31 categories of either deck

.. list-table:: Antennas and the layout before and after (sign-off figures unless stated)
   :header-rows: 1

   * - figure
     - lay-3 (b2005ab)
     - pin-1 (9f398d6)
     - pin-2 (8717c02)
   * - nets over 200 in the strict count on the GDS
     - 2 (239 and 223, both at SRAM address pins)
     - 1 (200.8, a flop's D pin)
     - 0
   * - kit's antenna deck on the GDS
     - not run
     - passes
     - passes
   * - antenna cells (flow's report)
     - not read
     - 2,155
     - 2,167
   * - drc
     - passes
     - 112 NW.b
     - passes
   * - setup, hold
     - +0.045, +0.047 ns
     - +0.102, +0.055 ns
     - +0.101, +0.055 ns
   * - power in steady output
     - 129.31 mW
     - 127.87 mW
     - 127.87 mW
   * - cell area
     - 1,297,500 um2
     - 1,299,600 um2
     - 1,299,700 um2
   * - core tree, slow corner
     - 2.286 to 2.612 ns
     - 2.306 to 2.761 ns
     - 2.306 to 2.761 ns
   * - own checks of ``make signoff``
     - 21 of 21
     - 19 of 23
     - 20 of 23

The ECO's margin step left the tree as pin-1 had it, so the core tree's miss at ``u_regbank.u_gate_command`` and the APB mux's select timing stay as in pin-1 (``signoff/pending``). IR drop reads 0.10% and 0.08% (VDD, VSS).

Not done
--------

- The tree's late bank and the APB mux's select timing were not mended: this work changes only the antenna protection.
- ``flow/eco_spares.tcl`` (the metal-only change on a release) does not move a pin diode when it cuts a pin from its net; it was not run on this layout.
- About ten pins of each north and south macro lie under a strap, whose via stacks block a straight Metal2 drop, and EB's diodes are reached sideways. The strict count on the GDS is the only check of how the router joined them.
- The strict count takes about half an hour on 8 threads, beside the kit's deck.

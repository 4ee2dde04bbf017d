Second metal-only change on the release 1.2 top
===============================================

STATUS.list_emptied was made safe at every reset (the specification, section Empty lists) by stage 13
(``make gds-top-eco2``) on stage 12's routed top, with the gate patch ``eco/list_emptied_reset.tcl`` and
the constraint ``eco/list_emptied_reset.sdc``, which replaces the first change's for the top that ships.
The figures are those of the working build of commit ``962e2a1`` (8 threads). The stage took 10 s.

What the stage did
------------------

It read stage 12's database (``build/flow/mld_top_eco/final.odb``), took 8 spare cells that were still
unused and gave new connections to 3 that the first change had taken, then routed 21 changed nets again
by an incremental route. Two nets of the first change lost every pin (``eco_snapshot_d`` and
``eco_snapshot_d_n``) and were removed. The event flag is the first change's snapshot flop,
``spare_c05r3_dff1``, whose D now comes from an XNOR of its own output with the capture's event, so it no
longer sees the core reset.

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - Cell
     - Use
     - Function
   * - ``spare_c05r3_oai0``
     - rewired
     - capture and an event pending or arriving (was the snapshot's reset term)
   * - ``spare_c05r3_xnor20``
     - taken
     - next value of the event flag
   * - ``spare_c05r3_mux20``
     - rewired
     - the copy's next value, inverted (was the snapshot's hold term)
   * - ``spare_c06r3_inv1``, ``spare_c06r3_hdff1``
     - taken
     - the copy of the event flag on ``hclk``
   * - ``spare_c04r3_oai0``, ``spare_c05r3_hdff0``, ``spare_c05r3_buf0``
     - taken
     - copy valid, stored inverted, and its buffer
   * - ``spare_c06r3_xor20``, ``spare_c06r3_nand20``
     - taken
     - flag differs from its copy, and copy valid
   * - ``spare_c06r3_nor20``
     - rewired
     - the set of STATUS.list_emptied at a transfer start (was the snapshot's take)

The first attempt drove the copy-valid flag's three loads, in groups ``c04r3``, ``c05r3`` and ``c06r3``,
from the flop's QN alone and broke the slew limit on four pins (up to 387.8 ps against 320 ps at
``spare_c06r3_nand20/A``). The spare buffer of group ``c05r3`` now drives the two logic loads, and the
stage met every limit.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (the stage's extracted timing)
     - Release 1.2 top
     - Top that ships
   * - Setup WNS at SS
     - +42.0 ps
     - +42.0 ps
   * - Hold WNS at SS and FF
     - +25.7 and +9.1 ps
     - +25.7 and +9.1 ps
   * - Setup, hold, slew, load, fan-out and port violations
     - 0
     - 0
   * - Router violations, antennas
     - 0, 0
     - 0, 0
   * - Cells added, resized, moved, removed
     - 0
     - 0

The crossing's path from the event flag to the copy keeps +460.4 ps against its 909 ps bound, and the
event flag's output reaches a slew of 293.9 ps with four loads (the XNOR, the copy's AO22, the XOR and
the next flop's scan input). The router needed four passes (2, 1, 1 and 0 violations) and never stopped on
a pin without access points, so the retry for DRT-1231 has still not run.

On the same build, the layers below M1 of the new GDS equal the base top's (``BASE LAYERS PASS``), its
DEF holds the base's 724,528 components with none added, removed, resized, moved or turned
(``ECO INSTANCES PASS``), the new netlist was proved equivalent to the RTL after both patches in 13 s, and
the release 1.2 netlist was shown to differ from that RTL at ``ahb_hrdata[1]`` after 28 frames. The
release run repeats each of these as a step of ``make signoff``.

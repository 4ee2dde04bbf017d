Metal-only change of function on the routed top
===============================================

STATUS.list_emptied (the specification, section Empty lists) was added to the
routed base top of release 1.2 by stage 12 (``make gds-top-eco``), with the
gate patch ``eco/list_emptied.tcl`` and its constraint
``eco/list_emptied.sdc``. The figures below are those of ``make record`` on a
fresh clone of ``8096a10`` (8 threads); the working build of the same commit
gave the same DEF, GDS and netlist (SHA-256 ``ff6dbb4d...`` for the DEF,
``edfe529d...`` for the GDS). The stage took 8 to 10 s.

What the stage did
------------------

It read the routed base top (``build/flow/mld_top/final.odb``), disconnected
the tied inputs of the 41 spare cells that the patch names, joined them to
the design's nets and to 36 nets of their own (``eco_*``), and routed the 74
changed nets again (38 of the base's among them) by an incremental route. It adds,
removes, moves, resizes and swaps no instance, which ``make eco-instances``
shows on the DEFs, and the base layers of its GDS equal the base's
(``make eco-base-layers``). Sources that the patch does not name by pin it
finds by function: the two nets that are 1 when any bit of a beat's metric is
0 were found by evaluating the Liberty functions of their cones
(``_13822_`` and ``_13879_``), and the read path's input is the port buffer
of ``ahb_hrdata[1]``.

=============================== =========== ===========
Figure (the stage's extracted   Base top    Changed top
timing)
=============================== =========== ===========
Setup WNS at SS                 +42.0 ps    +42.0 ps
Setup WNS at FF                 +255.6 ps   +255.6 ps
Hold WNS at SS                  +25.7 ps    +25.7 ps
Hold WNS at FF                  +9.1 ps     +9.1 ps
Setup, hold, slew, load,        0           0
fan-out and port violations
Router violations, antennas     0, 0        0, 0
Cells added, resized, moved,    \-          0
removed
=============================== =========== ===========

The paths through the changed nets (``reports/eco_paths.rpt``) keep at least
+217.8 ps of setup at SS (``u_ahb_regs.address_q[1]`` to ``ahb_hrdata[1]``)
and +29.9 ps of hold at FF; the new crossing's snapshot flop
(``spare_c05r3_dff1``) meets hold at FF by +35.0 ps from the core reset
register. No delay cell was needed, so the hold of the new paths, the
crossing flops included, is met without new instances.

Timing closed in metal: six spare buffers act as repeaters, two on the
event's way along the spine (``spare_c10r3_buf0``, ``spare_c08r3_buf0``),
one on the write strobe of the AHB-Lite block (``spare_c03r3_buf0``) and
three on the read path (``spare_c06r3_buf0``, ``spare_c04r3a_buf0``,
``spare_c07r3_buf0``), and the event crosses the die as the inverted output
of its east register. Review row I14 gives the first attempt, whose bare
wires broke the slew limit.

The detailed router ended with no violation after six passes (33, 17, 35, 7,
6 and 0 violations). It never stopped on a pin without access points
(DRT-1231), so the stage's retry, which destroys the wires of the nets named
in that message and routes again, has still not run on any layout.

Spares taken
------------

============ =================================================================
Group        Cells taken
============ =================================================================
c11r3        nor2 (a beat's metrics both empty), nand2, mux2, two inverters,
             xor2 as an inverter, oai, aoi, dff0 (earlier beats empty)
c11r2        mux2, nor2, dff0 (the event register)
c10r3, c08r3 buf0 each: repeaters of the event
c05r3        dff0 (pending events), dff1 (snapshot), nand2, two inverters, aoi,
             nor2, mux2, oai
c06r3        hdff0 (list_emptied, stored inverted), inverter, nor2, mux2, oai,
             buf0
c03r3,       nand2, nor2, aoi, oai, buf0 each: the decode of a word write of
c04r3a       STATUS with bit 1 high
c07r3,       buf0, mux2: the read path into the port buffer of
c07r3a       ``ahb_hrdata[1]``
============ =================================================================

What each region has left is in the integration notes, section Spare cells.

First ECO stage after detailed route
====================================

Both levels now end their layout with stage ``11_eco``. It opens the routed
database with the views of SS and FF (the top with its tiles' Liberty
abstracts), extracts the routed wires, reads the constraints again after the
parasitics and counts setup, hold, slew, capacitance and fan-out violations.
Where there are none it changes nothing and writes the final views. Otherwise
it repairs them with the flow's own margins (``repair_design`` for slew and
load, ``repair_timing`` for setup at the route stage's margin of 0 and for
hold at 5 ps with the delay cells freed), places only the new, resized and
moved cells while every other cell is locked, removes the wires of each net
whose pins changed or moved and routes those nets again incrementally. The
route checks of stage 10 and the supply and macro checks follow, and the
stage fails if any violation or check remains. A round that leaves as many
violations as before ends the repair, and three rounds at most are run.

All runs were made from commit ``e40779f`` with the stage's files in the
working tree, in a build of their own, on cores 8 to 11. The layout stages run
on the 8 threads of the level settings.

Routed levels
-------------

Neither level had anything to repair:

::

   eco: nothing to repair (setup WNS 11.1 ps at ss, hold WNS 6.2 ps at ff, slew 0, cap 0, fanout 0)
   eco: nothing to repair (setup WNS 16.3 ps at ss, hold WNS 5.8 ps at ff, slew 0, cap 0, fanout 0)

The first line is the tile's, the second the top's, and both equal the
extracted figures that stage 10 reported in the same build before the change.
The final views that stage 11 writes are the same, bit for bit, as those that
stage 10 wrote then, and so are the GDS and the abstracts (SHA-256, first 16
digits):

=========================== ================== ==================
File                        Tile               Top
=========================== ================== ==================
``final.def``               160cfcbc4e3f4b01   a13051f6b7a58cdf
``final.v``                 d68346df0c31c119   b44d2cdba5d6c485
``final.gds``               6fb49ed92a64b923   8afcbf12960be3a5
``final.spef``              e534453e41634458   e73ab0ca85850f9f
``final.odb``, ``11_eco``   a19fbb453c35768d   d847695160e3c7ff
SS Liberty view             83d351fdb410c3bc   d82a77fc6fffc139
=========================== ================== ==================

A build of both levels from the synthesized netlists through the GDS and the
abstracts took 2 min 32 s and gave the same hashes. Stage 11 took 4 to 8 s
on the tile and 4 to 6 s on the top.

Planted violations
------------------

``make eco-test-tile`` copies the routed tile and writes a copy of its SDC
with violations planted by ``tests/eco/plant.tcl``: the period 19 ps shorter
(890 ps), 8 ps more hold uncertainty (16 ps), a slew limit of 250 ps on the
whole design, and load limits at 90% of the present load on the four outputs
nearest their library limits at SS (three input buffers and one gate in
``u_residual``). The ECO stage then runs on the copy in a scratch folder.
One round cleared every violation:

============================== ============= =============
Figure                         Routed        After ECO
============================== ============= =============
Setup WNS / TNS at SS (ps)     -7.9 / -55.6  +0.2 / 0
Setup WNS at FF (ps)           +205.7        +206.0
Hold WNS at SS (ps)            +9.7          +21.4
Hold WNS / TNS at FF (ps)      -1.8 / -5.8   +4.8 / 0
Setup violations               29            0
Hold violations                10            0
Slew violations                19            0
Load violations                4             0
Router violations / antennas   0 / 0         0 / 0
Design area (um2)              5,467         5,563
============================== ============= =============

The stage added 1,638 cells (1,633 delay cells, five buffers), resized 62
(35 to another drive, 27 to another threshold) and removed none. It routed
3,463 nets again and took 12 s, the whole test 18 to 21 s. Most of the delay
cells pad endpoints that meet hold narrowly: the repair aims at the flow's
5 ps margin, and the planted uncertainty takes 8 ps off every hold check.

None of the 34,110 cells that the ECO kept (taps included, fill left out)
moved, which a comparison of the two DEFs confirms. The router did move the wires of 58 nets that the ECO had
not touched, as it makes way for the new routes, so an ECO can change wiring
outside its own list.

The test was seen to fail twice. With the period left as it is
(``ECO_PLANT_PERIOD_CUT=0``), it stops with ``eco-test: no setup_violations
planted``. With the period 300 ps shorter, the stage itself fails after three
rounds with 6,044 setup violations left, and leaves no database.

Plant that follows the slack
----------------------------

The fixed cut of 19 ps planted no setup miss once the tile kept +21.4 ps of
setup at SS by the flow's own timing, with its spares (release 1.2's base,
``make record`` on a fresh clone of ``8987688``): ``eco-test: no
setup_violations planted``. The period and the hold uncertainty now move by
the routed tile's own worst slack of each side plus a planted miss of 5 ps
(``ECO_PLANT_SETUP_MISS``) and 2 ps (``ECO_PLANT_HOLD_MISS``). On that tile
the plant gave a period of 882.6 ps and 16.9 ps of hold uncertainty; the
stage repaired 43 setup, 11 hold, 181 slew and 4 load violations in one round
and the route checks passed. With ``ECO_PLANT_SETUP_MISS=-25`` (a period of
912.6 ps) the test stops with ``eco-test: no setup_violations planted``.

Top trial
---------

The top was tried once by hand with its SDC at 880 ps, 16 ps of hold
uncertainty and a 250 ps slew limit. Sixteen setup endpoints (-12.7 ps) and
one hold endpoint (-2.2 ps) were cleared in three rounds and 36 s, with 1,945
cells added, 415 resized and 5 moved by the repair, and the route checks
passed.

An earlier trial with a 150 ps slew limit went wrong, and the stage was
changed for it. The tiles' own output pins break such a limit, which no repair
can cure, while ``repair_design`` with the top's 100 um wire limit buffered
468 long wires that met every limit. Setup fell from -12.7 to -255 ps, and the
second round's route left 706 router violations, which only the extraction
then caught. The ECO now gives ``repair_design`` no wire length limit, counts
the router's violations right after each route and stops when a round gains
nothing.

First real repair, on the top
-----------------------------

Once the abstracts wrote the tile's models without joint switching
(model-compare-third), the top was synthesized and laid out again on them
(commit ``0d81efa``). Its routed database then had two slew violations, and
sign-off's electrical check later found ``z_valid`` meeting logic with no
buffer. The stage as first written made things worse:

::

   eco: routed, setup 0 (WNS ss 21.5, ff 245.5 ps), hold 0 (WNS ss 19.8, ff 7.5 ps), slew 2, cap 0, fanout 0
   eco: after round 1, setup 30 (WNS ss -265.1, ff 75.9 ps), hold 0 (WNS ss 20.0, ff 5.3 ps), slew 2, cap 0, fanout 0

``repair_design`` on the whole routed top found 168 slews under its margin,
202 long wires and 97 nets near the tiles, resized 265 cells and inserted 268
buffers, which cost 287 ps of setup. The two real violations stayed, because
both were SE pins of the traceback's clock gates on one ``scan_en`` leaf net,
and the flow holds the ``scan_en`` tree with dont_touch. That net ran from its
buffer at x = 570 um to a clock gate at x = 228 um (390 um of wire, 614 ps at
the far SE pin against a 320 ps limit), since the gates moved after the tree
was built. The timing repair of stage 8 had also taken the buffer off
``z_valid``.

The stage now frees only the violating nets and the cells on them, holds every
other net and cell with dont_touch while ``repair_design`` runs at no margin,
and gives every object back its own setting afterwards. It also counts the
ports whose net reaches logic with no buffer between, and puts a ``BUFx2``
back at each. On the same database (commit ``16fc5c2``):

::

   eco: routed, setup 0 (WNS ss 21.5, ff 245.5 ps), hold 0 (WNS ss 19.8, ff 7.5 ps), slew 2, cap 0, fanout 0, port 1
   eco: electrical repair on 1 nets: scan_en_tree_1_122_net
   eco: buffer added at port z_valid
   eco: round 1, 9 cells added, 1 resized, 0 moved, 0 removed, 12 nets routed again
   eco: after round 1, setup 0 (WNS ss 21.5, ff 245.5 ps), hold 0 (WNS ss 19.8, ff 7.5 ps), slew 0, cap 0, fanout 0, port 0

The planted tile test still passes with the narrower repair: its 19 slew and
4 load violations lie on four nets, which were mended in the same single
round, with setup at +0.4 ps and hold at +4.7 ps after it.

Not checked
-----------

The retry on a pin without an access point (DRT-1231) never ran, since no
route stopped so. The abstracts now open ``11_eco``. Sign-off was not run on
the repaired test tile. A failing route check inside the ECO was never
planted.

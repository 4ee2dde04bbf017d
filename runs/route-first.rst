First clock tree and route of the tile and the top
===================================================

Both levels were taken from their placement through the clock tree, repair
against the built tree at SS and FF, global route, fill and detailed route,
with ``make route-tile gds-tile abstract-tile route-top gds-top`` on 8
threads. The tile ran from the flow at commit ``77aeb9b``, the top from
``53c000d`` and ``12b587f`` (its netlist synthesized again against the routed
tile's slow view). The tile took 75 s from its floorplan to its three views,
the top 5 minutes with its synthesis. The routed tile then went through the
full sign-off, ``signoff run signoff/mld_tile.toml --out
build/signoff/mld_tile-full``.

The flow's own figures below come from parasitics that the router's
extraction wrote to SPEF and read back, with the constraints read again after
them, so that port budgets count from the mean arrival on the extracted tree.
SRAM timing rests on typical-only views, so the top's SRAM paths are
estimates.

================================ =============== =============== =============== ===============
Figure                           Tile, tree      Tile, routed    Top, tree       Top, routed
================================ =============== =============== =============== ===============
Setup WNS / TNS at SS (ps)       +3.8 / 0        +11.1 / 0       +10.0 / 0       +11.5 / 0
Setup WNS at FF (ps)             +220.0          +224.7          +199.1          +222.9
Hold WNS at SS (ps)              +10.2           +17.7           +5.7            +23.2
Hold WNS at FF (ps)              +6.2            +6.2            +5.6            +7.9
Register file group at SS (ps)                   +44.2
Router violations / antennas                     0 / 0                           0 / 0
Cells (no fill or taps)                          32,382                          15,833
Cell area (um2)                                  5,415                           2,332
================================ =============== =============== =============== ===============

The top's cells and area leave out its SRAMs and tiles. Sign-off timed the
routed tile at +39.7 ps of setup at SS and +3.2 ps of hold at FF on a run
from the same flow before the port buffers (below), against +28.2 and +4.9 in
the flow's own report of that run.

::

   setup ss wns_ps 11.1 tns_ps 0.0
   hold ss wns_ps 17.7 tns_ps 0.0
   group regfile_read ss wns_ps 44.20
   setup ff wns_ps 224.7 tns_ps 0.0
   hold ff wns_ps 6.2 tns_ps 0.0
   route: 0 router violations, 0 antenna violations

Clock trees
-----------

The tile's tree has 470 buffers (BUFx4 to BUFx12f, a BUFx16f root) for 7,734
flops and 39 clock gates, at 287 to 303 ps of latency and 15 ps of skew by
the tree builder at SS, with the gated branches balanced against the free
ones. Its trunk is routed on M5 and M6. The top's tree runs from the north
``clk`` pin along the spine on M6 and M7, with 294 buffers. The tiles are
sinks with their inner latency from their views, so the tree reaches their
``clk`` pins at 311 to 322 ps and the top's 2,614 ``clk`` flops at 613 to
636 ps, which matches the tiles' own flops. The 24 SRAMs land at 618 to 634
ps. ``hclk`` has its own tree of 80 buffers at 292 to 295 ps.

We first took the SRAMs off the clock before the tree and hung each on the
leaf net of its nearest flop or clock gate afterwards, because a stock tree
builder is known to clock macros with the blocks and far ahead of the flops.
With this tool that made them worse: most R SRAM neighbours sit behind clock
gates, so the R SRAMs were clocked 150 to 200 ps before the mean, and the
write data that comes straight from the west ports missed setup (-14.4 ps
after the tree, -26.7 ps at global route, from ``u_rbuf.u_ram6`` and
``u_zbuf``). Left on the tree, the same run met setup by 2.2 ps after the tree
and 27.6 ps routed, so the SRAMs stay on it.

Hold
----

Every tile input loads its registers with no logic between, against a hold
budget of zero from the mean clock arrival. With 5% derates on some 300 ps of
tree, each of about 2,800 such endpoints (R context rows and register file
entries) started 30 to 50 ps short at FF after the tree. Hold repair stopped
at its buffer cap (5,836 buffers) with -50 ps left. Raising the cap and
freeing the platform's delay cells (``HB1xp67`` to ``HB4xp67``) for hold
repair alone met hold with 4,867 cells, and a buffer on every port then
brought that to 3,124 plus 559 at global route. The top's hold repair added
1,605 cells after the tree and 1,266 at global route, most of them on the
SRAM inputs.

Flow timing against sign-off
----------------------------

The first routed tile read -56.8 ps of hold at SS in the flow's own report,
while sign-off passed every slack item on the same DEF. The report had run
``extract_parasitics`` without reading the result, so the timer saw no wire
at all. Reading the SPEF back and the constraints after it gave +19.9 ps at
SS and +4.9 ps at FF, against sign-off's +20.3 and +3.2.

Estimates from the extraction rules (a hook in ``tools/layout``) after the
tree took the tile from 5,538 to 5,355 um2 of cells and its global-route
setup slack from +5 to +23 ps, against the platform's wire values with the
clock on M5.

Sign-off of the tile
--------------------

The first full run, on the tile before the two fixes below, failed in eight
checks from one cause and in one of its own:

- ``rtl``, ``structure``, ``crossings``, ``equiv``, ``power``, ``ir`` and
  ``gatesim`` could not read the final netlist (``Cannot add cell
  \scan_en_tree_1_0 because a signal with the same name was already
  created``), and ``parasitics`` failed on the same 355 nets
  (``scan_en_tree_1_0`` and 354 more), because each buffer of the
  ``scan_en`` tree drove a net of its own name. The nets now carry a
  ``_net`` suffix.
- ``electrical`` failed ``port_buffers``: 335 ports (``cfg_margin[0]`` and
  334 more) met logic with no buffer between. Both levels now get
  ``buffer_ports`` before slew repair.

The second run, on the tile of this record, passed every check but
``record``, which fails because ``runs/signoff.csv`` had no row for the tile
yet:

::

   PASS  slack        30 of 30 items passed, 257 s
   PASS  routing      6 of 6 items passed, 300 s
   PASS  lvs          7 of 7 items passed, 323 s
   PASS  drc          3 of 3 items passed, 668 s
   PASS  clocks       10 of 10 items passed, 1158 s
   ERROR record       0 of 1 items passed, 0 s
   figures: ... cell_area_um2=5415.1 wire_length_um=2.1936e+05 power_mw=17.312
            period_ns=0.909 setup_slack_ns=0.01877 hold_slack_ns=0.006018
   SIGNOFF FAIL mld_tile (not signed off): 27 passed; failed: record

Sign-off's setup slack (+18.8 ps) is 7.7 ps better than the flow's and its
hold slack (+6.0 ps) 0.2 ps worse. The run took 19 minutes, most of it in the
constraint audit at SS. Its ``drc`` ran on 36 of the die's 102 windows, and
17,269 markers in 11 rules that stock blocks also break were not judged.
The ``rtl`` proof left 855 of 23,932 compare points on 20,000 random cycles.

``make equiv-tile`` with the scan job proved the routed netlist
(``final.v``) equal to the RTL in 24 s, with ``scan_en`` held at 0.

A third run with ``--record`` wrote these figures to ``runs/signoff.csv``
(generated by sign-off) and ended in ``SIGNOFF PASS mld_tile: 27 passed``,
with ``record`` not applicable on the run that writes it.

A rebuild then wrote a GDS of the same layout with new bytes, because the
writer dates the file and sign-off holds each run to the checksum of the GDS
that it judged. The merge now rewrites the GDS without dates, so a rebuild
gives the same file, and a fourth full run on it ended in ``SIGNOFF PASS
mld_tile: 28 passed``, ``record`` included, with the same figures.

The top had only its slack checked (``--only slack``), by the tile's routed
views as given: every item passed, with +7.4 ps of setup and +5.5 ps of hold.
A second partial run passed ``placement``, ``electrical``, ``grid``,
``clocks`` and ``routing`` on the routed top (cell area 2,332.5 um2, 328,440
um of signal wire). A full run of the top (``--out
build/signoff/mld_top-full``) then failed two checks, passed ``lvs``, ``macros``, ``power``, ``clocks``,
``sdc`` and the others that finished, and was stopped for time during
``drc``, so ``drc``, ``levels`` and ``record`` of the top did not run:

::

   FAIL  structure    4 of 6 items passed, 72 s
           fail constant_output: 2 constant outputs not listed under [[allow]] what = "constant_output": ahb_hreadyout, ahb_hresp
           fail unread_input: 3 unread inputs not listed under [[allow]] what = "unread_input": ahb_haddr[0], ahb_haddr[1], ahb_htrans[0]
   FAIL  ir           0 of 2 items passed, 1324 s
           fail drop/VDD: 3.4366 % (at most 2), 24.1 mV at u_pathmem.u_ram13.u_macro (546.937, 185.376)
           fail drop/VSS: 3.0554 % (at most 2), 21.4 mV at u_pathmem.u_ram9.u_macro (406.267, 184.992)

The ``structure`` items come from the RTL: the AHB-Lite slave drives
``ahb_hreadyout`` and ``ahb_hresp`` as constants and never reads the low
address bits or ``ahb_htrans[0]``, and the top's sign-off configuration lists
no ``[[allow]]`` entry with a reason for them. The drop peaks on the path
SRAMs along the north edge, at 0.8 mW each, which reach the grid through
their own M5 straps. Its path through the grid was not traced in this run.

Failed or not checked
---------------------

- The top does not sign off: ``structure`` and ``ir`` fail as above. No
  flat timing across the levels was run. Hold inside a tile is known to read a few picoseconds
  worse flat, and the tile keeps 6 ps. The SRAM figures are estimates on
  typical-only views.
- The global router reported 1 track over its adjusted capacity on one gcell
  edge of the tile and 3 at the top, all with free tracks, and the detailed
  router closed both with no violation.
- ``synth-top`` now takes the routed tile's slow view, so ``make ci`` builds
  the tile through detailed route before its early top run (about 80 s more).
- The pictures in ``doc/images`` still show the placed levels.

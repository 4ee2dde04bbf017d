Trial sizes of M at the tile and the top
========================================

The first synthesis chose M from the tile alone: it built the tile at M = 4,
8 and 12 and added the top's 13,337 cells, which were an M = 8 figure, to
every M. The top's path memory, traceback and output scale with M, so each M
needs its own top. Both levels were synthesized again at every legal M from
commit ``e40779f``, whose RTL is the frozen RTL of ``01beb5c``. The tile ran
with ``make synth-trial-m4``, ``synth-trial-m8`` and ``synth-trial-m12``, the
top with the new ``make synth-top-trial-m4``, ``-m8`` and ``-m12``, each from a
copy of the package with only M changed, on 2 threads pinned to two cores and
in a build folder of their own. The tile took 17 to 25 s a run, the top 4 to
20 s. A second set of runs from an exported copy of the same commit gave the
same six netlists bit for bit.

How the top sees the tile
-------------------------

``make synth-top`` reads the routed tile's slow Liberty view (``TILE_LIB``),
and with ``TILE_LIB=`` it reads the tile as a black box made from the tile's
RTL ports. A view exists only at the M that was laid out, and the tile's ports
change with M (``path_entry`` is 12 bits at M = 4, 14 at M = 8 and 16 at
M = 12), so the trial target always takes the black box, which follows the
trial package. Both ways the netlist holds the eight tiles as instances and
none of their cells. The top's own count below is the synthesized cell count
less those eight instances and the 24 SRAMs.

At M = 4 the top built on the tile view has 8,259 own cells, 41 more than on
the black box. The view gives synthesis the tiles' pin timing, which the black
box lacks. That netlist is bit for bit the one in the working build.

Results
-------

From the summary of ``synth-top-trial-m8``::

   level mld_top
   cells 13032
   area_um2 9425.6
   flip_flops 4522
   worst_slack_ideal_ps -7.7
   vt other      32   0.2%

======================================= ========= ========= =========
Figure                                  M = 4     M = 8     M = 12
======================================= ========= ========= =========
Tile cells                              25,028    26,482    30,275
Tile flip-flops                         7,734     7,732     8,650
Tile area (um2)                         4,226.3   4,372.4   4,937.9
Tile worst slack, ideal (ps)            -45.1     -39.4     -35.7
Top's own cells                         8,218     13,000    20,108
Top flip-flops                          3,395     4,522     5,503
Top's own area (um2)                    1,342.4   2,029.9   2,953.8
Top worst slack, ideal (ps)             -147.3    -7.7      -91.5
Eight tiles and the top                 208,442   224,856   262,308
Against the plan (214,000)              -2.6%     +5.1%     +22.6%
======================================= ========= ========= =========

The top's own area leaves out the 7,395.7 um2 that its 24 SRAMs have in their
Liberty views. The top's flip-flops move in three units, and the rest stay
within four:

=========================================== ======= ======= =======
Unit                                        M = 4   M = 8   M = 12
=========================================== ======= ======= =======
Path memory (``u_pathmem``)                 553     1,273   1,689
Traceback (``u_traceback``)                 289     609     961
Output (``u_out``)                          358     443     654
Dispatcher (``u_dispatch``)                 837     839     841
Registers, crossing, buffers and resets     1,358   1,358   1,358
=========================================== ======= ======= =======

Before and after
----------------

================ ================================ ================================
M                First synthesis, top of M = 8    This run, each M's own top
================ ================================ ================================
4                212,225 (-0.8%)                  208,442 (-2.6%)
8                226,897 (+6.0%)                  224,856 (+5.1%)
12               257,241 (+20.2%)                 262,308 (+22.6%)
================ ================================ ================================

The tile itself moved by less than 1% since the first synthesis (24,861,
26,695 and 30,488 at commit ``f2ca738``), through the RTL changes before the
freeze. Taking those older tile counts with this run's tops gives 207,106,
226,560 and 264,012 (-3.2%, +5.9%, +23.4%), and the order is the same.

M = 4 stays the nearest, 5,558 cells under the plan against 10,856 over at
M = 8. The planned sizes at M = 4 become about 25,000 cells a tile, as before,
and about 8,200 cells in the top's own logic, about 208,000 in all at
synthesis.

Cells of the layout at M = 4
----------------------------

The working build's counts by stage, without fill and taps and without the
SRAMs and tiles at the top (the counting of the first placement and route):

============================ ============ ============ ============
Level                        Synthesized  Placed       Routed
============================ ============ ============ ============
Tile                         25,028       28,114       32,382
Top's own                    8,259        13,433       15,991
Eight tiles and the top      208,483      238,345      275,047
============================ ============ ============ ============

The synthesized counts come from ``build/synth/mld_tile/summary.txt`` (cells
25028) and ``build/synth/mld_top/summary.txt`` (cells 8291, of which 32 are
SRAMs and tiles), the placed counts from the components of
``build/flow/mld_tile/placed.def`` and ``build/flow/mld_top/placed.def``, which
the timing repair after placement writes, and the routed counts from those of
``final.def`` at each level, which agree with each level's
``reports/cell_usage.rpt``. The records of the first placement and route give
208,472, 234,853 and 274,889. Since then the top is synthesized on the routed
tile's view (8,248 to 8,259 cells), the placed tile has grown from 26,679 to
28,114 cells and the placed top has shrunk from 21,421 to 13,433, and the
routed top has 15,991 cells against 15,833.

Not checked
-----------

- The trial netlists were neither proved equal to their RTL nor simulated. The
  RTL has been simulated at M = 4 only.
- At M = 12 synthesis warned of five reads that can pass the end of an array
  whose length is not a power of two (``mld_traceback.sv`` lines 73, 114, 124
  and 125, ``mld_out.sv`` line 95). The netlist gives any value there, so the
  M = 12 count is good for sizing but that top would need its reads checked.
- The trials were not laid out. Placement at M = 4 adds 12% to the tile and
  63% to the top; scaled the same way, M = 8 would place near 259,000 cells,
  an estimate only.
- The working build does not record the commit it was built from.

Hold-repair cells of both levels
================================

Release 1.0 had 3,736 hold-repair cells in each tile (12% of its 32,382 cells)
and 3,321 in the top. Each cell was traced, through buffers, to the worst
hold path through it, and grouped by where that path starts and ends. The
counts below come from ``make cell-count`` on the routed DEFs, or from the
same tracing, on full layouts of both levels (8 threads) at the commits named.

Causes and fixes
----------------

Shift paths across clock gates. 2,377 of the tile's 3,736 cells sat on shift
paths (a flop's output into the next flop's SI). The chains were stitched by
location alone, so 5,120 of the tile's 7,646 shift paths ran from one clock
gate's branch of the tree to another's, where the uncommon part of the clock
path carries the full 5% of OCV. Only 37 of the 2,552 paths within one branch
needed a cell. The chains now take one gate's registers at a time, by
location within the gate, and 90 shift paths cross branches (``7b9928b``).

Tile inputs. About 1,250 cells sat on the tile's west inputs, against a hold
budget of zero (run record "Hold budget of the tile inputs"). The 20 ps
budget took most of them (``31593d9``).

Redundant cells. Hold repair works endpoint by endpoint, and a cell that it
puts in early is often made redundant by one that it later shares over
several endpoints: an input with a cell before its port buffer fanned out to
five row slots, and one of them kept a second cell that left it 25.6 ps past
hold. At global route, after the repair, each hold cell whose path still meets
a margin without it is removed, the loosest first, with timing brought up to
date after each (``eb25aa6``). The margin is 8 ps on the tile and 15 ps at
the top. At 5 ps on the top, its global-route estimates were 10 ps kinder than
extraction on the spine and SRAM nets, 39 endpoints failed hold once routed,
and the ECO stage added 1,504 cells back to pad everything under its margin.

Path SRAM writes. The path SRAMs need 50 ps of hold on every input, which come
straight from the path memory's write buffer registers. They are now clocked
from the net one buffer above their leaf (``aa4abf9``), so they see the edge
about one buffer ahead of those registers.

Counts
------

=================================================== ========= ========= ==============
Layout                                              Tile      Top       Commit
=================================================== ========= ========= ==============
Release 1.0                                         3,736     3,321     ``2aeab71``
Chains by clock gate, SLVT trees                    1,217     (not run) working tree
and a 20 ps tile input budget                       568       2,431     working tree
and spare hold cells removed (5 ps at the top)      168       2,522     working tree
with a 15 ps margin at the top, 8 ps on the tile    349       1,516     ``eb25aa6``
and path SRAMs one buffer ahead                     349       1,237     ``aa4abf9``
and the tile's final tree and setup margins         226       1,497     ``36d7616``
=================================================== ========= ========= ==============

The last row is the layout of release 1.1. Its top has 1,497 hold cells by the
worst path through each:

=============================================================== =======
Endpoint group                                                  Cells
=============================================================== =======
``r_data`` and ``z_data`` ports into the R buffer's stage
registers, the R SRAMs (third beat) and the z SRAM              753
R buffer stage registers into the R SRAMs' write data           477
path memory into the path SRAMs (write buffer and tiles)        91
top registers among themselves (traceback, output, scan)        107
tile outputs into the top, and top into tile inputs             43
other top ports (``scan_in``, ``ahb_haddr``, ``z_valid``)       15
z SRAM address                                                  11
=============================================================== =======

The 753 are forced by the locked zero minimum on the top's west ports. The 477
are the R SRAMs' 50 ps input hold against the R buffer's stage registers. The
R SRAMs also take the third beat straight from ``r_data``, so clocking them one
buffer early as well, tried on the layout of ``aa4abf9``, moved the padding to
the port side and gave 1,466 cells in all against 1,237.

What was not done
-----------------

- The hold cells that the removal leaves on the tile's inputs (220 of 226)
  would go with a larger budget, which the planted budget showed to be safe
  for those inputs. It was not raised.
- The top's stage registers in the R buffer could be clocked ahead of the
  SRAMs' neighbours to meet the ports' hold with the tree, but they are port
  registers, which sign-off holds within 5% of the period of the mean
  arrival. This was not tried.
- The counts of the working-tree rows were taken by the same script on
  layouts that are not kept.

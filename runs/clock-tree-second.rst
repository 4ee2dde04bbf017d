Planned clock tree of the tile
==============================

Release 1.0 took the tree builder's stock result. The tile's registers saw
the clock about 302 ps after the tile's ``clk`` pin at SS in flat timing, in a
tile of 59.6 x 163.1 um. The tree was built from RVT buffers (BUFx4 to BUFx12f
and a BUFx16f root), the ``clk`` pin stood 6.9 um from the west end of the
north edge, and the 39 clock gates stood where placement had left them. They
were reached between 142 and 273 ps, so the builder padded the early branches
to the latest one. Every picosecond of that tree carries 5% of OCV on both
sides of every path that leaves or enters the tile.

Tries at the tree
-----------------

Each try rebuilt the tree on a copy of the placed tile and timed it on
placement estimates at SS, in a session of its own (8 threads). The first
group ran on the placed tile of release 1.0, the second on the tile with the
chains stitched by clock gate. Figures are late arrivals at the flops, min /
mean / max in ps, and the clock cells that the builder added.

==================================================== ===================== ======== ==========
Try                                                  Flops (ps)            Buffers  Area (um2)
==================================================== ===================== ======== ==========
RVT BUFx4 to BUFx12f, skew 25 (release 1.0)          310.3 / 318.6 / 329.6 526      120.6
LVT, same sizes                                      251.5 / 259.6 / 271.5 488      109.7
LVT, ``clk`` pin near the middle                     241.7 / 249.1 / 260.9 488      111.4
LVT, gates at the centre of their flops              249.3 / 256.6 / 267.9 501      114.6
LVT, gates preset to ICGx4                           261.6 / 270.5 / 279.8 725      137.6
SLVT, same sizes                                     204.7 / 218.9 / 226.9 453      86.0
SLVT, pin near the middle, gates at their centre     205.5 / 218.2 / 227.6 445      82.2
SLVT, as above, skew 15                              223.7 / 232.9 / 242.0 477      104.1
SLVT BUFx6f to BUFx24, skew 15                       215.8 / 223.2 / 232.2 457      78.1
second placement, SLVT BUFx6f to BUFx24, skew 15     215.9 / 221.3 / 228.0 579      102.7
second placement, SLVT BUFx4f to BUFx24, skew 15     222.6 / 228.0 / 232.7 573      101.1
==================================================== ===================== ======== ==========

SLVT buffers are what moves the insertion: about 100 ps off the RVT tree of
the same shape. Moving the pin and the gates takes a few ps more and, with
the gates at the centre of their registers, pulls the gates' arrivals
together (97 to 179 ps against 83 to 200 ps). A tighter skew bound costs
insertion and buffers rather than saving them. Larger sink clusters (32 in
place of 24) changed nothing in the second group, and presetting the gates to
a stronger cell gave the builder more to balance.

The plan
--------

The layout keeps ``clk`` near the middle of the north edge (35.1 um across,
between the ``cfg_*`` and ``path_*`` pins), moves each clock gate to the
centre of gravity of its registers just before the tree is built, and builds
with SLVT buffers and a BUFx16f root. Two variants were laid out in full and
signed off for slack and power on the same netlist and floorplan:

======================================= ========== ========== ==========
Figure                                  BUFx6f to  BUFx4f to  Release
                                        BUFx24,    BUFx16f,   1.0
                                        skew 15    skew 20
======================================= ========== ========== ==========
Clock buffers (named by the builder)    535        453        470
Flops after the pin at SS, alone (ps)   196 to 213 198 to 212 297 to 315
Flops after the pin at FF, alone (ps)   131 to 144 123 to 140 166 to 184
Tile cells / cell area (um2)            29,045 /   28,759 /   32,382 /
                                        5,165.1    5,134.9    5,415.1
Power, workload at TT (mW)              16.985     16.548     17.312
Setup / hold, sign-off (ps)             +29.8 /    +23.4 /    +18.8 /
                                        +8.1       +5.0       +6.0
======================================= ========== ========== ==========

The flop arrivals here are of the tile timed alone, with its clock port
ideal. The release 1.0 column comes from its clock report, whose tile sessions
drive ``clk`` through a BUFx2, which adds about 20 ps. The second variant is
the layout: the spare insertion buys fewer, smaller buffers, and 0.44 mW less
at TT. The trees below the gates are two or three
levels deep for the groups of 450 to 784 registers and one level for the
register file entries.

At the tree and at global route
-------------------------------

The layout's tile (``36d7616``), timed by the router on its own estimates at
each stage, both corners loaded:

======================== ===================== ============ ==========
Stage                    Flops after the pin,  Setup WNS at Hold WNS at
                         SS late (ps)          SS (ps)      FF (ps)
======================== ===================== ============ ==========
Tree, placement wires    226.0 / 232.2 / 239.7 +27.6        +6.1
Global route             232.4 / 239.8 / 248.8 +14.0        +6.9
Routed, extracted        197.8 / 205.0 / 211.5 +18.5        +5.1
======================== ===================== ============ ==========

The estimates read the tree some 30 ps slower than extraction does. Global
route left 2 tracks of overflow on 2 gcell edges, which detailed routing
closed with no violation. Of the 530 hold cells after the repair at global
route, 304 were removed as spare.

Results
-------

In the release 1.1 run (``make clock-report`` after flat timing, both on
sign-off's extraction), each tile's registers see the clock 212 to 213 ps
after its ``clk`` pin at SS, against about 302 ps, and the tile's flop skew is
13.7 ps at SS and 17.0 ps at FF, against 17.6 and 18.6 ps. The clock gates
arrive between 114 and 186 ps at SS, against 142 and 273 ps. At the top the
tiles' mean register arrivals lie between 14.8 ps before and 5.0 ps after
the top's own registers at SS (8.0 ps before to 13.5 ps after at FF), and
their ``clk`` pins spread over 18.4 ps.

Failed or not checked
---------------------

- The tries ran on placement estimates, which read the top's tree about 10%
  slower than extraction does. Only the two laid-out variants were signed
  off.
- The top's tree was not planned beyond its buffers and gate placement. Its
  path memory's write buffer registers are clocked up to 60 ps after the
  top's mean (a gated branch that the builder balances coarsely). No check
  binds them, and they are not on port paths.
- A tighter skew bound at the top (15 ps) put its registers 115 ps later at
  SS, and was dropped.

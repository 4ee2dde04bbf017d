First synthesis of the tile and the top
=======================================

The tile and the top were synthesized from commit ``f2ca738`` with
``make synth-tile synth-top``, at the slow corner (SS, 0.63 V, 100 C) over
LVT, RVT and SLVT cells, against the functional constraints, on 8 threads.
The tile took 38 s and the top 19 s. The equivalence check of
``tools/README.rst`` then proved the tile netlist equal to its RTL in 17 s. The top was built with the tile as a
black box, so its figures cover the top's own logic only.

Synthesis times paths with ideal clocks and with wires estimated from fan-out,
before any buffering. It also estimates the slack after layout, with the
clock tree, buffers at ports and wire lengths; that figure includes a late
derate of 5% on top of the constraints' own, kept as a margin for layout.
Hold is not timed here. Every figure below is from synthesis only.

::

   level mld_tile
   cells 26695
   area_um2 4389.8
   flip_flops 7732
   worst_slack_ideal_ps -81.6
   total_negative_slack_ideal_ps -2644.1
   worst_slack_registers_ideal_ps -13.0
   vt RVT     17416  65.2%
   vt LVT      6530  24.5%
   vt SLVT     2749  10.3%

Tile by unit
------------

Units are counted by the module that holds each cell. Logic is optimized
across unit borders, so the read multiplexers of the register file are
counted in the metric and residual arrays that read them, and 935 cells of
glue sit at the tile's own level.

=============================== ======= =========== ===========================
Unit                            Cells   Flip-flops  Plan (flip-flops)
=============================== ======= =========== ===========================
Register file (``u_regfile``)   1,552   1,536       1,536
R context (``u_rctx``)          4,042   2,341       1,728 to 2,160
Slicer (``u_slicer``)           1,401   206         ports and stages
Metric array (``u_metric``)     3,099   566         about 1,080 with the
Residual array (``u_residual``) 8,445   784         residual array
Sorters (four ``u_sorter``)     4,378   1,188       about 1,080 (held lists)
Output buffer (``u_outbuf``)    2,645   1,018       about 1,080
Control (``u_ctrl``)            198     93          ports and stages
Tile level                      935     0
Total                           26,695  7,732       about 8,000
=============================== ======= =========== ===========================

The R context holds 613 flip-flops beyond its four 432-bit row slots (the
column of the level, its symbol table and the diagonal), which puts it above
the plan's range. The flip-flop total is 3% under the plan, and flip-flops are
29% of the cells, close to the third that the design review expected.

Tile size against the plan
--------------------------

The design review (finding R5) sized the tile near 56 x 157 um from 4,500 um2
of cells at 52% utilization. The first synthesis gives 4,390 um2, so 52% needs
8,442 um2 of core, 4% under the plan's 8,792 um2 (56 x 157 um).

The netlist has no scan yet. Each scan flip-flop (``SDFHx1``) is 0.073 um2
larger than the plain one it replaces, so the swap after the floorplan adds
564 um2 and brings the cells to 4,954 um2. At 52% that needs 9,526 um2, or
60.7 x 157 um at the planned height. In the planned 56 x 157 um the tile would
start at 56.3% with scan, before buffers, the clock tree and hold repair. We
suggest sizing the tile from the scan netlist (about 61 x 157 um) when the
outline is re-derived.

Top's own logic
---------------

The top has 13,337 standard cells (plan 14,000) with 2,053 um2 of cell area,
beside 24 SRAMs (7,396 um2) and the eight tile instances. Its flip-flops:

=========================================== ===========
Unit                                        Flip-flops
=========================================== ===========
Path memory (``u_pathmem``)                 1,273
Dispatcher (``u_dispatch``)                 839
Traceback (``u_traceback``)                 609
Registers (``u_ahb_regs``)                  522
Configuration crossing (``u_cfg_cdc``)      522
Output (``u_out``)                          443
R buffer (``u_rbuf``)                       299
z buffer (``u_zbuf``)                       9
Reset synchronizer and core reset stage     3
Total                                       4,519
=========================================== ===========

The top is built flat, so its cells are not split by unit.

Worst paths
-----------

=========== ================================ ======================================== ==============
Level       Start                            End                                      Slack (ideal)
=========== ================================ ======================================== ==============
Tile        ``west_level[2]`` (port, 350 ps) ``u_rctx/first_column[16]``              -81.6 ps
Tile        ``u_rctx/column[71]``            ``u_residual/child_slots[270]``          -13.0 ps
Top         ``r_valid`` (port, 360 ps)       ``u_rbuf.written_q[8]``, and ``ce_in``   -205.3 ps
                                             of the seven R SRAMs (-186.5 ps)
Top         ``core_rst_n_q``                 ``u_rbuf.written_q[8]``                  -91.0 ps
=========== ================================ ======================================== ==============

The layout estimate meets the clock on both levels, by 1 ps on the tile
(``u_ctrl/tail_pair[2]`` to ``u_residual/child_slots[774]``) and by 2 ps on
the top (``u_dispatch.dispatched_q[4]`` to the ``z_ready`` port). No path
misses by far. The one to watch is ``r_valid`` at the top: after its 360 ps
budget it passes one gate into a net of 19 pins, among them the chip enables
of all seven R SRAMs, with a 667 ps slew before buffering. On the tile the
column select from ``west_level`` and ``west_r`` into the R context is the
worst path, and between registers the residual array's R products are the
tightest. The core reset register at the top drives all of the top's logic,
which layout will buffer.

SLVT cells are 10.3% of the tile and 1.1% of the top, 9.8% of the whole
design with eight tiles, against the limit of 35%.

Constraints
-----------

An early sign-off run (``signoff run ... --early``) on each netlist passed its
sdc, constrained and exceptions checks in both modes. Over both modes the
top has 18 exceptions: the bounds and hold cuts on ``rst_n`` and on the
threshold set crossing, and the case analysis of ``scan_en``. Every path
between ``clk`` and ``hclk`` falls under one of these bounds. The tile has
only the case analysis of ``scan_en``.
The run judged no path into or out of the tiles at the top, as the tile has
no timing view yet.

Settings that changed
---------------------

Two settings changed during these runs. The top was first built with
``scan_en`` free: its net to every clock gate, unbuffered, set the clock that
synthesis aimed at, so it is now held low as sign-off holds it in the
functional mode. The build then went to high effort with the 5% layout
margin. Both runs below are on commit ``f2ca738``.

======================================== ============ ============ ============ ============
Figure                                   Tile before  Tile after   Top before   Top after
======================================== ============ ============ ============ ============
Cells                                    27,000       26,695       13,758       13,369
Area (um2, with SRAMs at the top)        4,405.9      4,389.8      9,464.3      9,448.8
Worst slack, ideal (ps)                  -87.1        -81.6        -877.4       -205.3
Total negative slack, ideal (ns)         -19.93       -2.64        -41.87       -3.51
SLVT share                               15.0%        10.3%        1.5%         1.1%
Layout estimate (ps)                     +5           +1           -607         +2
======================================== ============ ============ ============ ============

The tile's estimate before the change had no layout margin, so the two are
not alike. The top's worst path before was ``scan_en`` to the clock gate of
``u_out``.

Trial sizes of M
----------------

The tile was also built at M = 4 and M = 12 (``make synth-trial-m4`` and
``synth-trial-m12``), from a copy of the package in ``build/`` with only M
changed. The top was not rebuilt, so its 13,337 cells stand in every total.

=========================== ========= ========= =========
Figure                      M = 4     M = 8     M = 12
=========================== ========= ========= =========
Tile cells                  24,861    26,695    30,488
Tile flip-flops             7,643     7,732     8,741
Tile area (um2)             4,193.7   4,389.8   4,965.7
Worst slack, ideal (ps)     -34.2     -81.6     -27.1
Eight tiles and the top     212,225   226,897   257,241
Against the plan (214,000)  -0.8%     +6.0%     +20.2%
=========================== ========= ========= =========

M = 4 comes nearest the planned 214,000 cells, and M = 8 is 6% over. M moves
the size little because the slicer, metric and residual arrays and the
register file handle two parents a cycle whatever M is, and they make up more
than half of the tile. M sizes only the held lists, the output buffer and the
control. At M = 4 the R context also needs seven row slots instead of four,
since a row must live L + M/2 - 1 cycles and a slot lasts M/2 cycles. That
takes back 1,350 of the 3,060 cells that the smaller lists, output buffer and
control save. At M = 12 the
lists and the output buffer grow by half.

The rule for this choice is to take the M whose count comes nearest the
planned 214,000 cells, so the package moved to M = 4 (commit ``e073d97``),
with every case regenerated and both benches passing at that size. The first
placement (``place-first.rst``) then gave 26,679 cells a tile and 21,421 in
the top, 234,853 in all, 9.7% over the plan; at M = 8 the placed tile had
28,383 cells, which puts that size near 248,000. M = 4 keeps one survivor per
state, and the R stream then limits the rate to one vector every three
cycles (366.7 M vectors/s against the specification's 180 M).

Not checked
-----------

- Nothing here is timed after placement, and hold is not timed at all.
- The trial netlists at M = 4 and M = 12 were proved equal to the RTL with
  their package copy (17 s and 21 s). The RTL was simulated at M = 4 once the
  package moved; M = 12 was neither simulated nor built at the top.
- The top netlist was not proved equal to its RTL.
- SRAM timing comes from typical-only views, so the top's paths to and from
  the SRAMs are estimates.

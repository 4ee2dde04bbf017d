A first look at 833 ps on release 1.3
=====================================

Release 1.3 as built (routed tile, the top that ships, and the flat design of
the top with its eight routed tiles) was timed at an 833 ps core clock to see
what the 1.2 GHz grade has to win. Nothing was laid out again. The netlists
and extracted parasitics are those of release 1.3's run (sources at
``fb19518``), and the constraints are that commit's functional SDCs with the
period and every crossing bound set to 833 ps. Port budgets stay in absolute
ps, so the west inputs of the top keep 360 ps outside and lose 76 ps inside.
Setup is timed at SS and hold at FF, in the functional mode. The tile is timed
with the platform's cell views, and the top with the tile's Liberty views of
release 1.3, whose arcs do not depend on the period.

Results
-------

Slack in ps. Failing counts endpoints, each with its worst path.

========== ====== ========== ============== ========== =================
Level      Corner WNS        TNS            Failing    WNS at 909 ps
========== ====== ========== ============== ========== =================
Tile       SS     -49.3      -16,488        740        +26.7
Tile       FF     +166.4     0              0          +242.4
Top        SS     -35.7      -164.6         17         +42.1
Top        FF     +175.5     0              0          +251.5
Flat       SS     -49.3      -131,915       5,910      +26.7
Flat       FF     +193.4     0              0          +269.4
========== ====== ========== ============== ========== =================

Every setup slack moves by about the 76 ps taken from the period. Hold does
not move at all, as expected, because no hold check depends on the period:

========== ================ ================
Hold WNS   at 909 ps        at 833 ps
========== ================ ================
Tile, FF   +6.2             +6.2
Tile, SS   +10.6            +10.6
Top, FF    +5.6             +5.6
Top, SS    +25.4            +25.4
Flat, FF   +3.0             +3.0
Flat, SS   +20.5            +20.5
========== ================ ================

The flat hold figures across the tile edge are unchanged too (top to tile
+11.1, tile to tile +28.8, tile to top +13.7, inside a tile +6.9 at FF). The
909 ps column is release 1.3's sign-off and flat timing run.

Failing paths in the tile
-------------------------

The tile fails on the long arithmetic into the residual and metric arrays.
Groups are named by the ``u_*`` units of start and end. The table is the same
in the flat design, with eight times the endpoints, except for the
``west_level`` inputs, which pass there (tile to tile +135.6).

========================== ========= ======= ===== ========== ===== ============ =====================
Group                      Endpoints Worst   Depth Cell/wire  Skew  Vt (R/L/SL)  Fix
========================== ========= ======= ===== ========== ===== ============ =====================
u_metric to u_residual     132       -49.3   22    98/2       -22.1 1/13/9       Vt, then logic
u_ctrl to u_residual       324       -45.4   19    98/2       -15.7 1/8/11       Vt, then logic
u_rctx to u_residual       207       -41.7   17    100/0      -19.8 2/10/6       Vt
u_slicer to u_metric       16        -32.4   20    100/0      -17.2 3/16/2       Vt
u_metric to u_metric       56        -15.0   22    100/0      -16.7 1/11/11      Vt
west_level to u_rctx       2         -5.2    9     95/5       -37.1 4/0/5        Vt, budget
u_sorter to u_outbuf       1         -1.1    20    99/1       -21.1 2/18/1       Vt
u_rctx to u_rctx           1         -0.5    14    99/1       -21.6 1/12/2       Vt
u_ctrl to u_slicer         1         -0.2    18    98/2       -15.6 3/8/8        Vt
========================== ========= ======= ===== ========== ===== ============ =====================

Depth counts the cells after the launching register. Skew is the capture
clock latency less the launch latency, with the derates and the pessimism
given back. Vt counts the cells of the worst path, launching register
included. The worst path of the tile reads::

  Startpoint: u_metric.child_symbol_high[5]$_DFF_P_
  Endpoint: u_residual.child_slots[222]$_DFF_P_
   224.7  224.7   clock network delay (propagated)
   ... four full adders (FAx1, LVT) in a carry chain of u_residual ...
  1036.6   data arrival time
   190.7 1023.7   clock network delay (propagated)
   -49.3   slack (VIOLATED)

Wires do not matter inside the tile (at most 5% of a worst path), and the
skew on the failing paths is 16 to 22 ps against them. Most of the cells on
these paths are LVT, so swapping them to SLVT is the first step. The tile is
at 7.9% SLVT by cell count, well inside the 35% share. The worst paths are
19 to 22 cells deep with full-adder chains, and a Vt swap alone may not find
49 ps on them, so moving part of the sum into the stage before is the
fallback. Note that each endpoint is counted under its worst path only. The
register-file read muxes into ``u_residual`` also fail (-38.5 ps from
``u_regfile.g_entry[8].word[87]``), but on endpoints whose worst path starts
in ``u_metric``, ``u_ctrl`` or ``u_rctx``, so the same fix must cover them.
The tile's outputs keep +45.7 ps.

Failing paths at the top
------------------------

At the top the failures are few and short. The standalone top and the flat
design disagree on the port paths, because the budgets count from the mean
clock arrival, which the flat design takes over the tiles' registers too.

================================ ========= ========== ========== ===== ============ ========================
Group                            Endpoints Worst top  Worst flat Depth Vt (R/L/SL)  Fix
================================ ========= ========== ========== ===== ============ ========================
r_data to R SRAM (u_rbuf)        1         -35.7      -13.0      7     7/0/0        clock, hold buffers
z_valid to u_zbuf ready          10        -31.4      -14.1      11    7/3/1        Vt, clock
z_valid to z SRAM (u_zbuf)       1         -10.5      -          6     6/0/0        clock, hold buffers
u_traceback to u_traceback       1         -6.0       -16.3      15    14/2/0       Vt
r_valid to u_rbuf clock gate     2         -5.6       -          6     2/1/3        clock
u_dispatch to tile west_first    1         -5.0       (+9.7)     4     5/0/0        Vt
z_data to z SRAM (u_zbuf)        1         -4.0       -          5     5/0/0        Vt, clock
u_pathmem to u_traceback         3         -          -5.9       15    12/3/1       Vt
================================ ========= ========== ========== ===== ============ ========================

The west input into the R SRAMs carries four hold buffers (206 ps of its
361 ps), and the SRAM clock arrives 61 ps ahead of the mean arrival that the
input budget counts from. A later SRAM clock both gives setup time and needs
fewer hold buffers, so this one is a clock fix. The ``z_valid`` paths are all
RVT and see 67 ps of early capture. The rest pass: spine buses between the
tiles +121.4 (flat +135.6), tile to top +151.2 in the flat design, SRAM
outputs +388.8, the east outputs +100.2, ``r_ready`` and ``z_ready`` +77.1,
``rst_n`` +135.8, and the crossings at least +396.8 (the list-empty flag).
The top is 87.6% RVT, 7.1% LVT and 5.3% SLVT by cell count (14,514 cells).

Vt share as built
-----------------

========================= ======= ======= ======= ========
Cells                     RVT     LVT     SLVT    Count
========================= ======= ======= ======= ========
Tile                      69.8%   22.3%   7.9%    29,191
Top, own cells            87.6%   7.1%    5.3%    14,514
Flat                      70.8%   21.4%   7.7%    248,042
Tile, worst 200 paths     26.5%   50.7%   22.8%   746
========================= ======= ======= ======= ========

On the data paths of the tile's 200 worst endpoints, 77.2% of the distinct
cells are not SLVT (746 cells, 198 RVT and 378 LVT).

Shift mode
----------

Shift mode was timed flat only, with ``scan_en`` free as the flat script does
it and the crossing bounds of the shift SDC set to 833 ps as well. Its setup
WNS moves from +229.1 to +153.1 at SS and from +390.3 to +314.3 at FF, both on
the ``rst_n`` bound into the reset synchronizer, and the scan inputs keep
+7,076.8 setup and +20.5 hold at SS, +6.9 hold at FF, exactly as at 909 ps.
Shift mode is unaffected apart from the crossing bounds.

Commands
--------

The SDCs were copied with ``sed -E 's/\b909\b/833/g'`` from
``constraints/mld_tile_func.sdc``, ``constraints/mld_top_func.sdc``,
``constraints/mld_top_shift.sdc`` and ``eco/list_emptied_reset.sdc``. The
flat inputs were made as ``flat-inputs`` makes them (the same netlists by
checksum as release 1.3's flat run). From a checkout of ``fb19518``::

  FLAT_CORNER=ss FLAT_MODE=func FLAT_OUT=look/flat/func_ss PLATFORM_DIR=$FLOW_HOME/platforms/asap7 \
    FLAT_TILE_NETLIST=look/inputs/mld_tile.v FLAT_TILE_SPEF=look/inputs/mld_tile_ss.spef \
    FLAT_TOP_NETLIST=look/inputs/mld_top.v FLAT_TOP_SPEF=look/inputs/mld_top.spef \
    FLAT_SDC=look/sdc/mld_top_func.sdc FLAT_EXTRA_SDC=look/sdc/list_emptied_reset.sdc \
    FLAT_MAX_UNANNOTATED_PERCENT=2 \
    taskset -c 0-2 sta -no_splash -threads 3 -exit flat_then_groups.tcl

and the same at FF and in shift mode (``FLAT_SDC=look/sdc/mld_top_shift.sdc``,
``scripts/flat_timing.tcl`` alone). The wrapper sources
``scripts/flat_timing.tcl`` and then the grouping. The tile and the top were
timed in sta with the corner's cell views (``flow/common/platform.tcl``), the
SRAM views and ``mld_tile_{ss,ff}.lib`` for the top, the netlists without
fill and tap cells, and the sign-off parasitics (``signoff/mld_tile`` and
``signoff/mld_top_eco2``), with ``::clock_tree_built`` set before the SDC and
propagated clocks. The groups come from ``scripts/path_groups.tcl``::

  source scripts/path_groups.tcl
  path_groups -delay max -out groups_max.tsv -reports groups_max.rpt
  vt_share
  path_vt_share 200

Not checked
-----------

TT was not run. The tile and the top were not timed alone in shift mode. The
sign-off command was not run, and its patched sequential views were not used,
so the figures come from the platform's views. The tile views of the top were
not made again at 833 ps. Only each endpoint's worst path was grouped, so a
group can hide a second failing start such as the register-file reads above.
The kind of fix is read from one worst path per group and was not tried.

First flat timing of the top with its eight tiles
=================================================

The routed top was timed in OpenSTA with each of its eight tiles linked as the
tile's own routed netlist, so that paths into, out of, between and inside the
tiles are timed on both sides at once. ``make flat-timing`` (scripts/flat.mk,
with the session script of commit ``09a9a26``) ran four sessions, one for each
mode and corner, two at a time on 4 pinned threads each, and took 19 minutes.
Each session reads the cell and SRAM Liberty of its corner, the tile's netlist
once and the top's netlist, links ``u_tile0`` to ``u_tile7`` to the tile's
netlist, reads the top's SPEF and the tile's SPEF once for each copy
(``read_spef -path``), reads the top's SDC of the mode with ``SIGNOFF_MODE``
set and propagates the clocks.

The inputs were the routed top of 07:14 (``build/flow/mld_top/final.v`` and
the flow's own ``final.spef``) and the tile's netlist and SPEF that its
sign-off run wrote at 07:18 (``build/signoff/mld_tile-full``). The top's
netlist loses its 707,146 fill and tap cells, which have no timing view. That
leaves 274,913 cells, and 856 of 310,771 nets (0.28%) have no parasitics.
SRAM paths rest on typical-only views and are estimates.

Results
-------

Slacks are in ps, all from this run. Tile to tile paths run from one tile's
east ports to the next tile's west ports.

============================== ========== ========== ========== ==========
Figure                         func, SS   func, FF   shift, SS  shift, FF
============================== ========== ========== ========== ==========
Setup WNS (TNS 0 everywhere)   +18.7      +215.5     +32.5      +312.8
Hold WNS (TNS 0 everywhere)    +16.6      +6.3       +20.4      +8.1
Setup, top to tile             +110.5     +460.5     +7,180.5   +7,324.8
Setup, tile to tile            +190.3     +498.7     +9,294.0   +9,589.7
Setup, tile to top             +150.3     +405.3     +6,971.2   +7,218.0
Setup, inside a tile           +18.8      +396.7     +9,300.8   +9,651.9
Hold, top to tile              +41.1      +9.2       +55.9      +9.8
Hold, tile to tile             +129.1     +53.4      +161.6     +77.2
Hold, tile to top              +74.2      +14.2      +119.4     +47.9
Hold, inside a tile            +16.6      +6.3       +20.4      +8.1
Registers without a clock      0          0          64,400     64,400
============================== ========== ========== ========== ==========

The worst paths of each class in the functional mode::

   setup top to tile worst: core_rst_n_q$_DFF_P_/QN to u_tile7/u_ctrl.reset_hold$_DFF_P_/D
   setup tile to tile worst: u_tile3/u_rctx.east_level[2]$_DFF_P_/QN to u_tile4/u_rctx.diagonal[11]$_DFF_P_/D
   setup inside tile worst: u_tile4/u_rctx.hop_column[313]$_DFF_P_/QN to u_tile4/u_residual.child_slots[270]$_DFF_P_/D
   hold top to tile worst: scan_in[12] to u_tile3/u_metric.part_cross[80]$_DFF_P_/SI          (FF, +9.2)
   hold tile to top worst: u_tile1/u_outbuf.path_entry[10]$_DFF_P_/QN to u_pathmem.u_ram3.u_macro/wd_in[10]   (FF, +14.2)
   hold inside tile worst: u_tile0/u_regfile.g_entry[6].word[127]$_DFF_P_/QN to u_tile0/u_regfile.g_entry[8].word[127]$_DFF_P_/SI   (FF, +6.3)

The worst setup path at SS is a top input (``r_data[2]`` to
``u_rbuf.stage1_q[2]``, +18.7), with the tiles' inner paths 0.1 ps behind.
Every tile reads the same inner slack, because the copies share their netlist
and SPEF and their inner paths see only their own tree.

Clock arrivals of ``clk`` at the registers, late and rising, in the functional
mode:

========== ================= ================= ================
Corner     Top (2,638 flops) Tiles' means      Spread over all
========== ================= ================= ================
SS         613 to 636, 619.5 606.7 to 619.7    39.2
FF         338 to 363, 349.6 350.6 to 363.5    36.0
========== ================= ================= ================

The tiles' flops are clocked up to 12.8 ps before the top's on average at SS,
and up to 13.9 ps after them at FF, so the tiles' trees and the top's scale
differently between the corners. ``u_tile0`` and ``u_tile1`` are earliest at
both corners.

Against the levels' own timing
------------------------------

============================== ================ ================ =========
Figure (ps)                    Level alone      Flat, worst      Source
============================== ================ ================ =========
Tile, setup at SS              +18.8            +18.8            tile sign-off
Tile, hold                     +6.0             +6.3 (FF)        tile sign-off
Top, setup func at SS          +7.4             +18.7            top sign-off, slack only
Top, hold func at FF           +5.5             +6.3             top sign-off, slack only
Top, setup at SS (flow)        +11.5            +18.7            route-first
Top, hold at FF (flow)         +7.9             +6.3             route-first
============================== ================ ================ =========

The flat column gives the worst path of the whole design, tiles included.
The top's own figures come from its sign-off slack run on the same layout
(``build/signoff/mld_top-slack``, which times the tiles by their Liberty
views) and from the flow's report in the route-first record. Hold inside a
tile is 0.3 ps better flat than alone, so the 4 to 6 ps loss that was seen
elsewhere did not show here.

Flat timing reads the top's own setup paths over 11 ps better than the top's
sign-off does, and its hold at least 0.8 ps better. Sign-off's worst top path
there was ``z_data[44]`` into the R buffer's SRAM at +7.4, while flat timing
found no top path under +18.7 at SS. Two causes are likely and neither was
checked. The port budgets count from the register nearest the mean clock
arrival, and flat timing takes that mean over the tiles' 61,872 flops as well,
which moves every input and output delay by a few picoseconds. And the top's
SPEF here is the flow's extraction, while the tile's comes from sign-off,
whose extraction sets its own via resistances.

What failed or went unchecked
-----------------------------

In the shift mode, ``scan_en`` is held at 1 and OpenSTA passes no clock edge
through a clock gate whose test enable is held high. 64,400 of the 65,291
registers (98.6%) then have no clock arrival, so the shift figures above
cover only 174 top flops and 88 in each tile. The target now fails a mode in
which over 2% of the registers are untimed, and so ``make flat-timing`` ends
in ``FLAT TIMING FAIL`` on the shift mode until those registers are timed
flat. The run itself ended in a pass before this rule was added, and the
summary was written again from its figures with the rule.

Earlier attempts failed on the way. The first sessions stopped at the link on
the fill and tap cells, and a query with two ``-through`` lists (east ports,
then west ports) found no path at all, so the classes are now told apart by
the chain's ports and each worst path is checked for its class. Lists of all
the tiles' registers in ``-from`` took two minutes for each query.

The check was seen to fail on a bad input: with
``FLAT_TILE_PARASITICS=build/flat-bad/no-such-dir`` it stops at
``flat: missing input build/flat-bad/no-such-dir/SS.spef``, writes
``FLAT TIMING FAIL`` with every session as not run, and exits non-zero.

Not checked: which nets are the 856 without parasitics, the TT corner, and
the worst inside-tile paths beyond the 1,000 worst endpoints of the design.
Reading the SDC takes 3 to 10 minutes of each session, because its port
budgets measure every register's clock arrival.

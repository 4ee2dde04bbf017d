Flat timing on the top laid out with the derated tile views
===========================================================

The tile's timing views now keep the on-chip variation in their setup and
hold checks (model-compare-second), so the top was synthesized and laid out
again on them at commit ``a957361``. The tile's own layout did not change. The
top's own sign-off run times the tiles through those views only, so flat
timing was run again to time every path across the hierarchy with each tile's
routed netlist and parasitics.

``make flat-timing`` (both modes, SS and FF, one session each on three
pinned cores, 4 threads) read the routed top of 19:33 and the tile netlist and
parasitics of the tile's whole sign-off run (07:18, the same layout). It
passed (``FLAT TIMING PASS``) in 1,773 s, with 0.28% of the 310,929 nets
without parasitics, all of them nets that drive nothing.

Results
-------

Slack in ps, functional mode unless the row says otherwise, against the
run of 14:59 on the old views (flat-timing-shift):

================================ =========== =========== =========== ===========
Figure                           SS, before  SS, now     FF, before  FF, now
================================ =========== =========== =========== ===========
Setup WNS                        +18.8       +16.7       -           +208.9
Hold WNS                         -           +16.6       +6.3        +5.8
Setup, top to tile               -           +66.4       -           +474.9
Setup, tile to tile              -           +186.0      -           +499.2
Setup, tile to top               -           +131.0      -           +398.4
Setup, inside a tile             -           +18.8       -           +396.7
Hold, top to tile                -           +52.9       -           +20.3
Hold, inside a tile              -           +16.6       -           +6.3
Shift mode, setup WNS            +40.4       +61.4       +308.8      +324.5
Shift mode, hold WNS             +16.6       +16.6       +6.3        +5.8
================================ =========== =========== =========== ===========

The worst setup (+16.7 ps) and the worst hold at FF (+5.8 ps) both lie
inside the top, where the top's own sign-off slack check read +19.2 and +5.5
ps. Every path that crosses a tile's edge has at least +20.3 ps of hold and
+66.4 ps of setup. In shift mode every one of the 65,264 scan inputs is timed
with ``scan_en`` free (worst SI hold +16.6 ps at SS, +5.8 ps at FF).

Not covered: the earlier records give only the functional mode's setup at SS
and hold at FF, and the shift mode's figures, so the other "before" cells are
empty. TT was not run.

Clock report on the same top
----------------------------

``make clock-report`` was run again on this top and these flat timing
results (``CLOCK REPORT PASS``). Arrivals in ps, SS, against the run of
clock-tree-first:

=============================== ============ ============
Figure                          Before       Now
=============================== ============ ============
Top clk, registers, mean        606.8        579.1
Top clk, registers, skew        35.8         28.6
Top clk, tile clk pins, spread  20.1         15.2
Spread of the tiles' flat means 20.4         16.9
Top hclk, flops, mean           304.9        358.0
Top hclk, flops, skew           8.1          11.3
=============================== ============ ============

At FF the tiles' flat means spread over 16.0 ps and the top's ``clk``
registers over 28.3 ps. The tile's own tree is unchanged (17.6 ps of skew over
307.3 ps of mean insertion at SS).

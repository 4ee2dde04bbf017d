Hold budget of the tile inputs
==============================

In release 1.0 every tile input had a minimum input delay of zero from the
tile's mean clock arrival. Each of them is driven by a register of the
neighbouring tile or of the top, so real data changes well after that. The
tile padded its input registers against its own late capture clock with about
1,250 delay cells, and flat timing showed the tile-to-tile paths 54 ps past
hold at FF.

Derivation
----------

The figures are from the layout of commit ``36d7616`` (the tile with the
planned tree and the chains stitched by clock gate), timed at FF by the
router's timer on its own extraction, one corner a session.

==================================================================== ==========
Term                                                                 Value
==================================================================== ==========
Fastest clock to output in the tile's FF view (``east_surv``)        174.4 ps
5% early derate that the top applies to the arc                      -8.7 ps
Tile's mean clock arrival after its ``clk`` pin (early and late)     -123.9 ps
Earliest change after the driving tile's mean arrival                41.8 ps
Spread of the eight ``clk`` pins at the routed top (127.0 to 147.4)  -20.4 ps
10% of the path to a tile pin that neighbours do not share           -1.0 ps
Budget, rounded down                                                 20 ps
==================================================================== ==========

The shared part of the path comes from the clock reconvergence credit of the
worst tile-to-tile hold path in flat timing, 14.4 ps for about 144 ps of
common tree. The tile's SDC sets the budget in both modes on ``west_*``,
``cfg_*`` and ``rst_n``, and the tile's sign-off configuration allows it
(``input_ns`` 0.020 in both modes). ``scan_in`` and ``scan_en`` stay at zero.

Timed at the routed top through the tile models, the earliest change at each
kind of input, less the receiving tile's mean arrival:

============================== ========= =====================================
Inputs                          Earliest  Pin
============================== ========= =====================================
``west_*`` from another tile    25.9 ps   ``u_tile5/west_surv[246]``
``west_*`` of tile 0 (top)      23.2 ps   ``u_tile0/west_r[257]``
``cfg_*`` (top)                 31.4 ps   ``u_tile3/cfg_margin[14]``
``rst_n`` (top)                 78.2 ps   ``u_tile1/rst_n``
``scan_in`` (top port)          2.8 ps    ``u_tile5/scan_in[3]``
============================== ========= =====================================

Every input with the budget changes later than it allows, and ``scan_in``
would not, which is why it keeps a zero minimum.

Results
-------

Flat timing of the same layout, run by hand on the router's extraction of
each level, meets hold at FF in both modes: +20.9 ps top to tile, +21.3 ps
tile to tile, +18.4 ps tile to top and +7.0 ps inside a tile. On sign-off's
extraction, in the release 1.1 run, the same paths give +20.8, +19.6, +17.7
and +6.8 ps. The top's own sign-off, through the tile models, gives +5.9 ps of
hold and +61.3 ps of setup. The tile's delay cells on its inputs fell from about 1,250 to 220 (of 226).

Planted budgets
---------------

``make budget-plant`` lays out a copy of the tile with a planted budget,
links it into the routed top in place of the real tile, and runs flat timing
at FF. It passes only if hold fails on a path into the tiles.

============================================ ============ ============ =============
Plant                                        Tile hold    Top to tile  Tile to tile
                                             cells        (ps)         (ps)
============================================ ============ ============ =============
none (the layout)                            226          +20.9        +21.3
60 ps on ``west_*``, ``cfg_*``, ``rst_n``    10           +7.3         +30.1
60 ps on every input, ``scan_in`` included   10           -21.0        +29.3
============================================ ============ ============ =============

The second row ran on the layout of ``81ec5a7``, whose tree used BUFx6f
leaves. Planted on the west, configuration and reset inputs alone, 60 ps took
every delay cell off them, and nothing failed: those input registers need less
than even the derived budget allows, because each input passes its port
buffer and a wire before its register, and the top's own hold repair, which
saw the tile models, pads the few drivers of its own that come early. With
60 ps on ``scan_in`` as well, whose driver is a top port with a zero minimum,
flat timing fails hold by 21.0 ps at ``scan_in[4]`` into
``u_tile1/u_metric.part_cross[80]``, and ``make budget-plant`` passes.

What was not done
-----------------

- The derivation reads the router's extraction, not sign-off's. The release
  run's flat timing uses sign-off's.
- A planted budget on the west inputs alone is not caught by any check, as
  above. The budget could be larger, and the 220 delay cells still on the
  tile's inputs could go, but the top's drivers were not re-derived for it.
- The top's sign-off was not run with the planted tile's models on the
  routed top. The router's timer, reading them, gave +7.3 ps of hold there.

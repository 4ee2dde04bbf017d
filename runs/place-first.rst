First placement of the tile and the top
=======================================

Both levels were placed from the official netlists at commit ``82447c2``
(M = 4), with ``make place-tile abstract-tile place-top`` on 8 threads. The
tile was synthesized, floorplanned, given scan flip-flops, its grid, a first
placement with its chains stitched by location, a timing-driven placement,
slew repair and setup repair. Its abstract (LEF and one Liberty view a corner)
then stood for the eight tiles while the top was synthesized and placed the
same way. The tile took 70 s from floorplan to its three views, the top 60 s.

Every figure is from placement: clocks are ideal, wires are estimated from
the placement, and hold is not repaired yet. The constraints' 5% OCV derate
and 27 ps of setup uncertainty are in, and so are the scan flip-flops. SRAM
timing comes from typical-only views, so the top's paths to and from the SRAMs
are estimates.

============================== =========== ===========
Figure                         Tile        Top
============================== =========== ===========
Setup WNS / TNS at SS (ps)     +45.4 / 0   +69.3 / 0
Setup WNS / TNS at FF (ps)     +251.0 / 0  +244.7 / 0
Hold WNS at SS (ps)            -6.4        -0.9
Hold WNS / TNS at FF (ps)      -8.3 / -19  -10.0 / -1,341
Register file group at SS (ps) +67.0
Standard cells (no taps)       26,679      21,421
Cell area (um2)                4,960       3,143
Utilization                    54%         70% (macros in)
SLVT share of cells            11.1%       4.4%
Synthesized cells              25,028      8,248
============================== =========== ===========

::

   setup ss wns_ps 45.4 tns_ps 0.0
   hold ss wns_ps -6.4 tns_ps -9.6
   group regfile_read ss wns_ps 67.03
   setup ff wns_ps 251.0 tns_ps 0.0
   hold ff wns_ps -8.3 tns_ps -18.8

The pictures ``doc/images/mld_tile_placed.png`` and ``mld_top_placed.png`` are
drawn from this run's placed DEFs by ``make doc-pictures``.

The tile's worst path runs from ``u_metric.child_symbol_high[7]`` to
``u_residual.child_slots[326]`` through 18 logic cells and 3 buffers, the
residual update of the multiplier array. The top's worst runs from
``u_tile0/east_r[426]`` to ``u_tile1/west_r[426]``. No cell may stand in the
plain channel between the tiles, so the slew repair for this net put its nine
buffers in the spine above them. Driving the ``east_`` outputs harder inside
the tile would spare that detour.

scan_en
-------

The first top placement, from a stand-in netlist, missed by 1,387 ps because
``scan_en`` has an input delay on ``clk`` and another on ``hclk``, and each
timed the flops of the other clock. The functional SDC now cuts these
crossed pairs in the branch that sign-off never reads, since sign-off holds
``scan_en`` by case analysis in both modes.

``scan_en`` then reached its 7,773 loads in a tile through chains that the
timing-driven placement built for the slack of the moment, and the tile's view
asked for 420 ps of setup on it. It now gets its own tree (four levels, 24
loads a leaf buffer, 12 a branch), built by location after that placement and
kept from later repair. Its setup in the tile's view fell to 330 ps at
M = 8 and is 354 ps at M = 4.

At the top, the same tree crosses the whole row of tiles, about 600 um, and a
quarter-period input delay plus the tile's 354 ps leaves less than that wire
needs. The branch of the SDC that sign-off never reads therefore gives
``scan_en`` two core cycles. It settles while the clocks run at the shift
rate, and sign-off does not time it at the core period.

Top closure
-----------

With M = 8, the top's functional paths after the ``scan_en`` fixes were
these. The flow fixed each by placement, and the RTL owner may still want the
first two shorter.

=========================================================== ============== =========== ========================== =======================================================
Path (start to end)                                         Slack (ps, SS) Logic cells Distance                   Fix
=========================================================== ============== =========== ========================== =======================================================
``core_rst_n_q`` to port ``out_valid``                      -416.3         1           604 um                     RTL: ``out_valid`` now leaves straight from a register
``u_out.g_line[7].stage_q[15]`` to ``u_out.out_data_q[30]`` -204.8         7           flops at x = 321 to 663 um output unit held in the east block beside its pins
``u_tile7/path_valid`` to ``u_pathmem.read_q[7]``           -91.2          2           up to 480 um               traceback trigger held in the spine above the last tile
``u_tile7/scan_out[0]`` to port ``scan_out[28]`` (M = 4)    -50.4          0           292 to 352 um              each tile's scan pins above that tile
=========================================================== ============== =========== ========================== =======================================================

The ``out_data_q`` path compares the line's metric with the empty code (OR4,
OR5, NOR2) and sends that select to all 32 symbol bits (OR2, OA22, OA331,
INV). Computing the empty flag one stage earlier would take four of its
seven cells out. The ``path_valid`` of the last tile arrives 445 ps into the
cycle from inside the tile, so the trigger logic after it must stay near that
tile. Chain 0 of the tile ends on its reset register (``u_ctrl.reset_hold``),
so ``scan_out[0]`` hangs deep in that register's buffer tree, 454 ps into the
cycle, which is why the top's scan pins had to come close.

Before and after
----------------

============================================================ ============ ============
Run                                                          Tile SS WNS  Top SS WNS
============================================================ ============ ============
Scratch and stand-in netlists (earlier placement)            +32.6        -1,386.6
Official netlists, M = 8, scan_en crossing cut, tree         +32.1        -741.7
Regions for the output unit, repeaters every 100 um          +27.9        -225.9
Trigger region, two cycles for scan_en                       +27.9        +74.8
M = 4, from the working tree before its commit               +45.4        -50.4
M = 4, tile scan pins above each tile (this record)          +45.4        +69.3
============================================================ ============ ============

Checks that ran
---------------

``make ci-flow`` took 58 s from an empty build folder (synthesis 38 s). Its
checks after the first placement passed, and each was seen to fail on a bad
input kept in ``build/layout_scratch``: an SDC with a ``get_cells`` that
matched nothing, the same SDC without the east output delays (732 ports
unconstrained), a database with two overlapping macros and one outside the
core, and one with a flip-flop's VDD pin cut (7 pins unconnected with the
macros' own).

``make equiv-tile-placed`` proved the first placed netlist, with its chains,
equal to the RTL in 22 s. A copy of the M = 8 netlist with one AND gate made
an OR gave NOT-EQUIVALENT and a failing target. ``make check-floorplan-tile`` and
``-top`` passed, once the chain trace of ``scripts/check_floorplan.py`` also
followed the clock inverters that repair puts on chain nets (before that,
chain 2 of the tile seemed to end after 285 flops). ``make early-tile`` passed
(SIGNOFF PARTIAL, 125 s).

Failed or not checked
---------------------

- ``make early-top`` fails: the tile's entry under ``[[macro]]`` in the top's
  sign-off configuration names slow and fast views only, and sign-off wants a
  typical one too. The flow now writes ``mld_tile_tt.lib``, and with it named
  as ``typical`` the early run passed in a copy of the configuration.
- Hold is not repaired at placement. The top's 1,341 ps of hold TNS at FF are
  mostly the SRAM inputs' 50 ps hold with ideal clocks.
- The top has 21,421 placed cells against 8,248 synthesized: 15,629 buffers
  and inverters, most of them put in by the timing-driven placement along the
  spine. No clock tree or routing has been tried.
- The top netlist was not proved equal to its RTL.

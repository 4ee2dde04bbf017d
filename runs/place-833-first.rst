First layout of both levels at 833 ps
=====================================

The first pass of the 1.2 GHz grade took both levels from synthesis to routed databases at 833 ps, with the
folded RTL and release 1.3's floorplan, pins, power grid and settings. Each attempt below changed one thing
that the one before showed, and each was judged on the flow's own timing of the routed database and, from
the third on, on sign-off's timing, clock and electrical checks (``signoff run ... --only``). The working
build ran on 8 threads, about 70 s a level from synthesis to the routed database.

Synthesis at 833 ps closed what the first look at release 1.3 missed in the tile. With every Vt and the
grade's period, it reported the clock met with 2 ps to spare on its own estimate, 25,764 cells and 4,268.2 um2,
against 25,028 cells and 4,226.3 um2 at 909 ps. Placement and repair then left the tile at +24.5 ps with no RTL change. The
arithmetic into the residual and metric arrays, -49.3 ps in the first look, took faster cells where it
needed them, and no logic was moved between stages.

Attempts
--------

Slack in ps, setup at SS and hold at FF, from the flow on the routed database unless marked sign-off.

=== ================================================ ============ ============ =====================================
No. Change                                           Tile         Top          Result
=== ================================================ ============ ============ =====================================
1   synthesis and layout at 833 ps, nothing else     +24.5, +8.1  stopped      stage 11 of the top left 4 slew
                                                                               violations on one clock net
2   largest buffer on the path SRAMs' advanced net   same         +24.7, +7.0  routed, all checks pass
3   stage 9 reads the port budgets once wires have   same         +8.7, +7.1   sign-off: tile +28.8, +6.7; top
    values                                                                     +8.5, +7.1, port registers 43.4 ps
                                                                               over the 41.65 ps bound
4   top tree skew bound 20 ps in place of 30         same         +13.2, +8.1  sign-off: top +13.7, +7.8, port
                                                                               registers 8.1 ps
5   tile core fixed at release 1.3's size            +25.0, +6.4  +9.2, +6.4   pins equal to release 1.3's; sign-off
                                                                               tile +29.6, hold +1.4 at SS
6   capture wait of eleven cycles, spares planned    +25.0, +6.4  +30.1, +4.6  input to the full sign-off run
    again
=== ================================================ ============ ============ =====================================

Attempt 1. After the tree, the path SRAMs' clock pins move one level up the tree so that they take their
50 ps of hold from the clock. In this tree that put six SRAM clock pins and three BUFx24 leaf buffers on one
BUFx6f, 160 um wide, with 418 ps of slew at the leaves against the 320 ps limit. The ECO stage does not repair
clock nets and stopped::

    clkbuf_leaf_51_clk/A                  320.00  418.10  -98.10 (VIOLATED)
    Error: 11_eco.tcl, 15 eco: 4 violations remain after 2 rounds: ... slew 4

The buffer that drives the advanced macros now takes the largest clock buffer.

Attempt 3. The fix of the hold reference (run record "Hold reference of the west inputs") took padding off
the west inputs, as intended, but the tree of this run left the west end's registers and SRAMs 63 ps before
the mean arrival, and the R SRAM inputs set the top's slack at +8.7 ps. Sign-off's clock check then failed on
the port registers, whose bound shrinks with the period::

    fail port_skew/func/SS/clk: 0.043446 ns (at most 0.04165), u_rbuf.written_q[6]$_DFFE_PP_/CLK at 0.4809,
         mean 0.4375; 21 of 422 port registers over

Attempt 4. The tree builder spends skew on timing up to its bound, and at the top that bound was 30 ps. At
20 ps, as in the tile, the port registers' spread fell to 8.1 ps and the top gained 5 ps of setup.

Attempt 5. The pin check against release 1.3's lists failed on both levels (1,459 and 520 differences),
because the tile's core is sized from the synthesized area at 52% and that area grew 0.9% at 833 ps. The die
came out 59.778 by 163.620 um and the top, whose tile pitch follows, 670.95 by 191.97 um. The tile's core is
now set to release 1.3's 57.402 by 160.920 um, and the cells fill 52.3% of it at the floorplan. Both lists
then pass (1,483 and 526 pins). The denser tile left its worst input hold at SS at +1.4 ps (``west_r[328]``)
and +6.5 ps at FF.

Attempt 6 adds the RTL change of review row G6 and the new spare plan. The top's tree and placement moved
with them, and the flow's timing gave +30.1 ps of setup and +4.6 ps of hold, which went on to the full run.

Not checked
-----------

Flat timing, power, drop and the design checks were not run on attempts 1 to 5. The run-to-run spread of the
top's setup (+8.7 to +30.1 ps for small changes) shows that its worst paths, the west inputs into the R SRAMs,
follow the tree's placement of the west end's clock, which no setting here controls directly.

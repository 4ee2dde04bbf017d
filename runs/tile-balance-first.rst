The tiles against the top's registers
=====================================

Release 2.2's top passed its own sign-off but failed flat timing, hold at FF by 9.8 ps (TNS -342 ps) on
west inputs into the z SRAM. Flat timing reads the top's SDC with every tile linked as its routed netlist,
so the port budgets count from the mean clock arrival over all 64,930 registers, 62,256 of them in the
tiles. The top's sign-off and its hand-off SDCs count from the top's 2,674 registers and SRAMs alone. The
tree builder balances a tile by the latest register of its timing view, and release 2.2's tree put the
tiles' mean register arrivals 0.9 to 19.0 ps before the top's at SS and 11.0 to 27.5 ps at FF, so at FF the
flat reference stood 17.4 ps earlier than the top's and the west inputs' hold shrank by as much.

Each attempt below is one layout of the top on release 2.2's tile (whose sign-off parasitics serve flat
timing), in the working tree on ``0561172`` with the changes named; attempt 6 is commit ``9db51f1`` and
attempt 10 commit ``993ab57``. Flat timing ran the functional mode at SS and FF (``make flat-timing
FLAT_MODES=func``), sign-off ran ``signoff run signoff/mld_top_1200.toml --only timing,clocks`` on the same
routed top, and from attempt 6 on ``make equiv-top`` checked the routed netlist against the RTL. Slacks in
ps, setup at SS and hold at FF; the tiles' offsets are each tile's mean register arrival less the top's
registers' mean, late arrivals, from the flat sessions.

Two facts decided the approach:

- The tiles' own trees are a larger share of gate delay than the top's branches to its registers. The
  tiles' mean register latency after their ``clk`` pin is 226.0 ps at SS and 145.1 ps at FF (late, flat
  timing of release 2.2), a ratio of 1.56, where the top's registers see 503 and 347 ps (1.45). Balanced at
  SS, the tiles therefore come before the top's registers at FF, and a buffer added on their side, being
  gate delay too, cannot close that gap at both corners. What is left has to be covered by the west
  inputs' own setup and hold.
- The west inputs into the SRAMs take 50 ps of hold at the SRAM, and delay cells give it. Each such cell
  adds about twice its FF delay at SS, and hold repair pads in whole cells, so a path padded by one cell too
  many loses 30 to 60 ps of setup.

Attempts
--------

=== ===================================================== ============ ============ ============ =================
No. Change                                                Sign-off     Flat         Tiles at SS, Result
                                                          setup, hold  setup, hold  at FF
=== ===================================================== ============ ============ ============ =================
0   release 2.2                                           +6.3, +5.4   +17.7, -9.8  -19.0..-0.9, flat hold fails
                                                                                    -27.5..-11.0
1   each tile balanced to the top's mean at SS, one pass  not run      +6.1, -7.0   -5.9..+6.4,  flat hold fails
                                                                                    -16.7..-10.8
2   two passes, and 15 ps more hold on the west inputs    not run      not run      not run      the ECO stage
    in layout                                                                                    fails
3   as 2, with only the SLVT delay cells for hold         -4.0, +8.2   +11.1, +3.5  -16.1..-6.4, setup fails
                                                                                    -19.2..-9.1
4   delay cells back, the tiles aimed 8 ps after the      -0.3, +6.4   +1.6, +6.6   -0.7..+7.0,  setup fails
    top's mean at SS, 8 ps more hold in layout                                      -7.5..+2.9
5   as 4, hold cells one size down where the path keeps   -3.9, +5.5   +4.1, +6.5   -0.7..+6.7,  setup fails
    15 ps                                                                           -7.5..+2.7
6   as 5, with 9 ps more setup and 4 ps more hold on the  +23.7, +6.5  +16.5, +2.8  +0.1..+7.0,  equivalence
    west inputs in layout                                                           -14.6..-3.3  undecided
7   as 6, with 7 ps more hold                             not run      not run      not run      the ECO stage
                                                                                                 fails
8   as 6, the tiles aimed 12 ps after                     +26.0, +7.4  +20.7, +3.4  +3.7..+13.8, equivalence
                                                                                    -13.6..-3.0  undecided
9   as 6 without the extra setup and hold                 +3.3, +0.8   +6.9, -4.9   -0.3..+7.3,  flat hold fails
                                                                                    -16.0..-6.7
10  as 6 without the extra setup, hold cells one size     +2.7, +5.6   +5.2, +1.4   -3.3..+9.4,  pass, kept
    down where the path keeps 10 ps                                                 -8.8..-1.3
11  as 10, at 7 ps                                        +3.8, +4.2   +4.6, +0.3   not run      pass, not kept
=== ===================================================== ============ ============ ============ =================

Attempt 1 adds the balance step after the tree: a tile whose registers (its ``clk`` pin plus the tile's mean
latency) come more than 3 ps before the target at SS takes the chain of SLVT buffers, fed from its own tree
net or the net above, that brings it nearest, found by trial on the tree stage's estimates. It took tiles 4
to 7 from 14 ps early to within 6 ps, and flat hold at FF moved from -9.8 to -7.0 ps (TNS -206 ps): at FF
the tiles stayed 11 to 17 ps early. One pass left tile 6 at +5.5 ps after its neighbours' chains changed
the load of the nets they share, so the step runs twice.

Attempt 2 asked the layout to give the west inputs 15 ps more hold. The ECO stage on the routed top
stopped with 15 violations after its two rounds, setup -1.8 ps at SS and hold -2.0 ps at FF: these paths
had no room for both.

Attempt 3 offered hold repair only the SLVT delay cells, whose SS delay is 1.6 times their FF delay against
1.9 for the RVT ones. Repair then used 1,766 BUFx2 and 1,398 BUFx4 of RVT instead, 3,337 hold cells where
release 2.2 has 2,291, and the top's own setup failed by 4.0 ps on ``z_data[51]``. Not kept.

Attempt 4 aims the tiles 8 ps after the top's mean, because attempt 3's routed top, timed by sign-off's
timer, put the tiles 9.2 ps earlier against the top's registers at SS than the tree stage's estimate had,
6.7 ps of it between the layout's extracted timing and sign-off's timer on the same wires: the layout's
timer reads the top's registers, behind their clock gates, earlier than sign-off's. The tiles
then sat 0 to 7 ps after the top at SS and 7.5 ps before to 2.9 ps after at FF, and flat timing passed
(+1.6, +6.6). The top's own setup failed by 0.3 ps on ``z_valid`` into the z SRAM. Its inputs' paths held
30 to 40 ps of hold at FF, some two delay cells of 80 ps each at SS, with no setup left.

Attempt 5 takes each hold cell one size down after global route's hold repair while its path keeps the
recovery margin of 15 ps; 365 hold cells went down (454 in attempt 6). The top still failed setup by 3.9 ps, on
``z_data[68]``, whose hold cells the step had left: the layout's extracted timing read that path's setup
8.7 ps kinder and its hold 5.7 ps harsher than sign-off (the budgets' reference register 6 ps earlier at
SS), so in layout its hold stood at 22.9 ps, too close to the margin for a smaller cell.

Attempt 6 gives the west inputs, in layout only, 9 ps more setup (369 ps) and 4 ps more hold (-4 ps) than
their budgets ask: the setup for the timers' difference, the hold for the tiles' earlier clock at FF. The
top's sign-off timing and clock checks pass (setup +23.7 ps, hold +6.5 ps) and so does flat timing (setup
+16.5 ps, hold +2.8 ps on ``r_data[62]``). ``make record`` on a fresh clone of ``9db51f1`` then passed 44
of its 47 steps, SIGNOFF PASS at both levels and flat timing among them (its figures are the ones above),
and failed three:

- ``equiv-top`` and ``equiv-top-eco``: the equivalence check ended undecided on the routed top and on the
  metal-only top (exit 2, no relation between the registers found), where release 2.2's routed top is
  proved in 12 s. Sign-off's own check proved the routed netlist equal to the synthesized one, output by
  output and register by register, and the synthesized netlist is release 2.2's byte for byte. The
  netlists of attempts 6 and 8, and two diagnosis layouts with the 369 ps kept (one without the tile
  chains, one without the downsizing), ended undecided alike; every layout without it (9, 10, 11 and one
  with the 4 ps of hold alone) is proved. What the extra setup makes repair do that the check cannot
  follow was not found.
- ``scan-chains-plant``: repair had upsized the reset synchronizer's first stage to SDFHx4, the plant
  turned it into a DFFHQNx4, which the kit does not have, and the chain trace, which counts the kit's
  sequential cells, did not see it as a flop. The plant now takes the largest plain flop of the kit
  (DFFHQNx3), and on this top the trace fails on it as it must.

Attempt 7, with 7 ps more hold in place of 4, failed in the ECO stage (setup -2.8 ps, hold -2.2 ps), and
attempt 8 only shows how the balance target trades flat setup for flat hold.

Attempt 9 drops both margins: the equivalence check proves it, and flat hold fails by 4.9 ps. With only
the 4 ps of hold the top's own setup failed by 3.4 ps on ``z_data[63]``, whose hold cells the downsizing at
15 ps had left. Attempt 10 takes a hold cell a size down where its path keeps 10 ps (792 cells, against
454), and passes the equivalence check, the top's timing and clock checks (setup +2.7 ps on the z SRAM's
inputs, hold +5.6 ps) and flat timing (setup +5.2 ps, hold +1.4 ps at FF). It is commit ``993ab57``.
Attempt 11, at 7 ps, left flat hold at +0.3 ps and was not kept.

Not checked
-----------

The attempts were not signed off in full, and flat timing ran the functional mode only; the record and
release runs below run every step. The balance counts a tile's latency after its pin as one figure from
flat timing of release 2.2's tile: a new tile layout needs that figure measured again. The margins of the
kept layout are small: the top's setup +2.7 ps and flat hold +1.4 ps, with the tiles up to 8.8 ps before
the top's registers at FF. Why the equivalence check could not decide attempts 6 and 8 is not known. On attempt 10, which it proves,
the release run's plant (release 1.2's crossing planted into the RTL) ended undecided too, where on release
2.2's top the check decided the difference; that step is listed in signoff/pending.


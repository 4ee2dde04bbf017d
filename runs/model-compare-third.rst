Third comparison of the hand-off models: joint switching, TT and the shift mode
===============================================================================

``make check-model`` times every port of each level on the routed netlist with
its SPEF and again through the level's Liberty model, and fails when the model
is more than 10 ps optimistic. After the second comparison every port was
within 0.3 ps or pessimistic, but two groups were pessimistic by more than
10 ps at SS and were not traced: the tile's ``west_r`` inputs (setup up to
13.1 ps, hold up to 14.3 ps) and the top's ``ahb_hrdata`` outputs (hold up to
17.6 ps). This record traces both to one cause in the abstract stage, measures
a fix, and extends the check to TT and to the shift mode.

All runs used the routed tile and top of the working build of commit
``a50778a``, copied to a build folder of their own, with the scripts as
changed with this record. Sessions ran on two pinned cores with two threads.

Cause
-----

Take the tile's worst port, ``west_r[296]`` setup at SS. The routed level
gives a slack of 210.2 ps and the model 197.1 ps. Both sessions read the same
clocks, uncertainties, derates and loads, neither has a driving cell, and
OpenSTA credits no reconvergence on either path (0.000 in both reports). With
no driving cell the port and ``clk`` both have zero slew, so the model's
check is read at the first entry of its table. The routed path, from the
routed session's report::

   data from west_r[296] to u_rctx.first_column[32]/D   252.723  (late, 1.05)
   capture insertion at first_column[32]/CLK            246.025  (early, 0.95)
   library setup time                                     29.510
   clock reconvergence pessimism                           0.000

So the level's setup arc from ``west_r[296]`` to ``clk`` is 252.7 - 246.0 +
29.5 = 36.2 ps, while the model's table holds 49.31 ps at (0, 0)::

   timing_type : setup_rising;
   rise_constraint(template_2727) {
    values("49.31,51.28,53.24,57.02,64.16,75.39,91.03,112.67",\

Timing the same path in the abstract stage's own session shows every cell
within 0.1 ps of the routed report except one. The gate
``u_rctx._06676_`` (AO332x1, LVT) has 69.3 ps from B2 to Y in OpenSTA and
82.2 ps in the session that writes the model. Its B2 and B3 pins both take
``net73``, and the router's own timer treats inputs of one gate that carry
the same signal as switching together. It adds 12.3 ps to the rising edge,
12.9 ps with the 5% derate, of the port's 13.1 ps.

The top's ``ahb_hrdata[14]`` hold at SS is the same effect on the early side.
The routed data arrival at the port is 723.7 ps. The model's minimum
clock-to-output fall arc, read at zero ``hclk`` slew and 8.99 fF (the 8 fF
``set_load`` of the AHB ports plus the pin), lies between the 5.76 and 46.08 fF
columns at 743.3 ps, and the parent's early derate of 0.95 makes it 706.2 ps,
17.6 ps earlier. Gate ``_15142_`` (OA332x1) has B2 and B3 on ``_01421_``, and
its early edge is 46.1 ps in the abstract session against 62.9 ps in OpenSTA.
The hold of the tile's ``west_r`` ports has the same cause, through AO32 and
AO332 gates fed twice.

The fault is the view writer's. Sign-off times these gates input by input, as
OpenSTA does, so the model should too. It is neither a limit of a Liberty
model nor a fault of the comparison, whose routed session times the level as
sign-off does.

Fix
---

Both abstract stages (``flow/tile/abstract.tcl``, ``flow/top/abstract.tcl``)
source a hook before they write the model, and the hook in ``tools/layout/``
turns off the router's joint switching for that session only. The layout
stages keep their own timing. The models' delays then follow sign-off's
timer; nothing else in the views changes, and the LEF of both levels is
byte for byte the same. ``west_r[296]``'s setup table now starts at 36.31 ps.

Since the top's synthesis and layout read the tile's Liberty, the top was also
laid out again on the new tile views in a second folder
(``make gds-top abstract-top``, 2 minutes 7 seconds). Its route reported no
violations, and the router's own figures after detailed route were setup
+21.5 ps at SS and hold +7.5 ps at FF, against +16.3 and +5.8 for the current
top. Sign-off was not run on it.

Results
-------

Differences are the model's slack minus the routed slack in ps, the most
pessimistic and the most optimistic port of each session. The shift mode is
timed with ``scan_en`` free (see below), so its scan ports are compared and
only ``rst_n`` is kept apart.

=============== ===== ============== ============== ============== ==============
Session         Ports Setup, before  Hold, before   Setup, fixed   Hold, fixed
=============== ===== ============== ============== ============== ==============
tile func SS    1,470 -13.1 / +0.2   -14.3 / +0.3   -0.6 / +0.2    -0.5 / +0.3
tile func TT    1,470 -8.5 / +0.1    -8.6 / +0.2    -0.4 / +0.1    -0.3 / +0.2
tile func FF    1,470 -6.6 / +0.1    -6.5 / +0.1    -0.5 / +0.1    -0.3 / +0.1
tile shift SS   1,479 -13.1 / +0.2   -14.3 / +0.3   -0.6 / +0.2    -0.5 / +0.3
tile shift TT   1,479 -8.5 / +0.1    -8.6 / +0.2    -0.4 / +0.1    -0.3 / +0.2
tile shift FF   1,479 -6.6 / +0.1    -6.5 / +0.1    -0.5 / +0.1    -0.3 / +0.1
top func SS     443   -6.6 / +0.2    -17.6 / +0.2   -0.9 / +0.2    -0.7 / +0.2
top func TT     443   -5.3 / +0.2    -9.8 / +0.1    -1.1 / +0.2    -0.5 / +0.1
top func FF     443   -4.2 / +0.2    -6.1 / +0.1    -0.7 / +0.2    -0.3 / +0.1
top shift SS    516   -6.6 / +0.2    -17.6 / +0.2   -0.9 / +0.2    -0.8 / +0.2
top shift TT    516   -5.3 / +0.2    -9.8 / +0.2    -1.1 / +0.2    -0.6 / +0.2
top shift FF    516   -4.2 / +0.2    -6.1 / +0.2    -0.7 / +0.2    -0.4 / +0.2
=============== ===== ============== ============== ============== ==============

Both runs end in ``MODEL COMPARE PASS``. No port moved towards optimism, and
the most optimistic one stays at +0.3 ps. With the fix no compared port of
either level is more than 1.1 ps from its routed level in any mode or corner,
and the top laid out on the new tile views gives -1.1 to +0.3 ps. The whole
check took 3 minutes 48 seconds for its twelve sessions (24 timing runs), where
the four sessions of the second comparison took 1 minute 17 seconds to
1 minute 32 seconds on the same two cores. Each abstract took 3 to 7 s a
corner.

The top's ``rst_n`` is still reported apart, 500 ps optimistic at SS as before
(routed +91.6 ps, model +591.3 ps), because its bound counts without clock
latency.

TT and the shift mode
---------------------

TT reads the kit's typical cells, the tile's typical view at the top, and the
typical models. The shift mode reads each level's shift SDC. Sign-off holds
``scan_en`` at 1 there, but OpenSTA passes no rising edge through an ICG cell
whose SE is held, and a model cannot drop its D-side checks by case analysis.
A first trial with ``scan_en`` held failed on 9,450 checks timed in the model
only. The routed session therefore reads the shift SDC in the layout's merged
mode (``mld_layout_mode`` set, since commit ``32cfd6d``; the run itself
read it without ``SIGNOFF_MODE``, which was then the switch), as flat timing
does, and cuts the top's crossed ``scan_en``
pairs as the layout flow's functional SDC does. Every SI path is then timed at
the shift period and its quarter-period port budgets, together with the
functional paths.

The check was seen to fail on bad inputs. A tile model at SS with
``west_r[296]``'s setup arc cut out and ``west_r[47]``'s setup tables lowered
by 30 ps gave::

   tile_func_ss: setup of west_r[296] is timed in the routed level only
   tile_func_ss: the model is 29.9 ps optimistic on setup of west_r[47]
   tile_shift_ss: setup of west_r[296] is timed in the routed level only
   tile_shift_ss: the model is 29.9 ps optimistic on setup of west_r[47]
   MODEL COMPARE FAIL

and a flow folder without the typical view stopped at ``model: missing input``.

What failed or went unchecked
-----------------------------

The hook and its make variable live in ``tools/`` and are not part of this
record's files, so until they are committed the abstracts write the models
as before. Sign-off, flat timing and the view checks were not run on the new
views or on the top laid out on them. The ECO stage of later commits was not
in the build. The shift mode as sign-off reads it, with ``scan_en`` held, is
not compared. The remaining differences of up to 1.1 ps were not traced.

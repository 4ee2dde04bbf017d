First comparison of the hand-off models with the routed levels
==============================================================

Each level hands its parent a Liberty model, ``mld_tile_{ss,tt,ff}.lib`` for
the top and ``mld_top_{ss,tt,ff}.lib`` for the chip, written by the layout
flow's abstract stage from the routed database. ``make check-model`` times
every port of both levels twice, once on the routed netlist and once through
the model, and compares the worst setup and hold slack of each port. The model
must never be more than 10 ps more optimistic than the routed level. On this
first run it is, on every input at both corners, so the check fails and the
result is a miss.

How it was run
--------------

``make check-model`` (scripts/model.mk) copies the inputs, drops the fill and
tap cells from the netlists and fails when any input is missing. It then runs
two OpenSTA sessions per level and corner, at SS and FF, the tile on cores
8 to 11 and the top on cores 12 to 14, 4 threads each. TT was not run.

The routed session reads the kit's cell views of the corner (at the top also
the tile's model and the SRAM views), the routed netlist and SPEF, and the
functional SDC with ``scan_en`` held low. The SDC is read without its
``set_driving_cell`` line in this session too, since the models were written
without it. A session fails if a driver with a load has no parasitics. It
writes each port's slack, the reference register that ``at_mean_arrival``
picked for each clock with its early and late arrival, and the resolved
constraints (``write_sdc``).

The model session reads a generated wrapper with one instance of the model
and every port passed straight through, and an SDC generated from the routed
session's constraints: the same clocks, uncertainties, loads, case analysis,
derates (0.95 and 1.05 on cells and nets) and exceptions that name only ports.
Each port budget is moved from the reference register to the clock port by
adding that register's arrival. The timer takes its late arrival for setup
and its early arrival for hold, for inputs and outputs alike, with no
reconvergence credit, so the model session does the same. For example, the
tile's west inputs at FF get ``-max 514.843`` (350 + 164.843) and ``-min
141.367``.

Note that the model's clocks are propagated, not ideal. The wrapper's clock
wire has no delay, so only the model's own insertion is counted. With an
ideal clock the timer subtracts the model's ``min_clock_tree_path`` and
``max_clock_tree_path`` from every arc, and the first trial had the tile's
outputs 140 ps early at FF.

The run used commit ``b958d01``. The routed files were those of the clock tree report
(``build/flow/mld_tile/final.v`` and ``.spef`` of 07:11, the top's of 14:00),
with the tile models of 07:12 and the top models of 18:31.

Results
-------

Differences are model minus routed, in ps, so a positive difference is an
optimistic model. Ports over 10 ps count setup and hold apart.

========== ========= ====== ================= ================= ==========
Level      Corner    Ports  Setup difference  Hold difference   Over 10 ps
========== ========= ====== ================= ================= ==========
tile in    SS        740    +12.5 to +33.6    +5.6 to +23.3     1,470
tile out   SS        730    -0.6 to 0.0       -0.5 to 0.0       0
tile in    FF        740    +7.1 to +18.5     +3.7 to +12.8     1,393
tile out   FF        730    -0.5 to -0.1      -0.3 to +0.1      0
top in     SS        304    +15.8 to +44.5    +16.0 to +42.9    608
top out    SS        139    -2.8 to -0.2      -14.9 to +0.3     5
top in     FF        304    +8.8 to +24.9     +9.1 to +24.0     582
top out    FF        139    -0.7 to -0.1      -6.5 to +0.1      0
========== ========= ====== ================= ================= ==========

The largest difference of each session, from ``build/model/model_compare.txt`` (routed slack, model slack, difference)::

  top_ss setup r_data[10] 55.8 100.4 +44.5
  tile_ss setup west_level[2] 30.9 64.5 +33.6
  top_ff setup r_valid 242.5 267.4 +24.9
  tile_ff setup west_level[2] 260.8 279.3 +18.5

Every port is timed in both sessions or in neither, and neither session
crashed or found a loaded net without parasitics.

Outputs agree within 1 ps except the top's ``ahb_hrdata`` hold at SS, where
the model is up to 14.9 ps pessimistic. We did not trace that one.

Inputs are optimistic by about 5% of the capture clock's insertion plus the
data path inside the level. A model's setup and hold arcs are checks that
contain the register's clock insertion and the input's data path, written
with the derate at 1.0. The SDC derates cell and net delays only, which
reaches the model's clock-to-output arcs but never its checks. In the routed
session the same clock and data delays are derated, early on the capture
clock and late on the data for setup. At the tile's FF input west_r[348] the
difference is 16.4 ps, against a capture insertion near 160 ps and a data path
near 170 ps. The difference grows with insertion, so it is largest at the top
at SS (near 590 ps on ``clk``). The same holds wherever a parent times these
models, so the top's sign-off sees the tile's inputs up to 34 ps better than
they are at SS. A fix belongs in the abstract stage or the parent's SDC (a
check derate on the model's cells), and is not part of this record.

Ports reported apart
--------------------

The top's ``ahb_hreadyout`` and ``ahb_hresp`` are tied, and ``ahb_haddr[1:0]``
and ``ahb_htrans[0]`` are unread, so these have no arc and are untimed in both
sessions, as listed. ``scan_en`` is held by case analysis and is untimed in
both. The scan inputs and outputs are still timed in the functional mode,
since the case analysis does not remove the scan flops' SI checks. They follow
the pattern of the other ports (``scan_in[35]`` at SS +18.2 ps setup,
``scan_out[35]`` -0.3 ps), and are kept out of the count.

``rst_n`` differs the most, and the table leaves it out:

======= ======= ============ ============
Level   Corner  Routed setup Model setup
======= ======= ============ ============
tile    SS      363.0        381.1
tile    FF      444.2        453.6
top     SS      59.2         608.3
top     FF      320.3        634.8
======= ======= ============ ============

At the top, ``rst_n`` has a ``set_max_delay`` of one period with
``-ignore_clock_latency`` and no hold check. The model session sets the same
exception, but the model's ``rst_n`` setup arc already has the clock
insertion subtracted, and an input budget moved by the reference arrival can
no longer be told apart from latency. The model is 549 ps optimistic at SS, so
a parent must not time the top's ``rst_n`` through the model as if it were a
synchronous input.

What failed or went unchecked
-----------------------------

The check fails (``MODEL COMPARE FAIL``, make exit 2) on the input optimism
above. This is a miss of the models, not of the check, and stays in. TT was
not compared, nor was the shift mode.

The check was seen to fail on bad inputs:

* A tile model at SS whose setup constraints were lowered by 30 ps
  (``build/model/bad/``) raised every input's setup difference by exactly 30
  ps, to at most +63.6.
* A missing input directory stops it at ``model-inputs`` with ``model: missing
  input``.
* A session that crashed (an earlier version of the script asked a port for
  an arrival) was listed as ``the session did not complete`` and failed.

Ports whose slack is only the timer's arrival against a required time of zero
(a constant or a pin without an arc, such as ``scan_en``) are written as
untimed. A real path whose slack equals its own arrival to 0.01 ps would be
taken for one of these.

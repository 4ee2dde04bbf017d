Core reset race cases, first runs
=================================

Two directed cases of the top testbench place a core reset against a capture
of the threshold crossing. ``reset_race`` covers review row G6, and
``cut_short`` the E3 case of the specification's section Empty lists. Both
run in ``make bench-top-resets`` at two pinned ``hclk`` phases each, and two
plant targets show that their checks fail on a bad crossing. The runs were
made in the four-state simulator with the probes, and ``make ci`` on a fresh
clone of ``d607f03``, which holds them with the window and carry runs,
repeated the pass lines and both plants' failure lines of the first runs. The
last section, Late synchronizer edges, tells what changed once these runs
were looked at again, and which of the statements before it no longer hold.

The cases
---------

Both cases wait for a request toggle to 1 whose next ``clk`` edge follows it
by a chosen delta, and drop ``rst_n`` half a period before the E1 that puts
the capture answering that request at E3, or one edge before it. ``rst_n``
then stays low for exactly 8 ``clk`` periods, its minimum, which the
synchronizer samples low at eight edges. The reset task of the other cases
releases it at a falling ``clk`` edge, which would hold a reset that falls
mid-cycle one edge longer and ease the race by a cycle. The clocks
drift by 1 ps per ``hclk`` cycle, so every delta comes round within about
2 us of any start. The new plusarg ``+hclk_phase_ns`` pins the phase (0.5 and
2.0 ns for ``reset_race``, 1.25 and 0.3 ns for ``cut_short``). Without it every
run keeps the phase that its name gives.

``reset_race`` makes two resets. In the first the crossing paths have no
delay, the capture falls at E3 and delta is 3 to 8 ps, so the ``hclk`` edge
that sees the acknowledge comes 2 to 7 ps before E4, where the reset returns
it to 0. In the second the probes delay the request and the acknowledge into
their synchronizers by 833 ps, their bound in the crossing constraints, and
the capture falls one edge before E3, so that the last ``hclk`` edge that sees
the acknowledge comes 1 to 6 ps before the delayed fall, one period after E4.
Each time the ``hclk`` side starts two transfers and loads the snapshot twice
while the core is in reset. The case checks that the first of those requests
reaches the core's synchronized request before the first capture after the
wait, and then runs eight vectors against the model.

A new probe checks the snapshot at every capture in every probed run. The
crossing constraints bound the path from the snapshot to the core's copy to
one core period from its launching register, without clock latency, and give
it no hold check. So a capture must come at least one core period (833 ps)
after the ``hclk`` edge that loaded the snapshot, or it may copy a word that
is still changing. The specification promises more, two ``clk`` cycles
(Thresholds and their crossing), and the closest capture in any probed run,
1.667 ns after a load, keeps that promise too. We assert the weaker bound
because it is the one that the layout is built to.

``cut_short`` delays the acknowledge by 833 ps and places the capture at E3
with a list-empty event pending and delta between 50 and 780 ps. The ``hclk``
edge after the capture then comes before the toggle reaches the synchronizer,
and by the next one the reset has returned the acknowledge to 0. Without the
delay this case cannot happen at 833 ps: three ``clk`` periods are 1 ps
shorter than an ``hclk`` period, so the ``hclk`` edge after a capture always
falls within the period in which its acknowledge stands. STATUS is read in
every ``hclk`` cycle, and the bit must be set no later than 11 ``clk`` and 4
``hclk`` periods after F3, 19.163 ns. Each run meets the case four times.

Results
-------

On the RTL both cases pass at both phases:

.. code-block:: text

   reset race 0: request toggle 0.006 ns before a clk edge, capture 0 edges before E3 at 2278.672 ns, F3 at 2285.336 ns, 2 transfer starts after E3, request seen at 2285.336 ns, first capture after the wait at 2294.499 ns (F3 + 11)
   reset race 0: the request showed 9.163 ns (11 clk periods) before the wait ended
   reset race 1: request toggle 0.004 ns before a clk edge, capture 1 edges before E3 at 4367.836 ns, F3 at 4374.500 ns, 2 transfer starts after E3, request seen at 4376.999 ns, first capture after the wait at 4383.663 ns (F3 + 11)
   reset race 1: the request showed 6.664 ns (8 clk periods) before the wait ended
   snapshot probe: 525 captures checked, the closest 1.667 ns after a load, bound 0.833 ns, 0 violations
   cut short 1: toggle 0.177 ns before a clk edge, capture and event at E3 12347.143 ns, F3 at 12353.807 ns, first capture after the wait at F3 + 11, list_emptied set at 12370.300 ns, 16.493 ns after F3, bound 19.163 ns
   cut short 2: toggle 0.091 ns before a clk edge, capture and event at E3 12562.057 ns, F3 at 12568.721 ns, first capture after the wait at F3 + 11, list_emptied set at 12585.300 ns, 16.579 ns after F3, bound 19.163 ns

``bench-g6-plant`` applies a crossing whose capture is not held off during a
core reset or after it, and ``bench-cut-short-plant`` one whose wait is
sixteen cycles. Each target passes only when the case fails with its own
line:

.. code-block:: text

   bench-g6-plant: fails as it must on tests/plant/capture_no_hold.patch: [1870.502 ns] ASSERTION snapshot loaded at 1870.500 ns was copied by the capture at 1870.502 ns, 0.002 ns later, less than one core period
   bench-cut-short-plant: fails as it must on tests/plant/capture_wait_sixteen.patch: [12370.050 ns, clk cycle 14850] ERROR STATUS.list_emptied was set 21.605 ns after F3 in the E3 cut-short case, the bound is 19.163 ns

The same targets with ``G6_PLANT_PATCH`` or ``CUT_SHORT_PLANT_PATCH`` set to
``tests/plant/capture_wait_eight.patch`` run the cases on the eight-cycle wait
of releases 1.0 to 1.3, and both cases pass there.

On the sixteen-cycle wait every other run of ``make bench-top-resets`` passes
as well, the 58 that were there before and ``reset_race``. So until
``cut_short``, no run bounded the capture's wait after a core reset from above.

For ``reset_race`` the table gives how many ``clk`` periods before the end of
the wait the request showed, in the reset without path delay and in the one
with both paths at their bound. For ``cut_short`` it gives the range over the
four cases of the time from F3 to the bit, in ns.

==================== ================= ================= ============ =================
Case, hclk phase     Eleven cycles     Eight cycles      No hold-off  Sixteen cycles
==================== ================= ================= ============ =================
reset_race, 0.5 ns   11 and 9, pass    7 and 5, pass     fails        not run
reset_race, 2.0 ns   11 and 8, pass    not run           not run      not run
cut_short, 1.25 ns   16.007 to 16.337  13.905 to 14.091  not run      21.515 to 21.605,
                                                                      fails
cut_short, 0.3 ns    15.992 to 16.579  not run           not run      not run
==================== ================= ================= ============ =================

Each new run takes 0.25 to 0.55 s, and each plant target about 4 s. The 62
runs of ``make bench-top-resets`` took 15.4 s, and 19 s with the build. The 58
runs that were there before gave the same logs as the bench of ``e684335``,
but for the probe's new summary line, and ``make bench-top-bus-sweeps``,
``bench-assert-plant`` and ``bench-window-plant`` pass as before. The design's
twelve runs build and pass in Verilator, which does not run the new cases.

Review row G6
-------------

No run made the eight-cycle wait fail, so the row keeps no failing case. The
review counted four ``hclk`` periods from the toggle to the second of the two
requests, and allowed a whole ``hclk`` period of them before an ``hclk`` edge
sees the toggle. But a reset cuts an acknowledge toggled at E3 short at E4, so
an ``hclk`` edge sees it within one ``clk`` period of the toggle, plus the
acknowledge path, or never. The second request also does not need to arrive in time. Once the
first shows, the synchronized request equals the acknowledge and the core
captures nothing until the second, whose snapshot has stood for two ``clk``
cycles by then, as in any transfer. The first request showed at F3 with no
path delay and at F3 + 2 or F3 + 3 with both paths at their bound, well before
the eight-cycle wait ends at F3 + 8.

We also ran the crossing alone in a short bench, with the same clocks and the
same one-period rule, the ``hclk`` phase in 50 ps steps and the reset's fall
every 10 ps over 8 ns after a request toggle (40,000 resets a setting). That
first bench was not committed. With no path delay, a capture copied the
snapshot less than a period after a load only when the reset at the crossing
and the wait came to eight cycles or fewer (six and two, five and three, four
and four). With seven cycles of reset no wait of two cycles or more failed,
with or without 833 ps on both paths. It left out the late synchronizer
edges, and ``make crossing-reset-sweep`` now repeats the sweep with them from
committed files (run record "The threshold crossing under core resets").

What was not checked
--------------------

The probes and cases read the RTL's names, so the routed netlist's runs carry
neither. A synchronizer that resolves late, which would take the request one
edge later and shorten the reset at the crossing to seven cycles, is not
modelled: RTL flip-flops resolve at once, and the bench always holds ``rst_n``
for eight cycles. The path from the snapshot to the core's copy has no delay in
the RTL, and the assertion stands in for it. In ``reset_race`` the committed
set does not change during the reset, so the two loads write the words they
already hold, and the assertion judges the loads, not the words. In
``cut_short`` the bit is set 15.0 ns after F3 plus the wait for the ``hclk``
edge after the delayed acknowledge, which was 1.0 to 1.6 ns here and is at
most one ``hclk`` period. So without a late synchronizer the RTL cannot come
nearer than 1.7 ns to the 19.163 ns bound, and only the plant shows the check
at work.

Late synchronizer edges
-----------------------

Looked at again, the cases had six weaknesses. Two were serious. ``reset_race``
could not fail the eight-cycle wait, because the bench modelled none of the
late resolutions that the specification allows (Core reset) and that make row
G6 a fault. And the snapshot probe followed ``transfer_start``, not the
snapshot register, so a snapshot clocked at every ``hclk`` edge passed every
run. The others: the probe asserted one core period where the specification
promises two ``clk`` cycles; nothing pinned the capture's wait at eleven
cycles, and waits of 9, 10, 13, 14 and 15 passed; the margin of ``reset_race``
was measured to the first capture, not to the end of the wait; and
``cut_short`` timed a later event against the bound when the E3 event was
lost.

What changed:

* Each synchronizer may now resolve one edge late, when a case asks for it. A
  late acknowledge or request synchronizer is one more flop on its own clock
  in front of its first stage, behind the path delay, whose own check stays at
  one core period. A late reset synchronizer has its first stage forced high
  for E1 inside the top, so that the top's reset starts one edge later and
  ends as before: ``rst_n`` stays low for its 8 cycles and the crossing sees
  7. The bench's own reset tracking skips the one low sample that the late
  stage did not take, so that it expects quiet ports from the later E3.
  ``reset_race`` makes a third reset with all three late, the capture at E3
  and delta 3 or 4 ps. The ``hclk`` edge that sees the acknowledge then comes
  1 or 2 ps before its delayed fall, the ``hclk`` side loads the snapshot
  twice during the reset, and the first request reaches the synchronized
  request at F3 + 8. With a delta of 6 ps it arrives one edge sooner and the
  eight-cycle wait passes; at 5 ps the delayed toggle meets a ``clk`` edge
  exactly. So the window stops at 4 ps, and both pinned phases meet it within
  6.5 us.
* The snapshot probe asserts that the snapshot changes only at an ``hclk``
  edge whose ``transfer_start`` was high, or unknown before ``clk`` runs at
  power-up, or with the gate's test enable high.
* The probe's bound is two core periods less 0.5 ps, 1.666 ns.
* In ``cut_short``, where a request is already waiting, the first capture
  after the reset must come at exactly F3 + 11.
* ``reset_race`` measures its margin to F3 + 11, and a first request that
  shows only after that fails too.
* ``cut_short`` reads STATUS up to the read whose data phase starts one
  ``hclk`` period past the bound, 21.663 ns after F3, and fails as not set by
  the bound if no read of 1 came by then.
* ``bench-g6-plant`` now runs on the eight-cycle wait and expects the case's
  own line. The plant with no hold-off at all is dropped, since it failed the
  same snapshot assertion and showed nothing more.

On the RTL both cases pass at both phases. The new lines of ``reset_race``,
at 0.5 and 2.0 ns, and of the probe:

.. code-block:: text

   reset race 2: request toggle 0.004 ns before a clk edge, capture 0 edges before E3 at 6033.836 ns, F3 at 6039.667 ns, 2 transfer starts after E3, request seen at 6046.331 ns, first capture after the wait at 6049.663 ns (F3 + 12)
   reset race 2: the request showed 2.499 ns (3 clk periods) before the wait ended at F3 + 11
   snapshot probe: 636 captures checked, the closest 1.674 ns after a load, bound 1.666 ns, 2 snapshot changes, 0 violations
   reset race 2: request toggle 0.003 ns before a clk edge, capture 0 edges before E3 at 6452.835 ns, F3 at 6458.666 ns, 2 transfer starts after E3, request seen at 6465.330 ns, first capture after the wait at 6468.662 ns (F3 + 12)
   reset race 2: the request showed 2.499 ns (3 clk periods) before the wait ended at F3 + 11

The first two resets give the lines of the first runs, with the margins now
counted to F3 + 11 (11 and 9 ``clk`` periods at 0.5 ns, 11 and 8 at 2.0 ns),
and ``cut_short`` gives the same four cases at each phase as before, each at
F3 + 11. The first capture of the third reset comes at F3 + 12, since the
first request leaves nothing to capture and the second must arrive first.
``FIGURE reset_race_margin_ns`` is 2.499 at both phases. In every run of
``make bench-top-resets`` and ``make bench-top-bus-sweeps`` the closest
capture is 1.667 ns or more after a load.

We ran the cases on copies of the crossing's RTL kept outside the
repository, each with one change, and the plants through their targets:

.. code-block:: text

   eight-cycle wait, reset_race at 0.5 ns:
   [8131.330 ns] ASSERTION snapshot loaded at 8130.500 ns was copied by the capture at 8131.330 ns, 0.830 ns later, less than two core periods
   [8150.905 ns, clk cycle 9785] ERROR reset race 2: the request started on the cut-short acknowledge reached the synchronized request at 8131.330 ns, not before the first capture at 8131.330 ns
   eight-cycle wait, reset_race at 2.0 ns:
   [12710.331 ns] ASSERTION snapshot loaded at 12709.500 ns was copied by the capture at 12710.331 ns, 0.831 ns later, less than two core periods
   [12730.739 ns, clk cycle 15283] ERROR reset race 2: the request started on the cut-short acknowledge reached the synchronized request at 12710.331 ns, not before the first capture at 12710.331 ns
   snapshot clocked at every hclk edge, reset_race at 0.5 ns:
   [3.000 ns] ASSERTION snapshot changed at 3.000 ns, not at an hclk edge that started a transfer
   one request synchronizer flop, thresholds:
   [35.403 ns] ASSERTION snapshot loaded at 34.507 ns was copied by the capture at 35.403 ns, 0.896 ns later, less than two core periods
   ten-cycle wait, cut_short at 1.25 ns:
   [458.150 ns, clk cycle 550] ERROR cut short: the first capture after the reset came at 443.573 ns, F3 + 10.0, not at the end of the wait at F3 + 11
   thirteen-cycle wait, cut_short at 1.25 ns:
   [12865.685 ns, clk cycle 15445] ERROR cut short: the first capture after the reset came at 12851.108 ns, F3 + 13.0, not at the end of the wait at F3 + 11
   E3 event undone by the reset, cut_short at 1.25 ns:
   [460.649 ns, clk cycle 553] ERROR STATUS.list_emptied was not set by the bound in the E3 cut-short case, no read of 1 within 21.663 ns of F3 at 435.243 ns, the bound and one hclk period
   bench-g6-plant: fails as it must on tests/plant/capture_wait_eight.patch: [8150.905 ns, clk cycle 9785] ERROR reset race 2: the request started on the cut-short acknowledge reached the synchronized request at 8131.330 ns, not before the first capture at 8131.330 ns
   bench-cut-short-plant: fails as it must on tests/plant/capture_wait_sixteen.patch: [12370.050 ns, clk cycle 14850] ERROR STATUS.list_emptied was set 21.605 ns after F3 in the E3 cut-short case, the bound is 19.163 ns

Each copy failed in every run that we made on it, the race copies at both
phases and the one with a single request flop in ``thresholds`` and
``workload``, and the eight-cycle wait also fails ``cut_short`` at F3 + 8. The snapshot clocked at every edge
passed every run before. The crossing with one request synchronizer flop
passed the probe of the first runs, whose closest captures were 0.836 and
0.834 ns after a load in ``thresholds`` and ``workload``. The waits of 10 and
13 cycles pass ``reset_race``, which leaves the wait's length to
``cut_short``. Where the E3 event is undone, ``cut_short`` used to report a
bit set 93.5 ns after F3 by a later event. On the sixteen-cycle plant
``cut_short`` now also fails on the wait itself at F3 + 16, and its latency
line is the same as before.

The 58 earlier runs of ``make bench-top-resets`` and the 15 of ``make
bench-top-bus-sweeps`` give the same logs as before, but for the probe's
summary line and the bench's line numbers, and ``bench-assert-plant`` and
``bench-window-plant`` pass as before. The 62 runs of ``make
bench-top-resets`` took 16.6 s, and 21 s with the build, and each plant
target about 5 s. The design's twelve runs build and pass in Verilator, which
runs neither the cases nor the probes.

So the table of the first runs no longer holds for the eight-cycle wait, which
now fails ``reset_race`` at both phases, nor for the sixteen-cycle wait, which
fails on the wait too. Neither does the statement under Review row G6 that no
run made the eight-cycle wait fail, nor the first item under What was not
checked.

Still not checked: the late edges are used only in the third reset of
``reset_race``. ``cut_short`` runs without them, though its bound allows a
late acknowledge synchronizer, which could add an ``hclk`` period and bring
the worst case seen here, 16.579 ns, to within about 0.1 ns of the bound. A reset synchronizer that resolves late at the rise only
lengthens the reset and is not modelled. The snapshot probe sees few changes
of the snapshot, two in most runs, since the committed set changes only at a
COMMIT or a bus reset, so a load at a wrong edge shows only where the set
changed just before it. And the routed netlist's runs still carry neither the
probes nor the cases.

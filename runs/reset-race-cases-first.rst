Core reset race cases, first runs
=================================

Two directed cases of the top testbench place a core reset against a capture
of the threshold crossing. ``reset_race`` covers review row G6, and
``cut_short`` the E3 case of the specification's section Empty lists. Both
run in ``make bench-top-resets`` at two pinned ``hclk`` phases each, and two
plant targets show that their checks fail on a bad crossing. These runs were
made on ``218da76`` in the four-state simulator with the probes, on cores 11
to 14.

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
runs that were there before give the same logs as the bench of ``e684335``,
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

We also ran the crossing alone in a short bench kept outside the repository,
with the same clocks and the same one-period rule, the ``hclk`` phase in 50 ps
steps and the reset's fall every 10 ps over 8 ns after a request toggle
(40,000 resets a setting). With no path delay, a
capture copied the snapshot less than a period after a load only when the
reset at the crossing and the wait came to eight cycles or fewer (six and two,
five and three, four and four). With seven cycles of reset no wait of two
cycles or more failed, with or without 833 ps on both paths. The eight-cycle
wait gives fifteen cycles and the eleven-cycle wait eighteen.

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

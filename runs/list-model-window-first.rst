The list-empty model's window before H0
========================================

At release 2.0 the five bus reset sweeps (``make bench-top-bus-sweeps``) each failed once, and the item was
the one listed miss of signoff/pending. The design was within the specification (section Empty lists), and
the fault was in the top bench's model of STATUS.list_emptied.

Cause
-----

``empty_event`` records each list-empty event with the latest time at which the crossing may still set the
bit from it. An event whose edge falls while ``hresetn`` is already low takes the bus reset's branch, but
before H0 the flag ``bus_in_reset`` is still 0, so the branch counted the latest from the previous bus
reset's release, long past. At H0 ``list_bus_reset`` prunes every event whose latest has passed, and this one
went with them. When the design carried the event and set the bit about 10 ns after the release, the model
had nothing left to explain it. Release 2.0's bench on the RTL at ``c1f96bf``, seed 1::

   [2194.167 ns, clk cycle 2634] ERROR STATUS.list_emptied reads 1 with no list-empty event since 2174.167 ns that can reach it
   bus reset sweep: offset -4, bus reset from 2174.167 to 2184.167 ns, list_emptied first read 1 in read 3 after it

Fix
---

An event whose edge finds ``hresetn`` low before H0 (``bus_low``, not yet ``bus_in_reset``, and no release
since its edge) is now held as one inside the reset: its latest is open until the release and then runs
for the bound (8 ``hclk`` + 5 ``clk`` periods, 24.2 ns at 833 ps), and it is never due, since Empty lists
lets the reset's first captures drop it. No due time moved, and the rest of the model, the workload, the
cases and the stimulus of every existing run are as they were. The branch prints one line for each event it
takes, so that a log shows where it acted.

In the sweeps the prune at H0 is the only place where the bound of such an event could bite, because the
sweeps read STATUS only after each reset and clear the bit only before the next one. A read of 1 long after
every bound is allowed while no clear has come between, since the bit is sticky and the model does not
follow the reads of 0 after a latest. The sweeps also place every event between about 13 ns before H0 and
just after it, so the rule that an event after H0 + 5 ns must be carried never applies in them. We therefore
added two runs, each from the sweeps' five seeds, that place the bus reset from 22 ``clk`` cycles before the
event's vector to 7 after, so that events fall before ``hresetn`` goes low, in the window, and up to 7.9 ns
past H0 + 5 ns (9 of 32 in-reset events of seed 1):

- ``bus_reset_window`` reads STATUS 7 times from the release and then clears the bit. The clear takes effect
  10 ``hclk`` cycles after the release (25.0 ns), the first edge past the bound of 24.165 ns, and the run
  fails if it comes earlier. The 40 reads after it must all return 0.
- ``bus_reset_carry`` reads STATUS 40 times from the release, with no clear, so every event after
  H0 + 5 ns must set the bit within the bound.

The first form of the window run, at ``e684335``, kept the sweep's offsets and cleared after 12 reads, 37.5 ns
after the release. Its plant came 16 ``hclk`` cycles late. The review of the change found that a held event
set up to 13 ns past its bound passed it, that its plant's failing line came from the clear check that the old
model raises too, and that events were counted before their vector could withdraw them (review rows B1, B2,
B4 and B5). The runs above replace it.

The branch counts an event once its vector has kept it (a later beat with a path withdraws it), and prints a
line for it. Each run prints how many it held (0 to 6 a run).

The plant
---------

``make bench-window-plant`` first runs the five window runs on the RTL, which must pass, and
tests/plant/window_check.py ``--carried`` must find a held event that set the bit before the clear (17 in the
five logs, each in read 3 after the release). It then applies tests/plant/list_emptied_late.patch to a copy of
the RTL, so that the crossing's first report after a bus reset reaches the bit 8 ``hclk`` cycles late. The
window run of seed 1 must fail, and ``--late`` must find an iteration whose held event is followed by a read
of 1 after that iteration's clear, the clear being past the bound::

   window-check: the event at 7350.809 ns, held through the bus reset from 7353.014 to 7363.014 ns, set the bit after the clear at 7388.014 ns (read at 7395.514 ns), past its bound at 7387.179 ns

The checker was seen to fail, with exit 1, on four bad inputs: ``--late`` on the passing RTL log ("does not
end in BENCH FAIL"), ``--carried`` on the planted log ("does not end in BENCH PASS"), and each mode on its log
with the branch's lines taken out ("no held event set the bit after the clear, in 90 bus resets", "no held
event set the bit in 1 passing runs").

We also ran all 15 runs of the bus reset step on the crossing with its first report after a bus reset 6, 7
and 10 ``hclk`` cycles late. The sweeps passed on all three. The window runs passed at 6 (the bit set about
22.5 ns after the release, within the bound) and failed on all five seeds at 7 and 10. The carry runs failed
on all five seeds at all three, on an event just after the release whose own bound the delay overran::

   [612.256 ns, clk cycle 735] ERROR STATUS.list_emptied reads 0 at 609.756 ns, though the list-empty event at 584.350 ns is due by 608.515 ns

Results
-------

The mended bench's runs are at the commit of this record, in the simulator with the probes unless named. The
release 2.0 column is from its release run (Release 2.0).

================================================ ===================== =================================
Run                                              Release 2.0 bench     Mended bench
================================================ ===================== =================================
Bus reset sweeps, seeds 1 to 5                   5 failed: 1, 4, 2, 2  5 passed
                                                 and 7 reads of 1
Window runs, seeds 1 to 5                        -                     5 passed; 6, 6, 0, 2, 3 held
Carry runs, seeds 1 to 5                         -                     5 passed; 4, 5, 5, 3, 4 held
Window run on the late crossing                  -                     failed; 4 held events set late
Reset runs (``make bench-top-resets``)           58 passed             58 passed
Gate level, release 2.0's routed top (27 runs)   27 passed             27 passed
Sign-off's bench, ``mld_top_1200``               16 of 16              16 of 16
================================================ ===================== =================================

Sign-off's bench run (``signoff run signoff/mld_top_1200.toml --only lock,design,bench``, at ``e684335``)
gives the record's figures on the mended bench::

   figures: bench_latency_cycles=91 bench_vectors_per_us=400.2 bench_list_emptied_latency_ns=14.123

The gate-level runs took release 2.0's routed netlist from its release run, with the tiles as RTL, as
``make bench-gates-resets`` does, at ``e684335``. The workload's power is a figure of the full sign-off, and
comes with the release run.

Not checked
-----------

- The model allows a read of 1 at any time after an event's latest until the next clear or bus reset, in
  every run, since it does not follow reads of 0. A crossing that sets the bit 0.8 ns past the bound passed
  every run but the new window and carry runs.
- It does not check that the first read after a bus reset returns 0 when events are held. A crossing whose
  copy-valid flag survives a bus reset passes the sweeps and the new runs, and only the list_emptied and
  reset_access runs fail on it.
- After a core reset the model caps an event's latest at the fall of ``rst_n`` plus 4 ``hclk`` + 5 ``clk``
  periods, earlier than the latest that Empty lists allows (F3 plus 11 ``clk`` + 4 ``hclk``). It is stricter
  there than the specification, and was read, not run.

All three stood as they were at release 2.0. Tightening them would move checks of the existing runs, which
this change keeps as they were. The planted run prints only the first 40 failures, and its held events come
first in the log.

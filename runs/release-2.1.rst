Release 2.1
===========

``make signoff`` ran on a fresh clone of the release commit ``253b772`` with an empty home folder (8
threads), under the release bars and the record of ``runs/signoff.csv``. It built both levels from the RTL to
GDS, the metal-only stage's rehearsal on the routed top and the hand-off views, and ran 44 steps in 81
minutes, beside a CI run for part of the time. Every step passed, and signoff/pending is empty
(``ci: 44 passed, 0 failed, 0 skipped``)::

   SIGNOFF PASS mld_tile_1200: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mld_top_1200: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Every figure of the record was met, each equal to its recorded value: at the top ``setup_slack_ns``
0.015807, ``hold_slack_ns`` 0.003485, ``power_mw`` 267.88, ``bench_latency_cycles`` 91,
``bench_vectors_per_us`` 400.2 and ``bench_list_emptied_latency_ns`` 14.123, so the mended bench gives the
workload's figures of release 2.0; at the tile 0.02955, 0.001381, 18.38, 10 cycles and 609. The lock check is
not applicable in a clone outside the working tree, and ``signoff lock`` in the working tree passed.

Both levels' DEFs, netlists and GDS, the changed top's DEF, the Liberty views of both levels at SS, TT and FF,
both LEFs and all 27 files of the hand-off views, with their manifest (``467ac790...``), are byte-equal
(SHA-256) to those of release 2.0's record run of ``d0f1616`` (run record "Record of release 2.0"). The flat
timing summary matches that run's line for line but for its source paths.

.. list-table::
   :header-rows: 1
   :widths: 34 50 16

   * - Step
     - Result
     - Time
   * - views, models
     - 27 files gathered, equal to release 2.0's
     - 537 s, 241 s
   * - signoff-tile, signoff-top
     - SIGNOFF PASS; setup +29.6 and +15.8 ps at SS, hold +6.5 and +3.5 ps at FF (the tile's worst +1.4 ps
       at SS); mutants caught: tile 29 of 30, top 28 of 30
     - 556 s, 1,297 s
   * - bench-top-resets, bench-gates-resets
     - 62 runs on the RTL with the probes, 27 on the routed top
     - 21 s, 28 s
   * - bench-top-bus-sweeps
     - 15 runs: the five bus reset sweeps, five window runs and five carry runs
     - 13 s
   * - bench-assert-plant, bench-window-plant, bench-g6-plant, bench-cut-short-plant
     - each check failed on its planted crossing as it must; the window runs on the RTL carried 17 held
       events to the bit before the clear
     - 8 s, 11 s, 4 s, 6 s
   * - crossing-reset-sweep
     - no violation on the RTL in four settings; 19 on the eight-cycle wait with every allowance
     - 37 s
   * - mutant-proofs
     - tile 12 and top 6, 8 and 108 proved, each with its reach trace and its failing check
     - 57 s
   * - flat-timing
     - func setup +21.3 ps at SS, hold +7.9 ps at FF, as in release 2.0
     - 742 s
   * - the other 30 steps
     - passed, with the figures of release 2.0's record run
     -

Two more runs bear on the release. ``.ci/run`` on a clean clone of ``253b772`` with an empty home folder
passed all 20 steps in 13 minutes, beside this run. A first ``make signoff`` on a fresh clone of ``dda68d7``,
before the race cases took their late synchronizer edges, passed all 44 steps in 100 minutes on eight pinned
cores, with the same signoff verdicts and figures and the same byte-equal layouts.

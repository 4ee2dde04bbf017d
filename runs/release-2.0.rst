Release 2.0
===========

``make signoff`` ran on a fresh clone of the release commit ``a142102`` with an empty home folder (8
threads), under the release bars and the record of ``runs/signoff.csv``. It built both levels of the 1.2 GHz
grade from the RTL to GDS, the metal-only stage's rehearsal on the routed top and the hand-off views, and ran
40 steps in 62 minutes: 39 passed, and the bus reset sweeps failed as the listed miss of signoff/pending
(``ci: 39 passed, 0 failed, 1 skipped``)::

   SIGNOFF PASS mld_tile_1200: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mld_top_1200: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Every figure of the record was met, each equal to its recorded value (``setup_slack_ns`` 0.015807,
``hold_slack_ns`` 0.003485 and ``power_mw`` 267.88 at the top, 0.02955, 0.001381 and 18.38 at the tile). The
lock check is not applicable in a clone outside the working tree. Both levels' DEFs (tile ``98d4f58e...``,
top ``c72df007...``), netlists and GDS (``b096e2ad...``, ``5f56c063...``), the tile's Liberty views and both
LEFs are byte-equal (SHA-256) to those of the record run of ``d0f1616`` (run record "Record of release 2.0"),
and so is the hand-off views' manifest.

.. list-table::
   :header-rows: 1
   :widths: 34 50 16

   * - Step
     - Result
     - Time
   * - views, models
     - 26 files gathered; every port within 1.4 ps of routed but the top's ``rst_n`` (364 ps, a model arc
       with no maximum delay); 12 SDCs give the source's slack
     - 401 s, 168 s
   * - signoff-tile, signoff-top
     - SIGNOFF PASS; setup +29.6 and +15.8 ps at SS, hold +6.5 and +3.5 ps at FF (the tile's worst +1.4 ps
       at SS), port registers 11.2 and 8.0 ps
     - 408 s, 1,046 s
   * - eco checks and their plants (10 steps)
     - the rehearsal top keeps every instance and every layer below M1, and the tile's views; each plant
       failed
     - 261 s
   * - equiv-top, equiv-top-eco, equiv-top-plant
     - both tops proved equal to the RTL; release 1.2's crossing fails
     - 50 s
   * - bench-top-resets, bench-gates-resets, bench-assert-plant
     - 58 and 27 runs passed, the crossing's assertion without a violation; it failed on release 1.2's
       crossing
     - 41 s
   * - bench-top-bus-sweeps
     - the five sweeps failed once each on the locked bench's list-empty model, as listed
     - 
   * - flat-timing
     - func setup +21.3 ps at SS, hold +7.9 ps at FF; shift +121.0 and +7.9 ps
     - 661 s
   * - the other 18 steps
     - passed, with the figures of the record run
     - 

Every figure in the README's table of targets and in doc/releases.rst's comparison was repeated by this
run.

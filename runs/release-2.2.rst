Release 2.2
===========

Release 2.2 lays the top out again, full scan and with its shift-mode constraints reading the period
setting (run record "Full scan at the top and rst_n's shift-mode delay"). Two runs on fresh clones with an
empty home folder, on eight threads, give its figures.

Record run
----------

``make record`` on ``cc5920d`` built both levels from the RTL to GDS, the metal-only stage's rehearsal and
the hand-off views, and wrote the top's figures to ``runs/signoff.csv`` (committed as ``2d5bac8``). 46 of its
47 steps passed, in 82 minutes::

   SIGNOFF PASS mld_tile_1200: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mld_top_1200: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The tile's figures are release 2.1's, and its DEF, netlist, GDS, LEF and Liberty views are byte-equal to a
rebuild of release 2.1's commit ``615beb5``. The step that failed was flat timing, now listed in
signoff/pending (hold at FF -9.8 ps on west inputs into the z SRAM; see the run record of the layout).

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Step
     - Result
   * - signoff-top
     - setup +6.3 ps at SS (``z_data[64]`` into the z SRAM), hold +5.4 ps at FF (``u_tile5/path_entry[6]``
       into path SRAM 10); shift setup +46.7 ps on ``rst_n``; port registers within 6.5 ps at SS; static
       drop 1.89% VDD at path SRAM 6 and 1.63% VSS; 267.6 mW on the workload at TT; crossings pass with the
       first stages on the chains; mutants tile 29 of 30, top 28 of 30; coverage 100%
   * - views, models
     - 27 files; every port of both models within 1.3 ps of the routed level; the top's hand-off SDCs give
       ``rst_n`` 208.25 ps in both modes at every corner
   * - scan-shift-top, floorplan-top
     - the routed top's chains 884, 883, 883 and 790 flops, 3,440 in all with the spare flops, each first
       stage just ahead of its second stage; shifted without a miss
   * - scan-chains-plant, periods, periods-plant
     - each planted first stage fails the trace alone; the constraints pass and both planted shift files fail
   * - spares, cell-count
     - top 25 groups, 345 cells, 1.91%, farthest logic 34.8 um; top 16,334 cells with 2,291 hold cells, SLVT
       8.9% routed
   * - flat-timing
     - func setup +17.7 ps at SS, hold -9.8 ps at FF; shift setup +77.1 ps at SS; top to tile hold +6.1 ps and
       tile to top +15.0 ps at FF
   * - clock-report
     - the top's registers 503.0 ps at SS and 347.0 ps at FF; the tiles' means 0.9 to 19.0 ps before them at
       SS and 11.0 to 27.5 ps at FF
   * - the other 35 steps
     - passed

Release run
-----------

``make signoff`` on the release commit ``e054ebf``, under the release bars and the record of
``runs/signoff.csv``, ran the same 47 steps in 77 minutes: 46 passed, and flat timing failed as listed in
signoff/pending, which the step count shows as skipped (``ci: 46 passed, 0 failed, 1 skipped``, exit 0)::

   SIGNOFF PASS mld_tile_1200: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mld_top_1200: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Every figure of the record was met, each equal to its recorded value: at the top ``setup_slack_ns``
0.006324, ``hold_slack_ns`` 0.005414, ``power_mw`` 267.55, 91 cycles, 400.2 M/s and 14.123 ns; at the tile
0.02955, 0.001381, 18.38, 10 cycles and 609. Both levels' DEFs, netlists and GDS, the changed top's DEF,
the top's LEF and Liberty and the views manifest (``dc087cca...``) are byte-equal (SHA-256) to the record
run's, and flat timing gave the same -9.8 ps. The lock check is not applicable in a clone outside the
working tree; ``signoff lock`` in the working tree passed (95 locked files, no pending row outside the
locked list).

``.ci/run`` on a clean clone of ``ba217a8`` with an empty home folder passed all 25 steps in 13 minutes,
beside this run.

Second make signoff from a clean checkout
=========================================

The first clean run (signoff-clean-first) was made on commit ``09f7fbd``.
Since then the top has gained its own LEF and Liberty views, ``make signoff``
has gained two steps (``check-views`` and ``check-model``), and both abstract
stages write their models with the SDC's derates on
(model-compare-second). That last change altered the tile's views, and with
them the top's synthesis and layout. This run checks the whole target again
on commit ``2c2456f``.

How it was run
--------------

As before: a fresh clone beside the working tree, with its ``build`` link on
a new, empty folder under ``/var/cache``, an empty home folder, and
``make signoff THREADS=8``, pinned to ten cores. Flat timing, the clock report
and a CI run shared the machine's other cores for part of the time, so the
run took longer than the first.

Results
-------

Every step passed, and the target ended with ``ci: 12 passed, 0 failed, 0
skipped``.

================= ========== ===================================================
Step              Time       Result
================= ========== ===================================================
Layout            19:41 to   synthesis of both levels, both levels to GDS, the
                  19:46      tile's and the top's LEF and Liberty at SS, TT, FF
feed-points       1 s        signoff/mld_top.toml matches the routed top's DEF
views             3 s        VIEWS PASS at both levels
models            148 s      MODEL COMPARE PASS at both levels
signoff-tile      1,005 s    SIGNOFF PASS, 27 passed
signoff-top       2,914 s    SIGNOFF PASS, 29 passed
ir-split          16 s       IR SPLIT PASS, stacked 1.069% VDD, 0.986% VSS
floorplan, scan   27 s       both levels' floorplan and scan shift checks pass
xcheck            19 s       both levels pass
================= ========== ===================================================

The whole target took 74 minutes, from 19:40 to 20:54.

::

    SIGNOFF PASS mld_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mld_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The tile's figures are unchanged. The top's, which ``--record`` wrote to
``runs/signoff.csv``, moved as follows:

============================== ============== ==============
Top figure                     09f7fbd        2c2456f
============================== ============== ==============
Setup slack, SS                +21.5 ps       +19.2 ps
Hold slack, FF                 +6.0 ps        +5.5 ps
Static IR drop, VDD            1.769%         1.768%
Cell area (without macros)     2,364.8 um2    2,253.4 um2
Wire length                    335,949 um     326,034 um
Power, workload at TT          251.7 mW       250.9 mW
Clock skew                     36.2 ps        33.3 ps
clk insertion, SS / FF         580 / 338 ps   548 / 314 ps
============================== ============== ==============

The clean build's GDS, routed netlist, LEF and Liberty views of the top, and
the tile's Liberty views, are identical (SHA-256) to those of the working
build that the model comparison, flat timing and clock report read.

Not covered: ``make flat-timing`` and ``make clock-report`` are not part of
``make signoff``. They were run on the working build, whose files are
identical (flat-timing-third).

First make signoff from a clean checkout
========================================

``make signoff`` is meant to rebuild every level from committed files and
judge it: synthesis, layout to GDS of the tile, the tile's views, the top to
GDS, then the feed-point check, sign-off's whole run of the tile and of the
top (with ``--record``), and the project's own checks. Until this run its
parts had only been run one by one in a working tree whose build folder had
grown over many runs. This record covers one run of the whole target in a
fresh clone.

How it was run
--------------

A fresh clone of commit ``09f7fbd``, beside the working tree so that
sign-off's lock check finds the locked limits, with its ``build`` link
pointing at a new, empty folder under ``/var/cache`` and an empty home
folder, and ``make signoff THREADS=8``. No other run of the project was
under way meanwhile.

An earlier attempt in a clone under ``/var/cache`` was stopped after the
layout, once sign-off's lock check reported N/A there (no locked limits beside
that folder); it decided nothing.

Results
-------

Every step passed; the target ended with ``ci: 10 passed, 0 failed, 0
skipped`` and exit status 0.

================= ========== ===================================================
Step              Time       Result
================= ========== ===================================================
Layout            16:59 to   synthesis of both levels, the tile to GDS and its
                  17:03      LEF and Liberty (SS, TT, FF, a session each), the
                             top to GDS
feed-points       1 s        signoff/mld_top.toml matches the routed top's DEF
signoff-tile      869 s      SIGNOFF PASS, 27 passed
signoff-top       2,411 s    SIGNOFF PASS, 29 passed
ir-split          16 s       IR SPLIT PASS, stacked 1.069% VDD, 0.986% VSS
floorplan-tile    6 s        pass
floorplan-top     9 s        pass
scan-shift-tile   10 s       pass, on the routed tile netlist
scan-shift-top    13 s       pass
xcheck-tile       3 s        pass
xcheck-top        17 s       pass
================= ========== ===================================================

The whole target took 60.5 minutes, from 16:59:05 to 17:59:31. In the top's
run, whose checks run side by side, DRC ended last, 2,397 s in; LVS ended
at 1,136 s and the mutants at 1,184 s.

Sign-off's verdict lines, as printed:

::

    SIGNOFF PASS mld_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mld_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both runs compared the limits with the locked ones (``lock``: 2 of 2 items
passed at each level).

Main figures of the two runs (from each run's ``report.json``):

=========================== ============ ============
Figure                      Tile         Top
=========================== ============ ============
Setup slack, SS             +18.8 ps     +21.5 ps
Hold slack, FF              +6.0 ps      +6.0 ps
Static IR drop (worst rail) 0.335%       1.769%
DRC violations              0            0
Router violations           0            0
Clock skew                  18.4 ps      36.2 ps
Lines and branches          100%, 100%   100%, 100%
Mutants, all / control      96.7% / 100% 93.3% / 95%
=========================== ============ ============

Reproducibility
---------------

With ``--record`` both runs wrote their figures to ``runs/signoff.csv``, and
the file came out byte for byte as committed: every recorded figure of both
levels is the same as in the earlier runs (tile on commit ``078c99e``, top on
``a0fd7e3``). The clean build's files were compared by SHA-256 with those of
the working tree's build, made from the same sources: both GDS files, both
routed netlists and their SPEF, the tile's LEF and its SS, TT and FF Liberty
views, and the top's synthesized netlist are identical. Synthesis and layout are pinned to
eight threads and gave the same result on both builds.

What this run did not cover
---------------------------

- The flat timing and the clock report (``make flat-timing``,
  ``make clock-report``) are not part of ``make signoff``; their last runs
  read the same routed files, which this run shows to be identical.
- ``make views`` was not run in the clean clone; it copies files that this
  run built.
- The run took one clean clone on one machine; a second machine or another
  thread count was not tried.

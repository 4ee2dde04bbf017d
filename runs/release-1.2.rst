Release 1.2
===========

Release 1.2 is commit ``d1982d8``. This record is of the ``make signoff`` run
from a fresh clone of that commit that the README's release figures come
from. The release adds spare cells to both levels (the base) and, on the
routed base top, the metal-only change that adds STATUS.list_emptied. The RTL
in rtl/ is still release 1.1's, frozen at ``01beb5c``; the change is
eco/list_emptied.patch (RTL and top bench), applied by ``make eco-src``. The
tile's bench and cases are the locked copies (``signoff lock`` passes).

How it was run
--------------

The clone stood beside the working tree, with its ``build`` link on a new,
empty folder under ``/var/cache`` and an empty home folder, and the run was
``make signoff THREADS=8`` in an environment holding only ``PATH``,
``FLOW_HOME``, ``PDK_ROOT``, ``PYTHON_EXE``, ``PYENV_ROOT`` and ``TMPDIR``,
pinned to cores 0 to 11. ``make signoff`` applies the release bars (nothing
may be open; signoff/pending is empty) and judges the figures against
runs/signoff.csv. It started at 17:06:34 and took 6,835 s (114 minutes), and
ended with ``ci: 30 passed, 0 failed, 0 skipped`` and exit status 0. A CI run
(``.ci/run`` on another fresh clone, cores 12 to 14) ran beside it for its
first 20 minutes.

================================ ======= ==============================================
Step                             Time    Result
================================ ======= ==============================================
Layout                           about   synthesis, layout, stage 12, GDS and abstracts
                                 6 min   of both levels, the changed top's reference
                                         netlist
feed-points                      1 s     the top's feed points match its DEF
eco-test                         21 s    every planted violation repaired
views                            1,024 s VIEWS PASS; SDC CHECK PASS, 12 of 12; 27 files
models                           206 s   MODEL COMPARE PASS
signoff-tile                     499 s   SIGNOFF PASS, 28 passed
regfile                          176 s   REGFILE REPORT PASS
signoff-top                      1,611 s SIGNOFF PASS, 30 passed (base top)
signoff-top-eco                  1,615 s SIGNOFF PASS, 31 passed (changed top)
spares, spares-plant             19 s    SPARES PASS; both levels' plants fail
eco-base-layers (and plant)      179 s   BASE LAYERS PASS; the moved cell fails
eco-instances (and plant)        21 s    ECO INSTANCES PASS; the added buffer fails
eco-tile-views (and plant)       3 s     every view equal; the changed LEF fails
equiv-top-eco (and -base)        44 s    proved; the base differs at ``ahb_hrdata[1]``
ir-split, cell-count             10 s    IR SPLIT PASS, CELL COUNT PASS
floorplan, scan, xcheck          29 s    both levels' floorplan, scan shift and
                                         four-state reset checks pass
mutant-proofs                    26 s    survivors 12 (tile) and 108 (top) proven
scan-en-glitch                   174 s   the hold check failed, as it must, in all
                                         three runs
flat-timing                      874 s   FLAT TIMING PASS, four sessions, changed top
clock-report                     65 s    CLOCK REPORT PASS, changed top
================================ ======= ==============================================

::

    SIGNOFF PASS mld_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mld_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS mld_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The changed top passed ``frozen`` against the base top's DEF, ``record``
against its own recorded figures, and ``lock``. Every sign-off figure equals
that of the record run (run record "Sign-off of the base with spares and of
the changed top") but the simulation times.

Byte-equal builds
-----------------

The base and the changed top built in this run equal those of the record run
(a fresh clone of ``8096a10``) and of the working build, by SHA-256:

=============================== ==================
File                            SHA-256 (first 16)
=============================== ==================
mld_tile/final.def              c4dcaeb069907fbb
mld_tile/final.gds              f28663fea09095b0
mld_top/final.def               021936e14ef58c48
mld_top/final.gds               2c80da264401700d
mld_top_eco/final.def           ff6dbb4dfd7fdaca
mld_top_eco/final.gds           edfe529d761eee60
mld_top_eco/final.v             7e665a794c9566ee
eco/synth/mld_top/synth.v       523489544cdd3a8e
=============================== ==================

Figures
-------

======================================= ============ =========================
Figure                                  Release 1.1  Release 1.2
======================================= ============ =========================
Tile setup slack, SS                    +23.4 ps     +26.7 ps
Tile hold slack, FF                     +5.0 ps      +6.2 ps
Tile cell area                          5,134.9 um2  5,192.5 um2 (57.7 spares)
Tile power, workload at TT              16.55 mW     16.55 mW
Top setup slack, SS (base, changed)     +61.3 ps     +41.8, +41.9 ps
Top hold slack, FF (base, changed)      +5.9 ps      +6.0, +5.6 ps
Top cell area (without macros)          2,262.3 um2  2,246.8 um2 (41.6 spares)
Top power with tiles and SRAMs, TT      245.8 mW     245.6 mW (both)
Top port-register skew on ``clk``, SS   36.6 ps      39.3 ps (both)
Flat setup, SS / hold, FF (functional)  +23.4 / +6.1 +26.7 / +3.0 ps
Hold-repair cells, tile and top         226, 1,497   226, 1,434
List-empty latency, bench               \-           18.284 ns (bound 24.5 ns)
======================================= ============ =========================

The hand-off views that this run gathered (``make views``) are the tile's and
the base top's. The commits after the release (from ``21db69a``) gather the
changed top's instead; see the README's open items.

Release 1.1
===========

Release 1.1 is commit ``ec166fc``. This record is of the ``make signoff`` run
from a fresh clone of that commit that every figure in the README and the
integration notes comes from. The release changes the layout and the
constraints only: the RTL is frozen at ``01beb5c``, and the testbench and its
cases are the locked copies (``signoff lock`` passes).

How it was run
--------------

The clone stood beside the working tree, with its ``build`` link on a new,
empty folder under ``/var/cache`` and an empty home folder, and the run was
``make signoff THREADS=8`` in an environment holding only ``PATH``,
``FLOW_HOME``, ``PDK_ROOT``, ``PYTHON_EXE``, ``PYENV_ROOT`` and ``TMPDIR``,
pinned to cores 0 to 11. ``make signoff`` applies the release bars (nothing
may be open; signoff/pending is empty) and judges the figures against
runs/signoff.csv.

It started at 05:51:00 and took 3,849 s (64 minutes), and ended with
``ci: 19 passed, 0 failed, 0 skipped`` and exit status 0. The machine ran
nothing else meanwhile but short timing sessions on cores 12 to 14.

================= ========= =====================================================
Step              Time      Result
================= ========= =====================================================
Layout            about 3   synthesis, layout with the ECO stage, GDS and
                  minutes   abstracts of both levels
feed-points       1 s       the top's feed points match its DEF
eco-test          19 s      every planted violation repaired, route checks pass
views             239 s     VIEWS PASS; SDC CHECK PASS, 12 of 12; 26 files
models            211 s     MODEL COMPARE PASS, 12 sessions
signoff-tile      480 s     SIGNOFF PASS, 28 passed
regfile           130 s     REGFILE REPORT PASS
signoff-top       1,494 s   SIGNOFF PASS, 30 passed
ir-split          10 s      IR SPLIT PASS
cell-count        5 s       CELL COUNT PASS
floorplan, scan,  32 s      both levels' floorplan, scan shift and four-state
xcheck                      reset checks pass
mutant-proofs     31 s      survivors 12 (tile) and 108 (top) proven
scan-en-glitch    162 s     the hold check failed, as it must, in all three runs
flat-timing       771 s     FLAT TIMING PASS, four sessions
clock-report      68 s      CLOCK REPORT PASS
================= ========= =====================================================

::

    SIGNOFF PASS mld_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mld_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  record       16 of 16 items passed, 0 s      (tile)
    PASS  goals        3 of 3 items passed, 0 s        (top)
    PASS  record       17 of 17 items passed, 0 s      (top)

Every sign-off figure equals that of the record run but the RTL simulation
times, and both runs' cell count, IR split, flat timing and clock report are
the same line for line.

Recording the figures
---------------------

The figures that this run was judged against were written by ``make record``
on a fresh clone of ``3ed0599`` (19 steps passed, 0 failed), in the same way,
and committed as ``ec166fc``. Between the two commits only runs/signoff.csv
changed. Both clones laid out the same DEFs and GDS (SHA-256) as the working
build. The commit message gives the cause of each figure that moved.

======================================= ============ ============
Figure                                  Release 1.0  Release 1.1
======================================= ============ ============
Tile setup slack, SS                    +18.8 ps     +23.4 ps
Tile hold slack, FF                     +6.0 ps      +5.0 ps
Tile cell area                          5,415.1 um2  5,134.9 um2
Tile power, workload at TT              17.31 mW     16.55 mW
Tile wire length                        219,357 um   222,123 um
Top setup slack, SS                     +11.7 ps     +61.3 ps
Top hold slack, FF                      +7.2 ps      +5.9 ps
Top cell area (without macros)          2,319.4 um2  2,262.3 um2
Top power with tiles and SRAMs, TT      251.2 mW     245.8 mW
Top wire length                         326,745 um   335,077 um
Top synthesized cells                   8,259        8,261
======================================= ============ ============

Own checks
----------

::

    hold repair     tile 226 cells (13.3 um2)     top 1,497 cells (103.6 um2)
    clock tree      tile 492 cells (92.4 um2)     top 315 cells (70.7 um2)
    total           tile 28,759 cells (5,134.9)   top 15,021 cells (2,262.3)
    regfile: ss setup   +39.8 ps met, 2526 endpoints (D 990 SI 1536)
    regfile: ff hold    +11.3 ps met, 2526 endpoints (D 990 SI 1536)
    VDD  stacked            1.038%    7.27 mV  limit 3.0%  ok    u_tile1 pins plus the tile's own
    VSS  stacked            0.908%    6.35 mV  limit 3.0%  ok    u_tile6 pins plus the tile's own
    func at SS: setup WNS 23.4 ps, hold WNS 20.5 ps
    func at FF: setup WNS 245.8 ps, hold WNS 6.1 ps
    shift at SS: setup WNS 225.8 ps; shift at FF: hold WNS 6.1 ps
    tile at SS: flops 216.2 / 223.4 / 229.9 ps, skew 13.7 ps (clk port driven by a BUFx2)
    top at SS: tile clk pins 184.2 to 202.7 ps; tiles' flat means 395.9 to 415.7 ps

The model comparison's widest differences are -1.3 ps (pessimistic) and
+0.6 ps (optimistic) over both levels, both modes and SS, TT and FF. The
top's ``rst_n`` is reported apart (routed +242.4 ps at SS, 582.9 ps through
the model).

Hand-off views
--------------

``make views`` wrote 26 files and their manifest into ``build/views``:

::

    b1539b84c9c8679b741a2e58e3484b90908077670616737860f3b89a462ec0b8  ./mld_tile/final.gds
    c80e3f5949bc2537e0ca3c5e595e42936e204310a6e91d746c4fdbb862cb2798  ./mld_tile/final.spef
    71273663bf06bac17f640c3672c29ac43165be5993fdc1e19d0736bcfb51290a  ./mld_tile/final.v
    63ed0f35bc3e7ea110ebc53e3128acb537b6fe865763c82f903e80de7f51e5c2  ./mld_tile/mld_tile.lef
    e884853e9d2b283ceae2106f8b9cc960f128c6de15628d943a8e44f70b5d5a01  ./mld_tile/mld_tile_ff.lib
    d50aad83e793a8bc475eecdd1375feb2a93aee11e020a139ab4fedd8d4b40f56  ./mld_tile/mld_tile_func_ff.sdc
    3c968c1b4ae5cd23f5e2b38e8406c68a340ebefe5c1f8d90b5de5c2f27f142ae  ./mld_tile/mld_tile_func_ss.sdc
    e30286b9d109c60746f9b1b68af7b8c2be905ee34b1f2efa7960f44dbeb06445  ./mld_tile/mld_tile_func_tt.sdc
    ad16f86e2a1d40f316190ff153b62e9b764e102a8e4c7cacd42897bbf27129bd  ./mld_tile/mld_tile_shift_ff.sdc
    049a115c93628f68cc9670cb55efba5ef44ff6b3ad68fc9b04466f49597eb8df  ./mld_tile/mld_tile_shift_ss.sdc
    915c83f24ca3bdc8851be24f4e1b2b821def77866b145197a491daaaa8a2cecd  ./mld_tile/mld_tile_shift_tt.sdc
    d190699acebca1b0df251912fe39efdea212c9d5e87ca8ddaca6aa7a60a1658b  ./mld_tile/mld_tile_ss.lib
    6f20d4b29cb701209dceb7204bb49e7000204a43a2a00b83c0d187a7295e491b  ./mld_tile/mld_tile_tt.lib
    7bf91c9f97522c2d45187274a9d6399760771cd88eb22e6cf9aee5841f6d796b  ./mld_top/final.gds
    a700b368074bee76c086af33afc0f1fb7f0fb86a9d1a2bd8c2e3a4821d339b0a  ./mld_top/final.spef
    79cd2a93a85706bf0faf383d9654b638d15618df934722db0e844553c42bedd9  ./mld_top/final.v
    722bbe28bb678dcbb47e8c3578dcbd14f47be52b2451e0ada20bca82bcff5942  ./mld_top/mld_top.lef
    bcc331adbe2b12b2c00498f3b90c32dbfee4763427aea0caa6445edd94348240  ./mld_top/mld_top_ff.lib
    db79bc723094f0cd1fac820f2fd4c470e78d5e942557311f9a3a2404bc262c61  ./mld_top/mld_top_func_ff.sdc
    9dff6191ab73132d744c4ff2f6c3810fff6ecca22eedd7260475c2a0eeba4860  ./mld_top/mld_top_func_ss.sdc
    6fb1782afd3e4b9c10de1fde627f38b67ced55580f615f5be6f99d9c0bfd0b00  ./mld_top/mld_top_func_tt.sdc
    e51ab0cd66b590d65ab2523351c99fa07351200e71eab1eab5bde096be8c9c71  ./mld_top/mld_top_shift_ff.sdc
    f032b4091c8312104dc0bdb905eb8af3c49c8f3e2e04878b5fd9e544a66afb81  ./mld_top/mld_top_shift_ss.sdc
    aa5d6d36831b705a3775498b351cacb6f155f0f8e22f728f021b14993f09918b  ./mld_top/mld_top_shift_tt.sdc
    3eb5fb8e88f13fc2025022431e887b711124b5564281f7bf0913b3fa1cc428cc  ./mld_top/mld_top_ss.lib
    064201025e0b7bca5c8c9525f25d1d272d08d99c45f4954d8ff60d55c803ea76  ./mld_top/mld_top_tt.lib

CI
--

``make ci`` through ``.ci/run``, on a fresh clone of ``8b88527`` (the code of
the release with the specification's final figures) with an empty home
folder, passed 13 steps with none failed or skipped in 523 s on the otherwise
idle machine.

Not covered
-----------

``make budget-plant`` is not a step of ``make signoff``; it ran on the
working build of the same layout (run record "Hold budget of the tile
inputs"). TT is timed by sign-off, the models and the register file report,
but not by flat timing or the clock report. The SRAM views are typical-only.
The layout was not repeated with another thread count.

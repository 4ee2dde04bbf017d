Release 1.0
===========

Release 1.0 is commit ``2aeab71``. This record is of the ``make signoff`` run
from a fresh clone of that commit that every figure in the README and the
integration notes comes from.

How it was run
--------------

The clone stood beside the working tree, with its ``build`` link on a new,
empty folder under ``/var/cache`` and an empty home folder, and the run was
``make signoff THREADS=8`` in an environment holding only ``PATH``,
``FLOW_HOME``, ``PDK_ROOT``, ``PYTHON_EXE``, ``PYENV_ROOT`` and ``TMPDIR``,
pinned to cores 0 to 11. ``make signoff`` applies the release bars (nothing
may be open; signoff/pending is empty) and judges the figures against
runs/signoff.csv. A CI run shared cores 8 to 14 for its last 10 minutes.

It started at 00:34:58 and ended at 01:37:56, 63 minutes in all, and ended
with ``ci: 18 passed, 0 failed, 0 skipped`` and exit status 0.

================= ========= =====================================================
Step              Time      Result
================= ========= =====================================================
Layout            about 3   synthesis, layout with the ECO stage, GDS and
                  minutes   abstracts of both levels
feed-points       1 s       the top's feed points match its DEF
eco-test          17 s      every planted violation repaired, route checks pass
views             211 s     VIEWS PASS; SDC CHECK PASS, 12 of 12; 26 files
models            192 s     MODEL COMPARE PASS, 12 sessions
signoff-tile      487 s     SIGNOFF PASS, 28 passed
regfile           136 s     REGFILE REPORT PASS
signoff-top       1,358 s   SIGNOFF PASS, 30 passed
ir-split          7 s       IR SPLIT PASS
floorplan, scan,  27 s      both levels' floorplan, scan shift and four-state
xcheck                      reset checks pass
mutant-proofs     23 s      survivors 12 (tile) and 108 (top) proven
scan-en-glitch    174 s     the hold check failed, as it must, in all three runs
flat-timing       about 15  FLAT TIMING PASS, four sessions
                  minutes
clock-report      70 s      CLOCK REPORT PASS
================= ========= =====================================================

::

    SIGNOFF PASS mld_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mld_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  record       16 of 16 items passed, 0 s      (tile)
    PASS  goals        3 of 3 items passed, 0 s        (top)
    PASS  record       17 of 17 items passed, 0 s      (top)
    PASS  drc          3 of 3 items passed, 1353 s     (top)
    PASS  mutants      2 of 2 items passed, 779 s      (top)

Recording the figures
---------------------

The figures that this run was judged against were written by ``make record``
on a fresh clone of ``dbf3f4a``, 45 minutes, 14 steps passed (the steps of
that commit), and committed as ``677177f``. Between the two commits only the
README, the run table, docs, pictures and ``make signoff``'s list of own
checks changed, and the routed DEFs and GDS of both levels came out identical
(SHA-256). The top's figures moved from the earlier record because the top
was synthesized and laid out again on tile views without joint switching
(model-compare-third), and its ECO stage put back a port buffer and mended
one ``scan_en`` net (eco-first). The tile's are unchanged.

================================ ============ ============
Top figure                       2c2456f      Release 1.0
================================ ============ ============
Setup slack, SS                  +19.2 ps     +11.7 ps
Hold slack, FF                   +5.5 ps      +7.2 ps
Cell area (without macros)       2,253.4 um2  2,319.4 um2
Wire length                      326,034 um   326,745 um
Power, workload at TT            250.9 mW     251.2 mW
Static IR drop, VDD / VSS        1.77 / 1.52% 1.77 / 1.52%
================================ ============ ============

The tile keeps setup +18.8 ps, hold +6.0 ps, 5,415.1 um2 of cells and
0.30 / 0.34% of IR drop. Mutants: tile 29 of 30 and 20 of 20, top 29 of 30
and 19 of 20 (the top's mutant 8 is now set aside by the check's own rule and
redrawn). Coverage is 100% of lines and branches at both levels.

Own checks
----------

::

    regfile: ss setup   +57.9 ps met, 2526 endpoints (D 990 SI 1535 port 1)
    regfile: ff hold     +6.3 ps met, 2526 endpoints (D 990 SI 1535 port 1)
    VDD  stacked            1.069%    7.48 mV  limit 3.0%  ok    u_tile1 pins plus the tile's own
    VSS  stacked            0.986%    6.90 mV  limit 3.0%  ok    u_tile6 pins plus the tile's own
    func at SS: setup WNS 18.8 ps, hold WNS 16.6 ps
    func at FF: setup WNS 242.0 ps, hold WNS 6.3 ps
    shift at SS: scan inputs (SI) with scan_en free: 65264, 0 untimed (0.0%)
    top at SS: clk registers 2638, mean 636.8 ps, skew 19.6 ps; tile clk pins spread 5.7 ps

The model comparison's widest differences are -1.1 ps (pessimistic) and
+0.3 ps (optimistic) over both levels, both modes and SS, TT and FF. The
top's ``rst_n`` is reported apart (routed +59.8 ps at SS, 592.6 ps through the
model).

Hand-off views
--------------

``make views`` wrote 26 files and their manifest into ``build/views``:

::

    6fb49ed92a64b923bd0e8792893a0aaba00ce144ecc0aedd1778d0d2d7b5f90a  ./mld_tile/final.gds
    e534453e4163445ad87bd32374b7389613d3c3885254b41114e8b5228c52843f  ./mld_tile/final.spef
    d68346df0c31c11922da78023c3119f72e9839be6bb928b339c144abfc84c941  ./mld_tile/final.v
    ef7bd3b9b1ff3d6a5ffb1e37bb38359b343b7d1ccf94a6aee4cc28fd4c606101  ./mld_tile/mld_tile.lef
    994b4de7ff0322a3b643793715cefdbdfa159810e6e5a9386dbbacc276722f95  ./mld_tile/mld_tile_ff.lib
    8a6d5d8bf8100b92f0152137ca9a34e39d180fba5472c6cacdfc3ae6d4d49d9d  ./mld_tile/mld_tile_func_ff.sdc
    c05166299e36d5bba7a1db28f51852c98bc3bca8c97392939281fc32f65f3520  ./mld_tile/mld_tile_func_ss.sdc
    5ce76155e9a0405f21df25f1544178303c249a278d443e7775ee57ec9fb81ed6  ./mld_tile/mld_tile_func_tt.sdc
    174c97a21195b97fd18eca534fff68db39eb64b4762af83a2ab7ff39aa8d3f83  ./mld_tile/mld_tile_shift_ff.sdc
    e539596c51a15fa6669b3e6bfb889450f06afbf8144b1aad1cb1b352e920c0bc  ./mld_tile/mld_tile_shift_ss.sdc
    dc508b9a12bbf3f379ddc5a337d6304ccccd76f1a2dc9068b4585ac547b6eab6  ./mld_tile/mld_tile_shift_tt.sdc
    070e910bb7b3da78aa2225481ebe4dad22be3d4aaea559e7d92519b5c7df27d0  ./mld_tile/mld_tile_ss.lib
    bade382d6f1609bb5cb89eaaf3c91314bfeb80f0877751948e39b120eb96d83f  ./mld_tile/mld_tile_tt.lib
    feb015fd0ed4cfbc20cd09d2d692e9f5519f23abde54383bbbbf7ab3a63881fe  ./mld_top/final.gds
    59a88fe5cf112fa560bc843a2fc56ffa2282bc3a8e43dee8ffb999b02a65fc50  ./mld_top/final.spef
    afc767aa73c5f1540f2fc60b38dce20e2f888d5f46429a0313cd9c74f3ad89b2  ./mld_top/final.v
    722bbe28bb678dcbb47e8c3578dcbd14f47be52b2451e0ada20bca82bcff5942  ./mld_top/mld_top.lef
    9f5a45fc300a71e3c6c431f50a42a29dcf0f4004c754d92e3845eb1a68ea1249  ./mld_top/mld_top_ff.lib
    339f32b1e7124ee9bc754ddf629073cbe37dc7a87f5c6b4f1d621a476bcb801a  ./mld_top/mld_top_func_ff.sdc
    d98967d4a800da19d95133128b80a485d74d0c95b9d48e95f162d24bc56a943f  ./mld_top/mld_top_func_ss.sdc
    9cd113bbfd568fe67c8bfdb5d7f632272ad6591e4d3bbb2d8a633dfd1b0425de  ./mld_top/mld_top_func_tt.sdc
    a269b6be67bde1b27cca0787a5eaa7361786c1058562220a074accb10092147a  ./mld_top/mld_top_shift_ff.sdc
    93812b38ca3414f09c7bd97fb7f3b1d90c94946efc3b96bfb909b4e33449a07b  ./mld_top/mld_top_shift_ss.sdc
    cef6896ffdf4c391c3b5193f44014b690500aa25bfa6e5c5992a67f086fa3be8  ./mld_top/mld_top_shift_tt.sdc
    1046512873fb8ae8c62244978ea2a7c4c78ee477ee851e5d43ba62adc08b8fb6  ./mld_top/mld_top_ss.lib
    d715932e564211715660c6ecf8c2d480144e44bc67cdf4308a0ef9498b3ad2a4  ./mld_top/mld_top_tt.lib

CI
--

``make ci`` through ``.ci/run``, on a fresh clone with an empty home folder,
passed 13 steps with none failed or skipped: on ``d19447b`` in 13 minutes on
five cores while the record run used the others, and on ``29fb73c``, which
holds the same code as the release, in 10 minutes on seven cores while flat
timing used the others. A third, on ``dc6681d`` (the same code, with the
release's records added), ran on the otherwise idle machine and passed all 13
steps in 8 minutes 45 seconds; the top's function checks in the background
took 523 s of it.

Not covered
-----------

TT is timed by sign-off, the models and the register file report, but not by
flat timing or the clock report. The SRAM views are typical-only. The layout
was not repeated with another thread count.

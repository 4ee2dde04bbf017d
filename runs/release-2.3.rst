Release 2.3
===========

Release 2.3 lays the top out again with its tiles balanced against its registers, so that flat timing,
release 2.2's listed miss, passes (run record "The tiles against the top's registers"). The RTL, the
synthesized top and the tile are release 2.2's; the tile's DEF, netlist, GDS, LEF and Liberty views are
byte-equal to release 2.2's. All runs were on eight threads with an empty home folder. Three release runs
were made on the same design files. The first and the third failed one step, the equivalence check's plant,
which ended undecided; the second passed every step. Run record "The equivalence plant on the same inputs"
finds why they differ, and the plant stays listed in signoff/pending with that cause.

Record
------

``make record`` on a fresh clone of ``9db51f1`` (attempt 6 of the layout's record) passed 44 of its 47
steps: SIGNOFF PASS at both levels, and flat timing (setup +16.5 ps, hold +2.8 ps). It failed the
equivalence check of the routed and metal-only tops, which ended undecided, and the scan-chain plant, which
built a cell that the kit lacks; the layout's record gives both. The figures of that layout were not kept.

The layout of ``993ab57`` drops the setup that that layout kept on the west inputs. Its top was signed off
with ``--record`` in the working build, on the tile of that record run::

   SIGNOFF PASS mld_top_1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

and wrote the top's rows of ``runs/signoff.csv`` (``671e9ff``): setup +2.7 ps, hold +5.6 ps, 267.7 mW,
cell area 2,300.4 um2, wire length 337,548 um. The tile's rows stand.

Release run
-----------

``make signoff`` on the release commit ``f4942b4``, on a fresh clone with an empty home folder, under the
release bars and the record of ``runs/signoff.csv``, ran the 47 steps in 108 minutes, beside CI and other runs: 46 passed and one
failed (``ci: 46 passed, 1 failed, 0 skipped``)::

   SIGNOFF PASS mld_tile_1200: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mld_top_1200: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Step
     - Result
   * - signoff-top
     - setup +2.7 ps at SS (``z_data[69]`` into the z SRAM), hold +5.6 ps at FF (a scan path in the output
       register); shift setup +67.7 ps on ``rst_n``; port registers within 12.2 ps at SS; static drop 1.89%
       VDD at path SRAM 6 and 1.63% VSS; 267.7 mW on the workload at TT; mutants tile 29 of 30, top 28 of 30;
       coverage 100%; every figure of the record equal to its recorded value
   * - flat-timing
     - func setup +5.2 ps at SS, hold +1.4 ps at FF; shift setup +82.6 ps at SS, hold +1.4 ps at FF
   * - clock-report
     - the top's registers 484.0 ps at SS and 338.1 ps at FF (late); the tiles' means 3.3 ps before to 9.4 ps after them at SS and 8.8 to 1.3 ps before them at FF
   * - equiv-top, equiv-top-eco
     - the routed top and the metal-only top proved equal to the RTL
   * - equiv-top-plant
     - failed: on release 1.2's crossing planted into the RTL the check ended undecided (exit 2, no relation
       between the registers found), where it must decide the difference at ``ahb_hrdata[1]``; it decided it
       on release 2.2's top. Listed in signoff/pending since ``7350d16``.
   * - views, models
     - every port of both models within 1.3 ps of the routed level; through its model the top's ``rst_n``
       reads 403 ps better than routed at SS (+116.2 ps routed), as the integration notes say
   * - spares, cell-count
     - top 25 groups, 345 cells, 1.94%, farthest logic 35.0 um; top 16,159 cells with 2,105 hold cells
   * - scan-chains-plant
     - each planted first stage fails the trace alone
   * - the other steps
     - passed

Both levels' DEFs, netlists and GDS are byte-equal (SHA-256) to the working build that wrote the record, and
the tile's to release 2.2's. ``signoff lock`` in the working tree passed (95 locked files, no pending row
outside the locked list).

``.ci/run`` on a clean clone of ``f4942b4`` with an empty home folder passed all 25 steps in 20 minutes,
beside this run.


Second release run
------------------

``make signoff`` on a fresh clone of ``a89ad18``, whose design files are those of ``f4942b4`` (the commits
between change only documents and records), with an empty home folder and eight threads pinned to CPUs 0 to
7, under the release bars and the record of ``runs/signoff.csv``, ran the 47 steps in 94 minutes and passed
every one (``ci: 47 passed, 0 failed, 0 skipped``)::

   SIGNOFF PASS mld_tile_1200: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mld_top_1200: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Every figure of the judged record was equal to the first release run's: top setup +2.7 ps, hold +5.6 ps,
267.7 mW (8.9 mW of it the top's own logic), wire length 337,548 um; flat timing func setup +5.2 ps at SS
and hold +1.4 ps at FF, shift setup +82.6 ps and hold +1.4 ps. ``equiv-top`` and ``equiv-top-eco`` proved
the routed and metal-only tops equal to the RTL, and ``equiv-top-plant`` decided the difference at
``ahb_hrdata[1]`` after 32 frames in 21 s. Both levels' DEFs, the top's netlist and GDS, and the tool's
inputs of the plant are byte-equal to the first release run's (run record "The equivalence plant on the same
inputs"). During its first 50 minutes, repeats of the plant's job of the first release run ran beside it on
CPUs 8 to 14; from then on, the equivalence steps included, nothing else of ours ran on the machine.

After it, signoff/pending was emptied (``339b668``), and the third release run was made on that commit.

Third release run
-----------------

``make signoff`` on a fresh clone of ``339b668`` (the same design files; signoff/pending empty), with an
empty home folder and eight threads pinned to CPUs 0 to 7, under the release bars and the record of
``runs/signoff.csv``, ran the 47 steps in 108 minutes with nothing else of ours on the machine after
its first 30 minutes (CI on a clean clone of ``304e193`` ran beside it on CPUs 8 to 14 until then):
``ci: 46 passed, 1 failed, 0 skipped``. Both levels gave SIGNOFF PASS, with the same lines and every recorded figure equal, and
flat timing gave the same figures. ``equiv-top`` and ``equiv-top-eco`` proved, and ``equiv-top-plant``
failed: the tool ended undecided after 48 s and 241 s of CPU, a long run of the record "The equivalence
plant on the same inputs", on inputs byte-equal to those of the second run, whose netlist, DEFs and GDS
this run built again byte for byte.

The row ``equiv-top-plant`` went back into signoff/pending with the cause that the record found, so release
2.3 is not signed off in full. ``signoff lock`` in the working tree then passed (95 locked files, no pending
row outside the locked list).

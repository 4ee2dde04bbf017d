Targets run from a clean checkout
=================================

``make bench-top-m12-plant``, run as the first command in a fresh clone of ``47d68f7``, stopped within 2 s at
its first recipe line, which sent the output of ``make bench-top-m12`` to ``build/bench-top-m12-plant.log``
before anything had made ``build/``. ``make ci`` and ``make signoff`` passed it only because their earlier
steps had made the folder. This record gives the check that now runs the target in a tree without a build
folder, the mend, and one run of the other listed targets in such a tree.

The check
---------

``scripts/fresh_tree.sh`` copies the project's files (those that git tracks or does not ignore, as they stand
in the working tree, so never ``build``) into an empty folder and runs one target there with no make flags,
level or ``BUILD`` from its caller. ``make fresh-tree`` runs it on ``bench-top-m12-plant`` and fails if the
target fails. ``make fresh-tree-plant`` applies ``tests/fresh/m12_plant_log_folder.patch``, the recipe line as
it stood before the mend, to the copy and passes only when the target fails with
``build/bench-top-m12-plant.log: No such file or directory``. Both are steps of ``make ci``.

Runs of the check, on CPUs 0 to 2:

=============================================================== ==================================================
Run                                                             Result
=============================================================== ==================================================
``fresh-tree`` mode on the files of ``47d68f7`` (a work tree of FAIL, exit 1 in 2 s: the recipe's exit 2 and the
that commit with the script copied in)                          "No such file or directory" line
``make fresh-tree`` with the mend                               pass in 45 s (48 s with the copy)
``make fresh-tree-plant``                                       fails as it must, exit 2 in 2 s, with the line
``--expect-fail`` on the mended tree, no patch                  exit 1: "passed in 47 s where it must fail"
``--expect-fail`` with the planted patch and another line       exit 1: "failed (exit 2) without the line"
the planted patch, without ``--expect-fail``                    exit 1: FAIL (exit 2) in 3 s
a target that does not exist                                    exit 1: FAIL (exit 2) in 2 s
the plant's patch with its hunk six lines off                   exit 2: "does not apply cleanly" (offset)
the plant's patch turned round, so that it adds the line        exit 2: "does not apply"
=============================================================== ==================================================

The last run first passed the turned patch: without ``--forward``, patch in batch mode takes a patch that
looks reversed as one to take back out, and says so as "Reversed (or previously applied) patch detected!
Assuming -R.", which the filter's lower-case ``reversed`` did not match. The script now applies with
``--forward`` and reads the notice in any case; the same filter in the other plant targets is listed in the
README as a weakness.

The mend
--------

``bench-top-m12-plant`` now makes ``$(BUILD)`` before its first line writes into it. Every other recipe that
writes under ``build/`` was read, in the Makefile, ``tools/*.mk``, ``scripts/*.mk``, ``formal/formal.mk`` and
``tests/*/*.mk``, together with the scripts that write an ``--out`` file: each makes its folder first, or
writes into one that its prerequisites or an earlier line of its recipe made. None other had the fault.

The listed targets in a tree without build
------------------------------------------

Each target of the build targets table (doc/build.rst) that can run on this machine ran once in its own copy,
on the files of ``8072757`` with the mend, with eight threads for layout. The targets that build what they
read ran two at a time: those of the first column below on any CPU beside a layout run, those of the second
on CPUs 3 to 14 (the top's four-state runs on 0 to 2). Those that read results ran three at a time on CPUs 8 to 14.
Times are the whole target's, in seconds.

Targets that build everything they read passed:

=============================== ====== =============================== ======
Target                          s      Target                          s
=============================== ====== =============================== ======
``plant-rtl``                   3      ``sim-top``, four-state, probed 8
``check-periods``               3      ``synth-trial-m8``              26
``check-periods-plant``         4      ``synth-top-trial-m8``          11
``bench-g6-plant``              6      ``equiv-tile``                  34
``bench-cut-short-plant``       6      ``ci-flow``                     27
``bench-window-plant``          14     ``equiv-tile-placed``           41
``bench-assert-plant``          9      ``check-floorplan-tile``        46
``bench-top-m12``               18     ``early-tile``                  102
``bench-top-resets``            27     ``eco-test-tile``               97
``bench-top-bus-sweeps``        18     ``check-floorplan-top``         126
``crossing-reset-sweep``        51     ``early-top``                   144
``mutant-proofs``               88     ``doc-pictures``                248
``sim-tile``                    19     ``gds-top-eco``                 286
=============================== ====== =============================== ======

``make views`` built both levels, their abstracts and hand-off SDCs and wrote 27 files with their manifest in
909 s; its make log ends without an error. ``make equiv-top-plant`` built both levels and the planted RTL's
reference, and its proof then ended undecided (exit 2 after the long search), the plant's known answer on a
shared machine (run record "The equivalence plant on the same inputs"); a layout ran beside it. The
script's own closing lines of these two runs were lost, because the script was changed while they ran, so
their outcome is read from the make logs.

``make sim-top`` failed in 9 s, in any tree: its four-state runs have no probes, and 11 of the 12 design runs
fail on ``STATUS read 0000000X``, since the crossing's flags have no reset and only the probes give them a
start value (tools/README.rst, section Simulation of the top with probes). The same runs with
``SIM_TOP_PROBED=1`` pass (above), and ``bench-top-resets`` runs them so in ``make ci``; the two-state half
alone, ``sim-top-verilator``, built the bench and passed in 430 s on CPUs 3 to 14. This is listed in the
README.

The targets that check the results of synthesis, layout or sign-off read what those last wrote and never
rebuild it. In an empty tree each failed within 8 s and named its missing input, with no write into a folder
that did not exist: ``scan-shift-tile``, ``scan-shift-top``, ``scan-chains-plant``, ``scan-en-glitch`` (after
building the top bench in Verilator, 522 s), ``check-model``, ``regfile-report``, ``handoff-sdc``,
``check-sdc``, ``check-views``, ``flat-timing``, ``clock-report``, ``ir-split``, ``cell-count``,
``check-pins``, ``check-pins-plant``, ``spare-report``, ``spare-plant``, the five ECO checks and their plants,
``xcheck-tile``, ``xcheck-top``, ``xcheck-top-routed``, ``budget-plant`` and ``bench-gates-resets``.

Not run this way: ``make ci``, which CI runs on a clean clone; ``make signoff`` and ``make record``, whose
release runs are made on fresh clones; and the layout targets by stage, which ``views``, ``gds-top-eco`` and
``doc-pictures`` built on their way.

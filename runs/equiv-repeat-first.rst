The equivalence plant on the same inputs
========================================

Release 2.3's first release run (``make signoff`` on a fresh clone of ``f4942b4``) failed one step,
``equiv-top-plant``: the equivalence tool ended undecided (exit 2, after 51 s) on release 1.2's crossing
planted into the RTL against the routed top, where the step needs a decided difference at
``ahb_hrdata[1]``. The second release run, on a fresh clone of ``a89ad18`` (run record "Release 2.3"),
decided it in 21 s. This record finds what made the two answers. A third release run, made after it on
``339b668`` with nothing else of ours on the machine, ended undecided again (48 s, 241 s of CPU) on the same
inputs.

The inputs were the same
------------------------

All three release runs built the same layouts byte for byte (SHA-256):

============================== ==================================================================
File                           SHA-256
============================== ==================================================================
top netlist, ``final.v``       ``a154b0e3c2b3ab3412198f1af32940a13a8d2969bf851641c18762e7d85a6fee``
top DEF, ``final.def``         ``57d3cc976b237551fb3e01b400abb52d670fa9eae7df6e80f6275c2bf877c7df``
top GDS, ``final.gds``         ``ff66ef1f55b4df11fa10c87e9e4b7eea22637f886c03dd4a96da26f3c4e097b5``
tile DEF, ``final.def``        ``98d4f58e1a855027348480291d984cae0463de6a874610e0a51cd082c57ec21d``
============================== ==================================================================

The tool's inputs in the work folders of the plant step were equal too: the
reference written from the planted RTL (``26618867…``), the netlist copy without ``scan_out``
(``d90ec69d…``), the box list, the reference's findings and the job file (``1eff77fe…``: eight threads, a
wall budget of 1,800 s). The runs used the same version of the tool, eight threads and an empty home folder,
on this machine. The answer therefore came from the run, not from its inputs.

Runs
----

Each series below ran one work folder's job again, one run after another, on copies of its inputs, with
the repeat script in tools/ (tools/README.rst, section Equivalence), pinned to the CPUs named. The machine has 15 CPUs and
47 GB; "idle" means that nothing else of ours ran on it, and "busy loops" are processes that only spin, pinned
to the same CPUs as the tool. Times are the tool's own; every run's row is in the script's joined run table
beside it. A short or long run is told by its CPU time (below). S1 to S5 ran before
the script took its step-log option, which is all that was added since.

=== ======================================== ==================== ==== ================================ =========
No. Job                                      CPUs, beside         Runs Result                           Wall (s)
=== ======================================== ==================== ==== ================================ =========
S1  plant, release 2.3's top                 0-7, idle            20   20 decided (19 short, 1 long)    17 to 49
S6  as S1, with the tool's step log          0-7, idle            4    3 decided (short); 1 undecided   18 to 46
S2  plant, release 2.3's top                 0-7, 8 busy loops    10   9 decided (2 short, 7 long);     36 to 104
                                                                       1 undecided
S7  as S2, with the tool's step log          0-7, 8 busy loops    4    4 decided (long)                 103 to 112
S8  plant, release 2.3's top                 0-2, 3 busy loops    6    6 undecided (long)               103 to 114
S5  proof, release 2.3's top against the RTL 0-7, 8 busy loops    5    5 proved                         21 to 22
S9  proof, release 2.3's top against the RTL 0-2, 3 busy loops    6    5 proved (short); 1 undecided    23 to 116
                                                                       (long)
S10 proof, release 2.3's metal-only top      0-2, 3 busy loops    6    4 proved (short); 2 undecided    26 to 128
    against the RTL                                                    (long)
S3  proof, attempt 6's top                   0-7, idle            5    5 undecided                      43 to 44
S4  proof, attempt 8's top                   0-7, idle            5    5 undecided                      44 to 46
=== ======================================== ==================== ==== ================================ =========

S9 and S10 ran on the layout built again from ``47d68f7`` in the working build, whose top netlist and DEF and
tile DEF have the SHA-256 above. Their work folders are those of one run each of ``make equiv-top`` and
``make equiv-top-eco`` on an idle machine, which proved in 15 s and 14 s. During the two series other runs of
ours were pinned to CPUs 8 to 14, away from the tool's: short targets and a build of the top bench in
Verilator.

Attempts 6 and 8 are the layouts with 9 ps more setup on the west inputs of run record "The tiles against
the top's registers", whose proofs had ended undecided: S3 repeats the work folder of attempt 6's record run,
and S4 the inputs of attempt 8's proof under the release job file (eight threads, where that proof ran on
four).

Every decided plant run found the difference at ``ahb_hrdata[1]`` alone. The runs are of two kinds. A short
run takes 17 to 36 s and about 30 s of CPU and finds the difference after 32 frames. A long run takes 46 to
114 s and 100 to 250 s of CPU, and either finds the difference after 512 or 1,024 frames or ends undecided.
Every undecided run was a long one, and the undecided plants of the first and third release runs took 51 s
and 48 s, a long run's time (the third, 241 s of CPU).

The proofs of the routed and metal-only tops against the RTL have the same two kinds. A short run proves in
23 to 30 s with 18 to 22 s of CPU on three shared CPUs (in S5, on eight CPUs beside eight busy loops, in 21
to 22 s with 16 s of CPU). A long one took 114 to 128 s with 116 to 121 s of CPU, and each of the three ended
undecided, with no relation found between the registers. S9 and S10 ran without the tool's step log, so where
the proofs' runs part was not looked at.

The cause
---------

The tool's search is not repeatable on the same inputs, and a long run, which can end undecided, comes seldom
on an idle machine (2 of 24 runs in S1 and S6) and mostly when its CPUs are shared (18 of 20 in S2, S7 and
S8). On three shared CPUs every run of the plant was long and undecided, and the proofs of both tops took
the long path and ended undecided in 3 of 12 runs (S9, S10), so each of the three equivalence steps of the
top can end undecided on byte-equal inputs. The step logs of the plant's runs in S6 and S7 (excerpts beside
the script) show where runs part. Every run does the same first stages with the same counts (the same 1,624
simulation runs, and 3,448 register pairs). At the start of the targeted search, however, the allowance of
work that the tool has left already differs from run to run, by up to 13% over these eight runs on identical
inputs, and the first search (of 20 frames in seven of the eight) leaves different remainders. After it the
runs part: a short run goes to a deep search that finds the difference at frame 32 within about a second; a
long one first settles and searches other frame counts (6, 71 and 70 frames), and then either finds the
difference later or ends in a last search that shows no differing port, with no answer. Which way a run goes
is not set by its inputs or its job, which fixes only the wall budget and the threads: the allowance is
measured while the tool runs, and the series show the way moving with the machine's load. What in the tool
makes the choice was not found, and its documentation gives no setting that fixes it.

What was not recorded: what ran beside the first release run's plant step. That run was made beside CI and
other runs of ours, which were not logged by the minute. The second and third release runs' equivalence steps
ran with nothing else of ours on the machine, and the third still took the long path.

Attempts 6 and 8 are a different case: their proofs stay undecided on an idle machine (S3, S4), so their
cause is not the load, and it is still not known.

What follows
------------

- An undecided run fails its step in ``make signoff``: the proof steps pass only on exit 0, and the plant
  only on a decided difference at ``ahb_hrdata[1]``. No difference can pass by this behaviour.
- A ``make signoff`` run can fail any of the three equivalence steps on files that another run passes,
  seldom on an idle machine and more often on a busy one. Such a failure says nothing of the design until
  the step decides in a run of its own, and release runs are best made on a machine that runs nothing else.
- The plant's bar is kept. Since ``make signoff`` on the same files passes in some runs and fails in
  others, the plant stays listed in signoff/pending with this cause.
- The two proofs, ``equiv-top`` and ``equiv-top-eco``, are not listed there. A listed step's failure counts
  as a known miss, and it would count a decided difference as one too; an undecided proof goes on failing
  ``make signoff``.

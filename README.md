# Butterfly-MLD

Butterfly-MLD is the 4x4 MIMO detector of the modem: an M-algorithm search of
the 16-PAM tree of each subcarrier's real-valued 8x8 system, one tree level per
tile. Eight identical hardened tiles stand in one row inside a top that buffers
R and z in SRAMs at the west end, keeps the survivor paths in SRAMs along the
north side and traces the paths back at the east end. It is built on ASAP7 with
M = 4 (four survivors a level), in two speed grades at the slow corner: 1.1 GHz
(909 ps, releases 1.0 to 1.3) and 1.2 GHz (833 ps, releases 2.0 to 2.3, the
head), with the same outline, pins and cycle behaviour.

![Routed top level: R and z SRAMs at the west end, path SRAM pairs above the eight tiles, traceback and output at the east end](doc/images/mld_top_routed.png)

The specification is [doc/spec.rst](doc/spec.rst) (section 1.2 GHz grade for
this one), the ports and registers are in [doc/interface.rst](doc/interface.rst),
the review with the test that covers each fault is
[doc/design_review.rst](doc/design_review.rst), and what the chip needs to
place, supply, clock and test the block is in
[doc/integration.rst](doc/integration.rst). Each release, with its figures
against the one before, is in [doc/releases.rst](doc/releases.rst).

## Releases

Each release builds and signs off from its own commit: `git clone` the
repository, `git checkout COMMIT`, then `make signoff` as that commit's README
says.

| Release | Grade | Commit | Record |
|---|---|---|---|
| 1.0 | 1.1 GHz | 2aeab71 | [release-1.0](runs/release-1.0.rst) |
| 1.1 | 1.1 GHz | ec166fc | [release-1.1](runs/release-1.1.rst) |
| 1.2, STATUS.list_emptied in metal | 1.1 GHz | d1982d8 | [release-1.2](runs/release-1.2.rst) |
| 1.3, the bit safe at every reset, in metal | 1.1 GHz | fb19518 | [release-1.3](runs/release-1.3.rst) |
| 2.0, a new base of both levels at 833 ps | 1.2 GHz | a142102 | [release-2.0](runs/release-2.0.rst), record [signoff-2.0](runs/signoff-2.0.rst) |
| 2.1, release 2.0's design with the top bench mended and new proofs and cases | 1.2 GHz | 253b772 | [release-2.1](runs/release-2.1.rst) |
| 2.2, full scan at the top and `rst_n`'s shift delay from the period setting | 1.2 GHz | e054ebf | [release-2.2](runs/release-2.2.rst) |
| 2.3, the tiles balanced against the top's registers; flat timing passes | 1.2 GHz | f4942b4 | [release-2.3](runs/release-2.3.rst) |

The grade's RTL is frozen at cf3b783: both metal-only changes of releases
1.2 and 1.3 built from the RTL, and the capture's wait of eleven cycles after
a core reset (review row G6). Release 2.3 keeps the RTL, the synthesized top
and the tile, whose layout and views are release 2.1's byte for byte, and
lays the top out again so that the tiles' registers are balanced against the
top's own (run record "The tiles against the top's registers"). Its top's
figures are from its sign-off with `--record` in the working build of
993ab57, and the release runs on fresh clones of f4942b4, a89ad18 and
339b668 repeated every one (release-2.3). Later commits change only documents,
records, signoff/pending, a script in tools/ with its run tables that
`make signoff` does not run, the steps that run the top's RTL at M = 12
(`make bench-top-m12` and its plant), which `make ci` and `make signoff` now
run and which read no layout, the first line of that plant, which now makes
the build folder, and two steps of `make ci` that run the plant in a copy of
the project without one (`make fresh-tree` and its plant). No script
or patch of an ECO or metal-only change of an earlier layout is left unused:
the metal-only stage's rehearsal patch runs on the new base in
`make signoff`.

## Targets of the 1.2 GHz grade

Slacks are in ps, setup at SS and hold at FF unless named.

| Figure | Target at 833 ps | Release 2.2 | Release 2.3 |
|---|---|---|---|
| Setup, both modes: tile, top, flat | met everywhere | +29.6, +6.3, +17.7 | +29.6, +2.7, +5.2 |
| Hold at FF: tile, top, flat | met everywhere | +6.5, +5.4; flat -9.8, a listed miss; tile +1.4 at SS | +6.5, +5.6, +1.4; tile +1.4 at SS |
| Tiles' mean register arrival against the top's registers | none set | -19.0 to -0.9 ps at SS, -27.5 to -11.0 at FF | -3.3 to +9.4 ps at SS, -8.8 to -1.3 at FF |
| Port registers on `clk` at SS | within 41.65 | tile 11.2, top 6.5 | tile 11.2, top 12.2 |
| Scan: flops on the chains | all but the tile's tied spares | all; top 3,440 on chains 32 to 35 | all; top 3,440 on chains 32 to 35 |
| `rst_n` input delay, shift mode | a quarter of the period, 208.25 | 208.25, from the period setting | 208.25; +67.7 ps of slack |
| Tile latency; z to first beat | 10; 91 | 10; 91 cycles | 10; 91 cycles |
| Throughput | at least 400 | 400.2 M vectors/s | 400.2 M vectors/s |
| List-empty latency | within 24.2 ns | 14.1 ns | 14.1 ns |
| Power, workload at TT | at most 276 mW | 267.6 mW | 267.7 mW, 0.669 nJ a vector |
| Outline and pins | release 1.3's | the same; 1,483 and 526 pins | the same |
| SLVT share: tile, top | at most 35% | 10.0%, 8.9% routed | 10.0%, 10.7% routed |
| Static IR drop: tile, top | 1%, 2% | 0.37%, 1.89% | 0.37%, 1.89% |
| Spares: share; farthest logic | 1-2%; 25, 40 um | 1.10%, 1.91%; 15.4, 34.8 um | 1.10%, 1.94%; 15.4, 35.0 um |
| Register file region; reads | at most 30% | the same (tile unchanged) | the same (tile unchanged) |
| Channels between tiles | at most 12 um | 10.8 um | 10.8 um |
| Coverage; mutants | 90%; the bars | 100%; tile 29/30, top 28/30 | 100%; tile 29/30, top 28/30 |

## What is closed and what is open

Not signed off in full. Both levels give SIGNOFF PASS at 833 ps under the
release bars and the judged record, flat timing across the hierarchy passes
in both modes, and the equivalence check proves the routed and metal-only
tops equal to the RTL, in each of three `make signoff` runs on fresh clones
with release 2.3's design files. None of the top's three equivalence steps
is repeatable: on byte-equal inputs the equivalence tool's search takes a
short path that decides or a long one that may end undecided, which fails
the step (runs/equiv-repeat-first.rst). The run on a89ad18 passed all 47
steps; the runs on f4942b4 and on 339b668, whose layouts and the tool's
inputs are byte-equal to it, failed one step alone, undecided: the plant
(`make equiv-top-plant`), which must see the check decide that release 1.2's
crossing differs from the routed top (run record release-2.3). The plant
stays in `make signoff` with its bar and is listed in signoff/pending with
that cause. The proofs of the routed and metal-only tops (`make equiv-top`,
`make equiv-top-eco`) are not listed, since a listed step's failure counts
as a known miss, a decided difference too: an undecided proof fails
`make signoff`. Release 2.3 mends release 2.2's miss in a new layout of the
top (runs/tile-balance-first.rst):

- Flat timing counts the port budgets from the mean clock arrival over every
  register, the tiles' included. The tree builder balanced each tile by its
  view's latest register, and release 2.2's tree left the tiles up to
  27.5 ps before the top's registers at FF, so flat hold failed by 9.8 ps on
  the west inputs into the z SRAM. After the tree the layout now gives each
  tile that comes early a chain of one or two SLVT buffers that brings its
  registers' mean to a target after the top's at SS.
- The tiles' own trees are more gate delay than the top's branches, so they
  still come up to 8.8 ps before the top's registers at FF: the west inputs
  keep 4 ps more hold than their budgets in layout, and a hold cell goes one
  size down where its path keeps 10 ps, which gives the z SRAM's inputs back
  the setup that whole delay cells took.
- The scan-chain plant now builds the kit's largest plain flop with QN (x3)
  from a larger scan flop: on a top whose repair had upsized a first stage,
  it had built a cell that the kit lacks, and passed.

Open, and known weaknesses:

- The equivalence tool's answer on the same inputs is not repeatable
  (runs/equiv-repeat-first.rst): the plant decided the difference at
  `ahb_hrdata[1]` in 23 runs of 24 on an idle machine, beside busy loops on
  its eight CPUs in 13 of 14, and on three shared CPUs in none of 6, and in
  one of three release runs; on three CPUs shared with busy loops the proofs
  of the routed and metal-only tops proved in 5 and 4 runs of 6. No
  difference can pass, but any equivalence step of `make signoff` or CI can
  fail on a design that another run passes; such a failure says nothing of
  the design until the step decides in a run of its own.
- Margins are thin: the top's setup is +2.7 ps at SS on `z_data[69]` into
  the z SRAM and flat hold +1.4 ps at FF on the west inputs; the tile's hold
  is +1.4 ps at SS on the input `west_r[328]` (its 20 ps input budget does
  not scale with the period). The west inputs into the SRAMs have no more
  room between the SRAMs' 50 ps of setup and hold, the clock variation on
  both sides and the whole delay cells of their hold padding.
- The balance counts each tile's mean latency after its pin as one figure
  measured by flat timing of this tile: a new tile layout needs it measured
  again. It aims at the tree stage's estimate, which reads the top's
  registers earlier than sign-off does.
- A layout-only maximum delay of 369 ps on the west inputs gave routed tops
  that the equivalence check could not decide (four of four, while sign-off
  proved them equal to the synthesized netlist); two of them stayed
  undecided in five runs each on an idle machine, so the cause is not the
  machine's load, and it was not found.
- Row G7: the synchronizers' mean time between failures falls about 45
  times at 833 ps, and the kit gives no data for a figure.
- The list-empty model is loose in places (review rows B1, B3, B7). Late
  synchronizer edges are modelled in one race reset only, and the routed
  netlist's runs carry neither the snapshot probe nor the race cases.
- The survivor proofs show where the changed bits stop; that no output reads
  them beyond is read from the RTL, and they hold at M = 4 from a start of
  zeros.
- No test patterns or fault simulation have been run; the three first stages
  are mux-D flops, whose mux sits in the crossing's path.
- The top's static drop of 1.89% leaves little room under 2% (row G10); the
  SRAM share of power is an estimate.
- The tile's spare flops stay off its tree and chains (the specification,
  section Spare cells); a change that takes one joins its clock in metal.
- `make budget-plant` is not a step of `make signoff`.
- Through its model the top's `rst_n` reads 403 ps better than routed at SS
  (+116.2 ps routed); the chip constrains it apart (integration notes).
- The SRAM views are typical-only, and the top's GDS holds the SRAMs as empty
  cells. M = 8 has been synthesized only. At M = 12 only the top bench's
  twelve design runs are simulated, four-state, on the RTL
  (`make bench-top-m12`); the tile's own bench, the two-state runs, the reset
  sweeps and netlists are not run at M = 12. The top bench holds two M = 4
  figures: its latency limit (91 cycles), so five of the twelve runs fail it
  at 130 cycles and the step reads those errors against the specification's
  130 for M = 12 (tests/m12/judge.py); and its list-empty bound, which is
  4 `clk` periods tighter than the specification's at M = 12. In CI on 0e2e8e6
  seven runs passed and five failed only that limit, at 130 cycles; each of
  the two planted faults of the path memory failed all twelve runs.
- `make fresh-tree` runs one target, the M = 12 plant, in a copy of the
  project without a build folder; every listed target ran so once
  (runs/fresh-tree-first.rst). The targets that check the results of
  synthesis, layout or sign-off never rebuild them, so in a clean checkout
  they fail and name the missing input (doc/build.rst). `make sim-top`'s
  four-state runs fail without `SIM_TOP_PROBED=1`, on STATUS reads of X.
- The plant targets of tests/plant, tests/m12 and the period check filter
  patch's report in lower case only, so they would not see its notice that
  it took a patch as reversed; a patch that no longer fits then fails only
  by its run's outcome.
- The ECO stage's retry on a pin without access points has never run
  (runs/eco-rehearsal-first.rst).
- STATUS.list_emptied drops an event whose edge comes before 5 ns into a bus
  reset (row I28), as Empty lists allows.
- The equivalence tool reports only the first difference of a planted input.
- The locked limits' `cells` setting is a ceiling against a runaway
  synthesis, not the planned count.

## Building and testing

The project needs the installed `signoff` command, which is its sign-off, and
only a run that ends in SIGNOFF PASS is signed off. The synthesis, layout,
simulation and equivalence tools, with their versions and the step each runs,
are listed in [tools/README.rst](tools/README.rst). Python 3 with pytest,
Verilator, OpenROAD, KLayout, sby with Yices and ImageMagick are needed too.

The top testbench (tb/mld_top_tb.sv) checks every output vector against the
reference model, models the registers and STATUS.list_emptied by the rules of
the specification's section Empty lists, and with probes inside the top
checks the crossing's flags and snapshot at every take and capture. Its
directed runs place core and bus resets against the crossing's edges, and
each check they add is seen to fail on a planted copy of the RTL. The path
memory's M = 12 addressing (two addresses per SRAM, three entries a word)
exists only in an RTL built at M = 12, so the design's runs of the bench also
run on a copy of the RTL with M = 12 and on the model's cases for M = 12, and
are seen to fail on a write address that drops the slot's low bit and on
staging clock gates that skip the beats of staged entries
(`make bench-top-m12`, `make bench-top-m12-plant`).

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs sign-off's function checks of both levels, the top's probed bench
with its reset, race and bus reset runs and the plants that their checks
must fail on, its design runs at M = 12 and their plants, the M = 12 plant
again in a copy of the project without a build folder, where a version that
writes there before making it must fail, the four-state checks, the model's
tests,
the tile's flow through placement, the top's through its first placement
with its chain and floorplan check, the scan shift, reset, `scan_en` and
period checks and the mutant proofs, and ends with a count of passed, failed
and skipped steps. `.ci/run` on a clean clone of 4873198 with an empty home
folder passed all 29 steps in 17 minutes, with another run of ours beside it
for its first minutes.

`make signoff` builds both levels to GDS and the metal-only stage's
rehearsal, signs off the tile and the top with the release bars, judges the
figures against runs/signoff.csv, and runs every own check. `make record`
writes the figures instead. Neither runs in CI. Run them on a machine that
runs nothing else: the equivalence tool's answer is not repeatable, is
undecided more often on a busy machine, and an undecided step fails
(runs/equiv-repeat-first.rst).
[doc/build.rst](doc/build.rst) lists the targets. Keep build/ as a link to a
folder outside the work tree, so that a fresh clone starts empty.

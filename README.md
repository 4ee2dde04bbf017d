# Butterfly-MLD

Butterfly-MLD is the 4x4 MIMO detector of the modem: an M-algorithm search of
the 16-PAM tree of each subcarrier's real-valued 8x8 system, one tree level per
tile. Eight identical hardened tiles stand in one row inside a top that buffers
R and z in SRAMs at the west end, keeps the survivor paths in SRAMs along the
north side and traces the paths back at the east end. It is built on ASAP7 with
M = 4 (four survivors a level), in two speed grades at the slow corner: 1.1 GHz
(909 ps, releases 1.0 to 1.3) and 1.2 GHz (833 ps, releases 2.0 to 2.2, the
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

The grade's RTL is frozen at cf3b783: both metal-only changes of releases
1.2 and 1.3 built from the RTL, and the capture's wait of eleven cycles after
a core reset (review row G6). Release 2.2 keeps the RTL and the tile, whose
layout and views are release 2.1's byte for byte, and lays the top out again
with every flop on the scan chains and with the top's shift-mode constraints
reading the period setting. Its figures are from `make record` on a fresh
clone of cc5920d, and the release run of e054ebf repeated every one
(release-2.2). Later commits change only documents and records.

## Targets of the 1.2 GHz grade

Slacks are in ps, setup at SS and hold at FF unless named.

| Figure | Target at 833 ps | Release 2.1 | Release 2.2 |
|---|---|---|---|
| Setup, both modes: tile, top, flat | met everywhere | +29.6, +15.8, +21.3 | +29.6, +6.3, +17.7 |
| Hold at FF: tile, top, flat | met everywhere | +6.5, +3.5, +7.9; tile +1.4 at SS | +6.5, +5.4; flat -9.8, a listed miss; tile +1.4 at SS |
| Port registers on `clk` at SS | within 41.65 | tile 11.2, top 8.0 | tile 11.2, top 6.5 |
| Scan: flops on the chains | all but the tile's tied spares | all but the top's 3 synchronizer first stages | all; top 3,440 on chains 32 to 35 |
| `rst_n` input delay, shift mode | a quarter of the period, 208.25 | 227.25 | 208.25, from the period setting |
| Tile latency; z to first beat | 10; 91 | 10; 91 cycles | 10; 91 cycles |
| Throughput | at least 400 | 400.2 M vectors/s | 400.2 M vectors/s |
| List-empty latency | within 24.2 ns | 14.1 ns | 14.1 ns |
| Power, workload at TT | at most 276 mW | 267.9 mW | 267.6 mW, 0.669 nJ a vector |
| Outline and pins | release 1.3's | the same; 1,483 and 526 pins | the same |
| SLVT share: tile, top | at most 35% | 10.0%, 8.4% routed | 10.0%, 8.9% routed |
| Static IR drop: tile, top | 1%, 2% | 0.37%, 1.89% | 0.37%, 1.89% |
| Spares: share; farthest logic | 1-2%; 25, 40 um | 1.10%, 1.92%; 15.4, 34.8 um | 1.10%, 1.91%; 15.4, 34.8 um |
| Register file region; reads | at most 30% | 15.1%; +36.7, +11.5 | the same (tile unchanged) |
| Channels between tiles | at most 12 um | 10.8 um | 10.8 um |
| Coverage; mutants | 90%; the bars | 100%; tile 29/30, top 28/30 | 100%; tile 29/30, top 28/30 |

## What is closed and what is open

Closed: the 1.2 GHz grade. Both levels give SIGNOFF PASS at 833 ps under
the release bars and the judged record, and every own check passes but flat
timing's hold, listed in signoff/pending. Release 2.2 closes two faults of
release 2.1's constraints and flow in one new layout of the top
(runs/full-scan-first.rst):

- The top is full scan. Its three synchronizer first stages, kept off the
  chains by name until now, are on them, each just ahead of its second stage.
  The chain checks count every flop and fail on release 2.1's plain first
  stages (`make scan-chains-plant`); CI traces and shifts the placed top.
- The top's shift-mode `rst_n` delay reads the period setting (208.25 ps, not
  the 1.1 GHz grade's 227.25 ps). `make check-periods` compares both modes
  and searches for hand-derived values; it fails on release 2.1's file.
- On the way, the advanced path SRAMs took a clock buffer of their own, no
  spare stands between a synchronizer's stages, the spare reach is 35 um, and
  the top keeps 10 ps of setup after global route.
- The documents state commit_pending's behaviour at a core reset,
  list_emptied after each reset, and the cycle figures that were left open.

Open, and known weaknesses:

- Flat timing of the top with its tiles' netlists misses hold at FF by
  9.8 ps on west inputs into the z SRAM. It counts the port budgets from the
  mean over the tiles' registers too, which the new tree put up to 27.5 ps
  before the top's own; the top's sign-off and hand-off SDCs count from the
  top's registers (+7.6 ps there). Padding those inputs in layout took the R
  SRAM inputs' setup to +0.4 ps; the fix is the tree's balance of tiles
  against the top (release 2.0: tiles 8.9 ps later).
- Row G7: the synchronizers' mean time between failures falls about 45
  times at 833 ps, and the kit gives no data for a figure.
- The list-empty model is loose in places (review rows B1, B3, B7). Late
  synchronizer edges are modelled in one race reset only, and the routed
  netlist's runs carry neither the snapshot probe nor the race cases.
- The survivor proofs show where the changed bits stop; that no output reads
  them beyond is read from the RTL, and they hold at M = 4 from a start of
  zeros.
- Margins are thin: the tile's hold is +1.4 ps at SS on the input
  `west_r[328]` (its 20 ps input budget does not scale with the period), the
  top's hold +5.4 ps at FF into path SRAM 10, and the top's setup +6.3 ps on
  `z_data[64]` into the z SRAM. The top's setup follows where the tree
  builder puts the west end's clock (+5.3 to +30.1 ps over small changes).
- No test patterns or fault simulation have been run; the three first stages
  are mux-D flops, whose mux sits in the crossing's path.
- The top's static drop of 1.89% leaves little room under 2% (row G10); the
  SRAM share of power is an estimate.
- The tile's spare flops stay off its tree and chains (the specification,
  section Spare cells); a change that takes one joins its clock in metal.
- `make budget-plant` is not a step of `make signoff`.
- Through its model the top's `rst_n` reads 418 ps better than routed at SS
  (+99.8 ps routed); the chip constrains it apart (integration notes).
- The SRAM views are typical-only, and the top's GDS holds the SRAMs as empty
  cells. M = 8 and 12 have been synthesized only.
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
each check they add is seen to fail on a planted copy of the RTL.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs sign-off's function checks of both levels, the top's probed bench
with its reset, race and bus reset runs and the plants that their checks
must fail on, the four-state checks, the model's tests,
the tile's flow through placement, the top's through its first placement
with its chain and floorplan check, the scan shift, reset, `scan_en` and
period checks and the mutant proofs, and ends with a count of passed, failed
and skipped steps. `.ci/run` on a clean clone of ba217a8 with an empty home
folder passed all 25 steps in 13 minutes, beside other runs.

`make signoff` builds both levels to GDS and the metal-only stage's
rehearsal, signs off the tile and the top with the release bars, judges the
figures against runs/signoff.csv, and runs every own check. `make record`
writes the figures instead. Neither runs in CI.
[doc/build.rst](doc/build.rst) lists the targets. Keep build/ as a link to a
folder outside the work tree, so that a fresh clone starts empty.

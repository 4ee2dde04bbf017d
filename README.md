# Butterfly-MLD

Butterfly-MLD is the 4x4 MIMO detector of the modem: an M-algorithm search of
the 16-PAM tree of each subcarrier's real-valued 8x8 system, one tree level per
tile. Eight identical hardened tiles stand in one row inside a top that buffers
R and z in SRAMs at the west end, keeps the survivor paths in SRAMs along the
north side and traces the paths back at the east end. It is built on ASAP7 for
1.1 GHz at the slow corner. The sizing parameter M is 4 (four survivors a
level), chosen from trial synthesis of both levels at M = 4, 8 and 12 as the
value nearest the planned cell count.

![Routed top level: R and z SRAMs at the west end, path SRAM pairs above the eight tiles, traceback and output at the east end](doc/images/mld_top_routed.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review with the test that covers
each fault is [doc/design_review.rst](doc/design_review.rst), and what the chip
needs to place, supply, clock and test the block is in
[doc/integration.rst](doc/integration.rst). Each release, with its figures
against the one before, is in [doc/releases.rst](doc/releases.rst).

## Releases

| Release | Commit | Record |
|---|---|---|
| 1.0 | 2aeab71 | [release-1.0](runs/release-1.0.rst) |
| 1.1 | ec166fc | [release-1.1](runs/release-1.1.rst) |
| Base of 1.2, both levels with spares | d1982d8 | [signoff-base-1.2](runs/signoff-base-1.2.rst) |
| 1.2, STATUS.list_emptied in metal on the base top | d1982d8 | [release-1.2](runs/release-1.2.rst) |
| 1.3 | in progress | doc/releases.rst |

Every release builds from its own commit. The figures below are release
1.2's, from one `make signoff` on a fresh clone of d1982d8. The tile, the base
top and the changed top each gave SIGNOFF PASS under the release bars and the
record of [runs/signoff.csv](runs/signoff.csv), and every own check passed.

## Targets and results

"Base" is the top with spares, and "changed" the top with STATUS.list_emptied,
which ships. Slacks are in ps. doc/releases.rst gives the table in full.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 909 ps, 27 ps uncertainty, 5% OCV | setup +26.7 tile, +41.8 base, +41.9 changed, +26.7 flat | release-1.2 |
| Hold at FF | 8 ps uncertainty | +6.2 tile, +6.0 base, +5.6 changed, +3.0 flat | release-1.2 |
| Tile latency | at most 17 cycles | 10 cycles | release-1.2 |
| z acceptance to first output beat | at most 150 cycles | 91 cycles | release-1.2 |
| Throughput | 180 M vectors/s | 366.7 M vectors/s | release-1.2 |
| Cells, eight tiles and the top | about 208,000 at synthesis | 208,483 synthesized, 248,042 routed with 3,787 spares | release-1.2 |
| Outline | about 3.5:1; tile at most 9,714 um2, top 128,110 um2 | 9,713.4 and 128,109.2 um2, 3.50:1 | release-1.2 |
| Tile utilization | 52% | 54.8% before the spares | release-1.2 |
| Channels between tiles | at most 12 um | 10.8 um | runs/place-first.rst |
| SLVT share | at most 35% of cells | tile 9.4%, top 5.2% | release-1.2 |
| Register file region | at most 30% of the tile | 15.1%, read paths setup +37.5, hold +10.1 | release-1.2 |
| Static IR drop | 1% tile, 2% top | tile 0.30%, top 1.77% | release-1.2 |
| Spare cells | 1% to 2% of area, a group within 25 um (tile), 40 um (top) | 1.11% and 1.85%, 15.5 and 34.4 um | release-1.2 |
| Power, workload at TT | (none given) | 245.6 mW with SRAM estimates | release-1.2 |
| Coverage | 90% of lines and branches | 100% | release-1.2 |
| Mutants caught | 26 of 30, 14 of 20 in control | tile 29 of 30, 20 of 20; top 29 of 30, 19 of 20 | release-1.2 |
| Hand-off models and SDCs | (none given) | every port within 1.3 ps and 0.01 ps | release-1.2 |

## What is closed and what is open

Closed: every step from the specification and the RTL, frozen at 01beb5c,
to GDS and hand-off views of both levels, and releases 1.0 to 1.2 with every
target met. Every own check passes in the
release run, and each with a planted input fails on it. `make budget-plant`,
run apart, passes (runs/hold-budget-first.rst).

Open, and known weaknesses:

- Hold at FF is +6.2 ps in the tile, +6.0 ps at the base top and +5.6 ps at
  the changed top, against +6.0 and +7.2 ps in release 1.0. The tile's
  register file read paths keep +37.5 ps of setup at SS (+39.8 ps in 1.1,
  +57.9 ps in 1.0).
- The top's register skew rose from 31.9 to 116.4 ps (sign-off), since the
  path SRAMs are clocked one buffer ahead on purpose and the path memory's
  write buffer registers sit up to 60 ps late on a coarsely balanced gated
  branch. None is on a port path or bound by a check. The top's own logic
  draws 8.3 mW against 7.5 mW.
- The tile inputs' 20 ps hold budget is conservative. At 60 ps on the west,
  configuration and reset inputs alone it removed every delay cell there and
  no check failed, so the 220 delay cells on the inputs could go once the
  top's drivers are derived for a larger budget.
  `make budget-plant` also plants on `scan_in`, where it is caught, and is
  not a step of `make signoff`.
- The port registers on `clk` lie within 39.3 ps of their mean (sign-off's
  clocks check, bound 45.5 ps; 36.6 ps in 1.1, 15.1 ps in 1.0). The tiles'
  balance against the top's registers rests on the tree builder, which reads
  the top's tree about 10% slower than extraction
  (runs/clock-tree-second.rst).
- The top's mutant survivor 6 (a constant bit in tile 0's slicer count, on a
  parent word always empty there) is unreachable by reasoning, but its proof
  is undecided (runs/mutant-proofs-first.rst). The proofs of survivors 12
  and 108 start from all registers at zero, and which registers read the
  mutated signal was found by reading the RTL.
- Through its model the top's `rst_n` reads about 340 ps better than routed
  at SS, as a model arc cannot hold a maximum delay that ignores clock
  latency. The chip must constrain it apart (integration notes), and the
  model check reports it unjudged.
- The model check reads the shift mode with `scan_en` free, as flat timing
  does and sign-off does not, because the timer passes no clock through a
  clock gate whose SE is held at 1. So the shift SDCs take an ungated
  reference register, up to 7.1 ps from the functional one.
- The SRAM views are typical-only, so every SRAM timing and power figure is
  an estimate. The top's GDS holds the SRAMs as empty cells, and IR is
  pessimistic near them because sign-off adds their estimated power.
- M = 8 and 12 have been synthesized only, not simulated or laid out.
- The ECO stage's retry on a pin without access points has never run, the
  metal-only stage included, and no failing route check inside it was
  planted (runs/eco-metal-first.rst).
- STATUS.list_emptied: the core reset clears the crossing's snapshot flag at
  any `clk` edge, so a core reset at a transfer start can leave that flop
  near metastability and the bit takes either value. The specification
  allows an event near a core reset to be lost. No check covers it. If
  `hresetn` ends before the core reset acts at power-up, the bit may come up
  set (the integration notes give the order of resets that avoids it).
- The equivalence tool reports only the first difference, so the base top
  is shown to differ from the changed RTL at `ahb_hrdata[1]` alone. The
  proof of the changed top covers the other outputs.
- A change that takes one of the tile's spare flops, which are off its tree,
  joins its clock pin to a leaf in metal, unbalanced and off the chains
  unless spliced in. The top's east end has no spare flop, NOR2 or AO22 left
  (integration notes, section Spare cells).
- Release 1.2's run gathered the views and ran the model and SDC checks on
  the tile and the base top. The changed top had no LEF or Liberty in
  build/flow/mld_top_eco/. From 21db69a `make views`, `make check-model` and
  the hand-off SDCs take it (`make abstract-top-eco`, `make eco-sdc`), and on
  that commit's build, byte-equal to the release layout, they passed (12 of
  12 SDCs within 0.01 ps, every port within 1.3 ps), with the changed top's
  LEF equal to the base's. No whole `make signoff` has run this yet.
- The changed top's mutants are sign-off's draw on the changed RTL, with the
  base's survivors (6 and 108). None was drawn in the change's logic on
  purpose.
- [signoff/pending](signoff/pending) is empty. The locked limits' `cells`
  setting is a ceiling against a runaway synthesis, not the planned count.

## Building and testing

The project needs the installed `signoff` command, which is its sign-off, and
only a run that ends in SIGNOFF PASS is signed off. The synthesis, layout,
simulation and equivalence tools, with their versions and the step each runs,
are listed in [tools/README.rst](tools/README.rst). Python 3 with pytest,
Verilator, OpenROAD, KLayout, sby with Yices and ImageMagick are needed too.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs sign-off's function checks of both levels, the model's tests, the
tile's flow through placement with its checks, the scan shift, reset and
`scan_en` checks, the mutant proofs, and the changed top's design and bench
checks, and ends with a line counting passed, failed and skipped steps. A clean clone of f039d6a
passed all 14 steps in 9 minutes 12 seconds on the otherwise idle machine.

`make signoff` builds both levels to GDS and the top's metal-only change,
runs sign-off of the tile, the base top and the changed top with the release
bars (nothing may be open), judges the figures against runs/signoff.csv, and
runs every check of the project's own. `make record` runs the same steps but
writes the figures, and its commit says why they moved. Neither runs in CI.
Each step has its own target in the Makefile. Keep build/ as a link to a
folder outside the work tree, so that a fresh clone starts empty.

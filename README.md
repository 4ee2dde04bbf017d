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
| Base of 1.2 and 1.3, both levels with spares | d1982d8 | [signoff-base-1.2](runs/signoff-base-1.2.rst) |
| 1.2, STATUS.list_emptied in metal on the base top | d1982d8 | [release-1.2](runs/release-1.2.rst) |
| 1.3, the bit safe at every reset, a second change in metal | fb19518 | [release-1.3](runs/release-1.3.rst), record [signoff-1.3](runs/signoff-1.3.rst) |

Every release builds from its own commit. The figures below are release
1.3's, from `make record` on a fresh clone of 3c8658e (signoff-1.3). The
release run of fb19518, `make signoff` under the release bars and the record
of [runs/signoff.csv](runs/signoff.csv), gave SIGNOFF PASS for the tile and
the top that ships and passed all 37 steps (release-1.3). The base
top and release 1.2's top are built again as the start of the top that ships,
byte-equal to release 1.2's, and left signed off by release 1.2's run.

## Targets and results

The top is the one that ships, with both metal-only changes. Slacks are in
ps. doc/releases.rst compares release 1.2 and 1.3 figure by figure.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 909 ps, 27 ps uncertainty, 5% OCV | setup +26.7 tile, +42.1 top, +26.7 flat | signoff-1.3 |
| Hold at FF | 8 ps uncertainty | +6.2 tile, +5.6 top, +3.0 flat | signoff-1.3 |
| Port registers on `clk` | within 45.5 ps of their mean | 39.2 ps | signoff-1.3 |
| Tile latency | at most 17 cycles | 10 cycles | signoff-1.3 |
| z acceptance to first output beat | at most 150 cycles | 91 cycles | signoff-1.3 |
| Throughput | 180 M vectors/s | 366.7 M vectors/s | signoff-1.3 |
| List-empty latency | at most 24.5 ns | 9.1 to 18.3 ns, 52 events | signoff-1.3 |
| STATUS bit 1 after resets | 0 until an event, any order, any start | 0 in every reset, sweep and power-up run | signoff-1.3 |
| Cells, eight tiles and the top | about 208,000 at synthesis | 208,483 synthesized, 248,042 routed with 3,787 spares | release-1.2 |
| Outline | about 3.5:1; tile at most 9,714 um2, top 128,110 um2 | 9,713.4 and 128,109.2 um2, 3.50:1 | signoff-1.3 |
| Tile utilization | 52% | 54.8% before the spares | release-1.2 |
| Channels between tiles | at most 12 um | 10.8 um | runs/place-first.rst |
| SLVT share | at most 35% of cells | tile 9.4%, top 5.2% | release-1.2 |
| Register file region | at most 30% of the tile | 15.1%, read paths setup +37.5, hold +10.1 | signoff-1.3 |
| Static IR drop | 1% tile, 2% top | tile 0.30%, top 1.77% | signoff-1.3 |
| Spare cells | 1% to 2% of area, a group within 25 um (tile), 40 um (top) | 1.11% and 1.85%, 15.5 and 34.4 um; 49 of the top's 331 in use | signoff-1.3 |
| Power, workload at TT | at most 248 mW for this release | 245.6 mW with SRAM estimates | signoff-1.3 |
| Coverage | 90% of lines and branches | 100% | signoff-1.3 |
| Mutants caught | 26 of 30, 14 of 20 in control | tile 29 of 30, 20 of 20; top 29 of 30, 19 of 20 | signoff-1.3 |
| Hand-off models and SDCs | (none given) | every port within 1.3 ps and 0.01 ps | signoff-1.3 |

## What is closed and what is open

Closed: every step from the specification and the RTL, frozen at 01beb5c,
to GDS and hand-off views of both levels, and releases 1.0 to 1.3 with every
target met. Release 1.3 closes both faults of STATUS.list_emptied (review rows
I21 and I22): no `clk` flop that a reset or power-up can change is taken on
`hclk`, and the bit reads 0 after any order of resets until an event. Every own check passes in the
release run, and each with a planted input fails on it. `make budget-plant`,
run apart, passes (runs/hold-budget-first.rst).

Open, and known weaknesses:

- Hold at FF is +6.2 ps in the tile and +5.6 ps at the top, against +6.0
  and +7.2 ps in release 1.0. The top's setup (+42.1 ps) lost 19.5 ps in
  release 1.2's base to hold repair that over-padded `r_data[94]` into R
  SRAM 5, out of reach of a change in metal. The tile's
  register file read paths keep +37.5 ps of setup at SS (+39.8 ps in 1.1,
  +57.9 ps in 1.0).
- The top's register skew is 116.4 ps (31.9 in 1.0): the path SRAMs are
  clocked one buffer ahead on purpose, and the path memory's write buffer
  registers sit up to 60 ps late on a gated branch. None is on a port path.
- The tile inputs' 20 ps hold budget is conservative: at 60 ps the 220 delay
  cells on the west, configuration and reset inputs went and no check failed.
  `make budget-plant` is not a step of `make signoff`.
- The port registers on `clk` lie within 39.2 ps of their mean (sign-off's
  clocks check, bound 45.5 ps; 15.1 ps in 1.0). `make clock-report` does not
  single out port registers. The tiles'
  balance against the top's registers rests on the tree builder, which reads
  the top's tree about 10% slower than extraction
  (runs/clock-tree-second.rst).
- The top's mutant survivor 6 (a constant bit in tile 0's slicer count, on a
  parent word always empty there) is unreachable by reasoning, but its proof
  is undecided (runs/mutant-proofs-first.rst). The proofs of survivors 12
  and 108 start from all registers at zero, and which registers read the
  mutated signal was found by reading the RTL.
- Through its model the top's `rst_n` reads about 340 ps better than routed
  at SS, as a model arc cannot hold its maximum delay. The chip constrains it
  apart (integration notes).
- The model check reads the shift mode with `scan_en` free, since the timer
  passes no clock through a gate whose SE is held at 1, so the shift SDCs
  take an ungated reference register, up to 7.1 ps from the functional one.
- The SRAM views are typical-only, so every SRAM timing and power figure is
  an estimate, and the top's GDS holds the SRAMs as empty cells.
- M = 8 and 12 have been synthesized only, not simulated or laid out.
- The ECO stage's retry on a pin without access points has never run, the
  metal-only stage included, and no failing route check inside it was
  planted (runs/eco-metal-first.rst).
- STATUS.list_emptied drops an event whose edge comes before 5 ns into a
  bus reset, which release 1.2 carried (review row I28). An event captured
  at E3 whose acknowledge a core reset cuts short can set the bit up to
  17.3 ns after F3; the sweep never hit that case, and the bench still holds
  release 1.2's tighter bound there. Both resets must follow a scan test.
- Sign-off's bench takes twelve runs and no probe inside the design, so the
  reset sweep, power-up and reset access runs, and the crossing's assertion,
  run as the project's own steps (`make bench-eco2`, `make bench-gates-eco2`,
  `make bench-assert-plant`).
- The equivalence tool reports only the first difference, so release 1.2's
  top is shown to differ at `ahb_hrdata[1]` alone.
- A change that takes one of the tile's spare flops, which are off its tree,
  joins its clock pin to a leaf in metal, unbalanced and off the chains
  unless spliced in. The top's east end has no spare flop, NOR2 or AO22 left,
  and the crossing one `hclk` flop and no OAI21 (integration notes).
- The top's mutants are sign-off's draw on the RTL with both patches, with
  the base's survivors. None was drawn in the changes' logic on purpose.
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

It runs sign-off's function checks of both levels and of the top that
ships, its probed bench and four-state reset check, the model's tests, the
tile's flow through placement, the scan shift, reset and `scan_en` checks and
the mutant proofs, and ends with a count of passed, failed and skipped steps.
A clean clone of fb19518 passed all 16 steps in 9 minutes 18 seconds, beside
the release run.

`make signoff` builds both levels to GDS and the top's two metal-only
changes, signs off the tile and the top that ships with the release bars,
judges the figures against runs/signoff.csv, and runs every own check.
`make record` writes the figures instead. Neither runs in CI.
[doc/build.rst](doc/build.rst) lists the targets. Keep build/ as a link to a
folder outside the work tree, so that a fresh clone starts empty.

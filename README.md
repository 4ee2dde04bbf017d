# Butterfly-MLD

Butterfly-MLD is the 4x4 MIMO detector of the modem: an M-algorithm search of
the 16-PAM tree of each subcarrier's real-valued 8x8 system, one tree level per
tile. Eight identical hardened tiles stand in one row inside a top that buffers
R and z in SRAMs at the west end, keeps the survivor paths in SRAMs along the
north side and traces the paths back at the east end. It is built on ASAP7 with
M = 4 (four survivors a level), in two speed grades at the slow corner: 1.1 GHz
(909 ps, releases 1.0 to 1.3) and 1.2 GHz (833 ps, release 2.0, the head),
with the same outline, pins and cycle behaviour.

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

The grade's RTL is frozen at cf3b783: both metal-only changes of releases
1.2 and 1.3 built from the RTL, and the capture's wait of eleven cycles after
a core reset (review row G6). The figures below are from `make record` on a
fresh clone of d0f1616 (signoff-2.0); the release run of
a142102 repeated every one (release-2.0).

## Targets of the 1.2 GHz grade

Slacks are in ps, setup at SS and hold at FF unless named.

| Figure | Release 1.3 (909 ps) | Target at 833 ps | Release 2.0 |
|---|---|---|---|
| Setup, both modes: tile, top, flat | +26.7, +42.1, +26.7 | met everywhere | +29.6, +15.8, +21.3 (shift flat +121.0) |
| Hold at FF: tile, top, flat | +6.2, +5.6, +3.0 | met everywhere | +6.5, +3.5, +7.9; tile +1.4 at SS |
| Port registers on `clk` | 39.2 | within 41.65 | tile 11.2, top 8.0 |
| Tile latency; z to first beat | 10; 91 cycles | 10; 91 | 10; 91 |
| Throughput | 366.7 M vectors/s | at least 400 | 400.2 |
| List-empty latency | 9.1 to 18.3 ns | within 24.2 ns | 14.1 ns; 11.0 to 14.2 in the reset runs |
| Power, workload at TT | 245.6 mW | at most 276 mW | 267.9 mW, 0.669 nJ a vector |
| Outline and pins | 59.562 x 163.080, 669.222 x 191.430 um | the same | the same; 1,483 and 526 pins as listed |
| Tile utilization | 54.8% | reported | 55.0%: a fixed outline, 0.9% more area |
| SLVT share: tile, top | 9.4%, 5.2% | at most 35% | 9.3%, 7.0% placed; 10.0%, 8.4% routed |
| Static IR drop: tile, top | 0.30%, 1.77% | 1%, 2% | 0.37%, 1.89% |
| Spares | 1.11%, 1.85%; 15.5, 34.4 um | 1-2%; 25, 40 um | 1.10%, 1.92%; 15.4, 34.8 um |
| Register file region; reads | 15.1%; +37.5, +10.1 | at most 30% | 15.1%; +36.7, +11.5 |
| Channels between tiles | 10.8 um | at most 12 um | 10.8 um |
| Coverage; mutants | 100%; 29/30, 29/30 | 90%; the bars | 100%; tile 29/30, top 28/30 |

## What is closed and what is open

Closed: the 1.2 GHz grade, release 2.0. Both levels give SIGNOFF PASS at
833 ps under the release bars and the judged record, every target of the
table is met, and every own check passes but the listed miss below. The
first look, the layout attempts, the first full sign-off that missed (drop
and one slew) and the hold reference of `r_data[94]` are in runs/.

Open, and known weaknesses:

- Listed miss: the five bus reset sweeps (`make bench-top-bus-sweeps`) each
  fail once. The locked bench's list-empty model takes an event whose edge
  falls between `hresetn` going low and the bus reset's first edge as due by
  the previous release, and drops it there; at 833 ps one event lands 0.45 ns
  before that edge, and the design reports it 20 ns later, within the bound
  and as Empty lists allows. The row is in [signoff/pending](signoff/pending),
  and every other reset run passes.
- Hold margins are thin: the tile's worst is +1.4 ps at SS on the input
  `west_r[328]` (its 20 ps input budget does not scale with the period, and
  the tile is denser in a fixed outline), and the top's +3.5 ps at FF on
  `r_data[114]`. Flat timing, the final word, gives +7.9 ps.
- The top's setup follows where the tree builder puts the west end's clock:
  small changes moved it from +8.7 to +30.1 ps in the flow
  (runs/place-833-first.rst). No setting controls that directly.
- The top's static drop of 1.89% leaves little room under 2% (review row
  G10); the SRAM share of power is an estimate.
- Review row G6 (the capture's wait) was found by reasoning; no bench case
  fails on the eight-cycle wait, so the fix is covered by the reset runs
  passing, not by a failing test. Row G7: the synchronizers' mean time between
  failures falls about 45 times at 833 ps, and the kit gives no data for a
  figure.
- The tile's spare flops stay off its tree and chains (the specification,
  section Spare cells gives the reason); a change that takes one joins its
  clock in metal, unbalanced and untested unless spliced into a chain.
- The tile's 20 ps input hold budget is conservative; `make budget-plant` is
  not a step of `make signoff`. `make clock-report` does not single out port
  registers; sign-off's clocks check does.
- Through its model the top's `rst_n` reads about 364 ps better than
  routed at SS; the chip constrains it apart (integration notes).
- The SRAM views are typical-only, so SRAM timing and power are estimates,
  and the top's GDS holds the SRAMs as empty cells. M = 8 and 12 have been
  synthesized only.
- The ECO stage's retry on a pin without access points has never run. Its
  checks are rehearsed on an observing patch (runs/eco-rehearsal-first.rst).
- STATUS.list_emptied drops an event whose edge comes before 5 ns into a bus
  reset (review row I28), and one captured at E3 whose acknowledge a core
  reset cuts short can set the bit up to 19.2 ns after F3 (11-cycle wait), which no sweep hit.
- The equivalence tool reports only the first difference of a planted input.
- The top's mutant survivors 6 and 8 have no proof: 6 (tile 0's slicer
  count) is unreachable by reasoning, its proof undecided
  (runs/mutant-proofs-first.rst); 8, a constant bit in the empty parent words
  that tile 0 receives, is unobservable by reading the RTL, and its miter
  ends undecided (runs/signoff-2.0.rst). Survivor 109 (release 1.3's 108) is proved.
- The locked limits' `cells` setting is a ceiling against a runaway
  synthesis, not the planned count.

## Building and testing

The project needs the installed `signoff` command, which is its sign-off, and
only a run that ends in SIGNOFF PASS is signed off. The synthesis, layout,
simulation and equivalence tools, with their versions and the step each runs,
are listed in [tools/README.rst](tools/README.rst). Python 3 with pytest,
Verilator, OpenROAD, KLayout, sby with Yices and ImageMagick are needed too.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs sign-off's function checks of both levels, the top's probed bench,
bus reset sweeps (a listed miss) and four-state checks, the model's tests,
the tile's flow through placement, the scan shift, reset and `scan_en` checks
and the mutant proofs, and ends with a count of passed, failed and skipped
steps. `.ci/run` on a clean clone of 6e81055 with an empty home folder passed
15 steps and skipped the listed miss, in 9 minutes 30 seconds.

`make signoff` builds both levels to GDS and the metal-only stage's
rehearsal, signs off the tile and the top with the release bars, judges the
figures against runs/signoff.csv, and runs every own check. `make record`
writes the figures instead. Neither runs in CI.
[doc/build.rst](doc/build.rst) lists the targets. Keep build/ as a link to a
folder outside the work tree, so that a fresh clone starts empty.

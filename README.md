# Butterfly-MLD

Butterfly-MLD is the 4x4 MIMO detector of the modem: an M-algorithm search of
the 16-PAM tree of each subcarrier's real-valued 8x8 system, one tree level per
tile. Eight identical hardened tiles stand in one row inside a top that buffers
R and z in SRAMs at the west end, keeps the survivor paths in SRAMs along the
north side and traces the paths back at the east end. It is built on ASAP7 with
M = 4 (four survivors a level), in two speed grades at the slow corner: 1.1 GHz
(909 ps, releases 1.0 to 1.3) and 1.2 GHz (833 ps, releases 2.0 and 2.1, the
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

The grade's RTL is frozen at cf3b783: both metal-only changes of releases
1.2 and 1.3 built from the RTL, and the capture's wait of eleven cycles after
a core reset (review row G6). Release 2.1 changes only benches, proofs and
records, so its layouts and views are release 2.0's, byte for byte. The
figures below are from `make record` on a fresh clone of d0f1616
(signoff-2.0); the release runs of a142102 and 253b772 repeated every one
(release-2.0, release-2.1).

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

Closed: the 1.2 GHz grade. Both levels give SIGNOFF PASS at 833 ps under
the release bars and the judged record, every target of the table is met,
and every own check passes. Release 2.1 closes in the benches and proofs
what release 2.0 left open:

- The top bench's list-empty model holds an event whose edge falls between
  `hresetn` going low and H0 as one inside the bus reset, so the bus reset
  sweeps pass. New window and carry runs bound such events and require every
  event after H0 + 5 ns to be carried, and `make bench-window-plant` sees the
  bound fail on a late crossing (runs/list-model-window-first.rst).
- The top's mutant survivors 6 and 8 are proved unobservable, each with a
  reach trace and a check that must fail (runs/mutant-proofs-second.rst).
- Review row G6 has its failing case: with every synchronizer one edge late,
  the race case and the crossing alone fail on the eight-cycle wait and pass
  on the RTL with 3 cycles to spare (runs/reset-race-cases-first.rst,
  runs/crossing-reset-sweep-first.rst). The E3 cut-short case sets the bit
  at most 16.6 ns after F3 against 19.2 ns, and fails on a longer wait.
- A fresh review of the bench's change is in rows B1 to B14 of the review.

Open, and known weaknesses:

- Row G7: the synchronizers' mean time between failures falls about 45
  times at 833 ps, and the kit gives no data for a figure.
- The list-empty model accepts a 1 long after every event's latest until a
  clear (only the window and carry runs bound it), does not check the first
  read after a bus reset while events are held, and caps an event after a
  core reset earlier than Empty lists allows (rows B1, B3, B7). Late
  synchronizer edges are modelled in one race reset only; with one, the
  cut-short case could come within 0.1 ns of its bound. The routed
  netlist's runs carry neither the snapshot probe nor the new cases.
- The survivor proofs show where the changed bits stop; that no output reads
  them beyond is read from the RTL, and they hold at M = 4 from a start of
  zeros.
- Hold margins are thin: the tile's worst is +1.4 ps at SS on the input
  `west_r[328]` (its 20 ps input budget does not scale with the period), and
  the top's +3.5 ps at FF on `r_data[114]`. Flat timing gives +7.9 ps.
- The top's setup follows where the tree builder puts the west end's clock:
  small changes moved it from +8.7 to +30.1 ps (runs/place-833-first.rst).
- The top's static drop of 1.89% leaves little room under 2% (row G10); the
  SRAM share of power is an estimate.
- The tile's spare flops stay off its tree and chains (the specification,
  section Spare cells); a change that takes one joins its clock in metal.
- `make budget-plant` is not a step of `make signoff`, and `make
  clock-report` does not single out port registers; sign-off's clocks check
  does.
- Through its model the top's `rst_n` reads about 364 ps better than routed
  at SS; the chip constrains it apart (integration notes).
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
the tile's flow through placement, the scan shift, reset and `scan_en` checks
and the mutant proofs, and ends with a count of passed, failed and skipped
steps. `.ci/run` on a clean clone of 253b772 with an empty home folder passed
all 20 steps in 13 minutes, beside other runs.

`make signoff` builds both levels to GDS and the metal-only stage's
rehearsal, signs off the tile and the top with the release bars, judges the
figures against runs/signoff.csv, and runs every own check. `make record`
writes the figures instead. Neither runs in CI.
[doc/build.rst](doc/build.rst) lists the targets. Keep build/ as a link to a
folder outside the work tree, so that a fresh clone starts empty.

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
in [doc/interface.rst](doc/interface.rst), the review of the plan with the
test that covers each fault is in [doc/design_review.rst](doc/design_review.rst),
and what the chip needs to place, supply, clock and test the block is in
[doc/integration.rst](doc/integration.rst).

## Release 1.0

Release 1.0 is commit 2aeab71. One `make signoff` from a fresh clone of that
commit, with an empty home folder, ran every step and passed: both levels
give SIGNOFF PASS under the release bars (nothing open), every figure lies
within the record of runs/signoff.csv, and every check of the project's own
passes (runs/release-1.0.rst). Every figure below is from that run unless a
row names another. The hand-off views, their manifest and what the chip must
do with them are described in the [integration notes](doc/integration.rst).
The RTL is frozen at commit 01beb5c. The commits after the release change
only documents: this README, the run records, the integration notes and the
layout pictures, which `make doc-pictures` drew from a layout whose DEFs and
GDS are identical (SHA-256) to the release run's.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 909 ps, 27 ps uncertainty, 5% OCV | setup +18.8 ps tile, +11.7 ps top (sign-off); +18.8 ps flat across both levels | release-1.0 |
| Hold at FF | 8 ps uncertainty | +6.0 ps tile, +7.2 ps top (sign-off); +6.3 ps flat | release-1.0 |
| Tile latency | at most 17 cycles | 10 cycles | release-1.0, tile bench |
| z acceptance to first output beat | at most 150 cycles | 91 cycles | release-1.0, top bench |
| Throughput | 180 M vectors/s | 366.7 M vectors/s (one vector every three cycles) | release-1.0, top bench |
| Cells, eight tiles and the top | about 208,000 at synthesis for M = 4: 25,000 a tile and 8,200 in the top (the plan's 214,000 was sized at M = 8) | 208,483 synthesized (8 x 25,028 + 8,259); 238,558 placed (8 x 28,114 + 13,646); 275,378 routed with clock trees, hold and port buffers (8 x 32,382 + 16,322) | release-1.0; runs/synth-trial-top.rst for the planned size |
| Outline | about 3.5:1, tiles in one row; goals at RTL freeze: tile at most 9,714 um2, top 128,110 um2 | tile 59.562 x 163.080 um (9,713.4 um2), top 669.222 x 191.430 um (128,109.2 um2, 3.50:1); sign-off's goals check passes | release-1.0 |
| Tile utilization | 52% | 55.0% of the free rows after placement | release-1.0, floorplan check |
| Channels between tiles | at most 12 um | 10.8 um | runs/place-first.rst |
| SLVT share | at most 35% of cells | tile 11.5%, top 7.6% (placed) | release-1.0, floorplan check |
| Register file region | contiguous, at most 30% of the tile; read paths reported as their own group at both corners | one band of 15.1% of the core; read paths (2,526 endpoints) setup +57.9 ps at SS, hold +6.3 ps at FF, on sign-off's extraction | release-1.0, `make regfile-report` |
| Static IR drop | 3% per rail: 1% tile, 2% top | tile 0.34%; top 1.77% VDD, 1.52% VSS from feed points every 50 um; stacked at a tile 1.07% VDD, 0.99% VSS | release-1.0, `make ir-split` |
| Power, sustained workload at TT | (none given) | 251.2 mW: tiles 138.5 mW (17.3 mW each), SRAMs 105.2 mW with the specification's estimates added, the top's own logic 7.5 mW | release-1.0 |
| Coverage | 90% of lines and branches | 100% at both levels | release-1.0 |
| Mutants caught | 26 of 30, and 14 of 20 in control | tile 29 of 30 and 20 of 20; top 29 of 30 and 19 of 20; tile survivor 12 and top survivor 108 proven to change no output | release-1.0, runs/mutant-proofs-first.rst |
| Hand-off timing models | (none given) | every port within 1.1 ps of its routed level, both modes at SS, TT and FF, both levels | release-1.0, `make check-model` |
| Hand-off SDCs | read without the sign-off installation | 12 files, every port timed within 0.01 ps of the project's SDC | release-1.0, `make check-sdc` |
| Clock skew | (none given) | top clk 31.9 ps, tile 18.4 ps (sign-off); in flat timing the tiles' mean register arrivals spread over 12.7 ps at SS and 14.2 ps at FF | release-1.0, `make clock-report` |

SRAM timing and power rest on the kit's typical-only views, so every figure
that involves the SRAMs is an estimate.

## What is closed and what is open

Closed: the specification with the planned size corrected for M = 4, the
bit-exact model with its generated cases, the full RTL of both levels frozen
at commit 01beb5c, both testbenches, constraints for the functional and scan
shift modes with the layout's merged mode under its own name, synthesis, scan
chains, placement, clock trees, routing, the ECO stage and GDS of both
levels, the hand-off views of both levels with stand-alone SDCs by mode and
corner, and release 1.0: both levels' whole sign-off with the release bars
and the judged record. The project's own checks all pass in the release run:
the feed points, the ECO's planted test, the views and SDC checks, the model
comparison, the register file report, the IR split, the floorplan and scan
targets, the scan shift simulation of every chain with its `scan_en` hold
check, the four-state reset check, the mutant proofs, the `scan_en` glitch
run, flat timing in both modes and the clock report.

Open, and known weaknesses:

- The top's mutant survivor 6 (a constant bit in tile 0's slicer count, on a
  parent word that is always empty there) is unreachable by reasoning, but
  its equivalence proof is undecided (runs/mutant-proofs-first.rst). The
  proofs of survivors 12 and 108 start from all registers at zero, and two
  facts they rely on (which registers read the mutated signal) come from
  reading the RTL.
- Through its model, the top's `rst_n` reads about 530 ps better than routed
  at SS, because a model arc cannot hold a maximum delay that ignores clock
  latency. The integration notes tell the chip to constrain it apart. The
  model check reports it and does not judge it.
- The model check reads the shift mode with `scan_en` free, as flat timing
  does, not held as sign-off reads it, because the timer passes no clock
  through a clock gate whose SE is held at 1. For the same reason the shift
  SDCs take their reference register among the ungated ones, up to 7.1 ps
  from the functional reference.
- The SRAM views are typical-only, so every SRAM timing and power figure is
  an estimate, and the top's GDS holds the SRAMs as empty cells. Sign-off adds
  the specification's SRAM power estimates to the kit's Liberty power, so the
  IR analysis is pessimistic near the SRAMs.
- M = 8 and 12 have been synthesized only, not simulated or laid out.
- The ECO stage's retry on a pin without access points has never run, and no
  failing route check inside it was ever planted.
- [signoff/pending](signoff/pending) is empty. The locked limits' `cells`
  setting is a ceiling against a runaway synthesis, not the planned count.

## Building and testing

The project needs the installed `signoff` command, which is its sign-off, and
the synthesis, layout, simulation and equivalence tools that
[tools/README.rst](tools/README.rst) lists with their versions and steps, as
well as Python 3 with pytest, Verilator, OpenROAD, KLayout, sby with Yices
(mutant proofs) and ImageMagick (pictures only).

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs sign-off's function checks (lock, design, bench, coverage and
mutants) of both levels in the background, each with its own cores and
folder, and meanwhile the model's tests, the tile's flow from synthesis
through its first placement with its checks, the equivalence of that placed
netlist with the RTL, the floorplan and scan check of the placed tile,
sign-off's early checks of both levels, the scan shift simulation of the
tile's chains, the four-state reset check of both levels, the mutant proofs
and the `scan_en` glitch run. It ends with one line counting passed, failed
and skipped steps. A clean clone of dc6681d passed it in 8 minutes 45
seconds on the otherwise idle machine (15 cores), against an aim of 20
minutes; the top's mutant check, in the background, took 523 s of that.

`make signoff` builds both levels to GDS, runs the full sign-off of the tile
and then of the top with the release bars (nothing may be open) and the
figures judged against [runs/signoff.csv](runs/signoff.csv), and runs every
check of the project's own: the feed points, the ECO's planted test, the
hand-off views with their SDC check, the timing models, the register file
report, the IR split, the floorplan, scan shift and reset checks, the mutant
proofs, the `scan_en` glitch run, flat timing and the clock report. `make
record` runs the same steps but writes the run's figures to runs/signoff.csv
instead of judging them. It is run on purpose after a change that moves the
figures, and its commit says why they moved. Neither runs in CI.

Other targets:

| Target | Result |
|---|---|
| `make synth-tile`, `make synth-top` | netlists in build/synth/ |
| `make synth-trial-m8`, `make synth-top-trial-m8` | the tile, or the top on a black-box tile, at a trial M (4, 8 or 12) |
| `make place-tile`, `make route-tile`, `make gds-tile`, `make abstract-tile` | the tile's databases by stage, DEFs, GDS and views in build/flow/mld_tile/ |
| `make place-top`, `make route-top`, `make gds-top`, `make abstract-top` | the same for the top in build/flow/mld_top/ |
| `make eco-test-tile` | violations planted in a copy of the routed tile, repaired by the ECO stage and routed clean |
| `make views` | hand-off views of both levels (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC by mode and corner) in build/views/ with a manifest, checked by `make check-views` and `make check-sdc` |
| `make handoff-sdc`, `make check-sdc` | each level's SDC by mode and corner, resolved on the routed level, and their check without the sign-off installation |
| `make check-model` | each level's Liberty model timed port by port against the routed level, both modes, SS, TT and FF |
| `make regfile-report` | the tile's register file read paths as their own group, setup and hold at SS, TT and FF |
| `make scan-shift-tile`, `make scan-shift-top` | every scan chain traced and shifted in the simulator, with the `scan_en` hold check |
| `make scan-en-glitch` | the `scan_en` hold check seen to fail in the shift and top benches on a one-cycle pulse |
| `make mutant-proofs` | proofs on the mutated RTL that mutant survivors change no output |
| `make xcheck-tile`, `make xcheck-top` | control outputs known after the minimum reset, from an all-X start |
| `make sim-tile`, `make sim-top` | every bench run in the simulator and in Verilator |
| `make equiv-tile`, `make equiv-tile-placed` | equivalence of the tile netlists with the RTL |
| `make check-floorplan-tile`, `make check-floorplan-top` | the placed design against the floorplan and scan targets |
| `make early-tile`, `make early-top` | sign-off's early checks |
| `make flat-timing` | the top timed flat with its tiles' routed netlists, both modes, SS and FF |
| `make clock-report` | clock insertion delay and skew by level and between tiles |
| `make ir-split` | the two levels' IR drops stacked, from their sign-off runs |
| `make doc-pictures` | the layout pictures in doc/images/ |

Stages are redone only when the content of their inputs changes. Keep build/
as a link to a folder outside the work tree, so that a fresh clone starts
empty.

## Repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of the tile and the top, one module per file |
| tb/ | tile and top testbenches, simulation models of the SRAMs and the clock gate cell |
| model/ | bit-exact Python model and the case generator |
| tests/ | model tests, the generated cases and the ECO's planted test |
| constraints/ | SDC by level and mode |
| flow/ | layout stages of both levels, through the ECO stage and the abstracts |
| tools/ | tool-specific rules and scripts |
| scripts/ | own checks, hand-off SDCs and pictures |
| formal/ | proofs on the mutated RTL of mutant survivors |
| designs/, signoff/ | design descriptions and sign-off configurations with the locked limits |
| runs/ | table of runs and a record of each run that decided something |
| doc/ | specification, interface, design review and integration notes |

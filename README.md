# Butterfly-MLD

Butterfly-MLD is the 4x4 MIMO detector of the modem: an M-algorithm search of
the 16-PAM tree of each subcarrier's real-valued 8x8 system, one tree level per
tile. Eight identical hardened tiles stand in one row inside a top that buffers
R and z in SRAMs at the west end, keeps the survivor paths in SRAMs along the
north side and traces the paths back at the east end. It is built on ASAP7 for
1.1 GHz at the slow corner. The sizing parameter M is 4 (four survivors a
level), chosen from the first synthesis as the value nearest the planned cell
count.

![Routed top level: R and z SRAMs at the west end, path SRAM pairs above the eight tiles, traceback and output at the east end](doc/images/mld_top_routed.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review of the plan with the
test that covers each fault is in [doc/design_review.rst](doc/design_review.rst),
and what the chip needs to place, supply, clock and test the block is in
[doc/integration.rst](doc/integration.rst).

## Targets and results

Both levels sign off (SIGNOFF PASS), most recently together in one
`make signoff` from a clean checkout of commit 2c2456f, whose checks of the
hand-off views and timing models also pass (runs/signoff-clean-second.rst).
The tile's figures there equal those of its first whole run at commit 078c99e.
The top was laid out again at commit a957361 on tile views whose checks now
hold the tile's on-chip variation. Every figure names the run that made
it; the run records are in runs/, and runs/README.rst has the table of runs
with their commits. The figures below are from commit 078c99e unless a row
says otherwise. The RTL is frozen at commit 01beb5c.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 909 ps, 27 ps uncertainty, 5% OCV | tile +18.8 ps setup (sign-off); top +19.2 ps (sign-off, 2c2456f); +16.7 ps flat across both levels (a957361) | runs/route-first.rst, signoff-clean-second.rst, flat-timing-third.rst |
| Hold at FF | 8 ps uncertainty | tile +6.0 ps (sign-off); top +5.5 ps (sign-off, 2c2456f); +5.8 ps flat (a957361) | runs/route-first.rst, signoff-clean-second.rst, flat-timing-third.rst |
| Tile latency | at most 17 cycles | 10 cycles | tile bench, workload run |
| z acceptance to first output beat | at most 150 cycles | 91 cycles | top bench, workload run |
| Throughput | 180 M vectors/s | 366.7 M vectors/s (one vector every three cycles) | top bench, workload run |
| Cells, eight tiles and the top | about 214,000 placed | 208,472 synthesized; 234,853 placed; 274,889 routed with clock trees and hold buffers (8 x 32,382 + 15,833) | runs/synth-first.rst, place-first.rst, route-first.rst |
| Tile utilization | 52% | 54% after placement | runs/place-first.rst |
| Outline | about 3.5:1, tiles in one row | 669.2 x 191.4 um (3.50:1), 128,109 um2; tile 59.6 x 163.1 um, 9,713 um2, from 52% utilization | runs/place-first.rst |
| Channels between tiles | at most 12 um | 10.8 um | runs/place-first.rst |
| SLVT share | at most 35% of cells | tile 11.1%, top 4.4% (placed) | runs/place-first.rst |
| Register file region | contiguous, at most 30% of the tile | one band of 14.7% of the core; read paths +44.2 ps at SS | runs/place-first.rst, route-first.rst |
| Static IR drop | 3% per rail: 1% tile, 2% top | tile 0.34% (sign-off); top 1.77% VDD, 1.52% VSS from feed points every 50 um (sign-off, 2c2456f); stacked at a tile 1.07% VDD, 0.99% VSS (`make ir-split`) | runs/signoff-top-second.rst, signoff-clean-second.rst |
| Coverage | 90% of lines and branches | 100% at both levels | sign-off coverage check |
| Mutants caught | 26 of 30, and 14 of 20 in control | tile 29 of 30 and 20 of 20; top 28 of 30 and 19 of 20 (commit d694e99) | runs/mutants-first.rst |
| Hand-off timing models | (none given) | every port within 0.3 ps of its routed level or pessimistic, SS and FF, both levels (`make check-model`, a957361) | runs/model-compare-second.rst |

SRAM timing and power rest on the kit's typical-only views, so every figure
that involves the SRAMs is an estimate.

## What is closed and what is open

Closed: the specification, the bit-exact model with its generated cases, the
full RTL of both levels with M set from the first synthesis and frozen at
commit 01beb5c, both testbenches (sign-off's design, bench, coverage and
mutant checks pass at both levels), constraints for the functional and scan
shift modes, synthesis, scan chains, placement, clock trees, routing and GDS
of both levels, the hand-off views of both levels, and both levels' whole sign-off
runs (SIGNOFF PASS, figures in runs/signoff.csv). The top's static IR drop is
judged from feed points every 50 um along each M9 strap, as the plan models
the chip's grid (runs/signoff-top-second.rst). The project's own checks run:
the floorplan and scan targets, the scan shift simulation of every chain, the
four-state reset check of both levels, flat timing in both modes at SS and FF
(runs/flat-timing-shift.rst), the clock report (runs/clock-tree-first.rst) and
the IR split of the two levels.

`make signoff` has run end to end from a clean checkout twice: on commit
09f7fbd in 61 minutes, with the recorded figures unchanged and the GDS,
netlists and views bit for bit the same as the working build's
(runs/signoff-clean-first.rst), and on commit 2c2456f with the view and model
checks added, every step passing (runs/signoff-clean-second.rst).

Open: the top's timing model cannot hold the maximum delay of `rst_n`, which
counts without clock latency, so the chip must constrain that port as the
integration notes say. The top's mutant
survivors 6 and 8 are unreachable by reasoning and 108 is equivalent, none of
them proven. Items that fail stand in [signoff/pending](signoff/pending); two
of its rows record that the locked planned cell counts are twice the
specification's. Sign-off adds the specification's SRAM power estimates to
the kit's Liberty power of each SRAM, so the IR analysis is pessimistic for
the SRAMs.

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
and skipped steps. A clean clone of d19447b passed it in 13 minutes on five
cores shared with a sign-off run.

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

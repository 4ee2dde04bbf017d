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

## Release 1.2

Release 1.2 is commit d1982d8. Its base, the layout of both levels with
spare cells, is built by that same commit (`make gds-top`), and comes out
byte-equal (SHA-256) in the release run, the record run and the working build.
On that base a scripted,
metal-only ECO (`make gds-top-eco`) adds STATUS.list_emptied to the routed
top. The figures were recorded by `make record` on a fresh clone of 8096a10
(runs/signoff-base-1.2.rst) and committed as d1982d8. One `make signoff` from a fresh clone
of the release commit, with an empty home folder, ran every step and passed:
the tile, the base top and the changed top each give SIGNOFF PASS under the
release bars and the judged record, and every check of the project's own
passes, 30 steps in 114 minutes (runs/release-1.2.rst). Every figure in this
section is from that run unless a row names another.

What changed:

- Spare cells at both levels (the specification, section Spare cells): 24
  groups of 18 cells in the tile, off its tree and chains; 25 groups of 13
  (16 by the AHB-Lite block) at the top, whose flops are on its trees and
  chains. `make spare-report` measures them (runs/spare-plan-first.rst).
- STATUS bit 1, list_emptied: set when a vector leaves with every path empty,
  cleared by writing 1, carried from `clk` to `hclk` on the threshold set's
  handshake (the specification, section Empty lists; the interface, STATUS).
  Path 0 alone does not show an empty list, since paths leave in state order
  (review row I16).
- The change is made on the routed base top by stage 12 on 41 spare cells,
  74 nets routed again and no instance added, removed, moved or resized
  (runs/eco-metal-first.rst). `make signoff` proves it: the base layers below
  M1 and the instances equal the base's, the changed netlist is proved
  equivalent to the changed RTL while the base's is not, the tile's views
  equal those under the base (SHA-256), and the changed top signs off. Each
  of these checks is seen to fail on its planted input
  (runs/eco-checks-planted.rst).

The RTL in rtl/ and the benches in tb/ are the base's, release 1.1's frozen
RTL, from which the base is built. The change is eco/list_emptied.patch (RTL
and top bench), which `make eco-src` applies to a copy in build/eco/src/, and
from which the changed top's reference netlist is synthesized
(`make synth-top-eco`); its gate-level form is eco/list_emptied.tcl, with the
constraint of its crossing in eco/list_emptied.sdc. The changed top's sign-off
configuration is signoff/mld_top_eco.toml.

| Figure | Release 1.1 | Release 1.2 | Target | Run |
|---|---|---|---|---|
| Spare cell area, tile and top | none | 57.7 um2 (1.11%) and 41.6 um2 (1.85%) | 1% to 2% | `make spare-report` |
| Distance to the nearest spare group (flop, NAND2, inverter) | none | 15.5 um tile, 34.4 um top | at most 25 um, 40 um | `make spare-report` |
| Tile cell area | 5,134.9 um2 | 5,192.5 um2 (5,134.8 plus 57.7 of spares) | at most 5,207.7 um2 | tile sign-off |
| Routed cells, one tile | 28,759 | 29,191 (28,759 plus 432 spares) | at most 29,932 | `make cell-count`, `make spare-report` |
| Hold-repair cells, tile and top | 226 and 1,497 | 226 and 1,434 | at most 1,200 and 2,000 | `make cell-count` |
| Tile power, workload at TT | 16.55 mW | 16.55 mW | at most 16.75 mW | tile sign-off |
| Top power with tiles and SRAM estimates, TT | 245.8 mW | 245.6 mW, base and changed top | at most 248 mW | top sign-offs |
| Setup slack at SS: tile, top, flat | +23.4, +61.3, +23.4 ps | +26.7, +41.8 (changed top +41.9), +26.7 ps | at least +18.8, +11.7, +18.8 ps | sign-off, `make flat-timing` |
| Hold at FF, both modes: tile, top, flat | met (+5.0, +5.9, +6.1 ps) | met (+6.2, +6.0, changed top +5.6, flat +3.0 ps) | met | sign-off, `make flat-timing` |
| Top port-register skew on `clk` | 36.6 ps | 39.3 ps, base and changed top (register arrivals in `make clock-report`) | at most 45.5 ps | top sign-offs, clocks check |
| Base-layer difference, changed top against its base | none | none, on 13 layers below M1 | none | `make eco-base-layers` |
| Instances added, removed, moved or resized by the ECO | none | none | none | `make eco-instances` |
| Spare cells used by the ECO | none | 41, named in eco/list_emptied.tcl; what is left in each region is in the integration notes | named | stage 12 |

The top's setup slack fell from +61.3 to +41.8 ps. Its worst path is no
longer a tile output into the dispatcher but the R input `r_data[94]` into
the write data of R SRAM 5, through four delay cells (one HB4xp67 takes
119 ps) that hold repair put there for the SRAM's 50 ps of hold. That path
kept +168.6 ps of setup and +17.4 ps of hold at FF in release 1.1, and keeps
+41.8 and +49.8 ps now: hold repair padded it 32 ps past its need. The top's
tree was built again with the spare flops as sinks, and hold repair on the
port paths into the R and z buffers chose other cells; the `z_valid` paths
follow at +46.1 ps. The target of +11.7 ps holds with 30 ps in hand.

Flat hold at FF fell from +6.1 to +3.0 ps, on the same kind of path: the
input `z_data[10]` into the z SRAM, whose hold cells repair chose again. Each
level alone keeps +5.6 ps or more. The port registers on `clk` moved from
36.6 to 39.3 ps from their mean: the spare flops joined the top's tree, and
the change itself connected no clock pin (its flops were already sinks), so
the changed top reads the same 39.3 ps. The clock report gives the arrivals
behind that figure (the top's registers spread over 82.7 ps at SS, its
SRAMs over 41.6 ps) but does not single out port registers; the figure is
sign-off's clocks check.

Release 1.1 stays commit ec166fc and release 1.0 commit 2aeab71; both build
from their commits.

## Release 1.1

Release 1.1 is commit ec166fc. It takes back the area and power that hold
repair and deep clock trees took in release 1.0, in the layout and the
constraints alone: the RTL is still frozen at commit 01beb5c, and the
testbench and its cases are the locked ones. One `make signoff` from a fresh
clone of that commit, with an empty home folder, ran every step and passed:
both levels give SIGNOFF PASS under the release bars (nothing open), every
figure lies within the record of runs/signoff.csv, and every check of the
project's own passes (runs/release-1.1.rst). Every figure in this README is
from that run unless a row names another.

What changed:

- The scan chains take one clock gate's registers at a time, so a shift path
  stays on one branch of the clock tree (runs/hold-cells-first.rst).
- The tile's west, configuration and reset inputs have a hold budget of 20 ps,
  derived in the specification's section on the hold budget of the tile
  inputs from the routed views (runs/hold-budget-first.rst).
- The tile's clock tree is planned: SLVT buffers, `clk` near the middle of
  the north edge, each clock gate at the centre of its registers
  (runs/clock-tree-second.rst). The top's tree takes SLVT buffers too, and its
  path SRAMs are clocked one buffer ahead of the registers that write them.
- Hold cells that a later repair made redundant are removed at global route.
- `make cell-count` counts the hold-repair cells, clock-tree cells and port
  buffers of both levels in `make signoff`, and `make budget-plant` shows flat
  timing failing on a tile with a budget kinder than its drivers.

| Figure | Release 1.0 | Release 1.1 | Target | Run |
|---|---|---|---|---|
| Hold-repair cells, one tile | 3,736 | 226 | at most 1,200 | `make cell-count` |
| Hold-repair cells, top | 3,321 | 1,497 | at most 2,000 | `make cell-count` |
| Routed cells, one tile | 32,382 | 28,759 | at most 29,500 | `make cell-count`, tile sign-off |
| Tile cell area | 5,415.1 um2 | 5,134.9 um2 | at most 5,150 um2 | tile sign-off |
| Tile power, workload at TT | 17.31 mW | 16.55 mW | at most 16.6 mW | tile sign-off |
| Top power with tiles and SRAM estimates, TT | 251.2 mW | 245.8 mW | at most 246 mW | top sign-off |
| Tile insertion from its `clk` pin, SS, flat | about 302 ps | 212 to 213 ps, every tile | at most 230 ps | `make clock-report` |
| Setup slack at SS: tile, top, flat | +18.8, +11.7, +18.8 ps | +23.4, +61.3, +23.4 ps | no worse | sign-off, `make flat-timing` |
| Hold slack at FF, both modes: tile, top, flat | +6.0, +7.2, +6.3 ps | +5.0, +5.9, +6.1 ps | met | sign-off, `make flat-timing` |
| Tile flop skew at SS | 17.6 ps | 13.7 ps | no worse | `make clock-report` |

The top's 1,497 hold cells are named by endpoint in runs/hold-cells-first.rst.
753 of them sit between the west ports and the R and z buffers, forced by the
locked zero minimum on the top's own ports, and 477 on the R SRAMs' write data,
whose 50 ps of hold cannot be taken from the tree because the same SRAMs also
take `r_data` straight from the port.

Release 1.0 stays commit 2aeab71 and builds from it.

## Targets and results

Release 1.2's figures: "base" is the top with spares, "changed" the top with
STATUS.list_emptied, which is the one that ships.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 909 ps, 27 ps uncertainty, 5% OCV | setup +26.7 ps tile, +41.8 ps base top, +41.9 ps changed top (sign-off); +26.7 ps flat across both levels with the changed top | release-1.2 |
| Hold at FF | 8 ps uncertainty | +6.2 ps tile, +6.0 ps base top, +5.6 ps changed top (sign-off); +3.0 ps flat | release-1.2 |
| Tile latency | at most 17 cycles | 10 cycles | release-1.2, tile bench |
| z acceptance to first output beat | at most 150 cycles | 91 cycles | release-1.2, top bench |
| Throughput | 180 M vectors/s | 366.7 M vectors/s (one vector every three cycles) | release-1.2, top bench |
| Cells, eight tiles and the top | about 208,000 at synthesis for M = 4: 25,000 a tile and 8,200 in the top (the plan's 214,000 was sized at M = 8) | 208,483 synthesized (8 x 25,028 + 8,259; changed top 8,275); 238,479 placed (8 x 28,168 + 13,135); 248,042 routed with clock trees, hold and port buffers and 3,787 spares (8 x 29,191 + 14,514) | release-1.2; runs/synth-trial-top.rst for the planned size |
| Outline | about 3.5:1, tiles in one row; goals at RTL freeze: tile at most 9,714 um2, top 128,110 um2 | tile 59.562 x 163.080 um (9,713.4 um2), top 669.222 x 191.430 um (128,109.2 um2, 3.50:1); sign-off's goals check passes | release-1.2 |
| Tile utilization | 52% | 54.8% of the free rows after placement, before the spares; 1.11% more cell area with them | release-1.2, floorplan check, `make spare-report` |
| Channels between tiles | at most 12 um | 10.8 um | runs/place-first.rst |
| SLVT share | at most 35% of cells | tile 9.4%, top 5.2% (placed); spares are RVT | release-1.2, floorplan check |
| Register file region | contiguous, at most 30% of the tile; read paths reported as their own group at both corners | one band of 15.1% of the core; read paths (2,526 endpoints) setup +37.5 ps at SS, hold +10.1 ps at FF, on sign-off's extraction | release-1.2, `make regfile-report` |
| Static IR drop | 3% per rail: 1% tile, 2% top | tile 0.30%; top 1.77% VDD, 1.52% VSS from feed points every 50 um; stacked at a tile 1.04% VDD, 0.91% VSS | release-1.2, `make ir-split` |
| Power, sustained workload at TT | (none given) | 245.6 mW: tiles 132.4 mW (16.55 mW each), SRAMs 105.3 mW with the specification's estimates added, the top's own logic 8.0 mW | release-1.2 |
| Coverage | 90% of lines and branches | 100% at both levels and on the changed top | release-1.2 |
| Mutants caught | 26 of 30, and 14 of 20 in control | tile 29 of 30 and 20 of 20; top 29 of 30 and 19 of 20, base and changed; tile survivor 12 and top survivor 108 proven to change no output | release-1.2, runs/mutant-proofs-first.rst |
| Hand-off timing models | (none given) | every port within 1.3 ps of its routed level, both modes at SS, TT and FF, tile and base top | release-1.2, `make check-model` |
| Hand-off SDCs | read without the sign-off installation | 12 files, every port timed within 0.01 ps of the project's SDC | release-1.2, `make check-sdc` |
| Clock skew | (none given) | top `clk` registers and SRAMs 82.7 ps, tile flops 14.4 ps at SS; the tiles' own trees take 211 to 212 ps from their `clk` pin at SS in flat timing, and their mean register arrivals spread over 16.4 ps at SS and 26.0 ps at FF | release-1.2, `make clock-report` |

SRAM timing and power rest on the kit's typical-only views, so every figure
that involves the SRAMs is an estimate.

## What is closed and what is open

Closed: the specification with the planned size corrected for M = 4, the
bit-exact model with its generated cases, the full RTL of both levels frozen
at commit 01beb5c, both testbenches (the tile's locked since release 1.0, the
top's changed for STATUS.list_emptied in eco/list_emptied.patch), constraints
for the functional and scan shift modes with the layout's merged mode under
its own name and the tile inputs' derived hold budget, synthesis, scan chains,
placement, planned clock trees, routing, the ECO stage and GDS of both levels,
the hand-off views of both levels with stand-alone SDCs by mode and corner,
releases 1.0 and 1.1, and release 1.2 with its spare cells at both levels and
the metal-only change of function on the top, with every target of its table
met. The project's own checks all pass in the release run: the feed points,
the ECO's planted test, the views and SDC checks, the model comparison, the
register file report, the spare report, the base-layer, instance and
tile-view checks of the metal-only change, its two equivalence checks, each
of these with its planted input, the IR split, the cell count, the floorplan
and scan targets, the scan shift simulation of every chain with its `scan_en`
hold check, the four-state reset check, the mutant proofs, the `scan_en`
glitch run, flat timing in both modes and the clock report. `make
budget-plant`, run apart, passes (runs/hold-budget-first.rst).

Open, and known weaknesses:

- Hold slack at FF is +6.2 ps in the tile, +6.0 ps at the base top and
  +5.6 ps at the changed top, against +6.0 and +7.2 ps in release 1.0. All are
  met, with less in hand at the top. The tile's
  register file read paths keep +37.5 ps of setup at SS (+39.8 ps in release
  1.1), against +57.9 ps in release 1.0.
- The top's clock skew over its registers rose from 31.9 ps to 116.4 ps
  (sign-off). The path SRAMs are clocked one buffer ahead on purpose, and the path memory's
  write buffer registers sit up to 60 ps after the mean, on a gated branch
  that the tree builder balances coarsely. No check binds them, and none is
  on a port path. The top's own logic draws 8.3 mW against 7.5 mW.
- The tile inputs' budget of 20 ps is conservative. Planted at 60 ps on the
  west, configuration and reset inputs alone it removed every delay cell
  there and no check failed, so the 220 delay cells still on the tile's
  inputs could go with a larger budget, once the top's own drivers are
  derived for it. `make budget-plant` therefore plants on `scan_in` as well,
  where it is caught, and it is not a step of `make signoff`.
- The top's port registers on `clk` lie within 39.3 ps of their mean arrival
  (sign-off's clocks check), against sign-off's bound of 45.5 ps (36.6 ps in release
  1.1, 15.1 ps in release 1.0). The tiles'
  balance against the top's registers rests on the tree builder's estimates,
  which read the top's tree about 10% slower than extraction does
  (runs/clock-tree-second.rst).
- The top's mutant survivor 6 (a constant bit in tile 0's slicer count, on a
  parent word that is always empty there) is unreachable by reasoning, but
  its equivalence proof is undecided (runs/mutant-proofs-first.rst). The
  proofs of survivors 12 and 108 start from all registers at zero, and two
  facts they rely on (which registers read the mutated signal) come from
  reading the RTL.
- Through its model, the top's `rst_n` reads about 340 ps better than routed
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
  failing route check inside it was ever planted. The metal-only stage did
  not meet that case either (runs/eco-metal-first.rst).
- STATUS.list_emptied: the core reset clears the crossing's snapshot flag at
  a `clk` edge that is not tied to the `hclk` edge at which the bus side may
  take it, so a core reset during a transfer start can bring that flop near
  metastability; the bit then takes either value, and the specification
  already allows an event near a core reset to be lost. No check covers it.
  If `hresetn` ends before the core reset acts at power-up, the bit may come
  up set (the integration notes ask for the order of resets that avoids it).
- The equivalence tool reports only the first point at which two designs
  differ, so the check that the base top differs from the changed RTL shows
  the difference at `ahb_hrdata[1]` and not that no other output differs;
  the proof of the changed top carries that.
- The tile's spare flops are off its tree: a change that takes one joins its
  clock pin to a leaf net in metal, unbalanced, and leaves it off the chains
  unless it splices it in. The top's east end has no spare flop, NOR2 or AO22
  left after the change (integration notes, section Spare cells).
- Release 1.2's own run gathered the hand-off views, and ran the model and
  SDC checks, on the tile and the base top; the changed top's GDS, DEF,
  netlist and SPEF, which its sign-off judged, were in
  build/flow/mld_top_eco/ without a LEF or Liberty of their own. From commit
  21db69a, after the release, `make views`, `make check-model` and the
  hand-off SDCs take the changed top, with abstracts written from stage 12
  (`make abstract-top-eco`) and SDCs that carry the change's constraint
  (`make eco-sdc`). On the working build of that commit, byte-equal to the
  release layout, the views check, the SDC check (12 of 12, within 0.01 ps)
  and the model check (every port within 1.3 ps) passed; the changed top's
  LEF equals the base's. This has not yet run inside a whole `make signoff`.
- The mutants of the changed top are sign-off's own draw on the changed RTL;
  the survivors are the base's (6 and 108), and no mutant was drawn in the
  change's own logic on purpose.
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
and the `scan_en` glitch run, and sign-off's design and bench checks of the
top with STATUS.list_emptied. It ends with one line counting passed, failed
and skipped steps. A clean clone of 8b88527, which holds the code of
release 1.1, passed all 13 steps in 8 minutes 43 seconds on the otherwise
idle machine (15 cores), against an aim of 20 minutes. A clean clone of
f039d6a, release 1.2's documents on 21db69a, passed all 14 steps in 9
minutes 12 seconds on the otherwise idle machine.

`make signoff` builds both levels to GDS, the top's metal-only change and
its reference netlist, runs the full sign-off of the tile, of the base top
and of the changed top with the release bars (nothing may be open) and the
figures judged against [runs/signoff.csv](runs/signoff.csv), and runs every
check of the project's own: the feed points, the ECO's planted test, the
hand-off views with their SDC check, the timing models, the register file
report, the spare report, the base-layer, instance and tile-view checks of
the change and its two equivalence checks, each with its planted input, the
IR split, the cell count, the floorplan, scan shift and reset checks, the
mutant proofs, the `scan_en` glitch run, and flat timing and the clock report
on the changed top. `make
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
| `make cell-count` | hold-repair cells, clock-tree cells, port buffers and the `scan_en` tree of both routed levels, with their area, from the DEFs |
| `make budget-plant` | a tile laid out with a hold budget kinder than its drivers, linked into the routed top and timed flat at FF, where hold must fail |
| `make eco-src` | build/eco/src/: rtl/ and tb/ with eco/list_emptied.patch applied (the changed RTL and top bench) |
| `make synth-top-eco` | the changed top synthesized from build/eco/src/, the reference of its sign-off |
| `make route-top-eco`, `make gds-top-eco` | stage 12: the change in metal on the routed base top, in build/flow/mld_top_eco/ |
| `make spare-report`, `make spare-plant` | each level's spare count, area and share, and the largest distance to a full group; and the same on a planted plan, where it must fail |
| `make eco-base-layers`, `make eco-instances`, `make eco-tile-views` | the changed top against its base: layers below M1, instances, and the tile's views; each with a `-plant` target that must fail |
| `make equiv-top-eco`, `make equiv-top-eco-base` | the changed top proved against the changed RTL; the base top shown to differ from it at `ahb_hrdata[1]` |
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
| tests/ | model tests, the generated cases, and the planted inputs of the ECO test and the spare and ECO checks |
| eco/ | the change of function: the RTL and bench patch, its gate patch on spare cells and its constraint |
| constraints/ | SDC by level and mode |
| flow/ | layout stages of both levels, through the ECO stage and the abstracts |
| tools/ | tool-specific rules and scripts |
| scripts/ | own checks, hand-off SDCs and pictures |
| formal/ | proofs on the mutated RTL of mutant survivors |
| designs/, signoff/ | design descriptions and sign-off configurations with the locked limits |
| runs/ | table of runs and a record of each run that decided something |
| doc/ | specification, interface, design review and integration notes |

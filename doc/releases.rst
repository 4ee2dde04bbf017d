=========================
Butterfly-MLD releases
=========================

Each release is a commit that builds from its own checkout. Its record in runs/ is the ``make signoff`` run
from a fresh clone of that commit that gave its figures.

Release 2.3
===========

Release 2.3 mends release 2.2's one listed miss, flat timing's hold at FF on the west inputs, in a new layout
of the top. The RTL, the synthesized top and the tile are those of release 2.2, the tile's layout and views
byte for byte. Release 2.3 is commit ``f4942b4``, and its record is `runs/release-2.3.rst
<../runs/release-2.3.rst>`_: the top's sign-off with ``--record`` on the layout of ``993ab57`` wrote its new
figures. Three runs of ``make signoff`` on fresh clones with its design files (``f4942b4``, ``a89ad18`` and
``339b668``), with an empty home folder, gave SIGNOFF PASS at both levels under the release bars and the
judged record, and flat timing passed in each. The run on ``a89ad18`` passed all 47 steps; the other two
failed only the equivalence check's plant, which ended undecided, since the equivalence tool's answer on the
same inputs is not repeatable (run record "The equivalence plant on the same inputs"). The plant is listed
in signoff/pending with that cause, so release 2.3 is not signed off in full.

What changed
------------

- After the tree, each tile whose registers come early against the top's registers at SS takes a chain of
  one or two SLVT buffers between its ``clk`` pin and the tree, so that their mean lands 8 ps after the top's
  registers' mean as the tree stage estimates it (review row I33).
- The west inputs keep 4 ps more hold than their budgets in layout, since the tiles still come earlier at FF,
  and after global route's hold repair a hold cell goes one size down where its path keeps 10 ps.
- The scan-chain plant builds the kit's largest plain flop with QN (x3) from a larger scan flop.
- Run record "The tiles against the top's registers" gives the eleven layouts tried, among them two whose
  routed netlists the equivalence check could not decide.

.. list-table:: Release 2.2 against release 2.3
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - Release 2.2
     - Release 2.3
   * - Flat timing, functional mode
     - setup +17.7 ps, hold -9.8 ps (listed miss)
     - setup +5.2 ps, hold +1.4 ps
   * - Flat timing, shift mode
     - setup +77.1 ps, hold -9.8 ps
     - setup +82.6 ps, hold +1.4 ps
   * - Tiles' mean register arrival against the top's registers
     - -19.0 to -0.9 ps at SS, -27.5 to -11.0 ps at FF
     - -3.3 to +9.4 ps at SS, -8.8 to -1.3 ps at FF
   * - Top setup and hold (sign-off)
     - +6.3 ps at SS, +5.4 ps at FF
     - +2.7 ps at SS, +5.6 ps at FF
   * - Top's hold cells; SLVT share routed
     - 2,291; 8.9%
     - 2,105; 10.7%
   * - Port registers on ``clk``, top at SS
     - 6.5 ps
     - 12.2 ps
   * - Power on the workload at TT
     - 267.6 mW
     - 267.7 mW
   * - Spares at the top
     - 1.91%, farthest logic 34.8 um
     - 1.94%, farthest logic 35.0 um
   * - signoff/pending
     - flat timing
     - the equivalence check's plant, not repeatable

Release 2.2
===========

Release 2.2 mends two faults of release 2.1's constraints and flow in one new layout of the top, and corrects
the documents. The RTL and the tile are those of releases 2.0 and 2.1, the tile's layout and views byte for
byte. Release 2.2 is commit ``e054ebf``, and its record is `runs/release-2.2.rst <../runs/release-2.2.rst>`_:
``make record`` on a fresh clone of ``cc5920d`` wrote the top's new figures, and ``make signoff`` on a fresh
clone of ``e054ebf``, each with an empty home folder, gave SIGNOFF PASS at both levels under the release bars
and the judged record. Flat timing's hold at FF is a listed miss.

What changed
------------

- The top is full scan: the first stages of its three synchronizers, kept off the chains by name since the
  top's first flow, are on them, each just ahead of its second stage (review row I30). The chain checks
  count every flop and latch, and ``make scan-chains-plant`` sees them fail on release 2.1's plain first
  stages.
- The top's shift-mode ``rst_n`` delay reads the period setting, 208.25 ps in place of the 1.1 GHz grade's
  227.25 ps written by hand (row I29). ``make check-periods`` and its plant hold both modes to the setting
  and search for other hand-derived values, and ``make views`` checks the hand-off SDCs.
- The new placement needed four more changes to close: the advanced path SRAMs hang on a clock buffer of
  their own (row I31), no spare flop stands between a synchronizer's stages, the spare reach is 35 um, and
  the top keeps 10 ps of setup after global route (run record "Full scan at the top and rst_n's shift-mode
  delay").
- The documents state what a core reset does to commit_pending and list_emptied, and the cycle figures that
  a reader had to guess (row I32).

.. list-table:: Release 2.1 against release 2.2
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - Release 2.1
     - Release 2.2
   * - Flops off the scan chains
     - three at the top, unlisted
     - none but the tile's tied spares
   * - ``rst_n`` in the top's shift SDCs
     - 227.25 ps
     - 208.25 ps, from the period setting
   * - Top setup and hold (sign-off)
     - +15.8 ps at SS, +3.5 ps at FF
     - +6.3 ps at SS, +5.4 ps at FF
   * - Flat timing, functional mode
     - setup +21.3 ps, hold +7.9 ps
     - setup +17.7 ps, hold -9.8 ps (listed miss)
   * - Port registers on ``clk``, top at SS
     - 8.0 ps
     - 6.5 ps
   * - Power on the workload at TT
     - 267.9 mW
     - 267.6 mW
   * - Top's routed chains
     - 872, 872, 873, 783 (placed)
     - 884, 883, 883, 790 (routed, spare flops included)
   * - CI steps
     - 20
     - 25, with the top's first placement, chain check and scan shift

Release 2.1
===========

Release 2.1 is release 2.0's design with the top bench's list-empty model mended and the verification items
that release 2.0 left open closed in benches and proofs. The RTL, constraints, flow, floorplan and limits are
release 2.0's, so every layout, netlist, GDS and hand-off view that ``make signoff`` builds is byte-equal to
release 2.0's record run, and so are the figures of the judged record. Release 2.1 is commit ``253b772``, and
its record is `runs/release-2.1.rst <../runs/release-2.1.rst>`_: ``make signoff`` on a fresh clone with an
empty home folder gave SIGNOFF PASS at both levels under the release bars and the judged record, and all 44
steps passed.

What changed
------------

- The list-empty model holds an event whose edge falls after ``hresetn`` goes low and before H0 as one
  inside the bus reset: it may be dropped, and if carried it must set the bit within the bound after the
  release. The five bus reset sweeps, release 2.0's listed miss, pass (run record "The list-empty model's
  window before H0").
- The bus reset step runs two new runs from five seeds. The window run clears the bit at the first edge
  past the bound after each release, and the carry run places events after H0 + 5 ns that must be carried.
  ``make bench-window-plant`` sees the bound fail on a crossing whose first report after a bus reset is late.
- The top's mutant survivors 6 and 8 are proved by ``make mutant-proofs``, beside tile survivor 12 and top
  survivor 108 (run record "Second proofs of the mutant survivors").
- Two directed core reset cases: ``reset_race`` meets review row G6's race at two pinned ``hclk`` phases,
  once with every synchronizer resolving one edge late, with a probe that the snapshot changes only at a
  load and that every capture comes at least two core periods after it, and ``cut_short`` checks the E3
  cut-short event's bound after F3 and the capture's wait. ``make bench-g6-plant`` sees ``reset_race`` fail
  on the eight-cycle wait of releases 1.0 to 1.3, and ``make bench-cut-short-plant`` sees ``cut_short`` fail
  on a sixteen-cycle wait (run record "Core reset race cases, first runs").
- ``make crossing-reset-sweep`` runs the crossing alone over 40,000 core reset placements for each
  combination of allowances. The RTL has no violation, and the eight-cycle wait fails with all of them at
  once (run record "The threshold crossing under core resets").
- A fresh review of the bench's change gave rows B1 to B14 of the design review, with the fixes taken.

.. list-table:: Release 2.0 against release 2.1
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - Release 2.0
     - Release 2.1
   * - Layouts, netlists, GDS, views; figures of the judged record
     - record of ``d0f1616``
     - byte-equal to release 2.0's record; the same figures
   * - Bus reset step (``make bench-top-bus-sweeps``)
     - 5 sweeps, each failed (1, 4, 2, 2 and 7 reads of 1), a listed miss
     - 15 runs passed: 5 sweeps, 5 window runs, 5 carry runs
   * - Probed reset runs (``make bench-top-resets``)
     - 58 passed
     - 62 passed, with the two race cases at two phases each and the snapshot probe in every run
   * - Plants that the bench's checks must fail on
     - release 1.2's crossing
     - that one, the late crossing after a bus reset, the eight-cycle wait, a sixteen-cycle wait
   * - Top mutant survivors 6 and 8
     - open, the miters undecided
     - proved, each with a reach trace and a check that fails
   * - E3 cut-short event, bit after F3 (bound 19.2 ns)
     - no case
     - 16.0 to 16.6 ns over eight meetings
   * - Review row G6
     - found by reasoning, no case
     - ``reset_race`` and the crossing sweep fail on the eight-cycle wait with every late resolution, and
       pass on the RTL with 3 cycles to spare
   * - signoff/pending
     - the bus reset sweeps
     - empty

Release 2.0
===========

Release 2.0 is commit ``a142102``, the 1.2 GHz grade, and its record is `runs/release-2.0.rst
<../runs/release-2.0.rst>`_. It is a new base of both levels, closed at an 833 ps core clock at SS, in release
1.3's outline and pins and with the same cycle behaviour at every port (the specification, section 1.2 GHz
grade). Both changes of function that releases 1.2 and 1.3 made in metal are built from the RTL, and the
capture waits eleven cycles after a core reset (review row G6). The grade's RTL is frozen at ``cf3b783``. The
figures were recorded by ``make record`` on a fresh clone of ``d0f1616`` (runs/signoff-2.0.rst, committed as
``6e81055``), and the release run of ``a142102`` repeated every one: ``make signoff`` on a fresh clone
with an empty home folder, SIGNOFF PASS at both levels under the release bars and the judged record, 39 of
40 steps passed and the listed miss failed as expected, byte-equal to the record run. The 1.1 GHz grade stays buildable from release 1.3's commit.

What changed
------------

- One setting of the grade, ``constraints/grade.sdc``, gives the core period to every SDC, and the crossing
  bounds stand in one file that both modes read. The sign-off configurations ``mld_tile_1200`` and
  ``mld_top_1200`` judge the grade's locked limits.
- Synthesis at 833 ps maps the tile's arithmetic for delay; no logic moved between stages (run record "First
  layout of both levels at 833 ps").
- The tile's core is fixed at release 1.3's size, so that the outline and every pin stay; a check against pin
  lists written from release 1.3's DEF holds them.
- Hold repair at the top reads the port budgets once wires have values, which ends the over-padding of
  ``r_data[94]`` into R SRAM 5 (run record "Hold reference of the west inputs").
- The top's tree is built to a 20 ps skew bound, which brings its port registers within 8 ps; the clock
  buffer of the early path SRAMs takes the largest buffer and stands below the SRAM row, which took the top's
  static drop from 2.20% to 1.89% (run record "First full sign-off at 833 ps").
- Spares planned again from what releases 1.2 and 1.3 used and lacked (integration notes, Spare cells).
- The metal-only stage runs a rehearsal patch on the routed base top, with every check and its plant, ready
  for the grade's own changes (run record "Rehearsal of the metal-only stage on the 1.2 GHz top").

.. list-table:: Release 1.3 against release 2.0
   :header-rows: 1
   :widths: 26 24 28 22

   * - Figure
     - Release 1.3, 909 ps (run signoff-1.3 unless named)
     - Release 2.0, 833 ps (run signoff-2.0)
     - Check
   * - Setup at SS, both modes: tile, top
     - +26.7, +42.1 ps
     - +29.6, +15.8 ps
     - sign-off
   * - Setup flat, functional at SS; shift
     - +26.7 ps
     - +21.3 ps; +121.0 ps
     - ``make flat-timing``
   * - Hold at FF: tile, top, flat
     - +6.2, +5.6, +3.0 ps
     - +6.5, +3.5, +7.9 ps; the tile's worst corner is SS at +1.4 ps
     - sign-off, ``make flat-timing``
   * - Port registers on ``clk``
     - 39.2 ps (bound 45.5)
     - tile 11.2 ps, top 8.0 ps (bound 41.65)
     - sign-off's clocks check
   * - Tile latency; z acceptance to first beat
     - 10; 91 cycles
     - 10; 91 cycles
     - sign-off's bench
   * - Throughput on the workload
     - 366.7 M vectors/s
     - 400.2 M vectors/s
     - sign-off's bench
   * - List-empty latency
     - 9.1 to 18.3 ns (bound 24.5 ns)
     - 14.1 ns in sign-off's bench, 11.0 to 14.2 ns over the reset runs (bound 24.2 ns)
     - sign-off's bench, ``make bench-top-resets``
   * - Power on the workload at TT
     - 245.6 mW
     - 267.9 mW (at most 276 mW), 0.669 nJ a vector against 0.670
     - sign-off
   * - Outline and pins
     - 59.562 x 163.080 um, 669.222 x 191.430 um
     - the same; 1,483 and 526 pins equal to release 1.3's
     - ``make check-pins``
   * - Tile utilization
     - 54.8% before the spares (run release-1.2)
     - 55.0% before the spares: the outline is fixed while synthesis at 833 ps gave 0.9% more area
     - ``make check-floorplan-tile``
   * - SLVT share, placed: tile, top
     - 9.4%, 5.2% (run release-1.2)
     - 9.3%, 7.0% (10.0% and 8.4% of the routed cells)
     - floorplan checks, ``make cell-count``
   * - Static IR drop: tile, top
     - 0.30%, 1.77%
     - 0.37%, 1.89%
     - sign-off, ``make ir-split``
   * - Spares: share, farthest cell
     - 1.11% and 1.85%, 15.5 and 34.4 um
     - 1.10% and 1.92%, 15.4 and 34.8 um
     - ``make spare-report``
   * - Register file region; its read paths
     - 15.1%; +37.5 ps SS, +10.1 ps FF
     - 15.1%; +36.7 ps SS, +11.5 ps FF
     - ``make regfile-report``
   * - Channels between tiles
     - 10.8 um
     - 10.8 um
     - ``make check-floorplan-top``
   * - Coverage; mutants caught
     - 100%; tile 29 of 30, top 29 of 30
     - 100%; tile 29 of 30, top 28 of 30 (bars 85% and 70%)
     - sign-off
   * - Top clock skew over its registers
     - 116.4 ps with the SRAMs
     - 19.6 ps, 69.3 ps with the SRAMs
     - sign-off, ``make clock-report``

The top's setup falls by 26 ps, a third of the 76 ps taken from the period, and its worst path moved from
the R SRAM inputs to the z SRAM input. Its new mutant survivor 8, a constant bit in the empty parent words
that tile 0 receives, is listed in the README without proof. The bus reset sweeps fail on the locked bench's
model in all five runs (signoff/pending), as the record explains.

Release 1.3
===========

Release 1.3 is commit ``fb19518``, and its record is `runs/release-1.3.rst <../runs/release-1.3.rst>`_. It makes
STATUS.list_emptied safe at every reset by a second metal-only ECO on the routed top of release 1.2 (stage 13,
``make gds-top-eco2``). The event now crosses as a toggle flag without reset, which changes only at a capture,
and the ``hclk`` side keeps a copy of it and a copy-valid flag that the bus reset clears (the specification,
section Empty lists). The RTL change is ``eco/list_emptied_reset.patch``, applied after release 1.2's patch,
and its gate form ``eco/list_emptied_reset.tcl`` takes 8 more spare cells and rewires 3 of release 1.2's,
with the constraint ``eco/list_emptied_reset.sdc`` (runs/eco2-metal-first.rst). The figures were recorded by
``make record`` on a fresh clone of ``3c8658e`` (runs/signoff-1.3.rst), and the release run of ``fb19518``
repeated every one.
``make signoff`` now signs off the tile and the top that ships. The base top and release 1.2's top are built
again as its start, byte-equal (SHA-256) to release 1.2's, and left to release 1.2's run.

.. list-table:: Release 1.2 against release 1.3
   :header-rows: 1
   :widths: 26 26 24 24

   * - Figure
     - Release 1.2 (run release-1.2 unless named)
     - Release 1.3 (run signoff-1.3 unless named)
     - Check
   * - ``clk`` flop taken on ``hclk`` that a reset or power-up can change at the edge that takes it
     - one, the snapshot flag ``spare_c05r3_dff1``, which the core reset clears; the crossing assertion fails
       on it 22 times in the RTL and 23 in the netlist (runs/assert-release-1.2.rst)
     - none; 0 violations in 1,131 takes, 92 with a core reset between the acknowledge toggle and the take,
       in the RTL and in the routed netlist
     - ``make bench-eco2``, ``make bench-gates-eco2``, ``make bench-assert-plant``
   * - STATUS bit 1 after any order of resets from a random start
     - may read 1 with no event if ``hresetn`` ends before the core reset acts (8 of 16 power-up runs with a
       late clock, runs/assert-release-1.2.rst)
     - 0 until an event in all 40 power-up runs (every start value of the flags, three orders), the reset
       access run and the four-state check in core reset
     - ``make bench-eco2``, ``make bench-gates-eco2``, ``make xcheck-top-eco2``
   * - List-empty latency measured by the bench (bound 24.5 ns)
     - 9.1 to 18.3 ns over 52 events
     - 9.1 to 18.3 ns over 52 events
     - sign-off's bench, ``+test=list_emptied``
   * - Instances added, removed, moved or resized against the base
     - none
     - none, of 724,528 components
     - ``make eco2-instances``
   * - Difference below M1 against the base
     - none, on 13 layers below M1
     - none, on the same 13 layers
     - ``make eco2-base-layers``, sign-off's frozen table
   * - Layers changed against release 1.2
     - the reference
     - M1 to M7 and V1 to V6; none below M1
     - ``make eco2-layers-changed``
   * - Spare cells used
     - 41 (runs/eco-metal-first.rst)
     - 49: 8 taken and 3 of the 41 rewired, with what is left in each region in the integration notes
     - stage 13's report
   * - Top setup slack at SS (at least +11.7 ps)
     - +41.9 ps
     - +42.1 ps, the same path (``r_data[94]`` into R SRAM 5)
     - sign-off
   * - Hold at FF, both modes, top and flat
     - +5.6 ps top, +3.0 ps flat
     - +5.6 ps top, +3.0 ps flat, with no new instance
     - sign-off, ``make flat-timing``
   * - Top port-register skew on ``clk`` (at most 45.5 ps)
     - 39.3 ps
     - 39.2 ps
     - sign-off's clocks check
   * - Top power with tiles and SRAM estimates, TT (at most 248 mW)
     - 245.6 mW
     - 245.6 mW (245.634 against 245.632)
     - sign-off
   * - Tile
     - views equal to those under the base (SHA-256)
     - unchanged, views equal to those under the base
     - ``make eco2-tile-views``

The top's setup, hold and power move by less than 0.3 ps and 0.01 mW on paths far from the change, for a
cause that was not traced. The hand-off views, the model check and the
SDC check take the top that ships inside the release run for the first time.

Release 1.2
===========

Release 1.2 is commit ``d1982d8``, and its record is `runs/release-1.2.rst <../runs/release-1.2.rst>`_. Its base,
the layout of both levels with spare cells, is built by that same commit (``make gds-top``), and comes out
byte-equal (SHA-256) in the release run, the record run and the working build. On that base a scripted,
metal-only ECO (``make gds-top-eco``) adds STATUS.list_emptied to the routed top. The figures were recorded by
``make record`` on a fresh clone of ``8096a10`` (runs/signoff-base-1.2.rst) and committed as ``d1982d8``. One
``make signoff`` from a fresh clone of the release commit, with an empty home folder, ran every step and
passed. The tile, the base top and the changed top each give SIGNOFF PASS under the release bars and the
judged record, and every check of the project's own passes, 30 steps in 114 minutes (runs/release-1.2.rst).
Every figure in this section is from that run unless a row names another.

What changed
------------

- Spare cells at both levels (the specification, section Spare cells). The tile has 24 groups of 18 cells,
  off its tree and chains. The top has 25 groups of 13 (16 by the AHB-Lite block), whose flops are on its
  trees and chains. ``make spare-report`` measures them (runs/spare-plan-first.rst).
- STATUS bit 1, list_emptied, is set when a vector leaves with every path empty, cleared by writing 1, and
  carried from ``clk`` to ``hclk`` on the threshold set's handshake (the specification, section Empty lists,
  and the interface, STATUS). Path 0 alone does not show an empty list, since paths leave in state order
  (review row I16).
- The change is made on the routed base top by stage 12 on 41 spare cells, with 74 nets routed again and no
  instance added, removed, moved or resized (runs/eco-metal-first.rst). ``make signoff`` proves it. The base
  layers below M1 and the instances equal the base's, the changed netlist is proved equivalent to the
  changed RTL while the base's is not, the tile's views equal those under the base (SHA-256), and the changed
  top signs off. Each of these checks is seen to fail on its planted input (runs/eco-checks-planted.rst).

The RTL in rtl/ and the benches in tb/ are the base's, release 1.1's frozen RTL, from which the base is
built. The change is eco/list_emptied.patch (RTL and top bench), which ``make eco-src`` applies to a copy in
build/eco/src/, and from which the changed top's reference netlist is synthesized (``make synth-top-eco``).
Its gate-level form is eco/list_emptied.tcl, with the constraint of its crossing in eco/list_emptied.sdc. The
changed top's sign-off configuration is signoff/mld_top_eco.toml.

.. list-table:: Release 1.1 against release 1.2
   :header-rows: 1
   :widths: 24 16 26 16 18

   * - Figure
     - Release 1.1
     - Release 1.2
     - Target
     - Run
   * - Spare cell area, tile and top
     - none
     - 57.7 um2 (1.11%) and 41.6 um2 (1.85%)
     - 1% to 2%
     - ``make spare-report``
   * - Distance to the nearest spare group (flop, NAND2, inverter)
     - none
     - 15.5 um tile, 34.4 um top
     - at most 25 um, 40 um
     - ``make spare-report``
   * - Tile cell area
     - 5,134.9 um2
     - 5,192.5 um2 (5,134.8 plus 57.7 of spares)
     - at most 5,207.7 um2
     - tile sign-off
   * - Routed cells, one tile
     - 28,759
     - 29,191 (28,759 plus 432 spares)
     - at most 29,932
     - ``make cell-count``, ``make spare-report``
   * - Hold-repair cells, tile and top
     - 226 and 1,497
     - 226 and 1,434
     - at most 1,200 and 2,000
     - ``make cell-count``
   * - Tile power, workload at TT
     - 16.55 mW
     - 16.55 mW
     - at most 16.75 mW
     - tile sign-off
   * - Top power with tiles and SRAM estimates, TT
     - 245.8 mW
     - 245.6 mW, base and changed top
     - at most 248 mW
     - top sign-offs
   * - Setup slack at SS: tile, top, flat
     - +23.4, +61.3, +23.4 ps
     - +26.7, +41.8 (changed top +41.9), +26.7 ps
     - at least +18.8, +11.7, +18.8 ps
     - sign-off, ``make flat-timing``
   * - Hold at FF, both modes: tile, top, flat
     - met (+5.0, +5.9, +6.1 ps)
     - met (+6.2, +6.0, changed top +5.6, flat +3.0 ps)
     - met
     - sign-off, ``make flat-timing``
   * - Top port-register skew on ``clk``
     - 36.6 ps
     - 39.3 ps, base and changed top (register arrivals in ``make clock-report``)
     - at most 45.5 ps
     - top sign-offs, clocks check
   * - Base-layer difference, changed top against its base
     - none
     - none, on 13 layers below M1
     - none
     - ``make eco-base-layers``
   * - Instances added, removed, moved or resized by the ECO
     - none
     - none
     - none
     - ``make eco-instances``
   * - Spare cells used by the ECO
     - none
     - 41, named in eco/list_emptied.tcl; what is left in each region is in the integration notes
     - named
     - stage 12

The top's setup slack fell from +61.3 to +41.8 ps. Its worst path is no longer a tile output into the
dispatcher but the R input ``r_data[94]`` into the write data of R SRAM 5, through four delay cells (one
HB4xp67 takes 119 ps) that hold repair put there for the SRAM's 50 ps of hold. That path kept +168.6 ps of
setup and +17.4 ps of hold at FF in release 1.1, and keeps +41.8 and +49.8 ps now, so hold repair padded it
32 ps past its need. The top's tree was built again with the spare flops as sinks, and hold repair on the
port paths into the R and z buffers chose other cells. The ``z_valid`` paths follow at +46.1 ps. The target
of +11.7 ps holds with 30 ps in hand.

Flat hold at FF fell from +6.1 to +3.0 ps, on the same kind of path: the input ``z_data[10]`` into the z
SRAM, whose hold cells repair chose again. Each level alone keeps +5.6 ps or more. The port registers on
``clk`` moved from 36.6 to 39.3 ps from their mean, because the spare flops joined the top's tree. The change
itself connected no clock pin (its flops were already sinks), so the changed top reads the same 39.3 ps. The
clock report gives the arrivals behind that figure (the top's registers spread over 82.7 ps at SS, its SRAMs
over 41.6 ps) but does not single out port registers, so the figure is sign-off's clocks check.

Targets and results
-------------------

"Base" is the top with spares, and "changed" the top with STATUS.list_emptied, which is the one that ships.
A run named release-1.2 is runs/release-1.2.rst.

.. list-table::
   :header-rows: 1
   :widths: 16 26 40 18

   * - Target
     - Specification
     - Measured
     - Run
   * - Core clock at SS, 0.63 V, 100 C
     - 909 ps, 27 ps uncertainty, 5% OCV
     - setup +26.7 ps tile, +41.8 ps base top, +41.9 ps changed top (sign-off); +26.7 ps flat across both
       levels with the changed top
     - release-1.2
   * - Hold at FF
     - 8 ps uncertainty
     - +6.2 ps tile, +6.0 ps base top, +5.6 ps changed top (sign-off); +3.0 ps flat
     - release-1.2
   * - Tile latency
     - at most 17 cycles
     - 10 cycles
     - release-1.2, tile bench
   * - z acceptance to first output beat
     - at most 150 cycles
     - 91 cycles
     - release-1.2, top bench
   * - Throughput
     - 180 M vectors/s
     - 366.7 M vectors/s (one vector every three cycles)
     - release-1.2, top bench
   * - Cells, eight tiles and the top
     - about 208,000 at synthesis for M = 4: 25,000 a tile and 8,200 in the top (the plan's 214,000 was
       sized at M = 8)
     - 208,483 synthesized (8 x 25,028 + 8,259; changed top 8,275); 238,479 placed (8 x 28,168 + 13,135);
       248,042 routed with clock trees, hold and port buffers and 3,787 spares (8 x 29,191 + 14,514)
     - release-1.2; runs/synth-trial-top.rst for the planned size
   * - Outline
     - about 3.5:1, tiles in one row; goals at RTL freeze: tile at most 9,714 um2, top 128,110 um2
     - tile 59.562 x 163.080 um (9,713.4 um2), top 669.222 x 191.430 um (128,109.2 um2, 3.50:1); sign-off's
       goals check passes
     - release-1.2
   * - Tile utilization
     - 52%
     - 54.8% of the free rows after placement, before the spares; 1.11% more cell area with them
     - release-1.2, floorplan check, ``make spare-report``
   * - Channels between tiles
     - at most 12 um
     - 10.8 um
     - runs/place-first.rst
   * - SLVT share
     - at most 35% of cells
     - tile 9.4%, top 5.2% (placed); spares are RVT
     - release-1.2, floorplan check
   * - Register file region
     - contiguous, at most 30% of the tile; read paths reported as their own group at both corners
     - one band of 15.1% of the core; read paths (2,526 endpoints) setup +37.5 ps at SS, hold +10.1 ps at
       FF, on sign-off's extraction
     - release-1.2, ``make regfile-report``
   * - Static IR drop
     - 3% per rail: 1% tile, 2% top
     - tile 0.30%; top 1.77% VDD, 1.52% VSS from feed points every 50 um; stacked at a tile 1.04% VDD,
       0.91% VSS
     - release-1.2, ``make ir-split``
   * - Power, sustained workload at TT
     - (none given)
     - 245.6 mW: tiles 132.4 mW (16.55 mW each), SRAMs 105.3 mW with the specification's estimates added,
       the top's own logic 8.0 mW
     - release-1.2
   * - Coverage
     - 90% of lines and branches
     - 100% at both levels and on the changed top
     - release-1.2
   * - Mutants caught
     - 26 of 30, and 14 of 20 in control
     - tile 29 of 30 and 20 of 20; top 29 of 30 and 19 of 20, base and changed; tile survivor 12 and top
       survivor 108 proven to change no output
     - release-1.2, runs/mutant-proofs-first.rst
   * - Hand-off timing models
     - (none given)
     - every port within 1.3 ps of its routed level, both modes at SS, TT and FF, tile and base top
     - release-1.2, ``make check-model``
   * - Hand-off SDCs
     - read without the sign-off installation
     - 12 files, every port timed within 0.01 ps of the project's SDC
     - release-1.2, ``make check-sdc``
   * - Clock skew
     - (none given)
     - top ``clk`` registers and SRAMs 82.7 ps, tile flops 14.4 ps at SS; the tiles' own trees take 211 to
       212 ps from their ``clk`` pin at SS in flat timing, and their mean register arrivals spread over
       16.4 ps at SS and 26.0 ps at FF
     - release-1.2, ``make clock-report``

SRAM timing and power rest on the kit's typical-only views, so every figure that involves the SRAMs is an
estimate.

Release 1.1
===========

Release 1.1 is commit ``ec166fc``, and its record is `runs/release-1.1.rst <../runs/release-1.1.rst>`_. It
takes back the area and power that hold repair and deep clock trees took in release 1.0, in the layout and
the constraints alone. The RTL is still frozen at commit ``01beb5c``, and the testbench and its cases are the
locked ones. One ``make signoff`` from a fresh clone of that commit, with an empty home folder, ran every step
and passed. Both levels give SIGNOFF PASS under the release bars (nothing open), every figure lies within the
record of runs/signoff.csv, and every check of the project's own passes (runs/release-1.1.rst). Every figure
in this section is from that run unless a row names another.

What changed
------------

- The scan chains take one clock gate's registers at a time, so a shift path stays on one branch of the
  clock tree (runs/hold-cells-first.rst).
- The tile's west, configuration and reset inputs have a hold budget of 20 ps, derived in the
  specification's section on the hold budget of the tile inputs from the routed views
  (runs/hold-budget-first.rst).
- The tile's clock tree is planned, with SLVT buffers, ``clk`` near the middle of the north edge, and each
  clock gate at the centre of its registers (runs/clock-tree-second.rst). The top's tree takes SLVT buffers
  too, and its path SRAMs are clocked one buffer ahead of the registers that write them.
- Hold cells that a later repair made redundant are removed at global route.
- ``make cell-count`` counts the hold-repair cells, clock-tree cells and port buffers of both levels in
  ``make signoff``, and ``make budget-plant`` shows flat timing failing on a tile with a budget kinder than
  its drivers.

.. list-table:: Release 1.0 against release 1.1
   :header-rows: 1
   :widths: 26 16 20 16 22

   * - Figure
     - Release 1.0
     - Release 1.1
     - Target
     - Run
   * - Hold-repair cells, one tile
     - 3,736
     - 226
     - at most 1,200
     - ``make cell-count``
   * - Hold-repair cells, top
     - 3,321
     - 1,497
     - at most 2,000
     - ``make cell-count``
   * - Routed cells, one tile
     - 32,382
     - 28,759
     - at most 29,500
     - ``make cell-count``, tile sign-off
   * - Tile cell area
     - 5,415.1 um2
     - 5,134.9 um2
     - at most 5,150 um2
     - tile sign-off
   * - Tile power, workload at TT
     - 17.31 mW
     - 16.55 mW
     - at most 16.6 mW
     - tile sign-off
   * - Top power with tiles and SRAM estimates, TT
     - 251.2 mW
     - 245.8 mW
     - at most 246 mW
     - top sign-off
   * - Tile insertion from its ``clk`` pin, SS, flat
     - about 302 ps
     - 212 to 213 ps, every tile
     - at most 230 ps
     - ``make clock-report``
   * - Setup slack at SS: tile, top, flat
     - +18.8, +11.7, +18.8 ps
     - +23.4, +61.3, +23.4 ps
     - no worse
     - sign-off, ``make flat-timing``
   * - Hold slack at FF, both modes: tile, top, flat
     - +6.0, +7.2, +6.3 ps
     - +5.0, +5.9, +6.1 ps
     - met
     - sign-off, ``make flat-timing``
   * - Tile flop skew at SS
     - 17.6 ps
     - 13.7 ps
     - no worse
     - ``make clock-report``

The top's 1,497 hold cells are named by endpoint in runs/hold-cells-first.rst. 753 of them sit between the
west ports and the R and z buffers, forced by the locked zero minimum on the top's own ports, and 477 on the
R SRAMs' write data, whose 50 ps of hold cannot be taken from the tree because the same SRAMs also take
``r_data`` straight from the port.

A clean clone of ``8b88527``, which holds the code of release 1.1, passed all 13 steps of ``make ci`` in
8 minutes 43 seconds on the otherwise idle machine (15 cores), against an aim of 20 minutes.

Release 1.0
===========

Release 1.0 is commit ``2aeab71`` and builds from it. Its record is
`runs/release-1.0.rst <../runs/release-1.0.rst>`_, and its figures stand in the release 1.0 column of the
table under Release 1.1.

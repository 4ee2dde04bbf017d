Record of release 2.0
=====================

``make record`` ran on a fresh clone of ``d0f1616`` with an empty home folder (8 threads) and wrote
``runs/signoff.csv`` (committed as ``6e81055``, whose message gives the cause of each figure's move). It built
both levels of the 1.2 GHz grade from the RTL to GDS, the metal-only stage's rehearsal on the routed top and
the hand-off views, and ran 40 steps in 71 minutes: 39 passed and one, the listed miss below, failed as
signoff/pending expects (``ci: 39 passed, 0 failed, 1 skipped``)::

   SIGNOFF PASS mld_tile_1200: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mld_top_1200: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The lock check is not applicable outside the working tree, where the locked files are not at hand, and the
record check does not judge a run that writes the record. The frozen check has no base to compare, since
both levels are a new base.

Sign-off figures
----------------

Slack in ps. Release 1.3's column is its record (run record "Record of release 1.3").

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Figure
     - Release 1.3 (909 ps)
     - Release 2.0 (833 ps)
   * - Tile setup at SS, both modes
     - +26.7
     - +29.6 (``u_rctx.hop_column[329]`` to ``u_residual.child_slots[281]``)
   * - Tile hold at FF; worst corner
     - +6.2
     - +6.5 (``west_surv[151]`` into the register file); +1.4 at SS on the input ``west_r[328]``
   * - Tile outputs, setup and hold at SS
     - (not recorded)
     - +69.2, +114.1
   * - Top setup at SS, both modes
     - +42.1 (``r_data[94]`` into R SRAM 5)
     - +15.8 (``z_data[106]`` into the z SRAM); shift +104.7 on ``rst_n``
   * - Top hold at FF, both modes
     - +5.6
     - +3.5 (``r_data[114]`` into ``u_rbuf.stage0_q[114]``)
   * - Port registers on ``clk`` (bound 41.65 ps)
     - 39.2 ps
     - tile 11.2 ps, top 8.0 ps at SS; top clock skew 19.6 ps
   * - Power on the workload at TT (at most 276 mW)
     - 245.6 mW, tile 16.55 mW
     - 267.9 mW, tile 18.38 mW; energy 0.669 nJ a vector against 0.670
   * - Static IR drop, tile and top
     - 0.30%, 1.77%
     - tile 0.37% VDD, 0.36% VSS; top 1.89% VDD (at path SRAM 6), 1.63% VSS
   * - Latency, throughput, list-empty latency (bench)
     - 10 and 91 cycles, 366.7 M/s, 18.3 ns
     - 10 and 91 cycles, 400.2 M/s, 14.1 ns
   * - Mutants caught, all and control
     - tile 29 of 30, 20 of 20; top 29 of 30, 19 of 20
     - tile 29 of 30, 20 of 20; top 28 of 30, 19 of 20
   * - Coverage, lines and branches
     - 100%
     - 100% (tile 277 and 58, top 520 and 159)
   * - Synthesized cells; cell area (um2)
     - tile 25,028, 5,192.5; top 8,297, 2,246.8
     - tile 25,764, 5,232.1; top 8,276, 2,324.4

The top's mutant survivors are 6 (a constant bit in tile 0's slicer count, as in release 1.3), 8 and 109.
Survivor 109 is release 1.3's survivor 108 (``table_load`` on every beat), renumbered by the draw on the new
RTL, and ``make mutant-proofs`` proves it as before. Survivor 8 inverts bit 87 of the constant in
``west_first ? root : EMPTY_WORD`` in the dispatcher: a residual bit of slot 6 in the empty word that tile 0
receives as parents 1 to 3. Release 1.3's draw set mutant 8 aside by the checker's own rule. By reading the
RTL, every reader of an empty parent's residuals is gated by its occupancy (the slicer's ``occupied``, the
metric unit's ``child_occupied``, the sorter's ``pass``), the tile's output buffer writes ``EMPTY_WORD`` for
every survivor it does not keep, and the output clears the symbols of an empty path, so no port can see the
bit. That is reasoning only. The miter of the dispatcher and tile 0 with and without the mutant (``make
mutant-miter-top-8``, run record "First proofs of the mutant survivors") ran again on this RTL in the record
run's folder, at depth 8 on four cores: the base case passed and the induction step failed after 10 minutes
on a state that the miter does not exclude (the two copies' held list metrics differ,
``formal/front_miter.sv`` line 251), so sby ended UNKNOWN. No proof or test covers survivor 8, and it is
listed in the README.

The project's own checks
------------------------

Every figure is from this run's log.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Step
     - Result
   * - ``flat-timing``
     - func: setup +21.3 at SS (inside a tile), hold +7.9 at FF; top to tile +156.8 and +17.6, tile to
       tile +202.8 and +38.4, tile to top +166.0 and +12.7 (setup at SS, hold at FF). shift: setup +121.0 at
       SS, hold +7.9 at FF. The tiles' mean register arrival stands 8.9 ps after the top's at FF.
   * - ``clock-report``
     - the tiles' means spread over 8.6 ps at SS and 4.2 ps at FF, within -1.8 to +6.8 ps of the top's
       registers at SS
   * - ``models``
     - every port of both levels within 1.4 ps of the routed netlist, except the top's ``rst_n``, whose
       model reads 364 ps better at SS (a model arc holds no maximum delay); the shift files' reference
       registers are the functional files' at every corner
   * - ``views``
     - the hand-off SDCs of both levels in 12 sessions give the source's slack exactly
       (``check-sdc: 12 passed``)
   * - ``pins``, ``pins-plant``
     - 1,483 tile pins and 526 top pins equal to release 1.3's lists; the planted list fails
   * - ``spares``, ``spares-plant``
     - tile 432 cells, 1.10% of area, farthest cell 15.4 um from a full group; top 345 cells, 1.92%,
       34.8 um; the plants fail
   * - ``floorplan-tile``, ``floorplan-top``
     - tile 55.0% (plan 52%, 4 points allowed), register file region 15.1%, SLVT 9.3% placed; top channels
       10.8 um, outline 3.50:1, SLVT 7.0% placed
   * - ``cell-count``
     - tile 29,723 cells (181 hold cells), top 16,030 (1,955 hold cells); SLVT 10.0% and 8.4% of the routed
       cells
   * - ``regfile``
     - read paths setup +36.7 at SS, hold +11.5 at FF
   * - ``ir-split``
     - stacked at a tile 1.18% VDD and 1.05% VSS of the 3% allowance
   * - ``bench-top-resets``, ``bench-gates-resets``
     - 58 runs on the RTL and 27 on the routed netlist pass; the crossing's assertion checked 14,688 and
       4,132 takes, 625 and 144 with a core reset between the acknowledge toggle and the take, with no
       violation; list-empty latency 11.0 to 14.2 ns
   * - ``bench-top-bus-sweeps``
     - listed miss: all five sweeps fail once each (below)
   * - ``bench-assert-plant``, ``equiv-top-plant``
     - release 1.2's crossing, taken back into a copy of the RTL, fails both
   * - ``equiv-top``, ``equiv-top-eco``
     - the routed top and the rehearsal top proved equivalent to the RTL with ``scan_en`` at 0
   * - ``scan-shift-tile``, ``scan-shift-top``
     - every chain shifts: tile 4 chains of 1,933 and 1,934; top chains 32 and 33 of 872, 34 of 873
       (inverting), 35 on ``hclk`` of 783 (inverting)
   * - ``xcheck-tile``, ``xcheck-top``
     - control outputs known in every cycle, RTL and netlists, and STATUS reads known with list_emptied 0
       in core reset
   * - ``eco-*`` and plants
     - the rehearsal changes no instance and no layer below M1, the tile's views stay, and each plant fails
   * - ``mutant-proofs``
     - survivors 12 (tile) and 108 of release 1.3 (109 here) proved, each with its cover trace and its
       check that must fail
   * - ``scan-en-glitch``
     - a ``scan_en`` held for one edge fails the tile's scan shift and the top's bench in both simulators,
       as it must
   * - ``eco-test``
     - the ECO stage repairs every planted violation on the routed tile (380 cells added, 203 resized) and
       its route checks pass
   * - ``feed-points``
     - the top's sign-off supply points match its DEF

Listed miss
-----------

The locked top bench's list-empty model takes an event whose edge falls after ``hresetn`` goes low and
before the bus reset's first edge (H0) as due by the previous bus reset's release, and drops it at H0. At
833 ps the bus reset sweep puts the event of offset -4 0.45 ns before H0. The design carries it and sets
the bit 20 ns after H0, within the 24.2 ns bound and as the specification's section Empty lists allows for
an event late in a reset, so the bench's model fails it once in each of the five sweeps. The bench is
locked, so the row ``bench-top-bus-sweeps`` stays in signoff/pending and the step runs in ``make signoff``
and CI as a known miss.

Not checked
-----------

The working build that the grade was closed in was lost with the machine's build cache, so this run's
outputs were not compared with it. TT hold inside the tiles was read from sign-off only. Survivor 8 has no
proof. The bus reset sweeps were not run with a corrected model, since the bench is locked.

==============================
Butterfly-MLD design review
==============================

The plan was checked against concrete cases before the design work: area and pins against the floorplan,
budgets across boundaries and corners, the clock and power plans, and the design's own hazards. Each row below
is a fault that was shown with a failing case, together with the fix now in the specification and the test or
run that covers it. R1 to R8 were found in the plan. S1 to S4 were found in the revised threshold and reset
handling that fixed R1 and R2, before the RTL was written.

A serious fault gives wrong results or loses data without any sign at the ports. A minor one breaks a corner
of the design, or one of the legal settings of M. The plan was reviewed at M = 8, and M has since moved to 4,
so the rows that quote beat numbers describe the M = 8 case.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The set crossed to ``clk`` once per write, on a toggle. After ``rst_n`` alone the core's set went back to
       0xFFFF, but after an even number of writes its last-seen toggle matched the ``hclk`` side, so nothing
       was sent again. The core ran on reset values while the registers read back the programmed ones.
       ``hresetn`` alone gave the mirror case.
     - serious
     - The crossing runs all the time from a snapshot register that has no reset, so both sides agree within
       a few tens of cycles after any write or reset. After a core reset no vector starts before a set has
       arrived.
     - Top testbench, ``+test=core_reset`` and ``+test=bus_reset``: each reset alone in mid-traffic after an
       even and an odd number of commits, then every vector checked against the model with the set that it
       must use. ``+test=powerup`` offers traffic before ``rst_n`` is first released and holds ``hresetn``
       longer, and fails any vector that leaves before a set can cross.
   * - R2
     - A new set reached all tiles in the same cycle. The 24 or so vectors in flight used old thresholds at
       some levels and new ones at others, even within one level's merges, at a cycle that depends on the
       synchronizer. Neither the model nor a gate-level run could predict them.
     - serious
     - The set travels with the vectors. The first vector dispatched after a set arrives carries a mark, each
       tile loads the set when that vector reaches it, and the next mark waits until tile 7 has loaded the
       last. Every vector uses one set at every level.
     - Top testbench, ``+test=thresholds``: commits in mid-traffic, each output checked against the model run
       with the set that the specification gives that vector.
   * - R3
     - Traceback read the sixteen path SRAMs as soon as the last tile began to send a vector. Level 8's words
       are written only with its beats 1 and 3, since the SRAMs have no bit mask, so every path took its last
       symbol and pointer from the vector 64 slots earlier, or from power-up contents.
     - serious
     - The read starts in the cycle after tile 7's last path beat, when that beat's word has been written. A
       read never meets a write that waits in a path SRAM's buffer, because reads come at least M/2 cycles
       apart and a waiting write goes in the next cycle. The 7 cycles from tile 7's first beat to the first
       ``out`` beat include the wait.
     - Top testbench, ``+test=single`` (one vector through an idle pipeline after reset) and
       ``+test=workload`` (back-to-back vectors), checked path by path. An assertion in ``mld_pathmem``
       checks in every simulation that no read finds a write waiting.
   * - R4
     - ``hresetn`` passed a two-flop synchronizer and a register stage, so the slave stayed in reset for three
       ``hclk`` edges after the bus had left it. An address phase in that window completed OKAY and was lost,
       and AHB-Lite cannot refuse one.
     - serious
     - ``hresetn`` is used directly as the bus reset, deasserted on an ``hclk`` edge, through a buffer tree, and
       is timed like the other AHB-Lite inputs (1.25 ns).
     - Top testbench, ``+test=bus_reset`` (a write and a read in the first cycle after ``hresetn`` ends) and
       ``+test=both_resets`` (the same with ``rst_n`` held low).
   * - R5
     - The tile was sized as if a quarter of its cells were flip-flops. Its units hold about 8,000, a third,
       so 25,000 cells take about 4,500 um2, and a 52 x 145 um tile would run near 60% utilization instead of
       52%.
     - serious
     - The tile is planned near 56 x 157 um and the outline near 640 x 185 um. The tile is sized from its first
       synthesis and the outline derived again from it. From that synthesis the tile is 59.562 x 163.080 um
       and the outline 669.222 x 191.430 um, both now goals of the sign-off limits.
     - Run record "First synthesis of the tile and the top": cell area, flip-flops per unit and the core that
       52% gives. Sign-off's goals check holds each level's die area to its outline.
   * - R6
     - Four R context slots keep a row for a tile latency of 13 cycles at most. At a latency of 15, output beats
       2 and 3 of vector N carried the R row of vector N + 4 on ``east_r``.
     - minor
     - The R context holds ceil((L + M/2 - 1) / (M/2)) rows, set in the package from the tile latency L. At
       M = 4 (L = 10) that is six rows, five row slots and the ``east_r`` register.
     - Tile testbench, ``+test=workload``: back-to-back vectors with ``east_r`` checked on every output beat.
   * - R7
     - At M = 12 a level's twelve 8-bit path entries (96 bits) do not fit in two 28-bit words at one address.
       At M = 4 the R stream's three beats a row allow one vector every three cycles, not two.
     - minor
     - At M = 12 each level takes two addresses in each of its SRAMs and the slot is the sequence number
       mod 32. The M = 4 rate is stated as one vector every three cycles (366.7 M vectors/s).
     - M = 4 is now the setting that is built and run. The model and the testbenches take M from the package,
       but the top testbench keeps M = 4's latency limit and list-empty bound (specification, section Other
       values of M), and the top testbench's sustained workload (``+test=workload``) measures the rate, 366.7 vectors a
       microsecond. At M = 12 the top's RTL runs the top testbench's twelve design runs on the model's M = 12
       cases (``make bench-top-m12``), which check every output vector and so the two addresses of each path
       SRAM and the three-entry words; ``make bench-top-m12-plant`` sees them fail on a write address that
       drops the slot's low bit and on staging that leaves entries unclocked. At M = 8 both levels have only
       been synthesized (run record "Trial sizes of M at the tile and the top"), and no simulation covers it.
   * - R8
     - The top's ``hclk`` chain (about 300 flip-flops) cannot come within 10% of a mean that includes the top's
       ``clk`` chains (about 600 each), and no chain may mix clocks.
     - minor
     - The 10% rule applies to the chains of one clock at one level.
     - The chain check in the placement check script (``scripts/check_floorplan.py``), and the scan shift
       simulation of every chain (``make scan-shift-tile``, ``make scan-shift-top``).
   * - S1
     - A set committed while the block was idle waited behind a default set that had arrived earlier, because
       a new set was taken only after tile 7 had loaded the last one. The first 40 and more vectors after
       traffic started ran on the defaults.
     - serious
     - Each newly arrived set replaces the one waiting until a vector is marked. Arrivals are held back only
       from that dispatch until tile 7 has loaded the set.
     - Top testbench, ``+test=idle_config``.
   * - S2
     - One ``cfg_`` register per tile cannot serve two vectors that overlap in the tile. With the margin applied
       at the output, vector A's margin came from the register after vector B's first pair had loaded B's set.
     - serious
     - Threshold and margin are both applied where each pair is ordered, with the margin limit kept as a
       running minimum, so one register loaded with the marked vector's first pair serves both vectors.
     - Tile testbench, ``+test=marks``, and top testbench, ``+test=thresholds``.
   * - S3
     - A core reset in mid-traffic, with a source that carries on where it was, leaves R and z misaligned, and
       an R source stopped inside a row shifts every later row by one or two beats. The streams carry no
       marker to recover from.
     - serious
     - The specification requires both sources to restart after a core reset. The first R beat accepted is
       beat 0 of row 0 and the first z is vector 0.
     - Top testbench, ``+test=core_reset``.
   * - S4
     - The continuous crossing copied the LEVEL registers as they stood, so a snapshot taken while software
       was writing them could carry some levels old and some new.
     - serious
     - A COMMIT write copies all eight LEVEL registers into a committed set in one ``hclk`` cycle, and the
       crossing takes only that set. ``hresetn`` sets it to the defaults.
     - Top testbench, ``+test=thresholds``, which also checks that LEVEL writes without a commit change nothing.

Faults found during implementation
==================================

These were found after the RTL freeze, in the implementation and its records rather than in the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - I1
     - The choice of M added the M = 8 top (13,337 cells) to the tiles of every M. At M = 4 the top has about
       8,200 cells of its own, so the totals that decided M were wrong.
     - minor
     - The top is synthesized at each M on a black-box tile, and the specification's table takes each M's own
       top. M = 4 stays nearest the plan (208,442 cells against 214,000), and the planned sizes are about
       25,000 cells a tile and 8,200 in the top.
     - Run record "Trial sizes of M at the tile and the top", ``make synth-top-trial-m8`` and ``-m12``.
   * - I2
     - The top's layout constraints give every path from ``scan_en`` two core cycles, but nothing checked that
       ``scan_en`` is held that long. A one-cycle pulse would go unseen in every simulation.
     - minor
     - The specification requires ``scan_en`` to hold each value for two rising edges of ``clk`` and
       ``hclk``.
     - The scan_en hold check in the scan shift simulation of both levels and in the top testbench, seen to
       fail by ``make scan-en-glitch``.
   * - I3
     - The SDCs chose between the layout's merged mode and the functional mode by the sign-off command's own
       variable, and sourced the sign-off installation for their port budgets, so the constraints handed to
       the chip could not be read without it.
     - minor
     - The merged mode has a name of its own, set by the flow. The hand-off SDCs are written by the timer on
       the routed levels, one for each mode and corner, with every value resolved.
     - ``make check-sdc``: each hand-off SDC read with the sign-off installation hidden, every port timed
       within 0.01 ps of the project's SDC.
   * - I4
     - The timing models kept the router's joint-switching delay on gates whose inputs share a signal, and
       were up to 17.6 ps pessimistic at the top's ``ahb_hrdata`` and 14.3 ps at the tile's ``west_r``.
     - minor
     - The abstracts time those gates input by input, as sign-off's timer does.
     - ``make check-model``, both modes at SS, TT and FF (run record "Third comparison of the hand-off models").
   * - I5
     - Timing repair can remove a port's buffer, and buffers or clock gates may move after the ``scan_en``
       tree is built. On the top laid out on the new tile views, ``z_valid`` reached logic directly and one
       ``scan_en`` leaf net ran 348 um with a 614 ps slew at a clock gate's SE pin.
     - minor
     - The ECO stage after detailed route repairs slew, load and fan-out on the violating nets alone and puts
       a buffer back at every port that lost one.
     - The ECO stage's own timing on both levels, ``make eco-test-tile``, and sign-off's electrical check.
   * - I6
     - Every tile input had a hold budget of zero from the mean clock arrival, although each is driven by a
       register of the neighbouring tile or of the top. With 5% derates on the tile's tree, about 2,800 input
       registers started 30 to 50 ps short at FF, and release 1.0 padded them with about 1,250 delay cells in
       every tile. Flat timing showed those paths 54 ps past hold.
     - minor
     - ``west_*``, ``cfg_*`` and ``rst_n`` get a 20 ps minimum in both modes, derived from the fastest clock to
       output of a neighbouring tile at FF less the spread of the tiles' clock pins (specification, "Hold budget
       of the tile inputs"). ``scan_in`` and ``scan_en`` stay at zero.
     - Flat timing at FF in both modes, the top's sign-off through the tile models, and ``make budget-plant``,
       in which a 60 ps budget fails flat timing (run record "Hold budget of the tile inputs").
   * - I7
     - The tile's clock tree took about 300 ps from its ``clk`` pin at SS. It was built from RVT buffers, its
       pin stood at the west end of the north edge, and its 39 clock gates arrived between 142 and 273 ps, so
       every register paid 5% of OCV on a deep tree and the gated branches were padded to the latest one.
     - minor
     - SLVT buffers, ``clk`` near the middle of the north edge, each clock gate at the centre of its
       registers before the tree, and a 15 ps skew bound (specification, "Clock trees").
     - ``make clock-report`` and flat timing (run record "Planned clock tree of the tile").
   * - I8
     - The scan chains were stitched by location alone, so two thirds of the tile's shift paths ran from one
       clock gate's branch to another's. 2,377 of the tile's 3,736 hold cells and about 700 of the top's sat on
       them.
     - minor
     - A chain takes one gate's registers at a time, by location within the gate.
     - ``make scan-shift-tile`` and ``make scan-shift-top`` on the routed netlists, and ``make cell-count``.
   * - I9
     - Hold repair left cells that a later, shared cell had made redundant, most of them 15 to 35 ps past the
       margin. The top's path SRAMs, with 50 ps of input hold, took about 320 delay cells on the write buffer's
       outputs.
     - minor
     - Redundant hold cells are removed at global route where the path still meets the margin without them, and
       the path SRAMs are clocked one buffer ahead of their write buffer.
     - ``make cell-count``, and hold at FF in both levels' sign-off and flat timing.
   * - I10
     - Spare cells put in at the first placement stood as fixed obstacles through timing-driven placement and
       moved the tile's registers. Its tree grew from 453 to 600 and 655 clock cells and its hold cells from
       230 to 1,022, and its own cell area came out 37 um2 over the release's.
     - minor
     - Spares go into the free space of the placed level, just before the tree at the top and after it in
       the tile, so that no register moves.
     - ``make cell-count`` and the tile's sign-off: 453 clock cells and 230 hold cells, as in release 1.1.
   * - I11
     - The tile's 48 spare flops as sinks of its tree drew 0.25 mW at TT (16.80 mW) with 20 more clock
       buffers. Joined after the tree to the leaf of their nearest ungated register, up to 32 um away, they gave
       22 clock pins a slew of up to 66 ps against sign-off's 60 ps.
     - minor
     - The tile's spare flops have every input tied, clock included, and stay off the chains. A later change
       that takes one joins its clock to the nearest leaf in metal. The top's spare flops stay on its tree.
     - The tile's sign-off (clocks and power) and ``make spare-report``.
   * - I12
     - The spare groups of the top's east block fell inside the output unit's region, which the placer keeps
       for its members, and three of them were pushed to one spot at the east end of the spine, leaving the
       output block 48 um from a group.
     - minor
     - A group whose centre lies in a unit's region joins that region.
     - ``make spare-report`` on the top: every cell within 33.6 um of a full group.
   * - I13
     - Groups were numbered in the order they were made, and the groups added for far logic came in a
       different order once the top was laid out again. A patch cell named by number then stood in the
       south-west corner, 600 um from its loads, with a slew of 1.3 ns.
     - minor
     - Groups are named by their grid square, and an added group by its square and a letter.
     - The metal-only stage's extracted timing and its route checks.
   * - I14
     - The metal-only change of STATUS first joined the far ends of the AHB-Lite block with bare wires, and the
       ``write_q`` output, the flag's output and the read term reached slews of 348 to 378 ps against 320 ps.
     - minor
     - Spare buffers in the groups along the spine act as repeaters on those nets.
     - The metal-only stage's extracted timing, and the electrical check of the changed top's sign-off.
   * - I15
     - The change adds a crossing from ``clk`` to ``hclk`` on two spare flops, which the base constraints do
       not name, so the timer would take it as a path between related clocks.
     - minor
     - The constraint of the new crossing stands beside the change, in the same form as the existing ones, and
       the changed top's layout stage, sign-off and flat timing read it after the base SDC.
     - The changed top's sign-off (crossings, constrained, exceptions) and flat timing.
   * - I16
     - STATUS.list_emptied as first asked for read path 0's metric, taking path 0 as the best of the list. The
       paths leave in state order and are sorted only within a state: in the workload case about half the
       vectors leave with path 0 empty while other paths survive, so the bit would have been set with no list
       empty.
     - serious
     - ``mld_out`` tests both metrics of each beat and keeps whether the earlier beats were empty; the event is
       the last beat of a vector whose beats were all empty.
     - The model test of every path (``test_list_empty_needs_every_path``), the top bench's list_emptied
       test and its workload, where the bit must stay 0, and the changed top's equivalence proof.
   * - I17
     - A top grid square with free room but almost no logic still got a spare group, far from every
       register. Its flop, a sink of the tree, hung on a long leaf and had a clock slew of 68 ps against
       60 ps.
     - minor
     - A square holds a group only if it also holds 20 cells of logic or more; logic left farther than the
       reach gets an added group by it.
     - The top's sign-off (clocks) and ``make spare-report`` (every logic cell within 40 um of a group).
   * - I18
     - The scan tracer took the tile's 48 spare flops, which are off every chain, as scan flops left out of
       the chains and failed, and so did the scan-enable check that runs it.
     - minor
     - A flop off every chain passes only as an unused spare, with every input, clock included, driven by a
       tie cell. A spare flop planted on ``clk`` fails the tracer.
     - ``make scan-shift-tile`` and ``make scan-en-glitch``.
   * - I19
     - The tile's ECO test cut the period by a fixed 19 ps. With the spares the routed tile kept +21.4 ps of
       setup by the flow's timing, so the cut planted no setup miss and the test failed as if the stage had
       found nothing to repair.
     - minor
     - The plant moves the period and the hold uncertainty by the routed tile's own worst slack plus a miss
       of 5 ps and 2 ps.
     - ``make eco-test-tile`` (43 setup and 11 hold misses planted and repaired), and with a miss of -25 ps
       the test fails: run record "First ECO stage after detailed route", section Plant that follows the
       slack.
   * - I20
     - The clock report took the tile's unclocked spare flops as registers that no clock reaches and failed.
     - minor
     - A flop without a clock arrival passes only as an unused spare whose clock pin a tie cell drives; the
       report counts them.
     - ``make clock-report`` in the release run (48 spare flops left out of the tile's figures).
   * - I21
     - STATUS.list_emptied of release 1.2 took ``transfer_start && empty_snapshot_q`` straight from a ``clk``
       flop that the core reset cleared. The reset could clear it at a ``clk`` edge just before the ``hclk``
       edge at which a transfer start took it, so the bus flag could go metastable, and sign-off's crossing
       check passed the path because it is constrained as the handshake's data path. Failing case: a core
       reset in the cycles between a capture that carries an event and the transfer start that takes it.
     - serious
     - The event crosses as a toggle flag with no reset, which changes only at a capture. The ``hclk`` side
       keeps a copy, taken at every transfer start, and reports a flag that differs from it, so a transfer
       that a reset started without a capture reports nothing.
     - The top bench's reset sweep, whose assertion that the flag holds still from the acknowledge toggle
       until the edge that takes it fails on release 1.2's RTL and gates, and the equivalence proof of the
       top that ships.
   * - I22
     - In release 1.2 the ``clk`` side's flags had no value until the core reset acted, so a bus reset that
       ended first could let a transfer take a random flag and set the bit with no event.
     - serious
     - The first transfer after a bus reset only takes the copy of the event flag, and a copy-valid flag that
       the bus reset clears keeps it from reporting. The core reset stops every capture from E3 on, inside
       the bus reset's minimum length.
     - The top bench's power-up test from each start value of the flags, with ``hresetn`` ending before,
       with and after ``rst_n``, and the four-state reset check of the top that ships.
   * - I23
     - The review of the planned fix, from the requirements, the section Empty lists and the planned patch
       alone, found that a bus reset of one or two ``hclk`` edges lets the first transfer after it take the
       event flag while a capture answering the request's return to 0 still changes it, so the copy could
       take a moving flag.
     - minor
     - None in the design: the specification already asks for a bus reset of at least four ``hclk`` cycles,
       which lets the core's last capture pass the synchronizer first. The section now gives that reason
       beside the others.
     - The top bench's resets at their minimum length, with the flag assertion active.
   * - I24
     - The same review found that the event flag and its copy, which have no reset, stay unknown for ever in
       a four-state simulation, so STATUS bit 1 reads X after the first transfer that compares them.
     - minor
     - The testbenches give both flops a random value at time zero, as power-up does, and the section says
       so. The four-state reset check reads STATUS while ``rst_n`` is still low, where the copy-valid flag
       masks them.
     - The four-state runs of the top bench and the four-state reset check of the top that ships.
   * - I25
     - The same review found wording that claimed too much: captures do not stop at E3 but can still come at
       E3 itself, a transfer that a core reset starts can report that capture, and a clear can hide an event
       that sets the bit between software's read and the clear.
     - minor
     - The section says when captures stop, that every transfer reports exactly the captures since the last
       take, and that a driver that must see every event reads the bit again after a clear.
     - The top bench's core-reset sweep over every cycle of a transfer, with an event pending.
   * - I26
     - The same review asked whether two captures with events could fall between two takes and cancel as
       toggles, for an event captured at E3 followed by one just after the core's wait.
     - minor
     - None in the design: every capture answers one transfer, and after a core reset no vector leaves
       before F4 and the pipeline's latency, so the first capture after the wait carries no event. The
       section states it.
     - The top bench's core-reset sweep, where each pending event is seen exactly once.
   * - I27
     - The same review recounted the latency with four beats to a vector and found the bound 2 ns short.
     - none
     - A vector leaves as M/2 beats, two at M = 4, as the section now says next to the count, so the bound
       of 8 ``hclk`` + 5 ``clk`` periods stands.
     - The top bench's measured latency of every isolated event against the bound.
   * - I28
     - The fix drops an event whose edge comes just before or in the first nanoseconds of a bus reset,
       which release 1.2 carried across it: the core captures it in answer to the request's return to 0,
       and the first transfer after the reset only takes the copy. The bus reset sweep found it in 2 of 48
       resets under release 1.2's rule.
     - minor
     - None in the design, since a bus reset clears the bit anyway. The section Empty lists allows the loss
       for an event before H0 + 5 ns, and every later event in the reset still sets the bit.
     - The top bench's bus reset sweep, whose model follows that rule.
   * - I29
     - The top's shift-mode constraints gave ``rst_n`` a maximum input delay of 227.25 ps, a quarter of the
       1.1 GHz grade's period written by hand, where the functional file reads the period setting (208.25 ps
       at 833 ps). The hand-off shift SDCs of releases 2.0 and 2.1 carry the old value.
     - minor
     - The shift file reads the setting. A search of the constraints, flow, scripts, tool files and
       sign-off settings found no other value derived from a period by hand.
     - ``make check-periods`` (both modes at the grade's and at a probe period, and the search), which
       fails on release 2.1's file and on the grade's quarter written by hand, and the same check of the
       top's hand-off SDCs in ``make views``.
   * - I30
     - The top's flow kept the first stages of its three synchronizers off the scan chains by name, so the
       top was not full scan, and both the swap's check and the chain checks skipped them. No document
       listed them.
     - serious
     - Every flop is swapped. A first stage stands just ahead of its second stage, whose scan input joins
       its own data input's net. The chain checks count every flop and latch, and fail on any off the
       chains but the tile's tied spares, or on a chain that ends on a first stage.
     - The top's floorplan and chain check and its scan shift in CI, and ``make scan-chains-plant``, where
       each first stage turned back into release 2.1's plain flop must fail the trace.
   * - I31
     - In the layout with the synchronizers on the chains, the advance of the path SRAMs' clock joined four
       SRAM clock pins to a tree net that also clocked three write buffer gates. Its far sinks came 55 to
       75 ps after its driver, and SRAM 8's write buffer registers 49.9 ps after the mean of the port
       registers, over the bound of 41.65 ps.
     - serious
     - The advanced SRAMs hang on a buffer of their own on the input of that net's driver, below the macro
       row (Clock trees).
     - Sign-off's clocks check of the routed top.
   * - I32
     - The documents said that STATUS.commit_pending stays set through a core reset and that list_emptied
       reads 0 after every reset, kept figures of the eight-cycle wait (F3 + 7, 20.0 ns), and left the
       integrator to guess several cycle counts. A core reset can clear commit_pending: the acknowledge
       that it returns to 0 ends the transfer that carries the latest COMMIT's set.
     - minor
     - None in the design: the next transfer carries the same set, and no vector starts after the reset
       before the core captures it, so the 160-cycle rule holds. The specification, the interface and the
       integration notes state the behaviour and the figures once.
     - The top bench's core reset runs, which check every vector against the sets that it may use.
   * - I33
     - The tree builder balances a tile by the latest register of its timing view. Release 2.2's tree put
       the tiles' mean register arrivals 0.9 to 19.0 ps before the top's registers at SS and 11.0 to 27.5 ps
       at FF. Flat timing counts the port budgets from the mean over every register, the tiles' included,
       and missed hold at FF by 9.8 ps on west inputs into the z SRAM, which the top's own sign-off, counting
       from the top's registers, passed.
     - serious
     - After the tree, the layout gives each tile that comes early the chain of SLVT buffers that brings
       its registers nearest to a target after the top's registers' mean at SS. The tiles' own trees stay
       relatively faster at FF, so the west inputs keep 4 ps more hold than their budgets in layout,
       and hold cells go one size down where their path keeps 10 ps (run record "The tiles
       against the top's registers").
     - Flat timing in both modes at SS and FF, a step of ``make signoff``, and ``make clock-report``'s
       table of the tiles' means against the top's registers.

1.2 GHz grade
=============

Before any RTL change for the 1.2 GHz grade, a fresh review took only the requirements, the plan's section
on the grade and the specification's section 1.2 GHz grade, and worked through the budgets across the tile
boundary and the corners, the west inputs into the R SRAMs, the crossings at 833 ps, and power and drop at
the higher rate. G1 to G14 are its findings, with the fix taken and what covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The section argued that the tile budgets hold because 350 + 500 ps claim more than the 806 ps stage,
       and Port budgets that they claim less than 882 ps. The right test is that each outside budget covers
       the other end's inside share plus channel and clock spread x: 500 >= 456 + x and 350 >= 306 + x,
       so x <= 44 ps. At 909 ps this gave x <= -32 ps, so there only the flat run showed the joined paths.
     - minor
     - The section states the test, with x split into clock spread, channel and the variation on the two
       tiles' own trees, and Port budgets says that the 1.1 GHz budgets rested on flat timing.
     - Flat timing of the top (``make flat-timing``), whose tile-to-tile group gives the joined paths'
       slack at SS and FF.
   * - G2
     - The hold budget was measured again for tile-to-tile inputs only. The top's own registers drive
       ``cfg_*``, ``rst_n`` and tile 0's ``west_*``, and at 909 ps ``west_r`` reached tile 0 only 3.2 ps
       after the 20 ps minimum. A faster top with a tighter tree could arrive earlier.
     - minor
     - None in the budget. The top's sign-off times these inputs through the tile models and pads where a
       driver comes earlier than the model needs, and flat timing checks both sides.
     - The top's sign-off (slack at FF) and the flat run's top-to-tile hold group.
   * - G3
     - "446 ps inside" on the west inputs overstated their room while the R SRAMs are clocked about 60 ps
       before the mean arrival that the input budget counts from. The padding rule was cited to a section
       that does not state it, and the SRAM's 50 ps setup and hold come from an abstract view.
     - minor
     - The section states the rule: hold repair reads the port budgets only once wires have values, so
       padding is sized against the mean arrival that sign-off uses, and the SRAM figures are marked as
       estimates of the kit's views.
     - The top's sign-off slack at SS and FF, and the run record of the hold reference of the west inputs.
   * - G4
     - The plan gives the west inputs 473 ps in place of 549, the period less the budget. The section gives
       446 and 522, which also take off the uncertainty.
     - none
     - The section gives both forms.
     - None needed.
   * - G5
     - The list-empty bound of 8 ``hclk`` + 5 ``clk`` periods counts from edges at the synchronizer inputs.
       The request and acknowledge paths may take up to one core period each under their bound, which adds
       up to 1.67 ns. The same holds for the reset figures and for the 1.1 GHz grade.
     - minor
     - The section gives the bound as 24.2 ns plus the two paths' delays, each within 833 ps and measured in
       the routed top, and the same for the reset figures.
     - The top bench's list-empty latency on the RTL (edges at the synchronizers) and the measured crossing
       delays of the top's sign-off.
   * - G6
     - After a core reset the capture waited eight cycles, so that a transfer started on an acknowledge
       toggled just before the reset shows in the synchronized request first. That request arrives at most
       4 ``hclk`` + 3 ``clk`` periods after the toggle, 12.50 ns at 833 ps, plus the two crossing paths.
       Seven cycles of reset at the crossing and the wait gave 15 x 0.833 = 12.50 ns, so a snapshot that is
       changing could be copied. At 909 ps it was 13.6 against 12.7 ns.
     - serious
     - The capture waits eleven cycles after a core reset, 18 x 0.833 = 15.0 ns against 12.5 ns and both
       paths at their 833 ps bound (14.2 ns). No port changes its cycle behaviour: the first set after a
       reset arrives three cycles later, in a case that Latency and rate already counts as contention.
     - The top bench's core-reset runs, the reset sweeps and the reset race case, which meets the race at the
       last ``hclk`` edge that sees the toggle, with and without both paths at their bound, and once more
       with the acknowledge, request and reset synchronizers each resolving one edge late, so that the
       crossing sees seven cycles of reset. That last reset fails on the eight-cycle wait at both pinned
       phases, where the first capture after the wait copies a snapshot loaded 0.83 ns before, and the RTL
       passes it with the request three cycles before the wait ends (run record "Core reset race cases,
       first runs", section Late synchronizer edges), and ``bench-g6-plant`` checks that it does. The
       crossing alone, over 40,000 reset placements at every allowance, fails on the eight-cycle wait only
       with all of them at once, and the RTL keeps 3.3 ns there (``make crossing-reset-sweep``).
   * - G7
     - The synchronizers' resolution time drops by 76 ps at SS. With a time constant near 20 ps the mean
       time between failures falls about 45 times, and the section stated no figure.
     - minor
     - The section states the change. The kit gives no metastability data, so no absolute figure is given.
     - Not covered by a run, listed as open.
   * - G8
     - 2,500 ps is 3.0012 core periods, so the ``hclk`` edge moves only 1 ps against ``clk`` in each ``hclk``
       cycle, and one reset sweep sees one phase.
     - minor
     - The project's reset runs repeat the core and bus reset sweeps from four more seeds, each with its own
       ``hclk`` phase.
     - ``make bench-top-resets`` in ``make signoff`` and CI.
   * - G9
     - Half of 833 ps is 416.5 ps. A bench that rounds each phase to 1 ps would run at 834 ps, 399.7 M
       vectors a second, below the 400 M target.
     - none
     - None needed: the bench splits the period into 416 and 417 ps, and its measured rate is 400.2 M.
     - Sign-off's bench run on the workload (FIGURE vectors_per_us).
   * - G10
     - Static drop scales with the current: 1.77% of release 1.3 at 276 mW becomes 1.99% against the top's
       2% limit, with no room for hot spots.
     - minor
     - The top's grid stays as release 1.3's, since its pins are what the chip sees. Power is spent only
       where timing needs it, and the drop is judged by sign-off at the grade's workload power.
     - The top's sign-off (ir) and ``make ir-split``.
   * - G11
     - The 8 mW left between 268 mW of scaled dynamic power and the 276 mW bound must also pay for the faster
       cells, the tighter clock tree and the hold cells, and the leakage at TT was not measured.
     - minor
     - None in the design. The power is measured on the workload.
     - The top's sign-off (power).
   * - G12
     - Sizing, Vt swaps, hold cells and a tighter tree all go into an outline fixed at release 1.3's size,
       and the section gave neither the utilization nor the SLVT share that they leave.
     - minor
     - The section gives both, from the grade's layout.
     - ``make check-floorplan-tile`` and ``make cell-count``.
   * - G13
     - If the tile's views already carried the 5% derate, the top's derate on the tile arcs would count it
       twice, about 12 ps at SS on the clock-to-output of ``east_surv``.
     - minor
     - None: the views are written without the derate, and the top applies it once. The flat run times the
       tiles' own netlists and is the final word.
     - Flat timing of the top.
   * - G14
     - Wording: the room at 909 ps was 0.4 ps, not 20.4 ps, and "401.2 ps needed" is a time, not an arrival.
       The scan ports' quarter-period budget in ``func`` was missing from the table.
     - none
     - Corrected in the section.
     - None needed.

Top bench of release 2.1
========================

Release 2.1 mends the top bench's list-empty model for an event whose edge falls after ``hresetn`` is
driven low and before H0, and adds directed reset runs. A fresh review, apart from the change, read the
bench's diff against release 2.0 and the new runs, tried bad copies of the RTL and the bench against them,
and looked for any check that became weaker. B1 to B7 are its findings on the model's mend, and B8 to B14
those on the core reset race cases.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - The first window run cleared the bit 37.5 ns after the release. The model lets a read of 1 stand at
       any time after an event's latest until a clear or a bus reset, so a held event that set the bit up
       to 13 ns past its 24.2 ns bound passed, and a crossing whose first report after a bus reset came
       0.8 ns past the bound passed every run.
     - serious
     - The window run reads 7 times from the release and then clears, so the clear takes effect at the
       first ``hclk`` edge past the bound (25.0 ns), and the run fails if the clear comes earlier. The
       model's allowance itself stands, since tightening it moves the checks of every existing run.
     - The window runs of the bus reset step. A crossing 7 or 10 ``hclk`` cycles late fails all five
       (run record "The list-empty model's window before H0").
   * - B2
     - The bus reset sweeps place every event between about 13 ns before H0 and just after it, so the rule
       that an event after H0 + 5 ns must set the bit within the bound after the release never applied.
       It stood so at release 2.0.
     - serious
     - The window and carry runs place the bus reset from 22 ``clk`` cycles before each event's vector to 7
       after, which puts events up to 7.9 ns past H0 + 5 ns. The carry run reads STATUS 40 times from the
       release with no clear.
     - The carry runs. A crossing 6 ``hclk`` cycles late fails all five, on an event just after the
       release.
   * - B3
     - The model does not check that the first read after a bus reset returns 0 while events are held, and
       the mend holds window events too. A crossing whose copy-valid flag survives a bus reset passes the
       sweeps and the new runs. It stood so at release 2.0.
     - minor
     - None in this release, since the check would move existing runs. The README lists it.
     - Only the ``list_emptied`` and ``reset_access`` runs fail on that crossing.
   * - B4
     - The first plant target did not depend on the mend: its failing line came from the clear check, which
       the old model raises as well.
     - minor
     - ``make bench-window-plant`` first requires, in the window runs on the RTL, a held event carried to
       the bit before the clear, which the old model fails, and then the planted run's late set after a
       clear past the bound.
     - ``make bench-window-plant``, and its checker seen to fail on four bad logs.
   * - B5
     - Window events were counted and printed at the first beat, before a later beat of the vector could
       withdraw them, so the plant's checker could take a withdrawn event as held.
     - minor
     - The branch counts and prints an event once its vector has kept it.
     - The window runs. No event was withdrawn in them.
   * - B6
     - Wording: the window run's comment gave the clear 12 cycles after the reset where it came 15, and the
       plant's checker did not compute the bound it reported.
     - none
     - The run checks the clear's time itself, and the checker compares it with the release plus
       8 ``hclk`` + 5 ``clk`` periods.
     - ``make bench-window-plant``.
   * - B7
     - After a core reset the model caps an event's latest at the fall of ``rst_n`` plus 4 ``hclk`` +
       5 ``clk`` periods, earlier than Empty lists allows for an event captured at E3 (F3 plus 11 ``clk`` +
       4 ``hclk``). The model is stricter than the specification there, so it could fail a correct design
       but not pass a faulty one. It stood so at release 2.0. Read, not run.
     - minor
     - None in this release. The README lists it.
     - None.
   * - B8
     - ``reset_race`` modelled none of the late resolutions that Core reset allows and that make row G6 a
       fault, so it passed on the eight-cycle wait: the request showed 7 and 5 cycles early. With the reset
       synchronizer one edge late at the fall (7 cycles at the crossing), the acknowledge synchronizer one
       ``hclk`` edge late and the request synchronizer one ``clk`` edge late, the eight-cycle wait copies a
       snapshot 0.83 ns after its load.
     - serious
     - The probes can add one late edge to each synchronizer, inside the top, so that ``rst_n`` still meets
       its minimum. ``reset_race`` makes a third reset with all three, and ``bench-g6-plant`` runs it on the
       eight-cycle wait.
     - ``reset_race`` at both phases, ``make bench-g6-plant`` and ``make crossing-reset-sweep``.
   * - B9
     - The snapshot probe followed ``transfer_start``, not the snapshot register, so a snapshot clocked at
       every ``hclk`` edge passed every run.
     - serious
     - The probe asserts that the snapshot changes only at an ``hclk`` edge that started a transfer.
     - Every probed run. The snapshot clocked at every edge fails all four race runs at 3.0 ns.
   * - B10
     - The probe's bound was one core period, where the specification promises two ``clk`` cycles between
       the load and the capture. A crossing with one request synchronizer flop passed it (0.834 ns).
     - minor
     - The bound is two core periods less 0.5 ps. The closest capture in every run is 1.667 ns.
     - Every probed run. The one-flop crossing fails ``thresholds`` and ``workload``.
   * - B11
     - Nothing pinned the capture's wait at eleven cycles: waits of 4, 9, 10, 13, 14 and 15 cycles passed
       the race runs, the last within 0.15 ns of the cut-short bound.
     - minor
     - ``cut_short``, where a request is already waiting, requires the first capture after the reset at
       exactly F3 + 11.
     - ``cut_short``. The ten- and thirteen-cycle waits fail it.
   * - B12
     - Wording: the margin of ``reset_race`` was measured to the first capture, not to the end of the wait,
       so waits of 9 and 10 cycles reported the same margin.
     - minor
     - The margin is measured to F3 + 11, and a request after that fails.
     - ``reset_race`` (``FIGURE reset_race_margin_ns``).
   * - B13
     - When the E3 event was lost, ``cut_short`` timed a later vector's event against the bound (93.5 ns
       after F3). It still failed, so nothing passed that should not.
     - minor
     - ``cut_short`` fails as not set by the bound once the read one ``hclk`` period past it returns 0.
     - ``cut_short``. A crossing that undoes the E3 event fails it at 21.663 ns.
   * - B14
     - Checked and found sound: the path forces act only on the synchronizer inputs and only in a case that
       asks for them; each case fails when it cannot place its meeting; the new plusarg's default keeps every
       existing run's phase; and the 58 earlier reset runs give the same logs but for the probe's summary.
     - none
     - None needed.
     - ``make bench-top-resets``.

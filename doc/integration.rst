=================================
Butterfly-MLD integration notes
=================================

``mld_top`` is a hard macro of 669.222 x 191.430 um on ASAP7. It holds the eight tiles, the 24 SRAMs and the
top's own logic, routed on M2 to M7, with its supply grid on M8 and M9. The chip places it as one block, joins
its supply straps from above, delivers ``clk`` and ``hclk`` to two north-edge pins, and connects the west
streams to channel estimation, the east stream to the LLR generator and the AHB-Lite slave to the bus. This
note gives what the chip needs for that. The function is in the specification and the ports and registers in
the interface description.

Views
=====

``make views`` builds the hand-off views of both levels from the routed databases into ``build/views``, with a
SHA-256 manifest (``MANIFEST.sha256``). The views are built, never committed. The release record names the
commit and the ``make signoff`` run that made them, with the manifest of that run. ``make check-views`` holds
each level's LEF to its routed DEF and to its Liberty views (the same pins and directions, an arc on every port
except those listed below, and a clock to output that shrinks from SS to TT to FF). ``make check-sdc`` reads
each hand-off SDC without the sign-off installation and times every port within 0.01 ps of the project's own
constraints.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``mld_top/final.gds``
     - Layout of the top with the tiles' layout merged in. The SRAMs stand as empty cells of the kit's
       abstract names (``fakeram_256x64``, ``fakeram_256x128``, ``fakeram7_64x28``), since the kit has no
       layout for them. The chip's GDS merge must supply them.
   * - ``mld_top/mld_top.lef``
     - Abstract: pins, M9 supply straps, and obstructions over the whole outline on M1 to M9.
   * - ``mld_top/mld_top_{ss,tt,ff}.lib``
     - Timing model of the top at each corner, each written in a session with that corner alone.
   * - ``mld_top/final.v``, ``final.spef``
     - Routed netlist and its parasitics, the tiles as instances of ``mld_tile``.
   * - ``mld_top/mld_top_{func,shift}_{ss,tt,ff}.sdc``
     - The top's constraints for each mode and corner, with every value resolved (see Constraints).
   * - ``mld_tile/...``
     - The same for the tile (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC by mode and corner), for
       flat timing of the whole block.

The corners are SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C). Setup is signed off at SS and hold
at FF, with extracted parasitics and 5% OCV. The models were written with that OCV on. Their setup and hold
checks then hold the variation of the clock insertion and the paths inside, while their delay arcs are
underated, so the chip derates the model's cell as it derates its own cells (5%, early and late). Timed that
way, every port of both models comes within 1.3 ps of the routed level, in the functional and the shift mode at
SS, TT and FF (``make check-model``). The SRAMs' views are typical-only, so they carry 10% derates of their own
inside the model, and every figure that involves an SRAM is an estimate.

The model leaves out the top SDC's exceptions that use ``-through`` (the ``scan_en`` paths between the two
clocks), so it checks ``scan_en`` against both clocks, which is tighter than the block itself. It cannot hold
the maximum delay of ``rst_n`` either, which counts without clock latency, and reads that port 403 ps better
than it is at SS. The chip must therefore constrain ``rst_n`` as the resets below say, and not take
its timing from the model.

Constraints
===========

Each level comes with one SDC for each mode and corner, such as ``mld_top_func_ss.sdc``. The timer writes them
from the project's constraints on the routed netlist and its SPEF, so they hold no script, variable or
environment lookup, and read in any SDC timer together with the views' netlist and SPEF. Times are in ps and
capacitances in fF, as ``set_units`` states at the top of each file.

Port budgets count from the mean clock arrival at the block's registers. In the files this is a
``-reference_pin`` on every input and output delay, naming the clock pin of the register that stands for that
mean at the file's corner. The register differs from corner to corner, so each corner's file goes with that
corner's Liberty and SPEF. The clocks are propagated, as fits a routed block. The functional files hold
``scan_en`` at 0 and the shift files hold it at 1. The reasons for the top's exceptions are given in the
project's constraints, not in these files.

OpenSTA passes no rising clock edge through the kit's clock gate cells while SE is held at 1. In the shift
mode it therefore leaves the gated registers unclocked, and the shift files take their reference register among
the ungated ones. In release 2.3 that is the functional file's reference register at every corner of both
levels (the model check of the release run). In release 1.3 the two stood up to 7.1 ps apart (top, ``hclk``,
SS), which is small against shift budgets of a quarter of the 10 ns shift period.

Placement and pins
==================

The block's long axis runs west to east, with channel estimation to the west and the LLR generator to the
east, as the streams' pins face them.

.. list-table::
   :header-rows: 1
   :widths: 12 14 52 22

   * - Edge
     - Layer
     - Ports
     - Count
   * - West
     - M4
     - ``r_*``, ``z_*``
     - 260
   * - East
     - M4
     - ``out_*``
     - 105
   * - North
     - M3 and M5
     - ``clk``, ``rst_n``, ``hclk``, ``hresetn``, ``ahb_*``, ``scan_*``
     - 159
   * - South
     - none
     -
     -

The abstract blocks M1 to M9 over the whole outline, so the chip routes no signal across the block.

Power
=====

One VDD and one VSS. The supply pins are the block's M9 straps, 1.6 um wide, one of each net every 10 um
across the whole width (66 VDD, 67 VSS), running the full height. The chip's grid or bumps must land on them
from above, through V9. The block's static IR drop was signed off with the supply entering every 50 um along each M9 strap, which is
how the chip's grid above the block is modelled. A coarser connection will drop more.

.. list-table::
   :header-rows: 1
   :widths: 46 20 34

   * - Figure
     - Value
     - Source
   * - Static IR drop, worst, top from its feed points
     - 1.89% VDD (at path SRAM 6), 1.63% VSS
     - top sign-off run
   * - Stacked at a tile, top to the tile pins plus the tile's own
     - 1.18% VDD, 1.05% VSS
     - ``make ir-split``
   * - Power on the sustained workload, TT, 833 ps
     - 267.7 mW
     - top sign-off run
   * - of which the eight tiles
     - 147.0 mW (18.38 mW each)
     - tile sign-off run
   * - of which the SRAMs
     - 111.8 mW, an estimate
     - Liberty's 81.4 mW and the specification's 30.3 mW
   * - of which the top's own logic, spares included
     - 8.9 mW
     - top sign-off run

The top's figures are from its sign-off with ``--record`` on the layout of ``993ab57`` and the tile's from
``make record`` on a fresh clone of ``cc5920d`` (run records "Release 2.3" and "Release 2.2"), for the 1.2 GHz
grade on the sustained workload at 833 ps; the release run on a fresh clone of ``a89ad18`` gave each of them
again. Release 1.3 gave 245.6 mW at 909 ps, and
the energy per vector is the same within 0.2%. The allowance is 3% on each rail, 2% of it for the top and 1% for
the tile. The sign-off power analysis adds the specification's SRAM estimates to the kit's Liberty power of
each SRAM, so the SRAM share, and the IR drop near the path SRAMs, are pessimistic.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 12 14 34 40

   * - Clock
     - Period
     - Insertion, pin to the top's registers (mean at SS / TT / FF)
     - Note
   * - ``clk``
     - 833 ps
     - 470 / 380 / 332 ps
     - skew 34.2 ps at SS over the top's registers; with the SRAMs, whose clocks the path SRAMs take up to
       one buffer early on purpose, the top's clock pins spread over 57.2 ps; the tiles' own trees add
       225 / 171 / 142 ps behind their ``clk`` pins, with 17.7 ps of skew, and the tiles' ``clk`` pins are
       reached 259 to 267 ps after the block's at SS, some of them through one or two buffers that balance
       their registers against the top's
   * - ``hclk``
     - 2.5 ns
     - 195 / 155 / 134 ps
     - asynchronous to ``clk``

The insertions and skews are sign-off's mean clock arrivals in the top's sign-off of release 2.3's layout,
and the 57.2 ps is ``make clock-report``'s, with the derates. That report measures the same trees flat: the
tiles' mean register arrivals spread over 12.7 ps at SS and 7.5 ps at FF, from 3.3 ps before to 9.4 ps after
the top's registers at SS and 8.8 to 1.3 ps before them at FF, and the tiles' clk pins over 8.1 ps at SS.
Release 2.2 had 493 / 396 / 345 ps, with the tiles 0.9 to 19.0 ps before the top's registers at SS and 11.0
to 27.5 ps at FF. Release 1.3, at 909 ps, had 399 / 314 / 268 ps and a skew of 116.4 ps over the top's
registers and SRAMs.

The chip's clock tree should treat each clock pin as a sink with the insertion delay in the table, so that the
block's registers are clocked with the chip's. The port budgets in the interface description count from that
mean register arrival, and the timing models already contain the insertion. In scan shift both clocks run at
100 MHz.

Resets
======

``rst_n`` is asynchronous, active low, and must be low for at least 8 ``clk`` cycles. It enters a synchronizer
only, so it needs no hold relation to ``clk``, but it must reach the synchronizer within one ``clk`` period of
the port. The chip's share is the interface description's input delay of a quarter period (208 ps at 833 ps), with
which the routed top has +67.7 ps of slack on that path at SS in sign-off (release 2.3's layout). The
reset synchronizer's first stage is a scan flop, whose multiplexer lengthens that path. ``hresetn`` is the AHB-Lite bus reset, synchronous to ``hclk`` and timed like the other bus inputs,
at least 4 ``hclk`` cycles long.

At power-up both resets must be applied. R and z may already be offered while ``rst_n`` is low, and no vector
leaves before a threshold set has crossed after ``hresetn`` ends. After a core reset both stream sources must
restart from beat 0 of row 0 and vector 0. The two resets may end in either order. STATUS.list_emptied reads 0
after both resets in either order until a real event sets it, so the request of release 1.2 for ``hresetn`` to
end after the core reset no longer stands. ``rst_n`` must be low from the first
``clk`` edge at power-up, with both clocks running.

Empty lists
===========

Release 1.2 adds one status bit and no port. STATUS.list_emptied (bit 1 at address 0x04) is set when a
vector leaves with all of its paths empty, which means that the committed thresholds or margins are too tight
for the channels at hand. The LLR generator still receives every beat of such a vector, each path with metric
0xFFFF and all symbols 0, so the bit is for software, which does not see the output stream.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Action
     - Result
   * - read STATUS
     - bit 1 is 1 if a list has emptied since the last clear or bus reset. The read changes nothing.
   * - write 0x0000_0002 to STATUS (a word)
     - clears bit 1. A set at the clear's own edge wins. An event after the read and before the clear is
       cleared with it, so a driver that must see every event reads the bit again after the clear.
   * - write with bit 1 low, or a byte or halfword write
     - no effect. Bit 0 (commit_pending) stays read-only.
   * - core reset
     - the bit keeps its value. Lists in flight at the reset are lost. A list cut short by a core reset may
       or may not set the bit. A list whose event the crossing had already captured is still reported.
   * - bus reset
     - the bit clears and reads 0 in the first cycle after the reset. A list that emptied late in the reset,
       and had not yet been captured, may set it again soon after. One captured before the reset ended is
       dropped.
   * - both resets, or power-up
     - the bit reads 0 after the later reset ends, in either order and from any power-up state, until a list
       empties after the core reset.

The bit follows the vector by some ``hclk`` cycles, within the bound that the specification gives. A driver
that checks a newly committed set should therefore clear the bit only after STATUS.commit_pending has read 0
and the 160-cycle rule of the interface description has passed, and read it again after some traffic. A
write of the value just read (0x2 or 0x3) also clears the bit, since bit 0 ignores writes.

Releases 1.2 and 1.3 added the bit and made it safe at every reset by two metal-only changes on the routed
top. From release 2.0 both are part of the RTL and built by synthesis, with the same outline and pins. The
event crosses from
``clk`` to ``hclk`` as a toggle flag on the existing handshake of the threshold crossing and adds no
synchronizer. The flag has no reset and changes only at a capture, so neither reset can change it while the
``hclk`` side takes it.

Spare cells
===========

Both levels carry spare cells for a later change in metal alone (the specification, section Spare cells).
Every input of a spare is tied to its group's TIELO cell and every output is open, so a change disconnects
the inputs it needs from the tie net and joins them, with the outputs, to the design's nets. A group is named
after its square of the level's grid, column from the west and row from the south (``spare_c05r3``), and a
cell after its group, kind and number (``spare_c05r3_nand20``). All spares are RVT. The flops are
``SDFHx1``, which has only QN.

The tile's 24 groups stand on a grid of 3 columns and 8 rows, one to each square, and each holds 2 flops,
2 NAND2, 2 NOR2, one each of AOI21, AOI22, OAI21 and OAI22, 2 inverters (INVx2), a buffer (BUFx4f), an
AO22 as a multiplexer, an XOR2, an XNOR2 and a TIEHI and a TIELO: 432 cells, 57.7 um2. None is used. The
tile's spare flops are off its clock tree and its scan chains, with the clock pin tied low: a change that
takes one joins its clock pin to the nearest leaf net of the tree in metal, and must accept an unbalanced
leaf and an untested flop or splice it into a chain.

The tile's spare flops stay off its tree in release 2.0 too; the specification's section Spare cells gives
the reason.

The top's 25 groups each hold one flop on ``clk`` (sink of the tree and on a scan chain, just ahead of its
nearest register), a NAND2, a NOR2, an AOI21, an OAI21, 2 inverters, a buffer, an AO22, an XOR2, an XNOR2
and the two ties. From release 2.0 the spares are planned from what the metal-only changes of releases 1.2
and 1.3 used and lacked: the two groups by the crossing (c05r3, c06r3) hold a second flop on ``clk``, three
on ``hclk``, a second NOR2 and a second OAI21, and the two at the east end (c11r2, c11r3) three flops on
``clk``, a second NOR2 and a second AO22. That makes 345 cells, 44.6 um2, 1.94% of the top's cell area, and
no logic cell lies more than 35.0 um from a full group. Both changes of function are built from the RTL in
release 2.0, so every spare is free. The figures are those of ``make spare-report`` on release 2.3's layout,
and the groups by region are:

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - Region
     - Groups
     - Free (flops on ``clk``, ``hclk``; NAND2, NOR2, AOI21, OAI21, INV, BUF, AO22, XOR2, XNOR2)
   * - West end: R and z buffers, dispatch
     - c00r0, c00r0a, c00r1, c00r2, c00r3, c00r3a, c00r3b, c01r0, c01r1, c01r2, c01r3, c01r3a
     - 12, 0; 12, 12, 12, 12, 24, 12, 12, 12, 12
   * - North row: spine, path memory and traceback
     - c02r3, c03r3, c04r3a, c07r3, c07r3a, c08r3, c09r3, c10r3
     - 8, 0; 8, 8, 8, 8, 16, 8, 8, 8, 8
   * - AHB-Lite registers and crossing
     - c04r3, c05r3, c06r3
     - 5, 6; 3, 5, 3, 5, 6, 3, 3, 3, 3
   * - East end: output
     - c11r2, c11r3
     - 6, 0; 2, 4, 2, 2, 4, 2, 4, 2, 2

The metal-only stage (``make route-top-eco``) runs a rehearsal patch that takes four spares of c10r3 and
c11r3 to observe two output registers. Its top is for the stage's checks only; the top that ships is the
base.

Ports without timing
====================

The AHB-Lite outputs ``ahb_hreadyout`` (1, no wait states) and ``ahb_hresp`` (0, OKAY) are tied, and
``ahb_haddr[1:0]`` and ``ahb_htrans[0]`` are not read, since every register is a word and a sequential
transfer is served as a non-sequential one. These five ports have no arc in the model.

Test
====

Scan is full, with 36 mux-D chains on ``scan_in[35:0]`` and ``scan_out[35:0]`` and one ``scan_en`` for both
clocks. The chip's test mode holds ``scan_en`` high for shift and low for capture and functional operation.
``scan_en`` must hold each value for at least two rising edges of ``clk`` and of ``hclk`` before it changes
again, and change only while both clocks run at the shift rate, because the top's layout gives every path from
``scan_en`` two core cycles.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 50

   * - Chains
     - Clock
     - Length
     - Note
   * - 0 to 31, four a tile
     - ``clk``
     - 1,933 or 1,934
     - tile k on chains 4k to 4k+3
   * - 32 to 34
     - ``clk``
     - 883 or 884
     - the top's ``clk`` flops
   * - 35
     - ``hclk``
     - 790
     - the top's ``hclk`` flops

The scan flip-flops have only an inverted output, so a chain's output may be the complement of what was
shifted in. ``make scan-shift-tile`` and ``make scan-shift-top`` shift a pattern through every chain of each
level's netlist (the routed ones in ``make signoff``) and print each chain's length and whether it inverts.
In the release build the top's chains 32, 34 and 35 invert and 33 does not. The lengths count the top's
spare flops, each of which stands on the chain of its clock. A load takes 1,934 shift cycles, about 19.3 us
at 100 MHz.

Every flip-flop is on a chain, the first stages of the top's three synchronizers included:
``u_reset_sync.sync_stage1_q`` on chain 32, ``u_cfg_cdc.u_sync_req.sync_stage1_q`` on chain 33 and
``u_cfg_cdc.u_sync_ack.sync_stage1_q`` on chain 35, each just ahead of its second stage. Off the chains are
only the SRAMs and the tile's unused spare flops, whose inputs are all tied. The block has no memory
built-in self-test.

Known limits of the views
=========================

- The SRAMs' views are typical-only. Every timing and power figure that involves an SRAM is an estimate, the
  models carry 10% derates for them, and the GDS holds them as empty cells that the chip's merge must fill.
- The top's model cannot hold the maximum delay of ``rst_n`` (403 ps optimistic at SS in release 2.3). Constrain
  the port as the resets above say.
- The top's model checks ``scan_en`` against both clocks, since it drops the exceptions that use
  ``-through``. That is tighter than the block.
- The shift-mode SDCs take their reference register among the ungated registers; in release 2.3 it is the
  functional file's at every corner.
- The views are for M = 4 only.

Sign-off status
===============

Release 2.3 is the 1.2 GHz grade, commit ``f4942b4``. It keeps the RTL, the synthesized top and the tile of
releases 2.0 to 2.2 (the tile's layout and views byte for byte) and lays the top out again with its tiles
balanced against its registers, full scan and with the shift-mode constraints reading the period setting as
in release 2.2. Three runs of ``make signoff`` on fresh clones with these design files (``f4942b4``,
``a89ad18`` and ``339b668``), each with an empty home folder, gave SIGNOFF PASS for the tile and the top
under the judged record and the release bars, and flat timing and the equivalence proofs of the routed and
metal-only tops passed in each. The run on ``a89ad18`` passed all 47 steps. The other two failed one step
alone, the equivalence check's plant, which ended undecided where it must decide a difference; the
equivalence tool's answer on the same inputs is not repeatable (run records "Release 2.3" and "The
equivalence plant on the same inputs"). The step is listed in signoff/pending with that cause, so release
2.3 is not signed off in full. The top that ships is
``build/flow/mld_top``, and its views, model check and hand-off SDCs are those of that run. At 833 ps setup
slack is +29.6 ps (tile) and +2.7 ps (top) at SS, and hold slack +6.5 ps (tile) and +5.6 ps (top) at FF; the
tile's worst hold is +1.4 ps at SS, on an input. The top was also timed flat, with the tiles' own netlists and
parasitics, in both modes at SS and FF: setup +5.2 ps at SS and hold +1.4 ps at FF, both on west inputs.
Flat timing counts the port budgets from the mean clock arrival over the tiles' registers as well, which
stand 8.8 to 1.3 ps before the top's own at FF and within 9.4 ps of them at SS, while the hand-off SDCs count
from the top's registers; the block meets its budgets counted either way. The tile's west, configuration and
reset inputs assume that their data changes no earlier than 20 ps after the tile's mean clock arrival; the
top meets that for every tile, and a chip that drives a tile directly must too.

The 1.1 GHz grade is release 1.3, commit ``fb19518``, whose top that ships is the base top with both metal-only
changes (run record "Release 1.3"); release 1.2 is commit ``d1982d8``, release 1.1 commit ``ec166fc`` and
release 1.0 commit ``2aeab71``. Each builds from its own commit. What remains open is listed in the README.

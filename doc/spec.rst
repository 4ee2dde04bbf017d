============================
Butterfly-MLD specification
============================

Butterfly-MLD is the 4x4 MIMO detector of the modem. For every subcarrier it takes the real-valued 8x8
upper-triangular matrix R from the QR block and the rotated receive vector z from the combiner, searches the
tree of 16-PAM symbols one dimension at a time, and hands the M best complete paths, each with its metric, to
the LLR generator. The search is the M-algorithm with M = 4. The design is one row of eight identical hardened
tiles, one per tree level, inside a top that buffers R and z at the west end, keeps the survivor paths in SRAMs
along the north side and traces the paths back at the east end. Data flows west to east and never turns back.

Two 100 MHz carriers of 4x4 256-QAM need about 180 M vectors a second. At M = 4 a tile could take a vector
every two cycles, but an R row arrives as three stream beats, so the block takes one vector every three cycles.
That is 366.7 M vectors a second at 1.1 GHz, about twice the specification's 180 M.

This document gives every rule that the reference model, the RTL and the testbenches share. What is seen at the
ports and registers, with its timing, is specified in the Butterfly-MLD interface document.


Operation
=========

The tree and the levels
-----------------------

The real-valued system has eight dimensions. Level l (1 to 8) decides dimension i = 8 - l, so level 1 decides
x[7] and level 8 decides x[0], which is the order of back-substitution in an upper-triangular system. Tile k
(``u_tile0`` to ``u_tile7``, west to east) serves level k + 1. The tiles are identical. A vector carries its
level with it and each tile picks its column of R from that.

A symbol is a 4-bit index k that stands for the 16-PAM value v = 2k - 15. A level is treated as a trellis of
four states. State s holds the four symbols with k mod 4 = s, so the nearest symbol of each state to a point
gives a parent's four nearest 16-PAM values, and a parent has exactly four children, one per state.

Each level receives up to M parents (the survivors of the level before), expands each into four children, and
keeps M of them: the best M/4 in each state (one at M = 4) whose metric is below the level's threshold, and then
only those within the level's margin of the best child of the level. The survivors are numbered in a fixed
order, and a survivor's number is its parent index at the next level.

The parameter ``M`` in the package ``mld_pkg`` may be 4, 8 or 12 and is 4. The rules below are written for
any M, and every figure is given for M = 4. What changes at M = 8 and 12 is listed under Other values of M.

Derived sizes at M = 4:

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Quantity
     - Value
     - Source
   * - Beats per vector (BEATS)
     - 2
     - M/2, two survivors a beat
   * - Survivors kept per state (KEEP)
     - 1
     - M/4
   * - Parent index width
     - 2 bits
     - log2(M)
   * - Path entry width
     - 6 bits
     - parent index and 4-bit symbol
   * - ``path_entry`` port width
     - 12 bits
     - two path entries a beat
   * - Tile latency
     - 10 cycles
     - M/2 + 8, pipeline below
   * - R context rows
     - 6
     - five row slots, ceil((2 + 7) / 2), and the ``east_r`` register
   * - Output beats per vector
     - 2
     - M/2, two paths a beat
   * - Cycles per vector
     - 3
     - three R stream beats a row (the tile alone takes two)

Choice of M
-----------

The plan started from M = 8. Both levels were synthesized at each legal M from the frozen RTL, with only M
changed in a copy of the package (run record "Trial sizes of M at the tile and the top"). The top was built
with the tile as a black box, so its figure counts the top's own standard cells, without the tiles and the
SRAMs. The rule is to take the M whose eight tiles and top come nearest the 214,000 cells planned, keeping the
function as specified and adding nothing to fill a gap.

.. list-table::
   :header-rows: 1
   :widths: 10 16 16 24 20

   * - M
     - Tile cells
     - Top's own cells
     - Eight tiles and the top
     - Against 214,000
   * - 4
     - 25,028
     - 8,218
     - 208,442
     - -2.6%
   * - 8
     - 26,482
     - 13,000
     - 224,856
     - +5.1%
   * - 12
     - 30,275
     - 20,108
     - 262,308
     - +22.6%

M = 4 comes nearest, 5,558 cells under the plan against 10,856 over at M = 8, so M is 4. The plan's 14,000
cells for the top were an M = 8 figure, and at M = 4 the top's own logic is about 8,200 cells. The planned
sizes at M = 4 are therefore about 25,000 cells a tile and about 8,200 in the top, about 208,000 in all at
synthesis. Placement and routing add buffers, clock trees and hold repair to both levels, which the figures
above leave out.

The tile barely shrinks with M (25,028 cells at M = 4, 26,482 at M = 8). The slicer, the metric and residual
arrays and the register file handle two parents a cycle whatever M is, and they make up more than half of the
tile. M sizes only the held lists, the output buffer and the control, and at M = 4 the R context grows from
four rows to six, which takes back part of what the shorter lists save. The top moves much more, because its
path memory, traceback and output hold M entries for every level.


Formats
-------

Bit fields are given MSB:LSB. Signed values are two's complement.

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Item
     - Bits
     - Contents
   * - Survivor word
     - 128
     - Metric (unsigned) in [15:0]. Residual slot j (j = 0 to 7, signed 14-bit) in [16+14j+13 : 16+14j].
       Slot 0 is the residual of the dimension that the receiving level decides.
   * - Empty word
     - 128
     - Metric 0xFFFF and every slot 0. A parent is empty exactly when its metric is 0xFFFF.
   * - R row
     - 432
     - The 36 entries of R, 12 bits each, entry e in [12e+11 : 12e], by column in the order the levels use
       them (see below).
   * - z vector
     - 112
     - z[j] (signed 14-bit) in [14j+13 : 14j], j = 0 to 7.
   * - Root word
     - 128
     - Metric 0 and slot j = z[7-j]. Tile 0 receives it as parent 0, with parents 1 to M - 1 (1 to 3) empty.
   * - Path entry
     - 6
     - Parent index in [5:4], symbol index k in [3:0]. An empty survivor's entry is 0. In general the parent
       index takes log2(M) bits above the symbol.
   * - Output path
     - 48
     - Symbol index of level l in [4(l-1)+3 : 4(l-1)], metric in [47:32].
   * - Output beat
     - 96
     - Path 2b in [47:0] and path 2b+1 in [95:48] on beat b (b = 0 to M/2 - 1, so 0 and 1).
   * - Tag
     - 8
     - Vector sequence number mod 256. Bit 7 is the chunk parity and [6:0] the subcarrier index within the
       128-vector chunk.
   * - Slot
     - 6
     - Vector sequence number mod 64, the vector's address in the path SRAMs.

The R row lists column 7 first, diagonal entry first, then column 6, and so on down to column 0:

.. list-table::
   :header-rows: 1
   :widths: 14 30 16

   * - Column i
     - Entries
     - Index e
   * - 7
     - R[7][7], R[6][7] ... R[0][7]
     - 0 to 7
   * - 6
     - R[6][6], R[5][6] ... R[0][6]
     - 8 to 14
   * - 5
     - R[5][5] ... R[0][5]
     - 15 to 20
   * - 4
     - R[4][4] ... R[0][4]
     - 21 to 25
   * - 3
     - R[3][3] ... R[0][3]
     - 26 to 29
   * - 2
     - R[2][2] ... R[0][2]
     - 30 to 32
   * - 1
     - R[1][1], R[0][1]
     - 33 and 34
   * - 0
     - R[0][0]
     - 35

So column i starts at START[i] = 0, 8, 15, 21, 26, 30, 33, 35 for i = 7 down to 0, the level's diagonal entry
Rii is entry START[i], and R[i-1-j][i] is entry START[i] + 1 + j for j = 0 to i - 1. The R stream carries a
row as three 144-bit beats, beat b holding row bits [144b+143 : 144b], beat 0 first.

Vector N (counted from 0 after the last core reset) uses R row N and z vector N, also counted from that reset.
Its tag is N mod 256 and its slot N mod 64.


Arithmetic
----------

Every step below is bit exact. Level l decides dimension i = 8 - l, and Rii is that level's diagonal entry.

Decision boundaries.
  T[k] = Rii * (2k - 15) for k = 0 to 15, a 16-bit signed value. It fits, since Rii lies in [-2048, 2047],
  so T[k] lies in [-30,720, 30,720]. The table is computed once per vector.

Slicer.
  For each non-empty parent and each state s, the child's symbol index is
  k_s = s + 4 * (number of m in {0, 1, 2} with slot0 > T[s + 4m + 2]), with a signed comparison. For Rii > 0
  this is the symbol of state s nearest to slot0 / Rii, ties going to the lower k. For other values of Rii the
  formula is applied exactly as written (see Special cases).

Metric.
  e = slot0 - T[k_s] (17-bit signed), d = (e * e) >> 6, and the child's metric is min(0xFFFF, parent metric + d).

Residual update.
  With v = 2k_s - 15, the child's slot j is sat14(in[j+1] - R[i-1-j][i] * v) for j < i and 0 for j >= i.
  sat14 clamps to [-8192, 8191]. At level 8 (i = 0) every slot of the child is 0.

Candidates and threshold.
  The candidates of state s are the state-s children of every non-empty parent p (p = 0 to M - 1, parent p
  being word p mod 2 of input beat p / 2). A child is a candidate only if its metric is strictly below the
  level's threshold.

Per-state selection.
  Each state keeps its first KEEP = M/4 candidates in ascending order of (metric, p), so ties go to the lower
  parent index. At M = 4 a state keeps only its best candidate.

Margin rule.
  Let B be the smallest metric among the kept children of all four states. If any child is kept, the limit is
  min(0xFFFF, B + margin), and every kept child whose metric is above the limit is dropped and becomes empty.
  Because B is always the best candidate that passed the threshold, the limit equals the running minimum of
  min(0xFFFF, metric + margin) over the passing candidates, which is how the tile computes it.

Survivor order.
  State 0's list first, then states 1, 2 and 3. Within a state the best comes first and empty entries come last.
  Survivor n = KEEP * s + rank is parent n at the next level, so at M = 4 survivor n is the survivor of state n.
  Its path entry is {p, k_s}, or 0 if it is empty.

Output.
  Final path n (n = 0 to M - 1) takes its metric from tile 7's output word n. Its symbols come from traceback:
  level 8's entry n gives (p8, k8), level 7's entry p8 gives (p7, k7), and so on until level 1's entry p2 gives
  k1. A path whose final metric is 0xFFFF is empty and is sent as metric 0xFFFF with all eight symbols 0.

A child whose metric saturates at 0xFFFF never passes a threshold, since no threshold is above 0xFFFF. A kept
survivor therefore never has metric 0xFFFF, and 0xFFFF always means empty.


Worked example
--------------

Level 1, tile 0, with Rii = R[7][7] = 64, R[6][7] = 10, z[7] = 300 and z[6] = -50. The root has metric 0,
slot 0 = z[7] = 300 and slot 1 = z[6] = -50. The level's threshold is 0xFFFF and its margin 400.

The boundaries are T[k] = 64 (2k - 15), from -960 at k = 0 to 960 at k = 15. For state 0 the slicer compares
300 with T[2] = -704, T[6] = -192 and T[10] = 320. It is above the first two, so k_0 = 0 + 4 * 2 = 8 (v = 1).
The other states give k = 9, 10 and 11 (v = 3, 5 and 7), which are the nearest values of each state to
300 / 64 = 4.7.

.. list-table::
   :header-rows: 1
   :widths: 10 10 10 12 12 14 32

   * - State
     - k
     - v
     - T[k]
     - e
     - Metric
     - Slot 0 of the child
   * - 0
     - 8
     - 1
     - 64
     - 236
     - 870
     - -50 - 10 * 1 = -60
   * - 1
     - 9
     - 3
     - 192
     - 108
     - 182
     - -80
   * - 2
     - 10
     - 5
     - 320
     - -20
     - 6
     - -100
   * - 3
     - 11
     - 7
     - 448
     - -148
     - 342
     - -120

Each child passes the threshold and is the only candidate of its state. The best is B = 6, so the limit is
406 and the state-0 child (870) is dropped. With one survivor per state, survivor n is the survivor of state
n: survivor 0 is empty, survivor 1 has metric 182 and entry {0, 9} = 0x09, survivor 2 has metric 6 and entry
0x0A, and survivor 3 has metric 342 and entry 0x0B. On ``path_`` beat 0 carries ``path_entry`` = {entry 1,
entry 0} = 0x240 and beat 1 carries {entry 3, entry 2} = 0x2CA. These are also the low 12 bits of the words
written into the level's two path SRAMs. With a threshold of 300 instead, the children at 870 and 342 would not
be candidates at all.

Level 2 shows the selection. Let R[6][6] = 40, with the rest of column 6 and z[5] to z[0] zero, and the same
threshold and margin. The three survivors of level 1 are its non-empty parents, with slot 0 = -80, -100 and
-120 (slot0 / Rii = -2, -2.5 and -3). Their children have these metrics:

.. list-table::
   :header-rows: 1
   :widths: 12 14 12 15 15 15 15

   * - Parent
     - Metric
     - Slot 0
     - State 0
     - State 1
     - State 2
     - State 3
   * - 1
     - 182
     - -80
     - 407
     - 407
     - 207
     - 207
   * - 2
     - 6
     - -100
     - 312
     - 162
     - 12
     - 62
   * - 3
     - 342
     - -120
     - 742
     - 442
     - 342
     - 442

Parent 2 has the best child in every state (k = 8, 5, 6 and 7), so all four survivors descend from it, with
metrics 312, 162, 12 and 62 and entries {2, 8} = 0x28, 0x25, 0x26 and 0x27 (``path_entry`` 0x968, then 0x9E6).
The limit is 12 + 400 = 412 and drops none of them. At M = 8 each state would also keep its second best, the
children of the parent with metric 182.


The tile
--------

A tile takes a vector as M/2 beats of two survivor words, expands two parents a cycle and sends its M
survivors as M/2 beats, two beats of two survivors at M = 4. The latency from the first input beat to the first
output beat is M/2 + 8 cycles for every vector, 10 at M = 4. A new vector may start in the cycle after the last
beat of the one before. From its first input beat to its last output beat a vector stays in the tile for the
latency and its two output beats, so up to six vectors are inside a tile at once at M = 4.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Cycle
     - Unit
     - Work on pair b (the pair of beat b, one cycle behind pair b - 1)
   * - t + b
     - ``mld_regfile``, ``mld_rctx``
     - The pair on ``west_`` is written into an entry pair of the register file, the pairs being used in turn.
       At b = 0 the row and context go into an R context row slot, and the level's diagonal entry and column
       are taken from ``west_r``.
   * - + 1
     - ``mld_rctx``
     - At b = 0 the T table is formed from Rii.
   * - + 2
     - ``mld_regfile``, ``mld_slicer``
     - Ports A and B read the metric and slot 0 of both parents, and the slicer picks the symbol of each state.
   * - + 3
     - ``mld_metric``
     - e = slot0 - T[k], as a magnitude.
   * - + 4
     - ``mld_metric``
     - Partial squares.
   * - + 5
     - ``mld_metric``
     - Metric add and saturate. Eight child metrics into their registers.
   * - + 6
     - ``mld_sorter``, ``mld_regfile``, ``mld_residual``
     - Threshold test and ordering of the pair per state, and the running margin limit. Ports C and D read
       slots 1 to 7 of both parents, which frees the entry pair, and the residual array forms the products
       R * v, subtracts and saturates. Eight children's slots into their registers.
   * - + 7
     - ``mld_sorter``
     - Merge of the ordered pair into the state's held list of M/4, one entry at M = 4.
   * - t + M/2 + 7
     - ``mld_outbuf``
     - The last pair has merged in the cycle before. Lists into the output buffer with the margin drop, and
       beat 0 into the ``east_`` and ``path_`` registers. At M = 4 this is t + 9.
   * - t + M/2 + 8
     - ``mld_tile_ctrl``
     - Output beat 0 on ``east_`` and ``path_``, t + 10 at M = 4. The other beats follow without a gap.

Only the merge is a loop, because a pair arrives every cycle and each state must fold it into its list before
the next. Ordering the pair and testing the threshold one cycle earlier leaves the loop with one compare and
select. The order stage passes a child when its parent is non-empty and its metric is below the threshold.
The first of these tests never changes the outcome, because the children of an empty parent saturate at
0xFFFF and no threshold is above that.

The register file holds 12 entries of 128 bits in flip-flops, with two write ports and four read ports and one
clock gate per entry. A beat's two parents go into one entry pair, which stays live from its write until its
C/D read six cycles later. The six pairs are used in turn, so back-to-back vectors keep all twelve entries
busy and a pair is written again at the edge at which its C/D read is taken.

The R context keeps each vector's row and context in a row slot from the first beat until the vector's last
pair has merged, M/2 + 7 cycles, and then moves them into the ``east_r`` register for the output beats. A new
row can arrive every M/2 cycles, so ceil((M/2 + 7) / (M/2)) row slots are needed (``ROW_SLOTS`` in
``mld_pkg``), five at M = 4 and three at M = 8. With ``east_r`` the tile holds six rows at M = 4 and four at
M = 8, which is the rule ceil((L + M/2 - 1) / (M/2)) for a tile latency L.

Each tile has its own threshold and margin register. A vector that carries the new-set mark loads it from
``cfg_`` when its first pair reaches the stage that orders the pairs, and every pair from that one on uses the
new values. Threshold and margin are both applied at that stage, the margin as the running limit, so one register
pair serves two vectors that overlap in the tile: the older vector's pairs have all passed the stage before
the marked vector's first pair reaches it. After reset the register holds 0xFFFF for both. Clock gates also
sit on the held lists, the R context slots and the pipeline stages, which idle whenever no pair is present.


The top
-------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Module
     - Job
   * - ``mld_rbuf``
     - Seven 256x64 SRAMs, one R row per address {bank, index in chunk}, bank being the chunk parity. One
       128-row chunk is written while the other is read. Beats 0 and 1 are staged in registers and the row is
       written with beat 2. SRAM q holds row bits [64q+63 : 64q], and SRAM 6 holds [431:384] in its low 48
       bits with the upper 16 written 0.
   * - ``mld_zbuf``
     - One 256x128 SRAM used as a 256-entry FIFO, z in bits [111:0] and the upper 16 written 0.
   * - ``mld_dispatch``
     - Starts vector N when z N and all three beats of row N have been accepted, a threshold set has arrived
       since the last core reset, and at least M/2 cycles (two) have passed since the previous start. Tile 0
       gets the root and M - 1 (three) empty parents, row N, level 0, the tag, the slot and the mark. A bank
       is released when the last (128th) vector of its chunk has started.
   * - ``mld_pathmem``
     - Sixteen 64x28 SRAMs, two per level (tile k writes SRAMs 2k and 2k + 1). Survivors 0 to M/2 - 1 go to
       the first SRAM and the others to the second, each word written whole once its last entry is in. At
       M = 4 the first word is {e1, e0} (entry e in [6e+5 : 6e]) written with beat 0, and the second is
       {e3, e2} written with beat 1, both at the vector's slot, with bits [27:12] written 0. Traceback reads
       have priority. A write that meets a read waits in a one-entry buffer of its SRAM and is written in the
       next cycle.
   * - ``mld_traceback``
     - Reads the vector's slot in all sixteen SRAMs in the cycle after tile 7's last path beat of that
       vector, when the word of that beat has been written, carries the words east on the spine and follows
       the parent pointers of all M paths.
   * - ``mld_out``
     - Sends M/2 beats (two) with ``out_valid`` and ``out_tag``, without gaps inside a vector and without
       backpressure. Flags a vector whose paths are all empty (release 1.2).
   * - ``mld_ahb_regs``
     - AHB-Lite slave on ``hclk``: ID, STATUS, COMMIT and the eight LEVEL registers, plus the committed set.
   * - ``mld_cfg_cdc``
     - Carries the committed set to ``clk``, continuously (below), and from release 1.2 the list-empty
       events back to ``hclk``.

The SRAMs are single-port. Each unit arbitrates its reads against its writes, with the outcomes listed in the
interface document. A read returns its data in the cycle after the access. Every SRAM, clock gate and
synchronizer is instantiated through a wrapper (``mld_sram_256x64``, ``mld_sram_256x128``, ``mld_sram_64x28``,
``mld_clock_gate``, ``mld_sync``, ``mld_reset_sync``). The instances are ``u_rbuf.u_ram0`` to ``u_ram6``,
``u_zbuf.u_ram`` and ``u_pathmem.u_ram0`` to ``u_ram15``, with the macro itself at ``u_macro`` inside each
wrapper.

.. list-table::
   :header-rows: 1
   :widths: 24 10 36 30

   * - Macro (kit)
     - Count
     - Use
     - Accesses per vector
   * - ``fakeram_256x64``
     - 7
     - R buffer, 448 bits a row, 432 used
     - one write, one read
   * - ``fakeram_256x128``
     - 1
     - z FIFO, 112 bits used
     - one write, one read
   * - ``fakeram7_64x28``
     - 16
     - path memory, two per level
     - one write, one read each

The SRAM Liberty views are typical-only, so every timing and power figure that involves an SRAM is an estimate.

Thresholds and their crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Software writes the threshold and margin of each level into the LEVEL registers and then writes COMMIT, which
copies all eight LEVEL registers into the committed set in one ``hclk`` cycle. Only the committed set
crosses to ``clk``, so a set that is half written never reaches the core.

The crossing runs all the time. The ``hclk`` side loads a snapshot register (which has no reset) from the
committed set when it starts a transfer, and toggles a request. The request passes a two-flop synchronizer
to ``clk``. When the synchronized request differs from the acknowledge, the ``clk`` side captures the
snapshot and toggles the acknowledge, which passes a two-flop synchronizer back. As soon as the synchronized
acknowledge equals the request, the ``hclk`` side starts the next transfer. The snapshot therefore changes
only while no capture can be pending, and it has been stable for at least two ``clk`` cycles whenever it is
captured. A transfer takes a few ``hclk`` cycles, and AHB writes never wait for it. After a core reset the
``clk`` side holds off its first capture for eleven cycles (see Core reset).

Every capture is an arrival. The core holds the newest arrival in a pending register, a newer one replacing
it. The first vector dispatched while a set is pending and no marked vector is in flight carries the mark. At
that dispatch the pending set becomes the driven set on the tiles' ``cfg_`` pins (tile k gets LEVEL k + 1) and
stays there until the next mark. A marked vector is in flight from its dispatch until its first beat leaves
tile 7. Because each tile loads the set when the marked vector reaches it, every vector uses one set at all
eight levels: the set carried by the latest marked vector dispatched at or before it.

STATUS.commit_pending is set by a COMMIT write and cleared when a transfer whose snapshot was taken after that
write (at a later ``hclk`` edge) is acknowledged, or, after a core reset, ended (see Core reset). The sets are used in commit order, though one may be skipped
when commits come faster than marks. Every vector whose z is accepted 160 or more ``clk`` cycles after
STATUS.commit_pending was read as 0 uses the latest committed set. The 160 cycles cover the wait for a marked
vector in flight to leave tile 7 (at most about 85 cycles) with margin.

Empty lists
~~~~~~~~~~~

Release 1.2 adds STATUS.list_emptied, which tells software that a vector has left with no path at all, so
that thresholds or margins that are too tight show up without a look at the output stream. The bit is added
to the routed top by a metal-only ECO. The frozen RTL stays as it is, and the change is the patch
``eco/list_emptied.patch``, which the build applies to a copy of the RTL and the top testbench. Release 1.3
makes the bit safe at every reset with a second metal-only ECO on the release 1.2 top, whose patch
``eco/list_emptied_reset.patch`` the build applies after the first.

A vector's list is empty when all M of its paths leave with metric 0xFFFF. Path 0 alone does not show this,
because the paths leave in state order and are sorted only within a state. In the worked example survivor 0
of level 1 is empty while the other three survive, and in the workload case about half of the vectors leave
with path 0 empty and none with an empty list. ``mld_out`` therefore tests both metrics of each beat as the
beat reaches the head of its delay line, and keeps whether the vector's earlier beats were all empty. When
the last beat is at the head and it and all earlier beats are empty, the event is registered at the ``clk``
edge that launches the last beat on ``out_*``: the register stands at the east end, since the event crosses
the die to the crossing. We call the ``clk`` edge that launches the vector's first beat the event's edge.
A vector leaves as M/2 beats (two at M = 4) without a gap, so the last beat and the event register are
launched one edge after the event's edge, and the crossing sees the event two ``clk`` edges after it.

The event rides back on the threshold set's handshake. Between captures the ``clk`` side collects events in
a pending flag. At a capture that finds the pending flag set, or an event at that very edge, it toggles an
event flag and clears the pending flag. The ``hclk`` side keeps a copy of the event flag, which it takes at
every transfer start, and sets list_emptied at a transfer start whose event flag differs from the copy.
Several events between two captures toggle the flag once and set the bit once.

The event flag has no reset and changes only at a capture. We rely on one rule for the crossing: the
``hclk`` side never takes a ``clk`` flop that a reset or power-up can change at the edge that takes it. Two
``hclk`` flops take the event flag without a synchronizer, the copy and list_emptied, and both only at a
transfer start. The event flag keeps to the rule for four reasons:

* A capture follows the transfer start that it answers by at least two ``clk`` edges, and the next transfer
  starts only after the acknowledge toggled by that capture has passed the synchronizer. So the flag is
  stable from the acknowledge toggle until the edge that takes it.
* A core reset leaves the flag alone. The last capture before the reset can come at E3 itself, and the
  next no sooner than F3 + 11. The ``hclk`` side takes the flag within four ``hclk`` periods of an
  acknowledge that the reset returned to 0 (see Core reset), so no capture falls near that take either.
* A bus reset returns the request to 0, which the core may answer with one or two more captures. The bus
  reset's minimum of four ``hclk`` cycles lets the last of them pass the synchronizer before the reset ends
  (see Bus reset), so the first transfer after it takes a settled flag.
* At power-up the flag holds an arbitrary value until E3, and holds it from then on, since no capture comes
  between E3 and F3 + 11. E3 falls within the first four ``clk`` edges, well inside the bus reset's minimum
  length, so the first transfer after the bus reset takes a flag that no longer moves.

The first transfer start after a bus reset only takes the copy and reports nothing, since the copy's old value
has no meaning then. Every later transfer start reports exactly the captures made since the last take. A
transfer that a core reset started, by returning the acknowledge to 0, reports only a capture made at E3
itself, so an event is never reported twice. Two captures with events never fall between two takes, since
each capture answers one transfer. After a core reset the output is empty, and no vector can leave before F4,
so the first capture after F3 + 11 carries no event that could cancel one captured at E3.

The flops without a reset start as unknown in a four-state simulation and stay so, since a toggle of an
unknown value is unknown. The testbenches therefore give the event flag and its copy a random value at time
zero, as power-up does.
The flops of the crossing and what each reset does to them:

.. list-table::
   :header-rows: 1
   :widths: 24 12 32 32

   * - Flop
     - Clock
     - ``rst_n``
     - ``hresetn``
   * - Pending flag
     - ``clk``
     - cleared from E3
     - none
   * - Event flag
     - ``clk``
     - none, and no capture toggles it after E3 until F3 + 11
     - none
   * - Copy of the event flag
     - ``hclk``
     - none
     - none, and the first transfer after the reset takes it afresh
   * - Copy valid
     - ``hclk``
     - none
     - cleared, and set by the first transfer after the reset
   * - STATUS.list_emptied
     - ``hclk``
     - none
     - cleared at the first ``hclk`` edge at which ``hresetn`` is sampled low

The bit stays set until software writes a word to STATUS with bit 1 high. A write with bit 1 low, a write
that is not a word and a read change nothing, and commit_pending stays read-only. When a transfer sets the bit
at the edge at which a clear takes effect, the set wins and the bit stays 1. An event that sets the bit
after software has read it but before the clear takes effect is cleared with it, so a driver that must see
every event reads the bit again after the clear.

The latency counts from the event's edge to the ``hclk`` edge that sets the bit, with each of the four
synchronizer passes allowed to resolve one edge late:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Step
     - At most
   * - A transfer start to the capture that answers it (up to one ``clk`` period to the first edge, two
       synchronizer stages with one late, the capture edge)
     - 4 ``clk`` periods
   * - A capture to the transfer start that takes its flag (the same on ``hclk``)
     - 4 ``hclk`` periods
   * - The event's edge to the edge at which the crossing sees it (the last beat, then the east register)
     - 2 ``clk`` periods
   * - That edge to the next capture, for an event one edge after a capture
     - 4 ``hclk`` + 3 ``clk`` periods
   * - The event's edge to the bit
     - 8 ``hclk`` + 5 ``clk`` periods, 24.5 ns

So the bit is set at most 24.5 ns, about ten ``hclk`` cycles, after the event's edge, and a read whose data
phase begins at or after the setting edge returns 1. Without late resolutions the bound is 6 ``hclk`` +
4 ``clk`` periods, 18.6 ns. The top testbench measured 9.1 to 18.3 ns over 52 isolated events on the RTL of
the top that ships, two-state, from the first beat's edge (FIGURE list_emptied_latency_ns 18.284, sign-off's
bench run of ``mld_top_eco2`` in the record of release 1.3), the same as on release 1.2's.

Each reset, alone or with the other, acts as follows. An event counts from its edge, and the minimum lengths
are those of Resets.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - Effect on list_emptied
   * - ``rst_n`` alone
     - The bit keeps its value. The pending flag clears at E3, so an event that no capture has taken by then
       is dropped, which may happen to one whose edge is less than 4 ``hclk`` + 5 ``clk`` periods (14.5 ns)
       before E3. An event that a capture has taken sets the bit, even when the reset returned the
       acknowledge of that capture to 0 before the ``hclk`` side saw it. It does so within 24.5 ns of its
       edge, or at the latest 11 ``clk`` + 4 ``hclk`` periods (19.2 ns at 833 ps) after F3. Put the other way round,
       every event whose edge is 14.5 ns or more before E3 sets the bit. A list cut short by a core reset may
       or may not set the bit.
   * - ``hresetn`` alone
     - The bit clears at the first ``hclk`` edge at which ``hresetn`` is sampled low (H0), and no transfer
       starts during the reset. The core answers the request's return to 0 with a capture or two within
       about four ``clk`` cycles of H0, and the first transfer after the reset only takes the copy, so an
       event whose edge comes before H0 + 5 ns may be dropped. Every later event in the reset is still
       pending when it ends and sets the bit within 24.5 ns after the end. A read in the first cycle after
       the reset returns 0, and the bit stays 0 until such an event or a later one sets it.
   * - both, in either order and with any overlap
     - The bit clears with the bus reset and reads 0 from the first cycle after the later of the two ends,
       until an event whose edge comes after the core reset's F4 sets it. Nothing from before the core reset
       is carried, because the first transfer after the bus reset takes a flag that no capture since E3 has
       changed.
   * - power-up
     - As both resets. The event flag and its copy start with any value, and the pending flag, the copy
       valid flag and the bit with any value until their resets act. The bit reads 0 from the first cycle
       after the later reset ends, until a real event.

At power-up ``rst_n`` must be low from the first ``clk`` edge, with both clocks running, and each reset must
last at least its minimum length. The two may end in either order. Scan shift leaves the flags with any
value, so both resets must follow a scan test, as at power-up.


Latency and rate
----------------

Latencies count ``clk`` cycles between the edges at which the two events happen, with no contention. An
output beat happens at the edge at which ``out_valid`` is sampled high. So, without contention, z accepted at
edge t gives ``out_valid`` first sampled high at edge t + 91. A vector
meets contention when its R row is not complete as its z is accepted, an earlier vector still waits for
dispatch, the previous dispatch was less than M/2 cycles (two) before, or no set has arrived since a core
reset.

.. list-table::
   :header-rows: 1
   :widths: 50 18 32

   * - Segment
     - Cycles
     - Note
   * - z accepted to tile 0's first input beat
     - 4
     - z written to its SRAM and read back, root formed
   * - Eight tiles
     - 8 x 10 = 80
     - M/2 + 8 each, first beat in to first beat out
   * - Tile 7's first output beat to the first ``out`` beat
     - 7
     - the level-8 word written with the last beat (beat 1), the path SRAM read, two traceback stages and
       the output register
   * - z accepted to the first ``out`` beat
     - 91
     - against the specification's 150

Without contention the total is exact, the same for every vector. The top testbench's workload run on the
RTL measured it (FIGURE latency_cycles 91), and the testbench checks that every vector without contention
takes the same number of cycles.

The tiles and the dispatcher could start a vector every two cycles, but each R row takes three stream beats,
so the sustained rate is one vector every three cycles, 366.7 M vectors a second at 1.1 GHz against the
specification's 180 M. The same workload run measured 366.7 vectors a microsecond (FIGURE vectors_per_us
366.7). The R stream then carries a beat in every cycle and the z stream in one cycle of three. A burst of
rows that waits in the R buffer is dispatched at one vector every two cycles.


Floorplan
=========

The block is a strip about 640 by 185 um, 3.5 to 1, with the long axis west to east.

.. code-block:: text

    north: clk, rst_n, hclk, hresetn, AHB-Lite, scan
   +--------+-----------------------------------------------------------+---------+
   | R and z|  path SRAM pair above each tile, registers and crossing   | trace-  |
   | SRAMs  |  spine: clock trunk, cfg_, path_ and traceback buses      | back,   |
   | 3 cols |  T0 | T1 | T2 | T3 | T4 | T5 | T6 | T7                   | output  |
   +--------+-----------------------------------------------------------+---------+
    west: r_*, z_*                                              east: out_*

Tile size
---------

A tile holds about 25,000 cells, of which about 8,000 are flip-flops. At M = 4 they are:

.. list-table::
   :header-rows: 1
   :widths: 55 20

   * - Unit
     - Flip-flops
   * - Register file, 12 x 128
     - 1,536
   * - R context, 6 rows of 432
     - 2,592
   * - Child registers
     - about 1,080
   * - Held lists, four of one entry
     - about 540
   * - Output buffer, four survivors
     - about 540
   * - Ports and stage registers
     - the rest, to about 8,000

A scan flip-flop (``SDFHx1``) is 1.35 x 0.27 um = 0.36 um2, so 8,000 of them take about 2,900 um2, and the
other 17,000 cells at about 0.1 um2 each add about 1,600 um2. That is about 4,500 um2 of cells, which at 52%
utilization needs about 8,700 um2 of core. The tile is planned at 56 x 157 um (8,790 um2). Its size is set
from the first synthesis and the outline is re-derived from it. At M = 4 that synthesis gave 24,861 cells,
7,643 flip-flops and 4,194 um2, or about 4,750 um2 once the scan flip-flops are swapped in, which at 52% needs
about 9,100 um2 (58 x 157 um). The register file's flip-flops (about 560 um2) sit in one contiguous region
of at most 30% of the tile, beside the metric array.

Inside, the tile follows its data flow west to east: the input registers and R context, then the register
file with the metric array on one side and the multiplier array on the other, then the sorters and the output
registers. The tile routes M1 to M6.

Outline
-------

The eight tiles and seven channels of at most 12 um take 8 x 56 + 7 x 12 = 532 um. At the west end the eight
buffer SRAMs stand in three columns of 126 um (three 256x64 macros of 16.7 x 42 um each in two columns, and one
256x64 with the 256x128 of 16.7 x 84 um in the third), about 70 um wide with their pin channels. Traceback and
output take about 40 um at the east end, which gives about 640 um. The height is the tile's 157 um plus about
28 um of north band, in which each tile's two path SRAMs (14.6 x 6 um each) sit side by side above it, next to
the spine.

The outline at RTL freeze follows from the tile's first synthesis at 52% utilization. The tile is
59.562 x 163.080 um, a die area of 9,713 um2, and the top is 669.222 x 191.430 um (3.50:1), a die area of
128,109 um2, with channels of 10.8 um between the tiles.

The kit's SRAM pins lie on the macro's west edge, on M4. The west SRAMs are therefore mirrored so that their
pins face east, toward the dispatcher. The channels between tiles are plain: they hold only the wires that
cross them.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Edge
     - Top
     - Tile
   * - West
     - ``r_*`` and ``z_*`` (260 pins)
     - ``west_*`` (708 pins)
   * - East
     - ``out_*`` (105 pins)
     - ``east_*`` (708 pins), at exactly the heights of the matching ``west_*`` pins
   * - North
     - ``clk``, ``rst_n``, ``hclk``, ``hresetn``, ``ahb_*``, ``scan_*`` (159 pins)
     - ``path_*``, ``cfg_*``, ``clk``, ``rst_n``, ``scan_*`` (65 pins)
   * - South
     - none
     - none

Because every ``east_`` pin sits at the height of its ``west_`` pin, the survivor bus and the R row cross
each channel as straight wires. The 708 side pins of a tile spread over 157 um at about 0.22 um each, four to
five M4 tracks.

Layers
------

The tiles use M1 to M6. The top routes signals up to M7, over the SRAMs (which block M1 to M4) and in the
north band. M8 and M9 carry power only. The binding top path is the traceback bus on the spine, estimated at
about 650 of the 882 ps that a stage has at SS.


Clocks, timing and test
=======================

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 909 ps (1.1 GHz)
     - core: tiles, buffers, dispatch, path memory, traceback, output
   * - ``hclk``
     - 2.5 ns (400 MHz)
     - AHB-Lite registers and the ``hclk`` side of the crossing, asynchronous to ``clk``
   * - both, scan shift
     - 10 ns (100 MHz)
     - mode ``shift``, with ``scan_en`` high

The modes are ``func`` and ``shift``. Timing is signed off at SS (0.63 V, 100 C) for setup and at FF for hold,
with extracted parasitics and 5% OCV. The uncertainty is 27 ps for setup and 8 ps for hold on every clock.

A ``clk`` stage has 909 - 27 = 882 ps. With 5% OCV on about 840 ps of path, a scan flip-flop's clock to output
(about 90 ps at SS) and its setup (about 30 ps), about 720 ps remain for logic. The stages expected to bind are
the register-file read multiplexers into the metric and multiplier arrays, the sorter merge and the spine
buses of the top.

The only signals between ``clk`` and ``hclk`` are the crossing's request and acknowledge toggles, each into
a two-flop synchronizer, and the snapshot bus. The snapshot bus gets a maximum delay of one ``clk`` period
without clock latency and no hold check, because it is stable for at least two ``clk`` cycles before it is
captured. From release 1.2 the list-empty snapshot flag also crosses, into list_emptied on ``hclk``. It is
stable for at least two ``hclk`` cycles before it is taken, so it needs the same kind of exception, a maximum
delay of one ``clk`` period and no hold check. ``rst_n`` is asynchronous and goes only to its synchronizer. Its path from the port gets a maximum
delay of one ``clk`` period and no hold check, since the synchronizer may take it at any time.

Port budgets
------------

.. list-table::
   :header-rows: 1
   :widths: 38 22 40

   * - Ports
     - Budget outside the block
     - Left inside (period - uncertainty - budget)
   * - ``r_*``, ``z_*`` inputs and ``r_ready``, ``z_ready``
     - 360 ps
     - 522 ps
   * - ``out_*``
     - 410 ps
     - 472 ps
   * - ``ahb_*`` and ``hresetn``, each way
     - 1.25 ns
     - 1.223 ns
   * - tile ``west_*``, ``cfg_*``, ``rst_n``
     - 350 ps
     - 532 ps
   * - tile ``east_*``, ``path_*``
     - 500 ps
     - 382 ps
   * - scan ports in ``func``
     - a quarter of their clock's period
     -
   * - every port in ``shift``
     - 2.5 ns each way (a quarter of the period)
     -

The top's budgets are the specification's. Channel estimation abuts the west edge, so its registers drive
the west streams directly. The AHB-Lite fabric gets half of its 2.5 ns period each way.

Every tile port is registered inside the tile, so each side of a tile-to-tile path is one flip-flop and a
buffer next to the pin. The input budget of 350 ps stands for the driving port register's clock to output,
its buffer, up to 12 um of channel and the difference in clock arrival between two tiles, and is about the
same as the west streams' 360 ps. The output side gets the larger share outside (500 ps) because the input
side needs the more room inside, for hold buffers at FF between two port registers that sit close together.
Across a channel the two budgets describe one path from its two ends. Tile A reserves 500 ps for the channel
and tile B's input side, and tile B reserves 350 ps for tile A's output side and the channel. Together they
claim 850 ps of the 882 ps a stage has, so both can hold at once, and the real halves are far inside them.
The flat timing run of the top checks the joined paths. The port registers of a tile are clocked near its
mean clock arrival, so these budgets stay valid when the tile is placed eight times.

Hold budget of the tile inputs
------------------------------

The minimum input delay is the hold side of a port budget. A tile's ``west_*``, ``cfg_*`` and ``rst_n`` are
driven by registers of the neighbouring tile or of the top, so they cannot change before the driving
register's clock edge plus its clock to output. With a minimum of zero the tile would pad each input register
for that whole time and its own clock variation, which took about 1,250 delay cells a tile in release 1.0.
These inputs therefore get a minimum of 20 ps from the mean clock arrival, in both modes, since the trees and
drivers are the same at the shift rate. ``scan_in`` and ``scan_en`` keep a minimum of zero, because they come
straight from the top's ports, whose own minimum is zero.

The budget is derived at FF, where hold binds, from the routed views and the routed top of release 1.1:

.. list-table::
   :header-rows: 1
   :widths: 62 14 24

   * - Term
     - Value
     - Source
   * - Fastest clock to output of a tile (``east_surv``, smallest slew and load)
     - 174.4 ps
     - tile Liberty view at FF
   * - Less the 5% early derate that the top applies to that arc
     - -8.7 ps
     - top SDC
   * - Less the tile's mean clock arrival after its ``clk`` pin, midway between early and late
     - -123.9 ps
     - routed tile at FF
   * - Earliest change after the driving tile's own mean arrival
     - 41.8 ps
     -
   * - Less the spread of the eight tiles' ``clk`` pins
     - -20.4 ps
     - routed top at FF
   * - Less 10% of the clock path to a tile pin that two neighbours do not share
     - -1.0 ps
     - clock reconvergence in flat timing
   * - Budget
     - 20 ps
     - rounded down

Timed through the tile models at the routed top, the earliest change at an input driven by another tile comes
25.9 ps after the receiving tile's mean. The top's own registers drive ``cfg_*``, ``rst_n`` and tile 0's
``west_*``, and their earliest changes reach the tile pins 23.2 ps (``west_r``), 31.4 ps (``cfg_margin``) and
78.2 ps (``rst_n``) after the tile's mean. The top's sign-off times these paths through the tile models and adds
delay where a driver of its own comes earlier than the model needs.

The budget only decides how the padding is shared between a tile and its drivers. Laid out with 60 ps on
these inputs alone, the tile loses every delay cell there and still meets hold in flat timing, since the input
registers need less than the budget allows. With the same 60 ps on ``scan_in`` as well, whose driver is a top
port with a zero minimum, flat timing fails hold into the tiles by 21.0 ps (``make budget-plant``, run record
"Hold budget of the tile inputs").

Clock gating
------------

Clock gates are ``ICGx1`` cells behind ``mld_clock_gate``, with ``scan_en`` as their test enable. In the tile
there is one per register-file entry and others on the held lists, the R context slots and the idle pipeline
stages. A gate is held open while its logic is in reset, so that gated registers see the reset.

Clock trees
-----------

Both levels build their trees from SLVT buffers with a BUFx16f root, BUFx4f to BUFx16f in the tile and BUFx6f
to BUFx24 at the top. At SS an SLVT buffer is about a third faster than the RVT buffer of the same size, so
the tile's insertion drops by about 100 ps for a tree of the same shape.

The tile's ``clk`` pin stands near the middle of its north edge, between the ``cfg_*`` and ``path_*`` pins.
Before the tree is built, each of the 39 clock gates is moved to the centre of gravity of the registers that
it drives, so that its own tree is as short as its group allows. The largest groups (the five R context row
slots, the output row and the residual stage, 450 to 784 registers spread over most of the tile) then need two
or three buffer levels behind their gate, and the trunk above reaches every gate within the skew bound of
20 ps. In release 1.1 the tile's registers see the clock 198 to 212 ps after the ``clk`` pin at SS and 123 to
140 ps at FF (late arrivals, with the 5% derate), when the tile is timed alone. Release 1.0 took about 300 ps
at SS.

The top's tree runs along the spine as before. The tiles are sinks with the insertion of their timing views,
which the tree builder takes from a tile's latest register, and that left the tiles' registers up to 19 ps
before the top's own at SS. Once the tree stands, each tile whose registers' mean (its ``clk`` pin plus the
tile's own mean latency after the pin, from flat timing) comes early at SS takes a chain of one or two SLVT
buffers between its ``clk`` pin and the tree, chosen by trial, so that the mean lands 8 ps after the mean of the
top's registers as the tree stage estimates it; the routed top, timed by sign-off's timer, reads the top's
registers later than that estimate. More of a tile's own latency is gate delay than of the top's branches, so
the tiles come earlier at FF than at SS. The west inputs keep 4 ps more hold than their budgets in layout for
that, since flat timing counts their budgets from the mean over every register, the tiles' included. The path SRAMs are clocked one buffer level above their
leaf, so they see the edge about one buffer delay before the registers of the path memory's write buffer
that drive their inputs. That covers most of the SRAMs' 50 ps input hold, which would otherwise take a
delay cell on each input. The SRAMs that share a leaf's input net hang on a buffer of their own, the largest
clock buffer, driven from the input of that net's driver and placed at the middle of their clock pins just
below the macro row. Their wire and pins then stay off the tree's own nets, whose other sinks the tree
builder balanced without them: joined to such a net, four SRAM clock pins once made the clock gates beside
them 50 ps late.

Scan
----

Scan is full. Mux-D flip-flops are swapped in for every flip-flop after the floorplan, and the chains are
stitched after a first placement. A chain takes the registers of one clock gate, by location, before it
moves to the next gate. A shift path then stays on one branch of the clock tree, where the common clock path
removes the on-chip variation, and only about a hundred shift paths in a tile cross between branches. In the
RTL ``scan_in`` is not read and ``scan_out`` is 0.

The first stages of the top's three synchronizers (the core reset's and the threshold crossing's request and
acknowledge) are on the chains like every other flop. Each stands just ahead of its second stage, whose
scan input joins the net of its own data input, so a first stage drives only its synchronizer's path, in
shift as in function, and no chain ends on one. The only flip-flops off the chains are the tile's unused
spare flops, whose inputs are all tied (Spare cells). Clock gates take ``scan_en`` as their test enable.

.. list-table::
   :header-rows: 1
   :widths: 30 22 12 36

   * - Chains
     - Pins
     - Clock
     - Length
   * - four in each tile
     - tile k on [4k+3 : 4k]
     - ``clk``
     - 1,933 or 1,934 each
   * - three in the top
     - [34:32]
     - ``clk``
     - 883 or 884
   * - one in the top
     - [35]
     - ``hclk``
     - 790

That makes 36 chains. No chain mixes clocks, and the chains of one clock at one level are within 10% of their
mean length. The ``hclk`` chain is alone in its group, and being shorter costs nothing, since the shift time
follows the longest chain (1,934 cycles of 10 ns). The lengths are those of the routed netlists of the
release build, the top's spare flops included. ``scan_en`` gets its own buffer tree.

``scan_en`` must hold each value for at least two rising edges of ``clk`` and of ``hclk`` before it changes
again, and it changes only while both clocks run at the shift rate. The tester or the chip's test controller
must keep to this. It lets the layout give every path from ``scan_en`` two core cycles, so its buffer tree can
cross the whole tile row without being timed at a rate it never meets. The scan shift simulation and the top
testbench check the rule from the start of each run and through both resets.


Power
=====

The grid has one VDD and one VSS. The tiles carry M1 rails and M5/M6 straps with their supply pins on M6. The
top adds M7 straps that drop onto the tile pins and an M8/M9 mesh. The supply enters on the M9 straps,
modelled as feed points every 50 um along each strap, which stand for the chip's grid above the block.

The specification allows a static IR drop of 3% of the supply on each rail. Because the drops of the two
levels add, 1% is given to the tile (from its M6 pins to its cells) and 2% to the top (from the feed points to
the tile pins and the top's own cells and macros). For the analysis the SRAMs count 2.0 mW per 256x64,
3.5 mW for the 256x128 and 0.8 mW per 64x28, 30.3 mW in all, all of them estimates.

Cells are LVT, and SLVT is used on critical paths only, at most 35% of the cells at each level (8,750 cells
in a tile of 25,000).


Spare cells
===========

Both levels carry spare cells, so that a later change of function can be made in metal alone once the base
layers are frozen. A spare group is a small set of cells with every input tied to the group's low tie cell and
every output open. The groups stand on a grid over each level's core, one in each grid square with room for
cells and some logic, placed on free ground at the centre of the logic in that square. A group far from any
logic would hang its flop on a long leaf of the clock tree (a first top had a clock slew of 68 ps at such a
flop, against 60 ps). Where some logic still lies farther
than a reach from every group (at the top, mostly port buffers along the north edge), a group is added at the
free point nearest it. Groups are named after their grid square, column from the west and row from the south,
so ``spare_c05r3`` is column 5, row 3, and an added group takes a letter after its square
(``spare_c04r3a``). A cell is named after its group, its kind and a number (``spare_c05r3_nand20``).

The cells are RVT, which leaks least of the three flavors; a spare rarely sits on a critical path, and when it
does a routed change can still take a faster spare nearby. The flops are the levels' own scan flop,
``SDFHx1``. The kit has no two-input multiplexer, so an ``AO22`` serves as one with the group's inverter on
its select. ``AOI21`` and ``OAI21`` also serve as two-input NAND or NOR gates with one input tied, and
``XOR2`` with one input tied high as an inverter.

.. list-table:: Contents of one group
   :header-rows: 1

   * - Kind
     - Cell
     - Tile group
     - Top group
   * - flop (``dff``, top ``hdff`` on ``hclk``)
     - SDFHx1
     - 2
     - 1, and 1 more on ``clk`` and 3 on ``hclk`` in the two groups by the AHB-Lite block, 2 more in the
       two groups by the output
   * - NAND2, NOR2
     - NAND2x1, NOR2x1
     - 2 each
     - 1 each, and 1 more NOR2 in the four groups by the AHB-Lite block and the output
   * - AOI/OAI
     - AOI21x1, OAI21x1 (tile also AOI22x1, OAI22x1)
     - 1 each
     - 1 each, and 1 more OAI21 in the two groups by the AHB-Lite block
   * - inverter, buffer
     - INVx2, BUFx4f
     - 2, 1
     - 2, 1
   * - multiplexer
     - AO22x1
     - 1
     - 1, and 1 more in the two groups by the output
   * - XOR2, XNOR2
     - XOR2x1, XNOR2x1
     - 1 each
     - 1 each
   * - ties
     - TIEHIx1, TIELOx1
     - 1 each
     - 1 each

The tile has 24 groups on a grid of 3 columns and 8 rows, about 19 um by 20 um apart, and its groups are for
later changes. The top's grid has 12 columns and 4 rows, of which the squares with a tenth or more of their
area free for cells and 20 cells of logic or more hold a group: the R and z buffer block at the west end, the spine and the path memory row
along the north, and the east block with traceback and output. The two groups nearest the centre of the
AHB-Lite registers and the crossing hold the flops of both clocks, and the two nearest the output hold more
flops.

The extra cells follow what the two metal-only changes of releases 1.2 and 1.3 used. They took 49 of the
top's spares, most of them in the groups by the crossing and at the east end. By the crossing they left one
``hclk`` flop and no OAI21, and at the east end no flop, NOR2 or AO22. A change of the same size would then
have had to reach a group 55 um away. So the crossing's two groups now hold three ``hclk`` flops, a second
``clk`` flop, a second OAI21 and a second NOR2 each, and the two groups by the output two more flops, a
second NOR2 and a second AO22 each. The reach is 20 um in the tile and 34 um at
the top, below the targets of 25 um and 40 um, because the cells that later stages add move the farthest logic.

The spare area is 1% to 2% of each level's cell area, and every placed cell of a level's own logic lies within
25 um (tile) or 40 um (top) of a group that holds a flop, a NAND2 and an inverter, measured from the cell's
centre to the group's centroid. ``make spare-report`` measures both.

The top's spare flops are sinks of its clock trees and sit on its scan chains, each just ahead of its nearest
register of the same clock, with that register's scan enable. A flop taken into use therefore needs only its
D and QN connections in metal, and it stays testable. The top's spares go into the free space of the placed
design just before its tree is built, so that the tree builder balances their flops with the others and no
register moves. The tile's spare flops have every input tied, clock included, and stay off the chains. As
sinks of the tile's tree they drew 0.25 mW at TT and the tree took 20 more buffers, against a tile budget of
0.2 mW for all its spares, so the tile's spares go in after its tree, which then stays as it is without them. A
later change in the tile that takes a spare flop joins its clock to the nearest leaf net of the tree in metal,
and splices it into a chain if it must be tested.

For the 1.2 GHz grade the tile's spare flops stay off its tree. Joined to it, the 48 flops of each tile would
cost about 0.27 mW at 1.2 GHz (the 0.25 mW measured at 1.1 GHz, scaled with the clock), 2.2 mW for the
eight tiles, for cells that neither change of the 1.1 GHz grade needed. Left off, a flop that a change takes
adds one pin to a leaf net, and the ECO stage times the changed tile again with that load, so the leaf's
extra skew is judged where it arises. Hold on the tile's own paths does not depend on the period, so the grade gives no
new reason to have them balanced in advance.


Special cases
=============

Empty parents
-------------

An empty parent (metric 0xFFFF) gives no candidates, whatever its slots hold. At level 1 only parent 0 is
non-empty. A tile always sends M/2 beats and M/2 path beats for a vector (two of each), even when every
survivor is empty.

A level where nothing passes
----------------------------

If no child of a level is below the threshold (a threshold of 0 always does this), every survivor of the
level is empty and no margin is applied. Every later level then receives only empty parents and sends only
empty survivors. The vector still leaves the top as two beats with its tag, each of its four paths being
metric 0xFFFF with all symbols 0. All its path entries are 0. From release 1.2 such a vector also sets
STATUS.list_emptied (see Empty lists).

R[i][i] zero or negative
------------------------

The slicer formula is applied as written and is not replaced by a nearest-symbol search. With Rii = 0 every
T[k] is 0, each state takes k = s + 12 when slot0 > 0 and k = s otherwise, and the four children have the same
metric, (slot0 * slot0) >> 6 added to the parent's. With Rii < 0 the boundaries fall as k rises and the
result is generally not the nearest symbol. For example, Rii = -10 and slot0 = 50 give T[2] = 110,
T[6] = 30 and T[10] = -50, so state 0 takes k = 8 (v = 1), although the nearest value of slot0 / Rii = -5 in
that state is v = -7. The metric and residual formulas are unchanged.

Saturation
----------

The metric saturates at 0xFFFF, and a saturated child never passes a threshold. A slot saturates to
[-8192, 8191]. The extremes fit the stated widths: T[k] stays within 30,720 of 0 in 16 bits and e within
38,912 in 17 bits. A threshold of 0xFFFF removes only saturated children, and a margin of 0xFFFF removes
nothing, so the reset values of the LEVEL registers leave the plain M-algorithm.

Chunks and banks
----------------

Row N goes to bank (N / 128) mod 2, at index N mod 128. Rows 0 to 127 fill bank 0 and rows 128 to 255 bank 1.
Row 256 can enter bank 0 only once vector 127 has been dispatched, and until then ``r_ready`` is low. The
dispatcher pairs z and R by count alone, so a chunk boundary needs no marker. The z FIFO holds 256 vectors, and
``z_ready`` is low while 256 wait.

The 64-slot wrap
----------------

Vectors N and N + 64 share a path slot, and tags repeat every 256 vectors. Starts are at least two cycles
apart, so vector N + 64 enters tile 0 at least 128 cycles after vector N. The slot of vector N is read 82
cycles after its first beat entered tile 0 (8 x 10 cycles in the tiles, tile 7's second beat and the read in
the cycle after it). Vector N + 64 writes its first path word (level 1) with tile 0's first output beat, 10
cycles after it entered, so the slot is read at least 56 cycles before it is overwritten. The pipeline has no
backpressure, so this margin cannot shrink.

A commit in mid-traffic
-----------------------

A committed set reaches the core as an arrival and is marked on the next vector dispatched while no marked
vector is in flight. Vectors dispatched before that vector keep the old set at every level, and that vector and
those after it use the new one at every level. A set committed while an earlier one is still pending may
replace it before it is marked, in which case the earlier set is never used. The reference model is run with
the set that this rule gives each vector.

Because the crossing keeps running, the same set arrives again and again. Each arrival is marked like a new
one, which changes nothing for the vectors.

LEVEL writes without COMMIT
---------------------------

A LEVEL write changes that register and its read-back value, and nothing else. The committed set, the crossing,
STATUS and every vector stay as they were until COMMIT is written.


Resets
======

Core reset
----------

``rst_n`` is asynchronous and active low. It passes ``mld_reset_sync`` (two flip-flops), then one register
stage in the top, which resets the top's logic, and one more stage in each tile. Resets are synchronous in
the logic, since no ASAP7 scan flip-flop has an asynchronous reset.

Let E1 be the first ``clk`` edge at which ``rst_n`` is sampled low, and F1 the first at which it is sampled high
again. The top's logic is in reset from E3 until F3 and the tiles' logic from E4 until F4. ``r_ready``,
``z_ready`` and ``out_valid`` are low in every cycle from E3 on (before E3 they may still be high), and
neither stream accepts a beat from E4 until edge F4.

``rst_n`` must be low for at least 8 ``clk`` cycles. The synchronizer may resolve a change one edge late,
and 8 cycles still give every register, including those behind a clock gate, several edges in reset after
the four stages of the reset path. The top's reset stage and the tiles' stages see at least 7 cycles.

A core reset clears the R and z buffers' pointers, the dispatcher's counters, the vectors in flight, the path
memory's write buffers, the traceback and the output, and the pending and driven threshold sets. The tiles'
threshold and margin registers return to 0xFFFF. Vectors in flight are lost, and a vector whose output had
begun is cut short. The SRAM contents are not cleared but are never read before they are written again.

After a core reset both stream sources must restart. The first R beat accepted is beat 0 of row 0 and the
first z accepted is vector 0. The streams carry no row marker, so a source that does not restart leaves R and
z misaligned until the next core reset. The tag and slot count from 0 again.

A core reset returns the crossing's acknowledge to 0 and captures nothing. The ``hclk`` side starts at most
one more transfer (if its request was 0) and then waits with its request at 1 until the core answers. AHB-Lite
transfers go on as usual meanwhile. STATUS.list_emptied keeps its value (see Empty lists for the events that
a core reset drops), and STATUS.commit_pending may clear: when the acknowledge that the reset returns to 0
ends a transfer whose snapshot was taken after the latest COMMIT, the ``hclk`` side takes it as acknowledged.
The transfer that starts then carries the same set, and no vector starts after the reset before the core has
captured it, so the 160-cycle rule of Thresholds and their crossing still holds. When the reset ends the
core waits eleven cycles and then captures the waiting transfer, and the handshake carries on. With
``hresetn`` high, the core captures at F3 + 11. A first vector whose z and row are in by F3 + 12 leaves its
first beat at F3 + 103, as if its z had been accepted at F3 + 12 (F3 + 142 at M = 12). The dispatcher starts no vector before that arrival, so the first vector after a
core reset is marked and uses a committed set, never a reset value, whatever happened on the bus before.

That first set is the snapshot of the waiting transfer, which the ``hclk`` side started before the reset or
within a few ``hclk`` cycles of its start. The first vectors after the reset may therefore still use the set
from before a COMMIT written while the core was held in reset. The set of that COMMIT arrives with the next
transfer and is used from that arrival on, within the 160-cycle rule of Thresholds and their crossing, and
the sets keep their commit order. STATUS.commit_pending shows when it has arrived.

The eleven-cycle wait covers an acknowledge toggled just before the reset. The ``hclk`` side may still see
that toggle, after the core's acknowledge has already returned to 0, and start a transfer that changes the
snapshot. Its request reaches the core's synchronizer at most four ``hclk`` and three ``clk`` cycles after the
toggle, 12.5 ns at 833 ps, and the two crossing paths add up to one core period each under their bound. The
reset lasts at least 7 cycles at the crossing and the wait 11 more, 15.0 ns in all at 833 ps, so the core sees
that request, finds it equal to its acknowledge and captures nothing until the next transfer, whose snapshot
is stable. Releases 1.0 to 1.3 waited eight cycles, 13.6 ns at 909 ps against 12.7 ns, which no longer holds
at 833 ps (review row G6).

Bus reset
---------

``hresetn`` is the AHB-Lite bus reset, deasserted on an ``hclk`` edge. It is used directly, through a buffer
tree, as the synchronous reset of the ``hclk`` logic and is timed like the other AHB-Lite inputs (1.25 ns).
It must be low for at least 4 ``hclk`` cycles. It resets the LEVEL registers and the committed set to
0xFFFF_FFFF, clears STATUS.commit_pending and STATUS.list_emptied and returns the request toggle to 0. The
snapshot register keeps its value, and no transfer starts while the reset lasts.

Returning the request to 0 can look like one more request to the core, which may then capture the unchanged
snapshot once more. The core settles within a few ``clk`` cycles, and its last acknowledge has passed the ``hclk``
synchronizer by the fourth ``hclk`` edge of the reset, even when the synchronizer resolves late. The 4-cycle
minimum therefore lets the first transfer after the reset start from a settled handshake. The synchronizers
have no reset and keep running through either reset.

An address phase sampled at the first ``hclk`` edge at which ``hresetn`` is sampled high is served, and a read
there returns the reset values, STATUS.list_emptied included (see Empty lists). Transfers presented while
``hresetn`` is low are ignored, as the AHB-Lite protocol requires that masters issue none.

A bus reset alone does not touch the core. Vectors keep flowing with the set the tiles hold. The first
transfer after the reset carries the default set, which becomes an arrival and is marked like any other, so
every vector whose z is accepted 160 or more ``clk`` cycles after ``hresetn`` ends runs with threshold and
margin 0xFFFF.

Both resets
-----------

The resets count as both when their low periods overlap. A bus reset that begins after ``rst_n`` has risen
acts as a bus reset alone, even during the core's eleven-cycle wait. With both resets, each at least its
minimum length, in either order and with any overlap, the block ends in the same state as after power-up. The first transfer that the core captures after both have ended carries the
set committed when that transfer started (the default set, unless COMMIT was written after the bus reset), and
the dispatcher waits for it. A core
reset alone leaves every register on the bus as it was, and a bus reset alone never interrupts the streams.

At power-up both resets must be applied, and R and z may already be on offer while ``rst_n`` is low for the first
time. They are taken from F4 on as after any core reset, and the vectors they form wait for that first transfer
even when ``hresetn`` ends long after ``rst_n``, so no vector runs with the power-up contents of the core's set
registers.


1.2 GHz grade
=============

The 1.2 GHz grade is the same detector for the same modem strip, closed at an 833 ps core clock at SS
(0.63 V, 100 C). It drops in where the 1.1 GHz grade sits: the ports, pin positions, outline (tile 59.562 by
163.080 um, top 669.222 by 191.430 um) and the cycle behaviour at every port are those of release 1.3, so the
tile latency stays at 10 cycles and z acceptance to the first output beat at 91 cycles. Both changes of
function that releases 1.2 and 1.3 made in metal are part of the RTL, and synthesis builds them. Every rule
of this document holds in the grade. Its figures are those of this section wherever the two differ, and
everything that is not listed here stays as it is.

The period is one setting (``constraints/grade.sdc``), which both levels' constraints and the layout read.
The testbenches take the same period from the design descriptions (``+period_ns=0.833``).

Figures of the grade
--------------------

.. list-table::
   :header-rows: 1
   :widths: 44 20 20 16

   * - Figure
     - 1.1 GHz
     - 1.2 GHz
     - Follows from
   * - ``clk`` period, and the longest bound on a crossing
     - 909 ps
     - 833 ps
     - the grade
   * - A ``clk`` stage, the period less 27 ps of uncertainty
     - 882 ps
     - 806 ps
     -
   * - Sustained rate, one vector every three cycles
     - 366.7 M/s
     - 400.2 M/s
     - 1 / (3 x 0.833 ns)
   * - z acceptance to the first output beat
     - 91 cycles, 82.7 ns
     - 91 cycles, 75.8 ns
     - Latency and rate
   * - List-empty latency, at most 8 ``hclk`` + 5 ``clk`` periods
     - 24.5 ns
     - 24.2 ns
     - 20 + 4.165 ns
   * - The same without late synchronizer resolutions, 6 ``hclk`` + 4 ``clk``
     - 18.6 ns
     - 18.3 ns
     - 15 + 3.332 ns
   * - A core reset drops an event up to 4 ``hclk`` + 5 ``clk`` before E3
     - 14.5 ns
     - 14.2 ns
     - Empty lists
   * - The capture's wait after a core reset
     - 8 cycles
     - 11 cycles
     - Core reset
   * - A taken event sets the bit at the latest W ``clk`` + 4 ``hclk`` after F3, W the wait
     - 17.3 ns (W = 8)
     - 19.2 ns (W = 11)
     - Empty lists
   * - Power on the workload at TT, SRAMs as estimates
     - 245.6 mW
     - at most 276 mW
     - energy per vector plus 3%

Every time in this table counts edges at the synchronizer inputs. The request and acknowledge paths add
their own delays, each within its bound of one core period, and in the grade's routed top they are far
shorter (see Crossings, R SRAM inputs, power and drop).

The rate is that of the R stream, one row of three beats per vector, so it scales with the clock. At
400.2 M vectors a second each vector may take the 0.670 nJ of release 1.3 (245.6 mW at 366.7 M/s) and 3%
more, 276 mW. The dynamic power alone grows with the clock to 268 mW, which leaves about 8 mW for the faster
cells that the grade needs. Leakage is small at TT.

With the same ports and the same cycles, every interface figure of the Butterfly-MLD interface document holds
in cycles. Times that count ``clk`` periods shrink by 833/909, and ``hclk`` times stay.

Where the 76 ps come from
-------------------------

A stage has 806 ps. With 5% OCV on the data path and on the unshared clock path, a scan flip-flop's clock to
output (about 90 ps at SS) and its setup (about 30 ps), about 650 ps remain for logic, against 720 ps in the 1.1 GHz grade. The
first look at release 1.3 timed at 833 ps with its own parasitics (run record "A first look at 833 ps on
release 1.3") missed by 49.3 ps in the tile and 35.7 ps at the top. The tile missed on the arithmetic into
the residual and metric arrays, with 17 to 22 levels of logic, less than 5% of the delay in wires and about
three quarters of the cells on the worst paths RVT or LVT. The top missed on the west inputs into the R
SRAMs, where four hold cells took 206 of the path's 361 ps and the SRAM clock arrives about 60 ps ahead of
the mean arrival that the input budget counts from.

So the grade first takes the gain from cells: synthesis at 833 ps with every Vt, within the SLVT share of
35%, and layout's sizing. Logic is moved between stages only where a path report shows that cells cannot
close it, and only where every port keeps its cycle behaviour (The tile, Latency and rate). At the top, the
hold padding of the west inputs is sized against the right reference (Clocks, timing and test), and the tree
is built with a tighter skew bound.

Port budgets at 833 ps
----------------------

The top's budgets are the specification's, in absolute time, so the paths inside get less. The table takes
the uncertainty off as Port budgets does. Without it the west inputs have 473 ps in place of 549 ps.

.. list-table::
   :header-rows: 1
   :widths: 38 20 21 21

   * - Ports
     - Budget outside
     - Left inside, 1.1 GHz
     - Left inside, 1.2 GHz
   * - ``r_*``, ``z_*`` inputs and ``r_ready``, ``z_ready``
     - 360 ps
     - 522 ps
     - 446 ps
   * - ``out_*``
     - 410 ps
     - 472 ps
     - 396 ps
   * - ``ahb_*`` and ``hresetn``, each way
     - 1.25 ns
     - 1.223 ns
     - 1.223 ns
   * - tile ``west_*``, ``cfg_*``, ``rst_n``
     - 350 ps
     - 532 ps
     - 456 ps
   * - tile ``east_*``, ``path_*``
     - 500 ps
     - 382 ps
     - 306 ps
   * - scan ports in ``func``
     - a quarter of their clock's period
     - 227 ps (``clk``)
     - 208 ps (``clk``)

The tile's budgets describe one path across a channel from its two ends (Port budgets). The delays outside a
tile do not scale with the period: the driving port register's clock to output, its buffer, up to 12 um of
channel and the difference in clock arrival between two tiles are the same at 833 ps. So the input budget
keeps its 350 ps. The output budget must still cover the channel and the receiving tile's input side, and
the input side must fit in what the input budget leaves inside. Both were measured on the grade's routed
tile at SS (the sign-off extraction of the grade's tile), counted from the tile's mean clock arrival as the
budgets are:

.. list-table::
   :header-rows: 1
   :widths: 52 16 32

   * - Term
     - Value
     - Budget that must cover it
   * - Latest output change, clock to ``east_surv`` with its buffer
     - 239.0 ps
     - inside the output side, 306 ps
   * - Time the input side needs, ``west_level`` into the R context
     - 411.2 ps
     - inside the input side, 456 ps
   * - Channel, 12 um on M4, the spread of the tiles' clock pins and their trees' variation
     - about 20 ps
     - both budgets outside
   * - The joined path, output side + channel + input side
     - about 670 ps
     - the stage, 806 ps

The two budgets hold at once when each outside budget covers the other end's inside share and x, the
channel with the spread of the tiles' clock pins and the variation on their own trees: 500 >= 456 + x and
350 >= 306 + x, so x may take up to 44 ps. At 833 ps the spread of the tiles' ``clk`` pins is 5.6 ps at SS and
3.8 ps at FF, 12 um of channel adds a few ps, and 10% of the unshared part of two tiles' trees adds about 10
ps, so x stays near 20 ps. The output side has 67 ps to spare and the input side 45 ps, and the budgets stay
at 350 and 500 ps. At 909 ps the same test gave x <= -32 ps, so
there the budgets rested on the flat timing run, which checks the joined paths in both grades.

The input hold budget of 20 ps (Hold budget of the tile inputs) does not depend on the period. Its terms
were measured again on the grade's routed tile and top at FF: the earliest change at a tile output is
56.6 ps after the driving tile's mean clock arrival, with the early derate, and the eight tiles' ``clk`` pins
spread over 3.8 ps in the routed top. The earliest change at a receiving tile's input then comes at least
51 ps after its own mean, so the 20 ps budget holds with 31 ps of room, against 0.4 ps in the 1.1 GHz grade. The top's own
registers drive ``cfg_*``, ``rst_n`` and tile 0's ``west_*``. The top's sign-off times these through the tile
models and pads where a driver of its own is earlier than the model needs, and flat timing checks both sides.

Crossings, R SRAM inputs, power and drop
-----------------------------------------

Every crossing between ``clk`` and ``hclk`` is bounded to one core period, now 833 ps, from its launching
register without clock latency. The bound only limits the skew of a word or flag against the toggle that
qualifies it, and the receiving side takes them two or more cycles later (Thresholds and their crossing), so
a shorter bound changes nothing in the protocol. The first look found the crossing paths at least 397 ps
inside the 833 ps bound.

Two figures that count ``clk`` cycles against ``hclk`` time had to change. After a core reset the capture
waits until a transfer that the ``hclk`` side started on an acknowledge toggled just before the reset shows
in the synchronized request (Core reset). That takes at most 4 ``hclk`` + 3 ``clk`` periods and both crossing
paths, 12.5 ns and up to 1.67 ns more at their bound. Seven cycles of reset at the crossing and the wait of
eight gave 12.5 ns at 833 ps, so the wait is now eleven cycles, 15.0 ns. The synchronizers also resolve in
76 ps less time at SS, which lowers their mean time between failures by a factor of about 45 for a time
constant near 20 ps. The kit gives no metastability data, so no absolute figure is claimed.

The west inputs into the R SRAMs have 446 ps inside, less the time by which the SRAMs' clock comes before
the mean arrival that the budget counts from (about 60 ps in release 1.3). The SRAM's view asks for 50 ps of
setup and 50 ps of hold at its pins, estimates of the kit's abstract, and the input's minimum delay is zero,
so some padding stays on these paths. Hold repair must size it against the same mean arrival that sign-off
uses, so the layout reads the port budgets again once the wires have values and before it repairs hold on
the global routes (the run record of the hold reference of the west inputs shows the 6 ps that the bare
database got wrong, and the padding it cost). Each delay cell there adds about twice its FF delay at SS, and
repair pads in whole cells, so after global route's hold repair each hold cell whose path keeps 10 ps takes
the next smaller delay cell; a path padded by one cell too many otherwise gives 30 to
60 ps of setup away.

Static IR drop scales with the current. At 276 mW the top's 1.77% of release 1.3 would become about 1.99%,
at the 2% limit, and the tile's 0.30% about 0.33% against 1%. The top's grid is kept as release 1.3's and its
drop is checked by sign-off at the grade's workload power. A higher drop there is met by spending less power
(fewer SLVT cells off the critical paths), not by a new grid, because the grid and pins are part of what the
chip sees.


RTL freeze
==========

The RTL of both levels is frozen at commit ``01beb5c``, the last change to ``rtl/``. The first full pass of
layout and sign-off on it called for no RTL change: both levels route with no router violation, meet setup
and hold at SS and FF, and their remaining items were settled in the layout, the testbenches and the
constraints. After freeze, an RTL change needs a reason from a report, a review finding or a failing test,
and that reason is written in its commit message.

The 1.2 GHz grade's RTL is frozen at commit ``cf3b783``. It holds two changes from release 1.3's sources:
both metal-only changes of function folded in (``a7349f2``), and the capture's wait of eleven cycles after a
core reset, for review row G6 (``cf3b783``). No logic moved between stages, because synthesis and layout at
833 ps closed the tile's arithmetic and the top's west inputs with faster cells (run record "First layout of
both levels at 833 ps").

Other values of M
=================

M is set once, in ``mld_pkg``, and the tile, the top and the model take it from there; the top testbench keeps
M = 4's latency limit (91 cycles) and list-empty bound (8 ``hclk`` + 5 ``clk`` periods). The rules of this
document hold for each legal value. The figures that change are these:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Quantity
     - M = 4
     - M = 8
     - M = 12
   * - Beats per vector, tile and output
     - 2
     - 4
     - 6
   * - Survivors kept per state
     - 1
     - 2
     - 3
   * - Parent index, path entry
     - 2 bits, 6 bits
     - 3 bits, 7 bits
     - 4 bits, 8 bits
   * - ``path_entry`` port
     - 12 bits
     - 14 bits
     - 16 bits
   * - Tile latency, M/2 + 8
     - 10 cycles
     - 12 cycles
     - 14 cycles
   * - R context rows, row slots and ``east_r``
     - 6
     - 4
     - 4
   * - Words of a level in its two path SRAMs
     - {e1, e0} with beat 0, {e3, e2} with beat 1
     - {e3 ... e0} with beat 1, {e7 ... e4} with beat 3
     - two addresses per SRAM, three entries a word, written with beats 1, 2, 4 and 5
   * - Path slot
     - N mod 64
     - N mod 64
     - N mod 32, SRAM address {slot, word}
   * - Rate
     - one vector in 3 cycles (R stream), 366.7 M/s
     - one vector in 4 cycles, 275 M/s
     - one vector in 6 cycles, 183 M/s
   * - ID register
     - 0x4D4C_4404
     - 0x4D4C_4408
     - 0x4D4C_440C
   * - Tile cells, synthesized
     - 25,028
     - 26,482
     - 30,275
   * - Top's own cells, synthesized
     - 8,218
     - 13,000
     - 20,108
   * - List-empty bounds of Empty lists
     - as given there
     - 2 ``clk`` periods longer
     - 4 ``clk`` periods longer

Counted from the RTL in the same way as at M = 4 (4 cycles to tile 0, 8 (M/2 + 8) in the tiles and M/2 + 5
from tile 7's first beat to the first ``out`` beat, with 3 more at M = 12, where each path SRAM is read at two
addresses), a vector takes 109 cycles from z to its first ``out`` beat at M = 8 and 130 at M = 12. The
list-empty bounds each grow by M/2 - 2 ``clk`` periods, since the last beat leaves M/2 - 1 edges after the
event's edge. Only M = 4 is built. At M = 12 the top's RTL runs the top testbench's twelve design runs on cases
that the model writes for M = 12 (``make bench-top-m12``), and their latency without contention is judged
against 130 cycles; M = 8, and the tile's own testbench at M = 12, are not run. Every other format and the
register map stay as they are.

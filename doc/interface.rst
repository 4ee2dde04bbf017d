========================
Butterfly-MLD interface
========================

``mld_top`` is the detector as the chip sees it. R rows and z vectors enter as two valid/ready streams on the
west edge, the detected paths leave on the east edge without backpressure, and an AHB-Lite slave on the north
edge holds the threshold and margin of each level. ``mld_tile`` is the hardened tile, placed eight times inside
the top. Everything here is synchronous to the clock named in each table. Formats, arithmetic and the
reasons behind the figures are in the Butterfly-MLD specification.


mld_top
=======

Ports
-----

R stream, west edge:

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 8 56

   * - Name
     - Dir
     - Width
     - Clock
     - Description
   * - ``r_valid``
     - in
     - 1
     - ``clk``
     - A beat is on ``r_data``.
   * - ``r_ready``
     - out
     - 1
     - ``clk``
     - The block takes the beat at the end of this cycle if ``r_valid`` is high.
   * - ``r_data``
     - in
     - 144
     - ``clk``
     - Beat b (0 to 2) of an R row, row bits [144b+143 : 144b].

z stream, west edge:

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 8 56

   * - Name
     - Dir
     - Width
     - Clock
     - Description
   * - ``z_valid``
     - in
     - 1
     - ``clk``
     - A z vector is on ``z_data``.
   * - ``z_ready``
     - out
     - 1
     - ``clk``
     - The block takes the vector at the end of this cycle if ``z_valid`` is high.
   * - ``z_data``
     - in
     - 112
     - ``clk``
     - z[j] (signed 14-bit) in [14j+13 : 14j], j = 0 to 7.

Output, east edge, to the LLR generator:

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 8 56

   * - Name
     - Dir
     - Width
     - Clock
     - Description
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - A beat is on ``out_data``.
   * - ``out_tag``
     - out
     - 8
     - ``clk``
     - The vector's tag, sequence number mod 256 since the last core reset (bit 7 chunk parity, [6:0] index in
       the chunk).
   * - ``out_data``
     - out
     - 96
     - ``clk``
     - Paths 2b ([47:0]) and 2b + 1 ([95:48]) on beat b (b = 0 to M/2 - 1, so 0 and 1 at M = 4). A path
       holds the symbol index of level l in [4(l-1)+3 : 4(l-1)] and its metric in [47:32].

Clocks and resets, north edge:

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 8 56

   * - Name
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 833 ps in the 1.2 GHz grade (909 ps in the 1.1 GHz grade, releases 1.0 to 1.3).
   * - ``rst_n``
     - in
     - 1
     - none
     - Core reset, active low, asynchronous, at least 8 ``clk`` cycles low.
   * - ``hclk``
     - in
     - 1
     -
     - AHB-Lite clock, 2.5 ns, asynchronous to ``clk``.
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - AHB-Lite bus reset, active low, deasserted on an ``hclk`` edge, at least 4 ``hclk`` cycles low.

AHB-Lite slave, north edge:

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 8 56

   * - Name
     - Dir
     - Width
     - Clock
     - Description
   * - ``ahb_hsel``
     - in
     - 1
     - ``hclk``
     - Slave select.
   * - ``ahb_haddr``
     - in
     - 8
     - ``hclk``
     - Byte address. Bits [7:2] select the register.
   * - ``ahb_htrans``
     - in
     - 2
     - ``hclk``
     - Transfer type. NONSEQ and SEQ (bit 1 high) are transfers, IDLE and BUSY are not.
   * - ``ahb_hwrite``
     - in
     - 1
     - ``hclk``
     - High for a write.
   * - ``ahb_hsize``
     - in
     - 3
     - ``hclk``
     - Transfer size. Writes must be words (3'b010).
   * - ``ahb_hwdata``
     - in
     - 32
     - ``hclk``
     - Write data, in the data phase.
   * - ``ahb_hready``
     - in
     - 1
     - ``hclk``
     - The previous transfer on the bus has completed.
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``hclk``
     - Always 1 (no wait states).
   * - ``ahb_hrdata``
     - out
     - 32
     - ``hclk``
     - Read data, in the data phase of a read.
   * - ``ahb_hresp``
     - out
     - 1
     - ``hclk``
     - Always 0 (OKAY).

Scan, north edge:

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 8 56

   * - Name
     - Dir
     - Width
     - Clock
     - Description
   * - ``scan_en``
     - in
     - 1
     - both
     - Scan shift enable and test enable of every clock gate. Low in ``func``.
   * - ``scan_in``
     - in
     - 36
     - see text
     - Chain inputs. Tile k uses [4k+3 : 4k], the top's ``clk`` chains [34:32] and its ``hclk`` chain [35].
   * - ``scan_out``
     - out
     - 36
     - see text
     - Chain outputs, numbered as ``scan_in``.

In the RTL ``scan_in`` is not read and ``scan_out`` is 0. The chains are stitched after placement.

Timing
------

Every figure is the time outside the block, from the clock edge at the pin, at SS. Setup uncertainty is 27 ps
and hold uncertainty 8 ps on both clocks.

.. list-table::
   :header-rows: 1
   :widths: 44 14 42

   * - Ports
     - Mode
     - Budget
   * - ``r_valid``, ``r_data``, ``z_valid``, ``z_data``
     - ``func``
     - input delay 360 ps, driven by a ``BUFx2``
   * - ``r_ready``, ``z_ready``
     - ``func``
     - output delay 360 ps, 4 fF load
   * - ``out_valid``, ``out_tag``, ``out_data``
     - ``func``
     - output delay 410 ps, 4 fF load
   * - ``ahb_*`` inputs and ``hresetn``
     - ``func``
     - input delay 1.25 ns, driven by a ``BUFx2``
   * - ``ahb_hreadyout``, ``ahb_hrdata``, ``ahb_hresp``
     - ``func``
     - output delay 1.25 ns, 8 fF load
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - ``func``
     - a quarter of the period of the chain's clock each way, ``scan_en`` held at 0
   * - every port but ``rst_n``
     - ``shift``
     - 2.5 ns each way (a quarter of the 10 ns period)
   * - ``rst_n``
     - both
     - asynchronous, input delay a quarter of the grade's ``clk`` period (208 ps at 833 ps) and at most one
       period to its synchronizer, in both modes, no hold check

Streams
-------

A transfer happens at a ``clk`` edge at which both valid and ready are high. A source raises valid without
waiting for ready and then holds valid and data unchanged until the transfer. Ready may rise and fall in any
cycle.

An R row is three beats, beat 0 first. Rows follow one another with no marker, so the block counts beats from
the last core reset, and the first R beat accepted after it is beat 0 of row 0. A z vector is one beat, and the
first z accepted after a core reset is vector 0. Vector N is formed from row N and z vector N. The two streams
are independent: either may run ahead of the other, up to the buffer limits below.

``r_ready`` is low:

- while the core is in reset;
- while the row being received belongs in the bank that still holds a chunk whose 128 vectors have not all
  been dispatched (row N goes to bank (N / 128) mod 2);
- at a third beat, in a cycle in which the R buffer is read.

``z_ready`` is low:

- while the core is in reset;
- while 256 z vectors wait for dispatch;
- in a cycle in which the z buffer is read.

At M = 4 the block takes one vector every three cycles at full rate, which is an R beat in every cycle and a
z vector in one cycle of three.

Output
------

Each vector leaves as M/2 beats, with ``out_valid`` high in consecutive cycles, beat 0 first, and with
``out_tag`` constant over them. At M = 4 a list holds four paths and takes two beats. The specification's output
of 96 bits over four beats is the case M = 8. The next vector may follow in the next cycle. There is no
backpressure, so the receiver must take every beat. While ``out_valid`` is low, ``out_data`` and ``out_tag``
hold the values of the last beat. Before the first beat after a core reset their value is not specified.

An empty path (no survivor reached level 8 in that position) is sent as metric 0xFFFF with all symbols 0. A
vector whose list emptied at some level therefore still sends its two beats.

Without contention, the first beat of vector N leaves a fixed number of cycles after z N was accepted. The
figure and its parts are given in the specification, section Latency and rate. A vector is in contention when
its R row is not complete as its z is accepted, an earlier vector still waits for dispatch, the previous
dispatch was less than M/2 cycles (two at M = 4) before, or no threshold set has arrived since a core reset.
A row whose third beat is accepted at the same edge as its z is complete. Without other contention, a vector
whose row completes later leaves its first beat 91 cycles after the row's third beat.
At M = 4 the sustained rate is one vector every three cycles, set by the three R beats of a row.

Registers
---------

The AHB-Lite slave has no wait states and never answers with an error. A transfer is taken when ``ahb_hsel``,
``ahb_htrans[1]`` and ``ahb_hready`` are high at the end of its address phase. Write data is taken in the data
phase, the cycle after, and the register changes at the edge that ends the data phase. Writes whose
``ahb_hsize`` is not 3'b010 are ignored, and reads of any size return the whole register. Addresses not in the
table read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 14 12 8 46 20

   * - Address
     - Name
     - Access
     - Fields
     - Reset
   * - 0x00
     - ID
     - RO
     - [31:0] 0x4D4C_4400 + M
     - 0x4D4C_4404
   * - 0x04
     - STATUS
     - RO, W1C
     - [0] commit_pending (RO), [1] list_emptied (write 1 to clear, release 1.2), [31:2] 0
     - 0x0000_0000
   * - 0x08
     - COMMIT
     - WO
     - [0] write 1 to commit, [31:1] ignored. Reads 0.
     -
   * - 0x20 + 4(l-1), l = 1 to 8
     - LEVEL_l
     - RW
     - [15:0] threshold, [31:16] margin of level l
     - 0xFFFF_FFFF

A COMMIT write with bit 0 high copies all eight LEVEL registers, as they stand after every earlier write, into
the committed set in one ``hclk`` cycle, and sets commit_pending. A COMMIT write with bit 0 low does nothing.
The committed set is not readable. It resets to 0xFFFF_FFFF in every level and is the only set that crosses to
the core.

commit_pending is cleared when a transfer of the crossing whose snapshot was taken at an ``hclk`` edge after
the latest COMMIT is acknowledged by the core. A core reset can also clear it, when the acknowledge that the
reset returns to 0 ends such a transfer. The transfer that starts then carries the same set, and no vector
starts after the reset before the core has captured it, so the 160-cycle rule still holds. commit_pending
clears at most 8 ``clk`` + 8 ``hclk`` periods (26.7 ns) after the edge at which COMMIT takes effect, counted
from F3 + 7 (see Reset behaviour) when a core reset ends later. Every vector whose z is accepted 160 or more ``clk`` cycles
after STATUS has been read with commit_pending 0 uses the latest committed set at all eight levels. Before
that, each vector still uses one committed set at all eight levels, and the sets are used in commit order,
though a set may be skipped.

From release 1.2, list_emptied is set when a vector leaves with all M of its paths empty (metric 0xFFFF),
some ``hclk`` cycles after the ``clk`` edge that launches that vector's first beat on ``out_*``. It stays set
until a word write to STATUS with bit 1 high clears it. Writes with bit 1 low or of another size, and reads,
leave it as it is. It reads 0 after a bus reset, after both resets in either order, and after power-up,
until a real event sets it. A core reset alone leaves it as it is. The latency bound and what each reset does to events in flight are given
in the specification, section Empty lists.

Reset behaviour
---------------

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Ports
     - ``rst_n`` low (core reset)
     - ``hresetn`` low (bus reset)
   * - ``r_ready``, ``z_ready``
     - low, see below
     - unaffected
   * - ``out_valid``
     - low, see below
     - unaffected
   * - ``out_data``, ``out_tag``
     - not specified until the first beat after the reset
     - unaffected
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - 1 and 0, unaffected
     - 1 and 0
   * - AHB-Lite transfers
     - served as usual, registers keep their values, though STATUS.commit_pending may clear (see Registers)
     - ignored, registers take their reset values
   * - STATUS.list_emptied
     - unchanged. Events that the crossing has captured still set it, and those not yet captured are dropped.
     - cleared, and 0 in the first cycle after the reset. An event still waiting in the core at the end of
       the reset sets it after the reset, and one captured before the end is dropped.
   * - thresholds used by vectors
     - a committed set for every vector. The first vectors after the reset may still use the set of the
       transfer that was in flight when the reset began (started by the ``hclk`` side before the reset or in
       its first few ``hclk`` cycles). A set committed during the reset is used from its arrival with the next
       transfer on, within the 160-cycle rule, and commit order holds.
     - the default set (0xFFFF_FFFF), for every vector whose z is accepted 160 or more ``clk`` cycles after the
       reset ends

Let E1 be the first ``clk`` edge at which ``rst_n`` is sampled low and F1 the first at which it is sampled
high again. ``r_ready``, ``z_ready`` and ``out_valid`` are low in every cycle from E3 on (before E3 they may
still be high). No R or z beat is accepted from E4 until F4. ``r_ready`` and ``z_ready`` are high in the cycle
before F4, unless a buffer rule holds them low, so a beat offered then is taken at F4. The first R beat taken
is beat 0 of row 0 and the first z is vector 0, so both sources must restart after a core reset. A source that
does not restart misaligns R and z until the next core reset. Vectors in flight at the reset are lost, and a
vector whose beats had begun stops.

An address phase sampled at the first ``hclk`` edge at which ``hresetn`` is sampled high is served. A read
there returns the reset values, STATUS.list_emptied included, and a write takes effect. Masters issue no transfer while ``hresetn`` is low, and any that is presented
is ignored.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - Resource
     - Requests
     - Outcome
   * - Path SRAM of a level
     - a path write and a traceback read in one cycle
     - The read goes first. The write waits in the SRAM's one-entry buffer and is written in the next cycle.
       A read of the slot that the buffer holds cannot occur, because traceback reads come at least M/2
       cycles apart, so a read never finds the buffer full and none is served from it. An assertion in
       ``mld_pathmem`` checks this in every simulation.
   * - Path SRAM slot
     - vector N's read and vector N + 64's write
     - The read always comes first, at least 56 cycles before the write at M = 4.
   * - R buffer
     - a row write (third beat) and a dispatcher read in one cycle
     - The read wins. ``r_ready`` is low for that third beat, which is taken in a later cycle. Beats 0 and 1
       are staged in registers and never meet a read.
   * - R buffer row
     - its write and its read
     - A row is read only after its third beat has been written.
   * - R buffer bank
     - a row for a bank that still holds an undispatched chunk
     - ``r_ready`` stays low until the chunk's last vector has been dispatched. It may be high for the next
       chunk's first row from the edge at which the chunk's last row is read, 89 cycles before that vector's
       first output beat without contention (128 at M = 12).
   * - z buffer
     - a z write and a read in one cycle
     - The read wins and ``z_ready`` is low in that cycle.
   * - Committed set
     - a COMMIT and the start of a crossing transfer at one ``hclk`` edge
     - The transfer carries the set from before the COMMIT. The new set goes with the next transfer, and
       commit_pending stays set until that transfer is acknowledged.
   * - Committed set
     - a LEVEL write or a COMMIT while a transfer runs
     - The snapshot is taken only when a transfer starts, so the running transfer is unaffected and the write
       or commit goes with the next transfer.
   * - LEVEL_l
     - a write, then a read of the same register in the next transfer
     - The read returns the new value.
   * - LEVEL_l
     - a read, then a write in the next transfer
     - The read returns the old value.
   * - LEVEL_l and COMMIT
     - a LEVEL write, then COMMIT in the next transfer
     - The committed set includes the write.
   * - LEVEL_l and COMMIT
     - COMMIT, then a LEVEL write in the next transfer
     - The committed set does not include the write.
   * - STATUS
     - COMMIT, then a STATUS read in the next transfer
     - commit_pending reads 1.
   * - STATUS
     - a COMMIT at the same edge as an acknowledgement
     - commit_pending stays set, since that transfer's snapshot was taken before the COMMIT.
   * - STATUS.list_emptied
     - a clear (word write with bit 1 high) at the same ``hclk`` edge as a set by the crossing
     - The set wins. The bit stays 1, and a read in the next transfer returns it.
   * - STATUS.list_emptied
     - a clear, then a read in the next transfer
     - The read returns 0, unless a set came at the clear's edge or later.
   * - STATUS.list_emptied
     - a set, and a read whose data phase begins at the setting edge
     - The read returns 1.
   * - STATUS.list_emptied
     - a clear, or a set by the crossing, at the first ``hclk`` edge at which ``hresetn`` is sampled low
     - The reset wins, and the bit is 0. No transfer sets it while the reset lasts.
   * - STATUS.list_emptied
     - an access in the first cycle after a reset ends (either reset, any order)
     - A read returns 0 for bit 1, unless a core reset alone ended and the bit was already set.
   * - Pending set of the core
     - an arrival at the edge of a dispatch that takes the mark
     - The order is free. Either way the vector uses one whole committed set.
   * - Registers and streams
     - AHB-Lite traffic during a core reset, or stream traffic during a bus reset
     - Each side runs as usual.


mld_tile
========

The tile is one tree level. It takes a vector as M/2 beats of two survivor words on ``west_``, and sends its M
survivors as M/2 beats on ``east_``, together with their path entries on ``path_``. At M = 4 that is two beats
in and two beats out. Every input and every output is registered inside the tile. All ports are on ``clk``.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Name
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock.
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low, from the top's reset stage. The tile adds one more stage.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable and test enable of every clock gate.
   * - ``scan_in``
     - in
     - 4
     - Chain inputs. Not read in the RTL.
   * - ``scan_out``
     - out
     - 4
     - Chain outputs. 0 in the RTL.
   * - ``west_valid``
     - in
     - 1
     - A beat is present.
   * - ``west_first``
     - in
     - 1
     - The beat is the first of a vector.
   * - ``west_level``
     - in
     - 3
     - Level minus 1 of the work this tile does on the vector (0 for level 1).
   * - ``west_tag``
     - in
     - 8
     - The vector's tag.
   * - ``west_slot``
     - in
     - 6
     - The vector's slot, sequence number mod 64.
   * - ``west_mark``
     - in
     - 1
     - The vector carries the new-set mark.
   * - ``west_surv``
     - in
     - 256
     - Parents 2b ([127:0]) and 2b + 1 ([255:128]) on beat b.
   * - ``west_r``
     - in
     - 432
     - The vector's R row.
   * - ``east_valid``
     - out
     - 1
     - A beat is present.
   * - ``east_first``
     - out
     - 1
     - The beat is the first of a vector.
   * - ``east_level``
     - out
     - 3
     - ``west_level`` + 1, mod 8.
   * - ``east_tag``, ``east_slot``, ``east_mark``
     - out
     - 8, 6, 1
     - As received on ``west_``.
   * - ``east_surv``
     - out
     - 256
     - Survivors 2b ([127:0]) and 2b + 1 ([255:128]) on beat b.
   * - ``east_r``
     - out
     - 432
     - The vector's R row.
   * - ``path_valid``
     - out
     - 1
     - A path write beat is present.
   * - ``path_slot``
     - out
     - 6
     - The vector's slot.
   * - ``path_beat``
     - out
     - 3
     - Beat index b, 0 to M/2 - 1 (0 and 1 at M = 4).
   * - ``path_entry``
     - out
     - 12
     - Path entries of survivor 2b ([5:0]) and 2b + 1 ([11:6]), each {parent, symbol}. The width is
       2 (log2(M) + 4).
   * - ``cfg_threshold``
     - in
     - 16
     - Threshold of this tile's level.
   * - ``cfg_margin``
     - in
     - 16
     - Margin of this tile's level.

Timing
------

.. list-table::
   :header-rows: 1
   :widths: 44 14 42

   * - Ports
     - Mode
     - Budget
   * - ``west_*``, ``cfg_*``, ``rst_n``
     - ``func``
     - input delay 350 ps
   * - ``east_*``, ``path_*``
     - ``func``
     - output delay 500 ps
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - ``func``
     - a quarter of the period each way, ``scan_en`` held at 0
   * - every port
     - ``shift``
     - 2.5 ns each way

Protocol
--------

A vector is M/2 consecutive beats (two at M = 4) with ``west_valid`` high, the first with ``west_first`` high.
The context (``west_level``, ``west_tag``, ``west_slot``, ``west_mark``) and ``west_r`` are constant over the
vector's beats, and the tile samples them at the first. A new vector may start in the cycle after the last beat
of the one before, or in any later cycle.

If the first beat of a vector is on ``west_`` at edge t, its first beat is on ``east_`` at edge t + M/2 + 8
(t + 10 at M = 4), and its output beats are consecutive. The ``path_`` beats come in the same cycles as the
``east_`` beats. While ``east_valid`` is low, every other ``east_`` output holds the value of the last beat,
and the same holds for ``path_``. Before the first beat after a reset these values are not specified.

A vector with ``west_mark`` high and every later vector up to the next mark use the ``cfg_`` values present
while the marked vector is in the tile. ``cfg_`` must be stable from the marked vector's first beat on
``west_`` until its first beat on ``east_``. A vector that arrives before the marked one keeps the earlier
values for all its pairs, even when the two vectors overlap in the tile. After reset and before the first
mark the tile uses 0xFFFF for both threshold and margin.

Reset
-----

``rst_n`` must be low for at least 4 ``clk`` cycles at the tile's pin. The top delivers at least 7. If it is
first sampled low at edge T1, the tile's logic takes its reset values at T2 and ``east_valid`` and
``path_valid`` are low from T2 on. If it is first sampled high at U1, beats on ``west_`` are ignored up to U1,
and a beat at U2 or later is taken. After a reset the first beat taken must be a first beat. A vector that
was inside the tile at the reset is lost, and its output stops.

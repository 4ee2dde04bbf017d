First clock tree report of both levels
======================================

The tile has one clock, ``clk``, which reaches 7,734 flops, 88 of them from
the tree alone and 7,646 behind its 39 clock gates (ICG cells). The top
has two. Its ``clk`` tree feeds 2,614 flops, the 24 SRAMs, 39 clock gates and
the ``clk`` pins of the eight tiles, and its ``hclk`` tree feeds 781 flops and
10 clock gates. This record gives the insertion delay and skew of each tree at
SS and FF, and the spread between the tiles once they are linked flat.

How it was measured
-------------------

``make clock-report`` (scripts/clock.mk) copies each level's routed netlist
and SPEF, drops the fill and tap cells, and runs one OpenSTA session for each
level and corner, the tile and the top side by side on 4 pinned threads each.
A session reads the kit's cell views of its corner, at the top also the tile's
Liberty view of that corner and the SRAM views, then the SPEF and the
level's functional SDC as sign-off reads it (``scan_en`` held low), with the
clocks propagated. It writes the late rising arrival at every sink, with the
SDC's 5% derate, to ``sinks.csv``. The summary (``build/clock/clock_report.txt``
and ``.csv``) gives the count, minimum, mean and maximum arrival and their
spread (the skew) for each group. "Registers" are the flops and SRAMs, whose
spread is the clock's skew. The tile pins and the clock gates are reported
apart, since their arrival is only part of the way to a register.

The spread between the tiles comes from flat timing, whose session now writes
each side's mean register arrival to ``clock_arrivals.csv``. The report fails
unless flat timing read the same top netlist and SPEF as its own sessions
(their MD5 sums are compared).

The run used commit ``00998d0`` and these inputs:

=================================================== ============== ==================
File                                                Written        Source
=================================================== ============== ==================
``build/flow/mld_tile/final.v``, ``final.spef``     07:11          routed tile
``build/flow/mld_tile/mld_tile_{ss,ff}.lib``        07:12          tile views
``build/flow/mld_top/final.v``, ``final.spef``      14:00          top with the grid of ``da41e48``
``build/flat/func_{ss,ff}/clock_arrivals.csv``      14:59 run      flat timing, same top
=================================================== ============== ==================

Results
-------

Arrivals and skews are in ps.

========================= ====== ======================= ====== ======================= ======
Sinks                     Count  SS min / mean / max     Skew   FF min / mean / max     Skew
========================= ====== ======================= ====== ======================= ======
Tile, flops               7,734  297.4 / 307.3 / 315.1   17.6   165.6 / 174.4 / 184.2   18.6
Tile, clock gates         39     142.3 / 204.5 / 273.3   131.0  81.9 / 116.8 / 155.2    73.3
Top clk, flops            2,614  588.1 / 606.7 / 624.0   35.8   336.9 / 350.0 / 360.0   23.1
Top clk, SRAMs            24     604.5 / 612.4 / 618.6   14.1   340.9 / 347.5 / 354.6   13.8
Top clk, registers        2,638  588.1 / 606.8 / 624.0   35.8   336.9 / 350.0 / 360.0   23.1
Top clk, tile clk pins    8      291.1 / 303.6 / 311.3   20.1   168.5 / 179.1 / 185.4   16.9
Top clk, clock gates      39     409.1 / 537.6 / 583.0   173.9  241.8 / 309.1 / 341.6   99.9
Top hclk, flops           781    300.3 / 304.9 / 308.4   8.1    168.6 / 177.1 / 181.0   12.3
Top hclk, clock gates     10     156.3 / 213.3 / 242.0   85.8   94.8 / 125.4 / 142.3    47.5
========================= ====== ======================= ====== ======================= ======

Between the tiles, in the flat timing run of 14:59 (functional mode), each
tile's mean register arrival is given with its offset from the mean of the
top's registers (606.8 ps at SS, 350.0 ps at FF), beside the top's own arrival
at the tile's ``clk`` pin:

======== ========== ========== ======== ========== ========== ========
Tile     Pin, SS    Flat, SS   To top   Pin, FF    Flat, FF   To top
======== ========== ========== ======== ========== ========== ========
u_tile0  311.3      607.3      +0.6     184.5      355.1      +5.1
u_tile1  311.3      607.3      +0.6     184.5      355.1      +5.1
u_tile2  309.4      606.5      -0.3     182.6      354.3      +4.3
u_tile3  304.5      599.7      -7.0     178.0      347.5      -2.4
u_tile4  291.6      587.5      -19.3    168.9      339.5      -10.5
u_tile5  291.1      586.9      -19.9    168.5      338.9      -11.1
u_tile6  302.3      597.9      -8.8     180.4      350.2      +0.2
u_tile7  307.7      605.7      -1.1     185.4      357.8      +7.8
======== ========== ========== ======== ========== ========== ========

The tiles' means spread over 20.4 ps at SS and 18.9 ps at FF. Over every flop
and SRAM of the flat design, ``clk`` arrives within 46.7 ps at SS (577.3 to
624.0) and 38.9 ps at FF. The spread between the tiles follows that of their
pins, because every copy has the same tree behind its pin. The flat mean is
the pin arrival plus 295.2 to 298.0 ps at SS (169.5 to 172.3 ps at FF).
The two middle tiles, ``u_tile4`` and ``u_tile5``, get the clock about 20 ps
before the others at SS.

The top that was routed at 07:14, before the grid change, gave 23.6 ps of
``clk`` skew over its registers at SS (25.2 at FF), 10.5 ps between the tile
pins and 13.0 ps between the tiles' flat means (``build/clock/layout-0714``,
with the flat run of 12:02). The rebuild with the new grid thus widened the
top's ``clk`` skew at SS by 12 ps and the spread between the tiles by 7 ps.
Flat timing still met setup and hold on it (see "Flat timing of the top in
shift mode").

What failed or went unchecked
-----------------------------

The check was seen to fail on a missing SPEF. With
``CLOCK_OUT=build/clock/bad CLOCK_TOP_SPEF=build/clock/bad/no-such-dir/final.spef``
it stopped at ``clock: missing input build/clock/bad/no-such-dir/final.spef``,
ran no session, wrote ``CLOCK REPORT FAIL`` with every session missing, and
exited non-zero. A run on the rebuilt top against the flat arrivals of the old
one first passed, which is why the report now compares the inputs' sums. Run
again on those files, it failed with ``flat timing read another mld_top.v than
this report``. The top's first session had also stopped on the SRAM and tile
outputs that drive nothing (961 drivers without parasitics, 4.2% of the
top's nets), so only unannotated drivers with a load now count, and there are
none at either level.

The tile measured alone has 9 to 12 ps more insertion at SS (2 to 5 ps at
FF) than the same tree in flat timing. The tile's SDC puts a driving cell on its
``clk`` port, and the tile alone reads the flow's SPEF while flat timing reads
sign-off's. Both were tried at SS on the same tile netlist with
``scripts/clock_report.tcl``, one change at a time (mean flop arrival, ps):

============================================================ ========
Session                                                      Mean
============================================================ ========
As reported: flow SPEF, functional SDC                       307.3
Flow SPEF, SDC without ``set_driving_cell``                  286.7
Sign-off's SPEF (tile sign-off run of 078c99e), SDC as is    305.7
============================================================ ========

The driving cell (BUFx2 at the ``clk`` port) adds 20.6 ps, the SPEF 1.6 ps.
Flat, the tiles' trees take about 295 to 298 ps from their ``clk`` pin (flat mean
less the arrival at the pin in the table above), which lies between the tile
driven by a BUFx2 and the tile driven ideally: the top's clock buffer drives
the pin with a sharper edge than a BUFx2 would. The difference is therefore
the port's driving cell, which the tile's views leave out (they are written
from the SDC without ``set_driving_cell``). The FF corner was not rerun.

Not checked: the TT corner, the shift mode, early and falling arrivals (hold
skew), and the flow's own skew reports. The report holds the figures to no
limit, since the specification gives none for insertion or skew beyond what
sign-off checks at the port registers.

Scan shift and four-state reset checks
======================================

Both of the project's own simulation checks were run at commit ``b10c1ed``
(M = 4) on the netlists then in the build folder: the tile's first placed
netlist with its chains (``4_place_scan.v``), the top's placed DEF written out
as a netlist, and both levels' synthesized netlists. Every run is four-state in
the simulator, with the kit's behavioural cell models and their specify blocks
off. The kit models only its RVT cells, so the LVT and SLVT cells run on
renamed copies of them that are made at run time in the build folder.

Scan shift
----------

``make scan-shift-tile`` and ``make scan-shift-top`` first trace every chain of
the level in the netlist, from ``scan_in`` through scan flip-flops, buffers and
inverters to ``scan_out``. The trace gives each chain's length and inversion and
fails on a chain with no successor or two, on a flop reached twice, on a chain
that ends at another chain's ``scan_out``, and on a scan flop in no chain. The
testbench then holds ``scan_en`` high, runs every clock at 10 ns, and shifts
into each chain a walking one (placed differently in each chain), then
pseudo-random bits, each part the longest chain plus 16 bits long, then zeros
until every random bit has come out. Each bit must appear at its ``scan_out``
after exactly the traced length, inverted where the chain inverts; X or Z is a
miss. At the top the tiles are black boxes, so only the top's own four chains
shift.

===== ===== ======= ========== ============ ============ =========
Level Chain Clock   Flops      Inverting    Bits checked Missed
===== ===== ======= ========== ============ ============ =========
tile  0     clk     1,933      yes          3,902        0
tile  1     clk     1,934      no           3,901        0
tile  2     clk     1,933      yes          3,902        0
tile  3     clk     1,934      no           3,901        0
top   32    clk     870        no           1,776        0
top   33    clk     871        yes          1,775        0
top   34    clk     871        yes          1,775        0
top   35    hclk    780        no           1,866        0
===== ===== ======= ========== ============ ============ =========

All 7,734 scan flops of the tile and all 3,392 of the top are in a traced
chain. Neither level has an inverter on a chain, so each chain inverts when
its length is odd. The tile's run takes 6.6 s in all (2.1 s of simulation,
5,834 shift cycles), the top's 8.3 s with the netlist written from the DEF
(3.5 s of simulation).

To see the check fail, copies of the tile's netlist were broken in
``build/scan_shift/broken`` and run through the same target and, with the
good netlist's chain file, through the simulation alone:

=================================== ==================================================== ===================================
Broken copy                         Trace                                                Simulation
=================================== ==================================================== ===================================
chain 0 cut before its last flop    FAIL, 0 successors after ``u_metric.part_high[71]``  FAIL, 1,157 of 3,902 bits missed
``scan_out[0]`` and ``[1]`` swapped FAIL, chains 0 and 1 end at each other's port        FAIL on chains 0 and 1
chain 2 expected not to invert      (file edited)                                        FAIL, 3,902 of 3,902 bits missed
chain 1 expected one flop longer    (file edited)                                        FAIL, 1,316 of 3,903 bits missed
=================================== ==================================================== ===================================

The cut copy failed the target as follows::

  scan_chains: chain 0 on clk: 1932 flops, not inverting, to None (0 successors after u_metric.part_high[71]$_DFF_P_)
  scan_chains: FAIL chain 0 on clk: 0 successors after u_metric.part_high[71]$_DFF_P_
  scan_chains: FAIL 1 scan flops in no chain, such as u_ctrl.reset_hold$_DFF_P_

A missing netlist and a missing chain file also fail (``scan-shift: no netlist``,
and the simulator's ``cannot find include file``).

Four-state reset
----------------

``make xcheck-tile`` and ``make xcheck-top`` run each level from an all-X
start, on the RTL and on the synthesized netlist (at the top, with the tile's
synthesized netlist in each tile). Reset is held for the specification's
minimum: ``rst_n`` for 4 cycles at the tile, ``rst_n`` for 8 ``clk`` cycles and
``hresetn`` for 4 ``hclk`` cycles at the top. From its release, every control
output is sampled in the middle of every cycle of its clock and must be 0 or 1.
The inputs stay idle for 300 cycles, and then traffic follows. At the tile, a
vector of random beats arrives every three cycles for 300 cycles. At the top,
the ID and status registers are read, two level registers are written and
committed over AHB-Lite, and random R rows and vectors are offered for 400
cycles.

========= ======= ============================================= ========== ======
Level     View    Cycles checked                                Traffic    Time
========= ======= ============================================= ========== ======
tile      RTL     640                                           200 beats  0.2 s
tile      netlist 640                                           200 beats  1.2 s
top       RTL     940 ``clk``, 342 ``hclk``                     266 beats  0.4 s
top       netlist 940 ``clk``, 342 ``hclk``                     266 beats  16.4 s
========= ======= ============================================= ========== ======

No sample was unknown. The traffic columns count ``east_valid`` beats at the
tile and ``out_valid`` beats at the top, and the netlists gave the same counts
as the RTL.

To see the check fail, a copy of the tile's control unit was made in
``build/xcheck/broken`` with the reset of ``east_valid`` removed, and run
through ``xcheck-tile-rtl`` and ``xcheck-top-rtl``. Because ``east_valid``
also keeps the output schedule going, it stays unknown after reset::

  xcheck: 3.640 ns: east_valid x, path_valid x
  ERROR: tb/xcheck_tile_tb.sv:88: XCHECK FAIL: 310 of 640 cycles with an unknown control output
  ERROR: tb/xcheck_top_tb.sv:143: XCHECK FAIL: 423 samples with an unknown control output in 940 clk and 342 hclk cycles

Not run
-------

The routed netlists do not exist yet. ``scan-shift-tile`` takes the newest
netlist in the tile's flow folder, so it will pick them up. The top's flow
writes no netlist, so the check writes one from the placed DEF. That DEF is
older than the tile's latest flow run, which followed an RTL change, so the top
was not placed again around the new tile. The broken copy was not taken through synthesis, so the netlist view of
the reset check was seen to fail only through the missing-file case.

Full scan at the top and rst_n's shift-mode delay
=================================================

Release 2.1 had two faults in its constraints and flow (review rows I29 and I30). The top's shift-mode
constraints gave ``rst_n`` a maximum input delay of 227.25 ps, a quarter of the 1.1 GHz grade's 909 ps
written by hand, where the functional file reads the period setting (208.25 ps at 833 ps). And the top's
flow settings kept the first stages of its three synchronizers off the scan chains by name, so the top was
not full scan, and neither the swap's check nor the chain checks saw them. Both are mended in one new layout
of the top. The tile's layout and views are byte-equal to release 2.1's (SHA-256 of its DEF, netlist, GDS,
LEF and three Liberty views, rebuilt from ``615beb5`` on eight threads).

The checks, and what they failed on
-----------------------------------

``make check-periods`` reads both modes' constraints of each level with stub commands at the grade's period
and at a probe period of 1041.25 ps, and searches the constraints, flow, scripts, tool files and sign-off
settings for any value equal to an eighth-multiple of either grade's period. On release 2.1's shift file
(``make check-periods-plant``)::

   check-periods: FAIL constraints/mld_top_shift.sdc at 833.0 ps: rst_n maximum input delay 227.25 ps, a quarter of the period is 208.25
   check-periods: FAIL mld_top at 833.0 ps: rst_n input delays func 208.25/0, shift 227.25/0 differ between modes
   check-periods: FAIL constraints/mld_top_shift.sdc:64: 227.25 is 2/8 of 909 ps, written by hand: set_input_delay {*}$core -max 227.25 [get_ports rst_n]

The same plant with 208.25 written by hand fails only at the probe period and in the search. The search
found nothing else: the tile's 350 and 500 ps budgets are the plan's own figures, not fractions of the
period, and the locked limits state the period itself. ``make views`` now also reads ``rst_n`` in the top's
hand-off SDCs of every mode and corner, which failed on a copy with 227.25 ps in ``mld_top_shift_ff.sdc``.

The chain trace (``scripts/scan_chains.py``) and the floorplan check now count every flop and latch, scan
flop or not. On release 2.1's placed top, rebuilt from ``615beb5``::

   scan_chains: 3403 flops, 3400 in the traced chains, 0 unused spares off the chains with every input tied
   scan_chains: FAIL 3 flops in no chain, such as u_cfg_cdc.u_sync_ack.sync_stage1_q$_DFF_P_ (DFFHQNx1) ...
   FAIL  3403 flops, every one in a chain (3 not: u_cfg_cdc.u_sync_ack.sync_stage1_q$_DFF_P_ ...)

Release 2.1's trace passed the same netlist, and passes the netlists of ``make scan-chains-plant``, which
turns each first stage of the new placed top back into release 2.1's plain flop. The new trace fails each of
them on that flop alone.

Layout
------

Slack in ps, setup at SS and the worst hold of SS and FF. Sign-off ran ``signoff run ... --only
timing,clocks,crossings`` on each routed top. Attempts 1, 2, 3 and 5 are commits ``df52391``, ``88b86a5``,
``94ed6d9`` and ``cc5920d``; attempt 4 is the third with the reach changed in the working tree.

=== ========================================================= =========== =========== =====================
No. Change                                                    Flow, route Sign-off    Result
=== ========================================================= =========== =========== =====================
1   first stages on the chains, ahead of their second stage   +7.7, +6.6  +8.5, +4.2  clocks fail
2   the advanced path SRAMs on a clock buffer of their own    +3.5, +7.6  +6.0, +3.7  pass; a spare between
                                                                                      a synchronizer's stages
3   no spare flop ahead of a second stage                     +6.5, +8.3  +5.3, +8.2  pass; spares 2.03%
4   spare reach 35 um in place of 34                          +5.3, +6.7  -1.4, +6.7  setup fails
5   10 ps of setup kept after global route, as in the tile    +9.4, +7.1  +6.3, +5.4  pass
=== ========================================================= =========== =========== =====================

Attempt 1. The three more chained flops and the new chain order moved the placement, and the tree builder
put three path SRAM write buffer gates on a leaf net that the advance of the SRAMs' clock then joined with
four SRAM clock pins. That net grew to 115 um. Its driver switched at 391.5 ps and its far sinks at 445 to
466 ps, so SRAM 8's write buffer registers came 49.9 ps after the mean of the port registers::

   fail port_skew/func/SS/clk: 0.04987 ns (at most 0.04165), u_pathmem.g_macro[8].buffer_data_q[6]$_DFF_P_/CLK at 0.4836, mean 0.4338; 1 of 422 port registers over

Attempt 2 gives each group of advanced SRAMs a copy of the largest clock buffer, on the input of the driver
of the net that they would have joined, at the middle of their clock pins below the macro row. The tree's
own nets keep their loads, and the clocks check passed. The chain trace of the routed netlist then showed a
spare flop, spliced at the tree stage just ahead of its nearest register, between the core reset
synchronizer's two stages, where its scan input hung on the synchronizer's path::

   scan_chains: FAIL synchronizer first stage u_reset_sync.sync_stage1_q$_DFF_P_ stands ahead of spare_c01r3a_dff0, not of its second stage u_reset_sync.sync_stage2_q$_DFF_P_

Attempt 3 keeps spares away from second stages. ``make spare-report`` then failed: the spare plan's reach
of 34 um had added two more groups along the north edge, for port buffers 34.6 and 34.7 um from the others,
and the 27 groups took 2.03% of the top's cell area against the specification's 2%. Attempt 4 sets the
reach to 35 um, which keeps release 2.0's 25 groups (1.91%, no logic cell more than 34.8 um from a full
group). Sign-off then missed setup by 1.4 ps where the routed flow read +5.3 ps::

   fail setup/func/SS: -0.001432 ns (at least 0), z_data[55] to u_zbuf.u_ram.u_macro/wd_in[55]; 1 of 13665 endpoints miss, by 0.001432 ns in all

The top repaired setup after global route with no margin, the tile with 10 ps. Attempt 5 gives the top the
same 10 ps and is the release layout. Its routed chains:

======= ====== ======= ========= ================================================
Chain   Clock  Flops   Inverts   First stage
======= ====== ======= ========= ================================================
32      clk    884     yes       ``u_reset_sync.sync_stage1_q``, third
33      clk    883     no        ``u_cfg_cdc.u_sync_req.sync_stage1_q``, 854th
34      clk    883     yes       -
35      hclk   790     yes       ``u_cfg_cdc.u_sync_ack.sync_stage1_q``, ninth
======= ====== ======= ========= ================================================

Flat timing
-----------

``make record`` on a fresh clone of ``cc5920d`` passed 46 of its 47 steps. Flat timing of the top with its
tiles' netlists and parasitics failed hold at FF in both modes::

   func at FF ... hold WNS -9.8 ps, hold TNS -342.2 ps
   z_data[58] to u_zbuf.u_ram.u_macro/wd_in[58]: clock network delay 287.06 at the input, 349.89 at the SRAM, -9.85 slack

The top's sign-off gives the same path +7.6 ps. Flat timing counts the port budgets from the mean arrival
over every register, the tiles' included, and this tree put the tiles' means 11.0 to 27.5 ps before the top's
own registers at FF (``make clock-report``; release 2.0 had them 8.9 ps after). The top's sign-off and its
hand-off SDCs count from the top's registers. One more layout tried to pad the west inputs for the flat
reference, by repairing their hold in layout as if they could change 20 ps before the top's mean. The flow's
setup then fell to +0.4 ps on ``r_data[127]`` into R SRAM 6, which is clocked 62 ps before the mean, so the
padding would cost more setup than these paths have, and it was not taken. The miss stands in
signoff/pending; the fix is the tree's balance of the tiles against the top's registers.

Not checked
-----------

No test pattern generation or fault simulation was run, so the capture-mode coverage of the three first
stages is not known. The first stages are now mux-D flops, whose scan input adds a little load to the
previous flop and whose mux sits in the crossing's path. Sign-off's crossings check passes them, and row G7
still has no figure for the synchronizers' mean time between failures. The top's setup follows the tree, as
before (run record "First layout of both levels at 833 ps").

Second sign-off of the top: its supply grid
===========================================

The top's first whole sign-off run (signoff-top-first) was open on static IR
drop alone, 3.44% on VDD and 3.06% on VSS against the top's 2% share, with
the worst pins at the path SRAMs on the north edge. This record covers the
grid change that closed it and the whole run that followed.

Cause
-----

A 64x28 path SRAM draws about 5.6 mA in sign-off's analysis, which adds the
specification's 0.8 mW to the 3.1 mW that the kit's Liberty gives at the
workload, through a 14.6 x 6 um outline. Its supply pins are eight M4 rails.
The first grid reached them with the core's straps only: three M5 straps of
0.12 um, each joined to the one M6 strap over the SRAM by a pair of V5 cuts,
and that M6 strap ran up to 10 um sideways to the one M7 strap that crossed
the SRAM. The current table of the analysis (``ir/VDD.current.csv``) showed
4.3 mA in that single M7 segment and 1.9 mA in the M6 segment beside it.

The first run also fed each supply over the whole length of its M9 straps,
which is kinder than the plan's model of the chip above the block: feed
points every 50 um along each strap. With those points and a first step of
SRAM straps on M5 and M6 only, VDD still dropped 3.66%: the M9 strap carried 2.5 mA
over the 13 um from its last point (y = 175 um) to the M8 strap above the
SRAM row, and the M8 strap carried 2.8 mA over 9 um.

Fix
---

- The SRAMs get a grid of their own (flow/top/3_power.tcl): M5 straps of
  0.312 um and M6 straps of 0.288 um at a 2.16 um pitch, M7 straps of
  0.544 um at 4.32 um, joined down to the M4 pins and up to the M8 straps.
- The M8/M9 mesh goes from a 20 um to a 10 um pitch, so each M9 strap and
  each M8 strap carries half the current.
- signoff/mld_top.toml gives the feed points, one every 50 um along each M9
  strap from 25 um, generated from the routed DEF by scripts/feed_points.py.
  ``make signoff`` checks them against the routed top before it runs.

============================ ================== ========================= =========================
Layout and feed              Commit             VDD                       VSS
============================ ================== ========================= =========================
First grid, whole straps     e236216            3.44% (24.1 mV)           3.06% (21.4 mV)
Own SRAM M5/M6, 50 um points (not committed)    3.66% (25.6 mV)           not run
Final grid, 50 um points     da41e48            1.77%                     1.52%
============================ ================== ========================= =========================

The last row is sign-off's ``--only ir`` run on the routed top of commit
``da41e48``::

   FAIL  ir           2 of 4 items passed, 594 s
           fail pending/drop/VDD: nothing fails under the pending row mld_top:ir:drop/VDD: remove the row
           fail pending/drop/VSS: nothing fails under the pending row mld_top:ir:drop/VSS: remove the row
           note: static, with ideal supplies: VDD at the 264 points of power.sources; VSS at the 268 points of power.sources

Both drops now lie under the share, and the two pending rows were removed.
The routed top kept 0 router violations, setup at SS rose from +16.3 ps to
+34.9 ps and hold at FF was +7.1 ps in the flow's own report.

The IR split (scripts/ir_split.py, ``make ir-split``) stacks the top's worst
drop at a tile's pins on the tile's own worst drop. On the first run's tables
it read 0.98% for VDD and 1.05% for VSS stacked, against 3%, with the tile at
0.30% and 0.34% of its 1%; it was seen to fail on a missing table.

Not checked
-----------

The SRAMs' power in the analysis is the kit's Liberty figure plus the
specification's estimate, as sign-off adds ``macro_mw`` to each instance, so
the SRAM currents are about five times the specification's 0.8 mW for a
64x28. That is pessimistic, and no run with the estimate alone was made.
Current density is not judged, since ASAP7 gives no limit.

Whole run
---------

The whole run ``signoff run signoff/mld_top.toml --record -j 10`` on commit
``a0fd7e3`` (the layout of ``da41e48``, with the bench of ``d694e99``) took
55 minutes, 47 of them in DRC, and ended::

   PASS  ir           2 of 2 items passed, 913 s
   PASS  lvs          7 of 7 items passed, 970 s
   PASS  drc          3 of 3 items passed, 2796 s
   PASS  mutants      2 of 2 items passed, 1381 s
   figures: ... power_mw=251.75 period_ns=0.909 setup_slack_ns=0.021478 hold_slack_ns=0.00601
   SIGNOFF PASS mld_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures are in runs/signoff.csv. The IR split on this run and the tile's
last whole run (``make ir-split`` reads the same tables) gave:

============ ========= ========= ================ ==========
Rail         Tile      Top       Top at tile pins Stacked
============ ========= ========= ================ ==========
VDD          0.304%    1.769%    0.765% (u_tile1) 1.069%
VSS          0.335%    1.522%    0.650% (u_tile6) 0.986%
============ ========= ========= ================ ==========

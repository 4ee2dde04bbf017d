Flat timing of the top in shift mode
====================================

Flat timing (``make flat-timing``) links the routed top with its eight tiles
as the tile's own routed netlist and SPEF, and times it at SS and FF in the
functional and the shift mode. Its first run (see "First flat timing of the
top with its eight tiles") passed the functional mode and failed the shift
mode, in which 98.6% of the registers had no clock. This record covers the
cause, the fix in the check's own session script and the runs that followed.

Cause
-----

The shift SDC holds ``scan_en`` at 1 by case analysis when ``SIGNOFF_MODE`` is
set, and the check read it that way. Every clock gate in both levels is an
ASAP7 ICG cell whose SE pin is tied to ``scan_en``, and OpenSTA passes no
rising edge through an ICG cell whose SE (or ENA) is held at 1. Only the 891
registers that sit on no gate had a clock (174 clk and 13 hclk flops of the
top, 88 flops in each tile), so 64,400 of 65,291 registers and their paths went untimed,
and the 2% rule failed the mode at both corners.

Fix
---

The shift session now reads the shift SDC without ``SIGNOFF_MODE``, so
``scan_en`` stays free and every clock passes every gate. Nothing in the
constraints or the design changes. The session times every SI path at the
shift period (10 ns), together with the functional D paths at that period and
the paths from ``scan_en`` itself, which is a superset of the paths that shift
mode has. Sign-off itself keeps reading the SDC with ``scan_en`` held.

The first run with ``scan_en`` free (10:31) showed two more things, which the
session script now handles:

- ``scan_en`` has an input delay on each clock, and nothing cut the crossed
  pairs, so the hclk delay failed hold at every clk flop's SE pin (-204.4 ps
  at SS, -116.7 ps at FF, TNS -79.6 ns at SS). In shift mode ``scan_en`` is
  held, so this path does not exist there. The session cuts the two crossed
  pairs exactly as the layout flow's functional SDC does. The paths from
  ``scan_en`` to the SE pins of its own clock stay timed.
- The paths from ``scan_en`` to the 65,000 SE pins filled the 1,000 worst
  setup endpoints, so no path inside a tile was found and the session
  stopped. When a tile is missing there, the search now runs again from the
  registers' clock pins, which took about two minutes a session.

The session also checks every SI pin for a setup and a hold slack, and the
summary fails a shift mode where over 2% of them have none.

Results
-------

Both runs after the fix used the scripts of commit ``c2c5b2c`` (the fix is
``b010b51``, and ``c2c5b2c`` adds the per-tile arrival file), 2 sessions at a time on 4 pinned threads
each, and the tile's netlist and SPEF from its sign-off run at 07:18
(``build/signoff/mld_tile-full``). The run of 12:02 read the routed top of
07:14, as did the first run, which gives the before columns. The run of
14:59 read the top rebuilt at 14:00 with the supply grid of commit
``da41e48``. Slacks are in ps.

============================== ======== ======== ======== ======== ======== ========
Shift mode                     Before   Before   12:02    12:02    14:59    14:59
                               SS       FF       SS       FF       SS       FF
============================== ======== ======== ======== ======== ======== ========
Registers without a clock      64,400   64,400   0        0        0        0
SI pins timed (of 65,264)      -        -        65,264   65,264   65,264   65,264
Setup WNS                      +32.5    +312.8   +35.0    +307.2   +40.4    +308.8
Hold WNS                       +20.4    +8.1     +16.6    +6.3     +16.6    +6.3
Setup, top to tile             +7,180.5 +7,324.8 +6,276.8 +6,760.9 +6,314.0 +6,772.8
Setup, tile to tile            +9,294.0 +9,589.7 +9,281.3 +9,589.7 +9,277.2 +9,586.4
Setup, tile to top             +6,971.2 +7,218.0 +6,968.6 +7,223.6 +6,969.9 +7,221.0
Setup, inside a tile           +9,300.8 +9,651.9 +9,109.8 +9,487.7 +9,109.8 +9,487.7
Hold, top to tile              +55.9    +9.8     +41.1    +9.2     +36.6    +8.1
Hold, tile to tile             +161.6   +77.2    +129.1   +53.4    +137.1   +55.0
Hold, tile to top              +119.4   +47.9    +74.2    +14.2    +85.7    +19.2
Hold, inside a tile            +20.4    +8.1     +16.6    +6.3     +16.6    +6.3
Worst SI setup                 -        -        +6,999.4 +7,224.2 +7,035.0 +7,231.4
Worst SI hold                  -        -        +16.6    +6.3     +16.6    +6.3
============================== ======== ======== ======== ======== ======== ========

TNS is 0 in every column after the fix. Both runs ended in
``FLAT TIMING PASS``, in 24 and 34 minutes (the second while a DRC run
shared the machine). In the run of 12:02 the functional mode read the same
figures as in the first run. In the run of 14:59 it read setup +18.8 ps
at SS and hold +6.3 ps at FF, on 276,070 cells. Lines from the summary of the
run of 12:02::

   shift at SS (274913 cells, 0.28% of 310771 nets without parasitics, 866 s)
     setup WNS                    35.0 ps
     hold WNS                     16.6 ps
     setup top to tile worst: scan_en to u_tile7/u_rctx.g_row_slot[4].u_gate.u_icg/SE
     hold inside tile worst: u_tile0/u_rctx.hop_column[291]$_DFF_P_/QN to u_tile0/u_rctx.hop_column[195]$_DFF_P_/SI
     scan inputs (SI) with scan_en free: 65264, 0 untimed (0.0%), worst setup 6999.4 ps, worst hold 16.6 ps
   shift at FF (274913 cells, 0.28% of 310771 nets without parasitics, 849 s)
     hold inside tile worst: u_tile0/u_regfile.g_entry[6].word[127]$_DFF_P_/QN to u_tile0/u_regfile.g_entry[8].word[127]$_DFF_P_/SI
     scan inputs (SI) with scan_en free: 65264, 0 untimed (0.0%), worst setup 7224.2 ps, worst hold 6.3 ps
   FLAT TIMING PASS

The worst setup path at SS is ``rst_n`` into the reset synchronizer, whose
909 ps bound is the same in every mode. Hold in shift mode equals the
functional mode's, because the worst hold path there is already a register to
SI path inside a tile, and hold does not depend on the period. The 65,264 SI
pins are every scan flop's. The other 27 registers are the 24 SRAMs and three
flops without scan.

What failed or went unchecked
-----------------------------

The 10:31 run failed as described under Fix, and its figures are not used.
The crossed ``scan_en`` pairs and the paths from ``scan_en`` are timed here
only as the layout flow times them. Shift mode as sign-off reads it, with
``scan_en`` held, is not timed flat, so a path that only that reading has
would be missed. We know of none, since holding ``scan_en`` only removes paths.
The TT corner, the 856 nets without parasitics and the capture cycle of a
scan test (``scan_en`` low at the shift clock) were not checked.

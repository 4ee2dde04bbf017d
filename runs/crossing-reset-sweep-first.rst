The threshold crossing under core resets
========================================

Review row G6 says that the capture's wait of eight cycles after a core reset could copy a snapshot that the
``hclk`` side was still loading at 833 ps. The top bench's race case met the race at two phases and passed on
the eight-cycle wait (run record "Core reset race cases, first runs"), so we took the crossing alone and
swept the core reset over every placement against a request toggle, at every ``hclk`` phase, with each
allowance that the specification makes for the synchronizers.

Method
------

tb/mld_crossing_tb.sv instantiates ``mld_cfg_cdc`` with the top's core reset path (the two synchronizer
flops and the core's register) and a new set on every ``hclk`` edge, so that every load changes the
snapshot. After each of 800 request toggles it drops ``rst_n`` 10 ps later than the last time, holds it for
the given number of ``clk`` edges and lets the crossing settle for 60 cycles. At every capture it checks that
the snapshot was loaded at least one core period earlier, the bound of the path from the snapshot to the
core's copy in the crossing constraints. ``make crossing-reset-sweep`` runs it at 50 ``hclk`` phases, 0.005
to 2.455 ns in 50 ps steps, so each setting takes 40,000 resets.

The settings combine the allowances of Empty lists and Core reset:

- the reset at the crossing lasts its 8-edge minimum, or 7 edges where the reset synchronizer resolves one
  edge late at the fall;
- the acknowledge and request paths have no delay or sit at their bound of one core period;
- the acknowledge and request synchronizers take the toggle on time, or one edge of their own clock late,
  modelled as one more period of that clock on the path.

Results
-------

``make crossing-reset-sweep`` at ``dda68d7``, 40 s on eight cores::

   crossing-reset-sweep: rtl, reset 8 edges, paths 0 and 0 ns, late edges 0,0: 40000 resets, 289015 captures, closest 1.667 ns, 0 violations
   crossing-reset-sweep: rtl, reset 7 edges, paths 0.833 and 0.833 ns, late edges 1,1: 40000 resets, 198087 captures, closest 3.333 ns, 0 violations
   crossing-reset-sweep: eight_cycle_wait, reset 7 edges, paths 0.833 and 0.833 ns, late edges 1,1: 40000 resets, 198170 captures, closest 0.829 ns, 19 violations

=============================================== ===================== =====================
Setting                                         Eleven cycles (RTL)   Eight cycles
=============================================== ===================== =====================
Reset 8, no path delay, on time                 1.667 ns, none        1.667 ns, none
Reset 8, both paths at the bound, on time       2.500 ns, none        2.500 ns, none
Reset 7, no path delay, both one edge late      2.500 ns, none        2.500 ns, none
Reset 7, both paths at the bound, one edge late 3.333 ns, none        0.829 ns, 19
=============================================== ===================== =====================

Each cell gives the closest capture after a load and the violations of the one-period bound. The eight-cycle
wait fails only when every allowance comes together, which is the case that row G6 counted: the reset seen
for seven cycles, both paths at their bound and both synchronizers one edge late. The eleven-cycle wait keeps
more than three core periods there. The step fails if the RTL has any violation, or if the eight-cycle wait
has none in the last setting, so it was seen to fail on that bad input as part of every run.

Not checked
-----------

The run models a late synchronizer as one more period on its input path, not as a flip-flop that resolves
late. The snapshot path itself has no delay, and the check stands in for it. The list-empty flag and the
bit are not checked here; the top bench's cases and probes cover them.

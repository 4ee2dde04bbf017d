Crossing assertion on release 1.2 and the top that ships
========================================================

The top bench's probes (``tb/mld_top_probes.svh`` of the second patch) assert that the ``clk``-side
list-empty flag never changes between the acknowledge toggle and the ``hclk`` edge that takes it. A take is
an ``hclk`` edge with ``transfer_start`` high, and it answers the latest change of the acknowledge to the
value that the request has at that edge. The run ``+test=reset_sweep`` applies 96 core resets of the
minimum length, 8 ``clk`` cycles, each one ``clk`` cycle later in the transfer than the one before, with a
list-empty event pending, so that the reset's first edge falls in every cycle from the capture to the take
and a few around it. The figures are those of the working build of commit ``3c8658e`` (the simulator, four-state,
seed 1), and ``make bench-assert-plant`` repeats the two failing runs as a step of ``make signoff``.

Release 1.2's change fails, as it must:

::

   [415.452 ns] ASSERTION list-empty flag changed at 410.414 ns, after the ack toggle at 406.778 ns and
                by the hclk edge at 414.202 ns that takes it
   list-empty flag probe: start state 15, 1131 takes checked, 92 with a core reset edge between the ack
                toggle and the take, 22 violations

The flag there is ``u_cfg_cdc.empty_snapshot_q`` in the RTL and ``spare_c05r3_dff1`` in the routed netlist
of stage 12 (tiles as RTL), which the core reset clears. The netlist gives the same first line in the
sweep, and 23 violations in all, the extra one at power-up, where the reset cleared the flag 0.45 ns after
the acknowledge returned to 0 and before the first take at 19.2 ns.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run of ``+test=reset_sweep``
     - Release 1.2
     - Top that ships
   * - RTL, takes checked, with a reset in the window
     - 1,131, 92
     - 1,131, 92
   * - RTL, violations
     - 22
     - 0
   * - Routed netlist, violations
     - 23
     - 0

The power-up fault shows in ``+test=powerup_flags`` with ``clk`` starting 30 ns late, so that the bus runs
before the core reset acts: release 1.2's RTL then reads STATUS bit 1 as 1 with no event (two-state) or X
(four-state) in the 8 of 16 runs whose snapshot flag starts at 1. With both resets from time zero and the
clock running, release 1.2 passed, since the core reset acts about 2.7 ns in.

On the top that ships, ``make bench-eco2`` passed all 55 runs on the RTL (the design's twelve, the reset
sweep, the reset and access run, the bus reset sweep and 40 power-up runs), and ``make bench-gates-eco2``
all 27 on the routed netlist of stage 13. The first gate-level attempt failed every run at 4.1 ns: the
probe released its forced start value at the same rising edge at which the flop took its first known
state, and the cell's output went unknown for an instant. The release now waits for the falling edge
after. The bus reset sweep first failed on the new RTL, in 2 of 48 resets, under release 1.2's rule that
every event during a bus reset sets the bit after it. The new crossing drops an event captured in answer
to the request's return to 0, and the specification now allows that for an event before H0 + 5 ns
(review row I28). The sweep passes under that rule.

Not covered: the case in which the ``hclk`` synchronizer misses an acknowledge pulse cut short by a core
reset, so that an event captured at E3 sets the bit only after F3 + 7, never came up in the sweep. The
bench still holds release 1.2's tighter bound for events before a core reset.

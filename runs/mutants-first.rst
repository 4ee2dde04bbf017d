First mutant runs at M = 4
==========================

Sign-off's mutant check ran at both levels with M = 4
(``signoff run signoff/NAME.toml --only lock,design,bench,mutants``). Both
passed the bars (26 of 30 mutants over all modules, 14 of 20 in control
logic). The draw is deterministic, so a later run meets the same survivors
unless the RTL text around them changes.

=========== ============================ ============================ ===========
Level       All modules                  Control logic                Commit
=========== ============================ ============================ ===========
Tile        28 of 30, then 29 of 30      20 of 20                     a3981cf, 65f35da
Top         28 of 30                     17, 18, then 19 of 20        1f96dbb, 6b63500, d694e99
=========== ============================ ============================ ===========

Tile
----

Survivor 14 (``rtl/mld_slicer.sv``, parent 1's metric bit 1 stuck at 1 in the
empty test) took a parent at metric 0xFFFD for empty. No case had such a
parent. The ``empty_parents`` case now ends with parents whose metric differs
from 0xFFFF in exactly one bit, in every position, under an open threshold,
and the generator refuses to write the case unless each such parent changes
the output when taken for empty. The mutant is caught in the special run
(commit ``65f35da``).

Survivor 12 (``rtl/mld_sorter.sv``, ``child_occupied`` stuck at 1) cannot be
shown by any input. An empty parent's children saturate at 0xFFFF and no
16-bit threshold lies above that, so the flag never changes whether a child
passes. The flag travels with its metric through the same pipeline registers,
so the two always belong to the same beat.

Top
---

The first top run left survivors 6, 8, 90, 100 and 108. Survivors 100 and 90
are now caught, and the latest rerun (``signoff run signoff/mld_top.toml -j 4
--only mutants`` on commit ``d694e99``) leaves the three below.

============ ======================================================= ===========================================
Survivor     Mutant                                                  Reading
============ ======================================================= ===========================================
6            ``count + 2'd1`` constant bit in u_tile0's slicer       Sits on parent word 1 of tile 0, which is
                                                                     always an empty parent there
8            bit 87 of the empty word sent by the dispatcher         A slot bit of an empty word, whose metric
                                                                     stays 0xFFFF, so no tile reads it
108          u_tile0 ``table_load`` on every beat                    The extra load reads the diagonal, which is
                                                                     captured on first beats only, so the table
                                                                     keeps its value
============ ======================================================= ===========================================

Survivor 100 (u_tile0 ``set_load`` on beat 1 instead of beat 0) lets the
marked vector's first pair, which holds the root, pass level 1 under the old
set. It shows only when the new set empties level 1 and the old one keeps
something there. An earlier attempt added such a set to the commit order, but
the thresholds test spaced its commits by the number of sets, so every commit
moved and the same fault in u_tile5 (mutant 103) survived instead. The
thresholds case now has a set 4 with threshold 0 at level 1 and open
elsewhere, and the test keeps its four commit times and then commits set 3
and set 4 once three quarters of the vectors are out. With mutant 100 the
marked vector comes out as if open:

::

    ERROR vector 373 (tag 75) used set 0, but the sets it may use are: 3 4

Set 4 keeps no path, so the tests that pick sets from the case leave it out,
and their runs are unchanged. The thresholds run took the same commit cycles
(173, 272, 382, 503 and 533) and marked the same vectors before and after the
change, and it passes on the RTL (``--only bench,coverage``, all ten runs,
lines and branches 100%).

Survivor 90 (``u_cfg_cdc.arrived_q`` stuck at 1) makes every captured snapshot
look new, so it also arms the dispatcher before the first arrival after a
reset. After a core reset the held set is the one in force, so this changes
nothing the bench can judge. After power-up the held set is whatever the
registers powered up with, and a vector dispatched before the first capture
runs under it.

A first form of the new ``powerup`` test offered R and z before the first
release of ``rst_n`` and expected the default set. It fails the mutant at
vector 0 from a start of zeros (the unwritten set then empties every path,
like set 4 of the thresholds case) and passes the design, but a mutant check
with it (``--out build/mut_top_c/mutants``, not committed) still listed 90 as
a survivor. The mutant check starts every register at ones
(``+verilator+rand+reset+1``), so the unwritten set is the default set and the
early vectors come out exactly right, only three cycles sooner.

The committed test also holds ``hresetn`` for 80 ``hclk`` cycles, well past
the release of ``rst_n``. No set can cross while the bus is in reset, so the
design must hold vector 0 until ``hresetn`` ends and a transfer arrives. With
the mutant its first beat leaves about 95 cycles after the release (clk cycle
108). The bench fails any vector that leaves before ``hresetn`` ends,
whatever the set registers hold:

::

    [98.172 ns, clk cycle 108] ERROR a vector came out while hresetn held back every threshold set

On the design the first vector leaves at clk cycle 318 and all 40 use the
default set, from starts of zeros, ones and random values. The specification's
section on both resets now states the power-up rule that the test checks.

======================== ============================== ============================== ==============================
Draw                     Bench at 1f96dbb               Bench at 6b63500               Bench at d694e99
======================== ============================== ============================== ==============================
All modules              28 of 30 (6, 8)                28 of 30 (6, 8)                28 of 30 (6, 8)
Control logic            17 of 20 (90, 100, 108)        18 of 20 (90, 108)             19 of 20 (108)
Mutant 103 (u_tile5)     caught (thresholds)            caught (thresholds)            caught (thresholds)
======================== ============================== ============================== ==============================

No other mutant changed its verdict at either step. At ``d694e99`` the bench
and coverage check (``--only bench,coverage``) passes all eleven runs with
lines and branches at 100%, and the RTL simulation of all runs takes 1.7 s, of
which the powerup run takes 0.03 s. The mutant check took 810 s at ``-j 4``.
The gate-level runs of the new test (``gatesim``) were not run.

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
Top         28 of 30                     18 of 20                     a3981cf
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

============ ======================================================= ===========================================
Survivor     Mutant                                                  Reading
============ ======================================================= ===========================================
6            ``count + 2'd1`` constant bit in u_tile0's slicer       Sits on parent word 1 of tile 0, which is
                                                                     always an empty parent there
8            bit 87 of the empty word sent by the dispatcher         A slot bit of an empty word, whose metric
                                                                     stays 0xFFFF, so no tile reads it
90           ``u_cfg_cdc.arrived_q`` stuck at 1                      Extra marks reload the same set, and a
                                                                     slower change of set stays inside the
                                                                     specification's 160-cycle rule. Not shown
                                                                     to be unreachable
100          u_tile0 ``set_load`` on beat 1 instead of beat 0        Reachable: see below
108          u_tile0 ``table_load`` on every beat                    The extra load reads the diagonal, which is
                                                                     captured on first beats only, so the table
                                                                     keeps its value
============ ======================================================= ===========================================

Survivor 100 is caught when the thresholds case holds a set whose level-1
threshold is 0 and the bench commits it right after a set that prunes. Adding
that set to the commit order moved every later commit, because the bench
spaces its commits by the number of sets, and then mutant 103 (the same fault
in u_tile5) survived instead; a screen of all 24 orders of the four sets
showed that none keeps both. The fix that would catch both is a bench change
that keeps the four commit times and adds the level-1-empty commit as an
extra step. It is not made yet, so survivor 100 stays a listed weakness of
the top bench, together with 90, whose reachability is not settled.

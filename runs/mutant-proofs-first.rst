First proofs of the mutant survivors
====================================

Sign-off's mutant check leaves the tile's survivor 12 and the top's survivors
6 and 108 (First mutant runs at M = 4). We reran the check at both levels to read
their exact places (``signoff run signoff/NAME.toml --only
lock,design,bench,mutants -j 2``, RTL of commit ``01beb5c``). The draw is
unchanged, except that the top's mutant 8 is now set aside by the checker's
own rule, without proof, and redrawn::

   note: all: set aside by rule, without proof, and redrawn: 8, 19, 27. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
   note: survivor 6 (all): rtl/mld_slicer.sv:35: bit 0 of a constant inverted in 'count[p][s] + 2'd1', in the logic of u_tile0.u_slicer.count
   note: survivor 108 (control): rtl/mld_tile_ctrl.sv:143: 'stage_beat[0] == '0' stuck at 1 in 'stage_valid[0] & (stage_beat[0] == '0)', in the logic of u_tile0.u_ctrl.table_load

``make mutant-proofs`` now proves survivors 12 and 108 on the mutated RTL.
Survivors 6 and 8 stay open.

Method
------

Each mutant is a patch in formal/mutants/, applied to a copy of rtl/ in
``$(BUILD)/formal/NAME``. The mutant check names the instance, so the patch
keeps the change to that instance: survivor 12 touches ``pass[1]`` of state 2
only, and the top's survivors sit in tile 0, the only tile of the unit we
prove them on. For survivor 6 the netlist of the mutant check shows the
changed adder: it compares slot 0 of read port B (parent 1) with the table
entry Rii * 5, so p = 1, s = 0 and the third boundary.

Every proof is k-induction (sby, Yosys and yices) to a depth of 16 steps, with
the clock gates modelled by the kit cell's latch model from tb/models and
``multiclock on``, so each clock cycle takes two steps. All registers start
at zero, as in sign-off's own proofs of equivalence, and scan_en is held low,
as the sign-off configurations hold it. The other inputs are free in every
cycle.

A property on the mutant shows that the changed signal has the design's value
whenever the logic that reads it loads:

- Survivor 12. The pass of state 2 reaches only the order stage registers of
  that sorter, which load on order_enable. The proof asserts that in every
  cycle with order_enable the mutant's ``pass[1]`` equals
  ``child_occupied[1] & (child_metric[1][2] < threshold)``. It runs on the
  tile with free ``west_`` and ``cfg_`` ports, so it holds in every tile of
  the top as well.
- Survivor 108. ``table_load`` drives only the symbol table's clock gate. The
  proof asserts that the mutant loads the table whenever the design does,
  and that each extra load writes back the value the table already holds
  (``table_next == symbol_table``). It runs on the dispatcher and tile 0,
  wired as in mld_top, with everything else that the top feeds them free.

Each job also holds a cover trace that reaches the checked case (order stage
with an empty parent 1 in state 2, and an extra load after a nonzero
diagonal), so the properties are not vacuous, and a check that must fail:

- For survivor 12, the same equality without the order_enable guard. It fails
  at step 1, once reset has opened the threshold, while the child registers
  still hold zeros.
- For survivor 108, the same property on the tile alone. It fails at step 3:
  a free ``west_`` port starts a vector in the tile's reset cycle, the capture
  loads the diagonal, reset stops the table load, and the next beat's extra
  load changes the table. The dispatcher clears valid_q on the same reset a
  cycle before the tile's reset stage, so it never does this, and that is
  why survivor 108 holds in the top but not in the tile's own draw.

``make mutant-proofs`` fails if any task ends otherwise. We saw it fail in a
copy of the project on three bad inputs: survivor 12's patch changed to an
observable mutant (``<=`` in place of ``<`` for the same pass), which ended
as FAIL; survivor 108's patch changed to ``table_load`` on beat 1 only,
FAIL; and survivor 12's proof at depth 4, where induction does not close,
which ended as UNKNOWN::

   mutant-proofs: [tile_12_proof] DONE (UNKNOWN, rc=4)
   mutant-proofs: tile_12 FAIL (exit 4), see .../build/formal/tile_12/sby.log
   mutant-proofs: [top_108_proof] DONE (FAIL, rc=2)

Results
-------

===================== ================================= ======== ===================================
Survivor              Unit                              Verdict  Evidence
===================== ================================= ======== ===================================
Tile 12               tile, free ports                  proved   tile_12: proof PASS, reach PASS,
                                                                 bad FAIL as expected
Top 108               dispatcher and tile 0             proved   top_108: proof PASS, reach PASS,
                                                                 bad (tile alone) FAIL as expected
Top 6                 dispatcher and tile 0             open     induction undecided (see below)
Top 8                 dispatcher and tile 0             open     set aside by the checker's rule;
                                                                 induction not decided
===================== ================================= ======== ===================================

On the pinned cores (``taskset -c 2,3``) the whole target took 23 s, of which
tile_12 took 10 s and top_108 12 s::

   mutant-proofs: [tile_12_proof] DONE (PASS, rc=0)
   mutant-proofs: [tile_12_reach] DONE (PASS, rc=0)
   mutant-proofs: [tile_12_bad] DONE (FAIL, rc=0)
   mutant-proofs: tile_12 pass in 10 s
   mutant-proofs: [top_108_proof] DONE (PASS, rc=0)
   mutant-proofs: [top_108_reach] DONE (PASS, rc=0)
   mutant-proofs: [top_108_bad] DONE (FAIL, rc=0)
   mutant-proofs: top_108 pass in 12 s

Open: survivors 6 and 8
-----------------------

Both change only data of an empty parent: survivor 6 the symbol and table
entry of parent 1 in tile 0, survivor 8 a slot bit of the empty word on the
second beat. Such a parent's children saturate at 0xFFFF, fail the pass, and
a candidate at 0xFFFF never takes the single place of a held list. No local
property says this, since the changed bits travel through the metric array,
the residual array and the candidates first. We tried an equivalence of the
dispatcher and tile 0 with and without the mutant instead
(``make mutant-miter-top-6`` and ``-8``, formal/front_miter.sv). Both copies
are renamed apart in the build folder so that one elaboration holds them.
The miter asserts equal outputs, equal registers wherever a value is held
across vectors, and the order of the entry pointers.

For survivor 6 it was run three times and no run was decided:

================================================ ======= ============ ====================
Form                                             Depth   Base case    Induction
================================================ ======= ============ ====================
Pipeline registers left to the depth             20      pass, 15 s   open at 25 min
Pipeline registers left to the depth             16      pass, 9 s    open at 5 min
Pipeline registers related, odd entries empty    8       pass, 3 s    open at 15 min
================================================ ======= ============ ====================

The last form relates each pipeline register of the two copies, and lets
the state 0 values of parent 1 differ only beside an empty parent, a
saturated child or a failed candidate, and it holds the odd entries empty. We
have not found what stalls the solver in the induction step; the residual
array's 56 multipliers in each copy are the likely cause. Survivor 8 would need the same relations for the
tail read of parent 0, which are not written. Its miter's base case passes at
depth 8, and its induction was stopped after one minute. Neither target is
part of ``make mutant-proofs``, and both survivors stay listed as unreachable
by reasoning.

Not checked
-----------

The proofs start from zeros. From an arbitrary start, survivor 12's property
fails before the first reset, while the pipeline holds what it powered up
with. That matches sign-off's rule for its own proofs, but the power-up
cycles before reset are not covered. The structural facts that each proof
rests on (which registers read ``pass``, and that ``table_load`` has no
other reader) were read from the RTL, not proved.

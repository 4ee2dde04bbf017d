Second proofs of the mutant survivors
=====================================

The first proofs left the top's survivors 6 and 8 open, with miters of the
dispatcher and tile 0 that the induction never decided (First proofs of the
mutant survivors, Open: survivors 6 and 8). We now prove both on the mutated
RTL of commit ``c1f96bf`` with local properties in the style of survivor 108,
and ``make mutant-proofs`` runs them beside the two proofs it had. The draw,
the patches in formal/mutants/ and rtl/ are unchanged.

Method
------

Both jobs run on front_unit (the dispatcher and tile 0 wired as in mld_top)
with the settings of the first proofs: k-induction with sby, Yosys and
yices, the kit's latch model for the clock gates, ``multiclock on``, a start
from zeros and scan_en held low. Each proof shows that the bits the mutant
changes never reach a register that an output reads.

- Survivor 6. We count the boundaries again as the design does and assert,
  at every slice load, that the mutant's count differs only for parent 1 and
  only while its metric is 0xFFFF. The dispatcher sends tile 0 an empty
  parent 1 on every beat, so we also assert that child 1 is unoccupied in
  every order stage and that no sorter ever places candidate 1 at merge. An
  unoccupied child fails the pass whatever its metric, so the order stage
  loads 0xFFFF for it, no swap, and a pair limit that ignores it. Its symbol
  and its slots from the residual array, which the count does change, reach
  only candidate 1 of the merge, and that candidate never takes the held
  place.
- Survivor 8. A register per entry pair marks each even entry that holds a
  word other than the design's (``west_first ? root : EMPTY_WORD``, rebuilt
  from the dispatcher's root). We assert that such a word is empty, that its
  metric and slot 0 equal the design's, and that parent 1 is always
  EMPTY_WORD, so only port C of the register file, read by the residual
  array alone, can differ. A child built from a marked entry is unoccupied in
  the order stage, and at merge no sorter places candidate 0 of that beat.

Every register these checks read (the count, occupancy, candidate metric,
swap and position) depends on the changed bits only through a pass that the
occupancy masks, so the same facts hold for the design's copy, and the lists,
pair limits and outputs of both copies stay equal. Which registers read the
changed signals was read from the RTL: the count feeds only the slicer's
stage register, read_c only the residual array, and the outbuf only the lists
and pair limits.

Why the first form failed
-------------------------

The first form held only the two main assertions per survivor. Its induction
failed at once, at depth 16 and again at 40::

   [top_6_proof] engine_0.induction: ##   0:00:08  Temporal induction failed!
   [top_6_proof] engine_0.induction: ##   0:00:08  Assert failed in front_harness: front_unit.sv:124.7-124.43

The trace starts with ``write_pair`` at zero, ``head_pair`` at 010011 and
``reset_hold`` high. No run reaches this state, since the tile's reset stage
starts at zero and loads one-hot pointers, but no depth excludes it either:
with no write pointer no entry is written, and the state lasts until the next
reset. We added what the control keeps: the write and tail pointers are
one-hot out of reset, and the head and write pointers sit as many pairs
ahead of the tail as the stages between them hold beats. With the pair of
each stage so named, we assert the empty parent stage by stage: for survivor
6 the odd entry in stages 0 and 1, for survivor 8 every marked entry, then
the slicer's ``occupied``, ``error_occupied`` and ``square_occupied`` in
stages 2 to 4, and the order registers in stage 6. Each assertion then
follows from the previous stage in one cycle. The kept forms close at depths
2, 4, 8, 12 and 16 alike, so too small a depth gives no UNKNOWN here, and the
bad inputs below are observable variants instead.

Reach and bad checks
--------------------

The reach task of survivor 6 carries a beat whose count the mutant changes
from the slicer to a merge (step 21); that of survivor 8 carries a marked
entry with an unmasked slot 6 to a merge (step 23). The bad task of survivor
6 is its order-stage check on the tile alone, where a free west_ port sends
an occupied parent 1; it fails at step 13. The bad task of survivor 8 takes
the design's word as EMPTY_WORD on every beat, so root words are marked as
well; the root's metric of 0 fails the check at its write, at step 7.

We also ran both proofs in a copy of the branch on observable variants of
the patches, and each ended as FAIL:

- survivor 6 with ``p == 0``, the root's count: the count check fails in the
  base case (front_unit.sv:200), and the reach task finds no changed count of
  parent 1;
- survivor 8 with bit 102 flipped in the root instead: ``design_word`` is not
  empty (front_unit.sv:301);
- survivor 8 with metric bit 0 flipped in the empty word: the head differs
  (front_unit.sv:300).

::

   mutant-proofs: 8:46:59 [top_6_proof] DONE (FAIL, rc=2)
   mutant-proofs: 8:47:07 [top_6_reach] DONE (FAIL, rc=2)
   mutant-proofs: top_6 FAIL (exit 2), see .../formal/top_6/sby.log
   mutant-proofs: 8:47:14 [top_8_proof] DONE (FAIL, rc=2)
   mutant-proofs: top_8 FAIL (exit 2), see .../formal/top_8/sby.log

Attempts
--------

Times are wall clock of the proof task at depth 16 on the pinned cores
(``taskset -c 8-10``).

======== ============================================= ======= ============================= =======
Survivor Form                                          Depth   Result                        Time
======== ============================================= ======= ============================= =======
6        main checks only, count fixed to parent 1     16, 40  base pass, induction UNKNOWN  8 s
6        with pointer and stage invariants             16      PROVED                        4 s
6        count compared with the design's (kept)       2 to 16 PROVED                        4 s
8        main checks only, marks on later beats        16, 40  base pass, induction UNKNOWN  6 s
8        with pointer and stage invariants             16      PROVED                        3 s
8        word compared with the design's (kept)        2 to 16 PROVED                        4 s
======== ============================================= ======= ============================= =======

The second forms fixed the changed place by hand: child 1 of sorter 0
for survivor 6, and entries marked when written on a beat without
``west_first`` for survivor 8, so that a variant in another place would still
have passed. The kept forms compare with the design's count and word, and
fail on such variants. In the first form the bad task of survivor 8, root
words marked, came back UNKNOWN at depth 16, since the root's child needs
about 20 steps to reach the order stage; with the stage invariants it fails
once a root word is in its entry.

Results
-------

``make mutant-proofs`` passes with all four proofs. It took 61 s on the
pinned cores, against 24 s with the two earlier proofs; an earlier run of the
same target took 51 s, so the machine's load moves it by some seconds::

   mutant-proofs: tile_12 pass in 13 s
   mutant-proofs: top_108 pass in 13 s
   mutant-proofs: 8:46:25 [top_6_proof] DONE (PASS, rc=0)
   mutant-proofs: 8:46:32 [top_6_reach] DONE (PASS, rc=0)
   mutant-proofs: 8:46:37 [top_6_bad] DONE (FAIL, rc=0)
   mutant-proofs: top_6 pass in 17 s
   mutant-proofs: 8:46:42 [top_8_proof] DONE (PASS, rc=0)
   mutant-proofs: 8:46:49 [top_8_reach] DONE (PASS, rc=0)
   mutant-proofs: 8:46:53 [top_8_bad] DONE (FAIL, rc=0)
   mutant-proofs: top_8 pass in 16 s

===================== ================================= ======== ===================================
Survivor              Unit                              Verdict  Evidence
===================== ================================= ======== ===================================
Top 6                 dispatcher and tile 0             proved   top_6: proof PASS, reach PASS,
                                                                 bad (tile alone) FAIL as expected
Top 8                 dispatcher and tile 0             proved   top_8: proof PASS, reach PASS,
                                                                 bad (root words marked) FAIL as
                                                                 expected
===================== ================================= ======== ===================================

The miters (``make mutant-miter-top-6`` and ``-8``) were not run again and
stay outside mutant-proofs.

Not checked
-----------

As before, the proofs start from zeros, and the power-up cycles before the
tile's first reset are not covered. The step from the proved facts to equal
outputs rests on which registers read the changed signals, read from the RTL
and not proved. The marks of survivor 8 and the stage tracker of survivor 6's
reach load on ``clk`` with the stage enables, which matches the gated
registers under the latch model, not under a real clock gate. Both proofs hold
at M = 4, where a list holds one entry, and were not run at other sizes.

Both survivors live in parts of tile 0 that the dispatcher feeds with
constants: parent 1 on every beat and the slots of parent 0 after the first.
No test through the top's ports reaches them, and a mutant in the parent 1 half of its
slicer, metric or residual array will likely survive a later draw as well.

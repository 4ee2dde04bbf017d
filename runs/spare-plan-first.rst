Spare cells at placement
========================

The spare plan of the specification (section Spare cells) was settled on full
layouts of both levels (8 threads) at the commits named below, judged by the
flow's own extracted timing, ``make spare-report``, ``make cell-count`` and,
where named, a sign-off run. The release's targets were a spare area of 1% to
2% of each level's cell area, a group with a flop, a NAND2 and an inverter
within 25 um of every tile cell and 40 um of every top cell, and the tile's
area, cell count, hold cells and power of release 1.1 plus what the spares
themselves take.

Trials
------

=== ============================================== ========================== ==============
#   Layout                                         Result                     Commit
=== ============================================== ========================== ==============
1   groups put in at the first placement, as       tile tree 600 and 655      working tree
    fixed cells through timing-driven placement    clock cells (453 before),  (not committed)
                                                   hold cells 1,022 (230),
                                                   own cell area 37 um2 over
2   spares in the free space of the placed level:  tile 24 groups, 432 cells, ``a5228f9``
    the tile after its tree, each spare flop on    57.7 um2 (1.1%), 15.5 um;
    the ungated leaf of its nearest register; the  top 26 groups, 344 cells,
    top before its tree, whose builder reaches     43.1 um2 (1.9%), 32.7 um;
    its flops                                      tile setup +17.6 ps,
                                                   hold +6.9 ps; top +81.4,
                                                   +8.2 ps (flow's timing)
3   as 2, tile flops joined after the tree         22 tile clock pins at up   ``a5228f9``
                                                   to 66 ps of slew (limit
                                                   60 ps)
4   both levels' spares before the tree, tile      473 tile clock cells, and  ``7d78585``
    flops as tree sinks                            0.25 mW more at TT (16.80
                                                   against 16.55 mW)
5   tile spares after its tree with every input    tile tree as release 1.1   ``32007d7``
    tied, flops off tree and chains; groups        (453 clock cells, own
    named by grid square                           area 5,134.8 um2); tile
                                                   sign-off SIGNOFF PASS,
                                                   setup +26.7 ps, hold
                                                   +6.2 ps, 16.554 mW
6   as 5; top sign-off                             clocks failed:             ``32007d7``
                                                   ``spare_c11r0_dff0/CLK``
                                                   at 67.7 ps (limit 60), 2
                                                   of 3,428 pins, in a
                                                   square with room but
                                                   almost no logic
7   a group only in a square with 20 cells of      top 25 groups, 331 cells,  ``c5554c9``
    logic or more                                  41.6 um2 (1.85%), 34.4 um
=== ============================================== ========================== ==============

What decided
------------

Trial 1 moved registers: spares that stand through timing-driven placement
are obstacles, the tree builder then saw another register spread, and hold
repair followed. Putting spares only into the free space of a placed level
(trial 2) left the placement of every other cell as it was.

The tile's spare flops cannot be both clocked and cheap. As tree sinks
(trial 4) they cost 0.25 mW of the tile's 0.2 mW allowance for all spares
and 20 clock buffers, and hung on leaves after the tree (trial 3) they broke
the clock slew limit. They are unclocked in the base (trial 5). A later
change in the tile that takes one joins its clock pin to the nearest leaf in
metal and accepts that leaf's extra load, as the integration notes say.

The top's flops stay on its tree and chains, since the top's change of
function needed flops on both clocks. A group in a square without logic
(trial 6) put its flop at the end of a long leaf. Trial 7 is the base of
release 1.2; its sign-off figures are in the run record of release 1.2.

Trial 6's run also failed ``levels``, because the tile's GDS had been merged
again after the tile's sign-off. A build from a clean folder gives one tile
GDS (SHA-256 ``f28663fe...``) and that check passes.

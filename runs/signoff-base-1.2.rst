Sign-off of the base with spares and of the changed top
=======================================================

``make record`` on a fresh clone of ``8096a10``, with its ``build`` link on a
new, empty folder under ``/var/cache``, an empty home folder, an environment
holding only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT``, ``PYTHON_EXE``,
``PYENV_ROOT`` and ``TMPDIR``, 8 threads and cores 0 to 10. It built both
levels, the changed top and its reference netlist from the committed files,
ran every step of ``make signoff`` with sign-off's ``--record`` in place of
``--release``, and wrote the figures to runs/signoff.csv. Its DEFs, GDS and
netlists equal those of the working build of the same commit (SHA-256).

The three sign-off runs
-----------------------

::

    SIGNOFF PASS mld_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mld_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS mld_top_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

``lock`` is not applicable in a clone that stands apart from the locked
files, and ``record`` because the figures were written, not judged; the
release run judges both. The changed top also passed ``frozen`` against the
base top's DEF (base layers, placement, pins, pin order, outline and clock
tree: 6 of 6 items) and ``crossings`` with its new crossing (6 of 6).

================================= =========== =========== =========== ===========
Figure                            Tile        Base top    Changed top Release 1.1
                                                                      (tile, top)
================================= =========== =========== =========== ===========
Setup slack, SS                   +26.7 ps    +41.8 ps    +41.9 ps    +23.4, +61.3
Hold slack, FF                    +6.2 ps     +6.0 ps     +5.6 ps     +5.0, +5.9
Cell area (um2)                   5,192.5     2,246.8     2,246.8     5,134.9,
                                                                      2,262.3
Power, workload at TT             16.55 mW    245.6 mW    245.6 mW    16.55, 245.8
Wire length (um)                  222,551     330,846     333,151     222,123,
                                                                      335,077
Timed endpoints                   32,410      27,630      27,640      \-, 27,568
Synthesized cells                 25,028      8,259       8,275       25,028, 8,261
================================= =========== =========== =========== ===========

Why each figure moved
---------------------

- Tile cell area: the 432 spares (57.7 um2); the tile's own cells take
  5,134.8 um2, as in release 1.1.
- Tile setup (+3.3 ps) and hold (+1.2 ps): the spares go in after the tree
  into free rows, and global and detailed routing ran again around them. The
  worst setup path runs from ``u_metric`` to ``u_residual``; the worst
  hold path is a west input into the register file.
- Tile power (+0.006 mW) and wire length (+428 um): the spares' leakage and
  their tie wires.
- Top cell area (-15.5 um2): 63 fewer hold cells (1,434 against 1,497), with
  41.6 um2 of spares added.
- Top setup (-19.5 ps): hold repair padded the R input ``r_data[94]`` into R
  SRAM 5 (+49.8 ps of hold at FF, +17.4 in release 1.1), which is now the
  worst path; see the README, section Release 1.2.
- Top timed endpoints (+62): the 31 spare flops' D and SI pins.
- Top synthesized cells (-2) and wire length (-4,231 um): synthesis read the
  tile's new slow view, and the tree was built with the spare flops as sinks.
- Changed top against the base: 16 more synthesized cells for the change,
  10 more timed endpoints and 2 more exceptions (the crossing's maximum
  delay and hold exception on two flops), 2,305 um of new wire on the 74
  rerouted nets, and hold 0.4 ps less on the same path (``scan_in[35]`` into
  ``u_ahb_regs.address_q[5]``), whose neighbourhood was rerouted.

Cell counts
-----------

``make cell-count`` in the same run, on the routed DEFs (the changed top has
the base top's instances):

============================== =============== ===============
Group                          Tile            Top
============================== =============== ===============
hold repair                    226 (226)       1,434 (1,497)
clock tree                     516 (492)       363 (315)
port buffers                   1,451 (1,451)   133 (185)
``scan_en`` tree               355 (355)       157 (157)
other logic, spares included   26,643 (26,235) 12,427 (12,867)
total without fill and taps    29,191 (28,759) 14,514 (15,021)
============================== =============== ===============

Release 1.1's counts are in brackets. The tile's total is release 1.1's plus
its 432 spares; its 24 more "clock tree" cells are the groups' TIELO cells,
which drive the spare flops' clock pins. The top's 48 more clock-tree cells
serve the 31 spare flops as sinks. The top's other logic is 771 cells fewer
than release 1.1's once its 331 spares are left out, and it has 52 fewer port
buffers; both come from the timing repair before the tree, on a netlist that
synthesis built against the tile's new slow view. Which repairs differ was
not traced.

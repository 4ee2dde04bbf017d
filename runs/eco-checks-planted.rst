Spare and metal-only ECO checks, each on its planted input
==========================================================

Each check of the spares and of the top's metal-only change runs in ``make
signoff`` twice: on the real layout, where it must pass, and on a planted
input, where it must fail with exit 1 and name the planted fault. A planted
target passes only then; a check that passes on the plant, or cannot run
(any other exit), fails the target.

These runs were made on the working build of ``8096a10`` (4 threads, cores
11 to 14), whose DEFs, GDS and netlists are byte-equal (SHA-256) to those of
``make record`` on a fresh clone of the same commit. The same targets ran
again in that record run and in the release run.

======================== =============================================== ======== ================================
Check                    Planted input                                   Real     Planted
======================== =============================================== ======== ================================
``spare-report``         each level's DEF with the two inverters of the  pass     fails: ``miss: largest
                         group nearest one outlying logic cell renamed            distance``; tile 30.8 um from
                         out of the spare set (``tests/eco/plant_def.py           ``input1875`` (limit 25), top
                         strip-groups``)                                          46.2 um from ``rebuffer4420``
                                                                                  (limit 40)
``eco-base-layers``      the changed top's GDS with one standard cell     pass,   fails: ``BASE LAYERS FAIL``,
                         (an ``AND2x2_ASAP7_75t_L`` at 74.142, 151.200    58 s    shapes differ on 12 of the 13
                         um) moved one site (0.054 um) east                       layers (all but SLVT), 128 s
                         (``tests/eco/move_instance.py``)
``eco-instances``        the changed top's DEF with a ``BUFx2`` named    pass     fails, naming
                         ``planted_buffer`` added at (1188 1080)                  ``planted_buffer``
``eco-tile-views``       a copy of the tile's seven views with one byte  pass     fails: ``mld_tile.lef:
                         added to the LEF                                         FAILED``
``equiv-top-eco``        (the base top against the changed RTL is its    proved,  see the next row
                         bad input)                                      13 s
``equiv-top-eco-base``   the base top's netlist against the changed      \-       not equivalent at
                         RTL                                                      ``ahb_hrdata[1]`` after 28
                                                                                  frames, the expected point
                                                                                  alone; 28 s
======================== =============================================== ======== ================================

The moved cell differs on every layer that it draws but SLVT, since it is an
LVT cell. The base-layer comparison covers every layer of the kit's layer
map below M1 that a cell of the library or a macro draws: well, fin, Active,
Gate, GCut, Nselect, Pselect, SLVT, LVT, SDT, LISD, LIG and V0, each named in
its report with why it is a base layer. It leaves out Dummy (drawn by no
cell), SRAMVT and SRAMDRC (SRAM bit cells, which have no layout here),
BOUNDARY and TEXT (markers), and the pin, label, net and blockage purposes.

The equivalence tool reports only the first point at which two designs
differ, so ``equiv-top-eco-base`` shows that the base differs at
``ahb_hrdata[1]`` and that the tool found no earlier difference; it does not
show that no other output differs. The proof of the changed top
(``equiv-top-eco``) is what shows that nothing else changed.

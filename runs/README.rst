Runs
====

Each row is one run that decided something, with its record beside this file.
Synthesis rows give the slack with ideal clocks and wires estimated from
fan-out, before any buffering, and do not time hold. Placement rows give the
slow corner's setup and the fast corner's hold with ideal clocks, before hold
repair. Clock tree and route rows give the same with the built tree, after
repair, and route rows time extracted wires. Overflow counts the global
router's tracks over its adjusted capacity, and DRC the detailed router's
violations. Areas are cell areas in um2, and a top's area and cells leave out its
SRAMs and tiles. The flat row times the top with its tiles' own netlists in the
functional mode, setup at SS and hold at FF. From the first look at 833 ps on, rows are of the 1.2 GHz
grade: the hold column of a sign-off row is the worst corner (SS for the tile, whose FF figure is +6.5), and
a row numbered after a level is that attempt of its record. The first full sign-off's slacks were not kept.

============================== ======= ========== ========= ========= ====== ======== ===== ======== ========
Run                            Commit  Stage      WNS (ps)  TNS (ns)  Hold   Overflow DRC   Area     Cells
============================== ======= ========== ========= ========= ====== ======== ===== ======== ========
`synth-first`_ tile            f2ca738 synthesis  -81.6     -2.64     -      -        -     4,389.8  26,695
`synth-first`_ top             f2ca738 synthesis  -205.3    -3.51     -      -        -     2,053.1  13,337
`synth-first`_ tile, M = 4     f2ca738 synthesis  -34.2     -1.81     -      -        -     4,193.7  24,861
`synth-first`_ tile, M = 12    f2ca738 synthesis  -27.1     -0.39     -      -        -     4,965.7  30,488
`place-first`_ tile, M = 4     82447c2 placement  +45.4     0.00      -8.3   -        -     4,960.3  26,679
`place-first`_ top, M = 4      82447c2 placement  +69.3     0.00      -10.0  -        -     3,143.2  21,421
`route-first`_ tile, tree      77aeb9b clock tree +3.8      0.00      +6.2   -        -     5,397.5  31,820
`route-first`_ tile, routed    77aeb9b route      +11.1     0.00      +6.2   1        0     5,415.1  32,382
`route-first`_ top, tree       53c000d clock tree +10.0     0.00      +5.6   -        -     2,234.6  14,565
`route-first`_ top, routed     53c000d route      +11.5     0.00      +7.9   3        0     2,332.1  15,833
`flat-timing-first`_ func      09a9a26 flat       +18.7     0.00      +6.3   -        -     -        -
`signoff-top-second`_ top      a0fd7e3 sign-off   +21.5     0.00      +6.0   -        0     2,364.8  -
`flat-timing-shift`_ shift     c2c5b2c flat       +40.4     0.00      +6.3   -        -     -        -
`clock-tree-first`_ both       00998d0 clocks     -         -         -      -        -     -        -
`signoff-clean-first`_ both    09f7fbd sign-off   +18.8     0.00      +6.0   -        0     -        -
`model-compare-first`_ both    b958d01 models     -         -         -      -        -     -        -
`model-compare-second`_ both   a957361 models     -         -         -      -        -     -        -
`flat-timing-third`_ func      a957361 flat       +16.7     0.00      +5.8   -        -     -        -
`signoff-clean-second`_ both   2c2456f sign-off   +18.8     0.00      +5.5   -        0     -        -
`synth-trial-top`_ tile, M=4   e40779f synthesis  -45.1     -1.80     -      -        -     4,226.3  25,028
`synth-trial-top`_ tile, M=8   e40779f synthesis  -39.4     -0.75     -      -        -     4,372.4  26,482
`synth-trial-top`_ tile, M=12  e40779f synthesis  -35.7     -1.67     -      -        -     4,937.9  30,275
`synth-trial-top`_ top, M=4    e40779f synthesis  -147.3    -1.55     -      -        -     1,342.4  8,218
`synth-trial-top`_ top, M=8    e40779f synthesis  -7.7      -0.01     -      -        -     2,029.9  13,000
`synth-trial-top`_ top, M=12   e40779f synthesis  -91.5     -1.19     -      -        -     2,953.8  20,108
`regfile-read-first`_ tile     a50778a group      +57.9     0.00      +6.3   -        -     -        -
`eco-first`_ tile, planted     e40779f eco        +0.4      0.00      +4.7   -        0     -        -
`model-compare-third`_ both    a50778a models     -         -         -      -        -     -        -
`release-1.0`_ top, record     dbf3f4a sign-off   +11.7     0.00      +7.2   -        0     2,319.4  16,322
`release-1.0`_ top, release    2aeab71 sign-off   +11.7     0.00      +7.2   -        0     2,319.4  16,322
`clock-tree-second`_ tile      36d7616 sign-off   +23.4     0.00      +5.0   -        0     5,134.9  28,759
`hold-budget-first`_ flat      36d7616 flat       +18.8     0.00      +6.1   -        -     -        -
`hold-budget-first`_ plant     3fe85a3 flat       -         -         -21.0  -        -     -        -
`hold-cells-first`_ top        36d7616 route      +46.8     0.00      +6.1   -        0     2,262.3  15,021
`release-1.1`_ tile, release   ec166fc sign-off   +23.4     0.00      +5.0   -        0     5,134.9  28,759
`release-1.1`_ top, release    ec166fc sign-off   +61.3     0.00      +5.9   -        0     2,262.3  15,021
`release-1.1`_ flat, release   ec166fc flat       +23.4     0.00      +6.1   -        -     -        -
`spare-plan-first`_ tile       a5228f9 route      +17.6     0.00      +6.9   -        -     -        -
`spare-plan-first`_ top        a5228f9 route      +81.4     0.00      +8.2   -        -     -        -
`signoff-base-1.2`_ tile       8096a10 sign-off   +26.7     0.00      +6.2   -        0     5,192.5  29,191
`signoff-base-1.2`_ top        8096a10 sign-off   +41.8     0.00      +6.0   -        0     2,246.8  14,514
`signoff-base-1.2`_ top, ECO   8096a10 sign-off   +41.9     0.00      +5.6   -        0     2,246.8  14,514
`eco-metal-first`_ top, ECO    8096a10 eco        +42.0     0.00      +9.1   -        0     -        -
`eco-checks-planted`_ top      8096a10 checks     -         -         -      -        -     -        -
`release-1.2`_ tile, release   d1982d8 sign-off   +26.7     0.00      +6.2   -        0     5,192.5  29,191
`release-1.2`_ top, release    d1982d8 sign-off   +41.8     0.00      +6.0   -        0     2,246.8  14,514
`release-1.2`_ top, ECO        d1982d8 sign-off   +41.9     0.00      +5.6   -        0     2,246.8  14,514
`release-1.2`_ flat, ECO       d1982d8 flat       +26.7     0.00      +3.0   -        -     -        -
`eco2-metal-first`_ top        962e2a1 eco        +42.0     0.00      +9.1   -        0     -        -
`assert-release-1.2`_ bench    3c8658e bench      -         -         -      -        -     -        -
`signoff-1.3`_ tile, record    3c8658e sign-off   +26.7     0.00      +6.2   -        0     5,192.5  29,191
`signoff-1.3`_ top, record     3c8658e sign-off   +42.1     0.00      +5.6   -        0     2,246.8  14,514
`signoff-1.3`_ flat, record    3c8658e flat       +26.7     0.00      +3.0   -        -     -        -
`eco2-checks-planted`_ top     3c8658e checks     -         -         -      -        -     -        -
`release-1.3`_ tile, release   fb19518 sign-off   +26.7     0.00      +6.2   -        0     5,192.5  29,191
`release-1.3`_ top, release    fb19518 sign-off   +42.1     0.00      +5.6   -        0     2,246.8  14,514
`release-1.3`_ flat, release   fb19518 flat       +26.7     0.00      +3.0   -        -     -        -
`first-look-833`_ tile         fb19518 look       -49.3     -16.49    +6.2   -        -     5,192.5  29,191
`first-look-833`_ top          fb19518 look       -35.7     -0.16     +5.6   -        -     2,246.8  14,514
`first-look-833`_ flat         fb19518 look       -49.3     -131.92   +3.0   -        -     -        -
`hold-reference-first`_ top    2d89f23 route      +55.2     0.00      +4.0   -        0     -        -
`eco-rehearsal-first`_ top     a7349f2 eco        +8.7      0.00      +7.1   -        0     -        -
`place-833-first`_ tile, 5     2d89f23 sign-off   +29.6     0.00      +1.4   -        -     -        -
`place-833-first`_ top, 5      2d89f23 route      +9.2      0.00      +6.4   -        0     -        -
`place-833-first`_ top, 6      5b4b379 route      +30.1     0.00      +4.6   -        0     -        -
`signoff-833-first`_ top       9519f4b sign-off   -         -         -      -        -     -        -
`signoff-2.0`_ tile, record    d0f1616 sign-off   +29.6     0.00      +1.4   -        0     5,232.1  29,723
`signoff-2.0`_ top, record     d0f1616 sign-off   +15.8     0.00      +3.5   -        0     2,324.4  16,030
`signoff-2.0`_ flat, record    d0f1616 flat       +21.3     0.00      +7.9   -        -     -        -
`release-2.0`_ tile, release   a142102 sign-off   +29.6     0.00      +1.4   -        0     5,232.1  29,723
`release-2.0`_ top, release    a142102 sign-off   +15.8     0.00      +3.5   -        0     2,324.4  16,030
`release-2.0`_ flat, release   a142102 flat       +21.3     0.00      +7.9   -        -     -        -
`list-model-window-first`_ top e2989fe bench      -         -         -      -        -     -        -
`mutant-proofs-second`_ top    c1f96bf proofs     -         -         -      -        -     -        -
`reset-race-cases-first`_ top  c03ebab bench      -         -         -      -        -     -        -
`crossing-reset-sweep-first`_  dda68d7 bench      -         -         -      -        -     -        -
`release-2.1`_ tile, release   253b772 sign-off   +29.6     0.00      +1.4   -        0     5,232.1  29,723
`release-2.1`_ top, release    253b772 sign-off   +15.8     0.00      +3.5   -        0     2,324.4  16,030
`release-2.1`_ flat, release   253b772 flat       +21.3     0.00      +7.9   -        -     -        -
`full-scan-first`_ top 1       df52391 sign-off   +8.5      0.00      +4.2   -        -     -        -
`full-scan-first`_ top 2       88b86a5 sign-off   +6.0      0.00      +3.7   -        -     -        -
`full-scan-first`_ top 3       94ed6d9 sign-off   +5.3      0.00      +8.2   -        -     -        -
`full-scan-first`_ top 4       -       sign-off   -1.4      0.00      +6.7   -        -     -        -
`full-scan-first`_ top 5       cc5920d sign-off   +6.3      0.00      +5.4   -        -     -        -
`release-2.2`_ tile, release   e054ebf sign-off   +29.6     0.00      +1.4   -        0     5,232.1  29,723
`release-2.2`_ top, release    e054ebf sign-off   +6.3      0.00      +5.4   -        0     2,329.3  16,334
`release-2.2`_ flat, release   e054ebf flat       +17.7     0.00      -9.8   -        -     -        -
`tile-balance-first`_ top 6    9db51f1 sign-off   +23.7     0.00      +6.5   -        -     -        -
`tile-balance-first`_ flat 6   9db51f1 flat       +16.5     0.00      +2.8   -        -     -        -
`tile-balance-first`_ top 10   993ab57 sign-off   +2.7      0.00      +5.6   -        0     2,300.4  16,159
`tile-balance-first`_ flat 10  993ab57 flat       +5.2      0.00      +1.4   -        -     -        -
`release-2.3`_ tile, release   f4942b4 sign-off   +29.6     0.00      +1.4   -        0     5,232.1  29,723
`release-2.3`_ top, release    f4942b4 sign-off   +2.7      0.00      +5.6   -        0     2,300.4  16,159
`release-2.3`_ flat, release   f4942b4 flat       +5.2      0.00      +1.4   -        -     -        -
`release-2.3`_ tile, second    a89ad18 sign-off   +29.6     0.00      +1.4   -        0     5,232.1  29,723
`release-2.3`_ top, second     a89ad18 sign-off   +2.7      0.00      +5.6   -        0     2,300.4  16,159
`release-2.3`_ flat, second    a89ad18 flat       +5.2      0.00      +1.4   -        -     -        -
`release-2.3`_ tile, third     339b668 sign-off   +29.6     0.00      +1.4   -        0     5,232.1  29,723
`release-2.3`_ top, third      339b668 sign-off   +2.7      0.00      +5.6   -        0     2,300.4  16,159
`release-2.3`_ flat, third     339b668 flat       +5.2      0.00      +1.4   -        -     -        -
`equiv-repeat-first`_ plant    a89ad18 proof      -         -         -      -        -     -        -
`equiv-repeat-first`_ proofs   47d68f7 proof      -         -         -      -        -     -        -
`fresh-tree-first`_ targets    8072757 build      -         -         -      -        -     -        -
============================== ======= ========== ========= ========= ====== ======== ===== ======== ========

.. _synth-first: synth-first.rst
.. _place-first: place-first.rst
.. _route-first: route-first.rst
.. _flat-timing-first: flat-timing-first.rst
.. _signoff-top-second: signoff-top-second.rst
.. _flat-timing-shift: flat-timing-shift.rst
.. _clock-tree-first: clock-tree-first.rst
.. _signoff-clean-first: signoff-clean-first.rst
.. _model-compare-first: model-compare-first.rst
.. _model-compare-second: model-compare-second.rst
.. _flat-timing-third: flat-timing-third.rst
.. _signoff-clean-second: signoff-clean-second.rst
.. _synth-trial-top: synth-trial-top.rst
.. _regfile-read-first: regfile-read-first.rst
.. _eco-first: eco-first.rst
.. _model-compare-third: model-compare-third.rst
.. _release-1.0: release-1.0.rst
.. _clock-tree-second: clock-tree-second.rst
.. _hold-budget-first: hold-budget-first.rst
.. _hold-cells-first: hold-cells-first.rst
.. _release-1.1: release-1.1.rst
.. _spare-plan-first: spare-plan-first.rst
.. _signoff-base-1.2: signoff-base-1.2.rst
.. _eco-metal-first: eco-metal-first.rst
.. _eco-checks-planted: eco-checks-planted.rst
.. _release-1.2: release-1.2.rst
.. _eco2-metal-first: eco2-metal-first.rst
.. _assert-release-1.2: assert-release-1.2.rst
.. _signoff-1.3: signoff-1.3.rst
.. _eco2-checks-planted: eco2-checks-planted.rst
.. _release-1.3: release-1.3.rst
.. _first-look-833: first-look-833.rst
.. _hold-reference-first: hold-reference-first.rst
.. _eco-rehearsal-first: eco-rehearsal-first.rst
.. _place-833-first: place-833-first.rst
.. _signoff-833-first: signoff-833-first.rst
.. _signoff-2.0: signoff-2.0.rst
.. _release-2.0: release-2.0.rst
.. _list-model-window-first: list-model-window-first.rst
.. _mutant-proofs-second: mutant-proofs-second.rst
.. _reset-race-cases-first: reset-race-cases-first.rst
.. _crossing-reset-sweep-first: crossing-reset-sweep-first.rst
.. _release-2.1: release-2.1.rst
.. _full-scan-first: full-scan-first.rst
.. _release-2.2: release-2.2.rst
.. _tile-balance-first: tile-balance-first.rst
.. _release-2.3: release-2.3.rst
.. _equiv-repeat-first: equiv-repeat-first.rst
.. _fresh-tree-first: fresh-tree-first.rst

Checks of the top that ships, each on its planted input
=======================================================

Release 1.3's ``make signoff`` runs five checks of the top that ships against the base top and release
1.2's top, the equivalence proof and its counterpart, and the crossing's assertion. Each check was seen to
fail on a bad input, planted by its ``-plant`` target from the layout that the run had just built. The
lines below are from ``make record`` on a fresh clone of ``3c8658e``, and the release run repeated them.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Check
     - Planted input
     - Result on it
   * - ``eco2-base-layers``
     - the shipped top's GDS with one standard cell moved by a site, against that GDS
     - ``BASE LAYERS FAIL``
   * - ``eco2-instances``
     - the shipped top's DEF with one buffer added, against the base
     - fails, naming ``planted_buffer``
   * - ``eco2-tile-views``
     - a copy of the tile views with one byte added to the LEF
     - ``mld_tile.lef: FAILED``
   * - ``eco2-layers-changed``
     - the shipped top's GDS with one cell moved, against release 1.2's top; and a GDS cut short
     - ``CHANGED LAYERS FAIL``, and exit 2 on the cut GDS
   * - ``eco2-sdc-check``
     - the constraint with its first register misspelled; the constraint with that register expected on
       ``hclk``; the constraint on release 1.2's top, where the copy of the flag has no path
     - ``matches nothing``, ``expected hclk`` and ``no path``
   * - ``equiv-top-eco2-prev``
     - release 1.2's routed top against the RTL with both patches
     - differs at ``ahb_hrdata[1]`` after 28 frames, the only expected point
   * - ``bench-assert-plant``
     - the reset sweep on release 1.2's RTL and routed netlist
     - the crossing's assertion in both (runs/assert-release-1.2.rst)

On the inputs as built, the same checks passed: the 13 layers below M1 equal the base's, the 724,528
components equal the base's, the tile views match the manifest taken under the base, the changed layers
against release 1.2 are M1 to M7 and V1 to V6, the three cells that the constraint names are flops on
``clk``, ``hclk`` and ``hclk`` with a path at every end in both modes, and the shipped top was proved
equivalent to the RTL after both patches in 20 s.

The tool reports only the first differing point, so release 1.2's top is shown to differ at
``ahb_hrdata[1]`` alone, and a second difference would not show in this check.

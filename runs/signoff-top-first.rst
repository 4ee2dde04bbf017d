First whole sign-off run of the top
===================================

The routed top (flow at commit ``53c000d``, tile views from the routed tile)
went through ``signoff run signoff/mld_top.toml --out build/signoff/mld_top``
at commit ``e236216``, with the two ``[[allow]]`` entries for the AHB-Lite
slave's constant ``ahb_hreadyout`` and ``ahb_hresp`` and its unread
``ahb_haddr[1:0]`` and ``ahb_htrans[0]``. The run took 44 minutes, most of it
in DRC (2,596 s) and the IR analysis. It ended open on two checks, both in
``signoff/pending``:

::

   PASS  slack        36 of 36 items passed, 258 s
   PASS  clocks       16 of 16 items passed, 556 s
   PASS  routing      6 of 6 items passed, 642 s
   PASS  lvs          7 of 7 items passed, 1163 s
   PASS  drc          3 of 3 items passed, 2596 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF OPEN mld_top (not signed off): 28 passed; open: ir, record; not applicable: frozen, antenna, rebuilt, faults

The static drop reached 3.44% on VDD (24.1 mV at ``u_pathmem.u_ram13``) and
3.06% on VSS (21.4 mV at ``u_pathmem.u_ram9``), against the top's 2% share of
the 3% budget. The peaks sit on the path SRAMs along the north edge, at
0.8 mW each, which reach the grid through their own M5 straps; the grid over
that row needs more straps and vias. The path through the grid was not traced
yet. ``record`` stays open until a whole run of the top passes and its figures
are written to ``runs/signoff.csv``.

The mutant check passed with survivors 6, 8, 90, 100 and 108, read in
``mutants-first.rst``.

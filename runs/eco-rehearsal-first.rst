Rehearsal of the metal-only stage on the 1.2 GHz top
====================================================

The 1.2 GHz grade builds both changes of function of releases 1.2 and 1.3 from the RTL, so stage 12
(``make route-top-eco gds-top-eco``) now runs a rehearsal patch, ``tests/eco/rehearsal.tcl``, on the routed
base top. The patch only observes: four spare cells load two registers of the output stage and feed a
spare flop, so no functional net gets a new driver and no output of the top changes. The stage and its
checks are then ready for the grade's own changes, which name their patch in ``SPARE_PATCH`` and their
constraints in ``SPARE_PATCH_SDC``.

The run used a copy of the working build of the grade at 833 ps, on the work tree after commit
``a7349f2``, with 4 threads. The copy's stamps did not match the sources, so make ran the clock tree,
route and ECO stages of both levels again. The routed top that they wrote has the same DEF, byte for
byte, as the working build's. The stage took 8 s.

What the stage did
------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Spare cell
     - Connection
   * - ``spare_c11r3_inv0``
     - input on the QN net of ``u_out.line_valid_q[5]``, output ``eco_rehearsal_valid``
   * - ``spare_c11r3_nand20``
     - inputs ``eco_rehearsal_valid`` and the QN net of ``u_out.beat_q``, output ``eco_rehearsal_beat_n``
   * - ``spare_c10r3_buf0``
     - input ``eco_rehearsal_beat_n`` from the next group east, output ``eco_rehearsal_far``
   * - ``spare_c10r3_dff0``
     - D on ``eco_rehearsal_far``, its clock on the ``clk`` tree and QN on its scan chain as placed

Seven nets were routed again: the three new nets, the two observed QN nets and the low ties of groups
``c10r3`` and ``c11r3``, whose pins the taken cells left. The router needed six passes (16, 30, 15, 9, 5
and 0 violations). The net between the groups runs up to M5, and the observed nets were rerouted up to
M7. No cell was added, resized, moved or removed.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (extracted timing)
     - Base top
     - After the rehearsal
   * - Setup WNS at SS and FF
     - +8.7 and +186.0 ps
     - +8.7 and +186.0 ps
   * - Hold WNS at SS and FF
     - +19.7 and +7.1 ps
     - +19.7 and +7.1 ps
   * - Setup, hold, slew, load, fan-out and port violations
     - 0
     - 0
   * - Router violations, antennas
     - 0, 0
     - 0, 0

The paths into the spare flop keep +510.2 ps of setup slack (from ``u_out.line_valid_q[5]``) and +48.4 ps
of hold slack (from ``u_out.beat_q``).

Checks against the base top
---------------------------

Every check ran on the base top (``build/flow/mld_top``) and the changed top (``build/flow/mld_top_eco``).
Every planted input was made from the same build.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Target
     - Result line
   * - ``spare-report``
     - ``SPARES PASS`` at both levels
   * - ``eco-base-layers``
     - ``BASE LAYERS PASS``, no shape below M1 differs (V0 has 30,192,656 shapes on either side)
   * - ``eco-instances``
     - ``ECO INSTANCES PASS``, 726,479 components, none added, removed, resized or moved
   * - ``eco-tile-views``
     - all seven tile views ``OK`` against ``tile_views.sha256``
   * - ``eco-layers-changed``
     - ``CHANGED LAYERS PASS``, M1 to M7 and V1 to V6 differ
   * - ``eco-sdc-check``
     - ``SDC OBJECTS PASS`` in both modes
   * - ``spare-plant``
     - pass at both levels (``miss: largest distance``)
   * - ``eco-base-layers-plant``
     - pass (``BASE LAYERS FAIL``, one AND2 moved by 0.054 um)
   * - ``eco-instances-plant``
     - pass (``planted_buffer:``)
   * - ``eco-tile-views-plant``
     - pass (``mld_tile.lef: FAILED``)
   * - ``eco-layers-changed-plant``
     - pass (``CHANGED LAYERS FAIL``), and the GDS cut short stops the report with exit 2
   * - ``eco-sdc-check-plant``
     - pass on the misspelled register (``u_cfg_cdc.planted_snapshot_q* matches nothing``), on
       ``u_cfg_cdc.req_q`` expected on ``clk``, and on the swapped list-empty exception (``: no path``)
       in both modes

The crossing check reads ``constraints/mld_top_crossings.sdc`` twice, once through the mode's file and
once on its own, and records the queries of the second reading alone, 519 registers in each mode. In the
shift mode, the two exceptions from ``u_cfg_cdc.snapshot_q`` to ``u_cfg_cdc.set_q`` cover no path,
because ``scan_en`` at 1 takes the D pins of both scan flops out of the timing graph. The check now times
such an exception again with the mode's constants at 0 and reports it as a note when a path exists there.
The swapped exception still fails in the shift mode.

The same patch was run again on a second copy, after the spare plan gave the two groups by the output two
more flops, a NOR2 and an AO22 each. Make rebuilt the top from its floorplan, the patch took the same four
cells, and the stage met every limit (setup WNS +10.4 ps at SS, hold +28.6 and +8.6 ps at SS and FF). Every
check passed there too, and the planted faults were not run again.

What was not checked
--------------------

The rehearsal was not signed off, simulated or proved equivalent to the RTL. In the functional mode its
flop toggles the scan input of the next register on its chain, which ignores it there, and the chain's
order in shift is unchanged. The hand-off
views, hand-off SDCs and the model check take the base top, so they were not run against the changed top.

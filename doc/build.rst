Build targets
=============

``make ci`` and ``make signoff`` run most of these as steps, and each can run alone. Every target reads and
writes under ``build/``, makes each folder there before it writes into it, and a stage is redone only when the
content of its inputs changes. The targets that check the results of synthesis, layout or sign-off read what
those last wrote and never rebuild it, so in a clean checkout, before those have run, they fail and name the
missing input: the scan shift, scan-chain and ``scan_en`` checks, ``check-model``, ``regfile-report``,
``handoff-sdc``, ``check-sdc``, ``check-views``, ``flat-timing``, ``clock-report``, ``ir-split``,
``cell-count``, the pin, spare and ECO checks with their plants, the four-state checks, ``budget-plant`` and
``bench-gates-resets``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Target
     - Result
   * - ``make synth-tile``, ``make synth-top``
     - netlists in build/synth/
   * - ``make synth-trial-m8``, ``make synth-top-trial-m8``
     - the tile, or the top on a black-box tile, at a trial M (4, 8 or 12)
   * - ``make place-tile``, ``make route-tile``, ``make gds-tile``, ``make abstract-tile``
     - the tile's databases by stage, DEFs, GDS and views in build/flow/mld_tile/
   * - ``make place-top``, ``make route-top``, ``make gds-top``, ``make abstract-top``
     - the same for the top in build/flow/mld_top/
   * - ``make eco-test-tile``
     - violations planted in a copy of the routed tile, repaired by the ECO stage and routed clean
   * - ``make views``
     - hand-off views of both levels (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC by mode and corner) in build/views/ with a manifest, checked by ``make check-views``, ``make check-sdc`` and the period check of the top's SDCs
   * - ``make handoff-sdc``, ``make check-sdc``
     - each level's SDC by mode and corner, resolved on the routed level, and their check without the sign-off installation
   * - ``make check-model``
     - each level's Liberty model timed port by port against the routed level, both modes, SS, TT and FF
   * - ``make regfile-report``
     - the tile's register file read paths as their own group, setup and hold at SS, TT and FF
   * - ``make scan-shift-tile``, ``make scan-shift-top``
     - every scan chain traced and shifted in the simulator, with the ``scan_en`` hold check
   * - ``make scan-en-glitch``
     - the ``scan_en`` hold check seen to fail in the shift and top benches on a one-cycle pulse
   * - ``make mutant-proofs``
     - proofs on the mutated RTL that the mutant survivors (tile 12, top 6, 8 and 108) change no output, each with a reach trace and a check that must fail
   * - ``make xcheck-tile``, ``make xcheck-top``
     - control outputs known after the minimum reset, from an all-X start
   * - ``make sim-tile``, ``make sim-top``
     - every bench run in the simulator and in Verilator; the top's four-state runs pass only with ``SIM_TOP_PROBED=1``, since without the probes the crossing's flags, which have no reset, read as X in STATUS
   * - ``make equiv-tile``, ``make equiv-tile-placed``
     - equivalence of the tile netlists with the RTL
   * - ``make check-floorplan-tile``, ``make check-floorplan-top``
     - the placed design against the floorplan and scan targets, every flop on a chain
   * - ``make scan-chains-plant``
     - each synchronizer first stage of the placed top turned back into a plain flop off the chains, which the chain trace must fail
   * - ``make check-periods``, ``make check-periods-plant``
     - both modes' constraints read at the grade's period and at a probe period (``rst_n`` a quarter of the period in both), and a search for values derived from a period by hand; the plant plants two such values and must fail
   * - ``make early-tile``, ``make early-top``
     - sign-off's early checks
   * - ``make flat-timing``
     - the top timed flat with its tiles' routed netlists, both modes, SS and FF
   * - ``make clock-report``
     - clock insertion delay and skew by level and between tiles
   * - ``make ir-split``
     - the two levels' IR drops stacked, from their sign-off runs
   * - ``make cell-count``
     - hold-repair cells, clock-tree cells, port buffers and the ``scan_en`` tree of both routed levels, with their area, from the DEFs
   * - ``make budget-plant``
     - a tile laid out with a hold budget kinder than its drivers, linked into the routed top and timed flat at FF, where hold must fail
   * - ``make check-pins``, ``make check-pins-plant``
     - both routed DEFs against the pin lists written from release 1.3's DEFs (flow/pins/, by scripts/pin_list.py); the plant moves and renames a pin and must fail
   * - ``make route-top-eco``, ``make gds-top-eco``
     - stage 12: a metal-only change (``SPARE_PATCH``, by default the rehearsal tests/eco/rehearsal.tcl) on the routed base top, in build/flow/mld_top_eco/
   * - ``make spare-report``, ``make spare-plant``
     - each level's spare count, area and share, and the largest distance to a full group; and the same on a planted plan, where it must fail
   * - ``make eco-base-layers``, ``make eco-instances``, ``make eco-tile-views``, ``make eco-layers-changed``
     - the changed top against its base: layers below M1, instances, the tile's views, and the layers that differ; each with a ``-plant`` target that must fail
   * - ``make eco-sdc-check``
     - every register that the top's crossing constraints name is a flop on its clock, and every exception covers a path, in both modes, with a ``-plant`` target
   * - ``make equiv-top``, ``make equiv-top-eco``, ``make equiv-top-plant``
     - the routed top and the changed top proved against the RTL; the routed top shown to differ at ``ahb_hrdata[1]`` from release 1.2's crossing
   * - ``make plant-rtl``
     - build/plant_rtl/: rtl/ and tb/ with release 1.3's change of the crossing taken back out, for the checks that must fail on it
   * - ``make bench-top-resets``, ``make bench-gates-resets``, ``make bench-assert-plant``
     - the top bench with probes: every run, the reset sweeps from five seeds, power-up, access and core reset race runs on the RTL; the reset runs on the routed netlist; and the crossing's assertion seen to fail on release 1.2's crossing
   * - ``make bench-top-m12``, ``make bench-top-m12-plant``
     - the design's top bench runs on a copy of the RTL with M = 12 and the model's M = 12 cases, their latency judged against the specification's 130 cycles (tests/m12/judge.py); and the same runs on two faults of the path memory's M = 12 write address and staging, where output vectors must be wrong
   * - ``make fresh-tree``, ``make fresh-tree-plant``
     - ``make bench-top-m12-plant`` run in a copy of the project's files without a build folder (scripts/fresh_tree.sh), as in a clean checkout; and the same with that target's first recipe line as it stood before the target made its folder (tests/fresh/m12_plant_log_folder.patch), where it must fail on its write into the build folder
   * - ``make bench-top-bus-sweeps``
     - the bus reset sweeps, window runs and carry runs from five seeds each
   * - ``make bench-window-plant``, ``make bench-g6-plant``, ``make bench-cut-short-plant``
     - the window runs on the RTL with a held event carried, then the list-empty bound seen to fail on a late crossing; the snapshot probe seen to fail on a capture with no hold-off; the E3 cut-short bound seen to fail on a sixteen-cycle wait
   * - ``make xcheck-top-routed``
     - the four-state reset check on the routed top's netlist
   * - ``make doc-pictures``
     - the layout pictures in doc/images/

Release 1.3
===========

``make signoff`` ran on a fresh clone of the release commit ``fb19518`` with an empty home folder (8
threads), under the release bars and the record of ``runs/signoff.csv``. It built both levels from the RTL,
the base top, release 1.2's top (stage 12) and the top that ships (stage 13), and ran 37 steps in 83
minutes, every one passing (``ci: 37 passed, 0 failed, 0 skipped``).

::

   SIGNOFF PASS mld_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mld_top_eco2: 30 passed; not applicable: lock, antenna, rebuilt, faults

Every figure of the record was met within its tolerance (``setup_slack_ns`` 0.042148 recorded as 0.042148,
``hold_slack_ns`` 0.005646 as 0.005646, ``power_mw`` 245.63 as 245.63). The lock check is not applicable in
a clone outside the working tree. The base top and release 1.2's top are not signed off in this run. They
are built as the start of the top that ships, and their DEFs are byte-equal (SHA-256 ``021936e1...`` and
``ff6dbb4d...``) to those of release 1.2's run, which signed them off. The shipped top's DEF, netlist and
GDS (``04856a99...``, ``bdf3fd82...``, ``524b571b...``) equal those of the record run and the working
build, and the tile's GDS (``f28663fe...``) equals release 1.2's.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Step
     - Result
     - Time
   * - views, models (the top that ships)
     - 27 files gathered; every port within 1.3 ps; 12 SDCs within 0.01 ps
     - 516 s, 274 s
   * - signoff-tile, signoff-top-eco2
     - SIGNOFF PASS, setup +26.7 and +42.1 ps at SS, hold +6.2 and +5.6 ps at FF, port-register skew 39.2 ps
     - 528 s, 1,480 s
   * - eco2 checks and their plants (10 steps)
     - base layers, instances and tile views equal; M1 to M7, V1 to V6 changed against release 1.2; the
       constraint's cells found; each plant failed
     - 352 s
   * - equiv-top-eco2, equiv-top-eco2-prev
     - proved; release 1.2's top differs at ``ahb_hrdata[1]``
     - 22 s, 38 s
   * - xcheck-top-eco2, bench-eco2, bench-gates-eco2, bench-assert-plant
     - STATUS known with bit 1 at 0 in core reset; 55 and 27 runs passed; the assertion failed on release
       1.2's RTL and netlist
     - 81 s
   * - flat-timing
     - setup +26.7 ps at SS, hold +3.0 ps at FF, both modes
     - 876 s
   * - the other 14 steps
     - passed as in release 1.2
     - 

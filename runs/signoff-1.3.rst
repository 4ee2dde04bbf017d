Record of release 1.3
=====================

``make record`` ran on a fresh clone of ``3c8658e`` with an empty home folder (8 threads) and wrote
``runs/signoff.csv``. It built both levels from the RTL, the base top, release 1.2's top (stage 12) and the
top that ships (stage 13), and ran 37 steps in 81 minutes, all passing (``ci: 37 passed, 0 failed, 0
skipped``). The base DEF, release 1.2's DEF and the shipped top's DEF, netlist and GDS are byte-equal
(SHA-256) to those of the working build, and the base and release 1.2's top to release 1.2's own run.

::

   SIGNOFF PASS mld_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mld_top_eco2: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

The lock check is not applicable outside the working tree, where the locked files are not at hand, and the
record check does not judge a run that writes the record.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2 (``mld_top_eco`` rows)
     - Release 1.3 (``mld_top_eco2`` rows)
   * - Setup slack at SS
     - +41.9 ps
     - +42.1 ps
   * - Hold slack at FF
     - +5.57 ps
     - +5.65 ps
   * - Power, workload at TT
     - 245.632 mW
     - 245.634 mW
   * - Synthesized cells of the reference
     - 8,275
     - 8,297
   * - Timed and excepted endpoints
     - 27,640 and 1,040
     - 27,644 and 1,044
   * - Wire length
     - 333,151 um
     - 333,530 um
   * - List-empty latency, bench
     - 18.284 ns
     - 18.284 ns

Why each figure moved: the reference netlist gains the copy, the copy-valid flag and the compare logic, 22
cells. The four more timed endpoints and the four more under exceptions come with the two ``hclk`` flops
that the change joins to logic, whose copy path the crossing's constraint now covers. The 21 rerouted nets
add 379 um of wire. Setup and hold move by 0.26 ps and 0.08 ps on paths far from the change
(``r_data[94]`` into R SRAM 5, and ``scan_in[35]`` into the address register), and power by 0.002 mW; the
cause of these small moves was not traced. The tile's rows are unchanged. The rows of the base top and
release 1.2's top stay as release 1.2 recorded them, since this release signs off neither.

Flat timing of the top that ships with the tiles' own netlists and parasitics gave setup +26.7 ps at SS
and hold +3.0 ps at FF in both modes, as in release 1.2. The hand-off views, the model check (every port
within 1.3 ps) and the SDC check (12 SDCs within 0.01 ps) read the top that ships.

Register file read paths as their own group
============================================

The register file's read paths are to be reported as their own timing group
at both corners. Until now the only figure was the
layout flow's setup at SS (+44.2 ps in route-first), which the flow takes on
its own extraction and with ``scan_en`` free. This run times that group on
the routed tile as sign-off sees it, in the functional mode with ``scan_en``
held at 0, at SS, FF and TT.

The group is the layout flow's own: every register whose name matches
``regfile_pattern`` in the tile's settings (``u_regfile.*``, 1,536 flops), with
paths from those registers grouped as ``regfile_read``. ``make regfile-report``
(scripts/regfile.mk) runs scripts/regfile_timing.tcl once a corner in sta. It
reads the corner's Liberty from the platform settings, and the netlist and
parasitics that sign-off itself wrote for the routed tile. The functional SDC
is read the way sign-off reads it. The clock tree is marked as built, clocks
are propagated, on-chip variation is set, recovery, removal and gated-clock
checks are on, and the SPEF is read again after the SDC. The session fails if
``scan_en`` still starts a path after the SDC, that is, if the SDC did not
take the functional mode from the script's mode line.

Inputs and commands
-------------------

The working build at commit ``a50778a`` was read, not rebuilt. Sign-off's
extraction came from ``taskset -c 6,7 signoff run signoff/mld_tile.toml
--only slack -j 2 --out /var/cache/mld/h_rf/so_tile`` (SIGNOFF PARTIAL, slack
30 of 30 items passed, 271 s). That run extracts once and writes the same
file as ``SS.spef``, ``TT.spef`` and ``FF.spef``, because ASAP7 has one set of
extraction rules. The report then came from:

::

   make -f Makefile -f scripts/regfile.mk regfile-report BUILD=/var/cache/mld/h_rf \
     REGFILE_PARASITICS=/var/cache/mld/h_rf/so_tile/parasitics

It passed (``REGFILE REPORT PASS``) in 140 s, on cores 6 and 7 with 2
threads, 44 to 48 s a corner. The whole tile's worst slacks in these sessions
equal those of sign-off's own slack check at every corner (setup +18.77,
+176.92 and +245.89 ps at SS, TT and FF, hold +16.55, +11.66 and +6.02 ps).

Results
-------

Slack in ps. The group has 2,526 endpoints at every corner and in both
checks: 990 data pins, 1,535 scan inputs and one output port.

====== ====== ======= =============================================== ==============================================
Corner Check  Slack   Start                                           End
====== ====== ======= =============================================== ==============================================
SS     setup  +57.9   ``u_regfile.g_entry[10].word[114]$_DFF_P_/QN``  ``u_residual.child_slots[86]$_DFF_P_/D``
SS     hold   +25.7   ``u_regfile.g_entry[7].word[111]$_DFF_P_/QN``   ``u_regfile.g_entry[5].word[111]$_DFF_P_/SI``
TT     setup  +304.2  ``u_regfile.g_entry[7].word[87]$_DFF_P_/QN``    ``u_residual.child_slots[754]$_DFF_P_/D``
TT     hold   +15.3   ``u_regfile.g_entry[7].word[111]$_DFF_P_/QN``   ``u_regfile.g_entry[5].word[111]$_DFF_P_/SI``
FF     setup  +434.8  ``u_regfile.g_entry[7].word[87]$_DFF_P_/QN``    ``u_residual.child_slots[754]$_DFF_P_/D``
FF     hold   +6.3    ``u_regfile.g_entry[6].word[127]$_DFF_P_/QN``   ``u_regfile.g_entry[8].word[127]$_DFF_P_/SI``
====== ====== ======= =============================================== ==============================================

The worst hold path of the group is a scan link at every corner, from one
entry's flop to the SI pin of the next flop in the chain. These links stay
timed with ``scan_en`` held, so the report also gives the worst path to a data
pin. For setup it is the same path. For hold it is +70.5 ps at SS, +45.0 ps at
TT and +28.2 ps at FF (``u_regfile.g_entry[9].word[7]$_DFF_P_/QN`` to
``u_slicer.parent_metric[23]$_DFF_P_/D``).

The worst setup path at SS runs from a register file flop through the
residual arithmetic (a chain of full adders) into the child slot registers:

::

   298.7 ^ u_regfile.g_entry[10].word[114]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   413.8 v u_regfile.g_entry[10].word[114]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
   469.2 v u_residual._11028_/Y (OA222x2_ASAP7_75t_L)
   569.8 ^ u_residual._11035_/CON (FAx1_ASAP7_75t_L)
   ...
  1058.2 ^ u_residual.child_slots[86]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
  1116.2   data required time
    57.9   slack (MET)

The worst hold path at FF is a direct scan link:

::

   185.0 v u_regfile.g_entry[6].word[127]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
   185.2 v u_regfile.g_entry[8].word[127]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
     8.0 183.7   clock uncertainty
   -12.0 171.6   clock reconvergence pessimism
     7.2 178.9   library hold time
     6.3   slack (MET)

The full reports of every corner are in ``/var/cache/mld/h_rf/regfile/report.txt``.

Against the flow's figure
-------------------------

The flow's +44.2 ps at SS and this run's +57.9 ps differ by 13.7 ps. The same
sessions run on the flow's own SPEF (``build/flow/mld_tile/final.spef``) read
+50.5 ps, so 7.4 ps of the gap comes from sign-off's extraction, which adds
via resistance. Holding or freeing ``scan_en`` and reading the SPEF once or
twice did not change the group's slack there. The other 6.3 ps lies between
the flow's own two-corner session and sta on the same files. It was not
traced further. The whole tile differs by 0.3 ps between the two (+11.1 and
+11.4 ps).

Checks of the target
--------------------

The target was run on inputs chosen to fail, and failed on each of them:

- ``REGFILE_PARASITICS`` with no ``FF.spef`` (``REGFILE_CORNERS="ss ff"``):
  ``regfile: missing input .../FF.spef``, ``regfile: ff no result``.
- ``REGFILE_PATTERN=`` (empty): ``regfile: no register matches the pattern ""``.
- The SDC with a period of 800 ps: ``regfile: ss setup -51.1 ps VIOLATED``.
- A copy of the script with its mode line replaced by the layout flow's
  merged mode, run in sta alone: ``regfile: scan_en is not held by case
  analysis`` and exit 1.

Each of the first three ended with ``REGFILE REPORT FAIL`` and a non-zero
exit from make. The SDC's mode switch was
being renamed during this run, and the working tree's SDC was read.
The committed SDC of ``a50778a`` gave the same figures at all three corners.

Not covered: the shift mode, and the group's paths at other corners than
these three. Sign-off's copies of the sequential Liberty drop the ``when``
conditions of the clock gates, and this report reads the kit's own files.
The whole tile's slacks agree exactly, so this made no difference here.

Hold reference of the west inputs
=================================

In release 1.2's base top (rebuilt byte-equal as release 1.3's ``mld_top``) the worst setup path runs from the
west input ``r_data[94]`` into ``u_rbuf.u_ram5.u_macro/wd_in[62]``, at +42.1 ps at SS in sign-off. The port
feeds three endpoints: the SRAM pin and the registers ``u_rbuf.stage0_q[94]`` and ``u_rbuf.stage1_q[94]``. Four
delay cells sit on it. Stage 8 put in ``hold7620`` (HB4, on the SRAM branch alone) and ``hold8367`` (HB1, on the
trunk by the port). Stage 9 put in ``hold8685`` and ``hold9235`` (HB1, also on the trunk). At SS they take 119 ps
and 3 x 31 ps of the path.

Cause
-----

The port budgets are given from the register nearest the mean clock arrival, and that register is picked when
the SDC is read. Stage 9 reads the constraints straight after opening the database, before any wire has a
value, so it picks ``u_dispatch.z_q[105]``. On the global-route estimates that register is 5.9 ps early at FF
(7.3 ps at SS). Every input's hold path therefore read 5.9 ps short at FF. The two registers behind
``r_data[94]`` read +0.9 and +2.9 ps where they really had +6.8 and +8.8, fell under the 5 ps hold margin,
and got two HB1 cells on the shared trunk. Those cells add 23.5 ps at FF to the SRAM path, which did not need
them, and 60.7 ps at SS. The removal of redundant hold cells kept them, because the register paths then had
less than the 15 ps recovery margin left. Stage 11 reads the constraints again after extraction, so the final
reports show nothing wrong.

The rest of the padding comes from stage 8. There the pin needed 14.7 + 5 ps at FF, and the flow's two-corner
view matched a one-corner FF session within 0.5 ps. Repair gave the SRAM branch an HB4 (41.8 ps) and then, for
the two registers, an HB1 on the trunk (13.6 ps). That is about 36 ps more than needed on placement estimates.
Extraction later lowers the pin's slack by about 12.5 ps (the data wires read 10.2 ps shorter, the SRAM clock
2.3 ps later), so at sign-off the stage-8 cells alone leave +28.7 ps. The other suspects were also checked.
Loading both corners in one session costs 0.9 ps or less. The uncertainty (8 ps) is counted once, and the flow
adds its own 5 ps margin on top. The pin's Liberty hold is a flat 50 ps at every slew (the pin sees 19 ps). The
input's -min delay is 0, the same in the flow and in sign-off.

Sign-off terms at FF, final top, one corner, extracted::

    SRAM 5 clk (late)          285.1 ps    reference register (early)  246.3 ps
    required at the pin        285.1 + 8 + 50          = 343.1 ps
    data without delay cells   246.3 + 69.1            = 315.4 ps   slack -27.6 ps
    delay cells                36.3 (3 x HB1) + 40.1 (HB4)          slack +48.8 ps (sign-off +49.96)

Fix
---

In ``flow/top/9_global_route.tcl``, read the constraints again after the first ``estimate_parasitics
-global_routing`` and estimate again (commit 2d89f23). Stage 11's ``eco_extract`` already does this on extracted wires.
Stage 8 reads them after the tree, whose wires already have values there, and it was not changed.

Test
----

Stages 8 to 11 were run again in this folder from release 1.3's ``7_repair_timing.odb``, as the layout make include runs
them. Stage 8 came out byte-equal. Stages 9 to 11 ran with the patched script and passed their checks (0 router
violations, 0 antennas, supplies and macros). The table gives the layout tool's timing of each ``final.spef``, with FF
and SS loaded one at a time.

================================================ ============ ============
Figure                                           Base         Fix
================================================ ============ ============
r_data[94] to SRAM 5, setup at SS                +43.4 ps     +100.2 ps
r_data[94] to SRAM 5, hold at FF                 +48.8 ps     +28.7 ps
Worst west input setup at SS                     +42.0 ps     +72.1 ps
                                                 (z_valid)    (z_valid)
Worst R SRAM input setup at SS                   +43.4 ps     +73.3 ps
                                                              (r_data[125])
Top setup WNS at SS (flow, both corners)         +42.0 ps     +55.2 ps
Top hold WNS at FF (flow, both corners)          +9.1 ps      +4.0 ps
Worst hold at FF, one corner                     +9.1 ps      +3.4 ps
                                                              (r_data[114])
Hold cells in the final DEF                      1,434        1,193
================================================ ============ ============

At 833 ps the west input paths lose 76 ps. The R SRAM inputs would then sit near -3 ps instead of -33 ps,
and ``z_valid`` near -4 ps instead of -34 ps, before any other change of the grade. Hold at FF stays positive,
but the west-input registers (``r_data[114]`` into ``stage0_q[114]``) become the worst hold path at +3.4 ps. On
these paths sign-off's FF figures agree with this timing within about 1 ps (+28.8 against +29.7 ps on
``stage0_q[94]`` in the base), so we expect about +2.5 to +3.5 ps there.

Not checked
-----------

Sign-off was not run on the fixed top, and neither were the flat timing with the tiles' netlists and the shift
mode. Release 1.1's top was not rebuilt, so its share of the 19.5 ps comes only from its records (+168.6 ps setup
and +17.4 ps hold on this path). The HB4 that stage 8 chose could give back about 20 ps more at FF (about 50 ps
at SS) if it were downsized after repair, but that was not tried. The 1,193 hold cells were not compared for
power.

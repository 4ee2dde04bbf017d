Second comparison of the hand-off models: derates kept in the abstracts
=======================================================================

The first comparison (model-compare-first) failed because every input of both
models was 5 to 45 ps optimistic against its routed level. The abstract stage
had set the derates back to 1.0 before writing the models, on the idea that a
parent derates the model as it derates its own cells. That holds for the
model's delay arcs but not for its setup and hold checks, which carry the
clock insertion and the input paths inside the level, and which no cell
derate of the parent reaches.

Fix
---

Both abstract stages (``flow/tile/abstract.tcl``, ``flow/top/abstract.tcl``)
now write the models with the SDC's derates on (commit ``a957361``). A trial
on the routed tile showed what the model writer then does: the checks take the
on-chip variation, while the delay arcs come out underated.

=============================================== ============= ============== ==============
Tile model at SS                                Parent derate Inputs, setup  Outputs, setup
=============================================== ============= ============== ==============
Written at 1.0 (first comparison)               5%            +12.5 to +33.6 -0.6 to 0.0
Written with the SDC's derates, parent at 1.0   none          -13.1 to +0.2  +20.3 to +27.3
Written with the SDC's derates, parent as usual 5%            -13.1 to +0.2  -0.6 to 0.0
=============================================== ============= ============== ==============

Differences are model minus routed slack in ps, so positive is optimistic. The
last row is what the fix gives, with no change to a parent's SDC: the parent
derates the model's cell as it derates every other cell. The middle row was a
scratch trial only.

Because the tile's views changed, the top was laid out again from synthesis
on them (``make gds-tile abstract-tile gds-top abstract-top`` on commit
``a957361``). The routed top reported no router violations, and sign-off's
slack check (``signoff run signoff/mld_top.toml -j 8 --only slack,electrical``)
gave setup +19.2 ps and hold +5.5 ps, against +21.5 and +6.0 on the old views.
The top now sees its tiles' inputs as they are.

Results
-------

``make check-model`` on the new layout, SS and FF:

========== ===== ============== ============== ============== ============== ==========
Session    Ports Setup min (ps) Setup max (ps) Hold min (ps)  Hold max (ps)  Over 10 ps
========== ===== ============== ============== ============== ============== ==========
tile SS    1,470 -13.1          +0.2           -14.3          +0.3           19
tile FF    1,470 -6.6           +0.1           -6.5           +0.1           0
top SS     443   -6.6           +0.2           -17.6          +0.2           5
top FF     443   -4.2           +0.2           -6.1           +0.1           0
========== ===== ============== ============== ============== ============== ==========

::

    MODEL COMPARE PASS

No port is more than 0.3 ps optimistic. Every port over 10 ps is pessimistic:
the tile's ``west_r`` setup at SS (up to 13.1 ps) and the top's
``ahb_hrdata`` hold at SS (up to 17.6 ps). Both were left untraced, since a
pessimistic model costs margin only.

What stays open
---------------

The top's ``rst_n`` is still 500 ps optimistic through its model at SS (routed
+91.6 ps, model +591.3 ps), for the reason given in the first comparison: its
budget is a maximum delay without clock latency, which a model's arc cannot
hold. A parent must constrain ``rst_n`` as the interface description says, to
the synchronizer, and not take its timing from the model. TT and the shift
mode were not compared.

r17: make signoff on the routed design
======================================

``make signoff`` at commit e679cf0 (RTL of 77db24d, frozen): the ECO stage, extraction, GDS, the
hand-off views, the whole sign-off run with ``--record`` at ``-j 12``, and the project's own checks.

The first ECO wrote its swaps in the session that timed them, and a swap there dropped the detailed
wires of the cell's nets: extraction then showed hold at -23.3 ps on a path whose nets had no wire,
and 128 nets were open. The swaps are now listed by the timing session and made by
``flow/eco_apply.tcl`` on the routed database in a session of its own, which stops if a routed net
has lost its wire (it found 128 such nets on the first ECO database and none on this one)::

    ECO: 40 cells to swap
    ECO: 40 cells swapped
    worst slack max 5.45
    worst slack min -1.02
    tns max 0.00

Sign-off verdict and items: see ``r17-signoff.txt`` (the tool's own lines).

=====================  ======================  ======================
figure                  r16 (before the ECO)    r17
=====================  ======================  ======================
setup, worst, ps        -37.3 (func, SS)        met in both modes
hold, func, ps          -1.0 (FF)               -1.0 (FF, 3 endpoints)
hold, shift, ps         -350.3 (SS)             -350.3 (SS)
IR drop VSS / VDD       105.5% / 3.10%          105.5% / 3.10%
=====================  ======================  ======================

What failed, with its cause and the committed fix, is in ``signoff/pending``. The fixes are not yet
run through placement and routing.

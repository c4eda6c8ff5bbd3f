=====================================================================
route_08: a clean run to the end, every check but rebuilt passing
=====================================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit ``b0583a3``
(address randomization off, the clock-tree stage still running ``optimize_mirroring``) beside the
locked limits, with an empty build folder, uninterrupted, from synthesis through the hand-off
views to the sign-off command and the own checks. It ran partly at a lower priority beside other
work, which changes its times and nothing else.

Verdict::

    SIGNOFF FAIL terek_dce (not signed off): 30 passed; failed: rebuilt; not applicable: frozen, antenna, levels

This is the first clean run in which the sign-off command ended: ``faults`` passed (all nine
planted faults caught, the four ``--release`` ones included, 1,939 s) and ``record`` passed
(19 of 19 figures within their tolerance of ``runs/signoff.csv``). ``rebuilt`` failed as in
``route_06``: the abstract and both SDC files equal the committed ones, and the three timing
models differ in 586 (FF), 636 (TT) and 693 (SS) entries, since this run's tree flipped
``u_featbuf.port_data[22]`` where ``route_06``'s did not (``runs/route_07.rst``). Every own check
passed.

Flow
====

Placement equals ``route_06``'s and ``route_07``'s (``3_place.def`` byte for byte). The tree came
out as ``route_07``'s (the flop ``FN``), and global routing then gave the same 580,267 um as
``route_07`` and ``route_04``, whose trees had the same flop ``FN``.

=====================================  ======================  ===========  ===========
Stage                                  Setup WNS / TNS (SS)    Hold (FF)    Shift hold
=====================================  ======================  ===========  ===========
Placement, ideal clocks                -0.3 / -0.3 ps          +9.9 ps
Clock tree, after hold repair          -1.2 / -3.1 ps          +9.5 ps      +9.5 ps
Global route, before repair            -37.7 / -6,109 ps       -10.7 ps
Global route, after repair             -32.7 / -369 ps         +2.8 ps      +2.8 ps
Routed, extracted, before the ECO      -7.4 / -13.0 ps         +2.0 ps      +2.0 ps
After the ECO, extracted               +5.7 / 0 ps             +2.0 ps      +2.0 ps
=====================================  ======================  ===========  ===========

Hold buffers by mode: 2,589 (func) and 39 (shift) after the tree, 282 and 72 after global route.
The detailed route left no marker, so the route repair had nothing to do. The ECO made 27
threshold swaps (25 R to L, 2 L to SL). Cells: 70,497 synthesized, 73,725 placed, 78,824
routed.

Sign-off figures
================

From the sign-off command's report of this run:

=======  ======  ==============  =============
Mode     Corner  Setup WNS       Hold WNS
=======  ======  ==============  =============
func     SS      +5.7 ps         +13.3 ps
func     TT      +112.7 ps       +7.8 ps
func     FF      +154.3 ps       +2.0 ps
shift    SS      +4,619.0 ps     +13.3 ps
shift    TT      +4,706.1 ps     +7.8 ps
shift    FF      +4,750.3 ps     +2.0 ps
=======  ======  ==============  =============

Port registers within 32.5 ps of their mean at SS (limit 42.1 ps), 24.5 ps at TT, 20.8 ps at
FF. Static IR drop VDD 1.15%, VSS 2.21% at 90.1 mW (52.8 mW in the macros). Own checks: latency
14 cycles; SLVT 9.43% routed (after the ECO), 12.27% synthesized; crossing flops; floorplan targets; clock report; scan shift;
four-state; power ratios idle 12.7% (4.72 of 37.07 mW) and quarter 36.1% (13.40 mW); timing
models against the flat block at SS, TT and FF; cell plan.

The sign-off command's lines::

    PASS  lock         2 of 2 items passed
    FAIL  rebuilt      3 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        3 of 3 items passed
    PASS  faults       9 of 9 items passed, 1939 s
    PASS  record       19 of 19 items passed

The figures are not those of the release: the flow changed after this run (no
``optimize_mirroring`` in the tree and hold stages, ``runs/route_07.rst``), and ``route_09`` is the
clean run of that flow.

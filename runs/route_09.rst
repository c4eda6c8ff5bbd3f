=====================================================================
route_09: the first clean run without optimize_mirroring in the tree
=====================================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit ``9b2b8de``
(address randomization off, the clock-tree and hold stages without ``optimize_mirroring``,
``runs/route_07.rst``) beside the locked limits, with an empty build folder. The flow ran to the
end, through the ECO stage, the final database, the GDS and the hand-off views. The sign-off
command had passed 18 checks, ``slack`` among them, when the machine that ran it was replaced;
its build folder went with it, so the run gave no verdict line and its views could not be
committed. The figures below were read from its flow logs and reports while it ran.

Flow
====

=====================================  ======================  ===========  ===========
Stage                                  Setup WNS / TNS (SS)    Hold (FF)    Shift hold
=====================================  ======================  ===========  ===========
Clock tree, after hold repair          -1.5 / -5.3 ps
Global route, before repair            -41.0 / -7,097.8 ps
Global route, after repair             -8.4 / -28.5 ps         +9.8 ps
Routed, extracted, before the ECO      +12.3 ps                +3.4 ps      +2.4 ps
After the ECO, extracted               +12.3 ps                +3.4 ps      +3.4 ps
=====================================  ======================  ===========  ===========

The routed, extracted database met setup at SS before the ECO stage, for the first time in a
clean run. The ECO made one swap: ``input239`` (BUFx2) from L to R, for shift hold at FF. Hold
buffers by mode: 2,601 (func) and 40 (shift) after the tree, 419 and 0 after global route.
Global route: 588,408 um of wire, 0 overflow. The detailed route left no marker. Cells: 78,931
routed, 55.95% of the core.

Repeatability
=============

The changed stages were run again on the placement of ``route_08`` (equal to ``route_06``'s and
``route_07``'s) in three build folders with paths of different lengths: the databases after the
tree and after the hold repair, written as DEF, equalled one another and this run's, the order
of the supply pins included. Global and detailed routing rerun from this run's tree gave a DEF
equal to this run's after each. A full second run of this flow had not been made when the
machine was replaced; ``route_10`` is that run.

Layout
======

``runs/img/route_09.png``: the routed layout of this run.

=====================================================================
route_07: why clean runs did not repeat, and the fix
=====================================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit ``22821b4``
(beside the locked limits, empty build folder). It was the first clean run with the clock-tree
stage at one thread, and it was meant to rebuild the views committed from ``route_06``. Its tree
differed from ``route_06``'s, so it could not, and it was stopped in the ECO stage once that was
clear. It gave no sign-off verdict. This record follows the difference to its cause: the
``optimize_mirroring`` step at the end of the clock-tree stage.

What differed
=============

Synthesis, scan, floorplan and placement repeated: ``3_place.def`` equals ``route_06``'s byte
for byte. The database after the tree and its setup repair (``4_1_cts.odb``), written as DEF,
differs from ``route_06``'s in 17 lines: the orientation of one flop,
``u_featbuf.port_data[22]`` (``FN`` here, ``N`` in ``route_06``), and the order of pins on the
``VDD`` net. Global route then gave 580,267 um of wire (``route_06``: 580,364 um), and the hold
repair after it 282 and 72 buffers (``route_06``: 285 and 70). The detailed route left no
marker, so the route repair had nothing to do. So one thread alone does not make the stage
repeat; the two runs at one thread in ``route_06``'s tests had matched it by chance.

First suspect: where objects lie in memory
==========================================

The stage was run again on ``route_07``'s ``3_place.odb`` with address randomization off
(``setarch -R``), each result written as DEF and compared with the first (``ar1``):

=====  ==========================================  ==================================  ==========
Run    Working folder, build folder                Other change                        Against ar1
=====  ==========================================  ==================================  ==========
ar1    /work/main, /var/cache/terek-dce/ar1        ``-threads 8``                      --
ar2    /work/main, /var/cache/terek-dce/ar2        ``-threads 8``, beside ar1          equal
ar3    /work/main, /var/cache/terek-dce/ar3        a 6,000-character variable added    equal
ar6    /work/main, /var/cache/terek-dce/ar6        ``-threads 4``                      equal
ar5    /work/main, a longer build-folder path      ``-threads 8``                      1 line
ar4    /tmp, a longer build-folder path            ``-threads 4``                      1 line
=====  ==========================================  ==================================  ==========

The one line is again the orientation of ``u_featbuf.port_data[22]``. The flow was changed to
run OpenROAD with address randomization off (``flow/pnr.mk``, commit ``b0583a3``), and a clean
run of that commit started (``route_08``), with a second clone of the same commit, whose path has
the same length, built through the tree beside it. Their placements were equal, and their trees
were not: the same flop, ``FN`` in ``route_08`` and ``N`` in the second clone, and the order of
pins on ``VDD``. Randomization off was not enough.

The step that flips the flop
============================

The stage was run four more times on ``route_07``'s placement, with randomization off and build
folders whose paths differ in length, writing the database as DEF before setup repair, before
``optimize_mirroring`` and after it:

===============================  =========================  ========================
DEF                              Runs equal to the first    Flop after the step
===============================  =========================  ========================
before setup repair              4 of 4                     --
before ``optimize_mirroring``    4 of 4                     ``N`` in all four
after ``optimize_mirroring``     3 of 4                     ``FN``, ``FN``, ``N``, ``FN``
===============================  =========================  ========================

Everything up to ``optimize_mirroring`` repeated; the step itself flipped the flop in three runs
and left it in one, on equal databases. Its two orientations appear to cost the step the same,
and which one it takes follows something outside the database.

Fix
===

The clock-tree stage and the hold repair after it no longer run ``optimize_mirroring``
(``flow/terek_dce/clock.tcl``, ``flow/terek_dce/clock_hold.tcl``, commit ``9b2b8de``). The
cells placed before the tree are still mirrored in the placement stage, whose result has been
equal in every run so far (``route_04``, ``route_06``, ``route_07``, ``route_08`` and the second
clone). Address randomization stays off. The clean run of ``9b2b8de`` is ``route_09``.

=====================================================================
route_22: both releases' layouts with the mended supply grid
=====================================================================

``route_22`` builds release 1.0.1's design and release 1.1's ECO on it with the grid script of
commit ``b4eb323``, which removes the four V8 cuts that broke the kit's rule V8.W.1 east of the
weight buffer (README, "Power grid cuts"), and checks both layouts. It ran on the AMD EPYC of
family 23, model 1 (15 cores, 47 GB), at 8 threads, in a clone of main whose build folder was
empty at the start, on 26 December.

Synthesis and scan were built first at ``9fa4e46``, whose inputs to them ``b4eb323`` does not
change (the stamps hold their content). Every stage from the floorplan on ran with the flow files
of ``b4eb323``: ``make gds THREADS=8`` (03:09 to 05:13), ``make -j3 views THREADS=8`` (to
05:20), then release 1.1's branch ``make eco1-views THREADS=8`` beside release 1.0.1's sign-off,
``scripts/signoff_all.sh`` with ``SIGNOFF_FLAGS=--release``, as ``make signoff`` runs them. The
floorplan's content stamp equals the one computed from the committed files.

Fault before the change
=======================

A stream of the floorplan that the grid script before ``b4eb323`` makes (``make check-grid
THREADS=4`` in a work tree of ``9fa4e46`` into which the measurement's files of ``b4eb323`` were
copied)::

    V8: 55248 cuts; sizes in nm: 40 x 40: 55244, 53 x 40: 4
    FAULT V8.W.1 shape 53 x 40 nm at (221.057, 129.040) um
    FAULT V8.W.1 shape 53 x 40 nm at (221.057, 118.240) um
    FAULT V8.W.1 shape 53 x 40 nm at (221.057, 107.440) um
    FAULT V8.W.1 shape 53 x 40 nm at (221.057, 96.640) um
    grid_gaps: 4 faults

In the database each pair is a VSS ``via8_9_110_80_1_1`` of the rail's M2-M9 stack, centred at
x = 221.077 um on the 94 nm overlap of the rail (from 221.038 um) with the M9 strap (to
221.132 um), and the middle cut of a ``via8_9_84_320_3_1`` array of the M8 strap, centred at
221.090 um on the strap's 84 nm overlap (from 221.048 um). A scan of the database's supply cuts
on V2 to V8 (a scratch script, not kept) found no other pair that overlaps or lies closer than
its layer's spacing; V1 was not scanned.

Floorplan after the change
==========================

::

    pdn: V8 stack cut at (221.077, 129.060) um removed beside the strap's array
    pdn: V8 stack cut at (221.077, 118.260) um removed beside the strap's array
    pdn: V8 stack cut at (221.077, 107.460) um removed beside the strap's array
    pdn: V8 stack cut at (221.077, 96.660) um removed beside the strap's array
    pdn: 4 stack cuts removed; no supply cuts on V2 V3 V4 V5 V6 V7 V8 overlap or lie closer than spacing
    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

Release 1.0.1's design
======================

Files equal to ``route_19``'s (SHA-256, first 16 digits)::

    equal    1_synth.v          e95d30ddf407722a
    equal    1_scan.v           9bc91ec8115ef0d5
    equal    6_final.v          c45ae237ef46d1de
    equal    every view in views/: the abstract, the three timing models, the two SDC
             files and the six hand-off SDC files (compared with cmp)
    differ   5_route.odb 46853ab493d9978f, 5_3_eco.odb 05774b3d751fc884,
             6_final.odb 160ebe846d072dc4, 6_final.def 592c8d5f7dc4d59f (the supply grid)

The detailed route gave 16,387, 2,347, 1,966 and 111 violations after iterations 0 to 3 and the
repair's round 16,394, 2,411, 2,006 and 107, ending with none, at 459,309 um of wire and 740,462
vias, as in ``route_15`` and ``route_19``. The ECO stage made one swap, as before.

``scripts/grid_gaps.py build/terek_dce/6_final.gds terek_dce``::

    V8: 55248 cuts; sizes in nm: 40 x 40: 55248
    V8: smallest gap below 114 nm: 68.0 nm
    M8: 9975 shapes, 19870 edges shorter than 80 nm
    M8: no shape within 60 nm of a short edge of another shape
    M9: 45 shapes, 0 edges shorter than 80 nm
    M9: no shape within 60 nm of a short edge of another shape
    grid_gaps: 0 faults

Sign-off of release 1.0.1's design
----------------------------------

``scripts/signoff_all.sh`` with ``SIGNOFF_FLAGS=--release`` on this build (05:20 to 06:26, the
sign-off command 3,928 s, its planted faults 1,690 s; beside the ECO branch)::

    signoff: grid_gaps passed (9 s)
    signoff: power_ratios passed (1918 s)
    signoff: signoff_command passed (3928 s)
        PASS  record       19 of 19 items passed, 0 s
        SIGNOFF PASS terek_dce: 31 passed; not applicable: frozen, antenna, levels
    13 passed, 0 failed

``rebuilt`` found the twelve committed views equal, ``faults`` caught 9 of 9, ``record`` found 19
of 19 figures within their tolerance of ``runs/signoff.csv``, and the DRC deck (default draw, 72
of 360 windows) found nothing beyond the 19 rules that stock blocks break. Every own check
passed, the power grid measurement among them. Slack, power and IR equal ``route_19``'s: setup
+12.8 ps at SS, +92.6 ps at TT and +133.7 ps at FF in ``func``; hold +23.4, +12.9 and +4.2 ps;
power 90.15 mW at TT; IR drop 1.15% on VDD and 2.20% on VSS (at SS and FF, and the power and IR,
estimates, since the SRAM macros have a typical view only).

``signoff run signoff/terek_dce.toml -D build=build/terek_dce -j 2 --only drc,lvs --seed 4``::

    PASS  lvs          7 of 7 items passed, 198 s
    PASS  drc          3 of 3 items passed, 1968 s
            note: the deck ran on 72 of the die's 360 windows; --seed draws others
            note: 51479 markers lie in 21 rules that stock blocks break too, and are not judged

With seed 4 the deck's windows held the first of the four places (x = 221.084, y = 96.680 um),
where the window's V8 shapes are now the array's cuts of 40 x 40 nm at y = 96.64 and 96.748 um.

Release 1.1's layout
====================

``make eco1-views THREADS=8`` (3,049 s beside release 1.0.1's sign-off) made the ECO on this
build's ``5_3_eco.odb``: 144 cells made, 66 removed, the same two DRT-1231 stops as in every ECO
run, attempt 3 routed with no marker. Files equal to ``eco1_trial_09``'s and ``route_21``'s
(first 12 digits)::

    equal    eco1-synth/1_synth.v  db8c42bc9135
    equal    eco1.patch            e2aa9d493cfc
    equal    6_final.v             be8685456b7a
    equal    every view in views_eco1/ (twelve files, compared with cmp)
    differ   5_route.odb 748a9fa66325, 5_3_eco.odb 96c9408d5c2f, 6_final.odb 52b39b89b2b1,
             6_final.def 6dca105ba0c5 (the supply grid)

``scripts/grid_gaps.py build/terek_dce_eco1/6_final.gds terek_dce`` gave the same lines as for
release 1.0.1 above: 55,248 cuts, all 40 x 40 nm, smallest V8 gap 68.0 nm, no M8 or M9 shape
within 60 nm of another's short edge, 0 faults.

``signoff run signoff/terek_dce_eco1.toml -D build=build/terek_dce_eco1 -D base=build/terek_dce
-j 6 --only placement,macros,grid,routing,drc,lvs --seed 4``::

    PASS  placement    4 of 4 items passed, 53 s
    PASS  grid         7 of 7 items passed, 98 s
    PASS  macros       15 of 15 items passed, 111 s
    PASS  lvs          7 of 7 items passed, 203 s
    PASS  routing      6 of 6 items passed, 448 s
    PASS  drc          3 of 3 items passed, 744 s
            note: the deck ran on 72 of the die's 360 windows; --seed draws others
            note: 51502 markers lie in 21 rules that stock blocks break too, and are not judged
    SIGNOFF PARTIAL terek_dce_eco1 (not signed off): 6 passed; not run: ...

With seed 4 the deck's windows held the first of the four places (x = 221.084, y = 96.680 um);
the window's V8 shapes there are the array's two cuts of 40 x 40 nm at y = 96.64 and 96.748 um.

The default draw (``signoff run signoff/terek_dce_eco1.toml ... -j 4 --only drc``)::

    PASS  drc          3 of 3 items passed, 821 s
            note: the deck ran on 72 of the die's 360 windows; --seed draws others
            note: 52716 markers lie in 19 rules that stock blocks break too, and are not judged

Sign-off of release 1.1
-----------------------

``make signoff-eco1 THREADS=8`` (without ``SIGNOFF_FLAGS``) on this build, from 06:42::

    SIGNOFF PASS terek_dce_eco1: 32 passed; not applicable: antenna, levels
    signoff: failed steps: none
    13 passed, 0 failed

``rebuilt`` found the twelve views in ``views_eco1/`` equal, ``frozen`` found pins, pin order,
outline, placement and clock tree unchanged against release 1.0.1's ``5_3_eco.odb``, with 145
cells added, 66 removed, 63 resized, 0 moved and 475 nets routed again, as in ``eco1_trial_09``
and within the goals, ``faults`` caught 5 of 5 (the four ``--release`` ones
not run) in 246 s, and ``record`` found 19 of 19 figures within their tolerance. Slack equals
``eco1_trial_09``'s: setup +12.9, +92.9 and +133.5 ps at SS, TT and FF in ``func``, hold +23.7,
+13.5 and +3.4 ps; power 90.17 mW at TT; IR drop 1.15% on VDD and 2.20% on VSS (at SS and FF, the
power and IR, estimates). Every own check passed, the grid measurement among them, with power ratios
idle 12.8% and quarter load 36.2% (4.742 and 13.422 of 37.1 mW); the step took 3,250 s.

What was not run
================

- Release 1.1's sign-off with ``--release`` was not run on this build: with the four planted
  faults that only ``--release`` runs, its command has taken over 2 h 25 min on this machine
  (``route_21``), more than was left of the landing window.
- The kit's deck ran on sampled windows only: 72 of the die's 360 per draw, with the default draw
  and seed 4 on each layout. No run of the deck covered the whole die. The whole-die measurement
  (``scripts/grid_gaps.py``) covers V8, M8 and M9, and not notches within one merged shape, gaps
  between two long edges, or gaps at short edges on M1 to M7.
- Release 1.0's layout (commit ``e06f21f``) was not built; that it has the same four cuts is
  inferred from its identical outline, floorplan script and grid script.
- The supply cuts on V1 were not scanned for overlaps; the floorplan's check covers V2 to V8.

.. image:: img/route_22.png
   :width: 480
   :alt: Routed layout of release 1.0.1's design with the mended supply grid

The picture is drawn from the final DEF of release 1.0.1's design by ``flow/lib/layout_image.py``.

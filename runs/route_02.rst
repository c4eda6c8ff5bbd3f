==============================================
route_02: first full pass and sign-off
==============================================

The whole flow ran in ``build/terek_dce`` at 8 threads on the RTL of ``9b41919``, from synthesis
to GDS, with the flow of ``c995e0a`` (``make gds``), and then ``make signoff`` with ``--record``.
Placement repeated ``cts_03`` exactly (-8.3 / -10.0 ps, 77,857 cells). The clock tree added the
APB root delay and the useful-skew pass of ``cts_04``.

.. image:: img/route_02.png
   :width: 640

====================================  ======================  ===================
Stage                                 Setup WNS / TNS (SS)    Hold WNS / TNS (FF)
====================================  ======================  ===================
Placement, ideal clocks               -8.3 / -10.0 ps         +10.2 / 0 ps
Clock tree, after repair              -36.9 / -426.0 ps       +3.5 / 0 ps
Global route, before repair           -62.7 / -6,352 ps       -9.9 / -385.7 ps
Global route, after repair            -58.1 / -1,279 ps       -4.0 / -6.3 ps
Final, extracted                      -36.7 / -247.9 ps       -8.5 / -10.7 ps
====================================  ======================  ===================

- Cells: 72,747 synthesized (9,544 flops, 120 clock gates), 77,857 placed, 82,432 after the
  tree (2,895 hold buffers, 9 APB root buffers, 18 useful-skew buffers), 83,406 routed, plus
  4,387 taps and 457,081 fillers.
- Outline: die 235.008 x 146.880 um, core 32,886.9 um2, 53.65% at the floorplan and 57.11%
  routed.
- Global route: no overflow, 597,320 um. Detailed route: 16,668 violations down to 0 in 19
  iterations, 26 min; 473,384 um of wire and 770,881 vias.

Findings
========

The worst setup paths are those of ``cts_03``: the interpolator's lane sums behind
``fraction_y_row`` and the requantizer's product. The useful-skew pass moved 11 branches, and some
of them carry port registers, which now spread by +/-62.8 ps at SS against the 42.1 ps window
(+/-37.6 ps in ``cts_03``). The two hold misses left in ``func`` (``scan_in[1]`` by 8.5 ps and
``offs_valid`` by 2.2 ps) end on such late port registers. The pass must leave branches with port
registers alone.

The ECO stage stopped three ways on this database: the resizer found no complete global routes
(RSZ-0074), then crashed in the global router's callback when it sized a cell, and, with a full
global route first, the detailed router crashed on ``apb_presetn`` after the wires of 377 changed
nets were removed. Its repair had sized 160 cells and added 2 hold buffers by then. The stage is
switched off, so the final database is the routed one.

A fresh router check after fill reports 230 markers, which sign-off's own routing check judges
without its tile-edge markers.

Sign-off
========

``make signoff`` ran the sign-off command with a pending list drafted on ``route_01``, whose rows
no longer failed, so its verdict was FAIL on those rows alone. The command ran again on the same
build with the refreshed ``signoff/pending`` (``build/signoff/route_02``, 8 threads, 15 min)::

    SIGNOFF OPEN terek_dce (not signed off): 26 passed; open: slack, clocks; not applicable:
    frozen, antenna, rebuilt, levels, faults, record

=====================  ==========================================================
Item                   Figure
=====================  ==========================================================
setup/func/SS          -36.7 ps, 14 of 20,145 endpoints, -245 ps in all
hold/func/FF           -2.2 ps, ``scan_in[1]`` to ``port_column_base[0][16]/SI``
hold/shift/FF          -2.2 ps, the same path
port_skew/func/SS/clk  61.9 ps against 42.1 ps, 9 of 550 port registers
port_skew/func/TT/clk  48.7 ps against 42.1 ps, 8 of 550 port registers
=====================  ==========================================================

Setup and hold at the other corners pass (func: TT +115.3 / +5.2 ps, FF +165.2 ps setup; SS
hold +14.5 ps; shift setup over 4.6 ns). DRC finds no marker beyond the 52,052 in rules that
stock blocks break too, on the sampled windows; LVS, routing, grid, IR (VDD 1.15%, VSS 1.74%),
power (91.5 mW at TT), gate-level simulation, equivalence, the RTL match, structure, crossings,
electrical, parasitics, SDC, exceptions and goals pass. Own checks in ``make signoff``: latency,
SLVT (14.3%), floorplan targets, scan shift, four-state and power ratios (idle 12.7%, quarter
36.0%) pass; the clock report fails on the same port-register window.

==============================================
route_01: first route to GDS
==============================================

``flow/terek_dce/route.tcl`` and ``finish.tcl`` on the clock-tree database of ``cts_01``
(``build/route``, 7 threads), then ``flow/lib/stream_gds.py``. Global routing uses per-layer
adjustments (M2 0.50, M3 0.35, M4 0.25, M5 0.20, M6 and M7 0.15), repairs setup and hold with
global-route parasitics and reroutes the changed nets; detailed routing follows, then fill, the
final database, DEF, netlist, SPEF and GDS. Routing ran with the constraints of ``cts_01``; the
final timing was read with those of ``c3e226a`` (``scan_in[0]`` timed to ``apb_pclk``), and
``finish.tcl`` and the GDS stream were run by hand, so the make rules of those two stages have
not been exercised.

.. image:: img/route_01.png
   :width: 640

==========================================  ======================  ===================
Stage                                       Setup WNS / TNS (SS)    Hold WNS / TNS (FF)
==========================================  ======================  ===================
Global route, before repair                 -70.5 / -8,681 ps       -7.8 / -110.7 ps
Global route, after repair and reroute      -21.6 / -649.6 ps       +1.1 / 0 ps
Final, extracted parasitics                 -34.7 / -355.4 ps       -14.4 / -24.9 ps
==========================================  ======================  ===================

- Global route: no overflow, 597,277 um, 50% of M2 used, 35% of M3, 23% of M4, 2.5 to 13% of
  M5 to M7.
- Detailed route: violations 17,498, 2,797, 2,306, 111 and down to 0 in 19 iterations, 28 min 48 s;
  475,782 um of wire and 760,734 vias.
- Fill: 429,434 filler cells; check_placement and the VDD and VSS grid checks pass.
- Cells: 80,954 and 4,335 taps after global-route repair, 58.26% utilization.

Findings
========

A fresh run of the router's checker after fill finds 202 markers (117 end-of-line keep-out, 39
corner spacing, 29 metal spacing, 14 end-of-line spacing, 3 minimum width) on signal nets of M2 to
M6, spread over the die, where the router's own final count was 0. The cause is not found.

Every via stack of the power grid breaks M5.W.3: five cuts at 0.114 um make a 480 nm M5 landing,
ten times the 48 nm minimum width, which the rule forbids. The kit's KLayout deck found 58 to 74
such markers in each of three 10 um windows of an earlier GDS. The grid's M2 to M9 connection needs
a via array whose M5 width is not an even multiple of 48 nm (for example four columns, 366 nm, or a
0.132 um cut pitch).

The worst setup path starts at ``u_featbuf.read_select``, which drives all eight banks through a
113-load buffer tree with hold buffers in front of the SRAM inputs; one copy of that register per
bank row is the RTL fix. The two hold misses start at ``scan_in`` ports. A ``u_requant`` BUFx3
drives 75 loads at 255 ps slew, so global-route repair needs ``repair_design`` as well. Reading the
SPEF warned that 184 pins of the SRAM clock-tap nets were not found, so those nets may lack
parasitics.

Not run: sign-off, the KLayout deck on the final GDS, IR drop, LVS and power on the routed design.

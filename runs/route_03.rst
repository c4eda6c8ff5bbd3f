=======================================================
route_03: full run from a clean clone, with the ECO
=======================================================

``make signoff THREADS=8`` ran in a fresh clone, first of ``b4b8179`` and then, as fixes came in,
of ``3fcad05`` (frozen outline), ``b1e82e9`` (port registers in the useful-skew pass) and
``e8cecc2`` (ECO stage). Each restart kept the stages whose inputs had not changed, so the final
database comes from the RTL of ``48ae40c`` with the flow of ``e8cecc2``, built once per stage
from the committed files at 8 threads.

.. image:: img/route_03.png
   :width: 480

=====================================  ======================  ===================
Stage                                  Setup WNS / TNS (SS)    Hold WNS (FF)
=====================================  ======================  ===================
Placement, ideal clocks                -0.7 / -0.8 ps          +10.0 ps
Clock tree, after repair               -26.0 / -52.0 ps        +6.5 ps
Global route, before repair            -63.4 / -7,921 ps       -3.7 ps
Global route, after repair             -38.1 / -814 ps         +3.7 ps
Routed, extracted                      -20.0 / -58.7 ps        +2.1 ps
After the ECO, extracted               +5.7 / 0 ps             +2.4 ps
=====================================  ======================  ===================

These are the flow's own figures, with placement, global-route or extracted parasitics at the
stage named; sign-off's are below.

- Cells: 70,621 synthesized (9,658 flops, 120 clock gates, SLVT 11.8%), 73,411 placed, 77,455
  after the tree (2,208 hold buffers), 78,038 routed.
- Outline: the frozen die of 235.008 x 146.880 um. The netlist fills 52.6% of the core at the
  floorplan and 55.7% routed.
- Global route: no overflow, 575,353 um. Detailed route: 17,027 violations down to 0, 27 min,
  453,923 um of wire and 738,258 vias.

Clock tree
==========

The useful-skew pass now leaves out every branch with a port register, found as the clock report
finds them (1,242 registers, 39 of 238 branches). It delayed 5 branches with 7 buffers. The
clock report of the tree put the port registers within 30.2 ps of their mean at SS (17.2 ps at
FF), against the 42.1 ps window and the 61.9 ps of ``route_02``, and the SRAM clock pins 43 to 54
ps ahead of the register mean at SS. A first attempt, which traced only buffers between a flop
and a port, left out 10 branches and still spread the port registers by 60.7 ps, so it was
stopped after the tree.

With fewer branches to delay, setup after the tree was -26.0 ps, where the trial ``cts_05`` had
-1.0 ps, and global route after repair ended at -38.1 ps on two paths: ``fill_valid`` into
``u_featbuf.last_fill`` (463 ps of input budget and 290 ps of logic, all SLVT) and the
requantizer's channel select, ``element_column`` through an adder into a 28-way multiplexer
that loads ``select_scale``. The second wants the channel index registered ahead of the
multiplexer, an RTL change for a later run.

ECO
===

The ECO stage moved cells on failing setup paths one threshold flavor faster (one of them twice)
and slowed two on near-failing hold paths, 55 cells in all, each swap kept only where the other
check held:

====================  =========================
Swaps                 Cells
====================  =========================
R to L                40
L to SL               14
L to R (hold)         2
====================  =========================

The first version wrote the database from the session that had run extraction, which had
stripped the router's patches and much of the wiring in memory: the router check after fill
gave 73,919 markers, and sign-off LVS missed 9 wire pieces in the GDS. The swaps are now applied
to the routed database in a session of their own, which keeps all 128,081 patches.

Sign-off
========

The sign-off step of ``make signoff`` read the pending list of ``16f8424`` and failed only in
``record``, since ``runs/signoff.csv`` still held the figures of ``route_02`` (setup -36.7 ps,
72,737 synthesized cells). The command was then run again on the same build with ``--record``
(``build/signoff/route_03``, 6 threads beside the own checks)::

    SIGNOFF OPEN terek_dce (not signed off): 25 passed; open: crossings, slack; not applicable:
    lock, frozen, antenna, rebuilt, levels, faults, record

====================  ======================  ======================
Mode and corner       Setup WNS               Hold WNS
====================  ======================  ======================
func SS               +5.7 ps                 +15.9 ps
func TT               +118.1 ps               +8.2 ps
func FF               +170.0 ps               +2.4 ps
shift SS              +4,597.2 ps             +15.9 ps
shift TT              +4,689.1 ps             +4.1 ps
shift FF              +4,734.6 ps             -4.2 ps
====================  ======================  ======================

- Port registers within 28.6 ps of their mean (window 42.1 ps), clock skew 80.3 ps, worst clock
  slew 37.0 ps.
- DRC 0 beyond the 52,799 markers of rules that stock blocks break too (72 of 360 windows), LVS
  7 of 7, router markers 0, IR drop VDD 1.19% and VSS 1.66%, power 90.1 mW at TT (52.9 mW in the
  macros).
- Open: hold in shift at FF (-4.2 ps, ``scan_in[0]`` into ``u_apb.cfg_scale[266]/SI``, a path
  that only the shift constraints time) and two crossing items, because synthesis merged
  ``u_ctrl.core_busy`` into ``u_ctrl.status_word[0]``, which holds the same value.

Own checks in ``make signoff``: latency 14 cycles, SLVT 11.8% synthesized and 9.4% routed,
floorplan targets with the frozen outline, clock report (port registers 30.6 ps from their mean
at SS, SRAM clock pins 44 to 55 ps ahead), scan shift through the eight chains of 1,207 and
1,208 flops, four-state with no unknown control output, and power ratios on the routed netlist with SPEF at TT (idle 12.7%, 4.71 of 37.0 mW; quarter
36.1%, 13.4 mW).

==============================================================
route_04: the clean run, after the fixes at each cause
==============================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran once, uninterrupted, in a fresh clone of
commit ``4eb6961`` with an empty build folder, from synthesis to the sign-off command and the own
checks, in 2 h 58 min. The sign-off verdict is **SIGNOFF FAIL** on a single item: the detailed
router left one spacing marker on M3 between a signal net and a VSS rail, which the routing
check fails. Every other check passed, 26 in all, and every own check passed (latency, SLVT share,
crossing flops, floorplan targets, clock report, scan shift, four-state, power ratios and the
cell count). The clone's parent folder held no copy of the locked limits, so ``lock`` read N/A
rather than comparing them.

.. image:: img/route_04.png
   :width: 480


=====================================  ======================  ===========  ===========
Stage                                  Setup WNS / TNS (SS)    Hold (FF)    Shift hold
=====================================  ======================  ===========  ===========
Placement, ideal clocks                -0.3 / -0.3 ps          +9.9 ps
Clock tree, after hold repair          -1.2 / -3.1 ps          +9.5 ps      +9.5 ps
Global route, before repair            -37.7 / -6,109 ps       -10.7 ps
Global route, after repair             -32.7 / -369 ps         +2.8 ps      +2.8 ps
Routed, extracted, before the ECO      -5.5 / -8.4 ps          +2.5 ps      +2.5 ps
After the ECO, extracted               +5.7 / 0 ps             +2.5 ps      +2.5 ps
=====================================  ======================  ===========  ===========

These are the flow's own figures at each stage (``route_03``: -26.0, -63.4, -38.1, -20.0 and
+5.7 ps of setup at the same points). The router ended with one marker
(``5_2_route.drc.rpt``). Cells are 70,497 synthesized (9,830 flops, SLVT 12.3%), 73,725 placed,
78,178 after the tree and 78,824 routed, at 55.9% of the frozen core. Global route had no
overflow. Scan has eight chains of 1,228 and 1,229 flops.

Sign-off
========

=======  ======  ============  ============  ============  ============
Mode     Check   SS            TT            FF            Limit
=======  ======  ============  ============  ============  ============
func     setup   +5.7 ps       +110.7 ps     +153.6 ps     0
func     hold    +11.4 ps      +5.9 ps       +2.5 ps       0
shift    setup   +4,618.9 ps   +4,706.1 ps   +4,750.3 ps   0
shift    hold    +11.4 ps      +5.9 ps       +2.5 ps       0
=======  ======  ============  ============  ============  ============

Other sign-off figures: port registers within 32.9 ps of their mean at SS (window 42.1 ps),
clock slew 30.6 ps, IR drop VDD 1.15% and VSS 2.21% (limit 3%) at 90.1 mW (TT, 52.8 mW of it in
the macros), DRC 0 markers beyond the 52,993 in rules that stock blocks break too (72 sampled
windows), LVS 7 of 7, crossings 9 of 9, equivalence, gate-level simulation, bench, coverage
(99.4% of lines, 98.9% of branches), mutants (survivor 100 as before), goals 3 of 3
(``die_area_um2`` 34,517.98). The power ratios on the routed netlist with its SPEF at TT are
12.7% idle (4.72 of 37.07 mW of standard-cell power) and 36.1% at a quarter of the load
(13.40 mW). The routing check failed on
``rules/Metal_Spacing/M3: 1 ... VSS and net16359 at 155.853 41.016 um``.

Causes and fixes
================

Each class of violation of ``route_03`` was traced to its cause and fixed there.

Hold in shift mode
------------------

Sign-off read -4.2 ps at FF on ``scan_in[0]`` into ``u_apb.cfg_scale[266]/SI``, and only +4.1 ps
in shift at TT. Two causes stood behind it. First, the flow repaired hold with the functional
constraints alone, with scan enable freed, so it never saw the shift mode's port budgets: shift
times ``scan_in[0]`` against ``clk``, the functional constraints against ``apb_pclk``. Second,
every stage read its constraints before its parasitics, so ``at_mean_arrival`` picked its
register from arrivals without wires, and with two corners loaded it picked by both at once.
On the final database of ``route_03`` the flow then counted the shift budget of ``scan_in[0]``
from a register 11 ps later than sign-off's (+7.0 ps against -4.2 ps).

The hold repair after the tree (now a session of its own, ``flow/terek_dce/clock_hold.tcl``),
the repair after global route and the ECO now load three scenes, each with a mode of its own:
``ss`` and ``ff`` with the functional constraints and ``ff_shift`` with the shift constraints.
Each copy of the SDC counts its port budgets from the register nearest the mean arrival of its
own scene, read after the parasitics. OpenSTA passes no clock edge through a clock gate whose
test enable is held at 1, so the flow's shift copy leaves ``scan_en`` and ``test_mode`` free,
which keeps the gated registers timed. On the final database of ``route_03`` the flow then
reads what sign-off read:

==========================  =================  ================  ==========
Scene                       Flow, before       Flow, now         Sign-off
==========================  =================  ================  ==========
func SS setup               +5.7 ps            +5.7 ps           +5.7 ps
func FF hold                +2.4 ps            +2.4 ps           +2.4 ps
shift FF hold               not timed          -4.2 ps           -4.2 ps
==========================  =================  ================  ==========

Hold repair by mode, with the number of hold buffers each pass added:

============================  ==========================  ===========================
Stage                         Functional constraints      Shift constraints added
============================  ==========================  ===========================
After the tree                2,589 (-45.5 to -12.0 ps)   39 (-12.0 to +10.0 ps)
After global route            282 (-10.7 to +10.0 ps)     72 (+6.0 to +10.0 ps)
============================  ==========================  ===========================

The first pass after the tree stopped with 33 endpoints still inside the margin (RSZ-0064), so
the 39 buffers of the second pass include some of those. At sign-off, shift hold is +2.5 ps at
FF and +5.9 ps at TT, where ``route_03`` had -4.2 and +4.1 ps.

Crossings
---------

Synthesis had merged ``u_ctrl.core_busy`` into ``u_ctrl.status_word[0]``, which always holds the
same value, so one flop fed the busy synchronizer and the qualified status capture. A keep on
``core_busy`` alone made synthesis merge the other way, so both registers carry one. The own
check ``scripts/crossing_flops.py`` reads the crossings of the sign-off configuration and the
synthesized netlist, and fails on the netlist of ``route_03``:

.. code-block:: text

   FAIL: crossing 5 (synchroniser, u_ctrl.core_busy): u_ctrl.core_busy matches no flop
   FAIL: crossing 7 (qualified, u_ctrl.status_word): u_ctrl.status_word[0] reaches synchroniser first stage u_apb.u_core_sync.stage1[2]

On ``route_04`` it passes (7 entries, 651 source flops), and sign-off's crossings check passes
9 of 9.

Setup margin
------------

Three paths of ``route_03`` had their cause in the RTL. ``fill_valid`` went from the port into
the counter and buffer enables of the feature buffer (-38.1 ps at global route). The
requantizer's channel index came from an adder into the 28-way select of ``select_scale``
(-20.0 ps routed), and ``out_data`` left a 4-way multiplexer of the output queue (-24.6 ps
routed, with 379 ps of output budget). The fill stream now enters a port register, the channel
and element index are registers of their own, and ``out_data`` leaves a head register whose
next values come from flops, so ``out_ready`` only selects between them. None of these paths is
among the 40 worst of ``route_04``.

The 20 worst setup endpoints of the routed, extracted database before the ECO of ``route_04``
are the interpolator's column blends (``half``, ``sticky`` and ``low_carry`` of the lanes, from
-5.5 ps) and the products and accumulators of the array (from +11.7 ps). The blends start at the
slot register ``two_column``, which drives all eight lanes of its slot through a buffer tree of
about 115 ps:

.. code-block:: text

   u_interp.g_slot[0].two_column[1]/QN (SDFHx1_ASAP7_75t_R)   90.1  439.9
   place14150/Y (BUFx6f_ASAP7_75t_SL)        fanout 37         34.5  551.6
   _088454_/Y (OA22x2_ASAP7_75t_R)                            111.4  663.0
   ...
   u_interp.g_slot[0].g_lane[1].half/D                              1157.4   slack -5.5

The fix is a copy of the slot's column registers in each lane, as ``route_02`` gave each lane
its own fraction registers. It is an RTL change for the next run. The ECO stage closed the rest
with 27 threshold swaps (25 R to L, 2 L to SL), against 55 on ``route_03``, and the SLVT share
is 9.43% of the routed cells (12.27% synthesized).

Routing
-------

The router ended its iterations with one marker, a spacing fault on M3 between ``net16359`` and
the VSS rail, and the route stage wrote the database anyway. The stage now routes the signal nets
of any marker left again, up to three times, and fails if a marker remains. On a routed block
the router can stop with DRT-1231 on a pin of a net that was not touched (here
``u_arbiter.window_address[1][25]/SE``), so that net loses its wire as well and the router
starts again.

The new stage was tried on the routed database of ``route_04`` from its marker report, at
6 threads. It routed ``net16359`` again, met DRT-1231 on the SE pin above, routed that pin's net
``net16257`` again as well, and the router ended with 0 markers (64, 2 and 0 in its iterations,
11 minutes for the last attempt). The database passed the unrouted-net check and was written.
It was not taken on to sign-off: that is the next clean run.

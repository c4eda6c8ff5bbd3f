=======================================================
eco1_trial_02: the layout ECO with balanced scan chains
=======================================================

This is the second run of ``make eco1-layout`` on release 1.0's routed database, with the same
base (``5_3_eco.odb`` and ``1_synth.v`` of the clean 1.0 build) and the same patch as
``eco1_trial_01``. It ran at 8 threads on a machine that was otherwise lightly loaded::

    make eco1-layout THREADS=8 ECO1_BASE_ODB=.../build/terek_dce/5_3_eco.odb \
        ECO1_BASE_SYNTH=.../build/terek_dce/1_synth.v

Change from trial 01
====================

Trial 01 left chain 0 at 1,232 flops against 1,228 to 1,230 elsewhere, and the project's scan
check failed. The apply step (``flow/terek_dce/eco1_apply.tcl``) now balances the chains after
the new registers have joined them. Each new register still follows the nearest flop of its
clock, so the new flops and their leaf clock nets are where they were in trial 01. Then, while
two chains differ by more than one flop, a chain gives one of its 1.0 flops to a chain at least
two flops shorter. Only scan inputs change. The moved flop keeps its place, its clock and its
scan enable.

Of all such moves, the one whose new links are shortest in sum is made first. A moved flop comes
from behind the donor's last lockup latch, and is neither the first flop there nor the last one,
which drives ``scan_out``. No synchronizer flop takes part in a changed link. The search made
three moves:

.. list-table::
   :header-rows: 1

   * - Moved flop
     - From
     - To
     - New links (um)
     - Links replaced (um)
   * - ``u_array.g_row[7].g_column[0].u_pe.weight[2]``
     - chain 0
     - chain 4
     - 0.918, 1.620, 1.296
     - 2.106, 1.728, 0.864
   * - ``u_ctrl.job_shift[19]``
     - chain 0
     - chain 2
     - 1.350, 1.620, 2.268
     - 2.484, 1.674, 1.512
   * - ``u_interp.g_slot[1].g_lane[4].row_lower[11]``
     - chain 2
     - chain 1
     - 0.432, 0.918, 1.836
     - 1.350, 1.782, 1.458

Chain 1 was the one chain left at 1,228 after the new registers had joined, and it lies far
from chain 0's core flops. A first version of the step, which moved flops out of chain 0 only and
straight into a shortest chain, chose on the placed database a move into chain 1 with new links
of 91.7 and 92.1 um. In this run chain 2 passes one of its own flops on to chain 1 and takes one
from chain 0 in turn, and every new link is shorter than 2.3 um. The apply step's log and its
report ``5_3_eco1.patch.rpt`` list each move with the names and lengths of its links.

.. list-table::
   :header-rows: 1

   * - Chain
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Flops in 1.0
     - 1,229
     - 1,228
     - 1,229
     - 1,229
     - 1,228
     - 1,229
     - 1,229
     - 1,229
   * - Trial 01
     - 1,232
     - 1,228
     - 1,229
     - 1,230
     - 1,229
     - 1,229
     - 1,229
     - 1,230
   * - Trial 02
     - 1,230
     - 1,229
     - 1,229
     - 1,230
     - 1,230
     - 1,229
     - 1,229
     - 1,230

The 9,836 flops stand in four chains of 1,230 and four of 1,229. Before the route, the scan
check ran on the placed database of the apply step (``ECO1_ROUTE=place``) and passed.

Routing
=======

As in trial 01, the first two attempts stopped on DRT-1231 at the scan-enable pins
``u_arbiter.window_address[1][25]/SE`` and ``u_ctrl.job_scale[340]/SE``, which the patch does
not touch. The third attempt removed the wires of 172 nets, two of them for DRT-1231, and
routed with no marker. Its detailed route took 6 min 26 s and peaked at 13.3 GB::

    [INFO DRT-0199]   Number of violations = 659.
    [INFO DRT-0199]   Number of violations = 68.
    [INFO DRT-0199]   Number of violations = 53.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.
    eco1: attempt 3 routed with no marker

The three attempts took 20 min, of which the two stopped ones took 10 min. With fill, the final
views and the GDS, the whole stage took 25 min. The router check after fill counts 212 markers,
as in 1.0's final database and in trial 01.

Sign-off
========

The checks ran one at a time, each with its own ``--out`` under
``build/terek_dce_eco1/signoff/``, with trial 01's scratch configuration. Its ``except`` list
needed no change: the moves change scan links only, which ``frozen`` does not hold.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``frozen``
     - PASS, 6 of 6: ``cells_added`` 92, ``cells_removed`` 29, ``cells_resized`` 0,
       ``cells_moved`` 0, ``nets_rerouted`` 311 (trial 01: 304)
   * - ``equiv``
     - PASS, 6 of 6, 39 s
   * - ``crossings``
     - PASS, 9 of 9
   * - ``timing``
     - PASS, 743 s: slack 36 of 36, clocks 16 of 16, sdc 21 of 21, constrained 19 of 19,
       exceptions 3 of 3, corners 11 of 11, parasitics 3 of 3, electrical 13 of 13
   * - ``scripts/scan_shift.sh``
     - PASS in 99 s: chains of 1,229 and 1,230 flops, one lockup latch, 257 or 258 bits
       checked on each chain with no mismatch and no unknown

Setup and hold slack from the ``slack`` check, with trial 01's figures beside them:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Hold WNS
   * - func
     - SS
     - +12.9 ps (trial 01: +12.9 ps)
     - +24.5 ps (+24.9 ps)
   * - func
     - TT
     - +92.7 ps (+92.4 ps)
     - +13.9 ps (+13.6 ps)
   * - func
     - FF
     - +133.5 ps (+133.5 ps)
     - +3.7 ps (+3.6 ps)
   * - shift
     - SS
     - +4,609.4 ps (+4,609.5 ps)
     - +24.5 ps (+24.9 ps)
   * - shift
     - TT
     - +4,697.7 ps (+4,697.7 ps)
     - +13.9 ps (+13.6 ps)
   * - shift
     - FF
     - +4,742.2 ps (+4,742.2 ps)
     - +3.7 ps (+3.6 ps)

The worst path of each mode and corner ends where it ended in trial 01, and none of them runs
through a changed scan link. Hold at FF is worst on the new register
``u_requant.round_high_ones/D`` in both modes. The slack of the changed links themselves was not
reported one by one.

Not run
=======

``rtl``, ``structure``, ``placement`` and ``routing`` were not run again, nor were the power, ir,
grid, macros, drc and lvs checks, gatesim on the ECO's netlist, the project's other own checks,
the hand-off views and a recorded run. The layout picture was not redrawn. The configuration is
a scratch copy and is not committed.

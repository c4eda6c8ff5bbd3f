=======================================================================
eco1_trial_05: new cells also kept off the clock tree's M4 and M5 wires
=======================================================================

``eco1_trial_04`` left one cause of later ``clk`` arrivals in release 1.1: the new net
``eco1_net_89`` ran 11.9 um on the M5 track beside the ``clk`` port net's wire, whose gate
``eco1_cell_82`` the placement had put under that wire. This trial, a layout run only, tried
the same keep-out on two more layers.

What was run
============

A scratch clone of commit ``b05572e`` with one line of ``flow/terek_dce/eco1_apply.tcl``
changed, not committed: the layers whose non-leaf clock wires new cells keep clear of became
``{M1 M2 M3 M4 M5}`` in place of ``{M1 M2 M3}`` (21,009 wire shapes in place of 19,203; the
log line that counts them still names M1 to M3). ``make eco1-layout THREADS=8`` ran on a copy
of the same release 1.0.1 build and patched synthesis as ``eco1_trial_04``, beside a CI run of
the project.

Result
======

- 8 of the 92 new cells were placed elsewhere than in trial 04. Scan links and chain lengths
  were the same.
- As before, attempts 1 and 2 stopped on DRT-1231 at the same two scan-enable pins, and
  attempt 3 (172 nets' wires removed, 264 nets in its list) routed with no marker in 6 min,
  peaking at 13.4 GB. The stage took 25 min.
- The last step reported only the five leaf nets that the new flops join as clock nets whose
  wiring changed.
- In the final SPEF the ``clk`` port net couples 0.93 fF to other nets, against 0.89 fF in
  release 1.0.1 and 2.18 fF in trials 02 and 04; no net of the ECO couples to it.

Checks run afterwards
=====================

On the same database, in the scratch clone, ``signoff run signoff/terek_dce_eco1.toml --only
frozen`` and ``--only slack`` (``-j 4``, each a partial run, ``SIGNOFF PARTIAL``) and ``make
eco1-paths`` (commit ``3cf0ad2``) ran. ``frozen`` passed 6 of 6 items with ``cells_added`` 92,
``cells_removed`` 29, ``cells_resized`` 0, ``cells_moved`` 0 and ``nets_rerouted`` 317 (goal at
most 330; trial 04: 321). ``slack`` passed 36 of 36 items: setup WNS +12.86 ps at SS, hold WNS
+2.80 ps at FF (trial 04: +3.9 ps).

Worst paths from ``make eco1-paths`` (ps; "new": through a pin of one of the 92 new instances):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, all
     - Setup, new
     - Hold, all
     - Hold, new
   * - func
     - SS
     - +12.86
     - +112.95
     - +24.06
     - +42.40
   * - func
     - TT
     - +92.57
     - +339.65
     - +12.93
     - +17.62
   * - func
     - FF
     - +133.62
     - +468.66
     - +2.80
     - +2.80
   * - shift
     - SS
     - +4,606.62
     - +6,009.30
     - +24.06
     - +42.40
   * - shift
     - TT
     - +4,695.67
     - +6,273.68
     - +12.93
     - +17.62
   * - shift
     - FF
     - +4,740.73
     - +6,416.28
     - +2.80
     - +2.80

The block's worst hold path at FF is now a new one, ``u_requant.product[47]`` to the new register
``u_requant.round_high_ones`` (+2.80 ps); the worst new setup paths at SS end at the same
register (from ``u_requant.product_shift[0]``), and those of shift mode run from ``u_apb.address_q``
through new cells to ``apb_prdata``. The "all" figures equal those of the ``slack`` check to 0.01 ps.

Not run
=======

No other sign-off check and no view ran on this database, and the ``clk`` arrivals were not
measured. Commit ``23946ca`` puts the change in the flow (with the comment and the log line
naming M1 to M5), so the recorded run of release 1.1 builds this placement rule, and its views
replace those of ``views_eco1/``, which belong to ``eco1_trial_04``.

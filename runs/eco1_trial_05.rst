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

Not run
=======

No sign-off check, view or timing report ran on this database, so its slack, its
``nets_rerouted`` and the ``clk`` arrivals were not measured. The change is not in the flow:
the views in ``views_eco1/`` and the trial sign-off of ``eco1_trial_04`` belong to the
committed placement rule. Taking the change means a new trial sign-off or the recorded run of
release 1.1 with it, and new views.

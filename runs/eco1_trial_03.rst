============================================================
eco1_trial_03: full sign-off of the ECO database of trial 02
============================================================

This run judged the ECO database of ``eco1_trial_02`` with the whole committed configuration
``signoff/terek_dce_eco1.toml`` and every own check, through ``make signoff-eco1``, the target
that ``make signoff`` now calls for release 1.1. It is a trial: the build folder was put
together from copies, not built by one clean run.

What was run
============

The build folder held a copy of ``route_19``'s release 1.0.1 build (``build/terek_dce``) and the
ECO folder of ``eco1_trial_02`` (``build/terek_dce_eco1``, made on ``route_18``'s database, which
equals ``route_19``'s byte for byte), with its patched synthesis (``build/eco1-synth``). On that
folder ``make eco1-layout THREADS=8`` found every stage up to date, and ``make views
VIEWS_BUILD=build/terek_dce_eco1 THREADS=8`` wrote release 1.1's views (11 min); ``make
eco1-handoff-views`` copied them into ``views_eco1/``. Then, at 8 threads, on an Intel Xeon
family 6 model 106:

1. ``make signoff-eco1`` on commit ``38edff8`` (first pass);
2. after the fixes below, ``signoff run signoff/terek_dce_eco1.toml --only faults`` (the five
   faults that run without ``--release``), and the four ``release = true`` faults by hand on
   scratch copies of the ECO database;
3. ``make signoff-eco1 SIGNOFF_FLAGS=--release`` on commit ``15e3096`` (second pass). The
   configuration has no row in ``runs/signoff.csv`` yet, so ``record`` was bound to fail.

First pass
==========

The sign-off command gave ``SIGNOFF FAIL terek_dce_eco1: 30 passed; failed: faults, record``.
Every check of the design passed: ``rebuilt`` (12 of 12, against the files in ``views_eco1/``),
``frozen`` (6 of 6), ``goals`` (6 of 6), ``equiv``, ``lvs``, ``drc``, ``grid``, ``ir``,
``power``, ``gatesim`` (24 of 24 on the ECO's netlist), ``rtl``, ``bench``, ``coverage``,
``mutants``, ``crossings`` and every timing check. ``record`` failed as expected. ``faults``
failed on three of five, each a fault of the configuration or of the project, not of the design:

- ``floorplan_im2col_beside_weight``: the clean copy's ``make check-floorplan`` read
  ``BUILD_DIR`` from the environment, which ``scripts/signoff_all.sh`` had set to the ECO's
  folder. The script now runs the sign-off command without its own settings and without a
  calling make's (``env -u``).
- ``crossing_merged_busy``: the new fault script's line counts took ``(* keep *)`` as a regular
  expression group and found nothing. It now counts fixed strings, and it was seen to refuse an
  already planted file.
- ``four_state_fill_ready``: the clean copy failed because the four-state bench (an own file,
  ``scripts/four_state/four_state_bench.sv``) checks that ID reads 0x7DCE..01. Release 1.1 reads
  0x7DCE0302, so ``eco/four_state.patch`` makes the patched copy's bench expect revision 0x02.

Of the eleven own checks, eight passed and three failed for the same kind of reason:
``floorplan_targets`` looked for ``2_floorplan.odb`` in the ECO's folder (it now reads release
1.0's, which the ECO keeps), ``four_state`` stopped on the ID (above), and ``cell_plan`` stopped
on the ECO's gate names ``eco1_cell_N``, which it now counts by connection as Yosys's own.
``power_ratios`` passed (12.8% idle, 36.2% quarter load), and so did ``timing_models``, scan
shift, the clock report, latency, both SLVT shares and the crossing flops.

Fixes checked
=============

- Floorplan check on the ECO database with release 1.0's floorplan: all items passed.
- Four-state check in a copy patched with ``eco/four_state.patch``: rtl and netlist PASS in 16 s.
- Cell plan on the ECO's netlist: passed, and on release 1.0.1's netlist it wrote the same
  table as before.
- ``--only faults`` after the fixes: ``PASS faults 5 of 5 items passed, 207 s``. The same on
  ``signoff/terek_dce.toml``, whose fault scripts now take ``FAULT_BUILD`` and
  ``FAULT_NETLIST`` with release 1.0's folder as default: ``PASS faults``.
- Release-only faults by hand, on scratch copies of the ECO database: ``scan_enable_tied_low``,
  ``clock_branch_delay`` and ``model_ff_late`` each made their command fail with the expected
  words. ``interp_gates_on`` was left to the second pass.

Second pass (``--release``)
===========================

The sign-off command gave ``SIGNOFF FAIL terek_dce_eco1 (not signed off): 31 passed; failed:
record; not applicable: antenna, levels``, with ``faults 9 of 9 items passed, 2695 s``. Only
``record`` failed, because the configuration has no recorded row yet (design review E1). All
eleven own checks passed (``11 passed, 1 failed``, the one being the command's verdict). The
command took 4,626 s, 45 min of it for the nine faults: the planted copy of ``interp_gates_on``
compiles its own gate-level bench. The machine's memory in use peaked at 38.4 GB while the faults
ran beside another layout run.

Figures of this pass (the ``slack`` check, ps):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Hold WNS
   * - func
     - SS
     - +12.9
     - +24.5
   * - func
     - TT
     - +92.7
     - +13.9
   * - func
     - FF
     - +133.5
     - +3.7
   * - shift
     - SS
     - +4,609.4
     - +24.5
   * - shift
     - TT
     - +4,697.7
     - +13.9
   * - shift
     - FF
     - +4,742.2
     - +3.7

``frozen``: ``cells_added`` 92, ``cells_removed`` 29, ``cells_moved`` 0, ``cells_resized`` 0,
``nets_rerouted`` 311, within the goals (at most 0 moved, 100 added, 330 rerouted). Power 90.17 mW
at TT on the workload (1.0.1: 90.15 mW), IR drop 2.20% at worst (VSS), port skew 35.6 ps, 78,994
placed cells, 9,836 registers, ``drc`` and ``lvs`` clean, ``equiv`` 6 of 6 (197 of 30,754 compare
points rest on 20,000 random cycles, as the command notes), ``gatesim`` 24 of 24.

A weakness that this run showed
===============================

The sign-off command's mean ``clk`` arrival at SS is 315.99 ps on the ECO database against
312.97 ps on release 1.0.1's. Timed alone at SS without derates (a scratch OpenROAD session on
each final database and its SPEF), 8,207 of the 9,118 ``clk`` registers common to both arrive
later, most by 1.79 ps. Two things differ in the clock network:

- The wiring of 6 of the 1,507 clock nets changed (a comparison of the two final DEFs): the five
  leaf nets that the new flops join, and ``delaynet_49_clk``, a net of the ``clk`` tree's delay
  chain that the patch does not touch. An inverter of the patch (``eco1_cell_12``) was placed
  under that net's M3 wire, and the router took the wire up to M4 and M5 around it.
- The ``clk`` port net, which runs on M5 from the pin on the south edge to the root buffer
  ``clkbuf_0_clk`` about 63 um in, carries 1.29 fF of coupling to the new net ``eco1_net_89``
  (from ``eco1_cell_83`` to ``eco1_cell_82``), whose 11.9 um M5 segment the router laid on the
  next track. The net's capacitance rises from 9.30 to 10.30 fF, and the root buffer's delay
  from 25.87 to 27.66 ps, which every register behind ``clkbuf_0_clk`` follows. This, not the
  delay net, is most of the shift (``eco1_trial_04``, which keeps the delay net, shows the same).

The worst slacks moved by at most 1.1 ps (both ends of most paths move together), and
``frozen``'s ``clock_tree``, which holds the tree's cells and connections, passed. The port
budgets of release 1.1 count from the later mean, so its hand-off SDC files differ from 1.0.1's
in every port delay.

What else went wrong
====================

A first ``make check-handoff-sdc VIEWS_BUILD=build/terek_dce_eco1 THREADS=4`` made make rebuild
release 1.0's stages in the copied folder from the floorplan on, since their stamps hold the
build's thread count (8). It was stopped at global route and release 1.0's folder was copied
again; the ECO's database and the first pass's inputs were not touched. A ``make -n signoff``
ran ``scripts/signoff_all.sh`` for release 1.0, because make runs a recipe line that calls
``$(MAKE)`` even under ``-n``; it was stopped before any check had ended.

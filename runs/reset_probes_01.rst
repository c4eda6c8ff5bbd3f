============================================================================================
reset_probes_01: power-up from random flop state, and the BUSY-clear case's job points alone
============================================================================================

Release 1.1's bench has a case for a request written in the first cycle of both resets (run
``apb_reset``), and its four-state check applies one-cycle resets of both domains in eight
orders. Power-ups from random flop state had been run only against an earlier form of the reset
mends, outside the bench. This record runs them against release 1.1's RTL as it is laid out
(``eco/rtl_reset.patch`` with BUSY's clear, commit ``2577cb1``) and against the same RTL without
``eco/rtl_reset.patch``.

What was run
============

Two scratch copies of release 1.1's patched sources as ``make eco1`` writes them for ``2577cb1``
(RTL, SRAM models, bench, generated cases), outside the repository:

- ``post``: unchanged RTL;
- ``base``: ``eco/rtl_reset.patch`` applied in reverse to the RTL (``dce_apb.sv`` and
  ``dce_ctrl.sv`` as release 1.1 has them without the reset mends, so with releases 1.0 and
  1.0.1's reset and handshake logic).

The bench of each copy got a scratch run ``powerup`` (53 lines of diff with the plusarg of the next section, not
committed): the
bench's own power-up, with ``rst_n`` low for one ``clk`` cycle (as in run ``apb_reset``) and
``apb_presetn`` low for a number of ``apb_pclk`` cycles given by a plusarg; then the bench's
``prologue`` (ID, STATUS polled until CORE_READY reads 1, STATUS equal to 0x10, IRQ_ENABLE at its
default, ``irq`` low); then ``fill_ready``, ``offs_ready``, ``out_valid``, ``irq``,
``apb_pready`` and ``apb_pslverr`` known and ``fill_ready`` low; then, 300 ``clk`` cycles later,
STATUS equal to 0x10 and ``fill_ready`` low again. The bench's stream and register checkers watch
throughout, as in every run.

Both were built with Verilator 5.046 as the bench is, plus ``--x-initial unique --x-assign
unique``, and each run was started with ``+verilator+rand+reset+2 +verilator+seed+N``, which sets
every variable without an initial value (every flop and SRAM model word among them) to a random
value from seed N before time 0. Seed N
also sets ``apb_presetn``'s length (1, 2 or 3 cycles, ``1 + N mod 3``) and the first rising edge
of ``apb_pclk`` (0.05 to 4.95 ns, so the APB reset releases before or after the core reset, at
every phase). ``clk`` is 842 ps and ``apb_pclk`` 5 ns, as in the bench.

Results
=======

.. list-table::
   :header-rows: 1

   * - Copy
     - Seeds
     - Failed
     - Failures
   * - ``base``
     - 1 to 2,000
     - 100
     - 66 STATUS 0x18 (CORE_RESET set after resets applied together), 23 STATUS 0x11 (a weight
       load that nobody wrote, with ``fill_ready`` high), 11 ``fill_ready`` open outside an
       operation
   * - ``post``
     - 1 to 2,000
     - 0
     -
   * - ``post``
     - 2,001 to 12,000
     - 0
     -

Of ``base``'s failures, 77 had a one-cycle APB reset, 12 two cycles and 11 three. The runs took
about 10 ms each; each build took 68 to 69 min, beside the release run of release 1.1.

What this does not show
=======================

Verilator is a two-state simulator: the random start stands for unknown flop state, but unknown
values are not propagated. The four-state check (``scripts/four_state.sh``, eight cases of
one-cycle resets in Icarus) covers that side. The ``rst_n`` pulse was one ``clk`` cycle in every
run, and the core reset's phase against ``clk`` was the bench's (changes on falling edges). The
harness is a scratch change and is not part of the bench or of CI.

The BUSY-clear case's job points alone
======================================

Bench run ``apb_reset``'s case of a one-cycle core reset near a one-cycle APB reset alternates
a point with a job running and a point with a WLOAD write waiting through the APB reset. Without
BUSY's clear it had been seen to fail only at its first miss, a WLOAD point
(``runs/eco1_trial_09.rst``). The scratch bench above got a plusarg that leaves the WLOAD points
out, and was built a third time, on release 1.1's patched RTL of ``8650905`` (the reset mends
without BUSY's clear), as ``pre``. Run ``apb_reset`` with the job points alone:

- ``pre``: fails at the job point 3,137 ps after the APB reset's edge: ``STATUS 00000011 (BUSY 1,
  DONE 0, ERROR 0, CORE_RESET 0, CORE_READY 1, SATURATED 0) once CORE_READY reads 1``.
- ``post``: passes (CORE_RESET set in 9 of the 21 job points, clear in 12); the whole run
  ``apb_reset`` of the same build passes too (set in 17 of 42 points, clear in 25).

In the whole run the same job point passed on ``pre`` before the WLOAD point after it failed: the
points before it leave the two clocks at another phase, so a point's outcome depends on the
points run before it.

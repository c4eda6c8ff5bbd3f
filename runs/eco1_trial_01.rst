=============================================================================
eco1_trial_01: the layout ECO of release 1.1 on release 1.0's routed database
=============================================================================

This is the first run of ``make eco1-layout``, which makes release 1.1's netlist change in release
1.0's routed database without a new synthesis, placement or route of the block. The base is the
database before fill (``5_3_eco.odb``, SHA-256 ``ac3b382f``, the same as ``route_15``'s) from a
clean build of the 1.0 flow, with its ``1_synth.v`` (``e95d30dd``). The patched netlist is
``make eco1-synth`` of ``eco/rtl.patch`` and ``eco/rtl_done_levels.patch``. The run used
4 threads beside other work::

    make eco1-layout THREADS=4 ECO1_BASE_ODB=.../build/terek_dce/5_3_eco.odb \
        ECO1_BASE_SYNTH=.../build/terek_dce/1_synth.v

Method
======

Synthesis maps the whole block again, so the patched netlist differs from 1.0's in the structure
of most cones, and keeps another register of some groups of equal registers. The patch step
(``flow/terek_dce/eco1_patch.py``) therefore compares the two netlists by function. A random
simulation of 8,192 patterns pairs the registers that only one side names, and finds the
endpoints whose next state or output changes. Cones with at most 12 inputs are then checked for
every input value. The patched cones are copied back from the changed endpoints and new
registers, and stop at nets that 1.0 already computes. Such a net is reused only where a
cone of up to 16 inputs agrees on every input value, or a larger cone reads the same registers
and ports. Vectors alone were not enough: in a first version a net that reads the new STATUS
bit was matched to a 1.0 net, and ``equiv`` failed on ``u_apb.saturated``.

The patch is small and holds only the expected changes:

.. list-table::
   :header-rows: 1

   * - Change
     - In the database
   * - Registers added
     - ``u_requant.round_high_ones``, ``u_requant.value_saturated``, ``u_ctrl.job_saturated``,
       ``u_ctrl.status_word[3]``, ``u_apb.status_captured_saturated``, ``u_apb.saturated``
   * - Endpoints changed
     - ``apb_prdata[0]``, ``apb_prdata[1]`` (ID 0x7DCE0302), ``apb_prdata[5]`` (STATUS read),
       ``u_ctrl.fill_seen``, ``offs_seen``, ``out_seen``, ``wload_seen`` (no done level
       collected in a run's first cycle)
   * - Gates copied
     - 86
   * - 1.0 cells swept
     - 29 (28 gates of the old ID, STATUS and done-level logic and one repair buffer)
   * - Clock gates
     - none added, no 1.0 register clocked anew

The apply step (``flow/terek_dce/eco1_apply.tcl``) makes the patch in the database. Each new
register is a scan flop (``SDFHx1``) and follows, in its chain, the flop of its clock nearest to
its own cells. It takes that flop's leaf clock net and scan-enable net, and is placed near its
own cells, clear of the via stacks under the M9 straps. The other new cells go to the nearest
free sites, and ``detailed_placement`` ran with every 1.0 cell locked and moved nothing. The
touched nets lose their wires between ``global_route -start_incremental`` and
``-end_incremental``, and ``detailed_route`` runs on the routed block.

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
   * - Flops in 1.1
     - 1,232
     - 1,228
     - 1,229
     - 1,230
     - 1,229
     - 1,229
     - 1,229
     - 1,230

Routing
=======

The first two attempts stopped on pins far from the change, on scan-enable nets that the patch
did not touch::

    [ERROR DRT-1231] Pin u_arbiter.window_address\[1\]\[25\]/SE does not have access point
    [ERROR DRT-1231] Pin u_ctrl.job_scale\[340\]/SE does not have access point

The second pin is the one at which ``route_13``'s repair stopped. Each attempt starts again from
the base with the same patch, and removes the wires of the nets of the pins named so far.
The third attempt (160 touched nets and the two scan-enable nets) routed without a marker in
12 min 24 s, so the fallback (every signal net routed again from new guides) was not needed::

    [INFO DRT-0199]   Number of violations = 675.
    [INFO DRT-0199]   Number of violations = 66.
    [INFO DRT-0199]   Number of violations = 58.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 0.
    eco1: attempt 3 routed with no marker

Release 1.0's ``finish.tcl`` then filled the rows and wrote ``6_final.odb``, ``.def``, ``.v``
and ``.spef`` in the ECO folder, and the GDS followed. Its router check counts 212 markers
after fill, as many as 1.0's own final database has. The whole stage took 46 min, of which the
two stopped attempts took 22.

Two earlier starts are not counted there. The first stopped after attempt 1, since the script
looked for another wording of DRT-1231 and so took the error for an unknown one; the pins are
now read from the attempt's log. The second had its router killed by the kernel for want of
memory (``Out of memory: Killed process ... (openroad.bin)``, 9 GB), with the machine shared
by other builds. Attempt 3 peaked at 12.8 GB.

Sign-off
========

A scratch configuration, a copy of ``signoff/terek_dce.toml`` named ``terek_dce_eco1`` with
``eco/design.json``, the patched netlist, the ECO's database and GDS, and a ``[frozen]`` table
on the base database (pins, pin order, outline, placement, clock tree), was run one check at a
time. The first ``frozen`` run failed on exactly the 29 swept cells (placement) and the six new
registers (clock tree), and these were then listed under ``except``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``frozen``
     - PASS, 6 of 6: ``cells_added`` 92, ``cells_removed`` 29, ``cells_resized`` 0,
       ``cells_moved`` 0, ``nets_rerouted`` 304
   * - ``equiv``
     - PASS, 6 of 6, 49 s
   * - ``crossings``
     - PASS, 9 of 9
   * - ``rtl``
     - PASS, 7 of 7, 392 s; 197 of 30,754 compare points (array products) rest on 20,000
       random cycles
   * - ``timing``
     - PASS: slack 36 of 36, clocks 16 of 16, sdc 21 of 21, constrained 19 of 19,
       exceptions, corners, parasitics and electrical

Setup and hold slack from the ``slack`` check, against ``route_15``'s figures for release 1.0's
database (setup at SS, hold at FF):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Hold WNS
   * - func
     - SS
     - +12.9 ps (1.0: +12.8 ps)
     - +24.9 ps
   * - func
     - TT
     - +92.4 ps
     - +13.6 ps
   * - func
     - FF
     - +133.5 ps
     - +3.6 ps (1.0: +4.2 ps)
   * - shift
     - SS
     - +4,609.5 ps
     - +24.9 ps
   * - shift
     - TT
     - +4,697.7 ps
     - +13.6 ps
   * - shift
     - FF
     - +4,742.2 ps
     - +3.6 ps

The worst hold path at FF now ends on a new register, ``u_requant.round_high_ones/D``, at
+3.6 ps in both modes. No hold repair was needed, so the ECO added no buffer.

Further checks
==============

Later ``structure``, ``placement`` and ``routing`` of the same configuration passed (7 of 7,
4 of 4, 6 of 6; ``antenna`` is not applicable on this kit). The project's scan check
(``scripts/scan_shift.sh`` on the ECO's ``6_final.odb``) failed before its shift simulation::

    trace_chains: FAIL: chain lengths from 1228 to 1232 differ by more than one

Release 1.0's chains are 1,228 and 1,229 flops long. Chain 0 holds every APB flop, so both new
APB registers must join it, and with a new core register beside them it grew to 1,232. Even with
the four core registers on the shortest chains, chain 0 would stay at 1,231 against 1,229
elsewhere. Meeting the check needs one 1.0 core flop of chain 0 stitched into a shorter chain,
which the ECO does not do yet. The scan shift through the new chains was therefore not
simulated.

Not run
=======

The power, ir, grid, macros, drc and lvs checks, gatesim on the ECO's netlist, the project's
other own checks, the hand-off views and a recorded run were not run on this database. The
configuration is a scratch copy and is not committed.

Layout
======

``runs/img/eco1_trial_01.png`` shows the ECO's new cells in red: the APB and control part in the
south west, the requantizer's part in the south east.

=========================
Terek-DCE design review
=========================

The plan was reviewed before any design work, by working concrete cases
through it and recomputing its budgets. Each finding below has a failing
case, and the plan was fixed as shown. R11 was found later, while the
throughput of the specification was derived.

Bench runs are named by their plusarg (``+test=NAME``) and belong to the
top-level testbench. All twelve exist and pass in the sign-off bench check.
The latency check is ``tests/latency``, and it passes at 14 cycles. R5, R6
and R7 need the clock tree and routing. They were followed through the
clock-tree trials ``cts_03`` and ``cts_04`` and the full runs ``route_02`` and
``route_03``, and their figures below come from ``route_11``, the release run of
the design as it now stands.

.. list-table::
   :header-rows: 1
   :widths: 7 30 9 30 24

   * - Item
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Fill and compute alternated, so a stream of tiles ran at 0.83 taps a
       cycle. A 64 x 32 tile with a 9-pixel halo has 644 full output pixels
       (5,796 taps), against 1,024 fill beats and about 135 cycles of drain
       and handshakes.
     - serious
     - The banks hold a sliding window of 32 rows, addressed as a ring. Rows
       leaving the window are refilled during the job on bank ports that the
       pick leaves idle, and a fill beat waits at most 4 cycles. Samples
       outside the window read zero, so results never depend on fill timing.
     - Bench runs ``workload`` (0.951 taps per cycle with rows 32 to 35
       refilled) and ``fillstall``, which pass. ``fillstall`` and
       ``backpressure`` also run a job made in the testbench that fills the
       issue window and holds fill beats against the pick for their full 4
       cycles, which covers the fill hold. The committed ``fillstall`` case
       itself never triggers a hold.
   * - R2
     - Three conflict-free beats back to back reached the im2col write port
       after 13, 14, 14, 15, 15 and 16 cycles, and a continuous burst settled
       at 21.
     - serious
     - ``offs_ready`` is paced by a tap-token count (one a cycle, at most two
       held, two per beat). The crossbar reads the SRAM outputs directly, so
       a lone beat takes 12 and 13 cycles and a paced stream 13 and 14.
     - ``tests/latency`` on back-to-back beats with disjoint banks, which
       measures 14 cycles at worst and passes, and bench run ``workload``
       for the rate (0.951).
   * - R3
     - A STATUS read straight after START returned the previous job's state
       (BUSY 0, DONE 1), so a driver polling for not-busy stopped at once.
     - serious
     - Four-phase request and acknowledge. The APB side sets BUSY and clears
       DONE when it accepts START.
     - Bench run ``start_status`` (passes), START and then a STATUS read at
       every phase of ``apb_pclk`` against ``clk``.
   * - R4
     - The interpolator range was given as [-128, 126], but four neighbors at
       127 with mask 255 give 126.504, which rounds to 127.
     - moderate
     - The range is [-128, 127]. The sum fits 16 bits and the masked product
       24 bits, signed.
     - Bench run ``extremes`` (passes), all neighbors at 127 and at -128 with
       mask 255 and any fractions.
   * - R5
     - Every SRAM input needs 50 ps of hold at every corner. Buffers would
       cost about five an input on 1,000 pins (some 5,000 cells) and up to
       180 ps on the bank pin path, and scan hold adds about 2,500 more.
     - moderate
     - The SRAM clock pins hang one buffer level above the register leaves,
       about 50 ps early. The placed cell count is checked after hold repair.
     - Run ``route_11``: the SRAM clock pins land 38 to 57 ps ahead of the
       register mean at SS (clock report) on branches of their own. Hold
       repair added 2,641 buffers after the tree and 419 at global route,
       against some 7,500 that the review estimated without the early clock,
       and the block holds 78,931 cells after routing. Hold passes at every
       corner in both modes in sign-off (+3.4 ps at FF), SRAM pins included.
   * - R6
     - The block took the whole 3% IR budget, while the chip's own drop above
       the block's pins adds to it.
     - moderate
     - None. The 3% is the block's own limit, measured from its M9 pins, and
       the chip's grid above those pins lies outside the block. The
       integration notes state the feed that the block assumes.
     - Sign-off ir at the workload's power on ``route_11``, fed at the
       block's M9 pins as the integration notes state: VDD drops 1.15% and
       VSS 2.21% at 90.2 mW (TT), within the 3% limit.
   * - R7
     - Port registers on separately gated unit branches spread by about
       84 ps, against a window of 5% of the period (42 ps) around the mean.
     - moderate
     - Every core-clock port register sits on one balanced subtree, ungated
       or behind clock gates of equal depth.
     - Clock report and sign-off clocks check. In ``route_02`` the
       useful-skew pass delayed leaf branches that carry port registers and
       spread them to 61.9 ps at SS. The pass now leaves those branches
       alone, and in ``route_11`` sign-off puts the port registers within
       36.0 ps of their mean at SS (the clock report 30.8 ps).
   * - R8
     - A START or WLOAD written during a core reset completed on APB and was
       lost, so the host waited on a core with no job. A core reset in
       mid-job was invisible on the APB side.
     - serious
     - CORE_READY crosses to the APB side. A request write holds
       ``apb_pready`` low until acknowledged, or completes with
       ``apb_pslverr`` while CORE_READY is low. The sticky CORE_RESET bit
       records a core reset and raises ``irq``.
     - Bench run ``core_reset`` (passes), START and WLOAD at every
       ``apb_pclk`` offset across both edges of a core reset.
   * - R9
     - BUSY, DONE and ERROR crossed on three synchronizers, so one read could
       see DONE without ERROR, or neither BUSY nor DONE.
     - moderate
     - The core holds a status word stable and flips one toggle. The APB side
       captures the whole word on the synchronized toggle.
     - Bench run ``error_phase`` (passes), an error job with the toggle swept
       across the ``apb_pclk`` edge.
   * - R10
     - With the ready flops reset by the leaf stage of the reset tree,
       ``fill_ready`` stayed high in the first cycle in which the fill path
       was already in reset, and a beat was lost.
     - moderate
     - ``fill_ready``, ``offs_ready`` and ``out_valid`` are cleared from the
       first reset stage and rise only from state that has left reset.
     - Bench run ``core_reset`` (passes), every port checked in every cycle
       from assertion to the end of release, with traffic on all ports.
   * - R11
     - The 32-row window fills the whole 32-row ring, so the refill of the
       next row can start only after the last tap of the row leaving the
       window has been accepted. This costs about 37 cycles per output row
       (32 fill and about 5 pipeline cycles), so a 64-pixel row of 576 taps
       runs at 576 / 613 = 0.94 taps a cycle at best.
     - moderate
     - None. The bound still clears 0.9, and a smaller window would change the
       results for full-range offsets.
     - Bench run ``workload`` measures 0.951 (2,880 taps in 3,028 cycles)
       over rows 1 to 5 of a six-row job. Only four of those rows wait for a
       refill, so its bound is 2,880 / (2,880 + 4 x 37) = 0.951, and the
       figure is consistent with it. A long strip, in which every row
       waits, is bounded at 0.940.

The review also worked these cases and found no fault: the arbiter loop, the
SRAM read to the crossbar, the PE stages, the clock-gate enables and the port
paths at 842 ps, the outline of about 224 x 140 um with its macros, channels
and keep-out, the pin density per edge, the Q7.4 extremes, a sample with all
four neighbors outside the tile, a full window or ROB, and long output
backpressure.

Second review
=============

A second reading of the plan against the requirements raised five more
cases, all on the fill ring and the crossings between the clocks. Each was
turned into a directed check and run on the design as it stands. R14 failed
and was fixed in the RTL; the other four were already handled.

.. list-table::
   :header-rows: 1
   :widths: 7 30 9 30 24

   * - Item
     - Case
     - Result
     - Fix, or reason for none
     - Covered by
   * - R12
     - A fill row written while the output row before it still samples
       would give a late tap with a y offset near -12 the new row rather
       than the old one, and if refill is serial the rate might fall below
       0.9 at a slower fill.
     - already handled
     - The window and fill rules hold the row until the last tap of the row
       has been accepted and has read the banks, so the refill is serial and
       the throughput section budgets it (37 cycles a row, bound 0.940). The
       specification now states that the goal needs one fill beat a cycle
       during a refill (0.55 on average at least), since one beat every
       second cycle gives 0.894.
     - Bench run ``fillstall`` (passes) runs three jobs with both input
       streams at full rate, and in two of them a check confirms at the last
       tap of each output row that the first beat of the overwriting row is
       waiting. In the case ``fillstall`` the last batch of each row reads
       the top window row as the lower neighbor only. In the top-row job,
       made in the testbench with ``T(v) = v`` over six rows, the last 16
       taps of each row read the top row as the upper neighbor, with at
       least 9/16 of the weight, within columns 0 to 7, and each overwriting
       row differs from the old one in the sign bit of every channel. In
       four of the rows each of those taps follows one that reads row
       ``T(v) + 31`` alone, which holds it back while the banks of the
       overwriting beat stay idle. A feature buffer that writes a row as
       soon as it is accepted, before the last taps have read the banks,
       fails the top-row job (output beat 45, in row 1) but neither of the
       other two jobs. Of the other eleven runs only ``backpressure`` fails
       it, through its output stalls. Accepting and writing every row one
       row early fails all three jobs on their outputs. Accepting one row
       early but writing on time leaves every output right and fails the
       check of the waiting beat, in the case and in the top-row job.
   * - R13
     - A core reset shorter than an ``apb_pclk`` period could slip between
       two APB samples, leaving a waiting START with ``apb_pready`` low for
       good and a dropped job without CORE_RESET.
     - already handled
     - CORE_READY stays low for 64 ``clk`` cycles after any core reset, one
       cycle included, so the APB side always sees it fall, ends the waiting
       write with ``apb_pslverr`` and sets CORE_RESET. The core takes only a
       request level that it has seen low since its reset. The interface
       document no longer asks for a minimum reset length.
     - Bench run ``core_reset`` (passes). A one-cycle ``rst_n`` pulse at 23
       positions across a waiting START and a waiting WLOAD (46 points):
       every write ends, with ``apb_pslverr`` high before the core has taken
       it and nothing run, or completed and the dropped operation reported
       by CORE_RESET with DONE clear. Also a one-cycle pulse in a running
       job.
   * - R14
     - After an APB reset in mid-job, STATUS read idle and a START or WLOAD
       was accepted and held with ``apb_pready`` low until the running job
       ended, which could be never if its fill rows had stopped.
     - fixed
     - A busy level crosses from the core on its own synchronizer and sets
       BUSY again after the APB reset, so STATUS shows the running job and a
       request is refused at once with ``apb_pslverr``. BUSY clears with the
       job's final status word.
     - Bench run ``apb_reset`` (passes). STATUS read through the APB reset
       shows BUSY, START and WLOAD are then refused with ``apb_pslverr``, and
       the job ends with DONE, ``irq`` and matching outputs. The
       same run on the RTL before the fix failed: STATUS read BUSY 0 while
       the job ran.
   * - R15
     - A core reset after an even number of status flips, or two flips
       between two ``apb_pclk`` edges, could leave BUSY set for good.
     - already handled
     - The fall of CORE_READY clears BUSY whatever the toggle's value, and
       two status changes are at least 64 ``clk`` cycles apart, so no flip is
       missed. The done and error bits change in one word, never in two
       flips.
     - Bench run ``start_status`` (passes). Eight operations back to back,
       good ones and ones with BLOCKS = 0, each with its DONE (and ERROR) and
       eight ``irq`` rises. Core resets after an odd count of changes and
       swept from 0 to 36 cycles past the last output beat, so across the
       final status change: BUSY clears and CORE_RESET sets at every point.
   * - R16
     - An APB write whose access phase falls in the first cycle after
       ``apb_presetn`` rises could complete while its register is still in
       reset, and be lost.
     - already handled
     - ``apb_pready`` is low until both stages of the APB reset tree have
       released, so the write waits one cycle and then takes effect.
     - Bench run ``apb_reset`` (passes). ``apb_psel`` rises with
       ``apb_presetn`` and ``apb_penable`` follows: writes to IRQ_ENABLE and
       STRIP wait one cycle and read back, and a START is accepted and not
       lost.

Release 1.1 review
==================

The plan for release 1.1 (the SATURATED status bit and the revision change,
made as an ECO on the routed release 1.0 database, and a hand-off SDC that
reads outside the build machine) was reviewed in the same way before work
started. E1 to E9 are its findings. E10 is a fault of release 1.0 that new
bench sequences of 1.1 found, and whose fix goes into 1.1.

Figures below come from ``make eco1`` and the sign-off command run with
``signoff/terek_dce_eco1.toml``. Items whose run is still to come say so.

.. list-table::
   :header-rows: 1
   :widths: 7 30 9 30 24

   * - Item
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - The sign-off command refuses ``--record`` together with
       ``--release``, and a configuration with no recorded row fails
       ``record``, so a single release run of a new ECO configuration
       cannot pass.
     - serious
     - A full recorded run of the ECO build comes first, with its rows and
       views committed. The release run follows without ``--record``, which
       needs an ECO stage that repeats exactly.
     - ``eco1_trial_03`` and ``eco1_trial_04``: ``make signoff-eco1
       SIGNOFF_FLAGS=--release`` on trial builds failed ``record`` alone,
       for want of a recorded row, as the finding says. The ECO stage
       repeated byte for byte in a second clone and build folder
       (``eco1_trial_04``). The recorded run and the release run of 1.1 have
       not been run yet.
   * - E2
     - A fourth ``status_captured`` flop on the one ``status_change``
       enable reaches the synthesis clock-gating threshold, so the
       resynthesized netlist gets a new clock gate that re-clocks the three
       1.0 flops and breaks ``clock_tree`` and chain 0. Filler cells are not
       compared by ``placement``, so an exception naming them matches
       nothing and fails.
     - serious
     - The saturated bit is captured in a register of its own,
       ``u_apb.status_captured_saturated``, whose reset overrides the
       enable, so synthesis keeps an enable multiplexer. New registers take
       the leaf clock of their neighbours. Exceptions list only what the
       check reports.
     - Synthesis of the patched RTL (``make eco1-synth``): 122 clock gates
       as in 1.0, each with the same flops and enables, and the six new
       flops ungated. A plain 4-bit ``status_captured`` gave 123 gates, with
       the three 1.0 flops behind a new one. ``eco1_trial_02``: ``frozen``
       passes with only the 29 swept cells and the 6 new flops excepted,
       ``equiv`` proves the netlist, and the scan shift check passes on
       chains of 1,229 and 1,230 flops.
   * - E3
     - The route repair that the plan builds on moved two 1.0 flops by four
       sites and stripped 42 nets around one marker at a supply via stack,
       on a scan-enable pin, the pin kind that every new scan flop adds.
     - serious
     - 1.0 cells are fixed in the ECO's repair, which moves only new cells.
       New flops keep clear of the M8/M9 via stacks. The ``nets_rerouted``
       bound comes from a trial route on the 1.0 database.
     - ``eco1_trial_02``: ``cells_moved`` 0 and ``nets_rerouted`` 311
       (bound 330, from the trials), new flops placed clear of the via
       stacks under the M9 straps. ``eco1_trial_04``, whose new cells also
       keep clear of the clock tree's wires: ``cells_moved`` 0,
       ``nets_rerouted`` 321 (bound 330), and only the five leaf nets that new
       flops join changed their wiring among the clock nets.
       The recorded run is still to come.
   * - E4
     - An accumulator of -257 with scale 1 and shift 1 gives -128.5, which
       rounds half to even to -128, so the bit must stay clear, while the
       requantizer's clamp branch is taken for a quotient of -129. A flag
       taken from that branch is wrong, and a test at -128.0 would not show
       it.
     - serious
     - The flag is defined and built on the rounded value, one register
       stage after the rounding.
     - Case ``clamp`` in bench run ``extremes``: -128.5, -128, -127.5,
       +126.5, +127 and 127.39999992 (83,817 x 25,501 / 2^24, the nearest to
       +127.4 that the case's scales give) clear, and -129.5 as a
       job's first value, -130 and +127.5 as its last value set the bit.
       Case ``alias`` (162,605 x 52,827 / 2, whose low 32 bits read -129)
       sets it. The model's self-check holds the same values. Run on the
       RTL, and on the ECO's routed netlist by ``gatesim`` (24 of 24 in
       ``eco1_trial_03`` and ``eco1_trial_04``).
   * - E5
     - A hand-off SDC with one mean clock arrival as a number launches
       ``-max`` and ``-min`` from the same point, where ``-reference_pin``
       uses the late and early arrivals, and without the SPEF the arrivals
       are not the routed ones.
     - serious
     - The hand-off SDC writes the late arrival into ``-max`` and the early
       one into ``-min`` per corner, and the comparison session reads the
       SPEF.
     - ``runs/handoff_sdc_01.rst``: every port group's worst setup and hold
       slack within 0.001 ps of the implementation's constraints at SS, TT
       and FF in both modes, on release 1.0's database.
       ``runs/handoff_sdc_02.rst``: the same on release 1.0.1's files
       (``route_19``) and on release 1.1's (``eco1_trial_04``).
   * - E6
     - 1.0's clean run alone took 4 h 6 min, so a serial second sign-off
       puts the release run past six hours.
     - minor
     - The ECO and its sign-off run beside 1.0's sign-off, sharing only
       1.0's routed database. The bound is set from a timed trial.
     - ``make eco1-layout`` took 25 min at 8 threads in
       ``eco1_trial_02`` and 22 to 30 min in ``eco1_trial_04``; 1.1's
       sign-off command took 77 min with the release faults
       (``eco1_trial_03``). ``make signoff`` runs the ECO branch beside
       1.0.1's finishing and views, and the two sign-offs one after the
       other, since one reached 23 GB in its checks and the machine 38 GB
       of its 48 with an ECO layout beside it: 4 to 5 h in all. The run time of 1.1's release run is still to come.
   * - E7
     - A weight load, or a START refused for BLOCKS = 0, after a clamping
       job could report DONE with SATURATED if the core flag clears only at
       a job start.
     - minor
     - The flag clears on every request taken and is reported only for a
       requantized job without error.
     - Bench runs ``raw`` and ``error_phase`` (a clamping job, then a weight
       load, then a START refused for BLOCKS = 0) and ``start_status``.
   * - E8
     - The bench already has twelve runs, the sign-off command's maximum,
       within a 40 s total.
     - minor
     - New cases join existing runs.
     - ``design`` and ``bench`` checks of ``terek_dce_eco1``: twelve runs,
       2.4 s of simulation in total.
   * - E9
     - ``[[rebuilt]]`` of 1.0 holds the committed SDC views to copies of the
       implementation's constraints, so replacing them breaks release 1.0.
     - minor
     - The plain SDC is written as new files by a new make target
       (``make handoff-sdc``), held by new ``[[rebuilt]]`` entries.
     - ``rebuilt`` of ``terek_dce`` (12 of 12 views), and of
       ``terek_dce_eco1`` against ``views_eco1/`` (12 of 12 in
       ``eco1_trial_03`` and ``eco1_trial_04``).
   * - E10
     - In the first cycle of a run, ``dce_ctrl`` still sees the done levels
       that the previous operation left high, so a job started right after
       a job can end once its offsets and outputs are done while fill rows
       past its last window are still to come, and a weight load right after
       a weight load can end before all its beats are taken.
     - serious
     - The controller does not collect the units' done levels in the cycle
       of the start pulse (``eco/rtl_done_levels.patch``).
     - Bench run ``fillstall``: a job right after a job, with fill row 34
       (below its last window) held back until 300 cycles after the last
       output beat, and a weight load right after a weight load with its last
       two beats held back. Every run checks at the first sign of DONE that
       the operation has taken all its beats. Without the fix ``fillstall``
       fails (DONE with 1,088 of 1,120 fill beats, and a weight load with 16
       of 18), and with it all twelve runs pass.

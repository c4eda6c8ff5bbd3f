# Terek-DCE

Terek-DCE is the modulated deformable-convolution engine of an automotive camera NPU. It takes a
stream of fractional sample offsets and masks, reads an 8-channel INT8 feature tile from eight
SRAM banks at those positions, forms the masked bilinear samples, and runs them through an
output-stationary INT8 array (8 rows by COLUMNS = 3 columns, INT32 accumulators) with
per-channel requantization or a raw INT32 output. It is hardened flat on ASAP7 for 842 ps
(1.188 GHz) at SS, 0.63 V, 100 C, with ten SRAM macros, and the chip places it four times.

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the plan review is `doc/design_review.rst`, and the notes for chip
integration are `doc/integration.rst`.

<img src="runs/img/place_02.png" width="480" alt="Placed layout, run place_02">

Placed layout of run `place_02` (banks in two rows on the west, weight buffer in the north-east
beside the keep-out, im2col buffer in the middle of the east half).

## Targets and results

Figures come from the run or commit named in the last column. The placed figures are with ideal
clocks; the first routed pass (`route_01`, on the clock tree of `cts_01`) is given where it
exists. Every power figure is an estimate on the placed design (typical corner, placement
parasitics, SRAM views that are typical-only).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock at SS | 842 ps | placed setup WNS -2.0 ps, TNS -2.4 ps (ideal clocks); routed -34.7 ps, TNS -355.4 ps (extracted) | `runs/place_02.rst` (47c4614), `runs/route_01.rst` |
| Hold at FF | 0 ps, 8 ps uncertainty | placed +9.9 ps (ideal clocks); routed -14.4 ps on two `scan_in` paths | `runs/place_02.rst`, `runs/route_01.rst` |
| Sustained throughput | at least 0.9 taps per cycle | 0.951 | bench run `test=workload`, `signoff run --only bench` |
| Offset port to im2col write | at most 15 cycles | 14 | `tests/latency/run_latency.sh` |
| SLVT share | at most 28% of cells | 9.3% placed, 23% synthesized | `runs/place_02.rst`, `scripts/slvt_share.tcl` |
| Idle standard-cell power | at most 15% of full load | 6.0% (1.81 of 30.0 mW, estimate before the clock tree) | `runs/place_02.rst` |
| Quarter-load standard-cell power | at most 40% of full load | 31.4% (9.43 of 30.0 mW, estimate before the clock tree) | `runs/place_02.rst` |
| Cells | about 50,000 placed | 76,091 placed, 70,766 synthesized | `runs/place_02.rst` |
| Starting utilization | 54% | 54.4% | floorplan of `place_02` |
| Outline | width 1.6 times height | die 231.552 x 144.720 um | floorplan of `place_02` |
| Static IR drop | at most 3% per rail | not run (needs the routed design) | |
| Routing | no overflow, no DRC marker | global route 0 overflow; detailed route 0 violations, but 202 markers from a fresh check after fill | `runs/route_01.rst` |
| Full sign-off | SIGNOFF PASS | not run; only lock, design, bench, coverage and mutants | |

## Running it

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model self-check, RTL lint, `signoff run --only lock,design,bench,coverage,mutants`,
the latency check, synthesis, the SLVT check, the flow through global placement, the floorplan
target check and `signoff run --early` on the placed database, and ends with a count of passed
and failed steps. Other targets: `make synth`, `make floorplan`, `make place` (stages redo
themselves when the content of their inputs changes), and `scripts/power_ratios.sh DATABASE`.
`THREADS` pins the thread count (default 8).

Tools the project needs, as installed on the build machine: the `signoff` command (the project's
sign-off), OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout,
Python 3, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/files.f` lists them |
| `sim/` | simulation models of the three SRAM macros |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `tb/` | self-checking top-level testbench (twelve runs) |
| `tests/` | generated cases and the latency check |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | the Tcl flow: synthesis, scan, floorplan, power grid, placement |
| `scripts/` | own checks: lint, SLVT share, floorplan targets, power ratios, CI |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run table and records |
| `doc/` | specification, interface, design review, integration notes |

## Closed and open

Figures above are from commit 47c4614 and the runs named; `runs/runs.csv` lists every recorded
run. The README's test command passed on a clean clone of commit 39c6ad8 with an empty HOME
(9 steps passed, 0 failed, about 25 minutes at 8 threads).

Closed:
- Specification, interface, review table, reference model, RTL and testbench. The bench passes
  all twelve runs, and sign-off's lock, design, bench, coverage and mutants checks pass (30 of 30
  mutants caught, 19 of 20 in control logic).
- Synthesis with inferred clock gates and scan flops, floorplan, power grid, placement at full
  size with COLUMNS = 3, placed setup at SS within 42 ps of the period (`place_02`).
- Scan chains stitched by placement after global placement, and a shift check through every
  chain (`scan_01`).
- Power ratios estimated on the placed design from gate-level activity (`place_02`).

Open:
- Placed cells are 76,091 against the plan's 50,000. The interpolator (29.7k synthesized cells
  against 14k planned) and the array are the largest parts; COLUMNS = 3 is the value within 3 to
  4 that comes nearest the plan.
- The clock tree is a first pass (`cts_01`): setup WNS -42.6 ps at SS, and the SRAM clock pins
  arrive after the register mean instead of 50 ps before it, which costs 1,664 hold buffers.
  The designed trunk and port-register subtree are not built yet.
- A first route to GDS exists (`route_01`, on the `cts_01` tree): setup -34.7 ps and hold
  -14.4 ps after extraction, 202 markers from the router's checker after fill (cause not found),
  and the grid's via stacks break M5.W.3 (an M5 landing of ten times the minimum width), which
  the grid's connection must change. The full sign-off run in both modes, `make signoff`, the
  hand-off views, IR drop, the kit's DRC deck, LVS and routed power have not been run.
- Mutant survivor 100 (the 64-cycle spacing after a job ends in `dce_ctrl`) changes only how long
  a START held after an APB reset waits, which the specification does not bound, so no test can
  catch it.
- The locked limits give `irq` the catch-all port budget (379 ps out) while the specification
  gives it the APB budget (2.5 ns); the SDC uses 2.5 ns, which satisfies both.
- RTL freeze has not been declared, so the outline is not yet locked.

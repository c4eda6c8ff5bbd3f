# Terek-DCE sign-off: the implementation's side of the configuration
include = "signoff/terek_dce.limits.toml"
design = "design.json"

# flat block of about 50,000 cells: every tool gets four times its usual time
patience = 4

# a run of the flow in another build folder is judged with -D build=FOLDER
[vars]
build = "build/terek_dce"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

# Hand-off views committed in views/ (make handoff-views) against the ones make views has just built
[[rebuilt]]
committed = "views/terek_dce.lef"
built = "$build/views/terek_dce.lef"

[[rebuilt]]
committed = "views/terek_dce_*.lib"
built = "$build/views/terek_dce_*.lib"

[[rebuilt]]
committed = "views/terek_dce_func.sdc"
built = "$build/views/terek_dce_func.sdc"

[[rebuilt]]
committed = "views/terek_dce_shift.sdc"
built = "$build/views/terek_dce_shift.sdc"

# Plain hand-off SDC of each mode at SS, TT and FF (make handoff-sdc)
[[rebuilt]]
committed = "views/terek_dce_handoff_func_*.sdc"
built = "$build/views/terek_dce_handoff_func_*.sdc"

[[rebuilt]]
committed = "views/terek_dce_handoff_shift_*.sdc"
built = "$build/views/terek_dce_handoff_shift_*.sdc"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# feature banks: the kit's model, whose OR-ed writes sign-off corrects
[[macro]]
name = "fakeram_256x64"

# the kit ships a model with other pins than its Liberty and LEF
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# the kit ships only an empty stub
[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the clock gates' test enables are added after synthesis"

# Both resets are synchronous and timed at their ports against their own clocks, so they are no
# asynchronous inputs and have no entry here.

# APB to core
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request_level"]
reason = "The START and weight-load request level of the four-phase handshake enters the core through the two-flop u_ctrl.u_request_sync."

[[crossing]]
scheme = "qualified"
from = ["u_apb.cfg_*", "u_apb.request_wload"]
reason = "The APB side holds the job registers and the request kind from the rise of the request level until the acknowledge returns. The core loads them on u_ctrl.capture, one cycle after it takes the synchronized request level."

# core to APB
[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.acknowledge"]
reason = "The acknowledge level of the four-phase handshake enters the APB domain through the two-flop u_apb.u_core_sync."

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.core_ready"]
reason = "The core-ready level falls with a core reset and rises 64 cycles after the reset tree releases. It enters the APB domain through the two-flop u_apb.u_core_sync."

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.core_busy"]
reason = "The busy level rises when the core takes a request and falls with the final status word. It enters the APB domain through the two-flop u_apb.u_core_sync and sets BUSY again after an APB reset."

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.status_toggle"]
reason = "The status toggle flips once the status word is stable and enters the APB domain through the two-flop u_apb.u_core_sync."

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.status_word"]
reason = "Busy, done and error are held stable from before the toggle flips until at least 64 core cycles later. The APB side captures the whole word on u_apb.status_change, which follows the synchronized toggle."

# scan
[[allow]]
what = "latch"
names = ["scan_lockup_latch_0"]
reason = "Lockup latch of chain 0, added by the scan stitch where the chain passes from the APB flops to the core flops. It is open while apb_pclk is low, so the first core flop takes the bit half a shift cycle after the last APB flop launched it."

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "The block has synchronous resets and no clock multiplexer, so test mode has nothing to select. The port is kept for the chip's test controller and is held low in functional use."

# APB register map
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "Registers are 32-bit words, so the byte address bits are ignored."

[[allow]]
what = "unread_input"
names = ["apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "No writable register field lies above bit 26, so writes to these bits are ignored."

[[allow]]
what = "constant_output"
names = ["apb_prdata[31]"]
reason = "No register has a bit 31 that can be set, and ID reads 0 there, so the bit always reads 0."

[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# Own checks, each with a fault that it must catch
# Every fault is planted in a copy of the project. A fault with release = true damages the routed
# database (6_final.odb), so it runs only with --release.

[[fault]]
name = "latency_extra_stages"
patch = "signoff/faults/latency_extra_stages.patch"
command = "tests/latency/run_latency.sh 15"
says = "16 cycles is over the limit of 15"

[[fault]]
name = "four_state_fill_ready"
patch = "signoff/faults/four_state_fill_ready.patch"
build = "make synth"
command = "scripts/four_state.sh build/terek_dce/1_synth.v"
says = "four_state: FAIL: rtl fail, netlist fail"
needs = ["build/terek_dce/1_synth.v"]

[[fault]]
name = "slvt_swap"
build = "signoff/faults/slvt_swap.sh"
command = "tclsh scripts/slvt_share.tcl build/terek_dce/1_synth.v"
says = "is over 28%"
needs = ["build/terek_dce/1_synth.v"]

[[fault]]
name = "floorplan_im2col_beside_weight"
patch = "signoff/faults/floorplan_im2col_beside_weight.patch"
build = "make floorplan THREADS=4"
command = "make check-floorplan CHECK_ODB=build/terek_dce/2_floorplan.odb THREADS=4"
says = "FAIL  weight and im2col buffers"
needs = ["build/terek_dce/1_synth.v", "build/terek_dce/1_swap.odb", "build/terek_dce/1_scan.v", "build/terek_dce/2_floorplan.odb"]

# The clock report and the scan and power checks are called as scripts/signoff_all.sh calls them,
# not through make, because make would rebuild a missing stage of the copy's flow.
[[fault]]
name = "scan_enable_tied_low"
build = "openroad -no_init -no_splash -exit signoff/faults/scan_enable_tied_low.tcl"
command = "scripts/scan_shift.sh build/terek_dce/6_final.odb"
says = "scan shift mismatch"
needs = ["build/terek_dce/6_final.odb"]
release = true

[[fault]]
name = "clock_branch_delay"
build = "openroad -no_init -no_splash -exit signoff/faults/clock_branch_delay.tcl"
command = "env BUILD_DIR=build/terek_dce CLOCK_ODB=build/terek_dce/6_final.odb openroad -no_init -exit -threads 4 scripts/clock_report.tcl"
says = "clock_report: FAIL"
needs = ["build/terek_dce/6_final.odb"]
release = true

[[fault]]
name = "interp_gates_on"
build = "openroad -no_init -no_splash -exit -threads 4 signoff/faults/interp_gates_on.tcl"
command = "env THREADS=8 scripts/power_ratios.sh build/terek_dce/6_final.odb"
# the idle row of the ratio table
says = "15%    FAIL"
# The gate-level bench that make signoff built at 8 threads serves the clean copy, whose netlist
# is the same; the planted copy builds its own.
needs = ["build/terek_dce/6_final.odb", "build/terek_dce/6_final.spef", "build/power-routed/obj/power_bench", "build/power-routed/obj/stamp"]
release = true

[[fault]]
name = "crossing_merged_busy"
patch = "signoff/faults/crossing_merged_busy.patch"
build = "make synth"
command = "python3 scripts/crossing_flops.py signoff/terek_dce.toml build/terek_dce/1_synth.v"
says = "crossing_flops: FAIL"
needs = ["build/terek_dce/1_synth.v"]

# The timing-model comparison joins here with the hold-safe models.

[[fault]]
name = "model_ff_late"
build = "signoff/faults/model_ff_late.sh"
command = "env BUILD_DIR=build/terek_dce THREADS=4 scripts/compare_models.sh build/terek_dce/views ff"
says = "compare_models: FAIL"
needs = ["build/terek_dce/6_final.odb", "build/terek_dce/6_final.spef", "build/terek_dce/1_scan.v", "build/terek_dce/views/terek_dce.lef", "build/terek_dce/views/terek_dce_model.sdc", "build/terek_dce/views/terek_dce_ff.lib"]
release = true


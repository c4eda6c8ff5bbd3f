# Terek-DCE sign-off: the implementation's side of the configuration
include = "signoff/terek_dce.limits.toml"
design = "design.json"

# flat block of about 50,000 cells: every tool gets four times its usual time
patience = 4

[files]
synth = "build/terek_dce/1_synth.v"
odb = "build/terek_dce/6_final.odb"
gds = "build/terek_dce/6_final.gds"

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

[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

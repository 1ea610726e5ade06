include = "signoff/herse_top.limits.toml"
design = "designs/herse_top.json"
patience = 4

[vars]
slice = "build/flow/herse_slice/views"
results = "build/flow/herse_top/results/asap7/herse_top/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# The routed slice's hand-off views. CI's early run reads the placed slice's
# abstract instead (-D slice=...), which has the same pins.
[[macro]]
name = "herse_slice"
lef = "$slice/herse_slice.lef"
gds = "$slice/herse_slice.gds"
lib = { slow = "$slice/herse_slice_slow.lib", fast = "$slice/herse_slice_fast.lib", typical = "$slice/herse_slice_typ.lib" }

[[mode]]
name = "func"
sdc = ["flow/herse_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/herse_top/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/herse_top/bist.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement"

[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# Scan ports: budgets of the test interface, the same in every mode.
[[timing.port]]
name = "scan_*"
modes = ["func", "bist", "shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "test_mode"
modes = ["func", "bist", "shift"]
input_ns = [0.0, 0.450]

# In shift mode the functional ports keep their functional budgets.
[[timing.port]]
name = "s_axis_feat_*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.360]

[[timing.port]]
name = "m_axis_hid_*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.360]

[[timing.port]]
name = "m_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

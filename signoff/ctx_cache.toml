include = "signoff/ctx_cache.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/ctx_cache/1_synth.v"
odb = "build/ctx_cache/6_final.odb"
gds = "build/ctx_cache/6_final.gds"

[[mode]]
name = "func"
sdc = ["sdc/ctx_cache_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/ctx_cache_shift.sdc"]

# overwrite models: the kit's fakeram models OR a write into the old word
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the chains stitched after placement"

# shift: the functional ports keep their func budgets against the 10 ns clocks
[[timing.port]]
name = "req*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "rsp*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# scan ports, the specification's budget in both modes
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[power]
workload = "test=workload"

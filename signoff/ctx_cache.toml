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

# apb crossing, a toggle handshake through sync_2ff each way
[[crossing]]
scheme = "synchroniser"
from = ["apb.request_toggle_reg", "apb.acknowledge_toggle_reg"]
reason = "The request toggle (pclk) enters clk through apb.request_sync and the acknowledge toggle (clk) returns through apb.acknowledge_sync. Each changes once per transfer, or on a core reset, and then holds until the other side has seen it."

[[crossing]]
scheme = "qualified"
from = ["apb.write_hold_reg", "apb.address_hold[*]_reg", "apb.wdata_hold[*]_reg", "apb.strobe_hold[*]_reg"]
reason = "The transfer is loaded in pclk with the request toggle and is held until the acknowledge returns. The clk side registers it only while the synchronized request toggle differs from the acknowledge toggle."

[[crossing]]
scheme = "qualified"
from = ["apb.rdata_hold[*]_reg", "apb.error_hold_reg"]
reason = "Read data and error are loaded in clk with the acknowledge toggle and are held until the next request. The pclk side takes them only once the synchronized acknowledge toggle equals its request toggle."

# resets, asserted asynchronously and released through reset_sync
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["core_reset.first_stage_reg", "core_reset.second_stage_reg"]
modes = ["func"]
reason = "The core reset asserts asynchronously and is released through the two stages of core_reset, whose output is the synchronous reset of the clk registers. It is no enable or data input of the clk registers that it leaves alone (misses.entry_id, head, tail and pool_*, victims.queue and choice_held), whose enables come from registers."

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["apb_reset.first_stage_reg", "apb_reset.second_stage_reg"]
modes = ["func"]
reason = "The APB reset asserts asynchronously and is released through the two stages of apb_reset, whose output resets the slave's pclk state machine synchronously. It leaves alone the request toggle (apb.request_toggle_reg) and the 49 held bits of a transfer (apb.write_hold_reg, apb.address_hold[*]_reg, apb.wdata_hold[*]_reg, apb.strobe_hold[*]_reg), and reaches their enable only through the register apb.apb_released_reg, so that all 50 take an assertion at the same pclk edge and a transfer is sent whole or not at all."

[[crossing]]
scheme = "reset"
from = ["core_reset.second_stage_reg"]
to = ["apb.core_reset_sync.first_stage_reg", "apb.core_reset_sync.second_stage_reg"]
modes = ["func"]
reason = "The core reset reaches pclk through apb.core_reset_sync, which asserts at once and releases after two pclk edges, and then through the register apb.core_released_reg, which alone samples it, so that the state machine, the request toggle and the held transfer take an assertion at the same pclk edge. While that register is low, a transfer ends with PSLVERR and the request toggle is cleared."

# shift: scan_mode bypasses the reset synchronizers
[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "In shift, scan_mode bypasses core_reset and apb_reset, so the tester drives the registers' resets through rst_n and presetn, and scan_en selects the scan input of every scan flip-flop. The pclk copy of the core reset keeps its two stages because its scan_mode input is tied 0."

# outputs fixed by the interface
[[allow]]
what = "constant_output"
names = ["axi_awlen", "axi_awsize", "axi_awburst", "axi_awlock", "axi_awcache", "axi_awprot", "axi_awqos", "axi_arlen", "axi_arsize", "axi_arburst", "axi_arlock", "axi_arcache", "axi_arprot", "axi_arqos", "axi_wstrb", "axi_wlast"]
reason = "Every AXI transfer is a single 32-byte INCR beat of normal access with fixed cache, protection and QoS attributes. WLAST is always 1, and the write strobes cover the 28 bytes of the context."

[[allow]]
what = "constant_output"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]"]
reason = "Contexts lie 32 bytes apart from a 32-byte aligned base, so the low five address bits are 0."

[[allow]]
what = "constant_output"
names = ["axi_wdata[224]", "axi_wdata[225]", "axi_wdata[226]", "axi_wdata[227]", "axi_wdata[228]", "axi_wdata[229]", "axi_wdata[230]", "axi_wdata[231]", "axi_wdata[232]", "axi_wdata[233]", "axi_wdata[234]", "axi_wdata[235]", "axi_wdata[236]", "axi_wdata[237]", "axi_wdata[238]", "axi_wdata[239]", "axi_wdata[240]", "axi_wdata[241]", "axi_wdata[242]", "axi_wdata[243]", "axi_wdata[244]", "axi_wdata[245]", "axi_wdata[246]", "axi_wdata[247]", "axi_wdata[248]", "axi_wdata[249]", "axi_wdata[250]", "axi_wdata[251]", "axi_wdata[252]", "axi_wdata[253]", "axi_wdata[254]", "axi_wdata[255]"]
reason = "A context has 224 bits, and the upper 32 bits of the write beat are sent as 0."

[[allow]]
what = "constant_output"
names = ["axi_arid[4]", "axi_awid[4]"]
reason = "ARID carries a miss-table index below 16, and AWID a victim-buffer index below 12 at DEPTH 12, so bit 4 of each is 0."

# inputs the design does not need
[[allow]]
what = "unread_input"
names = ["apb_penable", "apb_pprot"]
reason = "A transfer starts in the setup phase on PSEL and its address and data are captured there, so PENABLE carries nothing more. The protection attributes are ignored, since every register is open to every access."

[[allow]]
what = "unread_input"
names = ["axi_rdata[224]", "axi_rdata[225]", "axi_rdata[226]", "axi_rdata[227]", "axi_rdata[228]", "axi_rdata[229]", "axi_rdata[230]", "axi_rdata[231]", "axi_rdata[232]", "axi_rdata[233]", "axi_rdata[234]", "axi_rdata[235]", "axi_rdata[236]", "axi_rdata[237]", "axi_rdata[238]", "axi_rdata[239]", "axi_rdata[240]", "axi_rdata[241]", "axi_rdata[242]", "axi_rdata[243]", "axi_rdata[244]", "axi_rdata[245]", "axi_rdata[246]", "axi_rdata[247]", "axi_rdata[248]", "axi_rdata[249]", "axi_rdata[250]", "axi_rdata[251]", "axi_rdata[252]", "axi_rdata[253]", "axi_rdata[254]", "axi_rdata[255]", "axi_rlast", "axi_rid[4]"]
reason = "A fill takes only the 224 context bits of its single beat, so RLAST and the upper 32 data bits are ignored. RID bit 4 is not read because ARID carries a miss-table index below 16."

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

# signals and clocks on M2 to M7, M8 and M9 carry the supply only
[routing]
top_layer = "M7"
top_supply_layer = "M9"

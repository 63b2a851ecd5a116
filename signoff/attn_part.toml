include = "signoff/attn_part.limits.toml"
design = "designs/attn_part.json"

[files]
synth = "build/flow/attn_part/synth/attn_part.v"
def = "build/flow/attn_part/results/asap7/attn_part/base/6_final.def"
gds = "build/flow/attn_part/results/asap7/attn_part/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/attn_part.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/attn_part.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# spine ports: one budget for all four placements
[[timing.port]]
name = ["fill_*", "qry_*", "cmd_*", "core_rst"]
modes = ["func"]
input_ns = [0.0, 0.296]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["prt_*"]
modes = ["func"]
output_ns = [0.0, 0.296]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# chain ends in functional mode
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.074]
output_ns = [0.0, 0.074]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# overwrite models: the kit's models OR each write into the old word
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

# the top's query buffer, simulated with the bench
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Each KV buffer's four chip-enable and four write-enable registers are equal
# from reset on, one copy beside each macro. The comparison with the RTL
# pairs them wrongly and reports the macros' enables and the wrappers'
# read-capture registers as different, although the routed netlist drives
# each macro from its own copy through an inverter and hold buffers, and the
# equivalence checker proves the routed netlist equal to the RTL.
[[retimed]]
registers = ["u_tile_memory.kv_ce*", "u_tile_memory.kv_we*", "u_tile_memory.u_kv_*.read_done"]
reason = "equal enable copies beside each KV macro, which the comparison pairs wrongly; the routed netlist is proved equal to the RTL by the equivalence checker"

# power over the sustained window of the workload run
[power]
workload = "test=workload,seed=1"
from_ns = "busy_start_ns"
to_ns = "busy_end_ns"

# memory power for the drop analysis, from the requirements' estimates
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 1.8
macro_mw.fakeram7_128x64 = 1.2

# coverage points that no legal input reaches
[[coverage.exclude]]
module = "fp32_mul"
text = ["end else if (exp_rounded > 10'sd254) begin"]
reason = "overflow to infinity: infinities never arise from inputs inside the specified ranges, and inputs outside them give unspecified results (Berwick-ATTN specification, Number formats), so only inputs whose outcome no test can check reach this arm"

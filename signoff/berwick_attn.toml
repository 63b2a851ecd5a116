include = "signoff/berwick_attn.limits.toml"
design = "design.json"

[files]
synth = "build/flow/berwick_attn/synth/berwick_attn.v"
def = "build/flow/berwick_attn/results/asap7/berwick_attn/base/6_final.def"
gds = "build/flow/berwick_attn/results/asap7/berwick_attn/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/berwick_attn.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/berwick_attn.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# chain ends in functional mode
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.074]
output_ns = [0.0, 0.074]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# overwrite models: the kit's models OR each write into the old word, and the
# kit ships none for the query buffer
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "attn_part"
lef = "build/flow/attn_part/views/attn_part.lef"
gds = "build/flow/attn_part/results/asap7/attn_part/base/6_final.gds"
lib = { slow = "build/flow/attn_part/views/attn_part_slow.lib", typical = "build/flow/attn_part/views/attn_part_typical.lib", fast = "build/flow/attn_part/views/attn_part_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# power over the sustained window of the workload run
[power]
workload = "test=workload,seed=1"
from_ns = "busy_start_ns"
to_ns = "busy_end_ns"

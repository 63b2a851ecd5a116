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

# clock-domain crossings: the length moves to core_clk and the status
# snapshot to hclk by four-phase handshakes, whose request and acknowledge
# levels go through two-flop synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["u_length_receiver.length_acknowledge", "u_registers.length_request", "u_registers.status_acknowledge", "u_status_sender.status_request"]
reason = "request and acknowledge levels of the two four-phase handshakes"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_core_reset_hclk.first", "u_core_reset_hclk.reset", "u_core_reset_sync.first", "u_core_reset_sync.reset"]
reason = "the core reset asserts asynchronously into one synchronizer on each clock"

[[crossing]]
scheme = "qualified"
from = ["u_status_sender.snapshot_steps", "u_status_sender.snapshot_parked", "u_status_sender.snapshot_errors", "u_status_sender.snapshot_busy", "u_status_sender.snapshot_beats"]
to = ["u_registers.status_steps", "u_registers.status_parked", "u_registers.status_errors", "u_registers.status_busy", "u_registers.status_beats"]
reason = "the snapshot is held while its request is high and loaded under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_registers.length_data"]
to = ["u_length_receiver.pending_length"]
reason = "the length is held while its request is high and taken under the synchronized request"

# AHB-Lite inputs that a word-wide register file without bursts has no use for
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hburst", "ahb_hprot", "ahb_htrans[0]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "registers are words at word addresses, bursts and protection change nothing, htrans[0] only tells SEQ from NONSEQ, and the one writable register holds 16 bits"

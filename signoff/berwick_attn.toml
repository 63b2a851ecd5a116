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

# coverage points that no legal input at the top's ports reaches
[[coverage.exclude]]
module = "part_pass_control"
text = ["if (queue_valid[0]) begin", "2'b11: begin", "queue[0] <= (decode_slot && !queue_valid[1]) ? decode_fields : queue[1];"]
reason = "second entry of the slot queue: the top sends at most two slots beyond the last prt_tick, and a slot's prt_tick follows the end of its window, when the slot after it has already started (Berwick-ATTN specification, Pass schedule and Partition boundary); the top also spaces its slots by the four query-word reads of each head, so a partition never holds two waiting slots and no slot arrives in the cycle a waiting one starts"

[[coverage.exclude]]
module = "step_sequencer"
text = ["if (!bank_busy[next_head[0]]) begin"]
reason = "heads are sent in order and at most two slots are outstanding, so when a head's query words are loaded the one slot still outstanding holds the previous head, whose bank has the other parity (Berwick-ATTN specification, Pass schedule and Partition boundary)"

[[coverage.exclude]]
module = "combine_unit"
text = ["end else if (cycle == 5'd0) begin"]
reason = "tile 0 of every step goes to u_part0 and holds min(128, length) tokens, at least one, so partition 0's valid bit is set for every head when the combine unit takes the maxima (Berwick-ATTN specification, Operation and Combine and output)"

[[coverage.exclude]]
module = "fp32_reciprocal"
text = ["y <= result_exponent > 10'sd0 ?"]
reason = "the only reciprocal is frcp(L), with L at least 1 (Berwick-ATTN specification, Number formats) and at most the step length, because no token's weight exceeds 1; 1/L therefore lies between 2^-16 and 1 and is never flushed to zero"

[[coverage.exclude]]
module = "fp32_mul"
text = ["end else if (exp_rounded > 10'sd254) begin"]
reason = "overflow to infinity: infinities never arise from inputs inside the specified ranges, and inputs outside them give unspecified results (Berwick-ATTN specification, Number formats), so only inputs whose outcome no test can check reach this arm"

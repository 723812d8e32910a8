include = "signoff/cmsrx.limits.toml"
design = "design.json"

[vars]
results = "build/flow/results/asap7/cmsrx/base"
odb = "6_final.odb"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/$odb"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched by the flow after global placement"

# Frozen start
# The start stands for release 1.1: run 10's final database cut down to its
# outline and rows, its pins and its ten macros (make flow-release-start).
# Placement is kept too, and with only the macros in the start it holds
# them where release 1.1 put them.
[frozen]
start = "signoff/release_1_1_start.def"
keep = ["pins", "pin_order", "outline", "placement"]

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.first_stage", "u_lane_i_reset.first_stage", "u_lane_q_reset.first_stage"]
reason = "rst_n is asynchronous and reaches each domain only through its own two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane_i.u_fifo.write_gray", "u_lane_i.u_fifo.write_pointer[3]", "u_lane_i.u_fifo.read_gray", "u_lane_i.u_fifo.read_pointer[3]", "u_lane_i.u_fifo.overflow_toggle",
        "u_lane_q.u_fifo.write_gray", "u_lane_q.u_fifo.write_pointer[3]", "u_lane_q.u_fifo.read_gray", "u_lane_q.u_fifo.read_pointer[3]", "u_lane_q.u_fifo.overflow_toggle"]
reason = "lane FIFO Gray pointers and the overflow toggle, each through a two-flop synchronizer; synthesis merges each pointer's top bit with its Gray count's"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.send_toggle", "u_config_sync.ack_toggle", "u_config_sync.request_toggle", "u_config_sync.request_seen",
        "u_status_sync.send_toggle", "u_status_sync.ack_toggle"]
reason = "handshake toggles of the configuration and status bundles, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_lane_i.u_fifo.g_word[*].word_register", "u_lane_q.u_fifo.g_word[*].word_register"]
reason = "FIFO words, read by the core only once the synchronized Gray write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.held_enable", "u_config_sync.held_sync_thresh", "u_config_sync.held_loop_shift", "u_config_sync.held_loop_enable", "u_config_sync.held_valid"]
reason = "configuration bundle, held in the hclk domain and loaded by the core on the synchronized send toggle"

[[crossing]]
scheme = "qualified"
from = ["u_status_sync.snapshot"]
reason = "status bundle, held in the core domain and loaded by hclk on the synchronized send toggle"

# Structure
[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp"]
reason = "the slave answers every transfer with zero wait states and OKAY"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "only htrans[1] matters: NONSEQ and SEQ are both transfers, IDLE and BUSY both are not"

# The block's abstract, as handed off, must equal the one the flow builds
[[rebuilt]]
committed = "views/cmsrx.lef"
built = "build/views/cmsrx.lef"

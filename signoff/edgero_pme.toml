include = "signoff/edgero_pme.limits.toml"
design  = "design.json"

[files]
synth = "build/edgero_pme/synth/synth.v"
odb   = "build/edgero_pme/final/final.odb"
gds   = "build/edgero_pme/final/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# The clock ports are driven like every input, by BUFx2_ASAP7_75t_R, which
# the locked limits give only to the interface ports.
[[timing.port]]
name   = "*_clk"
modes  = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"

# The resets have the same driver. They are asynchronous and keep their
# set_max_delay, so they take no input delay.
[[timing.port]]
name   = "*_rst_n"
modes  = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"

# In shift the tester drives and strobes the memory ports like the scan
# ports, on scan_clk, so they take the scan ports' budget there.
[[timing.port]]
name      = "mem_*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# The commit channel, likewise, in shift
[[timing.port]]
name      = "cmt_*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# The AHB port, likewise, in shift
[[timing.port]]
name      = "ahb_*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# In func the scan ports are idle, but scan_out follows the last flop of its
# chain. They take the memory ports' budget, the tightest of the three
# interfaces whose clocks the chains use.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain flops after synthesis, and the chains are stitched after placement"

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "HTRANS bit 0 only tells SEQ from NONSEQ, and both start a transfer alike"

[[allow]]
what   = "unread_input"
names  = ["mem_wr_ack_tag[15]", "mem_wr_ack_tag[14]", "mem_wr_ack_tag[13]", "mem_wr_ack_tag[12]", "mem_wr_ack_tag[11]"]
reason = "a write tag holds the window entry and line number in its low bits, and bits 15:12 are zero by the interface"

[[allow]]
what   = "constant_output"
names  = ["mem_wr_req_tag[15]", "mem_wr_req_tag[14]", "mem_wr_req_tag[13]", "mem_wr_req_tag[12]", "mem_wr_req_tag[11]"]
reason = "a write tag holds the window entry and line number in its low bits, and bits 15:12 are zero by the interface"

[[crossing]]
scheme = "reset"
from   = ["eng_rst_n", "cxl_rst_n", "fab_rst_n"]
to     = ["u_eng_reset.stages*", "u_cxl_reset.stages*", "u_fab_reset.stages*"]
modes  = ["func"]
reason = "each raw reset asserts its own domain's reset synchronizer asynchronously and is released through its two stages"

[[crossing]]
scheme = "synchroniser"
from   = ["eng_rst_n", "cxl_rst_n", "fab_rst_n"]
modes  = ["func"]
reason = "a raw reset enters every other domain that it reaches inverted through a two-stage synchronizer"

[[crossing]]
scheme = "static"
from   = ["eng_rst_n", "cxl_rst_n", "fab_rst_n"]
modes  = ["shift"]
reason = "the resets are held inactive while the chains shift"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.forward_req_q", "u_regs.status_ack_q", "u_regs.forward_ack_q", "u_regs.status_req_q"]
modes  = ["func"]
reason = "four-phase request and acknowledge of setting forwarding and status copies between fab_clk and eng_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_complete.fifo_wptr_gray", "u_commit_cdc.fifo_rptr_gray"]
modes  = ["func"]
reason = "Gray write and read pointers of the commit queue"

[[crossing]]
scheme = "synchroniser"
from   = ["u_commit_cdc.lost_gray", "u_commit_cdc.lost_count[15]"]
modes  = ["func"]
reason = "lost count in Gray code toward the register block; its top bit equals the count's top bit, and synthesis keeps one register for both"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.held_select_q", "u_regs.held_value_q"]
modes  = ["func"]
reason = "setting held while its forwarding request is up, taken by the engine on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.snap_consumer_q", "u_regs.snap_committed_q", "u_regs.snap_running_q", "u_regs.snap_busy_q"]
modes  = ["func"]
reason = "engine status held while the status request is up, taken by the register block on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_complete.fifo_slot*"]
modes  = ["func"]
reason = "commit queue words, read on the commit clock only once the synchronized write pointer shows them"

[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# Feed points of the expander top: every second M9 strap of each rail, at
# a quarter and three quarters of the height, so 57.6 um apart along the
# strip and 44.1 um across it (integration notes, section 5).
[power]
sources.VDD = [
    ["M9", 21.48, 22.05], ["M9", 79.08, 22.05], ["M9", 136.68, 22.05], ["M9", 194.28, 22.05],
    ["M9", 251.88, 22.05], ["M9", 309.48, 22.05], ["M9", 367.08, 22.05], ["M9", 424.68, 22.05],
    ["M9", 21.48, 66.15], ["M9", 79.08, 66.15], ["M9", 136.68, 66.15], ["M9", 194.28, 66.15],
    ["M9", 251.88, 66.15], ["M9", 309.48, 66.15], ["M9", 367.08, 66.15], ["M9", 424.68, 66.15],
]
sources.VSS = [
    ["M9", 7.08, 22.05], ["M9", 64.68, 22.05], ["M9", 122.28, 22.05], ["M9", 179.88, 22.05],
    ["M9", 237.48, 22.05], ["M9", 295.08, 22.05], ["M9", 352.68, 22.05], ["M9", 410.28, 22.05],
    ["M9", 7.08, 66.15], ["M9", 64.68, 66.15], ["M9", 122.28, 66.15], ["M9", 179.88, 66.15],
    ["M9", 237.48, 66.15], ["M9", 295.08, 66.15], ["M9", 352.68, 66.15], ["M9", 410.28, 66.15],
]

# Hand-off views of pass 3, committed as generated (views/README.rst)
[[rebuilt]]
committed = "views/edgero_pme.lef"
built     = "build/edgero_pme/views/edgero_pme.lef"

[[rebuilt]]
committed = "views/edgero_pme_*.lib"
built     = "build/edgero_pme/views/edgero_pme_*.lib"

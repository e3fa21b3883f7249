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
names  = ["mem_wr_ack_tag[15]", "mem_wr_ack_tag[14]", "mem_wr_ack_tag[13]", "mem_wr_ack_tag[12]"]
reason = "bits 15:12 of a write tag are zero by the interface"

[[allow]]
what   = "constant_output"
names  = ["mem_wr_req_tag[15]", "mem_wr_req_tag[14]", "mem_wr_req_tag[13]", "mem_wr_req_tag[12]"]
reason = "bits 15:12 of a write tag are zero by the interface"

# Bit 11 is the top bit of the tag's six-bit entry field. The entry takes
# ENTRY_BITS of it, 5 at the 24 window entries signed off here, so the bit
# is constant and unread. With more than 32 entries it carries the entry's
# top bit, and these two allows must go.
[[allow]]
what   = "unread_input"
names  = ["mem_wr_ack_tag[11]"]
reason = "the window entry is 5 bits wide at 24 entries, so tag bit 11 above it is always zero"

[[allow]]
what   = "constant_output"
names  = ["mem_wr_req_tag[11]"]
reason = "the window entry is 5 bits wide at 24 entries, so tag bit 11 above it is always zero"

# The register block reads the fab reset synchronizer's first stage, which
# is high from the fall of fab_rst_n to the first fab_clk edge after its
# rise, to tell an AHB address phase sampled while fab_rst_n was low from
# one sampled at that edge: the first is ignored with HREADYOUT high, the
# second held with wait states. No later stage knows this in time, so the
# first stage feeds more than the second, which the reset scheme refuses.
# The stage has a whole fab_clk cycle (2.5 ns) to settle before the
# held-access register samples it and the bus samples ahb_hreadyout.
[[crossing]]
scheme = "other"
from   = ["fab_rst_n"]
to     = ["u_fab_reset.stages*"]
modes  = ["func"]
reason = "fab_rst_n asserts the fab reset synchronizer asynchronously; its first stage also tells the register block, a full fab_clk cycle later, whether an AHB address phase came after the release"

[[crossing]]
scheme = "reset"
from   = ["eng_rst_n", "cxl_rst_n"]
to     = ["u_eng_reset.stages*", "u_cxl_reset.stages*"]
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
from   = ["u_complete.fifo_wptr_gray", "u_commit_cdc.fifo_rptr_gray", "u_commit_cdc.read_pointer[3]"]
modes  = ["func"]
reason = "Gray write and read pointers of the commit queue; the read pointer's top Gray bit equals the binary pointer's, and synthesis keeps the one register under the binary name"

[[crossing]]
scheme = "synchroniser"
from   = ["u_commit_cdc.lost_gray"]
modes  = ["func"]
reason = "lost count in Gray code toward the register block, one bit an edge when it counts and when it is cleared; its top bit equals the binary count's, and synthesis keeps the one register under the Gray name"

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

# Feed points of the expander top (integration notes, section 5): a pad
# of 16 um on one M9 strap every 27 um along two rows at y = 22.05 and
# 66.15 um, VDD and VSS alternating along a row and swapped between the
# rows, each pad given as three points 7 um apart along its strap.
[power]
sources.VDD = [
    ["M9", 15.18, 15.05], ["M9", 15.18, 22.05], ["M9", 15.18, 29.05],
    ["M9", 69.18, 15.05], ["M9", 69.18, 22.05], ["M9", 69.18, 29.05],
    ["M9", 123.18, 15.05], ["M9", 123.18, 22.05], ["M9", 123.18, 29.05],
    ["M9", 177.18, 15.05], ["M9", 177.18, 22.05], ["M9", 177.18, 29.05],
    ["M9", 231.18, 15.05], ["M9", 231.18, 22.05], ["M9", 231.18, 29.05],
    ["M9", 285.18, 15.05], ["M9", 285.18, 22.05], ["M9", 285.18, 29.05],
    ["M9", 339.18, 15.05], ["M9", 339.18, 22.05], ["M9", 339.18, 29.05],
    ["M9", 393.18, 15.05], ["M9", 393.18, 22.05], ["M9", 393.18, 29.05],
    ["M9", 42.18, 59.15], ["M9", 42.18, 66.15], ["M9", 42.18, 73.15],
    ["M9", 96.18, 59.15], ["M9", 96.18, 66.15], ["M9", 96.18, 73.15],
    ["M9", 150.18, 59.15], ["M9", 150.18, 66.15], ["M9", 150.18, 73.15],
    ["M9", 204.18, 59.15], ["M9", 204.18, 66.15], ["M9", 204.18, 73.15],
    ["M9", 258.18, 59.15], ["M9", 258.18, 66.15], ["M9", 258.18, 73.15],
    ["M9", 312.18, 59.15], ["M9", 312.18, 66.15], ["M9", 312.18, 73.15],
    ["M9", 366.18, 59.15], ["M9", 366.18, 66.15], ["M9", 366.18, 73.15],
    ["M9", 420.18, 59.15], ["M9", 420.18, 66.15], ["M9", 420.18, 73.15],
]
sources.VSS = [
    ["M9", 39.48, 15.05], ["M9", 39.48, 22.05], ["M9", 39.48, 29.05],
    ["M9", 93.48, 15.05], ["M9", 93.48, 22.05], ["M9", 93.48, 29.05],
    ["M9", 147.48, 15.05], ["M9", 147.48, 22.05], ["M9", 147.48, 29.05],
    ["M9", 201.48, 15.05], ["M9", 201.48, 22.05], ["M9", 201.48, 29.05],
    ["M9", 255.48, 15.05], ["M9", 255.48, 22.05], ["M9", 255.48, 29.05],
    ["M9", 309.48, 15.05], ["M9", 309.48, 22.05], ["M9", 309.48, 29.05],
    ["M9", 363.48, 15.05], ["M9", 363.48, 22.05], ["M9", 363.48, 29.05],
    ["M9", 417.48, 15.05], ["M9", 417.48, 22.05], ["M9", 417.48, 29.05],
    ["M9", 12.48, 59.15], ["M9", 12.48, 66.15], ["M9", 12.48, 73.15],
    ["M9", 66.48, 59.15], ["M9", 66.48, 66.15], ["M9", 66.48, 73.15],
    ["M9", 120.48, 59.15], ["M9", 120.48, 66.15], ["M9", 120.48, 73.15],
    ["M9", 174.48, 59.15], ["M9", 174.48, 66.15], ["M9", 174.48, 73.15],
    ["M9", 228.48, 59.15], ["M9", 228.48, 66.15], ["M9", 228.48, 73.15],
    ["M9", 282.48, 59.15], ["M9", 282.48, 66.15], ["M9", 282.48, 73.15],
    ["M9", 336.48, 59.15], ["M9", 336.48, 66.15], ["M9", 336.48, 73.15],
    ["M9", 390.48, 59.15], ["M9", 390.48, 66.15], ["M9", 390.48, 73.15],
]

# Hand-off views, committed as generated (views/README.rst)
[[rebuilt]]
committed = "views/edgero_pme.lef"
built     = "build/edgero_pme/views/edgero_pme.lef"

[[rebuilt]]
committed = "views/edgero_pme_*.lib"
built     = "build/edgero_pme/views/edgero_pme_*.lib"

# Sixteen steps of the LOST clear always reach zero from a two-state start,
# so the last step's load of zero changes the count only from the unknown
# power-up value of a four-state simulation.
[[coverage.exclude]]
module = "pme_commit_cdc"
text   = ["if (clear_last) begin"]
reason = "the load of zero at the last clear step is reached only from an unknown power-up count, which two-state simulation cannot start from"

# The bench with the probes bound into the units (tb/pme_tb_probes.sv),
# which the bench of design.json may not hold: the reset sweep from the
# idle-looking start, the resets in mid-traffic from a random start, and
# the staging run, whose last case keeps a descriptor read waiting for a
# credit beside line reads
[[extra_bench]]
top       = "edgero_pme_tb"
files     = ["models/fakeram_256x128.v", "models/fakeram7_64x256.v", "models/fakeregfile_128x64.v",
             "model/pme_ref.sv", "tb/edgero_pme_tb.sv", "tb/pme_tb_probes.sv"]
inc       = ["tb"]
timescale = "1ns/1ps"
plusargs  = ["+test=resets +part=sweep +start=idle", "+test=resets +verilator+rand+reset+2",
             "+test=staging"]

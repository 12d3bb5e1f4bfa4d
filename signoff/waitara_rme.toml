include = ["signoff/waitara_rme.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 4

# cfg_clk is core_clk divided by two at the source, rising edges aligned
related_clocks = [["core_clk", "cfg_clk"]]

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final/waitara_rme.odb"
gds = "build/flow/final/waitara_rme.gds"

# macros: platform views, own behavioural models
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# timing modes
[[mode]]
name = "func"
sdc = ["constraints/waitara_rme_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/waitara_rme_scan_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/waitara_rme_mbist.sdc"]

# scan is stitched in layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after global placement; the RTL ties scan_out low"

# reset pins into the two-stage synchronizers
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func", "mbist"]
reason = "asynchronous reset pins, asserted asynchronously and released through rme_reset_sync"

# AXI4-Lite protection attributes carry no meaning for this slave
[[allow]]
what = "unread_input"
names = ["cfg_awprot", "cfg_arprot"]
reason = "the register file has no privileged or secure registers, so the protection attributes are ignored"

# coverage: code that no functional input reaches
[[coverage.exclude]]
module = "rme_match_pipe"
text = ["default: begin"]
reason = "walk_state_q is only ever loaded with the six WALK_* codes, so the default arm for codes 6 and 7 is never taken"

[[coverage.exclude]]
module = "rme_counter_unit"
text = ["else if (take_completion) begin"]
reason = "the C1 payload flops are clocked only through u_c1_gate, whose enable is take_request || take_completion; with scan_en low no edge arrives when neither holds, so the implicit else never runs"

# outline fixed at RTL freeze (run 008)
[[goal]]
figure = "core_width_um"
min = 336.25
max = 336.27

[[goal]]
figure = "core_height_um"
min = 168.20
max = 168.22

[[goal]]
figure = "die_width_um"
min = 340.57
max = 340.59

[[goal]]
figure = "die_height_um"
min = 172.52
max = 172.54

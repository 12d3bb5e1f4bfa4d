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

# AXI4-Lite addresses are byte addresses of 32-bit registers
[[allow]]
what = "unread_input"
names = ["cfg_awaddr[0]", "cfg_awaddr[1]", "cfg_araddr[0]", "cfg_araddr[1]"]
reason = "registers are 32 bits wide and the interface ignores the low two address bits"

# reserved fields of the stream inputs
[[allow]]
what = "unread_input"
names = ["rts_tdata[227]", "rts_tdata[228]", "rts_tdata[229]", "rts_tdata[230]", "rts_tdata[231]", "rts_tdata[232]",
  "rts_tdata[233]", "rts_tdata[234]", "rts_tdata[235]", "rts_tdata[236]", "rts_tdata[237]", "rts_tdata[238]",
  "rts_tdata[239]", "rts_tdata[240]", "rts_tdata[241]", "rts_tdata[242]", "rts_tdata[243]", "rts_tdata[244]",
  "rts_tdata[245]", "rts_tdata[246]", "rts_tdata[247]", "rts_tdata[248]", "rts_tdata[249]", "rts_tdata[250]",
  "rts_tdata[251]", "rts_tdata[252]", "rts_tdata[253]", "rts_tdata[254]", "rts_tdata[255]", "rcv_tdata[90]",
  "rcv_tdata[91]", "rcv_tdata[92]", "rcv_tdata[93]", "rcv_tdata[94]", "rcv_tdata[95]", "rcv_tdata[96]",
  "rcv_tdata[97]", "rcv_tdata[98]", "rcv_tdata[99]", "rcv_tdata[100]", "rcv_tdata[101]", "rcv_tdata[102]",
  "rcv_tdata[103]", "rcv_tdata[104]", "rcv_tdata[105]", "rcv_tdata[106]", "rcv_tdata[107]", "rcv_tdata[108]",
  "rcv_tdata[109]", "rcv_tdata[110]", "rcv_tdata[111]", "rcv_tdata[112]", "rcv_tdata[113]", "rcv_tdata[114]",
  "rcv_tdata[115]", "rcv_tdata[116]", "rcv_tdata[117]", "rcv_tdata[118]", "rcv_tdata[119]", "rcv_tdata[120]",
  "rcv_tdata[121]", "rcv_tdata[122]", "rcv_tdata[123]", "rcv_tdata[124]", "rcv_tdata[125]", "rcv_tdata[126]",
  "rcv_tdata[127]", "cpl_tdata[21]", "cpl_tdata[22]", "cpl_tdata[23]", "cpl_tdata[24]", "cpl_tdata[25]",
  "cpl_tdata[26]", "cpl_tdata[27]", "cpl_tdata[28]", "cpl_tdata[29]", "cpl_tdata[30]", "cpl_tdata[31]",
  "cpl_tdata[32]", "cpl_tdata[33]", "cpl_tdata[34]", "cpl_tdata[35]", "cpl_tdata[36]", "cpl_tdata[37]",
  "cpl_tdata[38]", "cpl_tdata[39]", "cpl_tdata[40]", "cpl_tdata[41]", "cpl_tdata[42]", "cpl_tdata[43]",
  "cpl_tdata[44]", "cpl_tdata[45]", "cpl_tdata[46]", "cpl_tdata[47]", "cpl_tdata[48]", "cpl_tdata[49]",
  "cpl_tdata[50]", "cpl_tdata[51]", "cpl_tdata[52]", "cpl_tdata[53]", "cpl_tdata[54]", "cpl_tdata[55]",
  "cpl_tdata[56]", "cpl_tdata[57]", "cpl_tdata[58]", "cpl_tdata[59]", "cpl_tdata[60]", "cpl_tdata[61]",
  "cpl_tdata[62]", "cpl_tdata[63]"]
reason = "reserved bits of the RTS, receive and completion beats are ignored by the interface definition"

# reserved fields of the stream outputs and the OKAY/SLVERR responses
[[allow]]
what = "constant_output"
names = ["cfg_bresp[0]", "cfg_rresp[0]", "get_tdata[198]", "get_tdata[199]", "get_tdata[200]", "get_tdata[201]",
  "get_tdata[202]", "get_tdata[203]", "get_tdata[204]", "get_tdata[205]", "get_tdata[206]", "get_tdata[207]",
  "get_tdata[208]", "get_tdata[209]", "get_tdata[210]", "get_tdata[211]", "get_tdata[212]", "get_tdata[213]",
  "get_tdata[214]", "get_tdata[215]", "get_tdata[216]", "get_tdata[217]", "get_tdata[218]", "get_tdata[219]",
  "get_tdata[220]", "get_tdata[221]", "get_tdata[222]", "get_tdata[223]", "get_tdata[224]", "get_tdata[225]",
  "get_tdata[226]", "get_tdata[227]", "get_tdata[228]", "get_tdata[229]", "get_tdata[230]", "get_tdata[231]",
  "get_tdata[232]", "get_tdata[233]", "get_tdata[234]", "get_tdata[235]", "get_tdata[236]", "get_tdata[237]",
  "get_tdata[238]", "get_tdata[239]", "get_tdata[240]", "get_tdata[241]", "get_tdata[242]", "get_tdata[243]",
  "get_tdata[244]", "get_tdata[245]", "get_tdata[246]", "get_tdata[247]", "get_tdata[248]", "get_tdata[249]",
  "get_tdata[250]", "get_tdata[251]", "get_tdata[252]", "get_tdata[253]", "get_tdata[254]", "get_tdata[255]",
  "trg_tdata[44]", "trg_tdata[45]", "trg_tdata[46]", "trg_tdata[47]", "trg_tdata[48]", "trg_tdata[49]",
  "trg_tdata[50]", "trg_tdata[51]", "trg_tdata[52]", "trg_tdata[53]", "trg_tdata[54]", "trg_tdata[55]",
  "trg_tdata[56]", "trg_tdata[57]", "trg_tdata[58]", "trg_tdata[59]", "trg_tdata[60]", "trg_tdata[61]",
  "trg_tdata[62]", "trg_tdata[63]"]
reason = "the slave answers only OKAY or SLVERR, whose low bit is 0, and reserved bits of the get and trigger beats are driven 0"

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

include = ["signoff/spmv_engine.limits.toml", "signoff/spmv_engine.bumps.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/spmv_engine/synth.v"
odb = "build/flow/spmv_engine/final.odb"
gds = "build/flow/spmv_engine/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/spmv_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spmv_engine.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/spmv_engine.capture.sdc"]

# PORT BUDGETS BEYOND THE SPECIFICATION'S
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_frame"
modes = ["func", "capture"]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["func", "capture"]
output_ns = [0.0, 0.5]
load_ff = 10

[[timing.port]]
name = "edge_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "result_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "fetch_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[macro]]
name = "spmv_partition"
lef = "build/flow/spmv_partition/views/spmv_partition.lef"
gds = "build/flow/spmv_partition/final.gds"
lib = { slow = "build/flow/spmv_partition/views/spmv_partition_slow.lib", typical = "build/flow/spmv_partition/views/spmv_partition_typical.lib", fast = "build/flow/spmv_partition/views/spmv_partition_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped and stitched after placement, so the RTL has the ports with the outputs tied low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan chain ends in a lockup latch that is open while the clock is low, so the next group's first flop takes the data half a cycle later"

# CONSTANT AND UNREAD PORTS
[[allow]]
what = "constant_output"
names = [
    "fetch_araddr[0]", "fetch_araddr[1]", "fetch_araddr[2]", "fetch_araddr[3]", "fetch_araddr[4]",
    "fetch_araddr[5]", "fetch_arlen[7]"
]
reason = "fetch_araddr is always a multiple of 64 and fetch_arlen at most 63, so their low six and top bit are 0"

[[allow]]
what = "constant_output"
names = [
    "result_tdata[63]", "result_tdata[75]", "result_tdata[76]", "result_tdata[93]",
    "result_tdata[94]", "result_tdata[95]", "result_tdata[96]", "result_tdata[97]",
    "result_tdata[98]", "result_tdata[99]", "result_tdata[100]", "result_tdata[101]",
    "result_tdata[102]", "result_tdata[103]", "result_tdata[104]", "result_tdata[105]",
    "result_tdata[106]", "result_tdata[107]", "result_tdata[108]", "result_tdata[109]",
    "result_tdata[110]", "result_tdata[111]", "result_tdata[112]", "result_tdata[113]",
    "result_tdata[114]", "result_tdata[115]", "result_tdata[116]", "result_tdata[117]",
    "result_tdata[118]", "result_tdata[119]", "result_tdata[120]", "result_tdata[121]",
    "result_tdata[122]", "result_tdata[123]", "result_tdata[125]", "result_tdata[127]",
    "result_tdata[140]", "result_tdata[157]", "result_tdata[158]", "result_tdata[159]",
    "result_tdata[160]", "result_tdata[161]", "result_tdata[162]", "result_tdata[163]",
    "result_tdata[164]", "result_tdata[165]", "result_tdata[166]", "result_tdata[167]",
    "result_tdata[168]", "result_tdata[169]", "result_tdata[170]", "result_tdata[171]",
    "result_tdata[172]", "result_tdata[173]", "result_tdata[174]", "result_tdata[175]",
    "result_tdata[176]", "result_tdata[177]", "result_tdata[178]", "result_tdata[179]",
    "result_tdata[180]", "result_tdata[181]", "result_tdata[182]", "result_tdata[183]",
    "result_tdata[184]", "result_tdata[185]", "result_tdata[186]", "result_tdata[187]",
    "result_tdata[189]", "result_tdata[191]", "result_tdata[204]", "result_tdata[221]",
    "result_tdata[222]", "result_tdata[223]", "result_tdata[224]", "result_tdata[225]",
    "result_tdata[226]", "result_tdata[227]", "result_tdata[228]", "result_tdata[229]",
    "result_tdata[230]", "result_tdata[231]", "result_tdata[232]", "result_tdata[233]",
    "result_tdata[234]", "result_tdata[235]", "result_tdata[236]", "result_tdata[237]",
    "result_tdata[238]", "result_tdata[239]", "result_tdata[240]", "result_tdata[241]",
    "result_tdata[242]", "result_tdata[243]", "result_tdata[244]", "result_tdata[245]",
    "result_tdata[246]", "result_tdata[247]", "result_tdata[248]", "result_tdata[249]",
    "result_tdata[250]", "result_tdata[251]", "result_tdata[253]", "result_tdata[255]",
    "result_tdata[267]", "result_tdata[285]", "result_tdata[286]", "result_tdata[287]",
    "result_tdata[288]", "result_tdata[289]", "result_tdata[290]", "result_tdata[291]",
    "result_tdata[292]", "result_tdata[293]", "result_tdata[294]", "result_tdata[295]",
    "result_tdata[296]", "result_tdata[297]", "result_tdata[298]", "result_tdata[299]",
    "result_tdata[300]", "result_tdata[301]", "result_tdata[302]", "result_tdata[303]",
    "result_tdata[304]", "result_tdata[305]", "result_tdata[306]", "result_tdata[307]",
    "result_tdata[308]", "result_tdata[309]", "result_tdata[310]", "result_tdata[311]",
    "result_tdata[312]", "result_tdata[313]", "result_tdata[314]", "result_tdata[315]",
    "result_tdata[317]", "result_tdata[319]", "result_tdata[331]", "result_tdata[349]",
    "result_tdata[350]", "result_tdata[351]", "result_tdata[352]", "result_tdata[353]",
    "result_tdata[354]", "result_tdata[355]", "result_tdata[356]", "result_tdata[357]",
    "result_tdata[358]", "result_tdata[359]", "result_tdata[360]", "result_tdata[361]",
    "result_tdata[362]", "result_tdata[363]", "result_tdata[364]", "result_tdata[365]",
    "result_tdata[366]", "result_tdata[367]", "result_tdata[368]", "result_tdata[369]",
    "result_tdata[370]", "result_tdata[371]", "result_tdata[372]", "result_tdata[373]",
    "result_tdata[374]", "result_tdata[375]", "result_tdata[376]", "result_tdata[377]",
    "result_tdata[378]", "result_tdata[379]", "result_tdata[381]", "result_tdata[383]",
    "result_tdata[413]", "result_tdata[414]", "result_tdata[415]", "result_tdata[416]",
    "result_tdata[417]", "result_tdata[418]", "result_tdata[419]", "result_tdata[420]",
    "result_tdata[421]", "result_tdata[422]", "result_tdata[423]", "result_tdata[424]",
    "result_tdata[425]", "result_tdata[426]", "result_tdata[427]", "result_tdata[428]",
    "result_tdata[429]", "result_tdata[430]", "result_tdata[431]", "result_tdata[432]",
    "result_tdata[433]", "result_tdata[434]", "result_tdata[435]", "result_tdata[436]",
    "result_tdata[437]", "result_tdata[438]", "result_tdata[439]", "result_tdata[440]",
    "result_tdata[441]", "result_tdata[442]", "result_tdata[443]", "result_tdata[445]",
    "result_tdata[447]", "result_tdata[477]", "result_tdata[478]", "result_tdata[479]",
    "result_tdata[480]", "result_tdata[481]", "result_tdata[482]", "result_tdata[483]",
    "result_tdata[484]", "result_tdata[485]", "result_tdata[486]", "result_tdata[487]",
    "result_tdata[488]", "result_tdata[489]", "result_tdata[490]", "result_tdata[491]",
    "result_tdata[492]", "result_tdata[493]", "result_tdata[494]", "result_tdata[495]",
    "result_tdata[496]", "result_tdata[497]", "result_tdata[498]", "result_tdata[499]",
    "result_tdata[500]", "result_tdata[501]", "result_tdata[502]", "result_tdata[503]",
    "result_tdata[504]", "result_tdata[505]", "result_tdata[506]", "result_tdata[507]",
    "result_tdata[509]", "result_tdata[511]"
]
reason = "unused record fields are written as 0, record slots 1 to 7 hold only result or padding records, and egress gives each pair of slots one partition, so the partition bits [12:11] of their vertex are fixed; these are the bits that stay 0"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_clock_control.u_reset_sync.first"]
stages = 2
reason = "rst_n is a synchronous input from a register on clk with a 400 ps input delay; the paths from it (the synchroniser's first stage, reset_seen in clock_control and, through port_open_next, the handshake registers of ingress, fetch and egress, and the gates of edge_tready, result_tvalid and fetch_arvalid) are timed under that input delay, and the units take their reset from the two-register synchroniser"

# BUMP FEED POINTS
# The power stage writes the feed points under each bump; the committed copy
# that the include reads must match it.
[[rebuilt]]
committed = "signoff/spmv_engine.bumps.toml"
built = "build/flow/spmv_engine/bumps.toml"

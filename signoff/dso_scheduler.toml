include = ["signoff/dso_scheduler.limits.toml", "signoff/dso_scheduler.bumps.toml"]
design = "design.json"

[files]
synth = "build/dso_scheduler/synth/synth.v"
def = "build/layout/dso_scheduler/11_final.def"
gds = "build/layout/dso_scheduler/11_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dso_scheduler.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dso_scheduler.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "segment_engine"
lef = "build/layout/blocks/segment_engine/segment_engine.lef"
gds = "build/layout/segment_engine/11_final.gds"
lib = { slow = "build/layout/blocks/segment_engine/segment_engine_SS.lib", typical = "build/layout/blocks/segment_engine/segment_engine_TT.lib", fast = "build/layout/blocks/segment_engine/segment_engine_FF.lib" }

[[macro]]
name = "ack_merge"
lef = "build/layout/blocks/ack_merge/ack_merge.lef"
gds = "build/layout/ack_merge/11_final.gds"
lib = { slow = "build/layout/blocks/ack_merge/ack_merge_SS.lib", typical = "build/layout/blocks/ack_merge/ack_merge_TT.lib", fast = "build/layout/blocks/ack_merge/ack_merge_FF.lib" }

# Outside inputs
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "each asynchronous reset is synchronized in its own domain by two DFFASRHQNx1 flops"

# Crossings between clk and hclk
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.request*"]
reason = "the AHB request level reaches clk only through u_bus_bridge.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_bus_bridge.core_busy*", "u_bus_bridge.core_ack*"]
reason = "the busy and acknowledge levels reach hclk only through u_ahb_slave.u_busy_sync and u_ahb_slave.u_ack_sync"

[[crossing]]
scheme = "synchroniser"
from = ["core_up", "u_bus_reset_2ff.data_out*"]
reason = "each domain's synchronized reset (the clk side's core_up copy) reaches the other domain only through u_core_up_sync or u_bus_up_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_up_sync.data_out*"]
reason = "the hclk side's view of the clk reset returns to clk only through u_core_up_echo, which holds core_up low until hclk has sampled it"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.hold_*"]
reason = "address, write flag and write data are held while the request is high, and clk loads them only when the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_bus_bridge.core_rdata*", "u_bus_bridge.core_error*"]
reason = "read data and error are held while the acknowledge is high, and hclk loads them only when the synchronized acknowledge is seen"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, and scan_out is tied low in the RTL"

[[allow]]
what = "unread_input"
names = [
  "desc_data[44]", "desc_data[45]", "desc_data[46]", "desc_data[47]", "desc_data[48]", "desc_data[49]", "desc_data[50]", "desc_data[51]",
  "desc_data[52]", "desc_data[53]", "desc_data[54]", "desc_data[55]", "desc_data[56]", "desc_data[57]", "desc_data[58]", "desc_data[59]",
  "desc_data[60]", "desc_data[61]", "desc_data[62]", "desc_data[63]", "desc_data[64]", "desc_data[65]", "desc_data[66]", "desc_data[67]",
  "desc_data[68]", "desc_data[69]", "desc_data[70]", "desc_data[71]", "desc_data[72]", "desc_data[73]", "desc_data[74]", "desc_data[75]",
  "desc_data[76]", "desc_data[77]", "desc_data[78]", "desc_data[79]", "desc_data[80]", "desc_data[81]", "desc_data[82]", "desc_data[83]",
  "desc_data[84]", "desc_data[85]", "desc_data[86]", "desc_data[87]", "desc_data[88]", "desc_data[89]", "desc_data[90]", "desc_data[91]",
  "desc_data[92]", "desc_data[93]", "desc_data[94]", "desc_data[95]", "desc_data[96]", "desc_data[97]", "desc_data[98]", "desc_data[99]",
  "desc_data[100]", "desc_data[101]", "desc_data[102]", "desc_data[103]", "desc_data[104]", "desc_data[105]", "desc_data[106]", "desc_data[107]",
  "desc_data[108]", "desc_data[109]", "desc_data[110]", "desc_data[111]", "desc_data[112]", "desc_data[113]", "desc_data[114]", "desc_data[115]",
  "desc_data[116]", "desc_data[117]", "desc_data[118]", "desc_data[119]", "desc_data[120]", "desc_data[121]", "desc_data[122]", "desc_data[123]",
  "desc_data[124]", "desc_data[125]", "desc_data[126]", "desc_data[127]",
]
reason = "the queue manager's buffer reference travels with the descriptor and is not read by the scheduler"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "an AHB-Lite slave answers BUSY as IDLE and SEQ as NONSEQ, so only htrans[1] tells a transfer apart"

# Goals of release 3.0, derived in the plan (The 900 MHz speed grade)
[[goal]]
figure = "setup_slack_ns"
min = 0.05

[[goal]]
figure = "hold_slack_ns"
min = 0.005

# Workload power at TT of release 4.0 (plan, Goals of release 4.0), below release 2.0's figure
[[goal]]
figure = "power_mw"
max = 67.1

# Release 2.0's die with at most 3% more, which the locked goal rounds up
[[goal]]
figure = "die_area_um2"
max = 87365

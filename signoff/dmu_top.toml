include = ["signoff/dmu_top.limits.toml", "signoff/dmu_top.ports.toml", "signoff/dmu_top.power.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/dmu_top/results/asap7/dmu_top/base/1_2_yosys.v"
odb = "build/dmu_top/results/asap7/dmu_top/base/6_final.odb"
gds = "build/dmu_top/results/asap7/dmu_top/base/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64_model.sv"]

[[macro]]
name = "dmu_tile"
lef = "build/dmu_tile/results/asap7/dmu_tile/base/dmu_tile.lef"
gds = "build/dmu_tile/results/asap7/dmu_tile/base/6_final.gds"
lib = { slow = "build/dmu_tile/results/asap7/dmu_tile/base/dmu_tile_slow.lib", fast = "build/dmu_tile/results/asap7/dmu_tile/base/dmu_tile_fast.lib", typical = "build/dmu_tile/results/asap7/dmu_tile/base/dmu_tile_typical.lib" }

[[mode]]
name = "func"
sdc = ["constraints/dmu_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dmu_top_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

# register bus between ahb_hclk and core_clk: a four-phase request and acknowledge
[[crossing]]
scheme = "synchroniser"
from = ["ahb_slave.request_flop", "regs.bus_acknowledge"]
reason = "request and acknowledge of the register handshake, two flops on each side, the request flop named by its cell instance"

[[crossing]]
scheme = "qualified"
from = ["ahb_slave.bus_offset", "ahb_slave.bus_write", "ahb_slave.bus_wdata"]
reason = "held by the bus side from the request until the acknowledge returns, and used only behind the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["regs.bus_rdata"]
reason = "loaded with the acknowledge and held until the next request, and taken by the bus side behind the synchronised acknowledge"

# resets: asserted at once, released through two flops of the receiving clock
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["core_reset.first", "core_reset.second", "port_reset.first", "port_reset.second", "core_reset_seen.first", "core_reset_seen.second"]
modes = ["func"]
reason = "core reset, synchronised to core_clk (a second copy for the port output gates) and, for the bus side, to ahb_hclk"

[[crossing]]
scheme = "reset"
from = ["ahb_hresetn"]
to = ["ahb_reset.first", "ahb_reset.second"]
modes = ["func"]
reason = "bus reset, synchronised to ahb_hclk"

[[crossing]]
scheme = "static"
from = ["tile[*].tile.rsp_data[82]"]
reason = "the reply error bit, which a tile ties low because only the top's error responder answers with ERROR"

# inputs that the interface specification leaves unread, and outputs it holds constant
[[allow]]
what = "unread_input"
names = ["ahb_hsize", "ahb_haddr[0]", "ahb_haddr[1]"]
reason = "every register access is a 32-bit word access and ahb_hsize is ignored (interface specification, AHB-Lite port list), so the byte bits of the offset are not decoded"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "htrans[1] alone tells a transfer (NONSEQ, SEQ) from none (IDLE, BUSY)"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no writable register field lies above bit 15 (ROUTE[15:0] is the widest; interface specification, registers), and a write to a counter clears it whatever the data"

[[allow]]
what = "unread_input"
names = ["pc0_data[34]", "pc0_data[35]", "pc0_data[36]", "pc0_data[37]", "pc0_data[38]", "pc0_data[39]", "pc1_data[34]", "pc1_data[35]", "pc1_data[36]", "pc1_data[37]", "pc1_data[38]", "pc1_data[39]", "pc2_data[34]", "pc2_data[35]", "pc2_data[36]", "pc2_data[37]", "pc2_data[38]", "pc2_data[39]", "pc3_data[34]", "pc3_data[35]", "pc3_data[36]", "pc3_data[37]", "pc3_data[38]", "pc3_data[39]"]
reason = "origin_chip [37:34] and origin_port [39:38] of a cluster request are overwritten with CHIP_ID and the port number, and the values the cluster drives there are ignored (interface specification, request word)"

[[allow]]
what = "constant_output"
names = ["ahb_hrdata[28]", "ahb_hrdata[29]", "ahb_hrdata[30]"]
reason = "no register field reads back in bits 30 to 28 (the highest, LINK_STEP, uses [27:16] and [31]); interface specification, registers"

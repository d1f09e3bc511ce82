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
to = ["core_reset.first", "core_reset.second", "core_reset_seen.first", "core_reset_seen.second"]
modes = ["func"]
reason = "core reset, synchronised to core_clk and, for the bus side, to ahb_hclk"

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

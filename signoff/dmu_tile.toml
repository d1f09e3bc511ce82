include = ["signoff/dmu_tile.limits.toml", "signoff/dmu_tile.ports.toml"]
design = "designs/dmu_tile.json"

[files]
synth = "build/dmu_tile/results/asap7/dmu_tile/base/1_2_yosys.v"
odb = "build/dmu_tile/results/asap7/dmu_tile/base/6_final.odb"
gds = "build/dmu_tile/results/asap7/dmu_tile/base/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64_model.sv"]

[[mode]]
name = "func"
sdc = ["constraints/dmu_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dmu_tile_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

[[allow]]
what = "constant_output"
names = ["rsp_data[82]"]
reason = "the reply error bit: only the top's error responder answers with an error, so every tile drives it low"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the tile takes its reset registered from the top and has no synchronizer to bypass, so test_mode is kept only for the common port list"

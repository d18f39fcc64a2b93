include = "signoff/ppe_cluster.limits.toml"
design = "designs/ppe_cluster.json"

[files]
synth = "build/ppe_cluster/synth.v"
odb = "build/ppe_cluster/final.odb"
gds = "build/ppe_cluster/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ppe_cluster/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ppe_cluster/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "ppe_engine"
lef = "build/ppe_engine/views/ppe_engine.lef"
gds = "build/ppe_engine/final.gds"
lib = { slow = "build/ppe_engine/views/ppe_engine_ss.lib", fast = "build/ppe_engine/views/ppe_engine_ff.lib", typical = "build/ppe_engine/views/ppe_engine_tt.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after global placement"

# every input is driven by a BUFx4 and every output drives 5 fF, in both modes
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

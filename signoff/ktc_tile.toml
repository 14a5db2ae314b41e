include = "signoff/ktc_tile.limits.toml"
design = "designs/ktc_tile.json"

[files]
synth = "build/tile/1_synth.v"
def = "build/tile/6_final.def"
gds = "build/tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ktc_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ktc_tile.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched after placement"

[power]
workload = "test=workload"

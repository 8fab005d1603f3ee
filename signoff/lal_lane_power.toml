include = ["signoff/lal_lane.limits.toml", "signoff/lal_lane_power.$variant.toml"]
name = "lal_lane-$variant"
design = "designs/lal_lane.json"

[vars]
variant = "64b66b"
layout = "build/lal_lane"

[files]
synth = "$layout/synth/lal_lane.v"
def = "$layout/lal_lane.def"
gds = "$layout/lal_lane.gds"

[[mode]]
name = "func"
sdc = ["constraints/lal_lane.func.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after the first global placement"


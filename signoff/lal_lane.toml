include = "signoff/lal_lane.limits.toml"
design = "designs/lal_lane.json"

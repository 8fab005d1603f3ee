include = "signoff/lal_top.limits.toml"
design = "designs/lal_top.json"

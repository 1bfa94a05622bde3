include = "signoff/tsb_lane.limits.toml"
design = "designs/tsb_lane.json"

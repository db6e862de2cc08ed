#!/usr/bin/env python3
"""Sets the clock periods of a design.json to those of a grade's limits file."""
import json
import sys
import tomllib

limits_file, design_file = sys.argv[1:3]
with open(limits_file, "rb") as handle:
    limits = tomllib.load(handle)
periods = {clock["name"]: clock["period_ns"] for clock in limits["timing"]["clock"]
           if "func" in clock.get("modes", ["func"]) and clock["name"] != "*"}

with open(design_file) as handle:
    design = json.load(handle)
for clock in design["clocks"]:
    if clock["port"] not in periods:
        sys.exit(f"{limits_file} gives no functional period for {clock['port']}")
    clock["period_ns"] = periods[clock["port"]]
    clock["target_ns"] = periods[clock["port"]]
with open(design_file, "w") as handle:
    json.dump(design, handle, indent=2)

#!/usr/bin/env python3
"""Writes a copy of a release's design.json whose only bench run is the port-rate run with a counter read always waiting."""
import json
import sys

POLL_BENCH = {
    "top": "line_rate_tb",
    "files": ["tests/line_rate_tb.sv"],
    "inc": [],
    "data": [],
    "plusargs": ["+slots=298 +until_ns=105000 +bench"],
}

design_file, out_file = sys.argv[1:3]
with open(design_file) as handle:
    design = json.load(handle)
design["bench"] = {**design["bench"], **POLL_BENCH}
with open(out_file, "w") as handle:
    json.dump(design, handle, indent=2)

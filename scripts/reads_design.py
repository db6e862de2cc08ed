#!/usr/bin/env python3
import json
import sys

release_file, bench_file, out_file = sys.argv[1:4]
with open(release_file) as handle:
    design = json.load(handle)
with open(bench_file) as handle:
    bench_design = json.load(handle)

# Only the bench and its model come from the later release, so that its runs judge the earlier
# release's RTL and netlist.
design["bench"] = {**design["bench"], "files": bench_design["bench"]["files"]}
design["model"] = bench_design["model"]

with open(out_file, "w") as handle:
    json.dump(design, handle, indent=2)

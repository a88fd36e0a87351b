#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# passing_bench.py : design file without the bench runs listed as misses
# ------------------------------------------------------------------------------
import json
import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: passing_bench.py DESIGN_JSON PENDING OUT_JSON")
design_path, pending_path, out_path = sys.argv[1:]

with open(design_path) as f:
    design = json.load(f)

# Listed bench misses
listed = []
with open(pending_path) as f:
    for line in f:
        match = re.match(r"prattle_sbd[^:\s]*:bench:run/(\S+)\s", line)
        if match:
            listed.append(match.group(1))


# A run is named after its plusargs: leading plus signs dropped, spaces as commas
def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


runs = design["bench"]["plusargs"]
names = [run_name(p) for p in runs]
missing = [n for n in listed if n not in names]
if missing:
    sys.exit("passing_bench: listed run not in the bench: " + ", ".join(missing))

design["bench"]["plusargs"] = [p for p, n in zip(runs, names) if n not in listed]
with open(out_path, "w") as f:
    json.dump(design, f, indent=2)
    f.write("\n")
print("passing_bench: %d of %d runs, without %s" % (len(design["bench"]["plusargs"]), len(runs), ", ".join(listed) or "none"))

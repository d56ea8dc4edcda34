import json
import sys

base, rtl_dir, runs, out = sys.argv[1:]

design = json.load(open(base))
files = []
for path in design["files"]:
    if not path.startswith("rtl/"):
        sys.exit(f"design_eco.py: {path} is not under rtl/")
    files.append(f"{rtl_dir}/{path[len('rtl/'):]}")
design["files"] = files
if runs:
    design["bench"]["plusargs"] = runs.split("|")

with open(out, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")

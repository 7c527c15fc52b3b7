#!/usr/bin/env python3
"""ECO design list: the project's design.json with its RTL and bench paths moved to the patched copy."""
import json
import sys

source, copy_dir, output = sys.argv[1:4]
runs = sys.argv[4] if len(sys.argv) > 4 else None

with open(source) as handle:
    design = json.load(handle)


# move each rtl/ and tb/ path into the copy
def moved(path):
    if path.startswith(("rtl/", "tb/")):
        return f"{copy_dir}/{path}"
    return path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]

# take the bench runs from the ECO's own list where it has one
if runs:
    with open(runs) as handle:
        plusargs = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    if not plusargs:
        sys.exit(f"eco design: {runs} lists no bench run")
    design["bench"]["plusargs"] = plusargs

with open(output, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print(f"eco design: {output}, {len(design['files'])} files, {len(design['bench']['plusargs'])} bench runs")

import json
import sys

# design description of the patched copy: RTL and bench from the copy, the rest as in 1.0
source, copy = sys.argv[1], sys.argv[2]
design = json.load(open(source))
design["files"] = [f"{copy}/{path}" if path.startswith("rtl/") else path for path in design["files"]]
design["bench"]["files"] = [f"{copy}/{path}" for path in design["bench"]["files"]]
design["bench"]["plusargs"] += ["+test=bs_table +seed=3", "+test=bs_sweep +seed=5"]
json.dump(design, sys.stdout, indent=2)
print()

import json
import os
import sys

# design description of the patched copy: RTL, bench and constraints from the copy, the ECO's
# own bench runs added, the rest as in 1.0
source, copy, runs = sys.argv[1], sys.argv[2], sys.argv[3:]
design = json.load(open(source))
design["files"] = [f"{copy}/{path}" if path.startswith("rtl/") else path for path in design["files"]]
design["bench"]["files"] = [f"{copy}/{path}" for path in design["bench"]["files"]]
design["bench"]["plusargs"] += runs
design["flow"]["sdc"] = [f"{copy}/{path}" if os.path.exists(f"{copy}/{path}") else path for path in design["flow"]["sdc"]]
json.dump(design, sys.stdout, indent=2)
print()

"""Points a copied design description at the copied sources beside it.

usage: design_copy.py COPY/design.json COPY

RTL and testbench paths move into the copy. Test data, specification and model stay where they are, since the
patch leaves them alone.
"""
import json
import sys

path, folder = sys.argv[1], sys.argv[2].rstrip("/")
with open(path) as handle:
    design = json.load(handle)
design["files"] = [f"{folder}/{name}" for name in design["files"]]
design["inc"] = [f"{folder}/{name}" for name in design.get("inc", [])]
design["bench"]["files"] = [f"{folder}/{name}" for name in design["bench"]["files"]]
design["bench"]["inc"] = [f"{folder}/{name}" for name in design["bench"].get("inc", [])]
with open(path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")

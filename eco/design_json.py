#!/usr/bin/env python3
# Design description of the patched copy
import json
import sys

source, copy = sys.argv[1], sys.argv[2]
design = json.load(open(source))


# point the RTL and bench files at the copy
def moved(path):
    if path.startswith(("rtl/", "tb/")):
        return f"{copy}/{path}"
    return path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
json.dump(design, sys.stdout, indent=2)
print()

#!/usr/bin/env python3
import json
import os
import sys

# The patched copy's list of files, with each path leading to the copy, so that it can be read from the project's
# root like the release's own.
source, folder, target = sys.argv[1:4]
with open(source) as handle:
    design = json.load(handle)


def moved(path):
    moved_path = os.path.join(folder, path)
    if not os.path.exists(moved_path):
        sys.exit(f"patched_design: {moved_path} is missing")
    return moved_path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
if design.get("model"):
    design["model"] = moved(design["model"])
with open(target, "w") as handle:
    json.dump(design, handle, indent=1)
    handle.write("\n")

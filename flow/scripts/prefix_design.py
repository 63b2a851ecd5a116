#!/usr/bin/env python3
"""Writes a design file whose RTL, bench and model paths lie under a copy of the project."""
import json
import sys

source, prefix = sys.argv[1], sys.argv[2].rstrip("/")
copied = ("rtl/", "tb/", "tests/", "model/")


def moved(path):
    return f"{prefix}/{path}" if path.startswith(copied) else path


design = json.load(open(source))
design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
json.dump(design, sys.stdout, indent=2)
print()

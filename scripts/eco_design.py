#!/usr/bin/env python3
"""Point a patched copy's design.json at the copy's own files.

The copy of the RTL, bench and model that an ECO's patches were applied to lies in a folder of
the build. Sign-off reads design.json from the project's root, so every source path of the copy
(RTL, include folders, bench files and the model) is given that folder as a prefix. The bench's
case data and the specification stay where they are, in the project.
"""
import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="the copy's design.json, rewritten in place")
    parser.add_argument("--prefix", required=True, help="the copy's folder, relative to the project root")
    args = parser.parse_args()
    with open(args.design) as handle:
        design = json.load(handle)

    def moved(path):
        target = os.path.join(args.prefix, path)
        if not os.path.exists(target):
            sys.exit(f"eco_design.py: {path} is not in the copy {args.prefix}")
        return target

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design.get("inc") or []]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench.get("inc") or []]
    if design.get("model"):
        design["model"] = moved(design["model"])
    with open(args.design, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco_design.py: {args.design} names the copy's {len(design['files'])} RTL files")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Writes the design description of the ECO's patched copy: its RTL, bench, cases and model."""

import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="design description of the block")
    parser.add_argument("copy", help="folder of the patched copy, relative to the project root")
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    with open(args.design) as source:
        design = json.load(source)

    def moved(path):
        moved_path = os.path.join(args.copy, path)
        if not os.path.exists(moved_path):
            raise SystemExit("eco_design: %s is not in the patched copy" % moved_path)
        return moved_path

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["bench"]["data"] = [moved(path) for path in design["bench"]["data"]]
    design["model"] = moved(design["model"])

    with open(args.out, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")


if __name__ == "__main__":
    main()

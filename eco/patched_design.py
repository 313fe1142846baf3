#!/usr/bin/env python3
"""Design file of the patched copy: its RTL, bench, cases and model in place of the released ones."""

import argparse
import json
import os
import sys

PATCHED = ("rtl/", "tb/", "tests/", "model/")


def moved(path, copy):
    if path.startswith(PATCHED):
        moved_path = os.path.join(copy, path)
        if not os.path.exists(moved_path):
            print(f"FAIL patched design: {moved_path} is missing")
            sys.exit(1)
        return moved_path
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--copy", required=True, help="patched copy, relative to the project's root")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    design = json.load(open(arguments.design))
    copy = arguments.copy
    design["files"] = [moved(path, copy) for path in design["files"]]
    design["inc"] = [moved(path, copy) for path in design["inc"]]
    design["model"] = moved(design["model"], copy)
    bench = design["bench"]
    bench["files"] = [moved(path, copy) for path in bench["files"]]
    bench["inc"] = [moved(path, copy) for path in bench["inc"]]
    bench["data"] = [moved(path, copy) for path in bench["data"]]

    # The patched bench reads its cases from the copy
    cases = moved("tests/cases", copy)
    bench["plusargs"] = [f"{entry} +cases={cases}/" for entry in bench["plusargs"]]

    with open(arguments.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()

"""Write the design description of the patched sources.

Reads design.json and writes a copy whose RTL, bench and model paths point at
the patched copies under the ECO's build folder. The model and the test vectors
point at their copies only where a patch changed them.
"""

import argparse
import filecmp
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="design.json of the frozen design")
    parser.add_argument("copies", help="folder that holds the patched rtl/, tests/ and model/")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    def moved(path):
        copy = os.path.join(args.copies, path)
        if not os.path.exists(copy):
            sys.exit(f"eco_design: no patched copy {copy}")
        return copy

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    def changed(path):
        copy = os.path.join(args.copies, path)
        if os.path.exists(copy) and not filecmp.cmp(path, copy, shallow=False):
            return copy
        return path

    if design.get("model"):
        design["model"] = changed(design["model"])
    design["bench"]["data"] = [changed(path) for path in design["bench"]["data"]]

    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()

"""Compare the pins of two abstract views of one block.

The ECO'd top must keep release 1.1's pins: each pin of the reference view is
in the other with the same direction, use and shapes on the same layers, the
other has no pin more, and the macro's size is the same. Power pins count too.
"""

import argparse
import re
import sys


class LefError(Exception):
    pass


def read_pins(path):
    macros = {}
    macro = None
    pin = None
    layer = None
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = {"size": None, "pins": {}}
            macros[words[1]] = macro
        elif macro is None:
            continue
        elif words[0] == "SIZE":
            macro["size"] = (words[1], words[3])
        elif words[0] == "PIN":
            pin = {"direction": None, "use": None, "shapes": []}
            macro["pins"][words[1]] = pin
            layer = None
        elif words[0] == "OBS":
            pin = None
        elif pin is not None and words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif pin is not None and words[0] == "USE":
            pin["use"] = words[1]
        elif pin is not None and words[0] == "LAYER":
            layer = words[1]
        elif pin is not None and words[0] in ("RECT", "POLYGON"):
            if layer is None:
                raise LefError(f"{path}:{number}: a shape with no layer")
            coordinates = tuple(f"{float(value):.4f}" for value in words[1:] if re.match(r"^-?[0-9.]+$", value))
            pin["shapes"].append((layer, words[0], coordinates))
    if not macros:
        raise LefError(f"{path}: no MACRO")
    return macros


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="the released view")
    parser.add_argument("other", help="the view to compare")
    parser.add_argument("--macro", help="macro to compare, if the files hold several")
    args = parser.parse_args()

    print(f"lef pins: {args.other} against {args.reference}", flush=True)
    try:
        reference = read_pins(args.reference)
        other = read_pins(args.other)
    except (OSError, LefError) as error:
        print(f"FAIL lef pins: cannot run, {error}")
        return 2
    names = [args.macro] if args.macro else sorted(reference)
    faults = []
    for name in names:
        if name not in reference or name not in other:
            faults.append(f"macro {name} is missing from one view")
            continue
        old, new = reference[name], other[name]
        if old["size"] != new["size"]:
            faults.append(f"{name} size {new['size']} against {old['size']}")
        for pin in sorted(set(old["pins"]) | set(new["pins"])):
            if pin not in new["pins"]:
                faults.append(f"{name} pin {pin} is gone")
            elif pin not in old["pins"]:
                faults.append(f"{name} pin {pin} is new")
            else:
                for key in ("direction", "use"):
                    if old["pins"][pin][key] != new["pins"][pin][key]:
                        faults.append(f"{name} pin {pin} {key} {new['pins'][pin][key]} against {old['pins'][pin][key]}")
                if sorted(old["pins"][pin]["shapes"]) != sorted(new["pins"][pin]["shapes"]):
                    faults.append(f"{name} pin {pin} shapes differ")
        shapes = sum(len(pin["shapes"]) for pin in old["pins"].values())
        print(f"lef pins: {name}, {len(old['pins'])} pins with {shapes} shapes in the reference", flush=True)
    if faults:
        print(f"FAIL lef pins: {len(faults)} differences, first {faults[0]}")
        for fault in faults[1:20]:
            print(f"  {fault}")
        return 1
    print("PASS lef pins: every pin, shape and the size are the same")
    return 0


if __name__ == "__main__":
    sys.exit(main())

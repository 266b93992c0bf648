#!/usr/bin/env python3
"""Simulation models for the kit's LVT and SLVT cells."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", action="append", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Wrap each RVT model under the other flavours' names, since the kit ships RVT models only
    lines = ["// written by scripts/cell_models.py from the kit's RVT cell models"]
    count = 0
    for path in args.model:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*", "", handle.read())
        for name, ports, body in re.findall(r"\bmodule\s+(\w+)_ASAP7_75t_R\s*(?:\(([^)]*)\))?\s*;(.*?)\bendmodule", text, re.S):
            names = [port.strip() for port in ports.split(",")] if ports else []
            declarations = re.findall(r"^\s*((?:input|output)\s[^;]*);", body, re.M)
            for flavour in ("L", "SL"):
                lines.append(f"module {name}_ASAP7_75t_{flavour} ({', '.join(names)});")
                lines.extend(f"  {declaration};" for declaration in declarations)
                if names:
                    connections = ", ".join(f".{port}({port})" for port in names)
                    lines.append(f"  {name}_ASAP7_75t_R u_cell ({connections});")
                lines.append("endmodule")
            count += 1
    if count == 0:
        print(f"FAIL cell models: no RVT module in {args.model}")
        return 2
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{count} cells wrapped as LVT and SLVT in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

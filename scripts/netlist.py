"""Structural Verilog reader for the final netlists."""

import re

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"^({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*)\)$", re.S)
CONNECTION = re.compile(rf"\.({IDENTIFIER})\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
DECLARATION = re.compile(r"^(input|output|inout|wire|supply0|supply1|tri)\b")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = []


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def declared_bits(statement):
    kind = statement.split()[0]
    match = re.match(rf"^\w+\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
    high, low, names = match.groups()
    width = abs(int(high) - int(low)) + 1 if high is not None else 1
    return kind, width, [name.strip() for name in names.split(",") if name.strip()]


def read(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = strip_comments(handle.read())
        for body in re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, re.S):
            statements = [part.strip() for part in body.split(";")]
            header = re.match(rf"^\s*({IDENTIFIER})", statements[0])
            if not header:
                raise NetlistError(f"{path}: unreadable module header {statements[0][:80]!r}")
            module = Module(header.group(1))
            for statement in statements[1:]:
                if not statement:
                    continue
                if DECLARATION.match(statement):
                    kind, width, names = declared_bits(statement)
                    if kind in ("input", "output", "inout"):
                        for name in names:
                            module.ports[name] = (kind, width)
                    continue
                if statement.startswith("assign "):
                    module.instances.append(("assign", None, statement[7:]))
                    continue
                match = INSTANCE.match(statement)
                if not match:
                    raise NetlistError(f"{path}: unparsed statement in {module.name}: {statement[:100]!r}")
                cell, name, pins = match.groups()
                connections = dict(CONNECTION.findall(pins))
                if pins.strip() and not connections:
                    raise NetlistError(f"{path}: instance {name} has no named connections")
                module.instances.append((cell, name, connections))
            modules[module.name] = module
    if not modules:
        raise NetlistError(f"no module in {', '.join(paths)}")
    return modules

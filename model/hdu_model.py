#!/usr/bin/env python3
"""Masbate-HDU reference model"""

import argparse
import pathlib
import random
import sys

# Call format
RESERVED_MASK = (1 << 24) - 1
HELPER_LIMIT = 1 << 14
MASK64 = (1 << 64) - 1

# Return values
RETVAL_EINVAL = -22 & MASK64
RETVAL_ENOSYS = -38 & MASK64
RETVAL_ETIMEDOUT = -110 & MASK64

# Expect codes in calls.memh
EXPECT_EINVAL = 0x10
EXPECT_ENOSYS = 0x11

# Register map
REGISTERS = {
    0x000: ("ID", "RO", 0x48445501),
    0x004: ("CONTROL", "RW", 0x00000000),
    0x008: ("TIMEOUT", "RW", 0x00001000),
    0x010: ("WEIGHT0", "RW", 0x00000000),
    0x014: ("WEIGHT1", "RW", 0x00000000),
    0x018: ("WEIGHT2", "RW", 0x00000000),
    0x01C: ("WEIGHT3", "RW", 0x00000000),
    0x020: ("COUNT_TIMEOUT", "RO", 0x00000000),
    0x024: ("COUNT_LATE", "RO", 0x00000000),
    0x028: ("COUNT_STRAY", "RO", 0x00000000),
    0x02C: ("HELD", "RO", 0x00000000),
}
for _index in range(16):
    REGISTERS[0x100 + 4 * _index] = (f"ROUTE{_index}", "RW", 0x00000000)


def register_reset(address):
    """Reset value and AXI4-Lite response of a read."""
    if address in REGISTERS:
        return REGISTERS[address][2], "OKAY"
    return 0, "SLVERR"


def encode_route(valid, port, helper_id):
    return (int(valid) << 31) | ((port & 3) << 16) | (helper_id & 0x3FFF)


def decode_route(value):
    return bool(value >> 31 & 1), value >> 16 & 3, value & 0x3FFF


def lookup(routes, helper_id):
    """Port for a helper ID, or None. The lowest valid entry wins, and port 3 is no route."""
    for value in routes:
        valid, port, entry_helper = decode_route(value)
        if valid and entry_helper == helper_id:
            return None if port == 3 else port
    return None


def split_beat0(beat0):
    thread_id = beat0 & 0xFF
    reserved = beat0 >> 8 & RESERVED_MASK
    helper_id = beat0 >> 32 & 0xFFFFFFFF
    arg0 = beat0 >> 64 & MASK64
    return thread_id, reserved, helper_id, arg0


def call_outcome(routes, beat0):
    """Accelerator port 0 to 2, EXPECT_EINVAL or EXPECT_ENOSYS."""
    _, reserved, helper_id, _ = split_beat0(beat0)
    if reserved != 0 or helper_id >= HELPER_LIMIT:
        return EXPECT_EINVAL
    port = lookup(routes, helper_id)
    if port is None:
        return EXPECT_ENOSYS
    return port


def writeback_value(outcome, result=None, timed_out=False):
    """retval of the writeback for a call with this outcome."""
    if timed_out:
        return RETVAL_ETIMEDOUT
    if outcome == EXPECT_EINVAL:
        return RETVAL_EINVAL
    if outcome == EXPECT_ENOSYS:
        return RETVAL_ENOSYS
    return result & MASK64


def writeback_word(thread_id, retval):
    return (thread_id & 0xFF) << 64 | (retval & MASK64)


def pack_beats(thread_id, helper_id, reserved, args):
    beat0 = args[0] << 64 | helper_id << 32 | reserved << 8 | thread_id
    beat1 = args[2] << 64 | args[1]
    beat2 = args[4] << 64 | args[3]
    return beat0, beat1, beat2


def request_word(tile, slot, generation, helper_id, args):
    """acc_req_data of one port for an issued call."""
    tag = tile << 7 | slot << 2 | generation
    packed_args = 0
    for index, value in enumerate(args):
        packed_args |= value << (64 * index)
    return tag << 334 | (helper_id & 0x3FFF) << 320 | packed_args


class CallTable:
    """Slots of one tile at transaction level, as matched by tag."""

    FREE, IN_FLIGHT, RESULT_HELD, TIMEOUT_PENDING, TIMEOUT_ANSWERED, HELD = range(6)

    def __init__(self, slots):
        self.state = [self.FREE] * slots
        self.generation = [0] * slots
        self.owner = [None] * slots
        self.result = [None] * slots
        self.counts = {"timeout": 0, "late": 0, "stray": 0}

    def allocate(self, owner):
        slot = self.state.index(self.FREE)
        self.generation[slot] = (self.generation[slot] + 1) % 4
        self.state[slot] = self.IN_FLIGHT
        self.owner[slot] = owner
        return slot, self.generation[slot]

    def respond(self, slot, generation, result):
        """Classify a response as on time, late or stray."""
        if generation == self.generation[slot]:
            if self.state[slot] == self.IN_FLIGHT:
                self.state[slot] = self.RESULT_HELD
                self.result[slot] = result
                return "on time"
            if self.state[slot] == self.TIMEOUT_PENDING:
                self.state[slot] = self.TIMEOUT_ANSWERED
                self.counts["late"] += 1
                return "late"
            if self.state[slot] == self.HELD:
                self.state[slot] = self.FREE
                self.counts["late"] += 1
                return "late"
        self.counts["stray"] += 1
        return "stray"

    def expire(self, slot):
        if self.state[slot] == self.IN_FLIGHT:
            self.state[slot] = self.TIMEOUT_PENDING

    def writeback(self, slot):
        """Move a finished call to the writeback register: (owner, retval)."""
        owner = self.owner[slot]
        if self.state[slot] == self.RESULT_HELD:
            self.state[slot] = self.FREE
            return owner, self.result[slot]
        if self.state[slot] in (self.TIMEOUT_PENDING, self.TIMEOUT_ANSWERED):
            answered = self.state[slot] == self.TIMEOUT_ANSWERED
            self.state[slot] = self.FREE if answered else self.HELD
            self.counts["timeout"] += 1
            return owner, RETVAL_ETIMEDOUT
        raise ValueError(f"slot {slot} has nothing to write back")

    def held(self):
        return sum(state == self.HELD for state in self.state)


# Vector generation

ROUTE_PLAN = [
    # (name, valid, port)
    ("a0", 1, 0),
    ("a1", 1, 1),
    ("a2", 1, 2),
    ("zero", 1, 0),
    ("top", 1, 1),
    ("b2", 1, 2),
    ("c2", 1, 2),
    ("none", 1, 3),
    ("a1", 1, 2),
    ("d", 0, 0),
    ("d", 1, 2),
    ("none", 1, 0),
    ("e", 0, 1),
    ("f", 1, 0),
    ("f", 1, 1),
    ("g", 1, 1),
]
ROUTED = ["a0", "a1", "a2", "zero", "top", "b2", "c2", "d", "f", "g"]
UNROUTED = ["none", "e"]


def make_routes(rng):
    helpers = {"zero": 0x0000, "top": 0x3FFF}
    used = set(helpers.values())
    for name, _, _ in ROUTE_PLAN:
        while name not in helpers:
            candidate = rng.randrange(1, HELPER_LIMIT - 1)
            if candidate not in used:
                helpers[name] = candidate
                used.add(candidate)
    routes = [encode_route(valid, port, helpers[name]) for name, valid, port in ROUTE_PLAN]
    return routes, helpers, used


def make_calls(rng, routes, helpers, used):
    # Choose the mix
    kinds = (["routed"] * 160 + ["unrouted"] * 24 + ["unlisted"] * 16
             + ["reserved"] * 24 + ["wide"] * 24 + ["both"] * 8)
    rng.shuffle(kinds)
    cores = list(range(32)) * 8
    rng.shuffle(cores)

    calls = []
    for kind, core in zip(kinds, cores):
        helper_id = helpers[rng.choice(ROUTED)]
        reserved = 0
        if kind == "unrouted":
            helper_id = helpers[rng.choice(UNROUTED)]
        elif kind == "unlisted":
            helper_id = rng.randrange(HELPER_LIMIT)
            while helper_id in used:
                helper_id = rng.randrange(HELPER_LIMIT)
        if kind in ("reserved", "both"):
            reserved = rng.randrange(1, 1 << 24)
        if kind in ("wide", "both"):
            # Keep the low 14 bits on a routed helper so that a truncated compare would route it.
            helper_id |= 1 << rng.randrange(14, 32)
        thread_id = rng.randrange(256)
        args = [rng.getrandbits(64) for _ in range(5)]
        beats = pack_beats(thread_id, helper_id, reserved, args)
        expect = call_outcome(routes, beats[0])
        if kind == "routed" and expect > 2:
            raise RuntimeError(f"routed helper {helper_id:#x} gave {expect:#x}")
        if kind in ("unrouted", "unlisted") and expect != EXPECT_ENOSYS:
            raise RuntimeError(f"unrouted helper {helper_id:#x} gave {expect:#x}")
        if kind in ("reserved", "wide", "both") and expect != EXPECT_EINVAL:
            raise RuntimeError(f"malformed call gave {expect:#x}")
        calls.append((core, beats, expect))
    return calls


def call_line(core, beats, expect):
    word = core
    for beat in beats:
        word = word << 128 | beat
    word = word << 8 | expect
    return f"{word:0100x}"


def parse_call_line(line):
    word = int(line, 16)
    expect = word & 0xFF
    beat2 = word >> 8 & ((1 << 128) - 1)
    beat1 = word >> 136 & ((1 << 128) - 1)
    beat0 = word >> 264 & ((1 << 128) - 1)
    core = word >> 392 & 0xFF
    return core, (beat0, beat1, beat2), expect


HEADER = "// generated by model/hdu_model.py"


def write_vectors(directory, seed):
    rng = random.Random(seed)
    routes, helpers, used = make_routes(rng)
    calls = make_calls(rng, routes, helpers, used)
    directory = pathlib.Path(directory)
    directory.mkdir(parents=True, exist_ok=True)

    # Write both files
    header = f"{HEADER} --vectors --seed {seed}"
    with open(directory / "routes.memh", "w") as handle:
        handle.write(header + "\n")
        for value in routes:
            handle.write(f"{value:08x}\n")
    with open(directory / "calls.memh", "w") as handle:
        handle.write(header + "\n")
        for core, beats, expect in calls:
            handle.write(call_line(core, beats, expect) + "\n")

    counts = {}
    for _, _, expect in calls:
        counts[expect] = counts.get(expect, 0) + 1
    summary = ", ".join(f"{name} {counts.get(code, 0)}" for name, code in
                        (("port 0", 0), ("port 1", 1), ("port 2", 2),
                         ("EINVAL", EXPECT_EINVAL), ("ENOSYS", EXPECT_ENOSYS)))
    print(f"vectors: wrote {directory}/routes.memh and {directory}/calls.memh ({summary})")


def read_memh(path):
    lines = pathlib.Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith(HEADER):
        raise ValueError(f"{path}: first line is not '{HEADER}'")
    return [line.strip() for line in lines[1:] if line.strip()]


def check_vectors(directory):
    """Check the vector files against the model. Returns a list of errors."""
    directory = pathlib.Path(directory)
    errors = []
    try:
        route_lines = read_memh(directory / "routes.memh")
        call_lines = read_memh(directory / "calls.memh")
    except (OSError, ValueError) as error:
        return [str(error)]

    # Check shapes
    if len(route_lines) != 16 or any(len(line) != 8 for line in route_lines):
        errors.append("routes.memh must hold 16 lines of 8 hex digits")
    if len(call_lines) != 256 or any(len(line) != 100 for line in call_lines):
        errors.append("calls.memh must hold 256 lines of 100 hex digits")
    if errors:
        return errors
    routes = [int(line, 16) for line in route_lines]

    # Recompute every outcome
    seen = {code: 0 for code in (0, 1, 2, EXPECT_EINVAL, EXPECT_ENOSYS)}
    cores = set()
    for number, line in enumerate(call_lines, start=2):
        core, beats, expect = parse_call_line(line)
        outcome = call_outcome(routes, beats[0])
        if core > 31:
            errors.append(f"calls.memh line {number}: core {core} out of range")
        if expect != outcome:
            errors.append(f"calls.memh line {number}: expect {expect:#x}, model gives {outcome:#x}")
        seen[outcome] = seen.get(outcome, 0) + 1
        cores.add(core)

    # Check coverage
    for code, count in seen.items():
        if count == 0:
            errors.append(f"calls.memh has no call with outcome {code:#x}")
    if len(cores) != 32:
        errors.append(f"calls.memh uses {len(cores)} of the 32 cores")
    return errors


def self_test(directory):
    failures = 0

    def check(name, condition):
        nonlocal failures
        print(f"{'pass' if condition else 'FAIL'}: {name}")
        failures += 0 if condition else 1

    # Routing lookup
    routes = [0] * 16
    routes[2] = encode_route(1, 1, 0x123)
    routes[5] = encode_route(1, 2, 0x123)
    routes[6] = encode_route(0, 0, 0x200)
    routes[7] = encode_route(1, 3, 0x300)
    routes[8] = encode_route(1, 0, 0x300)
    routes[9] = encode_route(1, 0, 0x000)
    check("lowest valid entry wins", lookup(routes, 0x123) == 1)
    check("invalid entry is ignored", lookup(routes, 0x200) is None)
    check("port 3 is no route even with a later entry", lookup(routes, 0x300) is None)
    check("helper 0 routes when listed", lookup(routes, 0x000) == 0)
    check("reset table routes nothing", lookup([0] * 16, 0) is None)

    # Call outcomes
    args = [1, 2, 3, 4, 5]
    beat0 = pack_beats(7, 0x123, 0, args)[0]
    check("routed call goes to its port", call_outcome(routes, beat0) == 1)
    beat0 = pack_beats(7, 0x123, 1, args)[0]
    check("reserved field makes EINVAL", call_outcome(routes, beat0) == EXPECT_EINVAL)
    beat0 = pack_beats(7, 0x4123, 0, args)[0]
    check("helper 2^14 or more makes EINVAL", call_outcome(routes, beat0) == EXPECT_EINVAL)
    beat0 = pack_beats(7, 0x3FFE, 0, args)[0]
    check("unlisted helper makes ENOSYS", call_outcome(routes, beat0) == EXPECT_ENOSYS)

    # Writeback values
    check("EINVAL retval", writeback_value(EXPECT_EINVAL) == 0xFFFFFFFFFFFFFFEA)
    check("ENOSYS retval", writeback_value(EXPECT_ENOSYS) == 0xFFFFFFFFFFFFFFDA)
    check("ETIMEDOUT retval", writeback_value(0, timed_out=True) == 0xFFFFFFFFFFFFFF92)
    check("result retval", writeback_value(2, result=0x1234) == 0x1234)
    check("writeback word", writeback_word(0xAB, 1) == (0xAB << 64) | 1)

    # Register map
    check("ID reset", register_reset(0x000) == (0x48445501, "OKAY"))
    check("TIMEOUT reset", register_reset(0x008) == (0x1000, "OKAY"))
    check("unmapped address", register_reset(0x030) == (0, "SLVERR"))
    check("ROUTE15 mapped", REGISTERS[0x13C][0] == "ROUTE15")

    # Tag matching
    table = CallTable(2)
    slot, generation = table.allocate("first")
    table.expire(slot)
    check("timeout writes back ETIMEDOUT", table.writeback(slot) == ("first", RETVAL_ETIMEDOUT))
    check("timed-out slot is held", table.held() == 1)
    check("held slot is not reused", table.allocate("second")[0] != slot)
    check("late response frees the slot", table.respond(slot, generation, 5) == "late")
    check("old generation is stray", table.respond(slot, (generation + 3) % 4, 5) == "stray")
    slot, generation = table.allocate("third")
    check("on-time response", table.respond(slot, generation, 9) == "on time")
    check("result writes back", table.writeback(slot) == ("third", 9))
    check("request tag field", request_word(5, 3, 2, 0x123, [0] * 5) >> 334 == 0b101_00011_10)

    # Generated vectors
    errors = check_vectors(directory)
    for error in errors:
        print(f"  {error}")
    check(f"vectors in {directory} match the model", not errors)

    print(f"self-test: {failures} failed")
    return failures


def main():
    parser = argparse.ArgumentParser(prog="python3 -m model.hdu_model")
    parser.add_argument("--vectors", metavar="DIR", help="write routes.memh and calls.memh")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--check", metavar="DIR", default="tests/cases",
                        help="vector folder that the self-test reads")
    options = parser.parse_args()

    if options.vectors:
        write_vectors(options.vectors, options.seed)
        return 0
    if options.self_test:
        return 1 if self_test(options.check) else 0
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Masbate-HDU dispatch throughput"""

import argparse
import random
import sys

TILES = 8
CORES_PER_TILE = 4
PORTS = 3
FIFO_DEPTH = 5
CREDIT_LOOP = 5
HOLD_EXTRA = 5
GOAL_PER_KCYCLE = 2850


class Core:
    def __init__(self):
        self.beat = 0
        self.calls = []
        self.ready_cycle = 0
        self.slots = 0


class Tile:
    def __init__(self, calls_in_flight):
        self.cores = [Core() for _ in range(CORES_PER_TILE)]
        self.free = calls_in_flight
        self.cap = calls_in_flight - 3
        self.releases = {}
        self.grant = None
        self.pointer = 0
        self.request = [False] * PORTS


def simulate(calls_in_flight, cycles, warmup, seed, assembled=1, latency_low=1, latency_high=59):
    """Calls accepted by the accelerator ports per 1,000 cycles after warm-up."""
    rng = random.Random(seed)
    tiles = [Tile(calls_in_flight) for _ in range(TILES)]
    pointers = [0] * PORTS
    skipped = [None] * PORTS
    credits = [FIFO_DEPTH] * PORTS
    credit_returns = {}
    counted = 0

    for cycle in range(cycles):
        # Return credits and slots
        for port in credit_returns.pop(cycle, ()):
            credits[port] += 1
        for tile in tiles:
            for core_index in tile.releases.pop(cycle, ()):
                tile.free += 1
                tile.cores[core_index].slots -= 1

        for tile in tiles:
            # Issue on last cycle's grant
            issued_core = None
            if tile.grant is not None:
                issued_call = None
                for step in range(CORES_PER_TILE):
                    index = (tile.pointer + step) % CORES_PER_TILE
                    for call in tile.cores[index].calls:
                        if call[0] == tile.grant and call[1] <= cycle - 1:
                            issued_core, issued_call = index, call
                            break
                    if issued_call is not None:
                        break
                if issued_call is None or tile.free == 0:
                    raise RuntimeError(f"grant without a call or slot at cycle {cycle}")
                core = tile.cores[issued_core]
                hold = rng.randint(latency_low, latency_high) + HOLD_EXTRA
                tile.releases.setdefault(cycle + hold + 1, []).append(issued_core)
                tile.free -= 1
                core.slots += 1
                # Raise core_req_ready again in the next cycle, since it is registered
                if len(core.calls) == assembled:
                    core.ready_cycle = cycle + 1
                core.calls.remove(issued_call)
                tile.pointer = (issued_core + 1) % CORES_PER_TILE
                tile.grant = None
                if cycle >= warmup:
                    counted += 1

            # Assemble calls
            for core in tile.cores:
                if len(core.calls) < assembled and core.ready_cycle <= cycle:
                    core.beat += 1
                    if core.beat == 3:
                        core.beat = 0
                        core.calls.append((rng.randrange(PORTS), cycle + 1))

            # Build the request vector without the call just issued
            tile.request = [False] * PORTS
            if tile.free > 0:
                for core in tile.cores:
                    if core.slots < tile.cap:
                        for port, ready_cycle in core.calls:
                            if ready_cycle <= cycle:
                                tile.request[port] = True

        # Allocate ports, the oldest skipped port first, then in rotating order
        granted = [False] * TILES
        rotation = [(cycle + step) % PORTS for step in range(PORTS)]
        order = sorted(rotation, key=lambda port: (skipped[port] is None, skipped[port] or 0))
        for port in order:
            if credits[port] == 0:
                continue
            first = None
            for step in range(TILES):
                index = (pointers[port] + step) % TILES
                if not tiles[index].request[port]:
                    continue
                if first is None:
                    first = index
                if not granted[index]:
                    granted[index] = True
                    tiles[index].grant = port
                    credits[port] -= 1
                    credit_returns.setdefault(cycle + CREDIT_LOOP, []).append(port)
                    if index == first:
                        pointers[port] = (index + 1) % TILES
                        skipped[port] = None
                    elif skipped[port] is None:
                        skipped[port] = cycle
                    break
            if first is None:
                skipped[port] = None

    return counted * 1000 / (cycles - warmup)


def main():
    parser = argparse.ArgumentParser(prog="python3 model/throughput.py")
    parser.add_argument("--cycles", type=int, default=40000)
    parser.add_argument("--warmup", type=int, default=2000)
    parser.add_argument("--seeds", type=int, default=3)
    parser.add_argument("--low", type=int, default=8)
    parser.add_argument("--high", type=int, default=20)
    parser.add_argument("--assembled", type=int, default=1, choices=(1, 2),
                        help="assembled-call registers per core port")
    options = parser.parse_args()

    print("CALLS_IN_FLIGHT  calls per 1,000 cycles  goal")
    for calls_in_flight in range(options.low, options.high + 1):
        figures = [simulate(calls_in_flight, options.cycles, options.warmup, seed, options.assembled)
                   for seed in range(1, options.seeds + 1)]
        mean = sum(figures) / len(figures)
        verdict = "met" if mean >= GOAL_PER_KCYCLE else "short"
        print(f"{calls_in_flight:15d}  {mean:22.0f}  {verdict}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())

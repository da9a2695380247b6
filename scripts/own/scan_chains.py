#!/usr/bin/env python3
import collections
import re
import sys

import netlist

# Hold repair strings up to about a dozen buffers between the top's scan_in ports and their first flops
# (ten on chain 0 of top run 15), so a step may pass many buffers
MAX_HOPS = 64
# First stage of a det_sync synchronizer, by its register name in a flat netlist
SYNC_FIRST_STAGE = re.compile(r"(^|\.)meta(\[\d+\])?(\$|$)")


def fail(message):
    print(f"CHECK scan FAIL {message}")
    sys.exit(1)


def kind(master):
    base = master.split("_ASAP7")[0]
    if base.startswith(("SDFH", "SDFL")):
        return "scan_flop"
    if base.startswith(("BUF", "HB")):
        return "buffer"
    if base.startswith("INV"):
        return "inverter"
    if base.startswith(("AND2", "OR2")):
        return "gate"
    return "other"


class Level:
    def __init__(self, modules, name, blocks):
        if name not in modules:
            fail(f"no module {name} in the netlists")
        self.module = modules[name]
        self.blocks = blocks
        self.nets = netlist.Nets(self.module)
        self.loads = collections.defaultdict(list)
        for index, (master, _, pins) in enumerate(self.module.instances):
            for pin, bits in pins.items():
                for position, bit in enumerate(bits):
                    self.loads[self.nets.find(bit)].append((index, pin, len(bits) - 1 - position))
        self.outputs = {}
        for port, direction in self.module.directions.items():
            if direction == "output":
                for bit in self.module.bits(port):
                    self.outputs.setdefault(self.nets.find(bit), []).append(bit)

    def pin_bit(self, index, pin, position=0):
        bits = self.module.instances[index][2].get(pin)
        if not bits:
            return None
        return self.nets.find(bits[len(bits) - 1 - position])

    def successors(self, start):
        """Chain steps from a net through buffers and inverters, else also through clamp gates."""
        found = self.search(start, ("buffer", "inverter"))
        return found if found else self.search(start, ("buffer", "inverter", "gate"))

    def search(self, start, passable):
        """Chain steps reachable from a net: (step, parity on the way)."""
        found = []
        frontier = [(start, 0, 0)]
        seen = {start}
        while frontier:
            net, parity, hops = frontier.pop()
            for bit in self.outputs.get(net, []):
                if bit.startswith("scan_out["):
                    found.append((("port", bit), parity))
            for index, pin, position in self.loads.get(net, []):
                master, name, _ = self.module.instances[index]
                step = kind(master)
                if step == "scan_flop" and pin == "SI":
                    found.append((("flop", index), parity))
                elif master in self.blocks and pin == "scan_in":
                    found.append((("block", index, position), parity))
                elif step in passable and hops < MAX_HOPS and pin in ("A", "B"):
                    after = self.pin_bit(index, "Y")
                    if after is not None and after not in seen:
                        seen.add(after)
                        frontier.append((after, parity ^ (step == "inverter"), hops + 1))
        return found

    def chains(self):
        width = len(self.module.bits("scan_in")) if "scan_in" in self.module.directions else 0
        if width == 0 or "scan_out" not in self.module.directions:
            fail(f"{self.module.name} has no scan_in and scan_out ports")
        result = []
        used = set()
        for chain in range(width):
            net = self.nets.find(f"scan_in[{chain}]")
            length = 0
            parity = 0
            first = last = None
            gates = 0
            while True:
                steps = self.successors(net)
                if len(steps) != 1:
                    names = [self.describe(step) for step, _ in steps[:4]]
                    fail(f"{self.module.name} chain {chain} after {length} flops ({last}): "
                         f"{len(steps)} next elements {names}")
                step, hop_parity = steps[0]
                parity ^= hop_parity
                if step[0] == "port":
                    if step[1] != f"scan_out[{chain}]":
                        fail(f"{self.module.name} chain {chain} ends at {step[1]}")
                    break
                if step[0] == "flop":
                    index = step[1]
                    if index in used:
                        fail(f"{self.module.name} chain {chain} loops at {self.module.instances[index][1]}")
                    used.add(index)
                    master, name, pins = self.module.instances[index]
                    output = "QN" if "QN" in pins else "Q"
                    parity ^= output == "QN"
                    length += 1
                    first = first or name
                    last = name
                    net = self.pin_bit(index, output)
                else:
                    index, position = step[1], step[2]
                    master, name, _ = self.module.instances[index]
                    block_length, block_parity = self.blocks[master][position]
                    length += block_length
                    parity ^= block_parity
                    first = first or f"{name}/scan_in[{position}]"
                    last = f"{name}/scan_out[{position}]"
                    net = self.pin_bit(index, "scan_out", position)
                if net is None:
                    fail(f"{self.module.name} chain {chain} stops at {last}")
            if last and SYNC_FIRST_STAGE.search(last):
                fail(f"{self.module.name} chain {chain} ends on a synchronizer's first stage ({last})")
            result.append((length, parity, first, last))
        self.check_cover(used)
        return result

    def check_cover(self, used):
        flops = [index for index, (master, _, _) in enumerate(self.module.instances) if kind(master) == "scan_flop"]
        missing = [self.module.instances[index][1] for index in flops if index not in used]
        if missing:
            fail(f"{self.module.name}: {len(missing)} scan flops on no chain, first {missing[0]}")
        enabled = set()
        frontier = [self.nets.find("scan_en")]
        while frontier:
            net = frontier.pop()
            if net in enabled:
                continue
            enabled.add(net)
            for index, pin, _ in self.loads.get(net, []):
                if kind(self.module.instances[index][0]) == "buffer":
                    after = self.pin_bit(index, "Y")
                    if after is not None:
                        frontier.append(after)
        stray = [self.module.instances[index][1] for index in flops if self.pin_bit(index, "SE") not in enabled]
        if stray:
            fail(f"{self.module.name}: {len(stray)} scan flops with SE not on scan_en, first {stray[0]}")

    def describe(self, step):
        if step[0] == "port":
            return step[1]
        return self.module.instances[step[1]][1]


def main():
    if len(sys.argv) < 4:
        fail("usage: scan_chains.py TOP OUTPUT.svh NETLIST.v [BLOCK_NETLIST.v ...]")
    top, output, paths = sys.argv[1], sys.argv[2], sys.argv[3:]
    try:
        modules = netlist.read(paths)
    except (OSError, netlist.NetlistError) as error:
        fail(f"netlist not read: {error}")

    # Hardened blocks first, then the level
    blocks = {}
    instantiated = {master for module in modules.values() for master, _, _ in module.instances}
    for name in ("det_lane",):
        if name in instantiated and name != top:
            if name not in modules:
                fail(f"{top} holds {name}, whose netlist was not given")
            blocks[name] = [(length, parity) for length, parity, _, _ in Level(modules, name, {}).chains()]
    chains = Level(modules, top, blocks).chains()

    with open(output, "w") as handle:
        handle.write("// Generated by scripts/own/scan_chains.py from the level's netlist.\n")
        handle.write(f"localparam int CHAINS = {len(chains)};\n")
        lengths = ", ".join(f"32'd{length}" for length, _, _, _ in reversed(chains))
        parities = "".join(str(parity) for _, parity, _, _ in reversed(chains))
        handle.write(f"localparam logic [32*CHAINS-1:0] LENGTHS = {{{lengths}}};\n")
        handle.write(f"localparam int MAX_LENGTH = {max(length for length, _, _, _ in chains)};\n")
        handle.write(f"localparam logic [CHAINS-1:0] INVERTED = {len(chains)}'b{parities};\n")
    for chain, (length, parity, first, last) in enumerate(chains):
        print(f"chain {chain} length {length} {'inverting' if parity else 'non-inverting'} {first} .. {last}")


if __name__ == "__main__":
    main()

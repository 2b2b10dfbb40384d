#!/usr/bin/env python3
"""Give the patched netlist's unnamed registers the names that they have in revision A's netlist.

Usage: respin_names.py REVISION_A_NETLIST PATCHED_NETLIST OUTPUT

Yosys names a few registers that it creates itself by number (_123365_), and the numbers move when a patch
adds logic. The respin's equivalence check pairs registers by name, so each such register of the patched
netlist takes the name of the revision A register with the same cell, the same named registers, ports and
macros in its fan-in and the same in its fan-out. Any register without exactly one partner fails the run.
Only names change, so a wrong pairing can only make the equivalence check fail.
"""
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "L", "H", "rd_out", "rdata_out"}
NUMBERED = re.compile(r"^_\d+_$")
INSTANCE = re.compile(r"^(\s+)(\w+)\s+(\\\S+ |\S+)\s*\((.*?)\n\s*\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
DEPTH = 12


def is_register(master):
    return master.startswith(("DFF", "SDF", "ASYNC"))


class Netlist:
    def __init__(self, path):
        self.text = open(path).read()
        self.cells = {}
        self.drivers = {}
        self.loads = {}
        for match in INSTANCE.finditer(self.text):
            master, name, body = match.group(2), match.group(3).strip(), match.group(4)
            if master in ("module", "input", "output", "wire", "inout"):
                continue
            pins = {pin: net.strip() for pin, net in PIN.findall(body)}
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.drivers[net] = name
                else:
                    self.loads.setdefault(net, []).append(name)
        if not self.cells:
            sys.exit(f"respin_names: no cells read from {path}")

    def named(self, name):
        return not NUMBERED.match(name)

    def fan_in(self, net, depth, seen):
        driver = self.drivers.get(net)
        if driver is None:
            return {("net", net if self.named(net) else "?")}
        master, pins = self.cells[driver]
        if is_register(master) or master.startswith("fake"):
            return {("cell", driver if self.named(driver) else "?")}
        if depth == 0 or driver in seen:
            return {("deep", "?")}
        seen.add(driver)
        found = set()
        for pin, source in pins.items():
            if pin not in OUTPUT_PINS:
                found |= self.fan_in(source, depth - 1, seen)
        return found

    def fan_out(self, net):
        found, stack, seen = set(), [(net, 0)], set()
        while stack:
            net, depth = stack.pop()
            for load in self.loads.get(net, []):
                master, pins = self.cells[load]
                if is_register(master) or master.startswith("fake"):
                    found.add(load if self.named(load) else "?")
                elif depth < DEPTH and load not in seen:
                    seen.add(load)
                    stack.extend((out, depth + 1) for pin, out in pins.items() if pin in OUTPUT_PINS)
        return found

    def signature(self, name):
        master, pins = self.cells[name]
        output = pins.get("QN") or pins.get("Q")
        return (master, tuple(sorted(self.fan_in(pins["D"], DEPTH, set()))),
                tuple(sorted(self.fan_out(output))) if output else ())

    def numbered_registers(self):
        return [name for name, (master, pins) in self.cells.items()
                if is_register(master) and not self.named(name) and "D" in pins]


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    reference, patched = Netlist(sys.argv[1]), Netlist(sys.argv[2])
    wanted = {}
    for name in reference.numbered_registers():
        wanted.setdefault(reference.signature(name), []).append(name)
    renames, failed = {}, []
    for name in patched.numbered_registers():
        partners = wanted.get(patched.signature(name), [])
        if len(partners) != 1:
            failed.append(f"{name} ({len(partners)} partners)")
        else:
            renames[name] = partners[0]
    taken = [target for target in renames.values() if list(renames.values()).count(target) > 1]
    if failed or taken:
        for entry in failed + [f"{target} taken twice" for target in sorted(set(taken))]:
            print(f"respin_names: FAIL {entry}")
        sys.exit(1)

    # A cell of the patched netlist that already holds a wanted name gives it up.
    moved = {}
    for target in renames.values():
        if target in patched.cells and target not in renames:
            moved[target] = f"_respin{target}"
    mapping = {**moved, **renames}

    def rename(match):
        name = match.group(3).strip()
        if name not in mapping:
            return match.group(0)
        return match.group(0).replace(f"{match.group(2)} {name}", f"{match.group(2)} {mapping[name]}", 1)

    text = INSTANCE.sub(rename, patched.text)
    open(sys.argv[3], "w").write(text)
    for old, new in sorted(renames.items()):
        print(f"respin_names: {old} -> {new}")
    print(f"respin_names: {len(renames)} registers renamed, {len(moved)} other cells moved aside, "
          f"{len(reference.numbered_registers())} numbered registers in revision A")


if __name__ == "__main__":
    main()

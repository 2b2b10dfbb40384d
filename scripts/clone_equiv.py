#!/usr/bin/env python3
"""Prove registers that the sign-off equivalence left unproved, where synthesis chose other clones.

Usage: clone_equiv.py --synth NETLIST --final NETLIST --points POINTS --liberty LIB... --work DIR

For each register that POINTS lists as differing, the next-state cone is taken from both netlists down to
registers, ports and macros. A register read in one cone and not the other must be a clone of the one that
stands in its place: a flop of the synthesised netlist with the same cell, D net and clock net, and no reset,
which holds the same value from the first clock edge on. With each clone taken as its class, both cones must
read the same registers, and Yosys must prove them equal.
"""
import argparse
import pathlib
import re
import subprocess
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "L", "H", "rd_out", "rdata_out"}
INSTANCE = re.compile(r"^\s+(\w+)\s+(\\\S+ |\S+)\s*\((.*?)\);\s*$", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
MODULE = re.compile(r"^module\s+\w+\s*\((.*?)\);", re.S | re.M)
PLAIN_FLOP_PINS = {"CLK", "D", "Q", "QN"}


def register_like(master):
    return master.startswith(("DFF", "SDF", "ASYNC", "DLL", "DHL", "ICG")) or master.startswith("fake")


def nets_of(connection):
    connection = connection.strip()
    if connection.startswith("{"):
        return [net.strip() for net in re.findall(r"\\\S+ |[^,{}\s]+", connection[1:-1])]
    return [connection] if connection else []


class Netlist:
    def __init__(self, path):
        text = pathlib.Path(path).read_text()
        header = MODULE.search(text)
        if not header:
            sys.exit(f"clone_equiv: no module in {path}")
        self.ports = {name.strip() for name in header.group(1).split(",")}
        self.cells, self.drivers = {}, {}
        for match in INSTANCE.finditer(text):
            master, name, body = match.group(1), match.group(2).strip(), match.group(3)
            if master in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            pins = {pin: nets_of(connection) for pin, connection in PIN.findall(body)}
            self.cells[name] = (master, pins)
            for pin, nets in pins.items():
                if pin in OUTPUT_PINS:
                    for bit, net in enumerate(reversed(nets)):
                        self.drivers[net] = (name, pin, bit if len(nets) > 1 else None)
        if not self.cells:
            sys.exit(f"clone_equiv: no cells read from {path}")

    def cone(self, register):
        """Cells of the register's D cone, and its leaves as {net: leaf name}."""
        if register not in self.cells:
            raise LookupError(f"no register {register}")
        master, pins = self.cells[register]
        root = pins["D"][0]
        cells, leaves, stack = [], {}, [root]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net.split("[")[0] in self.ports:
                leaves[net] = f"port {net}"
                continue
            if net not in self.drivers:
                raise LookupError(f"net {net} has no driver")
            name, pin, bit = self.drivers[net]
            master, cell_pins = self.cells[name]
            if register_like(master):
                leaves[net] = f"{name}/{pin}" + (f"[{bit}]" if bit is not None else "")
                continue
            cells.append(name)
            for input_pin, nets in cell_pins.items():
                if input_pin not in OUTPUT_PINS:
                    stack.extend(nets)
        return root, cells, leaves

    def clone_classes(self):
        classes = {}
        for name, (master, pins) in self.cells.items():
            if master.startswith(("DFF", "SDF")) and set(pins) <= PLAIN_FLOP_PINS:
                key = (master, pins["D"][0], pins["CLK"][0])
                classes.setdefault(key, []).append(name)
        return {member: min(members) for members in classes.values() for member in members}


def verilog(netlist, name, root, cells, leaves, inputs):
    wires = {}

    def wire(net):
        if net in leaves:
            return inputs[class_leaf(leaves[net])]
        return wires.setdefault(net, f"w{len(wires)}")

    lines = []
    for cell in cells:
        master, pins = netlist.cells[cell]
        connections = []
        for pin, nets in pins.items():
            if len(nets) != 1:
                raise LookupError(f"{cell}/{pin} has {len(nets)} nets")
            connections.append(f".{pin}({wire(nets[0])})")
        lines.append(f"  {master} c{len(lines)} ({', '.join(connections)});")
    ports = sorted(set(inputs.values()))
    text = [f"module {name} ({', '.join(ports + ['next_state'])});"]
    text += [f"  input {port};" for port in ports]
    text += ["  output next_state;"] + [f"  wire {wire_name};" for wire_name in sorted(set(wires.values()))]
    text += lines + [f"  assign next_state = {wire(root)};", "endmodule", ""]
    return "\n".join(text)


classes = {}


def class_leaf(leaf):
    name, _, pin = leaf.partition("/")
    return f"{classes.get(name, name)}/{pin}" if pin else leaf


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--points", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()
    work = pathlib.Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    registers = []
    for line in pathlib.Path(arguments.points).read_text().splitlines():
        if line.startswith("differs registers "):
            registers.append(line.split(" ", 2)[2].strip())
        elif line.startswith("differs "):
            print(f"FAIL points: {line} is not a register")
            print("CHECK CLONE EQUIV FAIL")
            return 1
    print(f"clone_equiv: {len(registers)} registers to prove from {arguments.points}")

    synth, final = Netlist(arguments.synth), Netlist(arguments.final)
    classes.update(synth.clone_classes())
    results = []
    for register in registers:
        key = next((name for name in (register, "\\" + register) if name in final.cells and name in synth.cells), None)
        if key is None:
            results.append(f"FAIL {register}: not a register of both netlists")
            continue
        try:
            synth_root, synth_cells, synth_leaves = synth.cone(key)
            final_root, final_cells, final_leaves = final.cone(key)
        except LookupError as error:
            results.append(f"FAIL {register}: {error}")
            continue
        synth_set = {class_leaf(leaf) for leaf in synth_leaves.values()}
        final_set = {class_leaf(leaf) for leaf in final_leaves.values()}
        swapped = sorted(set(synth_leaves.values()) ^ set(final_leaves.values()))
        if synth_set != final_set:
            results.append(f"FAIL {register}: the cones read other registers "
                           f"({', '.join(sorted(synth_set ^ final_set)[:4])})")
            continue
        inputs = {leaf: f"i{index}" for index, leaf in enumerate(sorted(synth_set))}
        stem = re.sub(r"\W+", "_", register)
        (work / f"{stem}.v").write_text(
            verilog(synth, "gold", synth_root, synth_cells, synth_leaves, inputs)
            + verilog(final, "gate", final_root, final_cells, final_leaves, inputs))
        script = [f"read_liberty -ignore_miss_func {path}" for path in arguments.liberty]
        script += [f"read_verilog {work / (stem + '.v')}", "hierarchy -check", "flatten", "opt_clean",
                   "miter -equiv -make_assert -flatten gold gate miter", "hierarchy -top miter",
                   "sat -verify -prove-asserts -show-inputs miter"]
        (work / f"{stem}.ys").write_text("\n".join(script) + "\n")
        with open(work / f"{stem}.log", "w") as log:
            status = subprocess.run(["yosys", "-s", str(work / f"{stem}.ys")], stdout=log,
                                    stderr=subprocess.STDOUT).returncode
        log_text = (work / f"{stem}.log").read_text()
        if status == 0 and "SAT proof finished - no model found: SUCCESS" in log_text:
            results.append(f"PASS {register}: equal, {len(synth_cells)} and {len(final_cells)} cells, "
                           f"{len(synth_set)} leaves, clones taken for {', '.join(swapped) or 'none'}")
        else:
            results.append(f"FAIL {register}: not proved ({work / (stem + '.log')})")

    for line in results:
        print(line)
    failed = [line for line in results if line.startswith("FAIL")] or ([] if registers else ["no register"])
    print(f"CHECK CLONE EQUIV {'FAIL' if failed else 'PASS'} ({len(results) - len(failed)} of {len(results)} registers)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

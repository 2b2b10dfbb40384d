#!/usr/bin/env python3
# Usage: scan_mutate.py CHAINS_JSON NETLIST CASE OUT
# Writes a copy of the netlist with the scan inputs changed as the case file says, one change a line:
#   swap CHAIN POSITION CHAIN POSITION   exchange the SI nets of two flops
#   cut CHAIN POSITION                   leave the SI pin of one flop unconnected
# Positions count from 0 at the flop next to scan_in.
import json
import re
import sys

chains_file, netlist_file, case_file, out_file = sys.argv[1:5]
chains = json.load(open(chains_file))["chains"]
text = open(netlist_file).read()


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


# The span of one instance's pin list and its SI connection.
def si_pin(chain, position):
    name = verilog_name(chains[chain]["flops"][position])
    start = text.find(f" {name} (")
    if start < 0:
        sys.exit(f"{case_file}: flop {position} of chain {chain} ({name.strip()}) not in the netlist")
    end = text.index(";", start)
    pin = re.compile(r"\.SI\((\\\S+ |[^)]*)\)").search(text, start, end)
    if pin is None:
        sys.exit(f"{case_file}: no SI pin on {name.strip()}")
    return pin


changes = []
for line in open(case_file):
    words = line.split("#", 1)[0].split()
    if not words:
        continue
    if words[0] == "swap" and len(words) == 5:
        first = si_pin(int(words[1]), int(words[2]))
        second = si_pin(int(words[3]), int(words[4]))
        changes += [(first.span(), f".SI({second.group(1)})"), (second.span(), f".SI({first.group(1)})")]
    elif words[0] == "cut" and len(words) == 3:
        changes.append((si_pin(int(words[1]), int(words[2])).span(), ".SI()"))
    else:
        sys.exit(f"{case_file}: unparsed line: {line.strip()}")
if not changes:
    sys.exit(f"{case_file}: no change")

for (start, end), replacement in sorted(changes, reverse=True):
    text = text[:start] + replacement + text[end:]
open(out_file, "w").write(text)
print(f"{len(changes)} SI connections changed")

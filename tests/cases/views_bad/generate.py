import os
import re
import sys

import klayout.db as kdb

source, target = (os.path.abspath(path) for path in sys.argv[1:3])
design = "norris_dpda"
os.makedirs(target, exist_ok=True)


def fail(message):
    sys.exit(f"views_bad: {message}")


def change(name, edit):
    path = os.path.join(source, name)
    if not os.path.isfile(path):
        fail(f"missing {path}")
    text = open(path).read()
    changed = edit(text)
    if changed == text:
        fail(f"no change made to {name}")
    with open(os.path.join(target, name), "w") as handle:
        handle.write(changed)


# UNCHANGED VIEWS
changed = {f"{design}_FF.lib", f"{design}.lef", f"{design}_pg.v", "shift.sdc", f"{design}_TT.spef", f"{design}.gds"}
for name in sorted(os.listdir(source)):
    if name not in changed:
        os.symlink(os.path.join(source, name), os.path.join(target, name))

# FAST MODEL UNDER THE SLOW CORNER NAME
change(f"{design}_FF.lib", lambda text: text.replace(f"library ({design}_FF)", f"library ({design}_SS)", 1))

# ABSTRACT WITHOUT IRQ
change(f"{design}.lef", lambda text: re.sub(r"^  PIN irq\n.*?^  END irq\n", "", text, count=1, flags=re.M | re.S))

# SUPPLY NETLIST WITHOUT VSS PORT
change(f"{design}_pg.v", lambda text: text.replace(",\n    VSS);", ");", 1).replace(" inout VSS;", " wire VSS;", 1))

# SHIFT MODE ON A PORT THAT DOES NOT EXIST
change("shift.sdc", lambda text: text + "set_false_path -from [get_ports scan_enable]\n")

# TYPICAL PARASITICS WITHOUT ONE LOADED NET
# The first net that has a driver and a load loses its whole section.
spef = os.path.join(source, f"{design}_TT.spef")
with open(spef) as reader, open(os.path.join(target, f"{design}_TT.spef"), "w") as writer:
    dropped = None
    section = []
    for line in reader:
        if section or (dropped is None and line.startswith("*D_NET")):
            section.append(line)
            if not line.startswith("*END"):
                continue
            pins = [entry.split() for entry in section if entry.startswith(("*I ", "*P "))]
            if len(pins) > 1 and any(fields[2] in ("O", "B") for fields in pins):
                dropped = section[0].split()[1]
            else:
                writer.writelines(section)
            section = []
            continue
        writer.write(line)
if dropped is None:
    fail(f"no loaded net in {spef}")
print(f"views_bad: dropped net {dropped} from {design}_TT.spef")

# GDS UNDER ANOTHER TOP CELL NAME
layout = kdb.Layout()
layout.read(os.path.join(source, f"{design}.gds"))
layout.top_cell().name = f"{design}_top"
layout.write(os.path.join(target, f"{design}.gds"))

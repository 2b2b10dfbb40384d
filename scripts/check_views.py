#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys

SESSION_TIMEOUT = 1800  # seconds, any one tool session
SIZE_TOLERANCE = 0.001  # um, between the die and the abstract or GDS outline

parser = argparse.ArgumentParser(description="Read every hand-off view back in a second tool.")
parser.add_argument("--views", required=True, help="views folder")
parser.add_argument("--database", required=True, help="the routed database that the views were written from")
parser.add_argument("--work", required=True, help="folder for the tools' scripts and logs")
parser.add_argument("--platform", required=True)
parser.add_argument("--design", required=True)
parser.add_argument("--corners", required=True, help="for example \"SS TT FF\"")
parser.add_argument("--vts", required=True, help="threshold voltages of the cells, for example \"LVT RVT SLVT\"")
parser.add_argument("--srams", required=True, help="SRAM masters")
parser.add_argument("--netlist-corner", default="TT", help="corner of the Liberty files that Yosys reads")
parser.add_argument("--sdc-corner", default="SS", help="corner at which the constraints are read")
parser.add_argument("--untimed-ports", default="", help="data ports that may have no arc in the timing models")
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--read-gds", help=argparse.SUPPRESS)
arguments = parser.parse_args()
# The tools run in the work folder, so every path given is taken from the folder of the call.
for name in ("views", "database", "work", "platform"):
    setattr(arguments, name, os.path.abspath(getattr(arguments, name)))

HERE = os.path.dirname(os.path.abspath(__file__))
METALS = [f"M{index}" for index in range(1, 10)]
VT_TAGS = {"LVT": "L", "RVT": "R", "SLVT": "SL"}


# GDS READER
# Runs in a session of its own, so that KLayout's time and memory stay out of the parent.
def read_gds(path):
    import klayout.db as kdb
    layout = kdb.Layout()
    layout.read(path)
    found = {"tops": [cell.name for cell in layout.top_cells()], "dbu": layout.dbu, "metals": {}}
    if len(found["tops"]) == 1:
        top = layout.top_cell()
        box = top.dbbox()
        found["box"] = [box.left, box.bottom, box.right, box.top]
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            found["metals"].setdefault(f"{info.layer}/{info.datatype}", not top.begin_shapes_rec(index).at_end())
    print(json.dumps(found))


if arguments.read_gds:
    read_gds(arguments.read_gds)
    sys.exit(0)

results = []


def report(passed, view, item, detail=""):
    line = f"{'PASS' if passed else 'FAIL'} {view} {item}" + (f" ({detail})" if detail else "")
    results.append(line)
    print(line, flush=True)


def run(name, command, environment=None):
    log = os.path.join(arguments.work, name + ".log")
    try:
        completed = subprocess.run(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True, timeout=SESSION_TIMEOUT, cwd=arguments.work)
        output, status = completed.stdout, completed.returncode
    except FileNotFoundError as error:
        output, status = f"check_views: cannot run {command[0]}: {error}\n", 127
    except subprocess.TimeoutExpired as error:
        output = (error.stdout or b"").decode() if isinstance(error.stdout, bytes) else (error.stdout or "")
        output, status = output + f"\ncheck_views: timed out after {SESSION_TIMEOUT} s\n", 124
    with open(log, "w") as handle:
        handle.write(output)
    return status, output, log


def facts(output, key):
    return [line.split(None, 2)[2] if len(line.split(None, 2)) > 2 else ""
            for line in output.splitlines() if line.startswith(f"check_views: {key} ") or line == f"check_views: {key}"]


def ended(status, output):
    return status == 0 and "check_views: end" in output.splitlines()


def problem(status, output, log):
    errors = [line for line in output.splitlines() if re.match(r"(\[ERROR|Error|ERROR)", line)]
    reason = errors[0] if errors else f"exit status {status}, no end of report"
    return f"{reason}; see {log}"


# FILES
views = arguments.views
design = arguments.design
corners = arguments.corners.split()
platform = arguments.platform
tech_lef = os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")
netlist = os.path.join(views, f"{design}.v")
supply_netlist = os.path.join(views, f"{design}_pg.v")
abstract = os.path.join(views, f"{design}.lef")
gds = os.path.join(views, f"{design}.gds")
modes = ["func.sdc", "shift.sdc"]
os.makedirs(arguments.work, exist_ok=True)


def cell_liberty(corner):
    files = []
    for vt in arguments.vts.split():
        files += [f"asap7sc7p5t_AO_{vt}_{corner}_nldm_211120.lib.gz", f"asap7sc7p5t_OA_{vt}_{corner}_nldm_211120.lib.gz",
                  f"asap7sc7p5t_INVBUF_{vt}_{corner}_nldm_220122.lib.gz",
                  f"asap7sc7p5t_SIMPLE_{vt}_{corner}_nldm_211120.lib.gz", f"asap7sc7p5t_SEQ_{vt}_{corner}_nldm_220123.lib"]
    files += [f"{master}.lib" for master in arguments.srams.split()]
    return [os.path.join(platform, "lib", "NLDM", name) for name in files]


def tcl_session(name, step, tool, file, extra=None):
    environment = dict(os.environ, DESIGN=design, CHECK_STEP=step, CHECK_FILE=file)
    environment.update(extra or {})
    if tool == "openroad":
        command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", os.path.join(HERE, "check_views.tcl")]
    else:
        command = ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", os.path.join(HERE, "check_views.tcl")]
    return run(name, command, environment)


# Fill, decap and tap cells (CORE SPACER and CORE WELLTAP in the kit's cell LEF) have no Liberty view.
def physical_cells():
    names = []
    for vt in arguments.vts.split():
        path = os.path.join(platform, "lef", f"asap7sc7p5t_28_{VT_TAGS[vt]}_1x_220121a.lef")
        macro = None
        for line in open(path):
            fields = line.split()
            if fields[:1] == ["MACRO"]:
                macro = fields[1]
            elif macro and fields[:3] in (["CLASS", "CORE", "SPACER"], ["CLASS", "CORE", "WELLTAP"]):
                names.append(macro)
                macro = None
            elif fields[:1] == ["CLASS"]:
                macro = None
    return names


# Yosys elaborates the netlist on the kit's cells as black boxes and writes only the top's ports. The supply
# netlist also places the physical cells, which are added as empty modules. The kit's Liberty declares VDD
# and VSS as pg_pin, which Yosys does not read, and the SRAM views have none, so every cell gets both as ports
# before the supply netlist is linked. Yosys adds ports only to modules that are not black boxes, so the cells
# become empty modules first.
def yosys_session(name, file, supply):
    script = [f"read_liberty -lib {path}" for path in cell_liberty(arguments.netlist_corner)]
    if supply:
        script += ["setattr -mod -unset blackbox =A:blackbox", "add -mod " + " ".join(physical_cells()),
                   "add -input VDD 1", "add -input VSS 1"]
    ports = os.path.join(arguments.work, name + ".json")
    script += [f"read_verilog {file}", f"hierarchy -check -top {design}", f"select -count {design}/c:*",
               f"delete {design}/c:*", "opt_clean -purge", f"select {design}", f"write_json -selected {ports}"]
    script_file = os.path.join(arguments.work, name + ".ys")
    with open(script_file, "w") as handle:
        handle.write("\n".join(script) + "\n")
    status, output, log = run(name, ["yosys", "-s", script_file])
    return status, output, log, ports


def gds_session():
    return run("gds", [sys.executable, os.path.abspath(__file__), "--views", views, "--database", arguments.database,
                       "--work", arguments.work, "--platform", platform, "--design", design, "--corners",
                       arguments.corners, "--vts", arguments.vts, "--srams", arguments.srams, "--read-gds", gds])


# SESSIONS
# Each file that is missing fails all of its items, and the sessions that need it are not started.
missing = set()
for path in [netlist, supply_netlist, abstract, gds] + [os.path.join(views, f"{design}_{corner}.{kind}")
                                                       for corner in corners for kind in ("lib", "spef")] \
        + [os.path.join(views, name) for name in modes + ["interfaces.sdc"]]:
    if not os.path.isfile(path):
        missing.add(path)
if not os.path.isfile(arguments.database):
    missing.add(arguments.database)

sessions = {}
with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
    def start(key, function, *parameters, needs=()):
        if not any(path in missing for path in needs):
            sessions[key] = pool.submit(function, *parameters)

    start("database", tcl_session, "database", "database", "openroad", arguments.database, needs=[arguments.database])
    start("netlist", yosys_session, "netlist", netlist, False, needs=[netlist])
    start("supply", yosys_session, "supply_netlist", supply_netlist, True, needs=[supply_netlist])
    start("lef", tcl_session, "lef", "lef", "openroad", abstract, {"CHECK_TECH_LEF": tech_lef}, needs=[abstract])
    start("gds", gds_session, needs=[gds])
    for corner in corners:
        model = os.path.join(views, f"{design}_{corner}.lib")
        start(f"lib {corner}", tcl_session, f"liberty_{corner}", "liberty", "sta", model, needs=[model])
        spef = os.path.join(views, f"{design}_{corner}.spef")
        start(f"spef {corner}", tcl_session, f"spef_{corner}", "spef", "sta", spef,
              {"CHECK_LIBERTY": " ".join(cell_liberty(corner)), "CHECK_NETLIST": netlist}, needs=[spef, netlist])
    for mode in modes:
        sdc = os.path.join(views, mode)
        start(f"sdc {mode}", tcl_session, f"sdc_{mode.split('.')[0]}", "sdc", "sta", sdc,
              {"CHECK_LIBERTY": " ".join(cell_liberty(arguments.sdc_corner)), "CHECK_NETLIST": netlist},
              needs=[sdc, netlist, os.path.join(views, "interfaces.sdc")])
    outcomes = {key: future.result() for key, future in sessions.items()}


def outcome(key):
    return outcomes.get(key)


def bits(port_name, port):
    if len(port["bits"]) == 1 and "offset" not in port and not port.get("upto"):
        return [port_name]
    offset = port.get("offset", 0)
    return [f"{port_name}[{offset + index}]" for index in range(len(port["bits"]))]


def yosys_ports(session):
    status, output, log, ports = session
    if status != 0 or not os.path.isfile(ports):
        return None, problem(status, output, log)
    modules = json.load(open(ports))["modules"]
    if design not in modules:
        return None, f"no module {design} in {ports}"
    found = {}
    for name, port in modules[design]["ports"].items():
        for bit in bits(name, port):
            found[bit] = port["direction"]
    return found, ""


# DIE
die = None
if arguments.database in missing:
    report(False, os.path.basename(arguments.database), "die", "missing file")
else:
    status, output, log = outcome("database")
    values = facts(output, "die")
    if ended(status, output) and len(values) == 1:
        die = [float(value) for value in values[0].split()]
        report(True, os.path.basename(arguments.database), "die", " ".join(values[0].split()) + " um")
    else:
        report(False, os.path.basename(arguments.database), "die", problem(status, output, log))

# NETLISTS
netlist_ports = None
for key, path, supply in (("netlist", netlist, False), ("supply", supply_netlist, True)):
    view = os.path.basename(path)
    if path in missing:
        report(False, view, "elaborate", "missing file")
        report(False, view, "supply ports" if supply else "ports", "missing file")
        continue
    ports, reason = yosys_ports(outcome(key))
    cells = re.findall(r"(\d+) objects\.", outcome(key)[1])
    report(ports is not None, view, "elaborate", f"top {design}, {cells[0]} cells" if ports and cells else reason)
    if ports is None:
        report(False, view, "supply ports" if supply else "ports", "not elaborated")
    elif supply:
        absent = [name for name in ("VDD", "VSS") if name not in ports]
        report(not absent, view, "supply ports", f"no {' '.join(absent)}" if absent else "VDD and VSS")
    else:
        netlist_ports = ports

# ABSTRACT
lef_pins = None
view = os.path.basename(abstract)
if abstract in missing:
    for item in ("macro", "class", "size", "signal pins"):
        report(False, view, item, "missing file")
else:
    status, output, log = outcome("lef")
    if not ended(status, output):
        for item in ("macro", "class", "size", "signal pins"):
            report(False, view, item, problem(status, output, log))
    else:
        macros = [line.split() for line in facts(output, "macro")]
        names = [fields[0] for fields in macros]
        report(names == [design], view, "macro", "macros " + (" ".join(names) or "none"))
        macro = next((fields for fields in macros if fields[0] == design), None)
        if macro is None:
            for item in ("class", "size", "signal pins"):
                report(False, view, item, f"no macro {design}")
        else:
            report(macro[1] == "BLOCK", view, "class", f"CLASS {macro[1]}")
            width, height = float(macro[2]), float(macro[3])
            if die is None:
                report(False, view, "size", f"{width} x {height} um, no die to compare")
            else:
                die_width, die_height = die[2] - die[0], die[3] - die[1]
                report(abs(width - die_width) <= SIZE_TOLERANCE and abs(height - die_height) <= SIZE_TOLERANCE,
                       view, "size", f"{width} x {height} um, die {die_width:.4f} x {die_height:.4f} um")
            pins = [line.split() for line in facts(output, "pin")]
            lef_pins = {fields[1] for fields in pins if fields[0] == design and fields[2] == "SIGNAL"}
            if netlist_ports is None:
                report(False, view, "signal pins", f"{len(lef_pins)} signal pins, no netlist ports to compare")
            else:
                report(len(lef_pins) == len(netlist_ports), view, "signal pins",
                       f"{len(lef_pins)} signal pins, {len(netlist_ports)} netlist ports")

# The plain netlist's ports against the abstract's pins, by name.
view = os.path.basename(netlist)
if netlist_ports is not None:
    if lef_pins is None:
        report(False, view, "ports", f"{len(netlist_ports)} ports, no LEF pins to compare")
    else:
        only_netlist = sorted(set(netlist_ports) - lef_pins)
        only_lef = sorted(lef_pins - set(netlist_ports))
        detail = f"{len(netlist_ports)} ports"
        if only_netlist:
            detail += ", not in the LEF: " + " ".join(only_netlist[:5])
        if only_lef:
            detail += ", only in the LEF: " + " ".join(only_lef[:5])
        report(not only_netlist and not only_lef, view, "ports", detail)

# GDS
view = os.path.basename(gds)
gds_items = ("load", "top cell", "bounding box", "metals")
if gds in missing:
    for item in gds_items:
        report(False, view, item, "missing file")
else:
    status, output, log = outcome("gds")
    try:
        layout = json.loads(output.strip().splitlines()[-1]) if status == 0 else None
    except (json.JSONDecodeError, IndexError):
        layout = None
    if layout is None:
        for item in gds_items:
            report(False, view, item, problem(status, output, log))
    else:
        report(True, view, "load", f"{len(layout['tops'])} top cell(s), dbu {layout['dbu']} um")
        report(layout["tops"] == [design], view, "top cell", "top " + " ".join(layout["tops"]))
        if "box" not in layout or die is None:
            report(False, view, "bounding box", "no single top cell or no die to compare")
        else:
            box = layout["box"]
            report(all(abs(a - b) <= SIZE_TOLERANCE for a, b in zip(box, die)), view, "bounding box",
                   "box " + " ".join(f"{value:.4f}" for value in box) + " um")
        # The kit's layer properties name the drawing layer of each metal, for example "19 / 0 M1 drawing".
        properties = os.path.join(platform, "KLayout", "asap7.lyp")
        layers = {}
        if os.path.isfile(properties):
            for match in re.finditer(r"<name>\s*(\d+)\s*/\s*(\d+)\s+(M\d)\s+drawing\s*</name>", open(properties).read()):
                layers[match.group(3)] = f"{match.group(1)}/{match.group(2)}"
        absent = [metal for metal in METALS if not layout["metals"].get(layers.get(metal, "none"), False)]
        if not layers:
            report(False, view, "metals", f"no metal layers in {properties}")
        else:
            report(not absent, view, "metals", f"no shapes on {' '.join(absent)}" if absent else "shapes on M1 to M9")

# LIBERTY MODELS
for corner in corners:
    path = os.path.join(views, f"{design}_{corner}.lib")
    view = os.path.basename(path)
    items = ("library name", "cell", "ports", "clk_core arcs", "port arcs")
    if path in missing:
        for item in items:
            report(False, view, item, "missing file")
        continue
    status, output, log = outcome(f"lib {corner}")
    if not ended(status, output):
        for item in items:
            report(False, view, item, problem(status, output, log))
        continue
    libraries = facts(output, "library")
    report(libraries == [f"{design}_{corner}"], view, "library name", "library " + " ".join(libraries))
    cells = [name for name in facts(output, "cell")]
    report(cells == [design], view, "cell", "cells " + (" ".join(cells) or "none"))
    if design not in cells:
        for item in items[2:]:
            report(False, view, item, f"no cell {design}")
        continue
    ports = set(facts(output, "port"))
    if netlist_ports is None:
        report(False, view, "ports", f"{len(ports)} ports, no netlist ports to compare")
    else:
        only_model = sorted(ports - set(netlist_ports))
        only_netlist = sorted(set(netlist_ports) - ports)
        detail = f"{len(ports)} ports"
        if only_model:
            detail += ", not in the netlist: " + " ".join(only_model[:5])
        if only_netlist:
            detail += ", only in the netlist: " + " ".join(only_netlist[:5])
        report(not only_model and not only_netlist, view, "ports", detail)
    arcs = [line.split() for line in facts(output, "arc")]
    clocked = [fields for fields in arcs if fields[0] == "clk_core" and fields[1] != "clk_core"]
    report(bool(clocked), view, "clk_core arcs", f"{len(clocked)} of {len(arcs)} arcs")
    clocks = {fields[1] for fields in arcs if fields[2].endswith("clock_tree_path")}
    timed = {port for fields in arcs if not fields[2].endswith("clock_tree_path") for port in fields[:2]}
    untimed = sorted(ports - clocks - timed - set(arguments.untimed_ports.split()))
    report(not untimed, view, "port arcs", f"{len(untimed)} of {len(ports - clocks)} data ports without an arc"
           + (": " + " ".join(untimed[:6]) if untimed else ""))

# PARASITICS
for corner in corners:
    path = os.path.join(views, f"{design}_{corner}.spef")
    view = os.path.basename(path)
    if path in missing or netlist in missing:
        report(False, view, "annotation", "missing file")
        continue
    status, output, log = outcome(f"spef {corner}")
    counts = facts(output, "unannotated")
    if not ended(status, output) or len(counts) != 1:
        report(False, view, "annotation", problem(status, output, log) if not ended(status, output)
               else f"unparsed annotation report; see {log}")
        continue
    unparsed = facts(output, "unparsed")
    drivers = [line.rsplit(None, 1) for line in facts(output, "driver")]
    loaded = [name for name, loads in drivers if int(loads) > 0]
    if unparsed:
        report(False, view, "annotation", f"unparsed report line {unparsed[0]}; see {log}")
    elif len(drivers) != int(counts[0]):
        report(False, view, "annotation", f"{counts[0]} unannotated drivers reported, {len(drivers)} listed; see {log}")
    else:
        report(not loaded, view, "annotation", f"{counts[0]} drivers without parasitics, {len(loaded)} of them with loads"
               + (": " + " ".join(loaded[:5]) if loaded else ""))

# CONSTRAINTS
# A mode reads without error when read_sdc returns and OpenSTA printed no warning while reading it.
interfaces = os.path.join(views, "interfaces.sdc")
interfaces_read = []
for mode in modes:
    path = os.path.join(views, mode)
    if path in missing or netlist in missing or interfaces in missing:
        report(False, mode, "read", "missing file")
        continue
    status, output, log = outcome(f"sdc {mode}")
    lines = output.splitlines()
    if not ended(status, output) or "check_views: read" not in lines:
        report(False, mode, "read", problem(status, output, log))
        continue
    reading = lines[lines.index("check_views: reading"):lines.index("check_views: read")]
    warnings = [line for line in reading if re.match(r"(Warning|\[WARNING)", line)]
    clocks = facts(output, "clock")
    report(not warnings and bool(clocks), mode, "read",
           warnings[0] if warnings else "clocks " + (" ".join(clocks) or "none"))
    if os.path.abspath(interfaces) in [os.path.abspath(os.path.join(arguments.work, name))
                                                        for name in facts(output, "source")]:
        interfaces_read.append(mode)
report(len(interfaces_read) == len(modes), "interfaces.sdc", "read",
       "read by " + (" and ".join(interfaces_read) or "no mode"))

failed = [line for line in results if line.startswith("FAIL")]
print(f"CHECK VIEWS {'FAIL' if failed else 'PASS'} ({len(results) - len(failed)} of {len(results)} items pass)")
sys.exit(1 if failed else 0)

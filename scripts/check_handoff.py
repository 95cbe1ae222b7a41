#!/usr/bin/env python3
"""Checks of the hand-off views of the tile and the cluster (make check-handoff)."""

import argparse
import csv
import hashlib
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOPS = {"tile": "eam_tile", "cluster": "eam_cluster"}
MODEL_CORNERS = ("slow", "typical", "fast")
CORNERS = {"SS": "slow", "TT": "typical", "FF": "fast"}
MODES = ("func", "shift")
ITEMS = ("ports", "shapes", "model", "sdc")
KIT = (("AO", "211120", ".lib.gz"), ("INVBUF", "220122", ".lib.gz"), ("OA", "211120", ".lib.gz"),
       ("SEQ", "220123", ".lib"), ("SIMPLE", "211120", ".lib.gz"))
SHOWN = 4
# paths.csv calls a path between a cluster port and the spine 'port', and one between a cluster port
# and a tile pin 'tile_port'
PORT_KINDS = ("port", "tile_port")
EXCEPTIONS = ("set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path")


class Unreadable(Exception):
    pass


def some(names):
    names = sorted(names)
    text = ", ".join(names[:SHOWN])
    if len(names) > SHOWN:
        text += f" and {len(names) - SHOWN} more"
    return text


def read_text(path):
    if not os.path.isfile(path):
        raise Unreadable(f"{path} is missing")
    with open(path, errors="replace") as handle:
        return handle.read()


# LEF

def read_lef(path, macro):
    units = None
    size = None
    origin = (0.0, 0.0)
    pins = {}
    state = "top"
    pin = None
    layer = None
    other = None
    blocked = []
    found = False
    for number, raw in enumerate(read_text(path).splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        where = f"{os.path.basename(path)} line {number}"
        if state == "top":
            if words[0] == "DATABASE" and words[1] == "MICRONS":
                units = int(float(words[2]))
            elif words[0] == "MACRO":
                state = "macro" if words[1] == macro else "other"
                other = words[1]
                found = found or words[1] == macro
        elif state == "other":
            if words == ["END", other]:
                state = "top"
        elif state == "macro":
            if words[0] == "SIZE" and len(words) == 4 and words[2] == "BY":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "ORIGIN" and len(words) == 3:
                origin = (float(words[1]), float(words[2]))
            elif words[0] in ("FOREIGN", "CLASS", "SYMMETRY", "SITE"):
                pass
            elif words[0] == "PIN" and len(words) == 2:
                pin = {"direction": None, "use": "SIGNAL", "shapes": set()}
                pins[words[1]] = pin
                pin_name = words[1]
                state = "pin"
            elif words[0] == "OBS":
                state = "obs"
            elif words == ["END", macro]:
                state = "top"
            else:
                raise Unreadable(f"unparsed line in {where}: {line}")
        elif state == "obs":
            if words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
            elif words[0] == "RECT" and len(words) == 5 and layer:
                blocked.append((layer,) + tuple(float(value) for value in words[1:]))
            elif words == ["END"]:
                state = "macro"
                layer = None
            else:
                raise Unreadable(f"unparsed line in {where}: {line}")
        elif state == "pin":
            if words[0] == "DIRECTION" and len(words) == 2:
                pin["direction"] = words[1].lower()
            elif words[0] == "USE" and len(words) == 2:
                pin["use"] = words[1]
            elif words[0] == "SHAPE" or words[0].startswith("ANTENNA"):
                pass
            elif words == ["PORT"]:
                state = "port"
            elif words == ["END", pin_name]:
                state = "macro"
            else:
                raise Unreadable(f"unparsed line in {where}: {line}")
        elif state == "port":
            if words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
            elif words[0] == "RECT" and len(words) == 5 and layer:
                pin["shapes"].add((layer,) + tuple(float(value) for value in words[1:]))
            elif words == ["END"]:
                state = "pin"
                layer = None
            else:
                raise Unreadable(f"unparsed line in {where}: {line}")
    if not found:
        raise Unreadable(f"{path} has no MACRO {macro}")
    if state != "top":
        raise Unreadable(f"{path} ends inside MACRO {macro}")
    if units is None or size is None:
        raise Unreadable(f"{path} gives no {'DATABASE MICRONS' if units is None else 'SIZE'}")
    return {"units": units, "size": size, "origin": origin, "pins": pins, "blocked": blocked}


# Verilog

def read_netlist(path, module):
    text = read_text(path)
    header = re.search(r"^\s*module\s+" + re.escape(module) + r"\s*\((.*?)\)\s*;", text, re.S | re.M)
    if not header:
        raise Unreadable(f"{path} has no module {module}")
    end = text.find("endmodule", header.end())
    if end < 0:
        raise Unreadable(f"{path}: module {module} has no endmodule")
    listed = [name.strip().lstrip("\\") for name in header.group(1).split(",") if name.strip()]
    declared = {}
    ports = {}
    pattern = re.compile(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\\?\S+)\s*;$")
    for line in text[header.end():end].splitlines():
        line = line.strip()
        if not re.match(r"(input|output|inout)\b", line):
            continue
        match = pattern.fullmatch(line)
        if not match:
            raise Unreadable(f"unparsed port declaration in {os.path.basename(path)}: {line}")
        direction, high, low, name = match.groups()
        name = name.lstrip("\\")
        declared[name] = (direction, high, low)
        if high is None:
            ports[name] = direction
        else:
            high, low = int(high), int(low)
            for bit in range(min(high, low), max(high, low) + 1):
                ports[f"{name}[{bit}]"] = direction
    undeclared = [name for name in listed if name not in declared]
    unlisted = [name for name in declared if name not in listed]
    if undeclared or unlisted:
        raise Unreadable(f"{path}: ports listed but not declared ({some(undeclared)}) "
                         f"or declared but not listed ({some(unlisted)})")
    return {"ports": ports, "declared": declared, "order": listed}


# Liberty

LIBERTY_TOKEN = re.compile(r"""
    (?P<group>[A-Za-z_]\w*)\s*\((?P<group_args>[^)]*)\)\s*\{
  | (?P<close>\})
  | (?P<simple>[A-Za-z_]\w*)\s*:\s*(?P<value>"[^"]*"|[^;{}"\n]*?)[ \t]*(?:;|\n|(?=\}))
  | (?P<complex>[A-Za-z_]\w*)\s*\((?P<complex_args>[^)]*)\)\s*;?
""", re.X)


def read_liberty(path, cell):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\r?\n", " ", text)
    stack = []
    types = {}
    pins = {}
    buses = {}
    supplies = set()
    found = False
    position = 0
    length = len(text)
    while True:
        while position < length and text[position] in " \t\r\n":
            position += 1
        if position >= length:
            break
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise Unreadable(f"unparsed text in {os.path.basename(path)} near line {line}: "
                             f"{text[position:position + 60].splitlines()[0]}")
        position = match.end()
        if match.group("group"):
            kind = match.group("group")
            name = match.group("group_args").strip().strip('"')
            stack.append({"kind": kind, "name": name, "attributes": {}, "pins": 0, "timing": False})
            if kind == "cell" and name == cell:
                found = True
        elif match.group("close"):
            if not stack:
                raise Unreadable(f"{path}: unbalanced braces")
            group = stack.pop()
            inside = [entry["kind"] for entry in stack]
            in_cell = any(entry["kind"] == "cell" and entry["name"] == cell for entry in stack)
            if group["kind"] == "type" and inside == ["library"]:
                types[group["name"]] = group["attributes"]
            elif group["kind"] == "timing" and stack:
                for entry in reversed(stack):
                    if entry["kind"] in ("pin", "bus"):
                        entry["timing"] = True
                        break
            elif group["kind"] == "pin" and in_cell:
                direction = group["attributes"].get("direction")
                if direction is None and stack[-1]["kind"] == "bus":
                    direction = stack[-1]["attributes"].get("direction")
                pins[group["name"]] = {"direction": direction, "timing": group["timing"]}
                if stack[-1]["kind"] == "bus":
                    stack[-1]["pins"] += 1
            elif group["kind"] == "bus" and in_cell:
                buses[group["name"]] = group
            elif group["kind"] == "pg_pin" and in_cell:
                supplies.add(group["name"])
        elif match.group("simple") and stack:
            stack[-1]["attributes"][match.group("simple")] = match.group("value").strip().strip('"')
    if stack:
        raise Unreadable(f"{path} ends inside group {stack[-1]['kind']}")
    if not found:
        raise Unreadable(f"{path} has no cell {cell}")
    # a bus without pin groups of its own stands for every bit of its type
    for name, group in buses.items():
        if group["pins"]:
            continue
        kind = types.get(group["attributes"].get("bus_type"))
        if not kind:
            raise Unreadable(f"{path}: bus {name} has no type to expand")
        low, high = sorted((int(kind["bit_from"]), int(kind["bit_to"])))
        for bit in range(low, high + 1):
            pins[f"{name}[{bit}]"] = {"direction": group["attributes"].get("direction"),
                                      "timing": group["timing"]}
    return {"pins": pins, "supplies": supplies}


# sessions

class Sessions:
    def __init__(self, args):
        self.args = args
        self.work = args.work
        # Sessions that are never reused write into a folder of the views' own when those are a bad
        # copy, so that the tables of the real views stay as they were.
        self.own = args.views if args.bad else args.work
        for folder in (self.work, self.own):
            os.makedirs(os.path.join(folder, "logs"), exist_ok=True)

    def kit(self, corner):
        code = {value: key for key, value in CORNERS.items()}[corner]
        folder = os.path.join(self.args.flow_home, "platforms/asap7/lib/NLDM")
        files = [os.path.join(folder, f"asap7sc7p5t_{family}_{vt}_{code}_nldm_{date}{suffix}")
                 for vt in ("RVT", "LVT", "SLVT") for family, date, suffix in KIT]
        files.append(os.path.join(folder, "fakeram_256x128.lib"))
        for path in files:
            if not os.path.isfile(path):
                raise Unreadable(f"kit library {path} is missing")
        return files

    @staticmethod
    def key(paths):
        words = []
        for path in paths:
            real = os.path.realpath(path)
            if not os.path.isfile(real):
                raise Unreadable(f"{path} is missing")
            status = os.stat(real)
            words.append(f"{real}:{status.st_size}:{status.st_mtime_ns}")
        return " ".join(words)

    def run(self, tool, script, name, settings, inputs, time_limit, reuse=True):
        """Run one session that writes a table ending in 'done'; reuse it while its inputs stand."""
        folder = self.work if reuse else self.own
        out = os.path.join(folder, f"{name}.tsv")
        script_path = os.path.join(ROOT, "scripts", script)
        key = self.key(inputs + [script_path]) + " ".join(f" {item}={value}" for item, value in sorted(settings.items()))
        key = hashlib.sha256(key.encode()).hexdigest()
        if reuse and os.path.isfile(out):
            rows = read_text(out).splitlines()
            if rows and rows[0] == "key\t" + key and rows[-1] == "done":
                return [row.split("\t") for row in rows[1:-1]]
        if os.path.exists(out):
            os.remove(out)
        log = os.path.join(folder, "logs", f"{name}.log")
        environment = dict(os.environ, HANDOFF_OUT=out, **settings)
        command = ["taskset", "-c", self.args.cpus, tool, "-no_init", "-no_splash",
                   "-threads", str(self.args.threads), "-exit", script_path]
        if not shutil.which(tool) or not shutil.which("taskset"):
            raise Unreadable(f"{tool} or taskset is not on the PATH")
        try:
            with open(log, "w") as handle:
                status = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                        timeout=time_limit).returncode
        except subprocess.TimeoutExpired:
            raise Unreadable(f"{tool} session {name} timed out after {time_limit} s, see {log}")
        rows = read_text(out).splitlines() if os.path.isfile(out) else []
        if status != 0 or not rows or rows[-1] != "done":
            raise Unreadable(f"{tool} session {name} ended with status {status} before its table, see {log}")
        with open(out, "w") as handle:
            handle.write("\n".join(["key\t" + key] + rows) + "\n")
        return [row.split("\t") for row in rows[:-1]]


# checks

def check_ports(args, sessions):
    problems = []
    notes = []
    for level, top in TOPS.items():
        views = args.views
        lef = read_lef(os.path.join(views, f"{top}.lef"), top)
        netlist = read_netlist(os.path.join(views, f"{top}.v"), top)["ports"]
        supplies = {name for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}
        uses = {lef["pins"][name]["use"] for name in supplies}
        if uses != {"POWER", "GROUND"}:
            problems.append(f"{top}.lef: supply pins {some(supplies) or 'none'}, expected a POWER and a GROUND pin")
        signals = {name: pin["direction"] for name, pin in lef["pins"].items() if name not in supplies}
        views_compared = {f"{top}.lef": signals}
        for corner in MODEL_CORNERS:
            name = f"{top}_{corner}.lib"
            liberty = read_liberty(os.path.join(views, name), top)
            pins = {}
            for pin, entry in liberty["pins"].items():
                if pin in supplies or pin in liberty["supplies"]:
                    # The models list the supply pins as plain inputs, which is harmless while they have no arcs.
                    if entry["timing"]:
                        problems.append(f"{name}: supply pin {pin} has timing arcs")
                    continue
                pins[pin] = entry["direction"]
            views_compared[name] = pins
        for name, pins in views_compared.items():
            missing = set(netlist) - set(pins)
            extra = set(pins) - set(netlist)
            turned = {pin for pin in set(netlist) & set(pins) if pins[pin] != netlist[pin]}
            if missing:
                problems.append(f"{name}: {len(missing)} ports of {top}.v missing: {some(missing)}")
            if extra:
                problems.append(f"{name}: {len(extra)} pins not in {top}.v: {some(extra)}")
            for pin in sorted(turned)[:SHOWN]:
                problems.append(f"{name}: {pin} is {pins[pin]}, {netlist[pin]} in {top}.v")
            if len(turned) > SHOWN:
                problems.append(f"{name}: {len(turned) - SHOWN} more pins with another direction")
        inputs = sum(direction == "input" for direction in netlist.values())
        notes.append(f"{level}: {len(netlist)} signal ports ({inputs} inputs), supplies {some(supplies)}, "
                     f"compared in {len(views_compared)} views with {top}.v")
    return problems, notes


def check_shapes(args, sessions):
    problems = []
    notes = []
    for level, top in TOPS.items():
        odb = os.path.join(getattr(args, f"{level}_results"), "6_final.odb")
        rows = sessions.run("openroad", "check_handoff_layout.tcl", f"layout_{level}", {"HANDOFF_ODB": odb},
                            [odb], args.time_limit)
        layout = {}
        fields = {row[0]: row[1:] for row in rows if row[0] in ("block", "units", "die")}
        keepouts = [tuple(int(value) for value in row[1].split()) for row in rows if row[0] == "keepout"]
        for row in rows:
            if row[0] == "pin":
                name, _, _, layer, box = row[1:6]
                layout.setdefault(name, set()).add((layer,) + tuple(int(value) for value in box.split()))
        if set(fields) != {"block", "units", "die"}:
            raise Unreadable(f"the layout table of {odb} lacks {some({'block', 'units', 'die'} - set(fields))}")
        if fields["block"][0] != top:
            problems.append(f"{odb} holds block {fields['block'][0]}, expected {top}")
        units = int(fields["units"][0])
        x_low, y_low, x_high, y_high = (int(value) for value in fields["die"][0].split())

        lef = read_lef(os.path.join(args.views, f"{top}.lef"), top)
        if lef["units"] != units:
            problems.append(f"{top}.lef: {lef['units']} database units a micron, the layout {units}")
        size = tuple(round(value * units) for value in lef["size"])
        if size != (x_high - x_low, y_high - y_low):
            problems.append(f"{top}.lef: size {lef['size'][0]} by {lef['size'][1]} um, the die is "
                            f"{(x_high - x_low) / units} by {(y_high - y_low) / units} um")
        offset = (x_low - round(lef["origin"][0] * units), y_low - round(lef["origin"][1] * units))
        given = {}
        for name, pin in lef["pins"].items():
            given[name] = {(layer, round(x1 * units) + offset[0], round(y1 * units) + offset[1],
                            round(x2 * units) + offset[0], round(y2 * units) + offset[1])
                           for layer, x1, y1, x2, y2 in pin["shapes"]}
        # The layout keeps its notch free with system obstructions, and so must the abstract.
        for x1, y1, x2, y2 in keepouts:
            covering = {layer for layer, a1, b1, a2, b2 in lef["blocked"]
                        if round(a1 * units) + offset[0] < x2 and round(a2 * units) + offset[0] > x1
                        and round(b1 * units) + offset[1] < y2 and round(b2 * units) + offset[1] > y1}
            if covering:
                problems.append(f"{top}.lef: obstructions on {some(covering)} cover the layout's keepout "
                                f"{x1 / units} {y1 / units} {x2 / units} {y2 / units} um")
        missing = set(layout) - set(given)
        extra = set(given) - set(layout)
        if missing:
            problems.append(f"{top}.lef: {len(missing)} pins of the layout missing: {some(missing)}")
        if extra:
            problems.append(f"{top}.lef: {len(extra)} pins not in the layout: {some(extra)}")
        moved = sorted(name for name in set(layout) & set(given) if layout[name] != given[name])
        for name in moved[:SHOWN]:
            only_lef = sorted(given[name] - layout[name])
            only_layout = sorted(layout[name] - given[name])
            problems.append(f"{top}.lef: pin {name} differs, LEF only {only_lef[:2]}, layout only {only_layout[:2]}")
        if len(moved) > SHOWN:
            problems.append(f"{top}.lef: {len(moved) - SHOWN} more pins with other shapes")
        shapes = sum(len(boxes) for boxes in layout.values())
        notes.append(f"{level}: die {(x_high - x_low) / units} by {(y_high - y_low) / units} um, "
                     f"{len(keepouts)} keepouts, {len(layout)} pins with {shapes} shapes in {os.path.relpath(odb, ROOT)}")
    return problems, notes


def reference_pins(sdc_text):
    return sorted(set(re.findall(r"-reference_pin \[get_pins \{([^}]*)\}\]", sdc_text)))


def translate(sdc_text, arrivals):
    """The hand-off SDC with each reference pin replaced by its clock arrival, for a session in which
    the model stands for the cluster. The model's arcs already carry the cluster's derates, and an
    exception that names pins inside the cluster has nothing to land on in the model."""
    lines = []
    dropped = 0
    for command in re.sub(r"\\\n", " ", sdc_text).splitlines():
        words = command.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] in ("current_design", "set_timing_derate"):
            dropped += 1
            continue
        if words[0] in EXCEPTIONS and "[get_pins " in command:
            dropped += 1
            continue
        match = re.search(r" -reference_pin \[get_pins \{([^}]*)\}\]", command)
        if not match:
            lines.append(command)
            continue
        delay = re.fullmatch(r"(set_input_delay|set_output_delay) (-?[0-9.]+) (.*)", command)
        if not delay:
            raise Unreadable(f"unparsed SDC line: {command[:100]}")
        name, value, rest = delay.groups()
        rest = rest.replace(match.group(0), "")
        edge = "fall" if "-clock_fall" in rest.split() else "rise"
        sides = [side for side in ("max", "min") if f"-{side}" in rest.split()] or ["max", "min"]
        for side in sides:
            latency = arrivals[match.group(1)][f"{side}_{edge}"]
            shifted = float(value) + latency if name == "set_input_delay" else float(value) - latency
            words = rest if len(sides) == 1 else f"-{side} {rest}"
            if len(sides) > 1 and "-add_delay" not in words.split():
                words = f"-add_delay {words}"
            lines.append(f"{name} {shifted:.4f} {words}")
    return "\n".join(lines) + "\n", dropped


def read_paths(path):
    text = read_text(path)
    # Lines starting with '#' are comments, such as a generated table's note of its source.
    reader = csv.DictReader(line for line in text.splitlines() if not line.startswith("#"))
    needed = {"kind", "from", "to", "check", "slack_ps"}
    if not reader.fieldnames or not needed <= set(reader.fieldnames):
        raise Unreadable(f"{path}: header {reader.fieldnames}, expected the columns {', '.join(sorted(needed))}")
    rows = []
    for number, row in enumerate(reader, 2):
        if row["kind"] not in PORT_KINDS:
            continue
        if row["check"] not in ("setup", "hold"):
            raise Unreadable(f"{path} line {number}: check '{row['check']}', expected setup or hold")
        try:
            slack = float(row["slack_ps"])
        except (TypeError, ValueError):
            raise Unreadable(f"{path} line {number}: slack '{row['slack_ps']}' is not a number")
        rows.append((row["from"], row["to"], row["check"], slack))
    if not rows:
        raise Unreadable(f"{path} has no port paths")
    return rows


def check_model(args, sessions):
    problems = []
    notes = []
    corner = CORNERS[args.paths_corner]
    mode = args.paths_mode
    views = args.views
    netlist_path = os.path.join(views, "eam_cluster.v")
    netlist = read_netlist(netlist_path, "eam_cluster")
    ports = netlist["ports"]

    sdc_path = os.path.join(views, f"eam_cluster_{mode}_{corner}.sdc")
    sdc_text = read_text(sdc_path)

    # Worst flat slack of each port and check. A Liberty model cannot carry two of them: its one
    # clock-to-output arc is the late one, so an output's hold slack comes out too large, and a
    # maximum delay that ignores clock latency has no arc to land on.
    unlatched = set()
    for command in re.sub(r"\\\n", " ", sdc_text).splitlines():
        if command.startswith("set_max_delay") and "-ignore_clock_latency" in command.split():
            unlatched.update(re.findall(r"\[get_ports \{([^}]*)\}\]", command.split(" -to ")[0]))
    clock_ports = set(re.findall(r"^create_clock .*\[get_ports \{([^}]*)\}\]", sdc_text, re.M))
    flat = {}
    left_out = {"output hold": set(), "max delay without clock latency": set()}
    for start, end, check, slack in read_paths(args.paths):
        # A path from an input port to an output port counts for both.
        named = [port for port, direction in ((start, "input"), (end, "output")) if ports.get(port) == direction]
        if not named:
            problems.append(f"{os.path.basename(args.paths)}: the port path {start} > {end} names no cluster port")
            continue
        for port in named:
            if check == "hold" and ports[port] == "output":
                left_out["output hold"].add(port)
                continue
            if port in unlatched:
                left_out["max delay without clock latency"].add(port)
                continue
            key = (port, check)
            flat[key] = min(slack, flat.get(key, slack))
    if not flat:
        raise Unreadable(f"{args.paths} leaves no port path the model can time")
    for reason, names in left_out.items():
        if names:
            notes.append(f"not compared, {reason}: {some(names)}")

    # clock arrival at the reference pins, from the cluster's own netlist and parasitics
    pins = reference_pins(sdc_text)
    pin_file = os.path.join(sessions.work, f"reference_pins_{mode}.txt")
    listed = "\n".join(pins) + "\n"
    if not os.path.isfile(pin_file) or read_text(pin_file) != listed:
        with open(pin_file, "w") as handle:
            handle.write(listed)
    tile_lib = os.path.join(views, f"eam_tile_{corner}.lib")
    spef = os.path.join(views, "eam_cluster.spef")
    liberty = sessions.kit(corner) + [tile_lib]
    rows = sessions.run("sta", "check_handoff.tcl", f"reference_{corner}_{mode}",
                        {"HANDOFF_STEP": "reference", "HANDOFF_LIBERTY": " ".join(liberty),
                         "HANDOFF_NETLIST": netlist_path, "HANDOFF_TOP": "eam_cluster", "HANDOFF_SPEF": spef,
                         "HANDOFF_SDC": sdc_path, "HANDOFF_PINS": pin_file},
                        [netlist_path, spef, sdc_path, pin_file] + liberty, args.time_limit)
    arrivals = {}
    netlist_slacks = {}
    for row in rows:
        if row[0] == "port":
            netlist_slacks[(row[1], "setup")] = float(row[3])
            netlist_slacks[(row[1], "hold")] = float(row[4])
        if row[0] == "missing":
            problems.append(f"{os.path.basename(sdc_path)}: reference pin {row[1]} is not in the netlist")
        elif row[0] == "reference":
            values = [float(value) for value in row[2:6]]
            if any(value == float("inf") for value in values):
                problems.append(f"reference pin {row[1]} has no clock arrival")
            arrivals[row[1]] = dict(zip(("max_rise", "min_rise", "max_fall", "min_fall"), values))
    if set(arrivals) != set(pins):
        raise Unreadable(f"no clock arrival at {some(set(pins) - set(arrivals))}")
    for pin, times in sorted(arrivals.items()):
        notes.append(f"reference {pin}: clock at {times['max_rise']:.1f} ps late, {times['min_rise']:.1f} ps early")

    # the model in place of the cluster
    translated, dropped = translate(sdc_text, arrivals)
    model_sdc = os.path.join(sessions.own, f"model_{corner}_{mode}.sdc")
    with open(model_sdc, "w") as handle:
        handle.write(f"# Generated by scripts/check_handoff.py from {os.path.relpath(sdc_path, ROOT)}\n")
        handle.write(translated)
    wrapper = os.path.join(sessions.own, "model_wrapper.v")
    with open(wrapper, "w") as handle:
        handle.write("// Generated by scripts/check_handoff.py: the cluster model as the top's one instance\n")
        handle.write(f"module eam_cluster_top ({', '.join(netlist['order'])});\n")
        for name in netlist["order"]:
            direction, high, low = netlist["declared"][name]
            width = f" [{high}:{low}]" if high is not None else ""
            handle.write(f"  {direction}{width} {name};\n")
        connections = ",\n    ".join(f".{name}({name})" for name in netlist["order"])
        handle.write(f"  eam_cluster u_cluster (\n    {connections});\nendmodule\n")
    model = os.path.join(views, f"eam_cluster_{corner}.lib")
    liberty = sessions.kit(corner) + [model]
    rows = sessions.run("sta", "check_handoff.tcl", f"model_{corner}_{mode}",
                        {"HANDOFF_STEP": "model", "HANDOFF_LIBERTY": " ".join(liberty),
                         "HANDOFF_NETLIST": wrapper, "HANDOFF_TOP": "eam_cluster_top", "HANDOFF_SDC": model_sdc},
                        [wrapper, model_sdc] + liberty, args.time_limit, reuse=False)
    slacks = {}
    for row in rows:
        if row[0] == "warning":
            problems.append(f"model session: {row[1]}")
        elif row[0] == "port":
            slacks[(row[1], "setup")] = float(row[3])
            slacks[(row[1], "hold")] = float(row[4])

    worst = 0.0
    for (port, check), slack in sorted(flat.items()):
        modelled = slacks.get((port, check), float("inf"))
        if modelled == float("inf"):
            problems.append(f"{port} {check}: flat slack {slack:.1f} ps, the model times no path")
            continue
        difference = modelled - slack
        worst = max(worst, abs(difference))
        if abs(difference) > args.tolerance:
            problems.append(f"{port} {check}: model {modelled:.1f} ps, flat {slack:.1f} ps, "
                            f"{difference:+.1f} ps")
    # The same comparison at every port against the netlist session, which reads the tiles through
    # their own models, as a guide to where the model stands beyond the flat table.
    spread = []
    for (port, check), slack in netlist_slacks.items():
        clocked = (port not in unlatched and port not in clock_ports
                   and not (check == "hold" and ports.get(port) == "output"))
        modelled = slacks.get((port, check), float("inf"))
        if clocked and slack != float("inf") and modelled != float("inf") and port in ports:
            spread.append((abs(modelled - slack), modelled - slack, port, check))
    if spread:
        size, difference, port, check = max(spread)
        within = sum(entry[0] <= args.tolerance for entry in spread)
        notes.append(f"against the netlist session at every port: {within} of {len(spread)} checks within "
                     f"{args.tolerance:g} ps, the largest {difference:+.1f} ps ({port} {check})")
    notes.append(f"{len(flat)} port checks at {args.paths_corner} in {mode} from "
                 f"{os.path.relpath(args.paths, ROOT)}, largest difference {worst:.1f} ps "
                 f"(limit {args.tolerance:g}); {dropped} derate, current_design and inner-pin exception lines "
                 f"dropped, as the model carries the derates and has no inner pins")
    return problems, notes


def check_sdc(args, sessions):
    problems = []
    notes = []
    netlist = os.path.join(args.views, "eam_cluster.v")
    for corner in MODEL_CORNERS:
        liberty = sessions.kit(corner) + [os.path.join(args.views, f"eam_tile_{corner}.lib")]
        for mode in MODES:
            name = f"eam_cluster_{mode}_{corner}.sdc"
            sdc = os.path.join(args.views, name)
            rows = sessions.run("sta", "check_handoff.tcl", f"sdc_{mode}_{corner}",
                                {"HANDOFF_STEP": "sdc", "HANDOFF_LIBERTY": " ".join(liberty),
                                 "HANDOFF_NETLIST": netlist, "HANDOFF_TOP": "eam_cluster", "HANDOFF_SDC": sdc},
                                [netlist, sdc] + liberty, args.time_limit, reuse=False)
            warnings = [row[1] for row in rows if row[0] == "warning"]
            clocks = {row[1] for row in rows if row[0] == "clock"}
            for text in warnings[:SHOWN]:
                problems.append(f"{name}: {text}")
            if len(warnings) > SHOWN:
                problems.append(f"{name}: {len(warnings) - SHOWN} more warnings")
            if not {"clk", "ring_clk"} <= clocks:
                problems.append(f"{name} defines the clocks {some(clocks) or 'none'}, expected clk and ring_clk")
            references = reference_pins(read_text(sdc))
            notes.append(f"{mode} {corner}: {len(warnings)} warnings, clocks {some(clocks)}, "
                         f"reference pins {some(references)}")
    return problems, notes


CHECKS = {"ports": check_ports, "shapes": check_shapes, "model": check_model, "sdc": check_sdc}


# bad copies

def bad_copy(args):
    """A copy of the views folder with one view edited (VIEW:EDIT, EDIT a sed script or 'missing')."""
    view, _, edit = args.bad.partition(":")
    name = os.path.splitext(os.path.basename(edit))[0] if edit != "missing" else f"missing_{view}"
    folder = os.path.join(args.work, "bad", name)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    source = os.path.join(args.views, view)
    if not os.path.isfile(source):
        sys.exit(f"check_handoff: {source} is missing, so the bad copy can't be made")
    for entry in os.listdir(args.views):
        path = os.path.join(args.views, entry)
        if entry != view and os.path.isfile(path):
            os.symlink(os.path.abspath(path), os.path.join(folder, entry))
    if edit != "missing":
        target = os.path.join(folder, view)
        with open(target, "w") as handle:
            subprocess.run(["sed", "-f", edit, source], stdout=handle, check=True)
        if subprocess.run(["cmp", "-s", source, target]).returncode == 0:
            sys.exit(f"check_handoff: {edit} leaves {view} unchanged")
    print(f"bad copy: {view} {'left out' if edit == 'missing' else 'edited by ' + os.path.relpath(edit, ROOT)}")
    return folder


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", default=os.path.join(ROOT, "build/handoff"))
    parser.add_argument("--work", default=os.path.join(ROOT, "build/handoff_check"))
    parser.add_argument("--cluster-results",
                        default=os.path.join(ROOT, "build/flow_cluster/results/asap7/eam_cluster/base"))
    parser.add_argument("--tile-results", default=os.path.join(ROOT, "build/flow_tile/results/asap7/eam_tile/base"))
    parser.add_argument("--paths", help="flat timing's paths.csv of one corner and mode")
    parser.add_argument("--paths-corner", choices=sorted(CORNERS), default="SS")
    parser.add_argument("--paths-mode", choices=MODES, default="func")
    parser.add_argument("--tolerance", type=float, default=5.0, help="ps")
    parser.add_argument("--only", default=",".join(ITEMS))
    parser.add_argument("--bad", help="VIEW:EDIT, run on a copy with that view edited")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--cpus", default="10-14")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--time-limit", type=int, default=1800, help="seconds for each tool session")
    args = parser.parse_args()
    args.work = os.path.abspath(args.work)
    args.views = os.path.abspath(args.views)
    items = args.only.split(",")
    unknown = [item for item in items if item not in ITEMS]
    if unknown:
        sys.exit(f"check_handoff: unknown items {', '.join(unknown)}")
    if args.bad:
        args.views = bad_copy(args)
    if "model" in items and not args.paths:
        sys.exit("check_handoff: the model item needs --paths")
    if args.paths:
        args.paths = os.path.abspath(args.paths)

    sessions = Sessions(args)
    failed = 0
    for item in items:
        try:
            problems, notes = CHECKS[item](args, sessions)
        except Unreadable as error:
            problems, notes = [f"not measured: {error}"], []
        except (ValueError, KeyError, IndexError) as error:
            problems, notes = [f"not measured: a view or table could not be read ({type(error).__name__}: {error})"], []
        for note in notes:
            print(f"  {item:7} {note}")
        for problem in problems:
            print(f"  {item:7} FAIL {problem}")
        print(f"check {item:7} {len(problems)}")
        failed += bool(problems)
    print(f"check_handoff: {'FAIL' if failed else 'PASS'}, views {os.path.relpath(args.views, ROOT)}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

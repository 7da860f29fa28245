#!/usr/bin/env python3
import argparse
import csv
import datetime
import hashlib
import re
import subprocess
import sys
import textwrap
from pathlib import Path

import klayout.db

ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


class Findings:
    def __init__(self):
        self.failures = []

    def fail(self, message):
        self.failures.append(message)
        print(f"FAIL {message}")

    def require(self, condition, message):
        if not condition:
            self.fail(message)
        return condition


def read_tsv(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def size_text(path):
    size = path.stat().st_size
    for unit, scale in (("MB", 1 << 20), ("KB", 1 << 10)):
        if size >= scale:
            return f"{size / scale:.1f} {unit}"
    return f"{size} B"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def fill(text, indent=""):
    return textwrap.fill(text, width=78, subsequent_indent=indent, break_on_hyphens=False)


def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [header] + rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return "\n".join(lines)


# DEF OF THE FINAL DATABASE
def read_def(path):
    units = die = None
    pins = {}
    macros = {}
    section = None
    pin = None
    shapes = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                die = [int(value) for value in re.findall(r"-?\d+", line)]
            elif words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
            elif words[0] == "END" and words[1:2] == [section]:
                if section == "PINS":
                    break
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                macros.setdefault(words[2], 0)
                macros[words[2]] += 1
            elif section == "PINS" and words[0] == "-":
                pin = pins.setdefault(words[1], {"direction": None, "use": None, "shapes": set()})
                found = re.search(r"\+ DIRECTION (\S+)", line)
                pin["direction"] = found.group(1) if found else None
                found = re.search(r"\+ USE (\S+)", line)
                pin["use"] = found.group(1) if found else "SIGNAL"
                shapes = []
            elif section == "PINS" and words[:2] == ["+", "LAYER"]:
                found = re.search(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if not found:
                    raise SystemExit(f"unparsed pin shape in {path}: {line.strip()}")
                shapes.append((words[2], [int(value) for value in found.groups()]))
            elif section == "PINS" and words[:2] in (["+", "PLACED"], ["+", "FIXED"]):
                x, y = int(words[3]), int(words[4])
                turn = ORIENTATIONS[words[6]]
                for layer, (x0, y0, x1, y1) in shapes:
                    corners = [turn(x0, y0), turn(x1, y1)]
                    xs = sorted(corner[0] + x for corner in corners)
                    ys = sorted(corner[1] + y for corner in corners)
                    pin["shapes"].add((layer, xs[0] / units, ys[0] / units, xs[1] / units, ys[1] / units))
                shapes = []
    if units is None or die is None or not pins:
        raise SystemExit(f"unparsed DEF {path}: units, die area or pins missing")
    return {"die": [value / units for value in die], "pins": pins, "macros": macros}


# ABSTRACT
def read_lef(path):
    macro = {"size": None, "class": None, "pins": {}, "obstructions": {}}
    pin = None
    layer = None
    in_obstruction = False
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "CLASS" and pin is None and not in_obstruction:
            macro["class"] = words[1]
        elif words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = macro["pins"].setdefault(words[1], {"use": None, "direction": None, "shapes": set()})
        elif pin is not None and words[0] == "END" and len(words) == 2 and words[1] in macro["pins"]:
            pin = None
        elif words[0] == "OBS":
            in_obstruction = True
        elif in_obstruction and words[0] == "END":
            in_obstruction = False
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            rect = tuple(float(value) for value in words[1:5])
            if in_obstruction:
                macro["obstructions"].setdefault(layer, []).append(rect)
            elif pin is not None:
                pin["shapes"].add((layer,) + rect)
        elif pin is not None and words[0] in ("USE", "DIRECTION"):
            pin[words[0].lower()] = words[1]
    return macro


def routing_layers(tech_lef):
    types = {}
    name = None
    for line in open(tech_lef):
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            name = words[1]
        elif name and words[:1] == ["TYPE"]:
            types[name] = words[1]
            name = None
    return types


def check_lef(path, layout, args, findings):
    lef = read_lef(path)
    width, height = layout["die"][2] - layout["die"][0], layout["die"][3] - layout["die"][1]
    findings.require(lef["class"] == "BLOCK", f"{path.name}: CLASS {lef['class']}, BLOCK expected")
    findings.require(lef["size"] is not None and abs(lef["size"][0] - width) < 1e-6 and abs(lef["size"][1] - height) < 1e-6,
                     f"{path.name}: SIZE {lef['size']} differs from the die {width} x {height}")
    for name, pin in layout["pins"].items():
        if not findings.require(name in lef["pins"], f"{path.name}: port {name} has no PIN"):
            continue
        written = lef["pins"][name]["shapes"]
        if pin["use"] in ("POWER", "GROUND"):
            layers = {shape[0] for shape in written}
            findings.require(layers == set(args.supply_layers) and written == pin["shapes"],
                             f"{path.name}: supply pin {name} on {sorted(layers)}, not the grid's shapes on {args.supply_layers}")
            findings.require(lef["pins"][name]["use"] == pin["use"], f"{path.name}: {name} is not USE {pin['use']}")
            continue
        findings.require(written == pin["shapes"], f"{path.name}: pin {name} {sorted(written)} differs from the DEF {sorted(pin['shapes'])}")
        on_edge = all(shape[1] <= 0 or shape[2] <= 0 or shape[3] >= width or shape[4] >= height for shape in written)
        findings.require(on_edge and written, f"{path.name}: pin {name} does not lie on the die edge")
    extra = sorted(set(lef["pins"]) - set(layout["pins"]))
    findings.require(not extra, f"{path.name}: pins that the DEF lacks: {extra[:10]}")
    types = routing_layers(args.tech_lef)
    for layer in args.obstruction_layers:
        rects = lef["obstructions"].get(layer, [])
        findings.require((0.0, 0.0, width, height) in rects, f"{path.name}: {layer} is not blocked over the die")
    for layer in lef["obstructions"]:
        if layer in args.obstruction_layers:
            continue
        findings.require(types.get(layer) != "ROUTING", f"{path.name}: obstruction on routing layer {layer}")
    others = sorted(layer for layer in lef["obstructions"] if layer not in args.obstruction_layers)
    signal_layers = sorted({shape[0] for name, pin in lef["pins"].items() for shape in pin["shapes"]
                            if layout["pins"].get(name, {}).get("use") not in ("POWER", "GROUND")})
    return {"pins": len(lef["pins"]), "signal_layers": signal_layers, "other_obstructions": others,
            "size": lef["size"]}


# LIBERTY
def read_liberty(path):
    text = path.read_text()
    library = re.search(r"^library \((\S+)\)", text, re.M)
    cell = re.search(r'^\s*cell \("?([^")]+)"?\)', text, re.M)
    voltage = re.search(r"nom_voltage : ([0-9.]+);", text)
    temperature = re.search(r"nom_temperature : (-?[0-9.]+);", text)
    pins = {}
    if cell:
        body = text[cell.start():]
        for block in re.split(r'\n    pin\(', body)[1:]:
            name = block[:block.index(")")].strip('"')
            pins[name] = re.findall(r'timing_type : (\w+);', block)
    supplies = re.findall(r'pg_pin\("?(\w+)"?\)', text)
    return {"library": library and library.group(1), "cell": cell and cell.group(1), "pins": pins,
            "voltage": voltage and float(voltage.group(1)), "temperature": temperature and float(temperature.group(1)),
            "supplies": supplies}


def liberty_tokens(path, mode):
    tokens = []
    for line in path.read_text().splitlines():
        if line.lstrip().startswith("/*"):
            continue
        tokens.extend(re.findall(r"-?\d+\.?\d*(?:e-?\d+)?|[A-Za-z_][\w\[\]]*|\S", line.replace(f"_{mode}_", "_MODE_")))
    return tokens


def compare_models(handed, other, tolerance, findings):
    first, second = liberty_tokens(handed, "func"), liberty_tokens(other, "shift")
    if not findings.require(len(first) == len(second), f"{other.name} and {handed.name} differ in structure"):
        return None
    worst = 0.0
    for a, b in zip(first, second):
        try:
            x, y = float(a), float(b)
        except ValueError:
            if not findings.require(a == b, f"{other.name} and {handed.name} differ: {a} against {b}"):
                return None
            continue
        difference = abs(x - y)
        worst = max(worst, difference)
        findings.require(difference <= max(tolerance, 0.01 * abs(x)),
                         f"{other.name} differs from {handed.name} by {difference:.3f} ({a} against {b})")
    return worst


# NETLIST
def read_netlist(path):
    text = path.read_text()
    header = re.search(r"module (\S+) \(([^;]*)\);", text)
    ports = set()
    for found in re.finditer(r"^ (input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\S+);", text, re.M):
        if found.group(2):
            high, low = int(found.group(3)), int(found.group(4))
            ports.update(f"{found.group(5)}[{index}]" for index in range(min(high, low), max(high, low) + 1))
        else:
            ports.add(found.group(5))
    instances = len(re.findall(r"^ [A-Za-z_]\w* (?:\\\S+|[A-Za-z_]\S*) \(", text, re.M))
    return {"module": header and header.group(1), "ports": ports, "instances": instances}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", type=Path, required=True)
    parser.add_argument("--final", type=Path, required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--model-mode", required=True)
    parser.add_argument("--handed-modes", nargs="+", default=[],
                        help="further modes whose timing models are handed off beside the model mode's")
    parser.add_argument("--obstruction-layers", nargs="+", required=True)
    parser.add_argument("--supply-layers", nargs="+", required=True)
    parser.add_argument("--tolerance", type=float, required=True)
    args = parser.parse_args()

    handoff, work, design = args.handoff, args.handoff / "work", args.design
    findings = Findings()
    views = []

    def view(path, kind, mode="", corner="", empty_ok=False):
        if not findings.require(path.is_file(), f"{path.relative_to(handoff)} was not written"):
            return False
        if not empty_ok and not findings.require(path.stat().st_size > 0, f"{path.relative_to(handoff)} is empty"):
            return False
        views.append((path, kind, mode, corner))
        return True

    layout = read_def(args.final / f"{design}.def")
    width, height = layout["die"][2] - layout["die"][0], layout["die"][3] - layout["die"][1]
    signal_ports = {name for name, pin in layout["pins"].items() if pin["use"] not in ("POWER", "GROUND")}

    # GDS
    gds = handoff / "gds" / f"{design}.gds"
    if view(gds, "GDS, merged stream"):
        stream = klayout.db.Layout()
        stream.read(str(gds))
        tops = [cell.name for cell in stream.top_cells()]
        findings.require(tops == [design], f"{gds.name}: top cells {tops}")
        if tops == [design]:
            box = stream.top_cell().dbbox()
            findings.require(abs(box.width() - width) < 1e-6 and abs(box.height() - height) < 1e-6,
                             f"{gds.name}: extent {box} differs from the die")
        macro = stream.cell(args.macro)
        placed = sum(1 for inst in stream.top_cell().each_inst() if inst.cell.name == args.macro) if tops == [design] else 0
        findings.require(macro is not None and macro.is_empty(), f"{gds.name}: {args.macro} is missing or not empty")
        findings.require(placed == layout["macros"].get(args.macro, 0),
                         f"{gds.name}: {placed} {args.macro} placed, the DEF has {layout['macros'].get(args.macro, 0)}")

    # LEF
    lef = handoff / "lef" / f"{design}.lef"
    abstract = check_lef(lef, layout, args, findings) if view(lef, "LEF abstract") else None

    # LIBERTY
    libraries = {}
    model_difference = {}
    for corner in args.corners:
        path = handoff / "lib" / f"{design}_{args.model_mode}_{corner}.lib"
        if not view(path, "Liberty timing model", args.model_mode, corner):
            continue
        model = read_liberty(path)
        libraries[corner] = model
        findings.require(model["cell"] == design, f"{path.name}: cell {model['cell']}, {design} expected")
        missing = sorted(signal_ports - set(model["pins"]))
        findings.require(not missing, f"{path.name}: ports without a pin: {missing[:10]}")
        findings.require(set(model["supplies"]) >= {"VDD", "VSS"}, f"{path.name}: supply pins {model['supplies']}")
        findings.require(model["voltage"] is not None and model["temperature"] is not None, f"{path.name}: no nominal conditions")
        for mode in args.modes:
            if mode == args.model_mode:
                continue
            if mode in args.handed_modes:
                handed = handoff / "lib" / f"{design}_{mode}_{corner}.lib"
                if view(handed, "Liberty timing model", mode, corner):
                    other = read_liberty(handed)
                    findings.require(other["cell"] == design, f"{handed.name}: cell {other['cell']}, {design} expected")
                    missing = sorted(signal_ports - set(other["pins"]))
                    findings.require(not missing, f"{handed.name}: ports without a pin: {missing[:10]}")
                continue
            other = work / f"{design}_{mode}_{corner}.lib"
            if findings.require(other.is_file() and other.stat().st_size > 0, f"{other.name}, the model for the comparison, was not written"):
                model_difference[(mode, corner)] = compare_models(path, other, args.tolerance, findings)

    # MODEL CORRECTIONS
    corrections = {}
    for corner, model in libraries.items():
        path = work / f"{design}_{args.model_mode}_{corner}_corrections.tsv"
        if not findings.require(path.is_file(), f"{path.name}, the record of the model's corrections, was not written"):
            continue
        rows = read_tsv(path)
        corrections[corner] = rows
        corrected = {(row["port"], row["check"]) for row in rows}
        for name, arcs in model["pins"].items():
            if "rising_edge" in arcs or "falling_edge" in arcs:
                missing = [check for check in ("max", "min") if (name, check) not in corrected]
                findings.require(not missing, f"{path.name}: clock-to-output arcs of {name} not corrected for {missing}")

    # NETLISTS
    netlists = {}
    for name, kind, supplies in ((f"{design}.v", "Verilog netlist", False), (f"{design}_pg.v", "Verilog netlist with supply pins", True)):
        path = handoff / "netlist" / name
        if not view(path, kind):
            continue
        netlist = read_netlist(path)
        netlists[name] = netlist
        expected = set(layout["pins"]) if supplies else signal_ports
        findings.require(netlist["module"] == design, f"{name}: module {netlist['module']}")
        findings.require(netlist["ports"] == expected, f"{name}: ports differ from the DEF: "
                         f"{sorted(netlist['ports'] ^ expected)[:10]}")
    if len(netlists) == 2:
        counts = {name: netlist["instances"] for name, netlist in netlists.items()}
        findings.require(len(set(counts.values())) == 1 and min(counts.values()) > 0, f"instance counts differ: {counts}")

    # SPEF
    for corner in args.corners:
        path = handoff / "spef" / f"{design}_{corner}.spef"
        if view(path, "SPEF", "", corner):
            with open(path) as handle:
                head = handle.read(4096)
            findings.require(f'*DESIGN "{design}"' in head, f"{path.name}: no *DESIGN \"{design}\" in its header")

    # SDC
    comparison = []
    latency = []
    for mode in args.modes:
        reference = {(row[1], row[2]): float(row[3]) for row in csv.reader(open(work / f"sdc_{mode}_reference.tsv"), delimiter="\t")}
        for row in read_tsv(args.final / f"timing_{mode}.txt"):
            for check, column in (("setup", "setup_wns_ps"), ("hold", "hold_wns_ps")):
                ours = reference.get((row["corner"], check))
                findings.require(ours is not None and abs(ours - float(row[column])) <= 0.1 + 1e-9,
                                 f"{mode} {row['corner']} {check}: the project SDC gives {ours} here, the final report {row[column]}")
        latency += read_tsv(work / f"sdc_{mode}_latency.tsv")
        for corner in args.corners:
            path = handoff / "sdc" / f"{design}_{mode}_{corner}.sdc"
            if view(path, "SDC", mode, corner):
                text = path.read_text()
                for word in ("source", "-reference_pin", "at_mean_arrival", "mean_clock_arrival", "/opt/"):
                    findings.require(word not in text, f"{path.name} still holds '{word}'")
                findings.require(re.search(r"^create_clock ", text, re.M), f"{path.name} creates no clock")
            result = work / f"sdc_check_{mode}_{corner}.tsv"
            if findings.require(result.is_file(), f"no SDC comparison for {mode} at {corner}"):
                rows = read_tsv(result)
                findings.require({row["slack"] for row in rows} >= {"setup", "hold"}, f"{result.name} lacks setup or hold")
                for row in rows:
                    findings.require(row["verdict"] in ("same", "lower"), f"{mode} {corner} {row['slack']}: {row['verdict']}")
                comparison += rows

    # REPORTS
    reports = handoff / "reports"
    for name in ("SS", "FF"):
        path = reports / f"stall_broadcast_{name}.rpt"
        if view(path, "stall and key-broadcast report", "func", "slow" if name == "SS" else "fast"):
            findings.require("endpoints, worst" in path.read_text(), f"{path.name} has no summary line")
    for mode in args.modes:
        summary = reports / f"timing_{mode}.txt"
        view(summary, "timing summary", mode)
        rows = {row["corner"]: row for row in read_tsv(summary)} if summary.is_file() else {}
        for corner in args.corners:
            for kind in ("setup", "hold", "skew"):
                view(reports / f"{mode}_{corner}_{kind}.txt", f"{kind} report", mode, corner)
            # The limit report lists violators only, so it is empty on a clean layout.
            clean = corner in rows and rows[corner]["limit_violations"] == "0"
            view(reports / f"{mode}_{corner}_limits.txt", "slew, capacitance and fanout violators", mode, corner, empty_ok=clean)

    # RECORD
    database = args.final / f"{design}.odb"
    written = datetime.datetime.fromtimestamp(database.stat().st_mtime, datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True).stdout.strip()
    with open(handoff / "views.tsv", "w") as handle:
        handle.write("file\tview\tmode\tcorner\tbytes\tsha256\n")
        for path, kind, mode, corner in views:
            handle.write(f"{path.relative_to(handoff)}\t{kind}\t{mode}\t{corner}\t{path.stat().st_size}\t{sha256(path)}\n")

    corners = {corner: f"{model['voltage']:.2f} V, {model['temperature']:.0f} C" for corner, model in libraries.items()}
    view_rows = [(str(path.relative_to(handoff)), kind, mode or "-", corner or "-", size_text(path))
                 for path, kind, mode, corner in views if path.parent.name != "reports"]
    report_rows = [(str(path.relative_to(handoff)), kind, mode or "-", corner or "-", size_text(path))
                   for path, kind, mode, corner in views if path.parent.name == "reports"]
    latency_rows = [(row["mode"], row["corner"], row["clock"], row["reference_pin"], f"{float(row['early_ps']):.1f}",
                     f"{float(row['late_ps']):.1f}") for row in latency]
    comparison_rows = [(row["mode"], row["corner"], row["slack"], row["project_sdc_ps"], row["handoff_sdc_ps"],
                        row["difference_ps"], row["verdict"]) for row in comparison]
    model_rows = [(mode, corner, "-" if worst is None else f"{worst:.3f}") for (mode, corner), worst in model_difference.items()]
    unarced = sorted(name for name, arcs in (libraries.get(args.corners[0]) or {"pins": {}})["pins"].items() if not arcs)
    correction_rows = []
    for corner, rows in corrections.items():
        spans = {}
        for check in ("max", "min"):
            ratios = [float(row["derate_ratio"]) for row in rows if row["check"] == check]
            spans[check] = f"{min(ratios):.4f} to {max(ratios):.4f}" if ratios else "-"
        credits = [float(row["credit_ps"]) for row in rows if row["check"] in ("max", "min")]
        latency = [f"{row['port']} {float(row['ignored_latency_ps']):.1f}" for row in rows
                   if float(row["ignored_latency_ps"]) > 0]
        guards = sorted({row["guard_ps"] for row in rows if row["check"] != "max"})
        correction_rows.append((corner, sum(row["check"] == "max" for row in rows), spans["max"], spans["min"],
                                f"{min(credits):.1f} to {max(credits):.1f}" if credits else "-",
                                ", ".join(latency) or "-", ", ".join(guards) or "-"))

    macros = layout["macros"].get(args.macro, 0)
    supply = " and ".join(args.supply_layers)
    signal_layers = " and ".join(abstract["signal_layers"]) if abstract else "-"
    implants = ", ".join(abstract["other_obstructions"]) if abstract else "-"
    sections = [
        "Sablefish-SMP hand-off views\n============================",
        fill(f"These are the views of the flat block {design} for chip integration. They were rebuilt by "
             f"'make handoff' from the final database of run {args.run} ({database}, written {written}, "
             f"sha256 {sha256(database)[:12]}), with the repository at commit {commit}"
             f"{' with local changes' if changed else ''}. The die is {width:.2f} x {height:.2f} um. "
             f"The corners are slow (SS, {corners.get('slow', 'not read')}) and fast (FF, "
             f"{corners.get('fast', 'not read')}), and the modes func and shift."),
        "Views\n-----",
        table(("File", "View", "Mode", "Corner", "Size"), view_rows),
        fill(f"The GDS is the flow's merged stream. Its {macros} {args.macro} instances are empty cells, because "
             f"the kit gives the SRAM as LEF and Liberty only."),
        fill(f"The LEF abstract is the size of the die and has {abstract['pins'] if abstract else 0} pins: the "
             f"signal pins on {signal_layers} at the die edge, and VDD and VSS on {supply}. Every layer from "
             f"{args.obstruction_layers[0]} to {args.obstruction_layers[-1]} is blocked over the whole die. The "
             f"writer also blocks the Vt implant layers that the cells draw ({implants}), which carry no wires. "
             f"The grid's shapes on {supply} are the supply pins, so they were kept out of the obstructions."),
        fill(f"Each timing model was written in a session of its own, with only its corner's Liberty and SPEF "
             f"loaded, under the hand-off SDC of the {args.model_mode} mode less the driving cell of the clock "
             f"ports. The models carry the SDC's derates, so the top should not derate the block's arcs again. "
             f"These ports have no arc: {', '.join(unarced) if unarced else 'none'}. scan_en is held by case "
             f"analysis in both modes, paddr[1:0] is not read and the upper tok_data bits are constant."),
        fill("The model writer leaves the derates out of the clock-to-output arcs, and it subtracts the capture "
             "latency from every setup check, also where the SDC's bound ignores that latency. "
             "flow/handoff_liberty.tcl therefore corrects each model after writing it. "
             "Each clock-to-output table is scaled by the ratio of its path's derated arrival to the plain one. "
             "The late tables then lose, and the early tables gain, the block's reconvergence credit of its own "
             "clock path, which the hand-off SDC's plain output delays lack. The setup checks of inputs bounded by "
             "set_max_delay -ignore_clock_latency (the reset pins) have that latency added back, so they are timed "
             "as in the block. Every check and early table carries a guard against the top's port drivers, which see "
             "the model's pin capacitance where the block's drivers see the extracted nets. Each correction is "
             "listed in work/*_corrections.tsv."),
        table(("Corner", "Outputs", "Late ratio", "Early ratio", "Credit (ps)", "Latency added (ps)", "Guard (ps)"),
              correction_rows),
        fill("The SPEF files are the final stage's extraction, from which the sign-off figures were read. The "
             "kit has one set of extraction rules, so both corners have the same wires."),
        "Port budgets\n------------",
        fill("The project's SDC gives each port budget against the clock arrival at one register of the built "
             "tree, which the budget helper picks at run time. That arrival differs between the corners, so the "
             "hand-off SDC has one file for each mode and corner. An input's delay there is the budget plus the "
             "late arrival (-max) or the early arrival (-min), and an output's delay is the budget less the early "
             "arrival (-max) or the late arrival (-min)."),
        table(("Mode", "Corner", "Clock", "Reference pin", "Early (ps)", "Late (ps)"), latency_rows),
        "SDC check\n---------",
        fill(f"Each hand-off SDC was read into a fresh session with one corner, the final database and its SPEF. "
             f"Its worst slacks, the arrival at every input and the required time at every output were compared "
             f"with those of the project's SDC in a two-corner session like the final stage's. All must agree "
             f"within {args.tolerance} ps, except the slack of output paths, which may be lower. The project's SDC "
             f"times an output against a pin inside the tree, which gives the path the reconvergence credit of "
             f"the block's own clock trunk. A plain number carries no such credit, and the top's capture clock "
             f"does not share that trunk. The credit is left out of the required times that are compared."),
        table(("Mode", "Corner", "Figure", "Project SDC (ps)", "Hand-off SDC (ps)", "Difference (ps)", "Verdict"),
              comparison_rows),
        "Reports\n-------",
        table(("File", "Report", "Mode", "Corner", "Size"), report_rows),
        fill("The stall and key-broadcast reports come from 'make stall-broadcast' on the final database. The "
             "timing reports are the final stage's own, and a limit report is empty when nothing is over."),
        "Views not handed off\n--------------------",
        fill(f"- A layout of {args.macro}. The kit has none, so the GDS holds empty cells that integration must "
             f"replace or accept as they are.", indent="  "),
    ]
    if model_rows:
        sections += [
            fill(f"- Timing models of the shift mode. The func model already has the scan_in setup and hold "
                 f"checks and the scan_out arcs that the chains need at the top, and the shift model differs from "
                 f"it by at most the figures below (1% or {args.tolerance} ps is allowed). The target fails when "
                 f"that no longer holds, and the shift models must then be handed off.", indent="  "),
            table(("Mode", "Corner", "Largest difference"), model_rows),
        ]
    else:
        sections.append(fill(f"The timing models of the modes {', '.join(args.handed_modes)} are handed off beside "
                             f"those of the {args.model_mode} mode, written in the same way under their own "
                             f"hand-off SDC.", indent=""))
    text = "\n\n".join(sections) + "\n"
    (handoff / "README.txt").write_text(text)

    print(f"handoff: {len(views)} views and reports in {handoff}")
    if findings.failures:
        print(f"handoff: FAIL, {len(findings.failures)} findings")
        sys.exit(1)
    print("handoff: every view written and checked")


if __name__ == "__main__":
    main()

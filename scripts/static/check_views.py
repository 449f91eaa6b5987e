#!/usr/bin/env python3
# Cross-check of the hand-off views

import argparse
import os
import re
import shlex
import subprocess
import sys


class ViewError(Exception):
    pass


def progress(message):
    print(f"-- {message}", flush=True)


def report(item, compared, mismatches, note=""):
    line = f"{item:<22} {compared:7d} compared {len(mismatches):6d} mismatched"
    if note:
        line += f"  ({note})"
    print(line, flush=True)
    for mismatch in mismatches[:5]:
        print(f"    {mismatch}")
    if len(mismatches) > 5:
        print(f"    and {len(mismatches) - 5} more")
    return [f"{item}: {mismatch}" for mismatch in mismatches]


def need(path):
    if not os.path.isfile(path):
        raise ViewError(f"cannot read {path}: no such file")
    return path


def run_tool(command, script, environment, log):
    full_environment = dict(os.environ)
    full_environment.update(environment)
    with open(log, "w") as output:
        result = subprocess.run(command + [script], stdout=output, stderr=subprocess.STDOUT,
                                env=full_environment)
    if result.returncode != 0:
        with open(log) as output:
            tail = [line.rstrip() for line in output.readlines() if "Warning" not in line][-5:]
        for line in tail:
            print(f"    {line}")
        raise ViewError(f"{os.path.basename(script)} failed with status {result.returncode} (log {log})")


# LEF abstract

def read_lef(path):
    macro = {"name": None, "foreign": None, "origin": (0.0, 0.0), "size": None, "pins": {}}
    stack = []
    pin = None
    layer = None
    number = 0

    def fail(reason):
        raise ViewError(f"cannot parse {path} line {number}: {reason}")

    for number, raw in enumerate(open(need(path)), 1):
        words = raw.split("#")[0].replace(";", " ; ").split()
        if not words:
            continue
        keyword = words[0]
        context = stack[-1] if stack else None
        if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and context is None:
            continue
        if keyword == "UNITS" and context is None:
            stack.append("UNITS")
        elif keyword == "DATABASE" and context == "UNITS":
            continue
        elif keyword == "MACRO" and context is None and len(words) == 2:
            if macro["name"] is not None:
                fail("a second MACRO")
            macro["name"] = words[1]
            stack.append("MACRO")
        elif keyword == "FOREIGN" and context == "MACRO":
            macro["foreign"] = (words[1], float(words[2]), float(words[3])) if len(words) >= 5 else (words[1], 0.0, 0.0)
        elif keyword in ("CLASS", "SYMMETRY", "SITE") and context == "MACRO":
            continue
        elif keyword == "ORIGIN" and context == "MACRO" and len(words) == 4:
            macro["origin"] = (float(words[1]), float(words[2]))
        elif keyword == "SIZE" and context == "MACRO" and len(words) == 5 and words[2] == "BY":
            macro["size"] = (float(words[1]), float(words[3]))
        elif keyword == "PIN" and context == "MACRO" and len(words) == 2:
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            macro["pins"][words[1]] = pin
            stack.append("PIN")
        elif keyword == "DIRECTION" and context == "PIN":
            pin["direction"] = words[1]
        elif keyword == "USE" and context == "PIN":
            pin["use"] = words[1]
        elif keyword == "SHAPE" and context == "PIN":
            continue
        elif keyword == "PORT" and context == "PIN" and len(words) == 1:
            stack.append("PORT")
            layer = None
        elif keyword == "OBS" and context == "MACRO" and len(words) == 1:
            stack.append("OBS")
            layer = None
        elif keyword == "LAYER" and context in ("PORT", "OBS") and len(words) == 3:
            layer = words[1]
        elif keyword == "RECT" and context in ("PORT", "OBS") and len(words) == 6 and layer:
            try:
                box = tuple(float(word) for word in words[1:5])
            except ValueError:
                fail("a RECT without four coordinates")
            if context == "PORT":
                pin["shapes"].append((layer, box))
        elif keyword == "END" and context is not None:
            stack.pop()
            if context == "MACRO" and words[1:2] != [macro["name"]]:
                fail("END does not close the MACRO")
        elif keyword == "END" and words[1:2] == ["LIBRARY"] and context is None:
            continue
        else:
            fail(f"unexpected '{raw.strip()}'")
    if stack:
        raise ViewError(f"cannot parse {path}: {stack[-1]} not closed at the end of the file")
    if macro["name"] is None or macro["size"] is None:
        raise ViewError(f"cannot parse {path}: no MACRO with a SIZE")
    return macro


# Layer map of the kit

def read_layer_map(technology, properties):
    text = open(need(technology)).read()
    section = re.search(r"<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>", text, re.S)
    if not section:
        raise ViewError(f"cannot parse {technology}: no LEF/DEF layer map")
    layer_map = {}
    for name, layer, datatype in re.findall(r"'(\S+)\s*:\s*(\d+)/(\d+)'", section.group(1)):
        layer_map[name] = (int(layer), int(datatype))
    if not layer_map:
        raise ViewError(f"cannot parse {technology}: empty LEF/DEF layer map")

    # Take the names of the kit's layer properties, which say what each
    # datatype is
    names = {}
    text = open(need(properties)).read()
    for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        name = re.search(r"<name>(.*?)</name>", block)
        source = re.search(r"<source>(\d+)/(\d+)@", block)
        if name and source:
            names[(int(source.group(1)), int(source.group(2)))] = " ".join(name.group(1).split()[3:])
    return layer_map, names


def gds_layers(layer_name, layer_map, names):
    purposes = {}
    for suffix, purpose in (("", "drawing"), (".PIN", "pin"), (".LABEL", "label")):
        key = layer_name + suffix
        if key not in layer_map:
            raise ViewError(f"the layer map has no {key}")
        found = names.get(layer_map[key])
        if found != f"{layer_name} {purpose}":
            raise ViewError(f"the layer map puts {key} on {layer_map[key][0]}/{layer_map[key][1]}, "
                            f"which the layer properties name '{found}'")
        purposes[purpose] = layer_map[key]
    return purposes


# LEF against GDS

def check_layout(arguments, macro, failures):
    import klayout.db as db

    progress(f"reading {arguments.gds}")
    layout = db.Layout()
    try:
        layout.read(need(arguments.gds))
    except RuntimeError as error:
        raise ViewError(f"cannot read {arguments.gds}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != macro["name"]:
        raise ViewError(f"the GDS top cells are {[cell.name for cell in tops]}, the LEF macro is {macro['name']}")
    top = tops[0]
    dbu = layout.dbu

    def to_dbu(value):
        return int(round(value / dbu))

    layer_map, names = read_layer_map(arguments.technology, arguments.properties)

    def index(layer_datatype):
        return layout.find_layer(db.LayerInfo(*layer_datatype))

    # Outline: the LEF's size at the origin against the boundary and extent
    if macro["origin"] != (0.0, 0.0) or (macro["foreign"] and macro["foreign"][1:] != (0.0, 0.0)):
        raise ViewError(f"the LEF places its ORIGIN or FOREIGN point away from 0 0, which this check does not handle")
    width, height = macro["size"]
    outline = db.Box(0, 0, to_dbu(width), to_dbu(height))
    mismatches = []
    boundaries = []
    for name in ("DIEAREA", "BOUNDARY"):
        if name in layer_map and index(layer_map[name]) is not None:
            boundaries += [shape.bbox() for shape in top.shapes(index(layer_map[name])).each()]
    if not boundaries:
        mismatches.append("no boundary shape in the top cell")
    for box in boundaries:
        if box != outline:
            mismatches.append(f"boundary {box.to_dtype(dbu)} against LEF {outline.to_dtype(dbu)}")
    if top.bbox() != outline:
        mismatches.append(f"extent {top.bbox().to_dtype(dbu)} against LEF {outline.to_dtype(dbu)}")
    failures += report("outline", 1 + len(boundaries), mismatches, f"{width:g} x {height:g} um")

    # Index the top cell's labels by layer and text
    labels = {}
    label_layers = {}
    for layer_name in sorted({layer for pin in macro["pins"].values() for layer, box in pin["shapes"]}):
        purposes = gds_layers(layer_name, layer_map, names)
        label_layers[layer_name] = purposes
        label_index = index(purposes["label"])
        if label_index is None:
            continue
        for shape in top.shapes(label_index).each():
            if shape.is_text():
                labels.setdefault((layer_name, shape.text_string), []).append(shape.text_pos)

    def covered(box, layer_datatype):
        layer_index = index(layer_datatype)
        if layer_index is None:
            return False
        cover = db.Region(top.begin_shapes_rec_touching(layer_index, box))
        return (db.Region(box) - cover).is_empty()

    # Pin shapes: every LEF rectangle on the pin datatype, a label of the
    # pin's name inside one of them, and drawn metal under the label and in
    # every rectangle. The pin datatype alone connects nothing, so a pin
    # stub beyond the end of its wire counts as a mismatch.
    shape_mismatches = []
    label_mismatches = []
    metal_mismatches = []
    shape_count = 0
    label_count = 0
    for pin_name, pin in sorted(macro["pins"].items()):
        for layer_name in sorted({layer for layer, box in pin["shapes"]}):
            purposes = label_layers[layer_name]
            boxes = [db.Box(*(to_dbu(value) for value in box)) for layer, box in pin["shapes"] if layer == layer_name]
            for box in boxes:
                shape_count += 1
                if not covered(box, purposes["pin"]):
                    shape_mismatches.append(f"{pin_name} {layer_name} {box.to_dtype(dbu)} not on the pin datatype")
                if not covered(box, purposes["drawing"]):
                    metal_mismatches.append(f"{pin_name} {layer_name} {box.to_dtype(dbu)} not all drawn metal")

            label_count += 1
            points = labels.get((layer_name, pin_name), [])
            inside = [point for point in points if any(box.contains(point) for box in boxes)]
            if not points:
                label_mismatches.append(f"{pin_name}: no label on {layer_name}")
            elif not inside:
                label_mismatches.append(f"{pin_name}: label on {layer_name} at {points[0].to_dtype(dbu)} "
                                        f"outside the LEF rectangles, first {boxes[0].to_dtype(dbu)}")
            elif not any(covered(db.Box(point, point).enlarged(1, 1), purposes["drawing"]) for point in inside):
                metal_mismatches.append(f"{pin_name}: no drawn metal under its label on {layer_name} "
                                        f"at {inside[0].to_dtype(dbu)}")
    failures += report("pin_shapes", shape_count, shape_mismatches)
    failures += report("pin_labels", label_count, label_mismatches, f"{len(macro['pins'])} LEF pins")
    failures += report("pin_metal", shape_count + label_count, metal_mismatches, "rectangles and labels")

    # Labels in the GDS that name no LEF pin of their layer
    extra = []
    count = 0
    for (layer_name, text), points in sorted(labels.items()):
        count += 1
        pin = macro["pins"].get(text)
        if pin is None or layer_name not in {layer for layer, box in pin["shapes"]}:
            extra.append(f"label {text} on {layer_name} at {points[0].to_dtype(dbu)} is no LEF pin of that layer")
    failures += report("gds_labels", count, extra)


# Verilog netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\]:;,.=]|\S")


def plain(name):
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\\(.)", r"\1", name)


def read_netlist(path):
    progress(f"reading {path}")
    text = open(need(path)).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    netlist = {"module": None, "ports": {}, "order": [], "ranges": {}, "instances": {}, "assigns": 0}
    statement = []
    modules = 0

    def fail(reason):
        words = " ".join(statement[:8])
        raise ViewError(f"cannot parse {path}: {reason} in '{words}'")

    for token in TOKEN.findall(text):
        if token == "endmodule" and not statement:
            modules += 1
            continue
        statement.append(token)
        if token != ";":
            continue
        head = statement[0]
        if head == "module":
            if netlist["module"] is not None:
                fail("a second module")
            netlist["module"] = plain(statement[1])
        elif head in ("input", "output", "inout"):
            rest = statement[1:-1]
            bits = [None]
            width = None
            if rest[:1] == ["["]:
                if len(rest) < 5 or rest[2] != ":" or rest[4] != "]":
                    fail("an unknown range")
                high, low = int(rest[1]), int(rest[3])
                width = (high, low)
                step = 1 if high >= low else -1
                bits = list(range(low, high + step, step))
                rest = rest[5:]
            for name in [plain(word) for word in rest if word != ","]:
                netlist["order"].append(name)
                netlist["ranges"][name] = (head, width)
                for bit in bits:
                    netlist["ports"][name if bit is None else f"{name}[{bit}]"] = head
        elif head == "wire":
            pass
        elif head == "assign":
            netlist["assigns"] += 1
        elif len(statement) >= 4 and statement[2] == "(" and statement[-2] == ")":
            if not re.fullmatch(r"\\?\S+", head) or head in ("reg", "always", "initial", "parameter", "localparam"):
                fail("an unknown statement")
            name = plain(statement[1])
            if name in netlist["instances"]:
                fail(f"instance {name} twice")
            netlist["instances"][name] = plain(head)
        else:
            fail("an unknown statement")
        statement = []
    if statement:
        fail("an unfinished statement at the end of the file")
    if netlist["module"] is None or modules != 1:
        raise ViewError(f"cannot parse {path}: {modules} modules, expected exactly one")
    return netlist


# Netlist against database and LEF

def read_database(arguments, work):
    result = os.path.join(work, "database.txt")
    progress(f"listing {arguments.database}")
    run_tool(shlex.split(arguments.openroad), os.path.join(arguments.scripts, "views_database.tcl"),
             {"DESIGN": arguments.level, "BUILD_DIR": os.path.join(work, "session"),
              "CHECK_DB": need(arguments.database), "RESULT": result},
             os.path.join(work, "database.log"))
    database = {"block": None, "instances": {}, "terminals": {}}
    for number, line in enumerate(open(need(result)), 1):
        words = line.rstrip("\n").split("\t")
        kind, _, name = words[0].partition(" ")
        if kind == "block" and len(words) == 1:
            database["block"] = name
        elif kind == "instance" and len(words) == 3:
            database["instances"][plain(name)] = (words[1], words[2])
        elif kind == "terminal" and len(words) == 3:
            database["terminals"][plain(name)] = (words[1], words[2])
        else:
            raise ViewError(f"cannot parse {result} line {number}")
    return database


PHYSICAL_TYPES = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP")
PHYSICAL_MASTERS = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def check_netlist(arguments, macro, netlist, database, failures):
    if netlist["module"] != arguments.level or database["block"] != arguments.level:
        raise ViewError(f"the netlist's module is {netlist['module']} and the database's block "
                        f"{database['block']}, expected {arguments.level}")

    # Every netlist instance in the database with the same master
    mismatches = []
    functional_first = sorted(netlist["instances"].items(),
                              key=lambda item: (bool(PHYSICAL_MASTERS.match(item[1])), item[0]))
    for name, cell in functional_first:
        found = database["instances"].get(name)
        if found is None:
            mismatches.append(f"{name} ({cell}) is not in the database")
        elif found[0] != cell:
            mismatches.append(f"{name} is {cell} in the netlist and {found[0]} in the database")
    failures += report("netlist_instances", len(netlist["instances"]), mismatches)

    # Every functional database instance in the netlist, fill, decap and
    # tap cells left out
    mismatches = []
    left_out = {}
    compared = 0
    for name, (master, kind) in sorted(database["instances"].items()):
        if kind.startswith(PHYSICAL_TYPES) or PHYSICAL_MASTERS.match(master):
            left_out[master] = left_out.get(master, 0) + 1
            continue
        compared += 1
        if name not in netlist["instances"]:
            mismatches.append(f"{name} ({master}) is not in the netlist")
    note = f"{sum(left_out.values())} physical cells left out, masters {' '.join(sorted(left_out))}"
    failures += report("database_instances", compared, mismatches, note)

    # Ports of the netlist, pins of the LEF and terminals of the database
    directions = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}
    supplies = ("POWER", "GROUND")
    netlist_ports = {name: directions[direction] for name, direction in netlist["ports"].items()}
    lef_signals = {name: pin["direction"] for name, pin in macro["pins"].items() if pin["use"] not in supplies}
    lef_supplies = {name: pin["use"] for name, pin in macro["pins"].items() if pin["use"] in supplies}
    database_signals = {name: kind for name, (kind, use) in database["terminals"].items() if use not in supplies}
    database_supplies = {name: use for name, (kind, use) in database["terminals"].items() if use in supplies}
    mismatches = []
    for name in sorted(set(netlist_ports) | set(lef_signals) | set(database_signals)):
        found = [netlist_ports.get(name, "missing"), lef_signals.get(name, "missing"),
                 database_signals.get(name, "missing")]
        if len(set(found)) != 1:
            mismatches.append(f"{name}: netlist {found[0]}, LEF {found[1]}, database {found[2]}")
    for name in sorted(set(lef_supplies) | set(database_supplies)):
        found = [lef_supplies.get(name, "missing"), database_supplies.get(name, "missing")]
        if name in netlist_ports or len(set(found)) != 1:
            mismatches.append(f"{name}: supply in LEF {found[0]}, database {found[1]}, "
                              f"netlist {'port' if name in netlist_ports else 'no port'}")
    note = f"{len(lef_signals)} signal pins"
    if lef_supplies:
        note += f", supplies {' '.join(sorted(lef_supplies))} against LEF and database only"
    failures += report("ports", len(netlist_ports) + len(lef_supplies), mismatches, note)


# Constraints of the wrapper around the Liberty view

def sdc_statements(path):
    statements = []
    current = ""
    for line in open(need(path)):
        line = line.rstrip("\n")
        if not current and (not line.strip() or line.lstrip().startswith("#")):
            continue
        if line.endswith("\\"):
            current += line[:-1] + " "
            continue
        statements.append(" ".join((current + line).split()))
        current = ""
    if current:
        raise ViewError(f"cannot parse {path}: a continued line at the end of the file")
    return statements


REFERENCE = re.compile(r"-reference_pin \[get_pins \{([^}]+)\}\] ")
OBJECTS = re.compile(r"\[get_(\w+)\b")
PORT_DELAYS = ("set_input_delay", "set_output_delay")
KEPT = ("create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_clock_groups",
        "set_clock_latency", "set_clock_transition", "set_input_transition", "set_driving_cell", "set_load",
        "set_case_analysis", "set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay",
        "set_max_transition", "set_max_capacitance", "set_max_fanout", "set_fanout_load", "set_timing_derate")


def reference_pins(path):
    return sorted({match for statement in sdc_statements(path) for match in REFERENCE.findall(statement)})


def wrapper_constraints(path, arrivals, target):
    edges = {}
    unclocked = set()
    kept = 0
    internal = []
    lines = ["# Generated by check_views.py from " + path]
    for statement in sdc_statements(path):
        command = statement.split()[0]
        kinds = set(OBJECTS.findall(statement))
        if command == "current_design":
            continue
        if command == "create_clock":
            name = re.search(r"-name (\S+)", statement)
            period = re.search(r"-period (\S+)", statement)
            waveform = re.search(r"-waveform \{(\S+) (\S+)\}", statement)
            if not name or not period:
                raise ViewError(f"cannot parse {path}: '{statement[:80]}'")
            edges[name.group(1)] = (tuple(float(value) for value in waveform.groups()) if waveform
                                    else (0.0, float(period.group(1)) / 2))
        if command in PORT_DELAYS:
            reference = REFERENCE.search(statement)
            if reference:
                # Refer the delay to the clock port with the clock's arrival
                # at the reference pin, since the pin is inside the view
                words = REFERENCE.sub("", statement).split()
                clock = re.search(r"-clock \[get_clocks \{(\S+)\}\]", statement)
                if not clock or clock.group(1) not in edges:
                    raise ViewError(f"cannot translate '{statement[:100]}': unknown clock")
                fall = "-clock_fall" in words
                sides = [side for side in ("-min", "-max") if side in words] or ["-min", "-max"]
                words = [word for word in words if word not in ("-min", "-max", "-add_delay")]
                if words[-2] != "[get_ports":
                    raise ViewError(f"cannot translate '{statement[:100]}': not one port")
                for side in sides:
                    arrival = arrivals[reference.group(1)][(side, "fall" if fall else "rise")]
                    if arrival == "none":
                        raise ViewError(f"no clock arrives at the reference pin {reference.group(1)}")
                    latency = float(arrival) - edges[clock.group(1)][1 if fall else 0]
                    value = float(words[1]) + (latency if command == "set_input_delay" else -latency)
                    lines.append(" ".join([command, f"{value:.4f}"] + words[2:-2] + [side, "-add_delay"] + words[-2:]))
                kept += 1
                continue
        if "-ignore_clock_latency" in statement:
            unclocked.update(re.findall(r"\[get_ports \{([^}]+)\}\]", statement))
        if command in PORT_DELAYS or command in KEPT:
            if kinds <= {"ports", "clocks", "lib_cells"}:
                lines.append(statement)
                kept += 1
            else:
                internal.append(command)
            continue
        raise ViewError(f"cannot translate '{statement[:100]}' of {path}")
    with open(target, "w") as output:
        output.write("\n".join(lines) + "\n")
    return kept, internal, unclocked


def write_wrapper(netlist, level, target):
    lines = [f"// Generated by check_views.py: one instance of {level}", f"module {level}_wrapper ("]
    lines.append(",\n".join(f"  {name}" for name in netlist["order"]) + ");")
    for name in netlist["order"]:
        direction, width = netlist["ranges"][name]
        span = f" [{width[0]}:{width[1]}]" if width else ""
        lines.append(f"  {direction}{span} {name};")
    connections = ",\n".join(f"    .{name}({name})" for name in netlist["order"])
    lines.append(f"  {level} u_view (\n{connections});")
    lines.append("endmodule")
    with open(target, "w") as output:
        output.write("\n".join(lines) + "\n")


def read_timing(path):
    ports = {}
    arrivals = {}
    for number, line in enumerate(open(need(path)), 1):
        words = line.split()
        if words[:1] == ["port"] and len(words) == 5 and words[2] in ("input", "output"):
            ports[words[1]] = (words[2], words[3], words[4])
        elif words[:1] == ["port"] and len(words) in (3, 5):
            ports[words[1]] = (words[2], "none", "none")
        elif words[:1] == ["reference"] and len(words) == 6:
            arrivals[words[1]] = {("-max", "rise"): words[2], ("-max", "fall"): words[3],
                                  ("-min", "rise"): words[4], ("-min", "fall"): words[5]}
        else:
            raise ViewError(f"cannot parse {path} line {number}")
    return ports, arrivals


# Liberty against the layout's own timing

def check_timing(arguments, netlist, work, failures):
    sta = shlex.split(arguments.sta)
    script = os.path.join(arguments.scripts, "views_timing.tcl")
    sdc = need(os.path.join(arguments.handoff, f"{arguments.level}_func.sdc"))
    references = reference_pins(sdc)
    wrapper = os.path.join(work, f"{arguments.level}_wrapper.v")
    write_wrapper(netlist, arguments.level, wrapper)
    worst_by_corner = []
    for corner in arguments.corners:
        liberty = need(os.path.join(arguments.handoff, f"{arguments.level}_{corner}.lib"))
        blocks = [need(os.path.join(folder, f"{os.path.basename(os.path.normpath(folder))}_{corner}.lib"))
                  for folder in arguments.block]
        common = {"DESIGN": arguments.level, "BUILD_DIR": os.path.join(work, "session"), "CORNER": corner}

        # Time the level's own netlist with its parasitics
        progress(f"timing the netlist at the {corner} corner")
        layout_result = os.path.join(work, f"netlist_{corner}.txt")
        run_tool(sta, script, dict(common, VIEW="netlist", TOP=arguments.level, VIEW_LIBERTY=" ".join(blocks),
                                   NETLIST=os.path.join(arguments.handoff, f"{arguments.level}.v"),
                                   SPEF=need(os.path.join(arguments.handoff, f"{arguments.level}_{corner}.spef")),
                                   SDC=sdc, REFERENCE_PINS=" ".join(references), RESULT=layout_result),
                 os.path.join(work, f"netlist_{corner}.log"))
        layout_ports, arrivals = read_timing(layout_result)

        # Time one instance of the Liberty view under the same port constraints
        progress(f"timing the Liberty view at the {corner} corner")
        wrapper_sdc = os.path.join(work, f"wrapper_{corner}.sdc")
        kept, internal, unclocked = wrapper_constraints(sdc, arrivals, wrapper_sdc)
        view_result = os.path.join(work, f"view_{corner}.txt")
        run_tool(sta, script, dict(common, VIEW="view", TOP=f"{arguments.level}_wrapper", VIEW_LIBERTY=liberty,
                                   NETLIST=wrapper, SPEF="none", SDC=wrapper_sdc, REFERENCE_PINS="",
                                   RESULT=view_result),
                 os.path.join(work, f"view_{corner}.log"))
        view_ports, _ = read_timing(view_result)
        print(f"    wrapper constraints: {kept} kept, {len(internal)} on internal objects left to the view", flush=True)

        # A port under a delay limit that ignores clock latency is left out,
        # because a Liberty check arc always carries the view's clock latency
        if unclocked:
            print(f"{'unclocked ports':<22} {len(unclocked):7d} left out  ({' '.join(sorted(unclocked))}: "
                  f"delay limit without clock latency)", flush=True)

        # Compare each port's figures
        items = {"input": ("setup slack", "hold slack"), "output": ("late arrival", "early arrival")}
        for direction in ("input", "output"):
            for column, item in enumerate(items[direction]):
                mismatches = []
                worst = (0.0, "")
                compared = 0
                for name, (kind, *figures) in sorted(layout_ports.items()):
                    if kind != direction or name in unclocked:
                        continue
                    compared += 1
                    if name not in view_ports:
                        mismatches.append(f"{name} is no port of the wrapper")
                        continue
                    layout_figure = figures[column]
                    view_figure = view_ports[name][1 + column]
                    if "none" in (layout_figure, view_figure):
                        if layout_figure != view_figure:
                            mismatches.append(f"{name}: layout {layout_figure}, Liberty {view_figure}")
                        continue
                    difference = float(view_figure) - float(layout_figure)
                    if abs(difference) > abs(worst[0]):
                        worst = (difference, name)
                    if abs(difference) > arguments.tolerance:
                        mismatches.append(f"{name}: layout {layout_figure}, Liberty {view_figure} ps, "
                                          f"{difference:+.2f}")
                note = f"worst difference {worst[0]:+.2f} ps" + (f" at {worst[1]}" if worst[1] else "")
                failures += report(f"{corner} {item}", compared, mismatches, note)
                worst_by_corner.append((corner, item, worst))
    return worst_by_corner


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--handoff", required=True, help="hand-off folder of the level")
    parser.add_argument("--database", required=True, help="final database (.odb, or .def over the kit)")
    parser.add_argument("--block", nargs="*", default=[], help="hand-off folders of the blocks that the level instantiates")
    parser.add_argument("--corners", nargs="+", default=["slow", "typical", "fast"])
    parser.add_argument("--tolerance", type=float, default=5.0, help="ps")
    parser.add_argument("--work", required=True)
    parser.add_argument("--only", nargs="+", default=["layout", "netlist", "timing"])
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser.add_argument("--technology", default=f"{flow_home}/platforms/asap7/KLayout/asap7.lyt")
    parser.add_argument("--properties", default=f"{flow_home}/platforms/asap7/KLayout/asap7.lyp")
    parser.add_argument("--openroad", default="openroad -no_init -no_splash -exit -threads 2")
    parser.add_argument("--sta", default="sta -no_init -no_splash -exit -threads 2")
    parser.add_argument("--scripts", default=os.path.dirname(os.path.abspath(__file__)))
    arguments = parser.parse_args()
    arguments.gds = os.path.join(arguments.handoff, f"{arguments.level}.gds")
    os.makedirs(os.path.join(arguments.work, "session"), exist_ok=True)

    failures = []
    try:
        # Every view of the hand-off folder
        expected = [f"{arguments.level}{suffix}" for suffix in (".gds", ".lef", ".v", "_scan_chains.txt")]
        expected += [f"{arguments.level}_{corner}{kind}" for corner in arguments.corners for kind in (".lib", ".spef")]
        expected += [f"{arguments.level}_{mode}.sdc" for mode in ("func", "shift", "capture", "mbist")]
        for name in expected:
            need(os.path.join(arguments.handoff, name))
        print(f"{'files':<22} {len(expected):7d} present", flush=True)

        progress(f"reading {arguments.level}.lef")
        macro = read_lef(os.path.join(arguments.handoff, f"{arguments.level}.lef"))
        if macro["name"] != arguments.level:
            raise ViewError(f"the LEF's macro is {macro['name']}, expected {arguments.level}")
        if "layout" in arguments.only:
            check_layout(arguments, macro, failures)
        netlist = None
        if "netlist" in arguments.only or "timing" in arguments.only:
            netlist = read_netlist(os.path.join(arguments.handoff, f"{arguments.level}.v"))
        if "netlist" in arguments.only:
            database = read_database(arguments, arguments.work)
            check_netlist(arguments, macro, netlist, database, failures)
        if "timing" in arguments.only:
            check_timing(arguments, netlist, arguments.work, failures)
    except ViewError as error:
        if failures:
            print(f"FAIL views {arguments.level}: {failures[0]}, then the check stopped: {error}")
        else:
            print(f"FAIL views {arguments.level}: {error}")
        return 1
    if failures:
        more = f" and {len(failures) - 1} more mismatches" if len(failures) > 1 else ""
        print(f"FAIL views {arguments.level}: {failures[0]}{more}")
        return 1
    print(f"PASS views {arguments.level}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

"""Checks of one level's hand-off views: python3 check_views.py LYT FOLDER LEVEL [PARTITION ...]"""

import os
import re
import sys

import klayout.db as db

CORNERS = {"ss": (0.63, 100.0), "tt": (0.70, 25.0), "ff": (0.77, 0.0)}
DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout", "OUTPUT TRISTATE": "output"}

lyt, folder, level, *partitions = sys.argv[1:]
faults = []


def fault(check, text):
    faults.append(check)
    print(f"FAULT {check}: {text}")


def view(name):
    path = os.path.join(folder, name)
    if not os.path.exists(path):
        fault("files", f"{path} is missing")
        return None
    return path


# layer map
with open(lyt) as file:
    pairs = re.findall(r"'(\w+)(\.LABEL|\.PIN)? : (\d+)/(\d+)'", file.read())
layers = {}
for name, purpose, number, datatype in pairs:
    layers.setdefault(name, {})[purpose or "drawing"] = (int(number), int(datatype))


def read_lef(path):
    macro = {"pins": {}}
    pin = None
    layer = None
    with open(path) as file:
        for line in file:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro["name"] = words[1]
            elif words[0] == "SIZE" and pin is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "ORIGIN" and pin is None:
                macro["origin"] = (float(words[1]), float(words[2]))
            elif words[0] == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                macro["pins"][words[1]] = pin
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = " ".join(words[1:])
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                pin["shapes"].append((layer, tuple(float(value) for value in words[-4:])))
            elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] in macro["pins"]:
                pin = None
    return macro


def tokens(text):
    pattern = r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.+\-\[\]!*]+|\\\n|[(){}:;,]|\n'
    line = 1
    for match in re.finditer(pattern, text):
        token = match.group(0)
        if token in ("\n", "\\\n"):
            line += 1
            if token == "\n":
                yield ("newline", line - 1)
            continue
        yield (token.strip('"'), line)


def read_liberty(path):
    """Groups as (name, args, attributes, children); simple attributes without a semicolon are listed."""
    with open(path) as file:
        stream = [token for token in tokens(file.read())]
    missing = []
    position = 0

    def skip_newlines():
        nonlocal position
        while position < len(stream) and stream[position][0] == "newline":
            position += 1

    def group_body():
        nonlocal position
        attributes, children = {}, []
        while True:
            skip_newlines()
            word, line = stream[position]
            if word == "}":
                position += 1
                return attributes, children
            position += 1
            skip_newlines()
            mark = stream[position][0]
            if mark == ":":
                position += 1
                values = []
                while stream[position][0] not in (";", "newline", "}"):
                    values.append(stream[position][0])
                    position += 1
                if stream[position][0] != ";":
                    missing.append(f"{word} at line {line}")
                else:
                    position += 1
                attributes[word] = " ".join(values)
            elif mark == "(":
                position += 1
                args = []
                while stream[position][0] != ")":
                    if stream[position][0] not in (",", "newline"):
                        args.append(stream[position][0])
                    position += 1
                position += 1
                skip_newlines()
                if stream[position][0] == "{":
                    position += 1
                    inner_attributes, inner_children = group_body()
                    children.append((word, args, inner_attributes, inner_children))
                elif stream[position][0] == ";":
                    position += 1
                    attributes.setdefault(word, args)
                else:
                    missing.append(f"{word} at line {line}")
            else:
                raise ValueError(f"{path}: unexpected '{mark}' after {word} at line {line}")

    skip_newlines()
    word, _ = stream[position]
    position += 2
    args = []
    while stream[position][0] != ")":
        args.append(stream[position][0])
        position += 1
    position += 1
    skip_newlines()
    position += 1
    attributes, children = group_body()
    return (word, args, attributes, children), missing


def liberty_pins(cell):
    pins, supplies = {}, {}
    for kind, args, attributes, children in cell[3]:
        if kind == "pin":
            pins[args[0]] = attributes.get("direction")
        elif kind == "pg_pin":
            supplies[args[0]] = attributes.get("pg_type")
        elif kind == "bus":
            for inner_kind, inner_args, inner_attributes, _ in children:
                if inner_kind == "pin":
                    pins[inner_args[0]] = inner_attributes.get("direction", attributes.get("direction"))
    return pins, supplies


# LEF against the GDS
# The top is handed off as GDS alone, so only the partitions have a LEF and Liberty.
lef_path = None if partitions else view(f"{level}.lef")
gds_path = view(f"{level}.gds")
lef = read_lef(lef_path) if lef_path else None
layout = None
if gds_path:
    layout = db.Layout()
    layout.read(gds_path)
    if not layout.has_cell(level):
        fault("lef_gds", f"{gds_path} has no cell {level}")
        layout = None

if lef and layout:
    cell = layout.cell(level)
    dbu = layout.dbu
    if lef.get("name") != level:
        fault("lef_gds", f"the LEF's macro is {lef.get('name')}, not {level}")
    width, height = lef.get("size", (0.0, 0.0))
    origin = lef.get("origin", (0.0, 0.0))
    box = cell.bbox().to_dtype(dbu)
    expected = db.DBox(-origin[0], -origin[1], width - origin[0], height - origin[1])
    if abs(box.left - expected.left) > dbu or abs(box.bottom - expected.bottom) > dbu \
            or abs(box.right - expected.right) > dbu or abs(box.top - expected.top) > dbu:
        fault("lef_gds", f"LEF size {width} x {height} but the GDS cell spans {box}")

    labels = {}
    shapes = {}
    for name, purposes in layers.items():
        for purpose in ("LABEL", "PIN"):
            key = purposes.get("." + purpose)
            if key is None:
                continue
            index = layout.find_layer(*key)
            if index is None:
                continue
            for shape in cell.shapes(index).each():
                if shape.is_text():
                    labels.setdefault((shape.text.string, name), []).append(shape.text.trans.disp)
        region = db.Region()
        for purpose in ("PIN", "drawing"):
            key = purposes.get("." + purpose if purpose == "PIN" else purpose)
            index = layout.find_layer(*key) if key else None
            if index is not None:
                region.insert(cell.shapes(index))
        shapes[name] = region.merged()

    checked = 0
    for pin, data in lef["pins"].items():
        for layer, (x1, y1, x2, y2) in data["shapes"]:
            checked += 1
            if layer not in layers:
                fault("lef_gds", f"pin {pin}: layer {layer} is not in the layer map")
                continue
            rect = db.Box(round(x1 / dbu), round(y1 / dbu), round(x2 / dbu), round(y2 / dbu))
            if shapes[layer].interacting(db.Region(rect)).is_empty():
                fault("lef_gds", f"pin {pin}: no {layer} shape in the GDS at {x1} {y1} {x2} {y2}")
        for layer in sorted({layer for layer, _ in data["shapes"]}):
            places = labels.get((pin, layer), [])
            if not places:
                fault("lef_gds", f"pin {pin}: no label on {layer} in the GDS")
            elif not any(shapes[layer].interacting(db.Region(db.Box(point, point).enlarged(1))).count()
                         for point in places):
                fault("lef_gds", f"pin {pin}: its {layer} label lies on no {layer} shape")
    extra = sorted({name for name, _ in labels} - set(lef["pins"]))
    for name in extra:
        fault("lef_gds", f"label {name} in the GDS is no pin of the LEF")
    print(f"lef_gds: {len(lef['pins'])} pins, {checked} rectangles, cell {box.width():.3f} x {box.height():.3f} um")

# Liberty against the LEF, and the corners against each other
libraries = {}
for corner in CORNERS:
    path = view(f"{level}_{corner}.lib") if lef_path else None
    if path:
        try:
            libraries[corner], missing = read_liberty(path)
        except (ValueError, IndexError) as error:
            fault("liberty", f"{path} cannot be read: {error}")
            continue
        for item in missing:
            fault("liberty", f"{os.path.basename(path)}: no semicolon after {item}")

cells = {}
for corner, library in libraries.items():
    name, args, attributes, children = library
    voltage, temperature = CORNERS[corner]
    if args[0] != f"{level}_{corner}":
        fault("corners", f"{level}_{corner}.lib names its library {args[0]}")
    for key, value in (("nom_voltage", voltage), ("nom_temperature", temperature)):
        if key not in attributes or abs(float(attributes[key]) - value) > 1e-6:
            fault("corners", f"{level}_{corner}.lib: {key} is {attributes.get(key)}, not {value}")
    conditions = [child for child in children if child[0] == "operating_conditions"]
    for condition in conditions:
        for key, value in (("voltage", voltage), ("temperature", temperature)):
            if abs(float(condition[2].get(key, "nan")) - value) > 1e-6:
                fault("corners", f"{level}_{corner}.lib: operating_conditions {condition[1]} {key} is not {value}")
    cells[corner] = {child[1][0]: liberty_pins(child) for child in children if child[0] == "cell"}
    print(f"corners: {corner} {args[0]} {attributes.get('nom_voltage')} V {attributes.get('nom_temperature')} C, "
          f"{len(conditions)} operating_conditions, cells {sorted(cells[corner])}")

if cells:
    reference = next(iter(cells))
    for corner, found in cells.items():
        if set(found) != set(cells[reference]):
            fault("corners", f"{corner} has cells {sorted(found)}, {reference} {sorted(cells[reference])}")
            continue
        for name, (pins, supplies) in found.items():
            if pins != cells[reference][name][0] or supplies != cells[reference][name][1]:
                differ = sorted(set(pins.items()) ^ set(cells[reference][name][0].items()))
                fault("corners", f"{name}: {corner} and {reference} differ in pins {differ[:6]}")

if lef and cells:
    for corner, found in cells.items():
        if level not in found:
            fault("liberty", f"{level}_{corner}.lib has no cell {level}")
            continue
        pins, supplies = found[level]
        signals = {name: DIRECTIONS.get(data["direction"]) for name, data in lef["pins"].items()
                   if data["use"] not in ("POWER", "GROUND")}
        for name in sorted(set(signals) | set(pins)):
            if name not in pins:
                fault("liberty", f"{corner}: LEF pin {name} is not in the Liberty")
            elif name not in signals:
                kind = "a supply of the LEF" if name in lef["pins"] else "no pin of the LEF"
                fault("liberty", f"{corner}: Liberty pin {name} ({pins[name]}) is {kind}")
            elif pins[name] != signals[name]:
                fault("liberty", f"{corner}: pin {name} is {pins[name]} in the Liberty, {signals[name]} in the LEF")
        for name, data in lef["pins"].items():
            if data["use"] in ("POWER", "GROUND") and name not in supplies and name not in pins:
                print(f"liberty: {corner}: supply {name} has no pg_pin (a note only)")
        print(f"liberty: {corner}: {len(pins)} signal pins, supplies {sorted(supplies)}")

# constraints that stand alone
modes = [f"{level}_{mode}_{corner}.sdc" for mode in ("func", "shift") for corner in ("ss", "ff")]
for name in modes + ([] if partitions else [f"{level}_budgets.sdc"]):
    path = view(name)
    if not path:
        continue
    with open(path) as file:
        text = file.read()
    for pattern, what in ((r"^\s*source\s", "sources another file"), (r"::env\(", "reads the environment"),
                          (r"at_mean_arrival|mean_clock_arrival", "calls the sign-off helper"),
                          (r"\{\*\}", "expands a variable into options")):
        if re.search(pattern, text, re.M):
            fault("sdc", f"{name} {what}")
    if name in modes:
        late = set(re.findall(r"^set (\w+)_late -?[0-9.]+$", text, re.M))
        early = set(re.findall(r"^set (\w+)_early -?[0-9.]+$", text, re.M))
        if not late or late != early:
            fault("sdc", f"{name} sets the I/O clock's late arrival for {sorted(late)} and its early one for {sorted(early)}")
print(f"sdc: {len(modes) + (0 if partitions else 1)} files")

# partitions in the assembled GDS
if layout and partitions:
    for partition in partitions:
        path = os.path.join(folder, "..", partition, f"{partition}.gds")
        if not os.path.exists(path):
            fault("assembly", f"{path} is missing")
            continue
        own = db.Layout()
        own.read(path)
        if not layout.has_cell(partition):
            fault("assembly", f"{level}.gds has no cell {partition}")
            continue
        placed = sum(1 for instance in layout.cell(level).each_inst() if instance.cell.name == partition)
        compared = doubled = 0
        ghosts = []
        for index in own.cell(partition).called_cells() + [own.cell(partition).cell_index()]:
            mine = own.cell(index)
            if not layout.has_cell(mine.name):
                fault("assembly", f"{partition}: cell {mine.name} is not in {level}.gds")
                continue
            theirs = layout.cell(mine.name)
            if mine.is_ghost_cell() or theirs.is_ghost_cell():
                if mine.is_ghost_cell() != theirs.is_ghost_cell():
                    fault("assembly", f"{partition}: cell {mine.name} has no layout in one of the two files")
                ghosts.append(mine.name)
                continue
            # The merge reads every design's copy of a shared cell (a library cell, a via) into one
            # cell, so a shape may stand there more than once. Only distinct shapes are compared.
            for info in {own.get_info(i).to_s() for i in own.layer_indexes()} | \
                    {layout.get_info(i).to_s() for i in layout.layer_indexes()}:
                found = []
                for lay, item in ((own, mine), (layout, theirs)):
                    index = lay.find_layer(db.LayerInfo.from_string(info))
                    shapes = [] if index is None else [str(shape) for shape in item.shapes(index).each()]
                    found.append(shapes)
                if set(found[0]) != set(found[1]):
                    fault("assembly", f"{partition}: cell {mine.name} differs from {os.path.basename(path)} on {info}")
                    break
                doubled += len(found[1]) - len(set(found[1]))
            ours = sorted((instance.cell.name, str(instance.trans)) for instance in mine.each_inst())
            there = sorted((instance.cell.name, str(instance.trans)) for instance in theirs.each_inst())
            if ours != there:
                fault("assembly", f"{partition}: cell {mine.name} places other cells than {os.path.basename(path)}")
            compared += 1
        print(f"assembly: {partition} placed {placed} times, {compared} cells equal to {os.path.basename(path)}, "
              f"{doubled} repeated shapes, no layout in any file: {' '.join(ghosts) or 'none'}")

print(f"{level}: {'FAIL' if faults else 'PASS'} ({len(faults)} faults)")
sys.exit(1 if faults else 0)

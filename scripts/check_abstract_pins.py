#!/usr/bin/env python3
"""Check that the pins of a block's LEF abstract match the pin shapes and labels of its GDS and the ports of its netlist."""

import argparse
import re
import sys

import klayout.db as db


def read_layer_map(path):
    """{layer: (gds layer, pin datatype, label datatype)} from the kit's stream map."""
    pins = {}
    labels = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) != 4 or words[0].startswith("#"):
                continue
            name, kinds, layer, datatype = words
            if name == "NAME" and kinds.endswith("/PIN"):
                labels[kinds[:-4]] = (int(layer), int(datatype))
            elif kinds == "PIN,LEFPIN":
                pins[name] = (int(layer), int(datatype))
    return {name: (pins[name][0], pins[name][1], labels[name][1]) for name in pins if name in labels}


def read_lef(path, macro):
    """The macro's size and its pins, {pin: {"direction", "use", "shapes": [(layer, x1, y1, x2, y2)]}}.

    write_abstract_lef puts one statement on a line. A line in a port that is not a layer or a rectangle
    stops the check, since its shapes would go unchecked.
    """
    size = None
    pins = {}
    state = "outside"
    pin = layer = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split("#")[0].replace(";", " ").split()
            if not words:
                continue
            where = f"{path} line {number}"
            if state == "outside":
                if words == ["MACRO", macro]:
                    state = "macro"
            elif state == "macro":
                if words[0] == "PIN":
                    pin = words[1]
                    pins[pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
                    state = "pin"
                elif words[0] == "OBS":
                    state = "obstruction"
                elif words[0] == "SIZE":
                    size = (float(words[1]), float(words[3]))
                elif words[0] == "ORIGIN" and [float(word) for word in words[1:3]] != [0.0, 0.0]:
                    raise ValueError(f"{where}: an origin off 0 0 is not read")
                elif words == ["END", macro]:
                    return size, pins
            elif state == "pin":
                if words[0] == "DIRECTION":
                    pins[pin]["direction"] = words[1]
                elif words[0] == "USE":
                    pins[pin]["use"] = words[1]
                elif words[0] == "PORT":
                    state = "port"
                elif words == ["END", pin]:
                    state = "macro"
            elif state == "port":
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT" and len(words) == 5 and layer:
                    pins[pin]["shapes"].append((layer, *map(float, words[1:])))
                elif words == ["END"]:
                    state = "pin"
                    layer = None
                else:
                    raise ValueError(f"{where}: unread statement in a port of {pin}: {line.strip()}")
            elif state == "obstruction" and words == ["END"]:
                state = "macro"
    raise ValueError(f"{path} has no macro {macro}, or it does not end")


def read_ports(path, top):
    """{port bit: direction} of the module top of a Verilog netlist."""
    with open(path) as stream:
        text = stream.read()
    match = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise ValueError(f"{path} has no module {top}")
    ports = {}
    declarations = re.findall(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);",
                              match.group(1), re.M)
    for direction, _, high, low, names in declarations:
        for name in (name.strip() for name in names.split(",")):
            if high:
                step = 1 if int(low) <= int(high) else -1
                for bit in range(int(low), int(high) + step, step):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if not ports:
        raise ValueError(f"module {top} of {path} declares no port")
    return ports


def outline(polygon):
    """The points of a polygon, without the properties that the GDS may give its shapes."""
    return tuple((point.x, point.y) for point in polygon.each_point_hull())


def moved_copy(path, pin, out, shift):
    """A copy of the LEF with every rectangle of one pin moved along x."""
    inside = False
    moved = 0
    with open(path) as stream, open(out, "w") as copy:
        for line in stream:
            words = line.split()
            if words[:2] == ["PIN", pin]:
                inside = True
            elif words[:2] == ["END", pin]:
                inside = False
            elif inside and words[:1] == ["RECT"]:
                x1, y1, x2, y2 = map(float, words[1:5])
                line = f"{line[:line.index('RECT')]}RECT  {x1 + shift:.4f} {y1:.4f} {x2 + shift:.4f} {y2:.4f} ;\n"
                moved += 1
            copy.write(line)
    if not moved:
        raise ValueError(f"{path} has no rectangle of pin {pin}")
    print(f"note {out}: {moved} rectangles of {pin} moved by {shift} um in x")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--map", required=True, help="the kit's stream map")
    parser.add_argument("--tolerance", type=float, default=0.005, help="um")
    parser.add_argument("--move-pin", metavar="PIN", help="check a copy of the LEF with this pin moved 0.5 um along x")
    parser.add_argument("--moved-lef", help="where the moved copy goes")
    parser.add_argument("--same-as", metavar="LEF", help="an earlier release's abstract, whose size and pins this one "
                        "must equal")
    args = parser.parse_args()

    failures = []
    lef_path = args.lef
    if args.move_pin:
        moved_copy(args.lef, args.move_pin, args.moved_lef, 0.5)
        lef_path = args.moved_lef

    layers = read_layer_map(args.map)
    size, pins = read_lef(lef_path, args.top)
    ports = read_ports(args.netlist, args.top)

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        print(f"pin check FAILED: {args.gds} has no cell {args.top}")
        return 1
    dbu = layout.dbu
    tolerance = round(args.tolerance / dbu)

    # names
    signals = {name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(signals - set(ports)):
        failures.append(f"{name}: a pin of the LEF and no port of the netlist")
    for name in sorted(set(ports) - signals):
        failures.append(f"{name}: a port of the netlist and no signal pin of the LEF")
    for name in sorted(signals & set(ports)):
        if (pins[name]["direction"] or "").lower() != ports[name]:
            failures.append(f"{name}: {pins[name]['direction']} in the LEF, {ports[name]} in the netlist")
    for name, pin in sorted(pins.items()):
        if not pin["shapes"]:
            failures.append(f"{name}: no shape in the LEF")
        for layer, *_ in pin["shapes"]:
            if layer not in layers:
                failures.append(f"{name}: layer {layer} of the LEF has no pin layer in the stream map")

    # shapes and labels, layer by layer
    used = sorted({shape[0] for pin in pins.values() for shape in pin["shapes"]} & set(layers))
    labelled = set()
    for layer in sorted(layers):
        number, pin_type, label_type = layers[layer]
        drawn = db.Region(top.shapes(layout.layer(number, pin_type)))
        drawn.merge()
        labels = [(shape.text_string, shape.text_pos) for shape in top.shapes(layout.layer(number, label_type)).each()
                  if shape.is_text()]
        if layer not in used:
            if not drawn.is_empty() or labels:
                failures.append(f"{layer}: {drawn.count()} pin shapes and {len(labels)} labels in the GDS, "
                                "no pin in the LEF")
            continue

        abstract = {}
        for name, pin in pins.items():
            for shape_layer, x1, y1, x2, y2 in pin["shapes"]:
                if shape_layer == layer:
                    box = db.Box(round(x1 / dbu), round(y1 / dbu), round(x2 / dbu), round(y2 / dbu))
                    abstract.setdefault(name, db.Region()).insert(box)
        everything = db.Region()
        for region in abstract.values():
            region.merge()
            everything += region
        everything.merge()

        # every pin shape of the LEF is drawn in the GDS, and nothing else
        for name, region in sorted(abstract.items()):
            for polygon in (region - drawn.sized(tolerance)).each():
                failures.append(f"{name} on {layer}: LEF shape {polygon.bbox().to_dtype(dbu)} is no pin shape of the GDS")
        for polygon in (drawn - everything.sized(tolerance)).each():
            failures.append(f"{layer}: GDS pin shape {polygon.bbox().to_dtype(dbu)} is no pin of the LEF")

        # each GDS pin shape belongs to one pin, and a label on it names that pin
        owners = {}
        for name, region in abstract.items():
            for polygon in drawn.interacting(region.sized(tolerance)).each():
                owners.setdefault(outline(polygon), set()).add(name)
        for shape, names in owners.items():
            if len(names) > 1:
                failures.append(f"{layer}: one GDS pin shape joins {', '.join(sorted(names))}")
        for text, position in labels:
            point = db.Point(position.x, position.y)
            shapes = [polygon for polygon in drawn.each() if polygon.inside(point)]
            names = owners.get(outline(shapes[0]), set()) if shapes else set()
            if names == {text}:
                labelled.add(text)
            elif not shapes:
                failures.append(f"{text} on {layer}: label at {point.to_dtype(dbu)} lies on no pin shape")
            else:
                failures.append(f"{text} on {layer}: label at {point.to_dtype(dbu)} lies on a shape of "
                                f"{', '.join(sorted(names)) or 'no pin'}")
    for name in sorted(set(pins) - labelled):
        failures.append(f"{name}: no label on its shapes in the GDS")

    # the earlier release's pins, shape for shape
    if args.same_as:
        earlier_size, earlier = read_lef(args.same_as, args.top)
        if earlier_size != size:
            failures.append(f"size {size} differs from {earlier_size} of {args.same_as}")
        for name in sorted(set(pins) ^ set(earlier)):
            failures.append(f"{name}: a pin of only one of {lef_path} and {args.same_as}")
        for name in sorted(set(pins) & set(earlier)):
            for key in ("direction", "use"):
                if pins[name][key] != earlier[name][key]:
                    failures.append(f"{name}: {key} {pins[name][key]}, {earlier[name][key]} in {args.same_as}")
            if sorted(pins[name]["shapes"]) != sorted(earlier[name]["shapes"]):
                failures.append(f"{name}: shapes differ from those in {args.same_as}")

    for failure in failures:
        print(f"FAIL {failure}")
    width, height = size
    if failures:
        print(f"pin check FAILED: {len(failures)} findings ({lef_path})")
        return 1
    print(f"pin check passed: {len(pins)} pins of {lef_path} ({width:g} x {height:g} um) match the GDS and "
          f"the {len(ports)} ports of the netlist, on {', '.join(used)}")
    if args.same_as:
        print(f"pin check passed: size and every pin shape equal those of {args.same_as}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"pin check FAILED: {error}")
        sys.exit(1)

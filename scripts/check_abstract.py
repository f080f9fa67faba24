#!/usr/bin/env python3
# ============================================================================
# check_abstract.py
# Pin access and antenna values of the abstract LEF
# ============================================================================

import sys

SUPPLY_USES = {"POWER", "GROUND"}
ANTENNA     = {"ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALMETALSIDEAREA", "ANTENNAPARTIALCUTAREA",
               "ANTENNADIFFAREA", "ANTENNAMODEL", "ANTENNAGATEAREA", "ANTENNAMAXAREACAR",
               "ANTENNAMAXSIDEAREACAR", "ANTENNAMAXCUTCAR"}


class LefError(Exception):
    pass


def statements(path):
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#")[0].replace(";", " ; ").split()
            if words:
                yield number, words


def routing_layers(tech_path):
    layers = []
    current = None
    for _, words in statements(tech_path):
        if words[0] == "LAYER" and len(words) == 2:
            current = words[1]
        elif current and words[0] == "END" and words[1:] == [current]:
            current = None
        elif current and words[:2] == ["TYPE", "ROUTING"]:
            layers.append(current)
    if not layers:
        raise LefError(f"{tech_path}: no routing layers")
    return layers


def read_abstract(path):
    scale = None
    macro = None
    size = None
    pins = {}
    obstructions = {}
    pin = None
    in_port = False
    in_obstruction = False
    layer = None

    def box(number, values):
        if len(values) != 4:
            raise LefError(f"{path}:{number}: RECT needs four values")
        x0, y0, x1, y1 = (round(float(value) * scale) for value in values)
        return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))

    for number, words in statements(path):
        keyword = words[0]
        body = words[1:-1] if words[-1] == ";" else words[1:]

        if in_obstruction:
            if keyword == "LAYER":
                layer = body[0]
                obstructions.setdefault(layer, [])
            elif keyword == "RECT" and layer:
                obstructions[layer].append(box(number, body))
            elif keyword == "END" and not body:
                in_obstruction = False
            else:
                raise LefError(f"{path}:{number}: unexpected in OBS: {' '.join(words)}")
            continue

        if pin and in_port:
            if keyword == "LAYER":
                layer = body[0]
            elif keyword == "RECT" and layer:
                pin["shapes"].append((layer, box(number, body)))
            elif keyword == "END" and not body:
                in_port = False
            else:
                raise LefError(f"{path}:{number}: unexpected in PORT: {' '.join(words)}")
            continue

        if pin:
            if keyword == "END" and body == [pin["name"]]:
                pin = None
            elif keyword == "PORT":
                in_port = True
                layer = None
            elif keyword in ("DIRECTION", "USE", "SHAPE"):
                pin[keyword.lower()] = body[0]
            elif keyword in ANTENNA:
                pin["antenna"].setdefault(keyword, []).append(body)
            else:
                raise LefError(f"{path}:{number}: unexpected in PIN: {' '.join(words)}")
            continue

        if keyword == "DATABASE" and body[0] == "MICRONS":
            scale = int(body[1])
        elif keyword == "MACRO":
            if macro:
                raise LefError(f"{path}:{number}: more than one MACRO")
            macro = body[0]
        elif keyword == "SIZE":
            if scale is None:
                raise LefError(f"{path}:{number}: SIZE ahead of UNITS")
            size = (round(float(body[0]) * scale), round(float(body[2]) * scale))
        elif keyword == "PIN":
            pin = {"name": body[0], "direction": "INPUT", "use": "SIGNAL", "shapes": [], "antenna": {}}
            pins[body[0]] = pin
        elif keyword == "OBS":
            in_obstruction = True
            layer = None
        elif keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "FOREIGN", "CLASS",
                         "ORIGIN", "SYMMETRY", "SITE", "END"):
            pass
        else:
            raise LefError(f"{path}:{number}: unexpected statement: {' '.join(words)}")

    if not (scale and macro and size and pins):
        raise LefError(f"{path}: no complete MACRO")
    if pin or in_port or in_obstruction:
        raise LefError(f"{path}: file ends inside a PIN or OBS")
    return macro, size, pins, obstructions


def overlap(first, second):
    return min(first[2], second[2]) > max(first[0], second[0]) and \
        min(first[3], second[3]) > max(first[1], second[1])


def union_area(boxes):
    edges = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_abstract.py ABSTRACT.lef TECH.lef")
    abstract_path, tech_path = sys.argv[1:]
    failures = 0

    def result(name, passed, detail):
        nonlocal failures
        print(f"{'PASS' if passed else 'FAIL'}  {name:<20} {detail}")
        failures += not passed

    try:
        layers = routing_layers(tech_path)
        macro, size, pins, obstructions = read_abstract(abstract_path)
    except (OSError, LefError, ValueError, IndexError) as error:
        print(f"FAIL  {'parse':<20} {error}")
        print("check_abstract: could not read the abstract")
        return 1
    outline = (0, 0, size[0], size[1])
    supplies = [pin for pin in pins.values() if pin["use"] in SUPPLY_USES]
    signals = [pin for pin in pins.values() if pin["use"] not in SUPPLY_USES]

    # Supply straps
    supply_layers = {layer for pin in supplies for layer, _ in pin["shapes"]}
    unknown = supply_layers - set(layers)
    result("supply_pins", supplies and not unknown,
           f"{len(supplies)} supply pins on {', '.join(sorted(supply_layers)) or 'no layer'}")
    if not supplies or unknown:
        print("check_abstract: no supply layer to judge against")
        return 1
    strap_level = max(layers.index(layer) for layer in supply_layers)
    chip_layers = set(layers[strap_level + 1:])
    above = sorted(layer for layer in obstructions if layer in chip_layers or layer not in layers)
    result("chip_layers_free", not above,
           f"obstructions above {layers[strap_level]}: {', '.join(above) or 'none'}")

    covered = sum(1 for pin in supplies for layer, shape in pin["shapes"]
                  if any(overlap(shape, obstruction) for obstruction in obstructions.get(layer, [])))
    total = sum(len(pin["shapes"]) for pin in supplies)
    result("supply_open", covered == 0, f"{covered} of {total} supply shapes under an obstruction")

    # Signal pins
    covered = [pin["name"] for pin in signals for layer, shape in pin["shapes"]
               if any(overlap(shape, obstruction) for obstruction in obstructions.get(layer, []))]
    result("signal_open", not covered,
           f"{len(covered)} of {len(signals)} signal pins under an obstruction {' '.join(covered[:4])}")

    inward = [pin["name"] for pin in signals
              if not pin["shapes"] or not all(shape[0] == 0 or shape[1] == 0 or shape[2] == size[0]
                                              or shape[3] == size[1] for _, shape in pin["shapes"])]
    result("signal_edge", not inward, f"{len(inward)} signal pins off the boundary {' '.join(inward[:4])}")

    # Obstruction cover
    block_area = size[0] * size[1]
    for layer in layers[:strap_level + 1]:
        pin_shapes = [shape for pin in pins.values() for shape_layer, shape in pin["shapes"]
                      if shape_layer == layer]
        boxes = obstructions.get(layer, []) + pin_shapes
        outside = [box for box in boxes if box[0] < 0 or box[1] < 0 or box[2] > size[0] or box[3] > size[1]]
        gap = block_area - union_area(boxes)
        result(f"cover_{layer}", gap == 0 and not outside,
               f"{gap / block_area * 100:.4f}% of {macro} open, {len(outside)} shapes outside")

    # Antenna values
    needs = {"INPUT": ["ANTENNAGATEAREA"], "OUTPUT": ["ANTENNADIFFAREA"],
             "INOUT": ["ANTENNAGATEAREA", "ANTENNADIFFAREA"]}
    missing = []
    malformed = []
    for pin in signals:
        for keyword in needs.get(pin["direction"], ["DIRECTION"]):
            if keyword not in pin["antenna"]:
                missing.append(f"{pin['name']}:{keyword}")
        for keyword in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
            for values in pin["antenna"].get(keyword, []):
                layer_ok = len(values) == 1 or (len(values) == 3 and values[1] == "LAYER" and values[2] in layers)
                try:
                    value_ok = float(values[0]) >= 0
                except ValueError:
                    value_ok = False
                if not (layer_ok and value_ok):
                    malformed.append(f"{pin['name']}:{keyword}")
    result("antenna_values", not missing and not malformed,
           f"{len(missing)} missing, {len(malformed)} malformed {' '.join((missing + malformed)[:4])}")

    if failures:
        print(f"check_abstract: {failures} failed")
        return 1
    print("check_abstract: all passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())

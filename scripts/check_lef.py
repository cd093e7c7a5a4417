#!/usr/bin/env python3
import argparse
import os
import re
import sys

from pin_order import edge_of_box, read_pin_order

TOLERANCE = 1e-4
CLOSED_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6")
SUPPLY_PINS = {"VDD": "POWER", "VSS": "GROUND"}
SKIPPED_STATEMENTS = {"CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE", "DIRECTION", "SHAPE", "PROPERTY",
                      "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "MUSTJOIN"}


class ParseError(Exception):
    pass


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^\s*([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_tech_layer(path, layer):
    text = open(path).read()
    match = re.search(r"^LAYER %s\s*$(.*?)^END %s\s*$" % (layer, layer), text, re.S | re.M)
    if not match:
        raise ParseError(f"{path}: no LAYER {layer}")
    width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", match.group(1), re.M)
    spacing = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", match.group(1), re.M)
    if not width or not spacing:
        raise ParseError(f"{path}: LAYER {layer} has no WIDTH or no SPACING")
    return float(width.group(1)), float(spacing.group(1))


# ABSTRACT
def read_abstract(path, macro_name):
    """Size, pins (name -> use and shapes) and obstructions (layer -> boxes) of one macro."""
    text = re.sub(r"#[^\n]*", " ", open(path).read())
    tokens = text.replace(";", " ; ").split()
    macros = {}
    position = 0

    def statement(start):
        end = tokens.index(";", start)
        return tokens[start:end], end + 1

    while position < len(tokens):
        if tokens[position] != "MACRO":
            position += 1
            continue
        name = tokens[position + 1]
        macro = {"size": None, "pins": {}, "obstructions": {}}
        position += 2
        owner = None
        layer = None
        while position < len(tokens):
            token = tokens[position]
            if token == "END" and tokens[position + 1] == name and owner is None:
                position += 2
                break
            if token == "SIZE":
                words, position = statement(position)
                macro["size"] = (float(words[1]), float(words[3]))
            elif token == "PIN":
                owner = macro["pins"].setdefault(tokens[position + 1], {"use": "SIGNAL", "shapes": []})
                position += 2
            elif token == "USE" and owner is not None:
                words, position = statement(position)
                owner["use"] = words[1]
            elif token == "PORT" or token == "OBS":
                if token == "OBS":
                    owner = None
                    in_obs = True
                else:
                    in_obs = False
                position += 1
                layer = None
                while tokens[position] != "END":
                    if tokens[position] == "LAYER":
                        words, position = statement(position)
                        layer = words[1]
                    elif tokens[position] == "RECT":
                        words, position = statement(position)
                        values = [float(v) for v in words[1:] if v != "MASK"][-4:]
                        box = (min(values[0], values[2]), min(values[1], values[3]),
                               max(values[0], values[2]), max(values[1], values[3]))
                        if layer is None:
                            raise ParseError(f"{name}: RECT before any LAYER")
                        if in_obs:
                            macro["obstructions"].setdefault(layer, []).append(box)
                        else:
                            owner["shapes"].append((layer, box))
                    else:
                        raise ParseError(f"{name}: unparsed statement {' '.join(tokens[position:position + 6])}")
                position += 1
            elif token == "END" and owner is not None:
                if tokens[position + 1] in macro["pins"]:
                    owner = None
                    position += 2
                else:
                    raise ParseError(f"{name}: unexpected END {tokens[position + 1]}")
            elif token in SKIPPED_STATEMENTS or token.startswith("ANTENNA"):
                _, position = statement(position)
            else:
                raise ParseError(f"{name}: unparsed statement {' '.join(tokens[position:position + 6])}")
        macros[name] = macro
    if macro_name not in macros:
        raise ParseError(f"{path}: no MACRO {macro_name} (found {', '.join(sorted(macros)) or 'none'})")
    if macros[macro_name]["size"] is None:
        raise ParseError(f"{path}: MACRO {macro_name} has no SIZE")
    return macros[macro_name]


# CHECKS
def covers(boxes, die):
    return any(box[0] <= die[0] + TOLERANCE and box[1] <= die[1] + TOLERANCE
               and box[2] >= die[2] - TOLERANCE and box[3] >= die[3] - TOLERANCE for box in boxes)


def check_reserved_tracks(failures, macro, die, settings, width, spacing):
    pitch = float(settings["M7_TRACK_PITCH"])
    offset = float(settings["M7_TRACK_OFFSET"])
    every = int(settings["M7_RESERVE_EVERY"])
    clearance = width / 2 + spacing
    centres = []
    k = 0
    while offset + k * every * pitch < die[2] - TOLERANCE:
        centres.append(offset + k * every * pitch)
        k += 1

    shapes = [("obstruction", box) for box in macro["obstructions"].get("M7", [])]
    shapes += [(f"pin {name}", box) for name, pin in macro["pins"].items()
               for layer, box in pin["shapes"] if layer == "M7"]
    blocked = set()
    for owner, box in shapes:
        for index, centre in enumerate(centres):
            if box[0] < centre + clearance - TOLERANCE and box[2] > centre - clearance + TOLERANCE:
                if index not in blocked and len(blocked) < 5:
                    failures.append(f"M7 {owner} ({box[0]:.3f} {box[1]:.3f}) ({box[2]:.3f} {box[3]:.3f}) reaches "
                                    f"into the clearance of the reserved track at x = {centre:.3f} um")
                blocked.add(index)
    if len(blocked) > 5:
        failures.append(f"{len(blocked)} reserved M7 tracks in all lack their clearance")

    # Every other stretch of M7 must stay closed over the full height.
    intervals = sorted([(box[0], box[2]) for box in macro["obstructions"].get("M7", [])
                        if box[1] <= die[1] + TOLERANCE and box[3] >= die[3] - TOLERANCE]
                       + [(centre - clearance, centre + clearance) for centre in centres])
    reach = die[0]
    gaps = []
    for low, high in intervals:
        if low > reach + TOLERANCE:
            gaps.append((reach, low))
        reach = max(reach, high)
    if reach < die[2] - TOLERANCE:
        gaps.append((reach, die[2]))
    if gaps:
        failures.append(f"M7 is open outside the reserved tracks ({len(gaps)} gaps, the first from "
                        f"x = {gaps[0][0]:.3f} to {gaps[0][1]:.3f} um)")
    return len(centres), len(centres) - len(blocked), clearance


def check_pins(failures, macro, die, pins):
    signal = {name: pin for name, pin in macro["pins"].items() if name not in SUPPLY_PINS}
    for name in sorted(set(pins) - set(signal)):
        failures.append(f"pin {name} of the pin-order file is not in the abstract")
    for name in sorted(set(signal) - set(pins)):
        failures.append(f"pin {name} of the abstract is not in the pin-order file")
    for name in sorted(set(pins) & set(signal)):
        edge, layer, _, _ = pins[name]
        shapes = signal[name]["shapes"]
        if not shapes:
            failures.append(f"pin {name} has no shape")
        for shape_layer, box in shapes:
            if shape_layer != layer:
                failures.append(f"pin {name} is on {shape_layer}, the pin-order file gives {layer}")
            if edge_of_box(box, die) != edge:
                failures.append(f"pin {name} does not touch the {edge} edge alone "
                                f"({box[0]:.3f} {box[1]:.3f}) ({box[2]:.3f} {box[3]:.3f})")

    for name, use in SUPPLY_PINS.items():
        pin = macro["pins"].get(name)
        if pin is None or not pin["shapes"]:
            failures.append(f"supply pin {name} is missing or has no shape")
            continue
        if pin["use"] != use:
            failures.append(f"supply pin {name} is USE {pin['use']}, not {use}")
        layers = sorted({layer for layer, _ in pin["shapes"]})
        if layers != ["M9"]:
            failures.append(f"supply pin {name} is on {', '.join(layers)}, not M9 alone")
    return len(signal)


def main():
    parser = argparse.ArgumentParser(description="Obstructions and pins of the block's LEF abstract")
    parser.add_argument("lef")
    parser.add_argument("--macro", default="saffron_dir")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--pin-order", default="flow/saffron_dir.pin_order.csv")
    parser.add_argument("--pin-groups", help="default: the group table next to the pin-order file")
    parser.add_argument("--tech-lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms/asap7/lef/asap7_tech_1x_201209.lef"))
    args = parser.parse_args()

    try:
        settings = read_config(args.config)
        width, spacing = read_tech_layer(args.tech_lef, "M7")
        macro = read_abstract(args.lef, args.macro)
        pins, _ = read_pin_order(args.pin_order, args.pin_groups)
        for key in ("M7_TRACK_PITCH", "M7_TRACK_OFFSET", "M7_RESERVE_EVERY", "DIE_WIDTH", "DIE_HEIGHT"):
            if key not in settings:
                raise ParseError(f"{args.config} has no {key}")
    except (OSError, ParseError, ValueError, IndexError, KeyError) as error:
        print(f"LEF FAIL: cannot check: {type(error).__name__}: {error}")
        return 1

    failures = []
    die = (0.0, 0.0) + macro["size"]
    if abs(die[2] - float(settings["DIE_WIDTH"])) > TOLERANCE or abs(die[3] - float(settings["DIE_HEIGHT"])) > TOLERANCE:
        failures.append(f"SIZE {die[2]:.3f} BY {die[3]:.3f} differs from the die in {args.config}")

    # OBSTRUCTIONS BY LAYER
    obstructions = macro["obstructions"]
    for layer in CLOSED_LAYERS:
        if not covers(obstructions.get(layer, []), die):
            failures.append(f"{layer} is not obstructed over the whole block")
    if not obstructions.get("M8"):
        failures.append("M8 has no obstruction over the grid")
    if obstructions.get("M9"):
        failures.append(f"M9 is obstructed ({len(obstructions['M9'])} rectangles) over the supply pins")
    tracks, open_tracks, clearance = check_reserved_tracks(failures, macro, die, settings, width, spacing)
    signal_pins = check_pins(failures, macro, die, pins)

    print(f"{args.lef}: {die[2]:.3f} x {die[3]:.3f} um, obstructions "
          + ", ".join(f"{layer} {len(boxes)}" for layer, boxes in sorted(obstructions.items())))
    print(f"reserved M7 tracks {tracks}, open with {clearance:.3f} um either side of the centre: {open_tracks}")
    print(f"signal pins {signal_pins} against {len(pins)} in {args.pin_order}")
    for failure in failures:
        print("  " + failure)
    if failures:
        print(f"LEF FAIL: {len(failures)} faults")
        return 1
    print(f"LEF PASS: {open_tracks} reserved M7 tracks open over the full height, {signal_pins} pins on "
          f"their edge and layer, VDD and VSS on M9")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Hold a placed database, written as DEF, and the flow settings to the floorplan and scan targets."""

import argparse
import fnmatch
import os
import re
import sys
from collections import defaultdict

from pin_order import read_pin_order

MACRO_MASTERS = ("fakeram_256x128", "fakeram_256x64", "fakeregfile_64x64", "fakeregfile_32x46")
PINS_FACE_WEST = ("N", "FS")
SYNCHRONIZER_FIRST_STAGES = ("*first_stage*", "*release_stages?0?*", "*assert_stages?0?*")
TOLERANCE = 0.01
# Pins are centred on tracks of their layer, so a pin can lie up to half a track pitch outside its
# group's span.
SPAN_TOLERANCE = 0.032
CHECKS = ("settings", "outline", "macros", "pins", "tracks", "chains")


class Report:
    def __init__(self):
        self.failures = []
        self.passes = 0

    def check(self, condition, message):
        if condition:
            self.passes += 1
        else:
            self.failures.append(message)
        return condition


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^\s*([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(lef_dir):
    sizes = {}
    for name in sorted(os.listdir(lef_dir)):
        if not name.endswith(".lef"):
            continue
        master = None
        for line in open(os.path.join(lef_dir, name), errors="replace"):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def section(text, name):
    match = re.search(r"^%s\b.*?$(.*?)^END %s" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    text = open(path).read()
    design = {}
    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    units = design["units"]
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die

    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    design["rows"] = [tuple(int(v) / units for v in row) for row in rows]

    components = []
    for entry in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if match:
            name = match.group(1).replace("\\", "")
            location = (int(place.group(2)) / units, int(place.group(3)) / units, place.group(4)) if place else None
            components.append((name, match.group(2), location))
    design["components"] = components

    pins = {}
    for entry in section(text, "PINS").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if match:
            pins[match.group(1).replace("\\", "")] = (
                layer.group(1) if layer else None,
                (int(place.group(1)) / units, int(place.group(2)) / units) if place else None)
    design["pins"] = pins

    blockages = {"routing": defaultdict(list), "soft": [], "placement": []}
    for entry in section(text, "BLOCKAGES").split(";"):
        rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        if not rect:
            continue
        box = tuple(int(v) / units for v in rect.groups())
        layer = re.search(r"-\s+LAYER\s+(\S+)", entry)
        if layer:
            blockages["routing"][layer.group(1)].append(box)
        elif "+ SOFT" in entry:
            blockages["soft"].append(box)
        else:
            blockages["placement"].append(box)
    design["blockages"] = blockages

    # Wire shapes on M7, special nets and signal nets: (x0, x1) extents of vertical segments.
    m7_shapes = []
    for name in ("SPECIALNETS", "NETS"):
        for match in re.finditer(r"(?:ROUTED|NEW)\s+M7\s+(\d+)?\s*(?:\+ SHAPE \S+\s+)?\(\s*(-?\d+)\s+(-?\d+)[^)]*\)\s*\(\s*(\*|-?\d+)\s+(\*|-?\d+)",
                                 section(text, name)):
            width = int(match.group(1)) / units if match.group(1) else 0.032
            x = int(match.group(2)) / units
            m7_shapes.append((name, x - width / 2, x + width / 2))
    design["m7_shapes"] = m7_shapes

    nets = {}
    for entry in section(text, "NETS").split(";"):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if not match:
            continue
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
        nets[match.group(1).replace("\\", "")] = [(inst.replace("\\", ""), pin) for inst, pin in connections]
    design["nets"] = nets
    return design


def check_settings(report, settings):
    report.check(settings.get("MIN_ROUTING_LAYER") == "M2", "signal routing must start at M2")
    report.check(settings.get("MAX_ROUTING_LAYER") == "M7", "signal routing must end at M7")
    width = float(settings["DIE_WIDTH"])
    height = float(settings["DIE_HEIGHT"])
    pitch = float(settings["M7_TRACK_PITCH"]) * int(settings["M7_RESERVE_EVERY"])
    report.check(abs(width / pitch - round(width / pitch)) < 1e-6,
                 "die width %.3f is not a whole number of %.3f um" % (width, pitch))
    report.check(settings.get("M7_RESERVE_EVERY") == "3", "every third M7 track must be reserved")
    ratio = float(settings["CORE_WIDTH"]) / float(settings["CORE_HEIGHT"])
    report.check(1.5 <= ratio <= 1.7, "core aspect ratio %.2f is not about 1.6 with wide north and south edges" % ratio)
    report.check(width > height, "the wide edges must face north and south")
    report.check(abs(width / height - 1.6) <= 0.005, "die aspect ratio %.4f is not 1.6" % (width / height))


def check_outline(report, design, settings):
    die = design["die"]
    report.check(abs(die[2] - float(settings["DIE_WIDTH"])) < TOLERANCE
                 and abs(die[3] - float(settings["DIE_HEIGHT"])) < TOLERANCE,
                 "die %.3f x %.3f differs from the settings" % (die[2], die[3]))


def core_box(settings):
    origin = float(settings["CORE_ORIGIN"])
    return origin, origin, origin + float(settings["CORE_WIDTH"]), origin + float(settings["CORE_HEIGHT"])


def placed_box(location, size):
    x, y, orientation = location
    width, height = size
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b, margin=0.0):
    return a[0] < b[2] + margin - TOLERANCE and b[0] < a[2] + margin - TOLERANCE \
        and a[1] < b[3] + margin - TOLERANCE and b[1] < a[3] + margin - TOLERANCE


def check_macros(report, design, sizes, settings, core):
    halo = float(settings["MACRO_HALO"])
    channel = float(settings["BANK_CHANNEL"])
    macros = {}
    for name, master, location in design["components"]:
        if master in MACRO_MASTERS:
            report.check(location is not None, "%s is not placed" % name)
            if location:
                macros[name] = (master, location, placed_box(location, sizes[master]))
    report.check(len(macros) == 22, "expected 22 macros, found %d" % len(macros))

    names = sorted(macros)
    for index, name in enumerate(names):
        box = macros[name][2]
        report.check(box[0] >= core[0] - TOLERANCE and box[1] >= core[1] - TOLERANCE
                     and box[2] <= core[2] + TOLERANCE and box[3] <= core[3] + TOLERANCE,
                     "%s lies outside the core" % name)
        for other in names[index + 1:]:
            report.check(not overlaps(box, macros[other][2]), "%s overlaps %s" % (name, other))

    vectors, tags, coarse = {}, {}, {}
    for name, (master, location, box) in macros.items():
        bank = re.search(r"bank\D*(\d+)", name)
        port = re.search(r"port\D*(\d+)", name)
        if master == "fakeram_256x128" and bank:
            vectors[int(bank.group(1))] = (location, box)
        elif master == "fakeram_256x64" and bank:
            tags[int(bank.group(1))] = (location, box)
        elif master == "fakeram_256x64" and port:
            coarse[int(port.group(1))] = (location, box)
        elif master.startswith("fakeregfile"):
            report.check(location[2] not in PINS_FACE_WEST, "%s pins must face east into the collectors" % name)

    report.check(sorted(vectors) == list(range(8)) and sorted(tags) == list(range(8)),
                 "expected vector and tag macros of banks 0 to 7")
    report.check(sorted(coarse) == list(range(4)), "expected coarse macros of ports 0 to 3")
    for port, (location, box) in coarse.items():
        report.check(location[2] in PINS_FACE_WEST, "coarse macro of port %d must face west" % port)
        if port > 0 and port - 1 in coarse:
            report.check(box[1] < coarse[port - 1][1][1], "port %d must lie south of port %d" % (port, port - 1))
    bank_x0 = min((box[0] for _, box in tags.values()), default=0)
    for port, (_, box) in coarse.items():
        report.check(box[2] <= bank_x0, "coarse macro of port %d must stand in the west band" % port)

    for bank in range(8):
        if bank not in vectors or bank not in tags:
            continue
        (vector_location, vector_box), (tag_location, tag_box) = vectors[bank], tags[bank]
        report.check(abs(vector_box[0] - tag_box[0]) < TOLERANCE and vector_box[1] >= tag_box[3] - TOLERANCE,
                     "bank %d vectors must stand above its tags" % bank)
        partner = bank ^ 1
        if partner not in tags:
            continue
        faces_west = tag_location[2] in PINS_FACE_WEST
        partner_box = tags[partner][1]
        toward_partner = partner_box[0] < tag_box[0]
        report.check(faces_west == toward_partner and (vector_location[2] in PINS_FACE_WEST) == faces_west,
                     "bank %d pins must face its pair's channel" % bank)
        if bank % 2 == 0:
            gap = partner_box[0] - tag_box[2]
            report.check(gap >= channel - 0.1, "channel of banks %d and %d is %.2f um" % (bank, partner, gap))
            if bank + 2 in tags:
                back = tags[bank + 2][1][0] - partner_box[2]
                report.check(back >= halo - 0.1, "banks %d and %d stand %.2f um apart" % (partner, bank + 2, back))
            mouth = [soft for soft in design["blockages"]["soft"]
                     if tag_box[2] < (soft[0] + soft[2]) / 2 < partner_box[0]]
            report.check(len(mouth) > 0, "channel of banks %d and %d has no soft blockage at its mouth" % (bank, partner))
    return macros


def check_utilization(report, design, sizes, settings, core, macros):
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = 0.0
    for name, master, location in design["components"]:
        if master.startswith(("FILLER", "DECAP")):
            continue
        width, height = sizes.get(master, (0.0, 0.0))
        cell_area += width * height
    utilization = 100.0 * cell_area / core_area
    limit = float(settings["MAX_UTIL_PCT"])
    report.check(utilization <= limit, "utilization %.1f%% is above %.0f%%" % (utilization, limit))
    return utilization


def check_keepouts(report, design, sizes, macros, legalized):
    # Global placement may leave a cell's edge over a macro; a centre more than a micron inside is a fault.
    depth = 1.0
    halo_cells = 0
    for name, master, location in design["components"]:
        if master in MACRO_MASTERS or location is None or master not in sizes:
            continue
        width, height = sizes[master]
        x = location[0] + width / 2
        y = location[1] + height / 2
        for _, _, box in macros.values():
            if box[0] + depth < x < box[2] - depth and box[1] + depth < y < box[3] - depth:
                halo_cells += 1
                break
    if legalized:
        report.check(halo_cells == 0, "%d cells are placed over macros" % halo_cells)
    else:
        print("cells over macros before legalization: %d" % halo_cells)


def edge_of(location, die):
    x, y = location
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def check_pins(report, design):
    die = design["die"]
    rules = [
        (("req*", "cpl*"), "west", ("M4", "M6")),
        (("mc*", "ack*"), "north", ("M5",)),
        (("cfg_*", "clk", "cfg_clk", "scan_clk", "rst_n", "cfg_rst_n", "scan_*", "test_mode"), "south", ("M5",)),
    ]
    ack_x, multicast_x = [], []
    for name, (layer, location) in design["pins"].items():
        if name in ("VDD", "VSS") or name.startswith(("VDD", "VSS")):
            continue
        if not report.check(location is not None, "pin %s is not placed" % name):
            continue
        matched = False
        for patterns, edge, layers in rules:
            if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
                matched = True
                report.check(edge_of(location, die) == edge, "pin %s is not on the %s edge" % (name, edge))
                report.check(layer in layers, "pin %s is on %s, not %s" % (name, layer, "/".join(layers)))
                break
        report.check(matched, "pin %s has no edge rule" % name)
        if name.startswith("ack"):
            ack_x.append(location[0])
        elif name.startswith("mc"):
            multicast_x.append(location[0])
    if ack_x and multicast_x:
        report.check(max(ack_x) < min(multicast_x), "ack pins must lie west of the multicast pins")


def check_pin_order(report, design, pins, groups):
    die = design["die"]
    placed = {name: entry for name, entry in design["pins"].items() if name not in ("VDD", "VSS")}
    for name in sorted(set(placed) - set(pins)):
        report.check(False, "pin %s is not in the pin-order file" % name)
    along = {}
    for name, (edge, layer, group, order) in sorted(pins.items()):
        if not report.check(name in placed and placed[name][1] is not None,
                            "pin %s of the pin-order file is not placed" % name):
            continue
        placed_layer, location = placed[name]
        report.check(edge_of(location, die) == edge, "pin %s is on the %s edge, the pin-order file gives %s" %
                     (name, edge_of(location, die), edge))
        report.check(placed_layer == layer, "pin %s is on %s, the pin-order file gives %s" %
                     (name, placed_layer, layer))
        position = location[1] if edge in ("west", "east") else location[0]
        _, start, end = groups[group]
        report.check(start - SPAN_TOLERANCE <= position <= end + SPAN_TOLERANCE,
                     "pin %s at %.3f um lies outside the span of group %s (%.3f to %.3f um)" %
                     (name, position, group, start, end))
        along.setdefault(group, []).append((order, position, name))

    # The order runs north to south on the west and east edges, west to east on the others.
    for group, entries in sorted(along.items()):
        entries.sort()
        descending = groups[group][0] in ("west", "east")
        for (_, before, first), (_, after, second) in zip(entries, entries[1:]):
            in_order = after < before if descending else after > before
            report.check(in_order, "pin %s is not %s of %s in group %s" %
                         (second, "south" if descending else "east", first, group))


def check_reserved_tracks(report, design, settings):
    pitch = float(settings["M7_TRACK_PITCH"])
    offset = float(settings["M7_TRACK_OFFSET"])
    every = int(settings["M7_RESERVE_EVERY"])
    die = design["die"]
    half = 0.016
    blocked = design["blockages"]["routing"].get("M7", [])
    covered = set()
    for box in blocked:
        if box[1] <= die[1] + TOLERANCE and box[3] >= die[3] - TOLERANCE:
            covered.add(round(((box[0] + box[2]) / 2 - offset) / pitch))
    tracks = [k for k in range(int((die[2] - offset) / pitch) + 1) if k % every == 0]
    missing = [k for k in tracks if k not in covered]
    report.check(not missing, "%d reserved M7 tracks lack a full-height blockage (first: %s)"
                 % (len(missing), missing[:5]))
    occupied = 0
    for kind, x0, x1 in design["m7_shapes"]:
        first = int((x0 - offset + half) // pitch)
        for k in range(max(first - 1, 0), first + 2):
            if k % every == 0:
                centre = offset + k * pitch
                if x0 < centre + half - 1e-4 and x1 > centre - half + 1e-4:
                    occupied += 1
                    break
    report.check(occupied == 0, "%d M7 shapes lie on reserved tracks" % occupied)
    return len(tracks), occupied


def check_chains(report, design, chain_file, chain_count):
    masters = {name: master for name, master, _ in design["components"]}
    chains = defaultdict(list)
    for line in open(chain_file):
        if line.startswith("#") or not line.strip():
            continue
        chain, position, name = line.split()
        chains[int(chain)].append((int(position), name.replace("\\", "")))
    report.check(sorted(chains) == list(range(chain_count)), "expected chains 0 to %d" % (chain_count - 1))
    lengths = [len(chains[k]) for k in chains]
    report.check(lengths and max(lengths) - min(lengths) <= 1, "chain lengths %s are not balanced to one flop"
                 % (sorted(set(lengths)),))

    scan_flops = {name for name, master in masters.items() if master.startswith("SDFH")}
    other_flops = {name for name, master in masters.items()
                   if master.startswith(("DFF", "SDF", "DHL", "DLL", "ASYNC")) and not master.startswith("SDFH")}
    report.check(all(masters[name].startswith("DFFASRHQN") for name in other_flops),
                 "flops outside the chains other than reset synchronizers: %s" %
                 sorted(name for name in other_flops if not masters[name].startswith("DFFASRHQN"))[:5])
    listed = [name for k in chains for _, name in chains[k]]
    report.check(len(listed) == len(set(listed)), "a flop appears in two chain places")
    report.check(set(listed) == scan_flops, "the chains do not hold every scan flop (%d listed, %d in the layout)"
                 % (len(set(listed)), len(scan_flops)))

    # Follow each chain through the netlist, across buffers that repair may have put on it.
    pins_of_net = design["nets"]
    net_of_pin = {}
    for net, connections in pins_of_net.items():
        for inst, pin in connections:
            net_of_pin[(inst, pin)] = net

    def reaches(net, target, depth=0):
        if target in pins_of_net.get(net, []):
            return True
        if depth > 12:
            return False
        for inst, pin in pins_of_net.get(net, []):
            master = masters.get(inst, "")
            if pin == "A" and master.startswith(("BUF", "HB")):
                if reaches(net_of_pin.get((inst, "Y")), target, depth + 1):
                    return True
        return False

    broken = 0
    for k in sorted(chains):
        order = [name for _, name in sorted(chains[k])]
        if not order:
            continue
        last = order[-1]
        report.check(not any(fnmatch.fnmatchcase(last, pattern) for pattern in SYNCHRONIZER_FIRST_STAGES),
                     "chain %d ends on a synchronizer's first stage %s" % (k, last))
        if not reaches("scan_in[%d]" % k, (order[0], "SI")):
            broken += 1
        for before, after in zip(order, order[1:]):
            if not reaches(net_of_pin.get((before, "QN")), (after, "SI")):
                broken += 1
        if not reaches(net_of_pin.get((last, "QN")), ("PIN", "scan_out[%d]" % k)):
            broken += 1
    report.check(broken == 0, "%d chain links are not connected as the chain file says" % broken)
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains")
    parser.add_argument("--pin-order", default="flow/saffron_dir.pin_order.csv",
                        help="the group table is read from the same folder")
    parser.add_argument("--only", nargs="+", choices=CHECKS, default=CHECKS)
    parser.add_argument("--global-placement", action="store_true",
                        help="the cells are not legalized yet, so cells over macros are only counted")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms", "asap7", "lef"))
    args = parser.parse_args()

    report = Report()
    settings = read_config(args.config)
    design = read_def(args.def_file)
    core = core_box(settings)

    if "settings" in args.only:
        check_settings(report, settings)
    if "outline" in args.only:
        check_outline(report, design, settings)
    if "macros" in args.only:
        sizes = read_lef_sizes(args.lef_dir)
        macros = check_macros(report, design, sizes, settings, core)
        utilization = check_utilization(report, design, sizes, settings, core, macros)
        check_keepouts(report, design, sizes, macros, not args.global_placement)
        print("utilization %.1f%% (target %s%%, limit %s%%)" % (utilization, settings["TARGET_UTIL_PCT"],
                                                                settings["MAX_UTIL_PCT"]))
    if "pins" in args.only:
        check_pins(report, design)
        try:
            pins, groups = read_pin_order(args.pin_order)
        except (OSError, ValueError) as error:
            report.check(False, "cannot read the pin order: %s" % error)
        else:
            check_pin_order(report, design, pins, groups)
            print("pins %d placed, %d in %s" % (len(design["pins"]), len(pins), args.pin_order))
    if "tracks" in args.only:
        reserved, occupied = check_reserved_tracks(report, design, settings)
        print("reserved M7 tracks %d, shapes on them %d" % (reserved, occupied))
    if "chains" in args.only:
        if report.check(args.chains is not None, "no chain file given"):
            lengths = check_chains(report, design, args.chains, int(settings["SCAN_CHAINS"]))
            print("scan chains %d, lengths %d to %d" % (len(lengths), min(lengths or [0]), max(lengths or [0])))

    for failure in report.failures:
        print("FAIL " + failure)
    print("%d passed, %d failed" % (report.passes, len(report.failures)))
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())

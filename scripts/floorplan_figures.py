import os
import re
import sys
import tempfile
from collections import Counter, defaultdict

import odb
from openroad import Design, Tech

BANKS = 8
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
TEST_AND_CLOCK_PORTS = r"(scan_|test_mode|rst_n|cfg_rst_n|clk|cfg_clk)"


class FiguresError(Exception):
    pass


def setting(name, default=None):
    value = os.environ.get(name, "")
    if value:
        return value
    if default is None:
        raise FiguresError(f"{name} is not set")
    return default


def tcl(design, command):
    # evalTclString returns an error message as if it were a result, so the command runs under catch.
    design.evalTclString(f"set ::figures_status [catch {{{command}}} ::figures_result]")
    status = design.evalTclString("set ::figures_status")
    result = design.evalTclString("set ::figures_result")
    if status != "0":
        raise FiguresError(f"Tcl: {command.strip().splitlines()[0]}: {result}")
    return result


# SESSION
def open_session(design):
    odb_file = setting("ODB_FILE")
    if not os.path.exists(odb_file):
        raise FiguresError(f"no database {odb_file}")
    tcl(design, "source flow/session.tcl")
    tcl(design, "read_kit slow")
    tcl(design, f"read_db {odb_file}")
    tcl(design, "set_parasitic_layers")
    clock_tree = setting("CLOCK_TREE_BUILT", "1")
    tcl(design, f"set ::clock_tree_built {clock_tree}")
    tcl(design, "read_mode func")
    block = design.getBlock()
    routed = any(net.getWire() is not None for net in block.getNets())

    # PARASITICS
    spef_file = os.environ.get("SPEF_FILE", "")
    if spef_file and os.path.exists(spef_file):
        tcl(design, f"read_spef {spef_file}")
        parasitics = f"SPEF {spef_file}"
    elif spef_file and spef_file != "-":
        raise FiguresError(f"no SPEF {spef_file} (set SPEF_FILE=- to extract or estimate)")
    elif routed:
        tcl(design, "define_process_corner -ext_model_index 0 X")
        tcl(design, "extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules")
        # Extraction alone annotates nothing for the timer: the wires are written and read back.
        with tempfile.NamedTemporaryFile(suffix=".spef", delete=False) as handle:
            extracted = handle.name
        try:
            tcl(design, f"write_spef {extracted}")
            tcl(design, f"read_spef {extracted}")
        finally:
            os.unlink(extracted)
        parasitics = "extracted in this session from the routed wires"
    else:
        tcl(design, "estimate_parasitics -placement")
        parasitics = "estimated from placement (no routed wire in the database)"
    clocks = "propagated" if clock_tree == "1" else "ideal"
    print(f"database {odb_file}; parasitics {parasitics}; clocks {clocks}; corner slow (SS)")
    return block, routed


# NET TRACE
# A bus bit runs from its launch flop through buffers and inverters (repeaters and hold buffers)
# to the first cell that is neither.
def trace(design, driver):
    nets = []
    sinks = []
    scan_sinks = 0
    frontier = [iterm for iterm in driver.getITerms() if iterm.isOutputSignal()]
    seen = set()
    while frontier:
        net = frontier.pop().getNet()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        nets.append(net)
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            if design.isBuffer(master) or design.isInverter(master):
                frontier.extend(output for output in inst.getITerms() if output.isOutputSignal())
            elif iterm.getMTerm().getName() == "SI":
                scan_sinks += 1
            else:
                sinks.append(iterm)
    return nets, sinks, scan_sinks


def centre(iterm):
    box = iterm.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def wire_lengths(net):
    # Per-layer length of the routed segments, each taken between its end points (without extensions).
    wire = net.getWire()
    if wire is None:
        return None
    lengths = Counter()
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                continue
            width = min(box.getDX(), box.getDY())
            lengths[box.getTechLayer().getName()] += max(box.getDX(), box.getDY()) - width
    return lengths


def half_perimeter(net):
    points = [centre(iterm) for iterm in net.getITerms()]
    if len(points) < 2:
        return 0.0
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return (max(xs) - min(xs)) + (max(ys) - min(ys))


def guide_lengths(net):
    lengths = Counter()
    for guide in net.getGuides():
        box = guide.getBox()
        lengths[guide.getLayer().getName()] += max(box.dx(), box.dy())
    return lengths


# WORST SETUP SLACK FROM A SET OF FLOPS
def worst_from(design, names):
    with tempfile.NamedTemporaryFile("w", suffix=".txt", delete=False) as handle:
        handle.write("\n".join(names) + "\n")
        list_file = handle.name
    try:
        # Names carry escaped brackets, so they are read as lines and looked up one at a time; a list
        # of them given to get_cells matched nothing.
        tcl(design, f"""
            set handle [open {list_file}]
            set ::figures_cells {{}}
            foreach line [split [read $handle] "\\n"] {{
              if {{$line ne ""}} {{
                lappend ::figures_cells [get_cells $line]
              }}
            }}
            close $handle""")
        count = tcl(design, "llength $::figures_cells")
        if int(count) != len(names):
            raise FiguresError(f"STA finds {count} of {len(names)} launch flops")
        report = tcl(design, "sta::with_output_to_variable ::figures_report "
                             "{report_checks -path_delay max -from $::figures_cells "
                             "-group_path_count 1 -digits 1}; set ::figures_report")
    finally:
        os.unlink(list_file)
    slack = re.search(r"^\s*(-?[\d.]+)\s+slack\s+\((MET|VIOLATED)\)", report, re.M)
    start = re.search(r"^Startpoint:\s+(\S+)", report, re.M)
    end = re.search(r"^Endpoint:\s+(\S+)", report, re.M)
    if not (slack and start and end):
        raise FiguresError(f"no setup path from {names[0]} and its group:\n{report[:400]}")
    return float(slack.group(1)), start.group(1), end.group(1)


# CROSSBAR BUSES
def bus_groups():
    groups = []
    for bank in range(BANKS):
        escaped = rf"\\\[{bank}\\\]"
        groups.append(("X1", bank, rf"^u_scheduler\.(g_launch{escaped}\.held_|launch_valid{escaped})",
                       rf"^u_bank_{bank}\."))
    for bank in range(BANKS):
        groups.append(("X2", bank, rf"^u_bank_{bank}\.bank_result_", r"^u_issue\."))
    return groups


def crossbar_figures(design, block, routed):
    units = block.getDbUnitsPerMicron()
    flops = [inst for inst in block.getInsts() if design.isSequential(inst.getMaster())]
    rows = []
    for stage, bank, driver_pattern, sink_pattern in bus_groups():
        drivers = [inst for inst in flops if re.search(driver_pattern, inst.getName())]
        if not drivers:
            raise FiguresError(f"{stage} bank {bank}: no launch flop matches {driver_pattern}")
        layers = Counter()
        estimate = 0.0
        nets = 0
        sinks = 0
        scan_sinks = 0
        in_unit = 0
        spans = []
        for driver in drivers:
            bit_nets, bit_sinks, bit_scan = trace(design, driver)
            if not bit_sinks:
                raise FiguresError(f"{stage} bank {bank}: {driver.getName()} reaches no sink")
            nets += len(bit_nets)
            sinks += len(bit_sinks)
            scan_sinks += bit_scan
            in_unit += sum(1 for iterm in bit_sinks if re.search(sink_pattern, iterm.getInst().getName()))
            origin = centre(next(iterm for iterm in driver.getITerms() if iterm.isOutputSignal()))
            spans.append(max(abs(x - origin[0]) + abs(y - origin[1]) for x, y in map(centre, bit_sinks)))
            for net in bit_nets:
                lengths = wire_lengths(net) if routed else None
                if lengths is None:
                    lengths = guide_lengths(net)
                    estimate += half_perimeter(net)
                layers.update(lengths)
        if in_unit * 2 < sinks:
            raise FiguresError(f"{stage} bank {bank}: only {in_unit} of {sinks} sinks match {sink_pattern}")
        slack, start, end = worst_from(design, [inst.getName() for inst in drivers])
        rows.append(dict(stage=stage, bank=bank, bits=len(drivers), nets=nets, sinks=sinks, scan=scan_sinks,
                         in_unit=in_unit, span=max(spans) / units, mean_span=sum(spans) / len(spans) / units,
                         layers={layer: length / units for layer, length in layers.items()},
                         estimate=estimate / units, slack=slack, start=start, end=end))

    # REPORT
    print()
    print("CROSSBAR BUSES (launch flop through buffers and inverters to the first other cell)")
    wire_kind = "routed" if routed else "none routed; half-perimeter estimate"
    print(f"wire: {wire_kind}; scan-input branches are counted in the nets' wire but not as sinks")
    header = f"{'stage':5} {'bank':>4} {'bits':>4} {'nets':>5} {'sinks':>5} {'in unit':>7} " \
             f"{'span um':>8} {'mean span':>9} {'wire um':>9} {'estimate':>9} {'slack ps':>8}  layers (um)"
    print(header)
    for row in rows:
        wire = sum(row["layers"].values())
        layers = " ".join(f"{layer} {row['layers'][layer]:.0f}" for layer in LAYERS
                          if row["layers"].get(layer, 0) > 0) or "-"
        print(f"{row['stage']:5} {row['bank']:>4} {row['bits']:>4} {row['nets']:>5} {row['sinks']:>5} "
              f"{row['in_unit']:>7} {row['span']:>8.1f} {row['mean_span']:>9.1f} {wire:>9.1f} "
              f"{row['estimate']:>9.1f} {row['slack']:>8.1f}  {layers}")
    for stage in ("X1", "X2"):
        stage_rows = [row for row in rows if row["stage"] == stage]
        far = max(stage_rows, key=lambda row: row["mean_span"])
        worst = min(stage_rows, key=lambda row: row["slack"])
        total = Counter()
        for row in stage_rows:
            total.update(row["layers"])
        share = ", ".join(f"{layer} {100 * total[layer] / sum(total.values()):.1f}%" for layer in LAYERS
                          if total.get(layer, 0) > 0) if total else "no routed wire"
        print(f"{stage} farthest bank {far['bank']} (mean span {far['mean_span']:.1f} um, "
              f"wire {sum(far['layers'].values()):.1f} um, estimate {far['estimate']:.1f} um): "
              f"worst setup slack {far['slack']:.1f} ps, {far['start']} to {far['end']}")
        print(f"{stage} worst bank {worst['bank']}: {worst['slack']:.1f} ps, {worst['start']} to {worst['end']}")
        print(f"{stage} layers over all banks: {share}")


# M7 USE
def m7_figures(block):
    units = block.getDbUnitsPerMicron()
    tech = block.getTech()
    layer = tech.findLayer("M7")
    grid = block.findTrackGrid(layer)
    if grid is None:
        raise FiguresError("no M7 track grid")
    tracks = sorted(grid.getGridX())
    die = block.getDieArea()
    tracks = [x for x in tracks if die.xMin() <= x <= die.xMax()]
    offset = round(float(setting("M7_TRACK_OFFSET")) * units)
    every = int(setting("M7_RESERVE_EVERY"))
    if not tracks or tracks[0] != die.xMin() + offset:
        raise FiguresError(f"the first M7 track is not at {offset / units} um from the die's west edge")
    reserved = tracks[0::every]
    reserved_set = set(reserved)
    free = [x for x in tracks if x not in reserved_set]
    half = layer.getWidth() // 2
    height = die.yMax() - die.yMin()

    # SHAPES ON M7
    shapes = []
    for net in block.getNets():
        kind = "power" if net.getSigType() in ("POWER", "GROUND") else "signal"
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    for via_box in box.getViaBoxes([]):
                        if via_box.getTechLayer() == layer:
                            shapes.append((kind, net.getName(), via_box.xMin(), via_box.yMin(),
                                           via_box.xMax(), via_box.yMax()))
                elif box.getTechLayer() == layer:
                    shapes.append((kind, net.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        wire = net.getWire()
        if wire is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                box = shape.shape
                if box.isVia():
                    x, y = box.getViaXY()
                    via = box.getTechVia() or box.getVia()
                    for via_box in via.getBoxes():
                        if via_box.getTechLayer() == layer:
                            shapes.append((kind, net.getName(), via_box.xMin() + x, via_box.yMin() + y,
                                           via_box.xMax() + x, via_box.yMax() + y))
                elif box.getTechLayer() == layer:
                    shapes.append((kind, net.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer() == layer:
                    shapes.append(("pin", bterm.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    for fill in block.getFills():
        if fill.getTechLayer() == layer:
            rect = fill.getRect()
            shapes.append(("fill", "fill", rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        transform = inst.getTransform()
        for obstruction in master.getObstructions():
            if obstruction.getTechLayer() == layer:
                rect = odb.Rect(obstruction.xMin(), obstruction.yMin(), obstruction.xMax(), obstruction.yMax())
                transform.apply(rect)
                shapes.append(("macro", inst.getName(), rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))

    # RESERVED TRACKS
    # A shape lies on a track when it reaches into the band of one minimum-width wire centred on it.
    hits = Counter()
    examples = []
    for kind, owner, x_min, y_min, x_max, y_max in shapes:
        for track in reserved:
            if x_min < track + half and x_max > track - half:
                hits[kind] += 1
                if len(examples) < 5:
                    examples.append(f"  {kind} {owner} at x {x_min / units:.3f} to {x_max / units:.3f} um")
    blocked = sum(1 for obstruction in block.getObstructions()
                  if obstruction.getBBox().getTechLayer() == layer
                  and (obstruction.getBBox().xMin() + obstruction.getBBox().xMax()) // 2 in reserved_set)

    # FREE TRACK LENGTH COVERED
    # The vertical extent of M7 shapes over each free track's centre line, overlaps merged.
    covered = {"power": defaultdict(list), "signal": defaultdict(list)}
    free_set = set(free)
    for kind, owner, x_min, y_min, x_max, y_max in shapes:
        if kind not in covered:
            continue
        first = (x_min - tracks[0]) // grid_pitch(tracks) - 1
        for index in range(max(0, first), len(tracks)):
            track = tracks[index]
            if track > x_max:
                break
            if x_min <= track <= x_max and track in free_set:
                covered[kind][track].append((y_min, y_max))
    print()
    print("M7 TRACKS")
    print(f"{len(tracks)} tracks at a pitch of {grid_pitch(tracks) / units:.3f} um, first at "
          f"{(tracks[0] - die.xMin()) / units:.3f} um; every {every} from the west edge reserved: "
          f"{len(reserved)} reserved, {len(free)} free; {blocked} reserved tracks carry a routing obstruction")
    print(f"{len(shapes)} M7 shapes: " + ", ".join(f"{count} {kind}" for kind, count in
                                                   Counter(shape[0] for shape in shapes).most_common()))
    total_hits = sum(hits.values())
    if total_hits:
        print(f"shapes on reserved tracks: {total_hits} (" +
              ", ".join(f"{count} {kind}" for kind, count in hits.most_common()) + ")")
        print("\n".join(examples))
    else:
        print("shapes on reserved tracks: 0")
    free_length = len(free) * height
    for kind in ("power", "signal"):
        length = sum(merged_length(intervals) for intervals in covered[kind].values())
        print(f"free M7 track length covered by {kind}: {length / units:.0f} um of {free_length / units:.0f} um "
              f"({100.0 * length / free_length:.3f}%) on {len(covered[kind])} tracks")
    return total_hits


def grid_pitch(tracks):
    return tracks[1] - tracks[0] if len(tracks) > 1 else 1


def merged_length(intervals):
    total = 0
    end = None
    for low, high in sorted(intervals):
        if end is None or low > end:
            total += high - low
            end = high
        elif high > end:
            total += high - end
            end = high
    return total


# SUPPLY STRAPS ON M7 TO M9
def strap_figures(block):
    units = block.getDbUnitsPerMicron()
    print()
    print("SUPPLY STRAPS (centres, widths and extents in um)")
    for layer in ("M9", "M8", "M7"):
        for name in ("VSS", "VDD"):
            net = block.findNet(name)
            if net is None:
                raise FiguresError(f"no supply net {name}")
            boxes = [box for swire in net.getSWires() for box in swire.getWires()
                     if not box.isVia() and box.getTechLayer().getName() == layer
                     and box.getWireShapeType() == "STRIPE"]
            if not boxes:
                raise FiguresError(f"no {name} stripe on {layer}")
            vertical = boxes[0].getDY() > boxes[0].getDX()
            centres = sorted({(box.xMin() + box.xMax()) // 2 if vertical else (box.yMin() + box.yMax()) // 2
                              for box in boxes})
            width = min(min(box.getDX(), box.getDY()) for box in boxes)
            low = min(box.yMin() if vertical else box.xMin() for box in boxes)
            high = max(box.yMax() if vertical else box.xMax() for box in boxes)
            pitch = centres[1] - centres[0] if len(centres) > 1 else 0
            axis = "x" if vertical else "y"
            print(f"{layer} {name}: {len(centres)} {'vertical' if vertical else 'horizontal'} straps, "
                  f"width {width / units:.3f}, pitch {pitch / units:.3f}, first at {axis} = {centres[0] / units:.3f}, "
                  f"from {low / units:.3f} to {high / units:.3f}")
    pins = Counter()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    pins[(bterm.getName(), box.getTechLayer().getName())] += 1
    print("supply pins: " + ", ".join(f"{count} {name} on {layer}" for (name, layer), count in sorted(pins.items())))


# CLOCK AT THE PORT REGISTERS
def port_register_figures(design, block):
    registers = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        net = bterm.getNet()
        if net is None or bterm.getSigType() != "SIGNAL" or re.match(TEST_AND_CLOCK_PORTS, name):
            continue
        frontier = [net]
        seen = set()
        while frontier:
            current = frontier.pop()
            if current.getId() in seen:
                continue
            seen.add(current.getId())
            for iterm in current.getITerms():
                inst = iterm.getInst()
                master = inst.getMaster()
                incoming = bterm.getIoType() == "INPUT"
                if incoming != iterm.isInputSignal():
                    continue
                if design.isSequential(master):
                    registers[inst.getName()] = name
                elif design.isBuffer(master) or design.isInverter(master):
                    for other in inst.getITerms():
                        onward = other.isOutputSignal() if incoming else other.isInputSignal()
                        if onward and other.getNet() is not None:
                            frontier.append(other.getNet())
    if not registers:
        raise FiguresError("no port register found")
    with tempfile.NamedTemporaryFile("w", suffix=".txt", delete=False) as handle:
        handle.write("\n".join(registers) + "\n")
        list_file = handle.name
    try:
        result = tcl(design, f"""
            set handle [open {list_file}]
            set ::figures_lines {{}}
            foreach line [split [read $handle] "\\n"] {{
              if {{$line eq ""}} {{
                continue
              }}
              set cell [get_cells $line]
              foreach pin [get_pins -of_objects $cell -filter "is_register_clock==1"] {{
                foreach clock [get_property $pin clocks] {{
                  lappend ::figures_lines "[get_name $clock] [get_property $pin arrival_max_rise]"
                }}
              }}
            }}
            close $handle
            join $::figures_lines "\\n" """)
    finally:
        os.unlink(list_file)
    arrivals = defaultdict(list)
    for line in result.splitlines():
        clock, value = line.split()
        arrivals[clock].append(float(value))
    print()
    print("CLOCK AT THE PORT REGISTERS (late rise arrival at SS)")
    for clock in sorted(arrivals):
        values = arrivals[clock]
        if setting("CLOCK_TREE_BUILT", "1") != "1":
            print(f"{clock}: {len(values)} registers; insertion not measured, the clocks are ideal")
            continue
        mean = float(tcl(design, f"mean_clock_arrival {clock}"))
        print(f"{clock}: {len(values)} registers, {min(values):.1f} to {max(values):.1f} ps "
              f"(spread {max(values) - min(values):.1f} ps, mean {sum(values) / len(values):.1f} ps); "
              f"mean_clock_arrival {mean:.1f} ps")
    if "clk" not in arrivals:
        raise FiguresError("no clk port register found")


def main():
    tech = Tech()
    design = Design(tech)
    try:
        block, routed = open_session(design)
        crossbar_figures(design, block, routed)
        m7_figures(block)
        strap_figures(block)
        port_register_figures(design, block)
    except FiguresError as error:
        print(f"FLOORPLAN FIGURES FAIL: {error}")
        return 1
    print("FLOORPLAN FIGURES DONE")
    return 0


sys.exit(main())

#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift_sim import KIT_CELL, CheckError, run, write_cell_models  # noqa: E402
from reset_xsim import CONTROLS  # noqa: E402

SOURCES = ["u_core_reset_sync", "u_register_reset_sync", "u_handshake_reset_sync"]

# CELL CLASSES
# Output bit i of these depends on bit i of each data input only.
BITWISE = {"$buf", "$pos", "$not", "$and", "$or", "$xor", "$xnor", "$bweqx", "$bwmux", "$mux", "$pmux"}
COMBINATIONAL = BITWISE | {
    "$neg", "$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool",
    "$logic_not", "$logic_and", "$logic_or", "$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx",
    "$lt", "$le", "$eq", "$ne", "$eqx", "$nex", "$ge", "$gt", "$add", "$sub", "$mul", "$div", "$mod",
    "$divfloor", "$modfloor", "$pow", "$alu", "$lcu", "$macc", "$bmux", "$demux", "$lut", "$sop",
    "$tribuf", "$slice", "$concat"}
SEQUENTIAL = {
    "$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe", "$dffsr",
    "$dffsre", "$dlatch", "$adlatch", "$dlatchsr", "$sr", "$ff", "$memwr", "$memwr_v2", "$mem", "$mem_v2"}
# Records without hardware
IGNORED = {"$scopeinfo", "$print", "$check", "$assert", "$assume", "$cover", "$meminit", "$meminit_v2"}


def source_files(paths):
    """A path ending in .f is a file list, with each line relative to the working folder or to the list."""
    sources = []
    for path in paths:
        if not path.endswith(".f"):
            if not os.path.exists(path):
                raise CheckError(f"no file {path}")
            sources.append(path)
            continue
        folder = os.path.dirname(os.path.abspath(path))
        with open(path) as stream:
            for line in stream:
                line = re.sub(r"(//|#).*", "", line).strip()
                if line:
                    found = line if os.path.exists(line) else os.path.join(folder, line)
                    if not os.path.exists(found):
                        raise CheckError(f"{path}: no file {line}")
                    sources.append(found)
    if not sources:
        raise CheckError("no RTL sources given")
    return sources


def read_design(sources, top, work, macro_models):
    """Elaborates and flattens the RTL with Yosys, kit cells and macros kept as black boxes."""
    stubs = os.path.join(work, "blackboxes.v")
    write_cell_models(sources, stubs, four_state=False)
    with open(os.path.join(work, "liberty_cells.json")) as stream:
        liberty = json.load(stream)["cells"]
    netlist = os.path.join(work, f"{top}_flat.json")
    script = (f"read_verilog -lib {stubs} {' '.join(macro_models)}; "
              f"read_slang --keep-hierarchy {' '.join(sources)}; hierarchy -top {top}; proc; "
              f"flatten -scopename; write_json {netlist}")
    run(["yosys", "-q", "-p", script], 1800, os.path.join(work, "yosys.log"))
    with open(netlist) as stream:
        design = json.load(stream)
    if top not in design["modules"]:
        raise CheckError(f"Yosys wrote no module {top}")
    return design, liberty


def model_modules(paths):
    names = set()
    for path in paths:
        with open(path) as stream:
            names.update(re.findall(r"^\s*module\s+(\w+)", stream.read(), re.M))
    return names


def scope(cell):
    attributes = cell.get("attributes", {})
    if "scopename" in attributes:
        return attributes["scopename"].split()
    return attributes.get("hdlname", "").split()[:-1]


def classify(name, cell, macros, liberty):
    """Returns 'ignore', 'through' (combinational) or 'endpoint' (anything that samples or stores)."""
    kind = cell["type"]
    if kind in IGNORED:
        return "ignore"
    if kind in COMBINATIONAL:
        return "through"
    if kind in SEQUENTIAL:
        return "endpoint"
    if kind in ("$memrd", "$memrd_v2"):
        return "endpoint" if int(cell["parameters"]["CLK_ENABLE"], 2) else "through"
    if kind in macros:
        return "endpoint"
    found = KIT_CELL.match(kind)
    if found and f"{found.group(1)}_ASAP7_75t_R" in liberty:
        entry = liberty[f"{found.group(1)}_ASAP7_75t_R"]
        if entry["sequential"] or entry["clock_gate"]:
            return "endpoint"
        if "port_directions" not in cell:
            raise CheckError(f"no pin directions for {name} ({kind})")
        return "through"
    raise CheckError(f"cannot classify cell {name} of type {kind}")


def fanout(cell, port, index):
    """Output bits of a combinational cell that one input bit can change."""
    outputs = [p for p, direction in cell["port_directions"].items() if direction == "output"]
    kind = cell["type"]
    if kind in BITWISE and not (port == "S" and kind in ("$mux", "$pmux")):
        width = len(cell["connections"]["Y"])
        if kind == "$pmux" and port == "B":
            index %= width
        reached = [index] if index < width else []
        # A short operand is extended up to the output width from its top bit.
        if index == len(cell["connections"][port]) - 1:
            reached += range(index + 1, width)
        return [("Y", i) for i in reached]
    return [(p, i) for p in outputs for i in range(len(cell["connections"][p]))]


def describe(bits, names, fallback):
    """Net name of a group of bits, with the index or range where they cover part of the net."""
    found = [names.get(bit) for bit in bits]
    if not found or None in found or len({name for name, _, _ in found}) != 1:
        return fallback
    name, _, width = found[0]
    indices = [index for _, index, _ in found]
    if len(indices) == width:
        return name
    if len(indices) == 1:
        return f"{name}[{indices[0]}]"
    return f"{name}[{max(indices)}:{min(indices)}]"


def main():
    parser = argparse.ArgumentParser(
        description="No flop, latch or clock-gate input is driven from a reset synchronizer's asynchronous output")
    parser.add_argument("--rtl", action="append", required=True, help="file list (.f) or source file")
    parser.add_argument("--top", default="saffron_dir")
    parser.add_argument("--model", action="append", default=[], help="macro models, read as black boxes")
    parser.add_argument("--sync-module", default="dir_reset_sync")
    parser.add_argument("--sync-output", default="outputs_enable", help="the synchronizer's asynchronous output")
    parser.add_argument("--source", action="append", default=[],
                        help=f"synchronizer instance that must be found; default {' '.join(SOURCES)}")
    parser.add_argument("--outputs", default=CONTROLS, help="pattern of the outputs that the sources may reach")
    parser.add_argument("--work", default="build/own-checks/reset_fanout")
    args = parser.parse_args()
    started = time.time()
    os.makedirs(args.work, exist_ok=True)

    try:
        macros = model_modules(args.model)
        design, liberty = read_design(source_files(args.rtl), args.top, args.work, args.model)
        module = design["modules"][args.top]
        cells = module["cells"]
        classes = {name: classify(name, cell, macros, liberty) for name, cell in cells.items()}

        # SOURCES
        instances = sorted(cell["attributes"]["hdlname"].replace(" ", ".") for cell in cells.values()
                           if cell["type"] == "$scopeinfo"
                           and cell["attributes"].get("module", "").split("$")[0] == args.sync_module)
        expected = args.source or SOURCES
        missing = [name for name in expected if name not in instances]
        if missing:
            raise CheckError(f"no {args.sync_module} instance {', '.join(missing)} in {args.top}")
        nets = {tuple(net["attributes"].get("hdlname", name).split()): net["bits"]
                for name, net in module["netnames"].items()}
        # Buffers of the elaboration stand between the output and the signal that the synchronizer
        # itself samples, so each source starts at the bit ahead of them.
        buffered = {}
        for cell in cells.values():
            if cell["type"] in ("$buf", "$pos") and len(cell["connections"]["A"]) == len(cell["connections"]["Y"]):
                buffered.update(zip(cell["connections"]["Y"], cell["connections"]["A"]))
        sources = {}
        for instance in expected + [name for name in instances if name not in expected]:
            bits = nets.get(tuple(instance.split(".")) + (args.sync_output,))
            if not bits or not all(isinstance(bit, int) for bit in bits):
                raise CheckError(f"{instance} has no output {args.sync_output}")
            roots = []
            for bit in bits:
                while isinstance(buffered.get(bit), int):
                    bit = buffered[bit]
                roots.append(bit)
            sources[instance] = roots

        # CONNECTIVITY
        loads = collections.defaultdict(list)
        for name, cell in cells.items():
            if classes[name] == "ignore":
                continue
            for port, bits in cell["connections"].items():
                if cell.get("port_directions", {}).get(port, "input") == "input":
                    for index, bit in enumerate(bits):
                        if isinstance(bit, int):
                            loads[bit].append((name, port, index))
        output_bits = {}
        for name, port in module["ports"].items():
            if port["direction"] != "input":
                for bit in port["bits"]:
                    if isinstance(bit, int):
                        output_bits.setdefault(bit, name)
        names = {}
        for name, net in sorted(module["netnames"].items(), key=lambda item: (item[0].count("."), item[0])):
            if not net.get("hide_name"):
                for index, bit in enumerate(net["bits"]):
                    if isinstance(bit, int):
                        names.setdefault(bit, (name, index + net.get("offset", 0), len(net["bits"])))
    except (OSError, CheckError, subprocess.TimeoutExpired, ValueError, KeyError) as error:
        print(f"RESET FANOUT FAIL: cannot check: {error}")
        return 1

    # TRACE
    violations = []
    summaries = []
    for instance, bits in sources.items():
        parent = {bit: None for bit in bits}
        frontier = collections.deque(bits)
        endpoints = {}
        outputs = set()
        while frontier:
            bit = frontier.popleft()
            if bit in output_bits:
                outputs.add(output_bits[bit])
            for name, port, index in loads.get(bit, ()):
                if classes[name] == "endpoint":
                    endpoints.setdefault((name, port), bit)
                    continue
                cell = cells[name]
                for out_port, out_index in fanout(cell, port, index):
                    reached = cell["connections"][out_port][out_index]
                    if isinstance(reached, int) and reached not in parent:
                        parent[reached] = bit
                        frontier.append(reached)

        own = 0
        reached_inputs = []
        for (name, port), bit in endpoints.items():
            cell = cells[name]
            if scope(cell) == instance.split(".") and cell["type"] in SEQUENTIAL:
                own += 1
                continue
            if cell["type"].startswith("$mem"):
                target = "memory " + cell["parameters"]["MEMID"].lstrip("\\")
                if "PORTID" in cell["parameters"]:
                    target += f" write port {int(cell['parameters']['PORTID'], 2)}"
            elif cell["type"].startswith("$"):
                target = describe(cell["connections"].get("Q", []), names, name)
            else:
                target = name
            path = []
            while bit is not None and bit not in bits:
                label = names.get(bit, ("",))[0]
                if label and label not in path and not label.startswith(instance + "."):
                    path.insert(0, label)
                bit = parent[bit]
            through = f", through {', '.join(path)}" if path else ""
            reached_inputs.append(f"{instance}.{args.sync_output}: {target} ({cell['type']} {port}){through}")
        violations += sorted(reached_inputs)
        stray = sorted(name for name in outputs if not re.match(args.outputs, name))
        for name in stray:
            violations.append(f"{instance}.{args.sync_output}: output {name} is not a handshake output")
        summaries.append(f"{instance}.{args.sync_output}: outputs reached {len(outputs)} "
                         f"({', '.join(sorted(outputs)) or 'none'}), own flop inputs {own}, "
                         f"other sequential inputs {len(endpoints) - own}")

    for line in violations:
        print(f"VIOLATION {line}")
    for line in summaries:
        print(line)
    counted = collections.Counter(classes.values())
    print(f"{args.top}: {len(cells)} cells, {counted['endpoint']} sequential, {counted['through']} combinational; "
          f"{time.time() - started:.1f} s")
    if violations:
        print(f"RESET FANOUT FAIL: {len(violations)} sequential inputs or other outputs reached from the "
              f"asynchronous outputs of {len(sources)} synchronizers")
        return 1
    print(f"RESET FANOUT PASS: the asynchronous outputs of {len(sources)} synchronizers "
          f"({', '.join(sources)}) reach only handshake outputs and their own synchronizers' flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())

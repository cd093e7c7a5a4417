#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import sys

BANKS = 8


class FiguresError(Exception):
    pass


def check(report, name):
    checks = report.get("checks", {})
    if name not in checks:
        raise FiguresError(f"the report has no {name} check (checks: {', '.join(sorted(checks))})")
    return checks[name]


def print_items(check_name, items, pattern=""):
    for item in items:
        if re.search(pattern, item["name"]):
            print(f"  {check_name} {item['status']:4} {item['name']}: {item.get('text', '')}")


# LATENCY PER BANK
def latency(report, report_dir):
    figures = report.get("figures", {})
    print("LOOKUP LATENCY (cycles, request handshake to multicast handshake, no contention)")
    values = []
    for bank in range(BANKS):
        key = f"bench_latency_bank{bank}_cycles"
        if key not in figures:
            raise FiguresError(f"no figure {key} in the report")
        values.append(figures[key])
    print("  bench on the RTL: " + ", ".join(f"bank {bank} {value:g}" for bank, value in enumerate(values)))

    # The latency run fails for any bank, port or opcode whose latency is not 8, so its pass on the
    # final netlist gives the figure at every bank; the run's own FIGURE lines are shown where kept.
    gatesim = check(report, "gatesim")
    runs = [item for item in gatesim.get("items", []) if "latency" in item["name"]]
    final = [item for item in runs if "final" in item["name"]]
    if not final:
        names = ", ".join(item["name"] for item in gatesim.get("items", []))
        raise FiguresError(f"no gatesim item of the latency run on the final netlist among: {names}")
    print_items("gatesim", runs)
    failed = [item["name"] for item in final if item["status"] != "pass"]
    if failed:
        raise FiguresError(f"the latency run does not pass on the final netlist: {', '.join(failed)}")
    logs = 0
    for folder, _, files in os.walk(os.path.join(report_dir, "gatesim")):
        for name in sorted(files):
            path = os.path.join(folder, name)
            if not name.endswith(".log") or "latency" not in path or "final" not in path:
                continue
            with open(path, errors="replace") as handle:
                found = dict(re.findall(r"^FIGURE latency_bank(\d)_cycles (\d+)", handle.read(), re.M))
            if found:
                logs += 1
                print(f"  {os.path.relpath(path, report_dir)}: " +
                      ", ".join(f"bank {bank} {found[bank]}" for bank in sorted(found)))
    if not logs:
        print("  no final-netlist log with FIGURE lines kept; the figure rests on the run's pass")


# IR DROP
def worst_point(path, rail):
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    if len(rows) < 2:
        raise FiguresError(f"{path} holds no rows")
    header = [column.strip().lower() for column in rows[0]]

    def column(*patterns):
        for index, name in enumerate(header):
            if any(re.search(pattern, name) for pattern in patterns):
                return index
        return None

    voltage = column(r"volt")
    x = column(r"^x\b", r"^x_")
    y = column(r"^y\b", r"^y_")
    if voltage is None or x is None or y is None:
        raise FiguresError(f"{path}: no voltage, x or y column in header {rows[0]}")
    name = column(r"inst", r"name", r"node")
    layer = column(r"layer")
    data = []
    for row in rows[1:]:
        if not row:
            continue
        try:
            data.append((float(row[voltage]), row))
        except ValueError as error:
            raise FiguresError(f"{path}: unparsed row {row}: {error}")
    # The power rail drops below its supply and the ground rail rises above 0.
    value, row = (min if rail != "VSS" else max)(data, key=lambda item: item[0])
    where = f"x {row[x]}, y {row[y]}"
    if layer is not None:
        where += f", {row[layer]}"
    if name is not None:
        where += f", {row[name]}"
    return value, where


def ir_drop(report, report_dir):
    figures = report.get("figures", {})
    ir = check(report, "ir")
    print("STATIC IR DROP")
    print_items("ir", ir.get("items", []))
    for key in sorted(figures):
        if key.startswith("ir_"):
            print(f"  figure {key} = {figures[key]:g}")
    folder = os.path.join(report_dir, "ir")
    files = sorted(name for name in os.listdir(folder) if name.endswith(".voltage.csv")) \
        if os.path.isdir(folder) else []
    if not files:
        raise FiguresError(f"no NET.voltage.csv under {folder}")
    for name in files:
        rail = name.split(".")[0]
        value, where = worst_point(os.path.join(folder, name), rail)
        print(f"  {rail} worst node {value:g} V at {where}")


# CLOCKS, ROUTING AND POWER
def other_figures(report):
    figures = report.get("figures", {})
    print("CLOCKS AT THE PORTS")
    print_items("clocks", check(report, "clocks").get("items", []), r"skew|port|slew")
    print("ROUTING")
    for key in sorted(figures):
        if key.startswith("wire_length") or key in ("vias", "router_violations"):
            print(f"  figure {key} = {figures[key]:g}")
    for key in ("power_mw", "setup_slack_ns", "hold_slack_ns", "die_area_um2", "core_area_um2"):
        if key in figures:
            print(f"  figure {key} = {figures[key]:g}")


def main():
    parser = argparse.ArgumentParser(description="Sign-off figures quoted by the floorplan note")
    parser.add_argument("--report", default="build/signoff/saffron_dir",
                        help="the sign-off run's output folder, with report.json")
    args = parser.parse_args()
    path = os.path.join(args.report, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
        print(f"{path}: {report.get('verdict', 'no verdict')}")
        latency(report, args.report)
        ir_drop(report, args.report)
        other_figures(report)
    except (OSError, ValueError, KeyError, FiguresError) as error:
        print(f"SIGNOFF FIGURES FAIL: {type(error).__name__}: {error}")
        return 1
    print("SIGNOFF FIGURES DONE")
    return 0


if __name__ == "__main__":
    sys.exit(main())

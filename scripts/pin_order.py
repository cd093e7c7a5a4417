import csv
import os

EDGES = ("west", "north", "south", "east")


def read_rows(path, fields):
    with open(path, newline="") as stream:
        lines = [line for line in stream if line.strip() and not line.startswith("#")]
    reader = csv.DictReader(lines)
    if reader.fieldnames != list(fields):
        raise ValueError(f"{path}: expected the columns {','.join(fields)}, found {reader.fieldnames}")
    rows = list(reader)
    for row in rows:
        if None in row or any(row[field] in (None, "") for field in fields):
            raise ValueError(f"{path}: incomplete line {row}")
    return rows


def groups_path(order_path):
    return order_path.replace(".pin_order.csv", ".pin_groups.csv")


def read_pin_order(order_path, group_path=None):
    """Pins as name -> (edge, layer, group, order) and groups as name -> (edge, from_um, to_um)."""
    group_path = group_path or groups_path(order_path)
    if not os.path.exists(group_path):
        raise ValueError(f"no group table {group_path} next to {order_path}")
    groups = {}
    for row in read_rows(group_path, ("group", "edge", "from_um", "to_um")):
        if row["group"] in groups:
            raise ValueError(f"{group_path}: group {row['group']} is listed twice")
        if row["edge"] not in EDGES:
            raise ValueError(f"{group_path}: group {row['group']} is on edge {row['edge']}")
        groups[row["group"]] = (row["edge"], float(row["from_um"]), float(row["to_um"]))

    pins = {}
    for row in read_rows(order_path, ("pin", "edge", "layer", "group", "order")):
        name = row["pin"]
        if name in pins:
            raise ValueError(f"{order_path}: pin {name} is listed twice")
        if row["group"] not in groups:
            raise ValueError(f"{order_path}: pin {name} is in group {row['group']}, which {group_path} lacks")
        if row["edge"] != groups[row["group"]][0]:
            raise ValueError(f"{order_path}: pin {name} is on the {row['edge']} edge, its group on the "
                             f"{groups[row['group']][0]}")
        pins[name] = (row["edge"], row["layer"], row["group"], int(row["order"]))

    for group in groups:
        orders = sorted(order for _, _, pin_group, order in pins.values() if pin_group == group)
        if orders != list(range(len(orders))) or not orders:
            raise ValueError(f"{order_path}: the orders of group {group} do not run from 0 without a gap")
    return pins, groups


def edge_of_box(box, die, tolerance=1e-4):
    """The die edge that a pin shape touches, or None."""
    x0, y0, x1, y1 = box
    touches = {"west": abs(x0 - die[0]) < tolerance, "east": abs(x1 - die[2]) < tolerance,
               "south": abs(y0 - die[1]) < tolerance, "north": abs(y1 - die[3]) < tolerance}
    edges = [edge for edge, touching in touches.items() if touching]
    return edges[0] if len(edges) == 1 else None

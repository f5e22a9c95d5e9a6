#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

import numpy as np
from scipy.sparse import coo_matrix
from scipy.sparse.linalg import spsolve

# each feed point is a bump footprint as wide as the M9 strap under it
FOOTPRINT_NM = 3200
NODE = re.compile(r"^(Node|ITermNode|BPinNode)_(M\d+)_(-?\d+)_(-?\d+)$")
CURRENT_COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                   "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
# a pin via of the block lands on the centre line of the strap that the top sees
ROW_TOLERANCE_NM = 5


def load_config(path):
    config = tomllib.loads(Path(path).read_text())
    merged = {"limits": {}}
    # every included file adds its limits (the ECO top's second include, the frozen check's
    # exceptions, has none and left the limits empty before)
    for include in [config.get("include")] if isinstance(config.get("include"), str) else config.get("include", []):
        included = tomllib.loads(Path(include).read_text())
        merged.update(included.get("power", {}))
        merged["limits"].update(included.get("limits", {}))
    merged.update(config.get("power", {}))
    return merged


def write_sources(power, out):
    lines = ["set sources {}"]
    for net, points in power["sources"].items():
        for layer, x, y in points:
            cx = round(x * 1000)
            cy = round(y * 1000)
            half = FOOTPRINT_NM // 2
            lines.append(f"dict lappend sources {net} {{{layer} {cx - half} {cy - half} {cx + half} {cy + half}}}")
    (out / "sources.tcl").write_text("\n".join(lines) + "\n")


def read_grid(path, cut=()):
    index = {}
    rows, cols, values = [], [], []
    sources = set()
    ties = {}

    def node(name):
        if name not in index:
            index[name] = len(index)
        return index[name]

    with open(path) as spice:
        for line in spice:
            if line.startswith("V"):
                sources.add(node(line.split()[1]))
                continue
            if not line.strip() or line.startswith("*") or line.startswith("."):
                continue
            if not line.startswith("R"):
                sys.exit(f"FAIL unparsed line in {path}: {line.strip()}")
            _, a, b, value = line.split()
            if a in cut or b in cut:
                terminal, strap = (a, b) if a in cut else (b, a)
                ties.setdefault(terminal, []).append(strap)
                continue
            conductance = 1.0 / float(value.split("=")[1])
            i = node(a)
            j = node(b)
            rows += [i, j, i, j]
            cols += [i, j, j, i]
            values += [conductance, conductance, -conductance, -conductance]
    size = len(index)
    matrix = coo_matrix((values, (rows, cols)), shape=(size, size)).tocsr()
    return index, matrix, sources, ties


# current of each via into the pin layer, by its landing point in nm
def read_pin_currents(path, layer):
    if not path.is_file():
        sys.exit(f"FAIL no block current file {path}")
    points = {}
    with open(path) as table:
        reader = csv.reader(table)
        header = next(reader, [])
        missing = [column for column in CURRENT_COLUMNS if column not in header]
        if missing:
            sys.exit(f"FAIL {path} has no column {', '.join(missing)}")
        column = {name: header.index(name) for name in CURRENT_COLUMNS}
        for number, row in enumerate(reader, start=2):
            try:
                ends = [(row[column[f"Node{end} Layer"]],
                         round(float(row[column[f"Node{end} X location"]]) * 1000),
                         round(float(row[column[f"Node{end} Y location"]]) * 1000)) for end in (0, 1)]
                amps = float(row[column["Current"]])
            except (IndexError, ValueError):
                sys.exit(f"FAIL unparsed line {number} in {path}: {','.join(row)}")
            if not np.isfinite(amps) or amps < 0:
                sys.exit(f"FAIL line {number} in {path} has current {amps}")
            on_pin = [end for end in ends if end[0] == layer]
            if len(on_pin) != 1:
                continue
            _, x, y = on_pin[0]
            points[(x, y)] = points.get((x, y), 0.0) + amps
    if not points:
        sys.exit(f"FAIL {path} has no current into {layer}")
    return points


def place(orient, origin_x, origin_y, x, y):
    x, y = {
        "R0": (x, y), "R90": (-y, x), "R180": (-x, -y), "R270": (y, -x),
        "MY": (-x, y), "MX": (x, -y), "MYR90": (-y, -x), "MXR90": (y, x),
    }[orient]
    return origin_x + x, origin_y + y


# a pin via between two grid nodes of its strap loads each in proportion to its nearness,
# which gives the nodes the same voltage as a node at the via would
def map_pins(terminal, points, scale, layer, by_layer, index, matrix, currents):
    low_x, low_y, high_x, high_y = (int(value) for value in terminal["box"].split())
    rows = {}
    for x, y, node in by_layer.get(layer, []):
        if low_x <= x <= high_x and low_y <= y <= high_y:
            rows.setdefault(y, []).append((x, node))
    for row in rows.values():
        row.sort()
    row_ys = np.array(sorted(rows))
    origin_x, origin_y = (int(value) for value in terminal["origin"].split())
    pins = []
    for (x, y), amps in points.items():
        amps *= scale
        top_x, top_y = place(terminal["orient"], origin_x, origin_y, x, y)
        row_y = int(row_ys[np.argmin(np.abs(row_ys - top_y))]) if len(row_ys) else None
        if row_y is None or abs(row_y - top_y) > ROW_TOLERANCE_NM:
            sys.exit(f"FAIL {terminal['instance']} {terminal['net']}: pin via at ({x}, {y}) lands at "
                     f"({top_x}, {top_y}), on no {layer} strap of the top grid")
        row = rows[row_y]
        xs = [node_x for node_x, _ in row]
        k = int(np.searchsorted(xs, top_x))
        if k == 0 or k == len(xs):
            # past the last via of the top the strap is a stub, so its node carries it all
            end_x, end = row[0] if k == 0 else row[-1]
            inner_x, inner = row[1] if k == 0 else row[-2]
            per_nm = segment_ohms(matrix, index, end, inner) / abs(inner_x - end_x)
            currents[end] = currents.get(end, 0.0) + amps
            pins.append({"x": top_x, "y": top_y, "amps": amps, "segment": (end, None),
                         "a": end, "b": end, "t": 0.0, "along": abs(top_x - end_x), "per_nm": per_nm})
            continue
        (a_x, a), (b_x, b) = row[k - 1], row[k]
        t = (top_x - a_x) / (b_x - a_x)
        currents[a] = currents.get(a, 0.0) + amps * (1 - t)
        currents[b] = currents.get(b, 0.0) + amps * t
        pins.append({"x": top_x, "y": top_y, "amps": amps, "segment": (a, b),
                     "a": a, "b": b, "t": t, "ohms": segment_ohms(matrix, index, a, b)})
    return pins


def segment_ohms(matrix, index, a, b):
    conductance = -matrix[index[a], index[b]]
    if conductance <= 0:
        sys.exit(f"FAIL no resistor between {a} and {b} on the strap")
    return 1.0 / conductance


# drop at each pin via: the strap nodes' drop plus what the vias on the same piece of
# strap add between them
def pin_drops(pins, drop, index):
    by_segment = {}
    for pin in pins:
        by_segment.setdefault(pin["segment"], []).append(pin)
    for members in by_segment.values():
        for pin in members:
            value = (1 - pin["t"]) * drop[index[pin["a"]]] + pin["t"] * drop[index[pin["b"]]]
            for other in members:
                if pin["segment"][1] is None:
                    value += other["amps"] * pin["per_nm"] * min(pin["along"], other["along"])
                else:
                    value += other["amps"] * pin["ohms"] * min(pin["t"], other["t"]) * (1 - max(pin["t"], other["t"]))
            pin["drop"] = value


def solve(index, matrix, sources, currents):
    names = list(index)
    fixed = np.zeros(len(names), dtype=bool)
    fixed[list(sources)] = True
    if not fixed.any():
        sys.exit("FAIL no feed point in the grid")
    free = np.flatnonzero(~fixed)
    injection = np.zeros(len(names))
    for name, amps in currents.items():
        injection[index[name]] += amps
    drop = np.zeros(len(names))
    drop[free] = spsolve(matrix[free][:, free].tocsc(), injection[free])
    if not np.isfinite(drop).all():
        sys.exit("FAIL the grid has nodes with no path to a feed point")
    return drop


def where(name, terminals_by_node, blocks):
    match = NODE.match(name)
    x, y = int(match.group(3)), int(match.group(4))
    at = f"({x / 1000:.3f}, {y / 1000:.3f})"
    if name in terminals_by_node:
        return f"{terminals_by_node[name]} {at}"
    for terminal in blocks:
        low_x, low_y, high_x, high_y = (int(value) for value in terminal["box"].split())
        if low_x <= x <= high_x and low_y <= y <= high_y:
            return f"{terminal['instance']} pins, {match.group(2)} {at}"
    return f"top grid {match.group(2)} {at}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--power", required=True, help="instances.tsv of the sign-off power run")
    parser.add_argument("--block", action="append", default=[], help="MASTER=report.json of its sign-off")
    parser.add_argument("--block-ir", action="append", default=[],
                        help="MASTER=folder of its sign-off ir output, with NET.current.csv")
    parser.add_argument("--out", required=True)
    parser.add_argument("--lumped", action="store_true",
                        help="join each block's current at the centre of its pins, as the sign-off analysis does")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    power = load_config(args.config)
    # supply of the typical corner, at which the power run is made
    volts = 0.7
    limit = power["limits"]["ir_drop_pct"]
    write_sources(power, out)

    with open(out / "grid.log", "w") as log:
        subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", "scripts/ir_grid.tcl"],
                       env={**os.environ, "IR_DB": args.db, "IR_OUT": str(out), "IR_VOLTS": str(volts)},
                       check=True, stdout=log, stderr=subprocess.STDOUT)

    watts = {}
    with open(args.power) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            watts[row["instance"]] = float(row["total_w"])
    block_watts = {}
    for entry in args.block:
        master, report = entry.split("=")
        block_watts[master] = json.loads(Path(report).read_text())["figures"]["power_mw"] / 1000
    block_ir = dict(entry.split("=") for entry in args.block_ir)
    macro_watts = {master: mw / 1000 for master, mw in power.get("macro_mw", {}).items()}

    terminals = list(csv.DictReader(open(out / "terminals.tsv"), delimiter="\t"))
    for column in ("orient", "origin"):
        if column not in terminals[0] or terminals[0][column] is None:
            sys.exit(f"FAIL {out / 'terminals.tsv'} has no column {column}")
    failed = False
    for net in ("VDD", "VSS"):
        blocks = [terminal for terminal in terminals if terminal["net"] == net
                  and terminal["block"] == "1" and terminal["master"] in block_watts]
        lumped_nodes = {f"ITermNode_M1_{terminal['x']}_{terminal['y']}" for terminal in blocks}
        # the tool ties a block's straps together at its terminal with 1 mohm, which no
        # wire of the layout does, so with per-pin currents the ties are left out
        index, matrix, sources, ties = read_grid(out / f"{net}.sp", cut=set() if args.lumped else lumped_nodes)
        names = list(index)
        by_layer = {}
        for name in index:
            match = NODE.match(name)
            if match and match.group(1) == "Node":
                by_layer.setdefault(match.group(2), []).append((int(match.group(3)), int(match.group(4)), name))

        currents = {}
        missing = []
        terminals_by_node = {}
        for terminal in terminals:
            if terminal["net"] != net:
                continue
            name = terminal["instance"].replace("\\", "")
            master = terminal["master"]
            node = f"ITermNode_M1_{terminal['x']}_{terminal['y']}"
            terminals_by_node.setdefault(node, name)
            if terminal["block"] == "1" and master in block_watts:
                if args.lumped:
                    currents[node] = currents.get(node, 0.0) + block_watts[master] / volts
                continue
            amps = (watts.get(name, 0.0) + macro_watts.get(master, 0.0)) / volts
            if terminal["block"] == "1" and amps == 0.0:
                missing.append(f"{name} (no power for {master})")
                continue
            if amps == 0.0:
                continue
            if node not in index:
                missing.append(name)
                continue
            currents[node] = currents.get(node, 0.0) + amps

        pins = []
        if not args.lumped:
            pin_files = {}
            for terminal in blocks:
                master = terminal["master"]
                if master not in block_ir:
                    sys.exit(f"FAIL no sign-off ir output given for {master}")
                straps = ties.get(f"ITermNode_M1_{terminal['x']}_{terminal['y']}")
                if not straps:
                    sys.exit(f"FAIL {net} {terminal['instance']}: the grid has no strap node on its pins")
                layer = NODE.match(straps[0]).group(2)
                path = Path(block_ir[master]) / f"{net}.current.csv"
                if path not in pin_files:
                    pin_files[path] = read_pin_currents(path, layer)
                points = pin_files[path]
                amps = block_watts[master] / volts
                table_amps = sum(points.values())
                scale = amps / table_amps
                placed = map_pins(terminal, points, scale, layer, by_layer, index, matrix, currents)
                for pin in placed:
                    pin["instance"] = terminal["instance"]
                    pin["layer"] = layer
                pins += placed
                print(f"{net} {terminal['instance']} ({terminal['orient']} at "
                      f"{' '.join(f'{int(value) / 1000:.3f}' for value in terminal['origin'].split())}): "
                      f"{amps * 1000:.2f} mA at {len(points)} pin vias on {layer}, "
                      f"{table_amps * 1000:.2f} mA in {path.name} scaled by {scale:.4f}")

        if missing:
            print(f"FAIL {net}: {len(missing)} terminals have no node or no power, such as {missing[0]}")
            failed = True
        total = sum(currents.values())
        drop = solve(index, matrix, sources, currents)
        worst = int(np.argmax(drop))
        worst_drop = drop[worst]
        place_text = where(names[worst], terminals_by_node, blocks)
        if pins:
            pin_drops(pins, drop, index)
            for terminal in blocks:
                own = [pin for pin in pins if pin["instance"] == terminal["instance"]]
                top = max(own, key=lambda pin: pin["drop"])
                print(f"{net} {terminal['instance']}: worst pin via {100 * top['drop'] / volts:.2f}% "
                      f"({top['drop'] * 1000:.1f} mV) at ({top['x'] / 1000:.3f}, {top['y'] / 1000:.3f})")
            top = max(pins, key=lambda pin: pin["drop"])
            if top["drop"] > worst_drop:
                worst_drop = top["drop"]
                place_text = f"{top['instance']} pin via, {top['layer']} ({top['x'] / 1000:.3f}, {top['y'] / 1000:.3f})"
        percent = 100 * worst_drop / volts
        verdict = "PASS" if percent <= limit else "FAIL"
        failed |= verdict == "FAIL"
        model = "joined at the block pins' centre" if args.lumped else "per pin from the blocks' sign-off ir"
        print(f"{verdict} {net}: {percent:.2f}% ({worst_drop * 1000:.1f} mV) at {place_text}, "
              f"limit {limit}%, {total * 1000:.1f} mA, blocks {model}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

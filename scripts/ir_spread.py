#!/usr/bin/env python3
# static drop at the top with each hardened block's current spread over its supply pins,
# on the grid that OpenROAD's write_pg_spice gives, fed at the configured power sources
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


def load_config(path):
    config = tomllib.loads(Path(path).read_text())
    merged = {}
    for include in [config.get("include")] if isinstance(config.get("include"), str) else config.get("include", []):
        for key, value in tomllib.loads(Path(include).read_text()).get("power", {}).items():
            merged[key] = value
        merged["limits"] = tomllib.loads(Path(include).read_text()).get("limits", {})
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


def read_grid(path):
    index = {}
    rows, cols, values = [], [], []
    sources = set()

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
            conductance = 1.0 / float(value.split("=")[1])
            i = node(a)
            j = node(b)
            rows += [i, j, i, j]
            cols += [i, j, j, i]
            values += [conductance, conductance, -conductance, -conductance]
    size = len(index)
    matrix = coo_matrix((values, (rows, cols)), shape=(size, size)).tocsr()
    return index, matrix, sources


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--power", required=True, help="instances.tsv of the sign-off power run")
    parser.add_argument("--block", action="append", default=[], help="MASTER=report.json of its sign-off")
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
    macro_watts = {master: mw / 1000 for master, mw in power.get("macro_mw", {}).items()}

    terminals = list(csv.DictReader(open(out / "terminals.tsv"), delimiter="\t"))
    failed = False
    for net in ("VDD", "VSS"):
        index, matrix, sources = read_grid(out / f"{net}.sp")
        by_layer = {}
        for name in index:
            match = NODE.match(name)
            if match and match.group(1) == "Node":
                by_layer.setdefault(match.group(2), []).append((int(match.group(3)), int(match.group(4)), name))

        currents = {}
        missing = []
        spread = []
        for terminal in terminals:
            if terminal["net"] != net:
                continue
            name = terminal["instance"].replace("\\", "")
            master = terminal["master"]
            if terminal["block"] == "1" and master in block_watts:
                amps = block_watts[master] / volts
                if args.lumped:
                    node = f"ITermNode_M1_{terminal['x']}_{terminal['y']}"
                    currents[node] = currents.get(node, 0.0) + amps
                    continue
                spread.append((terminal, amps))
                continue
            amps = (watts.get(name, 0.0) + macro_watts.get(master, 0.0)) / volts
            if terminal["block"] == "1" and amps == 0.0:
                missing.append(f"{name} (no power for {master})")
                continue
            if amps == 0.0:
                continue
            node = f"ITermNode_M1_{terminal['x']}_{terminal['y']}"
            if node not in index:
                missing.append(name)
                continue
            currents[node] = currents.get(node, 0.0) + amps

        # a block's supply pins are its top straps, so its current is spread evenly over
        # the grid nodes that the solver made on them
        names = list(index)
        for terminal, amps in spread:
            lumped = f"ITermNode_M1_{terminal['x']}_{terminal['y']}"
            pins = [names[k] for k in matrix[index[lumped]].indices if names[k] != lumped]
            layer = NODE.match(pins[0]).group(2)
            low_x, low_y, high_x, high_y = (int(value) for value in terminal["box"].split())
            strap_nodes = [node for x, y, node in by_layer.get(layer, [])
                           if low_x <= x <= high_x and low_y <= y <= high_y]
            for node in strap_nodes:
                currents[node] = currents.get(node, 0.0) + amps / len(strap_nodes)
            print(f"{net} {terminal['instance']}: {amps * 1000:.2f} mA over {len(strap_nodes)} nodes on {layer}")

        if missing:
            print(f"FAIL {net}: {len(missing)} terminals have no node or no power, such as {missing[0]}")
            failed = True
        total = sum(currents.values())
        drop = solve(index, matrix, sources, currents)
        worst = int(np.argmax(drop))
        percent = 100 * drop[worst] / volts
        verdict = "PASS" if percent <= limit else "FAIL"
        failed |= verdict == "FAIL"
        model = "lumped at the block pins' centre" if args.lumped else "spread over the block pins"
        print(f"{verdict} {net}: {percent:.2f}% ({drop[worst] * 1000:.1f} mV) at {names[worst]}, "
              f"limit {limit}%, {total * 1000:.1f} mA, blocks {model}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

import argparse
import os
import re
import sys

ENDPOINT = re.compile(r"^(\S+) \((\S+)\)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) \((MET|VIOLATED)\)$")
SKIPPED = re.compile(r"^(|(max|min)_delay/(setup|hold) group .+|\s*Required\s+Actual|Endpoint\s+Delay\s+Delay\s+Slack|-+"
                     r"|\[WARNING STA-1010\] No common period was found between clocks \S+ and \S+\.)$")


def read_slacks(path):
    slacks = {}
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.rstrip("\n")
            match = ENDPOINT.match(line)
            if match:
                pin, slack = match.group(1), float(match.group(5))
                slacks[pin] = min(slack, slacks.get(pin, slack))
            elif not SKIPPED.match(line):
                sys.exit(f"{path}:{number}: unparsed line: {line}")
    if not slacks:
        sys.exit(f"{path}: no endpoint")
    return slacks


# The full path reports give, for each endpoint, each pin's delay increment, the clock network
# delays, the port budget, the nets between the pins and the capture pin. A pin that appears twice is
# told apart by its occurrence. Of an endpoint's paths in several groups the worst is kept.
def read_paths(path):
    paths = {}
    path_data = None
    with open(path) as report:
        for line in report:
            line = line.rstrip("\n")
            fields = line.split()
            if line.startswith("Startpoint:"):
                path_data = {"stages": {}, "nets": set(), "capture": None, "loads": {}}
                seen = {}
            elif line.startswith("Path Type:"):
                check = "setup" if fields[2] == "max" else "hold"
            elif path_data is None:
                continue
            elif line.endswith("(net)"):
                path_data["nets"].add(fields[0])
            elif "clock network delay" in line or "external delay" in line:
                label = " ".join(fields[2:])
                seen[label] = seen.get(label, 0) + 1
                path_data["stages"][(label, seen[label])] = float(fields[0])
            elif re.search(r" [v^] \S+ \(\S+\)$", line):
                marker = fields.index("^") if "^" in fields else fields.index("v")
                pin = fields[marker + 1]
                if marker == 1:
                    path_data["capture"] = pin
                    continue
                seen[pin] = seen.get(pin, 0) + 1
                path_data["stages"][(pin, seen[pin])] = float(fields[marker - 2])
                path_data.setdefault("arrival", []).append(pin)
                if marker == 4:
                    path_data["loads"][(pin, seen[pin])] = float(fields[0])
            elif line.strip().endswith("data arrival time") and "endpoint" not in path_data:
                path_data["endpoint"] = path_data["arrival"][-1]
            elif line.strip().endswith("slack (MET)") or line.strip().endswith("slack (VIOLATED)"):
                path_data["slack"] = float(fields[0])
                key = (check, path_data["endpoint"])
                if key not in paths or path_data["slack"] < paths[key]["slack"]:
                    paths[key] = path_data
                path_data = None
    return paths


parser = argparse.ArgumentParser(description="endpoints whose worst slack moved between two layouts")
parser.add_argument("base", help="folder with the base layout's setup.txt and hold.txt")
parser.add_argument("new", help="folder with the changed layout's setup.txt and hold.txt")
parser.add_argument("--threshold", type=float, default=2.0, help="move in ps that is listed")
parser.add_argument("--cells", help="the patch's list, whose 'cell NAME' lines give the new cells")
parser.add_argument("--nets", nargs="*", default=[], help="lists of rerouted nets, one name a line")
parser.add_argument("--detail", help="write the moved endpoints here, one 'check pin' a line")
arguments = parser.parse_args()

new_cells = set()
if arguments.cells:
    with open(arguments.cells) as listing:
        new_cells = {line.split()[1] for line in listing if line.startswith("cell ")}
    if not new_cells:
        sys.exit(f"{arguments.cells}: no new cell")
rerouted = set()
for path in arguments.nets:
    with open(path) as listing:
        rerouted |= {line.strip() for line in listing if line.strip()}

moved = []
for check in ("setup", "hold"):
    base = read_slacks(f"{arguments.base}/{check}.txt")
    new = read_slacks(f"{arguments.new}/{check}.txt")
    print(f"{check}: {len(base)} endpoints in the base, {len(new)} in the new layout, {len(base.keys() & new.keys())} in both")
    for pin in sorted(base.keys() ^ new.keys()):
        print(f"{check}: only in the {'base' if pin in base else 'new layout'}: {pin}")
    worst = min(new.values())
    print(f"{check}: worst slack {min(base.values()):.2f} ps in the base, {worst:.2f} ps in the new layout")
    for pin in sorted(base.keys() & new.keys()):
        change = new[pin] - base[pin]
        if abs(change) > arguments.threshold:
            moved.append((check, pin, base[pin], new[pin], change))
print(f"endpoints that moved by more than {arguments.threshold} ps: {len(moved)}")

if arguments.detail:
    with open(arguments.detail, "w") as detail:
        for check, pin, *_ in moved:
            detail.write(f"{check} {pin}\n")

# With both layouts' full paths at hand, each moved endpoint is called touched when its new path
# or its base path runs through a new cell or a rerouted net, and the pins whose delay changed most
# are named.
base_paths = new_paths = {}
if arguments.detail and all(os.path.exists(f"{folder}/paths.txt") for folder in (arguments.base, arguments.new)):
    base_paths = read_paths(f"{arguments.base}/paths.txt")
    new_paths = read_paths(f"{arguments.new}/paths.txt")
for check, pin, before, after, change in moved:
    print(f"{check} {pin} {before:.2f} -> {after:.2f} ps ({change:+.2f})")
    key = (check, pin)
    if key not in new_paths or key not in base_paths:
        print("    no full path")
        continue
    new_path, base_path = new_paths[key], base_paths[key]
    cells = {stage.rsplit("/", 1)[0] for stage, _ in new_path["stages"]} & new_cells
    nets = (new_path["nets"] | base_path["nets"]) & rerouted
    state = "touched" if cells or nets else "untouched"
    print(f"    {state}: {len(cells)} new cells, {len(nets)} rerouted nets on the path before or after {' '.join(sorted(cells | nets)[:4])}")
    if new_path["capture"] != base_path["capture"]:
        print(f"    capture pin {base_path['capture']} in the base, {new_path['capture']} in the new layout")
    steps = [(delay - base_path["stages"][stage], stage) for stage, delay in new_path["stages"].items() if stage in base_path["stages"]]
    for step, stage in sorted(steps, key=lambda item: -abs(item[0]))[:3]:
        if abs(step) >= 0.5:
            load = ""
            if stage in new_path["loads"] and stage in base_path["loads"]:
                load = f", load {base_path['loads'][stage]:.2f} -> {new_path['loads'][stage]:.2f} fF"
            print(f"    {step:+.2f} ps at {stage[0]}{load}")
    if new_path["stages"].keys() != base_path["stages"].keys():
        print(f"    the path runs through {len(new_path['stages'].keys() - base_path['stages'].keys())} pins that the base path does not")

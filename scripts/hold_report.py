import csv
import json
import math
import re
import sys
from pathlib import Path


def read(path):
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def percentile(values, fraction):
    """The value below which the given fraction lies, by linear interpolation."""
    ordered = sorted(values)
    if not ordered:
        return math.nan
    place = fraction * (len(ordered) - 1)
    low = math.floor(place)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (place - low)


def plain(name):
    """The name as OpenSTA prints it, without the escapes of the database."""
    return name.replace("\\", "")


def sink_class(row):
    if row["class"] == "functional":
        return "functional " + ("D" if row["detail"] == "d" else "gate")
    return {"si": "SI", "sram": "SRAM"}[row["class"]]


SINK_CLASSES = ["SI", "functional D", "functional gate", "SRAM"]


def slack_table(title, groups):
    print(title)
    print(f"  {'class':<16} {'count':>6} {'worst':>8} {'1st':>8} {'10th':>8} {'50th':>8} {'<0':>6} {'<10':>6}")
    for name, values in groups:
        if not values:
            continue
        print(f"  {name:<16} {len(values):>6} {min(values):>8.1f} {percentile(values, 0.01):>8.1f}"
              f" {percentile(values, 0.10):>8.1f} {percentile(values, 0.50):>8.1f}"
              f" {sum(value < 0 for value in values):>6} {sum(value < 10 for value in values):>6}")


def error_table(title, groups):
    print(title)
    print(f"  {'':<32} {'count':>6} {'mean':>6} {'90th':>6} {'99th':>6} {'99.9th':>6} {'max':>6} {'min':>6}"
          f" {'>7':>5} {'>10':>5}")
    for name, values in groups:
        if not values:
            continue
        print(f"  {name:<32} {len(values):>6} {sum(values) / len(values):>6.1f}"
              f" {percentile(values, 0.90):>6.1f} {percentile(values, 0.99):>6.1f}"
              f" {percentile(values, 0.999):>6.1f} {max(values):>6.1f} {min(values):>6.1f}"
              f" {sum(value > 7 for value in values):>5} {sum(value > 10 for value in values):>5}")


def path_hold_delays(path):
    """Each endpoint's delay of every run of hold buffers on its worst path in a report_checks json
    file: from the pin before each run to the pin after it."""
    text = path.read_text()
    checks = json.loads(text[text.index("{"):])["checks"]
    delays = {}
    for check in checks:
        total = 0.0
        before = None
        in_run = False
        for point in check["source_path"]:
            hold = re.fullmatch(r"hold[0-9]+/[AY]", point["pin"]) is not None
            if hold and not in_run:
                in_run = True
            elif not hold and in_run:
                in_run = False
                total += point["arrival"] - before
            if not hold:
                before = point["arrival"]
        delays[check["endpoint"]] = total * 1e12
    return delays


def add_path_hold_delay(rows, path):
    delays = path_hold_delays(path)
    for row in rows:
        row["path_hold_delay"] = delays.get(plain(row["sink"]), "-")
    return rows


def timed(rows):
    return [row for row in rows if row["slack"] not in ("-", "")]


def main(folder):
    folder = Path(folder)

    # 3a: the tree stage's sinks with their hold buffers taken out, on the placement estimate
    kept = {row["sink"]: row for row in add_path_hold_delay(timed(read(folder / "4_cts.placement.sinks.tsv")),
                                                            folder / "4_cts.placement.paths.json")}
    removed = {row["sink"]: row for row in timed(read(folder / "4_cts.placement.removed.sinks.tsv"))}
    slack_table("3a. 4_cts.odb, placement parasitics, FF: hold slack of each sink with its hold buffers",
                [(name, [float(row["slack"]) for row in kept.values() if sink_class(row) == name])
                 for name in SINK_CLASSES])
    slack_table("3a. the same sinks with every hold buffer taken out",
                [(name, [float(row["slack"]) for row in removed.values() if sink_class(row) == name])
                 for name in SINK_CLASSES])

    # the estimate of 3b, tried where the true answer is known
    for column, label in (("chain_delay", "own chain"), ("path_hold_delay", "every hold run on the path")):
        errors = []
        for name, row in kept.items():
            if name in removed and row[column] not in ("-", ""):
                estimate = float(row["slack"]) - float(row[column])
                errors.append((sink_class(row), estimate - float(removed[name]["slack"])))
        error_table(f"3b check on 4_cts, delay of {label}: estimate less the slack with the buffers out",
                    [(name, [error for group, error in errors if group == name]) for name in SINK_CLASSES])

    # 3b: the final database's sinks, extracted, with the chain's delay taken off
    final = add_path_hold_delay(timed(read(folder / "6_final.spef.sinks.tsv")), folder / "6_final.spef.paths.json")
    slack_table("3b. 6_final.odb + FF.spef: hold slack of each sink with its hold buffers",
                [(name, [float(row["slack"]) for row in final if sink_class(row) == name])
                 for name in SINK_CLASSES])
    for column, label in (("chain_delay", "its own chain: arrival at sink - arrival at the chain's driver"),
                          ("path_hold_delay", "every hold run on its worst path")):
        slack_table(f"3b. estimate, slack less the delay of {label}",
                    [(name, [float(row["slack"]) - float(row[column]) for row in final
                             if sink_class(row) == name and row[column] not in ("-", "")])
                     for name in SINK_CLASSES])
    slack_table("3b. the delay of every hold run on the worst path (a delay, not a slack)",
                [(name, [float(row["path_hold_delay"]) for row in final
                         if sink_class(row) == name and row["path_hold_delay"] not in ("-", "")])
                 for name in SINK_CLASSES])

    # 4: the placement estimate against extraction, endpoint by endpoint
    extracted = {row["endpoint"]: row for row in read(folder / "6_final.spef.endpoints.tsv")}
    holds = {}
    for stage in ("4_cts", "6_final"):
        for row in read(folder / f"{stage}.sinks.tsv"):
            holds.setdefault(plain(row["sink"]), {})[stage] = row["holds"]
    groups = {}
    for estimate_name, label in (("4_cts.placement", "4_cts"), ("6_final.placement", "6_final")):
        estimated = {row["endpoint"]: row for row in read(folder / f"{estimate_name}.endpoints.tsv")}
        for name, row in estimated.items():
            if name not in extracted:
                continue
            other = extracted[name]
            slack, slack_x = float(row["slack"]), float(other["slack"])
            critical = min(slack, slack_x) < 30
            if row["class"] == "si":
                keys = ["SI all"] + (["SI <30"] if critical else [])
            elif critical:
                keys = ["SRAM <30" if row["class"] == "sram" else "functional <30"]
            else:
                continue
            if label == "4_cts" and holds.get(name, {}).get("4_cts") != holds.get(name, {}).get("6_final"):
                keys += [key + " new hold" for key in keys]

            def difference(column):
                return float(row[column]) - float(other[column])

            launch, capture = difference("launch_clock"), difference("capture_clock")
            crpr = ((float(row["required"]) - float(row["capture_clock"]) - float(row["margin"]))
                    - (float(other["required"]) - float(other["capture_clock"]) - float(other["margin"])))
            entry = {"slack": slack - slack_x, "clock": launch - capture - crpr,
                     "launch": launch, "capture": capture}
            for key in keys:
                groups.setdefault((key, label), []).append(entry)
    order = [(key, label) for key in ("SI all", "SI <30", "functional <30", "SRAM <30")
             for label in ("4_cts", "6_final")]
    print("4. endpoints, placement-estimate slack less extracted slack (6_final.odb + FF.spef), FF;")
    print("   4_cts: the tree stage's database, 6_final: the final one estimated (same netlist);")
    print("   <30: slack under 30 ps in either; clock: launch latency - capture latency - CRPR")
    for part in ("slack", "clock"):
        error_table(f"  {part}", [(f"{key} ({label})", [entry[part] for entry in groups[(key, label)]])
                                  for key, label in order if (key, label) in groups])
    error_table("  launch and capture latency, estimated - extracted",
                [(f"{key} {part} ({label})", [entry[part] for entry in groups[(key, label)]])
                 for key, label in order if (key, label) in groups and label == "4_cts"
                 for part in ("launch", "capture")])
    moved = [(key, label) for (key, label) in groups if key.endswith("new hold")]
    error_table("  endpoints whose own hold chain changed after the tree stage",
                [(f"{key} ({label})", [entry["slack"] for entry in groups[(key, label)]])
                 for key, label in sorted(moved)])


if __name__ == "__main__":
    main(sys.argv[1] if len(sys.argv) > 1 else ".")

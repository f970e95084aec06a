import argparse
import collections
import gzip
import hashlib
import re
import sys


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def unescape(name):
    return name.replace("\\", "")


class Net:
    def __init__(self, name, total):
        self.name = name
        self.total = total
        self.ground = 0.0
        self.coupling = collections.Counter()


def read_spef(path, wanted_pins):
    """Nets whose driver is one of wanted_pins, with their ground and coupling capacitance.

    Coupling is kept by the node on the other side and resolved to a net name afterwards, because an
    instance pin names no net until the section that connects it has been read.
    """
    names = {}
    pin_net = {}
    nets = {}
    totals = {}
    scale = 1.0
    section = None
    current = None
    with open_text(path) as spef:
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "*C_UNIT":
                scale = float(fields[1]) * {"PF": 1e3, "FF": 1.0}[fields[2].upper()]
            elif key == "*NAME_MAP":
                section = "names"
            elif section == "names" and key.startswith("*") and len(fields) == 2 and key[1:].isdigit():
                names[key] = unescape(fields[1])
            elif key == "*D_NET":
                section = None
                net_name = names.get(fields[1], unescape(fields[1]))
                current = Net(net_name, float(fields[2]) * scale)
                totals[net_name] = current.total
                current.keep = False
                current.pending = []
                current.node = fields[1]
            elif key == "*CONN":
                section = "conn"
            elif key == "*CAP":
                section = "cap"
            elif key == "*RES":
                section = "res"
            elif key == "*END":
                if current is not None and current.keep:
                    nets[current.name] = current
                current = None
                section = None
            elif current is None:
                continue
            elif section == "conn" and key in ("*I", "*P"):
                pin = node_name(fields[1], names)
                pin_net[pin] = current.name
                if key == "*I" and fields[2] == "O" and pin in wanted_pins:
                    current.keep = True
                    current.driver = pin
            elif section == "cap":
                if len(fields) == 3:
                    current.ground += float(fields[2]) * scale
                elif len(fields) == 4:
                    a, b = fields[1], fields[2]
                    other = b if a.split(":")[0] == current.node else a
                    current.pending.append((other, float(fields[3]) * scale))
    for net in nets.values():
        for other, value in net.pending:
            prefix, _, pin = other.partition(":")
            if pin and not pin.isdigit():
                neighbour = pin_net.get(node_name(other, names), "?" + node_name(other, names))
            else:
                neighbour = names.get(prefix, unescape(prefix))
            net.coupling[neighbour] += value
        del net.pending
    by_driver = {net.driver: net for net in nets.values()}
    return by_driver, totals


def node_name(node, names):
    prefix, _, pin = node.partition(":")
    return names.get(prefix, unescape(prefix)) + (":" + pin if pin else "")


def read_report(path, threshold):
    """Driver pins whose load moved on the paths of untouched endpoints, with the endpoints."""
    stage = re.compile(r"^\s+[+-][\d.]+ ps at (\S+), load ([\d.]+) -> ([\d.]+) fF")
    header = re.compile(r"^(setup|hold) (\S+) ")
    pins = collections.defaultdict(set)
    endpoint = None
    untouched = False
    with open(path) as report:
        for line in report:
            match = header.match(line)
            if match:
                endpoint = f"{match.group(1)} {match.group(2)}"
                untouched = False
                continue
            if line.strip().startswith("untouched:"):
                untouched = True
                continue
            match = stage.match(line)
            if match and untouched and abs(float(match.group(3)) - float(match.group(2))) >= threshold:
                instance, _, pin = match.group(1).rpartition("/")
                pins[f"{instance}:{pin}"].add(endpoint)
    return pins


def read_routes(path):
    """A digest of each net's DEF statement, its connections and routed wires.

    The writer orders a net's segments as its wire is stored, and marks a taper that a router's
    rewrite can drop, so the segments are compared as a set and without the taper mark.
    """
    routes = {}
    in_nets = False
    name = None
    text = []
    with open_text(path) as layout:
        for line in layout:
            stripped = line.strip()
            if stripped.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if stripped.startswith("END NETS"):
                break
            if stripped.startswith("- ") and name is None:
                name = unescape(stripped.split()[1])
                text = []
            if name is not None:
                text.append(stripped.replace(" TAPER ", " ").replace("+ ROUTED ", "NEW ").rstrip(" ;"))
                if stripped.endswith(";"):
                    routes[name] = hashlib.sha1("\n".join(sorted(text)).encode()).hexdigest()
                    name = None
    return routes


def read_list(paths):
    names = set()
    for path in paths:
        with open(path) as listing:
            names.update(unescape(line.strip()) for line in listing if line.strip())
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="base layout's SPEF")
    parser.add_argument("--new", required=True, help="patched layout's SPEF")
    parser.add_argument("--report", required=True, help="make patch-moves report")
    parser.add_argument("--rerouted", nargs="+", required=True, help="lists of rerouted nets")
    parser.add_argument("--base-def", required=True, help="base layout's DEF")
    parser.add_argument("--new-def", required=True, help="patched layout's DEF")
    parser.add_argument("--threshold", type=float, default=0.05, help="smallest load change in fF")
    arguments = parser.parse_args()

    pins = read_report(arguments.report, arguments.threshold)
    if not pins:
        print("FAIL load changes: no untouched endpoint with a load change in the report")
        return 1
    base, base_totals = read_spef(arguments.base, set(pins))
    new, new_totals = read_spef(arguments.new, set(pins))
    listed = read_list(arguments.rerouted)
    base_routes = read_routes(arguments.base_def)
    new_routes = read_routes(arguments.new_def)
    if not base_routes or not new_routes:
        print("FAIL load changes: a DEF has no NETS section")
        return 1
    changed = {name for name in set(base_routes) | set(new_routes) if base_routes.get(name) != new_routes.get(name)}
    unlisted = sorted(changed - listed)
    print(f"routes: {len(changed)} nets differ between the DEFs, {len(changed & listed)} of them listed as rerouted, "
          f"{len(unlisted)} not listed; {len(listed - changed)} listed nets unchanged")
    for name in unlisted:
        state = "new" if name not in base_routes else "removed" if name not in new_routes else "changed"
        wire = f"{base_totals.get(name, 0.0):.3f} -> {new_totals.get(name, 0.0):.3f} fF"
        print(f"    not listed, {state}: {name}, wire {wire}")

    status = 0
    totals = collections.Counter()
    for pin in sorted(pins):
        if pin not in base or pin not in new:
            print(f"FAIL load changes: {pin} drives no net in the {'base' if pin not in base else 'new'} SPEF")
            status = 1
            continue
        before, after = base[pin], new[pin]
        same_route = after.name not in changed
        route = "unchanged" if same_route else "listed as rerouted" if after.name in listed else "changed, not listed"
        print(f"{pin} drives {after.name}: wire {before.total:.3f} -> {after.total:.3f} fF "
              f"({after.total - before.total:+.3f}), own route {route}, {len(pins[pin])} endpoints")
        ground = after.ground - before.ground
        print(f"    ground {before.ground:.3f} -> {after.ground:.3f} fF ({ground:+.3f})")
        changes = []
        for neighbour in set(before.coupling) | set(after.coupling):
            delta = after.coupling[neighbour] - before.coupling[neighbour]
            if abs(delta) >= 0.001:
                changes.append((abs(delta), neighbour, before.coupling[neighbour], after.coupling[neighbour]))
        for _, neighbour, old, value in sorted(changes, reverse=True):
            if neighbour not in before.coupling:
                kind = "new neighbour"
            elif neighbour not in after.coupling:
                kind = "neighbour gone"
            else:
                kind = "neighbour"
            if neighbour in listed:
                group = "listed as rerouted"
            elif neighbour in changed:
                group = "route changed, not listed"
            else:
                group = "route unchanged"
            print(f"    coupling to {neighbour} {old:.3f} -> {value:.3f} fF ({value - old:+.3f}), {kind}, {group}")
            totals[group] += value - old
        totals["ground"] += ground
        totals["own route changed" if not same_route else "own route unchanged"] += 1
    print(f"summary: {len(pins)} driver pins; own route unchanged on {totals['own route unchanged']}, "
          f"changed on {totals['own route changed']}")
    print(f"summary: coupling change {totals['listed as rerouted']:+.3f} fF to nets listed as rerouted, "
          f"{totals['route changed, not listed']:+.3f} fF to nets rerouted without being listed, "
          f"{totals['route unchanged']:+.3f} fF to nets with unchanged routes, ground {totals['ground']:+.3f} fF")
    return status


if __name__ == "__main__":
    sys.exit(main())

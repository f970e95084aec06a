import argparse
import collections
import fnmatch
import glob
import gzip
import json
import os
import random
import re
import subprocess
import sys

parser = argparse.ArgumentParser(description="functional patch from two synthesized netlists")
parser.add_argument("--base", required=True, help="flattened JSON of the base's synthesis")
parser.add_argument("--new", required=True, help="flattened JSON of the new synthesis")
parser.add_argument("--libraries", required=True, help="folder of the platform's Liberty files")
parser.add_argument("--cells", required=True, help="instances of the base database, name and master")
parser.add_argument("--edits", required=True, help="Tcl edits to write")
parser.add_argument("--report", required=True, help="list of patched pins and new cells to write")
parser.add_argument("--prefix", required=True, help="name of the new cells, before their number")
parser.add_argument("--inserted", nargs="*", default=[], help="output ports that the layout drives and the RTL ties")
arguments = parser.parse_args()

sys.setrecursionlimit(200000)

sequential = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram|fakeregfile)")
buffer = re.compile(r"^(BUF|HB)")


# Synthesis names a register after its RTL bit and the kind of flop that it inferred, and a change
# elsewhere can turn an enable flop into a plain one. Registers are matched on the bit alone.
def register(name):
    return name.split("$")[0]


# The database escapes the brackets of every name that is not a bus bit.
def database_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def family(master):
    match = re.match(r"^(.*?)x(p?\d+)(p\d+)?f?_ASAP7_75t_[A-Z]+$", master)
    return match.group(1) if match else master


# cell functions
functions = collections.defaultdict(dict)
for path in sorted(glob.glob(f"{arguments.libraries}/asap7sc7p5t_*_*LVT_TT_*")):
    opener = gzip.open if path.endswith(".gz") else open
    cell = pin = None
    with opener(path, "rt") as library:
        for line in library:
            if match := re.match(r"\s*cell\s*\(\s*(\S+?)\s*\)", line):
                cell = match.group(1)
            elif match := re.match(r"\s*pin\s*\(\s*(\S+?)\s*\)", line):
                pin = match.group(1)
            elif match := re.match(r'\s*function\s*:\s*"(.*)"', line):
                functions[cell][pin] = match.group(1)

# Each node is simulated on 16,384 patterns in 128 blocks. In each block every register bus and
# port takes a bias of its own, from rarely 1 to rarely 0, so that conditions such as a field of
# all zeros on a valid stage are exercised together.
block_bits = 128
blocks = 128
biases = [(1, 64), (1, 16), (1, 4), (1, 2), (3, 4), (15, 16), (63, 64)]
mask = (1 << (block_bits * blocks)) - 1
group_biases = {}


def leaf_pattern(name):
    group = re.sub(r"\[\d+\]$", "", name.rsplit(" ", 1)[0])
    if group not in group_biases:
        generator = random.Random(group)
        group_biases[group] = [generator.choice(biases) for _ in range(blocks)]
    generator = random.Random(name)
    value = 0
    for block, (ones, total) in enumerate(group_biases[group]):
        depth = total.bit_length() - 1
        bits = (1 << block_bits) - 1
        for _ in range(depth):
            bits &= generator.getrandbits(block_bits)
        if ones * 2 > total:
            bits = ~bits & ((1 << block_bits) - 1)
        value |= bits << (block * block_bits)
    return value


compiled = {}


def evaluator(master, pin):
    key = (master, pin)
    if key not in compiled:
        expression = functions[master].get(pin)
        if expression is None:
            raise SystemExit(f"no function for {master} {pin}")
        expression = expression.strip()
        if expression in ("0", "1"):
            constant = mask if expression == "1" else 0
            compiled[key] = lambda values, constant=constant: constant
        else:
            python = expression.replace("!", "~").replace("*", "&").replace("+", "|")
            code = compile(python, master, "eval")
            compiled[key] = lambda values, code=code: eval(code, {}, values)
    return compiled[key]


class Netlist:
    def __init__(self, path):
        module = json.load(open(path))["modules"]["iwe"]
        self.cells = {name: cell for name, cell in module["cells"].items() if not cell["type"].startswith("$")}
        self.ports = module["ports"]
        self.widths = {name: len(port["bits"]) for name, port in self.ports.items()}
        self.driver = {}
        for name, port in self.ports.items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    self.driver[bit] = ("port", name, index)
        self.index = {}
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] == "output":
                    for index, bit in enumerate(bits):
                        self.driver[bit] = ("cell", name, pin)
                        self.index[bit] = index
        self.values = {}

    def sinks(self):
        for name, cell in self.cells.items():
            if sequential.match(cell["type"]):
                for pin, bits in cell["connections"].items():
                    if cell["port_directions"][pin] == "input":
                        yield ("pin", register(name), pin), bits[0]
        for name, port in self.ports.items():
            if port["direction"] == "output":
                for index, bit in enumerate(port["bits"]):
                    yield ("port", name, index), bit

    def value(self, bit):
        if isinstance(bit, str):
            return mask if bit == "1" else 0
        if bit in self.values:
            return self.values[bit]
        if bit not in self.driver:
            raise SystemExit(f"undriven bit {bit}")
        kind, name, pin = self.driver[bit]
        if kind == "port":
            result = leaf_pattern(f"port {name} {pin}")
        else:
            cell = self.cells[name]
            if sequential.match(cell["type"]):
                result = leaf_pattern(f"register {register(name)} {pin}")
            else:
                inputs = {
                    p: self.value(cell["connections"][p][0])
                    for p, direction in cell["port_directions"].items()
                    if direction == "input"
                }
                result = evaluator(cell["type"], pin)(inputs) & mask
        self.values[bit] = result
        return result


base = Netlist(arguments.base)
new = Netlist(arguments.new)

# registers and macros
base_sequential = {register(n): c["type"] for n, c in base.cells.items() if sequential.match(c["type"])}
new_sequential = {register(n): c["type"] for n, c in new.cells.items() if sequential.match(c["type"])}
if set(base_sequential) != set(new_sequential):
    added = sorted(set(new_sequential) - set(base_sequential))
    removed = sorted(set(base_sequential) - set(new_sequential))
    raise SystemExit(f"registers differ: {len(added)} new, {len(removed)} gone, e.g. {added[:3]} {removed[:3]}")
base_names = {register(n): n for n, c in base.cells.items() if sequential.match(c["type"])}

# database instances
database = {}
for line in open(arguments.cells):
    name, master = line.split()
    database[name] = master

# Nodes of the base that the database still drives, by their simulated value, with the instance
# pin that drives each. The flow only resized, buffered and cloned the base's gates, so a gate of
# the same family under the same name still drives the same function.
base_drivers = collections.defaultdict(list)
base_bits = {}
for bit, (kind, name, pin) in base.driver.items():
    if kind == "cell":
        master = base.cells[name]["type"]
        if buffer.match(master) or database_name(name) not in database:
            continue
        # the scan swap gave every flop another cell with the same output pin
        if not sequential.match(master) and family(database[database_name(name)]) != family(master):
            continue
    base_drivers[base.value(bit)].append((kind, name, pin))
    base_bits[(kind, name, pin)] = bit

# sinks whose function changed
# The scan chains, which the layout adds, end on output ports that the RTL ties low.
base_sinks = dict(base.sinks())
changed = []
for key, bit in new.sinks():
    if key[0] == "port" and any(fnmatch.fnmatchcase(key[1], pattern) for pattern in arguments.inserted):
        continue
    if key not in base_sinks:
        raise SystemExit(f"sink {key} has no counterpart in the base")
    if new.value(bit) != base.value(base_sinks[key]):
        changed.append((key, bit))


def tcl_reference(netlist, kind, name, pin):
    if kind == "port":
        if netlist.widths[name] > 1:
            name = f"{name}[{pin}]"
        return f"port {{{name}}} -"
    return f"cell {{{database_name(name)}}} {pin}"


# new logic
# Each node of a changed sink's cone whose value the base already computes is taken from the
# database, and a node whose complement it computes takes an inverter. Only the rest is built,
# from the new synthesis's cells.
inverter = "INVx1_ASAP7_75t_L"
banned_reuse = set()
banned_rectification = set()


def add_cell(master, origin, output, inputs):
    instance = f"{arguments.prefix}_{len(new_cells)}"
    net = f"{instance}_{output}"
    new_cells.append((instance, master, origin))
    edits.append(f"patch_cell {instance} {master}")
    edits.append(f"patch_drive {instance} {output} {net}")
    for pin, reference in inputs:
        edits.append(f"patch_connect {instance} {pin} {reference}")
    return f"[patch_net {net}]"


def base_driver(value):
    return sorted(base_drivers[value])[0]


def base_reference(value):
    return f"[patch_net_of {tcl_reference(base, *base_driver(value))}]"


def through_buffers(bit):
    while not isinstance(bit, str) and new.driver[bit][0] == "cell":
        cell = new.cells[new.driver[bit][1]]
        if not buffer.match(cell["type"]):
            break
        (input_pin,) = [p for p, d in cell["port_directions"].items() if d == "input"]
        bit = cell["connections"][input_pin][0]
    return bit


def inputs_of(bit):
    cell = new.cells[new.driver[bit][1]]
    return [(p, cell["connections"][p][0]) for p in sorted(cell["port_directions"]) if cell["port_directions"][p] == "input"]


def reusable(bit, value):
    return value in base_drivers and bit not in banned_reuse


def cost(bit):
    bit = through_buffers(bit)
    if isinstance(bit, str):
        raise SystemExit("a patched cone needs a constant, which the patch does not build")
    if bit in costs:
        return costs[bit]
    value = new.value(bit)
    if reusable(bit, value):
        costs[bit] = 0
    elif reusable(bit, mask ^ value):
        costs[bit] = 1
    else:
        kind, name, pin = new.driver[bit]
        if kind != "cell" or sequential.match(new.cells[name]["type"]):
            raise SystemExit(f"{name} has no counterpart in the base")
        costs[bit] = 1 + sum(cost(input_bit) for _, input_bit in inputs_of(bit))
    return costs[bit]


def realize(bit):
    bit = through_buffers(bit)
    if bit in realized:
        return realized[bit]
    value = new.value(bit)
    if reusable(bit, value):
        reference = base_reference(value)
        claims.append(("reuse", bit, value, False))
    elif reusable(bit, mask ^ value):
        reference = add_cell(inverter, "complement", "Y", [("A", base_reference(mask ^ value))])
        claims.append(("reuse", bit, mask ^ value, True))
    else:
        kind, name, pin = new.driver[bit]
        cell = new.cells[name]
        inputs = [(p, realize(input_bit)) for p, input_bit in inputs_of(bit)]
        reference = add_cell(cell["type"], name, pin, inputs)
    realized[bit] = reference
    return reference


def cone(bit, seen):
    bit = through_buffers(bit)
    if isinstance(bit, str) or bit in seen:
        return
    seen.add(bit)
    kind, name, pin = new.driver[bit]
    if kind == "cell" and not sequential.match(new.cells[name]["type"]):
        for _, input_bit in inputs_of(bit):
            cone(input_bit, seen)


def base_cone(bit, seen):
    while not isinstance(bit, str) and base.driver[bit][0] == "cell":
        cell = base.cells[base.driver[bit][1]]
        if not buffer.match(cell["type"]):
            break
        (input_pin,) = [p for p, d in cell["port_directions"].items() if d == "input"]
        bit = cell["connections"][input_pin][0]
    if isinstance(bit, str) or bit in seen:
        return
    seen.add(bit)
    kind, name, pin = base.driver[bit]
    if kind == "cell" and not sequential.match(base.cells[name]["type"]):
        cell = base.cells[name]
        for p, direction in cell["port_directions"].items():
            if direction == "input":
                base_cone(cell["connections"][p][0], seen)


# A changed sink takes the cheapest of its new cone and its old function combined by one gate with
# a node, or with the and or the or of two nodes. The nodes are those of its new cone and those of
# its old cone that the database still drives.
outer_forms = [
    ("AND2x2_ASAP7_75t_L", False, "&", lambda old, node: old & node),
    ("OR2x2_ASAP7_75t_L", False, "|", lambda old, node: old | node),
    ("XOR2xp5_ASAP7_75t_L", False, "^", lambda old, node: old ^ node),
    ("AND2x2_ASAP7_75t_L", True, "&", lambda old, node: old & ~node),
    ("OR2x2_ASAP7_75t_L", True, "|", lambda old, node: old | ~node),
]
inner_forms = [
    ("AND2x2_ASAP7_75t_L", "&", lambda first, second: first & second),
    ("OR2x2_ASAP7_75t_L", "|", lambda first, second: first | second),
]
pair_pool = 400


def rectification(key, old_value, wanted, nodes):
    best = None
    for value, (node_cost, _) in nodes.items():
        for form, (_, inverted, _, function) in enumerate(outer_forms):
            if function(old_value, value) & mask == wanted and (key, form, value, None, None) not in banned_rectification:
                total = node_cost + 1 + inverted
                if best is None or total < best[0]:
                    best = (total, form, value, None, None)
    cheap = sorted(nodes.items(), key=lambda item: item[1][0])[:pair_pool]
    for first_index, (first, (first_cost, _)) in enumerate(cheap):
        for second, (second_cost, _) in cheap[first_index + 1:]:
            for inner, (_, _, combine) in enumerate(inner_forms):
                value = combine(first, second)
                for form, (_, inverted, _, function) in enumerate(outer_forms):
                    total = first_cost + second_cost + 2 + inverted
                    if ((best is None or total < best[0]) and function(old_value, value) & mask == wanted
                            and (key, form, first, second, inner) not in banned_rectification):
                        best = (total, form, first, second, inner)
    return best


def select():
    for key, bit in changed:
        kind, name, pin = key
        if kind == "port":
            target = tcl_reference(new, "port", name, pin)
        else:
            target = tcl_reference(base, "cell", base_names[name], pin)
        old_bit = base_sinks[key]
        old_value = base.value(old_bit)
        wanted = new.value(bit)

        nodes = {}
        new_nodes = set()
        cone(bit, new_nodes)
        for node in new_nodes:
            value = new.value(node)
            if value not in nodes or cost(node) < nodes[value][0]:
                nodes[value] = (cost(node), node)
        old_nodes = set()
        base_cone(old_bit, old_nodes)
        for node in old_nodes:
            value = base.value(node)
            if value in base_drivers:
                nodes[value] = (0, None)

        found = rectification(key, old_value, wanted, nodes)
        if found is None or found[0] >= cost(bit):
            reference = realize(bit)
            how, size = "cone", cost(bit)
        else:
            size, form, first, second, inner = found

            def node_reference(value):
                node = nodes[value][1]
                return base_reference(value) if node is None else realize(node)

            def node_origin(value):
                node = nodes[value][1]
                return ("base", value) if node is None else ("new", through_buffers(node))

            node = node_reference(first)
            if second is not None:
                node = add_cell(inner_forms[inner][0], "rectification", "Y", [("A", node), ("B", node_reference(second))])
            master, inverted, _, _ = outer_forms[form]
            if inverted:
                node = add_cell(inverter, "rectification", "Y", [("A", node)])
            reference = add_cell(master, "rectification", "Y", [("A", f"[patch_net_of {target}]"), ("B", node)])
            how = master.split("x")[0] + (" inverted" if inverted else "") + (" of two" if second is not None else "")
            claims.append(("rectification", key, old_bit, bit, (form, first, second, inner),
                           node_origin(first), None if second is None else node_origin(second)))
        edits.append(f"patch_rewire {target} {reference}")
        rewired.append((key, how, size))


# proof
# The simulation only proposes: a node of the base can agree with a new node on every pattern and
# still differ, as a compare of the low length bits agrees with a zero length. Each reuse of a base
# node and each rectification is therefore proved by SAT over the registers and ports, and one that
# fails is banned and the selection made again. Building from the new synthesis's cells needs no
# proof, so the loop ends.
leaf_names = {}


def translate(expression, inputs):
    text = re.sub(r"[A-Za-z_]\w*", lambda match: inputs[match.group(0)], expression)
    return text.replace("!", "~").replace("*", "&").replace("+", "|")


class Cones:
    def __init__(self):
        self.lines = []
        self.leaves = set()
        self.done = set()

    def leaf(self, key):
        name = leaf_names.setdefault(key, f"leaf{len(leaf_names)}")
        self.leaves.add(name)
        return name

    def wire(self, netlist, tag, bit):
        if isinstance(bit, str):
            if bit not in ("0", "1"):
                raise SystemExit(f"constant {bit} in a proved cone")
            return f"1'b{bit}"
        name = f"{tag}{bit}"
        if name in self.done:
            return name
        self.done.add(name)
        kind, cell_name, pin = netlist.driver[bit]
        if kind == "port":
            expression = self.leaf(("port", cell_name, pin))
        else:
            cell = netlist.cells[cell_name]
            if sequential.match(cell["type"]):
                expression = self.leaf(("register", register(cell_name), pin, netlist.index[bit]))
            else:
                inputs = {
                    p: self.wire(netlist, tag, cell["connections"][p][0])
                    for p, direction in cell["port_directions"].items()
                    if direction == "input"
                }
                expression = translate(functions[cell["type"]][pin], inputs)
        self.lines.append(f"  assign {name} = {expression};")
        return name

    def origin(self, origin):
        side, value = origin
        if side == "base":
            return self.wire(base, "b", base_bits[base_driver(value)])
        return self.wire(new, "n", value)

    def module(self, index, left, right):
        wires = sorted(name for name in self.done)
        text = [f"module claim{index} ({', '.join(sorted(self.leaves))}{', ' if self.leaves else ''}ok);"]
        text += [f"  input {leaf};" for leaf in sorted(self.leaves)]
        text.append("  output ok;")
        text += [f"  wire {name};" for name in wires]
        text += self.lines
        text.append(f"  assign ok = ({left}) == ({right});")
        text.append("endmodule")
        return "\n".join(text)


def prove(claims, folder):
    modules = []
    for index, claim in enumerate(claims):
        cones = Cones()
        if claim[0] == "reuse":
            _, bit, value, inverted = claim
            left = cones.wire(new, "n", bit)
            right = cones.wire(base, "b", base_bits[base_driver(value)])
            if inverted:
                right = f"~{right}"
        else:
            _, key, old_bit, bit, (form, _, _, inner), first, second = claim
            node = cones.origin(first)
            if second is not None:
                node = f"{node} {inner_forms[inner][1]} {cones.origin(second)}"
            _, inverted, operator, _ = outer_forms[form]
            left = f"{cones.wire(base, 'b', old_bit)} {operator} {'~' if inverted else ''}({node})"
            right = cones.wire(new, "n", bit)
        modules.append(cones.module(index, left, right))
    with open(f"{folder}/proof.v", "w") as out:
        out.write("\n\n".join(modules) + "\n")
    with open(f"{folder}/proof.ys", "w") as out:
        out.write(f"read_verilog {folder}/proof.v\n")
        for index in range(len(claims)):
            out.write(f"log proof claim {index}\nsat -prove ok 1 -timeout 300 claim{index}\n")
    run = subprocess.run(["yosys", "-s", f"{folder}/proof.ys"], capture_output=True, text=True)
    with open(f"{folder}/proof.log", "w") as out:
        out.write(run.stdout + run.stderr)
    if run.returncode != 0:
        raise SystemExit(f"yosys stopped on the proof, see {folder}/proof.log")
    results = {}
    current = None
    for line in run.stdout.splitlines():
        if match := re.match(r"^proof claim (\d+)$", line.strip()):
            current = int(match.group(1))
        elif current is not None and "SUCCESS!" in line:
            results[current] = "proved"
        elif current is not None and "FAIL!" in line:
            results[current] = "refuted"
    return [results.get(index, "undecided") for index in range(len(claims))]


folder = os.path.dirname(os.path.abspath(arguments.edits))
rounds = []
while True:
    edits, new_cells, realized, costs, rewired, claims = [], [], {}, {}, [], []
    select()
    verdicts = prove(claims, folder)
    rounds.append((len(claims), verdicts.count("proved"), [(claim, verdict) for claim, verdict in zip(claims, verdicts) if verdict != "proved"]))
    print(f"patch: {len(claims)} claims, {verdicts.count('proved')} proved")
    if all(verdict == "proved" for verdict in verdicts):
        break
    for claim, verdict in zip(claims, verdicts):
        if verdict == "proved":
            continue
        if claim[0] == "reuse":
            banned_reuse.add(claim[1])
        else:
            _, key, _, _, (form, first, second, inner), _, _ = claim
            banned_rectification.add((key, form, first, second, inner))

# asynchronous set and reset pins
# A register that the new RTL resets synchronously has no set or reset pin in the new synthesis, and
# its pin in the database is tied to the constant that keeps it inactive. The constant is taken from
# the register's other such pin, which the base already ties high.
asynchronous_pins = ("SETN", "RESETN")


def tied_high(netlist, bit):
    if isinstance(bit, str):
        return bit == "1"
    kind, name, _ = netlist.driver[bit]
    return kind == "cell" and netlist.cells[name]["type"].startswith("TIEHI")


for name, cell in sorted(new.cells.items()):
    if not sequential.match(cell["type"]):
        continue
    base_name = base_names[register(name)]
    base_cell = base.cells[base_name]
    for pin in asynchronous_pins:
        if pin not in base_cell["connections"] or pin in cell["connections"]:
            continue
        if tied_high(base, base_cell["connections"][pin][0]):
            continue
        sources = [p for p in asynchronous_pins if p in base_cell["connections"] and tied_high(base, base_cell["connections"][p][0])]
        if not sources:
            raise SystemExit(f"{base_name} has no pin tied high to take for {pin}")
        target = tcl_reference(base, "cell", base_name, pin)
        edits.append(f"patch_rewire {target} [patch_net_of {tcl_reference(base, 'cell', base_name, sources[0])}]")
        rewired.append((("pin", register(name), pin), f"tied high with {sources[0]}", 0))

# fanout of reused nets
# Synthesis buffers a node with many loads, and the patch goes through those buffers, so a reused
# net of the base could take dozens of new loads on its small driver. Beyond eight, the new loads
# are split over buffers of their own, at most ten to a buffer.
fanout_limit = 8
buffer_loads = 10
connections = collections.defaultdict(list)
for index, line in enumerate(edits):
    if line.startswith("patch_connect "):
        reference = line.split(" ", 3)[3]
        if reference.startswith("[patch_net_of"):
            connections[reference].append(index)
buffers = []
for reference, indices in sorted(connections.items()):
    if len(indices) <= fanout_limit:
        continue
    for start in range(0, len(indices), buffer_loads):
        instance = f"{arguments.prefix}_buffer_{len(buffers) // 3}"
        buffers += [
            f"patch_cell {instance} BUFx4f_ASAP7_75t_L",
            f"patch_drive {instance} Y {instance}_Y",
            f"patch_connect {instance} A {reference}",
        ]
        new_cells.append((instance, "BUFx4f_ASAP7_75t_L", "fanout"))
        for index in indices[start:start + buffer_loads]:
            command, load, pin, _ = edits[index].split(" ", 3)
            edits[index] = f"{command} {load} {pin} [patch_net {instance}_Y]"
edits = buffers + edits

with open(arguments.edits, "w") as out:
    out.write("\n".join(edits) + "\n")

with open(arguments.report, "w") as out:
    out.write(f"patched sinks {len(rewired)}\n")
    for (kind, name, pin), how, size in rewired:
        out.write(f"sink {kind} {name} {pin}: {how}, {size} cells\n")
    for number, (count, proved, failures) in enumerate(rounds, 1):
        out.write(f"proof round {number}: {count} claims, {proved} proved\n")
        for claim, verdict in failures:
            if claim[0] == "reuse":
                kind, name, pin = new.driver[claim[1]]
                out.write(f"{verdict}: {name} {pin} of the new synthesis as {' '.join(map(str, base_driver(claim[2])))} of the base\n")
            else:
                kind, name, pin = claim[1]
                out.write(f"{verdict}: rectification of {kind} {name} {pin}\n")
    out.write(f"new cells {len(new_cells)}\n")
    for instance, master, origin in new_cells:
        out.write(f"cell {instance} {master} {origin}\n")
print(f"patch: {len(rewired)} sinks rewired, {len(new_cells)} new cells")

import argparse
import collections
import json
import re
import sys

X = None

GATES = {
    '$_BUF_': ('A',),
    '$_NOT_': ('A',),
    '$_AND_': ('A', 'B'),
    '$_NAND_': ('A', 'B'),
    '$_OR_': ('A', 'B'),
    '$_NOR_': ('A', 'B'),
    '$_XOR_': ('A', 'B'),
    '$_XNOR_': ('A', 'B'),
    '$_ANDNOT_': ('A', 'B'),
    '$_ORNOT_': ('A', 'B'),
    '$_MUX_': ('A', 'B', 'S'),
    '$_NMUX_': ('A', 'B', 'S'),
}

# A single-bit storage cell's name ends in one letter for each control pin in this order, N or P
# for its polarity, or 0 or 1 (V here) for the value that the reset before it loads.
STORAGE_PINS = {
    'DFF': (('C',), ('C', 'R', 'V')),
    'DFFE': (('C', 'E'), ('C', 'R', 'V', 'E')),
    'SDFF': (('C', 'R', 'V'),),
    'SDFFE': (('C', 'R', 'V', 'E'),),
    'SDFFCE': (('C', 'R', 'V', 'E'),),
    'ALDFF': (('C', 'L'),),
    'ALDFFE': (('C', 'L', 'E'),),
    'DFFSR': (('C', 'S', 'R'),),
    'DFFSRE': (('C', 'S', 'R', 'E'),),
    'DLATCH': (('E',), ('E', 'R', 'V')),
    'DLATCHSR': (('E', 'S', 'R'),),
}
STORAGE_TYPE = re.compile(r'^\$_(' + '|'.join(STORAGE_PINS) + r')_([NP01]+)_$')


def invert(a):
    return X if a is X else 1 - a


def both(a, b):
    return a if a == b else X


def select(active, inactive_value, active_value):
    if active is X:
        return both(inactive_value, active_value)
    return active_value if active else inactive_value


def evaluate(kind, a, b=X, s=X):
    if kind == '$_BUF_':
        return a
    if kind == '$_NOT_':
        return invert(a)
    if kind in ('$_AND_', '$_NAND_', '$_ANDNOT_'):
        if kind == '$_ANDNOT_':
            b = invert(b)
        value = 0 if 0 in (a, b) else (1 if a == b == 1 else X)
        return invert(value) if kind == '$_NAND_' else value
    if kind in ('$_OR_', '$_NOR_', '$_ORNOT_'):
        if kind == '$_ORNOT_':
            b = invert(b)
        value = 1 if 1 in (a, b) else (0 if a == b == 0 else X)
        return invert(value) if kind == '$_NOR_' else value
    if kind in ('$_XOR_', '$_XNOR_'):
        value = X if X in (a, b) else a ^ b
        return invert(value) if kind == '$_XNOR_' else value
    value = select(s, a, b)
    return invert(value) if kind == '$_NMUX_' else value


class Storage:
    def __init__(self, name, cell):
        match = STORAGE_TYPE.match(cell['type'])
        kind, letters = match.groups()
        layout = [pins for pins in STORAGE_PINS[kind] if len(pins) == len(letters)]
        if not layout:
            raise SystemExit(f'reset-domains: cannot read cell {name} of type {cell["type"]}')
        self.name = name
        self.cell = cell
        self.source_file = cell['attributes'].get('src', '').split(':')[0]
        self.latch = kind.startswith('DLATCH')
        self.enable_over_reset = kind == 'SDFFCE'
        self.active = {}
        self.reset_value = X
        for pin, letter in zip(layout[0], letters):
            if pin == 'V':
                self.reset_value = int(letter)
            else:
                self.active[pin] = 1 if letter == 'P' else 0
        self.clock_pin = 'E' if self.latch else 'C'
        self.synchronous_reset = kind.startswith('SDFF')
        self.asynchronous = [pin for pin in ('S', 'R', 'L') if pin in self.active and not self.synchronous_reset]

    def pin_active(self, pin, value):
        if value is X:
            return X
        return 1 if value == self.active[pin] else 0

    def next_state(self, value):
        """The value that the storage takes while the reset is asserted, or X when it is not fixed."""
        state = data = value('D')
        if not self.latch:
            enable = self.pin_active('E', value('E')) if 'E' in self.active else 1
            state = select(enable, X, data)
            if self.synchronous_reset:
                reset = self.pin_active('R', value('R'))
                if self.enable_over_reset:
                    state = select(enable, X, select(reset, data, self.reset_value))
                else:
                    state = select(reset, state, self.reset_value)
        return self.asynchronous_state(value, state)

    def asynchronous_state(self, value, state):
        for pin in self.asynchronous:
            if pin == 'L':
                loaded = value('AD')
            elif pin == 'S':
                loaded = 1
            else:
                loaded = 0 if self.reset_value is X else self.reset_value
            state = select(self.pin_active(pin, value(pin)), state, loaded)
        return state

    def how_reset(self, value):
        if self.cleared(value) is not X:
            return 'cleared by it'
        if self.synchronous_reset and self.pin_active('R', value('R')) == 1:
            return 'reset by it'
        return 'loads a constant while it is asserted'

    def cleared(self, value):
        """The value held at once when the reset asserts, or X when the reset does not clear it."""
        return self.asynchronous_state(value, X)


class Netlist:
    def __init__(self, path):
        design = json.load(open(path))
        tops = [name for name, module in design['modules'].items() if 'top' in module['attributes']]
        if len(tops) != 1:
            raise SystemExit(f'reset-domains: {path} has {len(tops)} top modules')
        self.top = tops[0]
        modules = design['modules']
        module = modules[self.top]
        self.ports = {name: port for name, port in module['ports'].items()}
        self.names = collections.defaultdict(list)
        for name, net in module['netnames'].items():
            hdlname = net['attributes'].get('hdlname', '').split(' ')
            scope = '.'.join(hdlname[:-1]) if len(hdlname) > 1 else ''
            offset = net.get('offset', 0)
            upto = net.get('upto', 0)
            width = len(net['bits'])
            for index, bit in enumerate(net['bits']):
                if isinstance(bit, int):
                    position = offset + (width - 1 - index if upto else index)
                    self.names[bit].append((name, position if width > 1 or offset else None, scope,
                                            net.get('hide_name', 0), net['attributes']))
        self.scope_files = {'': module['attributes'].get('src', '').split(':')[0]}
        self.gates = {}
        self.storage = {}
        self.macros = {}
        self.synchronizer_cells = set()
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, cell in module['cells'].items():
            kind = cell['type']
            if kind == '$scopeinfo':
                hdlname = cell['attributes'].get('hdlname', name).replace(' ', '.')
                self.scope_files[hdlname] = cell['attributes'].get('module_src', '').split(':')[0]
                continue
            if 'reset_synchronizer' in cell['attributes']:
                self.synchronizer_cells.add(name)
            if kind in GATES:
                self.gates[name] = cell
            elif STORAGE_TYPE.match(kind):
                self.storage[name] = Storage(name, cell)
            elif kind in modules and 'blackbox' in modules[kind]['attributes']:
                self.macros[name] = cell
            else:
                raise SystemExit(f'reset-domains: cell {name} has type {kind}, which the check cannot read')
            for pin, bits in cell['connections'].items():
                direction = cell['port_directions'][pin]
                for index, bit in enumerate(bits):
                    if not isinstance(bit, int):
                        continue
                    if direction == 'output':
                        if bit in self.driver:
                            raise SystemExit(f'reset-domains: net bit {bit} has two drivers')
                        self.driver[bit] = (name, pin, index)
                    else:
                        self.loads[bit].append((name, pin, index))
        self.port_bits = {}
        for name, port in self.ports.items():
            for index, bit in enumerate(port['bits']):
                if isinstance(bit, int):
                    self.port_bits[bit] = (name, port['direction'], index if len(port['bits']) > 1 else None)
        self.synchronizer_outputs = sorted({
            bit for bit, names in self.names.items()
            if any('reset_synchronizer_output' in attributes for *_, attributes in names)})

    def cell(self, name):
        if name in self.gates:
            return self.gates[name]
        if name in self.storage:
            return self.storage[name].cell
        return self.macros[name]

    def bit(self, name, pin, index=0):
        """A net bit as a number, or a constant as its string."""
        return self.cell(name)['connections'][pin][index]

    def scope_of(self, scope):
        while scope not in self.scope_files:
            scope = scope.rpartition('.')[0]
        return scope

    def bit_name(self, bit, source_file=None):
        """The name of a net bit, taken from the module that drives it when that is known."""
        candidates = self.names.get(bit, [])
        if not candidates:
            return f'${bit}'

        def rank(candidate):
            name, position, scope, hidden, _ = candidate
            in_module = source_file is not None and self.scope_files[self.scope_of(scope)] == source_file
            return (hidden, not in_module, len(name), name)

        name, position, *_ = min(candidates, key=rank)
        return name if position is None else f'{name}[{position}]'

    def public_name(self, bit):
        if any(not hidden for _, _, _, hidden, _ in self.names.get(bit, [])):
            return self.bit_name(bit)
        return None

    def fan_in_leaves(self, bit, stop=()):
        """The storage, macro, port and constant bits that reach a net bit through gates alone,
        and the stop bits among them."""
        leaves = set()
        seen = set()
        stack = [bit]
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            driver = self.driver.get(bit)
            if bit in stop or driver is None or driver[0] not in self.gates:
                leaves.add(bit)
                continue
            name = driver[0]
            for pin in GATES[self.gates[name]['type']]:
                stack.append(self.bit(name, pin))
        return leaves

    def clock_roots(self, storage):
        """The input ports from which a storage cell's clock comes, through gates and clock gates."""
        roots = set()
        for leaf in self.fan_in_leaves(self.bit(storage.name, storage.clock_pin)):
            if leaf in self.port_bits:
                roots.add(self.port_bits[leaf][0])
        return frozenset(roots)

    def domain(self, bit):
        """The clocks of the storage cells from which a reset comes."""
        roots = set()
        for leaf in self.fan_in_leaves(bit):
            driver = self.driver.get(leaf)
            if driver is not None and driver[0] in self.storage:
                roots |= self.clock_roots(self.storage[driver[0]])
        return frozenset(roots)

    def propagate(self, asserted, barrier=()):
        """Net values while the given bits hold their asserted values and every other input is
        unknown. Storage that the reset clears asynchronously holds its cleared value, and a latch
        passes its data once it opens. A value reaches the barrier bits but goes no further."""
        values = dict(asserted)
        queue = collections.deque(asserted)
        cleared = {}
        while queue:
            bit = queue.popleft()
            if bit in barrier and bit not in asserted:
                continue
            for name, pin, _ in self.loads.get(bit, []):
                if name in self.gates:
                    kind = self.gates[name]['type']
                    inputs = [self.value(values, name, pin) for pin in GATES[kind]]
                    output = self.gates[name]['connections']['Y'][0]
                    result = evaluate(kind, *inputs)
                elif name in self.storage:
                    storage = self.storage[name]
                    value = lambda pin, name=name: self.value(values, name, pin)
                    output = self.bit(name, 'Q')
                    result = storage.cleared(value)
                    if result is not X:
                        cleared[name] = result
                    elif storage.latch:
                        result = storage.next_state(value)
                else:
                    continue
                if result is not X and values.get(output, X) is X:
                    values[output] = result
                    queue.append(output)
        return values, cleared

    def value(self, values, name, pin):
        bit = self.bit(name, pin)
        if isinstance(bit, int):
            return values.get(bit, X)
        return {'0': 0, '1': 1}.get(bit, X)

    def walk(self, bits):
        """Every load reached from the bits through gates, with one path to each reached net bit.
        The walk stops at flops, macros, output ports and the reset synchronizers. It goes on
        through latches, because a clock gate's latch passes its enable to the clock pins of the
        flops behind the gate."""
        parent = {bit: None for bit in bits}
        queue = collections.deque(bits)
        reached = []
        while queue:
            bit = queue.popleft()
            if bit in self.port_bits and self.port_bits[bit][1] == 'output':
                reached.append(('port', self.port_bits[bit][0], None, bit))
            for name, pin, index in self.loads.get(bit, []):
                if name in self.synchronizer_cells:
                    reached.append(('synchronizer', name, pin, bit))
                elif name in self.gates:
                    output = self.gates[name]['connections']['Y'][0]
                    if isinstance(output, int) and output not in parent:
                        parent[output] = bit
                        queue.append(output)
                elif name in self.storage:
                    reached.append(('storage', name, pin, bit))
                    output = self.bit(name, 'Q')
                    if self.storage[name].latch and isinstance(output, int) and output not in parent:
                        parent[output] = bit
                        queue.append(output)
                else:
                    reached.append(('macro', name, f'{pin}[{index}]', bit))
        return reached, parent

    def first_stage(self, storage, pin, signal_bits):
        """A synchronizer's first stage, whose D is the signal alone or the signal gated by the
        stage's own synchronous reset."""
        if pin != 'D' or storage.latch or 'E' in storage.active:
            return False
        own_reset = {self.bit(storage.name, 'R')} if storage.synchronous_reset else set()
        leaves = self.fan_in_leaves(self.bit(storage.name, 'D'), set(signal_bits) | own_reset)
        return leaves <= set(signal_bits) | own_reset | {'0', '1'}

    def path(self, parent, bit):
        hops = []
        while bit is not None:
            name = self.public_name(bit)
            if name and (not hops or hops[-1] != name):
                hops.append(name)
            bit = parent[bit]
        return ' > '.join(reversed(hops))


def bit_ranges(positions):
    positions = sorted(positions, reverse=True)
    parts = []
    start = end = positions[0]
    for position in positions[1:] + [None]:
        if position is not None and position == end - 1:
            end = position
            continue
        parts.append(str(start) if start == end else f'{start}:{end}')
        if position is not None:
            start = end = position
    return '[' + ','.join(parts) + ']'


def split_name(name):
    match = re.match(r'^(.*)\[(\d+)\]$', name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('design')
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist)
    design = json.load(open(arguments.design))

    # reset ports and their synchronizers
    reset_ports = [design['reset']] + design.get('more_resets', [])
    resets = []
    for port in reset_ports:
        if port['port'] not in netlist.ports or port.get('sync', False):
            raise SystemExit(f'reset-domains: {port["port"]} is not an asynchronous reset port of {netlist.top}')
        bit = netlist.ports[port['port']]['bits'][0]
        resets.append((port['port'], bit, 0 if port['active'] == 'low' else 1, frozenset()))
    if not netlist.synchronizer_outputs:
        raise SystemExit('reset-domains: no reset synchronizer in the netlist')
    port_values = {port: netlist.propagate({bit: value})[0] for port, bit, value, _ in resets}
    synchronized = []
    for bit in sorted(netlist.synchronizer_outputs, key=netlist.bit_name):
        asserted = {(port, values[bit]) for port, values in port_values.items() if values.get(bit, X) is not X}
        if len(asserted) != 1:
            raise SystemExit(f'reset-domains: {netlist.bit_name(bit)} is asserted by {len(asserted)} reset ports')
        (port, value), = asserted
        names = sorted(name for name, *_ in netlist.names[bit])
        name = min(names, key=lambda name: (name.count('.'), name))
        domain = netlist.domain(bit)
        if not domain:
            raise SystemExit(f'reset-domains: {name} comes from no clocked storage')
        synchronized.append((name, bit, value, domain))
        print(f'reset {name}: from {port}, {" ".join(sorted(domain))}, asserted {value}')
    resets += sorted(synchronized)

    findings = collections.defaultdict(lambda: {'pins': set(), 'bits': set()})
    paths = {}
    allowed = collections.defaultdict(set)
    ports = collections.defaultdict(set)
    clock_roots = {}
    barrier = set(netlist.synchronizer_outputs)

    def find(key, pin, position, path):
        findings[key]['pins'].add(pin)
        findings[key]['bits'].add(position)
        paths.setdefault(key, path)

    for reset, reset_bit, reset_value, domain in resets:
        values, cleared = netlist.propagate({reset_bit: reset_value}, barrier)

        # The reset itself and every storage output that it clears asynchronously, outside the
        # synchronizers, assert between two clock edges.
        signals = [(reset, [reset_bit])]
        by_register = collections.defaultdict(list)
        for name in cleared:
            if name not in netlist.synchronizer_cells:
                q = netlist.bit(name, 'Q')
                register, _ = split_name(netlist.bit_name(q, netlist.storage[name].source_file))
                by_register[register].append(q)
        signals += sorted(by_register.items())

        for signal, bits in signals:
            reached, parent = netlist.walk(bits)
            for kind, name, pin, bit in reached:
                if kind == 'port':
                    ports[(reset, signal)].add(name)
                elif kind == 'synchronizer':
                    allowed[(reset, 'synchronizer')].add(name)
                elif kind == 'macro':
                    pin, _, index = pin.partition('[')
                    position = int(index[:-1]) if len(netlist.macros[name]['connections'][pin]) > 1 else None
                    find((reset, signal, f'{name}.{pin}', 'macro input'), pin, position, netlist.path(parent, bit))
                else:
                    storage = netlist.storage[name]
                    if name not in clock_roots:
                        clock_roots[name] = netlist.clock_roots(storage)
                    value = lambda pin, name=name: netlist.value(values, name, pin)
                    state = storage.next_state(value)
                    how = storage.how_reset(value)
                    same_clock = clock_roots[name] == domain
                    if state is not X and same_clock and how != 'loads a constant while it is asserted':
                        allowed[(reset, how)].add(name)
                    elif netlist.first_stage(storage, pin, bits):
                        allowed[(reset, 'synchronizer first stage')].add(name)
                    elif state is not X and same_clock:
                        allowed[(reset, how)].add(name)
                    else:
                        reason = f'{how}, in another clock domain' if state is not X else 'not reset by it'
                        register, position = split_name(
                            netlist.bit_name(netlist.bit(name, 'Q'), storage.source_file))
                        find((reset, signal, register, reason), pin, position, netlist.path(parent, bit))
            if not reached and signal == reset:
                raise SystemExit(f'reset-domains: {reset} reaches no load')

    for (reset, signal), names in sorted(ports.items()):
        print(f'port {signal} ({reset}) reaches {" ".join(sorted(names))}: an output, not judged')
    for (reset, reason), names in sorted(allowed.items()):
        print(f'allowed {reset}: {len(names)} cells, {reason}')
    for key in sorted(findings):
        reset, signal, register, reason = key
        pins = ' '.join(sorted(findings[key]['pins']))
        positions = findings[key]['bits']
        bits = '' if positions == {None} else bit_ranges(sorted(positions - {None}))
        print(f'reached {signal} ({reset}) -> {register}{bits} at {pins}: {reason}')
        print(f'  path {paths[key]}')

    registers = {(register, reason) for _, _, register, reason in findings}
    if findings:
        print(f'reset-domains: FAIL, {len(registers)} registers or macro inputs reached by a reset that does not reset them')
        return 1
    print('reset-domains: PASS, every register reached by an asynchronously asserted reset is reset by it')
    return 0


if __name__ == '__main__':
    sys.exit(main())

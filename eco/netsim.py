# Random-pattern simulation of a flat netlist

import gzip
import random
import re
import sys

sys.path.insert(0, 'scripts')
from netlist import Netlist, OUTPUT_PIN  # noqa: E402

CELL = re.compile(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)')
PIN = re.compile(r'^\s*pin\s*\(\s*"?(\w+)"?\s*\)')
FUNCTION = re.compile(r'^\s*function\s*:\s*"([^"]*)"')
SEQUENTIAL = re.compile(r'^\s*(ff|latch|clock_gating_integrated_cell|statetable)\b')
FLAVORS = ('R', 'L', 'SL')


def read_functions(paths):
    """Output pin functions of every combinational cell, as Python expressions over the input pins."""
    functions = {}
    sequential = set()
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        cell = pin = None
        with opener(path, 'rt') as text:
            for line in text:
                match = CELL.match(line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = PIN.match(line)
                if match:
                    pin = match.group(1)
                    continue
                if cell and SEQUENTIAL.match(line):
                    sequential.add(cell)
                    continue
                match = FUNCTION.match(line)
                if match and cell and pin:
                    expression = match.group(1).replace('!', '~').replace('*', '&').replace('+', '|')
                    expression = re.sub(r'\b([A-Za-z_]\w*)\b', r'v["\1"]', expression)
                    functions.setdefault(cell, {})[pin] = expression
    for cell in sequential:
        functions.pop(cell, None)
    # The other flavours share the RVT cells' functions
    for cell in list(functions):
        if cell.endswith('_ASAP7_75t_R'):
            for flavor in FLAVORS:
                functions.setdefault(cell[:-1] + flavor, functions[cell])
    return functions, sequential


class Simulation:
    """Signatures of every net: each bit is one random pattern of register states and inputs."""

    def __init__(self, netlist, functions, patterns=1024, seed=1, states=None):
        self.netlist = netlist
        self.functions = functions
        self.mask = (1 << patterns) - 1
        self.random = random.Random(seed)
        self.states = {} if states is None else states
        self.values = {}
        self.compiled = {}

    def state(self, name):
        """A register's or input's random value, shared between simulations by name.

        A third of the patterns draws each bit with odds of 1 in 2, a third 1 in 16 and a third 15 in 16,
        so that wide compares with constants (an address decode, say) are met too.
        """
        if name not in self.states:
            width = self.mask.bit_length()
            draw = [self.random.getrandbits(width) for _ in range(4)]
            sparse = draw[0] & draw[1] & draw[2] & draw[3]
            dense = draw[0] | draw[1] | draw[2] | draw[3]
            third = width // 3
            low = (1 << third) - 1
            middle = ((1 << (2 * third)) - 1) & ~low
            high = self.mask & ~low & ~middle
            self.states[name] = (draw[0] & low) | (sparse & middle) | (dense & high)
        return self.states[name]

    def free(self, net):
        driver = self.netlist.driver.get(net)
        if driver is None:
            if net in ('1\'b0', '1\'h0', 'zero_'):
                return 0
            if net in ('1\'b1', '1\'h1', 'one_'):
                return self.mask
            return self.state('port ' + net)
        instance, pin = driver
        master = self.netlist.instances[instance][0]
        if master.startswith('TIELO'):
            return 0
        if master.startswith('TIEHI'):
            return self.mask
        if pin == 'QN':
            return ~self.state('reg ' + instance) & self.mask
        if pin == 'Q':
            return self.state('reg ' + instance)
        return self.state(f'pin {instance}/{pin}')

    def value(self, net):
        """The signature of a net, evaluated through its combinational fan-in."""
        net = self.netlist.find(net)
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            master = self.netlist.instances[driver[0]][0] if driver else None
            function = self.functions.get(master, {}).get(driver[1]) if driver else None
            if function is None:
                self.values[current] = self.free(current)
                stack.pop()
                continue
            pins = self.netlist.instances[driver[0]][1]
            missing = [self.netlist.find(net) for pin, net in pins.items()
                       if not OUTPUT_PIN.search(pin) and self.netlist.find(net) not in self.values]
            if missing:
                stack.extend(missing)
                continue
            inputs = {pin: self.values[self.netlist.find(net)] for pin, net in pins.items() if not OUTPUT_PIN.search(pin)}
            code = self.compiled.get(function)
            if code is None:
                code = self.compiled[function] = compile(function, function, 'eval')
            self.values[current] = eval(code, {}, {'v': inputs}) & self.mask
            stack.pop()
        return self.values[net]

    def register(self, name):
        """A register's present state."""
        return self.state('reg ' + name)

    def next_state(self, name):
        """A register's next state: the signature of its D pin."""
        net = self.netlist.pin_net(name, 'D')
        if net is None:
            raise KeyError(f'{name} has no D pin')
        return self.value(net)

    def bits(self, prefix, width):
        """The states of a register bus, least significant bit first."""
        return [self.register(f'{prefix}[{bit}]') for bit in range(width)]


def word(bits, pattern):
    """The unsigned value of a bus in one pattern."""
    return sum(((value >> pattern) & 1) << index for index, value in enumerate(bits))


def signed(value, width):
    return value - (1 << width) if value >> (width - 1) else value


def from_patterns(function, patterns):
    """A signature from a Python function of the pattern index."""
    result = 0
    for pattern in range(patterns):
        if function(pattern):
            result |= 1 << pattern
    return result

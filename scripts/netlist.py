# Flat netlist reader

import re

OUTPUT_PIN = re.compile(r'^(Y|Q|QN|GCLK|H|L|CON|SN)$|_out(\[\d+\])?$')
INSTANCE = re.compile(r'^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$', re.S)
CONNECTION = re.compile(r'\.(\w+)\s*\(\s*([^()]*?)\s*\)')
PORT = re.compile(r'^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(.+)$', re.S)


def net_name(text):
    text = text.strip()
    if text.startswith('\\'):
        text = text[1:].rstrip()
    return text


class Netlist:
    """One flat module: its ports, instances and the loads and driver of each net."""

    def __init__(self, path):
        text = open(path).read()
        text = re.sub(r'//[^\n]*', '', text)
        text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
        self.ports = {}
        self.instances = {}
        self.alias = {}
        modules = 0
        for statement in text.split(';'):
            statement = statement.strip()
            if not statement:
                continue
            word = statement.split(None, 1)[0]
            if word == 'module':
                modules += 1
                if modules > 1:
                    raise ValueError(f'{path} holds more than one module')
                continue
            if word in ('endmodule', 'wire', 'supply0', 'supply1', 'tri'):
                continue
            if word in ('input', 'output', 'inout'):
                self._port(statement)
                continue
            if word == 'assign':
                left, right = statement[len('assign'):].split('=', 1)
                self._join(net_name(left), net_name(right))
                continue
            match = INSTANCE.match(statement)
            if not match:
                raise ValueError(f'unparsed statement in {path}: {statement[:120]}')
            master, name, body = match.groups()
            pins = {}
            for pin, net in CONNECTION.findall(body):
                net = net.strip()
                if net.startswith('{'):
                    # A bus pin takes a concatenation, most significant bit first
                    bits = [bit for bit in net.strip('{}').split(',') if bit.strip()]
                    for index, bit in enumerate(bits):
                        pins[f'{pin}[{len(bits) - 1 - index}]'] = net_name(bit)
                elif net:
                    pins[pin] = net_name(net)
            self.instances[net_name(name)] = (master, pins)
        if modules != 1 or not self.instances:
            raise ValueError(f'{path} holds no flat module')

        # Index the loads and the driver of every net
        self.loads = {}
        self.driver = {}
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                net = self.find(net)
                if OUTPUT_PIN.search(pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def _port(self, statement):
        match = PORT.match(statement)
        direction, high, low, names = match.groups()
        for name in names.split(','):
            name = net_name(name)
            if high is None:
                self.ports[name] = direction
            else:
                step = 1 if int(high) >= int(low) else -1
                for bit in range(int(low), int(high) + step, step):
                    self.ports[f'{name}[{bit}]'] = direction

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def _join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            # Keep a port's own name as the net's name
            if left in self.ports and right not in self.ports:
                left, right = right, left
            self.alias[left] = right

    def pin_net(self, instance, pin):
        net = self.instances[instance][1].get(pin)
        return None if net is None else self.find(net)

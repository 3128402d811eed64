#!/usr/bin/env python3
# Hold buffers by what they feed

import argparse
import collections
import re
import sys

from count_hold_buffers import HOLD_NAME, endpoints
from netlist import OUTPUT_PIN, Netlist

STREAM_INPUT = re.compile(r'^(act_tvalid|act_tlast|act_tdata\[\d+\]|err_tvalid|err_tlast|err_tdata\[\d+\]|grad_tready)$')
SEQUENTIAL = re.compile(r'^(SDF|DFF|ICG|fake)')
DELAY_CELL = re.compile(r'^HB\dxp67_')
PORT_BUFFER = re.compile(r'^input\d+$')
KINDS = ('stream_input', 'stream_shared', 'sram_input', 'scan_input', 'other')


def stream(port):
    return 'grad_tready' if port.startswith('grad') else port.split('_', 1)[0]


def stream_cone(netlist):
    """Give every net between a stream input port and the registers it reaches, with its ports."""
    ports = {}
    for port in sorted(netlist.ports):
        if netlist.ports[port] != 'input' or not STREAM_INPUT.match(port):
            continue
        pending = [netlist.find(port)]
        while pending:
            net = pending.pop()
            if port in ports.setdefault(net, set()):
                continue
            ports[net].add(port)
            for instance, _ in netlist.loads.get(net, []):
                master, pins = netlist.instances[instance]
                if not SEQUENTIAL.match(master):
                    pending.extend(netlist.find(out) for pin, out in pins.items() if OUTPUT_PIN.search(pin))
    if not ports:
        raise ValueError('no stream input ports in the netlist')
    return ports


def fan_in(netlist, net, memo):
    """Give the ports and the word 'register' for what drives a net through logic."""
    if net in memo:
        return memo[net]
    memo[net] = set()
    sources = {net} if net in netlist.ports else set()
    driver = netlist.driver.get(net)
    if driver:
        master, pins = netlist.instances[driver[0]]
        if SEQUENTIAL.match(master):
            sources.add('register')
        else:
            for pin, source in pins.items():
                if not OUTPUT_PIN.search(pin):
                    sources |= fan_in(netlist, netlist.find(source), memo)
    memo[net] = sources
    return sources


def registers(netlist, net, seen):
    """Give the sequential cells that a net reaches through logic."""
    found = set()
    for instance, _ in netlist.loads.get(net, []):
        if instance in seen:
            continue
        seen.add(instance)
        master, pins = netlist.instances[instance]
        if SEQUENTIAL.match(master):
            found.add(instance)
            continue
        for pin, output in pins.items():
            if OUTPUT_PIN.search(pin):
                found |= registers(netlist, netlist.find(output), seen)
    return found


def reached(netlist, ends):
    """Name what a buffer reaches: SRAM macros, else the one module of its registers."""
    if any(netlist.instances[instance][0].startswith('fake') for instance in ends):
        return 'SRAM macros'
    modules = {instance.split('.', 1)[0] for instance in ends}
    if len(modules) == 1:
        return modules.pop()
    return 'several modules' if modules else 'no register'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    args = parser.parse_args()

    # Read the netlist and find its hold buffers and the stream inputs' logic
    netlist = Netlist(args.netlist)
    buffers = sorted(name for name in netlist.instances if HOLD_NAME.match(name))
    print(f'hold_buffer_sources: {len(buffers)} hold buffers in {args.netlist}', flush=True)
    if not buffers:
        print('hold_buffer_sources: FAIL, no hold buffers, the names may have changed', flush=True)
        return 1
    cone = stream_cone(netlist)

    # Sort each buffer: SRAM and scan inputs as the hold buffer check does, then the stream inputs
    counts = dict.fromkeys(KINDS, 0)
    by_stream = collections.Counter()
    per_bit = collections.Counter()
    modules = {kind: collections.Counter() for kind in KINDS}
    memo = {}
    for name in buffers:
        output = netlist.pin_net(name, 'Y')
        source = netlist.pin_net(name, 'A')
        if output is None or source is None:
            print(f'hold_buffer_sources: FAIL {name} is not connected', flush=True)
            return 1
        pins = endpoints(netlist, output, {name})
        if any(netlist.instances[instance][0].startswith('fake') for instance, _ in pins):
            kind = 'sram_input'
        elif any(pin == 'SI' for _, pin in pins):
            kind = 'scan_input'
        elif source in cone and 'register' not in fan_in(netlist, source, memo):
            kind = 'stream_input'
            by_stream[' and '.join(sorted({stream(port) for port in cone[source]}))] += 1
            per_bit.update(cone[source])
        elif source in cone:
            kind = 'stream_shared'
        else:
            kind = 'other'
        counts[kind] += 1
        modules[kind][reached(netlist, registers(netlist, output, {name}))] += 1

    # Count the port buffers that repair swapped for delay cells
    swapped = collections.Counter()
    for name, (master, pins) in netlist.instances.items():
        port = pins.get('A')
        if PORT_BUFFER.match(name) and DELAY_CELL.match(master) and port and STREAM_INPUT.match(port):
            swapped[stream(port)] += 1
            per_bit[port] += 1

    # Report the kinds, the streams and the modules of the registers reached
    for kind in KINDS:
        print(f'hold_buffer_sources: {kind} {counts[kind]}')
    used = collections.defaultdict(list)
    for port, direction in netlist.ports.items():
        if direction == 'input' and STREAM_INPUT.match(port) and netlist.loads.get(netlist.find(port)):
            used[stream(port)].append(port)
    for name in sorted(used):
        spread = collections.Counter(per_bit[port] for port in used[name])
        print(f'hold_buffer_sources: stream {name}: {by_stream[name]} hold buffers on port paths alone, '
              f'{swapped[name]} port buffers swapped for delay cells, {len(used[name])} bits in use, '
              f'delay cells per bit ' + ', '.join(f'{cells}: {bits}' for cells, bits in sorted(spread.items())))
    for name in sorted(set(by_stream) - set(used)):
        print(f'hold_buffer_sources: stream {name}: {by_stream[name]} hold buffers')
    for kind in KINDS:
        for module, count in modules[kind].most_common():
            print(f'hold_buffer_sources: {kind} reaching {module}: {count}')
    return 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except (KeyError, ValueError, IndexError, OSError) as error:
        print(f'hold_buffer_sources: FAIL, could not read the netlist: {error}', flush=True)
        sys.exit(2)

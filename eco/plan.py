#!/usr/bin/env python3
# Revision 2 mapped onto release 1.1's spare cells

import argparse
import glob
import math
import re
import sys

sys.path.insert(0, 'eco')
from netsim import Netlist, Simulation, read_functions, word, signed, from_patterns  # noqa: E402

PATTERNS = 3072
APB = 'u_apb_regs.'
DRAIN = 'u_grad_acc.'


def fail(message):
    print(f'eco plan: FAIL, {message}', flush=True)
    sys.exit(1)


def say(message):
    print(f'eco plan: {message}', flush=True)


def read_positions(path):
    """Placed location of every component, in microns."""
    positions = {}
    units = 1000
    inside = False
    component = re.compile(r'^\s*-\s+(\S+)\s+(\S+)\s.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)')
    with open(path) as text:
        for line in text:
            if line.startswith('UNITS DISTANCE MICRONS'):
                units = int(line.split()[3])
            elif line.startswith('COMPONENTS'):
                inside = True
            elif line.startswith('END COMPONENTS'):
                break
            elif inside:
                match = component.match(line)
                if match:
                    name = match.group(1).replace('\\', '')
                    positions[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
    if not positions:
        fail(f'no components in {path}')
    return positions


def read_spares(path):
    spares = []
    with open(path) as table:
        header = table.readline().rstrip('\n').split('\t')
        for line in table:
            row = dict(zip(header, line.rstrip('\n').split('\t')))
            spares.append((row['name'], row['master'], float(row['x_um']), float(row['y_um'])))
    if not spares:
        fail(f'no spare cells in {path}')
    return spares


class Plan:
    """The edits, kept both as layout commands and as changes to the netlist model."""

    def __init__(self, netlist, positions, spares):
        self.netlist = netlist
        self.positions = positions
        self.free = list(spares)
        self.used = []
        self.commands = []
        self.touched = set()
        self.new_nets = []

    def where(self, net):
        """The place of a net's driver, or of its first load for a port."""
        net = self.netlist.find(net)
        driver = self.netlist.driver.get(net)
        if driver and driver[0] in self.positions:
            return self.positions[driver[0]]
        for instance, _ in self.netlist.loads.get(net, []):
            if instance in self.positions:
                return self.positions[instance]
        fail(f'net {net} has no placed pin')

    def take(self, kind, near, function):
        """The free spare of a kind nearest to a point."""
        pattern = re.compile(kind)
        best = None
        for spare in self.free:
            if pattern.match(spare[1]):
                distance = math.dist(near, spare[2:])
                if best is None or distance < best[0]:
                    best = (distance, spare)
        if best is None:
            fail(f'no free spare of kind {kind}')
        spare = best[1]
        self.free.remove(spare)
        self.used.append((spare[0], spare[1], spare[2], spare[3], function))
        self.commands.append(f'eco_take_spare {spare[0]}')
        # Count the cluster's tie net among the nets to route, since the spare's inputs leave it
        for pin, net in self.netlist.instances[spare[0]][1].items():
            driver = self.netlist.driver.get(self.netlist.find(net))
            if driver and self.netlist.instances[driver[0]][0].startswith('TIE'):
                self.touched.add(self.netlist.find(net))
        return spare[0]

    def net_of(self, instance, pin):
        net = self.netlist.pin_net(instance, pin)
        if net is None:
            fail(f'{instance}/{pin} is not connected')
        return net

    def new_net(self, name):
        self.commands.append(f'eco_new_net {name}')
        self.new_nets.append(name)
        self.touched.add(name)
        return name

    def connect(self, instance, pin, net):
        """Move one pin onto a net, in the model and in the command list."""
        master, pins = self.netlist.instances[instance]
        old = pins.get(pin)
        if old is not None:
            old = self.netlist.find(old)
            self.touched.add(old)
            self.netlist.loads[old] = [load for load in self.netlist.loads.get(old, [])
                                       if load != (instance, pin)]
            if self.netlist.driver.get(old) == (instance, pin):
                del self.netlist.driver[old]
        pins[pin] = net
        net = self.netlist.find(net)
        self.touched.add(net)
        if re.match(r'^(Y|QN)$', pin):
            self.netlist.driver[net] = (instance, pin)
        else:
            self.netlist.loads.setdefault(net, []).append((instance, pin))
        self.commands.append(f'eco_connect {{{instance}}} {pin} {{{net}}}')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True, help="release 1.1's routed netlist")
    parser.add_argument('--def', dest='def_file', required=True, help="release 1.1's routed DEF")
    parser.add_argument('--spares', required=True, help="release 1.1's spare cell list")
    parser.add_argument('--reference', required=True, help="revision 2's synthesized netlist")
    parser.add_argument('--order', required=True, help="release 1.1's scan chain order")
    parser.add_argument('--liberty', required=True, help='folder of the SS Liberty files')
    parser.add_argument('--edits', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--order-out', required=True)
    args = parser.parse_args()

    # Read both netlists and simulate them from the same random states
    libraries = [path for path in glob.glob(f'{args.liberty}/asap7sc7p5t_*_RVT_SS_nldm_2*.lib*') if 'SRAM' not in path]
    if len(libraries) < 5:
        fail(f'found {len(libraries)} Liberty files in {args.liberty}')
    functions, _ = read_functions(libraries)
    base = Netlist(args.netlist)
    reference = Netlist(args.reference)
    positions = read_positions(args.def_file)
    spares = read_spares(args.spares)
    say(f'{len(base.instances)} instances, {len(spares)} spares, {len(functions)} cell functions')
    states = {}
    simulation = Simulation(base, functions, patterns=PATTERNS, states=states)
    mask = simulation.mask
    register = simulation.register

    # Index every net of the layout by its signature
    signatures = {}
    for net in set(base.driver) | set(base.loads):
        signatures.setdefault(simulation.value(net), []).append(net)
    say(f'{len(signatures)} distinct signatures')
    plan = Plan(base, positions, spares)

    def query(name, signature, near):
        """The net nearest to a point that carries a signal, in true polarity."""
        if signature in (0, mask):
            fail(f'{name}: the patterns never toggle it')
        found = signatures.get(signature, [])
        if not found:
            fail(f'{name}: no net carries it')
        net = min(found, key=lambda net: math.dist(plan.where(net), near))
        say(f'{name}: {net} of {len(found)} at {plan.where(net)}')
        return net

    def output(instance):
        """A register's QN net."""
        return plan.net_of(instance, 'QN')

    def delayed(net):
        """The end of the longest chain of buffers on a net, where hold repair left one."""
        best = (0, net)
        stack = [(net, 0)]
        while stack:
            current, depth = stack.pop()
            best = max(best, (depth, current))
            for instance, pin in base.loads.get(current, []):
                if re.match(r'^(BUF|HB)', base.instances[instance][0]):
                    stack.append((plan.net_of(instance, 'Y'), depth + 1))
        return best[1]

    # Find the sticky bit's spare flop: the free-running one nearest the other sticky bits
    sticky_place = positions[APB + 'nonfinite_flag']
    flop_clock = plan.net_of(APB + 'nonfinite_flag', 'CLK')
    candidates = [spare for spare in plan.free if spare[1].startswith('SDFH')
                  and plan.net_of(spare[0], 'CLK') == flop_clock]
    if not candidates:
        fail(f'no spare flop on the sticky bits\' clock leaf {flop_clock}')
    flop_spare = min(candidates, key=lambda spare: math.dist(spare[2:], sticky_place))
    plan.free.remove(flop_spare)
    plan.free.insert(0, flop_spare)
    flop = plan.take('^SDFH', flop_spare[2:], 'STATUS.SATURATED register, on the ungated core_clk leaf')
    if flop != flop_spare[0]:
        fail('the sticky bit took another flop')
    here = positions[flop]
    saturated_state = register(flop)

    # Query the signals that the revision reads
    reset_n = register('u_core_rst.second_stage')
    test_mode = simulation.state('port test_mode')
    core_rst_n = simulation.state('port core_rst_n')
    not_in_reset = ((test_mode & core_rst_n) | (~test_mode & reset_n)) & mask
    take = register(APB + 'u_request_sync.second_stage') & ~register(APB + 'request_seen') & mask
    select = [register(APB + 'request_select[0]'), register(APB + 'request_select[1]')]
    clear = take & select[0] & select[1] & register(APB + 'request_clear')
    stage2 = register(DRAIN + 'stage_valid[2]')
    stage6 = register(DRAIN + 'stage_valid[6]')

    def sum_top(lane):
        prefix = f'{DRAIN}g_lane[{lane}].'
        exponent = simulation.bits(prefix + 's6_exp', 10)
        significand = simulation.bits(prefix + 's6_significand', 24)
        guard = register(prefix + 's6_guard')
        sticky = register(prefix + 's6_sticky')

        def saturates(p):
            value = word(significand, p)
            round_up = (guard >> p) & 1 & (((sticky >> p) & 1) | (value & 1))
            carry = (value + round_up) >> 24
            return signed((word(exponent, p) + carry) & 0x3ff, 10) >= 255
        return from_patterns(saturates, PATTERNS)

    # A saturated conversion is the only one that leaves the lowest mantissa bit set, in stage 2.
    # A saturated sum is found in stage 6, ahead of rounding's result register.
    drain = {}
    for lane in (0, 1):
        prefix = f'{DRAIN}g_lane[{lane}].'
        drain[f'conversion{lane}'] = (output(prefix + 's2_converted[0]'),)
        drain[f'sum{lane}'] = (query(f'lane {lane} sum exponent of 255 or more', sum_top(lane),
                                     positions[prefix + 's6_zero']), output(prefix + 's6_zero'))

    # Flag each lane pair's saturation, qualified by the stage valid bits, near the sticky bit
    def centre(nets):
        points = [plan.where(net) for net in nets]
        return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))

    def repeat(net, kind, function):
        """A spare buffer halfway along a long net."""
        start = plan.where(net)
        middle = ((start[0] + here[0]) / 2, (start[1] + here[1]) / 2)
        buffer = plan.take(kind, middle, function)
        plan.connect(buffer, 'A', net)
        return buffer

    terms = {}
    for kind, cell, pins, function in (
            ('conversion', '^NAND2x', ('A', 'B'), 'conversion saturation of either lane, from the inverted lowest mantissa bits'),
            ('sum', '^AO22x', ('A1', 'A2', 'B1', 'B2'), 'sum saturation of either lane, exponent 255 or more and not zero')):
        inputs = [*drain[f'{kind}0'], *drain[f'{kind}1']]
        gate = plan.take(cell, centre(inputs), function)
        for pin, net in zip(pins, inputs):
            plan.connect(gate, pin, net)
        result = plan.new_net(f'eco_{kind}_saturated')
        plan.connect(gate, 'Y', result)
        buffer = repeat(result, '^BUF', f'repeater of the {kind} saturation towards the sticky bit')
        terms[kind] = plan.new_net(f'eco_{kind}_saturated_far')
        plan.connect(buffer, 'Y', terms[kind])

    event = plan.take('^AO22x', here, 'saturation in a stage that holds a word')
    plan.connect(event, 'A1', query('stage 2 valid', stage2, here))
    plan.connect(event, 'A2', terms['conversion'])
    plan.connect(event, 'B1', query('stage 6 valid', stage6, here))
    plan.connect(event, 'B2', terms['sum'])
    saturated = plan.new_net('eco_saturated')
    plan.connect(event, 'Y', saturated)

    # Hold the bit: next = not_in_reset & (saturated | flag & !clear). The spare's QN is left open.
    flag_n = plan.new_net('eco_saturated_q_n')
    plan.connect(flop, 'QN', flag_n)
    hold_gate = plan.take('^NOR2x', here, 'sticky bit held unless CLEAR')
    plan.connect(hold_gate, 'A', flag_n)
    # CLEAR comes from the APB side, so take it behind the hold buffers that the other sticky bits have
    plan.connect(hold_gate, 'B', delayed(query('CLEAR taken', clear, here)))
    held = plan.new_net('eco_saturated_held')
    plan.connect(hold_gate, 'Y', held)
    next_gate = plan.take('^OA21x', here, 'sticky bit next state, cleared in reset')
    plan.connect(next_gate, 'A1', saturated)
    plan.connect(next_gate, 'A2', held)
    plan.connect(next_gate, 'B', query('core out of reset', not_in_reset, here))
    plan.connect(next_gate, 'Y', plan.new_net('eco_saturated_next'))
    plan.connect(flop, 'D', plan.net_of(next_gate, 'Y'))

    # Read the bit into STATUS bit 5 of the answer, ahead of the answer register's own input. The
    # select bits are taken behind the hold buffers that the other answer bits' select logic has, since
    # the scan mode times request_select into the answer register with both clocks from one tester.
    answer = APB + 'answer_value[5]'
    answer_place = positions[answer]
    flag_buffer = plan.take('^BUFx4', here, 'STATUS.SATURATED driven towards the answer register')
    plan.connect(flag_buffer, 'A', flag_n)
    flag_far = plan.new_net('eco_saturated_q_n_far')
    plan.connect(flag_buffer, 'Y', flag_far)
    select_one = plan.take('^INVx', answer_place, 'request_select[1] in true polarity')
    plan.connect(select_one, 'A', delayed(output(APB + 'request_select[1]')))
    plan.connect(select_one, 'Y', plan.new_net('eco_select_one'))
    status_term = plan.take('^NOR2x', answer_place, 'STATUS.SATURATED when STATUS is selected, low select bit aside')
    plan.connect(status_term, 'A', plan.net_of(select_one, 'Y'))
    plan.connect(status_term, 'B', flag_far)
    plan.connect(status_term, 'Y', plan.new_net('eco_status_saturated'))
    # Join it ahead of the answer register's hold buffers, which the scan mode's crossing paths from
    # request_select need as much as the old ones did
    sink = (answer, 'D')
    while True:
        driver = base.driver.get(plan.net_of(*sink))
        if not driver or not re.match(r'^(BUF|HB)', base.instances[driver[0]][0]) \
                or len(base.loads.get(plan.net_of(*sink), [])) != 1:
            break
        sink = (driver[0], 'A')
    say(f'STATUS bit 5 joins at {sink[0]}/{sink[1]}')
    status_bit = plan.take('^AO21x', answer_place, 'STATUS bit 5 into the answer register')
    plan.connect(status_bit, 'A1', delayed(output(APB + 'request_select[0]')))
    plan.connect(status_bit, 'A2', plan.net_of(status_term, 'Y'))
    plan.connect(status_bit, 'B', plan.net_of(*sink))
    plan.connect(status_bit, 'Y', plan.new_net('eco_answer_bit5'))
    plan.connect(*sink, plan.net_of(status_bit, 'Y'))

    # Exchange the version field's bits 8 and 9: each read-data register takes the other's next-state
    # logic, with its own answer and hold inputs moved across
    version = {bit: APB + f'access_data[{bit}]' for bit in (8, 9)}
    answers = {bit: output(APB + f'answer_value[{bit}]') for bit in (8, 9)}
    holds = {bit: output(version[bit]) for bit in (8, 9)}
    logic = {bit: plan.net_of(version[bit], 'D') for bit in (8, 9)}
    moves = []
    for bit, other in ((8, 9), (9, 8)):
        # Walk the single-load cone of each bit's next state, to the bit's own answer and hold inputs
        stack, seen = [logic[bit]], set()
        while stack:
            net = stack.pop()
            driver = base.driver.get(net)
            if not driver or driver[0] in seen or len(base.loads.get(net, [])) != 1:
                continue
            seen.add(driver[0])
            for pin, source in base.instances[driver[0]][1].items():
                source = base.find(source)
                if source == answers[bit]:
                    moves.append((driver[0], pin, answers[other]))
                elif source == holds[bit]:
                    moves.append((driver[0], pin, holds[other]))
                elif not re.match(r'^(Y|QN)$', pin):
                    stack.append(source)
    if sorted(target for _, _, target in moves) != sorted([*answers.values(), *holds.values()]):
        fail(f'the version bits\' cones do not each read their own answer and hold once: {moves}')
    for instance, pin, net in moves:
        plan.connect(instance, pin, net)
    plan.connect(version[8], 'D', logic[9])
    plan.connect(version[9], 'D', logic[8])

    # Stitch the flop into the chain of the nearest flop on its leaf that has the shorter length
    order = []
    with open(args.order) as table:
        table.readline()
        for line in table:
            chain, position, name = line.rstrip('\n').split('\t')
            order.append((int(chain), int(position), name.replace('\\', '')))
    lengths = {}
    for chain, _, _ in order:
        lengths[chain] = lengths.get(chain, 0) + 1
    core_lengths = [length for chain, length in lengths.items() if chain != 7]
    shortest = min(core_lengths)
    links = [(order[i], order[i + 1]) for i in range(len(order) - 1) if order[i][0] == order[i + 1][0]]
    links = [(previous, following) for previous, following in links
             if lengths[previous[0]] == shortest and previous[0] != 7
             and plan.net_of(previous[2], 'CLK') == flop_clock]
    if not links:
        fail('no chain link on the flop\'s leaf in a chain of the shortest length')
    previous, following = min(links, key=lambda link: math.dist(positions[link[0][2]], here))
    plan.connect(flop, 'SE', plan.net_of(previous[2], 'SE'))
    plan.connect(flop, 'SI', plan.net_of(following[2], 'SI'))
    plan.connect(following[2], 'SI', flag_n)
    say(f'chain {previous[0]}: {flop} between {previous[2]} and {following[2]}, {shortest} to {shortest + 1} flops')
    with open(args.order_out, 'w') as table:
        table.write('chain\tposition\tflop\n')
        position = {}
        for chain, _, name in order:
            table.write(f'{chain}\t{position.get(chain, 0)}\t{name}\n')
            position[chain] = position.get(chain, 0) + 1
            if name == previous[2]:
                table.write(f'{chain}\t{position[chain]}\t{flop}\n')
                position[chain] += 1

    # Prove on random patterns that every register takes revision 2's next state
    say('comparing every register\'s next state with revision 2\'s synthesis')
    changed = Simulation(base, functions, patterns=PATTERNS, states=states)
    synthesized = Simulation(reference, functions, patterns=PATTERNS, states=states)
    states['reg ' + APB + 'saturated_flag'] = saturated_state
    registers = sorted(name for name, (master, pins) in reference.instances.items()
                       if 'D' in pins and master.startswith(('DFF', 'SDF')))
    layout_name = {name: name for name in registers}
    layout_name[APB + 'saturated_flag'] = flop
    mismatches = []
    for name in registers:
        if layout_name[name] not in base.instances:
            fail(f'register {name} is not in the layout')
        if changed.next_state(layout_name[name]) != synthesized.next_state(name):
            mismatches.append(name)
    for port, direction in reference.ports.items():
        if direction == 'output' and not port.startswith('scan_out'):
            if changed.value(port) != synthesized.value(port):
                mismatches.append(port)
    if mismatches:
        fail(f'{len(mismatches)} registers or outputs differ from revision 2: {mismatches[:10]}')
    say(f'{len(registers)} registers and every output match revision 2 on {PATTERNS} patterns')

    # Write the commands and the record
    with open(args.edits, 'w') as edits:
        edits.write('# Generated by eco/plan.py from release 1.1\'s netlist; do not edit\n')
        for command in plan.commands:
            edits.write(command + '\n')
        edits.write('set eco_nets {' + ' '.join('{' + net + '}' for net in sorted(plan.touched)) + '}\n')
    with open(args.report, 'w') as report:
        report.write('spare\tmaster\tx_um\ty_um\tfunction\n')
        for name, master, x, y, function in plan.used:
            report.write(f'{name}\t{master}\t{x:.3f}\t{y:.3f}\t{function}\n')
    ties = sum(1 for spare in plan.free if spare[1].startswith('TIE'))
    say(f'{len(plan.used)} spares used, {len(plan.free) - ties} left besides {ties} tie cells, '
        f'{len(plan.touched)} nets to route ({len(plan.new_nets)} new)')
    print('eco plan: PASS', flush=True)


if __name__ == '__main__':
    main()

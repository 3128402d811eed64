#!/usr/bin/env python3
# Scan chain check

import argparse
import re
import sys

from netlist import Netlist

CHAINS = 8
APB_CHAIN = 7
CORE_CHAINS = range(0, 7)
SCAN_FLOP = re.compile(r'^SDF[HL]x\d+_ASAP7_75t_')
BUFFER = re.compile(r'^(BUFx|HB\dx)\w*_ASAP7_75t_')
INVERTER = re.compile(r'^(INVx|CKINVDCx)\w*_ASAP7_75t_')
CLOCK_GATE = re.compile(r'^ICGx\w*_ASAP7_75t_')
GATE = re.compile(r'^(AND2|NAND2|OR2|NOR2)x\w*_ASAP7_75t_')
TEST_CONTROLS = ('scan_en', 'test_mode')
SYNC_FIRST_STAGE = re.compile(r'\.first_stage\b')
SPARE = re.compile(r'^spare_')

failures = 0


def report(check, ok, detail):
    global failures
    if not ok:
        failures += 1
    print(f"check_scan_chains: {'PASS' if ok else 'FAIL'} {check}: {detail}", flush=True)


def source(netlist, net):
    """Follow a net back through buffers, inverters and clock gates to a port; give the port
    and the number of inversions, or the name of the cell where the walk stopped."""
    inversions = 0
    for _ in range(100):
        if net in netlist.ports:
            return net, inversions
        if net not in netlist.driver:
            return f'undriven net {net}', inversions
        instance, pin = netlist.driver[net]
        master = netlist.instances[instance][0]
        if BUFFER.match(master) or INVERTER.match(master):
            inversions += bool(INVERTER.match(master))
            net = netlist.pin_net(instance, 'A')
        elif CLOCK_GATE.match(master):
            net = netlist.pin_net(instance, 'CLK')
        else:
            return f'{master} {instance}', inversions
    return f'a loop at {net}', inversions


def next_hops(netlist, net, inversions=0):
    """Give every scan input and scan output port that a net reaches through buffers and
    inverters, each with the inversions on the way."""
    found = []
    if net.startswith('scan_out[') and netlist.ports.get(net) == 'output':
        found.append((net, None, inversions))
    for instance, pin in netlist.loads.get(net, []):
        master = netlist.instances[instance][0]
        if SCAN_FLOP.match(master) and pin == 'SI':
            found.append((net, instance, inversions))
        elif (BUFFER.match(master) or INVERTER.match(master)) and pin == 'A':
            output = netlist.pin_net(instance, 'Y')
            if output is not None:
                found.extend(next_hops(netlist, output, inversions + bool(INVERTER.match(master))))
        elif GATE.match(master) and pin in ('A', 'B'):
            # A gate that holds a scan output still in functional mode passes the chain when its
            # other input is a test control at its shift value, 1 for AND and 0 for OR.
            kind = GATE.match(master).group(1)
            control, control_inversions = source(netlist, netlist.pin_net(instance, 'B' if pin == 'A' else 'A'))
            high = control_inversions % 2 == 0
            output = netlist.pin_net(instance, 'Y')
            if control in TEST_CONTROLS and high == kind.endswith('AND2') and output is not None:
                found.extend(next_hops(netlist, output, inversions + kind.startswith('N')))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--table', required=True, help='chain lengths and inversions, for the shift simulation')
    parser.add_argument('--order', required=True, help='the flops of each chain from scan_in to scan_out')
    parser.add_argument('--spares-in-use', help='table of the spares that an ECO put to use, by name in its first column')
    args = parser.parse_args()

    # Spare flops that an ECO put to use count as functional flops
    in_use = set()
    if args.spares_in_use:
        with open(args.spares_in_use) as table:
            table.readline()
            in_use = {line.split('\t')[0] for line in table if line.strip()}
        if not in_use:
            sys.exit(f'check_scan_chains: FAIL, no spares in {args.spares_in_use}')

    # Read the netlist and find the scan flops with their clocks and enables
    netlist = Netlist(args.netlist)
    flops = sorted(name for name, (master, pins) in netlist.instances.items() if SCAN_FLOP.match(master))
    spares = [flop for flop in flops if SPARE.match(flop) and flop not in in_use]
    flops = [flop for flop in flops if not SPARE.match(flop) or flop in in_use]
    if in_use:
        print(f'check_scan_chains: {len([flop for flop in flops if flop in in_use])} spare flops in use, '
              f'from {args.spares_in_use}', flush=True)
    print(f'check_scan_chains: {len(netlist.instances)} instances, {len(flops)} scan flops and {len(spares)} '
          f'spare flops in {args.netlist}', flush=True)
    clocks = {}
    bad_enables = []
    for flop in flops:
        port, inversions = source(netlist, netlist.pin_net(flop, 'CLK'))
        clocks[flop] = port if inversions == 0 else f'inverted {port}'
        port, inversions = source(netlist, netlist.pin_net(flop, 'SE'))
        if port != 'scan_en' or inversions % 2:
            bad_enables.append(f'{flop} from {port}')
    by_clock = {}
    for flop, clock in clocks.items():
        by_clock.setdefault(clock, []).append(flop)
    print('check_scan_chains: scan flops by clock: ' +
          ', '.join(f'{clock} {len(names)}' for clock, names in sorted(by_clock.items())), flush=True)
    others = sorted(set(by_clock) - {'core_clk', 'apb_clk'})
    report('clocks', not others, f'scan flops clocked from elsewhere than core_clk or apb_clk: {others[:3]}')
    report('scan_enable', not bad_enables, f'{len(bad_enables)} scan flops whose SE is not scan_en {bad_enables[:3]}')

    # Trace each chain from its scan input to its scan output
    chains = {}
    owner = {}
    for chain in range(CHAINS):
        net = f'scan_in[{chain}]'
        if net not in netlist.ports:
            report(f'chain{chain}', False, f'no port {net}')
            continue
        order = []
        inversions = 0
        problem = None
        while True:
            hops = next_hops(netlist, netlist.find(net))
            if len(hops) != 1:
                where = order[-1] if order else f'scan_in[{chain}]'
                problem = f'{where} reaches {len(hops)} scan inputs or outputs ' \
                          f'{[hop[1] or hop[0] for hop in hops][:3]}'
                break
            hop_net, flop, hop_inversions = hops[0]
            inversions += hop_inversions
            if flop is None:
                if hop_net != f'scan_out[{chain}]':
                    problem = f'ends on {hop_net}'
                break
            if flop in owner:
                problem = f'{flop} is already on chain {owner[flop]}'
                break
            owner[flop] = chain
            order.append(flop)
            # A scan flop has only QN, so every hop through one inverts.
            inversions += 1
            net = netlist.pin_net(flop, 'QN')
            if net is None:
                problem = f'{flop} has no QN net'
                break
        if problem:
            report(f'chain{chain}', False, f'broken after {len(order)} flops: {problem}')
            continue
        chains[chain] = (order, inversions % 2)
        domains = sorted({clocks.get(flop, 'spare') for flop in order})
        print(f'check_scan_chains: chain {chain}: {len(order)} flops, {domains}, '
              f'{"inverting" if inversions % 2 else "not inverting"}, last {order[-1] if order else None}',
              flush=True)
        report(f'chain{chain}', bool(order), f'scan_in[{chain}] to scan_out[{chain}]')

    # Every scan flop on exactly one chain
    missing = [flop for flop in flops if flop not in owner]
    report('every_flop_on_a_chain', not missing, f'{len(owner)} of {len(flops)} scan flops on a chain, '
           f'first missing {missing[:3]}')

    # Spare flops off every chain
    stitched = [f'{flop} on chain {owner[flop]}' for flop in spares if flop in owner]
    report('spares_off_chains', not stitched, f'{len(stitched)} of {len(spares)} spare flops on a chain {stitched[:3]}')

    # Chain 7 holds the apb_clk flops alone, chains 0 to 6 the core_clk flops
    apb_flops = set(by_clock.get('apb_clk', []))
    if APB_CHAIN in chains:
        chain_flops = set(chains[APB_CHAIN][0])
        report('apb_chain', bool(apb_flops) and chain_flops == apb_flops,
               f'chain {APB_CHAIN} holds {len(chain_flops)} flops, {len(chain_flops - apb_flops)} not on apb_clk, '
               f'{len(apb_flops - chain_flops)} apb_clk flops elsewhere')
    else:
        report('apb_chain', False, f'chain {APB_CHAIN} could not be traced')
    mixed = [chain for chain in CORE_CHAINS if chain in chains
             and any(clocks.get(flop) != 'core_clk' for flop in chains[chain][0])]
    report('core_chains', not mixed, f'chains {mixed} hold flops not on core_clk')

    # Chains 0 to 6 balanced within 1% of their mean length
    lengths = [len(chains[chain][0]) for chain in CORE_CHAINS if chain in chains]
    if len(lengths) == len(CORE_CHAINS):
        mean = sum(lengths) / len(lengths)
        bound = max(1, int(0.01 * mean))
        report('balance', max(lengths) - min(lengths) <= bound,
               f'core chains of {min(lengths)} to {max(lengths)} flops, bound {bound} (1% of the mean {mean:.1f})')
    else:
        report('balance', False, 'not every core chain could be traced')

    # No chain ends on a synchronizer's first stage
    ends = [f'chain {chain} on {order[-1]}' for chain, (order, parity) in chains.items()
            if order and SYNC_FIRST_STAGE.search(order[-1])]
    report('chain_ends', not ends, f'{len(ends)} chains end on a synchronizer first stage {ends}')

    # Write the lengths and inversions for the shift simulation
    with open(args.table, 'w') as table:
        table.write('chain\tlength\tinverting\tfirst\tlast\n')
        for chain, (order, parity) in sorted(chains.items()):
            table.write(f'{chain}\t{len(order)}\t{parity}\t{order[0] if order else "-"}\t{order[-1] if order else "-"}\n')

    # Write each chain's flops in order
    with open(args.order, 'w') as order_file:
        order_file.write('chain\tposition\tflop\n')
        for chain, (order, parity) in sorted(chains.items()):
            for position, flop in enumerate(order):
                order_file.write(f'{chain}\t{position}\t{flop}\n')

    print(f'check_scan_chains: {"FAIL" if failures else "PASS"}, {failures} failed', flush=True)
    return 1 if failures else 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except (KeyError, ValueError, IndexError, OSError, AttributeError, TypeError) as error:
        print(f'check_scan_chains: FAIL, could not read the netlist: {error!r}', flush=True)
        sys.exit(2)

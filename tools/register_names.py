#!/usr/bin/env python3
# Register names of the synthesized netlist

import argparse
import collections
import re
import sys

# gatesyn ends each register's instance name in the generic cell it came from, as in
# u_cell.accumulator[1]$_SDFF_PP0_, so that the part before the tag is the RTL register and bit.
TAG = re.compile(r'\$_[A-Z0-9]+(?:_[A-Z0-9]+)*_$')
INSTANCE = re.compile(r'^(\s*)(\w+)(\s+)(\\\S+|\w+)(\s*\()', re.M)
DECLARATION = re.compile(r'^\s*(?:wire|input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);', re.M)
IDENTIFIER = re.compile(r'\\\S+|[A-Za-z_][\w$]*')


def plain(name):
    return name[1:] if name.startswith('\\') else name


def escaped(name):
    return name if re.fullmatch(r'[A-Za-z_]\w*', name) else f'\\{name}'


def fail(message):
    print(f'register_names: FAIL {message}', flush=True)
    sys.exit(1)


def rename_record(path, output):
    lines = open(path).read().splitlines(keepends=True)
    renamed = 0
    names = collections.Counter()
    result = []
    for line in lines:
        fields = line.rstrip('\n').split('\t')
        if not line.startswith('#') and len(fields) >= 3 and TAG.search(fields[2]):
            fields[2] = TAG.sub('', fields[2])
            names[fields[2]] += 1
            renamed += 1
            line = '\t'.join(fields) + '\n'
        result.append(line)
    shared = [name for name, count in names.items() if count > 1]
    if not renamed:
        fail(f'no tagged instances in {path}')
    if shared:
        fail(f'shared_name: {len(shared)} instances of {path} would share a name, first {shared[0]}')
    with open(output, 'w') as out:
        out.writelines(result)
    print(f'register_names: PASS, {renamed} instances of {path} take their RTL names', flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist', help="the synthesis tool's netlist, or a register record under --record")
    parser.add_argument('output', help='the netlist or record with RTL register names')
    parser.add_argument('--record', action='store_true', help='rename the instance column of a register record')
    args = parser.parse_args()

    if args.record:
        rename_record(args.netlist, args.output)
        return

    text = open(args.netlist).read()
    print(f'register_names: reading {args.netlist}', flush=True)

    # Collect the instance and net names
    instances = [plain(match.group(4)) for match in INSTANCE.finditer(text)
                 if match.group(2) not in ('module', 'wire', 'input', 'output', 'inout', 'assign')]
    if not instances:
        fail(f'no instances in {args.netlist}')
    nets = set()
    for match in DECLARATION.finditer(text):
        high, low, names = match.groups()
        for name in names.split(','):
            name = plain(name.strip()).strip()
            nets.add(name)
            if high is not None:
                step = 1 if int(high) >= int(low) else -1
                nets.update(f'{name}[{bit}]' for bit in range(int(low), int(high) + step, step))

    # Strip the tags and count them
    renamed = {}
    tags = collections.Counter()
    for name in instances:
        match = TAG.search(name)
        if match:
            renamed[name] = name[:match.start()]
            tags[match.group(0)] += 1
    print(f'register_names: {len(instances)} instances, {len(renamed)} registers with a tag', flush=True)
    for tag, count in tags.most_common():
        print(f'register_names:   {tag} {count}', flush=True)

    # Refuse a name that two registers would share, or that another instance or a net has
    problems = []
    others = set(instances) - set(renamed)
    owners = collections.defaultdict(list)
    for old, new in renamed.items():
        owners[new].append(old)
    for new, olds in sorted(owners.items()):
        if not new:
            problems.append(f'empty_name: {olds[0]}')
        elif len(olds) > 1:
            problems.append(f'shared_name: {new} for {", ".join(sorted(olds))}')
        elif new in others:
            problems.append(f'instance_clash: {new} for {olds[0]}')
        elif new in nets:
            problems.append(f'net_clash: {new} for {olds[0]}')
    if len(set(instances)) != len(instances):
        problems.append('repeated_instance: the input netlist repeats an instance name')
    for problem in problems[:20]:
        print(f'register_names: FAIL {problem}', flush=True)
    if problems:
        fail(f'{len(problems)} names refused, nothing written')

    # Rename the instances where they are declared
    def rename(match):
        name = plain(match.group(4))
        if name not in renamed:
            return match.group(0)
        tail = match.group(5) if match.group(5)[0].isspace() else ' ' + match.group(5)
        return f'{match.group(1)}{match.group(2)}{match.group(3)}{escaped(renamed[name])}{tail}'
    result = INSTANCE.sub(rename, text)

    # Leave no dollar sign in any name
    left = sorted({word for word in IDENTIFIER.findall(result) if '$' in word})
    if left:
        fail(f'dollar_left: {len(left)} names keep a $, first {left[0]}')

    with open(args.output, 'w') as out:
        out.write(result)
    print(f'register_names: PASS, {len(renamed)} registers take their RTL names', flush=True)


if __name__ == '__main__':
    main()

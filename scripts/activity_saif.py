#!/usr/bin/env python3
"""Flatten the simulator's SAIF of the workload window into the layout's net names."""
import argparse
import re
import sys

TOKEN = re.compile(r'\s*(\(|\)|(?:\\.|[^\s()\\])+)')


def fail(message):
    print(f'activity_saif: {message}', file=sys.stderr)
    sys.exit(2)


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                fail(f'cannot read the SAIF at character {position}')
            return
        position = match.end()
        yield match.group(1)


def parse(stream):
    # nested lists of atoms
    stack = [[]]
    for token in stream:
        if token == '(':
            stack.append([])
        elif token == ')':
            if len(stack) == 1:
                fail('unbalanced parenthesis')
            done = stack.pop()
            stack[-1].append(done)
        else:
            stack[-1].append(token)
    if len(stack) != 1:
        fail('the SAIF ends inside a group, the run was cut short')
    return stack[0]


def unescape(name):
    return re.sub(r'\\(.)', r'\1', name)


def escape(name):
    return re.sub(r'([^A-Za-z0-9_])', r'\\\1', name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('raw')
    parser.add_argument('output')
    parser.add_argument('--scope', required=True, help='instance path of the block, / between levels')
    parser.add_argument('--from-ns', type=float, required=True)
    parser.add_argument('--to-ns', type=float, required=True)
    args = parser.parse_args()

    with open(args.raw) as handle:
        text = re.sub(r'^\s*//.*$', '', handle.read(), flags=re.M)
        tree = parse(tokens(text))
    if len(tree) != 1 or not tree[0] or tree[0][0] != 'SAIFILE':
        fail('no SAIFILE group')
    header = {item[0]: item[1:] for item in tree[0][1:] if isinstance(item, list) and item and item[0] != 'INSTANCE'}
    if header.get('TIMESCALE') != ['1ps']:
        fail(f'timescale {header.get("TIMESCALE")}, 1ps expected')
    # The simulator counts toggles and T1 from the dump's start, but its DURATION and T0 from time 0.
    window = round((args.to_ns - args.from_ns) * 1000)
    end = int(header['DURATION'][0])
    if end != round(args.to_ns * 1000):
        fail(f'the run ended at {end / 1000:.0f} ns, not at the window end {args.to_ns:.0f} ns')

    nets = {}
    scope = args.scope.split('/')

    def walk(group, path):
        for item in group:
            if not isinstance(item, list) or not item:
                continue
            if item[0] == 'INSTANCE':
                walk(item[2:], path + [unescape(item[1])])
            elif item[0] == 'NET':
                if path[:len(scope)] != scope:
                    continue
                for net in item[1:]:
                    name = '.'.join(path[len(scope):] + [unescape(net[0])])
                    figures = {field[0]: int(field[1]) for field in net[1:]}
                    if figures.get('TX', 0) or figures.get('TZ', 0):
                        fail(f'{name} is unknown or floating for part of the window')
                    if figures['T1'] > window:
                        fail(f'{name} is high for longer than the window')
                    nets[name] = (window - figures['T1'], figures['T1'], figures['TC'])

    walk(tree[0][1:], [])
    if not nets:
        fail(f'no nets under the scope {args.scope}')

    with open(args.output, 'w') as out:
        out.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DIVIDER / )\n(TIMESCALE 1ps)\n')
        out.write(f'(DURATION {window})\n')
        for level in scope:
            out.write(f'(INSTANCE {escape(level)}\n')
        out.write('(NET\n')
        for name, (low, high, toggles) in sorted(nets.items()):
            out.write(f'({escape(name)} (T0 {low}) (T1 {high}) (TC {toggles}))\n')
        out.write(')\n' + ')' * len(scope) + '\n)\n')
    toggles = sum(value[2] for value in nets.values())
    print(f'activity: {len(nets)} nets from {args.from_ns:.0f} to {args.to_ns:.0f} ns, {toggles} toggles')


if __name__ == '__main__':
    main()

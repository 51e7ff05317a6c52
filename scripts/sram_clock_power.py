#!/usr/bin/env python3
"""SRAM clock power over the workload window."""
import argparse
import json
import re
import sys

MACROS = {
    'u_run_phase': 'sky130_sram_1kbyte_1rw1r_32x256_8',
    'u_run_rate': 'sky130_sram_1kbyte_1rw1r_32x256_8',
    'u_start_phase_a': 'sky130_sram_2kbyte_1rw1r_32x512_8',
    'u_start_rate_a': 'sky130_sram_2kbyte_1rw1r_32x512_8',
    'u_curv_a': 'sky130_sram_2kbyte_1rw1r_32x512_8',
    'u_start_phase_b': 'sky130_sram_2kbyte_1rw1r_32x512_8',
    'u_start_rate_b': 'sky130_sram_2kbyte_1rw1r_32x512_8',
    'u_curv_b': 'sky130_sram_2kbyte_1rw1r_32x512_8',
}


def fail(message):
    print(f'sram_clock_power: {message}', file=sys.stderr)
    sys.exit(2)


def edge_energy(path, pin):
    """Energy in pJ of one edge at a clock pin: the largest rise or fall value of any condition."""
    with open(path) as file:
        text = file.read()
    start = re.search(r'pin\s*\(\s*"?%s"?\s*\)\s*\{' % pin, text)
    if not start:
        fail(f'no pin {pin} in {path}')
    end = re.search(r'\n\s*pin\s*\(', text[start.end():])
    body = text[start.end():start.end() + end.start()] if end else text[start.end():]
    values = [float(v) for v in re.findall(r'(?:rise|fall)_power\s*\(\s*\w*\s*\)\s*\{\s*values\s*\(\s*"([-0-9.eE+]+)"', body)]
    if not values:
        fail(f'no internal power on pin {pin} in {path}')
    if re.search(r'capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)', text, re.I) is None:
        fail(f'{path}: capacitive load unit is not 1 pF, so the energy unit is not pJ')
    return max(values)


def activity(saif, net):
    """Time low, window and toggles of a net, in the SAIF's time unit."""
    match = re.search(r'^\(%s \(T0 (\d+)\) \(T1 (\d+)\) \(TC (\d+)\)' % re.escape(net), saif, re.M)
    if not match:
        fail(f'no {net} in the activity file')
    low, high, toggles = (int(group) for group in match.groups())
    return low, low + high, toggles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('saif')
    parser.add_argument('--lib', action='append', required=True, help='macro Liberty, once per macro')
    parser.add_argument('--design', default='design.json', help="design.json, whose clk_core period is the default")
    parser.add_argument('--period-ns', type=float, help='clk_core period in place of design.json\'s')
    args = parser.parse_args()
    if args.period_ns is None:
        try:
            clocks = json.load(open(args.design))['clocks']
            args.period_ns = float(next(clock['period_ns'] for clock in clocks if clock['port'] == 'clk_core'))
        except (OSError, ValueError, KeyError, StopIteration):
            fail(f'no period_ns of clk_core in {args.design}')

    with open(args.saif) as file:
        saif = file.read()
    scale = re.search(r'\(TIMESCALE 1(ps|ns)\)', saif)
    duration = re.search(r'\(DURATION (\d+)\)', saif)
    if not scale or not duration:
        fail('no TIMESCALE of 1ps or 1ns, or no DURATION, in the activity file')
    unit_ns = 1e-3 if scale.group(1) == 'ps' else 1.0

    libs = {}
    for path in args.lib:
        for macro in set(MACROS.values()):
            if macro in path:
                libs[macro] = path
    missing = set(MACROS.values()) - set(libs)
    if missing:
        fail(f'no Liberty for {", ".join(sorted(missing))}')

    cycles_total = None
    rows = []
    totals = [0.0, 0.0]
    for instance, macro in MACROS.items():
        low, window, toggles = activity(saif, f'{instance}\\.u_macro\\.csb0')
        if window != int(duration.group(1)):
            fail(f'{instance}: csb0 covers {window} of the window of {duration.group(1)}')
        cycles_total = window * unit_ns / args.period_ns
        selected = round(low * unit_ns / args.period_ns)
        # each run of accesses ends at a rise of csb0 and takes one more edge; a run still open
        # at the window's end is counted as closed
        runs = (toggles + 1) // 2
        edges = selected + runs
        gated = activity(saif, f'{instance}\\.u_clk0_icg\\.u_cell\\.GCLK')[2] // 2
        energies = [edge_energy(libs[macro], pin) for pin in ('clk0', 'clk1')]
        # two edges a cycle, pJ over ns gives mW
        before = sum(2 * energy / args.period_ns for energy in energies)
        after = 2 * energies[0] * edges / cycles_total / args.period_ns
        totals[0] += before
        totals[1] += after
        rows.append((instance, re.search(r'32x(\d+)', macro).group(1), energies[0], selected, edges, gated,
                     edges / cycles_total, before, after))

    print(f'window {cycles_total:.0f} cycles of {args.period_ns:.2f} ns')
    print(f'{"instance":18s} {"words":>5s} {"pJ/edge":>8s} {"selected":>9s} {"edges":>6s} {"gated":>6s} '
          f'{"share":>7s} {"before mW":>10s} {"after mW":>9s}')
    for instance, words, energy, selected, edges, gated, share, before, after in rows:
        print(f'{instance:18s} {words:>5s} {energy:8.3f} {selected:9d} {edges:6d} {gated:6d} {share:7.2%} '
              f'{before:10.3f} {after:9.3f}')
    print(f'{"total":18s} {"":>5s} {"":>8s} {"":>9s} {"":>6s} {"":>6s} {"":>7s} {totals[0]:10.3f} {totals[1]:9.3f}')


if __name__ == '__main__':
    main()

#!/usr/bin/env python3
import argparse
import pathlib
import re
import subprocess
import sys
import tempfile
import tomllib

ROOT = pathlib.Path(__file__).resolve().parents[2]
PARTITIONS = ['nrx_lane', 'nrx_head']
BEGIN = '.. begin generated budgets'
END = '.. end generated budgets'
SLACK_BEGIN = '.. begin generated boundary slack'
SLACK_END = '.. end generated boundary slack'


class BudgetError(Exception):
    pass


def number(value):
    text = f'{float(value):.1f}'
    return text[:-2] if text.endswith('.0') else text


def rtl_ports(partition):
    """Name, direction and width of every port in the partition's ANSI module header."""
    for path in sorted(ROOT.glob('rtl/*/*.v')):
        text = re.sub(r'//[^\n]*|/\*.*?\*/', '', path.read_text(), flags=re.S)
        match = re.search(r'\bmodule\s+' + partition + r'\s*(#\s*\((?:[^()]|\([^()]*\))*\)\s*)?\((.*?)\)\s*;', text, re.S)
        if not match:
            continue
        ports, direction, width = [], None, 1
        for item in match.group(2).split(','):
            declared = re.fullmatch(r'\s*(input|output)\s+(?:wire\s+|reg\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*', item)
            if declared:
                direction = declared.group(1)
                width = abs(int(declared.group(2)) - int(declared.group(3))) + 1 if declared.group(2) else 1
                name = declared.group(4)
            elif re.fullmatch(r'\s*\w+\s*', item) and direction:
                name = item.strip()
            else:
                raise BudgetError(f'{path}: unparsed port declaration "{item.strip()}"')
            ports.append((name, direction, width))
        return ports
    raise BudgetError(f'no RTL file defines module {partition}')


def instance_connections(partition):
    """For each port of the partition, how the top connects it in every instance: a top port
    (by name), a constant, or the top's own logic."""
    path = ROOT / 'rtl' / 'top' / 'slough_nrx.v'
    text = re.sub(r'//[^\n]*|/\*.*?\*/', '', path.read_text(), flags=re.S)
    top_ports = {name for name, _, _ in rtl_ports('slough_nrx')}
    instances = re.findall(r'\b' + partition + r'\s+(\w+)\s*\((.*?)\)\s*;', text, re.S)
    if not instances:
        raise BudgetError(f'{path}: no instance of {partition}')
    kinds = {}
    for instance, body in instances:
        for port, expression in re.findall(r'\.(\w+)\s*\(([^()]*)\)', body):
            expression = expression.strip()
            base = re.sub(r'\[.*\]$', '', expression)
            if re.fullmatch(r"\d*'[bdh][0-9a-fA-F_]+|\d+", expression):
                kind = ('constant', None)
            elif base in top_ports:
                kind = ('port', base)
            else:
                kind = ('logic', None)
            kinds.setdefault(port, set()).add(kind)
    return kinds


def modes(level):
    """Each mode's name and SDC files, as the level's sign-off configuration lists them."""
    with open(ROOT / 'signoff' / f'{level}.toml', 'rb') as stream:
        found = tomllib.load(stream).get('mode', [])
    if not found:
        raise BudgetError(f'signoff/{level}.toml names no mode')
    return found


def read_sdc(sdc, ports, kind='partition'):
    """Clocks and per-port settings as the SDC sets them, through the stub reader."""
    with tempfile.NamedTemporaryFile('w', suffix='.ports') as port_file:
        port_file.writelines(f'{name} {direction} {width}\n' for name, direction, width in ports)
        port_file.flush()
        result = subprocess.run(['tclsh', str(ROOT / 'scripts/handoff/sdc_ports.tcl'), str(ROOT / sdc), port_file.name,
                                 kind], capture_output=True, text=True)
    if result.returncode != 0:
        raise BudgetError(f'{sdc}: {result.stderr.strip().splitlines()[0] if result.stderr.strip() else "no output"}')
    clocks, settings = {}, {}
    for line in result.stdout.splitlines():
        words = line.split()
        kind, name, fields = words[0], words[1], dict(zip(words[2::2], words[3::2]))
        (clocks if kind == 'clock' else settings)[name] = fields
    return clocks, settings


def group_rows(partition, ports, modes):
    """One row per port group and direction; every port of a group must carry the same budget."""
    rows = {}
    for name, direction, width in ports:
        key = None
        for mode, (clocks, settings) in modes.items():
            values = settings[name]
            key = (values['group'], direction)
            entry = {
                'outside': (values.get(f'{direction}_max'), values.get(f'{direction}_min')),
                'reference': values.get(f'{direction}_reference'),
                'clock': values.get(f'{direction}_clock') or values.get('clock'),
                'case': values.get('case'),
                'driver': values.get('driver') if direction == 'input' else None,
                'load': values.get('load') if direction == 'output' else None,
                'is_clock': 'clock' in values,
            }
            row = rows.setdefault(key, {'ports': [], 'bits': 0, 'modes': {}})
            if mode in row['modes'] and row['modes'][mode] != entry:
                raise BudgetError(f'{partition} {mode}: ports of group {key[0]} {direction} carry different budgets '
                                  f'({row["ports"][0]} and {name})')
            row['modes'][mode] = entry
        rows[key]['ports'].append(name)
        rows[key]['bits'] += width
    return rows


def top_side(ports, connections, top_modes):
    """How the top meets a group: its own port budgets where the group is wired to top ports."""
    kinds = set().union(*(connections.get(name, {('unconnected', None)}) for name in ports))
    if kinds == {('constant', None)}:
        return 'tied to a constant'
    if not all(kind == 'port' for kind, _ in kinds):
        return 'top logic' if kinds == {('logic', None)} else 'top logic and ports'
    top_ports = sorted(name for _, name in kinds)
    if any('clock' in settings[name] for _, settings in top_modes.values() for name in top_ports):
        return 'top port ' + ', '.join(f'``{name}``' for name in top_ports)
    parts = []
    for mode, (_, settings) in top_modes.items():
        values = {name: settings[name] for name in top_ports}
        direction = values[top_ports[0]]['direction']
        figures = {(value.get(f'{direction}_max'), value.get(f'{direction}_min')) for value in values.values()}
        waived = {key[6:] for value in values.values() for key in value if key.startswith('false_')}
        if len(figures) != 1 or None in next(iter(figures)):
            raise BudgetError(f'top {mode}: ports {top_ports} carry no single budget')
        outside_max, outside_min = next(iter(figures))
        text = f'{number(outside_max)} / {number(outside_min)} in {mode}'
        if 'all' in waived:
            text += ' (not timed)'
        elif waived:
            text += f' ({" and ".join(sorted(waived))} not timed)'
        parts.append(text)
    groups = sorted({settings[name]['group'] for _, settings in top_modes.values() for name in top_ports})
    label = ', '.join(f'``{group}``' for group in groups) if '-' not in groups else \
        ', '.join(f'``{name}``' for name in top_ports)
    return f'top port {label}: ' + ', '.join(parts)


def table(partition, ports, clock_budget, top_ports):
    top_modes = {}
    for mode in modes('slough_nrx'):
        clocks, settings = read_sdc(mode['sdc'][0], top_ports, 'top')
        top_modes[mode['name']] = (clocks, settings)
    connections = instance_connections(partition)
    sessions = {}
    for mode in modes(partition):
        if len(mode['sdc']) != 1:
            raise BudgetError(f'{partition} mode {mode["name"]}: one SDC file expected, found {mode["sdc"]}')
        clocks, settings = read_sdc(mode['sdc'][0], ports)
        if list(clocks) != ['clk']:
            raise BudgetError(f'{partition} mode {mode["name"]}: clocks {list(clocks)}, expected clk alone')
        if mode['name'] not in top_modes:
            raise BudgetError(f'{partition} mode {mode["name"]}: the top has no such mode')
        top_clock = top_modes[mode['name']][0].get('clk', {})
        for key in ('period', 'uncertainty_setup', 'uncertainty_hold'):
            if float(top_clock.get(key, -1)) != float(clocks['clk'].get(key, -2)):
                raise BudgetError(f'{partition} mode {mode["name"]}: clk {key} {clocks["clk"].get(key)} ps, '
                                  f'the top\'s {top_clock.get(key)} ps')
        sessions[mode['name']] = (clocks, settings)
    rows = group_rows(partition, ports, sessions)
    first_mode = next(iter(sessions))

    # CLOCKS
    lines = []
    periods = ', '.join(f'{number(clocks["clk"]["period"])} ps in {mode}' for mode, (clocks, _) in sessions.items())
    clocks = sessions[first_mode][0]['clk']
    for mode, (others, _) in sessions.items():
        if any(others['clk'].get(key) != clocks.get(key) for key in ('uncertainty_setup', 'uncertainty_hold')):
            raise BudgetError(f'{partition} mode {mode}: clk uncertainty differs from mode {first_mode}')
    lines.append(f'``{partition}``: ``clk`` period {periods}, uncertainty {number(clocks["uncertainty_setup"])} ps '
                 f'for setup and {number(clocks["uncertainty_hold"])} ps for hold in every mode.')
    lines.append('')

    # TABLE
    header = ['ports', 'direction', 'bits']
    for mode in sessions:
        header += [f'{mode}: outside, max / min', f'{mode}: inside']
    header += ['driver or load', 'top side, outside max / min']
    lines += [f'.. list-table:: {partition} port budgets (ps)', '   :header-rows: 1', '']
    body = [header]
    for (group, direction), row in rows.items():
        cells = [f'``{group}``', direction, str(row['bits'])]
        held = []
        for mode, (clocks, _) in sessions.items():
            entry = row['modes'][mode]
            period = float(clocks['clk']['period'])
            if entry['is_clock']:
                if mode == 'func':
                    cells += [f'pin at most {number(clock_budget["partition_pin_max"])} after the top\'s ``clk`` port (SS)',
                              f'registers and SRAMs within {number(clock_budget["inside_span_max"])} '
                              f'of each other behind the pin, derates included (SS)']
                else:
                    cells += ['no window', 'no window']
                continue
            outside_max, outside_min = entry['outside']
            if outside_max is None:
                raise BudgetError(f'{partition} {mode}: no delay on group {group} {direction}')
            if entry['reference'] != 'mean(clk)' or entry['clock'] != 'clk':
                raise BudgetError(f'{partition} {mode}: group {group} counts from {entry["clock"]} {entry["reference"]}, '
                                  'not from the mean arrival of clk')
            cells += [f'{number(outside_max)} / {number(outside_min)}', number(period - float(outside_max))]
            if entry['case'] is not None:
                held.append(f'{entry["case"]} in {mode}')
        entry = row['modes'][first_mode]
        if entry['driver']:
            cells.append(entry['driver'].split('/')[0])
        elif entry['load']:
            cells.append(f'{number(entry["load"])} fF')
        else:
            cells.append('')
        cells.append(top_side(row['ports'], connections, top_modes))
        if held:
            cells[0] += ' (held at ' + ', '.join(held) + ')'
        body.append(cells)
    for cells in body:
        lines.append(f'   * - {cells[0]}')
        lines += [f'     - {cell}' for cell in cells[1:]]
    lines.append('')
    return lines


def clock_budget():
    script = f'source {ROOT / "scripts/flat_timing/budget.tcl"}; puts $clock_budget'
    result = subprocess.run(['tclsh'], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise BudgetError(f'budget.tcl: {result.stderr.strip()}')
    words = result.stdout.split()
    return dict(zip(words[::2], (float(value) for value in words[1::2])))


def generate():
    budget = clock_budget()
    top_ports = rtl_ports('slough_nrx')
    lines = ['.. Generated by scripts/handoff/budgets.py (make handoff-budgets), not edited by hand.', '']
    for partition in PARTITIONS:
        lines += table(partition, rtl_ports(partition), budget, top_ports)
    return '\n' + '\n'.join(lines).rstrip('\n') + '\n\n'


def slack_tables(path, run):
    """The flat timing boundary table, one table for each partition, under the run's name."""
    rows = {}
    lines = pathlib.Path(path).read_text().splitlines()
    if len(lines) < 3 or not lines[1].split()[:4] == ['mode', 'level', 'group', 'dir']:
        raise BudgetError(f'{path}: not a boundary slack table')
    for line in lines[2:]:
        words = line.split()
        if len(words) < 10:
            raise BudgetError(f'{path}: unparsed line "{line}"')
        mode, level, group, direction = words[:4]
        rows.setdefault(level, []).append([f'``{group}``', direction, mode] + words[4:9] + [' '.join(words[9:])])
    missing = [partition for partition in PARTITIONS if partition not in rows]
    if missing:
        raise BudgetError(f'{path}: no rows for {", ".join(missing)}')
    text = ['.. Generated by scripts/handoff/budgets.py (make handoff-slack) from the flat timing run\'s boundary.txt.', '']
    header = ['ports', 'direction', 'mode', 'setup, SS', 'hold, SS', 'hold, FF', 'share, SS', 'budget', 'state']
    for partition in PARTITIONS:
        text += [f'.. list-table:: {partition} boundary slack in flat timing, {run} (ps)', '   :header-rows: 1', '']
        for cells in [header] + rows[partition]:
            text.append(f'   * - {cells[0]}')
            text += [f'     - {cell}' for cell in cells[1:]]
        text.append('')
    return '\n' + '\n'.join(text).rstrip('\n') + '\n\n'


def section(document, begin, end):
    pattern = re.compile(re.escape(begin) + r'\n(.*?)' + re.escape(end) + r'\n', re.S)
    found = pattern.findall(document.read_text())
    if len(found) != 1:
        raise BudgetError(f'{document} has no single section "{begin}"')
    return pattern, found[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--write', metavar='RST', help='replace the generated section of this document')
    parser.add_argument('--section', metavar='RST', help='print the budget section that this document holds')
    parser.add_argument('--slack', metavar='TXT', help='the boundary table of a flat timing run, instead of the budgets')
    parser.add_argument('--run', help='the run that made the boundary table')
    args = parser.parse_args()
    begin, end = (SLACK_BEGIN, SLACK_END) if args.slack else (BEGIN, END)
    try:
        if args.section:
            sys.stdout.write(section(pathlib.Path(args.section), begin, end)[1])
            return 0
        if args.slack and not args.run:
            raise BudgetError('--slack needs the name of its --run')
        text = slack_tables(args.slack, args.run) if args.slack else generate()
        if not args.write:
            sys.stdout.write(text)
            return 0
        document = pathlib.Path(args.write)
        pattern, _ = section(document, begin, end)
        document.write_text(pattern.sub(lambda _: f'{begin}\n{text}{end}\n', document.read_text()))
    except (BudgetError, OSError, tomllib.TOMLDecodeError) as error:
        print(f'budgets: {error}', file=sys.stderr)
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())

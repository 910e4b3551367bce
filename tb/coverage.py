#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def design_files(path):
    files = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith('#'):
                files.append(os.path.normpath(line))
    return files


def list_entries(path, frames):
    entries = []
    with open(path) as handle:
        for line in handle:
            words = line.split('#', 1)[0].split()
            if len(words) >= 2 and words[1] in frames:
                entries.append('%s-%s' % (words[0], words[1]))
    return entries


# modules by line range, so that a file with two modules is split between them
def module_spans(path):
    spans = []
    with open(os.path.join(ROOT, path)) as handle:
        lines = handle.read().splitlines()
    for number, text in enumerate(lines, 1):
        match = re.match(r'\s*module\s+(\w+)', text)
        if match:
            spans.append((number, match.group(1)))
    return spans, lines


def module_at(spans, line):
    name = None
    for start, module in spans:
        if start <= line:
            name = module
    return name


def parse_lines(text):
    lines = set()
    for part in text.split(','):
        if not part:
            continue
        if '-' in part:
            first, last = part.split('-', 1)
            lines.update(range(int(first), int(last) + 1))
        else:
            lines.add(int(part))
    return lines


# a point covers the lines of its S key; an implicit else has none and counts only at its own
# line, as in verilator_coverage's own line figures
def read_points(path):
    points = []
    with open(path, errors='replace') as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith('#') or not line.strip():
                continue
            match = re.match(r"C '(.*)' (\d+)\s*$", line)
            if not match:
                raise ValueError('%s line %d not understood: %r' % (path, number, line[:80]))
            keys = {}
            for item in match.group(1).split('\001'):
                if '\002' in item:
                    key, value = item.split('\002', 1)
                    keys[key] = value
            if 'f' not in keys or 'l' not in keys or 't' not in keys:
                raise ValueError('%s line %d: point without file, line or type' % (path, number))
            covered = parse_lines(keys.get('S', '')) | {int(keys['l'])}
            points.append((keys['f'], keys['t'], covered, int(match.group(2))))
    return points


def main():
    parser = argparse.ArgumentParser(description='merge line coverage of the design and report it by unit')
    parser.add_argument('--list', required=True)
    parser.add_argument('--frames', nargs='+', required=True)
    parser.add_argument('--runs', required=True)
    parser.add_argument('--files', required=True)
    parser.add_argument('--minimum', type=float, default=90.0)
    parser.add_argument('--output', required=True)
    arguments = parser.parse_args()

    # every listed run must have left its data
    entries = list_entries(arguments.list, arguments.frames)
    if not entries:
        print('coverage: no entries of frames %s in %s' % (' '.join(arguments.frames), arguments.list))
        return 1
    missing = []
    inputs = []
    for entry in entries:
        path = os.path.join(arguments.runs, entry, 'coverage.dat')
        if os.path.isfile(path):
            inputs.append(path)
        else:
            missing.append(entry)
    if missing:
        print('coverage: no coverage.dat from %s' % ', '.join(missing))
        return 1

    os.makedirs(arguments.output, exist_ok=True)
    merged = os.path.join(arguments.output, 'merged.dat')
    if os.path.exists(merged):
        os.remove(merged)
    try:
        subprocess.run(['verilator_coverage', '--write', merged] + inputs, check=True,
                       stdout=subprocess.DEVNULL)
    except (OSError, subprocess.CalledProcessError) as error:
        print('coverage: verilator_coverage failed: %s' % error)
        return 1
    try:
        points = read_points(merged)
    except (OSError, ValueError) as error:
        print('coverage: %s' % error)
        return 1

    # counts summed over instances, per design line
    files = design_files(arguments.files)
    counts = {}
    for name, kind, covered, count in points:
        name = os.path.normpath(os.path.relpath(name, ROOT) if os.path.isabs(name) else name)
        if name not in files or kind not in ('line', 'branch'):
            continue
        for line in covered:
            counts[(name, line)] = counts.get((name, line), 0) + count
    if not counts:
        print('coverage: %s holds no line points of the files in %s' % (merged, arguments.files))
        return 1

    units = {}
    order = []
    for name in files:
        spans, source = module_spans(name)
        for module in [module for _, module in spans]:
            if module not in units:
                units[module] = {'file': name, 'lines': 0, 'hit': 0, 'missed': []}
                order.append(module)
        for (path, line), count in sorted(counts.items()):
            if path != name:
                continue
            module = module_at(spans, line)
            if module is None:
                continue
            unit = units[module]
            unit['lines'] += 1
            if count > 0:
                unit['hit'] += 1
            else:
                unit['missed'].append((line, source[line - 1].strip() if line <= len(source) else ''))

    total = sum(unit['lines'] for unit in units.values())
    hit = sum(unit['hit'] for unit in units.values())
    share = 100.0 * hit / total

    report = []
    report.append('line coverage of %d runs (%s frames): %d of %d lines, %.1f %%' %
                  (len(inputs), ' and '.join(arguments.frames), hit, total, share))
    report.append('')
    report.append('%-22s %-30s %7s %7s %7s' % ('unit', 'file', 'lines', 'covered', 'share'))
    for module in sorted(order, key=lambda name: (units[name]['hit'] / units[name]['lines']
                                                  if units[name]['lines'] else 2.0, name)):
        unit = units[module]
        if unit['lines']:
            report.append('%-22s %-30s %7d %7d %6.1f %%' % (module, unit['file'], unit['lines'], unit['hit'],
                                                          100.0 * unit['hit'] / unit['lines']))
        else:
            report.append('%-22s %-30s %7d %7d %8s' % (module, unit['file'], 0, 0, 'no lines'))
    with open(os.path.join(arguments.output, 'coverage.txt'), 'w') as handle:
        handle.write('\n'.join(report) + '\n')

    uncovered = []
    for module in order:
        unit = units[module]
        if not unit['missed']:
            continue
        uncovered.append('%s (%s), %d uncovered' % (module, unit['file'], len(unit['missed'])))
        for line, text in unit['missed']:
            uncovered.append('  %5d  %s' % (line, text))
        uncovered.append('')
    with open(os.path.join(arguments.output, 'uncovered.txt'), 'w') as handle:
        handle.write('\n'.join(uncovered) + '\n')

    print('\n'.join(report))
    print()
    print('uncovered lines by unit: %s' % os.path.join(arguments.output, 'uncovered.txt'))
    if share < arguments.minimum:
        print('coverage: %.1f %% is below %.1f %%' % (share, arguments.minimum))
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())

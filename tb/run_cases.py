#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECKER = os.path.join(ROOT, 'tb', 'refmodel', 'check.py')


def read_list(path):
    entries = []
    seen = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split('#', 1)[0].split()
            if not text:
                continue
            if len(text) < 3:
                raise SystemExit('%s line %d: expected "case frame expect=..."' % (path, number))
            name, frame = text[0], text[1]
            options = dict(item.split('=', 1) for item in text[2:] if '=' in item)
            loose = [item for item in text[2:] if '=' not in item]
            if frame not in ('short', 'full') or options.get('expect') not in ('pass', 'miss') or loose:
                raise SystemExit('%s line %d: bad entry %r' % (path, number, line.strip()))
            if options['expect'] == 'miss' and not options.get('reason'):
                raise SystemExit('%s line %d: a known miss needs reason=...' % (path, number))
            # two runs of one case and frame would share an output folder
            if (name, frame) in seen:
                raise SystemExit('%s line %d: %s %s is listed twice' % (path, number, name, frame))
            seen.add((name, frame))
            if options.get('rate', 'no') not in ('yes', 'no'):
                raise SystemExit('%s line %d: rate= takes yes or no' % (path, number))
            # a known miss may name the reference-model checks it fails (check=a+b); any other failure
            # of that entry then counts as a failure
            checks = [item for item in options.get('check', '').split('+') if item]
            if checks and options['expect'] != 'miss':
                raise SystemExit('%s line %d: check= belongs to a known miss' % (path, number))
            unknown = set(options) - {'expect', 'reason', 'plusargs', 'rate', 'check'}
            if unknown:
                raise SystemExit('%s line %d: unknown option %s' % (path, number, ', '.join(sorted(unknown))))
            entries.append({'name': name, 'frame': frame, 'expect': options['expect'],
                            'reason': options.get('reason', ''), 'plusargs': options.get('plusargs', ''),
                            'rate': options.get('rate', 'no') == 'yes', 'checks': checks})
    return entries


def command(simulator, binary, case_file, frame, events, plusargs):
    arguments = ['+case=' + case_file, '+frame=' + frame, '+events=' + events]
    arguments += [item for item in plusargs.split(',') if item]
    if simulator == 'icarus':
        return ['vvp', '-n', binary] + arguments
    return [binary] + arguments


def run_one(entry, simulator, binary, build, timeout):
    name, frame = entry['name'], entry['frame']
    case_file = os.path.join(ROOT, 'tests', 'cases', name + '.case')
    folder = os.path.abspath(os.path.join(build, simulator, 'runs', '%s-%s' % (name, frame)))
    os.makedirs(folder, exist_ok=True)
    events = os.path.join(folder, 'events.log')
    result = {'entry': entry, 'folder': folder, 'status': 'fail', 'note': '', 'cycles': 0, 'seconds': 0.0,
              'reference': 'not run'}
    if not os.path.exists(case_file):
        result['note'] = 'case file missing'
        return result
    if os.path.exists(events):
        os.remove(events)
    start = time.time()
    try:
        run = subprocess.run(command(simulator, binary, case_file, frame, events, entry['plusargs']),
                             stdout=subprocess.PIPE, stderr=subprocess.STDOUT, timeout=timeout, cwd=folder)
        output = run.stdout.decode('utf-8', 'replace')
        code = run.returncode
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b'').decode('utf-8', 'replace')
        code = None
    result['seconds'] = time.time() - start
    with open(os.path.join(folder, 'sim.log'), 'w') as handle:
        handle.write(output)
    match = re.search(r'^tb: (\d+) engine cycles', output, re.M)
    if match:
        result['cycles'] = int(match.group(1))
    if code is None:
        result['note'] = 'timed out after %d s' % timeout
        return result
    if 'tb: PASS' not in output:
        errors = [line for line in output.splitlines() if 'error' in line]
        result['note'] = errors[0][:100] if errors else 'no verdict from the testbench (exit %s)' % code
        return result
    if code != 0:
        result['note'] = 'simulator exit %d' % code
        return result

    # reference model on the whole event log
    # a run whose event log cannot be checked has not passed
    if not os.path.exists(CHECKER):
        result['reference'] = 'missing'
        result['note'] = 'reference model missing, event log not checked'
        return result
    # only the rate frames are held to the rate targets
    check = subprocess.run([sys.executable, CHECKER, events, '--frame', 'full' if entry.get('rate') else 'short',
                            '--summary', os.path.join(folder, 'summary.txt')],
                           stdout=subprocess.PIPE, stderr=subprocess.STDOUT)
    text = check.stdout.decode('utf-8', 'replace')
    with open(os.path.join(folder, 'check.log'), 'w') as handle:
        handle.write(text)
    if check.returncode != 0:
        result['reference'] = 'fail'
        lines = [line for line in text.splitlines() if line.strip() and not line.startswith(' ')]
        result['note'] = 'reference: ' + (lines[0][:90] if lines else 'exit %d' % check.returncode)
        result['failed_checks'] = sorted(line.split('=', 1)[0][len('failures_'):] for line in text.splitlines()
                                         if line.startswith('failures_'))
        return result
    result['reference'] = 'pass'
    result['status'] = 'pass'
    return result


def main():
    parser = argparse.ArgumentParser(description='run testbench cases and check their event logs')
    parser.add_argument('--simulator', choices=('verilator', 'icarus'), default='verilator')
    parser.add_argument('--binary', required=True)
    parser.add_argument('--build', default=os.path.join(ROOT, 'build', 'tb'))
    parser.add_argument('--list', default=os.path.join(ROOT, 'tests', 'cases', 'list.txt'))
    parser.add_argument('--case', action='append', default=[], help='run this case instead of the list')
    parser.add_argument('--frame', choices=('short', 'full'), default='short')
    parser.add_argument('--plusargs', default='', help='comma-separated plusargs for every case')
    parser.add_argument('--jobs', type=int, default=max(1, (os.cpu_count() or 2) - 1))
    parser.add_argument('--timeout', type=int, default=1200)
    arguments = parser.parse_args()

    if arguments.case:
        # a case named on the command line keeps the options of its list entry for that frame, so that
        # a rate frame run alone is still held to the rate targets
        listed = {}
        if os.path.exists(arguments.list):
            listed = {(entry['name'], entry['frame']): entry for entry in read_list(arguments.list)}
        entries = [dict(listed.get((name, arguments.frame),
                                   {'name': name, 'frame': arguments.frame, 'expect': 'pass', 'reason': '',
                                    'plusargs': '', 'rate': False, 'checks': []}))
                   for name in arguments.case]
    else:
        entries = [entry for entry in read_list(arguments.list) if entry['frame'] == arguments.frame]
    for entry in entries:
        entry['plusargs'] = ','.join(item for item in (entry['plusargs'], arguments.plusargs) if item)
    if not entries:
        print('no cases to run')
        print('0 passed, 1 failed')
        return 1
    binary = os.path.abspath(arguments.binary)
    if not os.path.exists(binary):
        print('testbench binary %s missing' % binary)
        print('0 passed, %d failed' % len(entries))
        return 1
    if not os.path.exists(CHECKER):
        print('*** reference model %s missing: event logs are NOT checked ***' % CHECKER)

    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda entry: run_one(entry, arguments.simulator, binary, arguments.build,
                                                      arguments.timeout), entries))

    passed = failed = 0
    misses = []
    header = '%-34s %-5s %-9s %-6s %-9s %10s %8s %9s  %s' % ('case', 'frame', 'simulator', 'result', 'reference',
                                                          'cycles', 'seconds', 'cycles/s', 'note')
    print(header)
    print('-' * len(header))
    for result in results:
        entry = result['entry']
        rate = result['cycles'] / result['seconds'] if result['seconds'] > 0 else 0
        shown = result['status']
        pinned = entry.get('checks')
        other = pinned and (not result.get('failed_checks') or set(result['failed_checks']) - set(pinned))
        if entry['expect'] == 'miss' and result['status'] == 'fail' and other:
            failed += 1
            result['note'] = 'fails beyond its known miss (%s): %s' % ('+'.join(pinned), result['note'])
        elif entry['expect'] == 'miss':
            if result['status'] == 'fail':
                shown = 'miss'
                misses.append(result)
            else:
                passed += 1
                result['note'] = 'known miss now passes: ' + result['note']
        elif result['status'] == 'pass':
            passed += 1
        else:
            failed += 1
        print('%-34s %-5s %-9s %-6s %-9s %10d %8.1f %9.0f  %s' % (entry['name'], entry['frame'], arguments.simulator,
                                                               shown, result['reference'], result['cycles'],
                                                               result['seconds'], rate, result['note']))
    if misses:
        print()
        print('known misses (counted in neither):')
        for result in misses:
            print('  %s: %s (%s)' % (result['entry']['name'], result['entry']['reason'], result['note']))
    print()
    print('%d passed, %d failed' % (passed, failed))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())

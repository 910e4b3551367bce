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
            if len(options) != len([item for item in text[2:] if '=' in item]):
                raise SystemExit('%s line %d: an option is given twice' % (path, number))
            loose = [item for item in text[2:] if '=' not in item]
            if frame not in ('short', 'full') or options.get('expect') not in ('pass', 'miss') or loose:
                raise SystemExit('%s line %d: bad entry %r' % (path, number, line.strip()))
            if options['expect'] == 'miss' and not options.get('reason'):
                raise SystemExit('%s line %d: a known miss needs reason=...' % (path, number))
            # two runs of one case and frame would share an output folder
            if (name, frame) in seen:
                raise SystemExit('%s line %d: %s %s is listed twice' % (path, number, name, frame))
            seen.add((name, frame))
            for flag in ('rate', 'faults'):
                if options.get(flag, 'no') not in ('yes', 'no'):
                    raise SystemExit('%s line %d: %s= takes yes or no' % (path, number, flag))
            # a known miss is pinned to what it fails: reference-model checks (check=a+b) and case-file
            # lines with the message the testbench prints there (line=16:message+35:message, the
            # message's spaces written as underscores, * for a number); a failure of anything else
            # fails the entry
            checks = [item for item in options.get('check', '').split('+') if item]
            lines = {}
            for item in [item for item in options.get('line', '').split('+') if item]:
                case_line, _, message = item.partition(':')
                if not case_line.isdigit() or not message or int(case_line) in lines:
                    raise SystemExit('%s line %d: line= takes <case line>:<message> pins joined by +' % (path, number))
                lines[int(case_line)] = re.compile(re.escape(message).replace(r'\*', r'[0-9]+'))
            if (checks or lines) and options['expect'] != 'miss':
                raise SystemExit('%s line %d: check= and line= belong to a known miss' % (path, number))
            if options['expect'] == 'miss' and not (checks or lines):
                raise SystemExit('%s line %d: a known miss needs check=... or line=...' % (path, number))
            unknown = set(options) - {'expect', 'reason', 'plusargs', 'rate', 'faults', 'check', 'line'}
            if unknown:
                raise SystemExit('%s line %d: unknown option %s' % (path, number, ', '.join(sorted(unknown))))
            entries.append({'name': name, 'frame': frame, 'expect': options['expect'],
                            'reason': options.get('reason', ''), 'plusargs': options.get('plusargs', ''),
                            'rate': options.get('rate', 'no') == 'yes', 'faults': options.get('faults', 'no') == 'yes',
                            'checks': checks, 'lines': lines})
    return entries


def command(simulator, binary, case_file, frame, events, plusargs):
    arguments = ['+case=' + case_file, '+frame=' + frame, '+events=' + events]
    arguments += [item for item in plusargs.split(',') if item]
    if simulator == 'icarus':
        return ['vvp', '-n', binary] + arguments
    return [binary] + arguments


def testbench_report(output, case_file):
    report = {'verdict': None, 'counts': None, 'case_errors': [], 'first_error': ''}
    verdicts = re.findall(r'^tb: (PASS|FAIL)$', output, re.M)
    if len(verdicts) == 1:
        report['verdict'] = verdicts[0]
    match = re.search(r'^tb: errors: testbench (\d+), host (\d+), sdram (\d+), bridge (\d+), case (\d+)$', output, re.M)
    if match:
        report['counts'] = dict(zip(('testbench', 'host', 'sdram', 'bridge', 'case'), map(int, match.groups())))
    prefix = 'case: error in %s line ' % case_file
    for line in output.splitlines():
        if line.startswith(prefix):
            number, _, message = line[len(prefix):].partition(': ')
            report['case_errors'].append((int(number) if number.isdigit() else -1, message))
        elif 'error' in line and not report['first_error'] and not line.startswith('tb: errors:'):
            report['first_error'] = line
    return report


def reference_report(code, text, summary):
    failed = {}
    if os.path.exists(summary):
        with open(summary) as handle:
            for line in handle:
                key, _, value = line.strip().partition('=')
                if key.startswith('failures_') and value.isdigit():
                    failed[key[len('failures_'):]] = int(value)
    lines = [line for line in text.splitlines() if line.startswith(('FAIL ', 'ERROR '))]
    return {'code': code, 'failed': failed, 'first': lines[0] if lines else 'exit %s' % code,
            'error': next((line.split(': ', 1)[-1] for line in lines if line.startswith('ERROR ')), '')}


def judge(entry, run, bench, reference):
    """status pass, fail or miss and its note, from the simulator run, the testbench's report and the
    reference model's report; a known miss fails on anything outside its pins"""
    other = []
    met = []

    # simulator
    if run['timed_out']:
        other.append('timed out after %d s' % run['timeout'])
    elif run['code'] != 0:
        other.append('simulator exit %s' % run['code'])

    # testbench verdict and errors
    counts = bench['counts']
    if bench['verdict'] is None or counts is None:
        other.append('no verdict from the testbench')
    else:
        sources = ['%s %d' % (source, counts[source]) for source in ('testbench', 'host', 'sdram', 'bridge')
                   if counts[source]]
        if sources:
            other.append('%s errors (%s)' % (', '.join(sources), bench['first_error'][:80]))
        if counts['case'] != len(bench['case_errors']):
            other.append('%d case errors counted, %d printed' % (counts['case'], len(bench['case_errors'])))
        if (bench['verdict'] == 'PASS') != (sum(counts.values()) == 0):
            other.append('tb: %s with %d errors' % (bench['verdict'], sum(counts.values())))
    for number, message in bench['case_errors']:
        pin = entry['lines'].get(number)
        if pin and pin.fullmatch(message.replace(' ', '_')):
            met.append('line %d' % number)
        else:
            other.append('line %d: %s' % (number, message))

    # reference model
    if reference is None:
        other.append('no event log')
    elif reference == 'missing':
        other.append('reference model missing, event log not checked')
    else:
        for check in sorted(reference['failed']):
            if check in entry['checks']:
                met.append(check)
            else:
                other.append('reference: %s' % check)
        if reference['code'] == 2:
            other.append('reference: ' + reference['error'])
        elif reference['code'] not in (0, 1) or (reference['code'] == 1) != bool(reference['failed']):
            other.append('reference: exit %s, %s' % (reference['code'], reference['first']))

    unmet = ['line %d' % number for number in sorted(entry['lines']) if 'line %d' % number not in met]
    unmet += [check for check in entry['checks'] if check not in met]
    if other:
        return 'fail', ('fails outside its pins: ' if entry['expect'] == 'miss' else '') + '; '.join(other)
    if not met:
        return 'pass', 'known miss now passes' if entry['expect'] == 'miss' else ''
    note = 'fails on %s only' % ', '.join(sorted(set(met)))
    if unmet:
        note += '; pins not failing: ' + ', '.join(unmet)
    return 'miss', note


def run_one(entry, simulator, binary, build, timeout):
    name, frame = entry['name'], entry['frame']
    case_file = os.path.join(ROOT, 'tests', 'cases', name + '.case')
    folder = os.path.abspath(os.path.join(build, simulator, 'runs', '%s-%s' % (name, frame)))
    os.makedirs(folder, exist_ok=True)
    events = os.path.join(folder, 'events.log')
    summary = os.path.join(folder, 'summary.txt')
    result = {'entry': entry, 'folder': folder, 'status': 'fail', 'note': '', 'cycles': 0, 'seconds': 0.0,
              'reference': 'not run'}
    if not os.path.exists(case_file):
        result['note'] = 'case file missing'
        return result
    for stale in (events, summary, os.path.join(folder, 'check.log')):
        if os.path.exists(stale):
            os.remove(stale)
    start = time.time()
    run = {'timed_out': False, 'timeout': timeout, 'code': None}
    try:
        process = subprocess.run(command(simulator, binary, case_file, frame, events, entry['plusargs']),
                                 stdout=subprocess.PIPE, stderr=subprocess.STDOUT, timeout=timeout, cwd=folder)
        output = process.stdout.decode('utf-8', 'replace')
        run['code'] = process.returncode
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b'').decode('utf-8', 'replace')
        run['timed_out'] = True
    except OSError as error:
        output = 'simulator did not start: %s\n' % error
    result['seconds'] = time.time() - start
    with open(os.path.join(folder, 'sim.log'), 'w') as handle:
        handle.write(output)
    match = re.search(r'^tb: (\d+) engine cycles', output, re.M)
    if match:
        result['cycles'] = int(match.group(1))

    # reference model on every event log, whatever the testbench's verdict; only the rate frames are
    # held to the rate targets
    reference = None
    if not os.path.exists(CHECKER):
        reference = 'missing'
        result['reference'] = 'missing'
    elif os.path.exists(events):
        # a case that rewrites translations in host memory expects faults where a translation was due
        check = subprocess.run([sys.executable, CHECKER, events, '--frame', 'full' if entry.get('rate') else 'short',
                                '--summary', summary] + (['--expect-fault'] if entry.get('faults') else []),
                               stdout=subprocess.PIPE, stderr=subprocess.STDOUT)
        text = check.stdout.decode('utf-8', 'replace')
        with open(os.path.join(folder, 'check.log'), 'w') as handle:
            handle.write(text)
        reference = reference_report(check.returncode, text, summary)
        result['reference'] = {0: 'pass', 1: 'fail', 2: 'error'}.get(check.returncode, 'crash')
    else:
        result['reference'] = 'no log'

    result['status'], result['note'] = judge(entry, run, testbench_report(output, case_file), reference)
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
        # a rate frame run alone is still held to the rate targets and a known miss to its pins
        listed = {}
        if os.path.exists(arguments.list):
            listed = {(entry['name'], entry['frame']): entry for entry in read_list(arguments.list)}
        entries = [dict(listed.get((name, arguments.frame),
                                   {'name': name, 'frame': arguments.frame, 'expect': 'pass', 'reason': '',
                                    'plusargs': '', 'rate': False, 'faults': False, 'checks': [], 'lines': {}}))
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
        if result['status'] == 'miss':
            misses.append(result)
        elif result['status'] == 'pass':
            passed += 1
        else:
            failed += 1
        print('%-34s %-5s %-9s %-6s %-9s %10d %8.1f %9.0f  %s' % (entry['name'], entry['frame'], arguments.simulator,
                                                               result['status'], result['reference'],
                                                               result['cycles'], result['seconds'], rate,
                                                               result['note'][:160]))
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

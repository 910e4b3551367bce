#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, 'tests', 'cases')
LIST = os.path.join(CASES, 'runner', 'list.txt')


def runner(build, list_path):
    command = [sys.executable, os.path.join(ROOT, 'tb', 'run_cases.py'), '--simulator', 'verilator',
               '--binary', os.path.join(ROOT, 'tb', 'stand_in_bench.py'), '--build', build, '--list', list_path,
               '--frame', 'short', '--jobs', '3', '--timeout', '60']
    run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, timeout=300)
    return run.returncode, run.stdout.decode('utf-8', 'replace')


def main():
    parser = argparse.ArgumentParser(description='judging of the case runner on a stand-in testbench')
    parser.add_argument('--build', default=os.path.join(ROOT, 'build', 'tb', 'runner_test'))
    arguments = parser.parse_args()
    wrong = []

    # expected result and note of each entry, from the judged line of its case file
    expected = {}
    with open(LIST) as handle:
        for line in handle:
            words = line.split('#', 1)[0].split()
            if not words:
                continue
            with open(os.path.join(CASES, words[0] + '.case')) as case:
                judged = [text.split(None, 2)[1:] for text in case if text.startswith('judged ')]
            if len(judged) != 1 or judged[0][0] not in ('pass', 'fail', 'miss'):
                wrong.append('%s: no judged line' % words[0])
                continue
            expected[words[0]] = (judged[0][0], judged[0][1].strip() if len(judged[0]) > 1 else '')

    code, output = runner(arguments.build, LIST)
    rows = {}
    for line in output.splitlines():
        match = re.match(r'(\S+)\s+short\s+verilator\s+(pass|fail|miss)\s+\S+(?:\s+\S+){3}\s*(.*)$', line)
        if match:
            rows[match.group(1)] = (match.group(2), match.group(3))
    for name, (result, note) in sorted(expected.items()):
        if name not in rows:
            wrong.append('%s: no result from the runner' % name)
        elif rows[name][0] != result or note not in rows[name][1]:
            wrong.append('%s: judged %s (%s), expected %s with "%s"' % (name, rows[name][0], rows[name][1],
                                                                        result, note))
    counts = '%d passed, %d failed' % (sum(1 for result, _ in expected.values() if result == 'pass'),
                                       sum(1 for result, _ in expected.values() if result == 'fail'))
    if not re.search(r'^%s$' % counts, output, re.M):
        wrong.append('the runner did not close with "%s"' % counts)
    if code != 1:
        wrong.append('the runner exited %s with failing entries' % code)

    # a known miss without a pin is refused by the list reader
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, 'list.txt')
        with open(path, 'w') as out:
            out.write('runner/miss_pinned_line short expect=miss reason=no_pin\n')
        code, text = runner(os.path.join(arguments.build, 'unpinned'), path)
    if code == 0 or 'needs check=... or line=...' not in text:
        wrong.append('a known miss without a pin was accepted (exit %s)' % code)

    if wrong:
        print(output)
        for line in wrong:
            print('runner check: ' + line)
        print('runner check: FAIL')
        return 1
    print('runner check: %d entries judged as expected, an unpinned miss refused' % len(expected))
    return 0


if __name__ == '__main__':
    sys.exit(main())

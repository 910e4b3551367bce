#!/usr/bin/env python3
import os
import sys

CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), 'tests', 'cases')

plusargs = dict(item[1:].split('=', 1) for item in sys.argv[1:] if item.startswith('+') and '=' in item)
case_file = plusargs['case']
events = plusargs.get('events', 'events.log')
code = 0
with open(case_file) as handle:
    for line in handle:
        word, _, rest = line.rstrip('\n').partition(' ')
        if word == 'print':
            print(rest.replace('{case}', case_file))
        elif word == 'exit':
            code = int(rest)

        # the event log, whole or cut after a number of lines as a simulation that stopped early leaves it
        elif word == 'events':
            source, _, cut = rest.partition(' lines=')
            with open(os.path.join(CASES, source)) as stream:
                lines = stream.readlines()
            with open(events, 'w') as out:
                out.writelines(lines[:int(cut)] if cut else lines)
sys.exit(code)

#!/usr/bin/env python3
import argparse
import collections
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import engine

REGIONS = 64
QUEUES = 4
REQUEST_INTERVAL = 50


class Generator:
    def __init__(self, lookups, seed, out):
        self.random = random.Random(seed)
        self.lookups_wanted = lookups
        self.out = out
        self.buffer = []
        self.events = collections.defaultdict(list)
        self.regions = []
        for index in range(REGIONS):
            region = (index * 1031 + 5) & 0xFFFF
            pages = (8, 16, 16, 16, 32)[index % 5]
            self.regions.append({'region': region, 'block': 2 * index, 'pages': pages, 'variant': 0,
                                 'queue': index % QUEUES, 'state': engine.INITIAL, 'busy': False})
        self.by_region = {entry['region']: entry for entry in self.regions}
        self.producer = [0] * QUEUES
        self.translations = {}
        self.tags = [0] * 4
        self.issued = 0
        self.next_region = 0
        self.requests = collections.Counter()
        self.traffic = collections.Counter()
        self.completed = collections.Counter()

    def emit(self, line):
        self.buffer.append(line)
        if len(self.buffer) >= 100000:
            self.flush()

    def flush(self):
        self.out.write('\n'.join(self.buffer))
        self.out.write('\n')
        self.buffer = []

    def schedule(self, cycle, action):
        self.events[cycle].append(action)

    def post(self, cycle):
        entry = self.regions[self.next_region]
        self.next_region = (self.next_region + 1) % REGIONS
        if entry['busy']:
            return
        entry['busy'] = True
        rand = self.random
        queue = entry['queue']
        slot = self.producer[queue]
        self.producer[queue] = (slot + 1) & 0xFFFF
        state = entry['state']
        if state[engine.VALID]:
            opcode = engine.OPCODE_INVALIDATE
            variant = state[engine.VARIANT] if rand.random() > 0.05 else (state[engine.VARIANT] + 7) & 0xFF
            fields = (queue, slot, opcode, entry['region'], variant, cycle & 0xFFFF, 0, 0, queue + 1, 0, 0, 0, 0)
            page_list = []
        else:
            opcode = engine.OPCODE_REGISTER
            variant = (entry['variant'] + 1) & 0xFF
            entry['variant'] = variant
            pages = entry['pages']
            code = 0
            va = 0x10000 * (1 + rand.getrandbits(8))
            length = pages * 4096 - rand.getrandbits(11)
            fields = (queue, slot, opcode, entry['region'], variant, cycle & 0xFFFF, entry['block'], pages,
                      queue + 1, 0xF, code, va, length)
            page_list = [(rand.getrandbits(24) + 1) << 12 for _ in range(pages)]
        request = engine.Request(0, fields, '')
        request.page_list = page_list
        self.emit('P %d %02x %04x %02x %04x %02x %04x %04x %03x %03x %x %x %012x %08x'
                  % ((cycle,) + fields))
        for index, address in enumerate(page_list):
            self.emit('L %d %02x %04x %03x %016x' % (cycle, queue, slot, index, address))
        self.schedule(cycle + 2, lambda now: self.emit('D %d %02x %04x' % (now, queue, (slot + 1) & 0xFFFF)))
        fetch = cycle + 10
        self.schedule(fetch, lambda now: self.emit('F %d %02x %04x' % (now, queue, slot)))
        if opcode == engine.OPCODE_REGISTER:
            decision = fetch + 60 + rand.getrandbits(6) + (rand.getrandbits(7) if request.pages > 16 else 0)
        else:
            decision = fetch + 30 + rand.getrandbits(5)
        completion = decision + 60 + rand.getrandbits(7)
        self.schedule(decision, lambda now: self.decide(now, entry, request))
        self.schedule(completion, lambda now: self.complete(now, entry, request, fetch, decision))
        self.requests[opcode] += 1
        self.traffic[(3, 'write')] += 32
        self.traffic[(3, 'read')] += 32
        if opcode == engine.OPCODE_REGISTER:
            self.traffic[(2, 'write')] += 128
            self.traffic[(2, 'read')] += 128

    def decide(self, now, entry, request):
        self.emit('M %d %02x %04x %04x' % (now, request.queue, request.slot, request.region))
        (statuses, after), = engine.outcomes(request, entry['state'])
        request.allowed = statuses
        if after is not entry['state'] and after[engine.VALID]:
            first, entries = engine.translation_entries(after)
            for offset, value in enumerate(entries):
                self.translations[first + offset] = value
            self.traffic[(1, 'write')] += 8 * len(entries)
        entry['state'] = after
        self.traffic[(0, 'write')] += 32

    def complete(self, now, entry, request, fetch, decision):
        status, = request.allowed
        self.emit('C %d %02x %04x %02x %02x %04x %04x %02x %04x'
                  % (now, request.queue, request.slot, status, request.opcode, request.tag, request.region,
                     request.variant, decision - fetch))
        entry['busy'] = False
        self.completed[(request.opcode, status)] += 1

    def lookup(self, now, port):
        rand = self.random
        region = self.regions[rand.getrandbits(6)]
        state = region['state']
        variant = region['variant'] if rand.getrandbits(4) else (region['variant'] - 1) & 0xFF
        pd = region['queue'] + 1 if rand.getrandbits(5) else 0x3FF
        start = state[engine.START] or 0x10000
        length = state[engine.LENGTH] or 4096
        va = start + rand.getrandbits(20) % length - (8 if not rand.getrandbits(6) else 0)
        tag = self.tags[port]
        self.tags[port] = (tag + 1) & 0xFF
        # every lookup draws its own key-table entry, written the cycle before
        key = region['region'] | variant << 16 | pd << 24 | va << 34 | 1 << 82 | 1 << 114
        self.keys.append('G %d %d %02x %030x' % (now - 1, port, tag & 63, key))
        self.queries.append('Q %d %d %02x %04x %02x %03x %012x %04x %x'
                            % (now, port, tag, region['region'], variant, pd, va, 8, 1))
        status, address = engine.lookup_result(state, variant, pd, va, 8, 1)
        response = now + 4 + rand.getrandbits(4)
        self.schedule(response, lambda later: self.emit('R %d %d %02x %x %012x' % (later, port, tag, status, address)))
        self.issued += 1

    def run(self):
        cycle = 0
        events = self.events
        self.emit('X 0 engine release')
        while self.issued < self.lookups_wanted or events:
            cycle += 1
            if self.issued < self.lookups_wanted:
                if cycle & 1:
                    self.keys = []
                    self.queries = []
                    for port in range(4):
                        self.lookup(cycle, port)
                    for line in self.keys + self.queries:
                        self.emit(line)
                if cycle % REQUEST_INTERVAL == 0:
                    self.post(cycle)
            for action in events.pop(cycle, ()):
                action(cycle)
        cycle += 10
        self.emit('K %d COUNT_REGISTERED %x' % (cycle, self.completed[(engine.OPCODE_REGISTER, 0)]))
        self.emit('K %d COUNT_INVALIDATED %x' % (cycle, self.completed[(engine.OPCODE_INVALIDATE, 0)]))
        self.emit('K %d COUNT_REFUSED %x'
                  % (cycle, sum(count for (opcode, status), count in self.completed.items() if status)))
        for bank in range(4):
            self.emit('S %d %d read %x' % (cycle, bank, self.traffic[(bank, 'read')]))
            self.emit('S %d %d write %x' % (cycle, bank, self.traffic[(bank, 'write')]))
        for entry in sorted(self.regions, key=lambda item: item['region']):
            words = engine.descriptor_words(entry['region'], entry['state'])
            if any(words):
                self.emit('T %d %04x %016x %016x %016x %016x' % ((cycle, entry['region']) + words))
        for index in sorted(self.translations):
            if self.translations[index]:
                self.emit('U %d %05x %016x' % (cycle, index, self.translations[index]))
        for port in range(4):
            self.emit('A %d %d 0 0 0 0 0 0 0 0' % (cycle, port))
        self.emit('E %d end' % cycle)
        self.flush()


def main():
    parser = argparse.ArgumentParser(description='synthetic event log that the reference model accepts')
    parser.add_argument('output')
    parser.add_argument('--lookups', type=int, default=100000)
    parser.add_argument('--seed', type=int, default=1)
    arguments = parser.parse_args()
    with open(arguments.output, 'w') as out:
        Generator(arguments.lookups, arguments.seed, out).run()


if __name__ == '__main__':
    main()

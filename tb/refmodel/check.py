#!/usr/bin/env python3
import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import engine
from engine import VALID

ENGINE_HERTZ = 50e6
RATE_REGISTRATIONS = 500000
RATE_LOOKUPS = 0.5
LOOKUP_TIMEOUT = 10000
FAILURES_SHOWN = 20
STREAMS = ('descriptors', 'translations', 'page_lists', 'rings')

# excuse windows for the visibility bound around domain resets: (before assert, after release)
RESET_EXCUSE = {'sdram': (150, 300), 'engine': (150, 1100)}

# bounds of the Lookup Pipeline section: refill from gate to install without its pin wait and in
# all, wait for a descriptor read grant, overtakes of a waiting port, wait of a woken parked lookup,
# and a lookup whose region and block have no request in flight
REFILL_UNPINNED_LIMIT = 177
REFILL_LIMIT = 17905
DESC_WAIT_LIMIT = 3
OVERTAKE_LIMIT = 1
REPLAY_LIMIT = 1144
CLEAR_LOOKUP_LIMIT = 6166888
GENERATOR_DEPTH = 4
REFILL_BYTES = 32
ADDRESS_MASK = (1 << 48) - 1

FIELDS = {
    'P': [('hex', 64)] * 13,
    'L': [('hex', 8), ('hex', 16), ('hex', 10), ('hex', 64)],
    'D': [('hex', 8), ('hex', 16)],
    'F': [('hex', 8), ('hex', 16)],
    'H': [('hex', 8)],
    'M': [('hex', 8), ('hex', 16), ('hex', 16)],
    'C': [('hex', 8), ('hex', 16), ('hex', 8), ('hex', 8), ('hex', 16), ('hex', 16), ('hex', 8), ('hex', 16)],
    'T': [('hex', 16), ('hex', 64), ('hex', 64), ('hex', 64), ('hex', 64)],
    'U': [('hex', 20), ('hex', 64)],
    'S': [('dec', 2), ('word', 'read', 'write'), ('hex', 64)],
    'K': [('name',), ('hex', 32)],
    'X': [('word', 'engine', 'sdram', 'bridge'), ('word', 'assert', 'release')],
    'I': [('word', 'desc', 'xlat', 'valid'), ('hex', 72)],
    'Y': [('name',), ('word', 'start', 'end')],
    'B': [('dec', 1), ('hex', 18), ('dec', 1)],
    'N': [('dec', 1), ('hex', 18), ('dec', 1), ('dec', 32)],
    'W': [('dec', 2), ('hex', 8), ('dec', 1)],
    'G': [('dec', 2), ('hex', 6), ('hex', 118)],
    'A': [('dec', 2)] + [('hex', 64)] * 8,
    'O': [('dec', 2), ('dec', 2), ('dec', 32), ('word', 'wait', 'overtaken', 'replay')],
    'E': [('word', 'end')],
}

# request slot field widths, applied to the values that P carries
REQUEST_WIDTHS = (8, 16, 8, 16, 8, 16, 16, 10, 10, 4, 3, 48, 32)


def as_text(line):
    return (line.decode('ascii', 'replace') if isinstance(line, bytes) else line).rstrip()


class LogError(Exception):
    def __init__(self, number, text, line=''):
        super().__init__('line %d: %s%s' % (number, text, (': ' + as_text(line)) if line else ''))


class Version:
    __slots__ = ('commit', 'states', 'candidates', 'line')

    def __init__(self, commit, candidates, line):
        self.commit = commit
        self.candidates = candidates
        self.states = tuple(dict.fromkeys(state for state, _ in candidates))
        self.line = line


def parse_fields(kind, fields, number, line):
    spec = FIELDS[kind]
    if len(fields) != len(spec) + 2:
        raise LogError(number, '%s takes %d fields, found %d' % (kind, len(spec) + 1, len(fields) - 1), line)
    values = []
    for text, item in zip(fields[2:], spec):
        form = item[0]
        if form == 'hex' or form == 'dec':
            try:
                value = int(text, 16 if form == 'hex' else 10)
            except ValueError:
                raise LogError(number, 'bad number %r' % text, line) from None
            # a negative value shifts to nonzero as well
            if value >> item[1]:
                raise LogError(number, 'value %r out of range' % text, line)
            values.append(value)
        elif form == 'word':
            if text not in item[1:]:
                raise LogError(number, 'unexpected word %r' % text, line)
            values.append(text)
        else:
            if not text.replace('_', '').isalnum():
                raise LogError(number, 'bad name %r' % text, line)
            values.append(text)
    return values


class Checker:
    def __init__(self, frame='short', expect_fault=False, excuses=()):
        self.frame = frame
        self.expect_fault = expect_fault
        self.excuses = list(excuses)
        self.failures = []
        self.failure_counts = collections.Counter()

        self.requests = 0
        self.posted = collections.defaultdict(collections.deque)
        self.uncovered = collections.defaultdict(collections.deque)
        self.by_slot = {}
        self.fetched = {}
        self.region_live = collections.defaultdict(list)
        self.long_live = []
        self.abandoned_decided = {}
        self.pending_regions = set()
        self.histories = {}

        self.outstanding = {}
        self.engine_in_reset = False
        self.reset_windows = []
        self.open_resets = {}
        self.open_stalls = {}
        self.stall_windows = []

        self.refills = {}
        self.long_windows = []
        self.refill_counts = collections.Counter()
        self.refill_latency = collections.Counter()
        self.refill_unpinned_max = 0
        self.refill_excused = 0
        self.missed = {}
        self.misses = collections.Counter()
        self.lookups_missed = 0
        self.region_busy = collections.Counter()
        self.region_idle_since = {}
        self.block_busy = collections.Counter()
        self.block_idle_since = {}
        self.line_installs = {}
        self.latency_clear_max = 0
        self.latency_conflict_max = 0
        self.latency_live_max = 0
        self.latency_live_missed_max = 0
        self.latency_counts = collections.Counter()
        self.latency_excused = 0
        self.key_versions = [{} for _ in range(4)]
        self.key_lookup = [{} for _ in range(4)]
        self.key_writes = [0] * 4
        self.recent_accepts = [collections.deque(maxlen=GENERATOR_DEPTH) for _ in range(4)]
        self.arbitration = {}
        self.last_release = -1

        self.status_counts = collections.Counter()
        self.epoch_counts = collections.Counter()
        self.first_fetch = None
        self.last_completion = None
        self.visibility = collections.Counter()
        self.visibility_late = []
        self.visibility_excused = 0
        self.abandoned_requests = 0
        self.abandoned_lookups = 0
        self.late_completions = 0
        self.unrung = 0
        self.dropped_requests = 0
        self.epoch_refills = collections.Counter()
        self.faults_at_release = 0

        self.lookups = [0, 0, 0, 0]
        self.lookup_first = [None] * 4
        self.lookup_last = [None] * 4
        self.lookup_status = [0] * 8
        self.lookup_faults = 0
        self.injections = collections.Counter()
        self.resets = collections.Counter()

        self.traffic = {}
        self.tables = {}
        self.entries = {}
        self.counters = {}
        self.end = None

    # failures

    def fail(self, kind, text, lines=()):
        self.failure_counts[kind] += 1
        if len(self.failures) < FAILURES_SHOWN:
            self.failures.append((kind, text, [as_text(line) for line in lines]))

    # region state history

    def history(self, region):
        history = self.histories.get(region)
        if history is None:
            history = [Version(-1, [(engine.INITIAL, ())], None)]
            self.histories[region] = history
        return history

    def oldest_needed(self, cycle):
        oldest = cycle
        for waiting in self.outstanding.values():
            for record in waiting:
                if record[0] < oldest:
                    oldest = record[0]
        return oldest

    def advance(self, region, cycle, candidates, line):
        history = self.history(region)
        version = Version(cycle, candidates, line)
        if version.states == history[-1].states:
            history[-1].candidates = candidates
            return
        history.append(version)
        if history[1].commit < cycle:
            limit = self.oldest_needed(cycle)
            while len(history) >= 2 and history[1].commit < limit:
                del history[0]

    # main loop

    def run(self, stream):
        number = 0
        last_cycle = 0
        end_number = None
        outstanding = self.outstanding
        histories = self.histories
        lookups = self.lookups
        lookup_first = self.lookup_first
        lookup_last = self.lookup_last
        lookup_status = self.lookup_status
        lookup_result = engine.lookup_result
        initial = (engine.INITIAL,)
        handlers = {'P': self.on_post, 'L': self.on_list, 'D': self.on_doorbell, 'F': self.on_fetch, 'H': self.on_commit,
                    'M': self.on_decision, 'C': self.on_completion, 'X': self.on_reset, 'I': self.on_inject,
                    'S': self.on_traffic, 'T': self.on_table, 'U': self.on_entry, 'K': self.on_counter,
                    'Y': self.on_stall, 'B': self.on_gate, 'N': self.on_install, 'W': self.on_miss,
                    'G': self.on_key, 'A': self.on_arbitration, 'O': self.on_overrun, 'E': self.on_end}
        for number, line in enumerate(stream, 1):
            fields = line.split()
            kind = fields[0] if fields else b''

            if kind == b'Q' and len(fields) == 10:
                try:
                    cycle = int(fields[1])
                    port = int(fields[2])
                    tag = int(fields[3], 16)
                    region = int(fields[4], 16)
                    variant = int(fields[5], 16)
                    pd = int(fields[6], 16)
                    va = int(fields[7], 16)
                    length = int(fields[8], 16)
                    access = int(fields[9], 16)
                except ValueError:
                    raise LogError(number, 'bad number', line) from None
                # a negative value shifts to nonzero as well
                if (cycle < last_cycle or (port >> 2 | tag >> 8 | region >> 16 | variant >> 8 | pd >> 10 | va >> 48
                                           | length >> 16 | access >> 4)):
                    raise LogError(number, 'cycle or field out of range', line)
                last_cycle = cycle
                record = (cycle, region, variant, pd, va, length, access, line)
                self.check_key(port, record)
                key = port << 8 | tag
                waiting = outstanding.get(key)
                if waiting is None:
                    outstanding[key] = [record]
                else:
                    waiting.append(record)
                lookups[port] += 1
                if lookup_first[port] is None:
                    lookup_first[port] = cycle
                lookup_last[port] = cycle
                if self.engine_in_reset:
                    self.fail('lookup during reset', 'port %d accepted a lookup while the engine is in reset' % port,
                              [line])

            elif kind == b'R' and len(fields) == 6:
                try:
                    cycle = int(fields[1])
                    port = int(fields[2])
                    tag = int(fields[3], 16)
                    status = int(fields[4], 16)
                    address = int(fields[5], 16)
                except ValueError:
                    raise LogError(number, 'bad number', line) from None
                if cycle < last_cycle or (port >> 2 | tag >> 8 | status >> 3 | address >> 48):
                    raise LogError(number, 'cycle or field out of range', line)
                last_cycle = cycle
                key = port << 8 | tag
                waiting = outstanding.get(key)
                if not waiting:
                    self.fail('response without lookup', 'port %d tag %02x has no lookup outstanding' % (port, tag),
                              [line])
                    continue
                record = waiting.pop(0)
                if not waiting:
                    del outstanding[key]
                lookup_status[status] += 1
                self.check_latency(key, record, cycle)

                # the usual case: one state over the whole lookup
                issue = record[0]
                history = histories.get(record[1])
                if history is None:
                    states = initial
                elif history[-1].commit < issue:
                    states = history[-1].states
                else:
                    states = self.window_states(history, issue, cycle)
                if len(states) == 1:
                    expected, expected_address = lookup_result(states[0], record[2], record[3], record[4],
                                                               record[5], record[6])
                    if expected == status and (status or expected_address == address):
                        continue
                self.check_response(record, cycle, status, address, line, states)

            else:
                line = line.decode('ascii')
                fields = line.split()
                kind = fields[0] if fields else ''
                if not fields:
                    raise LogError(number, 'empty line', line)
                if kind == 'Q' or kind == 'R':
                    raise LogError(number, '%s takes %d fields, found %d' % (kind, 9 if kind == 'Q' else 5,
                                                                             len(fields) - 1), line)
                handler = handlers.get(kind)
                if handler is None:
                    raise LogError(number, 'unknown kind %r' % kind, line)
                cycle_text = fields[1] if len(fields) > 1 else ''
                if not cycle_text.isdigit():
                    raise LogError(number, 'bad cycle %r' % cycle_text, line)
                cycle = int(cycle_text)
                if cycle < last_cycle:
                    raise LogError(number, 'cycle %d before %d' % (cycle, last_cycle), line)
                last_cycle = cycle
                if end_number is not None:
                    raise LogError(number, 'line after the end marker', line)
                if kind == 'E':
                    end_number = number
                handler(cycle, parse_fields(kind, fields, number, line), line, number)

        if number == 0:
            raise LogError(0, 'empty log')
        if end_number is None:
            raise LogError(number, 'no end marker (E <cycle> end); the log is truncated')
        if end_number != number:
            raise LogError(end_number + 1, 'line after the end marker')
        missing = [(bank, direction) for bank in range(4) for direction in ('read', 'write')
                   if (bank, direction) not in self.traffic]
        if missing:
            raise LogError(number, 'no S line for bank %d %s' % missing[0])
        self.finish()

    # lookups

    @staticmethod
    def window_states(history, issue, cycle):
        # every state in force in some cycle t, issue <= t <= response; a commit in c holds from c + 1
        states = []
        for index, version in enumerate(history):
            if version.commit + 1 > cycle:
                break
            following = history[index + 1].commit if index + 1 < len(history) else cycle
            if following >= issue:
                states.extend(version.states)
        return states

    def check_response(self, record, cycle, status, address, line, states):
        issue, region, variant, pd, va, length, access = record[:7]
        lookup_result = engine.lookup_result
        for state in states:
            expected, expected_address = lookup_result(state, variant, pd, va, length, access)
            if expected == status:
                if status != 0 or expected_address == address:
                    return
            elif status == 5 and expected == 0 and self.expect_fault:
                self.lookup_faults += 1
                return
        self.lookup_failure(record, cycle, status, address, line, states)

    def lookup_failure(self, record, cycle, status, address, line, states):
        issue, region, variant, pd, va, length, access = record[:7]
        if status == 5 and not self.expect_fault:
            kind = 'translation fault'
        elif status > 5:
            kind = 'bad lookup status'
        else:
            kind = 'lookup result'
        allowed = []
        for state in states:
            expected, expected_address = engine.lookup_result(state, variant, pd, va, length, access)
            allowed.append('status %d%s' % (expected, ' address %012x' % expected_address if expected == 0 else ''))
        lines = [record[7]]
        for version in self.history(region):
            if version.line and issue - 1 <= version.commit <= cycle:
                lines.append(version.line)
        lines.append(line)
        self.fail(kind, 'region %04x, lookup in cycles %d..%d answered status %d%s; allowed: %s'
                  % (region, issue, cycle, status, ' address %012x' % address if status == 0 else '',
                     ' or '.join(dict.fromkeys(allowed)) or 'nothing'), lines)

    # requests

    def on_post(self, cycle, values, line, number):
        values = [value & ((1 << width) - 1) for value, width in zip(values, REQUEST_WIDTHS)]
        self.requests += 1
        request = engine.Request(self.requests, values, line)
        request.posted = cycle
        self.posted[request.queue].append(request)
        self.uncovered[request.queue].append(request)
        self.by_slot[(request.queue, request.slot)] = request

    def on_list(self, cycle, values, line, number):
        queue, slot, index, entry = values
        request = self.by_slot.get((queue, slot))
        if request is None or request.fetch is not None:
            raise LogError(number, 'page-list entry of no posted request', line)
        if index != len(request.page_list):
            raise LogError(number, 'page-list entry %d out of order' % index, line)
        request.page_list.append(entry)

    def on_doorbell(self, cycle, values, line, number):
        queue, producer = values
        waiting = self.uncovered[queue]
        while waiting and 0 < (producer - waiting[0].slot) & 0xFFFF <= 0x8000:
            request = waiting.popleft()
            request.doorbell = cycle
            request.lines.append(line)

    def on_commit(self, cycle, values, line, number):
        # a QUEUE_CONFIG write has ended the old ring: its requests not yet fetched never will be
        queue = values[0]
        for request in self.posted[queue]:
            self.dropped_requests += 1
            if self.by_slot.get((queue, request.slot)) is request:
                del self.by_slot[(queue, request.slot)]
        self.posted[queue].clear()
        self.uncovered[queue].clear()

    def on_fetch(self, cycle, values, line, number):
        queue, slot = values
        if self.engine_in_reset:
            self.fail('fetch during reset', 'queue %02x slot %04x fetched while the engine is in reset'
                      % (queue, slot), [line])
        waiting = self.posted[queue]
        request = None
        for index, candidate in enumerate(waiting):
            if candidate.slot == slot:
                request = candidate
                del waiting[index]
                if index:
                    self.fail('ring order', 'queue %02x slot %04x fetched before slot %04x'
                              % (queue, slot, waiting[0].slot), [waiting[0].lines[0], line])
                break
        if request is None:
            self.fail('fetch without request', 'queue %02x slot %04x holds no posted request' % (queue, slot), [line])
            return
        request.fetch = cycle
        request.lines.append(line)
        if request.doorbell is None:
            self.fail('fetch before doorbell', 'queue %02x slot %04x fetched before its doorbell'
                      % (queue, slot), request.lines)
            if request in self.uncovered[queue]:
                self.uncovered[queue].remove(request)
        if request.opcode == engine.OPCODE_REGISTER and 1 <= request.pages <= 512 \
                and len(request.page_list) != request.pages:
            raise LogError(number, 'request has %d of %d page-list entries'
                           % (len(request.page_list), request.pages), line)
        if self.first_fetch is None:
            self.first_fetch = cycle
        request.static_refusal = engine.static_refusal(request)
        if request.opcode == engine.OPCODE_REGISTER and not request.static_refusal:
            first, last = request.blocks()
            for older in self.long_live:
                older_first, older_last = older.blocks()
                if older_first <= last and first <= older_last:
                    request.waits_on_long = True
            if request.is_long():
                self.long_live.append(request)
        self.fetched[(queue, slot)] = request
        self.region_live[request.region].append(request)
        self.request_busy(request, 1, cycle)

    def on_decision(self, cycle, values, line, number):
        queue, slot, region = values
        if self.engine_in_reset:
            self.fail('decision during reset', 'queue %02x slot %04x decided while the engine is in reset'
                      % (queue, slot), [line])
        request = self.fetched.get((queue, slot))
        if request is None or request.decision is not None:
            self.fail('decision without request', 'queue %02x slot %04x: no fetched request awaits a decision'
                      % (queue, slot), [line])
            return
        request.lines.append(line)
        if region != request.region:
            self.fail('decision region', 'queue %02x slot %04x decided on region %04x, request has %04x'
                      % (queue, slot, region, request.region), request.lines)
        self.decide(request, cycle, line)

    def decide(self, request, cycle, line):
        request.decision = cycle
        live = self.region_live[request.region]
        if live and live[0] is not request and not request.static_refusal:
            self.fail('region order', 'region %04x: request decided before an older request fetched at %d'
                      % (request.region, live[0].fetch), live[0].lines + request.lines)
        if request in live:
            live.remove(request)
        if request in self.long_live:
            self.long_live.remove(request)
            self.long_windows.append((request.fetch, cycle))
            if len(self.long_windows) > 64:
                del self.long_windows[0]

        history = self.history(request.region)
        candidates = []
        allowed = set()
        for state, pending in history[-1].candidates:
            for statuses, after in engine.outcomes(request, state):
                candidates.append((after, pending + ((request.number, statuses, state),)))
                allowed |= statuses
        if len(candidates) > 1:
            candidates = list(dict.fromkeys(candidates))
        request.allowed = frozenset(allowed)
        if engine.DONE in allowed:
            self.note_install(('descriptor', request.region & 0x3FF), request.region, cycle)
            if request.opcode == engine.OPCODE_REGISTER:
                for index in range(16 * request.block, 16 * request.block + request.pages, 4):
                    self.note_install(('translation', (index >> 2) & 0x7FF), index >> 2, cycle)
        self.pending_regions.add(request.region)
        self.advance(request.region, cycle, candidates, line)

    def on_completion(self, cycle, values, line, number):
        queue, slot, status, opcode, tag, region, variant, latency = values
        request = self.fetched.pop((queue, slot), None)
        if request is None:
            request = self.abandoned_decided.pop((queue, slot), None)
            if request is None:
                self.fail('completion without request', 'queue %02x slot %04x has no request in flight'
                          % (queue, slot), [line])
                return
            request.lines.append(line)
            self.late_completions += 1
            self.status_counts[(request.kind(), status)] += 1
            self.check_completion_fields(request, values)
            if status not in request.allowed:
                self.fail('completion status', 'status %02x, allowed %s' % (status, self.statuses(request.allowed)),
                          request.lines)
            return
        request.lines.append(line)
        if request.decision is None:
            self.fail('completion before decision', 'queue %02x slot %04x completed without a decision'
                      % (queue, slot), request.lines)
            self.decide(request, cycle, None)
        request.completion = cycle
        self.last_completion = cycle
        self.request_busy(request, -1, cycle)
        self.check_completion_fields(request, values)
        if self.by_slot.get((queue, slot)) is request:
            del self.by_slot[(queue, slot)]

        # status against the state the request met
        history = self.history(request.region)
        current = history[-1]
        kept = []
        order_broken = False
        for state, pending in current.candidates:
            position = next((k for k, entry in enumerate(pending) if entry[0] == request.number), None)
            if position is None:
                kept.append((state, pending))
                continue
            if status in pending[position][1]:
                if status == engine.DONE and any(entry[1] == {engine.DONE} for entry in pending[:position]):
                    order_broken = True
                kept.append((state, pending[:position] + pending[position + 1:]))
        if not kept:
            self.fail('completion status', 'queue %02x slot %04x region %04x: status %02x, allowed %s'
                      % (queue, slot, request.region, status, self.statuses(request.allowed)), request.lines)
            kept = [(state, tuple(entry for entry in pending if entry[0] != request.number))
                    for state, pending in current.candidates]
        if order_broken:
            self.fail('completion order', 'region %04x: completion before that of an older committed request'
                      % request.region, request.lines)
        current.candidates = kept
        states = tuple(dict.fromkeys(state for state, _ in kept))
        if states != current.states:
            current.states = states
        if not any(pending for _, pending in kept):
            self.pending_regions.discard(request.region)

        self.status_counts[(request.kind(), status)] += 1
        if cycle > self.last_release:
            self.epoch_counts[(request.kind(), status)] += 1

        # visibility
        if status == engine.DONE and request.opcode == engine.OPCODE_REGISTER and request.pages <= 16:
            value = request.decision - request.fetch
            self.visibility[value] += 1
            if value > engine.VISIBILITY_LIMIT:
                self.visibility_late.append((value, request))

    def check_completion_fields(self, request, values):
        queue, slot, status, opcode, tag, region, variant, latency = values
        wrong = []
        if opcode != request.opcode:
            wrong.append('opcode %02x' % opcode)
        if tag != request.tag:
            wrong.append('tag %04x' % tag)
        if region != request.region:
            wrong.append('region %04x' % region)
        if variant != request.variant:
            wrong.append('variant %02x' % variant)
        if request.decision is not None and request.fetch is not None:
            expected = min(request.decision - request.fetch, engine.LATENCY_SATURATE)
            if latency != expected:
                wrong.append('latency %d, probes give %d' % (latency, expected))
        if wrong:
            self.fail('completion fields', 'queue %02x slot %04x: %s' % (queue, slot, ', '.join(wrong)),
                      request.lines)

    @staticmethod
    def statuses(allowed):
        return '/'.join('%02x' % status for status in sorted(allowed)) or 'none'

    # resets and other events

    def on_reset(self, cycle, values, line, number):
        domain, edge = values
        if edge == 'assert':
            self.resets[domain] += 1
            self.open_resets.setdefault(domain, cycle)
            if domain == 'engine' and not self.engine_in_reset:
                self.engine_in_reset = True
                self.abandon(cycle, line)
            return
        start = self.open_resets.pop(domain, None)
        if start is not None:
            self.reset_windows.append((domain, start, cycle))
        if domain == 'engine':
            self.engine_in_reset = False
            self.last_release = cycle
            self.epoch_counts.clear()
            self.epoch_refills.clear()
            self.faults_at_release = self.lookup_status[5]

    def abandon(self, cycle, line):
        # requests in flight end without completion; their regions may hold the old or the new state
        for queue in list(self.posted):
            for request in self.posted[queue]:
                if request.doorbell is not None:
                    self.abandoned_requests += 1
            self.posted[queue].clear()
        self.uncovered.clear()
        self.by_slot.clear()
        for key, request in self.fetched.items():
            self.abandoned_requests += 1
            if request.decision is not None:
                self.abandoned_decided[key] = request
        for request in self.fetched.values():
            self.request_busy(request, -1, cycle)
        self.fetched.clear()
        self.region_live.clear()
        self.refills.clear()
        self.missed.clear()
        for recent in self.recent_accepts:
            recent.clear()
        self.long_live.clear()
        for region in self.pending_regions:
            candidates = {}
            for state, pending in self.history(region)[-1].candidates:
                candidates[(state, ())] = None
                for entry in pending:
                    candidates[(entry[2], ())] = None
            self.advance(region, cycle, list(candidates), line)
        self.pending_regions.clear()
        for waiting in self.outstanding.values():
            self.abandoned_lookups += len(waiting)
        self.outstanding.clear()

    def on_inject(self, cycle, values, line, number):
        self.injections[values[0]] += 1

    def on_traffic(self, cycle, values, line, number):
        bank, direction, count = values
        if bank > 3 or (bank, direction) in self.traffic:
            raise LogError(number, 'bad or repeated S line', line)
        self.traffic[(bank, direction)] = count

    def on_table(self, cycle, values, line, number):
        if values[0] in self.tables:
            raise LogError(number, 'repeated T line', line)
        self.tables[values[0]] = (tuple(values[1:]), line)

    def on_entry(self, cycle, values, line, number):
        if values[0] in self.entries:
            raise LogError(number, 'repeated U line', line)
        self.entries[values[0]] = (values[1], line)

    def on_stall(self, cycle, values, line, number):
        point, edge = values
        if edge == 'start':
            self.open_stalls.setdefault(point, cycle)
        else:
            start = self.open_stalls.pop(point, None)
            if start is None:
                raise LogError(number, 'stall end without a start', line)
            self.stall_windows.append((point, start, cycle))

    # refills: every refill that passes the gate installs or discards its line within REFILL_LIMIT
    # cycles, and a merge joins a refill of its own line

    def on_gate(self, cycle, values, line, number):
        kind, key, merge = values
        if kind > 1 or merge > 1:
            raise LogError(number, 'bad refill kind or merge flag', line)
        refill = self.refills.get((kind, key))
        if merge:
            self.refill_counts['merge'] += 1
            if refill is None:
                self.fail('refill merge', '%s refill of line %05x merged with no refill of that line in flight'
                          % (('descriptor', 'translation')[kind], key), [line])
        elif refill is not None:
            self.fail('refill merge', 'second %s refill of line %05x while one is in flight'
                      % (('descriptor', 'translation')[kind], key), [refill[1], line])
        else:
            self.refill_counts[('descriptor', 'translation')[kind]] += 1
            self.epoch_refills[kind] += 1
            self.refills[(kind, key)] = (cycle, line)

    def on_install(self, cycle, values, line, number):
        kind, key, dropped, pin_wait = values
        if kind > 1 or dropped > 1:
            raise LogError(number, 'bad refill kind or drop flag', line)
        refill = self.refills.pop((kind, key), None)
        if refill is None:
            self.fail('refill install', 'line %05x installed with no refill in flight' % key, [line])
            return
        if dropped:
            self.refill_counts['discarded'] += 1
        elif kind:
            self.note_install(('translation', key & 0x7FF), key, cycle)
        else:
            self.note_install(('descriptor', key & 0x3FF), key, cycle)
        self.check_refill(refill[0], cycle, pin_wait, [refill[1], line])

    def long_list_active(self, first, last):
        # the bound assumes page lists of up to 16 entries; a longer list adds page-list reads
        for request in self.long_live:
            if request.fetch <= last:
                return True
        for fetch, decision in self.long_windows:
            if fetch <= last and first <= decision:
                return True
        return False

    def check_refill(self, start, finish, pin_wait, lines):
        latency = finish - start
        self.refill_latency[latency] += 1
        self.refill_unpinned_max = max(self.refill_unpinned_max, latency - pin_wait)
        if latency > REFILL_LIMIT or latency - pin_wait > REFILL_UNPINNED_LIMIT:
            if self.disturbed(start, finish) or self.long_list_active(start, finish):
                self.refill_excused += 1
            else:
                self.fail('refill latency', 'refill took %d cycles from the gate, %d of them waiting for a pin on its '
                          'position, limits %d without that wait and %d in all'
                          % (latency, pin_wait, REFILL_UNPINNED_LIMIT, REFILL_LIMIT), lines)

    def disturbed(self, first, last):
        # a stall or a domain reset overlapping the span, as far as the log has shown it
        for _, start, finish in self.stall_windows:
            if start <= last and first <= finish:
                return True
        for start in self.open_stalls.values():
            if start <= last:
                return True
        for domain, start, release in self.reset_windows:
            if domain != 'bridge' and start <= last and first <= release + 50:
                return True
        for domain, start in self.open_resets.items():
            if domain != 'bridge' and start <= last:
                return True
        return False

    def on_miss(self, cycle, values, line, number):
        port, tag, kind = values
        key = port << 8 | tag
        if not self.outstanding.get(key):
            self.fail('miss without lookup', 'port %d tag %02x missed with no lookup outstanding' % (port, tag), [line])
            return
        self.misses[kind] += 1
        self.missed[key] = self.missed.get(key, 0) + 1

    # lookup latency: a lookup whose region and translation block have no request in flight from
    # its acceptance to its response is answered within CLEAR_LOOKUP_LIMIT cycles; others are
    # reported, because no bound holds while a region stays live

    def request_busy(self, request, step, cycle):
        region = request.region
        self.region_busy[region] += step
        if self.region_busy[region] <= 0:
            del self.region_busy[region]
            self.region_idle_since[region] = cycle
        if request.opcode == engine.OPCODE_REGISTER and 1 <= request.pages <= 512:
            first, last = request.blocks()
            for block in range(first, min(last, 65535) + 1):
                self.block_busy[block] += step
                if self.block_busy[block] <= 0:
                    del self.block_busy[block]
                    self.block_idle_since[block] = cycle

    def note_install(self, line, owner, cycle):
        installs = self.line_installs.setdefault(line, collections.deque(maxlen=8))
        installs.append((cycle, owner))

    def replaced(self, line, owner, issue):
        # another region's line installed over this one while the lookup waited
        for cycle, other in self.line_installs.get(line, ()):
            if cycle >= issue and other != owner:
                return True
        return False

    def touched(self, region, block, issue):
        if region in self.region_busy or self.region_idle_since.get(region, -1) >= issue:
            return True
        if block is not None and (block in self.block_busy or self.block_idle_since.get(block, -1) >= issue):
            return True
        return False

    def check_latency(self, key, record, cycle):
        issue, region = record[0], record[1]
        missed = self.missed.pop(key, 0)
        if missed:
            self.lookups_missed += 1
        latency = cycle - issue
        block = None
        translation = None
        history = self.histories.get(region)
        if history is not None:
            state = history[-1].states[0]
            if state[VALID] and state[engine.VARIANT] == record[2]:
                shift = 12 + state[engine.CODE]
                index = 16 * state[engine.BLOCK] + (record[4] >> shift) - (state[engine.START] >> shift)
                block = index >> 4
                translation = index >> 2
        if self.touched(region, block, issue):
            self.latency_counts['live'] += 1
            if missed:
                self.latency_live_missed_max = max(self.latency_live_missed_max, latency)
            else:
                self.latency_live_max = max(self.latency_live_max, latency)
            return
        if (self.replaced(('descriptor', region & 0x3FF), region, issue)
                or translation is not None and self.replaced(('translation', translation & 0x7FF), translation, issue)):
            self.latency_counts['conflict'] += 1
            self.latency_conflict_max = max(self.latency_conflict_max, latency)
            return
        self.latency_counts['clear'] += 1
        if latency > CLEAR_LOOKUP_LIMIT:
            if self.disturbed(issue, cycle):
                self.latency_excused += 1
                return
            self.fail('lookup latency', 'region %04x: lookup answered %d cycles after its acceptance, limit %d, with '
                      'no request on its region or block in flight' % (region, latency, CLEAR_LOOKUP_LIMIT),
                      [record[7]])
        self.latency_clear_max = max(self.latency_clear_max, latency)

    # generator key tables: every lookup is built from one entry that its port's table held when it
    # was drawn, which is no earlier than the acceptance of the lookup GENERATOR_DEPTH before it

    def on_key(self, cycle, values, line, number):
        port, index, entry = values
        if port > 3 or index > 63:
            raise LogError(number, 'bad key table port or index', line)
        self.key_writes[port] += 1
        fields = (entry & 0xFFFF, (entry >> 16) & 0xFF, (entry >> 24) & 0x3FF, (entry >> 114) & 0xF)
        version = [cycle, None, (entry >> 34) & ADDRESS_MASK, (entry >> 82) & 0xFFFFFFFF]
        old = self.key_versions[port].get(index)
        if old is not None:
            old[1] = cycle
        self.key_versions[port][index] = version
        self.key_lookup[port].setdefault(fields, []).append(version)

    def check_key(self, port, record):
        cycle, region, variant, pd, va, length, access = record[:7]
        recent = self.recent_accepts[port]
        drawn = recent[0] if len(recent) == GENERATOR_DEPTH else -1
        recent.append(cycle)
        versions = self.key_lookup[port].get((region, variant, pd, access))
        if versions:
            kept = [version for version in versions if version[1] is None or version[1] + 1 >= drawn]
            if len(kept) != len(versions):
                versions[:] = kept
            for written, replaced, start, entry_length in versions:
                if written < cycle and (va - start) & ADDRESS_MASK < max(entry_length, 1):
                    return
        self.fail('key table', 'port %d: lookup on region %04x variant %02x pd %03x access %x va %012x matches no '
                  'key-table entry held from cycle %d on' % (port, region, variant, pd, access, va, drawn),
                  [record[7]])

    # descriptor read arbitration and replays, measured by the testbench

    def on_arbitration(self, cycle, values, line, number):
        port = values[0]
        if port > 3 or port in self.arbitration:
            raise LogError(number, 'bad or repeated A line', line)
        requests, grants, waits, wait_max, overtake_max, contended, won, replay_max = values[1:]
        self.arbitration[port] = values[1:]
        if wait_max > DESC_WAIT_LIMIT:
            self.fail('port fairness', 'port %d waited %d cycles for a descriptor read grant, limit %d'
                      % (port, wait_max, DESC_WAIT_LIMIT), [line])
        if overtake_max > OVERTAKE_LIMIT:
            self.fail('port fairness', 'port %d was overtaken %d times by one port while it waited, limit %d'
                      % (port, overtake_max, OVERTAKE_LIMIT), [line])
        if replay_max > REPLAY_LIMIT:
            self.fail('replay wait', 'a woken lookup on port %d waited %d cycles for its replay, limit %d'
                      % (port, replay_max, REPLAY_LIMIT), [line])

    def on_overrun(self, cycle, values, line, number):
        port, other, amount, kind = values
        if kind == 'overtaken':
            self.fail('port fairness', 'port %d overtaken twice by port %d while it waited on line %d'
                      % (port, other, amount), [line])
        elif kind == 'wait':
            self.fail('port fairness', 'port %d waited more than %d cycles on line %d' % (port, DESC_WAIT_LIMIT, amount),
                      [line])
        else:
            self.fail('replay wait', 'a woken lookup on port %d waited %d cycles for its replay' % (port, amount),
                      [line])

    def on_counter(self, cycle, values, line, number):
        self.counters[values[0]] = values[1]

    def on_end(self, cycle, values, line, number):
        self.end = cycle

    # end of log

    def finish(self):
        for waiting in self.posted.values():
            for request in waiting:
                if request.doorbell is None:
                    self.unrung += 1
                else:
                    self.fail('missing completion', 'queue %02x slot %04x posted, never fetched'
                              % (request.queue, request.slot), request.lines)
        for request in self.fetched.values():
            self.fail('missing completion', 'queue %02x slot %04x fetched, never completed'
                      % (request.queue, request.slot), request.lines)
        for waiting in self.outstanding.values():
            for record in waiting:
                if record[0] < self.end - LOOKUP_TIMEOUT:
                    self.fail('lookup without response', 'no response in %d cycles' % (self.end - record[0]),
                              [record[7]])
        for kind, key in list(self.refills):
            start, line = self.refills[(kind, key)]
            if start < self.end - REFILL_LIMIT and not (self.disturbed(start, self.end)
                                                          or self.long_list_active(start, self.end)):
                self.fail('refill latency', 'line %05x never installed or discarded in %d cycles'
                          % (key, self.end - start), [line])
        if sum(self.lookups) and len(self.arbitration) != 4:
            self.fail('port fairness', 'no arbitration summary for every port, so fairness and replay waits are unchecked')
        self.check_visibility()
        self.check_tables()
        self.check_counters()
        if self.frame == 'full':
            self.check_rates()

    def check_visibility(self):
        for value, request in self.visibility_late:
            if self.excused(request):
                self.visibility_excused += 1
                continue
            self.fail('visibility', 'registration of %d pages visible %d cycles after its fetch, limit %d'
                      % (request.pages, value, engine.VISIBILITY_LIMIT), request.lines)

    def excused(self, request):
        if request.waits_on_long:
            return True
        for domain, start, release in self.reset_windows:
            before, after = RESET_EXCUSE.get(domain, (None, None))
            if before is not None and start - before <= request.fetch <= release + after:
                return True
        for first, last in self.excuses:
            if first <= request.fetch <= last:
                return True
        return False

    def check_tables(self):
        regions = set(self.histories) | set(self.tables)
        valid_ranges = {}
        for region in sorted(regions):
            states = self.history(region)[-1].states
            found, line = self.tables.get(region, ((0, 0, 0, 0), None))
            matches = [state for state in states if engine.descriptor_words(region, state) == found]
            if not matches:
                expected = ' or '.join(' '.join('%016x' % word for word in engine.descriptor_words(region, state))
                                       for state in states)
                self.fail('final descriptor', 'region %04x holds %s, expected %s'
                          % (region, ' '.join('%016x' % word for word in found), expected), [line] if line else [])
                continue
            valid = [state for state in matches if state[VALID]]
            if valid:
                valid_ranges[region] = valid
        for index, (entry, line) in self.entries.items():
            if entry & 0xFFFF000000000F00:
                self.fail('final translation', 'entry %05x %016x has reserved bits set' % (index, entry), [line])
        for region, states in sorted(valid_ranges.items()):
            problems = None
            for state in states:
                first, entries = engine.translation_entries(state)
                problems = []
                for offset, expected in enumerate(entries):
                    found, line = self.entries.get(first + offset, (0, None))
                    if found != expected:
                        problems.append((first + offset, found, expected, line))
                if not problems:
                    break
            if problems:
                index, found, expected, line = problems[0]
                self.fail('final translation', 'region %04x: %d entries wrong, first %05x holds %016x, expected %016x'
                          % (region, len(problems), index, found, expected), [line] if line else [])

    def check_counters(self):
        names = {'COUNT_REGISTERED': lambda kind, status: kind == 'register' and status == 0,
                 'COUNT_INVALIDATED': lambda kind, status: kind == 'invalidate' and status == 0,
                 'COUNT_REFUSED': lambda kind, status: status != 0}
        for name, chosen in names.items():
            if name in self.counters:
                expected = sum(count for (kind, status), count in self.epoch_counts.items() if chosen(kind, status))
                if self.counters[name] != expected & 0xFFFFFFFF:
                    self.fail('counter', '%s reads %d, completions give %d' % (name, self.counters[name], expected))
        # refills that passed the gate unmerged, and status 5 responses, since the last engine reset
        others = {'COUNT_DESC_REFILL': (self.epoch_refills[0], 'descriptor refills'),
                  'COUNT_XLAT_REFILL': (self.epoch_refills[1], 'translation refills'),
                  'COUNT_TRANSLATION_FAULT': (self.lookup_status[5] - self.faults_at_release, 'status 5 responses')}
        for name, (expected, what) in others.items():
            if name in self.counters and self.counters[name] != expected & 0xFFFFFFFF:
                self.fail('counter', '%s reads %d, the log gives %d %s' % (name, self.counters[name], expected, what))

    def registration_rate(self):
        span = self.request_span()
        return self.status_counts[('register', 0)] * ENGINE_HERTZ / span if span > 0 else 0.0

    def request_span(self):
        if self.first_fetch is None or self.last_completion is None:
            return 0
        return self.last_completion - self.first_fetch

    def lookup_rate(self, port):
        first, last = self.lookup_first[port], self.lookup_last[port]
        return self.lookups[port] / (last - first + 1) if first is not None else 0.0

    def check_rates(self):
        rate = self.registration_rate()
        if rate < RATE_REGISTRATIONS:
            self.fail('rate', '%.0f registrations a second, target %d' % (rate, RATE_REGISTRATIONS))
        for port in range(4):
            if self.lookup_rate(port) < RATE_LOOKUPS:
                first, last = self.lookup_first[port], self.lookup_last[port]
                self.fail('rate', 'port %d accepted %d lookups in %d cycles (%.6f a cycle), target %.1f'
                          % (port, self.lookups[port], last - first + 1 if first is not None else 0,
                             self.lookup_rate(port), RATE_LOOKUPS))

    # figures

    def figures(self):
        figures = collections.OrderedDict()
        figures['result'] = 'pass' if not self.failure_counts else 'fail'
        figures['failures'] = sum(self.failure_counts.values())
        for kind, count in sorted(self.failure_counts.items()):
            figures['failures_' + kind.replace(' ', '_')] = count
        figures['frame'] = self.frame
        figures['cycles'] = self.end
        kinds = collections.Counter()
        for (kind, status), count in self.status_counts.items():
            kinds[kind] += count
        for kind in ('register', 'invalidate', 'other'):
            figures['requests_%s' % kind] = kinds[kind]
            for status in range(5):
                if self.status_counts[(kind, status)]:
                    figures['requests_%s_status_%02x' % (kind, status)] = self.status_counts[(kind, status)]
        figures['requests_refused'] = sum(count for (kind, status), count in self.status_counts.items() if status)
        figures['requests_abandoned'] = self.abandoned_requests
        figures['requests_late_completions'] = self.late_completions
        figures['requests_unrung'] = self.unrung
        figures['requests_dropped'] = self.dropped_requests
        span = self.request_span()
        figures['request_span_cycles'] = span
        figures['registrations_per_second'] = round(self.registration_rate())
        for port in range(4):
            figures['lookups_port%d' % port] = self.lookups[port]
            figures['lookups_per_cycle_port%d' % port] = '%.6f' % self.lookup_rate(port)
        for status in range(8):
            if self.lookup_status[status]:
                figures['lookups_status_%d' % status] = self.lookup_status[status]
        figures['lookups_abandoned'] = self.abandoned_lookups
        figures['translation_faults'] = self.lookup_status[5]
        figures['translation_faults_accepted'] = self.lookup_faults
        total_lookups = sum(self.lookups)
        figures['lookups_missed'] = self.lookups_missed
        figures['lookups_missed_percent'] = '%.3f' % (100.0 * self.lookups_missed / total_lookups if total_lookups else 0)
        figures['misses_descriptor'] = self.misses[0]
        figures['misses_translation'] = self.misses[1]
        figures['lookup_latency_clear_count'] = self.latency_counts['clear']
        figures['lookup_latency_clear_max'] = self.latency_clear_max
        figures['lookup_latency_live_count'] = self.latency_counts['live']
        figures['lookup_latency_live_max'] = self.latency_live_max
        figures['lookup_latency_live_missed_max'] = self.latency_live_missed_max
        figures['lookup_latency_conflict_count'] = self.latency_counts['conflict']
        figures['lookup_latency_conflict_max'] = self.latency_conflict_max
        figures['lookup_latency_excused'] = self.latency_excused
        figures['refills_descriptor'] = self.refill_counts['descriptor']
        figures['refills_translation'] = self.refill_counts['translation']
        figures['refills_merged'] = self.refill_counts['merge']
        figures['refills_discarded'] = self.refill_counts['discarded']
        figures['refill_latency_max'] = max(self.refill_latency) if self.refill_latency else 0
        figures['refill_unpinned_max'] = self.refill_unpinned_max
        figures['refill_latency_excused'] = self.refill_excused
        for port in range(4):
            values = self.arbitration.get(port)
            if values:
                requests, grants, waits, wait_max, overtake_max, contended, won, replay_max = values
                figures['arbitration_port%d_wait_max' % port] = wait_max
                figures['arbitration_port%d_overtake_max' % port] = overtake_max
                figures['arbitration_port%d_contended' % port] = contended
                figures['arbitration_port%d_share' % port] = '%.3f' % (won / contended if contended else 1.0)
                figures['replay_port%d_wait_max' % port] = replay_max
        total = sum(self.visibility.values())
        figures['visibility_count'] = total
        figures['visibility_max'] = max(self.visibility) if total else 0
        for fraction, name in ((0.5, 'p50'), (0.99, 'p99'), (0.999, 'p999')):
            figures['visibility_%s' % name] = self.percentile(fraction)
        figures['visibility_over_limit'] = len(self.visibility_late)
        figures['visibility_excused'] = self.visibility_excused
        seconds = span / ENGINE_HERTZ if span > 0 else 0.0
        for bank, stream in enumerate(STREAMS):
            for direction in ('read', 'write'):
                count = self.traffic.get((bank, direction), 0)
                figures['sdram_%s_%s_bytes' % (stream, direction)] = count
                figures['sdram_%s_%s_mbps' % (stream, direction)] = '%.1f' % (count / seconds / 1e6 if seconds
                                                                              else 0.0)
        # the streams of the SDRAM budget; bank 0 reads are state reads and descriptor refills
        refill_bytes = REFILL_BYTES * (self.refill_counts['descriptor'] + self.refill_counts['translation'])
        streams = collections.OrderedDict()
        streams['fetch'] = self.traffic.get((3, 'read'), 0)
        streams['landing'] = self.traffic.get((2, 'write'), 0) + self.traffic.get((3, 'write'), 0)
        streams['page_list_read'] = self.traffic.get((2, 'read'), 0)
        streams['translation_write'] = self.traffic.get((1, 'write'), 0)
        streams['descriptor_write'] = self.traffic.get((0, 'write'), 0)
        streams['state_read'] = self.traffic.get((0, 'read'), 0) - REFILL_BYTES * self.refill_counts['descriptor']
        streams['refill'] = refill_bytes
        streams['total'] = sum(self.traffic.values())
        for name, count in streams.items():
            figures['stream_%s_mbps' % name] = '%.1f' % (count / seconds / 1e6 if seconds else 0.0)
        for name, value in sorted(self.counters.items()):
            figures['counter_%s' % name] = value
        for target, count in sorted(self.injections.items()):
            figures['injections_%s' % target] = count
        for domain, count in sorted(self.resets.items()):
            figures['resets_%s' % domain] = count
        return figures

    def percentile(self, fraction):
        total = sum(self.visibility.values())
        if not total:
            return 0
        seen = 0
        for value in sorted(self.visibility):
            seen += self.visibility[value]
            if seen >= fraction * total:
                return value
        return max(self.visibility)

    def histogram_tail(self):
        if not self.visibility:
            return []
        top = max(self.visibility)
        lines = []
        for low in range(max(0, top - top % 10 - 50), top + 1, 10):
            count = sum(self.visibility[value] for value in range(low, low + 10))
            lines.append('  %3d..%3d  %d' % (low, low + 9, count))
        return lines

    def report_failures(self, out):
        total = sum(self.failure_counts.values())
        for kind, text, lines in self.failures:
            print('FAIL %s: %s' % (kind, text), file=out)
            for line in lines:
                print('    ' + line, file=out)
        if total > len(self.failures):
            print('... %d more failures' % (total - len(self.failures)), file=out)

    def report(self, out):
        self.report_failures(out)
        figures = self.figures()
        print('visibility tail (fetch to commit, cycles):', file=out)
        for line in self.histogram_tail():
            print(line, file=out)
        for key, value in figures.items():
            print('%s=%s' % (key, value), file=out)
        return figures


def main(argv=None, out=None):
    out = out or sys.stdout
    parser = argparse.ArgumentParser(description='reference model check of an engine event log')
    parser.add_argument('log')
    parser.add_argument('--frame', choices=('short', 'full'), default='short')
    parser.add_argument('--expect-fault', action='store_true')
    parser.add_argument('--summary')
    parser.add_argument('--excuse', action='append', default=[], metavar='FIRST:LAST',
                        help='fetch cycles excused from the visibility bound (repeatable)')
    arguments = parser.parse_args(argv)
    excuses = []
    for text in arguments.excuse:
        first, _, last = text.partition(':')
        excuses.append((int(first), int(last)))

    checker = Checker(arguments.frame, arguments.expect_fault, excuses)
    try:
        with open(arguments.log, 'rb') as stream:
            checker.run(stream)
    except (LogError, UnicodeDecodeError, OSError) as error:
        # the lines before the break are judged, and their failures are reported with the error
        checker.report_failures(out)
        print('ERROR %s: %s' % (arguments.log, error), file=out)
        if arguments.summary:
            with open(arguments.summary, 'w') as summary:
                summary.write('result=error\n')
                summary.write('failures=%d\n' % sum(checker.failure_counts.values()))
                for kind, count in sorted(checker.failure_counts.items()):
                    summary.write('failures_%s=%d\n' % (kind.replace(' ', '_'), count))
        return 2
    figures = checker.report(out)
    if arguments.summary:
        with open(arguments.summary, 'w') as summary:
            for key, value in figures.items():
                summary.write('%s=%s\n' % (key, value))
    return 0 if figures['result'] == 'pass' else 1


if __name__ == '__main__':
    sys.exit(main())

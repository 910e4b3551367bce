import io
import os
import sys
import tempfile
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import check
import synthetic

CASES = os.path.join(HERE, '..', '..', 'tests', 'cases', 'refmodel')


def run(path, *options):
    out = io.StringIO()
    code = check.main([path] + list(options), out=out)
    return code, out.getvalue()


def case(name):
    return os.path.join(CASES, name + '.events')


class CleanLogs(unittest.TestCase):
    def test_clean(self):
        code, text = run(case('clean'))
        self.assertEqual(code, 0, text)
        self.assertIn('visibility_max=150', text)
        self.assertIn('requests_register_status_04=1', text)

    def test_summary(self):
        with tempfile.TemporaryDirectory() as folder:
            summary = os.path.join(folder, 'summary')
            code, text = run(case('clean'), '--summary', summary)
            self.assertEqual(code, 0, text)
            with open(summary) as stream:
                figures = dict(line.strip().split('=', 1) for line in stream)
        self.assertEqual(figures['result'], 'pass')
        self.assertEqual(figures['requests_invalidate_status_02'], '1')
        self.assertEqual(figures['sdram_page_lists_read_bytes'], str(0x280))

    def test_reset_abandons(self):
        code, text = run(case('reset_abandoned'))
        self.assertEqual(code, 0, text)
        self.assertIn('requests_abandoned=1', text)
        self.assertIn('lookups_abandoned=1', text)

    def test_fault_expected(self):
        code, text = run(case('fault'), '--expect-fault')
        self.assertEqual(code, 0, text)
        self.assertIn('translation_faults_accepted=1', text)


class FailingLogs(unittest.TestCase):
    def expect_failure(self, name, kind, *options):
        code, text = run(case(name), *options)
        self.assertEqual(code, 1, text)
        self.assertIn('FAIL %s:' % kind, text)

    def test_stale_after_completion(self):
        self.expect_failure('stale_after_completion', 'lookup result')

    def test_early_before_commit(self):
        self.expect_failure('early_before_commit', 'lookup result')

    def test_old_variant_translation(self):
        self.expect_failure('old_variant_translation', 'lookup result')

    def test_mixed_descriptor_translation(self):
        self.expect_failure('mixed_descriptor_translation', 'lookup result')

    def test_wrong_status(self):
        self.expect_failure('wrong_status', 'completion status')

    def test_missing_completion(self):
        self.expect_failure('missing_completion', 'missing completion')

    def test_visibility_over(self):
        self.expect_failure('visibility_over', 'visibility')

    def test_visibility_excused(self):
        code, text = run(case('visibility_over'), '--excuse', '500:600')
        self.assertEqual(code, 0, text)
        self.assertIn('visibility_excused=1', text)

    def test_full_frame_rate(self):
        self.expect_failure('clean', 'rate', '--frame', 'full')

    def test_torn_table(self):
        self.expect_failure('torn_table', 'final translation')

    def test_torn_descriptor(self):
        self.expect_failure('torn_descriptor', 'final descriptor')

    def test_fault_unexpected(self):
        self.expect_failure('fault', 'translation fault')

    def test_region_order(self):
        self.expect_failure('region_order', 'region order')

    def test_reset_wrong_table(self):
        self.expect_failure('reset_wrong_table', 'final descriptor')


class EditedLogs(unittest.TestCase):
    def run_edited(self, lines_before_tables):
        with open(case('clean')) as stream:
            lines = stream.read().splitlines()
        position = next(index for index, line in enumerate(lines) if line.startswith('K '))
        lines[position:position] = lines_before_tables
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, 'edited.log')
            with open(path, 'w') as out:
                out.write('\n'.join(lines) + '\n')
            return run(path)

    posted = ['P 1010 05 0000 02 0009 01 0077 0000 000 005 0 0 000000000000 00000000', 'D 1011 05 0001']

    def test_posted_never_fetched(self):
        code, text = self.run_edited(self.posted)
        self.assertEqual(code, 1, text)
        self.assertIn('FAIL missing completion:', text)

    def test_queue_commit_drops(self):
        code, text = self.run_edited(self.posted + ['H 1050 05'])
        self.assertEqual(code, 0, text)
        self.assertIn('requests_dropped=1', text)

    def test_fetch_after_commit(self):
        code, text = self.run_edited(self.posted + ['H 1050 05', 'F 1060 05 0000'])
        self.assertEqual(code, 1, text)
        self.assertIn('FAIL fetch without request:', text)

    def test_refill_counters(self):
        code, text = self.run_edited(['K 1100 COUNT_DESC_REFILL 00000000', 'K 1100 COUNT_XLAT_REFILL 00000000',
                                      'K 1100 COUNT_TRANSLATION_FAULT 00000000'])
        self.assertEqual(code, 0, text)
        code, text = self.run_edited(['B 1010 0 00123 0', 'N 1020 0 00123 0 0', 'K 1100 COUNT_DESC_REFILL 00000000'])
        self.assertEqual(code, 1, text)
        self.assertIn('FAIL counter: COUNT_DESC_REFILL reads 0, the log gives 1', text)

    def test_fault_counter(self):
        code, text = self.run_edited(['K 1100 COUNT_TRANSLATION_FAULT 00000001'])
        self.assertEqual(code, 1, text)
        self.assertIn('FAIL counter: COUNT_TRANSLATION_FAULT', text)


class BrokenLogs(unittest.TestCase):
    def expect_error(self, name, words):
        code, text = run(case(name))
        self.assertEqual(code, 2, text)
        self.assertIn(words, text)

    def test_malformed_line(self):
        self.expect_error('malformed_line', "unknown kind 'Z'")

    def test_bad_field(self):
        self.expect_error('bad_field', 'Q takes 9 fields')

    def test_truncated(self):
        self.expect_error('truncated', 'no end marker')

    def test_empty(self):
        self.expect_error('empty', 'empty log')

    def test_truncated_keeps_failures(self):
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, 'cut.log')
            summary = os.path.join(folder, 'summary')
            with open(case('region_order')) as stream:
                lines = stream.read().splitlines()
            with open(path, 'w') as out:
                out.write('\n'.join(lines[:-1]) + '\n')
            code, text = run(path, '--summary', summary)
            with open(summary) as stream:
                figures = dict(line.strip().split('=', 1) for line in stream)
        self.assertEqual(code, 2, text)
        self.assertIn('FAIL region order:', text)
        self.assertIn('no end marker', text)
        self.assertEqual(figures['result'], 'error')
        self.assertEqual(figures['failures_region_order'], '1')

    def test_cycle_backwards(self):
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, 'backwards.log')
            with open(case('clean')) as stream:
                lines = stream.read().splitlines()
            lines[3], lines[4] = lines[4], lines[3]
            with open(path, 'w') as out:
                out.write('\n'.join(lines) + '\n')
            code, text = run(path)
        self.assertEqual(code, 2, text)


class SyntheticLogs(unittest.TestCase):
    def generate(self, folder, lookups=4000, seed=5):
        path = os.path.join(folder, 'synthetic.log')
        with open(path, 'w') as out:
            synthetic.Generator(lookups, seed, out).run()
        return path

    def test_generated_passes(self):
        with tempfile.TemporaryDirectory() as folder:
            code, text = run(self.generate(folder))
        self.assertEqual(code, 0, text)

    def test_every_changed_translation_caught(self):
        with tempfile.TemporaryDirectory() as folder:
            path = self.generate(folder)
            with open(path) as stream:
                lines = stream.read().splitlines()
            translated = [index for index, line in enumerate(lines) if line.startswith('R ') and line.split()[4] == '0']
            self.assertGreater(len(translated), 20)
            for index in translated[::len(translated) // 10]:
                fields = lines[index].split()
                fields[5] = '%012x' % (int(fields[5], 16) ^ 0x1000)
                changed = lines[:index] + [' '.join(fields)] + lines[index + 1:]
                broken = os.path.join(folder, 'broken.log')
                with open(broken, 'w') as out:
                    out.write('\n'.join(changed) + '\n')
                code, text = run(broken)
                self.assertEqual(code, 1, lines[index])
                self.assertIn('FAIL lookup result:', text)

    def test_dropped_response_caught(self):
        with tempfile.TemporaryDirectory() as folder:
            path = self.generate(folder, lookups=30000)
            with open(path) as stream:
                lines = stream.read().splitlines()
            index = [index for index, line in enumerate(lines) if line.startswith('R ')][len(lines) // 4]
            broken = os.path.join(folder, 'broken.log')
            with open(broken, 'w') as out:
                out.write('\n'.join(lines[:index] + lines[index + 1:]) + '\n')
            code, text = run(broken)
        # with tags reused, later responses of that tag pair with the lookup before their own
        self.assertEqual(code, 1, text)
        self.assertIn('FAIL lookup result:', text)

    def test_lookup_without_response(self):
        with tempfile.TemporaryDirectory() as folder:
            with open(case('clean')) as stream:
                lines = stream.read().splitlines()
            lines.remove('R 160 0 00 1 000000000000')
            lines = [line.replace(' 1100 ', ' 20000 ') for line in lines]
            broken = os.path.join(folder, 'broken.log')
            with open(broken, 'w') as out:
                out.write('\n'.join(lines) + '\n')
            code, text = run(broken)
        self.assertEqual(code, 1, text)
        self.assertIn('FAIL lookup without response:', text)


def write_log(folder, lines):
    path = os.path.join(folder, 'edited.log')
    with open(path, 'w') as out:
        out.write('\n'.join(lines) + '\n')
    return path


def clean_lines():
    with open(case('clean')) as stream:
        return stream.read().splitlines()


def insert_before(lines, prefix, new):
    index = next(index for index, line in enumerate(lines) if line.startswith(prefix))
    return lines[:index] + new + lines[index:]


def small_log(body, end=1200):
    # one free region, the key the lookups use, and the closing lines that every log needs
    lines = ['X 0 engine release', 'G 1 0 00 %030x' % (0x0007 | 0x01 << 16 | 0x001 << 24 | 0x10000 << 34 | 64 << 82 | 1 << 114)]
    lines += body
    lines += ['S %d %d %s 0' % (end, bank, direction) for bank in range(4) for direction in ('read', 'write')]
    lines += ['A %d %d 0 0 0 0 0 0 0 0' % (end, port) for port in range(4)]
    lines += ['E %d end' % end]
    return lines


class RefillChecks(unittest.TestCase):
    def run_edited(self, lines):
        with tempfile.TemporaryDirectory() as folder:
            return run(write_log(folder, lines))

    def test_refill_in_time(self):
        lines = insert_before(clean_lines(), 'Q 600', ['B 600 0 00900 0', 'B 600 0 00900 1'])
        lines = insert_before(lines, 'M 710', ['N 700 0 00900 0 0'])
        code, text = self.run_edited(lines)
        self.assertEqual(code, 0, text)
        self.assertIn('refills_descriptor=1', text)
        self.assertIn('refills_merged=1', text)
        self.assertIn('refill_latency_max=100', text)

    def test_refill_too_slow(self):
        lines = insert_before(clean_lines(), 'Q 600', ['B 600 0 00900 0'])
        lines = insert_before(lines, 'C 800', ['N 780 0 00900 0 0'])
        code, text = self.run_edited(lines)
        self.assertEqual(code, 1, text)
        self.assertIn('FAIL refill latency:', text)

    def test_refill_pin_wait(self):
        lines = insert_before(clean_lines(), 'Q 600', ['B 600 0 00900 0'])
        lines = insert_before(lines, 'C 800', ['N 780 0 00900 0 10'])
        code, text = self.run_edited(lines)
        self.assertEqual(code, 0, text)
        self.assertIn('refill_unpinned_max=170', text)

    def test_refill_stall_excused(self):
        lines = insert_before(clean_lines(), 'Q 600', ['Y 590 refill start', 'B 600 0 00900 0'])
        lines = insert_before(lines, 'Q 650', ['Y 645 refill end'])
        lines = insert_before(lines, 'C 800', ['N 780 0 00900 0 0'])
        code, text = self.run_edited(lines)
        self.assertEqual(code, 0, text)
        self.assertIn('refill_latency_excused=1', text)

    def test_refill_never_installed(self):
        lines = insert_before(clean_lines(), 'Q 600', ['B 600 1 04001 0'])
        lines = ['E %d end' % (601 + check.REFILL_LIMIT) if line.startswith('E ') else line for line in lines]
        code, text = self.run_edited(lines)
        self.assertEqual(code, 1, text)
        self.assertIn('FAIL refill latency:', text)

    def test_merge_onto_other_line(self):
        lines = insert_before(clean_lines(), 'Q 600', ['B 600 1 04001 0', 'B 600 1 04002 1'])
        lines = insert_before(lines, 'M 710', ['N 700 1 04001 0 0'])
        code, text = self.run_edited(lines)
        self.assertEqual(code, 1, text)
        self.assertIn('FAIL refill merge:', text)

    def test_second_refill_of_line(self):
        lines = insert_before(clean_lines(), 'Q 600', ['B 600 1 04001 0', 'B 600 1 04001 0'])
        lines = insert_before(lines, 'M 710', ['N 700 1 04001 0 0'])
        code, text = self.run_edited(lines)
        self.assertEqual(code, 1, text)
        self.assertIn('FAIL refill merge:', text)


class ArbitrationChecks(unittest.TestCase):
    def run_replaced(self, old, new):
        lines = [new if line == old else line for line in clean_lines()]
        with tempfile.TemporaryDirectory() as folder:
            return run(write_log(folder, lines))

    def test_shares_reported(self):
        code, text = self.run_replaced('A 1100 2 0 0 0 0 0 0 0 0', 'A 1100 2 10 8 2 2 1 8 4 5')
        self.assertEqual(code, 0, text)
        self.assertIn('arbitration_port2_share=0.500', text)
        self.assertIn('replay_port2_wait_max=5', text)

    def test_overtaken_twice(self):
        code, text = self.run_replaced('A 1100 2 0 0 0 0 0 0 0 0', 'A 1100 2 10 8 2 2 2 8 4 5')
        self.assertEqual(code, 1, text)
        self.assertIn('FAIL port fairness:', text)

    def test_wait_too_long(self):
        code, text = self.run_replaced('A 1100 2 0 0 0 0 0 0 0 0', 'A 1100 2 10 8 2 4 1 8 4 5')
        self.assertEqual(code, 1, text)
        self.assertIn('FAIL port fairness:', text)

    def test_replay_too_late(self):
        code, text = self.run_replaced('A 1100 2 0 0 0 0 0 0 0 0',
                                       'A 1100 2 10 8 2 2 1 8 4 %x' % (check.REPLAY_LIMIT + 1))
        self.assertEqual(code, 1, text)
        self.assertIn('FAIL replay wait:', text)

    def test_overrun_line(self):
        lines = insert_before(clean_lines(), 'Q 1000', ['O 1000 1 2 0 overtaken'])
        with tempfile.TemporaryDirectory() as folder:
            code, text = run(write_log(folder, lines))
        self.assertEqual(code, 1, text)
        self.assertIn('FAIL port fairness:', text)

    def test_summary_missing(self):
        lines = [line for line in clean_lines() if not line.startswith('A ')]
        with tempfile.TemporaryDirectory() as folder:
            code, text = run(write_log(folder, lines))
        self.assertEqual(code, 1, text)
        self.assertIn('FAIL port fairness:', text)


class KeyTableChecks(unittest.TestCase):
    def run_lines(self, lines):
        with tempfile.TemporaryDirectory() as folder:
            return run(write_log(folder, lines))

    def lookups(self, first, count, va=0x10008):
        lines = []
        for number in range(count):
            cycle = first + 20 * number
            lines.append('Q %d 0 %02x 0007 01 001 %012x 0008 1' % (cycle, number, va))
            lines.append('R %d 0 %02x 1 000000000000' % (cycle + 12, number))
        return lines

    def test_entry_used(self):
        code, text = self.run_lines(small_log(self.lookups(100, 4)))
        self.assertEqual(code, 0, text)

    def test_address_outside_entry(self):
        code, text = self.run_lines(small_log(self.lookups(100, 1, va=0x10040)))
        self.assertEqual(code, 1, text)
        self.assertIn('FAIL key table:', text)

    def test_fields_of_two_entries(self):
        # an entry of region 8 at another address: the lookup takes the region of one and the address of the other
        other = 'G 2 0 01 %030x' % (0x0008 | 0x01 << 16 | 0x001 << 24 | 0x50000 << 34 | 64 << 82 | 1 << 114)
        body = [other, 'Q 100 0 00 0008 01 001 000000010008 0008 1', 'R 112 0 00 1 000000000000']
        code, text = self.run_lines(small_log(body))
        self.assertEqual(code, 1, text)
        self.assertIn('FAIL key table:', text)

    def test_entry_replaced_long_before(self):
        # the entry is replaced at cycle 50; four lookups later no draw can still see it
        replace = 'G 50 0 00 %030x' % (0x0009 | 0x01 << 16 | 0x001 << 24 | 0x10000 << 34 | 64 << 82 | 1 << 114)
        body = [replace]
        for number in range(4):
            body += ['Q %d 0 %02x 0009 01 001 000000010008 0008 1' % (100 + 20 * number, number),
                     'R %d 0 %02x 1 000000000000' % (112 + 20 * number, number)]
        body += ['Q 200 0 10 0007 01 001 000000010008 0008 1', 'R 212 0 10 1 000000000000']
        code, text = self.run_lines(small_log(body))
        self.assertEqual(code, 1, text)
        self.assertIn('FAIL key table:', text)

    def test_entry_replaced_just_before(self):
        replace = 'G 95 0 00 %030x' % (0x0009 | 0x01 << 16 | 0x001 << 24 | 0x10000 << 34 | 64 << 82 | 1 << 114)
        body = [replace, 'Q 100 0 00 0007 01 001 000000010008 0008 1', 'R 112 0 00 1 000000000000']
        code, text = self.run_lines(small_log(body))
        self.assertEqual(code, 0, text)

    def test_port_without_table(self):
        body = ['Q 100 1 00 0007 01 001 000000010008 0008 1', 'R 112 1 00 1 000000000000']
        code, text = self.run_lines(small_log(body))
        self.assertEqual(code, 1, text)
        self.assertIn('FAIL key table:', text)


class LatencyChecks(unittest.TestCase):
    def run_lines(self, lines):
        with tempfile.TemporaryDirectory() as folder:
            return run(write_log(folder, lines))

    def test_clear_lookup_too_slow(self):
        late = 101 + check.CLEAR_LOOKUP_LIMIT
        body = ['Q 100 0 00 0007 01 001 000000010008 0008 1', 'R %d 0 00 1 000000000000' % late]
        code, text = self.run_lines(small_log(body, end=late + 100))
        self.assertEqual(code, 1, text)
        self.assertIn('FAIL lookup latency:', text)

    def test_clear_lookup_stalled(self):
        late = 101 + check.CLEAR_LOOKUP_LIMIT
        body = ['Q 100 0 00 0007 01 001 000000010008 0008 1', 'Y 200 lookup_descriptor0 start',
                'Y 300 lookup_descriptor0 end', 'R %d 0 00 1 000000000000' % late]
        code, text = self.run_lines(small_log(body, end=late + 100))
        self.assertEqual(code, 0, text)
        self.assertIn('lookup_latency_excused=1', text)

    def test_live_lookup_reported(self):
        # an invalidate on the region is in flight while the lookup waits, so no bound applies
        body = ['P 50 00 0000 02 0007 01 0001 0000 000 001 0 0 000000000000 00000000', 'D 52 00 0001', 'F 60 00 0000',
                'Q 100 0 00 0007 01 001 000000010008 0008 1', 'M 120 00 0000 0007',
                'C 200 00 0000 02 02 0001 0007 01 003c', 'R 1150 0 00 1 000000000000']
        code, text = self.run_lines(small_log(body))
        self.assertEqual(code, 0, text)
        self.assertIn('lookup_latency_live_max=1050', text)

    def test_miss_counted(self):
        body = ['Q 100 0 00 0007 01 001 000000010008 0008 1', 'W 110 0 00 0', 'R 150 0 00 1 000000000000']
        code, text = self.run_lines(small_log(body))
        self.assertEqual(code, 0, text)
        self.assertIn('lookups_missed=1', text)
        self.assertIn('misses_descriptor=1', text)

    def test_miss_without_lookup(self):
        body = ['Q 100 0 00 0007 01 001 000000010008 0008 1', 'W 110 0 01 0', 'R 150 0 00 1 000000000000']
        code, text = self.run_lines(small_log(body))
        self.assertEqual(code, 1, text)
        self.assertIn('FAIL miss without lookup:', text)


if __name__ == '__main__':
    unittest.main()

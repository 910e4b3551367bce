# Four lookup ports on one region: listed case and full frame

`one_region_four_ports` runs the four lookup ports on region 300 (16 pages in block 40), each at one
lookup every two cycles, started together by one CONTROL write. It has four phases: the key on the
first page or on the whole region, each once after region 1324 in block 552 has taken region 300's
descriptor and translation lines, and once after an engine reset has emptied both caches. Each
phase waits 2,000 cycles, in which the refills are installed, and then counts the lookups that every
port accepts over a window (`lookup_rate`): 8,192 cycles in the short frame, and 1,000,000 cycles in
the two phases after an engine reset in the full frame. A port at exactly one lookup every two
cycles accepts half of any even window whatever its phase, so the bound of 4,096 (500,000) lookups
allows no lost lookup. The case also requires one descriptor refill in each phase, one translation
refill with the first-page key, and no refill during a window.

Verilator 5.046, testbench at 74e75db. The runs before the change use the RTL of ead41f0, the runs
after it the RTL and specification of 2e9e76b (shared reads, with the descriptor cache of f6c27e2)
applied to the same tree without a merge commit.

## Short frame

| Phase | Lookups in 8,192 cycles at ead41f0, ports 0 to 3 | With shared reads |
|---|---|---|
| first page, lines of region 1324 | 2,048 on every port (0.250) | 4,096 on every port |
| first page, after an engine reset | 2,048 on every port (0.250) | 4,096 on every port |
| whole region, after an engine reset | 3,844, 3,829, 3,871, 3,856 | 4,096 on every port |
| whole region, lines of region 1324 | 3,859, 3,853, 3,859, 3,857 | 4,096 on every port |

At ead41f0 the run also reports 12 shared-read errors, the first of them:

    tb: error at cycle 11157: descriptor reads of ports 0 and 2 on region 012c granted apart

With shared reads the case passes, and so does the reference model.

## Full frame

`make tb-case CASE=one_region_four_ports FRAME=full` with shared reads passes, reference model
included: 2,042,491 engine cycles in 232 s.

| Figure | First page, after an engine reset | Whole region, after an engine reset |
|---|---|---|
| lookups in the 1,000,000-cycle window | 500,000 on every port (0.500000) | 500,000 on every port (0.500000) |
| first lookup after the reset to the last | 501,065 in 1,002,129 cycles on every port | 501,058 in 1,002,115 cycles on every port |
| refills passing the gate (descriptor, translation) | 1 and 1, and 3 and 3 merged | 1 and 7, and 3 and 9 merged |

Every port accepted one lookup every second cycle from its first lookup after each reset to its
stop, so not one was lost while the lines were refilled. In the first-page phase the descriptor refill
passed the gate 16 cycles after the first lookup and was installed 25 cycles later, and the
translation refill was installed 83 cycles after the first lookup. Over the whole run 655 of
4,049,741 lookups missed (0.016 %), no refill took more than 87 cycles, no clear lookup more than
213, no replay waited more than 64 cycles, and every pin was released within 197 cycles of its
install.

## What the case sees of each cache

Two mixed trees were run in the short frame. With the translation cache of ead41f0 given the row
compare of the new rule and the descriptor cache of ead41f0, the first-page phases hold 4,096 lookups
a port and the whole-region phases fall to 3,997 to 4,025. With the descriptor cache of 912fbdc
(shared region reads) and the translation cache of ead41f0, every window holds 4,096 lookups a port,
so the rate check alone does not see pairs that still contest one row. The shared-read check of the
testbench fails both trees, at cycle 11,157 (descriptor reads of one region granted apart) and at
cycle 11,202 (translation reads of ports 0 and 1, and 2 and 3, on one row of bank 0).

## Four regions of one descriptor bank

`four_regions_one_parity` runs the four ports on the first pages of regions 100, 102, 104 and 106,
from a cold start after an engine reset: the regions fill descriptor bank 0 and the first pages lie
on four rows of translation bank 0. Shared reads do not help here, since no two reads share a row.
Verilator 5.046, the case's own measure over the 20,000 cycles after the generators start, the
refills included:

| RTL | Lookups a cycle, ports 0 to 3 |
|---|---|
| 677dad1 (shared reads, a lost translation read replays) | 0.249, 0.248, 0.249, 0.248 |
| 4601270 (a lost translation read is presented again in the next cycle) | 0.498, 0.497, 0.497, 0.497 |

A copy of the case that waits 2,000 cycles for the refills and then counts lookups over 8,192
cycles (not committed) gives 4,096 on every port at 4601270, 0.500000 a cycle.

## Short list

`make sim TB_JOBS=3` with shared reads: the unit testbench passes with 13,849 shared reads and
13,322 contests in 200,000 cycles, and the cases give "90 passed, 0 failed", with
`valid_word_sweep_arm` and `commit_hold_other_lane` failing as listed. With the same testbench at
ead41f0 the unit testbench fails (17,155 differences, no shared read) and stops `make sim`, and the
short list run alone gives "62 passed, 28 failed", each failing entry on the shared-read check.

## Not covered

The testbench has no reset button. The phases after an engine reset start with both caches empty
as after the button, but the SDRAM and bridge domains are not reset. Restarting the generators after
the ports had run on region 300 with its lines cached and region 1324 had then taken them held
0.500 at ead41f0 for six pairs of regions and blocks, so the case takes that phase with ports that
have not looked up since power-up. No frame of this case was run in Icarus.

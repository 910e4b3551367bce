# Full-length runs after the rate and visibility fixes

The four full frames were run again with `make full-sim` (Verilator 5.046) on commit 0b74cd9.
All four pass, including the reference model's check of every lookup, completion and final table.
`r7_rate` and `r8_visibility` are held to the rate targets (`rate=yes` in the case list); the two
mixed frames are held to ordering and the visibility bound.

| case | engine cycles | wall time | registrations a second | lookups a cycle, ports 0 to 3 | largest visibility (16 pages) |
|---|---|---|---|---|---|
| `r7_rate` | 1,602,322 | 208 s | 628,500 | 0.500 each | 95 (99 % below 81) |
| `r8_visibility` | 820,858 | 101 s | 617,552 | 0.500 each | 100 |
| `r9_mixed_list_lengths` | 1,097,062 | 143 s | 230,236 (long lists) | 0.500 each | 100 |
| `random_mixed` | 2,401,160 | 285 s | 418,235 | 0.500, 0.500, 0.333, 0.250 (set by the case) | 97 |

SDRAM traffic of `r7_rate` by stream, MB/s read and written: descriptors 1.0 and 39.8, translations
0.0 and 80.4, page lists 80.4 and 80.4, rings 39.8 and 39.8; 362 MB/s in all at 628,500
registrations a second with their invalidates.

## What changed since the first runs

| step | commit | `r7_rate` registrations a second | lookups a cycle a port | largest visibility |
|---|---|---|---|---|
| first run | 281df99 | 360,962 | 0.28 | 103 (155 in `r9`) |
| rate runs bounded to the working set, upstream streaming, host window | c444364 | 489,768 | 0.500 | 89 |
| one page-list read in flight per lane, settled-lane fetch | b36c336 | (not run alone) | | 101 in `r9`, 96 in `random_mixed` |
| whole landing bursts, queued register writes | 0b74cd9 | 628,500 | 0.500 | 95 |

- The working-set bound: the first rate run kept 2,048 live indices on 1,024 descriptor lines and
  many invalidated keys in the generator tables, so 7.7 % of lookups missed. The rate cases now keep
  at most 448 regions live and a quarter of invalidated keys, which keeps misses inside the budget
  (none occurred).
- The bridge: completion slots were all in use in 98 % of the cycles in which a fetch could have
  started, because acknowledgements waited behind the chip's full receive buffer and the PHY sent
  upstream one word in flight. Streaming upstream and a bounded host window cut that to 0.3 %.
- The host port then limited the rate: it handed each landing burst to the DMA one word a cycle,
  which also held the DMA's write intake and made lane writes wait, and register writes stopped its
  decoder for six cycles each. Bursts are now assembled whole and register writes queued. Words
  taken rose from 0.71 to 0.91 an engine cycle, and the host's offered rate (625,000 a second) is now
  the limit.

## Four ports on one region

The rate frames spread every port's keys over many regions. Four ports that look up one region, the
way four data movers work on one registered buffer, fell to 0.25 lookups a cycle each after a refill
of the region's lines and stayed there. Two ports of a translation pair at one lookup every two
cycles on one bank fill that bank's RAM port exactly, so a read that loses costs its lookup a replay
and a second descriptor read, and the four ports on one region also fill their descriptor bank at
two reads a cycle. The ports kept colliding in the same phase, and each port answered 2,048 lookups
in every 8,192 cycles while it sent as many back for a replay. A hot start avoided only the first
collision.

Reads of one translation entry by both ports of a pair, and reads of one region by any ports of a
descriptor bank, now share a RAM port (Engine Specification, Translation cache and Descriptor read
arbitration). The case files below were run outside the case list with Verilator 5.046, before the
change at ead41f0 and after it at f6c27e2, and checked by the reference model. The model fails each
run on the registration rate only, because each posts one or two requests.

Region 100 has 16 pages in block 100. Every port's key 0 is region 100, either its first page
(`length=8`) or the whole region (`length=65535`), and every port issues one lookup every two cycles
for 40,000 cycles. In the refill run, region 1124 in block 612 takes region 100's descriptor and
translation lines before the four generators are started in one CONTROL write. In the cold run an
engine reset empties both caches after the registration, and in the hot run the commit leaves both
lines cached; these two start the generators one after another (`generator <port> 2`).

    queue 0 size=6 pd=1
    register 0 100 0 100 16 tag=1
    register 0 1124 0 612 16 tag=2
    doorbell 0
    wait_idle
    keys 0 100 0 pd=1 va=0x100064000000 length=8
    (the same key on ports 1 to 3)
    control 1
    reg_write 0x80 0x201
    (0xa0, 0xc0 and 0xe0 the same)
    control 3
    wait 40000
    control 1
    wait_idle

| run | ead41f0 lookups a cycle, ports 0 to 3 | f6c27e2 lookups a cycle | refills (descriptor, translation) | largest clear lookup, before and after |
|---|---|---|---|---|
| refill, first page | 0.2526, 0.2526, 0.2527, 0.2526 | 0.5000 on every port | 1, 1 | 40,397 and 137 cycles |
| refill, whole region | 0.4691, 0.4693, 0.4703, 0.4702 | 0.5000 on every port | 1, 8 before and 1, 7 after | 313 and 223 cycles |
| cold, first page | 0.2527 on every port | 0.5000 on every port | 1, 1 | 39,888 and 133 cycles |
| cold, whole region | 0.4702, 0.4699, 0.4705, 0.4704 | 0.5000 on every port | 1, 7 | 319 and 201 cycles |
| hot, first page | 0.5000 on every port | 0.5000 on every port | 0, 0 | 12 cycles after |

Before the change every 8,192-cycle window after the first held 2,048 lookups a port with the first
page and 3,813 to 3,860 with the whole region; after it every window holds 4,096. In every run the
lookups that missed left for their refills within 112 cycles of the first lookup, and none did
later.

Four more cold runs at f6c27e2 bound the change, with each region in the block of its own number.
Ports 0 and 2 on the first page of region 100 and ports 1 and 3 on that of region 102, both in
descriptor bank 0, keep 0.5000 on every port. So do ports 0 to 3 on regions 100 to 103, whose first
pages lie on four rows of translation
bank 0, so that both pairs contest their RAM ports while each descriptor bank reads two regions.
Ports 0 to 3 on regions 100, 102, 104 and 106, each on page p of its region so that their
translation reads never meet, keep 0.5000 as well, although the four regions fill descriptor bank 0.
On the first pages of those four regions, where both the descriptor bank is full and the pairs
contest translation bank 0, the ports still fall to 0.2523 to 0.2527 a cycle, with 2,048 lookups a
port in every window after the first: every lost translation read costs a replay, and the full bank
leaves no slot for it (Engine Specification, Lookup slots). The requirements put no condition on the
keys, so this remains a shortfall of the rate.

`make lint` passes at f6c27e2. `make sim TB_JOBS=3` stops at the unit testbench of the translation
read arbitration, which fails on the new rule: its reference grants a read only by the retry
priority when both ports of a pair want one bank, so it reports "read grant differs from the rule"
whenever the two reads share a row (16,510 errors in 200,000 cycles). A copy of it with the row
compare added to its contest, not committed, passes 200,000 cycles with every result checked
against its shadow. The short cases, run with the same `tb/run_cases.py` command that `make sim`
uses, give "89 passed, 0 failed", with the two listed misses failing as listed. The case of this
fault is not in the case list yet.

## Not covered

The rate frames keep every key cached, so they run with no refills at all; refill traffic up to
the budget's 0.6 % of lookups has not been run at the target rate. No full frame was run in Icarus.

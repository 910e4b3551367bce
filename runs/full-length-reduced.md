# Full-length frames after the area reduction

The five full frames of `tests/cases/list.txt` were run in Verilator 5.046 on the RTL of commit
85c8a19 (the testbench binary of `make sim`), one process each, with
`tb/run_cases.py --frame full`, and checked by the reference model. The same frames on the RTL of
commit 8e6d121, before the SDRAM clock-enable and SYNC-acknowledgement fixes, gave the same figures
cycle for cycle.

| Frame | Cycles | Registrations a second | Lookups a cycle, ports 0 to 3 | Largest visibility (99 %) | Missing lookups | Reference model |
|---|---|---|---|---|---|---|
| `r7_rate` | 1,602,273 | 628,531 | 0.500000 on every port | 92 (83) | 0 | pass |
| `r8_visibility` | 820,853 | 617,577 | 0.500001 on every port | 93 (87) | 0 | pass |
| `r9_mixed_list_lengths` | 1,061,525 | 237,989 | 0.499996 to 0.499997 | 102 (89) | 0.071 % | pass |
| `random_mixed` | 2,402,703 | 418,139 | 0.498, 0.498, 0.332, 0.250 | 92 (85) | 0.017 % | pass |
| `miss_rate` | 1,880,293 | 535,086 | 0.499998, 0.500000, 0.500000, 0.499994 | 97 (87) | 1.073 % | rate check fails, listed miss |

`r9_mixed_list_lengths` and `random_mixed` are not rate frames: their registrations are longer or
their generators run slower by design, and only ordering, completions, tables and visibility are
checked. The largest refill latency was 138 cycles (`r9_mixed_list_lengths`) against the bound of
177, and the largest clear-lookup latency 479 (`miss_rate`) against 6,096.

## SDRAM traffic by stream (MB/s)

| Stream | Budget at 500,000 a second | `r7_rate` (628,531 a second) | `miss_rate` (535,086 a second) |
|---|---|---|---|
| request fetch | 32 | 39.8 | 32.9 |
| slot and page-list landing | 96 | 120.2 | 101.4 |
| page-list reads | 64 | 80.5 | 68.5 |
| translation writes | 64 | 80.5 | 68.5 |
| descriptor writes | 32 | 39.8 | 32.9 |
| state reads | 32 | 1.0 | 21.8 |
| lookup refills | 38 | 0.0 | 47.5 |
| total | 358 of 400 | 361.7 | 373.6 |

The rate frame keeps every key cached, so it reads almost no state and refills nothing. In the
miss-rate frame refills take 47.5 MB/s against their 38 MB/s line, with 1.07 % of lookups missing
instead of the budget's 0.6 %; refills and state reads together stay under the 70 MB/s that the
requirements allow for misses (69.3).

## The miss

In `miss_rate` ports 0 and 3 lose a few dozen cycles in 1.87 million. The lookup-port run record
traces them to a port holding all 16 lookups while they wait for translation refills, which
leaves its generator no free tag. It is listed as a known miss of the rate check.

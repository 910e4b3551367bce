# Full frames after the shared reads, the install and doorbell cuts and the reset-button fix

Commit eb6f59f (the RTL of cd9cf72), Verilator 5.046, `make full-sim TB_JOBS=3`, every frame
checked by the reference model. Against `runs/full-length-forward-progress.md` (e22b244) the RTL
adds the shared reads of both caches, the registered install grant and doorbell guard, the
reset-button and DMA-clear fixes, the MEM_WRITE, NAK and trace fixes, and the frame list adds
`one_region_four_ports`.

| Frame | Result | Cycles | Registrations a second (e22b244) | Lookups a cycle, ports 0 to 3 | Largest visibility |
|---|---|---|---|---|---|
| `r7_rate` | pass | 1,602,258 | 628,562 (628,482) | 0.500000 on every port | 93 |
| `r8_visibility` | pass | 820,950 | 617,552 (617,858) | 0.500001 on every port | 92 |
| `r9_mixed_list_lengths` | pass | 1,039,212 | 243,228 (237,040) | 0.500000 on every port | 99 |
| `random_mixed` | pass | 2,419,872 | 415,119 (421,309) | 0.499874, 0.499530, 0.333334, 0.250000 (set by the case) | 96 |
| `miss_rate` | pass | 1,773,544 | 567,466 (566,085) | 0.500000 on every port | 98 |
| `queue_index_wrap` | pass | 1,692,948 | none (refusals only) | no lookups | none |
| `one_region_four_ports` | pass | 2,042,493 | a handful of requests | 0.500000 in each 1,000,000-cycle window (0.498598 over the frame, which includes the waits between phases) | 72 |

`miss_rate` misses a cache on 1.103 % of its lookups, with 4,722 descriptor and 28,353 translation
refills (152 merged, none discarded), 29.8 MB/s of refill reads against the budget's 38 MB/s, and
375.4 MB/s of SDRAM traffic in all (the budget's 358 at 500,000 a second). The largest refill took
111 cycles, 66 of them without a pin wait.

| Frame | Largest clear lookup | Largest lookup on a region with requests | Largest refill |
|---|---|---|---|
| `r9_mixed_list_lengths` | 173 | 163 | 139 |
| `random_mixed` | 516 | 4,192 | 502 |
| `miss_rate` | 186 | 217 | 111 |
| `one_region_four_ports` | 211 | none | 98 |

No frame comes near a limit of the reference model (refill 17,905 cycles, clear lookup 6,166,888,
visibility 150).

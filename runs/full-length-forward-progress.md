# Full frames after the lookup forward-progress change

Commit e22b244, Verilator 5.046, `make full-sim TB_JOBS=4` from a fresh worktree, every frame
checked by the reference model. The frames were run first at f10d82c, before the refill unit's done
was registered for timing, with the same outcome; the figures below are from e22b244. The change gives each port 128 lookups with miss entries, lists
and install pins, puts a lost translation read ahead of its pair port's next read, closes the
refill gate only for entries that have started writing, protects the descriptor valid bits, lets the
DMA count the SDRAM take in its own cycle, and holds a descriptor pin across the translation refill
of its last woken lookup (Engine Specification, Lookup Pipeline). Before figures are from
`runs/full-length-timing-cuts.md` (508ee94).

| Frame | Result | Cycles | Registrations a second | Lookups a cycle, ports 0 to 3 | Largest visibility |
|---|---|---|---|---|---|
| `r7_rate` | pass | 1,602,466 | 628,482 (619,838) | 0.500000 on every port | 92 |
| `r8_visibility` | pass | 820,548 | 617,858 (603,856) | 0.500001 on every port | 93 |
| `r9_mixed_list_lengths` | pass | 1,065,776 | 237,040 | 0.500000 on every port | 100 |
| `random_mixed` | pass | 2,384,738 | 421,309 | 0.499786, 0.499673, 0.333277, 0.250000 (set by the case) | 94 |
| `miss_rate` | pass, the listed miss is gone | 1,778,064 | 566,085 (500,213) | 0.500000 on every port (0.500000, 0.499998, 0.499991, 0.499995) | 94 |
| `queue_index_wrap` | pass | 1,693,134 | none (refusals only) | no lookups | none |

`miss_rate` misses a cache on 1.138 % of its lookups. Its SDRAM traffic by stream:

| Stream | Budget at 500,000 a second (MB/s) | Measured at 566,085 (MB/s) |
|---|---|---|
| request fetch | 32 | 34.8 |
| slot and page-list landing | 96 | 107.3 |
| page-list reads | 64 | 72.5 |
| translation writes | 64 | 72.5 |
| descriptor writes | 32 | 34.8 |
| state reads | 32 | 23.0 |
| lookup refills | 38 | 30.6 (44.7 before) |
| total | 358 of 400 | 375.5 |

Refills fall below their line because a port now sends one request for a line however many of its
lookups miss it, and a refill of a line in flight is joined: 33,809 refills issued and installed,
none discarded. The largest refill latency was 131 cycles, the largest replay wait 12, and no pin
was held beyond 146 cycles.

| Frame | Largest clear lookup | Largest lookup on a region with requests | Largest refill | Largest pin |
|---|---|---|---|---|
| `r7_rate` | 119 | 41 | none | none |
| `r9_mixed_list_lengths` | 197 | 195 | 164 | 40 |
| `random_mixed` | 655 | 3,087 | 548 | 571 |
| `miss_rate` | 193 | 182 | 131 | 146 |

## Shared lines

`random_mixed` looks up two regions whose descriptor lines and translation lines are shared. With
pins released when the woken lookups leave for their translation refill, the two regions took turns
evicting each other and the short frame ended with lookups unanswered (review row D32), and so did
`model_shared_both_lines`. Holding the descriptor pin across that refill answered both. A first
version held it for up to 8,192 cycles and let crossing pins fill the pin table, so
`engine_reset_first_lookup` saw two translation refills wait 8,187 and 8,222 cycles for a pin entry
after an engine reset and failed its refill count. A translation line now installs without a pin
when no entry is free, and a crossing ends after 2,048 cycles. The short frame of
`engine_reset_cold_lookups` still runs a crossing pin to its limit after the reset.

## Short frames

`make sim` at e22b244: 87 of 89 entries pass, and the two listed misses are
`commit_hold_other_lane` (no case holds a commit while another lane offers one) and
`valid_word_sweep_arm` (the register bus waits for the queue-context sweep, so no arm reaches the
descriptor cache during its own sweep).

## Not run

Icarus and the four-state run and coverage were not run on e22b244. The netlist smoke case did not
build on f10d82c: Verilator rejects the netlist's SDRAM data pads, which are now instantiated `BB`
cells, as tristates in top-level I/O.

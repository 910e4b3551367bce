# Retry reads of the translation cache and the refill gate on write starts

Two lookup-side changes were made on top of df2053f: retry reads of the translation cache
(93973e0) and the refill gate closed only by entries that have started writing, with discard
marking at the write start (0b5ac22). The ports still tie `read_retry` low, so the first change
only alters the alternation between equals until they drive it. Tools: Verilator 5.046,
yosys 0.69.

## Writes are not held for retry reads

Granting a retry read of port 2 or 3 over a write on port A, with the write waiting one cycle, was
derived against the Visibility bound before it was built. Each of the eight translation groups of
A and R ahead of A's last write could wait once, four cycles more than the write phase allows, and
the bound has three cycles of margin (review row D17). The hold was built, tried in the unit
testbench and removed, and writes are never held for reads.

## Discard marking: match vector and late bit

A slot first recorded every later allocation on its line in its match vector, one bit for each
tracker entry. Synthesized alone (`synth_ecp5 -nowidelut`, not placed), counted as in `make area`
(LUT4, CCU2C twice, TRELLIS_DPR16X4 six times):

| unit | df2053f | per-entry vector | late bit (committed) |
|---|---|---|---|
| fre_refill | 1,580 (728 LUT4, 582 FF) | 1,819 (967 LUT4, 597 FF) | 1,693 (841 LUT4, 601 FF) |
| fre_xlat_cache | 3,865 (3,855 LUT4, 1,132 FF) | | 3,950 (3,940 LUT4, 1,148 FF) |

The late bit discards a refill at any write start once an allocation on its line has come after
the gate, which a refill rarely sees, and saves 126 of the 239 that the vector cost. The refill unit
was already over its budget of 1,200 (README, known issue 3). The translation cache grew by 85 for
the second favour bit of each bank and pair and the wider contest compare.

## Short frames

`make sim TB_JOBS=3` in Verilator, with the unit testbench first:

| commit | unit testbench | cases | `cable_out_completions`, first late lookup | `live_region_refusals` |
|---|---|---|---|---|
| df2053f | none | 57 passed, 2 listed misses | 22,064 cycles | above its limit of 5,750 |
| 93973e0 | pass, 200,000 cycles | 57 passed, 2 listed misses | 22,063 cycles | above its limit |
| 0b5ac22 | pass | 59 passed, 1 listed miss | 22,007 cycles | passes, live-region lookups within 183 cycles |

With the new gate, `refill_discard_loaded` first failed its requirement of one late discard: its
rounds swept the invalidate's allocation across the refills, but the write start follows the
state read, about 48 cycles after the fetch, and always came after the refill had installed. Its
14 new rounds start the lookups 0 to 13 cycles after the doorbell and give 3 late discards.

The testbench's install monitor now marks a refill at a lane's write start on its region or range.
With the refill unit's write-start marking removed, `r3_refill_reregistration`,
`refill_discard_loaded` and `reregister_one_region` fail in that monitor, and
`model_descriptor_refill_discard`, `model_refill_across_reregister`,
`model_refill_same_cycle_allocation`, `random_mixed` and `refill_gate_range` still pass.

A new case, `refill_gate_write_start`, moves the lookups of a cold region one cycle a round against
an invalidate of it, so that its refills pass the gate from 16 cycles before the allocation up to
the write start (seen from 16 before to 27 after the allocation, with the write start 27 to 31
cycles after it). It fails with the gate blind to an entry that starts writing in the gate cycle
(a lookup answered with the invalidated descriptor) and with the write-start marking removed (the
install monitor). With the entry allocated in the gate cycle left out of the match vector it still
passes: a refill passed the gate in the allocation cycle, but an unloaded DMA installed it 25
cycles later, before the write start, and no case holds such a refill's data past the write start.

In a copy of 93973e0 whose ports drove `read_retry` from a 16-bit record of the identifiers whose
last translation read was not granted, `cable_out_completions` passed and `xlat_pair_write_stream`
kept passing. That record is not committed, because the ports are being rebuilt.

## Not run

Full frames, place and route, Icarus and the four-state run. The committed protocol models do not
hold the new gate rule, so `make model` was not run.

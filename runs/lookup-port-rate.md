# Lookup port rate and replay share

The full miss-rate frame lost single cycles of `lookup_ready` on every port, and woken replays
waited without limit while three or four ports shared a descriptor bank (Miss-rate frame, Rate).
Both were traced in Verilator 5.046 with temporary monitors in the testbench, which are not
committed.

## Causes

`lookup_ready` was low while the two-entry input queue was full, even in the cycle in which its
head moved into the issue stage. The runs before the fix used commit bd1dbe2, which is the design
of 25112aa with the testbench's probes renamed so that it builds. In its full frame 43 cycles were
lost this way on the four ports, and in 40 of them one issue slot was free, so the queue was
draining. The history of the 16 cycles before each gap (oldest first: read presented, granted,
replay taken, input taken, lookup accepted, commit, refill done) shows the port held to one
descriptor grant every two cycles, a replay taking one slot and a commit taking one more. One of
the two gaps of the short frame:

    GAP 15679 port 1 inq 2 issue 01 replay 0 inuse 7 parked 0 woken 0 | v 1010111111111111 g 1010010101010001 r 0000000000100000 i 0101010101001000 a 1010101010101010 c 0000000000001000 d 0000000000000000

A replay was taken only when the input queue was empty. A port whose grants came exactly at its
generator's rate never had an empty queue, so its woken lookups waited until it owned 16 lookups.

The generators lost more than the port: a tag waited while an open lookup held the same low four
bits. With the deeper queue (commit 83b3139) this cost 1,195 to 1,328 cycles a port in the full
frame, and `lookup_ready` lost none while a generator presented a lookup.

## Fixes

- The input queue holds every lookup of the port: a head register for a lookup that finds nothing
  older queued, and 16 rows of distributed RAM behind the RAM's read register. `lookup_ready`
  falls only when all 16 identifiers are in use. A hit is still answered 12 cycles after acceptance.
- A woken replay that has lost a slot of the issue stage to a new lookup takes the next one.
- A commit also wakes a lookup that waits for a refill.
- The generator gives a tag the lowest free low four bits.

## Results

Short frames (`make sim`, commit 0b4ba4d): 40 passed, 5 failed, 1 known miss not run. The five
failures fail the same way at commit bd1dbe2: port fairness in `ecc_double`, `ecc_exact_counts`,
`r4_corrected_error_commit` and `single_bit_before_write`, and the lookup latency of
`cable_out_completions`. `reregister_variant`, `r3_refill_reregistration` and
`reregister_one_region` now pass. The largest replay wait of any short case is 50 cycles.

| Full frame | miss_rate, bd1dbe2 | miss_rate, 0b4ba4d | r7_rate, 0b4ba4d |
|---|---|---|---|
| lookups a cycle, ports 0 to 3 | 0.499673, 0.499697, 0.499663, 0.499665 | 0.499968, 0.499997, 0.500000, 0.500000 | 0.500000 on every port |
| registrations a second | 540,740 | 536,094 | 628,481 |
| largest visibility | 96 | 95 | 96 |
| woken lookup to its replay | 19 | 13 | 2 |
| clear lookup | 554 | 622 | 68 |
| reference model | rate fails on four ports | rate fails on ports 0 and 1 | pass |

Out of context (`fpga/ooc.sh fre_lookup_port 15`) the port is 1,221 LUT4, 368 CCU2C and 44
TRELLIS_DPR16X4 at 94.9 MHz, against 1,208, 368 and 44 at 96.8 MHz at commit bd1dbe2. The
generator alone (`synth_ecp5`, no place and route) is 259 LUT4 and 87 CCU2C against 223 and 91.

The pipeline model lets a lookup that waits for a refill replay in the cycle after a commit, or
wait for its refill as before. A first version that always replayed it in that cycle lost the
paths on which the lookup waits, and `BUG_GATE` then passed. `make model LIMIT=900` (rumur, 15
threads on a machine loaded about three times over, commit eec00c3):

| run | result | states | time |
|---|---|---|---|
| `messages` | pass | 2,729,494 | 99 s |
| `pipeline` | pass | 3,006,586 (1,415,340 before) | 248 s |
| `pipeline` with `LITERAL_O7` | pass | 2,890,911 | 279 s |
| `pipeline` with `BUG_O7` | pass | 2,890,911 | 244 s |
| the 15 broken variants | fail as required | | 0 to 101 s |

## Still open

Ports 0 and 1 lose 59 and 3 lookups in the full miss-rate frame. The lost cycles fall in one burst
near cycle 1,548,000, in which port 0 owned all 16 lookups for about 400 cycles while they waited
for translation refills, so the generator had no free tag. Refused translation reads did not rise
in that burst. The entry stays a known miss of the rate check.

`cable_out_completions` answers three clear lookups after about 22,270 cycles. Ports 0 and 1 share
port B of the translation banks, the translation read is presented once, and a lookup that is not
granted parks and replays at once. The pair alternation is kept for each bank, not each lookup, so
with the traffic stopped by the cable pull the same lookups lose every time until traffic resumes.

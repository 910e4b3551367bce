# Link model, wrap cases and upstream check word

The link's numbering, resend, hunt and cable-pull recovery were modelled in Murphi
(`model/link.m`, Engine Specification, Link model) and run with rumur v2025.02.02, compiled with
`-O2 -mcx16`. The same round added an upstream check word, a filler of 35 zero words ahead of every
SYNC and five cases. Times are wall clock on the shared machine.

## What the model found

The first run failed with "the engine acknowledged a packet that the host has not sent". A SYNC
held in the chip over a cable pull was answered after the return, the host took that reply as the
answer to its new SYNC and resent packet 0, and the reply to the new SYNC, which the engine had
sent before packet 0 arrived, moved the host's next number back to 0. The completion that then
acknowledged packet 0 failed the host's check, which compared acknowledgements with the next
number to send. The engine was right and the check was wrong, so the model and `tb/host_driver.sv`
now compare with the highest number sent. No case reaches this order (see below).

The variant without filler (`BUG_PADDING`) fails the recovery bound: the last packet loses its
header, its sequence word forms the header of an 8-word frame, and each SYNC only feeds that frame,
so the third time-out comes without progress. This is known issue 7 of the previous release. The
case `link_lost_header_alias` builds it in the testbench with the sequence word 0x00210001.

| run of `link_lost_header_alias` | SYNCs sent after the loss | recovered after the loss |
|---|---|---|
| host without filler (a copy of the driver) | 12 | 48,057 cycles, "link not recovered within 7000 cycles" |
| host with 35 filler words | 1 | 4,084 cycles |

The case `link_two_replies` was written to reach the first counterexample. It puts two replies in
flight, but with 32 completion slots and the chip's 512-word transmit buffer every completion behind
the second reply is sent before the resend arrives, so it passes with the old check as well. Its
first run, with a NAK for every filler word, showed the second fault: a stale reply answered the
next SYNC early, the NAK for that SYNC's filler then came while no SYNC was unanswered, and each
such NAK brought another SYNC, seven SYNCs in the run. The PHY now passes a zero word as the marker of a
zero word where a header is due, and the host port sends no NAK for it. After that change the case
sends three SYNCs.

## Model runs

`make model` runs them, after the two registration models. The four-line summary is that of
`model/check.sh` at the final commit of this round, run one model at a time.

| run | result | states | rules fired | time |
|---|---|---|---|---|
| `link` | no error | 402,792 | 1,182,450 | 6 s |
| `link` with two faults (`TWO_FAULTS`) | no error | 2,954,138 | 9,689,808 | 54 s |
| `BUG_PADDING`, SYNC without filler | recovery within the time-outs allowed failed | 136,066 | 362,041 | 0 s |
| `BUG_RESEND`, SYNC_REPLY leaves the resend pointer | deadlock | 13,218 | 28,886 | 0 s |
| `BUG_WRAP`, host compares numbers without the wrap | SYNC_REPLY reports a number outside the packets sent | 2,315 | 4,801 | 0 s |

Before filler words were dropped without a NAK, the one-fault run held 1,731,540 states (29 s), and a
two-fault run did not finish within 600 s. The whole `make model` failed
twice in this round because `pipeline` passed the 300 s limit while the machine's load average was
between 15 and 40, and `messages` took 110 s to 267 s against the 95 s of its record. With
`make model LIMIT=900` every run gave its expected result ("model: all results as expected", 31 min
23 s in all): `pipeline` passed in 300 s (3,006,586 states), and the link runs gave the results of
the table in the same times.

## Checks seen to fail

| check | bad input | result |
|---|---|---|
| `link_wrap_down` | downstream number saturating at 65,535 on doorbells | link not recovered within 4,000 cycles |
| `link_wrap_up` | acknowledgement taken only when its number is at least the oldest one, without the wrap | link not recovered within 4,000 cycles |
| host check word compare | engine's check rotated right instead of left | "upstream packet 00010085 ffff0000 fails its check word" from the first SYNC_REPLY |
| changed word must fail the check | host driver with its compare removed | "passes its check word with a changed word", and `wait_corrupt` reports that no check word failed |
| acknowledgement check | engine acknowledging one packet more | smoke case: "acknowledgement 0001 of a packet not yet sent" |
| `link_lost_header_alias` | host without filler | see the table above |

## Testbench and timing

`make sim TB_JOBS=3`: 62 passed, 0 failed, with `cable_out_completions` and
`live_region_refusals` failing as listed misses (1 min 57 s). `make lint` passes. The wrap cases
start the numbers at 65,490 downstream and 65,520 upstream through the new `link_numbers` command.

Out of context with `fpga/ooc.sh`, seed 1, at the end of this round:

| unit | clock | Fmax | target | LUT4 | FF |
|---|---|---|---|---|---|
| fre_bridge_phy | brg_clk / clk | 162.50 / 255.10 MHz | 133.3 MHz | 901 | 484 |
| fre_host_port | clk | 104.69 MHz | 66.7 MHz | 1,685 | 542 |

The bridge PHY's worst path is still the header test from `read_word`. The host port's worst path
runs from the resend RAM's unregistered output (4.10 ns) through the word select into the new
upstream check register (`emit_check`), 9.55 ns. Neither unit was placed in the whole device,
and of the short cases only the new link cases were run in Icarus.

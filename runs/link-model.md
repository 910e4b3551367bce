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

# Unasked SYNC_REPLYs and cut upstream packets

Two host-side faults of the link (design review rows D33 and D34) were fixed in the host driver, and
the rules went into the Interface Specification (Sequence rules). The RTL is unchanged.

## Reply to a SYNC found in data

A MEM_WRITE whose data words run 0x00000005, 0x00030000, 0x0003000a, 0x00000000 loses its header.
The PHY hunts from the sequence word and takes the three words for a SYNC, and that SYNC cancels the
NAK for the dropped frame when the NAK waits behind a completion. The zero word draws no NAK, so the
reply reaches the host while it has no SYNC unanswered. The previous driver resent from it to the
PHY that was still hunting, which found the same SYNC again. The host now resends only from the
reply to a SYNC of its own and answers any other reply with a SYNC.

The window is a few cycles wide. Swept on the previous driver, the loop came with the MEM_WRITE 260
to 265 cycles after the first registration and 246 to 252 after the later ones, and outside it the
NAK left first and the loss recovered within 93 to 103 cycles. The review's 186 to 196 cycles were
taken at an earlier RTL. `link_sync_in_resend` places six losses inside the window and reads a
register after each, because with the host silent the acknowledgement of the resent packet waits
for the next upstream packet, and every order then failed the bound on either driver.

The first loss on the previous driver and on this one:

```
host: error at cycle 14666: link not recovered within 4000 cycles of a lost word at cycle 10665

host: cycle 10692: SYNC_REPLY 004c0053 with no SYNC unanswered, resend held for the reply to a new SYNC
host: cycle 10784: link recovered 119 cycles after a lost word
```

## Cut completion over a cable pull

The bridge model's new `hold_up <n>` command makes the chip keep the first n words of the next
COMPLETION from the host and take nothing more, and the next pull keeps exactly those words for the
host, which reads them once it writes again. With no other traffic they are followed at once by the
SYNC_REPLY, whose first words the frame of the cut header takes. The previous driver then framed on
from the middle of the reply and waited for its reply time-out. The host now hunts from the word
after a failed header until the last four words form a whole SYNC_REPLY or NAK, and it no longer
counts a failed frame before the first good packet after a return as an error.

| run | previous driver | this driver |
|---|---|---|
| `link_sync_in_resend`, six losses | every loss past 4,000 cycles, 0x53 sent 234 times after the first, 1,398 duplicates, 23,686 words sent | 115 to 119 cycles, 6 duplicates, 1,432 words sent |
| `link_cable_hold_up`, cuts of 1, 2, 3, 6 words alone | first three past 4,000 cycles, the fourth 42 cycles | 49, 49, 43, 43 cycles |
| `link_cable_hold_up`, the same under traffic | 475, 450, 403, 530 cycles, 13 gaps | 483, 423, 520, 540 cycles, no gap |

The previous driver's runs used this branch's bridge model and case runner. It reported each of the
eight cut frames as an upstream packet that fails its check word. Its fourth return alone recovered
because its earlier failures had left acknowledgements behind, so a completion sent ahead of the
reply filled the cut frame instead.

## Link model

Packet 0 may now carry a payload that forms a SYNC and a zero word, and the host resends only from
the reply to its own SYNC. A new invariant bounds the SYNC_REPLYs between two steps of progress.
With 2F + 2 the two-fault run failed (4,146,590 states, 9 s) through two cable pulls that each kept
that payload in the chip and brought seven replies, so the bound is 4F + 2.

| run | result | states | rules fired | time |
|---|---|---|---|---|
| `link` | no error | 746,136 | 2,172,706 | 11 s |
| `link` with two faults (`TWO_FAULTS`) | no error | 6,710,736 | 21,878,835 | 145 s |
| `BUG_UNASKED`, resend from any reply | no chain of SYNC_REPLYs without progress failed | 274,996 | 741,356 | 0 s |
| `BUG_PADDING`, `BUG_RESEND`, `BUG_WRAP` | as before | 66,828, 106,704, 44,223 | | 0 s |

The trace of `BUG_UNASKED` is the order of row D33: packet 0 loses its header, the host port takes
the marker and then the SYNC, which cancels the NAK, and the host resends on every reply.

## Checks seen to fail

| check | bad input | result |
|---|---|---|
| `link_sync_in_resend` | host driver of the previous round | "link not recovered within 4000 cycles" at all six losses |
| `link_cable_hold_up` | host driver of the previous round | the bound missed at three returns, eight cut frames reported as failing their check word |
| reply bound of the link model | `BUG_UNASKED` | "no chain of SYNC_REPLYs without progress" |
| `hold_up` range | `hold_up 7` | "hold_up keeps 1 to 6 words of a completion" |
| `hold_up` with no completion written | `hold_up 3` with no request posted | the watchdog ("no progress for 300000 cycles") before the hold's own limit of 1,000,000 chip cycles |

## Runs

`make sim TB_JOBS=3`: 85 passed, 2 failed, with `valid_word_sweep_arm` a listed miss and
`commit_hold_other_lane` a listed miss that now passes (4 min 54 s). The two failures,
`random_mixed` and `model_shared_both_lines` ("lookups left without a response"), fail the same way
at the same cycle (130,750 and 115,672) with the testbench of the previous round, whose list gave 83
passed and 2 failed, so every entry kept its result. `make lint` passes. Both new cases pass in
Icarus (31,336 and 36,992 cycles). No synthesis or place and route was run, because the RTL did not
change.

`make -C model model LIMIT=900` was run at the final model commit. Every run that had finished when
this record was written gave its expected result, among them `link` (746,136 states, 13 s) and
`link` with two faults (6,710,736 states, 133 s). The link variants come last in that target and
had not been reached, so their figures above are from `model/check.sh` run one at a time.

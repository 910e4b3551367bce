# Refill staging by position and bounded miss passes

Commits 52bba81 (refill staging) and 74ef725 (lookup port), on top of 866916d. Verilator 5.046,
yosys 0.69, nextpnr 0.11.1. Every run was checked by the reference model. The figures before the
change come from a testbench built from the same testbench sources with the refill unit and the
lookup port of 866916d.

## Staging

At 866916d the refill unit staged its oldest loaded line and held it in the install register while
its cache position was pinned, so every other loaded line waited for a pin of another position. The
testbench now logs each install's wait for pins on its own position or for a pin entry, and the
reference model limits a refill to 177 cycles beyond that wait. The old staging fails it in
`random_mixed` and in the new case `pin_three_ports`:

```
FAIL refill latency: refill took 241 cycles from the gate, 11 of them waiting for a pin on its position, limits 177 without that wait and 5005 in all
```

The refill unit now stages the oldest loaded line whose position holds no pin and for which more
pin entries are free than there are older loaded lines. The first version only asked for a free pin
entry, and `lookup_identifiers_full` then showed a line held 2,983 cycles by younger lines that had
taken every pin entry (excused there by the case's refill stall).

## Misses sent back without a request

With the port's other changes in place, `random_mixed` left three lookups on region 09dc without a
response. They had cycled from cycle 13,806 to the end of the run: every pass saw a refill done,
commit or retirement somewhere in the engine between its stage D and its exit, so it went straight
back to the woken list and never sent a request (review row D31). A miss now goes back this way
only once in a row, and `random_mixed` passes. The same order can occur at 866916d, where the run's
timing happened to avoid it.

## Short frames

`make sim TB_JOBS=2`: 65 of 65 entries pass, among them `cable_out_completions`, whose listed miss is
now an expected pass (its slowest clear lookup takes 130 cycles).

| case | figure | before | after |
|---|---|---|---|
| `random_mixed` | largest refill latency, beyond its own pin wait | 343, 330 | 493, 153 |
| `random_mixed` | largest clear and conflict latency | 579, 8,982 | 522, 8,255 |
| `pin_three_ports` | largest refill latency, beyond its own pin wait | 244, 241 | 421, 41 |
| `refusals_beside_clear_region` | largest lookup latency (limit 20) | 91 | 12 |
| `engine_reset_cold_lookups` | largest refill latency, beyond its own pin wait | 265, 227 | 257, 34 |

The largest refill latency in all rose in `random_mixed` and `pin_three_ports`, because a line whose
own position is pinned now waits for that pin while other lines install. No pin lived longer than
371 cycles in any short frame (limit 1,189).

A planted pin level held high on one port fails `pin_three_ports` at the pin limit (pin 0 still held
1,190 cycles after its install). `refusals_beside_clear_region` fails its latency limit with the
earlier retired flag. `engine_reset_cold_lookups` still passes with new misses allowed to take entries
ahead of waiting ones, so it shows no fault of that rule. No run was made with the entries presented
lowest first or with a fault answer that drops its line.

## Full frames

`python3 tb/run_cases.py --case NAME --frame full`, at 74ef725.

| figure | `miss_rate` | `random_mixed` |
|---|---|---|
| result | pass, every check | pass, every check |
| cycles | 1,775,335 | 2,436,555 |
| registrations a second | 566,937 | 412,376 (not a rate frame) |
| lookups a cycle, ports 0 to 3 | 0.500000 on every port | 0.499055, 0.499124, 0.332857, 0.250000 (set by the case) |
| largest refill latency, beyond its own pin wait | 59, 59 | 493, 153 |
| largest clear and conflict latency | 204, 224 | 522, 8,255 |
| refill traffic | 30.0 MB/s | 0.6 MB/s |

`miss_rate` full was a listed miss of the rate check and is now an expected pass. In
`random_mixed` the largest figures are those of its short frame, and no pin lived longer than 371
cycles.

## Area and timing

`synth_ecp5 -nowidelut` of each module alone, LUT4 with two for each CCU2C and six for each
TRELLIS_DPR16X4:

| unit | 866916d | 74ef725 |
|---|---|---|
| lookup port | 3,109 (1,598 FF) | 3,345 (1,729 FF) |
| refill unit | 1,841 (679 FF) | 2,122 (684 FF) |

The port grew by the bit for each identifier that records a miss sent back, and the refill unit by
the compare of every slot's position with the pin table. `fpga/ooc.sh fre_lookup_port 15` places
and routes the port at 75.08 MHz against 66.67 (69.91 MHz before).

## Not run

Place and route of the device, the refill unit and the lookup core out of context, the other full
frames, the protocol models, Icarus, the four-state run and coverage.

# Lookup ports with 128 lookups, miss entries and pins

Commit 744e0bf, Verilator 5.046, every run checked by the reference model. The figures before the
change are from df2053f, run the same way, and for the full frame from
`runs/full-length-timing-cuts.md` (508ee94, the same RTL on the lookup side).

## Full frame of `miss_rate`

`python3 tb/run_cases.py --binary build/tb/verilator/tb_top --case miss_rate --frame full`, run
four times (at 95175e8, ba59f3a, e310bfc and 744e0bf) with identical results.

| | 508ee94 | 744e0bf |
|---|---|---|
| result | listed miss (rate) | pass, every check; the listed miss now passes |
| cycles | 2,010,581 | 1,902,791 |
| registrations a second | 500,213 | 528,706 |
| lookups a cycle, ports 0 to 3 | 0.500000, 0.499998, 0.499991, 0.499995 | 0.500000 on every port |
| lookups missing a cache | 1.03 % | 1.088 % |
| refills issued and installed | | 34,321 and 34,321 (4,578 descriptor, 29,743 translation), 140 merged |
| refill traffic | 44.7 MB/s | 29.0 MB/s against the 38 MB/s line |
| SDRAM total | 349.6 MB/s | 351.4 MB/s |
| largest refill latency | | 61 cycles |
| largest replay wait, ports 0 to 3 | | 8, 14, 12, 12 cycles |
| largest 16-entry visibility | 97 | 96 |

The generator is never left without a tag, because a port now holds 128 lookups, and a line is
requested once a port however many of its lookups miss it, so refill traffic falls by a third. The
registration rate rose as well; that cause was not traced, though refills share DMA class 1 with
the registrations' writes.

## Short frames

`make sim TB_JOBS=3`: 58 of 59 entries pass. `live_region_refusals` keeps its listed miss (case
limit on lookup latency), since the refill gate is unchanged. `cable_out_completions` now passes,
but only because the derived clear-lookup bound grew to 6,630,668 cycles: its slowest clear
lookup still takes 22,214 cycles (22,076 before), since a translation read that loses to its pair
port is not yet granted ahead by its retry bit.

| case | figure | df2053f | 744e0bf |
|---|---|---|---|
| `reserve_bank_contention` | descriptor refills, merged | 72, 499 | 8, 24 |
| `random_mixed` | refills (descriptor, translation, merged) | 740, 939, 1,965 | 120, 317, 145 |
| `random_mixed` | refill traffic | 110.4 MB/s | 33.6 MB/s |
| `random_mixed` | largest clear and conflict latency | 300, 18,737 | 535, 16,319 |
| `random_mixed` | largest refill latency, replay wait | 129, 6 | 452, 375 |
| `miss_rate` (short) | refills, merged | 1,107, 786 | 751, 2 |

Replay waits and refill latencies grow where many lookups of one region wait together, because a
woken list of up to 128 lookups replays in order and a pin holds its position until the last of
them has passed the exit stage.

`lookup_identifiers_full` holds 128 lookups on ports 0 and 1 with `lookup_ready` low. Its two
checks after the invalidate were removed: the invalidate is fetched only after the refill stall
ends (also at df2053f), and its commit then answers the waiting lookups on region 111.

A planted break, one replay every 64 cycles, fails `lookup_identifiers_full` on the replay-wait
check (1,158 cycles against 1,144) and leaves lookups unanswered in `random_mixed`.

## Area

`yosys synth_ecp5 -nowidelut -noflatten` of `fre_lookup_core` alone, LUT4 with two for each
CCU2C and six for each TRELLIS_DPR16X4:

| unit | df2053f | 744e0bf | budget |
|---|---|---|---|
| lookup ports and generators | 10,775 | 14,652 | 10,000 |
| refill unit | 1,571 | 1,729 | 1,200 |
| lookup core with caches and tracker | 26,846 | 30,854 | |
| flip-flops in the lookup core | 12,510 | 13,956 | |
| block RAM (DP16KD) in the lookup core | 66 | 90 | |

Each port takes six blocks: three for the lookup store and one each for the input queue, the park
store and the link queue. The design goes from 122 to 146 of 208 blocks. Held as distributed RAM,
the park store and the link queue would cost about 640 LUT4 a port instead of two blocks.

`fpga/ooc.sh fre_lookup_port 15` places and routes one port at 69.91 MHz against 66.7 (94.7 MHz
at 7d13551). The worst path runs from the link queue's block RAM output through the woken-list
head to the next-pointer read address. Before 744e0bf the port reached 68.45 MHz on a path from the
lookup store's block RAM output through the bounds check, which a register behind the store
removed.

## Not run

Place and route of the device, the lookup core out of context in nextpnr, the other full frames,
the protocol models, the four-state run and coverage. Icarus ran `smoke`,
`lookup_identifiers_full` and `ecc_double` at e310bfc, all passing.

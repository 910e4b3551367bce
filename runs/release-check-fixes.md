# Release check fixes: netlist smoke build and engine reset in Icarus

Line coverage, the netlist smoke case and the four-state run were run one by one on the RTL of
bd6997e with the testbench of 9d75ef2. Its two fixes below let the netlist smoke case build and
keep the engine reset of the testbench from resetting the bridge domain in Icarus. `make release`
as a whole was not run, since place and route of this RTL does not meet the engine clock.
The coverage figures are the same with the testbench of ead41f0.

| Check | Result | Figure |
|---|---|---|
| Line coverage, short and full frames (`make coverage`) | pass | 99.6 % (3,485 of 3,500 lines, 97 runs, every case passed) |
| Smoke case on the synthesized netlist (`make netlist-smoke`) | pass | 142,592 cycles, reference model pass, 70,743 pin samples compared with the RTL, 0 differ |
| Four-state run of the short frames (`make fourstate`) | fail | 84 passed, 6 failed, 1 listed miss; no unknown control output after reset |
| Negative control of the four-state check | pass | an LED forced unknown fails `smoke` at cycle 622 |

## Netlist smoke case

Since the SDRAM data pads carry their output enable in the I/O cell, synthesis instantiates `BB`
and maps it to `TRELLIS_IO`. The library model of that cell tests `T === 1'bz` to read a floating
enable as driven, and Verilator 5.046 rejects the model ("Unsupported: tristate in top-level IO:
'T'", reproduced on a four-bit design). The netlist write step now maps the bidirectional
`TRELLIS_IO` cells to the same plain tristate that the inferred bridge pads get (`tb/netlist/io_map.v`).
`T` is driven by a flop in the netlist and is never floating, so the model's test has no effect
there.

The first netlist written this way had a hidden fault. After the mapping, write_verilog joined the
port and the pad's inner net with a one-way assign (`assign sdram_dq[0] = buffer.B`), so the input
flop would never have seen the SDRAM's drive. `opt_clean` after the mapping merges the inner net
into the port, and the input flop reads `sdram_dq[0]` directly. It removes 272 unused wires and no
cell (74,558 before and after).

```
icarus: ram_check: 73422 reads compared, 0 differ
verilator: ram_check: 73888 reads compared, 0 differ
smoke                              short verilator pass   pass          142592    134.4      1061
netlist: 70743 pin samples compared with the RTL, 0 differ
```

The Verilator build took about 24 minutes. With the output of `sdram_dq[5]` inverted in a copy of
the netlist the case fails:

```
netlist: sdram_dq[5] differs in 109 samples from cycle 141429
netlist: 69954 pin samples compared with the RTL, 109 differ
```

## Engine reset in Icarus

The testbench resets the engine domain alone by forcing the `rst_n` input of `fre_core`. Icarus
treats that port and the net of `fre_top` that drives it as one net, so the force also reset the
bridge clock monitor, which then held the bridge domain in reset for 256 cycles. Verilator forces
the port alone. A four-line design shows the difference (forced child input: Icarus `core 0
monitor 0`, Verilator `core 0 monitor 1`). During an engine reset the testbench now also forces the
monitor's `alive_register` to its value at the start of the reset and releases it with the reset.

| Case | Icarus before | Icarus after | Verilator |
|---|---|---|---|
| `register_reset_wait` | fail, read left the host 304 cycles after the reset | pass, 47 cycles, 13,718 cycles in all | pass, 13,717 cycles |
| `valid_word_sweep_arm` (listed miss) | injections reach the cache in cycles 11,735 and 15,170 | 11,673 and 15,046 | 11,672 and 15,046 |

The short list in Verilator still gives 89 passed, 0 failed, with the two listed misses. A copy of
`register_reset_wait` that expects the old queue base after the reset fails in both simulators.

## Four-state run

The run took 130 minutes with three runs at a time, most of it waiting for
`engine_reset_first_lookup`, whose lookup generators keep the watchdog from ending it.

```
smoke                              short icarus    fail   not run        11650     29.2       399  tb: error at cycle 622: unknown value on a control output after reset: 1111101011010x
fourstate: the check fails a copy with an unknown LED
84 passed, 6 failed
fourstate: no unknown control output after reset in 90 complete logs of 91 runs
```

| Case | Result | Cause |
|---|---|---|
| `cable_out_completions` | fail, bank reservation check from cycle 10,691 | unknown refill slot from cycle 10,684 |
| `domain_resets` | fail, lookups left without a response | unknown refill slot from cycle 18,142 |
| `engine_reset_first_lookup` | fail, timed out after 7,200 s | unknown refill slot from cycle 14,112 |
| `model_closed_answer_retirement` | fail, lookups left without a response | unknown refill slot from cycle 11,387 |
| `random_mixed` | fail, lookups left without a response | unknown refill slot from cycle 11,605 |
| `reregister_behind_invalidate_load` | fail, lookups left without a response | unknown refill slot from cycle 25,762 |
| `valid_word_sweep_arm` | listed miss | as in Verilator |
| `commit_hold_other_lane` | pass, a listed miss that passes | one commit-cycle held while another lane offered, which the Verilator run does not reach |
| the other 83 | pass, reference model pass | |

All six failures have one cause. At its gate the refill unit records in `slot_match` which tracker
entries are on the slot's line, comparing the request with the `region`, `first_block` and
`last_block` of all 16 entries. Those fields have no reset, so an entry not used since power-up
compares as unknown. When that entry is later allocated and starts a write, `start_hit` of the
slot is unknown, and so are its `discard` and `busy` bits. The slot is never freed, and the
lookups that wait for its line are never answered (in `cable_out_completions` the unknown install
reaches the descriptor cache's write request first). With the three fields set to zero at time 0
by a scratch debug module, `random_mixed`, `engine_reset_first_lookup` and
`cable_out_completions` pass in Icarus. In two-state simulation and in hardware the stale compare
gives 0 or 1, and a 1 only discards one refill line needlessly. Resetting the three fields, or
comparing only live entries, would remove the unknown.

The stall of `r8_visibility` and `random_mixed` after about 13,000 cycles, with downstream packets
dropped as out of sequence, does not recur. `r8_visibility` passes in Icarus (25,666 cycles), and
`random_mixed` fails as above, with every one of its 294 requests completed.

## Line coverage

| Unit | Lines | Covered | Share | Uncovered |
|---|---|---|---|---|
| `fre_trace` | 52 | 48 | 92.3 % | trigger sources ECC and fault, end of capture |
| `fre_lookup_gen` | 80 | 77 | 96.2 % | clears of mask, offset and output valid |
| `fre_host_port` | 316 | 311 | 98.4 % | the `link_lost` exits of two decoder states, the decoder's default state |
| `fre_lookup_port` | 472 | 470 | 99.6 % | `final_park` and `final_woken` set together |
| `fre_lane` | 458 | 457 | 99.8 % | an empty default branch |

Every other unit with line points is fully covered, and no unit is below 90 %. The six full frames
passed the reference model in the coverage build.

## Not run

`make release` from a clean checkout, the netlist smoke case in Icarus, place and route, the
routed crossing check and the bitstream were not run.

# Release checks from a clean checkout

`make release TB_JOBS=3` ran on a clean clone of commit 9e887d8 (the RTL of 7a40e53) on
2026-12-21 from 22:11 UTC, 38 min 51 s of wall time on 15 cores, with every output rebuilt in a
fresh build folder. Tools: yosys 0.69, nextpnr-ecp5 0.11.1, Verilator 5.046, Icarus Verilog 13.
Every check passed except the four-state run, so the release summary says "Not released: fourstate
did not pass".

| Check | Result | Figure | Wall time |
|---|---|---|---|
| Line coverage, short and full frames (`make coverage`) | pass | 99.6 % (3,563 of 3,579 lines, 107 runs); lowest `fre_lookup_gen` 96.2 %, `fre_host_port` 97.2 %, `fre_trace` 98.2 % | 20 min |
| Smoke case on the synthesized netlist (`make netlist-smoke`) | pass | testbench and reference model pass, 142,592 engine cycles; 70,743 pin samples compared with the RTL, 0 differ | 29 min |
| Four-state run of the short frames (`make fourstate`) | fail | no unknown control output after reset in 100 complete logs of 100 runs, and the negative control (an LED forced unknown) fails as it must; but four cases fail in Icarus that pass in Verilator (below) | 35 min |
| Place and route, seeds 1 to 4 (`make pnr-seeds`) | pass | committed seed 4 and 3 of 3 others meet every clock, no hold violation (the figures of `runs/pnr-fifth.md`, the same netlist) | 35 min |
| Pin plan (`make pins`) | pass | 107 ports | 0 s |
| Every port on its ball (`make io-check`) | pass | 107 port bits on their constrained balls with LVCMOS33 | 12 s |
| Every synchronizer in the crossing table (`make crossings-static`) | pass | 29 synchronizers in 20 rows, 0 problems | 3 s |
| Routed crossing delays, seed 4 (`make crossings`) | pass | every timed crossing within its bound, largest 1.93 ns against 20 ns and 1.42 ns against 7 ns | 3 s |
| Crossing check on its test design and broken inputs (`make crossings-selftest`) | pass | 27 of 27 inputs behaved as expected | 12 s |
| Bitstream of seed 4 (`make bit`) | pass | built | 3 s |
| Full-length frames (`make full-sim`) | pass | 7 of 7, the figures of `runs/full-length-shared-reads.md` | 17 min |

The summary printed a dash for the two crossing figures, because its patterns no longer matched
the check's closing line; 5e63330 mends the patterns, and the figures above are read from the
logs.

## Cases that fail only in Icarus

| Case | Failure in Icarus |
|---|---|
| `engine_reset_first_lookup` | lookups left without a response: port 3 issued 128 lookups after the engine reset and got no response, and 2 of 10 refills were never installed |
| `random_mixed` | lookups left without a response (line 22) |
| `reregister_behind_invalidate_load` | lookups left without a response (line 1272) |
| `link_two_replies` | the armed `drop_word` never struck (line 15) |

`random_mixed` and `reregister_behind_invalidate_load` fail the same way in Icarus on the RTL of
ead41f0, so these two are older than this RTL. Verilator, which starts every flop and RAM word at
zero, passes all four, so a control decision that reads a flop or RAM word that is neither reset
nor written yet, or a race in the testbench, is the likely cause; it was not traced in this run.

## Coverage left

Uncovered lines: the `link_lost` exits of four host-port decoder states and its default branch,
the lane's empty default, three clears of the lookup generator's valid flags, the port's final park
of a lookup that is both parked and woken in one exit, and the trace's ECC trigger source.

## Not run

`make model` is not part of the release; it ran on 7923efd (same RTL) with every result as
expected. The short list in Verilator (`make sim`) is not part of the release; it passed on
9e887d8 (97 entries passed, three listed misses failing only on their pins).

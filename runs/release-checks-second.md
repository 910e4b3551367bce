# Release checks from a clean checkout

`make release TB_JOBS=3` ran twice on a clean clone, each time with every output rebuilt in a fresh
build folder, on 15 cores. Tools: yosys 0.69, nextpnr-ecp5 0.11.1, Verilator 5.046, Icarus
Verilog 13. The first run, on 9e887d8, failed its four-state step, whose cause was mended in
677dad1; the second run, on 677dad1, passed every check.

## Second run: 677dad1, every check passed

Started 2026-12-21 23:21 UTC, 32 min 56 s of wall time.

| Check | Result | Figure | Wall time |
|---|---|---|---|
| Line coverage, short and full frames (`make coverage`) | pass | 99.6 % (3,563 of 3,579 lines); lowest `fre_lookup_gen` 96.2 %, `fre_host_port` 97.2 %, `fre_trace` 98.2 % | 17 min |
| Smoke case on the synthesized netlist (`make netlist-smoke`) | pass | testbench and reference model pass, 142,592 engine cycles; 70,743 pin samples compared with the RTL, 0 differ | 26 min |
| Four-state run of the short frames (`make fourstate`) | pass | 97 passed, 0 failed, the three listed misses failing only on their pins; no unknown control output after reset in 100 complete logs of 100 runs; the negative control (an LED forced unknown) fails `smoke` at cycle 622 as it must | 28 min |
| Place and route, seeds 1 to 4 (`make pnr-seeds`) | pass | the committed seed and 3 of 3 others meet every clock, no hold violation (table below) | 30 min |
| Pin plan (`make pins`) | pass | 107 ports | 0 s |
| Every port on its ball (`make io-check`) | pass | 107 port bits on their constrained balls with LVCMOS33 | 10 s |
| Every synchronizer in the crossing table (`make crossings-static`) | pass | 29 synchronizers in 20 rows, 0 problems | 2 s |
| Routed crossing delays, seed 4 (`make crossings`) | pass | 29 synchronizers in 20 rows, 0 problems | 3 s |
| Crossing check on its test design and broken inputs (`make crossings-selftest`) | pass | 27 of 27 inputs behaved as expected | 9 s |
| Bitstream of seed 4 (`make bit`) | pass | built | 3 s |
| Full-length frames (`make full-sim`) | pass | 7 of 7 | 15 min |

    seed   role       result        bridge_clk              clk          clk_osc          sdr_clk
    1      other      pass     157.98 / 100.00   53.81 /  50.00  214.82 /  25.00  174.67 / 142.86
    2      other      pass     149.97 / 100.00   54.42 /  50.00  196.08 /  25.00  156.54 / 142.86
    3      other      pass     158.23 / 100.00   51.15 /  50.00  207.81 /  25.00  174.06 / 142.86
    4      committed  pass     155.28 / 100.00   52.18 /  50.00  184.77 /  25.00  180.60 / 142.86

    committed seed 4: pass; other seeds meeting every clock: 3 of 3; PASS

The packed design takes 56,752 of 83,640 combinational cells and 146 of 208 block RAMs. The engine
clock of every seed is limited by a lane's retirement into a lookup port's next-pointer RAM (18.38
to 19.55 ns, of which 14.86 to 16.19 ns routing). Router1 took 987 s on seed 4.

The full frames give the figures of `runs/full-length-shared-reads.md` to the cycle, except that
`r9_mixed_list_lengths` issues 905 translation refills and discards none, where the RTL before
677dad1 discarded one refill needlessly on a stale tracker entry.

The summary's four-state figure names `smoke` among failed cases; that is the negative control,
which must fail.

## First run: 9e887d8, four-state step failed

Started 22:11 UTC, 38 min 51 s. Every other check passed with the figures above, within a few
MHz on the place and route (committed seed 4: engine 53.52 MHz, SDRAM 165.02, bridge 151.95). The
four-state step found no unknown control output after reset, but four cases failed in Icarus that
pass in Verilator:

| Case | Failure in Icarus | Cause |
|---|---|---|
| `engine_reset_first_lookup` | port 3 issued 128 lookups after the engine reset and got no response; 2 of 10 refills never installed | the refill gate compared requests with tracker entries never allocated, whose fields have no reset, so a slot's discard and busy bits went unknown (review row D43); mended in 677dad1 |
| `random_mixed` | lookups left without a response | the same |
| `reregister_behind_invalidate_load` | lookups left without a response | the same |
| `link_two_replies` | the armed word loss never struck | the two simulators draw different `$random` streams from one seed, and in Icarus no 33-word packet followed the arming; the case now queues a page list of its own (372444d) |

The summary of that run printed a dash for both crossing figures, because its patterns no longer
matched the check's closing line (mended in 5e63330).

## Coverage left

Uncovered lines: the `link_lost` exits of four host-port decoder states and its default branch,
the lane's empty default, three clears of the lookup generator's valid flags, the port's final park
of a lookup that is both parked and woken in one exit, and the trace's ECC trigger source.

## Not run

`make model` is not part of the release; it ran on 677dad1 (see the README). The short list in
Verilator (`make sim`) is not part of the release; it passed on 677dad1 (97 entries pass, the three
listed misses fail only on their pins).

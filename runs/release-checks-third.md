# Release checks after the one-bank rate fix

`make release SEED=4 TB_JOBS=3` ran on a clean clone of c5704b1 (RTL of 5d5979d), with every output
rebuilt in a fresh build folder, on 15 cores. Tools: yosys 0.69, nextpnr-ecp5 0.11.1, Verilator
5.046, Icarus Verilog 13. Started 03:40 UTC, 80 min of wall time, of which place and route took 72. The synthesized netlist (MD5
76cdc54dad8fa579cc98bdafd339b433) is the same file as that of a place and route started 33 minutes
earlier from a build folder at 720544c, and every seed of both runs gave the same figures. The
summary reports every check passed.

| Check | Result | Figure |
|---|---|---|
| Line coverage, short and full frames | pass | 99.5 % (3,529 of 3,545 lines, 113 runs) |
| Smoke case on the synthesized netlist | pass | testbench and reference model pass, 142,592 engine cycles; 70,743 pin samples compared with the RTL, 0 differ |
| Four-state run of the short frames | pass | 102 passed, 0 failed, `commit_hold_other_lane` failing only on its pin; no unknown control output after reset in 103 complete logs of 103 runs; the negative control fails `smoke` at cycle 622 as it must |
| Full-length frames | pass | 10 of 10 |
| Pin plan, every port on its ball, every synchronizer in the crossing table, crossing check on its test design | pass | 107 ports; 29 synchronizers in 20 rows, 0 problems |
| Place and route, seeds 1 to 4 | committed seed and seed 3 meet every clock | table below |
| Routed crossings and bitstream of seed 4 | pass | 29 synchronizers in 20 rows, 0 problems; bitstream built |

    seed   clk (engine)        sdr_clk              bridge_clk           clk_osc
    1      49.22 / 50.00 fail  170.68 / 142.86      136.07 / 100.00      190.04 / 25.00
    2      48.86 / 50.00 fail  166.58 / 142.86      156.23 / 100.00      186.01 / 25.00
    3      54.29 / 50.00       178.13 / 142.86      170.18 / 100.00      175.41 / 25.00
    4      51.75 / 50.00       168.15 / 142.86      160.23 / 100.00      153.54 / 25.00   (committed)

    hold: no min-delay violation after routing (pnr-3.log, pnr-4.log)

The design places 186 of 208 block RAMs, 57,095 of 83,640 combinational cells and 27,025
flip-flops. The committed seed meets the engine clock by 0.68 ns, against 2.09 ns at 9b0bb4f, and
seeds 1 and 2 miss it by 0.32 and 0.47 ns. The limiting path of seed 4 runs from the front's
translation-write queue through the translation cache's own-entry compare and write-port choice,
the refill unit's install and port 1's retry state into port 0's stage-T hold (3.28 ns of logic,
16.05 ns of routing).

| Frame | Result | Registrations a second | Lookups a cycle, ports 0 to 3 | Largest visibility |
|---|---|---|---|---|
| `r7_rate` | pass | 628,562 | 0.500000 on every port | 93 |
| `r8_visibility` | pass | 618,261 | 0.500001 on every port | 92 |
| `r9_mixed_list_lengths` | pass | 237,404 | 0.500000 on every port | 99 |
| `random_mixed` | pass | 411,239 | 0.499780, 0.499809, 0.333267, 0.250000 (set by the case) | 95 |
| `miss_rate` | pass | 568,391 | 0.500000 on every port | 94 |
| `queue_index_wrap` | pass | none | no lookups | none |
| `one_region_four_ports` | pass | a handful | 0.500000 in each 1,000,000-cycle window | 72 |
| `r7_rate_one_parity` | pass | 628,631 | 0.500000 on every port | 92 |
| `miss_rate_one_parity` | pass | 589,483 | 0.500000 on every port | 95 |
| `xlat_one_bank_load` | pass | 625,958 | 0.500000 on every port, 500,000 in the 1,000,000-cycle window | 91 |

`miss_rate` misses a cache on 1.078 % of its lookups, with 4,614 descriptor and 27,558 translation
refills, 29.3 MB/s of refill reads; `miss_rate_one_parity` misses on 0.694 % (18.1 MB/s). The
largest clear lookup of any frame is 493 cycles (`random_mixed`), and no refill took more than
120 cycles.

`make model` ran on the same tree outside the release (all results as expected; its models do not
contain the caches' RAM ports). Not run: the planted-fault rows outside CI (`make faults-all`). The
CI rows ran in a `.ci/run` of a clean clone of 29d14a6 here (CI=true, empty HOME, no standard
input): 102 short entries passed and all 4 planted faults were caught, in 8 min 7 s.

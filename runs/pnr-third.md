# Third routed attempt: commit reservation, registered PHY input, late SDRAM take

The second routed run (`runs/pnr-reduced.md`, commit 64e0a64) missed the engine clock by 0.44 ns
and the bridge clock by 0.07 ns on its best seed. This record covers the cuts made from its paths
and three further runs, each of the whole design through `make pnr-seeds` (seeds 1 to 4 side by
side, `synth_ecp5 -nowidelut`, `nextpnr-ecp5 --85k --package CABGA756 --speed 8 --placer static`,
`fpga/fre_top.lpf` and the SDRAM-side region of `fpga/floorplan.py`). Tools: yosys 0.69, nextpnr
0.11.1. Since commit b7703ee the place-and-route check also reads the nextpnr log and fails on a
missing routed timing report or any hold (min-delay) violation; nextpnr prints such violations
only when there are some.

## Paths of the second run and the cuts

All three routed seeds of 64e0a64 were limited on the engine clock by one path: a lane's commit
region through the front's selection into the descriptor cache's bank arbitration, which took the
write (`write_take`) in the same cycle, and the grant back through the front's `commit_now` to the
lanes (seed 1), the lookup ports' commit events (seed 2) or the front's next choice (seed 3), 20.4
to 22.6 ns. The bridge clock was limited on every seed by the PHY's framer: the data input register
through the header, check and SYNC compares into the staging RAM's write address, 10.07 ns of which
7.20 ns routing. The SDRAM clock missed on seeds 2 and 3 on round trips between the controller
and the DMA's SDRAM side, which sit up to 40 rows apart beside their pins: the controller's take
computed in the DMA and returned to the controller's command registers, and the write-done flag
through a LUT shared with the write-data shift.

| cut | commit | what it removes |
|---|---|---|
| commit reservation: the cache reserves its bank for the commit the front will present next, the grant comes from that register, the front keeps the chosen region | bb7c198, 28599ef | the lane-to-cache-to-lane round trip; review rows D13 to D15 |
| DMA sees the controller's take a cycle late; write-done from the burst counter only | bb7c198 | both SDRAM round trips |
| PHY input word register, registered staging write, flat compares | 4e0a19e | the framer path from the pins; 161.6 MHz out of context against 133.3 |
| no lookup read on a drop's bank | 5c00d45 | the drop-region compare in the read grants |
| bank pointer to the first read left waiting | 508ee94 | not timing: the rate frame's lone-port loss (review row D16) |
| generator span mask as a kept tree | 508ee94 | the shift chain behind the key RAM, out of context only |

## Run A: commit bb7c198 (reservation and SDRAM cuts, old PHY)

Seeds 2, 3 and 4 routed in 2,416 s, 3,030 s and 2,842 s of router1; seed 1 was stopped once the
others had given their paths.

| clock | target | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| `clk` (engine) | 50 MHz | 47.64 MHz | 49.43 MHz | 47.04 MHz |
| `sdr_clk` (SDRAM) | 142.857 MHz | 158.05 MHz | 186.92 MHz | 166.47 MHz |
| `bridge_clk` | 100 MHz | 99.47 MHz | 103.38 MHz | 103.07 MHz |
| `clk_osc` | 25 MHz | 206.36 MHz | 153.73 MHz | 212.90 MHz |

The SDRAM clock met on every seed. The engine clock was limited on all three by the same path,
which the reservation had not yet removed:

    clk-to-q  0.40 core.lookup.desc_cache.reserved
    routing   2.72 ... -> core.lookup.ports[1].port ... (lookup-port drop held by the reservation)
    ...       desc_cache reads_owed_next ... probe_take ... write_take      (install leg)
    routing   1.90 ... -> core.front.commit_now
    ...       core.front commit_lane, commit_found, commit_found_region
    routing   1.43 ... -> core.lookup.desc_cache.reserve_ok                  20.99 ns (seed 2)

The commit grant was still formed from the cache's `write_take`, whose install leg runs through the
whole bank arbitration, and the front's next choice masked the granted lane with that grant. In
28599ef the grant is `commit_valid && |reserved` and the choice is masked by the held choice, both
equal in every cycle to what they replaced.

## Run B: commit 3fcc10d (all timing cuts but the drop and pointer changes)

| clock | target | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| `clk` (engine) | 50 MHz | 54.25 MHz (+1.57 ns) | 56.47 MHz (+2.29 ns) | 57.54 MHz (+2.62 ns) | not finished |
| `sdr_clk` (SDRAM) | 142.857 MHz | 177.90 MHz | 182.35 MHz | 180.64 MHz | |
| `bridge_clk` | 100 MHz | 151.31 MHz | 175.32 MHz | 152.02 MHz | |
| `clk_osc` | 25 MHz | 195.92 MHz | 202.02 MHz | 189.86 MHz | |
| router1 | | 4,737 s | 3,678 s | 4,221 s | |

Every clock met on seeds 1, 2 and 3, with no hold violation (`fpga/pnr_report.py --log`). The
routed crossing check (`fpga/crossings.py`, rules in the Clock and Reset Plan, Crossing check)
passed on all three; its largest routed crossing delay was 4.17 ns against 7.00 ns, on the
`sdram_idle` synchronizer, and its largest Gray-pointer skew 0.81 ns. The engine's limiting paths:

- seed 1, 18.43 ns: a lane's head state through its decision logic and the front's decision
  selection back into the lane;
- seed 2, 17.71 ns: the front's `pick_region` (x 33) through the cache's row compare for owed reads
  (x 112) into the read grants and back to a lookup port's issue;
- seed 3, 17.38 ns: a lane's descriptor-write flag into the DMA's slot address.

The SDRAM clock's paths (5.5 to 5.6 ns against 7.0) run from the controller's refresh flag through
its take into clock enables near the DQ pins; the bridge clock's (5.7 to 6.6 ns against 10.0) from
the PHY's input word register through the shared compare.

## Run C: commit 508ee94 (the released design)

FIGURES TO COME

## Out of context

See `runs/ooc-units.md`, section After the timing cuts.

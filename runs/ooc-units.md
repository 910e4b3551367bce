# Out-of-context timing of the units

Each unit was synthesized alone (`yosys synth_ecp5 -nowidelut`) and placed and routed alone with
`nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context`, seed 1, with its clock
constrained a third faster than in the device: 15 ns (66.7 MHz) for engine logic, about 4.7 ns for
SDRAM-side logic and 7.5 ns for bridge-side logic. Tools: yosys 0.69, nextpnr 0.11.1. The runs
were made on the RTL as first integrated (commits e49a9e5 to 7c41e7e); `fpga/ooc.sh <module>
<period>` repeats one.

| unit | clock | Fmax | target | LUT4 | FF | EBR | met |
|---|---|---|---|---|---|---|---|
| fre_sched | clk | 77.4 MHz | 66.7 MHz | 4,346 | 1,868 | 2 | yes |
| fre_lane | clk | 88.3 MHz | 66.7 MHz | 3,653 | 2,015 | 4 | yes |
| fre_front (scheduler and four lanes) | clk | 74.8 MHz | 66.7 MHz | 18,780 | 10,061 | 18 | yes |
| fre_desc_cache (registered ports) | clk | 78.1 MHz | 66.7 MHz | 9,880 | 2,905 | 16 | yes |
| fre_xlat_cache (registered ports) | clk | 82.3 MHz | 66.7 MHz | 7,513 | 1,136 | 32 | yes |
| fre_dma | clk | 100.8 MHz | 66.7 MHz | 5,860 | 1,339 | 2 | yes |
| fre_dma | sdr_clk | 196.7 MHz | 214 MHz | | | | no |
| fre_sdram_ctrl | sdr_clk | 223.9 MHz | 214 MHz | 837 | 789 | 0 | yes |
| fre_async_fifo (64 x 16) | both | 306 / 344 MHz | 214 MHz | 168 | 125 | 0 | yes |
| fre_bridge_phy | clk / brg_clk | 191 / 158 MHz | 66.7 / 133 MHz | 554 | 281 | 2 | yes |
| fre_host_port | clk | 122 MHz | 66.7 MHz | 1,325 | 529 | 1 | yes |
| fre_regs | clk | 154 MHz | 66.7 MHz | 2,123 | 1,016 | 0 | yes |
| fre_trace | clk | 189 MHz | 66.7 MHz | 100 | 329 | 32 | yes |
| fre_clock_monitor | clk | 322.6 MHz | 66.7 MHz | | | | yes |
| fre_reset_control | clk_osc | 317.4 MHz | 33.3 MHz | | | | yes |

| fre_tracker | clk | 81.9 MHz | 66.7 MHz | 8,479 | 3,265 | 0 | yes |
| fre_lookup_port | clk | 82.6 MHz | 66.7 MHz | 2,338 | 2,278 | 0 | yes |
| fre_refill | clk | 84.8 MHz | 66.7 MHz | 2,291 | 1,221 | 0 | yes |
| fre_lookup_gen | clk | 91.0 MHz | 66.7 MHz | 571 | 579 | 4 | yes |
| fre_lookup_core (with both caches) | clk | 43.1 MHz after placement, not routed | 66.7 MHz | 42,825 | 20,562 | 64 | no |

The lookup core as a whole did not route within 35 minutes, so its figure is the placement
estimate. An earlier version placed at 36.7 MHz; choosing the committing lane a cycle ahead, a
two-slot issue buffer in each port and a registered translation write raised it to 43.1 MHz. The
worst path is not known, because nextpnr reports paths only after routing. The likely paths run
from a port's request through the cache bank arbiters to the grant and the wide load enables.

## Causes and fixes along the way

- fre_xlat_cache first ran at 57.9 to 62.0 MHz with the RAM address taken straight from the bank
  arbiter. Registering the RAM commands (read latency 4 instead of 3) brought it to 82.3 MHz.
- fre_front first ran at 55.6 MHz because a lane's refusal decision fed the front's decision
  arbiter combinationally. Refusals are now reported one cycle late, and commits stay in their
  grant cycle.
- fre_sdram_ctrl first ran at 145 MHz; registering the candidate commands brought it to 223.9 MHz.
- fre_dma misses 4.7 ns on its SDRAM side at 5.08 ns. The worst path is the SDRAM-side reset
  synchronizer fanning out to every reset pin on fabric routing, which out-of-context placement does
  not promote to a global network. With that reset taken from a port the logic alone reaches
  227.7 MHz. The full-device run decides whether the reset needs a global buffer.

## Not checked

Hold time was not analysed out of context. Each unit ran on one seed. The lookup core's inputs from
the lanes and the cache arbiters were not timed together until the full-device run.

## After the area reduction

The restructured units were timed again the same way, each on the commit named, with the SDRAM
side at 5.25 ns (190.5 MHz, a third above 142.857 MHz). A unit changed after its run is marked.

| unit | clock | Fmax | target | LUT4 | FF | EBR | commit | met |
|---|---|---|---|---|---|---|---|---|
| fre_desc_cache | clk | 84.35 MHz | 66.7 MHz | 4,469 + 4 CCU2C | 1,861 | 18 | 9cbfd66 | yes |
| fre_xlat_cache | clk | 102.33 MHz | 66.7 MHz | 3,709 + 5 CCU2C | 1,124 | 32 | 9cbfd66, arbitration changed after (01661ca) | yes |
| fre_lookup_port | clk | 94.7 MHz | 66.7 MHz | 1,963 with carry | 1,222 | 0 | 7d13551 | yes |
| fre_lookup_gen | clk | 83.5 MHz | 66.7 MHz | 405 with carry | 319 | 4 | 7d13551, offset register added after (82540bb) | yes |
| fre_refill | clk | 148.0 MHz | 66.7 MHz | 1,485 with carry | 582 | 0 | 7d13551 | yes |
| fre_dma | clk | 79.9 MHz | 66.7 MHz | 3,167 with carry | 1,486 | 2 | 58b4978 | yes |
| fre_dma_sdram | sdr_clk / clk | 213.5 / 251.8 MHz | 190.5 MHz | 488 with carry | 699 | 2 | 58b4978 | yes |
| fre_sdram_ctrl | sdr_clk | 203.0 MHz | 190.5 MHz | 772 with carry | 792 | 0 | 6e08f7f | yes, 0.32 ns slack |
| fre_sched | clk | 80.6 MHz | 66.7 MHz | 2,619 with carry | 1,735 | 3 | a228276 | yes |

The SDRAM side now meets its target because the controller's reset reaches 40 flops instead of 789
and the DMA's SDRAM side 115 instead of 511. `fre_dma` first fell to 65.5 MHz with the cheaper order
check, on a path through the requester pick's carry chain and an adder behind it; a pick without
carry logic fixed it. The controller's remaining slack lies on the path from a command candidate
through `write_start` to `write_done`.

## After the timing cuts

The units changed by the third routed attempt (`runs/pnr-third.md`) were timed again out of
context, each alone with `fpga/ooc.sh` on seed 1, against a third above its clock.

| unit | clock | Fmax | target | commit | met |
|---|---|---|---|---|---|
| fre_front (scheduler and four lanes) | clk | 69.56 MHz | 66.7 MHz | bb7c198 | yes, 0.62 ns slack |
| fre_desc_cache | clk | 83.97 MHz | 66.7 MHz | 508ee94 | yes |
| fre_lookup_gen | clk | 92.47 MHz | 66.7 MHz | 508ee94 | yes |
| fre_sdram_ctrl | sdr_clk | 211.19 MHz | 190.5 MHz | 508ee94 | yes |
| fre_dma_sdram | sdr_clk / clk | 216.26 / 298.69 MHz | 190.5 MHz | 508ee94 | yes |
| fre_bridge_phy | brg_clk / clk | 161.60 / 233.54 MHz | 133.3 MHz | 508ee94 | yes |
| fre_lookup_core (both caches, tracker, ports, generators, refill) | clk | 64.52 MHz | 66.7 MHz | 508ee94 | no, -0.50 ns |

The lookup core ran at 59.35 MHz at bb7c198, on the commit grant through the cache's install
arbitration (fixed in 28599ef), then at 61.59 and 64.65 MHz on the ports' read requests through the
drop-region and row compares into the read grants and back into the ports' issue. Granting no read
on a drop's bank (5c00d45) brought it to 71.67 MHz with owed reads decided without the row compares;
with the row compares back (508ee94, review row D16) it runs at 64.52 MHz, limited by a generator:
the key table's block-RAM output, which has no output register (4.10 ns clock to output), through
the span mask into `mask_raw`, 15.50 ns. The span mask is built as a kept tree, but the LUT mapper
still chains the nibble terms. Registering the key or storing the span's top bit with the key
would remove the path; neither was made. In the whole device the lookup core's paths are not the
limit (Run B of the third routed attempt, 17.71 ns against 20 ns at worst).

## After the shared reads

The lookup core was timed with `fpga/ooc.sh fre_lookup_core 15` (seed 1, static placer, nextpnr
0.11.1, yosys 0.69) before and after the shared reads of the caches (Engine Specification,
Translation cache and Descriptor read arbitration), the runs side by side on a shared machine.
`ooc.sh` stops when nextpnr reports the failed clock, so the figures and paths were read from each
run's `report.json` with `fpga/pnr_report.py --out-of-context` and the report's critical path.

| commit | Fmax | placer estimate | TRELLIS_COMB | TRELLIS_FF | worst path |
|---|---|---|---|---|---|
| ead41f0 | 60.39 MHz (-1.56 ns) | 50.45 MHz | 33,070 | 13,178 | refill staging, descriptor install and probe arbitration, read ordering, read grant, a port's `issue_fire`, 16.56 ns |
| 912fbdc | 57.40 MHz (-2.42 ns) | 51.09 MHz | 33,284 | 13,178 | the same, with the shared grant after the read ordering, 17.42 ns |
| f6c27e2 | 63.69 MHz (-1.04 ns) | 54.69 MHz | 33,312 | 13,178 | a port's `exit_kind` through its exit, list and bounce logic to the next-pointer RAM's read register, 15.70 ns |

At ead41f0 the worst path took the descriptor cache's read ordering after the install and commit
decision:

    clk-to-q  0.40   0.40 refill.stage_key_TRELLIS_FF_Q_13
    logic     0.18   7.82 probe_valid_LUT4_D_Z_LUT4_C_1_Z_LUT4_D_Z_LUT4_Z_2
    logic     0.18  10.00 desc_cache.third_LUT4_Z_D_LUT4_Z_C_LUT4_Z_A_..._LUT4_Z_1
    logic     0.18  13.85 desc_cache.request_active_TRELLIS_FF_Q_2_DI_LUT4_Z_D_LUT4_B_Z_LUT4_Z_2
    logic     0.18  16.44 ports[0].port.issue_fire_LUT4_D

At 912fbdc the owners of each RAM port, chosen by the region compares after the ordering, added two
levels to it. At f6c27e2 the reads of each bank and the reads without the pending write's row are
ordered in parallel, from registered inputs and the row compare, and owed reads, the write and the
probe only select a result, so the path leaves the caches. The translation cache's row compare for
a pair runs beside its bank compare and is not on the worst path of any run.


# First routed run of the reduced design

After the area reduction (`runs/area-reduction.md`) the whole design went through `make pnr` on
seeds 1 to 4 side by side, from the netlist of commit 54a995c: `synth_ecp5 -nowidelut`, then
`nextpnr-ecp5 --85k --package CABGA756 --speed 8 --placer static --seed n` with
`fpga/fre_top.lpf` and the SDRAM-side region of `fpga/floorplan.py`. The engine and SDRAM resets
ride global networks through `DCCA`. Tools: yosys 0.69, nextpnr 0.11.1.

Seed 3 routed in 3,117 s of router1. Seeds 1, 2 and 4 still had 17,000 to 41,000 arcs to route
after 75 minutes and were stopped once seed 3 had given its paths and the fixes below were made, so
they have no routed figures. A fifth run with `--router router2` (seed 1, four threads) diverged
from 8,620 overused wires at its tenth iteration to 9,689 at its twenty-second and was stopped.

## Resources

| resource | first run (`runs/pnr-first.md`) | this run |
|---|---|---|
| combinational cells (`TRELLIS_COMB`) | 76,613 (91 %) | 49,262 (59 %) |
| flip-flops | 33,551 | 23,016 |
| block RAM | 119 | 122 |
| distributed-RAM write cells (`TRELLIS_RAMW`) | | 364 |
| global networks (`DCCA`) | 5 | 7 |

## Clocks, seed 3

| clock | target | after placement | routed | slack |
|---|---|---|---|---|
| `clk` (engine) | 50 MHz | 37.85 MHz | 44.27 MHz | -2.59 ns |
| `sdr_clk` (SDRAM) | 142.857 MHz | 118.93 MHz | 150.33 MHz | 0.35 ns |
| `brg_clk` (bridge) | 100 MHz | 86.72 MHz | 89.65 MHz | -1.15 ns |
| `clk_osc` | 25 MHz | 140.37 MHz | 202.84 MHz | 35.07 ns |

The SDRAM clock now meets its target: the controller and the DMA's SDRAM side sit in their region
beside the pins (3,039 cells), and their reset leaves a global buffer. nextpnr reported no hold
violation. Routing took 52 minutes against a stall at 115,000 arcs in the first run.

## Limiting paths and the fixes that followed

Engine clock, 22.59 ns (47 steps):

    clk-to-q  0.40 core.front.lanes[3].lane.read_cmd_valid ... (lane state)
    routing   1.56 ... lanes[3].lane.read_fire ... chunks_issued ... read_pick_state ... read_pick_half
    routing   0.64 ... core.dma.lane3_read_cmd_bursts ... (carry chain)
    routing   0.92 ... core.dma.check_select ...
    routing   0.67 ... core.front.lanes[1].lane.read_fire
    routing   1.52 ... core.dma.sdram_side.command_fifo.write_take ...
    routing   1.91 ... core.dma.lane3_read_cmd_address ... (carry chain)

A lane's read choice was combinational from its state, and the DMA's order check and grant
depended on it and fed back into the lanes' fire logic in the same cycle. The fix gives each lane a
read-command register: the choice is loaded into it and presented from it, so the DMA sees flops
(commit 8dcaa32). It adds one cycle to each state and page-list read; the specification's
visibility derivation becomes 147 of 150 cycles (150 in the order of review row D11).

Bridge clock, 11.16 ns (81 steps): from the PHY's hunt logic through a 32-bit carry chain into
the write data of its staging RAM. The SYNC check added a constant to the previous word and
compared the sum with the incoming word in the same cycle. The sum is now taken as the previous
word arrives and held in a register (commit 8dcaa32).

## Second run, after the two cuts

The netlist of commit 64e0a64 (the two cuts above, and the lookup port's input queue and replay
share) went through the same flow on seeds 1 to 4 side by side. Seeds 1, 2 and 3 routed, in 2,570
s, about 2,600 s and about 3,400 s of router1; seed 4 was still routing when this record was
written.

| clock | target | seed 1 | seed 2 | seed 3 |
|---|---|---|---|---|
| `clk` (engine) | 50 MHz | 48.91 MHz (-0.44 ns) | 44.33 MHz | 45.76 MHz |
| `sdr_clk` (SDRAM) | 142.857 MHz | 145.56 MHz (+0.13 ns) | 133.85 MHz | 142.13 MHz |
| `brg_clk` (bridge) | 100 MHz | 99.33 MHz (-0.07 ns) | 93.75 MHz | 99.09 MHz |
| `clk_osc` | 25 MHz | 219.11 MHz | 238.89 MHz | 224.52 MHz |

nextpnr reported no hold violation on any of the three. The routed configuration of seed 1 packs with
`ecppack --compress` in 3 s; the bitstream is not kept, since the design misses two clocks.

The engine clock is now limited by the commit path (20.44 ns, 33 steps): a lane's decision feeds
the front's probe and commit selection, the descriptor cache's bank arbitration takes the write
(`write_take`) in the same cycle, and its grant returns through the front's `commit_now` to the
lanes' commit and decision logic.

    clk-to-q  0.40 core.front.lanes[1].lane.decide ...
    routing   3.57 ... core.front.probe_decision_region ...
    routing   2.36 core.lookup.desc_cache.write_take ... -> core.front.commit_now
    routing   2.11 core.front.commit_now -> core.front.lanes[2].lane.commit_grant ...
    routing   1.30 ... -> core.front.lanes[1].lane.invalidate[1] ...

Commits stay in their grant cycle by design (Engine Specification, Lane Paths), so the next cut is
to present the chosen commit to the cache from a register and take the grant a cycle later, which
moves the commit by one cycle and needs the visibility derivation and the protocol models again.
The bridge clock misses by 0.07 ns on the path from a data input register through the PHY's check
compare into the staging RAM's write data, which a registered compare result would remove.

The placement of seed 1 is in `img/pnr-reduced-placement.png` (see the Floorplan).

## Not checked

No seed meets every clock, so the seed requirement is not met. The routed crossing check needs
the detailed timing report, which these runs were started without, so the crossing delays were
not checked against the Clock and Reset Plan; `make crossings-static` finds every synchronizer in
its table.

# Place and route after the shared reads and the install and doorbell cuts

Commit cd9cf72 meets every clock on all four seeds, hold included. The release run repeated the
place and route on 677dad1, whose RTL adds only the refill unit's live-entry compare, with every
clock met again (`runs/release-checks-second.md`). `make pnr-seeds` ran seeds 1 to 4 side by side (`synth_ecp5
-nowidelut`, `nextpnr-ecp5 --85k --package CABGA756 --speed 8 --placer static`, `fpga/fre_top.lpf`
and the SDRAM-side region of `fpga/floorplan.py`), yosys 0.69 and nextpnr 0.11.1, in 33 min of
wall time on a machine shared with simulations. Router1 took 1,410 s on seed 4.

    seed   role       result        bridge_clk              clk          clk_osc          sdr_clk
    1      other      pass     150.65 / 100.00   55.45 /  50.00  165.10 /  25.00  182.12 / 142.86
    2      other      pass     146.50 / 100.00   54.50 /  50.00  191.79 /  25.00  178.60 / 142.86
    3      other      pass     148.77 / 100.00   52.75 /  50.00  214.18 /  25.00  188.01 / 142.86
    4      committed  pass     151.95 / 100.00   53.52 /  50.00  181.52 /  25.00  165.02 / 142.86

    committed seed 4: pass; other seeds meeting every clock: 3 of 3; PASS
    hold: no min-delay violation after routing (build/fpga/pnr-4.log)

The packed design takes 56,786 of 83,640 combinational cells (54,424 LUT4 after packing), 26,575
flip-flops and 146 of 208 block RAMs.

## What closed it

At e22b244 the placer estimated the engine clock at 39 to 43 MHz and no routed run finished
(`runs/pnr-fourth.md`). Three changes lie between:

| change | commit | lookup core alone |
|---|---|---|
| before (ead41f0) | | 60.39 MHz |
| install offered from registers, install grant registered; doorbell guard registered | 17c1da7, 2bbc0e3 | 65.57 MHz |
| shared reads, the descriptor cache's two candidate orders formed in parallel | 912fbdc, f6c27e2 | 63.69 MHz |
| both (cd9cf72) | | 62.79 MHz |

The lookup core figures are out of context (`fpga/ooc.sh fre_lookup_core 15`, seed 1), against the
66.7 MHz aim, which none of them meets (`runs/ooc-install-doorbell-cuts.md`, `runs/ooc-units.md`).
The placer estimated the engine clock of cd9cf72 at 42.24 to 44.95 MHz, and the router then gave
52.75 to 55.45 MHz, so the estimate was again no guide.

## Limiting paths

| seed | engine path | delay | of it routing |
|---|---|---|---|
| 1 | a port's issue through the descriptor cache's read grant into another port's issue | 18.03 ns | 14.76 ns |
| 2 | a lane's dispatch through its latency count and invalidate tail into its commit grant | 18.35 ns | 15.07 ns |
| 3 | a lane's retirement into a port's next-pointer RAM | 18.96 ns | 15.42 ns |
| 4 | a lane's dispatch through its latency count and invalidate tail into its commit grant | 18.69 ns | 15.41 ns |

The SDRAM clock of seed 4 is limited by the controller's write start (6.06 ns against 7.0), the
bridge clock by the PHY's bus state into `bridge_wr_n`. The placement of seed 4 is in
`img/pnr-fifth-placement.png` (see the Floorplan).

## Not run here

The routed crossing check, the I/O check and the bitstream of this run were not run from this
build; the release run repeats the place and route from a clean checkout and runs them. The
interface budgets keep the routed I/O figures of their own run.

# Place and route after the lookup forward-progress change

The change of the lookup side (128 lookups a port, miss entries, lists, install pins, retry reads,
the refill gate on writing entries, valid words, the crossing descriptor pins) does not close
timing. The last design that met every clock is 3e9a0a5 (`runs/pnr-third.md`). Every run below used
nextpnr-ecp5 0.11.1 with the committed flow (`make pnr-seeds`, `--placer static`), on a machine
shared with simulations.

| Commit | Run | Engine clock | Other clocks |
|---|---|---|---|
| 667c666 (valid words, DMA take count, registers, no lookup change) | seed 4 routed | 52.05 MHz (+0.79 ns) | SDRAM 191.31, bridge 168.69, oscillator 199.56 MHz, no hold violation |
| f10d82c | seeds 1 to 4, placer estimate | 27.74, 38.99 (seed 2 routed), 34.99, 31.60 MHz | |
| e22b244 | seeds 1 to 4, placer estimate | 39.37, 42.78, 40.03, 40.76 MHz | SDRAM 118.85 to 154.15 MHz estimated |
| e22b244 | lookup core out of context, seed 1 routed | 57.69 MHz against 66.7 | |

At 667c666 the engine's worst path ran in the queue scheduler, from the context RAM's unregistered
block-RAM output through the new doorbell guard's subtraction to the ring-load flop.

At f10d82c seed 2 routed at 38.99 MHz, and nextpnr stopped with an error. Its worst path took 25.65
ns from a port register through the refill unit's staging and pin logic, the descriptor cache's
install arbitration and the refill unit's install grant, then through the combinational done into
a port's exit, list and next-pointer logic:

    clk-to-q  0.40  0.40 Source core.lookup.ports[3].port.entry_pinned[3]_..._TRELLIS_FF_DI_1.Q
    logic     0.18 10.39 Source core.lookup.desc_cache.write_take_LUT4_Z_1.F
    logic     0.18 14.04 Source core.lookup.refill.install_fire_LUT4_Z.F
    logic     0.18 15.27 Source core.lookup.ports[0].port.refill_done_LUT4_Z_3.F
    logic     0.18 23.98 Source core.lookup.ports[3].port.woken_tail_next_..._LUT4_Z.F

Commit e22b244 sends the done and the pin announcement from registers. The lookup core alone then
routed at 57.69 MHz with a path of 17.33 ns that stays between the refill unit and the descriptor
cache: the refill unit's staged line and pins, the cache's install arbitration (owed reads, probes)
to its grant, and the install grant to the enables of the refill unit's pin registers. In the whole
device the placer estimates this at 39 to 43 MHz. The next cut is to take the install grant into a
register before it updates the pin table, slots and staging, and to present the install from
registers only; the queue scheduler's doorbell guard needs its own cut as well.

A trial of that cut, not kept, registered the install grant in the refill unit and took the
install in the next cycle. Seven short cases passed with it (`smoke`, `random_mixed`, `miss_rate`,
`refill_discard_loaded`, `refill_gate_write_start`, `engine_reset_first_lookup`,
`pin_three_ports`), but the lookup core alone still routed at 57.47 MHz: the worst path (17.40 ns)
moved to the translation cache's read arbitration, from the descriptor cache's owed reads through
the ports' translation read requests and the retry priority, chained over the four ports, to a
RAM bank's enable. The lookup core needs both cuts, and more, before the whole device can close.

The routed runs of e22b244 were still in the router when the work stopped, so no routed figure, no
crossing check and no bitstream exist for the final RTL, and the placement picture of the Floorplan
is still that of 3e9a0a5.

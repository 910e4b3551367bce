# Out-of-context timing of the install and doorbell cuts

Two paths of the engine clock were cut in the RTL, and the lookup core and the front were timed out
of context before and after with `fpga/ooc.sh <module> 15` (15 ns, a third above the engine clock),
seed 1, `--placer static`, yosys 0.69 and nextpnr-ecp5 0.11.1. The before runs are at ead41f0 and
the after runs at 2bbc0e3, one nextpnr for each core, on a machine shared with simulations.

| unit | commit | placement estimate | routed | worst path | met |
|---|---|---|---|---|---|
| fre_lookup_core | ead41f0 | 50.45 MHz | 60.39 MHz | 16.56 ns | no, -1.56 ns |
| fre_lookup_core | 2bbc0e3 | 58.88 MHz | 65.57 MHz | 15.25 ns | no, -0.25 ns |
| fre_front | ead41f0 | 60.16 MHz | 69.78 MHz | 14.33 ns | yes, 0.67 ns |
| fre_front | 2bbc0e3 | | 70.87 MHz | 14.11 ns | yes, 0.89 ns |

## Refill install

At ead41f0 the refill unit formed its install valid from the staged line, the discard bit and the
compare of the staged position with the pin table, and the caches' install grant enabled the pin
table, the slots, the staging and the done. The lookup core's worst path ran from the staged key
through that compare, the descriptor cache's install and read arbitration and a read grant into a
port's issue:

    clk-to-q  0.40  0.40 Source refill.stage_key_TRELLIS_FF_Q_13.Q
    logic     0.18  1.44 Source refill.stage_position_LUT4_C_Z_LUT4_D_Z_LUT4_Z_1_D_LUT4_Z_1_D_LUT4_Z_2.F
    logic     0.18 10.00 Source desc_cache.third_LUT4_Z_D_LUT4_Z_C_LUT4_Z_A_..._LUT4_Z_1.F
    logic     0.18 16.44 Source ports[0].port.issue_fire_LUT4_D.F
    setup     0.00 16.56 Source ports[0].port.issue_fire_LUT4_D_Z_TRELLIS_FF_DI.DI

From 17c1da7 the install is offered from two registers, set in the cycle in which the line becomes
staged, so the offer keeps its cycle (seven cycles after the last beat). The caches' grant reaches
only those registers and a register of the grant, and the pin, the slot, the staging and the done
follow one cycle later. The done reaches the ports one cycle later than before, the next line is
staged one cycle later, and the refill, pin-wait and clear-lookup bounds of the Engine
Specification grew by a few cycles. The pin lifetime is counted from the take of the pin, so its
figures are unchanged.

The worst path at 2bbc0e3 still starts at the staged key, now as the install region presented to
the descriptor cache. It runs through the compare of the install row with the ports' read lines, the
owed-read priority and the read pick into a port's issue, 15.25 ns:

    clk-to-q  0.40  0.40 Source refill.stage_key_TRELLIS_FF_Q_14.Q
    logic     0.18  2.14 Source desc_cache.command_address_b_TRELLIS_FF_Q_16_DI_..._LUT4_Z.F
    logic     0.18  3.39 Source desc_cache.reads_owed_next_LUT4_Z_1_C_..._LUT4_Z.F
    logic     0.18 11.74 Source desc_cache.third_LUT4_Z_B_LUT4_D_Z_LUT4_C_Z_LUT4_Z_1.F
    logic     0.18 15.13 Source ports[2].port.issue_fire_LUT4_D_Z_LUT4_Z.F
    setup     0.00 15.25 Source ports[2].port.issue_fire_LUT4_D_Z_TRELLIS_FF_DI.DI

The install grant no longer appears on the lookup core's worst path. The rest of this path lies in
the descriptor cache's read grant and the ports' issue stage.

## Doorbell guard

At ead41f0 the doorbell guard subtracted the consumer index, read from the context block RAM
without an output register, from the doorbell's index and used the outcome for the row write, the
ready ring and the queued bit in the same cycle. The front's worst path was that subtraction into
the context RAM's write data:

    clk-to-q  4.26  4.26 Source sched.context_ram.memory.0.1.DOB1
    logic     0.18  5.66 Source sched.row_LUT4_Z_11.F
    logic     0.35  7.13 Source sched.context_ram.write_data_..._CCU2C_S1$CCU2_COMB1.FCO
    logic     0.18 13.18 Source sched.context_ram.write_data_LUT4_Z_12.F
    setup     0.18 14.33 Source sched.context_ram.memory.0.1.DIA11

From 2bbc0e3 the guard's outcome, the row and the index are registered, and the write, the ring
push and the queued bit follow in the next cycle. The operation chosen behind a doorbell writes
nothing. The front's worst path is now in a lane, from a dispatch valid through the head status
and the decision to the commit grant register, 14.11 ns, and no scheduler path is on it.

## Tests

`make lint` passes at 2bbc0e3. `make sim TB_JOBS=3` there gave 88 passed and 1 failed, with the two
listed misses unchanged. The failure was `reserve_probe_drop`, whose fetch stall no longer moved the
probe across the commit choice after the doorbell change (0 of the 2 required rounds). Stall starts
of 69 to 73 cycles after the doorbells reach it again, and be5456b moves the start from 68 to 71
(4 rounds). At be5456b the short list gives 89 passed, 0 failed, with the same two listed misses.

The refill model (`model/refill.m`) now writes the line at the grant and takes the pin and sends the
done in the next cycle, with no other install and no merge into the slot in between.
`make model LIMIT=900` at be5456b gave every result as expected:

| run | result | states | time |
|---|---|---|---|
| `refill_descriptor` | pass | 166,916 | 6 s |
| `refill_both_shared` | pass | 198,960 | 7 s |
| `refill_translation_three_pins` | pass | 163,198 | 7 s |
| `refill_joins` | pass | 1,579,095 | 60 s |
| `refill_pair` | pass | 2,005,201 | 72 s |
| `refill_pair_three_pins` | pass | 2,362,683 | 84 s |
| `refill_translation` | fail (listed miss): lookup on region a replays without bound | 171,614 | 6 s |
| `refill_translation_pinned` | fail: no progress in a cycle without stalls | 60,996 | 2 s |

Every other broken refill variant fails as before (`refill_merge`, `refill_join`, `refill_pin`,
`refill_no_crossing`, `refill_crossing_both`, `refill_retry`, `refill_two_losses`).

## Not checked

Each run used one seed. The whole device was not placed and routed, so the engine clock in the
device is not known for these commits, and hold time was not analysed out of context. The
translation cache's read arbitration, which the earlier trial found on the worst path, was not
changed here.

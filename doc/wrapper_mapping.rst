Wrapper Mapping
===============

Every memory array, synchronizer, clock gate and the register-clock divider of the engine is
instantiated through one of the wrappers below. In this prototype each wrapper is behavioural
Verilog that Yosys maps to ECP5 resources. In the silicon flow the body of each wrapper is
replaced by the library cell or compiled macro named in the table, and the ports stay as they
are. The engine must therefore rely only on what both implementations guarantee, which is what
the simulation model gives. Where the behaviour is undefined the simulation model returns X.

Mapping
-------

==================  ============================================  ==============================================
Wrapper             FPGA prototype                                Silicon flow
==================  ============================================  ==============================================
``fre_ram_sdp``     DP16KD in 512 x 36 pseudo dual-port mode,     two-port register file or SRAM macro
                    two blocks for 512 x 72; instances of 16 or   (one read port, one write port)
                    32 rows in TRELLIS_DPR16X4 distributed RAM
                    (16 x 4 each), read register in flip-flops
``fre_ram_tdp``     DP16KD in 1,024 x 18 true dual-port mode,     dual-port SRAM macro
                    four blocks for 1,024 x 72, READBEFOREWRITE
``fre_ram_dc``      DP16KD in 512 x 36 pseudo dual-port mode      two-port SRAM macro with independent read and
                    with separate read and write clocks           write clocks
``fre_sync``        chain of TRELLIS_FF, kept apart by the        library synchronizer cell, or flops marked
                    ``keep`` attribute                            don't-touch, with the MTBF of the library
``fre_reset_sync``  two TRELLIS_FF with asynchronous clear        library reset synchronizer
``fre_clkdiv``      toggle flop, used as clock enable             the same toggle flop driving the clock enable
                    ``reg_tick`` on ``clk``
``fre_clkgate``     falling-edge TRELLIS_FF and a LUT AND         integrated clock-gating cell (latch and AND)
==================  ============================================  ==============================================

Arrays of a few words (the bridge PHY's packet staging, the doorbell queue, the register block's
key data) are plain flops in both flows and do not go through a wrapper. Yosys maps some of them to
distributed RAM here, which changes nothing at their ports.

Block counts are for the default sizes and were read from ``synth_ecp5`` of each wrapper alone.
Wider or deeper instances are built by Yosys from the same modes. The memories carry the
attribute ``no_rw_check``, which tells Yosys that collisions are undefined, so it never adds
bypass logic around a block.

Where the two can differ
------------------------

=================  ==========================================================================================
Case               Behaviour
=================  ==========================================================================================
read during write  ``fre_ram_sdp``: a read of the row written in the same cycle is undefined (X in
                   simulation). ``fre_ram_tdp``: a port that writes returns undefined read data, and a port
                   that reads or writes the row that the other port writes in the same cycle gets undefined
                   data (X), and two writes of one row leave it undefined. ``fre_ram_dc``: a read of a row
                   close in time to its write is undefined and is not modelled, because no cycle relation
                   exists between the clocks. The crossing FIFO never reads a row that may be being written.
                   The DP16KD returns old or new data depending on its mode, and a silicon macro may return
                   either, a mixture or garbage.
read enable low    ``read_data`` holds its last value on every memory, in both implementations.
reset              No memory wrapper has a reset. Neither the array nor the read register is cleared, so
                   state that must clear on reset is rewritten by a sweep of the rows after reset (both
                   caches) or held in flops outside the wrappers.
initial contents   Configuration clears every DP16KD and every flop, so the FPGA starts with zeros. A silicon
                   SRAM and an unreset flop start with random contents, and the simulation model with X.
                   The engine must not read a row before writing it, except where the result is discarded.
X propagation      X appears only in simulation. The FPGA returns a defined but arbitrary value.
                   Verilator, which is two-state, randomizes or zeroes X according to its ``--x-assign``
                   and ``--x-initial`` options, so the four-state check runs in Icarus.
synchronizers      Simulation shows no metastability. ``STAGES`` sets the depth, default 2, and must be 2
                   or more. A silicon library may need 3 stages at its clock rates.
clock divider      ``reg_tick`` is high in every second ``clk`` cycle from the first cycle after reset. It
                   stays a clock enable in silicon, because the register block counts the engine's event
                   pulses and makes one-cycle strobes (``queue_config_write``, ``key_write_valid``) on
                   every ``clk`` edge, so on a gated clock it would miss pulses and double strobes.
clock gate         The simulation model is a latch that is transparent while ``clk`` is low. The FPGA
                   version replaces the latch with a falling-edge flop and sends the clock through a LUT,
                   which is not fit for a clock tree, so the wrapper is not used in this release.
=================  ==========================================================================================

Synchronizer attributes
-----------------------

The flops of ``fre_sync`` and ``fre_reset_sync`` carry ``keep``, ``async_reg`` and
``fre_sync_stage``. Yosys copies the attributes of the process onto the flip-flop cells, and
``keep`` stops it from merging two synchronizers that sample the same signal. Two ``fre_sync``
instances on one input keep four separate flops after ``synth_ecp5``, and all four are found by
``select a:fre_sync_stage``. A timing script finds every crossing by that attribute.

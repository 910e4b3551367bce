# First run of the release checks

The release checks were built and run one by one on the design and testbench of commit 12a0bb3,
with the scripts of the `release` branch (commits 6445a4f to 35576ad). `make release` as a whole
was not run, because full-device place and route does not route yet. The machine was shared and
heavily loaded (load average 20 to 50 on 15 cores), so wall times are long.

| Check | Result | Figure |
|---|---|---|
| Line coverage, short and full frames (`make coverage`) | pass | 98.8 % (3,219 of 3,259 lines, 42 runs); short frames alone 98.7 % |
| Smoke case on the synthesized netlist (`make netlist-smoke`) | fail | `sdram_cke` is a constant unknown in the netlist, and the link never comes up |
| Four-state run of the short frames (`make sim-icarus`) | fail | 36 passed, 2 timed out; no unknown control output in the 36 complete logs |
| Negative control of the four-state check | pass | an LED forced unknown fails `smoke` at cycle 622 |
| Crossing check on the routed test design (`make crossings-selftest`) | pass | passes as built, 10 of 10 broken inputs fail |
| Every synchronizer in the crossing table (`make crossings-static`) | fail | 9 of 28 synchronizers are in no row |
| Pads of the packed design (`io-check`) | pass | 107 port bits on their balls with LVCMOS33 |

## Line coverage

The coverage build and the 42 runs took 8.5 minutes with three runs at a time. Every case passed.
Verilator counts the statements of a block or branch that ran; continuous assignments carry no
points.

| Unit | Lines | Covered | Share | Uncovered |
|---|---|---|---|---|
| `fre_trace` | 52 | 46 | 88.5 % | trigger sources ECC, refusal and fault; end of capture |
| `fre_host_port` | 285 | 267 | 93.7 % | `DECODE_DISCARD` and the `link_lost` exits of the decoder states |
| `fre_lookup_core` | 152 | 146 | 96.1 % | probe drop, shift of a full lane buffer |
| `fre_regs` | 176 | 171 | 97.2 % | `visibility_clear`, queue index read, default reads |
| `fre_lookup_gen` | 94 | 92 | 97.9 % | two clears of output and offset valid |
| `fre_lookup_port` | 292 | 289 | 99.0 % | shift of a full input queue |

All 23 other units with line points are fully covered. The check was seen to fail on a 99 %
bound, on a run folder without `coverage.dat` and on a damaged coverage line.

## Netlist smoke case

The netlist of `make synth` keeps 65 of the 93 internal nets that the testbench probes. The other
28 are combinational and vanish in LUT mapping (`lane_decision`, `decision_queue`,
`lookup_valid`, `response_address`, `desc_read_grant` and others), so the probes read an RTL copy
that runs on the same pins. Run against another RTL copy in place of the netlist, the smoke case
passed with no pin difference in Icarus (905,911 samples) and in Verilator (905,877).

In Icarus the netlist differed from the first sample:

```
tb: error at cycle 2: netlist differs from the RTL at the sdram edge: pins 01000000000000000000000000, RTL 01f0001ZzzzzzzzzzzzzzzzzZe, netlist 0Xf0001ZzzzzzzzzzzzzzzzzZe
```

The netlist drives both inputs of the `sdram_cke` output register with `1'hx`. In
`fre_sdram_ctrl` the register is set to 1 in its reset branch and never assigned otherwise.
`read_slang` turns such a register into an undefined constant, where `read_verilog` gives the
constant 1, as a five-line module reproduces. On the board the pin would most likely sit low and
the SDRAM would never start. Assigning `sdram_cke` in the running branch as well, or driving the
pin from a constant, removes the case. A search of the RTL for other registers that are assigned
only under reset found none.

With that input tied to 1 in a scratch copy of the netlist, the Verilator run still failed. The
bridge strobes differ once every domain is out of reset, and the link never comes up:

```
netlist: bridge_rd_n differs in 327680 samples from cycle 131480
netlist: bridge_oe_n differs in 327639 samples from cycle 131480
host: error at cycle 181223: no sync reply
case: error in tests/cases/smoke.case line 0: ID reads 00000000, the link never came up
```

The first internal difference seen is the bus state of `fre_bridge_phy`, which leaves idle one
engine cycle before the RTL's, and `sync_pending` of the netlist's host port never rises. The testbench's
models of `IDDRX1F`, `ODDRX1F` and `DELAYG` are not the cause: the RTL with those models in its
pads passes `smoke` in 11,550 cycles, as without them. Whether the bridge port of the netlist
differs from its RTL, or a model of the ECP5 cells behaves differently in Verilator, has not been
traced. An Icarus run of the same scratch netlist had not finished after 2 hours of CPU time.

`make netlist-smoke` on the netlist as synthesized, at commit 8ba95b7, built in 26 minutes and ran
231,223 engine cycles in 286 s before the watchdog ended it:

```
netlist: sdram_cke differs in 634214 samples from cycle 131460
netlist: bridge_rd_n differs in 327680 samples from cycle 131480
netlist: bridge_oe_n differs in 327639 samples from cycle 131480
netlist: 634214 pin samples compared with the RTL, 634214 differ
```

| Simulator | Build | Run |
|---|---|---|
| Icarus 13 | 21 to 44 min, 354 MB | 995 engine cycles in 3.5 min; the smoke case needs 142,501 |
| Verilator 5.046 (`-j 4`) | 40 to 42 min | 231,223 engine cycles in 363 s (637 a second) |

The netlist keeps the power-up hold of 65,536 oscillator cycles, so about 131,500 of the 142,501
cycles of the smoke case pass before every domain is out of reset. Verilator is the default of
`make netlist-smoke`.

## Four-state run

In Icarus 36 of the 38 short cases pass, with the reference model. `r8_visibility` and
`random_mixed` ran into the 7,200 s limit of the runner and left no log; they are the two stalls of
known issue 6. The lookup generators keep the testbench's progress counter moving, so the watchdog
never ends these runs. None of the 36 complete logs reports an unknown control output after
reset. The whole run took 132 minutes with three runs at a time.

## Crossings

The crossing check was developed on `tests/cases/crossings/crossing_pair.v`, a word FIFO from a
142.857 MHz clock to a 50 MHz clock, one level back through `fre_sync` and a reset released through
`fre_reset_sync`, placed and routed out of context with each clock set by `ctx.addClock`.

```
signal          instance                  kind  from      to        bits  delay  skew  bound  status
slow reset      slow_reset                reset fast_clk  slow_clk     2   1.18  0.09      -  ok
``toggle``      toggle_sync               data  slow_clk  fast_clk     1   0.91     -   7.00  ok
words           words.read_pointer_sync   data  slow_clk  fast_clk     4   0.94  0.10   7.00  ok
words           words.write_pointer_sync  data  fast_clk  slow_clk     4   0.97  0.25   7.00  ok
```

Each broken input fails: a row removed, a row with no routed path, the section renamed, the net
timings or the clock constraints removed from the report, a write-pointer bit raised to 7.5 ns,
an unparsed delay, a truncated report, a netlist without the stage attribute, and a synchronizer
flop without it.

On the synthesized netlist of the whole design the static check finds nine synchronizers that
the crossing table of the Clock and Reset Plan does not list: `core.dma.engine_link_reset`,
`core.dma.link_sync`, `core.dma.ready_sync`, `core.dma.sdram_link_reset`, `core.dma.taken_sync`
(three bits), `core.dma.warm_sync`, `core.host.link_reset`, `core.host.link_sync` and
`core.phy.reset_sync`.

## Not run

Place and route of the four seeds, the routed crossing check of the whole design, hold analysis
and the bitstream were not run, since the design does not route yet. `make full-sim` was not run
on its own; the four full frames ran in the coverage build and passed the reference model with
the figures of the last full-length run (628,500 registrations a second in `r7_rate`, 0.500
lookups a cycle on every port of both rate frames, largest visibility 100 cycles).

## Re-run on the merged design

At commit b007285 (after the area reduction and the new cases), line coverage over the short and
full frames was 99.2 % (3,068 of 3,092 lines, 61 runs), `make crossings-static` found 28
synchronizers in the 19 rows of the crossing table with no problem, and `make io-check` passed
for all 107 port bits. The netlist smoke case failed as before on the bridge strobes; the four
seeds, the routed crossing check and `make release` end to end were not run.

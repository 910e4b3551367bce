Interface Timing Budgets
========================

Both external interfaces are single data rate and every signal is registered in its I/O cell.
The SDRAM data pins (DQ) have plain flops in the I/O cell for the input, the output and the output
enable, which nextpnr packs there from fabric flops marked ``syn_useioff``. Their pad buffers are
instantiated (BB), because nextpnr drives the tristate pin of an inferred buffer through an
inverter, which keeps the enable flop out of the cell. Every other output is registered by ODDRX1F with both data
inputs equal, and the bridge inputs by IDDRX1F, using its rising-edge output ``Q0``, behind a
DELAYG. nextpnr packs an input flop into the I/O cell only where the pad drives it directly, so the
bridge inputs cannot drop IDDRX1F while they need the delay line, and a DQ pin cannot mix an input
flop with ODDRX1F in one I/O cell.

Device figures that are not fixed by the design are assumptions, marked *(assumed)*. The SDRAM
figures are those of a typical SDR SDRAM of speed grade -7, the bridge figures those of an
FT601-class USB FIFO bridge, and the FPGA figures are estimates for LVCMOS33 on an ECP5 of speed
grade 8. The figures that the routed design gives are collected in `Routed figures`_.

SDRAM
-----

The controller runs on ``sdr_clk`` (142.857 MHz, T = 7.0 ns). The SDRAM clock is forwarded
through an ODDRX1F clocked by ``sdr_clk_shifted``, which lags ``sdr_clk`` by the phase φ. The
output registers of the clock and of the command, address, DQM and DQ pins all sit in the I/O
cells of their pins and share the clock-to-pad path, so that path cancels except for its spread
between pins. The spread figure also covers the difference between the DQ output flop and
ODDRX1F.

=====================================================  ================  ===========
Figure                                                 Value             Source
=====================================================  ================  ===========
clock period                                           7.0 ns            design
SDRAM access time from clock, CL 3 (t\ :sub:`AC`)       5.4 ns max        (assumed)
SDRAM output hold (t\ :sub:`OH`)                        2.7 ns min        (assumed)
SDRAM input setup, command and data (t\ :sub:`IS`)      1.5 ns            (assumed)
SDRAM input hold, command and data (t\ :sub:`IH`)       0.8 ns            (assumed)
FPGA output register to pad (t\ :sub:`OB`)              1.5 to 3.0 ns     (assumed)
spread of t\ :sub:`OB` between pins, with clock skew    0.6 ns            (assumed)
FPGA pad to input register (t\ :sub:`IB`)               0.8 to 1.5 ns     (assumed)
FPGA input register setup / hold                       0.2 / 0.3 ns      (assumed)
board trace, each way, lengths matched                 0.3 to 0.5 ns     (assumed)
=====================================================  ================  ===========

Writes and commands. A command registered at edge k of ``sdr_clk`` is captured by the SDRAM at
its own clock edge k, which arrives φ later than the data. Setup needs φ ≥ 1.5 + 0.6 = 2.1 ns and
hold needs 7.0 − φ ≥ 0.8 + 0.6, so φ ≤ 5.6 ns.

Reads. Data launched by SDRAM clock edge j is valid at the FPGA input register from

- latest arrival: φ + 3.0 + 0.5 + 5.4 + 0.5 + 1.5 = φ + 10.9 ns after ``sdr_clk`` edge j,
- earliest change: 7.0 + φ + 1.5 + 0.3 + 2.7 + 0.3 + 0.8 = φ + 12.6 ns after edge j.

The window is 1.7 ns wide and must contain a ``sdr_clk`` edge with its setup and hold. Edge
j + 1 (7.0 ns) is too early for any φ ≥ 2.1 ns. Edge j + 2 (14.0 ns) needs φ ≤ 14.0 − 0.2 − 10.9
= 2.9 ns and φ ≥ 14.0 + 0.3 − 12.6 = 1.7 ns.

Together the window for φ is 2.1 to 2.9 ns. The PLL sets φ in steps of 0.219 ns (one eighth of
the 1.75 ns VCO period), and φ = 2.406 ns (123.75 degrees, ``CLKOS_CPHASE`` 2 and
``CLKOS_FPHASE`` 3 against ``CLKOP_CPHASE`` 1) is the step nearest the middle.

=====================  ===========
Path                   Margin
=====================  ===========
command, write setup   0.31 ns
command, write hold    3.19 ns
read setup             0.49 ns
read hold              0.71 ns
=====================  ===========

The read margins are small and rest on assumed figures. If the data sheet values move the
window, φ is moved in the same steps, and a read window that closes altogether is reopened by
capturing on edge j + 2 with an input delay (DELAYG) on DQ.

Read latency. ``SDRAM_READ_LATENCY`` counts controller cycles from a READ command leaving
``sdram_*`` to its first word at ``sdram_dq_in``:

=====================================================================  =====
Step                                                                   Cycle
=====================================================================  =====
READ on ``sdram_*``                                                    0
output register, SDRAM captures READ at its edge 1                     1
data launched by SDRAM edge 1 + CL − 1 = 3, for edge 4                 3
DQ input flop of the I/O cell samples the word at edge 3 + 2           5
=====================================================================  =====

``fre_top`` sets ``SDRAM_READ_LATENCY`` to 5. The input flop presents its sample at the edge that
takes it, so the latency rests on no internal stage of an I/O primitive, and the simulation
model in ``fre_pad_input`` is the flop itself. The SDRAM model of the testbench takes the plusarg
``+sdram_read_latency``, 5 by default. A value of 6 holds the read data back one cycle, as an
input register with an alignment stage would. At commit cd7c166, with 5 every short case passed,
and with 6 all 59 short entries of that list failed early, because every word of a read is taken
a cycle early: 57 at their first decision, which names region 0, and two at a completion that does
not match its request.

The DQ output enable of each pin is registered in the tristate register of its I/O cell. The
controller registers the enable in the same cycle as the first word of a write burst, so both
leave their I/O cells at the same ``sdr_clk`` edge, and the first word is driven once the
buffer's enable time has passed, which must stay within t\ :sub:`OB` plus the 0.31 ns of write
setup margin *(assumed)*. The controller leaves one idle cycle on DQ at every change of direction,
which covers the enable and disable times of the buffers.

Bridge
------

The bridge chip drives ``bridge_clk`` at 100 MHz (T = 10.0 ns). It enters at a primary clock
pin, and the same clock edge launches and captures at both ends. The FPGA figures below are
referred to the ``bridge_clk`` pad and include the clock insertion delay.

=========================================================  ================  ===========
Figure                                                     Value             Source
=========================================================  ================  ===========
clock period                                               10.0 ns           design
bridge output valid after CLK (DATA, BE, RXF_N, TXE_N)     1.0 to 7.0 ns     (assumed)
bridge input setup / hold (DATA, BE, RD_N, WR_N, OE_N)     1.0 / 0.5 ns      (assumed)
TXE_N high, shortest pulse                                 4 cycles          (assumed)
FPGA clock pad to output pad                               2.5 to 6.0 ns     (assumed)
FPGA input setup / hold at the pad, no input delay         0.0 / 2.7 ns      (assumed)
FPGA input setup / hold at the pad, DELAYG SCLK_ZEROHOLD   1.5 / 0.0 ns      (assumed)
board trace, each way                                      0.3 ns            (assumed)
=========================================================  ================  ===========

The clock and the data travel the same board distance from the bridge chip, so at the FPGA pads
the data changes 1.0 to 7.0 ns after the clock edge.

- Input setup: 10.0 − 7.0 − 1.5 = 1.5 ns.
- Input hold: 1.0 − 0.0 = 1.0 ns with the zero-hold delay. Without it the hold margin is
  1.0 − 2.7 = −1.7 ns, so every bridge input goes through DELAYG in SCLK_ZEROHOLD mode.
- Output setup at the bridge chip: the FPGA clock pad sees the edge 0.3 ns after the bridge
  chip, and the data arrive 0.3 + 6.0 + 0.3 = 6.6 ns after the bridge edge, so the margin is
  10.0 − 6.6 − 1.0 = 2.4 ns.
- Output hold at the bridge chip: 0.3 + 2.5 + 0.3 − 0.5 = 2.6 ns.

The global-clock insertion delay is inside the FPGA clock-to-pad figure, and the output setup
keeps 2.4 ns with it, so no PLL is needed to deskew ``bridge_clk``. A deskew PLL would be
needed if the clock-to-pad time exceeded 10.0 − 0.6 − 1.0 = 8.4 ns. The data and byte-enable
output enable goes through a fabric flop, which synthesis merges into one for the 36 pins, so
the bridge PHY must leave a turnaround cycle after OE_N before the FPGA drives the bus. The I/O registers add one cycle on the
way out and, with the IDDRX1F alignment stage *(assumed)*, two cycles on the way in
(``BRIDGE_INPUT_LATENCY``).

Routed figures
--------------

nextpnr times the fabric paths into and out of the I/O cells, and the enable path up to the
tristate pin of the I/O cell. It carries every global network, the clocks' included, at zero
delay, and it does not time the paths between an I/O cell and its pad. The figures below come
from the routed reports of the committed seed 4, at 3e9a0a5 and at 576eb21, which has the DQ input
and output flops in the I/O cells but still the fabric DQ enable. They are delays after the
launching clock edge at the flop, without clock insertion.

=====================================================  ================  ================  ============
Path                                                   3e9a0a5           576eb21           Limit
=====================================================  ================  ================  ============
SDRAM DQ output enable flop to the tristate pins (32)  2.08 to 5.00 ns   2.17 to 4.94 ns   none
bridge data and BE output enable flop to the tristate  2.14 to 3.60 ns   2.30 to 3.77 ns   none
pins (36)
fabric flops to the SDRAM output registers             0.46 to 3.69 ns   0.87 to 3.49 ns   7.0 ns
DQ input registers to the controller's read register   1.12 to 1.91 ns   1.06 to 1.87 ns   7.0 ns
fabric flops to the bridge output registers            0.85 to 2.11 ns   0.99 to 1.98 ns   10.0 ns
=====================================================  ================  ================  ============

The enable paths end at the I/O cell, where nextpnr stops. They are untimed paths in the report
(``<async>``), so no constraint holds them, and the enable time of the output buffer comes on top
of them. Up to 576eb21 the 32 DQ enables came from one fabric flop through two LUTs (the inversion
of synthesis's tristate buffer and that of nextpnr's I/O packing). The SDRAM takes the first word
of a write burst at its clock edge, which needs the bus driven t\ :sub:`IS` before
φ + t\ :sub:`OB`, at most 2.41 + 1.5 − 1.5 = 2.41 ns after the FPGA edge. That enable reached the
tristate pins up to 5.00 ns after the edge, before the buffer's enable time, so the first word
of every write burst was not on the bus in time at the slowest pins. The simulation has no such
delay and did not show it. The enable now sits in the tristate register of each DQ cell (see
`SDRAM`_), which no routed run has yet covered.

On the bridge the chip takes a word at the edge after the one that launches it. The enable
arrives at most 0.3 + 3.77 + 0.3 ns after the bridge edge, plus the clock insertion delay and the
buffer's enable time, so those two may add up to 10.0 − 1.0 − 4.37 = 4.63 ns *(assumed)*.

nextpnr cannot give the following, so they stay assumed:

- the clock insertion delay from the clock pin or PLL output to the I/O cells, because the global
  networks count as zero delay,
- the clock-to-pad time of the output registers (t\ :sub:`OB`) and its spread between pins,
- the pad-to-register time and the setup and hold of the input registers,
- the enable and disable times of the output buffers.


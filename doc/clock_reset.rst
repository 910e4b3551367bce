Clock and Reset Plan
====================

The FPGA top level (``fre_top``) derives two clocks from the 25 MHz board oscillator through
two PLLs and receives a third clock from the bridge chip. A reset controller on the oscillator
clock produces one reset for each clock domain. Every reset is asserted asynchronously and
released through ``fre_reset_sync`` in its own domain.

Clocks
------

============================  ===========  ============================================  ==========================================
Clock                         Frequency    Source                                        Logic
============================  ===========  ============================================  ==========================================
``clk_osc``                   25 MHz       board oscillator, ball C5 (ULC_GPLL0T_IN)     reset controller, PLL references,
                                                                                         bridge chip reset pin
``clk``                       50 MHz       PLL A, CLKOP                                  engine core, bridge clock monitor
register clock                25 MHz       ``reg_tick`` from ``fre_clkdiv`` on ``clk``   register bus, as a clock enable
``sdr_clk``                   142.857 MHz  PLL B, CLKOP                                  SDRAM controller, SDRAM I/O registers
``sdr_clk_shifted``           142.857 MHz  PLL B, CLKOS, 2.406 ns after ``sdr_clk``      forwarded SDRAM clock (``sdram_clk``)
``brg_clk`` (``bridge_clk``)  100 MHz      bridge chip, ball P28 (PCLKT3_1)              bridge FIFO protocol, bridge I/O registers
============================  ===========  ============================================  ==========================================

``brg_clk`` stops whenever the host cable is pulled. The bridge I/O budget (see *Interface
Timing Budgets*, section *Bridge*) closes with the clock taken straight from a primary clock pin,
so ``brg_clk`` has no PLL. A PLL on this clock would also keep running, without lock, after
the reference stops, and the clock monitor would then need the lock signal to see a pulled cable.

PLL settings
------------

Both PLLs use CLKOP feedback. The phase of CLKOS is set by ``CLKOS_CPHASE`` in steps of one VCO
period and ``CLKOS_FPHASE`` in eighths of it, counted from the CLKOP setting.

=====  ========  =========  =========  ===========  ===========  ===========  =============================
PLL    CLKI_DIV  CLKFB_DIV  CLKOP_DIV  PFD          VCO          CLKOP        CLKOS
=====  ========  =========  =========  ===========  ===========  ===========  =============================
A      1         2          12         25.000 MHz   600.0 MHz    50.000 MHz   disabled
B      7         40         4          3.571 MHz    571.4 MHz    142.857 MHz  142.857 MHz, CPHASE 2, FPHASE 3
=====  ========  =========  =========  ===========  ===========  ===========  =============================

PLL A has ``CLKOP_CPHASE`` 5 and PLL B has ``CLKOP_CPHASE`` 1. The CLKOS phase of PLL B is one
VCO period plus three eighths later than CLKOP, which is 1.75 ns + 0.656 ns = 2.406 ns
(123.75 degrees). The VCO range of the device is 400 MHz to 800 MHz and the smallest PFD
frequency is 3.125 MHz, so PLL B runs with 14 % margin on its PFD. One PLL cannot produce both
50 MHz and 142.857 MHz, because their lowest common VCO frequency (1,000 MHz) is out of range.

nextpnr places PLL A at the upper-left corner (``EHXPLL_UL``), where the oscillator ball is its
dedicated input, and PLL B at the lower-left corner (``EHXPLL_LL``), next to the SDRAM data
banks, where the oscillator reaches it through the clock network.

Reset domains
-------------

====================  ============  ==============================================  ==================================================
Reset                 Domain        Asserted by                                     Released
====================  ============  ==============================================  ==================================================
system (``ready``)    ``clk_osc``   configuration, reset button, loss of lock of    65,536 oscillator cycles (2.6 ms) after the button
                                    either PLL                                      is released and both PLLs are locked
``rst_n``             ``clk``       system reset                                    after the system reset, once ``sdram_idle`` has
                                                                                    been seen high
``sdr_rst_n``         ``sdr_clk``   configuration, loss of lock of either PLL,      65,536 oscillator cycles (2.6 ms) after both PLLs
                                    never the reset button                          are locked (``sdram_ready``)
``brg_rst_n``         ``brg_clk``   system reset, or the clock monitor finding      after the monitor has seen the bridge clock
                                    ``brg_clk`` stopped                             toggle steadily for 256 engine cycles
``bridge_reset_n``    bridge chip   system reset only                               with the system reset, retimed on ``clk_osc``
====================  ============  ==============================================  ==================================================

Each release passes through the two flops of ``fre_reset_sync`` in the domain it releases. The
engine and SDRAM resets then pass through a ``DCCA`` (``fre_global_buffer``) onto a global
network, because each reaches thousands of flops and on fabric routing its fan-out limited the
SDRAM side to 196.7 MHz out of context.

The RTL clears its flops on ``negedge rst_n``. Synthesis (``dfflegalize`` in ``synth_ecp5``)
accepts only flops with an active-high reset, so it maps each of them to a ``TRELLIS_FF`` whose
clear pin (``LSR``, ``LSRMUX`` ``LSR``, ``SRMODE`` ``ASYNC``) is active high and puts an inverter in
front of that pin. The slice's own ``LSR`` inversion is not used. With the reset on the global
network active low, this inverter was one LUT after the buffer, and that LUT drove the clear pins
on fabric routing. ``fre_top`` therefore inverts each reset ahead of its buffer, so the global
network carries it active high, and the inversion behind the buffer cancels the one that synthesis
adds. The synthesized netlist has no LUT between either buffer and its flops:

======  ================================  ================================  ==================================
Reset   Clear pins at 3e9a0a5             Clear pins on the buffer output   Clear pins behind a LUT
======  ================================  ================================  ==================================
engine  5,961, behind one inverting LUT   5,961                             6, the link reset synchronizers of
                                                                            the DMA (4) and the host port (2)
SDRAM   43, behind one inverting LUT      42                                4, the DMA link reset synchronizer
======  ================================  ================================  ==================================

The LUTs that remain combine the reset with that of another domain, which a link reset needs. The
SDRAM side has one flop fewer than before, because the read pipeline is a stage shorter (see
*Interface Timing Budgets*, section *SDRAM*).

nextpnr times the release on the clear pins. It treats ``LSR`` as a data input of the flop's own
clock with a setup time (0.29 ns), launched at the second stage of ``fre_reset_sync``, and makes no
recovery or removal check of its own. nextpnr promotes both buffered resets to global networks
(``rst`` and ``sdr_rst``) and, like the clocks' global networks, counts them at zero delay, so the
report shows the release up to the buffer input and not the network's own delay or its skew
against the clock. The routed reports of seed 4 give:

======  =========================================  =========================================
Reset   3e9a0a5, behind the inverting LUT          576eb21, on the buffer output
======  =========================================  =========================================
engine  5,961 pins, 1.99 to 7.76 ns after ``clk``  5,965 pins, 2.57 to 2.66 ns after ``clk``
SDRAM   43 pins, 1.78 to 2.62 ns after             42 pins, 1.70 to 1.79 ns after
        ``sdr_clk``                                ``sdr_clk``
======  =========================================  =========================================

The run of 576eb21 met every clock with no hold violation (engine 55.64 MHz, SDRAM 168.24 MHz,
bridge 148.13 MHz), and the routed crossing check passed on it. Its netlist was synthesized before
the pads' I/O cell flops moved into ``fre_pad_flop``, which changes their names and nothing else,
and its generators still had a key register stage with four cleared flops, since removed.

The oscillator domain itself has no reset. Its few flops take their power-on state from
configuration, and its synchronizers for the button, the PLL lock and ``sdram_idle`` run
without reset. The bridge chip reset pin (``bridge_reset_n``) follows the system reset, retimed
on ``clk_osc``, and nothing else drives it low.

The reset controller counts two holds of the same length side by side, one for the system reset
(``ready``) and one for the SDRAM reset (``sdram_ready``). Both start from zero at configuration
and whenever the synchronized lock of either PLL is low, and only the system hold also restarts
while the button is pressed. At power-up both counts therefore start in the same cycle and both
resets are released together, and a press of the button restarts the system hold alone. The hold
length is the parameter ``RESET_HOLD_CYCLES`` of ``fre_top``, which a testbench can shorten.

At the top level the resets act as follows:

- The system reset resets the oscillator, engine and bridge domains and the bridge chip, and
  not the SDRAM domain.
- The engine reset is only asserted together with the system reset. Its release waits for
  ``sdram_idle`` (synchronized to ``clk_osc``), so that no SDRAM command accepted before the
  reset can complete after the engine has restarted. It also resets the clock monitor, which
  then reports the bridge clock stopped and holds the bridge domain in reset until the clock
  has been seen steady again.
- The SDRAM reset is asserted only at configuration and at a loss of lock of either PLL, which
  also assert the system reset. A press of the reset button does not reach the SDRAM domain, so
  for the SDRAM side a press is an engine reset alone. The controller finishes the burst it has
  taken, keeps refreshing through a press of any length and is not initialized again, and the
  SDRAM keeps its contents.
- The bridge reset is asserted alone when the bridge clock stops. The engine and SDRAM
  domains keep running. The bridge chip is not reset, neither then nor when the clock returns,
  because its clock need not run while it is in reset and the monitor would see a second pull.
  Words that the chip kept over the pull are discarded by the bridge PHY, which hunts for the
  host's SYNC after every reset. The behaviour of the core under each reset is given in the
  specification.

Bridge clock monitor
--------------------

In the bridge domain a two-bit counter toggles a flop every fourth ``brg_clk`` cycle, so the
flop changes every 40 ns (two engine cycles). The toggle flop is reset by the system reset
through its own ``fre_reset_sync`` in the bridge domain, never by ``brg_rst_n``, so it runs
while the bridge domain is held in reset. In the engine domain the flop is sampled through
``fre_sync``. When no change is seen for 16 engine cycles (320 ns, eight expected changes) the
clock counts as stopped, ``bridge_alive`` falls and ``brg_rst_n`` is asserted. ``bridge_alive``
rises again after 256 engine cycles without such a gap, and ``brg_rst_n`` is then released two
``brg_clk`` cycles later.

A toggle at every ``brg_clk`` edge would not do. Its 50 MHz square wave sampled at 50 MHz
aliases to a slow beat and can look constant for thousands of cycles while the clock runs.

Clock-domain crossings
----------------------

==============================  ===============  ===============  ====================================================
Signal                          From             To               Method
==============================  ===============  ===============  ====================================================
``reset_button_n``              pin              ``clk_osc``      ``fre_sync`` (``reset_control.button_sync``)
PLL lock (A and B)              PLLs             ``clk_osc``      ``fre_sync`` (``reset_control.locked_sync``)
``sdram_idle``                  ``sdr_clk``      ``clk_osc``      ``fre_sync`` (``reset_control.idle_sync``)
system, engine, SDRAM reset     ``clk_osc``      each domain      ``fre_reset_sync`` (``engine_reset``,
                                                                  ``sdram_reset``, ``oscillator_reset``)
bridge reset                    ``clk_osc``,     ``brg_clk``      asynchronous assertion, release by ``fre_reset_sync``
                                ``clk``                           (``bridge_reset``)
monitor toggle reset            ``clk_osc``      ``brg_clk``      ``fre_reset_sync`` (``monitor_reset``)
monitor toggle                  ``brg_clk``      ``clk``          ``fre_sync`` (``bridge_monitor.toggle_sync``)
DMA commands, write data        ``clk``          ``sdr_clk``      ``fre_async_fifo`` in the core
SDRAM read data, acknowledges   ``sdr_clk``      ``clk``          ``fre_async_fifo`` in the core
bridge packets, both ways       ``brg_clk``      ``clk``          ``fre_async_fifo`` in the core
DMA link reset, engine end      ``sdr_clk``      ``clk``          ``fre_reset_sync`` (``core.dma.engine_link_reset``)
DMA link alive                  ``sdr_clk``      ``clk``          ``fre_sync`` (``core.dma.link_sync``) on
                                                                  ``link_alive``, which the link reset clears
SDRAM initialized               ``sdr_clk``      ``clk``          ``fre_sync`` (``core.dma.ready_sync``)
DMA link reset, SDRAM end       ``clk``          ``sdr_clk``      ``fre_reset_sync`` (``core.dma.sdram_side.link_reset``)
DMA link open, SDRAM end        ``clk``          ``sdr_clk``      ``fre_sync`` (``core.dma.sdram_side.link_open_sync``) on
                                                                  ``link_open``, which the link reset clears
warm start                      ``clk``          ``sdr_clk``      ``fre_sync`` (``core.dma.sdram_side.warm_sync``)
return space taken, Gray        ``sdr_clk``      ``clk``          ``fre_sync``, three bits (``core.dma.taken_sync``)
host link reset                 ``brg_clk``      ``clk``          ``fre_reset_sync`` (``core.host.link_reset``)
host link ready                 ``brg_clk``      ``clk``          ``fre_sync`` (``core.host.link_sync``) on
                                                                  ``link_ready``, which the link reset clears
bridge PHY reset                ``clk``          ``brg_clk``      ``fre_reset_sync`` (``core.phy.reset_sync``)
==============================  ===============  ===============  ====================================================

``sdr_clk`` and ``sdr_clk_shifted`` come from one PLL, but nothing crosses between them. The
only load of ``sdr_clk_shifted`` is the output register of ``sdram_clk``, whose data inputs are
constant.

Crossing check
--------------

Every synchronizer flop carries the attribute ``fre_sync_stage`` (and ``keep``), which survives
synthesis on the ``TRELLIS_FF`` cells, so the stages of every synchronizer are found in the
netlist by attribute rather than by name. ``make crossings SEED=n`` traces the input of each
first stage back through the logic of the synthesized netlist to the flops, pins and hard-block
outputs that drive it, and chooses the rule by what it finds. Routed delays come from the
nextpnr report of the full place and route (``--report`` with ``--detailed-timing-report``).
Each synchronizer must match a row of the crossing table by its module, instance and clocks, and
each row must match at least one synchronizer. A row ends in a pass with its worst figure or in
a failure that names the reason, and no crossing is skipped.

=============  =============================================  ===============================================
Rule           Input of the first stage                       Check
=============  =============================================  ===============================================
timed          flops of one other clock                       routed delay below one period of the faster
                                                              clock, and for several bits the skew below the
                                                              same period
pin            a device pin                                   routed delay below one destination period
own clock      a flop of the destination clock, cleared       routed delay below one destination period, and
               asynchronously by a reset synchronizer of      the input of that reset synchronizer comes from
               that clock which the synchronizer does not     the clock of the From column
               share
hard pin       ``LOCK`` outputs of the PLLs only              structural, these pins have no timing arc
global buffer  a path through a ``DCCA``                      routed delay as for timed, given only when the
                                                              report lists the buffer input net and the
                                                              global net, and a failure otherwise
reset          the asynchronous input of ``fre_reset_sync``   structural, as below
=============  =============================================  ===============================================

One period of the faster clock is never longer than a destination period, and it also keeps the
skew of a Gray-coded pointer within one source period, so at most one bit is in flight at a
destination edge. The bounds are 7.0 ns for the crossings with ``sdr_clk`` (``link_open``
among them), 10.0 ns for the bridge crossings, 20.0 ns for the link flags of ``clk`` and 40.0 ns
for the reset button.

A reset synchronizer has no routed bound, because its input is asserted asynchronously by design
and only its release is retimed. It passes when both stages clear asynchronously (``SRMODE``
``ASYNC``) from one net, the first stage takes a constant, that net reaches nothing but clear
pins of reset synchronizers and flops of its own single source clock, and the clocks that drive
it are those of the From column, apart from the destination clock itself. The system reset net
also reaches the synchronous clear of ``idle_seen``, a flop of ``clk_osc`` like ``ready``, which
is an ordinary path of that clock.

The link flags ``link_alive`` and ``link_ready`` are flops of ``clk``, and ``link_open`` is a flop
of ``sdr_clk``. Each changes asynchronously only when its link reset asserts from another domain
(the SDRAM or bridge domain for the first two, the engine domain for ``link_open``), so the report
shows their synchronizers as paths of their own clock and the row names the clock that asserts the
clear. The PLL lock outputs are untimed in nextpnr, since every port of ``EHXPLLL`` has the timing
class ``TMG_IGNORE``, and the report has no entry for ``reset_control.locked_sync``. A lock changes
only at power-up and at a loss of lock, so its routing has no bearing on the crossing, and the
check confirms that nothing else feeds that synchronizer.

Three properties of the nextpnr report shape the check. The report names clocks after their
global nets (``$glbnet$bridge_clk$TRELLIS_IO_IN``), which are mapped to the clock table through
the names in its Clock column, and each constraint must equal the frequency given there. It
gives one launch clock for each net, that of its first sink, and lists a sink reached from
several clocks once for each clock without naming them. Launch clocks are therefore taken from
the netlist, a launch that the report does name must agree with it, and the worst of the
entries of a sink counts as its delay. The inputs of
``core.dma.sdram_side.link_reset``, ``core.host.link_reset`` and ``core.phy.reset_sync`` are of
this kind. Finally, a net is listed only where it ends at a register, which the input of a
global buffer never does, and the paths of the report carry the global net at zero delay. The
engine and SDRAM resets reach the link reset synchronizers through their ``DCCA`` buffers, which
the reset rule covers, and no data synchronizer has a global buffer in its input.

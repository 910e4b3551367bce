Floorplan
=========

The design is placed on the LFE5U-85F (CABGA756) by nextpnr with the static placer. Only the SDRAM
side is constrained to a region; every other unit is placed freely around the block-RAM rows that
its memories need. This page gives the fixed resources, the constraints and where the units land.

Device resources
----------------

The logic array spans columns 2 to 124 and rows 2 to 93 in the tile coordinates of the Trellis
database. Block RAM lies in four horizontal rows of tiles, at rows 22, 46, 70 and 82, and the DSP
rows at 10, 34 and 58 are unused, because no unit uses multipliers.

.. list-table::
   :header-rows: 1

   * - Resource
     - Location
     - Used by
   * - I/O banks 6 and 7, left edge, rows 26 to 89
     - column 0
     - SDRAM clock, command, address, data and masks
   * - I/O banks 2 and 3, right edge, rows 47 to 80
     - column 126
     - bridge clock, data, byte enables and control
   * - I/O bank 7, oscillator ball C5
     - column 0, row 11
     - ``clk_osc`` into PLL A
   * - I/O bank 0
     - top edge
     - reset button and status LEDs
   * - PLL A (``EHXPLL_UL``)
     - upper-left corner
     - ``clk`` (50 MHz)
   * - PLL B (``EHXPLL_LL``)
     - lower-left corner
     - ``sdr_clk`` and ``sdr_clk_shifted`` (142.857 MHz)
   * - block-RAM rows
     - rows 22, 46, 70, 82
     - caches (90 blocks), lane page-list buffers (16), trace (32), scheduler, host port, DMA
       return FIFO and generators' key tables
   * - global networks
     - centre spines
     - the five clocks and the engine and SDRAM resets (``DCCA``), seven of 16; each reset is
       buffered in the polarity of the clear pins, which the global network reaches directly (see
       the Clock and Reset Plan, Reset domains)

Constraints
-----------

``fpga/floorplan.py`` runs in nextpnr before placement (``--pre-place``). It creates the region
``sdram_side`` from column 1 to 18 and row 22 to 92, beside the SDRAM pins and PLL B, and confines
to it the logic and flip-flop cells whose names begin with ``core.sdram.`` (the SDRAM controller)
or ``core.dma.sdram_side.`` (the SDRAM-clock half of the DMA with the crossing FIFOs). Block RAMs
are not confined, because the region holds no full block-RAM row of its own. Cell names come from
yosys's flattening, which names a cell after a net it drives, so a few cells at the boundary of the
two units can carry another unit's prefix. The script stops the run when no cell matches.

The clock pins and PLLs are fixed by the pin plan (see the Pin and Bank Plan), and the I/O registers
sit in the I/O cells of their pins. nextpnr's ``set_false_path`` has no effect and is not used.

Placement of the routed design
------------------------------

.. image:: ../runs/img/pnr-sixth-placement.png

The picture shows the committed seed (4) of commit c5704b1, which meets every clock (see the run
record of the third release checks), drawn by ``fpga/placement_plot.py`` from the
routed design, one colour a unit: scheduler orange, lanes and front end yellow, tracker vermilion,
descriptor cache dark blue, translation cache light blue, refill pink, lookup ports and generators
green, DMA purple, SDRAM controller and the DMA's SDRAM side red, bridge and host port dark grey,
registers light grey, trace brown. The white lines are the block-RAM rows.

The SDRAM controller and the DMA's SDRAM side hold their region on the left edge, between the
SDRAM pins, with the engine side of the DMA beside them. The lanes fill the lower half around the
page-list buffers, with the scheduler below them. The lookup ports and their generators take the
top of the die and the right edge, and the tracker the middle of the upper half. The two copies
of the translation cache take the block-RAM rows of the upper left and of the middle right, and
the descriptor cache the middle block-RAM rows. The host port and the bridge PHY lie near the
bridge pins on the lower right, with the registers beside them. The limiting engine path of the
committed seed runs from the front's translation-write queue through the translation cache's
own-entry compare and write-port choice, the refill unit's install and a port's retry state into
another port's stage-T hold: 3.28 ns of logic and 16.05 ns of routing.

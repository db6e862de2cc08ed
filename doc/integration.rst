Oboe-HHD integration notes
==========================

``hhd`` is a flat hard block with thirteen ``fakeram_256x64`` macros inside,
120.528 um wide and 179.820 um tall. The scrubbing ASIC instantiates it once
per 200GbE port. Every functional pin is on the west edge, beside the parser
and the policer, in the order given in the plan, section West-edge pin order.
The hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the
constraints of both modes) are built by ``make views``.

Clocks
------

- ``clk`` runs at 1.1 GHz. ``axi_clk`` must be ``clk`` divided by two, with
  rising edges aligned with rising edges of ``clk`` at the block's pins.
- The block has no synchronizer between the two clocks. The chip must keep
  the skew between the ``clk`` and ``axi_clk`` pins within 20 ps at every
  corner, and check it in its own timing. The block's timing already carries
  that 20 ps as extra uncertainty on every path between the two clocks.
- Both clocks must run during either reset.

Resets
------

- ``rst_n`` and ``axi_rst_n`` are asynchronous and active low. Each must be
  held low for at least 16 cycles of its own clock.
- Each acts 2 to 3 cycles of its clock after the pin falls. No port accepts or
  offers a transfer while the logic behind it is in reset.
- After ``rst_n`` rises the block clears its counters for 512 cycles, with
  ``desc_ready`` low, before it takes the first descriptor.
- Either reset may be applied alone. The outcome of each is given in the
  interface note, section Resets.

Interfaces
----------

- The descriptor port is valid/ready and may be held by the parser for any
  time. ``desc_ready`` is high in at most every other cycle.
- The verdict port has no ready. The policer must take a verdict in every
  cycle in which ``verdict_valid`` is high.
- The register port is AXI4-Lite with a 16-bit address and 32-bit data, on
  ``axi_clk``. Protection bits are not used.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside the block
   * - ``desc_valid``, ``desc_data``
     - Input delay 364 ps after ``clk``
   * - ``desc_ready``, ``verdict_valid``, ``verdict_data``
     - Output delay 410 ps before ``clk``
   * - ``s_axi_*``
     - Input and output delay 910 ps against ``axi_clk``
   * - ``scan_*``
     - Shift mode: 2 ns on each side of the 10 ns shift cycle. In
       functional mode they carry the descriptor and verdict budgets

Scan
----

The block has 8 scan chains between ``scan_in[7:0]`` and ``scan_out[7:0]``,
shifted with ``scan_en`` high and both clocks at 100 MHz. ``scan_en`` must be
low in functional mode.

Power
-----

The block's supply pins are the VDD and VSS straps on M8 and M9. The chip's
grid must connect to them on M9. The static drop inside the block is at most
3% of the supply on each rail, and the block's share of a chip-level IR budget
must be taken from that figure.

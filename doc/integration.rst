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
- The block has no synchronizer between the two clocks. Its own timing
  carries 20 ps of extra uncertainty on every path between them, for the skew
  between its two clock pins.
- Both clocks must run during either reset.

The skew between the ``clk`` and ``axi_clk`` pins of every instance must stay
within 20 ps, in both modes and at every corner. The chip must check this in
its own timing, with propagated clocks, because the paths between the two
clocks lie inside the block and are not in its Liberty views. At each corner,
the late arrival of a rising edge at either pin, less the early arrival of the
coinciding rising edge at the other pin, must be at most 20 ps in both
directions.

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

Pins
----

The pin order was frozen with the RTL, as given in the plan, section
West-edge pin order. Bit 0 of every bus is northmost. The pins alternate
between M4 and M6 down the whole column, so where a bus has two layers the
first is that of bit 0. Every pin is 0.240 um deep from the die edge. The
table below was printed by ``scripts/port_timing.py --def`` from the final DEF
of the signed-off layout (commit becae3c, run signoff-2). The y figures are
pin centres above the die's south edge.

.. list-table:: West edge, north to south
   :header-rows: 1
   :widths: 20 16 10 10 12 22

   * - Port
     - Bits, north first
     - Direction
     - Layers
     - Width (um)
     - Centre y (um)
   * - ``s_axi_awaddr``
     - [0] to [15]
     - input
     - M4, M6
     - 0.024, 0.032
     - 177.372 to 166.864
   * - ``s_axi_awvalid``
     -
     - input
     - M4
     - 0.024
     - 166.140
   * - ``s_axi_awready``
     -
     - output
     - M6
     - 0.032
     - 165.456
   * - ``s_axi_wdata``
     - [0] to [31]
     - input
     - M4, M6
     - 0.024, 0.032
     - 164.748 to 142.928
   * - ``s_axi_wstrb``
     - [0] to [3]
     - input
     - M4, M6
     - 0.024, 0.032
     - 142.236 to 140.176
   * - ``s_axi_wvalid``
     -
     - input
     - M4
     - 0.024
     - 139.452
   * - ``s_axi_wready``
     -
     - output
     - M6
     - 0.032
     - 138.768
   * - ``s_axi_bresp``
     - [0] to [1]
     - output
     - M4, M6
     - 0.024, 0.032
     - 138.060 to 137.360
   * - ``s_axi_bvalid``
     -
     - output
     - M4
     - 0.024
     - 136.620
   * - ``s_axi_bready``
     -
     - input
     - M6
     - 0.032
     - 135.952
   * - ``s_axi_araddr``
     - [0] to [15]
     - input
     - M4, M6
     - 0.024, 0.032
     - 135.228 to 124.688
   * - ``s_axi_arvalid``
     -
     - input
     - M4
     - 0.024
     - 123.996
   * - ``s_axi_arready``
     -
     - output
     - M6
     - 0.032
     - 123.280
   * - ``s_axi_rdata``
     - [0] to [31]
     - output
     - M4, M6
     - 0.024, 0.032
     - 122.604 to 100.816
   * - ``s_axi_rresp``
     - [0] to [1]
     - output
     - M4, M6
     - 0.024, 0.032
     - 100.092 to 99.408
   * - ``s_axi_rvalid``
     -
     - output
     - M4
     - 0.024
     - 98.700
   * - ``s_axi_rready``
     -
     - input
     - M6
     - 0.032
     - 98.000
   * - ``axi_clk``
     -
     - input
     - M4
     - 0.024
     - 97.308
   * - ``axi_rst_n``
     -
     - input
     - M6
     - 0.032
     - 96.592
   * - ``desc_valid``
     -
     - input
     - M4
     - 0.024
     - 95.868
   * - ``desc_data``
     - [0] to [63]
     - input
     - M6, M4
     - 0.032, 0.024
     - 95.184 to 50.892
   * - ``desc_ready``
     -
     - output
     - M6
     - 0.032
     - 50.192
   * - ``clk``
     -
     - input
     - M4
     - 0.024
     - 49.500
   * - ``rst_n``
     -
     - input
     - M6
     - 0.032
     - 48.784
   * - ``verdict_valid``
     -
     - output
     - M4
     - 0.024
     - 48.108
   * - ``verdict_data``
     - [0] to [47]
     - output
     - M6, M4
     - 0.032, 0.024
     - 47.376 to 14.364
   * - ``scan_en``
     -
     - input
     - M6
     - 0.032
     - 13.648
   * - ``scan_in``
     - [0] to [7]
     - input
     - M4, M6
     - 0.024, 0.032
     - 12.972 to 8.080
   * - ``scan_out``
     - [0] to [7]
     - output
     - M4, M6
     - 0.024, 0.032
     - 7.356 to 2.448

Port timing
-----------

The budgets below are counted from the mean clock arrival at the block's
registers, as in the block's constraints.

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
     - The descriptor and verdict budgets in functional mode. Shift mode is
       given under Scan

The three tables that follow give the port timing of the Liberty views, one
for each corner. They were printed by ``scripts/port_timing.py`` from the views
of the signed-off layout (commit becae3c, run signoff-2):

::

    scripts/port_timing.py build/hhd/views/hhd_{ss,tt,ff}.lib --def build/hhd/final/hhd.def

Every figure is in ps from the rising edge at the clock pin named in the
Clock edge column, so it includes the block's clock insertion delay. The
descriptor and verdict ports are timed against ``clk`` and the AXI ports
against ``axi_clk``. The tables are read at 20 ps of transition on the clock
and data pins and 4 fF on every output, which is the load in the block's
constraints. Read at 0 or 40 ps of transition instead, no figure moves by
more than 6 ps. Clock to output is the latest over a port's bits. Setup and
hold are the largest requirement over the bits and both data edges. For a
bus, the bit that sets the figure is given in brackets.

Figures on paths through an SRAM rest on the macro's typical-only view and are
estimates. None of the arcs below is such a path. A functional-mode timing
query on the netlist view of the same layout found no path from an input port
to an SRAM pin and none from an SRAM output to an output port.

The inputs need a long hold time and some of them have negative setup,
because the registers behind them receive the clock up to about 350 ps after
the pin edge at SS. The chip's clock tree must balance the registers of the
parser, the policer and the AXI master against the block's insertion delay
(last table), and the chip's timing must check hold at these inputs at every
corner.

.. list-table:: SS, 0.63 V, 100 C
   :header-rows: 1
   :widths: 20 16 16 16 14 14

   * - Port
     - Clock edge
     - Clock to output, rise (ps)
     - Clock to output, fall (ps)
     - Setup (ps)
     - Hold (ps)
   * - ``desc_ready``
     - ``clk`` rising
     - 437.1
     - 440.8
     -
     -
   * - ``verdict_valid``
     - ``clk`` rising
     - 491.7
     - 502.5
     -
     -
   * - ``verdict_data``
     - ``clk`` rising
     - 444.1 ([46])
     - 442.5 ([46])
     -
     -
   * - ``s_axi_awready``
     - ``axi_clk`` rising
     - 565.0
     - 569.4
     -
     -
   * - ``s_axi_wready``
     - ``axi_clk`` rising
     - 564.2
     - 568.6
     -
     -
   * - ``s_axi_bresp``
     - ``axi_clk`` rising
     - 503.9 ([1])
     - 499.3 ([1])
     -
     -
   * - ``s_axi_bvalid``
     - ``axi_clk`` rising
     - 496.5
     - 511.3
     -
     -
   * - ``s_axi_arready``
     - ``axi_clk`` rising
     - 550.6
     - 557.1
     -
     -
   * - ``s_axi_rdata``
     - ``axi_clk`` rising
     - 552.8 ([13])
     - 549.6 ([13])
     -
     -
   * - ``s_axi_rresp``
     - ``axi_clk`` rising
     - 467.7 ([1])
     - 463.7 ([1])
     -
     -
   * - ``s_axi_rvalid``
     - ``axi_clk`` rising
     - 564.3
     - 573.5
     -
     -
   * - ``desc_valid``
     - ``clk`` rising
     -
     -
     - 62.1
     - 221.1
   * - ``desc_data``
     - ``clk`` rising
     -
     -
     - -103.3 ([7])
     - 211.8 ([6])
   * - ``s_axi_awaddr``
     - ``axi_clk`` rising
     -
     -
     - 164.0 ([15])
     - 182.2 ([7])
   * - ``s_axi_awvalid``
     - ``axi_clk`` rising
     -
     -
     - 105.2
     - 234.6
   * - ``s_axi_wdata``
     - ``axi_clk`` rising
     -
     -
     - 184.0 ([28])
     - 247.2 ([27])
   * - ``s_axi_wstrb``
     - ``axi_clk`` rising
     -
     -
     - 169.8 ([3])
     - 220.9 ([3])
   * - ``s_axi_wvalid``
     - ``axi_clk`` rising
     -
     -
     - 101.9
     - 241.9
   * - ``s_axi_bready``
     - ``axi_clk`` rising
     -
     -
     - -146.3
     - 231.7
   * - ``s_axi_araddr``
     - ``axi_clk`` rising
     -
     -
     - 436.6 ([6])
     - 255.9 ([3])
   * - ``s_axi_arvalid``
     - ``axi_clk`` rising
     -
     -
     - 105.7
     - 236.5
   * - ``s_axi_rready``
     - ``axi_clk`` rising
     -
     -
     - -119.4
     - 204.4

.. list-table:: TT, 0.70 V, 25 C
   :header-rows: 1
   :widths: 20 16 16 16 14 14

   * - Port
     - Clock edge
     - Clock to output, rise (ps)
     - Clock to output, fall (ps)
     - Setup (ps)
     - Hold (ps)
   * - ``desc_ready``
     - ``clk`` rising
     - 317.9
     - 320.2
     -
     -
   * - ``verdict_valid``
     - ``clk`` rising
     - 357.1
     - 361.3
     -
     -
   * - ``verdict_data``
     - ``clk`` rising
     - 319.5 ([46])
     - 319.2 ([46])
     -
     -
   * - ``s_axi_awready``
     - ``axi_clk`` rising
     - 409.4
     - 413.4
     -
     -
   * - ``s_axi_wready``
     - ``axi_clk`` rising
     - 408.6
     - 412.6
     -
     -
   * - ``s_axi_bresp``
     - ``axi_clk`` rising
     - 362.9 ([1])
     - 362.4 ([1])
     -
     -
   * - ``s_axi_bvalid``
     - ``axi_clk`` rising
     - 364.6
     - 370.9
     -
     -
   * - ``s_axi_arready``
     - ``axi_clk`` rising
     - 400.6
     - 404.6
     -
     -
   * - ``s_axi_rdata``
     - ``axi_clk`` rising
     - 395.6 ([13])
     - 395.9 ([13])
     -
     -
   * - ``s_axi_rresp``
     - ``axi_clk`` rising
     - 338.6 ([1])
     - 338.1 ([1])
     -
     -
   * - ``s_axi_rvalid``
     - ``axi_clk`` rising
     - 411.1
     - 414.1
     -
     -
   * - ``desc_valid``
     - ``clk`` rising
     -
     -
     - 36.5
     - 166.9
   * - ``desc_data``
     - ``clk`` rising
     -
     -
     - -85.6 ([7])
     - 162.1 ([6])
   * - ``s_axi_awaddr``
     - ``axi_clk`` rising
     -
     -
     - 98.7 ([15])
     - 139.7 ([6])
   * - ``s_axi_awvalid``
     - ``axi_clk`` rising
     -
     -
     - 64.7
     - 177.1
   * - ``s_axi_wdata``
     - ``axi_clk`` rising
     -
     -
     - 124.4 ([28])
     - 188.9 ([27])
   * - ``s_axi_wstrb``
     - ``axi_clk`` rising
     -
     -
     - 101.4 ([3])
     - 168.9 ([3])
   * - ``s_axi_wvalid``
     - ``axi_clk`` rising
     -
     -
     - 59.5
     - 183.8
   * - ``s_axi_bready``
     - ``axi_clk`` rising
     -
     -
     - -116.4
     - 176.7
   * - ``s_axi_araddr``
     - ``axi_clk`` rising
     -
     -
     - 296.4 ([6])
     - 192.4 ([3])
   * - ``s_axi_arvalid``
     - ``axi_clk`` rising
     -
     -
     - 65.5
     - 180.2
   * - ``s_axi_rready``
     - ``axi_clk`` rising
     -
     -
     - -97.0
     - 158.8

.. list-table:: FF, 0.77 V, 0 C
   :header-rows: 1
   :widths: 20 16 16 16 14 14

   * - Port
     - Clock edge
     - Clock to output, rise (ps)
     - Clock to output, fall (ps)
     - Setup (ps)
     - Hold (ps)
   * - ``desc_ready``
     - ``clk`` rising
     - 248.4
     - 250.7
     -
     -
   * - ``verdict_valid``
     - ``clk`` rising
     - 278.6
     - 280.7
     -
     -
   * - ``verdict_data``
     - ``clk`` rising
     - 248.1 ([46])
     - 248.4 ([46])
     -
     -
   * - ``s_axi_awready``
     - ``axi_clk`` rising
     - 320.3
     - 324.3
     -
     -
   * - ``s_axi_wready``
     - ``axi_clk`` rising
     - 319.5
     - 323.4
     -
     -
   * - ``s_axi_bresp``
     - ``axi_clk`` rising
     - 281.9 ([1])
     - 282.9 ([1])
     -
     -
   * - ``s_axi_bvalid``
     - ``axi_clk`` rising
     - 288.4
     - 291.7
     -
     -
   * - ``s_axi_arready``
     - ``axi_clk`` rising
     - 314.0
     - 317.5
     -
     -
   * - ``s_axi_rdata``
     - ``axi_clk`` rising
     - 304.9 ([13])
     - 306.4 ([13])
     -
     -
   * - ``s_axi_rresp``
     - ``axi_clk`` rising
     - 265.3 ([1])
     - 265.8 ([1])
     -
     -
   * - ``s_axi_rvalid``
     - ``axi_clk`` rising
     - 321.9
     - 323.6
     -
     -
   * - ``desc_valid``
     - ``clk`` rising
     -
     -
     - 23.9
     - 135.3
   * - ``desc_data``
     - ``clk`` rising
     -
     -
     - -74.5 ([7])
     - 133.8 ([6])
   * - ``s_axi_awaddr``
     - ``axi_clk`` rising
     -
     -
     - 65.2 ([15])
     - 117.7 ([5])
   * - ``s_axi_awvalid``
     - ``axi_clk`` rising
     -
     -
     - 45.5
     - 146.5
   * - ``s_axi_wdata``
     - ``axi_clk`` rising
     -
     -
     - 92.5 ([30])
     - 155.0 ([27])
   * - ``s_axi_wstrb``
     - ``axi_clk`` rising
     -
     -
     - 70.6 ([3])
     - 139.0 ([3])
   * - ``s_axi_wvalid``
     - ``axi_clk`` rising
     -
     -
     - 40.6
     - 152.4
   * - ``s_axi_bready``
     - ``axi_clk`` rising
     -
     -
     - -98.0
     - 147.4
   * - ``s_axi_araddr``
     - ``axi_clk`` rising
     -
     -
     - 220.3 ([6])
     - 158.2 ([3])
   * - ``s_axi_arvalid``
     - ``axi_clk`` rising
     -
     -
     - 46.6
     - 150.0
   * - ``s_axi_rready``
     - ``axi_clk`` rising
     -
     -
     - -82.8
     - 134.4

The clock insertion delay, from the minimum and maximum clock-tree-path arcs
of the same views, is:

.. list-table:: Clock insertion delay
   :header-rows: 1
   :widths: 20 40 40

   * - Corner
     - ``clk`` insertion (ps)
     - ``axi_clk`` insertion (ps)
   * - SS
     - 139.4 to 321.6
     - 290.5 to 352.4
   * - TT
     - 105.6 to 232.8
     - 217.9 to 248.8
   * - FF
     - 85.7 to 183.7
     - 176.2 to 193.9

The low end of the ``clk`` range is at the SRAM clock pins, which are clocked
ahead of their lane registers.

The views have no arc for the following pins, and the script fails on any
other bit of the tabled ports without its arcs:

- ``desc_data[49:48]`` and ``desc_data[63:56]``, which the block never reads.
- Bit 0 of ``s_axi_bresp`` and ``s_axi_rresp``, which is constant 0.
- ``scan_en``, which the functional constraints hold low.

``rst_n`` and ``axi_rst_n`` have a setup arc only, because their hold is not
checked at the synchronizers. These views are written with the functional
constraints. Shift mode has Liberty views of its own, given under Scan.

Scan
----

The block has 8 scan chains between ``scan_in[7:0]`` and ``scan_out[7:0]``,
shifted with ``scan_en`` high and both clocks at 100 MHz. ``scan_en`` must be
low in functional mode.

In shift mode the chip must:

- Hold ``scan_en`` high for the whole shift, and meet its setup and hold in
  the shift-mode table below where it rises before the first shift edge and
  where it falls after the last.
- Run ``clk`` and ``axi_clk`` at 100 MHz with their rising edges together,
  within the 20 ps skew of functional mode. One chain passes from the ``clk``
  registers to the ``axi_clk`` registers through a lockup latch, and the shift
  constraints carry the 20 ps on that crossing.
- Hold ``rst_n`` and ``axi_rst_n`` high, as in the shift simulation of the
  final netlist.

The functional inputs need not be held. They keep their budgets against the
10 ns clocks, so that no endpoint goes untimed. The shift constraints set
55 ps of setup and 8 ps of hold uncertainty and these budgets, counted from
the mean clock arrival at the registers:

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (ps)
     - Output delay (ps)
   * - ``scan_in``
     - ``clk``
     - 0 to 2000
     -
   * - ``scan_out``
     - ``clk``
     -
     - 0 to 2000
   * - ``desc_valid``, ``desc_data``
     - ``clk``
     - 0 to 364
     -
   * - ``desc_ready``, ``verdict_valid``, ``verdict_data``
     - ``clk``
     -
     - 0 to 410
   * - ``s_axi_*`` inputs and outputs
     - ``axi_clk``
     - 0 to 910
     - 0 to 910

The sign-off configuration holds every port in shift mode to at least 364 ps
of input delay and 410 ps of output delay, with a BUFx4 driving each input and
4 fF on each output.

Shift-mode timing at the scan pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make views`` writes a shift-mode Liberty view for each corner
(``hhd_shift_ss.lib``, ``hhd_shift_tt.lib`` and ``hhd_shift_ff.lib``), one
corner a session, from the shift constraints without their driving cells, as
the functional views are written. The shift views also leave out the case
analysis that holds ``scan_en`` high, so that ``scan_en`` keeps its setup and
hold arcs to the scan flops and clock gates. The ``scan_in`` and ``scan_out``
arcs come out the same with ``scan_en`` held high, which we compared at SS.
Chip integration should take the scan pins from these views and every other
pin from the functional ones.

The table was printed by ``scripts/port_timing.py`` from the shift views of
the release 1.0 layout (commit fbd4c85), written in run trace-1:

::

    scripts/port_timing.py --shift build/hhd/views/hhd_shift_{ss,tt,ff}.lib

It is read as the functional tables are, at 20 ps of transition and 4 fF, in
ps from the rising edge at the clock pin. Each port's bits are grouped by the
clock that times them, and the bit that sets a figure is given in brackets.
Chain 6 passes from ``clk`` to ``axi_clk`` through the lockup latch and chain
7 lies in ``axi_clk`` alone, so ``scan_in[7]`` and ``scan_out[7:6]`` are timed
against ``axi_clk``. ``scan_en`` reaches scan flops in both domains and has a
setup and a hold against each clock. No arc passes an SRAM.

.. list-table:: Scan ports in shift mode
   :header-rows: 1
   :widths: 14 18 16 22 10 10 10

   * - Port
     - Bits
     - Clock edge
     - Figure
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``scan_in``
     - [0] to [6]
     - ``clk`` rising
     - Setup
     - -80.9 ([6])
     - -62.9 ([6])
     - -54.5 ([6])
   * - ``scan_in``
     - [0] to [6]
     - ``clk`` rising
     - Hold
     - 222.1 ([4])
     - 160.7 ([4])
     - 129.4 ([4])
   * - ``scan_in``
     - [7]
     - ``axi_clk`` rising
     - Setup
     - -109.5
     - -87.2
     - -74.9
   * - ``scan_in``
     - [7]
     - ``axi_clk`` rising
     - Hold
     - 197.5
     - 149.9
     - 124.2
   * - ``scan_out``
     - [0] to [5]
     - ``clk`` rising
     - Clock to output, rise
     - 573.3 ([5])
     - 417.7 ([5])
     - 328.9 ([5])
   * - ``scan_out``
     - [0] to [5]
     - ``clk`` rising
     - Clock to output, fall
     - 579.9 ([5])
     - 424.9 ([5])
     - 336.1 ([5])
   * - ``scan_out``
     - [6], [7]
     - ``axi_clk`` rising
     - Clock to output, rise
     - 540.4 ([6])
     - 392.6 ([6])
     - 306.6 ([6])
   * - ``scan_out``
     - [6], [7]
     - ``axi_clk`` rising
     - Clock to output, fall
     - 546.0 ([6])
     - 394.4 ([6])
     - 306.7 ([6])
   * - ``scan_en``
     -
     - ``clk`` rising
     - Setup
     - 297.4
     - 218.1
     - 185.7
   * - ``scan_en``
     -
     - ``clk`` rising
     - Hold
     - 222.5
     - 153.0
     - 117.2
   * - ``scan_en``
     -
     - ``axi_clk`` rising
     - Setup
     - 214.1
     - 156.6
     - 132.6
   * - ``scan_en``
     -
     - ``axi_clk`` rising
     - Hold
     - 232.0
     - 160.8
     - 125.1

As at the functional inputs, the long hold times and negative setup times
follow from the clock insertion delay inside the block. At 100 MHz the setup
and clock-to-output figures are far inside the shift cycle. The slow clock does
not ease hold, so the chip must check hold at ``scan_in`` and ``scan_en`` at
every corner. The script fails on a view in which
any scan bit or ``scan_en`` has no arc, which is the case for a view written
with ``scan_en`` held constant.

Power
-----

The block's supply pins are the VDD and VSS straps on M8 and M9. The chip's
grid must connect to them on M9.

The specification's limit is 3% static drop on each rail, and the drops of
the chip's grid and of the block's own grid add. The block's own drop at
sign-off (run signoff-2, commit becae3c) is:

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst static drop
     - Share of the 3% left to the chip
   * - VDD
     - 1.55% (10.9 mV of 0.70 V)
     - 1.45%
   * - VSS
     - 1.42% (9.97 mV)
     - 1.58%

The drop was computed with ideal supplies at the six M9 pin shapes of each
rail and with each SRAM at 3.10 mW from the workload, above the
specification's 3 mW. The worst point of both rails is at lane 11's SRAM,
near the north-east corner. The SRAM power comes from the macro's
typical-only view, so these figures are estimates.

The chip must give the block its share. Its IR budget must reserve at least
the block's figure on each rail, so that the drop of the chip's grid up to the
block's M9 pins stays within the share left in the table.

Oboe-HHD integration notes
==========================

``hhd`` is a flat hard block with thirteen ``fakeram_256x64`` macros inside,
120.528 um wide and 179.820 um tall. The scrubbing ASIC instantiates it once
per 200GbE port, and a line card with 400GbE ports takes the 400G grade once
per port. Every functional pin is on the west edge, beside the parser and the
policer, in the order given in the plan, section West-edge pin order.

The block is delivered in two grades, each with its own netlist and views:

- Release 1.4, with ``clk`` at 1.1 GHz for a 200GbE port.
  ``make addressed-views`` writes its views to ``build/hhd-1.4/views``.
- The 400G grade (release 2.0), with ``clk`` at 1.21 GHz for a 400GbE port.
  ``make grade-views`` writes its views to ``build/hhd-400g/views``.

Release 1.4 is the only 200GbE release that stays within the specification's
30 mW at the port's rate while software polls the counters (see Power).
Releases 1.0 to 1.3 have views of the same kind, but each differs from 1.4 in
its logic or its layout, so none of them may stand in for it (see Earlier
releases).

Both folders hold the same files:

.. list-table::
   :header-rows: 1

   * - View
     - Files
   * - Netlist
     - ``hhd.v``
   * - Abstract
     - ``hhd.lef``
   * - Liberty, functional mode
     - ``hhd_ss.lib``, ``hhd_tt.lib``, ``hhd_ff.lib``
   * - Liberty, shift mode
     - ``hhd_shift_ss.lib``, ``hhd_shift_tt.lib``, ``hhd_shift_ff.lib``
   * - Parasitics
     - ``hhd_ss.spef``, ``hhd_tt.spef``, ``hhd_ff.spef``
   * - Constraints
     - ``hhd_func.sdc``, ``hhd_shift.sdc``
   * - Layout
     - ``hhd.gds``

The GDS is written with every library and structure date set to zero, so a
rebuild of the same layout gives a byte-identical file and its digest names
the layout. Run release-13 (a clean checkout of commit bad3dc2) rebuilt every
release with these digests:

.. list-table:: Final layouts
   :header-rows: 1

   * - Release
     - Final DEF, sha256
     - GDS, sha256
   * - 1.4
     - f2bccb1a...35aa
     - 3f0ac6e7...bf64
   * - 400G grade
     - 44741b58...c756
     - 2c77bd29...aeeb
   * - 1.3
     - 1332054d...dfb0
     - bd923206...fb80
   * - 1.2
     - 8e39aca9...e6d8
     - 1bee21a7...8213
   * - 1.1
     - b81da225...2d6f
     - aa56f7ec...d50b
   * - 1.0
     - c2e90451...5bad
     - 4ce01e83...a903

Releases
--------

Release 1.4 and the 400G grade have the same function at every port, ``ID``
included. When no level is flagged (flag bit 35 is 0), the verdict carries 7
in the level field ``verdict_data[34:32]``. Software can clear the counters
with the core running by a write of 1 to bit 0 of the ``CONTROL`` register
(0x000C). The clear holds ``desc_ready`` low for 512 or 513 core cycles, as
after a core reset, which the descriptor handshake already allows, and
descriptors accepted before it leave with their verdicts at the normal
latency. The clear needs nothing from the chip. Both are specified in the
Oboe-HHD interface note.

Release 1.4 clocks each SRAM only in the cycles that read or write it,
through a clock gate in the SRAM wrapper, and runs a counter read slot in the
addressed lane alone. Its layout is release 1.3's, laid out from synthesis on
release 1.0's outline, pins, macro placement rules and supply grid with 135
spare cells (15 scan flops among them), and changed by a functional ECO that
added 43 cells beside the lane logic and moved, resized or removed none. At
sign-off (run release-13) it kept +25.6 ps of setup at SS and +9.0 ps of hold
at FF.

The 400G grade has the RTL of release 1.2, whose function at the ports is
1.4's, with ``clk`` at 0.826 ns and ``axi_clk`` at 1.652 ns. It was laid out
from synthesis on the same outline, pins, macro placement rules and supply
grid, with 135 spare cells of its own, and clocks every SRAM in every cycle.
At sign-off (run grade-full1) it kept +19.0 ps of setup at SS and +6.8 ps of
hold at FF.

The two grades share the outline, the pins with their order, layers and
shapes, the supply straps on M8 and M9, the resets, the scan pins and the
shift conditions. They differ in the clocks, the port budgets and the rates
(see Clocks, Port timing and Interfaces), in the scan chains (see Scan) and in
power and IR drop (see Power). Each grade must be timed with its own views,
and scan test patterns must be generated from its own netlist.

Earlier releases
~~~~~~~~~~~~~~~~

Each earlier release has its own netlist and views, which must not be used for
another release.

.. list-table::
   :header-rows: 1

   * - Release
     - At the ports, against release 1.4
     - Layout
   * - 1.0
     - ``ID`` version 1, level field 0 with no level flagged, no ``CONTROL``
       (SLVERR at 0x000C)
     - Its own
   * - 1.1
     - ``ID`` version 2, level field 0 with no level flagged
     - Functional ECO on 1.0, which put two new registers and 15 spare flops
       on the chains
   * - 1.2
     - The same
     - Metal-only ECO on 1.1, chains of 1.1
   * - 1.3
     - The same. A counter read slot clocks all 13 SRAMs, so polling raises
       its power above 30 mW
     - Its own, with 1.4's chains. 1.4's ECO starts from it

Scan test patterns of one release do not fit another even where the chains
are the same. A pattern that loads a counter read slot for lane 5 into the
hash register captures 0 at lane 3's ``valid_read`` in release 1.4 and 1 in
release 1.3, and patterns made from the 1.1 netlist expect version 2 at
``ID``, which release 1.2 changed.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Release 1.4
     - 400G grade
   * - ``clk``, functional mode
     - 909 ps (1.1 GHz)
     - 826 ps (1,210.7 MHz)
   * - ``axi_clk``, functional mode
     - 1,818 ps
     - 1,652 ps
   * - Both, shift mode
     - 10 ns
     - 10 ns

- ``axi_clk`` must be ``clk`` divided by two, with
  rising edges aligned with rising edges of ``clk`` at the block's pins.
- The block has no synchronizer between the two clocks. Its own timing
  carries 20 ps of extra uncertainty on every path between them, for the skew
  between its two clock pins.
- Both clocks must run during either reset.

The skew between the ``clk`` and ``axi_clk`` pins of every instance must stay
within 20 ps, in both modes, at every corner and in both grades. The chip must
check this in its own timing, with propagated clocks, because the paths
between the two clocks lie inside the block and are not in its Liberty views.
At each corner, the late arrival of a rising edge at either pin, less the
early arrival of the coinciding rising edge at the other pin, must be at most
20 ps in both directions.

Resets
------

- ``rst_n`` and ``axi_rst_n`` are asynchronous and active low. Each must be
  held low for at least 16 cycles of its own clock.
- Each holds its logic in reset from the cycle that begins at the second or
  third rising edge of its clock after the pin falls, and releases it in the
  same way after the pin rises. No port accepts or offers a transfer while
  the logic behind it is in reset.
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

The block accepts at most one descriptor in every two cycles of ``clk``, which
is 550 Mpps in release 1.4 and 605.33 Mpps in the 400G grade. The grade keeps
up with a 400GbE port at minimum frame size (595.24 Mpps) across epoch changes
and while software polls counters. It then accepts every descriptor within 5
cycles (4.13 ns) of its arrival at the parser, provided that the parser
presents its queue head on ``desc_valid`` from the first rising edge of
``clk`` after the head arrives. The rates and the bound are derived in the
Oboe-HHD interface note, section Throughput, subsection 400G grade. The
grade's line-rate run (``make grade-line-rate``) offered 595.24 Mpps across 5
epoch changes and 1,707 counter reads, and no descriptor waited more than 3
cycles.

Pins
----

The pin order was frozen with the RTL, as given in the plan, section
West-edge pin order. Bit 0 of every bus is northmost. The pins alternate
between M4 and M6 down the whole column, so where a bus has two layers the
first is that of bit 0. Every pin is 0.240 um deep from the die edge, and the
y figures are pin centres above the die's south edge.

The table was printed by ``scripts/port_timing.py --def`` from the final DEF
of release 1.4. Every release's final DEF has the same PINS section, because
no ECO moved a pin and every new layout kept the pins of release 1.0, so
``make port-tables`` writes the same table into every release's generated
file (see Port timing).

.. table:: West edge, north to south

   =================  =================  =========  ======  ============  ==================
   Port               Bits, north first  Direction  Layers  Width (um)    Centre y (um)
   =================  =================  =========  ======  ============  ==================
   ``s_axi_awaddr``   [0] to [15]        input      M4, M6  0.024, 0.032  177.372 to 166.864
   ``s_axi_awvalid``                     input      M4      0.024         166.140
   ``s_axi_awready``                     output     M6      0.032         165.456
   ``s_axi_wdata``    [0] to [31]        input      M4, M6  0.024, 0.032  164.748 to 142.928
   ``s_axi_wstrb``    [0] to [3]         input      M4, M6  0.024, 0.032  142.236 to 140.176
   ``s_axi_wvalid``                      input      M4      0.024         139.452
   ``s_axi_wready``                      output     M6      0.032         138.768
   ``s_axi_bresp``    [0] to [1]         output     M4, M6  0.024, 0.032  138.060 to 137.360
   ``s_axi_bvalid``                      output     M4      0.024         136.620
   ``s_axi_bready``                      input      M6      0.032         135.952
   ``s_axi_araddr``   [0] to [15]        input      M4, M6  0.024, 0.032  135.228 to 124.688
   ``s_axi_arvalid``                     input      M4      0.024         123.996
   ``s_axi_arready``                     output     M6      0.032         123.280
   ``s_axi_rdata``    [0] to [31]        output     M4, M6  0.024, 0.032  122.604 to 100.816
   ``s_axi_rresp``    [0] to [1]         output     M4, M6  0.024, 0.032  100.092 to 99.408
   ``s_axi_rvalid``                      output     M4      0.024         98.700
   ``s_axi_rready``                      input      M6      0.032         98.000
   ``axi_clk``                           input      M4      0.024         97.308
   ``axi_rst_n``                         input      M6      0.032         96.592
   ``desc_valid``                        input      M4      0.024         95.868
   ``desc_data``      [0] to [63]        input      M6, M4  0.032, 0.024  95.184 to 50.892
   ``desc_ready``                        output     M6      0.032         50.192
   ``clk``                               input      M4      0.024         49.500
   ``rst_n``                             input      M6      0.032         48.784
   ``verdict_valid``                     output     M4      0.024         48.108
   ``verdict_data``   [0] to [47]        output     M6, M4  0.032, 0.024  47.376 to 14.364
   ``scan_en``                           input      M6      0.032         13.648
   ``scan_in``        [0] to [7]         input      M4, M6  0.024, 0.032  12.972 to 8.080
   ``scan_out``       [0] to [7]         output     M4, M6  0.024, 0.032  7.356 to 2.448
   =================  =================  =========  ======  ============  ==================

Port timing
-----------

The budgets outside the block are given below. They are counted from the
mean clock arrival at the block's registers, as in the block's constraints.
Every minimum input and output delay is 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Releases 1.0 to 1.4
     - 400G grade
   * - ``desc_valid``, ``desc_data``
     - Input delay 364 ps after ``clk``
     - Input delay 331 ps after ``clk``
   * - ``desc_ready``, ``verdict_valid``, ``verdict_data``
     - Output delay 410 ps before ``clk``
     - Output delay 373 ps before ``clk``
   * - ``s_axi_*``
     - Input and output delay 910 ps against ``axi_clk``
     - Input and output delay 827 ps against ``axi_clk``
   * - ``scan_*``
     - The descriptor and verdict budgets in functional mode. Shift mode is
       given under Scan
     - The grade's descriptor and verdict budgets in functional mode. Shift
       mode is given under Scan

The parser, the policer and the AXI master keep the same shares of the cycle
in both grades (about 40%, 45% and 50%). The grade's budgets are therefore
release 1.4's scaled by 826/909 and rounded up.

Reading the views
~~~~~~~~~~~~~~~~~

Every figure of the views is in ps from the rising edge at the block's clock
pin, so it includes the block's clock insertion delay. The descriptor and
verdict ports are timed against ``clk`` and the AXI ports against
``axi_clk``. We read the views at 20 ps of transition on the clock and data
pins and 4 fF on every output, which is the load in the block's constraints.
Read at 0 or 40 ps of transition instead, no figure moves by more than 6 ps.

The views are timed as sign-off times the block, with each gate input timed on
its own. Read at SS in OpenSTA as a chip would, with propagated clocks, 4 fF
on each output and the block's 5% OCV, every port arc of both modes came
within 1.0 ps of sign-off's timing of the block. The largest difference was
+0.80 ps in release 1.4, at the clock to output of ``verdict_data[31]``
(``make addressed-view-signoff``, run views-1.4), and +0.77 ps in the 400G
grade, at the setup time of ``s_axi_wdata[29]`` (``make grade-view-signoff``).
``make signoff`` runs the same comparison on releases 1.2, 1.3 and 1.4 and the
grade. Two conventions of the views matter when they are compared with the
block's own reports:

- The clock-to-output arcs carry no OCV derate, so the chip's own derate
  applies to them. The setup and hold arcs include the block's derate and no
  clock uncertainty.
- The load of a clock-to-output arc is the total on the port's net, which
  includes the port's own pin capacitance (0.15 to 3.3 fF). OpenSTA adds that
  capacitance to the chip's load on the pin.

Read at 4 fF of net load without a derate, the outputs at SS therefore lie 23
to 50 ps below the arrival that sign-off reports with 4 fF on the pin.

Figures on paths through an SRAM would rest on the macro's typical-only view
and be estimates, but no port arc that was checked is such a path. None of
the 984 worst port paths of each mode in release 1.4's comparison with
sign-off passes an SRAM (run views-1.4), and none of the grade's does. A
functional-mode timing query on the netlist of release 1.1 found no path from
an input port to an SRAM pin and none from an SRAM output to an output port.
Releases 1.0, 1.3 and 1.4 were not queried in that way.

The inputs need a long hold time and some of them have negative setup,
because the registers behind them receive the clock up to about 350 ps after
the pin edge at SS. The chip's clock tree must balance the registers of the
parser, the policer and the AXI master against the block's insertion delay,
and the chip's timing must check hold at these inputs at every corner.

Worst arcs
~~~~~~~~~~

The tables below give the worst arc of each interface in each mode and
corner, beside its budget. Setup and hold are the largest requirement over
the interface's ports, bits and both data edges, and clock to output is the
latest. The port that sets a figure is given in parentheses. Setup and
clock-to-output rows stand against the largest delay outside the block, and
hold rows against the smallest. The functional rows come from the functional
views and the scan rows from the shift views, which are described under Scan.
``scan_en`` has no budget because it is held high through the shift.

The tables were printed by the script's worst-arc mode from each release's
views, for example:

::

    scripts/port_timing.py --worst --release 'Release 1.4' --views build/hhd-1.4/views

.. table:: Release 1.4, worst port arcs

   ==============================  ==========  ===============  ======================  ========================  ========================  ========================
   Ports                           Mode        Figure           Budget (ps)             SS (ps)                   TT (ps)                   FF (ps)
   ==============================  ==========  ===============  ======================  ========================  ========================  ========================
   Descriptor inputs               functional  Setup            364 after ``clk``       14.6 (desc_valid)         -4.0 (desc_valid)         -10.5 (desc_valid)
   Descriptor inputs               functional  Hold             0 after ``clk``         234.0 (desc_valid)        179.1 (desc_valid)        149.0 (desc_valid)
   Descriptor and verdict outputs  functional  Clock to output  410 before ``clk``      562.2 (verdict_valid)     407.4 (verdict_valid)     318.2 (verdict_valid)
   AXI inputs                      functional  Setup            910 after ``axi_clk``   301.3 (s_axi_araddr[15])  193.5 (s_axi_araddr[15])  136.9 (s_axi_araddr[13])
   AXI inputs                      functional  Hold             0 after ``axi_clk``     271.9 (s_axi_wstrb[2])    205.6 (s_axi_wstrb[2])    168.5 (s_axi_araddr[5])
   AXI outputs                     functional  Clock to output  910 before ``axi_clk``  650.6 (s_axi_awready)     472.9 (s_axi_awready)     373.5 (s_axi_awready)
   Scan inputs                     shift       Setup            2000 after ``clk``      -95.3 (scan_in[6])        -74.1 (scan_in[6])        -62.4 (scan_in[6])
   Scan inputs                     shift       Hold             0 after ``clk``         233.4 (scan_in[1])        180.3 (scan_in[0])        147.7 (scan_in[0])
   Scan outputs                    shift       Clock to output  2000 before ``clk``     610.3 (scan_out[4])       445.8 (scan_out[4])       352.6 (scan_out[4])
   Scan enable                     shift       Setup            none                    324.6 (scan_en)           231.8 (scan_en)           186.9 (scan_en)
   Scan enable                     shift       Hold             none                    243.7 (scan_en)           173.2 (scan_en)           136.7 (scan_en)
   ==============================  ==========  ===============  ======================  ========================  ========================  ========================

The grade's shift views start their output tables at 4.2504 fF, the load on
the net of ``scan_out[7]`` alone, so its scan rows are read at that load
(``--shift-load 4.2504``). Read at that load, release 1.2's shift views give
clock-to-output figures up to 1.9 ps above those at 4 fF, and no other figure
moves.

.. table:: 400G grade, worst port arcs

   ==============================  ==========  ===============  ======================  ========================  ========================  ========================
   Ports                           Mode        Figure           Budget (ps)             SS (ps)                   TT (ps)                   FF (ps)
   ==============================  ==========  ===============  ======================  ========================  ========================  ========================
   Descriptor inputs               functional  Setup            331 after ``clk``       38.6 (desc_valid)         17.9 (desc_valid)         8.5 (desc_valid)
   Descriptor inputs               functional  Hold             0 after ``clk``         222.2 (desc_data[10])     166.0 (desc_data[10])     137.5 (desc_data[10])
   Descriptor and verdict outputs  functional  Clock to output  373 before ``clk``      538.4 (verdict_valid)     388.9 (verdict_valid)     304.5 (verdict_valid)
   AXI inputs                      functional  Setup            827 after ``axi_clk``   351.9 (s_axi_araddr[13])  230.1 (s_axi_araddr[13])  165.1 (s_axi_araddr[13])
   AXI inputs                      functional  Hold             0 after ``axi_clk``     241.6 (s_axi_wdata[30])   184.7 (s_axi_wdata[30])   152.8 (s_axi_wdata[29])
   AXI outputs                     functional  Clock to output  827 before ``axi_clk``  621.6 (s_axi_bvalid)      450.3 (s_axi_bvalid)      353.6 (s_axi_bvalid)
   Scan inputs                     shift       Setup            2000 after ``clk``      -88.2 (scan_in[7])        -72.9 (scan_in[7])        -62.8 (scan_in[7])
   Scan inputs                     shift       Hold             0 after ``clk``         216.1 (scan_in[4])        163.0 (scan_in[4])        131.1 (scan_in[4])
   Scan outputs                    shift       Clock to output  2000 before ``clk``     559.0 (scan_out[4])       402.6 (scan_out[4])       315.9 (scan_out[4])
   Scan enable                     shift       Setup            none                    274.7 (scan_en)           184.9 (scan_en)           148.0 (scan_en)
   Scan enable                     shift       Hold             none                    226.2 (scan_en)           160.5 (scan_en)           126.7 (scan_en)
   ==============================  ==========  ===============  ======================  ========================  ========================  ========================

The worst-arc tables of releases 1.0 to 1.3 open their generated files.

Generated tables
~~~~~~~~~~~~~~~~

``make port-tables`` prints a file for each release from its views as they
stand. The file begins with the worst-arc table and goes on with every port's
figures at each corner, the clock insertion delay, the scan ports in shift
mode and the pin column:

.. list-table::
   :header-rows: 1

   * - Release
     - Generated file
     - Views read
   * - 1.4
     - ``doc/port_timing/1.4.rst``
     - ``build/hhd-1.4/views``
   * - 400G grade
     - ``doc/port_timing/400g.rst``
     - ``build/hhd-400g/views``
   * - 1.3
     - ``doc/port_timing/1.3.rst``
     - ``build/hhd-1.3/views``
   * - 1.2
     - ``doc/port_timing/1.2.rst``
     - ``build/hhd-1.2/views``
   * - 1.1
     - ``doc/port_timing/1.1.rst``
     - ``build/hhd-1.1/views``
   * - 1.0
     - ``doc/port_timing/1.0.rst``
     - ``build/hhd/views``

Changes between releases
~~~~~~~~~~~~~~~~~~~~~~~~

Each release must be timed with its own views, and the generated files give
every figure. Release 1.4 keeps release 1.3's layout, and no figure of its
views differs from 1.3's by more than 1.6 ps. Against release 1.2 its figures
move in both directions, because 1.3's layout is a new one, and the ends of
its clock insertion ranges are 22 to 40 ps later at SS (see Clock arrival).
The largest moves at SS are these:

- The setup times of ``s_axi_araddr`` and ``s_axi_awaddr`` fell by 176.0 and
  117.5 ps, and those of ``s_axi_awvalid`` and ``s_axi_wvalid`` by 67.9 and
  63.5 ps.
- The clock to output of ``s_axi_awready``, ``s_axi_wready`` and
  ``s_axi_arready`` rose by 94.1, 92.8 and 85.4 ps, that of ``desc_ready`` by
  65.0 ps and that of ``verdict_valid`` by 55.0 ps.
- The hold time of ``s_axi_wstrb`` rose by 56.2 ps.

The grade is a new layout too. Against release 1.2 the clock to output of
``s_axi_bvalid`` rose by 141.8 ps and the setup time of ``s_axi_arvalid`` by
138.4 ps, while the setup times of ``s_axi_awaddr`` and ``s_axi_araddr`` fell
by 127.7 and 125.4 ps. Every descriptor and verdict figure is within 34.5 ps
of release 1.2's, the largest move being the clock to output of
``verdict_valid``.

Pins without arcs
~~~~~~~~~~~~~~~~~

The views have no arc for the following pins, and the script fails on any
other bit of the tabled ports without its arcs:

- ``desc_data[49:48]`` and ``desc_data[63:56]``, which the block never reads.
- Bit 0 of ``s_axi_bresp`` and ``s_axi_rresp``, which is constant 0.
- ``scan_en`` in the functional views, which the functional constraints hold
  low.

``rst_n`` and ``axi_rst_n`` have a setup arc only, because their hold is not
checked at the synchronizers.

Clock arrival
~~~~~~~~~~~~~

The clock insertion delay of each release is tabled in its generated file,
from the minimum and maximum clock-tree-path arcs of the views. The low end of
the ``clk`` range is at the SRAM clock pins, which are clocked ahead of their
lane registers.

The port budgets count from the mean clock arrival at the registers behind
the ports. Sign-off gave these figures, the same in both modes, for release
1.4 in run int14 and for the grade in run grade-full1:

.. list-table:: Mean clock arrival at the port registers (ps)
   :header-rows: 1

   * - Corner
     - ``clk``, 1.4
     - ``axi_clk``, 1.4
     - ``clk``, 400G grade
     - ``axi_clk``, 400G grade
   * - SS
     - 328.6
     - 339.9
     - 298.4
     - 307.0
   * - TT
     - 241.5
     - 251.7
     - 219.0
     - 228.0
   * - FF
     - 192.6
     - 201.6
     - 174.4
     - 183.2

At SS the port registers of release 1.4 receive ``clk`` within 12.4 ps of the
mean and ``axi_clk`` within 6.7 ps, and those of the grade within 20.9 and
6.2 ps, inside sign-off's bound of 5% of each period. The clock tree stage
gave the ``clk`` tree a skew of 23.3 ps in release 1.4, whose tree is 1.3's,
and 35.6 ps in the grade.

Scan
----

The block has 8 scan chains between ``scan_in[7:0]`` and ``scan_out[7:0]``,
shifted with ``scan_en`` high and both clocks at 100 MHz. ``scan_en`` must be
low in functional mode.

Release 1.4 has release 1.3's chains, stitched in 1.3's layout with the 15
spare flops of its placement stage, because the ECO touched no flop and no
chain. The 400G grade has chains of its own, stitched in its own layout with
15 spare flops. Both have the same ends and clocks, but other flops in
another order. The spare flops are kept for later metal-only changes and have
D tied low. A shift simulation of each final netlist passed 256 bits through
every chain (``make addressed-scan-shift`` in run release-13 and ``make
grade-scan-shift``).

.. table:: Scan chains

   =====  ============  ================  =================  =======================  ================================================
   Chain  Flops, 1.4    Spare flops, 1.4  Flops, 400G grade  Spare flops, 400G grade  Clock
   =====  ============  ================  =================  =======================  ================================================
   0      396           1                 396                1                        ``clk``
   1      397           2                 397                2                        ``clk``
   2      397           2                 396                1                        ``clk``
   3      396           1                 398                3                        ``clk``
   4      396           1                 396                1                        ``clk``
   5      398           3                 399                4                        ``clk``
   6      395           0                 395                0                        ``clk``, then ``axi_clk`` after the lockup latch
   7      400           5                 398                3                        ``axi_clk``
   =====  ============  ================  =================  =======================  ================================================

In shift mode the chip must:

- Hold ``scan_en`` high for the whole shift, and meet its setup and hold
  (see Shift-mode views) where it rises before the first shift edge and where
  it falls after the last.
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

The table gives release 1.4's budgets. The 400G grade's shift constraints
have the same clocks, uncertainty and scan budgets, and the descriptor,
verdict and AXI ports keep the grade's functional budgets (331, 373 and
827 ps). The sign-off configuration holds every port in shift mode to at
least 364 ps of input delay and 410 ps of output delay in release 1.4, and to
331 and 373 ps in the grade, with a BUFx4 driving each input and 4 fF on each
output.

Shift-mode views
~~~~~~~~~~~~~~~~

The view targets write a shift-mode Liberty view for each corner
(``hhd_shift_ss.lib``, ``hhd_shift_tt.lib`` and ``hhd_shift_ff.lib``), one
corner a session, from the shift constraints without their driving cells, as
the functional views are written. The shift views also leave out the case
analysis that holds ``scan_en`` high, so that ``scan_en`` keeps its setup and
hold arcs to the scan flops and clock gates. The ``scan_in`` and ``scan_out``
arcs come out the same with ``scan_en`` held high, which we compared at SS on
releases 1.0 and 1.1. Chip integration should take the scan pins from these
views and every other pin from the functional ones.

The worst scan arcs of each release are tabled under Port timing, and the
generated files give each scan port's bits grouped by the clock that times
them. Chain 6 passes from ``clk`` to ``axi_clk`` through the lockup latch and
chain 7 lies in ``axi_clk`` alone, so ``scan_in[7]`` and ``scan_out[7:6]``
are timed against ``axi_clk``. ``scan_en`` reaches scan flops in both domains
and has a setup and a hold against each clock. No scan arc of releases 1.2
and 1.4 or of the grade passes an SRAM.

As at the functional inputs, the long hold times and negative setup times
follow from the clock insertion delay inside the block. At 100 MHz the setup
and clock-to-output figures are far inside the shift cycle. The slow clock
does not ease hold, so the chip must check hold at ``scan_in`` and
``scan_en`` at every corner. The script fails on a view in which any scan bit
or ``scan_en`` has no arc, which is the case for a view written with
``scan_en`` held constant.

Power
-----

The block's supply pins are the VDD and VSS straps on M8 and M9. The chip's
grid must connect to them on M9.

The block's power depends on its traffic, because release 1.3 clocks each
SRAM only when it is accessed, release 1.4 clocks only the addressed lane's
SRAM for a counter read, and every release clocks its lane registers only for
the slots that use them. The table gives the power of releases 1.2, 1.3 and
1.4 on their final layouts at TT, from the sign-off command's power check,
split into SRAM macros, clock tree, registers and other gates (run records
Release 1.3 and Release 1.4):

.. list-table:: Power (mW)
   :header-rows: 1

   * - Workload
     - Release 1.2
     - Release 1.3
     - Release 1.4
   * - Saturation (550 Mpps), 2 to 22 us of ``test=workload``
     - 46.92 (40.42, 1.98, 3.07, 1.45)
     - 47.00 (40.42, 2.01, 3.06, 1.51)
     - 47.06 (40.42, 2.01, 3.07, 1.56)
   * - A 200GbE port at minimum frame size (298 Mpps), 20 to 100 us of
       ``+test=rate298``
     - 44.84 (40.49, 1.59, 1.91, 0.85)
     - 27.18 (22.97, 1.52, 1.82, 0.88)
     - 27.21 (22.97, 1.52, 1.82, 0.91)
   * - The same traffic with a low-half counter read always waiting, 20 to
       100 us of ``+test=rate298_reads``
     - -
     - 32.61 (27.77, 1.65, 2.13, 1.06)
     - 27.73 (23.34, 1.53, 1.88, 0.98)
   * - A counter read always waiting, on lane 0 at one index, in the
       line-rate testbench
     - 44.72 (40.52, 1.68, 1.86, 0.66)
     - 31.42 (27.34, 1.64, 1.77, 0.68)
     - -

Release 1.3's figure at the port's rate is signed off by
``signoff/hhd_1_3_port.toml`` against the specification's 30 mW (runs
port-record-2 and release-9), and release 1.4's figure with a counter read
always waiting by ``signoff/hhd_1_4_port.toml`` (runs record14-port-2 and
release-13). The other figures are measurements for this table. Software
polling raises release 1.3's figure by 5.4 mW, because a counter read reads
and writes back its word in all 13 lanes, and release 1.4's by 0.5 mW. The
SRAM power comes from the macro's typical-only view, so these figures are
estimates.

The specification's limit is 3% static drop on each rail, and the drops of
the chip's grid and of the block's own grid add. The table gives each grade's
own drop at saturation, release 1.4's from run int14 and the grade's from run
grade-full1:

.. list-table:: Static IR drop
   :header-rows: 1

   * - Rail
     - Release 1.4
     - Share of the 3% left to the chip
     - 400G grade
     - Share of the 3% left to the chip
   * - VDD
     - 1.57% (11.0 mV of 0.70 V)
     - 1.43%
     - 1.71% (11.9 mV)
     - 1.29%
   * - VSS
     - 1.53% (10.7 mV)
     - 1.47%
     - 1.62% (11.3 mV)
     - 1.38%

The drop was computed with ideal supplies at the six M9 pin shapes of each
rail, from the power on the saturating workload at TT. Release 1.4 draws
47.06 mW there, with each SRAM at 3.10 to 3.12 mW, and the grade runs the
workload at its own clocks and draws 51.61 mW, with each SRAM at 3.41 to
3.42 mW. Both are above the specification's 3 mW per SRAM, and the port-rate
figures are never used for the drop. In release 1.4 both worst points are in
lane channel 0, about 22 um from the west edge and 132 to 143 um from the
south edge. In the grade the worst point of VDD is at lane 11's SRAM, near the
north-east corner, and that of VSS at a standard cell in lane channel 0,
22.2 um from the west edge. The SRAM power comes from the macro's
typical-only view, so these figures are estimates. Releases 1.0 to 1.3 have
the same grid and pins, and their drops are in the run records.

The chip must give the block its share. Its IR budget must reserve at least
the block's figure on each rail, so that the drop of the chip's grid up to the
block's M9 pins stays within the share left to it.

Oboe-HHD integration notes
==========================

``hhd`` is a flat hard block with thirteen ``fakeram_256x64`` macros inside,
120.528 um wide and 179.820 um tall. The scrubbing ASIC instantiates it once
per 200GbE port, and a line card with 400GbE ports takes the 400G grade once
per port. Every functional pin is on the west edge, beside the parser and the
policer, in the order given in the plan, section West-edge pin order.

The block is delivered in two grades, each with its own netlist and views:

- Release 1.2, with ``clk`` at 1.1 GHz for a 200GbE port.
  ``make metal-views`` writes its views to ``build/hhd-1.2/views``.
- The 400G grade (release 2.0), with ``clk`` at 1.21 GHz for a 400GbE port.
  ``make grade-views`` writes its views to ``build/hhd-400g/views``.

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

In run views-1.2 they were written in the working tree of commit 9b0b63a from
the release 1.2 layout, whose final DEF has sha256 8e39aca9...e6d8. The
grade's views were written from the final layout that sign-off checked in run
grade-full1, whose DEF has sha256 44741b58...c756. Releases 1.1 and 1.0 have
the same files, written by ``make eco-views`` to ``build/hhd-1.1/views`` and
by ``make views`` to ``build/hhd/views``. Their logic differs from 1.2, so
their views must not be used for either grade.

The GDS is written with every library and structure date set to zero, so a
rebuild of the same layout gives a byte-identical file and its digest names
the layout. The release 1.2 stream has sha256 1bee21a7...8213 (run
views-1.2) and the grade's stream 2c77bd29...aeeb (run grade-full1). In run
views-timer-1 (landed in commit 8a52515) two streams of each
final DEF were identical: aa56f7ec...d50b for release 1.1 and 4ce01e83...a903
for release 1.0. Every release's stream is written by the same rule, so that
two releases can be compared layer by layer. The 1.2 stream differs from the
1.1 stream on M2, M3 and M4 and on the vias V1, V2 and V3 only, which are the
masks that the change needs (run record Release 1.2).

Releases
--------

These notes describe release 1.2 and the 400G grade, which has the same
function. When no level is flagged (flag bit 35 is 0), the verdict of both
carries 7 in the level field ``verdict_data[34:32]``, where releases 1.0 and
1.1 carry 0, and their ``ID`` register reads version 3. Both keep the clear
that release 1.1 added, which software starts with the core running by a write
of 1 to bit 0 of the ``CONTROL`` register (0x000C). The level code and the
clear are specified in the Oboe-HHD interface note, sections Clear pass and
Releases.

At the pins the level code changes only the value of ``verdict_data[34:32]``,
with the same latency and order as before. The clear pass is seen by software
and needs nothing from the chip. It only holds ``desc_ready`` low for 512 or
513 core cycles, as after a core reset, which the descriptor handshake already
allows, and descriptors accepted before it leave with their verdicts at the
normal latency.

Release 1.2 was made as a metal-only ECO on the layout of release 1.1. Four of
1.1's spare gates were wired in and 14 nets were routed again, and no cell was
added, removed, moved or resized. For chip integration it differs from release
1.1 only as follows:

- Scan test patterns must be generated from the release 1.2 netlist. Patterns
  made from the 1.1 netlist expect 0 at ``verdict_data[34:32]`` where no level
  is flagged and version 2 at ``ID``, so a good 1.2 part would fail them.
- In the Liberty views the setup times of ``s_axi_araddr`` and
  ``s_axi_arvalid`` rose by up to 37.1 ps and 7.8 ps and the clock to output
  of ``verdict_valid`` by up to 1.0 ps (see Port timing). The chip must be
  timed with the release 1.2 views.

Everything else is as in release 1.1: the scan chains with their flops and
order, the pins with their order, layers and shapes, the outline, the supply
straps on M8 and M9, the content of the LEF view, the port budgets, the clocks
and resets, and the scan pins and shift conditions.

At sign-off (run record-12, a clean checkout of commit 09fc232, SIGNOFF PASS)
release 1.2 kept +26.7 ps of setup at SS and +4.0 ps of hold at FF, against
+27.0 ps and +4.0 ps for release 1.1 (run release-3). The release run
of release 1.2 (run release-5, commit 7e37aa4) gave SIGNOFF PASS at every
level with the release bars.

The 400G grade (release 2.0) has the function of release 1.2, cycle for cycle
at every port, with ``clk`` at 0.826 ns and ``axi_clk`` at 1.652 ns. Its RTL
is that of release 1.2, because no change was needed for timing. It was laid
out anew from synthesis onward on release 1.0's outline, pins, macro placement
rules and supply grid, and its placement stage added 135 spare cells, 15 scan
flops among them, for later metal-only changes. For chip integration it
differs from release 1.2 as follows:

- The clocks are faster, and the port budgets and the rates scale with them
  (see Clocks, Port timing and Interfaces).
- The netlist, the Liberty views, the parasitics and the GDS are the grade's
  own. The chip must be timed with the grade's views.
- The scan chains hold other flops in another order (see Scan). Scan test
  patterns must be generated from the grade's own netlist, because patterns
  made from the release 1.2 netlist do not fit its chains.
- The block draws more power and its IR drop is larger (see Power).

The outline, the pins with their order, layers and shapes, the supply straps
on M8 and M9, the resets, the scan pins and the shift conditions are those of
release 1.2. The LEF view has the same content as release 1.2's and differs
only in where it lists the two supply pins.

At sign-off (run grade-full1) the grade kept +19.0 ps of setup at SS and
+6.8 ps of hold at FF.

Release 1.3 has the function of release 1.2, cycle for cycle at every port,
at release 1.2's clocks, and clocks each SRAM only in the cycles that read or
write it, through a clock gate in the SRAM wrapper. It was laid out anew from
synthesis onward on release 1.0's outline, pins, macro placement rules and
supply grid, with 135 spare cells as in the grade. For chip integration it
differs from release 1.2 as follows:

- It draws less power at a 200GbE port's rate, 27.18 mW against the
  specification's 30 mW, signed off by its port-rate configuration, and
  about the same at saturation (see Power).
- The netlist, the Liberty views, the parasitics and the GDS are release
  1.3's own. The chip must be timed with its views.
- The scan chains hold other flops in another order (see Scan). Scan test
  patterns must be generated from release 1.3's own netlist. The SRAM clock
  gates open with ``scan_en``, as every other clock gate of the block does.

The outline, the pins with their order, layers and shapes, the supply straps
on M8 and M9, the clocks, the port budgets, the resets, the scan pins and the
shift conditions are those of release 1.2.

At sign-off (run lp-full-1) release 1.3 kept +25.6 ps of setup at SS and
+9.0 ps of hold at FF.

Release 1.4 has the function of release 1.3, cycle for cycle at every port,
``ID`` included, and runs a counter read slot in the addressed lane alone, so
that software polling the counters no longer clocks all 13 SRAMs. It was
made as a functional ECO on release 1.3's routed layout: 39 logic cells and
4 repair buffers were added beside the lane logic, no start cell was moved,
resized or removed, and 143 nets were routed anew. For chip integration it
differs from release 1.3 as follows:

- It draws 27.73 mW at a 200GbE port's rate with a counter read always
  waiting, against the specification's 30 mW, signed off by its port-rate
  configuration (see Power).
- The netlist, the Liberty views, the parasitics and the GDS are release
  1.4's own. ``make addressed-views`` writes them to ``build/hhd-1.4/views``.
- Scan capture differs from release 1.3's although no functional port does.
  A pattern that loads a counter read slot for lane 5 into the hash register
  captures 0 at lane 3's ``valid_read`` in release 1.4 and 1 in release 1.3,
  so a good 1.4 part fails 1.3's patterns. Scan test patterns must be
  generated from release 1.4's own netlist. The chains, their flops and
  their order are those of release 1.3.

The outline, the pins with their order, layers and shapes, the supply straps
on M8 and M9, the clock tree, the clocks, the port budgets, the resets, the
scan pins and the shift conditions are those of release 1.3. At sign-off
(runs record14-2 and release-13) release 1.4 kept +25.6 ps of setup at SS
and +9.0 ps of hold at FF.

Release 1.1 was made as a functional ECO on the routed layout of release 1.0.
Against 1.0 it added the ``CONTROL`` register and its clear pass, put the
clear's two new registers and 15 spare flops on the scan chains (which had been
394 to 395 flops long) and moved the port timing by up to 128 ps, at the setup
time of ``s_axi_awaddr``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Release 1.2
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
within 20 ps, in both modes, at every corner and in both grades. The chip must check this in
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

The block accepts at most one descriptor in every two cycles of ``clk``, which
is 550 Mpps in release 1.2 and 605.33 Mpps in the 400G grade. The grade keeps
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
of release 1.2 (run views-1.2). The final DEFs of releases 1.0 and 1.1 and of
the 400G grade have the same PINS section, because neither ECO moved a pin and
the grade kept the pins of release 1.0, so the script prints the same table
from each of them. ``make port-tables`` writes it again into every release's
generated file (see Port timing).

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
     - Releases 1.0 to 1.2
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
release 1.2's scaled by 826/909 and rounded up.

Reading the views
~~~~~~~~~~~~~~~~~

Every figure of the views is in ps from the rising edge at the block's clock
pin, so it includes the block's clock insertion delay. The descriptor and
verdict ports are timed against ``clk`` and the AXI ports against
``axi_clk``. We read the views at 20 ps of transition on the clock and data
pins and 4 fF on every output, which is the load in the block's constraints.
Read at 0 or 40 ps of transition instead, no figure moves by more than 6 ps.

The views are timed as sign-off times the block, with each gate input timed
on its own. Read at SS in OpenSTA as a chip would, with propagated clocks,
4 fF on each output and the block's 5% OCV, every port arc of both modes came
within 1.0 ps of sign-off's timing of the block in releases 1.0 and 1.1 (run
record Liberty views timed as sign-off), in release 1.2 (run views-timer-2)
and in the 400G grade (``make grade-view-signoff``, largest difference
+0.77 ps at the setup time of ``s_axi_wdata[29]``). Two conventions of the
views matter when they are compared with the block's own reports:

- The clock-to-output arcs carry no OCV derate, so the chip's own derate
  applies to them. The setup and hold arcs include the block's derate and no
  clock uncertainty.
- The load of a clock-to-output arc is the total on the port's net, which
  includes the port's own pin capacitance (0.15 to 3.3 fF). OpenSTA adds that
  capacitance to the chip's load on the pin.

Read at 4 fF of net load without a derate, the outputs at SS therefore lie 23
to 50 ps below the arrival that sign-off reports with 4 fF on the pin.

Figures on paths through an SRAM would rest on the macro's typical-only view
and be estimates, but no port arc that was checked is such a path. A
functional-mode timing query on the netlist of release 1.1 found no path from
an input port to an SRAM pin and none from an SRAM output to an output port.
The 1.2 change adds none, because each of its four gates drives a register,
and none of the grade's worst port paths in its comparison with sign-off
passes an SRAM. Release 1.0 was not queried.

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

    scripts/port_timing.py --worst --release 'Release 1.2' --views build/hhd-1.2/views

.. table:: Release 1.0, worst port arcs

   ==============================  ==========  ===============  ======================  =======================  =======================  =======================
   Ports                           Mode        Figure           Budget (ps)             SS (ps)                  TT (ps)                  FF (ps)
   ==============================  ==========  ===============  ======================  =======================  =======================  =======================
   Descriptor inputs               functional  Setup            364 after ``clk``       57.2 (desc_valid)        30.5 (desc_valid)        19.1 (desc_valid)
   Descriptor inputs               functional  Hold             0 after ``clk``         221.1 (desc_valid)       166.9 (desc_valid)       135.3 (desc_valid)
   Descriptor and verdict outputs  functional  Clock to output  410 before ``clk``      502.5 (verdict_valid)    361.3 (verdict_valid)    280.7 (verdict_valid)
   AXI inputs                      functional  Setup            910 after ``axi_clk``   436.6 (s_axi_araddr[6])  296.4 (s_axi_araddr[6])  220.3 (s_axi_araddr[6])
   AXI inputs                      functional  Hold             0 after ``axi_clk``     255.6 (s_axi_araddr[3])  192.2 (s_axi_araddr[3])  158.2 (s_axi_araddr[3])
   AXI outputs                     functional  Clock to output  910 before ``axi_clk``  573.5 (s_axi_rvalid)     414.1 (s_axi_rvalid)     324.3 (s_axi_awready)
   Scan inputs                     shift       Setup            2000 after ``clk``      -80.9 (scan_in[6])       -62.9 (scan_in[6])       -54.5 (scan_in[6])
   Scan inputs                     shift       Hold             0 after ``clk``         222.1 (scan_in[4])       160.7 (scan_in[4])       129.4 (scan_in[4])
   Scan outputs                    shift       Clock to output  2000 before ``clk``     579.9 (scan_out[5])      424.9 (scan_out[5])      336.1 (scan_out[5])
   Scan enable                     shift       Setup            none                    297.4 (scan_en)          218.1 (scan_en)          185.7 (scan_en)
   Scan enable                     shift       Hold             none                    232.0 (scan_en)          160.8 (scan_en)          125.1 (scan_en)
   ==============================  ==========  ===============  ======================  =======================  =======================  =======================

.. table:: Release 1.1, worst port arcs

   ==============================  ==========  ===============  ======================  =======================  =======================  =======================
   Ports                           Mode        Figure           Budget (ps)             SS (ps)                  TT (ps)                  FF (ps)
   ==============================  ==========  ===============  ======================  =======================  =======================  =======================
   Descriptor inputs               functional  Setup            364 after ``clk``       25.7 (desc_valid)        7.7 (desc_valid)         0.5 (desc_valid)
   Descriptor inputs               functional  Hold             0 after ``clk``         222.4 (desc_valid)       167.9 (desc_valid)       136.0 (desc_valid)
   Descriptor and verdict outputs  functional  Clock to output  410 before ``clk``      512.6 (verdict_valid)    368.5 (verdict_valid)    286.2 (verdict_valid)
   AXI inputs                      functional  Setup            910 after ``axi_clk``   440.2 (s_axi_araddr[7])  299.1 (s_axi_araddr[5])  223.1 (s_axi_araddr[5])
   AXI inputs                      functional  Hold             0 after ``axi_clk``     248.4 (s_axi_araddr[3])  188.6 (s_axi_wdata[29])  154.9 (s_axi_wdata[29])
   AXI outputs                     functional  Clock to output  910 before ``axi_clk``  560.6 (s_axi_rdata[13])  405.5 (s_axi_rvalid)     318.1 (s_axi_awready)
   Scan inputs                     shift       Setup            2000 after ``clk``      -81.0 (scan_in[6])       -62.9 (scan_in[6])       -54.6 (scan_in[6])
   Scan inputs                     shift       Hold             0 after ``clk``         222.4 (scan_in[4])       161.0 (scan_in[4])       129.8 (scan_in[4])
   Scan outputs                    shift       Clock to output  2000 before ``clk``     580.0 (scan_out[5])      425.0 (scan_out[5])      336.2 (scan_out[5])
   Scan enable                     shift       Setup            none                    297.3 (scan_en)          218.0 (scan_en)          185.6 (scan_en)
   Scan enable                     shift       Hold             none                    232.4 (scan_en)          161.1 (scan_en)          125.3 (scan_en)
   ==============================  ==========  ===============  ======================  =======================  =======================  =======================

.. table:: Release 1.2, worst port arcs

   ==============================  ==========  ===============  ======================  =======================  =======================  =======================
   Ports                           Mode        Figure           Budget (ps)             SS (ps)                  TT (ps)                  FF (ps)
   ==============================  ==========  ===============  ======================  =======================  =======================  =======================
   Descriptor inputs               functional  Setup            364 after ``clk``       25.7 (desc_valid)        7.7 (desc_valid)         0.5 (desc_valid)
   Descriptor inputs               functional  Hold             0 after ``clk``         222.4 (desc_valid)       167.9 (desc_valid)       136.0 (desc_valid)
   Descriptor and verdict outputs  functional  Clock to output  410 before ``clk``      513.7 (verdict_valid)    369.2 (verdict_valid)    286.7 (verdict_valid)
   AXI inputs                      functional  Setup            910 after ``axi_clk``   477.3 (s_axi_araddr[7])  327.7 (s_axi_araddr[5])  243.0 (s_axi_araddr[5])
   AXI inputs                      functional  Hold             0 after ``axi_clk``     248.4 (s_axi_araddr[3])  188.6 (s_axi_wdata[29])  154.9 (s_axi_wdata[29])
   AXI outputs                     functional  Clock to output  910 before ``axi_clk``  560.6 (s_axi_rdata[13])  405.5 (s_axi_rvalid)     318.1 (s_axi_awready)
   Scan inputs                     shift       Setup            2000 after ``clk``      -81.0 (scan_in[6])       -62.9 (scan_in[6])       -54.6 (scan_in[6])
   Scan inputs                     shift       Hold             0 after ``clk``         222.4 (scan_in[4])       161.0 (scan_in[4])       129.8 (scan_in[4])
   Scan outputs                    shift       Clock to output  2000 before ``clk``     580.0 (scan_out[5])      425.0 (scan_out[5])      336.2 (scan_out[5])
   Scan enable                     shift       Setup            none                    297.3 (scan_en)          218.0 (scan_en)          185.6 (scan_en)
   Scan enable                     shift       Hold             none                    232.4 (scan_en)          161.1 (scan_en)          125.3 (scan_en)
   ==============================  ==========  ===============  ======================  =======================  =======================  =======================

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

.. table:: Release 1.3, worst port arcs

   ==============================  ==========  ===============  ======================  ========================  ========================  ========================
   Ports                           Mode        Figure           Budget (ps)             SS (ps)                   TT (ps)                   FF (ps)
   ==============================  ==========  ===============  ======================  ========================  ========================  ========================
   Descriptor inputs               functional  Setup            364 after ``clk``       14.5 (desc_valid)         -4.1 (desc_valid)         -10.6 (desc_valid)
   Descriptor inputs               functional  Hold             0 after ``clk``         234.1 (desc_valid)        179.2 (desc_valid)        149.1 (desc_valid)
   Descriptor and verdict outputs  functional  Clock to output  410 before ``clk``      562.2 (verdict_valid)     407.4 (verdict_valid)     318.2 (verdict_valid)
   AXI inputs                      functional  Setup            910 after ``axi_clk``   301.0 (s_axi_araddr[15])  193.3 (s_axi_araddr[15])  136.8 (s_axi_araddr[13])
   AXI inputs                      functional  Hold             0 after ``axi_clk``     271.9 (s_axi_wstrb[2])    205.6 (s_axi_wstrb[2])    168.5 (s_axi_araddr[5])
   AXI outputs                     functional  Clock to output  910 before ``axi_clk``  650.6 (s_axi_awready)     472.8 (s_axi_awready)     373.5 (s_axi_awready)
   Scan inputs                     shift       Setup            2000 after ``clk``      -95.1 (scan_in[6])        -74.0 (scan_in[6])        -62.3 (scan_in[6])
   Scan inputs                     shift       Hold             0 after ``clk``         233.3 (scan_in[1])        180.3 (scan_in[0])        147.6 (scan_in[0])
   Scan outputs                    shift       Clock to output  2000 before ``clk``     610.5 (scan_out[4])       445.9 (scan_out[4])       352.7 (scan_out[4])
   Scan enable                     shift       Setup            none                    324.6 (scan_en)           231.8 (scan_en)           186.9 (scan_en)
   Scan enable                     shift       Hold             none                    243.8 (scan_en)           173.3 (scan_en)           136.8 (scan_en)
   ==============================  ==========  ===============  ======================  ========================  ========================  ========================

Generated tables
~~~~~~~~~~~~~~~~

``make port-tables`` prints a file for each release from its views as they
stand. The file begins with the same worst-arc table and goes on with every
port's figures at each corner, the clock insertion delay, the scan ports in
shift mode and the pin column:

.. list-table::
   :header-rows: 1

   * - Release
     - Generated file
     - Views read
   * - 1.0
     - ``doc/port_timing/1.0.rst``
     - ``build/hhd/views``
   * - 1.1
     - ``doc/port_timing/1.1.rst``
     - ``build/hhd-1.1/views``
   * - 1.2
     - ``doc/port_timing/1.2.rst``
     - ``build/hhd-1.2/views``
   * - 400G grade
     - ``doc/port_timing/400g.rst``
     - ``build/hhd-400g/views``
   * - 1.3
     - ``doc/port_timing/1.3.rst``
     - ``build/hhd-1.3/views``

Printed from views that ``make views``, ``make eco-views``, ``make
metal-views`` and ``make grade-views`` wrote anew from these layouts, the
files of release 1.2 and the grade repeat every figure that runs views-1.2
and grade-full1 had given.

Changes between releases
~~~~~~~~~~~~~~~~~~~~~~~~

Each release must be timed with its own views. The largest moves at SS were
as follows, and the generated files give every figure.

- Release 1.0 to 1.1: the setup time of ``s_axi_awaddr`` rose by 128.0 ps and
  its hold time fell by 32.6 ps, because the write response decode behind it
  also recognizes ``CONTROL``. The setup time of ``desc_valid`` fell by
  31.5 ps and the clock to output of ``desc_ready`` rose by 22.0 ps. Every
  other figure moved by at most 20.2 ps. In shift mode only the setup time of
  ``scan_en`` against ``axi_clk`` moved by more than 1 ps (1.7 ps at SS).
- Release 1.1 to 1.2: the setup time of ``s_axi_araddr`` rose by 37.1 ps
  (28.5 ps at TT, 19.9 ps at FF) and that of ``s_axi_arvalid`` by 7.8 ps,
  because bit 8 of the read data, the bit of the ``ID`` version that changes
  from 2 to 3, now passes a spare AO21 ahead of its register. The clock to
  output of ``verdict_valid`` rose by up to 1.0 ps, because a new wire beside
  a net on its path adds 0.2 fF to it. Every other figure, the clock
  insertion delay and the whole shift mode included, is within 0.05 ps of
  1.1.
- Release 1.2 to the 400G grade: the grade is a new layout, so its figures
  move in both directions. The clock to output of ``s_axi_bvalid`` rose by
  141.8 ps and the setup time of ``s_axi_arvalid`` by 138.4 ps, while the
  setup times of ``s_axi_awaddr`` and ``s_axi_araddr`` fell by 127.7 and
  125.4 ps. Every descriptor and verdict figure is within 34.5 ps of release
  1.2's, the largest move being the clock to output of ``verdict_valid``.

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

At sign-off (run grade-full1) the mean clock arrival at the grade's
registers, from which its port budgets count, was as follows, in both modes.

.. list-table:: Mean clock arrival, 400G grade
   :header-rows: 1

   * - Corner
     - ``clk`` (ps)
     - ``axi_clk`` (ps)
   * - SS
     - 298.4
     - 307.0
   * - TT
     - 219.0
     - 228.0
   * - FF
     - 174.4
     - 183.2

The skew of the grade's clock tree is 35.6 ps, against 35.0 ps in release 1.2
(run record-12). At SS the registers behind the ports receive ``clk`` within
20.9 ps of the mean and ``axi_clk`` within 6.2 ps, inside sign-off's bound of
5% of each period (41.3 and 82.6 ps). The earliest of them is a sweeper
register that ``desc_valid`` reaches, clocked at 277.5 ps.

Scan
----

The block has 8 scan chains between ``scan_in[7:0]`` and ``scan_out[7:0]``,
shifted with ``scan_en`` high and both clocks at 100 MHz. ``scan_en`` must be
low in functional mode.

The chains of release 1.2 are those of release 1.1, with the same flops in the
same order, because the metal-only change touches no flop and no chain. All
15 spare flops of release 1.1 are on the chains. They are kept for later
metal-only changes and have D tied low. A shift simulation of the 1.2 final
netlist passed 256 bits through every chain (``make metal-scan-shift``, run
record-12).

The 400G grade has chains of its own, stitched in its own layout with the 15
spare flops that its placement stage added. They have the same ends and the
same clocks as in release 1.2 but hold other flops in another order, so scan
test patterns must be generated from the grade's own netlist. A shift
simulation of the grade's final netlist passed 256 bits through every chain
(``make grade-scan-shift``).

Release 1.3 also has chains of its own, stitched in its own layout with the
15 spare flops of its placement stage, with the same ends and clocks. A shift
simulation of its final netlist passed 256 bits through every chain (``make
low-power-scan-shift``).

.. table:: Scan chains

   =====  ==========  ================  =================  =======================  ============  ================  ================================================
   Chain  Flops, 1.2  Spare flops, 1.2  Flops, 400G grade  Spare flops, 400G grade  Flops, 1.3    Spare flops, 1.3  Clock
   =====  ==========  ================  =================  =======================  ============  ================  ================================================
   0      397         2                 396                1                        396           1                 ``clk``
   1      397         2                 397                2                        397           2                 ``clk``
   2      395         0                 396                1                        397           2                 ``clk``
   3      399         4                 398                3                        396           1                 ``clk``
   4      397         1                 396                1                        396           1                 ``clk``
   5      396         1                 399                4                        398           3                 ``clk``
   6      396         2                 395                0                        395           0                 ``clk``, then ``axi_clk`` after the lockup latch
   7      398         3                 398                3                        400           5                 ``axi_clk``
   =====  ==========  ================  =================  =======================  ============  ================  ================================================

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

The table gives release 1.2's budgets. The 400G grade's shift constraints
have the same clocks, uncertainty and scan budgets, and the descriptor,
verdict and AXI ports keep the grade's functional budgets (331, 373 and
827 ps). The sign-off configuration holds every port in shift mode to at
least 364 ps of input delay and 410 ps of output delay in release 1.2, and to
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
and has a setup and a hold against each clock. No scan arc of release 1.2 or
the grade passes an SRAM.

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
own drop at sign-off, release 1.2's from run record-12 (run hhd_1_2-1 at
commit 9b0b63a gave the same), the 400G grade's from run grade-full1 and
release 1.3's from run lp-full-1, each at saturation:

.. list-table:: Static IR drop
   :header-rows: 1

   * - Rail
     - Release 1.2
     - Share of the 3% left to the chip
     - 400G grade
     - Share of the 3% left to the chip
     - Release 1.3
     - Share of the 3% left to the chip
   * - VDD
     - 1.55% (10.9 mV of 0.70 V)
     - 1.45%
     - 1.71% (11.9 mV)
     - 1.29%
     - 1.55% (10.9 mV)
     - 1.45%
   * - VSS
     - 1.42% (9.97 mV)
     - 1.58%
     - 1.62% (11.3 mV)
     - 1.38%
     - 1.53% (10.7 mV)
     - 1.47%

The drop was computed with ideal supplies at the six M9 pin shapes of each
rail, from the power on the workload at TT. Release 1.2 draws 46.79 mW, with
each SRAM at 3.10 to 3.11 mW. The grade runs the workload at its own clocks
and draws 51.61 mW, with each SRAM at 3.41 to 3.42 mW. Release 1.3 draws
47.00 mW over its saturated window, with each SRAM at 3.10 to 3.12 mW, so its
SRAM clock gates take nothing off the drop. All three are above the
specification's 3 mW per SRAM, and the port-rate figures are never used for
the drop. The worst point of VDD is at lane 11's SRAM, near the north-east
corner, in release 1.2 and the grade. The worst point of VSS is there too in
release 1.2, and in the grade it is at a standard cell in lane channel 0,
22.2 um from the west edge. In release 1.3 both worst points are in lane
channel 0, about 22 um from the west edge and 132 to 143 um from the south
edge. The SRAM power comes from the macro's
typical-only view, so these figures are estimates.

Releases 1.0 and 1.1 have the same supply grid and pins and gave the same
drops (runs signoff-2 and release-3), release 1.1 with the same 46.79 mW.
Release 1.4 keeps release 1.3's grid and drew 47.06 mW at saturation, with a
drop of 1.57% (11.0 mV) on VDD and 1.53% (10.7 mV) on VSS (runs record14-2
and release-13), so 1.43% and 1.47% are left to the chip.

The chip must give the block its share. Its IR budget must reserve at least
the block's figure on each rail, so that the drop of the chip's grid up to the
block's M9 pins stays within the share left to it.

Oboe-HHD plan
=============

Oboe-HHD counts traffic per source prefix for one 200GbE port and flags heavy
hitters to the neighbouring policer. It is one flat block, ``hhd``, built on
ASAP7 for 1.1 GHz at the slow corner (SS, 0.63 V, 100 C) with thirteen
``fakeram_256x64`` macros. The ports, registers and the behaviour seen at them
are specified in the Oboe-HHD interface note. This note derives the pipeline,
the clocking, the floorplan and the main sizes and margins. A faster grade of
the same block serves one 400GbE port at 1.21 GHz (section 400G grade).

We harden the block flat. A partition boundary would only add budgets to the
paths that cross the whole outline within the 8-cycle verdict latency.

Function
--------

Seven prefix levels cover /8 to /32 in four-bit steps. Level 0 is indexed
directly by the top byte of the source address in one macro. Each finer level
is a count-min sketch of two rows, each row one macro indexed by its own 8-bit
H3 hash of the level's prefix. A counter word holds a 2-bit epoch tag, a 32-bit
byte count and a 26-bit packet count. Each lane compares its own updated
counts with its level's limits and returns two bits (bytes over, packets
over). The minimum of two rows exceeds a limit exactly when both rows do, so
the threshold unit ANDs the rows of a level, applies the coarser-level rule
and picks the tightest flagged prefix.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Contents
   * - Top
     - ``hhd``
     - Unit instances, ``LEVELS``
   * - Ingress
     - ``hhd_ingress``
     - Descriptor register, issue phase, slot choice, run count, ``desc_ready``
   * - Hash
     - ``hhd_hash``
     - H3 indices of every row
   * - Lane
     - ``hhd_lane``
     - Read-modify-write pipeline, bypass, stale check, saturating add, limit compare
   * - SRAM wrapper
     - ``hhd_sram``
     - One ``fakeram_256x64``
   * - Epoch
     - ``hhd_epoch``
     - Epoch timer and tag
   * - Sweeper
     - ``hhd_sweeper``
     - Sweep and clear pointer
   * - Threshold
     - ``hhd_threshold``
     - Row AND, coarser-level rule, tightest prefix, verdict
   * - AXI
     - ``hhd_axi``
     - AXI4-Lite slave, register file, counter read handshake
   * - Clock gate
     - ``hhd_clock_gate``
     - ICG wrapper
   * - Synchronizer
     - ``hhd_sync``
     - Two-flop synchronizer wrapper

Pipeline
--------

A slot is two core cycles long. Each SRAM is read in the first cycle of a slot
and written in the second, so one macro port serves one read-modify-write per
slot. Edge 0 is the edge that accepts the descriptor.

.. list-table::
   :header-rows: 1

   * - Edge
     - Unit
     - Registered
   * - 0
     - Ingress
     - Descriptor, at the west edge
   * - 1
     - Hash
     - 12 hash indices, the /8 index, operation, tag and length
   * - 2
     - Lane
     - Read address captured by the SRAM, after the wire from the west edge
   * - 3
     - Lane
     - Read word
   * - 4
     - Lane
     - Stale check, bypass select and saturating add
   * - 5
     - Lane
     - Result written to the SRAM, limit compares
   * - 6
     - Threshold
     - Lane bits, at the west edge
   * - 7
     - Threshold
     - Level flags, coarser-level rule, tightest prefix, verdict

The policer captures the verdict at edge 8, so the latency is 8 cycles
against the bound of 9. One spare cycle is kept for a wire stage that the
layout may need.

The next operation reads its word at edge 4, one cycle before the previous
operation's write lands at edge 5. It therefore takes the previous result from
the lane's result register when the indices match. Only one result is in
flight per lane, so there is one bypass source. The forwarded word passes the
same stale check as a word from the SRAM, because an epoch change can fall
between the two operations.

The kit's behavioural model of ``fakeram_256x64`` ORs each write into the old
word. The project keeps its own model with the same pins, which replaces the
word on a write, shows the old word on ``rd_out`` during a write and gives X
after a cycle without ``ce_in``. It is the macro's model in the sign-off
configuration and in every simulation.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
   * - ``clk``
     - 909 ps
     - 10 ns
   * - ``axi_clk``
     - 1818 ps, ``clk`` divided by two outside the block, edges aligned
     - 10 ns

The two clocks are related and timed together, with no synchronizer between
them. A request or response that passes between them is held as a level until
it is acknowledged, because a one-cycle pulse on ``clk`` can fall between two
``axi_clk`` edges. The limits and the epoch length reach the core as static
wires from the register file, timed as single-cycle paths.

The divider and the chip-level branches of the two clocks lie outside the
block, so their skew is not covered by the block's own timing. We allow 20 ps
of skew between the clock ports and add it to the setup and hold uncertainty
of every path between the two clocks, in both directions. The chip must keep
the skew between the two ports within 20 ps (see the integration notes).

Each reset passes through a two-flop synchronizer in its own domain and then
acts as a synchronous reset, since no ASAP7 scan flop has a reset pin. Every
ready and valid output is ANDed with its domain's synchronized reset.

Mode ``func`` holds ``scan_en`` at 0. Mode ``shift`` holds it at 1 and runs
both clocks at 100 MHz. Clock gates are ICG cells behind a wrapper, with the
test enable on ``scan_en``. Every gated register with a reset value has the
synchronized reset in its gate enable.

Timing budget
-------------

All figures are at SS with 5% OCV (10% on the SRAM, which has a typical view
only) and the specification's uncertainty.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - Descriptor input to ingress register
     - 909 - 364 - 27 = 518 ps
   * - Verdict and ``desc_ready`` output
     - 909 - 410 - 27 = 472 ps from the clock
   * - AXI ports
     - 1818 - 910 - 55 = 853 ps
   * - Between ``clk`` and ``axi_clk``
     - 909 - 27 - 20 = 862 ps
   * - Hash register to SRAM address
     - up to about 150 um of buffered wire, 55 ps of derated setup
   * - Read word, bypass and 32-bit saturating add
     - one cycle inside one lane channel
   * - Lane bits back to the west edge
     - up to about 150 um of buffered wire

Every SRAM input needs 50 ps of hold at every corner, so hold binds at the
fast corner. The SRAM clock pins are therefore clocked ahead of the lane
registers that feed them, by at least 40 ps at FF, which the SRAM outputs can
afford with their 218 ps of clock-to-output. The lead is built by script: the
SRAMs hang on a branch from the root buffer of the ``clk`` tree, and delay
stages go between the root buffer and the register tree (see the Oboe-HHD
flow note, section Clock structure). In the final stage's timing of the
signed-off layout the lead is 52.6 to 63.5 ps at FF and 92.5 to 109.5 ps at
SS. The SS lead is above the 75 ps
first planned, because the SRAM's typical-only view gives it the same
clock-to-output at SS, so the SS figures that rest on it are estimates. The
SRAM address path keeps 909 - 27 - 55 - 110 = 717 ps at SS.

Size
----

The first synthesis at ``LEVELS`` = 7 gives 12,101 cells, the 13 macros
among them, with 3,158 registers and 10,738 um2 of cell and macro area (8,944
um2 of it macros).

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - Lanes (13, about 620 each with SRAM wrapper and 4 clock gates)
     - 8,070
   * - AXI slave and register file
     - 2,109
   * - Top-level glue
     - 668
   * - Hash
     - 614
   * - Threshold
     - 370
   * - Epoch
     - 134
   * - Ingress
     - 118
   * - Sweeper
     - 32
   * - Synchronizers
     - 6

``LEVELS`` stays at 7, the top of its range and the nearest to the
requirements' figure. The requirements estimated about 48,000 placed cells
and the first plan 25,000. Both counted far more logic per lane than a
read-modify-write pipeline with one 32-bit and one 26-bit adder needs. We
correct the planned size to about 12,000 synthesized cells and about 19,000
placed instances, taps, ties and repair buffers included. Nothing was added to
reach the earlier figures. The specification's limits plan 24,200 cells,
twice the first synthesis, so the size check bounds synthesis at 36,300.

Floorplan
---------

RTL freeze
~~~~~~~~~~

The RTL is frozen at the commit that signed off the first full pass
(becae3c). The die is 120.528 um wide and 179.820 um tall (21,673 um2), with a
core of 118.368 um by 177.660 um (21,029 um2), and the west-edge pin order
below is the parser's and policer's. From here on an RTL change needs a reason
from a report, a review or a failing test.

Outline
~~~~~~~

The outline is fixed at RTL freeze and stated in the flow's configuration.
It was derived from the freeze netlist:

- The synthesized cells and macros take 10,923.8 um2 by their LEF outlines
  (the 13 macros 9,129.1 um2, standard cells 1,794.7 um2). At 52% starting utilization that asks
  for 21,007 um2 of core.
- At a height to width of 3:2 the core is 118.34 um wide, rounded up to the
  0.054 um site grid as 118.368 um (2,192 sites). Its height of 177.55 um is
  rounded up to whole row pairs of 0.54 um as 177.660 um (658 rows).
- The core of 21,029 um2 then starts at 51.95% utilization. With 1.08 um
  between core and die, the die is 120.528 um by 179.820 um (21,673 um2).

The floorplan stage uses these figures as they stand and reports the
utilization that the netlist gives. It stops when the cells would need more
than 58% of the core, since the placer's density of 0.62 needs the rest for
the clock tree and repair. The floorplan check holds the placed and the
final layout to the same die and core.

Inside the core:

- A front strip of 14 um along the west edge holds the pins, the ingress,
  hash, threshold and AXI units and the port registers.
- The macros stand in four columns east of the strip, in R0 so that their
  pins face west. Each column holds whole levels in lane order: lanes 0 to 2
  (levels 0 and 1), 3 to 6, 7 to 10 and 11 to 12. A column is split into an
  upper and a lower stack flush with the core edges, which leaves the widest
  gap in the middle for tapped rows and M4 routes across the column.
- Each column's lane logic sits in the 9.37 um channel on its west side.
- Every macro has a 2 um halo. Gaps narrower than 14 um between macros, or
  between a macro and the core edge, get a soft blockage, because rows that
  short get no taps.
- All functional and scan pins are on the west edge, alternating between M4
  and M6, spread evenly over the core's height.

West-edge pin order
~~~~~~~~~~~~~~~~~~~

From north to south, with bit 0 of each bus northmost:

#. ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``, ``s_axi_ar*``, ``s_axi_r*``
   (in that order, each channel's address or data first, then valid and
   ready)
#. ``axi_clk``, ``axi_rst_n``
#. ``desc_valid``, ``desc_data``, ``desc_ready``
#. ``clk``, ``rst_n``
#. ``verdict_valid``, ``verdict_data``
#. ``scan_en``, ``scan_in``, ``scan_out``

Power
-----

VDD and VSS only. Rails on M1 and M2, a mesh through the middle layers, and
an M8 and M9 mesh that carries the block's supply pins. Signals stop at M7.
The SRAMs' M4 supply stripes are reached by M5 straps over each macro. Static
IR drop is within 3% of the supply on each rail, the whole budget at this
single level. Each SRAM is taken at 3 mW at least.

400G grade
----------

A line card with 400GbE ports needs the block at a faster clock. At minimum
frame size a 400GbE port carries 595.24 Mpps. The block issues one slot in
every two cycles, and after 63 packet slots in a row it forces a slot whenever
a sweep pass is unfinished or a counter read waits, so in the worst case it
takes 63 packets in every 64 slots. The core clock must therefore reach
595.24 x 2 x 64/63 = 1,209.4 MHz. We run ``clk`` at 0.826 ns (1,210.7 MHz)
and ``axi_clk`` at 1.652 ns. At 0.833 ns the block would take only
590.86 Mpps while reads wait, and the parser's queue would grow without
bound. The grade's rates and the bound on a descriptor's wait are specified
in the Oboe-HHD interface note, section Throughput, subsection 400G grade.

The grade has the function and the RTL of release 1.2, laid out again from
synthesis onward in a build folder of its own. No RTL change was needed for
timing.

Timing budget of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~

The parser, the policer and the AXI master keep their shares of the cycle
(about 40%, 45% and 50%), so the port delays are those of release 1.2 scaled
by 826/909 and rounded up: 331 ps in, 373 ps out and 827 ps on the AXI ports.
The uncertainties and the derates are unchanged. At SS:

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - Descriptor input to ingress register
     - 826 - 331 - 27 = 468 ps
   * - Verdict and ``desc_ready`` output
     - 826 - 373 - 27 = 426 ps from the clock
   * - AXI ports
     - 1652 - 827 - 55 = 770 ps
   * - Between ``clk`` and ``axi_clk``
     - 826 - 27 - 20 = 779 ps
   * - SRAM address wire
     - 826 - 27 - 55 - 106 = 638 ps, with the grade's largest SRAM clock
       lead at SS

Every endpoint loses 83 ps of period. In release 1.0's sign-off timing at SS,
686 endpoints had less slack than that: 633 lane result registers (read word,
stale check, bypass select and saturating add), 17 limit compares, and 36 in
the epoch timer and tag, the sweeper and ``u_ingress.ready``. The last group
is seen at the ports cycle for cycle, so it may close only by logic and
threshold voltage or by a compare precomputed one cycle early, not by moving
a register. The new layout closed all of them without an RTL change,
with 3.86% of its cells SLVT in the final stage. Sign-off (run grade-full1)
keeps +19.0 ps of setup at SS, on a limit compare from a byte limit register
to lane 0's ``over_bytes``.

Floorplan of the grade
~~~~~~~~~~~~~~~~~~~~~~

The outline, the core, the west-edge pins and their order, the macro
placement rules and the supply grid are those of release 1.0, as given above.
The grade's cells and macros fill 54.8% of the core (run grade-full1).

The placement stage adds spare cells for later metal-only changes. It places
135 spare cells in 15 clusters of nine: a tie-low cell, two INVx2, a BUFx4, a
NAND2x1, a NOR2x1, an AO21x1, an AO22x1 and a scan flop. The clusters are
spread over the front strip, every lane channel and the open middles of macro
columns 0 and 3:

.. list-table::
   :header-rows: 1

   * - Region
     - Clusters
   * - Front strip
     - 2
   * - Lane channels of columns 0, 1, 2 and 3
     - 3, 3, 3 and 1
   * - Open middle of macro column 0
     - 2
   * - Open middle of macro column 3
     - 1

The spare cells are 1.03% of the logic cells. The 15 spare flops are on the
scan chains, which are 395 to 399 flops long.

The SRAM clock lead is built by the same script as in release 1.0. In the
final stage's timing of the grade it is 49.7 to 63.0 ps at FF, above the
40 ps that the SRAM inputs' hold needs, and 82.7 to 105.8 ps at SS. Sign-off
(run grade-full1) keeps at least +6.8 ps of hold at FF at every endpoint, the
SRAM inputs included, and the worst is at a descriptor input. The grade's
power and IR drop are given in the integration notes, section Power.

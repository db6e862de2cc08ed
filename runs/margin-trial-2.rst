Stage margin trial with planned clock latencies
===============================================

The placement and tree margins (345 and 120 ps) are set by endpoints that
keep hundreds of picoseconds at sign-off, so they can't serve as repair
targets. Before changing the flow we broke the losses of the SIGNOFF PASS
layout (run signoff-2, commit becae3c) down by endpoint class. Its stage
databases were captured again on the working tree of commit 540c6f3 and gave
the same endpoint slacks as the margin data, to 0.001 ps. For every endpoint
we read the worst path at each stage and at sign-off, and split the loss into
a clock part (required time less launch clock arrival) and a data part. The
data part was split again into cells that a later stage added and the rest
(wire, slew and resizing). Timing into and out of the SRAMs rests on the
macro's typical-only view, so the SRAM rows are estimates.

Losses by class
---------------

The classes are taken from the sign-off path of each endpoint, in this order:
SRAM inputs (macro pins), SRAM outputs (paths from a macro), ports (paths from
an input or to an output), cross-clock (clk to axi_clk and back), clock-gated
lane registers, the register file (the rest of ``u_axi``) and others. Losses
are in ps, worst / 99th percentile, against signoff-2's sign-off slacks.

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Placement
     - Clock tree
     - Routing
     - Cause of the placement loss
   * - SRAM inputs
     - 910
     - 292.6 / 272.0
     - 57.5 / 38.1
     - 6.6 / 0.7
     - Macro clock about 160 ps ahead of its gated lane registers, and a delay cell of up to 132 ps that the tree stage's repair put in front of the macro pin
   * - SRAM outputs
     - 754
     - -107.7 / -108.5
     - 3.2 / 2.9
     - 7.4 / 6.9
     - The same clock lead, in their favour
   * - Clock-gated lane registers
     - 3,374
     - 113.4 / 106.0
     - 55.2 / 46.2
     - 10.2 / 2.5
     - Cells swapped from SLVT to LVT and cones of logic rebuilt on paths that met
   * - Cross-clock
     - 98
     - 129.9 / 129.9
     - 42.2 / 42.2
     - 1.4 / 1.4
     - Hold cells for the 28 ps hold uncertainty between the clocks (104 ps)
   * - Register file
     - 652
     - 166.6 / 78.2
     - 86.6 / 68.6
     - 2.4 / 0.4
     - Buffer trees of the read-back mux rebuilt with smaller buffers and delay cells
   * - Ports
     - 684
     - 218.1 / 217.6
     - 46.8 / 31.6
     - 11.3 / 1.2
     - Buffer trees behind the AXI write inputs made smaller
   * - Others
     - 927
     - 167.3 / 117.5
     - 44.6 / 31.4
     - 4.6 / 1.2
     - Clock gate enables, whose gates are clocked up to 100 ps before the registers that drive them
   * - All
     - 7,399
     - 292.6 / 196.4
     - 86.6 / 46.2
     - 11.3 / 6.2
     -
   * - Within 91 ps of failing
     - 725
     - 113.4 / 112.0
     - 49.1 / 47.7
     - -2.1 / -2.7
     - As the clock-gated lane registers, which are 668 of them

Only the SRAM inputs and the clock gate enables lose mostly through the
clock. The worst SRAM input, ``wd_in[23]`` of lane 8, is launched 312.7 ps
after the edge behind the update stage's clock gate and captured at
148.6 ps. Its net also feeds the lane's ``over_packets`` compare, and the
tree stage's repair put the macro pin behind a delay cell. That cell is not
hold padding, since the pin keeps +157.6 ps of hold at FF:

.. code-block:: text

   24.6    0.8  312.7 ^ u_lane_gen[8].u_lane.result_packets[23]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
  124.2  118.4  431.1 v u_lane_gen[8].u_lane.result_packets[23]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
  155.0  102.3  533.3 ^ _13854_/Y (INVx1_ASAP7_75t_L)
  179.4  132.6  665.9 ^ rebuffer1146/Y (HB2xp67_ASAP7_75t_L)
                316.9   slack (MET)

Every other class loses through the data path, and mostly on paths that met.
The tree stage's setup repair resized 1,119 cells (661 of them to another
threshold voltage), removed 287 buffers and rebuilt 64 cones of logic. The
SLVT share fell from 6.5% after placement to 2.6% after the tree. The worst
near-failing endpoint, ``result_bytes[21]`` of lane 0, goes from +161.6 ps to
+48.2 ps with a clock part of 1.6 ps. Most cells on its path were SLVT at
placement and LVT after the tree, and its first cells were rebuilt. After the
tree the routing stage's repair resized a further 669 cells (470 to another
threshold voltage), which is most of the 49.1 ps that the near-failing lane
registers lose from the tree on. The tree-stage worst (``response_word[26]``,
86.6 ps) is the read-back mux, whose wide nets are driven by delay cells
used as buffers. Their delay grows by up to 20 ps each on routed wire.

Change
------

The planned SRAM lead alone (the planned clock arrival trial) moved the worst
placement loss to the register file. This time every group of clock pins was
given the latency that the tree gives it, so that the clock gate enables, the
register file and the port budgets are timed as after the tree too. Each value
is the mean of early and late arrival at SS on the signoff-2 final database
with its extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Clock pins
     - Pins
     - Mean arrival (ps)
     - Planned latency (ps)
   * - Registers of ``clk``
     - 2,637
     - 293.0
     - 295
   * - Registers of ``axi_clk``
     - 521
     - 307.7
     - 310
   * - Clock gates of ``clk``
     - 60
     - 247.6
     - 250
   * - Clock gates of ``axi_clk``
     - 15
     - 271.2
     - 270
   * - SRAM clock pins
     - 13
     - 159.8
     - 160

Plain, gated and port registers of one clock lie within 3 ps of each other,
so they share one value. Every pin gets its own latency, because a latency
on a clock gate's pin is inherited by the ideal clock pins behind it. The
clocks get the register latency as well, so that the port budgets move with
it. The latencies were set in the placement stage and in the placement
capture of the margin script. The run (place-3, working tree of commit
540c6f3) went through the tree stage. Its floorplan, scan and power grid
DEFs are byte for byte those of the signed-off layout.

Results
-------

The trial's stage slacks are compared with signoff-2's sign-off slacks, as
the trial was not routed. The estimate-only column applies the same
latencies to signoff-2's own placement in the margin script, so that the
layout stays the same and only the estimate changes.

.. list-table::
   :header-rows: 1

   * - Class
     - Placement, ideal clocks (signoff-2)
     - Placement, planned latencies (place-3)
     - Placement, estimate only
     - Tree (signoff-2)
     - Tree (place-3)
   * - SRAM inputs
     - 292.6 / 272.0
     - 161.0 / 137.4
     - 157.6 / 137.0
     - 57.5 / 38.1
     - 126.3 / 48.4
   * - SRAM outputs
     - -107.7 / -108.5
     - 27.4 / 26.6
     - 27.3 / 26.5
     - 3.2 / 2.9
     - 13.7 / 13.4
   * - Clock-gated lane registers
     - 113.4 / 106.0
     - 130.3 / 101.0
     - 113.4 / 106.0
     - 55.2 / 46.2
     - 135.5 / 97.9
   * - Cross-clock
     - 129.9 / 129.9
     - 140.9 / 140.9
     - 144.9 / 144.9
     - 42.2 / 42.2
     - 98.2 / 98.2
   * - Register file
     - 166.6 / 78.2
     - 208.2 / 130.3
     - 166.6 / 70.0
     - 86.6 / 68.6
     - 244.1 / 215.8
   * - Ports
     - 218.1 / 217.6
     - 204.8 / 203.7
     - 218.1 / 217.6
     - 46.8 / 31.6
     - 132.6 / 130.3
   * - Others
     - 167.3 / 117.5
     - 122.1 / 86.7
     - 122.3 / 84.9
     - 44.6 / 31.4
     - 118.0 / 48.1
   * - All
     - 292.6 / 196.4
     - 208.2 / 127.6
     - 218.1 / 131.8
     - 86.6 / 46.2
     - 244.1 / 111.2
   * - Within 91 ps of failing
     - 113.4 / 112.0
     - 128.2 / 125.8
     - 113.4 / 112.0
     - 49.1 / 47.7
     - 135.5 / 110.3

The planned latencies take out the clock part. The SRAM inputs fall from
292.6 to about 160 ps and the clock gate enables from 167 to 122 ps, and the
99th percentile falls by a third. The worst loss then moves to the ports and
the register file (``byte_limit[24]`` of level 6 from ``s_axi_wstrb[3]``,
+587.4 ps to +369.3 ps, estimate only), whose loss is the tree stage's repair
on a path that met, as in the planned clock arrival trial. The near-failing
loss does not fall, because it never came from the clock. Within the trial
layout the loss from placement to the tree fell from 269.8 to 143.4 ps
(99th percentile 185.0 to 103.6), and from 127.5 to 99.0 ps on the endpoints
within 91 ps of failing.

The tree columns of place-3 measure the layout change rather than the
estimate. The same endpoint's tree-stage slack differs by -151.8 to +174.8 ps
between the two layouts, while a placement change does not act on the loss
from the tree to sign-off at all.

The stage reports of place-3 gave:

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - signoff-2
     - place-3
   * - Setup at SS after placement
     - +61.5 (ideal clocks)
     - +65.2 (planned latencies)
   * - Setup at SS after the tree
     - +25.7
     - +19.2
   * - Hold at FF after the tree
     - +5.1
     - +5.1
   * - Hold at SS after the tree
     - +14.6
     - +7.5 (SRAM outputs of lane 1)
   * - Cells resized by the tree stage's repair
     - 1,119
     - 1,926

Decision
--------

We keep ideal clocks at placement and the margins as they are. With a worst
placement loss of 208 to 218 ps the placement margin would be about 250 ps,
still no repair target, the near-failing loss stays at 113 to 128 ps, and
the tree loss is not touched. The trial also thinned hold at SS on the SRAM
outputs, the block's thinnest hold.

Routing, extraction, ``make margins`` and the sign-off command were not run
on place-3, so its setup at SS and hold at FF at sign-off are unknown. The
flow change was four files and was not committed.

What remains is mostly slack that the repair after placement takes back on
paths that met. A placement estimate can't foresee that, so the next attempt
belongs in the tree and routing stages. Setup repair there could keep the
slack of met paths (``repair_timing -skip_size_down -skip_vt_swap
-skip_buffer_removal``, or the router's own setting that repairs failing
paths alone), and the delay cells could be barred outside hold repair. That
would act on the ports, the register file and the near-failing lane
registers at both stages, and on the delay cell at the SRAM inputs.

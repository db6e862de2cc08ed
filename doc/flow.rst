Oboe-HHD flow
=============

The flow takes the synthesized netlist of ``hhd`` to a routed, filled and
streamed block in Tcl stages that use OpenROAD's commands. It is written for
the next block owner on ASAP7, who should find here the technology setup, the
cell lists, the RC table, the stage margins and the two correlation results
that this block measured. Which tool runs each step is given in the tool
notes in ``tools/``.

Stages
------

Each stage reads the previous stage's database and writes its own database,
a DEF, a netlist and its reports under ``build/hhd/STAGE/``. A stage runs
again only when the digest of its inputs changes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Work
   * - synth
     - synthesis script in ``tools/``
     - Netlist at SS, flops on DFFHQN, registers kept as written
   * - floorplan
     - ``flow/floorplan.tcl``
     - Outline from the synthesized area, macro columns, keep-outs, taps, ties, pins
   * - scan
     - ``flow/scan.tcl``
     - Scan flops swapped in by database edit
   * - pdn
     - ``flow/pdn.tcl``
     - M1 and M2 rails, middle mesh, M5 straps over the SRAMs, M8 and M9 mesh with the supply pins
   * - place
     - ``flow/place.tcl``, ``flow/chains.tcl``
     - Timing-driven placement, port buffers, 8 chains stitched by location
   * - cts
     - ``flow/cts.tcl``, ``flow/clocks.tcl``
     - Register trees, SRAM branch and lead, scan-enable tree, setup and hold repair at SS and FF
   * - route
     - ``flow/route.tcl``
     - Global route, repair on global routes, detailed route on M2 to M7, fill
   * - eco
     - ``flow/eco.tcl``
     - Repair on extracted parasitics with incremental routing; no change when nothing fails
   * - final
     - ``flow/final.tcl``
     - Final database, DEF, netlist, GDS merge and picture

``make layout`` runs all stages, ``make views`` writes the hand-off views and
``make signoff`` runs both, the sign-off command and the project's own checks,
for release 1.0, then for the functional ECO of release 1.1 and then for the
metal-only ECO of release 1.2 (below).

The 400G grade runs the same stages on its own copy of release 1.2's sources,
with a faster clock and a few settings of its own, in ``build/hhd-400g``
(section 400G grade). ``make signoff`` signs it off after release 1.2.

The GDS merge (``scripts/stream_gds.py``) streams the final DEF with the kit's
cell layouts and writes every library and structure date as zero, so that a
rebuild of the same DEF gives a byte-identical GDS. Every release is streamed
by the same rule, which lets two releases be compared layer by layer. The
Liberty views are written in the router's timer with each gate input timed on
its own, as sign-off times them (run record Liberty views timed as sign-off).

Technology setup
----------------

``flow/setup.tcl`` runs at the start of every stage against the installed
kit. It only removes or restricts.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Reason
   * - Dont-use
     - All RVT cells; weak drives (``*x1p*``, ``*xp*``) except the HB delay cells; DFFHQx4, negative-edge, reset and set flops, latches (the lockup latch is placed by script)
     - RVT took 80% of the cells at placement and spent the slack the tree needs; DFFHQx4 has no scan twin; no scan flop has a reset
   * - Clock-tree buffers
     - BUFx4, BUFx8, BUFx12 (LVT); root BUFx12
     - Strong buffers on M5 keep the insertion delay near 300 ps at SS
   * - Hold cells
     - HB1xp67 to HB4xp67, BUFx2 (LVT)
     - Delay per area
   * - Tie cells
     - TIEHIx1, TIELOx1 (LVT)
     -
   * - Tap cell
     - TAPCELL (LVT), every 25 um along a row
     - Keeps every cell within the kit's 30 um of a tap
   * - Signal routing
     - M2 to M7 (clocks M4 to M7)
     - M8 and M9 carry the supply mesh alone
   * - SLVT cap
     - SLVT barred once it reaches 26% of the cells
     - Holds the share under the specification's 28% with room for one repair step

The lockup latch is DLLx1. The clock gates are the RTL's own ICGx1 cells.

Threshold voltages are used as follows:

- LVT is the default. Synthesis maps to LVT first and takes SLVT for late
  paths.
- Repair in every layout stage may move a cell between LVT and SLVT, within
  the SLVT cap.
- RVT is barred in synthesis and in every layout stage, and no stage recovers
  leakage. The only RVT logic cells are the clock gates that the RTL
  instantiates as RVT ICGx1. The tree stage's repair resizes most of them to
  stronger LVT or SLVT clock gates and leaves the rest.
- Taps and ties are LVT. Fill takes the filler cells of all three libraries.

The layouts of release 1.0 (commit fbd4c85) hold these cells, fill and taps
aside:

.. list-table::
   :header-rows: 1

   * - Stage
     - LVT
     - SLVT
     - RVT
   * - synth
     - 11,321
     - 692
     - 75
   * - place
     - 12,110
     - 853
     - 75
   * - cts
     - 13,126
     - 348
     - 6
   * - route, eco, final
     - 13,163
     - 421
     - 6

RC table
--------

The per-layer resistance and capacitance that every stage uses before
routing are in ``flow/rc_table.tcl``, generated by ``flow/rc_correlation.tcl``
(``make rc-fit``). The fit starts from the kit's values and scales each layer
and the vias so that the delay estimated on global-route wires matches
extraction on the routed netlist's 500 worst setup paths at SS.

.. list-table::
   :header-rows: 1

   * - Layer
     - R against the kit
     - C against the kit
   * - M2
     - 0.940
     - 0.961
   * - M3
     - 0.772
     - 0.691
   * - M4
     - 0.969
     - 0.855
   * - M5
     - 0.998
     - 0.985
   * - M6
     - 0.964
     - 0.763
   * - M7
     - 1.001
     - 0.965
   * - Vias V1 to V7
     - 0.868
     -

M1 keeps the kit's values because global routing uses no M1. M8 and M9 take
the extraction rules' resistance, which the grid analysis also needs.

``make rc-correlation`` checks the committed table on the current routed
netlist and fails when any of the 500 paths is off by more than 10%. It also
reports the wire part of the same paths, for the kit's own values and for the
table, and holds that part to no limit.

The extracted delays are timed as the sign-off command times them. The
router's timer by default adds delay where several inputs of a gate carry one
signal and switch together, which the sign-off timer does not. Left on, it
read 32 of the 500 worst endpoints of release 1.0 more than 1 ps below
sign-off, by up to 16.5 ps. The check turns it off for the extracted delays
and for the estimates alike, so that only the wires differ. Its 500 endpoints
then read within 0.2 ps of the sign-off command's slack on the same layout
(run record Sign-off slack trace).

The figures below come from ``make rc-correlation`` in run trace-1, on the
routed layout of release 1.0 (commit fbd4c85), which is also the layout of
runs signoff-2 and release-1, with its DEF extracted again. Every one of the
500 paths runs from register to register, so no figure rests on the SRAM's
typical-only view.

.. list-table::
   :header-rows: 1

   * - Estimate
     - Largest error
     - Mean error
     - Paths outside 10%
   * - Global-route wires with the table
     - 1.28%
     - 0.23%
     - 0 of 500
   * - Global-route wires with the kit's values (reported only)
     - 3.98%
     - 1.47%
     - 0 of 500
   * - Placement estimate with the table (reported only)
     - 3.52%
     - 0.76%
     - 0 of 500

Wire RC is only about 5% of these paths' delay, so 10% on whole paths is a
loose test of the table. The wire part of a path is its delay less its delay
on ideal wires, with every layer and via at zero resistance and capacitance.
It holds the net delays and the cell delay that the wires add through load
and slew. On these paths it is 5.54% of the extracted delay on average, of
which 1.05% is net delay and 4.49% is cell delay.

.. list-table::
   :header-rows: 1

   * - Part of the path
     - Values
     - Largest error
     - Mean error
     - Paths outside 10%
   * - Net delay
     - Kit
     - 103.1%
     - 43.8%
     - 465 of 500
   * - Net delay
     - Table
     - 67.7%
     - 22.0%
     - 309 of 500
   * - Wire part
     - Kit
     - 43.1%
     - 26.1%
     - 494 of 500
   * - Wire part
     - Table
     - 16.2%
     - 4.5%
     - 55 of 500

What this shows about the table:

- The kit's values put the wire part about 26% high. The table takes most of
  that out, to 4.5% on average, but 55 paths stay more than 10% off. On whole
  paths the same gain shows only as 1.47% against 0.23%.
- Neither matches the net delay itself well. It depends mostly on resistance
  and on the shape of the route, which the global route gives only roughly,
  and the fit sees it only through whole paths. Its mean error of 22.0% is
  about 0.2% of path delay.
- We set no limit on the wire part. The specification's test is on whole
  paths, and we know of no well-founded bound for the wire part alone.

By layer, the wire part of each stage (a driving cell and the net after it)
is summed over the 500 paths, and a stage counts for the layer that holds
more than half of its net's global route, where the table's values apply.
The errors are those of the sums.

.. list-table::
   :header-rows: 1

   * - Layer of the net
     - Stages
     - Extracted wire part (ps)
     - Kit
     - Table
   * - M2
     - 2,577
     - 3,387
     - +24.2%
     - +4.9%
   * - M3
     - 3,915
     - 11,854
     - +27.2%
     - -0.3%
   * - M4
     - 186
     - 300
     - +20.5%
     - +0.8%
   * - M6
     - 11
     - 405
     - +22.8%
     - -2.8%
   * - No layer above half
     - 4,317
     - 5,413
     - +26.8%
     - +5.3%
   * - Within one gcell
     - 855
     - 625
     - +29.7%
     - +5.2%

- M3 carries over half of the wire part, and the table matches it within
  0.3%. M2, the nets shared between layers (mostly M2 and M3) and the nets
  within one gcell come out about 5% high.
- M4 and M6 carry little of these paths, and no net on them runs mostly on
  M5 or M7, so the values of these four layers are hardly tested here.

We also ran ``make rc-correlation`` with a scratch copy of the table in which
the M3 capacitance is four times higher. The whole-path test failed on 111
of the 500 paths (largest error 13.9%, mean 6.8%). The wire part came out
118% high on average, with all 500 paths outside 10%. By layer, the M3 nets
were 147% high, but the M2 nets were 86% and the shared nets 105% high as
well, because the slew of an M3 net carries into the next cell and most nets
use both layers. The layer view points at the faulty layer but does not
isolate it.

The table was fitted on an earlier routed database, with the router's timer
at its default. A new fit on this layout under the sign-off timing, which
``make rc-fit`` wrote to a scratch file through ``RC_TABLE``, gave 0.97% at
most and 0.21% on average on whole paths and 3.99% on average on the wire
part (38 paths outside 10%), so refitting would change little. The check
fails on a table with M3 resistance in ohms, kept as a bad input, which puts
all 500 paths outside 10% (``make rc-correlation-case``).

On the hold margin trial layout (run hold-1) the same check gave 0.92% at
most and 0.26% on average, and 5.33% on average on the wire part (56 paths
outside 10%).

Release 1.1 has no routing stage of its own, so the check runs on the final
database of its ECO stage (``ROUTED=build/hhd-1.1/final``). That database
still holds a global route for every net that has one in release 1.0 and
for every net that the ECO added or routed again, so the estimate needs no
stand-in. On it the table gave 1.43% at most and 0.23% on average, and the
bad table still failed on all 500 paths (run record Both results on the
release 1.1 layout).

The 400G grade uses the same table, not fitted again. Its check runs on the
database of the ECO stage (``ROUTED=build/hhd-400g/eco``), which carries the
grade's hold repair and keeps a global route for every net. On the delivered
layout (run grade-3) ``make grade-rc-correlation`` took 500 paths with 18.9 to
52.6 ps of slack at SS. They end in lane result registers (456), the epoch
timer and tag (23) and the limit compares (21).

.. list-table::
   :header-rows: 1

   * - Estimate on the 400G grade
     - Largest error
     - Mean error
     - Paths outside 10%
   * - Global-route wires with the table
     - 4.21%
     - 0.34%
     - 0 of 500
   * - Global-route wires with the kit's values (reported only)
     - 3.89%
     - 1.61%
     - 0 of 500
   * - Placement estimate with the table (reported only)
     - 5.21%
     - 0.81%
     - 0 of 500

The largest error belongs to one path, to
``u_lane_gen[11].u_lane.over_packets``, which the table estimates at 651.9 ps
against 680.6 ps extracted. Its net delay is estimated 38% low. Every other
path is within 0.96%. We have not traced why that one net is estimated so
short. The wire part is 6.36% of the extracted delay on average, and the
table puts it 5.46% off on average with 72 paths outside 10%, against 4.5%
and 55 paths on release 1.0. By layer the table is within 4% on every layer
that these paths use, with M3 at +0.3%. The table with M3 resistance in ohms
fails on all 500 paths (``make grade-rc-correlation-case``).

Stage margins
-------------

Every endpoint's setup slack at SS is captured after placement, after the
tree and after routing, each with that stage's own estimate, and at
extracted sign-off (``make margins``). The stages are timed as their own
reports time them, in the router's timer. Sign-off is timed as the sign-off
command times it, in OpenROAD on the final netlist and the extracted SPEF,
which reproduces the command's slack within 0.01 ps on every endpoint of
release 1.0. The loss of an endpoint is its slack at a stage less its slack at
sign-off. The margin of a stage is the most that any endpoint may lose, and
the check fails when one endpoint loses more.

Until run trace-1 the sign-off slacks came from the router's timer as well,
which read the worst endpoint 10.7 ps and some output ports up to 43 ps below
the sign-off command (run record Sign-off slack trace).

Each margin is the worst loss over two layouts of the current flow plus 15%,
rounded up to 5 ps. The layouts are the SIGNOFF PASS layout (runs signoff-2
and release-1, commit fbd4c85) and the hold margin trial layout (run hold-1,
rebuilt from its settings for trace-1), each with 7,399 timed endpoints.
Beside each margin we give the near-failing loss, the worst loss among the
endpoints that end within 91 ps (a tenth of the core period) of failing at
sign-off. Losses are in ps, signoff-2 / hold-1, from run trace-1.

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst loss
     - Margin
     - Derivation
     - Near-failing loss
   * - Placement
     - 292.0 / 297.9
     - 345
     - 297.9 + 15% = 342.6
     - 113.1 / 113.3
   * - Clock tree
     - 86.6 / 102.9
     - 120
     - 102.9 + 15% = 118.3
     - 49.0 / 72.6
   * - Routing
     - 10.2 / 7.4
     - 15
     - 10.2 + 15% = 11.7
     - -2.2 / -0.2

Against the router's own sign-off timing the worst losses had been 292.6 /
298.6, 86.6 / 102.2 and 11.3 / 11.3 ps, so the margins stay as they were.

The worst losses fall on endpoints that keep hundreds of picoseconds at
sign-off. On signoff-2 they have two causes:

- Placement times ideal clocks. The SRAMs are clocked about 160 ps ahead of
  the lane registers that feed them, which sit behind clock gates, so the
  SRAM inputs lose up to 292.0 ps. The worst one, ``wd_in[23]`` of lane 8,
  goes from +609.5 ps to +317.5 ps. The tree stage's repair also put the
  macro pin behind a 132 ps delay cell, which is not hold padding (the pin
  keeps +157.6 ps of hold at FF). The clock gate enables lose up to 167 ps,
  110 ps of it because the gates are clocked ahead of the registers that
  drive them. Timing at the SRAM pins rests on the macro's typical-only view,
  so these figures are estimates.
- The repair after each stage takes back slack on paths that met. The tree
  stage resizes about 1,100 cells, most of them to another threshold voltage
  (the SLVT share falls from 6.5% to 2.6%), removes buffers and rebuilds
  logic, and the routing stage resizes about 700 more. This sets the losses
  of the ports and the register file (up to 218 ps after placement) and the
  near-failing losses.

Planned clock latencies at placement take out the first cause but not the
second, which left the worst placement loss above 200 ps (see the run record
Stage margin trial with planned clock latencies). Placement therefore keeps
ideal clocks.

The next block owner should use the margins as follows:

- The routing margin is a repair target. An endpoint that keeps 15 ps at the
  routing stage, on the extraction after detailed routing, meets setup at
  sign-off.
- The placement and tree margins are bounds that the check holds every
  endpoint to, not repair targets. Repairing every endpoint to 345 ps after
  placement would cost area on paths that will meet anyway.
- For the paths that decide timing, the near-failing loss is the guide. An
  endpoint that keeps less than about 115 ps after placement or 75 ps after
  the tree (the near-failing losses, rounded up) can fail at sign-off under
  this flow, and should be repaired there or watched.
- The margins hold only for this flow's repair settings, clock structure and
  cell lists. After a change to any of these, ``make margins`` is run on two
  layouts and the margins are derived again.

A layout made by a functional ECO, such as release 1.1, keeps the placement
and tree of the layout it started from. ``make margins`` with
``BUILD=build/hhd-1.1`` and ``MARGIN_START=build/hhd`` times release 1.0's
placement and tree databases against the sign-off of the ECO layout, on
every endpoint that reads the same net as at the start's sign-off. The ECO stage's final database takes
the routing margin on every endpoint, because the start's routing stage does
not see the loads that the patch adds to the start's nets. That stage is
still reported, and on release 1.1 it read losses up to 40.8 ps. Every
endpoint that the ECO added or rewired is listed with its slack at the
start, at the ECO stage and at sign-off. On release 1.1 the worst losses
were 292.9, 86.8 and 10.2 ps (run record Both results on the release 1.1
layout).

Timing of gate inputs on one net
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The router by default times the inputs of a gate that carry one net as
switching together, where the sign-off timer times each input alone.
Releases 1.0 and 1.1 keep the default in their layout stages, because their
layouts are fixed. The next block should time each input alone in every
layout stage and in the margin stages (the router setup
``tools/router_setup_joint_off.tcl`` does so), so that every stage repairs the
slack that sign-off reads. It must then derive the stage margins again on
two layouts, and should take the routing margin on the database after the
ECO stage, which is the last routed database before sign-off.

In run joint-1 (commit 14aee28, the 1.0 flow with each input timed alone)
sign-off gave +28.6 ps of setup at SS and +5.3 ps of hold at FF, against
release 1.0's +27.6 and +4.3 ps, with 63 fewer cells and the same area
(11,320 um2). The tree, routing and ECO stages resized 1,560 cells for setup
against 1,788 and added 278 hold buffers against 357. The worst losses were
265.2 ps after placement and 73.1 ps after the tree. The routing check failed
at 24.9 ps, on the three endpoints behind hold buffers that the ECO stage
added after routing. Timed after the ECO stage, no endpoint lost more than
7.6 ps. From this one layout the margins would be 305, 85 and 10 ps. Note
that the tree's near-failing loss rose from 49.0 to 73.1 ps (run record
Sign-off's input timing in every layout stage).

Margins of the 400G grade
~~~~~~~~~~~~~~~~~~~~~~~~~

The 400G grade follows that recommendation. Its margins come from two routed
layouts of its own flow at 0.826 ns, each timed with every gate input alone in
every stage:

- the delivered layout, run grade-3 (``build/hhd-400g``, 7,418 endpoints)
- a trial layout by the same flow without spare cells (``make grade-trial``,
  ``build/hhd-400g-trial``, 7,403 endpoints), whose ECO stage repaired 297
  cells

Sign-off slacks are timed in OpenROAD as for release 1.0. The near-failing
loss still counts the endpoints within 91 ps of failing, which is 11% of the
grade's period. Losses are in ps, grade-3 / trial, from ``make
grade-analysis`` and ``make grade-trial-analysis``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst loss
     - Margin
     - Derivation
     - Near-failing loss
   * - Placement
     - 287.3 / 277.8
     - 335
     - 287.3 + 15% = 330.4
     - 173.5 / 116.8
   * - Clock tree
     - 78.7 / 68.6
     - 95
     - 78.7 + 15% = 90.5
     - 31.4 / 21.0
   * - Routing, on the ECO stage's database
     - 10.6 / 6.4
     - 15
     - 10.6 + 15% = 12.2
     - -2.4 / -2.3

The routing margin is taken on the database after the ECO stage. The grade's
ECO stage repairs hold to 10 ps (section 400G grade), and the hold buffers
that it adds on the scan inputs (SI) of flops slow the scan paths after
routing. Timed on the routing stage's own database, the worst routing loss
is 47.7 ps on grade-3 (``u_axi.u_limit_gen[3].packet_limit[25]``, SI) and
39.4 ps on the trial (``u_lane_gen[5].u_lane.read_packets[20]``, SI), and 296
and 314 endpoints lose more than 15 ps. These losses come from the repair
and not from the router's estimate, and the ECO stage's database is the last
one that a repair target can act on.

The placement and tree margins are 10 and 25 ps below release 1.0's, and the
routing margin is the same. The worst losses have the causes given above for
release 1.0:

- The worst placement loss is on the SRAM inputs, which placement times on
  ideal clocks. ``addr_in[2]`` of lane 4 goes from +500.6 ps to +213.3 ps.
- The tree's worst loss is on ``u_axi.response_word[39]`` (202.7 ps to
  124.0 ps).
- The near-failing loss after placement is 173.5 ps, against 113.1 ps on
  release 1.0. An endpoint of the grade that keeps less than about 175 ps
  after placement or 35 ps after the tree can fail at sign-off under this
  flow.

``flow/setup_margins_400g.tcl`` holds the grade's margins, and ``make
grade-margins`` holds the delivered layout to them. With the routing margin
at 3 ps (``make grade-margins-case``) it fails on 269 endpoints.

Clock structure
---------------

- ``clk`` and ``axi_clk`` each get a register tree of BUFx12 and smaller
  buffers, on M5 wire values, with a skew bound of 30 ps.
- The SRAM clock pins are taken off the tree before it is built. They hang on
  a branch from the output of the ``clk`` root buffer, through one BUFx12 a
  column and one BUFx8 beside each clock pin. BUFx12 stages then go between
  the root buffer and the rest of the register tree, one at a time, until
  every SRAM leads the lane registers that feed it by 40 ps plus a 5 ps
  reserve at FF, judged on global routes. Three stages were needed.
- Seven BUFx12 at the ``axi_clk`` root bring its tree into line with
  ``clk`` at SS, because paths between the two are timed single-cycle.
- ``scan_en`` gets a buffer tree of its own, 24 pins a leaf and 8 buffers a
  branch.

SRAM output hold
----------------

The read registers of every lane are clocked after their SRAM, by about
100 ps at FF and 175 ps at SS, because the macro clock leads the lane
registers for the macro's own input timing. The macro's clock-to-output comes
from its typical-only view and is the same at every corner, so hold on the
767 endpoints that the macro outputs reach is thinnest at SS.

``make sram-hold`` times these endpoints on the final database and the
extracted SPEF, one mode and corner a session, with the macro's early
clock-to-output derated 10% (as the constraints have it), 20% and 30% below
the view. It writes one report a case under the analysis folder, with every
endpoint's hold and setup slack, and stops when the derate does not reach the
clock-to-output arc of every macro. ``make sram-hold-case`` shows that it
stops on constraints that override the derate on one macro instance.

On the layout of the SIGNOFF PASS run (commit becae3c, run signoff-2) it gave
the following worst hold, in ps, with the failing endpoints in brackets. Both
modes give the same figures. They rest on the typical-only view and are
estimates.

.. list-table::
   :header-rows: 1

   * - Corner
     - 10%
     - 20%
     - 30%
   * - FF, macro outputs
     - +84.2 (0)
     - +62.4 (0)
     - +40.6 (0)
   * - SS, macro outputs
     - +12.3 (0)
     - -9.5 (412)
     - -31.3 (754)

Elsewhere in the design the worst hold stays at +4.3 ps at FF. Each 10% of
derate takes 21.8 ps off these endpoints at every corner. A global hold
margin large enough to cover 20% would be about 27 ps, far above the 12 ps
whose trial cost 13.2 ps of setup. The repair command has no margin per group
of endpoints, but hold repair run with the macro's derate at 20% adds about
560 HB1xp67 cells (1.5% of the cell area) and at 30% about 770 HB1xp67 to
HB3xp67 cells (2.6%), on endpoints with more than 700 ps of setup at SS.
These counts come from a repair on the final database without routing the
new cells.

We keep the flow as it is. A slow-corner view of a real macro would give a
longer clock-to-output than the typical view, which adds hold at SS, so the
SS rows stand for a macro no slower at SS than at typical. FF, where a faster
macro is to be expected, keeps +40.6 ps at 30%. Should a macro view show SS
clock-to-output below the typical figure, the reserve is a hold repair with
the macro derated to the view's figure in the tree, routing and ECO stages,
and the sign-off constraints keep their 10%. The run record SRAM output hold
under a faster macro gives the figures.

On the 400G grade's final layout (run sram-hold-2) the same study gave +83.1,
+61.3 and +39.5 ps at FF and +18.3, -3.5 (73 endpoints) and -25.3 ps (754) at
SS for derates of 10%, 20% and 30%, in both modes: the grade's SS hold on the
macro outputs would fail at about 18% below the typical clock-to-output, where
release 1.0's failed at about 16%. The run record Release 2.0 gives the table.

Release 1.1 functional ECO
--------------------------

Release 1.1 adds the software-started clear (``CONTROL``, see the Oboe-HHD
interface note) as a functional ECO on the routed, filled database of
release 1.0, the way a late change reaches a block that has signed off.
The 1.0 RTL, bench and stage scripts stay as they are, so ``make`` still
builds release 1.0's database. The RTL and bench changes of 1.1 are the
patches ``eco/1.1-*.patch``, which ``make eco-source`` applies in name order to
a copy of ``rtl/``, ``tb/``, ``sim/`` and ``design.json`` under
``build/hhd-1.1/src``. Later releases' patches never enter this copy.
The copy's ``design.json`` points into the copy, and the 1.1 sign-off
configuration (``signoff/hhd_1_1.toml``) reads it, so every function check
judges the 1.1 RTL and bench.

Start database
~~~~~~~~~~~~~~

The start is release 1.0's final database, built in the same checkout by the
1.0 stages from committed files. Before anything is patched, ``make
eco-start`` holds the rebuilt final DEF to release 1.0's digest (sha256
c2e90451...2bad), and stops when it differs. Release 1.0 itself is reproduced
by the same build: ``make signoff`` signs off ``signoff/hhd.toml`` on
``build/hhd`` before it signs off 1.1, and a checkout of commit fbd4c85 gives
release 1.0 as it was released.

Stage
~~~~~

``make functional-eco`` runs ``scripts/eco_diff.py`` and then one stage,
``flow/functional_eco.tcl``, which writes ``build/hhd-1.1/final``. The GDS,
picture, views and checks then run on that folder with the 1.0 rules.

.. list-table::
   :header-rows: 1

   * - Step
     - Work
   * - Compare
     - The 1.0 and 1.1 netlists of the same synthesis script are matched net
       by net, from ports, registers (by name), macro outputs and constants
       forward by structure, and the rest by random simulation with the
       kit's cell functions and a solver proof of each candidate pair. An
       endpoint (register input, clock-gate enable, macro input or output
       port) whose net has no match has changed.
   * - Patch
     - The unmatched cells of the changed endpoints' fan-in cones are copied
       into the start database as ``eco_*`` cells. Their inputs join the
       start's nets through the same driver cell and pin, register, or port
       buffer. Each changed endpoint takes its new net, and the gates that no
       longer drive anything are swept.
   * - New flops
     - A new register becomes the scan twin of its synthesized flop, clocked
       from the nearest leaf of its domain's tree and stitched into a chain
       of its own domain where it adds the least wire.
   * - Spares
     - Spare gates and flops are added (below).
   * - Place
     - Fill is taken out, new cells start at the centroid of the pins they
       join and are legalized with every start cell locked.
   * - Route and repair
     - Touched nets lose their wires and are routed again incrementally.
       Slew, setup and hold repair run with the flow's margins on new cells
       only, the start cells being held as they are.
   * - Fill
     - Each start filler goes back under its own name where its sites are
       still free, and the gaps left get new fillers.

The stage writes ``changes.rpt`` (cells added, removed, resized and moved,
nets routed again, run time) and ``frozen_except.toml``, the start cells that
the patch removed. ``signoff/hhd_1_1.frozen.toml`` is a committed copy of that
list, which the 1.1 configuration includes under ``[frozen]``, and ``make
eco-frozen-list`` holds it equal to the rebuilt one.

Spare cells
~~~~~~~~~~~

Release 1.1 carries 135 spare cells (0.99% of the logic cells) for later
metal-only changes, in 15 clusters named ``spare_N_*``. Each cluster holds two
INVx2, a BUFx4, a NAND2x1, a NOR2x1, an AO21x1, an AO22x1, an SDFHx1 and its
own TIELOx1. NAND, NOR and inverters make any gate, an AO22 and an inverter
make a 2:1 mux, the buffer can drive a long new net, and one flop a cluster
puts a spare register near any logic. Clusters are shared out over the front
strip and the four lane channels in proportion to the logic there, and spread
from south to north within each. Every gate input and flop D is tied low to
the cluster's tie cell, and the gates are ``dont_touch``. Each spare flop is
clocked from the nearest leaf of the domain that most of its neighbouring
flops are on (12 on ``clk``, 3 on ``axi_clk``) and stitched into a chain of
that domain, so full scan in 8 chains holds. The open middles of macro
columns 0 and 3, which hold 18% of the logic and most of the AXI unit, have
no cluster of their own; the channels beside them do.

Sign-off of 1.1
~~~~~~~~~~~~~~~

``signoff/hhd_1_1.toml`` has the same limits as release 1.0, a ``[frozen]``
table against the 1.0 final DEF (pins, pin order, outline, placement, and the
supply layers M8, M9 and V8 unchanged) and its own targets (no start cell
moved or resized). ``files.synth`` is the 1.1 netlist of the same synthesis
script, so ``equiv`` and ``rtl`` prove the patched layout against the 1.1
design. Filler cells are not judged by the frozen check, so the fillers that
the patch displaced are counted in ``changes.rpt`` rather than listed.

Release 1.2 metal-only ECO
--------------------------

Release 1.2 gives "no level flagged" its own level code (see the Oboe-HHD
interface note, section Releases) and is made on release 1.1's final database
with metal and vias only, as a change must be once a block's base masks are
made. ``make metal-source`` applies the 1.1 patches and then
``eco/1.2-*.patch`` to a copy of its own under ``build/hhd-1.2/src``, and
``signoff/hhd_1_2.toml`` reads that copy, so release 1.1 keeps its sources,
stamps and configuration.

``make metal-start`` holds release 1.1's final DEF, rebuilt in the same
checkout, to its digest (sha256 b81da225...2d6f) before the change. ``make
metal-eco`` then runs these steps into ``build/hhd-1.2/final``:

.. list-table::
   :header-rows: 1

   * - Step
     - Work
   * - Compare
     - ``scripts/metal_patch.py`` finds the changed endpoints between the 1.1
       and 1.2 netlists of the same synthesis script, as the functional ECO
       does. It then writes each one's new function as its old net in the 1.1
       database combined with at most two other nets of that database, in the
       forms that one spare gate makes (old OR c, old OR a AND b, old AND c,
       each with c inverted by a spare inverter if needed). Candidates are
       drawn from random patterns and from states that the solver gives where
       the endpoint changes, nearest first, and each patch is proved by the
       solver. A change that no such form makes stops the stage.
   * - Patch
     - ``flow/metal_eco.tcl`` finds the free spares by query (inputs on their
       cluster's tie net, output free), takes the nearest pairs of gate and
       spare first, clears ``dont_touch`` on the spares that it uses, moves
       their inputs off the tie net and rewires the endpoints. A net that only
       gained pins keeps its wires; every other changed net loses them.
   * - Route
     - ``flow/metal_route.tcl`` routes the changed nets in a scratch session
       from DEF in which every other net, clock nets included, is special
       wiring. The clock tree's wider spacing is kept as a wider copy of its
       wires. A net that kept its wires is reached by branches, each from a
       new pin to a pin laid on the net's nearest wire. The layer range starts
       at M2 to M3 and grows one layer an attempt up to M7, until every
       changed net routes with no violation.
   * - Splice
     - ``scripts/splice_def.py`` puts the changed nets' routes into the
       patched DEF, adds each branch to its net and stops if any other net, or
       anything outside the nets, differs from 1.1. ``flow/metal_load.tcl``
       reads the result and sets ``dont_touch`` again on the cells that had
       it, since DEF does not carry it.
   * - Reports
     - ``flow/metal_final.tcl`` checks placement, DRC, chains and the unused
       spares' ``dont_touch``, times the layout with each gate input alone and
       writes the final database. ``scripts/metal_changes.py`` counts cells
       and nets against 1.1, lists the layers that the change touched and the
       spares left by region, and writes ``frozen.toml``.

No cell is added, removed, moved or resized, fill included, and no repair
runs. ``signoff/hhd_1_2.frozen.toml`` is a committed copy of the stage's
``frozen.toml``: the metal and via layers that the change left alone, under
``[frozen]``, and a goal that bounds ``nets_rerouted`` by the nets that the
stage changed. ``make metal-frozen-list`` holds the two equal. The 1.2
configuration keeps base layers, clock tree, pins, pin order and outline
against the 1.1 final DEF, with nothing under ``except``. ``make metal-masks``
compares the 1.1 and 1.2 GDS streams with an XOR a layer, which gives the
masks that the change needs. The figures of the change are in the run record
Release 1.2.

The RC correlation of 1.2 runs on a copy of the final database without wires,
routed globally, because a database read from DEF has no global routes. Its
stage margins take placement and tree from the 1.0 build, and the metal-only
ECO stage takes the routing margin.

400G grade
----------

The 400G grade is release 1.2's function laid out again for a core clock of
0.826 ns and an AXI clock of 1.652 ns, so that the block keeps up with a
400GbE port (see the Oboe-HHD interface note, section 400G grade). It is a new
layout from synthesis onward, made by the 1.0 stages in a folder of its own.
``make grade-source`` copies the sources to ``build/hhd-400g/src`` and
applies the 1.1 and 1.2 patches and then any ``eco/2.0-*.patch``. There is
no such patch, because the grade met timing without an RTL change.
``scripts/grade_design.py`` gives the copy's ``design.json`` the two clock
periods of the grade's limits.

The grade has its own constraints (``constraints/hhd_400g_func.sdc`` and
``constraints/hhd_400g_shift.sdc``) with port budgets of 331, 373 and 827 ps,
and its own sign-off configuration (``signoff/hhd_400g.toml``). The outline,
pins, macro placement, supply grid, cell lists and RC table are those of
release 1.0. ``make grade-layout``, ``grade-views`` and ``grade-analysis``
build the layout, the views and the flow results.

Settings
~~~~~~~~

The grade applies what the flow has learned since release 1.0, through make
variables that the Makefile sets for the grade alone. Without them the stages
run as before. The placement stage still gives release 1.0's DEF, database
and chain report byte for byte, and the ECO stage release 1.0's database.

.. list-table::
   :header-rows: 1

   * - Setting
     - 400G grade
     - Releases 1.0 to 1.2
   * - Router setup (``ROUTER_SETUP``)
     - ``tools/router_setup_joint_off.tcl``, each gate input timed alone in
       every layout stage and in the margin stages
     - Inputs on one net timed together in the 1.0 stages
   * - Spare cells (``PLACE_SPARES``)
     - ``flow/place_spares.tcl`` in the placement stage
     - None in 1.0, added by the functional ECO in 1.1
   * - ECO hold margin (``ECO_HOLD_MARGIN``)
     - 10 ps
     - Repair only on a hold miss, to the flow's 5 ps
   * - Stage margins (``SETUP_MARGINS``)
     - ``flow/setup_margins_400g.tcl``, 335, 95 and 15 ps
     - ``flow/setup_margins.tcl``, 345, 120 and 15 ps
   * - SLVT bar (technology setup)
     - 26% of the cells
     - 26% of the cells

With each gate input timed alone, every stage repairs the slack that
sign-off reads (section Timing of gate inputs on one net). The first layout
of the grade, run grade-1, was the 1.0 flow with this setting alone, with no
spares and no ECO hold margin (``build/hhd-400g-nospares``). It met setup and
hold at sign-off (section ECO hold margin below).

The SLVT bar of the technology setup stays at 26%. The grade reaches 8.75% of
13,253 cells after placement and ends at 3.86% of 14,155 cells, against 3.10%
on release 1.0, so the bar never acts.

Spare cells
~~~~~~~~~~~

The placement stage adds the spares after legalization, so that they are in
place before the tree is built. ``flow/place_spares.tcl`` finds its regions
from the macro placement: the front strip, the channel west of every macro
column and the open middles of columns 0 and 3, halo to halo. Release 1.1
left those middles without a cluster. Each region gets at least one of release
1.1's clusters, and the rest go by the largest remainder of the region's share
of the logic.

.. list-table::
   :header-rows: 1

   * - Region
     - Clusters
   * - Front strip
     - 2
   * - Channel 0
     - 3
   * - Middle of column 0
     - 2
   * - Channel 1
     - 3
   * - Channel 2
     - 3
   * - Channel 3
     - 1
   * - Middle of column 3
     - 1

The 15 clusters hold 135 cells, 1.03% of the 13,118 logic cells. Each spare
flop joins the clock net of its domain before the tree (12 on ``clk``, 3 on
``axi_clk``) and is stitched into a chain of that domain, which leaves chains
of 395 to 399 flops.

ECO hold margin
~~~~~~~~~~~~~~~

Run grade-2 added the spares. It routed at +7.5 ps of setup and +2.7 ps of
hold in the router's timer, and sign-off gave +16.3 ps of setup at SS but
-3.3 ps of hold at FF, from ``scan_in[2]`` to
``u_lane_gen[5].u_lane.read_packets[20]`` (SI). The constraints count each
port budget from the clock arrival at a register near the mean
(``at_mean_arrival``), and every session picks that register for itself.
Sign-off picked another register than the router, so the two read different
hold on the scan inputs, which carry the descriptor budgets in functional
mode. The tree of ``clk`` also came out with 26.3 ps of skew against 9.9 ps
without spares (tree stage logs of grade-3 and grade-1), because the spare
flops hang on the clock net ungated.

The grade therefore sets ``ECO_HOLD_MARGIN`` to 10 ps. The ECO stage then
repairs whenever the routed database reads less than 10 ps of hold, and
repairs hold to 10 ps. Sign-off read hold on the scan inputs up to 6.6 ps
below the router, which 10 ps covers with some room. In run grade-3 the
stage changed 311 cells and routed 645 nets again.

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Router, setup / hold (ps)
     - Sign-off, setup at SS / hold at FF (ps)
   * - grade-1
     - No spares, no ECO hold margin
     - +20.8 / +2.4 routed, no ECO change
     - +26.3 / +1.6
   * - grade-2
     - Spares, no ECO hold margin
     - +7.5 / +2.7 routed
     - +16.3 / -3.3
   * - grade-3
     - Spares, ECO hold margin 10 ps
     - +11.8 / +10.0 final
     - +19.0 / +6.8

Run grade-3 is the delivered layout, with sign-off in run grade-full1. It has
14,155 placed cells at 54.8% utilization, 51.61 mW, 1.71% static IR drop and
no DRC violation. Its worst setup path at SS runs from
``u_axi.u_limit_gen[0].byte_limit[1]`` to ``u_lane_gen[0].u_lane.over_bytes``.

Clock tree and hold
~~~~~~~~~~~~~~~~~~~

The tree stage put three BUFx12 stages ahead of the register tree and left
the least SRAM lead at 47.8 ps at FF and 80.9 ps at SS on global routes, which
meets the 40 ps target and its 5 ps reserve. On the final database the least
lead is 49.7 ps at FF and 82.7 ps at SS, both at lane 2's macro, against 52.6
and 92.5 ps on release 1.0's final database.

Sign-off of grade-3 (run grade-full1) gives the following hold. Timing at
the SRAM pins rests on the macro's typical-only view, so the SRAM figure is an
estimate.

.. list-table::
   :header-rows: 1

   * - Corner
     - Worst hold (ps)
     - Endpoint
     - Release 1.0
   * - FF
     - +6.8
     - ``desc_data[34]`` to ``u_ingress.op_length[2]``
     - +4.3
   * - SS, SRAM outputs
     - +18.3
     - ``rd_out[38]`` of lane 9 to ``u_lane_gen[9].u_lane.read_bytes[12]``
     - +13.1

Release 1.3
-----------

Release 1.3 is release 1.2's function with every SRAM clocked through a clock
gate in ``hhd_sram`` (``eco/1.3-rtl.patch``), laid out anew at 0.909 ns on
release 1.0's outline, pins, macro placement and supply grid. ``make
low-power-source`` copies the sources to ``build/hhd-1.3/src`` with the 1.1,
1.2 and 1.3 patches, and the copy's ``design.json`` is release 1.2's with the
paths moved. ``make low-power-layout``, ``low-power-views`` and
``low-power-analysis`` build the layout, the views and the flow results, and
``make low-power-trial`` the trial without spares for the margins. The
constraints are release 1.0's.

Settings
~~~~~~~~

Release 1.3 takes the grade's settings (each gate input timed alone, spare
cells in the placement stage, the ECO hold margin of 10 ps) and two of the
tree stage, which the Makefile sets for it alone:

.. list-table::
   :header-rows: 1

   * - Setting
     - Release 1.3
     - Other releases
   * - Spare flops (``SPARE_FLOPS_ON_LEAVES``)
     - Off the net while the tree is built, then on the leaf of the nearest
       register whose leaf drives registers alone
     - Sinks of the tree builder (grade), or added after the tree (1.1)
   * - Tree (``CTS_BALANCED``)
     - Balanced without timing (``-no_timing``)
     - Skew spent on timing by the tree builder
   * - Stage margins (``SETUP_MARGINS``)
     - ``flow/setup_margins_1_3.tcl``, 360, 125 and 15 ps
     - 345, 120, 15 (1.0) and 335, 95, 15 (grade)

The tree builder chooses its skew on purpose before the tree stage hangs the
SRAMs on the root buffer and puts delay stages ahead of the register tree,
so it aims at a timing picture that the stage then changes. On release 1.3's
placement, with the spares on leaves, the timed tree read +0.4 ps at SS after
the stage's repair and the balanced one +27.1 ps, with the same skew (23.1
and 23.3 ps, table below).

SRAM clock gates
~~~~~~~~~~~~~~~~

Each gate is an ICGx1 in the wrapper, so synthesis leaves it driving the
macro's clock pin. Left so, it would drive the pin's 25 fF with about 357 ps
of slew at SS and lag the lane registers. The tree stage therefore takes the
gate's clock pin off the net together with the macro's, and after the tree
hangs the gate on the column branch from the root buffer and the macro's own
BUFx8 on the gate's output. The gate is placed 6 um west of the macro's clock
pin, beside that buffer. The delay stages ahead of the register tree are then
added as before until every macro leads the lane registers that feed it by
40 ps plus the 5 ps reserve at FF, now with gate and buffer in the macro's
clock path. Four stages were needed, and the least lead on global routes was
48.4 ps at FF and 75.9 ps at SS. On the final database it is 48.9 ps at FF and
78.8 ps at SS.

The enable is timed at the gate's clock pin, which the column branch reaches
about 112 ps after the edge at SS and about 230 ps ahead of the registers that
launch the enable. Sign-off's timing of the final layout (SS, extracted) gives
the 13 gate enables +254.8 to +361.2 ps of setup. The worst runs from
``u_hash.lane_valid`` through the lane's ``OR2`` to lane 12's gate, 332.5 ps
of path against 587 ps from the launching clock pin to the required time.

Spare flops and skew
~~~~~~~~~~~~~~~~~~~~

In the grade the spare flops were sinks of the tree builder. Read from its
tree, several of them stood alone on one or two buffers of their own (for
example ``clkbuf_4_5__f_clk`` to ``clkbuf_leaf_57_clk`` to one spare flop in
the middle of column 0), and their clusters came out one stage shorter than
the rest, which gave 26.3 ps of skew against 9.9 ps without spares. Release
1.3 keeps the spare flops off the tree builder and hangs each on a register
leaf after the tree. A leaf that also drives clock gates sits a stage higher
in the tree, so those leaves are passed over.

.. list-table::
   :header-rows: 1

   * - Layout
     - Skew of ``clk``, tree stage log (ps)
     - Setup at SS after the tree stage (ps)
   * - 400G grade, spares as sinks (grade-3)
     - 26.3
     -
   * - 400G grade, no spares (grade-1)
     - 9.9
     -
   * - Release 1.3, spares as sinks, timed tree
     - 24.5
     - +3.6
   * - Release 1.3, spares on leaves, timed tree
     - 23.1
     - +0.4
   * - Release 1.3, spares as sinks, balanced tree
     - 22.7
     - +1.1
   * - Release 1.3, spares on leaves, balanced tree (lp-2, delivered)
     - 23.3
     - +27.1
   * - Release 1.3, no spares, balanced tree (lp-trial-2)
     - 24.8
     - +24.4

The rows of release 1.3 without a run name are tree stages run alone on the
delivered placement (``build/hhd-1.3/place``), one setting changed at a time.
With the spares on leaves the skew is that of the tree without spares, and
only the balanced tree with the spares on leaves keeps the setup that the
tree without spares keeps. The rest of release 1.3's skew is the tree builder's own on this placement. The
ungated registers (111 of them, the stage valids and the front-strip
registers) hang on leaves below a leaf that drives clock gates and arrive
about 10 ps before the gated ones, which is not a spare-cell effect and was
not changed.

Margins
~~~~~~~

The margins come from two routed layouts of the release's own flow, the
delivered one (lp-2) and the trial without spares (lp-trial-2), as for the
grade. Losses are in ps, lp-2 / lp-trial-2, from ``make low-power-margins``
and the same check on the trial's folder.

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst loss
     - Margin
     - Derivation
   * - Placement
     - 279.1 / 309.0
     - 360
     - 309.0 + 15% = 355.4
   * - Clock tree
     - 104.1 / 105.9
     - 125
     - 105.9 + 15% = 121.8
   * - Routing, on the ECO stage's database
     - 9.3 / 9.8
     - 15
     - 9.8 + 15% = 11.3

The trial's worst placement loss is the enable of lane 8's SRAM gate (576.3
to 267.3 ps), which placement times on ideal clocks while the tree puts the
gate's clock ahead of the registers. The worst tree losses are on
``u_axi.response_word``, as for the grade. The RC table reads 1.53% at worst
and 0.44% on average over the 500 worst setup paths of the ECO stage's
database (``make low-power-rc-correlation``).

Release 1.4 ECO
---------------

Release 1.4 changes the operation valid of every lane and the read-back
select, on release 1.3's routed, filled layout (DEF 1332054d..., checked by
``make addressed-start``). ``scripts/net_patch.py`` compares the two
syntheses and patches a changed net with several loads from one gate: a net
of the start is replaced by the new one at every load whose endpoints the
change reaches and no other endpoint, following buffers and inverters, and
endpoints left over take a gate on their own net. Each gate is a function of
the replaced net and one or two nets of the start, taken from the new
synthesis's structure or from the values that the endpoints require, and the
patched start is proved equal to the new synthesis at every reached endpoint.

The metal-only form of the stage (``make addressed-metal-attempt``) maps the
gates onto 1.3's spares and routes the changed nets in the scratch session
of release 1.2. Nets that gain more than ``ADDRESSED_BRANCH_LIMIT`` (4) cells
are routed anew rather than given branches, and held nets in or near the
markers of an attempt are freed for the next one (``FREE_NETS``). Its layout
missed timing, because ``op_read`` reaches the lanes only from the hash
register, so release 1.4 is the functional form: the gates are written as new
kit cells and the functional ECO stage of release 1.1 places them by the
centroid of their pins, legalizes them with every start cell locked, repairs
the patch alone and routes the whole layout, with ``ECO_SPARES=0`` so that it
adds no spare cells, and with ``tools/router_setup_joint_off.tcl``.

The stage routes 93 nets, but the detailed router also moved 50 others with
their pins unchanged, so 143 nets differ from the start, the figure of the
sign-off goal (``build/hhd-1.4/final/lanes.rpt``). The stage margins skip an
endpoint at the start's stages when its logic cone to four cells, or the
loads of a net in it, differ from the start's (``MARGIN_CONE_DEPTH``), and
check the ECO stage on every endpoint against the routing margin. Release
1.4 has no placement, tree or routing stage of its own, so its margins are
1.3's.

Known limits
------------

- The SRAM has a typical view only. Its clock-to-output does not grow at SS,
  while the lead roughly doubles, so hold on the SRAM outputs at SS shrinks as
  the lead grows (+13.1 ps in the SIGNOFF PASS run, see SRAM output hold).
- On the 400G grade, hold at SS on the SRAM outputs fails with the macro's
  clock-to-output about 18% below its typical figure (run sram-hold-2, see
  SRAM output hold).
- The router's crosstalk buffering is off, because no limit of this block asks
  for it.
- All runs pin the thread count; placement at 6 and at 8 threads gave the same
  DEF.

Sign-off's input timing in every layout stage
=============================================

The router times the inputs of a gate that carry one net as switching
together and adds delay for it, where the sign-off timer times each input
alone. On release 1.0 this read the worst setup endpoint 10.7 ps below
sign-off (run record Sign-off slack trace), and the RC correlation already
turns it off in its own session. We ran the whole 1.0 flow once with every
layout stage timing each input alone, to see what the setting does to the
layout, its repair and the stage margins. Releases 1.0 and 1.1 keep their
layouts and the default.

The run is joint-1, at commit 14aee28, whose layout stages and settings are
those of release 1.0 (fbd4c85). It was built in ``build/trial-joint`` on 4
threads, pinned to 4 cores:

.. code-block:: text

   make layout views margins BUILD=build/trial-joint ROUTER_SETUP=tools/router_setup_joint_off.tcl THREADS=4

``tools/router_setup_joint_off.tcl`` sources the usual router setup and turns
the joint timing off. Layout, views and margins took 1 min 34 s.

Where the setting reaches
-------------------------

- Every layout stage from floorplan to final, the views and the margin
  stages of placement, tree and routing read it, since each takes
  ``ROUTER_SETUP`` and counts the file in its input digest. The floorplan,
  scan and power grid DEFs are byte-identical to release 1.0's, while the
  floorplan report reads +76.7 ps of setup at SS against +62.0 ps. The
  placement margin stage, timed again with the default setup on the same
  database, reads 206 endpoints lower, by up to 35.5 ps.
- Synthesis reads no router setup, and its manual lists no such setting. Its
  netlist is byte-identical to release 1.0's (sha256 8f34d3fa...).
- Make exports a variable given on its command line to every recipe. The
  first attempt therefore failed in the OpenROAD session that times
  sign-off's slacks for the margins, which sources the router setup when the
  variable is set and stopped at the router's first command of its own. The
  trial file now returns at once where the router's commands are missing, so
  that session times with the open timer's own settings, as for release 1.0.
- The views script of the working tree also applies the timer settings in
  ``TIMER_SETTINGS`` and stopped without it. We set it in the environment to
  the same setting, so the views are timed as the stages are.

For sign-off figures we ran ``signoff run --only slack,electrical -j 4 --out
build/signoff/trial-joint`` on a copy of ``signoff/hhd.toml`` kept in the build
folder, with ``[files]`` pointing at the trial's netlist, DEF and GDS and the
faults left out. It gave:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 91 s
   PASS  slack        36 of 36 items passed, 91 s
   figures: period_ns=0.909 setup_slack_ns=0.028601 hold_slack_ns=0.005306

Results
-------

Release 1.0 is run release-1, with the losses and RC figures of run trace-1,
which took them under sign-off's timing. Its figures by corner are the sign-off
command's on the same final DEF (sha256 c2e90451...), whose worst setup and
hold are those of release-1. The trial's own final DEF (sha256 28df0fbc...)
differs from it. Slacks are in ps, in functional mode, and setup includes the
output ports. Paths at the SRAM pins rest on the macro's typical-only view and
are estimates. In shift mode the worst setup moved by less than 1.3 ps, and
hold is that of the functional mode.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - joint-1
   * - Setup at SS / TT / FF, sign-off
     - +27.6 / +245.3 / +296.1
     - +28.6 / +252.8 / +303.0
   * - Hold at SS / TT / FF, sign-off
     - +13.1 / +8.4 / +4.3
     - +14.6 / +10.8 / +5.3
   * - Worst setup at SS after detailed routing, router's reading
     - +12.1
     - -10.2
   * - Worst hold at FF after detailed routing, router's reading
     - +4.4
     - -1.5
   * - ECO stage
     - nothing to repair
     - 1 cell resized, 3 hold buffers, 8 nets routed again
   * - Cells resized for setup, tree / routing / ECO
     - 1,119 / 669 / 0
     - 1,061 / 498 / 1
   * - Buffers added (removed) for setup, tree / routing
     - 39 (287) / 5 (2)
     - 44 (270) / 12 (2)
   * - Hold buffers, tree / routing / ECO
     - 250 / 107 / 0
     - 200 / 75 / 3
   * - Cells after the tree, final (fill and taps aside)
     - 13,480, 13,590
     - 13,439, 13,527
   * - LVT / SLVT / RVT, final
     - 13,163 / 421 / 6
     - 12,996 / 522 / 9
   * - Cell and macro area, utilization
     - 11,321 um2, 54.5%
     - 11,320 um2, 54.5%
   * - SRAM lead at SS / FF after the tree
     - 91.2 / 52.0
     - 83.4 / 46.8
   * - Overflow, router DRC, wiring faults
     - 0, 0, 0
     - 0, 0, 0
   * - Worst loss, placement (margin 345)
     - 292.0
     - 265.2
   * - Worst loss, clock tree (margin 120)
     - 86.6
     - 73.1
   * - Worst loss, routing (margin 15)
     - 10.2
     - 24.9, 3 endpoints over
   * - Worst loss at the ECO stage (reported only)
     - 10.2, same database
     - 7.6
   * - Near-failing loss, placement / tree / routing
     - 113.1 / 49.0 / -2.2
     - 111.5 / 73.1 / -2.1
   * - RC table, whole paths, largest / mean error
     - 1.28% / 0.23%
     - 3.23% / 0.60%
   * - Wire part with the table, mean error, paths outside 10%
     - 4.45%, 55
     - 7.98%, 148

The placement stage adds the same port and tie buffers in both runs (235 and
53). The routing stage's repair on global routes ended at +32.2 ps (release
1.0 +22.8 ps), and detailed routing then took the worst endpoint, ``over_bytes``
of lane 5, to -10.2 ps in the router's reading. The ECO stage upsized one
cell on that path, which ends at +28.6 ps at sign-off, and padded three hold
ends.

What changed
------------

- Sign-off gains 1.0 ps of setup at SS and 1.0 ps of hold at FF, with 63
  fewer cells and the same area. The tree, routing and ECO stages together
  resize 228 fewer cells and add 79 fewer hold buffers. The SLVT share rises
  from 3.1% to 3.9%. With one layout we can't tell how much of this is the
  setting and how much is the spread between layouts, since the layouts part
  at placement.
- The tree came out different, from another placement and under the new
  slacks. The register tree's mean insertion delay at SS fell
  from 301.0 to 293.2 ps and the SRAM lead from 91.2 to 83.4 ps (46.8 ps at
  FF, against the 45 ps that the tree is built to). The worst placement
  losses are still at SRAM inputs (``addr_in[3]`` of lane 10, +574.9 ps
  after placement and +309.7 ps at sign-off). They are 26.8 ps below release
  1.0's worst, of which the shorter lead accounts for about 8 ps.
- The tree's near-failing loss rose from 49.0 to 73.1 ps, at ``over_packets``
  of lane 5 (+147.4 ps after the tree, +70.0 ps after routing, +74.3 ps at
  sign-off). It is still under the 75 ps that the flow note gives as the
  guide after the tree.
- At the routing stage the router reads closer to sign-off. Apart from the
  three endpoints below, no endpoint loses more than 7.6 ps, against 10.2 ps
  on release 1.0. The router's final report still reads the worst setup
  slack 10.4 ps below sign-off (+18.2 ps against +28.6 ps), in its own
  extraction.

The routing margin check failed:

.. code-block:: text

   stage  endpoints  loss max  loss p99 loss near    margin     over  worst endpoint (stage, sign-off slack)
   place       7399     265.2     181.9     111.5       345        0  u_lane_gen[10].u_lane.u_sram.u_macro/addr_in[3] (574.9, 309.7)
   cts         7399      73.1      36.3      73.1       120        0  u_lane_gen[5].u_lane.over_packets$_DFF_P_/D (147.4, 74.3)
   route       7399      24.9       4.2      -2.1        15        3  u_hash.lane_select[2]$_DFF_P_/SI (762.6, 737.7)
   FAIL route: u_hash.lane_select[2]$_DFF_P_/SI loses 24.9 ps (762.6 to 737.7), margin 15
   FAIL route: u_axi.u_limit_gen[3].byte_limit[19]$_SDFFE_PP1P_/SI loses 23.8 ps (287.5 to 263.8), margin 15
   FAIL route: u_axi.r_pending$_SDFFE_PP0P_/D loses 18.8 ps (450.2 to 431.4), margin 15

The three endpoints are exactly those behind the hold buffers that the ECO
stage added (``hold1550`` to ``hold1552``, each one HB1xp67), and each keeps
more than 260 ps at sign-off. The routing margin is timed on the routing
stage's database, which does not hold the ECO stage's repair. On release 1.0
the ECO stage had nothing to repair, so this had not shown. Timed on the ECO
stage's database with the same script, the worst loss is 7.6 ps
(``wd_in[17]`` of lane 12, an SRAM input) and the near-failing loss -2.1 ps.

Margins from this one layout, by the flow note's rule (worst loss plus 15%,
rounded up to 5 ps), would be 305 ps for placement, 85 ps for the tree, and
30 ps for routing at the routing stage or 10 ps at the ECO stage. The rule
asks for two layouts, so these are not margins yet.

Not run or not checked
----------------------

- One layout only. The margins were not derived, and nothing in the flow of
  release 1.0 or 1.1 was changed.
- The sign-off command ran the slack and electrical checks only. DRC, LVS,
  IR drop, parasitics, corners, equivalence, the testbench and gate
  simulation, and the project's own floorplan, scan and reset checks were not
  run on the trial layout.
- The views were written but not compared with release 1.0's.
- The RC table was not fitted again. It still holds on the trial's routed
  database, with larger errors than on release 1.0 (M3 estimated 4.8% low in
  the wire part, against 0.3% on 1.0).
- The router's extraction was not compared with the open extractor, so the
  10.4 ps gap in the router's final report is not traced.
- The functional ECO of release 1.1 was not tried on the trial layout.

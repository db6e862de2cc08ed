Release 2.0: the 400G grade at 0.826 ns
=======================================

The 400G grade is release 1.2's function laid out anew with ``clk`` at
0.826 ns and ``axi_clk`` at 1.652 ns, on release 1.0's outline, pins, macro
placement rules and supply grid. Its sources are the 1.0 RTL with the 1.1 and
1.2 patches, and no timing patch of its own was needed. The layout runs below
were made in the project's build between commits aaa0583 and 5f9a6fc, each
flow run on 8 threads, and the sign-off runs on the layouts that they left.

First layout without spares (run grade-1)
-----------------------------------------

Release 1.2's RTL went through synthesis and the 1.0 flow at 0.826 ns with
the grade's constraints and every stage timing each gate input alone, in 37 s.
Synthesis read -48.3 ps against its own wire model, the floorplan +52.6 ps and
placement +48.0 ps. The tree took the worst slack down to +1.0 ps and routing
left +20.8 ps and +2.4 ps of hold at FF in the router's timer, with no overflow
after global routing. The sign-off timing checks (``--only
slack,electrical,clocks``) passed at +26.3 ps of setup at SS and +1.6 ps of
hold at FF, with 5.75% of the cells SLVT. So the period closed without RTL
change, and the grade's layout work went into the spare cells, hold and the
margins.

Spare cells and a hold miss at a scan input (run grade-2)
---------------------------------------------------------

The placement stage then added 15 clusters of spare cells (135 cells, 1.03% of
the logic): 2 in the front strip, 3, 3, 3 and 1 in the lane channels of
columns 0 to 3, and 2 and 1 in the open middles of columns 0 and 3. The spare
flops are ungated sinks scattered among gated registers, and the tree's skew on
``clk`` rose from 9.9 to 26.3 ps. Routing left +7.5 ps of setup and +2.7 ps of
hold in the router's timer, and sign-off found one hold miss at FF:

.. code-block:: text

   fail hold/func/FF: -0.0033 ns (at least 0), scan_in[2] to
     u_lane_gen[5].u_lane.read_packets[20]$_DFF_P_/SI; 1 of 7319 endpoints miss

The router read the same endpoint at +3.3 ps on the final database. The port
budgets count from the mean clock arrival, which each session finds at a
reference register of its own choice: sign-off took
``u_lane_gen[8].u_lane.length[13]`` at 162.2 ps at FF, the router
``u_lane_gen[12].u_lane.read_bytes[17]`` at 166.0 ps. That 3.8 ps and the two
extractions made up the difference.

Fix: the ECO stage takes a hold margin of its own for the grade
(``ECO_HOLD_MARGIN`` = 10 ps, stamped as a setting of the stage). It repairs
every endpoint below the margin on the routed database and routes the changed
nets again. For release 1.0, which does not set it, the stage ran again and gave
the same database.

Delivered layout (run grade-3, sign-off run grade-full1)
--------------------------------------------------------

The ECO stage resized, added or moved 311 cells and routed 645 nets again.

.. list-table::
   :header-rows: 1

   * - Figure
     - grade-1
     - grade-2
     - grade-3
   * - Setup at SS, router after ECO stage (ps)
     - +20.8
     - +7.5
     - +11.8
   * - Hold at FF, router after ECO stage (ps)
     - +2.4
     - +2.7
     - +10.0
   * - Setup at SS, sign-off (ps)
     - +26.3
     - +16.3
     - +19.0
   * - Hold at FF, sign-off (ps)
     - +1.6
     - -3.3
     - +6.8
   * - SLVT share of the cells
     - 5.75%
     - 3.90%
     - 3.86%
   * - Spare cells
     - none
     - 135
     - 135

The whole sign-off run grade-full1 passed every check but ``record``, which
had no rows for the grade yet: setup +19.0 ps at SS and hold +6.8 ps at FF in
both modes, 51.61 mW, IR drop 1.71% on VDD, 0 DRC violations (19,118 markers in
the stock classes), LVS, equivalence, 100% of lines and 98.2% of branches, all
mutants caught. The worst setup path at SS runs from a byte limit register of
the AXI side to a lane's compare, one of the paths that finding 22 named:

.. code-block:: text

   Startpoint: u_axi.u_limit_gen[0].byte_limit[1]$_SDFFE_PP1P_ (axi_clk)
   Endpoint: u_lane_gen[0].u_lane.over_bytes$_DFF_P_ (clk)
     0.3260 ^ u_axi.u_limit_gen[0].byte_limit[1]$_SDFFE_PP1P_/CLK (SDFHx1_ASAP7_75t_L)
     0.3951 v .../QN, then 21 stages of AO and OA compare cells (mostly SLVT)
     1.0069 v _21396_/Y (MAJx2_ASAP7_75t_SL)
     1.0265 v u_lane_gen[0].u_lane.over_bytes$_DFF_P_/D          data arrival
     1.1075 ^ u_lane_gen[0].u_lane.over_bytes$_DFF_P_/CLK        capture edge
    -0.0470   inter-clock uncertainty   -0.0150   library setup time
     0.0190   slack (MET)

The worst hold path at FF is a descriptor input into the ingress register,
behind the hold buffer that the ECO stage added:

.. code-block:: text

   Startpoint: desc_data[34] (input port clocked by clk)
   Endpoint: u_ingress.op_length[2]$_DFF_P_ (clk)
     0.1622   input external delay (mean arrival, u_lane_gen[8].u_lane.length[13]/CLK)
     0.1825 v input29/Y (HB2xp67_ASAP7_75t_L)
     0.2017 v hold1431/Y (HB2xp67_ASAP7_75t_L)
     0.2018 v u_ingress.op_length[2]$_DFF_P_/D                   data arrival
     0.1819 ^ u_ingress.op_length[2]$_DFF_P_/CLK
     0.0080   clock uncertainty   0.0051   library hold time
     0.0068   slack (MET)

Endpoints that the faster clock takes the most from
---------------------------------------------------

Every endpoint loses 83 ps of period. The endpoints with less slack than that
in release 1.0's sign-off timing at SS were timed again at the grade's
sign-off, both from the margin stage's sign-off tables (timed in OpenROAD as
sign-off times them). The margin tables of 1.0 count 689 such endpoints, where
the plan's figure from the sign-off report is 686, because they also hold the
paths from the limit registers of ``axi_clk``.

.. code-block:: text

   python3 scripts/endpoint_groups.py build/hhd/analysis/margins/signoff.slack \
       build/hhd-400g/analysis/margins/signoff.slack --cut 83
   group                     ends  old worst  new worst  new median  new < 0
   lane result registers      635       27.6       19.9        47.0        0
   limit compares              18       17.3       19.0        28.1        0
   epoch timer and tag         34       28.6       40.1        44.5        0
   sweeper                      1       64.8       80.3        80.3        0
   u_ingress.ready              1       49.7       62.9        62.9        0

Every group closes at 0.826 ns with sizing and threshold voltage alone, so the
epoch and ingress paths that the ports see keep their RTL, and no timing patch
is made. The SLVT share of the final layout is 3.86%, far below the flow's bar
of 26%.

Margins and RC correlation
--------------------------

The trial layout without spares (run grade-trial-1, ``make grade-trial``, build
``build/hhd-400g-trial``) went through the same flow and ECO hold margin, and
its ECO stage changed 297 cells. The stage margins are the worst loss over the
two layouts plus 15%, rounded up to 5 ps:

.. list-table::
   :header-rows: 1

   * - Stage
     - grade-3, worst loss (ps)
     - Trial, worst loss (ps)
     - Margin (ps)
   * - Placement
     - 287.3
     - 277.8
     - 335
   * - Clock tree
     - 78.7
     - 68.6
     - 95
   * - Routing, on the ECO stage's database
     - 10.6
     - 6.4
     - 15

On the routing stage's own database the losses were 47.7 and 39.4 ps, from
the hold buffers that the ECO stage adds on scan inputs, so the routing margin
is judged after the ECO stage. The RC table gave 4.21% at most and 0.34% on
average over the 500 worst setup paths of grade-3, and the placement estimate
5.21% and 0.81%.

SRAM output hold (run sram-hold-2)
----------------------------------

``make sram-hold`` with the grade's build and constraints (the grade's make
settings, as ``make grade-layout`` passes them, with the target
``sram-hold``) timed the 767 endpoints that the macro outputs reach on the
grade's final database (DEF 44741b58...c756) and its extracted SPEF, one mode,
corner and derate a session, in the project's build at commit 4b7b167. Worst
hold in ps, failing endpoints in brackets; both modes give the same figures:

.. list-table::
   :header-rows: 1

   * - Corner
     - 10%
     - 20%
     - 30%
   * - FF, macro outputs
     - +83.1 (0)
     - +61.3 (0)
     - +39.5 (0)
   * - SS, macro outputs
     - +18.3 (0)
     - -3.5 (73)
     - -25.3 (754)

Each 10% of derate takes 21.8 ps off these endpoints, as on release 1.0, so
hold at SS on the macro outputs would fail if the macro's clock-to-output at
SS were about 18% below its typical figure (release 1.0: about 16%). The worst
hold elsewhere read +6.5 ps at FF in this study, against sign-off's +6.8 ps.
These figures rest on the typical-only view and are estimates.

DRC windows (run drc20)
-----------------------

Each sign-off run judges 47 of the die's 234 windows. The grade's layout was
drawn with the 40 seeds that covered the die for releases 1.0 to 1.2 (seeds 1
to 6, 9, 25, 28 to 32, 36, 38, 43, 46, 54, 62, 64, 67, 69, 75, 78, 80, 83, 85,
103, 107, 108, 114, 116, 118, 121, 128, 129, 133, 140, 153 and 161), each
``signoff run signoff/hhd_400g.toml --only drc --seed N`` on 3 cores, five side
by side, and once with the default draw on 8 cores, in the project's build at
commit 9060c92. That build's grade GDS had the digest of record-13 and
release-6 (2c77bd29...aeeb) and was not rebuilt while the draws ran. All 41
draws passed with 0 violations, and 17,150 to 21,329 markers in the stock
classes (19,118 in the default draw, as in grade-full1).
``scripts/drc_windows.py --die 120.528 179.820 --grid 13 18`` counted the
windows of their clips:

.. code-block:: text

   build/signoff/drc20-default: 47 clips, 47 windows, 47 new, union 47
   build/signoff/drc20-seed1: 47 clips, 47 windows, 24 new, union 71
   ...
   build/signoff/drc20-seed153: 47 clips, 47 windows, 2 new, union 232
   build/signoff/drc20-seed161: 47 clips, 47 windows, 2 new, union 234
   union 234 of 234 windows

An earlier batch of the same 40 draws on the same GDS also passed, but its
output folders were lost with the build folder before their clips were
counted, so it counts for nothing here.

Release runs (record-13, release-6)
-----------------------------------

Run record-13 was ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clean
checkout of commit 5f9a6fc placed beside the lock (41 min 23 s). It rebuilt the
final DEFs of releases 1.0, 1.1 and 1.2 with their released digests
(c2e90451...2bad, b81da225...2d6f, 8e39aca9...e6d8), laid out the grade to the
final DEF 44741b58...c756 and the GDS 2c77bd29...aeeb, and gave SIGNOFF PASS at
all four configurations. Its figures are the grade's rows of
``runs/signoff.csv``, committed as 9060c92.

Run release-6 was ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a clean
checkout of commit 9060c92 placed beside the lock (43 min 48 s). It reproduced
the same four DEF digests and the grade's GDS digest, caught every planted
fault (7 of 7 at 1.0, 9 of 9 at 1.1, 1.2 and the grade), and every check of
the project's own passed:

.. code-block:: text

   SIGNOFF PASS hhd: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS hhd_1_1: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS hhd_1_2: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS hhd_400g: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The test command, ``.ci/run`` in a fresh clone of 9060c92 with an empty home
folder, passed 23 steps and failed none in 7 min 38 s, the grade's line-rate
run and its failing case among them.

Not checked
-----------

- No slot was forced in the line-rate run at 0.826 ns, so the forced-slot part
  of the 5-cycle wait bound is seen only in the run at 0.833 ns.
- Scan is checked in shift mode only and no test patterns were generated.

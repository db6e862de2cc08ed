Release 1.4: counter reads clocking only the addressed lane
===========================================================

Release 1.4 is release 1.3's function with a counter read slot run in the
addressed lane alone. Every other lane takes the slot as idle, so its SRAM
gets no clock edge for it. The change was made as an ECO on release 1.3's
routed, filled layout (DEF 1332054d..., rebuilt from committed files and held
to that digest). Its sources are the 1.0 RTL with the 1.1, 1.2 and 1.3 patches
and ``eco/1.4-rtl.patch``. The runs below were made on 8 threads unless a run says otherwise. The
first ones (metal14-0, metal14-1, eco14-1, try14, record14, release-10,
release-11 and drc14) were made at commits 2ed516f and 05b1ab7, which are not
in this history: that work was committed again as ecad14a to 3ed4d78, whose
files other than documents are those of 05b1ab7. Runs release-12 (3ed4d78)
and release-13 (bad3dc2) rebuilt eco14-1's layout from committed files to
the same DEF and GDS digests, and release-13, record14-2, record14-port-2
and power14-2 at bad3dc2 gave every figure that the README takes. Power
figures are
from the sign-off command's power check at TT and rest on the macro's
typical-only view, so they are estimates.

The change
----------

In each lane the operation valid becomes ``op_valid & (!op_read | op_lane ==
LANE)`` at its three loads: the ``valid_read`` register, the address-stage
gate's enable and the OR that drives both the SRAM gate's enable and
``ce_in``. The read-back select ``result_read_back`` is a gated register, so a
lane that one read addressed and the next skipped would still offer its old
word, and the OR of the lanes' words would corrupt the second answer. The
lane's word is therefore offered only while ``valid_write`` is high, in the
cycle of its own slot's result, which is the cycle in which the response
register takes it.

The comparison (``scripts/net_patch.py``) finds 112 changed endpoints between
release 1.3's and release 1.4's synthesis: per lane the address gate's
enable, the SRAM gate's enable, the macro's ``ce_in`` and ``valid_read``, and
60 bits of ``u_axi.response_word``. An endpoint-by-endpoint patch would have
copied 480 cells, mostly the response word's OR tree. The comparison instead
replaces a net of the start at every load whose endpoints the change
reaches:

- the lane's ``op_valid`` copy by ``op_valid & (!op_read | read_back_next)``
  at the address gate's enable and the SRAM gate's OR (13 substitutions,
  where ``read_back_next`` is the start's own ``read_back`` input, which is
  ``op_read & (op_lane == LANE)``);
- each lane's ``result_read_back`` output by the select and ``valid_write``
  at every load that reaches the response word (13 substitutions, six found
  by the new synthesis's structure and the rest from the values that the
  endpoints require);
- ``valid_read``'s input in each lane by an AND of its old net and the new
  operation valid, because the start shares one reset-qualified net among
  four lanes (13 endpoint gates).

The patched start netlist was proved equal to the new synthesis by the
solver at all 112 endpoints that a rewired pin reaches.

Metal-only attempt (run metal14-1)
----------------------------------

The metal-only stage of release 1.2 patches register inputs alone, so it was
widened: the comparison above writes its gates as spare cells of 1.3's 15
clusters (one AO21, AO22, NAND2, NOR2, BUF, flop and two INV each), each
gate driving every load of its net, and the routing step frees held nets and
routes again when markers remain. 1.3's 30 and-or spares are exactly enough
for the 26 substitutions, and the 13 ``valid_read`` gates take NOR2 cells with
an inverter each.

Run metal14-0 was this stage driven by hand from a scratch folder, with the
comparison as it stood before it learnt to read a signal from its nearest
buffered copy. It used 48 spares (15 AO21, 15 AO22, 9 NOR2, 9 INV), with
gates up to 160 um from the logic that they join, because every cluster's
two and-or cells were taken and the last gates got what was left. The
changed nets (119) routed with markers on every layer range until 462 held
nets around the markers were freed, and then cleanly up to M5, 574 nets in
all. The layout missed timing by far:

.. list-table:: Run metal14-0, setup slack at SS (ps)
   :header-rows: 1

   * - Endpoint
     - Worst lane
     - Best lane
   * - SRAM gate enable
     - -698.9 (lane 5)
     - -352.8 (lane 0)
   * - Address gate enable
     - -474.6 (lane 5)
     - -112.0 (lane 0)
   * - ``valid_read``
     - -526.4 (lane 3)
     - -110.0 (lane 0)

Every failing path starts at the hash register's ``lane_read``. In 1.3 that
register reaches the lanes only through one INVx1, for the 11 ``read_back``
inputs, and one hold buffer, so the 13 new AO22 inputs that need ``!op_read``
hang on the register's own output across the die (arrivals of 1,234 to
1,682 ps at SS). The spares are not beside the lanes, and a spare BUF per cluster
cannot make a buffer tree for that net without taking the clusters' last
cells. The change was therefore made as a functional ECO, as the plan
allows, with its cells beside their loads and repair free to buffer the net.

Run metal14-1 is the same stage as committed (``make
addressed-metal-attempt`` at commit 05b1ab7, on 4 threads), whose
comparison reads each signal from its nearest buffered copy and whose routing
starts at M4, since freed nets may end on the macros' M4 pins. It did not
converge: on M4 the first attempt left 41 markers on changed nets, the
second freed 807 held nets and left 5,516, and the third freed 6,282 and left
33,738. Two attempts up to M5, with 12,792 and 12,806 nets freed, left 3,384
and 3,784, and the run was stopped there. Freeing every held net within a micron
of a marker draws in more nets than it clears.

Functional ECO (run eco14-1)
----------------------------

``make addressed-eco`` runs the comparison with ``--functional``, which
writes its gates as new cells of one kit cell each (13 ``OA21x2`` for the
operation valids, 13 ``OR2x2`` for the read-back selects, 13 ``AND2x2`` for
``valid_read``), and then the functional ECO stage of release 1.1 on 1.3's
final database with ``ECO_SPARES=0``, so that it adds no spare cells. The
cells are placed at the centroid of their pins and legalized with every start
cell locked, the nets are routed globally, the patch alone is repaired with
start cells held, and the whole layout is routed in detail and filled.

.. code-block:: text

   changed_endpoints 284           (rewired pins)
   patch_cells 39
   cells_added 43                  (patch logic 39, repair 4)
   cells_removed 0
   cells_resized 0
   cells_moved 0
   nets_rerouted 93
   fillers_restored 234562 of 234711
   stage_seconds 9.0

The stage's own timing gave +14.7 ps of setup at SS and +10.1 ps of hold at
FF over the whole block, the same worst paths as 1.3's (+14.8 and +10.1), with
0 DRC markers and a clean wiring check. Its lane report
(``build/hhd-1.4/final/lanes.rpt``) places every cell within 120 um of the
loads that it joins, the farthest being lane 11's operation valid, which sits
between the hash register and the lane. It also counts 143 nets whose DEF
entry differs from the start's: 43 new nets, 50 whose pins changed and 50 that
the detailed router moved around them with their pins as they were. Sign-off's
``frozen`` check counts the same 143, so the configurations' goal is 143, not
the stage's 93 (the first sign-off runs of both configurations, try14 and
try14-port, failed that goal at 93).

The table gives setup slack at SS into each lane's SRAM gate enable, address
gate enable and ``valid_read``, and hold at FF into the macro's inputs, on
1.3's and 1.4's final databases (``make addressed-lane-timing``). Every path
into the new logic starts at the hash register's ``lane_read``, which in 1.3
reaches the lanes only through one inverter and a hold buffer, so the new
cells hang on those two nets.

.. list-table:: Lane enable timing (ps)
   :header-rows: 1

   * - Lane
     - SRAM gate enable, 1.3 / 1.4
     - Address gate enable, 1.3 / 1.4
     - ``valid_read``, 1.3 / 1.4
     - Macro input hold at FF, 1.3 / 1.4
   * - 0
     - +323.1 / +87.3
     - +579.4 / +333.8
     - +557.4 / +346.0
     - +52.6 / +52.7
   * - 1
     - +346.3 / +73.0
     - +582.8 / +314.1
     - +584.0 / +346.4
     - +73.6 / +73.7
   * - 2
     - +257.9 / +117.7
     - +487.1 / +341.6
     - +631.3 / +375.2
     - +52.3 / +52.4
   * - 3
     - +324.4 / +86.1
     - +553.0 / +309.9
     - +478.8 / +339.3
     - +58.1 / +58.1
   * - 4
     - +336.0 / +101.8
     - +577.5 / +331.8
     - +583.8 / +374.5
     - +77.8 / +77.7
   * - 5
     - +320.0 / +81.4
     - +539.2 / +298.8
     - +627.1 / +356.3
     - +68.0 / +68.0
   * - 6
     - +259.7 / +108.0
     - +487.2 / +329.2
     - +624.0 / +368.5
     - +55.8 / +55.7
   * - 7
     - +321.9 / +98.0
     - +533.7 / +303.5
     - +470.2 / +338.7
     - +55.4 / +55.4
   * - 8
     - +362.4 / +70.7
     - +556.1 / +298.8
     - +473.9 / +318.6
     - +72.5 / +73.2
   * - 9
     - +324.4 / +18.0
     - +521.7 / +216.2
     - +602.7 / +259.2
     - +75.3 / +75.4
   * - 10
     - +256.2 / +92.6
     - +482.3 / +314.9
     - +604.0 / +333.0
     - +55.9 / +55.9
   * - 11
     - +319.5 / +23.7
     - +547.2 / +257.0
     - +471.1 / +261.8
     - +70.2 / +70.2
   * - 12
     - +254.5 / +79.7
     - +559.2 / +311.7
     - +603.6 / +321.2
     - +57.7 / +57.7

Lane 12's SRAM gate enable keeps +79.7 ps of the +254.5 ps that it had, so
the new logic added 175 ps there, within the 250 ps that the plan allowed.
Lane 9 kept the least, +18.0 ps, because its operation valid was placed
46.8 um from its loads. Hold at the macro pins did not change.

Verification
------------

The verification note, section Release 1.4, describes each check. In short:

- The locked bench's twelve runs pass on the 1.4 sources (run bench-1.4),
  and ``+test=rate298_reads`` passes on the 1.4 RTL with 8,210 reads checked
  against the model.
- The lockstep run of 1.3 against 1.4 compared 476,118 ``clk`` cycles on all
  12 output ports with no mismatch (runs lockstep-1.4 and release-13), and
  fails on both planted faults. A fault that only forwards from a skipped slot cannot be
  seen at the ports and passes it.
- The macro clock run with addressed reads passes on the 1.4 RTL and on the
  1.4 final netlist, fails on the 1.3 RTL in all 13 lanes, and fails for lane
  5 alone on a copy that leaves lane 5 as in 1.3.
- The gate trace passes on the 1.4 final netlist, each enable's cone holding
  registers of its own lane alone; its case fails for the two swapped lanes
  alone, and its lane case (lane 4's gate and macro on lane 5's enable) for
  lane 4 alone.
- The equivalence checker proves the 1.4 final netlist equal to the 1.4 RTL
  with ``scan_en`` at 0, with no reset named and from a reset of both
  domains. The first proof's case, the same netlist with two lanes' gate
  enables swapped, is refused with an inconclusive verdict rather than a
  trace; the proof from reset disproves that copy, a copy with lane 5's
  SRAM enable as in 1.3 and a copy with lane 5's read-back select as in 1.3,
  each with the waves of a difference.
- The reset X check, scan shift through all 8 chains of the final netlist,
  the floorplan and die check, the SLVT share (3.91%), the RC correlation
  (4.24% worst, 0.43% mean on the 500 worst setup paths) and the view
  comparison pass, each with its planted case where it has one.

The stage margins of a functional ECO take placement and tree from the start.
Release 1.1's margins skip the endpoints that read another net than at the
start's sign-off, but in 1.4 the changed logic sits one or two cells ahead of
the SRAM gates' enables and ``ce_in``, and 1.3's tree stage promised those
endpoints up to 253 ps more than 1.4 has, against a margin of 125 ps. The
margin tables of 1.4 therefore also skip an endpoint whose logic cone to a
depth of 4 cells, or the loads of a net in that cone, differ from the start's
(``MARGIN_CONE_DEPTH=4``), which leaves 7,177 of 7,431 endpoints for the
start's stages and all of them for the ECO stage:

.. code-block:: text

   stage  endpoints  loss max  loss p99 loss near    margin     over
   place       7177     269.2     193.7     165.7       360        0
   cts         7177      84.3      47.0      23.8       125        0
   eco         7431       9.3       2.3      -0.8        15        0
   route       7177      45.5      23.8      -0.5        15      300   (reported only)

Power
-----

Release 1.3's bench has no ``+test=rate298_reads``, so the baseline is a
measurement configuration, ``signoff/hhd_1_3_reads.toml``, whose design
description names release 1.4's bench over release 1.3's final netlist and
parasitics (``make low-power-reads-power``, runs reads-1.3 and power14-2).
Release 1.4 without reads is measured the same way
(``signoff/hhd_1_4_rate298.toml``, ``make addressed-rate298-power``, runs
rate298-1.4 and power14-2). The other figures are the
sign-off runs' own. Each cell gives the total, then the SRAM macros, the clock
tree, the registers and the other gates, in mW at TT.

.. list-table:: Power (mW)
   :header-rows: 1

   * - Workload
     - Release 1.3
     - Release 1.4
   * - ``+test=rate298_reads``, 20 to 100 us
     - 32.61 (27.77, 1.65, 2.13, 1.06), runs reads-1.3 and power14-2
     - 27.73 (23.34, 1.53, 1.88, 0.98), runs record14-port-2 and release-13
   * - ``+test=rate298``, 20 to 100 us
     - 27.18 (22.97, 1.52, 1.82, 0.88), runs port-record-2 and release-9
     - 27.21 (22.97, 1.52, 1.82, 0.91), runs rate298-1.4 and power14-2
   * - ``test=workload``, 2 to 22 us
     - 47.00 (40.42, 2.01, 3.06, 1.51), runs lp-full-1 and release-9
     - 47.06 (40.42, 2.01, 3.07, 1.56), runs record14-2 and release-13

With a counter read always waiting, release 1.4 saves 4.88 mW: 4.43 mW in
the macros (0.37 mW for each of the 12 lanes that a read no longer clocks,
against the plan's 0.34 mW), and 0.45 mW in the clock
tree, registers and gates, which is the logic's share of the read cost that
the plan could not estimate from the earlier benches. Release 1.3's figure
on this run (32.61 mW) is 1.19 mW above its older polling figure of 31.42 mW
(run poll-1.3), whose bench reads lane 0 at one index and offers other
traffic. Without reads,
1.4 draws 0.03 mW more than 1.3, in the other gates. At saturation
there are no read slots, and 1.4 draws 0.06 mW more than 1.3, all of it in
the other gates (1.56 against 1.51 mW), where the 43 new cells are. Static IR drop at saturation is 1.57% on VDD
and 1.53% on VSS (runs record14-2 and release-13), against 1.55% and 1.53%
in release 1.3.

Sign-off
--------

Runs record14 and record14-port (``signoff run ... --record`` in the
project's build on the final layout of run eco14-1, with the goal on rerouted
nets at 143) gave SIGNOFF PASS at both configurations and wrote the 1.4 rows
of ``runs/signoff.csv``: +25.6 ps of setup at SS, +9.0 ps of hold at FF,
47.06 mW at saturation with 1.57% and 1.53% of static drop, and 27.73 mW at
the port's rate with a counter read always waiting, against 30 mW. Runs
record14-2 and record14-port-2 repeated them at bad3dc2 in release-13's
checkout after that run, on 7 threads each, side by side: SIGNOFF PASS at
both (30 and 29 passed), with the same figures, and ``runs/signoff.csv``
left unchanged.

Run release-11 (commit 05b1ab7, clean checkout, 2 h 12 min, make exit 0) gave
the same eight verdicts as below with the checks of that commit. Run
release-12 (commit 3ed4d78, clean checkout beside the lock, empty build
folder) rebuilt every layout to its digest and was stopped in its first
sign-off levels when the gate trace and the equivalence checks were
extended. Run release-13 is ``make
signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a clean checkout of commit
bad3dc2 beside the lock, with an empty build folder, 16:02 to 17:17 (1 h 15
min), on a machine that also ran the DRC surveys and draws below for most of its
first hour. It
rebuilt every release from synthesis with the earlier digests (DEF
c2e90451..., b81da225..., 8e39aca9..., 44741b58..., 1332054d..., GDS
4ce01e83..., aa56f7ec..., 1bee21a7..., 2c77bd29..., bd923206...) and release
1.4 with DEF f2bccb1a... and GDS 3f0ac6e7..., and then ran the eight levels
two at a time:

.. code-block:: text

   SIGNOFF PASS hhd: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS hhd_1_1: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS hhd_1_2: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS hhd_400g: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS hhd_1_3: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS hhd_1_4: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS hhd_1_3_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hhd_1_4_port: 30 passed; not applicable: antenna, rebuilt, levels, faults
   make exit 0 after 1 h 15 min

Every planted fault of the 1.4 configuration was caught (10 of 10), and every
own check of every release passed, with its planted cases: among them the
gate trace's lane case (lane 4 alone) and the three copies that the
equivalence proof from reset disproves (at
``u_lane_gen[4].u_lane.u_sram.u_macro.clk``,
``u_lane_gen[5].u_lane.u_sram.u_macro.ce_in`` and ``s_axi_rdata[0]``). An
earlier release run, release-10 at commit 2ed516f, was stopped during release
1.3's layout when the first sign-off runs showed that the goal of 93 rerouted
nets was wrong.

DRC windows (runs drc14, survey14 and drc14-2)
----------------------------------------------

``scripts/changed_windows.py`` found 123 of the 234 windows in which the 1.4
stream differs from the 1.3 stream (again on release-12's GDS of 1.3 and
1.4). Beside the default draw of release-11, run drc14 made 14 draws on the
1.4 GDS (3f0ac6e7...) with ``signoff run signoff/hhd_1_4.toml --only drc
--seed N`` on 3 cores, for seeds 1, 5, 52, 64, 114, 46, 121, 133, 28, 55,
172, 38, 57 and 103, chosen from release 1.3's surveys as those that add the
most changed windows. All 15 draws passed with 0 violations, and
``scripts/drc_windows.py`` counted 186 windows judged, 115 of them among the
123 changed ones. That left 2,17, 3,17, 4,17, 5,17, 6,6, 9,4, 9,7 and 9,17.

Run survey14 wrote the clips of release 1.3's 41 draw seeds on the same GDS
in release-12's build (``--only drc --seed N``, stopped once the 47 clips
were written; it judged nothing). Seeds 2, 31, 62 and 103 had written no
clips when their first wait ended and were surveyed again. The clips of drc14's seeds, with release-13's default draw,
give the same 186 windows. Seeds 2 (9,4), 3 (5,17), 22 (4,17), 70 (9,17),
85 (2,17), 153 (3,17), 161 (6,6) and 128 (9,7) reach the eight, and run
drc14-2 drew them on the same GDS in release-12's checkout (3ed4d78, whose
``signoff/hhd_1_4.toml`` is bad3dc2's), each on 3 cores in 6.4 to 10.0
minutes. All eight passed with 0 violations, and 18,625 to 22,054 markers
in the 14 stock classes. The windows of their clips, with release-13's
default draw and drc14's seeds as surveyed:

.. code-block:: text

   build/signoff/hhd_1_4: 47 clips, 47 windows, 47 new, union 47
   build/signoff/survey14-1: 47 clips, 47 windows, 24 new, union 71
      ...
   build/signoff/survey14-103: 47 clips, 47 windows, 6 new, union 186
   build/signoff/drc14-seed2: 47 clips, 47 windows, 1 new, union 187
   build/signoff/drc14-seed3: 47 clips, 47 windows, 2 new, union 189
   build/signoff/drc14-seed22: 47 clips, 47 windows, 3 new, union 192
   build/signoff/drc14-seed70: 47 clips, 47 windows, 3 new, union 195
   build/signoff/drc14-seed85: 47 clips, 47 windows, 4 new, union 199
   build/signoff/drc14-seed153: 47 clips, 47 windows, 3 new, union 202
   build/signoff/drc14-seed161: 47 clips, 47 windows, 3 new, union 205
   build/signoff/drc14-seed128: 47 clips, 47 windows, 2 new, union 207
   union 207 of 234 windows

All 123 changed windows are among the 207 drawn clean on the 1.4 GDS. The
other 27 hold the same shapes as release 1.3's, which run drc13 judged clean
in all 234 windows.

Hand-off views and port timing (runs views-1.4 and int14)
---------------------------------------------------------

Run views-1.4 rebuilt releases 1.3 and 1.4 from synthesis in an empty build
folder at commit c7b28be (``make addressed-views THREADS=8``, final DEF
f2bccb1a..., GDS 3f0ac6e7...), then printed ``make doc/port_timing/1.4.rst``
and ran ``make addressed-view-signoff``, both again at commit e039214 with
the same output. The comparison of the views with sign-off's timing of the
block passed in both modes:

.. code-block:: text

   arcs 932, only in the view 0, only at sign-off 0
   overall worst +0.80 ps at verdict_data[31] clk late cell_fall
   PASS every port arc of the view is within 1.0 ps of sign-off

None of the 984 worst port paths that the block side wrote for each mode
passes an SRAM. No figure of the 1.4 port tables differs from release 1.3's
by more than 1.6 ps (the clock to output of ``scan_out[5:0]`` in shift mode).
Against release 1.2 the setup time of ``s_axi_araddr`` fell by 176.0 ps at SS
and the clock to output of ``s_axi_awready`` rose by 94.1 ps, which the
integration notes list with the other large moves.

Run int14 (``signoff run signoff/hhd_1_4.toml --only timing,ir -j 8`` on the
same build at commit c7b28be, whose sign-off inputs are e039214's) gave
SIGNOFF PARTIAL with the nine groups that it ran passed. It supplied the
mean clock arrival at the port registers and the worst points of the drop
for the integration notes:

.. code-block:: text

   port_skew/func/SS/clk: 0.012381 ns (at most 0.04545), u_threshold.verdict_pending$_DFF_P_/CLK at 0.3162, mean 0.3286
   port_skew/func/SS/axi_clk: 0.0067486 ns (at most 0.0909), u_axi.u_limit_gen[6].byte_limit[19]$_SDFFE_PP1P_/CLK at 0.3467, mean 0.3399
   drop/VDD: 1.5663 % (at most 3), 11 mV at u_lane_gen[0].u_lane.read_packets[0]$_DFF_P_ (21.627, 132.03)
   drop/VSS: 1.529 % (at most 3), 10.7 mV at clkbuf_leaf_9_clk (21.87, 142.56)

Not checked
-----------

- DRC windows: 27 of the 234 windows were not drawn on release 1.4's GDS.
  ``scripts/changed_windows.py`` (which XORs the two streams layer by layer
  and maps each difference, with the deck's 0.7 um halo, to the 13 by 18
  grid) finds none of them changed from release 1.3, which run drc13 judged
  clean in all 234 windows; the 123 changed ones were all drawn (see DRC
  windows).
- Wiring outside the change: the detailed router moved 50 nets that the patch
  did not touch, with their pins unchanged. They are counted in the goal on
  rerouted nets (143), and nothing holds them.
- The equivalence proof with no reset named refuses its case (two lanes'
  gate enables swapped) with an inconclusive verdict, not with a trace; the
  proof from a reset disproves it with one.
- A fault that forwards from a skipped slot passes the lockstep run, because
  its stale result always equals the SRAM's word. It is reasoned harmless,
  not tested.
- ``+test=rate298_reads`` does not catch a held read-back select, since at the
  port's rate a packet clears the select between two reads; the lockstep
  run's directed pairs do. Its window check is fixed in nanoseconds and fails
  at another clock period.
- The SRAM gate enables keep +18.0 to +117.7 ps at SS in the stage's timing,
  against +254.5 to +362.4 ps in 1.3. The operation valids were placed by the
  centroid of their pins and not moved towards their loads.
- No scan test patterns were generated, so the difference in scan capture
  is stated in the integration notes, not shown by a pattern.
- The macro clock run on the netlist has no delays, as in release 1.3.

Release 1.2: level code for no flag, as a metal-only ECO
========================================================

Release 1.2 makes the verdict's level field read 7 when no level is flagged and
``ID`` read version 3. The base layers of release 1.1 are held and the change is
made from 1.1's spare cells, so it needs new metal and via masks only. The
figures below are from run record-12, ``make signoff THREADS=6
SIGNOFF_FLAGS=--record`` from a clean checkout of commit 09fc232, which rebuilt
releases 1.0 and 1.1 with their final DEF digests, made 1.2 on them and gave
SIGNOFF PASS at all three configurations with every own check passing. The
first run of the stage (run metal-1, in the project's build at commit 9b0b63a)
and its sign-off run hhd_1_2-1 gave the same final DEF (sha256
8e39aca9...e6d8), GDS (1bee21a7...8213) and figures. The release run is at the
end.

The change
----------

The comparison of the 1.1 and 1.2 netlists of the same synthesis script found
4 changed endpoints and no new or removed register:

.. code-block:: text

   changed endpoints 4
     u_axi.r_data[8]: and_or old=eco_net_49 a=_05418_ b=_05633_
     u_threshold.verdict_data[32]: or old=_11636_ c=net923
     u_threshold.verdict_data[33]: or old=_11639_ c=net923
     u_threshold.verdict_data[34]: or old=_11640_ c=net923

A copy of the 1.2 netlist's cones would have taken 107 cells, since the two
syntheses share few gate names with the 1.1 database. The stage therefore
rectifies each endpoint instead: its new function is written as its old net
combined with at most two nets of the 1.1 database. Random patterns never reach
a read of ``ID``, so the solver first gives 32 states for each endpoint in
which it differs, and the candidates are the nets that fit on both kinds of
pattern, nearest first. Every patch is proved by the solver. Bit 8 of the read
data gains the term "load enable and ID selected" (``_05418_`` and ``_05633_``),
and each level bit gains ``net923``, the AND of the inverted outputs of the two
level-0 compare flops. That net is the complement of flag bit 35's next value
and already fed that flop through an inverter, so no spare inverter was
needed.

.. list-table::
   :header-rows: 1

   * - Gate
     - Spare
     - Joins (distance from the spare, um)
   * - r_data[8]
     - ``spare_4_ao21`` (AO21x1)
     - ``_05418_`` 7.5, ``_05633_`` 9.0, old net 12.1, flop 12.6
   * - verdict_data[32]
     - ``spare_3_ao21`` (AO21x1)
     - ``net923`` 38.7, old net 11.8, flop 11.8
   * - verdict_data[33]
     - ``spare_0_ao22`` (AO22x1)
     - ``net923`` 23.1, old net 17.1, flop 18.0
   * - verdict_data[34]
     - ``spare_0_ao21`` (AO21x1)
     - ``net923`` 23.0, old net 16.9, flop 20.4

The nearest AO21 to the verdict flops was taken first, so the second level bit
fell to the AO22 of the same cluster, wired as an OR. Four spare gates and no
flop were used, against the plan's estimate of fewer than ten. No start cell
was left without a load, so none was reused. The used spares lost
``dont_touch`` and their inputs left the tie nets; the other 101 spare gates
keep both, which the stage checks in the final database.

Routing
-------

The patch changed 14 nets: the 4 old nets of the endpoints, the 3 nets that the
spares now also read, the 4 spare outputs and the 3 tie nets of the clusters
used. The router moves wires of nets that it was not asked to route, so the
changed nets were routed in a scratch session in which every other net,
clock nets included, was special wiring, with the clock tree's wider spacing
kept as a wider copy of its wires. The three nets that only gained pins kept
their wiring and took five branches, each from the spare to a pin laid on the
net's nearest wire. The first attempt, with signal layers M2 to M3, routed
every net with no violation, so M4 and above were not tried. The routes were
then spliced into the patched DEF, and the splice stops if any other net
differs from 1.1 by one character.

.. code-block:: text

   route_attempt up_to_M3 unrouted 0 violations 0
   layers_touched M1 V1 M2 V2 M3 V3 M4
   layers_held V0 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9 V9

Sign-off's frozen check judged the layout against the 1.1 start with base
layers, clock tree, pins, pin order, outline and the held layers above:
17 of 17 items with 0 changes, ``nets_rerouted`` 14 at a bound of 14, and no
cell added, removed, moved or resized.

Masks
-----

``make metal-masks`` compared the 1.1 and 1.2 GDS streams layer by layer with
an XOR in KLayout. Six layers differ, which is the mask set of the change:

.. code-block:: text

   layer name             shapes_first shapes_second xor_polygons xor_area_um2
   20/0  M2.drawing             199230        199387           81       1.5043
   21/0  V1.drawing            1044035       1044039           30       0.0097
   25/0  V2.drawing              72066         72167          139       0.0450
   30/0  M3.drawing             145609        145753           72       2.0107
   35/0  V3.drawing              31065         31060            5       0.0022
   40/0  M4.drawing              77571         77563            2       0.0520
   layers_changed 6: M2.drawing V1.drawing V2.drawing M3.drawing V3.drawing M4.drawing

Every added wire lies on M2 and M3. V3 and M4 change only because the old nets
of ``verdict_data[34]`` and ``r_data[8]`` ran over M4 to their flops and were
routed again from their drivers to the spares. M1 and the base layers are
identical. The GDS is written without dates, so both streams are compared as
the same writer made them.

Run time
--------

.. code-block:: text

   comparison      97.7 s
   patch            1.6 s
   routing          1.7 s
   splice           3.4 s
   reports          2.9 s
   stage_seconds 107.3

The netlist comparison and the solver take most of the time, as in 1.1, where
the whole functional ECO took 49 s and the full 1.0 flow 45 s. Each routing
attempt holds 14,668 nets as special wiring (313,878 shapes) and
routes in under two seconds.

Release 1.1 against release 1.2
-------------------------------

Release 1.1's figures are from run record-11, release 1.2's from run
record-12.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Setup, functional mode, SS / TT / FF (ps)
     - +27.0 / +245.7 / +296.1
     - +26.7 / +245.2 / +296.1
   * - Hold, functional mode, SS / TT / FF (ps)
     - +13.0 / +8.1 / +4.0
     - +13.0 / +8.1 / +4.0
   * - Setup, shift mode, SS / TT / FF (ps)
     - +850.6 / +868.8 / +877.6
     - +850.6 / +868.8 / +877.6
   * - Hold, shift mode, SS / TT / FF (ps)
     - +13.0 / +8.1 / +4.0
     - +13.0 / +8.1 / +4.0
   * - Clock skew, clock slew
     - 35.0 ps, 34.5 ps
     - 35.0 ps, 34.5 ps
   * - Synthesized cells, placed cells
     - 12,073, 13,813
     - 12,072, 13,813
   * - Wire length, vias
     - 175,411 um, 154,729
     - 175,582 um, 154,829
   * - Power on the workload (TT)
     - 46.79 mW
     - 46.79 mW
   * - Static IR drop, VDD / VSS
     - 1.552% / 1.425%
     - 1.552% / 1.425%
   * - Scan chains (flops)
     - 397, 397, 395, 399, 397, 396, 396, 398
     - the same
   * - DRC
     - 0 violations, 18,314 stock markers
     - 0 violations, 18,314 stock markers

At sign-off the changed endpoints lost slack but kept much of it:
``r_data[8]`` went from +115.2 to +55.4 ps, and the three level bits from
+196.1, +177.4 and +252.8 to +151.6, +117.1 and +199.2 ps. The worst SS setup
of the block moved 0.3 ps, on paths that cross the three nets that gained
branches.

In the generated port timing tables of the two releases the
setup time of ``s_axi_araddr`` rose by 37.1 ps at SS (28.5 ps at TT, 19.9 ps
at FF) and that of ``s_axi_arvalid`` by 7.8 ps, because bit 8 of the read
data, the bit of the ``ID`` version that changes from 2 to 3, now passes a
spare AO21 ahead of its register. The clock to output of ``verdict_valid``
rose by up to 1.0 ps, because a new wire beside a net on its path adds 0.2 fF
to it. Every other figure, the clock insertion delay and the whole shift mode
included, is within 0.05 ps of 1.1.

Flow results on 1.2
-------------------

The RC correlation ran on a copy of the final database without its wires,
routed globally for the estimates, since a database read from DEF has no
global routes. The stage margins take placement and tree from the 1.0 build
and judge routing at the metal-only ECO stage, which times each gate input
alone as sign-off does.

.. code-block:: text

   paths 500 at SS, slack 26.640 to 61.881 ps
   rc_table.tcl                 max  2.64%  mean  0.26%  outside 10%: 0 of 500

   stage  endpoints  loss max  loss p99 loss near    margin     over
   place       7352     292.9     197.9     113.7       345        0
   cts         7352      86.8      47.6      49.1       120        0
   eco         7418      10.2       6.1      -2.4        15        0

The ECO stage now reads the worst endpoint (lane 0 ``over_bytes``) at +21.2 ps
against sign-off's +26.7 ps, where the 1.1 stage read it 16 ps low. The RC
error is larger than on 1.1 (1.43%) because the estimates come from a fresh
global route of the whole block, not from the routes that the layout was made
with. The planted margin fault of 1.2 takes 30 ps, as in release 1.0.

Spares left
-----------

.. code-block:: text

   region         AO21x1   AO22x1    BUFx4    INVx2  NAND2x1   NOR2x1   SDFHx1
   front_strip         2        2        3        6        3        3        3
   channel_0           1        3        3        6        3        3        3
   channel_1           4        4        4        8        4        4        4
   channel_2           4        4        4        8        4        4        4
   channel_3           1        1        1        2        1        1        1

131 of the 135 spares remain. The front strip and channel 0, which hold the AXI
and verdict logic, have one AO21 left between them near the verdict flops.

Release runs
------------

The first release run (release-4, ``make signoff THREADS=6
SIGNOFF_FLAGS=--release`` from a clean checkout of 86c923d, which holds the
recorded figures, 37 min 22 s) passed releases 1.0 and 1.1 and failed 1.2 on
one planted fault:

.. code-block:: text

   SIGNOFF PASS hhd: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS hhd_1_1: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF FAIL hhd_1_2 (not signed off): 30 passed; failed: faults; not applicable: antenna, rebuilt, levels
   start_not_release_1_1 error the command prints "is not release 1.1's final DEF" without the fault too

The sign-off command runs each fault's command once without the fault as
well. ``make metal-start`` checks the digest on every call, and make echoed the
check's line, which holds the message, so the message was printed with a good
DEF too. The other eight faults of 1.2 were caught. Commit 7e37aa4 stops make
from echoing that line and leaves the check as it was.

The second release run (release-5, a clean checkout of 7e37aa4, ``make
signoff THREADS=8 SIGNOFF_FLAGS=--release``, 31 min 0 s) passed all three
levels and every own check of each:

.. code-block:: text

   SIGNOFF PASS hhd: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS hhd_1_1: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS hhd_1_2: 31 passed; not applicable: antenna, rebuilt, levels
   hhd:     lock 2 of 2, goals 5 of 5, faults 7 of 7, record 20 of 20
   hhd_1_1: lock 1 of 1, frozen 8 of 8, goals 7 of 7, faults 9 of 9, record 20 of 20
   hhd_1_2: lock 1 of 1, frozen 17 of 17, goals 10 of 10, faults 9 of 9, record 20 of 20

Release 1.2 is commit 7e37aa4. In this run the final DEFs of 1.0, 1.1 and 1.2
had the digests of run record-12 (c2e90451...2bad, b81da225...2d6f and
8e39aca9...e6d8), and the 1.2 GDS was 1bee21a7...8213.

DRC windows
-----------

Each sign-off run judges 47 of the die's 234 windows. The 1.2 layout was drawn
again with the 40 seeds that covered the die for releases 1.0 and 1.1, each
``signoff run signoff/hhd_1_2.toml --only drc --seed N`` on 3 cores in the
project's build between commits 9b0b63a and 09fc232, whose 1.2 GDS had the
digest of run record-12 (sha256 1bee21a7...8213) throughout. With the default draw of run hhd_1_2-1 that made 41
draws, every one PASS with 0 violations and 16,608 to 21,362 markers in the
stock classes. ``scripts/drc_windows.py`` counted the windows of their clips:

.. code-block:: text

   build/signoff/drc12-seed140: 47 clips, 47 windows, 2 new, union 231
   build/signoff/drc12-seed153: 47 clips, 47 windows, 2 new, union 233
   build/signoff/drc12-seed161: 47 clips, 47 windows, 1 new, union 234
   union 234 of 234 windows

The first batch of these runs lost 37 of its 40 draws: the stage ran again
while they read the GDS, after an edit to a comment in a stage script, and
took the GDS away for two minutes. Those 37 failed for a missing file and were
run again once the same GDS (same digest) was back.

Clock spacing of the changed nets
---------------------------------

The upper clock tree (27 nets: both clock inputs, their delay chains, the
upper levels of both trees and seven leaf nets of ``axi_clk``) carries the
non-default rule ``CTS_NDR_0``, which doubles the LEF spacing on every layer:
0.036 um on M1 to M3, 0.048 um on M4 and M5 and 0.064 um on M6 and M7. The scratch session kept
that spacing only as wider copies of the clock wires, and sign-off's routing
check holds every net to the LEF's spacing, so the rule had not been judged
on the changed nets. ``scripts/clock_spacing.py`` now judges it (``make
metal-clock-spacing``). It builds every wire, via and patch of the 14 changed
nets and of the nets with a rule from the final DEF and the technology LEF,
and measures each changed shape against every clock shape on its layer, corner
to corner where the two overlap in neither axis. Pieces of a clock net marked
``TAPER`` take the default rule at their pins and are left out. The other 301
clock nets (the remaining leaf nets, the gated clocks and the macros' clock
nets) have no rule.

Run clock-spacing-1, on commit 9e60fd1 with the script added, passed on the
final DEF of run record-12:

.. code-block:: text

   clock nets with a non-default rule 27 (CTS_NDR_0), clock nets without one 301
   clock shapes judged 652, tapered or outside the rule 496
   changed nets 14, shapes 1390 (patch 56, via 908, wire 426)
   layer    rule    lef  changed  clock  smallest  changed net, clock net
   M1      0.036  0.018      135      0         -
   M2      0.036  0.018      549     42    0.2526  _05633_, clknet_leaf_1_axi_clk
   M3      0.036  0.018      389    119    0.0900  _05418_, clknet_leaf_2_axi_clk
   M4      0.048  0.024      121    171    0.2160  _05633_, axi_clk_delay_net1113
   M5      0.048  0.024      119    136    0.1200  _05418_, clknet_0_axi_clk
   M6      0.064  0.032       63    120    0.0820  _05633_, axi_clk
   M7      0.064  0.032       14     64    1.6960  _05418_, axi_clk
   violations 0
   PASS no shape of the changed nets is closer to a clock net than the clock rule's spacing

The smallest spacing is at least 1.28 times the rule on every layer, the
closest being M6 (0.082 against 0.064 um). Of the 1,390 shapes, 438 are new in
1.2, all on M1 to M3, and the nearest of them lies 0.198 um from a clock wire
on M3 and 0.701 um on M2. The closer figures in the table belong to the 952
shapes that the changed nets keep from release 1.1, where the router held the
rule. The clock shapes are the same in 1.1 and 1.2.

For the 41 nets, every wire and via rectangle that the script builds equals
the one that OpenROAD reads from the same DEF (2,390 shapes). OpenROAD's walk
of the wires leaves out the 148 patches, one of which was compared with its DEF
statement.

The check was seen to fail once. ``make metal-clock-spacing-case`` writes a
copy of the DEF with one M3 wire of ``_05418_`` moved 0.027 um from the clock
wire of ``axi_clk_delay_net1111``, between the LEF's 0.018 um and the rule's
0.036 um (``tests/cases/clock_spacing_near.py``), and expects the failure:

.. code-block:: text

   violation M3 0.0270 < 0.036 um: _05418_ wire (24.6690 87.5240 24.6870 87.7420) to axi_clk_delay_net1111 wire (24.6240 87.3900 24.6420 87.8760)
   violations 1
   FAIL shapes of the changed nets closer to a clock net than the clock rule's spacing: 1

The check judges the rule's spacing alone. The cut layers have no rule
spacing, and the tapered pieces and the clock nets without a rule are held to
the LEF by sign-off. The sign-off command was not run.

Not checked
-----------

- Timing into and out of the SRAMs, power and IR drop rest on the macro's
  typical-only view and are estimates.
- The rectification tries only forms of one spare gate and an inverter; a
  change that needs more is stopped, not mapped.
- Sign-off's routing check holds nets with a non-default rule to the LEF's
  spacing. The rule's spacing to the changed nets is judged only by the
  project's own check (section Clock spacing of the changed nets).
- No scan patterns were generated, for 1.1 or 1.2.

SRAM output hold under a faster macro
=====================================

The SRAM macro has a typical-only timing view, and the constraints take its
early clock-to-output 10% below that view. We timed the signed-off layout
(commit becae3c, run signoff-2) again with the early derate on the macro at
20% and 30%, to see how much hold the macro outputs keep if the real macro
turns out faster than its view. Every figure here rests on the typical-only
view and is an estimate.

Each case is one session at one corner and in one mode, on the final database
with the extracted SPEF of the hand-off views (``make sram-hold``, run
sram-hold-1, on the working tree of commit a66f0f4). The final database has
been written again since the SIGNOFF PASS run, and its DEF is byte for byte
the one that run read. The derate is set on the
macro's library cell after the constraints are read. Each session reads the
clock-to-output arc on the worst hold path out of every one of the 13 macros,
with and without the derate, and stops when an arc does not scale. At 20% the
worst path reads:

.. code-block:: text

   clock_to_output_ps     218.000 typical, 174.400 derated by 20%, on all 13 macros
     2.216  146.546 ^ u_lane_gen[1].u_lane.u_sram.u_macro/clk (fakeram_256x64)
   174.400  320.946 v u_lane_gen[1].u_lane.u_sram.u_macro/rd_out[46] (fakeram_256x64)
     0.188  321.134 v u_lane_gen[1].u_lane.read_bytes[20]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
     0.931  321.202 ^ u_lane_gen[1].u_lane.read_bytes[20]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
            -9.458   slack (VIOLATED)

Results
-------

The macro outputs reach 767 endpoints: the ``read_bytes`` and
``read_packets`` registers of every lane and the 13 ``use_sram`` registers.
Hold is in ps. The shift mode gave exactly the same figures as the
functional mode on every row.

.. list-table::
   :header-rows: 1

   * - Early derate on the macro
     - Corner
     - SRAM outputs, worst (func / shift)
     - SRAM outputs failing (func / shift)
     - Whole design, worst
     - Whole design, failing
   * - 10% (sign-off)
     - FF
     - +84.2 / +84.2
     - 0 / 0
     - +4.3
     - 0
   * - 20%
     - FF
     - +62.4 / +62.4
     - 0 / 0
     - +4.3
     - 0
   * - 30%
     - FF
     - +40.6 / +40.6
     - 0 / 0
     - +4.3
     - 0
   * - 10% (sign-off)
     - SS
     - +12.3 / +12.3
     - 0 / 0
     - +12.3
     - 0
   * - 20%
     - SS
     - -9.5 / -9.5
     - 412 / 412
     - -9.5
     - 412
   * - 30%
     - SS
     - -31.3 / -31.3
     - 754 / 754
     - -31.3
     - 754

The SS corner binds. The read registers sit behind the read clock gate and
are clocked about 175 ps after their macro at SS, against about 100 ps at FF,
while the macro's clock-to-output is the same at every corner. Each further
10% of derate (21.8 ps) therefore comes straight off the 12.3 ps that SS has
left. At 20% the failing endpoints lie in lanes 0, 1, 3, 4, 5, 8, 9 and 11.
No other endpoint binds: at SS the design's worst hold is always on a macro
output, and at FF the design's worst stays at +4.3 ps on other endpoints.

Note that a slow-corner view of a real macro would most likely show a longer
clock-to-output than the typical view, which adds hold at SS. The SS rows
stand for a macro whose delay at SS is no longer than its typical view, as
the present view assumes. FF, where a faster macro is more likely, keeps
+40.6 ps even at 30%.

Reserve
-------

The flow repairs hold in the clock tree, routing and ECO stages with one
margin for every endpoint (``hold_margin``, 5 ps). The repair command takes
no margin per group of endpoints. To cover the macro outputs with that global
margin, it would have to grow by the derate's extra delay, to about 27 ps for
20% and 49 ps for 30% with the 5 ps kept for wire drift. The 12 ps of the
hold margin trial already cost 13.2 ps of setup, so a margin of 27 ps or more
was not tried.

A derate set only for the repair moves only the paths out of the macros, and
so works as a margin for that group. We ran the flow's own hold repair (5 ps
margin) once per case in a session on the final database at SS, with the
fill removed and the macro derate at 20% and at 30%. Nothing was saved. The
new cells were neither legalized nor routed, and their nets were not
extracted, so their wire is left out of the figures below.

.. list-table::
   :header-rows: 1

   * - Figure
     - 20%
     - 30%
   * - Endpoints below the 5 ps margin
     - 554
     - 754
   * - Delay needed per endpoint, most
     - 14.5 ps
     - 36.3 ps
   * - Delay cells added
     - 559 HB1xp67
     - 773 (45 HB1xp67, 610 HB2xp67, 118 HB3xp67)
   * - Cell area added
     - 32.6 um2 (1.5%)
     - 57.4 um2 (2.6%)
   * - SRAM output hold at SS after the repair
     - +5.2 ps
     - +5.9 ps
   * - Least SS setup slack of the repaired endpoints, less the delay needed
     - +722.1 ps
     - +700.3 ps

The repaired endpoints had at least 718 ps of setup at SS before the repair.
The worst setup path out of a macro has +637.6 ps at SS and the worst into a
macro +289.4 ps, so the delay cells cost no setup on the paths that set the
sign-off figure of +27.6 ps. The worst setup slack at SS in the session was
the same before and after the repair.

The change that this suggests, left for a decision, is a repair derate for
the macro in the flow configuration (0.80 for 20%), set on the macro's library
cell before each hold repair in the clock tree, routing and ECO stages and put
back from the constraints after it. The ECO stage would then look for hold
misses under the same derate. The sign-off constraints keep their 10%.

Not run
-------

- No layout was built with the repair derate. The cell counts come from the
  repair session above, at SS only, and that session's script is not part of
  the repository.
- The sign-off command was not run on any case, and the TT corner was not
  timed.
- This study reads +12.3 ps of hold at SS where the SIGNOFF PASS run reports
  +13.1 ps on the same endpoint. Its sessions also read +17.3 ps of setup at SS on
  ``over_bytes`` of lane 0 (from the AXI limit registers), below the sign-off
  figure of +27.6 ps on ``result_bytes[28]`` of lane 11, which they read at
  +27.6 ps. Neither difference was traced.
- ``make sram-hold-case`` adds a derate of 1.0 on one macro instance to the
  functional constraints. The session stopped, as it should, with "the 20%
  early derate does not reach the clock-to-output arc of
  u_lane_gen[0].u_lane.u_sram.u_macro (218.000 ps against 218.000 ps)".

Release 1.3: the low-power layout at 0.909 ns
=============================================

Release 1.3 is release 1.2's function with every SRAM clocked only in the
cycles that read or write it, laid out anew at 0.909 ns on release 1.0's
outline, pins, macro placement rules and supply grid. Its sources are the
1.0 RTL with the 1.1 and 1.2 patches and ``eco/1.3-rtl.patch``, which puts the
kit's clock gate into ``hhd_sram``. The layout runs below were made in the
project's build at commits 72f6142 to ff8b256 (the flow of the delivered run
is that of ff8b256), each on 8 threads. Power figures are from the sign-off
command's power check, on the final netlist with extracted parasitics at TT,
and rest on the macro's typical-only view, so they are estimates.

Baseline: release 1.2
---------------------

Release 1.2's final layout (DEF 8e39aca9...) was measured with sign-off's
power check at saturation over the window of release 1.3's saturated
configuration (``signoff/hhd_1_2_saturated.toml``, run base-1.2-sat), at the
port's rate over the port-rate window (``signoff/hhd_1_2_rate298.toml``, run
base-1.2-port) and at the port's rate with a counter read always waiting
(``signoff/hhd_1_2_poll.toml``, run poll-1.2, ``make metal-poll-power``).

.. list-table::
   :header-rows: 1

   * - Release 1.2 (mW)
     - Total
     - Macros
     - Clock tree
     - Registers
     - Gates
   * - Saturation, ``test=workload``, 2 to 22 us
     - 46.92
     - 40.42
     - 1.98
     - 3.07
     - 1.45
   * - Port's rate, ``+test=rate298``, 20 to 100 us
     - 44.84
     - 40.49
     - 1.59
     - 1.91
     - 0.85
   * - Port's rate with a read always waiting, 20 to 100 us
     - 44.72
     - 40.52
     - 1.68
     - 1.86
     - 0.66

Leakage (1.70 mW) is inside these parts. At the port's rate the macros draw
90% of the block, 3.11 mW each, the same as at saturation, because the
macro's view charges 1.345 pJ on both edges of its clock whether ``ce_in``
is high or not.

First layout (run lp-1)
-----------------------

Synthesis gave 12,500 cells, 13 more clock gates than release 1.2. The
placement stage left -9.8 ps of setup at SS on ideal clocks (1.1% of the
period) before the tree, and its trial global route 2 tracks of overflow on 2
gcell edges. Its report gives the tightest area at (52.4, 80.9) um at 120%
of what detailed routing can fill, with 2.4% of the die above 100%, against
(60.4, 84.4) um and 2.1% for the grade. The stage wrote no congestion map
file, so the report's figures were read instead, with the final layout's
picture.

The first run took the patched sources through the flow with the grade's
settings, with the tree stage hanging each gate's clock pin on its column
branch and the spare flops on the nearest leaf after the tree. The tree stage
put five delay stages ahead of the register tree for a least lead of 54.0 ps
at FF. Routing and the ECO stage left +10.7 ps of setup and +10.0 ps of hold
in the router's timer, and sign-off's timing checks (``--only
slack,electrical,clocks``) passed at +20.0 ps at SS and +7.3 ps at FF.

Its power at the port's rate came from a configuration that named the run
by its plusargs (the locked configuration can't run, see below): 27.18 mW,
of which the 13 macros drew 22.97 mW (1.76 mW each, 1.63 mW of it on the
clock pin). The instance report split the rest as 1.81 mW of registers,
1.01 mW of clock buffers, 0.27 mW of the 88 clock gates and 1.12 mW of other
gates.

The tree's skew was 23.1 ps with the spares on leaves and 23.0 ps in the
trial without spares (run lp-trial-1), against 26.3 and 9.9 ps in the grade.
The grade's spare flops had stood alone on buffers of their own in its tree
(for example ``clkbuf_4_5__f_clk`` to ``clkbuf_leaf_57_clk`` to one spare
flop in the middle of column 0), one stage shorter than the registers around
them. In release 1.3 they no longer change the skew, and the rest is the tree
builder's own on this placement: the 111 ungated registers hang on leaves
below leaves that drive clock gates and arrive about 10 ps before the gated
registers.

Tree without timing (run lp-2, delivered)
-----------------------------------------

Tree stages run alone on lp-1's placement, one setting at a time, read the
following after the stage's repair:

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Skew (ps)
     - Setup at SS (ps)
   * - Timed tree, spares as sinks
     - 24.5
     - +3.6
   * - Timed tree, spares on register leaves
     - 23.1
     - +0.4
   * - Balanced tree, spares as sinks
     - 22.7
     - +1.1
   * - Balanced tree, spares on register leaves
     - 23.3
     - +27.1

In the timed trees the worst path was an AXI limit register into a lane's
``over_bytes`` compare, with its capture clock early. The tree builder picks
its skew on purpose before the stage hangs the SRAMs on the root buffer and
adds the delay stages, so it aims at a timing picture that the stage then
changes. Run lp-2 takes the balanced tree (``CTS_BALANCED``) with the spares
on register leaves (``SPARE_FLOPS_ON_LEAVES``), and only the leaves that
drive registers alone are taken, because a spare flop on a leaf that drives
clock gates arrives a stage early.

.. code-block:: text

   [INFO CTS-0901]  Latency 213.2 - 236.5 ps, skew 23.3 ps, largest slew at a register 38.7 ps, wire 6808 um
   15 spare flops hung on the nearest leaf of their clock
   register tree delayed by 4 buffers, least SRAM lead 48.4 ps at FF, 75.9 ps at SS

The routing stage's global route ended with 1 track of overflow on 1 gcell
edge, and detailed routing left no violation. Routing read +2.3 ps of setup
and +2.8 ps of hold, and the ECO stage changed
224 cells and routed 459 nets again, to +14.8 ps and +10.1 ps. The final DEF
is 1332054d...dfb0, with 14,576 cells and macros and 11,392 um2 of cell and
macro area (54.9% utilization). The trial without spares (run lp-trial-2)
routed at +15.3 ps, and its ECO stage changed 270 cells to +17.4 and +10.0 ps.

Sign-off of lp-2 (run lp-full-1)
--------------------------------

``signoff run signoff/hhd_1_3.toml`` on lp-2 passed every check but
``record``, which had no row yet: 29 passed, with the release-only faults not
run.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   figures: ... power_mw=47.004 period_ns=0.909 setup_slack_ns=0.025574 hold_slack_ns=0.008954

Setup is +25.6 ps at SS and hold +9.0 ps at FF, against +26.7 and +4.0 ps
for release 1.2. The worst setup path is the limit compare of lane 0, from
an AXI limit register, and the worst hold paths are within the register file
and the threshold unit:

.. code-block:: text

   timing/func/SS/setup.rpt
   Startpoint: u_axi.u_limit_gen[0].byte_limit[3]$_SDFFE_PP1P_ (clocked by axi_clk)
   Endpoint: u_lane_gen[0].u_lane.over_bytes$_DFF_P_ (clocked by clk)
                             -0.0470    1.1671   inter-clock uncertainty
                             -0.0174    1.1497   library setup time
                                       -1.1242   data arrival time
                                        0.0256   slack (MET)

   timing/func/FF/hold.rpt
   Startpoint: u_threshold.verdict_data[12]$_DFF_P_
   Endpoint: u_threshold.source5[26]$_DFF_P_
                                        0.2050   data required time
                                       -0.2141   data arrival time
                                        0.0090   slack (MET)

The same +9.0 ps stands from ``u_axi.held_high[7]`` to
``u_axi.u_limit_gen[4].packet_limit[10]`` on ``axi_clk``, and in shift mode. Static IR drop at saturation is 1.551% on VDD (10.9 mV, at
lane 0's ``read_packets[0]``) and 1.525% on VSS (10.7 mV), with each SRAM at
3.10 to 3.12 mW, above the specification's 3 mW.

The 13 gate enables keep +254.8 to +361.2 ps of setup at SS in the same
timing. The worst runs from ``u_hash.lane_valid`` through the lane's OR of
``op_valid`` and ``valid_write`` to lane 12's gate. The gate's clock pin is
reached at 112.0 ps after the edge through the root buffer and the column
buffer, the launching register at 343.6 ps, so the enable has 587 ps from
its clock pin and uses 332.5 ps. Its hold at FF is +212.5 ps.

Power report
------------

.. list-table::
   :header-rows: 1

   * - mW
     - Release 1.2
     - Release 1.3
     - Change
   * - Saturation, total (macros, clock tree, registers, gates)
     - 46.92 (40.42, 1.98, 3.07, 1.45)
     - 47.00 (40.42, 2.01, 3.06, 1.51)
     - +0.08
   * - Port's rate, total
     - 44.84 (40.49, 1.59, 1.91, 0.85)
     - 27.18 (22.97, 1.52, 1.82, 0.88)
     - -17.66
   * - Port's rate with a read always waiting, total
     - 44.72 (40.52, 1.68, 1.86, 0.66)
     - 31.42 (27.34, 1.64, 1.77, 0.68)
     - -13.30
   * - Static IR drop at saturation, VDD / VSS
     - 1.55% / 1.42%
     - 1.551% / 1.525%
     -

Release 1.2's IR drop is its sign-off figure (run record-12), release 1.3's
run lp-full-1. Release 1.3's port-rate figure was first measured by run
rate298-1, the stand-in configuration of section The port-rate configuration
(goal ``power_mw`` 27.179 mW at most 30), and is signed off by the port-rate
configuration itself (runs port-record-2 and release-9), and its figure
with a read waiting is from run poll-1.3 (``make low-power-poll-power``), all
on the final DEF 1332054d....

Where the saving comes from, by the reports:

- The macro clock gates: 17.52 mW at the port's rate (40.49 to 22.97 mW)
  and 13.18 mW with a read waiting (40.52 to 27.34 mW). At saturation the
  macros draw the same 40.42 mW as in release 1.2, because nearly every
  cycle reads or writes every lane there.
- The gates themselves and the macros' own buffers cost little: the clock
  tree part falls by 0.07 mW at the port's rate and by 0.04 mW with a read
  waiting, and rises by 0.03 mW at saturation.
- Registers and other gates move by less than 0.1 mW in every workload,
  within the difference between two placements.

With a read always waiting the block draws 31.42 mW, 1.4 mW above the goal
that the port's traffic alone is held to. The 13.30 mW saved against release
1.2 is smaller than at the port's rate without reads, because every read slot
reads and writes back in all 13 lanes. The release does not restrict a read
slot to the addressed lane's macro, so the figure stands as measured.

Logic held in empty slots
~~~~~~~~~~~~~~~~~~~~~~~~~

The port-rate instance report (``power/instances.tsv`` of the lp-1 run) and
its activity were read for registers that take new values in empty slots.
Every lane register stage is already clocked through a gate enabled by its
stage's valid, so those registers are clocked in 27.4% of the cycles, which
is the share of slots that carry a packet, a read or a sweep. The registers
clocked in empty slots are few and cheap:

.. list-table::
   :header-rows: 1

   * - Registers
     - Flops
     - Clocked in
     - Power (uW)
   * - ``u_ingress.op_*`` (issue slot)
     - 66
     - every second cycle
     - 66
   * - ``u_axi.r_data``, ``u_axi.held_high``
     - 60
     - every AXI cycle
     - 42
   * - ``u_epoch.timer``
     - 32
     - every cycle (the epoch count)
     - 47
   * - ``u_sweeper.sweep_index``
     - 8
     - every cycle, working in empty slots
     - 11

Holding all of the first two groups would save at most about 0.1 mW, 0.4% of
the port-rate figure, and the other two do their work in those slots, so no
logic change was made. The SRAM address, data and enable pins do not toggle
in empty slots, because their sources are the gated lane registers and the
gated hash register.

The port-rate configuration
---------------------------

``signoff/hhd_1_3_port.toml`` includes the port-rate limits. As first given,
their power check could not run on release 1.3:

.. code-block:: text

   error run: power.workload is plusargs, or one of the bench's runs: test=workload, test=collide,seed=1,
     test=epoch, test=poll, test=rates, test=registers, test=resets, ...
   error run: power.macro_mw: fakeram_256x64 must be a macro of the layout, with a power above zero

Both refusals came from the limits, not from the sign-off command. The
locked workload ``test=rate298`` named a run of release 1.0's bench list.
Release 1.2's list, which release 1.3 keeps, runs rate298 only as the first
part of ``test=rates``, and the check takes plusargs or a run of the list.
The locked ``macro_mw`` of 0 was meant to add nothing to the macro's own
power, but the check takes a ``macro_mw`` only above zero, as its message
says. The pending list's power row gave a reason that began with 'tool:'
(the check stops on the locked value), which was not true: the command did
what it states, and the limits asked for what it does not take.

Until the limits were corrected, the power check, the IR check that runs at
its figure and the goal ``power_mw`` stood on the pending list, and a stand-in
configuration (``signoff/hhd_1_3_rate298.toml``) judged the same final files
with ``+test=rate298`` by its plusargs over the same 20 to 100 us, the
macro's own power with nothing added, and the goal of 30 mW. Its run
rate298-1 passed every check but ``record`` (before its row existed), with
``power_mw`` 27.179 mW, and it passed whole in every later record and release
run up to release-8. Runs port-retry-1 and mw0-retry-1 tried both refusals
again with sign-off 1.6d and met them as before:

.. code-block:: text

   ERROR power        0 of 1 items passed, 200 s
           error run: power.macro_mw: fakeram_256x64 must be a macro of the layout, with a power above zero

The corrected limits give the run by its plusargs (``workload =
"+test=rate298"``), keep the window of 20 to 100 us and the goal
``power_mw`` at most 30.0, and leave ``macro_mw`` out, so that the SRAMs draw
their own view's power with nothing added. Nothing else in them changed, and
their power section and goal are now those of the stand-in. The three
pending rows were taken off, and the stand-in and its make target were
retired, since the port-rate configuration now judges the same run, window
and goal. The measurement configurations of the power report (release 1.2's
``_saturated``, ``_poll`` and ``_rate298``, release 1.3's ``_poll``) stay.

Run port-record-1 (``signoff run signoff/hhd_1_3_port.toml -j 8 --record``
on the delivered layout) had read the pending list before its three rows
were taken off. Its power check passed, and its IR check then failed on the
stale row (``nothing fails under the pending row hhd_1_3_port:ir: remove the
row``), so it was stopped. Run port-record-2 ran the same command with the
rows gone, on the delivered layout (DEF 1332054d..., GDS bd923206...), in
17 min:

.. code-block:: text

   PASS  power        4 of 4 items passed, 491 s
   PASS  ir           2 of 2 items passed, 743 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS hhd_1_3_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its ``power_mw`` is 27.179 mW against 30, the stand-in's figure to the last
digit, and it wrote the configuration's 18 rows to ``runs/signoff.csv``, of
which only ``power_mw`` is new. The stand-in's rows were taken out of the
file with the stand-in. Release 1.3 is signed off at the port's rate by this
configuration; the IR drop that it also passes is at the port-rate power
and is never quoted (the saturated configuration's is).

RTL equivalence and macro clocks
--------------------------------

``make low-power-rtl-equiv`` proves release 1.3's RTL against release 1.2's
with registers paired by name. As written, the only points that differ are
the 13 macro clock pins (``u_lane_gen[N].u_lane.u_sram.u_macro.clk``), and
the only registers without a partner are the 13 new gates (3,235 registers
against 3,248). With each macro clock pin taken back to ``clk`` the two are
equal register by register. The pins differ only by the gate: with ``ce_in``
low a macro does nothing, and a macro's output is taken only in the cycle
after a read, whose edge the gate passes. The check's case, a copy whose lane
4 SRAM never writes, fails at that macro's ``we_in``.

The macro clock count run (``make low-power-macro-clocks`` and
``-netlist``) gave 88,050 edges for 88,050 accesses at every macro on the
RTL, the placed netlist and the final netlist, and its case with lane 4's
gate held open fails for lane 4 alone (132,728 edges for 88,050 accesses).

Since every slot accesses every lane, the count can't tell one lane's enable
from another's. ``make low-power-gate-enables`` therefore traces the wiring
in the same netlist (``scripts/gate_enables.py``): from each macro's clock
pin back through buffers to a clock gate that drives no other macro, and from
the gate's ENA and the macro's ``ce_in`` back through buffers to their
driver, which must be the same cell; the gate's SE must come from the
``scan_en`` port. All 13 macros pass on the placed and the final netlist
(run gate-enables-1). Its case (``make low-power-gate-enables-case``,
``tests/cases/sram_gate_swapped.tcl``) swaps the enables of the gates of
lanes 4 and 5 and fails for those two macros alone. The gate then opens in
exactly the cycles in which ``ce_in`` is high, and ``ce_in`` is proved equal
to release 1.2's by the RTL equivalence above; the final netlist is compared
with the RTL by sign-off's ``rtl`` and ``equiv`` checks.

Margins and RC correlation
--------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst loss, lp-2 / lp-trial-2 (ps)
     - Margin (ps)
   * - Placement
     - 279.1 / 309.0
     - 360
   * - Clock tree
     - 104.1 / 105.9
     - 125
   * - Routing, on the ECO stage's database
     - 9.3 / 9.8
     - 15

The trial's worst placement loss is the enable of lane 8's SRAM gate, which
placement times on ideal clocks. With the grade's margins (335, 95 and
15 ps) the tree stage would have failed on one endpoint of lp-2 and two of
the trial (``u_axi.response_word``). The RC table reads 1.53% at worst and
0.44% on average over the 500 worst setup paths of lp-2's ECO database, and
its case with the M3 resistance in ohms fails.

SRAM output hold (run sram-hold-3)
----------------------------------

``make low-power-sram-hold`` on lp-2, both modes, macro clock-to-output
derated below its view:

.. list-table::
   :header-rows: 1

   * - Corner
     - 10%
     - 20%
     - 30%
   * - FF
     - +79.6
     - +57.8
     - +36.0
   * - SS
     - +13.7
     - -8.1 (482 endpoints)
     - -29.9 (754 endpoints)

Hold at SS on the macro outputs fails at about 16% below the typical
clock-to-output, as for release 1.0, against about 18% for the grade.

Release runs (record-14, release-7)
-----------------------------------

Run record-14 took a clean checkout of commit 7b762cf beside the lock and
ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``. It rebuilt every
release from synthesis with the final DEF digests of record (1.0 c2e90451...,
1.1 b81da225..., 1.2 8e39aca9..., grade 44741b58...) and release 1.3 with
lp-2's (DEF 1332054d...dfb0, GDS bd923206...), with the views, the flow
results and the trial layouts. It was stopped during release 1.0's sign-off,
to leave time for the release run, and the three new configurations were
recorded on that build by ``signoff run CONFIG -j 4 --record``:

.. code-block:: text

   SIGNOFF PASS hhd_1_3: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF OPEN hhd_1_3_port (not signed off): 25 passed; open: power, ir, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hhd_1_3_rate298: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The rows of releases 1.0 to 2.0 in ``runs/signoff.csv`` stay those of run
record-13, whose layouts the checkout rebuilt byte for byte. Commit 0e9640e
holds the new rows.

Run release-7 took a clean checkout of commit 0e9640e beside the lock and
runs ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``. It ran for about 3 hours, with DRC draws and CI sharing the machine. Every
release was rebuilt with its final DEF digest, release 1.3's GDS was
bd923206... again, and every check of the project's own passed with its
planted fault caught (the margin, macro clock and RTL equivalence cases
among them):

.. code-block:: text

   SIGNOFF PASS hhd: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS hhd_1_1: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS hhd_1_2: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS hhd_400g: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS hhd_1_3: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF FAIL hhd_1_3_port (not signed off): 26 passed; failed: power, ir, goals; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hhd_1_3_rate298: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The port-rate configuration fails under the release bars on exactly the
three items of its pending list, and passes the other 26.

The test command (``.ci/run``) in a fresh clone of commit 0e9640e with an
empty HOME passed 35 steps with 0 failed, in 22 min 3 s while the release run
and DRC draws shared the machine (run ci-20).

Record and release runs to the end (record-15, release-8)
---------------------------------------------------------

Run record-15 took a clean checkout of commit 651a2d7 beside the lock, with
an empty build folder, and ran ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` to its end in 3 h 9 min. It rebuilt every layout
with the same final DEF digests (1.0 c2e90451..., 1.1 b81da225..., 1.2
8e39aca9..., grade 44741b58..., 1.3 1332054d... with GDS bd923206...), every
check of the project's own passed with its planted fault caught, and every
configuration renewed its rows of ``runs/signoff.csv`` with the same values,
so the file came out unchanged:

.. code-block:: text

   SIGNOFF PASS hhd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS hhd_1_1: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS hhd_1_2: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS hhd_400g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS hhd_1_3: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF OPEN hhd_1_3_port (not signed off): 25 passed; open: power, ir, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hhd_1_3_rate298: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Run release-8 took a clean checkout of commit 4079b0f, which adds the gate
trace and its case to release 1.3's own checks, and ran ``make signoff
THREADS=8 SIGNOFF_FLAGS=--release`` on the build folder of release-7 at the
same time as record-15 (2 h 49 min). Every layout input was unchanged since
release-7, so no layout stage ran again and every final DEF kept its
digest. The verdicts are release-7's, and every own check passed with its
fault caught, the gate trace (``GATE ENABLES PASS: 13 macros``) and its case
(``GATE ENABLES FAIL: 2 problems``, lanes 4 and 5) among them. The make
command ends with an error, because the port-rate configuration fails.

The test command (``.ci/run``) in a fresh clone of commit b6b10ff with an
empty HOME passed 37 steps with 0 failed, the gate trace and its case among
them, in 20 min 14 s with nothing else running (run ci-22).

Release run with the corrected port-rate limits (release-9)
-----------------------------------------------------------

Run release-9 took a clean checkout of commit c04a7b7 (the corrected
port-rate limits, the stand-in retired, the short README) beside the lock,
with an empty build folder, and ran ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` to its end in 2 h 57 min, with nothing else
running. Make exited 0. Every layout was rebuilt from synthesis with the same
final digests:

.. code-block:: text

   release 1.0   DEF c2e90451fc3c7289...  GDS 4ce01e833234bb10...
   release 1.1   DEF b81da2250e8d4d7e...  GDS aa56f7ece233b3d4...
   release 1.2   DEF 8e39aca9f26f1c5a...  GDS 1bee21a7dedb0afd...
   grade (2.0)   DEF 44741b5895944174...  GDS 2c77bd29dadbe70c...
   release 1.3   DEF 1332054d58bbcee5...  GDS bd9232060046b939...

Every check of the project's own passed with its planted fault caught (the
make log has no ``FAILED`` line), the gate trace (``GATE ENABLES PASS: 13
macros``) and its case (``GATE ENABLES FAIL: 2 problems``) among them. The
verdicts:

.. code-block:: text

   SIGNOFF PASS hhd: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS hhd_1_1: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS hhd_1_2: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS hhd_400g: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS hhd_1_3: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS hhd_1_3_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.3 is signed off at saturation and at the port's rate, and all six
configurations give SIGNOFF PASS under the release bars, with the record
check passing against ``runs/signoff.csv`` as recorded by run port-record-2.

DRC windows (run drc13)
-----------------------

Each sign-off run judges 47 of the die's 234 windows. The grade's 40 seeds
would need 38 draws to reach 233 windows on this die, and one draw takes
about 30 core-minutes. After the first nine of them in the grade's order, the
seeds were taken in the order that adds the most windows first. That order
came from surveys of the grade's 40 seeds and of seeds 7 to 120, which
stopped each draw once
it had written its clips (``--only drc --seed N``, about 2 minutes on one
core) and counted them with ``scripts/drc_windows.py``. The surveys judged
nothing. Release 1.3's GDS (bd923206..., the same in the project's build and
in the clean checkouts) was then drawn with seeds 1, 2, 3, 4, 5, 6, 9, 22,
25, 28, 32, 38, 43, 46, 52, 54, 55, 57, 62, 64, 70, 85, 103, 108, 114, 121,
129 and 133, each ``signoff run signoff/hhd_1_3.toml --only drc --seed N``
on 3 cores, beside the default draw of run lp-full-1. That gave 218 windows.

The remaining seeds of the surveys covered all of the last 16 windows but
the north-west corner (0, 17), which none of 94 surveyed seeds from 2 to 161
drew. Further surveys from seed 162 on found it at seed 172. Seeds 66, 153,
161, 118, 172, 128, 29, 30, 31, 72, 74, 75 and 83 were then drawn the same
way, on the same GDS (each report names its digest). All 42 draws passed
with 0 violations, and 17,360 to 21,973 markers in the stock classes. The
windows of their clips (``scripts/drc_windows.py``, in the order drawn):

.. code-block:: text

   build/signoff/lp2-full: 47 clips, 47 windows, 47 new, union 47
   build/signoff/drc13-seed1: 47 clips, 47 windows, 23 new, union 70
      ...
   build/signoff/drc13-seed133: 47 clips, 47 windows, 2 new, union 218
   build/signoff/drc13-seed66: 47 clips, 47 windows, 2 new, union 220
   build/signoff/drc13-seed153: 47 clips, 47 windows, 2 new, union 222
   build/signoff/drc13-seed161: 47 clips, 47 windows, 2 new, union 224
   build/signoff/drc13-seed118: 47 clips, 47 windows, 1 new, union 225
   build/signoff/drc13-seed172: 47 clips, 47 windows, 2 new, union 227
   build/signoff/drc13-seed128: 47 clips, 47 windows, 1 new, union 228
   build/signoff/drc13-seed29: 47 clips, 47 windows, 0 new, union 228
   build/signoff/drc13-seed30: 47 clips, 47 windows, 1 new, union 229
   build/signoff/drc13-seed31: 47 clips, 47 windows, 1 new, union 230
   build/signoff/drc13-seed72: 47 clips, 47 windows, 1 new, union 231
   build/signoff/drc13-seed74: 47 clips, 47 windows, 1 new, union 232
   build/signoff/drc13-seed75: 47 clips, 47 windows, 1 new, union 233
   build/signoff/drc13-seed83: 47 clips, 47 windows, 1 new, union 234
   union 234 of 234 windows

Every window of release 1.3 is judged clean by at least one draw. Seed 29
added nothing, because seed 172 had drawn its window (12, 11) first.

Not checked
-----------

- No forced slot, epoch change during a CONTROL clear, reset in mid-traffic or
  shift mode is in the macro clock count run, and it has no delays, so a
  glitch from a late enable would not show there; the enables are timed at
  the gates by sign-off's timing check. The run alone would pass a gate
  wired to another lane's enable, which the gate trace catches.
- Read slots still read and write back in all 13 lanes.
- Power and IR rest on the macro's typical-only view.
- The ``clk`` skew of 23.3 ps is the tree builder's own on this placement.
  The spare flops no longer raise it (24.8 ps without them), but it is not
  back at the grade trial's 9.9 ps; nothing here lowers it further.
- Scan is checked in shift mode only, no test patterns were generated, and
  the spread of the H3 hashes is not measured.
- The counting model of the macro clock count run (``tests/counting_fakeram.sv``)
  repeats the read and write lines of the project's SRAM model instead of
  taking them from it, so a change to one is not carried to the other.

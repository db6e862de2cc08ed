Oboe-HHD verification
=====================

The block is verified at its ports against the Oboe-HHD interface note, at
release 1.1, which adds the ``CONTROL`` register and its clear pass. The
testbench ``hhd_tb`` and its reference model were written from that note
alone, by an author other than the RTL's, and check every verdict, every
counter read and every AXI response cycle by cycle. The sign-off command runs
the same bench on the RTL, on the synthesized and final netlists, for
coverage and against mutants.

Release 1.1 is made as a functional ECO, so ``tb/`` and ``rtl/`` keep release
1.0's bench and RTL, which ``signoff/hhd.toml`` judges. The 1.1 bench and model
are ``eco/1.1-bench.patch``, and the 1.1 RTL ``eco/1.1-rtl.patch``. ``make
eco-source`` applies both to a copy under ``build/hhd-1.1/src``, which
``signoff/hhd_1_1.toml`` judges. The runs and checks below are those of the
1.1 bench, which keeps every check of the 1.0 runs.

Release 1.2 is a metal-only ECO, and its bench and model changes are
``eco/1.2-bench.patch``, with the RTL in ``eco/1.2-rtl.patch``. ``make
metal-source`` applies the 1.1 patches and then the 1.2 patches to a copy
under ``build/hhd-1.2/src``, which ``signoff/hhd_1_2.toml`` judges. The 1.1
copy takes the 1.1 patches alone. The 1.2 bench keeps every run and check of
the 1.1 bench and adds the checks in section Release 1.2.

The 400G grade is release 1.2's function at a faster clock. The 1.2 bench
judges it unchanged, and a run of the project's own checks it at a 400GbE
port's rate (section 400G grade).

Reference model
---------------

``tb/hhd_model.sv`` holds every counter word of every lane, the epoch timer
and tag, the sweep and clear passes, the run count and forced slots, the
counter read handshake with the held half, the register file and the verdict
rule. It takes the H3 matrices from the generated package, which is part of
the specification. Where the interface note leaves a window open (the cycle in
which a new epoch length takes effect, the slot in which a waiting counter
read is served), the model keeps each state that the note allows and drops
those that the ports contradict.

A ``CONTROL`` request is taken in the core cycle that begins at the edge of
its write handshake. From the next cycle on, the model runs the 256 clear
slots from index 0 with ``desc_ready`` low, ends an unfinished sweep pass,
holds the timer at 0 and keeps the tag. A counter read that is due when the
pass starts, or taken during it, must be answered SLVERR with 0, and a high
half read answered from the second ``axi_clk`` edge after the handshake on
finds nothing held. A low read taken at the edge at which the pass ends may
be refused or served. A later one must be served from a slot that ran for it.
A ``STATUS`` read must show the core after an edge in the 16 cycles up to its
handshake, and shows bit 3 from the response of a request until the pass
ends.

Every OKAY write response is timed from its write handshake, with no
tolerance:

.. list-table::
   :header-rows: 1

   * - Write
     - ``s_axi_bvalid`` first high
   * - RW register
     - First ``axi_clk`` edge after the handshake
   * - ``CONTROL`` with byte 0 strobed and bit 0 set
     - Second ``axi_clk`` edge after the handshake, also during a core reset
       or a clear pass
   * - ``CONTROL`` that requests no clear
     - First ``axi_clk`` edge after the handshake

The bench drives inputs and samples outputs at the falling edge of ``clk``, so
that the result does not depend on the simulator's ordering at the rising
edge. Every run has a watchdog, fails on X at any checked output once the
synchronized reset has acted, checks the latency of every verdict (exactly 8
cycles) and prints ``FIGURE latency_cycles``.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``workload``
     - 24,000 saturated cycles with no pass due and limits that flag some
       levels; one descriptor every two cycles (``FIGURE mpps``) and the
       activity for power
   * - ``collide``
     - Back-to-back packets to one word and adjacent-slot collisions through
       hash aliasing, with exact counts read back; the row minimum of a level
   * - ``epoch``
     - Operations in flight across epoch changes; an epoch-length write
       shorter than the timer; an AXI reset with the timer past the reset
       length
   * - ``poll``
     - Saturated input and continuous counter polling over five floor-length
       epochs, every count against the model, and the read wait bound
   * - ``rates``
     - 298 Mpps across epoch changes with no slot lost, then saturated input
       across floor-length epochs against 550 x (1 - 512/E)
   * - ``registers``
     - ID (version 2), STATUS, reset values, strobes, clamps, SLVERR cases,
       misaligned addresses, ``CONTROL`` writes that request no pass; a byte
       count saturated with limits at reset and no flag; a packet count taken
       past 2^18
   * - ``resets``
     - Core reset alone in traffic with a counter read waiting: SLVERR, the
       512-cycle clear pass, zero read-back, the first descriptor in the first
       possible cycle. AXI reset alone in traffic with a read waiting: reset
       values, counting goes on, the first access in the first cycle after the
       reset. The held high half across a core reset, an AXI reset and failed
       reads
   * - ``random`` (two seeds)
     - Random traffic, register writes, counter reads, ``CONTROL`` writes and
       both resets mixed
   * - ``clear_traffic``
     - Clear passes at saturated input and at 298 Mpps, with every word of
       every lane read back as zero; ``STATUS`` read at the write handshake
       and at the response; a second command during the pass; a counter read
       waiting behind a sweep pass when the command comes, retried through the
       pass and in the first cycle after it; a descriptor and a read in the
       first cycle after the pass; ``CONTROL`` reads
   * - ``clear_sweep``
     - A clear during an unfinished sweep pass, with every word read back;
       epoch changes due in the cycle that takes the request and in the first
       cycle of the pass, with the tag and the length of the next epoch
   * - ``clear_reset``
     - A core reset during a commanded pass; commands during the reset's own
       pass; commands taken at the first ``axi_clk`` edge after ``rst_n``
       falls, in the middle of the reset and in the first cycle after the
       synchronized reset ends, with a write that requests no clear between
       them; an AXI reset during a pass and between the handshake of a
       command and its response; passes of 513 cycles

Every run that has a commanded pass checks that ``desc_ready`` is low for 512
or 513 cycles from the cycle after the one that takes the request, and that it
is high in the first issue cycle after the pass.

In run bench-11-2 the bench check took 26.1 s under the sign-off command
with 4 cores: 2.3 s to translate the bench, 15.6 s to compile it and 4.6 s
for the twelve runs side by side. The runs took 14.4 s of processor time
together. The longest is ``epoch`` (4.6 s), most of it the 1,048,576 cycles
that the timer needs to pass the reset length of the epoch.

The check had taken 32 to 38 s, with up to 24 s of compiling, while the parts
of ``rates`` and ``resets`` could also be run from a second place in the run
selection. The simulator copies a task into every place that calls it, so
each part is now called from one place only. This took about 30,000 lines out
of the generated code. No run and no check was shortened. The four-state
simulator's own target is in the tool notes, and it was not run on this
version of the bench.

Results
-------

Release 1.0 is the SIGNOFF PASS run (signoff-2, commit becae3c). Release 1.1
is run bench-11-2, which is ``signoff run`` with ``--only design,bench``, then
``--only coverage`` and then ``--only mutants``, each with 4 cores, on the 1.1
RTL and bench on top of commit 59d7bff, before they were committed. The three
checks took 26.1 s, 29.4 s and 76.0 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Workload rate
     - 550.06 Mpps
     - 550.06 Mpps
   * - Rate across floor-length epochs
     - 545.76 Mpps (bound 545.70)
     - 545.76 Mpps
   * - Rate at 298 Mpps offered
     - 298.02 Mpps, no slot lost
     - 298.02 Mpps, no slot lost
   * - Longest counter read wait
     - 32,882 cycles (bound 33,000)
     - 32,882 cycles
   * - Latency
     - 8 cycles on every packet of every run
     - Same
   * - Runs passed
     - 12 of 12
     - 12 of 12
   * - Line and branch coverage
     - 100%, 99.0%
     - 100% (296 of 296), 98.2% (108 of 110)
   * - Mutants caught
     - 30 of 30 over all modules, 20 of 20 in control logic
     - 30 of 30, 20 of 20
   * - Gate-level runs
     - all 12 runs on the synthesized and final netlists, from three random
       starts and from all ones
     - not run

The interface note was corrected at commit 59d7bff. Its Resets table had
given a ``CONTROL`` write during a core reset its response one ``axi_clk``
cycle after the handshake, where the register text gives one cycle later than
an RW register's write. The bench now holds every OKAY write response to the
exact edge in the table under Reference model, in and out of a core reset,
and the 1.1 RTL meets it in every run. Coverage and mutants were measured on
this bench as it stands.

Two branches are not covered. One is the packet-count saturation of a lane,
which needs 67 million packets to one word. The other is the register side
holding a ``CONTROL`` request for a second ``axi_clk`` cycle before it
answers. The interface note fixes the response time of every ``CONTROL``
write, so we do not expect a sequence at the ports to reach it.

We planted four faults of the clear pass in copies of the RTL, and the
``clear_*`` runs caught each of them:

- The core keeps a counter read due through a commanded pass. The read taken
  in the first cycle after the pass is answered with an old word and no slot
  runs for it.
- The shared slot index does not restart at 0 on a command.
- The clear does not end an unfinished sweep pass.
- The epoch may change in the first cycle of the pass.

For the response times we planted three faults in copies of the AXI register
file, and each failed these runs:

.. list-table::
   :header-rows: 1

   * - Fault
     - Runs that fail
   * - A ``CONTROL`` write that requests no clear is answered one
       ``axi_clk`` cycle late
     - ``registers``, ``clear_traffic``, ``clear_reset``, both ``random``
   * - A ``CONTROL`` write that requests a clear is answered at an RW
       register's time while the core is in reset or in a clear pass
     - ``clear_traffic``, ``clear_reset``, both ``random``
   * - An ``EPOCH_LENGTH`` write is answered one ``axi_clk`` cycle late
     - Nine of the twelve, all but ``workload``, ``collide`` and
       ``clear_reset``

With the response check as it was before the correction, which took either
response time for a write that requests no clear, the first fault passed
``registers``, ``clear_traffic`` and both ``random`` runs.

Release 1.2
-----------

In release 1.2 the level field reads 7 when no level is flagged, and ``ID``
reads version 3. The model gives both. The bench checks them as follows:

- Every verdict is compared whole against the model, as before, so the level
  field is compared on every verdict of every run.
- On every verdict the bench also checks the level field against the flag
  vector, without the model. The flag vector must be a run of ones from bit
  35, and the level field must name its last bit, or read 7 when bit 35 is 0.
- ``collide`` starts with a directed case right after the clear pass. The
  byte limit of level 0 is 5,000 and every other limit is at reset. A source
  sends 24 packets of 1,000 bytes, and a partner in another /8 sends 24
  packets of 64 bytes, in alternating slots. The run must see exactly 19
  verdicts with level 0 flagged and 29 with no level flagged, so verdicts
  with level 0 and with level 7 leave back to back.
- The ``ID`` read at power-up and the ``registers`` run expect version 3.

The first sign-off run of the 1.2 bench, in the same folder as the run
below, caught 29 of 30 mutants. The survivor was bit 16 of level 2's byte
limit stuck at 0 in the byte compare of lane 4. In the row minimum part of
``collide`` the packet limits were still at 60 and below, so the packet
compare raised every level and hid the byte compare. That part now sets the
packet limits to all ones and restores them after it. The mutant is caught by
``collide`` in the run below.

Each new check was seen to fail on a bad input, in copies of the 1.2 sources:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - The 1.1 bench on the 1.2 RTL
     - All 12 runs fail at the first ``ID`` read
   * - The level field at 0 with no level flagged (the 1.1 rule), ``ID`` at
       version 3
     - All 12 runs fail
   * - The level field at 7 with level 0 as the tightest flagged level
     - All 12 runs fail
   * - The level field at 0 with no level flagged, in the RTL and in the model
     - All 12 runs fail on the bench's own level check
   * - The byte compare at greater-or-equal, in the RTL and in the model
     - ``collide`` fails on the directed case with 20 and 28 verdicts
   * - Bit 16 of level 2's byte limit stuck at 0 in lane 4 only
     - ``collide`` fails

The figures below are from run bench-1.2 (``build/signoff/bench-1.2``),
which is ``signoff run signoff/hhd_1_2.toml --only
lock,design,bench,coverage,mutants`` with 4 cores, on the sources that
landed in commit 63ab267. It took 2 min 3 s, with the checks side by side.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
   * - Runs passed
     - 12 of 12
   * - Workload rate, rate across floor-length epochs, rate at 298 Mpps
     - 550.06, 545.76 and 298.02 Mpps
   * - Longest counter read wait
     - 32,882 cycles
   * - Latency
     - 8 cycles on every packet of every run
   * - Line and branch coverage
     - 100% (296 of 296), 98.2% (108 of 110)
   * - Mutants caught
     - 30 of 30 over all modules (one more proved equivalent, one set
       aside), 20 of 20 in control logic
   * - Gate-level runs
     - 24 of 24 on the 1.2 netlists, in run hhd_1_2-1 (the whole sign-off
       of the 1.2 layout at commit 9b0b63a)

The two branches not covered are the two of release 1.1 above. Run
bench-1.1-check (``signoff run signoff/hhd_1_1.toml --only design,bench``)
passed all 12 runs of the 1.1 bench with the 1.2 patches in place, and the
four-state reset check of the 1.2 RTL (``make metal-reset-xcheck``) passed.

The bench runs at the default ``LEVELS`` of 7 only, because it may not
override a parameter. The model also expects 7 at the first ``ID`` read. We
ran the 12 runs once on copies whose RTL default was 5 and 6, with the model
started at that level count, and all passed. These runs are not part of
sign-off or CI.

400G grade
----------

The 400G grade has release 1.2's function with ``clk`` at 0.826 ns and
``axi_clk`` at 1.652 ns, so the locked 1.2 testbench and model judge it as
they stand. ``signoff/hhd_400g.toml`` reads the grade's ``design.json``,
which differs from release 1.2's only in its two clock periods, and the
sign-off command runs every bench run with ``+period_ns=0.826`` from it. The
grade's sources carry no RTL change of their own: no ``eco/2.0-*.patch`` was
needed, and the RTL and bench files of ``build/hhd-400g/src`` equal those of
``build/hhd-1.2/src`` byte for byte (``diff -r``). No equivalence run between
the two RTLs was therefore made, since every register maps by name and text.
Sign-off's ``equiv`` and ``rtl`` checks prove the grade's netlist against that
RTL.

The bench's rate runs scale with the period. The workload and floor-length
epoch bounds are 550 and 545.7 Mpps times 0.909 ns over the period, and the
298 Mpps run offers 298 of every 550 issue slots, which is 327.97 Mpps at
0.826 ns. None of them offers a 400GbE port's rate, which is the job of the
line-rate run below.

The figures below are from run grade-full1, the whole sign-off of the
grade's delivered layout (run grade-3) without the release bars.

.. list-table::
   :header-rows: 1

   * - Figure
     - 400G grade
   * - Runs passed
     - 12 of 12 at 0.826 and 1.652 ns
   * - Workload rate
     - 605.33 Mpps
   * - Rate across floor-length epochs
     - 600.6 Mpps
   * - Rate with 298 of 550 issue slots offered
     - 327.97 Mpps
   * - Longest counter read wait
     - 32,882 cycles
   * - Latency
     - 8 cycles on every packet of every run
   * - Line and branch coverage
     - 100% (296 of 296), 98.2% (108 of 110)
   * - Mutants caught
     - 30 of 30 over all modules (one more proved equivalent, one set
       aside), 20 of 20 in control logic
   * - Gate-level runs
     - all 12 runs on the grade's synthesized and final netlists, from
       three random starts and from all ones
   * - Final netlist against the RTL
     - every output, clock, reset and macro input proved, and 3,175 of 3,176
       register next states. One compare point (``u_hash.lane_index[86]``)
       rests on 64 random runs of 20,000 cycles

The two branches not covered are the two of release 1.1.

Line-rate run
~~~~~~~~~~~~~

``tests/line_rate_tb.sv`` is a testbench of the project's own, outside the
locked bench. It plays the parser of a 400GbE port at minimum frame size.
Descriptor i arrives at i x 1000 / 595.24 ns, and the head of the queue is on
``desc_valid`` from the first rising edge of ``clk`` at or after its arrival
until it is accepted. Every source falls on one word of lane 0, and an AXI
master keeps a low-half read of that word always waiting. The run goes on
through five floor-length epochs, which the reads see as a falling packet
count. The bench holds the wait of every descriptor, from its arrival to the
edge that accepts it, to the bound of 5 cycles in the Oboe-HHD interface
note, section 400G grade.

``make grade-line-rate`` runs it in the simulator at the period of the
grade's ``design.json`` and passes on ``LINE RATE PASS``. ``make
grade-line-rate-case`` runs it at 0.833 ns, the period first planned for the
grade, and must see it fail on the wait bound. Both run in CI and in ``make
signoff``.

.. list-table::
   :header-rows: 1

   * - Figure
     - 0.826 ns
     - 0.833 ns (case)
   * - Descriptors offered at 595.24 Mpps
     - 176,228
     - 178,758
   * - Counter reads
     - 1,707
     - 1,537
   * - Rate accepted while offered
     - 595.24 Mpps
     - 590.86 Mpps
   * - Forced slots
     - 0
     - 2,816
   * - Deepest queue
     - 1
     - 1,316
   * - Largest wait
     - 3.0 cycles (2.478 ns)
     - 2,654.5 cycles
   * - Descriptors over 5 cycles
     - 0
     - 178,525
   * - Result
     - ``LINE RATE PASS``
     - ``LINE RATE FAIL``

Note that no slot was forced at 0.826 ns. The parser's input leaves an idle
slot before the run count reaches 63, so the part of the bound that covers a
forced slot is exercised only by the failing run at 0.833 ns.

Views against sign-off
~~~~~~~~~~~~~~~~~~~~~~

``make grade-view-signoff`` compares the grade's SS views with sign-off's
timing of its final netlist on the same SPEF, as for release 1.2 (section
Checks of the project's own). All 932 port arcs in functional mode and 940
in shift mode are within 1.0 ps, the worst being +0.77 ps on the setup of
``s_axi_wdata[29]``.

Checks and faults
~~~~~~~~~~~~~~~~~

The project's own checks of release 1.0 run on the grade's folder, with the
grade's databases taken as they stand, and the line-rate run joins them. Every bad input below was seen to make its check
fail in that folder. Each check also stands as a fault in
``signoff/hhd_400g.toml``.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input it fails on
     - Fault
   * - ``make grade-check-floorplan``, ``make grade-check-final``
     - ``tests/cases/floorplan_bad.def`` (``make
       grade-check-floorplan-case``), and a spare flop taken off its chain
       with a spare gate's input left open (``make grade-spare-case``)
     - ``pin_off_west_edge``, ``die_not_frozen``, ``slvt_over_cap``,
       ``spare_flop_off_chain``
   * - ``make grade-scan-shift``
     - The final netlist with chain 3 cut (``make grade-scan-shift-case``)
     - ``scan_chain_cut``
   * - ``make grade-reset-xcheck``
     - None besides the fault
     - ``verdict_valid_no_reset``
   * - ``make grade-line-rate``
     - The clock at 0.833 ns (``make grade-line-rate-case``)
     - ``core_clock_0833``
   * - ``make grade-rc-correlation``
     - A table with M3 resistance in ohms (``make
       grade-rc-correlation-case``)
     - ``rc_table_m3_ohms``
   * - ``make grade-margins``
     - Margins tighter than the losses measured (``make
       grade-margins-case``)
     - ``signoff_slack_lost``

``verdict_valid_no_reset`` is planted at every sign-off and failed the reset
check in run grade-full1. The other eight are planted at a release only, and
grade-full1 ran without the release bars, so they have not yet been seen to
fail under the sign-off command.

CI runs the grade's source copy, the bench with coverage and mutants, the
reset check, the line-rate run and its case, the flow through placement,
equivalence, early sign-off and the floorplan check.

Release 1.3
-----------

Release 1.3 has release 1.2's function, cycle for cycle, with every SRAM
macro clocked through a clock gate in ``hhd_sram``. The gate is opened by the
net that drives the macro's ``ce_in``, and by ``scan_en``.

Macro clock run
~~~~~~~~~~~~~~~

The run checks that every macro gets a clock edge in exactly the cycles that
read or write it. ``tests/counting_fakeram.sv`` is the SRAM model with
counters added. For each macro it counts the rising edges at the clock pin
and the cycles with ``ce_in`` high at a rising edge of ``clk``, and pairs
them cycle by cycle. It samples ``ce_in`` at the falling edge of ``clk``,
because in a zero-delay run ``ce_in`` changes in the same time step as the
rising edge. The model takes ``clk`` from the testbench's instance ``dut``,
which has that name in the RTL and in a flat netlist, so the same model
serves both.

The traffic is the line-rate testbench with ``+slots=298 +epoch_changes=2``.
It offers a descriptor in 298 of every 550 issue cycles (298.03 Mpps at
0.909 ns), as the locked bench's ``rate298`` run does, and each must be
taken in its own issue cycle. A low-half counter read is always waiting, and
the run ends after two epoch changes with their sweeps. A macro fails when
its edges and accesses differ in number, or when any cycle has an edge and
no access, an access and no edge, or more than one edge.

.. list-table::
   :header-rows: 1

   * - Target
     - Design
   * - ``make low-power-macro-clocks``
     - The 1.3 RTL
   * - ``make low-power-macro-clocks-netlist``
     - The final netlist, or the one that ``LOW_POWER_MACRO_CLOCKS_NETLIST``
       names, from X with the kit's cell models and no specify blocks
   * - ``make low-power-macro-clocks-case``
     - The same netlist with the enable of lane 4's gate tied high, which
       must fail for lane 4 alone

Each run takes about 10 s. Every one of the 13 macros gave the same counts,
because every slot operation reads and writes all lanes at one index:

.. list-table::
   :header-rows: 1

   * - Design
     - Clock edges
     - Accesses
     - Edge and no access
     - Access and no edge
   * - RTL
     - 88,050
     - 88,050
     - 0
     - 0
   * - Placed and final netlists
     - 88,050
     - 88,050
     - 0
     - 0
   * - Case, lane 4
     - 132,728
     - 88,050
     - 44,678
     - 0

The case gives ``MACRO CLOCKS FAIL u_lane_gen[4].u_lane.u_sram.u_macro:
132728 clock edges for 88050 accesses``, and the other 12 macros pass. The
run on the final netlist and the case are in the release's list of own
checks, and the fault ``sram_gate_held_open`` of ``signoff/hhd_1_3.toml``
ties the same gate open in sign-off's copy of the final netlist. CI runs the
RTL, the placed netlist and the case on it.

The runs have no delays, so a late enable that would clip a clock pulse is
left to the clock-gating checks of timing sign-off. A gate wired to another
lane's enable would also pass, since all lanes access the macros in the
same cycles; the gate trace below catches that. The run does not cover a
``CONTROL`` clear, a reset in mid-traffic or shift mode, in which
``scan_en`` opens every gate.

Gate trace
~~~~~~~~~~

``scripts/gate_enables.py`` reads a netlist of the layout and, for each
SRAM macro, follows the clock pin back through buffers (and pairs of
inverters) to a clock gate, which must clock no other macro. It then follows
the gate's ENA and the macro's ``ce_in`` back through buffers to the cell or
port that drives them, which must be the same, and the gate's SE to the
``scan_en`` port. From that driver it follows the logic cone back to the
registers that feed it: the lane registers among them (named
``u_lane_gen[N]``) must all be the macro's own lane's, and there must be at
least one, so a gate and ``ce_in`` wired together to another lane's enable
fail as well. A netlist line that it can't parse, a macro count other than
13, a clock from anything but a gate, or a cone of more than 2,000 cells
fails it.

.. list-table::
   :header-rows: 1

   * - Target
     - Design
   * - ``make low-power-gate-enables``
     - The final netlist, or the one that ``LOW_POWER_MACRO_CLOCKS_NETLIST``
       names
   * - ``make low-power-gate-enables-case``
     - The same netlist with the enables of the gates of lanes 4 and 5
       swapped (``tests/cases/sram_gate_swapped.tcl``), which must fail for
       those two macros alone
   * - ``make low-power-gate-enables-lane-case``
     - The same netlist with lane 4's gate ENA and macro ``ce_in`` both moved
       to lane 5's enable (``tests/cases/sram_gate_other_lane.tcl``), which
       must fail for lane 4 alone, on the lane of the cone

All 13 macros pass on the placed and the final netlist of release 1.3, each
gate enabled by the cell that drives its macro's ``ce_in``, and the case
fails for lanes 4 and 5 and no other. On the placed netlist (the test
command) and the final one (run release-13) each enable's cone holds 3 to 5
cells and two registers, the lane's ``valid_write`` and
``u_hash.lane_valid``, and the lane case fails for lane 4 alone with "the
enable's cone reads registers of lanes 5, not of lane 4 alone". With the RTL
equivalence below, which
proves ``ce_in`` equal to release 1.2's, this ties the gate to the cycles
that access its own macro in every mode of operation; the run above shows
it for one traffic pattern in simulation. The three targets are in the
release's list of own checks for ``make signoff`` and in CI on the placed
netlist.

RTL against release 1.2
~~~~~~~~~~~~~~~~~~~~~~~

``make low-power-rtl-equiv`` proves release 1.3's RTL against release 1.2's
with the equivalence checker, registers paired by name and ``scan_en`` held
low. As written, the 13 macro clock pins are the only points that differ and
the 13 SRAM clock gates the only registers without a partner (3,235 against
3,248). Each pin differs only by its gate: a macro does nothing in a cycle
with ``ce_in`` low, and its output is taken only in the cycle after a read,
whose edge the gate passes. With every macro clock pin taken back to ``clk``
the two RTLs are proved equal, register by register. ``make
low-power-rtl-equiv-case`` makes a copy whose lane 4 SRAM never writes, which
must fail at that macro's ``we_in``. Both run in CI and in ``make signoff``.

Power with a counter read waiting
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The locked bench has no run at the port's rate with a counter read waiting,
so the line-rate testbench gives one: ``+slots=298 +until_ns=105000
+bench``. It offers traffic as the macro clock run does and ends at 105 us,
with one epoch change at about 61 us. It takes 1.5 s in Verilator and passes
the sign-off command's design and bench checks. ``scripts/poll_design.py``
writes a copy of a release's ``design.json`` with that run as the only bench
run (``poll/design.json`` in the release folder). ``signoff/hhd_1_2_poll.toml``
and ``signoff/hhd_1_3_poll.toml`` are measurement configurations on the
releases' final files, run with ``--only power`` by ``make metal-poll-power``
and ``make low-power-poll-power``. They are not part of either release's
sign-off. The window is 20,000 to 100,000 ns, and the SRAM power is the
macro's own view (1.345 pJ on every clock edge), with nothing added.

.. list-table::
   :header-rows: 1

   * - Figure (mW)
     - Release 1.2
     - Release 1.3
   * - Total
     - 44.72
     - 31.42
   * - Macros
     - 40.52
     - 27.34
   * - Clock
     - 1.68
     - 1.64
   * - Sequential
     - 1.86
     - 1.77
   * - Combinational
     - 0.66
     - 0.68

Both figures rest on the macro's typical-only view and are estimates. The
1.3 figure was taken on the delivered final layout (final DEF
1332054d...). The macros take 13.2 mW less in release 1.3, because in
this traffic they are clocked in about two cycles of three (88,050 of
132,728 in the macro clock run).

Checks of the project's own
---------------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Check
     - Bad input it fails on
   * - No control output unknown after reset
     - ``make reset-xcheck``: the RTL from an all-X start in the four-state
       simulator, both resets, traffic, each reset alone, zero read-back after
       each clear
     - The kit-style OR-write SRAM model; a response valid without its reset
   * - Scan shift through every chain
     - ``make scan-shift``: a pseudo-random sequence through all 8 chains of
       the final netlist with ``scan_en`` high, lengths and inversion taken
       from the chain report and the netlist
     - A netlist with one chain cut
   * - Floorplan and scan targets
     - ``make check-floorplan``, ``make check-final``: utilization, the die
       and core frozen at RTL freeze, outline ratio, keep-outs, pin side and order, macro orientation, SLVT share, chains
       and their lengths, lockup latches, chain ends, routing and supply
       layers
     - ``tests/cases/floorplan_bad.def``
   * - RC correlation
     - ``make rc-correlation``
     - A table with M3 resistance in ohms
   * - Stage margins
     - ``make margins``
     - Margins tighter than the losses measured

The checks that apply to a layout run on release 1.1's and 1.2's as well
(``make eco-check-final``, ``eco-scan-shift`` and the rest for 1.1, ``make
metal-check-final``, ``metal-scan-shift`` and the rest for 1.2), each with its
bad input. The ECO layouts add a check that the committed frozen settings equal
those that their stage wrote (``make eco-frozen-list``, ``make
metal-frozen-list``), which fails on a list with one entry dropped, and a
floorplan check case with a spare flop taken off its chain.

Release 1.2 adds two checks for its metal-only change:

- ``make metal-clock-spacing`` measures every shape of the 14 changed nets
  against the clock nets that carry the tree's non-default rule, at that
  rule's spacing, which sign-off's routing check does not hold. In run
  clock-spacing-1 the closest was 0.082 um on M6, against the rule's
  0.064 um. Its case moves one changed wire to 0.027 um from a clock wire on
  M3 and must fail (``make metal-clock-spacing-case``). Both are among 1.2's
  checks in ``make signoff``.
- ``make view-signoff`` reads the SS views in OpenSTA at a top level and
  compares every port arc with sign-off's timing of the final netlist on the
  views' SPEF, in both modes. It fails when an arc differs by more than
  1.0 ps or is timed on one side only. In run views-timer-2 every arc of 1.2
  was within 1.0 ps. On the paths of 1.0's views at the router's default
  timing it fails on 28 arcs (run record Liberty views timed as sign-off).

Release 1.3 adds three checks for its clock gates, each with its case
(section Release 1.3): the macro clock run (a gate held open), the gate trace
(two lanes' enables swapped) and the RTL equivalence against release 1.2 (a
lane that never writes). All six are among 1.3's checks in ``make signoff``,
and CI runs them on the RTL and the placed netlist.

Each check also stands as a fault in the sign-off configuration, which the
sign-off command plants in a copy of the project and shows the check failing
on. The faults are a register without its reset (for the reset check), a cut
scan chain, a pin moved off the west edge, a die wider than the frozen
outline, an SLVT share above the cap, the RC table with M3 resistance in
ohms and a sign-off endpoint slower than the stage margins allow. All but the
first need a layout and are planted at a release only.

Release 1.4
-----------

Release 1.4 runs a counter read slot in the addressed lane alone, and every
other lane takes it as an idle slot. No port may see the change, so the
locked bench judges 1.4 unchanged, and the 1.4 bench patch adds only the run
``+test=rate298_reads`` outside the list of twelve. All twelve listed runs
pass on the 1.4 sources in the simulator (run bench-1.4).

``+test=rate298_reads`` is release 1.0's ``rate298`` traffic, with the same
rate, order and seed, and a low-half counter read always waiting from the end
of the clear pass. Each read's address is offered as soon as the previous
response is taken, stepping through every lane and then every index, and the
bench's monitor checks every answer against the model. The run fails unless
every lane and index was read and the 20 to 100 us window holds exactly one
epoch change with its finished sweep. On the 1.4 RTL it made 8,210 reads at
298.02 Mpps, with the epoch change at 60.1 us. A copy in which lane 5 skips
its own read slots fails on the first read of lane 5. The held read-back
select is not caught by this run, because at the port's rate a packet passes
through every lane between two reads and clears the select.

Lockstep run
~~~~~~~~~~~~

``tests/lockstep_tb.sv`` instantiates release 1.3 (a copy of its RTL with
every module renamed by ``scripts/rename_modules.py``) and release 1.4 side
by side, drives both from one stimulus and compares every output port at
every falling edge of ``clk`` and again before every rising edge. The
stimulus is random descriptor traffic in changing modes, back-to-back counter
reads to every lane and index with register traffic on the write channel,
epoch changes at the floor length with their sweeps, two commanded clears
(one inside a sweep pass), a core reset and then an AXI reset in mid-traffic,
and 16 directed pairs each of counter reads to two lanes with no slot between
them and with packets between them. The run fails if a port differs, or if
any lane or index, directed case or stimulus kind did not occur.

.. list-table::
   :header-rows: 1

   * - Target
     - Result (runs lockstep-1.4 and release-13)
   * - ``make addressed-lockstep``
     - 476,118 ``clk`` cycles compared on 12 ports, 0 mismatches; 1,331 to
       1,388 reads a lane and all 3,328 words read; 6 epoch changes, 2
       clears, both resets; 4,972 read pairs with no slot between and 11,074
       with packets between
   * - ``make addressed-lockstep-case``, a skipped lane that still forwards
       (``valid_read`` from ``op_valid``)
     - Fails, first mismatch at cycle 895 on ``s_axi_rdata``
   * - ``make addressed-lockstep-case``, the held read-back select of 1.3
     - Fails, first mismatch at cycle 909 on ``s_axi_rdata``

A third fault, where only the forwarding check takes its valid from
``op_valid``, passes the run. It cannot be seen at the ports: the stale result
that it forwards has always been written to the SRAM already, so the
forwarded and the read word are equal.

Macro clocks, gate trace and equivalence
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``MACRO_CLOCKS_ADDRESSED=1`` the macro clock run also checks that in a
counter read slot only the addressed lane's macro gets an edge. The bench
knows each read's lane from the addresses that it issues, so the same check
runs on the flat netlist. On the 1.4 RTL and the 1.4 final netlist every
lane was clocked alone for its own reads (7,450 reads, 1,146 to 1,148 cycles
a lane) and in no cycle of a read to another lane. The 1.3 RTL fails the
check in all 13 lanes, and a copy of the 1.4 RTL that leaves lane 5 as in
1.3 fails for lane 5 alone (``make addressed-macro-clocks-case``, 13,754
cycles of reads to other lanes).

The gate trace of release 1.3 passes on the 1.4 final netlist: each macro's
gate enable and ``ce_in`` come from one driver, and the only lane register in
that driver's cone is the lane's own ``valid_write`` (7 registers and 8 to 11
cells a cone; the others are the hash stage's valid, read flag and lane
select). Both of its cases fail on the 1.4 final netlist as on 1.3's
(``make addressed-gate-enables``, ``-case``, ``-lane-case``; run
release-13).

The equivalence checker proves the 1.4 final netlist equal to the 1.4 RTL with
``scan_en`` held at 0, asking that each power-up of the netlist act as one
of the RTL (``make addressed-equiv``). Its case swaps the gate enables of
lanes 4 and 5 in a copy of the netlist; the checker refuses that proof with
an inconclusive verdict, not with a trace: with no reset named it finds no
relation between the registers of the two designs and no port difference.
``make addressed-equiv-reset`` runs the same proof from a reset of both
domains, which also passes on the final netlist (run release-13). ``make
addressed-equiv-reset-case`` runs it on three copies, each of which the
checker disproves with the waves of a difference (``difference.vcd``) at
the point named:

.. list-table::
   :header-rows: 1

   * - Copy of the 1.4 final netlist
     - Made by
     - Difference found at
   * - Gate enables of lanes 4 and 5 swapped
     - ``tests/cases/sram_gate_swapped.tcl``
     - ``u_lane_gen[4].u_lane.u_sram.u_macro.clk``
   * - Lane 5's SRAM enable cell given its 1.3 inputs (the lane's macro
       enabled in every read slot)
     - ``tests/cases/lane_as_1_3.py ... enable 5``
     - ``u_lane_gen[5].u_lane.u_sram.u_macro.ce_in``
   * - Lane 5's read-back select loads put back on the select register (71
       pins on 60 cells), as in 1.3
     - ``tests/cases/lane_as_1_3.py ... select 5``
     - ``s_axi_rdata[0]``

The second copy differs from the RTL only at the macro pins: the lockstep run
shows that no port sees it. The third is finding 30's fault, which the
lockstep run's directed pairs also catch.

Not covered
-----------

- Capture mode of the scan chains and any pattern generation. Scan is checked
  in shift only.
- The equivalence run of CI holds ``scan_en`` at 0 and does not look for
  glitches on clocks and resets. Shift mode is checked by simulation only.
- The spread of the H3 hashes is not measured.
- A ``CONTROL`` request that meets an epoch change held back by an unfinished
  sweep pass. The interface note states that this cannot arise at the ports,
  because a sweep pass ends within 32,768 cycles and an epoch lasts at least
  65,536.
- The bench at ``LEVELS`` of 5 and 6 in sign-off.
- A forced slot in the line-rate run at the 400G grade's own period.

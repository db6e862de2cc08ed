Oboe-HHD design review
======================

The plan was reviewed before design work against the requirements alone, and
a second set of cases was raised against the plan later. Each row gives the
failing case, its severity, the fix, and the bench run (``+test=NAME``) or
layout check that covers it. Run names in the first two tables are those of
the release 1.0 bench. The 1.1 bench keeps every check of those runs, with
``core_reset``, ``axi_reset`` and ``held_half`` inside ``resets``, and
``rate298`` and ``floor_rate`` inside ``rates``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The kit's SRAM model ORs a write into the old word: a word at 64 bytes
       and 1 packet takes a 100-byte packet and stores 228 bytes and 3
       packets, and the clear leaves X in every word
     - Serious
     - Own model of ``fakeram_256x64`` that replaces the word, shows the old
       word during a write and gives X after a cycle without ``ce_in``; used by
       every simulation and named as the macro's model in the sign-off
       configuration
     - ``collide`` (back-to-back packets to one word with exact counts); the
       four-state reset run with a read-back of zero after the clear
   * - The register file's clock gate shuts out its own synchronous reset, so
       a limit of 1,000 survives an AXI reset
     - Serious
     - The synchronized reset is in the gate enable of every gated register
       that has a reset value
     - ``axi_reset`` (program, reset the AXI domain alone in traffic, read
       back every reset value, nothing flagged)
   * - Only one side of the counter read handshake is reset, so the first
       read after an AXI reset returns an old word with OKAY, and a core reset
       leaves the AXI side waiting
     - Serious
     - The request carries a tag that the response echoes; the core side is
       cleared by the AXI reset too; the AXI side answers a waiting read with
       SLVERR once the core reports reset or clear
     - ``core_reset`` and ``axi_reset`` (each reset alone while a read waits,
       then a read of another word in the first cycle after the reset)
   * - Counter reads shared the sweeper's forced slot, so a pass could overrun
       its epoch and a word alias after four epochs
     - Serious
     - The sweeper has priority while a pass is unfinished, and the tag never
       advances while a pass is unfinished; the read wait bound is stated
     - ``poll`` (saturated input and continuous polling over five
       floor-length epochs, every count checked)
   * - One descriptor every two cycles was claimed at any epoch length, but a
       saturated 100,000-cycle run crossing an epoch change reads 547.2 Mpps
     - Serious
     - The specification states the rate, 550 x (1 - 512/E) Mpps under
       saturation across epoch changes; ``FIGURE mpps`` comes from a window
       with no pass due
     - ``workload``, ``floor_rate`` and ``rate298``
   * - With "reaches the limit", no reset value can flag nothing
     - Minor
     - Flag when the minimum exceeds the limit; limits reset to all ones
     - ``registers`` (a count saturated with limits at reset, no flag)
   * - A packet limit written above 26 bits wraps to a small value
     - Minor
     - A write above the count's range stores all ones
     - ``registers``
   * - Below seven levels some verdict bits are constant
     - Minor
     - The interface note lists them for each ``LEVELS``
     - Structure check of the sign-off command at the chosen ``LEVELS`` (7,
       where no verdict bit is constant)
   * - A port could accept in the cycle in which its synchronous reset acts
     - Minor
     - Every ready and valid output is ANDed with its domain's synchronized
       reset; both clocks run during reset
     - ``core_reset`` and ``axi_reset`` (each reset asserted with the other
       side offering a transfer in every cycle)
   * - The clear pass was given as 256 and as 512 cycles
     - Minor
     - Slot operations, 512 cycles
     - ``core_reset`` (times ``desc_ready`` after each core reset)
   * - The SRAM clock lead was an SS figure, but hold binds at FF
     - Minor
     - The lead is set at FF, built by script on the register tree and
       charged to the SRAM input budgets; delay cells are the fallback
     - Hold at FF on every SRAM pin in the first routed run
   * - Setting 3 mW of extra macro power would count the SRAMs twice
     - Minor
     - The IR run carries at least 3 mW per SRAM, adding only the shortfall to
       the Liberty figure
     - Power and IR run of the first full sign-off

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - No skew allowance between ``clk`` and ``axi_clk``: ``axi_clk``
       arriving 25 ps early fails hold by 17 ps on a path repaired to zero
       slack, and a counter read returns the wrong word with OKAY
     - Serious
     - 20 ps of skew between the clock ports is added to the setup and hold
       uncertainty of every path between the two clocks; the integration
       notes make it a chip-level check
     - The sign-off command's slack check in mode ``func`` at every corner
   * - Shortening the epoch length in mid-epoch has no defined outcome; an
       equality compare lets the timer run to its wrap
     - Serious
     - The epoch ends as soon as the timer is at or above the current length
       and no pass is unfinished
     - ``epoch`` (a shortening write, and an AXI reset, with the timer
       already past the new length)
   * - The held high half of a counter read can return another counter's
       data, or data from before a reset
     - Serious
     - The held half carries its lane, index and a valid bit, cleared by
       either reset and by a failed low read; a high-half read that does not
       match is answered SLVERR
     - ``held_half``
   * - Counting latency to the verdict register gives 7, but the policer
       captures one edge later, so both spare wire stages would break the
       bound
     - Minor
     - Latency is counted to the edge at which the policer captures the
       verdict: 8 cycles, one spare stage
     - Every run checks every verdict at 8 cycles and prints ``FIGURE
       latency_cycles``

Release 1.1 change
------------------

The section of the plan on the software-started clear, made as a functional
ECO, was reviewed against the requirements and the released design's
specification before its RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A low counter read waits behind a sweep when ``CONTROL`` is written.
       The register side answers SLVERR, but only a reset drops the core's
       copy, so the read retried right after the pass turns the request tag
       back to the served value and is answered OKAY with the previous
       read's word, while no slot runs for it
     - Serious
     - The core side drops a waiting read whenever a clear pass starts, as
       in either reset
     - ``clear_traffic`` (a read waiting behind a sweep at saturated input,
       ``CONTROL`` written, retries through the pass and in the first cycle
       after it, every OKAY word checked against the model)
   * - Spare scan flops with tied inputs are on no chain: the floorplan
       check fails on scan flops outside the chains, the scan shift check
       counts more flops than the chains hold, and an unclocked flop breaks
       full scan in 8 chains
     - Serious
     - Spare flops are clocked from the nearest leaf of their domain's tree
       and stitched into a chain of that domain with D tied low. Spare gates
       have their inputs tied
     - Floorplan check and scan shift on the 1.1 final layout with the
       spares counted (``make eco-check-final``, ``make eco-scan-shift``);
       ``make eco-spare-case`` fails the floorplan check with a spare flop
       taken off its chain
   * - The function checks of sign-off read ``design.json``, not the
       resynthesized netlist. With the 1.0 RTL kept there, ``rtl`` fails on
       the ID and the ``CONTROL`` decode, and gate simulation runs the 1.0
       bench, which expects SLVERR at 0x000C, so no 1.1 behaviour is
       simulated
     - Minor
     - The 1.1 configuration reads the ``design.json`` of the patched copy of
       the sources, so RTL, design.json and bench describe 1.1. The 1.0
       start is rebuilt from committed files and held to release 1.0's final
       DEF digest before the patch
     - ``make signoff`` of release 1.1 from a clean checkout, with every
       function check on the 1.1 RTL; ``make eco-start`` and its planted
       fault ``start_not_release_1_0``

Release 1.2 change
------------------

The section of the plan on the level code for no flag, made as a metal-only
ECO on the spares of release 1.1, was reviewed against the requirements, the
released design's specification and the 1.1 build before the change was
made. The level rule itself held in every case worked: level 7 at every
``LEVELS`` setting from 5 to 7, no level flagged taken from flag bit 35
alone, the masked prefix and flag vector unchanged, and the verdict's latency,
order and held value.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The build applied every patch in ``eco/``, in name order, to the one
       1.1 copy of the sources. With the 1.2 patches committed, the "1.1"
       sources would read level 7 and version 3, the functional ECO would
       patch those endpoints too, the rebuilt 1.1 final DEF would lose
       release 1.1's digest and the 1.2 start check would stop. The 1.1
       configuration and CI's 1.1 step would judge the 1.2 RTL as 1.1
     - Serious
     - Each release has its own source copy and build folder: 1.1 from the
       1.1 patches alone (``build/hhd-1.1``), 1.2 from the 1.1 patches and
       then the 1.2 patches (``build/hhd-1.2``)
     - ``make signoff`` from a clean checkout: 1.1's final DEF keeps its
       digest and 1.1 signs off on its own RTL; ``make metal-start`` holds the
       1.2 start to that digest, with its planted fault
       ``start_not_release_1_1``
   * - Wiring that the change does not touch was neither held by the flow
       nor judged. The router moved 203 nets that it was not asked to route
       in the 1.1 ECO. With only M8, M9 and V8 frozen and the clock tree
       judged by its cells and sinks, moved clock and signal wires would
       pass, the mask list would take in every routing layer, and no repair
       may recover the slack that they cost
     - Serious
     - Only the changed nets are routed, in a scratch session where every
       other net is special wiring, and their routes are spliced into the
       patched DEF, which must keep every other net as 1.1 has it. The
       configuration freezes every layer that the change does not need, and
       a goal bounds ``nets_rerouted`` by the nets that the stage changed
     - Sign-off of 1.2 with 12 held layers and ``nets_rerouted`` at most
       14 (``make metal-frozen-list`` and its planted fault
       ``frozen_layers_stale``); the GDS layer comparison of 1.1 against 1.2
       (``make metal-masks``)
   * - Spare gates carry ``dont_touch``, so the first disconnect of a spare
       input from its tie net stops, and so does the connect to its new net
     - Minor
     - The stage clears ``dont_touch`` on the spares that it uses and leaves
       it on the rest. DEF carries no ``dont_touch``, so the stage sets it
       again on the final database from its list
     - The metal-only ECO stage from a clean checkout, which stops if an
       unused spare lacks ``dont_touch`` in the 1.2 database
   * - Routing on M1 conflicts with the flow's signal layers. Widening them
       to M1 would change an input of every 1.0 stage and break release
       1.0's final DEF digest
     - Minor
     - The change routes within M2 to M7, set in the 1.2 stage alone, from
       M2 to M3 upwards until the changed nets route clean
     - Release 1.0's digest check in the same clean build; the stage's
       attempt record (M2 to M3 routed clean)
   * - "Nothing else changes" does not hold for test patterns. A 1.1 capture
       pattern with no level flagged expects 0 at ``verdict_data[32]``, and
       a good 1.2 part captures 1 and fails on the tester
     - Minor
     - 1.2 has its own netlist and views, and the integration notes say that
       patterns are generated from the 1.2 netlist
     - Integration notes of 1.2; scan shift on the 1.2 final netlist
       (``make metal-scan-shift`` and its planted fault ``scan_chain_cut``)

Release 2.0, the 400G grade
---------------------------

The section of the plan on the 400G grade, with its draft limits, was
reviewed against the requirements, the released design's specification and
release 1.0's sign-off timing at SS before the grade was laid out. The rate
arithmetic, the port budget sums at 0.826 ns (468, 426 and 770 ps), the SRAM
address budget, power and IR drop with each SRAM near 3.4 mW, hold at FF, the
SLVT share and each limit's clock and mode held on reading.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - At the first planned period of 0.833 ns the block falls behind a
       line-rate 400GbE port. With a counter read always waiting, the forced
       slot after 63 packet slots leaves 600.24 x 63/64 = 590.86 Mpps
       against the port's 595.24 Mpps, so the parser's queue grows without
       bound. The locked testbench's rate runs offer release 1.2's rates and
       would not show it
     - Serious
     - The core clock is 0.826 ns (1,210.7 MHz, from 595.24 x 2 x 64/63 =
       1,209.4 MHz) and the AXI clock 1.652 ns, which give 595.87 Mpps with
       a read always waiting. The specification states the grade's rates
       and a bound on each descriptor's wait from arrival to acceptance
     - The line-rate run of the project's own at 595.24 Mpps with a counter
       read always waiting across floor-length epochs (``make
       grade-line-rate``), in CI and in ``make signoff``, and the same run
       at 0.833 ns, which must fail (``make grade-line-rate-case``)
   * - The budget named the wrong second group and missed the epoch unit. Of
       the 686 endpoints of release 1.0 with less than the 83 ps that the
       grade removes, 36 are in the epoch timer and tag, the sweeper and
       ``u_ingress.ready`` (``timer[0]`` to ``timer[31]`` at +36.6 ps). These
       are seen at the ports cycle for cycle, so a register moved there
       fails the locked testbench
     - Serious
     - The plan lists these paths with their figures. They close by logic
       and threshold voltage, or by a compare precomputed one cycle early
       that also covers a length written in the same cycle, so that every
       port keeps its timing
     - Sign-off timing of the grade at SS with these endpoints reported by
       group (run record Release 2.0); the locked testbench's epoch and
       register runs on the grade's RTL
   * - Stage margins mixed in a layout from the old flow. Release 1.0 timed
       the inputs of a gate that share a net together, and its losses
       (292.0, 86.6 and 10.2 ps) exceed those of the same netlist timed with
       each input alone (265.2, 73.1 and 7.6 ps, run joint-1), so 1.0 would
       set all three margins 35, 15 and 5 ps looser
     - Moderate
     - The grade's margins come from two routed layouts of its own flow at
       0.826 ns, the delivered one and a trial without spare cells
     - ``make grade-margins`` on the delivered layout and the grade's margin
       table in the flow note, section Stage margins, with both runs named

Release 1.3, the low-power layout
---------------------------------

The section of the plan on release 1.3, with its draft limits, was reviewed by
reading against the requirements, release 1.2's RTL, testbench, tree stage and
power figures, and the SRAM macro's view. The gate enabled by the net that
drives ``ce_in`` clocks a macro exactly in the cycles that access it, and
nothing takes a macro's output except in the cycle after a read, so
forwarding, sweeps, read-back, resets of either domain and scan shift keep
release 1.2's behaviour. At saturation each SRAM keeps about 3.08 mW, so the
IR run needs nothing added, and the estimate of about 28 mW at the port's rate
without reads held on reading.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A clock gate at the macro's clock pin fails the clock checks or is
       bypassed by the tree stage. An ICGx1 into the pin's 25 fF gives
       about 220 ps of slew at TT and 357 ps at SS, against 60 ps allowed at
       TT and the macro's 227 ps, and about 180 ps of delay at SS, so the
       macros would lag their lane registers at FF and the 962 macro inputs
       would need about 80 ps of hold delay. The tree stage takes every
       macro clock pin off its net and hangs it on the root buffer's output,
       so a gate in the wrapper would be cut out and every macro clocked in
       every cycle, near 45 mW at the port's rate, which no RTL run sees
     - Serious
     - The gate drives the macro's own clock buffer, and the tree stage
       hangs the gate's clock pin on the column branch. The lead is derived
       again with gate and buffer in place, and the enable is timed at the
       gate's clock pin (about 650 ps at SS)
     - The macro clock count run on the final netlist as well as the RTL,
       seen to fail with a gate held open (``make
       low-power-macro-clocks-netlist``, ``make low-power-macro-clocks-case``);
       the gate trace in the final netlist, each macro on its own gate with
       its own lane's enable, seen to fail with two lanes' enables swapped
       and with one lane's gate and macro on another lane's enable (``make
       low-power-gate-enables``, ``-case``, ``-lane-case``); sign-off's clock
       checks at every corner; hold at the macro pins at FF
   * - Counter reads add macro activity that the port-rate goal does not
       see. A read slot reads and writes back in all 13 lanes. With a
       low-half read always waiting, about one read slot in 17 cycles, the
       macros run about 12% more, about 4.5 mW, which would bring the port's
       figure to about 32 mW against the 30 mW goal that ``test=rate298``
       judges without reads
     - Serious
     - The goal stays on the port's traffic. The release reports the power
       with a read always waiting as well. Clocking only the addressed
       lane's macro in a read slot is allowed once a proof or testbench
       assertion shows that no port sees the skipped write-backs; release
       1.3 does not do it and reports the figure as it stands
     - Sign-off's power check on the final netlist and SPEF with a run of the
       project's own at 298 Mpps with a read always waiting (``make
       low-power-poll-power``), beside the goal's figure in the run record
       and the integration notes
   * - The port-rate configuration judges IR drop below the specification's
       SRAM power, and its power window was open. At ``test=rate298`` each
       SRAM draws about 1.8 mW, so that configuration's IR item passes on a
       basis that the specification does not allow. With only the workload
       fixed, a window over the idle cycles at the end of the run would pass
       the goal
     - Moderate
     - IR drop is signed off by the saturated configuration alone and never
       quoted from the port-rate one. Both limits files fix their window:
       20 to 100 us of ``test=rate298`` and 2 to 22 us of ``test=workload``
     - The sign-off runs of ``signoff/hhd_1_3.toml`` at saturation, with
       the IR drop, and of ``signoff/hhd_1_3_port.toml`` at the port's rate,
       with the 30 mW goal over the fixed window; the README quotes IR from
       ``signoff/hhd_1_3.toml`` alone

The port-rate limits were corrected after the first runs of release 1.3. As
first given, they named the run as ``test=rate298``, a run of release 1.0's
bench list that release 1.2's list, kept by release 1.3, runs only as the
first part of ``test=rates``, and they added a ``macro_mw`` of 0 to each SRAM,
a value that the sign-off command's power check refuses. The power check,
the IR check at its figure and the power goal could therefore not run. The
corrected limits give the run by its plusargs (``+test=rate298``) and leave
``macro_mw`` out, so that the SRAMs draw their own view's power, and keep the
window and the goal above (run record Release 1.3, section The port-rate
configuration).

Release 1.4, counter reads clocking only the addressed lane
-----------------------------------------------------------

The section of the plan on release 1.4, with its draft limits, was reviewed by
reading against the requirements, release 1.3's RTL, bench, ECO stages, spare
cells and sign-off figures. The skip rule at all three loads of ``op_valid``,
forwarding and the SRAM's read after write across a skipped slot, the stale
check, the threshold's sampling, resets of either domain, hold at FF and the
power window held on reading.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The metal-only ECO stage stops at the first endpoint that is not a
       register input. Patched endpoint by endpoint the change would need
       about 52 and-or gates against 1.3's 30, and would drive an SRAM gate's
       enable and its ``ce_in`` from different cells
     - Serious
     - One new net a lane replaces ``op_valid`` ahead of the OR that drives
       both; the comparison patches a changed net with several loads from
       one gate (``scripts/net_patch.py``), else the change is a functional
       ECO
     - The comparison's report (13 lane operation valids, each on the address
       gate's enable and the SRAM gate's OR, and 13 read-back selects), the
       metal-only attempts metal14-0, which missed timing, and metal14-1,
       whose routing did not converge, and the gate trace on the 1.4 final
       netlist (``make addressed-gate-enables`` and its two cases)
   * - The functional ECO stage adds spare cells under names that 1.3's
       placement stage already used, so it stops on 1.3's database
     - Serious
     - The stage takes ``ECO_SPARES=0`` for 1.4 and adds none
     - The ECO stage's report of run eco14-1: 39 patch cells and 4 repair
       buffers added, no spare
   * - Scan capture differs from 1.3's although no port does: a pattern that
       loads a counter read slot for lane 5 captures 0 at lane 3's
       ``valid_read`` in 1.4 and 1 in 1.3
     - Moderate
     - Release 1.4 has its own netlist and views, and its test patterns come
       from its own netlist
     - The integration notes, section Releases; scan shift on the 1.4 final
       netlist (``make addressed-scan-shift`` and its case)
   * - The baseline run cannot exist in 1.3's bench, and the estimate mixed
       two benches
     - Moderate
     - A measurement configuration runs 1.4's bench over 1.3's final files
       (``signoff/hhd_1_3_reads.toml``)
     - Runs reads-1.3 and power14-2 beside the sign-off figures of 1.4, in
       one table of the run record Release 1.4
   * - The enable budget was 60 ps too generous: 1.3 leaves 587 ps at SS from
       the hash register to an SRAM gate's enable, with +254.8 ps in lane 12
     - Minor
     - The new logic on that path is held to what is left
     - The lane enable table of 1.3 and 1.4 (``make addressed-lane-timing``)
       and sign-off's timing check of 1.4

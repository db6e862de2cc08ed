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

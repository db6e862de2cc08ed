Oboe-HHD verification
=====================

The block is verified at its ports against the Oboe-HHD interface note. The
testbench ``hhd_tb`` and its reference model were written from that note
alone, by an author other than the RTL's, and check every verdict, every
counter read and every AXI response cycle by cycle. The sign-off command runs
the same bench on the RTL, on the synthesized and final netlists, for
coverage and against mutants.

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
   * - ``rate298``
     - 298 Mpps across epoch changes, no slot lost
   * - ``floor_rate``
     - Saturated input across floor-length epochs against 550 x (1 - 512/E)
   * - ``registers``
     - ID, STATUS, reset values, strobes, clamps, SLVERR cases, misaligned
       addresses; a byte count saturated with limits at reset and no flag; a
       packet count taken past 2^18
   * - ``core_reset``
     - Core reset alone in traffic with a counter read waiting: SLVERR, the
       512-cycle clear pass, zero read-back after it, the first descriptor in
       the first possible cycle; the AXI side offering in every cycle
   * - ``axi_reset``
     - AXI reset alone in traffic with a read waiting: reset values, nothing
       flagged, counting goes on, the first access in the first cycle after
       the reset, a read of another word returns that word
   * - ``held_half``
     - Held high half across a core reset and after failed reads; high reads
       with nothing held; misaligned window addresses
   * - ``random`` (two seeds)
     - Random traffic, register writes and counter reads mixed

The twelve runs take about 21 s in Verilator under the sign-off command and
about 54 s in the four-state simulator. ``make bench`` runs them in Verilator;
the simulator's own target is in the tool notes.

Results
-------

From the SIGNOFF PASS run (signoff-2, commit becae3c):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Workload rate
     - 550.06 Mpps
   * - Rate across floor-length epochs
     - 545.76 Mpps (bound 545.70)
   * - Rate at 298 Mpps offered
     - 298.02 Mpps, no slot lost
   * - Longest counter read wait
     - 32,882 cycles (bound 33,000)
   * - Latency
     - 8 cycles on every packet of every run
   * - Line and branch coverage
     - 100%, 99.0%
   * - Mutants caught
     - 30 of 30 over all modules, 20 of 20 in control logic
   * - Gate-level runs
     - all 12 runs on the synthesized and final netlists, from three random
       starts and from all ones

The one branch not covered is the packet-count saturation of a lane, which
needs 67 million packets to one word.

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

Each check also stands as a fault in the sign-off configuration, which the
sign-off command plants in a copy of the project and shows the check failing
on. The faults are a register without its reset (for the reset check), a cut
scan chain, a pin moved off the west edge, a die wider than the frozen
outline, an SLVT share above the cap, the RC table with M3 resistance in
ohms and a sign-off endpoint slower than the stage margins allow. All but the
first need a layout and are planted at a release only.

Not covered
-----------

- Capture mode of the scan chains and any pattern generation. Scan is checked
  in shift only.
- The equivalence run of CI holds ``scan_en`` at 0 and does not look for
  glitches on clocks and resets. Shift mode is checked by simulation only.
- The spread of the H3 hashes is not measured.

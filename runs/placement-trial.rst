Placement trial
===============

The first full-size netlist (``LEVELS`` = 7, 12,101 cells with the 13
macros) was taken through floorplan, scan flop swap, power grid, global and
detailed placement, and chain stitching at the commit that added the flow.
Clocks are ideal. Scan flops, clock gates, OCV and the specification's
uncertainty are in.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 120.53 x 179.82 um
   * - Utilization
     - 52.6% after the floorplan, 54.2% placed
   * - Placed instances
     - 18,595
   * - SLVT share
     - 7.3% of cells
   * - WNS, TNS at SS
     - 0, 0
   * - Worst slack at SS
     - +9.2 ps (a lockup latch's half-cycle path, which can borrow 425 ps)
   * - Worst register-to-register slack
     - +50.9 ps
   * - Global-route track use
     - 9.1%, no overflow

Findings
--------

- Synthesis with RVT free put 91% of cells on RVT, and resizing during
  placement moved 80% of the placed cells to RVT, after which WNS was
  -10.7 ps. RVT is now barred in synthesis and placement and left for leakage
  recovery at the end.
- The limit registers of the register file feed every lane's 26-bit and
  32-bit comparators across the clock crossing, with 47 ps of uncertainty.
  Synthesis built these compares as ripple chains of 13 to 20 levels. They
  were the worst register paths (+31 to +62 ps across runs).
- The picture and the congestion report showed the 3.9 um of rows between
  halos in each lane channel as the tightest place, while the front strip was
  empty at its ends. The strip was narrowed from 20 to 14 um. Lane channels
  grew from 7.87 to 9.37 um and worst slack went from +31.2 to +41.4 ps in
  that pair of runs, which is within the run-to-run spread of about 30 ps.
  The change stays for the room it leaves for hold buffers at the SRAM pins.
- The congestion hot spot is 120% over the second macro column, on 2% of the
  die. No layer overflows.

Not checked in this run
-----------------------

- Hold. A look at FF before the clock tree showed scan-in hold at -30 ps and
  SRAM input hold at -20 ps, both expected to be repaired after the tree.
- Shift mode timing, the clock tree, routing, power and IR drop.

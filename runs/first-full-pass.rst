First full pass
===============

The block was taken from placement through clock tree, routing, ECO and GDS
and then through the whole sign-off command twice. The first whole run
(flow at commit f7fc700) failed three checks. The second (commit becae3c)
gave SIGNOFF PASS. Both ran with the flow pinned at 8 threads.

Clock tree and routing
----------------------

The stage figures below are the flow's own timing at SS and FF, with the
fitted RC table, from the run at commit becae3c.

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst setup at SS (ps)
     - Worst hold at FF (ps)
     - Utilization
     - SRAM lead at FF / SS (ps)
   * - cts
     - +6
     - +5
     - 54.6%
     - 48 / 93
   * - route, after repair on global routes
     - +9
     - +5
     - 54.6%
     - 52 / 93
   * - final, after the ECO stage
     - +12.1
     - +4.4
     - 54.5%
     - 52.6 / 92.5

Global routing has no overflow. Track use is 9.4% (M3 the highest at 13.1%),
with a hot spot of 119% on 1.7% of the die in the second column's channel.
The router reports no DRC marker and the wiring check no fault.

Causes found and fixed
----------------------

- SRAM clock lead. Hanging the SRAMs on any net of the register tree gave -65
  to +48 ps of lead at FF in five layouts, because 100 um of clock wire here
  costs as much as the three tree stages below the root. The SRAMs now hang
  on a branch from the root buffer's output (one BUFx12 a column, one BUFx8 at
  each clock pin), and BUFx12 stages go between the root and the register
  tree until every macro leads its lane registers by 45 ps at FF. The lead is
  judged on global routes, because the placement estimate read it about 12 ps
  short and bought a fourth stage. That stage cost hold at SS on the SRAM
  outputs: with a typical-only view the macro's 218 ps clock-to-output does not
  grow at SS while the lead doubles, and 754 hold cells went onto the read
  registers.
- The route stage first read the SDC before ``clock_tree_built`` was set and
  so timed ideal clocks.
- Hold repair also padded endpoints that already met the margin (1,204
  buffers for 26 failing endpoints). With repair limited to the missed ends it
  took 30.
- The ``axi_clk`` tree came out 75 ps earlier than ``clk`` and failed hold on
  the limit compares across the crossing. Seven BUFx12 at the ``axi_clk`` root
  balance the two at SS.
- 77 ports had no buffer, which the electrical check fails; the placement
  stage now buffers them.
- The ECO's setup repair shrank the ``scan_in[1]`` port buffer to an HB1xp67
  driving about 90 um of wire (355 ps slew). ECO repair may now only size up,
  buffer and swap.
- ``scan_en`` had a chain of 155 repair buffers. It has a tree of its own over
  its 3,233 pins.
- The nets that the tree script creates were named like their driving cells,
  which made the parasitics reader look for pins and shift slack at the SRAM
  pins by about 25 ps. They now have names of their own.

Sign-off
--------

The first whole run failed three checks:

::

    FAIL  structure    3 of 6 items passed
            fail latch: 1 latches not listed under [[allow]] what = "latch": scan_lockup_6
            fail constant_output: 2 constant outputs ...: s_axi_bresp[0], s_axi_rresp[0]
            fail unread_input: 10 unread inputs ...: desc_data[48], desc_data[49], desc_data[56] ...
    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 24 pins over; worst scan_enable_0_95/A 0.3279 ns (at most 0.32)
    ERROR record       0 of 1 items passed

The lockup latch, the constant bit 0 of both response codes (the slave answers
only OKAY and SLVERR) and the descriptor bits that the block never reads were
listed with their reasons. The scan-enable tree now drives 24 pins a leaf in
place of 32. The second run:

::

    PASS  structure    7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 47 of the die's 234 windows; --seed draws others
            note: 17880 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  lvs          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS hhd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1 (f7fc700)
     - Run 2 (becae3c)
   * - Setup slack at SS (ps)
     - +10.4
     - +27.6
   * - Hold slack at FF (ps)
     - +3.1
     - +4.3
   * - Slew misses at SS
     - 24
     - 0
   * - IR drop
     - 1.55%
     - 1.55%
   * - Power (mW, TT workload)
     - 46.7
     - 46.7

Each SRAM draws 3.10 to 3.11 mW in the workload (Liberty's internal power and
leakage), above the 3 mW that the IR run must carry, so no extra macro power
is set. Figures that touch the SRAMs rest on the macro's typical-only view and
are estimates.

Not checked here
----------------

- DRC judges 47 of the die's 234 windows in each run. Five further draws
  (``--only drc`` with seeds 1 to 5, on the layout of commit becae3c) passed
  too, each with 17,203 to 20,198 markers in rules that stock blocks also
  break. How many distinct windows the six draws covered together was not
  counted, so parts of the die may still be unchecked.
- Antenna rules: the kit has none.
- The SRAM output hold at SS is +11 ps and the hold slack at FF +4.3 ps. Both
  are thin, and both rest on the typical-only SRAM view.

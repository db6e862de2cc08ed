Hold margin trial
=================

The signed-off layout has 4.3 ps of hold slack at FF on top of the
specification's 8 ps of hold uncertainty. We tried a hold repair margin of
12 ps in place of 5 ps (``hold_margin`` in the flow configuration), with
everything else as at commit 4309846, in a separate checkout, and ran the
sign-off command's slack, clocks, electrical, routing and placement checks on
the result.

.. list-table::
   :header-rows: 1

   * - Figure
     - Hold margin 5 ps (signoff-2)
     - Hold margin 12 ps (hold-1)
   * - Hold slack at FF
     - +4.3 ps
     - +11.0 ps
   * - Setup slack at SS
     - +27.6 ps
     - +14.4 ps
   * - Cell area
     - 2,192 um2
     - 2,237 um2
   * - Checks run
     - all, SIGNOFF PASS
     - the five above, all passed

The larger margin bought 6.7 ps of hold for 13.2 ps of setup and 2% more cell
area. In both layouts the worst setup paths are the lanes' forwarding select
and byte add into ``result_bytes`` and the limit compares across the clock
crossing (+14.4 ps from ``use_forward`` to ``result_bytes[26]`` of lane 8 in
the trial). Which of the added delay cells cost that setup was not traced.
Both layouts pass. We keep 5 ps, since
the hold uncertainty already covers the variation that the specification
asks for, and setup is the smaller reserve on this block. The other checks
(DRC, LVS, IR, gate-level runs) were not run on the trial layout.

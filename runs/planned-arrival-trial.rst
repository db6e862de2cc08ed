Planned clock arrival trial
===========================

Placement times ideal clocks, so the SRAM clock lead counts in full in the
placement stage margin (345 ps). We tried timing placement with the lead
that the tree builds: the macros' clock pins were given a clock latency of
-100 ps (the SS lead against their feeding registers) in the placement stage
and in the placement capture of the margin script. Everything else was as at
commit 90dbdb9 (run place-2, in a separate checkout). The change touched
four lines of the flow and was not committed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Ideal clocks (signoff-2)
     - Planned SRAM lead (place-2)
   * - Worst loss, placement to sign-off
     - 292.6 ps
     - 259.9 ps
   * - 99th percentile of that loss
     - 196.4 ps
     - 120.1 ps
   * - Worst loss, clock tree to sign-off
     - 86.6 ps
     - 66.2 ps
   * - Worst loss, routing to sign-off
     - 11.3 ps
     - 16.3 ps (over the 15 ps margin)
   * - Setup slack at SS (sign-off)
     - +27.6 ps
     - +24.5 ps
   * - Hold slack at FF (sign-off)
     - +4.3 ps
     - -1.5 ps on 2 endpoints

The worst placement loss moved from the SRAM inputs to a limit register of the
register file (``byte_limit[27]`` of level 6, +586.9 ps at placement and
+327.0 ps at sign-off), so the placement margin could not fall below about
300 ps. The new layout also missed hold by 1.5 ps at FF on two scan-in paths
(``scan_in[1]`` to ``result_packets[7]`` of lane 12), which the flow's own
timing read as +1.3 ps, and lost 16.3 ps on ``scan_out[4]`` after routing.

We keep ideal clocks at placement. The planned lead cut the typical loss but
not the worst one, and the layout it gave would need a further ECO round. Only
the sign-off checks slack, clocks and electrical were run on it.

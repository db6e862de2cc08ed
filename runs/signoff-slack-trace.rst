Sign-off slack trace
====================

On the layout of release 1.0 (commit fbd4c85) the extracted sign-off timing
that ``make margins`` and ``make rc-correlation`` compare against read the
worst setup slack at SS as +17.3 ps, at ``over_bytes`` of lane 0 from
``byte_limit[2]`` of AXI limit register 0. The sign-off command reads +27.6 ps
on the same layout, at ``result_bytes[28]`` of lane 11, and +28.0 ps at
``over_bytes``. Both results of the flow were therefore taken against a
timing that was not sign-off's. We traced the difference in run trace-1 and
took both results again.

What was the same
-----------------

- Extraction. The sign-off command's SS SPEF and the views' ``hhd_ss.spef``
  are identical apart from the date in the header. Both come from OpenROAD's
  extractor on the final DEF with the kit's rules and the same via
  resistances (17.2, 11.8, 8.2 and 6.3 ohm from V1 to V8). Sign-off also sets
  V9, which only the supply wires use. Its SS, TT and FF files are identical.
- Libraries. Both load the same releases at SS. Sign-off reads copies of the
  sequential libraries in which the clock arcs of the integrated clock gates
  have no ``when`` condition (10 arcs in each library).
- Constraints, derates, output loads, clock propagation and CRPR. On the
  ``over_bytes`` path both put the launch clock at 327.1 ps and the capture
  clock at 1179.4 ps, with 47 ps of uncertainty and no CRPR credit.

The project's script, run in OpenROAD on the final netlist and the same SPEF,
gave +27.978 ps at ``over_bytes``, and all 7,399 endpoints within 0.006 ps of
the sign-off command. The whole difference therefore lies in the router's
timer, which ran the project's session.

Cause
-----

On the same edges, the data path differs at two gates (sign-off in ns, the
router's session in ps):

.. code-block:: text

   sign-off command
        2    1.1145    0.0209    0.0469    0.4707 v _21033_/Y (AO32x1_ASAP7_75t_L)
        1    0.6312    0.0200    0.0441    0.5149 v _21035_/Y (OA331x1_ASAP7_75t_L)
                                           0.0280   slack (MET)
   router's session
        2    1.1145   20.9297   47.2805  471.0773 v _21033_/Y (AO32x1_ASAP7_75t_L)
        1    0.6312   20.0301   48.7409  519.8182 v _21035_/Y (OA331x1_ASAP7_75t_L)
                                          22.5804   slack (MET)

``_21033_`` has one net on A2 and A3, and ``_21035_`` one net on A1 and B1.
The router's timer by default takes such inputs as switching together and
adds delay for it, 4.4 ps on the A1 arc of ``_21035_`` before the 5% derate
(44.1 ps against 48.7 ps). The sign-off timer times each input on its own. On
the other edge, where ``_14507_`` rises, the shared inputs along the path cost
10.7 ps, so the router's worst path took that edge and read +17.3 ps, where
sign-off reads +28.0 ps. The netlist has 1,568 gates with one net on two
inputs, mostly AO32x1 and OA332x1. Over the layout this moved 196 endpoints
by more than 1 ps, by up to 35.2 ps, and 32 of the 500 worst by up to
16.5 ps.

With that setting off, the router still differed from sign-off at the ports.
The constraints count each port budget from the clock arrival at a register
near the mean (``at_mean_arrival``). For an output the router takes that
register's early arrival (271.3 ps at SS) and OpenSTA its late one
(314.7 ps), so every output port read 1.3 to 43.4 ps below sign-off. Paths
from input ports read 1.1 to 1.3 ps above it, and the lockup latch of chain 6
8.6 ps below it. None of these lies among the 500 worst paths.

Fix
---

- ``make margins`` now takes the sign-off slacks from OpenROAD, on the final
  netlist and the views' SPEF, since OpenROAD can't read the router's
  database. The stage slacks stay in the router's timer as each stage sees
  them.
- ``make rc-correlation`` and ``make rc-fit`` stay in the router's timer,
  because the estimates need its global routes. The timer now times each
  input on its own, for the extracted delays and the estimates alike. The 500
  endpoints then read within 0.2 ps of the sign-off command, and 499 of them
  are among its 500 worst.
- Both read only files that make builds. ``make rc-correlation-case`` still
  puts all 500 paths outside 10%, ``make margins-case`` still fails on the
  tight margins, and the new sign-off rule stops on a missing SPEF.

The hold margin trial layout (run hold-1) was rebuilt from commit 4309846
with the 12 ps hold margin. Under the old timing it gave the recorded losses
(298.6, 102.2 and 11.3 ps) and now reads +14.4 ps of setup, as the sign-off
command did in that trial, so we take it for the same layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Worst setup at SS, release 1.0 / hold-1
     - +17.3 / +10.4 ps
     - +27.6 / +14.4 ps
   * - RC table, whole paths, largest / mean error
     - 1.28% / 0.23%
     - 1.28% / 0.23%
   * - Kit values, whole paths
     - 3.05% / 1.41%
     - 3.98% / 1.47%
   * - Placement estimate
     - 3.52% / 0.72%
     - 3.52% / 0.76%
   * - Wire part with the table, mean error, paths outside 10%
     - 4.40%, 46
     - 4.45%, 55
   * - Worst loss, placement (release 1.0 / hold-1)
     - 292.6 / 298.6 ps
     - 292.0 / 297.9 ps
   * - Worst loss, clock tree
     - 86.6 / 102.2 ps
     - 86.6 / 102.9 ps
   * - Worst loss, routing
     - 11.3 / 11.3 ps
     - 10.2 / 7.4 ps
   * - Margins
     - 345, 120, 15 ps
     - 345, 120, 15 ps

The margins come out the same (297.9, 102.9 and 10.2 ps plus 15%, rounded up
to 5 ps). The RC table still passes, so it was not refitted.

Not run or not checked
----------------------

- Hold and the TT and FF corners were not compared, since both results are
  setup at SS.
- The Liberty views are still written in the router's timer at its default.
  Their port figures were not compared with OpenROAD.
- The sign-off command was not run again. Nothing here changes the layout.

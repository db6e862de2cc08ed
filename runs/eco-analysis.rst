Both results on the release 1.1 layout
======================================

Release 1.1 is made by the functional ECO stage on the routed, filled
database of release 1.0, so its layout has no placement, tree or routing
stage of its own. We took the RC correlation and the stage margins again on
that layout, wrote its hand-off views, and compared both results with those
of release 1.0 in run trace-1 (run record Sign-off slack trace). The run is
eco-analysis-1, on the working tree of commit 6b1c63b. Its 1.1 layout is the
ECO stage's output of that commit (final DEF sha256 b81da2250e8d4d7e...), made
from release 1.0's final DEF (sha256 c2e90451fc3c7289...).

Which databases stand for which stage
-------------------------------------

The ECO added 291 cells (141 of patch logic, 2 registers, 135 spares and 13
from repair), swept 68, and moved or resized no start cell. We therefore
time:

- placement and tree on release 1.0's own stage databases, against the
  sign-off of 1.1, on every endpoint that reads the same net as at the
  sign-off of 1.0 (7,355 of 7,418);
- routing on the ECO stage's final database, with the router's extraction as
  the routing stage has it, on every endpoint, held to the routing margin;
- release 1.0's routing stage as well, reported only.

An endpoint whose net differs from the start's, or which is new, is added or
rewired. There are 63: 19 new (the two clear registers and the SI pins of the
spare flops), the 22 changed endpoints of the patch, and 22 SI pins whose
chain neighbour is now a new flop. The report lists each with its slack at the
start's sign-off, at the ECO stage and at sign-off.

The RC correlation runs on the ECO stage's final database, which is the only
routed database of 1.1. It still holds the global routes that the estimate
needs. Of its 14,887 signal nets, 14,675 carry a global route. The other 212
are the same nets that carry none in release 1.0, and every net that the ECO
added or routed again has one. On the 519 nets whose wiring changed, the
detailed route is 0.79 of the global route's length at the median, against
0.72 on the other nets, so the ECO's global routes were not left behind by
its detailed routing. Twelve nets of the 500 paths are among them, six of them
new ``eco_net_*`` nets.

First attempt
-------------

With release 1.0's routing stage judging the routing margin on the shared
endpoints, the check failed on 97 of them:

.. code-block:: text

   route       7355      40.8      21.0      -0.7        15       97  u_axi.request_pending$_SDFFE_PP0P_/D (454.5, 413.7)
   FAIL route: u_axi.request_pending$_SDFFE_PP0P_/D loses 40.8 ps (454.5 to 413.7), margin 15
   FAIL route: u_ingress.op_index[2]$_DFF_P_/D loses 33.7 ps (473.0 to 439.3), margin 15
   FAIL route: u_lane_gen[1].u_lane.valid_update$_DFF_P_/D loses 32.7 ps (684.7 to 651.9), margin 15

The patch reads 153 pins of start cells, and the start cells were held at
their size during the ECO's repair. Where a start net gains loads, its driver
slows down. On the worst path, sign-off at 1.0 and 1.1:

.. code-block:: text

   release 1.0
        2    2.1   38.4   72.0 1291.4 v u_sweeper.clearing$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        8    7.2   92.7   53.5 1345.1 ^ _14460_/Y (INVx1_ASAP7_75t_L)
                                459.1   slack (MET)
   release 1.1
        4    4.1   55.3   84.1 1304.0 v u_sweeper.clearing$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        8    8.6  111.7   66.2 1370.6 ^ _14460_/Y (INVx1_ASAP7_75t_L)
                                413.7   slack (MET)

The lanes' ``valid_*`` registers lose about 30 ps in the same way, through
``u_core_reset_sync.sync_out``, whose fanout went from 3 to 7. Release 1.0's
routing stage cannot see these loads. The ECO stage, which routed and
extracted them, reads every one of these endpoints 0.5 to 16.9 ps below its
sign-off slack, so on the safe side. Since the routing margin is meant for the
last routed database before sign-off, the ECO stage now takes it on every
endpoint, and release 1.0's routing stage is only reported. Placement and tree
keep their margins on the shared endpoints with the ECO's losses included.

Results
-------

Losses in ps. Release 1.0 is run trace-1, 1.1 is run eco-analysis-1.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Worst setup at SS, sign-off timing in OpenROAD
     - +27.6 ps
     - +27.0 ps
   * - RC table, whole paths, largest / mean error
     - 1.28% / 0.23%
     - 1.43% / 0.23%
   * - Kit values, whole paths (reported only)
     - 3.98% / 1.47%
     - 2.85% / 1.45%
   * - Placement estimate (reported only)
     - 3.52% / 0.76%
     - 3.84% / 0.76%
   * - Wire part with the table, mean error, paths outside 10%
     - 4.45%, 55
     - 4.35%, 58
   * - Bad table (M3 resistance in ohms)
     - fails, 500 of 500 paths
     - fails, 500 of 500 paths
   * - Placement, worst loss (margin 345)
     - 292.0
     - 292.9
   * - Clock tree, worst loss (margin 120)
     - 86.6
     - 86.8
   * - Routing, worst loss (margin 15)
     - 10.2, routing stage
     - 10.2, ECO stage
   * - Release 1.0's routing stage against 1.1 (reported only)
     -
     - 40.8, 97 endpoints above 15
   * - Near-failing loss, placement / tree / routing
     - 113.1 / 49.0 / -2.2
     - 113.5 / 49.1 / -2.5
   * - Tight margins (330, 190, 3)
     - fail
     - fail, 621 endpoints at the ECO stage

Both results hold on 1.1. The worst placement loss is at an SRAM input
(``wd_in[23]`` of lane 8), which rests on the macro's typical-only view and is
an estimate.

What moved
----------

- 494 of the 500 worst paths end where they did on 1.0. Four of the new ones
  end at rewired registers (``u_epoch.tag[0]``, ``u_epoch.tag[1]``,
  ``u_ingress.ready``, ``u_sweeper.sweeping``), estimated 0.96% to 1.11% low.
  The largest error is at the same endpoint as on 1.0, ``over_bytes`` of
  lane 10, whose extracted delay rose by 1.0 ps.
- Sign-off moved by more than 1 ps on 1,044 of the 7,355 shared endpoints,
  from -45.4 ps to +21.6 ps, by the loads above and by coupling to the new
  wires. The worst endpoint is now ``over_bytes`` of lane 0, 1.0 ps lower
  than on 1.0, where ``result_bytes[28]`` of lane 11 was worst at +27.6 ps.
- The ECO stage reads the four rewired registers among the 500 paths 14 to
  17 ps below sign-off, which is on the safe side. The lowest of them,
  ``u_epoch.tag[0]``, keeps +31.6 ps at sign-off.
- In the Liberty views at SS, the clock-to-output of ``desc_ready`` rose from
  437.1 / 440.8 ps to 455.9 / 462.8 ps (rise / fall), because its register
  is one of the patched endpoints. ``verdict_valid`` rose by about 10 ps, and
  ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_bvalid`` fell by 8 to 20 ps.

Hand-off views
--------------

``make views`` with the 1.1 settings wrote the GDS (a copy of the ECO stage's
stream), LEF, netlist, SPEF for SS, TT and FF, SDC for both modes, and
functional and shift Liberty for each corner. The port timing script read all
six Liberty files without a fault.

Not run or not checked
----------------------

- The sign-off command was not run on 1.1 here, so its slack, corners and
  parasitics checks have not judged this layout. The +27.0 ps above is the
  project's OpenROAD session, which matched the command within 0.01 ps on
  1.0.
- The margins were not derived again. The ECO stage adds a stage to the flow
  but changes no repair setting, clock structure or cell list, and only one
  ECO layout exists.
- Hold and the TT and FF corners were not compared, since both results are
  setup at SS.
- The port timing tables in the integration note still give release 1.0's
  figures.

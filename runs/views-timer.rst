Liberty views timed as sign-off
===============================

The hand-off Liberty views are written in the router's timer. That timer
takes the inputs of a gate that carry one net as switching together unless
told not to, and the sign-off timer times each input on its own (run record
Sign-off slack trace). The RC correlation already turned this off, but the
views were still written at the default. In run views-timer-1 (landed in commit 8a52515) we
compared the port arcs of the SS views with sign-off's timing
on the layouts of release 1.0 (final DEF c2e90451...) and release 1.1
(b81da225...), in both modes, and wrote the views of both releases again with
each input timed alone. The same run made the GDS stream reproducible.

Comparison
----------

Sign-off's figures came from OpenROAD on each final netlist and the views' SS
SPEF, with the constraints that the views are written from (each mode's
constraints without ``set_driving_cell``). Every port budget was set to 0
against its own clock and the clock uncertainty was removed, because a timing
model carries neither. For every port bit and data edge, ``report_checks``
gave the worst path for each clock. Setup and hold were taken from the data
arrival, the capture clock arrival, the library margin and CRPR, and clock to
output from the arrival at the port with the constraints' 4 fF.

Each view was then read in OpenSTA as a chip would read it: one instance of
the view in a top level, propagated clocks, 4 fF on each output, the block's
5% OCV, and the same queries per port. The differences below are view minus
sign-off, as worst and median over the arcs of a group (one arc per bit, data
edge and clock).

We tried OpenROAD's own ``write_timing_model`` as the reference first and set
it aside. In the same session its setup arcs came out below its own
``report_checks`` by about the clock uncertainty (``desc_valid``, rising:
26.5 ps against 53.2 ps), and its clock-to-output arcs lay between the derated
and the plain arrival (``desc_ready``: 462.9 ps, against 476.5 ps in
``report_checks``).

At the router's default, the hold time of the AXI write data and address bits
and the setup time of ``desc_valid`` read high. The write data bits each enter
an AO32x1 with one net on A2 and A3, and the early delay through it is taken
as if both inputs switched together (hold path from ``s_axi_wdata[1]``,
falling, on release 1.0):

.. code-block:: text

   default                 25.51   61.78 v _16121_/A2 (AO32x1_ASAP7_75t_L)
                           26.55   88.33 v _16121_/Y (AO32x1_ASAP7_75t_L)
                                 -227.67   slack (VIOLATED)
   each input alone        25.51   61.78 v _16121_/A2 (AO32x1_ASAP7_75t_L)
                           42.61  104.39 v _16121_/Y (AO32x1_ASAP7_75t_L)
                                 -211.61   slack (VIOLATED)

The slack is negative only because the port budget is 0 here. The 16.1 ps of
early delay that the default takes off becomes 16.1 ps of hold time at the
pin. On the setup side, ``_20417_`` (AO332x1, one net on A2 and A3) on the
``desc_valid`` path reads 56.00 ps at the default and 47.51 ps with each input
alone.

.. list-table:: SS, view read in OpenSTA minus sign-off, worst / median (ps)
   :header-rows: 1

   * - Group
     - Arcs
     - 1.0 before
     - 1.0 after
     - 1.1 before
     - 1.1 after
   * - ``desc_valid``, ``desc_data`` setup
     - 110
     - +8.7 / 0.05
     - +0.2 / 0.04
     - +0.5 / 0.04
     - +0.2 / 0.04
   * - ``desc_valid``, ``desc_data`` hold
     - 110
     - +0.3 / 0.05
     - +0.1 / 0.05
     - +0.4 / 0.05
     - +0.1 / 0.05
   * - AXI inputs, setup
     - 146
     - +0.6 / 0.15
     - +0.4 / 0.12
     - +0.6 / 0.14
     - +0.4 / 0.12
   * - AXI inputs, hold
     - 146
     - +16.1 / 0.23
     - -0.2 / 0.05
     - +16.1 / 0.23
     - -0.2 / 0.06
   * - ``desc_ready``, ``verdict_*``, clock to output, late
     - 100
     - +0.9 / 0.60
     - +0.9 / 0.60
     - +0.9 / 0.60
     - +0.9 / 0.60
   * - Same, early
     - 100
     - -0.2 / 0.10
     - -0.2 / 0.10
     - -0.2 / 0.10
     - -0.2 / 0.10
   * - AXI outputs, clock to output, late
     - 78
     - +0.6 / 0.15
     - +0.6 / 0.15
     - +0.6 / 0.20
     - +0.6 / 0.20
   * - Same, early
     - 78
     - -0.5 / 0.20
     - -0.5 / 0.20
     - -0.5 / 0.15
     - -0.5 / 0.15
   * - Shift mode, ``scan_in`` setup / hold
     - 16 / 16
     - +0.2 / -0.2
     - +0.2 / -0.2
     - +0.2 / -0.2
     - +0.2 / -0.2
   * - Shift mode, ``scan_en`` setup / hold
     - 4 / 4
     - +0.3 / -0.1
     - +0.3 / -0.1
     - +0.3 / -0.2
     - +0.3 / -0.2
   * - Shift mode, ``scan_out`` late / early
     - 16 / 16
     - +1.0 / -0.4
     - +1.0 / -0.4
     - +1.0 / -0.4
     - +1.0 / -0.4

The shift rows give the worst figure of each check. Their medians are all
below 0.5 ps. Before the change, 27 hold arcs of release 1.0 and 23 of
release 1.1 were more than 1 ps off, all at ``s_axi_wdata``, ``s_axi_wstrb``
and ``s_axi_araddr``, and so was the rising setup of ``desc_valid`` on 1.0.
After it no arc is. The shift views carry the descriptor and AXI arcs too, and these
read as in the functional views. The outputs do not move with the setting.

The views follow two conventions, which the comparison confirms. The
clock-to-output arcs carry no derate, so OpenSTA applies the chip's derate to
them, and the setup and hold arcs include the block's derate and no
uncertainty. The load of a clock-to-output arc is the total on the port's
net, including the port's own pin capacitance (0.15 to 3.3 fF), which
OpenSTA adds to the load on the pin. The integration notes' tables read the
outputs at 4 fF of net load without a derate, so they lie 23 to 50 ps below
sign-off's arrival with 4 fF on the pin at SS. We now say so in the notes.
The tables are otherwise read as before.

Fix
---

- ``tools/views.mk`` gives ``VIEW_TIMER_SETTINGS`` (each input timed alone)
  to every view session, and ``flow/views.tcl`` applies it after the design
  is opened, as the RC correlation does. The settings are stamped in the
  views' log folder, so that a change of them writes the Liberty views again.
- ``make views`` wrote the views of 1.0 again in ``build/hhd/views``. For 1.1
  the view step of ``make eco-views`` (``make BUILD=build/hhd-1.1 views``, with
  the final database taken as it stands) wrote ``build/hhd-1.1/views``. The
  full target would also have drawn the 1.1 picture again, because its
  script's file date is newer than the picture. The new SS views equal, apart
  from the library name, those that the comparison read.
- The port tables of the integration notes were printed again from the new
  views. At 20 ps of transition the tabled figures moved by at most 0.3 ps,
  except the hold time of ``s_axi_wstrb``, which fell by 5.1 ps at SS, 3.3 ps
  at TT and 2.5 ps at FF. The setup time of ``desc_valid`` now falls by
  31.5 ps from 1.0 to 1.1 at SS, where 36.1 ps had been given.

GDS stream
----------

KLayout's writer stamped the library and every structure with the time of
writing (2026-12-21 22:16:33 in all 146 date records of the 1.0 stream), so
the digest changed on every build. ``scripts/stream_gds.py`` now writes with
``gds2_write_timestamps`` off, and all dates are zero. Two streams of each
final DEF were byte-identical, and the stream that ``make`` wrote matched
both:

.. list-table::
   :header-rows: 1

   * - Release
     - Final DEF
     - GDS sha256
   * - 1.0
     - c2e90451...2bad
     - 4ce01e833234bb10dcb4e2604998c8ef8be44979ba902c37e8495a8d9111a903
   * - 1.1
     - b81da225...2d6f
     - aa56f7ece233b3d49b439c1cbb3818f2831c123f63f2bb3a1ca5753e01b3d50b

The old 1.0 stream with its date records set to zero has the same digest as
the new one, so only the dates changed. Release 1.2 is streamed by the same
rule and script.

Not run or not checked
----------------------

- Only SS was compared with sign-off. The TT and FF views were written with
  the same setting but not compared.
- The setup arcs of ``rst_n`` and ``axi_rst_n``, which follow from their
  ``set_max_delay``, were not compared. The clock insertion arcs agree with
  OpenROAD's timing model within 0.7 ps and were not checked otherwise.
- The comparison was read at 0 ps of transition on the ports, which is what
  the constraints without a driving cell give. Other transitions were not
  compared.
- The sign-off command and CI were not run. Nothing here changes a layout.
- The scripts that made the comparison are not part of the flow.

Release 1.2
-----------

The views of release 1.2 (final DEF 8e39aca9...e6d8) were written with each
input timed alone but had not been compared with sign-off. In run
views-timer-2, on commit 9e60fd1 with the scripts below added, we compared
them by the method above, on ``build/hhd-1.2/views`` as ``make metal-views``
had left them. Their SS SPEF equals a fresh extraction of the final DEF apart
from its date line.

The comparison is now kept in ``scripts/`` and run by ``make view-signoff``:

- ``view_signoff_block.tcl`` times the final netlist in OpenROAD on the views'
  SS SPEF, with the constraints that the views are written from, every port
  budget at 0 against its own clock and no clock uncertainty.
- ``view_signoff_chip.tcl`` reads the view in OpenSTA as one instance in a top
  level, with the same constraints. The macro's Liberty is read only because
  the constraints derate its library cell.
- ``view_port_paths.tcl``, sourced by both, writes the worst path of every
  port bit, data edge and check.
- ``view_signoff_compare.py`` takes the arcs from both sets of paths as
  described above, groups them and fails when an arc differs by more than
  1.0 ps or is timed on one side only.

Run views-timer-1 wrote its top-level constraints by hand, and the new top
level reads the block's constraints instead. On the 1.1 layout both sessions
wrote the same reports as run views-timer-1, apart from white space, so the
figures below compare directly with the table above. On the paths that run
views-timer-1 wrote for 1.0 at the router's default, the script fails on 28
arcs, which are the 27 AXI hold arcs and the ``desc_valid`` setup named above.

.. list-table:: SS, view read in OpenSTA minus sign-off, worst / median (ps)
   :header-rows: 1

   * - Group
     - Arcs
     - 1.1 (views-timer-1)
     - 1.2 (views-timer-2)
   * - ``desc_valid``, ``desc_data`` setup
     - 110
     - +0.2 / 0.04
     - +0.2 / 0.04
   * - ``desc_valid``, ``desc_data`` hold
     - 110
     - +0.1 / 0.05
     - +0.1 / 0.05
   * - AXI inputs, setup
     - 146
     - +0.4 / 0.12
     - +0.4 / 0.13
   * - AXI inputs, hold
     - 146
     - -0.2 / 0.06
     - -0.2 / 0.06
   * - ``desc_ready``, ``verdict_*``, clock to output, late
     - 100
     - +0.9 / 0.60
     - +0.9 / 0.55
   * - Same, early
     - 100
     - -0.2 / 0.10
     - -0.2 / 0.10
   * - AXI outputs, clock to output, late
     - 78
     - +0.6 / 0.20
     - +0.6 / 0.20
   * - Same, early
     - 78
     - -0.5 / 0.15
     - -0.4 / 0.20
   * - Shift mode, ``scan_in`` setup / hold
     - 16 / 16
     - +0.2 / -0.2
     - +0.2 / -0.2
   * - Shift mode, ``scan_en`` setup / hold
     - 4 / 4
     - +0.3 / -0.2
     - +0.3 / -0.2
   * - Shift mode, ``scan_out`` late / early
     - 16 / 16
     - +1.0 / -0.4
     - +1.0 / -0.4

Every port arc of 1.2 is within 1.0 ps of sign-off in both modes. The largest
difference is +1.0 ps, on the rising clock to output of ``scan_out[0]``, which
is the same arc and figure as on 1.0 and 1.1. The reports give arrivals to
0.1 ps. No group's worst figure moved by more than 0.1 ps from 1.1. The ports
behind the four changed endpoints (``s_axi_rdata[8]`` and ``verdict_data[32]``
to ``verdict_data[34]``) are within 0.7 ps. The shift views read the
descriptor and AXI arcs exactly as the functional views do.

TT and FF were not compared, and neither were the reset arcs or other input
transitions, as for 1.0 and 1.1. The views were read as they stood. ``make
metal-views`` was not run again, because its dry run lists every layout stage
once the input stamps are remade, and the SPEF check above stands in for it.

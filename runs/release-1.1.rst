Release 1.1
===========

Release 1.1 adds the software-started clear as a functional ECO on release
1.0's routed, filled database. From a clean clone of commit 4f80d77, placed
beside the specification's lock, ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` (run record-11, 18 min 38 s) rebuilt release 1.0 and
its final DEF with the digest of release 1.0 (c2e90451...2bad), patched it into
1.1 and signed off both:

.. code-block:: text

   SIGNOFF PASS hhd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS hhd_1_1: 30 passed; not applicable: antenna, rebuilt, levels, record

Every own check of both levels passed beside its bad input. The 18 figures
of ``hhd_1_1`` went into ``runs/signoff.csv``, and those of ``hhd`` stayed as
they were. The release runs then followed from clean clones (section Release
runs).

The ``frozen`` check of 1.1 read:

.. code-block:: text

   pins | 0 changes
   pin_order | 0 changes
   outline | 0 changes
   placement | 0 changes
   layer/M8 | 0 changes
   layer/M9 | 0 changes
   layer/V8 | 0 changes
   listed | 0 frozen.except names that match no change
   note: placement: frozen.except allows 68 changes

and ``equiv`` proved 3,176 of 3,176 registers' next states, 91 of 91 outputs
and 975 of 975 macro inputs of the patched layout equal to the 1.1
synthesized netlist, with ``scan_en`` at 0.

Patch
-----

The stage compared the two synthesized netlists. 9,231 of the 13,257 nets of
the 1.1 netlist matched the 1.0 netlist by structure, and the solver proved
1,035 more pairs equal. 22 endpoints changed, in 13 registers (``b_error``,
``b_pending``, ``r_data[9:8]``, ``r_error``, ``read_due``, ``response_tag``,
``served_tag`` and ``write_ready`` of the AXI unit, the epoch tag, ``ready``,
and ``clearing``, ``sweep_index`` and ``sweeping`` of the sweeper), and two
registers are new (``clear_request`` and ``clear_taken``). No clock-gate
enable, macro input or output port changed, and no register was removed.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO stage
     - Sign-off ``frozen``
   * - Cells added
     - 291: 141 of patch logic, 2 flops, 135 spares, 13 from repair
     - 291
   * - Cells removed
     - 68, the dead logic of the changed endpoints
     - 68
   * - Cells resized
     - 0
     - 0
   * - Cells moved
     - 0
     - 0
   * - Nets routed again
     - 383
     - 586
   * - Start fillers not put back
     - 1,120 of 237,044
     - not judged

The plan expected a few dozen cells of logic. The patch has 141, because
synthesis of the 1.1 RTL built the write-address decode and the
``sweep_index`` logic differently from 1.0, so those nets found no match to
reuse. Trying more candidates per net took the patch to 121 cells, but the
comparison then ran for 4 minutes in place of 35 s, so it was not adopted.
The stage counts a net as routed again when it destroyed its wires. The
sign-off command counts every net whose wiring differs from the start, which
also takes in nets that the router moved aside, so it counts more.

Run time
--------

Measured in the project's build at commit 4f80d77 (6 router threads for the
ECO, 8 for the flow):

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
   * - Full flow of release 1.0: synthesis
     - 2 s
   * - Full flow of release 1.0: floorplan to final, GDS and picture
     - 43 s
   * - ECO: netlist comparison with the solver
     - about 35 s
   * - ECO: stage, with loading the database (the stage's own steps 5.4 s)
     - about 14 s
   * - ECO in all (``make functional-eco``)
     - 49 s

On this block the ECO takes as long as the whole flow, because the comparison
dominates and the flow itself is fast. Its use is that every start cell keeps
its place and its wiring, not the time.

Release 1.0 against release 1.1
-------------------------------

Both columns are from run record-11, on the same clean checkout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup, functional mode, SS / TT / FF (ps)
     - +27.6 / +245.3 / +296.1
     - +27.0 / +245.7 / +296.1
   * - Hold, functional mode, SS / TT / FF (ps)
     - +13.1 / +8.4 / +4.3
     - +13.0 / +8.1 / +4.0
   * - Setup, shift mode, SS / TT / FF (ps)
     - +850.0 / +868.5 / +877.4
     - +850.6 / +868.8 / +877.6
   * - Hold, shift mode, SS / TT / FF (ps)
     - +13.1 / +8.4 / +4.3
     - +13.0 / +8.1 / +4.0
   * - Clock skew, clock slew
     - 34.9 ps, 31.1 ps
     - 35.0 ps, 34.5 ps
   * - Synthesized cells, placed cells
     - 12,088, 13,590
     - 12,073, 13,813
   * - Cell area, utilization
     - 2,192.0 um2, 54.53%
     - 2,215.0 um2, 54.64%
   * - Registers
     - 3,158
     - 3,160, and 15 spare flops
   * - Wire length, vias
     - 173,390 um, 152,490
     - 175,411 um, 154,729
   * - Power on the workload (TT)
     - 46.75 mW
     - 46.79 mW
   * - Static IR drop, VDD / VSS
     - 1.552% / 1.424%
     - 1.552% / 1.425%
   * - Scan chains (flops)
     - 395, 395, 395, 395, 395, 395, 394, 394
     - 397, 397, 395, 399, 397, 396, 396, 398
   * - DRC
     - 0 violations, 17,880 stock markers
     - 0 violations, 18,314 stock markers

The worst SS setup of 1.1 is 0.6 ps below 1.0's and its worst FF hold 0.35 ps
below. The patch loads 153 pins of held 1.0 cells; the effect on the stage
margins is in the run record Both results on the release 1.1 layout. The
15 spare flops and the two new registers lengthen the chains by 17 flops in
all, and the longest chain is 4 flops (1%) longer than the shortest.

In the generated port timing tables of the two releases the
setup time of ``s_axi_awaddr`` rose by 128.0 ps at SS and its hold time fell
by 32.6 ps, because the write response decode behind it also recognizes
``CONTROL``. The setup time of ``desc_valid`` fell by 31.5 ps and the clock to
output of ``desc_ready`` rose by 22.0 ps. Every other figure moved by at most
20.2 ps. In shift mode only the setup time of ``scan_en`` against ``axi_clk``
moved by more than 1 ps (1.7 ps at SS).

Release runs
------------

The first release run (release-2, a clean clone of fb42e8c, which holds the
recorded figures) passed release 1.0 and failed 1.1 on one planted fault:

.. code-block:: text

   SIGNOFF PASS hhd: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF FAIL hhd_1_1 (not signed off): 30 passed; failed: faults; not applicable: antenna, rebuilt, levels
   fail signoff_slack_lost: the command exited with 0 and did not print "lose more slack than their stage's margin"

The fault takes 30 ps of sign-off slack from the worst endpoint, lane 0
``over_bytes``, as in release 1.0. On 1.1 the routing margin is judged against
the ECO stage's own timing, which reads that endpoint at +10.9 ps where
sign-off reads +27.0 ps, so the planted loss came to 13.9 ps against that
stage and stayed within the 15 ps margin. The check was right to pass; the
fault was too small to break it. Commit 0032414 plants 45 ps, and all nine
1.1 faults were caught in a run of the faults check alone before the next
release run.

The second release run (release-3, a clean clone of 0032414, ``make signoff
THREADS=8 SIGNOFF_FLAGS=--release``, 20 min 19 s) passed both levels and
every own check of each:

.. code-block:: text

   SIGNOFF PASS hhd: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS hhd_1_1: 31 passed; not applicable: antenna, rebuilt, levels
   hhd:     lock 2 of 2, goals 5 of 5, faults 7 of 7, record 20 of 20
   hhd_1_1: lock 1 of 1, frozen 8 of 8, goals 7 of 7, faults 9 of 9, record 20 of 20

Release 1.1 is commit 0032414. Its final DEF in this run had the digest of
run record-11 (sha256 b81da225...2d6f), and release 1.0's final DEF rebuilt in
the same run had release 1.0's (c2e90451...2bad), so both releases rest on the
layouts compared above.

DRC windows
-----------

Each sign-off run judges 47 of the die's 234 windows. The 1.1 layout was
drawn again with the 40 seeds that covered the die for release 1.0 (seeds 1
to 6, 9, 25, 28 to 32, 36, 38, 43, 46, 54, 62, 64, 67, 69, 75, 78, 80, 83, 85,
103, 107, 108, 114, 116, 118, 121, 128, 129, 133, 140, 153 and 161), each
``signoff run signoff/hhd_1_1.toml --only drc --seed N`` on 3 cores in the
project's build at commit 34ab730, whose 1.1 GDS is that of release-3 by its
DEF. With the default draw of release-3 that made 41 draws, every one PASS
with 0 violations and 16,608 to 21,362 markers in the stock classes.
``scripts/drc_windows.py`` counted the windows of their clips:

.. code-block:: text

   build/signoff/drc11-seed153: 47 clips, 47 windows, 2 new, union 233
   build/signoff/drc11-seed161: 47 clips, 47 windows, 1 new, union 234
   union 234 of 234 windows

Not checked
-----------

- Timing into and out of the SRAMs, power and IR drop rest on the macro's
  typical-only view and are estimates.
- The spares were not used in a metal-only change here, so their reach and
  drive are not measured.
- The open middles of macro columns 0 and 3 have no spare cluster.

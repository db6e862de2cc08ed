Release 1.0
===========

Release 1.0 is commit fbd4c85. From a clean clone of that
commit, placed beside the specification's lock so that the lock check runs,
``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` rebuilt synthesis, the
layout to GDS and the views, ran the whole sign-off command with the release
bars and then every check of the project's own. It took 13 min 49 s of wall
time. The sign-off command's summary:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 33 s
   PASS  slack        36 of 36 items passed, 77 s
   PASS  lvs          7 of 7 items passed, 102 s
   PASS  bench        16 of 16 items passed, 331 s
   PASS  coverage     3 of 3 items passed, 492 s
   PASS  gatesim      24 of 24 items passed, 496 s
   PASS  ir           2 of 2 items passed, 507 s
   PASS  drc          3 of 3 items passed, 540 s
   PASS  mutants      2 of 2 items passed, 569 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       7 of 7 items passed, 61 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS hhd: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   figures: bench_mpps=550.06 bench_latency_cycles=8 bench_read_wait_cycles=32882
     bench_mpps_298=298.02 bench_mpps_floor_epochs=545.76 synth_cells=12088
     die_area_um2=21673 core_area_um2=21029 cell_area_um2=2192 wire_length_um=1.7339e+05
     power_mw=46.749 period_ns=0.909 setup_slack_ns=0.027629 hold_slack_ns=0.004349
     timed_endpoints=14798 exceptions=10 excepted_endpoints=8 max_delays_ns=2.727

The other 17 checks (structure, design, placement, grid, equiv, parasitics,
electrical, corners, macros, crossings, routing, rtl, constrained, clocks,
exceptions, sdc, power) passed as well. N/A stands for reasons of the design:
no frozen configuration (this is not an ECO), no antenna rules in the kit, no
committed views to compare and no hardened block inside. The seven faults were
each caught, none by a crash:

.. code-block:: text

   verdict_valid_no_reset  the command exited with 2 and printed 'XCHECK FAIL verdict_valid is X'
   signoff_slack_lost      the command exited with 2 and printed "lose more slack than their stage's margin"
   scan_chain_cut          the command exited with 2 and printed 'SCAN FAIL chain 3'
   pin_off_west_edge       the command exited with 2 and printed 'port desc_valid is not on the west edge'
   rc_table_m3_ohms        the command exited with 2 and printed 'paths are estimated more than 10% off extracted delay'
   die_not_frozen          the command exited with 2 and printed 'not the 120.528 x 179.820 um fixed at RTL freeze'
   slvt_over_cap           the command exited with 2 and printed 'above 28%'

Every own check passed, each beside its bad input: floorplan and scan
targets on the placed and final layout, the four-state reset check, scan
shift through the 8 chains, the RC correlation (1.28% at most, 0.23% mean,
wire part 4.4% mean with the table) and the stage margins (place 292.6, tree
86.6 and routing 11.3 ps of loss against 345, 120 and 15).

The layout is that of the first full pass. The final DEF's digest is the one
of signoff-2, c2e90451...2bad. The GDS differs from the one that the 41 DRC
draws judged (2ca2d874...51b9) only in the dates that its header carries:
the files first differ at byte 18, and KLayout's ``LayoutDiff`` finds their
content identical. The DRC over every window therefore applies to the
release GDS.

First attempt
-------------

The first release run, at commit a44441a, failed on the faults check alone:

.. code-block:: text

   ERROR faults       5 of 7 items passed, 50 s
     error signoff_slack_lost: the command fails without the fault: "error "no endpoint slacks in $file" "
     error rc_table_m3_ohms: the command fails without the fault: [ERROR STA-1640] cannot read
       build/hhd/analysis/extract/route.spef: No such file or directory
   SIGNOFF FAIL hhd (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, rebuilt, levels

Both commands read files that ``make signoff`` built only after the sign-off
command, for its own checks, so in a clean checkout the planted copy had no
extraction and no stage slacks and the clean copy failed as well. The
trial of the faults had run in a working tree that held those files.
``make signoff`` now builds the extraction and the stage slacks before the
sign-off command, and the second run passed 7 of 7.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Faults
     - Verdict
   * - release-0
     - a44441a
     - 5 of 7, two commands fail on the clean copy
     - SIGNOFF FAIL
   * - release-1
     - fbd4c85
     - 7 of 7
     - SIGNOFF PASS

A run of ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean clone
of commit a44441a gave SIGNOFF PASS (28 passed) and wrote runs/signoff.csv
with the same figures as before, so the file did not change. That clone lay
outside the project's folder, so its lock check had nothing to compare (N/A).
A release cannot record, so the record was written in that run of its own.

Not run or not checked
----------------------

- The views are built and checked by their writer only. No committed view is
  compared by the sign-off command (``rebuilt`` is N/A).
- The GDS carries its write dates, so its digest changes with every build.

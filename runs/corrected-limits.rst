Closure against the corrected limits
====================================

The specification's limits were corrected after the SIGNOFF PASS run of the
first full pass (signoff-2, commit becae3c). With the project's copy not yet
renewed, the lock check failed. This record covers what the new limits
changed, what the sign-off command did with the old latency goal, the outline
fixed at freeze and the DRC windows judged over the whole die.

Limits
------

.. list-table::
   :header-rows: 1

   * - Limit
     - Before
     - After
     - On the signed-off layout
   * - Planned cells
     - 96,000
     - 24,200 (size check at most 36,300)
     - 12,088 synthesized cells
   * - Latency goal
     - ``bench_max_latency_cycles`` at most 9
     - ``bench_latency_cycles`` at most 9
     - 8
   * - Throughput at a 200GbE port's rate
     - no goal
     - ``bench_mpps_298`` at least 298.0
     - 298.02
   * - Die area
     - no goal
     - ``die_area_um2`` from 21,670 to 21,680
     - 21,673.34

The row ``planned_cells`` was taken off the pending list, since the planned
size now agrees with the plan's section Size.

The old latency goal
--------------------

We read report.json of the whole run from a clean checkout at commit 4309846,
which ran with the old limits. The bench prints one latency figure a run
(``FIGURE latency_cycles``, the largest latency of that run), and the
command reports it as ``bench_latency_cycles`` together with the least and
the largest over all runs, ``bench_min_latency_cycles`` and
``bench_max_latency_cycles``. All three read 8.0. The goals check judged the
old goal on that figure:

.. code-block:: text

   "figures": {... "bench_latency_cycles": 8.0, "bench_min_latency_cycles": 8.0,
               "bench_max_latency_cycles": 8.0, ...}
   "goals": {"status": "pass", "items": [...,
             {"name": "bench_max_latency_cycles", "status": "pass", "text": "8 (at most 9)"}]}

So the command measured the figure that the old goal named and judged it.
It did not pass a goal without a figure, and we found no fault of the
command here.

Outline
-------

The floorplan stage had sized the core from the synthesized area at every
run. It now takes the die and core stated in the flow's configuration (plan,
section Outline), reports the utilization that the netlist gives and stops
above 58%. On the freeze netlist the rebuilt floorplan database, DEF and
netlist are byte for byte those of the signed-off layout, so every later
stage kept its inputs and the layout did not change:

.. code-block:: text

   starting utilization 51.95% of the fixed core
   31450e3889b8136d5b9cc98ddf4c50166e1175cb833234ea00b3b408029a1f73  build/outline/floorplan/hhd.odb
   31450e3889b8136d5b9cc98ddf4c50166e1175cb833234ea00b3b408029a1f73  build/hhd/floorplan/hhd.odb

With the core width cut to 90.018 um in a scratch copy of the configuration,
the stage stopped as it should:

.. code-block:: text

   Error: floorplan.tcl, 22 the cells need 68.3% of the fixed 90.018 x 177.660 um core,
   above the 58% limit; the outline is fixed at RTL freeze

The floorplan check now also holds the placed and the final layout to the
frozen die and core. On the kept bad DEF it fails with
``die is 110.160 x 99.360 um, not the 120.528 x 179.820 um fixed at RTL
freeze``, and the sign-off command's fault ``die_not_frozen`` plants a die
6.48 um wider in the final DEF.

DRC windows
-----------

The kit's deck runs on clips of the GDS, one a window of the 13 by 18 grid
over the die (9.27 um by 9.99 um), and a run judges 47 of the 234 windows.
The draw leans towards windows with more shapes: over 147 seeds the windows
of the lane channels came up in half of all draws, while some windows over
the macros and along the north and east edges came up once or twice.

To choose seeds, we started a run for each of seeds 7 to 90 and 100 to 162
until it had written its 47 clips, noted which windows they covered and
stopped it. A stopped run judged nothing and counts for nothing here. Seeds
were then run in full, each taking the most windows not yet judged, until
the union covered the die. ``scripts/drc_windows.py`` names the window of
each clip as the one grid cell that every shape of the clip reaches, and
fails when a clip matches no window or several, or when a window is left
out. It failed as it should on the first seven draws, which left 114 windows
unjudged.

Every draw ran on the same layout, whose GDS and DEF digests each report
lists as those of the SIGNOFF PASS layout (GDS
``2ca2d874...51b9``). The draws were the default one of signoff-2 and the
seeds 1 to 6, 9, 25, 28 to 32, 36, 38, 43, 46, 54, 62, 64, 67, 69, 75, 78, 80, 83, 85, 103, 107, 108, 114, 116, 118, 121, 128, 129, 133, 140, 153 and 161: 41 runs in all, of ``signoff run signoff/hhd.toml --only drc
--seed N``, each with its own output folder, most of them on four cores and
three side by side.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - Runs
     - 41, every one PASS on drc
   * - Windows judged, union
     - 234 of 234 windows
   * - Markers outside the stock classes, largest in a run
     - 0
   * - Markers in stock classes, per run
     - 16,473 to 20,985 (not judged)
   * - Time per run
     - 376 s on average, 714 s at most

.. code-block:: text

   hhd: 47 clips, 47 windows, 47 new, union 47
   drc-seed1: 47 clips, 47 windows, 24 new, union 71
   drc-seed2: 47 clips, 47 windows, 17 new, union 88
   ...
   drc-seed29: 47 clips, 47 windows, 1 new, union 232
   drc-seed161: 47 clips, 47 windows, 1 new, union 233
   drc-seed25: 47 clips, 47 windows, 1 new, union 234
   union 234 of 234 windows

No window failed, so the flow was not changed and the whole sign-off did not
have to run again for DRC.

Close
-----

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean clone of
commit a44441a gave:

.. code-block:: text

   PASS  size         2 of 2 items passed, 34 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hhd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

with every own check passing. The goals were judged as ``550.06 (at least
550)``, ``8 (at most 9)``, ``298.02 (at least 298)`` and ``21673`` against
both bounds of the die area, and the size check read ``12076 cells (at most
36300), buffers and ties aside; 24200 planned``. The recorded figures equal
those already in runs/signoff.csv. That clone lay outside the project's
folder, so the lock had nothing to compare there. The release run (record
Release 1.0) compared it and passed.


Runs
====

Each row is one run of the flow at the commit named. WNS and TNS are setup at
SS with 5% OCV (10% on the SRAMs) and the specification's uncertainty; hold is
the worst hold slack at FF. Area counts cells and macros, fill and taps
aside. A dash means the stage had not been reached. The
records beside this file give the cause and fix for each run that decided
something.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Utilization
     - Area (um2)
   * - place-1 (`placement trial`_)
     - b3b16f9
     - Placement, ideal clocks
     - 0 (worst +9.2)
     - 0
     - -30 (ideal clocks, before hold repair)
     - 0
     - -
     - 54.2%
     - 11,397

   * - signoff-1 (`first full pass`_)
     - f7fc700
     - Whole sign-off, FAIL on structure, electrical, record
     - +10.4
     - 0
     - +3.1
     - 0
     - 0
     - 54.7%
     - 11,318
   * - signoff-2 (`first full pass`_)
     - becae3c
     - Whole sign-off, SIGNOFF PASS
     - +27.6
     - 0
     - +4.3
     - 0
     - 0
     - 54.5%
     - 11,321

   * - hold-1 (`hold margin trial`_)
     - 4309846 with a 12 ps hold margin
     - Five sign-off checks, all passed
     - +14.4
     - 0
     - +11.0
     - 0
     - 0
     - 54.8%
     - 11,366

   * - place-2 (`planned clock arrival trial`_)
     - 90dbdb9 with the SRAM lead planned at placement
     - Three sign-off checks, FAIL on hold
     - +24.5
     - 0
     - -1.5
     - 0
     - 0
     - 54.5%
     - not measured

   * - sram-hold-1 (`SRAM output hold under a faster macro`_)
     - a66f0f4, layout of signoff-2
     - Hold timing only, macro derated 20% and 30% below its view
     - -
     - -
     - FF +62.4 and +40.6, SS -9.5 and -31.3 (macro outputs)
     - -
     - -
     - -
     - -

   * - place-3 (`stage margin trial with planned clock latencies`_)
     - 540c6f3 with planned latencies for every clock group
     - Clock tree, not routed
     - +19.2 (after the tree)
     - 0
     - +5.1 (after the tree)
     - 9 tracks at placement's trial route
     - -
     - 54.5%
     - not measured

   * - drc-windows (`closure against the corrected limits`_)
     - 1827d21, layout of signoff-2
     - DRC only, 41 seeded draws, all PASS, 234 of 234 windows
     - -
     - -
     - -
     - -
     - 0 outside the stock classes
     - -
     - -

   * - record-1 (`closure against the corrected limits`_)
     - a44441a, clean checkout
     - Whole sign-off, SIGNOFF PASS, record written
     - +27.6
     - 0
     - +4.3
     - 0
     - 0
     - 54.5%
     - 11,321

   * - release-0 (`release 1.0`_)
     - a44441a, clean checkout
     - Release sign-off, FAIL on faults
     - +27.6
     - 0
     - +4.3
     - 0
     - 0
     - 54.5%
     - 11,321

   * - release-1 (`release 1.0`_)
     - fbd4c85, clean checkout
     - Release sign-off, SIGNOFF PASS
     - +27.6
     - 0
     - +4.3
     - 0
     - 0
     - 54.5%
     - 11,321

   * - trace-1 (`sign-off slack trace`_)
     - fbd4c85 layout, analysis at a62001e
     - Analysis of the final layout, no layout change
     - +27.6 (was read +17.3)
     - 0
     - not compared
     - 0
     - 0
     - 54.5%
     - 11,321

   * - eco-analysis-1 (`both results on the release 1.1 layout`_)
     - 6b1c63b, working tree
     - ECO layout of 1.1: RC correlation, stage margins, views
     - +27.0
     - 0
     - +4.0
     - 0
     - 0
     - 54.6%
     - 11,344

   * - record-11 (`release 1.1`_)
     - 4f80d77, clean checkout
     - Sign-off of 1.0 and of the 1.1 ECO, SIGNOFF PASS at both, figures recorded
     - +27.0
     - 0
     - +4.0
     - 0
     - 0
     - 54.6%
     - 11,344

   * - release-2 (`release 1.1`_)
     - fb42e8c, clean checkout
     - Release sign-off, 1.0 PASS, 1.1 FAIL on one planted fault
     - +27.0
     - 0
     - +4.0
     - 0
     - 0
     - 54.6%
     - 11,344

   * - release-3 (`release 1.1`_)
     - 0032414, clean checkout
     - Release sign-off of 1.0 and 1.1, SIGNOFF PASS at both
     - +27.0
     - 0
     - +4.0
     - 0
     - 0
     - 54.6%
     - 11,344

   * - joint-1 (`sign-off's input timing in every layout stage`_)
     - 14aee28, 1.0 flow with each gate input timed alone in every stage
     - Layout, views and margins, FAIL on the routing margin, sign-off slack
       and electrical checks passed
     - +28.6
     - 0
     - +5.3
     - 0
     - 0 (router's check)
     - 54.5%
     - 11,320

   * - views-timer-1 (`Liberty views timed as sign-off`_)
     - 8a52515, layouts of release-1 and release-3
     - Views and GDS of 1.0 and 1.1 written again, no layout change
     - +27.6 and +27.0 (layouts unchanged)
     - 0
     - +4.3 and +4.0
     - 0
     - 0
     - 54.5% and 54.6%
     - 11,321 and 11,344

   * - metal-1 and hhd_1_2-1 (`release 1.2`_)
     - 9b0b63a, project's build
     - Metal-only ECO of 1.2, its views and flow results, then sign-off, all
       checks passed but the record row
     - +26.7
     - 0
     - +4.0
     - 0
     - 0
     - 54.6%
     - 11,344

   * - views-1.2 (`release 1.2`_)
     - 9b0b63a, project's build
     - Hand-off views of 1.2 and the port tables of the integration notes
     - +26.7 (layout of metal-1)
     - 0
     - +4.0
     - 0
     - 0
     - 54.6%
     - 11,344

   * - record-12 (`release 1.2`_)
     - 09fc232, clean checkout
     - Sign-off of 1.0, the 1.1 ECO and the 1.2 metal-only ECO, SIGNOFF PASS at
       all three, figures recorded
     - +26.7
     - 0
     - +4.0
     - 0
     - 0
     - 54.6%
     - 11,344

   * - drc12 (`release 1.2`_)
     - 9b0b63a to 09fc232, project's build
     - DRC of the 1.2 layout in 40 seeded draws, all PASS, 234 of 234 windows
       with the default draw
     - -
     - -
     - -
     - -
     - 0
     - 54.6%
     - 11,344

   * - release-4 (`release 1.2`_)
     - 86c923d, clean checkout
     - Release sign-off, 1.0 and 1.1 PASS, 1.2 FAIL on one planted fault
     - +26.7
     - 0
     - +4.0
     - 0
     - 0
     - 54.6%
     - 11,344

   * - release-5 (`release 1.2`_)
     - 7e37aa4, clean checkout
     - Release sign-off of 1.0, 1.1 and 1.2, SIGNOFF PASS at all three
     - +26.7
     - 0
     - +4.0
     - 0
     - 0
     - 54.6%
     - 11,344

   * - views-timer-2 (`Liberty views timed as sign-off`_)
     - 9e60fd1, views of record-12's 1.2 layout
     - Port arcs of the 1.2 SS views against sign-off, both modes, all within
       1.0 ps
     - +26.7 (layout unchanged)
     - 0
     - +4.0
     - 0
     - 0
     - 54.6%
     - 11,344

   * - clock-spacing-1 (`release 1.2`_)
     - 9e60fd1, final DEF of record-12
     - Clock rule spacing of the 14 changed nets, passed, closest M6 0.082 um
       against 0.064 um
     - +26.7 (layout unchanged)
     - 0
     - +4.0
     - 0
     - 0
     - 54.6%
     - 11,344

   * - grade-1 (`release 2.0`_)
     - aaa0583, project's build, 400G grade without spares
     - Sign-off timing checks only, PASS
     - +26.3
     - 0
     - +1.6
     - 0
     - 0
     - -
     - -

   * - grade-2 (`release 2.0`_)
     - ecf4bac, project's build, spares in placement
     - Sign-off timing checks only, FAIL on one hold endpoint at a scan input
     - +16.3
     - 0
     - -3.3
     - 0
     - 0
     - -
     - -

   * - grade-3 and grade-full1 (`release 2.0`_)
     - 9ccd389 and before, project's build, ECO hold margin of 10 ps
     - Whole sign-off of the grade, every check passed but record (no rows
       yet)
     - +19.0
     - 0
     - +6.8
     - 0
     - 0
     - 54.8%
     - 11,378

   * - grade-trial-1 (`release 2.0`_)
     - 9ccd389, project's build, the grade's flow without spares
     - Routed and extracted for the stage margins, not signed off
     - -
     - -
     - -
     - 0
     - -
     - -
     - -

   * - record-13 (`release 2.0`_)
     - 5f9a6fc, clean checkout
     - Sign-off of 1.0, 1.1, 1.2 and the 400G grade, SIGNOFF PASS at all
       four, figures recorded (the grade's below)
     - +19.0
     - 0
     - +6.8
     - 0
     - 0
     - 54.8%
     - 11,378

   * - release-6 (`release 2.0`_)
     - 9060c92, clean checkout
     - Release sign-off of 1.0, 1.1, 1.2 and the 400G grade, SIGNOFF PASS at
       all four (the grade's figures below)
     - +19.0
     - 0
     - +6.8
     - 0
     - 0
     - 54.8%
     - 11,378

   * - drc20 (`release 2.0`_)
     - 9060c92, project's build
     - DRC of the grade in 40 seeded draws and the default draw, all PASS,
       234 of 234 windows
     - -
     - -
     - -
     - -
     - 0
     - 54.8%
     - 11,378

   * - sram-hold-2 (`release 2.0`_)
     - 4b7b167, project's build, final layout of the 400G grade
     - Hold timing only, macro derated 20% and 30% below its view
     - -
     - -
     - FF +61.3 and +39.5, SS -3.5 and -25.3 (macro outputs)
     - -
     - -
     - -
     - -

   * - base-1.2-sat, base-1.2-port, poll-1.2 (`release 1.3`_)
     - 72f6142 to ff8b256, project's build, final layout of release 1.2
     - Power only: 46.92 mW at saturation, 44.84 mW at the port's rate,
       44.72 mW with a read waiting
     - -
     - -
     - -
     - -
     - -
     - -
     - -

   * - lp-1 and lp-trial-1 (`release 1.3`_)
     - 72f6142 and later, project's build, timed tree
     - Final layout, sign-off timing checks only (lp-1); trial to final
     - +20.0 (router +10.7)
     - 0
     - +7.3
     - 0
     - 0 (router)
     - 54.9%
     - 11,398

   * - lp-2 and lp-full-1 (`release 1.3`_)
     - ff8b256 (flow), project's build, balanced tree
     - Whole sign-off of release 1.3, every check passed but record (no row
       yet)
     - +25.6
     - 0
     - +9.0
     - 0
     - 0
     - 54.9%
     - 11,392

   * - lp-trial-2 (`release 1.3`_)
     - ff8b256 (flow), project's build, no spares
     - Final layout, for the margins
     - router +17.4
     - 0
     - router +10.0
     - 0
     - 0 (router)
     - 54.8%
     - 11,385

   * - rate298-1 and poll-1.3 (`release 1.3`_)
     - 7b762cf, project's build, final layout lp-2
     - Whole sign-off of the port-rate stand-in (every check but record),
       27.18 mW; power with a read waiting, 31.42 mW
     - +25.6
     - 0
     - +9.0
     - 0
     - 0
     - 54.9%
     - 11,392

   * - sram-hold-3 (`release 1.3`_)
     - ff8b256, project's build, final layout lp-2
     - Hold timing only, macro derated 10%, 20% and 30% below its view
     - -
     - -
     - FF +57.8 and +36.0, SS -8.1 and -29.9 at 20% and 30% (macro outputs)
     - -
     - -
     - -
     - -

   * - record-14 and release-7 (`release 1.3`_)
     - 7b762cf and 0e9640e, clean checkouts beside the lock
     - Every release rebuilt with its DEF digest; release run PASS at hhd,
       hhd_1_1, hhd_1_2, hhd_400g, hhd_1_3 and the stand-in, FAIL at
       hhd_1_3_port on its three pending items
     - +25.6
     - 0
     - +9.0
     - 0
     - 0
     - 54.9%
     - 11,392

   * - drc13 (`release 1.3`_)
     - 0e9640e, project's build
     - DRC of release 1.3 in 41 seeded draws and the default draw, all
       PASS, 234 of 234 windows
     - -
     - -
     - -
     - -
     - 0
     - 54.9%
     - 11,392

   * - port-retry-1, mw0-retry-1 and gate-enables-1 (`release 1.3`_)
     - 651a2d7 and f1493de, project's build, final layout lp-2
     - Port-rate power check tried again with sign-off 1.6d, both refusals
       stand; gate trace PASS on the placed and final netlists, its case
       fails for lanes 4 and 5
     - -
     - -
     - -
     - -
     - -
     - 54.9%
     - 11,392

   * - record-15 and release-8 (`release 1.3`_)
     - 651a2d7 (empty build) and 4079b0f (release-7's build), clean
       checkouts beside the lock
     - Whole ``make signoff`` with --record, every layout rebuilt with its
       DEF digest and the record unchanged; release run PASS at hhd,
       hhd_1_1, hhd_1_2, hhd_400g, hhd_1_3 and the stand-in, FAIL at
       hhd_1_3_port on its three pending items
     - +25.6
     - 0
     - +9.0
     - 0
     - 0
     - 54.9%
     - 11,392

   * - port-record-1 and port-record-2 (`release 1.3`_)
     - d1931ee with the corrected port-rate limits, project's build, final
       layout lp-2
     - Port-rate configuration with --record: port-record-1 stopped after
       its IR check failed on a stale pending row; port-record-2 SIGNOFF
       PASS, 27.18 mW against 30, row ``power_mw`` recorded
     - +25.6
     - 0
     - +9.0
     - 0
     - 0
     - 54.9%
     - 11,392

   * - release-9 (`release 1.3`_)
     - c04a7b7, clean checkout beside the lock, empty build
     - Whole ``make signoff`` with --release, every layout rebuilt with its
       DEF and GDS digest; SIGNOFF PASS at hhd, hhd_1_1, hhd_1_2,
       hhd_400g, hhd_1_3 and hhd_1_3_port, make exit 0
     - +25.6
     - 0
     - +9.0
     - 0
     - 0
     - 54.9%
     - 11,392

   * - metal14-0 (`release 1.4`_)
     - working tree before 2ed516f (not in this history), scratch folder,
       stage scripts by hand
     - Metal-only attempt on 1.3's spares: 48 spares, clean route up to M5
       after 462 held nets were freed; missed timing at every lane
     - -698.9
     - -
     - -
     - 0
     - 0
     - 54.9%
     - -

   * - metal14-1 (`release 1.4`_)
     - 05b1ab7 (not in this history; its files other than documents are
       3ed4d78's), project's build, ``make addressed-metal-attempt``, 4 threads
     - The committed metal-only attempt; routing did not converge (3,384 to
       33,738 markers after freeing), stopped
     - -
     - -
     - -
     - -
     - 3,384 or more
     - -
     - -

   * - eco14-1 (`release 1.4`_)
     - 2ed516f (not in this history), project's build, start 1.3's final
       layout; rebuilt to the same digests by release-12 and release-13
     - Functional ECO of release 1.4: 39 patch cells and 4 repair buffers,
       93 nets routed by the stage, 143 differing from the start
     - +14.7 (stage)
     - 0
     - +10.1 (stage)
     - 0
     - 0
     - 54.9%
     - 11,396

   * - try14 and try14-port (`release 1.4`_)
     - 2ed516f (not in this history), project's build, final layout eco14-1
     - Whole sign-off of hhd_1_4 and hhd_1_4_port without the release bars;
       FAIL on the goal of 93 rerouted nets (143 found) and on the missing
       record rows, every other check PASS; 47.06 and 27.73 mW
     - +25.6
     - 0
     - +9.0
     - 0
     - 0
     - 54.9%
     - 11,396

   * - record14 and record14-port (`release 1.4`_)
     - 2ed516f (not in this history) with the goal at 143, project's build,
       final layout eco14-1
     - Whole sign-off with --record: SIGNOFF PASS hhd_1_4 (30 passed) and
       hhd_1_4_port (29 passed); the 1.4 rows of runs/signoff.csv
     - +25.6
     - 0
     - +9.0
     - 0
     - 0
     - 54.9%
     - 11,396

   * - reads-1.3 and rate298-1.4 (`release 1.4`_)
     - 2ed516f (not in this history), project's build
     - Power only: 1.3's final files on 1.4's reading run, 32.61 mW; 1.4's
       final files on ``+test=rate298``, 27.21 mW
     - -
     - -
     - -
     - -
     - -
     - -
     - -

   * - release-10 (`release 1.4`_)
     - 2ed516f (not in this history), clean checkout beside the lock, empty
       build
     - Whole ``make signoff`` with --release, stopped during release 1.3's
       layout once try14 showed that the goal on rerouted nets was wrong
     - -
     - -
     - -
     - -
     - -
     - -
     - -

   * - release-11 (`release 1.4`_)
     - 05b1ab7 (not in this history), clean checkout beside the lock, empty
       build
     - Whole ``make signoff`` with --release, every layout rebuilt with its
       DEF and GDS digest; SIGNOFF PASS at all eight configurations, make
       exit 0 after 2 h 12 min
     - +25.6
     - 0
     - +9.0
     - 0
     - 0
     - 54.9%
     - 11,396

   * - drc14 (`release 1.4`_)
     - 05b1ab7 (not in this history), project's build, final layout eco14-1
     - DRC only, 14 seeds beside the default draw: all clean, 115 of the 123
       windows that differ from 1.3 judged
     - -
     - -
     - -
     - -
     - 0
     - -
     - -

   * - release-12 (`release 1.4`_)
     - 3ed4d78, clean checkout beside the lock, empty build
     - Whole ``make signoff`` with --release: every layout rebuilt with its
       DEF and GDS digest, 1.4 with f2bccb1a... and 3f0ac6e7...; stopped in
       the first sign-off levels when the checks were extended
     - -
     - -
     - -
     - -
     - -
     - -
     - -

   * - survey14 and drc14-2 (`release 1.4`_)
     - 3ed4d78 (``signoff/hhd_1_4.toml`` as bad3dc2's), release-12's build,
       final layout of 1.4
     - DRC clips of 41 seeds without judging, then 8 draws on 3 cores for
       the 8 changed windows left: all clean, all 123 changed windows judged
     - -
     - -
     - -
     - -
     - 0
     - -
     - -

   * - release-13 (`release 1.4`_)
     - bad3dc2, clean checkout beside the lock, empty build
     - Whole ``make signoff`` with --release, every layout rebuilt with its
       DEF and GDS digest; SIGNOFF PASS at all eight configurations, make
       exit 0 after 1 h 15 min
     - +25.6
     - 0
     - +9.0
     - 0
     - 0
     - 54.9%
     - 11,396

   * - record14-2, record14-port-2 and power14-2 (`release 1.4`_)
     - bad3dc2, release-13's checkout and build
     - Sign-off of hhd_1_4 and hhd_1_4_port with --record (SIGNOFF PASS, 30
       and 29 passed, ``runs/signoff.csv`` unchanged), then the two power
       measurements, 4 threads each: 32.61 mW (1.3 files, reads) and
       27.21 mW (1.4 files, no reads), as before
     - +25.6
     - 0
     - +9.0
     - 0
     - 0
     - 54.9%
     - 11,396
   * - views-1.4 and int14 (`release 1.4`_)
     - c7b28be and e039214, the project's build
     - Releases 1.3 and 1.4 rebuilt with their digests, 1.4's views, port
       table and comparison with sign-off (within 0.80 ps), then sign-off's
       timing and IR groups alone (SIGNOFF PARTIAL, 9 groups passed) for the
       integration notes
     - +25.6
     - 0
     - +9.0
     - 0
     - -
     - 54.9%
     - 11,396

.. _placement trial: placement-trial.rst
.. _release 1.0: release-1.rst
.. _closure against the corrected limits: corrected-limits.rst
.. _SRAM output hold under a faster macro: sram-hold-derate.rst
.. _stage margin trial with planned clock latencies: margin-trial-2.rst
.. _planned clock arrival trial: planned-arrival-trial.rst
.. _hold margin trial: hold-margin-trial.rst
.. _first full pass: first-full-pass.rst
.. _sign-off slack trace: signoff-slack-trace.rst
.. _both results on the release 1.1 layout: eco-analysis.rst
.. _release 1.1: release-1.1.rst
.. _sign-off's input timing in every layout stage: joint-inputs-trial.rst
.. _Liberty views timed as sign-off: views-timer.rst
.. _release 1.2: release-1.2.rst
.. _release 2.0: release-2.0.rst
.. _release 1.3: release-1.3.rst
.. _release 1.4: release-1.4.rst

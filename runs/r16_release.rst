Run 16: release 1.4 of A0, B0, B1, B2, the 1 GHz grade and the compact derivative
=================================================================================

``make signoff SIGNOFF_FLAGS=--release`` was run once on a fresh clone of
commit ``a7103ac``, with an empty build folder, started at 03:31. It
synthesized the RTL, laid out A0 to GDS, ran B0's ECO, synthesized and laid
out the 1 GHz grade, laid out the compact derivative from A0's netlist,
applied B1's patch and ran B1's ECO on B0's database, applied B2's patch after
B1's and ran B2's change in metal alone on B1's database, all in 12 minutes.
It then ran the six whole sign-offs with ``--release`` at 4 threads each and
the compact's three drop runs beside the project's 47 own check steps. It took
151 minutes and ended::

   == signoff-b1
   SIGNOFF PASS aldhibah_rtr_b1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   == signoff-b2
   SIGNOFF PASS aldhibah_rtr_b2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   == signoff-compact-x25y0
   SIGNOFF PARTIAL aldhibah_rtr_compact_x25y0 (not signed off): 1 passed; not run: lock, design, ...
   56 passed, 0 failed

The six final DEFs are byte-identical to those of the recorded runs: A0's and
B0's to releases 1.0 to 1.3 (runs 06 and 07), the grade's to run 09, the
compact's to run 11, B1's to run 13 and B2's to run 15 (md5 ``85ab7648``,
``4664160e``, ``4fc20f50``, ``81e4451f``, ``0928f92d`` and ``02d9c624``). The
synthesized netlists of A0, the grade, B1 and B2 equal the working build's,
so A0, B0, B1, the grade and the compact keep their release-1.3 netlists and
DEFs byte for byte.

The schedule that the target wrote, with the sign-offs' start at 03:43::

   signoff-a0 starts at 03:43:05
   signoff-1ghz starts at 03:43:15
   signoff-1ghz ends at 04:22:46
   signoff-a0 ends at 04:25:17
   signoff-b0 starts at 04:28:05
   signoff-compact starts at 04:29:05
   signoff-b0 ends at 05:16:24
   signoff-b1 starts at 05:16:36
   signoff-compact ends at 05:28:07
   signoff-b2 starts at 05:28:16
   signoff-compact-x25y0 starts at 05:28:25
   signoff-compact-x25y0 ends at 05:37:20
   signoff-compact-x0y25 starts at 05:37:35
   signoff-compact-x0y25 ends at 05:45:48
   signoff-compact-x25y25 starts at 05:46:15
   signoff-b1 ends at 05:52:57
   signoff-compact-x25y25 ends at 05:54:38
   signoff-b2 ends at 06:02:12

This is the first whole release run on the schedule fixed after release 1.3
(``6253755``), with B2 added under the same rule. B1 waited at minute 47 while
B0 and the compact ran, and started when B0 ended; B2 waited behind it and
started when the compact ended; the drop runs, listed after B2, started only
after it, one at a time beside B1 and B2. No more than two whole runs ran at
once at any time. Memory was not sampled in this run, and no run was killed.
B1's and B2's whole runs passed within the release run itself.

.. list-table:: Steps of the release run
   :header-rows: 1

   * - step
     - result
   * - synthesis and layout of A0, the grade and the compact to GDS, B0's,
       B1's and B2's ECOs to GDS
     - done (DEFs byte-identical to runs 06, 07, 09, 11, 13 and 15)
   * - the 36 own steps of release 1.3 (SDC, floorplan, scan, reset, layout
       measures, supply, outline, spare cells, B1's model and patch mutants,
       views, M7 and port timing checks of A0, B0, B1, the grade and the
       compact, each with its failing case)
     - pass
   * - ``b2-measure``, ``b2-supply-check``
     - pass (hold buffers 3.15%, M7 55.87% free; B1's supply wiring kept)
   * - ``b2-spare-cells``, ``b2-mask-layers``, ``mask-layers-cases``
     - pass (39 cells used; V1 to M5 differ, all allowed), and the bad cases
       fail
   * - ``b2-model-test``, ``b2-elaborate``, ``b2-patch-mutants``
     - pass (63 tests; 8 and 12 groups; 82 mutants caught, none survived)
   * - ``views-b2``, ``m7-check-b2``, ``port-timing-b2``
     - pass
   * - ``signoff-a0`` with ``--release``
     - SIGNOFF PASS, 29 checks, record 18 of 18 (42 minutes)
   * - ``signoff-1ghz`` with ``--release``
     - SIGNOFF PASS, 29 checks, record 19 of 19 (40 minutes)
   * - ``signoff-b0`` with ``--release``
     - SIGNOFF PASS, 30 checks, record 19 of 19, frozen 10 of 10, goals 6 of
       6 (48 minutes)
   * - ``signoff-compact`` with ``--release``
     - SIGNOFF PASS, 29 checks, record 18 of 18, goals 4 of 4 (59 minutes)
   * - ``signoff-b1`` with ``--release``
     - SIGNOFF PASS, 30 checks, record 19 of 19, frozen 10 of 10, goals 6 of
       6 (36 minutes)
   * - ``signoff-b2`` with ``--release``
     - SIGNOFF PASS, 30 checks, record 18 of 18, frozen 10 of 10, goals 8 of
       8 (34 minutes)
   * - ``signoff-compact-x25y0``, ``-x0y25``, ``-x25y25``
     - ``ir`` passed in each (8 to 9 minutes each): VDD 1.75%, 2.37% and
       1.76%, VSS 1.37%, 1.47% and 1.51%, run 11's figures

What the records list as unchecked still holds: power, IR drop and the SRAM
paths rest on the SRAM's typical-only view, and the DRC deck samples part of
the die's windows.

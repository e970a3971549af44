Run 14: release 1.3 of A0, B0, B1, the 1 GHz grade and the compact derivative
=============================================================================

``make signoff SIGNOFF_FLAGS=--release`` was run once on a fresh clone of
commit ``e2fac0f``, with an empty build folder. It synthesized the RTL, laid
out A0 to GDS, ran B0's ECO, synthesized and laid out the 1 GHz grade, laid
out the compact derivative from A0's netlist, applied B1's patch and ran B1's
ECO on B0's database, all in 10 minutes, and then ran the five whole
sign-offs with ``--release`` at 4 threads each and the compact's three drop
runs beside the project's 36 own check steps. It took 118 minutes. The five
final DEFs are byte-identical to those of the recorded runs: A0's and B0's to
releases 1.0 to 1.2 (runs 06 and 07), the grade's to run 09, the compact's to
run 11 and B1's to run 13 (md5 ``85ab7648``, ``4664160e``, ``4fc20f50``,
``81e4451f`` and ``0928f92d``), and A0's and the grade's netlists to the
working build's.

The schedule the target wrote, with the sign-offs' start at 23:17::

   signoff-1ghz starts at 23:17:23
   signoff-1ghz ends at 23:54:06
   signoff-a0 starts at 23:17:24
   signoff-a0 ends at 23:56:43
   signoff-b1 starts at 00:04:23
   signoff-b1 ends at 00:17:42
   signoff-b0 starts at 00:02:23
   signoff-b0 ends at 00:42:54
   signoff-compact starts at 00:03:23
   signoff-compact ends at 00:55:23
   signoff-compact-x0y25 starts at 00:57:23
   signoff-compact-x0y25 ends at 01:05:46
   signoff-compact-x25y0 starts at 00:57:24
   signoff-compact-x25y0 ends at 01:05:49
   signoff-compact-x25y25 starts at 00:57:25
   signoff-compact-x25y25 ends at 01:06:02

A0 and the grade ended after 37 and 39 minutes, 10 minutes sooner than in
release 1.2, so both places were free when B0 (minute 45), the compact (46)
and B1 (47) reached their minutes, and the three whole runs started within two
minutes of each other. Memory, sampled once a minute, fell to 7.1 GB free, and
the kernel killed B1's run 13 minutes in, during its RTL check::

   PASS  rtl          6 of 6 items passed, 712 s
   make[1]: *** [Makefile:270: signoff-b1] Killed

The target's summary ended::

   failed steps: signoff-b1
   43 passed, 1 failed

Every other step passed, and each run printed its verdict in the log, the
three drop runs among them (``SIGNOFF PARTIAL``, with ``ir`` passed, since
they run ``--only ir``). B1's whole run with ``--release`` was run again on the
same build in the same clone, starting once B0's run had ended (00:43), beside
the compact's run and the drop runs:

::

   PASS  frozen       10 of 10 items passed, 216 s
   PASS  equiv        6 of 6 items passed, 225 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS aldhibah_rtr_b1: 30 passed; not applicable: antenna, rebuilt, levels, faults

It ended at 01:19 (36 minutes), with every figure within 2% of run 13's.

The release target now lets B1's run start only while at most one other run
is going, and starts runs in the order listed, so that the drop runs never
take B1's place (``6253755``). No whole release run has used that change yet.

.. list-table:: Steps of the release run
   :header-rows: 1

   * - step
     - result
   * - synthesis and layout of A0, the grade and the compact to GDS, B0's and
       B1's ECOs to GDS
     - done (DEFs byte-identical to runs 06, 07, 09, 11 and 13)
   * - the 27 own steps of release 1.2 (SDC, floorplan, scan, reset, layout
       measures, supply, outline, views, M7 and port timing checks of A0, B0,
       the grade and the compact, each with its failing case)
     - pass
   * - ``b1-measure``, ``b1-supply-check``
     - pass (hold buffers 3.15%; B0's supply wiring kept)
   * - ``b1-spare-cells``, ``spare-cells-cases``
     - pass (14.675 um), and the three bad cases fail
   * - ``b1-model-test``, ``b1-patch-mutants``
     - pass (34 tests; 146 mutants caught, none survived)
   * - ``views-b1``, ``m7-check-b1``, ``port-timing-b1``
     - pass
   * - ``signoff-a0`` with ``--release``
     - SIGNOFF PASS, 29 checks, record 18 of 18 (39 minutes)
   * - ``signoff-1ghz`` with ``--release``
     - SIGNOFF PASS, 29 checks, record 19 of 19 (37 minutes)
   * - ``signoff-b0`` with ``--release``
     - SIGNOFF PASS, 30 checks, record 19 of 19, frozen 10 of 10, goals 6 of
       6 (40 minutes)
   * - ``signoff-compact`` with ``--release``
     - SIGNOFF PASS, 29 checks, record 18 of 18, goals 4 of 4 (52 minutes)
   * - ``signoff-b1`` with ``--release``
     - killed for lack of memory (13 minutes in); run again on the same build:
       SIGNOFF PASS, 30 checks, record 19 of 19, frozen 10 of 10,
       goals 6 of 6 (36 minutes)
   * - ``signoff-compact-x25y0``, ``-x0y25``, ``-x25y25``
     - ``ir`` passed in each (8 minutes each): VDD 1.75%, 2.37% and 1.76%,
       VSS 1.37%, 1.47% and 1.51%, run 11's figures

What the records list as unchecked still holds: power, IR drop and the SRAM
paths rest on the SRAM's typical-only view, and the DRC deck samples part of
the die's windows.

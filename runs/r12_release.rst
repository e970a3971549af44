Run 12: release 1.2 of A0, B0, the 1 GHz grade and the compact derivative
========================================================================

``make signoff SIGNOFF_FLAGS=--release`` was run once on a fresh clone of
commit ``828b0d7``, with an empty build folder. It synthesized the RTL, laid
out A0 to GDS, ran the ECO to B0's GDS, synthesized and laid out the 1 GHz
grade, laid out the compact derivative from A0's netlist, and then ran the
four whole sign-offs with ``--release`` at 4 threads each beside the
project's 27 own check steps. It took 144 minutes. The four final DEFs are
byte-identical to those of the recorded runs: A0's and B0's to releases 1.0
and 1.1 (runs 06 and 07), the grade's to run 09 and the compact's to run 11
(md5 ``85ab7648``, ``4664160e``, ``4fc20f50`` and ``81e4451f``).

A run begins at its minute after the start and only while fewer runs than its
cap are running, so the compact's whole run waited for one of the first three
to end. The schedule the target wrote, with the sign-offs' start at 18:01::

   signoff-a0 starts at 18:01:16
   signoff-a0 ends at 18:49:30
   signoff-1ghz starts at 18:01:16
   signoff-1ghz ends at 18:52:54
   signoff-b0 starts at 18:46:16
   signoff-b0 ends at 19:48:16
   signoff-compact starts at 18:49:46
   signoff-compact ends at 19:59:52

Memory was sampled once a minute. The least left free was 17.8 GB, with A0
and the grade in their timing checks beside the own steps, and 19.7 GB while
all four whole runs overlapped. No run was killed.

The target's summary line read ``34 passed, 0 failed``, but three of those
steps did nothing. The compact's drop runs at the other three registrations
(``signoff-compact-x25y0``, ``-x0y25``, ``-x25y25``) come from a pattern rule,
and the targets were also declared phony, for which make skips pattern rules::

   == signoff-compact-x25y0
   make[1]: Nothing to be done for 'signoff-compact-x25y0'.

Make returned 0, and the summary counted the three as passed. This was found
by reading the log. The fix (``fd79f03``) keeps only the whole runs phony, and
a run now counts as passed only if its log ends in a ``SIGNOFF PASS`` or
``SIGNOFF PARTIAL`` verdict; the summary was seen to count a run that prints
no verdict as failed. The three drop runs were then run with the fixed target
on the same build in the same clone, pulled to ``fd79f03``, which changes
the Makefile alone::

   PASS  ir           2 of 2 items passed, 601 s
   SIGNOFF PARTIAL aldhibah_rtr_compact_x25y0 (not signed off): 1 passed; ...
   PASS  ir           2 of 2 items passed, 603 s
   SIGNOFF PARTIAL aldhibah_rtr_compact_x0y25 (not signed off): 1 passed; ...
   PASS  ir           2 of 2 items passed, 602 s
   SIGNOFF PARTIAL aldhibah_rtr_compact_x25y25 (not signed off): 1 passed; ...

Their drops equal run 11's: VDD 1.75%, 2.37% and 1.76%, VSS 1.37%, 1.47% and
1.51% at (25, 0), (0, 25) and (25, 25).

.. list-table:: Steps of the release run
   :header-rows: 1

   * - step
     - result
   * - synthesis and layout of A0, the grade and the compact to GDS, ECO to
       B0's GDS
     - done (DEFs byte-identical to runs 06, 07, 09 and 11)
   * - ``sdc-check``
     - pass (the six committed SDCs equal the generator's output)
   * - ``layout-check``, ``1ghz-layout-check``, ``compact-layout-check``
     - pass (the compact's die 19,785.1 um2 within its window, starting
       utilization 58.09%)
   * - ``checks``, ``1ghz-checks``, ``compact-checks``
     - pass (scan flush of 8 chains, reset unknowns, layout measures with
       their failing cases; hold buffers 3.16%, 4.82% and 3.52%)
   * - ``eco-measure``, ``supply-check``, ``supply-check-broken``
     - pass, and the broken case fails
   * - ``outline-check-1ghz``, ``outline-check-broken``
     - pass, and the moved pin is found
   * - ``views-a0``, ``-b0``, ``-1ghz``, ``-compact``, ``views-compare-broken``
     - pass, and the broken comparison fails
   * - ``m7-check-a0``, ``-b0``, ``-1ghz``, ``-compact``, ``m7-check-broken``
     - pass on the four abstracts, and the broken one fails
   * - ``port-timing-a0``, ``-b0``, ``-1ghz``, ``-compact``,
       ``doc-port-timing-broken``
     - pass, and the table is refused from a log without a figure
   * - ``signoff-a0`` with ``--release``
     - SIGNOFF PASS, 29 checks, record 18 of 18 (48 minutes)
   * - ``signoff-1ghz`` with ``--release``
     - SIGNOFF PASS, 29 checks, record 19 of 19 (52 minutes)
   * - ``signoff-b0`` with ``--release``
     - SIGNOFF PASS, 30 checks, record 19 of 19, frozen 10 of 10, goals 6 of
       6 (62 minutes)
   * - ``signoff-compact`` with ``--release``
     - SIGNOFF PASS, 29 checks, record 18 of 18, goals 4 of 4 (70 minutes);
       every figure equal to run 11's
   * - ``signoff-compact-x25y0``, ``-x0y25``, ``-x25y25``
     - skipped by make in the target (see above); run again with the fixed
       target: each ir check passed, with run 11's
       drops

What the records list as unchecked still holds: power, IR drop and the SRAM
paths rest on the SRAM's typical-only view, and the DRC deck samples part of
the die's windows.

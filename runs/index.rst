Runs
====

Each row is a run that decided something. Slack figures are at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV and the specification's uncertainty.
Area is standard-cell area without the SRAMs (2,341 um2 for the ten).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - overflow (tracks)
     - DRC
     - area (um2)
     - record
   * - 01
     - ``dbc1ae7``
     - global placement, 8 groups
     - -1,499 (scan ports); +98.2 functional
     - -19,200
     - not timed
     - 45
     - not run
     - 9,486 (synthesis)
     - ``r01_first_synthesis_and_placement.rst``
   * - 02
     - ``4f5b071``
     - global placement, 6 groups
     - +140.0
     - 0
     - not timed
     - 13
     - not run
     - 8,677 (synthesis)
     - ``r02_placement_6_groups.rst``
   * - 03
     - ``0c5abbe``
     - routed, GDS
     - +163.0 (flow's estimate)
     - 0
     - +23.2 SS, +7.0 FF
     - 0
     - 0 (router)
     - 10,720
     - ``r03_first_route.rst``
   * - 04
     - ``0c5abbe``
     - whole sign-off
     - +173.3
     - 0
     - +7.2
     - 0
     - 0 (deck)
     - 10,720
     - ``r04_first_signoff.rst``
   * - 05
     - ``90cc008``
     - whole sign-off with ``--record``, SIGNOFF PASS
     - +173.3
     - 0
     - +7.2
     - 0
     - 0 (deck)
     - 10,720
     - ``r05_recorded_signoff.rst``

   * - 06
     - ``458298e``
     - whole sign-off with ``--record`` at the head, SIGNOFF PASS
     - +198.1
     - 0
     - +8.0
     - 0
     - 0 (deck)
     - 10,740
     - ``r06_recorded_signoff_head.rst``

   * - 07
     - ``6bab016``
     - B0 ECO and its whole sign-off with ``--record``, SIGNOFF PASS
     - +198.0
     - 0
     - +4.7 (10 ps uncertainty)
     - 0
     - 0 (deck)
     - 10,745
     - ``r07_b0_eco.rst``

   * - 08
     - ``d6109d6``
     - release 1.0: ``make signoff`` with ``--release`` on a fresh clone, A0
       and B0 SIGNOFF PASS, 12 of 12 steps
     - +198.1 (A0), +198.0 (B0)
     - 0
     - +8.0 (A0), +4.7 (B0)
     - 0
     - 0 (deck)
     - 10,740 and 10,745
     - ``r08_release.rst``

   * - 09
     - ``63c0bbf``
     - the 1 GHz grade on A0's outline and its whole sign-off with
       ``--record``, SIGNOFF PASS
     - +76.3
     - 0
     - +5.2 (10 ps uncertainty)
     - 0
     - 0 (deck)
     - 11,399
     - ``r09_1ghz_grade.rst``

   * - 10
     - ``11d4f73``
     - release 1.1: ``make signoff`` with ``--release`` on a fresh clone, A0
       and the grade SIGNOFF PASS and 22 own steps passed; B0's sign-off
       killed for lack of memory and run again on the same build
     - +198.1 (A0), +198.0 (B0), +76.3 (grade)
     - 0
     - +8.0 (A0), +4.7 (B0), +5.2 (grade)
     - 0
     - 0 (deck)
     - 10,740, 10,745 and 11,399
     - ``r10_release.rst``

   * - 11
     - ``1bdc766``
     - the compact derivative, A0's netlist on a 3:2 outline a fifth smaller,
       and its whole sign-off with ``--record``, SIGNOFF PASS; its drop at
       the other three bump registrations with ``--only ir``, each within 3%
     - +200.5
     - 0
     - +7.2 (10 ps uncertainty)
     - 0
     - 0 (deck)
     - 11,074
     - ``r11_compact.rst``

   * - 12
     - ``828b0d7``
     - release 1.2: ``make signoff`` with ``--release`` on a fresh clone, the
       four configurations SIGNOFF PASS and 27 own steps passed; the compact's
       three drop runs skipped by make and run afterwards on the same build
     - +198.1 (A0), +198.0 (B0), +76.3 (grade), +200.5 (compact)
     - 0
     - +8.0 (A0), +4.7 (B0), +5.2 (grade), +7.2 (compact)
     - 0
     - 0 (deck)
     - 10,740, 10,745, 11,399 and 11,074
     - ``r12_release.rst``
   * - 13
     - ``9a960d6``
     - revision B1, a functional ECO on B0 (``OPEN`` registers, ``INFO``
       0xB106, 60 spare groups), and its whole sign-off with ``--record``,
       SIGNOFF PASS; 821 instances added or resized, 1 moved
     - +191.3
     - 0
     - +4.7 (10 ps uncertainty)
     - 0
     - 0 (deck)
     - 10,826
     - ``r13_b1_eco.rst``
   * - 14
     - ``e2fac0f``
     - release 1.3: ``make signoff`` with ``--release`` on a fresh clone, A0,
       B0, the grade and the compact SIGNOFF PASS, the compact's three drop
       runs passed and 36 own steps passed; B1's sign-off killed for lack of
       memory and run again on the same build, SIGNOFF PASS
     - +198.1 (A0), +198.0 (B0), +191.3 (B1), +76.3 (grade), +200.5
       (compact)
     - 0
     - +8.0 (A0), +4.7 (B0), +4.7 (B1), +5.2 (grade), +7.2 (compact)
     - 0
     - 0 (deck)
     - 10,740, 10,745, 10,826, 11,399 and 11,074
     - ``r14_release.rst``
   * - 15
     - ``5328da2``
     - revision B2, a change in metal alone on B1 (bit ``G`` of ``OPEN``,
       ``INFO`` 0xB206) from 39 of B1's spare cells, and its whole sign-off
       with ``--record``, SIGNOFF PASS; no cell added, removed, resized or
       moved, 85 nets rerouted, 8 masks changed
     - +191.2
     - 0
     - +4.7 (10 ps uncertainty)
     - 0
     - 0 (deck)
     - 10,826
     - ``r15_b2_eco.rst``
   * - 16
     - ``a7103ac``
     - release 1.4: ``make signoff`` with ``--release`` on a fresh clone, A0,
       B0, B1, B2, the grade and the compact SIGNOFF PASS, the compact's three
       drop runs passed and 47 own steps passed (56 of 56)
     - +198.1 (A0), +198.0 (B0), +191.3 (B1), +191.2 (B2), +76.3 (grade),
       +200.5 (compact)
     - 0
     - +8.0 (A0), +4.7 (B0), +4.7 (B1), +4.7 (B2), +5.2 (grade), +7.2
       (compact)
     - 0
     - 0 (deck)
     - 10,740, 10,745, 10,826, 10,826, 11,399 and 11,074
     - ``r16_release.rst``
   * - 17
     - ``bacbc47``
     - the deep-buffer derivative's first full pass: synthesized at full size
       (106,654 cells), laid out to GDS from its own floorplan, whole sign-off
       with ``--record`` SIGNOFF PASS (27 checks); not released
     - +165.2
     - 0
     - +9.6
     - 56 (placement); 11 above the adjusted capacity after the tree, with free tracks
     - 0 (deck)
     - 18,999
     - ``r17_deep.rst``
   * - 18
     - ``e46d91d``
     - scan flush and reset check with their failing cases on B0's, B1's and
       B2's own netlists, chains traced in A0's order; ``make signoff`` (not a
       release) on a fresh clone: six whole runs SIGNOFF PASS, three drop runs
       passed, 48 of 50 own steps (B1's and B2's model tests lacked
       ``pytest``, and passed once it was installed)
     - +198.1 (A0), +198.0 (B0), +191.3 (B1), +191.2 (B2), +76.3 (grade),
       +200.5 (compact)
     - 0
     - +8.0 (A0), +4.7 (B0), +4.7 (B1), +4.7 (B2), +5.2 (grade), +7.2
       (compact)
     - 0
     - 0 (deck)
     - 10,740, 10,745, 10,826, 10,826, 11,399 and 11,074
     - ``r18_revision_scan_checks.rst``

``signoff.csv`` holds the figures that run 06 recorded for A0
(``aldhibah_rtr``), run 07 for B0 (``aldhibah_rtr_b0``), run 09 for the
1 GHz grade (``aldhibah_rtr_1ghz``), run 11 for the compact derivative
(``aldhibah_rtr_compact``), run 13 for B1 (``aldhibah_rtr_b1``), run 15 for
B2 (``aldhibah_rtr_b2``) and run 17 for the deep-buffer derivative
(``aldhibah_rtr_deep``).

Run 10: release 1.1 of A0, B0 and the 1 GHz grade
=================================================

``make signoff SIGNOFF_FLAGS=--release`` was run once on a fresh clone of
commit ``11d4f73``, with an empty build folder. It synthesized the RTL, laid
out A0 to GDS, ran the ECO to B0's GDS, synthesized and laid out the 1 GHz
grade, and then started the three whole sign-offs with ``--release`` side by
side at 4 threads each, beside the project's own checks, and took 117
minutes. The three final DEFs are byte-identical to those of the recorded runs: A0's and B0's to release 1.0
(runs 06 and 07), and the grade's to run 09.

About half an hour into the sign-offs, with all three in their timing checks,
the machine's 47 GB ran out (280 MB left in one sample) and the kernel killed B0's
sign-off. The target's summary therefore counts ``signoff-b0`` as failed::

   == signoff-a0
   SIGNOFF PASS aldhibah_rtr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   == signoff-b0
   make[1]: *** [Makefile:98: signoff-b0] Killed
   == signoff-1ghz
   SIGNOFF PASS aldhibah_rtr_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   failed steps: signoff-b0
   24 passed, 1 failed

B0's whole sign-off was then run again with ``--release`` on the same build
in the same clone (``make signoff-b0 SIGNOFF_FLAGS=--release``), started
44 minutes after the other two, while they were in their constraint audits.
It passed, and memory stayed above 9.9 GB in the samples taken during its
timing checks::

   PASS  frozen       10 of 10 items passed, 439 s
   PASS  sdc          23 of 23 items passed, 5328 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS aldhibah_rtr_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. list-table:: Steps of the release run
   :header-rows: 1

   * - step
     - result
   * - synthesis and layout of A0 and the grade to GDS, ECO to B0's GDS
     - done (DEFs byte-identical to runs 06, 07 and 09)
   * - ``sdc-check``
     - pass (the four committed SDCs equal the generator's output)
   * - ``layout-check``, ``1ghz-layout-check``
     - pass (the grade's core equal to A0's, starting utilization reported)
   * - ``checks``, ``1ghz-checks``
     - pass (scan flush of 8 chains, reset unknowns, layout measures: hold
       buffers 3,950 and 6,499, 3.16% and 4.82%; each with its failing case)
   * - ``eco-measure``
     - pass (B0 hold buffers 3,962, 3.17% of cell area)
   * - ``supply-check``, ``supply-check-broken``
     - pass, and the broken case fails
   * - ``outline-check-1ghz``, ``outline-check-broken``
     - pass, and the moved pin is found
   * - ``views-a0``, ``views-b0``, ``views-1ghz``
     - pass (largest model difference in ``func`` and ``shift``: 0.37 and
       0.56 ps for A0 and B0, 0.34 and 0.73 ps for the grade)
   * - ``views-compare-broken``
     - fails as it must (10.10 ps with the grade's shift model on A0)
   * - ``m7-check-a0``, ``-b0``, ``-1ghz``, ``m7-check-broken``
     - pass on the three abstracts, and the broken one fails (2,720 shorts)
   * - ``port-timing-a0``, ``-b0``, ``-1ghz``, ``doc-port-timing-broken``
     - pass, and the table is refused from a log without a figure
   * - ``signoff-a0`` with ``--release``
     - SIGNOFF PASS, 29 checks, record 18 of 18
   * - ``signoff-1ghz`` with ``--release``
     - SIGNOFF PASS, 29 checks, record 19 of 19, goals 4 of 4
   * - ``signoff-b0`` with ``--release``
     - killed for lack of memory in the target; run again on the same build:
       SIGNOFF PASS, 30 checks, record 19 of 19, frozen 10 of 10,
       goals 6 of 6 (89 minutes)

The own checks ran in the first 45 minutes, and every failing case failed as
it must. The release target now starts the third sign-off 45 minutes after the
first two (``SIGNOFF_START_MIN`` in the ``Makefile``), as B0's second run was
started here; that change came after the release commit, and no whole release
run has been made with it yet. What the records list as unchecked still
holds: power, IR drop and the SRAM paths rest on the SRAM's typical-only view,
and the DRC deck sampled 52 of the die's 260 windows.

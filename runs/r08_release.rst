Run 08: release 1.0 of A0 and B0
================================

``make signoff SIGNOFF_FLAGS=--release`` was run once on a fresh clone of
commit ``d6109d6``, with an empty build folder. It synthesized the RTL, laid
out A0 to GDS, ran the ECO to B0's GDS, and then ran both whole sign-offs with
``--release`` side by side at 4 threads each, beside the project's own
checks. The whole target took 96 minutes. Both final DEFs are
byte-identical to those of runs 06 and 07, so every figure of those records
holds for the release::

   == signoff-a0
   SIGNOFF PASS aldhibah_rtr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   == signoff-b0
   SIGNOFF PASS aldhibah_rtr_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   12 passed, 0 failed

.. list-table:: Steps of the release run
   :header-rows: 1

   * - step
     - result
   * - synthesis, A0 layout to GDS, ECO to B0's GDS
     - done (A0 and B0 DEFs byte-identical to runs 06 and 07)
   * - ``layout-check``
     - pass (floorplan check and its failing cases)
   * - ``checks``
     - pass (scan flush of 8 chains, reset unknowns, A0 layout measures: hold buffers 3,950, 3.16%; each with its failing case)
   * - ``eco-measure``
     - pass (B0 hold buffers 3,962, 3.17% of cell area)
   * - ``supply-check``, ``supply-check-broken``
     - pass, and the broken case fails
   * - ``views-a0``, ``views-b0``
     - pass (port-pair comparison within 2 ps at every corner)
   * - ``m7-check-a0``, ``m7-check-b0``, ``m7-check-broken``
     - pass on both abstracts, and the broken one fails
   * - ``signoff-a0`` with ``--release``
     - SIGNOFF PASS, 29 checks, record 18 of 18
   * - ``signoff-b0`` with ``--release``
     - SIGNOFF PASS, 30 checks, record 19 of 19, frozen 10 of 10, goals 6 of 6

The release bars leave nothing open: there is no pending list, and the
``record`` check of each configuration compared its figures with
``runs/signoff.csv`` and passed. Side by side, the two whole runs ended
within 96 minutes of the start, build included, where alone they took 83 and
76 minutes, because each spends most of its time in two single-threaded
constraint audits. What the two records list as unchecked still
holds: power, IR drop and the SRAM paths rest on the SRAM's typical-only view,
and the DRC deck sampled 52 of the die's 260 windows.

Run 04: first whole sign-off of A0
==================================

The whole sign-off run (``signoff run signoff/aldhibah_rtr.toml``, both modes,
the slow, typical and fast corners) was made on the routed database of run 03.
It took 86 minutes at 8 threads, most of it in the constraint audit of each
mode, which traces the 1,544 ports one by one after the clock tree. Every
check of the design passed. The run failed only on ``record``, because
``runs/signoff.csv`` had no row yet::

   PASS  slack        42 of 42 items passed, 766 s
   PASS  clocks       16 of 16 items passed, 5146 s
   PASS  ir           2 of 2 items passed, 1933 s
   PASS  drc          3 of 3 items passed, 2081 s
   PASS  mutants      2 of 2 items passed, 2140 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for aldhibah_rtr: run once with --record, and commit it
   figures: ... power_mw=66.252 period_ns=1.1765 setup_slack_ns=0.17329 hold_slack_ns=0.007201 ...
   SIGNOFF FAIL aldhibah_rtr (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

A second whole run with ``--record`` was then made on a clean rebuild of
commit ``90cc008``, whose final DEF is byte-identical to this run's. It
passed (``r05_recorded_signoff.rst``).

.. list-table:: Violations by class, run 04
   :header-rows: 1

   * - class
     - count
     - worst figure
   * - setup
     - 0
     - +173.3 ps
   * - hold
     - 0
     - +7.2 ps
   * - transition, capacitance
     - 0
     - electrical 13 of 13
   * - clocks
     - 0
     - clocks 16 of 16
   * - DRC
     - 0
     - 36,172 markers in 15 rules that stock blocks also break, not judged
   * - LVS
     - 0
     - 7 of 7
   * - antenna
     - not applicable
     - the kit has no antenna rules
   * - IR drop, power
     - 0
     - 66.3 mW
   * - crossings, structure
     - 0
     - 7 of 7 each
   * - equivalence, RTL match
     - 0
     - 6 of 6 each
   * - gate simulation
     - 0
     - 24 of 24

What was not checked by this run: the DRC deck ran on 52 of the die's 260
windows, as the command samples a large die; power and IR drop rest on the
SRAM's Liberty, which is typical only, plus the specification's 2.5 mW for
each SRAM, so they are estimates; the timing of paths through the SRAMs rests
on the same typical-only view with a 10% derate and is an estimate too.

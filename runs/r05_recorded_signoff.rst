Run 05: recorded sign-off of A0
===============================

The whole sign-off was run again with ``--record`` on a clean checkout of
commit ``90cc008``, built from scratch with ``make final``. The final DEF of
this build is byte-identical to the one of run 04, and every figure came out
the same. With the figures written to ``runs/signoff.csv`` the ``record`` check
no longer fails::

   PASS  sdc          23 of 23 items passed, 5518 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS aldhibah_rtr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Main figures
   :header-rows: 1

   * - figure
     - value
   * - setup slack, ``func`` at SS, TT, FF
     - +173.3, +444.4, +512.2 ps
   * - hold slack, ``func`` at SS, TT, FF
     - +24.9, +12.4, +7.2 ps
   * - setup slack, ``shift`` at SS
     - +307.2 ps
   * - clock-pin slew at TT
     - 47.8 ps (limit 60)
   * - ``clk_core`` insertion at SS, TT, FF
     - 223, 165, 132 ps
   * - skew at port registers
     - 7.9 ps
   * - static IR drop
     - 2.08% (13.1 mV), limit 3%
   * - power on the workload
     - 66.3 mW, of which 45.7 mW in the SRAMs
   * - synthesized cells, placed cells
     - 63,529 and 74,166
   * - core and die area
     - 23,950 and 24,810 um2
   * - wire length
     - 517,035 um, of which 23,882 um on M7

The run took 92 minutes at 8 threads, of which about 75 were the constraint
audit of the two modes. The figures of power and IR drop and the timing of the
SRAM paths rest on the SRAM's typical-only view and are estimates, and the DRC
deck ran on 52 of the die's 260 windows, as the command samples a large die.

Run 18: scan flush and reset check on B0's, B1's and B2's own netlists
=======================================================================

The requirements name two own checks of a signed-off design: a scan shift
simulation through every chain, and a short four-state simulation in which no
control output is unknown after reset. ``make checks`` runs them on A0's final
netlist, and ``make 1ghz-checks`` and ``make compact-checks`` on the grade's
and the compact's. Until ``e46d91d`` no step of ``make signoff`` pointed them
at B0's, B1's or B2's netlist: ``CHECK_NETLIST`` and the chain list defaulted
to A0's, and B0's, B1's and B2's steps measured only the layout and compared
the supply, the spare cells and the masks. Each of the three ECOs changes
nets that are scan links in this design, since a scan flip-flop's QN net is
also the SI link of the next flip-flop of its chain: B0's repair buffers hold
paths, B1 hangs new loads on the QN nets of ``held_address``, the allocator's
``OPEN`` flags, the request synchronizer and ``access_done`` and reconnects the
D pins of ``read_low[5:0]``, and B2 hangs spare inverters on the QN nets of the
ten ``in_flight[6]`` registers and reconnects the D pin of ``read_low[6]``.
Equivalence holds ``scan_en`` at 0 and leaves ``scan_out`` out, and the
function benches run with ``scan_en`` at 0, so neither would see a broken
chain.

The steps
---------

``make b0-checks``, ``make b1-checks`` and ``make b2-checks`` run, on the
revision's final netlist (``6_final.v`` of its ECO's results):

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - target
     - what it does
   * - chain trace
     - ``scripts/scan_trace.py`` follows each ``scan_out[k]`` back through
       buffers and inverters to a register's QN pin and on through that
       register's SI pin, to ``scan_in[k]``, and each register's clock back
       through buffers, inverters and clock gates to a clock port. It writes
       the revision's chain list, which the flush and its failing case read,
       and each link with the cells it passes (``scan_links.txt``, since
       ``0adc262``). The order must be the one that A0 was stitched by
       (``scan_chains.txt`` of A0's results), which the test patterns use: a
       register out of place, a link that inverts or leads to another chain's
       input, a scan register off the chains or a chain on two clocks fails.
   * - ``scan-flush``
     - ``tests/netlist/scan_flush_tb.sv`` in Poppy with the kit's cell models,
       in shift mode: a 112-bit stream into every chain, read at
       ``scan_out`` after the chain's length
   * - ``scan-flush-broken``
     - the flush on a copy of the revision's netlist with the SI nets of
       register 1,000 of chains 1 and 4 swapped, which must fail
   * - ``scan-trace-broken``
     - the trace on a copy of the revision's netlist with the same swap, which
       must fail with chain 1 leading back to ``scan_in[4]`` and chain 4 to
       ``scan_in[1]``
   * - ``xcheck``
     - ``tests/netlist/reset_x_tb.sv`` from an unknown state: both resets,
       then traffic and register accesses; ``cell_out_valid``,
       ``credit_out_valid`` and ``csr_ack`` must never be unknown after their
       reset acts. For B1 and B2 also on their synthesized netlists (B0's is
       A0's, which ``make checks`` covers)
   * - ``xcheck-broken``
     - the check on a copy of the revision's final netlist with the core reset
       synchronizer's second stage cut from its reset, which must fail

Results
-------

The run of ``make signoff`` below gave, in ``build/eco/checks``,
``build/b1/checks`` and ``build/b2/checks``:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - item
     - B0
     - B1
     - B2
   * - chain order traced in the final netlist
     - A0's, 8 chains, 13,969 registers
     - A0's, 8 chains, 13,969 registers
     - A0's, 8 chains, 13,969 registers
   * - links passing buffers
     - 645 links, 767 buffers
     - 647 links, 769 buffers
     - 647 links, 769 buffers
   * - scan flush
     - PASS: chains of 1,991 and 1,992 registers and chain 7 of 28 each gave
       the 112 bits back
     - PASS, as B0
     - PASS, as B0
   * - reset check
     - PASS on the final netlist (``INFO`` read as 0xA006)
     - PASS on the synthesized and the final netlist (0xB106)
     - PASS on the synthesized and the final netlist (0xB206)
   * - crossed chains
     - flush: 2 of 8 chains failed, ``scan_out[1]`` gives ``scan_in[4]``'s
       pattern and ``scan_out[4]`` the inverse of ``scan_in[1]``'s; trace:
       each chain leads back to the other's input
     - as B0
     - as B0
   * - cut reset
     - 7,986 samples of an unknown control output, 6 register accesses stuck
     - as B0
     - as B0

The trace run by hand on A0's final netlist gives A0's order with 628 links
passing 750 buffers. The link lists, compared with ``diff``, show where the
ECOs touched the chains: B0 put one buffer on each of 17 links (10 of its hold
buffers, ``eco_hold``, and 7 of its transition repair's, ``load_slew``); B1
put its repair buffers ``load_slew12919`` (BUFx2) and ``load_slew12914``
(BUFx3) on the chain-7 links from ``u_csr.held_address[3]`` to
``held_address[2]`` and from ``held_address[0]`` to ``held_address[4]``; B2
changed no link, since its inverters are side loads of the ``in_flight[6]``
links and the ``read_low[6]`` D pin is off the chains. No check failed, so no
revision needed a repair.

The run of make signoff
-----------------------

``make signoff`` (without ``--release``; the release stays 1.4) was run once
on a fresh clone of ``e46d91d`` with an empty build folder, started at
15:12:16. It rebuilt the six designs in 10 minutes with the DEFs of release
1.4 byte for byte (A0 ``85ab7648``, B0 ``4664160e``, B1 ``0928f92d``, B2
``02d9c624``, the grade ``4fc20f50``, the compact ``81e4451f``), and took 134
minutes in all. Its schedule::

   signoff-a0 starts at 15:22:24
   signoff-1ghz starts at 15:22:34
   signoff-1ghz ends at 16:06:19
   signoff-b0 starts at 16:07:24
   signoff-compact starts at 16:08:24
   signoff-a0 ends at 16:08:53
   signoff-b0 ends at 16:44:24
   signoff-b1 starts at 16:44:25
   signoff-compact ends at 16:49:56
   signoff-b2 starts at 16:50:05
   signoff-compact-x25y0 starts at 17:02:24
   signoff-compact-x25y0 ends at 17:09:43
   signoff-compact-x0y25 starts at 17:10:04
   signoff-b1 ends at 17:17:00
   signoff-compact-x25y25 starts at 17:17:14
   signoff-compact-x0y25 ends at 17:17:31
   signoff-compact-x25y25 ends at 17:24:48
   signoff-b2 ends at 17:26:01

It ended ``57 passed, 2 failed``, ``failed steps: b1-model-test
b2-model-test``. Both failed because the new machine had no ``pytest``
(``No module named pytest``); ``make signoff`` does not install it, while
``.ci/run`` does. After ``python3 -m pip install pytest`` the two steps were
run again on the same build at 17:35 and passed (34 and 63 tests). The other
48 own steps passed, among them the three new ones, and:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - run
     - result
   * - ``signoff-a0``
     - SIGNOFF PASS, 28 checks, record 18 of 18 (46 minutes)
   * - ``signoff-1ghz``
     - SIGNOFF PASS, 28 checks, record 19 of 19 (44 minutes)
   * - ``signoff-b0``
     - SIGNOFF PASS, 29 checks, record 19 of 19, frozen 10 of 10, goals 6 of
       6 (37 minutes)
   * - ``signoff-compact``
     - SIGNOFF PASS, 28 checks, record 18 of 18, goals 4 of 4 (42 minutes)
   * - ``signoff-b1``
     - SIGNOFF PASS, 29 checks, record 19 of 19, frozen 10 of 10, goals 6 of
       6 (33 minutes)
   * - ``signoff-b2``
     - SIGNOFF PASS, 29 checks, record 18 of 18, frozen 10 of 10, goals 8 of
       8 (36 minutes)
   * - ``signoff-compact-x25y0``, ``-x0y25``, ``-x25y25``
     - ``ir`` passed in each (7 to 8 minutes each)

``lock`` is not applicable in a clone that has no copy of the locked limits
beside it, so each whole run counts one check fewer than in release 1.4's run;
``signoff run ... --only lock`` passed for all six configurations in the
working tree at 17:37. The machine's memory in use (total less available),
sampled every 30 seconds, peaked at 33.5 GB of 47 GB at 17:04, with B1's and
B2's whole runs and the first drop run under way.

CI
--

``.ci/run`` was run on a clean clone of ``5905ca6`` with an empty ``HOME``,
from 17:43 to 18:50 (67 minutes): 33 of 33 steps passed. The patch mutants
gave B1 196 (146 caught, 49 with an unchanged model, 1 proved equivalent, 9.6
minutes at 8 jobs), B2 93 (82 caught, 11 with an unchanged model, 8.5
minutes) and the deep-buffer derivative 449 (443 caught, 5 with an unchanged
model, 1 listed as unobservable, 32.7 minutes at 12 jobs), none surviving.

Not checked
-----------

The flush shifts only: it proves every chain whole and in A0's order, not
that a capture cycle loads the functional data, which the equivalence check
covers with ``scan_en`` at 0. Both simulations run the kit's cell models
without timing (``-nospecify``). The deep-buffer derivative's flush and reset
check (``make deep-checks``) are in its own run record (run 17), run at
``0861fda``.

Run 17: the deep-buffer derivative, first full pass
===================================================

The deep-buffer derivative ``aldhibah_rtr_deep`` doubles each input's buffer
to 128 entries (``fakeregfile_128x64``), adds a receiver-space register
``SPACE[o]`` for each output and makes the credit limits one for each output
and group (``doc/plan.rst``, Deep-buffer derivative). Its RTL, bench and model
changes are ``eco/deep.patch``, applied after B1's and B2's patches to copies
in ``build/deep``. It is synthesized with A0's settings under its own
constraints (B0's margins) and laid out anew from its own floorplan with
``make deep-TARGET`` (``flow/grade_deep.mk``). A0, B0, B1, B2, the grade and
the compact are unchanged.

The whole sign-off was run with ``--record`` on a clean checkout of commit
``bacbc47``, built there with ``make deep-sources deep-synth deep-final`` (34
seconds of synthesis and 9 minutes of layout at 8 threads). The final DEF
(md5 ``4953e63e``) is byte-identical to that of the first pass at ``bacdebf``.
``make signoff-deep SIGNOFF_FLAGS=--record`` took 103 minutes at 4 threads (the
line of ``lock``, not applicable there, is left out)::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 111 s
   PASS  placement    4 of 4 items passed, 113 s
   PASS  structure    7 of 7 items passed, 143 s
   PASS  design       14 of 14 items passed, 163 s
   PASS  grid         7 of 7 items passed, 183 s
   PASS  crossings    7 of 7 items passed, 566 s
   PASS  equiv        6 of 6 items passed, 927 s
   PASS  lvs          7 of 7 items passed, 996 s
   PASS  macros       7 of 7 items passed, 996 s
   PASS  electrical   13 of 13 items passed, 1508 s
   PASS  parasitics   3 of 3 items passed, 1515 s
   PASS  corners      11 of 11 items passed, 1526 s
   PASS  slack        42 of 42 items passed, 1531 s
   PASS  rtl          6 of 6 items passed, 2244 s
   PASS  coverage     3 of 3 items passed, 2405 s
   PASS  power        4 of 4 items passed, 2482 s
   PASS  bench        16 of 16 items passed, 3230 s
   PASS  ir           2 of 2 items passed, 3391 s
   PASS  routing      6 of 6 items passed, 4484 s
   PASS  gatesim      24 of 24 items passed, 5455 s
   PASS  exceptions   3 of 3 items passed, 5657 s
   PASS  clocks       16 of 16 items passed, 5660 s
   PASS  constrained  19 of 19 items passed, 5660 s
   PASS  sdc          23 of 23 items passed, 5662 s
   PASS  drc          3 of 3 items passed, 5931 s
   PASS  mutants      2 of 2 items passed, 6123 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS aldhibah_rtr_deep: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

A0, B0, B1, B2, the grade and the compact, rebuilt on a clean checkout of
``6d07f24`` (``make final eco 1ghz-final compact-final b1-eco b2-eco``, 21
minutes), keep release 1.4's final DEFs byte for byte (md5 ``85ab7648``,
``4664160e``, ``0928f92d``, ``02d9c624``, ``4fc20f50`` and ``81e4451f``).

No check failed, so there is no failing check to list by class. The clean
checkout stood apart from the locked limits, so ``lock`` was not applicable
there. ``signoff run signoff/aldhibah_rtr_deep.toml --only lock`` in the
project's own checkout passed (3 of 3). The mutant check's draw caught 29 of
30 and 20 of 20 control mutants, above its bars of 85% and 70%. Its survivor,
bit 6 of input 6's group-5 occupancy stuck at 0 in its decrement
(``rtr_alloc.sv``), is caught by the bench that followed the run (see
Function).

Sizes by unit
-------------

Synthesis gives 106,654 cells, SRAMs included, 25,024 of them flip-flops,
and 17,704.2 um2. Sign-off counts 106,644 (buffers and ties aside) against the
limit of 200,000. With each unit kept whole (``make deep-synth-units``):

.. list-table:: Cells (flip-flops) of one copy of each unit
   :header-rows: 1

   * - unit
     - copies
     - B2
     - derivative
   * - ``rtr_ingress`` with its SRAM
     - 10
     - 3,715 (946)
     - 7,677 (1,984)
   * - ``rtr_alloc``
     - 1
     - 17,306 (2,020)
     - 18,450 (2,160)
   * - ``rtr_csr``
     - 1
     - 4,102 (933)
     - 6,450 (1,460)
   * - ``rtr_xbar``
     - 1
     - 4,977 (820)
     - 5,030 (820)
   * - ``rtr_egress``
     - 10
     - 150
     - 150

Each input doubles, mostly in its free list and next-pointer array (128 x 7
bits each, with 128-to-1 read multiplexers). The register port grows by the 60
per-output limits and 10 ``SPACE`` registers.

Floorplan
---------

The outline is fixed from the first netlist that was laid out (105,311 cells
under A0's constraints) at 46% on a 3:2 core: 240.138 x 159.840 um, die
242.838 x 162.540 um (39,470.9 um2). The netlist of this run starts at 46.35%
on it. The reasons for the regions, the SRAM columns, the 12 um spine, the pins
and the grid are in ``doc/plan.rst`` (Deep-buffer derivative). In short, the
regions follow A0's data flow, with five 33.6 um SRAMs a side in two staggered
columns, pin edges towards the spine and at least 10 um clear before each.
Each input's free list and next-pointer array with their logic stand in a
box between its SRAM and the spine during global placement. The spine's width
comes from its measured routing demand, and A0's mesh holds the floorplan's
drop to 1.55% at all four registrations. The spare groups stand on a 12 by 8
grid.

Layouts on the way
------------------

.. list-table:: Layouts of the derivative (flow figures at SS)
   :header-rows: 1

   * - layout
     - netlist
     - settings
     - setup at placement (ideal clocks)
     - setup at the end (flow)
     - result
   * - 1
     - first synthesis, A0's constraints (105,311 cells)
     - A0's 24 um spine, scan-enable leaves of 24
     - not kept
     - +119.8 ps
     - sign-off's electrical check failed: 21 scan-enable leaves among the
       entry arrays at 103 to 123 ps of transition at SS, over 100 ps
   * - 2
     - the same
     - 12 um spine at 50%, scan-enable leaves of 16
     - loop 61 ps better than layout 1
     - +138.9 ps
     - not signed off
   * - 3 (this run)
     - the derivative's own constraints (106,654 cells)
     - as layout 2
     - -24.5 ps (loop)
     - +148.5 ps
     - SIGNOFF PASS, +165.2 ps

The builds of layouts 1 and 2 were not kept, and their figures are those of
their flow's final reports. The spine's width is justified in the plan: at 12
um the placed loop gained 61 ps against 24 um. A scan-enable leaf of 24 loads
a BUFx4 with 19 to 25 fF before the wire, so leaves now take 16.

Closure by path class
---------------------

Each class was timed at SS by the flow's stage reports of layout 3 (the
placed one with ideal clocks, the others propagated) and by sign-off:

.. list-table:: Worst slack by class, SS (ps)
   :header-rows: 1

   * - class
     - placement
     - after the tree
     - global route
     - final (flow)
   * - allocation loop
     - -24.5
     - +126.2
     - +126.6
     - +148.5
   * - head advance (128-to-1 successor selection)
     - +87.4
     - +128.6
     - +134.2
     - +152.7
   * - SRAM write
     - +188.8
     - +259.5
     - +244.2
     - +255.1
   * - SRAM read to the crossbar register
     - +380.5
     - +353.5
     - +351.0
     - +375.3
   * - cell and credit inputs
     - +450.3
     - +405.0
     - +384.7
     - +386.6
   * - cell and credit outputs
     - +446.7
     - +462.2
     - +456.1
     - +456.3
   * - register-port crossing into the core
     - +143.2
     - +138.0
     - +152.5
     - +198.4

Every class stood within 5% of the period (-59 ps) at placement, so no path
called for a change in the RTL before routing. Sign-off reads +165.2 ps in
``func`` and +216.8 ps in ``shift`` at SS, +431.0 ps at TT and +491.7 ps at
FF.

Global-route congestion
-----------------------

The global route of the placement overflowed by 56 tracks in 56 cells
(``make deep-congestion-map``, tiles of 6 um), all at the pin edges of the
inner SRAMs (ports 1 and 3 on the west, 6 and 8 on the east). None lies over
the spine or the port bands::

   126 ................................1........
   120 ........1.......................2........
   114 ........1.......................4........
   108 ................................1........
    66 ........3................................
    60 ........7.......................6........
    54 ........7.......................6........
    48 ........5.......................8........
    42 ........4................................

The global route after the tree exceeded the adjusted capacity on 11 gcell
edges by 11 tracks, all with free tracks, and the detailed route ended with no
violation.

Worst paths
-----------

The paths are those of ``make deep-path-report``, timed by OpenROAD on the
routed database with the sign-off run's parasitics at each corner. Its worst
setup path at SS reads 6.4 ps worse than sign-off's (+158.8 against +165.2
ps), and its worst hold at FF 0.2 ps worse.

.. list-table:: Worst setup path of each class, SS
   :header-rows: 1

   * - class
     - from, to
     - stages
     - launch and capture clock
     - slack
   * - allocation loop
     - ``u_alloc.open[7]`` to ``gen_input[1].gen_group[5].occupancy[7]``
     - 30
     - 256.2, 211.4 ps
     - +158.8 ps
   * - head advance
     - ``u_alloc.dequeue_group[21]`` to ``gen_port[7].u_ingress.head[38]``
     - 23
     - 254.8, 221.5 ps
     - +171.1 ps
   * - SRAM read
     - port 5's SRAM to ``u_xbar.out_data[60]``
     - 11
     - 270.7, 217.7 ps
     - +379.1 ps
   * - cell and credit inputs
     - ``cell_in_data[280]`` to ``gen_port[4].u_ingress.arrival_data[24]``
     - 5
     - ideal, 227.3 ps
     - +385.1 ps
   * - cell and credit outputs
     - ``gen_port[3].u_egress.cell_data[39]`` to ``cell_out_data[231]``
     - 2
     - 263.9 ps, ideal
     - +473.4 ps

The loop runs from an output's flags through the request and grant stages
into an occupancy count, as in A0. Its largest delays are the flip-flop's
(78.2 ps) and an OA332 (54.3 ps), and its launching clock arrives 44.8 ps
after its capturing one. The head advance ends in the 128-to-1 successor
selection, two AO32 stages behind a chain of OA332 and OA211 selects, and has
12.3 ps more slack than the loop. Every class keeps more than 13% of the period.

.. list-table:: Worst hold paths
   :header-rows: 1

   * - corner
     - class
     - from, to
     - slack
   * - SS
     - worst
     - ``gen_port[3].u_ingress.free_entry[591]`` to ``free_entry[658]``,
       a scan link
     - +28.7 ps
   * - SS
     - into the SRAMs
     - ``u_alloc.dequeue_valid[3]`` to port 3's SRAM
     - +71.1 ps
   * - SS
     - from the ports
     - ``credit_in_valid[1]`` to ``gen_port[1].u_egress.credit_valid``
     - +34.2 ps
   * - FF
     - worst
     - ``gen_port[9].u_ingress.next_entry[24]`` to ``next_entry[77]``, a
       scan link
     - +9.6 ps
   * - FF
     - from the register port
     - ``csr_wdata[15]`` to ``u_csr.held_data[15]``
     - +9.4 ps
   * - FF
     - into the SRAMs
     - ``gen_port[4].u_ingress.arrival_data[62]`` to port 4's SRAM
     - +9.9 ps
   * - FF
     - from the cell and credit ports
     - ``credit_in_valid[1]`` to ``gen_port[1].u_egress.credit_valid``
     - +11.5 ps

The worst hold paths are scan links inside the entry arrays, where the
capturing flip-flop's leaf comes 21.2 ps (FF) to 35.4 ps (SS) after the
launching one's. Sign-off reads +28.7, +17.9 and +9.6 ps at SS, TT and FF.

Clock tree, hold buffers and SLVT
---------------------------------

.. list-table:: Layout measures (``make deep-measure``)
   :header-rows: 1

   * - measure
     - value
     - limit
   * - ``clk_core`` insertion delay at SS
     - 170.1 to 238.5 ps, mean arrival 236.1 ps (sign-off)
     - under 300 ps
   * - clock-pin slew at TT (sign-off)
     - 48.9 ps
     - 60 ps
   * - port skew at SS (sign-off)
     - 11.3 ps
     - 58.8 ps
   * - hold buffers
     - 4,797 cells, 404.3 um2, 2.13% of the cell area
     - under 8%
   * - SLVT share
     - 2.11% (2,725 of 129,413 cells)
     - at most 28%
   * - M7 tracks left free
     - 52.76% (1,980 of 3,753)
     - at least 33.33%

The flow after the tree had 3,997 hold buffers (1.81%), and repair at global
route added 800. The SLVT share rose from 1.2% after the tree to 2.1%.

Utilization and spare cells
---------------------------

The layout holds 129,413 cells and 18,998.8 um2, 57.26% of the core with the
taps (46.35% at the floorplan). Its 808,272 um of wire include 43,466 um on
M7. The 96 spare groups take 109.2 um2 (0.57% of the cell area), and every
point of the rows lies within 14.463 um of a group (``make deep-spare-cells``,
``doc/spare_cells_deep.rst``).

Power and drop
--------------

On the workload (``+test=workload``, 8,653.6 ns) sign-off reads 80.1 mW:
44.7 mW in the SRAMs (an estimate from their typical-only views), 7.03 mW
in the clock network, 23.8 mW sequential and 4.6 mW combinational, with
3.26 mW of leakage among them. The clock
network came within 4% of the 6.8 mW that the floorplan's drop analysis
counted for it.

.. list-table:: Static drop at the two bump registrations
   :header-rows: 1

   * - registration (dx, dy)
     - VDD bumps, VSS bumps
     - VDD
     - VSS
     - run
   * - (0, 0), A0's
     - 15, 20
     - 1.42% (8.96 mV), at port 5's SRAM
     - 1.37% (8.65 mV), at a clock buffer
     - the whole sign-off
   * - (0, 25)
     - 20, 15
     - 1.29% (8.10 mV), at port 6's SRAM
     - 1.53% (9.61 mV), at port 0's SRAM
     - ``make signoff-deep-x0y25``, 29 minutes at 2 threads

All four stand at about half the 3% limit. The worst is VSS at (0, 25),
with 15 VSS bumps, at the north-west SRAM. The floorplan's analysis read
1.55% at worst over all four registrations.

Peak memory
-----------

``scripts/peak_memory.py`` sampled each run every 10 s (the drop run every
5 s). The whole sign-off peaked at 29.3 GB in its process tree and raised the
machine's use by 30.4 GB over its 103 minutes. The drop run at (0, 25) peaked
at 6.4 GB in its tree (+6.8 GB on the machine) over 29 minutes. Neither ran alone: the bench work of the derivative ran beside
both, with short bench runs and a function check of the sign-off at first and,
from the whole run's 58th minute, a patch-mutant run at 4 jobs, so the whole run's time (against 48 minutes at
``bacdebf``, beside a patch-mutant run at 4 jobs) is no figure for a quiet
machine. The memory of the process tree is what release 1.5's schedule
needs: at 29.3 GB the derivative's whole run leaves about 18 GB of this 47 GB
machine for anything beside it.

Function
--------

The bench of ``eco/deep.patch`` at ``6d07f24`` differs from that of the
recorded run (``bacbc47``) in three ways. It reads ``OPEN`` of every output
under full load, at ``SPACE`` 64 and over the long links, and judges each read
against the flags of every edge from C0 to C2; the patch mutants of the
receiver-full flag's next value, which every run of the earlier bench passed,
are caught there. Its gaps test fills every queue past 64 cells once (100
cells per input in each group in turn behind held credits), which catches the
sign-off draw's survivor. Its long-link test no longer compares the
receiver's peak of one group with the limit of 21: the bench's receiver
returns each credit 14 edges after its cell and never holds more than 14
cells, so that check could not fail. The RTL is unchanged, so the layout and
its sign-off stand; the bench figures of the recorded run are those of the
earlier bench.

The function checks of sign-off on this bench (``make deep-check-function``
on a clean checkout of ``2242df3``, 12 minutes at 4 threads) pass: design 14
of 14, bench 16 of 16 (``FIGURE cycles`` 8,318 against 7,358 in the recorded
run, throughput 544 Gb/s, long-link throughput 544 Gb/s, idle latency 6
cycles), lines 268 of 268 and branches 98 of 98, and mutants 30 of 30 (one
more proved equivalent) and 20 of 20 control mutants.

The patched model passes its 85 tests (``make deep-model-test``), and ``make
deep-elaborate`` elaborates the patched RTL at 128 entries with no error or
warning beyond the two that the released RTL gives. ``make
deep-patch-mutants`` judged the 449 mutants of the patched RTL lines in the
CI run below (61 minutes at 12 jobs): 442 caught, 5 whose verilated model
equals the unmutated one (constants that 128 entries and 6 groups switch off),
1 listed as unobservable and 1 survivor, a ``SPACE`` read with bit 0 stuck at
0 (``rtr_csr.sv``, line 261). Every ``SPACE`` value that the bench read back
was even. The range check now writes 1 and 127 first, and all 19 mutants of
that line are caught on the bench of ``eco/deep.patch`` at the
head (the patch-mutant check on that line alone). The whole set has not been
run again on that bench; CI runs it.

One mutant is not caught: the reset value of the allocator's receiver-full
flag inverted (``rtr_alloc.sv``, line 203). The flag keeps its reset value
only from the last edge of the core reset to the first edge after it, which
writes it anew without reading it. It is read only through ``OPEN`` into
``read_low``, which samples on an access, and the request synchronizer that
starts an access is held by the same reset, so the first access samples at
the third edge after the reset ends. No run can see it at the ports, and the
sign-off's bench may not reach inside the design. The mutant is listed with
this argument in ``eco/deep_unobservable.txt``, and the patch-mutant check
passes with it listed; the argument is not proved. The check fails when a
listed mutant is caught or no longer drawn: a caught mutant listed on a
one-line diff gave ``m001 LISTED BUT CAUGHT`` and ``patch mutants: FAIL``
(5.7 minutes at 2 jobs), an unparsed entry and an entry on a line without
that mutant failed at once, and ``make deep-unobservable-broken`` repeats the
last in CI. ``make deep-rtl-freeze-broken`` sees the freeze check fail on a
copy of the patched RTL with a line added.

CI
--

``.ci/run`` was run on a clean clone of ``2242df3`` with an empty ``HOME``
and took 120 minutes: 31 steps passed and 2 failed. ``deep-check-function``
failed because sign-off refused its output folder, which held files that an
earlier run of ``.ci/run`` in the same folder, stopped moments before, had
written there; run alone on a fresh clone of the same commit it passed (see
Function). ``deep-patch-mutants`` failed on the survivor above, which the
range check now catches. The B1 and B2 patch mutants took 17.7 and 18.2
minutes at 8 jobs. No whole CI run was made on the head before it landed;
CI's run of the landed head, ``f1a440e``, passed in 6,811 seconds (114
minutes).

Fault checks
------------

Each bench check and model test that the patch adds was run once on a faulty
copy of the patched RTL or of the model, on the bench of ``6d07f24`` with the
long-link peak check still in. The RTL faults were built into one copy and
chosen at run time by plusargs, each from the ``clk_core`` edge just before
the check that it targets, because the grant check stops a run after 20
mismatches. With no fault chosen, that copy passed all twelve runs. The
faulty copies were not kept.

.. list-table:: Bench checks of the patch, each on a faulty RTL copy
   :header-rows: 1
   :widths: 12 28 30 30

   * - test
     - check
     - fault
     - failing line
   * - workload
     - SPACE[o] of a long link read back
     - SPACE writes ignored, from 3300
     - ``SPACE[0] of a long link (0xf1) reads 64, expected 128 (clk_core edge 4200)``
   * - workload
     - LIMIT[o][0] of a long link read back
     - a LIMIT[g] write sets output 0 alone, from 3800
     - ``LIMIT[1][0] of a long link (0x38) reads 16, expected 21 (clk_core edge 4343)``
   * - workload
     - cells per output over a long link
     - requests to output 0 masked, edges 5500 to 5504
     - ``output 0 sent 995 cells in 1000 cycles over a long link (clk_core edge 6304)``
   * - workload
     - long-link throughput of 544 Gb/s
     - as above
     - ``long-link throughput 543.7 Gb/s is below 544 (clk_core edge 6304)``
   * - workload
     - OPEN under full load at SPACE 64
     - bit G set after every grant, edges 1300 to 1899
     - ``read of OPEN[0] (0x01) under full load returns 007f, the flags of no access edge from C0 to C2 (edge:flags 1421:003f ... 1434:003f) (clk_core edge 1464)``
   * - workload
     - OPEN under full load over a long link
     - as above, from 6200
     - ``read of OPEN[0] (0x01) under full load over a long link returns 007f, the flags of no access edge from C0 to C2 (edge:flags 6312:003f ... 6325:003f) (clk_core edge 6355)``
   * - random
     - per-output limits in the grant model
     - LIMIT[o][g] writes ignored
     - ``allocation cycle 1337, output 6: expected a grant to nothing, the tile sent input 4 group 2 (clk_core edge 1341)``
   * - random
     - SPACE in the grant model and the receiver bound
     - SPACE writes ignored
     - ``output 2: downstream buffer of 8 entries overflows with 9 cells (clk_core edge 1401)``
   * - errors
     - no credit while 128 entries stay full
     - a cell dropped for want of an entry returns a credit, edges 1100 to 1102
     - ``input 0 returned 1 credits while its 128 entries stayed full (clk_core edge 1369)``
   * - errors
     - DROP_FULL after 129 cells into 128 entries
     - 127 entries at each input
     - ``DROP_FULL[1] after 129 cells into 128 entries (0xd1) reads 2, expected 1 (clk_core edge 1411)``
   * - errors
     - LIMIT[g] of 65 taken
     - values above 64 refused, from 3400
     - ``LIMIT[2] after 65 (0x12) reads 10, expected 65 (clk_core edge 3738)``
   * - errors
     - LIMIT[g] of 129 refused
     - 129 taken, from 3400
     - ``LIMIT[3] after 129 (0x13) reads 129, expected 10 (clk_core edge 3928)``
   * - errors
     - ROUTE write of 0x0010 refused
     - tables judged on ``[3:0]``, edges 3400 to 3899
     - ``write of ROUTE[4][1] (0x61) returned 0, expected its old contents 5 (clk_core edge 3833)``
   * - errors
     - ROUTE of 9 taken after 10 and 0x0010
     - table writes of 9 refused, edges 3780 to 3829
     - ``ROUTE[4][1] after 10, 0x0010 and 9 (0x61) reads 5, expected 9 (clk_core edge 3976)``
   * - errors
     - SPACE, LIMIT[o][g] and LIMIT[g] after each range value
     - values judged on ``[7:0]``, from 4100
     - ``SPACE[4] after a write of 0100 (0xf5) reads 0, expected 128 (clk_core edge 5642)``, and the same for LIMIT[6][2], LIMIT[3] and LIMIT[8][3]
   * - errors
     - LIMIT[8][3] after a LIMIT[3] write
     - a LIMIT[g] write sets output 0 alone, from 4100
     - ``LIMIT[8][3] after a write of 0000 to LIMIT[3] (0xab) reads 10, expected 0 (clk_core edge 4452)``
   * - errors
     - SPACE and limits after writes with one bit above 7 set
     - values judged on ``[7:0]``, from 9250
     - ``SPACE[4] after writes with one bit above 7 set (0xf5) reads 3, expected 100 (clk_core edge 9499)``
   * - errors
     - ROUTE after writes with one bit above 7 set
     - tables judged on ``[3:0]``, from 9400
     - ``ROUTE[4][1] after writes with one bit above 7 set (0x61) reads 2, expected 5 (clk_core edge 9642)``
   * - errors
     - a SPACE of 0 stops its output
     - a SPACE of 0 bounds nothing, from 9700
     - ``output 4 sent a cell at SPACE[4] of 0 (clk_core edge 9824)``
   * - errors
     - OPEN with SPACE 0 and a cell waiting
     - as above
     - ``read of OPEN[4] (0x05) with SPACE[4] at 0 and a cell waiting returns 003f, expected 0040 (clk_core edge 9872)``
   * - errors
     - unused addresses past the new rows
     - reads of 0x28 + 16o + 6 and 0xfb return LIMIT[o][0], from 11000
     - ``unused 0xfb (0xfb) reads 10, expected 0 (clk_core edge 11159)``, and 0x2e, 0xbe
   * - errors
     - BAD_WRITE after saturation with SPACE and LIMIT[o][g] writes
     - SPACE writes above 128 not counted, from 18000
     - ``BAD_WRITE after saturation (0xf0) reads 195, expected 255 (clk_core edge 31928)``
   * - reconfig
     - LIMIT[g] reads LIMIT[0][g]
     - LIMIT[g] reads output 9, from 14400
     - ``LIMIT[1], which reads LIMIT[0][1] (0x11) reads 10, expected 21 (clk_core edge 14520)``
   * - reconfig
     - LIMIT[7][1] beside the long link's limits
     - a LIMIT[0][g] write sets every output, from 14150
     - ``LIMIT[7][1] beside the long link's limits (0x99) reads 21, expected 10 (clk_core edge 14567)``
   * - reconfig
     - long-link output at SPACE 128 and limits of 21
     - requests to output 0 masked, edges 15000 to 15002
     - ``output 0 at SPACE 128 and limits of 21 sent 597 cells in 600 cycles of one group (clk_core edge 15367)``
   * - reconfig
     - congested groups hold their own share
     - output 7's limits one higher, edges 15000 to 15009
     - ``congested group 0 holds 11 cells of output 7's receiver, its limit is 10 (clk_core edge 15367)``
   * - reconfig
     - each free group beside the congested ones
     - requests to output 7 masked, edges 15015 to 15029
     - ``group 3 beside three congested groups sent 195 cells in 600 cycles (clk_core edge 15367)``
   * - reconfig
     - free groups together at the link rate
     - as above
     - ``output 7's free groups sent 585 cells in 600 cycles beside three congested groups (clk_core edge 15367)``
   * - reconfig
     - OPEN with every group at 21 and 126 cells in flight
     - bit G set two cells below SPACE, from 15500
     - ``read of OPEN[0] (0x01) with every group at 21 and 126 cells in flight returns 0040, expected 0000 (clk_core edge 15668)``
   * - reconfig
     - OPEN after SPACE fell below the count
     - SPACE writes ignored, from 15650
     - ``read of OPEN[0] (0x01) after SPACE fell to 100 below the cells in flight returns 0000, expected 0040 (clk_core edge 15763)``
   * - reconfig
     - OPEN as credits bring the count down to SPACE
     - as above
     - ``read of OPEN[0] (0x01) with SPACE at 100 after a credit took the count to 125 returns 0000, expected 0040 (clk_core edge 15831)``
   * - reconfig
     - no cell until the count is below SPACE
     - as above
     - ``output 0 sent 1 cells at SPACE 100 while the count fell to 125 (clk_core edge 15831)``
   * - reconfig
     - OPEN with a 128-entry receiver full
     - bit G only at exactly 64 cells, as in B2, from 17900
     - ``read of OPEN[3] (0x04) with the receiver full of 128 entries returns 0000, expected 0040 (clk_core edge 18212)``
   * - reconfig
     - table check of SPACE[o]
     - SPACE reads 0, from 18400
     - ``SPACE[0] (0xf1) reads 0, expected 64 (clk_core edge 19350)``
   * - reconfig
     - table check of LIMIT[o][g]
     - LIMIT[o][g] reads 0, from 18400
     - ``LIMIT[0][0] (0x28) reads 0, expected 10 (clk_core edge 19064)``
   * - core_reset
     - SPACE[5] after the core reset
     - SPACE not reset by the core reset, from 2000
     - ``SPACE[5] after the core reset (0xf6) reads 100, expected 64 (clk_core edge 2316)``
   * - core_reset
     - LIMIT[5][2] after the core reset
     - LIMIT[5][2] not reset by the core reset, from 2000
     - ``LIMIT[5][2] after the core reset (0x7a) reads 30, expected 10 (clk_core edge 2363)``
   * - core_reset
     - SPACE at the first access after a core reset in traffic
     - SPACE not reset, from 6900
     - ``register 0xf7 at the first access after a core reset reads 100, expected 64 (clk_core edge 7261)``
   * - core_reset
     - LIMIT[o][g] and LIMIT[g] at the first access after a core reset in traffic
     - limits not reset, from 7300
     - ``register 0x8c at the first access after a core reset reads 30, expected 10 (clk_core edge 7690)``, then 0x11 reads 40
   * - csr_reset
     - SPACE[5] at the first access after a clk_csr reset
     - SPACE reset by the clk_csr reset, from 600
     - ``SPACE[5] at the first access after a clk_csr reset reads 64, expected 100 (clk_core edge 772)``
   * - csr_reset
     - LIMIT[5][1] at the first access after a clk_csr reset
     - limits reset by the clk_csr reset, from 600
     - ``LIMIT[5][1] at the first access after a clk_csr reset reads 10, expected 30 (clk_core edge 853)``
   * - gaps
     - 100 cells in every queue, entries past 64 and the wrap past 128
     - SRAM write address bit 6 held at 0, from 1750
     - ``output 1: group 3 payload 3588c069ae712f23 is no queue's next cell (input 8 group 3 at queue position 64) (clk_core edge 1821)``
   * - gaps
     - every queue's occupancy past 64
     - occupancy of input 6, group 5 loses bit 6 on a departure (the sign-off's survivor)
     - ``allocation cycle 3383, output 1: expected a grant to input 6 group 5, the tile sent nothing (clk_core edge 3387)``
   * - vectors
     - replay with per-output limits
     - LIMIT[o][g] writes ignored
     - ``vector line 30, input 2: expected no credit, the tile returned a credit of group 2 (clk_core edge 6770)``
   * - vectors
     - replay with per-output spaces
     - SPACE writes ignored
     - ``vector line 670, input 6: expected a credit of group 5, the tile returned no credit (clk_core edge 7410)``
   * - vectors
     - final reads of SPACE[o]
     - SPACE reads 0, from 8770
     - ``register 0xf1 after the vectors (0xf1) reads 0, expected 100 (clk_core edge 15329)``
   * - vectors
     - final reads of LIMIT[o][g]
     - LIMIT[o][g] reads 0, from 8770
     - ``register 0x28 after the vectors (0x28) reads 0, expected 28 (clk_core edge 12472)``
   * - vectors
     - refused writes of 0x0180 and 129
     - values judged on ``[7:0]``
     - ``register 0x39 after the vectors (0x39) reads 128, expected 29 (clk_core edge 12806)``
   * - every test
     - INFO revision byte 0xD0
     - INFO keeps B2's 0xB2
     - ``INFO reads b206, expected d0 in [15:8] and 0 in [7:4] (clk_core edge 118)``
   * - every test
     - INFO gives 6 to 8 groups
     - INFO gives 9 groups
     - ``INFO gives 9 groups, outside 6 to 8 (clk_core edge 118)``
   * - every test
     - receiver bound of each output and group
     - output 7's limits one higher, edges 15000 to 15009 (reconfig)
     - ``output 7: downstream holds 11 cells of group 2, limit 10 (clk_core edge 15006)``
   * - every test
     - receiver bound of each output's SPACE
     - SPACE writes ignored, from 15650 (reconfig)
     - ``output 0: downstream buffer of 125 entries overflows with 126 cells (clk_core edge 15771)``
   * - every test
     - a SPACE or LIMIT[o][g] write returns the old contents
     - SPACE writes return the new value, from 3300 (workload)
     - ``write of SPACE[0] (0xf1) returned 128, expected its old contents 64 (clk_core edge 3438)``

.. list-table:: Model tests of the patch, each on a faulty model copy
   :header-rows: 1
   :widths: 40 30 30

   * - test
     - fault
     - failing line
   * - ``test_one_group_at_reset_limit_runs_at_limit_over_round_trip[7-0.9]``
     - reset limit taken as 128 / G
     - ``assert 1.0 == 0.9 ± 0.01``
   * - ``test_cells_without_free_entry_are_dropped_without_credit``
     - 64 entries at each input
     - ``assert 66 == 2``
   * - ``test_cells_without_free_entry_are_dropped_without_credit``
     - a full drop returns a credit
     - ``assert not [(138, 0), (139, 0)]``
   * - ``test_register_writes_and_counters``
     - limit and space writes above 64 refused
     - ``assert 8 == 65``
   * - ``test_info_reads_the_derivative_revision``
     - INFO keeps 0xB2
     - ``assert 45574 == 53254``
   * - ``test_info_reads_the_derivative_revision``
     - the model builds above 8 groups
     - ``Failed: DID NOT RAISE ValueError``
   * - ``test_free_list_wraps_past_64_and_past_128``
     - freed entries handed out first (a stack)
     - ``assert {0, 1, 2, 3, 4, 5, ...} == {0, 1, 2, 3, 4, 5, ...}``
   * - ``test_space_and_limit_writes_take_0_to_128_and_count_the_rest`` (space, output_limit, limit)
     - values judged and stored on ``[7:0]``
     - ``AssertionError: 0x100`` in each case
   * - ``test_a_space_write_above_128_cannot_overflow_the_receiver``
     - as above
     - ``aldhibah_model.ModelError: downstream buffer of 64 entries overflows``
   * - ``test_route_writes_above_9_are_counted_on_all_16_bits``
     - tables judged and stored on ``[3:0]``
     - ``AssertionError: 0x10``
   * - ``test_limit_write_sets_every_output_and_its_read_gives_output_0``
     - a LIMIT[g] write sets output 0 alone
     - ``assert [21, 10, 10, 30, 10, 10, ...] == [21, 21, 21, 21, 21, 21, ...]``
   * - ``test_long_link_output_beside_a_congested_a0_class_output[True]``
     - as above
     - ``assert [10, 10, 10] == [21, 21, 21]``
   * - ``test_output_limit_binds_only_its_own_output``
     - a LIMIT[o][g] write sets every output
     - ``assert 3 == 10``
   * - ``test_long_link_output_beside_a_congested_a0_class_output[False]``
     - as above
     - ``assert [21, 21, 21] == [10, 10, 10]``
   * - ``test_space_holds_its_output_with_bit_g`` (40, 64, 128)
     - bit G only above SPACE
     - ``assert 0 == 64`` in each case
   * - ``test_space_of_0_stops_its_output``
     - as above
     - ``assert 0 == 64``
   * - ``test_space_write_below_the_count_holds_the_output_until_it_falls_below``
     - a SPACE write below the count refused
     - ``assert 63 == 64``
   * - ``test_space_and_limit_writes_bind_the_grant_two_edges_later``
     - a write made before the flags of its own edge
     - ``assert None == (0, 0)``
   * - ``test_space_write_shows_in_open_two_edges_later``
     - as above
     - ``assert 64 == 63``
   * - ``test_long_link_rate_follows_the_limit_over_a_round_trip_of_20`` (21, 20, 19)
     - limits stored in 4 bits
     - ``assert 0.25 == 1.0 ± 0.01``, ``assert 0.2 == 1.0 ± 0.01``, ``assert 0.15 == 0.95 ± 0.01``
   * - ``test_long_link_rate_follows_the_limit_over_a_round_trip_of_20[10-64-0.5]``
     - a group open at its limit (``<=``)
     - ``assert 0.55 == 0.5 ± 0.01``
   * - ``test_reset_values_after_a_core_reset``
     - SPACE kept through a core reset
     - ``assert [64, 64, 64, 64, 100, 64, ...] == [64, 64, 64, 64, 64, 64, ...]``
   * - the 7-group cases of the OPEN tests, 10 of 12
     - OPEN laid out for 6 groups whatever G
     - for example ``assert [63, 63, 63, 63, 63, 63, ...] == [127, 127, 12...127, 127, ...]``
   * - ``test_open_full_bit_is_0_with_limits_of_0[7]``
     - LIMIT[g] decoded for 6 groups
     - ``assert [64, 64, 64, 64, 64, 64, ...] == [0, 0, 0, 0, 0, 0, ...]``
   * - ``test_open_read_sees_a_credit_two_edges_after_it_is_sampled[7]``
     - credits judged at the edge that samples them
     - ``assert [1, 0, 0] == [0, 1, 0]``

The range check's reads after writes of 1 and 127, added after the CI run,
fail on the RTL copy whose ``SPACE`` read has bit 0 stuck at 0: ``SPACE[4]
after a write of 0001 (0xf5) reads 0, expected 1``.

Three checks were not made to fail. The long-link peak check could not fail
and is removed (see Function). The reconfiguration test's check that group 0
reaches 128 cells at output 3's ``SPACE`` of 128 is reached by no fault that
the grant check does not stop first: any fault that keeps the receiver below
128 leaves a cell that the grant model expects. The latency test's check of
one group at a limit of 7 predates the patch, which only indexes that limit by
output.

Scan flush and reset check
--------------------------

``make deep-checks`` ran A0's own checks on the derivative's netlists, on its
layout rebuilt at commit ``0861fda`` with ``make deep-sources deep-synth
deep-final`` (final DEF md5 ``4953e63e``, the one signed off above), at 4
simulation threads in 2 minutes:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - target
     - result
   * - ``scan-flush``
     - the final netlist, with the chain list of the layout's restitching by
       clock leaf (``scan_chains_cts.txt``): all 8 chains shifted 112 bits
       through, chains 0 to 6 of 3,568 or 3,569 registers on ``clk_core``,
       chain 7 of 37 on ``clk_csr``; 25,016 registers, the 25,024 flip-flops
       less the two reset synchronizers and the two handshake synchronizers
   * - ``scan-flush-broken``
     - SI nets of register 1,000 of chains 1 and 4 swapped in a copy of the
       final netlist: 2 of 8 chains failed, ``scan_out[1]`` carrying
       ``scan_in[4]``'s pattern after 3,568 shifts and ``scan_out[4]``
       ``scan_in[1]``'s, inverted, after 3,569
   * - ``xcheck``
     - synthesized and final netlists: ``cell_out_valid``,
       ``credit_out_valid`` and ``csr_ack`` known after reset, 20 cells and 20
       credits out of 20 cells in, ``INFO`` read 0xD006, ``LIMIT[0]`` 0x0004
   * - ``xcheck-broken``
     - the core reset synchronizer's second stage cut in a copy of the
       synthesized netlist: 7,987 samples of an unknown control output, 6
       register accesses stuck
   * - ``measure``, ``measure-cases``
     - as in the table above (SLVT 2.11%, M7 52.76% free, hold buffers
       2.13%, ``clk_core`` insertion 170.1 to 238.5 ps); each bad case failed
       its own measure

The flush shifts only, as for A0: a capture cycle is covered by the
equivalence check with ``scan_en`` at 0. Both simulations run the kit's cell
models without timing.

Layout
------

.. image:: ../doc/images/aldhibah_rtr_deep.png

The routed layout (``make deep-final deep-doc-picture``, M2 to M7): the two
staggered SRAM columns at each edge with their pin edges towards the spine,
the entry arrays between them and the middle, the allocator around the spine
at mid height, and the register port's pins at the south centre.

Not checked
-----------

- The derivative is not released: it has no die-area goal in the locked
  limits yet, and its closure and release follow.
- The SRAM's timing, power and drop are estimates from its typical-only views.
- The DRC deck ran on 85 of the die's 425 windows.
- Layouts 1 and 2 were judged from their flow reports; their builds were not
  kept and their sign-off was not run.
- The outline comes from the first netlist, 1,343 cells smaller than the one
  laid out; the starting utilization is 46.35% against the 46% planned.

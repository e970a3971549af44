Run 13: revision B1, a functional ECO on B0
============================================

Revision B1 adds the ``OPEN`` registers and ``INFO``'s revision byte 0xB1 as an
ECO on B0's routed database, with 60 spare groups for later changes in metal
alone (``doc/plan.rst``, Revision B1). The released RTL, bench and model are
unchanged, and ``eco/b1.patch`` holds B1's changes to copies of them. ``make
b1-eco`` makes the copies and the vectors, synthesizes B1's RTL afresh with A0's
settings (63,743 cells, the reference of the sign-off's equivalence),
synthesizes the patch alone and runs the ECO's three stages on a copy of B0's
final database in 1.5 minutes at four threads. Two builds from scratch gave the
same DEF (md5 ``0928f92d``).

The whole sign-off was run with ``--record`` on a clean checkout of commit
``9a960d6``, built there with ``make final``, ``make eco`` and ``make b1-eco``.
A0's and B0's DEFs came out byte-identical to release 1.2's (``85ab7648``,
``4664160e``) and B1's to the working build's. The run took 27 minutes at 8
threads::

   PASS  frozen       10 of 10 items passed, 248 s
   PASS  bench        16 of 16 items passed, 266 s
   PASS  equiv        6 of 6 items passed, 192 s
   PASS  rtl          6 of 6 items passed, 445 s
   PASS  electrical   13 of 13 items passed, 238 s
   PASS  slack        42 of 42 items passed, 242 s
   PASS  ir           2 of 2 items passed, 729 s
   PASS  drc          3 of 3 items passed, 860 s
   PASS  clocks       16 of 16 items passed, 1592 s
   PASS  sdc          23 of 23 items passed, 1594 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS aldhibah_rtr_b1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check found no change to the ports, the clock tree, the pins, their
order, the outline or V7 to M9, with the 60 spare flip-flops' clock pins
excepted by name (``frozen.except allows 60 changes``). The equivalence check
proved the final netlist equal to B1's fresh synthesis, and the RTL check
matched it to the patched RTL. The structure check took the four bits of
``csr_rdata`` that stay constant (9, 10, 11 and 14) as listed.

The patch
---------

The patch is the patched RTL's ``rtr_open_read`` synthesized between the
polarities of B0's registers (``eco/open_read_patch.sv``, ``make b1-patch``,
54 cells). The ECO script finds every object by name: the 60 flag registers
``u_alloc.open[k]``, the 8 ``held_address`` registers, the request synchronizer's
second stage and ``access_done`` (the access enable is rebuilt from them), the
six ``read_low`` registers whose inputs take the value, and the port buffer of
``csr_rdata[13]``, whose input net now also drives two new port buffers for bits
8 and 12 in place of their tie cells.

.. list-table:: Patch cells as placed
   :header-rows: 1

   * - cells
     - count
     - where
   * - ``eco_open_flag_k``, INVx1 (7 made SLVT and 2 made x2 by the first
       transition repair)
     - 60
     - beside each flag register in the allocator (x 80 to 130 um, y 63 to
       94 um)
   * - AO222, AO221, AO32, AO332 (first levels)
     - 24
     - between the flags and the decode, y 56 to 64 um
   * - AND4 and AND5 (address decode), INVx1
     - 14
     - x 94 to 98 um, y 40 to 50 um
   * - OR3, AND2, AO21 (last levels, access enable)
     - 16
     - y 30 to 56 um, the last beside ``read_low`` at y 30 um
   * - ``eco_output_csr_rdata_8``, ``_12``, BUFx2
     - 2
     - at the south edge beside their pins (x 103.6 and 105.5 um)

``build/b1/eco/results/asap7/aldhibah_rtr/b1/patch_places.txt`` lists each cell
with its place, and the layout picture below marks them.

Trials
------

Each trial ran the three stages (1.5 minutes), and was judged by the timing at
global route that the placement stage reports, by the global route's overflow
and by the flow's figures after the route:

.. list-table:: Trials (flow figures at SS; B0: loop +186.7 ps, worst transition 95.0 ps)
   :header-rows: 1

   * - trial
     - loop after the route
     - worst transition, pins over 100 ps
     - added
     - outcome
   * - 1: x1 inverters, B0's repair once
     - +179.3 ps
     - 115.9 ps, 37
     - 787
     - the decode's inputs (the inverters' wires of 20 to 45 um) break the limit
   * - 2: x3 inverters
     - +170.1 ps
     - 99.7 ps, 0
     - 783
     - the larger inverter's input costs the loop 16.6 ps
   * - 3: x1, a second repair on the global routes of the whole design
     - +136.4 ps at global route
     - 
     - 
     - the repair read B0's nets on global-route estimates, found 71
       transitions over the limit that the extraction does not show, and
       added 326 buffers and resized 126 cells; stopped at global route
   * - 4 (kept): x1, a second repair of the decode's nets alone on their global
       routes, every other net and cell held
     - +179.6 ps
     - 95.2 ps, 0
     - 820
     - 33 buffers on the decode's wires

The global route of every trial left no overflow and stored no congestion
marker, over the spine or elsewhere. At global route, with every net estimated
from its route, the loop of trial 4 reads +157.5 ps; B0's database, read once
the same way in a session of its own (an empty incremental global route and
the same report, not a make target), gave +166.0 ps. The loss comes from the added load and from rerouting
each flag's net to its inverter.

ECO counts
----------

::

   instances added      820 (116 patch cells, 660 spare cells, 0 hold buffers, 44 repair buffers)
   instances resized      1
   instances moved        1
   instances removed      2 (_112922__1, _112926__5)
   nets rerouted        299
   fillers kept       82528 of 83275, 995 new

.. list-table:: ECO counts against the goals
   :header-rows: 1

   * - figure
     - B1
     - goal
   * - instances added or resized (sign-off ``eco_cells_added_or_resized``)
     - 821 (820 and 1)
     - at most 2,000
   * - instances moved
     - 1
     - at most 500
   * - nets rerouted (sign-off's count, the ECO's own)
     - 356, 299
     -
   * - hold buffers, share of cell area
     - 3,962, 3.15%
     - under 8%

The sign-off counts the nets whose wiring differs from B0's, which includes
nets beside the changed ones that the router also moved; the ECO counts the
nets whose wires it destroyed.

The patch has 116 cells (54 of the decode, 60 flag inverters and two port
buffers), the spare groups 660, and the transition repair 44 buffers (33 of
them on the decode's wires); hold repair resized one cell and added none. The
two tie cells of ``csr_rdata[8]`` and ``[12]`` were removed. The one cell moved
and resized is a B0 hold buffer that the first transition repair upsized
(BUFx2 to BUFx4). ``make b1-measure`` counts 3,962 hold buffers, 340.97 um2,
3.15% of the 10,826.0 um2 of cells (B0: 3.17%), and finds SLVT at 1.54% and
55.87% of the M7 tracks free. ``make b1-supply-check`` finds every supply
segment and via of B0 in B1 and nothing else.

Worst paths
-----------

.. list-table:: Sign-off figures, B1 against B0's recorded run
   :header-rows: 1

   * - figure
     - B0
     - B1
   * - setup at SS, ``func``, ``shift``
     - +198.0, +328.7 ps
     - +191.3, +280.9 ps
   * - hold at SS, TT, FF (10 ps uncertainty)
     - +18.7, +10.4, +4.7 ps
     - +18.8, +10.2, +4.7 ps
   * - worst transition, SS
     - 93.9 ps
     - 93.9 ps
   * - clock slew at TT, port skew
     - 47.4, 6.1 ps
     - 47.4, 6.1 ps
   * - drop, VDD and VSS
     - 2.08% (worst rail)
     - 1.71%, 2.08%
   * - power on the workload (estimate)
     - 66.3 mW
     - 66.3 mW
   * - synthesized cells, placed cells
     - 63,529, 74,480
     - 63,743, 75,298

The ``shift`` mode's worst setup path is now the ``OPEN`` read from the held
address at SS (``u_csr.read_low[2]``), which the patch lengthens by one stage;
in B0 it was the register port's crossing into ``read_low`` through the same
multiplexer.

The stages below are from ``make b1-path-report`` (the flow's timing of the
final database at SS with 5% derates, which reads a few ps below sign-off).

``OPEN`` read from the flags, +736.6 ps: ``clk_core`` reaches
``u_alloc.open[40]`` at 241.6 ps; QN 331.6, ``eco_open_flag_40`` (INVx1) 341.8,
a repair buffer 383.9, AO32 440.8, AO221 486.5, OR3 550.5, AO21 597.1, and
``u_csr.read_low[4]/D`` at 598.0 ps against 1,334.6 ps required.

``OPEN`` read from the held address, +259.2 ps against the crossing's bound of
one core period: ``u_csr.held_address[1]`` QN at 77.0 ps, then B0's read
decode and multiplexer (20 stages, ``ROUTE`` and counter selection) to 866.8
ps, and the patch's last AO21 to ``u_csr.read_low[2]/D`` at 902.6 ps against
1,161.8 ps. The patch adds one stage (35.4 ps) to B0's path.

Allocation loop, +179.5 ps: ``u_alloc.open[50]`` QN at 332.8 ps (three loads,
one of them its new inverter), 33 stages of the request, grant and accept and
the occupancy update, and
``u_alloc.gen_input[9].gen_group[5].occupancy[5]/D`` at 1,160.9 ps against
1,340.5 ps.

Hold at FF, +4.7 ps at sign-off: the scan link from
``u_alloc.gen_input[3].gen_group[3].occupancy[2]`` to
``u_xbar.out_data[421]/SI``, B0's worst hold path, unchanged. At SS, +18.8 ps:
``credit_in_valid[8]`` through its input buffer to
``gen_port[8].u_egress.credit_valid/D``, as in B0. The flow's own timing reads
other ends within 1 ps of these (+5.1 ps at FF into
``gen_port[6].u_ingress.arrival_data[45]``, whose path is an input buffer and
two hold buffers), and no path of the patch is among them: the ``OPEN`` read
from the flags holds by +74.9 ps at FF.

Spare cells
-----------

``make b1-spare-cells`` reads the routed DEF and writes ``doc/spare_cells.rst``:

::

   groups             60 (00 to 59), 60 complete
   cells              660
   spare-cell area    68.23 um2, 0.63% of 10826.0 um2 of standard cells (taps, fill and decaps excluded)
   largest group box  3.078 x 4.050 um
   rows               1576 rows in 23 rectangles, 20541.6 um2
   largest distance   14.675 um at (151.632, 86.303) um, from group 37, 48
   spare cells: PASS

Every group is complete. The largest distance from a point of the rows to a
group is 14.675 um against 15 um, so 0.3 um is left. The test grid
(``tests/cases/spare_grid.def``) reads 14.185 um, with group 24 dropped 19.059 um
(fails), and with one cell missing the incomplete group fails
(``make spare-cells-cases``).

Function
--------

The patched bench keeps its 12 runs (2.3 s of simulation together). Line and
branch coverage are 100% (251 and 91), and the sign-off's mutants are caught
30 of 30 and 20 of 20. ``make b1-patch-mutants`` mutates each added or changed
RTL line of the patch: 196 mutants of 16 lines, 146 caught, none survived, 49
whose verilated model equals the unmutated one (all in the part that serves
more than 8 groups) and one proved equivalent (15.1 minutes at 4 jobs). With
the released bench, only its ``INFO`` byte changed and its vectors taken from
B1's copy, 14 mutants survive (the vectors' final ``OPEN`` reads catch the
rest) and one run fails without a mutant (the ``errors`` run's probe at 0x01),
so the check fails as it must (``make b1-patch-mutants-broken``, 18.4
minutes). The patched model passes its 34
tests, among them nine for ``OPEN``, each seen to fail on a faulty model.

Views
-----

``make views-b1`` passes its port-pair comparison (largest difference 0.37 ps
in ``func``, 0.56 ps in ``shift``), ``make m7-check-b1`` finds the 992 reserved
tracks open in the abstract with 0 violations, and ``make port-timing-b1``
gives B1's rows in ``doc/port_timing.rst``, equal to B0's.

Scan flush and reset check on B1's netlist
------------------------------------------

``make b1-checks`` (run 18, at ``e46d91d``) runs the scan flush through every
chain and the four-state check after reset on B1's final netlist, and the
four-state check also on B1's synthesized netlist, with the chain order traced
in the final netlist (``scripts/scan_trace.py``). The trace gives A0's order
for all eight chains, 13,969 registers; 647 links pass 769 buffers, two more
than in B0. B0's and B1's link lists (``scan_links.txt``, written since
``0adc262``) differ in two links of chain 7: those from
``u_csr.held_address[3]`` to ``held_address[2]`` and from ``held_address[0]``
to ``held_address[4]`` now pass the ECO's repair buffers ``load_slew12919``
(BUFx2) and ``load_slew12914`` (BUFx3). The new loads on the QN nets of the
allocator's flags, the request synchronizer and ``access_done``, and the
reconnected D pins of ``read_low[5:0]``, left every chain whole: each shifted
112 bits through its 1,991 or 1,992 registers (chain 7: 28).
``cell_out_valid``, ``credit_out_valid`` and ``csr_ack`` were known after reset
in both netlists, with ``INFO`` read as 0xB106. Each check failed on its bad
copy of B1's final netlist: with the scan inputs of register 1,000 of chains 1
and 4 swapped, the flush found ``scan_out[1]`` carrying ``scan_in[4]``'s
pattern and ``scan_out[4]`` the inverse of ``scan_in[1]``'s, and the trace each
chain leading back to the other's input; with the core reset synchronizer's
second stage cut from its reset, the four-state check counted 7,986 samples of
an unknown control output and 6 register accesses stuck.

Not checked
-----------

The part of the patched RTL that serves more than 8 groups (OPEN bits 8 and up)
is not built at 6 groups, so no test reaches it. The spare cells' spread leaves
0.3 um below the limit, and a grid of 12 by 7 would have left 2.6 um.

.. image:: ../doc/images/aldhibah_rtr_b1.png

The routed B1 database with the patch's cells marked in red and the spare
groups in cyan (``make b1-picture``).

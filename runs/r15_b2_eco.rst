Run 15: revision B2, a change in metal alone on B1
===================================================

Revision B2 adds bit ``G`` of ``OPEN[o]`` (the receiver full) and ``INFO``'s
revision byte 0xB2 in metal alone on B1's routed database, from B1's spare
cells (``doc/plan.rst``, Revision B2). The released RTL, bench and model and
B1's patch are unchanged, and ``eco/b2.patch`` holds B2's changes, applied
after B1's to copies in ``build/b2``. ``make b2-eco`` makes the copies and the
vectors, synthesizes B2's RTL afresh with A0's settings (63,178 cells, the
reference of the sign-off's equivalence; 13,977 registers, as in B1) and runs
the ECO's three stages on a copy of B1's final database in about 1.5 minutes
at four threads. Three builds gave the same DEF (md5 ``02d9c624``).

The whole sign-off was run with ``--record`` on a clean checkout of commit
``5328da2``, built there with ``make final``, ``make eco``, ``make b1-eco`` and
``make b2-eco``. A0's, B0's and B1's DEFs came out byte-identical to release
1.3's (``85ab7648``, ``4664160e``, ``0928f92d``) and B2's to the working
build's. The run took 27 minutes at 8 threads::

   PASS  frozen       10 of 10 items passed, 272 s
   PASS  bench        16 of 16 items passed, 232 s
   PASS  equiv        6 of 6 items passed, 213 s
   PASS  rtl          6 of 6 items passed, 576 s
   PASS  electrical   13 of 13 items passed, 245 s
   PASS  slack        42 of 42 items passed, 251 s
   PASS  routing      6 of 6 items passed, 674 s
   PASS  ir           2 of 2 items passed, 899 s
   PASS  drc          3 of 3 items passed, 875 s
   PASS  clocks       16 of 16 items passed, 1602 s
   PASS  sdc          23 of 23 items passed, 1604 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS aldhibah_rtr_b2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check, started from B1's final DEF with ``base_layers`` kept and
nothing excepted, found no cell, fill cell included, added, removed, resized
or moved, and no change to the ports, the clock tree, the pins, their order,
the outline or V7 to M9. Its figures are the goals: cells added, removed,
resized and moved 0 each, and 85 nets rerouted by its count (the 78 that the
ECO opened and 7 neighbours that the router moved to make room). The equivalence check proved
the final netlist equal to B2's fresh synthesis, and the RTL check matched it
to the patched RTL. The structure check took the four bits of ``csr_rdata``
that stay constant (8, 10, 11 and 14) as listed.

The change
----------

``eco/b2_map.tcl`` finds every object by name or by connection on a copy of
B1's final database. The ten in-flight registers of bit 6
(``u_alloc.gen_output[o].in_flight[6]``) and ``u_csr.read_low[6]`` are found
by name, the access enable as the input shared by B1's six AO21 gates ahead of
``read_low[5:0]``, and each output's select at the product term that its six
flags enter in B1's AND-OR gates (through a repair buffer where the flag has
one). Nine outputs have a select net of their own; output 7's exists only
inside its six AO32 gates, as ``eco_decode_009 & net12592``, and is built
from a spare NAND2 and inverter. Every other cell of the change is a spare of
the named group:

.. list-table:: Spare cells of the change, as connected
   :header-rows: 1

   * - gate
     - spare
     - place (um)
     - function
   * - ``full_0`` to ``full_9``
     - ``spare_54_inv1``, ``44_inv1``, ``34_inv1``, ``44_inv0``, ``34_inv0``,
       ``45_inv1``, ``46_inv0``, ``45_inv0``, ``47_inv0``, ``46_inv1``
     - 2.5 to 19.5 from their registers
     - ``in_flight[6]`` of each output
   * - ``select_7_n``, ``select_7``
     - ``spare_25_nand0``, ``spare_25_inv0``
     - 104.1, 54.4
     - output 7's select
   * - ``term_24``, ``term_0``, ``term_1``
     - ``spare_24_aoi``, ``24_nand0``, ``24_nand1``
     - 86.6, 54.1
     - terms of outputs 2 and 4, 0, 1
   * - ``term_36``, ``term_9``
     - ``spare_25_aoi``, ``25_nand1``
     - 105.5, 54.1
     - terms of outputs 3 and 6, 9
   * - ``term_57``, ``term_8``, ``any_578``
     - ``spare_35_aoi``, ``35_nand0``, ``35_nand1``
     - 105.3, 75.2
     - terms of outputs 5 and 7, 8, and their OR
   * - ``any_369``, ``none_356789``
     - ``spare_15_nand0``, ``15_nor0``
     - 104.1, 32.8
     - OR of outputs 3, 5 to 9
   * - ``any_024``, ``any_1``, ``none_0124``, ``full_selected``,
       ``read_next_6_n``
     - ``spare_14_nand0``, ``14_inv0``, ``14_nor0``, ``14_nand1``, ``14_aoi``
     - 86.6, 32.8
     - OR of all ten, enabled into ``read_low[6]``'s next state
   * - ``read_next_6``
     - ``spare_04_inv1``
     - 84.9, 12.0
     - to ``u_csr.read_low[6]/D``
   * - select repair
     - ``spare_24_buf``, ``25_buf``, ``14_buf``
     - at 13.0, 14.1 and 24.9 um from their drivers
     - take every load of ``eco_decode_012``, ``_018``, ``_019``
   * - repeaters
     - ``spare_54_buf``, ``43_buf``, ``44_buf``, ``34_buf``, ``36_buf``,
       ``46_buf``, ``45_buf``, ``35_buf``
     - on the way from the registers, and group 35 to 15
     - long nets of the in-flight bits of outputs 0 (twice), 1, 3, 6, 8
       and 9, and ``eco_any_578``

In all 39 spare cells (13 INVx1, 9 NAND2x1, 2 NOR2x1, 4 AOI22x1, 11 BUFx2) in
14 groups. ``INFO``'s bit 9 takes B1's port buffer ``eco_output_csr_rdata_8``
and bit 8 takes bit 9's tie cell: the two port nets exchange their drivers.
``build/b2/eco/results/asap7/aldhibah_rtr/b2/spare_map.txt`` lists each cell
with its place and nets, and the layout picture below marks them.

Mappings
--------

Each mapping ran the mapping stage (20 seconds) and was judged by the
budget table on placement and global-route estimates and the timing on global
routes, beside B1's extracted and global-route figures of the same nets.

.. list-table:: Mappings, figures on global routes at SS
   :header-rows: 1

   * - mapping
     - outcome
   * - 1: each gate to the free spare nearest the mean of its pins
     - stopped in the stage: the gates spread over groups 23 to 47, and
       ``eco_term_8`` ran 40.8 um from its NAND2 with no free BUFx2 in reach
   * - 2: the selection in the three groups nearest the decode (25, 24, 35),
       the OR tree south through 15 and 14
     - every new net at or under 87 ps, but B1's AND5x1 selects rose from 86.1,
       81.1 and 85.2 ps to 129.3, 120.8 and 107.9 ps with their branches of
       12 to 15 um
   * - 3: mapping 2 with a spare BUFx2 at the driver of each select above
       90 ps on placement estimates
     - every new and changed net at or under 87.1 ps; worst transition 116.1
       ps at ``_072290_/A``, B1's own figure at this estimate (B1's
       extraction reads 95.2 ps worst); loop +157.2 ps against B1's +157.4 ps

Mapping 3 was routed. Without the nets' own routing layers the detailed route
took 38 of the 78 nets onto M5 to M7 (``eco_full_5`` ran 12 um up M7), so each
opened net gets M2 to M4 as its routing range and is routed first
(``tools/b2_net_layers.tcl``, ``tools/b2_detailed_route.tcl``); a detailed
route with M4 as the top layer routed the whole design anew and was stopped.
The detailed route then took 4 seconds and left no violation, and only
``INFO``'s two port nets reach M5, at their pins.

Each new net
------------

``make b2-path-report`` lists each rerouted net with its driver, routed length
and extracted slew at SS (``net_report.txt``). The in-flight bits, their
repeaters and the tree, against their budgets:

::

   net                    driver             cell        routed  budget  loads   slew SS
   eco_full_0             spare_54_inv1      INVx1        2.4 um   25 um      1   23.3 ps
   eco_full_0_r4          spare_54_buf       BUFx2       39.8 um   60 um      1   36.7 ps
   eco_full_0_r4_r7       spare_43_buf       BUFx2       59.6 um   60 um      1   72.0 ps
   eco_full_1_r3          spare_44_buf       BUFx2       44.8 um   60 um      1   56.6 ps
   eco_full_2             spare_34_inv1      INVx1       22.6 um   25 um      1   75.4 ps
   eco_full_3             spare_44_inv0      INVx1       23.9 um   25 um      1   59.6 ps
   eco_full_4             spare_34_inv0      INVx1       22.4 um   25 um      1   71.7 ps
   eco_full_5             spare_45_inv1      INVx1       23.1 um   25 um      1   71.4 ps
   eco_full_6             spare_46_inv0      INVx1       23.9 um   25 um      1   70.9 ps
   eco_full_6_r1          spare_36_buf       BUFx2       44.7 um   60 um      1   70.1 ps
   eco_full_7             spare_45_inv0      INVx1       22.9 um   25 um      1   76.3 ps
   eco_full_9_r0          spare_45_buf       BUFx2       45.0 um   60 um      1   60.4 ps
   eco_any_578_r6         spare_35_buf       BUFx2       45.1 um   60 um      1   55.8 ps
   eco_none_356789        spare_15_nor0      NOR2x1      20.2 um   25 um      1   61.2 ps
   eco_read_next_6_n      spare_14_aoi       AOI22x1     23.1 um   25 um      1   57.8 ps
   eco_select_7           spare_25_inv0      INVx1       22.9 um   25 um      1   69.2 ps
   eco_term_24            spare_24_aoi       AOI22x1     23.3 um   25 um      1   66.3 ps
   eco_term_36            spare_25_aoi       AOI22x1     23.1 um   25 um      1   68.6 ps
   eco_decode_019         eco_open_read_067  AND5x1      25.7 um   25 um      1   59.0 ps
   eco_decode_019_b       spare_14_buf       BUFx2       47.4 um   60 um      7   77.4 ps
   _013333_               u_alloc.gen_output\[7\].in_flight\[6\]$_SDFF_PP0_ SDFHx1      23.9 um   25 um      3   80.9 ps

Every new net is at or under 77.4 ps, and every net that the change joins at
or under 80.9 ps (the QN of output 7's in-flight register, whose inverter is
19.5 um away). One net runs over its length budget: ``eco_decode_019``, the
AND5x1 select that now drives only its repair buffer, routed 25.7 um against
25 um, at 59.0 ps. The three repaired selects read 59.7, 66.4 and 77.4 ps
from their buffers, against 87.2, 80.3 and 85.1 ps from the AND5x1 cells in
B1.

Worst paths
-----------

.. list-table:: Sign-off figures, B2 against B1's recorded run
   :header-rows: 1

   * - figure
     - B1
     - B2
   * - setup at SS, ``func``, ``shift``
     - +191.3, +280.9 ps
     - +191.2, +280.5 ps
   * - hold at SS, TT, FF (10 ps uncertainty)
     - +18.8, +10.2, +4.7 ps
     - +18.7, +10.4, +4.7 ps
   * - worst transition, SS
     - 93.9 ps
     - 93.9 ps
   * - clock slew at TT, port skew
     - 47.4, 6.1 ps
     - 47.4, 6.1 ps
   * - drop, VDD and VSS
     - 1.71%, 2.08%
     - 1.71%, 2.08%
   * - power on the workload (estimate)
     - 66.3 mW
     - 66.3 mW
   * - M7 tracks left free
     - 55.87%
     - 55.87%
   * - synthesized cells (sign-off's count), placed cells
     - 63,743, 75,298
     - 63,168, 75,298

The stages below are from ``make b2-path-report`` (the flow's timing of the
final database at SS with 5% derates, which reads a few ps below sign-off).

Receiver-full read, +685.3 ps: ``clk_core`` reaches
``u_alloc.gen_output[6].in_flight[6]`` at 245.7 ps; QN 334.1, ``spare_46_inv0``
379.1, ``spare_36_buf`` 436.3 (44.7 um), ``spare_25_aoi`` 488.1,
``spare_15_nand0`` 520.2, ``spare_15_nor0`` 553.7, ``spare_14_nand1`` 581.8,
``spare_14_aoi`` 608.1, ``spare_04_inv1`` 638.5, and ``u_csr.read_low[6]/D`` at
639.1 ps against 1,324.4 ps required. It holds by +88.2 ps at FF.

``OPEN`` read from the flags, +737.2 ps (B1: +736.6 ps): ``u_alloc.open[40]``
QN at 331.6 ps, its inverter, a repair buffer, AO32, AO221, OR3, AO21 and
``u_csr.read_low[4]/D`` at 597.5 ps.

Allocation loop, +179.5 ps (B1: +179.5 ps): ``u_alloc.open[50]`` QN at 332.9
ps, 33 stages, and ``u_alloc.gen_input[9].gen_group[5].occupancy[5]/D``. The
in-flight registers are not on it.

Hold at FF, +4.7 ps at sign-off: B1's worst scan link, from
``u_alloc.gen_input[3].gen_group[3].occupancy[2]`` to
``u_xbar.out_data[421]/SI``, unchanged. At SS, +18.7 ps: ``credit_in_valid[8]``
into ``gen_port[8].u_egress.credit_valid/D``, as in B1. The flow's own timing
reads +4.8 and +19.4 ps on the same kinds of path (at FF into
``gen_port[6].u_ingress.arrival_data[45]`` through an input buffer and two
hold buffers), and the receiver-full read holds by +88.2 ps at FF.
No path of the change is among them.

Masks
-----

``make b2-mask-layers`` compares B1's final GDS with B2's layer by layer (1.6
minutes):

::

   layer V1 drawing (21/0) differs by 0.0962 um2, allowed
   layer M2 drawing (20/0) differs by 3.9020 um2, allowed
   layer V2 drawing (25/0) differs by 0.2592 um2, allowed
   layer M3 drawing (30/0) differs by 16.3240 um2, allowed
   layer V3 drawing (35/0) differs by 0.1503 um2, allowed
   layer M4 drawing (40/0) differs by 7.0498 um2, allowed
   layer V4 drawing (45/0) differs by 0.0092 um2, allowed
   layer M5 drawing (50/0) differs by 0.6701 um2, allowed
   layers that differ V1 drawing, V2 drawing, M2 drawing, M3 drawing, V3 drawing, M4 drawing, V4 drawing, M5 drawing
   cells              0 differ, 0 more on allowed layers only
   instances          0 differ, 1461 more on allowed layers only
   mask layers: PASS

Eight masks change: V1, M2, V2, M3, V3, M4, V4 and M5. Every base layer, M1,
V0, V5 to V8 and M6 to M9 are B1's, and the 1,461 instances that differ are
the router's via cells. ``make mask-layers-cases`` shows the check failing on
a changed base layer, a moved instance and an unnamed layer.

Spare cells after B2
--------------------

``make b2-spare-cells`` writes ``doc/spare_cells_b2.rst``:

::

   used cells         39
   INVx1              13 used, 107 unused, largest distance 23.654 um at (89.564, 94.155) um
   NAND2x1            9 used, 111 unused, largest distance 23.732 um at (90.155, 51.906) um
   NOR2x1             2 used, 118 unused, largest distance 14.598 um at (151.632, 43.179) um
   AOI22x1            4 used, 56 unused, largest distance 23.939 um at (91.179, 51.706) um
   OAI22x1            0 used, 60 unused, largest distance 14.811 um at (1.350, 127.710) um
   BUFx2              11 used, 49 unused, largest distance 35.581 um at (103.505, 81.857) um
   DFFHQNx1           0 used, 60 unused, largest distance 15.870 um at (1.350, 1.350) um
   spare cells: PASS

The farthest points lie between the allocator and the decode, where B2 took
its cells. The group spread is unchanged (14.675 um).

Function
--------

The patched bench keeps its 12 runs, and adds bit ``G`` to B1's ``OPEN``
checks: a receiver held full by withheld credits with every group bit 0,
a credit and a refill cell swept over each edge of a read's handshake (the
value read must be the flags of one edge between C0 and C2), every limit at 0
with bit ``G`` 0, a full receiver into a core reset (the read during it and
the first after it return 0x003F) and into a register-port reset alone (0x0040
after it), a write to a full ``OPEN`` ignored and not counted, and ``INFO``
0xB206 from vectors generated again at B2. Line and branch coverage are 100%
(251 and 91), and the sign-off's mutants are caught 30 of 30 and 20 of 20
(``make b2-check-function``). ``make b2-patch-mutants``: 93 mutants of 7 RTL
lines, 82 caught, none survived, 11 whose verilated model is unchanged at 6
groups (the upper read registers). Each new bench check was seen to fail on a
faulty copy of the RTL (bit ``G`` forced 0, one edge early, one edge late,
taken as the NOR of the group bits, taken from output 0 alone, the count kept
over a core reset, masked after a register-port reset, ``INFO`` 0xB1, and a
write counted as bad). The patched model passes 63 tests, the ``OPEN`` tests
at 6, 8 and 12 groups, and ``make b2-elaborate`` elaborates the patched RTL at
8 and 12 groups with no error or warning beyond the three that the released
RTL gives.

Views
-----

``make views-b2`` passes its port-pair comparison (0.37 ps in ``func``, 0.56
ps in ``shift``), ``make m7-check-b2`` finds the 992 reserved tracks open in
the abstract with 0 clashes, and ``make port-timing-b2`` gives B2's rows in
``doc/port_timing.rst``, equal to B1's.

Scan flush and reset check on B2's netlist
------------------------------------------

``make b2-checks`` (run 18, at ``e46d91d``) runs the scan flush through every
chain and the four-state check after reset on B2's final netlist, and the
four-state check also on B2's synthesized netlist, with the chain order traced
in the final netlist (``scripts/scan_trace.py``). The trace gives A0's order
for all eight chains, 13,969 registers, and B1's and B2's link lists
(``scan_links.txt``, written since ``0adc262``) are equal, 647 links passing
769 buffers: the spare inverters on the QN nets of the ten ``in_flight[6]``
registers are side loads of their links, and the reconnected D pin of
``read_low[6]`` is off the chains. Every chain shifted 112 bits through its
1,991 or 1,992 registers (chain 7: 28), and ``cell_out_valid``,
``credit_out_valid`` and ``csr_ack`` were known after reset in both netlists,
with ``INFO`` read as 0xB206. Each check failed on its bad copy of B2's final
netlist: with the scan inputs of register 1,000 of chains 1 and 4 swapped, the
flush found ``scan_out[1]`` carrying ``scan_in[4]``'s pattern and
``scan_out[4]`` the inverse of ``scan_in[1]``'s, and the trace each chain
leading back to the other's input; with the core reset synchronizer's second
stage cut from its reset, the four-state check counted 7,986 samples of an
unknown control output and 6 register accesses stuck.

Not checked
-----------

The upper read registers that serve 8 groups and more are not built at 6
groups, so only the elaboration and the model test them; 11 mutants there
leave the verilated model unchanged. The in-flight registers of outputs 7 and
8 take inverters 19.5 and 16.1 um away, above the 15 um that the spare grid
gives a group, since their nearest group serves four registers with two
inverters. The bench places the access edge between C0 and C2 and accepts any
edge there, so a design that delayed the group bits and bit ``G`` together by
the same number of edges would pass, as in B1.

.. image:: ../doc/images/aldhibah_rtr_b2.png

The routed B2 database with the spare cells that B2 uses in red, flight lines
from each of their outputs to its loads in yellow, and the groups that B2
leaves whole in cyan (``make b2-picture``).

Run 06: recorded sign-off of A0 at the head
===========================================

The layout at the head differs from that of run 05 by two changes. The scan
enable tree takes at most 8 loads above its leaves, which took its worst net
from 149 to 112 ps at SS, and the M7 reservation runs over the die's full
height, since the abstract's M7 check found one read-data wire of the SRAM of
port 9 jogging through the margin below the core on a reserved track. The
whole sign-off was run with ``--record`` on a clean checkout of commit
``458298e``, built with ``make final`` (5 minutes). Its final DEF is
byte-identical to that of the working build from which the figures of the
sections below were read. The run took 83 minutes at 8 threads, 82 of them
in the constraint audit of the two modes::

   PASS  ir           2 of 2 items passed, 2010 s
   PASS  clocks       16 of 16 items passed, 4944 s
   PASS  sdc          23 of 23 items passed, 4947 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS aldhibah_rtr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals include the outline, now bounded by the specification at 24,600 to
25,000 um2 (24,810.5 um2).

.. list-table:: Main figures
   :header-rows: 1

   * - figure
     - run 05
     - run 06
   * - setup slack, ``func`` at SS, TT, FF
     - +173.3, +444.4, +512.2 ps
     - +198.1, +464.3, +513.5 ps
   * - hold slack, ``func`` at SS, TT, FF
     - +24.9, +12.4, +7.2 ps
     - +20.8, +14.3, +8.0 ps
   * - setup slack, ``shift`` at SS
     - +307.2 ps
     - +328.7 ps
   * - clock-pin slew at TT
     - 47.8 ps
     - 47.4 ps
   * - ``clk_core`` mean arrival at SS, TT, FF
     - 223, 165, 132 ps
     - 222, 165, 132 ps
   * - skew at the registers, at the port registers
     -
     - 16.1 ps, 6.1 ps
   * - static IR drop
     - 2.08% (13.1 mV)
     - 2.07% (13.1 mV)
   * - power on the workload
     - 66.3 mW, 45.7 mW in the SRAMs
     - 66.3 mW, 45.7 mW in the SRAMs
   * - placed cells, cell area
     - 74,166, 10,719.7 um2
     - 74,420, 10,739.9 um2
   * - wire length, on M7
     - 517,035 um, 23,882 um
     - 518,038 um, 23,756 um

The power, the drop and the timing of the SRAM paths rest on the SRAM's
typical-only view and are estimates. The DRC deck ran on 52 of the die's 260
windows, as the command samples a large die, and found no violation beyond
36,166 markers in rules that stock blocks also break.

Worst paths
-----------

The reports are those of the run's timing check (``timing/MODE/CORNER`` in its
output folder). The worst ``func`` path at SS is the allocation loop. It starts
at an output's open flag, runs through 33 cells of request, grant and accept
logic and ends at an occupancy count. The largest stage delays are the
flip-flop's (84 ps), an ``OR3x1`` (47 ps), and an ``AND5x1`` and an
``OA331x1`` (40 ps each)::

   Startpoint: u_alloc.open[50]$_SDFF_PP0_
   Endpoint: u_alloc.gen_input[9].gen_group[5].occupancy[5]$_SDFF_PP0_
        2    3.1885    0.0469    0.0843    0.3262 v u_alloc.open[50]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
        3    2.5887    0.0324    0.0472    0.4238 v _084012_/Y (OR3x1_ASAP7_75t_L)
        4    2.1312    0.0316    0.0403    0.6671 ^ _106871_/Y (AND5x1_ASAP7_75t_SL)
        1    1.0726    0.0214    0.0405    0.9742 v _108358_/Y (OA331x1_ASAP7_75t_SL)
                                           1.1395   data arrival time
                                           1.3378   data required time
                                           0.1981   slack (MET)

The crossbar is not near it. Its worst path runs from a select register beside
an output's multiplexer to that output's data register, with 562.0 ps of slack
at SS in the flow's own timing (``make path-report``, which reads the flow's
extraction and gives 186.8 ps for the allocation loop where sign-off gives
198.1 ps). Of the 2,014 routed nets that touch the crossbar,
the longest, ``net3062`` (from ``rebuffer3063`` to the scan input of
``u_xbar.out_data[635]`` and one gate), is 81.2 um long between pins 78.7 um
apart, 1.03 times their Manhattan extent. The ten longest are all within 1.05
times, so the spine costs no detours.

In ``shift`` the worst setup path at SS is a register-port crossing, held to
one core period by ``set_max_delay`` and the same in both modes::

   Startpoint: u_csr.held_address[0]$_DFFE_PP_
   Endpoint: u_csr.read_low[2]$_DFFE_PP_
   Path Group: path delay
                                           0.8338   data arrival time
                                 1.1765    1.1765   max_delay
                                           0.3287   slack (MET)

It crosses 22 cells of the register port's read decoding. The worst
``clk_core`` path of the shift itself ends at ``scan_out[0]`` with 6.77 ns of
slack.

The worst hold path at FF is the same in both modes, a scan link between two
neighbouring tail pointers of one input with no cell between them::

   Startpoint: gen_port[6].u_ingress.tail[7]$_DFFE_PP_
   Endpoint: gen_port[6].u_ingress.tail[3]$_DFFE_PP_
        3    2.0688    0.0184    0.0338    0.1554 v gen_port[6].u_ingress.tail[7]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
                       0.0184    0.0002    0.1556 v gen_port[6].u_ingress.tail[3]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
                                 0.0050    0.1485   clock uncertainty
                                -0.0079    0.1407   clock reconvergence pessimism
                                 0.0069    0.1476   library hold time
                                           0.0080   slack (MET)

The capturing flip-flop's leaf comes 22 ps after the launching one's. At SS
the worst hold path is the cell input ``cell_in_valid[8]`` into its arrival
register, with +20.8 ps, through the input buffer and one ``AND2x2``.

The smallest transition margin is 39.0 ps, at ``scan_en_buffer_3_1/A`` (111.0 ps
at SS against 150 ps, the pin that B0 repairs), and the smallest capacitance
margin is 18.1 fF, at ``_096504_/Y`` (4.9 fF against 23.0 fF).


Clock skew and hold buffers
---------------------------

``make measure`` gives ``clk_core`` a skew of 77 ps at SS. That figure is the
timer's worst setup skew less the uncertainty, and it is found between a
register of the allocator (``u_alloc.dequeue_valid[1]``, 201.0 ps) and the
clock pin of an SRAM read gate (120.7 ps). The twenty SRAM clock gates take
their clock one level up the register tree on purpose, because gate and leaf
buffer together stand in for the leaf level. Their enable paths have at least
581 ps of setup slack. ``make clock-review`` lists every sink of the routed
tree by class (the arrivals include the port's driving cell from the flow's
SDC and the late derate, so they read about 70 ps above ``make measure``)::

   sinks             count   min ps  mean ps   max ps  to register mean
   gate                 20    183.0    187.1    192.6             -53.4
   csr_register        903    229.5    239.6    246.5              -0.8
   register          11562    230.2    240.4    248.6              -0.1
   port_register      1480    236.5    241.9    248.2              +1.4
   sram                 20    245.8    250.4    255.5              +9.9
   register spread 19.1 ps, span over all sinks 72.5 ps

The registers lie within 19.1 ps of each other, inside the tree's 30 ps goal.
The early sinks are the twenty gate clock pins, by design, and the late ones
are the twenty SRAM clock pins, 10 ps after the registers' mean. The port
registers and the register port's crossing registers sit at the mean. Skew is
not what the hold buffers are for, as their chains show when they are followed
to the pin that they feed::

   hold chains ending at   chains  buffers
   sram_input                 657     1847
   register_D                 682     1364
   scan_in                    506      544
   logic                      101      195
   total                     1946     3950

Nearly half are at SRAM inputs, which need 50 ps of hold in the SRAM's view
(55 ps with its derate) and see their clock 10 ps late. A third are on the cell
and credit inputs, whose minimum input delay of 0 ps is the specification's
budget. A seventh are on scan links between neighbouring flip-flops.

The report pointed at the SRAM clock as the one sink class whose timing could
move hold buffers, so three changes to the SRAM branch were laid out from the
same synthesis, each to the end of routing, and read with the same reports:

.. list-table:: SRAM clock branch, flow figures at 6_final
   :header-rows: 1

   * - branch
     - SRAM to register mean
     - register spread
     - span
     - hold buffers
     - setup at SS
     - hold at FF
     - data nets over 100 ps
   * - A0: gate one level up, leaf buffer
     - +9.9 ps
     - 19.3 ps
     - 72.9 ps
     - 3,950
     - +186.9 ps
     - +8.7 ps
     - 15
   * - gate one level up, no leaf buffer
     - +20.6 ps
     - 18.9 ps
     - 83.5 ps
     - 4,094
     - +184.8 ps
     - +8.7 ps
     - 114
   * - gate two levels up, leaf buffer
     - -51.2 ps
     - 30.0 ps
     - 132.9 ps
     - 2,616
     - +196.0 ps
     - +9.6 ps
     - 21
   * - gate two levels up through a tap buffer
     - -8.0 ps
     - 18.5 ps
     - 84.3 ps
     - 3,587
     - +174.4 ps
     - +8.6 ps
     - 86

Without the leaf buffer the gate drives the SRAM pin and its wire itself and
the SRAMs come 10 ps later, so hold buffers rise. Two levels up, the SRAMs come
51 ps before the registers and the SRAM inputs need 33 hold buffers instead of
1,847, but the gates' wires load that level of the tree, the registers spread
to 30.0 ps, the whole of the tree's goal, and the cell and credit inputs take
468 more buffers. A tap buffer at that level keeps the spread at
18.5 ps, but its delay brings the SRAMs back near the mean and setup loses
12 ps. None of the three lowers skew and hold buffers together without a cost,
so A0 keeps its tree and the 77 ps stands: it is the planned offset of the
gate clock pins, and the registers are within 19.1 ps. Sign-off's own clocks
check reads 16.1 ps of skew at the registers and 6.1 ps at the port registers.
The three branches were laid out on working copies of commit ``e5704ef``,
before the M7 reservation reached the margins, with the change to
``flow/post_cts.tcl`` that the table names, and none was committed. Their
baseline in the first row is that layout, whose sink table read 19.3 ps of
spread and 72.9 ps of span; the tables above are of the recorded layout.

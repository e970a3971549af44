Run 09: the 1 GHz speed grade
=============================

The grade is the RTL frozen at ``90cc008`` with ``NUM_GROUPS`` 6, synthesized
again for a 1.0 ns ``clk_core`` and laid out on A0's outline. Its constraints
come from the same templates as A0's with the grade's entry in
``constraints/grades.toml``: a 1000 ps period, 35 ps of setup and 10 ps of hold
uncertainty on every clock and mode, a 100 ps transition limit on clocks and
data, and one core period for the crossings and raw resets. The flow settings
that differ from A0's are in ``flow/grade_1ghz.mk``. The whole sign-off was run
with ``--record`` on a clean checkout of commit ``63c0bbf``, built with
``make 1ghz-final`` (5 minutes). Its final DEF is byte-identical to that of the
working build from which the flow figures below were read. The run took
89 minutes at 8 threads::

   PASS  electrical   13 of 13 items passed, 830 s
   PASS  slack        42 of 42 items passed, 839 s
   PASS  power        4 of 4 items passed, 1486 s
   PASS  ir           2 of 2 items passed, 1893 s
   PASS  drc          3 of 3 items passed, 1926 s
   PASS  clocks       16 of 16 items passed, 5381 s
   PASS  sdc          23 of 23 items passed, 5384 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS aldhibah_rtr_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Synthesis at 1.0 ns gave 64,436 cells (64,426 by sign-off's count), 13,977 of
them registers, with
8,764.7 um2 of cell area (A0: 8,676.7 um2), and estimated the clock as met with
1 ps to spare. On A0's core of 189.54 x 126.36 um the starting utilization is
46.49% (A0: 46.12%), and the final one is 57.37% (57.89% with taps), both
without taps as ``make measure`` counts them unless noted.
``make 1ghz-layout-check`` compares the core with A0's floorplan, and
``make outline-check-1ghz`` finds the die, rows, 1,546 pins, ten SRAMs,
blockages and supply wiring equal to A0's.

Closure by path class
---------------------

Each class was timed at SS with scan flops, clock gates, the 5% derates and
both uncertainties, by the stage reports of the flow (the placed one with ideal
clocks). Each class is found on its own, so a path may count in more than one:

.. list-table:: Worst setup slack by class at SS (ps)
   :header-rows: 1

   * - class
     - placed
     - global route
     - routed
   * - allocation loop
     - +30.3
     - +53.7
     - +64.5
   * - crossbar registers
     - +388.9
     - +293.8
     - +312.3
   * - SRAM read
     - +388.9
     - +405.6
     - +399.3
   * - SRAM write
     - +239.4
     - +190.9
     - +203.4
   * - cell and credit inputs
     - +290.6
     - +224.0
     - +226.0
   * - cell and credit outputs
     - +294.6
     - +293.1
     - +294.7
   * - register port inputs
     - +3691.2
     - +3688.4
     - +3692.2
   * - crossing to ``clk_core``
     - +184.8
     - +158.9
     - +154.2
   * - crossing to ``clk_csr``
     - +860.1
     - +856.9
     - +858.0

The allocation loop is the worst path at every stage, as at 850 MHz, and it
met the clock from placement on. The timing repair put 23 of the 27 logic cells
of its worst path into SLVT while the tile's SLVT share stayed at 2.85% of
cells (limit 28%), so neither a placement fence for the allocator nor a
manual threshold-voltage assignment was needed. The crossbar's worst path is
the core reset's fan-out into ``u_xbar.out_valid``, 248 ps behind the loop,
and its longest routed net runs 63.4 um over 62.3 um of pin extent (1.02;
``make 1ghz-path-report``). The SRAM paths and the ports keep at least 190 ps.

Three faults were found on the way and fixed at their cause:

.. list-table:: Changes to the grade's layout
   :header-rows: 1

   * - finding
     - cause
     - fix
   * - sign-off transition 107 ps at ``scan_en_buffer_2_2/A`` at SS
     - each level-3 scan-enable buffer drove eight loads across half the die
     - the tree splits in two above its second level, and the root at the pin
       drives one buffer at the die's middle (``SCAN_EN_FANOUTS``,
       ``SCAN_EN_ROOT_FANOUT``); a first try at four loads a buffer moved the
       miss to the root's net (125 ps)
   * - sign-off ``port_buffers``: ``credit_in_valid[0]`` and ``[3]`` meet
       logic with no buffer
     - timing repair at placement removed the two input buffers
     - after the tree is built the port buffers are held, and the two missing
       ones are inserted again (``KEEP_PORT_BUFFERS``)
   * - none: the SRAM clock gates' tap revisited
     - with 10 ps of hold uncertainty the SRAM inputs take 1,601 hold
       buffers at global route
     - gates two levels up the tree were laid out to global route and not
       kept (below)

A0's settings leave all three at their defaults, and A0 rebuilt with these
scripts keeps its release-1.0 DEF byte for byte.

Worst paths
-----------

The reports are those of the run's timing check (``timing/MODE/CORNER`` in its
output folder). The worst ``func`` path at SS is the allocation loop, +76.3 ps.
It starts at an output's open flag and runs through 27 cells of request,
grant and accept logic into an occupancy count. The largest stage delays are
the flip-flop's (88.8 ps), an ``OR3x2`` (56.7 ps), two ``AND4x2`` (46.1 and
40.1 ps) and two ``OR3x2`` (43.9 and 40.5 ps). The capturing register's clock
arrives 32.6 ps before the launching one's (delay, arrival and pin, in ps)::

   Startpoint: u_alloc.open[9]$_SDFF_PP0_
   Endpoint: u_alloc.gen_input[8].gen_group[4].occupancy[5]$_SDFF_PP0_
   Path Type: max
        0.0      0.0  clock clk_core (rise edge)
       33.1     33.1  ^ clk_core (in)
       45.0     78.1  ^ clkbuf_0_clk_core/Y (BUFx24_ASAP7_75t_L)
       44.8    122.9  ^ clkbuf_2_1_0_clk_core/Y (BUFx16f_ASAP7_75t_L)
       46.2    169.1  ^ clkbuf_3_3__f_clk_core/Y (BUFx24_ASAP7_75t_L)
       67.0    236.1  ^ clkbuf_leaf_96_clk_core/Y (BUFx8_ASAP7_75t_L)
        2.9    239.0  ^ u_alloc.open[9]$_SDFF_PP0_/CLK (SDFHx2_ASAP7_75t_L)
       88.8    327.8  v u_alloc.open[9]$_SDFF_PP0_/QN (SDFHx2_ASAP7_75t_L)
       39.9    367.7  v rebuffer12330/Y (BUFx6f_ASAP7_75t_L)
       56.7    424.4  v _086869_/Y (OR3x2_ASAP7_75t_L)
       24.0    448.4  v _086871_/Y (AND3x1_ASAP7_75t_L)
       21.3    469.7  v _086873_/Y (AND4x2_ASAP7_75t_SL)
       25.3    495.1  ^ remap13387/Y (OAI22x1_ASAP7_75t_SL)
       23.5    518.6  v remap13451/Y (NOR3x1_ASAP7_75t_SL)
       30.0    548.6  ^ remap14440/Y (NAND3x1_ASAP7_75t_SL)
       27.6    576.2  ^ _102214_/Y (AO21x2_ASAP7_75t_SL)
       46.1    622.3  ^ _102224_/Y (AND4x2_ASAP7_75t_SL)
       40.1    662.4  ^ _103198_/Y (AND4x2_ASAP7_75t_SL)
       23.2    685.6  ^ remap13621/Y (AO22x2_ASAP7_75t_SL)
       24.6    710.2  ^ _111746_/Y (AO221x2_ASAP7_75t_SL)
       26.0    736.2  ^ _111747_/Y (OR3x2_ASAP7_75t_SL)
       15.5    751.8  v _111758_/Y (AOI21x1_ASAP7_75t_SL)
       40.5    792.3  v _111762_/Y (OR3x2_ASAP7_75t_SL)
       27.1    819.3  v _111774_/Y (OR2x2_ASAP7_75t_SL)
       31.8    851.2  v _112444_/Y (OR3x1_ASAP7_75t_SL)
       26.1    877.2  v rebuffer8552/Y (BUFx3_ASAP7_75t_SL)
       18.0    895.2  ^ _112517_/Y (OAI22x1_ASAP7_75t_L)
       19.5    914.7  ^ _112519_/Y (OR4x1_ASAP7_75t_SL)
       21.7    936.4  ^ remap13944/Y (AO21x2_ASAP7_75t_SL)
       12.0    948.4  v rebuffer11727/Y (INVx4_ASAP7_75t_SL)
       43.9    992.3  v _112561_/Y (OR3x2_ASAP7_75t_SL)
       30.1   1022.4  v _112569_/Y (OR3x1_ASAP7_75t_SL)
       26.0   1048.4  v _112570_/Y (OR2x2_ASAP7_75t_SL)
       10.7   1059.1  ^ _112571_/Y (INVx1_ASAP7_75t_SL)
       23.8   1082.8  ^ _112572_/Y (AO32x1_ASAP7_75t_SL)
        0.0   1082.9  ^ u_alloc.gen_input[8].gen_group[4].occupancy[5]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
              1082.9  data arrival time
     1000.0   1000.0  clock clk_core (rise edge)
       28.9   1028.9  ^ clk_core (in)
       40.0   1068.9  ^ clkbuf_0_clk_core/Y (BUFx24_ASAP7_75t_L)
       36.0   1104.9  ^ clkbuf_2_3_0_clk_core/Y (BUFx12f_ASAP7_75t_L)
       41.5   1146.4  ^ clkbuf_3_7__f_clk_core/Y (BUFx12f_ASAP7_75t_L)
       58.5   1204.9  ^ clkbuf_leaf_221_clk_core/Y (BUFx8_ASAP7_75t_L)
        1.6   1206.4  ^ u_alloc.gen_input[8].gen_group[4].occupancy[5]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
      -35.0   1171.5  clock uncertainty
        9.1   1180.6  clock reconvergence pessimism
      -21.5   1159.1  library setup time
              1159.1  data required time
              1159.1  data required time
             -1082.9  data arrival time
                76.3  slack (MET)

In mode ``shift`` the worst path at SS is the register-port crossing from
``u_csr.held_address[0]`` (``clk_csr``) to ``u_csr.read_low[0]``
(``clk_core``), held to one core period: 817.8 ps of data against 1000 ps less
12.8 ps of setup, +169.4 ps. It is also the ``func`` mode's worst crossing.
Every other shift path keeps over 6.6 ns of the 10 ns shift period.

The worst hold path at FF, +5.2 ps, and at SS, +22.7 ps, are scan links
between two flip-flops of one ingress port that hang on different leaf
buffers. At FF the capturing leaf's clock comes 25.6 ps after the launching
one's, less 13.1 ps of reconvergence credit::

   Startpoint: gen_port[0].u_ingress.free_entry[252]$_DFFE_PP_
   Endpoint: gen_port[0].u_ingress.free_entry[353]$_DFFE_PP_
   Path Type: min
        0.0      0.0  clock clk_core (rise edge)
       15.8     15.8  ^ clk_core (in)
       20.7     36.5  ^ clkbuf_0_clk_core/Y (BUFx24_ASAP7_75t_L)
       27.2     63.7  ^ clkbuf_2_1_0_clk_core/Y (BUFx16f_ASAP7_75t_L)
       24.7     88.5  ^ clkbuf_3_4__f_clk_core/Y (BUFx24_ASAP7_75t_L)
       26.8    115.3  ^ clkbuf_leaf_142_clk_core/Y (BUFx8_ASAP7_75t_L)
        1.1    116.4  ^ gen_port[0].u_ingress.free_entry[252]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
       34.1    150.5  v gen_port[0].u_ingress.free_entry[252]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
        0.1    150.6  v gen_port[0].u_ingress.free_entry[353]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
               150.6  data arrival time
        0.0      0.0  clock clk_core (rise edge)
       18.2     18.2  ^ clk_core (in)
       23.2     41.4  ^ clkbuf_0_clk_core/Y (BUFx24_ASAP7_75t_L)
       31.4     72.8  ^ clkbuf_2_1_0_clk_core/Y (BUFx16f_ASAP7_75t_L)
       28.8    101.5  ^ clkbuf_3_4__f_clk_core/Y (BUFx24_ASAP7_75t_L)
       37.8    139.3  ^ clkbuf_leaf_146_clk_core/Y (BUFx6f_ASAP7_75t_L)
        2.7    142.0  ^ gen_port[0].u_ingress.free_entry[353]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
       10.0    152.0  clock uncertainty
      -13.1    138.9  clock reconvergence pessimism
        6.5    145.4  library hold time
               145.4  data required time
               145.4  data required time
              -150.6  data arrival time
                 5.2  slack (MET)

At SS the link is ``gen_port[8].u_ingress.next_entry[211]`` to
``next_entry[162]``, with the capturing clock 34.0 ps late and 15.1 ps of hold
time.


Clock tree and hold buffers
---------------------------

``make 1ghz-clock-review`` lists every sink of the routed ``clk_core`` tree by
class (at SS, with the driving cell of the flow's SDC and the late derate)::

   sinks             count   min ps  mean ps   max ps  to register mean
   gate                 20    176.5    184.1    190.9             -55.7
   csr_register        903    232.3    237.6    243.6              -2.2
   register          11562    229.9    239.5    247.8              -0.3
   port_register      1480    236.0    243.3    247.3              +3.5
   sram                 20    241.1    248.8    255.5              +9.1
   register spread 17.9 ps, span over all sinks 79.0 ps

   hold chains ending at   chains  buffers
   register_D                 770     2270
   scan_in                   2126     2267
   sram_input                 613     1596
   logic                      158      366
   total                     3667     6499

The registers lie within 17.9 ps, the SRAM gates come 55.7 ps early by design
and the SRAM clock pins 9.1 ps late, as in A0. The 6,499 hold buffers are 4.82%
of the cell area (limit 8%), against 3,950 and 3.16% in A0. The scan links
take four times A0's 544, because their margin is now the 10 ps of hold
uncertainty plus the flow's 10 ps, and the sign-off's worst hold paths are
such links.

The SRAM gates' tap one level up the tree was revisited with the grade's
uncertainty: the same placement was taken through the tree and global route
with the gates two levels up (``SRAM_GATE_LEVELS_UP`` = 2), before the
scan-enable and port-buffer changes:

.. list-table:: SRAM clock gates, flow figures at global route
   :header-rows: 1

   * - tap
     - hold buffers
     - at SRAM inputs
     - at cell and credit inputs
     - on scan links
     - setup at SS
     - hold at FF
   * - one level up (kept)
     - 5,829
     - 1,601
     - 2,196
     - 1,552
     - +50.1 ps
     - +9.9 ps
   * - two levels up
     - 5,065
     - 527
     - 2,871
     - 1,579
     - +42.9 ps
     - +10.0 ps

Two levels up, the SRAMs are clocked early enough that their inputs need a
third of the buffers, but the gates' wires load that level of the tree, and
the cell and credit inputs take 675 more while setup loses 7.2 ps on the loop.
At 1 GHz the loop's margin is worth more than 764 buffers that stay within
the area limit, so the tap stays one level up.


Power, drop and SRAM straps
---------------------------

On the workload (``+test=workload`` with the clock at 1.0 ns, 3,232.5 ns)
sign-off reads 75.9 mW at SS, an estimate: 51.5 mW in the SRAMs, whose figure
holds the specification's 2.95 mW each, 4.9 mW in the clock
network and 2.5 mW of leakage (A0: 66.3 mW, 45.7 mW in the SRAMs). The static
drop from the bumps is 2.36% (14.9 mV, on VSS) against the 3% limit (A0:
2.07%). Each SRAM draws 8.1 to 8.2 mA a rail, which ``make sram-straps`` reads
from the drop analysis's currents: the sum over the M4-M5 vias inside the
SRAM's outline, and the largest current on one M5 strap segment there.

.. list-table:: Supply current of each SRAM in the drop analysis (mA)
   :header-rows: 1

   * - SRAM
     - VDD into pins
     - worst VDD strap
     - VSS into pins
     - worst VSS strap
   * - port 0
     - 8.215
     - 0.501
     - 8.215
     - 0.300
   * - port 1
     - 8.188
     - 0.489
     - 8.189
     - 0.312
   * - port 2
     - 8.209
     - 0.940
     - 8.209
     - 0.275
   * - port 3
     - 8.194
     - 0.556
     - 8.194
     - 0.399
   * - port 4
     - 8.226
     - 0.836
     - 8.226
     - 0.337
   * - port 5
     - 8.167
     - 0.351
     - 8.167
     - 0.308
   * - port 6
     - 8.133
     - 0.355
     - 8.133
     - 0.312
   * - port 7
     - 8.143
     - 0.584
     - 8.142
     - 0.288
   * - port 8
     - 8.135
     - 0.400
     - 8.134
     - 0.441
   * - port 9
     - 8.170
     - 0.545
     - 8.169
     - 0.347

The straps are sized for 11.9 mA a rail and 3 mA a strap (7.5 mW at 0.63 V,
power plan), so the grade's SRAMs use 69% of the first and at most a third of
the second (``make 1ghz-sram-straps SIGNOFF_OUT=build/signoff/1ghz``, which
fails when the sizing is set to 5 mA).


Main figures
------------

.. list-table:: Sign-off figures of the grade beside A0 (run 06)
   :header-rows: 1

   * - figure
     - A0
     - 1 GHz grade
   * - setup slack, ``func`` at SS, TT, FF
     - +198.1, +464.3, +513.5 ps
     - +76.3, +292.8, +324.6 ps
   * - setup slack, ``shift`` at SS
     - +328.7 ps
     - +169.4 ps
   * - hold slack at SS, TT, FF
     - +20.8, +14.3, +8.0 ps (5 ps uncertainty)
     - +22.7, +13.3, +5.2 ps (10 ps uncertainty)
   * - worst transition, worst capacitance at SS
     - 111.0 ps (150 ps limit), 4.9 fF
     - 84.1 ps at a clock pin (100 ps limit), 4.6 fF
   * - clock-pin slew at TT
     - 47.4 ps
     - 47.5 ps
   * - ``clk_core`` mean arrival at SS, TT, FF
     - 222, 165, 132 ps
     - 220.2, 163.2, 131.5 ps
   * - skew at the registers, at the port registers
     - 16.1 ps, 6.1 ps
     - 18.3 ps, 7.0 ps
   * - synthesized cells, placed cells, cell area
     - 63,529, 74,420, 10,739.9 um2
     - 64,426, 81,660, 11,398.8 um2
   * - utilization at the floorplan, final with taps
     - 46.12%, 55.13%
     - 46.49%, 57.89%
   * - SLVT share, hold buffers
     - 1.54%, 3,950 (3.16%)
     - 2.85%, 6,499 (4.82%)
   * - wire length, on M7
     - 518,038 um, 23,756 um
     - 529,248 um, 24,922 um
   * - M7 tracks left free
     - 55.94%
     - 55.54%
   * - static IR drop
     - 2.07% (13.1 mV)
     - 2.36% (14.9 mV)
   * - power on the workload
     - 66.3 mW at 850 MHz
     - 75.9 mW at 1 GHz
   * - throughput, idle latency
     - 544 Gb/s, 6 cycles
     - 640 Gb/s, 6 cycles

The DRC deck ran on 52 of the die's 260 windows, as the command samples a large
die, and found no violation beyond 35,420 markers in rules that stock blocks
also break. The power, the drop and the timing of the SRAM paths rest on the
SRAM's typical-only view and are estimates. The SRAM gate tap trial was judged
at global route only and was not routed.

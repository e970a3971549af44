Run 11: the compact derivative
==============================

The derivative is A0's netlist (RTL frozen at ``90cc008``, ``NUM_GROUPS`` 6,
synthesized for 850 MHz with A0's settings) laid out again on a 3:2 core of
168.912 x 112.590 um, with the hold and transition margins of B0. Its
constraints come from the templates with the derivative's entry in
``constraints/grades.toml`` (1176.5 ps, 10 ps of hold uncertainty, 100 ps of
transition), and its flow settings are in ``flow/grade_compact.mk``. The
layout takes A0's synthesized netlist as it stands, so its netlist is A0's
(63,529 cells). The whole sign-off was run with ``--record`` on a clean
checkout of commit ``1bdc766``, built with ``make compact-final``
(3 minutes). Its final DEF is byte-identical to that of the working build from
which the flow figures below were read. The run took 56 minutes
at 8 threads::

   PASS  electrical   13 of 13 items passed, 312 s
   PASS  slack        42 of 42 items passed, 316 s
   PASS  power        4 of 4 items passed, 798 s
   PASS  ir           2 of 2 items passed, 1091 s
   PASS  drc          3 of 3 items passed, 1113 s
   PASS  clocks       16 of 16 items passed, 3349 s
   PASS  sdc          23 of 23 items passed, 3351 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS aldhibah_rtr_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The floorplan holds 8,705.9 um2 of cells and 2,340.8 um2 of SRAMs, a starting
utilization of 58.09% (58.66% with taps) on a die of 171.612 x 115.290 um,
19,785.1 um2. ``make compact-layout-check`` finds the die within the
specification's window of 19,450 to 19,850 um2, the core 3:2 (1.5002), the
1,544 pins on their edges and in their bands in order, the SRAMs in their
columns with the pin edges clear, the spine's blockage, a third of the M7 tracks
reserved, and the eight scan chains; ``make compact-layout-check-broken`` runs
the same check on A0's floorplan and must fail on its die.

A0, B0 and the grade, rebuilt with every script that this work changed (the
clock-tree hook, the grid, the placement hook and the feed-point script, each
with a setting that only the derivative changes), keep their release-1.1 final
DEFs byte for byte (md5 ``85ab7648``, ``4664160e`` and ``4fc20f50``).

Layouts on the way
------------------

The first layout took A0's scripts unchanged on the smaller outline. It routed
without a violation and met timing, and four changes followed from reading it:

.. list-table:: Layouts of the derivative (flow figures; the sign-off drop where it was run)
   :header-rows: 1

   * - layout
     - cells, cell area
     - hold buffers (share)
     - on scan links
     - setup at SS, hold at FF
     - side rows after global placement, at the end
     - drop at (0, 0)
   * - 0: A0's scripts (spine 24 um at 50%, M7 straps every 8 groups)
     - 79,054, 11,159.6 um2
     - 5,704 (4.27%)
     - 1,892
     - +214.3, +6.8 ps
     - 77.8%, 73.8%
     - 2.85% (VDD)
   * - 1: chains stitched again by clock leaf
     - 77,410, 11,032.4 um2
     - 3,916 (3.11%)
     -
     - +196.8, +9.0 ps
     - 77.8%, 72.6%
     -
   * - 2: as 1, and cells sized down off the critical paths
     - 77,641, 11,023.2 um2
     - 3,842 (3.06%)
     -
     - +92.1, +7.8 ps
     -
     -
   * - 3: as 1, and the spine at 70%
     - 78,120, 11,014.7 um2
     - 3,941 (3.18%)
     -
     - +191.6, +6.2 ps
     - 74.7%, 71.7%
     -
   * - 4 (signed off): as 3, and M7 straps every 4 groups
     - 78,571, 11,073.7 um2
     - 4,367 (3.52%)
     - 87
     - +186.4, +7.7 ps
     - 74.7%, 72.1%
     - 2.40% (VDD)

Layouts 1 to 3 were built as ``make compact-final`` with the settings named on
the command line (``SCAN_RESTITCH``, ``RECOVER_AREA``, ``SPINE_DENSITY``,
``M7_STRAP_GROUPS``); layout 3 was built at 4 and at 8 threads and gave the
same figures. Each measure is judged by what it gained:

- Scan chains stitched again by clock leaf (``flow/scan_restitch.tcl``, after
  the tree and before the repair). The stitch after placement orders each chain
  by place, so that 4,484 of its links crossed from one leaf of the clock tree
  to another. The chains keep their registers, and the registers of a leaf now
  follow one another, which leaves 369 crossings. The hold buffers on scan links
  fell from 1,892 to 87, and the cell area by 127.2 um2 (1.1%).
- Cells sized down off the critical paths (``repair_timing -recover_power``
  ahead of the repair, keeping 60 ps of setup slack). Most cells off the
  critical paths were already at their smallest, and it saved 9.2 um2 (0.08%)
  while the worst setup slack fell by 104.7 ps. It is left off.
- The spine's density from its demand. On layout 1 the signal wires take 22%
  to 28% of the vertical tracks over the central 64 um, and the spine 24.7%,
  no more than the rows beside it (``make compact-routing-demand``). At 70%
  the spine holds 54% of cells after global placement (40% at 50%), the free
  side rows fall from 77.8% to 74.7% and end at 71.7% against 72.6%, and the
  cell area falls by 17.7 um2. The placement's global route overflows by 5
  tracks either way (the flow's count), and the global route after the tree
  by 6 tracks against 4, which the detailed router clears.
- M7 straps every 4 groups. The drop analysis at the floorplan put the worst
  point of every registration at the east SRAMs, fed from M8 through M7 straps
  12.3 um apart for each rail. One strap every 6.1 um took the sign-off drop at
  A0's registration from 2.85% to 2.40%. It changed the placement: layout 4
  has 426 more hold buffers and 59.0 um2 more cell area than layout 3, at
  3.52% of the cell area against the limit of 8%.

The drop analysis at the floorplan (``make compact-drop-floorplan``, with the
placement's cells drawing A0's signed-off power on the workload) read 2.53%
for layout 0 at (0, 0), where sign-off read 2.85%, and 2.01% for layout 4,
where sign-off read 2.40%. It ranks the meshes (``doc/plan.rst``, Compact
derivative) and reads 0.76 to 1.05 of sign-off's figures at the four
registrations of layout 4.

Closure by path class
---------------------

Each class was timed at SS by the stage reports of the flow (the placed one
with ideal clocks):

.. list-table:: Worst setup slack by class at SS (ps), layout 4
   :header-rows: 1

   * - class
     - placed
     - global route
     - routed
   * - allocation loop
     - +134.2
     - +170.2
     - +186.4
   * - crossbar registers
     - +593.9
     - +529.6
     - +536.1
   * - SRAM read
     - +606.2
     - +588.9
     - +587.4
   * - SRAM write
     - +314.3
     - +294.3
     - +306.8
   * - cell and credit inputs
     - +475.2
     - +407.0
     - +406.6
   * - cell and credit outputs
     - +477.9
     - +474.8
     - +472.4
   * - register port inputs
     - +3714.5
     - +3699.8
     - +3704.3
   * - crossing to ``clk_core``
     - +297.2
     - +292.4
     - +301.0
   * - crossing to ``clk_csr``
     - +1035.2
     - +1027.6
     - +1025.8

The allocation loop is the worst path at every stage, as in A0 (+198.1 ps at
sign-off), and the smaller outline costs it nothing: at sign-off it is
+200.5 ps. The crossbar's worst path keeps 350 ps more, and its longest routed
net runs 57.8 um over 57.0 um of pin extent (1.01; A0: 81.2 um,
``make compact-path-report``). The SRAM paths and the ports keep at least
290 ps. No class needed a fix of its own.

Worst paths
-----------

The reports are those of the sign-off's timing check
(``timing/MODE/CORNER``). The worst ``func`` path at SS is the allocation
loop, +200.5 ps, from an output's open flag through 32 cells, 28 of them in
SLVT, into an occupancy count. The largest stage delays are the flip-flop's (76.2 ps), an
``AO221x2`` (47.4 ps), an ``OR3x1`` (43.6 ps) and an ``AND5x1`` (43.3 ps), and
the capturing register's clock arrives 35.1 ps before the launching one's
(delay, arrival and pin, in ps)::

   Startpoint: u_alloc.open[14]$_SDFF_PP0_
   Endpoint: u_alloc.gen_input[9].gen_group[5].occupancy[5]$_SDFF_PP0_
   Path Type: max
        0.0      0.0  clock clk_core (rise edge)
       28.5     28.5  ^ clk_core (in)
       39.2     67.7  ^ clkbuf_0_clk_core/Y (BUFx12f_ASAP7_75t_L)
       54.1    121.8  ^ clkbuf_2_1_0_clk_core/Y (BUFx12f_ASAP7_75t_L)
       50.4    172.2  ^ clkbuf_4_4__f_clk_core/Y (BUFx24_ASAP7_75t_L)
       57.0    229.2  ^ clkbuf_leaf_119_clk_core/Y (BUFx6f_ASAP7_75t_L)
        3.8    233.0  ^ u_alloc.open[14]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
       76.2    309.1  v u_alloc.open[14]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
       34.8    344.0  v rebuffer4769/Y (BUFx6f_ASAP7_75t_L)
              ...     (30 cells)
       25.5   1125.4  ^ _109666_/Y (AO32x1_ASAP7_75t_SL)
        0.0   1125.4  ^ u_alloc.gen_input[9].gen_group[5].occupancy[5]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
              1125.4  data arrival time
     1176.5   1176.5  clock clk_core (rise edge)
       24.9   1201.4  ^ clk_core (in)
       34.8   1236.2  ^ clkbuf_0_clk_core/Y (BUFx12f_ASAP7_75t_L)
       45.8   1282.0  ^ clkbuf_2_2_0_clk_core/Y (BUFx24_ASAP7_75t_L)
       45.7   1327.7  ^ clkbuf_4_8__f_clk_core/Y (BUFx24_ASAP7_75t_L)
       43.6   1371.3  ^ clkbuf_leaf_209_clk_core/Y (BUFx6f_ASAP7_75t_L)
        3.1   1374.4  ^ u_alloc.gen_input[9].gen_group[5].occupancy[5]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
      -35.0   1339.4  clock uncertainty
        8.0   1347.3  clock reconvergence pessimism
      -21.4   1325.9  library setup time
              1325.9  data required time
             -1125.4  data arrival time
               200.5  slack (MET)

In mode ``shift`` the worst path at SS is the register-port crossing from
``u_csr.held_address[2]`` (``clk_csr``) to ``u_csr.read_low[2]``
(``clk_core``), held to one core period: 843.8 ps of data through 22 cells
against 1176.5 ps less 12.0 ps of setup, +320.7 ps. It is also the ``func``
mode's worst crossing.

The worst hold path at FF, +7.2 ps, and at SS, +26.1 ps, is one of the 369
scan links that still cross leaves: from ``gen_port[7].u_ingress.next_entry[102]``
on leaf 290 to ``gen_port[5].u_ingress.free_entry[121]`` on leaf 293, where the
chain passes from one leaf to the next. At FF the capturing clock comes 22.6 ps
after the launching one, less 12.1 ps of reconvergence credit::

   Startpoint: gen_port[7].u_ingress.next_entry[102]$_DFFE_PP_
   Endpoint: gen_port[5].u_ingress.free_entry[121]$_DFFE_PP_
   Path Type: min
        0.0      0.0  clock clk_core (rise edge)
       13.3     13.3  ^ clk_core (in)
       15.9     29.2  ^ clkbuf_0_clk_core/Y (BUFx12f_ASAP7_75t_L)
       34.2     63.4  ^ clkbuf_2_3_0_clk_core/Y (BUFx8_ASAP7_75t_L)
       22.4     85.8  ^ clkbuf_4_11__f_clk_core/Y (BUFx24_ASAP7_75t_L)
       29.7    115.5  ^ clkbuf_leaf_290_clk_core/Y (BUFx6f_ASAP7_75t_L)
        0.6    116.1  ^ gen_port[7].u_ingress.next_entry[102]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
       34.4    150.5  v gen_port[7].u_ingress.next_entry[102]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
        0.1    150.6  v gen_port[5].u_ingress.free_entry[121]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
               150.6  data arrival time
        0.0      0.0  clock clk_core (rise edge)
       15.2     15.2  ^ clk_core (in)
       17.8     33.0  ^ clkbuf_0_clk_core/Y (BUFx12f_ASAP7_75t_L)
       38.9     71.9  ^ clkbuf_2_3_0_clk_core/Y (BUFx8_ASAP7_75t_L)
       26.0     97.9  ^ clkbuf_4_11__f_clk_core/Y (BUFx24_ASAP7_75t_L)
       34.8    132.6  ^ clkbuf_leaf_293_clk_core/Y (BUFx6f_ASAP7_75t_L)
        6.1    138.7  ^ gen_port[5].u_ingress.free_entry[121]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
       10.0    148.7  clock uncertainty
      -12.1    136.7  clock reconvergence pessimism
        6.7    143.4  library hold time
               143.4  data required time
              -150.6  data arrival time
                 7.2  slack (MET)

At SS the same link has the capturing clock 38.7 ps late and 15.5 ps of hold
time.

Clock tree and hold buffers
---------------------------

``make compact-clock-review`` lists every sink of the routed ``clk_core`` tree
by class, at SS::

   sinks             count   min ps  mean ps   max ps  to register mean
   gate                 20    174.9    181.0    186.1             -51.7
   register          11562    225.8    232.7    242.5              -0.1
   port_register      1480    227.7    233.1    238.8              +0.3
   csr_register        903    228.0    233.4    240.9              +0.6
   sram                 20    238.3    243.9    249.7             +11.1
   register spread 16.7 ps, span over all sinks 74.8 ps

   hold chains ending at   chains  buffers
   register_D                 737     2014
   sram_input                 598     1805
   logic                      196      461
   scan_in                     75       87
   total                     1606     4367

The registers lie within 16.7 ps, the SRAM gates come 51.7 ps early by design
and the SRAM clock pins 11.1 ps late, as in A0. The 4,367 hold buffers are
3.52% of the cell area (limit 8%; the grade: 6,499 and 4.82%, A0: 3,950 and
3.16% with 5 ps of uncertainty). The cell and credit inputs and the SRAM inputs
take most of them. Layout 0 had 1,892 on scan links (the grade: 2,267), and
the stitch by clock leaf leaves 87.

Utilization, routing and M7
---------------------------

.. list-table:: Utilization (``make compact-side-rows``; cells by their centres)
   :header-rows: 1

   * - region
     - area
     - after global placement
     - at the end
   * - core, cells and SRAMs
     - 19,017.8 um2
     - 68.80%
     - 71.11%
   * - free side rows
     - 11,817.1 um2
     - 74.71%
     - 72.06%
   * - spine, held at 70%
     - 2,702.2 um2
     - 54.0%
     - 65.6%
   * - pin-edge strips, held at 50%
     - 1,120.0 um2
     - 37.8%
     - 79.9%

The free side rows are the core less the spine, the SRAMs with their halos
(3,378.5 um2) and the pin-edge strips. A0 measures 57.1% and 58.4% by the same
script. The partial blockages hold the spine and the strips through global
placement only, and the hold buffers of the SRAM inputs fill the strips after
it. The final utilization is 70.54% of the core without taps (71.11% with
them), SLVT 1.57% of cells (limit 28%), and 53.33% of the M7 tracks over the
core are left free (limit a third; 63.75% free of signal wires).

The global route of the placement (``make compact-congestion-map``) found 23
congested cells, whose congestion adds up to 24 tracks (10 tracks of usage
over capacity by the flow's count), all horizontal: at the allocator
beside the spine's west edge at mid height, and at the inner SRAMs' pin edges
(A0: 6 cells, 6 tracks). The global route after the tree ends with no
overflow at 34.8% of the resources used, and the detailed route with no
violation::

   23 congested global-route cells, 24 tracks of overflow; tiles of 6 um
       60 ..........4........1.........
       54 ..........122...........1....
       48 ...........43................
       42 ...........3.................
       36 ....................1........
       30 ........1....................
       24 ....................1........
          01234567890123456789012345678  (x in tiles of 6 um)

Power, drop and SRAM straps
---------------------------

On the workload (``+test=workload``, 3,454.5 ns) sign-off reads 66.3 mW at SS,
an estimate: 45.6 mW in the SRAMs, whose figure holds the specification's
2.5 mW each, 3.9 mW in the clock network and 2.4 mW of leakage (A0: 66.3 mW,
45.7 mW in the SRAMs). The wires are 473,627 um long against A0's 518,038 um.
The static drop from the bumps at A0's registration is 2.40% (15.1 mV, on
VDD) against the 3% limit (A0: 2.07% with twice the VDD bumps).

The drop of the same layout was run at the other three registrations of the
bump grid with ``signoff run signoff/compact/registration_*.toml --only ir``,
each with its own output folder; these configurations include the locked
limits through ``signoff/compact/common.toml`` and give the feed points of
their registration. The figures are sign-off's:

.. list-table:: Static drop at each registration (limit 3% a rail, 18.9 mV)
   :header-rows: 1

   * - registration (dx, dy)
     - VDD and VSS bumps
     - VDD
     - VSS
   * - (0, 0), A0's, in the whole run
     - 6, 12
     - 2.40% (15.1 mV)
     - 1.30% (8.2 mV)
   * - (25, 0)
     - 8, 12
     - 1.75% (11.0 mV)
     - 1.37% (8.6 mV)
   * - (0, 25)
     - 9, 8
     - 2.37% (14.9 mV)
     - 1.47% (9.3 mV)
   * - (25, 25), the rails traded
     - 12, 8
     - 1.76% (11.1 mV)
     - 1.51% (9.5 mV)

The worst is VDD at A0's registration, with half of A0's VDD bumps, at a
clock buffer in the north-east (156.5, 95.6 um); at (0, 25) it lies at the
SRAM of port 9. Each SRAM draws 7.2 to 7.3 mA a rail at every registration
(``make compact-sram-straps`` on each run's currents), against the straps'
sizing of 11.9 mA, and no M5 strap over an SRAM carries more than 0.67 mA
(sizing 3 mA).

Against A0
----------

.. list-table:: Sign-off figures (A0: run record 06)
   :header-rows: 1

   * - figure
     - A0
     - compact derivative
   * - die, core
     - 24,810.5 um2, 23,950.3 um2
     - 19,785.1 um2, 19,017.8 um2
   * - setup slack, ``func`` at SS, TT, FF
     - +198.1, +464.3, +513.5 ps
     - +200.5, +463.2, +502.4 ps
   * - setup slack, ``shift`` at SS
     - +328.7 ps
     - +320.7 ps
   * - hold slack at SS, TT, FF
     - +20.8, +14.3, +8.0 ps (5 ps uncertainty)
     - +26.1, +14.8, +7.2 ps (10 ps uncertainty)
   * - worst transition, worst capacitance at SS
     - 111.0 ps (150 ps limit), 4.9 fF
     - 91.4 ps (100 ps limit), 4.7 fF
   * - clock-pin slew at TT
     - 47.4 ps
     - 49.1 ps
   * - ``clk_core`` mean arrival at SS, TT, FF
     - 222, 165, 132 ps
     - 214.5, 158.0, 126.5 ps
   * - skew at the port registers
     - 6.1 ps
     - 5.1 ps at SS, 6.7 ps at FF
   * - synthesized cells, placed cells, cell area
     - 63,529, 74,420, 10,739.9 um2
     - 63,529, 78,571, 11,073.7 um2
   * - utilization at the floorplan, final with taps
     - 46.12%, 55.13%
     - 58.09%, 71.11%
   * - SLVT share, hold buffers
     - 1.54%, 3,950 (3.16%)
     - 1.57%, 4,367 (3.52%)
   * - wire length, on M7
     - 518,038 um, 23,756 um
     - 473,627 um, 21,379 um
   * - M7 tracks left free
     - 55.94%
     - 53.33%
   * - power, drop
     - 66.3 mW, 2.07%
     - 66.3 mW, 2.40% (worst of four registrations)

The DRC deck ran on 44 of the die's 216 windows, and found nothing outside the
15 rules that stock blocks break too.

Layout
------

.. image:: ../doc/images/aldhibah_rtr_compact.png

The picture is the routed layout of the recorded run (``make compact-final``,
M2 to M7): the SRAM columns at both edges, the ports' registers at the pins,
and the crossbar and allocator in the middle.

Not checked
-----------

- The drop at the other three registrations was run on the layout with
  ``--only ir``; those configurations ran no other check.
- The registrations are analysed at offsets of exactly 0 and 25 um; with the
  planned step a tile of a six by four array sees them within 0.2 um, which
  was not analysed.
- The floorplan drop analysis uses the placement's cells with A0's power, and
  reads 0.76 to 1.05 of sign-off's figures; it ranks meshes and does not
  stand for sign-off.
- Layout 4's extra hold buffers against layout 3 were not traced to a cause;
  the M7 straps changed the placement from global placement on.
- Each measure was judged on one layout, with one placement seed.

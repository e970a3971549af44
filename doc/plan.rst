Aldhibah-RTR specification
==========================

Aldhibah-RTR is a 10-port virtual-output-queued router tile for the row and
column fabric of a scale-up switch, which builds its radix from 24 such tiles.
Each input writes its cells into its own two-port SRAM and links them into one
queue for each destination group. An allocator checks, every cycle, which queues
hold cells and which groups still have credits at their outputs, and connects
at most one input to each output through a full 10 x 10 crossbar. Flow control
between tiles is credit-based, after the credit-based flow control of "OpenSoC
Fabric: An open source, parameterized, network generation tool" (DAC 2015
slides, section "Hardware Models"). The allocator is the request and grant
structure of the allocator in the same slides (section "Developing"), with
requests from the inputs, the outputs as resources and one chosen input for
each output. The 2014 overview slides of the same title are background only.

The tile is built in ASAP7 as one flat block of 63,529 synthesized cells
(about 74,000 after layout) and ten ``fakeregfile_64x64`` SRAMs, with a core
clock ``clk_core`` of 850 MHz and a register-port clock ``clk_csr`` of 125 MHz. Everything seen at the ports and
registers is specified in the interface specification (``interface.rst``).
Figures that rest on the SRAM's
typical-only view, or on the planning estimate of the area, are marked as
estimates.


Sizing
------

``NUM_GROUPS``, the number of destination groups and so of queues at each
input, moves the size most. It may lie between 6 and 12, and ``NUM_PORTS`` is
fixed at 10. The plan set out from about 50,000 cells at 8 groups, and
``NUM_GROUPS`` was to be the value whose count came nearest that figure once
the whole RTL had been synthesized.

The first synthesis at the slow corner gave these counts, SRAMs included:

.. list-table::
   :header-rows: 1

   * - ``NUM_GROUPS``
     - cells
     - registers
   * - 6
     - 63,231
     - 13,977
   * - 8
     - 70,497
     - 14,971
   * - 10
     - 77,280
     - 16,015
   * - 12
     - 83,923
     - 16,999

One group adds about 3,600 cells, where the plan had assumed 1,400, mostly in
the allocator's counters and the register port's decoded tables. About a
quarter of every count is inverters, because the kit's flip-flops and scan
flip-flops have only an inverted output and synthesis keeps each register's
polarity. ``NUM_GROUPS`` is therefore 6, the smallest allowed value, and the
planned size of the tile is the count measured there: 63,529 cells at RTL
freeze, SRAMs included, of which 13,977 are flip-flops.

The reset credit limit is then floor(64 / 6) = 10, which covers the credit
round trip of 10 cycles.

The deep-buffer derivative's first synthesis with A0's settings for 850 MHz,
under its own constraints (B0's margins, and the SRAM derate naming its
SRAM), gave 106,654 cells, SRAMs included, of which 25,024 are flip-flops, and
17,704.2 um2 (2,751.9 um2 of it in the SRAMs), against the planning estimate
of about 100,000 cells and 24,500 flip-flops. That count is the derivative's
planned size, at 6 groups. The units come from a second synthesis of the same
RTL and constraints with each unit kept whole (``make deep-synth-units``,
108,234 cells in all), beside B2's RTL under A0's constraints treated the same
way:

.. list-table:: Cells and flip-flops by unit, units kept whole
   :header-rows: 1

   * - unit
     - copies
     - B2, cells (flip-flops) each
     - derivative, cells (flip-flops) each
     - derivative, all copies
   * - ``rtr_ingress`` with its SRAM
     - 10
     - 3,715 (946)
     - 7,677 (1,984)
     - 76,770 (19,840)
   * - ``rtr_alloc``
     - 1
     - 17,306 (2,020)
     - 18,450 (2,160)
     - 18,450 (2,160)
   * - ``rtr_csr``
     - 1
     - 4,102 (933)
     - 6,450 (1,460)
     - 6,450 (1,460)
   * - ``rtr_xbar``
     - 1
     - 4,977 (820)
     - 5,030 (820)
     - 5,030 (820)
   * - ``rtr_egress``
     - 10
     - 150 (74)
     - 150 (74)
     - 1,500 (740)
   * - the top's own cells
     - 1
     - 27 (4)
     - 34 (4)
     - 34 (4)

Each input's free list and next-pointer array grow from 384 to 896 flip-flops
each, which with the wider heads, tails and pointers adds 1,038 flip-flops an
input, and the 128-to-1 read multiplexers about double the ingress's logic.
The per-output limits and receiver spaces add 527 flip-flops to the register
port, and the 8-bit counts 140 to the allocator.


Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 7 57 18

   * - unit
     - copies
     - contents
     - cells at 8 groups (planning estimate)
   * - ``rtr_ingress``
     - 10
     - input register, admission, free list, next-pointer array, head, tail
       and empty flag of each queue, SRAM write and read, credit return, drop
       of cells with a bad group or without a free entry
     - 2,800 each
   * - ``rtr_sram_2p``
     - 10
     - one ``fakeregfile_64x64`` (64 words of 64 bits, one read and one write
       port) with a clock gate on each SRAM clock, enabled by its read or its
       write, and the write mask tied to all ones
     - macro
   * - ``rtr_alloc``
     - 1
     - occupancy count of each queue, outstanding count of each output and
       group, total of each output, request, grant and accept arbiters,
       dequeue commands and crossbar selects
     - 9,000
   * - ``rtr_xbar``
     - 1
     - select, valid and group registered again beside each output's
       multiplexer, ten 10-input multiplexers of 64 bits, crossbar register
     - 9,000
   * - ``rtr_egress``
     - 10
     - output register, credit input register
     - 200 each
   * - ``rtr_csr``
     - 1
     - ``clk_csr`` side of the register port, request and acknowledge
       synchronizers, group-to-output tables held decoded, credit limits,
       error counters
     - 2,000
   * - ``rtr_rr_arbiter``, ``rtr_sync``, ``rtr_reset_sync``,
       ``rtr_clock_gate``
     -
     - round-robin arbiter with its pointer one past the last accepted
       requester, two-flop synchronizer, reset synchronizer (asynchronous
       assertion, synchronous release), clock gate (``ICGx1_ASAP7_75t_L`` with
       its test enable on ``scan_en``)
     -

The unit estimates add up to about 50,000 cells at 8 groups, against 70,497
synthesized (Sizing). The top, ``aldhibah_rtr``, instantiates one ``rtr_reset_sync`` for each clock and
hands the synchronized resets to the units, which use them as synchronous
resets. Payload, SRAM, read-data and next-pointer registers have no reset.


Queues
------

Each input keeps its cells in its SRAM, 64 entries of 64 bits, and its lists in
flip-flops. The SRAM holds the payload only, since the queue implies the group.

* The free list is a FIFO of 64 entry numbers. Out of reset it hands out
  entries 0 to 63 in order, so its slots need no reset.
* The next-pointer array holds a 6-bit successor for each entry.
* Each queue has a head, a tail and an empty flag.

A cell is written at the entry at the head of the free list. If its queue is
empty the entry becomes head and tail, otherwise it is linked behind the tail
and becomes the tail. A dequeue reads the head entry from the SRAM, moves the
head to the entry's successor and returns the entry to the free list at the
edge at which the SRAM samples the read address. When the leaving entry is the
tail the queue becomes empty, unless a cell joins it at the same edge, in which
case the head takes the joining entry (the tail bypass). Without the bypass the
head would take a successor that is being written at that edge, the joining
cell would be lost and an entry freed twice.

A read and a write of one entry at one edge never happen, because an entry is
either in the free list or in a queue. The SRAM's simulation model returns
unknown data for that case, so that a bench would see it.


Allocation
----------

The allocator keeps an occupancy count for each queue (cells written and not
yet granted), an outstanding count for each output and group (cells granted
and not yet credited) and a total for each output. The rules of eligibility,
request, grant and accept, and the pointers of the three kinds of round-robin
arbiter, are given in the interface specification (Allocation), since they are
seen at the ports.

The loop that must close in one cycle runs from the registered flags through
eligibility, the request, the output's grant and the input's accept to the
flags' next values. To make it short, the three flags of each queue (holds a
cell, credit available at its output, output total below 64) are registered
from their next-state values, the tables are held decoded as one bit for each
input, group and output, and the accept only selects between next-state values
computed beforehand for the accepted and the declined case. The queue that an
input offers to each output is picked in parallel with the request and is
needed only after the accept.

.. list-table:: Depth of the allocation loop
   :header-rows: 1

   * - step
     - logic levels
   * - eligibility (flag AND flag AND table bit)
     - 1
   * - request (OR over the groups, mask, output total)
     - 3
   * - grant (10-input round robin, prefix OR over 20 bits)
     - 7
   * - accept (10-input round robin)
     - 7
   * - accepted group and pointer selects
     - 3
   * - next-state select of the flags
     - 1
   * - total
     - 22

At about 32 ps a level for SLVT cells at SS, 22 levels take 704 ps of the
973 ps that a stage allows (see `Timing budgets`_), which leaves 269 ps for
wire and fanout. At about 39 ps a level in LVT the same loop would take 858 ps,
so the loop is built in SLVT within the cap of 28% of cells, and ``rtr_alloc``
is placed within about 50 um so that its longest wires stay short.


Pipeline
--------

Edge 0 is the ``clk_core`` edge at which the input register samples a cell.

.. list-table::
   :header-rows: 1
   :widths: 8 10 82

   * - stage
     - registered at edge
     - work
   * - S0
     - 0
     - input register beside the pins
   * - S1
     - 1
     - Admission, SRAM write at the free-list head, link update and occupancy
       increment. A cell with a bad group is dropped here and its credit
       carried forward, and a cell that finds no free entry is dropped.
   * - S2
     - 2
     - allocation loop, whose dequeue command and crossbar select, valid and
       group are registered
   * - S3
     - 3
     - The command reaches the ingress, whose head is read and advanced, whose
       SRAM samples the read address and whose entry is freed, and the credit
       is registered on ``credit_out``. The crossbar select, valid and group
       are registered again beside each output's multiplexer.
   * - S4
     - 4
     - SRAM read data through the multiplexer into the crossbar register
   * - S5
     - 5
     - output register beside the pins

The second register of the crossbar select at S3 is needed because the SRAM
data of a grant made at edge 2 arrives in the cycle after edge 3. With a
select of edge 2 alone, an output whose grant moves every cycle would take the
payload of the previous input. The latency that follows from this table (see
the interface specification) leaves two cycles of the bound for a register at
the SRAM output or a second crossbar stage, should placement need one.


Floorplan
---------

Outline
~~~~~~~

The core is a 3:2 rectangle, wider than high, sized for 46% utilization from
the synthesized area of cells and SRAMs. The floorplan script takes that area
from the netlist, rounds the height to whole rows (0.27 um) and the width to
whole sites (0.054 um), and adds a margin of five rows (1.35 um) on every side
for the pins. At the planning estimate the area is:

.. list-table:: Area estimate
   :header-rows: 1

   * - item
     - derivation
     - area
   * - flip-flops
     - 13,500 scan flops (``SDFHx1``) at 1.35 x 0.27 um
     - 4,921 um2
   * - other cells
     - 36,500 at an assumed 0.089 um2 on average
     - 3,240 um2
   * - SRAMs
     - 10 x 8.36 x 28 um
     - 2,341 um2
   * - total
     -
     - 10,500 um2

The core is then 10,500 / 0.46 = 22,830 um2, so its height is
sqrt(22,830 / 1.5) = 123.4 um and its width 185.0 um, and the die is about
187.7 x 126.1 um. These figures are estimates until the first synthesis.

Regions
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - region
     - contents
   * - west third
     - ports 0 to 4, north to south, each in a band of one fifth of the height:
       its input and output registers beside the pins, its ingress and its
       SRAM
   * - centre third
     - the crossbar as a spine of full height at the centre, ``rtr_alloc`` at
       mid height across the spine, the ``clk_csr`` side of ``rtr_csr`` at the
       south edge beside its pins
   * - east third
     - ports 5 to 9, north to south, mirrored

The multiplexer of output ``p`` sits in the spine at the height of band ``p``.
Each input's read data runs to the spine and along it, and each output's data
runs back to its edge. The tables of ``rtr_csr`` (800 decoded bits at 8 groups)
and the limits are read by ``rtr_alloc`` every cycle, so the placer keeps them
beside it rather than at the south edge.

Pins
~~~~

Each port has 148 pins (69 for the cell input, 5 for the credit return, 69 for
the cell output and 5 for the credit input). Ports 0 to 4 are on the west edge
and 5 to 9 on the east edge, numbered from north to south, each in a band of
one fifth of the die height. Within a band the order from north to south is
cell input, credit return, cell output and credit input, each as valid, group
and data in ascending bit order. The pins alternate between M4 and M6, the two
horizontal layers that can leave a vertical edge. At the estimate a band is
25.2 um high, so 148 pins stand 0.170 um apart, 0.341 um on each layer. That is
about seven M4 tracks (0.048 um) or five M6 tracks (0.064 um) between pins of
one layer, which leaves room for access.

The south edge holds the other 64 pins on M5, 0.48 um apart (ten tracks) and
centred on the edge, in this order from west to east: ``scan_in``,
``scan_en``, ``csr_req``, ``csr_we``, ``csr_addr``, ``csr_wdata``,
``rst_csr_n``, ``clk_csr``, ``clk_core``, ``rst_core_n``, ``csr_rdata``,
``csr_ack``, ``scan_out``. They span 30.2 um, within the centre third. The
north edge has no pins.

SRAMs
~~~~~

An SRAM is 8.36 um wide and 28 um high and has all its 208 signal pins on M4
along one long edge. It keeps its pins horizontal, so it is placed in R0 or MY
only, and its pin edge faces the spine: MY on the west side and R0 on the east
side. It blocks M1 to M4, so wires pass over it on M5 and above.

Five SRAMs of 28 um would need 140 um in one column, more than the core's
height, and a band (25.2 um) is lower than an SRAM. Each side therefore has two
staggered columns. The outer column holds ports 0, 2 and 4 (5, 7 and 9) and
stands 16.2 um from the core edge, which leaves room between it and the pins
for the port registers and for rows with taps. The inner column holds ports 1
and 3 (6 and 8) and stands 16.2 um beyond the outer one. Each SRAM is centred
on its band, rounded to whole rows, except the end ones. A centred end SRAM
would cross the core edge, so the SRAMs of ports 0 and 5 are flush with the
north core edge and those of ports 4 and 9 with the south core edge. Every SRAM
is snapped to the M4 track grid of its pins, so a flush SRAM may stand up to
one M4 pitch (48 nm) inside the edge.

The two columns of a side overlap in height by about 3 to 6 um, so the outer
column's pin edge faces the inner column. No pin edge may face another macro
closer than 10 um, to leave room for its 208 pins to escape, and the 16.2 um
between the columns meets this. A strip of 4 um beside each pin edge is held at
half placement density for the hold buffers of the SRAM inputs.

Crossbar spine
~~~~~~~~~~~~~~

Between the multiplexers of band 0 and band 4 every input's read data passes
along the spine, so its cross-section carries 640 data nets and up to 140 control nets (a one-hot
select, a valid and three group bits for each output), 780 in all. The vertical
tracks are 27.8 an um on M3 (0.036 um pitch), 20.8 on M5 (0.048 um) and 10.4 on
the two thirds of M7 that the tile may use (0.064 um), 59.0 an um in all. About
60% of them can be used, after the router's layer adjustment, the M5 and M7
supply straps and the pin access of the crossbar's own cells, which gives 35.4
an um. The nets need 780 / 35.4 = 22.0 um. The spine is 24 um wide, which
leaves 8% for detours, and is held at 50% placement density. Global-route
overflow over the spine and the allocator is the first thing judged in each
placement.

M7 reservation
~~~~~~~~~~~~~~

The level above runs the fabric's row and column buses over the tile on M7, and
a third of the M7 tracks over the core is kept for them. The reserved tracks
are groups of 8 adjacent tracks in every 24 (0.512 um in every 1.536 um),
counted from the first M7 track inside the core, so that the loss is spread
evenly and each group can carry a bus slice. No shape of the tile, supply
straps and vias included, lies on a reserved track.

While the tile is routed the reserved tracks are routing obstructions on M7.
The hand-off abstract does not show them: its LEF lists as M7 obstructions only
the M7 shapes that the tile uses, so that the reserved tracks stay open for the
level above. M8 and M9 carry the supply mesh only.


Clocking
--------

``clk_core`` enters at the south pin near the centre and is balanced on one
tree to every flip-flop and to the clock pins of the 20 SRAM clocks. Each SRAM
clock pin (25 fF) is driven by its clock gate (``ICGx3_ASAP7_75t_L``) through
one ``BUFx12f_ASAP7_75t_L`` leaf buffer beside the pin. The gate takes its
clock one level above the register leaves, so that gate and leaf buffer stand
in for the leaf level, and its clock pin therefore arrives about 50 ps before
the registers'. The
tree builder's separate macro tree is not used, because it would clock the
SRAMs apart from the registers that feed them and take their data, at the cost
of both setup and hold. Clock wires are estimated with M5's resistance (19 ohm an
um), since the platform's default of 51 ohm an um would overstate the tree's
delay, and trunks are routed at double width and spacing.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - target
     - value
     - reason
   * - clock transition at SS
     - 85 ps
     - Sign-off holds clock pins to 60 ps at the typical corner, and typical
       slews are about 0.7 of those at SS (85 x 0.7 = 59.5 ps). The SDC keeps
       the required limit of 100 ps.
   * - insertion delay
     - under 300 ps
     - the 5% derates act on the tree below the last common point, which the
       stage budget puts at about 150 ps (15 ps a stage), and the level above
       balances 24 tiles to one insertion
   * - skew at registers on port paths
     - under 30 ps
     - sign-off's figure for ASAP7, and the neighbouring tile's port budget
       sees it

``clk_csr`` has its own small tree near the south edge, for the few dozen
flip-flops of the register port's ``clk_csr`` side.

Scan is inserted after synthesis. Eight chains are stitched by location after
a first global placement, seven on ``clk_core`` (about 1,930 flip-flops each at
the estimate) and one on ``clk_csr``, from ``scan_in[k]`` to ``scan_out[k]``.
They shift at 100 MHz, so a load of the longest chain takes about 19.3 us.
``scan_en`` enables every clock gate, so gated registers shift too. Reset and
clock-domain synchronizer flip-flops stay out of the chains, and no chain ends
on a synchronizer's first stage. The ASAP7 scan flip-flop has an inverted
output only, so a chain inverts its data once for each flip-flop.


Power
-----

The grid has M1 and M2 rails along the rows, M5 and M6 straps, and an M8 and M9
mesh that takes the supply from bumps of the level above, whose pitch is given
in the integration notes. M7 carries only the straps that join M6 to M8,
outside the reserved tracks. Each SRAM's M4 supply stripes (18 for VDD and 19
for VSS) are reached by M5 straps that cross all of them.

Static drop is held within 3% per rail at SS, 0.03 x 0.63 V = 18.9 mV, with
2.5 mW counted for each SRAM on top of its Liberty power.

.. list-table:: Power estimate for the sustained workload
   :header-rows: 1

   * - load
     - derivation
     - power
   * - one SRAM
     - 1.345 pJ per clock edge, two edges a cycle, two clocks at 850 MHz
       (4 x 1.345 pJ x 850 MHz = 4.57 mW), plus 2.5 mW counted
     - 7.1 mW
   * - ten SRAMs
     -
     - 71 mW
   * - logic
     - 13,500 flip-flops at about 2 fJ a cycle on their clock pins at 850 MHz
       (23 mW), with data and leakage
     - about 30 mW
   * - tile
     - over 22,830 um2, 4.4 W/mm2
     - about 100 mW

Each SRAM's straps are sized for 7.5 mW, its 7.1 mW rounded up, which is
11.9 mA a rail at 0.63 V. That is about 30 W/mm2 over the SRAM's footprint, the
densest load in the tile, so four M5 straps a rail cross all of its supply
stripes and none carries more than 3 mA. The clock gates in ``rtr_sram_2p``
stop the clocks of idle SRAMs, so the figure holds only while an SRAM reads and
writes every cycle.

The mesh's share of the drop grows with the square of the bump pitch and falls
with the metal given to each rail. A sheet model of the mesh (about 0.35 ohm a
square on M8 and M9, a uniform 4.4 W/mm2, bumps 50 um apart for each rail, each
fed over a 16 um pad) gives these drops:

.. list-table:: Mesh drop, sheet model (estimate)
   :header-rows: 1

   * - share of each layer for one rail
     - drop
   * - 7% (1.6 um straps every 21.6 um)
     - 13 mV
   * - 15%
     - 6.4 mV
   * - 20% (1.6 um straps every 8 um)
     - 4.8 mV
   * - 30%
     - 3.2 mV

The mesh gives each rail 30% of each layer (1.6 um straps every 5.4 um), which
holds its share near 3 mV and leaves about 15 mV for the straps, the rails and
the SRAM straps below it. These figures rest on the planning estimate of the power and
are checked by the drop analysis of the first full pass.


Timing budgets
--------------

All budgets are at SS with 5% derates early and late. A stage starts from the
scan flip-flop's clock-to-output time (78 ps at SS) and ends at its setup time
(23 ps). The derates on the clock tree cost about 15 ps a stage, 5% on each
side of about 150 ps of tree below the last common point. The SRAM has only a
typical view, so its arcs take a 10% derate, and the budgets that include them
are estimates.

.. list-table::
   :header-rows: 1
   :widths: 28 50 22

   * - path
     - derivation
     - budget
   * - ``clk_core`` stage, register to register
     - (1176.5 - 35 - 23 - 15) / 1.05 - 78
     - 973 ps of logic and wire
   * - allocation loop
     - 22 SLVT levels at 32 ps = 704 ps
     - 269 ps left for wire
   * - cell and credit inputs to S0
     - (1176.5 - 530 - 35 - 23) / 1.05
     - 560 ps
   * - S5 and ``credit_out`` registers to pins
     - (1176.5 - 470 - 35) / 1.05 - 78
     - 561 ps
   * - SRAM read to the crossbar register (estimate)
     - (1176.5 - 35 - 23 - 15 - 1.10 x 218) / 1.05
     - 822 ps for wire and the 10-input multiplexer
   * - dequeue command to the SRAM read address (estimate)
     - (1176.5 - 35 - 1.10 x 50 - 15) / 1.05 - 78, the SRAM's setup being
       50 ps
     - 942 ps
   * - register port inputs
     - (8000 - 4000 - 35 - 23) / 1.05
     - 3.75 ns
   * - register port outputs
     - (8000 - 4000 - 35) / 1.05 - 78
     - 3.70 ns
   * - crossings between the clocks and from the raw resets
     - bounded by ``set_max_delay`` without clock latency
     - 1176.5 ps

The port budgets count from the mean clock arrival at the port registers, so
the insertion delay does not enter them. Both port budgets are far longer than
the wire from the pins to the registers beside them, and the spare time is
where the hold buffers of the ports go.

A crossing's bound of one core period keeps the register port's address and
data, which are captured a ``clk_csr`` cycle before the request and held until
the acknowledge, stable well before the core's synchronized request uses them.
The read data that crosses back is stable from the core's access edge, many
``clk_csr`` edges before the ``clk_csr`` side registers it.


Modes and constraints
---------------------

The constraints are written for each mode in ``constraints/``, in picoseconds
and femtofarads, with the clock names equal to the port names.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - item
     - ``func``
     - ``shift``
   * - clocks
     - ``clk_core`` 1176.5 ps, ``clk_csr`` 8 ns, asynchronous
     - both at 10 ns (100 MHz)
   * - ``scan_en``
     - 0 by case analysis
     - 1 by case analysis
   * - cell and credit ports
     - 530 ps input and 470 ps output delay, minimum 0
     - 30% of the period
   * - register port
     - 4 ns input and output delay, minimum 0
     - 30% of the period
   * - scan ports
     - ``scan_en`` and chains 0 to 6 against ``clk_core`` (353 ps), chain 7
       against ``clk_csr`` (2.4 ns): 30% of the period, minimum 0
     - 30% of the period
   * - crossings and raw resets
     - ``set_max_delay`` of 1176.5 ps without clock latency, no hold check
     - as in ``func``

Both modes share the rest: setup uncertainty 35 ps and hold uncertainty 5 ps,
derates of 5% early and late on cells and nets and of 10% on the SRAM, maximum
transition 100 ps on clocks and 150 ps on data, a ``BUFx4_ASAP7_75t_L`` driving
each input and 10 fF on each port. Capture at speed uses the ``func``
constraints. Each exception has its reason written beside it, and none is a
blanket false path.


Revision B0
-----------

Revision A0 signs off at the figures above. Revision B0 is a timing ECO on A0's
routed database that changes no logic and keeps setup met, for the figures that
test-chip correlation calls for:

.. list-table::
   :header-rows: 1

   * - item
     - A0
     - B0
   * - hold uncertainty
     - 5 ps
     - 10 ps
   * - maximum transition on data
     - 150 ps
     - 100 ps
   * - hold buffers, share of cell area
     -
     - under 8%
   * - instances added or resized
     -
     - at most 2,000
   * - instances moved
     -
     - at most 500

The floorplan, SRAMs, pins, power grid and clock tree are frozen for B0. The
ECO is a script on A0's database, and B0 has its own sign-off configuration
with the same limits and a table of what is frozen.

Hold is the larger risk for B0. At the fast corner the SRAM inputs need 55 ps of
hold (50 ps with the 10% derate) and the cell and credit inputs, whose minimum
input delay is 0, need their skew and uncertainty covered. The estimate is
about 4,600 hold buffers for A0 (about three on each of the 780 timed SRAM
inputs, two on each of the 740 cell and credit inputs and one on each of the
740 outputs), which at 0.058 um2 each is 3.3% of the estimated cell area. B0's
extra 5 ps could add one buffer to each of about 2,000 of these paths, the
whole of its instance allowance. A0's hold repair therefore keeps 5 ps of
margin beyond its own uncertainty on port and SRAM paths, and A0 keeps
placement room beside the port registers and SRAM pins where these buffers go.
A0's flow records the nets with transitions between 100 and 150 ps, so that the
size of B0's transition repair is known early. These counts are estimates.


Revision B1
-----------

The switch's management must see, for each output, which destination groups
are held back by credits or by the receiver's space, so that a congested link
can be found, and it must tell revisions apart. Revision B1 adds the read-only
``OPEN`` registers and the revision byte 0xB1 in ``INFO`` (see the register
map's section on revision B1 in the interface specification) as a functional
ECO on B0's routed database. Its limits, clocks, modes, ports, pins, outline,
SRAMs, supply grid and clock tree are B0's. B0 has no spare cells, so B1
changes the base layers, and it places spare cells so that a later change can
be made in metal alone.

.. list-table::
   :header-rows: 1

   * - item
     - B1
   * - margins
     - B0's: 35 ps setup and 10 ps hold uncertainty, 100 ps transition, hold
       also at FF
   * - instances added or resized, patch and spare cells together
     - at most 2,000
   * - instances moved
     - at most 500
   * - hold buffers, share of cell area
     - under 8%
   * - spare cells
     - every point of the standard-cell rows within 15 um of a group, under 1%
       of cell area

Change and patch
~~~~~~~~~~~~~~~~

The released RTL, testbench, model and scripts stay as they are, so that A0,
B0, the grade and the compact are rebuilt from them unchanged. B1's RTL, bench
and model changes are one patch (``eco/b1.patch``) that ``make b1-sources``
applies to copies in ``build/b1``, and the vectors are generated again there
by the patched model. B1's design description names the copies.

The change in the RTL adds no register. The allocator's 60 registered flags
(``open[o][g]``) leave it as a port, a new unit (``rtr_open_read``) decodes
addresses 0x01 to 0x0A from the held address and selects the six flags of one
output, and its value is ORed into the input of the core's read-data register,
which its access enable already holds. ``INFO``'s bits 8 and 12 are driven by
the held ``INFO``-read flag on the ``clk_csr`` side, which already drives bits
13 and 15.

In B0's netlist the change is the synthesis of that unit together with the
polarities that B0's registers offer, since the scan flops have only an
inverted output (``eco/open_read_patch.sv``). The access enable is rebuilt from
the request synchronizer and ``access_done``, and the old next state of each
``read_low`` bit is ORed with the enabled value. This patch, synthesized with
A0's libraries and settings (``make b1-patch``), has 54 cells. The ECO adds an
inverter beside each flag register and two port buffers for ``INFO``'s new
bits, whose tie cells it removes. The sign-off's equivalence check compares the
result with B1's patched RTL synthesized afresh with A0's settings.

Placement of the patch
~~~~~~~~~~~~~~~~~~~~~~

The 60 flags are the start points of the allocation loop, B0's worst path
(+198 ps at sign-off), and they lie in the allocator at the middle of the core,
while the read-data registers lie in the register port at the south centre.
Each flag therefore sees one added load, an x1 inverter placed beside its
register, and the wire to the decode starts at that inverter. The decode cells
are placed at the mean of the pins they meet, B0's registers and gates holding
still, so that the first level lies between the flags and the last beside the
read-data registers. The cells are then legalized with every other cell held,
and the nets they touch are routed again incrementally. B0's transition and
hold repair follow. The decode's own nets are repaired a second time on their
global routes, with every other net and cell held, since their first repair
rests on placement estimates and their routes run 20 to 45 um.

The ``OPEN`` read has a core period from the flags (about 120 um of wire and 10
gate levels in 1,176.5 ps) and runs from the held address as a qualified
crossing within one core period. ``INFO``'s two new bits are short paths on
``clk_csr``.

Spare cells
~~~~~~~~~~~

A spare group holds two inverters, two NAND2, two NOR2, an AOI22, an OAI22, a
buffer and a flip-flop, all of size x1 or larger since the platform bars the
xp sizes, and a tie cell that holds every input of the group low, the
flip-flop's clock too. Their outputs are left open. The cells are named
``spare_NN_ROLE``, kept from removal and resizing (dont_touch), and are not in
any scan chain.

The groups lie on a regular grid of 10 columns by 6 rows over the core, a
pitch of 18.95 by 21.06 um, with each group centred in its grid cell. A point
on an SRAM or within 2 um of it moves to the nearest side of the SRAM that
stays in the core, and the legalizer then places each cell in the nearest free
site. A grid of this pitch leaves every point of the rows within 14.2 um of a
group at exact positions, so the moves and the legalization leave under 1 um
in hand, and the measured layout is checked (``make b1-spare-cells``, which
also writes the map in ``doc/spare_cells.rst``). A grid of 12 by 7 groups
would hold 12.4 um after the moves, for 24 more groups. The 60 groups of 11
cells take 68.2 um2, 0.63% of the cell area.


Revision B2
-----------

``OPEN`` shows which groups of an output are held back, but not whether their
credits or the receiver's space hold them, and the switch's management must
tell the two apart to choose between raising a limit and finding a slow link.
Revision B2 adds that one bit to ``OPEN[o]`` (bit ``G``, bit 6 at 6 groups)
and the revision byte 0xB2 in ``INFO`` (see the register map's section on
revision B2 in the interface specification). It is made in metal alone on
B1's routed database, from B1's spare cells, so that it costs metal masks
only. Its limits, clocks, modes, ports, pins, outline, SRAMs, supply grid and
clock tree are B1's, which are B0's.

.. list-table::
   :header-rows: 1

   * - item
     - B2
   * - margins
     - B1's: 35 ps setup and 10 ps hold uncertainty, 100 ps transition, hold
       also at FF
   * - cells added, removed, resized or moved, fill included
     - none
   * - gates of the change and repair buffers
     - B1's spare cells only
   * - new registers, clock sinks and crossings
     - none

Change in RTL and gates
~~~~~~~~~~~~~~~~~~~~~~~

As for B1, the released RTL, testbench, model and scripts stay as they are,
and so does B1's patch. B2's changes are one further patch
(``eco/b2.patch``), which ``make b2-sources`` applies after B1's to copies in
``build/b2``, where the vectors are generated again by the patched model.
B2's design description names the copies, and B1's copies and vectors in
``build/b1`` are untouched. The allocator passes bit 6 of each output's
in-flight count to the register port as ``receiver_full``. The count never
exceeds 64, so that bit alone says 64, and the RTL uses it directly so that
the gates match it register for register. ``rtr_open_read`` returns it as bit
``G`` of the addressed output. The RTL keeps its range of 6 to 12 groups: at
6 and 7 groups bit ``G`` lies in the core's 8-bit read-data register
``read_low``, and from 8 groups on the upper read registers (``read_high`` on
``clk_core``, ``rdata_high`` on ``clk_csr``) hold bits 8 to ``G``. B1's patch
built them only above 8 groups and one bit narrower. ``make b2-elaborate``
elaborates the patched RTL at 8 and 12 groups.

At 6 groups the change in gates is the one that the RTL describes:

- bit 6 of ``read_low`` gains an OR of a 10-to-1 selection of the in-flight
  registers' bit 6, selected by B1's ``OPEN`` address decode and enabled by
  the access, as B1's ``OPEN`` value is, so its next state becomes
  ``read_next | (access & full_selected)``;
- ``INFO``'s bit 8 becomes constant 0 and bit 9 takes the held ``INFO``-read
  flag, so the two port nets exchange their drivers (B1's port buffer and
  bit 9's tie cell).

No register, clock sink or crossing is added. B1's netlist was read for the
net that selects each output, at the flag's product term in the decode's
AND-OR gates. Nine outputs have a select net of their own. Output 7's select
exists only inside its AO32 gates, as the AND of ``eco_decode_009`` and
``net12592`` (the held address's bit 0, inverted and buffered), so it is
built again from a spare NAND2 and inverter.

Spare cells of the change
~~~~~~~~~~~~~~~~~~~~~~~~~

``eco/b2_map.tcl`` finds every object by query on a copy of B1's final
database and maps the change onto free spare cells. B1's select nets stand at
29 to 87 ps at SS (extracted), three of them from AND5x1 cells at 80 to 87 ps,
so the selection's first level sits in the three groups nearest the decode, by
the distance from the mean of the select nets' 80 pins: group 25 (10.2 um),
24 (17.7 um) and 35 (22.1 um). Each group offers an AOI22 for two outputs and
two NAND2 for one each. The NAND2 and NOR2 stages that OR the active-low terms
then run south through groups 15 and 14 towards ``read_low[6]``, and the
AOI22 and inverter that OR the enabled value into its next state take group
14's AOI22 and the free inverter nearest the register (group 4).

.. list-table:: Gates of the change
   :header-rows: 1

   * - gate
     - spare
     - function
   * - ``full_o`` (10)
     - one inverter in the group nearest each in-flight register
     - ``in_flight[6]`` of output ``o``, the register's only new load
   * - ``select_7_n``, ``select_7``
     - group 25 NAND2 and inverter
     - output 7's select
   * - ``term_24``, ``term_36``, ``term_57``
     - AOI22 of groups 24, 25 and 35
     - ``~(select & full)`` for outputs 2 and 4, 3 and 6, 5 and 7
   * - ``term_0``, ``term_1``, ``term_9``, ``term_8``
     - NAND2 of groups 24, 24, 25 and 35
     - ``~(select & full)`` for outputs 0, 1, 9 and 8
   * - ``any_578``, ``any_369``, ``none_356789``
     - group 35 NAND2, group 15 NAND2 and NOR2
     - OR of the terms of outputs 3 and 5 to 9, active low
   * - ``any_024``, ``any_1``, ``none_0124``, ``full_selected``
     - group 14 NAND2, inverter, NOR2 and NAND2
     - OR of all ten terms
   * - ``read_next_6_n``, ``read_next_6``
     - group 14 AOI22, group 4 inverter
     - ``read_next | (access & full_selected)`` into ``read_low[6]``

Each in-flight register takes the free inverter nearest it, the nearest
registers first. Group 46 is the nearest for four registers (outputs 6 to 9)
and has two inverters, so outputs 7 and 8 take inverters 19.5 and 16.1 um
away (groups 45 and 47), above the 15 um that the spare grid gives to a group.
The other eight lie 2.5 to 13.1 um away.

Slew budgets
~~~~~~~~~~~~

Every new net is budgeted from the library before it is routed. At SS an x1
inverter, NAND2 or AOI22 reaches 100 ps at about 8 fF, and a BUFx2 at about
16.5 fF. With the platform's 0.185 fF/um and one input of about 1 fF, and the
ratio between that estimate and B1's first trial (115.9 ps on 20 to 45 um of
x1 inverters), an x1 gate is given 25 um and a BUFx2 60 um from its pin to its
farthest load. A new net beyond its driver's reach gets the free BUFx2 within
that reach whose output has the farthest load within 60 um and whose way is
shortest. Eight nets are so repeated: seven of the in-flight bits on their
way from the registers (about 40 to 65 um, output 0's twice) and the OR of
outputs 5, 7 and 8 on its 42.6 um to group 15.

The select nets gain short branches, but three of them are driven by B1's
AND5x1 cells at 80 to 87 ps (extracted), and a branch of 12 to 15 um to the
selection took them to 108 to 129 ps on global routes in the first mapping.
Each select above 90 ps on placement estimates after the change
(``B2_SELECT_SLEW``) therefore gets the free BUFx2 nearest its driver, which
takes every load of the select: groups 24, 25 and 14 for ``eco_decode_012``,
``_018`` and ``_019``. These three buffers are the transition repair of the
change, and they come from the spares too.

The changed nets are routed on M2 to M4 (``B2_TOP_LAYER``), the lowest range
that takes them. The global router is given that range, and each opened net
gets it as its own routing range and is routed first, so that it keeps to its
guides' layers. Without the net's own range the router took 38 of the 78 nets
onto M5 to M7, one of them 12 um along M7, where the level above runs its
buses.
``INFO``'s port pins stand on M5, so bits 8 and 9 reach it at their pins.
Run record 15 has each net's routed length and extracted slew against its
budget.

Masks
~~~~~

No cell, fill cell included, moves or changes, so the base layers up to M1
stay as they are. The new wires and vias lie on V1 to M4, with short pieces
on V4 and M5 at ``INFO``'s two port pins, and the router moves a few
neighbouring wires on those layers to make room. ``make b2-mask-layers``
compares B1's final GDS with B2's, layer by layer, and fails if any layer
outside M1 to M5 and V0 to V4 differs or any cell or instance of the layout
differs. The masks that change are V1, M2, V2, M3, V3, M4, V4 and M5.

Spare cells after B2
~~~~~~~~~~~~~~~~~~~~

B2 uses 39 spare cells (13 inverters, 9 NAND2, 2 NOR2, 4 AOI22 and 11 BUFx2)
in 14 groups, all of them between the allocator and the register port, and
leaves 46 groups whole. ``make b2-spare-cells`` marks them in the map
(``doc/spare_cells_b2.rst``) and gives, for each cell type, the largest
distance from any point of the rows to an unused cell of that type. That
distance rose to about 24 um for inverters, NAND2 and AOI22 and to 35.6 um
for BUFx2 around the allocator, and stays under 16 um for NOR2, OAI22 and the
flip-flop.

RTL freeze
----------

The RTL is frozen at commit ``90cc008``, after the first full pass from
synthesis to GDS and a whole sign-off run in which every check of the design
passed. A0 measured 3,943 hold buffers, 3.18% of the cell area. A later RTL
change needs a reason from a report, a review or a failing test, and the
reason is recorded with the change.


Compact derivative
------------------

The switch is built from 24 tiles, so the tile's area sets most of its die.
The compact derivative ``aldhibah_rtr_compact`` lays A0's netlist out again on
an outline a fifth smaller, with the hold and transition margins of revision
B0 (10 ps of hold uncertainty on every clock and mode, 100 ps of transition on
clock and data). The RTL (frozen at ``90cc008``, 6 groups), the clocks, the port
budgets and the synthesis are A0's: the derivative takes A0's synthesized
netlist as it stands (63,529 cells), so there is no second synthesis.

Outline
~~~~~~~

The netlist holds 8,705.9 um2 of cells and 2,340.8 um2 of SRAMs at the
floorplan, 11,046.7 um2 in all. At 58.1% the core needs 19,013 um2; as a 3:2
rectangle of whole rows and sites that is 417 rows (112.590 um) by 3,128 sites
(168.912 um), 19,017.8 um2, aspect 1.5002, and a starting utilization of
58.09% (58.66% with the taps). Five rows of pin margin on every side give a die
of 171.612 x 115.290 um, 19,785.1 um2, 79.7% of A0's 24,810.5 um2. The core
size stands in one place, the derivative's flow settings
(``flow/grade_compact.mk``), and the floorplan script builds rows, sites and
die from it.

Regions and SRAMs
~~~~~~~~~~~~~~~~~

The data flow is A0's: each port's pins, port registers, ingress and SRAM lie
in its band on its own side, the read data run to the crossbar spine at the
middle, and each output's data run back to its edge. The regions therefore
keep A0's order from the edges inwards, each found by the scripts from the
netlist (SRAMs by their ingress instance, port registers by tracing from the
ports):

.. list-table:: Regions across the core, west side (the east side mirrors it)
   :header-rows: 1

   * - region
     - from x (um, core)
     - to x (um, core)
   * - port registers of each band, at half density
     - 0
     - about 5
   * - rows with taps and the ingress logic
     - 0
     - 16.2
   * - outer SRAM column (ports 0, 2, 4) with its 1.5 um halo
     - 16.2
     - 24.6
   * - rows between the columns, with the outer column's pin strip
     - 24.6
     - 40.8
   * - inner SRAM column (ports 1, 3)
     - 40.8
     - 49.1
   * - rows with the inner column's pin strip, the allocator's and ingress logic
     - 49.1
     - 72.5
   * - crossbar spine, 24 um at the middle
     - 72.5
     - 96.5

A band is a fifth of the die's edge, 115.290 / 5 = 23.058 um, and an SRAM is
28 um high, so an SRAM centred on its band overhangs it by 2.5 um at each end.
The two staggered columns of a side take ports 0, 2 and 4 and ports 1 and 3 as
in A0, so the SRAMs of one column stand about two bands apart and leave 14.2
to 14.3 um between them. The columns overlap in height by 4.9 to 8.8 um (A0: 3 to
6 um): port 0's SRAM is flush with the north core edge (85.920 to 113.920 um
from the die's south edge) and port 1's spans 66.720 to 94.720 um. Where they overlap, the outer column's pin edge faces the inner
column across 16.2 um, more than the 10 um that the 208 pins need to escape,
and a 4 um strip before each pin edge is held at half density for the hold
buffers of the SRAM inputs.

Pins
~~~~

The pins keep A0's edges, order and layers: ports 0 to 4 on the west and 5 to
9 on the east, north to south, each port's 148 pins in its band of 23.058 um,
alternating between M4 and M6, so 0.1558 um apart and 0.3116 um on each layer
(6.5 M4 tracks or 4.9 M6 tracks between pins of one layer; A0: 0.341 um). The
register port, clocks, resets and scan stay on M5 at the middle of the south
edge, 64 pins 0.48 um apart, from 70.686 to 100.926 um. The band is a fifth of
the die's edge, not of the core's (22.518 um), since the pins stand on the die
edge, and the floorplan check holds each pin to the band that the die gives.

Crossbar spine
~~~~~~~~~~~~~~

A0's spine is 24 um wide at half density, sized from an estimate of 780 nets
running along it. The derivative's spine is set from the routing demand measured on a routed
layout with A0's spine (``make compact-routing-demand``, 4 um strips across the
core; layout 1 of run record 11): the signal wires take 22% to 28% of the
vertical tracks (M3, M5 and the free two thirds of M7) over the whole central
64 um, and the six strips of the spine take 24.7%, no more than the centre rows
beside it, which end 59% to 72% full of cells. The demand does not call for a
lower density in the spine than beside it, and half density there only pushed
cells into the side rows (77.8% after global placement). The spine is kept at
A0's 24 um, where the crossbar's cells gather, at 70% density: the side rows
then end at 74.7% after global placement and 72.1% at the end, and the
placement's global route overflows by 5 tracks either way (run record 11).

M7 reservation
~~~~~~~~~~~~~~

A third of the M7 tracks stays reserved as in A0, in groups of 8 of every 24
from the first track in the core, over the die's full height: 880 of the 2,640
tracks over the core. The M7 straps that join M6 to M8 stay in the middle of
the free groups; the derivative puts one for each rail every 4 groups
(6.144 um) instead of every 8, as the drop analysis below asks.

Array step and bump registrations
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The level above runs a bump grid of 50 um for each rail, VDD and VSS offset by
half a pitch in both directions. A0's registration, VSS at (50m, 50n) and VDD
at (25 + 50m, 25 + 50n) um from the core's south-west corner, holds for every
tile only if the array steps by multiples of 50 um: 200 x 150 um for A0's die,
and at that registration for the derivative's too, so that 24 tiles would take
720,000 um2 either way. The derivative is planned for an array step of
175.04 x 125.04 um. The x step is a whole number of M7 tracks (2,735 of 64 nm)
and of M9 tracks (2,188 of 80 nm), so the reserved M7 groups and the M9 straps
of every tile line up with those of its neighbours; the y step is a whole number
of M8 tracks (1,563 of 80 nm). The die leaves 3.43 um and 9.75 um between
tiles. Six columns by four rows take 1,050.24 x 500.16 um, 525,300 um2, 73% of
the 720,000 um2 of the 50 um step.

With that step the bump grid moves by 175.04 mod 50 = 25.04 um from one column
to the next and by 25.04 um from one row to the next, so a tile sees one of four
registrations: the grid offset by (dx, dy) with dx and dy each 0 or 25 um,
within 0.2 um over six columns and four rows. At (25, 25) VDD and VSS trade
places. A bump feeds every strap of its rail whose centre line lies under its
16 um pad, and the count of bumps that feed a strap changes with the
registration:

.. list-table:: Bumps that feed the derivative's M9 straps at each registration
   :header-rows: 1

   * - registration (dx, dy)
     - VDD bumps
     - VSS bumps
   * - (0, 0), A0's
     - 6
     - 12
   * - (25, 0)
     - 8
     - 12
   * - (0, 25)
     - 9
     - 8
   * - (25, 25)
     - 12
     - 8

At A0's registration the core holds 6 VDD and 12 VSS bumps (A0: 12 and 12) at
1.26 times A0's power density (the same power over 19,017.8 um2 of core against
23,950.3 um2), so VDD there is fed by half of A0's bumps at a quarter more
current per area. Each registration is a separate sign-off configuration with
its own feed points (``make compact-registrations``).

Mesh
~~~~

The mesh was chosen from a drop analysis of the floorplan's grid at all four
registrations (``make compact-drop-floorplan``, ``flow/drop_floorplan.tcl``):
the legalized placement's cells draw currents scaled to A0's signed-off power
on the workload (4.57 mW for each SRAM, 2.5 mW of it counted by the
specification, and 20.6 mW of logic), fed at the M9 points under each bump's
pad. This analysis read 1.71% for A0, whose sign-off read 2.07%, and 2.53% for
the first compact layout, whose sign-off read 2.85% at A0's registration. On
the chosen mesh it reads 0.76 to 1.05 of sign-off's figure for each rail and
registration, so it ranks the candidates and sign-off judges the layout
(run record 11).

.. list-table:: Worst drop over the four registrations, floorplan analysis (estimate)
   :header-rows: 1

   * - mesh
     - worst drop
     - at
   * - A0's: M8 and M9 straps of 1.6 um every 5.4 um for each rail, M7 straps every 8 groups
     - 2.53%
     - VDD, (0, 0)
   * - M8 and M9 straps of 2.0 um, M7 every 8 groups
     - 2.15%
     - VDD, (0, 0)
   * - 1.6 um, M7 every 4 groups
     - 2.02%
     - VDD, (0, 0)
   * - 1.6 um, M7 every 2 groups
     - 1.84%
     - VDD, (0, 0)
   * - 2.0 um, M7 every 4 groups
     - 1.65%
     - VDD, (0, 0)

The worst point lies at the east SRAMs, farthest from the VDD bumps at A0's
registration. Straps of 2.0 um on M8 and M9 are the layers' widest, and at a
width of 1 um or more the technology asks 1.0 um between straps of that run
length, which 2.0 um straps in the 5.4 um pitch (0.7 um apart) do not give; they
are ruled out. The current from M8 reaches M6 only through the M7 straps, which
were the narrow point: one for each rail every 4 groups takes the worst drop
from 2.53% to 2.02% for about 5 of the 16 free tracks in every second group.
Every 2 groups would gain another 0.18% for a strap in every group; the
derivative takes every 4 groups.


Deep-buffer derivative
----------------------

Where the level above retimes a long bus, each register stage on the link
adds two cycles to the credit round trip, one each way. With five stages each
way the round trip is 10 + 2 x 5 = 20 cycles, and A0's equal share of 64
entries over 6 groups (10 credits) then carries one group at half the link's
rate. The derivative ``aldhibah_rtr_deep`` doubles each input's buffer to 128
entries, so that the equal share floor(128 / 6) = 21 covers the 20-cycle round
trip, and it lets each output's receiver space and credit limits be set, so
that one tile can drive a deep receiver over a long link and an A0-class
receiver over a short one at the same time. It is synthesized and laid out anew
from its own netlist at the requirements' targets with B0's margins (35 ps
setup and 10 ps hold uncertainty, 100 ps transition on clock and data, 5% OCV,
hold also at FF, hold buffers under 8% of cell area, SLVT at most 28% of the
cells). A0, B0, B1, B2, the 1 GHz grade and the compact stay as released.

Function
~~~~~~~~

The derivative keeps B2's function, ports and pins with these changes (the
register map is in the interface specification, section "Deep-buffer
derivative registers"):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - B2
     - derivative
   * - entries at each input
     - 64
     - 128
   * - SRAM
     - ``fakeregfile_64x64``, 8.36 x 28.0 um
     - ``fakeregfile_128x64``, 8.36 x 33.6 um, the same pins with a 7-bit
       address
   * - free list, next-pointer array
     - 64 x 6 bits each, in flip-flops
     - 128 x 7 bits each, in flip-flops, with 128-to-1 read multiplexers
   * - heads, tails, entry numbers
     - 6 bits
     - 7 bits
   * - occupancy, outstanding and in-flight counts
     - 7 bits, 0 to 64
     - 8 bits, 0 to 128
   * - credit limits
     - ``LIMIT[g]``, one for every output
     - ``LIMIT[o][g]``, 60 registers; a write to ``LIMIT[g]`` sets group
       ``g`` at every output
   * - receiver space
     - 64, fixed
     - ``SPACE[o]``, 0 to 128, reset 64
   * - range check of ``LIMIT``, ``SPACE`` and ``ROUTE`` writes
     - ``csr_wdata[6:0]`` or ``[3:0]``
     - all 16 bits
   * - ``OPEN[o]`` bit ``G``
     - 64 cells in flight
     - in-flight count at or above ``SPACE[o]``
   * - ``INFO``
     - 0xB206
     - 0xD006

Out of reset every ``SPACE[o]`` is 64 and every limit is floor(64 / 6) = 10, so
a tile fresh from reset cannot overflow an A0-class receiver. Each input
returns a credit as each cell leaves its queue, as before, so an upstream
sender may count 128 entries for the link into a derivative tile. The
derivative is built for 6 to 8 groups, since its per-output limits take the
upper half of each 16-address table row.

Pairing
~~~~~~~

A long link joins two derivative tiles. The sender keeps ``SPACE[o]`` of that
output at 128 and the output's limits at 21 (6 x 21 = 126), which carries one
group at full rate over a round trip of up to 21 cycles. An output to an
A0-class tile keeps ``SPACE[o]`` at 64 and its limits at 10, as out of reset,
which carries a round trip of up to 10 cycles. Both settings stand in one tile
at once on different outputs, and on either a congested group holds only its
own share of the receiver.

.. list-table:: Settings of one output by its receiver
   :header-rows: 1

   * - receiver
     - ``SPACE[o]``
     - ``LIMIT[o][g]``
     - longest round trip at full rate
   * - derivative tile over a link with up to five register stages each way
     - 128
     - 21
     - 21 cycles
   * - A0-class tile (A0, B0, B1, B2, the grade, the compact) next to it
     - 64
     - 10
     - 10 cycles

With one set of limits for every output, as in A0, a tile could not serve both
at once: with limits of 21, three congested groups would hold 63 of an A0-class
receiver's 64 entries and the other three would share one credit a round trip,
and with limits of 10 a long-link output would run at half rate.

Outline
~~~~~~~

The outline was fixed from the first netlist that was laid out (105,311 cells
under A0's constraints): 14,848.1 um2 of cells and 2,809.0 um2 of SRAMs at the
floorplan need 38,323 um2 of core at 46%, which as a 3:2 rectangle of whole
rows and sites is 592 rows (159.840 um) by 4,447 sites (240.138 um), aspect
1.502. Five rows of pin margin, as in A0, give a die of 242.838 x 162.540 um,
39,470.9 um2, 1.59 times A0's. The netlist synthesized under the derivative's
own constraints (106,654 cells, see Sizing) starts at 46.35% on it (46.79%
with the taps). The core size stands in one place, the derivative's flow
settings (``flow/grade_deep.mk``), and the floorplan check
(``make deep-layout-check``) reports the starting utilization and holds the
die within 39,100 to 39,850 um2; it fails on A0's floorplan
(``make deep-layout-check-broken``).

Regions and SRAMs
~~~~~~~~~~~~~~~~~

The data flow and the regions are A0's: each port's pins, port registers,
ingress and SRAM lie in its band on its own side, the read data run to the
crossbar spine at the middle, and each output's data run back to its edge.
Five 33.6 um SRAMs (168 um) do not fit in one column on a 159.84 um edge, so
each side keeps A0's two staggered columns (ports 0, 2 and 4 outer, 1 and 3
inner), pin edges towards the spine, on the M4 track grid, with the outer
column 17.55 um and the inner 42.12 um from the core edge, port 0's and port
4's SRAMs flush with the north and south core edges, and at least 10 um clear
before every pin edge. The SRAM placement script finds each SRAM by its
ingress instance and needed no change.

Each input's free list and next-pointer array (1,792 flip-flops, the largest
block of state) and about 5,000 cells of their write and read logic stand in a
box level with its SRAM's address pins, between the SRAM and the spine, at 75%
density. The logic is found by connection, since the netlist is flat, and a
box that held the registers alone kept their logic out and overflowed the
global route around every box. The boxes guide global placement only and are
removed before legalization (``flow/entry_regions.tcl``). The allocator
gathers at mid height around the spine without a region, since its loads lie
on both sides.

Crossbar spine
~~~~~~~~~~~~~~

The spine is 12 um wide at half density. Its width comes from the routing
demand measured across the core (``make routing-demand``): A0's routed spine
gives signal wires 14.7% of its vertical tracks over 24 um, and the
derivative's first layout, with A0's 24 um spine, 22.3%, which is 5.9 to 8.9 um
of a spine whose tracks routing can use to 60%. At 12 um the placed allocation
loop gained 61 ps against 24 um, and the spine's demand rose to 24.5% of its
tracks with cells at 27.8% of its area.

Pins
~~~~

The pins keep A0's edges, order and layers: ports 0 to 4 on the west and 5 to
9 on the east, north to south, each port's 148 pins in its band of a fifth of
the die's edge (32.508 um), alternating between M4 and M6 at 0.2196 um (0.439
um on each layer). The register port, clocks, resets and scan stay on M5 at the
middle of the south edge, from 106.3 to 136.5 um.

Power and M7
~~~~~~~~~~~~

The grid is A0's (M1 rails, M2 to M6, M7 straps every 4 groups between M6 and
M8, M8 and M9 straps of 1.6 um every 5.4 um for each rail, the SRAMs' own grid),
and a third of the M7 tracks stays reserved in groups of 8 of every 24 over the
die's full height. The drop analysis of the floorplan (``make deep-drop-floorplan``)
counts each SRAM at 4.57 mW (A0's measured figure, above the 2.5 mW that the
specification counts) and the logic at 25.2 mW: A0's 20.6 mW with its 3.9 mW
clock network replaced by 6.8 mW for 1.75 times the flip-flops, and its
leakage scaled by the cell area (1.71 times). It read 1.55% at worst (VDD) over
all four registrations, so A0's mesh was kept.

Array step and bump registrations
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative is planned for an array step of 249.92 x 175.04 um, a whole
number of M7 tracks (3,905) and M9 tracks (3,124) across and of M8 tracks
(2,188) up, which leaves 7.08 and 12.50 um between dies. Across, the step is
0.08 um short of 250 um, so the 50 um bump grid keeps its x offset within
0.4 um over six columns; up, it is 25.04 um over 150 um, so alternate rows see
the grid at 0 and 25 um. A tile therefore sees two registrations:

.. list-table:: Bumps that feed the derivative's M9 straps
   :header-rows: 1

   * - registration (dx, dy)
     - VDD bumps
     - VSS bumps
   * - (0, 0), A0's
     - 15
     - 20
   * - (0, 25)
     - 20
     - 15

The whole sign-off runs at A0's registration (``signoff/aldhibah_rtr_deep.toml``)
and a drop run at the other (``signoff/deep/registration_x0y25.toml``), both
written from the routed DEF by ``make deep-registrations``.

Spare cells
~~~~~~~~~~~

B1's groups (two INVx1, two NAND2x1, two NOR2x1, AOI22x1, OAI22x1, BUFx2 and
DFFHQNx1, with tie-low inputs) stand on a grid of 12 by 8 over the core,
inserted after the scan chains are stitched and placed with the cells
(``flow/spare_cells.tcl``), so they are out of the chains. The 96 groups take
0.57% of the cell area, and every point of the rows lies within 14.46 um of a
group on the routed layout (``make deep-spare-cells``).

Timing at placement
~~~~~~~~~~~~~~~~~~~

The placement is judged at SS with the scan flip-flops, clock gates, OCV and
uncertainty in, with ideal clocks. Every class was within about 5% of the
period (-59 ps), so no path called for a change in the RTL before routing:

.. list-table:: Worst slack by class after global placement, SS (flow)
   :header-rows: 1

   * - class
     - slack
   * - allocation loop
     - -24.5 ps
   * - head advance (128-to-1 successor selection)
     - +87.4 ps
   * - SRAM write
     - +188.8 ps
   * - SRAM read to the crossbar register
     - +380.5 ps
   * - cell and credit ports, in and out
     - +450.3 and +446.7 ps

The global route of that placement overflowed by 56 tracks, all at the inner
SRAMs' pin edges and none over the spine or the port bands.

RTL freeze
~~~~~~~~~~

The derivative's RTL is frozen at commit ``7d06266``. Its RTL lines in
``eco/deep.patch`` have not changed since the first patch (``b672dd7``), and
the first full pass on them, laid out to GDS and signed off whole, needed no
RTL change: every path class stood within 5% of the period at placement, and
the whole sign-off gave SIGNOFF PASS with +165.2 ps of setup and +9.6 ps of
hold at worst (run record 17). The patched RTL's twelve files are hashed in
``eco/deep_rtl.sha256``, and ``make deep-rtl-freeze`` compares the patched
sources with that list in CI. A later RTL change needs a reason from a report,
a review or a failing test, recorded with the change, and writes the list
again (``make deep-rtl-freeze-list``). The bench, model and vectors in the
same patch are not frozen.

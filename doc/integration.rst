Integration notes
=================

Aldhibah-RTR is delivered as one hard block, ``aldhibah_rtr``, with
``NUM_GROUPS`` fixed when it is hardened. The switch builds its radix from 24
tiles joined by row and column buses of the level above. Port ``p`` of a tile
is one link to one neighbour or endpoint: ``cell_out[p]`` and
``credit_in[p]`` go to the neighbour's input, and the neighbour's output
drives ``cell_in[p]`` and takes ``credit_out[p]``. Every tile and endpoint of a
fabric must use the same ``NUM_GROUPS``, send only groups below it, and start
each credit counter at ``floor(64 / NUM_GROUPS)``, as the interface
specification states.


Clocks
------

``clk_core`` is one clock for all tiles of a fabric, since the links are
synchronous. The level above balances ``clk_core`` to the tiles with the
insertion delay that the tile's timing views give, which is the mean arrival
at the tile's registers.

The port budgets of the constraints count from that mean arrival. With 470 ps
of output delay, a tile may drive its output pin up to the period less 470 ps
and the 35 ps of setup uncertainty after its clock, which is 671.5 ps at
850 MHz and 495 ps at 1 GHz. Its neighbour's 530 ps of input delay expects the
data by 530 ps. At 850 MHz the two budgets therefore overlap by 141.5 ps, and
at 1 GHz they leave 35 ps, so they cannot be added up to plan a link. A link is
planned from the measured timing of the routed ports instead, which the Port
timing document gives for each configuration and corner. Counted from the
``clk_core`` edge at the tile's pin, the latest clock to output pin, the
longest input pin to register (setup included, less the register's clock
arrival, and so negative), and what a link between two tiles of one
configuration leaves for the wire and for the sending tile's clock arriving
after the receiving tile's are:

.. list-table:: Cell and credit ports between two tiles (ps)
   :header-rows: 1

   * - configuration
     - corner
     - clock to pin, latest
     - pin to register, setup
     - left for wire and clock arrival
   * - A0, B0
     - SS
     - 363.0
     - -43.3
     - 821.8
   * - A0, B0
     - TT
     - 263.2
     - -45.0
     - 923.3
   * - A0, B0
     - FF
     - 206.3
     - -40.9
     - 976.0
   * - 1 GHz grade
     - SS
     - 369.2
     - -17.7
     - 613.5
   * - 1 GHz grade
     - TT
     - 266.6
     - -26.8
     - 725.1
   * - 1 GHz grade
     - FF
     - 210.3
     - -27.5
     - 782.2

The last column is the period less 35 ps of setup uncertainty, the sender's
latest clock to pin and the receiver's pin to register. For hold, the sender's
earliest clock to pin (160.6 ps in A0 and 159.2 ps in the grade at FF) plus the
wire, less the same difference in clock arrival, must exceed the receiver's
pin-to-register hold (102.9 and 97.4 ps at FF) and the hold uncertainty.

.. list-table:: Mean clock arrival at the registers, from the clock pin
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - ``clk_core``
     - 222.3 ps
     - 164.6 ps
     - 132.5 ps
   * - ``clk_csr``
     - 76.6 ps
     - 54.7 ps
     - 42.2 ps

The figures are those of A0's sign-off (``runs/r06_recorded_signoff_head.rst``),
and B0 keeps A0's tree. The port registers lie within 6.1 ps of the mean. ``clk_csr`` comes from the
register bus and is asynchronous to ``clk_core``.


Port budgets
------------

The budgets are the share of each period that the tile leaves to the outside,
counted from the mean clock arrival at the tile's registers. Each input is
taken as driven by a ``BUFx4_ASAP7_75t_L`` and each port as loaded with
10 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay, max and min
     - output delay, max and min
   * - ``cell_in_*``, ``credit_in_*``
     - ``clk_core``
     - 530 ps, 0 ps
     -
   * - ``cell_out_*``, ``credit_out_*``
     - ``clk_core``
     -
     - 470 ps, 0 ps
   * - ``csr_*``
     - ``clk_csr``
     - 4 ns, 0 ns
     - 4 ns, 0 ns
   * - ``scan_en``, ``scan_in[6:0]``, ``scan_out[6:0]`` (mode ``func``)
     - ``clk_core``
     - 353 ps, 0 ps
     - 353 ps, 0 ps
   * - ``scan_in[7]``, ``scan_out[7]`` (mode ``func``)
     - ``clk_csr``
     - 2.4 ns, 0 ns
     - 2.4 ns, 0 ns
   * - ``rst_core_n``, ``rst_csr_n``
     - none
     - at most 1176.5 ps to the reset synchronizers
     -

In mode ``shift`` every port has 30% of the 10 ns shift period.


Resets
------

All tiles and endpoints of a connected fabric must be held in core reset
together and released together. The failing case of a tile reset alone is in
the interface specification (Resets). The fabric's ``rst_core_n`` is therefore
released by one register on ``clk_core`` and reaches every tile and endpoint
within the same ``clk_core`` cycle, so that edge 1 after the release is the
same edge everywhere. Every sender, endpoints included, counts the first
accepting edge from that edge, and the fabric's reset meets the minimum low
time of the interface specification (Resets). ``rst_csr_n`` belongs to the
register bus and may be asserted for one tile alone. After power-up and after
the shift mode every register holds an arbitrary value, so both resets are
needed before traffic or register accesses.


M7 buses over the tile
----------------------

A third of the M7 tracks over the core is kept for the buses of the level
above: 992 tracks in 124 groups of 8 adjacent tracks in every 24, counted from
the first M7 track inside the core. M7 runs north to south at a pitch of
0.064 um, so these are the tracks for buses that cross the tile in that
direction. The tracks of the first group lie at x = 1.360 um to 1.808 um
from the die's south-west corner, each group is 1.536 um after the one before,
and the tracks of the last lie at 190.288 um to 190.736 um. The reserved tracks are free over the
die's full height, margins included. The tile's origin must be placed so that
its M7 tracks lie on those of the level above.

The tile's LEF abstract lists as M7 obstructions only the M7 shapes that the
tile uses, its own signal wires and the supply straps between M6 and M8, none
of which lies on a reserved track. The reserved tracks are therefore open
to the level above, which must still keep off the listed shapes. The build
checks this for each revision with a test top that holds the abstract and has
a wire on every reserved track (``make m7-check-a0``, ``make m7-check-b0``).


Pins
----

Ports 0 to 4 are on the west edge and ports 5 to 9 on the east edge, in port
order from north to south. The register port, clocks, resets and scan are on
the south edge. The pins are the same in A0, B0 and the 1 GHz grade.

.. include:: pins.rst


Power
-----

The tile's supply pins are the M9 straps of its mesh, 1.6 um wide every 5.4 um
for each rail, with the M8 straps below them; the abstract shows M8 as
obstructions. The level above feeds the mesh from bumps 50 um apart for each
rail, with the VDD and VSS grids offset by half a pitch in both directions.
The tile's own drop check feeds each rail at these points, with VDD bumps at
(25 + 50m, 25 + 50n) um and VSS bumps at (50m, 50n) um from the core's
south-west corner, each taken as the points of its rail's M9 straps under a
16 um pad. That registration holds for every tile of an array only if the
array steps by a multiple of 50 um each way, 200 x 150 um for A0's die of
192.240 x 129.060 um, and A0, B0 and the grade are signed off at it alone. The mesh's drop grows with the square of the pitch, so a coarser
pitch would give most of the tile's budget to the mesh, and a finer one gains
little.

The tile takes 3% of the supply (18.9 mV at 0.63 V) as its own share. On the
workload its static drop from the bumps is 2.07% (13.1 mV) in A0 and 2.08% in
B0, an estimate, since it rests on the SRAM's typical-only view and the
specification's 2.5 mW for each SRAM. The drop from the package to the bumps
belongs to the level above, and the two add.

The tile draws about 66 mW on the workload of ten cells a cycle at 850 MHz,
of which about 46 mW is in the SRAMs (sign-off power at SS, an estimate on the
same grounds).


Hand-off views
--------------

``make views-a0`` and ``make views-b0`` build the views of each revision under
``build/views/a0`` and ``build/views/b0``. They are not committed.

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - ``aldhibah_rtr.gds``
     - the routed layout, as streamed by the flow
   * - ``aldhibah_rtr.lef``
     - the abstract: the outline, the signal pins on M4, M5 and M6, the supply
       pins on M9, whole-layer obstructions on M1 to M6, the tile's own M7
       shapes, and its M8 straps
   * - ``aldhibah_rtr_func_ss.lib``, ``_tt.lib``, ``_ff.lib``,
       ``aldhibah_rtr_shift_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - a timing model of each mode at each corner, written in a session of
       its own from the mode's constraints without their driving cells, with
       the clock insertion in every clock-to-output arc
   * - ``aldhibah_rtr.v``, ``aldhibah_rtr_physical.v``
     - the netlist without, and with, fill, tap and decap cells
   * - ``aldhibah_rtr_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - the parasitics at each corner; ASAP7 has one set of extraction rules,
       so the three are alike
   * - ``aldhibah_rtr_func.sdc``, ``aldhibah_rtr_shift.sdc``
     - the constraints of each mode, as the database resolves them

Each model is compared with the routed database's own timing at one port pair.
In mode ``func`` these are setup and hold of ``cell_in_data[0]`` and clock to
output of ``cell_out_data[0]``, and in mode ``shift`` the same figures of
``scan_in[0]`` and ``scan_out[0]`` at the two ends of scan chain 0. For A0 the
largest difference was 0.37 ps in ``func`` and 0.56 ps in ``shift``, both in
clock to output at SS, and setup and hold agree within 0.01 ps. The models
leave out the crossings' ``set_max_delay`` paths, which end inside the tile,
and carry the 5% derates in their checks but not in their clock-to-output
arcs, so the level above applies its own derates to those.


Revision B0
-----------

B0 is a timing ECO on A0's routed database. Its pins, outline, clock tree,
supply grid and logic are those of A0, so the pin table, the reserved tracks,
the supply feed points and the clock insertion above hold for both. It adds
60 cells and resizes 27 to meet a maximum transition of 100 ps
on every net and hold with 10 ps of uncertainty, and its views replace A0's
one for one.


Revision B1
-----------

B1 is a functional ECO on B0's routed database. It adds the read-only
``OPEN[o]`` registers at 0x01 to 0x0A, which show for each output the groups
that it may be granted, and reads 0xB1 in ``INFO``'s upper byte (``INFO`` reads
0xB106). The register map and what a read returns around grants, credits,
limit writes and resets are in the interface specification. Software tells B1
from A0 and B0 by ``INFO[15:8]``, and an address that A0 and B0 leave unused
reads 0 there, so software written for B1 reads ``OPEN`` only after it has
read 0xB1.

Its pins, pin order, outline, SRAMs, supply grid and feed points, reserved M7
tracks and clock tree are B0's, so the pin table, the track positions and the
clock insertion above hold for it, and the level above changes nothing at the
pins. ``make views-b1`` writes its views under the same names, and
``make m7-check-b1`` and ``make port-timing-b1`` check its abstract and port
timing as for the other configurations.

B1 holds 60 spare groups on a grid of 10 by 6 over the core. Each group has two
inverters, two NAND2, two NOR2, an AOI22, an OAI22, a buffer and a flip-flop
(the flip-flop without scan), all with their inputs on the group's own tie
cell and their outputs open. ``doc/spare_cells.rst`` gives each group's centre,
and every point of the standard-cell rows lies within 15 um of one. A later
revision that changes metal alone uses them as follows:

1. Pick the groups nearest the logic to change, and the cells of a group in
   the order inverter, NAND2, NOR2, complex gate, buffer, flip-flop.
2. Disconnect each used input from the group's tie net and connect it to the
   nets of the change, then connect the cell's output. Keep the tie on every
   input that is not used.
3. A spare flip-flop's clock joins a leaf net of the clock tree near it, which
   is a change of that leaf's load, so its skew is checked. Its reset is
   built from gates, since it has none.
4. Route the changed nets only (destroy their wires and route incrementally),
   and prove with the sign-off's ``frozen`` check that the base layers are
   unchanged (keep ``base_layers``).


Revision B2
-----------

B2 is a change in metal alone on B1's routed database, made from B1's spare
cells. ``OPEN[o]`` gains bit ``G`` (bit 6 at 6 groups), which reads 1 while 64
cells sent on output ``o`` are not yet credited, so that software tells an
output held by its receiver's space (bit ``G`` at 1, every group bit at 0)
from one held by its credits (a group bit at 0 with bit ``G`` at 0). ``INFO``
reads 0xB206: its bit 8 is now 0 and bit 9 is 1. The register map and what
bit ``G`` reads around credits, grants, limit writes and resets are in the
interface specification. Software that reads bit 6 of ``OPEN`` in B1 sees 0
there, so it must check ``INFO[15:8]`` for 0xB2 before it takes bit ``G`` as
the receiver-full flag.

No cell moved, so B2's pins, pin order, outline, SRAMs, supply grid and feed
points, reserved M7 tracks and clock tree are B1's, and the level above
changes nothing at the pins. The masks that differ from B1's are V1, M2, V2,
M3, V3, M4, V4 and M5 (``make b2-mask-layers``); M5 changes only at ``INFO``'s
two port pins, and M6 and above, V5 and above and every base layer are B1's.
``make views-b2``, ``make m7-check-b2`` and ``make port-timing-b2`` give its
views and checks under the same names as for the other configurations.

B2 uses 39 of the 660 spare cells, in 14 groups between the allocator and the
register port (``doc/spare_cells_b2.rst`` marks them). What is left for the
next change:

.. list-table:: Spare cells left after B2
   :header-rows: 1

   * - cell
     - used
     - left
     - farthest point of the rows from an unused one
   * - INVx1
     - 13
     - 107
     - 23.7 um
   * - NAND2x1
     - 9
     - 111
     - 23.7 um
   * - NOR2x1
     - 2
     - 118
     - 14.6 um
   * - AOI22x1
     - 4
     - 56
     - 23.9 um
   * - OAI22x1
     - 0
     - 60
     - 14.8 um
   * - BUFx2
     - 11
     - 49
     - 35.6 um
   * - DFFHQNx1
     - 0
     - 60
     - 15.9 um

The farthest points lie around the allocator and the decode, where B2 took
the cells, so a later change there reaches the groups one pitch further out
(about 19 by 21 um), and its long nets need buffers from groups beyond those.


The 1 GHz grade
---------------

The grade is a third configuration of the same RTL, laid out again for a
1.0 ns ``clk_core``. Its outline, pins and pin order, SRAM placement, supply
grid and reserved M7 tracks are those of A0, so the pin table, the track
positions and the supply feed points above hold for it unchanged
(``make outline-check-1ghz``). Its logic, clock tree and views are its own,
and its views are written by ``make views-1ghz`` under the same names.

For the level above, the grade differs in timing and power:

.. list-table:: What the level above takes from the grade
   :header-rows: 1

   * - item
     - A0 and B0
     - 1 GHz grade
   * - ``clk_core`` period
     - 1176.5 ps
     - 1000 ps
   * - ``clk_core`` mean arrival at the registers, SS, TT, FF
     - 222.3, 164.6, 132.5 ps
     - 220.2, 163.2, 131.5 ps
   * - ``clk_csr`` mean arrival, SS, TT, FF
     - 76.6, 54.7, 42.2 ps
     - 80.4, 57.6, 44.6 ps
   * - port registers from the mean
     - within 6.1 ps
     - within 7.0 ps
   * - cell and credit port budgets
     - 530 ps in, 470 ps out
     - 530 ps in, 470 ps out
   * - scan ports in ``func``
     - 353 ps
     - 300 ps
   * - raw resets and crossings
     - at most 1176.5 ps
     - at most 1000 ps
   * - clock uncertainty, setup and hold
     - 35 and 5 ps (B0: 10 ps)
     - 35 and 10 ps
   * - power on the workload at SS (estimate)
     - 66.3 mW
     - 75.9 mW, 51.5 mW of it in the SRAMs
   * - static drop from the bumps (estimate)
     - 2.07%
     - 2.36% (14.9 mV)

The cell and credit ports keep their budgets in picoseconds, because the row
buses' flight time does not scale with the clock, so a grade link leaves less
of the period for the wire than an A0 link (Clocks above). A fabric runs every
tile at one ``clk_core``, so grade tiles and A0 or B0 tiles are not mixed in
one fabric at 1 GHz. The grade's figures are those of its recorded sign-off
(``runs/r09_1ghz_grade.rst``).


The compact derivative
----------------------

The derivative is A0's netlist and clocks on a smaller outline, with B0's hold
and transition margins. Its views are written by ``make views-compact`` under
the same names, and its constraints are ``constraints/compact/``. Its die is
171.612 x 115.290 um (19,785.1 um2, 79.7% of A0's), with the core at
(1.350, 1.350) to (170.262, 113.940) um.

The pins keep A0's edges, order and layers, each port in a band of a fifth of
the die's height (23.058 um), so they stand 0.156 um apart and 0.312 um on
each of M4 and M6. The register port, clocks, resets and scan lie on M5 at the
middle of the south edge, from 70.686 to 100.926 um. The positions are those
of the derivative's own pin table.

.. include:: pins_compact.rst

A third of the M7 tracks stays reserved: 880 tracks in 110 groups of 8, the
first from x = 1.360 to 1.808 um and the last from 168.784 to 169.232 um,
1.536 um apart, free over the die's full height (``make m7-check-compact``).

The derivative is planned for an array step of 175.04 x 125.04 um, a whole
number of M7 and M9 tracks in x and of M8 tracks in y, which leaves 3.43 um and
9.75 um between dies. With a 50 um bump grid each tile then sees one of four
registrations, the grid offset from A0's by 0 or 25 um in x and in y (within
0.2 um over six columns and four rows). At (25, 25) VDD and VSS trade places.
The level above places the grid as it likes, and the tile is signed off at all
four:

.. list-table:: The derivative's static drop at each registration (sign-off, estimate)
   :header-rows: 1

   * - registration (dx, dy)
     - VDD and VSS bumps that feed the tile
     - VDD
     - VSS
   * - (0, 0), A0's
     - 6, 12
     - 2.40%
     - 1.30%
   * - (25, 0)
     - 8, 12
     - 1.75%
     - 1.37%
   * - (0, 25)
     - 9, 8
     - 2.37%
     - 1.47%
   * - (25, 25)
     - 12, 8
     - 1.76%
     - 1.51%

The feed points of each registration are in ``signoff/aldhibah_rtr_compact.toml``
(A0's registration) and ``signoff/compact/registration_*.toml``. The mesh is
A0's on M8 and M9, with M7 straps between M6 and M8 every 6.144 um for each
rail instead of every 12.288 um.

.. list-table:: What the level above takes from the derivative
   :header-rows: 1

   * - item
     - A0 and B0
     - compact derivative
   * - die
     - 192.240 x 129.060 um
     - 171.612 x 115.290 um
   * - array step for A0's bump registration
     - 200 x 150 um
     - 200 x 150 um, or 175.04 x 125.04 um at four registrations
   * - ``clk_core`` mean arrival at the registers, SS, TT, FF
     - 222.3, 164.6, 132.5 ps
     - 214.5, 158.0, 126.5 ps
   * - port registers from the mean
     - within 6.1 ps
     - within 6.7 ps
   * - cell and credit port budgets
     - 530 ps in, 470 ps out
     - 530 ps in, 470 ps out
   * - clock uncertainty, setup and hold
     - 35 and 5 ps (B0: 10 ps)
     - 35 and 10 ps
   * - maximum transition
     - 150 ps on data (B0: 100 ps)
     - 100 ps
   * - power on the workload at SS (estimate)
     - 66.3 mW
     - 66.3 mW, 45.6 mW of it in the SRAMs

The port timing of the derivative at each corner is in the Port timing
document; at SS its links leave 796.7 ps for the wire against A0's 821.8 ps.
The figures are those of its recorded sign-off (``runs/r11_compact.rst``).



The deep-buffer derivative
--------------------------

The derivative ``aldhibah_rtr_deep`` holds 128 cells at each input and has a
receiver space and credit limits for each output, so one tile can drive a
derivative tile over a retimed long link and an A0-class tile over a short one
at once. Its ports, port names, clocks, modes and port budgets are A0's, and
its register map is in the interface specification, section "Deep-buffer
derivative registers". It is laid out anew on its own die, with B0's hold and
transition margins, and its constraints are ``constraints/deep/``.

.. list-table:: What differs for the level above
   :header-rows: 1

   * - item
     - A0 to B2
     - derivative
   * - die
     - 192.240 x 129.060 um
     - 242.838 x 162.540 um (39,470.9 um2), core at (1.350, 1.350)
   * - pins
     - ports in bands of 25.812 um
     - A0's edges, order and layers, ports in bands of 32.508 um; register
       port, clocks, resets and scan from 106.3 to 136.5 um on the south edge
   * - array step and bump registrations
     - 200 x 150 um at A0's registration
     - 249.92 x 175.04 um, registrations (0, 0) and (0, 25)
   * - entries at each input
     - 64
     - 128
   * - receiver space and limits
     - 64, ``LIMIT[g]`` for every output
     - ``SPACE[o]`` and ``LIMIT[o][g]`` for each output, reset 64 and 10
   * - ``INFO``
     - 0xA006, 0xB106, 0xB206
     - 0xD006

**Settings for each link.** Out of every core reset the derivative is set for
A0-class receivers. Software then sets each output by the tile at its other
end, after the tables:

.. list-table:: Settings of output ``o`` by its receiver
   :header-rows: 1

   * - receiver on output ``o``
     - ``SPACE[o]``
     - ``LIMIT[o][g]``, each group
     - credit round trip carried at full rate
   * - derivative tile, link retimed by up to five register stages each way
     - 128
     - 21
     - up to 21 cycles (20 with five stages)
   * - A0-class tile next to it
     - 64 (reset)
     - 10 (reset)
     - up to 10 cycles

A sender that feeds a derivative tile may count 128 entries for that link,
since the derivative returns each credit as the cell leaves its queue. An
A0-class tile that sends into a derivative keeps its own limits, which 128
entries always hold. Lowering ``SPACE[o]``
while cells are in flight does not withdraw them, so a link is set again only
while it is idle with its credits home. A tile with all outputs at 128 and 21
must not face an A0-class receiver, whose 64 entries its cells would
overflow.

**Bump registrations.** The step of 249.92 x 175.04 um is a whole number of M7
and M9 tracks across and of M8 tracks up. Across it is 0.08 um short of 250 um,
so every column sees the 50 um grid at A0's x offset (within 0.4 um over six
columns); up it is 25.04 um over 150 um, so alternate rows see the grid at
0 and 25 um. The feed points of each registration are in
``signoff/aldhibah_rtr_deep.toml`` and ``signoff/deep/registration_x0y25.toml``.
A third of the M7 tracks stays reserved over the die's full height, in groups
of 8 of every 24, as in A0.

.. list-table:: The deep-buffer derivative's static drop at each registration (sign-off, estimate)
   :header-rows: 1

   * - registration (dx, dy)
     - VDD bumps, VSS bumps
     - VDD
     - VSS
   * - (0, 0)
     - 15, 20
     - 1.42% (8.96 mV)
     - 1.37% (8.65 mV)
   * - (0, 25)
     - 20, 15
     - 1.29% (8.10 mV)
     - 1.53% (9.61 mV)

The figures are those of run record 17, on the derivative's first layout,
which is not yet released.

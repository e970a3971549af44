Run 03: clock trees, routing and GDS
====================================

The placement of run 02 was taken through the clock trees, routing, fill and
the GDS merge (layout scripts of commit ``0c5abbe``). A rebuild from a clean
checkout at commit ``90cc008`` gave a byte-identical final DEF, so the figures
below hold for that commit too. The whole flow from synthesis to GDS took
about 13 minutes at 8 threads.

Clock trees
-----------

The SRAM clock pins were first left on the tree builder's macro tree. Their
arrivals then differed from the registers' by far more than the port and
SRAM budgets allow, and hold repair inserted about twice the buffers of the
final run. The SRAM clock pins are now taken off before the tree is built and
hung behind their own leaf buffers afterwards, with the wrapper's clock gates
tapped one level up. The SRAM clocks then arrive within 11 ps of the
registers. Clock wires are estimated on M5 (19 ohm/um instead of the
platform's 51), the trunks have a rule of double width and spacing, and sinks
are built to 85 ps at SS. ``clk_csr`` has a tree of its own.

Routing
-------

The first global routes overflowed by 5,416 tracks before the router's own
rip-up; the layer adjustments were then set from the congestion map in the
global-route hook, not in the placer, and the last iteration had none::

   [INFO GRT-9038] Overflow: 1 tracks on 1 gcell edges, 0 edges short of tracks.

A second problem was found at detailed routing. With the SRAMs placed at
arbitrary heights their M4 pins lay between tracks, and the router could not
reach some of them. The SRAMs are now placed with their pins on the M4 track
grid, which moves the end SRAMs up to one M4 pitch (48 nm) inside the core
edge. Detailed routing then converged to zero violations::

   [INFO DRT-0199]   Number of violations = 5719.
   ...
   [INFO DRT-0199]   Number of violations = 0.

Figures
-------

From the flow's own final report (parasitics from the router's estimate, not
sign-off's extraction):

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - cells
     - 74,166 (10,719.7 um2 of standard cells)
   * - utilization, final
     - 55.05%
   * - SLVT share
     - 1.0% of cells
   * - hold buffers
     - 3,943, 3.18% of cell area
   * - clock buffers
     - 348
   * - setup at SS, at FF
     - +163.0 ps, +513.6 ps, no failing endpoint
   * - hold at SS, at FF
     - +23.2 ps, +7.0 ps, no failing endpoint
   * - largest slew at a register clock pin, SS
     - 70.3 ps
   * - router violations
     - 0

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
synchronous. The output delay of one tile and the input delay of its
neighbour, as the constraints give them, leave 176.5 ps of the period for the
wire between the pins and for the difference in clock arrival between the two
tiles' port registers. The level above balances ``clk_core`` to the tiles with the
insertion delay that the tile's timing views give. ``clk_csr`` comes from the
register bus and is asynchronous to ``clk_core``.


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
register bus and may be asserted for one tile alone.


M7 buses over the tile
----------------------

A third of the M7 tracks over the core is kept for the buses of the level
above: groups of 8 adjacent tracks in every 24, counted from the first M7 track
inside the core. M7 runs north to south, so these are the tracks for buses
that cross the tile in that direction. The tile's origin must be placed so that
its M7 tracks lie on those of the level above.

The tile's LEF abstract lists as M7 obstructions only the M7 shapes that the
tile uses, its own signal wires and the supply straps between M6 and M8, none
of which lies on a reserved track. The reserved tracks are therefore open
to the level above, which must still keep off the listed shapes.


Power
-----

The tile's supply pins are its M8 and M9 mesh. The level above feeds the mesh
from bumps 50 um apart for each rail, with the VDD and VSS grids offset by half
a pitch in both directions. The mesh's drop grows with the square of the pitch,
and the plan's sheet model gives about 2.4 mV at 40 um, 4.8 mV at 50 um and
8.2 mV at 60 um for a rail that has a fifth of M8 and M9. At 50 um the mesh
takes about a quarter of the tile's budget of 3%, which leaves the straps, rails and
SRAM straps below it enough. A coarser pitch would give most of the budget to
the mesh, and a finer one gains little. The tile's own drop check feeds each
rail at these points, with VDD bumps at (25 + 50m, 25 + 50n) um and VSS bumps
at (50m, 50n) um from the core's south-west corner, each taken as the points
of its rail's M9 straps under a 16 um pad.

The tile's 3% is its own share. The drop from the package to the bumps belongs
to the level above, and the two add.


Hand-off views
--------------

The build makes, for each revision (A0 and B0), the GDS, the LEF abstract
described above, a Liberty view for each corner written in a session of its
own, the netlist, the SPEF and the SDC of each mode. None of them has been
built yet.

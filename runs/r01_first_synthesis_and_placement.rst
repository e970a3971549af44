Run 01: first synthesis and trial placement at 8 groups
=======================================================

The whole RTL (commit ``135383f``) was synthesized at the slow corner with
``NUM_GROUPS`` at its planned value of 8 and placed through global placement
with the first floorplan, power grid and scan scripts (commit ``dbc1ae7``).

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - ``NUM_GROUPS``
     - cells
     - registers
     - area (um2, SRAMs included)
   * - 6
     - 63,231
     - 13,977
     - 10,938
   * - 8
     - 70,497
     - 14,971
     - 11,779
   * - 10
     - 77,280
     - 16,015
     - 12,621
   * - 12
     - 83,923
     - 16,999
     - 13,489

One group costs about 3,600 cells, where the plan counted 1,400. A build
that kept module boundaries put 22,164 cells in ``rtr_alloc`` against the
planned 9,000, and about 18,000 of the 70,497 cells are inverters, one for
nearly every register, because the scan-capable flip-flops of the kit have
only an inverted output and synthesis keeps each register's polarity. No
allowed value reaches 50,000, so ``NUM_GROUPS`` was set to 6 (commit
``a88ca5f``), the nearest. The SLVT share was 2.6% of cells.

Trial placement
---------------

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - core
     - 196.344 x 130.950 um, 46.11% at the floorplan, 53.39% placed
   * - worst slack at SS, functional paths
     - +98.2 ps (allocator)
   * - worst slack at SS, all paths
     - -1,499 ps, total -19.2 ns, all on scan ports
   * - global-route overflow
     - 45 tracks on 56 cells, 49 of them beside the allocator, 2 over the spine

The negative slack was a constraint fault, not a design one. Every scan port
carried input and output delays against both clocks, so the one-period bound
between the clocks also covered ``scan_in`` and ``scan_out`` with their
2,400 ps ``clk_csr`` delay::

   scan    worst slack  -1499.0 ps  scan_in[3] -> ...

The constraints now time ``scan_in[0:6]`` and ``scan_out[0:6]`` on
``clk_core`` and bit 7 on ``clk_csr``, as the chains are stitched (commit
``954b859``). Holding the allocator's registers in a 50 um box at the centre
was tried and lowered its slack from +98 to +14 ps, because its arbiters
spread over about 65 um. No region was kept.

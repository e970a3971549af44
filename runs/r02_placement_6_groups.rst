Run 02: placement at 6 groups
=============================

With ``NUM_GROUPS`` at 6, the scan ports on their chains' clocks and the
synthesis script holding 5% more derate on register paths (commit
``4f5b071``), the netlist has 63,539 cells and 10,970 um2 with the SRAMs.
The allocation loop had -4 ps at synthesis before the extra derate and
+41 ps after, for 0.5% more cells.

.. list-table::
   :header-rows: 1

   * - item
     - run 01 (8 groups)
     - run 02 (6 groups)
   * - placed instances
     - 77,462
     - 74,671
   * - utilization, placed
     - 53.39%
     - 53.45%
   * - worst slack at SS
     - -1,499 ps (scan ports)
     - +140.0 ps (allocator)
   * - total negative slack
     - -19.2 ns
     - 0
   * - global-route overflow
     - 45 tracks on 56 cells
     - 13 tracks on 13 cells, none over the spine

The placed report of this run reads::

   class allocator    worst slack    140.0 ps  u_alloc.open[32] -> u_alloc.gen_input[1].gen_group[1].occupancy[5]
   class sram_read    worst slack    575.2 ps  gen_port[9]...u_regfile/rdata_out[27] -> u_xbar.out_data[27]
   class port_input   worst slack    435.3 ps  credit_in_valid[9] -> gen_port[9].u_egress.credit_valid
   congestion: 13 congested global-route cells with 13 tracks of overflow, 0 of them over the spine

The placement was judged good enough for the clock tree and routing.

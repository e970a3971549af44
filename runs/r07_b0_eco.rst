Run 07: revision B0, the hold and transition ECO
================================================

B0 tightens A0's hold uncertainty from 5 to 10 ps on every clock and mode and
its data transition limit from 150 to 100 ps. ``make eco`` repairs A0's routed
database with B0's constraints (``eco/func.sdc``, ``eco/shift.sdc``, which
read A0's and change only these two figures), on a copy in ``build/eco``, so
that A0's database, DEF and GDS stay as built. The figures are from commit
``6bab016``, rebuilt from a clean checkout with ``make final eco`` (5 and
2.5 minutes), whose B0 DEF is byte-identical to that of the working build.
The whole sign-off of B0's configuration (``signoff/aldhibah_rtr_b0.toml``)
ran on it with ``--record`` in 76 minutes at 8 threads::

   PASS  frozen       10 of 10 items passed, 590 s
   PASS  sdc          23 of 23 items passed, 4577 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS aldhibah_rtr_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check compares B0 with A0's final DEF and finds the ports, logic,
clock tree, pins, pin order and outline kept, and V7 to M9 unchanged. The grid
below M7 shares its layers with signal wires, so ``make supply-check``
compares A0's and B0's supply wiring segment by segment (35,025 of VDD and
35,332 of VSS, all equal), and fails on a copy with one strap moved.

Before the ECO, A0 read under B0's constraints shows what there was to repair.
Hold was met everywhere, because A0's hold repair had kept 5 ps beyond its
own uncertainty on every path, though some ends kept less than the 5 ps margin
that the ECO holds (3.7 ps at FF). The transitions were the repair: 68 pins
were over 100 ps at SS, and one at FF, the scan enable tree's longest branch::

   mode   corner check    A0 worst  count   B0 worst  count
   func   slow   setup       186.8      0      186.7      0
   func   slow   hold         16.3      0       19.8      0
   func   fast   hold          3.7      0        5.0      0
   shift  slow   hold         16.3      0       19.8      0
   shift  fast   hold          3.7      0        5.0      0
   both   slow   slew        112.3     68       95.0      0
   both   fast   slew        103.2      1       68.2      0

The ECO runs these steps on the routed database, with both modes and both
corners of the flow loaded and A0's parasitics read into each:

#. The flow's transition repair with 5% in hand, since new wires are timed on
   estimates until they are routed (46 ``BUFx2`` buffers).
#. The scan enable tree, which is constant in both modes and so never seen by
   that repair. With the case analysis lifted, each tree pin over 95 ps gets a
   ``BUFx12f`` half-way from its driver (2 pins).
#. Hold repair with 5 ps of margin, at the ends that miss it only (12
   buffers).
#. Detailed placement with every unchanged cell locked, so only new and
   resized cells move.
#. The wires of every touched net are removed, and those nets are routed
   again, globally and then in detail.
#. A0's fill cells go back wherever they are free, and the gaps get new ones.

.. list-table:: A0 and B0
   :header-rows: 1

   * - figure
     - A0
     - B0
   * - hold WNS at SS, ``func`` and ``shift`` (10 ps uncertainty)
     - +16.3 ps
     - +18.7 ps
   * - hold WNS at FF, ``func`` and ``shift`` (10 ps uncertainty)
     - +3.7 ps
     - +4.7 ps
   * - worst data transition at SS
     - 112.3 ps (68 pins over 100 ps)
     - 93.9 ps, none over
   * - setup WNS at SS, ``func``
     - +186.8 ps
     - +198.0 ps
   * - placed cells
     - 74,420
     - 74,480
   * - standard-cell area
     - 10,739.9 um2
     - 10,745.3 um2
   * - hold buffers, share of cell area
     - 3,950, 3.16%
     - 3,962, 3.17%
   * - instances added, resized, moved
     -
     - 60, 27 and 17 (sign-off: 60, 27, 17)
   * - nets rerouted
     -
     - 176 by the ECO (172 by sign-off)

The A0 column of hold and setup is the ECO's own timing of A0 under B0's
constraints, with the flow's extraction, and the B0 column is sign-off's,
which reads the allocation loop 11 ps better. The ECO's own timing of B0 gives
+186.7 ps of setup and +19.8 and +5.0 ps of hold at SS and FF. The ECO counts
a net as rerouted when a pin on it changed or moved, and also counts the nets
of resized cells whose wires it removed. Sign-off's worst hold path at FF is a
scan link, from an occupancy count of the allocator to the scan input of a
crossbar register, with +4.7 ps::

   Startpoint: u_alloc.gen_input[3].gen_group[3].occupancy[2]$_SDFF_PP0_
   Endpoint: u_xbar.out_data[421]$_DFF_P_
        2    2.1889    0.0190    0.0344    0.1541 v u_alloc.gen_input[3].gen_group[3].occupancy[2]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
                       0.0191    0.0004    0.1544 v u_xbar.out_data[421]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                                 0.0100    0.1560   clock uncertainty
                                -0.0130    0.1431   clock reconvergence pessimism
                                 0.0067    0.1498   library hold time
                                           0.0047   slack (MET)

The worst data transition is 93.9 ps at SS, at ``_064652_/A``, and the scan
enable tree's worst pin is 69.7 ps at FF.

Two earlier passes were not kept:

- Hold repair that kept 5 ps in hand at every end, the flow's default, padded
  ends that already met the doubled uncertainty: 1,316 buffers and 1,424
  resized cells, past the 2,000 allowed. Repairing only the ends that miss the
  margin (``tools/eco_hold.tcl``) took 11 buffers.
- The ECO's session did not bar the platform's barred cells, and the transition
  repair took 36 ``HB1xp67`` delay cells that the rest of the layout never
  uses. With the platform's list applied the ECO adds ``BUFx2`` cells
  instead, and 17 of the cells that it resizes, most of them A0 hold buffers
  taken from ``BUFx2`` to ``BUFx4``, move by 0.1 to 3.9 um when they are
  legalized.

The scan enable tree's root was also sized up to ``BUFx16f`` and ``BUFx24``
while the ECO was written; its longest branch stayed at 104 to 110 ps at SS,
because the 166 um wire sets it, so half-way buffers were used instead. The
router's DRT-1231 trap of an ECO route never appeared: detailed routing left 3
violations after its first pass and none after the second.

Other figures of B0's run: setup +464.2 and +513.4 ps at TT and FF, hold
+10.4 ps at TT, setup +328.7 ps in ``shift``, clock-pin slew 47.4 ps at TT,
port skew 6.1 ps, IR drop 2.08% (13.1 mV) and power 66.3 mW, both estimates,
and no DRC violation in the 52 windows that the deck sampled. The layout
measures of B0 (``make eco-measure``) give 3,962 hold buffers, 3.17% of the
cell area, an SLVT share of 1.55% and 55.91% of the M7 tracks free. The views
of B0 differ from the routed database by 0.37 ps at most at the port pair,
and the M7 check finds all 992 reserved tracks open in its abstract.

Scan flush and reset check on B0's netlist
------------------------------------------

``make b0-checks`` (run 18, at ``e46d91d``) runs the scan flush through every
chain and the four-state check after reset on B0's final netlist, with the
chain order traced in that netlist (``scripts/scan_trace.py``). The trace gives
A0's order for all eight chains, 13,969 registers; 645 links pass 767 buffers.
The trace run by hand on A0's final netlist gives 628 and 750, and the two link
lists (``scan_links.txt``, written since ``0adc262``) differ in 17 links, to
each of which the ECO added one buffer: 10 of its hold buffers (``eco_hold``)
and 7 of its transition repair's (``load_slew``). Every chain shifted 112 bits
through its 1,991 or 1,992 registers (chain 7: 28), and ``cell_out_valid``,
``credit_out_valid`` and ``csr_ack`` were known after reset, with ``INFO`` read
as 0xA006. Each check failed on its bad copy of B0's final netlist: with the
scan inputs of register 1,000 of chains 1 and 4 swapped, the flush found
``scan_out[1]`` carrying ``scan_in[4]``'s pattern and ``scan_out[4]`` the
inverse of ``scan_in[1]``'s, and the trace each chain leading back to the
other's input; with the core reset synchronizer's second stage cut from its
reset, the four-state check counted 7,986 samples of an unknown control output
and 6 register accesses stuck.

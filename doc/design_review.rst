Design review
=============

The plan of Aldhibah-RTR was reviewed before any design work by working
concrete cases through it, and read a second time after its first fixes. Each
row gives a failing case that was shown, its severity, the fix now in the
specification or the reason for none, and the run that covers it. Bench runs
are named by their plusargs, and the model-checking runs are those of
``make model``. Every bench run, model-checking run and reference-model test
named below passes at commit ``90cc008``, and the layout rows are covered by
the placement, routing and sign-off runs of ``runs/``.

.. list-table:: Plan review
   :header-rows: 1
   :widths: 36 9 30 25

   * - case
     - severity
     - fix
     - covering test or run
   * - At 8 groups one group-to-output table feeds at most 8 of the 10
       outputs, so the tile tops out at 435 Gb/s against 544.
     - high
     - One table for each input, reset to ``(i + g) mod 10``.
     - ``+test=workload`` (544 Gb/s), ``+test=random +seed=1`` and
       ``+seed=2`` (tables that feed every output)
   * - Two cells of one group sampled at edges 0 and 2. At edge 3 the head
       takes a successor that is being written, the second cell is lost and
       an entry is freed twice.
     - high
     - An empty flag for each queue and the tail bypass.
     - ``+test=gaps``, the pipeline model, the order and payload check of
       every bench run
   * - A cell of group 9 at 8 groups takes an entry that is never freed, a
       table value of 12 makes a queue request an output that never grants,
       and a credit with nothing outstanding wraps its count and blocks the
       group.
     - high
     - The error table (drop, count, return or drop the credit, ignore bad
       writes). The constant group bit 3 below 9 groups and the unread write
       data bits are listed as allowed structure with that reason.
     - ``+test=errors``, the reference model's tests
   * - All groups on output 0 at limits of 8. Group 1 is lowered to 1 with 8
       cells outstanding and group 0 raised to 15, and 71 cells reach a
       receiver of 64 entries. A limit above 64 can also be written.
     - high
     - The output's total outstanding below 64 as a third condition of
       eligibility, limit writes above 64 ignored, a cell without a free
       entry dropped and counted.
     - ``+test=reconfig`` (the receiver model asserts its 64 entries), the
       credit-link model (its run without the total condition fails)
   * - The allocation loop at SS: 25 LVT levels at 39 ps fill the 975 ps of a
       stage and leave nothing for wire.
     - high
     - 22 levels after precomputation, SLVT cells in the loop within the 28%
       cap, ``rtr_alloc`` placed within about 50 um.
     - placed timing at SS: the loop's worst path has +140 ps after placement
       (``runs/r02_placement_6_groups.rst``), with SLVT cells at 1% of the
       tile
   * - The crossbar spine was sized at all of its tracks (640 nets over 59
       tracks an um, 10.8 um), with none left for the layer adjustment, the
       straps, the pin access of the crossbar's cells and its control nets.
     - high
     - A spine of 24 um at 50% placement density, derived from 780 nets at 60%
       of the tracks.
     - the global-route congestion of each placement: 13 tracks of overflow,
       none over the spine (``runs/r02_placement_6_groups.rst``), and none
       after the router's layer adjustments (``runs/r03_first_route.rst``)
   * - The credit round trip between tiles is 10 cycles, not 9. A prompt
       receiver model hid it, and one group alone runs at 8/10 of the link at
       the reset limit.
     - medium
     - The specification states 10, the bench's receiver returns credits with
       a tile's delay, and the workload raises the group's limit to 16.
     - ``+test=workload``, ``+test=latency`` (one group alone sends
       ``min(LIMIT, 10)`` cells in 10 cycles, at the reset limit and at a
       written limit of 7)
   * - The crossbar select registered at edge 2 acts a cycle before its SRAM
       data, so an output whose grant moves every cycle sends the previous
       input's payload.
     - medium
     - Select, valid and group registered again at edge 3 beside each
       output's multiplexer.
     - ``+test=contention``
   * - With input-first allocation and inputs 1 to 9 flooding output 0,
       input 0 sends to its idle output 1 once in ten cycles.
     - medium
     - One iteration of request, grant and accept with pointers that move on
       acceptance. The idle output then carries 0.9 cells a cycle.
     - ``+test=hotspot`` (at least 0.85)
   * - A core reset between the acknowledge and its second synchronizer stage
       returns a read value of 0 that was never held, and cells sampled on the
       first two edges after the release are lost with their credits.
     - medium
     - The core's read-data register has no reset, the outcome of an access
       around a core reset is specified, and the ports take transfers from a
       stated edge (the fifth, after the second reading).
     - ``+test=core_reset``, ``+test=csr_reset``
   * - Sign-off counts about 7 mW for each SRAM (1.345 pJ per clock edge and
       the 2.5 mW on top), not 2.5 mW.
     - medium
     - Straps over each SRAM for 7.5 mW, and clock gates that stop idle SRAM
       clocks.
     - the power and IR checks of the first full sign-off pass
       (``runs/r04_first_signoff.rst``)
   * - A clock tree built to 100 ps at SS shows 66 to 70 ps at the typical
       corner against the limit of 60 ps, and each SRAM clock pin is 25 fF.
     - medium
     - The tree is built to 85 ps at SS, the SDC keeps 100 ps, and each SRAM
       clock pin has its own leaf buffer.
     - the clocks check of the first full sign-off pass
       (``runs/r04_first_signoff.rst``)
   * - 190 x 127 um is 43.5% utilization, not 46%. SRAMs centred on the end
       bands stick 1.3 um out of the core, and the staggered columns overlap
       in height, so one SRAM's pins face another's obstruction.
     - medium
     - The core sized at 46% from the synthesized area, end SRAMs flush with
       the core edges, and 16.2 um between the columns so that no pin edge
       faces a macro within 10 um.
     - the project's utilization and floorplan-target script at each
       floorplan, and the placement and macro checks of sign-off

.. list-table:: Second reading of the plan
   :header-rows: 1
   :widths: 36 9 30 25

   * - case
     - severity
     - fix
     - covering test or run
   * - A cell with a bad group returns its credit at once. When a dequeue of
       the same input registers its credit at the same edge, ``credit_out``
       carries only one, the other credit is lost, and the sender's group
       slowly starves.
     - high
     - The bad cell's credit takes the S3 slot of its input, and that input's
       requests are masked in the matching allocation cycle, at a cost of one
       allocation cycle for each bad cell.
     - ``+test=errors`` (a bad cell whose credit meets a dequeue), the
       pipeline model
   * - A tile reset alone loses the cells it holds. Its upstream neighbour
       never gets their credits back, so a group at its limit stops for good,
       and its downstream neighbour can be sent 64 more cells than it has
       room for.
     - high
     - None in the tile, since recovering a link would need a new handshake
       on every link. All tiles and endpoints of a connected fabric are held
       in core reset together.
     - the reference model's three-tile chain tests (reset together, and one
       tile reset alone, which hangs its link)
   * - The hand-off abstract showed the reserved M7 tracks as obstructions, so
       the level above could not run its buses over the tile.
     - medium
     - The reserved tracks are obstructions only while the tile is routed,
       and the abstract blocks only the M7 shapes that the tile uses.
     - ``make m7-check-a0`` and ``make m7-check-b0`` (a wire on each of the
       992 reserved tracks over a test top with the abstract), and
       ``make m7-check-broken``, which must fail
   * - The ports took transfers from the third edge after the release. In
       silicon the release can reach the synchronizer a period late and its
       first stage can resolve late, so a cell at edge 3 or 4 is lost with
       its credit.
     - high
     - The ports take transfers from the fifth edge, and earlier ones must
       not be sent.
     - ``+test=core_reset`` (a transfer at exactly the fifth edge)
   * - A core reset of a few nanoseconds just after the core acknowledged. The
       ``clk_csr`` side completes the access, but its request, held until
       ``csr_req`` falls, is still high when the core leaves reset, so the
       core makes the access again, and a clearing write then clears events
       counted since.
     - medium
     - The ``clk_csr`` side lowers its request as soon as it sees the
       acknowledge, and ``rst_core_n`` stays low for at least six ``clk_csr``
       cycles.
     - ``+test=core_reset`` (a core reset in mid-access, low for six
       ``clk_csr`` cycles)

.. list-table:: Review of A0 at hand-off
   :header-rows: 1
   :widths: 36 9 30 25

   * - case
     - severity
     - fix
     - covering test or run
   * - The outline was given as a plan figure with no bound, so a later
       change to the core could pass sign-off unnoticed.
     - low
     - The locked limits bound ``die_area_um2`` between 24,600 and 25,000 um2
       as a goal.
     - the goals check of ``runs/r06_recorded_signoff_head.rst``
       (24,810.5 um2)
   * - The layout at the head had no recorded run. Its setup slack at SS
       lay 1.6 ps outside the record's band.
     - medium
     - A whole run with ``--record`` from a clean checkout of the head.
     - ``runs/r06_recorded_signoff_head.rst``
   * - The run records gave slack figures only, from which a hand-off cannot
       be judged.
     - medium
     - The record gives the worst setup and hold paths of each mode, the
       transition and capacitance margins, the slack of the allocation loop
       and of the crossbar, and the longest crossbar net against its pins'
       extent (``make path-report``).
     - ``runs/r06_recorded_signoff_head.rst``
   * - ``make measure`` reads 77 ps of ``clk_core`` skew against the tree's
       30 ps goal, and A0 carries 3,950 hold buffers at the head.
     - medium
     - The sink table and the hold chains (``make clock-review``) show the
       registers within 19.1 ps, the 77 ps as the planned offset of the SRAM
       gates' clock pins, and the hold buffers at SRAM inputs, cell and credit
       inputs and scan links. Three changes to the SRAM clock branch were laid
       out, and none lowered skew and hold buffers together, so the tree
       stands.
     - ``runs/r06_recorded_signoff_head.rst``, section on clock skew
   * - The specification gave about 50,000 cells and 1,400 cells a group,
       against 63,529 cells synthesized at 6 groups.
     - low
     - Sizing gives the measured count as the planned size, with its cause.
     - the size check of sign-off (``synth_cells`` 63,529)
   * - The first check of the abstract found one M7 wire of A0 on a reserved
       track, a read-data jog of the SRAM of port 9 in the margin below the
       core. The reservation covered only the core's height.
     - medium
     - The reservation runs over the die's full height.
     - ``make m7-check-a0`` (0 of 992 tracks blocked), and the whole sign-off
       of ``runs/r06_recorded_signoff_head.rst`` on the layout routed again
   * - Hold repair with the flow's margin at every end padded ends that met
       B0's doubled uncertainty already, with 1,316 buffers and 1,424 resized
       cells against B0's allowance of 2,000.
     - high
     - The ECO pads only the ends that miss the margin.
     - ``runs/r07_b0_eco.rst``
   * - The ECO's session left the platform's barred cells free, and its
       transition repair took 36 ``HB1xp67`` delay cells.
     - low
     - The ECO applies the platform's list of barred cells.
     - ``runs/r07_b0_eco.rst`` (no such cell in B0's netlist)
   * - Sign-off's frozen layers can hold only V7 to M9 of the grid, since M1
       to M7 also carry signal wires that the ECO reroutes.
     - medium
     - A comparison of A0's and B0's supply wiring, segment by segment.
     - ``make supply-check``, and ``make supply-check-broken``, which must
       fail on a moved strap

.. list-table:: Review of the 1 GHz grade's plan
   :header-rows: 1
   :widths: 36 9 30 25

   * - case
     - severity
     - fix
     - covering test or run
   * - The allocation loop sets the worst path at 850 MHz, and a second
       pipeline stage in it would relax 1 GHz. The testbench checks fixed
       pipeline offsets (idle latency 6 cycles, grants 4 edges and credits 2
       edges before delivery, a bad group's credit 4 edges after it is
       sampled, first transfer on the fifth edge after reset), so any retiming
       of the RTL fails it.
     - high
     - The grade keeps the RTL frozen at ``90cc008`` and closes the loop in
       synthesis at 1.0 ns and in layout.
     - the bench at 1.0 ns (``make check-design-1ghz``), and the grade's
       sign-off, whose worst path is the loop at +76.3 ps at SS
   * - The grade must keep A0's outline, pins, SRAM placement, grid and M7
       reservation, while its own synthesis has more cell area (8,764.7 um2
       against 8,676.7 um2), and the floorplan check bounds the starting
       utilization at 46%.
     - medium
     - The floorplan takes A0's core size from the grade's settings and
       reports the starting utilization (46.49%). The grade's floorplan check
       compares the core with A0's instead of bounding the utilization, and
       an outline comparison holds the die, rows, pins, SRAMs, blockages and
       supply wiring to A0's.
     - ``make 1ghz-layout-check``, ``make outline-check-1ghz``, and
       ``make outline-check-broken``, which must fail on a moved pin; the
       goals check of sign-off (die area)
   * - The integration notes said that the output delay of one tile and the
       input delay of its neighbour leave 176.5 ps of the period for the wire.
       The sender may drive its pin up to 671.5 ps after its clock (the period
       less 470 ps and 35 ps of uncertainty), while the receiver expects the
       data by 530 ps, so the budgets overlap by 141.5 ps at 850 MHz and leave
       35 ps at 1 GHz.
     - medium
     - The notes give the overlap and plan the link from the measured
       clock-to-pin and pin-to-register times of each configuration and
       corner.
     - ``make port-timing-a0``, ``port-timing-b0``, ``port-timing-1ghz`` and
       the Port timing document; ``make doc-port-timing-broken``
   * - The SRAM's view has one typical power figure, with nothing for 1 GHz,
       so the grade's power and drop would rest on the 850 MHz figure.
     - medium
     - The grade's limits take 2.95 mW for each SRAM, A0's 2.5 mW in
       proportion to the clock; power and drop stay estimates.
     - the power and IR checks of the grade's sign-off

.. list-table:: Review of the compact derivative's plan
   :header-rows: 1
   :widths: 36 9 30 25

   * - case
     - severity
     - fix
     - covering test or run
   * - A0's registration of the 50 um bump grid holds for every tile only if
       the array steps by multiples of 50 um: 200 x 150 um for A0's die and, at
       the same registration, for the compact's too, so 24 tiles would take
       720,000 um2 either way. The compact is planned for an array step of
       about 175 x 125 um, at which a tile sees four registrations (offsets of
       0 or 25 um in x and in y; at one of them VDD and VSS swap).
     - high
     - The plan states the step exactly on the M7, M9 and M8 grids
       (175.04 x 125.04 um), the feed points of each registration are written
       from the routed DEF into a sign-off configuration each, and the mesh
       was chosen from a drop analysis at all four registrations (M7 straps
       every 4 groups).
     - ``make compact-drop-floorplan``; the drop check of the compact's whole
       sign-off at (0, 0) and ``signoff run ... --only ir`` of
       ``signoff/compact/registration_*.toml`` at the other three, each
       within 3% per rail (run record 11)
   * - At 58% the free side rows, without the spine (held at 50%), the SRAMs'
       halos and the half-density strips, end at 76% to 80% against A0's 54%.
     - medium
     - The spine's density is set from its measured routing demand (70%, as
       in the rows beside it), and the scan chains are stitched again by clock
       leaf, which removes most scan-link hold buffers; the side rows are
       measured after global placement and at the end.
     - ``make compact-side-rows`` (74.7% after global placement, 72.1% at the
       end, against A0's 57.1% and 58.4% by the same script),
       ``make compact-routing-demand`` and the global-route overflow (run
       record 11)
   * - A pin band is a fifth of the die's edge (23.06 um), not of the core's.
     - low
     - The pin script and the floorplan check both take the band from the
       die's height, so each port's 148 pins lie within 23.058 um of die
       edge.
     - ``make compact-layout-check`` (pins in their bands and in order)

.. list-table:: Review of revision B1's plan
   :header-rows: 1
   :widths: 36 9 30 25

   * - case
     - severity
     - fix
     - covering test or run
   * - B1 would edit the released RTL and testbench in place, with a define.
       The requirements keep a frozen design's RTL and scripts for an ECO, and
       A0, B0 and the compact would be synthesized and laid out again, their
       byte-identical rebuild resting on synthesis ignoring the new text.
     - high
     - The released RTL, bench, model and scripts stay as they are. B1's RTL,
       bench and model changes are one patch (``eco/b1.patch``) that
       ``make b1-sources`` applies to copies in ``build/b1``, where the
       vectors are generated again, and B1's design description names the
       copies.
     - B1's sign-off (``design``, ``bench``, ``rtl``, ``equiv``); the release
       run's comparison of A0's, B0's, the grade's and the compact's DEFs with
       release 1.2's
   * - ``frozen`` fails on the spare flip-flops' tied clock pins, which are new
       entries of the clock tree, and the ``constant_output`` allowance of
       ``csr_rdata[8]`` and ``[12]`` matches nothing once ``INFO`` reads 0xB1.
     - medium
     - B1's ``[frozen]`` table excepts the spare cells by name with a reason,
       and its allowance lists only the bits that stay constant (9, 10, 11
       and 14).
     - B1's sign-off (``frozen``, ``structure``)
   * - The ``errors`` run probes 0x01 as an unused address, and the ``vectors``
       run expects ``INFO`` 0xA006; both fail under B1.
     - medium
     - In the patched bench the probe moves to an address that B1 leaves
       unused and 0x01 to 0x0A are checked as ``OPEN``, and the vectors are
       generated again by the patched model. No other check is removed or
       loosened.
     - B1's bench runs in its sign-off and in CI (``make b1-check-function``)
   * - The locked limits do not bound the ECO's counts: they are B0's, whose
       goals cover throughput, latency and die area.
     - low
     - None in the limits. The counts of 2,000 instances added or resized and
       500 moved are goals of B1's sign-off configuration, which a release run
       must pass.
     - the goals of B1's sign-off and its run record

.. list-table:: Review of revision B2's plan
   :header-rows: 1
   :widths: 36 9 30 25

   * - case
     - severity
     - fix
     - covering test or run
   * - x1 spare cells cannot drive about 40 um within 100 ps at SS: an x1
       inverter, NAND2 or AOI22 reaches 100 ps at about 8 fF, and 40 um of
       wire with one input is about 8.4 fF. B1's first trial measured
       115.9 ps on 20 to 45 um of x1 inverters.
     - high
     - Every new net is budgeted from the library before routing: an x1 gate
       drives up to 25 um and a spare BUFx2 up to 60 um, and a longer net gets
       a spare BUFx2 within its driver's reach. The selection sits in the
       three groups nearest the decode, and each in-flight register's only
       new load is an inverter in its nearest group. Selects that the change
       slows past 90 ps on placement estimates get a spare BUFx2 at their
       driver. Each trial is judged on its global routes before the detailed
       route.
     - the mapping stage's budget and global-route figures (``make b2-map``),
       B2's sign-off (``electrical``) and the net table of run record 15
   * - A select net per output may exist only inside a combined gate of B1's
       decode, whose first level has AO32 and AO332 gates with three-input
       products.
     - medium
     - The ECO reads each output's select at its flags' product terms in B1's
       netlist and stops on anything it cannot map. Output 7's select exists
       only inside its AO32 gates and is built again from a spare NAND2 and
       inverter.
     - B2's sign-off (``equiv``, ``rtl``) and the ECO's cell list in run
       record 15
   * - At 8 groups the new bit has no upper read register: B1's patch builds
       ``read_high`` and ``rdata_high`` only above 8 groups, holding bits 8 to
       ``G-1``, and no test reaches this at 6 groups.
     - medium
     - B2's patch builds the upper registers from 8 groups on, holding bits 8
       to ``G``. The patched RTL is elaborated at 8 and 12 groups, and the
       patched model's ``OPEN`` tests run at 6, 8 and 12 groups.
     - ``make b2-elaborate`` and ``make b2-model-test`` in CI
   * - B2's bench would read B1's vectors: B1's patch names
       ``build/b1/tests/cases/vectors_*.hex`` in the bench and the generator,
       and generating B2's there would overwrite B1's.
     - low
     - B2's copies, vectors and generator live in ``build/b2``, and the
       patched bench reads them there.
     - B2's bench (``vectors``) in its sign-off and in CI
       (``make b2-check-function``), with B1's bench run beside it
       (``make b1-check-function``)

.. list-table:: Review of the deep-buffer derivative's plan
   :header-rows: 1
   :widths: 36 9 30 25

   * - case
     - severity
     - fix
     - covering test or run
   * - One set of group limits cannot serve a deep and an A0-class receiver
       in one tile. With every ``LIMIT[g]`` at 21, three congested groups
       hold 63 of an A0-class receiver's 64 entries and the other three
       share one credit a round trip (5.44 of 54.4 Gb/s); with every limit
       at 10, a long-link output carries 10 of every 20 cycles.
     - high
     - The limits become ``LIMIT[o][g]``, one for each output and group,
       compared with that output's and group's outstanding count outside the
       allocation loop, with ``SPACE[o]`` for each receiver. A write to A0's
       ``LIMIT[g]`` address sets group ``g`` at every output. The pairing is
       stated for each output.
     - ``+test=reconfig`` of the derivative's bench (one output at ``SPACE``
       128 with limits of 21 beside one at ``SPACE`` 64 with three groups
       congested), and ``+test=workload`` with
       ``FIGURE long_link_throughput_gbps`` (``make deep-check-function``)
   * - Writes above the range are taken, not ignored, when bits 15:8 are
       unread: a ``SPACE`` write of 0x0180 would be taken as 128 on an output
       to a 64-entry receiver, and 0x0100 as 0, and a test value of 129
       cannot tell the two checks apart.
     - medium
     - ``SPACE``, limit and table writes are range-checked on all 16 data
       bits, so no ``csr_wdata`` bit is unread.
     - ``+test=errors`` of the derivative's bench (writes of 0, 64, 128, 129,
       0x0100, 0x0180 and 0xFFFF, table writes of 10 and 0x0010), and the
       derivative's sign-off (``structure``, with no unread-input allowance)
   * - Clock power is understated: about 24,500 flip-flops against A0's
       13,977 draw about 1.75 times A0's 3.9 mW in the clock network, about
       6.8 mW, not 5.9 mW.
     - low
     - The drop analysis at the floorplan and the strap sizing count 6.8 mW
       for the clock network.
     - the floorplan's drop analysis (``make deep-drop-floorplan``), the
       derivative's sign-off (``power``, ``ir``) and run record 17
   * - The release's memory schedule has no measurement of the derivative,
       which is about 1.6 times A0's size, and release 1.1 already lost a
       sign-off to memory.
     - low
     - The derivative's whole sign-off and one drop run are first run alone,
       with their peak memory recorded, and release 1.5's schedule is set
       from those figures.
     - run record 17 (peak memory of the whole sign-off, 29.3 GB, and of the
       drop run, 6.4 GB, each of its own process tree; neither ran alone)

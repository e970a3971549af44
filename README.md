# Aldhibah-RTR

Aldhibah-RTR is a 10-port virtual-output-queued router tile for the row and
column fabric of a scale-up switch. Each input port takes 64-bit cells with a
4-bit destination group under credit-based flow control, writes them into its
own 64x64 two-port SRAM, and links them onto one queue per destination group.
A request, grant and accept allocator picks one queue at each input and one
input at each output every cycle, and a 10x10 crossbar carries the cells to
the output ports. The tile is built in ASAP7 at a core clock of 850 MHz, with
a 125 MHz register port, as one flat block of 63,529 synthesized cells
(74,420 placed) and ten SRAMs. `NUM_GROUPS` is 6 (see `doc/plan.rst`,
Sizing). Revision B0 is a hold and transition ECO of A0's routed database.
Revision B1 is a functional ECO of B0's routed database: read-only `OPEN`
registers show for each output the destination groups that credits or the
receiver's space hold back, `INFO` reads 0xB106, and 60 spare groups are
placed for later changes in metal alone. Revision B2 is a change in metal
alone on B1's routed database, made from 39 of those spare cells: bit 6 of
`OPEN[o]` reads 1 while the output's receiver is full, so that software tells
a slow link from a low limit, and `INFO` reads 0xB206.
The 1 GHz speed grade is the same RTL synthesized and laid out again for a
1.0 ns core clock on A0's outline, pins, SRAM placement, power grid and M7
reservation, with B0's hold and transition margins; at ten cells a cycle it
carries 640 Gb/s. The compact derivative is A0's netlist laid out again on a
3:2 outline a fifth smaller (19,785.1 um2 against 24,810.5 um2), with B0's
margins, and is signed off at the four registrations of the bump grid that a
tighter array step gives. The deep-buffer derivative doubles each input's
buffer to 128 entries and adds a receiver-space register and credit limits
for each output, so that one tile drives a receiver over a long link with up
to five register stages each way at full rate beside an A0-class receiver; it
is synthesized and laid out anew and has had its first full pass, but is not
yet released.

![Routed layout of revision A0](doc/images/aldhibah_rtr_a0.png)

The picture shows the routed A0 database on M2 to M7: the ten SRAMs in
staggered columns at the west and east edges, the crossbar's wiring across the
middle, and the south pins of the register port, clocks and scan. It is made
by `make final doc-picture`; `make 1ghz-final 1ghz-doc-picture` makes the
grade's (`doc/images/aldhibah_rtr_1ghz.png`) and `make compact-final
compact-doc-picture` the compact derivative's
(`doc/images/aldhibah_rtr_compact.png`), and `make deep-final
deep-doc-picture` the deep-buffer derivative's
(`doc/images/aldhibah_rtr_deep.png`).

## Targets and results

This is release 1.4 of revisions A0, B0, B1 and B2, of the 1 GHz grade and
of the compact derivative. One run of `make signoff SIGNOFF_FLAGS=--release`
on a fresh clone of commit `a7103ac` rebuilt all six from the RTL to GDS, the
three ECOs included, in 12 minutes, passed the project's 47 own check steps,
and ended with A0 (29 checks, record 18 of 18), B0 (30 checks, record 19 of
19, frozen 10 of 10), B1 (30 checks, record 19 of 19, frozen 10 of 10), B2
(30 checks, record 18 of 18, frozen 10 of 10, goals 8 of 8), the grade (29
checks, record 19 of 19) and the compact derivative (29 checks, record 18 of
18) in SIGNOFF PASS under the release bars, and with each of the compact's
three drop runs at its other bump registrations printing its verdict, `ir`
passed with run 11's figures (`runs/r16_release.rst`, 151 minutes, 56 of 56
steps). B1's and B2's whole runs passed within the release run itself, on the
schedule that lets each start only beside at most one other run; no more than
two whole runs ran at once. The six final DEFs are byte-identical to those of
the recorded runs: A0's and B0's to releases 1.0 to 1.3, the grade's to its
run at `63c0bbf` (`runs/r09_1ghz_grade.rst`), the compact's to its run at
`1bdc766` (`runs/r11_compact.rst`), B1's to its run at `9a960d6`
(`runs/r13_b1_eco.rst`) and B2's to its run at `5328da2`
(`runs/r15_b2_eco.rst`, SIGNOFF PASS with `--record`, 29 checks, no cell
added, removed, resized or moved). The figures below are those of the
recorded runs (`runs/r06_recorded_signoff_head.rst`, `runs/r07_b0_eco.rst`
and the four above), which the release run's record checks found within 2%;
`runs/signoff.csv` holds them. No item stands in a pending list.

Since commit `e46d91d`, `make signoff` also runs the scan flush through
every chain and the four-state check after reset, each with its failing case,
on B0's, B1's and B2's own final netlists (`make b0-checks`, `b1-checks` and
`b2-checks`), with each revision's chain order traced in its netlist and held
to A0's: 50 own steps. One run of `make signoff`, not a release, on a fresh
clone of `e46d91d` (`runs/r18_revision_scan_checks.rst`, 134 minutes) rebuilt
the six designs with release 1.4's DEFs byte for byte, passed the three new
steps on all three revisions and 45 of the other 47, and ended with the six
whole runs in SIGNOFF PASS and the three drop runs with `ir` passed. The two
steps that failed, B1's and B2's model tests, found no `pytest` on the new
machine (`.ci/run` installs it, `make signoff` does not); installed, both
passed on the same build. Peak memory in use on the machine was 33.5 GB of
47 GB.

The deep-buffer derivative's column is not part of the release. Its figures
are those of its first full pass (`runs/r17_deep.rst`): a whole
`signoff run --record` on a clean checkout of commit `bacbc47`, SIGNOFF PASS
with 27 checks in 103 minutes at 4 threads, with `lock` passing in a run of
its own, and the drop at the second bump registration from
`make signoff-deep-x0y25` on the same layout. Its RTL is frozen at `7d06266`;
its die-area goal and its release are still to come. The six released
designs, rebuilt on a clean checkout of `6d07f24`, keep release 1.4's final
DEFs byte for byte.

| target | specification | A0 | B0 | B1 | B2 | 1 GHz grade | compact derivative | deep-buffer derivative, first pass (run 17, not released) | source |
|---|---|---|---|---|---|---|---|---|---|
| core clock, setup at SS | 850 MHz (1,176.5 ps) in A0, B0, B1, B2 and the deep-buffer derivative, 1 GHz (1,000 ps) in the grade; 35 ps uncertainty, 5% OCV | +198.1 ps (`func`), +328.7 ps (`shift`) | +198.0 ps (`func`), +328.7 ps (`shift`) | +191.3 ps (`func`), +280.9 ps (`shift`) | +191.2 ps (`func`), +280.5 ps (`shift`) | +76.3 ps (`func`), +169.4 ps (`shift`) | +200.5 ps (`func`), +320.7 ps (`shift`) | +165.2 ps (`func`), +216.8 ps (`shift`) | sign-off slack, both modes, SS/TT/FF |
| hold at SS, TT and FF | 5 ps uncertainty in A0, 10 ps in B0, B1, B2, the grade and the derivatives | +20.8, +14.3, +8.0 ps | +18.7, +10.4, +4.7 ps | +18.8, +10.2, +4.7 ps | +18.7, +10.4, +4.7 ps | +22.7, +13.3, +5.2 ps | +26.1, +14.8, +7.2 ps | +28.7, +17.9, +9.6 ps | sign-off slack |
| max transition | 100 ps on clocks; on data 150 ps in A0, 100 ps in B0, B1, B2, the grade and the derivatives | met, worst data pin 111.0 ps at SS | met, worst data pin 93.9 ps at SS | met, worst data pin 93.9 ps at SS | met, worst data pin 93.9 ps at SS | met, worst pin 84.1 ps at SS (a clock pin) | met, worst data pin 91.4 ps at SS | met, worst data pin 92.3 ps at SS | sign-off electrical |
| port budgets | 530 ps in, 470 ps out; register port 4 ns | met (sdc 23 of 23) | met (sdc 23 of 23) | met (sdc 23 of 23) | met (sdc 23 of 23) | met (sdc 23 of 23) | met (sdc 23 of 23) | met (sdc 23 of 23) | sign-off sdc, slack |
| clock tree | 60 ps clock-pin slew at TT; port registers near the mean arrival | 47.4 ps slew; port skew 6.1 ps; register skew 16.1 ps; 222 ps mean arrival at SS | same tree: 47.4 ps slew; port skew 6.1 ps; register skew 16.1 ps | B0's tree: 47.4 ps slew; port skew 6.1 ps; register skew 16.1 ps | B1's tree: 47.4 ps slew; port skew 6.1 ps; register skew 16.1 ps | 47.5 ps slew; port skew 7.0 ps; register skew 18.3 ps; 220 ps mean arrival at SS | 49.1 ps slew; port skew 5.1 ps; 214.5 ps mean arrival at SS | 48.9 ps slew; port skew 11.3 ps; 236.1 ps mean arrival at SS | sign-off clocks |
| clock insertion | under 300 ps | `clk_core` 158 to 212 ps | same tree | B0's tree, `clk_core` 159 to 212 ps | B1's tree, `clk_core` 159 to 212 ps | `clk_core` 156 to 210 ps | `clk_core` 159 to 212 ps | `clk_core` 170 to 239 ps | `make measure` |
| SLVT share | at most 28% of cells | 1.54% | 1.55% | 1.54% | 1.54% | 2.85% | 1.57% | 2.11% | `make measure` |
| outline | 24,600 to 25,000 um2; 3:2 at 46% starting utilization in A0, A0's outline in the grade; 19,450 to 19,850 um2, 3:2, in the compact; 3:2 at 46% of its first synthesis in the deep-buffer derivative | 24,810.5 um2; core 189.54 x 126.36 um; 46.12% at the floorplan, 55.13% final | frozen | frozen | frozen | A0's; 46.49% at the floorplan, 57.89% final | 19,785.1 um2 (window 19,450 to 19,850); core 168.912 x 112.590 um; 58.09% at the floorplan, 71.11% final | 39,470.9 um2 (no window locked yet); core 240.138 x 159.840 um; 46.35% at the floorplan, 57.26% final | sign-off goals, `make measure`, `make outline-check-1ghz` |
| pins | ports 0-4 west, 5-9 east in port order; register port, clocks and scan south; A0's in the grade | met | frozen | frozen | frozen | equal to A0's | A0's edges, order and layers, bands of 23.058 um | A0's edges, order and layers, bands of 32.508 um | `make layout-check`, sign-off frozen, `make outline-check-1ghz` |
| routing layers | M1-M7 with a third of M7 tracks free; M8-M9 power | 55.94% of M7 free, reserved tracks open in the abstract | 55.91% free, open | 55.87% free, open | 55.87% free, open; new wires on M2 to M4, M5 at two port pins | 55.54% free, open | 53.33% free, open | 52.76% free | sign-off routing, `make measure`, `make m7-check-a0`/`-b0`/`-1ghz` |
| static IR drop | 3% a rail (18.9 mV); 2.5 mW per SRAM, 2.95 mW in the grade; the compact at four bump registrations, the deep-buffer derivative at two | 2.07% (13.1 mV), estimate | 2.08% (13.1 mV), estimate | 2.08% (13.1 mV), estimate | 2.08% (13.1 mV), estimate | 2.36% (14.9 mV), estimate | 2.40% (15.1 mV) at A0's registration; 1.75%, 2.37%, 1.76% at the other three; estimate | 1.42% (8.96 mV) at A0's registration, 1.53% (9.61 mV) at (0, 25); estimate | sign-off ir |
| scan flush, reset check | every chain shifts through; no control output unknown after reset | passed (`make checks`) | passed on B0's final netlist, chains in A0's order (`make b0-checks`, run 18) | passed on B1's synthesized and final netlists, chains in A0's order (`make b1-checks`, run 18) | passed on B2's synthesized and final netlists, chains in A0's order (`make b2-checks`, run 18) | passed (`make 1ghz-checks`) | passed (`make compact-checks`) | passed on its synthesized and final netlists, 25,016 registers in 8 chains (`make deep-checks` at `0861fda`, run 17) | own checks in `make signoff`; `make deep-checks` |
| DRC, LVS | no class beyond a stock block's | met | met | met | met | met | met | met | sign-off drc, lvs |
| throughput | 544 Gb/s; 640 Gb/s in the grade; 544 Gb/s over a 20-cycle credit round trip in the deep-buffer derivative | 544.0 Gb/s | same RTL | 544 Gb/s | 544 Gb/s | 640 Gb/s (ten cells a cycle at 1 GHz) | 544 Gb/s | 544 Gb/s; 544 Gb/s over a long link | bench, `+test=workload`; sign-off goals |
| idle latency | at most 8 cycles | 6 cycles | same RTL | 6 cycles | 6 cycles | 6 cycles | 6 cycles | 6 cycles | bench, `+test=latency` |
| cells | 63,529 planned at 6 groups (`doc/plan.rst`, Sizing); 106,654 planned in the deep-buffer derivative, at most 200,000 | 63,529 synthesized, 74,420 placed | 74,480 placed | 63,743 synthesized from B1's RTL, 75,298 placed | 63,168 synthesized from B2's RTL (sign-off's count), 75,298 placed | 64,426 synthesized, 81,660 placed | A0's netlist (63,529), 78,571 placed | 106,654 synthesized (106,644 by sign-off's count, at most 200,000), 129,413 placed | sign-off size, placement |
| power |  | 66.3 mW on the workload, 45.7 mW of it in the SRAMs (estimate) | 66.3 mW (estimate) | 66.3 mW (estimate) | 66.3 mW (estimate) | 75.9 mW at 1 GHz, 51.5 mW in the SRAMs (estimate) | 66.3 mW, 45.6 mW in the SRAMs (estimate) | 80.1 mW, 44.7 mW of it in the SRAMs (estimate) | sign-off power |
| hold buffers | under 8% of cell area | 3,950 cells, 3.16% | 3,962 cells, 3.17% | 3,962 cells, 3.15% | 3,962 cells, 3.15% | 6,499 cells, 4.82% | 4,367 cells, 3.52% | 4,797 cells, 2.13% | `make measure`, `make eco-measure` |
| ECO size | B0 and B1: at most 2,000 added or resized, 500 moved; B2: none, in metal alone from spare cells |  | 60 added and 27 resized (87), 17 moved, 172 nets rerouted | 820 added (116 patch, 660 spare) and 1 resized (821), 1 moved, 356 nets rerouted | no cell added, removed, resized or moved; 39 spare cells connected, 85 nets rerouted, masks V1 to M5 changed |  |  |  | sign-off frozen and goals |
| register map | A0 and B0: `INFO` 0xA006; B1: `INFO` 0xB106 and `OPEN[o]` at 0x01 to 0x0A; B2: `INFO` 0xB206 and `OPEN[o]` bit `G`; deep-buffer derivative: `INFO` 0xD006, `SPACE[o]`, `LIMIT[o][g]` | `INFO` 0xA006 | same RTL | `INFO` 0xB106, `OPEN[0]` to `OPEN[9]` | `INFO` 0xB206, bit 6 of `OPEN[o]` for a full receiver | 0xA006 | 0xA006 | `INFO` 0xD006, `SPACE[o]` and `LIMIT[o][g]` | bench (B1 and B2: the patched benches) |
| spare cells | B1 and the deep-buffer derivative: every point of the rows within 15 um of a group, under 1% of cell area; B2: what is left, by type |  |  | 60 groups of 11 cells, 68.2 um2 (0.63%), every point within 14.675 um | 39 of 660 used; farthest point from an unused cell of a type 14.6 (NOR2) to 35.6 um (BUFx2) |  |  | 96 groups of 11 cells, 109.2 um2 (0.57%), every point within 14.463 um | `make b1-spare-cells`, `make b2-spare-cells` |

![Routed layout of the 1 GHz grade](doc/images/aldhibah_rtr_1ghz.png)

The grade's routed layout (`make 1ghz-final 1ghz-doc-picture`) keeps A0's
SRAM columns, pins and grid; its cells are placed and routed anew.

![Routed layout of revision B1](doc/images/aldhibah_rtr_b1.png)

B1's routed layout (`make b1-eco b1-picture`) with the patch's cells in red,
from the flag inverters beside the allocator's registers at the middle down to
the register port's read-data registers at the south centre, and the 60 spare
groups in cyan on their grid, moved off the SRAMs.

![Routed layout of revision B2](doc/images/aldhibah_rtr_b2.png)

B2's routed layout (`make b2-eco b2-picture`) with the 39 spare cells that it
uses in red, flight lines from each of their outputs to their loads in
yellow, running from the in-flight registers in the allocator through the
groups beside B1's decode to the read-data register at the south centre, and
the 46 groups that it leaves whole in cyan.

![Routed layout of the compact derivative](doc/images/aldhibah_rtr_compact.png)

The compact derivative's routed layout (`make compact-final
compact-doc-picture`): A0's SRAM columns, port
order and pin layers on a die of 171.612 x 115.290 um, with the crossbar and
allocator in the middle.

![Routed layout of the deep-buffer derivative](doc/images/aldhibah_rtr_deep.png)

The deep-buffer derivative's routed layout (`make deep-final
deep-doc-picture`) on a die of 242.838 x 162.540 um: two staggered columns of
128-word SRAMs at each edge, pin edges towards the 12 um crossbar spine, each
input's entry arrays between its SRAM and the middle, and the allocator at mid
height.

## Status

Closed: the specification and review table, model checking and the reference
model, the RTL at full size with `NUM_GROUPS` = 6, the testbench (12 runs,
100% line and branch coverage, all mutants of the default draw caught),
constraints for `func` and `shift`, the layout flow from synthesis to GDS,
A0 signed off at the head with its worst paths and clock review on record,
the B0 ECO and its sign-off, the 1 GHz grade on A0's outline with its
recorded sign-off and run record, the hand-off views of all three with timing
models of `func` and `shift` at each corner and the abstract's M7 check, the
port timing of the cell and credit ports, and the integration notes with the
corrected link budget. The compact derivative
on a 3:2 outline a fifth smaller, with its plan and review, its recorded
sign-off, its drop at all four bump registrations, its views, port timing and
pin table, and its placement and floorplan check in CI. Revision B1 (the
`OPEN` registers and `INFO` 0xB106) as a patch to copies of the released RTL,
bench and model, with its plan, specification and review, the ECO on B0's
database with 60 spare groups and their map, its recorded sign-off and run
record, its views, M7 check and port timing, and its function checks in CI.
Revision B2 (bit `G` of `OPEN`, `INFO` 0xB206) as a second patch applied after
B1's, with its plan, register map and review, the change in metal alone from
B1's spare cells with its budgets, the changed masks and the spares left, its
recorded sign-off and run record, its views, M7 check and port timing, and
its function checks, model tests at 6, 8 and 12 groups, elaboration at 8 and
12 groups and the failing cases of the mask-layer and spare-cell scripts in
CI, and release 1.4 of all six.
The deep-buffer derivative (`eco/deep.patch`, applied after B1's and B2's):
its plan, register map and review, its synthesis at full size with the count
by unit, its constraints, floorplan, spare grid and pin table, its layout to
GDS, its first whole sign-off with `--record` (SIGNOFF PASS), its drop at
both bump registrations, its run record, and its RTL freeze at `7d06266`
(`make deep-rtl-freeze`), with its function checks, model tests, elaboration
at 128 entries, patch mutants and the floorplan check's failing case in CI,
and its scan flush and reset check with their failing cases (`make
deep-checks`, run 17; not yet a step of `make signoff`, which does not build
the derivative).
The scan flush and reset check, with their failing cases, on B0's, B1's and
B2's own netlists as steps of `make signoff` (run 18).
The RTL is frozen at commit `90cc008` (`doc/plan.rst`, RTL freeze); B1's
changes stand in `eco/b1.patch` and B2's in `eco/b2.patch`.

Open: the deep-buffer derivative's die-area goal in the locked limits, its
closure and its release.

Weaknesses that stay listed (none of them a failing check):
- The equivalence job takes an unknown of the RTL as don't-care, because
  two queue-pointer reads at 6 groups can index past their arrays for group
  codes that never reach them (`tools/README.rst`).
- Paths, power and IR drop at the SRAMs rest on the SRAM's typical-only
  abstract and are estimates.
- The DRC deck of sign-off samples 52 of the die's 260 windows. Two more
  draws on A0 (`signoff run ... --only drc --seed 2` and `--seed 3`) found no
  violation either; which windows a draw takes is not printed, so the
  coverage of the three draws together is not known.
- The timing models leave out the crossings' `set_max_delay` paths, which end
  inside the tile.
- The grade's hold at FF is +5.2 ps at sign-off, on scan links between
  flip-flops of different leaf buffers. Flat timing at the level above can
  read hold inside a block a few picoseconds worse than the block alone, so
  the level above should time the grade's scan links flat.
- The SRAM gate tap two levels up was judged at global route only
  (`runs/r09_1ghz_grade.rst`); it was not routed or signed off.
- The port timing is measured with ideal edges at the ports, as the timing
  models are written; the level above adds its own drivers.
- The release schedule keeps at most two whole runs at once by rule, from
  release 1.3's memory failure. Run 18, on that schedule, peaked at 33.5 GB
  in use of 47 GB (sampled every 30 s), with two whole runs and a drop run
  under way; memory was not sampled in release 1.4's run.
- The compact derivative's bump registrations are analysed at offsets of
  exactly 0 and 25 um; with the planned array step a tile sees them within
  0.2 um, which was not analysed. The drop analysis at the floorplan that
  chose its mesh reads 0.76 to 1.05 of sign-off's figures and stands for no
  sign-off.
- The compact's area measures were each judged on one layout with one
  placement seed, and the 426 more hold buffers that came with the M7 straps
  every 4 groups were not traced to a cause (`runs/r11_compact.rst`).
- B1's spare groups leave every point of the rows within 14.675 um of a group
  against 15 um, 0.3 um in hand; a grid of 12 by 7 would leave 2.6 um for
  24 more groups.
- B1's RTL part for more than 8 groups (`OPEN` bits 8 and up) is not built at
  6 groups, so no test reaches it; its 49 mutants leave the verilated model
  unchanged and are listed apart by `make b1-patch-mutants`. B2's upper read
  registers (from 8 groups on) are reached only by the elaboration at 8 and
  12 groups and by the model's tests; 11 of B2's patch mutants leave the
  verilated model unchanged.
- In B2 the in-flight registers of outputs 7 and 8 take spare inverters 19.5
  and 16.1 um away, above the 15 um that the spare grid gives a group, since
  their nearest group serves four registers with two inverters; their QN nets
  read 80.9 and 65.0 ps. The AND5x1 select that drives only its repair buffer
  routed 25.7 um against the 25 um budget (59.0 ps).
- B2's bench accepts the flags of any `clk_core` edge between C0 and C2 of a
  read, as the specification places the access edge, so a design that
  delayed the group bits and bit `G` together by the same number of edges
  would pass it, as it would pass B1's.
- One mutant of the deep-buffer derivative's patch is not caught: the reset
  value of the allocator's receiver-full flag inverted. No run of the bench
  can see it at the ports, by the argument listed with it in
  `eco/deep_unobservable.txt`, and the sign-off's bench may not reach inside
  the design, so the patch-mutant check passes with it listed. The argument
  is not proved.
- The derivative's whole sign-off (103 minutes) and its drop run did not run
  alone: the derivative's bench work ran beside them, so their times are not
  those of a quiet machine. Their peak memory is that of their own process
  trees (29.3 GB for the whole run).
- The derivative's spare groups leave every point of the rows within 14.463
  um of a group against 15 um, 0.54 um in hand. Its outline comes from its
  first netlist, 1,343 cells smaller than the one laid out, so it starts at
  46.35% against the 46% planned.
- The derivative's RTL is built and tested only at 128 entries: other values
  of `BUFFER_ENTRIES` do not match the fixed `fakeregfile_128x64`, and its
  free list and pointers assume a power of two.
- The derivative's path report (`make deep-path-report`, OpenROAD on the
  sign-off's parasitics) reads the worst setup path at SS 6.4 ps worse than
  the sign-off; the run record gives both.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's function checks (design, bench, coverage and mutants), the
reference model's tests, synthesis, the layout flow through global placement,
the early sign-off check of the placed design, the project's floorplan and
scan checks with their failing cases, equivalence of the placed netlist with
the RTL, the scan flush and reset checks, and the layout measures. For the
1 GHz grade it runs the bench at 1.0 ns, the check that the SDCs match their
generator, and synthesis, placement and the floorplan check against A0's
outline. For the compact derivative, which takes A0's netlist, it runs the
placement and the floorplan check with the die window, and that check on A0's
floorplan, which must fail. For revision B1 it applies the patch to copies in
`build/b1`, runs the sign-off command's function checks on them, the patched
model's tests, the mutants of every patched RTL line (196, 8 at a time), and
the spare-cell check on its test grid with its failing cases. For revision
B2 it applies both patches to copies in `build/b2`, runs the function checks,
the patched model's tests at 6, 8 and 12 groups, the elaboration of the
patched RTL at 8 and 12 groups, the mutants of B2's patched RTL lines (93, 8 at a time), and the mask-layer comparison's cases. For the deep-buffer
derivative it applies the three patches to copies in `build/deep`, runs the
function checks, the patched model's tests, the elaboration at 128 entries,
the mutants of the patched RTL lines (449 at 12 jobs, 33 minutes, with
the one listed in `eco/deep_unobservable.txt`, and that list's failing
case), the RTL freeze check with its failing case, and its floorplan check on
A0's floorplan, which must fail.
It prints one line with the count of passed and failed steps. `.ci/run` on
a clean clone of `0861fda` with an empty `HOME` passed 33 of 33 steps in 71
minutes (deep patch mutants: 449, 443 caught, 0 survived, 5 with an unchanged
model, 1 listed as unobservable, 34.3 minutes at 12 jobs); the later commits
change documents only.

| command | what it does |
|---|---|
| `make synth` | synthesis at the slow corner into `build/synth/` |
| `make place` | floorplan, pins, SRAMs, power grid, scan, global placement |
| `make final` | clock trees, routing, fill, GDS and final DEF (restarts at the stage whose inputs changed) |
| `make eco` | revision B0: the hold and transition ECO on a copy of A0's final database, to B0's GDS |
| `make b1-eco` | revision B1: the patched copies, B1's synthesis, the patch's synthesis and the ECO's stages (`b1-place`, `b1-route`, `b1-final`) on a copy of B0's final database, to B1's GDS |
| `make b1-check-function`, `make b1-model-test`, `make b1-patch-mutants` | B1's function checks, the patched model's tests, and the mutants of the patched RTL lines (`make b1-patch-mutants-broken` must fail) |
| `make b1-spare-cells`, `make spare-cells-cases` | the spare groups' map (`doc/spare_cells.rst`) and their largest distance from any point of the rows, and the check's failing cases |
| `make b1-measure`, `make b1-supply-check`, `make b1-path-report`, `make b1-picture` | B1's layout measures, its supply wiring against B0's, its worst paths, and its picture with the patch and spare groups marked |
| `make b2-eco` | revision B2: the patched copies, B2's synthesis and the ECO's stages (`b2-map`, `b2-route`, `b2-final`) on a copy of B1's final database, to B2's GDS |
| `make b2-check-function`, `make b2-model-test`, `make b2-elaborate`, `make b2-patch-mutants` | B2's function checks, the patched model's tests, the elaboration at 8 and 12 groups, and the mutants of B2's patched RTL lines |
| `make b2-spare-cells`, `make b2-mask-layers`, `make mask-layers-cases` | the spare map after B2 (`doc/spare_cells_b2.rst`) with what is left of each type, the mask layers that differ between B1's and B2's GDS, and that comparison's failing cases |
| `make b2-measure`, `make b2-supply-check`, `make b2-path-report`, `make b2-picture` | B2's layout measures, its supply wiring against B1's, its worst paths and each new net's length and slew, and its picture with the used spares marked |
| `make 1ghz-TARGET` | TARGET (`synth`, `place`, `final`, `layout-check`, `checks`, `measure`, ...) for the 1 GHz grade, in `build/1ghz/` |
| `make compact-TARGET` | TARGET (`place`, `final`, `layout-check`, `checks`, `measure`, `drop-floorplan`, `side-rows`, `routing-demand`, `congestion-map`, `clock-review`, ...) for the compact derivative, in `build/compact/`, from A0's netlist |
| `make compact-registrations` | the compact's four sign-off configurations with the feed points of each bump registration, from its routed DEF |
| `make signoff-compact-x25y0`, `-x0y25`, `-x25y25` | the compact's drop at the other three registrations (`signoff run ... --only ir`) |
| `make deep-TARGET` | TARGET (`synth`, `synth-units`, `place`, `final`, `layout-check`, `measure`, `congestion-map`, `side-rows`, `routing-demand`, `drop-floorplan`, `doc-picture`, ...) for the deep-buffer derivative, in `build/deep/`, from its own netlist |
| `make deep-check-function`, `make deep-model-test`, `make deep-elaborate`, `make deep-patch-mutants` | the derivative's function checks, the patched model's tests, the elaboration at 128 entries, and the mutants of its patched RTL lines |
| `make deep-rtl-freeze`, `make deep-layout-check-broken` | the patched RTL against the hashes at its freeze (`make deep-rtl-freeze-broken` must fail), and the floorplan check on A0's floorplan, which must fail |
| `make deep-checks` | the derivative's scan flush and unknown outputs after reset on its synthesized and final netlists, and its layout measures, each with its failing case |
| `make deep-spare-cells`, `make doc-pins-deep`, `make deep-path-report` | the derivative's spare map (`doc/spare_cells_deep.rst`), its pin table (`doc/pins_deep.rst`), and its worst paths by class at SS and FF on a sign-off run's parasitics |
| `make deep-registrations`, `make signoff-deep`, `make signoff-deep-x0y25` | the derivative's sign-off configurations for its two bump registrations, its whole sign-off, and its drop at the second registration |
| `make signoff` | A0, B0, B1, B2, the grade and the compact derivative from synthesis to GDS, the six whole sign-off runs, the compact's three drop runs and the project's own checks (`SIGNOFF_FLAGS=--release` for a release) |
| `make sdc`, `make sdc-check` | each configuration's SDCs from `constraints/templates/` and `constraints/grades.toml`, and the check that the committed ones match |
| `make outline-check-1ghz` | the grade keeps A0's die, rows, pins, SRAMs, blockages and supply wiring (`make outline-check-broken` must fail) |
| `make views-a0`, `make views-b0`, `make views-b1`, `make views-b2`, `make views-1ghz`, `make views-compact` | hand-off views of a configuration under `build/views/`, timing models of `func` and `shift` at each corner (`make views-compare-broken` must fail) |
| `make m7-check-a0`, `-b0`, `-b1`, `-b2`, `-1ghz`, `-compact` | the abstract leaves every reserved M7 track open (`make m7-check-broken` must fail) |
| `make port-timing-a0`, `-b0`, `-b1`, `-b2`, `-1ghz`, `-compact`, `make doc-port-timing` | clock-to-pin and pin-to-register times of the cell and credit ports at each corner, and `doc/port_timing.rst` (`make doc-port-timing-broken` must fail) |
| `make sram-straps` | each SRAM's supply current in a sign-off run's drop analysis against the straps' sizing (`make sram-straps-broken` must fail) |
| `make supply-check` | B0 keeps A0's supply wiring (`make supply-check-broken` must fail) |
| `make eco-measure` | the layout measures of B0, hold-buffer share included |
| `make clock-review`, `make path-report` | clock sinks and hold chains by class, and the worst allocator and crossbar paths, for the run records |
| `make model` | the Murphi models (outside CI; needs the `rumur` package) |
| `make model-test` | the reference model's tests |
| `make checks` | scan flush, unknown outputs after reset, layout measures, each with its failing case |
| `make b0-checks`, `make b1-checks`, `make b2-checks` | scan flush and unknown outputs after reset on the revision's own netlists, with its chain order traced (`scripts/scan_trace.py`) and held to A0's, each with its failing case on the revision's final netlist |

The project needs these installed tools: the sign-off command `signoff`,
OpenROAD-flow-scripts with its ASAP7 platform, OpenROAD, Verilator, Yosys and
KLayout, Python's `pytest` for the model tests (`.ci/run` installs it;
`python3 -m pip install pytest` before `make signoff` on a new machine), and the team's synthesis, layout, simulation and equivalence tools,
whose versions and steps are listed in `tools/README.rst`. `build/` holds
every generated file and is never committed.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | the self-checking testbench, and the SRAM's simulation model in `tb/models/` |
| `model/` | the Python reference model and its tests, and the Murphi models in `model/murphi/` |
| `tests/` | test inputs written by the project (`tests/cases/`) and netlist benches (`tests/netlist/`) |
| `constraints/` | SDC of the modes `func` and `shift` for A0 and B0, for the grade in `constraints/1ghz/` and for the compact derivative in `constraints/compact/` and for the deep-buffer derivative in `constraints/deep/`, generated from `templates/` and `grades.toml` |
| `designs/` | the design descriptions of B1, B2, the grade, the compact derivative and the deep-buffer derivative for the sign-off command (A0's is `design.json`) |
| `flow/` | layout configuration and hooks: floorplan, pins, SRAMs, power grid, M7 reservation, scan, clock tree, routing |
| `eco/` | revision B0's ECO script and constraints, revision B1's patch (`b1.patch`), the change in gates and the ECO's stages, revision B2's patch (`b2.patch`) and the stages of its change in metal alone, and the deep-buffer derivative's patch (`deep.patch`), its RTL freeze list and its listed unobservable mutant |
| `scripts/` | the project's own checks and reports |
| `tools/` | everything that names the team's tools |
| `signoff/` | sign-off configurations, locked limits and open items; the compact's common part and its other registrations in `signoff/compact/`, the deep-buffer derivative's in `signoff/deep/` |
| `doc/` | specification (`plan.rst`, `interface.rst`), design review, integration notes with the pin tables (`pins.rst`, `pins_compact.rst` and `pins_deep.rst`, generated by `make doc-pins`, `make doc-pins-compact` and `make doc-pins-deep`), the spare maps and the port timing (`port_timing.rst`, generated by `make doc-port-timing`) |
| `runs/` | run table and run records |

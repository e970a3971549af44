# Aldhibah-RTR

Aldhibah-RTR is a 10-port virtual-output-queued router tile for the row and
column fabric of a scale-up switch. Each input port takes 64-bit cells with a
4-bit destination group under credit-based flow control, writes them into its
own 64x64 two-port SRAM, and links them onto one queue per destination group.
A request, grant and accept allocator picks one queue at each input and one
input at each output every cycle, and a 10x10 crossbar carries the cells to
the output ports. The tile is built in ASAP7 at a core clock of 850 MHz, with
a 125 MHz register port, as one flat block of about 74,000 placed cells and
ten SRAMs. `NUM_GROUPS` is 6 (see `doc/plan.rst`, Sizing).

![Routed layout of revision A0](doc/images/aldhibah_rtr_a0.png)

The picture shows the routed A0 database on M2 to M7: the ten SRAMs in
staggered columns at the west and east edges, the crossbar's wiring across the
middle, and the south pins of the register port, clocks and scan. It is made
by `make final doc-picture`.

## Targets and results

Revision A0 at commit `90cc008` is signed off: a whole `signoff run --record`
on a clean rebuild of that commit ended in SIGNOFF PASS (28 checks passed,
`runs/r05_recorded_signoff.rst`, figures in `runs/signoff.csv`). Its final
DEF is byte-identical to that of the first whole run (`runs/r04_first_signoff.rst`),
whose figures it repeats. The project's own measures come from `make measure`
on the same rebuild.

The layout at the head of main differs from the signed-off one by commit
`a9e15be` (the scan-enable tree takes at most 8 loads above its leaves, which
takes its worst net from 149 ps to 112 ps). A whole sign-off run on that
layout passed every check but `record`: setup slack at SS rose from 173.3 to
198.3 ps, 1.6 ps past the record's 2% band, and hold at FF is +8.0 ps. That
item stands in `signoff/pending` until a run with `--record` is made at the
head, so the head is SIGNOFF OPEN and the signed-off layout is that of
`90cc008`.

| target | specification | measured | source |
|---|---|---|---|
| core clock, setup at SS | 850 MHz (1,176.5 ps), 35 ps uncertainty, 5% OCV | +173.3 ps worst slack (`func`), +307.2 ps (`shift`) | sign-off slack, both modes, SS/TT/FF |
| hold at SS and FF | 5 ps uncertainty | +24.9 ps at SS, +7.2 ps at FF | sign-off slack |
| register-port clock, scan shift | 8 ns; 10 ns in `shift` | met | sign-off slack |
| port budgets | 530 ps in, 470 ps out; register port 4 ns | met (sdc 23 of 23) | sign-off sdc, slack |
| max transition | 100 ps clock, 150 ps data | met (electrical 13 of 13) | sign-off electrical |
| clock tree | 60 ps clock-pin slew at TT; port registers near the mean arrival | 47.8 ps slew; port skew 7.9 ps; insertion 223 ps at SS | sign-off clocks |
| clock insertion and skew | under 300 ps insertion | `clk_core` 160 to 210 ps, skew 77 ps; `clk_csr` 44 to 52 ps | `make measure` |
| SLVT share | at most 28% of cells | 1.01% | `make measure` |
| outline | 3:2 at 46% starting utilization | 189.54 x 126.36 um core (1.500), 46.12% at the floorplan, 55.05% final | `make layout-check`, `make measure` |
| pins | ports 0-4 west, 5-9 east in port order; register port, clocks and scan south | met | `make layout-check` |
| routing layers | M1-M7 with a third of M7 tracks free; M8-M9 power | M7 56.55% free | sign-off routing, `make measure` |
| static IR drop | 3% a rail (18.9 mV), 2.5 mW per SRAM | 2.08% (13.1 mV), estimate | sign-off ir |
| DRC, LVS | no class beyond a stock block's | met | sign-off drc, lvs |
| throughput | 544 Gb/s | 544.0 Gb/s | bench, `+test=workload` |
| idle latency | at most 8 cycles | 6 cycles | bench, `+test=latency` |
| cells | about 50,000 planned | 63,529 synthesized, 74,166 placed and routed | sign-off size, flow report |
| power | | 66.3 mW on the workload, 45.7 mW of it in the SRAMs (estimate) | sign-off power |
| hold buffers (B0 limit) | under 8% of cell area after the ECO | 3,943 cells, 3.18% in A0 | `make measure` |

## Status

Closed: the specification and review table, model checking and the reference
model, the RTL at full size with `NUM_GROUPS` = 6, the testbench (12 runs,
100% line and branch coverage, all mutants of the default draw caught),
constraints for `func` and `shift`, the layout flow from synthesis to GDS, and
a whole sign-off run of A0 with SIGNOFF PASS. The RTL is frozen at commit
`90cc008` (`doc/plan.rst`, RTL freeze).

Open:
- The hand-off views (LEF, Liberty, SPEF, SDC) are not built yet, and with
  them the check that the abstract leaves the reserved M7 tracks open.
- Revision B0, the hold-and-transition ECO, is not started.
- The cell count is 27% above the planned 50,000 at the smallest allowed
  `NUM_GROUPS` (`doc/plan.rst`, Sizing).
- The equivalence job takes an unknown of the RTL as don't-care, because
  two queue-pointer reads at 6 groups can index past their arrays for group
  codes that never reach them (`tools/README.rst`).
- Paths, power and IR drop at the SRAMs rest on the SRAM's typical-only
  abstract and are estimates.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's function checks (design, bench, coverage and mutants), the
reference model's tests, synthesis, the layout flow through global placement,
the early sign-off check of the placed design, the project's floorplan and
scan checks with their failing cases, equivalence of the placed netlist with
the RTL, the scan flush and reset checks, and the layout measures. It prints
one line with the count of passed and failed steps.

| command | what it does |
|---|---|
| `make synth` | synthesis at the slow corner into `build/synth/` |
| `make place` | floorplan, pins, SRAMs, power grid, scan, global placement |
| `make final` | clock trees, routing, fill, GDS and final DEF (restarts at the stage whose inputs changed) |
| `make signoff` | every stage from synthesis to GDS, then the whole sign-off run |
| `make model` | the Murphi models (outside CI; needs the `rumur` package) |
| `make model-test` | the reference model's tests |
| `make checks` | scan flush, unknown outputs after reset, layout measures, each with its failing case |

The project needs these installed tools: the sign-off command `signoff`,
OpenROAD-flow-scripts with its ASAP7 platform, OpenROAD, Verilator, Yosys and
KLayout, and the team's synthesis, layout, simulation and equivalence tools,
whose versions and steps are listed in `tools/README.rst`. `build/` holds
every generated file and is never committed.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | the self-checking testbench, and the SRAM's simulation model in `tb/models/` |
| `model/` | the Python reference model and its tests, and the Murphi models in `model/murphi/` |
| `tests/` | test inputs written by the project (`tests/cases/`) and netlist benches (`tests/netlist/`) |
| `constraints/` | SDC of the modes `func` and `shift` |
| `flow/` | layout configuration and hooks: floorplan, pins, SRAMs, power grid, M7 reservation, scan, clock tree, routing |
| `scripts/` | the project's own checks and reports |
| `tools/` | everything that names the team's tools |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification (`plan.rst`, `interface.rst`), design review, integration notes |
| `runs/` | run table and run records |

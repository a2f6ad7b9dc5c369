# Bahia-CFAR

`bahia_cfar` is the detection block of a four-channel coded-pulse lidar
receiver, in IHP SG13G2 at 120 MHz. It takes correlated magnitudes of 512
range bins per shot on a 64-bit AXI4-Stream, runs an ordered-statistic
CFAR on a sliding sorted window in each channel, removes the code
sidelobes of up to two strong targets per channel and shot from a copy
of the shot, searches the cleaned residual again, and sends detections,
end-of-shot words and configuration replies on a 32-bit AXI4-Stream. A
137-bit capture bus passes through the die on its own clock. The block
is flat, with four lanes, eight two-port 512x16 SRAMs and one
single-port 256x16 envelope table.

![Routed layout](doc/img/layout.png)

The picture shows the routed block of run route-1 (`make picture-layout`,
flow/picture.tcl), without the top-metal power grid. Each lane has its
own colour and sits next to its two residual banks: lanes 0 and 1 in the
north row, lanes 2 and 3 in the south row. The hub (ingress, egress and
envelope table) lies in the middle band, and the pass-through registers
(red) at the two ends of the corridor.

## Status

The RTL is frozen (section 12 of the plan, doc/plan.rst). The full-size
design is placed, clocked, routed, repaired and streamed to GDS with
density fill. The design is **not signed off**: the sign-off runs below
failed on the items listed in signoff/pending, and the full run
signoff-1 ended before it reached DRC and LVS (runs/route-1.rst).

route-1 is the flow of commit 1986c65. route-2 is route-1's routed
database taken through the ECO stage of commit daff2a3, which is the
ECO that the flow now runs. signoff-1 is a full `signoff run` on
route-1, and route-2's sign-off run covers timing, routing, antennas,
placement, macros and the grid.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Shot period | at most 1,024 cycles | 520 cycles | bench workload |
| Shot latency | at most 1,000 cycles | 470 cycles | bench workload |
| Cell count | about 33,000 cells | 72,558 logic cells, 16,065 flops (`REF_CELLS` = 6) | route-1 synthesis |
| Outline | 52% utilization, 2:1 | die 3,124.80 x 1,587.60 um (4,960,932 um2) | route-1 floorplan |
| Utilization | 52% at floorplan | 51.9% with spares, 60.3% routed without row fill | route-1 |
| clk_core setup, slow corner | met at 8.333 ns | -0.2 ps at one endpoint, every other endpoint met | route-2 sign-off |
| clk_cap setup, slow corner | met at 10.0 ns | met | route-2 sign-off |
| Hold and removal, every corner | met | +0.025 ns worst (route-1: hold -0.050 ns, removal -0.123 ns) | route-2 sign-off |
| Shift and capture modes at 25 MHz | met | setup, hold and removal met | route-2 sign-off |
| Masker write data reserve | at least 0.6 ns | 4.003 ns | route-1 path report |
| Masker FIFO input reserve | at least 0.6 ns | 3.882 ns | route-1 path report |
| Clock trees | fanout 8, port registers near the mean arrival | clk_core insertion 3.69 ns, skew 0.60 ns, port spread 0.160 ns (slow); sign-off clocks check passes | route-1 clock report, signoff-1 |
| Static IR drop | at most 3% per rail | 0.14% (1.7 mV) worst rail, at 109.9 mW from the workload run | decks-1 |
| Routing, antennas | clean | 0 router markers, antennas clean, 1 open (a diode pin) | route-2 sign-off |
| DRC and LVS | clean, no waiver | main DRC rules clean; Metal2 to Metal4 density under 35% with the first fill; LVS clean but for the diode open | decks-1 |
| Spare cells | at least 2% of cell area, every cell within 100 um | 496 groups, 3.45%, every cell covered | route-1 floorplan check |
| Scan | 8 chains, chain 7 on clk_cap, spares on chains | 7 x 2,323 to 2,327 flops and 276 on clk_cap; flush passes at 25 MHz | route-1 scan flush |
| Four-state reset | no control output unknown after reset | passes | reset-xcheck |
| Function and logic: bench, gate-level simulation, equivalence, crossings, structure | pass | pass | signoff-1 |
| Line and branch coverage | at least 90% | 98.7% and 96.8% | coverage |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | mutants |

Open:

- The misses in signoff/pending: one open net at an antenna diode, three
  pass-through outputs over 300 fF, one setup endpoint 0.2 ps short, and
  Metal2 to Metal4 density under 35% after fill.
- No single full sign-off run has finished. signoff-1 ended before DRC,
  LVS, the routing trace and the IR drop of VDD reported, and decks-1
  ran those checks on route-1 separately. Together they cover every
  check, in every mode and corner, once.
- route-2's ECO has no GDS, DRC or LVS yet.
- `make signoff` has not been run end to end from a clean checkout. Its
  stages and checks were run one by one in route-1 and route-2.
- The B stepping (patch, ECO script and its sign-off variant) is not
  started.
- The mutant survivors and the bench weaknesses in signoff/pending.

## Running

`make ci` is the test command. It runs what a landing must pass:

- `signoff run signoff/bahia_cfar.toml --only lock,design,bench,mutants`
  and `--only lock,design,bench,coverage`
- the four-state reset check and its failing case (`make reset-xcheck`,
  `reset-xcheck-bad`)
- the flow from synthesis through detailed placement (`make dpl`),
  whose stages fail on an unconstrained endpoint, a constraint that
  matches nothing, an illegal macro or an unconnected supply
- `signoff run --early` on the placed database
- the floorplan check (scripts/check_floorplan.tcl) on the placed
  database, and the same check on a database with one bank moved off its
  row and one `cap_out` pin moved, which must fail
- the path report with the B-stepping reserves, and its failing case
- the scan flush of every chain on the placed netlist, and the same
  flush with one chain cut, which must fail
- the GDS stream of a small DEF with a LEF via, and of one with a via
  that no LEF defines, which must fail (`make gds-bad`)

.ci/run calls it on a clean clone with an empty HOME.

`make signoff` rebuilds every stage to the GDS and the hand-off views,
then runs the full `signoff run` and the project's own checks on the
final database: the scan flush, the four-state reset simulation, the
floorplan check (utilization, pins, macros, spares), the path report
with the reserves and the clock tree report. In route-1 the stages took
about 1 h 40 min from synthesis to the GDS on 6 to 12 threads, and the
sign-off run comes on top. It runs outside CI.

| Target | What it does |
|---|---|
| `make bench` | bench against the reference model |
| `make coverage` | bench with line and branch coverage |
| `make cases` | regenerate tests/cases from the reference model |
| `make synth`, `floorplan` ... `dpl` | placement stages, each with its database in build/flow |
| `make cts`, `grt`, `route`, `antenna`, `eco`, `final` | clock tree, routing, repair and final stages |
| `make gds` | GDS with density fill from the final database |
| `make views` | hand-off views in build/views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC |
| `make scan-flush` | scan flush of every chain on the final netlist |
| `make reset-xcheck` | four-state reset simulation in Icarus |
| `make clock-report` | clock skew, insertion delay and port register spread |
| `make sizing` | cell count at each `REF_CELLS` value |
| `make picture`, `picture-layout` | placement and routed pictures in doc/img |
| `make signoff` | everything above and the full sign-off run |

A stage is redone when the content of one of its inputs changes, not its
date.

## Required tools

- `signoff`, the installed sign-off command. Only its SIGNOFF PASS signs
  the design off, and the project neither wraps nor copies its checks.
- OpenROAD-flow-scripts with the ihp-sg13g2 platform (`$FLOW_HOME`),
  OpenROAD and Yosys with read_slang, KLayout with its Python module,
  Verilator, Icarus Verilog, Python 3 and GNU make.
- The IHP SG13G2 PDK with its SRAM macros (`$PDK_ROOT`).

## Repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | self-checking testbench, scan flush and reset check benches |
| model/ | reference model and the generator of tests/cases |
| constraints/ | SDC of the func, shift and capture modes |
| flow/ | synthesis script, flow settings, the Tcl stages, GDS stream and fill |
| scripts/ | floorplan check, scan flush and reset check scripts |
| signoff/ | sign-off configuration, the specification's locked limits and signoff/pending, the list of open items (sign-off misses, mutant survivors and bench weaknesses) |
| tests/cases/ | bench cases and the failing inputs of the project's checks |
| doc/ | plan, interface specification and review table |
| runs/ | runs table and run records |

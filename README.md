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

![Placed design](doc/img/placement.png)

The picture shows the placed design of place-7 (commit c368342) (`make picture`,
flow/picture.tcl). Each lane has its own colour and sits next to its two
residual banks: lanes 0 and 1 in the north row, lanes 2 and 3 in the
south row. The hub (ingress, egress and envelope table) lies in the
middle band, and the pass-through registers (red) at the two ends of the
corridor.

## Status

The RTL, the testbench against the reference model, the constraints of
the three modes and the flow through detailed placement are in place.
The design is placed on its floorplan and meets the placement timing
targets. Clock trees, routing, GDS and the full sign-off run are not
done yet, so the design is **not signed off**.

The table below gives each target against the measured result, with the
run that gave it. Runs are listed in runs/runs.csv, with a record of
each decisive run in runs/.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Shot period | at most 1,024 cycles | 520 cycles | bench workload | c368342 |
| Shot latency | at most 1,000 cycles | 470 cycles | bench workload | c368342 |
| Cell count | about 33,000 cells | 72,421 logic cells, 16,065 flops (`REF_CELLS` = 6) | place-7 | c368342 |
| Outline | 52% utilization, 2:1 | die 3,121.44 x 1,587.60 um, core 3,081.12 x 1,542.24 um | place-7 | c368342 |
| Utilization, placed | 52% | 52.9% | place-7 | c368342 |
| clk_core setup at placement, slow corner | WNS at least -0.42 ns | +1.021 ns, TNS 0 | place-7 | c368342 |
| clk_cap setup at placement, slow corner | WNS at least -0.5 ns | +2.545 ns | place-7 | c368342 |
| Reset recovery at placement | met | +2.042 ns | place-7 | c368342 |
| Hold at placement, fast corner | reported only | -0.158 ns, 256 endpoints | place-7 | c368342 |
| Masker write data reserve | at least 0.6 ns | 3.498 ns | place-7 | c368342 |
| Masker FIFO input reserve | at least 0.6 ns | 4.100 ns | place-7 | c368342 |
| Spare cells | at least 2% of cell area, every cell within 100 um | 496 groups, 3.94%, every cell covered | place-7 (floorplan check) | c368342 |
| Scan chains | 8, chain 7 on clk_cap, balanced | 7 x 2,253 to 2,256 flops, chain 7 with 276 | place-7 | c368342 |
| Line and branch coverage | at least 90% | 98.7% and 96.8% | build/signoff/lead_coverage | c368342 |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | build/signoff/lead_mutants | c368342 |
| Routing, GDS, DRC, LVS, IR drop, full sign-off | SIGNOFF PASS | not run | | |

Open:

- Clock tree synthesis, routing, antenna repair, fill and GDS.
- The full `signoff run` in every mode and corner, IR drop, DRC and LVS.
- Hold is reported but not repaired. The worst hold paths are the SRAM
  write pins at the fast corner, before any clock tree.
- The scan-shift simulation and the four-state reset simulation.
- The bench's weaknesses and the mutant survivors listed in tb/pending.

## Design size

The plan sized the block at about 33,000 cells. The first synthesis gave
69,463 logic cells at `REF_CELLS` = 6, and every legal value from 6 to
12 stays above the plan (runs/sizing.rst), so `REF_CELLS` is 6 and the
design stands at about twice the planned size. The outline follows from
the measured area at 52% utilization and a 2:1 aspect ratio.

## Running

`make ci` is the test command. It runs what a landing must pass:

- `signoff run signoff/bahia_cfar.toml --only lock,design,bench,mutants`
- the flow from synthesis through detailed placement (`make dpl`),
  whose stages fail on an unconstrained endpoint, a constraint that
  matches nothing, an illegal macro or an unconnected supply
- `signoff run --early` on the placed database
- the floorplan check (scripts/check_floorplan.tcl) on the placed
  database, and the same check on a database with one bank moved off its
  row and one `cap_out` pin moved, which must fail
- the placed-path report with the B-stepping reserves (`make report-paths`)

.ci/run calls it on a clean clone with an empty HOME. Other targets:

| Target | What it does |
|---|---|
| `make bench` | bench against the reference model |
| `make coverage` | bench with line and branch coverage |
| `make cases` | regenerate tests/cases from the reference model |
| `make synth`, `floorplan` ... `dpl` | one flow stage, with its database in build/flow |
| `make sizing` | cell count at each `REF_CELLS` value |
| `make picture` | doc/img/placement.png from the placed database |
| `make signoff` | the full sign-off run |

## Required tools

- `signoff`, the installed sign-off command. Only its SIGNOFF PASS signs
  the design off, and the project neither wraps nor copies its checks.
- OpenROAD-flow-scripts with the ihp-sg13g2 platform (`$FLOW_HOME`),
  OpenROAD and Yosys with read_slang, Verilator, Python 3 and GNU make.
- The IHP SG13G2 PDK with its SRAM macros (`$PDK_ROOT`).

## Repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | self-checking testbench, and tb/pending with the bench's listed misses |
| model/ | reference model and the generator of tests/cases |
| constraints/ | SDC of the func, shift and capture modes |
| flow/ | synthesis script, flow settings and the Tcl stages |
| scripts/ | the floorplan check |
| signoff/ | sign-off configuration and the specification's locked limits |
| doc/ | plan, interface specification and review table |
| runs/ | runs table and run records |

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

The picture shows the routed block of run route-10 (`make
picture-layout`, flow/picture.tcl), without the top-metal power grid. Each lane has its
own colour and sits next to its two residual banks: lanes 0 and 1 in the
north row, lanes 2 and 3 in the south row. The hub (ingress, egress and
envelope table) lies in the middle band, and the pass-through registers
(red) at the two ends of the corridor. The clock wiring of route-10 is in
doc/img/clock_tree.png.

## Status

**No level is signed off.** The designs below carry the masker's rules
of the interface specification (kept targets and strong count in
section 6.3, the pass-2 target in section 6.4, the B clamp in section
9.1). A (route-10) has an antenna diode at every SRAM pin, and B
(eco-b-7) is its metal-only ECO. Both pass the strict antenna check of
their GDS (`make antenna-strict`, `antenna-strict-b`), which route-9
failed with 12 gates inside three SRAMs over the ratio. The four
derivatives form
release 2.0 (runs/release-2.0.rst): each was rebuilt and signed off on
a clean clone of the release commit's inputs, and each final database
equals, byte for byte, the one of the run named below
(signoff/release-2.0-databases.sha256; the stage inputs in
signoff/release-2.0-inputs.sha256). Release 2.0's A and B are route-9
and eco-b-5, which have no SRAM pin diodes.
Sign-off ends in SIGNOFF OPEN at best, because the size check is open
for every configuration: A's synthesis has 73,588 logic cells against
at most 49,500, 2.2 times the planned 33,000 (signoff/pending).

| Design | Run | State |
|---|---|---|
| A, bahia_cfar | route-10 (runs/route-10.rst) | laid out with SRAM pin diodes; sign-off SIGNOFF OPEN, 29 passed, size open; setup +0.295 ns, hold +0.056 ns, power 107.3 mW, skew 0.771 ns (sign-off); own checks pass, strict antenna check passes (2 gates at 200.2, none over 220) |
| B, bahia_cfar-b | eco-b-7 (runs/eco-b-3.rst to runs/eco-b-7.rst) | metal-only ECO of route-10; `make signoff-b` steps SIGNOFF OPEN, 30 passed, size open; 313 nets changed, 0 clock nets, 0 cells added or moved; setup +0.295 ns, hold +0.057 ns, power 107.3 mW; own checks pass, strict antenna check passes (2 gates at 200.2, as in A, none over 220) |
| Low-power derivative, bahia_cfar-lp | lp-6 (runs/lp-6.rst, runs/lp-7.rst) | laid out; `make signoff-lp` SIGNOFF OPEN, 29 passed, size open, goals pass; setup +0.549 ns, power 72.8 mW, skew 0.165 ns; own checks pass; lp-7 rebuilt the same final database with the current scripts |
| Speed grade, bahia_cfar-hs | hs-8 (runs/hs-8.rst, runs/hs-9.rst) | laid out; `make signoff-hs` SIGNOFF OPEN, 29 passed, size open, goals pass; setup +0.433 ns at 7.143 ns, skew 0.301 ns, power 85.8 mW; own checks pass; hs-9 rebuilt the same final database on a clean clone |
| Compact derivative, bahia_cfar-sa | sa-7 (runs/sa-5.rst to runs/sa-7.rst) | laid out; `make signoff-sa` SIGNOFF OPEN, 29 passed, size open, goals pass; setup +0.500 ns, power 69.1 mW, skew 0.190 ns; own checks pass |
| C stepping, bahia_cfar-sa-c | sa-c-7 (runs/sa-c-6.rst, runs/sa-c-7.rst) | metal-only ECO of sa-7; `make signoff-sa-c` SIGNOFF OPEN, 30 passed, size open, goals pass; 216 nets changed, 0 clock nets; setup +0.462 ns, power 69.1 mW; own checks pass |

views/, views/b, views/lp, views/hs, views/sa and views/sa_c hold the
views of these runs.

Releases 1.0 to 1.3 (runs/release-1.0.rst to runs/release-1.3.rst) are
of the design before the corrections and carry both defects. Their
scripts and checks run at their release commits 384d165, 524c3ee,
0a7aed9 and d5fe65d, and the C stepping of run sa-c-1 at a65a5ab.

The figures of A below are from route-10, whose synthesis and
floorplan equal route-8's, and those of B from eco-b-7 on route-10. The
block ships as stepping A and as stepping B, a
metal-only ECO of A with two egress changes (interface specification,
section 9).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Shot period | at most 1,024 cycles | 520 cycles | route-10 sign-off bench, workload |
| Shot latency, egress ready | last end-of-shot word within 1,000 cycles of the later of the last beat's transfer and the previous shot's last end-of-shot word | 770 cycles worst (`bench_max_latency_cycles`, the masking run's worst-case shots offered one per 1,024 cycles, every re-run CUT a detection); 470 cycles in the workload run | route-10 sign-off bench |
| Cell count | about 33,000 cells; the size check allows 49,500 | 73,588 logic cells, 16,333 flops (`REF_CELLS` = 6), not met | route-8 synthesis, sign-off size (open) |
| Outline | 52% utilization, 2:1 | die 3,124.80 x 1,587.60 um (4,960,932 um2, goal at most 4,961,000) | route-1 floorplan, frozen; route-10 sign-off goals |
| Utilization | 52% at floorplan | 52.5% planned at the frozen outline; 61.0% routed without row fill | route-8 floorplan, route-10 floorplan check |
| clk_core setup, slow corner, max RC | met at 8.333 ns | +0.295 ns | route-10 sign-off |
| clk_cap setup | met at 10.0 ns | met in every mode and corner | route-10 sign-off |
| Hold, every mode and corner | met, +0.030 ns asked for | +0.056 ns (fast corner) | route-10 sign-off |
| Recovery and removal | met, +0.030 ns asked for | removal +0.152 ns (fast, shift and capture), recovery +3.131 ns | route-10 sign-off |
| Shift and capture modes at 25 MHz | met | setup, hold, recovery and removal met | route-10 sign-off |
| Masker write data reserve | at least 0.6 ns | 3.411 ns | route-10 path report |
| Masker FIFO input reserve | at least 0.6 ns | 3.227 ns | route-10 path report |
| Clock trees | fanout 8, port registers near the mean arrival | clk_core insertion 3.331 ns mean, skew 0.810 ns (sign-off 0.771; target 0.40, not met), port spread 0.111 ns (slow) | route-10 clock report and sign-off |
| Electrical | Liberty and SDC limits | 0 pins over slew, capacitance or fanout (the ECO buffers one SRAM output, 64.5 fF at its extraction) | route-10 sign-off |
| Power | - | 107.3 mW, workload run, typical corner | route-10 sign-off |
| Static IR drop | at most 3% per rail | 0.138% (1.66 mV) VDD, 0.154% (1.84 mV) VSS | route-10 sign-off |
| Routing, antennas, parasitics | clean | 0 markers, sign-off's antenna check clean, every loaded net extracted; strict antenna check on the GDS: 2 gates at 200.2 on Metal3 (a scan flop's input), none over 220 (route-9: 12 gates over 220, worst 254.2, all inside SRAMs) ; B the same | route-10 sign-off, `make antenna-strict`, eco-b-7 `make antenna-strict-b` |
| DRC and LVS | clean, no waiver | main and density decks clean; LVS passes (SRAMs as black boxes); the kit's extra rules not run | route-10 sign-off |
| Hand-off views | rebuilt views equal the committed ones | 6 of 6 | route-10 sign-off rebuilt |
| Spare cells | at least 2% of cell area, every cell within 100 um | 496 groups, 3.40%, every cell covered | route-10 floorplan check |
| Scan | 8 chains, chain 7 on clk_cap, spares on chains | 6 x 2,365, 2,363 and 276 flops; flush passes at 25 MHz | route-10 scan flush |
| Four-state reset | no control output unknown after reset | passes | route-10 reset-xcheck |
| Function and logic: bench, gate-level simulation, equivalence, crossings, structure | pass | pass (12 bench runs, 24 gate-level runs) | route-10 sign-off |
| Line and branch coverage | at least 90% | 99.26% and 98.11% | route-10 sign-off |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | route-10 sign-off |
| B stepping | metal-only, no cell added, removed, moved or resized; no change below Metal1 | 313 nets changed, 0 of 5,767 clock nets; 0 cells added, removed, resized or moved; 0 of 11 base layers differ; changed paths setup +1.535 ns and hold +0.093 ns or more (func); equivalence passes; SIGNOFF OPEN, 30 passed, size open (73,502 logic cells) | eco-b-7 |

Notes on what the passes cover, from the sign-off run's own notes:

- DRC ran the kit's main deck and its density deck. The kit's extra rules
  were left out (`[decks] extra_rules = false`), as for any design over
  10,000 cells; they take over an hour a part on this die.
- The SRAM macros are black boxes in DRC and LVS.
- The RTL-to-netlist check rests on 20,000 random cycles for 33 of
  50,903 compare points, and equivalence and RTL checks compare with
  `scan_en` and `test_mode` at 0.
- Power activity comes from a simulation without cell delays, so glitch
  power is left out.
- Timing at the slow and fast corners uses the kit's nominal extraction
  rules with wire capacitance times 1.12 and 0.88. The flow's ECO and
  final stages and the path report read their parasitics in the same
  way (plan, section 9.3).

Flow measures that these figures rest on:

- The clock tree stage buffers the trunk every 200 um, splits the loads
  of any clock driver with more than eight, and moves each clock gate
  beside its registers before the tree is built (runs/clock-1.rst,
  runs/route-4.rst).
- The ECO repairs hold and removal to 80 ps, because the final
  extraction read 24 ps less hold than a repair to 50 ps had left
  (runs/route-3.rst, runs/route-4.rst).
- Placement repair buffers every wire over 1,000 um, so that a
  pass-through hop that a later reroute lengthens stays under the
  300 fF limit (runs/route-5.rst).
- The ECO buffers an SRAM output that drives more than 60 fF at the
  slow corner, against the macro's limit of 64 fF (runs/route-9.rst).
- B's hand-off SDC keeps A's port reference registers, so it equals A's.
- The path report reads each corner's scaled SPEF, so it agrees with
  sign-off.
- `make release` runs the four sign-off runs one after another, since
  two side by side ran out of memory.

Open:

- The size check: 73,588 logic cells against at most 49,500 at every
  legal `REF_CELLS` value (signoff/pending, plan section 10).
- The clk_core skew target of 0.40 ns is not met (0.771 ns in route-10's
  sign-off), and the hold buffer count is higher than route-3's (1,184
  in route-10's ECO against 661); what limits both is in runs/route-6.rst.
- The release-bar runs of release 2.0 fail on the size check alone (A
  30 passed, B 31 passed; runs/release-2.0.rst). The derivatives,
  route-10 and eco-b-7 had no release-bar run.
- The strict antenna check (`make antenna-strict`) has run on A's and
  B's GDS only. The derivatives' flows place no SRAM pin diodes, and
  their GDS have not been checked with it, so nets into and out of their
  SRAMs may break the antenna rule although sign-off passes them.
- Synthesis merges the hub's and the four lanes' reset synchronizer
  stages into one register (runs/sizing.rst), so one register drives
  about 15,000 reset pins where the plan (section 5) has one stage per
  region. Recovery has over 2.4 ns of slack, and B's overflow flops use
  that same reset.
- The mutant survivors and the bench weaknesses in signoff/pending, each
  with its reason.
- The GDS stream writes the time of writing into the library and cell
  headers, so a GDS streamed again from the same database has another
  SHA-256; the release record gives the released files' checksums.
- In the clock report, SRAM group and clock gate names overflow the name
  column, and gate names keep the netlist's escape backslashes.

## Low-power derivative bahia_cfar-lp

`bahia_cfar-lp` has the B stepping's function, A's outline, pins and
limits, and a layout of its own with a clock network built by script
(plan, section 13), in lp/ and build/lp, apart from A's and B's stage
inputs. Release 1.1 (runs/release-1.1.rst) is a layout of the RTL
before the masking corrections.

The figures below come from run lp-6 (runs/lp-6.rst), a working-copy
run whose final database release 2.0 rebuilt byte for byte on a clean
clone (runs/release-2.0.rst), laid out from synthesis on B's patched tree of
commit de0cab3. Run lp-7 (runs/lp-7.rst) ran the last repairs and the
later stages again with the current scripts and rebuilt the same final
database byte for byte, with views equal to the committed ones.

**`make signoff-lp` ends in SIGNOFF OPEN** with 29 checks passed and
only the size check open (73,580 logic cells against at most 49,500),
and every goal passes. The project's own checks pass: scan flush of the
8 chains, reset check, floorplan check, path report, clock report and
pin check.

The derivative's targets and the layout's figures are listed below.
Skew and insertion are those of the clock report, with sign-off's
figure in parentheses.

| Target | Specification | lp-6 |
|---|---|---|
| Power, workload run, typical corner | at most 84 mW | 72.8 mW (clock network 19.7) |
| clk_core setup, slow corner | at least +0.40 ns | +0.549 ns |
| Hold, every mode, fast corner | at least +0.030 ns | +0.075 ns |
| clk_core skew, slow corner | at most 0.40 ns | 0.174 ns (0.165) |
| clk_core mean insertion, slow corner | at most 2.2 ns | 2.214 ns, not met (2.108) |
| Hold buffers, tree stage and ECO | fewer than 1,000 | 719 and 2 delay cells |
| Clock fanout | at most 8 at every driver | no driver over 8 |
| Clock slew at the registers, typical corner | at most 150 ps (sign-off) | 127.6 ps |
| Clock pins | sg13g2_buf_8 within 10 um, at most 20 fF | 9.3 and 9.1 fF, buffer distance not measured in lp-6 |
| Data and reset inputs | one cell within 20 um, at most 10 fF | at most 6.0 fF (`cap_in_data[9]`), distance not measured in lp-6 |
| Pins and outline | A's | 401 pins equal to A's LEF |
| IR drop, DRC, LVS, spares, scan | as A | 0.172% (2.07 mV), DRC and density clean, LVS passes, 512 spare groups with 3.94% of the cell area, 8 chains flush |

Open:

- The clock report's mean clk_core insertion at the slow corner,
  2.214 ns, is over the plan's 2.2 ns. Sign-off's mean arrival, without
  the clock report's on-chip variation, is 2.108 ns.
- What the passes leave out, from the sign-off run's notes: the kit's
  extra DRC rules, DRC and LVS inside the SRAMs, 33 of 51,026 compare
  points of the RTL-to-netlist check that rest on random cycles, and
  glitch power.
- The last repairs make clock leaves stronger until their register
  clock pins see at most 0.20 ns at the slow corner. That bound stands
  in for sign-off's 150 ps at the typical corner, which the flow does
  not time.

## Speed grade bahia_cfar-hs

`bahia_cfar-hs` runs clk_core at 140 MHz (7.143 ns) with B's function,
the derivative's clock network and A's outline and pins (plan, section
14). It has its own constraints, settings, RTL patches and scripts in
hs/, its own build folder (build/hs) and its own limits
(signoff/bahia_cfar_hs.limits.toml), and reads the derivative's and A's
scripts that it does not change. Five RTL patches on B's tree (hs/rtl)
and the SRAM clock tap remove the causes of the endpoints that the
census by path class (`make hs-census`, runs/hs-1.rst) found under the
targets on the low-power derivative's database at 7.143 ns. Release 1.2
(runs/release-1.2.rst) is a layout of the RTL before the masking
corrections.

The figures below come from run hs-8 (runs/hs-8.rst), a working-copy
run whose final database release 2.0 holds, laid out from synthesis on the speed grade's
patched tree of commit de0cab3. Run hs-9 (runs/hs-9.rst), one `make
signoff-hs` on a clean clone of commit a589a39 with an empty HOME,
rebuilt the same final database byte for byte in 1 h 34 min from
synthesis, and its sign-off and own checks agree.

**`make signoff-hs` ends in SIGNOFF OPEN** with 29 checks passed and
only the size check open (73,094 logic cells against at most 49,500),
and every goal passes. The project's own checks pass: scan flush of the
8 chains, reset check, floorplan check, path report, clock report and
pin check.

The speed grade's targets and the layout's figures are listed below.
Skew and insertion are those of the clock report, with sign-off's
figure in parentheses.

| Target | Specification | hs-8 |
|---|---|---|
| clk_core setup and recovery, slow corner, 7.143 ns, every mode | at least +0.15 ns | setup +0.433 ns, recovery +0.687 ns |
| Hold, removal and output hold, fast corner, every mode | at least +0.030 ns | hold +0.080 ns, removal +0.257 ns, output hold +0.144 ns |
| Masker write data and FIFO input reserves | at least 0.6 ns | 2.026 and 2.522 ns |
| Register skew and mean insertion, slow corner | at most 0.40 and 2.2 ns, SRAM pins apart | 0.316 ns (0.301) and 2.278 ns, not met (2.169), with the 17 SRAM pins 0.765 to 1.062 ns early |
| Hold buffers, tree stage and ECO | fewer than 1,000 | 356 and 4 delay cells |
| Power, workload run, typical corner | at most 100 mW | 85.8 mW (clock network 23.6) |
| Shot period and latency | at most 1,024 and 1,000 cycles | 520 cycles, latency 770 cycles worst and 470 in the workload run |
| Clock fanout and slew | 8 at every driver; 150 ps at typical | no driver over 8, 127.1 ps |
| Pins and pin capacitance | A's pins; clocks at most 20 fF, inputs at most 10 fF | 401 pins equal to A's LEF, clocks 9.5 and 9.2 fF, inputs at most 6.0 fF |
| Spares and scan | at least 2%, every cell within 100 um; 8 chains | 512 groups with 3.87% of the cell area, 8 chains flush at 25 MHz |
| IR drop, DRC, LVS, routing | at most 3% per rail; clean | 0.176% (2.11 mV), DRC and density clean, LVS passes, 0 router markers |
| Port skew | registers on port paths near the mean | 0.160 ns |
| Bench, gate level, equivalence, coverage, mutants | pass; 90%; 26 of 30 and 14 of 20 | pass (12 bench and 24 gate-level runs), 99.28% lines and 98.18% branches, 27 of 30 and 19 of 20 |

Open:

- The clock report's mean clk_core insertion at the slow corner,
  2.278 ns, is over the plan's 2.2 ns. Sign-off's mean arrival, without
  the clock report's on-chip variation, is 2.169 ns.
- What the passes leave out, from the sign-off run's notes: the kit's
  extra DRC rules, DRC and LVS inside the SRAMs, 33 of 52,673 compare
  points of the RTL-to-netlist check that rest on random cycles, and
  glitch power.
- The reset synchronizer's output is not held to Metal4 and Metal5,
  because the flow's global router takes a layer range for clock nets
  only. Recovery keeps +0.687 ns at the slow corner.

## Compact derivative bahia_cfar-sa

`bahia_cfar-sa` is the low-power derivative (B's function at 120 MHz,
its clock network, regional reset stages and input buffers) in the
smaller slot of a cheaper chip: a die of 2,792.16 x 1,394.82 um,
21.5% under A's, with A's pin sides and order at new positions, a new
layout of every layer and its own abstract (plan, section 15). Its flow,
settings, floorplan check, pin check and area report are in sa/, its
build folder is build/sa, and its limits are
signoff/bahia_cfar_sa.limits.toml (A's with the outline goal at most
3,900,000 um2). Release 1.3 (runs/release-1.3.rst) is a layout of the
RTL before the masking corrections.

The figures below come from run sa-7 (runs/sa-7.rst), a working-copy
run whose final database release 2.0 rebuilt byte for byte on a clean
clone (runs/release-2.0.rst). It ran the last repairs, which size for setup
to a margin of 0.50 ns, and the stages after them on the third ECO
round of run sa-5 (runs/sa-5.rst), which laid the derivative out from
synthesis on B's patched tree of commit de0cab3.

![Compact derivative, routed](doc/img/sa_layout.png)

**`make signoff-sa` ends in SIGNOFF OPEN** with 29 checks passed and
only the size check open (73,580 logic cells against at most 49,500),
and every goal passes. The project's own checks pass: scan flush of the
8 chains, reset check, its own floorplan check, path report, clock
report and pin check.

The compact derivative's targets and the layout's figures are listed
below. Skew and insertion are those of the clock report, with
sign-off's figure in parentheses.

| Target | Specification | sa-7 |
|---|---|---|
| Die area, 2:1 | at most 3,900,000 um2 | 3,894,561 um2, 2,792.16 x 1,394.82 um |
| Utilization, without row fill | 63% to 67% at the floorplan, at most 71% placed or routed | 65.2% at the floorplan and after placement, 67.4% routed |
| Global route overflow, DRC, antennas, LVS | 0, clean | 0 global route overflow, 0 router markers, DRC and density clean, antennas clean, LVS passes |
| Standard-cell area (`cell_area_um2`) | at most 1,914,210 um2 | 1,820,110 um2 |
| clk_core setup, slow corner | at least +0.40 ns | +0.500 ns |
| Hold, removal, output hold, fast corner, every mode | at least +0.030 ns | hold +0.081 ns, removal +0.127 ns, output hold +0.142 ns |
| Register skew and mean insertion, slow corner | at most 0.40 and 2.2 ns | 0.200 ns (0.190) and 2.147 ns (2.045) |
| Clock fanout | at most 8 at every driver | no driver over 8 |
| Hold buffers, tree stage and ECO | fewer than 1,000 | 770 and 2 delay cells |
| Masker reserves | at least 0.6 ns | 3.756 and 2.826 ns |
| Port skew | at most 0.174 ns | 0.086 ns |
| Power, workload run, typical corner | at most 73 mW | 69.1 mW (clock network 17.9) |
| Static IR drop | at most 3% per rail | 0.139% (1.67 mV) |
| Spares | at least 2%, every cell within 100 um | 310 groups with 2.50% of the cell area, every cell within 100 um |
| Pins and pin capacitance | A's sides and order; clocks at most 20 fF, inputs at most 10 fF | 401 pins, sides and order equal to A's, clocks 9.1 fF, inputs at most 5.5 fF |
| Scan, shot period and latency | 8 chains; 1,024 and 1,000 cycles | 8 chains flush, 520 cycles, latency 770 cycles worst and 470 in the workload run |

Tie sharing after global placement removes 10,875 tie cells. The area
by stage and group is `make sa-area`.

Open:

- No gate downsizing step is in the flow, since tie sharing meets the
  area goal. A probe (`make sa-downsize-probe`, runs/sa-downsize.rst)
  on that release's tree-stage database downsized 779 gates for
  4,171 um2 (0.23%) and cost 0.279 ns of setup at the placement
  estimate, so the step was not added.
- What the passes leave out, from the sign-off run's notes: the kit's
  extra DRC rules, DRC and LVS inside the SRAMs, 33 of 51,026 compare
  points of the RTL-to-netlist check that rest on random cycles, and
  glitch power.

## C stepping bahia_cfar-sa-c

`bahia_cfar-sa-c` is a metal-only change of the compact derivative's
layout, for two defects that the specification shows: a saturated bin
reached the reset strong threshold 0xFFFF, so an unconfigured channel
masked with an undefined envelope table, and the sticky overflow bit
could only be cleared by a core reset. In the C stepping a strong
candidate must lie above the threshold, and register address 0x10 reads
the four overflow bits and clears them by writing ones (interface
specification, sections 9.3 to 9.5; integration notes, section 15). The
RTL patch on B's patched tree, the model rules, cases and expected
words, the proof of the overflow register, the ECO, its settings and
make files are in sa_c/, its build folder is build/sa_c, and its
sign-off configuration signoff/bahia_cfar_sa_c.toml includes the
compact derivative's locked limits. The C files stay out of B's patched
tree, so they leave B's source stamp unchanged. Run sa-c-1
(runs/sa-c-1.rst) is a C layout of the RTL before the masking
corrections, on release 1.3.

The figures below come from run sa-c-7 (runs/sa-c-7.rst), the ECO on
sa-7's final database in the working copy, whose final database
release 2.0 rebuilt byte for byte on a clean clone
(runs/release-2.0.rst).

![C stepping, changed nets in green](doc/img/sa_c_layout.png)

**`make signoff-sa-c` ends in SIGNOFF OPEN** with 30 checks passed and
only the size check open (73,841 logic cells against at most 49,500),
and every goal passes. Its own checks pass: scan flush on all 8 chains,
reset check of the C tree, layer XOR against sa-7's GDS with its
failing case, path report, clock report, the overflow register's proof
with its failing case, and the ECO's failing cases.

| Target | Specification | sa-c-7 |
|---|---|---|
| Metal-only: cells added, removed, moved or resized; clock tree, pins, pin order, outline | none; unchanged | 0, 0, 0, 0; frozen passes (7 of 7); 216 nets changed, 0 of 4,362 clock nets |
| Layer XOR below Metal1 against sa-7's GDS | clean on every base layer | 0 of 11 base layers differ; 13 of 35 metal layers changed |
| Equivalence of the ECO's netlist and the C RTL | proved, random points listed | passes; 33 of 51,038 compare points on random cycles |
| Bench with `+stepping=C`, gate level, coverage, mutants; set and clear proof | pass, B and C words differing in the new cases | 12 runs and 24 gate-level runs pass; 99.28% lines, 98.15% branches; 90% and 95% mutants; proof passes, clear-wins case fails |
| clk_core setup, slow corner | at least +0.40 ns, changed paths listed | +0.462 ns; paths through the changed nets +0.758 ns and more after routing |
| Hold, removal, output hold, fast corner, every mode | at least +0.030 ns | +0.081, +0.127, +0.142 ns |
| Global route overflow, DRC, antennas, LVS | 0, clean | 0 markers and 0 antenna nets in both route passes; DRC clean; LVS passes |
| Spares left | at least 2% of the standard-cell area, used spares listed | 85 of 2,480 free spare cells used (40 inverters, 14 NOR2, 12 AND2, 7 NAND2, 4 OR2, 4 MUX2, 4 flops), listed by role and group in c_1_spares.rpt; 2.20% left, tie cells not counted |
| Crossing nets on Metal4 and Metal5 | crossing routes on Metal4 and Metal5 | not met: 9.3% of the crossing wire on Metal4 and Metal5, 71.4% on Metal3 (`make sa-c-nets`) |
| Power, IR drop, skew, insertion, port skew | as the compact derivative, power at most 73 mW | 69.1 mW; 0.139%; 0.199 ns (sign-off 0.190) and 2.148 ns (2.045); 0.085 ns |
| Scan, shot period and latency | 8 chains; 1,024 and 1,000 cycles | 8 chains flush; 520 cycles, latency 770 cycles worst and 470 in the workload run |

Open:

- The crossing nets are not on Metal4 and Metal5. A route limited to
  those layers could not reach pins under a crowded Metal2 and Metal3
  (87, then 156 router markers, runs/sa-c-1.rst), and global-route
  adjustments of 0.90 on Metal3 left an antenna net over the ratio,
  which a metal-only change cannot mend (runs/sa-c-5.rst and
  runs/sa-c-6.rst). The crossing pass therefore keeps the flow's layers
  and adjustments, and repeaters at most 200 um apart keep its runs
  within the antenna rule on any layer (signoff/pending).

## Running

`make ci` is the test command. It runs what a landing must pass:

- the bench with eight injected faults, each of which must fail the run
  that looks for it, and the stepping run with B's expectations, which
  must fail on A's RTL (`make bench-bad`)
- B's bench on the patched tree (`make bench-b`), and the check that
  every patch in eco/ fails to apply a second time (`stepping-b-bad`)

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
- the strict antenna check on an inverter with a 100 um2 Metal2 plate on
  its input, which must fail, and on the same layout with a diode on the
  plate, which must pass (`make antenna-strict-bad`)
- the derivative's pin check on A's views and on a LEF with one pin
  moved, which must fail (`make lp-pin-check-bad`)
- the speed grade's bench on its patched tree at 7.143 ns (`make
  bench-hs`), and the check that every patch in hs/rtl fails to apply a
  second time (`hs-tree-bad`)
- the compact derivative's pin check (sides, order and the
  pass-through window) on A's views and on LEFs with a pin out of
  order, a shifted `cap_out` bit, a pin off the edge and A's die size,
  each of which must fail (`make sa-pin-check-bad`)
- the C stepping's bench, twelve runs with `+stepping=C` on its tree
  (`make bench-sa-c`), the proof that a set wins over a clear in the
  patched masker and its failing case where the clear wins (`make
  sa-c-property`, `sa-c-property-bad`), the C cases against a fresh run
  of their generator (`make sa-c-cases-check`), and the model's
  rejection of a status clear that races an end-of-shot word (`make
  sa-c-model-bad`)

The derivatives' and the speed grade's flows are not in CI, which runs
A's flow to placement.

The checks of releases 1.0 to 1.3 against their stage inputs, final
databases and B's source stamp (`make release-inputs`,
`release-databases`, `release-lp-inputs`, `release-hs-inputs`,
`release-sa-inputs`, `release-b-sources` and their failing cases) pass
at the release commits 384d165, 524c3ee, 0a7aed9 and d5fe65d. The
masking corrections changed those inputs, so CI no longer runs them.
The input check of release 2.0 (`make release-2.0-inputs`) passes at
commit 03cf49f. Since then the SRAM pin diodes of A's flow, the clamp
placement of B's ECO and the strict antenna check changed five of its
script inputs (flow.mk, flow/grt.tcl, flow/eco.tcl, eco/stepping_b.tcl
and eco/layout_b.mk), and A's and B's new layouts changed the Liberty
and SDC views in views/ and views/b (ten files; the two LEF files are
unchanged). It now fails on those 15 files, and CI runs only the
failing case of the database check (`release-2.0-databases-bad`).

.ci/run calls it on a clean clone with an empty HOME.

`make signoff` rebuilds every stage to the GDS and the hand-off views,
then runs the full `signoff run` and the project's own checks on the
final database: the scan flush, the four-state reset simulation, the
floorplan check (utilization, pins, macros, spares), the path report
with the reserves, the clock tree report and the strict antenna check of
the GDS, and records the sign-off
figures in runs/signoff.csv (written by `signoff run --record`). In
release-1.0, on a clean clone, the stages took 1 h 34 min from synthesis
to the GDS on 6 to 12 threads, the views and picture 8 minutes, the
sign-off run 22 minutes on 14 cores and the own checks about 6 minutes.
`make release` (A and B, each with its release-bar run) took 3 h 44 min on 14 cores.
`make release-1.1` took 2 h 54 min with CORES=12 in release-1.1: the
derivative's flow to views and pictures 2 h 11 min, beside A's final
database (1 h 43 min) and B's ECO, then `make signoff-lp` 24 min and
the release-bar run 19 min.
`make release-1.3` took 2 h 29 min with CORES=12 in release-1.3: the
compact derivative's flow to GDS, views and pictures 1 h 49 min, beside
the speed grade's final database (1 h 51 min), then `make signoff-sa`
21 min and the release-bar run 17 min.
It runs outside CI.

| Target | What it does |
|---|---|
| `make bench` | bench against the reference model |
| `make bench-bad` | bench runs with injected faults, each of which must fail |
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
| `make views-bad` | hand-off SDC read-back on a sourcing and a changed SDC, which must fail |
| `make xor`, `xor-bad` | layer XOR of B's GDS against A's, and of a copy with one Cont shape moved |
| `make stepping-b`, `stepping-b-synth` | B's patched tree and its synthesis |
| `make bench-b` | B's bench |
| `make sizing-units` | cell count, flip-flops and area of each unit |
| `make signoff` | everything above and the full sign-off run |
| `make eco-b`, `gds-b`, `views-b` | B's metal-only ECO on A's final database, its GDS and its views in build/views_b |
| `make signoff-b` | B's sign-off run, scan flush, layer XOR against A with its bad case, the ECO's bad cases and the strict antenna check |
| `make antenna-strict`, `antenna-strict-b`, `antenna-strict-bad` | the kit's antenna deck, made stricter, on A's and B's GDS with the SRAM layouts (report in build/antenna), and on a small layout without and with a diode, of which the first must fail |
| `make release` | A and B from one build: each sign-off, then each run with the release bars, one after another |
| `make release-2.0-inputs`, `release-2.0-inputs-bad`, `release-2.0-databases`, `release-2.0-databases-bad` | the stage inputs of the six designs against release 2.0's checksums (commit 92a82df), and their six final databases, which must be built (runs/release-2.0.rst gives the commands of the release runs); each `-bad` form must fail |
| `make release-inputs`, `release-inputs-bad` | A's and B's stage inputs against their release 1.0 checksums, and a copy with one edited script, which must fail |
| `make lp-synth`, `lp-place`, `lp-cts`, `lp-grt`, `lp-final`, `lp-gds`, `lp-views` | the derivative's stages, GDS and views in build/lp and build/views_lp |
| `make signoff-lp` | the derivative's sign-off run and own checks: scan flush, reset check, floorplan check, path report, clock report (`lp-clock-report`), pin check |
| `make release-1.1` | release 1.1 on a clean clone: the derivative to GDS, views, `make signoff-lp` and `--release`, beside A's final database and B's ECO, whose SHA-256 `make release-databases` compares with release 1.0's (logs in build/release_1.1) |
| `make lp-pin-check`, `lp-pin-check-bad` | input pin capacitance and pins against A's, and the same check on A's views, which must fail |
| `make power-groups-a`, `power-groups-lp`, `power-groups-hs`, `power-groups-bad` | sign-off's power split by clock level and group, and a table without one row, which must fail |
| `make release-lp-inputs`, `release-lp-database` | the derivative's stage inputs and final database against release 1.1's checksums |
| `make hs-tree`, `bench-hs`, `hs-tree-bad` | the speed grade's patched tree (B's tree with hs/rtl), its bench, and the check that no patch applies twice |
| `make hs-census` | endpoints under the speed grade's targets at 7.143 ns by path class, on the derivative's final database or `CENSUS_ODB` |
| `make hs-place`, `hs-cts`, `hs-grt`, `hs-final`, `hs-gds`, `hs-views`, `hs-picture` | the speed grade's stages, GDS, views in build/views_hs and pictures |
| `make signoff-hs` | the speed grade's sign-off run and own checks: scan flush, reset check, floorplan check, path report, clock report (`hs-clock-report`), pin check |
| `make release-1.2` | release 1.2 on a clean clone: the speed grade to GDS, views and pictures beside a rebuild of the derivative, whose final database must equal release 1.1's, then `make signoff-hs` and `--release` (logs in build/release_1.2) |
| `make sa-synth`, `sa-floorplan`, `sa-place`, `sa-cts`, `sa-grt`, `sa-route`, `sa-final`, `sa-gds`, `sa-views`, `sa-picture` | the compact derivative's stages in build/sa, GDS, views in build/views_sa and pictures |
| `make sa-congestion`, `sa-area`, `sa-check-floorplan`, `sa-pin-check`, `power-groups-sa` | its congestion map by region and layer, area by stage and group, floorplan check, pin check and power by group; the `-bad` forms of the area, floorplan and pin checks must fail |
| `make release-sa-inputs`, `release-sa-database` | the compact derivative's stage inputs and final database against release 1.3's checksums |
| `make sa-downsize-probe` | a probe, not a stage: area that downsizing on paths with positive slack would take out of one stage database (`SA_DOWNSIZE_ODB`, the tree stage by default) and the slack it costs |
| `make signoff-sa` | the compact derivative's sign-off run and own checks: scan flush, reset check, floorplan check, path report, clock report (`sa-clock-report`), pin check |
| `make release-1.3` | release 1.3 on a clean clone: the compact derivative to GDS, views and pictures beside a rebuild of the speed grade, whose final database must equal release 1.2's, then `make signoff-sa` and `--release` (logs in build/release_1.3) |
| `make sa-c-final`, `sa-c-gds`, `sa-c-views`, `sa-c-picture`, `sa-c-nets` | the C stepping's ECO on the compact derivative's final database, its GDS, views in build/views_sa_c and picture, and the wire by layer of its changed nets with the crossing nets' total |
| `make signoff-sa-c` | the C stepping's sign-off run and own checks: scan flush, reset check, layer XOR against the compact derivative with its bad case, path report, clock report, the overflow register's proof with its failing case, and the ECO's bad cases |

A stage is redone when the content of one of its inputs changes, not its
date.

## Required tools

- `signoff`, the installed sign-off command. Only its SIGNOFF PASS signs
  the design off, and the project neither wraps nor copies its checks.
- OpenROAD-flow-scripts with the ihp-sg13g2 platform (`$FLOW_HOME`),
  OpenROAD and Yosys with read_slang, KLayout with its Python module,
  Verilator, Icarus Verilog, Python 3, GNU make and jq.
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
| signoff/ | sign-off configurations of A, B, the derivative and the speed grade, the checksums of the stage inputs and final databases of releases 1.0 to 1.3 and 2.0, the specification's locked limits (A's and the speed grade's) and signoff/pending, the list of open items (sign-off misses when there are any, mutant survivors and bench weaknesses) |
| tests/cases/ | bench cases and the failing inputs of the project's checks |
| eco/ | B stepping: RTL and bench patches, the patched-tree make file and the metal-only ECO |
| views/ | hand-off LEF, Liberty (slow, fast) and SDC per mode of A, written by `make views`, of B in views/b, written by `make views-b`, of the derivative's release 1.1 in views/lp, written by `make lp-views`, and of the speed grade's release 1.2 in views/hs, written by `make hs-views` |
| lp/ | the derivative's make file, settings and the scripts it changes: synthesis, floorplan, power grid, placement repair, clock tree, global route, ECO, pictures, pin check. The floorplan, grid, repair, global route, ECO and picture scripts and the settings are copies of A's with the derivative's changes, since A's own keep their release 1.0 content |
| hs/ | the speed grade's make file, constraints (hs/constraints, clk_core at 7.143 ns), settings, RTL patches on B's tree (hs/rtl) and the scripts it changes: placement repair, clock tree with the SRAM tap, balance, ECO, fix stage, views, clock report, pictures and the census of failing endpoints by class. The scripts and settings are copies of the derivative's or A's with the speed grade's changes, since theirs keep their release content; it reads the derivative's synthesis, floorplan, power grid and global route scripts from lp/ and A's other stages from flow/, unchanged |
| doc/ | plan, interface specification, integration notes and review table |
| runs/ | runs table and run records |

# Rooibos-BDP

Rooibos-BDP is the multi-carrier burst detector and snapshot packetizer of a
ground-station digitizer, built as one flat hard macro (`rooibos_bdp`) on
IHP SG13G2. It takes one complex sample per cycle for 16 carriers in
rotation, correlates the signs of each carrier's differential products with a
programmable 32-symbol unique word, keeps the last 128 samples of every
carrier in four two-port SRAM rings, and sends each detected burst as a
timestamped packet with a CRC-32 on a 32-bit AXI4-Stream. Registers are on
AXI4-Lite. The core runs at 115 MHz (`core_clk`), the registers at 57.5 MHz
(`cfg_clk`). The build has `NUM_CONTEXTS` = 24 burst contexts.

![Routed layout of rooibos_bdp](runs/layout.png)

The picture shows the routed layout of run 15: the four ring memories in two
rows at the top and in the middle, the two history memories below them, and
the logic in the channel between the ring rows and in the south band, with
filler cells and the supply grid hidden. `make layout-image` draws it
(`flow/final_image.tcl`), and it is copied to `runs/`.

## Status

The figures below come from run 15 (`runs/15_recorded_signoff.rst`), a whole
sign-off run on the routed layout that `make` builds from commit bbef421, in
both modes at the slow, typical and fast corners. Its verdict was SIGNOFF
PASS, with 29 checks passed and 5 not applicable: frozen, rebuilt, levels and
faults, which the design does not use, and record, which this run wrote.

`make signoff` in a clean clone of commit 45b19b9 rebuilt the same layout
byte for byte and ended in SIGNOFF PASS as well, with its figures within the
recorded ones.

The RTL is frozen at commit 41735ad. A later RTL change needs a reason from a
report, a review finding or a failing test.

The targets of the statement of work and the plan are listed below with the
measured figures.

| Target | Required | Measured (run 15) | Met |
|---|---|---|---|
| core_clk 115 MHz, setup in `func` at the slow corner | slack >= 0 | +0.424 ns | yes |
| Hold at every corner in both modes | slack >= 0 | +0.091 ns (fast) | yes |
| Insertion delay, each clock, every corner | <= 2.7 ns | 2.192 ns (slow) | yes |
| Skew over both trees, every corner, macro clock pins included | <= 0.6 ns | 0.283 ns (slow) | yes |
| Memory capture registers against the memory clock pin (review finding R9) | within 0.2 ns | -0.008 to 0.167 ns | yes |
| Stream idle beats in the sustained workload | 0 | 0 | yes |
| Largest grant wait in the sustained workload | <= contexts - 1 = 23 | 23 | yes |
| Static IR drop per rail | <= 3% | 0.060% (0.71 mV) | yes |
| DRC (kit deck, no waiver) and router violations | 0 | 0 and 0 | yes |
| LVS | clean | clean, memories as black boxes | yes |
| Routing layers | signals up to Metal5, supply pins on TopMetal1 | signals on Metal2 to Metal5, supply pins on TopMetal1 | yes |
| Line and branch coverage | >= 90% | 100% and 100% | yes |
| Mutants caught (sign-off check) | sign-off's bars | 96.7% and 95.0% (control) | yes |
| Cells at `NUM_CONTEXTS` = 24, the top of the 12 to 24 range (specification, section 1) | 28,724, the planned size from the first estimate of about 32,000 | 28,724 at synthesis (27,298 without buffers), 39,425 placed | yes |
| Starting utilization | 53% | 52.9% at floorplan, 56.8% routed with macros | yes |
| Core outline | 1.5:1, whole rows | 2016.00 x 1345.68 um (1.498:1), die 2036.16 x 1365.84 um, 2.78 mm2 | yes |
| Registers, all on scan chains | every flop a scan flop, 8 chains | 8,343 on 8 chains | yes |
| Power in the workload run | no limit | 43.7 mW | n/a |

Worst slack per mode and corner, in ns, from the sign-off timing on extracted
wires with 5% OCV and the clock uncertainties:

| Mode | Corner | Setup | Hold |
|---|---|---|---|
| func | slow | +0.424 | +0.222 |
| func | typical | +2.486 | +0.140 |
| func | fast | +3.038 | +0.091 |
| shift | slow | +20.214 | +0.221 |
| shift | typical | +21.202 | +0.140 |
| shift | fast | +21.754 | +0.091 |

Insertion delay and skew per corner from the project's clock check on the
same layout (mode `func`; mode `shift` reads the same), in ns:

| Corner | core_clk insertion | cfg_clk insertion | Skew, both trees | Capture minus memory pin |
|---|---|---|---|---|
| slow | 1.909 to 2.192 | 2.078 to 2.140 | 0.283 | 0.001 to 0.167 |
| typical | 1.211 to 1.390 | 1.286 to 1.329 | 0.179 | -0.001 to 0.105 |
| fast | 0.814 to 0.959 | 0.848 to 0.878 | 0.145 | -0.008 to 0.064 |

### Open items

The sign-off pending list (`signoff/pending`) holds the fill item alone.
These points are written down here and in the specification:

- Mutants 31 and 111 survive the sign-off mutant check, which passes its
  bars with them (96.7% and 95%). Both only open a clock gate more often and
  change no port. The project's gate check (`make gate-check`) fails on both.
- The layout has no metal or Activ fill. With the kit's density rules
  switched on (run 16), 12 density rules fail. TopMetal2 belongs to the chip,
  so fill and the density check are left to chip integration, and the
  committed sign-off configuration keeps the density rules off.

Not checked: the inside of the memory macros in DRC and LVS (black boxes).
The equivalence and RTL checks compare with `scan_en` at 0, and 156 of
26,977 compare points of the RTL check rest on random cycles rather than a
proof.

## Own checks

The project's own scripts cover what the sign-off command does not measure.
Each was seen to fail once on a bad input, as the run record named in the
table shows.

| Check | Command | Result (run 15 layout) | Seen to fail |
|---|---|---|---|
| Scan shift through all eight chains of the final netlist | `make scan-shift` | pass, 0 wrong bits | `runs/09_own_checks.rst` |
| No control output unknown after reset (four-state) | `make xcheck` | pass | `runs/15_recorded_signoff.rst` |
| Clock gates pulse only with their enable (12 runs) | `make gate-check` | pass, 245 gates | `runs/13_gate_check.rst` |
| Insertion delay, skew and local skew per mode and corner | `make check-clocks` | pass | `runs/09_own_checks.rst` |
| Floorplan and scan targets of the placed design | `make check-floorplan` | 24 of 24 pass | `runs/02_checks_fail.rst` |
| Constraints match and cover every endpoint | `make check-constraints` | pass | `runs/02_checks_fail.rst` |
| Equivalence of the stitched netlist with the RTL | `make ci-equivalence` | equivalent | `runs/02_checks_fail.rst` |

## Documents

- `doc/spec.rst`: the specification (units, pipeline, memories, clocks, budgets, floorplan)
- `doc/interface.rst`: ports, registers, packet format and the outcome of every meeting of requests
- `doc/design_review.rst`: faults found in the plan, their fixes and the tests that cover them
- `runs/`: the table of implementation runs and a record of each run that decided something

## Building and testing

The test command is `make ci` (what `.ci/run` calls after installing what it
needs): the sign-off command's lock, design, bench, coverage and mutant
checks, the four-state and clock gate checks, the flow through placement
with its checks, the equivalence proof and the early sign-off on the placed
design.
`make` rebuilds every result from the committed files into `build/`, from
synthesis to the GDS of the ECO stage with the clock and scan shift checks,
and `make signoff` adds the four-state and gate checks and the whole
sign-off run.

The project needs the installed `signoff` command, which is its sign-off: only
SIGNOFF PASS counts as signed off. The synthesis, layout, simulation and
equivalence tools and the steps that each one runs are listed in
`tools/README.rst`. Everything that names one of those tools is kept in
`tools/`.

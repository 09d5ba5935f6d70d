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

The picture shows the routed layout of the delivered block of release 1.4
before fill (run 36): the four ring memories in two rows at the top and in
the middle, the two history memories below them, and the logic in the
channel between the ring rows and in the south band, with filler cells and
the supply grid hidden. The delivered layout adds metal and Activ fill on
the block's own layers, which would hide the wiring. `make layout-image`
draws it (`flow/final_image.tcl`), and it is copied to `runs/`.

## Release 1.4

Release 1.4 is commit 9ebe085. Both layouts of the block, the delivered
block and the compact derivative, are laid out anew from one RTL in `rtl/`
and signed off under their own configurations (run 36,
`runs/36_release_1_4.rst`):

| Layout | Configuration | Outline | Views |
|---|---|---|---|
| Delivered block | `signoff/rooibos_bdp.toml` | release 1.2's die, rows, macros and every signal pin | `views/`, rebuilt into `build/views/` |
| Compact derivative | `signoff/rooibos_bdp-compact.toml` | 1.5:1 at 65% starting utilization, release 1.2's pin sides, layers and order | `views/compact/`, rebuilt into `build/compact/views/` |

![Placement of the compact derivative, coloured by unit](runs/compact_units.png)

The placement of the derivative shows the data flow: the ring memories in
two rows round the channel, where the contexts (red) sit between the ring
pins with the packetizer (green); the detector's products (pink) and peak
logic (lilac) in the west strip beside the sample pins and along the south
band; the output FIFO (blue) and the rest of the packetizer in the east
strip under the stream pins; registers, counters, memory test and the
correlator along the south pins, and the history memories near the west
and east edges with the passage between them. `scripts/unit_png.py` draws
it from the placed DEF (run 36).

![Routed layout of the compact derivative](runs/compact_layout.png)

What changed against releases 1.2 and 1.3, and why:

- One detection takes `PRETRIG` and `BURST_LEN` at one edge. The peak
  stage registers both beside the mark at the decision, and the claim and
  readout use these copies. Before, the hold-off took `BURST_LEN` at the
  decision and the window one edge later, so a write landing between them
  sent one burst twice (3 to 12) or lost samples without a flag (12 to 3)
  (interface specification, sections 5.4 and 6; design review, finding E3).
  `make settings-edge` sweeps a `BURST_LEN` write over the edges round a
  decision and holds each packet's length to the hold-off that the next
  mark shows, and fails on the RTL before the change.
- The counters stop at all ones and `ID` reads 0x4244_5002, as release
  1.2's change gave them in metal; they are now in `rtl/`, so both layouts
  carry them in their cells.
- The LEF views obstruct TopMetal1 over the whole outline but the supply
  strap pins, as the GDS has fill there, and `make lef-gds-layer` holds each
  LEF to its GDS on that layer (finding V1; integration notes, sections 1
  and 7).
- Each grant wait of the sustained workload is measured exactly by a
  monitor of the arbiter (`make grant-wait`, finding V2). The bench's port
  figure, which the sign-off goal reads, is a lower bound.
- The delivered block places every signal pin where release 1.2's LEF has
  it (`flow/pins_exact.tcl`; `make lef-compare` holds outline, pins and the
  obstructions of Metal1 to Metal5 to release 1.2's), so a chip that holds
  release 1.2 takes release 1.4 in the same place with the same wiring to
  its edges. Every mask of the block changes.
- Both layouts build their clock trees to a skew bound of 0.10 ns and let
  the ECO rounds upsize clock drivers over 0.27 ns, as the derivative of
  release 1.3 did. At release 1.2's 0.15 ns the new netlist left one ring
  port's capture registers 0.219 ns after its memory clock pin and one
  trunk at 0.303 ns of slew with the fill (run 36).

The spare cell clusters stay in both layouts, so a later fix of function
can still be made in metal alone. Release 1.2's metal-only change, with its
netlist patch, metal-only route, patch files in `eco/` and
`signoff/rooibos_bdp_eco.toml`, is no longer part of `make` or CI. It runs
at commit fa60c80, where `make` builds release 1.2's base from the frozen
RTL and the change from the patched copy. The locked bench patches
`eco/model.patch` and `eco/tb.patch` still make the sign-off bench
(`build/bench/`), because the locked model and bench in `model/` and `tb/`
describe release 1.1's counters.

## Earlier releases

| Release | Commit | Content | Records |
|---|---|---|---|
| 1.3 | 168e98c | release 1.2 with the compact derivative added | runs 32 to 35 |
| 1.2 | 576e4d1 | release 1.1's netlist laid out with spare cells, and the counters and `ID` changed on it in metal alone | runs 25 to 31 |
| 1.1 | 0d2b015 | slew limits, timed fill, test mode timed and modelled | runs 22 to 24 |
| 1.0 | a8cc2ba | first release | run 21 |

Each was signed off with SIGNOFF PASS from a clean clone of its commit, as
its records give. Releases 1.0 and 1.1 fail the select check of the
memories' test ports on the second history memory (finding E2, run 28).

## Status

Each layout's whole sign-off run with `--record` ended in SIGNOFF PASS, with
30 checks passed and `goals` 3 of 3 (the die area among them), and every
own check passes on both layouts (run 36). The figures below come from
those runs, the delivered block's under `signoff/rooibos_bdp.toml` and the
derivative's under `signoff/rooibos_bdp-compact.toml`, and from the
project's own checks. The layouts were built in the working checkout from
an empty build folder with the files of the release commit 9ebe085.
`signoff run CONFIG --release` at commit 829632d in the working checkout
ended in SIGNOFF PASS on both layouts, with 31 checks passed each, lock 3
of 3 and record 20 of 20 among them, and the kit's extra DRC rules left out
as the command does for a release of over 10,000 cells
(`runs/36_release_summary.txt`). In a clean clone with the release's
layout files, the targets of `make signoff` ran from an empty build folder
in three makes and two sign-off runs, in place of one `make signoff`, which
would not have ended in the time at hand: every own check passed on both
layouts, both sign-off runs ended in SIGNOFF PASS with record 20 of 20, and
the filled DEF files and all views equal the working checkout's and the
committed copies (run 36, section 6).

| Target | Required | Delivered block | Compact derivative | Met |
|---|---|---|---|---|
| core_clk 115 MHz, setup in `func` at the slow corner | slack >= 0 | +0.949 ns (sign-off), +0.812 ns with the fill | +0.638 ns (sign-off), +0.462 ns with the fill | yes |
| Setup with the fill, slow corner (the derivative's aim) | >= +0.42 ns | +0.812 ns | +0.462 ns | yes |
| Hold at every corner in both modes | slack >= 0 | +0.100 ns (fast, sign-off), +0.093 ns in the bare reading | +0.099 ns (fast, sign-off), +0.106 ns in both readings | yes |
| Data and clock transitions, every mode and corner | <= 1.0 ns and <= 0.3 ns | 0.814 ns and 0.266 ns (slow, filled) | 0.797 ns and 0.267 ns (slow, filled) | yes |
| Insertion delay, each clock, every corner | <= 2.7 ns | 2.059 ns (slow, filled) | 2.029 ns (slow, filled) | yes |
| Skew over both trees, every corner, macro clock pins included | <= 0.6 ns | 0.239 ns (slow, filled) | 0.213 ns (slow, filled) | yes |
| Memory capture registers against the memory clock pin (review finding R9) | goal: within 0.2 ns | 0.002 to 0.202 ns over three corners; hist1's port A 2 ps over at the slow corner | -0.037 to 0.094 ns | no (delivered block), yes |
| Stream idle beats in the sustained workload | 0 | 0 | 0 | yes |
| Largest grant wait in the sustained workload, counted exactly at the arbiter (`make grant-wait`) | <= contexts - 1 = 23 | 23 (context 0, run 36); sign-off's goal reads the bench's port figure, 23, which is only a lower bound (the port bounds are 23 to 39) | same RTL | yes |
| Static IR drop per rail, fast corner 1.32 V | <= 3% | 0.043% (0.57 mV, VDD) at 52.0 mW | 0.068% (0.90 mV, VDD) at 52.8 mW | yes |
| DRC (kit deck, no waiver) and router violations | 0 | 0 and 0, with the fill in | 0 and 0, with the fill in | yes |
| LVS | clean | clean, memories as black boxes | clean, memories as black boxes | yes |
| Routing layers | signals up to Metal5, supply pins on TopMetal1 | signals and clock nets on Metal2 to Metal5, supply pins on TopMetal1 | the same | yes |
| LEF view against the GDS on TopMetal1 (finding V1) | no TopMetal1 shape outside the pins and obstructions | 0 um2 outside (`make lef-gds-layer`) | 0 um2 outside | yes |
| Line and branch coverage | >= 90% | 100% and 100% | same bench | yes |
| Mutants caught (sign-off check) | sign-off's bars | 96.7% and 95.0% (control) | same RTL | yes |
| Outline and pins | release 1.2's (delivered block); release 1.2's sides, layers and order (derivative) | equal to release 1.2's LEF but antenna areas and TopMetal1 obstructions (`make lef-compare`) | same order, pitch 0.96 and 0.84 um (`make pin-order`) | yes |
| Die | <= 2,790,000 um2; <= 2,310,000 um2 | 2036.16 x 1365.84 um, 2,781,069 um2 | 1847.04 x 1237.32 um, 2,285,380 um2 | yes |
| Starting utilization, spares counted | 53% +/- 0.5%; 65% +/- 0.5% | 0.5340 (10,614 um2 of spares in 39 clusters) | 0.6504 (8,027 um2 in 28 clusters) | yes |
| Cells at `NUM_CONTEXTS` = 24, the top of the 12 to 24 range (specification, section 1) | the planned size, from the first estimate of about 32,000 | 28,828 at synthesis | 28,828 at synthesis | yes |
| Registers, all on scan chains | every flop a scan flop, 8 chains | 8,393 on 8 chains (8,362 of the design, 31 spares) | 8,390 (28 spares) | yes |
| Scan capture simulation, three corners | pass | 0 of 102,444 bits and 0 of 2,176 memory words wrong | 0 of 102,408 bits wrong | yes |
| Memory test-port selects against the window of the pins they select, both modes, three corners | margins >= 0 | hold +0.080 ns (fast), setup +5.496 ns | hold +0.126 ns (fast), setup +4.748 ns | yes |
| Liberty views against the block, 20 ps tolerance | every arc within it | 12 of 12, within 8.9 ps | 12 of 12, within 7.3 ps | yes |
| Power in the workload run | no limit | 52.0 mW at the fast corner, 1.32 V (sign-off); 41.8 mW at typical (`make power-corners`) | 52.8 mW at the fast corner (sign-off); 42.7 mW at typical | n/a |

Worst slack per mode and corner in ns, of the delivered block and (in
parentheses) of the derivative. Sign-off's columns are those of run 36, on
the extraction that skips the fill, and the filled columns those of the
fill reading, with every fill shape drawn as grounded metal.

| Mode | Corner | Setup, sign-off | Setup, filled | Hold, sign-off | Hold, filled |
|---|---|---|---|---|---|
| func | slow | +0.949 (+0.638) | +0.812 (+0.462) | +0.273 (+0.267) | +0.270 (+0.280) |
| func | typical | +2.397 (+2.359) | +2.390 (+2.269) | +0.166 (+0.169) | +0.169 (+0.180) |
| func | fast | +2.979 (+2.965) | +2.986 (+2.950) | +0.100 (+0.099) | +0.099 (+0.106) |
| shift | slow | +15.938 (+15.309) | +15.969 (+15.075) | +0.273 (+0.267) | +0.260 (+0.280) |
| shift | typical | +18.588 (+18.360) | +18.502 (+18.169) | +0.166 (+0.169) | +0.169 (+0.180) |
| shift | fast | +20.080 (+20.045) | +19.995 (+19.976) | +0.100 (+0.099) | +0.099 (+0.106) |

Insertion delay and skew per corner from the project's clock check on the
filled reading (mode `func`; mode `shift` reads the same), in ns:

| Layout | Corner | core_clk insertion | cfg_clk insertion | Skew, both trees | Capture minus memory pin |
|---|---|---|---|---|---|
| Delivered | slow | 1.820 to 2.059 | 1.868 to 1.927 | 0.239 | 0.027 to 0.202 |
| Delivered | typical | 1.149 to 1.313 | 1.169 to 1.203 | 0.164 | 0.011 to 0.131 |
| Delivered | fast | 0.757 to 0.881 | 0.784 to 0.812 | 0.125 | 0.002 to 0.094 |
| Derivative | slow | 1.816 to 2.029 | 1.877 to 1.913 | 0.213 | -0.037 to 0.084 |
| Derivative | typical | 1.138 to 1.328 | 1.170 to 1.197 | 0.190 | -0.023 to 0.091 |
| Derivative | fast | 0.748 to 0.935 | 0.782 to 0.808 | 0.188 | -0.018 to 0.094 |

### Open items

One item stands in the sign-off pending list (`signoff/pending`):

- `own:fill_parasitics`, a limit of the sign-off command: its extraction
  skips the fill, so its timing of a filled layout is that of the unfilled
  one. In run 36 sign-off's setup at the slow corner, +0.949 ns on the
  delivered block and +0.638 ns on the derivative, equals the project's
  bare reading and not the filled one (+0.812 and +0.462 ns). The
  project's fill reading stands in and runs in `make` on both layouts.

These points are written down here and in the specification or the
integration notes:

- The capture registers of hist1's port A end up to 0.202 ns after the
  memory's clock pin at the slow corner on the delivered block, 2 ps over
  the local goal of 0.2 ns (finding R9). The goal is not a limit, and the
  paths through these registers meet setup and hold at every corner with
  the margins above; the clock check passes.
- `ID` stays 0x4244_5002, as the locked model and bench give it, so
  software cannot tell release 1.4 from releases 1.2 and 1.3 by `ID`. The
  change of section 5.4 and 6 of the interface specification shows only
  when `BURST_LEN` is written under traffic.
- `make settings-edge` sweeps the `BURST_LEN` write alone. `PRETRIG` is
  registered at the decision in the same way, and no test sweeps a
  `PRETRIG` write round a decision.
- The grant monitor and the settings test run on the RTL only, not on the
  netlists.
- The locked limits plan 64,000 cells (sign-off's size check notes 27,335
  of 64,000), where the requirements estimate about 32,000; the check
  passes either way, and the limit file is not the project's to change.
- The select delay of the clock tree stage judges the memories' test-port
  selects on the placement's wire estimate with 0.2 ns in hand; on the
  delivered block the final margin is +0.080 ns at the fast corner, which
  rests on the select check of the final layout.
- Mutants 31 and 111 survive the sign-off mutant check, which passes its
  bars with them. Both only open a clock gate more often and change no
  port. The project's gate check (`make gate-check`) failed on both (run 13).
- The capture simulation applies twelve random patterns and is no fault
  coverage figure.
- The power figures leave out glitches and the switching behind the memory
  outputs (integration notes, section 8).
- The test models give no Liberty mode definition; the chip sets
  `scan_mode` to 1 itself.
- The signal pins of the derivative stand at release 1.2's least pitch,
  but at other positions, so a chip's wiring to the edges must be placed
  again for it.

Not checked: the inside of the memory macros in DRC and LVS (black boxes).
The equivalence and RTL checks compare with `scan_en` at 0, and 156 of
27,034 compare points of the RTL check rest on random cycles rather than a
proof.
The drop with the chip's grid in place was estimated, not computed.

## Own checks

The project's own scripts cover what the sign-off command does not measure.
Each was seen to fail once on a bad input, as the target or run record
named in the table shows. The results are those of run 36 on both layouts.
`make signoff` runs them on the delivered block and then, through
`make compact-signoff`, on the derivative under `build/compact/`.

| Check | Command | Result (run 36) | Seen to fail |
|---|---|---|---|
| Fill reading: both modes, three corners, filled and bare | `make fill-reading` | 12 of 12 pass on both layouts | `make fill-reading-damaged`, run 22 |
| Scan shift through all eight chains of the final netlist, slow, typical and fast delays | `make scan-shift` | pass at each corner on both layouts | `runs/17_scan_shift.rst` |
| Scan capture, twelve patterns against the netlist with no delay but the flops', three corners | `make scan-capture` | pass on both layouts, 0 bits and 0 memory words wrong | `make scan-capture-damaged`, runs 22 and 24; the first base of release 1.2, run 25 |
| Memory test-port selects against the window of the pins they select, both modes, three corners, hold and setup | `make bist-select` | 12 of 12 on both layouts | the first base of release 1.2, run 27 |
| Tester budgets of mode `shift`, three corners, both readings | `make test-timing` | 6 of 6 on both layouts | `make test-timing-damaged`, run 22 |
| No control output unknown after reset (four-state) | `make xcheck` | pass | `runs/15_recorded_signoff.rst` |
| Clock gates pulse only with their enable (12 runs) | `make gate-check` | pass, 245 gates | `runs/13_gate_check.rst` |
| Each grant wait of the sustained workload, counted at the arbiter | `make grant-wait` | largest 23 (context 0), limit 23 | `make grant-wait-damaged`: a priority register one grant late gives 46 |
| One `BURST_LEN` for a detection's window and hold-off | `make settings-edge` | 99 packets, 98 pairs, 48 writes | `make settings-edge-damaged`: the RTL before the change fails at 2 edges |
| Saturation and clear at all ones of the five counters, from inside | `make counters-inside` | 40 of 40 cases | `make counters-inside-damaged`: the five at-all-ones cases fail on release 1.1's counters |
| Insertion delay, skew, local skew and clock slew per mode and corner | `make check-clocks` | pass on both layouts | `runs/09_own_checks.rst`; the first layout of run 36 |
| Liberty and LEF views against the block, both modes, both readings, per port and corner | `make check-views` | 12 of 12 on both layouts | `make check-views-damaged`, run 22 |
| LEF of the delivered block against release 1.2's, antenna lines and TopMetal1 obstructions aside | `make lef-compare` | equal, 464 pins | `make lef-compare-damaged` (one pin moved by a site) |
| LEF against GDS on TopMetal1 | `make lef-gds-layer` | 0 um2 of TopMetal1 outside the LEF's pins and obstructions, both layouts | `make lef-gds-layer-damaged` (release 1.2's LEF) |
| Stand-alone SDC against the project's constraints | `make views` | pass, within 1 ps | `runs/20_views.rst` |
| Floorplan, spare cell and scan targets of the placed design | `make check-floorplan` | 25 of 25 on both layouts | `runs/02_checks_fail.rst`; `make check-floorplan-damaged` for the spare rule |
| Constraints match and cover every endpoint | `make check-constraints` | pass | `runs/02_checks_fail.rst` |
| Equivalence of the stitched netlist with the RTL | `make ci-equivalence` | equivalent on both layouts | `runs/02_checks_fail.rst` |
| Power at every corner of the kit | `make power-corners`, `make compact-power-corners` | 6 of 6 corners on both layouts: 41.84 and 42.71 mW at typical, 55.69 and 56.38 uW of leakage at the slow corner | `make power-damaged`, run 22 |
| Density rules of the kit's deck on the filled GDS, TM2.c left to the chip | `make density` | both layouts pass every rule but TM2.c (Metal2 35.77% and 38.43%) | the derivative's layout with release 1.2's fill, run 33 |
| Antenna ratios of the kit's deck in a strict reading on the filled GDS | `make antenna-strict` | 0 markers on both layouts | `make antenna-strict-damaged` (a gate joined to its driver only through Metal3, which the kit's deck passes) |
| Pin sides, layers, order and pitch of the derivative against release 1.2's LEF | `make pin-order` | pass, 462 pins | `make pin-order-damaged` (two south pins swapped) |
| Each layout's floorplan check against the other's utilization | `make floorplan-targets-damaged` | both fail on utilization, as they must | the target itself |
| Cell area after each stage, both layouts | `make cell-area` | 839,860 and 845,414 um2 after the fill stage, spares apart (+0.66%) | no verdict |

The worst paths of release 1.0 by class are listed in
`runs/19_worst_paths.rst` (`scripts/worst_paths.tcl`), and the measured
slack of each budget row of the specification comes from
`scripts/budget_slack.tcl`.

## Documents

- `doc/spec.rst`: the specification (units, pipeline, memories, clocks, budgets, floorplan)
- `doc/interface.rst`: ports, registers, packet format and the outcome of every meeting of requests
- `doc/integration.rst`: integration notes for the chip (outline, pins, supply, clocks, budgets, resets, scan, fill, views)
- `doc/design_review.rst`: faults found in the plan, their fixes and the tests that cover them
- `runs/`: the table of implementation runs and a record of each run that decided something

## Building and testing

The test command is `make ci` (what `.ci/run` calls after installing what it
needs): the sign-off command's lock, design, bench, coverage and mutant
checks on the sign-off bench (`build/bench/`), the four-state and clock gate
checks, the grant-wait and settings tests and the inside test of the
counters with their damaged cases, the flow through placement of both
layouts with its checks, the equivalence proof and the early sign-off on
the placed design, and the strict antenna reading on a layout with a hidden
antenna. CI (`.ci/run`) passed in a clean clone of commit abe1476 with an empty HOME:
14 of 14 steps in 6.2 minutes (run 36).

`make` rebuilds every result from the committed files into `build/`: from
synthesis through placement with the spare cells, clock trees, routing, the
three ECO rounds and the fill stage to the delivered block's GDS, with the
fill reading, the clock check, the scan shift and capture simulations, the
tester budgets and the views (`build/views/`), and then the compact
derivative with its views under `build/compact/` (`make compact`). `make
signoff` adds every own check on both layouts and their two whole sign-off
runs. `make power-corners` and `make compact-power-corners` compute the
power of each layout at every corner of the kit.

The project needs the installed `signoff` command, which is its sign-off: only
SIGNOFF PASS counts as signed off. The synthesis, layout, simulation and
equivalence tools and the steps that each one runs are listed in
`tools/README.rst`. Everything that names one of those tools is kept in
`tools/`.

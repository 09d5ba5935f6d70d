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

The picture shows the routed base layout of release 1.2 before fill: the
four ring memories in two rows at the top and in the middle, the two history
memories below them, and the logic in the channel between the ring rows and
in the south band, with filler cells and the supply grid hidden. The
delivered layout adds metal and Activ fill on the block's own layers, which
would hide the wiring. `make layout-image` draws it
(`flow/final_image.tcl`), and it is copied to `runs/`.

![Spare cell clusters and the release 1.2 patch](runs/spares.png)

The second picture shows the 39 spare cell clusters (teal) over the die and
memories, the 20 spare gates that the change of release 1.2 uses (red) and
its wiring (yellow), drawn from the changed layout by
`scripts/spares_png.py` (`make eco-spares-image`).

## Release 1.3

Release 1.3 is commit 168e98c. It adds the compact derivative: release 1.2's function (the
patched copy, `ID` 0x4244_5002), ports, clocks, modes, budgets, memories
and pin sides in a 1.5:1 outline at 65% starting utilization, for a chip
with less room. Its die is 1846.08 x 1237.32 um (2.28 mm2), 17.9% smaller
than release 1.2's, against a bound of 2.31 mm2 in its own limits
(`signoff/rooibos_bdp-compact.limits.toml`). Release 1.2 is unchanged and
stays the delivered block for the chip that has it: its flow reads the same
settings, and its base rebuilt with the present scripts gives a filled DEF
equal to run 31's byte for byte (the change was not rebuilt in the working
checkout; the clean-clone runs 34 and 35 rebuilt both, equal to release
1.2's byte for byte).

![Placement of the compact derivative, coloured by unit](runs/compact_units.png)

The placement shows the data flow: the ring memories in two rows round the
channel, where the contexts (red), the ring capture and the detector's
products (pink) sit between the ring pins; the packetizer and output FIFO
(green and blue) in the east strip under the stream pins; the detector's
peak logic, registers, counters and memory test along the south pins, and
the history memories near the west and east edges with the 177 um passage
between them. `scripts/unit_png.py` draws it from the placed DEF.

![Routed layout of the compact derivative](runs/compact_layout.png)

`make compact` builds the derivative under `build/compact` with
`flow/compact.tcl` over the settings of release 1.2, and `make signoff`
signs it off under `signoff/rooibos_bdp-compact.toml` after release 1.2's
two layouts. What differs from release 1.2, and why:

- The core is sized from the patched copy's netlist with its 28 planned
  spare clusters counted, at 0.6499 (specification, section 15.1; design
  review, finding D4), and the floorplan check reads each layout's own
  target (finding D5).
- The floorplan was designed again (run 32, finding D2). Half of the nets
  between the south band and the channel belong to the memory test logic,
  and release 1.2's 40 um gap between the history memories carried 0.74 of
  them per track. The history memories now stand 40 um from the west and
  east edges, so that the middle passage is 177 um wide under a ring
  column gap of 160 um, and the channel is 440 um. Release 1.2's
  arrangement and a history row along the north edge were placed and
  globally routed beside it and failed on the peak bin, crossing density,
  overflow or setup.
- The pins keep release 1.2's sides, layers and order along each edge at
  the same least pitch (`make pin-order`).
- The clock tree is built to a skew bound of 0.10 ns, cells on paths with
  slack are made smaller on the global routes, the ECO rounds upsize clock
  drivers above 0.27 ns, and Metal2 to Metal4 take a denser fill, each for
  a miss of the first layouts (run 33).

The derivative's whole sign-off run with `--record` ended in SIGNOFF PASS
with 30 checks passed and `goals` 3 of 3, the die area among them, and
`signoff run signoff/rooibos_bdp-compact.toml --release` at commit 168e98c
in the working checkout ended in SIGNOFF PASS with 31 checks passed, lock
(3 of 3) and record (20 of 20) among them, and the kit's extra DRC rules
left out as the command does for a release of over 10,000 cells
(`runs/33_release_summary.txt`). Every own check passes on the derivative
(run 33, `runs/33_compact_layout.rst`). A clean clone of the release commit
ran `make compact-signoff` from empty in 92 minutes (run 34,
`runs/34_compact_clean_clone.rst`): every own check of the derivative
passed, its sign-off ended in SIGNOFF PASS with record 20 of 20, and its
filled DEF equals the working checkout's byte for byte. In the same clone
release 1.2's base and change were built with the present scripts, and
their filled DEF files equal release 1.2's byte for byte. `make signoff`
from a clean clone of the release commit, with all three layouts in one
run, took 4 h 02 min (run 35, `runs/35_release_1_3_clone.rst`): every own
check passed on each layout, the three sign-off runs ended in SIGNOFF PASS
(base 30 passed, change 31 with frozen 7 of 7, derivative 30 with `goals`
3 of 3), each with record 20 of 20, and the three filled DEF files and
every view equal the working checkout's and the committed copies.

The table compares the derivative with release 1.2. Release 1.2's figures
are those of the delivered layout (the change, run 30) or of its base (run
29) where named; the derivative's come from run 33.

| Figure | Release 1.2 | Release 1.3 (compact) |
|---|---|---|
| Core | 2016.00 x 1345.68 um, 1.5:1 | 1825.92 x 1217.16 um, 1.5:1 |
| Die | 2036.16 x 1365.84 um, 2,781,069 um2 | 1846.08 x 1237.32 um, 2,284,192 um2 (bound 2,310,000) |
| Utilization at start, with spares | 53.31% (52.92% without) | 64.99% (64.63% without) |
| Utilization after routing (cells without fill, spares and memories over the core) | 57.22% | 69.75% |
| Cell area after the fill stage, spares apart | 838,191 um2 (run 29) | 838,500 um2 (+0.04%) |
| Density routed: channel, south band, west strip, east strip | 60.6%, 41.5%, 23.1%, 35.4% (base, run 29) | 61.2%, 62.4%, 62.6%, 62.6% |
| Peak 100 um bin routed | 76.1% (base) | 82.6% (east strip) |
| Nets across the history row, routed: signal (clock) | 326 (11): 104 west, 123 gap, 74 east, 25 over a memory (base) | 420 (61): 85 west, 251 middle, 66 east, 19 over a memory |
| Widest crossing per free track | 0.74 in the 40 um gap | 0.52 in the 40 um west passage, 0.34 in the middle |
| Wire length | 3.322 m (sign-off, run 30) | 3.277 m (sign-off) |
| Vias of the signal routes | 353,906 (base) | 345,671 |
| Global-route overflow after repair (adjusted capacity; none over the real one) | 1,217 (base) | 930 |
| Setup, slow: sign-off / filled reading | +0.909 / +0.822 ns | +0.698 / +0.578 ns |
| Hold, fast: sign-off / filled reading | +0.090 / +0.097 ns | +0.087 / +0.088 ns |
| core_clk insertion, slow, filled | 1.687 to 1.957 ns | 2.029 to 2.384 ns |
| Skew over both trees, slow, filled | 0.270 ns | 0.354 ns |
| Capture registers minus memory clock pin, slow | 0.037 to 0.177 ns | 0.015 to 0.146 ns |
| Power, workload: slow, typical, fast at the block's supply | 35.13, 41.72, 51.58 mW (run 30) | 35.27, 41.83, 51.67 mW; sign-off 51.89 mW at fast |
| Leakage, slow 1.08 V 125 C | 55.61 uW | 55.13 uW |
| Static IR drop at the fast corner (sign-off) | 0.049% (0.64 mV) | 0.056% (0.745 mV) |
| Metal2, Metal3, Metal4 density with fill (kit's deck) | 35.9%, 37.7%, 40.1% (the change, read in run 33) | 38.6%, 38.2%, 39.2% |

## Release 1.2

Release 1.2 is commit 576e4d1. It has two layouts:

- The base: the netlist of release 1.1 (RTL frozen at 41735ad), laid out
  again with 39 spare cell clusters (specification, section 14), so that a
  later fix needs new metal masks alone. Its clock tree stage also times
  the memories' test-port selects (BIST_EN), which the memories' Liberty
  leaves untimed, and delays each with delay cells until it changes after
  the hold window of the pins that it selects (design review, finding E2;
  specification, section 8). Run 29 (`runs/29_base_select_tree.rst`)
  records it, and its whole sign-off run ended in SIGNOFF PASS (30 passed,
  `goals` 3 of 3).
- The change, which is the delivered layout, made on the base in metal
  alone with no cell added, removed, moved or resized. The five event
  counters stop at 0xFFFF_FFFF, an event at all ones is not counted, a
  clear clears and wins, and `ID` reads 0x4244_5002 (design review,
  finding E1: a counter that can advance every cycle wraps in 37.3 s). It
  is a patch in `eco/` to a copy of the RTL, model and bench, carried onto
  20 spare gates by a netlist patch. Run 30 (`runs/30_change_release.rst`)
  records it, and its whole sign-off run under
  `signoff/rooibos_bdp_eco.toml` ended in SIGNOFF PASS (31 passed, `goals`
  3 of 3, the frozen check among them).

The hand-off views of release 1.2 are those of the changed layout
(`views/`, rebuilt into `build/eco/views/`); the base's stay buildable
(`views/base/`, `build/views/`). The masks that the change alters, from an
XOR of the two GDS files layer by layer (`make mask-xor`), are Metal2,
Metal3, Metal4 and Metal5 with their fill, and Via1 to Via4. Activ,
GatPoly, the implants, the wells, Cont, their fill, Metal1, TopVia1 and
TopMetal1 are unchanged. The outline, the rows, the macros and all pins
are those of release 1.1; only antenna areas differ in the LEF
(`make lef-compare`).

`signoff run signoff/rooibos_bdp_eco.toml --release` at commit 576e4d1 in
the working checkout ended in SIGNOFF PASS with 32 checks passed, lock,
frozen and record (20 of 20) among them, and the kit's extra DRC rules left
out as the command does for a release of over 10,000 cells
(`runs/30_release_summary.txt`).

A clean clone of the release commit ran `make signoff` from empty in 158
minutes on eight cores (run 31, `runs/31_clean_clone.rst`). It built the
base and the change, whose DEF files equal the working checkout's byte for
byte, ran every own check on both, and both whole sign-off runs ended in
SIGNOFF PASS: the base with 30 checks passed and the change with 31, the
frozen check and record (20 of 20) among them, with the figures of runs 29
and 30. The command exited 0. CI (`.ci/run`) passed in a clean clone of
commit 7b6efb1 with an empty HOME: 10 of 10 steps in 5.7 minutes.

Two earlier commits were signed off as release 1.2 and are replaced by
this one, with new base masks. Commit b3687b7 (runs 25 and 26) failed its
capture simulation. Commit a3c52f2 (runs 27 and 28) repaired finding E2 in
the change's metal with four spare delay cells, but its base kept the
select miss and the capture miss, its views missed the view check by 0.5
ps on one arc, and its clock tree of buffers alone reached 2.618 ns of its
2.7 ns insertion limit. The present base times the selects in its own
flow, is given the kit's inverters and buffers for the tree (1.957 ns at
the slow corner), routes clock trunks on Metal2 to Metal5 so that none is
led round the history row, and writes its Liberty models with the input
wires lumped at the pin; every own check passes on both layouts (runs 29
and 30).

`make` writes the hand-off views of release 1.2 into `build/eco/views/`
(those of the base into `build/views/`):

| View | File | Corners, mode, reading |
|---|---|---|
| GDS, memories merged, with fill | `rooibos_bdp.gds` | |
| LEF abstract with antenna areas | `rooibos_bdp.lef` (copy in `views/`) | |
| Liberty timing models, late | `rooibos_bdp_{slow,typical,fast}.lib` (copies in `views/`) | three corners, `func`, filled |
| Liberty timing models, early | `rooibos_bdp_{slow,typical,fast}_early.lib` (copies in `views/`) | three corners, `func`, bare |
| Liberty test models, late and early | `rooibos_bdp_test_{slow,typical,fast}{,_early}.lib` (copies in `views/`) | three corners, `shift` |
| Parasitics, late and early | `rooibos_bdp_{slow,typical,fast}{,_early}.spef` | three corners, filled and bare |
| Stand-alone constraints | `rooibos_bdp_{func,shift}.sdc` | both modes |
| Scan netlist and chain description | `rooibos_bdp_scan.v`, `scan_chains.txt` | eight chains |

Each Liberty model is written in a session of its own with only its
corner's libraries loaded, so that no model takes another corner's delays,
and with the data inputs' wires lumped at the pin, as a chip times its
driver into them. The integration notes (`doc/integration.rst`) say how the chip reads each
view, and give the slew limits, the capture timing for the tester, the
clock window in both modes and the power at every corner of the kit.

Every own check passes on both layouts (runs 29 and 30). The pending list
holds one row, a limit of the sign-off command (see Open items below).

## Release 1.1

Release 1.1 is commit 0d2b015. From a clean clone of it, `make signoff`
rebuilt the layout from empty in 74 minutes, passed every own check (the
fill reading, the scan shift and capture simulations, the tester budgets,
the clock, view and constraint checks, the four-state and clock gate checks)
and ended in SIGNOFF PASS (30 passed, record 20 of 20; lock, frozen, levels
and faults not applicable, lock because the clone lies outside the folder of
the locked limits). Its DEF equals that of run 23 byte for byte, and its GDS
differs only in the date fields of its library and structure records.
`signoff run signoff/rooibos_bdp.toml --release` at the same commit in the
working checkout ended in SIGNOFF PASS with 31 checks passed, lock and
record among them, and the kit's extra DRC rules left out as the command
does for a release of over 10,000 cells (run 23). CI (`.ci/run`) passed in
5.4 minutes with an empty HOME.

Release 1.1 keeps the RTL, the synthesis netlist, the outline and every pin
of release 1.0, and changes the constraints, the layout below synthesis and
the views. Only the antenna areas of the LEF view differ. It answers three
points that a chip team reading release 1.0 would stop at (design review,
findings T1 to T3):

- Transitions are limited. `constraints/limits.sdc` sets 1.0 ns on data and
  0.3 ns on clock nets in every mode, read by the layout stages, the checks
  and sign-off but not by synthesis (specification, section 11.1). Release
  1.0 had 832 cell inputs over 1.0 ns at the slow corner, the worst at
  2.08 ns. Release 1.1 has none in either reading of the fill, the worst at
  0.915 ns. The clock tree bounds its clusters and wires so that no leaf
  net spans a memory, and the trees behind tie cells, which the layout
  tool's timer does not see, are sized by load.
- The fill is timed. Each of three ECO rounds repairs on an extraction with
  the fill drawn as grounded wires, the fill reading times the delivered
  layout in both modes at three corners on both readings in `make`, and the
  views carry the readings: late models the filled one, early models the
  bare one, each checked against its reading. Setup at the slow corner in
  the grounded reading rose from +0.086 ns to +0.683 ns, against the aim of
  +0.42 ns.
- The test mode is timed, simulated and modelled. Mode `shift` leaves
  `scan_en` free and gives both reset ports the tester's budget with setup
  and hold checks, the scan simulation now also applies a capture cycle at
  three corners, and test-mode Liberty views are delivered.

Run 22 (`runs/22_slew_limits_fill_eco.rst`) records the layout and its own
checks, and run 23 (`runs/23_release_signoff.rst`) its whole sign-off run,
which ended in SIGNOFF PASS with `goals` 3 of 3.

Release 1.1's views were those of its own layout; release 1.2 replaces
them (above). Rebuilt from its commit, release 1.1's layout fails the
select check of release 1.2 on the second history memory, whose BIST_EN
changes up to 0.129 ns inside the hold window of the pins it selects
(finding E2, run 28), although its capture simulation passed. Release 1.0
fails it there too, by up to 0.083 ns.

## Release 1.0

Release 1.0 is commit a8cc2ba. From a clean clone of it, `make signoff`
built every view and passed every own check, and its whole sign-off run
ended in SIGNOFF PASS (30 passed; lock, frozen, levels and faults not
applicable). `signoff run signoff/rooibos_bdp.toml --release` on the same
clone ended in SIGNOFF PASS as well, with the kit's extra DRC rules left out,
as the command does for a release of over 10,000 cells. A release run in
the working checkout at commit c057152 passed too (run 21,
`runs/21_release_signoff.rst`). Its timing was that of the unfilled wiring,
its views described mode `func` only, and it set no transition limit.

## Status

The figures below come from run 30, the whole sign-off run with `--record`
of the changed layout of release 1.2 under `signoff/rooibos_bdp_eco.toml`,
and from the project's own checks on it, with the base's figures (run 29)
beside them where they differ. `make` built the base at commit 8ad416c and
the changed layout with its views at commit 625747e, and no layout step has
changed up to the release commit 576e4d1. The verdict of run 30 was SIGNOFF
PASS, with 31 checks passed, the frozen check among them, and levels,
faults and record not applicable (the record was written), and that of the
base's run 29 SIGNOFF PASS, with 30 checks passed. Run 35, `make signoff`
from a clean clone of release 1.3's commit 168e98c, gave both layouts the
same sign-off figures, with record 20 of 20 on each.

The RTL of the base is frozen at commit 41735ad, and the change of release
1.2 is the patch in `eco/`. A later change of function needs a reason from
a report, a review finding or a failing test.

| Target | Required | Measured | Met |
|---|---|---|---|
| core_clk 115 MHz, setup in `func` at the slow corner | slack >= 0 | +0.909 ns (sign-off), +0.822 ns with the fill (the base +0.824 ns) | yes |
| Hold at every corner in both modes | slack >= 0 | +0.090 ns (fast, sign-off; the base +0.088 ns), +0.097 ns with the fill | yes |
| Data and clock transitions, every mode and corner | <= 1.0 ns and <= 0.3 ns | 0.833 ns and 0.258 ns (slow, filled) | yes |
| Insertion delay, each clock, every corner | <= 2.7 ns | 1.957 ns (slow, filled; 2.618 ns on the first base of release 1.2, 1.891 ns in release 1.1) | yes |
| Skew over both trees, every corner, macro clock pins included | <= 0.6 ns | 0.270 ns (slow, filled) | yes |
| Memory capture registers against the memory clock pin (review finding R9) | within 0.2 ns | 0.037 to 0.177 ns (slow) | yes |
| Stream idle beats in the sustained workload | 0 | 0 | yes |
| Largest grant wait in the sustained workload | <= contexts - 1 = 23 | 23 | yes |
| Static IR drop per rail | <= 3% | 0.049% (0.64 mV) at the fast corner, 1.32 V, 51.88 mW; the base 0.048% (0.58 mV) at typical, 41.85 mW | yes |
| DRC (kit deck, no waiver) and router violations | 0 | 0 and 0, with the fill in | yes |
| LVS | clean | clean, memories as black boxes | yes |
| Routing layers | signals up to Metal5, supply pins on TopMetal1 | signals and clock nets on Metal2 to Metal5, supply pins on TopMetal1 | yes |
| Line and branch coverage | >= 90% | 100% and 100% | yes |
| Mutants caught (sign-off check) | sign-off's bars | 96.7% and 95.0% (control), both layouts | yes |
| Metal-only change (sign-off's frozen check, mask XOR) | no cell added, removed, resized or moved; base layers unchanged | 0, 0, 0, 0; 60 nets rerouted; Metal2 to Metal5 and Via1 to Via4 changed | yes |
| Spare cells within the floorplan check's utilization | 53% +/- 0.5% | 53.31% at floorplan with 10,614 um2 of spares (52.92% without) | yes |
| Outline and pins of release 1.1 | unchanged | equal, only antenna areas differ in the LEF | yes |
| Cells at `NUM_CONTEXTS` = 24, the top of the 12 to 24 range (specification, section 1) | 28,724, the planned size from the first estimate of about 32,000 | 28,724 at synthesis, 42,359 placed with the 959 spare cells (40,895 in release 1.1) | yes |
| Core outline | 1.5:1, whole rows | 2016.00 x 1345.68 um (1.498:1), die 2036.16 x 1365.84 um, 2.78 mm2 | yes |
| Registers, all on scan chains | every flop a scan flop, 8 chains | 8,374 on 8 chains (8,343 of the design, 31 spares) | yes |
| Scan capture simulation, three corners | pass | pass, 0 of 102,216 bits and 0 of 2,176 memory words wrong, in both layouts | yes |
| Memory test-port selects (BIST_EN) against the window of the pins they select, both modes, three corners | margins >= 0 | hold +0.153 ns (fast), setup +4.757 ns (slow), in both layouts | yes |
| Liberty views against the block, 20 ps tolerance | every arc within it | within 7.4 ps in both layouts | yes |
| Power in the workload run | no limit | 51.88 mW at the fast corner, 1.32 V (sign-off, run 30); 41.72 mW at typical (`make eco-power-corners`); the base 41.85 mW at typical (sign-off, run 29) | n/a |

Worst slack per mode and corner, in ns, of the changed layout. Sign-off's
columns are those of run 30, on the extraction that skips the fill, and
the filled columns those of the fill reading, with every fill shape drawn
as grounded metal. The base's figures (run 29) equal these to the
picosecond except where the base's are given in parentheses.

| Mode | Corner | Setup, sign-off | Setup, filled | Hold, sign-off | Hold, filled |
|---|---|---|---|---|---|
| func | slow | +0.909 | +0.822 (+0.824) | +0.278 | +0.291 |
| func | typical | +2.513 | +2.543 | +0.171 | +0.155 |
| func | fast | +3.067 | +3.053 | +0.090 (+0.088) | +0.097 |
| shift | slow | +16.003 (+16.004) | +15.872 | +0.278 | +0.291 |
| shift | typical | +18.574 (+18.575) | +18.542 | +0.171 | +0.155 |
| shift | fast | +20.055 | +20.005 | +0.090 (+0.088) | +0.097 |

Insertion delay and skew per corner from the project's clock check on the
filled reading (mode `func`; mode `shift` reads the same), in ns, equal in
both layouts:

| Corner | core_clk insertion | cfg_clk insertion | Skew, both trees | Capture minus memory pin |
|---|---|---|---|---|
| slow | 1.687 to 1.957 | 1.749 to 1.805 | 0.270 | 0.037 to 0.177 |
| typical | 1.062 to 1.240 | 1.081 to 1.112 | 0.179 | 0.007 to 0.098 |
| fast | 0.707 to 0.832 | 0.705 to 0.726 | 0.127 | -0.011 to 0.056 |

### Compact derivative

The derivative's figures come from run 33: its whole sign-off run with
`--record` under `signoff/rooibos_bdp-compact.toml` on the layout that
`make compact` builds from commit af18084 (views committed at b791def), and
the project's own checks on it. The verdict was SIGNOFF PASS, with 30
checks passed and `goals` 3 of 3, the die area among them.

| Target | Required | Measured | Met |
|---|---|---|---|
| Die area | <= 2,310,000 um2 | 2,284,192 um2 | yes |
| Starting utilization, spares counted | 65% +/- 0.5% | 64.99% with 8,027 um2 in 28 spare clusters | yes |
| Setup in `func` at the slow corner | >= +0.42 ns with the fill | +0.578 ns filled, +0.698 ns sign-off | yes |
| Hold at every corner, both modes, both readings | >= 0 | +0.087 ns (fast, sign-off and bare), +0.088 ns filled | yes |
| Data and clock transitions | <= 1.0 ns and <= 0.3 ns | 0.816 ns and 0.266 ns (slow, filled) | yes |
| Insertion delay, every corner | <= 2.7 ns | 2.384 ns (slow, filled) | yes |
| Skew over both trees | <= 0.6 ns | 0.354 ns (slow, filled) | yes |
| Capture registers against the memory clock pin | within 0.2 ns | 0.015 to 0.146 ns (slow) | yes |
| Memory test-port selects, both modes, three corners | margins >= 0 | hold +0.157 ns (fast), 12 of 12 | yes |
| Scan shift and capture, three corners | pass | pass, 0 of 102,180 bits wrong | yes |
| Tester budgets of mode `shift`, three corners, both readings | pass | 6 of 6 | yes |
| Static IR drop at the fast corner | <= 3% | 0.056% (0.745 mV) | yes |
| DRC, LVS, density with the fill | clean | 0 markers, clean (memories as black boxes), every density rule but TM2.c (the chip's) | yes |
| Pins of release 1.2 | same sides, layers and order, pitch >= 0.96 / 0.84 um | equal order, least pitch 0.96 and 0.84 um | yes |
| Liberty views against the block, 20 ps tolerance | every arc within it | 12 of 12, within 4.8 ps | yes |
| Equivalence with the patched RTL | equivalent | equivalent | yes |

### Open items

One item stands in the sign-off pending list (`signoff/pending`):

- `own:fill_parasitics`, a limit of the sign-off command: its extraction
  skips the fill, so its timing of the filled layout is that of the
  unfilled one (retried in runs 25 and 27 to 30 with signoff 1.6d: sign-off's
  setup of both layouts, +0.909 ns, equals the bare reading, not the
  filled one, +0.824 ns on the base and +0.822 ns on the change; and in run
  33 on the derivative, +0.698 ns against +0.578 ns filled, and again in
  run 35 with the command as installed anew, the same figures). The
  project's fill reading stands in and runs in `make` on every layout.

These points are written down here and in the specification or the
integration notes:

- The select delay of the clock tree stage judges the memories' test-port
  selects on the placement's wire estimate, with 0.2 ns in hand; the
  final margin (+0.153 ns at the fast corner) rests on the select check of
  the final layout, which runs in `make`.
- The clock trunks now share Metal2 with the signals. Global-route
  overflow after repair rose from 913 to 1,217 gcell tracks, and detailed
  routing ended clean (run 29).
- Mutants 31 and 111 survive the sign-off mutant check of the base, which
  passes its bars with them. Both only open a clock gate more often and
  change no port. The project's gate check (`make gate-check`) fails on
  both. No port-level test can reach a counter's saturation within the
  bench's time; the inside test (`make eco-inside`) covers it.
- The capture simulation applies twelve random patterns and is no fault
  coverage figure.
- The power figures leave out glitches and the switching behind the memory
  outputs (integration notes, section 8).
- The test models give no Liberty mode definition; the chip sets
  `scan_mode` to 1 itself.

For the compact derivative of release 1.3:

- `make signoff` from a clean clone of the release commit ran in 4 h 02
  min (run 35) and passed; `--release` was run in the working checkout at
  the release commit (run 33) and again at commit c31bb2a, with the run 35
  records in (SIGNOFF PASS, 31 passed, lock 3 of 3), not in that clone. The strict antenna reading
  (`make antenna-strict`) came after the release commit, so it ran in the
  working checkout on the same layouts (run 35, 0 markers on each), not in
  the clone. CI passed in a clean clone of commit 0078000 with an empty
  HOME (13 of 13 steps in 5.4 minutes).
- The derivative's late side of the clock window is 0.159 ns (release 1.2:
  0.199 ns), and its peak 100 um bin after routing is 82.6% (release 1.2:
  76.1%); both pass every check.
- Placement of the floorplan candidates moved a lot with small changes of
  the outline (run 32), so the candidates were judged on their clear misses
  and on routed layouts rather than on single placement figures.
- The area recovery took back 1,700 um2 only, since it makes cells smaller
  and keeps the repairs' buffers; the derivative's cells end 0.04% over
  release 1.2's.
- The signal pins of the derivative stand at release 1.2's least pitch,
  but at other positions, so a chip's wiring to the edges must be placed
  again.
- The design review's remark that metal fill density was not at risk in the
  smaller outline did not hold; the derivative's denser fill on Metal2 and
  Metal3 keeps the kit's least spacing to other metal.

Not checked: the inside of the memory macros in DRC and LVS (black boxes).
The equivalence and RTL checks compare with `scan_en` at 0, and 156 of
26,977 compare points of the RTL check rest on random cycles rather than a
proof. The drop with the chip's grid in place was estimated, not computed.

## Own checks

The project's own scripts cover what the sign-off command does not measure.
Each was seen to fail once on a bad input, as the run record or target
named in the table shows. The results are those of runs 29 and 30. `make signoff` runs them on the base and, through
inner makes pointed at `build/eco/`, on the changed layout, and then on
the compact derivative under `build/compact/`, where every check of the
layout passes (run 33); the four-state and clock gate checks run on the
patched copy of the RTL, which the change and the derivative share.

| Check | Command | Result (runs 29 and 30) | Seen to fail |
|---|---|---|---|
| Fill reading: both modes, three corners, filled and bare | `make fill-reading` | 12 of 12 pass in both layouts | `make fill-reading-damaged`, run 22 |
| Scan shift through all eight chains of the final netlist, slow, typical and fast delays | `make scan-shift` | pass at each corner in both layouts | `runs/17_scan_shift.rst` |
| Scan capture, twelve patterns against the netlist with no delay but the flops', three corners | `make scan-capture` | pass in both layouts, 0 of 102,216 bits and 0 of 2,176 memory words wrong | `make scan-capture-damaged`, runs 22 and 24; the first base of release 1.2, run 25 |
| Memory test-port selects against the window of the pins they select, both modes, three corners, hold and setup | `make bist-select` | 12 of 12 pass in both layouts, hold +0.153 ns (fast) | the first base of release 1.2, run 27 |
| Tester budgets of mode `shift`, three corners, both readings | `make test-timing` | 6 of 6 pass in both layouts | `make test-timing-damaged`, run 22 |
| No control output unknown after reset (four-state), frozen and patched copy | `make xcheck`, `make eco-xcheck` | pass | `runs/15_recorded_signoff.rst` |
| Clock gates pulse only with their enable (12 runs), frozen and patched copy | `make gate-check`, `make eco-gate-check` | pass, 245 gates | `runs/13_gate_check.rst` |
| Saturation and clear at all ones of the five counters, from inside | `make eco-inside` | 40 of 40 cases pass on the patched copy | `make eco-inside-damaged`: the five at-all-ones cases fail on the frozen RTL |
| Insertion delay, skew, local skew and clock slew per mode and corner | `make check-clocks` | pass in both layouts | `runs/09_own_checks.rst`, and run 22 on a trial tree |
| Liberty and LEF views against the block, both modes, both readings, per port and corner | `make check-views`, `make eco-check-views` | 12 of 12 pass in both layouts, every arc within 7.4 ps | `make check-views-damaged`, run 22; the models of the first base of release 1.2, run 28 |
| LEF of both layouts against release 1.1's, antenna lines aside | `make lef-compare` | equal, 464 pins | `make lef-compare-damaged` |
| Mask XOR of the changed GDS against the base | `make mask-xor` | pass: metal and via masks only | `make mask-xor-damaged` (one cell moved by a site) |
| Length and slack of every net of the patch | `make eco-nets` | 43 nets, +0.885 ns setup (slow), +0.244 ns hold (fast) | `make eco-nets-damaged` (a net that the layout lacks) |
| Committed patch list equal to the one the base gives | `make eco-patch-compare` | equal | `make eco-patch-compare-damaged` (one gate on another spare) |
| Stand-alone SDC against the project's constraints | `make views` | pass, within 1 ps | `runs/20_views.rst` |
| Floorplan, spare cell and scan targets of the placed design | `make check-floorplan` | 25 of 25 pass | `runs/02_checks_fail.rst`; `make check-floorplan-damaged` for the spare rule |
| Constraints match and cover every endpoint | `make check-constraints` | pass | `runs/02_checks_fail.rst` |
| Equivalence of the stitched netlist with the RTL, and of the changed netlist with the patched RTL | `make ci-equivalence`, `make eco-equivalence` | equivalent | `runs/02_checks_fail.rst` |
| Power at every corner of the kit | `make power-corners`, `make eco-power-corners` | 6 of 6 corners on both layouts: 41.72 mW at typical, 55.61 uW leakage at the slow corner (the change; the base within 0.01 mW) | `make power-damaged`, run 22 |
| Density rules of the kit's deck on the filled GDS, TM2.c left to the chip | `make density`, `make eco-density`, and in the derivative's checks | base and derivative pass; the change passed when run by hand (Metal2 35.89%) | the derivative's layout with release 1.2's fill, run 33 |
| Antenna ratios of the kit's deck in a strict reading on the filled GDS: a metal level counts until a diffusion is joined at that level or below | `make antenna-strict`, `make eco-antenna-strict`, and in the derivative's checks | 0 markers on the base, the change and the derivative (run 35) | `make antenna-strict-damaged` (a gate joined to its driver only through Metal3, which the kit's deck passes) |
| Pin sides, layers, order and pitch of the derivative against release 1.2's LEF | `make pin-order` | pass, 462 pins | `make pin-order-damaged` (two south pins swapped) |
| Each layout's floorplan check against the other's utilization | `make floorplan-targets-damaged` | both fail on utilization, as they must | the target itself |
| Cell area after each stage, both layouts | `make cell-area` | run 33 | no verdict |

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
checks, the four-state and clock gate checks, the flow through placement
with its checks, the equivalence proof and the early sign-off on the placed
design, the strict antenna reading on a layout with a hidden antenna, and
for release 1.2 the patched copy, its bench under sign-off and the inside
test of the counters.
`make` rebuilds every result from the committed files into `build/`: from
synthesis through placement with the spare cells, clock trees, routing, the
three ECO rounds and the fill stage to the base's GDS, with the fill
reading, the clock check, the scan shift and capture simulations and the
tester budgets and the base's views (`build/views/`), and then the change
of release 1.2: the netlist patch, the metal-only route and fill, and its
views (`build/eco/views/`), and the compact derivative of release 1.3 with
its views under `build/compact/` (`make compact`). `make signoff` adds every
own check on the three layouts and their three whole sign-off runs. `make power-corners` and `make eco-power-corners`
compute the power of each layout at every corner of the kit, and the newer own checks have `-damaged`
targets that must fail.

The project needs the installed `signoff` command, which is its sign-off: only
SIGNOFF PASS counts as signed off. The synthesis, layout, simulation and
equivalence tools and the steps that each one runs are listed in
`tools/README.rst`. Everything that names one of those tools is kept in
`tools/`.

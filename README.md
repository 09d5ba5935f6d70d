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

The picture shows the routed layout before fill: the four ring memories in
two rows at the top and in the middle, the two history memories below them,
and the logic in the channel between the ring rows and in the south band,
with filler cells and the supply grid hidden. The delivered layout adds metal
and Activ fill on the block's own layers (run 18), which would hide the
wiring. `make layout-image` draws it (`flow/final_image.tcl`), and it is
copied to `runs/`.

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

The commits after the release change documents, the reason of the pending
row, and the capture simulation's testbench and make rules, which now apply
six patterns (run 24). The layout, the views, the constraints and the
sign-off configuration are those of the release.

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

`make` writes the hand-off views into `build/views/`:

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

The integration notes (`doc/integration.rst`) say how the chip reads each
view, and give the slew limits, the capture timing for the tester, the
clock window in both modes and the power at every corner of the kit.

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

The figures below come from run 23, a whole sign-off run with `--record` on
the filled layout that `make` builds from commit 5ae35f7, in both modes at
the slow, typical and fast corners, and from run 22, the project's own
checks on the same layout. The verdict of run 23 was SIGNOFF PASS, with 30
checks passed and 4 not applicable: frozen, levels and faults, which the
design does not use, and record, which this run wrote. Run 24 repeated the
whole run with signoff 1.6d at commit 61fa095, on the same layout, and it
ended in SIGNOFF PASS with 31 checks passed and the same figures. A clean
clone of commit e2be358 built everything from empty with `make signoff` in
69.5 minutes, passed every own check and ended in SIGNOFF PASS with record
20 of 20, with the same DEF byte for byte (run 24).

The RTL is frozen at commit 41735ad. A later RTL change needs a reason from a
report, a review finding or a failing test.

The targets of the statement of work and the plan are listed below with the
measured figures.

| Target | Required | Measured | Met |
|---|---|---|---|
| core_clk 115 MHz, setup in `func` at the slow corner | slack >= 0 | +0.753 ns (run 23), +0.683 ns with the fill (run 22) | yes |
| Hold at every corner in both modes | slack >= 0 | +0.095 ns (fast, run 23 and both readings of run 22) | yes |
| Data and clock transitions, every mode and corner | <= 1.0 ns and <= 0.3 ns | 0.915 ns and 0.252 ns (slow, filled, run 22) | yes |
| Insertion delay, each clock, every corner | <= 2.7 ns | 1.891 ns (slow, filled, run 22) | yes |
| Skew over both trees, every corner, macro clock pins included | <= 0.6 ns | 0.190 ns (slow, filled, run 22), 0.203 ns (run 23) | yes |
| Memory capture registers against the memory clock pin (review finding R9) | within 0.2 ns | -0.011 to 0.171 ns (run 22) | yes |
| Stream idle beats in the sustained workload | 0 | 0 | yes |
| Largest grant wait in the sustained workload | <= contexts - 1 = 23 | 23 | yes |
| Static IR drop per rail | <= 3% | 0.055% (0.66 mV) | yes |
| DRC (kit deck, no waiver) and router violations | 0 | 0 and 0, with the fill in | yes |
| Density rules of the layers the block owns (kit deck, run 22) | pass | pass, Activ 35.71%, Metal1 to Metal5 36 to 48%, TopMetal1 37%; TM2.c is the chip's | yes |
| LVS | clean | clean, memories as black boxes | yes |
| Routing layers | signals up to Metal5, supply pins on TopMetal1 | signals on Metal2 to Metal5, supply pins on TopMetal1 | yes |
| Line and branch coverage | >= 90% | 100% and 100% | yes |
| Mutants caught (sign-off check) | sign-off's bars | 96.7% and 95.0% (control) | yes |
| Die outline goal of the frozen netlist | <= 2,790,000 um2 | 2,781,069 um2, as release 1.0 | yes |
| Cells at `NUM_CONTEXTS` = 24, the top of the 12 to 24 range (specification, section 1) | 28,724, the planned size from the first estimate of about 32,000 | 28,724 at synthesis (27,298 without buffers), 40,895 placed | yes |
| Starting utilization | 53% | 52.9% at floorplan, 56.8% routed with macros | yes |
| Core outline | 1.5:1, whole rows | 2016.00 x 1345.68 um (1.498:1), die 2036.16 x 1365.84 um, 2.78 mm2 | yes |
| Registers, all on scan chains | every flop a scan flop, 8 chains | 8,343 on 8 chains | yes |
| Power in the workload run | no limit | 41.97 mW (typical, run 23); 35.2 to 51.7 mW over the 1.2 V corners (run 22) | n/a |

Worst slack per mode and corner, in ns. Sign-off's columns are those of run
23, on the extraction that skips the fill, and the filled columns those of
the fill reading of run 22, with every fill shape drawn as grounded metal.

| Mode | Corner | Setup, sign-off | Setup, filled | Hold, sign-off | Hold, filled |
|---|---|---|---|---|---|
| func | slow | +0.753 | +0.683 | +0.271 | +0.275 |
| func | typical | +2.438 | +2.470 | +0.163 | +0.164 |
| func | fast | +3.037 | +3.029 | +0.095 | +0.096 |
| shift | slow | +15.892 | +15.692 | +0.271 | +0.275 |
| shift | typical | +18.578 | +18.524 | +0.163 | +0.164 |
| shift | fast | +20.101 | +20.040 | +0.095 | +0.096 |

Insertion delay and skew per corner from the project's clock check on the
filled reading (mode `func`; mode `shift` reads the same), in ns:

| Corner | core_clk insertion | cfg_clk insertion | Skew, both trees | Capture minus memory pin |
|---|---|---|---|---|
| slow | 1.702 to 1.891 | 1.750 to 1.801 | 0.190 | -0.011 to 0.171 |
| typical | 1.077 to 1.189 | 1.090 to 1.126 | 0.111 | -0.004 to 0.109 |
| fast | 0.716 to 0.816 | 0.722 to 0.746 | 0.099 | -0.003 to 0.070 |

### Open items

One item stands in the sign-off pending list (`signoff/pending`):

- `own:fill_parasitics`, a limit of the sign-off command: its extraction
  skips the fill, so its timing of the filled layout is that of the unfilled
  one. Run 24 tried it again with signoff 1.6d and found the same. The
  project's fill reading stands in and runs in `make` on every layout
  (above and run 22).

These points are written down here and in the specification or the
integration notes:

- Mutants 31 and 111 survive the sign-off mutant check, which passes its
  bars with them (96.7% and 95%). Both only open a clock gate more often and
  change no port. The project's gate check (`make gate-check`) fails on both.
- The capture simulation applies six random patterns, three of them with a
  reset port low at the capture edge, and captures every memory read port
  in at least one of them. It finds timing faults, and is no fault coverage
  figure.
- The power figures at each corner leave out glitches and the switching
  behind the memory outputs (integration notes, section 8).
- The test models give no Liberty mode definition; the chip sets
  `scan_mode` to 1 itself.

Not checked: the inside of the memory macros in DRC and LVS (black boxes).
The equivalence and RTL checks compare with `scan_en` at 0, and 156 of
26,977 compare points of the RTL check rest on random cycles rather than a
proof. IR drop was computed at the typical corner only, and the drop with
the chip's grid in place was estimated, not computed.

## Own checks

The project's own scripts cover what the sign-off command does not measure.
Each was seen to fail once on a bad input, as the run record named in the
table shows.

| Check | Command | Result (run 22 layout) | Seen to fail |
|---|---|---|---|
| Fill reading: both modes, three corners, filled and bare | `make fill-reading` | 12 of 12 pass | `make fill-reading-damaged`, run 22 |
| Scan shift through all eight chains of the final netlist, slow, typical and fast delays | `make scan-shift` | pass at each corner, 0 wrong bits, no timing check failed | `runs/17_scan_shift.rst` |
| Scan capture, six patterns against the netlist at unit delays, three corners | `make scan-capture` | pass at each corner, 50,922 bits, 0 wrong, 0 unknown, 10 of 10 memory ports captured (run 24) | `make scan-capture-damaged`, runs 22 and 24 |
| Tester budgets of mode `shift`, three corners, both readings | `make test-timing` | pass | `make test-timing-damaged`, run 22 |
| No control output unknown after reset (four-state) | `make xcheck` | pass | `runs/15_recorded_signoff.rst` |
| Clock gates pulse only with their enable (12 runs) | `make gate-check` | pass, 245 gates | `runs/13_gate_check.rst` |
| Insertion delay, skew, local skew and clock slew per mode and corner | `make check-clocks` | pass | `runs/09_own_checks.rst`, and run 22 on a trial tree |
| Liberty and LEF views against the block, both modes, both readings, per port and corner | `make check-views` | pass, smallest margin 13.2 ps to the 20 ps tolerance | `make check-views-damaged`, run 22 |
| Stand-alone SDC against the project's constraints | `make views` | pass, within 1 ps | `runs/20_views.rst` |
| Floorplan and scan targets of the placed design | `make check-floorplan` | 24 of 24 pass | `runs/02_checks_fail.rst` |
| Constraints match and cover every endpoint | `make check-constraints` | pass | `runs/02_checks_fail.rst` |
| Equivalence of the stitched netlist with the RTL | `make ci-equivalence` | equivalent | `runs/02_checks_fail.rst` |
| Power at every corner of the kit | `make power-corners` | 6 of 6 pass | `make power-damaged`, run 22 |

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
design.
`make` rebuilds every result from the committed files into `build/`: from
synthesis through placement, clock trees, routing, the three ECO rounds and
the fill stage to the GDS, with the fill reading, the clock check, the scan
shift and capture simulations and the tester budgets, and the hand-off views
(`make views`, into `build/views/`). `make signoff` adds the four-state,
clock gate and view checks and the whole sign-off run. `make power-corners`
computes the power at every corner of the kit, and the newer own checks have
`-damaged` targets that must fail.

The project needs the installed `signoff` command, which is its sign-off: only
SIGNOFF PASS counts as signed off. The synthesis, layout, simulation and
equivalence tools and the steps that each one runs are listed in
`tools/README.rst`. Everything that names one of those tools is kept in
`tools/`.

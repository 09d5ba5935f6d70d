# Rooibos-BDP

Rooibos-BDP is the multi-carrier burst detector and snapshot packetizer of a
ground-station digitizer, built as one flat hard macro (`rooibos_bdp`) on
IHP SG13G2. It takes one complex sample per cycle for 16 carriers in
rotation, correlates the signs of each carrier's differential products with a
programmable 32-symbol unique word, keeps the last 128 samples of every
carrier in four two-port SRAM rings, and sends each detected burst as a
timestamped packet with a CRC-32 on a 32-bit AXI4-Stream. Registers are on
AXI4-Lite. The core runs at 115 MHz (`core_clk`), the registers at 57.5 MHz
(`cfg_clk`).

STATUS_PICTURE

## Status

STATUS_TABLE

## Documents

- `doc/spec.rst`: the specification (units, pipeline, memories, clocks, budgets, floorplan)
- `doc/interface.rst`: ports, registers, packet format and the outcome of every meeting of requests
- `doc/design_review.rst`: faults found in the plan, their fixes and the tests that cover them
- `runs/`: the table of implementation runs and a record of each run that decided something

## Building and testing

The test command is `make ci` (what `.ci/run` calls after installing what it
needs). `make` rebuilds every result from the committed files into `build/`,
and `make signoff` runs the whole sign-off.

The project needs the installed `signoff` command, which is its sign-off: only
SIGNOFF PASS counts as signed off. The synthesis, layout, simulation and
equivalence tools and the steps that each one runs are listed in
`tools/README.rst`. Everything that names one of those tools is kept in
`tools/`.

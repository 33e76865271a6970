# Huia-BSA

Huia-BSA is the beam-synchronous acquisition engine of a diagnostics
timing receiver. It checks each CRC-protected frame of the 2.72 Gb/s timing
link against 32 event definitions, and for every definition that matches it
adds each of 32 channels' 16-bit samples and their squares into
double-buffered sums held in SRAM. Completed averages of 1 to 256 pulses are
drained to the DMA as 64-bit records. The block is built in IHP SG13G2 at
136 MHz as a top level (`bsa_top`: parser, matcher, distributor, drain
sequencer and merger, AHB-Lite register port, two SRAMs) and a hardened
slice (`bsa_slice`: eight channels, four SRAMs) placed four times.

<img src="runs/bsa_top_place.png" width="560" alt="bsa_top after placement">

The documents are in `doc/`: the specification (*Huia-BSA interface* for
ports, registers and behaviour, *Huia-BSA specification* for structure,
pipelines and clocks), *Huia-BSA floorplan, clocking and power*, *Huia-BSA
verification* and the *Design review*.

## Status

The design is **not signed off**. The RTL, the testbench and the flow from
synthesis to placement are complete at full size at both levels. Clock
trees, routing, GDS and the full sign-off run are the open work. Figures
below come from commit `14ca655` (flow) and `2aa5769` (bench, coverage,
mutants); `runs/` holds the record of each run.

| target | limit | measured | run |
|---|---|---|---|
| frame spacing of the workload | at most 256 cycles | 256 | bench `workload`, RTL |
| pulses lost in the workload | 0 | 0 | bench `workload`, RTL |
| slice cells (synthesis) | estimate 16,000, at most 48,000 | 9,613 | `make synth` |
| top cells without slices (synthesis) | estimate 14,000, at most 42,000 | 20,010 | `make synth` |
| utilization after global placement, slice | 52% | 52.1% | `make place` |
| utilization after global placement, top | 52% | 51.9% | `make place` |
| setup WNS at placement, slow corner, slice | no worse than -0.37 ns | -0.185 ns | `make place` |
| setup WNS at placement, slow corner, top | no worse than -0.37 ns | -0.394 ns | `make place` |
| core-clock insertion delay, flat | at most 5.1 ns | not built yet | |
| core-clock skew, both levels | at most 0.6 ns | not built yet | |
| hold buffers | under 10% of cell area | not built yet | |
| static IR drop per rail | 1.5% slice, 1.5% top | not run yet | |
| line and branch coverage | 90% | passed | `signoff --only coverage` |
| mutants caught | 26 of 30, 14 of 20 | top passed | `signoff --only mutants` |

Open items are listed in `signoff/pending` with their figures.

## Running

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks at both levels, the slice through global placement, the early
constraint checks on the placed slice and the synthesized top, the
floorplan check with its bad input, and the four-state reset simulation
with its bad input.

Other targets: `make synth`, `make place` (both levels to placement),
`make bsa_slice-views` (the slice abstract for the top), `make
check-floorplan`.

## Tools

| tool | version used |
|---|---|
| `signoff` (the project's sign-off command) | 1.6d |
| Yosys with `read_slang` | 0.69 |
| OpenROAD and OpenSTA | 26Q2 |
| Verilator | 5.046 |
| Icarus Verilog | 13.0 |
| KLayout | 0.30 |
| GNU make, jq | |
| IHP SG13G2 PDK (`$PDK_ROOT/ihp-sg13g2`) | 0.3.0 |
| OpenROAD-flow-scripts platform files (`$FLOW_HOME/platforms/ihp-sg13g2`) | |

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

The design is **not signed off**. The RTL, the testbench, the reference
model and the project's own checks are complete. The slice is routed to
GDS, and the sign-off command passes 26 of its checks and fails two
(setup slack and electrical limits, listed in `signoff/pending`). The top
is placed with its clock trees built, but its global route still
overflows over the matcher memories, so it has no GDS yet and the flat
checks across both levels have not run. The flow figures come from the
commit that adds this README text; `runs/` holds the record of each run
and `runs/signoff.csv` the sign-off figures.

| target | limit | measured | run |
|---|---|---|---|
| frame spacing of the workload | at most 256 cycles | 256 | bench `workload`, RTL and slice netlists |
| pulses lost in the workload | 0 | 0 | bench `workload` |
| slice cells (synthesis) | estimate 16,000, at most 48,000 | 10,303 | sign-off `size` |
| top cells without slices (synthesis) | estimate 14,000, at most 42,000 | 19,962 | sign-off `size` |
| utilization after global placement, slice | 52% | 52.5% | `make place` |
| utilization after global placement, top | 52% | 50.3% | `make place` |
| slice setup WNS, slow corner, routed | 0 | -0.511 ns (21 endpoints) | sign-off, slice |
| slice hold WNS, both corners, routed | 0 | +0.021 ns | sign-off, slice |
| top setup WNS at placement, slow corner | no worse than -0.37 ns | 0.000 ns (ideal clocks) | `make place` |
| core-clock insertion delay, flat | at most 5.1 ns | slice alone 1.42 to 1.71 ns; flat not measured | slice clock report |
| core-clock skew, both levels | at most 0.6 ns | slice alone 0.30 ns; flat not measured | sign-off, slice |
| hold buffers | under 10% of cell area | slice 2.4% | `make check-hold-buffers` |
| static IR drop per rail | 1.5% slice, 1.5% top | slice 0.12%; top not run | sign-off, slice |
| slice DRC, LVS, antenna, routing | clean | clean | sign-off, slice |
| line and branch coverage | 90% | passed at both levels | sign-off `coverage` |
| mutants caught | 26 of 30, 14 of 20 | passed at both levels | sign-off `mutants` |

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

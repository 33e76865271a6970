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

<img src="runs/bsa_top_place.png" width="560" alt="bsa_top after placement, with the matcher memories at the west of the band">

The documents are in `doc/`: the specification (*Huia-BSA interface* for
ports, registers and behaviour, *Huia-BSA specification* for structure,
pipelines and clocks), *Huia-BSA floorplan, clocking and power*, *Huia-BSA
verification* and the *Design review*.

## Status

The design is **not signed off**. The RTL, the testbench, the reference
model and the project's own checks are complete. The slice is routed to
GDS, and the sign-off command passes every check on it but one:
electrical limits, with one memory data pin 0.033 ns over its slew limit
and three registers up to 5 fF over their capacitance limit (listed in
`signoff/pending`). The top is placed, its clock trees are built and its
global route has no overflow, but its detailed routing had not finished
at the last commit, so the top has no GDS, and the top's sign-off run,
the flat timing across both levels and the flat clock report have not
run. The figures come from the commit that adds this README text; `runs/`
holds the record of each run and `runs/signoff.csv` the slice's sign-off
figures.

| target | limit | measured | run |
|---|---|---|---|
| frame spacing of the workload | at most 256 cycles | 256 | bench `workload`, RTL and slice netlists |
| pulses lost in the workload | 0 | 0 | bench `workload` |
| slice cells (synthesis) | estimate 16,000, at most 48,000 | 10,303 | sign-off `size` |
| top cells without slices (synthesis) | estimate 14,000, at most 42,000 | 19,962 | sign-off `size` |
| utilization after global placement, slice | 52% | 52.5% | `make place` |
| utilization after global placement, top | 52% | 50.3% | `make place` |
| slice setup WNS, slow corner, routed | 0 | +0.062 ns | sign-off, slice |
| slice hold WNS, worst mode and corner | 0 | +0.032 ns | sign-off, slice |
| top setup WNS at global route, slow corner | 0 | -0.423 ns, only on the slices' `scan_en` pins in the flow's SDC; -0.03 ns functional | top global route |
| core-clock insertion delay, flat | at most 5.1 ns | slice alone 1.44 to 1.76 ns; top registers 3.16 ns and slices 3.14 ns at their pins (placement estimate); flat not measured | slice final, top clock tree |
| core-clock skew, both levels | at most 0.6 ns | slice alone 0.32 ns; flat not measured | sign-off, slice |
| hold buffers | under 10% of cell area | slice 2.46% | `make check-hold-buffers` |
| static IR drop per rail | 1.5% slice, 1.5% top | slice 0.15%; top not run | sign-off, slice |
| slice DRC, LVS, antenna, routing | clean | clean | sign-off, slice |
| slice power at the workload | | 31.0 mW | sign-off, slice |
| line and branch coverage | 90% | passed at both levels | sign-off `coverage` |
| mutants caught | 26 of 30, 14 of 20 | passed at both levels | sign-off `mutants` |

The top's utilization after global placement is 50.3%, short of 52%,
because the outline was fixed from an earlier netlist whose placed cell
area was larger. It is reported as it is, not padded.

## Running

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks at both levels, the slice through global placement, the early
constraint checks on the placed slice and the synthesized top, the
floorplan check with its bad input, and the four-state reset simulation
with its bad input.

Other targets: `make synth`, `make place`, `make cts`, `make route`,
`make eco` and `make final` take both levels through each stage (the
slice first, since the top uses its views), `make bsa_slice-views` writes
the slice abstract, and `make check-own` runs the project's own checks
(flat timing across both levels, the flat clock report, hold-buffer
share, TopMetal2 spacing, scan shift through every chain, utilization
and the four-state reset simulation), `make check-own-bad` shows each of
them failing on its bad input.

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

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

<img src="runs/bsa_top_route.png" width="560" alt="bsa_top routed, with the four slices, the matcher memories against the band's edges and the band of top logic between the slice rows">

The documents are in `doc/`: the specification (*Huia-BSA interface* for
ports, registers and behaviour, *Huia-BSA specification* for structure,
pipelines and clocks), *Huia-BSA floorplan, clocking and power*, *Huia-BSA
verification* and the *Design review*.

## Status

The design is **not signed off**. The RTL is frozen (*Huia-BSA
specification*, section *RTL freeze*; outline in *Huia-BSA floorplan,
clocking and power*, section *Sizing*).

- **Slice: SIGNOFF PASS.** `signoff run signoff/bsa_slice.toml` passes all
  28 checks that apply on the slice that `make` builds from this
  repository (figures in `runs/signoff.csv`, verdicts in
  `runs/excerpts/bsa_slice_signoff.txt`).
- **Top: routed to GDS, SIGNOFF FAIL.** The top has a clean detailed
  route and a GDS from the team's scripts. Its full sign-off run was made
  on the layout as it left detailed routing, before the ECO stage (run
  `top-signoff-1` in `runs/runs.rst`). DRC, LVS, routing, antenna, IR
  drop, power, clocks, electrical, equivalence, RTL match, gate
  simulation and levels pass (27 checks). It fails on setup at the slow
  corner (-1.122 ns on 22 endpoints) and on the record check (no row for
  the top yet). Structure and crossings failed for want of configuration
  entries (the register port's crossings, the slices' reset pins,
  `htrans[0]`); these are now in `signoff/bsa_top.toml`, and both checks
  pass on the same layout in a run of those two checks alone.
- **The top's ECO stage fails**, so `make final` stops there for the
  top. Extraction in the session that routes turned the router's pin
  patches into jumpers that it refuses (DRT-1010); removing those nets'
  wires and every memory-, slice- and port-pin net's (1,964 nets) led to a
  detailed route that ended with 4,593 nets open (DRT-0206). The top's
  figures are therefore from the layout before the ECO (`runs/top_route.rst`).

Open, each with its figure (`signoff/pending` holds the sign-off ones):

- the top's ECO stage (above): the next step reads parasitics that a
  session of its own extracted, as the patch stage does;
- top setup -1.122 ns (drain sequencer pick into the header), pending;
- the top's sign-off figures not yet recorded, pending;
- flat timing across both levels: hold -0.315 ns slow and -0.152 ns fast
  from slice 0's drain records into the merger, and the top's setup;
- flat core-clock skew 1.325 ns at the slow corner against 0.6 ns: the
  top's gated branches are not balanced against its free registers, and
  the slices' registers are early against the top's;
- the top's utilization after global placement, 50.3% against 52%
  (`make check-utilization` fails on it);
- the kit's stricter antenna deck was not run on the top GDS, and DRC
  density was not checked at either level.

On the same layouts the other own checks pass: hold buffers (slice 2.45%,
top 1.68%), TopMetal2 spacing, scan shift through all twelve top chains
and both slice chains (0 wrong bits), and the four-state reset
simulation on the RTL and on both levels' netlists
(`runs/excerpts/flat_checks.txt`).

The figures come from the commit that adds this README text. The slice's
come from its full build with this commit's flow; the top's from its
stages up to detailed routing, whose scripts are unchanged since commit
d8d750a, and from `flow/final.tcl` and `flow/stream.py` run on that
routed database. `runs/` holds the record of each run.

| target | limit | measured | run |
|---|---|---|---|
| frame spacing of the workload | at most 256 cycles | 256 | bench `workload`, RTL and slice netlists |
| pulses lost in the workload | 0 | 0 | bench `workload` |
| slice cells (synthesis) | estimate 16,000, at most 48,000 | 10,303 | sign-off `size` |
| top cells without slices (synthesis) | estimate 14,000, at most 42,000 | 19,962 | sign-off `size` |
| utilization after global placement, slice | 52% | 52.5% | `make place` |
| utilization after global placement, top | 52% | 50.3% (short, reported) | `make place` |
| slice setup WNS, slow corner | 0 | +0.061 ns | slice sign-off |
| slice hold WNS, worst mode and corner | 0 | +0.032 ns | slice sign-off |
| slice electrical (slew, capacitance, fanout) | Liberty limits | pass, worst memory input slew 0.489 of 0.595 ns | slice sign-off |
| top setup WNS, slow corner | 0 | -1.122 ns, 22 endpoints (pending) | top sign-off, run `top-signoff-1` |
| top hold WNS, worst mode and corner | 0 | +0.014 ns with the slice's Liberty view; flat across both levels -0.315 ns | top sign-off, run `top-signoff-1` |
| core-clock insertion delay, flat | at most 5.1 ns | 3.953 ns slow, 1.704 ns fast | `make check-clock-report` on `slice-patch` and `top-signoff-1` |
| core-clock skew, flat, both levels | at most 0.6 ns | 1.325 ns slow (fail), 0.564 ns fast | `make check-clock-report` on `slice-patch` and `top-signoff-1` |
| hold buffers | under 10% of cell area | slice 2.45%, top 1.68% | `make check-hold-buffers` |
| static IR drop per rail | 1.5% slice, 1.5% top | slice 0.15%; top 0.38% | sign-off, both levels |
| DRC, LVS, antenna, routing | clean | slice clean; top DRC, LVS, routing clean; antenna clean where checked (the slice's inputs carry no antenna data) | sign-off, both levels |
| power at the workload | | slice 31.0 mW; top 148.2 mW with the four slices | sign-off, both levels |
| line and branch coverage | 90% | slice 96.2% / 95.6%; passed at the top | sign-off `coverage` |
| mutants caught | 26 of 30, 14 of 20 | passed at both levels | sign-off `mutants` |

The top's utilization after global placement is 50.3%, short of 52%: its
width is fixed by the slices and the channels and its height by the 3:2
outline (the floorplan document gives the derivation). It is reported as
it is, not padded.

## Running

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks at both levels, the slice through global placement, the early
constraint checks on the placed slice and the synthesized top, the
floorplan check with its bad input, and the four-state reset simulation
with its bad input.

Other targets: `make synth`, `make place`, `make cts`, `make grt`,
`make route`, `make eco`, `make patch` and `make final` take both levels
through each stage (the
slice first, since the top uses its views), `make bsa_slice-views` writes
the slice abstract, and `make check-own` runs the project's own checks
(flat timing across both levels, the flat clock report, hold-buffer
share, TopMetal2 spacing, scan shift through every chain, utilization
and the four-state reset simulation), `make check-own-bad` shows each of
them failing on its bad input. `make signoff` builds both levels to GDS,
runs the sign-off command on each and then the project's own checks, and
`make handoff` collects the hand-off views.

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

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

<img src="runs/bsa_top_final.png" width="560" alt="bsa_top routed, with the four slices, the matcher memories against the band's edges and the band of top logic between the slice rows">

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
  repository (run `slice-signoff-2`, figures in `runs/signoff.csv`,
  verdicts in `runs/excerpts/bsa_slice_signoff.txt`).
- **Top: SIGNOFF OPEN, on timing only.** `make final` now takes
  the top through its ECO to GDS (run `top-final-1`), and the full
  sign-off run on that layout (run `top-signoff-2`) is recorded in
  `runs/signoff.csv`. The command gives SIGNOFF OPEN: 29 checks pass,
  DRC, LVS, routing, antenna, grid, IR drop (0.37%), power (148.8 mW
  with the four slices), clocks, electrical, equivalence, RTL match, gate
  simulation, levels, mutants and coverage among them, and the only open
  check is slack, whose two misses stand in `signoff/pending` (below).
- The top's clock tree now balances its gated branches against its free
  registers and the slices against both (`runs/top_clock.rst`): flat
  skew at the slow corner fell from 1.018 to 0.625 ns.
- The project's flat scripts had read the top's parasitics after the
  slices', which dropped the slices' part of every net across a slice
  edge; they now read the top first and fail on a driven net without
  parasitics. The flat hold misses of the first pass came from that.

Open, each with its figure (`signoff/pending` holds the sign-off ones):

- top setup -0.639 ns at the slow corner on 6 endpoints, all
  `hdr_word0` bits after the drain sequencer's one-hot select: the data
  path from the launch register's clock pin to the header register's
  input takes 7.05 ns of the 7.353 ns cycle, before 0.22 ns of
  uncertainty and 0.36 ns of setup time, so the cure is in the RTL
  (capture the header a cycle later, or register the selected entry);
  the ECO can only size cells on it, and its rebuffering is refused
  (RSZ-0075);
- top hold -0.003 ns at the fast corner on one endpoint,
  `hwdata[2]` into `req_wdata[2]_reg`, left by the ECO's routing;
- flat core-clock skew 0.625 ns at the slow corner against 0.6 ns (0.264 ns
  fast): the slices' own spread is 0.424 ns and the top's 0.580 ns;
- the top's utilization after global placement, 50.3% against 52%
  (`make check-utilization` fails on it);
- metal density: the kit's density deck, run on both GDS as a probe,
  finds Metal1 to TopMetal2 under their minimums at both levels (top:
  Metal1 32.1%, Metal2 21.4%, Metal3 28.8%, Metal4 20.4%, Metal5 9.9% of
  35%; TopMetal1 9.7%, TopMetal2 10.5% of 25%), since no metal fill is
  inserted; the sign-off command's DRC does not check density;
- antennas: the kit's antenna deck made stricter (a diode counts only
  where it joins the net below the layer checked), run on the top GDS as
  a probe, marks 34 gates at the cumulative Metal4 ratio, 24 of them over
  220 (worst 886, against 200); the sign-off command's antenna check
  passes, and the kit's deck as shipped was not run.

The figures come from the commit that adds this README text: the slice's
and the top's from `make final` with this commit's flow (the slice
rebuilt byte for byte, its GDS streamed again without dates), and the own
checks from `make check-own` on the sign-off command's netlists and
parasitics of those layouts (`runs/excerpts/flat_checks.txt`). `runs/`
holds the record of each run.

| target | limit | measured | run |
|---|---|---|---|
| frame spacing of the workload | at most 256 cycles | 256 | bench `workload`, RTL and slice netlists |
| pulses lost in the workload | 0 | 0 | bench `workload` |
| slice cells (synthesis) | estimate 16,000, at most 48,000 | 10,303 | sign-off `size` |
| top cells without slices (synthesis) | estimate 14,000, at most 42,000 | 20,048 | sign-off `size`, run `top-signoff-2` |
| utilization after global placement, slice | 52% | 52.5% | `make place` |
| utilization after global placement, top | 52% | 50.3% (short, reported) | `make place` |
| slice setup WNS, slow corner | 0 | +0.061 ns | slice sign-off, run `slice-signoff-2` |
| slice hold WNS, worst mode and corner | 0 | +0.032 ns | slice sign-off, run `slice-signoff-2` |
| slice electrical (slew, capacitance, fanout) | Liberty limits | pass, worst memory input slew 0.489 of 0.595 ns | slice sign-off |
| top setup WNS, slow corner | 0 | -0.639 ns, 6 endpoints (pending) | top sign-off, run `top-signoff-2`; flat the same |
| top hold WNS, worst mode and corner | 0 | -0.003 ns, one endpoint at the fast corner (pending); flat the same | top sign-off, run `top-signoff-2`; `make check-flat-timing` |
| core-clock insertion delay, flat | at most 5.1 ns | 3.835 ns slow, 1.648 ns fast | `make check-clock-report` on `slice-signoff-2` and `top-signoff-2` |
| core-clock skew, flat, both levels | at most 0.6 ns | 0.625 ns slow (fail), 0.264 ns fast | `make check-clock-report` on `slice-signoff-2` and `top-signoff-2` |
| hold buffers | under 10% of cell area | slice 2.45%, top 1.05% | `make check-hold-buffers` |
| static IR drop per rail | 1.5% slice, 1.5% top | slice 0.15%; top 0.37% | sign-off, runs `slice-signoff-2` and `top-signoff-2` |
| DRC, LVS, antenna, routing | clean | slice clean; top DRC, LVS, routing clean; antenna clean where checked (the slice's inputs carry no antenna data; the stricter deck's probe marks 24 gates over 220, see above); density not checked by the command and short of its minimums (probe) | sign-off, runs `slice-signoff-2` and `top-signoff-2` |
| power at the workload | | slice 31.0 mW; top 148.8 mW with the four slices | sign-off, runs `slice-signoff-2` and `top-signoff-2` |
| line and branch coverage | 90% | slice 96.2% / 95.6%; top 98.7% / 98.5% | sign-off `coverage` |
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

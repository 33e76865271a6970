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
clocking and power*, section *Sizing*); one change followed under the
freeze rule, with the top's sign-off report as its reason (C1 in *Design
review*, section *Changes after RTL freeze*).

- **Slice: SIGNOFF PASS.** `signoff run signoff/bsa_slice.toml` passes all
  28 checks that apply on the slice that `make` builds from this
  repository (run `slice-signoff-3`: setup +0.165 ns, hold +0.054 ns, IR
  drop 0.11%, 31.0 mW; figures in `runs/signoff.csv`, verdicts in
  `runs/excerpts/bsa_slice_signoff.txt`).
- **Top: SIGNOFF PASS.** `signoff run signoff/bsa_top.toml` passes all
  30 checks that apply on the top that `make` builds from this
  repository (run `top-signoff-3`: setup +0.057 ns, hold +0.002 ns,
  IR drop 0.35%, 149.1 mW with the four slices; figures in
  `runs/signoff.csv`, verdicts in `runs/excerpts/bsa_top_signoff.txt`).
- The design is still not signed off, because two of the project's own
  checks fail: the flat core-clock skew and the top's utilization (below).
- This build (`runs/second_build.rst`):
  - the drain sequencer's header length is added as a group closes, so
    the header's select holds no adder (sign-off had -0.639 ns there);
  - the slice puts a diode beside every gate behind an input pin, since
    the top's diodes reach those gates only through the slice's Metal4
    pins (the stricter antenna deck had marked them up to 886);
  - four slice registers that the tree builder hung a level early (0.13
    ns before the rest, the flat clock report's earliest sinks) get a
    leaf buffer each;
  - the patch stage puts a delay cell in front of any register input
    within 5 ps of a hold miss after the ECO.

Open, each with its figure (`signoff/pending` holds the sign-off ones):

- flat core-clock skew 0.856 ns at the slow corner against 0.6 ns (0.322
  ns fast; `make check-clock-report`): the slices' own spread fell to
  0.31 ns, but the top's own tree spreads from the merger's FIFO rows
  (2.989 ns) to the parser's payload registers (3.996 ns). The parser's
  payload gate, with 192 registers under it, already came 0.26 ns after
  the free registers in the tree step's own estimate, and the tree's
  balance only delays early groups; the cure is to feed a late group's
  gate from higher in the tree and to judge the groups on the routed
  tree. On the first build the same tree gave 0.625 ns;
- the top's utilization after global placement, 50.6% against 52%
  (`make check-utilization` fails on it);
- metal density: the kit's density deck, run as a probe on the GDS of the
  first build (runs `slice-signoff-2` and `top-signoff-2`), finds Metal1
  to TopMetal2 under their minimums at both levels (top: Metal1 32.1%,
  Metal2 21.4%, Metal3 28.8%, Metal4 20.4%, Metal5 9.9% of 35%;
  TopMetal1 9.7%, TopMetal2 10.5% of 25%), since no metal fill is
  inserted; the sign-off command's DRC does not check density. It was
  not run on this build's GDS;
- antennas: the kit's antenna deck made stricter (a diode counts only
  where it joins the net below the layer checked), run on this build's
  top GDS as a probe, gives 8 markers at the cumulative Metal4 ratio, 2
  of them over 220 (worst 227.5, inside a slice by its pin edge, against
  200), down from 34 markers, 24 over 220 and a worst of 886 on the first
  build; the sign-off command's
  antenna check passes, and the kit's deck as shipped was not run.

The figures come from the commit that adds this README text: the slice's
and the top's from `make final` with this commit's flow, and the own
checks from `make check-own` on the sign-off command's netlists and
parasitics of those layouts (`runs/excerpts/flat_checks.txt`). `runs/`
holds the record of each run.

| target | limit | measured | run |
|---|---|---|---|
| frame spacing of the workload | at most 256 cycles | 256 | bench `workload`, RTL and slice netlists |
| pulses lost in the workload | 0 | 0 | bench `workload` |
| slice cells (synthesis) | estimate 16,000, at most 48,000 | 10,303 | sign-off `size`, run `slice-signoff-3` |
| top cells without slices (synthesis) | estimate 14,000, at most 42,000 | 20,168 | sign-off `size`, run `top-signoff-3` |
| utilization after global placement, slice | 52% | 52.5% | `make place` |
| utilization after global placement, top | 52% | 50.6% (short, reported) | `make place` |
| slice setup WNS, slow corner | 0 | +0.165 ns | slice sign-off, run `slice-signoff-3` |
| slice hold WNS, worst mode and corner | 0 | +0.054 ns | slice sign-off, run `slice-signoff-3` |
| slice electrical (slew, capacitance, fanout) | Liberty limits | pass, worst memory input slew 0.570 of 0.595 ns | slice sign-off, run `slice-signoff-3` |
| top setup WNS, slow corner | 0 | +0.057 ns; flat +0.057 ns | top sign-off, run `top-signoff-3`; `make check-flat-timing` |
| top hold WNS, worst mode and corner | 0 | +0.002 ns (fast); flat +0.000 ns (fast) | top sign-off, run `top-signoff-3`; `make check-flat-timing` |
| core-clock insertion delay, flat | at most 5.1 ns | 3.996 ns slow, 1.670 ns fast | `make check-clock-report` on `slice-signoff-3` and `top-final-2` |
| core-clock skew, flat, both levels | at most 0.6 ns | 0.856 ns slow (fail), 0.322 ns fast | `make check-clock-report` on `slice-signoff-3` and `top-final-2` |
| hold buffers | under 10% of cell area | slice 2.44%, top 1.10% | `make check-hold-buffers` |
| static IR drop per rail | 1.5% slice, 1.5% top | slice 0.11%; top 0.35% | sign-off, runs `slice-signoff-3` and `top-signoff-3` |
| DRC, LVS, antenna, routing | clean | clean at both levels; the stricter antenna deck's probe marks 2 markers over 220 (worst 227.5, see above); density not checked by the command and short of its minimums (probe, first build) | sign-off, runs `slice-signoff-3` and `top-signoff-3` |
| power at the workload | | slice 31.0 mW; top 149.1 mW with the four slices | sign-off, runs `slice-signoff-3` and `top-signoff-3` |
| line and branch coverage | 90% | slice 96.2% / 95.6%; top 98.7% / 98.5% | sign-off `coverage` |
| mutants caught | 26 of 30, 14 of 20 | passed at both levels | sign-off `mutants` |

The top's utilization after global placement is 50.6%, short of 52%: its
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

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

<img src="runs/bsa_top_final.png" width="480" alt="bsa_top routed: the four slices around the band of top logic, the matcher memories against the band's edges">

The documents are in `doc/`: *Huia-BSA interface* (ports, registers and
behaviour), *Huia-BSA specification* (structure, pipelines, clocks),
*Huia-BSA floorplan, clocking and power*, *Huia-BSA integration notes*,
*Huia-BSA verification* and the *Design review*. `runs/` holds a row for
every run (`runs/runs.rst`), a record of each run that decided something,
the layout pictures and report excerpts.

## Release 1.0

Release 1.0 is commit `d7b5e2d` (tag `v1.0`). The RTL is frozen
(*Huia-BSA specification*, section *RTL freeze*); one change followed
under the freeze rule (C1 in *Design review*, section *Changes after RTL
freeze*).

`make -j2 signoff SIGNOFF_ARGS=--release` rebuilt both levels from a
clean clone to GDS, ran the sign-off command at release on each and then
`make check-own`, in 4 hours 52 minutes (`runs/release_1.0.rst`). Every stage's
database, netlist, GDS and view came out byte for byte as those of the
fourth build (`runs/fourth_build.rst`), which the figures below also
name: slice `slice-final-3`, top `top-final-4`. Both levels give
**SIGNOFF PASS** at release (`slice-release-4`, 30 checks;
`top-release-2`, 31 checks), and every project check passes on the
same layouts, with reports equal byte for byte to the fourth build's, so
the design is signed off. `make handoff` then wrote the hand-off views
(manifest with checksums in `runs/excerpts/handoff_manifest.csv`). The
build itself is that of commit `b04e86e`; the later commits up to the
release add the step that writes the top's hand-off Liberty, and records.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| frame spacing of the workload | at most 256 cycles | 256 | bench `workload` |
| pulses lost in the workload | 0 | 0 | bench `workload` |
| slice die area | at most 834,000 um2 | 833,381 um2 | `slice-signoff-5` |
| top die area | at most 4,605,000 um2 | 4,594,328 um2 | `top-signoff-5` |
| utilization after global placement | 52% | slice 52.5%, top 52.5% | `make check-utilization` on `top-final-4` |
| slice setup, hold (worst mode and corner) | 0 | +0.165 ns, +0.054 ns | `slice-signoff-5` |
| slice sign-off | SIGNOFF PASS | PASS, 29 checks; release PASS, 30 checks | `slice-signoff-5`; release `slice-release-4` |
| top setup, hold (worst mode and corner) | 0 | +0.068 ns (func slow), +0.040 ns (fast); flat +0.068 ns (func slow), +0.054 ns (fast) | `top-signoff-5`; `make check-flat-timing` |
| clock slew, typical corner | at most 150 ps | 97.9 ps, no pin over (255.1 ps on the third build) | `top-signoff-5` |
| top sign-off | SIGNOFF PASS | PASS, 30 checks; release PASS, 31 checks | `top-signoff-5`; release `top-release-2` |
| core-clock insertion, flat | at most 5.1 ns | 3.693 ns slow, 1.609 ns fast | `make check-clock-report` on `top-final-4` |
| core-clock skew, flat | at most 0.6 ns | 0.498 ns slow, 0.255 ns fast | `make check-clock-report` on `top-final-4` |
| hold buffers | under 10% of cell area | slice 2.44%, top 0.78% | `make check-hold-buffers` on `top-final-4` |
| TopMetal2 spacing, scan shift, four-state reset | pass | pass (17,078 flops on 12 chains) | `make check-own` checks on `top-final-4` |
| slice budgets in the assembled design | pass | pass, least margin 0.047 ns (slice 2's clock pin, slow) | `make check-slice-budgets` on `top-final-4` |
| static IR drop | 1.5% per level | slice 0.11%; top 0.40% | `slice-signoff-5`, `top-signoff-5` |
| DRC, LVS, routing, antenna, electrical | clean | clean at both levels | `slice-signoff-5`, `top-signoff-5` |
| power at the workload | | slice 31.0 mW; top 154.7 mW with the slices | `slice-signoff-5`, `top-signoff-5` |
| line and branch coverage | 90% | slice 96.2% / 95.6%; top 98.7% / 98.8% | `slice-signoff-5`, `top-signoff-5` |

Excerpts in `runs/excerpts/`: `flat_checks.txt` (flat timing, the flat
clock report and the other own checks), `bsa_top_clock_tree.txt` (the
tree as built), `bsa_top_signoff.txt` and `bsa_top_worst_paths.txt`,
`slice_budgets_check.txt`, `bsa_top_readback.txt`,
`bsa_top_density.txt`, `bsa_top_antenna_probe.txt` and
`handoff_manifest.csv`.

## Closed and open

Closed: the flat core-clock skew (0.498 ns slow), setup and hold at each
level and flat, the typical corner's clock slew, the slice budgets, and
the release rebuild from a clean clone.

Open, each in `signoff/pending` with its figure and cause; neither is a
check of the sign-off command or a target of the requirements:

- the read-back of the top's hand-off Liberty, on `core_rst_n` alone
  (-1.904 ns at the slow corner), whose maximum delay leaves out the
  clock latency and cannot be carried in a view. The other 20 port checks
  agree with flat timing within 0.011 ns at both corners, since the
  hand-off view's input checks are measured flat with the derates
  (`runs/view_derates.rst`; up to 0.36 ns optimistic before);
- the stricter antenna deck's 2 markers over 220 (worst 242.2, inside
  slice 0 by its pin edge; `runs/excerpts/bsa_top_antenna_probe.txt`),
  where the diode on `pulse_first[22]` stands 20 um from the hold cell it
  protects and joins it only through a Metal5 jumper. A trial with every
  slice input diode abutting its gate clears them (worst 214.0) but
  brings a new slew miss in the rebuilt slice, so it is kept as a patch
  outside the release (`runs/antenna_trial.rst`).

Every metal layer is under the kit's density minimums, since the block is
delivered unfilled for chip-level fill (`runs/excerpts/bsa_top_density.txt`).

## Rebuilding and hand-off

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks at both levels, the slice through global placement, the early
constraint checks on the placed slice and the synthesized top, the
floorplan check with its bad input, and the four-state reset simulation
with its bad input.

`make final` builds both levels to GDS (the slice first, since the top
uses its views; each stage reruns only when its inputs' content changes;
the slice's stages and the top's up to placement run at 8 threads and the
top's later stages at 12, pinned in the Makefile, since a run repeats
exactly only at a fixed count), and `make signoff` does that, runs the
sign-off command on each level (with `-j2`, the slice's run beside the
top's stages; `SIGNOFF_ARGS=--release` for a release) and then
`make check-own`, the project's own checks: flat timing across both
levels at three corners, the flat clock report, hold-buffer share,
TopMetal2 spacing, scan shift through every chain, utilization and the
four-state reset simulation. `make check-own-bad` shows each of them
failing on its bad input. `make handoff` writes the hand-off views of
both levels (GDS, LEF with antenna data, Liberty at three corners, the
final netlists, SPEF at three corners, SDC by mode), the slice budgets,
the flat clock report and a manifest with checksums into
`build/handoff`. The top's Liberty there is the flow's view with its
input checks and output delays measured on the flat netlists, the checks
with the 5% derates. `make check-slice-budgets` and `make handoff-readback`
hold the assembled design to the slice budgets and the top's Liberty
view to the flat netlists. The probes `make density-probe` and
`make antenna-probe` run the kit's density deck and a stricter copy of
its antenna deck on the top's GDS.

## Tools

| tool | version used |
|---|---|
| `signoff` (the project's sign-off command) | 1.6d |
| Yosys with `read_slang` | 0.69 |
| OpenROAD and OpenSTA | 26Q2 |
| Verilator | 5.046 |
| Icarus Verilog | 13.0 |
| KLayout | 0.30 |
| GNU make, jq, Python 3 with docutils | |
| IHP SG13G2 PDK (`$PDK_ROOT/ihp-sg13g2`) | 0.3.0 |
| OpenROAD-flow-scripts platform files (`$FLOW_HOME/platforms/ihp-sg13g2`) | |

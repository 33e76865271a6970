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

## Status

The RTL is frozen (*Huia-BSA specification*, section *RTL freeze*); one
change followed under the freeze rule (C1 in *Design review*, section
*Changes after RTL freeze*).

The figures come from the fourth build (`runs/fourth_build.rst`), made by
the flow as it stands from commit `8b0f700` on; later commits change only
records, documents, the excerpt scripts and the step that writes the
top's hand-off Liberty. Against the third build it
changes the top's clock tree step and the patch stage:

- every register's clock pin is driven by an `sg13g2_buf_4` amid up to
  eight registers, behind either a copy of its clock gate or, for free
  registers, a first-stage buffer, so that gated and free registers pass
  the same 13 stages below a hub buffer at the die centre and the clock
  slew at the registers stays within its limit;
- the slice branches are `sg13g2_buf_16`, and the matcher memories hang
  on a free group's first stage;
- the electrical repair after the tree keeps the 0.75 ns transition limit
  of placement, and the patch stage sizes up drivers over that limit on
  paths that miss setup after the ECO;
- the slice budgets its scan ports at 12 ns in `shift` (the top's 10 ns
  and 2 ns for the route between them).

The slice of this build is the layout of run `slice-final-3` byte for
byte, signed off as `slice-signoff-5` and at release as
`slice-release-2`. The top is run
`top-final-4`, signed off as `top-signoff-5` and at release as
`top-release-1`.

Both levels give **SIGNOFF PASS** on this build, and every project check
of `make check-own` passes on the same layouts. The build was made by
`make` in a build folder that kept the stages before the top's clock
tree; the rebuild from a clean clone for release 1.0 has not been run.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| frame spacing of the workload | at most 256 cycles | 256 | bench `workload` |
| pulses lost in the workload | 0 | 0 | bench `workload` |
| slice die area | at most 834,000 um2 | 833,381 um2 | `slice-signoff-5` |
| top die area | at most 4,605,000 um2 | 4,594,328 um2 | `top-signoff-5` |
| utilization after global placement | 52% | slice 52.5%, top 52.5% | `make check-utilization` on `top-final-4` |
| slice setup, hold (worst mode and corner) | 0 | +0.165 ns, +0.054 ns | `slice-signoff-5` |
| slice sign-off | SIGNOFF PASS | PASS, 29 checks; `--release` PASS, 30 checks | `slice-signoff-5`, `slice-release-2` |
| top setup, hold (worst mode and corner) | 0 | +0.068 ns (func slow), +0.040 ns (fast); flat +0.068 ns (func slow), +0.054 ns (fast) | `top-signoff-5`; `make check-flat-timing` |
| clock slew, typical corner | at most 150 ps | 97.9 ps, no pin over (255.1 ps on the third build) | `top-signoff-5` |
| top sign-off | SIGNOFF PASS | PASS, 30 checks; `--release` PASS, 31 checks | `top-signoff-5`, `top-release-1` |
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
`bsa_top_density.txt` and `bsa_top_antenna_probe.txt`.

## Closed and open

Closed in this build: flat core-clock skew (0.498 ns slow, after three
trees that missed), setup and hold at the top and flat, the typical
corner's clock slew, and the slice budgets.

Open (`signoff/pending` holds the read-back and the antenna probe's pair,
each with its figure and cause):

- the read-back of the top's Liberty view, on `core_rst_n` alone
  (-1.904 ns at the slow corner), whose maximum delay leaves out the
  clock latency and cannot be carried in a view; the other 20 port
  checks agree with flat timing within 0.011 ns at both corners since
  the hand-off view's input checks are measured flat with the derates
  (`runs/view_derates.rst`; up to 0.36 ns optimistic before);
- release 1.0: `signoff run --release` passes at both levels on this
  build (`slice-release-2`, `top-release-1`), but `make signoff` from a
  clean clone of the release commit has not been run, so no release
  commit is named and no tag is set;
- probes, not the sign-off command's checks: every metal layer under the
  kit's density minimums (the block is delivered unfilled for chip-level
  fill; `runs/excerpts/bsa_top_density.txt`), and the stricter antenna
  deck's 2 markers over 220 (worst 242.2, inside slice 0 by its pin
  edge; 228.5 on the third build;
  `runs/excerpts/bsa_top_antenna_probe.txt`): inside the slice, the
  diode on `pulse_first[22]` joins its gate only through a Metal5 jumper,
  which the stricter deck does not count at Metal4
  (`runs/fourth_build.rst`); a fix in the slice was not made.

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
the slice's stages run at 8 threads and the top's at 12, pinned in the
Makefile, since a run repeats exactly only at a fixed count),
and `make signoff` does that, runs the sign-off command on each level and
then `make check-own`, the project's own checks: flat timing across both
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

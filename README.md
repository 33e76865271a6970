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

## Release 1.1

Release 1.1 adds `DEF_STATE`, 32 read-only words at 0x080 to 0x0FC with
each definition's pulse count and half bit, and reads `ID` as
`4253_4102` (*Huia-BSA interface*, section *Register port*). It is made
as an ECO on release 1.0's final top database. The released RTL, model,
bench and flow scripts stay as they are. The RTL, model and bench changes
are patches in `eco/` that make applies to a copy in
`build/bsa_top_def_state/src`, whose design file
(`designs/bsa_top_def_state.json`) names the unchanged files by their
released paths. A script stage (`eco/def_state.tcl`) splices a separately
mapped 137-cell select and glue into the released layout, with 43
buffers on the select address (`runs/def_state_eco.rst`). The slice is
not touched. The ECO's sign-off configuration is
`signoff/bsa_top_def_state.toml`: the locked limits of the top, a
[frozen] table (ports, pins, pin order, outline, clock tree and placement
of release 1.0's final database) and goals on the cells and nets that
the ECO changes.

The release run (`runs/release_1.1.rst`) is one command,
`make -j2 signoff SIGNOFF_ARGS=--release`, in a clean clone of
`57758dc` with an empty build folder and the lock beside it (6 h 3 min).
It rebuilt release 1.0's stages, whose GDS, netlists, LEF and Liberty
equal release 1.0's checksums, ran the ECO (`def-state-3`, whose GDS and
netlist equal those of the ECO built in the first clone, `def-state-2`,
byte for byte), the sign-off command at release on the slice and on the
ECO configuration, and the project's checks on the ECO layout. The base
top's own sign-off run is left out, since no check reads it. The slice
gives **SIGNOFF PASS** at release (`slice-release-8`, 30 checks), and so
does the ECO configuration (`top-def-state-release-2`, 32
checks, lock, frozen, goals, lvs and levels among them). `make
check-own` passes whole on the ECO layout, and so do the slice budgets.
**Release 1.1 is signed off.** An earlier clone's run at release of the
ECO configuration (`top-def-state-release-1`) failed on the order of the
two runs and a missing record row; both are mended, and the record keeps
that run.

Release 1.1 is commit `57758dc`, the commit of the release run; no tag
marks it in the repository. The figures come from that run, and later
commits change records and documents only. The table names the run of
each.

## Release 1.0

Release 1.0 is commit `d7b5e2d`; no tag marks it in the repository. The
RTL is frozen (*Huia-BSA specification*, section *RTL freeze*); one
change followed under the freeze rule (C1 in *Design review*, section
*Changes after RTL freeze*). Its release run rebuilt both levels from a
clean clone in 4 hours 52 minutes and gave **SIGNOFF PASS** at release on
both levels (`slice-release-4`, 30 checks; `top-release-2`, 31 checks),
with every project check passing (`runs/release_1.0.rst`). The release
1.1 run rebuilt its stages again with the same checksums. To rebuild and
sign off release 1.0 from this commit, run `make -j2 signoff RELEASE=1.0
SIGNOFF_ARGS=--release`: the stages are the same, and the top's sign-off,
the own checks and the hand-off then read `build/bsa_top`.

## Targets

Release 1.1, on the ECO layout (`def-state-3`, equal to `def-state-2`)
with the slice of release 1.0, from the release run at `57758dc`. The
top's figures come from the sign-off run at release
`top-def-state-release-2` and the project's checks on its netlists and
parasitics (`check-own-def-state-2`).

| target | limit | measured | run |
|---|---|---|---|
| frame spacing of the workload | at most 256 cycles | 256 | bench `workload`, `top-def-state-release-2` |
| pulses lost in the workload | 0 | 0 | bench `workload`, `top-def-state-release-2` |
| slice die area | at most 834,000 um2 | 833,381 um2 | `slice-release-8` |
| top die area | at most 4,605,000 um2 | 4,594,328 um2 | `top-def-state-release-2` |
| utilization after global placement | 52% | slice 52.5%, top 52.5% (released placement, which the ECO keeps) | `make check-utilization` |
| slice setup, hold (worst mode and corner) | 0 | +0.165 ns, +0.054 ns | `slice-release-8` |
| slice sign-off | SIGNOFF PASS | release PASS, 30 checks | `slice-release-8` |
| top setup, hold (worst mode and corner) | 0 | +0.045 ns (func slow), +0.039 ns (fast); flat +0.045 ns (func slow), +0.054 ns (fast) | `top-def-state-release-2`; `make check-flat-timing` |
| top sign-off | SIGNOFF PASS | release PASS, 32 checks | `top-def-state-release-2` |
| power at the workload | | slice 31.0 mW; top 154.8 mW with the slices | `slice-release-8`, `top-def-state-release-2` |
| frozen design and ECO goals | ports, pins, pin order, outline, clock tree, placement kept; at most 180 cells added, none removed, resized or moved, 850 nets rerouted | all kept; 180 added, 0 removed, resized or moved, 807 nets rerouted | `top-def-state-release-2` |
| core-clock insertion, flat | at most 5.1 ns | 3.692 ns slow, 1.609 ns fast | `make check-clock-report` |
| core-clock skew, flat | at most 0.6 ns | 0.497 ns slow, 0.255 ns fast | `make check-clock-report` |
| hold buffers | under 10% of cell area | slice 2.44%, top 0.77% | `make check-hold-buffers` |
| TopMetal2 spacing, scan shift, four-state reset | pass | pass (17,078 flops on 12 chains; reset on the patched RTL and the ECO netlist) | `make check-own` |
| slice budgets in the assembled design | pass | pass, least margin 0.052 ns | `make check-slice-budgets` |
| static IR drop | 1.5% per level | slice 0.11%; top 0.40% | `slice-release-8`, `top-def-state-release-2` |
| DRC, LVS, routing, antenna, electrical | clean | clean at both levels | `slice-release-8`, `top-def-state-release-2` |
| line and branch coverage | 90% | slice 96.2% / 95.6%; top 98.7% / 98.5% (the design's own twelve runs) | `slice-release-8`, `top-def-state-release-2` |
| mutants | 26 of 30, 14 of 20 | top 27 of 30, 16 of 20 | `top-def-state-release-2` |

The own checks ran inside the release run on the export of
`top-def-state-release-2`; `build/checks/inputs.txt` names the runs and
files that they read, with checksums. Excerpts in `runs/excerpts/`:
`def_state_checks.txt` (flat timing, the flat clock report and the other
own checks on the ECO layout), `bsa_top_def_state_signoff.txt` (the
verdict of `top-def-state-release-2` by check),
`bsa_top_def_state_worst_paths.txt`, `bsa_top_def_state_clock.txt`,
`bsa_top_def_state_antenna_probe.txt`, `bsa_top_def_state_density.txt`,
and release 1.0's files.

## Closed and open

Closed: release 1.1's sign-off, SIGNOFF PASS at release on the slice
and on the ECO configuration from one `make signoff` in a clean clone;
the definition state read-back in RTL, model, bench and layout, with its
function checks in CI; the ECO's equivalence with the patched copy and
the patched RTL; the frozen design; setup and hold at each level and
flat on the ECO layout; the own checks on the ECO layout; the hand-off
of release 1.1 (`make handoff`, 25 files, manifest in
`runs/excerpts/handoff_manifest_def_state.csv`). The slice's hand-off
files equal release 1.0's, the SPEF files apart, whose only record is a
checksum over their dated header, and the top's LEF has release 1.0's
pins.

Open:

- as at release 1.0, each in `signoff/pending` with its figure and cause,
  neither a check of the sign-off command nor a target of the
  requirements: the read-back of the top's hand-off Liberty on
  `core_rst_n` (-1.904 ns at the slow corner on release 1.0's views,
  `runs/view_derates.rst`), and the stricter antenna deck's 2 markers
  over 220 (worst 242.2, inside slice 0 by its pin edge), which the ECO's
  GDS shows unchanged (`runs/excerpts/bsa_top_def_state_antenna_probe.txt`,
  `runs/antenna_trial.rst`).
- the release run takes 6 h 3 min on this machine at the pinned thread
  counts (`runs/release_1.1.rst`), so it fits in an eight-hour session
  only when it is started first.

Every metal layer is under the kit's density minimums, since the block is
delivered unfilled for chip-level fill: on the ECO's GDS Metal2 reads
21.75% and Metal5 10.32% against 35%, with the same rule markers as on
release 1.0's GDS (`make density-probe`, run `density-def-state-1`,
`runs/excerpts/bsa_top_def_state_density.txt`).

## Rebuilding and hand-off

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks on the slice, on the released top and on the ECO configuration
(on the patched copy), the slice through global placement, the early
constraint checks on the placed slice and the synthesized top, the
floorplan check with its bad input, and the four-state reset simulation
on the patched RTL with its bad input.

`make final` builds release 1.0's stages at both levels to GDS (the
slice first, since the top uses its views; each stage reruns only when
its inputs' content changes; the slice's stages and the top's up to
placement run at 8 threads and the top's later stages at 12, pinned in
the Makefile, since a run repeats exactly only at a fixed count).
`make def-state-final` applies the patches, synthesizes the copy, maps
the patch and runs the ECO stage on the top's final database, into
`build/bsa_top_def_state` (12 threads). `make signoff` does all that,
runs the sign-off command on the slice and then on the ECO configuration
(`SIGNOFF_ARGS=--release` for a release), and then `make check-own` and
the slice budgets on the ECO layout: flat timing across both levels at
three corners, the flat clock report, hold-buffer share, TopMetal2
spacing, scan shift through every chain, utilization and the four-state
reset simulation on the patched RTL and on the ECO netlist.
`make check-own-bad` shows each of them failing on its bad input.
`RELEASE=1.0` on any of these targets points them at release 1.0's top
instead. `make handoff` writes the hand-off views of both levels (GDS,
LEF with antenna data, Liberty at three corners, the final netlists,
SPEF at three corners, SDC by mode), the slice budgets, the flat clock
report and a manifest with checksums into `build/handoff`. The top's
Liberty there is the flow's view with its input checks and output delays
measured on the flat netlists, the checks with the 5% derates.
`make check-slice-budgets` and `make handoff-readback` hold the assembled
design to the slice budgets and the top's Liberty view to the flat
netlists. The probes `make density-probe` and `make antenna-probe` run
the kit's density deck and a stricter copy of its antenna deck on the
top's GDS (`ANTENNA_GDS=build/bsa_top_def_state/final.gds` for the ECO's).

## Tools

| tool | version used |
|---|---|
| `signoff` (the project's sign-off command) | 1.6d |
| Yosys with `read_slang` | 0.69 |
| OpenROAD and OpenSTA | 26Q2 |
| Verilator | 5.046 |
| Icarus Verilog | 13.0 |
| KLayout | 0.30 |
| GNU make, GNU patch, jq, Python 3 with docutils | |
| IHP SG13G2 PDK (`$PDK_ROOT/ihp-sg13g2`) | 0.3.0 |
| OpenROAD-flow-scripts platform files (`$FLOW_HOME/platforms/ihp-sg13g2`) | |

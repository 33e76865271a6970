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

<img src="runs/bsa_top_final.png" width="480" alt="bsa_top routed, run ninth-build-top-patch: the four slices around the band of top logic, the matcher memories against the band's edges">

The documents are in `doc/`: *Huia-BSA interface* (ports, registers and
behaviour), *Huia-BSA specification* (structure, pipelines, clocks),
*Huia-BSA floorplan, clocking and power*, *Huia-BSA integration notes*,
*Huia-BSA verification* and the *Design review*. `runs/` holds a row for
every run (`runs/runs.rst`), a record of each run that decided something,
the layout pictures and report excerpts.

## Release 2.0 (in progress)

Release 2.0 is the next base-layer revision. The definition state
read-back of release 1.1 is now in the sources (RTL, model and bench),
`ID` reads `4253_4201`, its metal revision byte coming from a revision
unit of sixteen kept tie cells (`rtl/bsa_revision.v`), and both levels
carry spare cells for metal-only changes: 32 groups of 15 cells in the
slice and 82 at the top, with four `hclk` spare flops beside the register
port (*Huia-BSA floorplan, clocking and power*, section *Spare cells*).
The outline, pins, pin order, floorplan, clock architecture, power grid,
constraints and routing layers are those of release 1.0. A spare check
(`make check-spares`) holds the count, mix, ties, open outputs, clock and
chain connections and the 150 um distance of the spares, and the
revision unit, to every stage database and to the final netlists.
The registers in front of the definition memories' address, data and
mask pins have no reset, so a core reset that meets a definition write
can only drop the memories' enables (*Huia-BSA specification*, section
*Memories*; *Design review*, entry C3).

Release 2.0 is not signed off yet. The slice with diodes at its
hardened blocks' inputs has **SIGNOFF PASS** from the sign-off command,
not at release. **The top with diodes is not signed off.** The last
signed-off top is the ninth build's (`ninth-build-top-patch`: RTL of
`54e7e33`, flow of `fd8de51`, on the eighth build's slice), and its GDS
holds antenna faults at the inputs of its slices: the stricter antenna
probe reads up to 283.3 there, where at most 220 may stand. The release
run is open (sections *Targets* and *Closed and open*).

## Release 1.1

Release 1.1 adds `DEF_STATE`, 32 read-only words at 0x080 to 0x0FC with
each definition's pulse count and half bit, and reads `ID` as
`4253_4102`. It was made as an ECO on release 1.0's final top database,
with the RTL, model and bench changes as patches applied to a copy and a
script stage that spliced a separately mapped select into the released
layout (`runs/def_state_eco.rst`). Its release run, one
`make -j2 signoff SIGNOFF_ARGS=--release` in a clean clone of `57758dc`
with the lock beside it (6 h 3 min, `runs/release_1.1.rst`), gave
**SIGNOFF PASS** at release on the slice (`slice-release-8`, 30 checks)
and on the ECO configuration (`top-def-state-release-2`, 32 checks), and
every project check passed on the ECO layout. **Release 1.1 is signed
off.** It is commit `57758dc`; no tag marks it in the repository.

## Release 1.0

Release 1.0 is commit `d7b5e2d`; no tag marks it in the repository. Its
release run rebuilt both levels from a clean clone in 4 hours 52 minutes
and gave **SIGNOFF PASS** at release on both levels (`slice-release-4`,
30 checks; `top-release-2`, 31 checks), with every project check passing
(`runs/release_1.0.rst`).

## Rebuilding releases 1.0 and 1.1

The ECO of release 1.1, its patches, its sign-off configuration and its
make rules have left the head, so both releases are rebuilt from
release 1.1's commit. In a clean clone, `git checkout 57758dc` and then
`make -j2 signoff SIGNOFF_ARGS=--release` rebuilds and signs off release
1.1, and the same command with `RELEASE=1.0` release 1.0; the lock
folder must stand beside the clone for the lock check. A fresh clone of
`57758dc` synthesized the slice, the top and release 1.1's patched copy
(`make bsa_slice-synth bsa_top-synth build/bsa_top_def_state/synth.v`,
45 s) into netlists equal byte for byte to those of the release 1.1 run.

## Targets

Release 2.0 so far. The slice's rows are of the slice with diodes at
its hardened blocks' inputs (`slice-diodes-3`: RTL of `54e7e33`, flow of
`b0691cc`) and its sign-off runs (`slice-signoff-2.0-8` with `--record`,
`slice-signoff-2.0-9`) on the tree of `b0691cc`. The top's rows, and the
figures of the project's checks at both levels, are of the ninth build's
top (`ninth-build-top-patch`: RTL of `54e7e33`, flow of `fd8de51`), the
last top with a sign-off run, built on the eighth build's slice. It has
neither the slice's diodes nor its own, and its GDS holds the antenna
faults (section *Closed and open*). Its sign-off run (`top-record-2.0-3`)
ran on the tree of `d81f28d` and the project's checks (`check-own-2.0-2`)
on that of `38ab5a0`, which differs only in a sentence of *Huia-BSA
interface*. None of these is a release run. The records are in
`runs/release_2.0.rst` (sections *Ninth build's top*, *Ninth build's
sign-off* and *Diodes at the hardened blocks' inputs*); the sign-off
figures of both levels stand in `runs/signoff.csv`.

| target | limit | measured | run |
|---|---|---|---|
| frame spacing of the workload | at most 256 cycles | 256 | bench `workload`, `top-record-2.0-3` |
| pulses lost in the workload | 0 | 0 | bench `workload`, `top-record-2.0-3` |
| slice die area | at most 834,000 um2 | 833,381 um2 | `slice-signoff-2.0-8` |
| top die area | at most 4,605,000 um2 | 4,594,328 um2 | `top-record-2.0-3` |
| utilization after global placement | 52% | slice 52.5%, top 52.8% | `make check-utilization`, `check-own-2.0-2` |
| slice setup, hold (worst mode and corner) | 0 | +0.113 ns, +0.022 ns | `slice-signoff-2.0-8`, `slice-signoff-2.0-9` |
| slice sign-off | SIGNOFF PASS | PASS, 30 checks, its record compared (not at release) | `slice-signoff-2.0-8`, `slice-signoff-2.0-9` |
| top setup, hold (worst mode and corner) | 0 | +0.139 ns (func slow), +0.037 ns (fast); flat +0.110 ns (func slow), +0.024 ns (func fast) | `top-record-2.0-3`; `make check-flat-timing`, `check-own-2.0-2` |
| top sign-off | SIGNOFF PASS | ninth build: PASS, 30 checks, a recording run (not at release); the top with diodes: not run | `top-record-2.0-3` |
| power at the workload | | slice 31.25 mW; top 156.37 mW with the eighth build's slices | `slice-signoff-2.0-8`, `top-record-2.0-3` |
| core-clock insertion, flat | at most 5.1 ns | 3.890 ns slow, 1.683 ns fast | `make check-clock-report`, `check-own-2.0-2` |
| core-clock skew, flat | at most 0.6 ns | **0.705 ns slow (miss)**, 0.331 ns fast | `make check-clock-report`, `check-own-2.0-2`; row `check-clock-report` of `signoff/pending` |
| hold buffers | under 10% of cell area | slice 2.47%, top 0.74% (every cell inserted for hold, the patch stage's included) | `make check-hold-buffers`, `hold-check-2.0-1`, `hold-check-2.0-2`, `check-own-2.0-2` |
| TopMetal2 spacing, scan shift, four-state reset | pass | pass (17,286 flops on 12 chains; reset on the RTL and the final netlists) | `make check-own`, `check-own-2.0-2` |
| slice budgets in the assembled design | pass | pass, least margin 0.048 ns | `make check-slice-budgets`, `check-own-2.0-2` |
| spare cells within 150 um of every logic cell | pass | pass on every stage, worst 136.7 um at the top, 135.9 um in the slice | `make check-spares`, `check-own-2.0-2` |
| static IR drop | 1.5% per level | slice 0.11%; top 0.30% | `slice-signoff-2.0-9`, `top-record-2.0-3` |
| DRC, LVS, routing, antenna, electrical | clean | clean at both levels by the sign-off command; its antenna check does not see the gates inside hardened blocks, and the stricter probe reads worst 200.3 on the slice (`slice-diodes-probe-3`) and 283.3 on the ninth build's top (row `antenna-probe` of `signoff/pending`) | `slice-signoff-2.0-8`, `top-record-2.0-3` |
| line and branch coverage | 90% | slice 96.2% / 95.6%; top 98.7% / 98.5% (the design's own twelve runs; 98.8% of branches with the four runs on requests that meet) | `slice-signoff-2.0-9`, `top-record-2.0-3` |
| mutants | 26 of 30, 14 of 20 | slice 26 of 30, 15 of 20; top 27 of 30, 16 of 20 by the design's own runs (17 of 20 with the four more) | `slice-signoff-2.0-9`, `top-record-2.0-3` |

Excerpts in `runs/excerpts/release_2.0/`: `ninth_build/` (the top's
verdict by check, worst paths, clock arrivals and congestion from
`top-record-2.0-3`), `bsa_top_ninth_checks.txt` (the project's checks),
`bsa_top_ninth_antenna_probe.txt`, `hold_cells_check.txt`, and the
slice's in `slice_diodes_3/` (verdict by check, worst paths, clock
arrivals, congestion and the antenna probe).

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
| hold buffers | under 10% of cell area | slice 2.44%, top 0.77% (release 1.1's check, which counted only the cells named by `repair_timing -hold`) | `make check-hold-buffers` |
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

Closed: release 1.1's sign-off (SIGNOFF PASS at release on the slice and
on the ECO configuration from one `make signoff` in a clean clone, every
project check passing on the ECO layout, the hand-off of release 1.1).
For release 2.0: the sources with `DEF_STATE` and the revision unit, and
their function checks at both levels in CI; the revision unit kept
through synthesis, floorplan and scan; the spare stage at both levels and
the spare check with its bad input; releases 1.0 and 1.1 rebuildable from
`57758dc`; the registers in front of the definition memories' pins
without reset, whose bench assertion fails on the RTL with the resets
(`54e7e33`, runs `func-mem-reset-old` and `func-mem-reset-1`), laid out
by a new run of the top from synthesis (`ninth-build-top-patch`; no ECO
script was written for it); the hold-cell check counting every cell
inserted for hold, with a line for each stage and a bad input that only
the new check fails (`ea31dbd`); SIGNOFF PASS with record at both levels
(the slice with diodes at its blocks' inputs in `slice-signoff-2.0-8`
and `slice-signoff-2.0-9`, the ninth build's top in `top-record-2.0-3`);
diodes beside every input of a hardened block that is not on a tie
cell's net and beside every gate behind a slice input or driven by a
slice output (`flow/diodes.tcl`, `893f21b`, `150d557`): in the slice all
449 kept through its final stage, and the stricter antenna probe on its
GDS reads no marker at a block input and none over 220 (worst 200.3 on
an internal net, `slice-diodes-probe-3`); every project check on the
ninth build but the flat clock skew and the read-back's `core_rst_n` row
(`check-own-2.0-2`); the hand-off
views of both levels (`make handoff`); the wait states of an access just
after `core_clk` starts again in *Huia-BSA interface* (`38ab5a0`;
run `wait-states-restart-1`, `runs/wait_states.rst`).

Open:

- the top's flat clock skew at the slow corner: 0.705 ns against at most
  0.6 ns, between two spare flops (`spare_57_flop` 3.890 ns,
  `spare_69_flop` 3.032 ns); without the spare flops a probe reads
  0.677 ns (`u_distributor.data_q[7]_reg` against the merger's FIFO
  registers), so the tree itself misses (row `check-clock-report` in
  `signoff/pending`; `runs/release_2.0.rst`, section *Ninth build's
  sign-off*). The tree was not built again for the change of the
  definition memories' inputs; balancing it is a rebuild of the top from
  its tree stage.
- the release run. From an empty build folder the slice takes about 30
  minutes to its views and the top about 7 hours to its final stage (its
  route stage 3.6 h in `top-diodes-2` and its ECO stage 2.3 h in
  `top-diodes-1`, each with antenna rounds that route the whole top
  again), and the top's sign-off run 1 h 40 min (`top-record-2.0-3`), so
  one `make signoff` does not fit an 8-hour session. The router's first two passes over the whole die take about
  10 minutes each at 12 threads however few nets an ECO or patch round
  changed.
- the top with diodes: not signed off, and none of the project's checks
  has run on it. Its layout on `slice-diodes-3` (`top-diodes-2`: RTL of `54e7e33`,
  flow of `b0691cc`) has reached its route stage: a diode beside all 1,508
  targets, no routing violation and no net in the flow's antenna check
  (12,948 s; picture `runs/bsa_top_diodes_route.png`). The stricter probe on that stage's GDS
  (`top-diodes-route-probe-2`) reads worst 201.2, none over 220 and no
  marker at a block input; its ECO, patch and final stages were still to
  run at this commit, and its final GDS has no probe yet. A probe of the
  flat clock report on its route stage with the flow's parasitics
  (`top-diodes-clock-probe-1`) reads a slow-corner skew of 1.109 ns,
  worse than the ninth build's 0.705 ns. Every late sink hangs below one
  tree net whose global route runs about 570 um east of its driver and
  loads and back (0.302 pF of wire). That regression is to be fixed in the
  global-route stage, with the top built again from there, before this
  layout can close the skew row. An earlier
  layout of it on `slice-diodes-2` (`top-diodes-1-patch`) reached its
  final stage with a probe of worst 201.2 (`top-diodes-probe-1`), but its
  build folder was lost before a sign-off run. Until it is signed off, the top's rows are
  the ninth build's, whose GDS holds the antenna faults below.
- in `signoff/pending`, each with its figure and cause, neither a check
  of the sign-off command nor a target of the requirements: the
  read-back of the top's hand-off Liberty on `core_rst_n` (-2.012 ns at
  the slow corner on the ninth build, -1.904 ns on release 1.0's views;
  `runs/view_derates.rst`), and the stricter antenna probe: on the ninth
  build's GDS markers over a ratio of 220 at four places, worst 283.3
  inside slice 0 on hold cells at its input pins whose diodes stand 30
  to 70 um away, one at a top gate (240.2) and one inside slice 2, the
  last two causes not yet read
  (`runs/excerpts/release_2.0/bsa_top_ninth_antenna_probe.txt`); on
  release 1.1's GDS 2 (worst 242.2, `runs/antenna_trial.rst`). The
  sign-off command's antenna check passes at both levels.
- `tb/pending` does not exist: no bench miss is open.

Every metal layer is under the kit's density minimums, since the block is
delivered unfilled for chip-level fill: on the ECO's GDS Metal2 reads
21.75% and Metal5 10.32% against 35%, with the same rule markers as on
release 1.0's GDS (`make density-probe`, run `density-def-state-1`,
`runs/excerpts/bsa_top_def_state_density.txt`).

## Rebuilding and hand-off

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks on the slice and the top, the slice through global placement,
the early constraint checks on the placed slice and the synthesized top,
the floorplan check with its bad input, the spare check on the placed
slice, and the four-state reset simulation with its bad input.

`make final` builds both levels to GDS (the slice first, since the top
uses its views; each stage reruns only when its inputs' content changes;
the slice's stages and the top's up to placement run at 8 threads and
the top's later stages at 12, pinned in the Makefile, since a run repeats
exactly only at a fixed count). `make signoff` does that, runs the
sign-off command on the slice and then on the top
(`SIGNOFF_ARGS=--release` for a release), and then `make check-own`, the
slice budgets, the hand-off and the slice cover. `make check-own` runs
flat timing across both levels at three corners, the flat clock report,
hold-buffer share, TopMetal2 spacing, scan shift through every chain,
utilization, the four-state reset simulation on the RTL and on the final
netlists, and the spare check. `make check-own-bad` shows each of them
failing on its bad input. `make handoff` writes the hand-off views of
both levels (GDS, LEF with antenna data, Liberty at three corners, the
final netlists, SPEF at three corners, SDC by mode), the slice budgets,
the flat clock report, a spare map of each level and a manifest with
checksums into `build/handoff`. The top's Liberty there is the flow's
view with its input checks and output delays measured on the flat
netlists, the checks with the 5% derates. `make check-slice-budgets` and
`make handoff-readback` hold the assembled design to the slice budgets
and the top's Liberty view to the flat netlists. `make slice-cover`
reports the share of each slice layer that the top's wires cover. The
probes `make density-probe` and `make antenna-probe` run the kit's
density deck and a stricter copy of its antenna deck on the top's GDS.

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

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
slice and 81 at the top, with four `hclk` spare flops beside the register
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

Release 2.0 is not signed off yet. The slice is closed and recorded; the
top's layout on the current RTL and the release run are open (section
*Closed and open*).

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

The table gives release 1.1, the last signed-off release, at commit
`57758dc`. Release 2.0's figures so far are in `runs/release_2.0.rst`
(sections *Eighth build* and *Patch stage at the causes*): the slice has
**SIGNOFF PASS** from the sign-off command (`slice-signoff-2.0-3`, 30
checks with record; setup +0.110 ns, hold +0.024 ns, 31.23 mW) after its
recording run `slice-record-2.0-2`, whose figures stand in
`runs/signoff.csv`; rebuilt from the committed flow on a new machine, it
passed again (`slice-signoff-2.0-4`, 30 checks, record 18 of 18 at
`ea31dbd`). The top's last layout, `eighth-build-top-patch-2` (flow of
`42d0455`, RTL before `54e7e33`), passed 28 checks in its recording run
`top-record-2.0-2` (setup +0.016 ns, hold +0.023 ns, 156.74 mW), failing
only slack and electrical on their stale pending rows, which a run of
those two checks alone then passed (`top-check-2.0-3`); its figures now
stand in `runs/signoff.csv`. Of the project's checks on it, all pass but
the flat clock skew at the slow corner (0.903 ns against 0.6 ns; flat
setup +0.016 ns, hold +0.023 ns). Its databases were lost with the
machine, and its RTL is not the current one. The top on the current RTL
(`ninth-build-top-patch`, flow of `fd8de51`) has been built to its
final stage and views: on its own extraction, with the test ports held
as sign-off's modes hold them, setup +0.139 ns and hold +0.044 ns (a
probe); the sign-off command's timing, antenna and electrical checks
alone pass on it (`top-part-2.0-1`, SIGNOFF PARTIAL, 9 checks, setup
+0.139 ns, hold +0.037 ns); its full sign-off run is open. The spare check passes on every stage of
both levels (worst 136.0 um of 150 um at the top, 135.9 um in the
slice).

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
| hold buffers | under 10% of cell area | slice 2.44%, top 0.77% (cells named by `repair_timing -hold` only; release 2.0's check counts the patch stage's hold cells too: slice 2.47% in `hold-check-2.0-1`, top 0.74% on the ninth build's final database in `hold-check-2.0-2`) | `make check-hold-buffers` |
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
their function checks at both levels in CI (bench 12 of 12 runs, top
coverage 98.7% of lines and 98.8% of branches, mutants 27 of 30 and 17 of
20); the revision unit kept through synthesis, floorplan and scan; the
spare stage at both levels and the spare check with its bad input;
releases 1.0 and 1.1 rebuildable from `57758dc` (a fresh clone's
synthesis equals the release 1.1 run's netlists); the eighth build's
slice, built with the flow of `c340e33`, with SIGNOFF PASS and its
recording run committed (not yet at release); the registers in front of
the definition memories' pins without reset, whose bench assertion fails
on the RTL with the resets and whose function checks pass (`54e7e33`,
runs `func-mem-reset-old` and `func-mem-reset-1`); the hold-cell check
counting the patch stage's hold cells, with a line for each stage and a
bad input that only the new check fails (`ea31dbd`).

Open:

- the top on the current RTL (`54e7e33`): its layout (`ninth-build-top`,
  a new run from synthesis with the flow of `32db17b`), its sign-off run
  with `--record`, the project's checks on it and its hold-cell share.
  The first attempt stopped after global route on a string of 40
  rebuffer cells that the tree stage's repair had made (-0.664 ns);
  the flow now removes such strings (`runs/release_2.0.rst`, section
  *Definition memory inputs at reset*). The second
  (`ninth-build-top-patch`) reached its final stage and views: its ECO
  left two gates over the antenna ratio that three rounds of diodes had
  not cleared, and the patch stage now puts a diode beside each gate
  that the antenna check still names (`fd8de51`), after which the
  flow's check names none. Its hold-cell share is 0.74% (`hold-check-2.0-2`).
  Open: the sign-off run with `--record` on this layout and the project's
  checks that read the sign-off command's flat netlists and parasitics
  (`runs/release_2.0.rst`, section *Ninth build's top*). A flat clock
  report on the routed database, a probe and not the project's check,
  reads 0.713 ns of skew at the slow corner against 0.6 ns, so the
  skew row of `signoff/pending` is expected to stay open.
- the clock skew of the eighth build's top. Its misses were fixed at their
  causes in the patch stage (`runs/release_2.0.rst`, section *Patch stage
  at the causes*): the ECO's 0.93 ns hold cell on the `DEF_STATE`
  select's trunk moved to the memory inputs that need it, two parser
  registers placed 705 and 1,130 um from their logic moved beside it,
  and slow drivers on failing paths buffered. The sign-off command's
  slack and electrical checks now pass (their pending rows are removed;
  its fanout count leaves antenna diodes out, which the flow's 12
  "over 8" figures had counted). Still open: the project's flat clock
  report fails skew at the slow corner, 0.903 ns against at most 0.6 ns
  (row `check-clock-report` in `signoff/pending`).
  The moved registers' clock buffers add about 1 ns to their insertion,
  and without those two sinks a probe still reads 0.615 ns (slice 2's
  bank 0 against the merger's FIFO registers), so the top's clock tree
  must be balanced again and the far registers brought near their logic
  by placement; that is a rebuild of the top from its tree stage or
  placement (about 5 h 30 min).
- the release run. From a clean clone the top now takes about 7 hours
  to its final stage (detailed route 2 h and ECO 4 h on the ninth build,
  whose ECO ran three rounds of antenna repair, each with a detailed
  route of the whole top of 28 to 85 minutes; 69 and 92 minutes at
  release 1.1) and its sign-off run about 1 h 40 min, so one
  `make signoff` no longer fits an 8-hour session. The router's first
  two passes over the whole die take about 10 minutes each at 12 threads
  however few nets an ECO or patch round changed.
- `make handoff`, the hand-off read-back and the slice cover have not
  been run on a release 2.0 layout. The antenna probe on the latest top
  reads 4 markers over 220 at each layer from Metal3 up, worst 362.4 in
  the top's logic, against 2 (worst 242.2) on release 1.1's GDS; its
  cause is not yet read (`runs/excerpts/release_2.0/bsa_top_patch2_antenna_probe.txt`).
- `tb/pending` does not exist: no bench miss is open.
- as at release 1.0, each in `signoff/pending` with its figure and cause,
  neither a check of the sign-off command nor a target of the
  requirements: the read-back of the top's hand-off Liberty on
  `core_rst_n` (-1.904 ns at the slow corner on release 1.0's views,
  `runs/view_derates.rst`), and the stricter antenna deck's 2 markers
  over 220 (worst 242.2, inside slice 0 by its pin edge), which the ECO's
  GDS shows unchanged (`runs/excerpts/bsa_top_def_state_antenna_probe.txt`,
  `runs/antenna_trial.rst`). Both are of release 1.0's and 1.1's layouts
  and are to be measured again on release 2.0's.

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

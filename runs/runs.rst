Runs
====

One row per run that decided something. Timing is setup at the slow
corner (1.08 V, 125 C) with 5% OCV and the stated uncertainty; before a
clock tree exists, clocks are ideal. Hold, overflow and DRC are given once
the stage that measures them has run.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - synth-1
     - both
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - 178,927 / 472,414
     - First synthesis and the slice size
   * - place-1
     - bsa_top
     - placement
     - -0.98
     - --
     - --
     - --
     - --
     - --
     - Placement at both levels
   * - place-2
     - bsa_slice
     - placement
     - -0.185
     - -2.108
     - --
     - --
     - --
     - 225,212
     - Placement at both levels
   * - place-2
     - bsa_top
     - placement
     - -0.394
     - -17.687
     - --
     - --
     - --
     - 604,701
     - Placement at both levels
   * - bench-n5
     - both
     - RTL bench
     - --
     - --
     - --
     - --
     - --
     - --
     - Drain wait and lossless N = 5
   * - slice-route-1
     - bsa_slice
     - global route
     - --
     - --
     - --
     - 4,235
     - --
     - --
     - Slice clock tree, routing and first sign-off
   * - slice-final
     - bsa_slice
     - GDS, full sign-off
     - -0.511
     - -4.301
     - +0.021
     - 0
     - 0
     - 263,137
     - Slice clock tree, routing and first sign-off
   * - top-route-1
     - bsa_top
     - global route
     - --
     - --
     - --
     - 3,392
     - --
     - 586,057
     - Top routing
   * - slice-eco-2
     - bsa_slice
     - GDS
     - -0.174
     - --
     - --
     - 0
     - 0
     - --
     - Slice ECO at sign-off's RC
   * - slice-eco-3
     - bsa_slice
     - GDS
     - -3.402
     - --
     - --
     - 0
     - 0
     - --
     - Slice ECO at sign-off's RC
   * - slice-eco-4
     - bsa_slice
     - GDS, full sign-off
     - +0.062
     - 0
     - +0.032
     - 0
     - 0
     - 648,458 with memories
     - Slice ECO at sign-off's RC
   * - top-route-2
     - bsa_top
     - detailed route, iteration 8 (running)
     - -0.423 (global route)
     - --
     - +0.021 (global route)
     - 0
     - 1,354 (router, iteration 8)
     - --
     - Top routing
   * - top-route-3
     - bsa_top
     - detailed route, iteration 11 (stopped)
     - -0.423 (global route)
     - --
     - +0.021 (global route)
     - 0
     - 863 (router, iteration 10)
     - --
     - Top routing
   * - slice-patch
     - bsa_slice
     - GDS, full sign-off: SIGNOFF PASS
     - +0.061
     - 0
     - +0.032
     - 0
     - 0
     - 263,413
     - Slice electrical patch
   * - top-route-4
     - bsa_top
     - global route (memories at the band's edges)
     - -0.008 (global route)
     - -0.014
     - -0.072 (global route)
     - 0
     - --
     - --
     - Top routing
   * - top-route-4
     - bsa_top
     - detailed route: 0 violations after 8 iterations, then antenna diodes and fill
     - --
     - --
     - --
     - 0
     - 0 (router)
     - --
     - Top routing
   * - top-signoff-1
     - bsa_top
     - full sign-off on the layout from detailed routing: SIGNOFF FAIL
     - -1.122
     - -10.85
     - +0.014 (flat -0.315)
     - 0
     - 0
     - 737,352
     - Top routing
   * - top-eco-1
     - bsa_top
     - ECO: detailed routing refused extraction's jumpers three times
     - -0.454 (flow, after repair)
     - --
     - --
     - --
     - --
     - --
     - Top routing
   * - top-eco-2
     - bsa_top
     - ECO: 1,964 nets rerouted; DRT-0206 checkConnectivity, 4,593 nets open
     - -0.454 (flow, after repair)
     - --
     - --
     - --
     - 758 (router, iteration 3)
     - --
     - Top routing

   * - top-eco-3
     - bsa_top
     - ECO with parasitics from its own extraction session, on the layout of top-route-4: 1,344 changed nets routed to 0 violations (29 minutes), two antenna rounds (16 nets, 27 diodes; 3 nets, 6 diodes); stopped in the second round's routing when the new clock tree superseded this layout
     - -0.454 (flow, after repair)
     - --
     - --
     - --
     - 0 (router, after the repair)
     - --
     - Top clock balance
   * - top-cts-2
     - bsa_top
     - clock tree with gated branches balanced (110 buffers in front of gates, 5 more a slice branch), global route
     - 0.000 (global route, after repair)
     - 0.000
     - +0.013 (global route)
     - 0
     - --
     - --
     - Top clock balance
   * - top-route-5
     - bsa_top
     - detailed route of top-cts-2: 0 violations after 9 iterations (24,553 to 0), one antenna round, fill; 48 minutes
     - -1.049 (extracted, before the ECO)
     - --
     - -0.032 (flow, before the ECO)
     - 0
     - 0 (router)
     - --
     - Top clock balance
   * - top-final-1
     - bsa_top
     - ``make final``: ECO with its own extraction session (1,158 nets rerouted to 0 violations, one antenna round), patch (no driver in its margins), final, GDS
     - -0.639
     - -2.685
     - -0.014 (flow, fast, test ports free)
     - 0
     - 0 (router)
     - 735,097
     - Top clock balance
   * - slice-signoff-2
     - bsa_slice
     - full sign-off on the slice rebuilt byte for byte and streamed without dates: SIGNOFF PASS (28 checks)
     - +0.061
     - 0
     - +0.032
     - 0
     - 0
     - 263,413
     - Top clock balance
   * - top-signoff-2
     - bsa_top
     - full sign-off on the layout of top-final-1: SIGNOFF OPEN, 29 checks pass, slack open (setup 6 endpoints, hold 1); recorded in signoff.csv
     - -0.639
     - -2.685
     - -0.003 (fast); flat the same
     - 0
     - 0
     - 735,097
     - Top clock balance
   * - slice-final-3
     - bsa_slice
     - rebuilt from the clock tree: a buffer for each of 4 registers hung a level early, 241 diodes beside the gates behind the input pins; route 0 violations, ECO, patch (9 drivers), final, GDS; rebuilt again byte for byte after the ECO's port fix
     - +0.165
     - 0
     - +0.033 (flow, fast)
     - 0
     - 0 (router)
     - 264,627
     - Header path, slice-edge antennas and the second build
   * - slice-signoff-3
     - bsa_slice
     - full sign-off on slice-final-3: SIGNOFF PASS (28 checks), IR drop 0.11%, power 31.0 mW, clock skew 0.195 ns; recorded in signoff.csv
     - +0.165
     - 0
     - +0.054
     - 0
     - 0
     - 264,627
     - Header path, slice-edge antennas and the second build
   * - top-patch-probe
     - bsa_top
     - the patch stage's new hold step on a copy of top-final-1's ECO database: one delay cell in front of req_wdata[2]_reg, 2 nets routed again in 38 minutes to 0 violations
     - --
     - --
     - -0.014 to +0.090 at that endpoint (flow, fast, extracted)
     - --
     - 0 (router)
     - --
     - Header path, slice-edge antennas and the second build
   * - top-final-2
     - bsa_top
     - ``make final`` from synthesis with change C1 and the views of slice-final-3: route 25,802 to 0 violations in 8 iterations and two antenna rounds (84 minutes); ECO (stopped once on an input port in its capacitance margin, fixed): 105 cells sized up, 20 hold buffers, 1,262 nets routed again to 0 violations; patch (stopped once the same way, fixed): one memory output buffered, 2 nets routed again; final, GDS
     - +0.057 (flow)
     - 0
     - +0.024 (flow, fast, test ports free)
     - 0
     - 0 (router)
     - 737,579
     - Header path, slice-edge antennas and the second build
   * - top-signoff-3
     - bsa_top
     - full sign-off on the layout of top-final-2 (12 cores, 75 minutes): SIGNOFF PASS, 30 checks; IR drop 0.35%, power 149.1 mW; recorded in signoff.csv; flat skew 0.856 ns slow and utilization 50.6% fail in the project's own checks
     - +0.057
     - 0
     - +0.002 (fast); flat +0.000
     - 0
     - 0
     - 737,579
     - Header path, slice-edge antennas and the second build
   * - top-cts-trials
     - bsa_top
     - tree step on the new outline's placement, six leaf arrangements (record); trial 6 built: gate copies of about four registers, top sinks 3.173 to 3.496 ns nominal at placement
     - 0.000 (after repair)
     - 0
     - +0.050 (flow)
     - --
     - --
     - --
     - Outline at 52%, leaf-level clock gates and the third build
   * - top-place-d75
     - bsa_top
     - placement at density 0.75: entries over 613 um instead of 814; global route without overflow, but the antenna repair's diodes could not be legalized (DPL-0036 on seven u_distributor.data_q registers); also the first attempt of the third build, stopped there
     - -0.597 (grt, before repair)
     - -6.798
     - --
     - 0
     - --
     - --
     - Outline at 52%, leaf-level clock gates and the third build
   * - top-place-d70
     - bsa_top
     - placement at density 0.70, scratch: entries over 683 um; global route without overflow, antennas 116 to 0; not built further
     - -0.764 (grt, before repair); 0.000 after
     - -6.714
     - +0.050 (flow)
     - 0
     - --
     - --
     - Outline at 52%, leaf-level clock gates and the third build
   * - slice-signoff-4
     - bsa_slice
     - full sign-off of the slice as rebuilt by the third build (byte for byte the layout of slice-final-3), with the die-area goal: SIGNOFF PASS, 29 checks
     - +0.165
     - 0
     - +0.054
     - 0
     - 0
     - 264,630
     - Outline at 52%, leaf-level clock gates and the third build
   * - slice-release-1
     - bsa_slice
     - signoff run --release on the same slice: SIGNOFF PASS, 30 checks (record included)
     - +0.165
     - 0
     - +0.054
     - 0
     - 0
     - 264,630
     - Outline at 52%, leaf-level clock gates and the third build
   * - top-final-3
     - bsa_top
     - third build, make final from the new outline with the leaf-level clock tree (slice unchanged): route 0 violations after three antenna rounds (about 100 minutes), ECO from -1.105 ns, GDS; flow's final setup -0.529 ns on the gate copies' enable, 5 fanout misses from diodes; flat skew 0.677 ns slow
     - -0.529
     - -4.339
     - +0.083 (slow), +0.005 (fast)
     - 0
     - 0 (router)
     - 720,564
     - Outline at 52%, leaf-level clock gates and the third build
   * - top-signoff-4
     - bsa_top
     - full sign-off on the layout of top-final-3 (12 cores, 72 minutes): SIGNOFF FAIL, 28 checks pass (goals with the die area, DRC, LVS, routing, antenna, electrical, IR 0.37%, power 153.9 mW, clocks but for slew); slack fails (-0.529 ns, 15 endpoints) and clocks fails on the typical corner's clock slew (255.1 ps against 150); recorded in signoff.csv
     - -0.529
     - -4.339
     - +0.029 (fast)
     - 0
     - 0
     - 720,564
     - Outline at 52%, leaf-level clock gates and the third build
   * - slice-signoff-5
     - bsa_slice
     - full sign-off of the slice rebuilt from its tree by the fourth build's flow (byte for byte the layout of slice-final-3), with the scan ports budgeted at 12 ns in shift: SIGNOFF PASS, 29 checks
     - +0.165
     - 0
     - +0.054
     - 0
     - 0
     - 264,630
     - Two-stage leaves and the fourth build
   * - top-final-4
     - bsa_top
     - fourth build, make final from the tree step with two-stage leaves (slice unchanged byte for byte), 12 threads: route 0 violations after two antenna rounds (59 minutes), ECO from -1.010 ns (71 minutes), patch sized up two drivers over 0.75 ns on the one setup miss left (-0.573 ns), GDS; flow's final setup +0.068 ns, hold +0.044 ns (fast) with the test ports held as each mode holds them; flat skew 0.498 ns slow, 0.255 ns fast
     - +0.068
     - 0
     - +0.222 (slow), +0.044 (fast)
     - 0
     - 0 (router)
     - 733,248
     - Two-stage leaves and the fourth build
   * - top-signoff-5
     - bsa_top
     - full sign-off on the layout of top-final-4 (10 cores, 72 minutes): SIGNOFF PASS, 30 checks, goals included; setup +0.068 ns (func, slow), hold +0.040 ns (fast), clock slew 97.9 ps at typical (no pin over 150), IR 0.40%, power 154.7 mW, coverage 98.7% / 98.8%; recorded in signoff.csv. A first start of this run was stopped after three minutes, since its pending rows for slack and clocks no longer had a miss under them (both checks passed), and restarted without them
     - +0.068
     - 0
     - +0.040 (fast)
     - 0
     - 0
     - 733,250
     - Two-stage leaves and the fourth build
   * - slice-release-2
     - bsa_slice
     - signoff run --release on the slice of the fourth build (the layout of slice-final-3) with the scan ports budgeted at 12 ns in shift: SIGNOFF PASS, 30 checks (record included)
     - +0.165
     - 0
     - +0.054
     - 0
     - 0
     - 264,630
     - Two-stage leaves and the fourth build
   * - top-release-1
     - bsa_top
     - signoff run --release on the layout of top-final-4 (10 cores, 71 minutes): SIGNOFF PASS, 31 checks (record included); at release only the design's own twelve runs count: coverage 98.7% / 98.5%, mutants 27 of 30 and 16 of 20 (survivor 90 stands, as listed in Huia-BSA verification)
     - +0.068
     - 0
     - +0.040 (fast)
     - 0
     - 0
     - 733,250
     - Two-stage leaves and the fourth build
   * - top-views-1
     - bsa_top
     - the top's hand-off Liberty rewritten from the flat netlists and parasitics of top-signoff-5 (scripts/derate_view.tcl, about 200 s per corner): input checks with the 5% derates, output delays at the flat nominal delay, both without the ports' drivers; make handoff-readback 1 of 21 port checks off at each corner (core_rst_n, -1.904 ns slow), from 17 of 21 (slow) and 12 of 21 (fast)
     - --
     - --
     - --
     - --
     - --
     - --
     - Derates in the top's timing view
   * - slice-antenna-trial
     - bsa_slice
     - rebuilt from the clock tree of the fourth build with each input diode abutting its gate (241 of 241), 3 threads: route, ECO, patch, final, GDS; top GDS streamed from top-final-4's DEF with this slice: stricter antenna probe 0 markers over 220 (2 before), worst 214.0 on a top gate (242.2 before); one new slew miss of 0.93 ns at a memory input after the patch's route; not signed off
     - +0.364
     - 0
     - +0.039 (flow, fast)
     - 0
     - 0 (router)
     - 264,658
     - Input diodes abutting their gates
   * - release-1.0
     - both
     - make -j2 signoff SIGNOFF_ARGS=--release on a clean clone of b04e86e (4 h 52 min): both levels rebuilt to GDS byte for byte as the fourth build (34 stage outputs and views compared), sign-off at release and make check-own pass; make handoff, check-slice-budgets and pin-tables pass at d7b5e2d; handoff-readback 1 of 21 off (core_rst_n), as pending. A first start with --release --record stopped at the slice's sign-off, which refuses the pair
     - +0.068
     - 0
     - +0.040 (fast)
     - 0
     - 0
     - 264,630 / 733,250
     - Release 1.0
   * - slice-release-3
     - bsa_slice
     - signoff run --release inside the release run: SIGNOFF PASS, 29 checks; lock not applicable, since the clone had no lock folder beside it
     - +0.165
     - 0
     - +0.054
     - 0
     - 0
     - 264,630
     - Release 1.0
   * - slice-release-4
     - bsa_slice
     - the same run again with the lock folder linked beside the clone and its own --out (451 s): SIGNOFF PASS, 30 checks, lock included
     - +0.165
     - 0
     - +0.054
     - 0
     - 0
     - 264,630
     - Release 1.0
   * - top-release-2
     - bsa_top
     - signoff run --release inside the release run (10 cores, 79 minutes): SIGNOFF PASS, 31 checks, lock and goals included; coverage 98.7% / 98.5%, mutants 27 of 30 and 16 of 20
     - +0.068
     - 0
     - +0.040 (fast)
     - 0
     - 0
     - 733,250
     - Release 1.0
   * - release-1.1-base
     - both
     - make -j2 final on a clean clone of b5040d0 with an empty build folder (3 h 44 min): release 1.0's stages at both levels; slice GDS, netlist, LEF and Liberty and top GDS and netlist equal release 1.0's manifest checksums
     - --
     - --
     - --
     - 0
     - 0
     - 264,630 / 733,250
     - Release 1.1
   * - def-state-dry-1
     - bsa_top
     - ECO edit session on the released route database (3 threads), before the final database existed: splice, placement and incremental route work, 490 nets routed again, detailed routing from 2,589 to 0 violations in about 70 minutes; stopped in its antenna round when the release run needed the cores
     - --
     - --
     - --
     - 0
     - 0
     - --
     - Definition state ECO
   * - slice-release-5
     - bsa_slice
     - signoff run --release inside the release run at 8711263, lock beside the clone: SIGNOFF PASS, 30 checks
     - +0.165
     - 0
     - +0.054
     - 0
     - 0
     - 264,630
     - Release 1.1
   * - def-state-1
     - bsa_top
     - ECO stage inside the release run at 8711263 (12 threads): edit session routed to 0 violations (2,029 s, one antenna round, 7 diodes); sizing session stopped on an input port in its driver list (no pin smp_data[56]); its routed database read -0.345 ns on released read paths (reg_rdata[7]), the select's address loads on the bridge's address registers (0.114 pF on definition_word[1])
     - -0.345 (read path, flow)
     - --
     - --
     - 0
     - 0
     - --
     - Definition state ECO
   * - slice-release-6
     - bsa_slice
     - signoff run --release inside the release run at 6520a95: SIGNOFF PASS, 30 checks
     - +0.165
     - 0
     - +0.054
     - 0
     - 0
     - 264,630
     - Release 1.1
   * - def-state-2
     - bsa_top
     - ECO stage inside the release run at 6520a95 (12 threads): buffers beside the released address drivers; 180 cells added (137 patch, 43 buffers), none removed, resized or moved, 490 nets with new pins, 807 rerouted, 0 DRC, one antenna round (6 diodes), no driver to size; read path +0.121 ns and select +2.677 ns (flow, slow); the configuration's sign-off was stopped two minutes in to add its goals
     - +0.121 (read path, flow)
     - --
     - +0.043 (fast, flow)
     - 0
     - 0
     - --
     - Definition state ECO
   * - slice-release-7
     - bsa_slice
     - signoff run --release inside the release run at 8fd18a0: SIGNOFF PASS, 30 checks
     - +0.165
     - 0
     - +0.054
     - 0
     - 0
     - 264,630
     - Release 1.1
   * - top-def-state-release-1
     - bsa_top
     - signoff run --release on bsa_top_def_state inside the release run at 8fd18a0 (12 cores, 67 minutes): SIGNOFF FAIL, 29 passed (frozen with 180 cells added, 0 removed, resized or moved, 807 nets rerouted; goals; equiv; rtl; coverage 98.7% / 98.5%; mutants 27 of 30 and 16 of 20; clock slew 97.9 ps; IR 0.25%); failed lvs (inside/bsa_slice) and levels, since make started the slice's run beside it, and record (no row yet); power 30.7 mW without the slices for the same reason
     - +0.045
     - 0
     - +0.039 (fast)
     - 0
     - 0
     - 737,586
     - Definition state ECO, Release 1.1
   * - check-own-def-state-1
     - both
     - make check-own, slice-budgets, check-slice-budgets, check-own-bad and check-slice-budgets-bad in the release clone on the ECO layout and the export of top-def-state-release-1: all pass, every bad input rejected; flat setup +0.045 ns (func slow), hold +0.054 ns (fast), insertion 3.692 / 1.609 ns, skew 0.497 / 0.255 ns, hold buffers 2.44% / 0.77%, 17,078 flops on 12 chains, least slice budget margin 0.052 ns
     - +0.045
     - 0
     - +0.054 (fast)
     - --
     - --
     - --
     - Release 1.1
   * - handoff-def-state-1
     - both
     - make handoff and make handoff-readback in the release clone on def-state-2 and the export of top-def-state-release-1: 25 files (runs/excerpts/handoff_manifest_def_state.csv); the slice's GDS, LEF, Liberty, netlist and budgets equal release 1.0's checksums; read-back 1 of 21 port checks off at each corner, core_rst_n -1.904 ns slow and -0.385 ns fast, as at release 1.0 (pending)
     - --
     - --
     - --
     - --
     - --
     - --
     - Release 1.1
   * - top-def-state-record-1
     - bsa_top
     - signoff run --record on bsa_top_def_state in the release clone at 8fd18a0, after the slice's run had ended (12 cores, 67 minutes): SIGNOFF PASS, 31 checks, lvs and levels included; figures as top-def-state-release-1, power 154.8 mW with the slices; row written to runs/signoff.csv
     - +0.045
     - 0
     - +0.039 (fast)
     - 0
     - 0
     - 737,586
     - Definition state ECO, Release 1.1
   * - release-1.1-run
     - both
     - make -j2 signoff SIGNOFF_ARGS=--release on a clean clone of 57758dc with an empty build folder and the lock beside it (6 h 3 min): release 1.0's stages at both levels (slice GDS, netlist, LEF and Liberty and top netlist equal release 1.0's manifest checksums), the ECO, the sign-off command at release on the slice and then on the ECO configuration, make check-own and the slice budgets; make final afterwards streamed the base top's GDS (13 s), equal to release 1.0's checksum
     - --
     - --
     - --
     - 0
     - 0
     - 264,627 / 737,586
     - Release 1.1
   * - slice-release-8
     - bsa_slice
     - signoff run --release inside release-1.1-run, lock beside the clone: SIGNOFF PASS, 30 checks
     - +0.165
     - 0
     - +0.054
     - 0
     - 0
     - 264,627
     - Release 1.1
   * - def-state-3
     - bsa_top
     - ECO stage inside release-1.1-run (12 threads; edit 2,747 s): GDS and final netlist equal def-state-2's byte for byte; 180 cells added, none removed, resized or moved, 807 nets rerouted, 0 DRC
     - +0.121 (read path, flow)
     - --
     - +0.043 (fast, flow)
     - 0
     - 0
     - --
     - Release 1.1
   * - top-def-state-release-2
     - bsa_top
     - signoff run --release on bsa_top_def_state inside release-1.1-run, after the slice's run (12 cores, 88 minutes): SIGNOFF PASS, 32 checks, lock, frozen, goals, lvs, levels and record included; coverage 98.7% / 98.5%, mutants 27 of 30 and 16 of 20, clock slew 97.9 ps, IR 0.40%, power 154.8 mW with the slices
     - +0.045
     - 0
     - +0.039 (fast)
     - 0
     - 0
     - 737,586
     - Release 1.1
   * - check-own-def-state-2
     - both
     - make check-own, make slice-budgets and make check-slice-budgets inside release-1.1-run on def-state-3 and the export of top-def-state-release-2 (10 minutes): all pass with the figures of check-own-def-state-1; flat setup +0.045 ns (func slow), hold +0.054 ns (fast), insertion 3.692 / 1.609 ns, skew 0.497 / 0.255 ns, hold buffers 2.44% / 0.77%, 17,078 flops on 12 chains, least slice budget margin 0.052 ns; then make check-own-bad and make check-slice-budgets-bad in the same clone: every bad input rejected
     - +0.045
     - 0
     - +0.054 (fast)
     - --
     - --
     - --
     - Release 1.1
   * - density-def-state-1
     - bsa_top
     - make density-probe DENSITY_GDS=build/bsa_top_def_state/final.gds in the release clone on def-state-3's GDS (2 threads, 10 min): every metal layer under the kit's minimums (Metal2 21.75%, Metal5 10.32%, TopMetal1 9.88%), the same rule markers as release 1.0 (runs/excerpts/bsa_top_def_state_density.txt)
     - --
     - --
     - --
     - --
     - --
     - --
     - Release 1.1
   * - handoff-def-state-2
     - both
     - make handoff and make handoff-readback in the release clone after release-1.1-run, on def-state-3 and the export of top-def-state-release-2: every file of the manifest equals handoff-def-state-1's checksum but the six SPEF files (dated header); read-back 1 of 21 port checks off at each corner, core_rst_n -1.904 ns slow and -0.385 ns fast, as at release 1.0 (pending)
     - --
     - --
     - --
     - --
     - --
     - --
     - Release 1.1
   * - spare-trial-1
     - bsa_top
     - placement with release 1.1's slice views, first spare stage: the six west-channel groups snapped into the band (22.1 um rows shorter than the 24 um cluster)
     - --
     - --
     - --
     - --
     - --
     - --
     - Release 2.0
   * - spare-trial-2
     - bsa_top
     - placement, clusters fitted to the row: three spare flops upsized to sg13g2_sdfrbpq_2 on hops of 229 to 355 um; cells up to 164.8 um from a spare
     - 0.000
     - 0
     - --
     - --
     - --
     - --
     - Release 2.0
   * - fifth-build
     - bsa_slice
     - final and views, 28 spare groups (tiles of 135 um): flow setup +0.197 ns, fast hold +0.047 ns; spare check passes on the placement (145.7 um) and fails from the tree on (157.1 um, a delay cell moved three rows); the top's placement stopped when the spare stage was edited during the run
     - +0.197
     - 0
     - +0.047 (fast)
     - 0
     - 0
     - --
     - Release 2.0
   * - slice-spares-1
     - bsa_slice
     - signoff run --record on fifth-build: SIGNOFF PASS, 29 checks, hold +0.022 ns; the row it wrote to runs/signoff.csv was taken back, since the build was superseded
     - +0.197
     - 0
     - +0.022
     - 0
     - 0
     - 269,980
     - Release 2.0
   * - sixth-build
     - both
     - slice global route stopped on one Metal5 overflow at bank 1's strip mouth (GRT-0116), and its ECO stage on the same edge: 100 rerouting rounds clear both; slice final setup +0.363 ns, fast hold +0.033 ns, spare check passes on every stage (140.8 um); top placed (52.9%), tree and global route without overflow, hold -0.080 ns after repair; top spare check fails (spare_11_flop upsized, cells up to 157.7 um from a spare); stopped in the top's route
     - 0.000
     - 0
     - -0.080
     - 0
     - --
     - --
     - Release 2.0
   * - slice-record-2.0-1
     - bsa_slice
     - signoff run --record on sixth-build's slice: SIGNOFF PASS, 29 checks, 31.26 mW; its row in runs/signoff.csv stands until the seventh build's slice is recorded
     - +0.363
     - 0
     - +0.042
     - 0
     - 0
     - 271,000
     - Release 2.0
   * - seventh-build
     - both
     - spares set on free sites and FIRM before legalization, regions less their macros (82 top groups), splice ahead of the nearest chain flop; slice ECO stage stopped on RSZ-0074, mended by routing the edited nets again; slice final setup +0.111 ns, fast hold +0.016 ns, spare check passes on every slice stage (135.9 um) and on the top's placement (136.7 um); top in detailed route when the session ended
     - +0.111
     - 0
     - +0.016 (fast)
     - 0
     - 0
     - --
     - Release 2.0
   * - slice-spares-7
     - bsa_slice
     - signoff run --record on seventh-build's slice: SIGNOFF FAIL, drc and lvs on a GDS streamed after the run started (stale), electrical on one memory input slew (B_DIN[24], 0.721 of 0.595 ns) and one capacitance (read_word[28]_reg/Q, 308.6 of 300 fF); its row in runs/signoff.csv was taken back
     - +0.111
     - 0
     - +0.025
     - 0
     - --
     - 271,330
     - Release 2.0
   * - slice-spares-7b
     - bsa_slice
     - signoff run on seventh-build's slice with its own GDS (--out build/signoff_check): SIGNOFF FAIL, 28 passed; drc and lvs pass; electrical fails as in slice-spares-7; record fails on setup slack (0.111 ns against the sixth build's recorded 0.363 ns); both in signoff/pending
     - +0.111
     - 0
     - +0.025
     - 0
     - 0
     - 271,330
     - Release 2.0
   * - eighth-build
     - bsa_slice
     - seventh-build's ECO database through the patch stage in rounds: round 1 buffered or sized 5 drivers, round 2 sized the two it had left over their limits (B_DIN[24] 0.72 ns, read_word[28]_reg/Q 0.31 pF), round 3 found none; final setup +0.110 ns, slow hold +0.141 ns, fast hold +0.014 ns in the flow
     - +0.110
     - 0
     - +0.014 (fast)
     - 0
     - 0
     - --
     - Release 2.0
   * - slice-record-2.0-2
     - bsa_slice
     - signoff run --record on eighth-build's slice (--out build/signoff_slice8): 28 passed, electrical and record failing only on their pending rows, which nothing failed under any more (rows removed); the 16 figures it wrote to runs/signoff.csv are the slice's record for release 2.0
     - +0.110
     - 0
     - +0.024
     - 0
     - 0
     - 271,338
     - Release 2.0
   * - slice-signoff-2.0-3
     - bsa_slice
     - signoff run on eighth-build's slice (--out build/signoff_slice8b): SIGNOFF PASS, 30 checks, record among them (18 figures within their windows); 31.23 mW
     - +0.110
     - 0
     - +0.024
     - 0
     - 0
     - 271,338
     - Release 2.0
   * - eighth-build-top
     - bsa_top
     - make bsa_top-final bsa_top-views on eighth-build's slice views (5 h 7 min to final: detailed route 2 h 2 min, ECO 2 h 31 min): placed 52.9%, spare check passing at placement, tree and global route; detailed route setup -1.486 ns; ECO and patch rounds (round 2 found none) to setup -0.801 ns at reg_rdata[7]_reg, a DEF_STATE read select with a 0.93 ns hold cell on its fanout trunk and 0.35 ns early capture clock; 12 fanout buffers over 8 loads; not signed off
     - -0.801
     - -10.72
     - +0.010 (fast)
     - 0
     - 0
     - --
     - Release 2.0
   * - eighth-build-top-patch
     - bsa_top
     - eighth-build-top's ECO database through the patch stage of 1b647e3 (make bsa_top-final bsa_top-views; round 1 1,295 s): hold27772 moved off the DEF_STATE select trunk in front of 8 A_BM inputs of u_def_lo, hdr_word1[0]_reg and hdr_word0[14]_reg placed beside their gates without their wire-buffer strings, 10 slow drivers buffered; round 2 sized 4 drivers, round 3 found none; flow final setup -0.023 ns only on scan_en to a clock gate's SCE, a path no sign-off mode has, worst register path +0.02 ns; spare check passing
     - -0.023
     - -0.023
     - +0.010 (fast)
     - 0
     - 0
     - --
     - Release 2.0
   * - top-record-2.0-1
     - bsa_top
     - signoff run --record on eighth-build-top-patch: SIGNOFF FAIL, 25 passed; slack and electrical failing only on their pending rows (setup +0.021 ns, hold +0.040 ns); clocks failing on 394 ps clock slew at the typical corner (limit 150 ps) at the two moved registers, 12 of 7,422 clock pins; grid failing and ir in error on the revision unit's 16 tie cells, whose supply pins were on no net; its figures not kept in runs/signoff.csv
     - +0.021
     - 0
     - +0.040
     - 0
     - 0
     - 760,569
     - Release 2.0
   * - eighth-build-top-patch-2
     - bsa_top
     - eighth-build-top's ECO database through the patch stage of 42d0455 (clock buffers every 500 um to a moved register, supply pins of dont_touch cells joined at the final stage): round 1 1,223 s, round 2 1,198 s (four drivers sized), round 3 none; flow final setup -0.031 ns only on scan_en to a clock gate's SCE, worst register path +0.02 ns, fast hold +0.012 ns
     - -0.031
     - -0.031
     - +0.012 (fast)
     - 0
     - 0
     - --
     - Release 2.0
   * - top-record-2.0-2
     - bsa_top
     - signoff run --record on eighth-build-top-patch-2 (-j 12, about 1 h 35 min, routing check 5,191 s): SIGNOFF FAIL, 28 passed, slack and electrical failing only on their pending rows, removed while it ran (d9fed04); clocks, grid and ir pass; 156.74 mW; the 16 figures it wrote are the top's record in runs/signoff.csv
     - +0.016
     - 0
     - +0.023
     - 0
     - 0
     - 760,658
     - Release 2.0
   * - top-check-2.0-3
     - bsa_top
     - signoff run --only slack,electrical on eighth-build-top-patch-2 with the rows removed (--out build/signoff_top_check): both pass, SIGNOFF PARTIAL
     - +0.016
     - 0
     - +0.023
     - --
     - --
     - --
     - Release 2.0
   * - check-own-2.0-1
     - both
     - make check-own, make slice-budgets check-slice-budgets and make antenna-probe on eighth-build-top-patch-2 and the eighth build's slice: flat clock skew at the slow corner 0.903 ns against 0.6 ns (FAIL; 0.615 ns in a probe without the two moved registers); flat timing, hold buffers, TopMetal2, scan shift, utilization, four-state reset, spare check and slice budgets pass; antenna probe worst 362.4 (4 over 220 per layer)
     - +0.016 (flat)
     - 0
     - +0.023 (flat)
     - --
     - --
     - --
     - Release 2.0
   * - func-mem-reset-old
     - bsa_top
     - signoff run --only design,bench on a copy of the tree whose bsa_matcher.v and bsa_bridge_core.v keep the resets of the definition memories' address, data and mask registers, with the new assertion and bench: bench 14 of 16, reset_core and reset_both failing the assertion (address 00, was 34); the check is seen to fail
     - --
     - --
     - --
     - --
     - --
     - --
     - Release 2.0
   * - func-mem-reset-1
     - bsa_top
     - signoff run --only lock,design,bench,coverage,mutants on the change of 54e7e33: all pass, coverage 98.7% of lines and 98.5% of branches, mutants 90% and 80% by the design's own bench; four-state reset passes
     - --
     - --
     - --
     - --
     - --
     - --
     - Release 2.0
   * - slice-rebuild-2.0
     - bsa_slice
     - make bsa_slice-views from an empty build folder on a new machine (8 threads, about 27 min to views); flow final setup +0.110 ns, slow hold +0.141 ns, fast hold +0.014 ns, as the eighth build; its patch rounds insert no hold cell
     - +0.110
     - 0
     - +0.014 (fast)
     - 0
     - 0
     - --
     - Release 2.0
   * - slice-signoff-2.0-4
     - bsa_slice
     - signoff run on slice-rebuild-2.0 (-j 3): SIGNOFF PASS, 30 checks, record 18 of 18 figures within their windows; 31.24 mW
     - +0.110
     - 0
     - +0.024
     - 0
     - 0
     - --
     - Release 2.0
   * - hold-check-2.0-1
     - bsa_slice
     - make check-hold-buffers with every hold cell counted by stage, on slice-rebuild-2.0: 410 cells (tree 389, global route 16, ECO 5, patch none), 2.47% of cell area, PASS; its bad input of patch-stage hold cells at 12% fails it (14.17%), which the check before the change passed (2.17%)
     - --
     - --
     - --
     - --
     - --
     - --
     - Release 2.0
   * - ninth-build-top-1
     - bsa_top
     - make bsa_top-final bsa_top-views on the change of 54e7e33 (stopped in detailed route): placed 52.8%, tree stage setup met; global route setup -0.664 ns on u_drain_sequencer.pick_onehot[12]_reg/D through a string of 40 single-load rebuffer cells that the tree stage's repair had made
     - -0.664
     - -0.664
     - +0.015
     - 0
     - --
     - --
     - Release 2.0
   * - strings-probe-1
     - bsa_top
     - probe on ninth-build-top-1's tree stage database (6 threads): the string removed, setup from -0.547 ns to met (the endpoint +0.77 ns), the repair run again made no new string, hold +0.044 ns; the rule went into the flow (32db17b)
     - met
     - 0
     - +0.044
     - --
     - --
     - --
     - Release 2.0
   * - ninth-build-top
     - bsa_top
     - make bsa_top-final bsa_top-views from the tree stage with the flow of 32db17b (12 threads): tree with no rebuffer string; global route setup -0.009 ns (counter_block[0].value[28]), hold -0.058 ns (u_distributor.data_q[54]), no overflow; detailed route 7,232 s, no violation; on its own extraction setup -1.199 ns (recovery at sample_data[85]_reg/RESET_B, a reset fanout buffer at 0.336 pF and 2.12 ns of slew), TNS -44.2 ns, hold -0.034 ns; the session stopped in the ECO stage
     - -1.199
     - -44.2
     - -0.034
     - 0
     - 0
     - --
     - Release 2.0
   * - route-clock-probe-9
     - both
     - probe: scripts/clock_report.tcl on ninth-build-top's routed netlist and extraction with the slice's sign-off netlist and parasitics (not a project check): slow insertion 3.931 ns, skew 0.713 ns (u_distributor.data_q[7]_reg/CLK latest, spare_69_flop/CLK earliest at 3.064 ns); fast insertion 1.669 ns, skew 0.333 ns
     - --
     - --
     - --
     - --
     - --
     - --
     - Release 2.0
   * - ninth-build-top-eco
     - bsa_top
     - make bsa_top-final bsa_top-views again in a new session, from the ECO stage (14,435 s): 35 buffers on 29 nets, setup -0.068 ns on global routes with the test ports free, 9 hold cells (+0.051 ns), 1,901 nets routed again, three antenna rounds (57, 3, 2 nets; 108, 6, 2 diodes) each with a detailed route of the whole top (85, 79, 29, 28 min), 2 antenna nets left in the flow's check, no routing violation; the patch stage's first round found setup -0.553 ns at u_drain_sequencer.overrun[6]_reg/D behind fanout buffers at 1.3 to 1.7 ns of slew
     - -0.553
     - --
     - -0.028 (fast)
     - 0
     - 0
     - --
     - Release 2.0
   * - antenna-gate-probe-1
     - bsa_top
     - probe on ninth-build-top-eco's database (12 threads): one sg13g2_antennanp beside each of the two gates over the antenna ratio (_21545_/A1, Metal3 260.9; entry_block[26] clock gate GATE, Metal4 365.2), the two nets routed again (24 min 45 s): no antenna net left; the patch stage's first round, which had put diodes on the same nets again, was stopped, and the patch stage now places such diodes
     - --
     - --
     - --
     - --
     - 0
     - --
     - Release 2.0
   * - ninth-build-top-patch
     - bsa_top
     - make bsa_top-final bsa_top-views with the patch stage of fd8de51 on ninth-build-top-eco's database: round 1 (3,419 s) 12 drivers, 1 hold cell, a diode beside each of the two gates over the antenna ratio, 27 nets routed again, no antenna net left; round 2 none; on the final database with its own extraction and the test ports held as in sign-off's modes (probe) setup +0.139 ns (hdr_word0[17]_reg/D), hold +0.044 ns (fast); the flow's report with the ports free -0.221 ns only on scan_en to clock gates' SCE; views written; not yet signed off
     - +0.139
     - 0
     - +0.044 (fast)
     - 0
     - 0
     - 756,726
     - Release 2.0
   * - hold-check-2.0-2
     - bsa_top
     - make check-hold-buffers on ninth-build-top-patch's final database: 343 hold cells (tree 287, global route 46, ECO 9, patch round 1 1), 5,599 of 756,726 um2, 0.74%, PASS
     - --
     - --
     - --
     - --
     - --
     - 756,726
     - Release 2.0
   * - top-part-2.0-1
     - bsa_top
     - signoff run --only timing,antenna,electrical on ninth-build-top-patch (-j 12, own --out, about 20 min): SIGNOFF PARTIAL, 9 passed (antenna, parasitics, corners, electrical, slack, clocks, constrained, exceptions, sdc), the rest not run; setup +0.139 ns, hold +0.037 ns
     - +0.139
     - 0
     - +0.037
     - --
     - --
     - --
     - Release 2.0
   * - top-record-2.0-3
     - bsa_top
     - signoff run --record on ninth-build-top-patch (RTL of 54e7e33, flow of fd8de51; -j 12, 1 h 40 min, routing check 5,311 s, drc 2,080 s): SIGNOFF PASS, 30 checks; 156.37 mW, static IR drop 0.30%, coverage 98.7% of lines and 98.5% of branches, mutants 27 of 30 and 16 of 20 by the design's own twelve runs (98.8% and 17 of 20 with the four more); the 16 figures it wrote are the top's record in runs/signoff.csv
     - +0.139
     - 0
     - +0.037
     - 0
     - 0
     - 756,726
     - Release 2.0
   * - check-own-2.0-2
     - both
     - make check-own, make slice-budgets check-slice-budgets, make antenna-probe, make handoff, make handoff-readback and make slice-cover on ninth-build-top-patch and the eighth build's slice, reading top-record-2.0-3's and the slice's sign-off netlists and parasitics: flat clock skew at the slow corner 0.705 ns against 0.6 ns (FAIL, between two spare flops; 0.677 ns in a probe without the spare flops); flat timing, hold cells (top 0.74%), TopMetal2, scan shift, utilization (top 52.8%), four-state reset, spare check (top worst 136.7 um) and slice budgets (least margin 0.048 ns) pass; hand-off read-back 1 of 21 port checks off at each corner (core_rst_n, -2.012 ns slow); antenna probe 72 markers, worst 283.3, those over 220 at four places
     - +0.110 (flat)
     - 0
     - +0.024 (flat)
     - --
     - --
     - --
     - Release 2.0
   * - wait-states-restart-1
     - bsa_top
     - directed RTL simulation (runs/wait_states_tb.sv, Icarus) of one read after a stop of core_clk with an acknowledge in flight, 20,000 STATUS and 20,000 DEF_SHADOW reads: up to 11 and 14 wait states when the address phase ends within 5 ns of the restart, up to 10 and 13 up to 15 ns, 7 to 9 and 10 to 12 later; the interface's sentence on extra wait states extended (runs/wait_states.rst)
     - --
     - --
     - --
     - --
     - --
     - --
     - Release 2.0
   * - slice-diodes-1
     - bsa_slice
     - make bsa_slice-views from an empty build folder with flow/diodes.tcl of 893f21b (8 threads): a diode beside each of 449 targets (241 gates behind the slice's input pins, 208 memory inputs not on tie nets) in the final database; route 0 violations; ECO from setup -0.793 ns on global routes, 5 electrical misses, no antenna net; patch round 1 buffered one driver and sized up five, round 2 found none; flow's final setup +0.296 ns, hold +0.077 ns (slow), +0.024 ns (fast). Superseded by slice-diodes-2
     - +0.296
     - 0
     - +0.024
     - 0
     - 0
     - --
     - Release 2.0
   * - slice-diodes-probe-1
     - bsa_slice
     - make antenna-probe ANTENNA_GDS=build/bsa_slice/final.gds ANTENNA_TOP=bsa_slice NOTES_THREADS=2 on slice-diodes-1's GDS (4 min): 10 markers at one place, two gate pins at 565.58, 503.3 to 505.7 um on an internal net without a diode (Metal3 190.4), worst cumulative 201.8, none over 220, none at a memory input or at a gate behind a slice input
     - --
     - --
     - --
     - --
     - --
     - --
     - Release 2.0
   * - slice-signoff-2.0-5
     - bsa_slice
     - signoff run on slice-diodes-1 (-j 3, 18.5 min): SIGNOFF FAIL, 29 passed, failed only record (setup_slack_ns 0.296 against the recorded 0.110, window 0.147); 31.26 mW. Superseded
     - +0.296
     - 0
     - +0.031
     - 0
     - 0
     - --
     - Release 2.0
   * - top-diodes-probe-1
     - bsa_top
     - probe: place_block_diodes of flow/diodes.tcl replayed on the top's tree-stage database (on slice-diodes-1's views): with a block pin's diode only in its two nearest rows, 50 of 1,508 targets were left without a diode (slice pins stand 0.96 um apart); with the next four rows within 20 um allowed where those are full (150d557), all 1,508 placed in three rounds
     - --
     - --
     - --
     - --
     - --
     - --
     - Release 2.0
   * - slice-diodes-2
     - bsa_slice
     - make bsa_top-final bsa_top-views at 150d557 (8 threads), which rebuilt the slice from global route: block diodes 404, 42 and 4 placed in three rounds, all 449 kept in the fourth and after the stage's repair; route 0 violations (1,378 s); ECO (1,842 s) with three antenna rounds (28, 3, 1 diodes), all 449 block diodes kept; patch round 1 sized up or buffered 6 drivers and put one diode beside fanout7777/A (15 nets), round 2 sized one driver (2 nets), round 3 found none; flow's final setup +0.094 ns, hold +0.118 ns (slow), +0.039 ns (fast); the flow's report lists two drivers at a fanout of 9 over 8 (fanout9157/X, whose net holds a diode of the router's antenna repair, and u_bank0.result[9]_reg/Q), which sign-off's electrical check passes
     - +0.094
     - 0
     - +0.039
     - 0
     - 0
     - --
     - Release 2.0
   * - slice-diodes-probe-2
     - bsa_slice
     - make antenna-probe ANTENNA_GDS=build/bsa_slice/final.gds ANTENNA_TOP=bsa_slice NOTES_THREADS=2 on slice-diodes-2's GDS (4 min): 20 markers at two places, both internal nets without a diode: u_bank1.u_memory_b.write_data[18]_reg/D on bank1_result[42], 217 um from its driver (Metal3 197.9, cumulative 200.2), and fanout8099/A on net8110 (Metal3 198.8, cumulative 200.4); none over 220, none at a memory input or at a gate behind a slice input (runs/excerpts/release_2.0/slice_diodes/bsa_slice_antenna_probe.txt)
     - --
     - --
     - --
     - --
     - --
     - --
     - Release 2.0
   * - slice-signoff-2.0-6
     - bsa_slice
     - signoff run --record on slice-diodes-2 (-j 3, 20 min 40 s): SIGNOFF PASS, 29 checks, record not compared (16 figures written to runs/signoff.csv); setup +0.094 ns, hold +0.029 ns, 31.26 mW (runs/excerpts/release_2.0/slice_diodes/)
     - +0.094
     - 0
     - +0.029
     - 0
     - 0
     - 272,396
     - Release 2.0
   * - slice-signoff-2.0-7
     - bsa_slice
     - signoff run on slice-diodes-2 (-j 3, own --out, 18 min): SIGNOFF PASS, 30 checks, record 18 of 18 figures within their windows; static IR drop 0.11%, coverage 96.2% of lines and 95.6% of branches, mutants 26 of 30 and 15 of 20
     - +0.094
     - 0
     - +0.029
     - 0
     - 0
     - 272,396
     - Release 2.0
   * - top-diodes-1
     - bsa_top
     - make bsa_top-final bsa_top-views at 150d557 on slice-diodes-2's views (12 threads; floorplan to global route in one session, route and ECO again from the route stage in the next): global route with block diodes 1,506, 22 and 0 placed in three rounds (all 1,508 targets kept: 1,236 input pins of slices and memories, 272 gates that slice outputs drive), 44 and 3 placed again after its repair, no overflow, setup -0.228 ns, hold +0.053 ns; route stage 10,411 s: detailed route 0 violations, then three antenna rounds (30 nets, 41 diodes; 1 net, 1 diode; 1 net, 1 diode), each with a detailed route of the whole top (about 33 to 41 minutes), and one net left in the flow's check (net27053, _18488_/A); ECO from setup -0.816 ns, hold +0.007 ns, 38 electrical misses, block diodes 34 and 4 placed again after its legalization, all 1,508 kept; ECO stage 8,107 s: 1,727 nets routed again to 0 violations, two antenna rounds (22 nets, 40 diodes; 2 nets, 5 diodes), each with a detailed route of the whole top (about 40 minutes), then no antenna net in the flow's check; the patch stage's first find phase stopped with an error where its far-register search had overwritten the build folder's variable (fixed in the next commit); patch, final, GDS and views not run
     - -0.816
     - --
     - +0.007
     - 0
     - 0
     - --
     - Release 2.0
   * - top-diodes-route-probe-1
     - bsa_top
     - probe: make antenna-probe (3 threads, 18 min) on a GDS streamed by flow/stream.py from top-diodes-1's route-stage database, before its ECO: 36 markers; none at a slice input, a memory input or a gate that a slice output drives; inside the slice the two places of slice-diodes-probe-2 (200.2, 200.4); at the top hold27358/A on the input port smp_data[37] (Metal4, 201.2) and, over 220, the GATE pin of the clock gate u_drain_sequencer.entry_block[30].u_entry_gate.u_cell_leaf3 on net27053 (Metal4 256.9, cumulative 259.7), the net that the route stage's antenna rounds left, whose one diode stands elsewhere on it (runs/excerpts/release_2.0/top_diodes/bsa_top_route_antenna_probe.txt)
     - --
     - --
     - --
     - --
     - --
     - --
     - Release 2.0
   * - top-diodes-1-patch
     - bsa_top
     - make bsa_top-final bsa_top-views again from top-diodes-1's ECO database: the patch stage's first round stopped in legalization (DPL-0036 on hdr_word1[16]_reg, one of two far registers placed at their gates with every other cell locked); fix: the standard cells within 10 um of a far register may move too; then round 1 (2,562 s) moved the two far registers, sized 13 drivers, routed 117 nets again to 0 violations; round 2 found nothing; final: all 1,508 block targets with a diode beside them; flow's final report with the test ports free slow setup -0.330 ns only on scan_en to drain-sequencer clock gates' SCE pins (a path no mode has), hold +0.143 ns (slow), +0.052 ns (fast), fanout misses up to 13 over 8 listed; GDS and views written; not signed off
     - -0.330
     - -4.804
     - +0.052
     - 0
     - 0
     - --
     - Release 2.0
   * - top-diodes-probe-1
     - bsa_top
     - make antenna-probe NOTES_THREADS=12 on top-diodes-1-patch's final GDS (18.6 min): 36 markers, none over 220; inside the slice the two places of slice-diodes-probe-2 (200.4); at the top worst 201.2 at 1316.78, 1643.29 um, the place of the hold cell on input port smp_data[37] in the route-stage probe (runs/excerpts/release_2.0/top_diodes/)
     - --
     - --
     - --
     - --
     - --
     - --
     - Release 2.0

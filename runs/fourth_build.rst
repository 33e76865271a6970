Two-stage leaves and the fourth build
=====================================

The third build (runs top-final-3, top-signoff-4) left the top with two
sign-off misses and the flat skew over its limit. This build changes the
top's clock tree step only; the slice is rebuilt from its tree by the
same scripts and comes out byte for byte the same (database, views, GDS).

Changes
-------

- Two-stage leaves. Every register's clock pin is now driven by an
  ``sg13g2_buf_4`` amid a group of up to eight registers within 100 um.
  In front of it stands either a copy of the register's clock gate or,
  for free registers, a first-stage buffer. On the third build the gate
  copies (``sg13g2_slgcp_1``, drive 1) drove about four registers and the
  free registers hung on ``sg13g2_buf_1`` in eights, and 2,077 of 7,342
  clock pins read over 150 ps of slew at the typical corner (worst
  255.1 ps). The first stage's cell is still chosen by the registers'
  mean: ``sg13g2_buf_1``, ``sg13g2_buf_2`` and ``sg13g2_dlygate4sd1_1``
  gave 3.387, 3.388 and 3.496 ns against 3.420 ns for the gated registers.
- The two slice branch buffers are ``sg13g2_buf_16``; an ``sg13g2_buf_8``
  gave 0.18 ns of slew at the slice pins before routing.
- The matcher memories' clock buffers hang on a free group's first stage,
  so they pass the same stages as a register (on the third build they
  hung one level higher and came 0.15 and 0.31 ns early).
- The electrical repair after the tree runs with placement's 0.75 ns
  transition limit, so that the gate copies' enables are buffered within
  it (the third build's -0.529 ns came from ``sg13g2_buf_1`` chains on one
  such enable with routed slews up to 1.45 ns).
- In ``shift`` the slice budgets its scan ports at 12 ns: the top's 10 ns
  at its own pins and 2 ns for the route between the pins (make
  check-slice-budgets had failed these rows by up to 0.73 ns).
- The top's stages run at 12 threads, pinned in the Makefile, since they
  run alone after the slice's.

Tree step
---------

From ``scripts/clock_tree_summary.tcl`` on the tree step's database
(placement estimate, slow corner, late arrival with the 5% derate):

.. table:: The top's registers at the tree step

   =======================  ======================  ======================
   figure                   third build             fourth build
   =======================  ======================  ======================
   gate copies              1,429                   1,143
   free groups              257                     257
   registers, min to max    3.171 to 3.476 ns       3.258 to 3.495 ns
   group means              --                      3.367 to 3.468 ns
   matcher memories         --                      3.341, 3.349 ns
   =======================  ======================  ======================

Routing and ECO
---------------

``make final`` from the tree step, top at 12 threads (run top-final-4):

.. table:: The top's stages

   ==========  =========  ==================================================
   stage       wall time  result
   ==========  =========  ==================================================
   tree        96 s       1,143 gate copies, 257 free groups; three
                          ``sg13g2_buf_8`` ahead of the slice branches
   global      117 s      no overflow (20.2% of resources); setup -0.731
   route                  ns before repair, 0.000 after; hold +0.053 ns
   detailed    3,560 s    0 violations; antenna rounds of 50 and 1 diodes,
   route                  each routed to 0 violations
   ECO         4,273 s    extracted setup -1.010 ns, hold -0.019 ns, 29
                          electrical misses; 30 buffers, 151 cells resized,
                          1,266 nets routed again, 47 diodes, 0 violations
   first       --         setup -0.573 ns (slow), hold +0.044 ns (fast)
   final
   patch       989 s      two drivers over 0.75 ns on setup misses sized up,
                          3 nets routed again, 0 violations
   final       43 s       setup +0.068 ns (slow), hold +0.044 ns (fast),
                          with the test ports held as in each mode
   ==========  =========  ==================================================

The setup miss after the ECO runs from ``pulse_busy_reg`` through a
fanout tree into ``u_drain_sequencer.overrun[14]_reg``. Two
``sg13g2_buf_1`` buffers on it, one of them added by the ECO, drive 0.229
and 0.153 pF and read 1.443 and 0.967 ns of slew once routed: the ECO
judges its repair on global routes. Sized up to ``sg13g2_buf_2`` in a
trial on the ECO's database with its parasitics, the path read +0.068 ns
in both modes, and after the patch stage's routing the flow's final
extraction reads +0.068 ns too. The patch stage now sizes up every driver over
placement's 0.75 ns transition limit on a path that misses setup at the
slow corner, with the test ports held as sign-off's modes hold them. The
flow's final report also lists gate copies' ``SCE`` pins at -0.53 ns:
the flow's constraints leave ``scan_en`` free and time it as a
one-cycle path, which neither mode has (``scan_en`` is held low in
``func``, and ``shift`` runs at 40 ns).

The routed tree
---------------

``scripts/clock_tree_summary.tcl`` on the final top with the sign-off
command's slow extraction (run top-signoff-5; excerpt
``runs/excerpts/bsa_top_clock_tree.txt``). Every register of the top
hangs 13 stages below the hub: the root buffer, ten tree buffers, a first
stage (1,215 gates and gate copies, 257 ``sg13g2_buf_2``) and an
``sg13g2_buf_4`` with one to eight registers.

.. table:: The top's registers after routing, slow late arrival

   ===========================  ======================  ======================
   figure                       third build             fourth build
   ===========================  ======================  ======================
   all the top's registers      3.167 to 3.645 ns       3.355 to 3.693 ns
                                                        (0.338 ns)
   gate groups' means           --                      3.446 to 3.592 ns
   free registers               --                      3.355 to 3.657 ns,
                                                        mean 3.474 ns
   matcher memories             0.15 and 0.31 ns early  3.446 and 3.478 ns
   slice pins (driver output)   --                      2.062 to 2.066 ns
   ===========================  ======================  ======================

Routing moved the top's registers 0.11 ns later on average than the tree
step's estimate (3.509 against 3.399 ns) and widened their spread from
0.237 to 0.338 ns; the slices, timed from their own routed views, stayed
where the balance put them.

Sign-off and own checks
-----------------------

.. table:: Sign-off and the project's checks on the fourth build

   ===========================  ======================  ======================
   check                        third build             fourth build
   ===========================  ======================  ======================
   top sign-off                 top-signoff-4: FAIL     top-signoff-5: PASS,
                                (slack, clocks)         30 checks
   flat setup, func, slow       -0.529 ns               +0.068 ns
   flat hold, worst corner      +0.029 ns (fast)        +0.054 ns (fast)
   flat shift, slow setup       met                     +0.641 ns
   flat insertion slow / fast   3.650 / 1.572 ns        3.693 / 1.609 ns
   flat skew slow / fast        0.677 / 0.302 ns        0.498 / 0.255 ns
   hold buffers, top            0.81%                   0.78%
   utilization, both levels     52.5%                   52.5%
   TM2.bR, scan shift, reset    pass                    pass
   slice budgets                fail (13 rows)          pass, least margin
                                                        0.047 ns (slice 2's
                                                        clock pin, slow)
   view read-back, slow         up to 0.43 ns off       up to 0.36 ns off
                                                        (17 of 21 checks)
   ===========================  ======================  ======================

``top-signoff-5`` (10 cores, 72 minutes) gives SIGNOFF PASS with 30
checks, goals included: setup +0.068 ns (func, slow, from
``u_drain_sequencer.pick_valid_reg`` to ``higher[31]_reg``), hold +0.040
ns (fast, ``smp_data[82]`` into ``u_distributor.data_q[82]_reg``), clock
slew 97.9 ps at the typical corner with no pin over 150 ps (255.1 ps and
2,077 pins over on the third build), IR drop 0.40%, power 154.7 mW,
coverage 98.7% of lines and 98.8% of branches. The slice's run
``slice-signoff-5`` passes with 29 checks, and ``signoff run --release``
on the same slice (slice-release-2) passes with 30. Its first start was stopped
after three minutes: the pending rows for the top's slack and clocks no
longer had a miss under them, which the command fails, so the rows were
taken out and the run started again.

Flat timing and the flat clock report (``make check-flat-timing``,
``make check-clock-report``) read both levels' netlists and parasitics
from the sign-off runs top-signoff-5 and slice-signoff-5; excerpt
``runs/excerpts/flat_checks.txt``. The worst flat skew runs from the
merger FIFO's ``read_select[6]`` register (3.036 ns, early derate) to
drain-sequencer entry 131 (3.693 ns, late derate). The four slices' own
spreads are 0.306 to 0.310 ns, and their flop means lie within 0.041 ns
of the top's.

Probes on the fourth build's GDS
--------------------------------

``make density-probe``: every metal layer under the kit's global minimum
as before (Metal2 21.75%, Metal5 10.15%, TopMetal1 9.86%), Activ 36.81%;
no layer over a maximum (``runs/excerpts/bsa_top_density.txt``).

``make antenna-probe`` (the stricter copy of the kit's antenna deck):
12 markers at the cumulative Metal4 ratio (6 on the third build), 2 of
them over 220, worst 242.2 (228.5 on the third build), at the same place:
1137.74, 1148.11 um, 55.7 um inside ``u_slice0``'s pin edge
(``runs/excerpts/bsa_top_antenna_probe.txt``). Traced in the slice's
routed database: the gate is the input of ``hold9389``, a hold delay cell
on ``pulse_first[22]`` right behind the pin (the clock tree stage's hold
repair added it, as ``runs/antenna_trial.rst`` found later, not the
ECO). The
pin's net runs 54 um of Metal4 from the pin edge, and its diode
``antenna_58`` stands 24 um from the delay cell and joins the net only
through a Metal5 jumper (Metal3, Via4, 3.8 um of Metal5, Via4, Metal3).
The stricter deck counts a diode only where it joins below the layer
checked, so at Metal4 it sees the gate (0.055 um2) with no diode and a
cumulative ratio of 242.2 (Metal4 196.1, Metal3 36.3, Metal1 and Metal2
9.8). The slice is unchanged, so the rise from 228.5 comes from the top's
wire on that net outside the slice. A fix is in the slice (diodes
abutting the gate they protect, so that they join it on Metal1 or
Metal2), which rebuilds both levels; it was not made. The sign-off
antenna check passes, and the pair stays listed.

Commands and tool lines
-----------------------

Commands, in this order (from the checkout, build folder kept from the
third build): ``make bsa_slice-views``, ``signoff run
signoff/bsa_slice.toml -j 3 --record``, ``make final`` (run twice: the
second after the patch stage's change), ``signoff run
signoff/bsa_top.toml -j 10 --record``, ``make check-hold-buffers
check-tm2-spacing check-scan-shift check-utilization check-reset-x
check-reset-x-netlist``, ``make check-flat-timing check-clock-report``,
``make handoff``, ``make check-slice-budgets``, ``make handoff-readback``,
``make pin-tables``, ``make density-probe``, ``make antenna-probe``, and
``signoff run --release`` at both levels with their own ``--out``. Lines
as the tools printed them:

::

   clock trunk: 9 buffers over 2172 um
   leaf drivers on clock_top_root_net: 1143 gate copies, 257 drivers for 1833 free registers
   free leaf sg13g2_buf_1: free registers 3.387 ns, gated registers 3.420 ns
   free leaf sg13g2_buf_2: free registers 3.388 ns, gated registers 3.420 ns
   free leaf sg13g2_dlygate4sd1_1: free registers 3.496 ns, gated registers 3.420 ns
   clock balance 0: top registers 3.412 ns, slice registers 3.007 ns
   clock balance 1: top registers 3.374 ns, slice registers 3.160 ns
   clock balance 2: top registers 3.374 ns, slice registers 3.258 ns
   clock balance 3: top registers 3.374 ns, slice registers 3.357 ns
   bsa_top route: 3559.84 s, 5819480 kB
   before: setup -1.010 ns, hold -0.019 ns, 29 electrical violations, 0 antenna nets
   nets routed again: 1266
   bsa_top eco: 4272.96 s, 6835504 kB
   drivers within the margins: 2
   register inputs within the hold margin that get a cell: 0
   sized up: fanout26580/X to sg13g2_buf_2
   sized up: fanout27273/X to sg13g2_buf_2
   nets routed again: 3
   wns max -0.525
   tns max -25.426
   slow setup -0.525 hold 0.222
   fast setup 2.417 hold 0.044
   slice_signoff.log:SIGNOFF PASS bsa_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   top_signoff.log:SIGNOFF PASS bsa_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   slice_release.log:SIGNOFF PASS bsa_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   top_release.log:SIGNOFF PASS bsa_top: 31 passed; not applicable: frozen, rebuilt, faults
   slow insertion  3.693 ns, at most 5.1 ns: PASS
   slow skew       0.498 ns, at most 0.6 ns: PASS
   fast insertion  1.609 ns, at most 5.1 ns: PASS
   fast skew       0.255 ns, at most 0.6 ns: PASS
   func slow slice budgets: PASS
   shift slow slice budgets: PASS
   func fast slice budgets: PASS
   shift fast slice budgets: PASS
   60 markers in build/notes/antenna/bsa_top.lyrdb
   Ant.b_Metal3     markers   6  worst ratio  209.0  over 220:   0  worst at 1512.69,1098.755
   Ant.b_Metal4     markers  12  worst ratio  242.2  over 220:   2  worst at 1137.74,1148.11
   slow view against flat, within 0.05 ns: 17 of 21 port checks off, FAIL
   fast view against flat, within 0.05 ns: 12 of 21 port checks off, FAIL

The flow's final report prints setup with the test ports free. Before
the patch it read -0.573 ns on ``u_drain_sequencer.overrun[14]_reg/D`` (a
real path) and -0.53 ns on gate copies' ``SCE`` pins; after it, -0.525 ns
on the ``SCE`` pins alone, a path that neither mode has. With the test
ports held as each mode holds them, the final database reads +0.068 ns
(slow) and hold +0.044 ns (fast).


Left for release 1.0
--------------------

``signoff run --release`` passes at both levels on this build:
slice-release-2 (30 checks) and top-release-1 (31 checks, 71 minutes on
10 cores; at release only the design's own twelve runs count, coverage
98.7% of lines and 98.5% of branches, mutants 27 of 30 and 16 of 20).
The fourth build was made by ``make`` in a build folder that kept every
stage before the top's clock tree. Release 1.0 still needs ``make
signoff`` from a clean clone of the release commit, its sign-off runs at
release, and the tag. From this build's stage times (slice 21
minutes to its views; top about 2 hours 40 minutes from synthesis, of
which detailed routing 59, the ECO 71 and the patch 17; sign-off 11 and
72 minutes; own checks about 20), that run takes about five hours at the
pinned thread counts.

The release run has since been made (``runs/release_1.0.rst``): it
rebuilt this build byte for byte from a clean clone in 4 hours 52
minutes, and both levels pass at release.

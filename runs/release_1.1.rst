Release 1.1
===========

Release 1.1 is signed off by one make command, run in a clean clone of
``57758dc`` with an empty build folder and the lock folder linked beside
the clone:

::

   make -j2 signoff SIGNOFF_ARGS=--release

It rebuilt release 1.0's stages at both levels, applied the patches,
synthesized the copy, ran the ECO stage (``def-state-3``), ran the
sign-off command at release on the slice (``slice-release-8``) and then on
the ECO configuration (``top-def-state-release-2``), and then the own
checks and the slice budgets on the ECO layout (``check-own-def-state-2``).
The base top's own sign-off run is left out, since no check reads its
outputs. Stage threads were the pinned counts: 8 for the slice and for
the top up to placement, 12 for the top from its clock tree on and for
the ECO's sessions. The sign-off command had 3 cores for the slice and
12 for the ECO configuration. Beside it ran a CI trial during the top's
global route and route, and the density probe during the ECO
configuration's sign-off; the stage outputs do not depend on the load.

.. table:: Wall time of the release run (27 December 19:26 to 28 December 01:29 UTC, 6 h 3 min)

   ==================================================  ================
   step                                                time
   ==================================================  ================
   release 1.0 stages, both levels (final databases)   3 h 37 min
   copy synthesis and patch mapping                    10 s
   ECO edit session (place, route, antenna round)      2,747 s
   extraction, sizing, final, report, stream           2 min 30 s
   slice sign-off at release (beside the top)          8 min
   ECO configuration sign-off at release               88 min
   own checks and slice budgets on the ECO layout      10 min
   ==================================================  ================

.. table:: Release 1.0 stage times in the release run (s)

   ======================  ==========  ==========
   stage                   bsa_slice   bsa_top
   ======================  ==========  ==========
   synthesis               5           10
   floorplan, scan, grid   2           20
   placement               23          378
   clock tree              12          110
   global route            32          149
   route                   353         4,122
   ECO                     602         5,549
   patch                   208         1,329
   final, stream           22          47
   views                   21
   ======================  ==========  ==========

Released stages and the ECO's outputs
-------------------------------------

The stage outputs were compared with the checksums of the hand-off
manifests of release 1.0 (``excerpts/handoff_manifest.csv``) and of
``def-state-2`` (``excerpts/handoff_manifest_def_state.csv``), the only
record of them that the repository keeps. These are equal: the slice's
GDS, final netlist, LEF and its three Liberty views, the top's final
netlist, and the ECO's GDS and final netlist, so
``def-state-3`` is ``def-state-2`` byte for byte. The base top's GDS is
not among the outputs of ``make signoff`` at release 1.1, since no check
reads it; ``make final`` in the same clone afterwards streamed it from
the release run's final database (13 s, nothing else redone), and it
equals release 1.0's checksum too. The SPEF files carry the
time of their writing in a ``*DATE`` line, so they differ from the
manifests' checksums and could not be compared. The ECO writes only into
``build/bsa_top_def_state``, and the [frozen] check reads release 1.0's
final database as its start.

Results
-------

.. code-block:: text

   SIGNOFF PASS bsa_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS bsa_top_def_state: 32 passed; not applicable: rebuilt, faults

Both runs were made with ``--release`` (``release: true`` in each
``report.json``) and have the lock check among their passes. The ECO
configuration's run started once the slice's had ended, so its ``lvs``
check took the slice's GDS as signed off and its ``levels`` check found
the slice's run on the same GDS. Its ``record`` check compared the run's
figures with the row that ``top-def-state-record-1`` wrote.

.. table:: The ECO configuration at release (``top-def-state-release-2``)

   ======================================  ==================================
   figure                                  value
   ======================================  ==================================
   setup, worst (func, slow)               +0.045 ns
   hold, worst (fast)                      +0.039 ns
   cells added, removed, resized, moved    180, 0, 0, 0
   nets rerouted                           807
   router and DRC violations               0, 0
   clock slew, worst                       97.9 ps
   static IR drop                          0.40%
   power at the workload, with the slices  154.8 mW
   line and branch coverage                98.7%, 98.5%
   mutants killed                          27 of 30, 16 of 20
   frame spacing, pulses lost (workload)   256 cycles, 0
   ======================================  ==================================

The timing, ECO, coverage and mutant figures equal those of
``top-def-state-release-1`` and ``top-def-state-record-1``, which judged
the same layout. Power and IR drop include the slices' power, which
``top-def-state-release-1`` lacked for want of the slice's run (30.7 mW
and 0.25% there). ``excerpts/bsa_top_def_state_signoff.txt`` has the verdict by check.

The make command then ran ``make check-own``, ``make slice-budgets`` and
``make check-slice-budgets`` on the ECO layout and the export of
``top-def-state-release-2`` (``check-own-def-state-2``). Every check
passes with the same figures as in the first clone:

.. code-block:: text

   func  slow setup wns   0.045 ns  tns     0.000 ns  PASS
   func  fast hold  wns   0.054 ns  tns     0.000 ns  PASS
   slow insertion  3.692 ns, at most 5.1 ns: PASS
   slow skew       0.497 ns, at most 0.6 ns: PASS
   fast skew       0.255 ns, at most 0.6 ns: PASS
   bsa_slice   396 hold buffers, 6467 of 264627 um2 cell area, 2.44%, under 10%: PASS (0 other delay cells)
   bsa_top     350 hold buffers, 5715 of 737586 um2 cell area, 0.77%, under 10%: PASS (2 other delay cells)
   TM2.bR misses 0, PASS
   bsa_top    52.5% after global placement, 52% planned: PASS
   RESET-X PASS  (patched RTL and ECO netlist)
   SCAN PASS     (17078 of 17078 flops on the chains)
   func slow, shift slow, func fast, shift fast slice budgets: PASS (least margin 0.052 ns)

``build/checks/inputs.txt`` names the runs and files that the checks
read, with checksums (``excerpts/def_state_checks.txt``). After the
make command, ``make check-own-bad`` and ``make check-slice-budgets-bad``
ran in the same clone on the same inputs, and each bad input was
rejected (four-state reset without the resets, flat timing, flat
parasitics, clock report, hold buffers, TopMetal2, utilization, scan
shift, and a slice's clock pin outside its budget).

``make handoff`` and ``make handoff-readback`` then ran in the same
clone (``handoff-def-state-2``). Every file of the hand-off equals the
checksum in ``excerpts/handoff_manifest_def_state.csv`` but the six SPEF
files, whose header carries the time of their writing. The read-back
prints the same lines as in the first clone, off on ``core_rst_n`` alone
(-1.904 ns slow, -0.385 ns fast; ``signoff/pending``), so the make
command ends with an error, as it does by design while that row is open.

The release run took 6 h 3 min, of which the top's ECO stage of release
1.0 (92 min), its route (69 min) and the routing check of the ECO
configuration's sign-off (88 min) are the longest steps. It fits in an
eight-hour working session only when started at the session's beginning.


First clone
-----------

Before the release run, a first clean clone, also with an empty build
folder and the lock folder beside it, ran two make commands at the
commits shown. The first built release 1.0's stages, which release 1.1
does not change, while the ECO stage was still being written. The
second, after the clone was brought forward, ran the ECO, the sign-off
command at release on the slice and on the ECO configuration, and the
own checks on the ECO layout:

::

   make -j2 final                                   (b5040d0)
   make -j2 signoff SIGNOFF_ARGS=--release          (8fd18a0)

Stage threads were the pinned counts: 8 for the slice and for the top up
to placement, 12 for the top from its clock tree on and for the ECO's
sessions. The sign-off command had 3 cores for the slice and 12 for the
ECO configuration.

.. table:: Wall time in the first clone

   ==================================================  ================
   step                                                time
   ==================================================  ================
   release 1.0 stages, both levels, to GDS             3 h 44 min
   copy synthesis and patch mapping                    12 s
   ECO edit session (place, route, antenna round)      2,027 s
   extraction, sizing, final, report, stream           119 s
   slice sign-off at release                           7 min
   ECO configuration sign-off at release               67 min
   own checks and slice budgets on the ECO layout      13 min
   ==================================================  ================

.. table:: Release 1.0 stage times in the first clone

   ======================  ==========  ==========
   stage                   bsa_slice   bsa_top
   ======================  ==========  ==========
   synthesis               7 s         16 s
   floorplan, scan, grid   4 s         18 s
   placement               39 s        405 s
   clock tree              19 s        116 s
   global route            55 s        161 s
   route                   603 s       4,879 s
   ECO                     841 s       4,871 s
   patch                   228 s       1,113 s
   final, stream           26 s        51 s
   views                   25 s
   ======================  ==========  ==========

The top's route and ECO ran beside trials of the ECO stage and the
bench, and took longer than in release 1.0's run. The results do not
depend on the load.

Released stages in the first clone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0's stage outputs were compared with the checksums of release
1.0's hand-off manifest (``excerpts/handoff_manifest.csv``), the only
record of them that the repository keeps. These are equal: the slice's
GDS, final netlist, LEF and its three Liberty views, and the top's GDS
and final netlist. The SPEF files carry the time of their writing in a
``*DATE`` line, so they differ from the manifest's checksums and could not
be compared. The ECO writes only into ``build/bsa_top_def_state``, and the
[frozen] check reads release 1.0's final database as its start.

Failed and stopped attempts
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The second make command was started three times in the same clone,
each time after ``git pull``:

* at ``8711263``: the slice's sign-off passed (30 checks) and the ECO's
  edit session completed, but its sizing session stopped on an input
  port in the list of drivers (``def-state-1``, ``runs/def_state_eco.rst``).
  Its database also showed -0.345 ns on released read paths, from the
  select's address loads.
* at ``6520a95``: the slice's sign-off passed again, and the ECO
  completed (``def-state-2``). The ECO configuration's sign-off was
  stopped two minutes in, because its goals on the cells and nets that
  the ECO changes were not yet written.
* at ``8fd18a0``: the goals were added. Nothing of the ECO was redone,
  since its inputs had not changed. This run gave the results below.

Results of the first clone
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   SIGNOFF PASS bsa_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL bsa_top_def_state (not signed off): 29 passed; failed: lvs, levels, record; not applicable: rebuilt, faults

The slice passes at release with its lock check (``slice-release-7``).
The ECO configuration's run (``top-def-state-release-1``) started
together with the slice's, since the ECO was already built, and found no
slice run for its ``lvs`` and ``levels`` checks. Its ``record`` check had
no row for the new configuration. ``runs/def_state_eco.rst`` gives the
checks and the causes, and ``59736e1`` orders the two runs. The make
command stopped at the failed run, so the own checks were then run by
hand in the same clone, on the export of ``top-def-state-release-1``
(``make check-own``, ``make slice-budgets``, ``make
check-slice-budgets``, then the bad inputs with ``make check-own-bad`` and
``make check-slice-budgets-bad``). All pass, and each bad input is
rejected. ``build/checks/inputs.txt`` names the runs and files that they
read, with checksums (``excerpts/def_state_checks.txt``).

``make handoff`` and ``make handoff-readback`` then ran in the same clone
(``handoff-def-state-1``). The hand-off has 25 files
(``excerpts/handoff_manifest_def_state.csv``). The slice's GDS, LEF,
Liberty, netlist and budgets equal release 1.0's checksums, and the top's
LEF has release 1.0's pins. The read-back of the top's Liberty is off on
``core_rst_n`` alone, at -1.904 ns (slow) and -0.385 ns (fast), as at
release 1.0 (``excerpts/bsa_top_def_state_readback.txt``, listed in
``signoff/pending``).

A sign-off run with ``--record`` (``top-def-state-record-1``) then ran in
the same clone, with the slice's run already ended:

.. code-block:: text

   SIGNOFF PASS bsa_top_def_state: 31 passed; not applicable: rebuilt, faults, record

It wrote the configuration's row in ``runs/signoff.csv``. A recording run
is not a release run, and release 1.1 was not signed off until one run
at release passed: the release run above is that run.

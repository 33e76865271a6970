Release 1.0
===========

Release 1.0 was rebuilt from a clean clone of commit ``b04e86e`` in an
empty build folder, with the command

::

   make -j2 signoff SIGNOFF_ARGS=--release

which builds both levels to GDS, runs ``signoff run --release`` on each
(the slice's run beside the top's stages) and then ``make check-own``. It
started at 22:54 and ended at 03:46 UTC, 4 hours 52 minutes of wall time. The
stages ran at the pinned thread counts: 8 for the slice and for the top up
to placement, 12 for the top from its clock tree on; the sign-off command
had 3 cores for the slice and 10 for the top. Once the top's sign-off run
had ended, the clone was brought to ``d7b5e2d``, whose changes after ``b04e86e`` are the step that writes
the top's hand-off Liberty (``runs/view_derates.rst``) and records, and
``make handoff``, ``make check-slice-budgets``, ``make handoff-readback``
and ``make pin-tables`` ran there. No stage was redone, since no stage's
inputs changed. To save time, ``make bsa_top-views`` ran beside the top's
sign-off run and ``make handoff`` beside ``make check-own``; neither
writes what the other reads.

A first start, from ``8ba74fe``, passed ``--release --record``. The sign-off
command refuses that pair ("CI and releases compare figures with the
record; write it in a run of your own"), so the slice's run stopped after
the slice was built (22 minutes). ``b04e86e`` corrects the Makefile's
note, and the release was started again from a new clone.

Identity with the fourth build
------------------------------

Every output of every stage was compared with the fourth build's by
``cmp``: at both levels the synthesized netlist, the databases of
floorplan, scan, power grid, placement, clock tree, global route, route,
ECO and patch, the final database, netlist and GDS, and the LEF and the
Liberty views that the flow writes. All 34 files are equal byte for byte, so the
fourth build's records (``runs/fourth_build.rst``) describe this layout,
and its figures stand for the release.

Stage times
-----------

.. table:: Wall time of each stage in the release run

   ======================  ==========  ==========
   stage                   bsa_slice   bsa_top
   ======================  ==========  ==========
   synthesis               6 s         15 s
   floorplan, scan, grid   4 s         14 s
   placement               34 s        315 s
   clock tree              14 s        89 s
   global route            46 s        112 s
   route                   422 s       4,251 s
   ECO                     625 s       5,075 s
   patch                   175 s       1,120 s
   final, stream           17 s        60 s
   views                   19 s        84 s
   sign-off                7 min       79 min
   ======================  ==========  ==========

The top's route and ECO took 19% and 18% longer than in the fourth build
(3,560 s and 4,273 s), because trials of three threads ran beside them
for part of the time. The results do not depend on the load.

Results
-------

Both levels pass the sign-off command at release, goals included:

::

   SIGNOFF PASS bsa_slice: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS bsa_top: 31 passed; not applicable: frozen, rebuilt, faults

The clone had no lock folder beside it, so the slice's run in ``make
signoff`` had no lock to compare (N/A). The folder was linked in before
the top's run, whose lock check passes, and the slice's run at release
was repeated in the same clone with its own ``--out``
(``slice-release-4``): SIGNOFF PASS, 30 checks, lock included, in 451 s.
At release the top's coverage is 98.7% of lines and 98.5% of branches,
and mutants 27 of 30 and 16 of 20 are caught, as in ``top-release-1``.
Setup +0.068 ns (``func``, slow), hold +0.040 ns (fast), IR 0.40% and
154.7 mW are those of ``top-signoff-5``.

``make check-own`` passes whole, and its reports (flat timing in both
modes at three corners, the flat clock report) equal the fourth build's
byte for byte:

::

   func  slow setup wns   0.068 ns  tns     0.000 ns  PASS
   func  fast hold  wns   0.054 ns  tns     0.000 ns  PASS
   slow insertion  3.693 ns, at most 5.1 ns: PASS
   slow skew       0.498 ns, at most 0.6 ns: PASS
   fast skew       0.255 ns, at most 0.6 ns: PASS
   bsa_slice   396 hold buffers, 6467 of 264627 um2 cell area, 2.44%, under 10%: PASS (0 other delay cells)
   bsa_top     350 hold buffers, 5715 of 733248 um2 cell area, 0.78%, under 10%: PASS (2 other delay cells)
   TM2.bR misses 0, PASS
   bsa_top    52.5% after global placement, 52% planned: PASS
   RESET-X PASS
   SCAN PASS

``make handoff`` wrote 25 files with their checksums
(``runs/excerpts/handoff_manifest.csv``, from ``scripts/handoff_manifest.py``)
in 702 s, most of it the top's three hand-off Liberty files (about 200 s a
corner). ``make check-slice-budgets`` passes, and its reports equal the
fourth build's. ``make handoff-readback`` fails as listed in
``signoff/pending``: 1 of 21 port checks off at each corner, ``core_rst_n``
(-1.904 ns slow, -0.385 ns fast). ``make pin-tables`` wrote the same pin
tables as those committed, apart from their caption.

Not run on the release build: ``make density-probe`` and ``make
antenna-probe``. The top GDS equals that of top-final-4 byte for byte, so
their figures on that GDS stand (``runs/excerpts/bsa_top_density.txt``,
``runs/excerpts/bsa_top_antenna_probe.txt``).

Release 1.0 is commit ``d7b5e2d``. The tag ``v1.0`` was set in the clone of the release run only and is not in the repository, so the commit names the release.

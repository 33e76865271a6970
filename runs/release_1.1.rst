Release 1.1
===========

Release 1.1 was built in one clean clone of the repository, with an
empty build folder and the lock folder linked beside the clone. The
clone ran two make commands at the commits shown. The first built release
1.0's stages, which release 1.1 does not change, while the ECO stage was
still being written. The second, after the clone was brought forward,
ran the ECO, the sign-off command at release on the slice and on the ECO
configuration, and the own checks on the ECO layout:

::

   make -j2 final                                   (b5040d0)
   make -j2 signoff SIGNOFF_ARGS=--release          (8fd18a0)

Stage threads were the pinned counts: 8 for the slice and for the top up
to placement, 12 for the top from its clock tree on and for the ECO's
sessions. The sign-off command had 3 cores for the slice and 12 for the
ECO configuration.

.. table:: Wall time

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

.. table:: Release 1.0 stage times in this run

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

Released stages
---------------

Release 1.0's stage outputs were compared with the checksums of release
1.0's hand-off manifest (``excerpts/handoff_manifest.csv``), the only
record of them that the repository keeps. These are equal: the slice's
GDS, final netlist, LEF and its three Liberty views, and the top's GDS
and final netlist. The SPEF files carry the time of their writing in a
``*DATE`` line, so they differ from the manifest's checksums and could not
be compared. The ECO writes only into ``build/bsa_top_def_state``, and the
[frozen] check reads release 1.0's final database as its start.

Failed and stopped attempts
---------------------------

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

Results
-------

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
is not a release run, and release 1.1 is not signed off until one run at
release passes.

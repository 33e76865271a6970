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
   patch       about      two drivers over 0.75 ns on setup misses sized up,
               30 min     3 nets routed again, 0 violations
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

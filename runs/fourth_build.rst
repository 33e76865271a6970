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

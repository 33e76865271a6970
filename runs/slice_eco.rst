Slice ECO at sign-off's RC
==========================

The first routed slice read -0.051 ns of setup in the flow and -0.511 ns
at sign-off, on the same database. Both read the same extraction rules
and the same SPEF, but sign-off times the slow corner with the
capacitance 12% high and the fast corner 12% low, while the flow read the
nominal SPEF at both. The flow now extracts once, scales ground and
coupling capacitance per corner (``extract_corners``), and judges and
repairs at the scaled values. On the first slice it then read exactly
sign-off's figures (-0.511 ns, 0.65 ns slew on ``A_MEN``, 0.36 pF on
``read_word[30]``).

The ECO stage sizes each remaining slew or capacitance driver up one
step, sizes up single-drive data cells above 0.25 pF, splits loads above
a fanout of 8 and repairs setup with a margin. It took four starts:

.. table:: ECO starts on the slice

   =====  ==========================================  ====================
   start  global route after the repair               slow setup at end
   =====  ==========================================  ====================
   1      incremental: one gcell overflowed at the    stopped (GRT-0232,
          bank 0 strip mouth                          DRT-0352)
   2      full, setup margin 0.1 ns                   -0.174 ns
   3      incremental, congested guide marks          -3.402 ns (detours
          dropped                                     through the mouth)
   4      full, setup margin 0.4 ns                   +0.062 ns
   =====  ==========================================  ====================

A full global route moves every net off its first route, which cost about
0.3 ns on the bank 1 result paths, and the 0.4 ns margin absorbs that.

.. table:: Sign-off on the slice, before and after

   =========================  =============  ==============
   figure                     first route    after start 4
   =========================  =============  ==============
   setup, func, slow          -0.511 ns      +0.062 ns
   hold, worst                +0.021 ns      +0.032 ns
   slew misses (slow)         3 (0.653 ns)   1 (0.628 ns)
   capacitance misses (slow)  3 (360 fF)     3 (304.5 fF)
   =========================  =============  ==============

The remaining four electrical misses came in with the full global route.
Another round would change the slice abstract under the top, which was
already being routed on it, so none was run. They stay pending.

The flow's own fanout report counted antenna diodes, and sign-off does
not, so a net that the flow reported at 18 of 8 passes sign-off at 8.

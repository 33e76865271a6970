Slice electrical patch
======================

The slice's first full sign-off ended SIGNOFF OPEN on one check,
electrical, at the slow corner:

.. code-block:: text

   slew/func/slow_1p08V_125C         1 pins over; worst u_bank0.u_memory_b.u_macro/B_DIN[25] 0.6279 ns (at most 0.5952)
   capacitance/func/slow_1p08V_125C  3 pins over; worst u_bank0.read_word[35]_reg/Q 304.5 fF (at most 300),
                                     u_bank1.read_word[29]_reg/Q 304.2 fF (at most 300)

All four came in with the ECO's full global route, which lengthens nets
after the ECO has judged them. A new stage, ``patch``, now follows the
ECO. It extracts the routed design, lists every driver within 5% of a
memory input's slew limit or within 10% of a 0.3 pF capacitance limit
(single-drive data cells), and then, in a second session on a fresh read
of the database, sizes each up one step or puts a buffer in front of a
delay cell's loads. Only the changed cells may move in legalisation, and
only the nets whose pins changed lose their wires and are routed again.
Two sessions are needed because extraction rewrites the router's pin
patches as diagonal jogs, which the router then refuses to read
(``DRT-1010 Unsupported non-orthogonal wire``, seen on 15 nets at memory
and port pins when both ran in one session).

.. table:: Patch on the slice (make, 8 threads)

   ========================================  ==========================
   change                                    figure
   ========================================  ==========================
   drivers within the margins                5
   ``fanout9209`` (0.32 pF in the flow)       ``sg13g2_buf_1`` to ``_2``
   ``hold9287`` (delay cell, ``B_DIN[25]``)   ``sg13g2_buf_4`` after it
   three ``read_word`` registers             ``sdfrbpq_1`` to ``_2``
   nets routed again                         22
   detailed routing                          0 violations
   ========================================  ==========================

The route stage was split at the same time (global route saved in
``grt.odb``), and the slice was rebuilt from the global route with the
new scripts; a second rebuild after a change that moved shared ECO code
into procedures wrote the same LEF and Liberty, byte for byte.

.. table:: Sign-off on the slice, before and after the patch

   =====================================  ==================  ==================
   figure                                 ECO start 4         patch
   =====================================  ==================  ==================
   verdict                                SIGNOFF OPEN        SIGNOFF PASS
   setup, slow                            +0.062 ns           +0.061 ns
   hold, worst mode and corner            +0.032 ns           +0.032 ns
   worst memory input slew, slow          0.628 ns            0.489 ns
   worst register load, slow              304.5 fF            under 300 fF
   clock port skew, slow                                      0.061 ns
   power                                  31.0 mW             31.0 mW
   =====================================  ==================  ==================

The verdict lines of the run are in ``excerpts/bsa_slice_signoff.txt``.

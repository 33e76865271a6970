Drain wait and lossless N = 5
=============================

A directed simulation of the whole top with the real slice, 32
definitions matching at N = 5 and frames every 256 cycles, dropped 15 of
256 groups, with gaps of 76 to 134 cycles in the drain stream once per
frame. The specification's claim is that every N of 5 or more drains
without loss.

The cause was the slice's drain rule. A drain command waited until the
update sequence of the pulse in progress had passed its definition, for
every pulse and every definition. A command that arrived as a new pulse
started its updates then waited for up to 130 cycles, and the round-robin
sequencer meets a new pulse at every frame.

The wait is needed only when the pulse in progress, or the one queued
behind it, closes the drained definition, because every later pulse
writes the other half. The slice now waits only for such a pulse, until it
has issued every update of that definition. The interface and the
specification were changed to say so.

.. table:: N = 5, 32 definitions, 256-cycle frames

   ======================  ==========  =========
   figure                  before      after
   ======================  ==========  =========
   groups dropped          15 of 256   0
   idle cycles in a group  76 to 134   0
   ======================  ==========  =========

The bench's ``lossless`` run now checks this case at every landing.

Huia-BSA verification
=====================

The block is verified by one self-checking testbench of ``bsa_top``
(``tb/bsa_top_tb.sv``), written from *Huia-BSA interface* and not from the
RTL. Its scoreboard is a transaction-level model of the whole block
(``model/bsa_model.sv``). The bench drives the pins, tells the model every
frame, beat, register access and reset with the cycle at which the pins
sampled it, and compares every drained group (header fields, pulse ID,
each channel's sum and sum of squares) and every counter with the model.
Which waiting group is dropped depends on drain timing, so a group counts
as dropped only if ``GROUPS_DROPPED`` counts it and the overrun flag of
that definition's next drained group is set.

The slice is tested where it stands, as the four instances inside the top.
The bench never reaches inside the design, overrides no parameter, and
tolerates any start state, so the same runs serve the synthesized and the
final netlists.


Runs
----

Each run is ``+test=NAME``, with ``+seed=N`` to vary traffic and the phase of
``hclk``. The twelve runs take 2.3 s of simulation together.

==================  ============================================================
run                 what it checks
==================  ============================================================
``workload``        frames every 256 cycles, 32 definitions at N = 8,
                    ``drn_ready`` high, register reads alongside; prints
                    ``FIGURE frame_cycles`` and ``FIGURE dropped_pulses``
``lossless``        32 definitions at N = 5: nothing dropped, no idle cycle
                    inside a group
``dropped_pulses``  pulses that carry first or close lose a beat, arrive
                    late or lack beat 0, and every later group is checked
``window``          beats at e0 + 1 and e0 + W and one cycle outside each,
                    early, late and missing beats, beats with no frame, a
                    new W after a write
``swap``            nothing matches before the first swap, a swap in
                    mid-average with N changed and a definition disabled and
                    later enabled, ``DEF_SHADOW`` writes while a swap is
                    pending end with ERROR
``drain_hold``      ``drn_ready`` low across several averages, random
                    back-pressure, N = 1 with every definition (overrun)
``forwarding``      only the lowest or the highest closing definition
                    enabled, at N = 1 and N = 2, so its drain starts on the
                    edges of its own write-back, then sparse sets of two or
                    three low definitions
``frame_errors``    CRC and code errors, control words in the body, a start
                    of frame inside a frame, frames 255 and 256 cycles after
                    the last accepted one, counter clear
``reset_core``      ``core_rst_n`` alone for 80 ns in each ``hclk`` cycle of a
                    register handshake with an access in the first cycle after
                    it, accesses during the reset, a reset in mid-drain, and
                    the block run in ``test_mode`` with the synchronizers
                    bypassed
``reset_fabric``    ``hresetn`` alone in each cycle of a handshake and in
                    mid-traffic, an access in the first cycle after release
``reset_both``      both resets together at random moments, ``core_clk``
                    stopped during an access (timeout, ``BRIDGE.timed_out``,
                    immediate ERROR) and recovery
``registers``       every register's reset value and access type, ERROR for
                    non-word transfers, unmapped offsets and writes to
                    read-only registers, the ``WINDOW`` clamp
==================  ============================================================

The workload run gives ``frame_cycles`` 256 and ``dropped_pulses`` 0 on the
RTL, which the specification's goals bound by 256 and 0.


Coverage and mutants
--------------------

Line and branch coverage and the mutant draw are measured by the sign-off
command on the RTL. Both pass at the top. These mutants survive the
current bench, and each is listed with the reason no run reaches it:

=====================================  ==============================================
survivor                               why no run shows it
=====================================  ==============================================
``bsa_ahb_port`` ``primed`` inverted   only changes an access that starts in the
                                       first two ``hclk`` cycles after the core's
                                       ready flag rises
``bsa_ahb_port`` ``ERROR_FIRST`` code  the expiry path is taken only with a
                                       stopped clock in the first error cycle
``bsa_bank`` ``result_update`` reset   the flag is written from reset values in
                                       the first clock cycle of a reset
``bsa_bank`` write-register source     no two accesses to one word are closer
                                       than CHANNELS / 2 cycles, as the
                                       specification's bank pipeline explains
``bsa_bridge_core`` ``BUSY`` arm       a request withdrawn while the core half
                                       is busy needs ``hresetn`` inside one
                                       ``core_clk`` cycle of the access
``bsa_slice_control`` drain wait       a wait on a pulse that does not close
                                       the drained definition only costs time,
                                       which the runs do not measure per group
``bsa_slice_control`` pulse queue      delivered pulses are at least 172 cycles
(five mutants)                         apart and updates end within about 150,
                                       so the queue never fills
``bsa_slice_control`` ``older_next``,  as for the drain wait above: only the time
``active_close`` stuck                 at which a drain starts changes
``bsa_slice`` ``drain_cmd_valid_q``    the register takes its input's reset value
reset                                  in the first clock cycle of a reset
``bsa_clock_gate`` clock inverted on   the sample register loads half a cycle
the slice's sample set 0               early from data that is already stable,
                                       which a zero-delay simulation cannot show
=====================================  ==============================================

Both levels pass the mutant bars: the top catches 26 of 30 and 16 of 20,
the slice 26 of 30 (four more set aside by the command's rule for memory
pins and scan mode) and 16 of 20.

These are weaknesses of the bench, and each stays listed until a run
shows it.


Other simulations
-----------------

``tests/reset_x`` holds a short four-state simulation in Icarus. It holds
both resets for their minimum length from an unknown start, and fails if
``drn_valid``, ``drn_last``, ``hreadyout`` or ``hresp`` is unknown in the 200
cycles after release or during a register read. Without the resets it
reports 2,146 unknown samples, which is how the check was seen to fail.

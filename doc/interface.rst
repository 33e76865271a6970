Huia-BSA interface
==================

``bsa_top`` takes the timing word stream and the sample bus on
``core_clk``, sends the completed averages on the drain stream, also on
``core_clk``, and is programmed through an AHB-Lite register port on
``hclk``. Behind it, the four ``bsa_slice`` instances accumulate the sums.
Everything that the ports, the registers and the boundary between the two
levels show is specified here, and the testbench and the reference model
are written from it. Cycle numbers count rising edges of the clock named
in each section. "Sampled at edge e" means that the value on the pin
before edge e is the one taken.

The constants used below are:

============  =====  ==============================================
name          value  meaning
============  =====  ==============================================
``SLICES``    4      slice instances
``CHANNELS``  8      channels per slice (parameter of ``bsa_slice``)
``DEFS``      32     event definitions
``WMAX``      120    largest sample window, in ``core_clk`` cycles
``CREDITS``   8      drain FIFO entries per slice at the top
``TIMEOUT``   256    ``hclk`` wait states before a register access fails
============  =====  ==============================================


Ports of bsa_top
----------------

=================  ===  =====  =========  ================================================
port               dir  width  clock      function
=================  ===  =====  =========  ================================================
``core_clk``       in   1                 core clock, 136 MHz, recovered link clock
``core_rst_n``     in   1      async      core domain reset, active low
``tw_data``        in   16     core_clk   timing word
``tw_k``           in   2      core_clk   8b/10b control flag per byte (bit 1: high byte)
``tw_err``         in   1      core_clk   code or disparity error in this word
``smp_data``       in   128    core_clk   sample beat, eight 16-bit channels
``smp_valid``      in   1      core_clk   a beat is on ``smp_data``
``smp_first``      in   1      core_clk   this beat is beat 0 of a pulse
``drn_data``       out  64     core_clk   drain record
``drn_valid``      out  1      core_clk   a record is on ``drn_data``
``drn_last``       out  1      core_clk   last record of a group
``drn_ready``      in   1      core_clk   the DMA accepts a record
``hclk``           in   1                 AHB-Lite clock, 100 MHz
``hresetn``        in   1      hclk       AHB-Lite reset, active low
``hsel``           in   1      hclk       slave select
``haddr``          in   12     hclk       byte address
``htrans``         in   2      hclk       transfer type
``hwrite``         in   1      hclk       write transfer
``hsize``          in   3      hclk       transfer size
``hready``         in   1      hclk       previous transfer done on the bus
``hwdata``         in   32     hclk       write data
``hrdata``         out  32     hclk       read data
``hreadyout``      out  1      hclk       this slave's transfer done
``hresp``          out  1      hclk       ERROR response
``test_mode``      in   1      static     test mode
``scan_en``        in   1      static     scan shift enable
``scan_in``        in   12                scan chain inputs
``scan_out``       out  12                scan chain outputs
=================  ===  =====  =========  ================================================

Every output is driven straight from a register, and no path runs from an
input port to an output port. In functional operation ``test_mode`` and
``scan_en`` are 0.


Timing word stream and frames
-----------------------------

One timing word arrives on every ``core_clk`` cycle. A frame is 15
consecutive words:

=====  ======================  ==================================================
word   ``tw_k`` / ``tw_data``  content
=====  ======================  ==================================================
0      ``11`` / ``BCFB``       start of frame (K28.5, K27.7)
1-4    ``00`` / data           pulse ID, bits 63:48 first
5-8    ``00`` / data           timestamp, bits 63:48 first
9      ``00`` / data           rate markers
10     ``00`` / data           destination
11-12  ``00`` / data           modifiers, bits 31:16 first
13     ``00`` / data           CRC bits 31:16
14     ``00`` / data           CRC bits 15:0
=====  ======================  ==================================================

The CRC is CRC-32 with polynomial ``04C11DB7``, initial value
``FFFFFFFF``, no bit reflection and no final inversion (the MPEG-2
variant; the check value of the ASCII string "123456789" is
``0376E6E7``). It covers the 192 bits of words 1 to 12 in transmission
order, bit 15 of word 1 first.

Outside a frame every word other than a start of frame is ignored and
counted nowhere. A start of frame with ``tw_err`` set is ignored. Inside a
frame, a word with ``tw_err`` set or with ``tw_k`` other than ``00`` ends
the frame, which is discarded and counted in ``CODE_ERRORS``. If that word
is itself a start of frame (``tw_k`` = ``11``, ``BCFB``, ``tw_err`` clear),
a new frame starts with it. A complete frame whose CRC does not match is
discarded and counted in ``CRC_ERRORS``. A complete frame whose CRC
matches is a good frame and is counted in ``FRAMES_GOOD``, and its
timestamp is copied to ``TIMESTAMP_LO`` and ``TIMESTAMP_HI``.

A good frame is accepted when its word 14 is sampled at least 256 cycles
after word 14 of the previous accepted frame, or when it is the first
good frame after reset. A good frame that comes sooner is dropped and
counted in ``FRAMES_OVERRUN``, and it still counts in ``FRAMES_GOOD`` and
updates the timestamp. An accepted frame starts one pulse.


Matching
--------

Each definition is a 128-bit word:

=========  ================  ==================================================
bits       field             use
=========  ================  ==================================================
31:0       ``mod_value``     modifier value
63:32      ``mod_mask``      modifier bits that must equal ``mod_value``
79:64      ``dest_value``    destination value
95:80      ``dest_mask``     destination bits that must equal ``dest_value``
111:96     ``rate_mask``     rate markers of which at least one must be set
119:112    ``length``        averaging length N minus 1 (N = 1 to 256)
126:120    reserved          stored and read back, not used
127        ``enable``        definition takes part in matching
=========  ================  ==================================================

Definition d matches a frame when all of these hold:

* the active set is valid (``STATUS.set_valid``),
* ``enable`` is 1,
* ``rate_mask`` is 0, or ``rate & rate_mask`` is not 0,
* ``(dest ^ dest_value) & dest_mask`` is 0,
* ``(mod ^ mod_value) & mod_mask`` is 0.

The 32 definitions of a set are held twice, as set 0 and set 1. One set
is active and is used for matching. The other is the shadow set, which
the register port writes. ``STATUS.active_set`` tells which is active.
After reset set 0 is active and ``set_valid`` is 0, so nothing matches
until software has loaded set 1 and requested a swap. The memories are
not cleared by reset, so every word of the shadow set must have been
written before the swap that activates it.

A swap is requested by writing 1 to ``CTRL.swap``, and
``STATUS.swap_pending`` is 1 until it takes effect. It takes effect in the
first cycle in which no frame is being received, no accepted frame is
waiting for its pulse to be delivered or dropped, and matching has ended.
A frame is therefore matched, counted and closed entirely under the set
that was active when it was accepted. When the swap takes effect, the
active and shadow sets change places, ``set_valid`` becomes 1 and every
definition's pulse count is cleared. Each definition whose count was not
0 is an abandoned average and adds 1 to ``AVERAGES_ABANDONED``. Each
definition's half bit is kept, so its next match opens the half that the
abandoned average used. Groups that closed before the swap still drain.


Pulses and the sample window
----------------------------

A pulse's sample window opens after the edge that samples word 14 of its
accepted frame (edge e0) and spans W cycles, where W is ``WINDOW.cycles``.
A beat sampled at edges e0 + 1 to e0 + W is inside the window. With W
below 4 no pulse can collect its four beats, so every pulse is dropped,
and with W = 0 every beat is dropped as well.

A beat is a cycle with ``smp_valid`` set. Inside a window, a beat with
``smp_first`` set is beat 0, and the beats after it are numbered 1, 2
and 3. Beat k is forwarded at once to slice k. While fewer than four
beats have been forwarded, a beat with ``smp_first`` set restarts the
numbering, and the beats that follow overwrite those forwarded before
it. A beat outside every window, a beat without ``smp_first`` before any
beat 0 of the window, and every beat after the fourth forwarded beat of
the window (with or without ``smp_first``) are not forwarded and are
counted in ``BEATS_DROPPED``. Channel j of slice
k (j = 0 to CHANNELS - 1) is ``smp_data[16j+15:16j]`` of beat k. Samples
are unsigned.

The pulse is delivered to the slices once all four beats have been
forwarded and matching is done. Matching ends 37 cycles after e0, and a
pulse whose fourth beat came earlier waits for it, even past the end of
its window. If the window closes with fewer than four beats forwarded,
the pulse is dropped, counted in ``PULSES_DROPPED``, and changes nothing
else. Delivered pulses are counted in ``PULSES_DELIVERED``.

Each definition d has a pulse count c(d) (0 to N - 1) and a half bit
h(d), both 0 after reset. When a pulse is delivered, for every d that
matched it:

* the pulse opens an average (first) when c(d) is 0, so the bank loads
  the sample rather than adding it,
* the pulse closes the average (close) when c(d) equals N - 1, where N
  comes from the definition word read for this frame,
* c(d) then becomes 0 if the pulse closed the average and c(d) + 1
  otherwise, and h(d) is inverted if it closed.

For N = 1 a pulse both opens and closes. A closed average is a group: the
definition, the half in which it was accumulated, N, and the pulse ID of
the closing pulse. For every channel of every slice the group holds the
sum of the N samples (24 bits) and the sum of their squares (40 bits).


Drain
-----

The top keeps at most one waiting group per definition. When a
definition closes again while its older group is still waiting, the
older group is dropped, counted in ``GROUPS_DROPPED``, and the newer one
waits in its place. The overrun flag of the definition is then set and
goes out in the header of the next group of that definition that is
commanded.

A waiting group is commanded to the slices when no earlier group is
still being read out of a slice. Waiting groups are commanded in
round-robin order of definition number, starting after the last
definition commanded, and with definition 0 first after reset.

Every drained group is sent on the drain stream as 4 x CHANNELS + 2
records (34 at eight channels), counted in ``GROUPS_DRAINED``:

=======  ===========================================================
record   content
=======  ===========================================================
0        header: bits 4:0 definition, bit 5 half, bits 16:8 N,
         bit 17 overrun, bits 27:24 CHANNELS, bits 63:32 group
         sequence number, other bits 0
1        pulse ID of the closing pulse
2 ...    one record per channel: bits 23:0 sum, bits 63:24 sum of
         squares; slice 0 channels 0 to CHANNELS - 1 first, then
         slices 1, 2 and 3
=======  ===========================================================

The group sequence number is 0 for the first group drained after reset
and counts up by one for each group, wrapping at 2^32. The overrun flag
is set when at least one group of this definition was dropped since its
previous group was commanded, and is cleared by commanding it.

The stream follows the valid/ready rules of AXI4-Stream: a record moves
on an edge at which ``drn_valid`` and ``drn_ready`` are both sampled high,
``drn_valid`` does not wait for ``drn_ready``, and ``drn_data`` and
``drn_last`` hold while ``drn_valid`` is high and the record has not
moved. ``drn_last`` marks the final record of a group. With
``drn_ready`` held high the records of a group leave on consecutive
cycles, and waiting groups follow one another without a gap once the
pulse that closed them has finished its updates in the slices. A group
whose definition the slices are still updating waits for that. Its first
record can leave 4k + 26 ``core_clk`` cycles after the delivery of the
pulse that closed it, where k is the number of definitions up to and
including its own that the pulse matched, plus up to 4 cycles for each
other group that the slices read out meanwhile. Every group of a pulse
that matched m definitions can therefore leave 4m + 26 + 4g cycles after
its delivery, where g is the number of such groups (at most five in
simulation).

With ``drn_ready`` held high, 32 definitions closing on one pulse take
32 x 34 = 1,088 cycles. At the maximum frame rate of one frame every 256
cycles, every average of N = 5 or more therefore drains without loss
(5 x 256 = 1,280). Shorter averages, or a stream held off, drop groups,
and each dropped group is counted.


Register port
-------------

The register port is an AHB-Lite slave on ``hclk``. Only word transfers
(``hsize`` = 2, ``haddr[1:0]`` = 0) are supported. A transfer is taken when
``hsel``, ``hready`` and ``htrans[1]`` are sampled high. ``IDLE`` and
``BUSY`` transfers get a zero-wait OKAY response.

``BRIDGE`` lives in the fabric domain and is read with no wait state, or
up to two just after ``hresetn`` (section *Resets*). The other registers
live in the core domain, and each access to them is passed there with a
request and acknowledge handshake. Depending on the phase of the two
clocks, an access to a core register takes 7 to 9 wait states and a
definition access 10 to 12, plus up to 32 ``core_clk`` cycles while a
frame is being matched. An access whose address phase ends at the edge
at which the previous access through the handshake ends, or at the next
edge, or in the first two ``hclk`` cycles after ``core_clk`` starts again,
can take up to two more, because its request waits until the previous
acknowledge has fallen. ERROR responses take the two
cycles that AHB-Lite defines: ``hreadyout`` low with ``hresp`` high, then
``hreadyout`` and ``hresp`` high.

=======  ======================  ===  ======  ===============================================
offset   name                    acc  reset   content
=======  ======================  ===  ======  ===============================================
0x000    ``ID``                  RO   const   ``4253_4201``: name and revisions (fields below)
0x004    ``CONFIG``              RO   const   bits 7:0 CHANNELS, 15:8 SLICES, 23:16 DEFS
0x008    ``CTRL``                WO   0       bit 0 ``swap``, bit 1 ``clear``; reads 0
0x00C    ``STATUS``              RO   0       bit 0 ``active_set``, bit 1 ``set_valid``,
                                              bit 2 ``swap_pending``
0x010    ``WINDOW``              RW   64      bits 6:0 ``cycles`` (W)
0x014    ``BRIDGE``              RO   0       bit 0 ``timed_out`` (hclk domain)
0x020    ``FRAMES_GOOD``         RO   0       counter
0x024    ``CRC_ERRORS``          RO   0       counter
0x028    ``CODE_ERRORS``         RO   0       counter
0x02C    ``FRAMES_OVERRUN``      RO   0       counter
0x030    ``PULSES_DELIVERED``    RO   0       counter
0x034    ``PULSES_DROPPED``      RO   0       counter
0x038    ``BEATS_DROPPED``       RO   0       counter
0x03C    ``GROUPS_DRAINED``      RO   0       counter
0x040    ``GROUPS_DROPPED``      RO   0       counter
0x044    ``AVERAGES_ABANDONED``  RO   0       counter
0x050    ``TIMESTAMP_LO``        RO   0       timestamp of the last good frame, bits 31:0
0x054    ``TIMESTAMP_HI``        RO   0       bits 63:32
0x080    ``DEF_STATE``           RO   0       definition d at 0x080 + 4d: bits 7:0 c(d),
                                              bit 8 h(d)
0x400    ``DEF_SHADOW``          RW   none    shadow set: definition d, word w at 0x400 + 16d + 4w
0x600    ``DEF_ACTIVE``          RO   none    active set: definition d, word w at 0x600 + 16d + 4w
=======  ======================  ===  ======  ===============================================

Word w of a definition holds its bits 32w + 31 to 32w.

.. table:: ``ID`` fields

   =====  ==============  ======  ====================================================
   bits   field           value   meaning
   =====  ==============  ======  ====================================================
   31:16  name            4253    "BS"
   15:8   base revision   42      0x41 for releases 1.0 and 1.1, 0x42 from release 2.0
   7:0    metal revision  01      revision of the metal layers on that base
   =====  ==============  ======  ====================================================

Software tells the releases apart by ``ID``. Release 1.0 reads
``4253_4101``, release 1.1 ``4253_4102`` and release 2.0 ``4253_4201``.
A later change made in the metal layers alone keeps the base revision
and reads a new metal revision.

``DEF_STATE`` shows how far each average has got, so that software can
tell which averages a swap would abandon. Word d (d = 0 to ``DEFS`` - 1,
at 0x080 + 4d) holds the pulse count c(d) in bits 7:0 and the half bit
h(d) in bit 8 (section *Pulses and the sample window*); bits 31:9 read 0.
The value is the one held in the core domain in the cycle in which the
access is taken there. Both fields are 0 after a core reset. A write to
``DEF_STATE`` ends with ERROR and changes nothing. Release 1.0 has no
``DEF_STATE`` and ends every access at 0x080 to 0x0FC with ERROR.

Counters are 32 bits wide, wrap, and are cleared by writing 1 to
``CTRL.clear``. An event reaches its counter one to four ``core_clk``
cycles after the pins show it. ``GROUPS_DRAINED`` counts a group when its
last record leaves on the drain stream. ``CTRL.clear`` leaves
``TIMESTAMP_LO`` and ``TIMESTAMP_HI`` as they are. A write to ``WINDOW``
whose 32-bit value is above 120 stores 120. Reads have no side effects.

The bridge carries one access at a time, so two transfers never meet in
the core domain. Definition accesses share the matcher's memories with
matching, which has priority.

These accesses end with ERROR and change nothing:

* a transfer that is not a word transfer,
* an offset that the table does not name,
* a write to a read-only register or to ``DEF_ACTIVE``,
* a write to ``DEF_SHADOW`` while ``STATUS.swap_pending`` is 1, because the
  shadow set is about to become active and a write could split a
  definition between the two sets.

These accesses end with ERROR as well:

* any access from the assertion of ``core_rst_n`` until the register
  port has seen the core domain leave reset, and a read of ``BRIDGE`` in
  that time once the port has seen the reset, two ``hclk`` edges after
  its assertion,
* any access that has waited ``TIMEOUT`` wait states without an
  acknowledge, for example because ``core_clk`` has stopped.
  ``BRIDGE.timed_out`` is then set, and every later access except a read
  of ``BRIDGE`` ends with ERROR until ``core_clk`` runs again with the
  core domain out of reset and the handshake idle, which the port sees
  within 16 ``core_clk`` cycles and four ``hclk`` cycles (two changes of
  the heartbeat), or ``hresetn`` is asserted. ``BRIDGE.timed_out``
  reads 0 again once that state is left.

An access that the port can refuse by itself gets the two ERROR cycles
right after its address phase, or up to two cycles later just after
``hresetn`` (section *Resets*): a transfer that is not a word transfer, a
write to ``BRIDGE``, and any access while the port sees the core domain in
reset or is timed out. The other ERROR responses come back through the
handshake.


Resets
------

``core_rst_n`` is asserted asynchronously and released through a
two-stage synchronizer in ``bsa_top`` and in each slice. ``hresetn`` is
asserted asynchronously and released synchronously to ``hclk``, as
AHB-Lite defines it. Each reset must be held low for at least 80 ns with
both clocks running, which is eight ``hclk`` cycles and ten ``core_clk``
cycles. This covers the two-stage synchronizers and the handshake in
each direction.

A reset of the core domain alone clears the parser, matcher state, pulse
counts, halves, waiting groups, counters, slices and drain stream, returns
``WINDOW`` to 64 and sets ``set_valid`` to 0. The memories keep their
contents. ``drn_valid`` is low from the assertion of ``core_rst_n`` until
a group is drained again. The fabric domain keeps running.

The core domain leaves reset at the second ``core_clk`` edge after
``core_rst_n`` rises, or at the third when the release falls close to an
edge. Timing words and beats are taken from the next edge on, and those
sampled before it are ignored. The register port sees the core domain
ready three ``core_clk`` edges and two ``hclk`` edges later, and serves
every access whose address phase ends after that. An access whose address
phase ends at the first or second ``hclk`` edge after ``hresetn`` rises is
decided at the third, so it is served if the port has seen the core
domain ready by then, even when its address phase ended before that
moment.

A reset of the fabric domain alone returns the AHB side of the register
port to idle with ``hreadyout`` high and ``hresp`` OKAY. The core domain
keeps receiving frames and draining groups. A transfer whose address
phase ends at the first or second ``hclk`` edge after ``hresetn`` rises
takes up to two more wait states, a ``BRIDGE`` read and the port's own
refusals included. After ``hresetn``, and after the port leaves the
timed-out state, an access through the handshake also waits until the
core domain has finished an access that it took before.


Scan and test
-------------

With ``test_mode`` at 1 the reset synchronizers are bypassed, so
``core_rst_n`` reaches the core flops directly. With ``scan_en`` at 1 every
clock gate is open and no memory is enabled. ``scan_in[k]`` and
``scan_out[k]`` are the two ends of chain k. Chains 0 to 7 run through the
slices (chains 2s and 2s + 1 in slice s), chains 8 to 10 through the top's
core flops and chain 11 through the fabric flops.


Top and slice boundary
----------------------

Every signal across the boundary is driven from a register on one side
and captured by a register on the other.

======================  ===  ===============  ==========================================
slice port              dir  width            function
======================  ===  ===============  ==========================================
``sample_data``         in   16 x CHANNELS    one beat, channel j at bits 16j+15:16j
``sample_valid``        in   1                this slice's beat is on ``sample_data``
``pulse_valid``         in   1                a pulse is delivered
``pulse_match``         in   32               definitions that matched
``pulse_first``         in   32               matching definitions that open an average
``pulse_close``         in   32               matching definitions that close an average
``drain_cmd_valid``     in   1                drain command
``drain_cmd_def``       in   5                its definition
``drain_cmd_half``      in   1                its half
``drain_data``          out  64               one record
``drain_valid``         out  1                a record is on ``drain_data``
``drain_last``          out  1                last record of the slice's group
``drain_credit``        in   1                the top frees one FIFO entry
======================  ===  ===============  ==========================================

The slice keeps two sample sets. Beats are written into the set in use
for collection, and the set changes on each ``pulse_valid``, so a dropped
pulse's beats are overwritten by the next frame's. ``pulse_valid`` always
comes after the slice's beat of that pulse. A pulse is delivered 37 to
121 cycles after its e0, so delivered pulses are at least
256 + 37 - 121 = 172 cycles apart. The slice queues one pulse whose
updates cannot start yet.

Each slice keeps its own half bit per definition, inverted on each
``pulse_close``, so it always agrees with the top's.

A drain command reads the group (definition, half) of every channel into
the slice's group buffer and the slice then sends the CHANNELS records in
channel order. If a pulse that is being updated or waits in the slice's
queue closes the same definition, the reads start only once that pulse
has issued every update of the definition. A pulse whose ``pulse_valid``
reaches the slice in the same cycle as the command counts as such a pulse.
Otherwise the reads start at once, because the pulses that follow a close
write the other half.

The slice sends a record only while it holds a credit. It holds
``CREDITS`` credits after reset, uses one per record, and gets one back for
each ``drain_credit`` pulse. The top issues a command only when every
slice has sent ``drain_last`` for the previous one.


Requests that meet
------------------

The tables give the outcome wherever two requests can meet on one
register, memory, count or stream. Where the outcome depends on which of
them the core domain sees first, and the pins do not fix that order, the
order is free and both outcomes are correct.

.. table:: Definition memories and set swap

   ==========================================  ==========================================================
   requests                                    outcome
   ==========================================  ==========================================================
   a ``DEF_SHADOW`` write, or a read of        Matching keeps the memories for its 32 reads. The access
   ``DEF_SHADOW`` or ``DEF_ACTIVE``, while a   waits for the next free cycle and then completes. A shadow
   frame is being matched                      write never changes the frame being matched, which reads
                                               the active set.
   a read of ``DEF_SHADOW`` or ``DEF_ACTIVE``  The word comes from the set that holds the named role in
   while ``STATUS.swap_pending`` is 1          the cycle in which the memory is read, and the swap may
                                               fall before or after that cycle. The order is free.
   a swap request while a frame is being       The swap waits. An accepted frame is matched, counted and
   received, its pulse is pending, or          closed under the old set, and the sets change places two
   matching runs                               ``core_clk`` cycles after its pulse is delivered or
                                               dropped, and not before matching has ended. The next frame
                                               is matched against the new set. A frame that is not
                                               accepted delays the swap only to its end.
   a swap request on an idle link              The sets change places two ``core_clk`` cycles after the
                                               write reaches the core domain, before its OKAY.
   a swap request while one is pending, up to  The two requests give one swap.
   the cycle in which it takes effect
   a swap and the delivery of a pulse          They never meet, because a swap waits for the pulse.
   a definition write and ``core_rst_n``       The definition that the write names, in the set that it
                                               names, may keep its old words, take the new word or be
                                               corrupted. Every other definition and the other set keep
                                               their contents. All four words of the definition must be
                                               written again before its set is made active.
   ==========================================  ==========================================================

.. table:: Sample window, counts and drain

   ==========================================  ==========================================================
   requests                                    outcome
   ==========================================  ==========================================================
   a ``WINDOW`` write and an open window       The open window keeps its length, and the new W applies to
                                               windows that open after the write takes effect. A window
                                               that opens while the transfer is in progress may take
                                               either value.
   a definition's close and the command of     The older group drains with its own header and the new
   its older group, in the same cycle          group waits. Nothing is dropped and the overrun flag stays
                                               clear. A close one cycle earlier drops the older group
                                               under the rule of section *Drain*, and the new group is
                                               commanded in its place with the overrun flag set.
   a drain command and accumulation into the   They never meet. The pulses after a close accumulate into
   same half                                   the other half, and the half is opened again only by the
                                               pulse after the definition's next close. By then the
                                               group has been commanded, and its reads in the slices come
                                               before that pulse's updates, or it has been dropped.
   ==========================================  ==========================================================

.. table:: Counters and timestamp

   ==========================================  ==========================================================
   requests                                    outcome
   ==========================================  ==========================================================
   several events of one counter in one        Every event is counted. ``GROUPS_DROPPED`` and
   cycle                                       ``AVERAGES_ABANDONED`` can add up to 32 in one cycle.
   ``CTRL.clear`` and an event in the same     The clear wins and the event is lost. Events that the pins
   cycle                                       show within four ``core_clk`` cycles of the clear taking
                                               effect are counted before or after it, and the order is
                                               free.
   ``CTRL.swap`` and ``CTRL.clear`` in one     The counters are cleared first, and the averages that the
   write                                       swap abandons are counted afterwards.
   a good frame between reads of               The two halves come from different timestamps. Software
   ``TIMESTAMP_LO`` and ``TIMESTAMP_HI``       reads the high word before and after the low word and
                                               repeats when the two differ.
   a ``DEF_STATE`` read and the delivery of a  The read returns c(d) and h(d) as they were before the
   pulse, a close or a swap                    update or as they are after it, both fields from the same
                                               cycle. The order is free.
   reads of ``DEF_STATE`` just before a        A swap clears every count and keeps every half. With no
   swap request                                pulse delivered in between, the swap adds to
                                               ``AVERAGES_ABANDONED`` the number of words that read a
                                               count other than 0.
   ==========================================  ==========================================================

.. table:: Register port, resets and clocks

   ==========================================  ==========================================================
   requests                                    outcome
   ==========================================  ==========================================================
   an access whose handshake meets the         ERROR, unless its acknowledge was already on its way, in
   assertion of ``core_rst_n``                 which case OKAY with the value read before the reset. A
                                               write that ends with ERROR may or may not have taken
                                               effect, and the reset clears every register it could have
                                               changed, a definition excepted.
   an access cut short by ``hresetn``          It may or may not take effect. A request that the core
                                               domain has taken is carried out, and no acknowledge is
                                               sent for it.
   an access while ``core_clk`` is stopped     ERROR after ``TIMEOUT`` wait states. A write that the core
                                               domain had taken before the clock stopped may still take
                                               effect when it runs again. Its late acknowledge never
                                               answers a later access.
   ``core_rst_n`` while a group is on the      ``drn_valid`` falls at once, even under a record that has
   drain stream                                not moved, and the group ends without ``drn_last``. The
                                               DMA must discard a group cut short in this way.
   ==========================================  ==========================================================

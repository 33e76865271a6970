Huia-BSA specification
======================

Huia-BSA accumulates beam-synchronous averages of 32 diagnostic channels
for a timing receiver. Each beam pulse is announced by a CRC-protected
frame on the 2.72 Gb/s timing link. 32 event definitions are tested
against each frame, and for every definition that matches, each
channel's 16-bit sample is added to a 24-bit sum and its square to a
40-bit sum of squares. When a definition has collected its programmed
number of pulses N (1 to 256), the sums of all channels are drained to
the DMA while the next average accumulates in the other half of a double
buffer. The behaviour at the ports and registers is specified in
*Huia-BSA interface*. This document gives the structure that implements
it.

The block is built in IHP SG13G2 as two levels. ``bsa_top`` holds the
parser, matcher, distributor, drain sequencer, merger and register port
with two matcher memories. ``bsa_slice`` is a hardened partition placed
four times (``u_slice0`` to ``u_slice3``), each with eight channels and four
memories. Samples are unsigned, so 256 pulses of full-scale samples fit
exactly in the 24-bit sum and the 40-bit sum of squares.


Clocks and resets
-----------------

=============  =========  ==========  ===================================
clock          period     source      domain
=============  =========  ==========  ===================================
``core_clk``   7.353 ns   link CDR    everything but the AHB side
``hclk``       10.0 ns    fabric      AHB side of the register port
=============  =========  ==========  ===================================

The clocks are asynchronous. Setup uncertainty is 0.22 ns and hold
uncertainty 0.05 ns on ``core_clk``, 0.30 ns on ``hclk``. In the ``shift``
mode both clocks run at 40 ns with ``test_mode`` and ``scan_en`` at 1.

The only signals that cross between the clocks are the register
handshake (``req`` into the core domain, ``ack`` back), the core domain's
ready flag and heartbeat, and the data words that the handshake
qualifies. Each crossing signal goes through a two-stage synchronizer
(``bsa_sync``). The request address, write data and direction are held
stable from before ``req`` rises until ``ack`` has been seen, and the read
data and error flag are held stable from before ``ack`` rises until
``req`` falls, so they are sampled without a synchronizer.

The handshake is four-phase: ``req`` rises, ``ack`` rises, ``req`` falls,
``ack`` falls. A reset of one side alone only withdraws that side's
signal, which the other side treats as the normal end of a phase, so
neither side ever sees a request that was not made. Each half is reset
only by its own domain's reset. The address, data and direction
registers on the AHB side and the read data registers on the core side
have no reset, so a reset never changes them while the other side may
sample them. The core half takes a new request only after it has seen
``req`` low since its own reset, so a request that was pending across a
core reset is never carried out late. The AHB side ends such an access
with ERROR when it sees the core's ready flag fall, and the minimum
reset length makes sure that it does.

The heartbeat is a core-domain flop that toggles every eight
``core_clk`` cycles. The AHB side uses it only to leave the timed-out
state once ``core_clk`` runs again.


Parser
------

The timing word, its control flags and error flag are registered at the
pins. The parser counts words from the start of frame, shifts the
payload into a 192-bit frame register, and updates the CRC 16 bits at a
time, so the CRC of word k is complete one cycle after word k. Word 13
and 14 are compared with the finished CRC in the cycle after word 14.
An accepted frame hands pulse ID, rate markers, destination and
modifiers to the matcher and opens the sample window.


Matcher
-------

The two ``RM_IHPSG13_1P_64x64_c2_bm_bist`` memories (``u_def_lo`` for bits
63:0, ``u_def_hi`` for bits 127:64) are read together at address
{set, definition}. Matching reads the 32 definitions of the active set
on 32 consecutive cycles. The read data is registered beside the
memory pins, the match terms are computed in the next cycle, and the
match, first and close bits of definition d are known four cycles after
its read was issued. Matching therefore ends about 36 cycles after the
frame's last word. Register accesses to the definitions use the memories
in any other cycle, with the bit masks selecting one 32-bit word.


Distributor and pulse bookkeeping
---------------------------------

``smp_data``, ``smp_valid`` and ``smp_first`` are registered at the north
pins. The window logic decides in the next cycle whether the beat is
forwarded, and loads one 128-bit register that drives ``sample_data`` of
all four slices, with one ``sample_valid`` strobe per slice. The
distributor holds each definition's 8-bit pulse count and half bit. When
both the matcher and the fourth beat are done, it sends ``pulse_valid``
with the match, first and close vectors, updates counts and halves, and
moves each closing definition's group into its waiting entry (half, N,
pulse ID and overrun flag).


Bank pipeline
-------------

Each slice has two banks of CHANNELS / 2 channels. A bank has two
``RM_IHPSG13_2P_256x32_c2_bm_bist`` memories at the same address
{half, definition, channel}: memory A holds the 24-bit sum in bits 23:0
and bits 39:32 of the sum of squares in bits 31:24, memory B bits 31:0
of the sum of squares. Port A only reads and port B only writes.

For one pulse a bank updates, for every matching definition in
ascending order, its channels in ascending order, one update per cycle.
An update whose read port A samples at edge R runs through these stages:

=====  ============================================================
edge   stage
=====  ============================================================
R      port A samples the address; the square of the sample is
       being formed in a two-stage squarer
R + 1  read data register beside the pins captures ``A_DOUT``
R + 2  result register captures the sum: the sample and its square
       alone when the pulse opens the average, otherwise added to the
       forwarded or read word
R + 3  write register beside the pins captures address and data
R + 4  port B samples the write
=====  ============================================================

Read and write-back of a word are therefore four cycles apart. In the
cycle between R + 1 and R + 2, the word read at R is older than every
write that port B had not sampled before edge R: the writes of the
updates read at R - 1 (now in the result register), R - 2 (in the write
register), R - 3 (sampled at R + 1) and R - 4 (sampled at R, the same
edge as the read, which the memory does not order). The bank keeps the
last two writes in two history registers, compares the address of the
read with all four, and takes the youngest match in place of the read
data.

Within one pulse every word is updated once, and a drain reads a word
only after the closing pulse has issued its update, so two accesses to
one word are at least CHANNELS / 2 cycles apart. At six to eight channels
only the two history registers therefore find a match. The result and
write register sources are kept so that the bank stays correct for any
order of accesses, and are marked as unreachable in the coverage
settings.

A drain read uses port A in the same way, with priority over updates,
and passes through the same read register and forwarding multiplexer.
Its result goes to the group buffer rather than to port B. A drain
command for definition d waits only while a pulse in progress or in the
queue closes d and has not yet issued every update of d, so the
forwarding covers every write of the closing pulse still in flight. A
wait on any other pulse would stall the drain for up to 130 cycles a
frame, and N = 5 would then drop groups. A group is
CHANNELS / 2 reads per bank. A pulse that matched m definitions issues
its last update (edge R) 4m + 6 cycles after its delivery, and each
group that a drain reads in the meantime delays it by up to four cycles.
With 32 definitions matching and the five such groups seen at most in
simulation, a pulse's updates are issued within 154 cycles.

The two sample sets rely on the spacing of pulses. The acceptance rule
puts accepted frames at least 256 cycles apart, so delivered pulses are
at least 256 - 120 + 36 = 172 cycles apart, and the beats of pulse p + 2
arrive at least 344 cycles after pulse p was delivered. Pulse p's
updates, even after waiting behind pulse p - 1 in the queue, end well
before that, so a set is never overwritten while it is read.


Drain and merger
----------------

The drain sequencer picks waiting groups in round-robin order and sends
the command (definition, half) to all four slices once every slice has
sent ``drain_last`` for the previous one. It keeps the header fields of
up to two commanded groups for the merger. Each waiting group's entry
holds its half, its length (the pulse count with the closing pulse
added as the group closes, 9 bits) and the closing pulse's ID, so that the
header takes the picked entry's fields as they are. Each slice streams its
CHANNELS records into its own 8-entry FIFO at the top under credits.

The credit loop is six registers long: the FIFO read, ``drain_credit``
out of the top, its capture in the slice, the slice's record register,
the top's input register and the FIFO write. Six entries would sustain
one record per cycle from one slice. Eight entries, one group of a
slice at eight channels, let all four slices empty their group buffers
at once, so the next command is issued while the merger is still
sending the current group, and groups follow one another without a gap.

The merger sends the two header records, then the FIFOs of slices 0 to 3
in turn, through a two-entry skid buffer. ``drn_ready`` steers only the
output and skid registers, and everything upstream stalls on a register,
so the pin sees no long path and ``drn_data``, ``drn_valid`` and
``drn_last`` come straight from registers.


Register unit
-------------

The core half of the bridge (``bsa_bridge_core``) loads the direction,
address and write data of a request into its request register
(``reg_write``, ``reg_addr``, ``reg_wdata``) at the edge that raises
``reg_req``, and holds them until ``reg_done``. The register unit
(``bsa_registers``) takes the access in the next cycle, in which
``access_q`` is high, and decodes the word offset ``reg_addr[11:2]``.
An offset that the decode does not map, and a write to anything other
than ``CTRL``, ``WINDOW`` or ``DEF_SHADOW`` with no swap pending, is
refused and changes nothing. A definition access that is not refused is
passed to the matcher, which answers once matching leaves the memories
free. Every other access is answered at the end of the cycle that takes
it, when ``done_q`` is set, ``error_q`` takes the refusal and
``read_data_q`` captures the read value. Writes to ``CTRL`` and ``WINDOW``
take effect at the same edge. The read value is an OR of the decoded sources, each
gated by its decode.

.. table:: Decode and read value

   ==============  =====================  ==================================================
   byte offset     decode                 read value
   ==============  =====================  ==================================================
   0x000           ``is_id``              ``IDENTITY_BASE`` (4253_42) and ``metal_revision``
                                          from ``u_revision``
   0x004           ``is_config``          ``CONFIGURATION``
   0x008           ``is_ctrl``            0
   0x00C           ``is_status``          ``swap_pending``, ``set_valid``, ``active_set``
   0x010           ``is_window``          ``window_q``
   0x014           ``is_bridge``          0, never read, since the AHB side answers ``BRIDGE``
   0x020 to 0x044  ``is_counter``         ``counter_read``, a 10:1 select of the counters
   0x050           ``is_timestamp_low``   timestamp bits 31:0
   0x054           ``is_timestamp_high``  timestamp bits 63:32
   0x080 to 0x0FC  ``is_def_state``       ``def_state_read``, h(d) and c(d) of
                                          d = ``reg_addr[6:2]``
   0x400 to 0x5FC  ``is_shadow``          definition word from the matcher
   0x600 to 0x7FC  ``is_active``          definition word from the matcher
   ==============  =====================  ==================================================

The ten counters are 32-bit registers in the unit. Each adds the events
of its cycle, up to 32 for the dropped groups and abandoned averages, and
a clear wins over the events of its cycle.


Definition state read-back
~~~~~~~~~~~~~~~~~~~~~~~~~~

The decode maps ``DEF_STATE`` at word offsets 0x020 to 0x03F for reads
only, so a write is refused as at any other read-only register. The
counts and halves are the distributor's ``count_q`` and ``half_q``, which
leave it as ``counts`` and ``halves`` for the matcher and the drain
sequencer. Both buses also enter ``bsa_registers``, where a 32:1 select of
9 bits addressed by ``reg_addr[6:2]`` forms ``def_state_read``. It joins
the read-value OR under ``is_def_state`` and is captured in
``read_data_q`` at the end of the cycle that takes the access, as a
counter is, so c(d) and h(d) always come from the same cycle. The
read-back has no register, clock gate or memory of its own.

The read path has two legs. The select address leaves the request
register of ``bsa_bridge_core`` and fans out to about 280 select inputs,
and the 9 selected bits return to the register unit through the
read-value OR. The count bits reach the select from the distributor. The
budget below takes the select between the count registers and the
register unit, both at the band's centre, with each leg within about
0.5 mm of the centre, so that 9 data bits and 5 address bits travel
rather than 288 count and half bits. Release 1.1 made the read-back as an
ECO, which placed the select there. From release 2.0 the select is
synthesized and placed with the rest of the top, no constraint holds it
at the centre, and the top's setup check holds the path as it holds any
other. The address is loaded one cycle before the access is taken, but
the path is timed in one cycle and has no exception.

.. table:: ``DEF_STATE`` read path at the slow corner

   ==========================================================  =======
   step                                                        ns
   ==========================================================  =======
   request register, clock to output                           0.4
   select address to about 280 inputs, three buffer levels     1.2
   leg to the select, 0.5 mm                                   0.3
   32:1 select                                                 1.2
   leg back to the register unit, 0.5 mm                       0.3
   read-value OR into ``read_data_q``                          0.6
   path                                                        4.0
   5% OCV on the path                                          0.2
   clock OCV                                                   0.2
   setup uncertainty                                           0.22
   setup                                                       0.3
   total, of the 7.353 ns cycle                                4.92
   ==========================================================  =======

The path therefore needs about 5.0 ns. With the select 2.4 mm from
either end, the two legs would add about 2.1 ns and leave only about
0.35 ns, so the select must stand near the centre. Every count and half
net carries the select as a load beside the matcher and the drain
sequencer.


Revision unit
-------------

``bsa_revision`` (instance ``u_revision`` in ``bsa_top``) gives the
register unit the metal revision byte of ``ID`` as eight signals,
``metal_revision``. It contains sixteen tie cells, an ``sg13g2_tiehi``
(``u_high_0`` to ``u_high_7``) and an ``sg13g2_tielo`` (``u_low_0`` to
``u_low_7``) for each bit, and each bit is wired to the cell of its value.
Release 2.0 reads 0x01, from ``u_high_0`` and ``u_low_1`` to ``u_low_7``.
The cells carry a keep attribute, so that synthesis neither folds the
byte into constants in the read value nor removes the eight unloaded
cells. A change made in the metal layers alone then sets a new revision
by moving the wire of each changed bit to the other cell of its pair.

Tie repair in the floorplan would replace every tie cell with new ones
beside its loads and delete the unloaded ones, so the sixteen cells and
their nets are set dont_touch before it, and the merge of the registers'
reset ties leaves dont_touch cells alone. The slice has no revision unit.


Memories
--------

======================  ================================  =====  ================================
instance                macro                             count  use
======================  ================================  =====  ================================
matcher definitions     RM_IHPSG13_1P_64x64_c2_bm_bist    2      low and high half of each word
bank sums               RM_IHPSG13_2P_256x32_c2_bm_bist   16     memory A and B of eight banks
======================  ================================  =====  ================================

Each macro sits behind a wrapper that ties the BIST inputs to 0 and
``A_DLY`` and ``B_DLY`` to 1, and gates the memory enables with ``scan_en``,
so nothing is read or written during shift.

``core_rst_n`` is asserted asynchronously, so its clear reaches the
registers in front of a memory in no fixed order and can fall inside the
setup window of an edge at which a write is sampled. The registers that
drive the definition memories' address, data and mask pins therefore
have no reset: the matcher's ``memory_address_q`` and the bridge's
``reg_addr`` and ``reg_wdata``, from which the word mask is decoded. Each
is loaded with every access before the memories sample it. A reset can
then only drop ``A_MEN`` and ``A_WEN``, which leaves the row being written
(one definition of one set) undefined and every other row unchanged.

The read ports change no contents. The bank memories' write registers
keep their reset, because a write that a reset moves or clears harms
nothing that *Huia-BSA interface* promises. A core reset clears the pulse counts, halves and waiting
groups, so every average starts again, and the first pulse of an
average writes each of its words without reading them. No update or
drain reads a bank word before it has been written after the reset.

At the slow corner the read path has 7.353 ns less 5.34 ns clock to
output (at 0.19 ns clock slew) derated by 5% (5.61 ns), less 0.22 ns
uncertainty and about 0.3 ns scan-flop setup, so about 1.2 ns remains.
Read data therefore goes into a register beside the pins with no logic
between.


Test
----

Full scan uses ``sg13g2_sdfrbpq_1``, with chains by domain that never
cross a level: chains 0 to 7 in the slices (two each, passed between top
and slice ports), 8 to 10 through the top's core flops and 11 through the
fabric flops. No chain ends on a synchronizer's first stage. Clock gates
are ``sg13g2_slgcp_1`` behind ``bsa_clock_gate``, whose test enable is
``scan_en``. ``test_mode`` bypasses the reset synchronizers. Each spare
flop (section *Physical structure*) is spliced into a chain of its own
level and domain, between two chain flops, so that no chain changes its
ends.


Physical structure
------------------

The block as built is a 2625.12 x 1750.14 um rectangle (3:2) with the
four slices in a 2 x 2 array, each slice's pin edge facing a 434.70 um
band of top logic between the slice rows. A 26.88 um channel runs along
the west edge from the ``core_clk`` corner to the band, and 39.84 um
channels run between the slice columns for the sample bus (north) and the
AHB-Lite and test ports (south). *Huia-BSA floorplan, clocking and
power* gives the sizes, their derivation and the channel widths.

``core_clk`` reaches the die centre over a buffered trunk from the
southwest corner, and a hub buffer there feeds the four slice pins and
the top's own tree. In that tree every clock gate is copied so that each
copy drives about four registers, and the free registers have leaf
buffers of their own, so every register of the top passes the same
number of stages. The supply grid is TopMetal2 straps across the die, fed
at both ends from the chip's ring, over TopMetal1 straps and the Metal1
rails, with Metal5 straps over the memories.

Both levels carry spare cells for changes made in the metal layers
alone. A group of 15 cells (gates, a delay cell, a scan flop and a tie
pair) stands on each tile of the logic's regions, so that every logic
cell has a spare of each kind within 150 um. The slice has 32
groups and the top 81, the six in the top's west channel without a flop,
and four ``hclk`` spare flops stand beside the register port. The spares
are added after global placement, so the utilization figure counts the
logic alone. *Huia-BSA floorplan, clocking and power*, section *Spare
cells*, derives their pitch and count.


RTL freeze
----------

The RTL is frozen at the files in ``rtl/`` as they stand since the
change that gave the abandoned-average and dropped-group counts one
ones-counter module. From then on, a change to ``rtl/`` needs a reason
from a report, a review or a failing test, named in its change
description and in *Design review*. The outline that the frozen RTL
fixes at each level, with its derivation, is in *Huia-BSA floorplan,
clocking and power*, section *Sizing*.

At the freeze, every check of the sign-off command's function group
passes at both levels (lock, design, bench, coverage with 90% of lines
and branches, mutants). The first full layout pass called for no change
to the RTL that the layout could not make first: its misses at the top
(setup on the drain sequencer's path from the pick into the header,
flat hold from the slices into the merger, flat clock skew) come with a
clock tree that does not balance the clock-gated registers against the
others, and go to the clock tree and the ECO. If one remains after them,
it is the reason for an RTL change under the rule above.

One remained. After the clock tree balanced the gated registers, the
top's sign-off (run top-signoff-2) still missed setup by 0.639 ns on the
path from the drain sequencer's pick into the header's length field: a
32-way select of the waiting entries followed by the length increment.
The increment now happens as a group closes, into the entry, which
grows from 73 to 74 bits; the header's fields and timing are unchanged.
The change and its reason are entry C1 of *Design review*, section
*Changes after RTL freeze*.

Release 1.1 left ``rtl/`` as frozen, so that release 1.0 still built
from it, and made its change to ``bsa_registers`` and ``bsa_top`` as a
patch that the build applied to a copy.

Release 2.0 changes ``rtl/`` under the rule above, for three reasons.
First, release 2.0 is the next base-layer revision, at which a function
first made as an ECO is folded into the sources. ``bsa_registers`` and
``bsa_top`` therefore hold release 1.1's ``DEF_STATE`` read-back (section
*Definition state read-back*), and the patches, the copy and its
sign-off configuration leave the build. Second, the metal revision byte
of ``ID`` comes from the revision unit (section *Revision unit*) instead
of a constant, so that a change made in the metal layers alone can set
it. ``ID`` reads 4253_4201. The change is entry C2 of *Design review*,
section *Changes after RTL freeze*.

Third, release 2.0 takes the reset off the registers in front of the
definition memories' address, data and mask pins (section *Memories*). A core reset that met a definition write could otherwise
clear those pins before the edge at which the write was sampled, and
write cleared data into another definition or the other set. The
change is entry C3 of *Design review*, section *Changes after RTL
freeze*. Nothing else in ``rtl/`` changes, and the outline stays as
frozen.

Release 1.0 closed the top's setup by +0.068 ns on the drain sequencer's
path from ``pick_valid`` to ``higher[31]``, 2.5 ns of it in a five-buffer
fanout tree. If the release 2.0 layout misses there, the next RTL change
is a copy of ``pick_valid`` kept apart by a keep attribute, with the
path report as its reason (entry S4 of *Design review*, section *Release
2.0: base-layer revision with spare cells*).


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
``hclk``. The design description lists twelve runs, the most that it can
hold. The four runs on requests that meet (``swap_collisions`` to
``fabric_collisions``) are listed in the top's sign-off configuration as a
second bench of the same top, which the sign-off command counts for
coverage and mutants but not at a release. It runs each once, at seed 1 and
with ``core_clk`` at 7.353 ns, and the sixteen runs take 2.4 s of
simulation together. The last three columns are the runs' own summary
lines.

.. list-table::
   :header-rows: 1
   :widths: 14 52 8 8 8

   * - run
     - what it checks
     - frames
     - groups
     - cycles
   * - ``workload``
     - frames every 256 cycles, 32 definitions at N = 8, ``drn_ready`` high,
       ``DEF_ACTIVE`` and ``ID`` reads alongside; prints
       ``FIGURE frame_cycles`` and ``FIGURE dropped_pulses``
     - 32
     - 128
     - 12,031
   * - ``lossless``
     - 32 definitions at N = 5: nothing dropped, no idle cycle inside a
       group
     - 15
     - 96
     - 7,664
   * - ``dropped_pulses``
     - pulses that carry first or close lose a beat, arrive late or lack
       beat 0, and every later group is checked
     - 20
     - 100
     - 8,577
   * - ``window``
     - beats at e0 + 1 and e0 + W and one cycle outside each, early, late,
       missing and jittered beats, beats with no frame, a fifth beat, a
       restart with ``smp_first``, W of 64, 20 and 120, a new W written
       while a window is open
     - 31
     - 242
     - 13,363
   * - ``swap``
     - nothing matches before the first swap, a swap in mid-average with N
       changed and a definition disabled and later enabled, a swap requested
       inside a window, a second request while one is pending,
       ``DEF_SHADOW`` writes while a swap is pending end with ERROR
     - 24
     - 144
     - 12,923
   * - ``drain_hold``
     - ``drn_ready`` low across several averages, random back-pressure, N =
       1 with every definition (overrun), pulses delivered at the end of one
       window and the start of the next
     - 24
     - 180
     - 12,757
   * - ``forwarding``
     - only the lowest or the highest closing definition enabled, at N = 1
       and N = 2, so its drain starts on the edges of its own write-back,
       then sparse sets of two or three low definitions
     - 42
     - 40
     - 26,400
   * - ``frame_errors``
     - CRC and code errors, control words in the body, a start of frame
       inside a frame, frames 255 and 256 cycles after the last accepted
       one, counter clear
     - 6
     - 33
     - 6,088
   * - ``reset_core``
     - ``core_rst_n`` alone for 80 ns in each of 14 ``hclk`` cycles of a
       register handshake, with an access in the first cycle after it,
       13 resets stepped across the cycle in which a ``DEF_SHADOW`` write
       reaches the memories, accesses during the reset, a reset in
       mid-drain, and the block run in ``test_mode`` with the
       synchronizers bypassed
     - 22
     - 129
     - 13,323
   * - ``reset_fabric``
     - ``hresetn`` alone in each of 14 cycles of a handshake and in mid-
       traffic, an access in the first cycle after release
     - 22
     - 131
     - 8,741
   * - ``reset_both``
     - both resets together for 80 ns at random moments, ``core_clk``
       stopped during an access (timeout, ``BRIDGE.timed_out``, immediate
       ERROR), recovery when it runs again, and ``hresetn`` ending the
       timed-out state
     - 20
     - 131
     - 11,704
   * - ``registers``
     - every register's reset value and access type, ERROR for non-word
       transfers, unmapped offsets and writes to read-only registers, the
       ``WINDOW`` clamp, both definition sets
     - 0
     - 0
     - 9,459
   * - ``swap_collisions``
     - a swap requested while an accepted frame, a frame with a bad CRC and
       an overrun frame are received, a swap held until matching ends after
       a pulse dropped with W = 0 (a ``DEF_SHADOW`` write in that time ends
       with ERROR), definition reads issued while a swap waits,
       ``CTRL.swap`` and ``CTRL.clear`` in one write on an idle link and
       with a pulse pending
     - 20
     - 102
     - 11,568
   * - ``counter_collisions``
     - ``CTRL.clear`` against one dropped beat per cycle at six phases, W of
       0 to 4 with beats from e0 to e0 + 5, a beat 0 after four forwarded
       beats, both while the pulse waits for matching and after it
     - 13
     - 28
     - 8,679
   * - ``drain_collisions``
     - the drain stream held and released so that a group's command falls
       from three cycles after the next close of its definition to two
       cycles before it
     - 18
     - 39
     - 8,875
   * - ``fabric_collisions``
     - ``hresetn`` while a definition read waits for matching, in twelve
       successive ``hclk`` cycles, then a read of ``ID`` or a write of
       ``WINDOW`` in the first cycle after release
     - 12
     - 71
     - 6,426

In ``reset_both`` the access with ``core_clk`` stopped ends with ERROR
after 257 wait states (256 and the first ERROR cycle), and the port serves
accesses again 260 ns after the clock restarts.

The twelve runs' figures come from a fresh ``signoff run --only
design,bench,coverage,mutants`` at both levels on commit ``faad236``. Its
cycle counts (12,031 for the workload, 6,088 to 26,400 over the runs)
equal those of runs top-signoff-3 and slice-signoff-3. In those two runs
every run also passes on the synthesized and the final netlists, from
three random start states and from all ones. The four collision runs
come from a function-check run of the sign-off command on the working
tree, with the model and bench of this revision, in which the twelve runs
pass again with the same cycle counts. The collision runs have not yet
been simulated on the netlists; the twelve runs pass on the fourth
build's synthesized and final netlists from the same start states (run
top-signoff-5).

The workload gives ``frame_cycles`` 256 and ``dropped_pulses`` 0 on the
RTL, against the specification's goals of at most 256 and 0 (runs
top-signoff-3 and slice-signoff-3, recorded in ``runs/signoff.csv``).


Coverage
--------

Line and branch coverage is measured by the sign-off command on the RTL,
against a bar of 90%.

=========  ======  ===================  ===================  =======================
level      runs    lines                branches             run
=========  ======  ===================  ===================  =======================
bsa_top    12      98.7% (913 of 925)   98.5% (335 of 340)   top-signoff-3
bsa_top    16      98.7% (913 of 925)   98.8% (336 of 340)   function check, working
                                                             tree; top-signoff-5
bsa_slice  12      96.2% (300 of 312)   95.6% (86 of 90)     slice-signoff-3
=========  ======  ===================  ===================  =======================

The fresh run on commit ``faad236`` gives the same figures as
top-signoff-3 and slice-signoff-3, and so does a function-check run of the
slice on the working tree, with the model and bench of this revision. The
slice's sign-off configuration has no second bench, so the collision runs
count at the top alone. They add the frame accepted with W = 0. What no run reaches is the slice's pulse queue, which
is never filled (see the mutants below).


Mutants
-------

The sign-off command draws 30 mutants over all modules and 20 in control
logic at each level. The rows with twelve runs are the figures of runs
top-signoff-3 and slice-signoff-3, and the fresh run on commit ``faad236``
draws and catches the same ones. The rows with sixteen runs come from the
function-check run on the working tree, which draws the same mutants, and
the fourth build's sign-off run top-signoff-5 gives the same figures.

=========  ====  =======  ===========  ====  =================  ==========
level      runs  draw     caught       bar   proved equivalent  set aside
=========  ====  =======  ===========  ====  =================  ==========
bsa_top    12    all      27 of 30     26    0                  0
bsa_top    12    control  16 of 20     14    3                  0
bsa_top    16    all      27 of 30     26    0                  0
bsa_top    16    control  17 of 20     14    3                  0
bsa_slice  12    all      26 of 30     26    4                  4
bsa_slice  12    control  15 of 20     14    2                  0
=========  ====  =======  ===========  ====  =================  ==========

At a release only the twelve runs of the design description count, which
leave top survivor 90 standing.

The slice's four set aside change only a memory's idle pins, scan mode or
the order of words, and were redrawn by the command's rule.

The slice's one-pulse queue takes a pulse only when ``pulse_valid``
arrives while definitions of the previous pulse are still waiting to be
picked for update. No legal stimulus does that. Delivered pulses are at
least 172 cycles apart. With all 32 definitions matching, a pulse's
updates take 128 port A cycles (four channels per bank), and its last
definition leaves the waiting set when two definitions, eight cycles of
updates, remain. Drain reads take port A first, four cycles per command,
and commands are at least 26 cycles apart (the slice's four reads, four
pipeline stages and eight records, then the top's pick), so at most seven
commands, 28 cycles, fall between two pulses. The waiting set is
therefore empty at most 148 cycles after a pulse, 24 cycles before the
next one can arrive. The closest that any run comes is 32 cycles, in
``drain_hold``, whose pulses at the end of one window and the start of
the next are 172 cycles apart with every definition closing at N = 1.
Seven survivors lie in the queue. The others are listed with the reason
no run shows them.

===========  =========================================  ==============================================
survivor     mutant                                     why no run shows it
===========  =========================================  ==============================================
top 1        ``bsa_ahb_port``: ``answer_core`` set      it loads ``hrdata`` only during the ERROR
             when the core's ready flag falls during a  response of an access that met a core reset,
             request                                    where AHB-Lite gives ``hrdata`` no meaning and
                                                        the bench does not read it
top 25       ``bsa_ahb_port``: the ``ERROR_FIRST``      it sets ``BRIDGE.timed_out`` again in the first
             code inverted in the expiry logic          ERROR cycle after a timeout, which has just set
                                                        it
top 29       ``bsa_bank``: ``result_update`` not reset  with ``core_clk`` running the register takes
                                                        the reset value of the stage before it at the
                                                        first edge of a reset, so it differs only in a
                                                        reset shorter than one cycle
top 90       ``bsa_bridge_core``: ``withdrawn`` never   caught by ``fabric_collisions`` alone, whose
             set in ``BUSY``                            first access after ``hresetn`` returns the
                                                        withdrawn read's word; survives at a release
top 92       ``bsa_slice_control``: the older-pulse     a drain waits for an update that does not
             and valid terms of ``update_blocks``       need it, which moves only the start of the
             stuck at 1                                 drain, and no run measures that per group
top 95, 97   ``bsa_slice_control``: the queue's fill    pulse queue
             and its set bit
slice 17     ``bsa_slice_control``: a ``first`` bit of  pulse queue
             the queued pulse stuck at 0
slice 24     ``bsa_slice_control``: a bit of the        pulse queue
             queue's close term stuck at 1
slice 25     ``bsa_clock_gate``: clock inverted at the  the set loads half a cycle early from data
             gate of sample set 0                       that is already stable, which a zero-delay
                                                        simulation cannot show
slice 37     ``bsa_slice_control``: the close flag of   as for top 92
             definition 5 stuck at 1 in the update
             pick
slice 90,    ``bsa_slice_control``: queue valid, its    pulse queue
91, 111      load and its drain block
slice 100    ``bsa_slice_control``: ``older_next``      as for top 92
             stuck at 1
slice 110    ``bsa_slice``: ``drain_cmd_valid_q`` not   as for top 29
             reset
===========  =========================================  ==============================================

Each is a weakness of the bench or, for the queue, logic that the stated
pulse spacing leaves unused, and each stays listed until a run shows it.


Requests that meet
------------------

*Huia-BSA interface*, section *Requests that meet*, gives the outcome of
each collision. These runs reach them:

==============================================  ===============================================
collision                                       run
==============================================  ===============================================
definition access while a frame is matched      ``workload``, ``reset_fabric``
swap requested inside a window, and a second    ``swap``
request while it is pending
swap requested while a frame is received,       ``swap_collisions``
accepted or not, and held by matching after a
dropped pulse
definition read issued while a swap waits,      ``swap_collisions``
from the old set or the new
swap on an idle link                            every run that loads a set
``CTRL.swap`` and ``CTRL.clear`` in one write   ``swap_collisions``
``WINDOW`` written while a window is open       ``window``
W = 0 to 3 with frames, a beat 0 after four     ``counter_collisions``
forwarded beats
``CTRL.clear`` in the cycle of a count          ``counter_collisions``
close in the cycle of its own command           ``window``, ``drain_hold``, ``drain_collisions``
close in the cycle before its command           ``drain_collisions``
drain and accumulation of one definition        ``forwarding``, ``lossless``, ``drain_hold``
many groups dropped or averages abandoned in    ``drain_hold``, ``swap``
one cycle
access meeting ``core_rst_n``, access during    ``reset_core``
and after the reset, group cut short
definition write meeting ``core_rst_n``         ``reset_core``, ``reset_both`` (assertion on the
                                                definition memories' pins)
access cut short by ``hresetn``, access in the  ``reset_fabric``
first cycle after it
``hresetn`` while a definition access waits     ``fabric_collisions``
for matching
access with ``core_clk`` stopped                ``reset_both``
==============================================  ===============================================

Where the interface leaves the order free, the bench accepts either
outcome. A definition read issued while a swap waits may return the word
of either set, and ``swap_collisions`` sees both. The clear falls
somewhere between the write's address phase and its OKAY, so
``counter_collisions`` takes ``BEATS_DROPPED`` as correct when it lies
between the beats sampled more than four cycles after the OKAY and those
sampled from four cycles before the address phase, and carries the value
read into the model. The pins do not show the cycle of a drain command,
so for each close that ``drain_collisions`` aims at a command the bench
checks that the drained headers, overrun flags and ``GROUPS_DROPPED``
agree with one of the two outcomes of the interface. That the collision
itself happens (a close in the command's cycle and one in the cycle
before, a definition read that the swap overtakes, ``hresetn`` reaching
the core half while it waits for matching) was seen in a simulation that
watched the design's internal signals, which the runs cannot do.

No run reaches these, and they are unchecked by simulation: inputs in the
first cycles after ``core_rst_n`` rises (the bench holds them idle for
eight cycles), and the contents of a definition whose write is torn by
``core_rst_n`` (``reset_core`` writes the value that the word already
holds). A zero-delay simulation cannot show the race between the reset
and the write either. What it can judge is the mechanism: an assertion
in ``bsa_top``, compiled for simulation only, requires the definition
memories' address, data and mask pins to keep their values from the
fall of ``core_rst_n`` to its release, so a reset can only drop the
enables. It holds in every run and fails in ``reset_core`` and
``reset_both`` on RTL whose registers in front of those pins have a
reset.


Model and RTL
-------------

The model follows *Huia-BSA interface* in three places where it used to
differ from it. A beat after the fourth forwarded beat of a window, with
or without ``smp_first``, is counted in ``BEATS_DROPPED``. A pulse whose
four beats are in is delivered once matching has ended, 37 cycles after
e0, and not at its fourth beat. A requested swap waits for the end of
matching as well, and comes two cycles after the pulse is delivered or
dropped. The RTL agrees in all three, and ``counter_collisions`` and
``swap_collisions`` fail with the earlier model.

The model takes a register access when its OKAY is seen, later than the
core domain does. Where an access can meet a change of state in that
time, the bench asks the model for the expected value or response both
when the transfer starts and at its OKAY, and accepts either. Every other
access in the runs is placed where the two agree.


Release 1.1
-----------

This section records release 1.1 as built at its commit ``57758dc``. The
patches, the copy and its configuration named here have since left the
repository, and release 2.0 holds their changes in the sources.

Release 1.1 adds ``DEF_STATE`` and changes ``ID`` to ``4253_4102``
(*Huia-BSA interface*, section *Register port*). The released model and
bench stay as they are. Their release 1.1 versions are the patches
``eco/model/bsa_model.sv.patch`` and ``eco/tb/bsa_top_tb.sv.patch``, which
``make def-state-src`` applies with the RTL patches to the copy in
``build/bsa_top_def_state/src``. The copy's design description
(``designs/bsa_top_def_state.json``) keeps the twelve runs of release 1.0
under the same names, and the four collision runs are again a second bench
in ``signoff/bsa_top_def_state.toml``. Each new case is placed in the run
that already covers its subject.

The model returns c(d) and h(d) for a read of word d, and keeps the last
eight states of all 32 words with the edge from which each held. The pins
do not show the cycle in which the core domain takes a read, so a
``DEF_STATE`` read passes when it equals a state that the model held
between the cycle in which the bench starts the transfer and the cycle in
which it sees the OKAY. Count and half are compared with one state, so a
read that mixes fields of two cycles fails. Away from a delivery, close or
swap the window holds one value. Every ``DEF_STATE`` read is judged this
way, including the two random words that each counter check now reads in
every run.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - run
     - release 1.1 cases
   * - ``registers``
     - ``ID`` reads ``4253_4102``. All 32 words read 0 after reset, and
       writes to 0x080 and 0x0FC end with ERROR. 0x07C joins the unmapped
       offsets, whose reads and writes end with ERROR (0x100 among them).
       Then one set with N = d + 1 for d = 0 to 30 and N = 256 for d = 31,
       in which definition 12 asks for a destination that no frame carries
       and definition 25 is disabled. All 32 words are read after 0, 1, 2,
       3, 7, 8, 9, 255, 256 and 257 delivered pulses and must equal c =
       P mod N and h = (P div N) mod 2, or 0 for the two that never match.
       Between sweeps one pulse apart, a word that read N - 1 must read
       count 0 with its half inverted, and the run fails unless such closes
       are seen at N = 1, 2, 8 and 256. After 9 pulses, writes to words 0,
       31 and one at random, and reads and writes of 0x07C and 0x100, end
       with ERROR, and a second sweep and the counters show that nothing
       changed. 0x080 and 0x0FC are words 0 (N = 1) and 31 (N = 256), whose
       values no other word repeats at every sweep.
   * - ``swap``
     - Before each of the first two swaps all 32 words are read. After the
       swap ``AVERAGES_ABANDONED`` must have grown by the number of words
       that read a count other than 0, and every word must read count 0
       with the half it read before. The first swap follows three frames
       that nothing matched, because no set was valid, so every word reads
       0 and nothing is abandoned. The second abandons averages of N = 4
       and 3.
   * - ``reset_core``
     - Four pulses at N = 3 after a swap leave every word at count 1 and
       half 1. ``core_rst_n`` is then asserted, reads of words 0 and 31 and
       a write of a random word during the reset end with ERROR, a read in
       the first cycle after release ends with ERROR or reads 0, and once
       the port serves again all 32 words read 0.
   * - ``workload``
     - In every frame, reads of random words run from 20 to 35 cycles after
       e0 until 12 cycles after the end of matching, so that reads meet
       the delivery. The run fails unless some return the value before it,
       some the value after it, and some meet a close.
   * - ``swap_collisions``
     - Four rounds of reads of definitions 8 to 15, which both sets match,
       around a delivery and the swap that waits for it. The run fails
       unless some read meets one of them.

The bench check (``signoff run signoff/bsa_top_def_state.toml --only
design,bench``, output in ``build/bsa_top_def_state/signoff_bench``) passes
on the patched copy with the RTL patches of this revision: design 14 of 14
items, bench 16 of 16, every run at seed 1 with ``core_clk`` at 7.353 ns.
The twelve runs take 3.4 s of simulation, and the check takes 29 s with
the Verilator build. The ``registers`` run grows from 9,459 to 83,973
cycles (618 us) for its 257 pulses, so the watchdog is raised from 500 us
to 1 ms. The workload still gives ``frame_cycles`` 256 and
``dropped_pulses`` 0, and 31 of its ``DEF_STATE`` reads met a delivery (16
returned the value after it, 4 met a close). The collision runs were run
from the same build, outside the check, and pass.

======================  ======  ======  ======
run                     frames  groups  cycles
======================  ======  ======  ======
``workload``            32      128     12,061
``lossless``            15      96      7,694
``dropped_pulses``      20      100     8,607
``window``              31      242     13,393
``swap``                24      131     14,888
``drain_hold``          24      180     12,851
``forwarding``          42      40      26,430
``frame_errors``        6       33      6,237
``reset_core``          26      162     17,369
``reset_fabric``        22      131     8,771
``reset_both``          20      139     11,875
``registers``           257     975     83,973
``swap_collisions``     24      114     12,717
``counter_collisions``  13      28      9,043
``drain_collisions``    18      39      9,053
``fabric_collisions``   12      71      6,456
======================  ======  ======  ======

All sixteen runs also pass at seeds 2 to 6, run from the binary that the
check built. At each of those seeds the workload's reads meet 31
deliveries, of which 10 to 20 return the value after it.

Coverage and mutants come from ``signoff run signoff/bsa_top_def_state.toml
--only coverage,mutants`` on the same sources (output in
``build/bsa_top_def_state/signoff_function``).

=====================  ======  ===================  ===================
measure                runs    all runs             twelve runs alone
=====================  ======  ===================  ===================
lines                  16      98.7% (917 of 929)   98.7%
branches               16      98.8% (336 of 340)   98.5%
mutants, all           16      27 of 30 (bar 26)    27 of 30
mutants, control       16      17 of 20 (bar 14)    16 of 20
=====================  ======  ===================  ===================

At release only the twelve runs count. The ECO configuration's runs at
release (``top-def-state-release-1`` and, in the release run,
``top-def-state-release-2``) measured the same: 98.7% of lines,
98.5% of branches, mutants 27 of 30 and 16 of 20, and the bench and the
gate-level runs on the copy's synthesis and the ECO's final netlist pass
(16 and 24 items).

The lines and branches that no run reaches are the slice's pulse queue, as
in release 1.0. The survivors are release 1.0's top survivors 1, 25, 29,
92, 95 and 97, with the reasons given in the survivor table above, and
mutant 90 is again caught only by ``fabric_collisions``. Three control
mutants (96, 103 and 107) were proved equivalent. The three mutants drawn
in the changed register unit are caught: the select's offset compare
inverted (5), ``refused`` stuck at 0 (93) and the definition access term
stuck at 0 (94).

The new checks were seen to fail on bad RTL, with the patched model and
bench at seed 1. The two release 1.0 rows ran as the bench check, with a
design description under ``build/`` that names the released files. The
other three were built with the check's own Verilator command, with one
file replaced. None of these inputs is kept.

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - RTL
     - runs failed
     - first failure
   * - release 1.0 (``ID`` ``4253_4101``, ERROR at 0x080 to 0x0FC)
     - 12 of 12
     - eight runs on a ``DEF_STATE`` read that ends with ERROR, four on
       ``ID``
   * - release 1.0 with only ``ID`` changed to ``4253_4102``
     - 12 of 12
     - every run on a ``DEF_STATE`` read that ends with ERROR
   * - patched, with h(d) inverted in the read value
     - 12 of 12
     - every run on a ``DEF_STATE`` value
   * - patched, with words d and d + 16 exchanged in the select
     - 6 of 12
     - ``registers`` after the first pulse of the known sequences (word 0
       read ``001``, expected ``100``), ``swap``, ``window``,
       ``dropped_pulses``, ``frame_errors`` and ``reset_fabric``
   * - released distributor with every half cleared at a swap
     - 1 of 12
     - ``swap``, on word 0 read just after the second swap (``000``,
       expected ``100``)

The release 1.1 runs have not been simulated on netlists, because the
copy's synthesized and ECO netlists were not built for these checks. The
runs were made at ``CHANNELS`` = 8 only, as for release 1.0.


Release 2.0
-----------

The model and the bench of release 2.0 are release 1.1's, now in the
sources (``model/bsa_model.sv``, ``tb/bsa_top_tb.sv``), with the new
``ID``. Every release 1.1 case stays in the run that held it, and the
twelve runs of the design descriptions and the four collision runs keep
their names. Besides comparing ``ID`` with the model's ``4253_4201``, the
``registers`` run checks its three fields (*Huia-BSA interface*, section
*Register port*) on their own, after reset and again after the writes to
read-only registers. Each field fails with a message of its own, so
that a wrong byte from the revision unit is told from a wrong base
revision.

The function checks of ``bsa_slice`` and ``bsa_top`` (lock, design,
bench, coverage and mutants) run in CI on the new sources, and the ECO
configuration's function check has left CI. At sign-off the runs are
also made on the synthesized and final netlists of both levels.

The figures of release 2.0 (cycles per run, coverage, mutants and the
netlist runs) will be added after the release 2.0 runs. None has been
taken yet.


Other simulations
-----------------

``tests/reset_x`` holds a short four-state simulation in Icarus. It holds
both resets for their minimum length from an unknown start, and fails if
``drn_valid``, ``drn_last``, ``hreadyout`` or ``hresp`` is unknown in the 200
cycles after release or during a register read. It passes on the RTL and
on both netlists of slice-signoff-3 and top-signoff-3, and of
slice-signoff-5 and top-signoff-5 (fourth build). Without the resets
it reports 2,146 unknown outputs on the RTL, which is how the check was
seen to fail.

``tests/scan`` shifts a pattern through every scan chain of the final
netlists. On the layouts of slice-signoff-3 and top-signoff-3, and again
on those of slice-signoff-5 and top-signoff-5, it passes for the slice's
two chains alone and for all 12 chains of the top, whose 17,078 flops
shift without a wrong bit.

Both are among the project's own checks of the second build (record
*Header path, slice-edge antennas and the second build*) and of the fourth
(record *Two-stage leaves and the fourth build*).


Not run
-------

The bench runs at ``CHANNELS`` = 8 only, the value that the top fixes.
Six and seven channels, which the specification allows, are not
simulated.

Design review
=============

The plan was checked by readers who had no part in writing it, each
given only the requirements and the plan, and each working concrete
cases through it. Every fault below was shown with a failing case and
has been fixed in the specification (*Huia-BSA interface* and
*Huia-BSA specification*). The last column names the testbench run
(``+test=NAME``), sign-off run or check that covers it, with its result
where that is not a pass, and says so where nothing covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A pulse whose samples are missing is dropped after the count
       and half bit have moved, so later pulses add onto an old half and
       a header of N = 4 carries seven pulses.
     - serious
     - Count, half, first and close advance only when a pulse is
       delivered. A dropped pulse changes only ``PULSES_DROPPED``.
     - ``dropped_pulses`` (pulses carrying first and close lose a beat,
       and every later group is checked)
   * - R2
     - After one register access both toggles are 1. A reset of one
       domain then replays the last access, or runs one made of reset
       values, and an access right after ``hresetn`` is lost with OKAY.
     - serious
     - Four-phase handshake, each half reset by its own domain only (as
       changed by S1), held data registers without reset, a core half
       that waits for ``req`` low after its reset, ERROR while the core
       is in reset, ``hresetn`` timed as an ``hclk`` input.
     - ``reset_core`` and ``reset_fabric`` (each reset alone in each of 14
       ``hclk`` cycles of a handshake, then an access in the first cycle
       after it), ``reset_both`` (both together for 80 ns), and in
       top-signoff-3 every run on both netlists from three random start
       states
   * - R3
     - Definition 5 has N = 256 and count 200 at a swap and N = 16 in
       the new set. The count never equals 15 again, so the average
       never closes and the sum wraps.
     - serious
     - A swap clears every count and counts each abandoned average.
       Halves are kept. Closed groups still drain.
     - ``swap`` (N changed in mid-average, definition 3 disabled and
       enabled again)
   * - R4
     - Pairing samples with frames by arrival order slips by one for
       good after a late sample set, and two sets 8 cycles apart
       overwrite a bank's samples in mid-update.
     - serious
     - A sample window of W cycles (at most 120) after each frame's
       last word, beats outside it dropped and counted, deliveries at
       least 256 - W cycles apart, two sample sets per slice.
     - ``window`` (beats early, late, missing, jittered to both edges,
       with no frame), ``drain_hold`` (pulses delivered as close as the
       window allows)
   * - R5
     - N = 1 with 32 definitions and the stream held off for ten
       frames leaves 320 groups waiting, which no fixed list holds.
     - serious
     - At most one waiting group per definition at the top. A newer
       close drops the older group, counts it and sets the overrun flag.
     - ``drain_hold`` (``drn_ready`` low across several averages, N = 1
       with every definition)
   * - R6
     - Drain reads only in idle port A cycles leave about 161 records
       per frame where N = 5 needs 211.
     - serious
     - Drain reads have priority on port A.
     - ``lossless`` (N = 5, 32 definitions: 96 groups drained, none
       dropped)
   * - R7
     - With one definition at N = 2, its drain reads are sampled on the
       same edges as the closing pulse's writes, and the memory returns
       the old words.
     - serious
     - Forwarding compares against the result and write registers and
       two history registers, including the write sampled on the same
       edge as the read. Drain reads use the same path.
     - ``forwarding`` (the lowest or the highest definition alone, at
       N = 1 and N = 2)
   * - R8
     - Definition, count, pulse ID and flags need at least 79 bits and
       do not fit one 64-bit record.
     - serious
     - Two header records per group, 34 records at eight channels.
     - every run, whose model checks every header field; ``workload``
   * - R9
     - A credit FIFO of four entries on a loop of five or six registers
       gives 8 records in 9 or 10 cycles, and N = 5 then loses records.
     - serious
     - The loop is counted as six registers and the FIFO holds eight
       entries, one slice's group.
     - ``lossless``, ``workload`` and ``forwarding`` (no idle cycle
       inside a group while ``drn_ready`` is high)
   * - R10
     - The merger took eight records per slice whatever CHANNELS was.
     - minor
     - CHANNELS records per slice, 4 x CHANNELS + 2 per group.
     - every run, at the chosen CHANNELS of 8. Six and seven channels
       are not simulated.
   * - R11
     - Metal1, Metal5 and TopMetal2 all run horizontally, so cells in
       the channels had no supply crossing their rails.
     - serious
     - Rows and a TopMetal1 supply pair down each channel.
     - top-signoff-3: the grid check finds no supply pin off its net and
       LVS passes, so every cell in the channels is fed. The floorplan
       check's strap item for each channel runs on the top only through
       ``make check-floorplan``, outside CI, and no run record keeps its
       result for the current layout.
   * - R12
     - With 5% derates on unshared paths the skew between a top flop
       and a slice flop reads 0.77 ns, and delay cells near the entry
       open skew and hold at the fast corner.
     - serious
     - The top's tree is fed from the trunk's end at the centre, sinks
       within 0.3 ns nominal, balance by matched structure.
     - flat clock report (``make check-clock-report``) on the layouts
       of slice-signoff-5 and top-signoff-5 (fourth build): skew 0.498 ns
       at the slow corner and 0.255 ns at the fast corner pass against
       0.6 ns, after three trees that missed (0.625, 0.856 and 0.677 ns;
       ``runs/fourth_build.rst``). Hold buffers 2.44% (slice) and 0.78%
       (top) of cell area pass.
   * - R13
     - The first outline could not reach 52% utilization at both
       levels.
     - serious
     - Slice width and height and band height are solved together from
       the first synthesis.
     - utilization after global placement (``make check-utilization``):
       52.5% at both levels passes on the third and fourth builds, after
       the top's outline was solved again with a narrower west channel
       (the second build's 50.6% had failed, reported and not padded)
   * - R14
     - The memory supply pins span the macro, and the VDD and VDDARRAY
       bands swap under MX.
     - minor
     - Metal5 straps across the full width, one inside the VDDARRAY
       band in both orientations.
     - slice-signoff-3 and top-signoff-3: no supply fault on any memory
       in the macro check, grid check passes; the floorplan check's
       memory-strap item on the slice in CI
   * - R15
     - The read path had less margin than stated (1.2 ns, not 1.47).
     - minor
     - Figures corrected, no logic between read pins and register.
     - slice-signoff-3: setup +0.165 ns at the slow corner over every
       path, the read registers included

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - ``hresetn`` clears the core half of the bridge asynchronously
       while it writes a definition, so address and write strobe change
       inside the memory's setup window. ``core_rst_n`` likewise clears
       the AHB half at any phase of ``hclk``.
     - serious
     - Each half is reset only by its own domain. The other domain's
       reset reaches it only as a withdrawn four-phase signal through a
       synchronizer. Registers that the other side samples have no
       reset.
     - ``reset_core``, ``reset_fabric``, ``reset_both``; the crossing
       check of top-signoff-3 on the handshake's synchronizers and held
       words
   * - S2
     - Definition writes made after a swap request but before the swap
       takes effect land in the set that is about to become active, and
       can split one definition between the sets.
     - serious
     - ``STATUS.swap_pending``. While it is set, a ``DEF_SHADOW`` write
       ends with ERROR and changes nothing.
     - ``swap`` (a ``DEF_SHADOW`` write while a swap waits for a pulse)
   * - S3
     - After power-up or a core reset the matcher uses random or
       obsolete definitions, because the enable bit lives in the
       memory.
     - serious
     - ``STATUS.set_valid``, cleared by a core reset and set when a swap
       takes effect. Nothing matches while it is 0.
     - ``swap`` (frames before the first swap), ``reset_core`` (frames
       after a core reset in mid-traffic)
   * - S4
     - If ``core_clk`` stops without a reset, a register access never
       ends and holds the AHB bus.
     - serious
     - A 256-cycle ``hclk`` timeout ends the access with ERROR, sets
       ``BRIDGE.timed_out`` and answers later accesses with ERROR at
       once until ``core_clk`` is seen running again.
     - ``reset_both`` (ERROR after 257 wait states with the clock
       stopped, ERROR at once after it, recovery once the clock runs)

Changes after RTL freeze
------------------------

Each change below has the reason that the rule of *Huia-BSA
specification*, section *RTL freeze*, asks for.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - id
     - reason
     - severity
     - change
     - covered by
   * - C1
     - Sign-off report of the top (run top-signoff-2): setup -0.639 ns at
       the slow corner on six ``hdr_word0`` length bits. The path from
       ``pick_onehot`` takes 7.05 ns of the 7.353 ns cycle: the 32-way
       select of a 73-bit entry, then the length increment. The ECO can
       only size its cells.
     - serious
     - The drain sequencer adds the closing pulse to the count as the
       entry is written (entry of 74 bits: half, 9-bit length, pulse
       id). The select then ends at the header register with no adder;
       header fields and cycle timing are unchanged.
     - the model's check of the header's N field in every testbench
       run; ``signoff run --only lock,design,bench,coverage,mutants`` on
       the top after the change (pass); top-final-2 and top-signoff-3
       (setup +0.057 ns at the slow corner)
   * - C2
     - Release 2.0 is the next base-layer revision, at which release
       1.1's ``DEF_STATE``, made as an ECO with patches applied to a
       copy, is folded into the sources. The metal revision byte of
       ``ID`` must come from cells that a metal-only change can rewire,
       which a constant in the read value is not.
     - minor
     - ``bsa_registers`` and ``bsa_top`` take release 1.1's patch (the
       ``DEF_STATE`` select and decode). A new unit ``bsa_revision``
       (``u_revision``) of sixteen kept tie cells gives the metal
       revision byte, and ``ID`` reads 4253_4201.
     - the function checks of both levels in CI on the new sources; the
       ``registers`` run's check of the three ``ID`` fields; ``make
       check-spares`` (the revision unit's cells and the value that they
       read)
   * - C3
     - Reasoning on the reset tree: a core reset that falls shortly
       before the edge at which the definition memories sample a write
       clears ``memory_address_q``, ``reg_addr`` and ``reg_wdata`` over
       their own branches of the reset tree, in no fixed order. Cleared
       ahead of the edge while ``A_MEN`` and ``A_WEN`` are still sampled
       high, they make the memories write 0 under the word-0 mask at a
       row whose address bits are partly cleared (another definition or
       the other set). A zero-delay simulation clears every flop at once
       and shows nothing.
     - serious
     - ``memory_address_q`` in ``bsa_matcher`` and ``reg_addr`` and
       ``reg_wdata`` in ``bsa_bridge_core`` lose their asynchronous
       reset, so a reset can only drop the enables. The bank memories'
       write registers keep theirs (*Huia-BSA specification*, section
       *Memories*, gives the reason).
     - an assertion in ``bsa_top``, compiled for simulation only, that the
       definition memories' address, data and mask pins keep their values
       while ``core_rst_n`` is low, active in every bench run; the
       ``reset_core`` run's resets during ``DEF_SHADOW`` writes. On the
       RTL before the change the assertion fails in ``reset_core`` and
       ``reset_both``. The function checks of the top pass after it.

Release 1.1: definition state read-back
---------------------------------------

The plan for ``DEF_STATE`` (*Huia-BSA specification*, section *Register
unit*) was read against the requirements and the released design. Reads
that meet a delivery, a close or a swap, N = 1, definitions that never
match, the offsets 0x07C, 0x080, 0x0FC and 0x100, writes, a timed-out
bridge and both resets were traced to the planned outcome, and
``read_data_q`` is behind no clock gate, so the clock tree and the chains
can stay as released. Six faults were found in the way the change is
made.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - Each count and half net gains a pin, and the ECO removes a changed
       net's whole wire, so all 288 are routed again end to end, their
       branches to the matcher and the drain sequencer included, with
       repeaters sized on global routes. Release 1.0's timing ECO read
       -0.573 ns after routing, with an added buffer at 1.443 ns of slew.
     - serious
     - The ECO extracts in a session of its own, and a pass after its
       route sizes its new cells from the routed parasitics. The count
       paths to the matcher and the drain sequencer are reported before
       and after.
     - the ECO record's table of those endpoints before and after
       (``def-state-2``: count paths to the matcher and the drain
       sequencer at +2.904 and +3.135 ns, from +3.192 and +3.255 ns; no
       driver needed sizing) and the ECO configuration's slack and
       electrical checks at release (``top-def-state-release-2``)
   * - E2
     - The project's own checks read release 1.0's layout: flat timing
       and the clock report the base top's sign-off outputs, hold
       buffers, scan and reset ``build/bsa_top/final.odb``, TopMetal2 the
       base GDS and the RTL reset check the released RTL.
     - serious
     - ``RELEASE`` (1.1 by default) points every check at the ECO's
       netlist, parasitics, database, GDS and patched RTL. Utilization
       stands from the released placement, which the ECO keeps.
     - ``make check-own`` in the release run on the ECO layout
       (``check-own-def-state-2``), whose
       ``inputs.txt`` names the sign-off run ``bsa_top_def_state`` and the
       ECO's database and GDS with their checksums, and
       ``make check-own-bad`` on the same inputs
   * - E3
     - The budget counted one band crossing. The select address crosses
       to the select and the data comes back, and at 2.4 mm each way the
       path reads about 7.0 ns of 7.353.
     - minor
     - Both legs and the address tree are budgeted, and the select is
       placed between the count registers and the register unit, about
       5.0 ns in all.
     - the ECO configuration's setup at the slow corner
       (``top-def-state-release-2``, +0.045 ns) and the read path through the select
       in the ECO record (+2.677 ns in flow analysis, each leg about
       0.27 mm)
   * - E4
     - The synthesis and final scripts write by level name, so the
       copy's synthesis and finish would overwrite the netlist that the
       base floorplan reads and the database that the [frozen] check
       starts from.
     - minor
     - The copy is synthesized and finished in ``build/bsa_top_def_state``
       by the released scripts, run from a folder in which
       ``build/bsa_top`` leads to that tree, and the ECO's databases have
       names of their own there.
     - the release run (``runs/release_1.1.rst``), in which release
       1.0's GDS, netlists, LEF and Liberty equal the checksums of release
       1.0's manifest, and the frozen check, which starts from
       ``build/bsa_top/final.odb``
   * - E5
     - A slice source copied into the patch tree is not among the slice
       run's inputs, so an edit to it would pass the ``levels`` check
       unseen.
     - minor
     - The copy holds only the changed files, and its design file names
       the others by their released paths.
     - the ECO configuration's ``levels`` check: failed at release in
       ``top-def-state-release-1``, because make started the slice's run
       beside it (the slice's sources were not the cause); the runs are
       ordered since ``59736e1``, and the check passes in
       ``top-def-state-record-1`` and at release in
       ``top-def-state-release-2``
   * - E6
     - A clean clone without the lock beside it skips the lock check, as
       release 1.0's first slice run did.
     - minor
     - The release run's clone has the lock beside it.
     - the ECO configuration's lock check at release
       (``top-def-state-release-1`` and ``top-def-state-release-2``) and
       the slice's (``slice-release-8``), in the release run's clone


Release 2.0: base-layer revision with spare cells
-------------------------------------------------

The plan for release 2.0 (*Huia-BSA floorplan, clocking and power*,
section *Spare cells*, and *Huia-BSA integration notes*, section
*Release 2.0*) was read against the requirements and the released
design's documents, flow scripts and sign-off configurations.
Equivalence and structure need no entry for spares, the utilization
check reads the figure taken before the spares exist, the floorplan
check's chain trace follows added scan flops, and the release run fits a
working session at release 1.0's times. Eight faults were found. The
runs and checks that cover them had not been made when this table was
written, so the last column names them without a result.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The slice's abstract follows its own shapes, so the top routes over
       each slice on free Metal2 to Metal5 tracks (``smp_data`` among
       them). A later slice change routed in the slice's own session can
       take such a track under one of the four placements. The slice's
       DRC and LVS pass, and the short shows only in the top's GDS.
     - serious
     - A slice change is routed with the top's wires over all four
       placements, mapped into slice coordinates, as obstructions, and
       is judged by the top's DRC on the flat GDS as well as by the
       slice's. Release 2.0 reports the top's cover of each slice layer.
     - ``make slice-cover`` in the release 2.0 release run, whose
       per-layer table goes into the release 2.0 record; the top's flat
       DRC of any later slice change
   * - S2
     - The floorplan's ``repair_tie_fanout`` replaces every tie cell with
       new ones beside its loads and deletes the original, and the
       unloaded cell of each revision bit is deleted there or by the scan
       stage's sweep of dead logic. The final netlist then holds none of
       the cells that a metal change of the revision byte needs.
     - serious
     - The sixteen revision cells and their nets are dont_touch before
       the tie repair, the merge of reset ties skips dont_touch cells,
       and the cells are counted with the spares after every stage.
     - ``make check-spares`` on each stage database from placement to
       the final one and on the final netlists; ``make check-spares-bad``
       must fail on its bad input
   * - S3
     - Every top register hangs on the hub near (1,312, 875) um. A spare
       flop near (18, 80) um in the west channel is about 2,090 um of
       trunk away and lands about 0.2 ns late after its one-register
       leaf, against 0.10 ns of skew margin (flat 0.498 ns of 0.6 ns).
     - serious
     - Spare flops only in the band and the centre channels. The west
       channel's groups have none.
     - ``make check-clock-report`` in the release 2.0 recording run, with
       the spare flops among the sinks; ``make check-spares``, which
       fails on a spare flop in the west channel
   * - S4
     - The top is synthesized flat and ``opt`` merges flops with equal
       inputs, so a copy of ``pick_valid`` (D is ``can_pick``), made if
       the new placement misses setup on its path to ``higher[31]``,
       disappears and the five-buffer tree returns.
     - serious
     - The copies carry a keep attribute or sit in a kept module, and
       the synthesized netlist is checked to hold both.
     - the report of the worst setup path in the release 2.0 recording
       run; if the register is copied, the register count in the
       synthesized netlist
   * - S5
     - The record check at release holds the main figures within 2% of
       ``runs/signoff.csv``, whose ``bsa_slice`` and ``bsa_top`` rows are
       release 1.0's. The spares alone add about 1.5% to 2% of cell area,
       a new placement moves wire length by more than release 1.1's 2.2%,
       and a release run cannot record.
     - serious
     - The release 2.0 recording run (``--record`` on both levels) is
       committed before the release run.
     - the record check at both levels in the release 2.0 release run
   * - S6
     - From the kit's areas a group of 14 cells is about 183 um2, and a
       150 um grid over the band and channels takes about 64 groups, not
       50.
     - minor
     - Count and area derived again, tile by tile: 15 cells and
       197.8 um2 a group with the delay cell, 32 groups in the slice and
       81 and the fabric group at the top (2.71% and 2.61% of cell area
       at the end of global placement).
     - ``make check-spares``, whose count and area go into the release
       2.0 record
   * - S7
     - Every spare flop was a ``core_clk`` sink, so a fix among the AHB
       port's 114 ``hclk`` flops (chain 11) would need a core flop and a
       crossing that the crossing check has no entry for.
     - minor
     - Four ``hclk`` spare flops beside the register port's AHB side, on
       chain 11.
     - ``make check-scan-shift`` through chain 11 with the spares in;
       ``make check-spares`` (flops on their tree and chain); the spare
       map
   * - S8
     - A metal-only change cannot add the hold cells that the flow uses
       (``sg13g2_dlygate4sd1_1``), and a ``buf_4`` or a pair of inverters
       gives little delay at the fast corner, where hold binds.
     - minor
     - One delay cell in each group.
     - the spare map's mix per group; ``make check-spares``, which checks
       the mix

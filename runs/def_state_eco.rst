Definition state ECO (release 1.1)
==================================

Software needs to see how far each average has got before it requests a
swap, since a swap abandons every average whose pulse count is not 0
(*Huia-BSA interface*, section *Register port*). Release 1.1 adds the 32
read-only ``DEF_STATE`` words at 0x080 to 0x0FC and changes ``ID`` to
``4253_4102``. The released RTL, model, bench and flow scripts are left as
they are, so that ``make RELEASE=1.0`` still builds release 1.0. The
change is a patch in ``eco/`` applied to a copy, and a script stage on the
released top's final database.

Netlist change
--------------

The copy's synthesis (``build/bsa_top_def_state/synth.v``, 20,535 cells
against the released 20,174) is the reference for equivalence, but its
gates are not taken over. The change is spliced in as a separately mapped
patch (``eco/netlist/bsa_def_state_patch.v``) in front of the D inputs
of ``reg_rdata[8:0]_reg`` and ``reg_error_reg``, whose released logic it
keeps as inputs. At offsets 0x080 to 0x0FC that logic reads 0 with
ERROR, and at ``ID`` it reads ``4253_4101``, so the patch ORs in the
select, moves the two ``ID`` bits and answers a read in the range with
OKAY. The select is a tree of kit multiplexers (72 ``mux4`` on the count
and half bits, 18 ``mux4``, 9 ``mux2``) addressed by
``{definition_index[2:0], definition_word[1:0]}``, the bridge request
register's ``reg_addr[6:2]``. With the decode and glue the patch has
137 cells. A first mapping by ABC alone gave 670 cells, a decoder and an
AND-OR tree.

The ECO stage (``eco/def_state.tcl``) splices the patch into the released
final database, places each new cell between the drivers of its inputs
and the loads of its output by relaxation, and legalises with every
released cell locked. Each released net with more than one new load gets
a buffer beside its driver and a tree of buffers, eight loads to a
buffer, in front of the new loads. Every net whose pins changed loses its
whole wire and is routed again, so all 288 count and half nets are routed
end to end. Extraction runs in a session of its own, and a sizing pass
then works from the routed parasitics. The released final script writes
the database, netlist and parasitics from a folder in which
``build/bsa_top`` leads to the ECO's tree.

Placement
---------

The new cells stand between the count registers and the register unit,
in the west half of the top's logic band (y from about 660 to 1,090 um),
where the placer of release 1.0 put both. Centres and extents in
microns, from the final database of ``def-state-2``:

.. table:: Where the read path runs

   ==============================================  ====================================
   cells                                           x, y (extent)
   ==============================================  ====================================
   select (99 multiplexers)                        651, 893 (496 to 970, 828 to 968)
   glue (38 gates)                                 500, 817
   address buffers (43)                            609, 870
   ``counts[*]_reg``                               762, 951 (479 to 1,068, 832 to 1,081)
   ``halves[*]_reg``                               1,153, 982
   ``reg_rdata[*]_reg``                            483, 781
   ``definition_word``, ``definition_index``       440 to 474, 809 to 843
   ==============================================  ====================================

From the address registers to the select's centre is about 0.27 mm
(Manhattan), and from there to the read-data registers about 0.28 mm,
against the 0.5 mm a leg of the budget.

Runs
----

``def-state-dry-1`` ran the edit session on the released route database
at 3 threads, before the released final database existed. It showed that
the splice, placement and incremental route work (490 nets routed again,
detailed routing from 2,589 to 0 violations in about 70 minutes) and it
was stopped in its antenna round, when the release run needed the cores.

``def-state-1`` was the ECO inside the release run (12 threads). Its edit
session routed to 0 violations with one antenna round (2 nets, 7 diodes)
in 34 minutes, and its sizing session then stopped with ``no pin
smp_data[56]``: with the capacitance margin of 0.27 pF, an input port
appeared among the violators, and the list of drivers took it for a pin.
Its routed and extracted database, read on its own, also showed why the
released read paths had lost slack:

.. code-block:: text

   definition_word[1]_reg/Q  8 loads  0.114 pF  slew 0.723  delay 0.862   (released 0.024 pF, 0.456 ns)
   reg_rdata[19]_reg/D  slack -0.322 ns (released +0.169)
   reg_rdata[7]_reg/D   slack -0.345 ns

The select's address loads, 72 multiplexer inputs on each of the two
lowest address bits and their wire to the select, hung on the bridge's
address registers, whose other loads are the released decode. Every
released net with more than one new load now gets a buffer beside its
driver in front of the select's tree, and the driver list leaves ports
out. ``def-state-2`` is the ECO with those changes.

.. table:: The ECO stage (def-state-2, 12 threads)

   ==========================================  ===========================
   step                                        figure
   ==========================================  ===========================
   patch cells                                 137
   buffers beside released drivers             7
   buffers in the select address trees         36
   cells added, removed, resized, moved        180, 0, 0, 0
   nets whose wires were removed               490
   nets rerouted (the frozen check)            807
   detailed routing                            0 violations
   antenna round                               1 net, 6 diodes, then 0
   drivers sized from routed parasitics        0
   edit, extract, size, final sessions         2,027 s, 31 s, 24 s, 37 s
   ==========================================  ===========================

The 807 rerouted nets are the 490 whose pins changed and 317 neighbours
that detailed routing rewired, as it moves nets near the ones it routes.
The configuration's goals bound the change at 180 cells added, none
removed, resized or moved, and 850 nets rerouted.

Timing before and after
-----------------------

Flow analysis of the ECO's endpoints (function mode, the flow's
constraints, extracted parasitics), from ``reports/def_state_paths.txt``:
release 1.0's final database, then release 1.1's. The read path counts
every endpoint at ``reg_rdata`` and ``reg_error``, released logic
included.

.. table:: Worst slack (ns) and endpoints

   ==============================================  ===================================  ===================================
   group                                           release 1.0                          release 1.1 (def-state-2)
   ==============================================  ===================================  ===================================
   read path, slow setup                           +0.169 ``reg_rdata[19]``,            +0.121 ``reg_rdata[7]``,
                                                   +0.307 ``[18]``, +0.362 ``[24]``     +0.146 ``[19]``, +0.217 ``[0]``
   through the select, slow setup                  none                                 +2.677 ``reg_rdata[2]``,
                                                                                        +2.787 ``[8]``, +2.819 ``[1]``
   counts to the drain sequencer, slow setup       +3.255 ``entries[71]``,              +3.135 ``entries[145]``,
                                                   +3.282 ``[145]``, +3.412 ``[218]``   +3.156 ``[71]``, +3.159 ``[218]``
   counts to the matcher, slow setup               +3.192 ``u_matcher.count_q[0]``      +2.904 ``u_matcher.count_q[0]``,
                                                                                        +2.971 ``[6]``, +3.047 ``[7]``
   read path, fast hold                            +0.261 ``reg_rdata[18]``             +0.261 ``reg_rdata[18]``
   through the select, fast hold                   none                                 +0.490 ``reg_rdata[0]``
   counts to the drain sequencer, fast hold        +0.145 ``entries[2219]``             +0.226 ``entries[1479]``
   counts to the matcher and the rest, fast hold   +0.143 ``counts[42]/SCD``            +0.170 ``counts[71]/SCD``
   ==============================================  ===================================  ===================================

The count paths keep at least 2.9 ns of setup slack. They lose 0.12 to
0.29 ns, the load of a multiplexer input and the rerouted wire. The read
path through the select takes about 2.7 ns of the 7.353 ns cycle, well
inside the budget of 5.0 ns, since both legs are short. Bits 8:0 of the
released read value now pass one more gate, and bit 7, the worst, went
from +0.374 to +0.121 ns.

Sign-off
--------

``top-def-state-release-1`` is ``signoff run --release`` on the ECO
configuration inside the release run (12 cores, 67 minutes). 29 checks
pass, among them:

.. code-block:: text

   frozen       ports, pins, pin_order, outline, clock_tree, placement: 0 changes
                cells_added=180 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=807
   goals        8 of 8 (the ECO's five and the top's three)
   equiv, rtl   6 of 6 each, against the copy's synthesis and the patched RTL
   slack        setup +0.045 ns (func, slow): u_drain_sequencer.pick_valid_reg to higher[31]_reg
                hold +0.039 ns (fast): smp_first to u_distributor.first_q_reg
   clocks       slew 97.9 ps at the typical corner
   drc, routing, antenna, electrical, ir (0.25%)

Release 1.0's top gave +0.068 ns of setup and +0.040 ns of hold
(``top-release-2``). Three checks failed:

.. code-block:: text

   lvs     inside/bsa_slice: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
   levels  bsa_slice: no run of its own has judged this GDS; see 'signoff help levels'
   record  runs/signoff.csv has no row for bsa_top_def_state: run once with --record, and commit it

With the ECO already built, ``make -j2`` started the slice's run and this
one together, and the slice's run empties its folder as it starts, so
this run found no slice run that had judged the slice's GDS. For the same
reason its power (30.7 mW) leaves out the slices. The slice's run passed
seven minutes later (``slice-release-7``). Each top's run now starts only
after the slice's. The record check needs a row of the new configuration
in ``runs/signoff.csv``, which only a run with ``--record`` writes, and a
release run cannot record.

``top-def-state-record-1`` then ran with ``--record`` in the same clone,
after the slice's run had ended (12 cores, 67 minutes): SIGNOFF PASS, 31
checks, lvs (11 of 11, the slice judged by its own run) and levels
included, with the same slack and frozen figures and 154.8 mW with the
slices. It wrote the configuration's row in ``runs/signoff.csv``. It is
not a release run, so release 1.1 still needs one run at release.

Not run on the ECO layout: ``make density-probe`` (the layout is
unfilled, as at release 1.0). ``make antenna-probe`` on the ECO's GDS
gives the same 60 markers as release 1.0's, 2 over 220
(``excerpts/bsa_top_def_state_antenna_probe.txt``).

Release 2.0: the base-layer revision
====================================

Release 2.0 rebuilds both levels from the sources, which now hold release
1.1's ``DEF_STATE`` and the revision unit, with spare cells at both
levels. The outline, pins, pin order, macro and slice places, clock
architecture, power grid, constraints and routing layers are release
1.0's. This record follows the builds of the new sources. The release
run itself is still to come.

Sources
-------

The eco/ patches were applied to ``rtl/bsa_registers.v``,
``rtl/bsa_top.v``, ``model/bsa_model.sv`` and ``tb/bsa_top_tb.sv``, and
``rtl/bsa_revision.v`` was added. The top's synthesis keeps the sixteen
revision tie cells, and the floorplan and scan stages keep them too
(16 cells after each, one loaded cell per bit). The function checks on
the new sources:

.. table:: Function checks on the release 2.0 sources

   ==========  ==================  ===============  ================
   level       bench               lines, branches  mutants
   ==========  ==================  ===============  ================
   bsa_top     12 of 12 runs pass  98.7%, 98.8%     27/30, 17/20
   bsa_slice   12 of 12 runs pass  96.2%, 95.6%     26/30, 15/20
   ==========  ==================  ===============  ================

The registers run checks each field of ``ID`` on its own. A copy of the
RTL with the metal revision at 0x03, one with the base revision at 0x41
and one with the name field at 0x4254 each failed that run with the
field named. No mutant is drawn in ``bsa_revision``, which holds only
cell instances.

Releases 1.0 and 1.1 from release 1.1's commit: a fresh clone of
``57758dc`` ran ``make bsa_slice-synth bsa_top-synth
build/bsa_top_def_state/synth.v`` in 45 s, and the three netlists equal
those of the release 1.1 run byte for byte.

Placement trials of the spare stage
-----------------------------------

The spare stage was first tried on the top's placement with the slice
views of release 1.1 (not part of any build):

- The west channel's rows are 22.1 um long, shorter than the 24 um cluster
  that the stage then laid out, so the six west-channel groups were
  snapped into the band at its west corners. The stage now fits a cluster
  to the row.
- Three spare flops were upsized to ``sg13g2_sdfrbpq_2`` by the electrical
  repair. Each had been spliced after its nearest chain flop and so drove
  that flop's old hop, 229 to 355 um long.

Fifth build
-----------

Spare tiles of at most 135 um half width plus half height, clusters
centred on the tile centre, spares movable after placement. The slice
was built to its views: 28 groups, final setup +0.197 ns, fast hold
+0.047 ns, and its sign-off run (not recorded) gave SIGNOFF PASS with 29
checks, setup +0.197 ns and hold +0.022 ns. The spare check passed on
the placement (worst 145.7 um) and failed on every later stage:

::

   spares bsa_slice build/bsa_slice/cts.odb: FAIL: logic farther than 150.0 um from a spare (1: input1174 157.1 um from delay)
   spares bsa_slice build/bsa_slice/final.odb: FAIL: logic farther than 150.0 um from a spare (2: hold9588 152.0 um from a21oi, input1174 157.1 um from delay)

The clock tree stage's legalization had moved ``spare_00_delay`` three
rows up. The top's placement of this build stopped when the spare stage
was edited while it ran. Fix: tiles of at most 130 um, spares FIRM after
placement, and each spare flop spliced at the chain hop that it
lengthens least.

Sixth build
-----------

The slice's global route stopped with one overflow:

::

   [ERROR GRT-0116] Global routing finished with congestion.
   comment: capacity:31 usage:32 overflow:1
   bbox = (698.4000, 489.6000) - (705.6000, 496.8000) on Layer -

The edge is on Metal5 at the east mouth of bank 1's strip, where the
strip's nets leave for the east side, and the slice's ECO stage stopped
on the same edge one row higher. After 100 rerouting rounds instead of
50 both routed without overflow; a route that reaches no overflow
earlier is unchanged by the larger limit. The slice then closed with
setup +0.363 ns and fast hold +0.033 ns in the flow, and its sign-off
run with ``--record`` gave SIGNOFF PASS, 29 checks, setup +0.363 ns and
hold +0.042 ns. The spare check passed on every stage database and on
the final netlist (worst 140.8 um).

The top was placed (utilization 52.9% before spares), built its tree and
routed globally without overflow, with setup met and hold at -0.080 ns
after the global route's repair (``u_distributor.data_q[116]``, a sample
bus input register, which the later stages repair). Its worst placement
path was ``scan_en`` into the slices (-0.036 ns with ideal clocks): the
slice's view now asks 4.517 ns of setup on ``scan_en`` against 4.315 ns
at release 1.0, since its spare flops lengthen the scan enable tree.
The spare check failed on the top's placement, tree and global route:

::

   spares bsa_top build/bsa_top/grt.odb: FAIL: wrong master (1: spare_11_flop sg13g2_sdfrbpq_2);
     logic farther than 150.0 um from a spare (6: fanout24667 151.1 um from nand2, _19375_ 154.3 um from nor2, ...)

- ``spare_11_flop`` was spliced behind ``spare_10_flop`` on a hop whose
  follower stood 460 um away, and repair upsized it.
- The cells beyond 150 um stand in the two-row strips between the band's
  edges and the matcher memories. Their tiles' centres lay on the
  memories and were snapped to rows on the far side.
- A group of the north centre channel was pushed 100 um along the
  channel by legalization, where the sample bus's port cells fill the
  rows, and its flop stood 157.7 um from a channel cell.

The build was stopped during the top's detailed route. Fix: each region
is taken less the macros inside it, so that the strips along the
memories get groups of their own; the spares are set on free sites
around the tile centre by the stage itself and are FIRM before the
logic is legalized around them; a spare flop is spliced just ahead of
the nearest chain flop that follows another flop, so that it drives a
short wire.

Seventh build
-------------

The spare stage now sets each group on free sites around its tile's
centre and makes it FIRM before detailed placement, takes each region
less the macros inside it, and splices a spare flop ahead of the nearest
chain flop that follows another. The slice's ECO stage first stopped in
timing repair:

::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'fanout8612/X' and net 'net8609'
   at grid (334800, 162000): found route to 1 pins, expected 5

The stage's own edits (fanout splits, size-ups) had left that net's
global route short of its pins, so the edited nets are now routed again
before timing repair. The slice then closed in the flow with setup
+0.111 ns and fast hold +0.016 ns, and the spare check passed on every
stage database and on the final netlist (worst 135.9 um, ``xor2`` from
an input buffer at the pin edge).

.. table:: Spare check, worst distance to a spare of any kind

   ==============  =================  ===================  ===================
   build           slice placement    slice final          top placement
   ==============  =================  ===================  ===================
   fifth           145.7 um           157.1 um (FAIL)      --
   sixth           140.8 um           140.8 um             157.7 um (FAIL)
   seventh         135.5 um           135.9 um             136.7 um
   ==============  =================  ===================  ===================

The top (82 groups, 1,230 spare cells, 16,105 um2, utilization 52.9%
before spares) passed the spare check on its placement, tree and global
route (worst 136.7 um, 80 spare flops on chains 8 to 11 of 2,428, 2,436,
2,440 and 118 flops, revision unit read as 0x01). Its global route has
no overflow, setup is met after the route's repair and hold stands at
-0.053 ns, which the later stages repair. The build was in the top's
detailed route when this record was written.

The slice's sign-off run of this build (``slice-spares-7``) failed:

::

   FAIL  electrical   13 of 19 items passed
        fail slew/func/slow_1p08V_125C: 1 pins over; worst u_bank0.u_memory_b.u_macro/B_DIN[24] 0.7211 ns (at most 0.5952)
        fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_bank0.read_word[28]_reg/Q 308.6 fF (at most 300)
   FAIL  lvs          0 of 3 items passed
        fail gds/wires: 127967 shapes of the database are missing from the GDS

A second run on the same database with its own GDS (``slice-spares-7b``)
passed drc and lvs and failed electrical as above, and record on the setup
slack (0.111 ns against the sixth build's recorded 0.363 ns); 28 checks
passed. The first run's drc and lvs failures came from a GDS of the sixth
build: the run was
started after ``make bsa_top-place``, which builds the slice's views but
not its stream, and the stream was written only when ``make final``
followed. The electrical misses are the slice's own.
``patch_buffer_19634``, which the patch stage put in front of ``B_DIN[24]``,
was legalized to (721.4, 260.8), east of the memory column and far from
the pin, and ``u_bank0.read_word[28]_reg`` at (92.6, 177.7) in bank 0's
strip drives a NAND gate 700 um away at (800.6, 177.7). The memory pin sits at (574.5, 186.4) on the
memory's lower edge, reached only from the strip, and its driver, the
hold cell ``hold9240``, had been placed at (712.8, 260.8), outside the
strip. From the flow's extraction at the slow corner:

::

   Net net9237
    Wire capacitance: 0.29
    patch_buffer_19634/X output (sg13g2_buf_4) (723, 263)
    u_bank0.u_memory_b.u_macro/B_DIN[24] input (574, 186)
   Net u_bank0.read_word[28]
    Wire capacitance: 0.30
    u_bank0.read_word[28]_reg/Q output (sg13g2_sdfrbpq_1) (109, 179)
    _11002_/B input (sg13g2_nand2_1) (801, 179)

A wire capacitance of 0.29 pF over a span of 222 um means a detour of
well over a millimetre: the detailed route reached the pin round the
strip's east mouth, the edge that overflowed in the sixth build's global
routes. Both nets were rerouted by the patch stage's own round, which
leaves no later round to catch them. The bank strips hold 68.7% and
69.6% of their row area in cells at the end (release 1.0: 65.5% and
66.8%), 791 um2 of each being its four FIRM spare groups. Open: the fix
at the strip mouths (spares and late buffers kept out of them, or the
patch stage's buffer set beside the memory pin), then the slice and the
top rebuilt, since the slice's abstract follows its shapes.

Eighth build
------------

The seventh build's two misses were read on its routed slice before the
fix:

- ``net9237`` runs from the patch buffer at (722.4, 263.8) up to the
  7.6 um gap between bank 0 and bank 1 (y 325.9), west along it on
  Metal3 to x 2.4, down the die's west edge on Metal4 and back east in
  the strip on Metal5 to the pin: about 1.5 mm for a span of 222 um.
- ``u_bank0.read_word[28]`` is 1,206 um of wire on the eco, patch and
  final databases alike. Its capacitance was under the patch stage's
  0.27 pF margin on the ECO's routes and reached 0.3086 pF once the
  detoured ``net9237`` ran beside it in the strip.
- The strip mouths are not fuller than at release 1.1. Horizontal wires
  crossing bank 0's strip at x = 700 um: Metal3 90 and Metal5 89 on the
  seventh build, 90 and 89 on release 1.1's slice, of about 107 tracks a
  layer. The ECO's incremental global route reports overflow in the same
  gcells on both (x 619 to 706 um, y 137 to 194 um), with or without the
  spare group at (618.7, 158.8).

So the cause is the patch stage's single round: its own incremental
route reroutes the changed nets through a mouth that has no reserve, and
a detour there has no later round to catch it. Fix: the patch stage runs
up to three rounds, each finding misses on the extracted routes of the
round before (``PATCH_ROUNDS`` in the Makefile); a round after one that
found nothing only copies the database.

On the seventh build's ECO database, round 1 found what it had found
before (three memory input slews, one capacitance) and buffered or sized
five drivers; round 2 found ``B_DIN[24]`` at 0.72 ns and
``read_word[28]_reg/Q`` at 0.31 pF, sized ``patch_1_buffer_19634`` to
``sg13g2_buf_8`` and the register to ``sg13g2_sdfrbpq_2``, and routed 8
nets again; round 3 found nothing. The slice's final timing in the flow:
setup +0.110 ns and hold +0.141 ns at the slow corner, hold +0.014 ns at
the fast corner (``build/bsa_slice/reports/final_timing.txt``).

The slice's sign-off run with ``--record`` on this build
(``slice-record-2.0-2``) passed 28 checks and failed only electrical and
record on their pending rows, under which nothing failed any more; the
rows were removed, and the run's figures stand in ``signoff.csv``. A
second run without ``--record`` (``slice-signoff-2.0-3``) gave
**SIGNOFF PASS**, 30 checks, the record check among them with its 18
figures: setup +0.110 ns (func, slow), hold +0.024 ns (func, fast),
31.23 mW, cell area 271,338 um2, 906,466 um of wire, no router
violation, IR drop 0.11%.

The top was rebuilt on the eighth build's slice views with the same
flow (``make bsa_top-final bsa_top-views``, 12 threads from the tree on;
placement 459 s, tree 125 s, global route 142 s, detailed route 7,303 s,
ECO 9,083 s, patch round 1 1,081 s). Utilization after global placement
52.9%; the spare check passed on its placement, tree and global route.
Global route: setup met after its repair, hold -0.030 ns. The detailed
route left setup at -1.486 ns, hold -0.035 ns, 14 electrical misses and
one antenna net (``eco.txt``); after the ECO, patch round 1 buffered three slow drivers on those paths and put delay
cells on five distributor inputs, and round 2 found nothing more. The
flow's final timing at the slow corner is **setup -0.801 ns** (TNS
-10.72 ns) and hold +0.147 ns, fast hold +0.010 ns, with 12 fanout
buffers over the Liberty fanout limit of 8 (9 to 16 loads). The top is
not closed and was not given to the sign-off command. The spare check
passes on its final database and netlist (worst 136.0 um, ``mux2``; 80
spare flops on chains 8 to 11; the revision unit reads 0x01).

Every failing endpoint is a bit of ``reg_rdata``, the register port's
read data, which now also selects among the 32 ``DEF_STATE`` words that
release 1.1 spliced in by ECO (``excerpts/release_2.0/bsa_top_eighth_timing.txt``).
The worst path, from ``definition_word[1]_reg`` to ``reg_rdata[7]_reg``:

- a hold cell, ``hold27772`` (``sg13g2_dlygate4sd3_1``, 0.930 ns), sits
  on the trunk of the select's fanout tree, in front of five more
  fanout buffers, so that every branch carries the delay that one
  hold-critical load needed;
- after those five buffers the path runs through 14 more cells, three
  of them fanout or wire buffers;
- the capture clock at ``reg_rdata[7]_reg`` arrives 0.351 ns before
  the launch clock (3.297 against 3.648 ns).

``hold27772`` is absent from the route database and present in the
ECO's, so the ECO's own hold repair put it there, after the detailed
route had turned the global route's met setup into -1.486 ns; the
detailed route also took 2 h 2 min against release 1.1's run's 69
minutes. On the route database with its slow-corner extraction, in
function mode, the worst path ended at the parser's ``hdr_word1[0]_reg``
(-1.486 ns, TNS -12.49 ns), through an ``sg13g2_a221oi_1`` at 1.048 ns
of slew and a string of four wire buffers. After the ECO, patch round 1
still found ``hdr_word0[10]_reg`` at -0.749 ns and buffered its slow
drivers; in the final report the five worst endpoints are all bits of
``reg_rdata`` (-0.801 to -0.54 ns), so whether the parser's paths meet
setup at the end was not read. This is a new path class at the top: release 1.1 placed this select by
hand in the ECO, and the flat placement now spreads it. Open for the
next build, each at its cause: hold repair kept off the select's shared
trunk (a hold cell on the branch that needs it), the select's fanout
tree rebuilt within the fanout limit, and the port's read registers
clocked no earlier than the registers that feed them. If the path then
still misses, the select's source registers are duplicated in the RTL
as entry S4 of *Design review* allows.

The layout pictures ``bsa_slice_release_2.0.png`` (the seventh build's
routed slice) and ``bsa_top_place_release_2.0.png`` (its top placement)
mark each spare group with a magenta box. In ``excerpts/release_2.0/``,
``bsa_slice_signoff.txt``, ``bsa_slice_worst_paths.txt``,
``bsa_slice_clock.txt`` and ``bsa_slice_congestion.txt`` are those of
``slice-signoff-2.0-3``, the eighth build's slice; ``bsa_slice_seventh_signoff.txt`` and
``bsa_slice_seventh_worst_paths.txt`` are those of ``slice-spares-7b``,
``seventh_spares.txt`` holds the spare check on the seventh build's
final slice and the top's global route, and
``bsa_top_eighth_timing.txt`` the eighth build's final top timing.
``bsa_top_release_2.0_eighth.png`` is the eighth build's routed top.

Patch stage at the causes
-------------------------

The eighth build's top misses were read on its final database with its
extraction (flow timing, slow corner, test ports held as in sign-off's
function mode):

- ``hold27772`` (``sg13g2_dlygate4sd3_1``, 0.930 ns at the slow corner,
  0.329 ns at the fast corner) drives two loads: the fanout tree of the
  ``reg_rdata`` select and ``fanout23046``, which feeds the bit-mask
  inputs ``A_BM`` of ``u_def_lo``'s memory. Those inputs hold by 0.345 ns
  with it and would hold by 0.016 to 0.021 ns without it at the fast
  corner; eight of them (``A_BM[0]`` to ``A_BM[6]``, ``A_BM[13]``) fall
  under a 50 ps margin. Their setup room is 4.4 to 5.3 ns. It is the only
  delay cell on any path that misses setup.
- 36 endpoints missed setup: 33 bits of ``reg_rdata`` and
  ``u_distributor.window_cycles``, whose 30 worst paths all run through
  ``hold27772``, and three of the parser's.
- The parser's three misses (``hdr_word1[0]_reg`` -0.247 ns,
  ``hdr_word0[10]_reg`` -0.176 ns, ``hdr_word0[14]_reg`` -0.118 ns) run
  through single-drive NAND4, NAND3 and AOI221 cells at 0.5 to 0.73 ns of
  slew, which the patch stage's 0.75 ns rule did not reach, and two end
  in strings of wire buffers: ``hdr_word1[0]_reg`` stands 705 um east of
  the gate that feeds it, behind four buffers (0.72 ns), and
  ``hdr_word0[14]_reg`` 1,130 um from its gate, behind three. Their own
  outputs have 6.1 and 6.3 ns of setup slack.
- The 12 buffers over the fanout limit of 8 in the flow's report are
  over it only by counting antenna diodes: none drives more than eight
  logic loads (the diodes are 1 to 8 of each net's pins). The slice's
  final report in the flow lists two such buffers (``fanout8825`` with 6
  logic loads and 4 diodes, ``fanout9157`` with 8 and 1), and the
  sign-off command's fanout check passes on that slice with a worst of 8
  of 8 (``slice-signoff-2.0-3``).

Fixes in the patch stage (``1b647e3``), each in its find session with a
line in ``patch.txt``:

- a delay cell on a path that misses setup is taken out, its loads
  joining its input net, and the same cell goes in front of each group of
  the hold ends behind it that would miss hold without it (50 ps margin,
  either corner), if each of those ends has the cell's delay and 0.1 ns
  of setup room; the paths through it are judged again in the next round;
- a register at the end of a path that misses setup, more than 300 um
  from the gate in front of a string of single-load buffers at its D
  input, and with over 1 ns of setup slack from its output, loses the
  string and is placed beside that gate;
- slow drivers on paths that miss setup are judged from 0.5 ns of slew,
  not 0.75 ns.

First trial (``eighth-build-top-patch``): the stage ran again from the
eighth build's ECO database; the slice's patch rounds ran too, found
what they had found before and wrote views equal byte for byte to the
eighth build's. Round 1 (1,295 s) moved ``hold27772`` in front of the
eight ``A_BM`` inputs, placed both far registers beside their gates,
buffered ten slow drivers and put delay cells on five distributor
inputs; round 2 found no setup miss and sized four drivers within the
capacitance margin; round 3 found nothing. The flow's final setup at the
slow corner, with the test ports free, was -0.023 ns, only on ``scan_en``
to a clock gate's ``SCE``. Its sign-off run with ``--record``
(``top-record-2.0-1``, ``excerpts/release_2.0/bsa_top_patch_trial_signoff.txt``)
gave SIGNOFF FAIL, 25 checks passed:

- slack and electrical failed only on their pending rows, under which
  nothing failed any more (setup +0.021 ns, hold +0.040 ns; the sign-off
  command does not count antenna diodes as fanout);
- clocks: clock slew at the typical corner of 394 ps against 150 ps at
  ``hdr_word0[14]_reg/CLK``, 12 of 7,422 clock pins over, on the leaf
  wires that now ran from the header clock gate's leaves beside the
  merger to the two moved registers;
- grid, and with it IR: the 32 supply pins of the revision unit's 16 tie
  cells were on no net. They are dont_touch from the floorplan on, before
  its tie repair, and ``global_connect`` passes over dont_touch cells;
  the pins stand on the rails, so LVS passed.

Its figures were not kept in ``signoff.csv``. Fixes (``42d0455``): a moved
register gets ``sg13g2_buf_8`` clock buffers from its leaf's driver, one
every 500 um of the way (no register behind the header gate's enables
stands within 691 um of ``hdr_word1[0]_reg``'s new place, so no nearer
leaf could take it); and the final stage joins the supply pins of
dont_touch cells to the supply nets (16 cells at the top, none in the
slice).

Second trial (``eighth-build-top-patch-2``), again from the ECO database:
round 1 (1,223 s) did as before, with two clock buffers for
``hdr_word1[0]_reg`` and three for ``hdr_word0[14]_reg``, and no longer
buffered the gates beside which the registers went (eight slow drivers);
round 2 (1,198 s) sized four drivers within the capacitance margin;
round 3 found nothing. The slice's rounds and final stage again wrote its
views unchanged. The flow's final timing at the slow corner, test ports
free: setup -0.031 ns, again only on ``scan_en`` to ``u_cell_leaf12``'s
``SCE``, which neither sign-off mode has (``scan_en`` is held low in
function and high in shift); worst register path ``hdr_word0[12]_reg``
+0.02 ns; hold +0.154 ns, and +0.012 ns at the fast corner. The spare
check passes on its final database and netlist. ``excerpts/release_2.0/bsa_top_patch_timing.txt``
holds the timing summary and the patch rounds' report;
``bsa_top_release_2.0.png`` is this routed top.

Its sign-off run with ``--record`` (``top-record-2.0-2``, 12 jobs, about
1 h 35 min, the routing check alone 5,191 s) gave SIGNOFF FAIL with 28
checks passed: slack and electrical failed only on their pending rows,
which were removed while it ran (``d9fed04``); clocks, grid and IR
passed. Setup +0.016 ns (function, slow), hold +0.023 ns (fast), 156.74
mW, cell area 760,658 um2; its 16 figures are the top's record in
``signoff.csv``. A run of those two checks alone with the rows removed
(``top-check-2.0-3``) passed both. ``excerpts/release_2.0/bsa_top_signoff.txt``,
``bsa_top_worst_paths.txt``, ``bsa_top_clock.txt`` and
``bsa_top_congestion.txt`` are those of ``top-record-2.0-2``. A top
rebuilt for the clock skew below needs a recording run of its own.

The project's checks on the second trial (``make check-own`` and the
slice budgets, on the sign-off exports of ``slice-signoff-2.0-3`` and
``top-record-2.0-2``):

- flat timing at three corners in both modes passes: setup +0.016 ns
  (function, slow), hold +0.023 ns (fast);
- the flat clock report **fails skew at the slow corner: 0.903 ns against
  at most 0.6 ns**, between ``hdr_word0[14]_reg/CLK`` (latest, 4.270 ns)
  and ``u_merger.fifos[2].u_fifo.read_select[3]_reg/CLK`` (earliest,
  3.140 ns); insertion 4.270 ns at most 5.1 ns passes, and the fast
  corner passes (skew 0.365 ns, insertion 1.796 ns). The two moved
  registers' clock buffers and leaf wires add about 1 ns to their
  insertion (4.270 and 4.064 ns, against 3.28 ns for the header gate's
  other registers). A probe, the same report run with those two sinks
  left out (not a project check), still gives 0.615 ns, between slice 2's
  ``u_bank0.u_memory_a.write_addr[5]_reg`` (3.883 ns) and the same merger
  register: the eighth build's tree itself is 15 ps over the skew limit,
  against 0.497 ns at release 1.1;
- hold buffers (slice 2.47%, top 0.87% of cell area), TopMetal2 spacing,
  scan shift through all 12 chains with the spares in, utilization
  (slice 52.5%, top 52.9%), the four-state reset on the RTL and on both
  final netlists, and the spare check on every stage of both levels
  (worst 136.0 um at the top) pass;
- the slice budgets in the assembled design pass at both corners and
  modes, least margin 0.001 ns (slice 0's ``scan_out[0]`` output delay).

The antenna probe (``make antenna-probe``, the kit's deck made stricter,
beside the sign-off command's passing antenna check) on this top's GDS
first stopped on two ``Ant.b_Metal2`` markers, a category its reader did
not know; with Metal2 added to the reader it reads 52 markers, 4 over a
ratio of 220 at each layer from Metal3 up, worst 362.4 at (1131.15,
663.56) um in the top's logic, against 2 over 220 (worst 242.2) on
release 1.1's GDS (``excerpts/release_2.0/bsa_top_patch2_antenna_probe.txt``).
Its cause is not yet read.

So the second trial trades the parser's setup misses for a clock skew
miss, and the tree was already over the limit. Open for the next build:
the top's clock tree balanced again within 0.6 ns (the merger's FIFO
registers are the earliest sinks, slice 2's bank 0 the latest), and the
far registers of the parser brought near their logic by placement rather
than by the patch stage's move, whose clock buffers cost about 1 ns of
insertion.


Definition memory inputs at reset
---------------------------------

A core reset that met a definition write could clear
``memory_address_q``, ``reg_addr`` and ``reg_wdata`` before the edge at
which ``u_def_lo`` and ``u_def_hi`` sampled the write, while ``A_MEN``
and ``A_WEN`` were still sampled high, and the memories then wrote 0 at
a partly cleared row. The three registers now have no reset (``54e7e33``,
entry C3 of *Design review*). A zero-delay simulation clears every flop
in the same instant, so the bench cannot show the race itself. It judges
the mechanism instead, with an assertion in ``bsa_top`` (simulation only)
that the memories' address, data and mask pins keep their values while
``core_rst_n`` is low, and ``reset_core`` adds 13 resets stepped 2 ns
apart across the cycle in which a ``DEF_SHADOW`` write reaches the
memories.

.. table:: Function checks of the top (``excerpts/release_2.0/memory_reset_function.txt``)

   ==========================================  ===================================================
   RTL                                         result
   ==========================================  ===================================================
   registers with reset (copy of the tree)     bench 14 of 16: ``reset_core`` and ``reset_both``
                                               fail the assertion ("address 00, was 34")
   registers without reset                     lock, design 14 of 14, bench 16 of 16, coverage
                                               98.7% of lines and 98.5% of branches, mutants pass
   ==========================================  ===================================================

The four-state reset simulation passes on the change, and still fails
without resets (2,146 unknown outputs).

The machine of this run came up with an empty build folder, so the slice
was rebuilt from the committed flow (synthesis to views, 8 threads,
about 27 minutes). Its sign-off run (``slice-signoff-2.0-4``) gave
SIGNOFF PASS with 30 checks, and its record check found all 18 figures
within their windows of ``slice-record-2.0-2`` (setup +0.110 ns, hold
+0.024 ns, 31.24 mW). The run cannot show that
the slice's GDS equals the eighth build's byte for byte, since no
checksum of that GDS was kept.

The top's first run on the change (``ninth-build-top-1``) placed at
52.8% with the spares at 2.64% of cell area, and its tree stage met
setup. After global route and its repair, setup stood at -0.664 ns on
one endpoint, ``u_drain_sequencer.pick_onehot[12]_reg/D``. The path
runs through 40 single-load buffers, ``rebuffer27285`` to
``rebuffer27246``, every one within about 50 um of the NAND3 that drives
the string and the NOR3 that it feeds. The tree stage's setup repair
had grown this side branch of the net one buffer at a time and was
already in the tree stage's database.

========================================  ==========  ==========
tree stage's database (probe, 6 threads)  setup (ns)  endpoint
========================================  ==========  ==========
as written                                -0.547      -0.547
string of 40 removed                      met         +0.77
repaired again                            met         no new string, hold +0.044 ns
========================================  ==========  ==========

The flow now removes every string of eight or more single-load
``rebuffer`` cells after the setup repair of the tree, global route and
ECO stages, and repairs again (``32db17b``). None of the slice's
databases holds a string of four or more, so its stages ran again to
the same result. The top's run was stopped in detailed route and
started again from its tree stage (``ninth-build-top``).


Ninth build's top
-----------------

The top's second run on the change (``ninth-build-top``, flow of
``32db17b``, 12 threads from the tree stage on) built its tree with no
rebuffer string left, and global route ended at -0.009 ns of setup
(``counter_block[0].value[28]``) and -0.058 ns of hold
(``u_distributor.data_q[54]``), one endpoint each, with no overflow.
Detailed route took 7,232 s and left no violation. The session stopped
during the ECO stage; the next one ran ``make bsa_top-final
bsa_top-views`` again, which found every earlier stage's inputs unchanged
by content and started again at the ECO.

On the routed database with its own extraction (probe, 2 threads):

======================================  ==========  ==========  ==========
routed database, slow corner            WNS (ns)    TNS (ns)    endpoint
======================================  ==========  ==========  ==========
function mode (test ports low)          -1.199      -44.2       ``sample_data[85]_reg/RESET_B``, recovery
shift mode (test ports high)            -1.175      -45.2       ``sample_data[88]_reg/RESET_B``, recovery
``core_clk`` data paths                 -0.90                   ``hdr_word0[15]_reg/D``; ``hdr_word1[0]_reg/D`` -0.79
hold, fast corner                       -0.034      -0.044      ``u_distributor.data_q[54]_reg/D``
======================================  ==========  ==========  ==========

The recovery misses run from ``u_core_reset.stage2_reg`` through seven
``sg13g2_buf_1`` fanout buffers of the reset net; one of them,
``fanout22593``, drove 0.336 pF at 2.12 ns of slew after detailed
routing, and the same endpoints had +0.60 ns at global route. The ECO
stage (14,435 s) sized that buffer up, repaired 29 nets' slew and
capacitance with 35 buffers, and took setup to -0.068 ns on its global
routes as the flow's repair sees it (test ports free, the worst end ``u_slice1/scan_en``)
and hold to +0.051 ns with 9 hold cells. It routed 1,901 nets again,
and then ran three rounds of antenna repair, on 57, 3 and 2 nets (108,
6 and 2 diodes), each followed by a detailed route of the whole top:
85, 79, 29 and 28 minutes. It ended with 2 antenna nets in the flow's
own check (``reports/eco_antenna.txt``), and no routing violation.

The patch stage's first round, on the ECO's extracted database, found
setup at -0.553 ns on ``u_drain_sequencer.overrun[6]_reg/D`` and
-0.323 ns at the clock gates of ``entry_block[20]``, behind fanout
buffers at 1.3 to 1.7 ns of slew; it sized up or buffered 12 drivers,
put one delay cell in front of ``u_distributor.data_q[114]_reg/D``
(-0.028 ns of hold at the fast corner) and routed 25 nets again in
25.5 minutes of detailed routing.

A flat clock report on the routed database (probe: the top's netlist and
extraction of the routed stage, the slice's sign-off netlist and
parasitics; not a project check) gives insertion 3.931 ns and skew
0.713 ns at the slow corner, between ``u_distributor.data_q[7]_reg/CLK``
(latest) and the spare flop ``spare_69_flop/CLK`` (earliest, 3.064 ns),
and 1.669 ns and 0.333 ns at the fast corner. The skew row of
``signoff/pending`` stays open; the top's tree is not built again for
this change.

From a clean clone the top now takes about 7 hours to its final stage
(detailed route 2 h, ECO 4 h, patch rounds about 25 minutes each of
detailed routing), so a release run with both sign-off runs no longer
fits one 8-hour session. Every detailed route of the top repeats the
router's first two passes over the whole die, about 10 minutes each at
12 threads, however few nets changed.

The ECO left two gates over the antenna ratio, ``_21545_/A1`` on
``req_wdata[8]`` (Metal3, 260.9) and the ``GATE`` pin of a drain
sequencer clock gate, ``entry_block[26].u_entry_gate.u_cell_leaf4``, on
``net27078`` (Metal4, 365.2), after its third round had put two diodes on
them; the flow's check credits neither gate's own branch with a diode,
and the patch stage's first round put diodes on the same nets again.
That round was stopped. A probe on the ECO's database put one
``sg13g2_antennanp`` beside each of the two gates, joined to its net,
legalised it with every other cell locked, and routed the two nets again
(detailed route 24 min 45 s at 12 threads): the antenna check then named
no net. The patch stage now does the same in each round: its find phase
lists the gates that the antenna check names, and its apply phase puts a
diode (``patch_<round>_antenna_<n>``) beside each.

The patch stage then ran on the ECO's database with this change. Its
first round sized up or buffered 12 drivers, put one delay cell in front
of ``u_distributor.data_q[114]_reg/D`` and a diode beside each of the two
gates, and routed 27 nets again (3,419 s in all: one more antenna net
after its detailed route took three diodes and another detailed route,
and its check then named none). Its second round found nothing, and the
third did not run. On the final database with its own extraction
(probe, 8 threads), with the test ports held as sign-off's modes hold
them, setup is +0.139 ns at the slow corner (``hdr_word0[17]_reg/D``)
and hold +0.044 ns at the fast corner, in both function and shift mode.
The flow's own final report, with the test ports free, reads -0.221 ns
(TNS -1.785 ns), only on ``scan_en`` to the ``SCE`` pins of the drain
sequencer's clock gates, a path that no mode has. The hold-cell share of
the top is 0.74% of cell area (343 cells: tree 287, global route 46,
ECO 9, patch 1; ``make check-hold-buffers``, run ``hold-check-2.0-2``,
``excerpts/release_2.0/hold_cells_check.txt``). The sign-off command's
timing, antenna and electrical checks alone, run first, passed on it
(``top-part-2.0-1``, setup +0.139 ns, hold +0.037 ns;
``excerpts/release_2.0/ninth_build_top.txt``).

Ninth build's sign-off
----------------------

``signoff run signoff/bsa_top.toml --record -j 12`` on the ninth build's
top (``top-record-2.0-3``, 1 h 40 min, of which the routing check took
5,311 s and drc 2,080 s) gave **SIGNOFF PASS**, 30 checks: setup
+0.139 ns (function mode, slow corner, ``hdr_word0[17]_reg/D``), hold
+0.037 ns (fast corner), 156.37 mW at the workload, 0.30% of static IR
drop, no DRC, LVS or routing violation; by the design's own twelve
bench runs 98.7% of lines, 98.5% of branches and mutants 27 of 30 and 16
of 20 (98.8% and 17 of 20 with the four runs on requests that meet).
Its 16 figures replace the
eighth build's in ``runs/signoff.csv``. The slice's sign-off run is
that of the eighth build's slice, which the ninth build uses unchanged
(``slice-signoff-2.0-3``). Excerpts: ``excerpts/release_2.0/ninth_build/``
(verdict by check, worst paths, clock arrivals, congestion).

The project's checks on the same layout (``check-own-2.0-2``,
``excerpts/release_2.0/bsa_top_ninth_checks.txt``) read the sign-off
runs' netlists and parasitics:

=====================================  ==================================  ======
check                                  figure                              result
=====================================  ==================================  ======
flat timing, three corners, two modes  setup +0.110 ns (function,          pass
                                       slow), hold +0.024 ns (function,
                                       fast)
flat clock report, slow corner         insertion 3.890 ns, skew            fail
                                       0.705 ns against 0.6 ns
flat clock report, fast corner         insertion 1.683 ns, skew            pass
                                       0.331 ns
hold cells                             slice 2.47%, top 0.74%              pass
TopMetal2 spacing                      no miss                             pass
scan shift                             17,286 flops on 12 chains           pass
utilization after global placement     slice 52.5%, top 52.8%              pass
four-state reset                       RTL and final netlists              pass
spare check                            every stage, worst 136.7 um at      pass
                                       the top, 135.9 um in the slice
slice budgets                          least margin 0.048 ns (slice 2,     pass
                                       flop mean at the fast corner)
hand-off read-back                     1 of 21 port checks off at each     fail
                                       corner: ``core_rst_n`` setup
                                       -2.012 ns slow, -0.418 ns fast
=====================================  ==================================  ======

The skew's ends are two spare flops: ``spare_57_flop`` at 3.890 ns and
``spare_69_flop`` at 3.032 ns. The tree builder takes spare flops as
ordinary sinks (*Huia-BSA floorplan, clocking and power*, section *Spare
cells*), so the check counts them. A probe of the same report without
the 76 ``core_clk`` spare flops (a copy of ``scripts/clock_report.tcl``
that skips every sink whose name starts with ``spare_``, run on the same
inputs) still reads 0.677 ns, between
``u_distributor.data_q[7]_reg`` (3.888 ns) and
``u_merger.fifos[1].u_fifo.write_data[36]_reg`` (3.059 ns), so the tree
itself misses, as on the eighth build (0.903 ns, 0.615 ns without the
two moved parser registers). The top's tree was not built again for the
change of the definition memories' inputs; balancing it is a rebuild of
the top from its tree stage. The row ``check-clock-report`` of
``signoff/pending`` carries the figure. The read-back's miss is the
known one of release 1.0 (row ``handoff-readback``): the view cannot
carry the reset's maximum delay.

The stricter antenna probe on the ninth build's GDS
(``excerpts/release_2.0/bsa_top_ninth_antenna_probe.txt``) reads 72
markers, and those over a ratio of 220 stand at four places: 283.3 and
282.5 inside ``u_slice0`` at its lower edge, 240.2 at the top's
``_19475_`` (``sg13g2_nand2_1``) and 227.7 inside ``u_slice2``. The
places were read from the marker database and the instances there from
the final databases of both levels (a probe). Both places in
``u_slice0`` hold a pair of the hold cells that the slice's tree stage
put at its input pins (``hold9368`` and ``hold9370`` on
``sample_data[114]`` and ``[112]``, ``hold9485`` and ``hold9487`` on
``pulse_match[4]`` and ``[5]``), while the diodes that the slice puts
beside its inputs before global routing stand 30 to 70 um away, so the
top's wire to the pin and the slice's wire to the hold cell count
against the hold cell's gate: the mechanism of release 1.0's marker
(``antenna_trial.rst``). The causes of the other two are not yet read
(row ``antenna-probe``). The sign-off command's antenna check passes.

``make handoff`` wrote the hand-off views of both levels with their
manifest (27 files) into ``build/handoff``, and ``make slice-cover``
reads at most 1.05% of a slice layer (Metal5) under the top's wiring.

Diodes at the hardened blocks' inputs
-------------------------------------

The stricter antenna probe on the ninth build's GDS read two gates in
``u_slice0`` over a ratio of 280 (above), and no memory input had a
diode, while a memory's own wire takes up to 41% of the limit. The
sign-off command's antenna check passes, since OpenROAD's abstract of a
hardened block and the memories' LEFs carry no antenna area of the gates
inside them.

Both levels now put ``sg13g2_antennanp`` diodes at their hardened blocks'
inputs before global routing, and again after each legalization that
follows (``flow/diodes.tcl``; *Huia-BSA floorplan, clocking and power*,
section *Routing layers*): beside every input pin of a memory, and at the top of
a slice, that is not on a tie cell's net, beside every gate behind a
slice input pin, and at the top beside every gate that a slice output
drives.

Slice. The first rebuild (``slice-diodes-1``) placed all 449 targets and
its probe (``slice-diodes-probe-1``) read no marker at a memory input or
at a gate behind a slice input. At the top, the same rule left 50 of
1,508 targets without a diode, since the slice's pins stand 0.96 um apart
and the two rows nearest a pin filled up (``top-diodes-replay-1``); a pin's
diode may now also take the next four rows within 20 um, which changed
the slice's placement of its diodes, so the slice was built again from
global route (``slice-diodes-2``). All 449 targets keep their diode in
every stage, the final included. The stricter probe on its GDS
(``slice-diodes-probe-2``) reads 20 markers at two places, both on
internal nets with no diode, where a long Metal3 wire alone reaches the
limit: ``u_bank1.u_memory_b.write_data[18]_reg/D`` on ``bank1_result[42]``
(cumulative 200.2) and ``fanout8099/A`` on ``net8110`` (200.4). None is
over 220 and none is at a block input. Its sign-off run with ``--record``
(``slice-signoff-2.0-6``) gave **SIGNOFF PASS**: setup +0.094 ns, hold
+0.029 ns, 31.26 mW; its 16 figures replace the eighth build's slice
figures in ``runs/signoff.csv``. Excerpts:
``excerpts/release_2.0/slice_diodes/``.

Top. The top was built again on the views of ``slice-diodes-2``
(``top-diodes-1``). Its global route stage put a diode beside all 1,508
of its targets: 1,236 input pins of slices and memories and 272 gates
that slice outputs drive. Its route stage reached no routing violation,
then ran three antenna rounds (30 nets with 41 diodes, then one net
twice), each with a detailed route of the whole top, and left one net
in the flow's check (``net27053``). The stricter probe on a GDS streamed
from the route stage's database (``top-diodes-route-probe-1``,
``excerpts/release_2.0/top_diodes/bsa_top_route_antenna_probe.txt``)
reads no marker at a slice or memory input or at a gate that a slice
output drives. One place is over 220: the ``GATE`` pin of the drain
sequencer's clock gate ``entry_block[30].u_entry_gate.u_cell_leaf3`` on
``net27053`` (Metal4, 259.7), whose one diode from the antenna rounds
stands elsewhere on the net. The ECO stage routed 1,727 nets again to no
violation and, after two antenna rounds (22 nets with 40 diodes, then 2
with 5), left no net in the flow's antenna check. The patch stage's
first round stopped twice: first where its search of far registers had
overwritten the variable that names the build folder (``c9a0554``), then
in legalization (DPL-0036), where the two far registers it had moved
beside their gates found no free site with every other cell locked; the
standard cells within 10 um of a far register now move too
(``b0691cc``). Its first round then sized 13 drivers and moved the two
registers (117 nets routed again to no violation), and its second found
nothing (``top-diodes-1-patch``). The final database keeps all 1,508
diodes. The flow's final report, with the test ports free, reads a slow
setup of -0.330 ns only from ``scan_en`` to the ``SCE`` pins of the drain
sequencer's clock gates, a path that no mode has, and hold +0.143 ns
(slow) and +0.052 ns (fast). The stricter probe on its GDS
(``top-diodes-probe-1``,
``excerpts/release_2.0/top_diodes/bsa_top_final_antenna_probe.txt``)
reads 36 markers, worst 201.2 at the hold cell on the input port
``smp_data[37]``, and none over 220. The build folder of that run was
lost with its machine before a sign-off run or the project's checks had
read it.

Rebuild from an empty build folder. The build folder holding
``top-diodes-1-patch`` was gone on the next machine, so both levels were
built again from synthesis with ``make -j2 bsa_top-final bsa_top-views``
at ``b0691cc``. At the same flow and thread counts the slice did not
repeat ``slice-diodes-2``: its global route's diode rounds placed 407,
41 and 2 diodes against 404, 42 and 4, and the layout differs from there
on (``slice-diodes-3``; the cause was not looked into, and
``slice-diodes-2``'s earlier stages came from an earlier session). All
449 targets keep their diode through the final stage. The flow's final
report reads setup +0.113 ns and hold +0.081 ns (slow), +0.022 ns
(fast). The stricter probe on its GDS (``slice-diodes-probe-3``) reads
10 markers at one place, ``u_bank1.u_memory_b.write_data[18]_reg/D`` on
the internal net ``bank1_result[42]`` (cumulative 200.3), a place that
``slice-diodes-probe-2`` also named; none is over 220 and none is at a
block input. The sign-off command gave **SIGNOFF PASS** with
``--record`` (``slice-signoff-2.0-8``: setup +0.113 ns, hold +0.022 ns,
31.25 mW; its 16 figures replace ``slice-signoff-2.0-6``'s in
``runs/signoff.csv``) and again with the record compared
(``slice-signoff-2.0-9``, 30 checks). Excerpts:
``excerpts/release_2.0/slice_diodes_3/``; layout picture
``bsa_slice_diodes.png`` (written by ``flow/image.py`` from
``slice-diodes-3``'s final DEF).

The top was built again on ``slice-diodes-3``'s views
(``top-diodes-2``). Its global route stage put a diode beside all 1,508
targets, met setup after its repair with hold +0.051 ns, and had no
overflow. Its route stage (12,948 s) reached no routing violation and,
after three antenna rounds (69 nets with 110 diodes, then 8 with 12,
then one), left no net in the flow's antenna check. The stricter probe on
a GDS streamed from that database (``top-diodes-route-probe-2``,
``excerpts/release_2.0/top_diodes_2/bsa_top_route_antenna_probe.txt``)
reads 26 markers at three places, none over 220 and none at a slice or
memory input or at a gate that a slice output drives: the slice's own
place above (200.3) and two gate pins among the drain sequencer's entry
registers and clock gates, whose nets have no diode (201.2 and 200.2).
A probe of the flat clock report on that stage (``top-diodes-clock-probe-1``,
``excerpts/release_2.0/top_diodes_2/bsa_top_route_clock_probe.txt``),
with the flow's route-stage parasitics in place of sign-off's, reads a
core-clock skew of 1.109 ns at the slow corner against the ninth build's
0.705 ns and the limit of 0.6 ns. All 99 sinks that arrive
over 4.0 ns (the drain sequencer's gated entry registers and the match
and first-vector registers of three leaf buffers) hang below one net of
the tree, ``clknet_5_4_0_clock_top_root_net``. Its driver and its two
loads lie within 250 um of each other in the band, but its global-route
guides, and so its wires, run east on Metal4 and Metal5 to x = 1915 um
and back, which gives it 0.302 pF of wire and makes the stage behind it
take 0.430 ns. The regression therefore comes from the global route of
one clock net, not from the tree as built, and the top is to be built
again from its global-route stage once that stage keeps clock nets from
such detours. A trial of that stage with the tree's upper nets kept to
Metal5 to TopMetal1 (``grt-clock-layers-trial-1``) removed this detour
and halved the spread of the top's register clocks at global route
(0.252 ns against 0.511 ns), but brought the top's registers about
0.15 ns ahead of the slices', whose pins the tree stage balances with a
single clock wire resistance and capacitance. With the tree stage's clock
wires estimated at Metal5 as well (``grt-clock-layers-trial-2``), the
balance held at global route, but another upper net of the tree took the
same detour from the same stretch of the channel, so the layers alone do
not keep clock nets there. Neither trial is in the flow. The probe
scripts of these runs and the trials' flow changes are kept in
``probes_2.0/``, outside the build and CI; the layout picture of the
route stage is ``bsa_top_diodes_route.png`` (written by ``flow/image.py``
from a DEF of ``top-diodes-2``'s route-stage database). The ECO stage
started from setup -1.298 ns, hold -0.028 ns and 51 electrical misses,
with 2,570 nets to route again; it had not ended when this record was
written. The top's patch and final stages, its GDS, the
probe of that GDS, its sign-off runs and the project's checks on it have
not run. The top with diodes is therefore not signed off.

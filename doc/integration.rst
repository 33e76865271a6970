Huia-BSA integration notes
==========================

``bsa_top`` is delivered as a hard macro with its own power grid, clock
distribution and scan chains. The chip places it with ``core_clk`` at the
block's southwest corner, next to the link PHY and CDR, and joins its
supply straps from the chip's ring.


Release 2.0
-----------

Release 2.0 is the next base-layer revision. Both levels are rebuilt
from the sources, which now hold release 1.1's ``DEF_STATE``, and ``ID``
reads ``4253_4201`` (*Huia-BSA interface*, section *Register port*).
Every other register, response and wait state is as in release 1.1. The
outline, die and core boxes, pins and pin order, macro and slice places,
channels, clock architecture, power grid, constraints, port budgets and
routing layers of both levels are those of release 1.0. The layout adds
spare cells at both levels and the revision unit at the top (*Huia-BSA
floorplan, clocking and power*, section *Spare cells*), so every view of
both levels and the slice budgets are written again. Until the release
2.0 runs are recorded, the figures in the other sections of these notes
are those of releases 1.0 and 1.1.

Release 1.1's ECO, its patches and its sign-off configuration have left
the repository, all but the configuration's limits file in ``signoff/``,
which the lock check holds. Releases 1.0 and 1.1 are rebuilt from release 1.1's
commit ``57758dc``: in a clean clone of it, ``make -j2 signoff
SIGNOFF_ARGS=--release`` rebuilds and signs off release 1.1, and the same
command with ``RELEASE=1.0`` release 1.0.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A later fix on release 2.0 is made in the metal layers alone, as an ECO
on release 2.0's final database, and its sign-off configuration keeps the
base layers against that database in the sign-off command's [frozen]
table. The spare gates, the tie cells and their nets, and the revision
cells are dont_touch in the database, so the ECO script lifts dont_touch
on each cell and net that it rewires. The change draws on these cells:

.. table:: Cells for a metal-only change

   ==================  ==============================  ==================================================
   use                 cells                           change
   ==================  ==============================  ==================================================
   revision            ``u_revision.u_high_0`` to      Each bit of the metal revision is wired to one of
                       ``_7``, ``u_revision.u_low_0``  its two tie cells. The change moves the wire of
                       to ``_7``                       every bit that changes to the other cell of its
                                                       pair. Release 2.0 reads 0x01, and 0x02 moves bit 0
                                                       from ``u_high_0`` to ``u_low_0`` and bit 1 from
                                                       ``u_low_1`` to ``u_high_1``.
   logic               nand2, nor2, inverter, a21oi,   The inputs move from the group's tie-low net to
                       o21ai, mux2, xor2, ``buf_4``    the logic, and the open output is wired to its
                                                       load.
   hold                ``sg13g2_dlygate4sd1_1``        The delay cell goes in front of the capturing
                                                       flop's D, in place of the flow's hold cells,
                                                       which a metal-only change cannot add.
   state               ``sg13g2_sdfrbpq_1``            D moves from the tie-low net to the logic, and
                                                       ``RESET_B`` from the tie-high net to the domain's
                                                       reset where the function needs one.
   ==================  ==============================  ==================================================

A spare flop is already a sink of its clock's tree, ungated, and its Q
already drives the next scan input of its chain, so a used flop keeps its
clock, its place in the chain and its coverage by production test. The
core spare flops are on ``core_clk``. The west channel's groups have
none, so a fix there takes a flop from the band or a centre channel. A
fix in the fabric domain uses the four ``hclk`` spare flops beside the
register port's AHB side, on chain 11, and needs no new crossing. Every
metal-only release moves the revision wires to its own metal revision,
so that software can tell it from release 2.0.

Slice changes
~~~~~~~~~~~~~

The slice's spares are in the slice's own netlist, so a change inside the
slice changes all four placements alike. The slice has no revision unit,
and a slice change moves the top's revision wires as well. The slice's
abstract follows its own shapes, and the top routes over each slice on
the Metal2 to Metal5 tracks that the slice leaves free, the sample bus
among them. A slice change routed in the slice's own session can take
such a track under one of the four placements, and its short appears
only in the top's GDS, while the slice's own DRC and LVS pass. A slice
change is therefore routed with the top's wires over all four
placements, mapped into slice coordinates, as obstructions, and is
judged by the top's DRC on the flat GDS as well as by the slice's own
checks (entry S1 of *Design review*, section *Release 2.0: base-layer
revision with spare cells*). Its views and budgets are then written
again and the top's flat checks read them.

Release 2.0 reserves no tracks for such a change. ``make slice-cover``
reports, for each slice layer, the share of the slice's area that the
top's wires cover over the four placements.

Spare map
~~~~~~~~~

The hand-off manifest carries a spare map for each level, with the
instance, cell, place and orientation of every spare cell.


Release 1.1
-----------

Release 1.1 adds the read-only ``DEF_STATE`` words at 0x080 to 0x0FC and
reads ``ID`` as ``4253_4102`` (*Huia-BSA interface*, section *Register
port*). Software can read a definition's pulse count and half bit before
it requests a swap, and so tell which averages the swap would abandon.
Every other register, response and wait state is as in release 1.0.

The change is an ECO on release 1.0's final layout. Ports, pins, pin
order, outline, clock tree and placement are those of release 1.0, as
the sign-off command's frozen check shows (no start cell moved, resized
or removed). The slice and its views and budgets are unchanged, byte for
byte. The top's netlist, GDS, SPEF and Liberty views are new, written
from the ECO's layout, and the top's LEF has the same pins as release
1.0's, with obstructions that follow the new wires. On the ECO layout
(run ``def-state-2``, which the release run rebuilt byte for byte as
``def-state-3``) the flat core-clock insertion is 3.692 ns at the
slow corner and 1.609 ns at the fast one, the flat skew 0.497 ns and
0.255 ns, the slice budgets hold with a least margin of 0.052 ns, and flat
timing gives +0.045 ns of setup (``func``, slow) and +0.054 ns of hold
(fast), against +0.068 ns and +0.054 ns for release 1.0.

Hand-off views
--------------

``make`` builds every view from the repository. None of them is committed.

================================  =============================================
view                              content
================================  =============================================
GDS                               ``bsa_top`` with the four ``bsa_slice``
                                  instances, and ``bsa_slice`` alone
LEF                               abstracts of both levels
Liberty                           timing models at the slow, typical and fast
                                  corners, each written in a session of its own
Verilog netlist                   final netlists of both levels
SPEF                              extracted parasitics of both levels
SDC                               ``constraints/``, by mode (``func``, ``shift``)
spare map                         instance, cell, place and orientation of every
                                  spare cell of each level, in the manifest
================================  =============================================

The slice views are built from the routed slice and used by the top.

The top's Liberty models are written by OpenSTA from the routed top and
then measured again on both levels' netlists and parasitics read flat,
with the flow constraints (``func`` with ``test_mode`` and ``scan_en``
free). Each input's setup and hold values are the worst over the block's
registers with the 5% derates of the constraints already applied, because
a reader's ``set_timing_derate`` does not reach a model's checks. The
clock-to-output delays are nominal, and the reader's own derate covers
them. All values count from the block's pins, so the chip's drivers and
clock arrival at the pins are added once, by the chip's analysis. A chip
that applies a derate other than 5% must correct the checks by the
difference. The maximum delay on ``core_rst_n`` cannot be expressed in a
model and must be timed flat or set again at the chip. Read back under
the ``func`` constraints, the model agrees with flat timing within
0.011 ns on every other port group at the slow and fast corners.

A chip that times the block flat reads both netlists and both sets of
parasitics: the top's SPEF first, then the slice's SPEF once per instance
(``read_spef -path``). In that order each net across a slice edge joins
the top's part and the slice's part; read the other way round, OpenSTA
keeps only the top's part of those 828 nets, and ``report_parasitic_annotation``
shows them as partially unannotated.


Pins
----

Every signal pin lies on the die edge and reaches 0.72 um into the die,
on the layer given below. ``make pin-tables`` writes the tables from the
routed databases and reads each port's clock from the ``func``
constraints. A position is the centre of a pin along its edge, in microns
from the lower-left corner of the die (x on the north and south edges, y on
the west and east edges), and a bus gives the span of its bits. The clock
is the one that the port is timed against. A port marked "held at 0" is a
test input that must stay low in functional operation, and
``core_rst_n`` is timed only by a maximum delay to its synchronizers.

.. include:: pins_bsa_top.rst

The slice's pins are given with the slice upright (R0), in its own
coordinates. The top mirrors them in three of the four placements, as
*Huia-BSA floorplan, clocking and power* shows in section *Top floorplan*.

.. include:: pins_bsa_slice.rst


Slice budgets
-------------

The four slices share one netlist and one set of constraints, so the slice
keeps its timing in every placement only when the top meets the same
budgets at every instance. ``make slice-budgets`` writes them to
``bsa_slice_budgets.txt`` in the hand-off folder, from the slice's
constraints and its routed tree with extracted parasitics, one corner per
OpenSTA session. ``make handoff`` writes the same file.

Port budgets
~~~~~~~~~~~~

A port delay is the time outside the slice, counted from the slice's
reference. The reference is the mean ``core_clk`` arrival at the slice's
flops, with the early derate for minimum delays and the late derate for
maximum delays. The memories are not part of the mean. Inputs are timed
with an ``sg13g2_buf_4`` driver and outputs with a 20 fF load.

.. table:: Slice port budgets, ns outside the slice

   ===========================================  =========  ==========  ==========
   ports                                        direction  ``func``    ``shift``
   ===========================================  =========  ==========  ==========
   ``sample_*``, ``pulse_*``, ``drain_cmd_*``,  input      0 to 3.5    0 to 10.0
   ``drain_credit``
   ``drain_data``, ``drain_valid``,             output     0 to 3.5    0 to 10.0
   ``drain_last``
   ``scan_in``                                  input      0 to 4.4    0 to 12.0
   ``scan_out``                                 output     0 to 4.4    0 to 12.0
   ``test_mode``, ``scan_en``                   input      held at 0   held at 1
   ===========================================  =========  ==========  ==========

``core_rst_n`` has no clocked budget. The slice bounds its own paths from
that pin to 7.353 ns in both modes.

Insertion delay
~~~~~~~~~~~~~~~

The slice's own insertion delay counts from the arrival at its
``core_clk`` pin to every flop and memory clock pin. A flat analysis gives
a hierarchical pin no arrival of its own, so the arrival at ``core_clk`` is
read at the inputs of the two buffers on the pin's net inside the slice
(``clkbuf_regs_0_core_clk`` and ``delaybuf_1_core_clk``). The slice's wire
from the pin to these buffers (about 0.15 pF) is therefore counted with
the top's driver, in the budgets and in the check alike. Figures include
the 5% derates.

.. table:: Slice insertion delay in ns, from the routed slice of run slice-final-3 with the flow's extraction

   ======  =====  =============  ===========  ===========  ==========  =====
   corner  sinks  earliest sink  latest sink  flops early  flops late  mean
   ======  =====  =============  ===========  ===========  ==========  =====
   slow    2,442  1.260          1.597        1.324        1.463       1.393
   fast    2,442  0.522          0.661        0.542        0.599       0.570
   ======  =====  =============  ===========  ===========  ==========  =====

The sinks include the eight memory clock pins. Flops early and late give
the distance of the reference from the arrival at ``core_clk`` with each
derate, and the mean is their midpoint.

Clock window
~~~~~~~~~~~~

Every transfer between top and slice runs in one cycle from a register on
one side to a register on the other. The slice counts its share from its
reference, and the top counts its share from its own registers. When a
slice's reference coincides with the mean arrival at the top's own flops,
each side has the budget derived in *Huia-BSA floorplan, clocking and
power*, section *Port budgets*. An offset between the two moves time from
one side to the other. A late slice gives the top more time on its paths
into the slice and takes the same time from its paths out of the slice and
from the hold margin of its paths in. An early slice does the reverse.

The top's share of each budget carries up to 0.3 ns of skew between its
register and the slice's reference. The slice window is 0.2 ns wide, so
the slice's reference must lie within 0.1 ns of the top's flops, and the
remaining 0.2 ns covers the spread of the top's port registers about
their mean. With T the mean arrival at the top's own flops (the midpoint
of early and late arrival, memories and slices left out) and I the
slice's mean insertion delay at the same corner, the top must bring
``core_clk`` to every slice at an arrival P, the midpoint of early and late
arrival at the two buffers, within

   T - I - 0.1 ns  <=  P  <=  T - I + 0.1 ns

.. table:: Window for ``core_clk`` at each slice, from the build of run top-final-4

   ======  ===========  ===========  ==============================
   corner  from         to           from the ``core_clk`` port
   ======  ===========  ===========  ==============================
   slow    T - 1.493    T - 1.293    1.849 to 2.049 ns (T = 3.342)
   fast    T - 0.670    T - 0.470    0.755 to 0.955 ns (T = 1.425)
   ======  ===========  ===========  ==============================

Check
~~~~~

``make check-slice-budgets`` reads both netlists and both sets of
parasitics flat, in the order given above, and holds each of ``u_slice0``
to ``u_slice3`` to the budgets file at the slow and fast corners in both
modes. A row fails on a negative margin, and the check fails on any failed
row and on any input that it cannot read.

==========  ====================================================================
row         passes when
==========  ====================================================================
clock pin   P lies in the window
flop mean   the mean arrival at the slice's flops lies within 0.1 ns of T
input max   the latest arrival at an input, less the reference, is at most the
            maximum budget
input min   the earliest arrival at an input, less the reference, is at least
            the minimum budget
output max  the required time at an output, less the reference, is at least the
            period less the setup uncertainty and the maximum budget
output min  the hold requirement at an output, less the reference, is at most
            the hold uncertainty less the minimum budget
==========  ====================================================================

In the data rows the reference is P plus the budget's early or late
insertion delay, so a slice is held to the tree that it was closed with.
Arrivals are read at the first cells inside the slice and requirements at
the slice's own output drivers, because a hierarchical pin has no timing
node. On an input, the slice's own analysis puts the delay of the driver
model into the port's net on the slice's side (0.01 to 0.20 ns at the slow
corner, about 0.03 ns for most ports), while the check reads the arrival
after it. The input maximum row is therefore pessimistic and the input
minimum row optimistic by that delay. On an output, the wire from the
driver to the pin (at most 0.03 ns) makes the output maximum row
pessimistic and the output minimum row optimistic by as much.

``make check-slice-budgets-bad`` puts a delay cell between slice 1's
``core_clk`` net and its two buffers, and the clock pin row must fail.

.. table:: Worst margin in ns over the four slices (slice, port), from the build of run top-final-4

   ==========  ========================  ========================  ========================  ========================
   row         ``func`` slow             ``func`` fast             ``shift`` slow            ``shift`` fast
   ==========  ========================  ========================  ========================  ========================
   clock pin   0.047 (2)                 0.070 (2)                 0.047 (2)                 0.070 (2)
   flop mean   0.081 (2)                 0.059 (2)                 0.081 (2)                 0.059 (2)
   input max   0.270 (0, scan_in[1])     0.526 (0, scan_in[1])     1.547 (0, scan_in[1])     1.803 (0, scan_in[1])
   input min   0.181 (2, scan_in[1])     0.077 (2, scan_in[1])     0.181 (2, scan_in[1])     0.077 (2, scan_in[1])
   output max  0.108 (0, scan_out[0])    0.415 (0, scan_out[0])    1.385 (0, scan_out[0])    1.692 (0, scan_out[0])
   output min  0.114 (1, drain_valid)    0.052 (1, drain_valid)    0.114 (1, drain_valid)    0.052 (1, drain_valid)
   ==========  ========================  ========================  ========================  ========================

That build passes the check in every row. The four slice pins are clocked
within 0.014 ns of each other and the slices' flop means lie within 0.041
ns of the top's own flops' mean. On the third build (run top-final-3)
slice 2 sat at the edge of its window at the slow corner, with its flop
mean 0.013 ns outside, and on the second build the output minimum row
missed by up to 0.125 ns, because the slices were clocked early against
the top's FIFO registers.

In ``shift`` the top times its scan ports at 10 ns of the 40 ns period at
its own pins and runs them straight to the slice pins across up to 0.73 ns
of its own wire and repeaters (third build, slow corner). The slice
therefore budgets its scan ports at 12 ns in ``shift``: the top's 10 ns
and 2 ns for the route between them. With 10 ns at both levels the scan
ports had missed the budget by 0.30 to 0.73 ns on the inputs and 0.51 to
0.59 ns on the outputs at the slow corner on the third build, while the
flat timing of these paths was met. In ``func`` the 0.72 ns added to the
slice's test ports covers that route, all but 0.003 ns on slice 0's
``scan_in[1]`` on the third build.


Clocks and resets
-----------------

``core_clk`` must come from the CDR at the southwest corner pin. It is the
word clock of the timing link and may stop when the link is lost. The
register port then ends each access with ERROR after 256 ``hclk`` cycles,
as *Huia-BSA interface* describes under Register port, so the AHB bus is
never held. ``hclk`` enters on the south edge.

Clock insertion at the pin
~~~~~~~~~~~~~~~~~~~~~~~~~~

The chip balances ``core_clk`` at the block's corner pin against its other
loads with the insertion delays below. They are the row ``all`` of the
flat clock report, which ``make handoff`` writes for each corner
(``core_clk_slow.txt`` and ``core_clk_fast.txt`` in the hand-off folder).
The report reads both levels' netlists and parasitics flat, with the
``func`` constraints and the ``sg13g2_buf_4`` driver on the pin, and counts
every ``core_clk`` flop and memory clock pin of both levels (16,998
sinks). The
earliest arrival carries the early derate and the latest the late derate
of 5%. The mean is taken over the midpoint of each sink's early and late
arrival.

.. table:: ``core_clk`` insertion delay from the block's pin in ns, from the build of run top-final-4

   ===================  ========  =====  ======  ===================
   corner               earliest  mean   latest  mean of top's sinks
   ===================  ========  =====  ======  ===================
   slow, 1.08 V, 125 C  3.036     3.347  3.693   3.342
   fast, 1.32 V, -40 C  1.294     1.444  1.609   1.425
   ===================  ========  =====  ======  ===================

The port budgets in *Port timing* count from the mean arrival at the
top's own flops (the last column), so the chip times the block's ports as
if the block's registers were clocked that long after the pin. The same
report gives the skew over all sinks, 0.498 ns at the slow corner and
0.255 ns at the fast corner, within the block's limit of 0.6 ns (0.677 ns
at the slow corner on the third build, run top-final-3).

Resets
~~~~~~

Both resets are asserted asynchronously and must stay low for at least
80 ns with both clocks running. ``hresetn`` must be released synchronously
to ``hclk``, as AHB-Lite requires, because the block times it as an
``hclk`` input. ``core_rst_n`` may be released at any time.

.. table:: Reset synchronizers

   ==============  ====================================  =======================================
   reset           synchronizer                          release inside the block
   ==============  ====================================  =======================================
   ``core_rst_n``  two stages (``bsa_reset_sync``), one  at the second ``core_clk`` edge after
                   in ``bsa_top`` and one in each slice  the rise, or the third when the rise
                                                         falls close to an edge
   ``hresetn``     none, timed as an ``hclk`` input      at the first ``hclk`` edge after the
                   with the 5.0 ns budget                rise
   ==============  ====================================  =======================================

The 80 ns cover the two stages and the register port's handshake in each
direction, as *Huia-BSA interface* gives in section *Resets*. The block
bounds the paths from the ``core_rst_n`` pin to its five synchronizers to
one ``core_clk`` period (7.353 ns). With ``test_mode`` at 1 the
synchronizers are bypassed, so that ``core_rst_n`` reaches the flops
straight from the pin and a tester controls it.


Port timing
-----------

Port budgets count from the mean clock arrival at the block's registers,
so the chip sees one insertion delay for each clock. Every output comes
straight from a register, and no path runs from an input to an output.

=========================  ==========  ========  ============================
ports                      clock       edge      budget outside the block
=========================  ==========  ========  ============================
``tw_*``                   core_clk    west      input 2.9 ns
``smp_*``                  core_clk    north     input 3.7 ns
``drn_*``                  core_clk    east      input and output 3.3 ns
AHB-Lite, ``hresetn``      hclk        south     input and output 5.0 ns
``test_mode``, ``scan_*``  both        south     half a period (functional),
                                                 10 ns of 40 (shift)
=========================  ==========  ========  ============================

Inputs are timed with an ``sg13g2_buf_4`` driver and outputs with a 20 fF
load.


Power
-----

The block's supply pins are TopMetal2 straps, 4.0 um wide, that cross the
whole die from the west edge to the east edge. There are 23 straps for
each net. VDD straps are centred at y = 33.78 + 75.6 k um and VSS straps
at y = 23.78 + 75.6 k um, for k from 0 to 22. TopMetal2 carries no signal.

The chip's ring must feed every strap at both its west and east ends. The
sign-off IR analysis puts an ideal source on each strap 2 um inside each
die edge, 46 points for each net, and its figures hold only with both ends
fed. The static drop limit of 3% per rail is shared, 1.5% inside the
slices and 1.5% in the top's grid.

.. table:: Supply at the typical corner (1.20 V, 25 C), from runs top-signoff-5 and slice-signoff-5

   ==================================  ===========================
   figure                              value
   ==================================  ===========================
   power of the block                  154.7 mW
   mean current from VDD               129 mA
   four slices and two memories        125.3 mW
   top's clock network                 16.9 mW
   top's flops                         11.5 mW
   top's other cells                   1.1 mW
   static drop in the top's grid       0.40% (4.75 mV VDD, 4.53 mV
                                       VSS)
   static drop inside a slice          0.11% (1.36 mV VDD, 1.35 mV
                                       VSS)
   ==================================  ===========================

The power is that of the bench's workload run, which sends a frame every
256 cycles with all 32 definitions matching. Each slice counts with the
31.03 mW of the slice's own sign-off run, and glitch power is left out
because the activity comes from a simulation without cell delays, so the
figure is an estimate. No other corner was analysed. The largest drop in
the top's grid lies near the die centre (1340, 1100 um), where the straps
are farthest from both ends.


Keep-outs and routing layers
----------------------------

The block's core lies ten sites (4.80 um) inside its west and east die
edges and one row (3.78 um) inside its south and north edges, and no cell
of the block is placed in that margin. The chip must keep the same halo
around the block, so that its rows stop 4.80 um short of the block's west and east
edges and 3.78 um short of its south and north edges. This is the halo
that the block keeps around each of its own slices and memories, and it
leaves the chip's wires room to reach the pins on their own layers.

.. table:: Routing layers

   ==========  ===========================================  ====================
   layer       use inside the block                         chip over the block
   ==========  ===========================================  ====================
   Metal1      cell pins and supply rails                   none
   Metal2      signals and pins                             none
   Metal3      signals and pins                             none
   Metal4      signals and pins, memory supply stripes      none
   Metal5      signals and pins, supply straps over the     none
               memories
   TopMetal1   signals, supply straps over the band and     none
               down the channels, slice supply pins
   TopMetal2   supply straps only, the block's supply pins  ring connections at
                                                            the strap ends only
   ==========  ===========================================  ====================

The abstract's obstructions follow the block's own shapes, because both
levels' abstracts are written without bloat so that the top can route
over the slices. A router therefore sees the gaps between the block's
wires as free. The chip must put a routing blockage on Metal1 to
TopMetal2 over the whole die of the block, because the block was timed
and checked with its own wires alone.


Antennas
--------

Both abstracts carry antenna data on every signal pin, with the OXIDE1
model. ANTENNAGATEAREA gives the gate area on each input pin's own net
and ANTENNADIFFAREA the diffusion on each output's net (its driver) and on
each input that has a diode. A buffer ends a net, so only the cells on
the pin's own net count. Every slice input net has an
``sg13g2_antennanp`` diode, so every slice pin carries diffusion. At the top, inputs carry
diffusion only where antenna repair put a diode. ``htrans[0]`` reaches no
cell and has no antenna statement.

The chip must check and repair its own wire to each block pin against
these figures with the kit's antenna rules, and put a diode beside the pin
or move to a higher layer near it where the ratio is over. The abstracts
carry no ANTENNAPARTIALMETALAREA, so the chip's router does not see the
block's own wire on a pin's net. That wire was checked inside the block
alone, and the assembled chip's GDS must therefore also pass the kit's
antenna deck, which sees both parts of each net.

In run top-signoff-3 the slice abstract had no antenna data yet, and the
sign-off antenna check left out the nets into the slice inputs. Since run
top-signoff-4 the abstract carries it, and the check passes with those
nets included (top-signoff-5 too).


Metal fill and density
----------------------

The block is delivered without fill on any layer. The chip fills it with
its own area after assembly, with the kit's fill rules. The block's
parasitics and sign-off timing include no fill.

``make density-probe`` runs the kit's density deck on the top's GDS with
KLayout and writes a short summary, as a probe of how much fill the chip
must add. The deck measures each layer over the whole die and in windows
of 800 x 800 um that step by 400 um.

.. table:: Density of the unfilled block, from the build of run top-final-4

   ==========  =======  ===============  ===================================
   layer       density  global limits    windows below 25% coverage
   ==========  =======  ===============  ===================================
   Activ       36.81%   35% to 55%       0
   GatPoly     19.71%   at least 15%
   Metal1      32.30%   35% to 60%       0
   Metal2      21.75%   35% to 60%       19
   Metal3      29.24%   35% to 60%       7
   Metal4      20.79%   35% to 60%       19
   Metal5      10.15%   35% to 60%       24
   TopMetal1   9.86%    25% to 70%
   TopMetal2   10.51%   25% to 70%
   ==========  =======  ===============  ===================================

A blank means that the deck has no window rule for the layer. Every metal
layer is below the kit's minimum global density, as an unfilled block is.
No layer is above a global maximum and no window above the maximum local
coverage (65% for Activ, 75% for the metals), so fill alone brings the
block within the rules. The figures are counted over the block's die on
its own, and the chip's own figures depend on its fill and on what lies
around the block.


Test
----

Scan is full scan with 12 chains, chains 0 to 7 through the slices, 8 to
10 through the top's core flops and 11 through the fabric flops. In the
``shift`` mode both clocks run at 25 MHz with ``test_mode`` and ``scan_en``
at 1. ``scan_en`` opens every clock gate and disables every memory, so
shift cannot write the definitions or the sums. In functional operation
``test_mode`` and ``scan_en`` must be held at 0.

``scan_in[k]`` and ``scan_out[k]`` are the two ends of chain k. Chains 2s
and 2s + 1 run through slice s and pass straight between the top's ports
and the slice's ports. The lengths below are traced from the final
netlists, and the scan shift check (``make check-scan-shift``) shifted a
pattern through every chain of the same netlists without a wrong bit. A
full load takes 2,410 shift cycles, the length of the longest chain.

.. table:: Scan chains, from the build of run top-final-4

   ======  ========  =============================  ==========
   chains  clock     flops                          flops each
   ======  ========  =============================  ==========
   0 to 7  core_clk  slices                         1,217
   8, 9    core_clk  top                            2,410
   10      core_clk  top                            2,408
   11      hclk      top, AHB side of the register  114
                     port
   ======  ========  =============================  ==========

All 17,078 flops of the block are on the chains.

Memories
~~~~~~~~

The block has no memory test port. Each memory sits behind a wrapper that
ties its test inputs off in the netlist, with shared tie cells (one for
each run of up to eight neighbouring pins within 40 um). The memories are
reached only through their function, the definitions through the
register port and the sums through accumulation and drain.

.. table:: Memory test pins

   =====================================  ========  =====================================
   pins                                   tied to   reason
   =====================================  ========  =====================================
   ``*_BIST_EN``, ``*_BIST_CLK``,         0         built-in self-test is not used, so the
   ``*_BIST_MEN``, ``*_BIST_WEN``,                  functional pins always control the
   ``*_BIST_REN``, ``*_BIST_ADDR``,                 memory
   ``*_BIST_DIN``, ``*_BIST_BM``
   ``A_DLY``, ``B_DLY``                   1         the kit's recommended setting of the
                                                    internal timing
   memory enables ``A_MEN``, ``B_MEN``    gated     low while ``scan_en`` is 1, so that
                                                    shift writes nothing
   =====================================  ========  =====================================

The two-port memories also have their unused directions tied (port A
never writes and port B never reads). A slice ties 1,024 memory pins and
the top 280. The memories are not on the chains, so a pattern generator
must treat their read data as unknown in a capture cycle.

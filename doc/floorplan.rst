Huia-BSA floorplan, clocking and power
======================================

The block is a 3:2 rectangle with the four slices in a 2 x 2 array and a
horizontal band of top logic between the slice rows. Every slice turns its
pin edge towards the band, and all slice pins sit within a few hundred
microns of the die centre, where the distributor, the merger inputs and the
end of the clock trunk are. A channel of 26.88 um (56 sites) runs along the
west edge, and channels of 39.84 um (83 sites) run between the slice
columns north and south of the band. They hold rows, a TopMetal1 supply
pair, port buffers, port registers and repeaters.

.. table:: Main sizes

   ============================  =================  ===========================
   item                          size (um)          lower-left (um)
   ============================  =================  ===========================
   top die                       2625.12 x 1750.14  0, 0
   top core                      2615.52 x 1742.58  4.80, 3.78
   slice, die of ``bsa_slice``   1274.40 x 653.94   see slice placement
   slice core                    1264.80 x 646.38   4.80, 3.78
   band                          2615.52 x 434.70   4.80, 657.72
   west channel                  26.88 wide         4.80, 3.78
   centre channels               39.84 wide         1306.08, 3.78 and 1092.42
   bank strip                    45.47 high         between each memory pair
   ============================  =================  ===========================


Sizing
------

Utilization is the standard-cell area over the core area less the area of
the macros and slices, measured after global placement with scan flops, tie
cells, port buffers and clock gates in place. The outline was solved for 52%
at both levels. With the banks synthesized apart and the tie cells shared,
the slice is at 52.5% and the top at 52.5%.

The sizes follow from four conditions, solved together from the cell areas
of the first placement:

* the slice core height is the memory column, ``4 x 136.97 + 2 s + 7.56``,
  where ``s`` is the bank strip height and 7.56 um is the gap between the
  two banks, rounded to whole rows of 3.78 um,
* the slice width gives 52% in the slice, so
  ``(W - 9.6) (H - 7.56) - 4 x 96,266 = A_slice / 0.52``,
* the top die is ``2 W + c_west + 39.84 + 9.6`` wide and two thirds of that
  high, so the band takes the height that the two slice rows leave,
* the top gives 52%, so its core less four slices and two matcher memories
  equals ``A_top / 0.52``.

The strip height ``s`` is the free variable. A larger strip makes the slice
taller, and with a fixed outline ratio the top then grows faster than its
logic.

.. table:: Sizing inputs and results

   ==============================  ==============  ==============
   figure                          bsa_slice       bsa_top
   ==============================  ==============  ==============
   cells after synthesis           10,307          20,174
   standard-cell area, synthesis   186,034 um2     475,593 um2
   cell area after placement       226,992 um2     589,655 um2
   macro area in the core          385,067 um2     3,434,503 um2
   core area                       817,541 um2     4,557,753 um2
   utilization                     52.5%           52.5%
   ==============================  ==============  ==============

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen (see *Huia-BSA specification*, section *RTL freeze*),
and the outline below is the one that the conditions above fix with the
frozen netlists.

.. table:: Outline at RTL freeze

   =====================  =======================  ==============
   level and box          width x height (um)      area (um2)
   =====================  =======================  ==============
   ``bsa_slice`` die      1274.40 x 653.94         833,381
   ``bsa_slice`` core     1264.80 x 646.38         817,541
   ``bsa_top`` die        2625.12 x 1750.14        4,594,328
   ``bsa_top`` core       2615.52 x 1742.58        4,557,753
   =====================  =======================  ==============

The slice reaches the 52% at which it was solved (52.5%). The top's width
is two slices, the two channels and the 4.8 um margins, and its height is
two thirds of that, rounded to whole rows of 3.78 um. Whole rows leave
two outlines near 52%: 461 rows give 52.3 to 52.7% with the west channel
between 24.48 and 29.76 um, and 462 rows give 51.4 to 51.8% with it
between 30.24 and 35.04 um. The floorplan script solves the outline from
the frozen netlist's placed cell area (589,655 um2 in run top-final-2)
and takes, among the outlines between 52% and 53%, the one nearest 3:2:
a west channel of 26.88 um, 2625.12 x 1750.14 um (1.4999:1) and 52.5%.
The first outline had both channels at 39.84 um and read 50.6%.

Each channel's width was checked against the nets that run along it, its
vertical tracks and what else it holds. Metal2 and Metal4 have a track
every 0.48 um, and TopMetal1 one every 2.28 um, less the supply pair
(two 2.2 um straps 4 um apart).

.. table:: Channels

   ============  ========  ======================================  ==================  =========================
   channel       width     nets along it                           vertical tracks     cells in its rows
   ============  ========  ======================================  ==================  =========================
   west          26.88 um  about 21: ``core_clk`` trunk,           56 Metal2,          trunk buffers
                           ``core_rst_n``, ``tw_data``,            56 Metal4,          (``sg13g2_buf_16``),
                           ``tw_k``, ``tw_err``                    about 8 TopMetal1   port buffers
   north centre  39.84 um  132: ``smp_data``, ``smp_valid``,       83 Metal2,          port buffers and
                           ``smp_first``                           83 Metal4,          repeaters
                                                                   about 13 TopMetal1
   south centre  39.84 um  about 95: AHB-Lite, ``hclk``, test      83 Metal2,          port buffers, the
                           ports, scan chains to the north         83 Metal4,          ``hclk`` tree
                           slices                                  about 13 TopMetal1
   ============  ========  ======================================  ==================  =========================

The west channel's nets use about a fifth of its tracks, so its width is
set by the outline, not by its nets. The centre channels keep their 83
sites, because the sample bus fills the north one.

The placed cell area includes the scan flops (``sg13g2_sdfrbpq_1``, 63.5 um2
against 49.0 um2 for the plain flop), the tie cells and a buffer on every
port. The macro area of the top counts the four slices (833,391 um2 each)
and the two matcher memories (50,489 um2 each).

The two banks of a slice run in lockstep, so a flat synthesis merges their
equal registers, and bank 0 then drives the addresses of bank 1's memories
across a memory. Each bank is therefore synthesized as a module of its own
and flattened after mapping, which costs 694 cells.

Tie cells are shared. The unused test inputs of a memory (1,024 pins in a
slice) take one tie cell for each run of up to eight neighbouring pins
within 40 um, which is the Liberty fanout limit, and the 167 tie cells left
sit on the memory edges. At the top, the reset pins of flops without a
reset share a tie cell between up to eight bits of one register, which
leaves 382 tie cells of 2,957.


Slice floorplan
---------------

The slice is drawn upright (R0) with its pin edge south. Its four
``RM_IHPSG13_2P_256x32_c2_bm_bist`` memories form one column against the
west edge of the core. Each bank is a memory with its pins up (MX), a strip
of 45.47 um and a memory with its pins down (R0), so both memories of a
bank face the strip that holds their read, result, write and history
registers. Bank 0 is nearest the pin edge. Memories are taken in name
order, which places ``u_bank0`` below ``u_bank1`` and memory A below memory B.

.. table:: Slice macros

   ===============================  ===========  =========================
   instance                         orientation  lower-left (um)
   ===============================  ===========  =========================
   ``u_bank0.u_memory_a.u_macro``   MX           4.88, 3.78
   ``u_bank0.u_memory_b.u_macro``   R0           4.88, 186.22
   ``u_bank1.u_memory_a.u_macro``   MX           4.88, 330.75
   ``u_bank1.u_memory_b.u_macro``   R0           4.88, 513.19
   ===============================  ===========  =========================

The memory column sits 0.08 um off the site grid, because the macro placer
aligns the memories to the routing tracks. Rows stop ten sites and one row
short of every memory. The control, squarers, sample store and group buffer
fill the 560 um east of the column, next to the pins.

All 308 pins are on the south edge, in the 296 um at its east end, two
tracks apart with Metal2 and Metal4 alternating. From west to east they
run in interface groups: drain records and strobes, drain commands, pulse
flags, sample beat, scan ports, ``test_mode``, ``core_rst_n`` and last
``core_clk``, which is then the pin nearest the die centre in all four
placements.


Top floorplan
-------------

.. table:: Slice placement

   ============  ========  ===========  =======================================
   instance      position  orientation  pin edge and pin cluster
   ============  ========  ===========  =======================================
   ``u_slice0``  NW        R0           south edge, east end
   ``u_slice1``  NE        MY           south edge, west end
   ``u_slice2``  SW        MX           north edge, east end
   ``u_slice3``  SE        R180         north edge, west end
   ============  ========  ===========  =======================================

Slice k takes beat k of the sample bus from one register at the band
centre and hands its records to the merger in turn, and both paths reach
every slice from the centre alike, so no assignment of slices to quadrants
shortens them. The north slices carry chains 0 to 3, which run from the
test pins on the south edge up the south channel and across the band. The
south slices carry chains 4 to 7.

The two ``RM_IHPSG13_1P_64x64_c2_bm_bist`` memories of the matcher sit
west of the centre against the band's edges, three rows clear of the
south and north slices, with their pins facing the band (the lower one
MX, the upper one R0). Each is 784.48 um wide and 64.36 um high, blocks
Metal1 to Metal3 and covers most of Metal4 with its supply stripes, so
the 314 um of band between them holds the matcher and parser logic and
nothing has to cross a memory. Their east edge is 420 um west of the die
centre, so they end about 120 um short of the pin columns of the west
slices (x 1023 to 1319 um), and every north-south net between those pins
runs beside the memories. The centre stays with the distributor and the
register port, the parser takes the west end of the band and the merger
the east end.

The memories first stood stacked pins to pins across a ten-row strip in
the middle of the band. About 270 nets then crossed them on the Metal4
gaps between their supply stripes and on TopMetal1, and detailed routing
stalled over them (the record *Top routing*, section *Where the markers
lay*).

.. table:: Top pins

   ==================================  ======  ====================================
   ports                               edge    place
   ==================================  ======  ====================================
   ``core_clk``, ``core_rst_n``        west    lowest 8 um, at the southwest corner
   ``tw_data``, ``tw_k``, ``tw_err``   west    next 32 um above
   ``smp_data``, ``smp_valid``,        north   mouth of the north centre channel
   ``smp_first``
   ``drn_*``                           east    height of the band
   AHB-Lite, ``hclk``, ``hresetn``,    south   mouth of the south centre channel
   test ports
   ==================================  ======  ====================================

Pins on the west and east edges use Metal3 and Metal5, those on the north
and south edges Metal2 and Metal4, one track apart at the least.


Spare cells
-----------

Both levels carry spare cells, so that a later fix can be made in the
metal layers alone. The cells stand in groups, and a core group holds
the cells that small changes of logic, timing and state need:

.. table:: Core spare group, sizes from the kit's LEF (rows of 3.78 um)

   ==========================  =====  ==========  ==========
   cell                        count  width (um)  area (um2)
   ==========================  =====  ==========  ==========
   ``sg13g2_nand2_1``          2      1.92        14.52
   ``sg13g2_nor2_1``           2      1.92        14.52
   ``sg13g2_inv_1``            2      1.44        10.89
   ``sg13g2_a21oi_1``          1      2.40        9.07
   ``sg13g2_o21ai_1``          1      2.40        9.07
   ``sg13g2_mux2_1``           1      4.80        18.14
   ``sg13g2_xor2_1``           1      3.84        14.52
   ``sg13g2_buf_4``            1      3.84        14.52
   ``sg13g2_dlygate4sd1_1``    1      3.84        14.52
   ``sg13g2_sdfrbpq_1``        1      16.80       63.50
   ``sg13g2_tielo``            1      1.92        7.26
   ``sg13g2_tiehi``            1      1.92        7.26
   group                       15     52.32       197.77
   ==========================  =====  ==========  ==========

A metal-only change cannot add the hold cells that the flow inserts
(``sg13g2_dlygate4sd3_1``), and a ``buf_4`` or a pair of inverters gives
little delay at the fast corner, where hold binds, so each group has a
delay gate. The flop is the design's scan flop with reset.

Pitch and count
~~~~~~~~~~~~~~~

Every logic cell must have a spare of each kind within 150 um, Manhattan
and centre to centre, which is about 30 ps of Metal2 or Metal3 wire. Each
region of a level's logic, less the macros inside it with the rows'
clearance around them, is cut into parts that no macro covers, and each
part into the fewest equal tiles whose half width plus half height is at
most 130 um. A group is set around each tile's centre. The farthest
point of a tile from its centre is a corner, half a width and half a
height away, and the cells of a group stand up to about 15 um from the
centre, which leaves a few microns for the cells that later stages add
at a part's edge. The tiling gives a grid of 94 to 176 um pitch in the
large parts.

.. table:: Spare regions and groups

   =====  ==========================================  ===============  =======  ==================
   level  part                                        size (um)        tiles    half width + half
                                                                                height (um)
   =====  ==========================================  ===============  =======  ==================
   slice  east of the memory column                   561.9 x 646.4    6 x 4    127.6
   slice  bank strip, each of two                     702.9 x 37.9     4 x 1    106.8
   top    band, west of the matcher memories          98.8 x 434.7     1 x 3    121.8
   top    band, between the matcher memories          794.1 x 275.4    7 x 2    125.6
   top    band, beside each memory at a band edge     794.1 x 7.6      4 x 1    103.1
   top    band, east of the matcher memories          1,722.6 x 434.7  15 x 3   129.9
   top    centre channel, north and south             39.8 x 653.9     1 x 3    128.9
   top    west channel, north and south               26.9 x 653.9     1 x 3    122.4
   =====  ==========================================  ===============  =======  ==================

The stage itself sets each group's cells on free sites of the rows
around the tile's centre, the flop first, apart from each other but over
the logic, and makes them FIRM. Detailed placement then moves the logic
out of their way. Left to the legalizer with the logic, a group in the
crowded north centre channel, whose rows the sample bus's port cells
fill, was pushed 100 um along it, and a tile centre that fell on a
matcher memory was snapped to a row on the memory's far side, out of
reach of the two-row strip between the memory and the band's edge. The
spare check (``make check-spares``) measures every logic cell against
the nearest spare of each kind on every stage database from placement
to the final one, and fails beyond 150 um.

.. table:: Spare count and area

   ========================  =========================  ===========================================
   figure                    ``bsa_slice``              ``bsa_top``
   ========================  =========================  ===========================================
   core groups               32 (24 + 2 x 4)            82 (70 in the band, 2 x 3 + 2 x 3 in the
                                                        channels), 6 without a flop
   fabric group              none                       4 ``hclk`` flops and a tie pair
   cells                     480                        1,230
   area                      6,329 um2                  16,105 um2
   ========================  =========================  ===========================================

A group without its flop is 14 cells and 134.27 um2, and the fabric group
6 cells and 268.53 um2, so the top's area is 76 x 197.77 + 6 x 134.27 +
268.53 um2. A first estimate from one 150 um grid over each level gave
about 20 groups in the slice and 60 at the top. Tiling each part on its
own gives the narrow bank strips, channels and memory strips groups of
their own, and the 150 um bound, which must hold at every part's corner,
takes the count to 32 and 82. The share of cell area is given with the
utilization of each placement.

The spares are added right after global placement and after the
utilization report, so the 52% figure of section *Sizing* counts the
logic alone, and ``reports/place_utilization.txt`` of the placement step
gives the spares' share beside it.

Connections
~~~~~~~~~~~

Every gate input of a group is tied to the group's tie-low cell, and every
gate output is left open. The gates, both tie cells and their two nets
are dont_touch, so that no repair or sweep removes them. The flop is not
dont_touch, because the tree builder stops at a dont_touch flop. Its D is
tied low and its ``RESET_B`` high, its clock comes from its domain's
clock port without a gate, and the tree builder takes it as an ordinary
sink, so the skew and insertion targets include it. Each spare flop is
spliced into a scan chain of its own level and domain just ahead of the
nearest chain flop that follows another flop. No chain changes its ends,
and the spare flop drives a short shift wire. Spliced after its nearest
chain flop instead, or at the hop that it lengthened least, a spare flop
took over a hop of up to 460 um at the top, which repair answered by
upsizing it.

.. table:: Spare names

   ======================================  ================================================
   name                                    object
   ======================================  ================================================
   ``spare_NN_<kind>``                     a cell of core group NN: ``nand2_0``,
                                           ``nand2_1``, ``nor2_0``, ``nor2_1``, ``inv_0``,
                                           ``inv_1``, ``a21oi``, ``o21ai``, ``mux2``,
                                           ``xor2``, ``buf``, ``delay``, ``flop``,
                                           ``tielo``, ``tiehi``
   ``spare_NN_low``, ``spare_NN_high``     the group's tie nets
   ``spare_NN_flop_q``                     the flop's output, the chain's next scan input
   ``spare_fabric_flop_0`` to ``_3``       the four fabric flops
   ``spare_fabric_tielo``, ``_tiehi``      the fabric group's tie pair
   ======================================  ================================================

The slice's groups are in the slice's own netlist, so all four placements
carry them alike. The 76 core spare flops of the top join chains 8 to 10,
and the four fabric flops chain 11.

West channel and fabric flops
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every register of the top is clocked from the hub at the die centre, near
(1,312, 875) um. A flop in the west channel would stand about 2 mm of
trunk from the hub and land about 0.2 ns late against the top's
registers, while the flat skew leaves about 0.10 ns of margin (0.498 ns
of 0.6 ns in release 1.0). The groups of the west channel therefore have
no flop, and the spare check does not judge the flop's distance there.

Every core spare flop is a ``core_clk`` sink, and a fix among the 114
``hclk`` flops of the register port's AHB side could not use one without
a new crossing. Four ``hclk`` spare flops with a tie pair of their own
therefore stand at the mean place of chain 11's flops and join chain 11.

Revision unit
~~~~~~~~~~~~~

The revision unit's sixteen tie cells (``u_revision.u_high_0`` to
``u_high_7``, ``sg13g2_tiehi``, and ``u_revision.u_low_0`` to ``u_low_7``,
``sg13g2_tielo``, 116.12 um2 in all) are instantiated in the RTL and are
not spares. The floorplan sets them and their nets dont_touch before
``repair_tie_fanout``, which would otherwise replace every tie cell with
new ones beside its loads and delete the eight that drive nothing, and
the merge of the registers' reset ties skips dont_touch cells. Global
placement sees no net on an unloaded cell, so the spare stage moves each
one beside the loaded cell of its bit, and a change of the revision then
moves a wire of a few microns. The spare check counts the sixteen on
every stage database and on the final netlist, and requires exactly one
cell of each pair to be loaded, which together read the metal revision
0x01.


Routing layers
--------------

The slice routes signals on Metal2 to Metal5, with Metal1 for cell pins
only. Its power grid uses Metal5 over the memories and TopMetal1. The slice
abstract carries the slice's own shapes as obstructions, so that the top
can route over a slice where the slice leaves room. The top
routes signals on Metal2 to TopMetal1. TopMetal2 carries power only.

Global routing reserves part of each layer for detailed routing, as shown
below. Every net between a bank and the logic east of the memory column
passes the mouth of its bank strip, where only the 45.47 um of the strip
carries horizontal wires, because the memories' edge bands have no routing
capacity. About 190 nets cross there in each bank. With the top's reserves
the slice overflowed by 4,235 (first netlist) and 3,060 (banks kept apart)
at the strip mouths, and only unreserved Metal3 to Metal5 brought that to
zero. A taller strip would solve this, but it would make the slice taller
and, through the 3:2 outline, take the band's height away from the top.

At the top, the sample bus (130 nets) runs down the north centre channel,
which is 39.84 um wide and holds about 114 vertical tracks with the usual
reserves, and nets between the south pins and the west edge run in the
3.78 um margin under the south slices. The top's vertical layers above
Metal2 are therefore kept whole, and the top may route over the slices.
With the matcher memories 120 um west of the centre, the nets between the
north and south slice pins crossed the memories, and global routing
overflowed by 130 there (x 600 to 1200 um, all vertical); with them 420 um
west of the centre but stacked in the band's middle, the band's own nets
crossed them and detailed routing stalled there, which put them against
the band's edges.

.. table:: Global routing reserves

   ==========  =============  ==============
   layer       bsa_slice      bsa_top
   ==========  =============  ==============
   Metal2      0.65           0.3
   Metal3      0              0.3
   Metal4      0              0
   Metal5      0              0
   TopMetal1                  0
   ==========  =============  ==============

A driver or a diode protects a gate only from the step of the metal that
joins it to the gate onward. A hardened block joins a level's wires only at
its pin, so the gates inside it see the level's lower wires with no driver
joined, and their own wire inside the block adds to that: up to 41% of the
ratio limit behind a memory input. Both levels therefore place
``sg13g2_antennanp`` diodes at the inputs of their hardened blocks before
global routing (``flow/diodes.tcl``):

- every input pin of a memory, and at the top every input pin of a slice,
  has a diode of its net within 20 um of the pin, in one of the two rows
  nearest it, or in one of the next four rows where those two have no
  free place (the slice's pins stand 0.96 um apart);
- in the slice, every gate behind an input pin of the slice has a diode of
  its net beside it (at its side, at most a site off, or over or under it,
  at most a row off), since the top's wires join that net no lower than the
  slice pin;
- at the top, every gate that a slice output drives has a diode beside it
  in the same way, since the slice's driver joins at the slice pin.

Nets driven by a tie cell are left out, since the tie cell's diffusion
joins them at Metal1. Each diode is placed where it displaces the fewest
cells, and the pair is locked while the legalizer makes room; the global
route stage places them again after its repair, and the ECO and patch
stages after their own legalization. The slice of run ``slice-diodes-3``
has 449 such targets, each with its diode beside it in the final
database: 241 gates behind its input pins and 208 memory inputs (the
memories' other 1,024 inputs are on tie cells' nets). The top of run
``top-diodes-2`` has 1,508, each with its diode beside it from global
route through the route stage: 1,236 input pins of slices and memories
and 272 gates that slice outputs drive.

The routed design is extracted once with the kit's OpenRCX rules. The slow
corner is timed with 1.12 times the extracted capacitance and the fast
corner with 0.88 times, which are the maximum and minimum RC of sign-off,
and the ECO, the final reports and the slice's timing views use the same
values. With the nominal extraction at both corners, the routed slice read
-0.051 ns of setup slack where sign-off read -0.511 ns.


Clocking
--------

``core_clk`` enters at the southwest corner. Its trunk runs up the west
channel to the band, east along the band below the matcher memories and
north to the die centre, where all four slice clock pins are. The trunk is
a chain of ``sg13g2_buf_16`` every 250 um, placed by the tree script from
the positions of the clock pin, the slices and the memories, and it ends
in a hub buffer at the die centre. The hub drives two ``sg13g2_buf_16``,
one near each pair of slice pins, for the two slices north or south of the
band (a slice pin carries the slice's own root wire, on which an
``sg13g2_buf_8`` gave 0.2 ns of slew), and an ``sg13g2_buf_8``, the root
of the top's own tree. The wires from the hub to the
north and the south pins are of one length, so the four slice pins are
clocked together. ``hclk`` enters on the south edge and has a small tree
of its own beside the register port. Every port budget counts from the
mean clock arrival at the registers (``at_mean_arrival`` in the
constraints), so the budgets hold before and after the tree is built.

At the top every register passes the same number of stages, and every
register's clock pin is driven by the same cell. Each clock gate is
copied so that each copy serves a group of up to eight registers within
100 um, through an ``sg13g2_buf_4`` of its own amid them; the free
registers get the same: a first-stage buffer and an ``sg13g2_buf_4``
behind it for every group of up to eight within 100 um. Small groups join
a neighbour within 80 um. The first stages are the only sinks that the
tree builder sees: it builds from the root buffer with ``sg13g2_buf_4``
and ``sg13g2_buf_8`` at most 200 um apart and eight sinks a leaf at most,
the Liberty fanout limit. The free registers' first stages stand in as
clock gates while the tree is built, because the builder takes only clock
pins as sinks, and become buffers after it; their cell is the one whose
registers' mean comes closest to the gated registers' mean. The gate copy
(``sg13g2_slgcp_1``, the kit's only integrated clock gate, drive 1) thus
drives one buffer input beside it: driving four registers itself, it gave
up to 255 ps of clock slew at the typical corner, against the limit of
150 ps. The gate copies share their gate's enable and scan enable, and
the enables are buffered by the electrical repair that follows the tree,
with placement's transition limit of 0.75 ns in force.

The slice's tree is built from its clock pin by the tree builder, with its
gates as sinks and the same limits. The builder hung four of the slice's
registers on nets one level above the leaf buffers, beside them, so they
came a buffer early (0.13 ns before the next register on the routed
slice). Each such sink now gets a buffer of its own, of the leaf buffers'
cell, at both levels.

The memories' clock pins are taken off the clock net before the tree is
built, so that the builder puts them on no macro tree of their own. Each
then gets a buffer beside its pin, fed from the nearest net one level above
the leaf buffers that has room and no clock gate upstream, so a memory is
clocked with its registers. At the top that net is a free group's
first-stage output and the buffer is the second stages' ``sg13g2_buf_4``,
so a matcher memory passes the same stages as a register.

The top then balances its own registers against the slices'. A slice's
registers sit its own insertion delay behind its pin, taken as the slice
view's earliest clock tree path plus the slice's mean less its earliest
register from its final clock report, so the top balances against the
routed slice. An ``sg13g2_buf_8`` goes in front of the earlier side at the
hub until the two means are within 0.04 ns or the other side becomes the
earlier. The leaf groups' arrivals are written to
``reports/clock_groups.txt`` of the tree step.

.. table:: Clock tree, slow corner, fourth build (runs top-final-4, top-signoff-5)

   ==================================  ==================================
   figure                              value
   ==================================  ==================================
   slice insertion, pin to sinks       1.26 to 1.60 ns, mean 1.39 ns
   slice sinks spread                  0.31 ns
   slice sinks                         2,442, memories included
   top trunk                           9 buffers over 2,172 um
   top leaves                          1,215 gates and gate copies, 257
                                       free first stages, 1,472
                                       ``sg13g2_buf_4`` second stages
   top registers at the tree step      3.258 to 3.495 ns, mean 3.399 ns
   (placement estimate)                (matcher memories 3.341, 3.349
                                       ns), after three buffers ahead
                                       of the slice branches
   after routing (sign-off             top registers 3.355 to 3.693 ns,
   extraction)                         mean 3.509 ns; gate groups'
                                       means 3.446 to 3.592 ns; matcher
                                       memories 3.446 and 3.478 ns;
                                       slice pins' drivers 2.062 to
                                       2.066 ns
   flat, all 16,998 sinks              3.036 to 3.693 ns, skew 0.498 ns
                                       (fast corner 0.255 ns)
   ==================================  ==================================

The slice figures are the slice budgets' insertion delay from its pin
(*Huia-BSA integration notes*, section *Insertion delay*): earliest sink
with the early derate, latest with the late derate, mean the midpoint.
The top's figures are late arrivals with the 5% derate, from
``scripts/clock_tree_summary.tcl`` on the tree step's database and on the
final database with the sign-off extraction; the flat row is the flat
clock report, earliest with the early derate and latest with the late
derate.


Port budgets
------------

The top's budgets are the specification's. Each slice input is driven by a
top register and each slice output is captured by one, so a transfer is one
flop-to-flop cycle of 7.353 ns. The slice budget splits that cycle near its
middle so that both sides keep margin at the slow corner.

.. table:: Slice port budgets, ``func`` mode

   ===========================================  =========  ================
   ports                                        direction  outside the slice
   ===========================================  =========  ================
   ``sample_*``, ``pulse_*``, ``drain_cmd_*``,  input      0 to 3.5 ns
   ``drain_credit``
   ``drain_data``, ``drain_valid``,             output     0 to 3.5 ns
   ``drain_last``
   ``test_mode``, ``scan_en``, ``scan_in``      input      0 to 4.4 ns
   ``scan_out``                                 output     0 to 4.4 ns
   ``core_rst_n``                               input      at most 7.353 ns
   ===========================================  =========  ================

On an input, the top spends the clock-to-output time of its register (0.3
to 0.7 ns in the placed top, 5% derate included), about 0.6 ns of wire and
one repeater from the band to the slice pin, and up to 0.3 ns of skew
between its register and the slice's mean arrival. That is about 1.6 ns of
its 3.5 ns. The slice has ``7.353 - 3.5 - 0.22 = 3.63`` ns for its pin, a
buffer and the setup time of the port register beside the pin, which needs
about 1 ns. Outputs split the same way in the other direction. The test
ports are at half a period at the top's own pins (3.677 ns), and the 0.72 ns
added for the slice is the route from the south edge to the slice pins at
the die centre with two repeaters. In ``shift`` every slice port has 10 ns
of the 40 ns period. Minimum delays are 0 on every port, so each level meets
hold at its own pins without credit from the other side.

Drivers are ``sg13g2_buf_4`` and loads 20 fF on every port of both levels.
The timing views of the slice are written without a driver on ``core_clk``,
because the timing model would count it into every arc.


Power
-----

.. table:: Supply straps

   ========  ==========================  =======  =======  ======  =========================
   level     layer and use               width    gap      pitch   extent
   ========  ==========================  =======  =======  ======  =========================
   slice     Metal1 rails                0.44              3.78    every row
   slice     TopMetal1 straps, pins      2.2      4.0      75.6    full height, vertical
   slice     Metal5 over memories        3.0      4.0      45.0    across every memory
   top       Metal1 rails                0.44              3.78    band and channels
   top       TopMetal1 straps            2.2      4.0      75.6    band only
   top       TopMetal1 channel pair      2.2      4.0              each channel, full length
   top       TopMetal2 straps, pins      4.0      6.0      75.6    full width, horizontal
   top       Metal5 over memories        3.0      4.0      21.0    across both memories
   ========  ==========================  =======  =======  ======  =========================

Sizes are in microns, and the gap is the space between the VDD and the VSS
strap of a pair. The memories' ``VDDARRAY!`` joins VDD. The Metal4
supply stripes of a 256x32 memory carry ``VDD!`` over its lower 47 um and
``VDDARRAY!`` over its upper 84 um, and mirroring swaps the two. A 45 um
pitch starting 18 um from the pin edge puts a VDD strap inside the
``VDDARRAY!`` band and another over the ``VDD!`` band in either
orientation. The 64x64 memories use a 21 um pitch from 8 um for the same
reason.

The top joins the slices' TopMetal1 pins from every TopMetal2 strap that
crosses them. The TopMetal2 straps end on the west and east die edges,
where the chip's ring feeds them. At 4.0 um they stay under the 5 um width
at which TM2.bR asks for 5 um of space, and their 6.0 um gap clears it
anyway.

The static drop of 3% per rail is shared, 1.5% (18 mV) to the slice and
1.5% to the top. A TopMetal2 strap is ``0.0145 / 4.0 = 3.6`` mohm per um, so
a strap fed at both ends of the 2625 um die and loaded evenly drops
``I x 3.6e-3 x 2625 / 8`` volts at its middle. For 18 mV it may carry 15 mA,
and the 23 VDD straps 345 mA, about 410 mW at 1.2 V, before the top's share
is used. In the slice, a Metal1 rail between two VDD straps 75.6 um apart
would need 6 mA per row segment to reach 18 mV, far above the few tens of
microamps that ten cells draw.


Scan
----

Every flop is a scan flop, ``sg13g2_sdfrbpq_1`` or a larger drive where
repair needs it. The flops are swapped before the power grid is built, and
the chains are stitched by clock domain to the scan ports that the RTL
declares.

.. table:: Scan chains

   =======  ====================  ==========  ===============================
   chains   level                 clock       flops
   =======  ====================  ==========  ===============================
   0, 1     each slice            core_clk    1,217 and 1,217
   0 to 7   top ports             core_clk    passed straight to slice 0 to 3
   8 to 10  top                   core_clk    2,410, 2,410 and 2,408
   11       top                   hclk        114
   =======  ====================  ==========  ===============================

The table gives release 1.1's chains. From release 2.0 the spare flops
lengthen them (section *Spare cells*).

No chain ends on the first stage of a synchronizer. The ``func``
constraints hold ``scan_en`` and ``test_mode`` at 0 by case analysis. The
flow reads its own constraints, which source ``func`` and free both again
with an input delay of 0 ns, as static signals, so that placement, the tree
and hold repair see the shift paths and the reset bypass as well.

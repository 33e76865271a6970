Huia-BSA floorplan, clocking and power
======================================

The block is a 3:2 rectangle with the four slices in a 2 x 2 array and a
horizontal band of top logic between the slice rows. Every slice turns its
pin edge towards the band, and all slice pins sit within a few hundred
microns of the die centre, where the distributor, the merger inputs and the
end of the clock trunk are. Channels of 39.84 um (83 sites) run along the
west edge and between the slice columns north and south of the band. They
hold rows, a TopMetal1 supply pair, port buffers, port registers and
repeaters.

.. table:: Main sizes

   ============================  =================  ===========================
   item                          size (um)          lower-left (um)
   ============================  =================  ===========================
   top die                       2638.08 x 1757.70  0, 0
   top core                      2628.48 x 1750.14  4.80, 3.78
   slice, die of ``bsa_slice``   1274.40 x 653.94   see slice placement
   slice core                    1264.80 x 646.38   4.80, 3.78
   band                          2628.48 x 442.26   4.80, 657.72
   west channel                  39.84 wide         4.80, 3.78
   centre channels               39.84 wide         1319.04, 3.78 and 1099.98
   bank strip                    45.47 high         between each memory pair
   ============================  =================  ===========================


Sizing
------

Utilization is the standard-cell area over the core area less the area of
the macros and slices, measured after global placement with scan flops, tie
cells, port buffers and clock gates in place. It is 52% at both levels.
Repair after global placement adds about three points, to 55.0% in the slice
and 55.1% at the top.

The sizes follow from four conditions, solved together from the cell areas
of the first placement:

* the slice core height is the memory column, ``4 x 136.97 + 2 s + 7.56``,
  where ``s`` is the bank strip height and 7.56 um is the gap between the
  two banks, rounded to whole rows of 3.78 um,
* the slice width gives 52% in the slice, so
  ``(W - 9.6) (H - 7.56) - 4 x 96,266 = A_slice / 0.52``,
* the top die is ``2 W + 2 x 39.84 + 9.6`` wide and two thirds of that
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
   cells after synthesis           9,613           20,010
   standard-cell area, synthesis   178,927 um2     472,414 um2
   cell area after placement       225,212 um2     604,701 um2
   macro area in the core          385,067 um2     3,434,503 um2
   core area                       817,541 um2     4,600,208 um2
   utilization                     52.1%           51.9%
   ==============================  ==============  ==============

The placed cell area includes the scan flops (``sg13g2_sdfrbpq_1``, 63.5 um2
against 49.0 um2 for the plain flop), 1,025 tie cells in each slice for the
unused test inputs of the memories, and a buffer on every port. The macro
area of the top counts the four slices (833,391 um2 each) and the two
matcher memories (50,489 um2 each).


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
west of the centre in the middle of the band, stacked pins to pins across a
strip of ten rows. Their east edge is 120 um west of the die centre, which
leaves the centre to the distributor and the register port. The parser
takes the west end of the band and the merger the east end.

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


Routing layers
--------------

The slice routes signals on Metal2 to Metal5, with Metal1 for cell pins
only. Its power grid uses Metal5 over the memories and TopMetal1, and the
slice abstract blocks Metal1 to TopMetal1 over its whole core. The top
routes signals on Metal2 to TopMetal1. TopMetal2 carries power only.


Clocking
--------

``core_clk`` enters at the southwest corner. Its trunk runs up the west
channel to the band and along the band to the die centre, where all four
slice clock pins are, and the top's own tree is fed from the end of the
trunk. ``hclk`` enters on the south edge and has a small tree at the south
of the band, beside the register port. Every port budget counts from the
mean clock arrival at the registers (``at_mean_arrival`` in the
constraints), so the budgets hold before and after the tree is built.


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
a strap fed at both ends of the 2638 um die and loaded evenly drops
``I x 3.6e-3 x 2638 / 8`` volts at its middle. For 18 mV it may carry 15 mA,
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
   0, 1     each slice            core_clk    1,186 and 1,185
   0 to 7   top ports             core_clk    passed straight to slice 0 to 3
   8 to 10  top                   core_clk    2,399, 2,399 and 2,398
   11       top                   hclk        114
   =======  ====================  ==========  ===============================

No chain ends on the first stage of a synchronizer. ``scan_en`` and
``test_mode`` stay free in the ``func`` constraints, so the flow times and
repairs the shift paths as well.

Placement at both levels
========================

The slice was placed first, its abstract written one corner per session,
and the top then placed with four slice instances (R0, MY, MX, R180).

Synthesis mapped adders as ripple chains
----------------------------------------

The first top placement missed the slow corner by 0.98 ns. The worst paths
ran through long carry chains in the counters and the drain sequencer's
pointers. Yosys's ``synth`` runs a quick area-oriented ABC pass before the
project's delay-driven mapping, and that pass had already fixed the
adders' structure. Synthesis now runs ``synth -noabc`` followed by the
delay-driven ABC script alone. In the same floorplan the top's WNS went
from -0.98 ns to -0.59 ns, for 5% more cell area in the slice.

Timing-driven placement diverged at the top
-------------------------------------------

With timing-driven global placement keeping its own buffer repairs, the
top's placement spread the band's logic over the channels, with five
times the wirelength and 19% more cell area. Global placement now keeps
no repairs (``-keep_resize_below_overflow 0``), and repair runs once after
it. Two AHB registers at the mouth of the south channel could not be
legalized within the default reach, so detailed placement may move a cell
up to 2000 um along a row and 400 um across rows.

Result
------

.. table:: After placement (place-2)

   =========  ==========  ==========  ===========  ================
   level      WNS (ns)    TNS (ns)    utilization  cell area (um2)
   =========  ==========  ==========  ===========  ================
   bsa_slice  -0.185      -2.108      52.1%        225,212
   bsa_top    -0.394      -17.687     51.9%        604,701
   =========  ==========  ==========  ===========  ================

The slice meets the target of 5% of the period (-0.37 ns), and the top
misses it by 24 ps. The worst paths at both levels start at ``test_mode``
or ``scan_en``, which the limits give half a period of input delay in the
functional mode: the reset multiplexers and scan enables then have 3 ns to
reach about 17,000 pins. The worst register-to-register paths are the
slice's bank adder (-0.05 ns) and the top's drain-sequencer header select
(-0.39 ns, a ``nand3_1`` driving 0.13 pF). These are the next work.

Not run at this stage: clock trees, hold, routing and anything measured on
a routed design.

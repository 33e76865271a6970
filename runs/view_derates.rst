Derates in the top's timing view
================================

``make handoff-readback`` held the top's Liberty view of run top-final-4
to flat timing of both levels and found it up to 0.36 ns optimistic at
the slow corner (17 of 21 port checks off by more than 0.05 ns, 12 of 21
at the fast corner). This run replaces the view's input checks and output
delays with figures measured on the flat netlists and parasitics of the
sign-off runs. The layouts are unchanged.

Cause
-----

OpenSTA's ``write_timing_model`` sets the constraints' derating factors
aside while it builds the model, so every arc is nominal whatever the
session holds. A reader's ``set_timing_derate -cell_delay`` then reaches
the model's delay arcs but not its setup and hold checks, and each input
lost about 5% of its data path and clock insertion. This is why the
earlier trial that wrote the view with the derates in force changed
nothing on the inputs.

The outputs missed for a different reason. The top's ``func``
constraints put an ``sg13g2_buf_4`` driver on the clock ports, and the
model maker keeps it, so each clock-to-output arc starts at the driver's
input. The reader adds its own driver on the same pin. The paths of
``hrdata[0]`` (setup) and ``hrdata[10]`` (hold) at the slow corner show
it:

::

   flat  0.156  0.156 ^ hclk (in)
   flat               2.362   data arrival time            (hrdata[0], late)
   view  0.147  0.147 ^ hclk (in)
   view  2.362  2.508 ^ u_block/hrdata[0] (bsa_top)
   flat  0.141  0.141 ^ hclk (in)
   flat               1.800   data arrival time            (hrdata[10], early)
   view  0.133  0.133 ^ hclk (in)
   view  1.799  1.932 ^ u_block/hrdata[10] (bsa_top)

The arcs themselves read as the flat paths do once the reader's derate is
applied (2.362 against 2.362, 1.799 against 1.800), so the derate must not
be written into them. The extra driver (0.147 ns late, 0.133 ns early on
``hclk``, whose pin carries 0.11 pF) gives the -0.146 ns on setup and
+0.131 ns on hold of both ``hclk`` output groups. ``core_clk``'s pin
carries 0.02 pF, and its driver of 0.028 ns accounts for the drain
outputs' -0.028 ns. The slice's constraints already leave this driver out
when its views are written. The inputs carry the same fault twice, once
for the data port's driver and once for the clock port's. That is why
``ahb_inputs`` hold read -0.057 ns when every ``core_clk`` input read
about +0.18 ns.

A first version that only took the driver off the outputs passed every
output group at the slow corner (within 0.011 ns) but left the fast
corner off by +0.054 ns on ``drain`` and +0.115 ns on ``core_scan_out``
setup. The view is written from the flow's own database and extraction,
and at the fast corner the flow's nets are about 9% lighter than the
sign-off extraction's. ``drn_data[0]`` reads 1.741 ns nominal in the
flow's session and 1.790 ns flat, and the net of ``clock_trunk_6`` reads
0.096 pF against 0.106 pF.

Fix
---

``scripts/derate_view.tcl`` reads both levels flat under the flow
constraints, which the view was written with, and rewrites a copy of the
view. For every input and transition it takes the worst setup margin
(data arrival less capture clock arrival plus setup time) and the worst
hold margin (capture clock arrival less data arrival plus hold time) over
all endpoints, with the derates in force and both the data port's and the
clock port's driver left out. For every output it moves the
clock-to-output table so that it gives the flat nominal delay, again
without the clock port's driver, at the constraints' 20 fF load. The
table's slope over load, the clock tree arcs and every other line of the
view stay as written. ``make handoff`` now writes the top's Liberty at the
three corners this way. The flow's own views in ``build/bsa_top/views``
are unchanged, and the slice's views, which the top's flow reads, are not
touched.

::

   slow: 866 derated input margins from the flat netlists
   slow: nominal clock drive delays {core_clk ^} 0.028347 {hclk ^} 0.148855
   slow: 866 check values replaced, 224 output delay tables moved, 2 kept as written, 0 measured without an arc in the view
   kept: scan_en hclk ^ min rise
   kept: scan_en hclk ^ min fall
   bsa_top derate_view slow: 203.43 s, 929884 kB
   bsa_top derate_view typ: 193.28 s, 931892 kB
   bsa_top derate_view fast: 203.25 s, 932704 kB
   slow view against flat, within 0.05 ns: 1 of 21 port checks off, FAIL
   fast view against flat, within 0.05 ns: 1 of 21 port checks off, FAIL

Result
------

.. table:: Read-back of the top's view, worst slack flat and the view's difference from it in ns (``runs/excerpts/bsa_top_readback.txt``)

   ===============  =====  =========  ======  ======  =========  ======  ======
   port group       check  slow flat  before  after   fast flat  before  after
   ===============  =====  =========  ======  ======  =========  ======  ======
   timing_words     setup  2.477      +0.234  -0.001  3.512      +0.076  -0.001
   timing_words     hold   0.620      +0.185  +0.001  0.231      +0.109  +0.001
   sample_bus       setup  1.238      +0.219  +0.001  2.513      +0.092  +0.002
   sample_bus       hold   0.203      +0.172  -0.001  0.058      +0.099  -0.005
   drain_ready      setup  0.462      +0.304  -0.001  2.498      +0.120  -0.001
   drain_ready      hold   0.432      +0.170  +0.000  0.149      +0.098  +0.001
   drain            setup  2.794      -0.028  +0.001  3.469      +0.040  +0.001
   drain            hold   0.349      +0.026  -0.000  0.103      -0.023  -0.001
   ahb_inputs       setup  0.819      +0.262  -0.005  3.255      +0.144  -0.004
   ahb_inputs       hold   0.644      -0.057  +0.009  0.071      -0.019  +0.010
   ahb_outputs      setup  3.113      -0.146  +0.010  4.079      -0.024  +0.011
   ahb_outputs      hold   0.799      +0.131  -0.009  0.148      +0.032  -0.010
   core_scan_in     setup  1.337      +0.359  -0.000  2.601      +0.132  -0.000
   core_scan_in     hold   0.580      +0.184  +0.000  0.207      +0.092  +0.000
   core_scan_out    setup  0.334      -0.023  +0.001  2.360      +0.101  +0.001
   core_scan_out    hold   0.733      +0.021  -0.001  0.235      -0.037  -0.001
   fabric_scan_in   setup  3.258      +0.203  -0.008  4.123      +0.074  -0.009
   fabric_scan_in   hold   0.781      -0.055  +0.009  0.129      -0.012  +0.010
   fabric_scan_out  setup  3.110      -0.146  +0.010  4.078      -0.023  +0.011
   fabric_scan_out  hold   1.100      +0.132  -0.009  0.249      +0.022  -0.010
   core_rst_n       setup  5.679      -1.489  -1.904  6.679      -0.110  -0.385
   ===============  =====  =========  ======  ======  =========  ======  ======

A positive difference means that the view is optimistic. The read-back
of the view as the model maker wrote it is the check's failing input.

Open and unchecked
------------------

``core_rst_n`` still misses, and stays in ``signoff/pending``. Its
maximum delay of 7.353 ns is set with ``-ignore_clock_latency``, while a
setup arc always counts the clock's latency inside the block, so no value
of the arc reproduces the flat check. Under the flow constraints the
measured arc also follows the reset bypass path, since ``test_mode`` is
free there.

The remaining differences of about 0.01 ns on the ``hclk`` groups come
from the drivers, which see the view's lumped pin capacitance in place of
the flat wire. The two hold values of ``scan_en`` against ``hclk`` are
kept as the model maker wrote them, because flat timing launches
``scan_en`` from ``core_clk`` and checks no hold between the clocks. No
output has early and late paths more than 5 ps apart, so the single delay
per arc serves both checks. The check values carry the constraints' 5%
derate, so a reader with another derate must not apply it to this view as
well. The typical view is written the same way but is not read back,
since the read-back runs at the sign-off corners only.

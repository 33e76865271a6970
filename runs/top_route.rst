Top routing
===========

The top was placed with the final scripts and its clock trees built,
then judged at global route. Detailed routing was never started, because
the global route did not reach zero overflow.

Placement and clock tree
------------------------

Placement first missed the slow corner by 0.805 ns on long, weakly driven
nets. A second electrical repair with a 0.75 ns slew limit added 981
buffers on 800 nets and resized 561 cells, and setup with ideal clocks
then met (WNS 0.000 ns, 50.3% utilization after global placement). Bits of
one register now share a tie cell, eight at most, which took the top from
2,957 tie cells to 382.

The ``core_clk`` trunk is nine ``sg13g2_buf_16`` over 2,182 um, from the
southwest corner up the west channel and along the band to the centre.
Two buffers on each slice branch balance the slices against the top's own
tree. From the placement estimate, top registers see 3.23 ns on average
and slice registers 3.19 ns. Hold met at +0.050 ns with 404 hold buffers.

Global route
------------

.. table:: Global route overflow

   ==========================================  ========
   run                                         overflow
   ==========================================  ========
   reserves 0.65 / 0.5 / 0.15, slice blocks    stopped
   all its layers                              in its
                                               extra
                                               iterations
   reserves 0.3 / 0.3 / 0, slice blocks all    3,392
   its layers
   reserves 0.3 / 0.3 / 0, slice abstract      130
   with its own shapes
   ==========================================  ========

With the slice abstract blocking every layer over its core, the 130-bit
sample bus had only the 39.84 um north centre channel, and the horizontal
wires along the 3.78 um margin under the south slices had no room either.
The slice abstract now carries the slice's own shapes, so the top can
route over the slices where they leave tracks free, and the overflow fell
to 130. What is left is vertical, over the matcher memories (x 600 to
1200 um, y 600 to 1000 um). The memories' span overlaps the west slices'
pin columns (x 1023 to 1319 um), so every net from a pin on the south
side of the band to one on the north side crosses them.

Second attempt
--------------

The matcher memories now end 420 um west of the die centre (x 114 to
899 um), 124 um short of the slice pin columns. The top was run again
from the floorplan on the final slice views: 50.3% utilization, setup
met at placement, a trunk of nine ``sg13g2_buf_16`` over 2,182 um with top
registers at 3.164 ns and slice registers at 3.141 ns after one buffer a
branch, and 494 hold buffers. Global route reached no overflow after 12
extra iterations (Metal2 42.7%, Metal3 46.6%, Metal4 11.1%, Metal5
12.1%, TopMetal1 3.3%), 3,804,595 um of wire.

With global-route parasitics and repair, setup read -0.423 ns and hold
+0.021 ns. The four worst endpoints are the slices' ``scan_en`` pins,
which only the flow's SDC times at full speed (sign-off holds ``scan_en``
at 0 in ``func`` and runs ``shift`` at 40 ns). The worst functional
endpoint is ``reg_rdata[31]`` at -0.03 ns.

Detailed routing took 14.6 minutes for its first iteration and left
28,057 violations (15,382 shorts, 3,361 Metal2 and 1,028 Metal5 spacing).
That run was stopped with the session's other jobs, and the route stage
was started again from the same clock-tree database with 12 threads.

.. table:: Detailed routing, violations after each iteration

   =========  ==========
   iteration  violations
   =========  ==========
   0          28,057
   1          9,425
   2          8,768
   3          2,236
   4          1,709
   5          1,586
   6          1,468
   7          1,367
   8          1,354
   9          1,316
   10         863
   =========  ==========

From the fourth iteration on the count fell by less than 10% an
iteration. The run reached its eleventh iteration in 52 minutes of
detailed routing and was stopped with the session. The markers left after
iteration 10 were on upper layers only: 353 Metal4 and 264 Metal5 shorts,
108 Metal4 spacing, 94 Via4 cut spacing, 20 on TopMetal1.

Where the markers lay
---------------------

The route stage was split so that global routing is saved apart
(``grt.odb``), and detailed routing now writes its markers after every
iteration. The same run was repeated from the same database (identical
global route: 3,804,595 um, setup -0.423 ns) and its markers after
iteration 1 (9,425) were sorted by place:

.. table:: Markers after iteration 1, by layer and place

   =========  ====================  ===============  ==========
   layer      over the two matcher  in the 38 um     elsewhere
              memories              strip between
   =========  ====================  ===============  ==========
   Metal2     15                    156              5,457
   Metal3     0                     34               448
   Metal4     449                   12               442
   Metal5     587                   266              1,293
   Via4       40                    0                0
   TopMetal1  211                   2                3
   TopVia1    10                    0                0
   =========  ====================  ===============  ==========

Every Via4 and TopMetal1 marker, and half of those on Metal4, lay over
the memories. Each ``RM_IHPSG13_1P_64x64_c2_bm_bist`` is 784.48 um wide
and 64.36 um high; it blocks Metal1 to Metal3 and covers Metal4 with
supply pins and obstructions 2.29 um wide every 5.62 um. In the global
route 271 nets crossed the memories on Metal4, in the gaps between those
stripes, and 259 on TopMetal1, because the memories were stacked across a
ten-row strip in the middle of the band and the matcher logic around
them connects north to south. The markers there were shorts to the
memories' VDD and VSS pins and to the memory obstruction, and cut spacing
to the Metal5 supply straps' vias.

Third attempt: memories at the band's edges
-------------------------------------------

The two memories now stand against the band's edges, three rows clear of
the south and north slices, with their pins facing the band (lower MX,
upper R0); the 314 um of band between them holds the logic, which no
longer has to cross a memory. On the slice views of the session before,
placement gave 50.3% utilization and setup -0.045 ns at placement, only
on ``u_slice0/scan_en``; global route had no overflow (Metal2 44.8%,
Metal3 47.2%, Metal4 10.1%, Metal5 10.8%, TopMetal1 1.6%, against 3.3%
before), 3,704,652 um of wire. After global-route repair setup read
-0.154 ns, on ``u_merger.skid_data`` from the input ``drn_ready`` through
a 0.685 ns hold buffer, and hold -0.013 ns.

The run on the final slice views (``make bsa_top-final``, 8 threads) gave
the same placement figures and a global route with no overflow (Metal2
44.7%, Metal3 47.3%, Metal4 10.0%, Metal5 10.8%, TopMetal1 1.5%). After
global-route repair setup read -0.008 ns (``hdr_word0``) and hold
-0.072 ns (``u_merger.fifos[0].u_fifo.write_data`` from slice 0's
``drain_data``), both left to the ECO on extracted parasitics.

.. table:: Detailed routing with the memories at the band's edges

   =========  ==========  =========
   iteration  violations  minutes
   =========  ==========  =========
   0          26,629      11.2
   1          8,858       10.3
   2          7,818       4.1
   3          397         2.4
   4          66          0.7
   5          27          0.8
   6          27          0.2
   7          0           1.4
   =========  ==========  =========

After iteration 1, 43 markers of 8,858 lay over the memories (against
1,375 of 9,425 before), none on Via4 and one on TopMetal1; the rest were
Metal2 and Metal5 crowding at the die centre, around the slice pin
clusters, which the later iterations cleared. Antenna checking then found
31 nets over the ratio; their diodes cost another detailed route, whose
first passes took 8.1 and 6.9 minutes.

Not finished at the top at the time of this record: detailed routing,
the ECO, extracted timing at either corner, GDS, the sign-off command
beyond its function and early checks, flat timing across both levels and
the flat clock report.

ECO on the routed top
---------------------

The ECO stage read -1.122 ns of setup in the func mode at the slow corner
(sign-off's RC) on the routed top, where global route had read -0.008 ns,
and hold -0.002 ns. The worst path runs from ``u_drain_sequencer.
pick_onehot[30]`` through the 32-way one-hot select of a 73-bit entry and
the length increment into ``hdr_word0[15]``; its launch clock arrives at
3.715 ns and the capture clock, behind the header's clock gate, at
3.200 ns. Repair with a 0.4 ns margin (106 cells sized up, 2 cloned) left
-0.454 ns in the flow's own figure, and seven hold buffers mended hold.

Its detailed routing then failed three times: extraction in the same
session had turned the router's pin patches at off-grid memory, slice and
port pins into jumpers, which the router refuses (``DRT-1010
Unsupported non-orthogonal wire``) about twenty at a time. Removing the
wires of every net with a jumper (1,072) still left nets that the router
named, all at memory, slice and port pins. The stage then also removed
the wires of every net on such a pin (1,964 nets with the 1,344 that the
repair changed). That run (61 minutes) failed another way: detailed
routing started from 418,165 violations, stopped after its fourth
iteration at 758 and ended with ``DRT-0206 checkConnectivity error``,
4,593 nets with pins it had not reached. The slice is unchanged by either
change (a rebuild wrote the same database and views byte for byte), but
the top's ECO stage does not finish, so ``make final`` stops there for the
top. The next attempt keeps extraction out of the session that edits and
routes, as the patch stage already does: the ECO reads the parasitics
that a session of its own wrote, so no jumper arises and only the nets
that the repair touched are routed again.

A trial of that next step ran in a separate folder after the last flow
change: the same ``route.odb``, the same repair, and the parasitics read
from the SPEF files that the failed ECO's extraction had written, in
place of extraction in the session. Repair gave the same figures
(-0.454 ns in the flow, 106 cells sized up, 7 hold buffers); no jumper
arose, only the 1,344 nets that the repair changed lost their wires, and
detailed routing went 2,595, 2,157, 355, 81, 1, 1, 0 violations over its
iterations (about 30 minutes) with no DRT-1010 and no open net. Its
antenna round (16 nets) was still routing at the last commit, so the
trial has no patched or final database and no timing after routing. The
committed ECO stage does not yet read its parasitics that way.

Sign-off on the layout from detailed routing
--------------------------------------------

So that every miss of the first pass is known, the top's final stage and
stream were run on the routed database as it left detailed routing (the
same ``flow/final.tcl`` and ``flow/stream.py``, with ``route.odb`` taken
as the patched database, in a folder of its own), and ``signoff run`` ran
whole on it with the top's configuration (run ``top-signoff-1``, 70
minutes at 6 cores). Verdict lines are in ``excerpts/bsa_top_signoff.txt``,
the worst paths in ``excerpts/bsa_top_worst_paths.txt``.

.. table:: Top sign-off, layout from detailed routing

   =====================  ======================================================
   check                  result
   =====================  ======================================================
   27 checks              pass: DRC, LVS, routing, antenna, grid, IR drop
                          (0.38%), power (148.2 mW with the four slices),
                          clocks (port skew 0.338 ns of 0.5), electrical,
                          equivalence, RTL match, gate simulation, levels
                          (the slice's PASS on the same GDS), mutants,
                          coverage and the rest
   structure              fail: ``htrans[0]`` unread; now allowed with its
                          reason, and passes on the same layout
   crossings              fail: 83 core-to-fabric crossings of the register
                          port unlisted, and ``core_rst_n`` into the slices'
                          pins; now listed, and passes on the same layout
   slack                  fail: setup -1.122 ns (func, slow), 22 endpoints;
                          hold +0.014 ns at the worst
   record                 fail: no row for the top in ``signoff.csv``
   =====================  ======================================================

The ``structure`` and ``crossings`` entries were checked with
``signoff run --only structure,crossings`` on the same layout, not in a
whole run. The antenna check notes that the slice's inputs carry no
antenna data and are not checked; the diodes at every slice edge stand
for that, and the kit's stricter antenna deck was not run on the top GDS.
DRC treats the slice and the memories as black boxes (the slice has its
own clean run), and density was not checked.

The project's own checks on this layout and the final slice
(``excerpts/flat_checks.txt``):

.. table:: Own checks, layout from detailed routing

   =====================================  =========================================
   check                                  result
   =====================================  =========================================
   flat timing, func, slow                setup -1.122 ns, hold -0.315 ns: fail
   flat timing, func, fast                setup +2.540 ns, hold -0.152 ns: fail
   flat timing, shift, slow and fast      setup pass; hold as in func: fail
   flat clock report, slow                insertion 3.953 ns (pass), skew 1.325
                                          ns against 0.6: fail
   flat clock report, fast                insertion 1.704 ns, skew 0.564 ns: pass
   hold buffers                           slice 2.45%, top 1.68%: pass
   TopMetal2 spacing (TM2.bR)             46 shapes, none over 5 um: pass
   scan shift, every chain                8 slice chains of 1,217, core chains
                                          of 2,399, 2,399 and 2,398, fabric
                                          chain of 114 (17,046 of 17,046 flops),
                                          0 wrong bits: pass
   four-state reset, both netlists        no control output unknown: pass
   utilization after global placement     slice 52.5% (pass), top 50.3%: fail
   =====================================  =========================================

Flat hold fails from slice 0's ``drain_data`` into
``u_merger.fifos[0].u_fifo.write_data`` (-0.315 ns slow): the slices'
registers now see core_clk at 2.5 to 3.14 ns (late, slow), the top's
registers at 2.8 to 3.95 ns, so the top's tree is both late against the
slices and spread within itself. The top's own spread comes from its gated
branches, which the tree builder does not balance against the free
registers (the merger's FIFO rows arrive about 0.5 ns before them, the
header registers 0.5 ns before the drain sequencer), and from a free
register tree of 15 levels that spreads 0.48 ns by itself. The Liberty
view hides all of this from the top's own sign-off, which reads hold at
+0.014 ns. Balancing the gated branches and the slices against the top's
registers at the clock-tree stage is the next step.

Correction (see ``top_clock.rst``): the flat scripts of this record read
the top's parasitics after the slices', which dropped the slices' part of
every net across a slice edge. Read in the right order, the same layouts
give flat hold +0.143 ns (slow) and +0.014 ns (fast) and a slow-corner
skew of 1.018 ns; the flat hold misses above came from the script.


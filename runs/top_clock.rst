Top clock balance and the flat parasitics
=========================================

Two findings after the first whole sign-off of the top: the top's clock
tree did not balance its gated branches against its free registers, and
the project's own flat scripts read the parasitics of every net across a
slice edge wrongly. This record gives the tool lines, the diagnosis, the
fixes and the figures before and after.

Arrivals by clock gate
----------------------

Registers were grouped by the clock gate above them, and each group's
mean late arrival taken at the slow corner (func mode, 5% derates). The
routed top of run ``top-route-4`` with its extracted parasitics, and the
slices as their timing views:

.. table:: Late arrival at the slow corner, routed top before the fix

   ===========================================  ========  ================
   group                                        sinks     mean (min-max),
                                                          ns
   ===========================================  ========  ================
   free registers                               1,835     3.654
                                                          (3.446-3.953)
   32 merger FIFO rows (64 registers each)      2,048     3.10-3.39
   two merger headers                           226       3.36
   drain sequencer header                       113       3.544
   parser timestamp                             64        3.455
   32 drain sequencer entries, other gates      --        3.44-3.78
   slice clock pins                             4         1.82-1.86
   ===========================================  ========  ================

The gates' clock inputs arrive at 2.41 to 2.55 ns, after 16 buffers,
where the free registers pass 21 to 25. The tree builder hangs the gates
on a tree of their own from the top's tap (``clkbuf_0_clock_top_root_net``
beside ``clkbuf_regs_0_``), as sinks level with the registers' leaf
buffers; the gate and its short subtree then come on top of that level,
not in place of it. So a gated register arrives about one gate and three
buffers early. This is the -1.122 ns path of run ``top-signoff-1``: its
launch register (``u_drain_sequencer.pick_onehot[30]``) is on the free
tree at 3.715 ns and its capture register, behind the header gate, at
3.200 ns.

The slices were balanced against the top's mean over all its registers,
the gated ones included, and against the latest register of the slice's
view (1.463 ns of a 1.143 to 1.463 ns span), so they too ended about
0.4 ns before the top's free registers.

Fix in the clock tree stage
---------------------------

``flow/bsa_top/trunk.tcl`` now, after the tree is built, groups every
register by the clock gate above it (walking the built tree from the tap)
and measures each group's mean late arrival with the placement's
parasitics. Buffers go in front of the gates' own tree while the latest
gate stays at least 0.1 ns short of the free mean; then one
``sg13g2_buf_4`` goes in front of each gate whose group is more than
0.06 ns early, repeated until none is. The slices' target is now the
midpoint of the view's earliest and latest register. The report is
``reports/clock_groups.txt``.

.. table:: The new tree, slow corner

   ===========================  ===================  ==================
   figure                       clock-tree stage     global route
                                (placement RC)       (trial, 4 threads)
   ===========================  ===================  ==================
   free registers, mean         3.521 ns             3.579 ns
                                                     (3.390-3.853)
   72 gate groups               3.462-3.617 ns       3.356-3.594 ns,
                                                     median 3.493 ns
   buffers in front of gates    110 (60, 32, 18      --
                                over three rounds)
   slice branch                 5 more buffers a     pins 2.145-2.190 ns
                                side                 (registers about
                                                     3.55 ns)
   setup / hold (flow)          0.000 / +0.050 ns    0.000 / +0.013 ns
   ===========================  ===================  ==================

The flow's run ``top-cts-2`` (8 threads) gave the same figures at the
clock-tree stage and the same setup and hold at global route; the group
figures at global route are from a trial of the same scripts at 4
threads. At global route the top's registers fall mostly between 3.40 and 3.65 ns
(7,051 of 7,198). The tails are the parser's 64 timestamp registers at
3.35 ns, the first to be reached, and ten registers at 3.73 to 3.85 ns:
seven of ``memory_write_data`` in the row under the lower matcher memory
(y 661.5 um) and three of the matcher's vectors. The free tree's own
spread is not changed by this fix.

Flat parasitics
---------------

The project's flat scripts (flat timing and the flat clock report) read
each slice's extraction with ``read_spef -path`` for its four placements
and then the top's. ``report_parasitic_annotation`` on that design:

::

   Found 513 unannotated drivers.
   Found 828 partially unannotated drivers.

The 828 are the nets across the slice edges: read last, the top's part of
each net replaced the slice's part, so the flat design lost, for example,
the 0.149 pF of wire between a slice's clock pin and its root buffers.
Read in the other order, the top's extraction first and the slices'
after it, each such net joins both parts:

::

   Found 513 unannotated drivers.
   Found 0 partially unannotated drivers.

The 513 left drive nothing: the memories' unused read port outputs
(512) and ``htrans[0]``. ``scripts/flat_design.tcl`` now reads the top
first and fails when a driver with a load has no parasitics or only a
part of them; its bad input (``tests/cases/flat_parasitics_bad.tcl``
reads the top's extraction again after the slices') is rejected with 828
partially unannotated drivers.

On the same layouts (runs ``slice-patch`` and ``top-signoff-1``), the
slice clock path from the last branch buffer to the slice's root buffer
went from 0.142 + 0.125 ns to 0.268 + 0.337 ns, and the figures changed
as follows:

.. table:: Own flat checks before and after the fix, same layouts

   ===============================  ====================  ====================
   check                            slices read last      top read first
   ===============================  ====================  ====================
   func, slow: setup / hold         -1.122 / -0.315 ns    -1.122 / +0.143 ns
   func, fast: setup / hold         +2.540 / -0.152 ns    +2.514 / +0.014 ns
   shift, slow: setup / hold        +0.559 / -0.315 ns    +0.511 / +0.218 ns
   shift, fast: setup / hold        +4.944 / -0.152 ns    +4.925 / +0.067 ns
   clock, slow: insertion / skew    3.953 / 1.325 ns      3.953 / 1.018 ns
   clock, fast: insertion / skew    1.704 / 0.564 ns      1.704 / 0.446 ns
   ===============================  ====================  ====================

So the flat hold misses of the earlier record came from the script, not
from the layout, and the slices' clocks arrive later than it showed. The
setup miss and the slow-corner skew stand.

Through the ECO to sign-off
---------------------------

The new tree's top was routed (run ``top-route-5``: 24,553 violations to
0 in 9 iterations, one antenna round, 48 minutes) and then taken by
``make final`` through the ECO, whose parasitics now come from an
extraction session of its own (run ``top-final-1``):

- extracted before the ECO: setup -1.049 ns, hold -0.032 ns (the flow's
  judgement in sign-off's modes), four electrical misses, two of them
  matcher memory outputs at 0.07 of 0.06 pF, which stopped the first
  attempt (``size_up`` read every driver as a kit cell) and now get a
  buffer each;
- repair: 101 cells sized up, 9 buffers for slew and fanout, 13 hold
  buffers; rebuffering on the setup path was refused 81 times
  (``RSZ-0075 makeBufferedNet failed``) and the repair stopped with
  ``RSZ-0062 Unable to repair all setup violations``;
- routing: the 1,158 changed nets lost their wires and were routed to 0
  violations in 30 minutes with no DRT-1010, then one antenna round (14
  nets, 16 diodes) to 0;
- patch: no driver within its margins; final timing in the flow: setup
  -0.639 ns slow, hold -0.014 ns fast (test ports free).

The same ECO on the earlier layout (run ``top-eco-3``) also routed its
1,344 changed nets to 0 violations; it was stopped in its second antenna
round once this tree had superseded that layout.

The header path is the one that fails setup, and clock balance no longer
explains it: the launch register sits at 3.73 ns and the header register
at 3.22 ns with the derates (about 0.16 ns apart before them), and the
path from the launch clock pin to the header register's input takes
7.05 ns of the 7.353 ns cycle. It is a 32-way one-hot select of a 73-bit
entry spread over the drain sequencer's 2,336 entry registers, with
repeater chains on its long wires, followed by the length increment. The
ECO can only size its cells. The cure is in the RTL (the header captured
a cycle later, or the selected entry registered), which the RTL freeze
allows with this report as its reason; it was not made in this run.

Re-streaming the byte-identical slice for this build changed 1,872 bytes
of its GDS, all dates, and the top's LVS then found no sign-off of the
slice GDS it was given (``error inside/bsa_slice: nothing shows that this
macro is clean``). ``flow/stream.py`` now writes no dates, so a stream
written again is the same file, and the slice was signed off again on it
(run ``slice-signoff-2``, PASS, 28 checks, same figures).

.. table:: Top sign-off, run top-signoff-2 (``runs/excerpts/bsa_top_signoff.txt``)

   =====================  ======================================================
   check                  result
   =====================  ======================================================
   29 checks              pass: DRC, LVS, routing, antenna, grid, IR drop
                          (0.37%), power (148.8 mW with the four slices),
                          clocks (clock skew 0.386 ns, port skew 0.118 ns),
                          electrical, equivalence, RTL match, gate
                          simulation, structure, crossings, levels, mutants,
                          coverage (98.7% lines, 98.5% branches) and the rest
   slack                  open: setup -0.639 ns (func, slow; 6 endpoints,
                          all ``hdr_word0``), hold -0.003 ns (func, fast;
                          ``hwdata[2]`` into ``req_wdata[2]_reg``); both in
                          ``signoff/pending``
   record                 the figures written to ``runs/signoff.csv``
   =====================  ======================================================

.. table:: Own checks on the layouts of slice-signoff-2 and top-signoff-2

   =====================================  =========================================
   check                                  result
   =====================================  =========================================
   flat timing, func, slow                setup -0.639 ns: fail; hold +0.143 ns
   flat timing, func, fast                setup +2.497 ns; hold -0.003 ns: fail
   flat timing, shift, slow and fast      setup +0.807 / +4.966 ns, hold +0.198
                                          / +0.050 ns: pass
   flat clock report, slow                insertion 3.835 ns (pass), skew 0.625
                                          ns against 0.6: fail (slices 0.424 ns
                                          each, top 0.580 ns)
   flat clock report, fast                insertion 1.648 ns, skew 0.264 ns: pass
   hold buffers                           slice 2.45%, top 1.05%: pass
   TopMetal2 spacing (TM2.bR)             pass
   scan shift, every chain                17,046 of 17,046 flops, 0 wrong bits:
                                          pass
   four-state reset, RTL and netlists     pass
   utilization after global placement     slice 52.5% (pass), top 50.3%: fail
   =====================================  =========================================

Probes, run outside the flow on the same GDS (their figures are not the
sign-off command's):

- the kit's density deck: Activ 36.9% and GatPoly 20.0% pass; Metal1
  32.1%, Metal2 21.4%, Metal3 28.8%, Metal4 20.4%, Metal5 9.9% (minimum
  35%), TopMetal1 9.7% and TopMetal2 10.5% (minimum 25%) fail at the top,
  and the slice fails the same layers (Metal1 32.9%, Metal5 8.5%,
  TopMetal2 0%). No metal fill is inserted at either level.
- the kit's antenna deck with a diode counted only where it joins the net
  below the layer checked, as the sign-off command's help (topic
  closing, IHP SG13G2) gives it:
  Metal3 6 markers (worst 211.9), cumulative Metal4 and above 34 markers,
  24 over 220 (worst 886.4 at 1368.7, 1159.2 um), against 200. The same
  deck on the layout of top-signoff-1 gave a worst of 716.0. The sign-off
  command's antenna check passes both layouts; the kit's deck as shipped
  was not run on them.

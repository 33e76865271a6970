Header path, slice-edge antennas and the second build
=====================================================

The first whole sign-off of the top (run ``top-signoff-2``) left setup
(-0.639 ns), one hold miss (-0.003 ns) and the flat clock skew (0.625 ns
against 0.6) open, and a probe with the kit's antenna deck made stricter
marked gates at ratios up to 886. This record gives the diagnosis of
each, the fix, and the figures of the build that followed.

Header path: an RTL change
--------------------------

Sign-off's worst path (run ``top-signoff-2``, func, slow corner):

::

   slack  max  setup  -0.638768  hdr_word0[15]_reg/D  u_drain_sequencer.pick_onehot[3]_reg/Q
   slack  max  setup  -0.633205  hdr_word0[14]_reg/D  u_drain_sequencer.pick_onehot[3]_reg/Q
   slack  max  setup  -0.589001  hdr_word0[16]_reg/D  u_drain_sequencer.pick_onehot[3]_reg/Q
   slack  max  setup  -0.311656  hdr_word0[13]_reg/D  u_drain_sequencer.pick_onehot[3]_reg/Q
   slack  max  setup  -0.299520  hdr_word0[12]_reg/D  u_drain_sequencer.pick_onehot[3]_reg/Q
   slack  max  setup  -0.212778  hdr_word0[11]_reg/D  u_drain_sequencer.pick_onehot[3]_reg/Q
   slack  max  setup   0.136104  hdr_word1[14]_reg/D  ...

All six failing endpoints are the header's length field, bits 11 to 16
(``hdr_word0[16:8]``): the 32-way one-hot select of the waiting entries
and then the increment that adds the closing pulse. The other fields of
the same select (``hdr_word1``, the half and the index) end 0.136 ns and
more above zero. The ECO can only size cells on the path; its
rebuffering was refused (``RSZ-0075``).

The increment now happens as a group closes: each entry holds its length
with the closing pulse added (9 bits), so the entry grows from 73 to 74
bits and the header takes the picked entry's fields as they are. Header
fields and cycle timing are unchanged; the testbench's model checks the
N field of every header. This is change C1 of *Design review*, section
*Changes after RTL freeze*, with the sign-off report as its reason.

- Function checks at the top on the change (``signoff run --only
  lock,design,bench,coverage,mutants``): pass, 5 of 5.
- Synthesis: 20,174 cells (was 20,054); utilization after global
  placement 50.6% (was 50.3%).
- Global route after repair (flow, slow corner, test ports held): the
  worst core-clock setup endpoint is a register counter at +0.12 ns; the
  header's worst is ``hdr_word1[19]`` at +0.25 ns and the length bits
  +0.33 ns and more.

Slice-edge antennas
-------------------

The probe's markers above a ratio of 220 all lie inside the slices, next
to their pin edges. Mapped into the slice's own layout, each is the input
of the hold cell (``sg13g2_dlygate4sd3_1``) that a slice input pin drives,
for example ``scan_in[1]`` (886), ``pulse_match[6]`` (538) and
``sample_data[9]`` (421). The top puts a diode beside every slice pin, but
the top's wires reach a slice input only at its Metal4 pin, so that diode
joins the gates inside the slice no lower than Metal4, and the stricter
deck does not count it there. The slice now puts an ``sg13g2_antennanp``
beside every gate behind an input pin (241) before global routing.

Slice clock tree: registers a level early
-----------------------------------------

The flat clock report's earliest sink was
``u_slice3/u_bank1.history0_data[33]_reg``. On the routed slice alone
(slow corner, its own clock pin as the origin), registers arrived as
follows by the number of buffers above them:

::

   DEPTH 9  n=4     min 1.509  max 1.550
   DEPTH 10 n=1670  min 1.642  max 1.845
   DEPTH 8  n=768   min 1.692  max 1.777     (behind a clock gate)

The four at depth 9 (``history0_data[33]``, ``access_sample[8]``,
``stage_carry[22]``, ``read_word[52]``) hang on nets one level above the
leaf buffers, beside them (``clknet_6_5_0_core_clk_regs`` and others,
four loads each). The slice's clock step now gives each such register a
buffer of the leaf buffers' cell beside it (the cts log lists the four).

The slice rebuilt from its clock tree, run ``slice-final-3``: 0 routing
violations, ECO and patch as before, flow setup +0.165 ns slow (was
+0.061), hold +0.033 ns fast.

Hold after the ECO: a patch step
--------------------------------

The ECO repairs hold with a 0.05 ns margin on estimated wires, and
routing then left ``hwdata[2]`` into ``req_wdata[2]_reg`` at -0.003 ns in
sign-off (-0.014 ns in the flow, test ports free). The patch stage now
lists register inputs within 5 ps of a hold miss at either corner after
extraction, and puts a delay cell in front of each where setup at the
slow corner leaves 1 ns (a buffer where it leaves 0.3 ns).

On a copy of the ECO database of ``top-final-1`` (run
``top-patch-probe``):

::

   hold req_wdata[2]_reg/D: -0.014 ns at fast, setup room 3.343 ns, sg13g2_dlygate4sd1_1
   register inputs within the hold margin that get a cell: 1
   hold: sg13g2_dlygate4sd1_1 in front of req_wdata[2]_reg/D
   nets routed again: 2

Routing the two nets took 38 minutes (the router's first passes over the
whole top), ending at 0 violations, and the endpoint then read +0.09 ns
at the fast corner, extracted.

The top's build, run top-final-2
--------------------------------

``make final`` from synthesis with the new RTL and the rebuilt slice's
views (the slice views changed, so the top started again at its
floorplan):

- placement: 50.6% utilization after global placement; tree and global
  route with no overflow (19.4% of the routing resource used); after the
  global-route repair, setup met (worst core-clock endpoint +0.12 ns with
  the test ports held) and hold -0.009 ns (test ports free);
- detailed route: 25,802 violations to 0 in 8 iterations, then two
  antenna rounds (27 nets, 30 diodes; 3 nets, 3 diodes), 84 minutes;
- the ECO stopped at first with ``Error: eco.tcl, 117 no pin
  smp_data[55]``: its 0.25 pF capacitance margin listed an input port as
  a driver. Ports are now left to their budgets there (the slice's ECO,
  which meets none, rebuilt byte for byte). Extracted before the ECO:
  setup -0.792 ns (``hdr_word1[17]``, the select alone), hold +0.007 ns,
  three electrical misses. Repair: 105 cells sized up, 20 hold buffers;
  1,262 nets routed again to 0 violations and one antenna round (6
  nets, 17 diodes), 58 minutes;
- the patch stage stopped the same way (``no pin smp_data[55]`` in its
  0.27 pF search) and now skips ports too; it found one driver (matcher
  memory output ``A_DOUT[57]``, 0.07 of 0.06 pF), buffered it, and routed
  2 nets again to 0 violations (21 minutes); no register input was within
  the hold margin;
- final timing in the flow: setup +0.057 ns slow, hold +0.024 ns fast
  (test ports free).

The header's select paths read +0.25 ns and more at global route and
-0.792 ns once routed and extracted, as the first build's did; the ECO's
sizing then closed them.

Sign-off and the project's checks
---------------------------------

A whole sign-off run on the layout of top-final-2 was first started with
the two slack rows of the first build still in ``signoff/pending``. Its
slack check failed only on them (``nothing fails under the pending row
...: remove the row``), so that run was stopped after its extraction, the
rows were removed and the run was started again (run ``top-signoff-3``,
75 minutes at 12 cores):

::

   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS bsa_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Figures (``runs/signoff.csv``): setup +0.057 ns, hold +0.002 ns, IR drop
0.35%, power 149.1 mW with the four slices, coverage 98.7% of lines and
98.5% of branches, 0 routing and DRC violations. The routing check's
tiles 37 and 46 first reported Metal2 spacing markers (10 and 14) and
checked each again in a strip; the check ended with ``rules: 0
violations``. The verdicts are in ``runs/excerpts/bsa_top_signoff.txt``.

The project's own checks on the sign-off command's netlists and
parasitics of slice-signoff-3 and top-signoff-3
(``runs/excerpts/flat_checks.txt``):

.. table:: Own checks, second build

   =====================================  =========================================
   check                                  result
   =====================================  =========================================
   flat timing, func, slow                setup +0.057 ns, hold +0.105 ns: pass
   flat timing, func, fast                setup +2.564 ns, hold +0.000 ns: pass
   flat timing, shift, slow and fast      setup +0.621 / +4.890 ns, hold +0.105
                                          / +0.000 ns: pass
   flat clock report, slow                insertion 3.996 ns (pass), skew 0.856
                                          ns against 0.6: fail (slices 0.31 ns
                                          each, top 0.856 ns)
   flat clock report, fast                insertion 1.670 ns, skew 0.322 ns: pass
   hold buffers                           slice 2.44%, top 1.10%: pass
   TopMetal2 spacing (TM2.bR)             pass
   scan shift, every chain                17,078 of 17,078 flops: pass
   four-state reset, RTL and netlists     pass
   utilization after global placement     slice 52.5% (pass), top 50.6%: fail
   =====================================  =========================================

The slices' own spread fell from 0.424 to 0.31 ns with the four
registers moved under leaf buffers. The top's tree of this build spreads
wider than the first build's (0.856 against 0.580 ns): on the routed top,
the merger's FIFO rows arrive at 3.30 to 3.39 ns and the parser's payload
registers at 3.85 to 4.00 ns (late arrival, no derates), against 3.53 ns
for the free registers. The payload gate (192 registers) was already 0.26
ns late in the tree step's own estimate (``reports/clock_groups.txt``:
3.782 against 3.518 ns), and the balance only adds delay in front of early
groups. The next step is to feed a late group's gate from higher in the
tree, and to judge the groups' balance on the routed tree.

The stricter antenna deck on this build's top GDS: 8 markers at the
cumulative Metal4 ratio, 2 over 220 (worst 227.5 at 1525.65, 1106.3 um,
inside a slice by its pin edge), against 34 markers, 24 over 220 and a
worst of 886.4 on the first build. The density deck was not run on this
build's GDS.

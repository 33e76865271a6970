Huia-BSA integration notes
==========================

``bsa_top`` is delivered as a hard macro with its own power grid, clock
distribution and scan chains. The chip places it with ``core_clk`` at the
block's southwest corner, next to the link PHY and CDR, and joins its
supply straps from the chip's ring.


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
================================  =============================================

The slice views are built from the routed slice and used by the top. A
chip that times the block flat reads both netlists and both sets of
parasitics: the top's SPEF first, then the slice's SPEF once per instance
(``read_spef -path``). In that order each net across a slice edge joins
the top's part and the slice's part; read the other way round, OpenSTA
keeps only the top's part of those 828 nets, and ``report_parasitic_annotation``
shows them as partially unannotated.


Clocks and resets
-----------------

``core_clk`` must come from the CDR at the southwest corner pin. It is the
word clock of the timing link and may stop when the link is lost. The
register port then ends each access with ERROR after 256 ``hclk`` cycles,
as *Huia-BSA interface* describes under Register port, so the AHB bus is
never held. ``hclk`` enters on the south edge.

Both resets are asserted asynchronously and must stay low for at least
80 ns with both clocks running. ``hresetn`` must be released synchronously
to ``hclk``, as AHB-Lite requires, because the block times it as an
``hclk`` input. ``core_rst_n`` may be released at any time.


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

The block's supply pins are TopMetal2 straps across the whole die.
TopMetal2 carries no signal. The chip's ring should feed each strap at
both its west and east ends. The static drop limit of 3% per rail is
shared, 1.5% inside the slices and 1.5% in the top's grid.


Test
----

Scan is full scan with 12 chains, chains 0 to 7 through the slices, 8 to
10 through the top's core flops and 11 through the fabric flops. In the
``shift`` mode both clocks run at 25 MHz with ``test_mode`` and ``scan_en``
at 1. ``scan_en`` opens every clock gate and disables every memory, so
shift cannot write the definitions or the sums. In functional operation
``test_mode`` and ``scan_en`` must be held at 0.

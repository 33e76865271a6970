Slice clock tree, routing and first sign-off
============================================

The slice was taken from placement to GDS with the flow's clock tree,
routing, ECO and final stages (8 threads), and the sign-off command was
then run on it whole.

Clock tree
----------

The memories' clock pins were taken off ``core_clk`` before the tree was
built and hung afterwards on buffers fed from the register tree, 38 to
107 um away, so the memories are clocked with their registers. Leaves
drive eight sinks at most.

.. table:: Clock after routing (flow's extraction)

   ======  =====  ==============  ==========  ======
   corner  sinks  insertion (ns)  mean (ns)   spread
   ======  =====  ==============  ==========  ======
   slow    2,442  1.417 to 1.707  1.588       0.290
   fast    2,442  0.628 to 0.761  0.696       0.133
   ======  =====  ==============  ==========  ======

Routing
-------

The first global route overflowed by 4,235, mostly vertically over the
memory column. Flat synthesis had merged the equal registers of the two
banks, which run in lockstep, so bank 0's strip drove bank 1's memory
addresses across a memory. Synthesis now keeps ``bsa_bank`` as a module
until mapping (10,307 cells, up from 9,613). The second netlist still
overflowed by 3,060, now horizontally at the mouths of the two bank
strips, where about 190 nets per bank leave the 45.47 um strip and the
memories' edges offer no capacity. Layer reservations were tried at
global route only (overflow: 0.65/0.5/0 2,608, 0.5/0.3/0.1 2,086,
0.65/0.2/0 100, 0.5/0.1/0 20). The slice now reserves only Metal2 (0.65)
and leaves Metal3 to Metal5 free, which gives no overflow. A taller strip
would cure the cause, but it grows the slice and, through the 3:2
outline, shrinks the band.

The global route also read the port delays before the tree was marked as
built, so input hold showed -1.36 ns on the sample registers. The SDC is
now read after ``clock_tree_built`` is set.

::

   Metal2   39825   24701   62.02%   0 / 0 / 0
   Metal3  143257   67212   46.92%   0 / 0 / 0
   Total   458076  121319   26.48%   0 / 0 / 0

Detailed routing went from 6,178 violations in the first iteration to 0.
Antenna repair left 12 nets after routing, which 15 diodes and a second
routing pass in the same session cleared. An ECO in a new session could
not reroute only the changed nets, because the router stopped on
off-grid jogs at the memory and port pins (DRT-1010), so the ECO reroutes
every net from its guides (6,293 violations to 0 in about 6 minutes).

Sign-off
--------

The flow's own extraction gave a slow-corner setup WNS of -0.051 ns and
hold of +0.108 ns. The sign-off command passed 26 checks, among them
bench, gate simulation at both netlists, equivalence, RTL match,
structure, crossings, clocks, placement, routing, antenna, grid, IR drop,
power (30.98 mW), DRC and LVS. It failed three:

::

   FAIL  slack   setup/func/slow_1p08V_125C: -0.51068 ns, u_bank1.select_write_reg/Q
                 to u_bank1.result[23]_reg/D; 21 of 5078 endpoints miss
   FAIL  electrical  3 slew pins (memory A_MEN 0.653 ns of 0.595),
                 3 capacitance pins (u_bank1.read_word[30]_reg/Q 360 fF of 300)
   ERROR record  runs/signoff.csv has no row for bsa_slice

The sign-off's slow corner takes the extraction's capacitance 12% high
(maximum RC), and the flow's final timing read it at nominal, which
explains the difference of 0.46 ns. The failing paths run from the
forwarding select registers through a chain of three ``sg13g2_buf_1``
fanout buffers (1.6 ns) and through a ``nor3_1`` and a ``nand3_1`` driving
90 to 99 fF on wires between the bank strip and the east logic. They need
repair at the sign-off's RC with margin, which is the next run.

Not run in this record: flat timing across both levels and the flat clock
report, which need the routed top.

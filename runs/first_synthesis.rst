First synthesis and the slice size
==================================

Both levels were synthesized at full size from the first complete RTL
with ``make synth`` (Yosys 0.69, slow-corner Liberty, delay-driven ABC,
hierarchy flattened within each level, slice as a black box at the top).

.. table:: Cells after synthesis

   =========  ======  ===========  ================  ==============
   level      cells   cell area    estimate (cells)  limit (cells)
   =========  ======  ===========  ================  ==============
   bsa_slice  9,613   178,927 um2  16,000            48,000
   bsa_top    20,010  472,414 um2  14,000            42,000
   =========  ======  ===========  ================  ==============

``CHANNELS`` may be 6 to 8. The slice is 40% under its estimate at eight
channels, and six channels only remove cells (7,547 generic cells against
7,744 at eight, in the RTL's own trial), so ``CHANNELS`` stays at 8, the
value nearest the estimate. Nothing was added to reach a size.

The top is 43% over its estimate. Most of the difference is storage that
the plan counted low: four drain FIFOs of 8 x 64 bits (2,048 flops), the
waiting entry of each definition with its 64-bit pulse ID (2,336 flops)
and the two-entry header queue. The floorplan is solved from these
figures, so the top's outline is larger than the plan's first guess
(2638.08 x 1757.70 um against about 2380 x 1590 um).

Wait states after core_clk starts again
=======================================

Run ``wait-states-restart-1``, on the RTL of ``54e7e33`` (the sources of
release 2.0), before the sentence on wait states in *Huia-BSA
interface*, section *Register port*, was extended.

Question
--------

The interface gave 7 to 9 wait states for a core register access and 10
to 12 for a definition access, plus up to two more for an access whose
address phase ends at the edge at which the previous access through the
handshake ends, or at the next edge. The register port launches a
request only once it sees the previous acknowledge low, and the core
domain drops that acknowledge only after it has seen the request fall,
which needs ``core_clk`` edges. An access after a stop of ``core_clk``
with an acknowledge in flight therefore also waits for the return half of
the previous handshake, a case that the sentence's condition left out.

Method
------

``runs/wait_states_tb.sv`` drives ``bsa_top`` (RTL, the kit's cell and
SRAM models) with ``hclk`` at 10 ns and ``core_clk`` at 7.353 ns, both
resets released, the timing link idle and ``drn_ready`` high. Each trial:

1. a ``WINDOW`` write; ``core_clk`` stops at the first falling edge after
   the core domain raises its acknowledge, and the write ends OKAY;
2. ``core_clk`` starts again with a rising edge 30 to 150 ns after the
   stop, at a random phase to ``hclk``;
3. one read, whose address phase ends at the first ``hclk`` edge after a
   random point between 10 ns before and 20 ns after the restart.

It counts the ``hclk`` cycles with ``hreadyout`` low in the read's data
phase, and prints the address phase's end relative to the restart. Built
and run from the repository's top folder::

    K=$PDK_ROOT/ihp-sg13g2/libs.ref
    iverilog -g2012 -o ws.vvp -s ws_tb $(jq -r '.files[]' designs/bsa_top.json) \
        $K/sg13g2_stdcell/verilog/sg13g2_stdcell.v $K/sg13g2_stdcell/verilog/sg13g2_udp.v \
        $K/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
        $K/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
        $K/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
        $K/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v runs/wait_states_tb.sv
    vvp -n ws.vvp +trials=20000            # STATUS reads
    vvp -n ws.vvp +trials=20000 +def       # DEF_SHADOW[1][1] reads

Each run first makes 40 reads with both clocks running (``BASE`` lines).
The runs took about 5 minutes each.

Results
-------

No read or write ended with ERROR. The stop lasted 30.0 to 150.0 ns.

.. table:: Wait states by the read's address-phase end after the first ``core_clk`` edge

   ==================  ===============  ===============
   address phase ends  ``STATUS``       ``DEF_SHADOW``
   ==================  ===============  ===============
   -5 to 0 ns          10 to 11         13 to 14
   0 to 5 ns           9 to 11          12 to 14
   5 to 15 ns          8 to 10          11 to 13
   15 to 35 ns         7 to 9           10 to 12
   ==================  ===============  ===============

Reads more than ten ``hclk`` cycles after the write ended give the same
maxima. With both clocks running the reads took 7 or 8 (``STATUS``) and
10 or 11 (``DEF_SHADOW``) wait states. An address phase that ends before
the restart belongs to the case of an access while ``core_clk`` is
stopped, which the interface gives separately.

Decision
--------

Up to two more wait states hold for an access whose address phase ends
in the first two ``hclk`` cycles after ``core_clk`` starts again, for
both kinds of access, and the interface's sentence now names that case.
No RTL change.

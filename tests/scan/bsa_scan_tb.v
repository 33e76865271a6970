`timescale 1ns/1ps
module bsa_scan_tb;

`ifdef SLICE
    localparam CHAINS = 2;
`else
    localparam CHAINS = 12;
`endif
    localparam PATTERN = 256;
    localparam DEPTH = 8192;

    reg clock = 1'b0;
    reg reset_n = 1'b0;
    reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
    wire [CHAINS-1:0] scan_out;

    reg [31:0] lengths [0:CHAINS-1];
    reg [CHAINS-1:0] sent [0:DEPTH-1];
    reg [8*512-1:0] lengths_file;
    integer wrong [0:CHAINS-1];
    integer checked [0:CHAINS-1];
    integer longest;
    integer cycle;
    integer chain;
    integer failures;
    integer seed;

`ifdef SLICE
    bsa_slice dut (
        .core_clk(clock),
        .core_rst_n(reset_n),
        .test_mode(1'b1),
        .scan_en(1'b1),
        .scan_in(scan_in),
        .scan_out(scan_out),
        .sample_data(128'd0),
        .sample_valid(1'b0),
        .pulse_valid(1'b0),
        .pulse_match(32'd0),
        .pulse_first(32'd0),
        .pulse_close(32'd0),
        .drain_cmd_valid(1'b0),
        .drain_cmd_def(5'd0),
        .drain_cmd_half(1'b0),
        .drain_data(),
        .drain_valid(),
        .drain_last(),
        .drain_credit(1'b0)
    );
`else
    bsa_top dut (
        .core_clk(clock),
        .core_rst_n(reset_n),
        .tw_data(16'd0),
        .tw_k(2'd0),
        .tw_err(1'b0),
        .smp_data(128'd0),
        .smp_valid(1'b0),
        .smp_first(1'b0),
        .drn_data(),
        .drn_valid(),
        .drn_last(),
        .drn_ready(1'b0),
        .hclk(clock),
        .hresetn(reset_n),
        .hsel(1'b0),
        .haddr(12'd0),
        .htrans(2'd0),
        .hwrite(1'b0),
        .hsize(3'd2),
        .hready(1'b1),
        .hwdata(32'd0),
        .hrdata(),
        .hreadyout(),
        .hresp(),
        .test_mode(1'b1),
        .scan_en(1'b1),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );
`endif

    // shift clock at 25 MHz, both domains in phase
    always #20.0 clock = ~clock;

    initial begin
        failures = 0;
        seed = 1;
        longest = 0;
        if (!$value$plusargs("lengths=%s", lengths_file)) begin
            $display("SCAN FAIL: no +lengths file");
            $finish;
        end
        $readmemh(lengths_file, lengths);
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            wrong[chain] = 0;
            checked[chain] = 0;
            if (lengths[chain] > longest)
                longest = lengths[chain];
        end
        if (longest + PATTERN > DEPTH) begin
            $display("SCAN FAIL: chains longer than the bench holds");
            $finish;
        end

        #50.0;
        reset_n = 1'b1;

        // the bit sent before edge e leaves the last of L flops after edge e + L - 1
        for (cycle = 0; cycle < longest + PATTERN; cycle = cycle + 1) begin
            @(negedge clock);
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (lengths[chain] > 0 && cycle >= lengths[chain]) begin
                    checked[chain] = checked[chain] + 1;
                    if (scan_out[chain] !== sent[cycle - lengths[chain]][chain]) begin
                        if (wrong[chain] == 0)
                            $display("chain %0d: first wrong bit at cycle %0d, %b for %b", chain, cycle,
                                     scan_out[chain], sent[cycle - lengths[chain]][chain]);
                        wrong[chain] = wrong[chain] + 1;
                    end
                end
            end
            scan_in = $random(seed);
            sent[cycle] = scan_in;
        end

        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            $display("chain %0d: %0d flops, %0d bits checked, %0d wrong", chain, lengths[chain], checked[chain], wrong[chain]);
            if (lengths[chain] == 0 || wrong[chain] > 0 || checked[chain] < PATTERN)
                failures = failures + 1;
        end
        if (failures == 0)
            $display("SCAN PASS");
        else
            $display("SCAN FAIL: %0d chains", failures);
        $finish;
    end

endmodule

`timescale 1ns/1ps
module bsa_reset_x_tb;

    reg core_clk = 1'b0;
    reg hclk = 1'b0;
    reg core_rst_n = 1'b0;
    reg hresetn = 1'b0;

    reg  [15:0]  tw_data = 16'd0;
    reg  [1:0]   tw_k = 2'd0;
    reg          tw_err = 1'b0;
    reg  [127:0] smp_data = 128'd0;
    reg          smp_valid = 1'b0;
    reg          smp_first = 1'b0;
    reg          drn_ready = 1'b1;
    reg          hsel = 1'b0;
    reg  [11:0]  haddr = 12'd0;
    reg  [1:0]   htrans = 2'd0;
    reg          hwrite = 1'b0;
    reg  [2:0]   hsize = 3'd2;
    reg  [31:0]  hwdata = 32'd0;
    reg  [11:0]  scan_in = 12'd0;

    wire [63:0]  drn_data;
    wire         drn_valid;
    wire         drn_last;
    wire [31:0]  hrdata;
    wire         hreadyout;
    wire         hresp;
    wire [11:0]  scan_out;

    integer cycle;
    integer failures;

    bsa_top dut (
        .core_clk(core_clk),
        .core_rst_n(core_rst_n),
        .tw_data(tw_data),
        .tw_k(tw_k),
        .tw_err(tw_err),
        .smp_data(smp_data),
        .smp_valid(smp_valid),
        .smp_first(smp_first),
        .drn_data(drn_data),
        .drn_valid(drn_valid),
        .drn_last(drn_last),
        .drn_ready(drn_ready),
        .hclk(hclk),
        .hresetn(hresetn),
        .hsel(hsel),
        .haddr(haddr),
        .htrans(htrans),
        .hwrite(hwrite),
        .hsize(hsize),
        .hready(hreadyout),
        .hwdata(hwdata),
        .hrdata(hrdata),
        .hreadyout(hreadyout),
        .hresp(hresp),
        .test_mode(1'b0),
        .scan_en(1'b0),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    always #3.6765 core_clk = ~core_clk;
    always #5.0 hclk = ~hclk;

    // control outputs after both resets at their minimum length
    task check_controls;
        begin
            if (^{drn_valid, drn_last, hreadyout, hresp} === 1'bx) begin
                $display("unknown control output at %0t ns: drn_valid %b drn_last %b hreadyout %b hresp %b",
                         $time, drn_valid, drn_last, hreadyout, hresp);
                failures = failures + 1;
            end
        end
    endtask

    initial begin
        failures = 0;
`ifdef NO_RESET
        core_rst_n = 1'b1;
        hresetn = 1'b1;
`endif
        #80.0;
        @(negedge hclk);
        hresetn = 1'b1;
        @(negedge core_clk);
        core_rst_n = 1'b1;
        for (cycle = 0; cycle < 200; cycle = cycle + 1) begin
            @(posedge core_clk);
            #1.0;
            check_controls;
        end

        // one register read, whose data must be known when it ends
        @(negedge hclk);
        hsel = 1'b1;
        htrans = 2'b10;
        haddr = 12'h000;
        @(negedge hclk);
        hsel = 1'b0;
        htrans = 2'b00;
        while (hreadyout !== 1'b1 && $time < 20000.0) begin
            @(negedge hclk);
            check_controls;
        end
        if (hreadyout !== 1'b1) begin
            $display("register read did not end");
            failures = failures + 1;
        end
        if (^hrdata === 1'bx) begin
            $display("unknown read data %h", hrdata);
            failures = failures + 1;
        end
        for (cycle = 0; cycle < 100; cycle = cycle + 1) begin
            @(posedge core_clk);
            #1.0;
            check_controls;
        end

        if (failures == 0)
            $display("RESET-X PASS");
        else
            $display("RESET-X FAIL: %0d unknown outputs", failures);
        $finish;
    end

endmodule

`timescale 1ns/1ps
// Directed run of the record runs/wait_states.rst (run wait-states-restart-1): the
// wait states of one register read after a stop of core_clk with an acknowledge
// in flight. A probe kept with its record; neither CI nor make runs it.
module ws_tb;
  real P = 7.353;
  reg core_clk = 0, hclk = 0;
  reg core_rst_n = 0, hresetn = 0;
  reg hsel = 0; reg [11:0] haddr = 0; reg [1:0] htrans = 0; reg hwrite = 0; reg [31:0] hwdata = 0;
  wire [31:0] hrdata; wire hreadyout, hresp;
  wire [63:0] drn_data; wire drn_valid, drn_last; wire [11:0] scan_out;
  bit core_run = 1;
  bsa_top dut(.core_clk(core_clk), .core_rst_n(core_rst_n), .tw_data(16'd0), .tw_k(2'd0), .tw_err(1'b0),
    .smp_data(128'd0), .smp_valid(1'b0), .smp_first(1'b0), .drn_data(drn_data), .drn_valid(drn_valid),
    .drn_last(drn_last), .drn_ready(1'b1), .hclk(hclk), .hresetn(hresetn), .hsel(hsel), .haddr(haddr),
    .htrans(htrans), .hwrite(hwrite), .hsize(3'd2), .hready(hreadyout), .hwdata(hwdata), .hrdata(hrdata),
    .hreadyout(hreadyout), .hresp(hresp), .test_mode(1'b0), .scan_en(1'b0), .scan_in(12'd0), .scan_out(scan_out));
  always #5 hclk = ~hclk;   // rising edges at 5, 15, 25, ...
  initial begin
    #3.1;
    forever begin
      if (!core_run) wait (core_run);
      core_clk = 1; #(P/2); core_clk = 0; #(P/2);
    end
  end
  // one transfer; the address phase ends at the next rising hclk edge
  task automatic xfer(input bit w, input [11:0] a, input [31:0] d, output int waits, output bit err, output real t_addr);
    @(negedge hclk);
    hsel = 1; haddr = a; htrans = 2'b10; hwrite = w;
    @(posedge hclk); t_addr = $realtime;
    while (!hreadyout) @(posedge hclk);
    #1 hsel = 0; htrans = 0; hwdata = d;
    waits = 0;
    @(posedge hclk);
    while (!hreadyout) begin waits++; @(posedge hclk); end
    err = hresp;
  endtask
  int waits; bit err; real t, t_restart, t_stop, t_end, off;
  int trials, dmin, dmax;
  
  bit [11:0] raddr;
  initial begin
    if (!$value$plusargs("trials=%d", trials)) trials = 200;
    raddr = 12'h00C;
    if ($test$plusargs("def")) raddr = 12'h414;
    #80 hresetn = 1; core_rst_n = 1;
    $display("reset released");
    repeat (40) @(posedge hclk);
    do begin xfer(0, 12'h00C, 0, waits, err, t); $display("%0t first read err %0d waits %0d", $time, err, waits); end while (err);
    // baseline: reads at every phase
    for (int i = 0; i < 40; i++) begin
      #($urandom_range(0, 9999) / 1000.0);
      repeat (20) @(posedge hclk);
      xfer(0, raddr, 0, waits, err, t);
      $display("BASE waits %0d err %0d", waits, err);
    end
    for (int i = 0; i < trials; i++) begin
      real d;
      repeat (30) @(posedge hclk);
      #($urandom_range(0, 9999) / 1000.0);
      // write WINDOW; stop core_clk once its acknowledge rises
      fork
        xfer(1, 12'h010, 64, waits, err, t);
        begin
          @(posedge dut.ack);
          @(negedge core_clk);
          #0.5 core_run = 0; t_stop = $realtime;
        end
      join
      t_end = $realtime;
      if (err || core_run) $display("WRITE odd err %0d run %0d", err, core_run);
      // pick the read's address-phase end E and the restart E - off
      off = $urandom_range(0, 30000) / 1000.0 - 10.0;
      d = 30.0 + $urandom_range(0, 120000) / 1000.0;
      fork
        begin
          // restart at t_stop + d
          if (t_stop + d > $realtime) #(t_stop + d - $realtime);
          t_restart = $realtime; core_run = 1;
        end
        begin
          // the read's address phase ends at the first hclk edge at or after t_stop + d + off
          if (t_stop + d + off - 0.01 > $realtime) #(t_stop + d + off - $realtime - 0.01);
          xfer(0, raddr, 0, waits, err, t);
        end
      join
      $display("TRIAL off %0.2f d %0.1f gap_cycles %0d waits %0d err %0d", t - t_restart, d, $rtoi((t - t_end) / 10.0), waits, err);
    end
    $finish;
  end
  initial begin #2000000000; $display("TIME LIMIT"); $finish; end
endmodule

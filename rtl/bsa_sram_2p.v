module bsa_sram_2p (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        read_en,
    input  wire [7:0]  read_addr,
    output wire [31:0] read_data,
    input  wire        write_en,
    input  wire [7:0]  write_addr,
    input  wire [31:0] write_data
);

    wire [31:0] unused_b_dout;

    // port A reads, port B writes; both idle during shift
    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
        .A_CLK(clk),
        .A_MEN(read_en & ~scan_en),
        .A_WEN(1'b0),
        .A_REN(1'b1),
        .A_ADDR(read_addr),
        .A_DIN(32'd0),
        .A_DLY(1'b1),
        .A_DOUT(read_data),
        .A_BM(32'd0),
        .A_BIST_CLK(1'b0),
        .A_BIST_EN(1'b0),
        .A_BIST_MEN(1'b0),
        .A_BIST_WEN(1'b0),
        .A_BIST_REN(1'b0),
        .A_BIST_ADDR(8'd0),
        .A_BIST_DIN(32'd0),
        .A_BIST_BM(32'd0),
        .B_CLK(clk),
        .B_MEN(write_en & ~scan_en),
        .B_WEN(1'b1),
        .B_REN(1'b0),
        .B_ADDR(write_addr),
        .B_DIN(write_data),
        .B_DLY(1'b1),
        .B_DOUT(unused_b_dout),
        .B_BM(32'hffff_ffff),
        .B_BIST_CLK(1'b0),
        .B_BIST_EN(1'b0),
        .B_BIST_MEN(1'b0),
        .B_BIST_WEN(1'b0),
        .B_BIST_REN(1'b0),
        .B_BIST_ADDR(8'd0),
        .B_BIST_DIN(32'd0),
        .B_BIST_BM(32'd0)
    );

endmodule

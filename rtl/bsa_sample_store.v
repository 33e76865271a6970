module bsa_sample_store #(
    parameter CHANNELS = 8
) (
    input  wire                     clk,
    input  wire                     rst_n,
    input  wire                     scan_en,
    input  wire                     write_valid,
    input  wire                     write_set,
    input  wire [16*CHANNELS-1:0]   write_data,
    input  wire                     read_set,
    input  wire [1:0]               read_channel,
    output reg  [15:0]              bank0_sample,
    output reg  [15:0]              bank1_sample
);

    localparam integer BANK_CHANNELS = CHANNELS / 2;

    // two sets, each loaded through its own clock gate
    wire set0_clk;
    wire set1_clk;
    reg [16*CHANNELS-1:0] set0;
    reg [16*CHANNELS-1:0] set1;

    bsa_clock_gate u_set0_gate (
        .clk(clk),
        .enable(write_valid & ~write_set),
        .scan_en(scan_en),
        .gclk(set0_clk)
    );

    bsa_clock_gate u_set1_gate (
        .clk(clk),
        .enable(write_valid & write_set),
        .scan_en(scan_en),
        .gclk(set1_clk)
    );

    always @(posedge set0_clk or negedge rst_n) begin
        if (!rst_n) begin
            set0 <= {16*CHANNELS{1'b0}};
        end else begin
            set0 <= write_data;
        end
    end

    always @(posedge set1_clk or negedge rst_n) begin
        if (!rst_n) begin
            set1 <= {16*CHANNELS{1'b0}};
        end else begin
            set1 <= write_data;
        end
    end

    // one channel per bank
    wire [16*CHANNELS-1:0] selected = read_set ? set1 : set0;
    integer channel;

    always @* begin
        bank0_sample = 16'd0;
        bank1_sample = 16'd0;
        for (channel = 0; channel < BANK_CHANNELS; channel = channel + 1) begin
            if (read_channel == channel[1:0]) begin
                bank0_sample = selected[16*channel +: 16];
                bank1_sample = selected[16*(BANK_CHANNELS+channel) +: 16];
            end
        end
    end

endmodule

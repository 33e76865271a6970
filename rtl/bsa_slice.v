module bsa_slice #(
    parameter CHANNELS = 8
) (
    input  wire                   core_clk,
    input  wire                   core_rst_n,
    input  wire                   test_mode,
    input  wire                   scan_en,
    input  wire [1:0]             scan_in,
    output wire [1:0]             scan_out,
    input  wire [16*CHANNELS-1:0] sample_data,
    input  wire                   sample_valid,
    input  wire                   pulse_valid,
    input  wire [31:0]            pulse_match,
    input  wire [31:0]            pulse_first,
    input  wire [31:0]            pulse_close,
    input  wire                   drain_cmd_valid,
    input  wire [4:0]             drain_cmd_def,
    input  wire                   drain_cmd_half,
    output wire [63:0]            drain_data,
    output wire                   drain_valid,
    output wire                   drain_last,
    input  wire                   drain_credit
);

    // chains are stitched after synthesis
    assign scan_out = 2'b00;
    wire unused_scan_in = ^scan_in;

    wire rst_n;

    bsa_reset_sync u_reset_sync (
        .clk(core_clk),
        .rst_n_in(core_rst_n),
        .test_mode(test_mode),
        .rst_n_out(rst_n)
    );

    // port registers
    reg [16*CHANNELS-1:0] sample_data_q;
    reg                   sample_valid_q;
    reg                   pulse_valid_q;
    reg [31:0]            pulse_match_q;
    reg [31:0]            pulse_first_q;
    reg [31:0]            pulse_close_q;
    reg                   drain_cmd_valid_q;
    reg [4:0]             drain_cmd_def_q;
    reg                   drain_cmd_half_q;
    reg                   drain_credit_q;

    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_data_q <= {16*CHANNELS{1'b0}};
            sample_valid_q <= 1'b0;
            pulse_valid_q <= 1'b0;
            pulse_match_q <= 32'd0;
            pulse_first_q <= 32'd0;
            pulse_close_q <= 32'd0;
            drain_cmd_valid_q <= 1'b0;
            drain_cmd_def_q <= 5'd0;
            drain_cmd_half_q <= 1'b0;
            drain_credit_q <= 1'b0;
        end else begin
            sample_data_q <= sample_data;
            sample_valid_q <= sample_valid;
            pulse_valid_q <= pulse_valid;
            pulse_match_q <= pulse_match;
            pulse_first_q <= pulse_first;
            pulse_close_q <= pulse_close;
            drain_cmd_valid_q <= drain_cmd_valid;
            drain_cmd_def_q <= drain_cmd_def;
            drain_cmd_half_q <= drain_cmd_half;
            drain_credit_q <= drain_credit;
        end
    end

    // sequencer
    wire        collect_set;
    wire        sample_set;
    wire [1:0]  sample_channel;
    wire        issue_valid;
    wire        issue_update;
    wire        issue_first;
    wire [7:0]  issue_address;
    wire        group_write;
    wire [1:0]  group_channel;
    wire        group_last;

    bsa_slice_control #(
        .CHANNELS(CHANNELS)
    ) u_control (
        .clk(core_clk),
        .rst_n(rst_n),
        .pulse_valid(pulse_valid_q),
        .pulse_match(pulse_match_q),
        .pulse_first(pulse_first_q),
        .pulse_close(pulse_close_q),
        .drain_cmd_valid(drain_cmd_valid_q),
        .drain_cmd_def(drain_cmd_def_q),
        .drain_cmd_half(drain_cmd_half_q),
        .collect_set(collect_set),
        .sample_set(sample_set),
        .sample_channel(sample_channel),
        .issue_valid(issue_valid),
        .issue_update(issue_update),
        .issue_first(issue_first),
        .issue_address(issue_address),
        .group_write(group_write),
        .group_channel(group_channel),
        .group_last(group_last)
    );

    // sample sets
    wire [15:0] bank0_sample;
    wire [15:0] bank1_sample;

    bsa_sample_store #(
        .CHANNELS(CHANNELS)
    ) u_samples (
        .clk(core_clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .write_valid(sample_valid_q),
        .write_set(collect_set),
        .write_data(sample_data_q),
        .read_set(sample_set),
        .read_channel(sample_channel),
        .bank0_sample(bank0_sample),
        .bank1_sample(bank1_sample)
    );

    // banks in lockstep
    wire [63:0] bank0_result;
    wire [63:0] bank1_result;

    bsa_bank u_bank0 (
        .clk(core_clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .issue_valid(issue_valid),
        .issue_update(issue_update),
        .issue_first(issue_first),
        .issue_address(issue_address),
        .issue_sample(bank0_sample),
        .result(bank0_result)
    );

    bsa_bank u_bank1 (
        .clk(core_clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .issue_valid(issue_valid),
        .issue_update(issue_update),
        .issue_first(issue_first),
        .issue_address(issue_address),
        .issue_sample(bank1_sample),
        .result(bank1_result)
    );

    // group buffer and drain stream
    bsa_group_buffer #(
        .CHANNELS(CHANNELS)
    ) u_group (
        .clk(core_clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .write_valid(group_write),
        .write_channel(group_channel),
        .write_last(group_last),
        .bank0_record(bank0_result),
        .bank1_record(bank1_result),
        .credit(drain_credit_q),
        .drain_data(drain_data),
        .drain_valid(drain_valid),
        .drain_last(drain_last)
    );

endmodule

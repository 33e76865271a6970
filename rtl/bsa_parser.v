module bsa_parser (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [15:0] tw_data,
    input  wire [1:0]  tw_k,
    input  wire        tw_err,
    output wire        busy,
    output wire        accept,
    output wire [63:0] pulse_id,
    output wire [15:0] rate,
    output wire [15:0] destination,
    output wire [31:0] modifiers,
    output wire [63:0] timestamp,
    output wire        frame_good,
    output wire        crc_error,
    output wire        code_error,
    output wire        frame_overrun
);

    localparam [15:0] START_WORD = 16'hBCFB;
    localparam [3:0]  LAST_PAYLOAD = 4'd12;
    localparam [3:0]  CRC_HIGH = 4'd13;
    localparam [3:0]  CRC_LOW = 4'd14;

    reg  [15:0]  word_q;
    reg  [1:0]   control_q;
    reg          error_q;
    reg  [3:0]   position;
    reg          crc_high_match;
    reg  [8:0]   spacing;
    reg          accepted_once;
    reg          good_q;
    reg          crc_error_q;
    reg          code_error_q;
    reg          accept_q;
    reg          overrun_q;
    reg  [191:0] payload;
    reg  [127:0] fields;
    reg  [63:0]  timestamp_q;
    wire [31:0]  crc;
    wire         payload_clock;
    wire         fields_clock;
    wire         timestamp_clock;

    // pin registers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_q <= 16'd0;
            control_q <= 2'd0;
            error_q <= 1'b0;
        end else begin
            word_q <= tw_data;
            control_q <= tw_k;
            error_q <= tw_err;
        end
    end

    // word classification
    wire receiving = position != 4'd0;
    wire start_of_frame = (control_q == 2'b11) & (word_q == START_WORD) & ~error_q;
    wire clean = (control_q == 2'b00) & ~error_q;
    wire broken = receiving & ~clean;
    wire payload_word = receiving & clean & (position <= LAST_PAYLOAD);
    wire last_word = receiving & clean & (position == CRC_LOW);
    wire crc_match = crc_high_match & (word_q == crc[15:0]);
    wire spaced = spacing[8] | ~accepted_once;
    wire accept_now = last_word & crc_match & spaced;

    // frame position
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            position <= 4'd0;
        end else if (start_of_frame) begin
            position <= 4'd1;
        end else if (broken | last_word) begin
            position <= 4'd0;
        end else if (receiving) begin
            position <= position + 4'd1;
        end
    end

    bsa_crc32 u_crc (
        .clk(clk),
        .rst_n(rst_n),
        .start(start_of_frame),
        .enable(payload_word),
        .data(word_q),
        .crc(crc)
    );

    // crc check, high half at word 13
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            crc_high_match <= 1'b0;
        end else if (receiving & (position == CRC_HIGH)) begin
            crc_high_match <= word_q == crc[31:16];
        end
    end

    // frame results
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            good_q <= 1'b0;
            crc_error_q <= 1'b0;
            code_error_q <= 1'b0;
            accept_q <= 1'b0;
            overrun_q <= 1'b0;
        end else begin
            good_q <= last_word & crc_match;
            crc_error_q <= last_word & ~crc_match;
            code_error_q <= broken;
            accept_q <= accept_now;
            overrun_q <= last_word & crc_match & ~spaced;
        end
    end

    // cycles since the last accepted word 14, saturating at 256
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            spacing <= 9'd0;
            accepted_once <= 1'b0;
        end else if (accept_now) begin
            spacing <= 9'd1;
            accepted_once <= 1'b1;
        end else if (!spacing[8]) begin
            spacing <= spacing + 9'd1;
        end
    end

    // payload of words 1 to 12
    bsa_clock_gate u_payload_gate (
        .clk(clk),
        .enable(payload_word),
        .scan_en(scan_en),
        .gclk(payload_clock)
    );

    always @(posedge payload_clock or negedge rst_n) begin
        if (!rst_n) begin
            payload <= 192'd0;
        end else begin
            payload <= {payload[175:0], word_q};
        end
    end

    // copied one cycle after the check, before word 1 of the next frame shifts in
    bsa_clock_gate u_fields_gate (
        .clk(clk),
        .enable(accept_q),
        .scan_en(scan_en),
        .gclk(fields_clock)
    );

    always @(posedge fields_clock or negedge rst_n) begin
        if (!rst_n) begin
            fields <= 128'd0;
        end else begin
            fields <= {payload[191:128], payload[63:0]};
        end
    end

    // the gate stays open in reset, so that the register reads 0 after a
    // reset that began with its clock stopped
    bsa_clock_gate u_timestamp_gate (
        .clk(clk),
        .enable(good_q | ~rst_n),
        .scan_en(scan_en),
        .gclk(timestamp_clock)
    );

    always @(posedge timestamp_clock or negedge rst_n) begin
        if (!rst_n) begin
            timestamp_q <= 64'd0;
        end else begin
            timestamp_q <= payload[127:64];
        end
    end

    assign busy = receiving | accept_q;
    assign accept = accept_q;
    assign pulse_id = fields[127:64];
    assign rate = fields[63:48];
    assign destination = fields[47:32];
    assign modifiers = fields[31:0];
    assign timestamp = timestamp_q;
    assign frame_good = good_q;
    assign crc_error = crc_error_q;
    assign code_error = code_error_q;
    assign frame_overrun = overrun_q;

endmodule

module bsa_distributor (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [127:0] smp_data,
    input  wire         smp_valid,
    input  wire         smp_first,
    input  wire         accept,
    input  wire [6:0]   window_cycles,
    input  wire         match_done,
    input  wire [31:0]  match_vector,
    input  wire [31:0]  close_vector,
    input  wire         swap,
    output wire [127:0] sample_data,
    output wire [3:0]   sample_valid,
    output wire         pulse_valid,
    output wire         pulse_busy,
    output wire         deliver,
    output wire [255:0] counts,
    output wire [31:0]  halves,
    output wire         pulse_delivered,
    output wire         pulse_dropped,
    output wire         beat_dropped,
    output wire [5:0]   abandoned_count
);

    localparam DEFS = 32;
    localparam [2:0] COMPLETE = 3'd4;

    reg  [127:0] data_q;
    reg          valid_q;
    reg          first_q;
    reg  [127:0] sample_q;
    reg  [3:0]   sample_valid_q;
    reg  [6:0]   window_remaining;
    reg  [2:0]   beat_next;
    reg          pending;
    reg          pulse_valid_q;
    reg          dropped_q;
    reg          beat_dropped_q;
    reg  [255:0] count_q;
    reg  [31:0]  half_q;
    reg  [31:0]  abandoned_q;
    reg  [5:0]   abandoned_count_q;
    wire [5:0]   abandoned_total;
    wire         sample_clock;

    // pin registers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            data_q <= 128'd0;
            valid_q <= 1'b0;
            first_q <= 1'b0;
        end else begin
            data_q <= smp_data;
            valid_q <= smp_valid;
            first_q <= smp_first;
        end
    end

    // window and beat numbering
    wire       in_window = accept ? (window_cycles != 7'd0) : (window_remaining != 7'd0);
    wire       closing = accept ? (window_cycles <= 7'd1) : (window_remaining == 7'd1);
    wire [2:0] number = accept ? 3'd0 : beat_next;
    wire       numbered = (number != 3'd0) & (number != COMPLETE);
    wire       forward = in_window & valid_q & (number != COMPLETE) & (first_q | numbered);
    wire [1:0] slot = first_q ? 2'd0 : number[1:0];
    wire [2:0] next_number = forward ? (first_q ? 3'd1 : number + 3'd1) : number;
    wire       live = pending | accept;
    wire       deliver_now = pending & (beat_next == COMPLETE) & match_done;
    wire       drop_now = live & closing & (next_number != COMPLETE) & ~deliver_now;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_remaining <= 7'd0;
            beat_next <= 3'd0;
            pending <= 1'b0;
        end else begin
            beat_next <= next_number;
            pending <= live & ~deliver_now & ~drop_now;
            if (accept) begin
                window_remaining <= in_window ? window_cycles - 7'd1 : 7'd0;
            end else if (in_window) begin
                window_remaining <= window_remaining - 7'd1;
            end
        end
    end

    // beat strobes and event flags
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_valid_q <= 4'd0;
            pulse_valid_q <= 1'b0;
            dropped_q <= 1'b0;
            beat_dropped_q <= 1'b0;
        end else begin
            sample_valid_q <= {4{forward & live & ~deliver_now}} & (4'd1 << slot);
            pulse_valid_q <= deliver_now;
            dropped_q <= drop_now;
            beat_dropped_q <= valid_q & ~forward;
        end
    end

    // one sample register for all four slices
    bsa_clock_gate u_sample_gate (
        .clk(clk),
        .enable(valid_q),
        .scan_en(scan_en),
        .gclk(sample_clock)
    );

    always @(posedge sample_clock or negedge rst_n) begin
        if (!rst_n) begin
            sample_q <= 128'd0;
        end else begin
            sample_q <= data_q;
        end
    end

    // pulse counts and halves
    genvar definition;
    generate
        for (definition = 0; definition < DEFS; definition = definition + 1) begin : count_block
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    count_q[8*definition +: 8] <= 8'd0;
                    half_q[definition] <= 1'b0;
                    abandoned_q[definition] <= 1'b0;
                end else begin
                    if (swap) begin
                        count_q[8*definition +: 8] <= 8'd0;
                    end else if (deliver_now & match_vector[definition]) begin
                        count_q[8*definition +: 8] <= close_vector[definition] ? 8'd0 : count_q[8*definition +: 8] + 8'd1;
                    end
                    if (deliver_now & close_vector[definition]) begin
                        half_q[definition] <= ~half_q[definition];
                    end
                    abandoned_q[definition] <= swap & (count_q[8*definition +: 8] != 8'd0);
                end
            end
        end
    endgenerate

    // abandoned averages at a swap
    bsa_count_ones u_abandoned_count (
        .bits(abandoned_q),
        .total(abandoned_total)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            abandoned_count_q <= 6'd0;
        end else begin
            abandoned_count_q <= abandoned_total;
        end
    end

    assign sample_data = sample_q;
    assign sample_valid = sample_valid_q;
    assign pulse_valid = pulse_valid_q;
    assign pulse_busy = pending;
    assign deliver = deliver_now;
    assign counts = count_q;
    assign halves = half_q;
    assign pulse_delivered = pulse_valid_q;
    assign pulse_dropped = dropped_q;
    assign beat_dropped = beat_dropped_q;
    assign abandoned_count = abandoned_count_q;

endmodule

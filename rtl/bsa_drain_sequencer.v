module bsa_drain_sequencer #(
    parameter CHANNELS = 8
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         deliver,
    input  wire [31:0]  close_vector,
    input  wire [31:0]  halves,
    input  wire [255:0] counts,
    input  wire [63:0]  pulse_id,
    input  wire         hdr_ready,
    input  wire [3:0]   slice_done,
    input  wire         drn_valid,
    input  wire         drn_last,
    input  wire         drn_ready,
    output wire         hdr_valid,
    output wire [63:0]  hdr_word0,
    output wire [63:0]  hdr_word1,
    output wire         drain_cmd_valid,
    output wire [4:0]   drain_cmd_def,
    output wire         drain_cmd_half,
    output wire         group_drained,
    output wire [5:0]   dropped_count
);

    localparam DEFS = 32;
    localparam ENTRY = 74;
    localparam [3:0] CHANNEL_FIELD = CHANNELS;

    reg  [31:0]          waiting;
    reg  [31:0]          overrun;
    reg  [31:0]          higher;
    reg  [3:0]           done_seen;
    reg                  pick_valid;
    reg  [31:0]          pick_onehot;
    reg  [4:0]           pick_index;
    reg                  hdr_valid_q;
    reg  [63:0]          hdr_word0_q;
    reg  [63:0]          hdr_word1_q;
    reg  [31:0]          group_number;
    reg  [31:0]          drop_q;
    reg  [5:0]           dropped_count_q;
    reg                  group_drained_q;
    reg  [ENTRY-1:0]     selected;
    wire [5:0]           drop_total;
    wire [DEFS*ENTRY-1:0] entries;
    wire                 header_clock;
    integer              pick_bit;
    integer              select_bit;

    // waiting group per definition: its half, its length (the pulse count
    // plus the closing pulse, added here so that the header's select holds
    // no adder) and the closing pulse's id
    genvar definition;
    generate
        for (definition = 0; definition < DEFS; definition = definition + 1) begin : entry_block
            reg  [ENTRY-1:0] entry;
            wire             entry_clock;

            bsa_clock_gate u_entry_gate (
                .clk(clk),
                .enable(deliver & close_vector[definition]),
                .scan_en(scan_en),
                .gclk(entry_clock)
            );

            always @(posedge entry_clock or negedge rst_n) begin
                if (!rst_n) begin
                    entry <= {ENTRY{1'b0}};
                end else begin
                    entry <= {halves[definition], {1'b0, counts[8*definition +: 8]} + 9'd1, pulse_id};
                end
            end

            assign entries[ENTRY*definition +: ENTRY] = entry;
        end
    endgenerate

    // a close in the cycle of its own command waits and drops nothing
    wire [31:0] closing = {DEFS{deliver}} & close_vector;
    wire [31:0] commanded = {DEFS{pick_valid}} & pick_onehot;
    wire [31:0] dropped = closing & waiting & ~commanded;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            waiting <= 32'd0;
            overrun <= 32'd0;
            drop_q <= 32'd0;
        end else begin
            waiting <= closing | (waiting & ~commanded);
            overrun <= dropped | (overrun & ~commanded);
            drop_q <= dropped;
        end
    end

    // bit i set when any lower bit is set
    function [31:0] below;
        input [31:0] bits;
        reg   [31:0] span;
        integer      step;
        begin
            span = bits;
            for (step = 1; step < 32; step = step * 2) begin
                span = span | (span << step);
            end
            below = span << 1;
        end
    endfunction

    // round-robin pick, starting after the last definition commanded
    wire [31:0] masked = waiting & higher;
    wire [31:0] lowest_masked = masked & ~below(masked);
    wire [31:0] lowest_waiting = waiting & ~below(waiting);
    wire        can_pick = (|waiting) & (&done_seen) & hdr_ready & ~pick_valid;
    wire [31:0] higher_next = below(pick_onehot);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pick_valid <= 1'b0;
            pick_onehot <= 32'd0;
        end else begin
            pick_valid <= can_pick;
            if (can_pick) begin
                pick_onehot <= (|masked) ? lowest_masked : lowest_waiting;
            end
        end
    end

    // command and header
    always @* begin
        pick_index = 5'd0;
        for (pick_bit = 0; pick_bit < DEFS; pick_bit = pick_bit + 1) begin
            pick_index = pick_index | ({5{pick_onehot[pick_bit]}} & pick_bit[4:0]);
        end
    end

    always @* begin
        selected = {ENTRY{1'b0}};
        for (select_bit = 0; select_bit < DEFS; select_bit = select_bit + 1) begin
            selected = selected | ({ENTRY{pick_onehot[select_bit]}} & entries[ENTRY*select_bit +: ENTRY]);
        end
    end

    wire       selected_overrun = |(overrun & pick_onehot);
    wire       selected_half = selected[73];
    wire [8:0] selected_length = selected[72:64];

    bsa_clock_gate u_header_gate (
        .clk(clk),
        .enable(pick_valid),
        .scan_en(scan_en),
        .gclk(header_clock)
    );

    always @(posedge header_clock or negedge rst_n) begin
        if (!rst_n) begin
            hdr_word0_q <= 64'd0;
            hdr_word1_q <= 64'd0;
        end else begin
            hdr_word0_q <= {group_number, 4'd0, CHANNEL_FIELD, 6'd0, selected_overrun, selected_length, 2'd0, selected_half, pick_index};
            hdr_word1_q <= selected[63:0];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hdr_valid_q <= 1'b0;
            group_number <= 32'd0;
            higher <= 32'hFFFF_FFFF;
            done_seen <= 4'hF;
        end else begin
            hdr_valid_q <= pick_valid;
            if (pick_valid) begin
                group_number <= group_number + 32'd1;
                higher <= higher_next;
                done_seen <= 4'd0;
            end else begin
                done_seen <= done_seen | slice_done;
            end
        end
    end

    // dropped groups
    bsa_count_ones u_drop_count (
        .bits(drop_q),
        .total(drop_total)
    );

    // a group counts as drained when its last record moves
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dropped_count_q <= 6'd0;
            group_drained_q <= 1'b0;
        end else begin
            dropped_count_q <= drop_total;
            group_drained_q <= drn_valid & drn_last & drn_ready;
        end
    end

    assign hdr_valid = hdr_valid_q;
    assign hdr_word0 = hdr_word0_q;
    assign hdr_word1 = hdr_word1_q;
    assign drain_cmd_valid = hdr_valid_q;
    assign drain_cmd_def = hdr_word0_q[4:0];
    assign drain_cmd_half = hdr_word0_q[5];
    assign group_drained = group_drained_q;
    assign dropped_count = dropped_count_q;

endmodule

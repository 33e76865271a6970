module bsa_matcher (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         start,
    input  wire [15:0]  rate,
    input  wire [15:0]  destination,
    input  wire [31:0]  modifiers,
    input  wire [255:0] counts,
    input  wire         parser_busy,
    input  wire         pulse_busy,
    input  wire         swap_request,
    input  wire         definition_request,
    input  wire         definition_write,
    input  wire         definition_active,
    input  wire [4:0]   definition_index,
    input  wire [1:0]   definition_word,
    input  wire [31:0]  definition_write_data,
    output wire         definition_done,
    output wire [31:0]  definition_read_data,
    output wire         memory_enable,
    output wire         memory_write,
    output wire [5:0]   memory_address,
    output wire [63:0]  memory_write_data,
    output wire [63:0]  low_mask,
    output wire [63:0]  high_mask,
    input  wire [63:0]  low_read_data,
    input  wire [63:0]  high_read_data,
    output wire [31:0]  match_vector,
    output wire [31:0]  first_vector,
    output wire [31:0]  close_vector,
    output wire         match_done,
    output wire         active_set,
    output wire         set_valid,
    output wire         swap_pending,
    output wire         swap
);

    localparam [4:0] LAST_DEFINITION = 5'd31;

    reg         memory_enable_q;
    reg         memory_write_q;
    reg  [5:0]  memory_address_q;
    reg         reading;
    reg         read_sampled;
    reg  [63:0] low_q;
    reg  [63:0] high_q;
    reg         match_sampled;
    reg  [4:0]  sampled_index;
    reg         match_captured;
    reg  [7:0]  count_q;
    reg         match_terms;
    reg         enable_q;
    reg         rate_ok_q;
    reg         destination_ok_q;
    reg         modifier_ok_q;
    reg         first_q;
    reg         close_q;
    reg  [31:0] match_vector_q;
    reg  [31:0] first_vector_q;
    reg  [31:0] close_vector_q;
    reg         match_done_q;
    reg         access_issued;
    reg         access_sampled;
    reg         access_captured;
    reg         active_set_q;
    reg         set_valid_q;
    reg         swap_pending_q;
    reg         swap_q;
    wire        read_clock;

    // matching reads before register accesses
    wire continue_reading = reading & (memory_address_q[4:0] != LAST_DEFINITION);
    wire match_issue = start | continue_reading;
    wire access_busy = access_issued | access_sampled | access_captured;
    wire access_issue = definition_request & ~access_busy & ~match_issue;
    wire [4:0] next_index = start ? 5'd0 : memory_address_q[4:0] + 5'd1;
    wire access_set = definition_active ? active_set_q : ~active_set_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            memory_enable_q <= 1'b0;
            memory_write_q <= 1'b0;
            reading <= 1'b0;
        end else begin
            memory_enable_q <= match_issue | access_issue;
            memory_write_q <= access_issue & definition_write;
            reading <= match_issue;
        end
    end

    // the address has no reset, so that a reset can only drop the
    // enables and never moves a write to another row; it is loaded with
    // every access before the memory reads it
    always @(posedge clk) begin
        if (match_issue) begin
            memory_address_q <= {active_set_q, next_index};
        end else if (access_issue) begin
            memory_address_q <= {access_set, definition_index};
        end
    end

    // read data register beside the memory pins
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_sampled <= 1'b0;
        end else begin
            read_sampled <= memory_enable_q & ~memory_write_q;
        end
    end

    bsa_clock_gate u_read_gate (
        .clk(clk),
        .enable(read_sampled),
        .scan_en(scan_en),
        .gclk(read_clock)
    );

    always @(posedge read_clock or negedge rst_n) begin
        if (!rst_n) begin
            low_q <= 64'd0;
            high_q <= 64'd0;
        end else begin
            low_q <= low_read_data;
            high_q <= high_read_data;
        end
    end

    // definition fields
    wire [31:0] modifier_value = low_q[31:0];
    wire [31:0] modifier_mask = low_q[63:32];
    wire [15:0] destination_value = high_q[15:0];
    wire [15:0] destination_mask = high_q[31:16];
    wire [15:0] rate_mask = high_q[47:32];
    wire [7:0]  length = high_q[55:48];
    wire        enable = high_q[63];

    // matching pipeline
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            match_sampled <= 1'b0;
            sampled_index <= 5'd0;
            match_captured <= 1'b0;
            count_q <= 8'd0;
            match_terms <= 1'b0;
            enable_q <= 1'b0;
            rate_ok_q <= 1'b0;
            destination_ok_q <= 1'b0;
            modifier_ok_q <= 1'b0;
            first_q <= 1'b0;
            close_q <= 1'b0;
        end else begin
            match_sampled <= reading;
            sampled_index <= memory_address_q[4:0];
            match_captured <= match_sampled;
            count_q <= counts[{sampled_index, 3'd0} +: 8];
            match_terms <= match_captured;
            enable_q <= enable;
            rate_ok_q <= (rate_mask == 16'd0) | (|(rate & rate_mask));
            destination_ok_q <= ~|((destination ^ destination_value) & destination_mask);
            modifier_ok_q <= ~|((modifiers ^ modifier_value) & modifier_mask);
            first_q <= count_q == 8'd0;
            close_q <= count_q == length;
        end
    end

    wire match = set_valid_q & enable_q & rate_ok_q & destination_ok_q & modifier_ok_q;

    // definition d ends at bit d after 32 shifts
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            match_vector_q <= 32'd0;
            first_vector_q <= 32'd0;
            close_vector_q <= 32'd0;
        end else if (match_terms) begin
            match_vector_q <= {match, match_vector_q[31:1]};
            first_vector_q <= {match & first_q, first_vector_q[31:1]};
            close_vector_q <= {match & close_q, close_vector_q[31:1]};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            match_done_q <= 1'b0;
        end else if (start) begin
            match_done_q <= 1'b0;
        end else if (match_terms & ~match_captured) begin
            match_done_q <= 1'b1;
        end
    end

    // register access
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_issued <= 1'b0;
            access_sampled <= 1'b0;
            access_captured <= 1'b0;
        end else begin
            access_issued <= access_issue;
            access_sampled <= access_issued;
            access_captured <= access_sampled;
        end
    end

    assign definition_done = access_captured;
    assign definition_read_data = definition_word[1] ? (definition_word[0] ? high_q[63:32] : high_q[31:0]) : (definition_word[0] ? low_q[63:32] : low_q[31:0]);
    assign memory_write_data = {definition_write_data, definition_write_data};
    assign low_mask = {{32{definition_word == 2'd1}}, {32{definition_word == 2'd0}}};
    assign high_mask = {{32{definition_word == 2'd3}}, {32{definition_word == 2'd2}}};

    // set swap
    wire matcher_idle = ~reading & ~match_sampled & ~match_captured & ~match_terms;
    wire swap_now = swap_pending_q & ~parser_busy & ~pulse_busy & matcher_idle;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active_set_q <= 1'b0;
            set_valid_q <= 1'b0;
            swap_pending_q <= 1'b0;
            swap_q <= 1'b0;
        end else begin
            swap_q <= swap_now;
            if (swap_now) begin
                active_set_q <= ~active_set_q;
                set_valid_q <= 1'b1;
                swap_pending_q <= 1'b0;
            end else if (swap_request) begin
                swap_pending_q <= 1'b1;
            end
        end
    end

    assign memory_enable = memory_enable_q;
    assign memory_write = memory_write_q;
    assign memory_address = memory_address_q;
    assign match_vector = match_vector_q;
    assign first_vector = first_vector_q;
    assign close_vector = close_vector_q;
    assign match_done = match_done_q;
    assign active_set = active_set_q;
    assign set_valid = set_valid_q;
    assign swap_pending = swap_pending_q;
    assign swap = swap_q;

endmodule

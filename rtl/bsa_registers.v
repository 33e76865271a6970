module bsa_registers #(
    parameter CHANNELS = 8
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        reg_req,
    input  wire        reg_write,
    input  wire [11:0] reg_addr,
    input  wire [31:0] reg_wdata,
    output wire        reg_done,
    output wire        reg_error,
    output wire [31:0] reg_rdata,
    input  wire        active_set,
    input  wire        set_valid,
    input  wire        swap_pending,
    output wire        swap_request,
    output wire [6:0]  window_cycles,
    output wire        definition_request,
    output wire        definition_write,
    output wire        definition_active,
    output wire [4:0]  definition_index,
    output wire [1:0]  definition_word,
    input  wire        definition_done,
    input  wire [31:0] definition_read_data,
    input  wire [63:0] timestamp,
    input  wire        frame_good,
    input  wire        crc_error,
    input  wire        code_error,
    input  wire        frame_overrun,
    input  wire        pulse_delivered,
    input  wire        pulse_dropped,
    input  wire        beat_dropped,
    input  wire        group_drained,
    input  wire [5:0]  groups_dropped,
    input  wire [5:0]  averages_abandoned,
    input  wire [255:0] counts,
    input  wire [31:0] halves,
    input  wire [7:0]  metal_revision
);

    localparam COUNTERS = 10;
    localparam DEFS = 32;
    localparam [23:0] IDENTITY_BASE = 24'h4253_42;
    localparam [31:0] CONFIGURATION = {8'd0, 8'd32, 8'd4, 8'd0} | CHANNELS;
    localparam [6:0]  WINDOW_RESET = 7'd64;
    localparam [6:0]  WINDOW_MAX = 7'd120;

    reg         access_q;
    reg         definition_request_q;
    reg         done_q;
    reg         error_q;
    reg  [31:0] read_data_q;
    reg  [6:0]  window_q;
    reg  [31:0] counter_read;
    reg  [8:0]  def_state_read;
    wire [32*COUNTERS-1:0] counter_values;
    integer     index;
    integer     definition;

    // word offsets
    wire [9:0] offset = reg_addr[11:2];
    wire       unused_byte_lane = ^reg_addr[1:0];
    wire       is_id = offset == 10'h000;
    wire       is_config = offset == 10'h001;
    wire       is_ctrl = offset == 10'h002;
    wire       is_status = offset == 10'h003;
    wire       is_window = offset == 10'h004;
    wire       is_bridge = offset == 10'h005;
    wire       is_counter = (offset >= 10'h008) & (offset <= 10'h011);
    wire [4:0] counter_offset = offset[4:0] - 5'd8;
    wire       is_timestamp_low = offset == 10'h014;
    wire       is_timestamp_high = offset == 10'h015;
    wire       is_def_state = (offset >= 10'h020) & (offset <= 10'h03F);
    wire       is_shadow = reg_addr[11:9] == 3'b010;
    wire       is_active = reg_addr[11:9] == 3'b011;

    // access checks
    wire mapped = is_id | is_config | is_ctrl | is_status | is_window | is_bridge | is_counter | is_timestamp_low | is_timestamp_high | is_def_state | is_shadow | is_active;
    wire writable = is_ctrl | is_window | (is_shadow & ~swap_pending);
    wire refused = ~mapped | (reg_write & ~writable);
    wire definition_access = (is_shadow | is_active) & ~refused;
    wire write_ctrl = access_q & reg_write & is_ctrl;
    wire write_window = access_q & reg_write & is_window;
    wire clear = write_ctrl & reg_wdata[1];

    always @* begin
        counter_read = 32'd0;
        for (index = 0; index < COUNTERS; index = index + 1) begin
            counter_read = counter_read | ({32{counter_offset == index[4:0]}} & counter_values[32*index +: 32]);
        end
    end

    // definition state select
    always @* begin
        def_state_read = 9'd0;
        for (definition = 0; definition < DEFS; definition = definition + 1) begin
            def_state_read = def_state_read | ({9{offset[4:0] == definition[4:0]}} & {halves[definition], counts[8*definition +: 8]});
        end
    end

    wire [31:0] read_value = ({32{is_id}} & {IDENTITY_BASE, metal_revision})
                           | ({32{is_config}} & CONFIGURATION)
                           | ({32{is_status}} & {29'd0, swap_pending, set_valid, active_set})
                           | ({32{is_window}} & {25'd0, window_q})
                           | ({32{is_counter}} & counter_read)
                           | ({32{is_timestamp_low}} & timestamp[31:0])
                           | ({32{is_timestamp_high}} & timestamp[63:32])
                           | ({32{is_def_state}} & {23'd0, def_state_read});

    wire       window_over = (|reg_wdata[31:7]) | (reg_wdata[6:0] > WINDOW_MAX);
    wire [6:0] window_value = window_over ? WINDOW_MAX : reg_wdata[6:0];

    // access and answer
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_q <= 1'b0;
            definition_request_q <= 1'b0;
            done_q <= 1'b0;
            error_q <= 1'b0;
            read_data_q <= 32'd0;
        end else begin
            access_q <= reg_req;
            done_q <= 1'b0;
            if (access_q & definition_access) begin
                definition_request_q <= 1'b1;
            end else if (access_q) begin
                done_q <= 1'b1;
                error_q <= refused;
                read_data_q <= read_value;
            end else if (definition_request_q & definition_done) begin
                definition_request_q <= 1'b0;
                done_q <= 1'b1;
                error_q <= 1'b0;
                read_data_q <= definition_read_data;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_q <= WINDOW_RESET;
        end else if (write_window) begin
            window_q <= window_value;
        end
    end

    // counters, clear before count
    wire [6*COUNTERS-1:0] increments = {averages_abandoned,
                                        groups_dropped,
                                        5'd0, group_drained,
                                        5'd0, beat_dropped,
                                        5'd0, pulse_dropped,
                                        5'd0, pulse_delivered,
                                        5'd0, frame_overrun,
                                        5'd0, code_error,
                                        5'd0, crc_error,
                                        5'd0, frame_good};

    genvar counter;
    generate
        for (counter = 0; counter < COUNTERS; counter = counter + 1) begin : counter_block
            reg [31:0] value;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    value <= 32'd0;
                end else if (clear) begin
                    value <= 32'd0;
                end else begin
                    value <= value + {26'd0, increments[6*counter +: 6]};
                end
            end

            assign counter_values[32*counter +: 32] = value;
        end
    endgenerate

    assign reg_done = done_q;
    assign reg_error = error_q;
    assign reg_rdata = read_data_q;
    assign swap_request = write_ctrl & reg_wdata[0];
    assign window_cycles = window_q;
    assign definition_request = definition_request_q;
    assign definition_write = reg_write;
    assign definition_active = reg_addr[9];
    assign definition_index = reg_addr[8:4];
    assign definition_word = reg_addr[3:2];

endmodule

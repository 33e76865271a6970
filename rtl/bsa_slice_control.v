module bsa_slice_control #(
    parameter CHANNELS = 8
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        pulse_valid,
    input  wire [31:0] pulse_match,
    input  wire [31:0] pulse_first,
    input  wire [31:0] pulse_close,
    input  wire        drain_cmd_valid,
    input  wire [4:0]  drain_cmd_def,
    input  wire        drain_cmd_half,
    output reg         collect_set,
    output wire        sample_set,
    output wire [1:0]  sample_channel,
    output wire        issue_valid,
    output wire        issue_update,
    output wire        issue_first,
    output wire [7:0]  issue_address,
    output wire        group_write,
    output wire [1:0]  group_channel,
    output wire        group_last
);

    localparam integer LAST_CHANNEL = CHANNELS / 2 - 1;

    // pulse in progress and the queued pulse
    reg [31:0] pending;
    reg        pending_any;
    reg [31:0] active_first;
    reg [31:0] active_close;
    reg        active_set;
    reg        queue_valid;
    reg [31:0] queue_match;
    reg [31:0] queue_first;
    reg [31:0] queue_close;
    reg        queue_set;
    reg [31:0] half;

    // next definition, picked ahead
    reg        next_valid;
    reg [4:0]  next_def;
    reg        next_first;
    reg        next_half;
    reg        next_close;
    reg        next_set;

    // definition being updated
    reg        update_valid;
    reg [4:0]  update_def;
    reg        update_first;
    reg        update_half;
    reg        update_close;
    reg        update_set;
    reg [1:0]  update_channel;

    // drain command
    reg        drain_busy;
    reg [4:0]  drain_def;
    reg        drain_half;
    reg [31:0] drain_mask;
    reg [1:0]  drain_channel;
    reg        older_update;
    reg        older_next;
    reg        older_active;
    reg        older_queue;

    // lowest pending definition
    wire [31:0] below1 = {pending[30:0], 1'b0};
    wire [31:0] below2 = below1 | {below1[30:0], 1'b0};
    wire [31:0] below4 = below2 | {below2[29:0], 2'b0};
    wire [31:0] below8 = below4 | {below4[27:0], 4'b0};
    wire [31:0] below16 = below8 | {below8[23:0], 8'b0};
    wire [31:0] below = below16 | {below16[15:0], 16'b0};
    wire [31:0] lowest = pending & ~below;
    wire        pending_more = |(pending & below);
    wire        lowest_first = |(lowest & active_first);
    wire        lowest_half = |(lowest & half);
    wire        lowest_close = |(lowest & active_close);
    reg  [4:0]  lowest_def;
    integer     bit_index;

    always @* begin
        lowest_def = 5'd0;
        for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin
            lowest_def = lowest_def | (bit_index[4:0] & {5{lowest[bit_index]}});
        end
    end

    // a drain waits only for a pulse delivered before its command that closes
    // its definition, until that pulse has issued every update of it, so that
    // forwarding covers the writes still in flight. other pulses write the
    // other half, and waiting for them would starve the drain stream.
    wire update_blocks = older_update & update_valid & update_close & drain_mask[update_def];
    wire next_blocks = older_next & next_valid & next_close & drain_mask[next_def];
    wire pending_blocks = older_active & (|(pending & active_close & drain_mask));
    wire queue_blocks = older_queue & queue_valid & (|(queue_close & drain_mask));
    wire drain_blocked = update_blocks | next_blocks | pending_blocks | queue_blocks;

    // port A arbitration, drain reads first
    wire drain_issue = drain_busy & ((drain_channel != 2'd0) | ~drain_blocked);
    wire drain_done = drain_issue & (drain_channel == LAST_CHANNEL[1:0]);
    wire update_issue = update_valid & ~drain_issue;
    wire update_done = update_issue & (update_channel == LAST_CHANNEL[1:0]);
    wire advance = ~update_valid | update_done;
    wire refill = ~next_valid;

    assign issue_valid = drain_issue | update_issue;
    assign issue_update = update_issue;
    assign issue_first = update_first;
    assign issue_address = drain_issue ? {drain_half, drain_def, drain_channel} : {update_half, update_def, update_channel};
    assign sample_set = update_set;
    assign sample_channel = update_channel;

    // pulse intake. pending_any is kept in a register equal to |pending, so
    // the wide or stays off the load select.
    wire slot_free = ~pending_any;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            collect_set <= 1'b0;
            pending <= 32'd0;
            pending_any <= 1'b0;
            active_first <= 32'd0;
            active_close <= 32'd0;
            active_set <= 1'b0;
            queue_valid <= 1'b0;
            queue_match <= 32'd0;
            queue_first <= 32'd0;
            queue_close <= 32'd0;
            queue_set <= 1'b0;
        end else begin
            if (pulse_valid) begin
                collect_set <= ~collect_set;
            end
            if (slot_free & queue_valid) begin
                pending <= queue_match;
                pending_any <= |queue_match;
                active_first <= queue_first;
                active_close <= queue_close;
                active_set <= queue_set;
            end else if (slot_free & pulse_valid) begin
                pending <= pulse_match;
                pending_any <= |pulse_match;
                active_first <= pulse_first;
                active_close <= pulse_close;
                active_set <= collect_set;
            end else if (refill) begin
                pending <= pending & ~lowest;
                pending_any <= pending_more;
            end
            if (pulse_valid & (~slot_free | queue_valid)) begin
                queue_valid <= 1'b1;
            end else if (slot_free) begin
                queue_valid <= 1'b0;
            end
            if (pulse_valid) begin
                queue_match <= pulse_match;
                queue_first <= pulse_first;
                queue_close <= pulse_close;
                queue_set <= collect_set;
            end
        end
    end

    // the pick of the next definition is kept one stage ahead of the update
    // sequence, so that the prefix search never waits for the arbitration.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            half <= 32'd0;
            next_valid <= 1'b0;
            next_def <= 5'd0;
            next_first <= 1'b0;
            next_half <= 1'b0;
            next_close <= 1'b0;
            next_set <= 1'b0;
        end else begin
            if (refill) begin
                half <= half ^ (lowest & active_close);
                next_valid <= pending_any;
                next_def <= lowest_def;
                next_first <= lowest_first;
                next_half <= lowest_half;
                next_close <= lowest_close;
                next_set <= active_set;
            end else if (advance) begin
                next_valid <= 1'b0;
            end
        end
    end

    // update sequence
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            update_valid <= 1'b0;
            update_def <= 5'd0;
            update_first <= 1'b0;
            update_half <= 1'b0;
            update_close <= 1'b0;
            update_set <= 1'b0;
            update_channel <= 2'd0;
        end else begin
            if (advance) begin
                update_valid <= next_valid;
                update_def <= next_def;
                update_first <= next_first;
                update_half <= next_half;
                update_close <= next_close;
                update_set <= next_set;
                update_channel <= 2'd0;
            end else if (update_issue) begin
                update_channel <= update_channel + 2'd1;
            end
        end
    end

    // drain reads
    integer mask_index;
    reg [31:0] command_mask;

    always @* begin
        for (mask_index = 0; mask_index < 32; mask_index = mask_index + 1) begin
            command_mask[mask_index] = (mask_index[4:0] == drain_cmd_def);
        end
    end

    // pulses delivered up to the command
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            older_update <= 1'b0;
            older_next <= 1'b0;
            older_active <= 1'b0;
            older_queue <= 1'b0;
        end else begin
            if (drain_cmd_valid) begin
                older_update <= 1'b1;
                older_next <= 1'b1;
                older_active <= 1'b1;
                older_queue <= 1'b1;
            end else begin
                if (advance) begin
                    older_update <= older_next;
                end
                if (refill) begin
                    older_next <= older_active;
                end
                if (slot_free & queue_valid) begin
                    older_active <= older_queue;
                end else if (slot_free & pulse_valid) begin
                    older_active <= 1'b0;
                end
                if (pulse_valid & (~slot_free | queue_valid)) begin
                    older_queue <= 1'b0;
                end
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drain_busy <= 1'b0;
            drain_def <= 5'd0;
            drain_half <= 1'b0;
            drain_mask <= 32'd0;
            drain_channel <= 2'd0;
        end else begin
            if (drain_cmd_valid) begin
                drain_busy <= 1'b1;
                drain_def <= drain_cmd_def;
                drain_half <= drain_cmd_half;
                drain_mask <= command_mask;
                drain_channel <= 2'd0;
            end else if (drain_done) begin
                drain_busy <= 1'b0;
                drain_channel <= 2'd0;
            end else if (drain_issue) begin
                drain_channel <= drain_channel + 2'd1;
            end
        end
    end

    // drain flags, aligned with the bank result registers
    reg [3:0] group_valid_pipe;
    reg [7:0] group_channel_pipe;
    reg [3:0] group_last_pipe;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            group_valid_pipe <= 4'd0;
            group_channel_pipe <= 8'd0;
            group_last_pipe <= 4'd0;
        end else begin
            group_valid_pipe <= {group_valid_pipe[2:0], drain_issue};
            group_channel_pipe <= {group_channel_pipe[5:0], drain_channel};
            group_last_pipe <= {group_last_pipe[2:0], drain_done};
        end
    end

    assign group_write = group_valid_pipe[3];
    assign group_channel = group_channel_pipe[7:6];
    assign group_last = group_last_pipe[3];

endmodule

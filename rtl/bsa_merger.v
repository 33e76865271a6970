module bsa_merger #(
    parameter CHANNELS = 8
) (
    input  wire         core_clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         hdr_valid,
    input  wire [63:0]  hdr_word0,
    input  wire [63:0]  hdr_word1,
    input  wire [255:0] slice_data,
    input  wire [3:0]   slice_valid,
    input  wire [3:0]   slice_last,
    input  wire         drn_ready,
    output wire         hdr_ready,
    output reg  [3:0]   slice_credit,
    output wire [3:0]   slice_done,
    output reg  [63:0]  drn_data,
    output reg          drn_valid,
    output reg          drn_last
);

    localparam [2:0] LAST_RECORD = CHANNELS[2:0] - 3'd1;
    localparam [3:0] GROUP_RECORDS = CHANNELS[3:0];

    reg  [255:0] input_data;
    reg  [3:0]   input_valid;
    reg  [3:0]   input_last;

    wire [255:0] fifo_data;
    wire [15:0]  fifo_count;
    wire [3:0]   pop;
    wire [3:0]   filled;

    reg  [1:0]   header_count;
    reg          header_write_pointer;
    reg          header_read_pointer;
    wire [255:0] header_words;

    // one-hot record source, zero when idle
    reg  [5:0]   source;
    reg  [2:0]   record_index;
    integer      slice_number;

    reg  [63:0]  skid_data;
    reg          skid_last;
    reg          skid_valid;

    reg  [63:0]  record_data;

    wire [127:0] head = header_words[128 * header_read_pointer +: 128];
    wire         start = (header_count != 2'd0) && (fifo_count[3:0] >= GROUP_RECORDS);
    wire         last_of_slice = (record_index == LAST_RECORD);
    wire         available = source[0] || source[1] || ((source[5:2] & filled) != 4'd0);
    wire         advance = available && !skid_valid;
    wire         record_last = source[5] && last_of_slice;
    wire         header_push = hdr_valid;
    wire         header_pop = advance && source[1];
    wire         output_free = !drn_valid || drn_ready;

    assign hdr_ready = !header_count[1];
    assign slice_done = input_valid & input_last;
    assign pop = {4{advance}} & source[5:2];

    // slice inputs
    always @(posedge core_clk) begin
        input_data <= slice_data;
    end

    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            input_valid <= 4'd0;
            input_last <= 4'd0;
        end else begin
            input_valid <= slice_valid;
            input_last <= slice_last;
        end
    end

    // slice fifos
    genvar slice;
    generate
        for (slice = 0; slice < 4; slice = slice + 1) begin : fifos
            assign filled[slice] = fifo_count[4 * slice +: 4] != 4'd0;

            bsa_drain_fifo u_fifo (
                .clk(core_clk),
                .rst_n(rst_n),
                .scan_en(scan_en),
                .write(input_valid[slice]),
                .write_data(input_data[64 * slice +: 64]),
                .read(pop[slice]),
                .read_data(fifo_data[64 * slice +: 64]),
                .count(fifo_count[4 * slice +: 4])
            );
        end
    endgenerate

    // one credit back per record read
    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            slice_credit <= 4'd0;
        end else begin
            slice_credit <= pop;
        end
    end

    // header queue
    genvar entry;
    generate
        for (entry = 0; entry < 2; entry = entry + 1) begin : headers
            localparam [0:0] INDEX = entry;
            wire        entry_clk;
            reg [127:0] words;

            bsa_clock_gate u_gate (
                .clk(core_clk),
                .enable(header_push && header_write_pointer == INDEX),
                .scan_en(scan_en),
                .gclk(entry_clk)
            );

            always @(posedge entry_clk) begin
                words <= {hdr_word1, hdr_word0};
            end

            assign header_words[128 * entry +: 128] = words;
        end
    endgenerate

    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            header_count <= 2'd0;
            header_write_pointer <= 1'b0;
            header_read_pointer <= 1'b0;
        end else begin
            if (header_push) begin
                header_write_pointer <= ~header_write_pointer;
            end
            if (header_pop) begin
                header_read_pointer <= ~header_read_pointer;
            end
            if (header_push && !header_pop) begin
                header_count <= header_count + 2'd1;
            end else if (header_pop && !header_push) begin
                header_count <= header_count - 2'd1;
            end
        end
    end

    // start a group only once slice 0's records are all in its fifo. the slices run
    // in step, which keeps the later fifos ahead of the reader and leaves no gap
    // inside a group.
    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            source <= 6'd0;
            record_index <= 3'd0;
        end else if (source == 6'd0) begin
            if (start) begin
                source <= 6'b000001;
            end
        end else if (advance) begin
            if (source[0]) begin
                source <= 6'b000010;
            end else if (source[1]) begin
                source <= 6'b000100;
                record_index <= 3'd0;
            end else if (last_of_slice) begin
                record_index <= 3'd0;
                if (source[5]) begin
                    source <= start ? 6'b000001 : 6'b000000;
                end else begin
                    source <= {source[4:0], 1'b0};
                end
            end else begin
                record_index <= record_index + 3'd1;
            end
        end
    end

    // record select
    always @(*) begin
        record_data = (head[63:0] & {64{source[0]}}) | (head[127:64] & {64{source[1]}});
        for (slice_number = 0; slice_number < 4; slice_number = slice_number + 1) begin
            record_data = record_data | (fifo_data[64 * slice_number +: 64] & {64{source[2 + slice_number]}});
        end
    end

    // two-entry output buffer. drn_ready steers only these registers, and the record
    // source above stalls on skid_valid, which is a register.
    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            drn_data <= 64'd0;
            drn_last <= 1'b0;
            drn_valid <= 1'b0;
            skid_last <= 1'b0;
            skid_valid <= 1'b0;
        end else if (output_free) begin
            if (skid_valid) begin
                drn_data <= skid_data;
                drn_last <= skid_last;
                drn_valid <= 1'b1;
                skid_valid <= 1'b0;
            end else if (advance) begin
                drn_data <= record_data;
                drn_last <= record_last;
                drn_valid <= 1'b1;
            end else begin
                drn_valid <= 1'b0;
            end
        end else if (advance) begin
            skid_last <= record_last;
            skid_valid <= 1'b1;
        end
    end

    always @(posedge core_clk) begin
        if (!output_free && advance) begin
            skid_data <= record_data;
        end
    end

endmodule

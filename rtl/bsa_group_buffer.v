module bsa_group_buffer #(
    parameter CHANNELS = 8
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        write_valid,
    input  wire [1:0]  write_channel,
    input  wire        write_last,
    input  wire [63:0] bank0_record,
    input  wire [63:0] bank1_record,
    input  wire        credit,
    output reg  [63:0] drain_data,
    output reg         drain_valid,
    output reg         drain_last
);

    localparam integer BANK_CHANNELS = CHANNELS / 2;
    localparam integer LAST_RECORD = CHANNELS - 1;
    localparam [3:0] CREDITS = 4'd8;

    // records in channel order, bank 0 first
    wire [64*CHANNELS-1:0] records;

    genvar record;
    generate
        for (record = 0; record < CHANNELS; record = record + 1) begin : g_record
            localparam integer CHANNEL = record % BANK_CHANNELS;
            wire       record_clk;
            reg [63:0] record_data;

            bsa_clock_gate u_gate (
                .clk(clk),
                .enable(write_valid & (write_channel == CHANNEL[1:0])),
                .scan_en(scan_en),
                .gclk(record_clk)
            );

            always @(posedge record_clk or negedge rst_n) begin
                if (!rst_n) begin
                    record_data <= 64'd0;
                end else begin
                    record_data <= (record < BANK_CHANNELS) ? bank0_record : bank1_record;
                end
            end

            assign records[64*record +: 64] = record_data;
        end
    endgenerate

    // stream under credits
    reg        streaming;
    reg [2:0]  stream_index;
    reg [3:0]  credits;
    wire       send = streaming & (credits != 4'd0);
    wire       send_last = send & (stream_index == LAST_RECORD[2:0]);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            streaming <= 1'b0;
            stream_index <= 3'd0;
            credits <= CREDITS;
            drain_data <= 64'd0;
            drain_valid <= 1'b0;
            drain_last <= 1'b0;
        end else begin
            if (write_valid & write_last) begin
                streaming <= 1'b1;
                stream_index <= 3'd0;
            end else if (send_last) begin
                streaming <= 1'b0;
                stream_index <= 3'd0;
            end else if (send) begin
                stream_index <= stream_index + 3'd1;
            end
            credits <= credits - {3'd0, send} + {3'd0, credit};
            drain_valid <= send;
            drain_last <= send_last;
            if (send) begin
                drain_data <= records[64*stream_index +: 64];
            end
        end
    end

endmodule

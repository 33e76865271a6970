module bsa_bridge_core (
    input  wire        core_clk,
    input  wire        rst_n,
    input  wire        req,
    input  wire        req_write,
    input  wire [11:0] req_addr,
    input  wire [31:0] req_wdata,
    input  wire        reg_done,
    input  wire        reg_error,
    input  wire [31:0] reg_rdata,
    output reg         ack,
    output reg  [31:0] ack_rdata,
    output reg         ack_error,
    output reg         core_ready,
    output reg         heartbeat,
    output reg         reg_req,
    output reg         reg_write,
    output reg  [11:0] reg_addr,
    output reg  [31:0] reg_wdata
);

    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] BUSY = 2'd1;
    localparam [1:0] DONE = 2'd2;

    wire req_sync;
    reg  [1:0] state;
    reg        withdrawn;
    reg  [2:0] beat_count;

    // reset value 1, so only a real low counts as seen after reset
    bsa_sync #(
        .RESET_VALUE(1'b1)
    ) u_req_sync (
        .clk(core_clk),
        .rst_n(rst_n),
        .d(req),
        .q(req_sync)
    );

    // ready once req has been seen low
    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            core_ready <= 1'b0;
        end else if (!req_sync) begin
            core_ready <= 1'b1;
        end
    end

    // handshake
    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            withdrawn <= 1'b0;
            ack <= 1'b0;
            reg_req <= 1'b0;
        end else begin
            reg_req <= 1'b0;
            case (state)
                IDLE: begin
                    if (core_ready && req_sync) begin
                        reg_req <= 1'b1;
                        withdrawn <= 1'b0;
                        state <= BUSY;
                    end
                end
                BUSY: begin
                    if (!req_sync) begin
                        withdrawn <= 1'b1;
                    end
                    // a request withdrawn by a fabric reset or a timeout gets no acknowledge
                    if (reg_done) begin
                        if (withdrawn || !req_sync) begin
                            state <= IDLE;
                        end else begin
                            ack <= 1'b1;
                            state <= DONE;
                        end
                    end
                end
                default: begin
                    if (!req_sync) begin
                        ack <= 1'b0;
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // request words, held until reg_done
    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            reg_write <= 1'b0;
        end else if (state == IDLE && core_ready && req_sync) begin
            reg_write <= req_write;
        end
    end

    // address and data have no reset, so that a reset never changes the
    // definition memories' mask and data pins while a write may still be
    // sampled; both are loaded with every request before they are used
    always @(posedge core_clk) begin
        if (state == IDLE && core_ready && req_sync) begin
            reg_addr <= req_addr;
            reg_wdata <= req_wdata;
        end
    end

    // answer words, no reset so the fabric side never samples a change
    always @(posedge core_clk) begin
        if (state == BUSY && reg_done && !withdrawn && req_sync) begin
            ack_rdata <= reg_rdata;
            ack_error <= reg_error;
        end
    end

    // heartbeat
    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_count <= 3'd0;
            heartbeat <= 1'b0;
        end else begin
            beat_count <= beat_count + 3'd1;
            if (beat_count == 3'd7) begin
                heartbeat <= ~heartbeat;
            end
        end
    end

endmodule

module bsa_ahb_port (
    input  wire        hclk,
    input  wire        hresetn,
    input  wire        hsel,
    input  wire [11:0] haddr,
    input  wire [1:0]  htrans,
    input  wire        hwrite,
    input  wire [2:0]  hsize,
    input  wire        hready,
    input  wire [31:0] hwdata,
    input  wire        ack,
    input  wire        core_ready,
    input  wire        heartbeat,
    input  wire [31:0] ack_rdata,
    input  wire        ack_error,
    output reg  [31:0] hrdata,
    output reg         hreadyout,
    output reg         hresp,
    output reg         req,
    output reg         req_write,
    output reg  [11:0] req_addr,
    output reg  [31:0] req_wdata
);

    localparam [2:0] IDLE = 3'd0;
    localparam [2:0] ERROR_FIRST = 3'd1;
    localparam [2:0] ERROR_LAST = 3'd2;
    localparam [2:0] WAIT = 3'd3;
    localparam [2:0] REQUEST = 3'd4;

    localparam [1:0] FORWARD = 2'd0;
    localparam [1:0] REJECT = 2'd1;
    localparam [1:0] LOCAL_READ = 2'd2;

    localparam [1:0] NONSEQ = 2'b10;
    localparam [1:0] SEQ = 2'b11;

    localparam [9:0] BRIDGE_WORD = 10'h005;

    wire ack_sync;
    wire ready_sync;
    wire heartbeat_sync;

    reg  [2:0]  state;
    reg  [2:0]  state_next;
    reg         hreadyout_next;
    reg         hresp_next;
    reg         req_next;
    reg         launch;
    reg         answer_local;
    reg         answer_core;
    reg         expire;

    reg  [1:0]  settle;
    reg  [11:0] pending_addr;
    reg         pending_write;
    reg         pending_word;
    reg  [7:0]  timer;
    reg         timed_out;
    reg         heartbeat_seen;
    reg         heartbeat_once;

    wire        primed = settle[1];
    wire        transfer = hreadyout && hsel && hready && (htrans == NONSEQ || htrans == SEQ);
    wire        bus_word = (hsize == 3'b010) && (haddr[1:0] == 2'b00);
    wire        heartbeat_moved = heartbeat_sync ^ heartbeat_seen;
    wire        timer_full = &timer;

    wire [1:0]  bus_decision;
    wire [1:0]  pending_decision;

    // crossings from the core half
    bsa_sync u_ack_sync (
        .clk(hclk),
        .rst_n(hresetn),
        .d(ack),
        .q(ack_sync)
    );

    bsa_sync u_ready_sync (
        .clk(hclk),
        .rst_n(hresetn),
        .d(core_ready),
        .q(ready_sync)
    );

    bsa_sync u_heartbeat_sync (
        .clk(hclk),
        .rst_n(hresetn),
        .d(heartbeat),
        .q(heartbeat_sync)
    );

    function [1:0] decide;
        input       word;
        input [9:0] word_addr;
        input       write;
        input       ready;
        input       blocked;
        begin
            if (!word || !ready) begin
                decide = REJECT;
            end else if (word_addr == BRIDGE_WORD && !write) begin
                decide = LOCAL_READ;
            end else if (word_addr == BRIDGE_WORD || blocked) begin
                decide = REJECT;
            end else begin
                decide = FORWARD;
            end
        end
    endfunction

    assign bus_decision = decide(bus_word, haddr[11:2], hwrite, ready_sync, timed_out);
    assign pending_decision = decide(pending_word, pending_addr[11:2], pending_write, ready_sync, timed_out);

    // synchronizer outputs are valid two edges after reset
    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            settle <= 2'b00;
        end else begin
            settle <= {settle[0], 1'b1};
        end
    end

    // next state
    always @(*) begin
        state_next = state;
        hreadyout_next = hreadyout;
        hresp_next = hresp;
        req_next = req;
        launch = 1'b0;
        answer_local = 1'b0;
        answer_core = 1'b0;
        expire = 1'b0;

        case (state)
            IDLE, ERROR_LAST: begin
                state_next = IDLE;
                hreadyout_next = 1'b1;
                hresp_next = 1'b0;
                if (transfer) begin
                    if (!primed || bus_decision == FORWARD) begin
                        state_next = WAIT;
                        hreadyout_next = 1'b0;
                    end else if (bus_decision != LOCAL_READ) begin
                        state_next = ERROR_FIRST;
                        hreadyout_next = 1'b0;
                        hresp_next = 1'b1;
                    end
                end
            end

            ERROR_FIRST: begin
                state_next = ERROR_LAST;
                hreadyout_next = 1'b1;
            end

            WAIT: begin
                if (!primed) begin
                    state_next = WAIT;
                end else if (pending_decision == LOCAL_READ) begin
                    state_next = IDLE;
                    hreadyout_next = 1'b1;
                    answer_local = 1'b1;
                end else if (pending_decision == REJECT || timer_full) begin
                    state_next = ERROR_FIRST;
                    hresp_next = 1'b1;
                    expire = (pending_decision == FORWARD);
                end else if (!ack_sync) begin
                    state_next = REQUEST;
                    req_next = 1'b1;
                    launch = 1'b1;
                end
            end

            default: begin
                if (!ready_sync) begin
                    state_next = ERROR_FIRST;
                    hresp_next = 1'b1;
                    req_next = 1'b0;
                end else if (ack_sync) begin
                    req_next = 1'b0;
                    answer_core = 1'b1;
                    if (ack_error) begin
                        state_next = ERROR_FIRST;
                        hresp_next = 1'b1;
                    end else begin
                        state_next = IDLE;
                        hreadyout_next = 1'b1;
                    end
                end else if (timer_full) begin
                    state_next = ERROR_FIRST;
                    hresp_next = 1'b1;
                    req_next = 1'b0;
                    expire = 1'b1;
                end
            end
        endcase
    end

    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            state <= IDLE;
            hreadyout <= 1'b1;
            hresp <= 1'b0;
            req <= 1'b0;
        end else begin
            state <= state_next;
            hreadyout <= hreadyout_next;
            hresp <= hresp_next;
            req <= req_next;
        end
    end

    // address phase
    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            pending_addr <= 12'd0;
            pending_write <= 1'b0;
            pending_word <= 1'b0;
        end else if (transfer) begin
            pending_addr <= haddr;
            pending_write <= hwrite;
            pending_word <= bus_word;
        end
    end

    // held words, no reset so the core half never samples a change
    always @(posedge hclk) begin
        if (launch) begin
            req_write <= pending_write;
            req_addr <= pending_addr;
            req_wdata <= hwdata;
        end
    end

    // load BRIDGE in every cycle with hreadyout high, which gives a zero-wait read
    // without a path from the address decode. read data is sampled only at the end
    // of a read data phase, and this never overwrites it there.
    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            hrdata <= 32'd0;
        end else if (answer_core) begin
            hrdata <= ack_rdata;
        end else if (hreadyout || answer_local) begin
            hrdata <= {31'd0, timed_out};
        end
    end

    // timeout
    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            timer <= 8'd0;
        end else if (transfer) begin
            timer <= 8'd0;
        end else if (state == WAIT || state == REQUEST) begin
            timer <= timer + 8'd1;
        end
    end

    // leave the timed-out state only after two heartbeat changes with ack low. an
    // acknowledge still in flight at the timeout is then seen and gone before the
    // next request, and cannot answer a later access.
    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            timed_out <= 1'b0;
            heartbeat_seen <= 1'b0;
            heartbeat_once <= 1'b0;
        end else begin
            heartbeat_seen <= heartbeat_sync;
            if (expire) begin
                timed_out <= 1'b1;
                heartbeat_once <= 1'b0;
            end else if (!timed_out || ack_sync) begin
                heartbeat_once <= 1'b0;
            end else if (heartbeat_moved) begin
                heartbeat_once <= 1'b1;
                if (heartbeat_once) begin
                    timed_out <= 1'b0;
                end
            end
        end
    end

endmodule

module bsa_top (
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire [15:0]  tw_data,
    input  wire [1:0]   tw_k,
    input  wire         tw_err,
    input  wire [127:0] smp_data,
    input  wire         smp_valid,
    input  wire         smp_first,
    output wire [63:0]  drn_data,
    output wire         drn_valid,
    output wire         drn_last,
    input  wire         drn_ready,
    input  wire         hclk,
    input  wire         hresetn,
    input  wire         hsel,
    input  wire [11:0]  haddr,
    input  wire [1:0]   htrans,
    input  wire         hwrite,
    input  wire [2:0]   hsize,
    input  wire         hready,
    input  wire [31:0]  hwdata,
    output wire [31:0]  hrdata,
    output wire         hreadyout,
    output wire         hresp,
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [11:0]  scan_in,
    output wire [11:0]  scan_out
);

    // equal to the slice default, which is never overridden
    localparam CHANNELS = 8;
    localparam SAMPLE_BITS = 16 * CHANNELS;

    wire         core_reset_n;

    wire         parser_busy;
    wire         accept;
    wire [63:0]  pulse_id;
    wire [15:0]  rate;
    wire [15:0]  destination;
    wire [31:0]  modifiers;
    wire [63:0]  timestamp;
    wire         frame_good;
    wire         crc_error;
    wire         code_error;
    wire         frame_overrun;

    wire         memory_enable;
    wire         memory_write;
    wire [5:0]   memory_address;
    wire [63:0]  memory_write_data;
    wire [63:0]  low_mask;
    wire [63:0]  high_mask;
    wire [63:0]  low_read_data;
    wire [63:0]  high_read_data;
    wire [31:0]  match_vector;
    wire [31:0]  first_vector;
    wire [31:0]  close_vector;
    wire         match_done;
    wire         active_set;
    wire         set_valid;
    wire         swap_pending;
    wire         swap;

    wire [127:0] sample_data;
    wire [3:0]   sample_valid;
    wire         pulse_valid;
    wire         pulse_busy;
    wire         deliver;
    wire [255:0] counts;
    wire [31:0]  halves;
    wire [7:0]   metal_revision;
    wire         pulse_delivered;
    wire         pulse_dropped;
    wire         beat_dropped;
    wire [5:0]   averages_abandoned;

    wire         hdr_valid;
    wire         hdr_ready;
    wire [63:0]  hdr_word0;
    wire [63:0]  hdr_word1;
    wire         drain_cmd_valid;
    wire [4:0]   drain_cmd_def;
    wire         drain_cmd_half;
    wire         group_drained;
    wire [5:0]   groups_dropped;
    wire [255:0] slice_data;
    wire [3:0]   slice_valid;
    wire [3:0]   slice_last;
    wire [3:0]   slice_credit;
    wire [3:0]   slice_done;

    wire         req;
    wire         req_write;
    wire [11:0]  req_addr;
    wire [31:0]  req_wdata;
    wire         ack;
    wire [31:0]  ack_rdata;
    wire         ack_error;
    wire         core_ready;
    wire         heartbeat;
    wire         reg_req;
    wire         reg_write;
    wire [11:0]  reg_addr;
    wire [31:0]  reg_wdata;
    wire         reg_done;
    wire         reg_error;
    wire [31:0]  reg_rdata;
    wire         swap_request;
    wire [6:0]   window_cycles;
    wire         definition_request;
    wire         definition_write;
    wire         definition_active;
    wire [4:0]   definition_index;
    wire [1:0]   definition_word;
    wire         definition_done;
    wire [31:0]  definition_read_data;

    // the top's own chains are stitched after synthesis
    wire         unused_scan_in = ^scan_in[11:8];

    assign scan_out[11:8] = 4'd0;

    bsa_reset_sync u_core_reset (
        .clk(core_clk),
        .rst_n_in(core_rst_n),
        .test_mode(test_mode),
        .rst_n_out(core_reset_n)
    );

    bsa_parser u_parser (
        .clk(core_clk),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .tw_data(tw_data),
        .tw_k(tw_k),
        .tw_err(tw_err),
        .busy(parser_busy),
        .accept(accept),
        .pulse_id(pulse_id),
        .rate(rate),
        .destination(destination),
        .modifiers(modifiers),
        .timestamp(timestamp),
        .frame_good(frame_good),
        .crc_error(crc_error),
        .code_error(code_error),
        .frame_overrun(frame_overrun)
    );

    bsa_matcher u_matcher (
        .clk(core_clk),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .start(accept),
        .rate(rate),
        .destination(destination),
        .modifiers(modifiers),
        .counts(counts),
        .parser_busy(parser_busy),
        .pulse_busy(pulse_busy),
        .swap_request(swap_request),
        .definition_request(definition_request),
        .definition_write(definition_write),
        .definition_active(definition_active),
        .definition_index(definition_index),
        .definition_word(definition_word),
        .definition_write_data(reg_wdata),
        .definition_done(definition_done),
        .definition_read_data(definition_read_data),
        .memory_enable(memory_enable),
        .memory_write(memory_write),
        .memory_address(memory_address),
        .memory_write_data(memory_write_data),
        .low_mask(low_mask),
        .high_mask(high_mask),
        .low_read_data(low_read_data),
        .high_read_data(high_read_data),
        .match_vector(match_vector),
        .first_vector(first_vector),
        .close_vector(close_vector),
        .match_done(match_done),
        .active_set(active_set),
        .set_valid(set_valid),
        .swap_pending(swap_pending),
        .swap(swap)
    );

    // definition bits 63:0 and 127:64 at address {set, definition}
    bsa_sram_1p u_def_lo (
        .clk(core_clk),
        .scan_en(scan_en),
        .enable(memory_enable),
        .write(memory_write),
        .addr(memory_address),
        .write_data(memory_write_data),
        .write_mask(low_mask),
        .read_data(low_read_data)
    );

    bsa_sram_1p u_def_hi (
        .clk(core_clk),
        .scan_en(scan_en),
        .enable(memory_enable),
        .write(memory_write),
        .addr(memory_address),
        .write_data(memory_write_data),
        .write_mask(high_mask),
        .read_data(high_read_data)
    );

    bsa_distributor u_distributor (
        .clk(core_clk),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .smp_data(smp_data),
        .smp_valid(smp_valid),
        .smp_first(smp_first),
        .accept(accept),
        .window_cycles(window_cycles),
        .match_done(match_done),
        .match_vector(match_vector),
        .close_vector(close_vector),
        .swap(swap),
        .sample_data(sample_data),
        .sample_valid(sample_valid),
        .pulse_valid(pulse_valid),
        .pulse_busy(pulse_busy),
        .deliver(deliver),
        .counts(counts),
        .halves(halves),
        .pulse_delivered(pulse_delivered),
        .pulse_dropped(pulse_dropped),
        .beat_dropped(beat_dropped),
        .abandoned_count(averages_abandoned)
    );

    bsa_drain_sequencer #(
        .CHANNELS(CHANNELS)
    ) u_drain_sequencer (
        .clk(core_clk),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .deliver(deliver),
        .close_vector(close_vector),
        .halves(halves),
        .counts(counts),
        .pulse_id(pulse_id),
        .hdr_ready(hdr_ready),
        .slice_done(slice_done),
        .drn_valid(drn_valid),
        .drn_last(drn_last),
        .drn_ready(drn_ready),
        .hdr_valid(hdr_valid),
        .hdr_word0(hdr_word0),
        .hdr_word1(hdr_word1),
        .drain_cmd_valid(drain_cmd_valid),
        .drain_cmd_def(drain_cmd_def),
        .drain_cmd_half(drain_cmd_half),
        .group_drained(group_drained),
        .dropped_count(groups_dropped)
    );

    bsa_merger #(
        .CHANNELS(CHANNELS)
    ) u_merger (
        .core_clk(core_clk),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .hdr_valid(hdr_valid),
        .hdr_word0(hdr_word0),
        .hdr_word1(hdr_word1),
        .hdr_ready(hdr_ready),
        .slice_data(slice_data),
        .slice_valid(slice_valid),
        .slice_last(slice_last),
        .slice_credit(slice_credit),
        .slice_done(slice_done),
        .drn_ready(drn_ready),
        .drn_data(drn_data),
        .drn_valid(drn_valid),
        .drn_last(drn_last)
    );

    // slices, chains 2s and 2s + 1 in slice s
    bsa_slice u_slice0 (
        .core_clk(core_clk),
        .core_rst_n(core_rst_n),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in[1:0]),
        .scan_out(scan_out[1:0]),
        .sample_data(sample_data[SAMPLE_BITS-1:0]),
        .sample_valid(sample_valid[0]),
        .pulse_valid(pulse_valid),
        .pulse_match(match_vector),
        .pulse_first(first_vector),
        .pulse_close(close_vector),
        .drain_cmd_valid(drain_cmd_valid),
        .drain_cmd_def(drain_cmd_def),
        .drain_cmd_half(drain_cmd_half),
        .drain_data(slice_data[63:0]),
        .drain_valid(slice_valid[0]),
        .drain_last(slice_last[0]),
        .drain_credit(slice_credit[0])
    );

    bsa_slice u_slice1 (
        .core_clk(core_clk),
        .core_rst_n(core_rst_n),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in[3:2]),
        .scan_out(scan_out[3:2]),
        .sample_data(sample_data[SAMPLE_BITS-1:0]),
        .sample_valid(sample_valid[1]),
        .pulse_valid(pulse_valid),
        .pulse_match(match_vector),
        .pulse_first(first_vector),
        .pulse_close(close_vector),
        .drain_cmd_valid(drain_cmd_valid),
        .drain_cmd_def(drain_cmd_def),
        .drain_cmd_half(drain_cmd_half),
        .drain_data(slice_data[127:64]),
        .drain_valid(slice_valid[1]),
        .drain_last(slice_last[1]),
        .drain_credit(slice_credit[1])
    );

    bsa_slice u_slice2 (
        .core_clk(core_clk),
        .core_rst_n(core_rst_n),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in[5:4]),
        .scan_out(scan_out[5:4]),
        .sample_data(sample_data[SAMPLE_BITS-1:0]),
        .sample_valid(sample_valid[2]),
        .pulse_valid(pulse_valid),
        .pulse_match(match_vector),
        .pulse_first(first_vector),
        .pulse_close(close_vector),
        .drain_cmd_valid(drain_cmd_valid),
        .drain_cmd_def(drain_cmd_def),
        .drain_cmd_half(drain_cmd_half),
        .drain_data(slice_data[191:128]),
        .drain_valid(slice_valid[2]),
        .drain_last(slice_last[2]),
        .drain_credit(slice_credit[2])
    );

    bsa_slice u_slice3 (
        .core_clk(core_clk),
        .core_rst_n(core_rst_n),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in[7:6]),
        .scan_out(scan_out[7:6]),
        .sample_data(sample_data[SAMPLE_BITS-1:0]),
        .sample_valid(sample_valid[3]),
        .pulse_valid(pulse_valid),
        .pulse_match(match_vector),
        .pulse_first(first_vector),
        .pulse_close(close_vector),
        .drain_cmd_valid(drain_cmd_valid),
        .drain_cmd_def(drain_cmd_def),
        .drain_cmd_half(drain_cmd_half),
        .drain_data(slice_data[255:192]),
        .drain_valid(slice_valid[3]),
        .drain_last(slice_last[3]),
        .drain_credit(slice_credit[3])
    );

    bsa_ahb_port u_ahb_port (
        .hclk(hclk),
        .hresetn(hresetn),
        .hsel(hsel),
        .haddr(haddr),
        .htrans(htrans),
        .hwrite(hwrite),
        .hsize(hsize),
        .hready(hready),
        .hwdata(hwdata),
        .hrdata(hrdata),
        .hreadyout(hreadyout),
        .hresp(hresp),
        .req(req),
        .req_write(req_write),
        .req_addr(req_addr),
        .req_wdata(req_wdata),
        .ack(ack),
        .ack_rdata(ack_rdata),
        .ack_error(ack_error),
        .core_ready(core_ready),
        .heartbeat(heartbeat)
    );

    bsa_bridge_core u_bridge_core (
        .core_clk(core_clk),
        .rst_n(core_reset_n),
        .req(req),
        .req_write(req_write),
        .req_addr(req_addr),
        .req_wdata(req_wdata),
        .ack(ack),
        .ack_rdata(ack_rdata),
        .ack_error(ack_error),
        .core_ready(core_ready),
        .heartbeat(heartbeat),
        .reg_req(reg_req),
        .reg_write(reg_write),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_done(reg_done),
        .reg_error(reg_error),
        .reg_rdata(reg_rdata)
    );

    bsa_registers #(
        .CHANNELS(CHANNELS)
    ) u_registers (
        .clk(core_clk),
        .rst_n(core_reset_n),
        .reg_req(reg_req),
        .reg_write(reg_write),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_done(reg_done),
        .reg_error(reg_error),
        .reg_rdata(reg_rdata),
        .active_set(active_set),
        .set_valid(set_valid),
        .swap_pending(swap_pending),
        .swap_request(swap_request),
        .window_cycles(window_cycles),
        .definition_request(definition_request),
        .definition_write(definition_write),
        .definition_active(definition_active),
        .definition_index(definition_index),
        .definition_word(definition_word),
        .definition_done(definition_done),
        .definition_read_data(definition_read_data),
        .timestamp(timestamp),
        .frame_good(frame_good),
        .crc_error(crc_error),
        .code_error(code_error),
        .frame_overrun(frame_overrun),
        .pulse_delivered(pulse_delivered),
        .pulse_dropped(pulse_dropped),
        .beat_dropped(beat_dropped),
        .group_drained(group_drained),
        .groups_dropped(groups_dropped),
        .averages_abandoned(averages_abandoned),
        .counts(counts),
        .halves(halves),
        .metal_revision(metal_revision)
    );

    bsa_revision u_revision (
        .revision(metal_revision)
    );

`ifdef FUNCTIONAL
    // a core reset leaves the definition memories' address, data and mask
    // pins as they were, so that it can drop a write but never move one
    reg [197:0] definition_pins_at_reset;
    reg         definition_pins_taken = 1'b0;

    always @(negedge core_rst_n) begin
        definition_pins_at_reset = {memory_address, memory_write_data, low_mask, high_mask};
        definition_pins_taken = 1'b1;
    end

    always @(posedge core_clk) begin
        if (!core_rst_n && definition_pins_taken) begin
            assert ({memory_address, memory_write_data, low_mask, high_mask} === definition_pins_at_reset)
            else $error("definition memory address, data or mask pins moved after core_rst_n fell: address %h, was %h",
                        memory_address, definition_pins_at_reset[197:192]);
        end
    end
`endif

endmodule

`timescale 1ns/1ps

interface bsa_top_pins;
  logic core_clk = 0;
  logic core_rst_n = 0;
  logic [15:0] tw_data = 0;
  logic [1:0] tw_k = 0;
  logic tw_err = 0;
  logic [127:0] smp_data = 0;
  logic smp_valid = 0;
  logic smp_first = 0;
  logic [63:0] drn_data;
  logic drn_valid;
  logic drn_last;
  logic drn_ready = 0;
  logic hclk = 0;
  logic hresetn = 0;
  logic hsel = 0;
  logic [11:0] haddr = 0;
  logic [1:0] htrans = 0;
  logic hwrite = 0;
  logic [2:0] hsize = 0;
  logic [31:0] hwdata = 0;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;
  logic [11:0] scan_out;
  logic test_mode = 0;
  event apply;
endinterface

import bsa_model_pkg::*;

// tasks wait on falling edges and read the outputs there, and inputs change
// away from the rising edges, so nothing races the edges that the design samples
class bsa_bench;

  localparam bit [1:0] IDLE = 2'b00;
  localparam bit [1:0] BUSY = 2'b01;
  localparam bit [1:0] NONSEQ = 2'b10;
  localparam int TIMEOUT = 256;
  localparam realtime RESET_LENGTH = 80.0;

  typedef struct packed {
    bit error;
    bit aborted;
    bit [15:0] waits;
    bit [31:0] data;
  } response_t;

  typedef struct packed {
    bit [63:0] pulse_id;
    bit [63:0] timestamp;
    bit [15:0] rate;
    bit [15:0] dest;
    bit [31:0] modifier;
  } frame_t;

  virtual bsa_top_pins pins;
  bsa_model model;
  string test_name;
  int seed;
  real core_period;
  real hclk_offset;
  bit core_running = 1;
  bit failed = 0;
  bit trace = 0;

  // inputs set by the tasks and copied to the pins by the module
  typedef struct packed {
    bit test_mode;
    bit core_rst_n;
    bit hresetn;
    bit hsel;
    bit [11:0] haddr;
    bit [1:0] htrans;
    bit hwrite;
    bit [2:0] hsize;
    bit [31:0] hwdata;
  } drive_t;

  drive_t drive = '0;

  function automatic void apply();
    -> pins.apply;
  endfunction

  // values for the next rising edge of core_clk
  bit [18:0] next_word;
  bit [129:0] next_beat;
  bit next_ready;

  function new(virtual bsa_top_pins pins);
    this.pins = pins;
    model = new();
  endfunction

  function automatic void fail(string message);
    if (failed)
      return;
    failed = 1;
    $display("ERROR %s: core cycle %0d, %0.1f ns: %s", test_name, cycle, $realtime, message);
    $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic string register_name(bit [11:0] address);
    if (address >= ADDRESS_DEF_ACTIVE && address < 12'h800)
      return $sformatf("DEF_ACTIVE[%0d][%0d]", (address - ADDRESS_DEF_ACTIVE) / 16, (address / 4) % 4);
    if (address >= ADDRESS_DEF_SHADOW && address < ADDRESS_DEF_ACTIVE)
      return $sformatf("DEF_SHADOW[%0d][%0d]", (address - ADDRESS_DEF_SHADOW) / 16, (address / 4) % 4);
    if (address >= ADDRESS_COUNTERS && address < ADDRESS_COUNTERS + 4 * COUNTERS)
      return counter_name((address - ADDRESS_COUNTERS) / 4);
    if (address >= ADDRESS_DEF_STATE && address < ADDRESS_DEF_STATE + 4 * DEFS)
      return $sformatf("DEF_STATE[%0d]", (address - ADDRESS_DEF_STATE) / 4);
    case (address)
      ADDRESS_ID: return "ID";
      ADDRESS_CONFIG: return "CONFIG";
      ADDRESS_CTRL: return "CTRL";
      ADDRESS_STATUS: return "STATUS";
      ADDRESS_WINDOW: return "WINDOW";
      ADDRESS_BRIDGE: return "BRIDGE";
      ADDRESS_TIMESTAMP_LO: return "TIMESTAMP_LO";
      ADDRESS_TIMESTAMP_HI: return "TIMESTAMP_HI";
      default: return $sformatf("offset %03h", address);
    endcase
  endfunction

  longint cycle = 0;
  longint release_edge = 0;
  bit core_judged = 0;
  realtime core_released_at = 0;

  bit [18:0] word_plan [longint];
  bit [128:0] beat_plan [longint];
  longint plan_end = 0;
  int ready_percent = 100;
  bit noisy_idle = 1;

  bit [63:0] record [RECORDS];
  int record_index = 0;
  bit hold_pending = 0;
  bit [64:0] held_record;
  int ready_high_edges = 0;
  bit check_gaps = 0;
  bit group_ended = 0;
  longint ended_pulse = -1;
  longint groups_observed = 0;

  // core_clk rising edge
  function automatic void core_edge();
    cycle++;
    if (core_judged && pins.core_rst_n && cycle > release_edge + 4)
      model.cycle(cycle, pins.tw_data, pins.tw_k, pins.tw_err, pins.smp_valid, pins.smp_first, pins.smp_data);
    monitor_drain();
    if (model.faults.size() > 0)
      fail(model.faults.pop_front());
    plan_next(cycle + 1);
  endfunction

  function automatic void plan_next(longint next);
    // inputs stay idle while the core leaves reset, which takes two or three edges
    if (next <= release_edge + 8)
      clear_plans(next, next);
    if (word_plan.exists(next)) begin
      next_word = word_plan[next];
      word_plan.delete(next);
    end else begin
      next_word = idle_word();
    end
    if (beat_plan.exists(next)) begin
      next_beat = {1'b1, beat_plan[next]};
      beat_plan.delete(next);
    end else if (noisy_idle) begin
      next_beat = {1'b0, 1'($urandom), random_wide()};
    end else begin
      next_beat = {2'b00, next_beat[127:0]};
    end
    next_ready = (($urandom % 100) < ready_percent);
  endfunction

  // response rules at hclk
  bit fabric_judged = 0;
  bit data_phase = 0;
  bit error_started = 0;
  bit timed_out_expected = 0;
  realtime fabric_asserted_at = -1;

  function automatic void fabric_edge();
    if (!fabric_judged)
      return;
    if (!pins.hresetn) begin
      if ((pins.hreadyout !== 1'b1 || pins.hresp !== 1'b0) && $realtime != fabric_asserted_at)
        fail("hreadyout low or hresp high while hresetn is low");
      data_phase = 0;
      error_started = 0;
      return;
    end
    if (data_phase) begin
      if (!pins.hreadyout) begin
        if (pins.hresp)
          error_started = 1;
        else if (error_started)
          fail("hresp fell between the two cycles of an ERROR response");
      end else begin
        if (pins.hresp && !error_started)
          fail("ERROR response without its first cycle (hreadyout low, hresp high)");
        if (!pins.hresp && error_started)
          fail("ERROR response ended with hresp low");
        data_phase = 0;
        error_started = 0;
      end
    end else if (pins.hreadyout !== 1'b1 || pins.hresp !== 1'b0) begin
      fail($sformatf("hreadyout %0d hresp %0d outside a data phase", pins.hreadyout, pins.hresp));
    end
    if (pins.hsel && pins.hreadyout && pins.htrans[1])
      data_phase = 1;
  endfunction

  function automatic bit [18:0] idle_word();
    int pick = $urandom % 16;
    bit [15:0] data = 16'($urandom);
    if (!noisy_idle)
      return {1'b0, 2'b10, 8'hBC, data[7:0]};
    if (pick < 11)
      return {1'b0, 2'b00, data};
    if (pick < 13)
      return {1'b0, pick[0] ? 2'b01 : 2'b10, data};
    if (pick < 15)
      return {1'b0, 2'b11, (data == 16'hBCFB) ? 16'hBCFC : data};
    // a start of frame with a code error is ignored
    return {1'b1, 2'b11, 16'hBCFB};
  endfunction

  function automatic bit [127:0] random_wide();
    return {32'($urandom), 32'($urandom), 32'($urandom), 32'($urandom)};
  endfunction

  function automatic void monitor_drain();
    if (!core_judged)
      return;
    if (!pins.core_rst_n) begin
      if (pins.drn_valid)
        fail("drn_valid high while core_rst_n is low");
      record_index = 0;
      hold_pending = 0;
      group_ended = 0;
      ready_high_edges = 0;
      return;
    end

    if (hold_pending && (!pins.drn_valid || {pins.drn_last, pins.drn_data} != held_record))
      fail($sformatf("drain record %016h withdrawn or changed before it moved (valid %0d, data %016h)",
                     held_record[63:0], pins.drn_valid, pins.drn_data));

    if (check_gaps && ready_high_edges >= 3 && !pins.drn_valid) begin
      if (record_index > 0)
        fail($sformatf("idle cycle before record %0d of a group with drn_ready high", record_index));
      else if (group_ended && model.waiting_from_pulse(ended_pulse, cycle) > 0)
        fail("gap between waiting groups with drn_ready high");
    end
    group_ended = 0;

    if (pins.drn_valid && pins.drn_ready) begin
      record[record_index] = pins.drn_data;
      if (pins.drn_last != (record_index == RECORDS - 1))
        fail($sformatf("drn_last %0d on record %0d of a group", pins.drn_last, record_index));
      record_index++;
      if (record_index == RECORDS) begin
        record_index = 0;
        ended_pulse = model.drained(record);
        group_ended = 1;
        groups_observed++;
      end
    end

    hold_pending = pins.drn_valid && !pins.drn_ready;
    held_record = {pins.drn_last, pins.drn_data};
    ready_high_edges = pins.drn_ready ? ready_high_edges + 1 : 0;
  endfunction

  task automatic core_wait(int edges);
    repeat (edges) @(negedge pins.core_clk);
  endtask

  task automatic core_wait_until(longint target);
    while (cycle < target)
      @(negedge pins.core_clk);
  endtask

  function automatic void put_word(longint at, bit err, bit [1:0] k, bit [15:0] data);
    if (word_plan.exists(at))
      fail($sformatf("bench: two timing words planned for cycle %0d", at));
    word_plan[at] = {err, k, data};
    if (at > plan_end)
      plan_end = at;
  endfunction

  function automatic void put_beat(longint at, bit first, bit [127:0] data);
    if (beat_plan.exists(at))
      fail($sformatf("bench: two beats planned for cycle %0d", at));
    beat_plan[at] = {first, data};
    if (at > plan_end)
      plan_end = at;
  endfunction

  function automatic void clear_plans(longint from, longint to);
    for (longint at = from; at <= to; at++) begin
      if (word_plan.exists(at))
        word_plan.delete(at);
      if (beat_plan.exists(at))
        beat_plan.delete(at);
    end
  endfunction

  // frames

  bit [31:0] id_prefix;
  bit [31:0] pulse_serial = 0;
  bit [63:0] time_base = 64'h0000_0123_4000_0000;
  bit [15:0] dest_pool [4] = '{16'h0001, 16'h00A5, 16'h1234, 16'hFF00};
  bit [31:0] modifier_pool [4] = '{32'h0000_0000, 32'h8000_0001, 32'h0F0F_1234, 32'hDEAD_BEEF};

  function automatic frame_t next_frame();
    frame_t frame;
    pulse_serial++;
    time_base += 64'd1882 + 64'($urandom % 7);
    frame.pulse_id = {id_prefix, pulse_serial};
    frame.timestamp = time_base;
    frame.rate = 16'(1 << ($urandom % 16));
    if ($urandom % 3 == 0)
      frame.rate |= 16'(1 << ($urandom % 16));
    frame.dest = dest_pool[$urandom % 4];
    frame.modifier = modifier_pool[$urandom % 4];
    return frame;
  endfunction

  function automatic void frame_words(frame_t frame, output bit [15:0] word [15]);
    bit [191:0] payload = {frame.pulse_id, frame.timestamp, frame.rate, frame.dest, frame.modifier};
    bit [31:0] crc = frame_crc(payload);
    word[0] = 16'hBCFB;
    for (int w = 1; w <= 12; w++)
      word[w] = payload[191 - 16 * (w - 1) -: 16];
    word[13] = crc[31:16];
    word[14] = crc[15:0];
  endfunction

  // plans the 15 words from start; returns the cycle of word 14
  function automatic longint put_frame(longint start, frame_t frame);
    bit [15:0] word [15];
    if (trace)
      $display("frame %016h planned at cycles %0d to %0d", frame.pulse_id, start, start + 14);
    frame_words(frame, word);
    for (int w = 0; w < 15; w++)
      put_word(start + w, 1'b0, (w == 0) ? 2'b11 : 2'b00, word[w]);
    return start + 14;
  endfunction

  function automatic bit [127:0] random_samples(int style);
    bit [127:0] value;
    for (int j = 0; j < CHANNELS; j++) begin
      int pick = $urandom % 8;
      bit [15:0] sample = 16'($urandom);
      if (style == 1)
        sample = 16'hFFFF;
      else if (style == 2 && pick == 0)
        sample = 16'hFFFF;
      else if (style == 2 && pick == 1)
        sample = 16'h0000;
      value[16 * j +: 16] = sample;
    end
    return value;
  endfunction

  int beat_mode = 0;
  int sample_style = 2;

  // four beats of one pulse inside the window that opens after e0
  function automatic void put_beats(longint e0, int mode);
    longint at;
    // mode 2 closes the window on odd frames, so delivered pulses come as close as they can
    if (mode == 1 || (mode == 2 && frames_sent % 2 == 0)) begin
      for (int b = 0; b < 4; b++)
        put_beat(e0 + 1 + b, b == 0, random_samples(sample_style));
      return;
    end
    if (mode == 2) begin
      for (int b = 0; b < 4; b++)
        put_beat(e0 + model.window - 3 + b, b == 0, random_samples(sample_style));
      return;
    end
    at = e0 + 1 + ($urandom % 8);
    for (int b = 0; b < 4; b++) begin
      put_beat(at, b == 0, random_samples(sample_style));
      at += 1 + (($urandom % 4 == 0) ? 1 : 0);
    end
  endfunction

  int frames_sent = 0;
  longint first_frame_start = -1;
  longint last_frame_start = -1;
  int spacing = FRAME_SPACING;
  bit traffic_hold = 0;
  bit traffic_running = 0;

  function automatic void send_pulse(longint start);
    frame_t frame = next_frame();
    longint e0 = put_frame(start, frame);
    put_beats(e0, beat_mode);
    frames_sent++;
    if (first_frame_start < 0)
      first_frame_start = start;
    last_frame_start = start;
  endfunction

  task automatic traffic(int frames);
    longint start = cycle + 16;
    if (last_frame_start >= 0 && start < last_frame_start + spacing)
      start = last_frame_start + spacing;
    traffic_running = 1;
    for (int i = 0; i < frames; i++) begin
      while (traffic_hold)
        @(negedge pins.core_clk);
      if (start < cycle + 8)
        start = cycle + 8;
      core_wait_until(start - 4);
      send_pulse(start);
      start += spacing;
    end
    traffic_running = 0;
  endtask

  task automatic wait_traffic();
    while (traffic_running)
      @(negedge pins.core_clk);
  endtask

  // holds new frames back until every planned pulse has been resolved
  task automatic quiet_link();
    traffic_hold = 1;
    core_wait_until(plan_end + WMAX + 64);
  endtask

  task automatic wait_quiet(int limit);
    int idle = 0;
    longint start = cycle;
    while (idle < 64) begin
      @(negedge pins.core_clk);
      if (model.quiet() && record_index == 0 && !pins.drn_valid && cycle > plan_end + WMAX)
        idle++;
      else
        idle = 0;
      if (cycle - start > limit)
        fail($sformatf("drain did not finish within %0d cycles:%s", limit, model.outstanding()));
    end
  endtask

  // bus master

  function automatic void bus_idle();
    drive.hsel = 1'b0;
    drive.htrans = IDLE;
    drive.hwrite = 1'b0;
    apply();
  endfunction

  // outputs read at a falling edge are the ones the next rising edge samples
  task automatic bus_transfer(input bit write, input bit [11:0] address, input bit [31:0] data,
                              input bit [2:0] size, input bit [1:0] kind, input bit select,
                              input bit aligned, output response_t response);
    response = '0;
    if (!aligned)
      @(negedge pins.hclk);
    else if (pins.hclk)
      fail("bench: an aligned transfer must start while hclk is low");
    drive.hsel = select;
    drive.haddr = address;
    drive.htrans = kind;
    drive.hwrite = write;
    drive.hsize = size;
    apply();

    // address phase
    while (!pins.hreadyout) begin
      @(negedge pins.hclk);
      if (!pins.hresetn) begin
        response.aborted = 1;
        bus_idle();
        return;
      end
    end
    @(negedge pins.hclk);
    bus_idle();
    if (!pins.hresetn) begin
      response.aborted = 1;
      return;
    end
    drive.hwdata = write ? data : 32'($urandom);
    apply();

    // data phase
    while (!pins.hreadyout) begin
      response.waits++;
      if (response.waits > 3 * TIMEOUT) begin
        fail($sformatf("no response to %s of %s within %0d hclk cycles",
                       write ? "write" : "read", register_name(address), 3 * TIMEOUT));
        return;
      end
      @(negedge pins.hclk);
      if (!pins.hresetn) begin
        response.aborted = 1;
        return;
      end
    end
    response.error = pins.hresp;
    response.data = pins.hrdata;
    if (trace)
      $display("%0.1f ns: %s %s %08h size %0d: %s %08h after %0d waits", $realtime, write ? "write" : "read",
               register_name(address), data, size, response.error ? "ERROR" : "OKAY", response.data, response.waits);
    @(negedge pins.hclk);
  endtask

  task automatic raw_read(input bit [11:0] address, output response_t response);
    bus_transfer(1'b0, address, 32'd0, 3'd2, NONSEQ, 1'b1, 1'b0, response);
  endtask

  task automatic raw_write(input bit [11:0] address, input bit [31:0] data, output response_t response);
    bus_transfer(1'b1, address, data, 3'd2, NONSEQ, 1'b1, 1'b0, response);
  endtask

  function automatic void expected_read(bit [11:0] address, output bit [31:0] data, output bit [31:0] mask);
    model.read(address, data, mask);
    if (address == ADDRESS_BRIDGE)
      data = {31'd0, timed_out_expected};
  endfunction

  function automatic void judge_read(bit [11:0] address, response_t response, bit [31:0] expected, bit [31:0] mask);
    if (response.aborted)
      fail($sformatf("read of %s cut short", register_name(address)));
    else if (response.error)
      fail($sformatf("read of %s ended with ERROR, expected OKAY", register_name(address)));
    else if (((response.data ^ expected) & mask) != 0)
      fail($sformatf("read of %s returned %08h, expected %08h", register_name(address), response.data, expected));
  endfunction

  task automatic reg_read(input bit [11:0] address, output bit [31:0] data);
    response_t response;
    bit [31:0] expected;
    bit [31:0] mask;
    raw_read(address, response);
    expected_read(address, expected, mask);
    judge_read(address, response, expected, mask);
    data = response.data;
  endtask

  task automatic check_read(input bit [11:0] address);
    bit [31:0] data;
    reg_read(address, data);
  endtask

  task automatic reg_write(input bit [11:0] address, input bit [31:0] data);
    response_t response;
    bit expected_error = model.transfer_error(1'b1, address, 3'd2);
    raw_write(address, data, response);
    if (response.aborted)
      fail($sformatf("write of %s cut short", register_name(address)));
    else if (response.error != expected_error)
      fail($sformatf("write of %08h to %s ended with %s, expected %s", data, register_name(address),
                     response.error ? "ERROR" : "OKAY", expected_error ? "ERROR" : "OKAY"));
    if (!response.error)
      model.write(address, data);
  endtask

  task automatic check_counters();
    bit [8:0] state;
    for (int i = 0; i < COUNTERS; i++)
      check_read(ADDRESS_COUNTERS + 12'(4 * i));
    check_read(ADDRESS_TIMESTAMP_LO);
    check_read(ADDRESS_TIMESTAMP_HI);
    check_read(ADDRESS_STATUS);
    check_read(ADDRESS_WINDOW);
    for (int i = 0; i < 2; i++)
      state_read($urandom % DEFS, state);
  endtask

  // waits until the port serves an access after a reset of the core domain
  task automatic wait_port(int limit);
    response_t response;
    for (int i = 0; ; i++) begin
      raw_read(ADDRESS_STATUS, response);
      if (!response.error && !response.aborted)
        break;
      if (i == limit)
        fail($sformatf("register port still answers ERROR %0d accesses after reset", limit));
    end
    check_read(ADDRESS_STATUS);
  endtask

  // definitions

  bit [127:0] definition_plan [DEFS];

  task automatic load_definitions();
    for (int d = 0; d < DEFS; d++)
      for (int w = 0; w < 4; w++)
        reg_write(ADDRESS_DEF_SHADOW + 12'(16 * d + 4 * w), definition_plan[d][32 * w +: 32]);
    for (int w = 0; w < 4; w++)
      check_read(ADDRESS_DEF_SHADOW + 12'(16 * ($urandom % DEFS) + 4 * w));
  endtask

  task automatic write_definition(int d, bit [127:0] value);
    definition_plan[d] = value;
    for (int w = 0; w < 4; w++)
      reg_write(ADDRESS_DEF_SHADOW + 12'(16 * d + 4 * w), value[32 * w +: 32]);
  endtask

  function automatic void plan_all_matching(int length);
    for (int d = 0; d < DEFS; d++)
      definition_plan[d] = make_definition(1'b1, length, 16'd0, 16'd0, 16'($urandom), 32'd0, 32'($urandom), 7'($urandom));
  endfunction

  function automatic bit [127:0] random_definition(int length);
    bit [15:0] rate_mask = 16'd0;
    bit [15:0] dest_mask = 16'd0;
    bit [31:0] mod_mask = 32'd0;
    int pick = $urandom % 4;
    if ($urandom % 2)
      rate_mask = 16'($urandom);
    if (pick == 1)
      dest_mask = 16'hFFFF;
    else if (pick == 2)
      dest_mask = 16'h00F0;
    if ($urandom % 3 == 0)
      mod_mask = 32'h8000_0001;
    return make_definition(1'b1, length, rate_mask, dest_mask, dest_pool[$urandom % 4],
                           mod_mask, modifier_pool[$urandom % 4], 7'($urandom));
  endfunction

  task automatic swap_sets();
    response_t response;
    reg_write(ADDRESS_CTRL, 32'h1);
    for (int i = 0; ; i++) begin
      raw_read(ADDRESS_STATUS, response);
      if (!response.error && !response.data[2])
        break;
      if (i == 40)
        fail("STATUS.swap_pending still set 40 reads after a swap request on an idle link");
    end
    check_read(ADDRESS_STATUS);
  endtask

  // definition state

  int state_reads_moved = 0;
  int state_reads_newer = 0;
  int state_reads_closing = 0;

  // the pins do not show the cycle in which the core domain takes a read, so
  // every value that the model held from the start of the transfer to its
  // OKAY is accepted
  task automatic state_read(input int d, output bit [8:0] value);
    response_t response;
    bit [11:0] address = ADDRESS_DEF_STATE + 12'(4 * d);
    bit [8:0] values [$];
    bit found = 0;
    longint first = cycle;
    raw_read(address, response);
    model.state_values(d, first, cycle, values);
    value = response.data[8:0];
    foreach (values[i])
      if (response.data == {23'd0, values[i]})
        found = 1;
    if (response.aborted || response.error)
      fail($sformatf("read of %s %s, expected OKAY", register_name(address),
                     response.aborted ? "cut short" : "ended with ERROR"));
    else if (!found)
      fail($sformatf("read of %s returned %08h, expected %s", register_name(address), response.data,
                     (values.size() > 1) ? $sformatf("%03h or %03h", values[0], values[values.size() - 1])
                                         : $sformatf("%08h", values[0])));
    if (values.size() > 1) begin
      state_reads_moved++;
      if (value == values[values.size() - 1])
        state_reads_newer++;
      if (values[values.size() - 1][7:0] == 0 && values[values.size() - 1][8] != values[0][8])
        state_reads_closing++;
    end
  endtask

  task automatic state_sweep(output bit [8:0] values [DEFS]);
    for (int d = 0; d < DEFS; d++)
      state_read(d, values[d]);
  endtask

  // a swap clears every count, keeps every half and abandons the averages
  // whose counts read other than 0 just before it
  task automatic swap_with_state();
    bit [8:0] earlier [DEFS];
    bit [8:0] later [DEFS];
    bit [31:0] abandoned_before;
    bit [31:0] abandoned_after;
    int open = 0;
    state_sweep(earlier);
    foreach (earlier[d])
      if (earlier[d][7:0] != 0)
        open++;
    reg_read(ADDRESS_COUNTERS + 4 * AVERAGES_ABANDONED, abandoned_before);
    swap_sets();
    reg_read(ADDRESS_COUNTERS + 4 * AVERAGES_ABANDONED, abandoned_after);
    if (abandoned_after - abandoned_before != open)
      fail($sformatf("a swap added %0d to AVERAGES_ABANDONED, but %0d counts read other than 0 before it",
                     abandoned_after - abandoned_before, open));
    state_sweep(later);
    foreach (later[d])
      if (later[d] != {earlier[d][8], 8'd0})
        fail($sformatf("DEF_STATE[%0d] read %03h after a swap, %03h before it", d, later[d], earlier[d]));
  endtask

  // resets

  task automatic core_reset_assert();
    if (trace)
      $display("%0.1f ns: core_rst_n low after cycle %0d", $realtime, cycle);
    drive.core_rst_n = 1'b0;
    apply();
    model.reset_core(cycle + 1);
  endtask

  task automatic core_reset_release();
    if (trace)
      $display("%0.1f ns: core_rst_n high after cycle %0d", $realtime, cycle);
    drive.core_rst_n = 1'b1;
    apply();
    core_released_at = $realtime;
    release_edge = cycle;
  endtask

  task automatic core_reset(realtime length);
    core_reset_assert();
    #(length);
    core_reset_release();
  endtask

  task automatic fabric_reset_assert();
    fabric_asserted_at = $realtime;
    drive.hresetn = 1'b0;
    drive.hsel = 1'b0;
    drive.htrans = IDLE;
    apply();
    timed_out_expected = 0;
  endtask

  // releases at a falling hclk edge and returns there, so a transfer can start in the first cycle
  task automatic fabric_reset(realtime length);
    fabric_reset_assert();
    #(length);
    @(negedge pins.hclk);
    drive.hresetn = 1'b1;
    apply();
  endtask

  task automatic bring_up();
    drive.core_rst_n = 1'b0;
    drive.hresetn = 1'b0;
    apply();
    #(100.0);
    core_judged = 1;
    fabric_judged = 1;
    #(20.0 + ($urandom % 5000) / 100.0);
    @(negedge pins.hclk);
    drive.hresetn = 1'b1;
    apply();
    #(($urandom % 1000) / 100.0);
    core_reset_release();
    wait_port(40);
  endtask

  task automatic start_matching(int length);
    plan_all_matching(length);
    load_definitions();
    swap_sets();
  endtask

  function automatic void figure(string name, string value);
    $display("FIGURE %s %s", name, value);
  endfunction

  // runs

  task automatic run_workload();
    int frames = 32;
    longint lost = 0;
    bit [31:0] value;
    bring_up();
    start_matching(8);
    noisy_idle = 0;
    sample_style = 0;
    check_gaps = 1;
    background_pulses(frames, 0);
    // register reads ride along with the traffic, and reads of DEF_STATE
    // are aimed at the next delivery
    while (traffic_running) begin
      longint e0 = last_frame_start + spacing + 14;
      bit [8:0] state;
      check_read(ADDRESS_DEF_ACTIVE + 12'(4 * ($urandom % (4 * DEFS))));
      check_read(ADDRESS_ID);
      core_wait_until(e0 + 20 + $urandom % 16);
      while (cycle < e0 + MATCH_CYCLES + 12)
        state_read($urandom % DEFS, state);
    end
    wait_quiet(4000);
    check_counters();
    $display("DEF_STATE reads across a delivery: %0d, %0d of them with the value after it, %0d across a close",
             state_reads_moved, state_reads_newer, state_reads_closing);
    if (state_reads_newer == 0 || state_reads_newer == state_reads_moved || state_reads_closing == 0)
      fail("bench: the DEF_STATE reads were meant to meet deliveries and closes on both sides");
    for (int d = 0; d < DEFS; d++)
      lost += frames - model.pulses_in_headers[d];
    figure("frame_cycles", $sformatf("%.1f", real'(last_frame_start - first_frame_start) / real'(frames - 1)));
    figure("dropped_pulses", $sformatf("%0d", lost));
    if (lost != 0)
      fail($sformatf("%0d pulses missing from the headers of drained groups", lost));
    reg_read(ADDRESS_COUNTERS + 4 * GROUPS_DROPPED, value);
    if (value != 0)
      fail("GROUPS_DROPPED is not 0 in the workload");
  endtask

  task automatic run_lossless();
    int frames = 15;
    bring_up();
    start_matching(5);
    beat_mode = 1;
    check_gaps = 1;
    traffic(frames);
    wait_quiet(4000);
    check_counters();
    if (model.counter[GROUPS_DROPPED] != 0 || model.groups_seen != DEFS * frames / 5)
      fail($sformatf("N = 5 with 32 definitions lost groups: %0d drained, %0d dropped",
                     model.groups_seen, model.counter[GROUPS_DROPPED]));
  endtask

  task automatic run_dropped_pulses();
    int drops [int];
    longint start;
    longint e0;
    bring_up();
    definition_plan[0] = make_definition(1'b1, 4, 0, 0, 0, 0, 0, 0);
    definition_plan[1] = make_definition(1'b1, 3, 0, 0, 0, 0, 0, 0);
    definition_plan[2] = make_definition(1'b1, 1, 0, 0, 0, 0, 0, 0);
    definition_plan[3] = make_definition(1'b1, 2, 0, 0, 0, 0, 0, 0);
    for (int d = 4; d < DEFS; d++)
      definition_plan[d] = random_definition(1 + $urandom % 5);
    load_definitions();
    swap_sets();
    drops[0] = 1;
    drops[3] = 2;
    drops[8] = 3;
    drops[11] = 1;
    drops[12] = 2;
    drops[15] = 3;
    start = cycle + 20;
    for (int i = 0; i < 20; i++) begin
      frame_t frame = next_frame();
      core_wait_until(start - 4);
      e0 = put_frame(start, frame);
      frames_sent++;
      if (!drops.exists(i)) begin
        put_beats(e0, 0);
      end else if (drops[i] == 1) begin
        // beat 3 missing
        for (int b = 0; b < 3; b++)
          put_beat(e0 + 5 + b, b == 0, random_samples(2));
      end else if (drops[i] == 2) begin
        // beat 3 one cycle after the window
        for (int b = 0; b < 3; b++)
          put_beat(e0 + model.window - 2 + b, b == 0, random_samples(2));
        put_beat(e0 + model.window + 1, 1'b0, random_samples(2));
      end else begin
        // no beat 0
        for (int b = 1; b < 4; b++)
          put_beat(e0 + 2 + b, 1'b0, random_samples(2));
      end
      start += FRAME_SPACING + $urandom % 40;
    end
    wait_quiet(4000);
    check_counters();
  endtask

  task automatic window_case(int kind, int window);
    longint start = cycle + 24;
    longint e0;
    frame_t frame = next_frame();
    e0 = put_frame(start, frame);
    frames_sent++;
    case (kind)
      0: begin
        // beat 0 at e0 + 1
        for (int b = 0; b < 4; b++)
          put_beat(e0 + 1 + b, b == 0, random_samples(2));
      end
      1: begin
        // beat 3 at e0 + W
        for (int b = 0; b < 4; b++)
          put_beat(e0 + window - 3 + b, b == 0, random_samples(2));
      end
      2: begin
        // one cycle early, then a full pulse
        put_beat(e0, 1'b1, random_samples(2));
        for (int b = 0; b < 4; b++)
          put_beat(e0 + 2 + b, b == 0, random_samples(2));
      end
      3: begin
        // beat 3 one cycle late
        for (int b = 0; b < 3; b++)
          put_beat(e0 + window - 2 + b, b == 0, random_samples(2));
        put_beat(e0 + window + 1, 1'b0, random_samples(2));
      end
      4: begin
        // two beats before any beat 0, then a pulse
        put_beat(e0 + 1, 1'b0, random_samples(2));
        put_beat(e0 + 2, 1'b0, random_samples(2));
        for (int b = 0; b < 4; b++)
          put_beat(e0 + 4 + b, b == 0, random_samples(2));
      end
      5: begin
        // a fifth beat
        for (int b = 0; b < 5; b++)
          put_beat(e0 + 1 + b, b == 0, random_samples(2));
      end
      6: begin
        // smp_first restarts the numbering
        put_beat(e0 + 1, 1'b1, random_samples(2));
        put_beat(e0 + 2, 1'b0, random_samples(2));
        put_beat(e0 + 4, 1'b0, random_samples(2));
        for (int b = 0; b < 4; b++)
          put_beat(e0 + 6 + b, b == 0, random_samples(2));
      end
      7: begin
        // jittered from e0 + 1 to e0 + W
        put_beat(e0 + 1, 1'b1, random_samples(2));
        put_beat(e0 + 2 + $urandom % (window / 3), 1'b0, random_samples(2));
        put_beat(e0 + window / 2 + $urandom % (window / 3), 1'b0, random_samples(2));
        put_beat(e0 + window, 1'b0, random_samples(2));
      end
      8: begin
        // missing beat 2
        put_beat(e0 + 3, 1'b1, random_samples(2));
        put_beat(e0 + 4, 1'b0, random_samples(2));
        put_beat(e0 + 9, 1'b0, random_samples(2));
      end
      9: begin
        // beats with no frame at all, before and between windows
        put_beat(start - 10, 1'b1, random_samples(2));
        put_beat(e0 + window + 20, 1'b1, random_samples(2));
        for (int b = 0; b < 4; b++)
          put_beat(e0 + window + 30 + b, b == 0, random_samples(2));
      end
      default: begin
        // one cycle early and all else missing
        for (int b = 0; b < 4; b++)
          put_beat(e0 - b, b == 3, random_samples(2));
      end
    endcase
    core_wait_until(start + FRAME_SPACING + 40);
  endtask

  task automatic run_window();
    longint start;
    longint e0;
    bring_up();
    for (int d = 0; d < DEFS; d++)
      definition_plan[d] = (d < 16) ? make_definition(1'b1, 1 + d % 3, 0, 0, 0, 0, 0, 0) : random_definition(2);
    load_definitions();
    swap_sets();

    // default window of 64 cycles
    for (int kind = 0; kind <= 10; kind++)
      window_case(kind, model.window);

    // a new W applies to windows that open after the write
    start = cycle + 20;
    e0 = put_frame(start, next_frame());
    frames_sent++;
    for (int b = 0; b < 4; b++)
      put_beat(e0 + 60 + b, b == 0, random_samples(2));
    core_wait_until(e0 + 2);
    reg_write(ADDRESS_WINDOW, 32'd20);
    if (cycle > e0 + 60)
      fail("bench: the WINDOW write took too long for its case");
    core_wait_until(start + FRAME_SPACING + 40);
    for (int kind = 0; kind <= 10; kind++)
      window_case(kind, 20);

    quiet_link();
    reg_write(ADDRESS_WINDOW, 32'd120);
    traffic_hold = 0;
    for (int kind = 0; kind <= 7; kind++)
      window_case(kind, 120);
    wait_quiet(4000);
    check_counters();
  endtask

  task automatic pulses(int count, int mode);
    beat_mode = mode;
    traffic(count);
  endtask

  // returns at once; traffic_running is set before the process starts
  task automatic background_pulses(int count, int mode);
    beat_mode = mode;
    traffic_running = 1;
    fork
      traffic(count);
    join_none
  endtask

  task automatic run_swap();
    response_t response;
    longint start;
    longint e0;
    int abandoned;
    bring_up();

    // nothing matches before the first swap
    for (int d = 0; d < DEFS; d++)
      definition_plan[d] = (d < 16) ? make_definition(1'b1, 4, 0, 0, 0, 0, 0, 0) : random_definition(3);
    load_definitions();
    pulses(3, 0);
    wait_quiet(2000);
    check_counters();
    if (model.groups_seen != 0)
      fail("groups drained before any swap");

    swap_with_state();
    for (int w = 0; w < 4; w++)
      check_read(ADDRESS_DEF_ACTIVE + 12'(16 * 5 + 4 * w));
    pulses(6, 0);

    // the second set changes N and disables definition 3
    quiet_link();
    for (int d = 0; d < DEFS; d++)
      definition_plan[d] = (d < 16) ? make_definition(1'b1, 2, 0, 0, 0, 0, 0, 0) : random_definition(2);
    definition_plan[3][127] = 1'b0;
    load_definitions();
    abandoned = model.counter[AVERAGES_ABANDONED];
    swap_with_state();
    if (model.counter[AVERAGES_ABANDONED] == abandoned)
      fail("bench: the swap was meant to abandon averages");
    traffic_hold = 0;
    pulses(5, 0);

    // set 1 again, with definition 3 enabled and a new N
    quiet_link();
    write_definition(3, make_definition(1'b1, 3, 0, 0, 0, 0, 0, 7'h55));
    write_definition(17, make_definition(1'b1, 5, 0, 0, 0, 0, 0, 7'h2A));
    reg_write(ADDRESS_WINDOW, 32'd120);
    wait_quiet(4000);
    check_counters();

    // a swap requested in a window waits for the pulse
    start = cycle + 20;
    e0 = put_frame(start, next_frame());
    frames_sent++;
    for (int b = 0; b < 4; b++)
      put_beat(e0 + 112 + b, b == 0, random_samples(2));
    core_wait_until(e0 + 1);
    reg_write(ADDRESS_CTRL, 32'h1);
    reg_write(ADDRESS_DEF_SHADOW + 12'(16 * 3), 32'hFFFF_0000);
    check_read(ADDRESS_STATUS);
    reg_write(ADDRESS_CTRL, 32'h1);
    check_read(ADDRESS_DEF_SHADOW + 12'(16 * 3));
    check_read(ADDRESS_STATUS);
    if (cycle > e0 + 110)
      fail("bench: the accesses during the pending swap took too long");
    if (!model.swap_pending)
      fail("bench: the swap was meant to be pending");
    core_wait_until(e0 + 200);
    check_read(ADDRESS_STATUS);
    reg_write(ADDRESS_WINDOW, 32'd64);
    traffic_hold = 0;
    pulses(9, 0);
    wait_quiet(4000);
    check_counters();
  endtask

  task automatic run_drain_hold();
    bring_up();
    start_matching(1);

    // drn_ready low across several averages
    ready_percent = 0;
    pulses(6, 0);
    core_wait(200);
    ready_percent = 100;
    wait_quiet(6000);
    check_counters();

    // random backpressure at full frame rate
    ready_percent = 60;
    pulses(10, 0);
    ready_percent = 100;
    wait_quiet(6000);
    check_counters();
    if (model.counter[GROUPS_DROPPED] == 0)
      fail("bench: no group was dropped under backpressure");

    // pulses delivered at the end of one window and the start of the next
    reg_write(ADDRESS_WINDOW, WMAX);
    pulses(8, 2);
    wait_quiet(6000);
    check_counters();
  endtask

  task automatic run_forwarding();
    bring_up();
    check_gaps = 1;
    for (int d = 0; d < DEFS; d++)
      definition_plan[d] = make_definition(d == 0, 1, 0, 0, 0, 0, 0, 0);
    load_definitions();
    swap_sets();
    sample_style = 2;
    pulses(6, 1);

    quiet_link();
    for (int d = 0; d < DEFS; d++)
      definition_plan[d] = make_definition(d == 0, 2, 0, 0, 0, 0, 0, 0);
    load_definitions();
    swap_sets();
    traffic_hold = 0;
    pulses(8, 1);

    // the highest definition alone, in set 1
    quiet_link();
    write_definition(0, make_definition(1'b0, 2, 0, 0, 0, 0, 0, 0));
    write_definition(31, make_definition(1'b1, 2, 0, 0, 0, 0, 0, 0));
    swap_sets();
    traffic_hold = 0;
    sample_style = 1;
    pulses(4, 1);
    sample_style = 2;
    pulses(4, 1);

    // the closing definitions are followed by updates of others
    quiet_link();
    for (int d = 0; d < DEFS; d++)
      definition_plan[d] = make_definition(1'b1, (d == 0 || d == 13 || d == 31) ? 2 : 200, 0, 0, 0, 0, 0, 0);
    load_definitions();
    swap_sets();
    traffic_hold = 0;
    pulses(8, 1);

    // sparse sets whose highest matching definition is low, so the update
    // sequence ends after a short scan
    for (int pick = 0; pick < 3; pick++) begin
      quiet_link();
      for (int d = 0; d < DEFS; d++)
        definition_plan[d] = make_definition((d == 2) || (d == pick % 2) || (pick == 2 && d == 3), 2, 0, 0, 0, 0, 0, 0);
      load_definitions();
      swap_sets();
      traffic_hold = 0;
      pulses(4, 1);
    end
    wait_quiet(4000);
    check_counters();
  endtask

  // one frame with an error of the given kind at word at
  function automatic void put_bad_frame(longint start, int kind, int at);
    bit [15:0] word [15];
    frame_words(next_frame(), word);
    for (int w = 0; w < 15; w++) begin
      bit err = 0;
      bit [1:0] k = (w == 0) ? 2'b11 : 2'b00;
      bit [15:0] data = word[w];
      if (kind == 0 && w == 14)
        data = data ^ 16'(1 << ($urandom % 16));
      if (kind == 1 && w == at)
        err = 1;
      if (kind == 2 && w == at)
        k = 2'b01;
      if (kind == 3 && w == at)
        k = 2'b10;
      if (kind == 4 && w == at) begin
        err = 1;
        k = 2'b11;
        data = 16'hBCFB;
      end
      if (kind == 5 && w == 0)
        err = 1;
      put_word(start + w, err, k, data);
    end
  endfunction

  task automatic accepted_pulse(longint start);
    longint e0 = put_frame(start, next_frame());
    frames_sent++;
    put_beats(e0, 0);
  endtask

  task automatic run_frame_errors();
    longint base;
    longint accepted;
    bring_up();
    for (int d = 0; d < DEFS; d++)
      definition_plan[d] = random_definition(2);
    load_definitions();
    swap_sets();

    base = cycle + 20;
    accepted_pulse(base);
    put_bad_frame(base + 300, 0, 0);
    put_bad_frame(base + 340, 1, 6);
    put_bad_frame(base + 380, 2, 9);
    put_bad_frame(base + 420, 3, 13);
    put_bad_frame(base + 460, 4, 3);
    put_bad_frame(base + 500, 1, 14);
    put_bad_frame(base + 540, 5, 0);

    // a start of frame inside a frame restarts it
    base = base + 600;
    put_bad_frame(base, 2, 20);
    clear_plans(base + 7, base + 14);
    accepted_pulse(base + 7);
    accepted = base + 7 + 14;

    // overrun, then exactly 256 and 255 cycles after the last accepted frame
    void'(put_frame(accepted + 200 - 14, next_frame()));
    accepted_pulse(accepted + 256 - 14);
    accepted = accepted + 256;
    void'(put_frame(accepted + 255 - 14, next_frame()));
    accepted_pulse(accepted + 300 - 14);
    accepted = accepted + 300;

    // back to back frames, the second one too soon
    void'(put_frame(accepted + 400 - 14, next_frame()));
    void'(put_frame(accepted + 400 + 1, next_frame()));
    core_wait_until(accepted + 300);
    wait_quiet(4000);
    check_counters();

    // clear, then count again
    reg_write(ADDRESS_CTRL, 32'h2);
    check_counters();
    base = cycle + 20;
    accepted_pulse(base);
    put_bad_frame(base + 100, 0, 0);
    put_bad_frame(base + 140, 2, 1);
    void'(put_frame(base + 180, next_frame()));
    accepted_pulse(base + 300);
    core_wait_until(base + 400);
    wait_quiet(4000);
    check_counters();
    reg_write(ADDRESS_CTRL, 32'h2);
    check_counters();
  endtask

  // an access that a reset may meet, where an OKAY read returns the value from before the reset
  task automatic racing_access(int kind, output response_t response, output bit [31:0] expected, output bit [11:0] address);
    bit [31:0] mask;
    case (kind % 5)
      0: address = ADDRESS_ID;
      1: address = ADDRESS_WINDOW;
      2: address = ADDRESS_DEF_SHADOW + 12'(16 * ($urandom % DEFS) + 4 * ($urandom % 4));
      3: address = ADDRESS_STATUS;
      default: address = ADDRESS_WINDOW;
    endcase
    expected_read(address, expected, mask);
    if (kind % 5 == 2)
      bus_transfer(1'b1, address, expected, 3'd2, NONSEQ, 1'b1, 1'b0, response);
    else if (kind % 5 == 4)
      bus_transfer(1'b1, address, model.window, 3'd2, NONSEQ, 1'b1, 1'b0, response);
    else
      raw_read(address, response);
  endtask

  task automatic judge_racing(int kind, response_t response, bit [31:0] expected, bit [11:0] address, string when);
    if (response.aborted || response.error)
      return;
    if (kind % 5 != 2 && kind % 5 != 4 && response.data != expected)
      fail($sformatf("%s: read of %s returned %08h with OKAY, expected %08h", when, register_name(address),
                     response.data, expected));
  endtask

  task automatic run_reset_core();
    response_t response;
    bit [31:0] expected;
    bit [11:0] address;
    bit [8:0] state [DEFS];
    bring_up();
    for (int d = 0; d < DEFS; d++)
      definition_plan[d] = make_definition(1'b1, 3, 0, 0, 0, 0, 0, 7'($urandom));
    load_definitions();
    check_counters();

    // reset in each hclk cycle of a handshake, then an access in the first cycle after it
    for (int offset = 0; offset < 14; offset++) begin
      reg_write(ADDRESS_WINDOW, 32'd100);
      fork
        racing_access(offset, response, expected, address);
        begin
          @(negedge pins.hclk);
          repeat (offset) @(negedge pins.hclk);
          #(0.1 + ($urandom % 480) / 100.0);
          core_reset(RESET_LENGTH);
        end
      join
      judge_racing(offset, response, expected, address, $sformatf("reset %0d cycles into the access", offset));
      // the first cycle after release, unless the access outlived the reset
      bus_transfer(1'b0, ADDRESS_STATUS, 32'd0, 3'd2, NONSEQ, 1'b1, $realtime == core_released_at, response);
      if (!response.error && response.data != 0)
        fail($sformatf("first access after a core reset read STATUS %08h with OKAY", response.data));
      wait_port(40);
      check_read(ADDRESS_WINDOW);
      check_read(ADDRESS_COUNTERS + 4 * FRAMES_GOOD);
    end

    // reset while a definition write is sampled. A write reaches the
    // memories 58 to 72 ns after its address phase, and steps of 2 ns are
    // shorter than the cycle in which the enables are high. Word 3 holds the
    // enable bit, so its data is never 0.
    for (int step = 0; step < 13; step++) begin
      bit [31:0] mask;
      address = ADDRESS_DEF_SHADOW + 12'(16 * ($urandom % DEFS) + 12);
      expected_read(address, expected, mask);
      fork
        bus_transfer(1'b1, address, expected, 3'd2, NONSEQ, 1'b1, 1'b0, response);
        begin
          @(negedge pins.hclk);
          @(posedge pins.hclk);
          #(50.0 + 2.0 * step);
          core_reset(RESET_LENGTH);
        end
      join
      wait_port(40);
    end

    // every access ends with ERROR while the core domain is in reset
    @(negedge pins.hclk);
    core_reset_assert();
    repeat (4) @(negedge pins.hclk);
    raw_read(ADDRESS_ID, response);
    if (!response.error)
      fail("read of ID during a core reset ended with OKAY");
    raw_read(ADDRESS_BRIDGE, response);
    if (!response.error)
      fail("read of BRIDGE during a core reset ended with OKAY");
    raw_write(ADDRESS_WINDOW, 32'd5, response);
    if (!response.error)
      fail("write of WINDOW during a core reset ended with OKAY");
    core_reset_release();
    wait_port(40);
    check_counters();

    // reset in mid-traffic, while groups drain
    swap_sets();
    background_pulses(10, 0);
    core_wait(256 * 5);
    while (!pins.drn_valid)
      @(negedge pins.core_clk);
    core_wait($urandom % 40);
    core_reset(RESET_LENGTH);
    wait_traffic();
    wait_quiet(4000);
    wait_port(40);
    check_counters();
    swap_sets();
    pulses(6, 0);
    wait_quiet(4000);
    check_counters();

    // a core reset clears every count and half, and DEF_STATE accesses end
    // with ERROR while it lasts
    pulses(4, 0);
    wait_quiet(4000);
    state_sweep(state);
    foreach (state[d])
      if (state[d] != 9'h101)
        fail("bench: every definition was meant to read count 1 and half 1 before the reset");
    @(negedge pins.hclk);
    core_reset_assert();
    repeat (4) @(negedge pins.hclk);
    for (int i = 0; i < 3; i++) begin
      bit [11:0] target = ADDRESS_DEF_STATE + 12'(4 * ((i == 0) ? 0 : (i == 1) ? DEFS - 1 : $urandom % DEFS));
      bus_transfer(i == 2, target, 32'd0, 3'd2, NONSEQ, 1'b1, 1'b0, response);
      if (!response.error)
        fail($sformatf("%s of %s during a core reset ended with OKAY", (i == 2) ? "write" : "read",
                       register_name(target)));
    end
    core_reset_release();
    bus_transfer(1'b0, ADDRESS_DEF_STATE + 12'(4 * ($urandom % DEFS)), 32'd0, 3'd2, NONSEQ, 1'b1, 1'b1, response);
    if (!response.error && response.data != 0)
      fail($sformatf("first access after a core reset read DEF_STATE %08h with OKAY", response.data));
    wait_port(40);
    state_sweep(state);
    foreach (state[d])
      if (state[d] != 0)
        fail($sformatf("DEF_STATE[%0d] read %03h after a core reset", d, state[d]));
    check_counters();

    // test_mode bypasses the reset synchronizers, and the block still works
    // in it with scan_en low
    drive.test_mode = 1'b1;
    apply();
    core_reset(RESET_LENGTH);
    wait_port(40);
    check_counters();
    swap_sets();
    pulses(6, 0);
    wait_quiet(4000);
    check_counters();
    drive.test_mode = 1'b0;
    apply();
  endtask

  task automatic run_reset_fabric();
    response_t response;
    bit [31:0] expected;
    bit [11:0] address;
    bring_up();
    for (int d = 0; d < DEFS; d++)
      definition_plan[d] = random_definition(2 + $urandom % 3);
    load_definitions();
    swap_sets();
    ready_percent = 100;
    background_pulses(22, 0);

    for (int offset = 0; offset < 14; offset++) begin
      fork
        racing_access(offset, response, expected, address);
        begin
          @(negedge pins.hclk);
          repeat (offset) @(negedge pins.hclk);
          #(0.1 + 5.0 * ($urandom % 2) + ($urandom % 480) / 100.0);
          fabric_reset(RESET_LENGTH);
        end
      join
      judge_racing(offset, response, expected, address, $sformatf("hresetn %0d cycles into the access", offset));
      // first cycle after hresetn rises
      if (offset % 2 == 0) begin
        bus_transfer(1'b0, ADDRESS_ID, 32'd0, 3'd2, NONSEQ, 1'b1, 1'b1, response);
        judge_read(ADDRESS_ID, response, ID_VALUE, 32'hFFFF_FFFF);
      end else begin
        bus_transfer(1'b1, ADDRESS_WINDOW, model.window, 3'd2, NONSEQ, 1'b1, 1'b1, response);
        if (response.error)
          fail("write of WINDOW in the first cycle after hresetn ended with ERROR");
      end
      check_read(ADDRESS_STATUS);
      check_read(ADDRESS_DEF_ACTIVE + 12'(4 * ($urandom % (4 * DEFS))));
      core_wait(50 + $urandom % 200);
    end
    wait_traffic();
    wait_quiet(4000);
    check_counters();
  endtask

  bit chatter_on = 0;
  bit chatter_running = 0;

  // register traffic that tolerates resets
  task automatic chatter();
    response_t response;
    chatter_running = 1;
    while (chatter_on) begin
      case ($urandom % 3)
        0: begin
          raw_read(ADDRESS_ID, response);
          if (!response.error && !response.aborted && response.data != ID_VALUE)
            fail($sformatf("read of ID returned %08h with OKAY", response.data));
        end
        1: begin
          raw_read(ADDRESS_WINDOW, response);
          if (!response.error && !response.aborted && response.data != WINDOW_RESET)
            fail($sformatf("read of WINDOW returned %08h with OKAY", response.data));
        end
        default: raw_write(ADDRESS_WINDOW, WINDOW_RESET, response);
      endcase
      repeat ($urandom % 4) @(negedge pins.hclk);
    end
    chatter_running = 0;
  endtask

  task automatic run_reset_both();
    response_t response;
    realtime started;
    bring_up();
    start_matching(2);

    // both resets together at random moments
    for (int round = 0; round < 3; round++) begin
      traffic_hold = 0;
      chatter_on = 1;
      background_pulses(4, 0);
      chatter_running = 1;
      fork
        chatter();
      join_none
      core_wait(200 + $urandom % 700);
      core_reset_assert();
      fabric_reset_assert();
      #(RESET_LENGTH);
      core_reset_release();
      @(negedge pins.hclk);
      drive.hresetn = 1'b1;
      apply();
      chatter_on = 0;
      wait_traffic();
      while (chatter_running)
        @(negedge pins.hclk);
      wait_quiet(4000);
      wait_port(40);
      check_counters();
      quiet_link();
      swap_sets();
    end
    traffic_hold = 0;
    pulses(3, 0);
    wait_quiet(4000);
    check_counters();

    // core_clk stops during an access
    background_pulses(2, 0);
    core_wait(300);
    fork
      raw_read(ADDRESS_COUNTERS + 4 * FRAMES_GOOD, response);
      begin
        repeat (2) @(negedge pins.hclk);
        core_running = 0;
      end
    join
    if (!response.error)
      fail("read with core_clk stopped ended with OKAY");
    $display("timeout ERROR after %0d wait states", response.waits);
    if (response.waits < TIMEOUT - 2 || response.waits > TIMEOUT + 8)
      fail($sformatf("timeout ERROR after %0d wait states, expected about %0d", response.waits, TIMEOUT));
    timed_out_expected = 1;
    check_read(ADDRESS_BRIDGE);
    for (int i = 0; i < 3; i++) begin
      if (i == 0)
        raw_read(ADDRESS_ID, response);
      else if (i == 1)
        raw_write(ADDRESS_WINDOW, 32'd64, response);
      else
        raw_write(ADDRESS_BRIDGE, 32'd0, response);
      if (!response.error || response.waits != 1)
        fail($sformatf("access %0d after a timeout: %s after %0d wait states, expected an ERROR at once",
                       i, response.error ? "ERROR" : "OKAY", response.waits));
    end

    // recovery once core_clk runs again
    core_running = 1;
    started = $realtime;
    for (int i = 0; ; i++) begin
      raw_read(ADDRESS_ID, response);
      if (!response.error)
        break;
      if (i == 40)
        fail("register port still times out after core_clk runs again");
    end
    $display("recovered %0.1f ns after core_clk restarted", $realtime - started);
    timed_out_expected = 0;
    check_read(ADDRESS_BRIDGE);
    wait_traffic();
    wait_quiet(4000);
    check_counters();

    // the timed-out state also ends with hresetn
    quiet_link();
    fork
      raw_read(ADDRESS_STATUS, response);
      begin
        repeat (2) @(negedge pins.hclk);
        core_running = 0;
      end
    join
    if (!response.error)
      fail("read with core_clk stopped ended with OKAY");
    timed_out_expected = 1;
    check_read(ADDRESS_BRIDGE);
    fabric_reset(RESET_LENGTH);
    check_read(ADDRESS_BRIDGE);
    core_running = 1;
    repeat (20) @(negedge pins.hclk);
    wait_port(40);
    check_read(ADDRESS_BRIDGE);
    traffic_hold = 0;
    pulses(3, 0);
    wait_quiet(4000);
    check_counters();
  endtask

  // ID fields, checked apart from the model
  localparam bit [15:0] ID_NAME = 16'h4253;
  localparam bit [7:0] ID_BASE_REVISION = 8'h42;
  localparam bit [7:0] ID_METAL_REVISION = 8'h01;

  task automatic check_identity();
    response_t response;
    raw_read(ADDRESS_ID, response);
    if (!response.aborted && !response.error) begin
      if (response.data[31:16] != ID_NAME)
        fail($sformatf("ID name field (bits 31:16) read %04h, expected %04h", response.data[31:16], ID_NAME));
      if (response.data[15:8] != ID_BASE_REVISION)
        fail($sformatf("ID base revision (bits 15:8) read %02h, expected %02h", response.data[15:8],
                       ID_BASE_REVISION));
      if (response.data[7:0] != ID_METAL_REVISION)
        fail($sformatf("ID metal revision (bits 7:0) read %02h, expected %02h", response.data[7:0],
                       ID_METAL_REVISION));
    end
    judge_read(ADDRESS_ID, response, ID_VALUE, 32'hFFFF_FFFF);
  endtask

  task automatic expect_error(bit write, bit [11:0] address, bit [31:0] data, bit [2:0] size, string what);
    response_t response;
    bus_transfer(write, address, data, size, NONSEQ, 1'b1, 1'b0, response);
    if (!response.error)
      fail($sformatf("%s to %s ended with OKAY, expected ERROR", what, register_name(address)));
  endtask

  task automatic run_registers();
    response_t response;
    bit [11:0] unmapped [11] = '{12'h018, 12'h01C, 12'h048, 12'h04C, 12'h058, 12'h05C, 12'h07C, 12'h100, 12'h3FC, 12'h800, 12'hFFC};
    bit [31:0] window_values [8] = '{32'd0, 32'd1, 32'd120, 32'd121, 32'd127, 32'h80, 32'hFFFF_FFFF, 32'd64};
    bit [8:0] state [DEFS];
    bring_up();

    // reset values
    check_identity();
    check_read(ADDRESS_CONFIG);
    check_read(ADDRESS_CTRL);
    check_read(ADDRESS_BRIDGE);
    check_counters();
    state_sweep(state);

    // read-only registers
    for (int i = 0; i < COUNTERS; i++)
      expect_error(1'b1, ADDRESS_COUNTERS + 12'(4 * i), 32'hFFFF_FFFF, 3'd2, "write");
    expect_error(1'b1, ADDRESS_ID, 32'd0, 3'd2, "write");
    expect_error(1'b1, ADDRESS_CONFIG, 32'd0, 3'd2, "write");
    expect_error(1'b1, ADDRESS_STATUS, 32'h7, 3'd2, "write");
    expect_error(1'b1, ADDRESS_BRIDGE, 32'h1, 3'd2, "write");
    expect_error(1'b1, ADDRESS_TIMESTAMP_LO, 32'h1, 3'd2, "write");
    expect_error(1'b1, ADDRESS_TIMESTAMP_HI, 32'h1, 3'd2, "write");
    expect_error(1'b1, ADDRESS_DEF_STATE, 32'h1FF, 3'd2, "write");
    expect_error(1'b1, ADDRESS_DEF_STATE + 12'h07C, 32'hFFFF_FFFF, 3'd2, "write");
    check_identity();
    check_read(ADDRESS_CONFIG);
    check_read(ADDRESS_BRIDGE);
    check_counters();

    // unmapped offsets
    foreach (unmapped[i]) begin
      expect_error(1'b0, unmapped[i], 32'd0, 3'd2, "read");
      expect_error(1'b1, unmapped[i], 32'hFFFF_FFFF, 3'd2, "write");
    end

    // transfers other than words
    expect_error(1'b1, ADDRESS_WINDOW, 32'd7, 3'd0, "byte write");
    expect_error(1'b1, ADDRESS_WINDOW, 32'd7, 3'd1, "halfword write");
    expect_error(1'b1, ADDRESS_WINDOW, 32'd7, 3'd3, "doubleword write");
    expect_error(1'b1, ADDRESS_WINDOW + 12'd2, 32'd7, 3'd2, "misaligned write");
    expect_error(1'b0, ADDRESS_ID, 32'd0, 3'd0, "byte read");
    expect_error(1'b0, ADDRESS_ID + 12'd1, 32'd0, 3'd0, "byte read");
    expect_error(1'b0, ADDRESS_ID, 32'd0, 3'd1, "halfword read");
    expect_error(1'b0, ADDRESS_STATUS + 12'd2, 32'd0, 3'd2, "misaligned read");
    expect_error(1'b1, ADDRESS_CTRL, 32'd1, 3'd0, "byte write");
    expect_error(1'b1, ADDRESS_DEF_SHADOW + 12'd4, 32'd1, 3'd1, "halfword write");
    check_read(ADDRESS_WINDOW);
    check_read(ADDRESS_STATUS);

    // idle, busy and unselected transfers
    bus_transfer(1'b1, ADDRESS_WINDOW, 32'd9, 3'd2, IDLE, 1'b1, 1'b0, response);
    if (response.error || response.waits != 0)
      fail("IDLE transfer did not get a zero-wait OKAY");
    bus_transfer(1'b1, ADDRESS_WINDOW, 32'd9, 3'd2, BUSY, 1'b1, 1'b0, response);
    if (response.error || response.waits != 0)
      fail("BUSY transfer did not get a zero-wait OKAY");
    bus_transfer(1'b1, ADDRESS_WINDOW, 32'd9, 3'd2, NONSEQ, 1'b0, 1'b0, response);
    bus_transfer(1'b1, ADDRESS_CTRL, 32'd1, 3'd2, NONSEQ, 1'b0, 1'b0, response);
    check_read(ADDRESS_WINDOW);
    check_read(ADDRESS_STATUS);

    // window clamp
    foreach (window_values[i]) begin
      reg_write(ADDRESS_WINDOW, window_values[i]);
      check_read(ADDRESS_WINDOW);
    end

    // shadow and active sets
    for (int d = 0; d < DEFS; d++)
      definition_plan[d] = {32'($urandom), 32'($urandom), 32'($urandom), 32'($urandom)};
    load_definitions();
    for (int a = 0; a < 4 * DEFS; a++)
      check_read(ADDRESS_DEF_SHADOW + 12'(4 * a));
    for (int a = 0; a < 8; a++)
      check_read(ADDRESS_DEF_ACTIVE + 12'(4 * ($urandom % (4 * DEFS))));
    swap_sets();
    for (int a = 0; a < 4 * DEFS; a++)
      check_read(ADDRESS_DEF_ACTIVE + 12'(4 * a));
    expect_error(1'b1, ADDRESS_DEF_ACTIVE + 12'h24, 32'h1234_5678, 3'd2, "write");
    expect_error(1'b1, ADDRESS_DEF_ACTIVE + 12'h1FC, 32'h1234_5678, 3'd2, "write");
    check_read(ADDRESS_DEF_ACTIVE + 12'h24);
    check_read(ADDRESS_DEF_ACTIVE + 12'h1FC);
    reg_write(ADDRESS_DEF_SHADOW + 12'h1FC, 32'hA5A5_5A5A);
    check_read(ADDRESS_DEF_SHADOW + 12'h1FC);

    // control register
    reg_write(ADDRESS_CTRL, 32'h2);
    check_read(ADDRESS_CTRL);
    check_counters();
    reg_write(ADDRESS_CTRL, 32'hFFFF_FFFC);
    check_read(ADDRESS_STATUS);
    check_read(ADDRESS_BRIDGE);

    run_state_sequences();
  endtask

  // N of definition d in the known sequences, 0 for one that never matches
  function automatic int sequence_length(int d);
    if (d == 12 || d == 25)
      return 0;
    return (d == DEFS - 1) ? 256 : d + 1;
  endfunction

  // count and half after a number of pulses that every definition of the
  // sequence matches, from counts and halves of 0
  function automatic bit [8:0] sequence_state(int d, int delivered);
    int length = sequence_length(d);
    if (length == 0)
      return 9'd0;
    return {1'((delivered / length) % 2), 8'(delivered % length)};
  endfunction

  int closes_seen [int];

  // closes are checked only when earlier was read one pulse before
  task automatic sequence_check(int delivered, bit [8:0] earlier [DEFS], bit single, output bit [8:0] later [DEFS]);
    state_sweep(later);
    for (int d = 0; d < DEFS; d++) begin
      int length = sequence_length(d);
      if (later[d] != sequence_state(d, delivered))
        fail($sformatf("DEF_STATE[%0d] (N %0d) read %03h after %0d pulses, expected %03h", d, length,
                       later[d], delivered, sequence_state(d, delivered)));
      if (length == 0 || !single)
        continue;
      if (earlier[d][7:0] == length - 1) begin
        if (later[d] != {!earlier[d][8], 8'd0})
          fail($sformatf("DEF_STATE[%0d] read %03h after a close from %03h", d, later[d], earlier[d]));
        closes_seen[length] = 1;
      end
    end
  endtask

  // definitions of N = 1 to 31 and 256, and two that never match (a
  // destination that no frame carries, and a disabled one), read at both
  // sides of the closes of N = 1, 2, 8 and 256
  task automatic run_state_sequences();
    int steps [10] = '{0, 1, 2, 3, 7, 8, 9, 255, 256, 257};
    bit [8:0] earlier [DEFS];
    bit [8:0] later [DEFS];
    int delivered = 0;
    int previous = 0;
    for (int d = 0; d < DEFS; d++)
      definition_plan[d] = make_definition(d != 25, (d == 25) ? 1 : sequence_length(d), 0,
                                           (d == 12) ? 16'hFFFF : 16'h0000, 16'h5A5A, 0, 0, 7'($urandom));
    load_definitions();
    swap_sets();
    foreach (steps[i]) begin
      if (steps[i] > delivered) begin
        traffic_hold = 0;
        pulses(steps[i] - delivered, 1);
        quiet_link();
        delivered = steps[i];
      end
      earlier = later;
      sequence_check(delivered, earlier, delivered == previous + 1, later);
      previous = delivered;

      // writes change nothing, and only 0x080 to 0x0FC are mapped
      if (delivered == 9) begin
        expect_error(1'b1, ADDRESS_DEF_STATE, 32'h0000_0000, 3'd2, "write");
        expect_error(1'b1, ADDRESS_DEF_STATE + 12'h07C, 32'hFFFF_FFFF, 3'd2, "write");
        expect_error(1'b1, ADDRESS_DEF_STATE + 12'(4 * ($urandom % DEFS)), 32'($urandom), 3'd2, "write");
        expect_error(1'b0, ADDRESS_DEF_STATE - 12'd4, 32'd0, 3'd2, "read");
        expect_error(1'b0, ADDRESS_DEF_STATE + 12'h080, 32'd0, 3'd2, "read");
        expect_error(1'b1, ADDRESS_DEF_STATE - 12'd4, 32'h1FF, 3'd2, "write");
        expect_error(1'b1, ADDRESS_DEF_STATE + 12'h080, 32'h1FF, 3'd2, "write");
        sequence_check(delivered, later, 1'b0, later);
        check_counters();
      end
    end
    if (!closes_seen.exists(1) || !closes_seen.exists(2) || !closes_seen.exists(8) || !closes_seen.exists(256))
      fail("bench: the sequences were meant to read closes at N = 1, 2, 8 and 256");
    wait_quiet(8000);
    check_counters();
  endtask

  // accesses that may meet a change of state in the core domain, which the
  // pins do not order, so the state before or after the access is accepted
  task automatic racing_read(input bit [11:0] address, output bit moved, output bit newer);
    response_t response;
    bit [31:0] earlier;
    bit [31:0] later;
    bit [31:0] mask_earlier;
    bit [31:0] mask_later;
    expected_read(address, earlier, mask_earlier);
    raw_read(address, response);
    expected_read(address, later, mask_later);
    moved = ((earlier ^ later) & mask_earlier & mask_later) != 0;
    newer = ((response.data ^ later) & mask_later) == 0;
    if (response.aborted || response.error)
      fail($sformatf("read of %s %s, expected OKAY", register_name(address),
                     response.aborted ? "cut short" : "ended with ERROR"));
    else if (((response.data ^ earlier) & mask_earlier) != 0 && !newer)
      fail($sformatf("read of %s returned %08h, expected %08h or %08h", register_name(address),
                     response.data, earlier, later));
  endtask

  task automatic racing_write(input bit [11:0] address, input bit [31:0] data);
    response_t response;
    bit error_earlier = model.transfer_error(1'b1, address, 3'd2);
    bit error_later;
    raw_write(address, data, response);
    error_later = model.transfer_error(1'b1, address, 3'd2);
    if (response.aborted)
      fail($sformatf("write of %s cut short", register_name(address)));
    else if (response.error != error_earlier && response.error != error_later)
      fail($sformatf("write of %08h to %s ended with %s", data, register_name(address),
                     response.error ? "ERROR" : "OKAY"));
    if (!response.error)
      model.write(address, data);
  endtask

  task automatic check_status(bit pending);
    bit moved;
    bit newer;
    racing_read(ADDRESS_STATUS, moved, newer);
    if (model.swap_pending != pending)
      fail($sformatf("bench: STATUS.swap_pending meant to be %0d here", pending));
  endtask

  // a frame with four early beats, at the first start that the spacing rule accepts
  function automatic longint directed_pulse(longint earliest);
    longint start = earliest;
    longint e0;
    if (last_frame_start >= 0 && start < last_frame_start + FRAME_SPACING + 2)
      start = last_frame_start + FRAME_SPACING + 2;
    e0 = put_frame(start, next_frame());
    put_beats(e0, 1);
    frames_sent++;
    last_frame_start = start;
    return e0;
  endfunction

  // word 1, the modifier mask, is 0 in both sets
  function automatic bit [11:0] distinct_word();
    int pick = $urandom % 3;
    return 12'(16 * ($urandom % DEFS) + 4 * ((pick == 0) ? 0 : pick + 1));
  endfunction

  function automatic int open_averages();
    int total = 0;
    for (int d = 0; d < DEFS; d++)
      if (model.count[d] != 0)
        total++;
    return total;
  endfunction

  task automatic run_swap_collisions();
    longint start;
    longint e0;
    bit moved;
    bit newer;
    int crossed [2] = '{0, 0};
    bring_up();

    // two sets that match different definitions, with unmasked fields that
    // tell the sets apart
    for (int d = 0; d < DEFS; d++)
      definition_plan[d] = make_definition(d < 16, 1 + d % 3, 0, 0, 16'($urandom), 0, 32'($urandom), 7'($urandom));
    load_definitions();
    swap_sets();
    for (int d = 0; d < DEFS; d++)
      definition_plan[d] = make_definition(d >= 8 && d < 24, 2 + d % 2, 0, 0, 16'($urandom), 0, 32'($urandom), 7'($urandom));
    load_definitions();
    pulses(2, 1);

    // swap requested while an accepted frame is received
    quiet_link();
    e0 = directed_pulse(cycle + 20);
    core_wait_until(e0 - 12);
    reg_write(ADDRESS_CTRL, 32'h1);
    check_status(1'b1);
    if (cycle > e0 + MATCH_CYCLES)
      fail("bench: the swap request meant to wait for its pulse took too long");
    core_wait_until(e0 + 60);
    check_status(1'b0);

    // swap requested while a frame with a bad CRC is received, and a good
    // frame right behind it
    start = last_frame_start + FRAME_SPACING + 2;
    core_wait_until(start - 20);
    put_bad_frame(start, 0, 0);
    core_wait_until(start + 1);
    reg_write(ADDRESS_CTRL, 32'h1);
    e0 = directed_pulse(cycle + 4);
    if (e0 > start + 60)
      fail("bench: the good frame meant to follow the bad one came late");
    core_wait_until(e0 + 60);
    check_status(1'b0);

    // the same with an overrun frame
    start = e0 + 80;
    void'(put_frame(start, next_frame()));
    core_wait_until(start + 1);
    reg_write(ADDRESS_CTRL, 32'h1);
    core_wait(4);
    check_status(1'b0);
    traffic_hold = 0;
    pulses(2, 1);

    // a pulse dropped at once with W = 0 still holds the swap until matching
    // has ended, so a shadow write in that time ends with ERROR
    quiet_link();
    reg_write(ADDRESS_WINDOW, 32'd0);
    e0 = directed_pulse(cycle + 20);
    core_wait_until(e0 - 10);
    reg_write(ADDRESS_CTRL, 32'h1);
    racing_write(ADDRESS_DEF_SHADOW + 12'(16 * 9), 32'h0BAD_0BAD);
    if (!model.swap_pending || cycle > e0 + MATCH_CYCLES - 2)
      fail("bench: the shadow write was meant to end while the swap waited for matching");
    core_wait_until(e0 + 60);
    check_status(1'b0);
    reg_write(ADDRESS_WINDOW, 32'd64);

    // definition reads issued while the swap waits for a pulse, held by
    // matching or reaching the memory around the swap
    for (int round = 0; round < 6; round++) begin
      e0 = directed_pulse(cycle + 20);
      core_wait_until(e0 - 12);
      reg_write(ADDRESS_CTRL, 32'h1);
      core_wait_until((round < 2) ? e0 - 2 : e0 + 18 + 3 * round);
      while (cycle < e0 + 80) begin
        racing_read((($urandom % 2) ? ADDRESS_DEF_ACTIVE : ADDRESS_DEF_SHADOW) + distinct_word(), moved, newer);
        crossed[newer] += moved;
      end
      check_status(1'b0);
    end
    $display("definition reads across a swap: %0d from the old roles, %0d from the new", crossed[0], crossed[1]);
    if (crossed[0] == 0 || crossed[1] == 0)
      fail("bench: the definition reads were meant to meet the swap on both sides");

    // DEF_STATE reads around a delivery and the swap two cycles behind it,
    // of definitions that both sets match
    state_reads_moved = 0;
    for (int round = 0; round < 4; round++) begin
      bit [8:0] state;
      e0 = directed_pulse(cycle + 20);
      core_wait_until(e0 - 12);
      reg_write(ADDRESS_CTRL, 32'h1);
      core_wait_until(e0 + 20 + 4 * round);
      while (cycle < e0 + 70)
        state_read(8 + $urandom % 8, state);
      check_status(1'b0);
    end
    $display("DEF_STATE reads across a delivery or a swap: %0d", state_reads_moved);
    if (state_reads_moved == 0)
      fail("bench: the DEF_STATE reads were meant to meet a delivery or a swap");

    // swap and clear in one write, on an idle link and with a pulse pending
    e0 = directed_pulse(cycle + 20);
    wait_quiet(4000);
    check_counters();
    if (open_averages() == 0)
      fail("bench: the swap was meant to abandon averages");
    reg_write(ADDRESS_CTRL, 32'h3);
    core_wait(20);
    check_counters();
    e0 = directed_pulse(cycle + 20);
    e0 = directed_pulse(cycle + 20);
    core_wait_until(e0 + 8);
    reg_write(ADDRESS_CTRL, 32'h3);
    if (cycle > e0 + MATCH_CYCLES - 4)
      fail("bench: the swap and clear meant to precede the pulse took too long");
    core_wait_until(e0 + 80);
    check_counters();
    traffic_hold = 0;
    pulses(4, 0);
    wait_quiet(4000);
    check_counters();
  endtask

  task automatic run_counter_collisions();
    longint e0;
    bring_up();
    for (int d = 0; d < DEFS; d++)
      definition_plan[d] = make_definition(d < 8, 1 + d / 4, 0, 0, 0, 0, 0, 7'($urandom));
    load_definitions();
    swap_sets();

    // clear against a stream of dropped beats, one beat per cycle
    for (int round = 0; round < 6; round++) begin
      longint first_beat = cycle + 12;
      longint asked;
      longint answered;
      response_t response;
      int least = 0;
      int most = 0;
      for (int i = 0; i < 60; i++)
        put_beat(first_beat + i, 1'(i % 3 == 0), random_samples(0));
      core_wait_until(first_beat + 16 + round);
      asked = cycle;
      raw_write(ADDRESS_CTRL, 32'h2, response);
      answered = cycle;
      if (response.error || response.aborted)
        fail("write of CTRL.clear did not end with OKAY");
      model.write(ADDRESS_CTRL, 32'h2);
      core_wait_until(first_beat + 70);

      // the clear falls between the address phase and the OKAY, and events
      // within four cycles of it may go either side
      for (int i = 0; i < 60; i++) begin
        if (first_beat + i > answered + 4)
          least++;
        if (first_beat + i >= asked - 4)
          most++;
      end
      raw_read(ADDRESS_COUNTERS + 4 * BEATS_DROPPED, response);
      if (response.error || response.data < least || response.data > most)
        fail($sformatf("BEATS_DROPPED read %0d after a clear among 60 beats, expected %0d to %0d",
                       response.data, least, most));
      model.counter[BEATS_DROPPED] = response.data;
      check_counters();
    end

    // windows of 0 to 4 cycles, with beats at e0 to e0 + 5
    for (int window = 0; window <= 4; window++) begin
      int delivered = model.counter[PULSES_DELIVERED];
      reg_write(ADDRESS_WINDOW, window);
      for (int round = 0; round < 2; round++) begin
        e0 = directed_pulse(cycle + 20);
        put_beat(e0, 1'b1, random_samples(2));
        put_beat(e0 + 5, 1'b0, random_samples(2));
        core_wait_until(e0 + WMAX);
      end
      check_counters();
      if ((model.counter[PULSES_DELIVERED] != delivered) != (window == 4))
        fail("bench: a window below 4 cycles delivered a pulse, or one of 4 did not");
    end

    // a beat 0 after four forwarded beats, while the pulse waits for
    // matching, after it is delivered, and twice in a row
    reg_write(ADDRESS_WINDOW, 32'd64);
    for (int round = 0; round < 3; round++) begin
      e0 = directed_pulse(cycle + 20);
      put_beat(e0 + 8 + 25 * round, 1'b1, random_samples(2));
      put_beat(e0 + 9 + 25 * round, round == 2, random_samples(2));
      core_wait_until(e0 + WMAX);
    end
    wait_quiet(4000);
    check_counters();
  endtask

  task automatic run_drain_collisions();
    longint e0;
    bring_up();
    for (int d = 0; d < DEFS; d++)
      definition_plan[d] = make_definition(d < 4, 1, 0, 0, 0, 0, 0, 7'($urandom));
    load_definitions();
    swap_sets();

    // with the stream held, two pulses leave groups waiting behind a full
    // header queue. drn_ready then rises so that the next command falls from
    // three cycles after the close of the third pulse to two cycles before it.
    for (int round = 0; round < 6; round++) begin
      ready_percent = 0;
      e0 = directed_pulse(cycle + 20);
      e0 = directed_pulse(e0);
      e0 = directed_pulse(e0);
      core_wait_until(e0 - round);
      ready_percent = 100;
      wait_quiet(4000);
      check_counters();
    end
  endtask

  task automatic run_fabric_collisions();
    response_t response;
    longint e0;
    bring_up();
    for (int d = 0; d < DEFS; d++)
      definition_plan[d] = random_definition(2 + $urandom % 2);
    load_definitions();
    swap_sets();

    // hresetn while a definition read waits for matching, then an access in
    // the first cycle after it
    for (int round = 0; round < 12; round++) begin
      e0 = directed_pulse(cycle + 30);
      core_wait_until(e0 - 6);
      fork
        raw_read(ADDRESS_DEF_ACTIVE + 12'(4 * ($urandom % (4 * DEFS))), response);
        begin
          @(negedge pins.hclk);
          repeat (3 + round) @(negedge pins.hclk);
          #(($urandom % 900) / 100.0);
          fabric_reset(RESET_LENGTH);
        end
      join
      if (round % 2 == 0) begin
        bus_transfer(1'b0, ADDRESS_ID, 32'd0, 3'd2, NONSEQ, 1'b1, 1'b1, response);
        judge_read(ADDRESS_ID, response, ID_VALUE, 32'hFFFF_FFFF);
      end else begin
        bus_transfer(1'b1, ADDRESS_WINDOW, 32'(40 + round), 3'd2, NONSEQ, 1'b1, 1'b1, response);
        if (response.error || response.aborted)
          fail("write of WINDOW in the first cycle after hresetn did not end with OKAY");
        model.write(ADDRESS_WINDOW, 32'(40 + round));
        check_read(ADDRESS_WINDOW);
      end
      check_read(ADDRESS_STATUS);
    end
    wait_quiet(4000);
    check_counters();
  endtask

  function automatic void configure();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 7.353;
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    id_prefix = 32'($urandom);
    hclk_offset = 0.25 + ($urandom % 950) / 100.0;
    $display("run %s, seed %0d, core_clk %.3f ns, hclk offset %.2f ns", test_name, seed, core_period, hclk_offset);
  endfunction

  task automatic run();
    case (test_name)
      "workload": run_workload();
      "lossless": run_lossless();
      "dropped_pulses": run_dropped_pulses();
      "window": run_window();
      "swap": run_swap();
      "drain_hold": run_drain_hold();
      "forwarding": run_forwarding();
      "frame_errors": run_frame_errors();
      "reset_core": run_reset_core();
      "reset_fabric": run_reset_fabric();
      "reset_both": run_reset_both();
      "registers": run_registers();
      "swap_collisions": run_swap_collisions();
      "counter_collisions": run_counter_collisions();
      "drain_collisions": run_drain_collisions();
      "fabric_collisions": run_fabric_collisions();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    $display("FIGURE cycles %0d", cycle);
    $display("%s: %0d frames, %0d groups drained, %0d core cycles", test_name, frames_sent, groups_observed, cycle);
  endtask

endclass

module bsa_top_tb;

  localparam realtime WATCHDOG = 1_000_000.0;

  bsa_top_pins pins ();
  bsa_bench bench;
  realtime core_half;
  realtime hclk_start;

  // single slave on the bus
  wire hready = pins.hreadyout;

  bsa_top dut (
    .core_clk(pins.core_clk),
    .core_rst_n(pins.core_rst_n),
    .tw_data(pins.tw_data),
    .tw_k(pins.tw_k),
    .tw_err(pins.tw_err),
    .smp_data(pins.smp_data),
    .smp_valid(pins.smp_valid),
    .smp_first(pins.smp_first),
    .drn_data(pins.drn_data),
    .drn_valid(pins.drn_valid),
    .drn_last(pins.drn_last),
    .drn_ready(pins.drn_ready),
    .hclk(pins.hclk),
    .hresetn(pins.hresetn),
    .hsel(pins.hsel),
    .haddr(pins.haddr),
    .htrans(pins.htrans),
    .hwrite(pins.hwrite),
    .hsize(pins.hsize),
    .hready(hready),
    .hwdata(pins.hwdata),
    .hrdata(pins.hrdata),
    .hreadyout(pins.hreadyout),
    .hresp(pins.hresp),
    .test_mode(pins.test_mode),
    .scan_en(1'b0),
    .scan_in(12'd0),
    .scan_out(pins.scan_out)
  );

  always @(posedge pins.core_clk) begin
    bench.core_edge();
    pins.tw_err <= bench.next_word[18];
    pins.tw_k <= bench.next_word[17:16];
    pins.tw_data <= bench.next_word[15:0];
    pins.smp_valid <= bench.next_beat[129];
    pins.smp_first <= bench.next_beat[128];
    pins.smp_data <= bench.next_beat[127:0];
    pins.drn_ready <= bench.next_ready;
  end

  always @(posedge pins.hclk)
    bench.fabric_edge();

  // every input is written here, because a write through a virtual interface
  // does not always wake the design's combinational logic in this simulator
  always @(pins.apply) begin
    pins.test_mode = bench.drive.test_mode;
    pins.core_rst_n = bench.drive.core_rst_n;
    pins.hresetn = bench.drive.hresetn;
    pins.hsel = bench.drive.hsel;
    pins.haddr = bench.drive.haddr;
    pins.htrans = bench.drive.htrans;
    pins.hwrite = bench.drive.hwrite;
    pins.hsize = bench.drive.hsize;
    pins.hwdata = bench.drive.hwdata;
  end

  initial begin
    wait (core_half > 0);
    forever begin
      #(core_half);
      if (bench.core_running || pins.core_clk)
        pins.core_clk = !pins.core_clk;
    end
  end

  initial begin
    wait (hclk_start > 0);
    #(hclk_start);
    forever #(5.0) pins.hclk = !pins.hclk;
  end

  initial begin
    #(WATCHDOG);
    bench.fail("watchdog: the run did not finish");
  end

  initial begin
    bench = new(pins);
    bench.configure();
    core_half = bench.core_period / 2.0;
    hclk_start = bench.hclk_offset;
    bench.run();
    if (!bench.failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule

package bsa_model_pkg;

  localparam int SLICES = 4;
  localparam int CHANNELS = 8;
  localparam int DEFS = 32;
  localparam int LANES = SLICES * CHANNELS;
  localparam int RECORDS = LANES + 2;
  localparam int WMAX = 120;
  localparam int WINDOW_RESET = 64;
  localparam int FRAME_SPACING = 256;
  localparam int MATCH_CYCLES = 37;

  localparam bit [31:0] ID_VALUE = 32'h4253_4201;
  localparam bit [31:0] CONFIG_VALUE = {8'd0, 8'(DEFS), 8'(SLICES), 8'(CHANNELS)};

  localparam bit [11:0] ADDRESS_ID = 12'h000;
  localparam bit [11:0] ADDRESS_CONFIG = 12'h004;
  localparam bit [11:0] ADDRESS_CTRL = 12'h008;
  localparam bit [11:0] ADDRESS_STATUS = 12'h00C;
  localparam bit [11:0] ADDRESS_WINDOW = 12'h010;
  localparam bit [11:0] ADDRESS_BRIDGE = 12'h014;
  localparam bit [11:0] ADDRESS_COUNTERS = 12'h020;
  localparam bit [11:0] ADDRESS_TIMESTAMP_LO = 12'h050;
  localparam bit [11:0] ADDRESS_TIMESTAMP_HI = 12'h054;
  localparam bit [11:0] ADDRESS_DEF_STATE = 12'h080;
  localparam bit [11:0] ADDRESS_DEF_SHADOW = 12'h400;
  localparam bit [11:0] ADDRESS_DEF_ACTIVE = 12'h600;

  typedef enum int {
    FRAMES_GOOD,
    CRC_ERRORS,
    CODE_ERRORS,
    FRAMES_OVERRUN,
    PULSES_DELIVERED,
    PULSES_DROPPED,
    BEATS_DROPPED,
    GROUPS_DRAINED,
    GROUPS_DROPPED,
    AVERAGES_ABANDONED,
    COUNTERS
  } counter_t;

  function automatic string counter_name(int index);
    counter_t value = counter_t'(index);
    return value.name();
  endfunction

  // crc-32 mpeg-2, msb first
  function automatic bit [31:0] crc_update(bit [31:0] crc, bit [15:0] data);
    for (int i = 15; i >= 0; i--) begin
      bit feedback = crc[31] ^ data[i];
      crc = {crc[30:0], 1'b0};
      if (feedback)
        crc = crc ^ 32'h04C1_1DB7;
    end
    return crc;
  endfunction

  function automatic bit [31:0] frame_crc(bit [191:0] payload);
    bit [31:0] crc = 32'hFFFF_FFFF;
    for (int w = 0; w < 12; w++)
      crc = crc_update(crc, payload[191 - 16 * w -: 16]);
    return crc;
  endfunction

  function automatic bit [127:0] make_definition(bit enable, int length, bit [15:0] rate_mask,
                                                 bit [15:0] dest_mask, bit [15:0] dest_value,
                                                 bit [31:0] mod_mask, bit [31:0] mod_value,
                                                 bit [6:0] reserved);
    bit [7:0] length_field = 8'(length - 1);
    return {enable, reserved, length_field, rate_mask, dest_mask, dest_value, mod_mask, mod_value};
  endfunction

  class bsa_group;
    int definition;
    bit half;
    int length;
    bit [63:0] pulse_id;
    longint pulse_number;
    longint delivered_edge;
    bit [23:0] sum [LANES];
    bit [39:0] squares [LANES];
    int successor_epoch;

    function new();
      successor_epoch = -1;
    endfunction

    function string describe();
      return $sformatf("definition %0d half %0d N %0d pulse id %016h", definition, half, length, pulse_id);
    endfunction
  endclass

  typedef struct packed {
    longint clock_edge;
    bit [9 * DEFS - 1:0] words;
  } state_t;

  class bsa_model;

    // definition memories, both sets
    bit [31:0] memory [2][DEFS][4];
    bit known [2][DEFS][4];
    bit active_set;
    bit set_valid;
    bit swap_pending;
    int window;

    int unsigned counter [COUNTERS];
    bit [63:0] timestamp;
    int epoch;

    // parser
    bit in_frame;
    int word_index;
    bit [15:0] words [15];
    bit accepted_before;
    longint last_accept_edge;

    // window and pending pulse
    bit window_open;
    longint window_start;
    longint window_end;
    longint matching_end;
    longint resolved_edge;
    int next_beat;
    bit beats_complete;
    bit pulse_pending;
    bit [63:0] pending_id;
    bit [31:0] pending_match;
    int pending_length [DEFS];
    bit [127:0] beat [4];
    longint pulse_number;

    // averaging state
    int count [DEFS];
    bit half [DEFS];
    bit [23:0] sum [2][DEFS][LANES];
    bit [39:0] squares [2][DEFS][LANES];
    bsa_group waiting [$];
    state_t state_history [$];

    // drained stream
    int unsigned sequence_number;
    longint run_pulse;
    int run_first;
    int run_offset;
    longint groups_seen;
    longint pulses_in_headers [DEFS];

    string faults [$];

    function new();
      for (int s = 0; s < 2; s++)
        for (int d = 0; d < DEFS; d++)
          for (int w = 0; w < 4; w++)
            known[s][d][w] = 0;
      groups_seen = 0;
      for (int d = 0; d < DEFS; d++) begin
        pulses_in_headers[d] = 0;
      end
      pulse_number = 0;
      reset_core();
    endfunction

    function void fault(string message);
      faults.push_back(message);
    endfunction

    function void reset_core(longint clock_edge = 0);
      active_set = 0;
      set_valid = 0;
      swap_pending = 0;
      window = WINDOW_RESET;
      for (int i = 0; i < COUNTERS; i++)
        counter[i] = 0;
      timestamp = 0;
      epoch++;
      in_frame = 0;
      word_index = 0;
      accepted_before = 0;
      window_open = 0;
      matching_end = 0;
      resolved_edge = 0;
      pulse_pending = 0;
      next_beat = -1;
      beats_complete = 0;
      for (int d = 0; d < DEFS; d++) begin
        count[d] = 0;
        half[d] = 0;
      end
      waiting.delete();
      sequence_number = 0;
      run_pulse = -1;
      note_state(clock_edge);
    endfunction

    // definition state, as DEF_STATE shows it
    function bit [8:0] state_word(int d);
      return {half[d], 8'(count[d])};
    endfunction

    // the last few states with the edge from which each held, so that a read
    // that met a change can be judged against the values on either side
    function void note_state(longint clock_edge);
      state_t entry;
      entry.clock_edge = clock_edge;
      for (int d = 0; d < DEFS; d++)
        entry.words[9 * d +: 9] = state_word(d);
      state_history.push_back(entry);
      if (state_history.size() > 8)
        void'(state_history.pop_front());
    endfunction

    // values of word d held at some edge from first to last, oldest first
    function void state_values(int d, longint first, longint last, ref bit [8:0] values [$]);
      int start = 0;
      values.delete();
      foreach (state_history[i])
        if (state_history[i].clock_edge <= first)
          start = i;
      for (int i = start; i < state_history.size(); i++) begin
        bit [8:0] word = state_history[i].words[9 * d +: 9];
        if (state_history[i].clock_edge > last)
          break;
        if (values.size() == 0 || values[values.size() - 1] != word)
          values.push_back(word);
      end
    endfunction

    function void clear_counters();
      for (int i = 0; i < COUNTERS; i++)
        counter[i] = 0;
      epoch++;
    endfunction

    function bit [127:0] definition(bit set, int d);
      return {memory[set][d][3], memory[set][d][2], memory[set][d][1], memory[set][d][0]};
    endfunction

    function bit set_known(bit set);
      for (int d = 0; d < DEFS; d++)
        for (int w = 0; w < 4; w++)
          if (!known[set][d][w])
            return 0;
      return 1;
    endfunction

    // one core_clk edge, with the pins as sampled at it
    function void cycle(longint clock_edge, bit [15:0] data, bit [1:0] k, bit err,
                        bit valid, bit first, bit [127:0] samples);
      if (window_open && clock_edge > window_end) begin
        window_open = 0;
        if (pulse_pending && !beats_complete) begin
          pulse_pending = 0;
          resolved_edge = clock_edge;
          counter[PULSES_DROPPED]++;
        end
      end

      parse(clock_edge, data, k, err);

      if (valid)
        take_beat(clock_edge, first, samples);

      // four beats in, delivered once matching has ended
      if (pulse_pending && beats_complete && clock_edge >= matching_end) begin
        pulse_pending = 0;
        resolved_edge = clock_edge;
        deliver(clock_edge);
      end

      if (swap_pending && !in_frame && !pulse_pending && clock_edge >= matching_end
          && clock_edge >= resolved_edge + 2)
        swap(clock_edge);
    endfunction

    function void parse(longint clock_edge, bit [15:0] data, bit [1:0] k, bit err);
      bit start = (k == 2'b11) && (data == 16'hBCFB) && !err;
      if (!in_frame) begin
        if (start) begin
          in_frame = 1;
          word_index = 1;
        end
        return;
      end
      if (err || k != 2'b00) begin
        counter[CODE_ERRORS]++;
        in_frame = start;
        word_index = 1;
        return;
      end
      words[word_index] = data;
      word_index++;
      if (word_index == 15) begin
        in_frame = 0;
        complete(clock_edge);
      end
    endfunction

    function void complete(longint clock_edge);
      bit [191:0] payload;
      for (int w = 1; w <= 12; w++)
        payload[191 - 16 * (w - 1) -: 16] = words[w];
      if (frame_crc(payload) != {words[13], words[14]}) begin
        counter[CRC_ERRORS]++;
        return;
      end
      counter[FRAMES_GOOD]++;
      timestamp = {words[5], words[6], words[7], words[8]};
      if (accepted_before && clock_edge - last_accept_edge < FRAME_SPACING) begin
        counter[FRAMES_OVERRUN]++;
        return;
      end
      accepted_before = 1;
      last_accept_edge = clock_edge;
      accept(clock_edge);
    endfunction

    function void accept(longint clock_edge);
      bit [15:0] rate = words[9];
      bit [15:0] dest = words[10];
      bit [31:0] modifier = {words[11], words[12]};
      if (pulse_pending)
        fault("model: a frame was accepted while a pulse was pending");
      pending_id = {words[1], words[2], words[3], words[4]};
      pending_match = 0;
      for (int d = 0; d < DEFS; d++) begin
        bit [127:0] word = definition(active_set, d);
        pending_length[d] = int'(word[119:112]) + 1;
        if (set_valid && word[127]
            && (word[111:96] == 0 || (rate & word[111:96]) != 0)
            && ((dest ^ word[79:64]) & word[95:80]) == 0
            && ((modifier ^ word[31:0]) & word[63:32]) == 0)
          pending_match[d] = 1;
      end
      pulse_pending = 1;
      window_open = 1;
      window_start = clock_edge;
      window_end = clock_edge + window;
      matching_end = clock_edge + MATCH_CYCLES;
      next_beat = -1;
      beats_complete = 0;
    endfunction

    function void take_beat(longint clock_edge, bit first, bit [127:0] samples);
      if (!window_open || clock_edge <= window_start) begin
        counter[BEATS_DROPPED]++;
        return;
      end
      if (next_beat == 4) begin
        counter[BEATS_DROPPED]++;
        return;
      end
      if (first)
        next_beat = 0;
      else if (next_beat < 1) begin
        counter[BEATS_DROPPED]++;
        return;
      end
      beat[next_beat] = samples;
      next_beat++;
      if (next_beat == 4)
        beats_complete = 1;
    endfunction

    function void deliver(longint clock_edge);
      counter[PULSES_DELIVERED]++;
      pulse_number++;
      for (int d = 0; d < DEFS; d++) begin
        bit h;
        bit first;
        bit close;
        if (!pending_match[d])
          continue;
        h = half[d];
        first = (count[d] == 0);
        close = (count[d] == pending_length[d] - 1);
        for (int lane = 0; lane < LANES; lane++) begin
          bit [15:0] sample = beat[lane / CHANNELS][16 * (lane % CHANNELS) +: 16];
          bit [39:0] square = 40'(sample) * 40'(sample);
          if (first) begin
            sum[h][d][lane] = 24'(sample);
            squares[h][d][lane] = square;
          end else begin
            sum[h][d][lane] = sum[h][d][lane] + 24'(sample);
            squares[h][d][lane] = squares[h][d][lane] + square;
          end
        end
        if (close) begin
          bsa_group group = new();
          group.definition = d;
          group.half = h;
          group.length = pending_length[d];
          group.pulse_id = pending_id;
          group.pulse_number = pulse_number;
          group.delivered_edge = clock_edge;
          group.sum = sum[h][d];
          group.squares = squares[h][d];
          foreach (waiting[i])
            if (waiting[i].definition == d && waiting[i].successor_epoch < 0)
              waiting[i].successor_epoch = epoch;
          waiting.push_back(group);
          count[d] = 0;
          half[d] = !h;
        end else begin
          count[d]++;
        end
      end
      note_state(clock_edge);
    endfunction

    function void swap(longint clock_edge);
      if (!set_known(!active_set))
        fault("bench: a swap activated a set with words never written");
      for (int d = 0; d < DEFS; d++) begin
        if (count[d] != 0)
          counter[AVERAGES_ABANDONED]++;
        count[d] = 0;
      end
      active_set = !active_set;
      set_valid = 1;
      swap_pending = 0;
      note_state(clock_edge);
    endfunction

    // register port, from a transfer that ended with OKAY or ERROR
    function bit transfer_error(bit write, bit [11:0] address, bit [2:0] size);
      if (size != 3'd2 || address[1:0] != 2'b00)
        return 1;
      if (address >= ADDRESS_DEF_SHADOW && address < ADDRESS_DEF_ACTIVE)
        return write && swap_pending;
      if (address >= ADDRESS_DEF_ACTIVE && address < 12'h800)
        return write;
      if (address >= ADDRESS_COUNTERS && address < ADDRESS_COUNTERS + 4 * COUNTERS)
        return write;
      if (address >= ADDRESS_DEF_STATE && address < ADDRESS_DEF_STATE + 4 * DEFS)
        return write;
      case (address)
        ADDRESS_CTRL, ADDRESS_WINDOW: return 0;
        ADDRESS_ID, ADDRESS_CONFIG, ADDRESS_STATUS, ADDRESS_BRIDGE,
        ADDRESS_TIMESTAMP_LO, ADDRESS_TIMESTAMP_HI: return write;
        default: return 1;
      endcase
    endfunction

    function void write(bit [11:0] address, bit [31:0] data);
      if (address >= ADDRESS_DEF_SHADOW && address < ADDRESS_DEF_ACTIVE) begin
        int d = (address - ADDRESS_DEF_SHADOW) / 16;
        int w = (address / 4) % 4;
        memory[!active_set][d][w] = data;
        known[!active_set][d][w] = 1;
      end else if (address == ADDRESS_WINDOW) begin
        window = (data > WMAX) ? WMAX : int'(data);
      end else if (address == ADDRESS_CTRL) begin
        if (data[1])
          clear_counters();
        if (data[0])
          swap_pending = 1;
      end
    endfunction

    // expected read data, with a mask of 0 where the value is unknown
    function void read(bit [11:0] address, output bit [31:0] data, output bit [31:0] mask);
      mask = 32'hFFFF_FFFF;
      data = 0;
      if (address >= ADDRESS_DEF_SHADOW && address < 12'h800) begin
        bit set = (address >= ADDRESS_DEF_ACTIVE) ? active_set : !active_set;
        int d = ((address - ADDRESS_DEF_SHADOW) / 16) % DEFS;
        int w = (address / 4) % 4;
        data = memory[set][d][w];
        if (!known[set][d][w])
          mask = 0;
      end else if (address >= ADDRESS_COUNTERS && address < ADDRESS_COUNTERS + 4 * COUNTERS) begin
        data = counter[(address - ADDRESS_COUNTERS) / 4];
      end else if (address >= ADDRESS_DEF_STATE && address < ADDRESS_DEF_STATE + 4 * DEFS) begin
        data = {23'd0, state_word((address - ADDRESS_DEF_STATE) / 4)};
      end else begin
        case (address)
          ADDRESS_ID: data = ID_VALUE;
          ADDRESS_CONFIG: data = CONFIG_VALUE;
          ADDRESS_STATUS: data = {29'd0, swap_pending, set_valid, active_set};
          ADDRESS_WINDOW: data = window;
          ADDRESS_TIMESTAMP_LO: data = timestamp[31:0];
          ADDRESS_TIMESTAMP_HI: data = timestamp[63:32];
          default: data = 0;
        endcase
      end
    endfunction

    // drained groups
    function int undrained();
      return waiting.size();
    endfunction

    function bit quiet();
      return !pulse_pending && !in_frame && waiting.size() == 0;
    endfunction

    // groups of one pulse still waiting, whose updates have certainly ended by now
    function int waiting_from_pulse(longint number, longint now);
      int total = 0;
      foreach (waiting[i])
        if (waiting[i].pulse_number == number && waiting[i].successor_epoch < 0
            && now - waiting[i].delivered_edge >= FRAME_SPACING)
          total++;
      return total;
    endfunction

    function string outstanding();
      string text = "";
      foreach (waiting[i])
        text = {text, "\n  undrained: ", waiting[i].describe()};
      return text;
    endfunction

    function longint drained(bit [63:0] record [RECORDS]);
      bit [63:0] header = record[0];
      int d = header[4:0];
      int index = -1;
      int skipped = 0;
      bsa_group group;
      bit [63:0] header_zero_bits = 64'h0000_0000_F0FC_00C0;

      if ((header & header_zero_bits) != 0)
        fault($sformatf("header %016h has reserved bits set", header));
      if (header[27:24] != CHANNELS)
        fault($sformatf("header %016h: CHANNELS field %0d, expected %0d", header, header[27:24], CHANNELS));
      if (header[63:32] != sequence_number)
        fault($sformatf("header %016h: sequence number %0d, expected %0d", header, header[63:32], sequence_number));
      sequence_number++;

      foreach (waiting[i])
        if (waiting[i].definition == d) begin
          if (waiting[i].pulse_id == record[1]) begin
            index = i;
            break;
          end
          skipped++;
        end
      if (index < 0) begin
        fault($sformatf("unexpected group: definition %0d pulse id %016h (header %016h)%s",
                        d, record[1], header, outstanding()));
        return -1;
      end
      group = waiting[index];

      if (header[5] != group.half)
        fault($sformatf("%s: half %0d seen", group.describe(), header[5]));
      if (header[16:8] != 9'(group.length))
        fault($sformatf("%s: N field %0d seen", group.describe(), header[16:8]));
      if (header[17] != (skipped > 0))
        fault($sformatf("%s: overrun %0d seen, %0d older groups dropped", group.describe(), header[17], skipped));
      for (int lane = 0; lane < LANES; lane++) begin
        bit [63:0] expected = {group.squares[lane], group.sum[lane]};
        if (record[lane + 2] != expected) begin
          fault($sformatf("%s: slice %0d channel %0d record %016h, expected sum %06h squares %010h",
                          group.describe(), lane / CHANNELS, lane % CHANNELS, record[lane + 2],
                          group.sum[lane], group.squares[lane]));
          break;
        end
      end

      // groups of one pulse leave in round-robin order of definition
      if (group.pulse_number == run_pulse) begin
        int offset = (d - run_first + DEFS) % DEFS;
        if (offset <= run_offset)
          fault($sformatf("%s left out of round-robin order after definition %0d",
                          group.describe(), (run_first + run_offset) % DEFS));
        run_offset = offset;
      end else begin
        run_pulse = group.pulse_number;
        run_first = d;
        run_offset = 0;
      end

      for (int i = index; i >= 0; i--)
        if (waiting[i].definition == d) begin
          if (i != index && waiting[i].successor_epoch == epoch)
            counter[GROUPS_DROPPED]++;
          waiting.delete(i);
        end
      counter[GROUPS_DRAINED]++;
      groups_seen++;
      pulses_in_headers[d] += group.length;
      return group.pulse_number;
    endfunction

  endclass

endpackage

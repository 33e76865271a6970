module bsa_bank (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        issue_valid,
    input  wire        issue_update,
    input  wire        issue_first,
    input  wire [7:0]  issue_address,
    input  wire [15:0] issue_sample,
    output reg  [63:0] result
);

    // address stage, drives port A
    reg        read_valid;
    reg        read_update;
    reg        read_first;
    reg [7:0]  read_address;
    reg [15:0] read_sample;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
            read_update <= 1'b0;
            read_first <= 1'b0;
            read_address <= 8'd0;
            read_sample <= 16'd0;
        end else begin
            read_valid <= issue_valid;
            read_update <= issue_update;
            read_first <= issue_first & issue_update;
            read_address <= issue_address;
            read_sample <= issue_sample & {16{issue_update}};
        end
    end

    wire read_enable = read_valid & ~read_first;

    // memories
    wire [31:0] read_data_a;
    wire [31:0] read_data_b;
    reg         write_enable;
    reg  [7:0]  write_address;
    reg  [63:0] write_data;

    bsa_sram_2p u_memory_a (
        .clk(clk),
        .scan_en(scan_en),
        .read_en(read_enable),
        .read_addr(read_address),
        .read_data(read_data_a),
        .write_en(write_enable),
        .write_addr(write_address),
        .write_data({write_data[63:56], write_data[23:0]})
    );

    bsa_sram_2p u_memory_b (
        .clk(clk),
        .scan_en(scan_en),
        .read_en(read_enable),
        .read_addr(read_address),
        .read_data(read_data_b),
        .write_en(write_enable),
        .write_addr(write_address),
        .write_data(write_data[55:24])
    );

    // squarer, two stages
    wire [31:0] square;

    bsa_squarer u_squarer (
        .clk(clk),
        .rst_n(rst_n),
        .value(read_sample),
        .square(square)
    );

    // memory cycle
    reg        access_valid;
    reg        access_update;
    reg        access_first;
    reg [7:0]  access_address;
    reg [15:0] access_sample;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_valid <= 1'b0;
            access_update <= 1'b0;
            access_first <= 1'b0;
            access_address <= 8'd0;
            access_sample <= 16'd0;
        end else begin
            access_valid <= read_valid;
            access_update <= read_update;
            access_first <= read_first;
            access_address <= read_address;
            access_sample <= read_sample;
        end
    end

    // read data goes into read_word with no logic in front of it, because
    // the macro leaves only about 1.2 ns of the cycle at the slow corner.
    reg        data_update;
    reg [7:0]  data_address;
    reg [15:0] data_sample;
    reg [63:0] read_word;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            data_update <= 1'b0;
            data_address <= 8'd0;
            data_sample <= 16'd0;
            read_word <= 64'd0;
        end else begin
            data_update <= access_update;
            data_address <= access_address;
            data_sample <= access_sample;
            read_word <= {read_data_a[31:24], read_data_b, read_data_a[23:0]};
        end
    end

    // result, write and history registers
    reg        result_update;
    reg [7:0]  result_address;
    reg        history0_enable;
    reg [7:0]  history0_address;
    reg [63:0] history0_data;
    reg [63:0] history1_data;

    // each source is compared one stage before it reaches the multiplexer,
    // so the add cycle only sees registered selects.
    wire match_data = data_update & (data_address == access_address);
    wire match_result = result_update & (result_address == access_address);
    wire match_write = write_enable & (write_address == access_address);
    wire match_history = history0_enable & (history0_address == access_address);
    wire needs_word = access_valid & ~access_first;

    reg select_read;
    reg select_result;
    reg select_write;
    reg select_history0;
    reg select_history1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            select_read <= 1'b0;
            select_result <= 1'b0;
            select_write <= 1'b0;
            select_history0 <= 1'b0;
            select_history1 <= 1'b0;
        end else begin
            select_result <= needs_word & match_data;
            select_write <= needs_word & ~match_data & match_result;
            select_history0 <= needs_word & ~match_data & ~match_result & match_write;
            select_history1 <= needs_word & ~match_data & ~match_result & ~match_write & match_history;
            select_read <= needs_word & ~match_data & ~match_result & ~match_write & ~match_history;
        end
    end

    // forwarding mux and sums
    wire [63:0] operand = (read_word & {64{select_read}})
                        | (result & {64{select_result}})
                        | (write_data & {64{select_write}})
                        | (history0_data & {64{select_history0}})
                        | (history1_data & {64{select_history1}});

    wire [23:0] next_sum = operand[23:0] + {8'd0, data_sample};
    wire [39:0] next_square_sum = operand[63:24] + {8'd0, square};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result <= 64'd0;
            result_update <= 1'b0;
            result_address <= 8'd0;
        end else begin
            result <= {next_square_sum, next_sum};
            result_update <= data_update;
            result_address <= data_address;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_enable <= 1'b0;
            write_address <= 8'd0;
            write_data <= 64'd0;
            history0_enable <= 1'b0;
            history0_address <= 8'd0;
            history0_data <= 64'd0;
            history1_data <= 64'd0;
        end else begin
            write_enable <= result_update;
            write_address <= result_address;
            write_data <= result;
            history0_enable <= write_enable;
            history0_address <= write_address;
            history0_data <= write_data;
            history1_data <= history0_data;
        end
    end

endmodule

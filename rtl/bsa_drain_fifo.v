module bsa_drain_fifo (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        write,
    input  wire [63:0] write_data,
    input  wire        read,
    output wire [63:0] read_data,
    output reg  [3:0]  count
);

    // one-hot pointers, so the read multiplexer is a single and-or level
    reg  [7:0]   write_select;
    reg  [7:0]   read_select;
    wire [511:0] storage;
    reg  [63:0]  selected;
    integer      index;

    genvar row;
    generate
        for (row = 0; row < 8; row = row + 1) begin : rows
            wire       row_clk;
            reg [63:0] data;

            bsa_clock_gate u_gate (
                .clk(clk),
                .enable(write && write_select[row]),
                .scan_en(scan_en),
                .gclk(row_clk)
            );

            always @(posedge row_clk) begin
                data <= write_data;
            end

            assign storage[64 * row +: 64] = data;
        end
    endgenerate

    always @(*) begin
        selected = 64'd0;
        for (index = 0; index < 8; index = index + 1) begin
            selected = selected | (storage[64 * index +: 64] & {64{read_select[index]}});
        end
    end

    assign read_data = selected;

    // pointers and fill level
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_select <= 8'd1;
            read_select <= 8'd1;
            count <= 4'd0;
        end else begin
            if (write) begin
                write_select <= {write_select[6:0], write_select[7]};
            end
            if (read) begin
                read_select <= {read_select[6:0], read_select[7]};
            end
            if (write && !read) begin
                count <= count + 4'd1;
            end else if (read && !write) begin
                count <= count - 4'd1;
            end
        end
    end

endmodule

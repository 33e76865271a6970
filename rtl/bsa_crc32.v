module bsa_crc32 (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start,
    input  wire        enable,
    input  wire [15:0] data,
    output wire [31:0] crc
);

    localparam [31:0] POLYNOMIAL = 32'h04C1_1DB7;
    localparam [31:0] INITIAL = 32'hFFFF_FFFF;

    reg [31:0] remainder;
    reg [31:0] next_remainder;
    reg        feedback;
    integer    bit_index;

    // sixteen message bits per word, most significant first
    always @* begin
        next_remainder = remainder;
        for (bit_index = 15; bit_index >= 0; bit_index = bit_index - 1) begin
            feedback = next_remainder[31] ^ data[bit_index];
            next_remainder = {next_remainder[30:0], 1'b0} ^ (feedback ? POLYNOMIAL : 32'd0);
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            remainder <= INITIAL;
        end else if (start) begin
            remainder <= INITIAL;
        end else if (enable) begin
            remainder <= next_remainder;
        end
    end

    assign crc = remainder;

endmodule

module bsa_squarer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [15:0] value,
    output reg  [31:0] square
);

    // nibble products
    wire [3:0] digit0 = value[3:0];
    wire [3:0] digit1 = value[7:4];
    wire [3:0] digit2 = value[11:8];
    wire [3:0] digit3 = value[15:12];

    wire [7:0] product00 = {4'd0, digit0} * {4'd0, digit0};
    wire [7:0] product11 = {4'd0, digit1} * {4'd0, digit1};
    wire [7:0] product22 = {4'd0, digit2} * {4'd0, digit2};
    wire [7:0] product33 = {4'd0, digit3} * {4'd0, digit3};
    wire [7:0] product01 = {4'd0, digit0} * {4'd0, digit1};
    wire [7:0] product02 = {4'd0, digit0} * {4'd0, digit2};
    wire [7:0] product03 = {4'd0, digit0} * {4'd0, digit3};
    wire [7:0] product12 = {4'd0, digit1} * {4'd0, digit2};
    wire [7:0] product13 = {4'd0, digit1} * {4'd0, digit3};
    wire [7:0] product23 = {4'd0, digit2} * {4'd0, digit3};

    // the cross products are doubled and packed into three words whose
    // fields do not overlap, so the square is the sum of four words. the
    // third cross word holds product12 alone and is formed after the register.
    wire [31:0] diagonal = {product33, product22, product11, product00};
    wire [31:0] cross_a = {3'd0, product23, product03, product01, 5'd0};
    wire [31:0] cross_b = {7'd0, product13, product02, 9'd0};

    // first carry-save level
    wire [31:0] partial_sum = diagonal ^ cross_a ^ cross_b;
    wire [30:0] partial_carry = (diagonal[30:0] & cross_a[30:0]) | (diagonal[30:0] & cross_b[30:0]) | (cross_a[30:0] & cross_b[30:0]);

    reg [31:0] stage_sum;
    reg [31:0] stage_carry;
    reg [7:0]  stage_product12;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_sum <= 32'd0;
            stage_carry <= 32'd0;
            stage_product12 <= 8'd0;
        end else begin
            stage_sum <= partial_sum;
            stage_carry <= {partial_carry, 1'b0};
            stage_product12 <= product12;
        end
    end

    // second carry-save level and final add
    wire [31:0] stage_cross = {11'd0, stage_product12, 13'd0};
    wire [31:0] final_sum = stage_sum ^ stage_carry ^ stage_cross;
    wire [30:0] final_carry = (stage_sum[30:0] & stage_carry[30:0]) | (stage_sum[30:0] & stage_cross[30:0]) | (stage_carry[30:0] & stage_cross[30:0]);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            square <= 32'd0;
        end else begin
            square <= final_sum + {final_carry, 1'b0};
        end
    end

endmodule

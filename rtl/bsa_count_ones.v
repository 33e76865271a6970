module bsa_count_ones (
    input  wire [31:0] bits,
    output wire [5:0]  total
);

    wire [31:0] pair_sum;
    wire [23:0] quad_sum;
    wire [15:0] octet_sum;
    wire [9:0]  sixteen_sum;

    // adder tree
    genvar position;
    generate
        for (position = 0; position < 16; position = position + 1) begin : pair_block
            assign pair_sum[2*position +: 2] = {1'b0, bits[2*position]} + {1'b0, bits[2*position+1]};
        end
        for (position = 0; position < 8; position = position + 1) begin : quad_block
            assign quad_sum[3*position +: 3] = {1'b0, pair_sum[4*position +: 2]} + {1'b0, pair_sum[4*position+2 +: 2]};
        end
        for (position = 0; position < 4; position = position + 1) begin : octet_block
            assign octet_sum[4*position +: 4] = {1'b0, quad_sum[6*position +: 3]} + {1'b0, quad_sum[6*position+3 +: 3]};
        end
        for (position = 0; position < 2; position = position + 1) begin : sixteen_block
            assign sixteen_sum[5*position +: 5] = {1'b0, octet_sum[8*position +: 4]} + {1'b0, octet_sum[8*position+4 +: 4]};
        end
    endgenerate

    assign total = {1'b0, sixteen_sum[4:0]} + {1'b0, sixteen_sum[9:5]};

endmodule

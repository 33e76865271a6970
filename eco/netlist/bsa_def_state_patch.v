// Gate-level patch of the released top for the definition state read-back.
// It sits in front of the D inputs of the read-data register's bits 8:0
// and of the error register, whose released logic it keeps: at offsets
// 0x080 to 0x0FC that logic reads 0 with ERROR, and at ID it reads
// 4253_4101.
module bsa_def_state_patch (
    input  wire         access,
    input  wire         write,
    input  wire [11:10] address_high,
    input  wire         address_active,
    input  wire [4:0]   address_index,
    input  wire [1:0]   address_word,
    input  wire [255:0] counts,
    input  wire [31:0]  halves,
    input  wire [8:0]   released_data,
    input  wire         released_error,
    output wire [8:0]   data,
    output wire         error
);

    wire [4:0] definition = {address_index[2:0], address_word};
    wire       in_range = access & (address_high == 2'b00) & ~address_active & (address_index[4:3] == 2'b01);
    wire       is_id = access & (address_high == 2'b00) & ~address_active & (address_index == 5'd0) & (address_word == 2'd0);
    wire [8:0] state;

    // 32:1 select as a tree of kit multiplexers, word offset bits 1:0,
    // then 3:2, then 4, so that 99 cells carry it
    genvar bit_index, group;
    generate
        for (bit_index = 0; bit_index < 9; bit_index = bit_index + 1) begin : select
            wire [31:0] source;
            wire [7:0]  first;
            wire [1:0]  second;

            for (group = 0; group < 32; group = group + 1) begin : sources
                assign source[group] = bit_index == 8 ? halves[group] : counts[8*group + bit_index];
            end

            for (group = 0; group < 8; group = group + 1) begin : first_level
                sg13g2_mux4_1 mux (.A0(source[4*group]), .A1(source[4*group + 1]), .A2(source[4*group + 2]),
                                    .A3(source[4*group + 3]), .S0(definition[0]), .S1(definition[1]), .X(first[group]));
            end

            for (group = 0; group < 2; group = group + 1) begin : second_level
                sg13g2_mux4_1 mux (.A0(first[4*group]), .A1(first[4*group + 1]), .A2(first[4*group + 2]),
                                    .A3(first[4*group + 3]), .S0(definition[2]), .S1(definition[3]), .X(second[group]));
            end

            sg13g2_mux2_1 last (.A0(second[0]), .A1(second[1]), .S(definition[4]), .X(state[bit_index]));
        end
    endgenerate

    assign data = ({released_data[8:1], released_data[0] & ~is_id} | {7'd0, is_id, 1'b0}) | ({9{in_range}} & state);
    assign error = in_range ? write : released_error;

endmodule

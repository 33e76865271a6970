module bsa_revision (
    output wire [7:0] revision
);

    wire [7:0] high;
    wire [7:0] low;

    // each bit has a tie cell of each value, so that a metal-only change
    // can move its wire to the other one; the unused cell is kept for that
    (* keep *) sg13g2_tiehi u_high_0 (.L_HI(high[0]));
    (* keep *) sg13g2_tielo u_low_0 (.L_LO(low[0]));
    (* keep *) sg13g2_tiehi u_high_1 (.L_HI(high[1]));
    (* keep *) sg13g2_tielo u_low_1 (.L_LO(low[1]));
    (* keep *) sg13g2_tiehi u_high_2 (.L_HI(high[2]));
    (* keep *) sg13g2_tielo u_low_2 (.L_LO(low[2]));
    (* keep *) sg13g2_tiehi u_high_3 (.L_HI(high[3]));
    (* keep *) sg13g2_tielo u_low_3 (.L_LO(low[3]));
    (* keep *) sg13g2_tiehi u_high_4 (.L_HI(high[4]));
    (* keep *) sg13g2_tielo u_low_4 (.L_LO(low[4]));
    (* keep *) sg13g2_tiehi u_high_5 (.L_HI(high[5]));
    (* keep *) sg13g2_tielo u_low_5 (.L_LO(low[5]));
    (* keep *) sg13g2_tiehi u_high_6 (.L_HI(high[6]));
    (* keep *) sg13g2_tielo u_low_6 (.L_LO(low[6]));
    (* keep *) sg13g2_tiehi u_high_7 (.L_HI(high[7]));
    (* keep *) sg13g2_tielo u_low_7 (.L_LO(low[7]));

    // metal revision 0x01
    assign revision[0] = high[0];
    assign revision[1] = low[1];
    assign revision[2] = low[2];
    assign revision[3] = low[3];
    assign revision[4] = low[4];
    assign revision[5] = low[5];
    assign revision[6] = low[6];
    assign revision[7] = low[7];

endmodule

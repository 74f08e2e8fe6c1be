// (64,57) SEC-DED encoder for one metadata row
module secded_encode (
    input [47:0] data,
    output [63:0] row
);

    // Data bits go to the positions that are not powers of two
    wire [63:0] placed = {9'd0, data[47:26], 1'b0, data[25:11], 1'b0, data[10:4], 1'b0, data[3:1], 1'b0, data[0], 3'b000};

    // Hamming check bits
    wire check0 = ^(placed & 64'hAAAA_AAAA_AAAA_AAAA);
    wire check1 = ^(placed & 64'hCCCC_CCCC_CCCC_CCCC);
    wire check2 = ^(placed & 64'hF0F0_F0F0_F0F0_F0F0);
    wire check3 = ^(placed & 64'hFF00_FF00_FF00_FF00);
    wire check4 = ^(placed & 64'hFFFF_0000_FFFF_0000);
    wire check5 = ^(placed & 64'hFFFF_FFFF_0000_0000);

    wire [63:1] word = {placed[63:33], check5, placed[31:17], check4, placed[15:9], check3, placed[7:5], check2, placed[3], check1, check0};

    // Overall parity
    assign row = {word, ^word};

endmodule

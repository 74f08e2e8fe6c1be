// (64,57) SEC-DED decoder: syndrome, single-bit correction and error flags
module secded_decode (
    input [63:0] row,
    output [47:0] data,
    output corrected,
    output uncorrectable
);

    // Hamming position of data bit i
    function [5:0] data_position;
        input integer i;
        begin
            if (i == 0)
                data_position = 6'd3;
            else if (i < 4)
                data_position = i[5:0] + 6'd4;
            else if (i < 11)
                data_position = i[5:0] + 6'd5;
            else if (i < 26)
                data_position = i[5:0] + 6'd6;
            else
                data_position = i[5:0] + 6'd7;
        end
    endfunction

    // Syndrome
    wire [5:0] syndrome;
    assign syndrome[0] = ^(row & 64'hAAAA_AAAA_AAAA_AAAA);
    assign syndrome[1] = ^(row & 64'hCCCC_CCCC_CCCC_CCCC);
    assign syndrome[2] = ^(row & 64'hF0F0_F0F0_F0F0_F0F0);
    assign syndrome[3] = ^(row & 64'hFF00_FF00_FF00_FF00);
    assign syndrome[4] = ^(row & 64'hFFFF_0000_FFFF_0000);
    assign syndrome[5] = ^(row & 64'hFFFF_FFFF_0000_0000);
    wire overall = ^row;

    // An odd overall parity is a single error at the syndrome's position
    // (position 0 is the parity bit itself); an even one with a nonzero
    // syndrome is a double error. Only the data positions need correcting.
    // The flip is not gated by the overall parity, which is one XOR level
    // deeper than the syndrome, so the data is only valid without
    // uncorrectable, and the bank discards it then.
    genvar index;
    generate
        for (index = 0; index < 48; index = index + 1) begin : correct
            localparam [5:0] POSITION = data_position(index);
            assign data[index] = row[POSITION] ^ (syndrome == POSITION);
        end
    endgenerate

    assign corrected = overall;
    assign uncorrectable = ~overall & (syndrome != 6'd0);

endmodule

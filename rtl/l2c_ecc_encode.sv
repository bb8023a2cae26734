// SEC-DED check bits of one 64-bit word
module l2c_ecc_encode (
    input  logic [63:0] data,
    output logic [7:0]  check
);

    // Hsiao (72,64) code: all 56 columns of weight 3 and 8 of weight 5,
    // so every check bit is the parity of exactly 26 data bits.
    localparam logic [511:0] ROW_MASK = {
        64'h2fed348d221a4420,
        64'h97daaa4a91152210,
        64'hcbb65926488c9108,
        64'he571c711c4438884,
        64'hf20fc0f03c207842,
        64'h79003ff003e007c1,
        64'hbc00000fffe0003f,
        64'h5e000000001fffff
    };

    always_comb begin
        for (int row = 0; row < 8; row++) begin
            check[row] = ^(data & ROW_MASK[64*row +: 64]);
        end
    end

endmodule

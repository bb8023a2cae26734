// SEC-DED correction of one 64-bit word
module l2c_ecc_decode (
    input  logic [63:0] data,
    input  logic [7:0]  check,
    output logic [63:0] corrected,
    output logic        single,
    output logic        uncorrectable,
    output logic [7:0]  syndrome
);

    // Same parity-check rows as l2c_ecc_encode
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

    logic [7:0]  expected;
    logic [63:0] flip;
    logic        check_bit_error;

    l2c_ecc_encode u_encode (
        .data  (data),
        .check (expected)
    );

    assign syndrome = expected ^ check;

    // Error location
    always_comb begin
        for (int bit_index = 0; bit_index < 64; bit_index++) begin
            flip[bit_index] = 1'b1;
            for (int row = 0; row < 8; row++) begin
                if (syndrome[row] != ROW_MASK[64*row+bit_index]) begin
                    flip[bit_index] = 1'b0;
                end
            end
        end
    end

    assign check_bit_error = (syndrome != 8'h00) && ((syndrome & (syndrome - 8'h01)) == 8'h00);
    assign corrected = data ^ flip;
    assign single = (|flip) | check_bit_error;
    assign uncorrectable = (syndrome != 8'h00) && !single;

endmodule

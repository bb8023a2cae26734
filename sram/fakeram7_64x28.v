// Simulation model of the 64x28 single-port SRAM macro
module fakeram7_64x28 (
    output reg [27:0] rd_out,
    input      [ 5:0] addr_in,
    input             we_in,
    input      [27:0] wd_in,
    input             clk,
    input             ce_in
);

    reg [27:0] mem [0:63];

    // A write replaces the whole row and leaves rd_out unchanged.
    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in)
                mem[addr_in] <= wd_in;
            else
                rd_out <= mem[addr_in];
        end
    end

endmodule

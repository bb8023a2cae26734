// Command queue of the bank
module l2c_bank_queue #(
    parameter int DEPTH = 4,
    parameter int WIDTH = 189
) (
    input  logic             clk,
    input  logic             reset_n,
    input  logic             push,
    input  logic [WIDTH-1:0] push_data,
    input  logic             pop,
    output logic             head_valid,
    output logic [WIDTH-1:0] head_data
);

    localparam int POINTER_WIDTH = DEPTH > 4 ? 3 : (DEPTH > 2 ? 2 : 1);
    localparam logic [POINTER_WIDTH-1:0] LAST = POINTER_WIDTH'(DEPTH - 1);

    logic [DEPTH-1:0][WIDTH-1:0]         entry;
    logic [POINTER_WIDTH-1:0] read_pointer;
    logic [POINTER_WIDTH-1:0] write_pointer;
    logic [3:0]               count;

    assign head_valid = count != 4'd0;
    assign head_data = entry[read_pointer];

    // Pointers and fill level
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            read_pointer <= '0;
            write_pointer <= '0;
            count <= 4'd0;
        end else begin
            if (push) begin
                write_pointer <= (write_pointer == LAST) ? '0 : write_pointer + 1'b1;
            end
            if (pop) begin
                read_pointer <= (read_pointer == LAST) ? '0 : read_pointer + 1'b1;
            end
            if (push && !pop) begin
                count <= count + 4'd1;
            end else if (pop && !push) begin
                count <= count - 4'd1;
            end
        end
    end

    // Entries
    always_ff @(posedge clk) begin
        for (int index = 0; index < DEPTH; index++) begin
            if (push && write_pointer == POINTER_WIDTH'(index)) begin
                entry[index] <= push_data;
            end
        end
    end

endmodule

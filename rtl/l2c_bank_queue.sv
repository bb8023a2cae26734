// Command queue of the bank
//
// Entries are kept in age order, entry 0 the oldest (the head), and a command
// leaves from any position, the younger ones moving down behind it. Besides
// the head we offer one other command, the oldest that the pipeline did not
// hold on the last edge and that has no older queued command to its set. It is
// chosen a cycle ahead so that the SRAM address sees only a registered select.
module l2c_bank_queue #(
    parameter int DEPTH = 4,
    parameter int WIDTH = 189,
    parameter int SET_LSB = 147
) (
    input  logic                  clk,
    input  logic                  reset_n,
    input  logic                  push,
    input  logic [WIDTH-1:0]      push_data,
    input  logic                  pop_head,
    input  logic                  pop_other,
    output logic                  head_valid,
    output logic [WIDTH-1:0]      head_data,
    output logic                  other_valid,
    output logic [WIDTH-1:0]      other_data,
    output logic [DEPTH-1:0][7:0] entry_key,
    input  logic [DEPTH-1:0]      entry_held
);

    logic [DEPTH-1:0][WIDTH-1:0] entry;
    logic [DEPTH-1:0]            valid;
    logic [DEPTH-1:0]            other;
    logic [DEPTH-1:0]            older_same_set;
    logic [DEPTH-1:0]            eligible;
    logic [DEPTH-1:0]            choice;
    logic [DEPTH-1:0]            removed;
    logic [DEPTH-1:0]            moved;
    logic                        shifting;
    logic [DEPTH-1:0]            valid_after;
    logic [DEPTH-1:0]            push_slot;
    logic [DEPTH:0]              valid_above;
    logic [DEPTH:0]              choice_above;

    function automatic logic [DEPTH-1:0] oldest(input logic [DEPTH-1:0] candidates);
        oldest = '0;
        for (int index = DEPTH - 1; index >= 0; index--) begin
            if (candidates[index]) begin
                oldest = '0;
                oldest[index] = 1'b1;
            end
        end
    endfunction

    assign head_valid = valid[0];
    assign head_data = entry[0];
    assign other_valid = |other;

    always_comb begin
        other_data = '0;
        for (int index = 1; index < DEPTH; index++) begin
            other_data = other_data | ({WIDTH{other[index]}} & entry[index]);
        end
    end

    // Set and opcode of each entry, for the pipeline's hazard check
    always_comb begin
        for (int index = 0; index < DEPTH; index++) begin
            entry_key[index] = {entry[index][WIDTH-1 -: 2], entry[index][SET_LSB +: 6]};
        end
    end

    // Next other command
    always_comb begin
        for (int index = 0; index < DEPTH; index++) begin
            older_same_set[index] = 1'b0;
            for (int older = 0; older < index; older++) begin
                if (valid[older] && entry[older][SET_LSB +: 6] == entry[index][SET_LSB +: 6]) begin
                    older_same_set[index] = 1'b1;
                end
            end
            eligible[index] = index != 0 && valid[index] && !older_same_set[index] && !entry_held[index];
        end

        // Entry 1 becomes the head when the head leaves.
        if (pop_head) begin
            choice = oldest(eligible & ~DEPTH'(2));
        end else if (pop_other) begin
            choice = oldest(eligible & ~other);
        end else begin
            choice = oldest(eligible);
        end
    end

    // Removal and compaction
    always_comb begin
        removed = '0;
        if (pop_head) begin
            removed[0] = 1'b1;
        end else if (pop_other) begin
            removed = other;
        end
        shifting = 1'b0;
        for (int index = 0; index < DEPTH; index++) begin
            shifting = shifting || removed[index];
            moved[index] = shifting;
        end
        valid_above = {1'b0, valid};
        choice_above = {1'b0, choice};
        for (int index = 0; index < DEPTH; index++) begin
            valid_after[index] = moved[index] ? valid_above[index+1] : valid[index];
        end
        for (int index = 0; index < DEPTH; index++) begin
            push_slot[index] = push && !valid_after[index] && (index == 0 || valid_after[index-1]);
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            valid <= '0;
            other <= '0;
        end else begin
            valid <= valid_after | push_slot;
            for (int index = 0; index < DEPTH; index++) begin
                other[index] <= moved[index] ? choice_above[index+1] : choice[index];
            end
        end
    end

    // Entries
    always_ff @(posedge clk) begin
        for (int index = 0; index < DEPTH - 1; index++) begin
            if (push_slot[index]) begin
                entry[index] <= push_data;
            end else if (moved[index]) begin
                entry[index] <= entry[index+1];
            end
        end
        if (push_slot[DEPTH-1]) begin
            entry[DEPTH-1] <= push_data;
        end
    end

endmodule

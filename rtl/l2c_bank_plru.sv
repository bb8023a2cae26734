// Tree pseudo-LRU state of the 64 sets and victim choice
module l2c_bank_plru (
    input  logic       clk,
    input  logic       reset_n,
    input  logic [5:0] choose_set,
    input  logic [3:0] choose_enabled,
    input  logic [3:0] choose_invalid,
    output logic [1:0] victim_way,
    input  logic       update,
    input  logic [5:0] update_set,
    input  logic [1:0] update_way
);

    // Bit 0 points to the pair of the next victim (1: ways 2 and 3),
    // bit 1 within ways 0 and 1, bit 2 within ways 2 and 3.
    logic [63:0][2:0] state;
    logic [2:0] current;
    logic [3:0] free;
    logic       left_usable;
    logic       right_usable;
    logic       go_right;

    assign current = state[choose_set];
    assign free = choose_enabled & choose_invalid;
    assign left_usable = choose_enabled[0] | choose_enabled[1];
    assign right_usable = choose_enabled[2] | choose_enabled[3];
    assign go_right = right_usable && (current[0] || !left_usable);

    // Victim choice
    always_comb begin
        if (free[0]) begin
            victim_way = 2'd0;
        end else if (free[1]) begin
            victim_way = 2'd1;
        end else if (free[2]) begin
            victim_way = 2'd2;
        end else if (free[3]) begin
            victim_way = 2'd3;
        end else if (go_right) begin
            victim_way = {1'b1, choose_enabled[3] && (current[2] || !choose_enabled[2])};
        end else begin
            victim_way = {1'b0, choose_enabled[1] && (current[1] || !choose_enabled[0])};
        end
    end

    // Update on a hit or a victim choice
    always_ff @(posedge clk) begin
        for (int set = 0; set < 64; set++) begin
            if (!reset_n) begin
                state[set] <= 3'd0;
            end else if (update && update_set == 6'(set)) begin
                state[set][0] <= !update_way[1];
                if (update_way[1]) begin
                    state[set][2] <= !update_way[0];
                end else begin
                    state[set][1] <= !update_way[0];
                end
            end
        end
    end

endmodule

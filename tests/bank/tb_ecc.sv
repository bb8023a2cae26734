// SEC-DED round trip: clean words, every single flip, double flips and the poison pattern
module tb_ecc;

    logic [63:0] data;
    logic [7:0]  check;
    logic [63:0] stored_data;
    logic [7:0]  stored_check;
    logic [63:0] corrected;
    logic        single;
    logic        uncorrectable;
    logic [7:0]  syndrome;
    int          failures;

    l2c_ecc_encode u_encode (
        .data  (data),
        .check (check)
    );

    l2c_ecc_decode u_decode (
        .data          (stored_data),
        .check         (stored_check),
        .corrected     (corrected),
        .single        (single),
        .uncorrectable (uncorrectable),
        .syndrome      (syndrome)
    );

    task automatic expect_result(input string name, input logic [63:0] expected, input logic want_single, input logic want_uncorrectable);
        #1;
        if (uncorrectable !== want_uncorrectable || single !== want_single
            || (!want_uncorrectable && corrected !== expected)) begin
            failures++;
            if (failures < 10) begin
                $display("FAIL %s data=%h check=%h corrected=%h single=%b uncorrectable=%b syndrome=%h",
                         name, stored_data, stored_check, corrected, single, uncorrectable, syndrome);
            end
        end
    endtask

    initial begin
        failures = 0;
        for (int trial = 0; trial < 200; trial++) begin
            data = {$urandom, $urandom};
            if (trial == 0) begin
                data = 64'd0;
            end
            if (trial == 1) begin
                data = '1;
            end
            #1;

            // Clean word
            stored_data = data;
            stored_check = check;
            expect_result("clean", data, 1'b0, 1'b0);

            // Every single flip of the 72 bits
            for (int position = 0; position < 72; position++) begin
                stored_data = data;
                stored_check = check;
                if (position < 64) begin
                    stored_data[position] = !stored_data[position];
                end else begin
                    stored_check[position-64] = !stored_check[position-64];
                end
                expect_result("single", data, 1'b1, 1'b0);
            end

            // Double flips
            for (int pair = 0; pair < 40; pair++) begin
                int first;
                int second;
                first = $urandom_range(71, 0);
                second = $urandom_range(71, 0);
                if (first == second) begin
                    continue;
                end
                stored_data = data;
                stored_check = check;
                if (first < 64) begin
                    stored_data[first] = !stored_data[first];
                end else begin
                    stored_check[first-64] = !stored_check[first-64];
                end
                if (second < 64) begin
                    stored_data[second] = !stored_data[second];
                end else begin
                    stored_check[second-64] = !stored_check[second-64];
                end
                expect_result("double", data, 1'b0, 1'b1);
            end

            // Poison pattern
            stored_data = data;
            stored_check = check ^ 8'h03;
            expect_result("poison", data, 1'b0, 1'b1);
        end
        if (failures == 0) begin
            $display("PASS tb_ecc");
        end else begin
            $display("FAIL tb_ecc: %0d failures", failures);
        end
        $finish;
    end

endmodule

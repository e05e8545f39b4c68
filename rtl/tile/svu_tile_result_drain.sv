// Result drain

module svu_tile_result_drain #(
    parameter int LANES = 6
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   start,
    input  logic                   finished,
    input  logic [LANES-1:0][31:0] sum_token0,
    input  logic [LANES-1:0][31:0] sum_token1,
    output logic                   result_valid,
    output logic [31:0]            result_data
);

    localparam int WORDS = 2 * LANES;

    logic       armed_q;
    logic       finished_q;
    logic       draining_q;
    logic [3:0] word_q;
    logic [31:0] word_data;

    // Register the finish condition
    // The start clears it, because the condition still holds from the last product in that cycle.
    always_ff @(posedge clk) begin
        if (!rst_n || start) begin
            finished_q <= 1'b0;
        end else begin
            finished_q <= finished;
        end
    end

    // Send the words of one product
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            armed_q <= 1'b0;
            draining_q <= 1'b0;
            word_q <= '0;
        end else if (start) begin
            armed_q <= 1'b1;
            draining_q <= 1'b0;
            word_q <= '0;
        end else if (armed_q && finished_q) begin
            armed_q <= 1'b0;
            draining_q <= 1'b1;
        end else if (draining_q) begin
            word_q <= word_q + 4'd1;
            if (word_q == 4'(WORDS - 1)) begin
                draining_q <= 1'b0;
            end
        end
    end

    // Select token w / LANES of lane w mod LANES
    always_comb begin
        word_data = '0;
        for (int word = 0; word < WORDS; word++) begin
            if (word_q == 4'(word)) begin
                word_data = (word < LANES) ? sum_token0[word % LANES] : sum_token1[word % LANES];
            end
        end
    end

    // Register the result pins
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            result_valid <= 1'b0;
        end else begin
            result_valid <= draining_q;
        end
        result_data <= word_data;
    end

endmodule

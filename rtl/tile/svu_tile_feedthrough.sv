// Registered feedthrough

module svu_tile_feedthrough #(
    parameter int WIDTH = 1
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             in_valid,
    input  logic [WIDTH-1:0] in_data,
    output logic             out_valid,
    output logic [WIDTH-1:0] out_data
);

    logic             valid_q;
    logic [WIDTH-1:0] data_q;

    // Cross the tile in two register stages
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid_q <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            valid_q <= in_valid;
            out_valid <= valid_q;
        end
    end

    always_ff @(posedge clk) begin
        data_q <= in_data;
        out_data <= data_q;
    end

endmodule

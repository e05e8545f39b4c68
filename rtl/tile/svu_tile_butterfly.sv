// Activation butterfly

module svu_tile_butterfly #(
    parameter int LANES = 6
) (
    input  logic                   clk,
    input  logic [3:0][127:0]      window_slot,
    input  logic [31:0]            setting_stage0,
    input  logic [31:0]            setting_stage1,
    input  logic [LANES-1:0][4:0]  issue_column,
    output logic [LANES-1:0][15:0] activation
);

    logic [5:0][31:0][15:0] node;
    logic [4:0][31:0]       setting;

    // Collect the switch settings
    // Past stage 1 each node carries at most one lane, the one whose row equals the low position bits.
    assign setting[0] = setting_stage0;
    assign setting[1] = setting_stage1;

    for (genvar stage = 2; stage < 5; stage++) begin : g_setting
        for (genvar position = 0; position < 32; position++) begin : g_position
            if ((position % 8) < LANES) begin : g_used
                assign setting[stage][position] = issue_column[position % 8][stage] != ((((position % 8) >> stage) % 2) == 1);
            end else begin : g_unused
                assign setting[stage][position] = 1'b0;
            end
        end
    end

    // Take both tokens of every window column
    for (genvar column = 0; column < 32; column++) begin : g_column
        assign node[0][column] = {window_slot[column / 8][64 + 8 * (column % 8) +: 8], window_slot[column / 8][8 * (column % 8) +: 8]};
    end

    // Route through five stages of 2:1 nodes
    for (genvar stage = 0; stage < 5; stage++) begin : g_stage
        for (genvar position = 0; position < 32; position++) begin : g_node
            assign node[stage + 1][position] = setting[stage][position] ? node[stage][position ^ (1 << stage)] : node[stage][position];
        end
    end

    // Register the lane outputs
    always_ff @(posedge clk) begin
        activation <= node[5][LANES-1:0];
    end

endmodule

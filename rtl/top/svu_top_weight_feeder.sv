// Weight feeder

module svu_top_weight_feeder (
    input  logic             core_clk,
    input  logic             core_reset,
    input  logic             scan_en,

    input  logic             start,
    input  logic [8:0]       stream_rows,
    input  logic             product_end,
    output logic             done,

    output logic             read_request,
    output logic [7:0]       read_address,
    input  logic [5:0][127:0] read_data,

    output logic [7:0]       weight_valid,
    output logic [7:0][95:0] weight_data,
    input  logic [7:0]       weight_credit
);

    // Weight FIFO depth of the tile
    localparam logic [3:0] CREDITS = 4'd12;

    logic            active;
    logic [8:0]      rows_sent;
    logic [7:0][3:0] credit_count;
    logic            read_stage;
    logic            data_stage;

    // Send a row while every tile holds a credit
    logic [7:0] credit_held;
    logic [7:0] credit_full;
    logic       send;

    for (genvar tile = 0; tile < 8; tile++) begin : g_credit_state
        assign credit_held[tile] = credit_count[tile] != 4'd0;
        assign credit_full[tile] = credit_count[tile] == CREDITS;
    end

    assign send = active && rows_sent != stream_rows && &credit_held;
    assign read_request = send;
    assign read_address = rows_sent[7:0];
    assign done = rows_sent == stream_rows && &credit_full;

    // Run the product's rows
    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            active <= 1'b0;
        end else if (start) begin
            active <= 1'b1;
        end else if (product_end) begin
            active <= 1'b0;
        end
    end

    always_ff @(posedge core_clk) begin
        if (core_reset || start) begin
            rows_sent <= 9'd0;
        end else if (send) begin
            rows_sent <= rows_sent + 9'd1;
        end
    end

    // Count the credits of each tile
    for (genvar tile = 0; tile < 8; tile++) begin : g_credit
        always_ff @(posedge core_clk) begin
            if (core_reset) begin
                credit_count[tile] <= CREDITS;
            end else if (send && !weight_credit[tile]) begin
                credit_count[tile] <= credit_count[tile] - 4'd1;
            end else if (!send && weight_credit[tile]) begin
                credit_count[tile] <= credit_count[tile] + 4'd1;
            end
        end
    end

    // Follow the read through the SRAM
    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            read_stage <= 1'b0;
            data_stage <= 1'b0;
        end else begin
            read_stage <= send;
            data_stage <= read_stage;
        end
    end

    // Register each tile's word under its pins
    logic [767:0] row_data;

    assign row_data = read_data;

    for (genvar tile = 0; tile < 8; tile++) begin : g_word
        logic        word_clk;
        logic [95:0] word;

        // Keep stops synthesis from merging the eight equal valid registers.
        (* keep *) always_ff @(posedge core_clk) begin
            if (core_reset) begin
                weight_valid[tile] <= 1'b0;
            end else begin
                weight_valid[tile] <= data_stage;
            end
        end

        svu_clock_gate u_word_gate (
            .clk      (core_clk),
            .enable   (data_stage),
            .scan_en  (scan_en),
            .gated_clk(word_clk)
        );

        always_ff @(posedge word_clk) begin
            word <= row_data[96 * tile +: 96];
        end

        assign weight_data[tile] = word;
    end

endmodule

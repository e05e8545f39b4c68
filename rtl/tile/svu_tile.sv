// Lane tile

module svu_tile #(
    parameter int LANES = 6
) (
    input  logic         core_clk,
    input  logic         core_rst_n,

    input  logic         weight_valid,
    input  logic [95:0]  weight_data,
    output logic         weight_credit,

    input  logic         control_start,
    input  logic [5:0]   control_segments,
    input  logic [8:0]   control_rows,

    output logic         result_valid,
    output logic [31:0]  result_data,

    input  logic         chain_south_valid,
    input  logic [127:0] chain_south_data,
    output logic         chain_south_ready,
    input  logic         chain_west_valid,
    input  logic [127:0] chain_west_data,
    output logic         chain_west_ready,
    output logic         chain_east_valid,
    output logic [127:0] chain_east_data,
    input  logic         chain_east_ready,
    output logic         chain_north_valid,
    output logic [127:0] chain_north_data,
    input  logic         chain_north_ready,

    input  logic         ft_south_weight_valid,
    input  logic [95:0]  ft_south_weight_data,
    output logic         ft_south_weight_credit,
    output logic         ft_south_result_valid,
    output logic [31:0]  ft_south_result_data,
    output logic         ft_north_rst_n,
    output logic         ft_north_weight_valid,
    output logic [95:0]  ft_north_weight_data,
    input  logic         ft_north_weight_credit,
    output logic         ft_north_control_start,
    output logic [5:0]   ft_north_control_segments,
    output logic [8:0]   ft_north_control_rows,
    input  logic         ft_north_result_valid,
    input  logic [31:0]  ft_north_result_data,

    input  logic         scan_en,
    input  logic [3:0]   scan_in,
    output logic [3:0]   scan_out,
    input  logic [3:0]   ft_south_scan_in,
    output logic [3:0]   ft_south_scan_out,
    output logic         ft_north_scan_en,
    output logic [3:0]   ft_north_scan_in,
    input  logic [3:0]   ft_north_scan_out
);

    // Pin registers
    logic rst_n;
    logic start_q;
    logic [5:0] start_segments_q;
    logic [8:0] start_rows_q;
    logic credit_q;

    // Product state
    logic [5:0] segments_q;

    // Lane signals
    logic [LANES-1:0]       decode_done;
    logic [LANES-1:0]       consume_byte;
    logic [LANES-1:0]       consume_word;
    logic [LANES-1:0][31:0] stream_bits;
    logic [LANES-1:0][3:0]  stream_zero;
    logic [LANES-1:0]       have_byte;
    logic [LANES-1:0]       have_word;
    logic [LANES-1:0]       head_valid;
    logic [LANES-1:0][9:0]  head_column;
    logic [LANES-1:0]       second_valid;
    logic [LANES-1:0][9:0]  second_column;
    logic [LANES-1:0]       passed;
    logic [LANES-1:0]       lane_idle;
    logic [LANES-1:0][31:0] sum_token0;
    logic [LANES-1:0][31:0] sum_token1;

    // Scheduler and butterfly signals
    logic [LANES-1:0]       issue;
    logic [LANES-1:0]       issue_valid;
    logic [LANES-1:0][4:0]  issue_column;
    logic [31:0]            setting_stage0;
    logic [31:0]            setting_stage1;
    logic [LANES-1:0][15:0] activation;

    // Window and chain signals
    logic [3:0][127:0]      window_slot;
    logic [7:0]             window_base;
    logic [2:0]             window_count;
    logic                   window_room;
    logic                   chunk_write;
    logic [127:0]           chunk_data;
    logic                   chunks_done;
    logic                   rows_done;

    // Register the reset once at the pin
    always_ff @(posedge core_clk) begin
        rst_n <= core_rst_n;
        ft_north_rst_n <= rst_n;
    end

    // Register the product start
    always_ff @(posedge core_clk) begin
        if (!rst_n) begin
            start_q <= 1'b0;
            ft_north_control_start <= 1'b0;
        end else begin
            start_q <= control_start;
            ft_north_control_start <= start_q;
        end
        start_segments_q <= control_segments;
        start_rows_q <= control_rows;
        ft_north_control_segments <= start_segments_q;
        ft_north_control_rows <= start_rows_q;
    end

    // Copy the product parameters
    always_ff @(posedge core_clk) begin
        if (!rst_n) begin
            segments_q <= '0;
        end else if (start_q) begin
            segments_q <= start_segments_q;
        end
    end

    // Weight FIFO and stream buffers
    svu_tile_weight_input #(
        .LANES(LANES)
    ) u_weight_input (
        .clk          (core_clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .start        (start_q),
        .rows         (start_rows_q),
        .weight_valid (weight_valid),
        .weight_data  (weight_data),
        .weight_credit(weight_credit),
        .discard      (decode_done),
        .consume_byte (consume_byte),
        .consume_word (consume_word),
        .stream_bits  (stream_bits),
        .stream_zero  (stream_zero),
        .have_byte    (have_byte),
        .have_word    (have_word),
        .rows_done    (rows_done)
    );

    // Lanes
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        svu_tile_lane u_lane (
            .clk          (core_clk),
            .rst_n        (rst_n),
            .scan_en      (scan_en),
            .clear        (start_q),
            .segments     (segments_q),
            .stream_bits  (stream_bits[lane]),
            .stream_zero  (stream_zero[lane]),
            .have_byte    (have_byte[lane]),
            .have_word    (have_word[lane]),
            .consume_byte (consume_byte[lane]),
            .consume_word (consume_word[lane]),
            .decode_done  (decode_done[lane]),
            .head_valid   (head_valid[lane]),
            .head_column  (head_column[lane]),
            .second_valid (second_valid[lane]),
            .second_column(second_column[lane]),
            .issue        (issue[lane]),
            .issue_valid  (issue_valid[lane]),
            .activation   (activation[lane]),
            .window_base  (window_base),
            .passed       (passed[lane]),
            .idle         (lane_idle[lane]),
            .sum_token0   (sum_token0[lane]),
            .sum_token1   (sum_token1[lane])
        );
    end

    // Scheduler
    svu_tile_scheduler #(
        .LANES(LANES)
    ) u_scheduler (
        .clk           (core_clk),
        .rst_n         (rst_n),
        .clear         (start_q),
        .head_valid    (head_valid),
        .head_column   (head_column),
        .second_valid  (second_valid),
        .second_column (second_column),
        .window_base   (window_base),
        .window_count  (window_count),
        .issue         (issue),
        .issue_valid   (issue_valid),
        .issue_column  (issue_column),
        .setting_stage0(setting_stage0),
        .setting_stage1(setting_stage1)
    );

    // Butterfly
    svu_tile_butterfly #(
        .LANES(LANES)
    ) u_butterfly (
        .clk           (core_clk),
        .window_slot   (window_slot),
        .setting_stage0(setting_stage0),
        .setting_stage1(setting_stage1),
        .issue_column  (issue_column),
        .activation    (activation)
    );

    // Window
    svu_tile_window #(
        .LANES(LANES)
    ) u_window (
        .clk         (core_clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .clear       (start_q),
        .write       (chunk_write),
        .write_data  (chunk_data),
        .passed      (passed),
        .slot        (window_slot),
        .base        (window_base),
        .count       (window_count),
        .room        (window_room)
    );

    // Activation chain
    svu_tile_chain u_chain (
        .clk        (core_clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .start      (start_q),
        .segments   (start_segments_q),
        .south_valid(chain_south_valid),
        .south_data (chain_south_data),
        .south_ready(chain_south_ready),
        .west_valid (chain_west_valid),
        .west_data  (chain_west_data),
        .west_ready (chain_west_ready),
        .east_valid (chain_east_valid),
        .east_data  (chain_east_data),
        .east_ready (chain_east_ready),
        .north_valid(chain_north_valid),
        .north_data (chain_north_data),
        .north_ready(chain_north_ready),
        .window_room(window_room),
        .chunk_write(chunk_write),
        .chunk_data (chunk_data),
        .chunks_done(chunks_done)
    );

    // Result drain
    svu_tile_result_drain #(
        .LANES(LANES)
    ) u_result_drain (
        .clk         (core_clk),
        .rst_n       (rst_n),
        .start       (start_q),
        .finished    ((&lane_idle) && chunks_done && rows_done),
        .sum_token0  (sum_token0),
        .sum_token1  (sum_token1),
        .result_valid(result_valid),
        .result_data (result_data)
    );

    // Weight feedthrough for the tile above
    svu_tile_feedthrough #(
        .WIDTH(96)
    ) u_weight_feedthrough (
        .clk      (core_clk),
        .rst_n    (rst_n),
        .in_valid (ft_south_weight_valid),
        .in_data  (ft_south_weight_data),
        .out_valid(ft_north_weight_valid),
        .out_data (ft_north_weight_data)
    );

    // Result feedthrough from the tile above
    svu_tile_feedthrough #(
        .WIDTH(32)
    ) u_result_feedthrough (
        .clk      (core_clk),
        .rst_n    (rst_n),
        .in_valid (ft_north_result_valid),
        .in_data  (ft_north_result_data),
        .out_valid(ft_south_result_valid),
        .out_data (ft_south_result_data)
    );

    // Pass credits of the tile above in two stages
    always_ff @(posedge core_clk) begin
        if (!rst_n) begin
            credit_q <= 1'b0;
            ft_south_weight_credit <= 1'b0;
        end else begin
            credit_q <= ft_north_weight_credit;
            ft_south_weight_credit <= credit_q;
        end
    end

    // Connect the scan feedthroughs
    // The tile's own chains are stitched in the layout, so the RTL drives them low.
    assign scan_out = 4'd0;
    assign ft_north_scan_en = scan_en;
    assign ft_north_scan_in = ft_south_scan_in;
    assign ft_south_scan_out = ft_north_scan_out;

endmodule

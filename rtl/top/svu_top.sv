// Sparse vector unit

module svu_top (
    input  logic         core_clk,
    input  logic         lite_clk,
    input  logic         core_rst_n,
    input  logic         lite_rst_n,

    input  logic         fill_tvalid,
    output logic         fill_tready,
    input  logic [255:0] fill_tdata,
    input  logic         fill_tlast,

    output logic         result_tvalid,
    input  logic         result_tready,
    output logic [255:0] result_tdata,
    output logic         result_tlast,

    input  logic         axil_awvalid,
    output logic         axil_awready,
    input  logic [7:0]   axil_awaddr,
    input  logic         axil_wvalid,
    output logic         axil_wready,
    input  logic [31:0]  axil_wdata,
    input  logic [3:0]   axil_wstrb,
    output logic         axil_bvalid,
    input  logic         axil_bready,
    output logic [1:0]   axil_bresp,
    input  logic         axil_arvalid,
    output logic         axil_arready,
    input  logic [7:0]   axil_araddr,
    output logic         axil_rvalid,
    input  logic         axil_rready,
    output logic [31:0]  axil_rdata,
    output logic [1:0]   axil_rresp,
    output logic         irq,

    input  logic         scan_en,
    input  logic [34:0]  scan_in,
    output logic [34:0]  scan_out
);

    // Core reset input register
    // The port's input budget leaves half a cycle, too little to reach the
    // units across the strip, so the pin feeds this one register and every
    // unit reads its output a cycle later (Design review, LR-21). Each
    // reset latency at the ports is therefore one core_clk edge longer
    // than the units alone give (Interface, Clocks and resets).
    logic       core_rst_n_q;

    always_ff @(posedge core_clk) begin
        core_rst_n_q <= core_rst_n;
    end

    // Reset and ready
    logic       core_reset;
    logic       both_reset;
    logic       core_ready;
    logic [3:0] tile_rst_n;

    // Registers seen by the core
    logic        lite_active;
    logic        start_accept;
    logic        start_pulse;
    logic [5:0]  column_segments;
    logic [8:0]  stream_rows;
    logic        act_select;
    logic [1:0]  fill_target;
    logic [7:0]  fill_address;

    // Product state
    logic            start;
    logic            product_end;
    logic [5:0]      segments;
    logic [8:0]      rows;
    logic            buffer;
    logic            weights_in_use;
    logic [1:0]      buffers_in_use;
    logic            weights_filling;
    logic [1:0]      buffers_filling;
    logic [3:0]      control_start;
    logic [3:0][5:0] control_segments;
    logic [3:0][8:0] control_rows;
    logic            core_busy;
    logic            done_toggle;
    logic            abort_toggle;
    logic [31:0]     last_cycles;
    logic [31:0]     product_count;
    logic            results_sent;
    logic            weights_done;
    logic            activations_done;

    // Memory accesses
    logic [2:0]        fill_weight_write;
    logic [7:0]        fill_weight_address;
    logic [255:0]      fill_weight_data;
    logic [1:0]        fill_activation_write;
    logic [7:0]        fill_activation_address;
    logic [63:0]       fill_activation_data;
    logic              weight_read;
    logic [7:0]        weight_read_address;
    logic [5:0][127:0] weight_read_data;
    logic [1:0]        activation_read;
    logic [7:0]        activation_read_address;
    logic [1:0][63:0]  activation_read_data;

    // Tile streams, indexed by tile
    logic [7:0]        tile_weight_valid;
    logic [7:0][95:0]  tile_weight_data;
    logic [7:0]        tile_weight_credit;
    logic [7:0]        tile_result_valid;
    logic [7:0][31:0]  tile_result_data;

    // Activation chain, indexed by tile
    logic [7:0]        chain_south_valid;
    logic [7:0][127:0] chain_south_data;
    logic [7:0]        chain_south_ready;
    logic [7:0]        chain_west_valid;
    logic [7:0][127:0] chain_west_data;
    logic [7:0]        chain_west_ready;
    logic [7:0]        chain_east_valid;
    logic [7:0][127:0] chain_east_data;
    logic [7:0]        chain_east_ready;
    logic [7:0]        chain_north_valid;
    logic [7:0][127:0] chain_north_data;
    logic [7:0]        chain_north_ready;
    logic              feed_valid;
    logic [127:0]      feed_data;

    svu_top_reset u_reset (
        .core_clk   (core_clk),
        .core_rst_n (core_rst_n_q),
        .lite_active(lite_active),
        .core_reset (core_reset),
        .both_reset (both_reset),
        .core_ready (core_ready),
        .tile_rst_n (tile_rst_n)
    );

    svu_top_registers u_registers (
        .lite_clk       (lite_clk),
        .lite_rst_n     (lite_rst_n),
        .axil_awvalid   (axil_awvalid),
        .axil_awready   (axil_awready),
        .axil_awaddr    (axil_awaddr),
        .axil_wvalid    (axil_wvalid),
        .axil_wready    (axil_wready),
        .axil_wdata     (axil_wdata),
        .axil_wstrb     (axil_wstrb),
        .axil_bvalid    (axil_bvalid),
        .axil_bready    (axil_bready),
        .axil_bresp     (axil_bresp),
        .axil_arvalid   (axil_arvalid),
        .axil_arready   (axil_arready),
        .axil_araddr    (axil_araddr),
        .axil_rvalid    (axil_rvalid),
        .axil_rready    (axil_rready),
        .axil_rdata     (axil_rdata),
        .axil_rresp     (axil_rresp),
        .irq            (irq),
        .lite_active    (lite_active),
        .start_accept   (start_accept),
        .start_pulse    (start_pulse),
        .column_segments(column_segments),
        .stream_rows    (stream_rows),
        .act_select     (act_select),
        .fill_target    (fill_target),
        .fill_address   (fill_address),
        .core_ready     (core_ready),
        .core_busy      (core_busy),
        .done_toggle    (done_toggle),
        .abort_toggle   (abort_toggle),
        .last_cycles    (last_cycles),
        .product_count  (product_count)
    );

    svu_top_sequencer u_sequencer (
        .core_clk        (core_clk),
        .core_rst_n      (core_rst_n_q),
        .core_reset      (core_reset),
        .core_ready      (core_ready),
        .both_reset      (both_reset),
        .start_accept    (start_accept),
        .start_pulse     (start_pulse),
        .column_segments (column_segments),
        .stream_rows     (stream_rows),
        .act_select      (act_select),
        .results_sent    (results_sent),
        .weights_done    (weights_done),
        .activations_done(activations_done),
        .weights_filling (weights_filling),
        .buffers_filling (buffers_filling),
        .start           (start),
        .product_end     (product_end),
        .segments        (segments),
        .rows            (rows),
        .buffer          (buffer),
        .weights_in_use  (weights_in_use),
        .buffers_in_use  (buffers_in_use),
        .control_start   (control_start),
        .control_segments(control_segments),
        .control_rows    (control_rows),
        .core_busy       (core_busy),
        .done_toggle     (done_toggle),
        .abort_toggle    (abort_toggle),
        .last_cycles     (last_cycles),
        .product_count   (product_count)
    );

    svu_top_fill u_fill (
        .core_clk          (core_clk),
        .core_rst_n        (core_rst_n_q),
        .core_reset        (core_reset),
        .core_ready        (core_ready),
        .both_reset        (both_reset),
        .lite_active       (lite_active),
        .scan_en           (scan_en),
        .fill_tvalid       (fill_tvalid),
        .fill_tready       (fill_tready),
        .fill_tdata        (fill_tdata),
        .fill_tlast        (fill_tlast),
        .fill_target       (fill_target),
        .fill_address      (fill_address),
        .weights_in_use    (weights_in_use),
        .buffers_in_use    (buffers_in_use),
        .weights_filling   (weights_filling),
        .buffers_filling   (buffers_filling),
        .weight_write      (fill_weight_write),
        .weight_address    (fill_weight_address),
        .weight_data       (fill_weight_data),
        .activation_write  (fill_activation_write),
        .activation_address(fill_activation_address),
        .activation_data   (fill_activation_data)
    );

    svu_top_weight_feeder u_weight_feeder (
        .core_clk     (core_clk),
        .core_reset   (core_reset),
        .scan_en      (scan_en),
        .start        (start),
        .stream_rows  (rows),
        .product_end  (product_end),
        .done         (weights_done),
        .read_request (weight_read),
        .read_address (weight_read_address),
        .read_data    (weight_read_data),
        .weight_valid (tile_weight_valid),
        .weight_data  (tile_weight_data),
        .weight_credit(tile_weight_credit)
    );

    svu_top_activation_feeder u_activation_feeder (
        .core_clk    (core_clk),
        .core_reset  (core_reset),
        .scan_en     (scan_en),
        .start       (start),
        .segments    (segments),
        .buffer      (buffer),
        .product_end (product_end),
        .done        (activations_done),
        .read_request(activation_read),
        .read_address(activation_read_address),
        .read_data   (activation_read_data),
        .chain_valid (feed_valid),
        .chain_data  (feed_data),
        .chain_ready (chain_south_ready[0])
    );

    svu_top_result_collector u_result_collector (
        .core_clk     (core_clk),
        .core_rst_n   (core_rst_n_q),
        .core_reset   (core_reset),
        .core_ready   (core_ready),
        .both_reset   (both_reset),
        .scan_en      (scan_en),
        .word_valid   (tile_result_valid),
        .word_data    (tile_result_data),
        .result_tvalid(result_tvalid),
        .result_tready(result_tready),
        .result_tdata (result_tdata),
        .result_tlast (result_tlast),
        .results_sent (results_sent)
    );

    // Weight SRAMs, SRAM k holding bits 128k to 128k+127 of an image row
    for (genvar memory = 0; memory < 6; memory++) begin : g_weight_memory
        logic       chip_enable;
        logic       write_enable;
        logic [7:0] address;

        svu_top_memory_port u_port (
            .core_clk     (core_clk),
            .core_reset   (core_reset),
            .write_request(fill_weight_write[memory / 2]),
            .write_address(fill_weight_address),
            .read_request (weight_read),
            .read_address (weight_read_address),
            .chip_enable  (chip_enable),
            .write_enable (write_enable),
            .address      (address)
        );

        svu_sram_256x128 u_sram (
            .clk         (core_clk),
            .chip_enable (chip_enable),
            .write_enable(write_enable),
            .address     (address),
            .write_data  (fill_weight_data[128 * (memory % 2) +: 128]),
            .read_data   (weight_read_data[memory])
        );
    end

    // Activation SRAMs, one buffer each
    for (genvar memory = 0; memory < 2; memory++) begin : g_activation_memory
        logic       chip_enable;
        logic       write_enable;
        logic [7:0] address;

        svu_top_memory_port u_port (
            .core_clk     (core_clk),
            .core_reset   (core_reset),
            .write_request(fill_activation_write[memory]),
            .write_address(fill_activation_address),
            .read_request (activation_read[memory]),
            .read_address (activation_read_address),
            .chip_enable  (chip_enable),
            .write_enable (write_enable),
            .address      (address)
        );

        svu_sram_256x64 u_sram (
            .clk         (core_clk),
            .chip_enable (chip_enable),
            .write_enable(write_enable),
            .address     (address),
            .write_data  (fill_activation_data),
            .read_data   (activation_read_data[memory])
        );
    end

    // Chain the tiles west to east along each row
    // S3 hands over to N3 through its north output, and the feeder drives
    // S0 from the south. Unused inputs are idle and unused outputs ready.
    for (genvar tile = 0; tile < 8; tile++) begin : g_chain
        if (tile == 0 || tile == 4) begin : g_row_start
            assign chain_west_valid[tile] = 1'b0;
            assign chain_west_data[tile] = 128'd0;
        end else begin : g_row_middle
            assign chain_west_valid[tile] = chain_east_valid[tile - 1];
            assign chain_west_data[tile] = chain_east_data[tile - 1];
            assign chain_east_ready[tile - 1] = chain_west_ready[tile];
        end

        if (tile == 0) begin : g_feed
            assign chain_south_valid[tile] = feed_valid;
            assign chain_south_data[tile] = feed_data;
        end else if (tile == 4) begin : g_turn
            assign chain_south_valid[tile] = chain_north_valid[3];
            assign chain_south_data[tile] = chain_north_data[3];
        end else begin : g_no_south
            assign chain_south_valid[tile] = 1'b0;
            assign chain_south_data[tile] = 128'd0;
        end

        if (tile == 3) begin : g_turn_ready
            assign chain_north_ready[tile] = chain_south_ready[4];
        end else begin : g_north_ready
            assign chain_north_ready[tile] = 1'b1;
        end

        if (tile == 3 || tile == 7) begin : g_row_end
            assign chain_east_ready[tile] = 1'b1;
        end
    end

    // Place a south tile and the north tile above it in each column
    // The north tile of column c is tile 7-c, and every stream of it passes
    // through the south tile's feedthroughs.
    for (genvar column = 0; column < 4; column++) begin : g_column
        localparam int SOUTH = column;
        localparam int NORTH = 7 - column;

        // Feedthroughs to the north tile
        logic        north_rst_n;
        logic        north_weight_valid;
        logic [95:0] north_weight_data;
        logic        north_weight_credit;
        logic        north_control_start;
        logic [5:0]  north_control_segments;
        logic [8:0]  north_control_rows;
        logic        north_result_valid;
        logic [31:0] north_result_data;
        logic        north_scan_en;
        logic [3:0]  north_scan_in;
        logic [3:0]  north_scan_out;

        // North tile outputs with no tile above
        logic        unused_weight_credit;
        logic        unused_result_valid;
        logic [31:0] unused_result_data;
        logic        unused_rst_n;
        logic        unused_weight_valid;
        logic [95:0] unused_weight_data;
        logic        unused_control_start;
        logic [5:0]  unused_control_segments;
        logic [8:0]  unused_control_rows;
        logic        unused_scan_en;
        logic [3:0]  unused_scan_in;
        logic [3:0]  unused_scan_out;

        svu_tile u_south (
            .core_clk                 (core_clk),
            .core_rst_n               (tile_rst_n[column]),
            .weight_valid             (tile_weight_valid[SOUTH]),
            .weight_data              (tile_weight_data[SOUTH]),
            .weight_credit            (tile_weight_credit[SOUTH]),
            .control_start            (control_start[column]),
            .control_segments         (control_segments[column]),
            .control_rows             (control_rows[column]),
            .result_valid             (tile_result_valid[SOUTH]),
            .result_data              (tile_result_data[SOUTH]),
            .chain_south_valid        (chain_south_valid[SOUTH]),
            .chain_south_data         (chain_south_data[SOUTH]),
            .chain_south_ready        (chain_south_ready[SOUTH]),
            .chain_west_valid         (chain_west_valid[SOUTH]),
            .chain_west_data          (chain_west_data[SOUTH]),
            .chain_west_ready         (chain_west_ready[SOUTH]),
            .chain_east_valid         (chain_east_valid[SOUTH]),
            .chain_east_data          (chain_east_data[SOUTH]),
            .chain_east_ready         (chain_east_ready[SOUTH]),
            .chain_north_valid        (chain_north_valid[SOUTH]),
            .chain_north_data         (chain_north_data[SOUTH]),
            .chain_north_ready        (chain_north_ready[SOUTH]),
            .ft_south_weight_valid    (tile_weight_valid[NORTH]),
            .ft_south_weight_data     (tile_weight_data[NORTH]),
            .ft_south_weight_credit   (tile_weight_credit[NORTH]),
            .ft_south_result_valid    (tile_result_valid[NORTH]),
            .ft_south_result_data     (tile_result_data[NORTH]),
            .ft_north_rst_n           (north_rst_n),
            .ft_north_weight_valid    (north_weight_valid),
            .ft_north_weight_data     (north_weight_data),
            .ft_north_weight_credit   (north_weight_credit),
            .ft_north_control_start   (north_control_start),
            .ft_north_control_segments(north_control_segments),
            .ft_north_control_rows    (north_control_rows),
            .ft_north_result_valid    (north_result_valid),
            .ft_north_result_data     (north_result_data),
            .scan_en                  (scan_en),
            .scan_in                  (scan_in[4 * SOUTH +: 4]),
            .scan_out                 (scan_out[4 * SOUTH +: 4]),
            .ft_south_scan_in         (scan_in[4 * NORTH +: 4]),
            .ft_south_scan_out        (scan_out[4 * NORTH +: 4]),
            .ft_north_scan_en         (north_scan_en),
            .ft_north_scan_in         (north_scan_in),
            .ft_north_scan_out        (north_scan_out)
        );

        svu_tile u_north (
            .core_clk                 (core_clk),
            .core_rst_n               (north_rst_n),
            .weight_valid             (north_weight_valid),
            .weight_data              (north_weight_data),
            .weight_credit            (north_weight_credit),
            .control_start            (north_control_start),
            .control_segments         (north_control_segments),
            .control_rows             (north_control_rows),
            .result_valid             (north_result_valid),
            .result_data              (north_result_data),
            .chain_south_valid        (chain_south_valid[NORTH]),
            .chain_south_data         (chain_south_data[NORTH]),
            .chain_south_ready        (chain_south_ready[NORTH]),
            .chain_west_valid         (chain_west_valid[NORTH]),
            .chain_west_data          (chain_west_data[NORTH]),
            .chain_west_ready         (chain_west_ready[NORTH]),
            .chain_east_valid         (chain_east_valid[NORTH]),
            .chain_east_data          (chain_east_data[NORTH]),
            .chain_east_ready         (chain_east_ready[NORTH]),
            .chain_north_valid        (chain_north_valid[NORTH]),
            .chain_north_data         (chain_north_data[NORTH]),
            .chain_north_ready        (chain_north_ready[NORTH]),
            .ft_south_weight_valid    (1'b0),
            .ft_south_weight_data     (96'd0),
            .ft_south_weight_credit   (unused_weight_credit),
            .ft_south_result_valid    (unused_result_valid),
            .ft_south_result_data     (unused_result_data),
            .ft_north_rst_n           (unused_rst_n),
            .ft_north_weight_valid    (unused_weight_valid),
            .ft_north_weight_data     (unused_weight_data),
            .ft_north_weight_credit   (1'b0),
            .ft_north_control_start   (unused_control_start),
            .ft_north_control_segments(unused_control_segments),
            .ft_north_control_rows    (unused_control_rows),
            .ft_north_result_valid    (1'b0),
            .ft_north_result_data     (32'd0),
            .scan_en                  (north_scan_en),
            .scan_in                  (north_scan_in),
            .scan_out                 (north_scan_out),
            .ft_south_scan_in         (4'd0),
            .ft_south_scan_out        (unused_scan_out),
            .ft_north_scan_en         (unused_scan_en),
            .ft_north_scan_in         (unused_scan_in),
            .ft_north_scan_out        (4'd0)
        );
    end

    // Leave the top's own chains to scan insertion
    logic unused_scan;

    assign unused_scan = ^scan_in[34:32];
    assign scan_out[34:32] = 3'd0;

endmodule

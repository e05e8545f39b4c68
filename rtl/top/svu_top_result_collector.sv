// Result collector

module svu_top_result_collector (
    input  logic             core_clk,
    input  logic             core_rst_n,
    input  logic             core_reset,
    input  logic             core_ready,
    input  logic             both_reset,
    input  logic             scan_en,

    input  logic [7:0]       word_valid,
    input  logic [7:0][31:0] word_data,

    output logic             result_tvalid,
    input  logic             result_tready,
    output logic [255:0]     result_tdata,
    output logic             result_tlast,

    output logic             results_sent
);

    // Words of one product from each tile, two tokens of every lane
    localparam int LANES = 6;
    localparam int WORDS = 2 * LANES;

    logic [7:0][4:0] word_count;
    logic [3:0]      beat_index;
    logic            packet_open;
    logic            packet_cut;

    // Output register ahead of the slice
    logic            output_valid;
    logic            output_ready;
    logic [255:0]    output_data;
    logic            output_last;
    logic            terminating;

    // Port side of the slice
    logic            port_handshake;
    logic [256:0]    port_data;
    logic            port_terminating;

    // Load the next beat once every tile has delivered its word
    logic [7:0]   word_present;
    logic [255:0] beat_data;
    logic         beat_load;
    logic         terminate_load;
    logic         output_load;
    logic         output_enable;

    assign beat_load = &word_present && (!output_valid || output_ready);
    assign terminate_load = packet_cut && core_ready && !output_valid;
    assign output_load = beat_load || terminate_load;

    // Open the output register's clock without the ready
    // The gate's clock pin sits high in the tree, so its enable check leaves
    // a late ready too little time. The gate opens whenever a beat or a
    // termination is waiting, and the ready then selects the register's
    // input, off the gate.
    assign output_enable = &word_present || terminate_load;

    // Store each tile's words
    for (genvar tile = 0; tile < 8; tile++) begin : g_tile
        logic [WORDS-1:0][31:0] words;

        always_ff @(posedge core_clk) begin
            if (core_reset || (beat_load && beat_index == 4'(WORDS - 1))) begin
                word_count[tile] <= 5'd0;
            end else if (word_valid[tile]) begin
                word_count[tile] <= word_count[tile] + 5'd1;
            end
        end

        for (genvar index = 0; index < WORDS; index++) begin : g_word
            logic word_clk;

            svu_clock_gate u_word_gate (
                .clk      (core_clk),
                .enable   (word_valid[tile] && word_count[tile] == 5'(index)),
                .scan_en  (scan_en),
                .gated_clk(word_clk)
            );

            logic [31:0] stored;

            always_ff @(posedge word_clk) begin
                stored <= word_data[tile];
            end

            assign words[index] = stored;
        end

        assign word_present[tile] = word_count[tile] > {1'b0, beat_index};
        assign beat_data[32 * tile +: 32] = words[beat_index];
    end

    // Step through the beats of the product
    always_ff @(posedge core_clk) begin
        if (core_reset || (beat_load && beat_index == 4'(WORDS - 1))) begin
            beat_index <= 4'd0;
        end else if (beat_load) begin
            beat_index <= beat_index + 4'd1;
        end
    end

    // Load the output register
    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            output_valid <= 1'b0;
        end else begin
            output_valid <= output_load || (output_valid && !output_ready);
        end
    end

    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            output_last <= 1'b0;
            terminating <= 1'b0;
        end else if (output_load) begin
            output_last <= terminate_load || beat_index == 4'(WORDS - 1);
            terminating <= terminate_load;
        end
    end

    logic output_clk;

    svu_clock_gate u_output_gate (
        .clk      (core_clk),
        .enable   (output_enable),
        .scan_en  (scan_en),
        .gated_clk(output_clk)
    );

    always_ff @(posedge output_clk) begin
        if (terminate_load) begin
            output_data <= 256'd0;
        end else if (beat_load) begin
            output_data <= beat_data;
        end
    end

    // Drive the result port from the slice
    // result_tready now reaches only the slice's registers, never logic or
    // a clock gate (runs R11 and R12). The raw reset empties the slice in
    // the cycle after it is sampled, so the port closes as early as before.
    svu_top_stream_slice #(
        .WIDTH(257)
    ) u_slice (
        .core_clk (core_clk),
        .flush    (core_reset || !core_rst_n),
        .open     (1'b1),
        .in_valid (output_valid),
        .in_ready (output_ready),
        .in_data  ({terminating, output_data}),
        .in_last  (output_last),
        .out_valid(result_tvalid),
        .out_ready(result_tready),
        .out_data (port_data),
        .out_last (result_tlast),
        .spare_valid(),
        .spare_data ()
    );

    assign {port_terminating, result_tdata} = port_data;
    assign port_handshake = result_tvalid && result_tready;

    // Report the product's last beat in the cycle after its handshake
    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            results_sent <= 1'b0;
        end else begin
            results_sent <= port_handshake && result_tlast && !port_terminating;
        end
    end

    // Track an open packet across a core reset
    // Beats still in the slice are lost in a core reset, so the packet is
    // tracked at the port.
    always_ff @(posedge core_clk) begin
        if (both_reset) begin
            packet_open <= 1'b0;
        end else if (port_handshake) begin
            packet_open <= !result_tlast;
        end
    end

    // Close a packet that a core reset cut with one zero beat
    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            packet_cut <= packet_open;
        end else if (terminate_load) begin
            packet_cut <= 1'b0;
        end
    end

endmodule

// Activation feeder

module svu_top_activation_feeder (
    input  logic            core_clk,
    input  logic            core_reset,
    input  logic            scan_en,

    input  logic            start,
    input  logic [5:0]      segments,
    input  logic            buffer,
    input  logic            product_end,
    output logic            done,

    output logic [1:0]      read_request,
    output logic [7:0]      read_address,
    input  logic [1:0][63:0] read_data,

    output logic            chain_valid,
    output logic [127:0]    chain_data,
    input  logic            chain_ready
);

    logic         active;
    logic [8:0]   words_total;
    logic [8:0]   words_read;
    logic [7:0]   chunks_total;
    logic [7:0]   chunks_sent;
    logic [1:0]   chunks_reserved;
    logic         read_stage;
    logic         read_stage_odd;
    logic         data_stage;
    logic         data_stage_odd;
    logic [63:0]  token0_word;
    logic         spare_valid;
    logic [127:0] spare_data;

    // Reserve room for a chunk before reading its two words
    logic pop;
    logic read_even;
    logic read_odd;
    logic push;

    assign pop = chain_valid && chain_ready;
    assign read_odd = read_stage && !read_stage_odd;
    assign read_even = active && !read_odd && words_read != words_total && (chunks_reserved != 2'd2 || pop);
    assign push = data_stage && data_stage_odd;
    assign read_request[0] = (read_even || read_odd) && !buffer;
    assign read_request[1] = (read_even || read_odd) && buffer;
    assign read_address = words_read[7:0];
    assign done = chunks_sent == chunks_total;

    // Run the product's chunks
    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            active <= 1'b0;
        end else if (start) begin
            active <= 1'b1;
        end else if (product_end) begin
            active <= 1'b0;
        end
    end

    assign words_total = {segments, 3'd0};
    assign chunks_total = {segments, 2'd0};

    always_ff @(posedge core_clk) begin
        if (core_reset || start) begin
            words_read <= 9'd0;
        end else if (read_even || read_odd) begin
            words_read <= words_read + 9'd1;
        end
    end

    always_ff @(posedge core_clk) begin
        if (core_reset || start) begin
            chunks_sent <= 8'd0;
        end else if (pop) begin
            chunks_sent <= chunks_sent + 8'd1;
        end
    end

    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            chunks_reserved <= 2'd0;
        end else if (read_even && !pop) begin
            chunks_reserved <= chunks_reserved + 2'd1;
        end else if (pop && !read_even) begin
            chunks_reserved <= chunks_reserved - 2'd1;
        end
    end

    // Follow the reads through the SRAM
    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            read_stage <= 1'b0;
            data_stage <= 1'b0;
        end else begin
            read_stage <= read_even || read_odd;
            data_stage <= read_stage;
        end
    end

    always_ff @(posedge core_clk) begin
        read_stage_odd <= read_odd;
        data_stage_odd <= read_stage_odd;
    end

    // Keep token 0 until token 1 arrives
    logic [63:0] word;
    logic        token0_clk;

    assign word = read_data[buffer];

    svu_clock_gate u_token0_gate (
        .clk      (core_clk),
        .enable   (data_stage && !data_stage_odd),
        .scan_en  (scan_en),
        .gated_clk(token0_clk)
    );

    always_ff @(posedge token0_clk) begin
        token0_word <= word;
    end

    // Queue two chunks, the first in the output register
    logic       output_load;
    logic       spare_load;
    logic       output_clk;
    logic       spare_clk;

    assign output_load = (pop && spare_valid) || (push && (!chain_valid || pop));
    assign spare_load = push && chain_valid && !(pop && !spare_valid);

    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            chain_valid <= 1'b0;
            spare_valid <= 1'b0;
        end else begin
            chain_valid <= output_load || (chain_valid && !pop);
            spare_valid <= spare_load || (spare_valid && !pop);
        end
    end

    svu_clock_gate u_output_gate (
        .clk      (core_clk),
        .enable   (output_load),
        .scan_en  (scan_en),
        .gated_clk(output_clk)
    );

    always_ff @(posedge output_clk) begin
        chain_data <= spare_valid ? spare_data : {word, token0_word};
    end

    svu_clock_gate u_spare_gate (
        .clk      (core_clk),
        .enable   (spare_load),
        .scan_en  (scan_en),
        .gated_clk(spare_clk)
    );

    always_ff @(posedge spare_clk) begin
        spare_data <= {word, token0_word};
    end

endmodule

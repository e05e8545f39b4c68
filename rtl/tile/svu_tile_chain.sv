// Activation chain stage

module svu_tile_chain (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         start,
    input  logic [5:0]   segments,
    input  logic         south_valid,
    input  logic [127:0] south_data,
    output logic         south_ready,
    input  logic         west_valid,
    input  logic [127:0] west_data,
    output logic         west_ready,
    output logic         east_valid,
    output logic [127:0] east_data,
    input  logic         east_ready,
    output logic         north_valid,
    output logic [127:0] north_data,
    input  logic         north_ready,
    input  logic         window_room,
    output logic         chunk_write,
    output logic [127:0] chunk_data,
    output logic         chunks_done
);

    // Skid buffer
    logic         ready_q;
    logic [127:0] head_q;
    logic [127:0] tail_q;
    logic [1:0]   entry_count_q;
    logic [1:0]   entry_count_next;
    logic         head_load;
    logic         tail_load;
    logic         head_clk;
    logic         tail_clk;
    logic         input_valid;
    logic [127:0] input_data;
    logic         push;

    // Chunk counts of the product
    logic [7:0]   accept_left_q;
    logic [7:0]   accept_left_next;
    logic [7:0]   write_left_q;

    // Output register
    logic         output_valid_q;
    logic [127:0] output_data_q;
    logic         output_clk;
    logic         output_free;

    // Take the input that is valid
    // The unused input has its valid tied low, so no arbitration is needed.
    assign input_valid = south_valid || west_valid;
    assign input_data = south_valid ? south_data : west_data;
    assign push = input_valid && ready_q;

    // Move the head chunk into the window and the output register together
    // Both readies leave the ready registers of the next tiles and enter this logic unregistered.
    assign output_free = !output_valid_q || (east_ready && north_ready);
    assign chunk_write = (entry_count_q != 2'd0) && window_room && output_free;
    assign chunk_data = head_q;

    // Fill the skid entries
    assign head_load = (push && (entry_count_q == 2'd0 || (entry_count_q == 2'd1 && chunk_write))) || (entry_count_q == 2'd2 && chunk_write);
    assign tail_load = push && entry_count_q == 2'd1 && !chunk_write;

    svu_clock_gate u_head_gate (
        .clk      (clk),
        .enable   (head_load),
        .scan_en  (scan_en),
        .gated_clk(head_clk)
    );

    svu_clock_gate u_tail_gate (
        .clk      (clk),
        .enable   (tail_load),
        .scan_en  (scan_en),
        .gated_clk(tail_clk)
    );

    always_ff @(posedge head_clk) begin
        head_q <= (entry_count_q == 2'd2) ? tail_q : input_data;
    end

    always_ff @(posedge tail_clk) begin
        tail_q <= input_data;
    end

    // Count the chunks of the product
    assign entry_count_next = entry_count_q + 2'(push) - 2'(chunk_write);
    assign accept_left_next = accept_left_q - 8'(push);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            entry_count_q <= '0;
            accept_left_q <= '0;
            write_left_q <= '0;
        end else begin
            entry_count_q <= entry_count_next;
            if (start) begin
                accept_left_q <= {segments, 2'b00};
                write_left_q <= {segments, 2'b00};
            end else begin
                accept_left_q <= accept_left_next;
                write_left_q <= write_left_q - 8'(chunk_write);
            end
        end
    end

    assign chunks_done = write_left_q == 8'd0;

    // Register the ready
    // Ready stays low without a product, so early chunks wait at the sender.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ready_q <= 1'b0;
        end else if (start) begin
            ready_q <= 1'b1;
        end else begin
            ready_q <= (entry_count_next != 2'd2) && (accept_left_next != 8'd0);
        end
    end

    assign south_ready = ready_q;
    assign west_ready = ready_q;

    // Forward the chunk on both outputs
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            output_valid_q <= 1'b0;
        end else if (chunk_write) begin
            output_valid_q <= 1'b1;
        end else if (east_ready && north_ready) begin
            output_valid_q <= 1'b0;
        end
    end

    svu_clock_gate u_output_gate (
        .clk      (clk),
        .enable   (chunk_write),
        .scan_en  (scan_en),
        .gated_clk(output_clk)
    );

    always_ff @(posedge output_clk) begin
        output_data_q <= chunk_data;
    end

    assign east_valid = output_valid_q;
    assign east_data = output_data_q;
    assign north_valid = output_valid_q;
    assign north_data = output_data_q;

endmodule

// Tile lane

module svu_tile_lane (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        clear,
    input  logic [5:0]  segments,
    input  logic [31:0] stream_bits,
    input  logic [3:0]  stream_zero,
    input  logic        have_byte,
    input  logic        have_word,
    output logic        consume_byte,
    output logic        consume_word,
    output logic        decode_done,
    output logic        head_valid,
    output logic [9:0]  head_column,
    output logic        second_valid,
    output logic [9:0]  second_column,
    input  logic        issue,
    input  logic        issue_valid,
    input  logic [15:0] activation,
    input  logic [7:0]  window_base,
    output logic        passed,
    output logic        idle,
    output logic [31:0] sum_token0,
    output logic [31:0] sum_token1
);

    // Decoder state
    logic [31:0]       bitmap_q;
    logic              bitmap_empty_q;
    logic [3:0]        chunk_nonzero_q;
    logic [31:0]       bitmap_next;
    logic [5:0]        segments_loaded_q;
    logic [4:0]        segment_q;

    // Lookahead queue
    logic [9:0]        queue_column_q [4];
    logic [7:0]        queue_value_q [4];
    logic [2:0]        queue_count_q;
    logic [9:0]        queue_column_next [4];
    logic [7:0]        queue_value_next [4];

    // Multiply-accumulate pipeline
    logic [7:0]        weight_issue_q;
    logic [8:0]        weight_bits;
    logic [3:0]        digit_negative;
    logic [3:0]        digit_one;
    logic [3:0]        digit_two;
    logic [3:0]        digit_negative_q;
    logic [3:0]        digit_one_q;
    logic [3:0]        digit_two_q;
    logic [15:0]       product_token0;
    logic [15:0]       product_token1;
    logic              route_valid_q;
    logic [15:0]       product_token0_q;
    logic [15:0]       product_token1_q;
    logic              product_valid_q;
    logic              carry_valid_q;
    logic [15:0]       low_token0_q;
    logic [15:0]       low_token1_q;
    logic [15:0]       high_token0_q;
    logic [15:0]       high_token1_q;
    logic              carry_token0_q;
    logic              carry_token1_q;
    logic              negative_token0_q;
    logic              negative_token1_q;
    logic              low_enable;
    logic              high_enable;
    logic              low_clk;
    logic              high_clk;

    // Decoder signals
    logic              last_bit;
    logic              bitmap_passed;
    logic              padding;
    logic              value_ready;
    logic              push;
    logic [1:0]        first_chunk;
    logic [7:0]        chunk_bits;
    logic [7:0]        chunk_below;
    logic [7:0]        chunk_lowest;
    logic [7:0]        chunk_left;
    logic [3:0]        chunk_nonzero_next;
    logic [31:0]       lowest;
    logic [4:0]        lowest_index;
    logic [9:0]        push_column;

    // Decode the stream state
    assign decode_done = bitmap_empty_q && (segments_loaded_q == segments);
    assign padding = stream_zero[0];
    assign value_ready = !bitmap_empty_q && have_byte;

    // Choose the step of this cycle
    // A weight waits while the queue is full, and a zero byte in its place is padding.
    assign consume_word = bitmap_empty_q && !decode_done && have_word;
    assign push = value_ready && !padding && (queue_count_q != 3'd4);
    assign consume_byte = (value_ready && padding) || push;

    // Find the lowest bitmap bit
    // The registered chunk flags pick the first chunk with bits left, so the search
    // runs over 8 bits instead of 32.
    always_comb begin
        if (chunk_nonzero_q[0]) begin
            first_chunk = 2'd0;
        end else if (chunk_nonzero_q[1]) begin
            first_chunk = 2'd1;
        end else if (chunk_nonzero_q[2]) begin
            first_chunk = 2'd2;
        end else begin
            first_chunk = 2'd3;
        end
        chunk_bits = bitmap_q[8 * first_chunk +: 8];
        chunk_below = {chunk_bits[6:0], 1'b0};
        for (int level = 0; level < 3; level++) begin
            chunk_below = chunk_below | (chunk_below << (1 << level));
        end
        chunk_lowest = chunk_bits & ~chunk_below;
        chunk_left = chunk_bits & chunk_below;
        lowest = 32'(chunk_lowest) << (8 * first_chunk);
        lowest_index = {first_chunk, 3'd0};
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
            lowest_index[2:0] = lowest_index[2:0] | ({3{chunk_lowest[bit_index]}} & 3'(bit_index));
        end
        chunk_nonzero_next = chunk_nonzero_q;
        chunk_nonzero_next[first_chunk] = chunk_left != 8'd0;
        last_bit = chunk_nonzero_next == 4'd0;
    end

    assign push_column = {segment_q, lowest_index};

    // Advance the decoder
    // Flags for an empty bitmap and for each chunk with columns left are registered beside
    // the bitmap, so the step decision and the window drop start from flops.
    assign bitmap_next = consume_word ? stream_bits : bitmap_q & ~lowest;

    always_ff @(posedge clk) begin
        if (!rst_n || clear) begin
            bitmap_q <= '0;
            bitmap_empty_q <= 1'b1;
            chunk_nonzero_q <= '0;
            segments_loaded_q <= '0;
        end else if (consume_word || push) begin
            bitmap_q <= bitmap_next;
            bitmap_empty_q <= consume_word ? (&stream_zero) : last_bit;
            chunk_nonzero_q <= consume_word ? ~stream_zero : chunk_nonzero_next;
            if (consume_word) begin
                segments_loaded_q <= segments_loaded_q + 6'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (consume_word) begin
            segment_q <= segments_loaded_q[4:0];
        end
    end

    // Shift the queue on issue and append the decoded weight
    always_comb begin
        for (int entry = 0; entry < 4; entry++) begin
            queue_column_next[entry] = queue_column_q[entry];
            queue_value_next[entry] = queue_value_q[entry];
            if (issue && entry < 3) begin
                queue_column_next[entry] = queue_column_q[entry + 1];
                queue_value_next[entry] = queue_value_q[entry + 1];
            end
            if (push && 3'(entry) == queue_count_q - 3'(issue)) begin
                queue_column_next[entry] = push_column;
                queue_value_next[entry] = stream_bits[7:0];
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int entry = 0; entry < 4; entry++) begin
            queue_column_q[entry] <= queue_column_next[entry];
            queue_value_q[entry] <= queue_value_next[entry];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || clear) begin
            queue_count_q <= '0;
        end else begin
            queue_count_q <= queue_count_q + 3'(push) - 3'(issue);
        end
    end

    assign head_valid = queue_count_q != 3'd0;
    assign head_column = queue_column_q[0];
    assign second_valid = queue_count_q > 3'd1;
    assign second_column = queue_column_q[1];

    // Find whether the lane cursor has passed the window base
    // The cursor is the oldest queued column, else the next bitmap column, else the next
    // segment, and a finished lane has passed every chunk. It is taken before this
    // cycle's issue, so a chunk read by an issued weight outlives the read. The cursor
    // never falls behind the base, so it has passed the base chunk unless it sits in it,
    // and equality tests replace magnitude compares.
    assign bitmap_passed = !(({1'b0, segment_q} == window_base[7:2]) && chunk_nonzero_q[window_base[1:0]]);

    always_comb begin
        if (decode_done && queue_count_q == 3'd0) begin
            passed = 1'b1;
        end else if (queue_count_q != 3'd0) begin
            passed = {1'b0, queue_column_q[0][9:3]} != window_base;
        end else if (!bitmap_empty_q) begin
            passed = bitmap_passed;
        end else begin
            passed = !((segments_loaded_q == window_base[7:2]) && (window_base[1:0] == 2'd0));
        end
    end

    // Carry the issued weight beside the butterfly
    always_ff @(posedge clk) begin
        weight_issue_q <= queue_value_q[0];
    end

    // Recode the weight into radix-4 Booth digits while the butterfly routes
    always_comb begin
        weight_bits = {weight_issue_q, 1'b0};
        for (int digit = 0; digit < 4; digit++) begin
            digit_negative[digit] = weight_bits[2 * digit + 2] && !(weight_bits[2 * digit + 1] && weight_bits[2 * digit]);
            digit_one[digit] = weight_bits[2 * digit + 1] ^ weight_bits[2 * digit];
            digit_two[digit] = (weight_bits[2 * digit +: 3] == 3'b100) || (weight_bits[2 * digit +: 3] == 3'b011);
        end
    end

    always_ff @(posedge clk) begin
        digit_negative_q <= digit_negative;
        digit_one_q <= digit_one;
        digit_two_q <= digit_two;
    end

    always_ff @(posedge clk) begin
        if (!rst_n || clear) begin
            route_valid_q <= 1'b0;
            product_valid_q <= 1'b0;
        end else begin
            route_valid_q <= issue_valid;
            product_valid_q <= route_valid_q;
        end
    end

    // Multiply both tokens
    svu_tile_multiplier u_multiplier_token0 (
        .digit_negative(digit_negative_q),
        .digit_one     (digit_one_q),
        .digit_two     (digit_two_q),
        .activation    (activation[7:0]),
        .product       (product_token0)
    );

    svu_tile_multiplier u_multiplier_token1 (
        .digit_negative(digit_negative_q),
        .digit_one     (digit_one_q),
        .digit_two     (digit_two_q),
        .activation    (activation[15:8]),
        .product       (product_token1)
    );

    always_ff @(posedge clk) begin
        product_token0_q <= product_token0;
        product_token1_q <= product_token1;
    end

    // Accumulate exactly in two halves
    // The high half adds the sign and the carry of the low half one cycle later, so no
    // add in the loop is wider than 16 bits.
    assign low_enable = clear || product_valid_q;
    assign high_enable = clear || carry_valid_q;

    svu_clock_gate u_low_gate (
        .clk      (clk),
        .enable   (low_enable),
        .scan_en  (scan_en),
        .gated_clk(low_clk)
    );

    svu_clock_gate u_high_gate (
        .clk      (clk),
        .enable   (high_enable),
        .scan_en  (scan_en),
        .gated_clk(high_clk)
    );

    always_ff @(posedge low_clk) begin
        if (clear) begin
            {carry_token0_q, low_token0_q} <= '0;
            {carry_token1_q, low_token1_q} <= '0;
            negative_token0_q <= 1'b0;
            negative_token1_q <= 1'b0;
        end else begin
            {carry_token0_q, low_token0_q} <= {1'b0, low_token0_q} + {1'b0, product_token0_q};
            {carry_token1_q, low_token1_q} <= {1'b0, low_token1_q} + {1'b0, product_token1_q};
            negative_token0_q <= product_token0_q[15];
            negative_token1_q <= product_token1_q[15];
        end
    end

    always_ff @(posedge high_clk) begin
        if (clear) begin
            high_token0_q <= '0;
            high_token1_q <= '0;
        end else begin
            high_token0_q <= high_token0_q + {16{negative_token0_q}} + 16'(carry_token0_q);
            high_token1_q <= high_token1_q + {16{negative_token1_q}} + 16'(carry_token1_q);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || clear) begin
            carry_valid_q <= 1'b0;
        end else begin
            carry_valid_q <= product_valid_q;
        end
    end

    assign sum_token0 = {high_token0_q, low_token0_q};
    assign sum_token1 = {high_token1_q, low_token1_q};

    assign idle = decode_done && (queue_count_q == 3'd0) && !issue_valid && !route_valid_q && !product_valid_q && !carry_valid_q;

endmodule

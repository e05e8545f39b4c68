// Weight input

module svu_tile_weight_input #(
    parameter int LANES = 6
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  scan_en,
    input  logic                  start,
    input  logic [8:0]            rows,
    input  logic                  weight_valid,
    input  logic [95:0]           weight_data,
    output logic                  weight_credit,
    input  logic [LANES-1:0]      discard,
    input  logic [LANES-1:0]      consume_byte,
    input  logic [LANES-1:0]      consume_word,
    output logic [LANES-1:0][31:0] stream_bits,
    output logic [LANES-1:0][3:0] stream_zero,
    output logic [LANES-1:0]      have_byte,
    output logic [LANES-1:0]      have_word,
    output logic                  rows_done
);

    localparam int SLOT = 96 / LANES;
    localparam int DEPTH = 12;

    // Pin register
    logic                  valid_q;
    logic [95:0]           data_q;

    // Weight FIFO
    // The FIFO holds DEPTH words, one of them in a head register, so a pop feeds the
    // stream buffers straight from a register and the entry read moves off that path.
    logic [95:0]           entry_data [DEPTH-1];
    logic [DEPTH-2:0]      entry_clk;
    logic [3:0]            write_pointer_q;
    logic [3:0]            read_pointer_q;
    logic [3:0]            count_q;
    logic                  head_valid_q;
    logic [95:0]           head_q;
    logic                  head_clk;
    logic                  head_load;
    logic                  entry_write;
    logic                  entry_read;

    // Pop control
    logic [8:0]            rows_left_q;
    logic                  rows_pending_q;
    logic [LANES-1:0]      room;
    logic                  pop;

    // Register the pin
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid_q <= 1'b0;
        end else begin
            valid_q <= weight_valid;
        end
        data_q <= weight_data;
    end

    // Pop when every lane has room
    // The sender holds a credit for every word, so the FIFO never overflows.
    assign pop = head_valid_q && rows_pending_q && (&room);

    // Steer the arriving word to the head or behind it
    assign entry_read = pop && (count_q != 4'd0);
    assign entry_write = valid_q && head_valid_q && !(pop && count_q == 4'd0);
    assign head_load = (valid_q && !entry_write) || entry_read;

    // Write the entries through gated clocks
    for (genvar entry = 0; entry < DEPTH - 1; entry++) begin : g_entry
        logic [95:0] entry_q;

        svu_clock_gate u_entry_gate (
            .clk      (clk),
            .enable   (entry_write && write_pointer_q == 4'(entry)),
            .scan_en  (scan_en),
            .gated_clk(entry_clk[entry])
        );

        always_ff @(posedge entry_clk[entry]) begin
            entry_q <= data_q;
        end

        assign entry_data[entry] = entry_q;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_pointer_q <= '0;
            read_pointer_q <= '0;
            count_q <= '0;
            head_valid_q <= 1'b0;
        end else begin
            if (entry_write) begin
                write_pointer_q <= (write_pointer_q == 4'(DEPTH - 2)) ? 4'd0 : write_pointer_q + 4'd1;
            end
            if (entry_read) begin
                read_pointer_q <= (read_pointer_q == 4'(DEPTH - 2)) ? 4'd0 : read_pointer_q + 4'd1;
            end
            count_q <= count_q + 4'(entry_write) - 4'(entry_read);
            head_valid_q <= head_load || (head_valid_q && !pop);
        end
    end

    // Load the head register
    svu_clock_gate u_head_gate (
        .clk      (clk),
        .enable   (head_load),
        .scan_en  (scan_en),
        .gated_clk(head_clk)
    );

    always_ff @(posedge head_clk) begin
        head_q <= entry_read ? entry_data[read_pointer_q] : data_q;
    end

    // Count the rows of the product
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rows_left_q <= '0;
            rows_pending_q <= 1'b0;
        end else if (start) begin
            rows_left_q <= rows;
            rows_pending_q <= rows != 9'd0;
        end else if (pop) begin
            rows_left_q <= rows_left_q - 9'd1;
            rows_pending_q <= rows_left_q != 9'd1;
        end
    end

    assign rows_done = !rows_pending_q;

    // Return a credit for every popped word
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            weight_credit <= 1'b0;
        end else begin
            weight_credit <= pop;
        end
    end

    // Feed the lane stream buffers
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        svu_tile_stream_buffer #(
            .SLOT(SLOT)
        ) u_buffer (
            .clk         (clk),
            .rst_n       (rst_n),
            .scan_en     (scan_en),
            .clear       (start),
            .discard     (discard[lane]),
            .write       (pop),
            .slot        (head_q[SLOT * lane +: SLOT]),
            .consume_byte(consume_byte[lane]),
            .consume_word(consume_word[lane]),
            .stream_bits (stream_bits[lane]),
            .stream_zero (stream_zero[lane]),
            .have_byte   (have_byte[lane]),
            .have_word   (have_word[lane]),
            .room        (room[lane])
        );
    end

endmodule

// Lane stream buffer

module svu_tile_stream_buffer #(
    parameter int SLOT = 16
) (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            scan_en,
    input  logic            clear,
    input  logic            discard,
    input  logic            write,
    input  logic [SLOT-1:0] slot,
    input  logic            consume_byte,
    input  logic            consume_word,
    output logic [31:0]     stream_bits,
    output logic [3:0]      stream_zero,
    output logic            have_byte,
    output logic            have_word,
    output logic            room
);

    // Write in units of the largest power of two dividing both the slot and a byte
    localparam int GRAIN = (SLOT % 8 == 0) ? 8 : (SLOT % 4 == 0) ? 4 : (SLOT % 2 == 0) ? 2 : 1;
    localparam int UNITS = 128 / GRAIN;
    localparam int SLOT_UNITS = SLOT / GRAIN;

    // Ring of 16 bytes
    logic [127:0]       ring_q;
    logic [127:0]       ring_next;
    logic [15:0]        zero_q;
    logic [15:0]        zero_next;
    logic               ring_clk;
    logic [UNITS-1:0]   write_position_q;
    logic [15:0]        read_position_q;

    // Fill level
    logic [7:0]         fill_q;
    logic [7:0]         fill_next [6];
    logic [5:0]         have_byte_next;
    logic [5:0]         have_word_next;
    logic [5:0]         room_next;
    logic [2:0]         step;

    // Change of the fill level for every step: write, then consume nothing, a byte or a word
    function automatic int step_delta(input int index);
        return ((index >= 3) ? SLOT : 0) - ((index % 3 == 1) ? 8 : (index % 3 == 2) ? 32 : 0);
    endfunction

    // Write the slot at the write position
    // Consumed bytes stay in place and only the read position moves, so the wide ring
    // depends on the pop alone and never on the late decoder step.
    always_comb begin
        ring_next = ring_q;
        for (int unit = 0; unit < UNITS; unit++) begin
            for (int part = 0; part < SLOT_UNITS; part++) begin
                if (write_position_q[(unit - part + UNITS) % UNITS]) begin
                    ring_next[unit * GRAIN +: GRAIN] = slot[part * GRAIN +: GRAIN];
                end
            end
        end
    end

    svu_clock_gate u_ring_gate (
        .clk      (clk),
        .enable   (write),
        .scan_en  (scan_en),
        .gated_clk(ring_clk)
    );

    // Flag every zero byte as it is written, so padding is found without a wide compare
    always_comb begin
        for (int index = 0; index < 16; index++) begin
            zero_next[index] = ring_next[8 * index +: 8] == 8'd0;
        end
    end

    always_ff @(posedge ring_clk) begin
        ring_q <= ring_next;
        zero_q <= zero_next;
    end

    // Read four bytes from the read position
    always_comb begin
        stream_bits = '0;
        stream_zero = '0;
        for (int offset = 0; offset < 4; offset++) begin
            for (int index = 0; index < 16; index++) begin
                if (read_position_q[(index - offset + 16) % 16]) begin
                    stream_bits[8 * offset +: 8] = stream_bits[8 * offset +: 8] | ring_q[8 * index +: 8];
                    stream_zero[offset] = stream_zero[offset] | zero_q[index];
                end
            end
        end
    end

    // Work out every possible next fill level in parallel
    // The decoder decides its step late in the cycle, so the flags are prepared for
    // every step and only selected then.
    always_comb begin
        for (int index = 0; index < 6; index++) begin
            fill_next[index] = fill_q + 8'(step_delta(index));
            have_byte_next[index] = int'(fill_q) >= 8 - step_delta(index);
            have_word_next[index] = int'(fill_q) >= 32 - step_delta(index);
            room_next[index] = int'(fill_q) <= 128 - SLOT - step_delta(index);
        end
    end

    assign step = (write ? 3'd3 : 3'd0) + (consume_word ? 3'd2 : consume_byte ? 3'd1 : 3'd0);

    // Move the positions and count the held bits
    // A lane that has decoded its last segment ignores the rest of its slots.
    always_ff @(posedge clk) begin
        if (!rst_n || clear || discard) begin
            write_position_q <= UNITS'(1);
            read_position_q <= 16'd1;
            fill_q <= '0;
            have_byte <= 1'b0;
            have_word <= 1'b0;
            room <= 1'b1;
        end else begin
            if (write) begin
                write_position_q <= {write_position_q[UNITS-SLOT_UNITS-1:0], write_position_q[UNITS-1:UNITS-SLOT_UNITS]};
            end
            if (consume_word) begin
                read_position_q <= {read_position_q[11:0], read_position_q[15:12]};
            end else if (consume_byte) begin
                read_position_q <= {read_position_q[14:0], read_position_q[15]};
            end
            fill_q <= fill_next[step];
            have_byte <= have_byte_next[step];
            have_word <= have_word_next[step];
            room <= room_next[step];
        end
    end

endmodule

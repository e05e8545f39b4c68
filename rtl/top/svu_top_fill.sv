// Fill unit

module svu_top_fill (
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic         core_reset,
    input  logic         core_ready,
    input  logic         both_reset,
    input  logic         lite_active,
    input  logic         scan_en,

    input  logic         fill_tvalid,
    output logic         fill_tready,
    input  logic [255:0] fill_tdata,
    input  logic         fill_tlast,

    input  logic [1:0]   fill_target,
    input  logic [7:0]   fill_address,
    input  logic         weights_in_use,
    input  logic [1:0]   buffers_in_use,

    output logic [2:0]   weight_write,
    output logic [7:0]   weight_address,
    output logic [255:0] weight_data,
    output logic [1:0]   activation_write,
    output logic [7:0]   activation_address,
    output logic [63:0]  activation_data
);

    // Targets
    localparam logic [1:0] WEIGHTS = 2'd0;
    localparam logic [1:0] NONE = 2'd3;

    // Packet state
    logic         packet_open;
    logic         discarding;
    logic [1:0]   first_target;
    logic [7:0]   first_address;
    logic [1:0]   packet_target;
    logic [7:0]   packet_address;
    logic [1:0]   packet_phase;

    // Activation words still to write
    logic [1:0]   word_buffer;
    logic [1:0]   word_index;
    logic [1:0]   words_left;
    logic [7:0]   word_address;

    // Beat register
    logic [255:0] beat_data;
    logic         beat_clk;

    // Next cycle's beat
    logic         open_next;
    logic         discarding_next;
    logic [1:0]   target_next;
    logic [1:0]   words_left_next;
    logic         held_next;
    logic         stored_next;
    logic         ready_next;

    // Take the beat's target
    logic         handshake;
    logic         first_beat;
    logic [1:0]   beat_target;
    logic [7:0]   beat_address;
    logic [1:0]   beat_phase;
    logic         beat_kept;
    logic         weight_beat;
    logic         activation_beat;

    assign handshake = fill_tvalid && fill_tready;
    assign first_beat = !packet_open;
    assign beat_target = first_beat ? first_target : packet_target;
    assign beat_address = first_beat ? first_address : packet_address;
    assign beat_phase = first_beat ? 2'd0 : packet_phase;
    assign beat_kept = handshake && !discarding && beat_target != NONE;
    assign weight_beat = beat_kept && beat_target == WEIGHTS;
    assign activation_beat = beat_kept && beat_target != WEIGHTS;

    // Track open packets across a core reset
    always_ff @(posedge core_clk) begin
        if (both_reset) begin
            packet_open <= 1'b0;
        end else if (handshake) begin
            packet_open <= !fill_tlast;
        end
    end

    // Discard the rest of a packet that a core reset cut
    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            discarding <= packet_open;
        end else if (handshake && fill_tlast) begin
            discarding <= 1'b0;
        end
    end

    // Latch the registers for the next packet's first beat
    // They are latched in the cycle that decides the ready of that beat, so
    // that a register write cannot steer the beat past the guard below.
    always_ff @(posedge core_clk) begin
        if (!open_next) begin
            first_target <= fill_target;
            first_address <= fill_address;
        end
    end

    // Advance the packet address
    always_ff @(posedge core_clk) begin
        if (handshake) begin
            packet_target <= beat_target;
            if (beat_target == WEIGHTS && beat_phase == 2'd2) begin
                packet_phase <= 2'd0;
                packet_address <= beat_address + 8'd1;
            end else if (beat_target == WEIGHTS) begin
                packet_phase <= beat_phase + 2'd1;
                packet_address <= beat_address;
            end else begin
                packet_phase <= 2'd0;
                packet_address <= beat_address + 8'd4;
            end
        end
    end

    // Capture the beat
    svu_clock_gate u_beat_gate (
        .clk      (core_clk),
        .enable   (beat_kept),
        .scan_en  (scan_en),
        .gated_clk(beat_clk)
    );

    always_ff @(posedge beat_clk) begin
        beat_data <= fill_tdata;
    end

    // Write one weight SRAM pair in the cycle after the beat
    for (genvar pair = 0; pair < 3; pair++) begin : g_weight_write
        assign weight_write[pair] = weight_beat && beat_phase == pair;
    end

    assign weight_address = beat_address;
    assign weight_data = beat_data;

    // Write the four words of an activation beat on four cycles
    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            words_left <= 2'd0;
        end else if (activation_beat) begin
            words_left <= 2'd3;
        end else if (words_left != 2'd0) begin
            words_left <= words_left - 2'd1;
        end
    end

    always_ff @(posedge core_clk) begin
        if (activation_beat) begin
            word_buffer <= beat_target;
            word_index <= 2'd0;
            word_address <= beat_address + 8'd1;
        end else if (words_left != 2'd0) begin
            word_index <= word_index + 2'd1;
            word_address <= word_address + 8'd1;
        end
    end

    assign activation_write[0] = (activation_beat && beat_target == 2'd1) || (words_left != 2'd0 && word_buffer == 2'd1);
    assign activation_write[1] = (activation_beat && beat_target == 2'd2) || (words_left != 2'd0 && word_buffer == 2'd2);
    assign activation_address = activation_beat ? beat_address : word_address;
    assign activation_data = beat_data[64 * word_index +: 64];

    // Decide whether the next cycle takes a beat
    // A new packet aimed at memory that the product reads waits for its end.
    // A beat that needs the beat register waits for the last activation word.
    assign open_next = handshake ? !fill_tlast : packet_open;
    assign discarding_next = discarding && !(handshake && fill_tlast);
    assign target_next = !open_next ? fill_target : handshake ? beat_target : packet_target;
    assign words_left_next = activation_beat ? 2'd3 : words_left != 2'd0 ? words_left - 2'd1 : 2'd0;
    assign held_next = !open_next && ((target_next == WEIGHTS && weights_in_use) || (target_next == 2'd1 && buffers_in_use[0]) || (target_next == 2'd2 && buffers_in_use[1]));
    assign stored_next = target_next != NONE && !discarding_next;
    assign ready_next = discarding_next || (!held_next && !(stored_next && words_left_next != 2'd0));

    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            fill_tready <= 1'b0;
        end else begin
            fill_tready <= core_rst_n && core_ready && lite_active && ready_next;
        end
    end

endmodule

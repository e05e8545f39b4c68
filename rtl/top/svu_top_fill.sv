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
    output logic         weights_filling,
    output logic [1:0]   buffers_filling,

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

    // Beat fields added at the port
    localparam int SIDE = 11;

    // Port state
    logic         port_open;
    logic         port_discarding;
    logic         first_waiting;
    logic [1:0]   first_target;
    logic [7:0]   first_address;
    logic [1:0]   hold_target;

    // Port decision for the next cycle
    logic         port_handshake;
    logic         port_open_next;
    logic         held_next;
    logic         port_admit;

    // Register slice between the port and the unit
    logic                  stream_valid;
    logic                  stream_ready;
    logic [SIDE+255:0]     stream_data;
    logic                  stream_last;
    logic                  stream_discard;
    logic [1:0]            stream_target;
    logic [7:0]            stream_address;
    logic                  spare_valid;
    logic [SIDE+255:0]     spare_data;
    logic                  spare_discard;
    logic [1:0]            spare_target;
    logic [1:0]            stream_memory;
    logic [1:0]            spare_memory;

    // Packet state
    logic         packet_open;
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

    // Take the beat's target
    logic         handshake;
    logic         first_beat;
    logic [1:0]   beat_target;
    logic [7:0]   beat_address;
    logic [1:0]   beat_phase;
    logic         beat_kept;
    logic         weight_beat;
    logic         activation_beat;
    logic [1:0]   words_left_next;

    // Track packets at the port
    // The slice is emptied by a core reset, so a packet counts as cut when
    // the reset falls between its beats at the port, not in the unit.
    assign port_handshake = fill_tvalid && fill_tready;
    assign port_open_next = port_handshake ? !fill_tlast : port_open;

    always_ff @(posedge core_clk) begin
        if (both_reset) begin
            port_open <= 1'b0;
        end else begin
            port_open <= port_open_next;
        end
    end

    // Discard the rest of a packet that a core reset cut
    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            port_discarding <= port_open;
        end else if (port_handshake && fill_tlast) begin
            port_discarding <= 1'b0;
        end
    end

    // Note a first beat that waits at the port
    always_ff @(posedge core_clk) begin
        if (both_reset) begin
            first_waiting <= 1'b0;
        end else begin
            first_waiting <= fill_tvalid && !fill_tready && !port_open;
        end
    end

    // Latch the registers for a first beat
    // The copy lags the registers by one cycle, like the ready that is
    // decided from them, so a first beat always carries the target that
    // admitted it. A first beat that waits keeps the copy taken at the edge
    // that first saw it, through a lite reset too, and the hold follows the
    // copy, so later writes change only the next packet.
    always_ff @(posedge core_clk) begin
        if (!first_waiting) begin
            first_target <= fill_target;
            first_address <= fill_address;
        end
    end

    // Hold a new packet aimed at memory that the product reads
    assign hold_target = first_waiting ? first_target : fill_target;
    assign held_next = !port_open_next && ((hold_target == WEIGHTS && weights_in_use) || (hold_target == 2'd1 && buffers_in_use[0]) || (hold_target == 2'd2 && buffers_in_use[1]));
    assign port_admit = core_ready && lite_active && !held_next;

    // Register the port
    // Every fill pin meets only the slice's registers. In run R12
    // fill_tvalid reached the activation SRAMs' address registers through
    // this unit's logic and lost 128.5 ps of setup behind a hold cell.
    svu_top_stream_slice #(
        .WIDTH(SIDE + 256)
    ) u_slice (
        .core_clk (core_clk),
        .flush    (core_reset || !core_rst_n),
        .open     (port_admit),
        .in_valid (fill_tvalid),
        .in_ready (fill_tready),
        .in_data  ({port_discarding, first_target, first_address, fill_tdata}),
        .in_last  (fill_tlast),
        .out_valid(stream_valid),
        .out_ready(stream_ready),
        .out_data (stream_data),
        .out_last (stream_last),
        .spare_valid(spare_valid),
        .spare_data (spare_data)
    );

    assign {stream_discard, stream_target, stream_address} = stream_data[SIDE+255:256];

    assign handshake = stream_valid && stream_ready;
    assign first_beat = !packet_open;
    assign beat_target = first_beat ? stream_target : packet_target;
    assign beat_address = first_beat ? stream_address : packet_address;
    assign beat_phase = first_beat ? 2'd0 : packet_phase;
    assign beat_kept = handshake && !stream_discard && beat_target != NONE;
    assign weight_beat = beat_kept && beat_target == WEIGHTS;
    assign activation_beat = beat_kept && beat_target != WEIGHTS;

    // Track the packet behind the slice
    // A core reset empties the slice, so the unit takes the port's state.
    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            packet_open <= port_open;
        end else if (handshake) begin
            packet_open <= !stream_last;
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
        beat_data <= stream_data[255:0];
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

    // Take the next beat once the beat register is free
    // A beat that needs no write waits as well, which costs at most three
    // cycles where a packet follows an activation packet.
    assign words_left_next = activation_beat ? 2'd3 : words_left != 2'd0 ? words_left - 2'd1 : 2'd0;

    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            stream_ready <= 1'b0;
        end else begin
            stream_ready <= words_left_next == 2'd0;
        end
    end

    // Report beats still to be written, by memory
    // The spare entry continues the output entry's packet unless the output
    // entry ends it. A discarded beat or one without a target writes nothing.
    assign spare_discard = spare_data[SIDE+255];
    assign spare_target = stream_last ? spare_data[SIDE+254:SIDE+253] : beat_target;
    assign stream_memory = stream_valid && !stream_discard ? beat_target : NONE;
    assign spare_memory = spare_valid && !spare_discard ? spare_target : NONE;

    assign weights_filling = stream_memory == WEIGHTS || spare_memory == WEIGHTS;
    assign buffers_filling[0] = stream_memory == 2'd1 || spare_memory == 2'd1 || (words_left != 2'd0 && word_buffer == 2'd1);
    assign buffers_filling[1] = stream_memory == 2'd2 || spare_memory == 2'd2 || (words_left != 2'd0 && word_buffer == 2'd2);

endmodule

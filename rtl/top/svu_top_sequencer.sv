// Product sequencer

module svu_top_sequencer (
    input  logic            core_clk,
    input  logic            core_rst_n,
    input  logic            core_reset,
    input  logic            core_ready,
    input  logic            both_reset,

    input  logic            start_accept,
    input  logic            start_pulse,
    input  logic [5:0]      column_segments,
    input  logic [8:0]      stream_rows,
    input  logic            act_select,

    input  logic            results_sent,
    input  logic            weights_done,
    input  logic            activations_done,
    input  logic            weights_filling,
    input  logic [1:0]      buffers_filling,

    output logic            start,
    output logic            product_end,
    output logic [5:0]      segments,
    output logic [8:0]      rows,
    output logic            buffer,
    output logic            weights_in_use,
    output logic [1:0]      buffers_in_use,

    output logic [3:0]      control_start,
    output logic [3:0][5:0] control_segments,
    output logic [3:0][8:0] control_rows,

    output logic            core_busy,
    output logic            done_toggle,
    output logic            abort_toggle,
    output logic [31:0]     last_cycles,
    output logic [31:0]     product_count
);

    logic        start_sample;
    logic        start_previous;
    logic        active;
    logic        waiting;
    logic        start_load;
    logic        start_buffer;
    logic        memory_filling;
    logic        results_complete;
    logic [1:0]  end_hold;
    logic [31:0] cycle_count;

    // Detect the rising edge of the start pulse
    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            start_sample <= 1'b0;
            start_previous <= 1'b0;
        end else begin
            start_sample <= start_pulse;
            start_previous <= start_sample;
        end
    end

    // Load the parameters without the raw reset
    // The raw reset input only has to stop a start, so it gates the start
    // of the run, while the registers that only copy the product's
    // parameters load on the start without it. Their values count only once
    // a product runs, and the next start loads them again. This keeps the
    // input off the long enable nets to the columns' registers (Design
    // review, LR-2).
    assign start_load = start_sample && !start_previous && core_ready && !core_busy;

    // Wait for beats still on their way to the product's memories
    // Beats of a packet that closed before the start can still wait in the
    // fill unit, and a read that meets their write returns the old word.
    assign start_buffer = waiting ? buffer : act_select;
    assign memory_filling = weights_filling || buffers_filling[start_buffer];
    assign start = (start_load || waiting) && core_rst_n && !memory_filling;

    // End the product once every unit is done
    assign product_end = active && results_complete && weights_done && activations_done;

    // Run the product
    // Busy stays high two cycles after the end or the abort, so that the lite
    // domain records the event before it sees busy fall.
    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            active <= 1'b0;
            waiting <= 1'b0;
            end_hold <= 2'd0;
        end else if (start) begin
            active <= 1'b1;
            waiting <= 1'b0;
        end else if (start_load && core_rst_n) begin
            waiting <= 1'b1;
        end else if (product_end || ((active || waiting) && !core_rst_n)) begin
            active <= 1'b0;
            waiting <= 1'b0;
            end_hold <= 2'd2;
        end else if (end_hold != 2'd0) begin
            end_hold <= end_hold - 2'd1;
        end
    end

    assign core_busy = active || waiting || end_hold != 2'd0;

    // Note the last result beat
    always_ff @(posedge core_clk) begin
        if (core_reset || start) begin
            results_complete <= 1'b0;
        end else if (results_sent) begin
            results_complete <= 1'b1;
        end
    end

    // Copy the parameters at start
    always_ff @(posedge core_clk) begin
        if (start_load) begin
            segments <= column_segments;
            rows <= stream_rows;
            buffer <= act_select;
        end
    end

    // Guard the memories that the product reads
    // The guard starts with the lite domain's decision, since the core takes
    // the start two cycles later and a first beat offered in between would
    // otherwise be accepted.
    assign weights_in_use = core_busy || start_accept || start_pulse;
    assign buffers_in_use[0] = (core_busy && !buffer) || ((start_accept || start_pulse) && !act_select);
    assign buffers_in_use[1] = (core_busy && buffer) || ((start_accept || start_pulse) && act_select);

    // Start the south tiles, each from its own registers
    // Keep stops synthesis from merging the equal registers of the columns.
    for (genvar column = 0; column < 4; column++) begin : g_control
        (* keep *) always_ff @(posedge core_clk) begin
            if (core_reset) begin
                control_start[column] <= 1'b0;
            end else begin
                control_start[column] <= start;
            end
        end

        (* keep *) always_ff @(posedge core_clk) begin
            if (start_load) begin
                control_segments[column] <= column_segments;
                control_rows[column] <= stream_rows;
            end
        end
    end

    // Count the cycles of the product
    // A start that waits for the fill unit keeps the count at 1 until the
    // product begins.
    always_ff @(posedge core_clk) begin
        if (start_load) begin
            cycle_count <= 32'd1;
        end else if (active) begin
            cycle_count <= cycle_count + 32'd1;
        end
    end

    // Count the completed products
    // The cycle count is taken in the cycle after the last beat's handshake,
    // which counts that cycle. A product dropped after this point has its
    // count cleared by the same core reset.
    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            last_cycles <= 32'd0;
        end else if (results_sent) begin
            last_cycles <= cycle_count;
        end
    end

    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            product_count <= 32'd0;
        end else if (product_end) begin
            product_count <= product_count + 32'd1;
        end
    end

    // Toggle the events for the lite domain
    // The toggles survive a core reset alone, so that the lite domain sees
    // no false event.
    always_ff @(posedge core_clk) begin
        if (both_reset) begin
            done_toggle <= 1'b0;
            abort_toggle <= 1'b0;
        end else if (product_end) begin
            done_toggle <= !done_toggle;
        end else if ((active || waiting) && !core_rst_n) begin
            abort_toggle <= !abort_toggle;
        end
    end

endmodule

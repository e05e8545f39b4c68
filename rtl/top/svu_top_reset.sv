// Core reset and ready

module svu_top_reset (
    input  logic       core_clk,
    input  logic       core_rst_n,
    input  logic       lite_active,
    output logic       core_reset,
    output logic       both_reset,
    output logic       core_ready,
    output logic [3:0] tile_rst_n
);

    // Tile reset from the count of 15 on, so that every tile and feedthrough
    // stage overlaps in reset for at least 12 cycles, the north row starting
    // two cycles after the south row.
    localparam logic [4:0] RELEASE = 5'd15;

    // Ready once the north tiles have left reset, with margin
    localparam logic [4:0] READY = 5'd24;

    logic       reset_in_n;
    logic [4:0] release_count;

    // Register the reset input
    always_ff @(posedge core_clk) begin
        reset_in_n <= core_rst_n;
    end

    // Count the cycles since the release
    always_ff @(posedge core_clk) begin
        if (!reset_in_n) begin
            release_count <= 5'd0;
        end else if (release_count != READY) begin
            release_count <= release_count + 5'd1;
        end
    end

    // Stretch the reset of the top and the tiles
    always_ff @(posedge core_clk) begin
        core_reset <= !reset_in_n || release_count < RELEASE;
    end

    // Keep one reset register per column
    // Synthesis would merge the four equal registers into one that spans
    // the die, so each carries keep to stay under its own tile's pins.
    for (genvar column = 0; column < 4; column++) begin : g_tile_reset
        (* keep *) always_ff @(posedge core_clk) begin
            tile_rst_n[column] <= reset_in_n && release_count >= RELEASE;
        end
    end

    // Drop ready in the cycle after the reset is sampled
    always_ff @(posedge core_clk) begin
        core_ready <= core_rst_n && reset_in_n && release_count == READY;
    end

    // Detect both resets together
    always_ff @(posedge core_clk) begin
        both_reset <= !reset_in_n && !lite_active;
    end

endmodule

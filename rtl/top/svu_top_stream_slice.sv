// Stream register slice

module svu_top_stream_slice #(
    parameter int WIDTH = 256
) (
    input  logic             core_clk,
    input  logic             flush,
    input  logic             open,

    input  logic             in_valid,
    output logic             in_ready,
    input  logic [WIDTH-1:0] in_data,
    input  logic             in_last,

    output logic             out_valid,
    input  logic             out_ready,
    output logic [WIDTH-1:0] out_data,
    output logic             out_last,

    // Spare entry, filled only while the output stalls
    output logic             spare_valid,
    output logic [WIDTH-1:0] spare_data
);

    logic             spare_last;

    logic push;
    logic output_free;
    logic spare_valid_next;

    assign push = in_valid && in_ready;
    assign output_free = !out_valid || out_ready;
    assign spare_valid_next = spare_valid ? !output_free : push && !output_free;

    // Track both entries
    always_ff @(posedge core_clk) begin
        if (flush) begin
            out_valid <= 1'b0;
            spare_valid <= 1'b0;
        end else begin
            out_valid <= output_free ? spare_valid || push : 1'b1;
            spare_valid <= spare_valid_next;
        end
    end

    // Register the ready
    always_ff @(posedge core_clk) begin
        if (flush) begin
            in_ready <= 1'b0;
        end else begin
            in_ready <= open && !spare_valid_next;
        end
    end

    // Load the output from the spare entry first
    // The loads depend on registers and the output ready only, never on
    // in_valid, so the input pins reach nothing but data pins.
    always_ff @(posedge core_clk) begin
        if (flush) begin
            out_last <= 1'b0;
        end else if (output_free) begin
            out_last <= spare_valid ? spare_last : in_last;
        end
    end

    always_ff @(posedge core_clk) begin
        if (output_free) begin
            out_data <= spare_valid ? spare_data : in_data;
        end
    end

    // Copy the input while the spare entry is empty
    always_ff @(posedge core_clk) begin
        if (!spare_valid) begin
            spare_data <= in_data;
            spare_last <= in_last;
        end
    end

endmodule

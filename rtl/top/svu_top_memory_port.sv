// SRAM port control

module svu_top_memory_port (
    input  logic       core_clk,
    input  logic       core_reset,
    input  logic       write_request,
    input  logic [7:0] write_address,
    input  logic       read_request,
    input  logic [7:0] read_address,
    output logic       chip_enable,
    output logic       write_enable,
    output logic [7:0] address
);

    // Register the access
    // A write takes the port from a read in the same cycle, and the read then
    // returns the old word at the write address. The sequencer holds a start
    // until the fill unit has written every beat that it holds for the
    // product's memories, so only a product started during an open packet
    // to them can meet this.
    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            chip_enable <= 1'b0;
            write_enable <= 1'b0;
        end else begin
            chip_enable <= write_request | read_request;
            write_enable <= write_request;
        end
    end

    // Hold the address between accesses
    always_ff @(posedge core_clk) begin
        if (write_request) begin
            address <= write_address;
        end else if (read_request) begin
            address <= read_address;
        end
    end

endmodule

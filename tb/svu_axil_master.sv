// AXI4-Lite bus master
`timescale 1ns/1ps

module svu_axil_master (
    input  logic        lite_clk,
    input  logic        lite_rst_n,
    input  longint      core_cycle,
    output logic        axil_awvalid,
    input  logic        axil_awready,
    output logic [7:0]  axil_awaddr,
    output logic        axil_wvalid,
    input  logic        axil_wready,
    output logic [31:0] axil_wdata,
    output logic [3:0]  axil_wstrb,
    input  logic        axil_bvalid,
    output logic        axil_bready,
    input  logic [1:0]  axil_bresp,
    output logic        axil_arvalid,
    input  logic        axil_arready,
    output logic [7:0]  axil_araddr,
    input  logic        axil_rvalid,
    output logic        axil_rready,
    input  logic [31:0] axil_rdata,
    input  logic [1:0]  axil_rresp
);

    localparam int TIMEOUT = 500;

    // Handshake cycles of the last transfers, in core cycles
    longint address_cycle;
    longint data_cycle;
    longint read_cycle;
    longint response_cycle;

    // Response delay in lite cycles, set by the test
    int response_delay;

    // Case in progress, named in a failure
    string label;

    // Protocol counters
    int address_count;
    int data_count;
    int response_count;
    int read_count;
    int read_data_count;
    logic in_reset;
    logic response_waiting;
    logic [1:0] response_held;
    logic read_waiting;
    logic [33:0] read_held;

    initial begin
        axil_awvalid = 1'b0;
        axil_awaddr = '0;
        axil_wvalid = 1'b0;
        axil_wdata = '0;
        axil_wstrb = '0;
        axil_bready = 1'b0;
        axil_arvalid = 1'b0;
        axil_araddr = '0;
        axil_rready = 1'b0;
        address_cycle = 0;
        data_cycle = 0;
        read_cycle = 0;
        response_cycle = 0;
        response_delay = 0;
        label = "";
        address_count = 0;
        data_count = 0;
        response_count = 0;
        read_count = 0;
        read_data_count = 0;
        in_reset = 1'b1;
        response_waiting = 1'b0;
        response_held = '0;
        read_waiting = 1'b0;
        read_held = '0;
    end

    task automatic fail(input string reason);
        $display("BENCH FAIL axil%s: %s (core cycle %0d)", label == "" ? "" : {", ", label}, reason, core_cycle);
        $fatal(1, "axil: %s", reason);
    endtask

    // Move to the drive point after the next edge unless already there
    task automatic align();
        if (!lite_clk)
            step();
    endtask

    // Wait for the next lite edge and step past it
    task automatic step();
        @(posedge lite_clk);
        #0.2;
    endtask

    // Send the write address
    task automatic send_address(input logic [7:0] address);
        logic accepted;
        int waited;
        axil_awvalid = 1'b1;
        axil_awaddr = address;
        accepted = 1'b0;
        waited = 0;
        while (!accepted) begin
            @(negedge lite_clk);
            accepted = axil_awready;
            step();
            waited++;
            if (waited > TIMEOUT)
                fail($sformatf("awready never rose for address 0x%02h", address));
        end
        axil_awvalid = 1'b0;
        axil_awaddr = '0;
        address_cycle = core_cycle;
    endtask

    // Send the write data
    task automatic send_data(input logic [31:0] data, input logic [3:0] strobe);
        logic accepted;
        int waited;
        axil_wvalid = 1'b1;
        axil_wdata = data;
        axil_wstrb = strobe;
        accepted = 1'b0;
        waited = 0;
        while (!accepted) begin
            @(negedge lite_clk);
            accepted = axil_wready;
            step();
            waited++;
            if (waited > TIMEOUT)
                fail("wready never rose");
        end
        axil_wvalid = 1'b0;
        axil_wdata = '0;
        axil_wstrb = '0;
        data_cycle = core_cycle;
    endtask

    // Take the write response
    task automatic take_response(output logic [1:0] response);
        logic accepted;
        int waited;
        repeat (response_delay) step();
        axil_bready = 1'b1;
        accepted = 1'b0;
        waited = 0;
        while (!accepted) begin
            @(negedge lite_clk);
            accepted = axil_bvalid;
            response = axil_bresp;
            step();
            waited++;
            if (waited > TIMEOUT)
                fail("bvalid never rose");
        end
        axil_bready = 1'b0;
        response_cycle = core_cycle;
    endtask

    // Send the read address
    task automatic send_read_address(input logic [7:0] address);
        logic accepted;
        int waited;
        axil_arvalid = 1'b1;
        axil_araddr = address;
        accepted = 1'b0;
        waited = 0;
        while (!accepted) begin
            @(negedge lite_clk);
            accepted = axil_arready;
            step();
            waited++;
            if (waited > TIMEOUT)
                fail($sformatf("arready never rose for address 0x%02h", address));
        end
        axil_arvalid = 1'b0;
        axil_araddr = '0;
        read_cycle = core_cycle;
    endtask

    // Take the read data
    task automatic take_read_data(output logic [31:0] data, output logic [1:0] response);
        logic accepted;
        int waited;
        repeat (response_delay) step();
        axil_rready = 1'b1;
        accepted = 1'b0;
        waited = 0;
        while (!accepted) begin
            @(negedge lite_clk);
            accepted = axil_rvalid;
            data = axil_rdata;
            response = axil_rresp;
            step();
            waited++;
            if (waited > TIMEOUT)
                fail("rvalid never rose");
        end
        axil_rready = 1'b0;
    endtask

    // Carry out a write (order 0 together, 1 address first, 2 data first)
    task automatic serve_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                         input int order, output logic [1:0] response);
        align();
        fork
            begin
                if (order == 2)
                    repeat (2) step();
                send_address(address);
            end
            begin
                if (order == 1)
                    repeat (2) step();
                send_data(data, strobe);
            end
        join
        take_response(response);
    endtask

    // Carry out a read
    task automatic serve_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response);
        align();
        send_read_address(address);
        take_read_data(data, response);
    endtask

    // Requests, served one at a time so that the transfer code exists once
    localparam int WRITE = 0;
    localparam int READ = 1;
    localparam int WRITE_AND_READ = 2;
    logic request = 1'b0;
    int request_kind;
    logic [7:0] request_address;
    logic [31:0] request_data;
    logic [3:0] request_strobe;
    int request_order;
    logic [1:0] answer_write;
    logic [31:0] answer_data;
    logic [1:0] answer_read;

    initial begin
        forever begin
            wait (request);
            if (request_kind == WRITE) begin
                serve_write(request_address, request_data, request_strobe, request_order, answer_write);
            end else if (request_kind == READ) begin
                serve_read(request_address, answer_data, answer_read);
            end else begin
                align();
                fork
                    serve_write(request_address, request_data, 4'hF, 0, answer_write);
                    serve_read(request_address, answer_data, answer_read);
                join
            end
            request = 1'b0;
        end
    end

    // Write one register
    task automatic write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                         input int order, output logic [1:0] response);
        request_kind = WRITE;
        request_address = address;
        request_data = data;
        request_strobe = strobe;
        request_order = order;
        request = 1'b1;
        wait (!request);
        response = answer_write;
    endtask

    // Read one register
    task automatic read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response);
        request_kind = READ;
        request_address = address;
        request = 1'b1;
        wait (!request);
        data = answer_data;
        response = answer_read;
    endtask

    // Write and read one register in the same cycle
    task automatic write_and_read(input logic [7:0] address, input logic [31:0] data,
                                  output logic [1:0] write_response, output logic [31:0] read_data,
                                  output logic [1:0] read_response);
        request_kind = WRITE_AND_READ;
        request_address = address;
        request_data = data;
        request = 1'b1;
        wait (!request);
        write_response = answer_write;
        read_data = answer_data;
        read_response = answer_read;
    endtask

    // Track reset as the slave sees it
    int edges = 0;

    always @(posedge lite_clk) begin
        in_reset <= !lite_rst_n;
        edges <= edges + 1;
    end

    // Check the slave side of the handshakes, from the third lite cycle of power-up
    always @(negedge lite_clk) begin
        if (in_reset) begin
            if (edges > 2 && (axil_awready || axil_wready || axil_bvalid || axil_arready || axil_rvalid))
                fail("a ready or valid output is high during the lite reset");
            address_count = 0;
            data_count = 0;
            response_count = 0;
            read_count = 0;
            read_data_count = 0;
            response_waiting = 1'b0;
            read_waiting = 1'b0;
        end else begin

            // Check responses against accepted requests
            if (axil_bvalid && (address_count <= response_count || data_count <= response_count))
                fail("bvalid without an accepted write");
            if (axil_rvalid && read_count <= read_data_count)
                fail("rvalid without an accepted read");

            // Check that a waiting response holds
            if (response_waiting && (!axil_bvalid || axil_bresp != response_held))
                fail("write response changed before bready");
            if (read_waiting && (!axil_rvalid || {axil_rresp, axil_rdata} != read_held))
                fail("read data changed before rready");
            response_waiting = axil_bvalid && !axil_bready;
            response_held = axil_bresp;
            read_waiting = axil_rvalid && !axil_rready;
            read_held = {axil_rresp, axil_rdata};

            // Count the handshakes of the coming edge
            if (axil_awvalid && axil_awready)
                address_count++;
            if (axil_wvalid && axil_wready)
                data_count++;
            if (axil_bvalid && axil_bready)
                response_count++;
            if (axil_arvalid && axil_arready)
                read_count++;
            if (axil_rvalid && axil_rready)
                read_data_count++;
        end
    end

endmodule

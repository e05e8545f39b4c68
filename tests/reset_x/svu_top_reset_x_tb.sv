// Four-state reset testbench
`timescale 1ns/1ps

module svu_top_reset_x_tb;

    // Run lengths in core cycles
    localparam int IDLE_CYCLES = 300;
    localparam int TIMEOUT = 200;

    // Reset lengths
    localparam int POWER_UP_LITE_CYCLES = 4;
    localparam int CORE_ALONE_CYCLES = 2;
    localparam int LITE_ALONE_CYCLES = 2;

    // Lines of detail before the summary
    localparam int REPORT_LIMIT = 20;

    // Registers read after every reset, at offsets 0x00 to 0x24
    localparam int REGISTERS = 10;

    // Checked outputs, data outputs last
    localparam int OUTPUTS = 14;
    localparam int CONTROL_OUTPUTS = 12;
    string names[OUTPUTS];

    // Clocks and resets
    logic core_clk;
    logic lite_clk;
    logic core_rst_n;
    logic lite_rst_n;

    // Fill port
    logic fill_tvalid;
    logic fill_tready;
    logic [255:0] fill_tdata;
    logic fill_tlast;

    // Result port
    logic result_tvalid;
    logic result_tready;
    logic [255:0] result_tdata;
    logic result_tlast;

    // AXI4-Lite port
    logic axil_awvalid;
    logic axil_awready;
    logic [7:0] axil_awaddr;
    logic axil_wvalid;
    logic axil_wready;
    logic [31:0] axil_wdata;
    logic [3:0] axil_wstrb;
    logic axil_bvalid;
    logic axil_bready;
    logic [1:0] axil_bresp;
    logic axil_arvalid;
    logic axil_arready;
    logic [7:0] axil_araddr;
    logic axil_rvalid;
    logic axil_rready;
    logic [31:0] axil_rdata;
    logic [1:0] axil_rresp;
    logic irq;

    // Scan
    logic scan_en;
    logic [34:0] scan_in;
    logic [34:0] scan_out;

    // Run state
    string fault;
    string phase;
    logic checking;
    longint core_cycle;
    longint release_cycle;
    int failures;
    int reported;
    int samples;
    int valid_samples[OUTPUTS];
    int unknown_samples[OUTPUTS];
    logic was_unknown[OUTPUTS];
    longint first_cycle[OUTPUTS];
    longint first_edge[OUTPUTS];
    string first_phase[OUTPUTS];

    svu_top dut (
        .core_clk     (core_clk),
        .lite_clk     (lite_clk),
        .core_rst_n   (core_rst_n),
        .lite_rst_n   (lite_rst_n),
        .fill_tvalid  (fill_tvalid),
        .fill_tready  (fill_tready),
        .fill_tdata   (fill_tdata),
        .fill_tlast   (fill_tlast),
        .result_tvalid(result_tvalid),
        .result_tready(result_tready),
        .result_tdata (result_tdata),
        .result_tlast (result_tlast),
        .axil_awvalid (axil_awvalid),
        .axil_awready (axil_awready),
        .axil_awaddr  (axil_awaddr),
        .axil_wvalid  (axil_wvalid),
        .axil_wready  (axil_wready),
        .axil_wdata   (axil_wdata),
        .axil_wstrb   (axil_wstrb),
        .axil_bvalid  (axil_bvalid),
        .axil_bready  (axil_bready),
        .axil_bresp   (axil_bresp),
        .axil_arvalid (axil_arvalid),
        .axil_arready (axil_arready),
        .axil_araddr  (axil_araddr),
        .axil_rvalid  (axil_rvalid),
        .axil_rready  (axil_rready),
        .axil_rdata   (axil_rdata),
        .axil_rresp   (axil_rresp),
        .irq          (irq),
        .scan_en      (scan_en),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    // Run the core clock at 1 GHz
    initial begin
        core_clk = 1'b0;
        forever #0.5 core_clk = ~core_clk;
    end

    // Divide the core clock, each lite edge 50 ps after a core edge
    initial begin
        lite_clk = 1'b0;
        forever begin
            @(posedge core_clk);
            #0.05;
            lite_clk = ~lite_clk;
        end
    end

    // Count core cycles
    initial core_cycle = 0;

    always @(posedge core_clk)
        core_cycle <= core_cycle + 1;

    // Report progress
    task automatic note(input string message);
        $display("[%0d] %s: %s", core_cycle, phase, message);
    endtask

    // Summarize every output
    task automatic summarize();
        phase = "summary";
        failures = 0;
        for (int index = 0; index < OUTPUTS; index++) begin
            if (unknown_samples[index] > 0) begin
                failures++;
                note($sformatf("%-14s unknown in %0d samples, first at core cycle %0d (edge %0d after the %s release)",
                               names[index], unknown_samples[index], first_cycle[index], first_edge[index],
                               first_phase[index]));
            end else if (index < CONTROL_OUTPUTS) begin
                note($sformatf("%-14s known in every sample", names[index]));
            end else if (valid_samples[index] > 0) begin
                note($sformatf("%-14s known in all %0d samples with its valid high", names[index],
                               valid_samples[index]));
            end else begin
                note($sformatf("%-14s never valid, so not checked", names[index]));
            end
        end
        note($sformatf("%0d samples, %0d outputs unknown", samples, failures));
    endtask

    // Report a failure that ends the run
    task automatic stop(input string reason);
        note(reason);
        summarize();
        $display("RESET-X FAIL");
        $fatal(1, "%s", reason);
    endtask

    // Format a value bit by bit, or in hex when wide
    function automatic string format_value(input logic [255:0] value, input int width);
        string text;

        if (width > 35)
            return $sformatf("%h", value);
        text = "";
        for (int bit_index = width - 1; bit_index >= 0; bit_index--)
            text = {text, $sformatf("%b", value[bit_index])};
        return text;
    endfunction

    // Record one output that holds X or Z, and report each change
    task automatic check_output(input int index, input logic [255:0] value, input int width);
        logic [255:0] mask;
        logic unknown;

        mask = (width == 256) ? '1 : (256'd1 << width) - 256'd1;
        unknown = $isunknown(value & mask);
        valid_samples[index]++;
        if (unknown && unknown_samples[index] == 0) begin
            first_cycle[index] = core_cycle;
            first_edge[index] = core_cycle - release_cycle;
            first_phase[index] = phase;
        end
        if (unknown)
            unknown_samples[index]++;
        if (unknown != was_unknown[index] && reported < REPORT_LIMIT) begin
            if (unknown)
                note($sformatf("%s is unknown (%s) at edge %0d after the release", names[index],
                               format_value(value, width), core_cycle - release_cycle));
            else
                note($sformatf("%s is known again (%s) at edge %0d after the release", names[index],
                               format_value(value, width), core_cycle - release_cycle));
            reported++;
        end
        was_unknown[index] = unknown;
    endtask

    // Sample the outputs in the middle of every core cycle
    always @(negedge core_clk) begin
        if (checking) begin
            samples++;
            check_output(0, fill_tready, 1);
            check_output(1, result_tvalid, 1);
            check_output(2, result_tlast, 1);
            check_output(3, axil_awready, 1);
            check_output(4, axil_wready, 1);
            check_output(5, axil_bvalid, 1);
            check_output(6, axil_bresp, 2);
            check_output(7, axil_arready, 1);
            check_output(8, axil_rvalid, 1);
            check_output(9, axil_rresp, 2);
            check_output(10, irq, 1);
            check_output(11, scan_out, 35);
            if (result_tvalid === 1'b1)
                check_output(12, result_tdata, 256);
            if (axil_rvalid === 1'b1)
                check_output(13, axil_rdata, 32);
        end
    end

    // Wait a number of core cycles
    task automatic wait_core(input int cycles);
        repeat (cycles) @(posedge core_clk);
    endtask

    // Read one register and return its data
    task automatic read_register(input logic [7:0] address, output logic [31:0] data);
        int waited;

        @(posedge lite_clk);
        #0.1;
        axil_arvalid = (fault == "x_arvalid") ? 1'bx : 1'b1;
        axil_araddr = address;

        // Wait for the address handshake
        waited = 0;
        do begin
            @(negedge lite_clk);
            waited++;
            if (waited > TIMEOUT)
                stop($sformatf("no address handshake for the read of 0x%02h", address));
        end while (axil_arready !== 1'b1);
        @(posedge lite_clk);
        #0.1;
        axil_arvalid = (fault == "x_arvalid") ? 1'bx : 1'b0;
        axil_araddr = 8'd0;

        // Wait for the read data
        waited = 0;
        while (axil_rvalid !== 1'b1) begin
            @(negedge lite_clk);
            waited++;
            if (waited > TIMEOUT)
                stop($sformatf("no read data for 0x%02h", address));
        end
        data = axil_rdata;
        @(posedge lite_clk);
    endtask

    // Read every register once
    task automatic read_registers();
        logic [31:0] data;
        string values;

        values = "";
        for (int index = 0; index < REGISTERS; index++) begin
            read_register(8'(4 * index), data);
            values = {values, $sformatf(" %02h=%h", 8'(4 * index), data)};
        end
        note($sformatf("registers read:%s", values));
    endtask

    // Wait while idle, then require the core ready again
    // A unit still in reset would leave the outputs after the release unchecked.
    task automatic idle_until_ready();
        wait_core(IDLE_CYCLES);
        if (fill_tready !== 1'b1)
            stop($sformatf("fill_tready is %b after %0d idle cycles", fill_tready, IDLE_CYCLES));
        note($sformatf("ready after %0d idle cycles", IDLE_CYCLES));
    endtask

    // Note when the core is ready, counted from the edge that samples the release
    logic fill_tready_seen;

    always @(negedge core_clk) begin
        if (checking && fill_tready === 1'b1 && fill_tready_seen !== 1'b1)
            note($sformatf("fill_tready rises at edge %0d after the release", core_cycle - release_cycle));
        fill_tready_seen = fill_tready;
    end

    // Release a reset just after a clock edge
    task automatic release_resets(input bit core, input bit lite);
        #0.2;
        release_cycle = core_cycle + 1;
        if (core)
            core_rst_n = 1'b1;
        if (lite)
            lite_rst_n = 1'b1;
    endtask

    initial begin
        // Select the fault to inject
        if (!$value$plusargs("fault=%s", fault))
            fault = "none";
        if (fault != "none" && fault != "skip_lite_reset" && fault != "x_arvalid")
            $fatal(1, "unknown fault %s", fault);
        phase = "power-up";
        checking = 1'b0;
        release_cycle = 0;
        failures = 0;
        reported = 0;
        samples = 0;
        names = '{"fill_tready", "result_tvalid", "result_tlast", "axil_awready", "axil_wready", "axil_bvalid",
                  "axil_bresp", "axil_arready", "axil_rvalid", "axil_rresp", "irq", "scan_out",
                  "result_tdata", "axil_rdata"};
        foreach (unknown_samples[index]) begin
            valid_samples[index] = 0;
            unknown_samples[index] = 0;
            was_unknown[index] = 1'b0;
            first_cycle[index] = 0;
            first_edge[index] = 0;
            first_phase[index] = "";
        end

        // Drive every input to a known value
        core_rst_n = 1'b0;
        lite_rst_n = (fault == "skip_lite_reset") ? 1'b1 : 1'b0;
        fill_tvalid = 1'b0;
        fill_tdata = '0;
        fill_tlast = 1'b0;
        result_tready = 1'b1;
        axil_awvalid = 1'b0;
        axil_awaddr = 8'd0;
        axil_wvalid = 1'b0;
        axil_wdata = 32'd0;
        axil_wstrb = 4'd0;
        axil_bready = 1'b1;
        axil_arvalid = (fault == "x_arvalid") ? 1'bx : 1'b0;
        axil_araddr = 8'd0;
        axil_rready = 1'b1;
        scan_en = 1'b0;
        scan_in = '0;
        note($sformatf("fault %s", fault));

        // Hold both resets for the power-up time
        repeat (POWER_UP_LITE_CYCLES) @(posedge lite_clk);
        release_resets(1'b1, 1'b1);
        checking = 1'b1;
        note($sformatf("both resets released after %0d lite cycles", POWER_UP_LITE_CYCLES));
        idle_until_ready();
        read_registers();

        // Assert the core reset alone
        phase = "core reset";
        wait_core(50);
        @(posedge core_clk);
        #0.2;
        core_rst_n = 1'b0;
        wait_core(CORE_ALONE_CYCLES);
        release_resets(1'b1, 1'b0);
        note($sformatf("core reset released after %0d core cycles", CORE_ALONE_CYCLES));
        idle_until_ready();
        read_registers();

        // Assert the lite reset alone
        phase = "lite reset";
        wait_core(50);
        @(posedge lite_clk);
        #0.2;
        lite_rst_n = 1'b0;
        repeat (LITE_ALONE_CYCLES) @(posedge lite_clk);
        release_resets(1'b0, 1'b1);
        note($sformatf("lite reset released after %0d lite cycles", LITE_ALONE_CYCLES));
        idle_until_ready();
        read_registers();

        // Summarize every output
        summarize();
        if (failures > 0) begin
            $display("RESET-X FAIL");
            $fatal(1, "%0d outputs unknown after reset", failures);
        end
        $display("RESET-X PASS");
        $finish;
    end

endmodule

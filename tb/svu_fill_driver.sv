// Fill stream driver
`timescale 1ns/1ps

module svu_fill_driver (
    input  logic         core_clk,
    input  longint       core_cycle,
    output logic         fill_tvalid,
    input  logic         fill_tready,
    output logic [255:0] fill_tdata,
    output logic         fill_tlast
);

    localparam longint TIMEOUT = 5000;

    // Percentage of cycles without a beat, set by the test
    int gap_percent;

    // Case in progress, named in a failure
    string label;

    // Cycles of the first and last handshakes of the last call
    longint first_cycle;
    longint last_cycle;
    int accepted_count;

    initial begin
        fill_tvalid = 1'b0;
        fill_tdata = '0;
        fill_tlast = 1'b0;
        gap_percent = 0;
        label = "";
        first_cycle = 0;
        last_cycle = 0;
        accepted_count = 0;
    end

    task automatic fail(input string reason);
        $display("BENCH FAIL fill%s: %s (core cycle %0d)", label == "" ? "" : {", ", label}, reason, core_cycle);
        $fatal(1, "fill: %s", reason);
    endtask

    // Move to the drive point after the next edge unless already there
    task automatic align();
        if (!core_clk)
            step();
    endtask

    // Wait for the next core edge and step past it
    task automatic step();
        @(posedge core_clk);
        #0.2;
    endtask

    // Send beats first to first+count-1, with tlast on the final one if last is set
    task automatic serve(input int first, input int count, input bit last);
        logic accepted;
        longint waited;
        align();
        accepted_count = 0;
        for (int k = 0; k < count; k++) begin

            // Leave random gaps before a beat
            while (gap_percent > 0 && $urandom_range(99) < gap_percent) begin
                fill_tvalid = 1'b0;
                fill_tlast = 1'b0;
                step();
            end

            // Hold the beat until it is taken
            fill_tvalid = 1'b1;
            fill_tdata = packet[first + k];
            fill_tlast = last && (k == count - 1);
            accepted = 1'b0;
            waited = 0;
            while (!accepted) begin
                @(negedge core_clk);
                accepted = fill_tready;
                step();
                waited++;
                if (waited > TIMEOUT)
                    fail($sformatf("beat %0d not taken in %0d cycles", first + k, TIMEOUT));
            end
            if (k == 0)
                first_cycle = core_cycle;
            last_cycle = core_cycle;
            accepted_count++;
        end
        fill_tvalid = 1'b0;
        fill_tdata = '0;
        fill_tlast = 1'b0;
    endtask

    // Requests, served one at a time so that the sending code exists once
    logic request = 1'b0;
    logic [255:0] packet[$];
    int request_first;
    int request_count;
    bit request_last;

    initial begin
        forever begin
            wait (request);
            serve(request_first, request_count, request_last);
            request = 1'b0;
        end
    end

    task automatic send(input logic [255:0] beats[$], input int first, input int count, input bit last);
        packet = beats;
        request_first = first;
        request_count = count;
        request_last = last;
        request = 1'b1;
        wait (!request);
    endtask

endmodule

// Result stream monitor
`timescale 1ns/1ps

module svu_result_monitor (
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  longint       core_cycle,
    input  logic         result_tvalid,
    output logic         result_tready,
    input  logic [255:0] result_tdata,
    input  logic         result_tlast
);

    // Percentage of cycles with tready low, set by the test
    int stall_percent;

    // Case in progress, named in a failure
    string label;

    // Hold tready low while set, or once a packet has this many beats
    logic hold;
    int stop_after;

    // Expected beats in order
    logic [255:0] expected_data[$];
    logic expected_last[$];

    // Counts and handshake cycles
    int beat_count;
    int packet_count;
    int packet_beat;
    longint first_beat_cycle;
    longint last_beat_cycle;

    // Stream stability
    logic core_rst_n_pin;
    logic in_reset;
    logic waiting;
    logic [256:0] held;

    initial begin
        stall_percent = 0;
        label = "";
        hold = 1'b0;
        stop_after = -1;
        result_tready = 1'b0;
        beat_count = 0;
        packet_count = 0;
        packet_beat = 0;
        first_beat_cycle = 0;
        last_beat_cycle = 0;
        core_rst_n_pin = 1'b0;
        in_reset = 1'b1;
        waiting = 1'b0;
        held = '0;
    end

    task automatic fail(input string reason);
        $display("BENCH FAIL result%s: %s (core cycle %0d)", label == "" ? "" : {", ", label}, reason, core_cycle);
        $fatal(1, "result: %s", reason);
    endtask

    // Queue one expected beat
    task automatic expect_beat(input logic [255:0] data, input logic last);
        expected_data.push_back(data);
        expected_last.push_back(last);
    endtask

    // Drop every expected beat
    task automatic clear();
        expected_data.delete();
        expected_last.delete();
        packet_beat = 0;
    endtask

    function automatic int pending();
        return expected_data.size();
    endfunction

    // Drive tready after every edge
    always @(posedge core_clk) begin
        #0.2;
        if (hold || (stop_after >= 0 && packet_beat >= stop_after))
            result_tready = 1'b0;
        else if (stall_percent > 0)
            result_tready = $urandom_range(99) >= stall_percent;
        else
            result_tready = 1'b1;
    end

    // Track reset as the unit sees it, behind its pin register
    // A beat taken at the reset's edge still belongs to its packet.
    always @(posedge core_clk) begin
        core_rst_n_pin <= core_rst_n;
        in_reset <= !core_rst_n_pin;
    end

    // Check every beat
    always @(negedge core_clk) begin
        if (in_reset) begin
            waiting = 1'b0;
        end else begin

            // Check that a waiting beat holds
            if (waiting && (!result_tvalid || {result_tlast, result_tdata} != held))
                fail("beat changed or vanished before tready");
            waiting = result_tvalid && !result_tready;
            held = {result_tlast, result_tdata};

            // Compare a taken beat with the next expected one
            if (result_tvalid && result_tready) begin
                if (expected_data.size() == 0)
                    fail($sformatf("unexpected beat %h last %b", result_tdata, result_tlast));
                if (result_tdata !== expected_data[0] || result_tlast !== expected_last[0]) begin
                    for (int t = 0; t < 8; t++)
                        if (result_tdata[32 * t +: 32] !== expected_data[0][32 * t +: 32])
                            $display("  packet beat %0d word %0d: got %0d expected %0d", packet_beat, t,
                                     $signed(result_tdata[32 * t +: 32]), $signed(expected_data[0][32 * t +: 32]));
                    fail($sformatf("packet beat %0d mismatch, tlast %b expected %b", packet_beat,
                                   result_tlast, expected_last[0]));
                end
                void'(expected_data.pop_front());
                void'(expected_last.pop_front());
                if (packet_beat == 0)
                    first_beat_cycle = core_cycle + 1;
                beat_count++;
                packet_beat++;
                if (result_tlast) begin
                    packet_count++;
                    packet_beat = 0;
                    last_beat_cycle = core_cycle + 1;
                end
            end
        end
    end

endmodule

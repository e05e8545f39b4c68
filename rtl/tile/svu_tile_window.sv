// Activation window

module svu_tile_window #(
    parameter int LANES = 6
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  scan_en,
    input  logic                  clear,
    input  logic                  write,
    input  logic [127:0]          write_data,
    input  logic [LANES-1:0]      passed,
    output logic [3:0][127:0]     slot,
    output logic [7:0]            base,
    output logic [2:0]            count,
    output logic                  room
);

    logic [1:0]       write_slot;
    logic [3:0]       slot_clk;
    logic             drop;
    logic [7:0]       base_next;
    logic [2:0]       count_keep [2];
    logic [2:0]       count_drop [2];

    // Drop the base chunk once every lane cursor has passed it
    assign drop = (count != 3'd0) && (&passed);

    // Prepare the next base and count ahead of the late drop decision
    assign base_next = base + 8'd1;
    assign count_keep[0] = count;
    assign count_keep[1] = count + 3'd1;
    assign count_drop[0] = count - 3'd1;
    assign count_drop[1] = count;

    // Write the received chunk behind the held chunks
    assign write_slot = base[1:0] + count[1:0];

    for (genvar index = 0; index < 4; index++) begin : g_slot
        svu_clock_gate u_slot_gate (
            .clk      (clk),
            .enable   (write && write_slot == 2'(index)),
            .scan_en  (scan_en),
            .gated_clk(slot_clk[index])
        );

        logic [127:0] slot_q;

        always_ff @(posedge slot_clk[index]) begin
            slot_q <= write_data;
        end

        assign slot[index] = slot_q;
    end

    // Track the base chunk and the held count
    always_ff @(posedge clk) begin
        if (!rst_n || clear) begin
            base <= '0;
            count <= '0;
        end else begin
            if (drop) begin
                base <= base_next;
            end
            count <= drop ? count_drop[write] : count_keep[write];
        end
    end

    assign room = count != 3'd4;

endmodule

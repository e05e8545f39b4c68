// Tile scheduler

module svu_tile_scheduler #(
    parameter int LANES = 6
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  clear,
    input  logic [LANES-1:0]      head_valid,
    input  logic [LANES-1:0][9:0] head_column,
    input  logic [LANES-1:0]      second_valid,
    input  logic [LANES-1:0][9:0] second_column,
    input  logic [7:0]            window_base,
    input  logic [2:0]            window_count,
    output logic [LANES-1:0]      issue,
    output logic [LANES-1:0]      issue_valid,
    output logic [LANES-1:0][4:0] issue_column,
    output logic [31:0]           setting_stage0,
    output logic [31:0]           setting_stage1
);

    // S1 eligibility and conflict snapshot
    logic [LANES-1:0]                       head_eligible;
    logic [LANES-1:0]                       second_eligible;
    logic [LANES-1:0]                       head_eligible_q;
    logic [LANES-1:0]                       second_eligible_q;

    // S2 pick state
    logic [LANES-1:0]                       pointer_q;
    logic [LANES-1:0]                       effective_eligible;
    logic [LANES-1:0][LANES-1:0]            effective_conflict;
    logic [LANES-1:0][LANES-1:0]            rotation_pick;
    logic [LANES-1:0][LANES-1:0]            rotation_issue;
    logic [LANES-1:0][4:0]                  head_low;
    logic [31:0]                            setting_stage0_next;
    logic [31:0]                            setting_stage1_next;

    // Check window membership of a chunk
    function automatic logic in_window(input logic [6:0] chunk, input logic [7:0] base, input logic [2:0] count);
        logic [7:0] offset;
        offset = {1'b0, chunk} - base;
        return (offset[7:3] == 5'd0) && (offset[2:0] < count);
    endfunction

    // Check two butterfly requests of rows with equal parity
    // Rows that differ in bit 0 never share a node, so only equal parity is checked.
    function automatic logic conflict(input logic [4:0] first, input logic [4:0] second, input logic rows_share_stage1);
        logic differ;
        logic share_stage0;
        logic share_stage1;
        differ = first != second;
        share_stage0 = first[4:1] == second[4:1];
        share_stage1 = rows_share_stage1 && (first[4:2] == second[4:2]);
        return differ && (share_stage0 || share_stage1);
    endfunction

    for (genvar lane = 0; lane < LANES; lane++) begin : g_candidate
        // Find eligible candidates
        assign head_eligible[lane] = head_valid[lane] && in_window(head_column[lane][9:3], window_base, window_count);
        assign second_eligible[lane] = second_valid[lane] && in_window(second_column[lane][9:3], window_base, window_count);

        // Select the effective candidate
        // The snapshot is one cycle old, so a lane issued last cycle offers its second entry.
        assign effective_eligible[lane] = issue_valid[lane] ? second_eligible_q[lane] : head_eligible_q[lane];

        assign head_low[lane] = head_column[lane][4:0];
    end

    // Find conflicts between candidates of lanes with equal parity
    for (genvar first = 0; first < LANES; first++) begin : g_first
        for (genvar second = 0; second < LANES; second++) begin : g_second
            if (first < second && (first % 2) == (second % 2)) begin : g_pair
                logic [3:0] pair_conflict;
                logic [3:0] pair_conflict_q;

                assign pair_conflict[0] = conflict(head_column[first][4:0], head_column[second][4:0], (first % 4) == (second % 4));
                assign pair_conflict[1] = conflict(head_column[first][4:0], second_column[second][4:0], (first % 4) == (second % 4));
                assign pair_conflict[2] = conflict(second_column[first][4:0], head_column[second][4:0], (first % 4) == (second % 4));
                assign pair_conflict[3] = conflict(second_column[first][4:0], second_column[second][4:0], (first % 4) == (second % 4));

                always_ff @(posedge clk) begin
                    pair_conflict_q <= pair_conflict;
                end

                assign effective_conflict[first][second] = pair_conflict_q[{issue_valid[first], issue_valid[second]}];
            end else if (first > second && (first % 2) == (second % 2)) begin : g_mirror
                assign effective_conflict[first][second] = effective_conflict[second][first];
            end else begin : g_free
                assign effective_conflict[first][second] = 1'b0;
            end
        end
    end

    // Register the S1 snapshot
    always_ff @(posedge clk) begin
        if (!rst_n || clear) begin
            head_eligible_q <= '0;
            second_eligible_q <= '0;
        end else begin
            head_eligible_q <= head_eligible;
            second_eligible_q <= second_eligible;
        end
    end

    // Pick greedily for every priority rotation
    // Lanes are taken in order from the rotation start, and each takes its candidate
    // unless it conflicts with a pick made earlier in the same pass.
    for (genvar start = 0; start < LANES; start++) begin : g_rotation
        for (genvar step = 0; step < LANES; step++) begin : g_step
            logic [LANES-1:0] blocked_by;

            for (genvar earlier = 0; earlier < LANES; earlier++) begin : g_earlier
                if (earlier < step) begin : g_before
                    assign blocked_by[earlier] = rotation_pick[start][(start + earlier) % LANES] && effective_conflict[(start + step) % LANES][(start + earlier) % LANES];
                end else begin : g_after
                    assign blocked_by[earlier] = 1'b0;
                end
            end

            assign rotation_pick[start][(start + step) % LANES] = effective_eligible[(start + step) % LANES] && !(|blocked_by);
        end

        assign rotation_issue[start] = pointer_q[start] ? rotation_pick[start] : '0;
    end

    // Select the rotation of the priority pointer
    always_comb begin
        issue = '0;
        for (int start = 0; start < LANES; start++) begin
            issue = issue | rotation_issue[start];
        end
    end

    // Set switches of the shared stages
    // A node of stage 0 or 1 can carry requests of several lanes, which all agree on its setting.
    for (genvar position = 0; position < 32; position++) begin : g_position
        logic [LANES-1:0] stage0_request;
        logic [LANES-1:0] stage1_request;

        for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
            if ((lane % 2) == (position % 2)) begin : g_stage0
                assign stage0_request[lane] = issue[lane] && (head_column[lane][4:1] == 4'(position / 2)) && (head_column[lane][0] != ((position % 2) == 1));
            end else begin : g_stage0_unused
                assign stage0_request[lane] = 1'b0;
            end
            if ((lane % 4) == (position % 4)) begin : g_stage1
                assign stage1_request[lane] = issue[lane] && (head_column[lane][4:2] == 3'(position / 4)) && (head_column[lane][1] != (((position / 2) % 2) == 1));
            end else begin : g_stage1_unused
                assign stage1_request[lane] = 1'b0;
            end
        end

        assign setting_stage0_next[position] = |stage0_request;
        assign setting_stage1_next[position] = |stage1_request;
    end

    // Register the picks
    always_ff @(posedge clk) begin
        if (!rst_n || clear) begin
            issue_valid <= '0;
        end else begin
            issue_valid <= issue;
        end
    end

    always_ff @(posedge clk) begin
        issue_column <= head_low;
        setting_stage0 <= setting_stage0_next;
        setting_stage1 <= setting_stage1_next;
    end

    // Rotate the priority pointer from lane 0 at every product start
    always_ff @(posedge clk) begin
        if (!rst_n || clear) begin
            pointer_q <= LANES'(1);
        end else begin
            pointer_q <= {pointer_q[LANES-2:0], pointer_q[LANES-1]};
        end
    end

endmodule

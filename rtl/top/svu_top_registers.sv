// AXI4-Lite registers

module svu_top_registers (
    input  logic        lite_clk,
    input  logic        lite_rst_n,

    input  logic        axil_awvalid,
    output logic        axil_awready,
    input  logic [7:0]  axil_awaddr,
    input  logic        axil_wvalid,
    output logic        axil_wready,
    input  logic [31:0] axil_wdata,
    input  logic [3:0]  axil_wstrb,
    output logic        axil_bvalid,
    input  logic        axil_bready,
    output logic [1:0]  axil_bresp,
    input  logic        axil_arvalid,
    output logic        axil_arready,
    input  logic [7:0]  axil_araddr,
    output logic        axil_rvalid,
    input  logic        axil_rready,
    output logic [31:0] axil_rdata,
    output logic [1:0]  axil_rresp,
    output logic        irq,

    output logic        lite_active,
    output logic        start_accept,
    output logic        start_pulse,
    output logic [5:0]  column_segments,
    output logic [8:0]  stream_rows,
    output logic        act_select,
    output logic [1:0]  fill_target,
    output logic [7:0]  fill_address,

    input  logic        core_ready,
    input  logic        core_busy,
    input  logic        done_toggle,
    input  logic        abort_toggle,
    input  logic [31:0] last_cycles,
    input  logic [31:0] product_count
);

    // Register offsets in words
    localparam logic [5:0] CONTROL = 6'h00;
    localparam logic [5:0] STATUS = 6'h01;
    localparam logic [5:0] IRQ_ENABLE = 6'h02;
    localparam logic [5:0] COLUMNS = 6'h03;
    localparam logic [5:0] STREAM_ROWS = 6'h04;
    localparam logic [5:0] ACT_SELECT = 6'h05;
    localparam logic [5:0] FILL_TARGET = 6'h06;
    localparam logic [5:0] FILL_ADDR = 6'h07;
    localparam logic [5:0] LAST_CYCLES = 6'h08;
    localparam logic [5:0] PRODUCT_COUNT = 6'h09;

    // Parameters
    logic [10:0] columns;

    assign column_segments = columns[10:5];

    // Write channel state
    logic        write_address_held;
    logic [5:0]  write_index;
    logic        write_data_held;
    logic [10:0] write_data;
    logic [1:0]  write_strobe;
    logic        write_error;

    // Read channel state
    logic        read_address_held;
    logic [5:0]  read_index;
    logic        read_error;

    // Status
    logic        start_pending;
    logic        status_done;
    logic        status_aborted;
    logic        status_error;
    logic [2:0]  irq_enable;
    logic        done_seen;
    logic        abort_seen;

    // Handshakes
    logic write_address_take;
    logic write_data_take;
    logic read_address_take;
    logic write_execute;
    logic read_execute;
    logic write_address_held_next;
    logic write_data_held_next;
    logic write_response_next;
    logic read_address_held_next;
    logic read_response_next;

    assign write_address_take = axil_awvalid && axil_awready;
    assign write_data_take = axil_wvalid && axil_wready;
    assign read_address_take = axil_arvalid && axil_arready;
    assign write_execute = write_address_held && write_data_held;
    assign read_execute = read_address_held;

    assign write_address_held_next = write_address_take || (write_address_held && !write_execute);
    assign write_data_held_next = write_data_take || (write_data_held && !write_execute);
    assign write_response_next = write_execute || (axil_bvalid && !axil_bready);
    assign read_address_held_next = read_address_take || (read_address_held && !read_execute);
    assign read_response_next = read_execute || (axil_rvalid && !axil_rready);

    // Decode the write
    logic write_mapped;
    logic busy;
    logic columns_legal;
    logic rows_legal;
    logic start_request;
    logic start_illegal;
    logic status_clear;
    logic core_done;
    logic core_abort;
    logic [2:0] status_sticky;

    assign write_mapped = write_index <= PRODUCT_COUNT;
    assign busy = start_pending || core_busy;
    assign columns_legal = columns[4:0] == 5'd0 && columns >= 11'd32 && columns <= 11'd1024;
    assign rows_legal = stream_rows >= 9'd1 && stream_rows <= 9'd256;
    assign start_request = write_execute && write_index == CONTROL && write_strobe[0] && write_data[0];
    assign start_accept = start_request && core_ready && !busy && columns_legal && rows_legal;
    assign start_illegal = start_request && core_ready && !busy && !(columns_legal && rows_legal);
    assign status_clear = write_execute && write_index == STATUS && write_strobe[1];
    assign core_done = done_toggle != done_seen;
    assign core_abort = abort_toggle != abort_seen;
    assign status_sticky = {status_error, status_aborted, status_done};

    // Ignore the byte offset and the bytes that hold no register bit
    logic unused_write;

    assign unused_write = ^{axil_awaddr[1:0], axil_araddr[1:0], axil_wdata[31:11], axil_wstrb[3:2]};

    // Mark the lite domain out of reset for the core
    always_ff @(posedge lite_clk) begin
        lite_active <= lite_rst_n;
    end

    // Accept write address and data in either order
    always_ff @(posedge lite_clk) begin
        if (!lite_rst_n) begin
            write_address_held <= 1'b0;
            write_data_held <= 1'b0;
            axil_awready <= 1'b0;
            axil_wready <= 1'b0;
            axil_bvalid <= 1'b0;
        end else begin
            write_address_held <= write_address_held_next;
            write_data_held <= write_data_held_next;
            axil_awready <= !write_address_held_next && !write_response_next;
            axil_wready <= !write_data_held_next && !write_response_next;
            axil_bvalid <= write_response_next;
        end
    end

    always_ff @(posedge lite_clk) begin
        if (write_address_take) begin
            write_index <= axil_awaddr[7:2];
        end
    end

    always_ff @(posedge lite_clk) begin
        if (write_data_take) begin
            write_data <= axil_wdata[10:0];
            write_strobe <= axil_wstrb[1:0];
        end
    end

    // Answer with SLVERR for an unmapped address or a refused start
    always_ff @(posedge lite_clk) begin
        if (!lite_rst_n) begin
            write_error <= 1'b0;
        end else if (write_execute) begin
            write_error <= !write_mapped || (start_request && !start_accept);
        end
    end

    assign axil_bresp = {write_error, 1'b0};

    // Write the parameters
    always_ff @(posedge lite_clk) begin
        if (!lite_rst_n) begin
            irq_enable <= 3'd0;
            columns <= 11'd0;
            stream_rows <= 9'd0;
            act_select <= 1'b0;
            fill_target <= 2'd0;
            fill_address <= 8'd0;
        end else if (write_execute) begin
            if (write_index == IRQ_ENABLE && write_strobe[1]) begin
                irq_enable <= write_data[10:8];
            end
            if (write_index == COLUMNS && write_strobe[0]) begin
                columns[7:0] <= write_data[7:0];
            end
            if (write_index == COLUMNS && write_strobe[1]) begin
                columns[10:8] <= write_data[10:8];
            end
            if (write_index == STREAM_ROWS && write_strobe[0]) begin
                stream_rows[7:0] <= write_data[7:0];
            end
            if (write_index == STREAM_ROWS && write_strobe[1]) begin
                stream_rows[8] <= write_data[8];
            end
            if (write_index == ACT_SELECT && write_strobe[0]) begin
                act_select <= write_data[0];
            end
            if (write_index == FILL_TARGET && write_strobe[0]) begin
                fill_target <= write_data[1:0];
            end
            if (write_index == FILL_ADDR && write_strobe[0]) begin
                fill_address <= write_data[7:0];
            end
        end
    end

    // Send an accepted start to the core as a one-cycle pulse
    always_ff @(posedge lite_clk) begin
        if (!lite_rst_n) begin
            start_pulse <= 1'b0;
        end else begin
            start_pulse <= start_accept;
        end
    end

    // Hold busy until the core shows its own busy
    // A start that a core reset catches before the core takes it ends here,
    // as an aborted product.
    always_ff @(posedge lite_clk) begin
        if (!lite_rst_n) begin
            start_pending <= 1'b0;
        end else begin
            start_pending <= start_accept || (start_pending && !core_busy && core_ready);
        end
    end

    // Follow the core event toggles, also during the reset
    always_ff @(posedge lite_clk) begin
        done_seen <= done_toggle;
        abort_seen <= abort_toggle;
    end

    // Set the sticky bits, a new event winning over a clear
    always_ff @(posedge lite_clk) begin
        if (!lite_rst_n) begin
            status_done <= 1'b0;
            status_aborted <= 1'b0;
            status_error <= 1'b0;
        end else begin
            status_done <= core_done || (status_done && !(status_clear && write_data[8]));
            status_aborted <= core_abort || (start_pending && !core_ready) || (status_aborted && !(status_clear && write_data[9]));
            status_error <= start_illegal || (status_error && !(status_clear && write_data[10]));
        end
    end

    // Raise the interrupt
    always_ff @(posedge lite_clk) begin
        if (!lite_rst_n) begin
            irq <= 1'b0;
        end else begin
            irq <= |(status_sticky & irq_enable);
        end
    end

    // Accept one read at a time
    always_ff @(posedge lite_clk) begin
        if (!lite_rst_n) begin
            read_address_held <= 1'b0;
            axil_arready <= 1'b0;
            axil_rvalid <= 1'b0;
        end else begin
            read_address_held <= read_address_held_next;
            axil_arready <= !read_address_held_next && !read_response_next;
            axil_rvalid <= read_response_next;
        end
    end

    always_ff @(posedge lite_clk) begin
        if (read_address_take) begin
            read_index <= axil_araddr[7:2];
        end
    end

    // Select the read data
    logic [31:0] read_value;

    always_comb begin
        case (read_index)
            STATUS: read_value = {21'd0, status_sticky, 6'd0, core_ready, busy};
            IRQ_ENABLE: read_value = {21'd0, irq_enable, 8'd0};
            COLUMNS: read_value = {21'd0, columns};
            STREAM_ROWS: read_value = {23'd0, stream_rows};
            ACT_SELECT: read_value = {31'd0, act_select};
            FILL_TARGET: read_value = {30'd0, fill_target};
            FILL_ADDR: read_value = {24'd0, fill_address};
            LAST_CYCLES: read_value = last_cycles;
            PRODUCT_COUNT: read_value = product_count;
            default: read_value = 32'd0;
        endcase
    end

    always_ff @(posedge lite_clk) begin
        if (read_execute) begin
            axil_rdata <= read_value;
        end
    end

    always_ff @(posedge lite_clk) begin
        if (!lite_rst_n) begin
            read_error <= 1'b0;
        end else if (read_execute) begin
            read_error <= read_index > PRODUCT_COUNT;
        end
    end

    assign axil_rresp = {read_error, 1'b0};

endmodule

// Vector unit testbench
`timescale 1ns/1ps

module svu_top_tb;

    // Register map
    localparam logic [7:0] CONTROL = 8'h00;
    localparam logic [7:0] STATUS = 8'h04;
    localparam logic [7:0] IRQ_ENABLE = 8'h08;
    localparam logic [7:0] COLUMNS = 8'h0C;
    localparam logic [7:0] STREAM_ROWS = 8'h10;
    localparam logic [7:0] ACT_SELECT = 8'h14;
    localparam logic [7:0] FILL_TARGET = 8'h18;
    localparam logic [7:0] FILL_ADDR = 8'h1C;
    localparam logic [7:0] LAST_CYCLES = 8'h20;
    localparam logic [7:0] PRODUCT_COUNT = 8'h24;

    // Status bits
    localparam int BUSY = 0;
    localparam int CORE_READY = 1;
    localparam int DONE = 8;
    localparam int ABORTED = 9;
    localparam int ERROR = 10;

    // Responses
    localparam logic [1:0] OKAY = 2'b00;
    localparam logic [1:0] SLVERR = 2'b10;

    // Fill targets
    localparam int WEIGHTS = 0;
    localparam int BUFFER0 = 1;
    localparam int BUFFER1 = 2;
    localparam int DISCARD = 3;

    // Sizes that follow from the lane count
    localparam int LANES = 6;
    localparam int ROWS = 8 * LANES;
    localparam int BEATS = 2 * LANES;
    localparam int SLOT_BITS = 96 / LANES;
    localparam longint TIMEOUT = 5000;

    // Run selection
    string test_name;
    int seed;
    longint watchdog_cycles;

    // Clocks and resets
    real period_ns;
    logic core_clk;
    logic lite_clk;
    logic core_rst_n;
    logic lite_rst_n;
    longint core_cycle = 0;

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

    // Interrupt and scan
    logic irq;
    logic scan_en;
    logic [34:0] scan_in;
    logic [34:0] scan_out;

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

    svu_axil_master u_axil (
        .lite_clk    (lite_clk),
        .lite_rst_n  (lite_rst_n),
        .core_cycle  (core_cycle),
        .axil_awvalid(axil_awvalid),
        .axil_awready(axil_awready),
        .axil_awaddr (axil_awaddr),
        .axil_wvalid (axil_wvalid),
        .axil_wready (axil_wready),
        .axil_wdata  (axil_wdata),
        .axil_wstrb  (axil_wstrb),
        .axil_bvalid (axil_bvalid),
        .axil_bready (axil_bready),
        .axil_bresp  (axil_bresp),
        .axil_arvalid(axil_arvalid),
        .axil_arready(axil_arready),
        .axil_araddr (axil_araddr),
        .axil_rvalid (axil_rvalid),
        .axil_rready (axil_rready),
        .axil_rdata  (axil_rdata),
        .axil_rresp  (axil_rresp)
    );

    svu_fill_driver u_fill (
        .core_clk   (core_clk),
        .core_cycle (core_cycle),
        .fill_tvalid(fill_tvalid),
        .fill_tready(fill_tready),
        .fill_tdata (fill_tdata),
        .fill_tlast (fill_tlast)
    );

    svu_result_monitor u_result (
        .core_clk     (core_clk),
        .core_rst_n   (core_rst_n),
        .core_cycle   (core_cycle),
        .result_tvalid(result_tvalid),
        .result_tready(result_tready),
        .result_tdata (result_tdata),
        .result_tlast (result_tlast)
    );

    // Hold scan in functional mode
    assign scan_en = 1'b0;
    assign scan_in = '0;

    // Generate the core clock
    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 1.0;
        core_clk = 1'b0;
        forever #(period_ns / 2.0) core_clk = ~core_clk;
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
    always @(posedge core_clk)
        core_cycle <= core_cycle + 1;

    // Report a failure and stop
    string case_label = "";

    task automatic fail(input string reason);
        $display("BENCH FAIL %s%s: %s (core cycle %0d)", test_name, case_label == "" ? "" : {", ", case_label}, reason,
                 core_cycle);
        $fatal(1, "%s", reason);
    endtask

    // Report progress
    task automatic note(input string message);
        $display("[%0d] %s: %s", core_cycle, test_name, message);
    endtask

    // Name the case in progress in every failure message
    task automatic label_case(input string label);
        case_label = label;
        u_result.label = label;
        u_fill.label = label;
        u_axil.label = label;
        if (label != "")
            note(label);
    endtask

    // Stop a run that hangs
    always @(posedge core_clk)
        if (watchdog_cycles > 0 && core_cycle > watchdog_cycles)
            fail($sformatf("watchdog expired after %0d core cycles", watchdog_cycles));

    // Reset windows as the unit sees them
    // The unit registers core_rst_n at its pin and acts on that copy, so the core window opens and closes
    // one edge after the port's level.
    logic core_rst_n_pin = 1'b0;
    int core_quiet = 3;
    logic lite_in_reset = 1'b1;
    logic [1:0] lite_reset_delayed = 2'b11;

    always @(posedge core_clk) begin
        core_rst_n_pin <= core_rst_n;
        if (!core_rst_n_pin)
            core_quiet <= 3;
        else if (core_quiet > 0)
            core_quiet <= core_quiet - 1;
        lite_reset_delayed <= {lite_reset_delayed[0], lite_in_reset};
    end

    always @(posedge lite_clk)
        lite_in_reset <= !lite_rst_n;

    // Check that no stream port accepts a transfer in reset
    always @(negedge core_clk) begin

        // The unit registers its resets behind the core pin register, so outputs are judged from the fifth
        // cycle of power-up
        if (core_cycle >= 5 && core_quiet > 0 && (fill_tready || result_tvalid))
            fail($sformatf("fill_tready %b result_tvalid %b while the core is in reset", fill_tready, result_tvalid));
        if (core_cycle >= 5 && lite_reset_delayed[0] && fill_tready)
            fail("fill_tready high from the first core edge after the lite reset was sampled");
    end

    // Edges since the first core edge that samples core_rst_n high
    // The Interface document fixes the rise of fill_tready at the 27th such edge, one more than the units
    // alone give because of the pin register. The reset stretch inside the unit is seen at the ports only
    // through this delay. The count goes one edge further, to where edge 27 is judged.
    localparam int READY_EDGES = 27;
    int release_edges = READY_EDGES + 2;
    int releases_timed = 0;
    int releases_held = 0;

    always @(posedge core_clk) begin
        if (!core_rst_n)
            release_edges <= -1;
        else if (release_edges <= READY_EDGES + 1)
            release_edges <= release_edges + 1;
    end

    // Writes and registers as seen at the AXI4-Lite port
    logic [7:0] written_address;
    logic [31:0] written_data;
    logic [3:0] written_strobe;
    logic [1:0] fill_target_seen = WEIGHTS;
    logic act_select_seen = 1'b0;
    logic response_before = 1'b0;

    // Start answered OKAY since the last release
    logic start_answered = 1'b0;
    int hold_edge;
    logic hold_buffer;

    // Fill packet open at the port
    logic fill_open = 1'b0;

    // Fill beats in the fill unit, by the edges at which it writes them
    // The unit takes a packet's target when its first beat is offered. Beats of every target queue in one
    // unit, so a beat to one memory can wait for the words of a beat to another.
    logic first_offered = 1'b0;
    logic [1:0] packet_target = WEIGHTS;
    longint unit_free_edge = 0;
    longint first_write_edge;
    longint last_write_edge;
    longint memory_written_edge [3] = '{0, 0, 0};

    // Begin edge of the product of the last accepted start
    longint begin_nominal = -1;
    longint begin_expected = -1;

    function automatic longint later(input longint first, input longint second);
        return first > second ? first : second;
    endfunction

    // Port state at edge 27
    logic ready_at_edge;
    logic lite_at_edge;
    logic open_at_edge;
    logic [1:0] target_at_edge;
    logic held;

    // Check the rise of fill_tready after each release
    // A start answered OKAY holds fill_tready low from the core edge before its write response when no
    // packet is open and FILL_TARGET names the weight image or the buffer that the start copied. Such a
    // response can rise as late as edge 28, so edge 27 is sampled and then judged at edge 28.
    always @(negedge core_clk) begin
        if (release_edges >= 0 && release_edges < READY_EDGES && fill_tready)
            fail($sformatf("fill_tready rose %0d core edges after the release of core_rst_n, expected %0d",
                           release_edges, READY_EDGES));

        // Sample edge 27 ahead of the updates below
        if (release_edges == READY_EDGES) begin
            ready_at_edge = fill_tready;
            lite_at_edge = !lite_reset_delayed[0];
            open_at_edge = fill_open;
            target_at_edge = fill_target_seen;
        end

        // Follow the registers and note an accepted start
        if (lite_in_reset) begin
            fill_target_seen = WEIGHTS;
            act_select_seen = 1'b0;
        end else if (axil_bvalid && !response_before && axil_bresp == OKAY) begin
            if (written_address[7:2] == FILL_TARGET[7:2] && written_strobe[0])
                fill_target_seen = written_data[1:0];
            if (written_address[7:2] == ACT_SELECT[7:2] && written_strobe[0])
                act_select_seen = written_data[0];
            if (written_address[7:2] == CONTROL[7:2] && written_strobe[0] && written_data[0]) begin
                start_answered = 1'b1;
                hold_edge = release_edges - 1;
                hold_buffer = act_select_seen;

                // The response rises two core edges after the later handshake, and the product begins two
                // edges after that unless it waits for the fill unit
                begin_nominal = core_cycle + 2;
            end
        end
        response_before = axil_bvalid;

        // Forget a start that the reset dropped
        if (release_edges == -1)
            start_answered = 1'b0;

        // Judge edge 27
        if (release_edges == READY_EDGES + 1 && lite_at_edge) begin
            held = start_answered && !open_at_edge
                   && (target_at_edge == WEIGHTS || target_at_edge == BUFFER0 + hold_buffer);
            if (held && ready_at_edge)
                fail($sformatf("fill_tready high at edge %0d, held low from edge %0d by the START answered at edge %0d",
                               READY_EDGES, hold_edge, hold_edge + 1));
            if (!held && !ready_at_edge)
                fail($sformatf("fill_tready still low %0d core edges after the release of core_rst_n", READY_EDGES));
            if (held) begin
                note($sformatf("fill_tready held low at edge %0d by the start answered at edge %0d", READY_EDGES,
                               hold_edge + 1));
                releases_held++;
            end
            releases_timed++;
        end

        // Take a packet's target when its first beat is offered
        if (fill_tvalid && !fill_open && !first_offered) begin
            packet_target = fill_target_seen;
            first_offered = 1'b1;
        end

        // Place the writes of an accepted beat
        // A beat is written from the second edge after its handshake, or from the edge after the unit has
        // written the beat ahead of it. An activation beat takes four edges, one a word, and a beat that
        // writes nothing still takes its edge.
        if (fill_tvalid && fill_tready) begin
            first_write_edge = later(core_cycle + 3, unit_free_edge);
            last_write_edge = first_write_edge + (packet_target == BUFFER0 || packet_target == BUFFER1 ? 3 : 0);
            unit_free_edge = last_write_edge + 1;
            if (packet_target != DISCARD)
                memory_written_edge[packet_target] = last_write_edge;
            first_offered = 1'b0;
        end

        // Predict the begin at its nominal edge from the beats taken by then
        if (core_cycle + 1 == begin_nominal)
            begin_expected = later(begin_nominal, later(memory_written_edge[WEIGHTS],
                                                        memory_written_edge[BUFFER0 + hold_buffer]));

        // Open a packet at its first handshake and close it at its last
        // Only both resets together forget an open packet.
        if (!core_rst_n && !lite_rst_n)
            fill_open = 1'b0;
        else if (fill_tvalid && fill_tready)
            fill_open = !fill_tlast;
    end

    // Core cycle at the drive point after edge 0 of the last release and after the last reset's edge
    // The reset's edge is the one after the edge that first samples core_rst_n low, where the pin
    // register's output reaches the units.
    longint edge_zero_cycle = 0;
    longint reset_edge_cycle = 0;

    always @(posedge core_clk) begin
        if (core_rst_n && release_edges == -1)
            edge_zero_cycle <= core_cycle + 1;
        if (!core_rst_n && release_edges != -1)
            reset_edge_cycle <= core_cycle + 2;
    end

    // Response latency of the AXI4-Lite port in lite cycles
    // A response rises at the first lite edge after the handshake that completes its request.
    localparam int RESPONSE_LATENCY = 1;
    longint lite_edges = 0;
    longint read_taken_edge = -1;
    longint address_taken_edge = -1;
    longint data_taken_edge = -1;
    longint write_taken_edge;
    logic read_valid_before = 1'b0;
    logic write_valid_before = 1'b0;
    int reads_timed = 0;
    int writes_timed = 0;

    always @(posedge lite_clk)
        lite_edges <= lite_edges + 1;

    // Number the coming edge's handshakes and check the edge at which each response rose
    always @(negedge lite_clk) begin
        if (lite_in_reset) begin
            read_taken_edge = -1;
            address_taken_edge = -1;
            data_taken_edge = -1;
        end else begin
            if (axil_rvalid && !read_valid_before) begin
                if (lite_edges - read_taken_edge != RESPONSE_LATENCY)
                    fail($sformatf("rvalid rose %0d lite cycles after the read address handshake, expected %0d",
                                   lite_edges - read_taken_edge, RESPONSE_LATENCY));
                reads_timed++;
            end
            if (axil_bvalid && !write_valid_before) begin
                write_taken_edge = address_taken_edge > data_taken_edge ? address_taken_edge : data_taken_edge;
                if (lite_edges - write_taken_edge != RESPONSE_LATENCY)
                    fail($sformatf("bvalid rose %0d lite cycles after the later write handshake, expected %0d",
                                   lite_edges - write_taken_edge, RESPONSE_LATENCY));
                writes_timed++;
            end
            if (axil_arvalid && axil_arready)
                read_taken_edge = lite_edges + 1;
            if (axil_awvalid && axil_awready) begin
                address_taken_edge = lite_edges + 1;
                written_address = axil_awaddr;
            end
            if (axil_wvalid && axil_wready) begin
                data_taken_edge = lite_edges + 1;
                written_data = axil_wdata;
                written_strobe = axil_wstrb;
            end
        end
        read_valid_before = axil_rvalid;
        write_valid_before = axil_bvalid;
    end

    // Clock steps
    task automatic core_step();
        @(posedge core_clk);
        #0.2;
    endtask

    task automatic core_wait(input int cycles);
        repeat (cycles) core_step();
    endtask

    task automatic lite_step();
        u_axil.step();
    endtask

    task automatic lite_wait(input int cycles);
        repeat (cycles) u_axil.step();
    endtask

    // Register operations, served in one process so that their code exists once
    localparam int OPERATION_WRITE = 0;
    localparam int OPERATION_READ = 1;
    localparam int OPERATION_EXPECT = 2;
    logic operation_request = 1'b0;
    int operation_kind;
    logic [7:0] operation_address;
    logic [31:0] operation_data;
    logic [31:0] operation_mask;
    logic [3:0] operation_strobe;
    int operation_order;
    logic [1:0] operation_response;
    logic [31:0] operation_result;

    initial begin
        logic [1:0] response;
        forever begin
            wait (operation_request);
            if (operation_kind == OPERATION_WRITE) begin
                u_axil.write(operation_address, operation_data, operation_strobe,
                             operation_order < 0 ? $urandom_range(2) : operation_order, response);
                if (response != operation_response)
                    fail($sformatf("write of 0x%08h strobe %b to 0x%02h answered %0d, expected %0d", operation_data,
                                   operation_strobe, operation_address, response, operation_response));
            end else begin
                u_axil.read(operation_address, operation_result, response);
                if (response != OKAY)
                    fail($sformatf("read of 0x%02h answered %0d", operation_address, response));
                if (operation_kind == OPERATION_EXPECT && (operation_result & operation_mask) != (operation_data & operation_mask))
                    fail($sformatf("register 0x%02h reads 0x%08h, expected 0x%08h under mask 0x%08h", operation_address,
                                   operation_result, operation_data, operation_mask));
            end
            operation_request = 1'b0;
        end
    end

    task automatic write_expect(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                input int order, input logic [1:0] expected);
        operation_kind = OPERATION_WRITE;
        operation_address = address;
        operation_data = data;
        operation_strobe = strobe;
        operation_order = order;
        operation_response = expected;
        operation_request = 1'b1;
        wait (!operation_request);
    endtask

    task automatic write_register(input logic [7:0] address, input logic [31:0] data);
        write_expect(address, data, 4'hF, -1, OKAY);
    endtask

    task automatic read_register(input logic [7:0] address, output logic [31:0] data);
        operation_kind = OPERATION_READ;
        operation_address = address;
        operation_request = 1'b1;
        wait (!operation_request);
        data = operation_result;
    endtask

    task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] mask);
        operation_kind = OPERATION_EXPECT;
        operation_address = address;
        operation_data = expected;
        operation_mask = mask;
        operation_request = 1'b1;
        wait (!operation_request);
    endtask

    // Check irq once it has had time to follow the status
    task automatic expect_irq(input logic expected);
        lite_wait(3);
        if (irq !== expected)
            fail($sformatf("irq is %b, expected %b", irq, expected));
    endtask

    // Wait for irq to reach a level
    task automatic wait_irq(input logic level);
        longint waited;
        waited = 0;
        while (irq !== level) begin
            lite_step();
            waited++;
            if (waited > TIMEOUT)
                fail($sformatf("irq never went to %b", level));
        end
    endtask

    // Memory contents that the fills have written
    logic [767:0] image_model [256];
    logic [2:0] image_written [256];
    logic [63:0] buffer_model [2][256];
    logic buffer_written [2][256];

    initial begin
        for (int r = 0; r < 256; r++) begin
            image_model[r] = '0;
            image_written[r] = '0;
            for (int b = 0; b < 2; b++) begin
                buffer_model[b][r] = '0;
                buffer_written[b][r] = 1'b0;
            end
        end
    end

    // Record one written fill beat
    task automatic apply_beat(input int target, input int address, input int index, input logic [255:0] data);
        int row;
        int part;
        int word;
        if (target == WEIGHTS) begin
            row = (address + index / 3) % 256;
            part = index % 3;
            image_model[row][256 * part +: 256] = data;
            image_written[row][part] = 1'b1;
        end else if (target == BUFFER0 || target == BUFFER1) begin
            for (int i = 0; i < 4; i++) begin
                word = (address + 4 * index + i) % 256;
                buffer_model[target - 1][word] = data[64 * i +: 64];
                buffer_written[target - 1][word] = 1'b1;
            end
        end
    endtask

    // Fill requests, served in one process so that their code exists once
    logic send_request = 1'b0;
    logic [255:0] send_packet[$];
    int send_target;
    int send_address;
    int send_first;
    int send_count;
    int send_offset;
    bit send_last;
    bit send_written;

    initial begin
        forever begin
            wait (send_request);
            u_fill.send(send_packet, send_first, send_count, send_last);
            if (send_written)
                for (int k = 0; k < send_count; k++)
                    apply_beat(send_target, send_address, send_offset + k, send_packet[send_first + k]);
            send_request = 1'b0;
        end
    end

    // Send part of a packet and record the beats it writes
    task automatic send_beats(input int target, input int address, input logic [255:0] beats[$], input int first,
                              input int count, input int offset, input bit last, input bit written);
        send_packet = beats;
        send_target = target;
        send_address = address;
        send_first = first;
        send_count = count;
        send_offset = offset;
        send_last = last;
        send_written = written;
        send_request = 1'b1;
        wait (!send_request);
    endtask

    // Send a whole packet to a target and address
    task automatic fill(input int target, input int address, input logic [255:0] beats[$]);
        write_register(FILL_TARGET, target);
        write_register(FILL_ADDR, address);
        send_beats(target, address, beats, 0, beats.size(), 0, 1'b1, 1'b1);
    endtask

    // Matrix that the weight image holds
    byte decoded [ROWS][1024];
    int decoded_count [ROWS];
    logic [255:0] expected_beats [BEATS];

    // Decode the image model as a lane does

    // Loop bounds held in variables keep Verilator from unrolling the decoder
    int segment_width = 32;
    int slot_width = SLOT_BITS;

    task automatic decode_image(input int stream_rows, input int segments);
        logic stream_bits [256 * SLOT_BITS];
        logic [7:0] stream [256 * SLOT_BITS / 8];
        logic [SLOT_BITS - 1:0] slot;
        logic [31:0] bitmap;
        int length;
        int position;
        for (int r = 0; r < stream_rows; r++)
            if (image_written[r] != 3'b111)
                fail($sformatf("bench error: image row %0d is read but was never filled", r));
        for (int row = 0; row < ROWS; row++) begin

            // Gather the lane's byte stream
            for (int r = 0; r < stream_rows; r++) begin
                slot = image_model[r][96 * (row % 8) + SLOT_BITS * (row / 8) +: SLOT_BITS];
                for (int i = 0; i < slot_width; i++)
                    stream_bits[SLOT_BITS * r + i] = slot[i];
            end
            length = SLOT_BITS * stream_rows / 8;
            for (int i = 0; i < length; i++)
                for (int k = 0; k < 8; k++)
                    stream[i][k] = stream_bits[8 * i + k];

            // Walk the segments
            position = 0;
            decoded_count[row] = 0;
            for (int c = 0; c < 1024; c++)
                decoded[row][c] = 0;
            for (int s = 0; s < segments; s++) begin
                if (position + 4 > length)
                    fail($sformatf("image: row %0d stream ends inside the bitmap of segment %0d", row, s));
                bitmap = {stream[position + 3], stream[position + 2], stream[position + 1], stream[position]};
                position += 4;
                for (int j = 0; j < segment_width; j++) begin
                    if (bitmap[j]) begin

                        // Skip padding
                        while (position < length && stream[position] == 8'h00)
                            position++;
                        if (position >= length)
                            fail($sformatf("image: row %0d stream ends before column %0d", row, 32 * s + j));
                        decoded[row][32 * s + j] = stream[position];
                        decoded_count[row]++;
                        position++;
                    end
                end
            end
        end
    endtask

    // Activation of one token and column in a buffer
    function automatic int activation(input int buffer, input int token, input int column);
        logic [63:0] word;
        word = buffer_model[buffer][2 * (column / 8) + token];
        return int'($signed(word[8 * (column % 8) +: 8]));
    endfunction

    // Compute the result beats of a product from the memory models
    task automatic compute_expected(input int columns, input int stream_rows, input int buffer);
        int sum;
        int row;
        decode_image(stream_rows, columns / 32);
        for (int w = 0; w < columns / 4; w++)
            if (!buffer_written[buffer][w])
                fail($sformatf("bench error: buffer %0d word %0d is read but was never filled", buffer, w));
        for (int b = 0; b < BEATS; b++) begin
            for (int t = 0; t < 8; t++) begin
                row = 8 * (b % LANES) + t;
                sum = 0;
                for (int c = 0; c < columns; c++)
                    sum += int'(decoded[row][c]) * activation(buffer, b / LANES, c);
                expected_beats[b][32 * t +: 32] = sum;
            end
        end
    endtask

    function automatic int densest_row();
        int most;
        most = 0;
        for (int row = 0; row < ROWS; row++)
            if (decoded_count[row] > most)
                most = decoded_count[row];
        return most;
    endfunction

    // Case files written by the model
    string case_name;
    logic [31:0] case_params [5];
    int case_columns;
    int case_rows;
    int case_products;
    int case_weight_beats;
    int case_activation_beats;
    logic [255:0] case_weights [768];
    logic [255:0] case_activations [256];
    logic [255:0] case_expected [64];
    logic [8191:0] case_matrix [ROWS];

    task automatic require_file(input string path);
        int handle;
        handle = $fopen(path, "r");
        if (handle == 0)
            fail($sformatf("case file %s is missing (run python3 -m model.gen_cases)", path));
        $fclose(handle);
    endtask

    // Load a case from tests/cases
    task automatic load_case(input string name);
        string directory;
        directory = {"tests/cases/", name, "/"};
        case_name = name;
        require_file({directory, "params.hex"});
        require_file({directory, "weight_fill.hex"});
        require_file({directory, "activation_fill.hex"});
        require_file({directory, "expected_results.hex"});
        require_file({directory, "matrix.hex"});
        for (int k = 0; k < 768; k++)
            case_weights[k] = '0;
        for (int k = 0; k < 256; k++)
            case_activations[k] = '0;
        for (int k = 0; k < 64; k++)
            case_expected[k] = '0;
        for (int k = 0; k < ROWS; k++)
            case_matrix[k] = '0;
        for (int k = 0; k < 5; k++)
            case_params[k] = '0;
        $readmemh({directory, "params.hex"}, case_params);
        case_columns = case_params[0];
        case_rows = case_params[1];
        case_products = case_params[2];
        case_weight_beats = case_params[3];
        case_activation_beats = case_params[4];

        // Check the parameters
        if (case_columns % 32 != 0 || case_columns < 32 || case_columns > 1024)
            fail($sformatf("case %s: bad column count %0d", name, case_columns));
        if (case_rows < 1 || case_rows > 256 || case_weight_beats != 3 * case_rows)
            fail($sformatf("case %s: bad stream rows %0d or weight beats %0d", name, case_rows, case_weight_beats));
        if (case_activation_beats != case_columns / 16 || case_products < 1
                || case_products * case_activation_beats > 256 || case_products > 4)
            fail($sformatf("case %s: bad products %0d or activation beats %0d", name, case_products,
                           case_activation_beats));

        $readmemh({directory, "weight_fill.hex"}, case_weights);
        $readmemh({directory, "activation_fill.hex"}, case_activations);
        $readmemh({directory, "expected_results.hex"}, case_expected);
        $readmemh({directory, "matrix.hex"}, case_matrix);
        note($sformatf("case %s: %0d columns, %0d stream rows, %0d products", name, case_columns, case_rows,
                       case_products));
    endtask

    // Fill the case's weights from a first row, wrapping past row 255
    task automatic fill_case_weights(input int address, input int gap);
        logic [255:0] beats[$];
        int row;
        int count;
        count = (address == 0) ? case_rows : 256;
        for (int k = 0; k < 3 * count; k++) begin
            row = (address + k / 3) % 256;
            beats.push_back(row < case_rows ? case_weights[3 * row + k % 3] : 256'd0);
        end
        u_fill.gap_percent = gap;
        fill(WEIGHTS, address, beats);
        u_fill.gap_percent = 0;
    endtask

    // Beats of one product's activations, starting at a word address
    task automatic case_vector_beats(input int product, input int address, output logic [255:0] beats[$]);
        int count;
        int chunk;
        count = ((256 - address) % 256) / 4 + case_activation_beats;
        if (count > 64)
            count = 64;
        beats.delete();
        for (int k = 0; k < count; k++) begin
            chunk = (address / 4 + k) % 64;
            beats.push_back(chunk < case_activation_beats ? case_activations[product * case_activation_beats + chunk]
                                                          : 256'd0);
        end
    endtask

    // Fill one product's activations into a buffer
    task automatic fill_case_vectors(input int product, input int buffer, input int address, input int gap);
        logic [255:0] beats[$];
        case_vector_beats(product, address, beats);
        u_fill.gap_percent = gap;
        fill(BUFFER0 + buffer, address, beats);
        u_fill.gap_percent = 0;
    endtask

    // Compare the decoded image and the sums with the model's files
    task automatic cross_check(input int product);
        logic [7:0] value;
        for (int row = 0; row < ROWS; row++)
            for (int c = 0; c < case_columns; c++) begin
                value = case_matrix[row][8 * c +: 8];
                if (byte'(value) != decoded[row][c])
                    fail($sformatf("case %s: image decodes to %0d at row %0d column %0d, matrix holds %0d",
                                   case_name, decoded[row][c], row, c, byte'(value)));
            end
        for (int b = 0; b < BEATS; b++)
            if (expected_beats[b] != case_expected[BEATS * product + b])
                fail($sformatf("case %s product %0d: own sums differ from the model's at beat %0d", case_name,
                               product, b));
    endtask

    // Product bookkeeping
    longint start_cycle;
    int packets_wanted;
    int count_model;

    // Program the product registers
    task automatic program_product(input int columns, input int stream_rows, input int buffer);
        write_register(COLUMNS, columns);
        write_register(STREAM_ROWS, stream_rows);
        write_register(ACT_SELECT, buffer);
    endtask

    // Expected results, computed in one process so that the code exists once
    logic compute_request = 1'b0;
    int compute_columns;
    int compute_rows;
    int compute_buffer;
    int compute_product;
    bit compute_queued = 1'b1;

    initial begin
        forever begin
            wait (compute_request);
            compute_expected(compute_columns, compute_rows, compute_buffer);
            if (compute_product >= 0)
                cross_check(compute_product);
            if (compute_queued)
                for (int b = 0; b < BEATS; b++)
                    u_result.expect_beat(expected_beats[b], b == BEATS - 1);
            compute_request = 1'b0;
        end
    end

    // Queue the result beats of a product
    task automatic expect_product(input int columns, input int stream_rows, input int buffer, input int product);
        compute_columns = columns;
        compute_rows = stream_rows;
        compute_buffer = buffer;
        compute_product = product;
        compute_request = 1'b1;
        wait (!compute_request);
    endtask

    // Start a programmed product
    task automatic start_product(input int columns, input int stream_rows, input int buffer, input int product);
        logic [1:0] response;
        logic [31:0] status;
        expect_product(columns, stream_rows, buffer, product);
        packets_wanted = u_result.packet_count + 1;
        u_axil.write(CONTROL, 32'h1, 4'hF, 0, response);
        if (response != OKAY)
            fail($sformatf("start answered %0d", response));
        start_cycle = (u_axil.address_cycle > u_axil.data_cycle) ? u_axil.address_cycle : u_axil.data_cycle;
        read_register(STATUS, status);
        if (!status[BUSY])
            fail($sformatf("BUSY is 0 right after an accepted start (STATUS 0x%08h)", status));
        note($sformatf("started %0d columns, %0d stream rows, buffer %0d", columns, stream_rows, buffer));
    endtask

    // Wait for the result packet of the running product
    task automatic wait_results();
        longint waited;
        waited = 0;
        while (u_result.packet_count < packets_wanted) begin
            core_step();
            waited++;
            if (waited > TIMEOUT)
                fail($sformatf("no result packet within %0d cycles", TIMEOUT));
        end
    endtask

    // Wait for BUSY to fall and return the status that shows it
    task automatic wait_idle(output logic [31:0] status);
        int reads;
        reads = 0;
        do begin
            read_register(STATUS, status);
            reads++;
            if (reads > 500)
                fail("BUSY never fell");
        end while (status[BUSY]);
    endtask

    // Cycles by which LAST_CYCLES may fall short of the time from the start handshake
    int start_slack = 20;

    // Compare each product's begin edge with the fill model
    // The model ignores core resets, so only a test without one after power-up may set this.
    bit begin_checked = 1'b0;

    // Finish a product and check its status, counts and time
    task automatic finish_product(input bit clear_done, output longint cycles);
        logic [31:0] status;
        logic [31:0] last_cycles;
        longint begin_seen;
        wait_results();
        cycles = u_result.last_beat_cycle - start_cycle + 1;
        wait_idle(status);
        if (!status[DONE])
            fail($sformatf("BUSY fell without DONE (STATUS 0x%08h)", status));
        count_model++;
        expect_register(PRODUCT_COUNT, count_model, 32'hFFFF_FFFF);
        read_register(LAST_CYCLES, last_cycles);
        if (last_cycles < BEATS || longint'(last_cycles) > cycles || longint'(last_cycles) + start_slack < cycles)
            fail($sformatf("LAST_CYCLES %0d against %0d cycles from the start handshake", last_cycles, cycles));
        note($sformatf("product done: %0d cycles from the start handshake, LAST_CYCLES %0d", cycles, last_cycles));

        // Find the begin edge from LAST_CYCLES, which counts both the begin and the last beat's edge
        if (begin_checked) begin
            begin_seen = u_result.last_beat_cycle + 1 - last_cycles;
            if (begin_seen != begin_expected)
                fail($sformatf("product began at edge %0d, expected %0d (start handshake at %0d)", begin_seen,
                               begin_expected, start_cycle));
            note($sformatf("product began at edge %0d, %0d edges after the start handshake, as expected", begin_seen,
                           begin_seen - start_cycle));
        end
        if (clear_done) begin
            write_register(STATUS, 32'h1 << DONE);
            expect_register(STATUS, 32'h0, 32'h1 << DONE);
        end
    endtask

    // Run one product to the end
    task automatic run_product(input int columns, input int stream_rows, input int buffer, input int product,
                               output longint cycles);
        program_product(columns, stream_rows, buffer);
        start_product(columns, stream_rows, buffer, product);
        finish_product(1'b1, cycles);
    endtask

    // Poll STATUS until CORE_READY
    task automatic wait_core_ready(output logic [31:0] status);
        int reads;
        reads = 0;
        do begin
            read_register(STATUS, status);
            reads++;
            if (reads > 100)
                fail("CORE_READY never rose");
        end while (!status[CORE_READY]);
    endtask

    // Assert both resets together
    task automatic power_up();
        logic [31:0] status;
        core_rst_n = 1'b0;
        lite_rst_n = 1'b0;
        lite_wait(8);
        core_rst_n = 1'b1;
        lite_rst_n = 1'b1;
        wait_core_ready(status);
        if (status != 32'h2)
            fail($sformatf("STATUS reads 0x%08h after power-up, expected 0x00000002", status));
        count_model = 0;
        note("out of reset");
    endtask

    // Assert the core reset alone for some core cycles
    task automatic core_reset(input int cycles);
        core_step();
        core_rst_n = 1'b0;
        core_wait(cycles);
        core_rst_n = 1'b1;
        count_model = 0;
    endtask

    // Expect no result beat and no busy product for a while
    task automatic expect_no_start();
        logic [31:0] status;
        int beats;
        beats = u_result.beat_count;
        read_register(STATUS, status);
        if (status[BUSY])
            fail($sformatf("a refused start left BUSY set (STATUS 0x%08h)", status));
        core_wait(200);
        if (u_result.beat_count != beats)
            fail("a refused start sent results");
        expect_register(PRODUCT_COUNT, count_model, 32'hFFFF_FFFF);
    endtask

    // Sustained workload with the next vectors filled during each product
    task automatic test_workload();
        longint cycles;
        longint slowest;
        int buffer;
        load_case("workload");
        fill_case_weights(0, 0);
        fill_case_vectors(0, 0, 0, 0);
        slowest = 0;
        for (int p = 0; p < case_products; p++) begin
            buffer = p % 2;
            program_product(case_columns, case_rows, buffer);
            if (p + 1 < case_products) begin
                write_register(FILL_TARGET, BUFFER0 + 1 - buffer);
                write_register(FILL_ADDR, 0);
            end
            start_product(case_columns, case_rows, buffer, p);
            fork
                begin
                    logic [255:0] beats[$];
                    if (p + 1 < case_products) begin
                        case_vector_beats(p + 1, 0, beats);
                        send_beats(BUFFER0 + 1 - buffer, 0, beats, 0, beats.size(), 0, 1'b1, 1'b1);
                    end
                end
                finish_product(1'b1, cycles);
            join
            if (cycles > slowest)
                slowest = cycles;
        end
        note($sformatf("densest row holds %0d nonzeros", densest_row()));
        $display("FIGURE matvec_cycles %0d", slowest);
    endtask

    // Skewed matrix of the lockstep deadlock
    task automatic test_dr1();
        longint cycles;
        load_case("dr1_skewed");
        fill_case_weights(0, 0);
        fill_case_vectors(0, 0, 0, 0);
        fill_case_vectors(1, 1, 0, 0);
        run_product(case_columns, case_rows, 0, 0, cycles);
        run_product(case_columns, case_rows, 1, 1, cycles);
    endtask

    // Empty and full matrices
    task automatic test_density();
        longint cycles;
        logic [255:0] beat;
        logic [255:0] beats[$];
        load_case("density_0");
        fill_case_weights(0, 0);
        fill_case_vectors(0, 0, 0, 0);
        run_product(case_columns, case_rows, 0, 0, cycles);
        load_case("density_100");
        fill_case_weights(0, 0);
        fill_case_vectors(0, 1, 0, 0);
        fill_case_vectors(1, 0, 0, 0);
        run_product(case_columns, case_rows, 1, 0, cycles);
        run_product(case_columns, case_rows, 0, 1, cycles);

        // Empty the south row under the full north row
        // The south tiles then drop each chunk at once, and the chain backs up from N3 into the output
        // register of S3, which must hold its chunk until N3 is ready.
        note("empty south row under a full north row");
        for (int k = 0; k < 3 * case_rows; k++) begin
            beat = case_weights[k];
            if (k % 3 == 0)
                beat = '0;
            else if (k % 3 == 1)
                beat[127:0] = '0;
            beats.push_back(beat);
        end
        fill(WEIGHTS, 0, beats);
        program_product(case_columns, case_rows, 1);
        start_product(case_columns, case_rows, 1, -1);
        finish_product(1'b1, cycles);
    endtask

    // Narrowest product and the widest at capacity, with wrapping fill addresses
    task automatic test_columns();
        longint cycles;
        load_case("columns_32");
        fill_case_weights(254, 0);
        fill_case_vectors(0, 0, 252, 0);
        run_product(case_columns, case_rows, 0, 0, cycles);
        load_case("columns_1024");
        fill_case_weights(100, 0);
        fill_case_vectors(0, 1, 128, 0);
        fill_case_vectors(1, 0, 0, 0);
        run_product(case_columns, case_rows, 1, 0, cycles);
        run_product(case_columns, case_rows, 0, 1, cycles);
    endtask

    // Random back-pressure on both streams and on the responses
    task automatic test_backpressure();
        longint cycles;
        load_case("workload");
        u_axil.response_delay = 2;
        fill_case_weights(0, 30);
        fill_case_vectors(0, 0, 0, 30);
        u_result.stall_percent = 40;
        program_product(case_columns, case_rows, 0);
        write_register(FILL_TARGET, BUFFER1);
        write_register(FILL_ADDR, 0);
        start_product(case_columns, case_rows, 0, 0);
        fork
            begin
                logic [255:0] beats[$];
                case_vector_beats(1, 0, beats);
                u_fill.gap_percent = 50;
                send_beats(BUFFER1, 0, beats, 0, beats.size(), 0, 1'b1, 1'b1);
                u_fill.gap_percent = 0;
            end
            finish_product(1'b1, cycles);
        join
        u_result.stall_percent = 75;
        run_product(case_columns, case_rows, 1, 1, cycles);
        u_result.stall_percent = 0;
        u_axil.response_delay = 0;
    endtask

    // Read and write every register
    task automatic test_registers();
        logic [7:0] addresses [10];
        logic [31:0] resets [10];
        logic [7:0] writable [6];
        logic [31:0] masks [6];
        logic [31:0] data;
        logic [31:0] read_data;
        logic [1:0] response;
        logic [1:0] read_response;
        longint cycles;

        addresses = '{CONTROL, STATUS, IRQ_ENABLE, COLUMNS, STREAM_ROWS, ACT_SELECT, FILL_TARGET, FILL_ADDR,
                      LAST_CYCLES, PRODUCT_COUNT};
        resets = '{0, 32'h2, 0, 0, 0, 0, 0, 0, 0, 0};
        writable = '{IRQ_ENABLE, COLUMNS, STREAM_ROWS, ACT_SELECT, FILL_TARGET, FILL_ADDR};
        masks = '{32'h700, 32'h7FF, 32'h1FF, 32'h1, 32'h3, 32'hFF};

        // Check the reset values
        note("reset values");
        for (int i = 0; i < 10; i++)
            expect_register(addresses[i], resets[i], 32'hFFFF_FFFF);

        // Write each register in every order and check the listed bits
        note("read and write");
        for (int i = 0; i < 6; i++) begin
            for (int order = 0; order < 3; order++) begin
                data = $urandom();
                write_expect(writable[i], data, 4'hF, order, OKAY);
                expect_register(writable[i], data & masks[i], 32'hFFFF_FFFF);
            end
            write_expect(writable[i], 32'hFFFF_FFFF, 4'hF, 0, OKAY);
            expect_register(writable[i], masks[i], 32'hFFFF_FFFF);
            write_expect(writable[i], 32'h0, 4'hF, 1, OKAY);
            expect_register(writable[i], 32'h0, 32'hFFFF_FFFF);
        end

        // Write single bytes
        note("byte strobes");
        write_expect(COLUMNS, 32'h7FF, 4'b0001, 0, OKAY);
        expect_register(COLUMNS, 32'h0FF, 32'hFFFF_FFFF);
        write_expect(COLUMNS, 32'h500, 4'b1101, 0, OKAY);
        expect_register(COLUMNS, 32'h000, 32'hFFFF_FFFF);
        write_expect(COLUMNS, 32'h5FF, 4'b0010, 2, OKAY);
        expect_register(COLUMNS, 32'h500, 32'hFFFF_FFFF);
        write_expect(STREAM_ROWS, 32'h1FF, 4'b0000, 0, OKAY);
        expect_register(STREAM_ROWS, 32'h0, 32'hFFFF_FFFF);
        write_expect(IRQ_ENABLE, 32'h700, 4'b1101, 1, OKAY);
        expect_register(IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF);

        // Ignore address bits 1 and 0
        note("address bits 1 and 0");
        write_expect(8'h0E, 32'h123, 4'hF, 0, OKAY);
        expect_register(8'h0D, 32'h123, 32'hFFFF_FFFF);
        expect_register(8'h0F, 32'h123, 32'hFFFF_FFFF);
        write_expect(8'h1F, 32'hA5, 4'hF, 0, OKAY);
        expect_register(FILL_ADDR, 32'hA5, 32'hFFFF_FFFF);

        // Leave the read-only registers alone
        note("read-only registers");
        write_expect(STATUS, 32'hFFFF_F8FF, 4'hF, 0, OKAY);
        expect_register(STATUS, 32'h2, 32'hFFFF_FFFF);
        write_expect(LAST_CYCLES, 32'hFFFF_FFFF, 4'hF, 0, OKAY);
        expect_register(LAST_CYCLES, 32'h0, 32'hFFFF_FFFF);
        write_expect(PRODUCT_COUNT, 32'hFFFF_FFFF, 4'hF, 2, OKAY);
        expect_register(PRODUCT_COUNT, 32'h0, 32'hFFFF_FFFF);

        // Answer unmapped addresses with SLVERR
        note("unmapped addresses");
        foreach (addresses[i]) begin
            u_axil.read(8'h28 + 8'(4 * i), read_data, read_response);
            if (read_response != SLVERR || read_data != 0)
                fail($sformatf("read of unmapped 0x%02h answered %0d with 0x%08h", 8'h28 + 8'(4 * i),
                               read_response, read_data));
        end
        u_axil.read(8'hFC, read_data, read_response);
        if (read_response != SLVERR || read_data != 0)
            fail("read of unmapped 0xFC not answered SLVERR with 0");
        write_expect(8'h28, 32'hFFFF_FFFF, 4'hF, 0, SLVERR);
        write_expect(8'h80, 32'hFFFF_FFFF, 4'hF, 1, SLVERR);
        write_expect(8'hEC, 32'hFFFF_FFFF, 4'hF, 2, SLVERR);
        expect_register(COLUMNS, 32'h123, 32'hFFFF_FFFF);
        expect_register(FILL_ADDR, 32'hA5, 32'hFFFF_FFFF);
        expect_register(STATUS, 32'h2, 32'hFFFF_FFFF);
        for (int i = 0; i < 6; i++)
            if (writable[i] != COLUMNS && writable[i] != FILL_ADDR)
                expect_register(writable[i], 32'h0, 32'hFFFF_FFFF);

        // Read and write one register in the same cycle
        note("read and write together");
        u_axil.write_and_read(COLUMNS, 32'h240, response, read_data, read_response);
        if (response != OKAY || read_response != OKAY)
            fail("simultaneous write and read not answered OKAY");
        if (u_axil.read_cycle == u_axil.data_cycle && u_axil.read_cycle == u_axil.address_cycle) begin
            if (read_data != 32'h123)
                fail($sformatf("read accepted with the write returned 0x%08h, expected the old 0x123", read_data));
        end else begin
            note($sformatf("write and read were not accepted in one cycle (address %0d, data %0d, read %0d)",
                           u_axil.address_cycle, u_axil.data_cycle, u_axil.read_cycle));
            if (read_data != 32'h123 && read_data != 32'h240)
                fail($sformatf("read beside a write returned 0x%08h", read_data));
        end
        expect_register(COLUMNS, 32'h240, 32'hFFFF_FFFF);

        // Delay the responses
        note("delayed responses");
        u_axil.response_delay = 3;
        write_expect(FILL_TARGET, 32'h2, 4'hF, 0, OKAY);
        expect_register(FILL_TARGET, 32'h2, 32'hFFFF_FFFF);
        write_expect(8'h30, 32'h1, 4'hF, 0, SLVERR);
        u_axil.response_delay = 0;
        write_register(FILL_TARGET, 0);
        write_register(FILL_ADDR, 0);

        // Set ERROR with an illegal start and follow it on irq
        note("sticky bits and irq");
        write_register(COLUMNS, 0);
        write_expect(CONTROL, 32'h1, 4'hF, 0, SLVERR);
        expect_register(STATUS, 32'h402, 32'hFFFF_FFFF);
        expect_irq(1'b0);
        write_register(IRQ_ENABLE, 32'h400);
        expect_irq(1'b1);
        write_register(IRQ_ENABLE, 32'h300);
        expect_irq(1'b0);
        write_register(STATUS, 32'h300);
        expect_register(STATUS, 32'h402, 32'hFFFF_FFFF);
        write_expect(STATUS, 32'h400, 4'b1101, 0, OKAY);
        expect_register(STATUS, 32'h402, 32'hFFFF_FFFF);
        write_register(IRQ_ENABLE, 32'h400);
        expect_irq(1'b1);
        write_register(STATUS, 32'h400);
        expect_register(STATUS, 32'h2, 32'hFFFF_FFFF);
        expect_irq(1'b0);

        // Write START with its byte masked or its bit clear
        note("writes that do not start");
        load_case("columns_32");
        fill_case_weights(0, 0);
        fill_case_vectors(0, 0, 0, 0);
        program_product(case_columns, case_rows, 0);
        write_expect(CONTROL, 32'h1, 4'b1110, 0, OKAY);
        write_expect(CONTROL, 32'hFFFF_FFFE, 4'hF, 1, OKAY);
        expect_no_start();
        expect_register(STATUS, 32'h2, 32'hFFFF_FFFF);
        expect_register(CONTROL, 32'h0, 32'hFFFF_FFFF);

        // Raise irq on DONE
        note("DONE and irq");
        write_register(IRQ_ENABLE, 32'h100);
        start_product(case_columns, case_rows, 0, 0);
        expect_irq(1'b0);
        finish_product(1'b0, cycles);
        expect_register(STATUS, 32'h102, 32'hFFFF_FFFF);
        expect_irq(1'b1);
        write_register(STATUS, 32'h0);
        expect_register(STATUS, 32'h102, 32'hFFFF_FFFF);
        write_register(STATUS, 32'h100);
        expect_register(STATUS, 32'h2, 32'hFFFF_FFFF);
        expect_irq(1'b0);
        expect_register(CONTROL, 32'h0, 32'hFFFF_FFFF);
    endtask

    // Release a 3-cycle core reset so that the lite edges fall on the even or odd edges from edge 0
    task automatic release_for_edge(input int edge_number);
        core_step();
        if (lite_clk != (edge_number % 2 == 0))
            core_step();
        core_rst_n = 1'b0;
        core_wait(3);
        core_rst_n = 1'b1;
        count_model = 0;
        core_step();
    endtask

    // Wait for the drive point two core edges before a lite edge of the given number
    task automatic wait_for_edge(input int edge_number);
        while (core_cycle - edge_zero_cycle < edge_number - 2)
            core_step();
        if (core_cycle - edge_zero_cycle != edge_number - 2 || !lite_clk)
            fail($sformatf("bench error: edge %0d after the release is not a lite edge", edge_number));
    endtask

    // Read STATUS and write START at each lite edge around the rise of CORE_READY
    // The read's data and the start's decision are both taken one lite cycle after the handshake. For a
    // handshake at edge 24 that is the lite edge just after edge 26, where the flag rises. The unit, with
    // its crossing hold margin, sees the old value there and a simulation without delays the new one, so
    // either is allowed, but the read and the start must agree.
    localparam int READY_FIRST = 18;
    localparam int READY_LAST = 31;
    localparam int READ_ZERO_UNTIL = 23;
    localparam int READ_ONE_FROM = 25;

    task automatic time_ready();
        logic [31:0] data;
        logic [31:0] status;
        logic [1:0] response;
        int read_one_first;
        int read_zero_last;
        int start_first;
        int start_refused_last;
        bit read_one [READY_LAST + 1];

        read_one_first = READY_LAST + 1;
        read_zero_last = -1;
        start_first = READY_LAST + 1;
        start_refused_last = -1;
        for (int k = READY_FIRST; k <= READY_LAST; k++) begin

            // Read STATUS with its address handshake at edge k
            release_for_edge(k);
            wait_for_edge(k);
            u_axil.read(STATUS, data, response);
            if (u_axil.read_cycle - edge_zero_cycle != k || response != OKAY)
                fail($sformatf("STATUS read meant for edge %0d was taken at edge %0d with response %0d", k,
                               u_axil.read_cycle - edge_zero_cycle, response));
            read_one[k] = data[CORE_READY];
            if (data[CORE_READY] && k < read_one_first)
                read_one_first = k;
            if (!data[CORE_READY])
                read_zero_last = k;
            wait_core_ready(status);

            // Write START with its address and data handshakes at edge k
            release_for_edge(k);
            wait_for_edge(k);
            u_axil.write(CONTROL, 32'h1, 4'hF, 0, response);
            if (u_axil.address_cycle != u_axil.data_cycle || u_axil.data_cycle - edge_zero_cycle != k)
                fail($sformatf("START meant for edge %0d was taken at edges %0d and %0d", k,
                               u_axil.address_cycle - edge_zero_cycle, u_axil.data_cycle - edge_zero_cycle));
            if ((response == OKAY) != read_one[k])
                fail($sformatf("START at edge %0d answered %0d but CORE_READY read %b at the same edge", k,
                               response, read_one[k]));
            if (response == OKAY && k < start_first)
                start_first = k;
            if (response != OKAY)
                start_refused_last = k;

            // Drop an accepted product at once, before it sends a result
            if (response == OKAY) begin
                core_reset(3);
                wait_core_ready(status);
                if (status != 32'h202)
                    fail($sformatf("STATUS 0x%08h after dropping the product started at edge %0d", status, k));
                write_register(STATUS, 32'h1 << ABORTED);
            end
            wait_core_ready(status);
            if (status != 32'h2)
                fail($sformatf("STATUS 0x%08h after the START at edge %0d", status, k));
        end
        note($sformatf("CORE_READY reads 0 up to a read handshake at edge %0d and 1 from edge %0d", read_zero_last,
                       read_one_first));
        note($sformatf("START is refused up to a handshake at edge %0d and accepted from edge %0d",
                       start_refused_last, start_first));
        if (read_zero_last < READ_ZERO_UNTIL || read_zero_last >= READ_ONE_FROM || read_one_first > READ_ONE_FROM
                || read_one_first <= READ_ZERO_UNTIL || read_one_first != read_zero_last + 1)
            fail($sformatf("CORE_READY read 0 up to edge %0d and 1 from edge %0d, expected 0 up to %0d and 1 from %0d",
                           read_zero_last, read_one_first, READ_ZERO_UNTIL, READ_ONE_FROM));
        if (start_refused_last != read_zero_last || start_first != read_one_first)
            fail($sformatf("START refused up to edge %0d and accepted from edge %0d, unlike the reads",
                           start_refused_last, start_first));
    endtask

    // Write START around a core reset and check that it starts once or is refused cleanly
    // Offset d is the core edge of the handshake less the reset's edge.
    localparam int RACE_FIRST = -6;
    localparam int RACE_LAST = 8;

    task automatic race_start_with_reset();
        logic [31:0] status;
        logic [1:0] response;
        int beats;
        int refused;
        int aborted;
        int done;

        refused = 0;
        aborted = 0;
        done = 0;
        expect_product(case_columns, case_rows, 0, 0);
        u_result.clear();
        for (int d = RACE_FIRST; d <= RACE_LAST; d++) begin
            wait_core_ready(status);
            if (status != 32'h2)
                fail($sformatf("STATUS 0x%08h before the START at offset %0d", status, d));
            beats = u_result.beat_count;
            packets_wanted = u_result.packet_count + 1;
            for (int b = 0; b < BEATS; b++)
                u_result.expect_beat(expected_beats[b], b == BEATS - 1);

            // Sample the reset low 7 edges on, so that the reset's edge is 8 edges on, and place the handshake
            // d edges after that, on a lite edge
            core_step();
            if (lite_clk != (d % 2 == 0))
                core_step();
            fork
                begin
                    core_wait(6);
                    core_rst_n = 1'b0;
                    core_wait(3);
                    core_rst_n = 1'b1;
                    count_model = 0;
                end
                begin
                    core_wait(6 + d);
                    u_axil.write(CONTROL, 32'h1, 4'hF, 0, response);
                end
            join
            if (u_axil.address_cycle != u_axil.data_cycle || u_axil.data_cycle - reset_edge_cycle != d)
                fail($sformatf("START meant for offset %0d was taken at offset %0d", d,
                               u_axil.data_cycle - reset_edge_cycle));

            // Expect nothing after a refusal, and exactly one of DONE and ABORTED after an acceptance
            wait_core_ready(status);
            wait_idle(status);
            if (response == SLVERR) begin
                if (status != 32'h2)
                    fail($sformatf("START at offset %0d refused but STATUS reads 0x%08h", d, status));
                refused++;
            end else if (status[DONE] && !status[ABORTED]) begin
                wait_results();
                expect_register(PRODUCT_COUNT, 1, 32'hFFFF_FFFF);
                done++;
            end else if (status[ABORTED] && !status[DONE]) begin
                aborted++;
            end else begin
                fail($sformatf("START at offset %0d answered OKAY, then STATUS reads 0x%08h", d, status));
            end
            if (!status[DONE]) begin
                core_wait(100);
                if (u_result.beat_count != beats)
                    fail($sformatf("START at offset %0d sent results without DONE", d));
                expect_register(PRODUCT_COUNT, 0, 32'hFFFF_FFFF);
                u_result.clear();
            end
            note($sformatf("START at offset %0d answered %s, STATUS 0x%08h", d, response == OKAY ? "OKAY" : "SLVERR",
                           status));
            write_register(STATUS, 32'h700);
        end
        note($sformatf("STARTs around a core reset: %0d refused, %0d aborted, %0d done", refused, aborted, done));
        if (refused == 0 || aborted == 0)
            fail("the STARTs around the core reset did not meet both a refusal and an abort");
    endtask

    // Core reset alone, in a product, a fill packet and a result packet
    task automatic test_core_reset();
        longint cycles;
        longint release_cycle;
        logic [31:0] status;
        logic [1:0] response;
        logic [255:0] beats[$];
        logic [255:0] junk[$];
        logic [255:0] early[$];
        int cut;
        longint waited;

        load_case("workload");
        fill_case_weights(0, 0);
        fill_case_vectors(0, 0, 0, 0);
        fill_case_vectors(1, 1, 0, 0);
        write_register(IRQ_ENABLE, 32'h200);

        // Drop a product with a long core reset
        note("core reset in mid-product");
        program_product(case_columns, case_rows, 0);
        u_axil.write(CONTROL, 32'h1, 4'hF, 0, response);
        if (response != OKAY)
            fail("start answered SLVERR");
        core_wait(20);
        core_step();
        core_rst_n = 1'b0;
        core_wait(2);
        read_register(STATUS, status);
        if (status[CORE_READY])
            fail($sformatf("CORE_READY reads 1 during the core reset (STATUS 0x%08h)", status));
        core_wait(14);
        lite_step();
        core_rst_n = 1'b1;
        count_model = 0;
        release_cycle = core_cycle;

        // Start in the first lite cycle after the release
        u_axil.write(CONTROL, 32'h1, 4'hF, 0, response);
        if (response != SLVERR)
            fail("a start in the first lite cycle after the core reset was not refused");
        if (u_axil.data_cycle > release_cycle + 3)
            fail($sformatf("the start after the core reset was taken %0d cycles late", u_axil.data_cycle - release_cycle));
        wait_core_ready(status);
        if (core_cycle > release_cycle + 40 + 12)
            fail($sformatf("CORE_READY read 1 only %0d cycles after the release", core_cycle - release_cycle));
        note($sformatf("CORE_READY read 1 at %0d cycles after the release", core_cycle - release_cycle));

        // Start as soon as CORE_READY reads 1
        start_product(case_columns, case_rows, 0, 0);
        if (status != 32'h202)
            fail($sformatf("STATUS 0x%08h after the core reset, expected 0x00000202", status));
        if (irq !== 1'b1)
            fail("irq low with ABORTED set and enabled");
        expect_register(COLUMNS, case_columns, 32'hFFFF_FFFF);
        expect_register(STREAM_ROWS, case_rows, 32'hFFFF_FFFF);
        expect_register(IRQ_ENABLE, 32'h200, 32'hFFFF_FFFF);
        write_register(STATUS, 32'h200);
        expect_irq(1'b0);
        finish_product(1'b1, cycles);
        expect_register(STATUS, 32'h2, 32'hFFFF_FFFF);

        // Pulse the core reset for one cycle in mid-product
        note("one-cycle core reset in mid-product");
        program_product(case_columns, case_rows, 0);
        u_axil.write(CONTROL, 32'h1, 4'hF, 0, response);
        if (response != OKAY)
            fail("start answered SLVERR");
        core_wait(40);
        core_reset(1);
        wait_core_ready(status);
        if (!status[ABORTED] || status[BUSY])
            fail($sformatf("STATUS 0x%08h after a one-cycle core reset", status));
        expect_register(PRODUCT_COUNT, 0, 32'hFFFF_FFFF);
        write_register(STATUS, 32'h200);
        run_product(case_columns, case_rows, 0, 0, cycles);

        // Cut a weight packet: the beats before the reset stay, the rest up to tlast are discarded
        note("core reset in a weight fill packet");
        cut = 3 * (case_rows / 2) + 1;
        for (int k = 0; k < 3 * case_rows; k++)
            beats.push_back(case_weights[k]);
        for (int k = 0; k < cut + 8; k++)
            junk.push_back({$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(),
                            $urandom()});
        for (int k = 0; k < cut; k++)
            early.push_back(junk[k]);
        fill(WEIGHTS, 0, early);
        write_register(FILL_TARGET, WEIGHTS);
        write_register(FILL_ADDR, 0);
        send_beats(WEIGHTS, 0, beats, 0, cut, 0, 1'b0, 1'b1);
        core_wait(6);
        core_reset(3);
        u_fill.send(junk, cut, 8, 1'b1);
        note($sformatf("discarded beats taken from cycle %0d", u_fill.first_cycle));
        wait_core_ready(status);
        if (status != 32'h2)
            fail($sformatf("STATUS 0x%08h after a core reset with no product, expected 0x00000002", status));
        run_product(case_columns, case_rows, 1, 1, cycles);

        // Cut a result packet after five beats
        note("core reset in a result packet");
        u_result.stop_after = 5;
        program_product(case_columns, case_rows, 0);
        start_product(case_columns, case_rows, 0, 0);
        waited = 0;
        while (!(u_result.packet_beat == 5 && result_tvalid)) begin
            core_step();
            waited++;
            if (waited > TIMEOUT)
                fail("the sixth result beat never came");
        end
        core_wait(3);
        core_reset(2);
        u_result.clear();
        u_result.expect_beat(256'd0, 1'b1);
        packets_wanted = u_result.packet_count + 1;
        u_result.stop_after = -1;
        wait_results();
        note("terminating beat received");
        wait_core_ready(status);
        if (status != 32'h202)
            fail($sformatf("STATUS 0x%08h after the cut result packet, expected 0x00000202", status));
        write_register(STATUS, 32'h200);
        core_wait(100);
        if (u_result.pending() != 0)
            fail("beats still expected");
        run_product(case_columns, case_rows, 1, 1, cycles);

        // Race a START with a core reset, then time CORE_READY and START after the release
        note("START around a core reset");
        program_product(case_columns, case_rows, 0);
        race_start_with_reset();
        note("CORE_READY and START after the release");
        time_ready();

        // Make sure every release above was timed
        if (releases_timed < 5)
            fail($sformatf("only %0d releases of core_rst_n were timed, expected 5", releases_timed));
        if (releases_held == 0)
            fail("no START held fill_tready low at a release, so that case went unchecked");
        note($sformatf("fill_tready rose %0d core edges after %0d releases and was held low by a START after %0d",
                       READY_EDGES, releases_timed - releases_held, releases_held));
    endtask

    // Send a fill packet and assert a lite reset after some of its beats
    task automatic fill_across_lite_reset(input int target, input int address, input logic [255:0] beats[$],
                                          input int beats_before, input int lite_cycles);
        write_register(FILL_TARGET, target);
        write_register(FILL_ADDR, address);
        u_fill.accepted_count = 0;
        fork
            send_beats(target, address, beats, 0, beats.size(), 0, 1'b1, 1'b1);
            begin
                while (u_fill.accepted_count < beats_before)
                    core_step();
                lite_step();
                lite_rst_n = 1'b0;
                lite_wait(lite_cycles);
                lite_rst_n = 1'b1;
            end
        join
    endtask

    // Lite reset alone, in a product and in a fill packet
    task automatic test_lite_reset();
        longint cycles;
        longint product_end;
        logic [31:0] status;
        logic [31:0] data;
        logic [31:0] last_cycles;
        logic [1:0] response;
        logic [255:0] beats[$];

        load_case("workload");
        fill_case_weights(0, 0);
        fill_case_vectors(0, 0, 0, 0);
        fill_case_vectors(1, 1, 0, 0);

        // Reset the registers in mid-product, which still completes
        note("lite reset in mid-product");
        write_register(IRQ_ENABLE, 32'h700);
        write_register(FILL_TARGET, BUFFER0);
        write_register(FILL_ADDR, 32'h40);
        program_product(case_columns, case_rows, 1);
        start_product(case_columns, case_rows, 1, 1);
        core_wait(30);
        lite_step();
        lite_rst_n = 1'b0;
        lite_wait(2);
        if (irq !== 1'b0)
            fail("irq high during the lite reset");
        lite_wait(2);
        lite_rst_n = 1'b1;

        // Read in the first lite cycle after the release
        u_axil.read(COLUMNS, data, response);
        if (response != OKAY || data != 0)
            fail($sformatf("first read after the lite reset answered %0d with 0x%08h", response, data));
        expect_register(STATUS, 32'h3, 32'hFFFF_FFFF);
        for (int a = 8; a <= 8'h1C; a += 4)
            expect_register(8'(a), 32'h0, 32'hFFFF_FFFF);
        finish_product(1'b1, cycles);
        expect_irq(1'b0);

        // Continue a fill packet at its latched target after a lite reset
        note("lite reset in an activation fill packet");
        case_vector_beats(2, 0, beats);
        fill_across_lite_reset(BUFFER0, 0, beats, 10, 6);
        expect_register(FILL_TARGET, 32'h0, 32'hFFFF_FFFF);
        run_product(case_columns, case_rows, 0, 2, cycles);

        // Continue a weight packet at its latched address after a lite reset
        note("lite reset in a weight fill packet");
        beats.delete();
        for (int k = 3 * 128; k < 3 * case_rows; k++)
            beats.push_back(case_weights[k]);
        fill_across_lite_reset(WEIGHTS, 128, beats, 30, 3);
        expect_register(FILL_ADDR, 32'h0, 32'hFFFF_FFFF);
        run_product(case_columns, case_rows, 0, 2, cycles);

        // Let a product end during a lite reset: DONE is lost but the count is kept
        note("product end during a lite reset");
        program_product(case_columns, case_rows, 1);
        start_product(case_columns, case_rows, 1, 1);
        core_wait(20);
        lite_step();
        lite_rst_n = 1'b0;
        wait_results();
        core_wait(60);
        lite_step();
        lite_rst_n = 1'b1;
        read_register(STATUS, status);
        if (status != 32'h2)
            fail($sformatf("STATUS 0x%08h after a product ended in the lite reset, expected 0x00000002", status));
        count_model++;
        expect_register(PRODUCT_COUNT, count_model, 32'hFFFF_FFFF);
        read_register(LAST_CYCLES, last_cycles);
        if (last_cycles < BEATS || longint'(last_cycles) > u_result.last_beat_cycle - start_cycle + 1)
            fail($sformatf("LAST_CYCLES %0d after a product ended in the lite reset", last_cycles));

        // Hold a fill to the running product's buffer, pass one to the other buffer
        note("fills during a product");
        program_product(case_columns, case_rows, 0);
        write_register(FILL_TARGET, BUFFER1);
        write_register(FILL_ADDR, 0);
        start_product(case_columns, case_rows, 0, 2);
        case_vector_beats(0, 0, beats);
        send_beats(BUFFER1, 0, beats, 0, beats.size(), 0, 1'b1, 1'b1);
        if (u_result.packet_count >= packets_wanted)
            fail("the product ended before the fill of the other buffer, so the check is void");
        write_register(FILL_TARGET, DISCARD);
        send_beats(DISCARD, 0, beats, 0, 4, 0, 1'b1, 1'b1);
        write_register(FILL_TARGET, BUFFER0);
        case_vector_beats(1, 0, beats);
        fork
            send_beats(BUFFER0, 0, beats, 0, beats.size(), 0, 1'b1, 1'b1);
            finish_product(1'b1, cycles);
        join
        product_end = u_result.last_beat_cycle;
        if (u_fill.first_cycle <= product_end)
            fail($sformatf("a fill to the running buffer was taken at cycle %0d, before the product ended at %0d",
                           u_fill.first_cycle, product_end));

        // Hold a weight fill until the product ends
        note("weight fill during a product");
        program_product(case_columns, case_rows, 1);
        write_register(FILL_TARGET, WEIGHTS);
        write_register(FILL_ADDR, 0);
        start_product(case_columns, case_rows, 1, 0);
        beats.delete();
        for (int k = 0; k < 3 * case_rows; k++)
            beats.push_back(case_weights[k]);
        fork
            send_beats(WEIGHTS, 0, beats, 0, beats.size(), 0, 1'b1, 1'b1);
            finish_product(1'b1, cycles);
        join
        if (u_fill.first_cycle <= u_result.last_beat_cycle)
            fail($sformatf("a weight fill was taken at cycle %0d, before the product ended at %0d",
                           u_fill.first_cycle, u_result.last_beat_cycle));
        run_product(case_columns, case_rows, 0, 1, cycles);
    endtask

    // Back-to-back products with DONE, irq and PRODUCT_COUNT each time
    task automatic test_back_to_back();
        longint cycles;
        logic [31:0] status;
        load_case("columns_32");
        fill_case_weights(0, 0);
        fill_case_vectors(0, 0, 0, 0);
        fill_case_vectors(1, 1, 0, 0);
        write_register(IRQ_ENABLE, 32'h100);
        for (int p = 0; p < 4; p++) begin
            program_product(case_columns, case_rows, p % 2);
            start_product(case_columns, case_rows, p % 2, p % 2);

            // Refuse a start while busy, even with illegal parameters
            write_expect(CONTROL, 32'h1, 4'hF, 0, SLVERR);
            write_register(COLUMNS, 48);
            write_expect(CONTROL, 32'h1, 4'hF, 1, SLVERR);
            write_register(COLUMNS, case_columns);

            wait_irq(1'b1);
            wait_results();
            finish_product(1'b0, cycles);
            expect_register(STATUS, 32'h102, 32'hFFFF_FFFF);
            write_register(STATUS, 32'h100);
            expect_irq(1'b0);
        end
        core_wait(200);
        expect_register(PRODUCT_COUNT, 4, 32'hFFFF_FFFF);
        expect_register(STATUS, 32'h2, 32'hFFFF_FFFF);
    endtask

    // Illegal parameters refused with ERROR
    task automatic test_illegal_start();
        longint cycles;
        int columns [6];
        int stream_rows [6];
        load_case("columns_32");
        fill_case_weights(0, 0);
        fill_case_vectors(0, 0, 0, 0);
        write_register(IRQ_ENABLE, 32'h400);
        columns = '{0, 48, 1056, 32, 32, 2048};
        stream_rows = '{case_rows, case_rows, case_rows, 0, 257, case_rows};
        for (int i = 0; i < 6; i++) begin
            note($sformatf("start with %0d columns and %0d stream rows", columns[i], stream_rows[i]));
            program_product(columns[i], stream_rows[i], 0);
            expect_register(COLUMNS, columns[i] & 32'h7FF, 32'hFFFF_FFFF);
            write_expect(CONTROL, 32'h1, 4'hF, $urandom_range(2), SLVERR);
            expect_register(STATUS, 32'h402, 32'hFFFF_FFFF);
            expect_irq(1'b1);
            expect_no_start();
            write_register(STATUS, 32'h400);
            expect_irq(1'b0);
        end
        run_product(case_columns, case_rows, 0, 0, cycles);
        expect_register(STATUS, 32'h2, 32'hFFFF_FFFF);
    endtask

    // Queues that empty while waiting for a bitmap, and a product after a sparse tail
    task automatic test_cut_short();
        longint cycles;
        logic [31:0] status;
        logic [1:0] response;
        load_case("cut_short");
        fill_case_weights(0, 0);
        fill_case_vectors(0, 0, 0, 0);
        fill_case_vectors(1, 1, 0, 0);
        run_product(case_columns, case_rows, 0, 0, cycles);
        run_product(case_columns, case_rows, 1, 1, cycles);

        // Program the next product while the sparse tail runs, then start it on DONE
        note("sparse tail then an immediate start");
        load_case("sparse_tail");
        fill_case_weights(0, 0);
        fill_case_vectors(0, 0, 0, 0);
        fill_case_vectors(1, 1, 0, 0);
        program_product(case_columns, case_rows, 0);
        start_product(case_columns, case_rows, 0, 0);
        write_register(ACT_SELECT, 1);
        do
            read_register(STATUS, status);
        while (!status[DONE]);
        if (status[BUSY])
            fail($sformatf("STATUS 0x%08h shows DONE with BUSY", status));
        if (u_result.packet_count < packets_wanted)
            fail("DONE before the last result beat");
        count_model++;
        expect_product(case_columns, case_rows, 1, 1);
        packets_wanted = u_result.packet_count + 1;
        u_axil.write(CONTROL, 32'h1, 4'hF, 0, response);
        if (response != OKAY)
            fail("start on DONE answered SLVERR");
        start_cycle = (u_axil.address_cycle > u_axil.data_cycle) ? u_axil.address_cycle : u_axil.data_cycle;
        write_register(STATUS, 32'h100);
        finish_product(1'b1, cycles);

        // Let the last tile's lanes pass chunks 0 and 1 before those chunks reach it
        note("chunks passed before they arrive");
        load_case("late_chunks");
        fill_case_weights(0, 0);
        fill_case_vectors(0, 0, 0, 0);
        fill_case_vectors(1, 1, 0, 0);
        run_product(case_columns, case_rows, 0, 0, cycles);
        run_product(case_columns, case_rows, 1, 1, cycles);
    endtask

    // Fill and start cases
    // +part=NAME runs one group of cases and +spacing=N one spacing or offset, to trace a failure.
    string fill_start_part;
    int fill_start_spacing;

    function automatic bit part_selected(input string part);
        return fill_start_part == "all" || fill_start_part == part;
    endfunction

    function automatic bit spacing_selected(input int spacing);
        return fill_start_spacing < 0 || fill_start_spacing == spacing;
    endfunction

    // Product whose activations each buffer holds
    int vector_version [2];

    // Sums of a product from the memory models, not queued
    task automatic product_sums(input int columns, input int stream_rows, input int buffer,
                                output logic [255:0] sums [BEATS]);
        compute_queued = 1'b0;
        expect_product(columns, stream_rows, buffer, -1);
        compute_queued = 1'b1;
        sums = expected_beats;
    endtask

    // Packets recorded in the memory models, served in one process so that the code exists once
    // The beats from record_first on must change the sums of the product that reads them, or a product that
    // missed them would pass.
    logic record_request = 1'b0;
    logic [255:0] record_beats[$];
    int record_target;
    int record_address;
    int record_first;
    int record_columns;
    int record_buffer;

    initial begin
        logic [255:0] old_sums [BEATS];
        logic [255:0] new_sums [BEATS];
        int changed;
        forever begin
            wait (record_request);
            for (int k = 0; k < record_first; k++)
                apply_beat(record_target, record_address, k, record_beats[k]);
            product_sums(record_columns, case_rows, record_buffer, old_sums);
            for (int k = record_first; k < record_beats.size(); k++)
                apply_beat(record_target, record_address, k, record_beats[k]);
            product_sums(record_columns, case_rows, record_buffer, new_sums);
            changed = 0;
            for (int b = 0; b < BEATS; b++)
                if (new_sums[b] != old_sums[b])
                    changed++;
            if (changed == 0)
                fail($sformatf("bench error: beats %0d on of a packet to target %0d leave the sums on buffer %0d alone",
                               record_first, record_target, record_buffer));
            record_request = 1'b0;
        end
    end

    task automatic record_packet(input int target, input int address, input logic [255:0] beats[$], input int first,
                                 input int columns, input int buffer);
        record_beats = beats;
        record_target = target;
        record_address = address;
        record_first = first;
        record_columns = columns;
        record_buffer = buffer;
        record_request = 1'b1;
        wait (!record_request);
    endtask

    // Beats that rewrite image row 0 with the bits of every byte reversed
    // Row 0 holds bytes 0 and 1 of each lane's first bitmap. A reversed bitmap byte keeps its number of
    // weights and moves each weight within its chunk, so the image stays valid and its matrix changes.
    task automatic mirrored_row_beats(output logic [255:0] beats[$]);
        logic [767:0] row;
        for (int i = 0; i < 96; i++)
            row[8 * i +: 8] = {<<{image_model[0][8 * i +: 8]}};
        beats.delete();
        for (int part = 0; part < 3; part++)
            beats.push_back(row[256 * part +: 256]);
    endtask

    // Beats of the next product's activations for a buffer, from a word address
    task automatic next_vector_beats(input int buffer, input int address, input int count,
                                     output logic [255:0] beats[$]);
        vector_version[buffer] = (vector_version[buffer] + 1) % case_products;
        case_vector_beats(vector_version[buffer], address, beats);
        while (beats.size() > count)
            void'(beats.pop_back());
    endtask

    // Fills that a start follows
    // The activation packet from word 4 ends with a beat on words 0 to 3. The weight packet rewrites row 0.
    // The last shape sends 16 activation beats to buffer 1 and a one-beat weight packet on row 0 right behind
    // them, so that the slice takes the whole weight packet while activation beats still wait ahead of it.
    localparam int SHAPE_ACTIVATIONS = 0;
    localparam int SHAPE_WEIGHTS = 1;
    localparam int SHAPE_BEHIND = 2;
    localparam int LEAD_BEATS = 16;
    localparam int LAST_SPACING = 8;

    string shape_names [3] = '{"activation packet", "weight packet", "weight packet behind activation beats"};
    string shape_parts [3] = '{"activations", "weights", "behind"};
    logic [255:0] lead_beats[$];
    logic [255:0] shape_beats[$];
    int shape_target;
    int shape_address;
    longint shape_time [2];

    // Set FILL_TARGET and FILL_ADDR for the first packet of a shape
    task automatic aim_shape(input int shape);
        shape_target = shape == SHAPE_ACTIVATIONS ? BUFFER0 : WEIGHTS;
        shape_address = shape == SHAPE_ACTIVATIONS ? 4 : 0;
        write_register(FILL_TARGET, shape == SHAPE_BEHIND ? BUFFER1 : shape_target);
        write_register(FILL_ADDR, shape_address);
    endtask

    // Make the packets of a shape and record them
    task automatic prepare_shape(input int shape);
        lead_beats.delete();
        if (shape == SHAPE_BEHIND)
            next_vector_beats(1, 0, LEAD_BEATS, lead_beats);
        if (shape == SHAPE_ACTIVATIONS) begin
            next_vector_beats(0, 4, 64, shape_beats);
            record_packet(BUFFER0, 4, shape_beats, 63, case_columns, 0);
        end else begin
            mirrored_row_beats(shape_beats);
            if (shape == SHAPE_BEHIND)
                shape_beats = shape_beats[0:0];
            record_packet(WEIGHTS, 0, shape_beats, 0, case_columns, 0);
        end
    endtask

    // Send the packets of a shape from the current drive point
    task automatic send_shape();
        longint lead_end;
        longint aimed;
        if (lead_beats.size() == 0) begin
            send_beats(shape_target, shape_address, shape_beats, 0, shape_beats.size(), 0, 1'b1, 1'b0);
        end else begin
            fork
                begin
                    send_beats(BUFFER1, 0, lead_beats, 0, lead_beats.size(), 0, 1'b1, 1'b1);
                    lead_end = u_fill.last_cycle;
                    send_beats(shape_target, shape_address, shape_beats, 0, shape_beats.size(), 0, 1'b1, 1'b0);
                end
                begin

                    // Aim the weight packet once the lead packet has begun
                    core_step();
                    while (u_fill.accepted_count == 0)
                        core_step();
                    write_register(FILL_TARGET, shape_target);
                    write_register(FILL_ADDR, shape_address);
                    aimed = u_axil.response_cycle;
                end
            join
            if (aimed > lead_end)
                fail($sformatf("bench error: FILL_ADDR answered at %0d, after the lead packet ended at %0d", aimed,
                               lead_end));
        end
    endtask

    // Write START with both handshakes two core edges after a drive point that follows a lite edge
    task automatic start_now();
        logic [1:0] response;
        logic [31:0] status;
        if (!lite_clk || u_axil.request)
            fail("bench error: START is not written from a lite drive point with the bus idle");
        u_axil.write(CONTROL, 32'h1, 4'hF, 0, response);
        if (response != OKAY)
            fail($sformatf("start answered %0d", response));
        if (u_axil.address_cycle != u_axil.data_cycle)
            fail("bench error: the START address and data handshakes fell apart");
        start_cycle = u_axil.data_cycle;
        read_register(STATUS, status);
        if (!status[BUSY])
            fail($sformatf("BUSY is 0 right after an accepted start (STATUS 0x%08h)", status));
    endtask

    // Time a shape from its first offer to its last handshake, from either lite phase
    task automatic time_shape(input int shape);
        longint first_drive;
        for (int phase = 0; phase < 2; phase++) begin
            aim_shape(shape);
            prepare_shape(shape);
            core_step();
            if (lite_clk != 1'(phase))
                core_step();
            first_drive = core_cycle;
            send_shape();
            shape_time[phase] = u_fill.last_cycle - first_drive;
        end
        note($sformatf("%s: last beat taken %0d and %0d core edges after the first offer", shape_names[shape],
                       shape_time[0], shape_time[1]));
    endtask

    // Start a product a given number of core edges after the last beat of a shape
    task automatic start_after_shape(input int shape, input int spacing);
        longint first_drive;
        longint start_edge;
        longint cycles;
        int phase;
        label_case($sformatf("%s, start %0d core edges after its last beat", shape_names[shape], spacing));
        aim_shape(shape);
        prepare_shape(shape);
        expect_product(case_columns, case_rows, 0, shape == SHAPE_ACTIVATIONS ? vector_version[0] : -1);
        packets_wanted = u_result.packet_count + 1;

        // Offer the first beat in the lite phase that puts the start handshake on a lite edge
        if ((shape_time[1] + spacing) % 2 == 0)
            phase = 1;
        else if ((shape_time[0] + spacing) % 2 == 1)
            phase = 0;
        else
            fail("bench error: no lite phase puts the start handshake on a lite edge");
        core_step();
        if (lite_clk != 1'(phase))
            core_step();
        first_drive = core_cycle;
        start_edge = first_drive + shape_time[phase] + spacing;
        fork
            send_shape();
            begin
                while (core_cycle < start_edge - 2)
                    core_step();
                start_now();
            end
        join
        if (start_cycle - u_fill.last_cycle != spacing)
            fail($sformatf("bench error: the start came %0d core edges after the last beat (edges %0d and %0d)",
                           start_cycle - u_fill.last_cycle, u_fill.last_cycle, start_cycle));
        finish_product(1'b1, cycles);
    endtask

    // Start after each spacing from the last beat of a shape
    task automatic starts_after_shape(input int shape);
        label_case({shape_names[shape], " timing"});
        program_product(case_columns, case_rows, 0);
        time_shape(shape);
        for (int spacing = 0; spacing <= LAST_SPACING; spacing++)
            if (spacing_selected(spacing))
                start_after_shape(shape, spacing);
    endtask

    // Packets offered after a start decision
    localparam int OFFER_WEIGHTS = 0;
    localparam int OFFER_OWN = 1;
    localparam int OFFER_OTHER = 2;
    localparam int LAST_OFFSET = 4;
    localparam int OFFER_COLUMNS = 256;

    string offer_names [3] = '{"weight packet", "packet to the product's buffer", "packet to the other buffer"};
    string offer_parts [3] = '{"offer_weights", "offer_own", "offer_other"};

    // Offer a packet some core edges after the decision of a start and check that it waits for the product or not
    // The response of a start rises at the first lite edge after its handshakes, which the response check
    // enforces, so the decision is four core edges after the lite drive point that writes START.
    task automatic offer_after_start(input int kind, input int buffer, input int offset);
        logic [255:0] beats[$];
        int target;
        int packet_buffer;
        longint decision;
        longint cycles;
        label_case($sformatf("%s offered %0d core edges after the start decision, product on buffer %0d",
                             offer_names[kind], offset, buffer));
        program_product(OFFER_COLUMNS, case_rows, buffer);
        expect_product(OFFER_COLUMNS, case_rows, buffer, -1);
        packets_wanted = u_result.packet_count + 1;

        // Make the packet and record it
        packet_buffer = kind == OFFER_OTHER ? 1 - buffer : buffer;
        if (kind == OFFER_WEIGHTS) begin
            target = WEIGHTS;
            mirrored_row_beats(beats);
        end else begin
            target = BUFFER0 + packet_buffer;
            next_vector_beats(packet_buffer, 0, OFFER_COLUMNS / 16, beats);
        end
        record_packet(target, 0, beats, 0, OFFER_COLUMNS, packet_buffer);
        write_register(FILL_TARGET, target);
        write_register(FILL_ADDR, 0);

        // Start, and offer the first beat in the cycle after core edge decision + offset
        lite_step();
        decision = core_cycle + 4;
        fork
            start_now();
            begin
                while (core_cycle < decision + offset)
                    core_step();
                send_beats(target, 0, beats, 0, beats.size(), 0, 1'b1, 1'b0);
            end
        join
        if (start_cycle + 2 != decision)
            fail($sformatf("bench error: the start handshake at %0d does not give the decision at %0d", start_cycle,
                           decision));

        // Check when the packet was taken
        if (kind != OFFER_OTHER && u_result.packet_count < packets_wanted)
            fail($sformatf("first beat taken at edge %0d, %0d edges after the decision, while the product ran",
                           u_fill.first_cycle, u_fill.first_cycle - decision));
        finish_product(1'b1, cycles);
        if (kind != OFFER_OTHER && u_fill.first_cycle <= u_result.last_beat_cycle)
            fail($sformatf("first beat taken at edge %0d, the product's last result beat at edge %0d",
                           u_fill.first_cycle, u_result.last_beat_cycle));
        if (kind == OFFER_OTHER && u_fill.last_cycle >= u_result.last_beat_cycle)
            fail($sformatf("last beat taken only at edge %0d, the product's last result beat at edge %0d",
                           u_fill.last_cycle, u_result.last_beat_cycle));
        note($sformatf("beats taken at edges %0d to %0d, decision at %0d, last result beat at %0d", u_fill.first_cycle,
                       u_fill.last_cycle, decision, u_result.last_beat_cycle));
    endtask

    // Offer each kind of packet at each offset, with each product checking the packets before it
    task automatic offers_after_start();
        longint cycles;
        for (int offset = 0; offset <= LAST_OFFSET; offset++)
            if (spacing_selected(offset))
                for (int kind = OFFER_WEIGHTS; kind <= OFFER_OTHER; kind++)
                    if (part_selected(offer_parts[kind]))
                        offer_after_start(kind, offset % 2, offset);
        label_case("packets offered after a start decision, read back");
        for (int buffer = 0; buffer < 2; buffer++)
            run_product(OFFER_COLUMNS, case_rows, buffer, -1, cycles);
    endtask

    // Check that the first beat of a packet still waits
    task automatic expect_waiting(input string moment);
        if (u_fill.accepted_count != 0)
            fail($sformatf("the waiting first beat was taken at edge %0d, %s, while the product ran",
                           u_fill.first_cycle, moment));
    endtask

    // Offer a packet that waits for a running product, then rewrite the fill registers or reset the lite domain
    // Result beats are held back, so the product cannot end while the first beat waits.
    task automatic wait_first_beat(input bit lite_reset);
        logic [255:0] beats[$];
        int address;
        longint cycles;
        label_case(lite_reset ? "first beat waiting through a lite reset"
                              : "first beat waiting while FILL_TARGET and FILL_ADDR change");
        address = lite_reset ? 64 : 0;
        program_product(case_columns, case_rows, 0);
        u_result.hold = 1'b1;
        start_product(case_columns, case_rows, 0, -1);
        write_register(FILL_TARGET, BUFFER0);
        write_register(FILL_ADDR, address);
        next_vector_beats(0, address, 16, beats);
        record_packet(BUFFER0, address, beats, 0, case_columns, 0);
        fork
            send_beats(BUFFER0, address, beats, 0, beats.size(), 0, 1'b1, 1'b0);
            begin
                core_wait(20);
                expect_waiting("before the change");
                if (lite_reset) begin
                    note("lite reset for four lite cycles");
                    lite_step();
                    lite_rst_n = 1'b0;
                    lite_wait(4);
                    lite_rst_n = 1'b1;
                end else begin
                    note("FILL_TARGET to buffer 1 and FILL_ADDR to word 128");
                    write_register(FILL_TARGET, BUFFER1);
                    write_register(FILL_ADDR, 128);
                end
                core_wait(40);
                expect_waiting("after the change");
                u_result.hold = 1'b0;
                wait_results();
            end
        join
        if (u_fill.first_cycle <= u_result.last_beat_cycle)
            fail($sformatf("first beat taken at edge %0d, the product's last result beat at edge %0d",
                           u_fill.first_cycle, u_result.last_beat_cycle));
        note($sformatf("packet taken at edges %0d to %0d, after the product ended at %0d", u_fill.first_cycle,
                       u_fill.last_cycle, u_result.last_beat_cycle));
        finish_product(1'b1, cycles);

        // Read the packet back from buffer 0, over the weights, and buffer 1 as it was
        for (int buffer = 0; buffer < 2; buffer++)
            run_product(case_columns, case_rows, buffer, -1, cycles);
    endtask

    // A start right after a fill, a fill right after a start, and a first beat that waits
    task automatic test_fill_start();
        if (!$value$plusargs("part=%s", fill_start_part))
            fill_start_part = "all";
        if (!$value$plusargs("spacing=%d", fill_start_spacing))
            fill_start_spacing = -1;

        // Let a start wait for beats that the fill unit holds
        // LAST_CYCLES counts from the core's start, which such beats can delay by up to a 16-beat packet.
        start_slack = 100;
        begin_checked = 1'b1;

        load_case("workload");
        fill_case_weights(0, 0);
        fill_case_vectors(0, 0, 0, 0);
        fill_case_vectors(1, 1, 0, 0);
        vector_version = '{0, 1};

        for (int shape = SHAPE_ACTIVATIONS; shape <= SHAPE_BEHIND; shape++)
            if (part_selected(shape_parts[shape]))
                starts_after_shape(shape);
        if (part_selected("offer_weights") || part_selected("offer_own") || part_selected("offer_other"))
            offers_after_start();
        for (int lite_reset = 0; lite_reset < 2; lite_reset++)
            if (part_selected(lite_reset ? "lite_reset" : "rewrite"))
                wait_first_beat(lite_reset);
        label_case("");
    endtask

    // Run the selected test
    initial begin
        core_rst_n = 1'b0;
        lite_rst_n = 1'b0;
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("watchdog=%d", watchdog_cycles))
            watchdog_cycles = test_name == "fill_start" ? 40000 : 15000;
        void'($urandom(seed));
        $display("[0] %s: seed %0d, watchdog %0d core cycles", test_name, seed, watchdog_cycles);
        power_up();
        case (test_name)
            "workload": test_workload();
            "dr1": test_dr1();
            "density": test_density();
            "columns": test_columns();
            "backpressure": test_backpressure();
            "registers": test_registers();
            "core_reset": test_core_reset();
            "lite_reset": test_lite_reset();
            "back_to_back": test_back_to_back();
            "illegal_start": test_illegal_start();
            "cut_short": test_cut_short();
            "fill_start": test_fill_start();
            default: fail($sformatf("unknown test %s", test_name));
        endcase
        if (u_result.pending() != 0)
            fail($sformatf("%0d result beats never arrived", u_result.pending()));
        if (reads_timed == 0 || writes_timed == 0)
            fail("no AXI4-Lite response was timed");
        note($sformatf("%0d read and %0d write responses rose %0d lite cycle after their handshakes", reads_timed,
                       writes_timed, RESPONSE_LATENCY));
        note($sformatf("finished after %0d core cycles", core_cycle));
        $display("BENCH PASS");
        $finish;
    end

endmodule

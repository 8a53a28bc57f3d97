// Engine region testbench

`timescale 1ns / 1ps

module tb_engine #(
    parameter string VARIANT = "S"
);

    localparam bit STRIPED = VARIANT == "F";
    localparam int PORTS_PER_COPY = STRIPED ? 2 : 1;
    localparam int MAX_LAYERS = 32;
    localparam int MAX_IMAGES = 16;
    localparam int RING = 64;
    localparam int MAP_BYTES = 1 << 20;
    localparam int SLOT_BYTES = 'h40000;
    localparam int REPORT_LIMIT = 5;
    localparam real ENGINE_MHZ = 90.0;
    localparam longint PERIOD_CYCLES = 6000000;

    // memory timing modes
    localparam int FAST = 0;
    localparam int FAST_STALLS = 1;
    localparam int HYPERRAM = 2;

    // crossing limits, from the plusargs
    int crossing_commands = 8;
    int crossing_words = 128;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    // 90 MHz clk_eng
    always #5.556 clk = ~clk;

    logic [4:0]       layers;
    logic [31:0]      engine_info;
    logic [3:0]       present;
    logic [3:0]       idle;
    logic [3:0]       start = '0;
    logic [3:0][7:0]  start_tag = '0;
    logic [3:0][1:0]  start_slot = '0;
    logic [3:0]       conv1_done;
    logic [3:0]       done;
    logic [3:0][7:0]  done_tag;
    logic [3:0]       done_abort;
    logic [7:0]       desc_addr;
    logic [31:0]      desc_data;
    logic [3:0]       port_open;
    logic [3:0]       cmd_valid;
    logic [3:0]       cmd_ready;
    logic [3:0]       cmd_write;
    logic [3:0][22:0] cmd_addr;
    logic [3:0][6:0]  cmd_len;
    logic [3:0][15:0] wr_data;
    logic [3:0][1:0]  wr_strb;
    logic [3:0]       wr_ready;
    logic [3:0]       rd_valid;
    logic [3:0][15:0] rd_data;
    logic [3:0]       resp_valid;
    logic [3:0]       resp_abort;

    // Icarus cannot pass a string parameter on to an instance, so the
    // variant is given as a literal in each branch.
    if (STRIPED) begin : variant_f
        engine_region #(.VARIANT("F")) dut (
            .clk, .rst_n, .layers, .engine_info,
            .present, .idle, .start, .start_tag, .start_slot, .conv1_done, .done, .done_tag,
            .done_abort, .desc_addr, .desc_data,
            .port_open, .cmd_valid, .cmd_ready, .cmd_write, .cmd_addr, .cmd_len, .wr_data,
            .wr_strb, .wr_ready, .rd_valid, .rd_data, .resp_valid, .resp_abort
        );
    end else begin : variant_s
        engine_region #(.VARIANT("S")) dut (
            .clk, .rst_n, .layers, .engine_info,
            .present, .idle, .start, .start_tag, .start_slot, .conv1_done, .done, .done_tag,
            .done_abort, .desc_addr, .desc_data,
            .port_open, .cmd_valid, .cmd_ready, .cmd_write, .cmd_addr, .cmd_len, .wr_data,
            .wr_strb, .wr_ready, .rd_valid, .rd_data, .resp_valid, .resp_abort
        );
    end

    // Device memories. A port is closed by its memory, or for part of a
    // cycle by close_mask, which takes effect at the next clock edge.

    logic [3:0] memory_open;
    logic [3:0] close_mask = '0;

    assign port_open = memory_open & ~close_mask;

    burst_memory #(.DEVICE(0)) memory_0 (
        .clk, .rst_n, .cmd_valid(cmd_valid[0]), .cmd_ready(cmd_ready[0]),
        .cmd_write(cmd_write[0]), .cmd_addr(cmd_addr[0]), .cmd_len(cmd_len[0]),
        .wr_data(wr_data[0]), .wr_strb(wr_strb[0]), .wr_ready(wr_ready[0]),
        .rd_valid(rd_valid[0]), .rd_data(rd_data[0]), .resp_valid(resp_valid[0]),
        .resp_abort(resp_abort[0]), .port_open(memory_open[0]));
    burst_memory #(.DEVICE(1)) memory_1 (
        .clk, .rst_n, .cmd_valid(cmd_valid[1]), .cmd_ready(cmd_ready[1]),
        .cmd_write(cmd_write[1]), .cmd_addr(cmd_addr[1]), .cmd_len(cmd_len[1]),
        .wr_data(wr_data[1]), .wr_strb(wr_strb[1]), .wr_ready(wr_ready[1]),
        .rd_valid(rd_valid[1]), .rd_data(rd_data[1]), .resp_valid(resp_valid[1]),
        .resp_abort(resp_abort[1]), .port_open(memory_open[1]));
    burst_memory #(.DEVICE(2)) memory_2 (
        .clk, .rst_n, .cmd_valid(cmd_valid[2]), .cmd_ready(cmd_ready[2]),
        .cmd_write(cmd_write[2]), .cmd_addr(cmd_addr[2]), .cmd_len(cmd_len[2]),
        .wr_data(wr_data[2]), .wr_strb(wr_strb[2]), .wr_ready(wr_ready[2]),
        .rd_valid(rd_valid[2]), .rd_data(rd_data[2]), .resp_valid(resp_valid[2]),
        .resp_abort(resp_abort[2]), .port_open(memory_open[2]));
    burst_memory #(.DEVICE(3)) memory_3 (
        .clk, .rst_n, .cmd_valid(cmd_valid[3]), .cmd_ready(cmd_ready[3]),
        .cmd_write(cmd_write[3]), .cmd_addr(cmd_addr[3]), .cmd_len(cmd_len[3]),
        .wr_data(wr_data[3]), .wr_strb(wr_strb[3]), .wr_ready(wr_ready[3]),
        .rd_valid(rd_valid[3]), .rd_data(rd_data[3]), .resp_valid(resp_valid[3]),
        .resp_abort(resp_abort[3]), .port_open(memory_open[3]));

    function automatic bit [7:0] peek(int port, int address);
        case (port)
            0: return memory_0.peek(address);
            1: return memory_1.peek(address);
            2: return memory_2.peek(address);
            default: return memory_3.peek(address);
        endcase
    endfunction

    function automatic longint busy_ticks(int port);
        case (port)
            0: return memory_0.busy_ticks;
            1: return memory_1.busy_ticks;
            2: return memory_2.busy_ticks;
            default: return memory_3.busy_ticks;
        endcase
    endfunction

    function automatic longint accepted(int port);
        case (port)
            0: return memory_0.accepted;
            1: return memory_1.accepted;
            2: return memory_2.accepted;
            default: return memory_3.accepted;
        endcase
    endfunction

    task automatic configure_port(int port, int mode, longint background, int unsigned seed);
        int overhead;
        int crossing;
        int stall;
        int jitter;
        longint period;

        // HyperRAM-like: 3 command and 12 latency clocks plus 12 for chip-select
        // high time, arbitration and turnaround, so a 128-byte burst takes 91 CK
        // cycles (140 MB/s), less the background bursts of the camera and reader.
        // Every mode keeps the crossing's limits, 8 commands and 128 words unless
        // the plusargs change them.
        overhead = mode == HYPERRAM ? 27 : 1;
        crossing = mode == HYPERRAM ? 3 : 1;
        stall = mode == FAST_STALLS ? 15 : 0;
        jitter = mode == FAST_STALLS ? 20 : 0;
        period = mode == HYPERRAM ? background : 0;
        case (port)
            0: memory_0.configure(overhead, crossing, crossing_commands, crossing_words, stall, jitter, period, seed);
            1: memory_1.configure(overhead, crossing, crossing_commands, crossing_words, stall, jitter, period, seed);
            2: memory_2.configure(overhead, crossing, crossing_commands, crossing_words, stall, jitter, period, seed);
            default: memory_3.configure(overhead, crossing, crossing_commands, crossing_words, stall, jitter, period, seed);
        endcase
    endtask

    task automatic abort_command(int port, longint command_number);
        case (port)
            0: memory_0.abort_command(command_number);
            1: memory_1.abort_command(command_number);
            2: memory_2.abort_command(command_number);
            default: memory_3.abort_command(command_number);
        endcase
    endtask

    task automatic close_port(int port, longint at_cycle, int length);
        case (port)
            0: memory_0.close_at(at_cycle, length);
            1: memory_1.close_at(at_cycle, length);
            2: memory_2.close_at(at_cycle, length);
            default: memory_3.close_at(at_cycle, length);
        endcase
    endtask

    function automatic longint memory_cycle();
        return memory_0.cycle;
    endfunction

    // Descriptor store, data two cycles after the address

    bit [31:0] descriptors [256];
    logic [31:0] desc_stage;

    always @(posedge clk) begin
        desc_stage <= descriptors[desc_addr];
        desc_data <= desc_stage;
    end

    // Case

    string case_dir;
    logic [7:0] variant_name;
    int layer_count;
    int image_count;
    longint background_period;
    int image_copy [MAX_IMAGES];
    int image_slot [MAX_IMAGES];

    int kind [MAX_LAYERS];
    int stride [MAX_LAYERS];
    int in_w [MAX_LAYERS];
    int in_h [MAX_LAYERS];
    int in_c [MAX_LAYERS];
    int out_w [MAX_LAYERS];
    int out_h [MAX_LAYERS];
    int out_c [MAX_LAYERS];
    int in_base [MAX_LAYERS];
    int out_base [MAX_LAYERS];
    int wt_base [MAX_LAYERS];
    int wt_bytes [MAX_LAYERS];
    int cached [MAX_LAYERS];
    int band [MAX_LAYERS];
    longint budget_dw [MAX_LAYERS];
    longint budget_pw [MAX_LAYERS];
    longint budget_mem [MAX_LAYERS];
    longint budget_layer [MAX_LAYERS];

    // Results

    int passed = 0;
    int failed = 0;

    task automatic check(bit condition, string what);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            $display("FAIL: %s", what);
        end
    endtask

    function automatic string padded(string text, int width);
        string result = text;
        while (result.len() < width)
            result = {result, " "};
        return result;
    endfunction

    function automatic string cached_mark(int flag);
        return flag != 0 ? "yes" : "no";
    endfunction

    function automatic string note(bit aborting);
        return aborting ? ", abort injected" : "";
    endfunction

    function automatic string layer_name(int layer);
        if (layer == 0)
            return "conv1";
        return $sformatf("pair %0d", layer);
    endfunction

    // Frame state per engine interface

    longint cycle = 0;

    bit      running [4];
    bit      frame_over [4];
    bit [7:0] frame_tag [4];
    int      frame_slot [4];
    int      frame_copy [4];
    bit      abort_planned [4];
    int      current_layer [4];
    bit      conv1_seen [4];
    longint  conv1_cycle [4];
    longint  start_cycle [4];
    longint  done_cycle [4];
    longint  layer_start [4];
    bit [7:0] seen_tag [4];
    bit      seen_abort [4];
    int      violations [4];
    int      stray = 0;
    longint  frame_commands [4];
    longint  port_commands [4];

    // current layer regions per interface and device of the copy, [low, high)
    int      out_low [4][2];
    int      out_high [4][2];
    int      in_low [4][2];
    int      in_high [4][2];
    int      weight_low [4][2][2];
    int      weight_high [4][2][2];
    longint  written [4];
    longint  out_total [4];
    int      writes_open [4];

    // per-layer figures
    longint  layer_cycles [4][MAX_LAYERS];
    longint  layer_wait [4][MAX_LAYERS];
    longint  layer_busy [4][MAX_LAYERS];
    longint  layer_in_read [4][MAX_LAYERS];
    longint  layer_weight_read [4][MAX_LAYERS];
    bit      layer_done [4][MAX_LAYERS];
    longint  busy_mark [4];

    bit      written_map [4][MAP_BYTES];
    bit [8:0] expected_bytes [MAP_BYTES];

    // per-port copy of the commands in flight
    bit      ring_write [4][RING];
    int      ring_addr [4][RING];
    int      ring_len [4][RING];
    int      ring_words [4][RING];
    int      ring_moved [4][RING];
    bit      ring_slot_read [4][RING];
    int      ring_head [4];
    int      ring_count [4];

    function automatic int owner(int port);
        return STRIPED ? port & ~1 : port;
    endfunction

    function automatic int port_of(int engine, int part);
        return engine + part;
    endfunction

    // Range of a buffer of length bytes at base on the device of the given
    // parity. A striped buffer puts burst k on the device of parity k mod 2.
    task automatic device_range(int base, int length, int parity, output int low, output int high);
        int bursts;
        int last;
        low = base;
        high = base;
        if (!STRIPED) begin
            high = base + length;
            return;
        end
        bursts = (length + 127) / 128;
        last = bursts - 1;
        if (last >= 0 && last % 2 != parity)
            last--;
        if (last < 0)
            return;
        high = base + 128 * (last / 2) + (last == bursts - 1 ? length - 128 * last : 128);
    endtask

    task automatic locate(int base, int offset, output int part, output int address);
        if (!STRIPED) begin
            part = 0;
            address = base + offset;
        end else begin
            part = (offset / 128) % 2;
            address = base + 128 * (offset / 256) + offset % 128;
        end
    endtask

    function automatic bit inside_range(int low, int high, int first, int last);
        return first >= low && last < high;
    endfunction

    function automatic int map_bytes(int layer);
        return out_w[layer] * out_h[layer] * out_c[layer];
    endfunction

    function automatic int input_bytes(int layer);
        return in_w[layer] * in_h[layer] * (kind[layer] == 0 ? 4 : in_c[layer]);
    endfunction

    task automatic violation(int engine, string what);
        violations[engine]++;
        if (violations[engine] <= REPORT_LIMIT)
            $display("ERROR: cycle %0d interface %0d %s: %s", cycle, engine,
                     layer_name(current_layer[engine]), what);
    endtask

    // set the regions of a layer and clear its written map
    task automatic enter_layer(int engine, int layer);
        current_layer[engine] = layer;
        layer_start[engine] = cycle;
        written[engine] = 0;
        out_total[engine] = 0;
        if (layer >= layer_count)
            return;
        for (int part = 0; part < PORTS_PER_COPY; part++) begin
            int port;
            int base;
            int low;
            int high;
            port = port_of(engine, part);
            base = kind[layer] == 0 ? in_base[layer] + SLOT_BYTES * frame_slot[engine] : in_base[layer];

            // Icarus drops task outputs bound to elements of unpacked arrays,
            // so the ranges pass through locals.
            device_range(out_base[layer], map_bytes(layer), part, low, high);
            out_low[engine][part] = low;
            out_high[engine][part] = high;
            device_range(base, input_bytes(layer), part, low, high);
            in_low[engine][part] = low;
            in_high[engine][part] = high;
            out_total[engine] += longint'(out_high[engine][part]) - longint'(out_low[engine][part]);
            if (out_high[engine][part] - out_low[engine][part] > MAP_BYTES)
                $fatal(1, "%s writes more than %0d bytes on one device", layer_name(layer), MAP_BYTES);
            for (int next = 0; next < 2; next++) begin
                weight_low[engine][part][next] = 0;
                weight_high[engine][part][next] = 0;

                // A striped copy reads its weights from the odd device only. An
                // image of odd length ends inside a halfword, which the copy
                // reads whole, so the range is rounded up to a halfword.
                if (layer + next < layer_count && (!STRIPED || part == 1)) begin
                    weight_low[engine][part][next] = wt_base[layer + next];
                    weight_high[engine][part][next] = (wt_base[layer + next] + wt_bytes[layer + next] + 1) & ~1;
                end
            end
            for (int index = 0; index < out_high[engine][part] - out_low[engine][part]; index++)
                written_map[port][index] = 1'b0;
            busy_mark[port] = busy_ticks(port);
        end
        layer_wait[engine][layer] = 0;
        layer_in_read[engine][layer] = 0;
        layer_weight_read[engine][layer] = 0;
        layer_done[engine][layer] = 1'b0;
    endtask

    // compare a finished layer with the model, byte by byte
    task automatic compare_layer(int engine, int layer);
        string path;
        int handle;
        int length;
        int wrong;
        length = map_bytes(layer);
        path = $sformatf("%s/expect_c%0d_s%0d_l%0d.hex", case_dir, frame_copy[engine],
                         frame_slot[engine], layer);
        handle = $fopen(path, "r");
        if (handle == 0) begin
            check(1'b0, $sformatf("expected output %s missing", path));
            return;
        end
        $fclose(handle);
        for (int index = 0; index < length; index++)
            expected_bytes[index] = 9'h100;
        $readmemh(path, expected_bytes, 0, length - 1);
        if (expected_bytes[length - 1] == 9'h100) begin
            check(1'b0, $sformatf("expected output %s is short", path));
            return;
        end

        wrong = 0;
        for (int offset = 0; offset < length; offset++) begin
            int part;
            int address;
            bit [7:0] value;
            locate(out_base[layer], offset, part, address);
            value = peek(port_of(engine, part), address);
            if (value != expected_bytes[offset][7:0]) begin
                wrong++;
                if (wrong <= REPORT_LIMIT) begin
                    int row_bytes = out_w[layer] * out_c[layer];
                    int y = offset / row_bytes;
                    int rest = offset % row_bytes;
                    int block = rest / (10 * out_w[layer]);
                    int lanes = out_c[layer] - 10 * block < 10 ? out_c[layer] - 10 * block : 10;
                    int position = rest - 10 * out_w[layer] * block;
                    $display("MISMATCH: interface %0d %s row %0d column %0d channel %0d: model %02x, engine %02x (device %0d address %06x)",
                             engine, layer_name(layer), y, position / lanes,
                             10 * block + position % lanes, expected_bytes[offset][7:0], value,
                             port_of(engine, part), address);
                end
            end
        end
        check(wrong == 0, $sformatf("interface %0d %s: %0d of %0d bytes differ from the model",
                                    engine, layer_name(layer), wrong, length));
    endtask

    task automatic finish_layer(int engine);
        int layer = current_layer[engine];
        longint busiest = 0;
        for (int part = 0; part < PORTS_PER_COPY; part++) begin
            longint busy = busy_ticks(port_of(engine, part)) - busy_mark[port_of(engine, part)];
            if (busy > busiest)
                busiest = busy;
        end
        layer_cycles[engine][layer] = cycle - layer_start[engine];
        layer_busy[engine][layer] = busiest;
        layer_done[engine][layer] = 1'b1;
        $display("interface %0d %s complete at cycle %0d after %0d cycles", engine,
                 layer_name(layer), cycle, layer_cycles[engine][layer]);
        compare_layer(engine, layer);
        enter_layer(engine, layer + 1);
    endtask

    // Port monitor

    task automatic monitor_step();
        bit busy [4];
        bit moved [4];
        if (!rst_n) begin
            for (int port = 0; port < 4; port++) begin
                ring_head[port] = 0;
                ring_count[port] = 0;
            end
            for (int engine = 0; engine < 4; engine++) begin
                running[engine] = 1'b0;
                writes_open[engine] = 0;
            end
        end else begin
            cycle++;

            // frames started in this cycle
            for (int engine = 0; engine < 4; engine++) begin
                busy[engine] = 1'b0;
                moved[engine] = 1'b0;
                if (start[engine]) begin
                    running[engine] = 1'b1;
                    frame_over[engine] = 1'b0;
                    conv1_seen[engine] = 1'b0;
                    violations[engine] = 0;
                    frame_commands[engine] = 0;
                    start_cycle[engine] = cycle;
                    enter_layer(engine, 0);
                end
            end

            for (int port = 0; port < 4; port++) begin
                int engine = owner(port);
                int part = port - engine;
                int layer = current_layer[engine];

                // commands
                if (cmd_valid[port] && cmd_ready[port]) begin
                    int first = int'(cmd_addr[port]);
                    int last = first + int'(cmd_len[port]);
                    int slot = (ring_head[port] + ring_count[port]) % RING;
                    bit slot_read = 1'b0;
                    port_commands[port]++;
                    frame_commands[engine]++;
                    if (first % 128 + int'(cmd_len[port]) > 127)
                        violation(engine, $sformatf("port %0d burst at %06x length %0d crosses a 128-byte block",
                                                    port, first, cmd_len[port] + 1));
                    if (!running[engine]) begin
                        stray++;
                        $display("ERROR: cycle %0d port %0d %s at %06x while interface %0d runs no frame",
                                 cycle, port, cmd_write[port] ? "write" : "read", first, engine);
                    end else if (cmd_write[port]) begin
                        if (!inside_range(out_low[engine][part], out_high[engine][part], first, last))
                            violation(engine, $sformatf("port %0d write %06x..%06x outside the output %06x..%06x",
                                                        port, first, last, out_low[engine][part],
                                                        out_high[engine][part] - 1));
                    end else if (inside_range(in_low[engine][part], in_high[engine][part], first, last)) begin
                        layer_in_read[engine][layer] += longint'(last) - longint'(first) + 1;
                        slot_read = layer == 0;
                        if (slot_read && conv1_seen[engine])
                            violation(engine, $sformatf("port %0d reads the frame slot at %06x after conv1_done",
                                                        port, first));
                    end else if (inside_range(weight_low[engine][part][0], weight_high[engine][part][0], first, last)
                                 || inside_range(weight_low[engine][part][1], weight_high[engine][part][1], first, last)) begin
                        layer_weight_read[engine][layer] += longint'(last) - longint'(first) + 1;
                    end else begin
                        violation(engine, $sformatf("port %0d read %06x..%06x outside the layer's input and weights",
                                                    port, first, last));
                    end
                    if (ring_count[port] == RING) begin
                        $display("ERROR: port %0d has more than %0d commands in flight", port, RING);
                        failed++;
                    end else begin
                        ring_write[port][slot] = cmd_write[port];
                        ring_addr[port][slot] = first;
                        ring_len[port][slot] = int'(cmd_len[port]);
                        ring_words[port][slot] = last / 2 - first / 2 + 1;
                        ring_moved[port][slot] = 0;
                        ring_slot_read[port][slot] = slot_read;
                        ring_count[port]++;
                        if (cmd_write[port])
                            writes_open[engine]++;
                    end
                end

                // write words
                if (wr_ready[port]) begin
                    int slot = -1;
                    for (int position = 0; position < ring_count[port]; position++) begin
                        int entry = (ring_head[port] + position) % RING;
                        if (slot < 0 && ring_write[port][entry] && ring_moved[port][entry] < ring_words[port][entry])
                            slot = entry;
                    end
                    moved[engine] = 1'b1;
                    if (slot < 0) begin
                        $display("ERROR: cycle %0d port %0d wr_ready with no write pending", cycle, port);
                        failed++;
                    end else begin
                        int word_address = (ring_addr[port][slot] & ~1) + 2 * ring_moved[port][slot];
                        bit [1:0] strobe = wr_strb[port];
                        for (int lane = 0; lane < 2; lane++) begin
                            int address = word_address + lane;
                            if (strobe[lane]) begin
                                if (address < ring_addr[port][slot]
                                        || address > ring_addr[port][slot] + ring_len[port][slot])
                                    violation(engine, $sformatf("port %0d strobe on byte %06x outside its command",
                                                                port, address));
                                else if (running[engine] && address >= out_low[engine][part]
                                         && address < out_high[engine][part]) begin
                                    int index = address - out_low[engine][part];
                                    if (written_map[port][index])
                                        violation(engine, $sformatf("port %0d writes byte %06x twice",
                                                                    port, address));
                                    else begin
                                        written_map[port][index] = 1'b1;
                                        written[engine]++;
                                    end
                                end
                            end
                        end
                        ring_moved[port][slot]++;
                    end
                end

                // read words
                if (rd_valid[port]) begin
                    int slot = -1;
                    for (int position = 0; position < ring_count[port]; position++) begin
                        int entry = (ring_head[port] + position) % RING;
                        if (slot < 0 && !ring_write[port][entry] && ring_moved[port][entry] < ring_words[port][entry])
                            slot = entry;
                    end
                    moved[engine] = 1'b1;
                    if (slot < 0) begin
                        $display("ERROR: cycle %0d port %0d read word with no read pending", cycle, port);
                        failed++;
                    end else begin
                        ring_moved[port][slot]++;
                    end
                end

                // responses
                if (resp_valid[port]) begin
                    if (ring_count[port] == 0) begin
                        $display("ERROR: cycle %0d port %0d response with no command", cycle, port);
                        failed++;
                    end else begin
                        if (ring_write[port][ring_head[port]])
                            writes_open[engine]--;
                        ring_head[port] = (ring_head[port] + 1) % RING;
                        ring_count[port]--;
                    end
                end

                // a port holds its copy while it offers a command or waits for words
                if (cmd_valid[port] && !cmd_ready[port])
                    busy[engine] = 1'b1;
                for (int position = 0; position < ring_count[port]; position++) begin
                    int entry = (ring_head[port] + position) % RING;
                    if (!ring_write[port][entry] || ring_moved[port][entry] < ring_words[port][entry])
                        busy[engine] = 1'b1;
                end
            end

            for (int engine = 0; engine < 4; engine++) begin
                if (running[engine] && !done[engine] && idle[engine] && cycle - start_cycle[engine] > 2)
                    violation(engine, "idle while a frame runs");

                if (running[engine] && current_layer[engine] < layer_count) begin

                    // count memory waits
                    if (busy[engine] && !moved[engine])
                        layer_wait[engine][current_layer[engine]]++;

                    // a layer ends when its whole output is written and acknowledged
                    if (out_total[engine] > 0 && written[engine] == out_total[engine]
                            && writes_open[engine] == 0)
                        finish_layer(engine);
                end

                // conv1 input reads complete
                if (conv1_done[engine]) begin
                    if (!running[engine] || conv1_seen[engine]) begin
                        stray++;
                        $display("ERROR: cycle %0d interface %0d conv1_done outside a frame or repeated",
                                 cycle, engine);
                    end else begin
                        conv1_seen[engine] = 1'b1;
                        conv1_cycle[engine] = cycle;
                        for (int part = 0; part < PORTS_PER_COPY; part++) begin
                            int port = port_of(engine, part);
                            for (int position = 0; position < ring_count[port]; position++) begin
                                int entry = (ring_head[port] + position) % RING;
                                if (ring_slot_read[port][entry] && ring_moved[port][entry] < ring_words[port][entry])
                                    violation(engine, $sformatf("conv1_done while port %0d still waits for frame words",
                                                                port));
                            end
                        end
                    end
                end

                // frame done
                if (done[engine]) begin
                    if (!running[engine]) begin
                        stray++;
                        $display("ERROR: cycle %0d interface %0d done outside a frame", cycle, engine);
                    end else begin
                        running[engine] = 1'b0;
                        frame_over[engine] = 1'b1;
                        done_cycle[engine] = cycle;
                        seen_tag[engine] = done_tag[engine];
                        seen_abort[engine] = done_abort[engine];
                        for (int part = 0; part < PORTS_PER_COPY; part++)
                            if (ring_count[port_of(engine, part)] != 0)
                                violation(engine, $sformatf("done with %0d commands outstanding on port %0d",
                                                            ring_count[port_of(engine, part)],
                                                            port_of(engine, part)));
                    end
                end
            end
        end
    endtask

    always @(posedge clk)
        monitor_step();

    // Copy 0 probe: where its memory-bound layers lose time

    localparam int PROBES = 17;
    longint probe [MAX_LAYERS][PROBES];

    function automatic string probe_name(int index);
        case (index)
            0: return "word taken";
            1: return "take waits, other port has a word";
            2: return "take waits, no word at all";
            3: return "row window shut";
            4: return "read offered, not taken";
            5: return "row read, rx FIFO full";
            6: return "reads, 14 tags out";
            7: return "writer result waits for FIFO room";
            8: return "depthwise waits for rows";
            9: return "depthwise waits for a bank half";
            10: return "device 0 serving";
            11: return "device 1 serving";
            12: return "device 0 idle, no command queued";
            13: return "device 1 idle, no command queued";
            14: return "device 0 idle, command queued";
            15: return "device 1 idle, command queued";
            16: return "writer word emitted";
            default: return "";
        endcase
    endfunction

`define PROBE_COPY(path) \
    always @(posedge clk) begin \
        if (rst_n && running[0] && current_layer[0] < layer_count) begin \
            int layer; \
            bit other; \
            layer = current_layer[0]; \
            other = PORTS_PER_COPY > 1 && path.reader.rx_valid[PORTS_PER_COPY - 1 - path.reader.burst_port]; \
            if (path.reader.take) probe[layer][0]++; \
            else if (path.reader.burst_valid && other) probe[layer][1]++; \
            else if (path.reader.burst_valid) probe[layer][2]++; \
            if (path.reader.rows_active && !path.reader.row_allowed && !path.reader.pending) probe[layer][3]++; \
            if (path.reader.pending && !path.reader.read_taken[path.reader.pending_port]) probe[layer][4]++; \
            if (!path.reader.pending && path.reader.row_allowed && !path.reader.port_room[path.reader.row_port]) probe[layer][5]++; \
            if (!path.reader.pending && !path.reader.tag_room && (path.reader.row_candidate || path.reader.weight_candidate)) probe[layer][6]++; \
            if (path.writer.active && path.writer.result_valid && !path.writer.room) probe[layer][7]++; \
            if (path.depthwise.state == 3'd2 && !path.depthwise.rows_ready) probe[layer][8]++; \
            if (path.depthwise.state == 3'd1 && !path.depthwise.band_free) probe[layer][9]++; \
            if (path.writer.step) probe[layer][16]++; \
            for (int part = 0; part < PORTS_PER_COPY; part++) begin \
                bit serving; \
                int queued; \
                case (part) \
                    0: begin serving = memory_0.device_free > memory_0.cycle * memory_0.ENGINE_TICKS; queued = memory_0.count; end \
                    default: begin serving = memory_1.device_free > memory_1.cycle * memory_1.ENGINE_TICKS; queued = memory_1.count; end \
                endcase \
                if (serving) probe[layer][10 + part]++; \
                else if (queued == 0) probe[layer][12 + part]++; \
                else probe[layer][14 + part]++; \
            end \
        end \
    end

    if (STRIPED) begin : probe_f
        `PROBE_COPY(variant_f.dut.g_copy[0].copy)
    end else begin : probe_s
        `PROBE_COPY(variant_s.dut.g_copy[0].copy)
    end

`undef PROBE_COPY

    task automatic print_probe();
        $display("copy 0 probe, share of each layer's cycles in %%");
        for (int index = 0; index < PROBES; index++) begin
            string line;
            if (!STRIPED && (index == 1 || index == 11 || index == 13 || index == 15))
                continue;
            line = probe_name(index);
            while (line.len() < 36)
                line = {line, " "};
            for (int layer = 0; layer < layer_count; layer++)
                line = {line, $sformatf(" %5.1f", layer_done[0][layer] && layer_cycles[0][layer] > 0
                                                   ? 100.0 * probe[layer][index] / layer_cycles[0][layer] : 0.0)};
            $display("%s", line);
        end
        $display("");
    endtask

    // Close the last port of interface 0 while its last layer ends, either in
    // the COPY_NEXT cycle or in the COPY_RUN cycle before it, from the copy's
    // own state at the falling edge. The memory keeps the port closed from the
    // next edge on.

    // engine_copy's state codes, in the order it declares them
    localparam logic [3:0] COPY_RUN = 4'd6;
    localparam logic [3:0] COPY_NEXT = 4'd7;

    int     last_close = -1;
    longint last_close_cycle;
    longint last_next_cycle;
    bit     last_close_offered;

`define LAST_CLOSE(path) \
    always @(negedge clk) begin \
        if (rst_n && path.layer_index + 5'd1 >= layers) begin \
            if (path.state == COPY_NEXT && last_next_cycle < 0) \
                last_next_cycle = cycle; \
            if ((last_close == 0 && path.state == COPY_NEXT) \
                || (last_close == 1 && path.state == COPY_RUN && path.settled && path.units_idle)) begin \
                close_mask[PORTS_PER_COPY - 1] = 1'b1; \
                close_port(PORTS_PER_COPY - 1, memory_cycle() + 1, 300); \
                last_close_cycle = cycle; \
                last_close_offered = cmd_valid[PORTS_PER_COPY - 1]; \
                last_close = -1; \
            end \
        end \
        for (int port = 0; port < 4; port++) \
            if (close_mask[port] && !memory_open[port]) \
                close_mask[port] = 1'b0; \
    end

    if (STRIPED) begin : last_close_f
        `LAST_CLOSE(variant_f.dut.g_copy[0].copy)
    end else begin : last_close_s
        `LAST_CLOSE(variant_s.dut.g_copy[0].copy)
    end

`undef LAST_CLOSE

    // run interface 0 alone with its port closed at the end of the last layer
    task automatic last_close_round(string title, int when);
        last_close_cycle = -1;
        last_next_cycle = -1;
        last_close = when;
        run_round(title, 4'b0001, FAST_STALLS, 5 + when, 4'(when), -1, 0, -1, 0);
        $display("interface 0: port %0d closed in cycle %0d, last layer in COPY_NEXT in cycle %0d",
                 PORTS_PER_COPY - 1, last_close_cycle, last_next_cycle);
        check(last_close_cycle >= 0 && last_next_cycle - last_close_cycle == when,
              $sformatf("interface 0: port closed in cycle %0d, last layer in COPY_NEXT in cycle %0d, %0d apart expected",
                        last_close_cycle, last_next_cycle, when));
        check(!last_close_offered, "interface 0: a command was offered when the port closed");
        while (!(&port_open))
            @(posedge clk);
    endtask

    // Reports

    task automatic print_table(int engine);
        longint frame = (frame_over[engine] ? done_cycle[engine] : cycle) - start_cycle[engine];
        longint budget_total = 0;
        string span = "start to done";
        if (!frame_over[engine])
            span = "not done, budget of the finished layers";
        $display("");
        $display("interface %0d, slot %0d, tag %02x: per-layer cycles against the budget (%s, 90 MHz)",
                 engine, frame_slot[engine], frame_tag[engine], VARIANT);
        $display("%s %3s %3s %10s %8s %8s %7s %10s %6s %6s %7s %7s %7s %7s %7s",
                 padded("layer", 8), "G", "wc", "cycles", "ms", "budget", "ratio", "mem wait", "wait",
                 "busy", "in x", "wt x", "dw ms", "pw ms", "mem ms");
        for (int layer = 0; layer < layer_count; layer++) begin
            real ms;
            real budget;
            if (!layer_done[engine][layer]) begin
                $display("%s %10s", padded(layer_name(layer), 8), "not done");
                continue;
            end
            ms = layer_cycles[engine][layer] / (ENGINE_MHZ * 1000.0);
            budget = budget_layer[layer] / (ENGINE_MHZ * 1000.0);
            budget_total += budget_layer[layer];
            $display("%s %3d %3s %10d %8.3f %8.3f %7.2f %10d %5.1f%% %5.1f%% %7.2f %7.2f %7.3f %7.3f %7.3f",
                     padded(layer_name(layer), 8), band[layer], cached_mark(cached[layer]),
                     layer_cycles[engine][layer], ms, budget, ms / budget,
                     layer_wait[engine][layer],
                     100.0 * layer_wait[engine][layer] / layer_cycles[engine][layer],
                     1.0 * layer_busy[engine][layer] / layer_cycles[engine][layer],
                     1.0 * layer_in_read[engine][layer] / input_bytes(layer),
                     1.0 * layer_weight_read[engine][layer] / wt_bytes[layer],
                     budget_dw[layer] / (ENGINE_MHZ * 1000.0), budget_pw[layer] / (ENGINE_MHZ * 1000.0),
                     budget_mem[layer] / (ENGINE_MHZ * 1000.0));
        end
        $display("frame            %10d %8.3f %8.3f %7.2f   (%s; period 66.667 ms)", frame,
                 frame / (ENGINE_MHZ * 1000.0), budget_total / (ENGINE_MHZ * 1000.0),
                 budget_total > 0 ? 1.0 * frame / budget_total : 0.0, span);
        $display("");
    endtask

    // Sequence

    bit mode_rate;
    int seed = 1;
    longint timeout;

    task automatic load_case();
        int handle;
        int items;
        string path;

        path = {case_dir, "/case.txt"};
        handle = $fopen(path, "r");
        if (handle == 0) $fatal(1, "cannot open %s", path);
        items = $fscanf(handle, "%s %d %d %d", variant_name, layer_count, image_count, background_period);
        if (items != 4) $fatal(1, "%s: bad first line", path);
        if (variant_name != (STRIPED ? "F" : "S"))
            $fatal(1, "case is for variant %s, bench built for %s", variant_name, VARIANT);
        if (image_count > MAX_IMAGES || layer_count > MAX_LAYERS) $fatal(1, "%s: too many images or layers", path);
        for (int image = 0; image < image_count; image++)
            if ($fscanf(handle, "%d %d", image_copy[image], image_slot[image]) != 2)
                $fatal(1, "%s: image %0d missing", path, image);
        $fclose(handle);

        path = {case_dir, "/layers.txt"};
        handle = $fopen(path, "r");
        if (handle == 0) $fatal(1, "cannot open %s", path);
        for (int layer = 0; layer < layer_count; layer++) begin
            items = $fscanf(handle, "%d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d",
                            kind[layer], stride[layer], in_w[layer], in_h[layer], in_c[layer],
                            out_w[layer], out_h[layer], out_c[layer], in_base[layer],
                            out_base[layer], wt_base[layer], wt_bytes[layer], cached[layer],
                            band[layer], budget_dw[layer], budget_pw[layer], budget_mem[layer],
                            budget_layer[layer]);
            if (items != 18) $fatal(1, "%s: layer %0d malformed", path, layer);
        end
        $fclose(handle);

        path = {case_dir, "/desc.hex"};
        handle = $fopen(path, "r");
        if (handle == 0) $fatal(1, "cannot open %s", path);
        $fclose(handle);
        $readmemh(path, descriptors);

        for (int device = 0; device < 4; device++) begin
            path = $sformatf("%s/dev%0d.hex", case_dir, device);
            handle = $fopen(path, "r");
            if (handle == 0) $fatal(1, "cannot open %s", path);
            $fclose(handle);
            case (device)
                0: memory_0.load(path);
                1: memory_1.load(path);
                2: memory_2.load(path);
                default: memory_3.load(path);
            endcase
        end
        $display("case %s: variant %s, %0d layers, %0d images", case_dir, VARIANT, layer_count, image_count);
    endtask

    function automatic int image_of(int copy, int slot);
        for (int image = 0; image < image_count; image++)
            if (image_copy[image] == copy && image_slot[image] == slot)
                return image;
        return -1;
    endfunction

    task automatic wait_cycles(int count);
        repeat (count) @(posedge clk);
    endtask

    // start a frame on every interface in the mask, in the current cycle
    task automatic start_frames(string title, bit [3:0] mask, int mode, int slot_shift,
                                bit [3:0] abort_mask, int close_interface, longint close_after,
                                int abort_interface, longint abort_after);
        $display("");
        $display("round: %s, interfaces %b", title, mask);
        for (int port = 0; port < 4; port++)
            configure_port(port, mode, background_period, seed * 7 + port + 17 * slot_shift);

        // set the frames up
        for (int engine = 0; engine < 4; engine++) begin
            if (!mask[engine])
                continue;
            frame_copy[engine] = STRIPED ? engine / 2 : engine;
            frame_slot[engine] = -1;
            for (int step = 0; step < 3; step++) begin
                int slot = (frame_copy[engine] + slot_shift + step) % 3;
                if (frame_slot[engine] < 0 && image_of(frame_copy[engine], slot) >= 0)
                    frame_slot[engine] = slot;
            end
            frame_tag[engine] = 8'(64 + 16 * slot_shift + engine);
            abort_planned[engine] = abort_mask[engine];
            check(idle[engine] === 1'b1, $sformatf("interface %0d idle before its start", engine));
        end

        // arrange the injected aborts
        if (abort_interface >= 0)
            abort_command(port_of(abort_interface, 0), accepted(port_of(abort_interface, 0)) + abort_after);
        if (close_interface >= 0)
            close_port(port_of(close_interface, PORTS_PER_COPY - 1), memory_cycle() + 2 + close_after, 300);

        for (int engine = 0; engine < 4; engine++) begin
            if (mask[engine]) begin
                start_tag[engine] <= frame_tag[engine];
                start_slot[engine] <= 2'(frame_slot[engine]);
                $display("interface %0d: start, tag %02x, slot %0d%s", engine, frame_tag[engine],
                         frame_slot[engine], note(abort_planned[engine]));
            end
        end
        start <= mask;
        @(posedge clk);
        start <= '0;
    endtask

    // wait for every done and check the frames
    task automatic finish_frames(bit [3:0] mask, int mode);
        longint began = cycle;
        bit all_over;

        // wait for the done reports
        do begin
            @(posedge clk);
            all_over = 1'b1;
            for (int engine = 0; engine < 4; engine++)
                if (mask[engine] && !frame_over[engine])
                    all_over = 1'b0;
        end while (!all_over && cycle - began < timeout);

        for (int engine = 0; engine < 4; engine++) begin
            if (!mask[engine])
                continue;
            if (!frame_over[engine]) begin
                check(1'b0, $sformatf("interface %0d: no done within %0d cycles (at %s, %0d of %0d output bytes written, %0d writes open)",
                                      engine, timeout, layer_name(current_layer[engine]), written[engine],
                                      out_total[engine], writes_open[engine]));
                print_table(engine);
                continue;
            end
            $display("interface %0d: done after %0d cycles, tag %02x, abort %0d, %0d commands",
                     engine, done_cycle[engine] - start_cycle[engine], seen_tag[engine],
                     seen_abort[engine], frame_commands[engine]);
            check(seen_tag[engine] == frame_tag[engine],
                  $sformatf("interface %0d: done_tag %02x, started with %02x", engine,
                            seen_tag[engine], frame_tag[engine]));
            check(seen_abort[engine] == abort_planned[engine],
                  $sformatf("interface %0d: done_abort %0d, expected %0d", engine,
                            seen_abort[engine], abort_planned[engine]));
            if (!abort_planned[engine]) begin
                check(conv1_seen[engine] && conv1_cycle[engine] < done_cycle[engine],
                      $sformatf("interface %0d: conv1_done before done", engine));
                check(current_layer[engine] == layer_count,
                      $sformatf("interface %0d: done after %0d of %0d layers", engine,
                                current_layer[engine], layer_count));
                if (mode == HYPERRAM || mode_rate)
                    print_table(engine);
                if (mode_rate && engine == 0)
                    print_probe();
                if (mode_rate)
                    check(done_cycle[engine] - start_cycle[engine] <= PERIOD_CYCLES,
                          $sformatf("interface %0d: frame of %0d cycles within the %0d-cycle period",
                                    engine, done_cycle[engine] - start_cycle[engine], PERIOD_CYCLES));
            end
            check(violations[engine] == 0,
                  $sformatf("interface %0d: %0d port rule violations in the frame", engine,
                            violations[engine]));
        end

        // the copies must be idle and quiet after done
        wait_cycles(16);
        for (int engine = 0; engine < 4; engine++)
            if (mask[engine] && frame_over[engine])
                check(idle[engine] === 1'b1, $sformatf("interface %0d idle 16 cycles after done", engine));
    endtask

    task automatic run_round(string title, bit [3:0] mask, int mode, int slot_shift,
                             bit [3:0] abort_mask, int close_interface, longint close_after,
                             int abort_interface, longint abort_after);
        start_frames(title, mask, mode, slot_shift, abort_mask, close_interface, close_after,
                     abort_interface, abort_after);
        finish_frames(mask, mode);
    endtask

    // reset the region in mid-frame, then start again in the first cycle after the reset
    task automatic reset_round(bit [3:0] mask, longint after);
        start_frames("clk_eng reset in mid-frame", mask, FAST, 3, '0, -1, 0, -1, 0);
        wait_cycles(int'(after));
        for (int engine = 0; engine < 4; engine++)
            if (mask[engine])
                check(!frame_over[engine], $sformatf("interface %0d still running when the reset asserts",
                                                     engine));
        $display("reset asserted at cycle %0d for 10 cycles", cycle);
        rst_n = 1'b0;
        wait_cycles(10);
        rst_n = 1'b1;
        run_round("frames started in the first cycle after the reset", mask, FAST_STALLS, 4,
                  '0, -1, 0, -1, 0);
    endtask

    // Checks on the interfaces that have no copy

    always @(posedge clk) begin
        if (rst_n) begin
            for (int engine = 0; engine < 4; engine++) begin
                if (!present[engine] && (done[engine] || conv1_done[engine])) begin
                    stray++;
                    $display("ERROR: cycle %0d interface %0d has no copy but reports done", cycle, engine);
                end
            end
        end
    end

    initial begin
        bit [3:0] expected_present;
        bit [31:0] expected_info;
        longint frame_budget;
        string mode_name;

        if (!$value$plusargs("case=%s", case_dir)) $fatal(1, "give +case=<folder>");
        if (!$value$plusargs("mode=%s", mode_name)) mode_name = "small";
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("crossing_commands=%d", crossing_commands));
        void'($value$plusargs("crossing_words=%d", crossing_words));
        mode_rate = mode_name == "rate";
        load_case();
        layers = 5'(layer_count);
        frame_budget = 0;
        for (int layer = 0; layer < layer_count; layer++)
            frame_budget += budget_layer[layer];
        timeout = mode_rate ? 3 * frame_budget : 50 * frame_budget + 200000;
        void'($value$plusargs("timeout=%d", timeout));
        $display("mode %s, seed %0d, frame budget %0d cycles, timeout %0d cycles", mode_name, seed,
                 frame_budget, timeout);
        $display("crossing limits: %0d commands, %0d words", crossing_commands, crossing_words);

        // reset
        rst_n = 1'b0;
        wait_cycles(10);
        rst_n = 1'b1;
        wait_cycles(20);

        // region shape
        expected_present = STRIPED ? 4'b0101 : 4'b1111;
        expected_info = STRIPED ? 32'h0001_0A22 : 32'h0000_0A14;
        check(present === expected_present, $sformatf("present %b, expected %b", present, expected_present));
        check(engine_info === expected_info, $sformatf("engine_info %08x, expected %08x", engine_info, expected_info));
        check((idle & expected_present) === expected_present, $sformatf("idle %b after reset", idle));

        if (mode_rate) begin
            bit [3:0] mask;
            mask = '0;
            for (int image = 0; image < image_count; image++)
                mask[STRIPED ? 2 * image_copy[image] : image_copy[image]] = 1'b1;
            run_round("full size, HyperRAM-like memory", mask, HYPERRAM, 0, '0, -1, 0, -1, 0);
        end else begin
            int abort_interface;
            int close_interface;
            longint half_frame;
            longint half_commands;

            abort_interface = 0;
            close_interface = STRIPED ? 2 : 1;
            run_round("fast memory with random stalls", expected_present, FAST_STALLS, 0, '0, -1, 0, -1, 0);
            half_frame = 2 * (done_cycle[close_interface] - start_cycle[close_interface]) / 5;
            half_commands = port_commands[port_of(abort_interface, 0)] / 2;

            run_round("aborts: resp_abort on interface 0, port closed on the next copy",
                      expected_present, FAST_STALLS, 1, 4'(1 << abort_interface) | 4'(1 << close_interface),
                      close_interface, half_frame, abort_interface, half_commands);

            // Wait for the closed port to open again before the next round. A copy
            // that finishes its abort early reports done while the port is still
            // closed, and the scheduler would not start it until the port opens.
            while (!(&port_open))
                @(posedge clk);
            $display("ports open again at cycle %0d", cycle);

            run_round("HyperRAM-like memory after the aborts", expected_present, HYPERRAM, 2, '0, -1, 0, -1, 0);

            // A port that closes in the cycle in which the last layer completes
            // leaves the done without abort. One cycle earlier the frame aborts.
            last_close_round("port closed in the COPY_NEXT cycle of the last layer", 0);
            last_close_round("port closed one cycle before the COPY_NEXT cycle of the last layer", 1);

            reset_round(expected_present, half_frame);
        end

        check(stray == 0, $sformatf("%0d commands or reports outside a frame", stray));
        $display("");
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "engine region testbench failed");
        $finish;
    end

endmodule

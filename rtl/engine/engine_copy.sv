// Engine copy

module engine_copy
    import engine_pkg::*;
#(
    parameter int PIXELS = 1
) (
    input  logic                    clk,
    input  logic                    rst_n,

    // engine interface
    output logic                    idle,
    input  logic                    start,
    input  logic [7:0]              start_tag,
    input  logic [1:0]              start_slot,
    output logic                    conv1_done,
    output logic                    done,
    output logic [7:0]              done_tag,
    output logic                    done_abort,
    input  logic [4:0]              layers,

    // descriptor store, shared with the other copies
    output logic                    desc_request,
    output logic [7:0]              desc_addr,
    input  logic                    desc_grant,
    input  logic                    desc_valid,
    input  logic [31:0]             desc_data,

    // burst ports, one per device
    input  logic [PIXELS-1:0]       port_open,
    output logic [PIXELS-1:0]       cmd_valid,
    input  logic [PIXELS-1:0]       cmd_ready,
    output logic [PIXELS-1:0]       cmd_write,
    output logic [PIXELS-1:0][22:0] cmd_addr,
    output logic [PIXELS-1:0][6:0]  cmd_len,
    output logic [PIXELS-1:0][15:0] wr_data,
    output logic [PIXELS-1:0][1:0]  wr_strb,
    input  logic [PIXELS-1:0]       wr_ready,
    input  logic [PIXELS-1:0]       rd_valid,
    input  logic [PIXELS-1:0][15:0] rd_data,
    input  logic [PIXELS-1:0]       resp_valid,
    input  logic [PIXELS-1:0]       resp_abort
);

    localparam int PORTS = PIXELS;

    typedef enum logic [3:0] {
        COPY_IDLE, COPY_FETCH, COPY_SETUP, COPY_MULTIPLY, COPY_COUNT, COPY_START, COPY_RUN,
        COPY_NEXT, COPY_DRAIN, COPY_SETTLE
    } copy_state_t;

    copy_state_t state;
    layer_t      layer;
    logic        flush, flush_next;
    logic [4:0]  layer_index;
    logic [1:0]  slot;
    logic [7:0]  tag;
    logic [31:0] words [8];
    logic [3:0]  requested, received;
    logic [4:0]  settle;
    logic        frame_abort, frame_starting;
    logic        running, settled, units_idle;
    logic        conv1_reported;

    // unit status
    logic             reader_busy, depthwise_busy, pointwise_busy, writer_busy;
    logic             receive_idle;
    logic [PORTS-1:0] port_quiet, port_aborted;
    logic [11:0]      rows_received;

    // Ignore the registered port aborts in a frame's first cycle, where they
    // still show the cycle of the start. Nothing is in flight yet, and a port
    // that stays closed shows one cycle later.
    assign idle         = state == COPY_IDLE;
    assign frame_abort  = state != COPY_IDLE && !flush && !frame_starting && |port_aborted;
    assign flush_next   = frame_abort || state == COPY_DRAIN || (state == COPY_SETTLE && settle != 5'd31);
    assign desc_request = state == COPY_FETCH && requested != 4'd8;
    assign desc_addr    = {layer_index, requested[2:0]};

    // Flush and layer start reach every flop of the copy, so each unit gets
    // its own registered copy, decoded from the next state. Keep on each
    // block stops synthesis from merging the copies again.
    logic             flush_reader, flush_depthwise, flush_pointwise, flush_writer;
    logic [PORTS-1:0] flush_port;
    logic             start_reader, start_depthwise, start_pointwise, start_writer;
    logic             start_next;

    assign start_next = state == COPY_START && !frame_abort;

    (* keep *) always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) flush <= 1'b0; else flush <= flush_next;
    (* keep *) always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) flush_reader <= 1'b0; else flush_reader <= flush_next;
    (* keep *) always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) flush_depthwise <= 1'b0; else flush_depthwise <= flush_next;
    (* keep *) always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) flush_pointwise <= 1'b0; else flush_pointwise <= flush_next;
    (* keep *) always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) flush_writer <= 1'b0; else flush_writer <= flush_next;
    (* keep *) always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) start_reader <= 1'b0; else start_reader <= start_next;
    (* keep *) always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) start_depthwise <= 1'b0; else start_depthwise <= start_next;
    (* keep *) always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) start_pointwise <= 1'b0; else start_pointwise <= start_next;
    (* keep *) always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) start_writer <= 1'b0; else start_writer <= start_next;

    for (genvar p = 0; p < PORTS; p++) begin : g_flush
        (* keep *) always_ff @(posedge clk or negedge rst_n)
            if (!rst_n) flush_port[p] <= 1'b0; else flush_port[p] <= flush_next;
    end

    // ------------------------------------------------------------------
    // Set-up arithmetic: a shift-and-add multiplier and two counting loops

    logic [23:0] product, multiplicand;
    logic [15:0] multiplier;
    logic [1:0]  multiply_step;
    logic [15:0] channels_left;
    logic [10:0] slot_total;
    logic [9:0]  band_total;
    logic [7:0]  band_limit;
    logic        blocks_counted, band_counted;
    logic [9:0]  in_channels;
    logic [15:0] out_channels;

    assign in_channels  = (words[0][7:0] == 8'd0) ? 10'd4 : words[2][25:16];
    assign out_channels = words[3][15:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state          <= COPY_IDLE;
            layer          <= '0;
            layer_index    <= '0;
            slot           <= '0;
            tag            <= '0;
            requested      <= '0;
            received       <= '0;
            settle         <= '0;
            done           <= 1'b0;
            done_tag       <= '0;
            done_abort     <= 1'b0;
            conv1_done     <= 1'b0;
            conv1_reported <= 1'b0;
            frame_starting <= 1'b0;
            running        <= 1'b0;
            product        <= '0;
            multiplicand   <= '0;
            multiplier     <= '0;
            multiply_step  <= '0;
            channels_left  <= '0;
            slot_total     <= '0;
            band_total     <= '0;
            band_limit     <= '0;
            blocks_counted <= 1'b0;
            band_counted   <= 1'b0;
        end else begin
            done           <= 1'b0;
            conv1_done     <= 1'b0;
            frame_starting <= state == COPY_IDLE && start && layers != 0;

            // conv1 has all its input once every row of layer 0 has landed
            running <= state == COPY_RUN;
            settled <= running && state == COPY_RUN;
            if (running && layer_index == 0 && !conv1_reported && rows_received == layer.in_h) begin
                conv1_done     <= 1'b1;
                conv1_reported <= 1'b1;
            end

            if (frame_abort) begin
                state <= COPY_DRAIN;
            end else begin
                case (state)
                    COPY_IDLE: begin
                        if (start) begin
                            tag            <= start_tag;
                            slot           <= start_slot;
                            layer_index    <= '0;
                            requested      <= '0;
                            received       <= '0;
                            conv1_reported <= 1'b0;
                            if (layers == 0) state <= COPY_NEXT;
                            else state <= COPY_FETCH;
                        end
                    end

                    // read the eight descriptor words
                    COPY_FETCH: begin
                        if (desc_request && desc_grant) requested <= requested + 4'd1;
                        if (desc_valid) begin
                            words[received[2:0]] <= desc_data;
                            received <= received + 4'd1;
                            if (received == 4'd7) state <= COPY_SETUP;
                        end
                    end

                    COPY_SETUP: begin
                        layer.conv1       <= words[0][7:0] == 8'd0;
                        layer.dw_relu     <= words[0][8];
                        layer.pw_relu     <= words[0][9];
                        layer.dense       <= words[0][12] && words[0][7:0] != 8'd0;
                        layer.stride2     <= words[0][23:16] == 8'd2;
                        layer.dw_shift    <= words[0][28:24];
                        layer.pw_shift    <= words[1][4:0];
                        layer.in_w        <= words[1][27:16];
                        layer.in_h        <= words[2][11:0];
                        layer.out_w       <= (words[0][23:16] == 8'd2) ? 12'((words[1][27:16] + 12'd1) >> 1)
                                                                       : words[1][27:16];
                        layer.out_h       <= (words[0][23:16] == 8'd2) ? 12'((words[2][11:0] + 12'd1) >> 1)
                                                                       : words[2][11:0];
                        layer.in_c        <= in_channels;
                        layer.out_c       <= out_channels;
                        layer.groups      <= (words[0][7:0] == 8'd0) ? 9'd14 : 9'(in_channels >> 2);
                        layer.records     <= (words[0][7:0] == 8'd0) ? 10'd14
                                             : words[0][12] ? {1'b0, in_channels[9:2], 1'b0} : {2'd0, in_channels[9:2]};
                        layer.slices      <= (words[0][7:0] == 8'd0) ? 5'd2 : 5'((in_channels + 10'd31) >> 5);
                        layer.dw_groups   <= (words[0][7:0] == 8'd0) ? 8'd1
                                             : (PIXELS == 1) ? 8'(in_channels >> 2) : 8'((in_channels + 10'd15) >> 4);
                        layer.in_base     <= words[4][22:0] + ((layer_index == 0) ? {3'd0, slot, 18'd0} : 23'd0);
                        layer.out_base    <= words[5][22:0];
                        layer.wt_base     <= words[6][22:0];
                        layer.pw_base     <= (words[0][7:0] == 8'd0) ? words[6][22:0]
                                                                    : words[6][22:0] + {9'd0, in_channels, 4'd0};
                        product           <= '0;
                        multiplicand      <= {12'd0, words[1][27:16]};
                        multiplier        <= {6'd0, in_channels};
                        multiply_step     <= '0;
                        state             <= COPY_MULTIPLY;
                    end

                    // in_w x channels, out_w x out_c, pixel words x slices
                    COPY_MULTIPLY: begin
                        if (multiplier != 0) begin
                            if (multiplier[0]) product <= product + multiplicand;
                            multiplicand <= multiplicand << 1;
                            multiplier   <= multiplier >> 1;
                        end else begin
                            product       <= '0;
                            multiply_step <= multiply_step + 2'd1;
                            case (multiply_step)
                                2'd0: begin
                                    layer.in_row_bytes <= product;
                                    multiplicand       <= {12'd0, layer.out_w};
                                    multiplier         <= layer.out_c;
                                end
                                2'd1: begin
                                    layer.out_row_bytes <= product;
                                    layer.pixel_words   <= (PIXELS == 1) ? layer.out_w : 12'((layer.out_w + 12'd1) >> 1);
                                    layer.block_bytes   <= layer.dense ? 16'd40 + {2'd0, layer.groups, 5'd0}
                                                                       + {3'd0, layer.groups, 4'd0} + {6'd0, layer.groups, 1'b0}
                                                                     : 16'd40 + {3'd0, layer.groups, 4'd0}
                                                                       + {4'd0, layer.groups, 3'd0} + {7'd0, layer.groups};
                                    layer.block_slots   <= layer.records + 10'd2;
                                    multiplicand        <= (PIXELS == 1) ? {12'd0, layer.out_w}
                                                                         : {12'd0, 12'((layer.out_w + 12'd1) >> 1)};
                                    multiplier          <= {11'd0, layer.slices};
                                end
                                default: begin
                                    layer.row_words <= (product > 24'd512) ? 10'd512 : product[9:0];
                                    layer.blocks    <= '0;
                                    channels_left   <= layer.out_c;
                                    slot_total      <= '0;
                                    band_total      <= (product > 24'd512) ? 10'd512 : product[9:0];
                                    layer.band      <= 8'd1;
                                    band_limit      <= (words[1][15:8] == 0) ? 8'd1
                                                       : (layer.out_h < 12'(words[1][15:8])) ? layer.out_h[7:0]
                                                       : words[1][15:8];
                                    blocks_counted  <= 1'b0;
                                    band_counted    <= 1'b0;
                                    state           <= COPY_COUNT;
                                end
                            endcase
                        end
                    end

                    // blocks of ten, their weight slots, and the band that fits a half
                    COPY_COUNT: begin
                        if (channels_left != 0) begin
                            layer.blocks  <= layer.blocks + 16'd1;
                            if (channels_left <= 16'd10) layer.last_block_size <= channels_left[3:0];
                            channels_left <= (channels_left > 16'd10) ? channels_left - 16'd10 : 16'd0;
                            if (slot_total <= 11'd512) slot_total <= slot_total + {1'b0, layer.block_slots};
                        end else begin
                            blocks_counted <= 1'b1;
                        end
                        if (layer.band < band_limit && {1'b0, band_total} + {1'b0, layer.row_words} <= 11'd512) begin
                            layer.band <= layer.band + 8'd1;
                            band_total <= band_total + layer.row_words;
                        end else begin
                            band_counted <= 1'b1;
                        end
                        if (blocks_counted && band_counted) begin
                            layer.cached <= words[0][10] && slot_total <= 11'd512;
                            state        <= COPY_START;
                        end
                    end

                    COPY_START: begin
                        state <= COPY_RUN;
                    end

                    // the unit status is registered, so wait until it follows this layer
                    COPY_RUN: begin
                        if (settled && units_idle) state <= COPY_NEXT;
                    end

                    COPY_NEXT: begin
                        if (layer_index + 5'd1 >= layers) begin
                            done       <= 1'b1;
                            done_tag   <= tag;
                            done_abort <= 1'b0;
                            state      <= COPY_IDLE;
                        end else begin
                            layer_index <= layer_index + 5'd1;
                            requested   <= '0;
                            received    <= '0;
                            state       <= COPY_FETCH;
                        end
                    end

                    // Let every transfer in flight end, then keep discarding
                    // read words for a while in case any trail their response.
                    COPY_DRAIN: begin
                        settle <= '0;
                        if (&port_quiet) state <= COPY_SETTLE;
                    end

                    COPY_SETTLE: begin
                        if (settle != 5'd30 || receive_idle) settle <= settle + 5'd1;
                        if (!(&port_quiet)) settle <= '0;
                        if (settle == 5'd31) begin
                            done       <= 1'b1;
                            done_tag   <= tag;
                            done_abort <= 1'b1;
                            state      <= COPY_IDLE;
                        end
                    end

                    default: state <= COPY_IDLE;
                endcase
            end
        end
    end

    // ------------------------------------------------------------------
    // Units

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) units_idle <= 1'b0;
        else units_idle <= !reader_busy && !depthwise_busy && !pointwise_busy && !writer_busy && &port_quiet;
    end

    logic [11:0]                   depthwise_row;
    logic [15:0]                   blocks_used, blocks_loaded, bands_released, filling_band;
    logic [7:0]                    rows_written;
    logic                          line_write;
    logic [2:0]                    line_slot;
    logic [12:0]                   line_byte;
    logic [15:0]                   line_data, line_data_high;
    logic                          line_pair;
    logic                          kernel_write, kernels_loaded;
    logic [8:0]                    kernel_addr;
    logic [103:0]                  kernel_data;
    logic                          record_write;
    logic [9:0]                    record_addr;
    logic [RECORD_BITS-1:0]        record_data;
    logic [PORTS-1:0]              read_valid, read_taken;
    logic [22:0]                   read_addr;
    logic [6:0]                    read_len;
    logic                          bank_write;
    logic [9:0]                    bank_addr;
    logic [8*PIXELS-1:0]           bank_enable;
    logic [256*PIXELS-1:0]         bank_data;
    logic                          result_valid, result_pop;
    logic [8*LANES*PIXELS-1:0]     result_data;
    logic [PORTS-1:0]              write_valid, write_taken, write_word_pop;
    logic [PORTS-1:0][22:0]        write_addr;
    logic [PORTS-1:0][6:0]         write_len;
    logic [PORTS-1:0][15:0]        write_word;
    logic [PORTS-1:0][1:0]         write_strb;

    engine_reader #(.PIXELS(PIXELS)) reader (
        .clk, .rst_n, .flush(flush_reader), .layer_start(start_reader), .layer, .busy(reader_busy),
        .receive_idle,
        .depthwise_row, .blocks_used,
        .line_write, .line_slot, .line_byte, .line_data, .line_data_high, .line_pair, .rows_received,
        .kernel_write, .kernel_addr, .kernel_data, .kernels_loaded,
        .record_write, .record_addr, .record_data, .blocks_loaded,
        .read_valid, .read_addr, .read_len, .read_taken,
        .rd_valid(rd_valid & port_open), .rd_data);

    engine_depthwise #(.PIXELS(PIXELS)) depthwise (
        .clk, .rst_n, .flush(flush_depthwise), .layer_start(start_depthwise), .layer, .busy(depthwise_busy),
        .line_write, .line_slot, .line_byte, .line_data, .line_data_high, .line_pair, .rows_received,
        .kernel_write, .kernel_addr, .kernel_data, .kernels_loaded,
        .issue_row(depthwise_row),
        .bands_released, .filling_band, .rows_written,
        .bank_write, .bank_addr, .bank_enable, .bank_data);

    engine_pointwise #(.PIXELS(PIXELS)) pointwise (
        .clk, .rst_n, .flush(flush_pointwise), .layer_start(start_pointwise), .layer, .busy(pointwise_busy),
        .bank_write, .bank_addr, .bank_enable, .bank_data,
        .filling_band, .rows_written, .bands_released,
        .record_write, .record_addr, .record_data, .blocks_loaded, .blocks_used,
        .result_valid, .result_data, .result_pop);

    engine_writer #(.PIXELS(PIXELS)) writer (
        .clk, .rst_n, .flush(flush_writer), .layer_start(start_writer), .layer, .busy(writer_busy),
        .result_valid, .result_data, .result_pop,
        .write_valid, .write_addr, .write_len, .write_taken, .write_word, .write_strb, .write_word_pop);

    for (genvar p = 0; p < PORTS; p++) begin : g_port
        engine_port port (
            .clk, .rst_n, .flush(flush_port[p]),
            .read_valid(read_valid[p]), .read_addr, .read_len, .read_taken(read_taken[p]),
            .write_valid(write_valid[p]), .write_addr(write_addr[p]), .write_len(write_len[p]),
            .write_taken(write_taken[p]), .write_word(write_word[p]), .write_strb(write_strb[p]),
            .write_word_pop(write_word_pop[p]),
            .quiet(port_quiet[p]), .aborted(port_aborted[p]),
            .port_open(port_open[p]), .cmd_valid(cmd_valid[p]), .cmd_ready(cmd_ready[p]),
            .cmd_write(cmd_write[p]), .cmd_addr(cmd_addr[p]), .cmd_len(cmd_len[p]),
            .wr_data(wr_data[p]), .wr_strb(wr_strb[p]), .wr_ready(wr_ready[p]),
            .resp_valid(resp_valid[p]), .resp_abort(resp_abort[p]));
    end

endmodule

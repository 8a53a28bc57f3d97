// Output reader

module out_reader (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             link_rst_n,

    // configuration copy
    input  logic             config_loaded,
    input  logic             stripe,
    input  logic [22:0]      tap_base,
    input  logic [23:0]      tap_length,
    input  logic [22:0]      final_base,
    input  logic [23:0]      final_length,

    // result queue
    input  logic             res_valid,
    output logic             res_ready,
    input  logic [1:0]       res_camera,
    input  logic [15:0]      res_seq,
    input  logic [31:0]      res_time,
    output logic             res_free,
    output logic [1:0]       res_free_camera,
    output logic             res_lost,
    output logic [1:0]       res_lost_camera,

    // burst ports, one per device
    output logic [3:0]       cmd_valid,
    input  logic [3:0]       cmd_ready,
    output logic [3:0]       cmd_write,
    output logic [3:0][22:0] cmd_addr,
    output logic [3:0][6:0]  cmd_len,
    output logic [3:0][15:0] wr_data,
    output logic [3:0][1:0]  wr_strb,
    input  logic [3:0]       rd_valid,
    input  logic [3:0][15:0] rd_data,
    input  logic [3:0]       resp_valid,
    input  logic [3:0]       resp_abort,
    input  logic [3:0]       port_open,
    input  logic [3:0]       device_down,

    // payload buffer write side
    output logic             even_write,
    output logic [9:0]       even_write_address,
    output logic [7:0]       even_write_data,
    output logic             odd_write,
    output logic [9:0]       odd_write_address,
    output logic [7:0]       odd_write_data,

    // filled buffers to the framer
    output logic             payload_valid,
    input  logic             payload_ready,
    output logic             payload_buffer,
    output logic [1:0]       payload_camera,
    output logic             payload_tensor,
    output logic             payload_last,
    output logic [15:0]      payload_seq,
    output logic [31:0]      payload_time,
    output logic [23:0]      payload_offset,
    output logic [10:0]      payload_length,
    output logic [25:0]      payload_sum,
    input  logic [1:0]       buffer_free
);

    typedef enum logic [3:0] {
        IDLE,
        TENSOR_START,
        PAYLOAD_START,
        PLAN,
        SIZE,
        SPAN,
        OFFER,
        WAIT,
        ADVANCE,
        RETRY,
        HANDOFF,
        TENSOR_END,
        ABANDON
    } state_t;

    state_t state;

    // link to the framer
    logic link_up;
    logic link_seen;
    logic link_fall;
    logic link_lost;

    cdc_sync link_sync (.clk(clk), .rst_n(rst_n), .d(link_rst_n), .q(link_up));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) link_seen <= 1'b0;
        else        link_seen <= link_up;
    end

    assign link_fall = link_seen && !link_up;

    // A short reset can come and go while a burst is outstanding, so the loss
    // is held until the result in progress has been given up or finished.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)              link_lost <= 1'b0;
        else if (link_fall)      link_lost <= 1'b1;
        else if (state == IDLE)  link_lost <= 1'b0;
    end

    // The scheduler sits in another box, so the ready is a register that is
    // never high two cycles running, and a result is taken into registers
    // before the sequencer looks at it.
    logic        result_taken;
    logic [1:0]  taken_camera;
    logic [15:0] taken_seq;
    logic [31:0] taken_time;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            res_ready    <= 1'b0;
            result_taken <= 1'b0;
        end else begin
            res_ready    <= state == IDLE && link_up && config_loaded && !res_ready && !result_taken;
            result_taken <= res_valid && res_ready;
        end
    end

    always_ff @(posedge clk) begin
        if (res_ready) {taken_camera, taken_seq, taken_time} <= {res_camera, res_seq, res_time};
    end

    // result in progress
    logic [1:0]  camera;
    logic [15:0] seq;
    logic [31:0] timestamp;
    logic        striped;
    logic [22:0] saved_tap_base;
    logic [23:0] saved_tap_length;
    logic [22:0] saved_final_base;
    logic [23:0] saved_final_length;
    logic        tensor;
    logic        result_handed;

    // tensor and payload in progress
    logic [22:0] tensor_base;
    logic [23:0] remaining;
    logic [23:0] chunk_offset;
    logic [10:0] chunk_size;
    logic [10:0] chunk_left;
    logic        chunk_last;
    logic        chunk_ends_result;
    logic [23:0] cursor;
    logic        fill_buffer;

    // buffer ownership
    logic [1:0]      busy;
    logic [1:0]      holds_last;
    logic [1:0][1:0] buffer_camera;

    // burst in progress
    logic [1:0]  device;
    logic [22:0] address;
    logic [6:0]  length;
    logic        outstanding;
    logic        first_word;
    logic [5:0]  word_address;
    logic [5:0]  last_word;
    logic        last_high_ok;
    logic [9:0]  word_base;
    logic [25:0] sum;
    logic [25:0] saved_sum;

    // word pipeline
    logic        word_valid;
    logic [15:0] word_data;
    logic        word_low_ok;
    logic        word_high_ok;
    logic [9:0]  word_offset;
    logic        word_buffer;

    logic        result_down;
    logic        handing_off;
    logic        lost_event;
    logic [1:0]  lost_event_camera;

    // burst length limits
    logic [7:0]  room_block;
    logic [7:0]  room_burst;
    logic [7:0]  room;
    logic [6:0]  span_end;

    assign room_block = 8'd128 - {1'b0, address[6:0]};
    assign room_burst = 8'd128 - {1'b0, cursor[6:0]};
    assign room       = (room_block < room_burst) ? room_block : room_burst;
    assign span_end   = address[6:0] + length;

    assign payload_valid = (state == HANDOFF) && link_up && !link_lost && !word_valid;
    assign handing_off   = payload_valid && payload_ready;

    // payload descriptor
    assign payload_buffer = fill_buffer;
    assign payload_camera = camera;
    assign payload_tensor = tensor;
    assign payload_last   = chunk_last;
    assign payload_seq    = seq;
    assign payload_time   = timestamp;
    assign payload_offset = chunk_offset;
    assign payload_length = chunk_size;
    assign payload_sum    = sum;

    // A result is given up when a device it needs is down: device k, or
    // either device of the pair for a striped result.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)       result_down <= 1'b0;
        else if (striped) result_down <= device_down[{camera[1], 1'b0}] || device_down[{camera[1], 1'b1}];
        else              result_down <= device_down[camera];
    end

    // command to the selected device
    always_comb begin
        for (int i = 0; i < 4; i++) begin
            cmd_valid[i] = (state == OFFER) && (device == i[1:0]) && port_open[i];
            cmd_write[i] = 1'b0;
            cmd_addr[i]  = address;
            cmd_len[i]   = length;
            wr_data[i]   = '0;
            wr_strb[i]   = '0;
        end
    end

    // sequencer
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state              <= IDLE;
            camera             <= '0;
            seq                <= '0;
            timestamp          <= '0;
            striped            <= 1'b0;
            saved_tap_base     <= '0;
            saved_tap_length   <= '0;
            saved_final_base   <= '0;
            saved_final_length <= '0;
            tensor             <= 1'b0;
            result_handed      <= 1'b0;
            tensor_base        <= '0;
            remaining          <= '0;
            chunk_offset       <= '0;
            chunk_size         <= '0;
            chunk_left         <= '0;
            chunk_last         <= 1'b0;
            chunk_ends_result  <= 1'b0;
            cursor             <= '0;
            device             <= '0;
            address            <= '0;
            length             <= '0;
            outstanding        <= 1'b0;
            first_word         <= 1'b0;
            word_address       <= '0;
            last_word          <= '0;
            last_high_ok       <= 1'b0;
            word_base          <= '0;
            sum                <= '0;
            saved_sum          <= '0;
            res_free           <= 1'b0;
            res_free_camera    <= '0;
            lost_event         <= 1'b0;
            lost_event_camera  <= '0;
        end else begin
            res_free   <= 1'b0;
            lost_event <= 1'b0;

            // accumulate the checksum of every word taken
            if (word_valid) begin
                if (word_offset[0])
                    sum <= sum + {10'd0, word_high_ok ? word_data[15:8] : 8'd0,
                                         word_low_ok  ? word_data[7:0]  : 8'd0};
                else
                    sum <= sum + {10'd0, word_low_ok  ? word_data[7:0]  : 8'd0,
                                         word_high_ok ? word_data[15:8] : 8'd0};
            end

            // step through the words of the burst
            if (outstanding && rd_valid[device]) begin
                first_word   <= 1'b0;
                word_address <= word_address + 1'b1;
                word_base    <= word_base + 10'd2;
            end

            case (state)
                IDLE: begin
                    if (result_taken) begin
                        camera             <= taken_camera;
                        seq                <= taken_seq;
                        timestamp          <= taken_time;
                        striped            <= stripe;
                        saved_tap_base     <= tap_base;
                        saved_tap_length   <= tap_length;
                        saved_final_base   <= final_base;
                        saved_final_length <= final_length;
                        tensor             <= 1'b0;
                        result_handed      <= (tap_length == 0) && (final_length == 0);
                        state              <= TENSOR_START;
                    end
                end

                TENSOR_START: begin
                    tensor_base  <= tensor ? saved_final_base : saved_tap_base;
                    remaining    <= tensor ? saved_final_length : saved_tap_length;
                    chunk_offset <= '0;
                    if ((tensor ? saved_final_length : saved_tap_length) == 0)
                        state <= TENSOR_END;
                    else
                        state <= PAYLOAD_START;
                end

                PAYLOAD_START: begin
                    if (!busy[fill_buffer]) begin
                        chunk_size        <= (remaining > 24'd1024) ? 11'd1024 : remaining[10:0];
                        chunk_left        <= (remaining > 24'd1024) ? 11'd1024 : remaining[10:0];
                        chunk_last        <= (remaining <= 24'd1024);
                        chunk_ends_result <= (remaining <= 24'd1024) &&
                                             (tensor || (saved_final_length == 0));
                        cursor            <= chunk_offset;
                        sum               <= '0;
                        state             <= PLAN;
                    end
                end

                // map the logical offset to a device and address
                PLAN: begin
                    if (striped) begin
                        device  <= {camera[1], cursor[7]};
                        address <= tensor_base + {cursor[23:8], cursor[6:0]};
                    end else begin
                        device  <= camera;
                        address <= tensor_base + cursor[22:0];
                    end
                    state <= SIZE;
                end

                // stop at the 128-byte burst, the device block and the payload end
                SIZE: begin
                    if ({3'd0, room} < chunk_left) length <= room[6:0] - 7'd1;
                    else                           length <= chunk_left[6:0] - 7'd1;
                    word_base <= chunk_size[9:0] - chunk_left[9:0] - {9'd0, address[0]};
                    state     <= SPAN;
                end

                SPAN: begin
                    first_word   <= 1'b1;
                    word_address <= address[6:1];
                    last_word    <= span_end[6:1];
                    last_high_ok <= span_end[0];
                    if (result_down) state <= ABANDON;
                    else             state <= OFFER;
                end

                // hold the offer until taken, unless the port has closed
                OFFER: begin
                    if (cmd_valid[device] && cmd_ready[device]) begin
                        outstanding <= 1'b1;
                        saved_sum   <= sum;
                        state       <= WAIT;
                    end else if (link_lost && !result_handed && !port_open[device]) begin
                        state <= ABANDON;
                    end
                end

                WAIT: begin
                    if (resp_valid[device]) begin
                        outstanding <= 1'b0;
                        if (resp_abort[device]) begin
                            state <= RETRY;
                        end else begin
                            cursor     <= cursor + {17'd0, length} + 24'd1;
                            chunk_left <= chunk_left - {4'd0, length} - 11'd1;
                            state      <= ADVANCE;
                        end
                    end
                end

                ADVANCE: begin
                    if (chunk_left == 0) state <= HANDOFF;
                    else                 state <= PLAN;
                end

                // An aborted burst is read again once its port reopens, so the
                // sum goes back to its value before the burst. A device that is
                // down would refuse it for ever.
                RETRY: begin
                    if (!word_valid) begin
                        sum   <= saved_sum;
                        if (result_down) state <= ABANDON;
                        else             state <= PLAN;
                    end
                end

                HANDOFF: begin
                    if (handing_off) begin
                        chunk_offset <= chunk_offset + {13'd0, chunk_size};
                        remaining    <= remaining - {13'd0, chunk_size};
                        if (chunk_ends_result) result_handed <= 1'b1;
                        if (chunk_last) state <= TENSOR_END;
                        else            state <= PAYLOAD_START;
                    end
                end

                TENSOR_END: begin
                    if (!tensor) begin
                        tensor <= 1'b1;
                        state  <= TENSOR_START;
                    end else begin
                        res_free        <= 1'b1;
                        res_free_camera <= camera;
                        state           <= IDLE;
                    end
                end

                ABANDON: begin
                    res_free          <= 1'b1;
                    res_free_camera   <= camera;
                    lost_event        <= 1'b1;
                    lost_event_camera <= camera;
                    state             <= IDLE;
                end

                default: state <= IDLE;
            endcase

            // give up the result when the framer side resets
            if (link_lost && !result_handed) begin
                case (state)
                    TENSOR_START, PAYLOAD_START, PLAN, SIZE, SPAN, ADVANCE, RETRY,
                    HANDOFF, TENSOR_END: state <= ABANDON;
                    default: ;
                endcase
            end
        end
    end

    // buffer ownership
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy          <= 2'b11;
            holds_last    <= 2'b00;
            buffer_camera <= '0;
            fill_buffer   <= 1'b0;
        end else if (link_fall) begin
            busy        <= 2'b11;
            holds_last  <= 2'b00;
            fill_buffer <= 1'b0;
        end else begin
            for (int b = 0; b < 2; b++) begin
                if (buffer_free[b]) begin
                    busy[b]       <= 1'b0;
                    holds_last[b] <= 1'b0;
                end
            end
            if (handing_off) begin
                busy[fill_buffer]          <= 1'b1;
                holds_last[fill_buffer]    <= chunk_ends_result;
                buffer_camera[fill_buffer] <= camera;
                fill_buffer                <= ~fill_buffer;
            end
        end
    end

    // word pipeline into the payload buffer
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_valid         <= 1'b0;
            word_data          <= '0;
            word_low_ok        <= 1'b0;
            word_high_ok       <= 1'b0;
            word_offset        <= '0;
            word_buffer        <= 1'b0;
            even_write         <= 1'b0;
            even_write_address <= '0;
            even_write_data    <= '0;
            odd_write          <= 1'b0;
            odd_write_address  <= '0;
            odd_write_data     <= '0;
        end else begin
            word_valid   <= outstanding && rd_valid[device];
            word_data    <= rd_data[device];
            word_low_ok  <= !(first_word && address[0]);
            word_high_ok <= (word_address != last_word) || last_high_ok;
            word_offset  <= word_base;
            word_buffer  <= fill_buffer;

            if (word_offset[0]) begin
                odd_write          <= word_valid && word_low_ok;
                odd_write_address  <= {word_buffer, word_offset[9:1]};
                odd_write_data     <= word_data[7:0];
                even_write         <= word_valid && word_high_ok;
                even_write_address <= {word_buffer, word_offset[9:1] + 9'd1};
                even_write_data    <= word_data[15:8];
            end else begin
                even_write         <= word_valid && word_low_ok;
                even_write_address <= {word_buffer, word_offset[9:1]};
                even_write_data    <= word_data[7:0];
                odd_write          <= word_valid && word_high_ok;
                odd_write_address  <= {word_buffer, word_offset[9:1]};
                odd_write_data     <= word_data[15:8];
            end
        end
    end

    // Results lost to a framer reset or to a down device are reported one at
    // a time, eight cycles apart, so that a toggle crossing into clk_ctl can carry each of them.
    logic [2:0]      lost_pending;
    logic [2:0][1:0] lost_camera;
    logic [2:0]      lost_spacing;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lost_pending    <= '0;
            lost_camera     <= '0;
            lost_spacing    <= '0;
            res_lost        <= 1'b0;
            res_lost_camera <= '0;
        end else begin
            res_lost <= 1'b0;
            if (lost_spacing != 0) lost_spacing <= lost_spacing - 1'b1;

            // send the lowest pending report
            if (lost_spacing == 0) begin
                for (int s = 2; s >= 0; s--) begin
                    if (lost_pending[s]) begin
                        res_lost        <= 1'b1;
                        res_lost_camera <= lost_camera[s];
                    end
                end
                if (lost_pending != 0) begin
                    lost_spacing <= 3'd7;
                    for (int s = 0; s < 3; s++) begin
                        if (lost_pending[s] && (lost_pending & ((3'd1 << s) - 3'd1)) == 0)
                            lost_pending[s] <= 1'b0;
                    end
                end
            end

            // record the abandoned result
            if (lost_event) begin
                lost_pending[0] <= 1'b1;
                lost_camera[0]  <= lost_event_camera;
            end

            // record buffers that held the end of a result
            if (link_fall) begin
                for (int b = 0; b < 2; b++) begin
                    if ((busy[b] && holds_last[b]) ||
                        (handing_off && fill_buffer == b[0] && chunk_ends_result)) begin
                        lost_pending[b+1] <= 1'b1;
                        lost_camera[b+1]  <= (handing_off && fill_buffer == b[0]) ? camera
                                                                                  : buffer_camera[b];
                    end
                end
            end
        end
    end

endmodule

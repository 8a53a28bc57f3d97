// Camera port

module cam_port #(
    parameter int CAMERA = 0
) (
    input  logic        cam_pclk,
    input  logic        cam_hsync,
    input  logic        cam_vsync,
    input  logic [15:0] cam_data,

    input  logic        clk_mem,
    input  logic        cam_reset_request,
    input  logic        mem_reset_request,

    // configuration copy on clk_mem
    input  logic        config_loaded,
    input  logic        camera_enable,
    input  logic        stripe,
    input  logic [10:0] crop_x0,
    input  logic [10:0] crop_y0,
    input  logic [10:0] crop_width,
    input  logic [10:0] crop_height,
    input  logic [10:0] out_width,
    input  logic [10:0] out_height,
    input  logic [26:0] step_x,
    input  logic [26:0] step_y,
    input  logic [16:0] link_limit,
    input  logic [31:0] time_us,

    // scheduler
    output logic        frame_start,
    output logic [1:0]  start_slot,
    output logic        frame_done,
    output logic [1:0]  done_slot,
    output logic [15:0] seq,
    output logic [31:0] timestamp,
    output logic        frame_abandon,
    output logic        frame_skipped,
    output logic        link_up,
    output logic        link_lost,
    input  logic [2:0]  slot_lock,

    // down levels of the devices behind ports A and B
    input  logic        own_device_down,
    input  logic        partner_device_down,

    // burst port A, own device
    output logic        a_cmd_valid,
    input  logic        a_cmd_ready,
    output logic        a_cmd_write,
    output logic [22:0] a_cmd_addr,
    output logic [6:0]  a_cmd_len,
    output logic [15:0] a_wr_data,
    output logic [1:0]  a_wr_strb,
    input  logic        a_wr_ready,
    input  logic        a_rd_valid,
    input  logic [15:0] a_rd_data,
    input  logic        a_resp_valid,
    input  logic        a_resp_abort,
    input  logic        a_port_open,

    // burst port B, other device of the pair
    output logic        b_cmd_valid,
    input  logic        b_cmd_ready,
    output logic        b_cmd_write,
    output logic [22:0] b_cmd_addr,
    output logic [6:0]  b_cmd_len,
    output logic [15:0] b_wr_data,
    output logic [1:0]  b_wr_strb,
    input  logic        b_wr_ready,
    input  logic        b_rd_valid,
    input  logic [15:0] b_rd_data,
    input  logic        b_resp_valid,
    input  logic        b_resp_abort,
    input  logic        b_port_open
);

    import cam_pkg::*;

    // resets
    logic cam_rst_n, cam_fifo_rst_n, mem_rst_n, mem_fifo_rst_n;
    wire  either_reset = cam_reset_request || mem_reset_request;

    rst_sync cam_reset      (.clk(cam_pclk), .rst_req(cam_reset_request), .rst_n(cam_rst_n));
    rst_sync cam_fifo_reset (.clk(cam_pclk), .rst_req(either_reset),      .rst_n(cam_fifo_rst_n));
    rst_sync mem_reset      (.clk(clk_mem),  .rst_req(mem_reset_request), .rst_n(mem_rst_n));
    rst_sync mem_fifo_reset (.clk(clk_mem),  .rst_req(either_reset),      .rst_n(mem_fifo_rst_n));

    // capture and crossing
    logic        entry_valid, entry_ready;
    logic [17:0] entry;
    logic        fifo_valid, fifo_open, fifo_take;
    logic [17:0] fifo_data;
    logic [4:0]  fifo_free, fifo_count;
    logic        fifo_write_open;

    cam_capture capture (
        .cam_pclk      (cam_pclk),
        .capture_rst_n (cam_rst_n),
        .write_rst_n   (cam_fifo_rst_n),
        .cam_hsync     (cam_hsync),
        .cam_vsync     (cam_vsync),
        .cam_data      (cam_data),
        .entry_valid   (entry_valid),
        .entry         (entry),
        .entry_ready   (entry_ready)
    );

    cdc_fifo #(.WIDTH(18), .ADDR_WIDTH(4)) pixel_fifo (
        .wr_clk   (cam_pclk),
        .wr_rst_n (cam_fifo_rst_n),
        .wr_valid (entry_valid),
        .wr_ready (entry_ready),
        .wr_data  (entry),
        .wr_free  (fifo_free),
        .rd_clk   (clk_mem),
        .rd_rst_n (mem_fifo_rst_n),
        .rd_valid (fifo_valid),
        .rd_ready (fifo_take),
        .rd_data  (fifo_data),
        .rd_count (fifo_count),
        .wr_open  (fifo_write_open),
        .rd_open  (fifo_open)
    );

    // Take one entry per cycle, but none before the configuration copy has
    // loaded after a reset. The FIFO can open first, and a frame start read
    // then would be dropped for want of a configuration. Take nothing in the
    // cycle after a start entry either, because the scaler begins its frame
    // then and ignores any entry beside the begin.
    logic        s0_valid;
    entry_kind_t s0_kind;
    logic [15:0] s0_data;

    assign fifo_take = config_loaded && !(s0_valid && s0_kind == KIND_START);

    always_ff @(posedge clk_mem or negedge mem_rst_n) begin
        if (!mem_rst_n) begin
            s0_valid <= 1'b0;
            s0_kind  <= KIND_PIXEL;
            s0_data  <= '0;
        end else begin
            s0_valid <= fifo_valid && fifo_take;
            s0_kind  <= entry_kind_t'(fifo_data[17:16]);
            s0_data  <= fifo_data[15:0];
        end
    end

    wire start_entry = s0_valid && s0_kind == KIND_START;
    wire end_entry   = s0_valid && s0_kind == KIND_END;
    wire pixel_entry = s0_valid && (s0_kind == KIND_PIXEL || s0_kind == KIND_LINE);

    // Compare into a wire first, because Icarus 13 drops this comparison when
    // it is written in the port connection.
    wire line_entry = s0_kind == KIND_LINE;

    // link monitor
    cam_link_monitor link_monitor (
        .clk        (clk_mem),
        .rst_n      (mem_rst_n),
        .enable     (config_loaded),
        .link_limit (link_limit),
        .time_bit   (time_us[0]),
        .frame_seen (start_entry),
        .link_up    (link_up),
        .link_lost  (link_lost)
    );

    // scaler and writer
    logic        producing, awaiting_input, input_done, finished, scaler_fault;
    logic        pixel_valid, pixel_last;
    logic [23:0] pixel;
    logic        frame_begin, producer_abandon, begin_now, discard_now, begin_stripe;
    logic [1:0]  begin_slot;
    logic        room, overflow, producer_fault, other_fault;
    logic [2:0]  busy_slots;
    logic [1:0]  chosen_slot;

    cam_scaler scaler (
        .clk            (clk_mem),
        .rst_n          (mem_rst_n),
        .frame_begin    (begin_now),
        .discard        (discard_now),
        .crop_x0        (crop_x0),
        .crop_y0        (crop_y0),
        .crop_width     (crop_width),
        .crop_height    (crop_height),
        .out_width      (out_width),
        .out_height     (out_height),
        .step_x         (step_x),
        .step_y         (step_y),
        .entry_valid    (pixel_entry),
        .entry_line     (line_entry),
        .entry_data     (s0_data),
        .active         (producing),
        .awaiting_input (awaiting_input),
        .input_done     (input_done),
        .finished       (finished),
        .fault          (scaler_fault),
        .pixel_valid    (pixel_valid),
        .pixel          (pixel),
        .pixel_last     (pixel_last)
    );

    cam_writer #(.CAMERA(CAMERA)) writer (
        .clk              (clk_mem),
        .rst_n            (mem_rst_n),
        .time_us          (time_us),
        .frame_begin      (begin_now),
        .begin_slot       (begin_slot),
        .begin_stripe     (begin_stripe),
        .room             (room),
        .busy_slots       (busy_slots),
        .input_done       (input_done),
        .producer_finished (finished),
        .producer_abandon (producer_abandon),
        .producer_fault   (producer_fault),
        .other_fault      (other_fault),
        .pixel_valid      (pixel_valid),
        .pixel            (pixel),
        .pixel_last       (pixel_last),
        .overflow         (overflow),
        .frame_done       (frame_done),
        .done_slot        (done_slot),
        .done_seq         (seq),
        .done_timestamp   (timestamp),
        .a_cmd_valid      (a_cmd_valid),
        .a_cmd_ready      (a_cmd_ready),
        .a_cmd_write      (a_cmd_write),
        .a_cmd_addr       (a_cmd_addr),
        .a_cmd_len        (a_cmd_len),
        .a_wr_data        (a_wr_data),
        .a_wr_strb        (a_wr_strb),
        .a_wr_ready       (a_wr_ready),
        .a_resp_valid     (a_resp_valid),
        .a_resp_abort     (a_resp_abort),
        .a_port_open      (a_port_open),
        .b_cmd_valid      (b_cmd_valid),
        .b_cmd_ready      (b_cmd_ready),
        .b_cmd_write      (b_cmd_write),
        .b_cmd_addr       (b_cmd_addr),
        .b_cmd_len        (b_cmd_len),
        .b_wr_data        (b_wr_data),
        .b_wr_strb        (b_wr_strb),
        .b_wr_ready       (b_wr_ready),
        .b_resp_valid     (b_resp_valid),
        .b_resp_abort     (b_resp_abort),
        .b_port_open      (b_port_open)
    );

    // The port only writes, so read data and the FIFO levels go unused.
    logic unused;
    assign unused = ^{a_rd_valid, a_rd_data, b_rd_valid, b_rd_data, fifo_free, fifo_count,
                      fifo_write_open};

    // check the configuration the frame would run on
    logic config_ok;
    assign config_ok = config_loaded && camera_enable
                       && step_x[26:16] != 11'd0 && step_y[26:16] != 11'd0
                       && crop_width != 11'd0 && crop_height != 11'd0
                       && out_width != 11'd0 && out_height != 11'd0;

    // abandon the frame being produced
    assign producer_abandon = producing && !discard_now && (start_entry
                              || ((end_entry || !fifo_open || link_lost) && awaiting_input)
                              || scaler_fault || overflow || producer_fault);

    // take the next slot in ring order that is neither locked nor being written
    logic [1:0] last_slot;
    logic [1:0] candidate [3];
    logic       slot_found;

    function automatic logic [1:0] ring_next(input logic [1:0] slot);
        return (slot == 2'd2) ? 2'd0 : slot + 2'd1;
    endfunction

    always_comb begin
        candidate[0] = ring_next(last_slot);
        candidate[1] = ring_next(candidate[0]);
        candidate[2] = last_slot;
        slot_found   = 1'b0;
        chosen_slot  = candidate[0];
        for (int i = 2; i >= 0; i--) begin
            if (!slot_lock[candidate[i]] && !busy_slots[candidate[i]]) begin
                slot_found  = 1'b1;
                chosen_slot = candidate[i];
            end
        end
    end

    // Skip frames while a device that the frame would write is down.
    logic memory_down;

    always_ff @(posedge clk_mem or negedge mem_rst_n) begin
        if (!mem_rst_n) memory_down <= 1'b0;
        else            memory_down <= own_device_down || (stripe && partner_device_down);
    end

    assign frame_begin = start_entry && config_ok && room && slot_found && !memory_down;

    // report starts, skips and abandons, one abandon pulse per frame
    logic [2:0] abandons_pending, abandons_total;

    assign abandons_total = abandons_pending + {2'b00, producer_abandon} + {2'b00, other_fault};

    // The scaler is discarded and a new frame begun one cycle after the frame
    // start entry, to keep the slot choice off the scaler's clock enables.
    // The writer drops the old frame at once, so no pixel of it lands in the
    // new record.
    always_ff @(posedge clk_mem or negedge mem_rst_n) begin
        if (!mem_rst_n) begin
            last_slot        <= 2'd2;
            begin_now        <= 1'b0;
            discard_now      <= 1'b0;
            begin_slot       <= '0;
            begin_stripe     <= 1'b0;
            frame_skipped    <= 1'b0;
            frame_abandon    <= 1'b0;
            abandons_pending <= '0;
        end else begin
            begin_now     <= frame_begin;
            discard_now   <= producer_abandon;
            frame_skipped <= start_entry && config_ok && !frame_begin;
            if (frame_begin) begin
                begin_slot   <= chosen_slot;
                begin_stripe <= stripe;
                last_slot    <= chosen_slot;
            end

            frame_abandon    <= abandons_total != 3'd0;
            abandons_pending <= (abandons_total != 3'd0) ? abandons_total - 3'd1 : 3'd0;
        end
    end

    assign frame_start = begin_now;
    assign start_slot  = begin_slot;

endmodule

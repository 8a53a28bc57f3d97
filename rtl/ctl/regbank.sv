// Register bank

module regbank
    import hcnn_regs_pkg::*;
(
    input  logic        clk,
    input  logic        pin_rst_n,
    input  logic        rst_n,

    input  logic [15:0] bus_addr,
    input  logic        bus_write,
    input  logic [31:0] bus_wdata,
    output logic [31:0] bus_rdata,

    // engine region, ENGINE constant and clk_eng levels
    input  logic [16:0] engine_info,
    input  logic [3:0]  engine_present,
    input  logic [3:0]  engine_idle,

    // clk_mem levels
    input  logic        sched_running,
    input  logic [3:0]  link_up,
    input  logic [31:0] time_gray,
    input  logic [3:0]  outstanding,
    input  logic        mem_reset_request,

    // clk_ctl status
    input  logic        plls_locked,
    input  logic [OPEN_COUNT-1:0] crossing_open,

    // single-cycle clk_ctl events
    input  logic [3:0]  captured_event,
    input  logic [3:0]  dropped_event,
    input  logic [3:0]  aborted_event,
    input  logic [3:0]  stale_event,
    input  logic [3:0]  skipped_event,
    input  logic [3:0]  link_lost_event,
    input  logic        tx_frame_event,
    input  logic        rx_frame_event,
    input  logic        rx_error_event,
    input  logic [3:0]  capture_fault_event,

    // read-capture setting of each device, held in clk_ctl
    input  logic [3:0][31:0] capture_state,

    // memory window
    output logic        window_start,
    output logic        window_start_write,
    output logic [1:0]  window_device,
    output logic [22:7] window_address,
    output logic [6:0]  window_length,
    input  logic        window_busy,
    input  logic        window_done,
    input  logic        window_aborted,
    input  logic        window_error,

    // host port of the descriptor store
    output logic        store_write,
    output logic [9:0]  store_address,
    output logic [31:0] store_write_data,
    input  logic [31:0] store_read_data,

    // MDIO
    output logic        mdio_start,
    output logic        mdio_read,
    output logic [4:0]  mdio_phy_address,
    output logic [4:0]  mdio_register,
    output logic [15:0] mdio_write_data,
    input  logic [15:0] mdio_read_data,
    input  logic        mdio_busy,

    output logic        phy_reset,
    output logic        host_irq_n,
    output logic [8:0]  reset_bits,
    output logic [CFG_MEM_WIDTH-1:0] cfg_mem,
    output logic [CFG_ENG_WIDTH-1:0] cfg_eng,
    output logic [CFG_ETH_WIDTH-1:0] cfg_eth
);

    localparam int COUNTERS      = 26;
    localparam int COUNTER_SLOT  = 39;
    localparam int COUNTER_CAPTURE_FAULTS = 22;
    localparam int SLOTS         = COUNTER_SLOT + COUNTERS;
    localparam int COUNTER_STALE = 13;
    localparam int COUNTER_LOST  = 21;

    localparam logic [2:0] KIND_NONE    = 3'd0;
    localparam logic [2:0] KIND_LIVE    = 3'd1;
    localparam logic [2:0] KIND_STORED  = 3'd2;
    localparam logic [2:0] KIND_COUNTER = 3'd3;
    localparam logic [2:0] KIND_DESC    = 3'd4;

    localparam logic [1:0] UPDATE_IDLE  = 2'd0;
    localparam logic [1:0] UPDATE_READ  = 2'd1;
    localparam logic [1:0] UPDATE_WRITE = 2'd2;

    // register fields
    logic        run, stripe;
    logic [3:0]  camera_enable;
    logic [FLAG_COUNT-1:0] flags, irq_enable, flag_set;
    logic [4:0]  layers;
    logic [15:0] wait_limit;
    logic [16:0] link_limit;
    logic [22:0] tap_base, tap_len, final_base, final_len;
    logic [10:0] crop_x0 [4], crop_y0 [4], crop_width [4], crop_height [4];
    logic [10:0] out_width [4], out_height [4];
    logic [26:0] step_x [4], step_y [4];
    logic [15:0] mac_dst_high, mac_src_high;
    logic [31:0] mac_dst_low, mac_src_low, ip_src, ip_dst, udp_ports;
    logic [9:2]  desc_pointer;
    logic        window_refused, window_aborted_last;

    // synchronized levels
    logic [3:0]  present_sync, idle_sync, link_sync;
    logic        running_sync;
    logic [31:0] time_sync, time_binary;
    logic [3:0]  outstanding_sync;
    logic        mem_request_last;

    // address decode, registered
    logic [2:0]  decode_kind, kind;
    logic [6:0]  decode_slot, slot;
    logic [3:0]  decode_class, mask_class;
    logic [3:0]  decode_live, live_index;
    logic [31:0] mask, reset_value;
    logic [SLOTS-1:0] written;

    // address fields
    logic        address_valid, camera_block, counter_block, fault_block;
    logic [1:0]  camera_index;
    logic [2:0]  camera_register;
    logic [4:0]  counter_index;
    logic [7:0]  register_word;

    // write
    logic        write_hit;
    logic        refuse, desc_refused, window_refused_now, window_start_now;
    logic        window_busy_any, window_collision;

    // counters
    logic [2:0]  increment [COUNTERS];
    logic [2:0]  stale_count, lost_count;
    logic [3:0]  pending [COUNTERS];
    logic [COUNTERS-1:0] pending_any;
    logic [4:0]  next_counter;
    logic [1:0]  update_state;
    logic [4:0]  update_counter;
    logic [3:0]  update_amount;
    logic [15:0] update_sum;
    logic [16:0] update_total;
    logic [4:0]  clear_counter;
    logic        clear_now;

    // store port
    logic        op_bus_write, op_update_write, op_update_read, op_refresh, refresh_issued;
    logic [31:0] live_value;

    // Register the events and levels that come from other boxes before
    // they meet the counters and the read mux, one cycle late.
    logic [16:0] info_seen;
    logic [3:0]  captured_seen, dropped_seen, aborted_seen, stale_seen, skipped_seen, link_lost_seen;
    logic        tx_frame_seen, rx_frame_seen, rx_error_seen, mdio_busy_seen;
    logic [15:0] mdio_read_seen;
    logic [3:0]  capture_fault_seen;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            info_seen      <= '0;
            captured_seen  <= '0;
            dropped_seen   <= '0;
            aborted_seen   <= '0;
            stale_seen     <= '0;
            skipped_seen   <= '0;
            link_lost_seen <= '0;
            tx_frame_seen  <= 1'b0;
            rx_frame_seen  <= 1'b0;
            rx_error_seen  <= 1'b0;
            mdio_busy_seen <= 1'b0;
            mdio_read_seen <= '0;
            capture_fault_seen <= '0;
        end else begin
            info_seen      <= engine_info;
            captured_seen  <= captured_event;
            dropped_seen   <= dropped_event;
            aborted_seen   <= aborted_event;
            stale_seen     <= stale_event;
            skipped_seen   <= skipped_event;
            link_lost_seen <= link_lost_event;
            tx_frame_seen  <= tx_frame_event;
            rx_frame_seen  <= rx_frame_event;
            rx_error_seen  <= rx_error_event;
            mdio_busy_seen <= mdio_busy;
            mdio_read_seen <= mdio_read_data;
            capture_fault_seen <= capture_fault_event;
        end
    end

    // synchronize status levels
    cdc_sync #(.WIDTH(4))  present_stage (.clk(clk), .rst_n(rst_n), .d(engine_present), .q(present_sync));
    cdc_sync #(.WIDTH(4))  idle_stage    (.clk(clk), .rst_n(rst_n), .d(engine_idle),    .q(idle_sync));
    cdc_sync #(.WIDTH(4))  link_stage    (.clk(clk), .rst_n(rst_n), .d(link_up),        .q(link_sync));
    cdc_sync               running_stage (.clk(clk), .rst_n(rst_n), .d(sched_running),  .q(running_sync));
    cdc_sync #(.WIDTH(32)) time_stage    (.clk(clk), .rst_n(rst_n), .d(time_gray),      .q(time_sync));

    // The clk_mem reset clears the scheduler, so this copy of its per-copy
    // state is what LOST counts from. Only the clk_ctl reset clears it.
    cdc_sync #(.WIDTH(4))  outstanding_stage (.clk(clk), .rst_n(rst_n), .d(outstanding), .q(outstanding_sync));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) mem_request_last <= 1'b1;
        else        mem_request_last <= mem_reset_request;
    end

    // convert TIME from Gray code
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            time_binary <= '0;
        end else begin
            for (int i = 0; i < 32; i++) time_binary[i] <= ^(time_sync >> i);
        end
    end

    // split the address
    assign address_valid   = (bus_addr[15:10] == 6'h00) && (bus_addr[1:0] == 2'b00);
    assign register_word   = bus_addr[9:2];
    assign camera_block    = (bus_addr[9:7] == 3'b010) && (bus_addr[4:0] <= OFFSET_STEP_Y);
    assign camera_index    = bus_addr[6:5];
    assign camera_register = bus_addr[4:2];
    assign counter_block   = (bus_addr[9:2] >= 8'h10) && (bus_addr[9:2] <= 8'h25);
    assign fault_block     = bus_addr[9:4] == ADDR_CAPTURE_FAULTS[9:4];
    assign counter_index   = fault_block ? 5'(COUNTER_CAPTURE_FAULTS) + 5'(bus_addr[3:2])
                                         : 5'(bus_addr[7:2] - 6'h10);

    // Classify the address into a kind, a slot in the written flags, a mask
    // class and a live index. The result is registered, which is safe because
    // the SPI slave holds the address for a whole byte before it writes or
    // samples.
    always_comb begin
        decode_kind  = KIND_NONE;
        decode_slot  = '0;
        decode_class = '0;
        decode_live  = '0;
        case (register_word)
            ADDR_ID[9:2]:          begin decode_kind = KIND_LIVE; decode_live = 4'd0; end
            ADDR_ENGINE[9:2]:      begin decode_kind = KIND_LIVE; decode_live = 4'd1; end
            ADDR_STATUS[9:2]:      begin decode_kind = KIND_LIVE; decode_live = 4'd2; end
            ADDR_FLAGS[9:2]:       begin decode_kind = KIND_LIVE; decode_live = 4'd3; end
            ADDR_TIME[9:2]:        begin decode_kind = KIND_LIVE; decode_live = 4'd4; end
            ADDR_MDIO_CMD[9:2]:    begin decode_kind = KIND_LIVE; decode_live = 4'd5; end
            ADDR_MDIO_DATA[9:2]:   begin decode_kind = KIND_LIVE; decode_live = 4'd6; end
            ADDR_WIN_CTRL[9:2]:    begin decode_kind = KIND_LIVE; decode_live = 4'd7; end
            ADDR_WIN_STATUS[9:2]:  begin decode_kind = KIND_LIVE; decode_live = 4'd8; end
            ADDR_DESC_ADDR[9:2]:   begin decode_kind = KIND_LIVE; decode_live = 4'd9; end
            ADDR_CAPTURE[9:2], ADDR_CAPTURE[9:2] + 8'd1, ADDR_CAPTURE[9:2] + 8'd2, ADDR_CAPTURE[9:2] + 8'd3:
                begin decode_kind = KIND_LIVE; decode_live = 4'd10 + 4'(register_word[1:0]); end
            ADDR_DESC_DATA[9:2]:   decode_kind = KIND_DESC;
            ADDR_CONTROL[9:2]:     begin decode_kind = KIND_STORED; decode_slot = 7'd0;  decode_class = 4'd1;  end
            ADDR_RESET[9:2]:       begin decode_kind = KIND_STORED; decode_slot = 7'd1;  decode_class = 4'd2;  end
            ADDR_IRQ_EN[9:2]:      begin decode_kind = KIND_STORED; decode_slot = 7'd2;  decode_class = 4'd3;  end
            ADDR_LAYERS[9:2]:      begin decode_kind = KIND_STORED; decode_slot = 7'd3;  decode_class = 4'd4;  end
            ADDR_WAIT_LIMIT[9:2]:  begin decode_kind = KIND_STORED; decode_slot = 7'd4;  decode_class = 4'd5;  end
            ADDR_LINK_LIMIT[9:2]:  begin decode_kind = KIND_STORED; decode_slot = 7'd5;  decode_class = 4'd6;  end
            ADDR_TAP_BASE[9:2]:    begin decode_kind = KIND_STORED; decode_slot = 7'd6;  decode_class = 4'd7;  end
            ADDR_TAP_LEN[9:2]:     begin decode_kind = KIND_STORED; decode_slot = 7'd7;  decode_class = 4'd8;  end
            ADDR_FINAL_BASE[9:2]:  begin decode_kind = KIND_STORED; decode_slot = 7'd8;  decode_class = 4'd9;  end
            ADDR_FINAL_LEN[9:2]:   begin decode_kind = KIND_STORED; decode_slot = 7'd9;  decode_class = 4'd8;  end
            ADDR_MAC_DST_HI[9:2]:  begin decode_kind = KIND_STORED; decode_slot = 7'd10; decode_class = 4'd10; end
            ADDR_MAC_DST_LO[9:2]:  begin decode_kind = KIND_STORED; decode_slot = 7'd11; decode_class = 4'd0;  end
            ADDR_MAC_SRC_HI[9:2]:  begin decode_kind = KIND_STORED; decode_slot = 7'd12; decode_class = 4'd10; end
            ADDR_MAC_SRC_LO[9:2]:  begin decode_kind = KIND_STORED; decode_slot = 7'd13; decode_class = 4'd0;  end
            ADDR_IP_SRC[9:2]:      begin decode_kind = KIND_STORED; decode_slot = 7'd14; decode_class = 4'd0;  end
            ADDR_IP_DST[9:2]:      begin decode_kind = KIND_STORED; decode_slot = 7'd15; decode_class = 4'd0;  end
            ADDR_UDP_PORTS[9:2]:   begin decode_kind = KIND_STORED; decode_slot = 7'd16; decode_class = 4'd0;  end
            ADDR_PHY_CTRL[9:2]:    begin decode_kind = KIND_STORED; decode_slot = 7'd17; decode_class = 4'd11; end
            ADDR_WIN_ADDR[9:2]:    begin decode_kind = KIND_STORED; decode_slot = 7'd18; decode_class = 4'd12; end
            default: ;
        endcase

        // camera blocks, five registers each
        if (camera_block) begin
            decode_kind  = KIND_STORED;
            decode_slot  = 7'd19 + 7'(camera_index) * 7'd5 + 7'(camera_register);
            decode_class = (camera_register >= 3'd3) ? 4'd14 : 4'd13;
        end

        // the capture-fault counters take slots 61 to 64
        if (counter_block || fault_block) begin
            decode_kind  = KIND_COUNTER;
            decode_slot  = 7'(COUNTER_SLOT) + 7'(counter_index);
            decode_class = 4'd10;
        end

        if (!address_valid) decode_kind = KIND_NONE;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            kind       <= KIND_NONE;
            slot       <= '0;
            mask_class <= '0;
            live_index <= '0;
        end else begin
            kind       <= decode_kind;
            slot       <= decode_slot;
            mask_class <= decode_class;
            live_index <= decode_live;
        end
    end

    // implemented bits and reset value of each class
    always_comb begin
        reset_value = '0;
        case (mask_class)
            4'd1:    mask = 32'h0000_00F3;
            4'd2:    mask = 32'h0000_0F1F;
            4'd3:    mask = 32'h0000_07FF;
            4'd4:    mask = 32'h0000_001F;
            4'd5:    begin mask = 32'h0000_FFFF; reset_value = 32'(WAIT_LIMIT_RESET); end
            4'd6:    begin mask = 32'h0001_FFFF; reset_value = 32'(LINK_LIMIT_RESET); end
            4'd7:    begin mask = 32'h007F_FFFF; reset_value = 32'(TAP_BASE_RESET); end
            4'd8:    mask = 32'h007F_FFFF;
            4'd9:    begin mask = 32'h007F_FFFF; reset_value = 32'(FINAL_BASE_RESET); end
            4'd10:   mask = 32'h0000_FFFF;
            4'd11:   begin mask = 32'h0000_0001; reset_value = 32'h1; end
            4'd12:   mask = 32'h037F_FF80;
            4'd13:   mask = 32'h07FF_07FF;
            4'd14:   mask = 32'h07FF_FFFF;
            default: mask = 32'hFFFF_FFFF;
        endcase
    end

    assign write_hit = bus_write && address_valid;

    // apply the refusal rule
    assign refuse = run || running_sync || |(present_sync & ~idle_sync);

    assign desc_refused = write_hit && (bus_addr == ADDR_DESC_DATA) && refuse;

    assign window_busy_any    = window_busy || window_start;
    assign window_collision   = write_hit && (bus_addr == ADDR_WIN_CTRL) && window_busy_any
                                && (bus_wdata[8] || bus_wdata[9]);
    assign window_refused_now = write_hit && (bus_addr == ADDR_WIN_CTRL) && !window_busy_any
                                && bus_wdata[8] && refuse;
    assign window_start_now   = write_hit && (bus_addr == ADDR_WIN_CTRL) && !window_busy_any
                                && !window_refused_now && (bus_wdata[8] || bus_wdata[9]);

    // set flags
    always_comb begin
        flag_set = '0;
        flag_set[FLAG_DESC_REFUSED]   = desc_refused;
        flag_set[FLAG_MEMORY_REFUSED] = window_refused_now;
        flag_set[FLAG_LINK_LOST +: 4] = link_lost_seen;
        flag_set[FLAG_DROPPED]        = |dropped_seen;
        flag_set[FLAG_ABORTED]        = |aborted_seen;
        flag_set[FLAG_STALE]          = |stale_seen;
        flag_set[FLAG_WINDOW_ERROR]   = window_error || (window_done && window_aborted) || window_collision;
        flag_set[FLAG_CAPTURE_FAULT]  = |capture_fault_seen;
    end

    // register fields
    always_ff @(posedge clk or negedge pin_rst_n) begin
        if (!pin_rst_n) begin
            run                 <= 1'b0;
            stripe              <= 1'b0;
            camera_enable       <= '0;
            reset_bits          <= '0;
            flags               <= '0;
            irq_enable          <= '0;
            layers              <= '0;
            wait_limit          <= WAIT_LIMIT_RESET;
            link_limit          <= LINK_LIMIT_RESET;
            tap_base            <= TAP_BASE_RESET;
            tap_len             <= '0;
            final_base          <= FINAL_BASE_RESET;
            final_len           <= '0;
            for (int k = 0; k < 4; k++) begin
                crop_x0[k]     <= '0;
                crop_y0[k]     <= '0;
                crop_width[k]  <= '0;
                crop_height[k] <= '0;
                out_width[k]   <= '0;
                out_height[k]  <= '0;
                step_x[k]      <= '0;
                step_y[k]      <= '0;
            end
            mac_dst_high        <= '0;
            mac_dst_low         <= '0;
            mac_src_high        <= '0;
            mac_src_low         <= '0;
            ip_src              <= '0;
            ip_dst              <= '0;
            udp_ports           <= '0;
            phy_reset           <= 1'b1;
            window_device       <= '0;
            window_address      <= '0;
            window_length       <= '0;
            window_refused      <= 1'b0;
            window_aborted_last <= 1'b0;
            desc_pointer        <= '0;
            host_irq_n          <= 1'b1;
        end else begin
            flags <= flags & ~((write_hit && bus_addr == ADDR_FLAGS) ? bus_wdata[FLAG_COUNT-1:0] : '0)
                     | flag_set;
            host_irq_n <= !(|(flags & irq_enable));

            if (write_hit) begin
                case (bus_addr)
                    ADDR_CONTROL: begin
                        run           <= bus_wdata[0];
                        stripe        <= bus_wdata[1];
                        camera_enable <= bus_wdata[7:4];
                    end
                    ADDR_RESET:      reset_bits   <= {bus_wdata[11:8], bus_wdata[4:0]};
                    ADDR_IRQ_EN:     irq_enable   <= bus_wdata[FLAG_COUNT-1:0];
                    ADDR_LAYERS:     layers       <= bus_wdata[4:0];
                    ADDR_WAIT_LIMIT: wait_limit   <= bus_wdata[15:0];
                    ADDR_LINK_LIMIT: link_limit   <= bus_wdata[16:0];
                    ADDR_TAP_BASE:   tap_base     <= bus_wdata[22:0];
                    ADDR_TAP_LEN:    tap_len      <= bus_wdata[22:0];
                    ADDR_FINAL_BASE: final_base   <= bus_wdata[22:0];
                    ADDR_FINAL_LEN:  final_len    <= bus_wdata[22:0];
                    ADDR_MAC_DST_HI: mac_dst_high <= bus_wdata[15:0];
                    ADDR_MAC_DST_LO: mac_dst_low  <= bus_wdata;
                    ADDR_MAC_SRC_HI: mac_src_high <= bus_wdata[15:0];
                    ADDR_MAC_SRC_LO: mac_src_low  <= bus_wdata;
                    ADDR_IP_SRC:     ip_src       <= bus_wdata;
                    ADDR_IP_DST:     ip_dst       <= bus_wdata;
                    ADDR_UDP_PORTS:  udp_ports    <= bus_wdata;
                    ADDR_PHY_CTRL:   phy_reset    <= bus_wdata[0];
                    ADDR_DESC_ADDR:  desc_pointer <= bus_wdata[9:2];
                    ADDR_WIN_ADDR: begin
                        window_device  <= bus_wdata[25:24];
                        window_address <= bus_wdata[22:7];
                    end
                    default: ;
                endcase

                if (camera_block) begin
                    case (bus_addr[4:0])
                        OFFSET_CROP_ORIGIN: begin
                            crop_x0[camera_index] <= bus_wdata[10:0];
                            crop_y0[camera_index] <= bus_wdata[26:16];
                        end
                        OFFSET_CROP_SIZE: begin
                            crop_width[camera_index]  <= bus_wdata[10:0];
                            crop_height[camera_index] <= bus_wdata[26:16];
                        end
                        OFFSET_OUT_SIZE: begin
                            out_width[camera_index]  <= bus_wdata[10:0];
                            out_height[camera_index] <= bus_wdata[26:16];
                        end
                        OFFSET_STEP_X: step_x[camera_index] <= bus_wdata[26:0];
                        OFFSET_STEP_Y: step_y[camera_index] <= bus_wdata[26:0];
                        default: ;
                    endcase
                end
            end

            // step the descriptor pointer
            if (write_hit && bus_addr == ADDR_DESC_DATA && !refuse) desc_pointer <= desc_pointer + 8'd1;

            // record the window outcome
            if (window_refused_now) begin
                window_refused      <= 1'b1;
                window_aborted_last <= 1'b0;
            end else if (window_start_now) begin
                window_refused      <= 1'b0;
                window_aborted_last <= 1'b0;
            end else if (window_done) begin
                window_aborted_last <= window_aborted;
            end
            if (write_hit && bus_addr == ADDR_WIN_CTRL && !window_busy_any && !window_refused_now)
                window_length <= bus_wdata[6:0];
        end
    end

    // pulses and MDIO_CMD follow the soft reset
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_start       <= 1'b0;
            window_start_write <= 1'b0;
            mdio_start         <= 1'b0;
            mdio_read          <= 1'b0;
            mdio_phy_address   <= '0;
            mdio_register      <= '0;
            mdio_write_data    <= '0;
        end else begin
            window_start <= window_start_now;
            if (window_start_now) window_start_write <= bus_wdata[8];

            mdio_start <= write_hit && bus_addr == ADDR_MDIO_CMD && bus_wdata[27];
            if (write_hit && bus_addr == ADDR_MDIO_CMD) begin
                mdio_read        <= bus_wdata[26];
                mdio_phy_address <= bus_wdata[25:21];
                mdio_register    <= bus_wdata[20:16];
                mdio_write_data  <= bus_wdata[15:0];
            end
        end
    end

    // gather counter events
    assign stale_count = 3'(stale_seen[0]) + 3'(stale_seen[1]) + 3'(stale_seen[2]) + 3'(stale_seen[3]);

    // count the held results when the clk_mem request rises
    assign lost_count = (mem_reset_request && !mem_request_last)
                        ? 3'(outstanding_sync[0]) + 3'(outstanding_sync[1]) + 3'(outstanding_sync[2])
                          + 3'(outstanding_sync[3])
                        : 3'd0;

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            increment[k]      = {2'b00, captured_seen[k]};
            increment[4 + k]  = {2'b00, dropped_seen[k]};
            increment[8 + k]  = {2'b00, aborted_seen[k]};
            increment[17 + k] = {2'b00, skipped_seen[k]};
        end
        increment[12] = {2'b00, desc_refused || window_refused_now};
        increment[COUNTER_STALE] = stale_count;
        increment[14] = {2'b00, tx_frame_seen};
        increment[15] = {2'b00, rx_frame_seen};
        increment[16] = {2'b00, rx_error_seen};
        increment[COUNTER_LOST] = lost_count;
        for (int d = 0; d < 4; d++)
            increment[COUNTER_CAPTURE_FAULTS + d] = {2'b00, capture_fault_seen[d]};
    end

    // pick the lowest counter with events waiting
    always_comb begin
        next_counter = '0;
        for (int i = COUNTERS - 1; i >= 0; i--) begin
            pending_any[i] = (pending[i] != 4'd0);
            if (pending_any[i]) next_counter = 5'(i);
        end
    end

    assign clear_counter = 5'(slot - 7'(COUNTER_SLOT));
    assign clear_now     = bus_write && kind == KIND_COUNTER;

`ifndef SYNTHESIS
    // With +counter_preset a counter write stores its value instead of
    // clearing the counter, so that a testbench can reach the saturation.
    bit counter_preset;

    initial counter_preset = $test$plusargs("counter_preset");
`endif

    // Share one store port. A bus write goes first, then the write and the
    // read of a counter update, and the readback of the addressed register
    // takes the cycles that are left.
    assign op_bus_write    = bus_write && (kind == KIND_STORED || kind == KIND_COUNTER
                                           || (kind == KIND_DESC && !refuse));
    assign op_update_write = !op_bus_write && update_state == UPDATE_WRITE;
    assign op_update_read  = !op_bus_write && update_state == UPDATE_IDLE && (|pending_any);
    assign op_refresh      = !op_bus_write && !op_update_write && !op_update_read;

    always_comb begin
        store_write      = op_bus_write || op_update_write;
        store_write_data = {16'h0, update_sum};
        if (op_bus_write) store_write_data = (kind == KIND_COUNTER) ? '0
                                           : (kind == KIND_DESC)    ? bus_wdata : bus_wdata & mask;
`ifndef SYNTHESIS
        if (op_bus_write && kind == KIND_COUNTER && counter_preset) store_write_data = {16'h0, bus_wdata[15:0]};
`endif
        if (op_update_write)     store_address = {2'b01, counter_word(update_counter)};
        else if (op_update_read) store_address = {2'b01, counter_word(next_counter)};
        else if (kind == KIND_DESC) store_address = {2'b00, desc_pointer};
        else                     store_address = {2'b01, register_word};
    end

    // store word of each counter, at its own register address
    function automatic logic [7:0] counter_word(input logic [4:0] counter);
        if (counter >= 5'(COUNTER_CAPTURE_FAULTS))
            return ADDR_CAPTURE_FAULTS[9:2] + 8'(counter - 5'(COUNTER_CAPTURE_FAULTS));
        return 8'h10 + 8'(counter);
    endfunction

    // add the events of one counter, saturating at 0xFFFF
    assign update_total = {1'b0, written[COUNTER_SLOT + 32'(update_counter)] ? store_read_data[15:0] : 16'h0}
                          + 17'(update_amount);

    always_ff @(posedge clk or negedge pin_rst_n) begin
        if (!pin_rst_n) begin
            update_state   <= UPDATE_IDLE;
            update_counter <= '0;
            update_amount  <= '0;
            update_sum     <= '0;
            written        <= '0;
            for (int i = 0; i < COUNTERS; i++) pending[i] <= '0;
        end else begin
            // Only STALE and LOST take several events in one cycle. Every
            // other counter needs two bits to cover its events during an
            // update.
            for (int i = 0; i < COUNTERS; i++) begin
                logic [4:0] waiting;
                waiting = {1'b0, pending[i]};
                if ((op_update_read && next_counter == 5'(i)) || (clear_now && clear_counter == 5'(i)))
                    waiting = '0;
                if (i == COUNTER_STALE || i == COUNTER_LOST) begin
                    waiting = waiting + 5'(increment[i]);
                    pending[i] <= waiting[4] ? 4'd15 : waiting[3:0];
                end else begin
                    pending[i] <= {2'b00, waiting[1] || (increment[i][0] && waiting[0]),
                                   increment[i][0] ? (!waiting[0] || waiting[1]) : waiting[0]};
                end
            end

            case (update_state)
                UPDATE_IDLE: begin
                    if (op_update_read) begin
                        update_counter <= next_counter;
                        update_amount  <= pending[next_counter];
                        update_state   <= UPDATE_READ;
                    end
                end
                UPDATE_READ: begin
                    update_sum   <= update_total[16] ? 16'hFFFF : update_total[15:0];
                    update_state <= UPDATE_WRITE;
                end
                UPDATE_WRITE: begin
                    if (op_update_write) begin
                        written[COUNTER_SLOT + 32'(update_counter)] <= 1'b1;
                        update_state <= UPDATE_IDLE;
                    end
                end
                default: update_state <= UPDATE_IDLE;
            endcase

            // a clear overrides an update of the same counter
            if (clear_now && update_state != UPDATE_IDLE && clear_counter == update_counter)
                update_state <= UPDATE_IDLE;

            if (op_bus_write && kind != KIND_DESC) written[slot] <= 1'b1;
        end
    end

    // read back, one cycle behind the address
    always_comb begin
        case (live_index)
            4'd0:    live_value = ID_VALUE;
            4'd1:    live_value = {15'h0, info_seen};
            4'd2:    live_value = {8'h0, crossing_open, 2'b00, plls_locked, window_busy_any,
                                   link_sync, idle_sync, 3'b000, running_sync};
            4'd3:    live_value = {21'h0, flags};
            4'd4:    live_value = time_binary;
            4'd5:    live_value = {4'h0, 1'b0, mdio_read, mdio_phy_address, mdio_register, mdio_write_data};
            4'd6:    live_value = {15'h0, mdio_busy_seen, mdio_read_seen};
            4'd7:    live_value = {25'h0, window_length};
            4'd8:    live_value = {29'h0, window_aborted_last, window_refused, window_busy_any};
            4'd9:    live_value = {22'h0, desc_pointer, 2'b00};
            4'd10:   live_value = capture_state[0];
            4'd11:   live_value = capture_state[1];
            4'd12:   live_value = capture_state[2];
            4'd13:   live_value = capture_state[3];
            default: live_value = '0;
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            refresh_issued <= 1'b0;
            bus_rdata      <= '0;
        end else begin
            refresh_issued <= op_refresh;
            case (kind)
                KIND_LIVE: bus_rdata <= live_value;
                KIND_DESC: if (refresh_issued) bus_rdata <= store_read_data;
                KIND_STORED, KIND_COUNTER:
                    if (refresh_issued) bus_rdata <= written[slot] ? store_read_data & mask : reset_value;
                default:   bus_rdata <= '0;
            endcase
        end
    end

    // configuration copies
    assign cfg_mem[CFG_MEM_RUN]                = run;
    assign cfg_mem[CFG_MEM_STRIPE]             = stripe;
    assign cfg_mem[CFG_MEM_CAMERA_ENABLE +: 4] = camera_enable;
    assign cfg_mem[CFG_MEM_WAIT_LIMIT +: 16]   = wait_limit;
    assign cfg_mem[CFG_MEM_LINK_LIMIT +: 17]   = link_limit;
    assign cfg_mem[CFG_MEM_TAP_BASE +: 23]     = tap_base;
    assign cfg_mem[CFG_MEM_TAP_LEN +: 23]      = tap_len;
    assign cfg_mem[CFG_MEM_FINAL_BASE +: 23]   = final_base;
    assign cfg_mem[CFG_MEM_FINAL_LEN +: 23]    = final_len;

    for (genvar k = 0; k < 4; k++) begin : camera_config
        assign cfg_mem[CFG_MEM_CAMERA + k * CFG_CAMERA_WIDTH +: CFG_CAMERA_WIDTH] =
            {step_y[k], step_x[k], out_height[k], out_width[k],
             crop_height[k], crop_width[k], crop_y0[k], crop_x0[k]};
    end

    assign cfg_eng = {stripe, layers};

    assign cfg_eth = {udp_ports, ip_dst, ip_src, mac_src_high, mac_src_low, mac_dst_high, mac_dst_low};

endmodule

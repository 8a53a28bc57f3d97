// hamble-cnn top level

module hcnn_top #(
    parameter VARIANT = "S",
    parameter int    HRAM_POWERUP_CYCLES = 15000
) (
    input  logic        clk_ref,
    input  logic        rst_n,

    input  logic [3:0]  cam_pclk,
    input  logic [3:0]  cam_hsync,
    input  logic [3:0]  cam_vsync,
    input  logic [63:0] cam_data,

    output wire  [3:0]  hr_cs_n,
    output wire  [3:0]  hr_ck,
    output wire  [3:0]  hr_ck_n,
    inout  wire  [3:0]  hr_rwds,
    inout  wire  [31:0] hr_dq,
    output logic        hr_reset_n,

    output logic        rgmii_txc,
    output logic [3:0]  rgmii_txd,
    output logic        rgmii_tx_ctl,
    input  logic        rgmii_rxc,
    input  logic [3:0]  rgmii_rxd,
    input  logic        rgmii_rx_ctl,
    output logic        mdc,
    inout  wire         mdio,
    output logic        phy_reset_n,
    input  logic        phy_int_n,

    input  logic        spi_sclk,
    input  logic        spi_cs_n,
    input  logic        spi_mosi,
    output wire         spi_miso,
    output wire         host_irq_n
);

    import hcnn_regs_pkg::*;

    // clocks
    logic clk_mem, clk_cap, clk_ctl, clk_eng, clk_eth, clk_eth90;
    logic [2:0] pll_lock;

    clocks clocks (
        .clk_ref(clk_ref), .clk_mem(clk_mem), .clk_cap(clk_cap), .clk_ctl(clk_ctl),
        .clk_eng(clk_eng), .clk_eth(clk_eth), .clk_eth90(clk_eth90), .pll_lock(pll_lock));

    // resets
    logic [RESET_COUNT-1:0] reset_request;
    logic                   pin_rst_n_ctl;
    logic                   pin_reset_request;
    logic                   plls_locked;
    logic [OPEN_COUNT-1:0]  crossing_open_raw;
    logic [OPEN_COUNT-1:0]  crossing_open;
    logic [8:0]             reset_bits;
    logic                   control_reset;
    logic                   memory_drain, memory_closing;
    logic [3:0]             memory_parked;

    reset_ctl reset (
        .clk(clk_ctl), .rst_n_pin(rst_n), .pll_lock(pll_lock), .reset_bits(reset_bits),
        .control_reset(control_reset), .crossing_open_raw(crossing_open_raw),
        .memory_parked(memory_parked), .memory_drain(memory_drain), .memory_closing(memory_closing),
        .reset_request(reset_request), .pin_rst_n(pin_rst_n_ctl),
        .pin_reset_request(pin_reset_request), .plls_locked(plls_locked),
        .crossing_open(crossing_open));

    logic ctl_request, mem_request, cap_request, eng_request, eth_request, rxc_request;
    logic [3:0] cam_request;

    assign ctl_request = reset_request[RESET_CTL];
    assign mem_request = reset_request[RESET_MEM];
    assign cap_request = reset_request[RESET_CAP];
    assign eng_request = reset_request[RESET_ENG];
    assign eth_request = reset_request[RESET_ETH];
    assign rxc_request = reset_request[RESET_RXC];
    assign cam_request = reset_request[RESET_CAM +: 4];

    logic ctl_rst_n, mem_rst_n, eng_rst_n;

    rst_sync ctl_reset_sync (.clk(clk_ctl), .rst_req(ctl_request), .rst_n(ctl_rst_n));
    rst_sync mem_reset_sync (.clk(clk_mem), .rst_req(mem_request), .rst_n(mem_rst_n));
    rst_sync eng_reset_sync (.clk(clk_eng), .rst_req(eng_request), .rst_n(eng_rst_n));

    // Register the open level of the clk_mem requesters once per requester,
    // so that it is never the reset net itself and sits beside its loads.
    // The controllers take ports 0, 2 and 3 as always open, because a reset
    // of clk_mem resets them together with these requesters. Each camera's
    // level is declared in its own block, so that it takes the camera's box.
    logic       network_up, window_up;

    (* keep = "true" *)
    always_ff @(posedge clk_mem or negedge mem_rst_n) begin
        if (!mem_rst_n) network_up <= 1'b0;
        else            network_up <= 1'b1;
    end

    (* keep = "true" *)
    always_ff @(posedge clk_mem or negedge mem_rst_n) begin
        if (!mem_rst_n) window_up <= 1'b0;
        else            window_up <= 1'b1;
    end

    // crossing resets of the clk_ctl status and event paths
    logic ctl_mem_rst_n_ctl, ctl_mem_rst_n_mem, ctl_eng_rst_n_ctl, ctl_eng_rst_n_eng;
    logic ctl_eth_rst_n_ctl, ctl_eth_rst_n_eth;

    rst_sync ctl_mem_at_ctl (.clk(clk_ctl), .rst_req(ctl_request || mem_request), .rst_n(ctl_mem_rst_n_ctl));
    rst_sync ctl_mem_at_mem (.clk(clk_mem), .rst_req(ctl_request || mem_request), .rst_n(ctl_mem_rst_n_mem));
    rst_sync ctl_eng_at_ctl (.clk(clk_ctl), .rst_req(ctl_request || eng_request), .rst_n(ctl_eng_rst_n_ctl));
    rst_sync ctl_eng_at_eng (.clk(clk_eng), .rst_req(ctl_request || eng_request), .rst_n(ctl_eng_rst_n_eng));
    rst_sync ctl_eth_at_ctl (.clk(clk_ctl), .rst_req(ctl_request || eth_request), .rst_n(ctl_eth_rst_n_ctl));
    rst_sync ctl_eth_at_eth (.clk(clk_eth), .rst_req(ctl_request || eth_request), .rst_n(ctl_eth_rst_n_eth));

    logic eth_rst_n;

    rst_sync eth_reset_sync (.clk(clk_eth), .rst_req(eth_request), .rst_n(eth_rst_n));

    // host side
    logic [15:0] bus_addr;
    logic        bus_write;
    logic [31:0] bus_wdata, bus_rdata;
    logic        window_byte_write;
    logic [6:0]  window_byte_offset;
    logic [7:0]  window_byte_write_data, window_byte_read_data;
    logic        spi_miso_out, spi_miso_oe;

    spi_slave spi (
        .clk(clk_ctl), .rst_n(ctl_rst_n),
        .spi_sclk(spi_sclk), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi),
        .spi_miso(spi_miso_out), .spi_miso_oe(spi_miso_oe),
        .bus_addr(bus_addr), .bus_write(bus_write), .bus_wdata(bus_wdata), .bus_rdata(bus_rdata),
        .window_write(window_byte_write), .window_offset(window_byte_offset),
        .window_write_data(window_byte_write_data), .window_read_data(window_byte_read_data),
        .control_reset(control_reset));

    assign spi_miso = spi_miso_oe ? spi_miso_out : 1'bz;

    // the interrupt is open drain: driven low, released otherwise
    logic irq_n;

    assign host_irq_n = irq_n ? 1'bz : 1'b0;

    // status from other domains
    logic [31:0] engine_info;
    logic [3:0]  engine_present_eng, engine_idle_eng;
    logic [3:0]  engine_present_ctl, engine_idle_ctl;
    logic [16:0] engine_info_ctl;
    logic        sched_running, sched_running_ctl;
    logic [3:0]  sched_outstanding;
    logic [3:0]  link_up, link_up_ctl;
    logic [31:0] time_gray;

    cdc_sync #(.WIDTH(25)) engine_status_sync (
        .clk(clk_ctl), .rst_n(ctl_eng_rst_n_ctl),
        .d({engine_info[16:0], engine_present_eng, engine_idle_eng}),
        .q({engine_info_ctl, engine_present_ctl, engine_idle_ctl}));

    cdc_sync #(.WIDTH(5)) memory_status_sync (
        .clk(clk_ctl), .rst_n(ctl_mem_rst_n_ctl),
        .d({sched_running, link_up}), .q({sched_running_ctl, link_up_ctl}));

    // events into clk_ctl
    logic [3:0] captured_mem, dropped_mem, aborted_mem, stale_mem, skipped_mem, link_lost_mem;
    logic [3:0] captured_ctl, dropped_ctl, aborted_ctl, stale_ctl, skipped_ctl, link_lost_ctl;
    logic       tx_frame_event, rx_frame_event, rx_error_event;

    for (genvar k = 0; k < 4; k++) begin : event_cross
        cdc_pulse #(.REGISTERED(1'b1)) captured (
            .src_clk(clk_mem), .src_rst_n(ctl_mem_rst_n_mem), .src_pulse(captured_mem[k]),
            .dst_clk(clk_ctl), .dst_rst_n(ctl_mem_rst_n_ctl), .dst_pulse(captured_ctl[k]));
        cdc_pulse #(.REGISTERED(1'b1)) dropped (
            .src_clk(clk_mem), .src_rst_n(ctl_mem_rst_n_mem), .src_pulse(dropped_mem[k]),
            .dst_clk(clk_ctl), .dst_rst_n(ctl_mem_rst_n_ctl), .dst_pulse(dropped_ctl[k]));
        cdc_pulse #(.REGISTERED(1'b1)) aborted (
            .src_clk(clk_mem), .src_rst_n(ctl_mem_rst_n_mem), .src_pulse(aborted_mem[k]),
            .dst_clk(clk_ctl), .dst_rst_n(ctl_mem_rst_n_ctl), .dst_pulse(aborted_ctl[k]));
        cdc_pulse #(.REGISTERED(1'b1)) stale (
            .src_clk(clk_mem), .src_rst_n(ctl_mem_rst_n_mem), .src_pulse(stale_mem[k]),
            .dst_clk(clk_ctl), .dst_rst_n(ctl_mem_rst_n_ctl), .dst_pulse(stale_ctl[k]));
        cdc_pulse #(.REGISTERED(1'b1)) skipped (
            .src_clk(clk_mem), .src_rst_n(ctl_mem_rst_n_mem), .src_pulse(skipped_mem[k]),
            .dst_clk(clk_ctl), .dst_rst_n(ctl_mem_rst_n_ctl), .dst_pulse(skipped_ctl[k]));
        cdc_pulse #(.REGISTERED(1'b1)) link_lost (
            .src_clk(clk_mem), .src_rst_n(ctl_mem_rst_n_mem), .src_pulse(link_lost_mem[k]),
            .dst_clk(clk_ctl), .dst_rst_n(ctl_mem_rst_n_ctl), .dst_pulse(link_lost_ctl[k]));
    end

    // Read-capture faults and settings. A setting crosses whole, once each
    // time it changes, so that a host read never sees half of one.
    logic [3:0]       capture_fault_ctl;
    logic [3:0][31:0] capture_state_ctl;
    logic [3:0]       train_request, train_start, capture_fault;
    logic [3:0][31:0] capture_state;
    logic [3:0]       device_down;

    for (genvar d = 0; d < 4; d++) begin : capture_cross
        logic [31:0] sent;
        logic        send_ready;
        logic        arrived;
        logic [31:0] arrived_state;

        cdc_pulse #(.REGISTERED(1'b1)) fault (
            .src_clk(clk_mem), .src_rst_n(ctl_mem_rst_n_mem), .src_pulse(capture_fault[d]),
            .dst_clk(clk_ctl), .dst_rst_n(ctl_mem_rst_n_ctl), .dst_pulse(capture_fault_ctl[d]));

        always_ff @(posedge clk_mem or negedge ctl_mem_rst_n_mem) begin
            if (!ctl_mem_rst_n_mem)                         sent <= '0;
            else if (send_ready && capture_state[d] != sent) sent <= capture_state[d];
        end

        cdc_bus #(.WIDTH(32)) setting (
            .src_clk(clk_mem), .src_rst_n(ctl_mem_rst_n_mem),
            .src_valid(capture_state[d] != sent), .src_ready(send_ready), .src_data(capture_state[d]),
            .dst_clk(clk_ctl), .dst_rst_n(ctl_mem_rst_n_ctl),
            .dst_valid(arrived), .dst_data(arrived_state));

        always_ff @(posedge clk_ctl or negedge ctl_mem_rst_n_ctl) begin
            if (!ctl_mem_rst_n_ctl) capture_state_ctl[d] <= '0;
            else if (arrived)       capture_state_ctl[d] <= arrived_state;
        end
    end

    // Bit 18 of a setting is the controller's down register. The cameras and
    // the output reader take it into registers of their own.
    for (genvar d = 0; d < 4; d++) begin : down_level
        assign device_down[d] = capture_state[d][18];
    end

    // registers
    logic        window_start, window_start_write;
    logic [1:0]  window_device;
    logic [22:7] window_address;
    logic [6:0]  window_length;
    logic        window_busy, window_done, window_aborted, window_error;
    logic        store_write;
    logic [9:0]  store_address;
    logic [31:0] store_write_data, store_read_data;
    logic        mdio_start, mdio_read, mdio_busy;
    logic [4:0]  mdio_phy_address, mdio_register;
    logic [15:0] mdio_write_data, mdio_read_data;
    logic        phy_reset;
    logic [CFG_MEM_WIDTH-1:0] cfg_mem_ctl;
    logic [CFG_MEM_CAMERA-1:0] cfg_mem;
    logic                     cfg_mem_take;
    // the cameras read only their own fields of the held word
    /* verilator lint_off UNUSEDSIGNAL */
    logic [CFG_MEM_WIDTH-1:0] cfg_mem_held;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [CFG_ENG_WIDTH-1:0] cfg_eng_ctl, cfg_eng;
    logic [CFG_ETH_WIDTH-1:0] cfg_eth_ctl, cfg_eth;

    regbank registers (
        .clk(clk_ctl), .pin_rst_n(pin_rst_n_ctl), .rst_n(ctl_rst_n),
        .bus_addr(bus_addr), .bus_write(bus_write), .bus_wdata(bus_wdata), .bus_rdata(bus_rdata),
        .engine_info(engine_info_ctl), .engine_present(engine_present_ctl), .engine_idle(engine_idle_ctl),
        .sched_running(sched_running_ctl), .link_up(link_up_ctl), .time_gray(time_gray),
        .outstanding(sched_outstanding), .mem_reset_request(mem_request),
        .plls_locked(plls_locked), .crossing_open(crossing_open),
        .captured_event(captured_ctl), .dropped_event(dropped_ctl), .aborted_event(aborted_ctl),
        .stale_event(stale_ctl), .skipped_event(skipped_ctl), .link_lost_event(link_lost_ctl),
        .tx_frame_event(tx_frame_event), .rx_frame_event(rx_frame_event), .rx_error_event(rx_error_event),
        .capture_fault_event(capture_fault_ctl), .capture_state(capture_state_ctl),
        .window_start(window_start), .window_start_write(window_start_write),
        .window_device(window_device), .window_address(window_address), .window_length(window_length),
        .window_busy(window_busy), .window_done(window_done), .window_aborted(window_aborted),
        .window_error(window_error),
        .store_write(store_write), .store_address(store_address), .store_write_data(store_write_data),
        .store_read_data(store_read_data),
        .mdio_start(mdio_start), .mdio_read(mdio_read), .mdio_phy_address(mdio_phy_address),
        .mdio_register(mdio_register), .mdio_write_data(mdio_write_data),
        .mdio_read_data(mdio_read_data), .mdio_busy(mdio_busy),
        .phy_reset(phy_reset), .host_irq_n(irq_n), .reset_bits(reset_bits),
        .cfg_mem(cfg_mem_ctl), .cfg_eng(cfg_eng_ctl), .cfg_eth(cfg_eth_ctl));

    // configuration copies
    logic mem_loaded, eng_loaded, eth_loaded;

    // The hub keeps the fields below the camera fields. Each camera takes
    // its own fields beside its port (see the camera loop).
    cfg_copy #(.WIDTH(CFG_MEM_WIDTH), .COPY_WIDTH(CFG_MEM_CAMERA)) mem_config (
        .src_clk(clk_ctl), .src_rst_n(ctl_mem_rst_n_ctl), .src_config(cfg_mem_ctl),
        .dst_clk(clk_mem), .dst_rst_n(ctl_mem_rst_n_mem), .dst_domain_rst_n(mem_rst_n),
        .dst_config(cfg_mem), .dst_loaded(mem_loaded),
        .dst_held(cfg_mem_held), .dst_take(cfg_mem_take));

    /* verilator lint_off PINCONNECTEMPTY */
    cfg_copy #(.WIDTH(CFG_ENG_WIDTH)) eng_config (
        .src_clk(clk_ctl), .src_rst_n(ctl_eng_rst_n_ctl), .src_config(cfg_eng_ctl),
        .dst_clk(clk_eng), .dst_rst_n(ctl_eng_rst_n_eng), .dst_domain_rst_n(eng_rst_n),
        .dst_config(cfg_eng), .dst_loaded(eng_loaded), .dst_held(), .dst_take());

    cfg_copy #(.WIDTH(CFG_ETH_WIDTH)) eth_config (
        .src_clk(clk_ctl), .src_rst_n(ctl_eth_rst_n_ctl), .src_config(cfg_eth_ctl),
        .dst_clk(clk_eth), .dst_rst_n(ctl_eth_rst_n_eth), .dst_domain_rst_n(eth_rst_n),
        .dst_config(cfg_eth), .dst_loaded(eth_loaded), .dst_held(), .dst_take());
    /* verilator lint_on PINCONNECTEMPTY */

    logic        stripe;
    logic [3:0]  camera_enable;
    logic [15:0] wait_limit;
    logic [16:0] link_limit;
    logic [22:0] tap_base, final_base;
    logic [22:0] tap_length, final_length;

    assign stripe        = cfg_mem[CFG_MEM_STRIPE];
    assign camera_enable = cfg_mem[CFG_MEM_CAMERA_ENABLE +: 4];
    assign wait_limit    = cfg_mem[CFG_MEM_WAIT_LIMIT +: 16];
    assign link_limit    = cfg_mem[CFG_MEM_LINK_LIMIT +: 17];
    assign tap_base      = cfg_mem[CFG_MEM_TAP_BASE +: 23];
    assign tap_length    = cfg_mem[CFG_MEM_TAP_LEN +: 23];
    assign final_base    = cfg_mem[CFG_MEM_FINAL_BASE +: 23];
    assign final_length  = cfg_mem[CFG_MEM_FINAL_LEN +: 23];

    // device-side burst ports, [device][port]
    logic [3:0][3:0]       port_open;
    logic [3:0][3:0]       cmd_valid, cmd_ready, cmd_write;
    logic [3:0][3:0][22:0] cmd_addr;
    logic [3:0][3:0][6:0]  cmd_len;
    logic [3:0][3:0][15:0] wr_data;
    logic [3:0][3:0][1:0]  wr_strb;
    logic [3:0][3:0]       wr_ready, rd_valid, resp_valid, resp_abort;
    logic [3:0][15:0]      rd_data;

    // HyperRAM reset and devices
    logic device_ready;

    hram_reset #(.POWERUP_CYCLES(HRAM_POWERUP_CYCLES)) memory_reset (
        .clk_mem(clk_mem), .pin_reset_request(pin_reset_request),
        .hr_reset_n(hr_reset_n), .device_ready(device_ready));

    // Copy the memory requests and the drain request once a device, because
    // one request net would reach the clk_cap synchronizers of all four from
    // the middle of the die. The request copies start in reset like the
    // synchronizers they feed.
    logic [3:0] memory_mem_request, memory_cap_request, memory_drain_request;

    for (genvar d = 0; d < 4; d++) begin : memory_request
        /* verilator lint_off PROCASSINIT */
        logic mem_copy = 1'b1;
        logic cap_copy = 1'b1;
        logic drain_copy = 1'b0;
        /* verilator lint_on PROCASSINIT */

        /* verilator lint_off SYNCASYNCNET */
        (* keep = "true" *)
        always_ff @(posedge clk_ctl) begin
            mem_copy   <= mem_request;
            cap_copy   <= cap_request;
            drain_copy <= memory_drain;
        end
        /* verilator lint_on SYNCASYNCNET */

        assign memory_mem_request[d]   = mem_copy;
        assign memory_cap_request[d]   = cap_copy;
        assign memory_drain_request[d] = drain_copy;
    end

    for (genvar d = 0; d < 4; d++) begin : memory
        hram_unit #(.LINKED_PORTS(4'b1100)) unit (
            .clk_mem(clk_mem), .clk_cap(clk_cap),
            .mem_reset_request(memory_mem_request[d]), .cap_reset_request(memory_cap_request[d]),
            .device_ready(device_ready),
            .drain_request(memory_drain_request[d]), .parked(memory_parked[d]),
            .port_open(port_open[d]),
            .cmd_valid(cmd_valid[d]), .cmd_ready(cmd_ready[d]), .cmd_write(cmd_write[d]),
            .cmd_addr(cmd_addr[d]), .cmd_len(cmd_len[d]),
            .wr_data(wr_data[d]), .wr_strb(wr_strb[d]), .wr_ready(wr_ready[d]),
            .rd_valid(rd_valid[d]), .rd_data(rd_data[d]),
            .resp_valid(resp_valid[d]), .resp_abort(resp_abort[d]),
            .train_request(train_request[d]), .train_start(train_start[d]),
            .capture_state(capture_state[d]), .capture_fault(capture_fault[d]),
            .hr_cs_n(hr_cs_n[d]), .hr_ck(hr_ck[d]), .hr_ck_n(hr_ck_n[d]),
            .hr_rwds(hr_rwds[d]), .hr_dq(hr_dq[8*d +: 8]));
    end

    // cameras
    logic [31:0]      time_us;
    logic [3:0]       frame_done, frame_abandon, frame_start_unused;
    logic [3:0][1:0]  done_slot, start_slot_unused;
    logic [3:0][15:0] frame_seq;
    logic [3:0][31:0] frame_timestamp;
    logic [3:0][2:0]  slot_lock;

    capture_pacer pacer (
        .clk(clk_mem), .rst_n(mem_rst_n), .time_bit(time_us[0]), .camera_enable(camera_enable), .stripe(stripe),
        .frame_done(frame_done), .train_start(train_start), .train_request(train_request));

    // camera k's own half and its partner's striped half, per device
    logic [3:0][1:0]       merge_cmd_valid, merge_cmd_ready, merge_cmd_write;
    logic [3:0][1:0][22:0] merge_cmd_addr;
    logic [3:0][1:0][6:0]  merge_cmd_len;
    logic [3:0][1:0][15:0] merge_wr_data;
    logic [3:0][1:0][1:0]  merge_wr_strb;
    logic [3:0][1:0]       merge_wr_ready, merge_rd_valid, merge_resp_valid;
    logic [3:0][15:0]      merge_rd_data;
    logic [3:0]            merge_resp_abort;

    // camera k's port B on its way to device k xor 1
    logic [3:0]       link_cmd_valid, link_cmd_ready, link_cmd_write, link_wr_ready;
    logic [3:0][22:0] link_cmd_addr;
    logic [3:0][6:0]  link_cmd_len;
    logic [3:0][15:0] link_wr_data;
    logic [3:0][1:0]  link_wr_strb;

    for (genvar k = 0; k < 4; k++) begin : camera
        localparam int PARTNER = k ^ 1;
        logic [10:0] crop_x0, crop_y0, crop_width, crop_height, out_width, out_height;
        logic [26:0] step_x, step_y;
        localparam int BASE = CFG_MEM_CAMERA + k * CFG_CAMERA_WIDTH;

        logic [1:0]       own_cmd_valid, own_cmd_ready, own_cmd_write, own_wr_ready;
        logic [1:0][22:0] own_cmd_addr;
        logic [1:0][6:0]  own_cmd_len;
        logic [1:0][15:0] own_wr_data;
        logic [1:0][1:0]  own_wr_strb;
        logic [1:0]       own_rd_valid, own_resp_valid, own_resp_abort;
        logic [1:0][15:0] own_rd_data;
        logic        loaded_here, enable_here, stripe_here;
        logic [16:0] link_limit_here;
        logic [31:0] time_here;
        logic [2:0]  lock_here;
        logic        own_down_here, partner_down_here;
        logic        camera_up;

        // Copy the configuration, the time and the slot locks beside the
        // port. Their sources sit in the hub and feed deep logic of every
        // port. One cycle late is harmless, because the configuration changes
        // seldom and a new lock still arrives four cycles after frame_done,
        // inside the port's window of eight. The process is kept, or
        // synthesis would merge the four cameras' equal copies into one.
        (* keep = "true" *)
        always_ff @(posedge clk_mem) begin
            loaded_here     <= mem_loaded;
            enable_here     <= camera_enable[k];
            stripe_here     <= stripe;
            link_limit_here <= link_limit;
            time_here       <= time_us;
            lock_here       <= slot_lock[k];
            own_down_here     <= device_down[k];
            partner_down_here <= device_down[PARTNER];
        end

        // Take the camera's own fields from the held word of the clk_mem
        // copy, a cycle after the hub's copy loads, as the other fields
        // arrive here. The word stays held for two clk_ctl cycles or more
        // after the hub's load. The strobe is reset with the crossing, so
        // that no word is taken once its source side is in reset, and kept
        // for the same reason as the copies above.
        logic take_here;

        (* keep = "true" *)
        always_ff @(posedge clk_mem or negedge ctl_mem_rst_n_mem) begin
            if (!ctl_mem_rst_n_mem) take_here <= 1'b0;
            else                    take_here <= cfg_mem_take;
        end

        always_ff @(posedge clk_mem or negedge mem_rst_n) begin
            if (!mem_rst_n) begin
                crop_x0     <= '0;
                crop_y0     <= '0;
                crop_width  <= '0;
                crop_height <= '0;
                out_width   <= '0;
                out_height  <= '0;
                step_x      <= '0;
                step_y      <= '0;
            end else if (take_here) begin
                crop_x0     <= cfg_mem_held[BASE + CFG_CAMERA_CROP_X0 +: 11];
                crop_y0     <= cfg_mem_held[BASE + CFG_CAMERA_CROP_Y0 +: 11];
                crop_width  <= cfg_mem_held[BASE + CFG_CAMERA_CROP_WIDTH +: 11];
                crop_height <= cfg_mem_held[BASE + CFG_CAMERA_CROP_HEIGHT +: 11];
                out_width   <= cfg_mem_held[BASE + CFG_CAMERA_OUT_WIDTH +: 11];
                out_height  <= cfg_mem_held[BASE + CFG_CAMERA_OUT_HEIGHT +: 11];
                step_x      <= cfg_mem_held[BASE + CFG_CAMERA_STEP_X +: 27];
                step_y      <= cfg_mem_held[BASE + CFG_CAMERA_STEP_Y +: 27];
            end
        end

        cam_port #(.CAMERA(k)) port (
            .cam_pclk(cam_pclk[k]), .cam_hsync(cam_hsync[k]), .cam_vsync(cam_vsync[k]),
            .cam_data(cam_data[16*k +: 16]),
            .clk_mem(clk_mem), .cam_reset_request(cam_request[k]), .mem_reset_request(mem_request),
            .config_loaded(loaded_here), .camera_enable(enable_here), .stripe(stripe_here),
            .crop_x0(crop_x0), .crop_y0(crop_y0), .crop_width(crop_width), .crop_height(crop_height),
            .out_width(out_width), .out_height(out_height), .step_x(step_x), .step_y(step_y),
            .link_limit(link_limit_here), .time_us(time_here),
            .frame_start(frame_start_unused[k]), .start_slot(start_slot_unused[k]),
            .frame_done(frame_done[k]), .done_slot(done_slot[k]), .seq(frame_seq[k]),
            .timestamp(frame_timestamp[k]), .frame_abandon(frame_abandon[k]),
            .frame_skipped(skipped_mem[k]), .link_up(link_up[k]), .link_lost(link_lost_mem[k]),
            .slot_lock(lock_here),
            .own_device_down(own_down_here), .partner_device_down(partner_down_here),
            .a_cmd_valid(own_cmd_valid[0]), .a_cmd_ready(own_cmd_ready[0]),
            .a_cmd_write(own_cmd_write[0]), .a_cmd_addr(own_cmd_addr[0]),
            .a_cmd_len(own_cmd_len[0]), .a_wr_data(own_wr_data[0]),
            .a_wr_strb(own_wr_strb[0]), .a_wr_ready(own_wr_ready[0]),
            .a_rd_valid(own_rd_valid[0]), .a_rd_data(own_rd_data[0]),
            .a_resp_valid(own_resp_valid[0]), .a_resp_abort(own_resp_abort[0]),
            .a_port_open(camera_up),
            .b_cmd_valid(own_cmd_valid[1]), .b_cmd_ready(own_cmd_ready[1]),
            .b_cmd_write(own_cmd_write[1]), .b_cmd_addr(own_cmd_addr[1]),
            .b_cmd_len(own_cmd_len[1]), .b_wr_data(own_wr_data[1]),
            .b_wr_strb(own_wr_strb[1]), .b_wr_ready(own_wr_ready[1]),
            .b_rd_valid(own_rd_valid[1]), .b_rd_data(own_rd_data[1]),
            .b_resp_valid(own_resp_valid[1]), .b_resp_abort(own_resp_abort[1]),
            .b_port_open(camera_up));

        assign captured_mem[k] = frame_done[k];

        // Take the answers of both ports into registers beside the camera,
        // whose writer decides deep logic on them. With the merger's own
        // registers they are two cycles late, which is harmless, as the
        // writer only counts them. The process is kept, or synthesis would
        // share one flip-flop between this camera and its partner.
        (* keep = "true" *)
        always_ff @(posedge clk_mem or negedge mem_rst_n) begin
            if (!mem_rst_n) begin
                own_rd_valid   <= '0;
                own_resp_valid <= '0;
                own_resp_abort <= '0;
            end else begin
                own_rd_valid   <= {merge_rd_valid[PARTNER][1], merge_rd_valid[k][0]};
                own_resp_valid <= {merge_resp_valid[PARTNER][1], merge_resp_valid[k][0]};
                own_resp_abort <= {merge_resp_abort[PARTNER], merge_resp_abort[k]};
            end
        end

        always_ff @(posedge clk_mem) own_rd_data <= {merge_rd_data[PARTNER], merge_rd_data[k]};

        // Slice both of the camera's burst ports beside it as well, so that
        // the readies its writer sees are registers of its own. Port B feeds
        // the partner device in the next box along the edge, through a
        // linked pair of slices with registers at both ends of the route.
        burst_slice own_slice (
            .clk(clk_mem), .rst_n(mem_rst_n), .port_open(camera_up),
            .in_cmd_valid(own_cmd_valid[0]), .in_cmd_ready(own_cmd_ready[0]),
            .in_cmd_write(own_cmd_write[0]), .in_cmd_addr(own_cmd_addr[0]),
            .in_cmd_len(own_cmd_len[0]), .in_wr_data(own_wr_data[0]),
            .in_wr_strb(own_wr_strb[0]), .in_wr_ready(own_wr_ready[0]),
            .out_cmd_valid(merge_cmd_valid[k][0]), .out_cmd_ready(merge_cmd_ready[k][0]),
            .out_cmd_write(merge_cmd_write[k][0]), .out_cmd_addr(merge_cmd_addr[k][0]),
            .out_cmd_len(merge_cmd_len[k][0]), .out_wr_data(merge_wr_data[k][0]),
            .out_wr_strb(merge_wr_strb[k][0]), .out_wr_ready(merge_wr_ready[k][0]));

        burst_slice #(.LINKED_OUTPUT(1'b1)) striped_near (
            .clk(clk_mem), .rst_n(mem_rst_n), .port_open(camera_up),
            .in_cmd_valid(own_cmd_valid[1]), .in_cmd_ready(own_cmd_ready[1]),
            .in_cmd_write(own_cmd_write[1]), .in_cmd_addr(own_cmd_addr[1]),
            .in_cmd_len(own_cmd_len[1]), .in_wr_data(own_wr_data[1]),
            .in_wr_strb(own_wr_strb[1]), .in_wr_ready(own_wr_ready[1]),
            .out_cmd_valid(link_cmd_valid[k]), .out_cmd_ready(link_cmd_ready[k]),
            .out_cmd_write(link_cmd_write[k]), .out_cmd_addr(link_cmd_addr[k]),
            .out_cmd_len(link_cmd_len[k]), .out_wr_data(link_wr_data[k]),
            .out_wr_strb(link_wr_strb[k]), .out_wr_ready(link_wr_ready[k]));

        // The far end of the partner's port B opens with clk_mem like the
        // merger behind it, so it takes the port as always open.
        burst_slice #(.LINKED_INPUT(1'b1), .ALWAYS_OPEN(1'b1)) striped_far (
            .clk(clk_mem), .rst_n(mem_rst_n), .port_open(1'b1),
            .in_cmd_valid(link_cmd_valid[PARTNER]), .in_cmd_ready(link_cmd_ready[PARTNER]),
            .in_cmd_write(link_cmd_write[PARTNER]), .in_cmd_addr(link_cmd_addr[PARTNER]),
            .in_cmd_len(link_cmd_len[PARTNER]), .in_wr_data(link_wr_data[PARTNER]),
            .in_wr_strb(link_wr_strb[PARTNER]), .in_wr_ready(link_wr_ready[PARTNER]),
            .out_cmd_valid(merge_cmd_valid[k][1]), .out_cmd_ready(merge_cmd_ready[k][1]),
            .out_cmd_write(merge_cmd_write[k][1]), .out_cmd_addr(merge_cmd_addr[k][1]),
            .out_cmd_len(merge_cmd_len[k][1]), .out_wr_data(merge_wr_data[k][1]),
            .out_wr_strb(merge_wr_strb[k][1]), .out_wr_ready(merge_wr_ready[k][1]));

        // device k's camera port takes camera k and camera k xor 1's striped half
        burst_merge merge (
            .clk(clk_mem), .rst_n(mem_rst_n),
            .in_cmd_valid(merge_cmd_valid[k]), .in_cmd_ready(merge_cmd_ready[k]),
            .in_cmd_write(merge_cmd_write[k]), .in_cmd_addr(merge_cmd_addr[k]),
            .in_cmd_len(merge_cmd_len[k]), .in_wr_data(merge_wr_data[k]),
            .in_wr_strb(merge_wr_strb[k]), .in_wr_ready(merge_wr_ready[k]),
            .in_rd_valid(merge_rd_valid[k]), .in_rd_data(merge_rd_data[k]),
            .in_resp_valid(merge_resp_valid[k]), .in_resp_abort(merge_resp_abort[k]),
            .out_cmd_valid(cmd_valid[k][0]), .out_cmd_ready(cmd_ready[k][0]),
            .out_cmd_write(cmd_write[k][0]), .out_cmd_addr(cmd_addr[k][0]),
            .out_cmd_len(cmd_len[k][0]), .out_wr_data(wr_data[k][0]), .out_wr_strb(wr_strb[k][0]),
            .out_wr_ready(wr_ready[k][0]), .out_rd_valid(rd_valid[k][0]), .out_rd_data(rd_data[k]),
            .out_resp_valid(resp_valid[k][0]), .out_resp_abort(resp_abort[k][0]));

        (* keep = "true" *)
        always_ff @(posedge clk_mem or negedge mem_rst_n) begin
            if (!mem_rst_n) camera_up <= 1'b0;
            else            camera_up <= 1'b1;
        end

        assign port_open[k][0] = 1'b1;
    end

    // engine region and its crossings
    logic [3:0]       eng_present, eng_idle, eng_start, eng_conv1_done, eng_done, eng_done_abort;
    logic [3:0][7:0]  eng_start_tag, eng_done_tag;
    logic [3:0][1:0]  eng_start_slot;
    logic [7:0]       desc_addr;
    logic [31:0]      desc_data;
    logic [3:0]       eng_port_open, eng_cmd_valid, eng_cmd_ready, eng_cmd_write;
    logic [3:0][22:0] eng_cmd_addr;
    logic [3:0][6:0]  eng_cmd_len;
    logic [3:0][15:0] eng_wr_data, eng_rd_data;
    logic [3:0][1:0]  eng_wr_strb;
    logic [3:0]       eng_wr_ready, eng_rd_valid, eng_resp_valid, eng_resp_abort;

    // The variant reaches the engine region as a literal, because Icarus
    // cannot pass a string parameter on to an instance.
`define HCNN_ENGINE_CONNECTIONS \
        .clk(clk_eng), .rst_n(eng_rst_n), .layers(cfg_eng[CFG_ENG_LAYERS +: 5]), \
        .engine_info(engine_info), \
        .present(eng_present), .idle(eng_idle), .start(eng_start), .start_tag(eng_start_tag), \
        .start_slot(eng_start_slot), .conv1_done(eng_conv1_done), .done(eng_done), \
        .done_tag(eng_done_tag), .done_abort(eng_done_abort), \
        .desc_addr(desc_addr), .desc_data(desc_data), \
        .port_open(eng_port_open), .cmd_valid(eng_cmd_valid), .cmd_ready(eng_cmd_ready), \
        .cmd_write(eng_cmd_write), .cmd_addr(eng_cmd_addr), .cmd_len(eng_cmd_len), \
        .wr_data(eng_wr_data), .wr_strb(eng_wr_strb), .wr_ready(eng_wr_ready), \
        .rd_valid(eng_rd_valid), .rd_data(eng_rd_data), \
        .resp_valid(eng_resp_valid), .resp_abort(eng_resp_abort)

    if (VARIANT == "F") begin : variant
        engine_region #(.VARIANT("F")) engine (`HCNN_ENGINE_CONNECTIONS);
    end else begin : variant
        engine_region #(.VARIANT("S")) engine (`HCNN_ENGINE_CONNECTIONS);
    end

    `undef HCNN_ENGINE_CONNECTIONS

    assign engine_present_eng = eng_present;

    // Register the idle level, because its synchronizer must not sample a
    // glitch. The gate is named, so that its cells take the hub's box.
    logic [3:0] engine_idle_eng_next;

    assign engine_idle_eng_next = eng_idle & {4{eng_loaded}};

    always_ff @(posedge clk_eng or negedge eng_rst_n) begin
        if (!eng_rst_n) engine_idle_eng <= '0;
        else            engine_idle_eng <= engine_idle_eng_next;
    end

    desc_store descriptors (
        .clk_ctl(clk_ctl), .host_write(store_write), .host_address(store_address),
        .host_write_data(store_write_data), .host_read_data(store_read_data),
        .clk_eng(clk_eng), .desc_addr(desc_addr), .desc_data(desc_data));

    logic [3:0]      sched_open, sched_idle, sched_startable, sched_start_ready, sched_start;
    logic [3:0]      sched_conv1_done, sched_done, sched_done_abort, sched_done_abort_next;
    logic [3:0][7:0] sched_done_tag_next;
    logic [7:0]      sched_start_tag;
    logic [1:0]      sched_start_slot;
    logic [3:0]      eng_mem_port_open;

    for (genvar d = 0; d < 4; d++) begin : engine_cross
        mem_port_cdc port (
            .clk_eng(clk_eng), .eng_reset_request(eng_request),
            .clk_mem(clk_mem), .mem_reset_request(mem_request), .mem_closing(memory_closing),
            .eng_port_open(eng_port_open[d]),
            .eng_cmd_valid(eng_cmd_valid[d]), .eng_cmd_ready(eng_cmd_ready[d]),
            .eng_cmd_write(eng_cmd_write[d]), .eng_cmd_addr(eng_cmd_addr[d]),
            .eng_cmd_len(eng_cmd_len[d]), .eng_wr_data(eng_wr_data[d]), .eng_wr_strb(eng_wr_strb[d]),
            .eng_wr_ready(eng_wr_ready[d]), .eng_rd_valid(eng_rd_valid[d]), .eng_rd_data(eng_rd_data[d]),
            .eng_resp_valid(eng_resp_valid[d]), .eng_resp_abort(eng_resp_abort[d]),
            .mem_port_open(eng_mem_port_open[d]),
            .mem_cmd_valid(cmd_valid[d][1]), .mem_cmd_ready(cmd_ready[d][1]),
            .mem_cmd_write(cmd_write[d][1]), .mem_cmd_addr(cmd_addr[d][1]),
            .mem_cmd_len(cmd_len[d][1]), .mem_wr_data(wr_data[d][1]), .mem_wr_strb(wr_strb[d][1]),
            .mem_wr_ready(wr_ready[d][1]), .mem_rd_valid(rd_valid[d][1]), .mem_rd_data(rd_data[d]),
            .mem_resp_valid(resp_valid[d][1]), .mem_resp_abort(resp_abort[d][1]));

        assign port_open[d][1] = eng_mem_port_open[d];

        eng_if_cdc interface_cross (
            .clk_mem(clk_mem), .mem_reset_request(mem_request),
            .clk_eng(clk_eng), .eng_reset_request(eng_request),
            .mem_open(sched_open[d]), .mem_idle(sched_idle[d]), .mem_startable(sched_startable[d]),
            .mem_start(sched_start[d]), .mem_start_tag(sched_start_tag), .mem_start_slot(sched_start_slot),
            .mem_start_ready(sched_start_ready[d]), .mem_conv1_done(sched_conv1_done[d]),
            .mem_done(sched_done[d]), .mem_done_abort(sched_done_abort[d]),
            .mem_done_tag_next(sched_done_tag_next[d]), .mem_done_abort_next(sched_done_abort_next[d]),
            .eng_present(eng_present[d]), .eng_idle(eng_idle[d] && eng_loaded),
            .eng_start(eng_start[d]), .eng_start_tag(eng_start_tag[d]),
            .eng_start_slot(eng_start_slot[d]), .eng_conv1_done(eng_conv1_done[d]),
            .eng_done(eng_done[d]), .eng_done_tag(eng_done_tag[d]), .eng_done_abort(eng_done_abort[d]));
    end

    // scheduler
    logic        sched_engines_open;
    logic        res_valid, res_ready, res_free, res_lost;
    logic [1:0]  res_camera, res_free_camera, res_lost_camera;
    logic [15:0] res_seq;
    logic [31:0] res_time;

    // Clear the time base with the pin reset alone, so that TIME and the
    // capture timestamps run on through a soft reset of clk_mem.
    logic time_rst_n;

    rst_sync time_reset_sync (.clk(clk_mem), .rst_req(pin_reset_request), .rst_n(time_rst_n));

    scheduler scheduler (
        .clk(clk_mem), .rst_n(mem_rst_n), .time_rst_n(time_rst_n),
        .config_loaded(mem_loaded), .run_bit(cfg_mem[CFG_MEM_RUN]),
        .camera_enable(camera_enable), .wait_limit(wait_limit),
        .frame_done(frame_done), .frame_slot(done_slot), .frame_seq(frame_seq),
        .frame_timestamp(frame_timestamp), .link_up(link_up), .slot_lock(slot_lock),
        .time_us(time_us), .time_gray(time_gray),
        .engine_open(sched_open), .engine_idle(sched_idle), .engine_startable(sched_startable),
        .engine_start_ready(sched_start_ready), .engine_start(sched_start),
        .start_tag(sched_start_tag), .start_slot(sched_start_slot),
        .engine_conv1_done(sched_conv1_done), .engine_done(sched_done),
        .engine_done_abort(sched_done_abort), .engine_done_tag_next(sched_done_tag_next),
        .engine_done_abort_next(sched_done_abort_next),
        .res_valid(res_valid), .res_ready(res_ready), .res_camera(res_camera), .res_seq(res_seq),
        .res_time(res_time), .res_free(res_free), .res_free_camera(res_free_camera),
        .res_lost(res_lost), .res_lost_camera(res_lost_camera),
        .dropped(dropped_mem), .aborted(aborted_mem), .stale(stale_mem),
        .outstanding(sched_outstanding), .running(sched_running), .engines_open(sched_engines_open));

    // output reader and window ports
    logic [3:0]       network_cmd_valid, network_cmd_ready, network_cmd_write;
    logic [3:0][22:0] network_cmd_addr;
    logic [3:0][6:0]  network_cmd_len;
    logic [3:0][15:0] network_wr_data;
    logic [3:0][1:0]  network_wr_strb;
    logic [3:0]       network_rd_valid, network_resp_valid, network_resp_abort, network_port_open;
    logic [3:0]       window_cmd_valid, window_cmd_ready, window_cmd_write;
    logic [3:0][22:0] window_cmd_addr;
    logic [3:0][6:0]  window_cmd_len;
    logic [3:0][15:0] window_wr_data;
    logic [3:0][1:0]  window_wr_strb;
    logic [3:0]       window_wr_ready, window_rd_valid, window_resp_valid, window_resp_abort;
    logic [3:0]       window_port_open;

    // output reader, MAC and PHY
    logic mdio_out, mdio_oe;

    eth_unit network (
        .clk_mem(clk_mem), .clk_eth(clk_eth), .clk_eth90(clk_eth90), .clk_ctl(clk_ctl),
        .mem_reset_request(mem_request), .eth_reset_request(eth_request),
        .ctl_reset_request(ctl_request), .rxc_reset_request(rxc_request),
        .mem_config_loaded(mem_loaded), .mem_stripe(stripe),
        .mem_tap_base(tap_base), .mem_tap_length({1'b0, tap_length}),
        .mem_final_base(final_base), .mem_final_length({1'b0, final_length}),
        .eth_config_loaded(eth_loaded),
        .eth_mac_dst(cfg_eth[CFG_ETH_MAC_DST +: 48]), .eth_mac_src(cfg_eth[CFG_ETH_MAC_SRC +: 48]),
        .eth_ip_src(cfg_eth[CFG_ETH_IP_SRC +: 32]), .eth_ip_dst(cfg_eth[CFG_ETH_IP_DST +: 32]),
        .eth_udp_ports({cfg_eth[CFG_ETH_UDP_SRC +: 16], cfg_eth[CFG_ETH_UDP_DST +: 16]}),
        .res_valid(res_valid), .res_ready(res_ready), .res_camera(res_camera), .res_seq(res_seq),
        .res_time(res_time), .res_free(res_free), .res_free_camera(res_free_camera),
        .res_lost(res_lost), .res_lost_camera(res_lost_camera),
        .cmd_valid(network_cmd_valid), .cmd_ready(network_cmd_ready), .cmd_write(network_cmd_write),
        .cmd_addr(network_cmd_addr), .cmd_len(network_cmd_len), .wr_data(network_wr_data),
        .wr_strb(network_wr_strb), .rd_valid(network_rd_valid), .rd_data(rd_data),
        .resp_valid(network_resp_valid), .resp_abort(network_resp_abort), .port_open(network_port_open),
        .device_down(device_down),
        .mdio_start(mdio_start), .mdio_read(mdio_read), .mdio_phy_address(mdio_phy_address),
        .mdio_register(mdio_register), .mdio_write_data(mdio_write_data), .mdio_busy(mdio_busy),
        .mdio_read_data(mdio_read_data), .phy_reset(phy_reset),
        .tx_frame(tx_frame_event), .rx_frame(rx_frame_event), .rx_error(rx_error_event),
        .rgmii_txc(rgmii_txc), .rgmii_txd(rgmii_txd), .rgmii_tx_ctl(rgmii_tx_ctl),
        .rgmii_rxc(rgmii_rxc), .rgmii_rxd(rgmii_rxd), .rgmii_rx_ctl(rgmii_rx_ctl),
        .mdc(mdc), .mdio_out(mdio_out), .mdio_oe(mdio_oe), .mdio_in(mdio), .phy_reset_n(phy_reset_n));

    assign mdio = mdio_oe ? mdio_out : 1'bz;

    // host window
    mem_window window (
        .clk_ctl(clk_ctl), .ctl_reset_request(ctl_request),
        .clk_mem(clk_mem), .mem_reset_request(mem_request),
        .byte_write(window_byte_write), .byte_offset(window_byte_offset),
        .byte_write_data(window_byte_write_data), .byte_read_data(window_byte_read_data),
        .start(window_start), .start_write(window_start_write), .start_device(window_device),
        .start_address(window_address), .start_length(window_length),
        .busy(window_busy), .done(window_done), .aborted(window_aborted), .error(window_error),
        .cmd_valid(window_cmd_valid), .cmd_ready(window_cmd_ready), .cmd_write(window_cmd_write),
        .cmd_addr(window_cmd_addr), .cmd_len(window_cmd_len), .wr_data(window_wr_data),
        .wr_strb(window_wr_strb), .wr_ready(window_wr_ready), .rd_valid(window_rd_valid),
        .rd_data(rd_data), .resp_valid(window_resp_valid), .resp_abort(window_resp_abort),
        .port_open(window_port_open));

    // output reader and window onto ports 2 and 3
    for (genvar d = 0; d < 4; d++) begin : port_map
        assign cmd_valid[d][2]       = network_cmd_valid[d];
        assign network_cmd_ready[d]  = cmd_ready[d][2];
        assign cmd_write[d][2]       = network_cmd_write[d];
        assign cmd_addr[d][2]        = network_cmd_addr[d];
        assign cmd_len[d][2]         = network_cmd_len[d];
        assign wr_data[d][2]         = network_wr_data[d];
        assign wr_strb[d][2]         = network_wr_strb[d];
        assign network_rd_valid[d]   = rd_valid[d][2];
        assign network_resp_valid[d] = resp_valid[d][2];
        assign network_resp_abort[d] = resp_abort[d][2];
        assign network_port_open[d]  = network_up;
        assign port_open[d][2]       = 1'b1;

        assign cmd_valid[d][3]       = window_cmd_valid[d];
        assign window_cmd_ready[d]   = cmd_ready[d][3];
        assign cmd_write[d][3]       = window_cmd_write[d];
        assign cmd_addr[d][3]        = window_cmd_addr[d];
        assign cmd_len[d][3]         = window_cmd_len[d];
        assign wr_data[d][3]         = window_wr_data[d];
        assign wr_strb[d][3]         = window_wr_strb[d];
        assign window_wr_ready[d]    = wr_ready[d][3];
        assign window_rd_valid[d]    = rd_valid[d][3];
        assign window_resp_valid[d]  = resp_valid[d][3];
        assign window_resp_abort[d]  = resp_abort[d][3];
        assign window_port_open[d]   = window_up;
        assign port_open[d][3]       = 1'b1;
    end

    // status of the crossings
    assign crossing_open_raw[OPEN_MEM]     = mem_loaded;
    assign crossing_open_raw[OPEN_CAP]     = device_ready;
    assign crossing_open_raw[OPEN_ENG]     = sched_engines_open;
    assign crossing_open_raw[OPEN_ETH]     = eth_loaded;
    assign crossing_open_raw[OPEN_CAM +: 4] = link_up;

    logic unused;
    assign unused = ^{phy_int_n, frame_start_unused, start_slot_unused, frame_abandon, engine_info[31:17],
                     cfg_eng[CFG_ENG_STRIPE]};

endmodule

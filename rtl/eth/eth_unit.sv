// Output reader, MAC and UDP framer

module eth_unit (
    input  logic             clk_mem,
    input  logic             clk_eth,
    input  logic             clk_eth90,
    input  logic             clk_ctl,

    // raw reset requests
    input  logic             mem_reset_request,
    input  logic             eth_reset_request,
    input  logic             ctl_reset_request,
    input  logic             rxc_reset_request,

    // configuration copy on clk_mem
    input  logic             mem_config_loaded,
    input  logic             mem_stripe,
    input  logic [22:0]      mem_tap_base,
    input  logic [23:0]      mem_tap_length,
    input  logic [22:0]      mem_final_base,
    input  logic [23:0]      mem_final_length,

    // configuration copy on clk_eth
    input  logic             eth_config_loaded,
    input  logic [47:0]      eth_mac_dst,
    input  logic [47:0]      eth_mac_src,
    input  logic [31:0]      eth_ip_src,
    input  logic [31:0]      eth_ip_dst,
    input  logic [31:0]      eth_udp_ports,

    // result queue on clk_mem
    input  logic             res_valid,
    output logic             res_ready,
    input  logic [1:0]       res_camera,
    input  logic [15:0]      res_seq,
    input  logic [31:0]      res_time,
    output logic             res_free,
    output logic [1:0]       res_free_camera,
    output logic             res_lost,
    output logic [1:0]       res_lost_camera,

    // output-reader burst ports on clk_mem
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

    // MDIO registers on clk_ctl
    input  logic             mdio_start,
    input  logic             mdio_read,
    input  logic [4:0]       mdio_phy_address,
    input  logic [4:0]       mdio_register,
    input  logic [15:0]      mdio_write_data,
    output logic             mdio_busy,
    output logic [15:0]      mdio_read_data,
    input  logic             phy_reset,

    // counter events on clk_ctl
    output logic             tx_frame,
    output logic             rx_frame,
    output logic             rx_error,

    // pins
    output logic             rgmii_txc,
    output logic [3:0]       rgmii_txd,
    output logic             rgmii_tx_ctl,
    input  logic             rgmii_rxc,
    input  logic [3:0]       rgmii_rxd,
    input  logic             rgmii_rx_ctl,
    output logic             mdc,
    output logic             mdio_out,
    output logic             mdio_oe,
    input  logic             mdio_in,
    output logic             phy_reset_n
);

    localparam int DESCRIPTOR_WIDTH = 1 + 2 + 1 + 1 + 16 + 32 + 24 + 11 + 26;

    // resets
    logic mem_rst_n;
    logic eth_rst_n;
    logic ctl_rst_n;
    // The reader and framer also read the link resets as levels, through a
    // synchronizer of their own, to learn that the other side was reset.
    /* verilator lint_off SYNCASYNCNET */
    logic link_mem_rst_n;
    logic link_eth_rst_n;
    /* verilator lint_on SYNCASYNCNET */
    logic count_eth_rst_n;
    logic count_ctl_rst_n;

    rst_sync mem_reset (.clk(clk_mem), .rst_req(mem_reset_request), .rst_n(mem_rst_n));
    rst_sync eth_reset (.clk(clk_eth), .rst_req(eth_reset_request), .rst_n(eth_rst_n));
    rst_sync ctl_reset (.clk(clk_ctl), .rst_req(ctl_reset_request), .rst_n(ctl_rst_n));

    rst_sync link_mem_reset (.clk(clk_mem), .rst_req(mem_reset_request || eth_reset_request),
                             .rst_n(link_mem_rst_n));
    rst_sync link_eth_reset (.clk(clk_eth), .rst_req(mem_reset_request || eth_reset_request),
                             .rst_n(link_eth_rst_n));
    rst_sync count_eth_reset (.clk(clk_eth), .rst_req(eth_reset_request || ctl_reset_request),
                              .rst_n(count_eth_rst_n));
    rst_sync count_ctl_reset (.clk(clk_ctl), .rst_req(eth_reset_request || ctl_reset_request),
                              .rst_n(count_ctl_rst_n));

    // output reader
    logic       even_write;
    logic [9:0] even_write_address;
    logic [7:0] even_write_data;
    logic       odd_write;
    logic [9:0] odd_write_address;
    logic [7:0] odd_write_data;

    logic        payload_valid;
    logic        payload_ready;
    logic        payload_buffer;
    logic [1:0]  payload_camera;
    logic        payload_tensor;
    logic        payload_last;
    logic [15:0] payload_seq;
    logic [31:0] payload_time;
    logic [23:0] payload_offset;
    logic [10:0] payload_length;
    logic [25:0] payload_sum;
    logic [1:0]  mem_buffer_free;

    // The configuration copy and the scheduler sit in the hub and the
    // controllers in the camera boxes. What the reader takes from them is
    // registered on entry, one cycle late, and each of its burst ports
    // passes a linked slice here.
    logic             loaded_here, stripe_here;
    logic [22:0]      tap_base_here, final_base_here;
    logic [23:0]      tap_length_here, final_length_here;
    logic [3:0]       rd_valid_here, resp_valid_here, resp_abort_here, down_here;
    logic [3:0][15:0] rd_data_here;

    always_ff @(posedge clk_mem or negedge mem_rst_n) begin
        if (!mem_rst_n) begin
            loaded_here     <= 1'b0;
            rd_valid_here   <= '0;
            resp_valid_here <= '0;
            resp_abort_here <= '0;
            down_here       <= '0;
        end else begin
            loaded_here     <= mem_config_loaded;
            rd_valid_here   <= rd_valid;
            resp_valid_here <= resp_valid;
            resp_abort_here <= resp_abort;
            down_here       <= device_down;
        end
    end

    always_ff @(posedge clk_mem) begin
        stripe_here       <= mem_stripe;
        tap_base_here     <= mem_tap_base;
        tap_length_here   <= mem_tap_length;
        final_base_here   <= mem_final_base;
        final_length_here <= mem_final_length;
        rd_data_here      <= rd_data;
    end

    logic [3:0]       reader_cmd_valid, reader_cmd_ready, reader_cmd_write, reader_wr_ready;
    logic [3:0][22:0] reader_cmd_addr;
    logic [3:0][6:0]  reader_cmd_len;
    logic [3:0][15:0] reader_wr_data;
    logic [3:0][1:0]  reader_wr_strb;

    out_reader reader (
        .clk(clk_mem), .rst_n(mem_rst_n), .link_rst_n(link_mem_rst_n),
        .config_loaded(loaded_here), .stripe(stripe_here),
        .tap_base(tap_base_here), .tap_length(tap_length_here),
        .final_base(final_base_here), .final_length(final_length_here),
        .res_valid, .res_ready, .res_camera, .res_seq, .res_time,
        .res_free, .res_free_camera, .res_lost, .res_lost_camera,
        .cmd_valid(reader_cmd_valid), .cmd_ready(reader_cmd_ready), .cmd_write(reader_cmd_write),
        .cmd_addr(reader_cmd_addr), .cmd_len(reader_cmd_len), .wr_data(reader_wr_data),
        .wr_strb(reader_wr_strb), .rd_valid(rd_valid_here), .rd_data(rd_data_here),
        .resp_valid(resp_valid_here), .resp_abort(resp_abort_here), .port_open,
        .device_down(down_here),
        .even_write, .even_write_address, .even_write_data,
        .odd_write, .odd_write_address, .odd_write_data,
        .payload_valid, .payload_ready, .payload_buffer, .payload_camera, .payload_tensor,
        .payload_last, .payload_seq, .payload_time, .payload_offset, .payload_length,
        .payload_sum, .buffer_free(mem_buffer_free));

    for (genvar d = 0; d < 4; d++) begin : port_slice
        burst_slice #(.LINKED_OUTPUT(1'b1)) slice (
            .clk(clk_mem), .rst_n(mem_rst_n), .port_open(port_open[d]),
            .in_cmd_valid(reader_cmd_valid[d]), .in_cmd_ready(reader_cmd_ready[d]),
            .in_cmd_write(reader_cmd_write[d]), .in_cmd_addr(reader_cmd_addr[d]),
            .in_cmd_len(reader_cmd_len[d]), .in_wr_data(reader_wr_data[d]),
            .in_wr_strb(reader_wr_strb[d]), .in_wr_ready(reader_wr_ready[d]),
            .out_cmd_valid(cmd_valid[d]), .out_cmd_ready(cmd_ready[d]), .out_cmd_write(cmd_write[d]),
            .out_cmd_addr(cmd_addr[d]), .out_cmd_len(cmd_len[d]), .out_wr_data(wr_data[d]),
            .out_wr_strb(wr_strb[d]), .out_wr_ready(1'b0));
    end

    // the reader only reads
    logic unused;
    assign unused = ^reader_wr_ready;

    // payload buffers
    logic [9:0] read_address;
    logic [7:0] even_read_data;
    logic [7:0] odd_read_data;

    payload_buffer buffers (
        .write_clk(clk_mem),
        .even_write, .even_write_address, .even_write_data,
        .odd_write, .odd_write_address, .odd_write_data,
        .read_clk(clk_eth), .read_address, .even_read_data, .odd_read_data);

    // descriptors to clk_eth
    logic                        eth_payload_valid;
    logic [DESCRIPTOR_WIDTH-1:0] eth_descriptor;

    cdc_bus #(.WIDTH(DESCRIPTOR_WIDTH)) descriptor_crossing (
        .src_clk(clk_mem), .src_rst_n(link_mem_rst_n),
        .src_valid(payload_valid), .src_ready(payload_ready),
        .src_data({payload_buffer, payload_camera, payload_tensor, payload_last, payload_seq,
                   payload_time, payload_offset, payload_length, payload_sum}),
        .dst_clk(clk_eth), .dst_rst_n(link_eth_rst_n),
        .dst_valid(eth_payload_valid), .dst_data(eth_descriptor));

    // buffers back to clk_mem
    logic [1:0] eth_buffer_free;

    for (genvar b = 0; b < 2; b++) begin : free_crossing
        cdc_pulse free_event (
            .src_clk(clk_eth), .src_rst_n(link_eth_rst_n), .src_pulse(eth_buffer_free[b]),
            .dst_clk(clk_mem), .dst_rst_n(link_mem_rst_n), .dst_pulse(mem_buffer_free[b]));
    end

    // framer and MAC
    logic [7:0] tx_data;
    logic       tx_en;
    logic       frame_sent;

    eth_tx framer (
        .clk(clk_eth), .rst_n(eth_rst_n), .link_rst_n(link_eth_rst_n),
        .config_loaded(eth_config_loaded), .mac_dst(eth_mac_dst), .mac_src(eth_mac_src),
        .ip_src(eth_ip_src), .ip_dst(eth_ip_dst), .udp_ports(eth_udp_ports),
        .payload_valid(eth_payload_valid),
        .payload_buffer(eth_descriptor[DESCRIPTOR_WIDTH-1]),
        .payload_camera(eth_descriptor[DESCRIPTOR_WIDTH-2 -: 2]),
        .payload_tensor(eth_descriptor[DESCRIPTOR_WIDTH-4]),
        .payload_last(eth_descriptor[DESCRIPTOR_WIDTH-5]),
        .payload_seq(eth_descriptor[DESCRIPTOR_WIDTH-6 -: 16]),
        .payload_time(eth_descriptor[DESCRIPTOR_WIDTH-22 -: 32]),
        .payload_offset(eth_descriptor[DESCRIPTOR_WIDTH-54 -: 24]),
        .payload_length(eth_descriptor[36:26]),
        .payload_sum(eth_descriptor[25:0]),
        .buffer_free(eth_buffer_free),
        .read_address, .even_read_data, .odd_read_data,
        .tx_data, .tx_en, .frame_sent);

    rgmii_tx transmit (
        .clk_eth, .clk_eth90, .tx_data, .tx_en, .tx_er(1'b0),
        .rgmii_txc, .rgmii_txd, .rgmii_tx_ctl);

    cdc_pulse #(.REGISTERED(1'b1)) sent_event (
        .src_clk(clk_eth), .src_rst_n(count_eth_rst_n), .src_pulse(frame_sent),
        .dst_clk(clk_ctl), .dst_rst_n(count_ctl_rst_n), .dst_pulse(tx_frame));

    // receive counters
    rgmii_rx receive (
        .rgmii_rxc, .rgmii_rxd, .rgmii_rx_ctl, .rxc_reset_request,
        .clk_ctl, .ctl_reset_request, .rx_frame, .rx_error);

    // Register the management command from the control box, one cycle late.
    logic        start_seen, read_seen;
    logic [4:0]  phy_address_seen, register_seen;
    logic [15:0] write_data_seen;

    always_ff @(posedge clk_ctl or negedge ctl_rst_n) begin
        if (!ctl_rst_n) begin
            start_seen       <= 1'b0;
            read_seen        <= 1'b0;
            phy_address_seen <= '0;
            register_seen    <= '0;
            write_data_seen  <= '0;
        end else begin
            start_seen       <= mdio_start;
            read_seen        <= mdio_read;
            phy_address_seen <= mdio_phy_address;
            register_seen    <= mdio_register;
            write_data_seen  <= mdio_write_data;
        end
    end

    // management
    mdio management (
        .clk(clk_ctl), .rst_n(ctl_rst_n),
        .start(start_seen), .read(read_seen), .phy_address(phy_address_seen),
        .register_address(register_seen), .write_data(write_data_seen),
        .busy(mdio_busy), .read_data(mdio_read_data), .phy_reset,
        .mdc, .mdio_out, .mdio_oe, .mdio_in, .phy_reset_n);

endmodule

// Top-level testbench

`timescale 1ps / 1ps

`include "tb_macros.svh"

module tb_top #(
    parameter string VARIANT = "S"
);

    import tb_pkg::*;

    // register map
    localparam logic [15:0] ID = 16'h000;
    localparam logic [15:0] ENGINE = 16'h004;
    localparam logic [15:0] CONTROL = 16'h008;
    localparam logic [15:0] STATUS = 16'h00C;
    localparam logic [15:0] RESET = 16'h010;
    localparam logic [15:0] FLAGS = 16'h014;
    localparam logic [15:0] IRQ_EN = 16'h018;
    localparam logic [15:0] WAIT_LIMIT = 16'h020;
    localparam logic [15:0] LINK_LIMIT = 16'h024;
    localparam logic [15:0] TIME = 16'h028;
    localparam logic [15:0] CAPTURED = 16'h040;
    localparam logic [15:0] DROPPED = 16'h050;
    localparam logic [15:0] ABORTED = 16'h060;
    localparam logic [15:0] REFUSED = 16'h070;
    localparam logic [15:0] STALE = 16'h074;
    localparam logic [15:0] TX_FRAMES = 16'h078;
    localparam logic [15:0] RX_FRAMES = 16'h07C;
    localparam logic [15:0] RX_ERRORS = 16'h080;
    localparam logic [15:0] SKIPPED = 16'h084;
    localparam logic [15:0] LOST = 16'h094;
    localparam logic [15:0] LAYERS = 16'h01C;
    localparam logic [15:0] CAPTURE = 16'h0A0;
    localparam logic [15:0] CAPTURE_FAULTS = 16'h0B0;
    localparam logic [15:0] WIN_ADDR = 16'h300;
    localparam logic [15:0] WIN_CTRL = 16'h304;
    localparam logic [15:0] WIN_STATUS = 16'h308;
    localparam logic [15:0] DESC_ADDR = 16'h310;
    localparam logic [15:0] DESC_DATA = 16'h314;

    localparam int RESET_MEM = 0;
    localparam int RESET_CAP = 1;
    localparam int RESET_ENG = 2;
    localparam int RESET_ETH = 3;
    localparam int RESET_RXC = 4;
    localparam int RESET_CAM = 8;

    // pins
    logic        clk_ref;
    logic        rst_n;
    wire  [3:0]  cam_pclk;
    wire  [3:0]  cam_hsync;
    wire  [3:0]  cam_vsync;
    wire  [63:0] cam_data;
    wire  [3:0]  hr_cs_n;
    wire  [3:0]  hr_ck;
    wire  [3:0]  hr_ck_n;
    wire  [3:0]  hr_rwds;
    wire  [31:0] hr_dq;
    wire         hr_reset_n;
    wire         rgmii_txc;
    wire  [3:0]  rgmii_txd;
    wire         rgmii_tx_ctl;
    wire         rgmii_rxc;
    wire  [3:0]  rgmii_rxd;
    wire         rgmii_rx_ctl;
    wire         mdc;
    wire         mdio;
    wire         phy_reset_n;
    logic        phy_int_n;
    wire         spi_sclk;
    wire         spi_cs_n;
    wire         spi_mosi;
    wire         spi_miso;
    wire         host_irq_n;

    // the variant is passed as a literal, because Icarus cannot bind a string parameter here
`define HCNN_TOP_PORTS \
    .clk_ref     (clk_ref), \
    .rst_n       (rst_n), \
    .cam_pclk    (cam_pclk), \
    .cam_hsync   (cam_hsync), \
    .cam_vsync   (cam_vsync), \
    .cam_data    (cam_data), \
    .hr_cs_n     (hr_cs_n), \
    .hr_ck       (hr_ck), \
    .hr_ck_n     (hr_ck_n), \
    .hr_rwds     (hr_rwds), \
    .hr_dq       (hr_dq), \
    .hr_reset_n  (hr_reset_n), \
    .rgmii_txc   (rgmii_txc), \
    .rgmii_txd   (rgmii_txd), \
    .rgmii_tx_ctl(rgmii_tx_ctl), \
    .rgmii_rxc   (rgmii_rxc), \
    .rgmii_rxd   (rgmii_rxd), \
    .rgmii_rx_ctl(rgmii_rx_ctl), \
    .mdc         (mdc), \
    .mdio        (mdio), \
    .phy_reset_n (phy_reset_n), \
    .phy_int_n   (phy_int_n), \
    .spi_sclk    (spi_sclk), \
    .spi_cs_n    (spi_cs_n), \
    .spi_mosi    (spi_mosi), \
    .spi_miso    (spi_miso), \
    .host_irq_n  (host_irq_n)

    if (VARIANT == "F") begin : g_f
        hcnn_top #(.VARIANT("F")) dut (`HCNN_TOP_PORTS);
    end else begin : g_s
        hcnn_top #(.VARIANT("S")) dut (`HCNN_TOP_PORTS);
    end

`ifdef TB_ENGINE_MONITOR
    // watch each engine copy's sequencer and burst ports
`define ENGINE_MONITOR_PORTS(path) \
    .clk(path.clk), .rst_n(path.rst_n), .idle(path.idle), .start(path.start), .done(path.done), \
    .done_abort(path.done_abort), .state(path.state), .layer_index(path.layer_index), \
    .cmd_valid(path.cmd_valid), .cmd_ready(path.cmd_ready), .cmd_write(path.cmd_write), \
    .cmd_addr(path.cmd_addr), .cmd_len(path.cmd_len), .wr_ready(path.wr_ready), \
    .rd_valid(path.rd_valid), .resp_valid(path.resp_valid)

    logic [3:0] device_training;

    if (VARIANT == "F") begin : g_monitor
        assign device_training = {g_f.dut.memory[3].unit.controller.training, g_f.dut.memory[2].unit.controller.training,
                                  g_f.dut.memory[1].unit.controller.training, g_f.dut.memory[0].unit.controller.training};
        for (genvar c = 0; c < 2; c++) begin : g_copy
            engine_monitor #(.COPY(c), .PORTS(2), .FIRST_DEVICE(2 * c)) monitor (
                `ENGINE_MONITOR_PORTS(g_f.dut.variant.engine.g_copy[c].copy),
                .training(device_training[2 * c +: 2]));
        end

        // Hold off the pacer's requests, so that only the start-up trainings
        // run. This measures what the trainings in service cost a frame.
        initial
            if ($test$plusargs("no_service_training")) begin
                `NOTE("trainings in service held off, the pacer's requests forced low");
                force g_f.dut.pacer.train_request = 4'b0;
            end
    end else begin : g_monitor
        assign device_training = {g_s.dut.memory[3].unit.controller.training, g_s.dut.memory[2].unit.controller.training,
                                  g_s.dut.memory[1].unit.controller.training, g_s.dut.memory[0].unit.controller.training};
        for (genvar c = 0; c < 4; c++) begin : g_copy
            engine_monitor #(.COPY(c), .PORTS(1), .FIRST_DEVICE(c)) monitor (
                `ENGINE_MONITOR_PORTS(g_s.dut.variant.engine.g_copy[c].copy),
                .training(device_training[c]));
        end

        initial
            if ($test$plusargs("no_service_training")) begin
                `NOTE("trainings in service held off, the pacer's requests forced low");
                force g_s.dut.pacer.train_request = 4'b0;
            end
    end

`undef ENGINE_MONITOR_PORTS
`endif

    // models
    for (genvar k = 0; k < 4; k++) begin : g_device
        cam_model #(.INDEX(k)) u_camera (
            .pclk (cam_pclk[k]),
            .hsync(cam_hsync[k]),
            .vsync(cam_vsync[k]),
            .data (cam_data[16 * k +: 16])
        );

        hyperram_model #(.INDEX(k)) u_hyperram (
            .cs_n   (hr_cs_n[k]),
            .ck     (hr_ck[k]),
            .ck_n   (hr_ck_n[k]),
            .rwds   (hr_rwds[k]),
            .dq     (hr_dq[8 * k +: 8]),
            .reset_n(hr_reset_n)
        );
    end

    rgmii_checker u_checker (
        .txc   (rgmii_txc),
        .txd   (rgmii_txd),
        .tx_ctl(rgmii_tx_ctl),
        .rxc   (rgmii_rxc),
        .rxd   (rgmii_rxd),
        .rx_ctl(rgmii_rx_ctl),
        .mdc   (mdc),
        .mdio  (mdio),
        .phy_reset_n(phy_reset_n)
    );

    spi_host u_spi (
        .sclk(spi_sclk),
        .cs_n(spi_cs_n),
        .mosi(spi_mosi),
        .miso(spi_miso)
    );

    pullup (mdio);
    pullup (host_irq_n);

    // drive the 25 MHz reference
    initial begin
        clk_ref = 1'b0;
        forever #(20 * NS) clk_ref = ~clk_ref;
    end

    // run settings
    string  case_dir;
    string  scenario = "normal";
    int     frames_wanted = 2;
    int     spi_windows = 2;
    int     window_reads = 1;
    bit     full_readback;
    real    frame_us = 0.0;
    longint frame_ps;
    bit     scale_limits = 1'b1;
    bit     finished;
    bit     pin_reset_done;
    bit     [3:0] cameras;
    int     limit_wait_us;
    int     limit_link_us;
    logic   [31:0] status_open;
    longint drain_quiet_ps;
    bit     engine_report;
    bit     budget_loaded;
    longint frame_limit_cycles = 6000000;

`ifdef TB_ENGINE_MONITOR
    // Print each training of the full-size runs with its length. The random
    // start value can pulse at time 0, which is left out.
    longint training_began [0:3];
    logic [3:0] training_before = '0;

    always @(device_training) begin
        for (int d = 0; d < 4; d++) begin
            if (device_training[d] && !training_before[d])
                training_began[d] = $time;
            if (!device_training[d] && training_before[d] && $time > training_began[d] && engine_report)
                `NOTE($sformatf("HyperRAM %0d: training from %0.3f us, %0.3f us long",
                                d, training_began[d] / 1.0e6, ($time - training_began[d]) / 1.0e6));
        end
        training_before = device_training;
    end
`endif

    // host set-up from host.txt
    localparam int MAX_HOST = 65536;
    int           host_count;
    bit           host_window  [0:MAX_HOST-1];
    logic [31:0]  host_address [0:MAX_HOST-1];
    logic [31:0]  host_value   [0:MAX_HOST-1];
    int           host_device  [0:MAX_HOST-1];
    int           host_length  [0:MAX_HOST-1];
    int           host_start   [0:MAX_HOST-1];
    byte unsigned host_bytes   [];
    int           host_windows;
    int           host_capacity;

    // expected end-of-run values per scenario
    bit quiet_counters = 1'b1;

    // read before the final checks clear CAPTURE_FAULTS[0]
    int capture_faults_read [0:3];
    int refused_expected;
    int lost_expected;
    int rx_sent_good;
    int rx_sent_bad;
    int rx_uncertain;
    int rx_uncertain_bad;

    // check that no CS# falls while its controller is held in reset
    longint quiet_from = -1;
    longint quiet_to = -1;
    bit     [3:0] quiet_devices;
    logic   [3:0] cs_previous = 4'hF;

    always @(hr_cs_n) begin
        for (int k = 0; k < 4; k++)
            if (cs_previous[k] === 1'b1 && hr_cs_n[k] === 1'b0 && quiet_devices[k]
                && $time >= quiet_from && $time <= quiet_to)
                `FAIL($sformatf("HyperRAM %0d selected at %0.3f us while its controller is held in reset",
                               k, $realtime / 1.0e6));
        cs_previous = hr_cs_n;
    end

    // check that transmit stays idle while clk_eth is held in reset
    longint tx_quiet_from = -1;
    longint tx_quiet_to = -1;

    always @(posedge rgmii_tx_ctl)
        if ($time >= tx_quiet_from && $time <= tx_quiet_to)
            `FAIL("RGMII transmit started while clk_eth is held in reset");

    // access registers over SPI
    task automatic write_register(input logic [15:0] address, input logic [31:0] value);
        u_spi.write_register(address, value);
    endtask

    task automatic read_register(input logic [15:0] address, output logic [31:0] value);
        u_spi.read(address, value);
    endtask

    task automatic load_host(string path);
        int handle;
        int address;
        int value;
        int device;
        int length;
        int pool;
        string token;

        handle = $fopen(path, "r");
        if (handle == 0) begin
            `FAIL($sformatf("cannot open %s", path));
            return;
        end
        void'($fgets(token, handle));
        host_count = 0;
        host_windows = 0;
        pool = 0;
        host_capacity = 65536;
        host_bytes = new[host_capacity];
        while ($fscanf(handle, "%s", token) == 1 && host_count < MAX_HOST) begin
            if (token == "reg") begin
                void'($fscanf(handle, "%h %h", address, value));
                host_window[host_count] = 1'b0;
                host_address[host_count] = address;
                host_value[host_count] = value;
                take_register(address, value);
            end else if (token == "win") begin
                void'($fscanf(handle, "%h %h %h", device, address, length));
                host_window[host_count] = 1'b1;
                host_device[host_count] = device;
                host_address[host_count] = address;
                host_length[host_count] = length;
                host_start[host_count] = pool;
                // grow by doubling, because a full-size set-up has thousands of lines
                if (pool + length > host_capacity) begin
                    host_capacity *= 2;
                    host_bytes = new[host_capacity](host_bytes);
                end
                for (int i = 0; i < length; i++) begin
                    void'($fscanf(handle, "%h", value));
                    host_bytes[pool + i] = value[7:0];
                end
                pool += length;
                host_windows++;
            end else begin
                `FAIL($sformatf("%s: unknown operation %s", path, token));
                break;
            end
            host_count++;
        end
        $fclose(handle);
        cameras = control_value[7:4];
        `NOTE($sformatf("host set-up: %0d operations, %0d window writes, CONTROL 0x%08x",
                       host_count, host_windows, control_value));
    endtask

    // write a window line over SPI and compare the device with it
    task automatic spi_window_write(int line);
        spi_window_transfer(line, 8'h00, 1'b0);
    endtask

    // send a window line with its bytes flipped; a refused write leaves the device alone
    task automatic spi_window_transfer(int line, byte unsigned flip, bit refused);
        logic [31:0] value;
        int device;
        int polls;

        device = host_device[line];
        for (int i = 0; i < host_length[line]; i++)
            u_spi.tx[2 + i] = host_bytes[host_start[line] + i] ^ flip;
        u_spi.write_window(0, host_length[line]);
        write_register(WIN_ADDR, {6'd0, 2'(device), 1'b0, host_address[line][22:0]});
        write_register(WIN_CTRL, 32'h100 | (host_length[line] - 1));
        polls = 0;
        do begin
            read_register(WIN_STATUS, value);
            polls++;
        end while (value[0] && polls < 1000);
        `CHECK(!value[0], $sformatf("window write to device %0d 0x%06x still busy", device, host_address[line]));
        `CHECK(value[2:1] == {1'b0, refused}, $sformatf("window write to device %0d 0x%06x: WIN_STATUS 0x%0x",
                                                      device, host_address[line], value));
        verify_window(line);
    endtask

    // check that the device holds exactly what the line writes
    task automatic verify_window(int line);
        int errors;
        int device;

        device = host_device[line];
        errors = 0;
        for (int i = 0; i < host_length[line]; i++)
            if (hram_mem[device][host_address[line] + i] != host_bytes[host_start[line] + i])
                errors++;
        `CHECK(errors == 0, $sformatf("window write to device %0d 0x%06x: %0d bytes differ in the device",
                                     device, host_address[line], errors));
    endtask

    task automatic backdoor_window(int line);
        for (int i = 0; i < host_length[line]; i++)
            hram_mem[host_device[line]][host_address[line] + i] = host_bytes[host_start[line] + i];
    endtask

    // read a block through the window and compare with the device array
    task automatic window_read_check(int device, int address, int count);
        logic [31:0] value;
        int polls;
        int errors;

        write_register(WIN_ADDR, {6'd0, 2'(device), 1'b0, 23'(address)});
        write_register(WIN_CTRL, 32'h200 | (count - 1));
        polls = 0;
        do begin
            read_register(WIN_STATUS, value);
            polls++;
        end while (value[0] && polls < 1000);
        `CHECK(!value[0] && value[2:1] == 2'b00,
              $sformatf("window read of device %0d 0x%06x: WIN_STATUS 0x%0x", device, address, value));
        u_spi.read_window(0, count);
        errors = 0;
        for (int i = 0; i < count; i++)
            if (u_spi.rx[3 + i] != hram_mem[device][address + i])
                errors++;
        `CHECK(errors == 0, $sformatf("window read of device %0d 0x%06x: %0d of %0d bytes differ",
                                     device, address, errors, count));
        `NOTE($sformatf("window read of device %0d 0x%06x checked", device, address));
    endtask

    // calibrate TIME against simulation time
    task automatic calibrate_time(longint valid_from);
        logic [31:0] value;
        longint sampled;

        u_spi.read_register(TIME, value, sampled);
        add_calibration(valid_from, sampled - longint'(value) * US);
        `NOTE($sformatf("TIME reads %0d us", value));
    endtask

    task automatic wait_pll_lock();
        logic [31:0] value;
        int polls;

        wait (pin_reset_done);
        polls = 0;
        do begin
            #(2 * US);
            read_register(STATUS, value);
            polls++;
        end while (value[13] !== 1'b1 && polls < 50);
        `CHECK(value[13] === 1'b1, $sformatf("PLLs not locked, STATUS 0x%08x", value));
        u_checker.checking = 1'b1;
    endtask

    // check the identity and engine shape
    task automatic check_identity();
        logic [31:0] value;

        read_register(ID, value);
        `CHECK(value == 32'h48434E4E, $sformatf("ID reads 0x%08x", value));
        read_register(ENGINE, value);
        if (VARIANT == "S")
            `CHECK(value[3:0] == 4 && value[7:4] == 1 && value[15:8] == 10 && !value[16],
                  $sformatf("ENGINE reads 0x%08x for variant S", value));
        else
            `CHECK(value[3:0] == 2 && value[7:4] == 2 && value[15:8] == 10 && value[16],
                  $sformatf("ENGINE reads 0x%08x for variant F", value));
    endtask

    // read back the registers the host wrote; without full_readback only the first few,
    // because each read takes 6.4 us of SPI time
    task automatic check_readback();
        logic [31:0] value;
        int errors;
        int reads;

        errors = 0;
        reads = 0;
        for (int i = 0; i < host_count; i++) begin
            if (host_window[i] || host_address[i] == DESC_DATA || host_address[i] == DESC_ADDR
                || host_address[i] == CONTROL)
                continue;
            if (!full_readback && reads == 4)
                break;
            reads++;
            read_register(host_address[i][15:0], value);
            if (value != host_value[i]) begin
                errors++;
                `FAIL($sformatf("register 0x%03x reads 0x%08x, written 0x%08x",
                               host_address[i], value, host_value[i]));
            end
        end
        if (errors == 0)
            checks_passed++;
    endtask

    // read back the descriptor store, only the first descriptor without full_readback
    task automatic check_descriptors();
        logic [31:0] value;
        logic [31:0] address;
        int errors;

        errors = 0;
        address = 0;
        for (int i = 0; i < host_count; i++) begin
            if (host_window[i])
                continue;
            if (host_address[i] == DESC_ADDR)
                address = host_value[i];
            if (host_address[i] != DESC_DATA)
                continue;
            if (!full_readback && address >= 32)
                break;
            write_register(DESC_ADDR, address);
            read_register(DESC_DATA, value);
            if (value != host_value[i]) begin
                errors++;
                `FAIL($sformatf("descriptor word 0x%03x reads 0x%08x, written 0x%08x", address, value, host_value[i]));
            end
            address += 4;
        end
        if (errors == 0)
            checks_passed++;
    endtask

    // run the host set-up; the run bit is held back until the end
    task automatic setup();
        int spacing;
        int spi_done;
        int line_of_device [0:3];
        int control_line;
        int window;

        wait_pll_lock();
        check_identity();

        if (spi_windows < 0 || spi_windows > host_windows)
            spi_windows = host_windows;
        spacing = spi_windows > 0 ? host_windows / spi_windows : 0;
        spi_done = 0;
        control_line = -1;
        for (int k = 0; k < 4; k++)
            line_of_device[k] = -1;

        window = 0;
        for (int i = 0; i < host_count; i++) begin
            if (host_window[i]) begin
                if (line_of_device[host_device[i]] < 0)
                    line_of_device[host_device[i]] = i;
                if (spacing > 0 && window % spacing == 0 && spi_done < spi_windows) begin
                    spi_window_write(i);
                    spi_done++;
                end else begin
                    backdoor_window(i);
                end
                window++;
            end else if (host_address[i] == CONTROL && (host_value[i] & 1)) begin
                control_line = i;
            end else begin
                write_register(host_address[i][15:0], host_value[i]);
            end
        end
        `NOTE($sformatf("host set-up: %0d window writes over SPI, %0d through the backdoor",
                       spi_done, host_windows - spi_done));

        // read backdoor data back through the window
        for (int r = 0; r < window_reads; r++) begin
            int device;
            device = (r + 1) % 4;
            if (line_of_device[device] >= 0)
                window_read_check(device, host_address[line_of_device[device]],
                                  host_length[line_of_device[device]]);
        end

        check_readback();
        check_descriptors();

        // scale the limits to the camera frame period as at full size
        if (scale_limits) begin
            limit_wait_us = int'(0.9 * frame_ps / 1.0e6);
            limit_link_us = int'(1.5 * frame_ps / 1.0e6);

            // keep a lower WAIT_LIMIT that the host set for its dense set
            for (int i = 0; i < host_count; i++)
                if (!host_window[i] && host_address[i][15:0] == WAIT_LIMIT && int'(host_value[i]) < limit_wait_us)
                    limit_wait_us = int'(host_value[i]);
            write_register(WAIT_LIMIT, limit_wait_us);
            write_register(LINK_LIMIT, limit_link_us);
            `NOTE($sformatf("WAIT_LIMIT %0d us, LINK_LIMIT %0d us", limit_wait_us, limit_link_us));
        end
        `CHECK(control_line >= 0, "host set-up has no CONTROL write with run set");
        calibrate_time(0);
        if (control_line >= 0)
            write_register(CONTROL, host_value[control_line]);
        `NOTE("set-up done");
    endtask

    task automatic start_cameras();
        #(10 * US);
        for (int k = 0; k < 4; k++)
            if (cameras[k])
                cam_running[k] = 1'b1;
        `NOTE($sformatf("cameras 0x%0x running", cameras));
    endtask

    // wait until every camera in the mask has sent count more frames; the loop runs in one
    // process for the same reason as the SPI bit loop
    bit [3:0] wait_mask;
    int       wait_count;
    bit       wait_request;

    task automatic wait_frames(bit [3:0] mask, int count);
        wait_mask = mask;
        wait_count = count;
        wait_request = 1'b1;
        wait (!wait_request);
    endtask

    initial begin
        int target [0:3];
        int progress;
        longint last_progress;
        bit done;

        forever begin
            wait (wait_request);
            for (int k = 0; k < 4; k++)
                target[k] = sent_frames[k] + wait_count;
            progress = datagrams_seen;
            last_progress = $time;
            done = 1'b0;
            while (!done && !finished) begin
                #(1 * US);
                done = 1'b1;
                for (int k = 0; k < 4; k++)
                    if (wait_mask[k] && sent_frames[k] < target[k])
                        done = 1'b0;
                if (datagrams_seen != progress) begin
                    progress = datagrams_seen;
                    last_progress = $time;
                end
                if (!done && $time - last_progress > 8 * frame_ps + 2 * MS) begin
                    `FAIL($sformatf("no datagram for %0.3f us while waiting for frames of cameras 0x%0x",
                                   ($time - last_progress) / 1.0e6, wait_mask));
                    for (int k = 0; k < 4; k++)
                        if (wait_mask[k])
                            `NOTE($sformatf("camera %0d: %0d frames captured, %0d sent", k, cam_frames[k], sent_frames[k]));
                    done = 1'b1;
                end
            end
            wait_request = 1'b0;
        end
    end

    function automatic bit cameras_stopped();
        if (cam_stop_frames == 0)
            return 1'b0;
        for (int k = 0; k < 4; k++)
            if (cameras[k] && cam_frames[k] < cam_stop_frames)
                return 1'b0;
        return 1'b1;
    endfunction

    // hold the cameras after their frame and wait until every result is out
    task automatic drain();
        longint quiet;
        longint last_seen;
        int seen;
        bit stopped;

        // a camera that stopped at its last frame has nothing left to finish
        stopped = cameras_stopped();
        for (int k = 0; k < 4; k++)
            cam_hold[k] = 1'b1;
        if (!stopped)
            #(frame_ps);
        quiet = 3 * latency_max / 2;
        if (quiet < 100 * US)
            quiet = 100 * US;
        if (drain_quiet_ps > 0)
            quiet = drain_quiet_ps;
        seen = datagrams_seen;
        last_seen = $time;
        while ($time - last_seen < quiet || !u_checker.idle()) begin
            #(5 * US);
            if (datagrams_seen != seen) begin
                seen = datagrams_seen;
                last_seen = $time;
            end
            if ($time - last_seen > 4 * quiet) begin
                `FAIL("results still open after the drain time");
                break;
            end
        end
        `NOTE("drained");
    endtask

    // counters read at the end, -1 until then
    int counter_dropped [0:3] = '{-1, -1, -1, -1};
    int counter_aborted [0:3] = '{-1, -1, -1, -1};
    int counter_skipped [0:3] = '{-1, -1, -1, -1};

    // check counters and selection at the end of the run
    task automatic final_checks();
        logic [31:0] value;
        logic [31:0] captured [0:3];
        logic [31:0] dropped [0:3];
        logic [31:0] aborted [0:3];
        logic [31:0] skipped [0:3];
        logic [31:0] refused;
        logic [31:0] stale;
        logic [31:0] lost;
        logic [31:0] tx_frames;
        logic [31:0] rx_frames;
        logic [31:0] rx_errors;

        // read into a scalar first, because Icarus fails on task outputs to automatic array elements
        for (int k = 0; k < 4; k++) begin
            read_register(CAPTURED + 4 * k, value);
            captured[k] = value;
            read_register(DROPPED + 4 * k, value);
            dropped[k] = value;
            read_register(ABORTED + 4 * k, value);
            aborted[k] = value;
            read_register(SKIPPED + 4 * k, value);
            skipped[k] = value;
            `NOTE($sformatf("camera %0d: CAPTURED %0d DROPPED %0d ABORTED %0d SKIPPED %0d",
                           k, captured[k], dropped[k], aborted[k], skipped[k]));
            counter_dropped[k] = dropped[k];
            counter_aborted[k] = aborted[k];
            counter_skipped[k] = skipped[k];
        end
        // every device trained, and in a run without disturbance no capture
        // fault; a clear of CAPTURE_FAULTS[0] leaves LAYERS as it was
        for (int d = 0; d < 4; d++) begin
            logic [31:0] setting;
            logic [31:0] faults;
            read_register(CAPTURE + 4 * d, setting);
            read_register(CAPTURE_FAULTS + 4 * d, faults);
            capture_faults_read[d] = faults;
            `NOTE($sformatf("HyperRAM %0d: CAPTURE 0x%08x CAPTURE_FAULTS %0d", d, setting, faults));
            `CHECK(setting[16] && !setting[18] && setting[31:24] != 0 && setting[14:8] >= 40,
                   $sformatf("HyperRAM %0d: CAPTURE 0x%08x, a passed training expected", d, setting));
            if (quiet_counters)
                `CHECK(faults == 0, $sformatf("HyperRAM %0d: %0d capture faults in a run without disturbance", d, faults));
        end
        read_register(LAYERS, value);
        begin
            logic [31:0] layers_after;
            write_register(CAPTURE_FAULTS, 32'h0);
            read_register(LAYERS, layers_after);
            `CHECK(layers_after == value, $sformatf("LAYERS 0x%08x after a write to CAPTURE_FAULTS[0], 0x%08x before",
                                                    layers_after, value));
        end
        read_register(FLAGS, value);
        if (quiet_counters)
            `CHECK(!value[10], $sformatf("FLAGS 0x%08x: capture fault set in a run without disturbance", value));

        read_register(REFUSED, refused);
        read_register(STALE, stale);
        read_register(TX_FRAMES, tx_frames);
        read_register(RX_FRAMES, rx_frames);
        read_register(RX_ERRORS, rx_errors);
        read_register(LOST, lost);
        `NOTE($sformatf("REFUSED %0d STALE %0d TX_FRAMES %0d RX_FRAMES %0d RX_ERRORS %0d LOST %0d",
                       refused, stale, tx_frames, rx_frames, rx_errors, lost));

        for (int k = 0; k < 4; k++)
            if (cameras[k])
                u_checker.check_selection(k, dropped[k] + aborted[k]);

        `CHECK(refused == refused_expected, $sformatf("REFUSED %0d, expected %0d", refused, refused_expected));
        `CHECK(lost == lost_expected, $sformatf("LOST %0d, the clk_mem resets added %0d", lost, lost_expected));
        `CHECK(rx_frames >= rx_sent_good + rx_sent_bad && rx_frames <= rx_sent_good + rx_sent_bad + rx_uncertain,
              $sformatf("RX_FRAMES %0d for %0d good and %0d bad frames sent (%0d uncertain)",
                        rx_frames, rx_sent_good, rx_sent_bad, rx_uncertain));
        `CHECK(rx_errors >= rx_sent_bad && rx_errors <= rx_sent_bad + rx_uncertain_bad,
              $sformatf("RX_ERRORS %0d for %0d bad frames sent (%0d uncertain)", rx_errors, rx_sent_bad, rx_uncertain_bad));

        if (quiet_counters) begin
            for (int k = 0; k < 4; k++) begin
                `CHECK(dropped[k] == 0 && aborted[k] == 0 && skipped[k] == 0,
                      $sformatf("camera %0d: %0d dropped, %0d aborted, %0d skipped in a run without disturbance",
                                k, dropped[k], aborted[k], skipped[k]));
                if (cameras[k])
                    `CHECK(captured[k] == cam_frames[k],
                          $sformatf("camera %0d: CAPTURED %0d, camera sent %0d frames", k, captured[k], cam_frames[k]));
            end
            `CHECK(stale == 0, $sformatf("STALE %0d in a run without disturbance", stale));
            `CHECK(tx_frames == ethernet_frames_seen,
                  $sformatf("TX_FRAMES %0d, checker saw %0d frames", tx_frames, ethernet_frames_seen));
        end
    endtask

    // read the layer budget of the case, when it has one
    task automatic load_budget(string path);
        int handle;
        int number;
        longint cycles [0:3];
        string line;

        handle = $fopen(path, "r");
        if (handle == 0) begin
            if (engine_report)
                `FAIL($sformatf("cannot open %s, which the engine report needs", path));
            return;
        end
        void'($fgets(line, handle));
        budget_layers = 0;
        while ($fscanf(handle, "%d %d %d %d %d", number, cycles[0], cycles[1], cycles[2], cycles[3]) == 5) begin
            if (number != budget_layers || number >= MAX_LAYERS) begin
                `FAIL($sformatf("%s: layer %0d out of order", path, number));
                break;
            end
            for (int i = 0; i < 4; i++)
                budget_cycles[number][i] = cycles[i];
            budget_layers++;
        end
        $fclose(handle);
        budget_loaded = budget_layers > 0;
        if (engine_report)
            `CHECK(budget_loaded, $sformatf("%s holds no layer", path));
        `NOTE($sformatf("layer budget: %0d layers from %s", budget_layers, path));
    endtask

    // Take each device's counters over a steady window of two processed periods, from the
    // end of its camera's frame 2 to the end of its frame 6.
    localparam int WINDOW_FIRST = 3;
    localparam int WINDOW_LAST = 7;
    longint window_time  [0:3][0:1];
    longint window_read  [0:3][0:1];
    longint window_write [0:3][0:1];
    longint window_busy  [0:3][0:1];
    bit     window_taken [0:3][0:1];

    function automatic int device_camera(int device);
        return VARIANT == "F" ? device & 2 : device;
    endfunction

    for (genvar d = 0; d < 4; d++) begin : g_window
        initial begin
            for (int edge_index = 0; edge_index < 2; edge_index++) begin
                wait (cam_frames[device_camera(d)] >= (edge_index == 0 ? WINDOW_FIRST : WINDOW_LAST));
                window_time[d][edge_index] = $time;
                window_read[d][edge_index] = hram_read_bytes[d];
                window_write[d][edge_index] = hram_written_bytes[d];
                window_busy[d][edge_index] = hram_busy_ps[d];
                window_taken[d][edge_index] = 1'b1;
            end
            `NOTE(window_line(d));
        end
    end

    function automatic string window_line(int d);
        real seconds;
        longint bytes_read;
        longint bytes_written;

        seconds = (window_time[d][1] - window_time[d][0]) / 1.0e12;
        bytes_read = window_read[d][1] - window_read[d][0];
        bytes_written = window_write[d][1] - window_write[d][0];
        return $sformatf("hyperram %0d steady window of %0.3f ms: read %0.1f MB/s, written %0.1f MB/s, total %0.1f MB/s (%0.0f %% of 140 MB/s), busy %0.1f %%",
                         d, seconds * 1.0e3, bytes_read / seconds / 1.0e6, bytes_written / seconds / 1.0e6,
                         (bytes_read + bytes_written) / seconds / 1.0e6, (bytes_read + bytes_written) / seconds / 1.4e6,
                         100.0 * (window_busy[d][1] - window_busy[d][0]) / (window_time[d][1] - window_time[d][0]));
    endfunction

    // Icarus takes no string literals in a ternary, so these use if and else
    function automatic string bound_name(int layer);
        if (layer >= budget_layers)
            return "-  ";
        if (budget_cycles[layer][2] >= budget_cycles[layer][0] && budget_cycles[layer][2] >= budget_cycles[layer][1])
            return "mem";
        if (budget_cycles[layer][1] >= budget_cycles[layer][0])
            return "pw ";
        return "dw ";
    endfunction

    function automatic string padded_label(int layer);
        string label;
        if (layer == 0)
            label = "conv1";
        else
            label = $sformatf("pair %0d", layer);
        while (label.len() < 8)
            label = {label, " "};
        return label;
    endfunction

    // print the camera, engine and HyperRAM figures of the run
    task automatic run_report();
        int copies;
        longint budget_frame;
        longint started;
        string budget_text;

        copies = VARIANT == "F" ? 2 : 4;
        `NOTE("report: per camera");
        for (int k = 0; k < 4; k++)
            if (cameras[k])
                $display("report: camera %0d: %0d frames sent, %0d processed, %0d dropped, %0d aborted, %0d skipped, largest latency %0.3f ms",
                         k, cam_frames[k], sent_frames[k], counter_dropped[k], counter_aborted[k],
                         counter_skipped[k], cam_latency_max[k] / 1.0e9);

`ifdef TB_ENGINE_MONITOR
        budget_frame = 0;
        for (int layer = 0; layer < budget_layers; layer++)
            budget_frame += budget_cycles[layer][3];
        `NOTE("report: per engine copy, clk_eng cycles at 90 MHz");
        if (budget_loaded)
            budget_text = $sformatf("%0.3f ms", budget_frame / 90.0e3);
        else
            budget_text = "not in the case";
        for (int c = 0; c < copies; c++)
            $display("report: copy %0d (camera %0d): %0d frames, %0d aborted, mean %0.3f ms, longest %0.3f ms, budget %s, period 66.667 ms",
                     c, VARIANT == "F" ? 2 * c : c, engine_frames[c], engine_aborts[c],
                     engine_frames[c] > 0 ? engine_frame_sum[c] / (90.0e3 * engine_frames[c]) : 0.0,
                     engine_frame_max[c] / 90.0e3, budget_text);
        for (int c = 0; c < copies; c++) begin
            if (engine_frames[c] == 0)
                continue;
            $display("report: copy %0d layers, mean of %0d frames: layer, budget cycles, bound, cycles, longest, ratio, stall cycles, stall %%, busier device busy %%",
                     c, engine_frames[c]);
            for (int layer = 0; layer < engine_layers_seen[c]; layer++) begin
                real mean;
                real stalls;
                real busy;
                longint planned;

                mean = 1.0 * engine_layer_sum[c][layer] / engine_frames[c];
                stalls = 1.0 * engine_stall_sum[c][layer] / engine_frames[c];
                busy = engine_busy_ps_sum[c][layer] / (engine_layer_sum[c][layer] * 1.0e6 / 90.0);
                planned = layer < budget_layers ? budget_cycles[layer][3] : 0;
                $display("report: copy %0d %s %9d %s %11.0f %9d %6.3f %11.0f %5.1f %5.1f",
                         c, padded_label(layer), planned, bound_name(layer),
                         mean, engine_layer_max[c][layer], planned > 0 ? mean / planned : 0.0, stalls,
                         100.0 * stalls / mean, 100.0 * busy);
            end
        end
`endif

        `NOTE("report: per HyperRAM device, 140 MB/s effective");
        started = cam_frame_start[first_camera()][0];
        for (int d = 0; d < 4; d++) begin
            real seconds;

            seconds = ($time - started) / 1.0e12;
            $display("report: hyperram %0d whole run from the first frame start, %0.3f ms: read %0.1f MB/s, written %0.1f MB/s, total %0.1f MB/s (%0.0f %% of 140 MB/s), busy %0.1f %%",
                     d, seconds * 1.0e3, hram_read_bytes[d] / seconds / 1.0e6, hram_written_bytes[d] / seconds / 1.0e6,
                     (hram_read_bytes[d] + hram_written_bytes[d]) / seconds / 1.0e6,
                     (hram_read_bytes[d] + hram_written_bytes[d]) / seconds / 1.4e6,
                     100.0 * hram_busy_ps[d] / ($time - started));
            if (window_taken[d][1]) begin
                $display("report: %s", window_line(d));
            end else begin
                $display("report: hyperram %0d steady window not reached", d);
            end
        end

        // judge what the full-size runs must show
        if (engine_report) begin
            for (int k = 0; k < 4; k++)
                if (cameras[k])
                    `CHECK(sent_frames[k] >= frames_wanted,
                          $sformatf("camera %0d: %0d frames processed, %0d wanted", k, sent_frames[k], frames_wanted));
`ifdef TB_ENGINE_MONITOR
            for (int c = 0; c < copies; c++) begin
                `CHECK(engine_frames[c] > 0 && engine_layers_seen[c] == budget_layers,
                      $sformatf("copy %0d: %0d frames with %0d layers, budget of %0d layers",
                                c, engine_frames[c], engine_layers_seen[c], budget_layers));
                `CHECK(engine_frame_max[c] <= frame_limit_cycles,
                      $sformatf("copy %0d: longest frame %0.3f ms, limit %0.3f ms", c, engine_frame_max[c] / 90.0e3,
                                frame_limit_cycles / 90.0e3));
            end
`else
            `FAIL("engine report asked for, but the testbench was built without the engine monitor");
`endif
        end
    endtask

    // print the summary line and exit with the status
    task automatic finish_run();
        if (finished)
            return;
        finished = 1'b1;
        u_checker.finish();
        run_report();
        port_rules_report();
        for (int k = 0; k < 4; k++) begin
            `NOTE(device_summary(k));
            if (datagrams_seen > 0)
                `CHECK(hram_reads[k] > 0, $sformatf("HyperRAM %0d never read", k));
            `CHECK(hram_config_writes[k] > 0 && hram_before_cr0[k] == 0,
                   $sformatf("HyperRAM %0d: %0d register writes, %0d bursts before the first",
                             k, hram_config_writes[k], hram_before_cr0[k]));
        end
        `NOTE($sformatf("%0d datagrams in %0d Ethernet frames, largest latency %0.3f us",
                       datagrams_seen, ethernet_frames_seen, latency_max / 1.0e6));
        `NOTE($sformatf("scenario %s, variant %s, %0.3f us simulated", scenario, VARIANT, $realtime / 1.0e6));
        $display("summary: %0d passed, %0d failed", checks_passed, checks_failed);
        if (checks_failed > 0)
            $fatal(1, "tb_top: %0d checks failed", checks_failed);
        $finish;
    endtask

    function automatic string device_summary(int k);
        case (k)
            0: return g_device[0].u_hyperram.summary();
            1: return g_device[1].u_hyperram.summary();
            2: return g_device[2].u_hyperram.summary();
            default: return g_device[3].u_hyperram.summary();
        endcase
    endfunction

    // Hold the pin reset past the lock of the PLLs. It falls at 10 ns rather than at time zero,
    // because resets asserted on an edge never see one from a level that starts low, and the
    // logic would then run from its random initial state until the first clock edge.
    initial begin
        rst_n = 1'b1;
        phy_int_n = 1'b1;
        #(10 * NS);
        rst_n = 1'b0;
        #(5 * US);
        rst_n = 1'b1;
        pin_reset_done = 1'b1;
    end

    `include "scenarios.svh"
    `include "scenarios_errors.svh"
    `include "scenarios_capture.svh"
    `include "scenarios_memdown.svh"
    `include "unknown_outputs.svh"

    // stop at the overall time limit
    longint time_limit = 0;

    initial begin
        wait (time_limit > 0);
        #(time_limit);
        `FAIL($sformatf("time limit of %0.3f us reached in scenario %s", time_limit / 1.0e6, scenario));
        finish_run();
    end

    // With +fail_fast a run that sends no datagram for 16 frame periods has
    // stalled, so it stops there rather than at the time limit.
    initial begin
        int datagrams_before;

        wait (fail_fast && frame_ps > 0);
        forever begin
            datagrams_before = datagrams_seen;
            #(16 * frame_ps);
            if (!finished && datagrams_seen == datagrams_before)
                `FAIL($sformatf("no datagram for 16 frame periods (%0.3f us)", 16 * frame_ps / 1.0e6));
        end
    end

    // read the settings, case and scenario, then run
    initial begin
        int value;
        real number;
        string text;

        if (!$value$plusargs("case=%s", case_dir)) begin
            `FAIL("no +case=<folder>");
            finish_run();
        end
        void'($value$plusargs("scenario=%s", scenario));
        void'($value$plusargs("frames=%d", frames_wanted));
        void'($value$plusargs("spi_windows=%d", spi_windows));
        void'($value$plusargs("window_reads=%d", window_reads));
        if ($value$plusargs("frame_us=%f", number))
            frame_us = number;
        if ($value$plusargs("scale_limits=%d", value))
            scale_limits = value != 0;
        if ($test$plusargs("full_readback"))
            full_readback = 1'b1;
        if ($test$plusargs("verbose"))
            u_checker.verbose = 1'b1;
        if ($value$plusargs("case_variant=%s", text))
            `CHECK(text == VARIANT, $sformatf("case is for variant %s, testbench built for %s", text, VARIANT));
        if ($value$plusargs("powerup_us=%d", value))
            for (int k = 0; k < 4; k++)
                hram_powerup_ps[k] = value * US;
        if ($value$plusargs("tckd_ps=%d", value))
            for (int k = 0; k < 4; k++)
                hram_tckd_ps[k] = value;
        if ($value$plusargs("timeout_us=%d", value))
            time_limit = value * US;
        if ($value$plusargs("stop_frames=%d", value))
            cam_stop_frames = value;
        if ($value$plusargs("drain_quiet_us=%d", value))
            drain_quiet_ps = value * US;
        if ($test$plusargs("engine_report"))
            engine_report = 1'b1;
        if ($value$plusargs("frame_limit_us=%d", value)) begin
            frame_limit_cycles = longint'(value) * 90;
            `NOTE($sformatf("longest engine frame allowed %0.3f ms", frame_limit_cycles / 90.0e3));
        end
        if ($test$plusargs("fail_fast"))
            fail_fast = 1'b1;
        if ($value$plusargs("cam_start_us=%s", text)) begin
            int phase [0:3];
            if ($sscanf(text, "%d,%d,%d,%d", phase[0], phase[1], phase[2], phase[3]) != 4)
                `FAIL($sformatf("+cam_start_us=%s needs four delays in us", text));
            else
                for (int k = 0; k < 4; k++)
                    cam_start_ps[k] = longint'(phase[k]) * US;
            `NOTE($sformatf("camera start delays %0d, %0d, %0d, %0d us", phase[0], phase[1], phase[2], phase[3]));
        end

        `NOTE($sformatf("variant %s, case %s, scenario %s", VARIANT, case_dir, scenario));
        load_host({case_dir, "/host.txt"});
        load_expected({case_dir, "/expected.txt"});
        load_budget({case_dir, "/budget.txt"});

        // load the cameras with their blanking
        for (int k = 0; k < 4; k++) begin
            if ($value$plusargs("cam_h_blank=%d", value))
                cam_h_blank[k] = value;
            if ($value$plusargs("cam_v_blank=%d", value))
                cam_v_blank[k] = value;
            if (cameras[k]) begin
                cam_path[k] = $sformatf("%s/cam%0d.txt", case_dir, k);
                cam_phase_ps[k] = 1000.0 + 3217.0 * k;
                cam_load[k] = 1'b1;
            end
        end
        for (int k = 0; k < 4; k++)
            if (cameras[k])
                wait (cam_loaded[k]);
        for (int k = 0; k < 4; k++) begin
            if (cameras[k] && frame_us > 0.0) begin
                int lines;
                lines = int'(frame_us * 1.0e6 / (cam_period_ps[k] * (cam_width[k] + cam_h_blank[k]))) + 1;
                if (lines - cam_height[k] > cam_v_blank[k])
                    cam_v_blank[k] = lines - cam_height[k];
            end
        end
        for (int k = 0; k < 4; k++)
            if (cameras[k]) begin
                frame_ps = longint'(cam_period_ps[k] * (cam_width[k] + cam_h_blank[k]) * (cam_height[k] + cam_v_blank[k]));
                break;
            end
        `NOTE($sformatf("camera frame period %0.3f us", frame_ps / 1.0e6));
        // Every frame_done starts a training of up to 70 us on its devices,
        // which does not shrink with the short CI frames, so the limit gives
        // each frame that much more.
        if (time_limit == 0)
            time_limit = 2 * MS + 40 * (frame_ps + 70 * US);

        u_checker.latency_limit = 100 * MS;
        configure_scenario();
        setup();
        start_cameras();
        send_rx_frames(3, 2);
        if (capture_scenario_known(scenario))
            run_capture_scenario();
        else
            run_scenario();
        drain();
        final_checks();
        after_scenario();
        finish_run();
    end

endmodule

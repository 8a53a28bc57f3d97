// Reset scenarios with an access at the release

    // Icarus calls a package function only when it is imported
    import port_rules_pkg::ask_for_state;
    import port_rules_pkg::check_io_return;

    // fail a scenario that needs the bound probes, which Icarus cannot build
    function automatic bit need_probes();
        if (!port_rules_pkg::probes_bound)
            `FAIL($sformatf("scenario %s needs the bound port probes, which only the Verilator build has", scenario));
        return port_rules_pkg::probes_bound;
    endfunction

    // report the port rules once at the end
    task automatic port_rules_report();
        if (!port_rules_pkg::probes_bound) begin
            `NOTE("port rules not run: the simulator has no bind");
            return;
        end
        ask_for_state();
        #(1 * NS);
        for (int r = 0; r < port_rules_pkg::RULE_COUNT; r++) begin
            `NOTE($sformatf("port rule, %s: %0d transfers checked, %0d violations", port_rules_pkg::rule_name(r),
                            port_rules_pkg::accepts[r], port_rules_pkg::violations[r]));
            if (port_rules_pkg::violations[r] == 0)
                checks_passed++;
        end
    endtask

    // hold cameras in vertical blanking, cycle by cycle, until each one holds
    task automatic hold_in_blanking(bit [3:0] mask);
        for (int k = 0; k < 4; k++)
            if (mask[k]) begin
                cam_hold_fine[k] = 1'b1;
                cam_hold[k] = 1'b1;
            end
        for (int k = 0; k < 4; k++)
            if (mask[k])
                wait (cam_holding[k] || finished);
        `NOTE($sformatf("cameras 0x%0x held in blanking", mask));
    endtask

    // Start a held camera's next frame on the edge after a release: the first
    // rising PCLK edge out of reset samples blanking, and the camera's VSYNC
    // falls after it, so the port sees the frame start on its second edge.
    // release_offset adds whole PCLK cycles.
    bit     [3:0] start_after_mem;
    bit     [3:0] start_after_camera;
    int     release_offset = 0;
    int     release_frame [0:3];
    longint release_start [0:3];
    bit     [3:0] release_started;

    for (genvar k = 0; k < 4; k++) begin : g_release
        initial forever begin
            wait (start_after_mem[k] || start_after_camera[k]);
            if (start_after_mem[k])
                @(posedge port_rules_pkg::mem_rst_n);
            else
                @(posedge port_rules_pkg::cam_rst_n[k]);
            @(posedge cam_pclk[k]);
            for (int i = 0; i < release_offset; i++)
                @(posedge cam_pclk[k]);
            release_frame[k] = cam_frames[k];
            release_start[k] = $time;
            release_started[k] = 1'b1;
            cam_hold[k] = 1'b0;
            cam_hold_fine[k] = 1'b0;
            start_after_mem[k] = 1'b0;
            start_after_camera[k] = 1'b0;
        end
    end

    // check that a frame started at a release was captured and, where asked, sent
    task automatic check_release_frame(int camera, bit must_send);
        bit sent;

        if (!release_started[camera]) begin
            `FAIL($sformatf("camera %0d: no frame was started at the release", camera));
            return;
        end
        wait (cam_frames[camera] > release_frame[camera] || finished);
        `CHECK(cam_frame_start[camera][release_frame[camera]] == release_start[camera]
               || cam_frame_start[camera][release_frame[camera]] - release_start[camera] < 20 * NS,
               $sformatf("camera %0d: frame %0d started at %0.3f us, not at the release", camera,
                         release_frame[camera], cam_frame_start[camera][release_frame[camera]] / 1.0e6));
        if (!must_send)
            return;
        wait_frames(4'd1 << camera, 1);
        sent = 1'b0;
        for (int s = 0; s < sent_frames[camera]; s++)
            if (sent_frame[camera][s] == release_frame[camera])
                sent = 1'b1;
        `CHECK(sent, $sformatf("camera %0d: frame %0d, which started on the first cycle after the release, was not sent",
                               camera, release_frame[camera]));
    endtask

    // read a register and return it, for checks on counters
    function automatic int popcount4(logic [3:0] value);
        return int'(value[0]) + int'(value[1]) + int'(value[2]) + int'(value[3]);
    endfunction

    // start a window read while the memory is held in reset; it must end aborted and flagged
    task automatic window_read_in_reset(int device, int address);
        logic [31:0] value;
        int polls;

        write_register(FLAGS, 32'h200);
        write_register(WIN_ADDR, {6'd0, 2'(device), 1'b0, 23'(address)});
        write_register(WIN_CTRL, 32'h200 | 127);
        polls = 0;
        do begin
            read_register(WIN_STATUS, value);
            polls++;
        end while (value[0] && polls < 10);
        `CHECK(!value[0] && value[2], $sformatf("window read during the reset: WIN_STATUS 0x%0x, not aborted", value));
        read_register(FLAGS, value);
        `CHECK(value[9], $sformatf("window read during the reset: FLAGS 0x%08x without the window error", value));
        write_register(FLAGS, 32'h200);
        `NOTE("window read during the reset ended aborted");
    endtask

    // clk_mem: reset with the engines running and the cameras in blanking, start every
    // camera's frame on the first PCLK edge after the release and check that each is sent
    task automatic scenario_edge_mem();
        logic [31:0] time_before;
        logic [31:0] time_after;
        longint sampled;

        if (!need_probes())
            return;
        wait_frames(cameras, 1);
        hold_in_blanking(cameras);
        start_after_mem = cameras;
        u_spi.read_register(TIME, time_before, sampled);
        reset_domain_held(RESET_MEM, 30 * US, 1'b1);
        u_spi.read_register(TIME, time_after, sampled);

        // TIME runs on through a clk_mem reset
        `CHECK(time_after > time_before && time_after - time_before >= 30,
               $sformatf("TIME reads %0d after the clk_mem reset, %0d before it", time_after, time_before));
        for (int k = 0; k < 4; k++)
            if (cameras[k])
                check_release_frame(k, 1'b1);
        wait_frames(cameras, frames_wanted);
    endtask

    // clk_cap: a window read during the reset aborts, and the first command after the
    // I/O block is up ends without an abort
    task automatic scenario_edge_cap();
        if (!need_probes())
            return;
        wait_frames(cameras, 1);
        wait_mid_engine(first_camera());
        check_io_return();
        reset_domain_held(RESET_CAP, 30 * US, 1'b1);
        wait_frames(cameras, frames_wanted);
        for (int d = 0; d < 4; d++)
            `CHECK(port_rules_pkg::first_after_io_seen[d],
                   $sformatf("HyperRAM %0d took no command after its I/O block came up", d));
    endtask

    // clk_eng: hold the engines in reset until a selected frame waits, then check that the
    // scheduler starts it as soon as the interface opens
    task automatic scenario_edge_eng();
        int camera;

        if (!need_probes())
            return;
        camera = first_camera();
        wait_frames(cameras, 1);
        wait_mid_engine(camera);
        start_reset(RESET_ENG);
        wait (port_rules_pkg::wait_valid[camera] || finished);
        #(2 * US);
        `CHECK(port_rules_pkg::wait_valid[camera], $sformatf("camera %0d: no selected frame waits at the release", camera));
        end_reset(RESET_ENG);
        wait (port_rules_pkg::start_time[camera] > set_at || finished);
        `NOTE($sformatf("camera %0d: start taken %0d ns after the engine interface opened", camera,
                        (port_rules_pkg::start_time[camera] - port_rules_pkg::open_time[camera]) / NS));
        `CHECK(port_rules_pkg::open_time[camera] > set_at
               && port_rules_pkg::start_time[camera] >= port_rules_pkg::open_time[camera]
               && port_rules_pkg::start_time[camera] - port_rules_pkg::open_time[camera] < 1 * US,
               $sformatf("camera %0d: start taken %0d ns after the interface opened", camera,
                         (port_rules_pkg::start_time[camera] - port_rules_pkg::open_time[camera]) / NS));
        wait_frames(cameras, frames_wanted);
    endtask

    // clk_eth: hold the framer in reset until a result waits in the queue, then check that
    // the output reader takes it once the framer is up
    task automatic scenario_edge_eth();
        longint started;

        if (!need_probes())
            return;
        wait_frames(cameras, 1);
        wait (u_checker.open_camera >= 0 || finished);
        start_reset(RESET_ETH);
        started = $time;
        wait (port_rules_pkg::res_valid || finished);
        #(2 * US);
        `CHECK(port_rules_pkg::res_valid && !port_rules_pkg::res_taken,
               "no result waits in the queue at the clk_eth release");
        end_reset(RESET_ETH);
        wait (port_rules_pkg::res_taken_time > cleared_at || finished);
        `NOTE($sformatf("result taken %0d ns after the clk_eth release", (port_rules_pkg::res_taken_time
                                                                           - port_rules_pkg::eth_rst_rise) / NS));
        `CHECK(port_rules_pkg::res_taken_time > port_rules_pkg::eth_rst_rise
               && port_rules_pkg::res_taken_time - port_rules_pkg::eth_rst_rise < 1 * US,
               $sformatf("result taken %0d ns after the clk_eth release",
                         (port_rules_pkg::res_taken_time - port_rules_pkg::eth_rst_rise) / NS));
        wait_frames(cameras, frames_wanted);
    endtask

    // rgmii_rxc: stream frames into the reset, and start one good and one bad frame on the
    // first RXC edge after the release; the counters must take exactly these two
    bit rx_after_release;

    initial forever begin
        wait (rx_after_release);
        @(posedge port_rules_pkg::rxc_rst_n);
        `NOTE("receive side released, frames start on the next RXC edge");
        u_checker.send_rx(60, 1'b0);
        u_checker.send_rx(61, 1'b1);
        rx_sent_good++;
        rx_sent_bad++;
        rx_after_release = 1'b0;
    end

    task automatic scenario_edge_rxc();
        logic [31:0] frames_held;
        logic [31:0] errors_held;
        logic [31:0] value;

        if (!need_probes())
            return;
        wait_frames(cameras, 1);
        rx_stream = 1'b1;
        #(5 * US);
        rx_after_release = 1'b1;
        start_reset(RESET_RXC);
        rx_stream = 1'b0;
        wait (!u_checker.rx_pending);
        #(1 * US);
        read_register(RX_FRAMES, frames_held);
        read_register(RX_ERRORS, errors_held);
        end_reset(RESET_RXC);
        wait (!rx_after_release || finished);
        #(2 * US);
        read_register(RX_FRAMES, value);
        `CHECK(value - frames_held == 2, $sformatf("RX_FRAMES counted %0d of the two frames started on the first RXC edge",
                                                   value - frames_held));
        read_register(RX_ERRORS, value);
        `CHECK(value - errors_held == 1, $sformatf("RX_ERRORS counted %0d for the one bad frame started on the first RXC edge",
                                                   value - errors_held));
        count_rx_stream(set_at, cleared_at);
        wait_frames(cameras, frames_wanted);
    endtask

    // cam_pclk: hold each camera in blanking, reset its port and start its frame on the
    // first PCLK edge after the release; every frame the camera sent must be captured
    task automatic scenario_edge_cam();
        if (!need_probes())
            return;
        wait_frames(cameras, 1);
        for (int k = 0; k < 4; k++) begin
            if (!cameras[k])
                continue;
            hold_in_blanking(4'd1 << k);
            start_after_camera[k] = 1'b1;
            reset_domain_held(RESET_CAM + k, 5 * US, 1'b0);
            check_release_frame(k, 1'b0);
        end
        wait_frames(cameras, frames_wanted);
    endtask

    // clk_ctl: the control reset is followed in its own transaction by a write of CONTROL,
    // which must be discarded, and the first transaction after it reads ID. A second control
    // reset is followed by a read whose CS# falls 1 us after the command, the first the host
    // may start.
    task automatic scenario_edge_ctl();
        logic [31:0] value;
        longint sent;

        if (!need_probes())
            return;
        wait_frames(cameras, 1);
        wait_mid_engine(first_camera());
        `NOTE("control reset followed by a write of CONTROL in the same transaction");
        u_spi.tx[0] = 8'hC5;
        u_spi.tx[1] = 8'h3A;
        u_spi.tx[2] = 8'h02;
        u_spi.tx[3] = CONTROL[15:8];
        u_spi.tx[4] = CONTROL[7:0];
        for (int i = 5; i < 9; i++)
            u_spi.tx[i] = 8'h00;
        u_spi.transfer(9);
        read_register(ID, value);
        `CHECK(value == 32'h48434E4E, $sformatf("ID reads 0x%08x in the first transaction after the cut one", value));
        read_register(CONTROL, value);
        `CHECK(value == control_value, $sformatf("CONTROL reads 0x%08x after the discarded write", value));

        `NOTE("control reset, then a read 1 us after the command");
        sent = $time;
        u_spi.control_reset();
        #(u_spi.cs_high_since + 1 * US - $time);
        `CHECK(port_rules_pkg::ctl_rst_fall > sent && port_rules_pkg::ctl_rst_n === 1'b1,
               "the control reset did not reset clk_ctl and release it within 1 us");
        read_register(ID, value);
        `CHECK(value == 32'h48434E4E, $sformatf("ID reads 0x%08x in the first access after the control reset", value));
        check_readback();
        read_register(CONTROL, value);
        `CHECK(value == control_value, $sformatf("CONTROL reads 0x%08x after the control reset", value));
        wait_frames(cameras, frames_wanted);
    endtask

    // watch the scheduler's outstanding copies over the 100 ns before the RESET write takes
    // effect, the age that the interface document allows for the count
    bit lost_window_open;
    bit lost_window_done;
    int lost_low;
    int lost_high;
    logic [3:0] lost_history [0:15];

    initial begin
        int head;
        forever begin
            wait (lost_window_open);
            head = 0;
            while (!port_rules_pkg::reset_bits[RESET_MEM]) begin
                lost_history[head % 16] = port_rules_pkg::outstanding;
                head++;
                #(10 * NS);
            end
            lost_low = 4;
            lost_high = 0;
            for (int i = 0; i < 10 && i < head; i++) begin
                int count;
                count = popcount4(lost_history[(head - 1 - i) % 16]);
                if (count < lost_low)
                    lost_low = count;
                if (count > lost_high)
                    lost_high = count;
            end
            lost_window_open = 1'b0;
            lost_window_done = 1'b1;
        end
    end

    // LOST: reset clk_mem with results outstanding and check the count against the scheduler's
    // state at the write, then a second write with the bit still set, a reset with nothing
    // outstanding, and the clear
    task automatic scenario_lost();
        logic [31:0] lost_before;
        logic [31:0] lost_after;
        logic [31:0] stale_before;
        logic [31:0] stale_after;
        logic [31:0] aborted_before [0:3];
        logic [31:0] value;
        int expected_low;
        int expected_high;
        int running;

        if (!need_probes())
            return;
        wait_frames(cameras, 1);
        wait_mid_engine(first_camera());
        read_register(LOST, lost_before);
        read_register(STALE, stale_before);
        for (int k = 0; k < 4; k++) begin
            read_register(ABORTED + 4 * k, value);
            aborted_before[k] = value;
        end

        // write RESET, watching the scheduler's state around the moment it takes effect
        lost_window_open = 1'b1;
        start_reset(RESET_MEM);
        wait (lost_window_done || finished);
        expected_low = lost_low;
        expected_high = lost_high;
        wait (port_rules_pkg::mem_rst_n === 1'b0 || finished);

        // read the copies after the probe's own update at the same reset edge
        #1ps;
        running = popcount4(port_rules_pkg::running_at_reset);

        // a second write with the bit still set adds nothing
        write_register(RESET, 32'd1 << RESET_MEM);
        #(5 * US);
        end_reset(RESET_MEM);
        after_mem_release();
        #(20 * US);
        read_register(LOST, lost_after);
        read_register(STALE, stale_after);
        `NOTE($sformatf("LOST %0d to %0d, the scheduler had %0d to %0d copies outstanding at the write",
                        lost_before, lost_after, expected_low, expected_high));
        `CHECK(lost_after - lost_before >= expected_low && lost_after - lost_before <= expected_high
               && lost_after - lost_before <= (VARIANT == "F" ? 2 : 4),
               $sformatf("LOST counted %0d for %0d to %0d outstanding copies", lost_after - lost_before,
                         expected_low, expected_high));
        `CHECK(expected_high > 0, "no result was outstanding at the clk_mem reset, so LOST was not exercised");
        `CHECK(stale_after - stale_before == running,
               $sformatf("STALE counted %0d for %0d frames running at the clk_mem reset", stale_after - stale_before,
                         running));
        for (int k = 0; k < 4; k++) begin
            read_register(ABORTED + 4 * k, value);
            `CHECK(value == aborted_before[k], $sformatf("camera %0d: ABORTED %0d to %0d across the clk_mem reset", k,
                                                         aborted_before[k], value));
        end

        // a reset with nothing outstanding adds nothing
        hold_in_blanking(cameras);
        wait (port_rules_pkg::outstanding == 4'h0 || finished);
        #(2 * US);
        read_register(LOST, lost_before);
        reset_domain_held(RESET_MEM, 5 * US, 1'b0);
        read_register(LOST, value);
        `CHECK(value == lost_before, $sformatf("LOST %0d to %0d across a reset with nothing outstanding", lost_before,
                                               value));
        for (int k = 0; k < 4; k++)
            if (cameras[k]) begin
                cam_hold[k] = 1'b0;
                cam_hold_fine[k] = 1'b0;
            end

        // any write clears the counter
        write_register(LOST, 32'h1234);
        read_register(LOST, value);
        `CHECK(value == 0, $sformatf("LOST reads %0d after a write", value));
        lost_expected = 0;
        wait_frames(cameras, frames_wanted);
    endtask

    // clk_cap held during the start-up training after a clk_mem reset: no command is
    // taken while the I/O blocks are in reset, so a window read offered then waits through
    // the hold and the training after it and ends without an abort, and a camera frame
    // that started at the clk_mem release overflows its buffer and is abandoned
    task automatic scenario_startup_cap();
        logic [31:0] value;
        logic [31:0] lost_before;
        logic [31:0] lost_after;
        bit [0:3]    running_before;
        logic [0:3][31:0] frames_before;
        int          overflows_before [0:3];
        int          lost_least;
        int          polls;
        int          busy_polls;
        int          errors;
        longint      mem_cleared;
        longint      cap_asserted;
        longint      hold;

        if (!need_probes())
            return;
        hold = 50 * US;
        wait_frames(cameras, 1);
        hold_in_blanking(cameras);
        start_after_mem = cameras;
        read_register(LOST, lost_before);
        for (int c = 0; c < 4; c++) begin
            running_before[c] = engine_running[c];
            frames_before[c] = engine_frames[c];
        end

        // reset clk_mem and wait for the start-up trainings
        start_reset(RESET_MEM);
        #(5 * US);
        end_reset(RESET_MEM);
        mem_cleared = cleared_at;
        wait (port_rules_pkg::training_now == 4'hF || finished);
        `NOTE("every device is in its start-up training");

        // reset clk_cap before any of them has passed
        for (int k = 0; k < 4; k++)
            overflows_before[k] = port_rules_pkg::overflows[k];
        start_reset(RESET_CAP);
        wait (port_rules_pkg::unit_cap_request[0] || finished);
        cap_asserted = $time;
        `CHECK(port_rules_pkg::capture_up == 4'h0 && port_rules_pkg::capture_down == 4'h0,
               $sformatf("clk_cap reset asserted with trainings passed 0x%0x and devices down 0x%0x, none expected",
                         port_rules_pkg::capture_up, port_rules_pkg::capture_down));
        `NOTE($sformatf("clk_cap reset asserted %0.3f us after the clk_mem release, before any training passed",
                        (cap_asserted - mem_cleared) / 1.0e6));

        // offer a window read during the hold; it must stay busy
        write_register(FLAGS, 32'h200);
        write_register(WIN_ADDR, {6'd0, 2'd1, 1'b0, 23'h100000});
        write_register(WIN_CTRL, 32'h200 | 127);
        busy_polls = 0;
        polls = 0;
        while ($time - cap_asserted < hold - 8 * US) begin
            read_register(WIN_STATUS, value);
            polls++;
            if (value[0] && value[2:1] == 2'b00)
                busy_polls++;
        end
        `CHECK(polls > 0 && busy_polls == polls && port_rules_pkg::window_waiting[1],
               $sformatf("window read during the hold: busy in %0d of %0d polls, waiting at the controller %0d",
                         busy_polls, polls, port_rules_pkg::window_waiting[1]));
        `NOTE($sformatf("window read offered during the hold, busy in all %0d polls", polls));
        if ($time - cap_asserted < hold)
            #(hold - ($time - cap_asserted));
        for (int k = 0; k < 4; k++)
            if (cameras[k]) begin
                `CHECK(port_rules_pkg::overflows[k] > overflows_before[k],
                       $sformatf("camera %0d: no frame buffer overflow in a hold of %0.1f us", k, hold / 1.0e6));
                `NOTE($sformatf("camera %0d: frame buffer overflowed %0d times during the hold", k,
                                port_rules_pkg::overflows[k] - overflows_before[k]));
            end
        end_reset(RESET_CAP);

        // the read runs once device 1 has passed its training, without an abort
        polls = 0;
        do begin
            read_register(WIN_STATUS, value);
            polls++;
        end while (value[0] && polls < 1000);
        `CHECK(!value[0] && value[2:1] == 2'b00,
               $sformatf("window read offered during the hold: WIN_STATUS 0x%0x after the release", value));
        read_register(FLAGS, value);
        `CHECK(!value[9], $sformatf("window read offered during the hold: FLAGS 0x%08x with the window error", value));
        `CHECK(port_rules_pkg::capture_up_rise[1] > cleared_at
               && port_rules_pkg::window_taken_time[1] > port_rules_pkg::capture_up_rise[1],
               $sformatf("window read taken %0.3f us after the clk_cap release, training of device 1 passed %0.3f us after it",
                         (port_rules_pkg::window_taken_time[1] - cleared_at) / 1.0e6,
                         (port_rules_pkg::capture_up_rise[1] - cleared_at) / 1.0e6));
        u_spi.read_window(0, 128);
        errors = 0;
        for (int i = 0; i < 128; i++)
            if (u_spi.rx[3 + i] != hram_mem[1][32'h100000 + i])
                errors++;
        `CHECK(errors == 0, $sformatf("window read offered during the hold: %0d of 128 bytes differ", errors));
        `NOTE($sformatf("window read taken %0.3f us after the clk_cap release, %0.3f us after device 1 passed its training",
                        (port_rules_pkg::window_taken_time[1] - cleared_at) / 1.0e6,
                        (port_rules_pkg::window_taken_time[1] - port_rules_pkg::capture_up_rise[1]) / 1.0e6));

        // the frames lost to the reset of clk_mem count in LOST
        calibrate_time(mem_cleared);
        read_register(LOST, lost_after);
        check_lost_rise(lost_before, lost_after, running_before, frames_before, "clk_mem reset", lost_least);
        lost_expected = lost_after;
        wait_crossings_open();
        for (int k = 0; k < 4; k++)
            if (cameras[k]) begin
                cam_hold[k] = 1'b0;
                cam_hold_fine[k] = 1'b0;
            end
        wait_frames(cameras, frames_wanted);
    endtask

    // set and clear a RESET bit in two steps, for scenarios that act while it is held
    task automatic start_reset(int bit_index);
        read_register(STATUS, status_open);
        `NOTE($sformatf("RESET bit %0d set", bit_index));
        set_at = $time;
        add_loss_window(set_at - 100 * US, 64'h7FFFFFFFFFFFFFFF);
        write_reset_bits(32'd1 << bit_index);
        if (bit_index == RESET_MEM || bit_index == RESET_CAP) begin
            quiet_devices = 4'hF;
            quiet_from = $time + 1500 * NS;
            quiet_to = 64'h7FFFFFFFFFFFFFFF;
        end
        if (bit_index == RESET_ETH) begin
            tx_quiet_from = $time + 2 * US;
            tx_quiet_to = 64'h7FFFFFFFFFFFFFFF;
        end
    endtask

    task automatic end_reset(int bit_index);
        quiet_to = $time;
        tx_quiet_to = $time;
        write_register(RESET, 32'd0);
        cleared_at = $time;
        `NOTE($sformatf("RESET bit %0d cleared", bit_index));
        loss_to[loss_windows - 1] = cleared_at + 50 * US;
        case (bit_index)
            RESET_MEM, RESET_CAP: begin
                for (int k = 0; k < 4; k++) begin
                    add_restart(k, set_at);
                    add_restart(k, cleared_at + 2 * US);
                    u_checker.sequence_restart(k);
                    lost_allowed[k] += 2;
                end
            end
            RESET_ETH: begin
                u_checker.ident_restarts();
                for (int k = 0; k < 4; k++)
                    lost_allowed[k] += 1;
            end
            RESET_RXC, RESET_ENG: ;
            default: begin
                add_restart(bit_index - RESET_CAM, set_at);
                add_restart(bit_index - RESET_CAM, cleared_at + 2 * US);
                u_checker.sequence_restart(bit_index - RESET_CAM);
            end
        endcase
    endtask

    // recalibrate TIME and check the first window read after a clk_mem release
    task automatic after_mem_release();
        window_read_check(1, 32'h100000, 128);
        calibrate_time(cleared_at);
        wait_crossings_open();
    endtask

    // hold a domain, optionally read the window while it is held, and check the release
    task automatic reset_domain_held(int bit_index, longint hold, bit window_during);
        logic [31:0] value;
        logic [31:0] lost_before;
        logic [31:0] lost_after;
        bit [0:3]    running_before;
        logic [0:3][31:0] frames_before;
        int          lost_least;
        longint held;

        // note LOST and the copies that the engine monitor sees running
        if (bit_index == RESET_MEM) begin
            read_register(LOST, lost_before);
            for (int c = 0; c < 4; c++) begin
                running_before[c] = engine_running[c];
                frames_before[c] = engine_frames[c];
            end
        end
        start_reset(bit_index);
        held = $time;
        if (window_during)
            window_read_in_reset(1, 32'h100000);
        if ($time - held < hold)
            #(hold - ($time - held));
        end_reset(bit_index);
        if (bit_index == RESET_MEM)
            after_mem_release();
        else if (bit_index == RESET_CAP)
            window_read_check(1, 32'h100000, 128);
        read_register(RESET, value);
        `CHECK(value == 0, $sformatf("RESET reads 0x%08x after the release", value));

        // a copy that ran through the reset counts in LOST
        if (bit_index == RESET_MEM) begin
            read_register(LOST, lost_after);
            check_lost_rise(lost_before, lost_after, running_before, frames_before, "held clk_mem reset", lost_least);
            lost_expected = lost_after;
        end
        if (bit_index != RESET_MEM)
            wait_crossings_open();
    endtask

    // run one of these scenarios; returns 0 for a name that is not one of them
    function automatic bit reset_scenario_known(string name);
        return name == "edge_mem" || name == "edge_cap" || name == "edge_eng" || name == "edge_eth"
            || name == "edge_rxc" || name == "edge_cam" || name == "edge_ctl" || name == "lost"
            || name == "startup_cap";
    endfunction

    task automatic run_reset_scenario();
        if (scenario == "edge_mem")
            scenario_edge_mem();
        else if (scenario == "edge_cap")
            scenario_edge_cap();
        else if (scenario == "edge_eng")
            scenario_edge_eng();
        else if (scenario == "edge_eth")
            scenario_edge_eth();
        else if (scenario == "edge_rxc")
            scenario_edge_rxc();
        else if (scenario == "edge_cam")
            scenario_edge_cam();
        else if (scenario == "edge_ctl")
            scenario_edge_ctl();
        else if (scenario == "lost")
            scenario_lost();
        else if (scenario == "startup_cap")
            scenario_startup_cap();
    endtask

    // counters after the drain, and the host's weights and biases still in every device
    task automatic after_reset_scenario();
        logic [31:0] value;
        int changed;

        changed = 0;
        for (int i = 0; i < host_count; i++)
            if (host_window[i])
                for (int j = 0; j < host_length[i]; j++)
                    if (hram_mem[host_device[i]][host_address[i] + j] != host_bytes[host_start[i] + j]) begin
                        if (changed < 4)
                            `NOTE($sformatf("HyperRAM %0d 0x%06x holds 0x%02x, the host wrote 0x%02x", host_device[i],
                                            host_address[i] + j, hram_mem[host_device[i]][host_address[i] + j],
                                            host_bytes[host_start[i] + j]));
                        changed++;
                    end
        `CHECK(changed == 0, $sformatf("%0d bytes that the host wrote into HyperRAM changed during the run", changed));

        if (scenario == "edge_cam" || scenario == "edge_mem")
            for (int k = 0; k < 4; k++)
                if (cameras[k]) begin
                    read_register(CAPTURED + 4 * k, value);
                    `CHECK(value == cam_frames[k], $sformatf("camera %0d: CAPTURED %0d, camera sent %0d frames, none cut",
                                                             k, value, cam_frames[k]));
                end
        if (scenario == "edge_eng") begin
            read_register(ABORTED + 4 * first_camera(), value);
            `CHECK(value >= 1, $sformatf("camera %0d: ABORTED %0d after an engine reset in mid-frame",
                                         first_camera(), value));
        end
    endtask

    // Place a RESET write of bit 0 or 1 inside a HyperRAM transfer: the SPI host holds SCLK
    // low before the last bit until the device model on reset_land_device starts a read
    // (read_latency) or is 8 words into a write of at least 32 words (write_burst). The
    // write then takes effect about 70 ns later, inside the read's latency or the burst.
    string  reset_land = "";
    int     reset_land_device;
    bit     land_armed;
    bit     land_recorded;
    int     lands;

    initial begin
        void'($value$plusargs("reset_land=%s", reset_land));
        void'($value$plusargs("reset_land_device=%d", reset_land_device));
        void'($value$plusargs("release_offset=%d", release_offset));
        if (reset_land != "" && reset_land != "read_latency" && reset_land != "write_burst")
            `FAIL($sformatf("+reset_land=%s is neither read_latency nor write_burst", reset_land));
    end

    task automatic model_state(input int device, output bit active, output bit reading, output bit register,
                               output int edges, output int first_data, output logic [7:0] first_byte);
        case (device)
            0: begin
                active = g_device[0].u_hyperram.active; reading = g_device[0].u_hyperram.reading;
                register = g_device[0].u_hyperram.register_write; edges = g_device[0].u_hyperram.edge_count;
                first_data = g_device[0].u_hyperram.first_data_edge;
                first_byte = g_device[0].u_hyperram.command[7:0];
            end
            1: begin
                active = g_device[1].u_hyperram.active; reading = g_device[1].u_hyperram.reading;
                register = g_device[1].u_hyperram.register_write; edges = g_device[1].u_hyperram.edge_count;
                first_data = g_device[1].u_hyperram.first_data_edge;
                first_byte = g_device[1].u_hyperram.command[7:0];
            end
            2: begin
                active = g_device[2].u_hyperram.active; reading = g_device[2].u_hyperram.reading;
                register = g_device[2].u_hyperram.register_write; edges = g_device[2].u_hyperram.edge_count;
                first_data = g_device[2].u_hyperram.first_data_edge;
                first_byte = g_device[2].u_hyperram.command[7:0];
            end
            default: begin
                active = g_device[3].u_hyperram.active; reading = g_device[3].u_hyperram.reading;
                register = g_device[3].u_hyperram.register_write; edges = g_device[3].u_hyperram.edge_count;
                first_data = g_device[3].u_hyperram.first_data_edge;
                first_byte = g_device[3].u_hyperram.command[7:0];
            end
        endcase
    endtask

    task automatic write_reset_bits(logic [31:0] value);
        if (reset_land == "" || value[1:0] == 2'b00) begin
            write_register(RESET, value);
            return;
        end
        land_recorded = 1'b0;
        land_armed = 1'b1;
        u_spi.hold_last_bit = 1'b1;
        write_register(RESET, value);
        wait (land_recorded || finished);
    endtask

    // release the held bit when the device reaches the chosen point
    initial forever begin
        bit active, reading, register;
        int edges, first_data;
        logic [7:0] first_byte;
        bit found;
        longint waited;

        wait (land_armed && u_spi.holding_last_bit);
        waited = $time;
        found = 1'b0;
        while (!found && $time - waited < 500 * US) begin
            @(hr_ck);
            model_state(reset_land_device, active, reading, register, edges, first_data, first_byte);
            if (reset_land == "read_latency")
                found = active && edges == 1 && first_byte[7];
            else if (reset_land == "write_burst")
                found = active && !reading && !register && edges == first_data + 16
                        && port_rules_pkg::burst_write[reset_land_device]
                        && port_rules_pkg::burst_words[reset_land_device] >= 32;
        end
        if (!found)
            `FAIL($sformatf("no %s on HyperRAM %0d within 500 us to place the RESET write in", reset_land,
                            reset_land_device));
        u_spi.release_last_bit = 1'b1;
        land_armed = 1'b0;
    end

    // record what the device was doing when the write took effect
    always @(port_rules_pkg::reset_bits) begin
        bit active, reading, register;
        int edges, first_data;
        logic [7:0] first_byte;
        bit placed;

        if (reset_land != "" && !land_recorded && u_spi.hold_last_bit == 1'b0 && u_spi.request
            && (port_rules_pkg::reset_bits[1:0] != 2'b00)) begin
            model_state(reset_land_device, active, reading, register, edges, first_data, first_byte);
            if (reset_land == "read_latency")
                placed = active && reading && edges > 6 && edges < first_data;
            else
                placed = active && !reading && !register && edges >= first_data;
            `CHECK(placed, $sformatf("RESET write took effect at CK edge %0d of HyperRAM %0d (%s, active %b), not in the %s",
                                     edges, reset_land_device, reading ? "read" : "write", active, reset_land));
            if (placed && reading)
                `NOTE($sformatf("RESET write took effect at CK edge %0d of a read on HyperRAM %0d (data from edge %0d)",
                                edges, reset_land_device, first_data));
            else if (placed)
                `NOTE($sformatf("RESET write took effect at CK edge %0d of a write on HyperRAM %0d (data from edge %0d)",
                                edges, reset_land_device, first_data));
            lands++;
            land_recorded = 1'b1;
        end
    end

    // The drain: the request of clk_mem or clk_cap follows the RESET write within the
    // specification's figure when every controller reports parked, and no CS# falls from
    // 0.1 us after the write until the bit is cleared.
    longint drain_set = -1;
    logic [3:0] drain_cs_previous = 4'hF;

    always @(port_rules_pkg::reset_bits[1:0]) begin
        if (port_rules_pkg::reset_bits[1:0] != 2'b00 && drain_set < 0)
            drain_set = $time;
        else if (port_rules_pkg::reset_bits[1:0] == 2'b00)
            drain_set = -1;
    end

    always @(hr_cs_n) begin
        for (int k = 0; k < 4; k++)
            if (drain_cs_previous[k] === 1'b1 && hr_cs_n[k] === 1'b0 && drain_set >= 0
                && $time > drain_set + 100 * NS)
                `FAIL($sformatf("HyperRAM %0d selected %0d ns after a RESET write of clk_mem or clk_cap, before the release",
                                k, ($time - drain_set) / NS));
        drain_cs_previous = hr_cs_n;
    end

    for (genvar b = 0; b < 2; b++) begin : g_drain
        initial forever begin
            longint set;
            @(posedge port_rules_pkg::reset_bits[b]);
            set = $time;
            if (b == 0 ? port_rules_pkg::unit_mem_request[0] : port_rules_pkg::unit_cap_request[0])
                continue;
            wait ((b == 0 ? port_rules_pkg::unit_mem_request[0] : port_rules_pkg::unit_cap_request[0])
                  || !port_rules_pkg::reset_bits[b]);
            if (!port_rules_pkg::reset_bits[b])
                continue;
            `NOTE($sformatf("%s request asserted %0d ns after the RESET write", b == 0 ? "clk_mem" : "clk_cap",
                            ($time - set) / NS));
            `CHECK($time - set <= 1040 * NS, $sformatf("%s request asserted %0d ns after the RESET write, over about 1.02 us",
                                                       b == 0 ? "clk_mem" : "clk_cap", ($time - set) / NS));
        end
    end

    // CR0 is written exactly once after every clk_mem release, before the device's next
    // burst, and a clk_cap reset leads to no write
    int  config_seen [0:3];
    bit  [3:0] rewrite_due;
    bit  [3:0] no_write_due;

    always @(posedge port_rules_pkg::mem_rst_n)
        if (port_rules_pkg::armed)
            for (int d = 0; d < 4; d++) begin
                config_seen[d] = hram_config_writes[d];
                rewrite_due[d] = 1'b1;
                no_write_due[d] = 1'b0;
            end

    always @(posedge port_rules_pkg::unit_cap_request[0])
        if (port_rules_pkg::armed && !port_rules_pkg::unit_mem_request[0])
            for (int d = 0; d < 4; d++) begin
                config_seen[d] = hram_config_writes[d];
                no_write_due[d] = 1'b1;
            end

    for (genvar d = 0; d < 4; d++) begin : g_config
        always @(hram_reads[d] or hram_writes[d]) begin
            if (rewrite_due[d]) begin
                `CHECK(hram_config_writes[d] == config_seen[d] + 1 && hram_cr0[d] == 16'h8F1F,
                       $sformatf("HyperRAM %0d: %0d CR0 writes before the first burst after the clk_mem release, CR0 0x%04x",
                                 d, hram_config_writes[d] - config_seen[d], hram_cr0[d]));
                rewrite_due[d] = 1'b0;
            end
            if (no_write_due[d] && !port_rules_pkg::unit_cap_request[d]) begin
                `CHECK(hram_config_writes[d] == config_seen[d],
                       $sformatf("HyperRAM %0d: %0d register writes after a clk_cap reset", d,
                                 hram_config_writes[d] - config_seen[d]));
                no_write_due[d] = 1'b0;
            end
        end
    end

// Error and status scenarios

    localparam int FLAG_WINDOW_ERROR = 9;

    // copy that serves a camera
    function automatic int copy_of(int camera);
        return VARIANT == "F" ? camera / 2 : camera;
    endfunction

    // STATUS[12] and WIN_STATUS[0] while a window read waits behind a training in service
    task automatic scenario_window_busy();
        logic [31:0] status;
        logic [31:0] value;
        longint      began;
        longint      busy_until;
        int          device;
        int          polls;
        int          busy_polls;
        int          errors;

        if (!need_probes())
            return;
        device = first_camera();
        wait_frames(cameras, 1);
        write_register(FLAGS, 32'd1 << FLAG_WINDOW_ERROR);
        write_register(WIN_ADDR, {6'd0, 2'(device), 1'b0, 23'h100000});
        read_register(STATUS, status);
        `CHECK(!status[12], $sformatf("STATUS 0x%08x shows the window busy with no transfer", status));

        // start a read just after the device begins a training in service
        wait (!port_rules_pkg::training_now[device] || finished);
        wait (port_rules_pkg::training_now[device] || finished);
        began = $time;
        write_register(WIN_CTRL, 32'h200 | 127);
        `NOTE($sformatf("HyperRAM %0d: window read started %0.3f us into a training", device, ($time - began) / 1.0e6));
        read_register(STATUS, status);
        `CHECK(status[12], $sformatf("STATUS 0x%08x with a window read behind a training", status));

        // a second start while busy is not taken and sets the window error flag
        write_register(WIN_CTRL, 32'h200 | 127);
        read_register(WIN_STATUS, value);
        `CHECK(value[2:0] == 3'b001, $sformatf("WIN_STATUS 0x%0x after a window start while busy", value));
        read_register(FLAGS, value);
        `CHECK(value[FLAG_WINDOW_ERROR], $sformatf("FLAGS 0x%08x after a window start while busy", value));

        // poll until the bit clears, within the 70 us hold, the burst and one poll
        polls = 0;
        busy_polls = 0;
        do begin
            read_register(STATUS, status);
            polls++;
            if (status[12])
                busy_polls++;
        end while (status[12] && $time - began < 200 * US);
        busy_until = $time;
        `NOTE($sformatf("STATUS[12] set in %0d of %0d polls, clear %0.3f us after the training began",
                        busy_polls, polls, (busy_until - began) / 1.0e6));
        `CHECK(!status[12] && busy_until - began <= 80 * US,
               $sformatf("STATUS 0x%08x %0.3f us after the training began", status, (busy_until - began) / 1.0e6));
        read_register(WIN_STATUS, value);
        `CHECK(value[2:0] == 3'b000, $sformatf("WIN_STATUS 0x%0x after the window read behind a training", value));

        // the read was not aborted and holds the device's bytes
        u_spi.read_window(0, 128);
        errors = 0;
        for (int i = 0; i < 128; i++)
            if (u_spi.rx[3 + i] != hram_mem[device][32'h100000 + i])
                errors++;
        `CHECK(errors == 0, $sformatf("window read behind a training: %0d of 128 bytes differ", errors));
        write_register(FLAGS, 32'd1 << FLAG_WINDOW_ERROR);
        read_register(FLAGS, value);
        `CHECK(!value[FLAG_WINDOW_ERROR], $sformatf("FLAGS 0x%08x after clearing the window error", value));
        wait_frames(cameras, frames_wanted);
    endtask

    // learn the sequence numbers again after the first frame sent from before the release
    bit [3:0] relearn;
    int       relearn_from [0:3];

    for (genvar k = 0; k < 4; k++) begin : g_relearn
        initial forever begin
            wait (relearn[k]);
            wait (sent_frames[k] > relearn_from[k] || finished);
            if (!finished && cam_frame_start[k][sent_frame[k][sent_frames[k] - 1]] < cleared_at)
                u_checker.sequence_restart(k);
            relearn[k] = 1'b0;
        end
    end

    // Abort two selected frames of the first camera in conv1, so that each
    // slot stays locked for 1 ms, then hold the engines until the next
    // selected frame waits in the third slot. The frame after it finds no slot.
    task automatic scenario_skipped();
        logic [31:0] value;
        longint      started;
        longint      held_from;
        int          camera;
        int          copy;

        if (!need_probes())
            return;
        camera = first_camera();
        copy = copy_of(camera);
        wait_frames(cameras, 1);
        read_register(STATUS, status_open);

        for (int round = 0; round < 2; round++) begin
            started = port_rules_pkg::start_time[camera];
            wait (port_rules_pkg::start_time[camera] > started || finished);
            started = port_rules_pkg::start_time[camera];
            set_at = $time;
            add_loss_window(set_at - 100 * US, 64'h7FFFFFFFFFFFFFFF);
            write_register(RESET, 32'd1 << RESET_ENG);
            `NOTE($sformatf("camera %0d: clk_eng reset written %0.3f us after copy %0d started", camera,
                            ($time - started) / 1.0e6, copy));
            if (round == 0) begin
                #(5 * US);
                write_register(RESET, 32'd0);
                loss_to[loss_windows - 1] = $time + 50 * US;
            end
        end

        // hold the engines until the camera has skipped a frame
        held_from = $time;
        do begin
            read_register(SKIPPED + 4 * camera, value);
        end while (value == 0 && $time - held_from < 6 * frame_ps && !finished);
        `CHECK(value == 1, $sformatf("camera %0d: SKIPPED %0d with every slot locked", camera, value));
        `NOTE($sformatf("camera %0d: a frame skipped %0.3f us after the second clk_eng reset", camera,
                        ($time - held_from) / 1.0e6));
        write_register(RESET, 32'd0);
        cleared_at = $time;
        loss_to[loss_windows - 1] = cleared_at + 50 * US;

        // A skipped frame is never complete, so the alternation and the
        // sequence numbers go on from the port's complete frames. A frame
        // that waited through the hold is still numbered as before the skip,
        // so the numbers are learnt again after it.
        for (int k = 0; k < 4; k++) begin
            add_restart(k, cleared_at);
            u_checker.sequence_restart(k);
            relearn_from[k] = sent_frames[k];
        end
        relearn = cameras;
        wait_crossings_open();
        wait_frames(cameras, frames_wanted);
    endtask

    task automatic after_skipped();
        logic [31:0] captured;
        logic [31:0] skipped;
        logic [31:0] aborted;
        int          camera;

        camera = first_camera();
        for (int k = 0; k < 4; k++)
            if (cameras[k]) begin
                read_register(CAPTURED + 4 * k, captured);
                read_register(SKIPPED + 4 * k, skipped);
                `CHECK(captured + skipped == cam_frames[k] && skipped <= 1,
                       $sformatf("camera %0d: CAPTURED %0d and SKIPPED %0d for %0d frames sent", k, captured, skipped,
                                 cam_frames[k]));
            end
        read_register(ABORTED + 4 * camera, aborted);
        read_register(SKIPPED + 4 * camera, skipped);
        `CHECK(aborted == 2 && skipped == 1,
               $sformatf("camera %0d: ABORTED %0d and SKIPPED %0d, two aborted and one skipped expected",
                         camera, aborted, skipped));
    endtask

    // Counters stop at 0xFFFF. The run sets +counter_preset, with which a
    // counter write stores its value instead of clearing the counter.
    task automatic saturate(logic [15:0] address, string name, logic [31:0] preset, output logic [31:0] value);
        write_register(address, preset);
        read_register(address, value);
        `CHECK(value == preset, $sformatf("%s reads 0x%04x after a preset of 0x%04x; is +counter_preset set?",
                                          name, value, preset));
    endtask

    task automatic scenario_saturate();
        logic [31:0] value;
        int          camera;
        int          frames_before;
        int          datagrams_before;

        camera = first_camera();
        wait_frames(cameras, 1);

        // a camera's frames
        saturate(CAPTURED + 4 * camera, "CAPTURED", 32'hFFFE, value);
        frames_before = cam_frames[camera];
        wait (cam_frames[camera] >= frames_before + 2 || finished);
        read_register(CAPTURED + 4 * camera, value);
        `CHECK(value == 32'hFFFF, $sformatf("camera %0d: CAPTURED 0x%04x one frame after 0xFFFE", camera, value));
        frames_before = cam_frames[camera];
        wait (cam_frames[camera] >= frames_before + 2 || finished);
        read_register(CAPTURED + 4 * camera, value);
        `CHECK(value == 32'hFFFF, $sformatf("camera %0d: CAPTURED 0x%04x two frames after 0xFFFF", camera, value));

        // received frames, good and bad
        saturate(RX_FRAMES, "RX_FRAMES", 32'hFFFC, value);
        saturate(RX_ERRORS, "RX_ERRORS", 32'hFFFE, value);
        send_rx_frames(2, 3);
        wait (!u_checker.rx_pending || finished);
        #(2 * US);
        read_register(RX_FRAMES, value);
        `CHECK(value == 32'hFFFF, $sformatf("RX_FRAMES 0x%04x five frames after 0xFFFC", value));
        read_register(RX_ERRORS, value);
        `CHECK(value == 32'hFFFF, $sformatf("RX_ERRORS 0x%04x three bad frames after 0xFFFE", value));

        // a write clears a saturated counter, and counting goes on from zero
        write_register(RX_FRAMES, 32'h0);
        write_register(RX_ERRORS, 32'h0);
        read_register(RX_FRAMES, value);
        `CHECK(value == 0, $sformatf("RX_FRAMES 0x%04x after a clear", value));
        rx_sent_good = 0;
        rx_sent_bad = 0;
        send_rx_frames(1, 1);

        // sent frames
        saturate(TX_FRAMES, "TX_FRAMES", 32'hFFFD, value);
        datagrams_before = ethernet_frames_seen;
        wait (ethernet_frames_seen >= datagrams_before + 6 || finished);
        #(5 * US);
        read_register(TX_FRAMES, value);
        `CHECK(value == 32'hFFFF, $sformatf("TX_FRAMES 0x%04x after six frames from 0xFFFD", value));

        // LOST takes several copies in one event
        saturate(LOST, "LOST", 32'hFFFD, value);
        lost_expected = 32'hFFFD;
        wait_mid_engine(camera);
        reset_domain(RESET_MEM, 5 * US);
        read_register(LOST, value);
        `CHECK(value == 32'hFFFF, $sformatf("LOST 0x%04x after a clk_mem reset in mid-frame from 0xFFFD", value));
        write_register(LOST, 32'h0);
        lost_expected = 0;
        wait_frames(cameras, frames_wanted);
    endtask

    // clear run, then wait until every engine is idle and every result is out
    task automatic stop_and_drain(output longint stopped_at);
        logic [31:0] value;
        longint      last_seen;
        int          seen;

        write_register(CONTROL, control_value & ~32'd1);
        stopped_at = $time;
        for (int k = 0; k < 4; k++)
            add_restart(k, stopped_at);
        do begin
            #(10 * US);
            read_register(STATUS, value);
        end while (value[0] && $time - stopped_at < 20 * frame_ps);
        `CHECK(!value[0], $sformatf("STATUS 0x%08x: still running %0.3f us after run was cleared",
                                    value, ($time - stopped_at) / 1.0e6));
        seen = datagrams_seen;
        last_seen = $time;
        while (($time - last_seen < 100 * US || !u_checker.idle()) && $time - stopped_at < 24 * frame_ps) begin
            #(5 * US);
            if (datagrams_seen != seen) begin
                seen = datagrams_seen;
                last_seen = $time;
            end
        end
        `CHECK(u_checker.idle(), "results still open after run was cleared");
    endtask

    // set run again; the frames completed while it was clear are never selected
    task automatic resume(longint stopped_at);
        longint started_at;
        int     idle_frames;

        write_register(CONTROL, control_value);
        started_at = $time;
        for (int k = 0; k < 4; k++) begin
            idle_frames = 0;
            for (int f = 0; f < cam_frames[k] && f < MAX_FRAMES; f++)
                if (cam_frame_start[k][f] >= stopped_at && cam_frame_last[k][f] < started_at)
                    idle_frames++;
            lost_allowed[k] += (idle_frames + 1) / 2;
            add_restart(k, started_at);
        end
        `NOTE($sformatf("run cleared for %0.3f us", (started_at - stopped_at) / 1.0e6));
    endtask

    // Widen pair 1's input row past the row limit. The copy does not check
    // the limit, so the frames run to their end and are sent with bytes
    // that the model cannot give, and the frames after the descriptor is
    // written back are exact.
    task automatic scenario_row_limit();
        logic [31:0] value;
        logic [31:0] original;
        logic [31:0] widened;
        logic [31:0] aborted_before [0:3];
        logic [31:0] aborted_after;
        longint      stopped_at;
        int          width;
        int          frames_before [0:3];
        int          aborts_before [0:3];
        int          copies;

        copies = VARIANT == "F" ? 2 : 4;
        width = VARIANT == "F" ? 520 : 260;
        original = descriptor_word(32'h24);
        widened = {16'(width), 8'd1, original[7:0]};
        wait_frames(cameras, 1);

        // write the widened descriptor while stopped
        stop_and_drain(stopped_at);
        write_register(DESC_ADDR, 32'h24);
        write_register(DESC_DATA, widened);
        write_register(DESC_ADDR, 32'h24);
        read_register(DESC_DATA, value);
        `CHECK(value == widened, $sformatf("descriptor word 0x024 reads 0x%08x, written 0x%08x", value, widened));
        `NOTE($sformatf("pair 1 input row of %0d pixels of 16 channels, %0d bytes, band height 1", width, 16 * width));
        for (int k = 0; k < 4; k++) begin
            u_checker.skip_bytes[k] = 1'b1;
            read_register(ABORTED + 4 * k, value);
            aborted_before[k] = value;
        end
        for (int c = 0; c < copies; c++) begin
            frames_before[c] = engine_frames[c];
            aborts_before[c] = engine_aborts[c];
        end
        resume(stopped_at);

        // every copy finishes a frame without an abort and its results are sent
        wait_frames(cameras, 1);
        stop_and_drain(stopped_at);
        for (int c = 0; c < copies; c++)
            `CHECK(engine_frames[c] > frames_before[c] && engine_aborts[c] == aborts_before[c],
                   $sformatf("copy %0d: %0d frames and %0d aborts with the widened row, %0d and %0d before",
                             c, engine_frames[c], engine_aborts[c], frames_before[c], aborts_before[c]));
        for (int k = 0; k < 4; k++) begin
            read_register(ABORTED + 4 * k, aborted_after);
            `CHECK(aborted_after == aborted_before[k],
                   $sformatf("camera %0d: ABORTED %0d with the widened row, %0d before", k, aborted_after,
                             aborted_before[k]));
        end
        read_register(FLAGS, value);
        `CHECK(value[1:0] == 2'b00 && value[10:7] == 4'b0000,
               $sformatf("FLAGS 0x%08x after frames with the widened row", value));
        `NOTE($sformatf("%0d payloads sent with the widened row, %0d of them differ from the model, longest copy frame %0.3f us",
                        u_checker.payloads_unchecked, u_checker.payloads_differing, engine_frame_max[0] / 90.0));

        // write the descriptor back, and the next frames are exact
        write_register(DESC_ADDR, 32'h24);
        write_register(DESC_DATA, planted("row_kept") ? widened : original);
        for (int k = 0; k < 4; k++)
            u_checker.skip_bytes[k] = 1'b0;
        resume(stopped_at);
        wait_frames(cameras, frames_wanted);
    endtask

    function automatic bit error_scenario(string name);
        return name == "window_busy" || name == "skipped" || name == "saturate" || name == "row_limit";
    endfunction

    task automatic configure_error_scenario();
        if (scenario == "window_busy")
            quiet_counters = 1'b1;
    endtask

    task automatic run_error_scenario();
        if (scenario == "window_busy")
            scenario_window_busy();
        else if (scenario == "skipped")
            scenario_skipped();
        else if (scenario == "saturate")
            scenario_saturate();
        else if (scenario == "row_limit")
            scenario_row_limit();
    endtask

    task automatic after_error_scenario();
        if (scenario == "skipped")
            after_skipped();
    endtask

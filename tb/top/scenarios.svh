// Top-level scenarios

    `include "scenarios_link.svh"

    // stream received frames across a reset of rgmii_rxc
    bit     rx_stream;
    int     rx_streamed;
    longint rx_stream_start [0:255];
    longint rx_stream_end   [0:255];
    bit     rx_stream_bad   [0:255];

    initial begin
        forever begin
            wait (rx_stream);
            while (rx_stream && rx_streamed < 256) begin
                rx_stream_start[rx_streamed] = $time;
                rx_stream_bad[rx_streamed] = rx_streamed % 3 == 2;
                u_checker.send_rx(46 + rx_streamed % 40, rx_stream_bad[rx_streamed]);
                rx_stream_end[rx_streamed] = $time;
                rx_streamed++;
            end
            wait (!rx_stream);
        end
    end

    // count streamed frames, certain outside the reset window and uncertain inside it
    task automatic count_rx_stream(longint from, longint to);
        for (int i = 0; i < rx_streamed; i++) begin
            if (rx_stream_end[i] < from || rx_stream_start[i] > to) begin
                if (rx_stream_bad[i])
                    rx_sent_bad++;
                else
                    rx_sent_good++;
            end else begin
                rx_uncertain++;
                if (rx_stream_bad[i])
                    rx_uncertain_bad++;
            end
        end
    endtask

    task automatic send_rx_frames(int good, int bad);
        for (int i = 0; i < good + bad; i++) begin
            u_checker.send_rx(46 + 17 * i, i >= good);
            if (i >= good)
                rx_sent_bad++;
            else
                rx_sent_good++;
        end
        `NOTE($sformatf("%0d good and %0d bad frames sent to the receiver", good, bad));
    endtask

    function automatic int first_camera();
        for (int k = 0; k < 4; k++)
            if (cameras[k])
                return k;
        return 0;
    endfunction

    function automatic int last_camera();
        for (int k = 3; k >= 0; k--)
            if (cameras[k])
                return k;
        return 0;
    endfunction

    // wait until the next selected frame of a camera is a third of the way through the engine
    task automatic wait_mid_engine(int camera);
        int last_sent;
        int next;
        longint latency;

        wait (sent_frames[camera] > 0 || finished);
        last_sent = sent_frame[camera][sent_frames[camera] - 1];
        latency = sent_end[camera][sent_frames[camera] - 1] - cam_frame_last[camera][last_sent];
        next = last_sent + 2;
        while (cam_frames[camera] <= next && !finished)
            #(1 * US);
        if ($time < cam_frame_last[camera][next] + latency / 3)
            #(cam_frame_last[camera][next] + latency / 3 - $time);
        `NOTE($sformatf("camera %0d: frame %0d is in the engine", camera, next));
    endtask

    // hold one domain in reset through the RESET register
    longint set_at;
    longint cleared_at;

    // check LOST's rise across a clk_mem reset against the copies that the
    // engine monitor saw running from before it to after it; the copies'
    // states are packed, because Icarus takes no unpacked array argument
    task automatic check_lost_rise(logic [31:0] lost_before, logic [31:0] lost_after, bit [0:3] running_before,
                                   logic [0:3][31:0] frames_before, string reset_name, output int lost_least);
        int lost_most;

        lost_least = 0;
        for (int c = 0; c < 4; c++)
            if (running_before[c] && engine_frames[c] == frames_before[c])
                lost_least++;
        lost_most = VARIANT == "F" ? 2 : 4;
        if (lost_before + lost_least > 32'hFFFF)
            lost_least = 32'hFFFF - lost_before;
        `CHECK(lost_after - lost_before >= lost_least && lost_after - lost_before <= lost_most,
               $sformatf("LOST rose by %0d at the %s, expected %0d to %0d",
                         lost_after - lost_before, reset_name, lost_least, lost_most));
    endtask

    task automatic reset_domain(int bit_index, longint hold);
        logic [31:0] value;
        logic [31:0] lost_before;
        bit [0:3]    running_before;
        logic [0:3][31:0] frames_before;
        int          lost_least;

        // read the crossings open and LOST before the reset
        read_register(STATUS, status_open);
        read_register(LOST, lost_before);
        `CHECK(lost_before == lost_expected, $sformatf("LOST %0d before RESET bit %0d, expected %0d",
                                                       lost_before, bit_index, lost_expected));

        // note the copies that the engine monitor sees running
        for (int c = 0; c < 4; c++) begin
            running_before[c] = engine_running[c];
            frames_before[c] = engine_frames[c];
        end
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
        #(hold);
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
            RESET_RXC: ;
            RESET_ENG: ;
            default: begin
                add_restart(bit_index - RESET_CAM, set_at);
                add_restart(bit_index - RESET_CAM, cleared_at + 2 * US);
                u_checker.sequence_restart(bit_index - RESET_CAM);
            end
        endcase

        // access memory right after the release
        if (bit_index == RESET_MEM || bit_index == RESET_CAP)
            window_read_check(1, 32'h100000, 128);
        if (bit_index == RESET_MEM)
            calibrate_time(cleared_at);
        read_register(RESET, value);
        `CHECK(value == 0, $sformatf("RESET reads 0x%08x after the release", value));

        // A copy that ran from before the write until the reset aborted it must
        // count in LOST. Other copies may count too, because a copy that holds
        // results counts and the monitor cannot see that.
        read_register(LOST, value);
        if (bit_index == RESET_MEM) begin
            check_lost_rise(lost_before, value, running_before, frames_before, "clk_mem reset", lost_least);
            `NOTE($sformatf("LOST rose by %0d at the clk_mem reset, %0d copies running", value - lost_before, lost_least));
        end else begin
            `CHECK(value == lost_before, $sformatf("LOST %0d after RESET bit %0d, %0d before", value, bit_index, lost_before));
        end
        lost_expected = value;

        // skip the crossing check while a camera has no clock, because its crossing stays closed
        if (!(cam_dropped[0] || cam_dropped[1] || cam_dropped[2] || cam_dropped[3]))
            wait_crossings_open();
    endtask

    // wait until STATUS shows every crossing open again
    task automatic wait_crossings_open();
        logic [31:0] value;
        int polls;

        polls = 0;
        do begin
            read_register(STATUS, value);
            polls++;
        end while (value[23:16] != status_open[23:16] && polls < 100);
        `CHECK(value[23:16] == status_open[23:16],
              $sformatf("STATUS crossings 0x%02x after the reset, 0x%02x before", value[23:16], status_open[23:16]));
    endtask

    // apply the settings needed before the set-up
    task automatic configure_scenario();
        if (scenario == "stalls") begin
            hram_tckd_ps = '{1000, 5500, 3300, 5500};
            hram_skew_ps = '{0, 300, -300, 0};
        end else if (scenario == "drift") begin
            cam_ppm = '{3000.0, -2500.0, 500.0, -4000.0};
            cam_swing_ppm = '{2000.0, 1500.0, 3000.0, 1000.0};
            cam_swing_ps = '{400.0e6, 300.0e6, 700.0e6, 250.0e6};
            u_checker.rx_half_ps = 4000.0 * (1.0 + 100.0e-6);
        end else if (scenario == "varlat") begin
            hram_variable = '{1, 1, 1, 1};
        end else if (scenario == "first_line") begin
            first_line_gaps();
            if (frames_wanted < 6)
                frames_wanted = 6;
        end
        quiet_counters = scenario == "normal" || scenario == "stalls" || scenario == "drift"
                         || scenario == "varlat" || scenario == "linkdrop" || scenario == "writes"
                         || scenario == "switch" || scenario == "bounds" || scenario == "first_line";
        configure_link_scenario();
        configure_error_scenario();
        configure_memdown_scenario();
    endtask

    // Set the clocks from the VSYNC fall to the first HSYNC rise of every
    // camera, 1, 1 and 8 in turn unless +first_gaps lists others.
    int first_short = 1;
    int first_long = 8;

    task automatic first_line_gaps();
        string text;
        int gaps [0:MAX_GAPS-1];
        int count;
        int value;
        bit digits;

        gaps[0] = 1;
        gaps[1] = 1;
        gaps[2] = 8;
        count = 3;
        if ($value$plusargs("first_gaps=%s", text)) begin
            count = 0;
            value = 0;
            digits = 1'b0;
            for (int i = 0; i <= text.len(); i++) begin
                if (i < text.len() && text[i] >= "0" && text[i] <= "9") begin
                    value = 10 * value + (text[i] - "0");
                    digits = 1'b1;
                end else if (digits && count < MAX_GAPS) begin
                    gaps[count] = value;
                    count++;
                    value = 0;
                    digits = 1'b0;
                end
            end
        end
        first_short = gaps[0];
        first_long = gaps[0];
        for (int i = 0; i < count; i++) begin
            if (gaps[i] < first_short)
                first_short = gaps[i];
            if (gaps[i] > first_long)
                first_long = gaps[i];
        end
        for (int k = 0; k < 4; k++) begin
            for (int i = 0; i < count; i++)
                cam_first_gaps[k][i] = gaps[i];
            cam_gap_count[k] = count;
        end
        `NOTE($sformatf("first line of each frame %0d to %0d pixel clocks after the VSYNC fall, %0d frames in turn",
                        first_short, first_long, count));
    endtask

    // run undisturbed
    task automatic scenario_normal();
        wait_frames(cameras, frames_wanted);
    endtask

    // share of a striped buffer that lies on the device of the given parity
    function automatic int stripe_share(int length, int parity);
        int share;

        share = 0;
        for (int start = 128 * parity; start < length; start += 256)
            share += length - start < 128 ? length - start : 128;
        return share;
    endfunction

    // let the devices take writes only in the frame slots, the training
    // pattern and the output maps of the descriptors that the host wrote
    task automatic guard_outputs();
        logic [31:0] words [0:255];
        int address;
        int layers;

        // collect the descriptors
        address = 0;
        layers = 0;
        for (int i = 0; i < 256; i++)
            words[i] = '0;
        for (int i = 0; i < host_count; i++) begin
            if (host_window[i])
                continue;
            if (host_address[i] == LAYERS)
                layers = int'(host_value[i][4:0]);
            if (host_address[i] == DESC_ADDR)
                address = int'(host_value[i][9:0]);
            if (host_address[i] == DESC_DATA) begin
                words[(address / 4) % 256] = host_value[i];
                address += 4;
            end
        end

        // allow the slots and the pattern
        for (int d = 0; d < 4; d++) begin
            hram_writable_count[d] = 0;
            hram_outside_bytes[d] = 0;
            add_writable(d, 0, 3 * 'h40000);
            add_writable(d, 'h7FFF80, HRAM_BYTES);
        end

        // allow each layer's output map
        for (int layer = 0; layer < layers; layer++) begin
            int stride;
            int width;
            int height;
            int channels;
            int base;
            int length;

            stride = int'(words[8 * layer][23:16]);
            if (stride < 1)
                stride = 1;
            width = (int'(words[8 * layer + 1][31:16]) - 1) / stride + 1;
            height = (int'(words[8 * layer + 2][15:0]) - 1) / stride + 1;
            channels = int'(words[8 * layer + 3][15:0]);
            base = int'(words[8 * layer + 5][22:0]);
            length = width * height * channels;
            for (int d = 0; d < 4; d++)
                add_writable(d, base, base + (control_value[1] ? stripe_share(length, d % 2) : length));
            `NOTE($sformatf("layer %0d: output map %0dx%0dx%0d, %0d bytes at 0x%06x", layer, width, height,
                            channels, length, base));
        end
        for (int d = 0; d < 4; d++)
            hram_guarded[d] = 1'b1;
        `NOTE("HyperRAM writes outside the output maps, frame slots and training pattern fail the run");
    endtask

    // run undisturbed with every device guarded
    task automatic scenario_bounds();
        guard_outputs();
        wait_frames(cameras, frames_wanted);
    endtask

    // stop between frames, write another network and its weights, and run on
    task automatic scenario_switch();
        string       other;
        logic [31:0] value;
        longint      stopped_at;
        longint      started_at;
        longint      last_seen;
        int          seen;
        int          idle_frames;
        int          written;

        if (!$value$plusargs("switch_case=%s", other)) begin
            `FAIL("scenario switch needs +switch_case");
            return;
        end
        wait_frames(cameras, 1);

        // stop, and wait until every engine is idle
        write_register(CONTROL, control_value & ~32'd1);
        stopped_at = $time;
        for (int k = 0; k < 4; k++)
            add_restart(k, stopped_at);
        do begin
            #(10 * US);
            read_register(STATUS, value);
        end while (value[0] && $time - stopped_at < 2 * frame_ps);
        `CHECK(!value[0], $sformatf("STATUS 0x%08x: still running %0.3f us after run was cleared",
                                    value, ($time - stopped_at) / 1.0e6));

        // Let the last results reach the wire first, because they are checked
        // against the expected tensors of the network they ran on.
        seen = datagrams_seen;
        last_seen = $time;
        while (($time - last_seen < 100 * US || !u_checker.idle()) && $time - stopped_at < 4 * frame_ps) begin
            #(5 * US);
            if (datagrams_seen != seen) begin
                seen = datagrams_seen;
                last_seen = $time;
            end
        end
        `CHECK(u_checker.idle(), "results still open before the switch");

        // write the other descriptors over SPI and its weights
        load_host({other, "/host.txt"});
        written = 0;
        for (int i = 0; i < host_count; i++)
            if (host_window[i]) begin
                backdoor_window(i);
            end else if (host_address[i] == DESC_ADDR || host_address[i] == DESC_DATA) begin
                write_register(host_address[i][15:0], host_value[i]);
                written++;
            end
        check_descriptors();
        load_expected({other, "/expected.txt"});
        `NOTE($sformatf("switched to %s: %0d descriptor writes, %0d weight lines", other, written, host_windows));

        // run again; frames completed while stopped are never selected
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
        wait_frames(cameras, frames_wanted);
    endtask

    // slow and skew the devices, and read the window between engine bursts
    task automatic scenario_stalls();
        wait_frames(cameras, 1);
        for (int k = 0; k < 4; k++)
            window_read_check(k, 32'h100000 + 128 * k, 128);
        wait_frames(cameras, frames_wanted);
    endtask

    // plant one wrong RWDS level in an engine read in mid-frame
    task automatic scenario_marker();
        wait_frames(cameras, 1);
        wait_mid_engine(first_camera());
        `NOTE($sformatf("HyperRAM %0d: RWDS held high on byte 1 of the next engine read", first_camera()));
        hram_flip_rwds[first_camera()] = 1'b1;
        wait_frames(cameras, frames_wanted);
    endtask

    // reset one domain alone in mid-traffic
    task automatic scenario_reset(int bit_index);
        wait_frames(cameras, 1);
        if (bit_index == RESET_ETH) begin
            wait (u_checker.open_camera >= 0 || finished);
        end else if (bit_index == RESET_RXC) begin
            rx_stream = 1'b1;
            #(5 * US);
        end else begin
            wait_mid_engine(first_camera());
        end
        reset_domain(bit_index, 5 * US);
        if (bit_index == RESET_RXC) begin
            #(5 * US);
            rx_stream = 1'b0;
            wait (!u_checker.rx_pending);
            count_rx_stream(set_at, cleared_at + 2 * US);
        end
        wait_frames(cameras, frames_wanted);
    endtask

    // reset each camera port alone, one after another, half way through a frame
    task automatic scenario_reset_cameras();
        wait_frames(cameras, 1);
        for (int k = 0; k < 4; k++) begin
            if (!cameras[k])
                continue;
            wait (cam_frames[k] > 0);
            while ($time < cam_frame_last[k][cam_frames[k] - 1] + frame_ps / 2)
                #(1 * US);
            reset_domain(RESET_CAM + k, 5 * US);
            wait_frames(4'd1 << k, 1);
        end
        wait_frames(cameras, frames_wanted);
    endtask

    // reset clk_ctl by its SPI command and check the registers and the first access
    task automatic scenario_reset_control();
        logic [31:0] value;

        wait_frames(cameras, 1);
        wait_mid_engine(first_camera());
        `NOTE("control reset");
        u_spi.control_reset();
        #(1 * US);
        read_register(ID, value);
        `CHECK(value == 32'h48434E4E, $sformatf("ID reads 0x%08x in the first access after the control reset", value));
        check_readback();
        read_register(CONTROL, value);
        `CHECK(value == control_value, $sformatf("CONTROL reads 0x%08x after the control reset", value));
        wait_frames(cameras, frames_wanted);
    endtask

    // write weights and descriptors while running and check that they change nothing
    task automatic scenario_writes();
        logic [31:0] value;
        int line;

        wait_frames(cameras, 1);
        write_register(IRQ_EN, 32'h3);
        read_register(FLAGS, value);
        `CHECK(value[1:0] == 2'b00 && host_irq_n === 1'b1,
               $sformatf("FLAGS 0x%08x, host_irq_n %b before the refused writes", value, host_irq_n));

        // write a descriptor word
        write_register(DESC_ADDR, 32'h0);
        write_register(DESC_DATA, 32'hDEADBEEF);
        read_register(DESC_ADDR, value);
        `CHECK(value == 0, $sformatf("DESC_ADDR reads 0x%08x after a refused write", value));
        check_descriptors();

        // write a weight window
        line = 0;
        while (line < host_count && !host_window[line])
            line++;
        spi_window_transfer(line, 8'hFF, 1'b1);
        refused_expected = 2;

        read_register(FLAGS, value);
        `CHECK(value[1:0] == 2'b11, $sformatf("FLAGS 0x%08x after refused writes", value));
        `CHECK(host_irq_n === 1'b0, "host_irq_n not asserted for refused writes");
        read_register(REFUSED, value);
        `CHECK(value == 2, $sformatf("REFUSED %0d after two refused writes", value));

        // read the window, which stays allowed
        window_read_check(host_device[line], host_address[line], host_length[line]);

        write_register(FLAGS, 32'h3);
        read_register(FLAGS, value);
        `CHECK(value[1:0] == 2'b00, $sformatf("FLAGS 0x%08x after clearing", value));
        `CHECK(host_irq_n === 1'b1, "host_irq_n still asserted after clearing FLAGS");
        write_register(IRQ_EN, 32'h0);
        wait_frames(cameras, frames_wanted);
    endtask

    // C1: stop camera 2's clock, reset clk_mem and resume the others
    task automatic scenario_c1();
        wait_frames(cameras, 1);
        cam_drop_ps[2] = 0;
        cam_drop_line[2] = cam_height[2] / 2;
        wait (cam_dropped[2]);
        add_restart(2, cam_drop_time[2]);
        #(frame_ps / 2);
        reset_domain(RESET_MEM, 5 * US);
        wait_frames(cameras & 4'b1011, frames_wanted);
        cam_drop_release[2] = 1'b1;
        wait (!cam_dropped[2]);
        add_restart(2, cam_resume_time[2]);
        wait_frames(4'b0100, frames_wanted);
        wait_crossings_open();
    endtask

    // C3: reset clk_mem in variant F with stripe set, then set run only
    task automatic scenario_c3();
        logic [31:0] value;

        `CHECK(VARIANT == "F" && control_value[1], "scenario c3 needs variant F with stripe set");
        wait_frames(cameras, 1);
        wait_mid_engine(first_camera());
        reset_domain(RESET_MEM, 5 * US);
        write_register(CONTROL, control_value);
        read_register(CONTROL, value);
        `CHECK(value == control_value, $sformatf("CONTROL reads 0x%08x", value));
        wait_frames(cameras, frames_wanted);
    endtask

    // C6: hold clk_eng in reset across more than three selected frames
    task automatic scenario_c6();
        wait_frames(cameras, 1);
        wait_mid_engine(first_camera());
        reset_domain(RESET_ENG, 8 * frame_ps);
        wait_frames(cameras, frames_wanted);
    endtask

    // R7: jump a camera's phase so that a selected frame waits, then force an overrun
    task automatic jump_phase(int camera);
        int normal_blank;
        int selected;

        normal_blank = cam_v_blank[camera];
        selected = sent_frame[camera][sent_frames[camera] - 1] + 2;
        while (cam_frames[camera] <= selected && !finished)
            #(1 * US);
        cam_v_blank[camera] = 1;
        cam_drop_ps[camera] = 2 * US;
        cam_drop_line[camera] = 0;
        wait (cam_dropped[camera] || finished);
        add_restart(camera, cam_drop_time[camera]);
        wait (!cam_dropped[camera] || finished);
        while (cam_frames[camera] < selected + 3 && !finished)
            #(1 * US);
        cam_v_blank[camera] = normal_blank;
        add_restart(camera, $time);
    endtask

    task automatic scenario_r7();
        int camera;
        logic [31:0] value;

        camera = last_camera();
        wait_frames(cameras, 1);
        `NOTE($sformatf("camera %0d: phase jump while its engine is busy", camera));
        jump_phase(camera);
        wait_frames(cameras, 1);

        `NOTE($sformatf("camera %0d: phase jump with WAIT_LIMIT at 1 us", camera));
        write_register(WAIT_LIMIT, 1);
        jump_phase(camera);
        wait_frames(4'd1 << camera, 1);
        write_register(WAIT_LIMIT, limit_wait_us);
        read_register(FLAGS, value);
        `CHECK(value[6], $sformatf("FLAGS 0x%08x does not show a dropped frame", value));
        read_register(DROPPED + 4 * camera, value);
        `CHECK(value >= 1, $sformatf("camera %0d: DROPPED %0d after the forced overrun", camera, value));
        wait_frames(cameras, frames_wanted);
    endtask

    // A network that takes longer than two camera frames makes each selected
    // frame wait longer than the one before, until one waits WAIT_LIMIT.
    task automatic scenario_overrun();
        logic [31:0] value;

        wait_frames(cameras, frames_wanted);
        read_register(FLAGS, value);
        `CHECK(value[6], $sformatf("FLAGS 0x%08x does not show a dropped frame", value));
        for (int k = 0; k < 4; k++)
            if (cameras[k]) begin
                read_register(DROPPED + 4 * k, value);
                `CHECK(value >= 1, $sformatf("camera %0d: DROPPED %0d with the engine slower than the frames",
                                             k, value));
            end
    endtask

    task automatic run_scenario();
        if (scenario == "normal" || scenario == "drift" || scenario == "varlat" || scenario == "first_line")
            scenario_normal();
        else if (scenario == "bounds")
            scenario_bounds();
        else if (scenario == "stalls")
            scenario_stalls();
        else if (link_scenario(scenario))
            run_link_scenario();
        else if (scenario == "marker")
            scenario_marker();
        else if (scenario == "reset_mem")
            scenario_reset(RESET_MEM);
        else if (scenario == "reset_cap")
            scenario_reset(RESET_CAP);
        else if (scenario == "reset_eng")
            scenario_reset(RESET_ENG);
        else if (scenario == "reset_eth")
            scenario_reset(RESET_ETH);
        else if (scenario == "reset_rxc")
            scenario_reset(RESET_RXC);
        else if (scenario == "reset_cam")
            scenario_reset_cameras();
        else if (scenario == "reset_ctl")
            scenario_reset_control();
        else if (scenario == "writes")
            scenario_writes();
        else if (scenario == "switch")
            scenario_switch();
        else if (scenario == "overrun")
            scenario_overrun();
        else if (scenario == "c1")
            scenario_c1();
        else if (scenario == "c3")
            scenario_c3();
        else if (scenario == "c6")
            scenario_c6();
        else if (scenario == "r7")
            scenario_r7();
        else if (error_scenario(scenario))
            run_error_scenario();
        else if (scenario == "memdown")
            scenario_memdown();
        else if (reset_scenario_known(scenario))
            run_reset_scenario();
        else
            `FAIL($sformatf("unknown scenario %s", scenario));
    endtask

    // check counters after the drain
    task automatic after_scenario();
        logic [31:0] value;

        if (scenario == "marker") begin
            int faults;
            logic [31:0] aborted;
            faults = capture_faults_read[first_camera()];
            read_register(ABORTED + 4 * first_camera(), aborted);
            read_register(FLAGS, value);
            `CHECK(hram_rwds_flips[first_camera()] == 1 && faults == 1 && aborted >= 1 && value[7] && value[10],
                   $sformatf("marker error: %0d planted, CAPTURE_FAULTS %0d, ABORTED %0d, FLAGS 0x%08x",
                             hram_rwds_flips[first_camera()], faults, aborted, value));
        end else if (scenario == "reset_eng") begin
            read_register(ABORTED + 4 * first_camera(), value);
            `CHECK(value >= 1, $sformatf("camera %0d: ABORTED %0d after an engine reset in mid-frame",
                                         first_camera(), value));
        end else if (scenario == "c6") begin
            for (int k = 0; k < 4; k++)
                if (cameras[k]) begin
                    read_register(DROPPED + 4 * k, value);
                    `CHECK(value >= 3, $sformatf("camera %0d: DROPPED %0d after the engine reset", k, value));
                end
        end else if (scenario == "varlat") begin
            for (int k = 0; k < 4; k++) begin
                `CHECK(hram_config_writes[k] == 1 && hram_cr0[k] == 16'h8F1F && hram_single[k] == 0,
                       $sformatf("HyperRAM %0d: %0d register writes, CR0 0x%04x, %0d single-latency transfers",
                                 k, hram_config_writes[k], hram_cr0[k], hram_single[k]));
            end
            `NOTE($sformatf("variable latency at power-up: %0d single-latency transfers after the CR0 writes",
                            hram_single[0] + hram_single[1] + hram_single[2] + hram_single[3]));
        end else if (scenario == "bounds") begin
            for (int d = 0; d < 4; d++)
                `CHECK(hram_outside_bytes[d] == 0,
                       $sformatf("HyperRAM %0d: %0d bytes written outside the writable ranges, the first at 0x%06x",
                                 d, hram_outside_bytes[d], hram_outside_first[d]));
`ifdef TB_ENGINE_MONITOR
            for (int c = 0; c < (VARIANT == "F" ? 2 : 4); c++)
                `CHECK(!engine_running[c] && engine_aborts[c] == 0 && engine_frames[c] >= frames_wanted,
                       $sformatf("engine copy %0d: %0d frames done, %0d aborted, running %0d after the drain",
                                 c, engine_frames[c], engine_aborts[c], engine_running[c]));
`endif
        end else if (scenario == "first_line") begin
            for (int k = 0; k < 4; k++) begin
                int soon;
                int later;

                if (!cameras[k])
                    continue;
                soon = 0;
                later = 0;
                for (int s = 0; s < sent_frames[k] && s < MAX_FRAMES; s++)
                    if (cam_frame_gap[k][sent_frame[k][s]] == first_short)
                        soon++;
                    else
                        later++;
                `CHECK(soon >= 3 && later >= 1,
                       $sformatf("camera %0d: %0d frames checked with the first line %0d clocks after the VSYNC fall, %0d with more",
                                 k, soon, first_short, later));
            end
        end
        after_link_scenario();
        after_reset_scenario();
        after_error_scenario();
        after_memdown_scenario();
    endtask

    `include "scenarios_reset.svh"

// Failed HyperRAM device scenario

    localparam int FLAG_CAPTURE = 10;
    localparam int PATTERN_ADDRESS = 'h7FFF80;

    // limits of the specification
    localparam longint TRY_PERIOD = 100 * MS;
    localparam longint TRIES_LONGEST = 513 * US;
    localparam longint DOWN_TRY_LONGEST = 61 * US;
    localparam longint STARTUP_LONGEST = 355 * US;
    localparam longint CAPTURE_FOLLOWS = 1 * US;
    localparam longint OTHERS_DELAY = 1100 * US;

    // The failed read that asks for the first training takes its own time before the tries:
    // a burst of at most 0.8 us and the close of its byte window.
    localparam longint FAILED_READ = 2 * US;

    // settings: +memdown_device, +memdown_fault (rwds_low, rwds_high or dq),
    // +memdown_rejoin (try or reset) and +memdown_tries, the failed tries while down
    int    down_device = -1;
    string down_fault = "";
    string down_rejoin = "try";
    int    down_failed_tries;

    // The engine reads the tap back as the next layer's input, so only a read of the final
    // map is surely the output reader's.
    int    final_base = 'h410000;

    // bus events of every device
    bit     result_armed      [0:3];
    longint result_armed_at   [0:3];
    bit     fault_on          [0:3];
    longint fault_time        [0:3];
    int     pattern_writes    [0:3];
    longint pattern_last      [0:3];
    int     read_tries        [0:3];
    int     port_reads        [0:3];
    int     port_reads_at_fault [0:3];
    longint read_try_start    [0:3];
    longint pattern_read_last [0:3];

    // put a device's fault on its pins or take it off
    function automatic void apply_fault(int device, bit on);
        int rwds_level;
        int dq_value;

        rwds_level = -1;
        dq_value = -1;
        if (on && down_fault == "rwds_low")
            rwds_level = 0;
        else if (on && down_fault == "rwds_high")
            rwds_level = 1;
        else if (on)
            dq_value = 'h00;
        case (device)
            0: begin g_device[0].u_hyperram.stuck_rwds = rwds_level; g_device[0].u_hyperram.stuck_dq = dq_value; end
            1: begin g_device[1].u_hyperram.stuck_rwds = rwds_level; g_device[1].u_hyperram.stuck_dq = dq_value; end
            2: begin g_device[2].u_hyperram.stuck_rwds = rwds_level; g_device[2].u_hyperram.stuck_dq = dq_value; end
            default: begin g_device[3].u_hyperram.stuck_rwds = rwds_level; g_device[3].u_hyperram.stuck_dq = dq_value; end
        endcase
        fault_on[device] = on;
    endfunction

    // Fail a device as the output reader starts on a final map of its camera. The copy holds
    // that result until the reader is done with it, so the camera's next selected frame starts
    // on the failed device once the reader gives the result up.
    for (genvar d = 0; d < 4; d++) begin : g_memdown_bus
        always @(hram_reads[d]) begin
            if (g_device[d].u_hyperram.start_byte != PATTERN_ADDRESS)
                port_reads[d]++;
            if (result_armed[d] && g_device[d].u_hyperram.start_byte >= final_base
                && g_device[d].u_hyperram.start_byte < PATTERN_ADDRESS) begin
                result_armed[d] = 1'b0;
                fault_time[d] = $time;
                port_reads_at_fault[d] = port_reads[d] - 1;
                apply_fault(d, 1'b1);
            end
        end

        // count the pattern writes of the trainings in service
        always @(hram_writes[d])
            if (g_device[d].u_hyperram.start_byte == PATTERN_ADDRESS) begin
                pattern_writes[d]++;
                pattern_last[d] = $time;
            end

        // A try of a down device only reads the pattern, less than 1 us apart, so a pattern
        // read more than 10 us after the last one begins a try.
        always @(hram_reads[d])
            if (g_device[d].u_hyperram.start_byte == PATTERN_ADDRESS) begin
                if ($time - pattern_read_last[d] > 10 * US) begin
                    read_tries[d]++;
                    read_try_start[d] = $time;
                end
                pattern_read_last[d] = $time;
            end
    end

    task automatic read_indexed(logic [15:0] base, int index, output logic [31:0] value);
        read_register(base + 16'(4 * index), value);
    endtask

    // the per-camera counters that a failed device must leave alone elsewhere
    function automatic logic [15:0] counter_address(int which);
        if (which == 0)
            return DROPPED;
        if (which == 1)
            return ABORTED;
        return SKIPPED;
    endfunction

    function automatic string counter_name(int which);
        if (which == 0)
            return "DROPPED";
        if (which == 1)
            return "ABORTED";
        return "SKIPPED";
    endfunction

    // count a camera's frames that ended in a window, or that overlap it, from the camera
    // model's records
    function automatic int frames_ending_in(int camera, longint from, longint to);
        int count;

        count = 0;
        for (int f = 0; f < cam_frames[camera] && f < MAX_FRAMES; f++)
            if (cam_frame_last[camera][f] >= from && cam_frame_last[camera][f] <= to)
                count++;
        return count;
    endfunction

    function automatic int frames_overlapping(int camera, longint from, longint to);
        int count;

        count = 0;
        for (int f = 0; f < cam_frames[camera] && f < MAX_FRAMES; f++)
            if (cam_frame_start[camera][f] <= to && cam_frame_last[camera][f] >= from)
                count++;
        return count;
    endfunction

    // the largest latency of a camera's results that ended inside a window
    function automatic longint latency_in(int camera, longint from, longint to);
        longint largest;
        longint latency;

        largest = 0;
        for (int s = 0; s < sent_frames[camera] && s < MAX_FRAMES; s++)
            if (sent_end[camera][s] >= from && sent_end[camera][s] <= to) begin
                latency = sent_end[camera][s] - cam_frame_last[camera][sent_frame[camera][s]];
                if (latency > largest)
                    largest = latency;
            end
        return largest;
    endfunction

    // Each camera's latency and counters before the fault, kept outside the
    // tasks because Icarus takes no unpacked array as a task argument.
    logic [31:0] counts_before [0:3][0:2];
    longint      baseline [0:3];

    // check that every other camera kept its rate, its latency and its counters
    task automatic check_unaffected(int camera, longint from, longint to);
        int expected;
        longint latency;
        logic [31:0] value;
        logic [15:0] counter;
        int parity;
        int due;
        int late;
        bit found;

        expected = int'((to - from - frame_ps / 2 - OTHERS_DELAY) / (2 * frame_ps));
        for (int k = 0; k < 4; k++) begin
            if (!cameras[k] || k == camera)
                continue;
            results_in_window(k, from, to);
            latency = latency_in(k, from, to);
            `NOTE($sformatf("camera %0d: %0d results while HyperRAM %0d was failed or down (%0.3f us), longest gap %0.3f us, largest latency %0.3f us, %0.3f us before the fault",
                            k, window_results, down_device, (to - from) / 1.0e6, window_gap / 1.0e6,
                            latency / 1.0e6, baseline[k] / 1.0e6));
            `CHECK(window_results >= expected,
                   $sformatf("camera %0d: %0d results in %0.3f us while HyperRAM %0d was failed or down, expected at least %0d",
                             k, window_results, (to - from) / 1.0e6, down_device, expected));
            `CHECK(window_gap <= 5 * frame_ps / 2 + OTHERS_DELAY,
                   $sformatf("camera %0d: %0.3f us without a result while HyperRAM %0d was failed or down, limit %0.3f us",
                             k, window_gap / 1.0e6, down_device, (5 * frame_ps / 2 + OTHERS_DELAY) / 1.0e6));
            `CHECK(latency <= baseline[k] + OTHERS_DELAY && latency < 100 * MS,
                   $sformatf("camera %0d: latency %0.3f us while HyperRAM %0d was failed or down, %0.3f us before it, allowed 1.1 ms more",
                             k, latency / 1.0e6, down_device, baseline[k] / 1.0e6));

            // every frame of the selected parity that was due in the window was sent in time
            parity = -1;
            for (int s = 0; s < sent_frames[k] && s < MAX_FRAMES; s++)
                if (sent_end[k][s] < from)
                    parity = sent_frame[k][s] % 2;
            due = 0;
            late = 0;
            for (int f = 0; f < cam_frames[k] && f < MAX_FRAMES; f++) begin
                if (f % 2 != parity || cam_frame_last[k][f] < from - baseline[k]
                    || cam_frame_last[k][f] > to - baseline[k] - OTHERS_DELAY)
                    continue;
                due++;
                found = 1'b0;
                for (int s = 0; s < sent_frames[k] && s < MAX_FRAMES; s++)
                    if (sent_frame[k][s] == f && sent_end[k][s] - cam_frame_last[k][f] <= baseline[k] + OTHERS_DELAY)
                        found = 1'b1;
                if (!found) begin
                    late++;
                    `FAIL($sformatf("camera %0d: frame %0d not sent within %0.3f us while HyperRAM %0d was failed or down",
                                    k, f, (baseline[k] + OTHERS_DELAY) / 1.0e6, down_device));
                end
            end
            `CHECK(parity >= 0 && due > 0, $sformatf("camera %0d: no result due while HyperRAM %0d was failed or down",
                                                   k, down_device));
            if (late == 0 && due > 0)
                `NOTE($sformatf("camera %0d: all %0d results due while HyperRAM %0d was failed or down were sent in time",
                                k, due, down_device));

            // dropped, aborted and skipped frames
            for (int c = 0; c < 3; c++) begin
                read_indexed(counter_address(c), k, value);
                counter = value[15:0] - counts_before[k][c][15:0];
                `CHECK(counter == 0, $sformatf("camera %0d: %s rose by %0d while HyperRAM %0d was failed or down",
                                               k, counter_name(c), counter, down_device));
            end
        end
    endtask

    // a window read of a down device ends aborted and flagged
    task automatic window_refused(int device);
        logic [31:0] value;
        int polls;

        write_register(FLAGS, 32'd1 << FLAG_WINDOW);
        write_register(WIN_ADDR, {6'd0, 2'(device), 1'b0, 23'h100000});
        write_register(WIN_CTRL, 32'h200 | 127);
        polls = 0;
        do begin
            read_register(WIN_STATUS, value);
            polls++;
        end while (value[0] && polls < 100);
        `CHECK(value[2:0] == 3'b100, $sformatf("window read of down HyperRAM %0d: WIN_STATUS 0x%0x", device, value));
        read_register(FLAGS, value);
        `CHECK(value[FLAG_WINDOW], $sformatf("FLAGS 0x%03x: no window error after a read of down HyperRAM %0d", value, device));
        write_register(FLAGS, 32'd1 << FLAG_WINDOW);
        `NOTE($sformatf("window read of down HyperRAM %0d ended aborted", device));
    endtask

    // wait for the next training try of a device, at most until a deadline
    // and stop early when no datagram has come for eight frame times, as wait_frames does
    task automatic wait_try(int device, longint deadline, output bit seen);
        int count;
        int progress;
        longint last_progress;
        bit stalled;

        count = read_tries[device];
        progress = datagrams_seen;
        last_progress = $time;
        stalled = 1'b0;
        while (read_tries[device] == count && $time < deadline && !stalled && !finished) begin
            #(10 * US);
            if (datagrams_seen != progress) begin
                progress = datagrams_seen;
                last_progress = $time;
            end
            stalled = $time - last_progress > 8 * frame_ps + 2 * MS;
        end
        seen = read_tries[device] != count;
        if (!seen && stalled)
            `FAIL($sformatf("no datagram for %0.3f us while HyperRAM %0d was down, the wait for its training stops",
                            ($time - last_progress) / 1.0e6, device));
        else if (!seen)
            `FAIL($sformatf("HyperRAM %0d: no training try by %0.3f us", device, deadline / 1.0e6));
    endtask

    // poll CAPTURE until bit 18 matches, and return the time of the read that showed it
    task automatic poll_down(int device, bit level, longint deadline, output logic [31:0] value,
                             output longint seen_at, output longint previous);
        longint sampled;

        previous = $time;
        seen_at = -1;
        do begin
            u_spi.read_register(CAPTURE + 16'(4 * device), value, sampled);
            if (value[18] == level)
                seen_at = sampled;
            else
                previous = sampled;
        end while (seen_at < 0 && $time < deadline && !finished);
    endtask

    // hold a device down from a result read of its camera, then let it rejoin
    task automatic scenario_memdown();
        int          camera;
        int          partner;
        int          tries;
        int          failed_reads;
        int          rejoin_frame;
        int          latest_frame;
        int          first_frame;
        int          starts_at_reset;
        int          starts_at_fault;
        int          starts_at_down;
        int          starts_at_rejoin;
        int          frames_at_rejoin;
        bit          in_progress;
        int          skipped_least;
        int          skipped_most;
        int          aborted_least;
        int          aborted_most;
        int          trainings_down;
        int          configs_down;
        int          writes_down;
        int          sent_before;
        int          window_index;
        int          outage_frames;
        bit          seen;
        bit          rejoined;
        logic [31:0] value;
        logic [31:0] flags;
        logic [31:0] capture_down;
        logic [31:0] skipped_before;
        logic [31:0] aborted_before;
        logic [31:0] aborted_after;
        logic [31:0] faults_before;
        logic [31:0] faults_down;
        longint      fault_at;
        longint      down_seen;
        longint      down_previous;
        longint      released_at;
        longint      training_before_down;
        longint      try_at;
        longint      rejoin_seen;
        longint      rejoin_previous;
        longint      rejoin_start;
        longint      start_at_rejoin;
        longint      others_to;

        camera = device_camera(down_device);
        partner = control_value[1] ? down_device ^ 1 : -1;
        `NOTE($sformatf("HyperRAM %0d fails with %s, camera %0d needs it, rejoin by %s", down_device, down_fault,
                        camera, down_rejoin));

        // A failing device can hold the output reader for 1.1 ms, over four CI frame times, and
        // every result queued behind it waits. Add that to WAIT_LIMIT, which the set-up scaled
        // to 0.9 frame times, so that no frame of the copies that hold those results is dropped
        // here when it would not be at full size.
        limit_wait_us += int'(OTHERS_DELAY / US);
        write_register(WAIT_LIMIT, limit_wait_us);
        `NOTE($sformatf("WAIT_LIMIT %0d us", limit_wait_us));
        wait_frames(cameras, 1);

        // clear the flags and take the counters before the fault
        write_register(FLAGS, 32'h7FF);
        for (int k = 0; k < 4; k++)
            for (int c = 0; c < 3; c++) begin
                read_indexed(counter_address(c), k, value);
                counts_before[k][c] = value;
            end
        skipped_before = counts_before[camera][2];
        aborted_before = counts_before[camera][1];
        read_indexed(CAPTURE_FAULTS, down_device, faults_before);

        // fail the device at its next result read
        result_armed_at[down_device] = $time;
        result_armed[down_device] = 1'b1;
        while (!fault_on[down_device] && !finished && $time - result_armed_at[down_device] < 8 * frame_ps)
            #(1 * US);
        if (!fault_on[down_device]) begin
            result_armed[down_device] = 1'b0;
            `FAIL($sformatf("HyperRAM %0d: no final map read of camera %0d in eight frame times to fail it in",
                            down_device, camera));
            return;
        end
        fault_at = fault_time[down_device];
        starts_at_fault = cam_starts[camera];
        configs_down = hram_config_writes[down_device];
        tries = pattern_writes[down_device];
        for (int k = 0; k < 4; k++)
            baseline[k] = cameras[k] ? latency_in(k, 0, fault_at) : 0;
        add_restart(camera, fault_at);
        window_index = loss_windows;
        add_loss_window(fault_at - frame_ps, 64'h7FFFFFFFFFFFFFFF);
        `NOTE($sformatf("HyperRAM %0d failed in a final map read of camera %0d", down_device, camera));

        // see the device down
        poll_down(down_device, 1'b1, fault_at + 4 * frame_ps + TRIES_LONGEST, capture_down, down_seen, down_previous);
        if (down_seen < 0) begin
            `FAIL($sformatf("HyperRAM %0d: CAPTURE 0x%08x, not down %0.3f us after the fault", down_device, capture_down,
                            ($time - fault_at) / 1.0e6));
            apply_fault(down_device, 1'b0);
            loss_to[window_index] = $time;
            return;
        end
        starts_at_down = cam_starts[camera];
        tries = pattern_writes[down_device] - tries;
        `NOTE($sformatf("HyperRAM %0d: down in CAPTURE 0x%08x read %0.3f us after the fault (%0.2f frame times), %0d training tries",
                        down_device, capture_down, (down_seen - fault_at) / 1.0e6, 1.0 * (down_seen - fault_at) / frame_ps,
                        tries));
        `CHECK(down_seen - fault_at <= FAILED_READ + TRIES_LONGEST + CAPTURE_FOLLOWS,
               $sformatf("HyperRAM %0d: down shown %0.3f us after the fault, limit %0.3f us",
                         down_device, (down_seen - fault_at) / 1.0e6,
                         (FAILED_READ + TRIES_LONGEST + CAPTURE_FOLLOWS) / 1.0e6));
        `CHECK(tries <= 9, $sformatf("HyperRAM %0d: %0d training tries before down, at most 9 expected",
                                     down_device, tries));
        `CHECK(hram_config_writes[down_device] == configs_down,
               $sformatf("HyperRAM %0d: %0d CR0 writes in the tries of a device that was not down", down_device,
                         hram_config_writes[down_device] - configs_down));
        training_before_down = pattern_last[down_device];
        if (partner >= 0 && pattern_last[partner] > training_before_down)
            training_before_down = pattern_last[partner];

        // flags, faults and the other devices once down
        #(FLAG_ALLOWANCE);
        read_register(FLAGS, flags);
        `CHECK(flags[FLAG_ABORTED] && flags[FLAG_CAPTURE] && flags[5:2] == 4'd0,
               $sformatf("FLAGS 0x%03x with HyperRAM %0d down, frame aborted and capture fault expected, no link lost",
                         flags, down_device));
        read_register(STATUS, value);
        `CHECK(value[8 + camera], $sformatf("STATUS 0x%08x: camera %0d link down with only its HyperRAM down", value, camera));
        // The read at the fault and every try are capture faults. Other port reads on the bus
        // since the fault failed too, but one planned before the down may run after it and not
        // count, and a try under way at the fault adds one more.
        read_indexed(CAPTURE_FAULTS, down_device, faults_down);
        failed_reads = port_reads[down_device] - port_reads_at_fault[down_device];
        `NOTE($sformatf("HyperRAM %0d: CAPTURE_FAULTS rose by %0d with %0d failed port reads and %0d tries",
                        down_device, faults_down - faults_before, failed_reads, tries));
        `CHECK(faults_down - faults_before >= 1 + tries && faults_down - faults_before <= failed_reads + tries + 1,
               $sformatf("HyperRAM %0d: CAPTURE_FAULTS rose by %0d with %0d failed port reads and %0d tries before down",
                         down_device, faults_down - faults_before, failed_reads, tries));
        for (int d = 0; d < 4; d++)
            if (d != down_device) begin
                read_indexed(CAPTURE, d, value);
                `CHECK(!value[18], $sformatf("HyperRAM %0d: CAPTURE 0x%08x shows down, only HyperRAM %0d failed",
                                             d, value, down_device));
            end
        write_register(FLAGS, 32'd1 << FLAG_CAPTURE);

        // close the loss window once the reader has moved on from the given-up result
        while (u_checker.open_camera == camera && $time - down_seen < 4 * frame_ps && !finished)
            #(1 * US);
        loss_to[window_index] = $time;

        // refuse the host's window on the down device alone
        window_refused(down_device);
        if (partner >= 0)
            window_read_check(partner, 32'h100000, 128);

        // keep the device down through the failed tries
        trainings_down = 0;
        writes_down = pattern_writes[down_device];
        try_at = training_before_down;
        for (int t = 0; t < down_failed_tries; t++) begin
            wait_try(down_device, try_at + TRY_PERIOD + 1 * MS, seen);
            if (!seen)
                break;
            `NOTE($sformatf("HyperRAM %0d: try %0d while down, %0.3f us after the previous training", down_device,
                            t + 1, (read_try_start[down_device] - try_at) / 1.0e6));
            `CHECK(read_try_start[down_device] <= try_at + TRY_PERIOD + 10 * US
                   && read_try_start[down_device] >= (t == 0 ? down_seen + TRY_PERIOD - 1 * MS : try_at + TRY_PERIOD - 10 * US),
                   $sformatf("HyperRAM %0d: try while down %0.3f us after the previous training, expected 100 ms",
                             down_device, (read_try_start[down_device] - try_at) / 1.0e6));
            try_at = read_try_start[down_device];
            trainings_down++;
            #(DOWN_TRY_LONGEST + CAPTURE_FOLLOWS);
            read_indexed(CAPTURE, down_device, value);
            `CHECK(value[18] && value[31:24] == 8'(capture_down[31:24] + trainings_down),
                   $sformatf("HyperRAM %0d: CAPTURE 0x%08x after a failed try while down, 0x%08x when it went down",
                             down_device, value, capture_down));
            read_indexed(CAPTURE_FAULTS, down_device, value);
            read_register(FLAGS, flags);
            `CHECK(value == faults_down && !flags[FLAG_CAPTURE],
                   $sformatf("HyperRAM %0d: CAPTURE_FAULTS %0d, FLAGS 0x%03x after a failed try while down, %0d when it went down",
                             down_device, value, flags, faults_down));
        end
        // Hold the fault long enough that every other camera has results due after the 1.1 ms
        // that the failed device may cost them.
        if (down_failed_tries == 0)
            #(OTHERS_DELAY + 2 * frame_ps);
        apply_fault(down_device, 1'b0);
        released_at = $time;
        `NOTE($sformatf("HyperRAM %0d: fault taken off %0.3f us after the device went down", down_device,
                        (released_at - down_seen) / 1.0e6));

        // the other cameras up to the rejoin
        others_to = down_rejoin == "reset" ? $time : -1;
        if (down_rejoin == "reset") begin
            read_indexed(ABORTED, camera, aborted_after);
            check_unaffected(camera, fault_at, others_to);
        end

        // rejoin at the next try, or through a clk_cap reset
        rejoined = 1'b0;
        if (down_rejoin == "reset") begin
            starts_at_reset = cam_starts[camera];
            reset_domain(RESET_CAP, 5 * US);
            poll_down(down_device, 1'b0, cleared_at + STARTUP_LONGEST + 10 * US, value, rejoin_seen, rejoin_previous);
            rejoined = rejoin_seen >= 0;
            `CHECK(rejoined, $sformatf("HyperRAM %0d: CAPTURE 0x%08x, still down %0.3f us after the clk_cap release",
                                       down_device, value, ($time - cleared_at) / 1.0e6));

            // the start-up training takes camera writes, so frames that start after the release are written
            rejoin_previous = cleared_at;
            skipped_least = starts_at_reset - starts_at_down;
        end else begin
            wait_try(down_device, try_at + TRY_PERIOD + 1 * MS, seen);
            if (seen) begin
                `NOTE($sformatf("HyperRAM %0d: try %0.3f us after the previous training", down_device,
                                (read_try_start[down_device] - try_at) / 1.0e6));
                `CHECK(read_try_start[down_device] <= try_at + TRY_PERIOD + 10 * US
                       && read_try_start[down_device] >= (trainings_down == 0 ? down_seen + TRY_PERIOD - 1 * MS
                                                                              : try_at + TRY_PERIOD - 10 * US),
                       $sformatf("HyperRAM %0d: try while down %0.3f us after the previous training, expected 100 ms",
                                 down_device, (read_try_start[down_device] - try_at) / 1.0e6));
                try_at = read_try_start[down_device];
                trainings_down++;
                skipped_least = cam_starts[camera] - starts_at_down;
                poll_down(down_device, 1'b0, try_at + DOWN_TRY_LONGEST + CAPTURE_FOLLOWS + 10 * US, value,
                          rejoin_seen, rejoin_previous);
                rejoined = rejoin_seen >= 0;
                `CHECK(rejoined, $sformatf("HyperRAM %0d: CAPTURE 0x%08x, still down %0.3f us after a try with the fault off",
                                           down_device, value, ($time - try_at) / 1.0e6));
                if (rejoined)
                    `CHECK(rejoin_seen - try_at <= DOWN_TRY_LONGEST + CAPTURE_FOLLOWS,
                           $sformatf("HyperRAM %0d: up %0.3f us after its try began, limit %0.3f us", down_device,
                                     (rejoin_seen - try_at) / 1.0e6, (DOWN_TRY_LONGEST + CAPTURE_FOLLOWS) / 1.0e6));
                `CHECK(hram_config_writes[down_device] == configs_down && pattern_writes[down_device] == writes_down,
                       $sformatf("HyperRAM %0d: %0d CR0 writes and %0d pattern writes in %0d tries while down, none expected",
                                 down_device, hram_config_writes[down_device] - configs_down,
                                 pattern_writes[down_device] - writes_down, trainings_down));
            end
        end
        if (!rejoined) begin
            loss_to[window_index] = $time;
            if (down_rejoin != "reset")
                check_unaffected(camera, fault_at, $time);
            return;
        end
        starts_at_rejoin = cam_starts[camera];
        frames_at_rejoin = cam_frames[camera];
        start_at_rejoin = cam_start_time[camera];
        `NOTE($sformatf("HyperRAM %0d: up again in CAPTURE 0x%08x read %0.3f us after the fault was taken off",
                        down_device, value, (rejoin_seen - released_at) / 1.0e6));

        // the setting and the faults at the rejoin
        `CHECK(value[16] && !value[18] && value[14:8] >= 40,
               $sformatf("HyperRAM %0d: CAPTURE 0x%08x after the rejoin, a passed training expected", down_device, value));
        if (down_rejoin != "reset") begin
            `CHECK(value[31:24] == 8'(capture_down[31:24] + trainings_down),
                   $sformatf("HyperRAM %0d: CAPTURE 0x%08x after %0d tries while down, 0x%08x when it went down",
                             down_device, value, trainings_down, capture_down));
            read_indexed(CAPTURE_FAULTS, down_device, value);
            `CHECK(value == faults_down, $sformatf("HyperRAM %0d: CAPTURE_FAULTS %0d at the rejoin, %0d when it went down",
                                                   down_device, value, faults_down));
        end
        window_read_check(down_device, 32'h100000, 128);

        // the frames skipped and aborted while the device was failed or down
        skipped_most = starts_at_rejoin - starts_at_fault;
        read_indexed(SKIPPED, camera, value);
        `NOTE($sformatf("camera %0d: SKIPPED rose by %0d, %0d frames started while HyperRAM %0d was down and %0d from the fault to the rejoin",
                        camera, value - skipped_before, skipped_least, down_device, skipped_most));
        `CHECK(value - skipped_before >= skipped_least && value - skipped_before <= skipped_most,
               $sformatf("camera %0d: SKIPPED rose by %0d, expected %0d to %0d", camera, value - skipped_before,
                         skipped_least, skipped_most));
        if (down_rejoin != "reset")
            read_indexed(ABORTED, camera, aborted_after);
        aborted_least = 1;
        value = aborted_after - aborted_before;
        aborted_most = 2 + frames_ending_in(camera, fault_at, down_seen);
        `NOTE($sformatf("camera %0d: ABORTED rose by %0d for the given-up result and the frames started on the down device",
                        camera, value));
        `CHECK(value >= aborted_least && value <= aborted_most,
               $sformatf("camera %0d: ABORTED rose by %0d, expected %0d to %0d", camera, value, aborted_least, aborted_most));

        // the other cameras, and the frames they may miss in the outage's selection
        if (down_rejoin != "reset")
            check_unaffected(camera, fault_at, rejoin_seen);

        // The first or second complete frame after the next frame start is processed. A start
        // between the last read that showed the device down and the first that did not may
        // already be written, so its frame counts as a third choice.
        if (starts_at_rejoin > starts_at_down && start_at_rejoin > rejoin_previous) begin
            rejoin_frame = frames_at_rejoin;
            latest_frame = rejoin_frame + 2;
        end else begin
            in_progress = frames_at_rejoin == 0 || start_at_rejoin > cam_frame_last[camera][frames_at_rejoin - 1];
            rejoin_frame = frames_at_rejoin + (in_progress ? 1 : 0);
            latest_frame = rejoin_frame + 1;
        end
        while (cam_frames[camera] <= rejoin_frame && !finished)
            #(1 * US);
        rejoin_start = cam_frame_start[camera][rejoin_frame];
        outage_frames = rejoin_frame - frames_ending_in(camera, 0, fault_at);
        lost_allowed[camera] += (outage_frames + 1) / 2;
        add_restart(camera, rejoin_start);
        u_checker.sequence_restart(camera);
        sent_before = sent_frames[camera];
        while (sent_frames[camera] == sent_before && $time - rejoin_start < 6 * frame_ps && !finished)
            #(1 * US);
        if (sent_frames[camera] > sent_before) begin
            first_frame = sent_frame[camera][sent_before];
            `NOTE($sformatf("camera %0d: frame %0d is the first sent after the rejoin, frame %0d started first",
                            camera, first_frame, rejoin_frame));
            `CHECK(first_frame >= rejoin_frame && first_frame <= latest_frame,
                   $sformatf("camera %0d: frame %0d sent first after the rejoin, frame %0d to %0d expected",
                             camera, first_frame, rejoin_frame, latest_frame));
        end else begin
            `FAIL($sformatf("camera %0d: no frame sent in six frame times after the rejoin", camera));
        end
        wait_frames(cameras, frames_wanted);

        // complete frames of the camera, less the skipped ones and those the failure cut
        if (down_rejoin != "reset") begin
            logic [31:0] skipped;
            int cut_most;

            read_indexed(CAPTURED, camera, value);
            read_indexed(SKIPPED, camera, skipped);
            cut_most = frames_overlapping(camera, fault_at, down_seen);
            `CHECK(cam_frames[camera] - int'(skipped - skipped_before) - int'(value) >= 0
                   && cam_frames[camera] - int'(skipped - skipped_before) - int'(value) <= cut_most,
                   $sformatf("camera %0d: CAPTURED %0d of %0d frames with %0d skipped, at most %0d cut by the failure",
                             camera, value, cam_frames[camera], skipped - skipped_before, cut_most));
        end
    endtask

    // settings before the set-up
    task automatic configure_memdown_scenario();
        if (scenario != "memdown")
            return;
        down_device = VARIANT == "F" ? 3 : 1;
        down_fault = VARIANT == "F" ? "rwds_high" : "rwds_low";
        void'($value$plusargs("memdown_device=%d", down_device));
        void'($value$plusargs("memdown_fault=%s", down_fault));
        void'($value$plusargs("memdown_rejoin=%s", down_rejoin));
        void'($value$plusargs("memdown_tries=%d", down_failed_tries));
        for (int i = 0; i < host_count; i++)
            if (!host_window[i] && host_address[i] == 32'h038)
                final_base = int'(host_value[i]);
        if (down_device < 0 || down_device > 3 || (down_fault != "rwds_low" && down_fault != "rwds_high" && down_fault != "dq")
            || (down_rejoin != "try" && down_rejoin != "reset"))
            `FAIL($sformatf("scenario memdown: device %0d, fault %s, rejoin %s not known", down_device, down_fault,
                            down_rejoin));
        if (down_fault == "dq")
            `NOTE("DQ stuck: port reads pass with wrong data until a training fails, so results of that time can differ from the model");
    endtask

    // counters after the drain
    task automatic after_memdown_scenario();
        logic [31:0] value;
        int camera;

        if (scenario != "memdown")
            return;
        camera = device_camera(down_device);
        `NOTE($sformatf("HyperRAM %0d: %0d pattern writes and %0d trainings by their pattern reads in the run",
                        down_device, pattern_writes[down_device], read_tries[down_device]));
        `CHECK(counter_dropped[camera] == 0, $sformatf("camera %0d: DROPPED %0d after its HyperRAM was down",
                                                       camera, counter_dropped[camera]));
        for (int d = 0; d < 4; d++)
            if (d != down_device)
                `CHECK(capture_faults_read[d] == 0, $sformatf("HyperRAM %0d: %0d capture faults, only HyperRAM %0d failed",
                                                              d, capture_faults_read[d], down_device));
        read_register(STALE, value);
        `CHECK(value == 0, $sformatf("STALE %0d after a device was down", value));
        read_register(TX_FRAMES, value);
        `CHECK(value == ethernet_frames_seen, $sformatf("TX_FRAMES %0d, checker saw %0d frames", value,
                                                        ethernet_frames_seen));
        `CHECK(u_checker.cut_frames <= 1, $sformatf("%0d frames cut short, only the given-up result may be",
                                                   u_checker.cut_frames));
    endtask

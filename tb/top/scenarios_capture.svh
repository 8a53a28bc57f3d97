// Read-capture scenarios

    // Watch every controller around each opening of its I/O block: the
    // reads waiting at a port in the first cycles, a command taken in the
    // cycle of the opening, and a read sent to the bus before a training
    // has passed, which would run on an earlier training's setting.
    localparam int RELEASE_CYCLES = 4;

    int release_openings [0:3];
    int release_offers [0:3][0:RELEASE_CYCLES-1];
    int release_since [0:3] = '{100, 100, 100, 100};
    int release_early_reads;
    int release_opening_takes;
    bit [3:0] reader_waiting;

    task automatic watch_release(input int d, input bit io_open, input bit io_open_last, input bit io_seen,
                                 input bit accept, input logic [2:0] state, input bit train_transfer, input bit write,
                                 input bit refuse, input bit capture_up, input bit capture_down,
                                 input logic [3:0] slice_valid, input logic [3:0] slice_write);
        bit opening;

        opening = io_open && !io_open_last && io_seen;
        reader_waiting[d] = slice_valid[2] && !slice_write[2];
        if (opening) begin
            release_since[d] = 0;
            release_openings[d]++;
        end else if (release_since[d] < 100) begin
            release_since[d]++;
        end
        if (release_since[d] < RELEASE_CYCLES && |(slice_valid[3:1] & ~slice_write[3:1]))
            release_offers[d][release_since[d]]++;
        if (opening && accept) begin
            release_opening_takes++;
            `FAIL($sformatf("HyperRAM %0d took a command in the cycle its I/O block opened", d));
        end
        if (state == 3'd1 && !train_transfer && !write && !refuse && !capture_up && !capture_down) begin
            release_early_reads++;
            `FAIL($sformatf("HyperRAM %0d sent a port read to the bus before a training had passed", d));
        end
    endtask

`define CAPTURE_RELEASE_WATCH(top) \
    for (genvar d = 0; d < 4; d++) begin : g_device \
        always @(posedge top.clk_mem) \
            if (top.memory[d].unit.controller.rst_n) \
                watch_release(d, top.memory[d].unit.controller.io_open, top.memory[d].unit.controller.io_open_last, \
                              top.memory[d].unit.controller.io_seen, top.memory[d].unit.controller.accept, \
                              top.memory[d].unit.controller.state, top.memory[d].unit.controller.train_transfer, \
                              top.memory[d].unit.controller.write, top.memory[d].unit.controller.refuse, \
                              top.memory[d].unit.controller.capture_up, top.memory[d].unit.controller.capture_down, \
                              top.memory[d].unit.controller.slice_cmd_valid, \
                              top.memory[d].unit.controller.slice_cmd_write); \
    end

    if (VARIANT == "F") begin : g_release_f
        `CAPTURE_RELEASE_WATCH(g_f.dut)
    end else begin : g_release_s
        `CAPTURE_RELEASE_WATCH(g_s.dut)
    end

`undef CAPTURE_RELEASE_WATCH

    // Reset clk_cap while the output reader reads results, several times at
    // shifted phases, so that its reads, which it repeats after each abort,
    // wait at the releases.
    task automatic scenario_release_cap();
        int waiting [0:RELEASE_CYCLES-1];
        int openings;

        wait_frames(cameras, 1);
        for (int i = 0; i < 6; i++) begin
            wait (reader_waiting != 4'h0 || finished);
            #(i * 370 * NS);
            reset_domain(RESET_CAP, 5 * US);

            // The frame whose results were going out finishes after the
            // release with its own sequence number, while the frame cut by
            // the reset takes none. Count sequence numbers afresh from the
            // next frame sent.
            wait (u_checker.open_camera < 0 || finished);
            for (int k = 0; k < 4; k++)
                u_checker.sequence_restart(k);
            wait_frames(cameras, 1);
        end
        openings = 0;
        for (int c = 0; c < RELEASE_CYCLES; c++)
            waiting[c] = 0;
        for (int d = 0; d < 4; d++) begin
            openings += release_openings[d];
            for (int c = 0; c < RELEASE_CYCLES; c++)
                waiting[c] += release_offers[d][c];
        end
        `NOTE($sformatf("%0d I/O block openings, a read waiting in cycle 0 to 3 of them: %0d, %0d, %0d, %0d",
                        openings, waiting[0], waiting[1], waiting[2], waiting[3]));
        `CHECK(waiting[0] > 0 && waiting[1] > 0 && waiting[2] > 0 && waiting[3] > 0,
               "no read waited in some of the first four cycles after an opening");
        `CHECK(release_early_reads == 0 && release_opening_takes == 0,
               $sformatf("%0d reads sent before a training passed, %0d commands taken in an opening cycle",
                         release_early_reads, release_opening_takes));
        wait_frames(cameras, frames_wanted);
    endtask

    // F pair: spoil a pattern byte of device 0 at the fourth verify read of
    // a start-up try, plant an expiry of the pair's timer, and note when
    // each device of the pair next starts a training
    bit     pair_fault_armed;
    int     pair_faults_planted;
    bit     pair_timer_plant;
    bit     pair_watch;
    longint pair_start_time [0:1];

    // State 5 is TRAIN_VERIFY. Verilator cannot take the enum item through
    // this hierarchy, so the value is written out.
    if (VARIANT == "F") begin : g_pair_f
        always @(posedge g_f.dut.clk_mem) begin
            if (pair_fault_armed && g_f.dut.memory[0].unit.controller.train_issue
                && g_f.dut.memory[0].unit.controller.train_state == 3'd5
                && g_f.dut.memory[0].unit.controller.verify_issued == 3'd3) begin
                hram_mem[0][23'h7FFFFF] = ~hram_mem[0][23'h7FFFFF];
                pair_fault_armed = 1'b0;
                pair_faults_planted++;
            end
            if (pair_watch && g_f.dut.memory[0].unit.controller.train_start && pair_start_time[0] < 0)
                pair_start_time[0] = $time;
            if (pair_watch && g_f.dut.memory[1].unit.controller.train_start && pair_start_time[1] < 0)
                pair_start_time[1] = $time;
        end

        // one tick before the limit, so that the next tick expires the timer
        always @(posedge pair_timer_plant) begin
            force g_f.dut.pacer.elapsed[0] = 17'(g_f.dut.pacer.LIMIT_US - 1);
            #(1 * NS);
            release g_f.dut.pacer.elapsed[0];
            pair_timer_plant = 1'b0;
        end
    end

    // Review row T2: in F, device 0 fails its first start-up try after a
    // clk_cap reset while camera 0's link is down, camera 0 rejoins, and
    // the pair's timer runs out at the start of an input row, with rows
    // spaced as at full size. Both devices must train together and the
    // frame must be written whole.
    task automatic scenario_pair_train();
        logic [31:0] value;
        logic [31:0] faults_before;
        logic [31:0] captured_before;
        int          overflows_before;
        int          frames_before;
        int          normal_blank;
        longint      planted;

        if (!need_probes())
            return;
        `CHECK(VARIANT == "F" && control_value[1] && cameras[0], "scenario pair_train needs variant F, stripe and camera 0");
        write_register(LINK_LIMIT, 20000);
        wait_frames(cameras, 1);

        // camera 0's link goes down, and clk_cap is reset with device 0's
        // first try set to fail
        cam_drop_ps[0] = 0;
        cam_drop_line[0] = cam_height[0] / 2;
        wait (cam_dropped[0] || finished);
        add_restart(0, cam_drop_time[0]);
        read_register(CAPTURE_FAULTS, faults_before);
        pair_fault_armed = 1'b1;
        reset_domain(RESET_CAP, 5 * US);
        wait ((port_rules_pkg::capture_up[0] && port_rules_pkg::capture_up[1]) || finished);
        read_register(CAPTURE_FAULTS, value);
        `NOTE($sformatf("start-up trainings after the clk_cap release: device 0 passed %0.2f us after device 1, %0d try failed",
                        (port_rules_pkg::capture_up_rise[0] - port_rules_pkg::capture_up_rise[1]) / 1.0e6,
                        value - faults_before));
        `CHECK(pair_faults_planted == 1 && value - faults_before == 1
               && port_rules_pkg::capture_up_rise[0] - port_rules_pkg::capture_up_rise[1] > 50 * US,
               $sformatf("device 0's first start-up try: %0d planted, CAPTURE_FAULTS[0] rose by %0d, passed %0.2f us after device 1",
                         pair_faults_planted, value - faults_before,
                         (port_rules_pkg::capture_up_rise[0] - port_rules_pkg::capture_up_rise[1]) / 1.0e6));

        // camera 0 rejoins; space its rows 125 us apart from row 40 of its
        // next frame on
        cam_drop_release[0] = 1'b1;
        wait (!cam_dropped[0] || finished);
        add_restart(0, cam_resume_time[0]);
        frames_before = cam_frames[0];
        wait (cam_frames[0] > frames_before || finished);
        repeat (40) @(posedge cam_hsync[0]);
        normal_blank = cam_h_blank[0];
        cam_h_blank[0] = int'(125.0e6 / cam_period_ps[0]) - cam_width[0] + 1;
        @(posedge cam_hsync[0]);
        @(posedge cam_hsync[0]);

        // the pair's timer runs out at the start of a row
        overflows_before = port_rules_pkg::overflows[0];
        read_register(CAPTURED, captured_before);
        pair_start_time = '{-1, -1};
        pair_watch = 1'b1;
        planted = $time;
        pair_timer_plant = 1'b1;
        wait (cam_frames[0] > frames_before + 1 || finished);
        cam_h_blank[0] = normal_blank;
        pair_watch = 1'b0;
        `NOTE($sformatf("pair timer run out at a row start: devices 0 and 1 started training %0d and %0d ns later",
                        (pair_start_time[0] - planted) / NS, (pair_start_time[1] - planted) / NS));
        `CHECK(pair_start_time[0] >= planted && pair_start_time[1] >= planted
               && pair_start_time[0] - planted < 2 * US && pair_start_time[1] - planted < 2 * US
               && (pair_start_time[0] > pair_start_time[1] ? pair_start_time[0] - pair_start_time[1]
                                                           : pair_start_time[1] - pair_start_time[0]) <= 1 * US,
               $sformatf("pair trainings started %0d and %0d ns after the timer ran out",
                         (pair_start_time[0] - planted) / NS, (pair_start_time[1] - planted) / NS));
        #(10 * US);
        read_register(CAPTURED, value);
        `NOTE($sformatf("camera 0: %0d frame buffer overflows during the frame, CAPTURED rose by %0d",
                        port_rules_pkg::overflows[0] - overflows_before, value - captured_before));
        `CHECK(port_rules_pkg::overflows[0] == overflows_before && value - captured_before == 1,
               $sformatf("camera 0's frame with the pair training: %0d overflows, CAPTURED rose by %0d",
                         port_rules_pkg::overflows[0] - overflows_before, value - captured_before));
        wait_frames(cameras, frames_wanted);
    endtask

    function automatic bit capture_scenario_known(string name);
        return name == "release_cap" || name == "pair_train";
    endfunction

    task automatic run_capture_scenario();
        if (scenario == "release_cap")
            scenario_release_cap();
        else if (scenario == "pair_train")
            scenario_pair_train();
    endtask

// HyperRAM read-capture sweep

`timescale 1ps / 1ps

`include "tb_macros.svh"

module tb_mem;

    import tb_pkg::*;

    localparam int PORT = 3;

    // IDDRX1F setup and hold (Trellis, speed grade 8)
    localparam int IDDR_SETUP_PS = 305;
    localparam int IDDR_HOLD_PS  = 197;

    // clk_mem at 100 MHz and clk_cap at 200 MHz from one process, so that their common rising
    // edges fall in the same time step whatever the duty of clk_cap
    logic clk_mem;
    logic clk_cap;
    real  duty = 0.5;

    initial begin
        clk_mem = 1'b0;
        clk_cap = 1'b0;
        #(100 * NS);
        forever begin
            clk_cap = 1'b1;
            clk_mem = 1'b1;
            #(duty * 5000.0);
            clk_cap = 1'b0;
            #(5000.0 - duty * 5000.0);
            clk_cap = 1'b1;
            clk_mem = 1'b0;
            #(duty * 5000.0);
            clk_cap = 1'b0;
            #(5000.0 - duty * 5000.0);
        end
    end

    // burst port 3, the others idle
    logic             mem_reset_request;
    logic             cap_reset_request;
    logic             device_ready;
    logic             drain_request;
    logic             parked;
    logic [3:0]       cmd_valid;
    logic [3:0]       cmd_ready;
    logic [3:0]       cmd_write;
    logic [3:0][22:0] cmd_addr;
    logic [3:0][6:0]  cmd_len;
    logic [3:0][15:0] wr_data;
    logic [3:0][1:0]  wr_strb;
    logic [3:0]       wr_ready;
    logic [3:0]       rd_valid;
    logic [15:0]      rd_data;
    logic [3:0]       resp_valid;
    logic [3:0]       resp_abort;
    logic             train_request;
    logic             train_start;
    logic [31:0]      capture_state;
    logic             capture_fault;
    wire              hr_cs_n;
    wire              hr_ck;
    wire              hr_ck_n;
    wire              hr_rwds;
    wire  [7:0]       hr_dq;
    logic             hr_reset_n;

    hram_unit dut (
        .clk_mem          (clk_mem),
        .clk_cap          (clk_cap),
        .mem_reset_request(mem_reset_request),
        .cap_reset_request(cap_reset_request),
        .device_ready     (device_ready),
        .drain_request    (drain_request),
        .parked           (parked),
        .port_open        (4'hF),
        .cmd_valid        (cmd_valid),
        .cmd_ready        (cmd_ready),
        .cmd_write        (cmd_write),
        .cmd_addr         (cmd_addr),
        .cmd_len          (cmd_len),
        .wr_data          (wr_data),
        .wr_strb          (wr_strb),
        .wr_ready         (wr_ready),
        .rd_valid         (rd_valid),
        .rd_data          (rd_data),
        .resp_valid       (resp_valid),
        .resp_abort       (resp_abort),
        .train_request    (train_request),
        .train_start      (train_start),
        .capture_state    (capture_state),
        .capture_fault    (capture_fault),
        .hr_cs_n          (hr_cs_n),
        .hr_ck            (hr_ck),
        .hr_ck_n          (hr_ck_n),
        .hr_rwds          (hr_rwds),
        .hr_dq            (hr_dq)
    );

    hyperram_model #(.INDEX(0)) device (
        .cs_n   (hr_cs_n),
        .ck     (hr_ck),
        .ck_n   (hr_ck_n),
        .rwds   (hr_rwds),
        .dq     (hr_dq),
        .reset_n(hr_reset_n)
    );

    // Training monitor: the pass map of every sweep, the trainings' length
    // and the capture faults
    bit          pass_map [0:1][0:31];
    int          sweep_results;
    int          faults;
    longint      train_began;
    longint      train_longest;
    int          trainings_seen;

    always @(posedge clk_mem) begin
        if (dut.controller.result_valid
            && (dut.controller.train_state == dut.controller.TRAIN_SWEEP
                || dut.controller.train_state == dut.controller.TRAIN_CHOOSE)) begin
            pass_map[dut.controller.check_edge][dut.controller.check_code / 4] = dut.controller.result_pass;
            sweep_results++;
        end
        if (capture_fault)
            faults++;
        if (train_start) begin
            train_began = $time;
            sweep_results = 0;
            trainings_seen++;
        end
    end

    always @(negedge dut.controller.training)
        if ($time - train_began > train_longest)
            train_longest = $time - train_began;

    // Setup and hold of every sample that becomes a byte, at the sampling
    // cells: time from the last change of the nine delayed inputs to the
    // kept edge, and from that edge to the next change.
    longint edge_time [0:15];
    longint edge_setup [0:15];
    longint edge_hold [0:15];
    int     cycle;
    longint last_change;
    int     changed_since;
    longint worst_setup;
    longint worst_hold;
    bit     measure;

    always @(dut.io.dq_delayed or dut.io.rwds_delayed) begin
        for (int k = changed_since; k != (cycle + 1) % 16; k = (k + 1) % 16)
            if (edge_hold[k] < 0)
                edge_hold[k] = $time - edge_time[k];
        changed_since = (cycle + 1) % 16;
        last_change = $time;
    end

    always @(posedge clk_cap) begin
        cycle = (cycle + 1) % 16;
        if (!dut.io.sample_edge)
            record_edge();
    end

    always @(negedge clk_cap)
        if (dut.io.sample_edge)
            record_edge();

    function automatic void record_edge();
        edge_time[cycle] = $time;
        edge_setup[cycle] = $time - last_change;
        edge_hold[cycle] = -1;
    endfunction

    // the byte taken now was sampled two cycles ago
    always @(posedge clk_cap) begin
        if (measure && dut.io.take_byte) begin
            int k;
            k = (cycle + 14) % 16;
            if (edge_setup[k] < worst_setup)
                worst_setup = edge_setup[k];
            if (edge_hold[k] >= 0 && edge_hold[k] < worst_hold)
                worst_hold = edge_hold[k];
        end
    end

    // the training rule, written again from the interface timing document
    function automatic void reference_choice(output bit found, output bit edge_out, output int code, output int run);
        int best_run;
        found = 1'b0;
        best_run = -1;
        for (int e = 0; e < 2; e++) begin
            int start;
            start = -1;
            for (int i = 0; i <= 32; i++) begin
                bit ok;
                ok = i < 32 ? pass_map[e][i] : 1'b0;
                if (ok && start < 0)
                    start = i;
                else if (!ok && start >= 0) begin
                    if (4 * (i - 1 - start) > best_run) begin
                        best_run = 4 * (i - 1 - start);
                        edge_out = e[0];
                        code = 2 * (start + i - 1);
                    end
                    start = -1;
                end
            end
        end
        run = best_run;
        found = best_run >= 40;
    endfunction

    // burst data, as 16-bit words from the word holding the first byte
    logic [15:0] words [0:64];
    logic [1:0]  strobes [0:64];
    logic [15:0] read_words [0:64];
    int          word_count;
    int          write_index;
    int          read_index;
    int          timeouts;
    bit          read_cut;

    always_comb begin
        wr_data = '0;
        wr_strb = '0;
        wr_data[0] = 16'hCA3E;
        wr_strb[0] = 2'b11;
        wr_data[PORT] = words[write_index];
        wr_strb[PORT] = strobes[write_index];
    end

    always @(posedge clk_mem) begin
        if (wr_ready[PORT])
            write_index <= write_index + 1;
        if (rd_valid[PORT]) begin
            read_words[read_index] <= rd_data;
            read_index <= read_index + 1;
        end
    end

    // Camera-like writes on port 0, with the next one always waiting
    bit          camera_stream;
    logic [22:0] camera_address = 23'h020000;

    always @(negedge clk_mem) begin
        cmd_valid[0] = camera_stream;
        cmd_write[0] = 1'b1;
        cmd_addr[0] = camera_address;
        cmd_len[0] = 7'd127;
    end

    always @(posedge clk_mem)
        if (cmd_valid[0] && cmd_ready[0])
            camera_address <= camera_address == 23'h03FF80 ? 23'h020000 : camera_address + 23'd128;

    // Spoil the last pattern byte in the device as the fourth verify read of
    // a try is issued, so that every try fails at its longest. The next
    // pattern write puts the byte back.
    bit verify_fault;
    int planted_faults;

    always @(posedge clk_mem)
        if (verify_fault && dut.controller.train_issue && dut.controller.train_state == dut.controller.TRAIN_VERIFY
            && dut.controller.verify_issued == 3'd3) begin
            hram_mem[0][23'h7FFFFF] = ~hram_mem[0][23'h7FFFFF];
            planted_faults++;
        end

    // Start-up tries after a release: its time, each pattern write and each
    // failed try's end, with the camera bursts counted up to each of them
    bit     tries_armed;
    bit     release_seen;
    longint release_time;
    int     camera_bursts;
    int     pattern_writes;
    int     tries_ended;
    int     bursts_at_write [0:3];
    int     bursts_at_end [0:3];
    longint try_end [0:3];

    always @(posedge clk_mem) begin
        if (tries_armed) begin
            if (!release_seen && dut.controller.io_open) begin
                release_seen = 1'b1;
                release_time = $time;
            end
            if (dut.controller.accept && dut.controller.grant == 2'd0 && !dut.controller.capture_down)
                camera_bursts++;
            if (dut.controller.train_issue && dut.controller.train_state == dut.controller.TRAIN_WRITE
                && pattern_writes < 4) begin
                bursts_at_write[pattern_writes] = camera_bursts;
                pattern_writes++;
            end
            if (capture_fault && tries_ended < 4) begin
                bursts_at_end[tries_ended] = camera_bursts;
                try_end[tries_ended] = $time;
                tries_ended++;
            end
        end
    end

    // The engine crossing ends a read after the words that its response
    // counts, so no port may get a read word in the cycle of its response.
    int responses_seen;
    int word_with_response;

    always @(posedge clk_mem) begin
        for (int p = 0; p < 4; p++)
            if (resp_valid[p]) begin
                responses_seen++;
                if (rd_valid[p]) begin
                    word_with_response++;
                    if (word_with_response <= 4)
                        `FAIL($sformatf("port %0d: a read word and a response in one cycle", p));
                end
            end
    end

    // Port reads around a clk_cap release: when each was taken, and whether
    // one reached the bus before a training had passed
    longint io_open_rise;
    longint capture_up_rise;
    longint port_taken_time;
    bit     port_taken_open;
    int     early_reads;

    always @(posedge clk_mem) begin
        if (dut.controller.io_open && !dut.controller.io_open_last)
            io_open_rise = $time;
        if (dut.controller.accept && dut.controller.grant == 2'(PORT)) begin
            port_taken_time = $time;
            port_taken_open = dut.controller.io_open;
        end
        if (dut.controller.state == dut.controller.PLAN && !dut.controller.train_transfer && !dut.controller.write
            && !dut.controller.refuse && !dut.controller.capture_up && !dut.controller.capture_down) begin
            early_reads++;
            `FAIL($sformatf("port %0d read sent to the bus before a training passed", dut.controller.port));
        end
    end

    always @(posedge capture_state[16])
        capture_up_rise = $time;

    // run one burst through port 3, returning the abort bit
    int response_limit = 2000;

    task automatic burst(input bit write, input int address, input int length, output bit aborted);
        int cycles;

        word_count = ((address + length - 1) >> 1) - (address >> 1) + 1;
        write_index = 0;
        read_index = 0;
        @(negedge clk_mem);
        cmd_valid[PORT] = 1'b1;
        cmd_write[PORT] = write;
        cmd_addr[PORT] = 23'(address);
        cmd_len[PORT] = 7'(length - 1);
        do @(posedge clk_mem); while (!cmd_ready[PORT]);
        @(negedge clk_mem);
        cmd_valid[PORT] = 1'b0;
        cycles = 0;
        while (!resp_valid[PORT] && cycles < response_limit) begin
            @(posedge clk_mem);
            cycles++;
        end
        aborted = resp_abort[PORT];
        if (cycles >= response_limit) begin
            timeouts++;
            aborted = 1'b1;
        end
        @(negedge clk_mem);
    endtask

    // write a burst of random bytes with random byte enables and compare the device
    task automatic check_write(input int address, input int length);
        bit aborted;
        byte unsigned expected [0:127];
        int errors;
        int first;

        first = address & ~1;
        for (int i = 0; i < 128; i++)
            expected[i] = hram_mem[0][first + i];
        for (int w = 0; w < 65; w++) begin
            words[w] = 16'($urandom);
            strobes[w] = 2'($urandom);
        end
        for (int w = 0; w < word_count_of(address, length); w++) begin
            for (int b = 0; b < 2; b++) begin
                int at;
                at = first + 2 * w + b;
                if (at < address || at >= address + length)
                    strobes[w][b] = 1'b0;
                if (strobes[w][b])
                    expected[at - first] = words[w][8 * b +: 8];
            end
        end
        burst(1'b1, address, length, aborted);
        errors = 0;
        for (int i = 0; i < 128 && first + i < ((address + length + 127) & ~127); i++)
            if (hram_mem[0][first + i] != expected[i])
                errors++;
        `CHECK(!aborted && errors == 0,
               $sformatf("write of %0d bytes at 0x%06x: %0d bytes wrong, abort %0d", length, address, errors, aborted));
    endtask

    function automatic int word_count_of(int address, int length);
        return ((address + length - 1) >> 1) - (address >> 1) + 1;
    endfunction

    // read a burst and compare every requested byte with the device array
    task automatic check_read(input int address, input int length, output int errors);
        bit aborted;
        int first;

        first = address & ~1;
        burst(1'b0, address, length, aborted);
        errors = 0;
        read_cut = aborted || read_index != word_count_of(address, length);
        if (read_cut) begin
            errors = length;
            return;
        end
        for (int i = address; i < address + length; i++)
            if (read_words[(i - first) >> 1][8 * ((i - first) & 1) +: 8] != hram_mem[0][i])
                errors++;
    endtask

    // ask for a training and wait for its end, then apply the rule to its sweep
    task automatic train(output bit found, output bit edge_out, output int code, output int run);
        int cycles;
        int count_before;

        count_before = trainings_seen;
        @(negedge clk_mem);
        train_request = 1'b1;
        @(negedge clk_mem);
        train_request = 1'b0;
        cycles = 0;
        while ((trainings_seen == count_before || dut.controller.training) && cycles < 20000) begin
            @(posedge clk_mem);
            cycles++;
        end
        if (cycles >= 20000)
            `FAIL("training did not end within 200 us");
        if (sweep_results != 64)
            `FAIL($sformatf("sweep gave %0d results, expected 64", sweep_results));
        reference_choice(found, edge_out, code, run);
        @(negedge clk_mem);
    endtask

    // ask for a training and wait until the controller is done with it
    task automatic request_training(output longint took);
        longint began;
        int cycles;
        int count_before;

        count_before = trainings_seen;
        began = $time;
        @(negedge clk_mem);
        train_request = 1'b1;
        @(negedge clk_mem);
        train_request = 1'b0;
        cycles = 0;
        while ((trainings_seen == count_before || dut.controller.training) && cycles < 60000) begin
            @(posedge clk_mem);
            cycles++;
        end
        took = $time - began;
        if (cycles >= 60000)
            `FAIL("training did not end within 600 us");
        repeat (4) @(posedge clk_mem);
    endtask

    // step of the training in progress, -1 outside a training
    localparam string STEP_NAMES [6] = '{"pattern write", "sweep", "choose", "set", "verify", "restore"};

    function automatic int training_step();
        if (!dut.controller.training)
            return -1;
        if (dut.controller.train_state == dut.controller.TRAIN_WRITE)
            return 0;
        if (dut.controller.train_state == dut.controller.TRAIN_SWEEP)
            return 1;
        if (dut.controller.train_state == dut.controller.TRAIN_CHOOSE)
            return 2;
        if (dut.controller.train_state == dut.controller.TRAIN_VERIFY)
            return dut.controller.mover_busy ? 3 : 4;
        if (dut.controller.train_state == dut.controller.TRAIN_RESTORE)
            return 5;
        return -1;
    endfunction

    // camera bursts taken, for the resets during a training
    int camera_taken;

    always @(posedge clk_mem)
        if (dut.controller.accept && dut.controller.grant == 2'd0)
            camera_taken++;

    int mem_resets;

    // Reset clk_mem or clk_cap once a training has reached a step, through a
    // drain as the reset controller does it, with the camera writing. The
    // start-up training after the release must pass, with the camera's
    // writes taken between its transfers and a read offered at the release
    // waiting for it.
    task automatic reset_in_step(input bit in_service, input bit clock_mem, input int step);
        string  what;
        int     reached;
        int     asserted_in;
        bit     drained;
        int     errors_before;
        int     camera_before;
        int     errors;
        longint released;
        bit     aborted;

        what = $sformatf("%s reset in the %s of %s training", clock_mem ? "clk_mem" : "clk_cap", STEP_NAMES[step],
                         in_service ? "an in-service" : "a start-up");
        errors_before = hram_errors[0];
        camera_stream = 1'b1;
        if (step == 5)
            hram_tdss_ps[0] = 2200;
        if (in_service) begin
            @(negedge clk_mem);
            train_request = 1'b1;
            @(negedge clk_mem);
            train_request = 1'b0;
        end else begin
            cap_reset_request = 1'b1;
            #(200 * NS);
            cap_reset_request = 1'b0;
        end
        reached = 0;
        for (int i = 0; i < 40000 && !reached; i++) begin
            @(posedge clk_mem);
            reached = training_step() == step;
        end
        if (!reached) begin
            `FAIL($sformatf("%s: the step was not reached", what));
            camera_stream = 1'b0;
            return;
        end

        // drain, reset, release
        @(negedge clk_mem);
        drain_request = 1'b1;
        for (int i = 0; i < 400 && !parked; i++)
            @(posedge clk_mem);
        asserted_in = training_step();
        drained = parked;
        @(negedge clk_mem);
        if (clock_mem) begin
            mem_reset_request = 1'b1;
            mem_resets++;
        end else begin
            cap_reset_request = 1'b1;
        end
        #(1 * US);
        hram_tdss_ps[0] = 450;
        drain_request = 1'b0;
        @(negedge clk_mem);
        mem_reset_request = 1'b0;
        cap_reset_request = 1'b0;
        released = $time;
        camera_before = camera_taken;

        // a read offered at the release waits for the start-up training
        burst(1'b0, 32'h000100, 128, aborted);
        errors = 0;
        if (!aborted)
            for (int i = 0; i < 128; i++)
                if (read_words[i >> 1][8 * (i & 1) +: 8] != hram_mem[0][32'h000100 + i])
                    errors++;
        `NOTE($sformatf("%s: drain asked in the %s, reset asserted in the %s, training after the release passed in %0.2f us with %0d camera bursts, read at the release taken %0.2f us after it",
                        what, STEP_NAMES[step], asserted_in < 0 ? "pause before the next step" : STEP_NAMES[asserted_in],
                        (capture_up_rise - released) / 1.0e6, camera_taken - camera_before,
                        (port_taken_time - capture_up_rise) / 1.0e6));
        `CHECK(drained && capture_state[16] && !capture_state[18] && capture_up_rise > released
               && capture_up_rise - released <= 118600 * NS,
               $sformatf("%s: parked %0d, CAPTURE 0x%08x, training passed %0.2f us after the release", what, drained,
                         capture_state, (capture_up_rise - released) / 1.0e6));
        `CHECK(!aborted && errors == 0 && port_taken_time > capture_up_rise,
               $sformatf("%s: read offered at the release aborted %0d, %0d bytes wrong, taken %0.2f us after the training passed",
                         what, aborted, errors, (port_taken_time - capture_up_rise) / 1.0e6));
        `CHECK(camera_taken - camera_before >= 60 && hram_errors[0] == errors_before,
               $sformatf("%s: %0d camera bursts after the release, %0d protocol errors", what,
                         camera_taken - camera_before, hram_errors[0] - errors_before));
        camera_stream = 1'b0;
        repeat (200) @(posedge clk_mem);
    endtask

    initial begin
        int errors;
        int point_errors;
        int points;
        int failed_points;
        real duties [0:2];
        int tckd_from;
        int tckd_to;
        int tckd_step;
        int skews [0:2];
        int faults_before;
        int step_errors;
        int step_cut;
        int writes_before;
        longint took;
        logic [7:0] trainings_before;
        bit found;
        bit edge_ref;
        int code_ref;
        int run_ref;
        longint setup_min;
        longint hold_min;
        int shortest_run;
        logic [7:0] held_setting;

        duties[0] = 0.45;
        duties[1] = 0.50;
        duties[2] = 0.55;
        tckd_from = 1000;
        tckd_to = 7000;
        tckd_step = 100;
        skews[0] = 0;
        skews[1] = 300;
        skews[2] = -300;
        setup_min = 1000000;
        hold_min = 1000000;
        shortest_run = 127;
        void'($value$plusargs("tckd_step=%d", tckd_step));
        void'($value$plusargs("tckd_from=%d", tckd_from));
        void'($value$plusargs("tckd_to=%d", tckd_to));
        if ($test$plusargs("fail_fast"))
            fail_fast = 1'b1;

        cmd_valid = '0;
        drain_request = 1'b0;
        train_request = 1'b0;
        cmd_write = '0;
        cmd_addr = '0;
        cmd_len = '0;
        hr_reset_n = 1'b1;
        hram_powerup_ps[0] = 1 * US;
        for (int i = 0; i < 65536; i++)
            hram_mem[0][i] = 8'($urandom);

        // reset both domains, then let the device come up
        mem_reset_request = 1'b1;
        cap_reset_request = 1'b1;
        device_ready = 1'b0;
        #(200 * NS);
        mem_reset_request = 1'b0;
        cap_reset_request = 1'b0;
        #(1 * US);
        device_ready = 1'b1;

        // wait for the start-up training
        for (int i = 0; i < 20000 && !capture_state[16]; i++)
            @(posedge clk_mem);
        `CHECK(capture_state[16] && !capture_state[18],
               $sformatf("start-up training: CAPTURE 0x%08x after %0.1f us", capture_state, $time / 1.0e6));

        // writes at the nominal delay, whole blocks and partial ones
        `NOTE("write bursts");
        check_write(32'h000100, 128);
        check_write(32'h000203, 37);
        check_write(32'h000381, 126);
        check_write(32'h00047F, 1);

        // Train at every point of duty, tCKD and skew, then read. The skew
        // between DQ and RWDS takes three values across the points.
        points = 0;
        failed_points = 0;
        for (int d = 0; d < 3; d++) begin
            duty = duties[d];
            for (int tckd = tckd_from; tckd <= tckd_to; tckd += tckd_step) begin
                int skew;

                skew = skews[(tckd / tckd_step + d) % 3];
                hram_tckd_ps[0] = tckd;
                hram_skew_ps[0] = skew;
                train(found, edge_ref, code_ref, run_ref);
                point_errors = 0;
                if (!(capture_state[16] && !capture_state[17] && !capture_state[18])) begin
                    `FAIL($sformatf("duty %0.0f %%, tCKD %0.1f ns, skew %0d ps: training failed, CAPTURE 0x%08x",
                                    duty * 100.0, tckd / 1000.0, skew, capture_state));
                    point_errors++;
                end else if (!found || capture_state[7] != edge_ref || capture_state[6:0] != 7'(code_ref)
                             || capture_state[14:8] != 7'(run_ref)) begin
                    `FAIL($sformatf("duty %0.0f %%, tCKD %0.1f ns: chose edge %0d code %0d run %0d, the rule gives edge %0d code %0d run %0d",
                                    duty * 100.0, tckd / 1000.0, capture_state[7], capture_state[6:0], capture_state[14:8],
                                    edge_ref, code_ref, run_ref));
                    point_errors++;
                end
                worst_setup = 1000000;
                worst_hold = 1000000;
                measure = 1'b1;
                check_read(32'h000100, 128, errors);
                point_errors += errors;
                check_read(32'h000203, 37, errors);
                point_errors += errors;
                check_read(32'h000381, 126, errors);
                point_errors += errors;
                check_read(32'h008000 + 128 * (tckd / 100 % 64), 128, errors);
                point_errors += errors;
                measure = 1'b0;
                if (worst_setup < IDDR_SETUP_PS || worst_hold < IDDR_HOLD_PS) begin
                    `FAIL($sformatf("duty %0.0f %%, tCKD %0.1f ns: kept samples %0d ps after and %0d ps before a change at the cells",
                                    duty * 100.0, tckd / 1000.0, worst_setup, worst_hold));
                    point_errors++;
                end
                if (worst_setup < setup_min)
                    setup_min = worst_setup;
                if (worst_hold < hold_min)
                    hold_min = worst_hold;
                if (capture_state[14:8] < shortest_run)
                    shortest_run = capture_state[14:8];
                points++;
                if (point_errors != 0) begin
                    failed_points++;
                    `FAIL($sformatf("duty %0.0f %%, tCKD %0.1f ns, skew %0d ps: %0d errors", duty * 100.0, tckd / 1000.0, skew, point_errors));
                end else begin
                    checks_passed++;
                end
            end
            `NOTE($sformatf("duty %0.0f %% swept, tCKD %0.1f to %0.1f ns", duty * 100.0, tckd_from / 1000.0, tckd_to / 1000.0));
        end

        `NOTE($sformatf("kept samples at least %0d ps after and %0d ps before a change, shortest run %0d codes, longest training %0.1f us",
                        setup_min, hold_min, shortest_run, train_longest / 1.0e6));
        `CHECK(train_longest <= 70 * US, $sformatf("longest training %0.1f us, limit 70 us", train_longest / 1.0e6));
        `CHECK(faults == 0, $sformatf("%0d capture faults reported over %0d trainings", faults, trainings_seen));

        // Step the round trip by 0.5 ns after a training. From the trained
        // sample the reads stay exact. A step that puts the sample just past
        // the end of the DQ window, but before RWDS changes, gives wrong bytes
        // with every RWDS level right, so no read aborts and nothing counts.
        `NOTE("round-trip steps after a training");
        duty = 0.5;
        hram_tckd_ps[0] = 3000;
        hram_skew_ps[0] = 0;
        train(found, edge_ref, code_ref, run_ref);
        worst_setup = 1000000;
        worst_hold = 1000000;
        measure = 1'b1;
        check_read(32'h000100, 128, errors);
        measure = 1'b0;
        step_errors = 0;
        faults_before = faults;
        hram_tckd_ps[0] = 3500;
        for (int i = 0; i < 4; i++) begin
            check_read(32'h000100 + 128 * i, 128, errors);
            step_errors += errors;
        end
        `CHECK(step_errors == 0, $sformatf("0.5 ns step from the trained sample (%0d ps from the next change): %0d bytes wrong",
                                           worst_hold, step_errors));
        hram_tckd_ps[0] = 3000 - int'(worst_hold) - 250;
        step_errors = 0;
        step_cut = 0;
        for (int i = 0; i < 4; i++) begin
            check_read(32'h000100 + 128 * i, 128, errors);
            step_errors += errors;
            step_cut += read_cut;
        end
        `NOTE($sformatf("trained sample %0d ps from the next change, step of %0d ps past it: %0d bytes wrong, %0d reads cut short",
                        worst_hold, int'(worst_hold) + 250, step_errors, step_cut));
        `CHECK(step_errors > 0 && step_cut == 0 && faults == faults_before,
               $sformatf("step of %0d ps past the DQ window: %0d bytes wrong, %0d reads cut short, %0d capture faults",
                         int'(worst_hold) + 250, step_errors, step_cut, faults - faults_before));

        // A DQ skew that leaves a run shorter than 40 codes fails every
        // try. In service the old setting fails its read after each of
        // eight tries, and the device goes down.
        `NOTE("training with a planted DQ skew of 3.7 ns");
        duty = 0.5;
        hram_tckd_ps[0] = 3000;
        hram_skew_ps[0] = 3700;
        faults_before = faults;
        writes_before = hram_writes[0];
        request_training(took);
        `NOTE($sformatf("eight failed tries in service took %0.2f us", took / 1.0e6));
        `CHECK(capture_state[18] && faults == faults_before + 8 && hram_writes[0] - writes_before == 8
               && took <= 513 * US,
               $sformatf("in service: CAPTURE 0x%08x, %0d capture faults, %0d pattern writes, %0.2f us",
                         capture_state, faults - faults_before, hram_writes[0] - writes_before, took / 1.0e6));
        check_read(32'h000100, 128, errors);
        `CHECK(errors == 128, "a read from a device that is down ends with an abort");

        // A down device tries once on each request, on the pattern it still
        // holds, and a failed try is not counted again.
        `NOTE("requests while the device is down");
        faults_before = faults;
        writes_before = hram_writes[0];
        trainings_before = capture_state[31:24];
        request_training(took);
        `CHECK(capture_state[18] && faults == faults_before && hram_writes[0] == writes_before
               && capture_state[31:24] == trainings_before + 8'd1 && took <= 61 * US,
               $sformatf("failed try while down: CAPTURE 0x%08x, %0d capture faults, %0d writes, %0.2f us",
                         capture_state, faults - faults_before, hram_writes[0] - writes_before, took / 1.0e6));

        // without the skew the next try passes on the stored pattern
        hram_skew_ps[0] = 0;
        request_training(took);
        check_read(32'h000100, 128, errors);
        `CHECK(!capture_state[18] && capture_state[16] && faults == faults_before
               && hram_writes[0] == writes_before && errors == 0,
               $sformatf("rejoin: CAPTURE 0x%08x, %0d capture faults, %0d writes, %0d bytes wrong",
                         capture_state, faults - faults_before, hram_writes[0] - writes_before, errors));

        // A device whose pattern is gone stays down: spoil one stored byte,
        // take the device down and try again without the skew.
        `NOTE("down device whose pattern is gone");
        hram_skew_ps[0] = 3700;
        request_training(took);
        hram_skew_ps[0] = 0;
        hram_mem[0][23'h7FFFC0] = ~hram_mem[0][23'h7FFFC0];
        faults_before = faults;
        request_training(took);
        `CHECK(capture_state[18] && faults == faults_before,
               $sformatf("pattern gone: CAPTURE 0x%08x, %0d capture faults", capture_state, faults - faults_before));
        hram_mem[0][23'h7FFFC0] = ~hram_mem[0][23'h7FFFC0];
        hram_skew_ps[0] = 3700;
        faults_before = faults;

        // after a clk_cap reset the start-up training tries three times
        writes_before = hram_writes[0];
        cap_reset_request = 1'b1;
        #(200 * NS);
        cap_reset_request = 1'b0;
        #(1 * US);
        for (int i = 0; i < 50000 && !capture_state[18]; i++)
            @(posedge clk_mem);
        repeat (4) @(posedge clk_mem);
        `CHECK(capture_state[18] && hram_writes[0] - writes_before == 3 && faults == faults_before + 3,
               $sformatf("start-up: CAPTURE 0x%08x, %0d pattern writes, %0d capture faults",
                         capture_state, hram_writes[0] - writes_before, faults - faults_before));

        // without the skew the next start-up training passes
        hram_skew_ps[0] = 0;
        cap_reset_request = 1'b1;
        #(200 * NS);
        cap_reset_request = 1'b0;
        #(1 * US);
        for (int i = 0; i < 20000 && !capture_state[16]; i++)
            @(posedge clk_mem);
        check_read(32'h000100, 128, errors);
        `CHECK(capture_state[16] && !capture_state[18] && errors == 0,
               $sformatf("after the skew: CAPTURE 0x%08x, %0d bytes wrong", capture_state, errors));

        // Reset clk_cap again during the start-up training that follows a
        // release, after a drain as the reset controller does it. Until a
        // training passes, a camera write offered during the hold waits, and
        // at the release it may go ahead of the pattern write. Three tries
        // that fail at their last verify read then take the most camera
        // bursts and the longest time.
        `NOTE("clk_cap reset during a start-up training, camera write waiting, three failed tries");
        cap_reset_request = 1'b1;
        #(200 * NS);
        cap_reset_request = 1'b0;
        for (int i = 0; i < 20000 && !(dut.controller.training && dut.controller.train_state == dut.controller.TRAIN_SWEEP); i++)
            @(posedge clk_mem);
        #(10 * US);
        drain_request = 1'b1;
        for (int i = 0; i < 200 && !parked; i++)
            @(posedge clk_mem);
        cap_reset_request = 1'b1;
        #(1 * US);
        `CHECK(parked && !capture_state[16] && !capture_state[18],
               $sformatf("clk_cap reset during the start-up training: parked %0d, CAPTURE 0x%08x", parked, capture_state));
        faults_before = faults;
        camera_stream = 1'b1;
        verify_fault = 1'b1;
        tries_armed = 1'b1;
        #(5 * US);
        `CHECK(camera_bursts == 0 && dut.controller.slice_cmd_valid[0],
               $sformatf("camera write during the hold: %0d taken, waiting %0d", camera_bursts,
                         dut.controller.slice_cmd_valid[0]));
        cap_reset_request = 1'b0;
        drain_request = 1'b0;
        for (int i = 0; i < 60000 && !capture_state[18]; i++)
            @(posedge clk_mem);
        camera_stream = 1'b0;
        verify_fault = 1'b0;
        repeat (4) @(posedge clk_mem);
        tries_armed = 1'b0;
        `CHECK(capture_state[18] && tries_ended == 3 && pattern_writes == 3 && planted_faults == 3
               && faults == faults_before + 3,
               $sformatf("three failed tries: CAPTURE 0x%08x, %0d tries ended, %0d pattern writes, %0d planted, %0d capture faults",
                         capture_state, tries_ended, pattern_writes, planted_faults, faults - faults_before));
        for (int t = 0; t < 3 && t < tries_ended; t++) begin
            longint began;
            int before_write;
            int in_try;

            began = t == 0 ? release_time : try_end[t - 1];
            before_write = bursts_at_write[t] - (t == 0 ? 0 : bursts_at_end[t - 1]);
            in_try = bursts_at_end[t] - (t == 0 ? 0 : bursts_at_end[t - 1]);
            `NOTE($sformatf("try %0d: %0.2f us, %0d camera bursts before its pattern write, %0d in all",
                            t + 1, (try_end[t] - began) / 1.0e6, before_write, in_try));
            `CHECK(try_end[t] - began <= 118600 * NS,
                   $sformatf("try %0d took %0.2f us, limit 118.6 us", t + 1, (try_end[t] - began) / 1.0e6));
            `CHECK(in_try == (t == 0 ? 70 : 69) && before_write == (t == 0 ? 1 : 0),
                   $sformatf("try %0d: %0d camera bursts before its pattern write and %0d in all, expected %0d and %0d",
                             t + 1, before_write, in_try, t == 0 ? 1 : 0, t == 0 ? 70 : 69));
        end
        if (tries_ended == 3) begin
            `NOTE($sformatf("three tries: %0.2f us from the release, %0d camera bursts",
                            (try_end[2] - release_time) / 1.0e6, bursts_at_end[2]));
            `CHECK(try_end[2] - release_time <= 354100 * NS,
                   $sformatf("three tries took %0.2f us, limit 354.1 us", (try_end[2] - release_time) / 1.0e6));
        end

        // the next start-up training passes again
        cap_reset_request = 1'b1;
        #(200 * NS);
        cap_reset_request = 1'b0;
        #(1 * US);
        for (int i = 0; i < 20000 && !capture_state[16]; i++)
            @(posedge clk_mem);
        check_read(32'h000100, 128, errors);
        `CHECK(capture_state[16] && !capture_state[18] && errors == 0,
               $sformatf("after the failed tries: CAPTURE 0x%08x, %0d bytes wrong", capture_state, errors));

        // Offer a read in each of the first cycles after a clk_cap release
        // that follows a passing training. It is either taken while the I/O
        // block is still in reset and aborted, or waits for the start-up
        // training and reads exactly.
        `NOTE("reads offered in the cycles after a clk_cap release");
        response_limit = 20000;
        for (int offset = -4; offset < 12; offset++) begin
            longint released;
            longint offered;
            bit aborted;

            @(negedge clk_mem);
            cap_reset_request = 1'b1;
            #(300 * NS);
            @(negedge clk_mem);
            port_taken_time = 0;
            fork
                begin
                    repeat (offset < 0 ? -offset : 0) @(negedge clk_mem);
                    cap_reset_request = 1'b0;
                    released = $time;
                end
                begin
                    repeat (offset > 0 ? offset : 0) @(negedge clk_mem);
                    offered = $time + 10 * NS;
                    burst(1'b0, 32'h000100, 128, aborted);
                end
            join
            for (int i = 0; i < 20000 && capture_up_rise < released; i++)
                @(posedge clk_mem);
            errors = 0;
            if (!aborted)
                for (int i = 0; i < 128; i++)
                    if (read_words[i >> 1][8 * (i & 1) +: 8] != hram_mem[0][32'h000100 + i])
                        errors++;
            `NOTE($sformatf("read offered %0d ns from the release and %0d ns from the I/O block's opening: taken at %0d ns, %s",
                            (offered - released) / NS, (offered - io_open_rise) / NS, (port_taken_time - released) / NS,
                            aborted ? "aborted" : $sformatf("%0d bytes wrong", errors)));
            if (aborted)
                `CHECK(!port_taken_open && port_taken_time < io_open_rise && capture_up_rise > released,
                       $sformatf("read offered %0d ns from the release: aborted, taken %0d ns from the I/O block's opening",
                                 (offered - released) / NS, (port_taken_time - io_open_rise) / NS));
            else
                `CHECK(errors == 0 && port_taken_time > capture_up_rise && capture_up_rise > io_open_rise
                       && io_open_rise > released,
                       $sformatf("read offered %0d ns from the release: %0d bytes wrong, taken %0d ns after the training passed",
                                 (offered - released) / NS, errors, (port_taken_time - capture_up_rise) / NS));
        end
        response_limit = 2000;
        `CHECK(early_reads == 0, $sformatf("%0d port reads sent to the bus before a training passed", early_reads));

        // An in-service training that fails while the previous setting still
        // reads. The cells' CFLAG is held high, so every try fails however
        // often the training is tried, and the restored setting still reads.
        `NOTE("in-service trainings that fail while the previous setting reads, CFLAG held high");
        duty = 0.5;
        hram_tckd_ps[0] = 3000;
        hram_skew_ps[0] = 0;
        request_training(took);
        held_setting = capture_state[7:0];
        force dut.io.delay_flag = 1'b1;
        for (int t = 0; t < 2; t++) begin
            faults_before = faults;
            request_training(took);
            check_read(32'h000100, 128, errors);
            `CHECK(capture_state[16] && capture_state[17] && !capture_state[18] && capture_state[7:0] == held_setting
                   && errors == 0 && faults > faults_before,
                   $sformatf("failed training %0d in service: CAPTURE 0x%08x, setting 0x%02x before, %0d bytes wrong, %0d capture faults",
                             t + 1, capture_state, held_setting, errors, faults - faults_before));
        end
        release dut.io.delay_flag;
        request_training(took);
        `CHECK(capture_state[16] && !capture_state[17] && !capture_state[18],
               $sformatf("next training with CFLAG released: CAPTURE 0x%08x", capture_state));

        // Put the trained sample 0.49 ns before the next change at the cells,
        // the budget's worst distance at 20 ps, and step the round trip by
        // 0.5 ns toward it. DQ goes wrong with RWDS still right, so the reads
        // return wrong bytes without a marker error or a capture fault.
        `NOTE("0.5 ns step from a sample 0.49 ns inside the window");
        worst_setup = 1000000;
        worst_hold = 1000000;
        measure = 1'b1;
        check_read(32'h000100, 128, errors);
        measure = 1'b0;
        hram_tckd_ps[0] = 3000 - (int'(worst_hold) - 490);
        worst_setup = 1000000;
        worst_hold = 1000000;
        measure = 1'b1;
        check_read(32'h000100, 128, errors);
        measure = 1'b0;
        `CHECK(errors == 0 && worst_hold >= 480 && worst_hold <= 500,
               $sformatf("sample %0d ps before the next change: %0d bytes wrong", worst_hold, errors));
        faults_before = faults;
        hram_tckd_ps[0] -= 500;
        step_errors = 0;
        step_cut = 0;
        for (int i = 0; i < 4; i++) begin
            check_read(32'h000100 + 128 * i, 128, errors);
            step_errors += errors;
            step_cut += read_cut;
        end
        `NOTE($sformatf("0.5 ns step from %0d ps: %0d of 512 bytes wrong, %0d reads cut short, %0d capture faults",
                        worst_hold, step_errors, step_cut, faults - faults_before));
        `CHECK(step_errors > 0 && step_cut == 0 && faults == faults_before,
               $sformatf("0.5 ns step from %0d ps: %0d bytes wrong, %0d reads cut short, %0d capture faults",
                         worst_hold, step_errors, step_cut, faults - faults_before));
        hram_tckd_ps[0] = 3000;
        request_training(took);

        // resets in every step of a start-up and of an in-service training
        `NOTE("resets of clk_mem and clk_cap in every step of a training, camera writing");
        response_limit = 40000;
        for (int in_service = 0; in_service < 2; in_service++)
            for (int step = 0; step < (in_service ? 6 : 5); step++)
                for (int clock_mem = 0; clock_mem < 2; clock_mem++)
                    reset_in_step(in_service[0], clock_mem[0], step);
        response_limit = 2000;

        `NOTE($sformatf("%0d sweep points, %0d with wrong bytes, %0d bursts timed out", points, failed_points, timeouts));
        `NOTE(device.summary());
        `CHECK(word_with_response == 0, $sformatf("%0d of %0d responses came with a read word",
                                                  word_with_response, responses_seen));
        `NOTE($sformatf("%0d responses checked for a read word in their cycle", responses_seen));
        `CHECK(hram_errors[0] == 0, $sformatf("%0d protocol errors in the device model", hram_errors[0]));
        `CHECK(hram_config_writes[0] == 1 + mem_resets && hram_before_cr0[0] == 0 && hram_cr0[0] == 16'h8F1F,
               $sformatf("%0d register writes after %0d clk_mem resets, %0d bursts before the first, CR0 0x%04x",
                         hram_config_writes[0], mem_resets, hram_before_cr0[0], hram_cr0[0]));
        $display("summary: %0d passed, %0d failed", checks_passed, checks_failed);
        if (checks_failed > 0)
            $fatal(1, "tb_mem: %0d checks failed", checks_failed);
        $finish;
    end

endmodule

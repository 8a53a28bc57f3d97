// Frame scheduler

module scheduler #(
    parameter int TICK_DIVIDER = 100,
    parameter int HOLD_US      = 1000
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             time_rst_n,

    // configuration copy
    input  logic             config_loaded,
    input  logic             run_bit,
    input  logic [3:0]       camera_enable,
    input  logic [15:0]      wait_limit,

    // camera ports
    input  logic [3:0]       frame_done,
    input  logic [3:0][1:0]  frame_slot,
    input  logic [3:0][15:0] frame_seq,
    input  logic [3:0][31:0] frame_timestamp,
    input  logic [3:0]       link_up,
    output logic [3:0][2:0]  slot_lock,
    output logic [31:0]      time_us,
    output logic [31:0]      time_gray,

    // engine interfaces
    input  logic [3:0]       engine_open,
    input  logic [3:0]       engine_idle,
    input  logic [3:0]       engine_startable,
    input  logic [3:0]       engine_start_ready,
    output logic [3:0]       engine_start,
    output logic [7:0]       start_tag,
    output logic [1:0]       start_slot,
    input  logic [3:0]       engine_conv1_done,
    input  logic [3:0]       engine_done,
    input  logic [3:0]       engine_done_abort,
    input  logic [3:0][7:0]  engine_done_tag_next,
    input  logic [3:0]       engine_done_abort_next,

    // result queue
    output logic             res_valid,
    input  logic             res_ready,
    output logic [1:0]       res_camera,
    output logic [15:0]      res_seq,
    output logic [31:0]      res_time,
    input  logic             res_free,
    input  logic [1:0]       res_free_camera,
    input  logic             res_lost,
    input  logic [1:0]       res_lost_camera,

    // events and status
    output logic [3:0]       dropped,
    output logic [3:0]       aborted,
    output logic [3:0]       stale,
    output logic [3:0]       outstanding,
    output logic             running,
    output logic             engines_open
);

    localparam int PRESCALE_WIDTH = $clog2(TICK_DIVIDER);
    localparam int HOLD_WIDTH     = $clog2(HOLD_US + 1);

    logic [PRESCALE_WIDTH-1:0] prescaler;
    logic        tick;
    logic [31:0] time_next;

    // selection and waiting frame
    logic [3:0]  take_next;
    logic [3:0]  wait_valid;
    logic [1:0]  wait_slot [4];
    logic [15:0] wait_seq [4];
    logic [31:0] wait_time [4];
    logic [15:0] wait_age [4];
    logic [3:0]  wait_over, select_now, aging, over_now, over_next;

    // running frame
    logic [3:0]  run_valid, run_lock;
    logic [7:0]  run_tag [4];
    logic [1:0]  run_slot [4];
    logic [15:0] run_seq [4];
    logic [31:0] run_time [4];
    logic [3:0]  result_busy;
    logic [7:0]  tag;

    // locks kept after a crossing closed
    logic [2:0]  hold_mask [4];
    logic [HOLD_WIDTH-1:0] hold_age [4];

    // result queue of camera numbers
    logic [1:0]  queue [4];
    logic [2:0]  queue_count;
    logic [1:0]  queue_next [4], queue_shifted [4], queue_written [4];
    logic [2:0]  count_next, count_taken;
    logic [3:0]  slot_rank [4], push_rank [4], slot_write [4];
    logic [3:0]  push_reach, slot_kept;
    logic [15:0] head_seq, kept_seq;
    logic [31:0] head_time, kept_time;

    // done tag compared a cycle ahead
    logic [3:0]  done_for_run, done_for_start, keep_for_run, keep_for_start;

    // The copy of CONTROL.run counts only once the configuration is loaded.
    logic        run;

    assign run = run_bit && config_loaded;

    // decisions of this cycle
    logic [3:0]  selecting, drop_now, done_match, push, closed_now, hold_expired;

    // Keep the start nets, so that synthesis does not spread the priority
    // through the wait logic.
    (* keep *) logic [3:0] can_start, start_now;
    logic [3:0]  lost_now;
    logic [3:0]  wait_free;

    // own part of the start condition
    logic [3:0]  frame_ready, frame_ready_next, wait_held, run_kept, busy_next;
    (* keep *) logic [3:0] frame_ready_unless_start;

    // count microseconds; only the pin reset clears the time
    assign time_next = time_us + 32'd1;

    always_ff @(posedge clk or negedge time_rst_n) begin
        if (!time_rst_n) begin
            prescaler <= '0;
            tick      <= 1'b0;
            time_us   <= '0;
            time_gray <= '0;
        end else begin
            tick <= (prescaler == PRESCALE_WIDTH'(TICK_DIVIDER - 1));
            if (prescaler == PRESCALE_WIDTH'(TICK_DIVIDER - 1)) begin
                prescaler <= '0;
                time_us   <= time_next;
                time_gray <= time_next ^ (time_next >> 1);
            end else begin
                prescaler <= prescaler + 1'b1;
            end
        end
    end

    // The cameras and the output reader sit in other boxes, so what comes
    // from them is registered on entry, one cycle late.
    logic [3:0]  done_seen, link_seen;
    logic [1:0]  slot_seen [4];
    logic [15:0] seq_seen [4];
    logic [31:0] time_seen [4];
    logic        res_taken, free_seen, lost_seen;
    logic [1:0]  free_camera_seen, lost_camera_seen;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done_seen        <= '0;
            link_seen        <= '0;
            res_taken        <= 1'b0;
            free_seen        <= 1'b0;
            free_camera_seen <= '0;
            lost_seen        <= 1'b0;
            lost_camera_seen <= '0;
        end else begin
            done_seen        <= frame_done;
            link_seen        <= link_up;
            res_taken        <= res_valid && res_ready;
            free_seen        <= res_free;
            free_camera_seen <= res_free_camera;
            lost_seen        <= res_lost;
            lost_camera_seen <= res_lost_camera;
        end
    end

    always_ff @(posedge clk) begin
        for (int k = 0; k < 4; k++) begin
            slot_seen[k] <= frame_slot[k];
            seq_seen[k]  <= frame_seq[k];
            time_seen[k] <= frame_timestamp[k];
        end
    end

    // decide per camera
    always_comb begin
        for (int k = 0; k < 4; k++) begin
            selecting[k]    = run && camera_enable[k] && link_seen[k];
            drop_now[k]     = wait_valid[k] && wait_over[k];
            can_start[k]    = frame_ready[k] && run && engine_startable[k];
            done_match[k]   = engine_done[k] && (engine_start[k] ? done_for_start[k] : done_for_run[k]);
            push[k]         = engine_done[k] && (engine_start[k] ? keep_for_start[k] : keep_for_run[k]);
            lost_now[k]     = run_valid[k] && engine_idle[k] && !engine_done[k];
            closed_now[k]   = !engine_open[k] && run_valid[k];
            hold_expired[k] = (hold_age[k] >= HOLD_WIDTH'(HOLD_US));
        end

        // one start per cycle, lowest camera first
        for (int k = 0; k < 4; k++) start_now[k] = can_start[k] && (can_start & 4'((1 << k) - 1)) == 4'b0000;

        for (int k = 0; k < 4; k++) begin
            wait_free[k]  = !wait_valid[k] || drop_now[k] || start_now[k];
            select_now[k] = selecting[k] && done_seen[k] && take_next[k] && wait_free[k];
            aging[k]      = wait_valid[k] && tick && wait_age[k] != 16'hFFFF;
            over_now[k]   = wait_age[k] >= wait_limit;
            over_next[k]  = {1'b0, wait_age[k]} + 17'd1 >= {1'b0, wait_limit};
        end

        // Work out frame_ready's next value with the start as the last term.
        // Without a start of its own, a frame that waits within its limit
        // stays, and a free camera takes the frame it selects.
        for (int k = 0; k < 4; k++) begin
            wait_held[k]        = wait_valid[k] && !wait_over[k];
            run_kept[k]         = run_valid[k] && !done_match[k] && !lost_now[k] && !closed_now[k];
            busy_next[k]        = push[k] || (result_busy[k] && !(free_seen && free_camera_seen == 2'(k)));
            frame_ready_unless_start[k] = !run_kept[k] && !busy_next[k]
                                          && (wait_held[k] ? !(aging[k] ? over_next[k] : over_now[k])
                                                           : selecting[k] && done_seen[k] && take_next[k]
                                                             && wait_limit != 16'd0);
            frame_ready_next[k] = !start_now[k] && frame_ready_unless_start[k];
        end
    end

    // A frame waits within its limit, the copy runs no frame and its result
    // buffer is free. Registered from the next state, it equals those
    // registers' own AND in every cycle.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) frame_ready <= '0;
        else        frame_ready <= frame_ready_next;
    end

    // Compare the age that the next cycle will hold, so that the wait limit
    // reaches the start decision from a register.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wait_over <= '0;
        end else begin
            for (int k = 0; k < 4; k++)
                wait_over[k] <= select_now[k] ? wait_limit == 16'd0 : aging[k] ? over_next[k] : over_now[k];
        end
    end

    // Compare the tag that arrives on the next edge with the running frame's
    // and with the tag a start issues now, so that done_match and push leave
    // flops through one LUT. A run that ends now cannot match, and a start
    // selects the second compare in the next cycle through engine_start.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done_for_run   <= '0;
            done_for_start <= '0;
            keep_for_run   <= '0;
            keep_for_start <= '0;
        end else begin
            for (int k = 0; k < 4; k++) begin
                done_for_run[k]   <= run_kept[k] && engine_done_tag_next[k] == run_tag[k];
                done_for_start[k] <= engine_done_tag_next[k] == tag;
                keep_for_run[k]   <= run_kept[k] && engine_done_tag_next[k] == run_tag[k] && !engine_done_abort_next[k];
                keep_for_start[k] <= engine_done_tag_next[k] == tag && !engine_done_abort_next[k];
            end
        end
    end

    // queue results in done order, lowest camera first within a cycle
    always_comb begin
        count_taken = queue_count - 3'(res_taken);
        count_next  = count_taken + 3'($countones(push));

        // Write each slot from the push whose rank among this cycle's pushes
        // equals the slot's distance from the registered count, so that no
        // running count sits before the write. A count past the four slots
        // wraps and writes nothing, as an indexed write out of range would.
        for (int i = 0; i < 4; i++)
            for (int m = 0; m < 4; m++) slot_rank[i][m] = 3'(3'(i) - count_taken) == 3'(m);
        for (int k = 0; k < 4; k++)
            for (int m = 0; m < 4; m++) push_rank[k][m] = $countones(push & 4'((1 << k) - 1)) == m;
        for (int i = 0; i < 4; i++)
            for (int k = 0; k < 4; k++) slot_write[i][k] = push[k] && (slot_rank[i] & push_rank[k]) != 4'b0000;

        // A slot keeps its entry when fewer pushes come than its distance.
        // Take this from the push count, not from the write enables, which
        // are a level deeper.
        for (int m = 0; m < 4; m++) push_reach[m] = $countones(push) > m;
        for (int i = 0; i < 4; i++) slot_kept[i] = (slot_rank[i] & push_reach) == 4'b0000;

        // shift on a take
        for (int i = 0; i < 3; i++) queue_shifted[i] = res_taken ? queue[i + 1] : queue[i];
        queue_shifted[3] = queue[3];

        for (int i = 0; i < 4; i++) begin
            queue_written[i] = '0;
            for (int k = 0; k < 4; k++)
                if (slot_write[i][k]) queue_written[i] = queue_written[i] | 2'(k);
            queue_next[i] = slot_kept[i] ? queue_shifted[i] : queue_written[i];
        end

        // Select the head's frame as an OR of the written camera's and the
        // kept head's, each gated by its own enable.
        kept_seq  = res_taken ? run_seq[queue[1]] : run_seq[queue[0]];
        kept_time = res_taken ? run_time[queue[1]] : run_time[queue[0]];
        head_seq  = slot_kept[0] ? kept_seq : '0;
        head_time = slot_kept[0] ? kept_time : '0;
        for (int k = 0; k < 4; k++) begin
            if (slot_write[0][k]) head_seq  = head_seq | run_seq[k];
            if (slot_write[0][k]) head_time = head_time | run_time[k];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            take_next    <= 4'b1111;
            wait_valid   <= '0;
            run_valid    <= '0;
            run_lock     <= '0;
            result_busy  <= '0;
            tag          <= '0;
            queue_count  <= '0;
            engine_start <= '0;
            start_tag    <= '0;
            start_slot   <= '0;
            dropped      <= '0;
            aborted      <= '0;
            stale        <= '0;
            outstanding  <= '0;
            for (int k = 0; k < 4; k++) begin
                wait_slot[k] <= '0;
                wait_seq[k]  <= '0;
                wait_time[k] <= '0;
                wait_age[k]  <= '0;
                run_tag[k]   <= '0;
                run_slot[k]  <= '0;
                run_seq[k]   <= '0;
                run_time[k]  <= '0;
                hold_mask[k] <= '0;
                hold_age[k]  <= '0;
                queue[k]     <= '0;
            end
        end else begin
            engine_start <= start_now;
            dropped      <= '0;
            aborted      <= '0;
            stale        <= engine_done & ~done_match;
            outstanding  <= run_valid | result_busy;

            for (int k = 0; k < 4; k++) begin
                // age the waiting frame
                if (aging[k]) wait_age[k] <= wait_age[k] + 16'd1;

                // drop at the wait limit
                if (drop_now[k]) begin
                    wait_valid[k] <= 1'b0;
                    dropped[k]    <= 1'b1;
                end

                // start the copy
                if (start_now[k]) begin
                    wait_valid[k] <= 1'b0;
                    run_valid[k]  <= 1'b1;
                    run_lock[k]   <= 1'b1;
                    run_tag[k]    <= tag;
                    run_slot[k]   <= wait_slot[k];
                    run_seq[k]    <= wait_seq[k];
                    run_time[k]   <= wait_time[k];
                    tag           <= tag + 8'd1;
                    start_tag     <= tag;
                    start_slot    <= wait_slot[k];
                end

                // select every second complete frame
                if (!selecting[k]) begin
                    take_next[k] <= 1'b1;
                end else if (done_seen[k]) begin
                    take_next[k] <= !take_next[k];
                    if (take_next[k]) begin
                        if (wait_free[k]) begin
                            wait_valid[k] <= 1'b1;
                            wait_slot[k]  <= slot_seen[k];
                            wait_seq[k]   <= seq_seen[k];
                            wait_time[k]  <= time_seen[k];
                            wait_age[k]   <= '0;
                        end else begin
                            dropped[k] <= 1'b1;
                        end
                    end
                end

                // conv1 has read the slot
                if (engine_conv1_done[k] && run_valid[k]) run_lock[k] <= 1'b0;

                // finish the frame
                if (done_match[k]) begin
                    run_valid[k] <= 1'b0;
                    run_lock[k]  <= 1'b0;
                    aborted[k]   <= engine_done_abort[k];
                end

                // The copy went idle without a matching done, so its done
                // carried another tag. End the frame as aborted.
                if (lost_now[k]) begin
                    run_valid[k] <= 1'b0;
                    run_lock[k]  <= 1'b0;
                    aborted[k]   <= 1'b1;
                end

                // The crossing closed under a running frame. Its lock is kept
                // for HOLD_US, longer than any read the copy's memory port
                // can still have queued in the controller.
                if (hold_mask[k] != 3'b000) begin
                    if (hold_expired[k])  hold_mask[k] <= 3'b000;
                    else if (tick)        hold_age[k]  <= hold_age[k] + 1'b1;
                end
                if (closed_now[k]) begin
                    run_valid[k] <= 1'b0;
                    run_lock[k]  <= 1'b0;
                    aborted[k]   <= 1'b1;
                    if (run_lock[k] && !engine_conv1_done[k]) begin
                        hold_mask[k] <= (hold_expired[k] ? 3'b000 : hold_mask[k]) | (3'b001 << run_slot[k]);
                        hold_age[k]  <= '0;
                    end
                end

                // a result lost to a clk_eth reset counts as an aborted frame
                if (lost_seen && lost_camera_seen == 2'(k)) aborted[k] <= 1'b1;

                // result buffer
                if (free_seen && free_camera_seen == 2'(k)) result_busy[k] <= 1'b0;
                if (push[k]) result_busy[k] <= 1'b1;
            end

            for (int i = 0; i < 4; i++) queue[i] <= queue_next[i];
            queue_count <= count_next;
        end
    end

    // Offer the queue's head from registers. The output reader's ready is
    // never high in the cycle after a take, so the head that res_taken
    // removes is not offered twice. The status levels for clk_ctl leave from
    // registers too, because a synchronizer must not sample a glitch.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            res_valid    <= 1'b0;
            res_camera   <= '0;
            res_seq      <= '0;
            res_time     <= '0;
            running      <= 1'b0;
            engines_open <= 1'b0;
        end else begin
            res_valid    <= count_next != 3'd0;
            res_camera   <= queue_next[0];
            res_seq      <= head_seq;
            res_time     <= head_time;
            running      <= run || (|run_valid);
            engines_open <= &engine_open;
        end
    end

    // Register the locks: they fan out to the camera ports at the die's edges,
    // and one cycle more stays inside the ports' eight-cycle slot window.
    for (genvar k = 0; k < 4; k++) begin : lock
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) slot_lock[k] <= 3'b000;
            else        slot_lock[k] <= hold_mask[k]
                                      | (wait_valid[k] ? 3'b001 << wait_slot[k] : 3'b000)
                                      | (run_lock[k]   ? 3'b001 << run_slot[k]  : 3'b000);
        end
    end

`ifndef SYNTHESIS
    always @(posedge clk) begin
        if (rst_n && res_taken)
            assert (!res_ready)
            else $error("scheduler: res_ready high in the cycle after a take");

        // The startable level leaves start ready out, so an open crossing
        // must never refuse a start.
        for (int k = 0; k < 4; k++)
            if (rst_n && engine_start[k] && engine_open[k])
                assert (engine_start_ready[k])
                else $error("scheduler: start of copy %0d refused by its open crossing", k);
    end
`endif

endmodule

// HyperRAM controller and arbiter

module hram_ctrl #(
    parameter int         RECOVERY_SLOTS = 4,
    parameter int         READ_TIMEOUT   = 8,
    parameter logic [3:0] LINKED_PORTS   = 4'b0000
) (
    input  logic             clk_mem,
    input  logic             mem_reset_request,
    input  logic             cap_reset_request,
    input  logic             device_ready,

    // reset sequencing: drain request from clk_ctl, parked level back
    input  logic             drain_request,
    output logic             parked,

    // burst ports: 0 camera, 1 engine, 2 output reader, 3 host window
    input  logic [3:0]       port_open,
    input  logic [3:0]       cmd_valid,
    output logic [3:0]       cmd_ready,
    input  logic [3:0]       cmd_write,
    input  logic [3:0][22:0] cmd_addr,
    input  logic [3:0][6:0]  cmd_len,
    input  logic [3:0][15:0] wr_data,
    input  logic [3:0][1:0]  wr_strb,
    output logic [3:0]       wr_ready,
    output logic [3:0]       rd_valid,
    output logic [15:0]      rd_data,
    output logic [3:0]       resp_valid,
    output logic [3:0]       resp_abort,

    // read-capture training
    input  logic             train_request,
    output logic             train_start,
    output logic [31:0]      capture_state,
    output logic             capture_fault,

    // bus slots to the I/O block, [0] first half, [1] second half
    output logic [1:0]       bus_cs,
    output logic             bus_ck,
    output logic [15:0]      bus_dq,
    output logic [1:0]       bus_dq_oe,
    output logic [1:0]       bus_rwds,
    output logic [1:0]       bus_rwds_oe,
    output logic             bus_capture,
    output logic [6:0]       bus_words,
    output logic             bus_delay_load,
    output logic             bus_delay_move,
    output logic             sample_edge,

    // read words and status from the I/O block
    input  logic             io_up,
    input  logic [7:0][15:0] capture_words,
    input  logic [3:0]       capture_count,
    input  logic [3:0]       capture_marks,
    input  logic             delay_flag
);

    // slot numbers of a transfer, counted from the slot in which CS# falls
    localparam int CA_LAST      = 3;
    localparam int WINDOW_FIRST = 9;
    localparam int PREAMBLE     = 13;
    localparam int DATA_FIRST   = 15;
    localparam int CONFIG_DATA  = 4;

    // training block, sweep and limits
    localparam logic [22:0] TRAIN_ADDRESS = 23'h7FFF80;
    localparam int SWEEP_SPACING = 4;
    localparam int SWEEP_LAST    = 124;
    localparam int MIN_RUN       = 40;
    localparam int VERIFY_READS  = 4;
    localparam int START_TRIES   = 3;
    localparam int SERVICE_TRIES = 8;

    // Word k of the training block holds pattern bytes 2k and 2k + 1.
    function automatic logic [15:0] pattern_word(input logic [5:0] k);
        logic [7:0] even_byte, odd_byte;
        case (k[5:4])
            2'd0:    begin even_byte = 8'hFF; odd_byte = 8'h00; end
            2'd1:    begin even_byte = 8'hAA; odd_byte = 8'h55; end
            2'd2:    begin even_byte = 8'd1 << {k[1:0], 1'b0}; odd_byte = 8'd1 << {k[1:0], 1'b1}; end
            default: begin even_byte = {1'b0, k, 1'b0}; odd_byte = {1'b0, k, 1'b1}; end
        endcase
        return {odd_byte, even_byte};
    endfunction

    typedef enum logic [2:0] {
        IDLE,
        PLAN,
        BUS,
        DRAIN,
        REPLY,
        CONFIG
    } state_t;

    state_t state;

    logic        rst_n;
    logic        link_rst_n;
    logic        io_open;
    logic        io_seen;
    logic        configured;
    logic        drain_seen;
    logic        device_seen;
    logic        request_seen;
    logic        admit;
    logic        admit_camera;
    logic        camera_turn;
    logic        camera_first;
    logic        take_ports;
    logic        io_opening;
    logic        start_config;

    logic [1:0]  last_port;
    logic [3:0]  candidates;
    logic [1:0]  grant;
    logic        grant_valid;
    logic        accept;
    logic        crosses;
    logic [6:0]  span_words;
    logic        refuse;

    // burst ports through register slices
    logic [3:0]       slice_cmd_valid, slice_cmd_ready, slice_cmd_write;
    logic [3:0][22:0] slice_cmd_addr;
    logic [3:0][6:0]  slice_cmd_len;
    logic [3:0][15:0] slice_wr_data;
    logic [3:0][1:0]  slice_wr_strb;
    logic [3:0]       slice_wr_ready;

    // command on the bus
    logic [1:0]  port;
    logic        write;
    logic [22:0] byte_addr;
    logic [6:0]  byte_len;
    logic [21:0] word_addr;
    logic [6:0]  words;
    logic [6:0]  taken;
    logic [6:0]  step;
    logic [47:0] command_address;
    logic        failed;
    logic        dropped;
    logic        opened;
    logic        data_step;
    logic        take_word;
    logic        pull_next;
    logic        pull_bus_next;
    logic        pull_bus;
    logic [3:0]  pull_port;
    logic        bus_end;
    logic        hand_over;
    logic [2:0]  quiet;

    // read that collects its words
    logic        reading;
    logic        read_ended;
    logic [1:0]  read_port;
    logic [6:0]  read_words;
    logic [6:0]  read_moved;
    logic        read_failed;
    logic        read_dropped;
    logic        read_opened;
    logic [3:0]  read_wait;
    logic [3:0]  read_pointer;
    logic [3:0]  count_seen;
    logic        word_arrived;
    logic        pop;
    logic        read_done;

    logic [1:0]  next_cs;
    logic        next_ck;
    logic [15:0] next_dq;
    logic [1:0]  next_dq_oe;
    logic [1:0]  next_rwds;
    logic [1:0]  next_rwds_oe;
    logic        next_capture;

    // training
    typedef enum logic [2:0] {
        TRAIN_OFF,
        TRAIN_WRITE,
        TRAIN_SWEEP,
        TRAIN_CHOOSE,
        TRAIN_SET,
        TRAIN_VERIFY,
        TRAIN_RESTORE
    } train_state_t;

    train_state_t train_state;

    logic        training;
    logic        train_pending;
    logic        train_issue;
    logic        train_transfer;
    logic        capture_up;
    logic        capture_held;
    logic        capture_down;
    logic [2:0]  tries;
    logic        port_read_failed;
    logic        strike;
    logic [7:0]  trainings;
    logic        sweep_edge;
    logic [6:0]  sweep_code;
    logic        sweep_done;
    logic [2:0]  verify_issued;
    logic        train_failed;
    logic        flag_seen;
    logic        flag_latched;
    logic        mover_load;
    logic [7:0]  mover_slots;
    logic        mover_busy;
    logic        next_move;
    logic        next_load;
    logic        train_begin;
    logic        train_wanted;
    logic        io_open_last;
    logic        restore_issued;
    logic        run_open_next;
    logic [6:0]  run_low_next;
    logic [6:0]  run_high_next;
    logic        run_close;
    logic        set_edge;
    logic [6:0]  set_code;
    logic        results_in;
    logic        result_edge;
    logic [6:0]  result_code;
    logic        check_edge;
    logic [6:0]  check_code;
    logic        run_open;
    logic [6:0]  run_low;
    logic [6:0]  run_high;
    logic        best_valid;
    logic        best_edge;
    logic [6:0]  best_low;
    logic [6:0]  best_high;
    logic        used_edge;
    logic [6:0]  used_code;
    logic [6:0]  used_run;
    logic        read_training;
    logic        read_wrong;
    logic        word_checked;
    logic [5:0]  checked_index;
    logic        word_wrong;
    logic [3:0]  marks_seen;
    logic [3:0]  read_marks;
    logic        read_marked;
    logic        result_valid;
    logic        result_pass;
    logic        outcome_valid;
    logic        outcome_pass;
    logic        outcome_edge;
    logic [6:0]  outcome_code;
    logic [6:0]  best_width;

    // reset of the controller and of its link to the I/O block
    rst_sync controller_reset (.clk(clk_mem), .rst_req(mem_reset_request), .rst_n(rst_n));
    rst_sync link_reset (.clk(clk_mem), .rst_req(mem_reset_request | cap_reset_request), .rst_n(link_rst_n));

    cdc_sync io_up_sync (.clk(clk_mem), .rst_n(link_rst_n), .d(io_up), .q(io_open));
    cdc_sync drain_sync (.clk(clk_mem), .rst_n(rst_n), .d(drain_request), .q(drain_seen));

    // The device reset sits in the control box, so its level is registered
    // here before it meets the admission and the CR0 write.
    always_ff @(posedge clk_mem or negedge rst_n) begin
        if (!rst_n) device_seen <= 1'b0;
        else        device_seen <= device_ready;
    end

    // The pacer sits in the hub, so its request is registered here too.
    always_ff @(posedge clk_mem or negedge rst_n) begin
        if (!rst_n) request_seen <= 1'b0;
        else        request_seen <= train_request;
    end

    // Until the I/O block has come up once after this reset a command waits.
    // Afterwards a closed I/O block aborts it.
    always_ff @(posedge clk_mem or negedge rst_n) begin
        if (!rst_n)       io_seen <= 1'b0;
        else if (io_open) io_seen <= 1'b1;
    end

    // Admit commands once CR0 is written, and none while a drain is asked for
    // and the I/O block is up. The levels change seldom, so the register's
    // cycle of delay is harmless: PLAN still refuses on a closed I/O block,
    // and parked leaves out PLAN and BUS.
    always_ff @(posedge clk_mem or negedge rst_n) begin
        if (!rst_n) admit <= 1'b0;
        else        admit <= device_seen && (io_open || io_seen) && configured && !(drain_seen && io_open)
                             && (capture_up || capture_down) && !training && !train_pending && !io_opening;
    end

    // The release of the I/O block clears capture_up a cycle late and admit
    // follows it a cycle later still. Take no command in the cycle of the
    // release, and refuse one taken just before it, so that no command runs
    // with the setting of an earlier training.
    assign io_opening = io_open && !io_open_last && io_seen;

    // Take the camera port's writes between the transfers of a start-up
    // training, one burst after each, because the pixel stream cannot wait
    // for a whole training. Writes need no read capture, and no frame slot
    // reaches the training block.
    always_ff @(posedge clk_mem or negedge rst_n) begin
        if (!rst_n) admit_camera <= 1'b0;
        else        admit_camera <= device_seen && io_open && configured && !drain_seen
                                    && !capture_up && !capture_down;
    end

    // one camera burst after each training transfer
    always_ff @(posedge clk_mem or negedge rst_n) begin
        if (!rst_n)           camera_turn <= 1'b1;
        else if (train_issue) camera_turn <= 1'b1;
        else if (accept)      camera_turn <= 1'b0;
    end

    // Report parked once the drain is seen and the bus has been quiet for
    // three slots, so that the last slot has left the pins. A controller in
    // reset is parked too, so that the second of two resets is not held.
    always_ff @(posedge clk_mem or negedge rst_n) begin
        if (!rst_n) parked <= 1'b1;
        else        parked <= drain_seen && !reading && quiet >= 3'd3
                              && (state == IDLE || state == DRAIN || state == REPLY);
    end

    // One register slice a port. The output reader and the host window sit
    // in other boxes and reach theirs through a linked slice of their own.
    // Those ports open with clk_mem, so their slices take them as open and
    // both readies stay bare registers.
    for (genvar p = 0; p < 4; p++) begin : slice
        burst_slice #(.LINKED_INPUT(LINKED_PORTS[p]), .ALWAYS_OPEN(LINKED_PORTS[p])) port_slice (
            .clk(clk_mem), .rst_n(rst_n), .port_open(port_open[p]),
            .in_cmd_valid(cmd_valid[p]), .in_cmd_ready(cmd_ready[p]), .in_cmd_write(cmd_write[p]),
            .in_cmd_addr(cmd_addr[p]), .in_cmd_len(cmd_len[p]), .in_wr_data(wr_data[p]),
            .in_wr_strb(wr_strb[p]), .in_wr_ready(wr_ready[p]),
            .out_cmd_valid(slice_cmd_valid[p]), .out_cmd_ready(slice_cmd_ready[p]),
            .out_cmd_write(slice_cmd_write[p]), .out_cmd_addr(slice_cmd_addr[p]),
            .out_cmd_len(slice_cmd_len[p]), .out_wr_data(slice_wr_data[p]),
            .out_wr_strb(slice_wr_strb[p]), .out_wr_ready(slice_wr_ready[p]));
    end

    // Round-robin grant after the last port served. The slices hold every
    // request in a register beside the controller. A port whose read is
    // still collecting waits, so that its responses stay in order. Outside
    // admit only a camera write can be taken.
    always_comb begin
        candidates = slice_cmd_valid;
        if (reading && !read_training) candidates[read_port] = 1'b0;
        if (!admit)  candidates = candidates & {3'b000, slice_cmd_write[0]};
        grant       = last_port;
        grant_valid = 1'b0;
        for (int k = 4; k >= 1; k--) begin
            if (candidates[2'(last_port + 2'(k))]) begin
                grant       = 2'(last_port + 2'(k));
                grant_valid = 1'b1;
            end
        end
    end

    // The slot after PLAN is the first one of the transfer. The drain also
    // stops the take in the cycle it is seen, a cycle ahead of admit, so that
    // no CS# falls later than 0.1 us after the RESET write.
    assign take_ports   = ((admit && !training) || (admit_camera && camera_turn)) && !io_opening;
    assign camera_first = admit_camera && camera_turn && candidates[0];
    assign accept       = state == IDLE && grant_valid && slice_cmd_valid[grant] && take_ports
                          && !(drain_seen && io_open) && quiet >= 3'(RECOVERY_SLOTS - 2) && !train_issue;

    // The CR0 write goes first after every reset, straight from IDLE.
    assign start_config = state == IDLE && !configured && device_seen && io_open && !drain_seen
                          && quiet >= 3'(RECOVERY_SLOTS - 1);

    always_comb begin
        slice_cmd_ready = '0;
        slice_cmd_ready[grant] = accept;
    end

    // burst length in words, and whether it stays inside its 128-byte block
    assign crosses    = {1'b0, byte_addr[6:0]} + {1'b0, byte_len} > 8'd127;
    assign span_words = hram_pkg::span_words(byte_addr[6:0], byte_len);
    assign refuse     = crosses || !io_open || io_opening || (!train_transfer && (!port_open[port] || capture_down));
    assign word_addr  = byte_addr[22:1];

    // command-address: read, memory or register space, linear burst, word address
    assign command_address = {!write, state == CONFIG, 1'b1, 10'd0, word_addr[21:3], 13'd0, word_addr[2:0]};

    assign data_step = step >= 7'(DATA_FIRST) && step < 7'(DATA_FIRST) + words;
    assign take_word = state == BUS && io_open && write && data_step;
    assign bus_end   = step == 7'(DATA_FIRST) + words + (write ? 7'd0 : 7'd2);
    assign hand_over = state == BUS && io_open && !write && step == 7'(WINDOW_FIRST - 1);

    always_ff @(posedge clk_mem or negedge rst_n) begin
        if (!rst_n) begin
            state     <= IDLE;
            last_port <= 2'd3;
            port      <= '0;
            write     <= 1'b0;
            byte_addr <= '0;
            byte_len  <= '0;
            words     <= '0;
            taken     <= '0;
            step      <= '0;
            failed    <= 1'b0;
            dropped   <= 1'b0;
            opened    <= 1'b0;
            configured <= 1'b0;
        end else begin
            if (state != IDLE && state != PLAN && opened && !port_open[port]) dropped <= 1'b1;

            case (state)
                IDLE: begin
                    if (start_config) begin
                        write     <= 1'b1;
                        byte_addr <= hram_pkg::CR0_BYTE_ADDRESS;
                        step      <= '0;
                        opened    <= 1'b0;
                        state     <= CONFIG;
                    end else if (train_issue) begin
                        write     <= train_state == TRAIN_WRITE;
                        byte_addr <= TRAIN_ADDRESS;
                        byte_len  <= 7'd127;
                        state     <= PLAN;
                    end else if (accept) begin
                        last_port <= grant;
                        port      <= grant;
                        write     <= slice_cmd_write[grant];
                        byte_addr <= slice_cmd_addr[grant];
                        byte_len  <= slice_cmd_len[grant];
                        state     <= PLAN;
                    end
                end

                PLAN: begin
                    words   <= span_words;
                    taken   <= '0;
                    step    <= '0;
                    dropped <= 1'b0;
                    opened  <= port_open[port] && !train_transfer;
                    failed  <= refuse;
                    if (!refuse)    state <= BUS;
                    else if (write) state <= DRAIN;
                    else            state <= REPLY;
                end

                // A read is handed to the collector before its window opens,
                // and the bus moves on once CS# has risen.
                BUS: begin
                    step <= step + 7'd1;
                    if (take_word) taken <= taken + 7'd1;
                    if (!io_open) begin
                        failed <= 1'b1;
                        if (write)                                 state <= DRAIN;
                        else if (step < 7'(WINDOW_FIRST))          state <= REPLY;
                        else                                       state <= IDLE;
                    end else if (bus_end) begin
                        if (write) state <= REPLY;
                        else       state <= IDLE;
                    end
                end

                // A closed I/O block leaves CR0 to a later try.
                CONFIG: begin
                    step <= step + 7'd1;
                    if (!io_open) begin
                        state <= IDLE;
                    end else if (step == 7'(CONFIG_DATA + 1)) begin
                        configured <= 1'b1;
                        state      <= IDLE;
                    end
                end

                // Take the words of a refused or cut write from the first
                // data slot on, when a linked slice is sure to hold them.
                DRAIN: begin
                    if (step < 7'(DATA_FIRST))          step <= step + 7'd1;
                    else if (taken == words || dropped) state <= REPLY;
                    else                                taken <= taken + 7'd1;
                end

                default: state <= IDLE;
            endcase
        end
    end

    // Decide next cycle's word pull from this cycle's registers, so that the
    // slice's pull leaves a register and meets one LUT for the I/O block's
    // level and the close. A pull on the bus needs the I/O block open in its
    // own cycle, a drained word does not.
    always_comb begin
        pull_next     = 1'b0;
        pull_bus_next = 1'b0;
        case (state)
            BUS: begin
                pull_bus_next = io_open;
                if (!write)       pull_next = 1'b0;
                else if (io_open) pull_next = step >= 7'(DATA_FIRST - 1) && step < 7'(DATA_FIRST - 1) + words;
                else              pull_next = step >= 7'(DATA_FIRST - 1) && taken != words;
            end
            DRAIN: begin
                if (step < 7'(DATA_FIRST)) pull_next = step == 7'(DATA_FIRST - 1) && taken != words;
                else                       pull_next = !dropped && taken != words && taken + 7'd1 != words;
            end
            default: pull_next = 1'b0;
        endcase
    end

    always_ff @(posedge clk_mem or negedge rst_n) begin
        if (!rst_n) begin
            pull_port <= '0;
            pull_bus  <= 1'b0;
        end else begin
            pull_port       <= '0;
            pull_port[port] <= pull_next && !train_transfer;
            pull_bus        <= pull_bus_next;
        end
    end

    for (genvar p = 0; p < 4; p++) begin : slice_pull
        assign slice_wr_ready[p] = pull_port[p] && !dropped && (io_open || !pull_bus);
    end

    // next bus slot
    always_comb begin
        next_cs      = '0;
        next_ck      = 1'b0;
        next_dq      = '0;
        next_dq_oe   = '0;
        next_rwds    = '0;
        next_rwds_oe = '0;
        next_capture = 1'b0;

        if ((state == BUS || state == CONFIG) && io_open) begin
            // CS# falls half a slot ahead of the first CK edge
            if (step == 7'd0) begin
                next_cs    = 2'b10;
                next_dq    = {command_address[47:40], 8'h00};
                next_dq_oe = 2'b10;
            end else if (step <= 7'(CA_LAST)) begin
                next_cs    = 2'b11;
                next_ck    = 1'b1;
                next_dq_oe = 2'b11;
                case (step[1:0])
                    2'd1:    next_dq = {command_address[39:32], command_address[47:40]};
                    2'd2:    next_dq = {command_address[23:16], command_address[31:24]};
                    default: next_dq = {command_address[7:0], command_address[15:8]};
                endcase
            end else if (state == CONFIG) begin
                // The register word follows the command-address at once, its
                // high byte first. The device owns RWDS in a register write.
                if (step == 7'(CONFIG_DATA)) begin
                    next_cs    = 2'b11;
                    next_ck    = 1'b1;
                    next_dq_oe = 2'b11;
                    next_dq    = {hram_pkg::CR0_VALUE[7:0], hram_pkg::CR0_VALUE[15:8]};
                end
            end else if (step < 7'(DATA_FIRST)) begin
                next_cs      = 2'b11;
                next_ck      = 1'b1;
                next_dq_oe   = {2{write}};
                next_rwds_oe = {2{write && step >= 7'(PREAMBLE)}};
                next_capture = !write && step >= 7'(WINDOW_FIRST);
            end else if (data_step) begin
                next_cs      = 2'b11;
                next_ck      = 1'b1;
                next_dq_oe   = {2{write}};
                next_rwds_oe = {2{write}};
                next_capture = !write;
                next_dq      = train_transfer ? pattern_word(6'(step - 7'(DATA_FIRST))) : slice_wr_data[port];
                if (train_transfer) next_rwds = 2'b00;
                else next_rwds    = dropped || !port_open[port] ? 2'b11 : ~slice_wr_strb[port];
            end else if (!write) begin
                // Hold CS# one more slot with CK low, so that the last byte is
                // back before the device lets go of RWDS.
                next_cs      = step == 7'(DATA_FIRST) + words ? 2'b11 : 2'b00;
                next_capture = 1'b1;
            end
        end
    end

    always_ff @(posedge clk_mem or negedge rst_n) begin
        if (!rst_n) begin
            bus_cs      <= '0;
            bus_ck      <= 1'b0;
            bus_dq      <= '0;
            bus_dq_oe   <= '0;
            bus_rwds    <= '0;
            bus_rwds_oe <= '0;
            bus_capture <= 1'b0;
            bus_words   <= '0;
            bus_delay_load <= 1'b0;
            bus_delay_move <= 1'b0;
            quiet       <= '0;
        end else begin
            bus_words      <= words;
            bus_delay_load <= next_load;
            bus_delay_move <= next_move;
            bus_cs      <= next_cs;
            bus_ck      <= next_ck;
            bus_dq      <= next_dq;
            bus_dq_oe   <= next_dq_oe;
            bus_rwds    <= next_rwds;
            bus_rwds_oe <= next_rwds_oe;
            bus_capture <= next_capture;

            // count idle slots since CS# last rose
            if (next_cs != 2'b00)   quiet <= '0;
            else if (quiet != 3'd7) quiet <= quiet + 3'd1;
        end
    end

    // Training sequencer

    // start a training once the bus is idle
    assign train_begin = state == IDLE && train_pending && !training && configured && io_open && !drain_seen
                         && !start_config && !accept;

    // Issue its next transfer after the usual recovery. A failed verify
    // result stops the next verify read in the cycle before train_failed
    // rises, as it did when the result was taken straight from the read.
    always_comb begin
        case (train_state)
            TRAIN_WRITE:   train_wanted = 1'b1;
            TRAIN_SWEEP:   train_wanted = !sweep_done;
            TRAIN_VERIFY:  train_wanted = verify_issued != 3'(VERIFY_READS) && !train_failed && !mover_busy
                                          && !(outcome_valid && !outcome_pass);
            TRAIN_RESTORE: train_wanted = !restore_issued && !mover_busy;
            default:       train_wanted = 1'b0;
        endcase
    end

    assign train_issue = state == IDLE && training && train_wanted && io_open && !drain_seen && !start_config
                         && quiet >= 3'(RECOVERY_SLOTS - 2) && !camera_first;
    assign results_in  = state == IDLE && !reading && !train_issue;

    // A move is high for one slot and low for at least one. A count of 2N
    // gives N moves from the next slot on, 2N + 1 leaves a slot after a load.
    assign mover_busy = mover_slots != 0 || mover_load;
    assign next_move  = mover_slots != 0 && !mover_slots[0];
    assign next_load  = mover_load;

    // one result per training read
    assign result_valid = read_done && read_training;

    // Compare each training word with the pattern a cycle after it was
    // taken, from rd_data, so that the compare stays off the clk_cap path.
    assign word_wrong   = word_checked && rd_data != pattern_word(checked_index);
    assign result_pass  = !read_failed && io_open && read_moved == read_words && !read_wrong && !word_wrong
                          && !read_marked;

    // Register each result before the sequencer uses it, because the word
    // compare and the run update together are too long for one clk_mem
    // cycle. The edge and code are held with it, as the next read can be
    // handed over in the cycle of this result.
    always_ff @(posedge clk_mem or negedge rst_n) begin
        if (!rst_n) begin
            outcome_valid <= 1'b0;
            outcome_pass  <= 1'b0;
            outcome_edge  <= 1'b0;
            outcome_code  <= '0;
        end else begin
            outcome_valid <= result_valid;
            outcome_pass  <= result_pass;
            outcome_edge  <= check_edge;
            outcome_code  <= check_code;
        end
    end

    // extend the open run, and close it on a miss or at the last point
    always_comb begin
        run_open_next = run_open;
        run_low_next  = run_low;
        run_high_next = run_high;
        if (outcome_pass) begin
            if (!run_open) run_low_next = outcome_code;
            run_high_next = outcome_code;
            run_open_next = 1'b1;
        end
        run_close = run_open_next && (!outcome_pass || outcome_code == 7'(SWEEP_LAST));
    end

    always_ff @(posedge clk_mem or negedge rst_n) begin
        if (!rst_n) begin
            train_state    <= TRAIN_OFF;
            training       <= 1'b0;
            train_pending  <= 1'b1;
            train_transfer <= 1'b0;
            capture_up     <= 1'b0;
            capture_held   <= 1'b0;
            capture_down   <= 1'b0;
            tries          <= '0;
            strike         <= 1'b0;
            trainings      <= '0;
            sweep_edge     <= 1'b0;
            sweep_code     <= '0;
            sweep_done     <= 1'b0;
            verify_issued  <= '0;
            restore_issued <= 1'b0;
            train_failed   <= 1'b0;
            flag_latched   <= 1'b0;
            mover_load     <= 1'b0;
            mover_slots    <= '0;
            sample_edge    <= 1'b0;
            result_edge    <= 1'b0;
            result_code    <= '0;
            run_open       <= 1'b0;
            run_low        <= '0;
            run_high       <= '0;
            best_valid     <= 1'b0;
            best_edge      <= 1'b0;
            best_low       <= '0;
            best_high      <= '0;
            best_width     <= '0;
            set_edge       <= 1'b0;
            set_code       <= '0;
            used_edge      <= 1'b0;
            used_code      <= '0;
            used_run       <= '0;
            io_open_last   <= 1'b0;
            train_start    <= 1'b0;
            capture_fault  <= 1'b0;
        end else begin
            train_start   <= train_begin;
            capture_fault <= 1'b0;
            io_open_last  <= io_open;

            // run the moves
            mover_load <= 1'b0;
            if (mover_slots != 0) mover_slots <= mover_slots - 8'd1;

            // mark the transfer that the bus takes next
            if (train_issue)                 train_transfer <= 1'b1;
            else if (accept || start_config) train_transfer <= 1'b0;

            // Take requests, dropping those that meet a training. A down
            // device keeps its requests and tries once on each, and the first
            // failed port read asks for a training.
            if (train_begin) train_pending <= 1'b0;
            else if ((request_seen || (port_read_failed && !strike && !capture_down)) && !training)
                train_pending <= 1'b1;

            if (training && flag_seen) flag_latched <= 1'b1;

            // A sweep read loads code 0 in slot 0 at the start of each edge
            // and otherwise moves four codes up in slots 0 to 7, and every
            // read selects its edge, all before the window opens in slot 9.
            if (state == PLAN && train_transfer && !write) begin
                sample_edge <= train_state == TRAIN_SWEEP || train_state == TRAIN_CHOOSE ? result_edge : set_edge;
                if (train_state == TRAIN_SWEEP || train_state == TRAIN_CHOOSE) begin
                    if (result_code == 0) mover_load  <= 1'b1;
                    else                  mover_slots <= 8'(2 * SWEEP_SPACING);
                end
            end

            // sweep results, in the order of the reads
            if (outcome_valid && (train_state == TRAIN_SWEEP || train_state == TRAIN_CHOOSE)) begin
                if (run_close) begin
                    run_open <= 1'b0;
                    if (!best_valid || run_high_next - run_low_next > best_width) begin
                        best_valid <= 1'b1;
                        best_edge  <= outcome_edge;
                        best_low   <= run_low_next;
                        best_high  <= run_high_next;
                        best_width <= run_high_next - run_low_next;
                    end
                end else begin
                    run_open <= run_open_next;
                    run_low  <= run_low_next;
                    run_high <= run_high_next;
                end
            end
            if (outcome_valid && (train_state == TRAIN_VERIFY || train_state == TRAIN_RESTORE) && !outcome_pass)
                train_failed <= 1'b1;

            // A down device sweeps the pattern it held before the outage, so
            // that one whose contents are gone never passes.
            if (train_begin) begin
                training     <= 1'b1;
                trainings    <= trainings + 8'd1;
                if (capture_down) train_state <= TRAIN_SWEEP;
                else              train_state <= TRAIN_WRITE;
                train_failed <= 1'b0;
                flag_latched <= 1'b0;
                sweep_edge   <= 1'b0;
                sweep_code   <= '0;
                sweep_done   <= 1'b0;
                run_open     <= 1'b0;
                best_valid   <= 1'b0;
            end

            case (train_state)
                TRAIN_WRITE: if (train_issue) begin
                    train_state <= TRAIN_SWEEP;
                    sweep_edge  <= 1'b0;
                    sweep_code  <= '0;
                    sweep_done  <= 1'b0;
                    run_open    <= 1'b0;
                    best_valid  <= 1'b0;
                end

                TRAIN_SWEEP: if (train_issue) begin
                    result_edge <= sweep_edge;
                    result_code <= sweep_code;
                    if (sweep_code != 7'(SWEEP_LAST)) begin
                        sweep_code <= sweep_code + 7'(SWEEP_SPACING);
                    end else if (!sweep_edge) begin
                        sweep_edge <= 1'b1;
                        sweep_code <= '0;
                    end else begin
                        sweep_done  <= 1'b1;
                        train_state <= TRAIN_CHOOSE;
                    end
                end

                // Take the longest run, the rising edge and the lower run
                // on a tie, and load its midpoint.
                TRAIN_CHOOSE: if (results_in && !outcome_valid) begin
                    if (!best_valid || best_width < 7'(MIN_RUN) || flag_latched) begin
                        train_failed <= 1'b1;
                        train_state  <= TRAIN_VERIFY;
                        verify_issued <= 3'(VERIFY_READS);
                    end else begin
                        set_edge      <= best_edge;
                        set_code      <= 7'((8'(best_low) + 8'(best_high)) >> 1);
                        mover_load    <= 1'b1;
                        mover_slots   <= 8'((9'(best_low) + 9'(best_high)) | 9'd1);
                        verify_issued <= '0;
                        train_state   <= TRAIN_VERIFY;
                    end
                end

                TRAIN_VERIFY: begin
                    if (train_issue) verify_issued <= verify_issued + 3'd1;
                    if (results_in && !outcome_valid && !mover_busy
                        && (verify_issued == 3'(VERIFY_READS) || train_failed)) begin
                        if (!train_failed && !flag_latched) begin
                            used_edge    <= set_edge;
                            used_code    <= set_code;
                            used_run     <= best_width;
                            capture_up   <= 1'b1;
                            capture_held <= 1'b0;
                            capture_down <= 1'b0;
                            tries        <= '0;
                            if (capture_down) strike <= 1'b0;
                            training     <= 1'b0;
                            train_state  <= TRAIN_OFF;
                        end else begin
                            capture_fault <= !capture_down;
                            if (capture_down) begin
                                // one try a request while down
                                training    <= 1'b0;
                                train_state <= TRAIN_OFF;
                            end else if (capture_up) begin
                                // put the previous setting back and read once
                                set_edge       <= used_edge;
                                set_code       <= used_code;
                                mover_load     <= 1'b1;
                                mover_slots    <= {used_code, 1'b1};
                                restore_issued <= 1'b0;
                                train_failed   <= 1'b0;
                                train_state    <= TRAIN_RESTORE;
                            end else if (tries == 3'(START_TRIES - 1)) begin
                                capture_down <= 1'b1;
                                training     <= 1'b0;
                                train_state  <= TRAIN_OFF;
                            end else begin
                                tries        <= tries + 3'd1;
                                train_failed <= 1'b0;
                                flag_latched <= 1'b0;
                                train_state  <= TRAIN_WRITE;
                            end
                        end
                    end
                end

                // Keep a restored setting that passes its read. Otherwise try
                // the whole training again, and go down after the last try.
                TRAIN_RESTORE: begin
                    if (train_issue) restore_issued <= 1'b1;
                    if (results_in && !outcome_valid && restore_issued) begin
                        if (!train_failed) begin
                            capture_held <= 1'b1;
                            tries        <= '0;
                            training     <= 1'b0;
                            train_state  <= TRAIN_OFF;
                        end else if (tries == 3'(SERVICE_TRIES - 1)) begin
                            capture_down <= 1'b1;
                            tries        <= '0;
                            training     <= 1'b0;
                            train_state  <= TRAIN_OFF;
                        end else begin
                            tries        <= tries + 3'd1;
                            train_failed <= 1'b0;
                            flag_latched <= 1'b0;
                            train_state  <= TRAIN_WRITE;
                        end
                    end
                end

                default: ;
            endcase

            // Every failed port read is a capture fault. The first sets the
            // strike and the next one puts the device down.
            if (port_read_failed && !capture_down) begin
                capture_fault <= 1'b1;
                strike        <= 1'b1;
                if (strike) capture_down <= 1'b1;
            end

            // A reset of clk_cap drops the training, and the release brings
            // a start-up training, for which commands wait. The set's moves
            // stop with it, because any left would land in the next sweep.
            if (!io_open && training) begin
                training    <= 1'b0;
                train_state <= TRAIN_OFF;
                mover_load  <= 1'b0;
                mover_slots <= '0;
            end
            if (io_open && !io_open_last && io_seen) begin
                train_pending <= 1'b1;
                capture_up    <= 1'b0;
                capture_held  <= 1'b0;
                capture_down  <= 1'b0;
                tries         <= '0;
                strike        <= 1'b0;
            end
        end
    end

    // Register each port read's failure before the strike and the training
    // request use it. A read cut by a clk_cap reset does not count.
    always_ff @(posedge clk_mem or negedge rst_n) begin
        if (!rst_n) port_read_failed <= 1'b0;
        else        port_read_failed <= read_done && !read_training && io_open
                                        && (read_marked || (!read_failed && read_moved != read_words));
    end

    assign capture_state = {trainings, 5'd0, capture_down, capture_held, capture_up, 1'b0, used_run,
                            used_edge, used_code};

    // Register the I/O block's word count before using it, so that the
    // paths from clk_cap stay short. The words themselves are read straight
    // from its buffer, which holds eight.
    always_ff @(posedge clk_mem or negedge rst_n) begin
        if (!rst_n) begin
            count_seen <= '0;
            marks_seen <= '0;
            flag_seen  <= 1'b0;
        end else begin
            count_seen <= capture_count;
            marks_seen <= capture_marks;
            flag_seen  <= delay_flag;
        end
    end

    // Collect read words until the read has them all. The next burst starts
    // meanwhile, and its own read takes over no earlier than its slot 8,
    // which is at least 11 slots after this read's last slot.
    assign word_arrived = read_pointer != count_seen;
    assign pop          = reading && io_open && !read_failed && word_arrived && read_moved != read_words;
    assign read_ended   = state == BUS && !write
                          && ((io_open && bus_end) || (!io_open && step >= 7'(WINDOW_FIRST)));
    assign read_done    = reading && !pop
                          && (read_moved == read_words || read_failed || !io_open
                              || read_wait == 4'(READ_TIMEOUT));

    // Hide a word or response held from the cycle before a port closed, so
    // that a requester in reset never sees one. Linked ports never close, and
    // their valids must leave a flip-flop with no logic after it, because
    // they run to another box.
    logic [3:0] rd_valid_held, resp_valid_held;
    logic [3:0] port_shown;

    assign port_shown = LINKED_PORTS | port_open;
    assign rd_valid   = rd_valid_held & port_shown;
    assign resp_valid = resp_valid_held & port_shown;

    always_ff @(posedge clk_mem or negedge rst_n) begin
        if (!rst_n) begin
            reading      <= 1'b0;
            read_port    <= '0;
            read_words   <= '0;
            read_moved   <= '0;
            read_failed  <= 1'b0;
            read_dropped <= 1'b0;
            read_opened  <= 1'b0;
            read_wait    <= '0;
            read_pointer <= '0;
            read_training <= 1'b0;
            check_edge    <= 1'b0;
            check_code    <= '0;
            read_wrong    <= 1'b0;
            word_checked  <= 1'b0;
            checked_index <= '0;
            read_marks    <= '0;
            read_marked   <= 1'b0;
            rd_valid_held <= '0;
            rd_data       <= '0;
        end else begin
            rd_valid_held <= '0;
            word_checked  <= pop && read_training;
            checked_index <= read_moved[5:0];
            if (word_wrong) read_wrong <= 1'b1;

            if (hand_over) begin
                // drop words left over from an earlier read
                reading      <= 1'b1;
                read_port    <= port;
                read_words   <= words;
                read_moved   <= '0;
                read_failed  <= 1'b0;
                read_dropped <= dropped;
                read_opened  <= opened;
                read_wait    <= '0;
                read_pointer <= count_seen;
                read_training <= train_transfer;
                check_edge    <= result_edge;
                check_code    <= result_code;
                read_wrong    <= 1'b0;
                read_marks    <= marks_seen;
                read_marked   <= 1'b0;
            end else begin
                if (reading && marks_seen != read_marks) begin
                    read_marked <= 1'b1;
                    read_failed <= 1'b1;
                end
                if (reading && read_opened && !port_open[read_port]) read_dropped <= 1'b1;
                if (reading && !io_open) read_failed <= 1'b1;
                if (read_ended) read_wait <= 4'd1;
                else if (read_wait != 0 && read_wait != 4'(READ_TIMEOUT)) read_wait <= read_wait + 4'd1;
                if (read_done) reading <= 1'b0;

                if (pop) begin
                    read_pointer        <= read_pointer + 4'd1;
                    read_moved          <= read_moved + 7'd1;
                    rd_data             <= capture_words[read_pointer[2:0]];
                    rd_valid_held[read_port] <= !read_training && !read_dropped
                                                && !(read_opened && !port_open[read_port]);
                end
            end
        end
    end

    // responses, from the bus for writes and refused commands, from the
    // collector for reads
    always_ff @(posedge clk_mem or negedge rst_n) begin
        if (!rst_n) begin
            resp_valid_held <= '0;
            resp_abort      <= '0;
        end else begin
            resp_valid_held <= '0;
            resp_abort      <= '0;
            if (state == REPLY) begin
                resp_valid_held[port] <= !train_transfer && !dropped && !(opened && !port_open[port]);
                resp_abort[port] <= failed && !train_transfer;
            end
            if (read_done && !read_training) begin
                resp_valid_held[read_port] <= !read_dropped && !(read_opened && !port_open[read_port]);
                resp_abort[read_port] <= read_failed || !io_open || read_moved != read_words;
            end
        end
    end

`ifndef SYNTHESIS
    // the registered pull matches the pull decided in its own cycle
    logic [3:0] pull_now;

    always_comb begin
        pull_now = '0;
        pull_now[port] = !train_transfer && !dropped && (take_word || (state == DRAIN && step >= 7'(DATA_FIRST) && taken != words));
    end

    /* verilator lint_off SYNCASYNCNET */
    always @(posedge clk_mem) begin
        if (rst_n)
            assert (slice_wr_ready == pull_now)
            else $error("hram_ctrl: word pull %b, expected %b", slice_wr_ready, pull_now);
    end
    /* verilator lint_on SYNCASYNCNET */

    // a read is never handed over while the previous one still collects
    always @(posedge clk_mem) begin
        if (hand_over)
            assert (!reading || read_done)
            else $error("hram_ctrl: read handed over while another read collects");
    end
`endif

endmodule

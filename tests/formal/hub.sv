// Scheduler hub equivalence

// scheduler and four engine interface crossings, wired as in hcnn_top
`define HUB_PORTS \
    input  logic             clk_mem, \
    input  logic             clk_eng, \
    input  logic             mem_reset_request, \
    input  logic             eng_reset_request, \
    input  logic             rst_n, \
    input  logic             time_rst_n, \
    input  logic             config_loaded, \
    input  logic             run_bit, \
    input  logic [3:0]       camera_enable, \
    input  logic [15:0]      wait_limit, \
    input  logic [3:0]       frame_done, \
    input  logic [3:0][1:0]  frame_slot, \
    input  logic [3:0][15:0] frame_seq, \
    input  logic [3:0][31:0] frame_timestamp, \
    input  logic [3:0]       link_up, \
    input  logic             res_ready, \
    input  logic             res_free, \
    input  logic [1:0]       res_free_camera, \
    input  logic             res_lost, \
    input  logic [1:0]       res_lost_camera, \
    input  logic [3:0]       eng_present, \
    input  logic [3:0]       eng_idle, \
    input  logic [3:0]       eng_conv1_done, \
    input  logic [3:0]       eng_done, \
    input  logic [3:0][7:0]  eng_done_tag, \
    input  logic [3:0]       eng_done_abort, \
    output logic [3:0][2:0]  slot_lock, \
    output logic [31:0]      time_us, \
    output logic [31:0]      time_gray, \
    output logic             res_valid, \
    output logic [1:0]       res_camera, \
    output logic [15:0]      res_seq, \
    output logic [31:0]      res_time, \
    output logic [3:0]       dropped, \
    output logic [3:0]       aborted, \
    output logic [3:0]       stale, \
    output logic [3:0]       outstanding, \
    output logic             running, \
    output logic             engines_open, \
    output logic [3:0]       open, \
    output logic [3:0]       idle, \
    output logic [3:0]       start_ready, \
    output logic [3:0]       start, \
    output logic [7:0]       start_tag, \
    output logic [1:0]       start_slot, \
    output logic [3:0]       conv1_done, \
    output logic [3:0]       done, \
    output logic [3:0]       done_abort, \
    output logic [3:0]       eng_start, \
    output logic [3:0][7:0]  eng_start_tag, \
    output logic [3:0][1:0]  eng_start_slot

module reference_hub (`HUB_PORTS);

    logic [3:0]      startable;
    logic [3:0][7:0] done_tag;

    for (genvar d = 0; d < 4; d++) begin : engine_cross
        eng_if_cdc_reference interface_cross (
            .clk_mem, .mem_reset_request, .clk_eng, .eng_reset_request,
            .mem_open(open[d]), .mem_idle(idle[d]), .mem_startable(startable[d]),
            .mem_start(start[d]), .mem_start_tag(start_tag), .mem_start_slot(start_slot),
            .mem_start_ready(start_ready[d]), .mem_conv1_done(conv1_done[d]),
            .mem_done(done[d]), .mem_done_tag(done_tag[d]), .mem_done_abort(done_abort[d]),
            .eng_present(eng_present[d]), .eng_idle(eng_idle[d]),
            .eng_start(eng_start[d]), .eng_start_tag(eng_start_tag[d]), .eng_start_slot(eng_start_slot[d]),
            .eng_conv1_done(eng_conv1_done[d]), .eng_done(eng_done[d]), .eng_done_tag(eng_done_tag[d]),
            .eng_done_abort(eng_done_abort[d]));
    end

    scheduler_reference sched (
        .clk(clk_mem), .rst_n, .time_rst_n, .config_loaded, .run_bit, .camera_enable, .wait_limit,
        .frame_done, .frame_slot, .frame_seq, .frame_timestamp, .link_up, .slot_lock, .time_us, .time_gray,
        .engine_open(open), .engine_idle(idle), .engine_startable(startable), .engine_start_ready(start_ready),
        .engine_start(start), .start_tag, .start_slot, .engine_conv1_done(conv1_done), .engine_done(done),
        .engine_done_tag(done_tag), .engine_done_abort(done_abort), .res_valid, .res_ready, .res_camera,
        .res_seq, .res_time, .res_free, .res_free_camera, .res_lost, .res_lost_camera, .dropped, .aborted,
        .stale, .outstanding, .running, .engines_open);

endmodule

module design_hub (`HUB_PORTS);

    logic [3:0]      startable, startable_to_scheduler, done_to_scheduler, done_abort_next;
    logic [3:0][7:0] done_tag_next;

    for (genvar d = 0; d < 4; d++) begin : engine_cross
        eng_if_cdc interface_cross (
            .clk_mem, .mem_reset_request, .clk_eng, .eng_reset_request,
            .mem_open(open[d]), .mem_idle(idle[d]), .mem_startable(startable[d]),
            .mem_start(start[d]), .mem_start_tag(start_tag), .mem_start_slot(start_slot),
            .mem_start_ready(start_ready[d]), .mem_conv1_done(conv1_done[d]),
            .mem_done(done[d]), .mem_done_abort(done_abort[d]),
            .mem_done_tag_next(done_tag_next[d]), .mem_done_abort_next(done_abort_next[d]),
            .eng_present(eng_present[d]), .eng_idle(eng_idle[d]),
            .eng_start(eng_start[d]), .eng_start_tag(eng_start_tag[d]), .eng_start_slot(eng_start_slot[d]),
            .eng_conv1_done(eng_conv1_done[d]), .eng_done(eng_done[d]), .eng_done_tag(eng_done_tag[d]),
            .eng_done_abort(eng_done_abort[d]));
    end

    // Delay copy 0's startable level or its done by one cycle in the planted
    // runs, which the proof must refute.
`ifdef PLANT_DELAY
    logic startable_late;

    always_ff @(posedge clk_mem) startable_late <= startable[0];

    assign startable_to_scheduler = {startable[3:1], startable_late};
`else
    assign startable_to_scheduler = startable;
`endif

`ifdef PLANT_DONE
    logic done_late;

    always_ff @(posedge clk_mem) done_late <= done[0];

    assign done_to_scheduler = {done[3:1], done_late};
`else
    assign done_to_scheduler = done;
`endif

    scheduler sched (
        .clk(clk_mem), .rst_n, .time_rst_n, .config_loaded, .run_bit, .camera_enable, .wait_limit,
        .frame_done, .frame_slot, .frame_seq, .frame_timestamp, .link_up, .slot_lock, .time_us, .time_gray,
        .engine_open(open), .engine_idle(idle), .engine_startable(startable_to_scheduler),
        .engine_start_ready(start_ready), .engine_start(start), .start_tag, .start_slot,
        .engine_conv1_done(conv1_done), .engine_done(done_to_scheduler), .engine_done_abort(done_abort),
        .engine_done_tag_next(done_tag_next), .engine_done_abort_next(done_abort_next),
        .res_valid, .res_ready, .res_camera, .res_seq, .res_time, .res_free,
        .res_free_camera, .res_lost, .res_lost_camera, .dropped, .aborted, .stale, .outstanding, .running,
        .engines_open);

endmodule

module hub_miter (
    input logic             clk_mem,
    input logic             clk_eng,
    input logic             mem_reset_request,
    input logic             eng_reset_request,
    input logic             rst_n,
    input logic             time_rst_n,
    input logic             config_loaded,
    input logic             run_bit,
    input logic [3:0]       camera_enable,
    input logic [15:0]      wait_limit,
    input logic [3:0]       frame_done,
    input logic [3:0][1:0]  frame_slot,
    input logic [3:0][15:0] frame_seq,
    input logic [3:0][31:0] frame_timestamp,
    input logic [3:0]       link_up,
    input logic             res_ready,
    input logic             res_free,
    input logic [1:0]       res_free_camera,
    input logic             res_lost,
    input logic [1:0]       res_lost_camera,
    input logic [3:0]       eng_present,
    input logic [3:0]       eng_idle,
    input logic [3:0]       eng_conv1_done,
    input logic [3:0]       eng_done,
    input logic [3:0][7:0]  eng_done_tag,
    input logic [3:0]       eng_done_abort
);

    // outputs of both hubs, packed in one order
    localparam int WIDTH = 12 + 32 + 32 + 1 + 2 + 16 + 32 + 4 * 4 + 1 + 1 + 4 * 4 + 8 + 2 + 4 * 2 + 4
                           + 4 + 32 + 8;

    logic [WIDTH-1:0] reference_out, design_out;

    reference_hub reference (
        .clk_mem, .clk_eng, .mem_reset_request, .eng_reset_request, .rst_n, .time_rst_n, .config_loaded,
        .run_bit, .camera_enable, .wait_limit, .frame_done, .frame_slot, .frame_seq, .frame_timestamp,
        .link_up, .res_ready, .res_free, .res_free_camera, .res_lost, .res_lost_camera, .eng_present,
        .eng_idle, .eng_conv1_done, .eng_done, .eng_done_tag, .eng_done_abort,
        .slot_lock(reference_out[11:0]), .time_us(reference_out[43:12]), .time_gray(reference_out[75:44]),
        .res_valid(reference_out[76]), .res_camera(reference_out[78:77]), .res_seq(reference_out[94:79]),
        .res_time(reference_out[126:95]), .dropped(reference_out[130:127]), .aborted(reference_out[134:131]),
        .stale(reference_out[138:135]), .outstanding(reference_out[142:139]), .running(reference_out[143]),
        .engines_open(reference_out[144]), .open(reference_out[148:145]), .idle(reference_out[152:149]),
        .start_ready(reference_out[156:153]), .start(reference_out[160:157]),
        .start_tag(reference_out[168:161]), .start_slot(reference_out[170:169]),
        .conv1_done(reference_out[174:171]), .done(reference_out[178:175]), .done_abort(reference_out[182:179]),
        .eng_start(reference_out[186:183]), .eng_start_tag(reference_out[218:187]),
        .eng_start_slot(reference_out[226:219]));

    design_hub revised (
        .clk_mem, .clk_eng, .mem_reset_request, .eng_reset_request, .rst_n, .time_rst_n, .config_loaded,
        .run_bit, .camera_enable, .wait_limit, .frame_done, .frame_slot, .frame_seq, .frame_timestamp,
        .link_up, .res_ready, .res_free, .res_free_camera, .res_lost, .res_lost_camera, .eng_present,
        .eng_idle, .eng_conv1_done, .eng_done, .eng_done_tag, .eng_done_abort,
        .slot_lock(design_out[11:0]), .time_us(design_out[43:12]), .time_gray(design_out[75:44]),
        .res_valid(design_out[76]), .res_camera(design_out[78:77]), .res_seq(design_out[94:79]),
        .res_time(design_out[126:95]), .dropped(design_out[130:127]), .aborted(design_out[134:131]),
        .stale(design_out[138:135]), .outstanding(design_out[142:139]), .running(design_out[143]),
        .engines_open(design_out[144]), .open(design_out[148:145]), .idle(design_out[152:149]),
        .start_ready(design_out[156:153]), .start(design_out[160:157]),
        .start_tag(design_out[168:161]), .start_slot(design_out[170:169]),
        .conv1_done(design_out[174:171]), .done(design_out[178:175]), .done_abort(design_out[182:179]),
        .eng_start(design_out[186:183]), .eng_start_tag(design_out[218:187]),
        .eng_start_slot(design_out[226:219]));

    // Start both hubs in the same state with the scheduler in reset. The
    // crossings start in reset from their synchronizers' initial values.
    (* gclk *) logic step;
    logic first = 1'b1;

    always_ff @(posedge step) first <= 1'b0;

    always_comb if (first) assume (!rst_n && !time_rst_n);

    // the property: every output equal in every step
    always_comb assert (design_out == reference_out);

    // Equal state and the crossings' own invariants, asserted so that the
    // induction starts only from states that the hubs can reach.
    `define SAME(name) always_comb begin \
                           if (first) assume (revised.name == reference.name); \
                           assert (revised.name == reference.name); \
                       end

    `SAME(sched.prescaler)
    `SAME(sched.tick)
    `SAME(sched.done_seen)
    `SAME(sched.link_seen)
    `SAME(sched.res_taken)
    `SAME(sched.free_seen)
    `SAME(sched.free_camera_seen)
    `SAME(sched.lost_seen)
    `SAME(sched.lost_camera_seen)
    `SAME(sched.wait_over)
    `SAME(sched.take_next)
    `SAME(sched.wait_valid)
    `SAME(sched.run_valid)
    `SAME(sched.run_lock)
    `SAME(sched.result_busy)
    `SAME(sched.tag)
    `SAME(sched.queue_count)
    `SAME(sched.frame_ready)

    for (genvar k = 0; k < 4; k++) begin : camera
        `SAME(sched.slot_seen[k])
        `SAME(sched.seq_seen[k])
        `SAME(sched.time_seen[k])
        `SAME(sched.wait_slot[k])
        `SAME(sched.wait_seq[k])
        `SAME(sched.wait_time[k])
        `SAME(sched.wait_age[k])
        `SAME(sched.run_tag[k])
        `SAME(sched.run_slot[k])
        `SAME(sched.run_seq[k])
        `SAME(sched.run_time[k])
        `SAME(sched.hold_mask[k])
        `SAME(sched.hold_age[k])
        `SAME(sched.queue[k])
    end

    // the scheduler's precomputed start condition
    always_comb
        assert (revised.sched.frame_ready == (revised.sched.wait_valid & ~revised.sched.wait_over
                                             & ~revised.sched.run_valid & ~revised.sched.result_busy));

    // the done decisions from the tags compared a cycle ahead
    always_comb begin
        assert (revised.sched.done_match == reference.sched.done_match);
        assert (revised.sched.push == reference.sched.push);
    end

    for (genvar d = 0; d < 4; d++) begin : copy
        `SAME(engine_cross[d].interface_cross.eng_reset.chain)
        `SAME(engine_cross[d].interface_cross.eng_cross_reset.chain)
        `SAME(engine_cross[d].interface_cross.mem_cross_reset.chain)
        `SAME(engine_cross[d].interface_cross.eng_up)
        `SAME(engine_cross[d].interface_cross.mem_up)
        `SAME(engine_cross[d].interface_cross.eng_up_stage.stage[0])
        `SAME(engine_cross[d].interface_cross.eng_up_stage.stage[1])
        `SAME(engine_cross[d].interface_cross.mem_up_stage.stage[0])
        `SAME(engine_cross[d].interface_cross.mem_up_stage.stage[1])
        `SAME(engine_cross[d].interface_cross.settle)
        `SAME(engine_cross[d].interface_cross.settled)
        `SAME(engine_cross[d].interface_cross.started)
        `SAME(engine_cross[d].interface_cross.pending_conv1)
        `SAME(engine_cross[d].interface_cross.pending_done)
        `SAME(engine_cross[d].interface_cross.pending_abort)
        `SAME(engine_cross[d].interface_cross.pending_tag)
        `SAME(engine_cross[d].interface_cross.in_flight)
        `SAME(engine_cross[d].interface_cross.sent_conv1)
        `SAME(engine_cross[d].interface_cross.sent_done)
        `SAME(engine_cross[d].interface_cross.present_level)
        `SAME(engine_cross[d].interface_cross.idle_level)
        `SAME(engine_cross[d].interface_cross.level_stage.stage[0])
        `SAME(engine_cross[d].interface_cross.level_stage.stage[1])
        `SAME(engine_cross[d].interface_cross.start_crossing.request)
        `SAME(engine_cross[d].interface_cross.start_crossing.held)
        `SAME(engine_cross[d].interface_cross.start_crossing.acknowledge)
        `SAME(engine_cross[d].interface_cross.start_crossing.dst_valid)
        `SAME(engine_cross[d].interface_cross.start_crossing.dst_data)
        `SAME(engine_cross[d].interface_cross.start_crossing.req_sync.stage[0])
        `SAME(engine_cross[d].interface_cross.start_crossing.req_sync.stage[1])
        `SAME(engine_cross[d].interface_cross.start_crossing.ack_sync.stage[0])
        `SAME(engine_cross[d].interface_cross.start_crossing.ack_sync.stage[1])
        `SAME(engine_cross[d].interface_cross.report_crossing.request)
        `SAME(engine_cross[d].interface_cross.report_crossing.held)
        `SAME(engine_cross[d].interface_cross.report_crossing.acknowledge)
        `SAME(engine_cross[d].interface_cross.report_crossing.dst_valid)
        `SAME(engine_cross[d].interface_cross.report_crossing.dst_data)
        `SAME(engine_cross[d].interface_cross.report_crossing.req_sync.stage[0])
        `SAME(engine_cross[d].interface_cross.report_crossing.req_sync.stage[1])
        `SAME(engine_cross[d].interface_cross.report_crossing.ack_sync.stage[0])
        `SAME(engine_cross[d].interface_cross.report_crossing.ack_sync.stage[1])

        // the count's zero flag
        always_comb assert (revised.engine_cross[d].interface_cross.settled == (revised.engine_cross[d].interface_cross.settle == 4'd0));

        // the done flop against the arrived word
        always_comb assert (revised.engine_cross[d].interface_cross.mem_done
                            == (revised.engine_cross[d].interface_cross.report_crossing.dst_valid
                                && revised.engine_cross[d].interface_cross.report_crossing.dst_data[9]));

        // Reset synchronizers fill with ones from the first flop, so a chain
        // never holds a one ahead of a zero.
        always_comb begin
            assert (reference.engine_cross[d].interface_cross.eng_reset.chain != 2'b10);
            assert (reference.engine_cross[d].interface_cross.eng_cross_reset.chain != 2'b10);
            assert (reference.engine_cross[d].interface_cross.mem_cross_reset.chain != 2'b10);
        end

        // up levels: mem_up leads the synchronized eng_up, and idle follows it
        always_comb begin
            assert (!reference.engine_cross[d].interface_cross.eng_up_stage.stage[0] || reference.engine_cross[d].interface_cross.mem_up);
            assert (!reference.engine_cross[d].interface_cross.eng_up_stage.stage[1] || reference.engine_cross[d].interface_cross.mem_up);
            assert (!reference.engine_cross[d].interface_cross.idle_level || reference.engine_cross[d].interface_cross.eng_up);
            assert (!reference.engine_cross[d].interface_cross.level_stage.stage[0][0] || reference.engine_cross[d].interface_cross.eng_up_stage.stage[0]);
            assert (!reference.engine_cross[d].interface_cross.level_stage.stage[1][0] || reference.engine_cross[d].interface_cross.eng_up_stage.stage[1]);
        end

        // The start crossing's toggle passes request, its two synchronizer
        // flops, the acknowledge and its two flops in turn, so it changes at
        // one place at most, and the count runs down only once it is back.
        always_comb begin
            assert ($countones({reference.engine_cross[d].interface_cross.start_crossing.request
                                    ^ reference.engine_cross[d].interface_cross.start_crossing.req_sync.stage[0],
                                reference.engine_cross[d].interface_cross.start_crossing.req_sync.stage[0]
                                    ^ reference.engine_cross[d].interface_cross.start_crossing.req_sync.stage[1],
                                reference.engine_cross[d].interface_cross.start_crossing.req_sync.stage[1]
                                    ^ reference.engine_cross[d].interface_cross.start_crossing.acknowledge,
                                reference.engine_cross[d].interface_cross.start_crossing.acknowledge
                                    ^ reference.engine_cross[d].interface_cross.start_crossing.ack_sync.stage[0],
                                reference.engine_cross[d].interface_cross.start_crossing.ack_sync.stage[0]
                                    ^ reference.engine_cross[d].interface_cross.start_crossing.ack_sync.stage[1]}) <= 1);
            assert (reference.engine_cross[d].interface_cross.settle == 4'hF
                    || reference.engine_cross[d].interface_cross.start_crossing.request
                       == reference.engine_cross[d].interface_cross.start_crossing.ack_sync.stage[1]);
        end
    end

endmodule

// Engine interface crossing

module eng_if_cdc (
    input  logic       clk_mem,
    input  logic       mem_reset_request,
    input  logic       clk_eng,
    input  logic       eng_reset_request,

    // scheduler side, clk_mem
    output logic       mem_open,
    output logic       mem_idle,
    output logic       mem_startable,
    input  logic       mem_start,
    input  logic [7:0] mem_start_tag,
    input  logic [1:0] mem_start_slot,
    output logic       mem_start_ready,
    output logic       mem_conv1_done,
    output logic       mem_done,
    output logic       mem_done_abort,
    output logic [7:0] mem_done_tag_next,
    output logic       mem_done_abort_next,

    // engine side, clk_eng
    input  logic       eng_present,
    input  logic       eng_idle,
    output logic       eng_start,
    output logic [7:0] eng_start_tag,
    output logic [1:0] eng_start_slot,
    input  logic       eng_conv1_done,
    input  logic       eng_done,
    input  logic [7:0] eng_done_tag,
    input  logic       eng_done_abort
);

    logic eng_rst_n, eng_cross_rst_n, mem_cross_rst_n;
    logic eng_up, mem_up, eng_up_at_mem, mem_up_at_eng, eng_open;
    logic start_ready;

    // events waiting on the engine side
    logic       pending_conv1, pending_done, pending_abort;
    logic [7:0] pending_tag;
    logic       in_flight, sent_conv1, sent_done;
    logic       report_valid, report_ready;
    logic [10:0] report_word;
    logic       report_sent, report_acknowledged;
    logic       report_arrived, report_arriving;

    // Done and its tag are decoded from the arriving word, conv1_done and
    // abort from the arrived one, so each word leaves some bits unread.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [10:0] arrived_word, arriving_word;
    /* verilator lint_on UNUSEDSIGNAL */

    logic       present_level, idle_level, present_at_mem, idle_at_mem;
    logic [3:0] settle;
    logic       settled;
    logic       started;

    // reset the crossing on either request
    rst_sync eng_reset       (.clk(clk_eng), .rst_req(eng_reset_request), .rst_n(eng_rst_n));
    rst_sync eng_cross_reset (.clk(clk_eng), .rst_req(eng_reset_request || mem_reset_request), .rst_n(eng_cross_rst_n));
    rst_sync mem_cross_reset (.clk(clk_mem), .rst_req(eng_reset_request || mem_reset_request), .rst_n(mem_cross_rst_n));

    // open once both sides are up
    always_ff @(posedge clk_eng or negedge eng_cross_rst_n) begin
        if (!eng_cross_rst_n) eng_up <= 1'b0;
        else                  eng_up <= 1'b1;
    end

    always_ff @(posedge clk_mem or negedge mem_cross_rst_n) begin
        if (!mem_cross_rst_n) mem_up <= 1'b0;
        else                  mem_up <= 1'b1;
    end

    cdc_sync eng_up_stage (.clk(clk_mem), .rst_n(mem_cross_rst_n), .d(eng_up), .q(eng_up_at_mem));
    cdc_sync mem_up_stage (.clk(clk_eng), .rst_n(eng_cross_rst_n), .d(mem_up), .q(mem_up_at_eng));

    // The synchronizer's output rises two edges after the release at the
    // earliest and mem_up one edge after it, and both clear together, so the
    // output alone is the open level and the scheduler takes it from a flop.
    assign mem_open = eng_up_at_mem;
    assign eng_open = eng_up && mem_up_at_eng;

    // start, tag and slot
    cdc_bus #(.WIDTH(10)) start_crossing (
        .src_clk(clk_mem), .src_rst_n(mem_cross_rst_n),
        .src_valid(mem_start && mem_open), .src_ready(start_ready), .src_data({mem_start_tag, mem_start_slot}),
        .dst_clk(clk_eng), .dst_rst_n(eng_cross_rst_n),
        .dst_valid(eng_start), .dst_data({eng_start_tag, eng_start_slot}));

    assign mem_start_ready = start_ready && mem_open;

    // Hold idle low from a start until its acknowledge has settled, longer
    // than the idle level takes to follow the start back across.
    always_ff @(posedge clk_mem or negedge mem_cross_rst_n) begin
        if (!mem_cross_rst_n)       settle <= '0;
        else if (mem_start)         settle <= '1;
        else if (start_ready && settle != '0) settle <= settle - 1'b1;
    end

    // flag the count's next zero
    always_ff @(posedge clk_mem or negedge mem_cross_rst_n) begin
        if (!mem_cross_rst_n) settled <= 1'b1;
        else                  settled <= !mem_start && (settle == '0 || (settle == 4'd1 && start_ready));
    end

    // the copy is busy from a start until it reports done
    always_ff @(posedge clk_eng or negedge eng_rst_n) begin
        if (!eng_rst_n)     started <= 1'b0;
        else if (eng_start) started <= 1'b1;
        else if (eng_done)  started <= 1'b0;
    end

    // Events wait in the engine's own reset, so a report made while the
    // crossing is closed goes out when it reopens. A sent event is cleared
    // only on its acknowledge, and one lost in a reset is sent again.
    assign report_sent         = report_valid && report_ready;
    assign report_acknowledged = in_flight && report_ready;

    always_ff @(posedge clk_eng or negedge eng_rst_n) begin
        if (!eng_rst_n) begin
            pending_conv1 <= 1'b0;
            pending_done  <= 1'b0;
            pending_abort <= 1'b0;
            pending_tag   <= '0;
        end else begin
            if (report_acknowledged && sent_conv1) pending_conv1 <= 1'b0;
            if (report_acknowledged && sent_done)  pending_done  <= 1'b0;
            if (eng_conv1_done) pending_conv1 <= 1'b1;
            if (eng_done) begin
                pending_done  <= 1'b1;
                pending_abort <= eng_done_abort;
                pending_tag   <= eng_done_tag;
            end
        end
    end

    always_ff @(posedge clk_eng or negedge eng_cross_rst_n) begin
        if (!eng_cross_rst_n) begin
            in_flight  <= 1'b0;
            sent_conv1 <= 1'b0;
            sent_done  <= 1'b0;
        end else if (report_sent) begin
            in_flight  <= 1'b1;
            sent_conv1 <= pending_conv1;
            sent_done  <= pending_done;
        end else if (report_acknowledged) begin
            in_flight <= 1'b0;
        end
    end

    assign report_valid = eng_open && !in_flight && (pending_conv1 || pending_done);
    assign report_word  = {pending_conv1, pending_done, pending_abort, pending_tag};

    cdc_bus #(.WIDTH(11)) report_crossing (
        .src_clk(clk_eng), .src_rst_n(eng_cross_rst_n),
        .src_valid(report_valid), .src_ready(report_ready), .src_data(report_word),
        .dst_clk(clk_mem), .dst_rst_n(mem_cross_rst_n),
        .dst_valid(report_arrived), .dst_data(arrived_word),
        .dst_next_valid(report_arriving), .dst_next_data(arriving_word));

    assign mem_conv1_done = report_arrived && arrived_word[10];
    assign mem_done_abort = arrived_word[8];

    // Decode done from the word that arrives on the next edge, so that the
    // scheduler takes it from a flop. It equals the arrived word's decode in
    // every cycle, and the scheduler compares the next tag the same way.
    always_ff @(posedge clk_mem or negedge mem_cross_rst_n) begin
        if (!mem_cross_rst_n) mem_done <= 1'b0;
        else                  mem_done <= report_arriving && arriving_word[9];
    end

    assign mem_done_tag_next   = arriving_word[7:0];
    assign mem_done_abort_next = arriving_word[8];

    // Idle is reported only after the done of the last start and with no
    // event waiting or in flight, so the scheduler always sees a copy's done
    // before it sees the copy idle.
    always_ff @(posedge clk_eng or negedge eng_cross_rst_n) begin
        if (!eng_cross_rst_n) begin
            present_level <= 1'b0;
            idle_level    <= 1'b0;
        end else begin
            present_level <= eng_present;
            idle_level    <= eng_idle && eng_open && !eng_start && !started && !eng_conv1_done && !eng_done
                             && !pending_conv1 && !pending_done && !in_flight;
        end
    end

    cdc_sync #(.WIDTH(2)) level_stage (
        .clk(clk_mem), .rst_n(mem_cross_rst_n),
        .d({present_level, idle_level}), .q({present_at_mem, idle_at_mem}));

    assign mem_idle = idle_at_mem && mem_open && !mem_start && settled;

    // A copy can take a start when it is open, present, idle and the start
    // crossing is ready. The idle level is set a clk_eng cycle after eng_up at
    // the earliest and crosses on the same edges, so it implies open even
    // where two synchronizers resolve apart, and the count runs down only
    // while the start crossing is ready.
    assign mem_startable = present_at_mem && idle_at_mem && !mem_start && settled;

endmodule

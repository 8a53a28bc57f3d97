// Activation bank and pointwise array

module engine_pointwise
    import engine_pkg::*;
#(
    parameter int PIXELS = 1
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   flush,
    input  logic                   layer_start,
    input  layer_t                 layer,
    output logic                   busy,

    // bank writes and handshake with the depthwise unit
    input  logic                   bank_write,
    input  logic [9:0]             bank_addr,
    input  logic [8*PIXELS-1:0]    bank_enable,
    input  logic [256*PIXELS-1:0]  bank_data,
    input  logic [15:0]            filling_band,
    input  logic [7:0]             rows_written,
    output logic [15:0]            bands_released,

    // weight records from the reader
    input  logic                   record_write,
    input  logic [9:0]             record_addr,
    input  logic [RECORD_BITS-1:0] record_data,
    input  logic [15:0]            blocks_loaded,
    output logic [15:0]            blocks_used,

    // one entry per pixel word to the output writer
    output logic                   result_valid,
    output logic [8*LANES*PIXELS-1:0] result_data,
    input  logic                   result_pop
);

    localparam int RESULT_BITS = 3;
    localparam int RESULT_DEPTH = 1 << RESULT_BITS;
    localparam int CLUSTERS = 2;
    localparam int CLUSTER_LANES = LANES / CLUSTERS;

    // ------------------------------------------------------------------
    // Bank, two halves of 512 words, a memory for each group of four
    // channels (of each pixel in F). The read register of every memory but
    // the selected group's is cleared, which the block RAM does with its own
    // output reset, so the group is the OR of the read words. The words are
    // registered once before the OR, because the block RAM's output is late.

    localparam int PIECES = 8 * PIXELS;

    logic [9:0]        bank_read_addr;
    logic [PIECES-1:0] bank_clear;
    logic [31:0]       piece_q [PIECES];

    for (genvar i = 0; i < PIECES; i++) begin : g_bank
        (* no_rw_check *) logic [31:0] piece [1024];
        logic [31:0] read_word;

        always_ff @(posedge clk) begin
            if (bank_write && bank_enable[i]) piece[bank_addr] <= bank_data[32*i +: 32];
        end

        always_ff @(posedge clk) begin
            if (bank_clear[i]) read_word <= '0;
            else               read_word <= piece[bank_read_addr];
        end

        assign piece_q[i] = read_word;
    end

    // Weight buffer, two halves of 512 records
    (* no_rw_check *) logic [RECORD_BITS-1:0] records [1024];
    logic [9:0]             record_read_addr;
    logic [RECORD_BITS-1:0] record_q;

    always_ff @(posedge clk) begin
        if (record_write) records[record_addr] <= record_data;
        record_q <= records[record_read_addr];
    end

    // ------------------------------------------------------------------
    // Sequencer: band, block, pixel word, group

    typedef enum logic [2:0] {SEQ_IDLE, SEQ_BAND, SEQ_BLOCK, SEQ_BIAS, SEQ_RUN} seq_state_t;

    seq_state_t  state;
    logic [15:0] band;
    logic [7:0]  band_rows, band_row;
    logic [11:0] band_first_row;
    logic [15:0] block;
    logic [9:0]  block_base;
    logic [11:0] word_x;
    logic [8:0]  group;
    logic [9:0]  word_base;
    logic [RESULT_BITS:0] inflight;
    logic [2:0]  bias_gap;
    logic        row_ready, weights_ready, credit, row_settled, block_settled, spaced;
    logic        issue_group, issue_bias, issue_first;
    logic        group_zero, group_last, word_last, row_last, block_last, band_last;
    logic        groups_single, words_single, blocks_single;
    logic        pixel_end, row_end, block_end, band_end;
    logic [11:0] rows_left;
    logic        bias_second;

    assign rows_left = layer.out_h - band_first_row;

    // Decide from registered flags only. The bank and weight checks lag by
    // a cycle and only ever become true later than the state they follow,
    // except after a row or block change, which waits one cycle for them.
    always_ff @(posedge clk) begin
        row_ready     <= filling_band > band || (filling_band == band && rows_written > band_row);
        weights_ready <= layer.cached ? blocks_loaded > block : blocks_loaded > blocks_used;
        band_last     <= band_first_row + 12'(band_rows) == layer.out_h;
        groups_single <= layer.records == 10'd1;
        words_single  <= layer.pixel_words == 12'd1;
        blocks_single <= layer.blocks == 16'd1;
    end

    // last lane pair of the last block, whose odd lane count leaves its final pair half used
    logic [2:0] tail_last_pair;

    always_ff @(posedge clk) tail_last_pair <= 3'((layer.last_block_size - 4'd1) >> 1);

    assign issue_group = state == SEQ_RUN && !flush && (!group_zero || (row_ready && credit && row_settled && spaced));
    assign issue_bias  = state == SEQ_BIAS && !flush;
    assign issue_first = issue_group && group_zero;

    assign pixel_end = group_last;
    assign row_end   = group_last && word_last;
    assign block_end = row_end && row_last;
    assign band_end  = block_end && block_last;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state          <= SEQ_IDLE;
            band           <= '0;
            band_rows      <= '0;
            band_row       <= '0;
            band_first_row <= '0;
            block          <= '0;
            block_base     <= '0;
            word_x         <= '0;
            group          <= '0;
            word_base      <= '0;
            bias_gap       <= '0;
            bias_second    <= 1'b0;
            blocks_used    <= '0;
            group_zero     <= 1'b1;
            group_last     <= 1'b0;
            word_last      <= 1'b0;
            row_last       <= 1'b0;
            block_last     <= 1'b0;
            row_settled    <= 1'b0;
            block_settled  <= 1'b0;
        end else if (flush) begin
            state <= SEQ_IDLE;
        end else if (layer_start) begin
            state          <= SEQ_BAND;
            band           <= '0;
            band_first_row <= '0;
            block          <= '0;
            block_last     <= layer.blocks == 16'd1;
            block_base     <= '0;
            blocks_used    <= '0;
        end else begin
            if (bias_gap != 0) bias_gap <= bias_gap - 3'd1;
            row_settled <= !(issue_group && row_end);
            case (state)
                SEQ_BAND: begin
                    band_rows     <= (rows_left < 12'(layer.band)) ? rows_left[7:0] : layer.band;
                    block_settled <= 1'b0;
                    state         <= SEQ_BLOCK;
                end
                SEQ_BLOCK: begin
                    band_row      <= '0;
                    row_last      <= band_rows == 8'd1;
                    word_x        <= '0;
                    word_last     <= words_single;
                    group         <= '0;
                    group_zero    <= 1'b1;
                    group_last    <= groups_single;
                    word_base     <= '0;
                    bias_second   <= 1'b0;
                    block_settled <= 1'b1;
                    if (block_settled && weights_ready && bias_gap == 0) state <= SEQ_BIAS;
                end
                SEQ_BIAS: begin
                    bias_second <= 1'b1;
                    if (bias_second) state <= SEQ_RUN;
                    else bias_gap <= 3'd4;
                end
                SEQ_RUN: begin
                    if (issue_group) begin
                        if (pixel_end) begin
                            group      <= '0;
                            group_zero <= 1'b1;
                            group_last <= groups_single;
                            word_base  <= word_base + 10'(layer.slices);
                            if (word_last) begin
                                word_x    <= '0;
                                word_last <= words_single;
                            end else begin
                                word_x    <= word_x + 12'd1;
                                word_last <= word_x + 12'd2 == layer.pixel_words;
                            end
                        end else begin
                            group      <= group + 9'd1;
                            group_zero <= 1'b0;
                            group_last <= 10'(group) + 10'd2 == layer.records;
                        end
                        if (row_end) begin
                            band_row <= band_row + 8'd1;
                            row_last <= band_row + 8'd2 == band_rows;
                        end
                        if (block_end) begin
                            blocks_used   <= blocks_used + 16'd1;
                            block_settled <= 1'b0;
                            if (layer.cached) block_base <= block_base + layer.block_slots;
                            if (band_end) begin
                                block          <= '0;
                                block_last     <= blocks_single;
                                block_base     <= '0;
                                band           <= band + 16'd1;
                                band_first_row <= band_first_row + 12'(band_rows);
                                if (band_last) state <= SEQ_IDLE;
                                else state <= SEQ_BAND;
                            end else begin
                                block      <= block + 16'd1;
                                block_last <= block + 16'd2 == layer.blocks;
                                state      <= SEQ_BLOCK;
                            end
                        end
                    end
                end
                default: ;
            endcase
        end
    end

    // Streamed blocks alternate between the halves; cached layers sit in half 0
    logic [9:0] record_base;

    assign record_base = layer.cached ? block_base : {blocks_used[0], 9'd0};

    // Count pixel words in flight and in the result queue. The credit flag
    // is registered from the count that the next cycle will see.
    logic [RESULT_BITS:0] inflight_next;

    assign inflight_next = inflight + (RESULT_BITS+1)'(issue_first) - (RESULT_BITS+1)'(result_pop);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            inflight <= '0;
            credit   <= 1'b0;
        end else if (flush || layer_start) begin
            inflight <= '0;
            credit   <= 1'b1;
        end else begin
            inflight <= inflight_next;
            credit   <= inflight_next < (RESULT_BITS+1)'(RESULT_DEPTH);
        end
    end

    // Start pixel words at least one cycle per lane pair apart, so that a
    // finished word stays in place while it is requantized. The output
    // writer takes as long for each word, so this never sets the rate.
    logic [2:0] word_pairs, spacing, spacing_next;

    assign word_pairs   = block_last ? tail_last_pair + 3'd1 : 3'(LANES / 2);
    assign spacing_next = issue_first ? word_pairs - 3'd1 : (spacing != 0) ? spacing - 3'd1 : 3'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            spacing <= '0;
            spaced  <= 1'b1;
        end else if (flush || layer_start) begin
            spacing <= '0;
            spaced  <= 1'b1;
        end else begin
            spacing <= spacing_next;
            spaced  <= spacing_next == 0;
        end
    end

    // ------------------------------------------------------------------
    // Pipeline control

    typedef struct packed {
        logic       group;
        logic       bias_low;
        logic       bias_high;
        logic       first;
        logic       last;
        logic       tail;
    } step_t;

    step_t step0, issued, step1, step2, step3, step4, step5, step6, step7, step_sum;

    always_comb begin
        step0.group     = issue_group;
        step0.bias_low  = issue_bias && !bias_second;
        step0.bias_high = issue_bias && bias_second;
        step0.first     = group_zero;
        step0.last      = pixel_end;
        step0.tail      = block_last;
    end

    // A dense layer counts records, two to each input group, so its group
    // and bank word come from the record count halved.
    logic [2:0] bank_select;

    assign bank_select = layer.dense ? group[3:1] : group[2:0];

    // Register the issue and both read addresses, so that the memories see
    // no sequencer logic. The pipeline below is one cycle later for it.
    always_ff @(posedge clk) begin
        record_read_addr <= issue_bias ? record_base + 10'(bias_second)
                                       : record_base + 10'd2 + 10'(group);
        bank_read_addr   <= {band[0], 9'(word_base + 10'(layer.dense ? group[8:4] : group[8:3]))};
        for (int i = 0; i < PIECES; i++) bank_clear[i] <= bank_select != 3'(i % 8);
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issued <= '0;
            step1  <= '0;
            step2  <= '0;
            step3  <= '0;
            step4  <= '0;
            step5  <= '0;
            step6  <= '0;
            step7  <= '0;
        end else begin
            issued <= flush ? '0 : step0;
            step1  <= flush ? '0 : issued;
            step2  <= flush ? '0 : step1;
            step3  <= flush ? '0 : step2;
            step4  <= flush ? '0 : step3;
            step5  <= flush ? '0 : step4;
            step6  <= flush ? '0 : step5;
            step7  <= flush ? '0 : step6;
        end
    end

    // ------------------------------------------------------------------
    // Broadcast of the selected group, registered per cluster and per lane

    logic [31:0]            bank_word [PIECES];
    logic [31:0]            bank_group [PIXELS];
    logic [RECORD_BITS-1:0] record_1, record_2;
    logic [31:0] cluster_group [PIXELS][CLUSTERS];
    logic [31:0] lane_group [PIXELS][LANES];
    logic [7:0]  weight0 [LANES], weight1 [LANES];
    logic [1:0]  index0 [LANES], index1 [LANES];
    logic [31:0] bias_pending [LANES];
    logic [31:0] bias [LANES];

    always_comb begin
        for (int p = 0; p < PIXELS; p++)
            bank_group[p] = bank_word[8*p] | bank_word[8*p+1] | bank_word[8*p+2] | bank_word[8*p+3]
                          | bank_word[8*p+4] | bank_word[8*p+5] | bank_word[8*p+6] | bank_word[8*p+7];
    end

    // Every cluster and lane register is a variable of its own with keep on
    // its block, because synthesis otherwise merges the copies into one
    // register per pixel
    for (genvar p = 0; p < PIXELS; p++) begin : g_broadcast
        for (genvar c = 0; c < CLUSTERS; c++) begin : g_cluster
            logic [31:0] selected;

            (* keep *) always_ff @(posedge clk) selected <= bank_group[p];

            assign cluster_group[p][c] = selected;
        end
        for (genvar l = 0; l < LANES; l++) begin : g_lane
            logic [31:0] copied;

            (* keep *) always_ff @(posedge clk) copied <= cluster_group[p][l / CLUSTER_LANES];

            assign lane_group[p][l] = copied;
        end
    end

    always_ff @(posedge clk) begin
        // Copy word by word, because Icarus refuses a whole unpacked array
        // in a nonblocking assignment.
        for (int i = 0; i < PIECES; i++) bank_word[i] <= piece_q[i];
        record_1  <= record_q;
        record_2  <= record_1;
        for (int l = 0; l < LANES; l++) begin
            weight0[l] <= record_2[16*l +: 8];
            weight1[l] <= record_2[16*l+8 +: 8];
            index0[l]  <= record_2[160 + 4*l +: 2];
            index1[l]  <= record_2[162 + 4*l +: 2];
        end

        // Biases of five lanes per record. A bias record keeps its 20 bytes
        // where the parser shifted them in, at the top of the record.
        if (step3.bias_low)
            for (int l = 0; l < 5; l++) bias_pending[l] <= record_2[40 + 32*l +: 32];
        if (step3.bias_high)
            for (int l = 5; l < 10; l++) bias_pending[l] <= record_2[40 + 32*(l-5) +: 32];
        if (step_sum.bias_low)
            for (int l = 0; l < 5; l++) bias[l] <= bias_pending[l];
        if (step_sum.bias_high)
            for (int l = 5; l < 10; l++) bias[l] <= bias_pending[l];
    end

    // ------------------------------------------------------------------
    // Lanes: two multipliers each, accumulating over the groups of a pixel

    logic [7:0]  mult_a0 [PIXELS][LANES], mult_a1 [PIXELS][LANES];
    logic [7:0]  mult_w0 [PIXELS][LANES], mult_w1 [PIXELS][LANES];
    logic [15:0] product0 [PIXELS][LANES], product1 [PIXELS][LANES];
    logic [15:0] held0 [PIXELS][LANES], held1 [PIXELS][LANES];
    logic [15:0] addend0 [PIXELS][LANES], addend1 [PIXELS][LANES];
    logic [31:0] accumulator [PIXELS][LANES];
    logic [31:0] accumulator_next [PIXELS][LANES];

    // Give every multiplier its own weight register, so that it can sit
    // next to the multiplier, and keep the copies of the two pixels apart
    for (genvar p = 0; p < PIXELS; p++) begin : g_weight
        for (genvar l = 0; l < LANES; l++) begin : g_lane
            logic [7:0] first, second;

            (* keep *) always_ff @(posedge clk) first <= weight0[l];
            (* keep *) always_ff @(posedge clk) second <= weight1[l];

            assign mult_w0[p][l] = first;
            assign mult_w1[p][l] = second;
        end
    end

    always_ff @(posedge clk) begin
        for (int p = 0; p < PIXELS; p++)
            for (int l = 0; l < LANES; l++) begin
                mult_a0[p][l]  <= lane_group[p][l][8*index0[l] +: 8];
                mult_a1[p][l]  <= lane_group[p][l][8*index1[l] +: 8];
                product0[p][l] <= 16'($signed(mult_a0[p][l]) * $signed(mult_w0[p][l]));
                product1[p][l] <= 16'($signed(mult_a1[p][l]) * $signed(mult_w1[p][l]));
                held0[p][l]    <= product0[p][l];
                held1[p][l]    <= product1[p][l];
            end
    end

    // F spreads its multipliers over three DSP rows, so it registers each
    // product once more before the accumulator; S adds them straight away
    assign step_sum = (PIXELS > 1) ? step7 : step6;

    always_comb begin
        for (int p = 0; p < PIXELS; p++)
            for (int l = 0; l < LANES; l++) begin
                addend0[p][l] = (PIXELS > 1) ? held0[p][l] : product0[p][l];
                addend1[p][l] = (PIXELS > 1) ? held1[p][l] : product1[p][l];
                accumulator_next[p][l] = (step_sum.first ? bias[l] : accumulator[p][l])
                    + 32'($signed(addend0[p][l]) + $signed(addend1[p][l]));
            end
    end

    logic                        finished, finished_tail;
    logic [32*LANES*PIXELS-1:0]  finished_data;

    always_ff @(posedge clk) begin
        for (int p = 0; p < PIXELS; p++)
            for (int l = 0; l < LANES; l++) begin
                if (step_sum.group) accumulator[p][l] <= accumulator_next[p][l];
                if (step_sum.group && step_sum.last)
                    finished_data[32*(LANES*p+l) +: 32] <= accumulator_next[p][l];
            end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) finished <= 1'b0;
        else finished <= !flush && step_sum.group && step_sum.last;
    end

    always_ff @(posedge clk) begin
        if (step_sum.group && step_sum.last) finished_tail <= step_sum.tail;
    end

    // ------------------------------------------------------------------
    // Requantize a finished word one lane pair of each pixel per cycle:
    // select, add the rounding term, shift, saturate into the queue word.
    // The lanes add the bias without the rounding term, and the sums wrap
    // at 32 bits, so adding it here gives the same result.

    typedef logic [1:0][31:0] pair_sums_t;

    logic                      selecting, select_last, requant_running;
    logic [2:0]                select_pair, last_pair;
    logic                      selected_valid, rounded_valid, shifted_valid;
    logic                      selected_end, rounded_end, shifted_end, word_ready;
    logic [2:0]                selected_pair, rounded_pair, shifted_pair;
    pair_sums_t                selected [PIXELS];
    pair_sums_t                rounded [PIXELS];
    pair_sums_t                shifted [PIXELS];
    logic [31:0]               pw_round;
    logic [8*LANES*PIXELS-1:0] requant_word;

    always_ff @(posedge clk) pw_round <= rounding(layer.pw_shift);

    assign selecting   = finished || requant_running;
    assign select_last = select_pair == (finished ? (finished_tail ? tail_last_pair : 3'(LANES / 2 - 1))
                                                  : last_pair);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            requant_running <= 1'b0;
            select_pair     <= '0;
            last_pair       <= '0;
            selected_valid  <= 1'b0;
            rounded_valid   <= 1'b0;
            shifted_valid   <= 1'b0;
            word_ready      <= 1'b0;
        end else if (flush || layer_start) begin
            requant_running <= 1'b0;
            select_pair     <= '0;
            selected_valid  <= 1'b0;
            rounded_valid   <= 1'b0;
            shifted_valid   <= 1'b0;
            word_ready      <= 1'b0;
        end else begin
            if (finished) last_pair <= finished_tail ? tail_last_pair : 3'(LANES / 2 - 1);
            if (selecting) begin
                requant_running <= !select_last;
                select_pair     <= select_last ? 3'd0 : select_pair + 3'd1;
            end
            selected_valid <= selecting;
            rounded_valid  <= selected_valid;
            shifted_valid  <= rounded_valid;
            word_ready     <= shifted_valid && shifted_end;
        end
    end

    always_ff @(posedge clk) begin
        selected_end  <= select_last;
        selected_pair <= select_pair;
        rounded_end   <= selected_end;
        rounded_pair  <= selected_pair;
        shifted_end   <= rounded_end;
        shifted_pair  <= rounded_pair;
        for (int p = 0; p < PIXELS; p++)
            for (int h = 0; h < 2; h++) begin
                selected[p][h] <= finished_data[32*(LANES*p + 2*select_pair + h) +: 32];
                rounded[p][h]  <= selected[p][h] + pw_round;
                shifted[p][h]  <= shift_down(rounded[p][h], layer.pw_shift);
            end
        if (shifted_valid)
            for (int p = 0; p < PIXELS; p++)
                for (int j = 0; j < LANES / 2; j++)
                    if (shifted_pair == 3'(j))
                        for (int h = 0; h < 2; h++)
                            requant_word[8*(LANES*p + 2*j + h) +: 8] <= saturate(shifted[p][h], layer.pw_relu);
    end

    logic [RESULT_BITS:0] result_count;

    engine_fifo #(.WIDTH(8 * LANES * PIXELS), .ADDR_WIDTH(RESULT_BITS), .HEAD_REGISTER(1'b0)) result_fifo (
        .clk, .rst_n, .flush(flush || layer_start),
        .push(word_ready), .push_data(requant_word),
        .pop(result_pop), .head_valid(result_valid), .head(result_data), .count(result_count));

    // A band is released when the sequencer moves past it
    assign bands_released = band;

    assign busy = state != SEQ_IDLE;

endmodule

// Output writer

module engine_writer
    import engine_pkg::*;
#(
    parameter int PIXELS = 1
) (
    input  logic                       clk,
    input  logic                       rst_n,
    input  logic                       flush,
    input  logic                       layer_start,
    input  layer_t                     layer,
    output logic                       busy,

    input  logic                       result_valid,
    input  logic [8*LANES*PIXELS-1:0]  result_data,
    output logic                       result_pop,

    // bursts to the ports
    output logic [PIXELS-1:0]          write_valid,
    output logic [PIXELS-1:0][22:0]    write_addr,
    output logic [PIXELS-1:0][6:0]     write_len,
    input  logic [PIXELS-1:0]          write_taken,
    output logic [PIXELS-1:0][15:0]    write_word,
    output logic [PIXELS-1:0][1:0]     write_strb,
    input  logic [PIXELS-1:0]          write_word_pop
);

    localparam int PORTS  = PIXELS;
    localparam bit WIDE   = PIXELS == 2;
    localparam int HALVES = PIXELS;

    // In F a step emits two halfwords, one of each lane pair it covers,
    // unless the layer's width is odd and a row can end on one pixel, or its
    // channel count is odd and a pixel can end on one byte
    logic wide_step;

    assign wide_step = WIDE && !layer.out_w[0] && !layer.out_c[0];

    function automatic logic [3:0] lane_pair(input logic [3:0] halfword, input logic [2:0] half);
        return (halfword < 4'(half)) ? halfword : halfword + 4'd5 - 4'(half);
    endfunction

    // ------------------------------------------------------------------
    // Walk band, block, row, pixel word, pixel and lane pair

    logic        active, settle;
    logic [7:0]  band_rows, band_row, next_band_rows;
    logic [11:0] band_first_row;
    logic [15:0] block;
    logic [15:0] channels_left;
    logic [3:0]  block_size, next_block_size, first_block_size;
    logic [23:0] band_base, row_base, block_start, segment_start;
    logic [23:0] next_row_offset, next_block_offset, next_band_offset;
    logic [11:0] word_x;
    logic        pixel;
    logic [2:0]  pair;
    logic [23:0] offset;
    logic        room;
    logic        step, half_step;
    logic        last_pair, last_pixel_of_word, last_word, segment_end;
    logic        row_last, block_last, band_final, words_single;
    logic        pair_single, next_pair_single, first_pair_single, single_next;
    logic [11:0] rows_left;
    logic [23:0] ten_widths;

    assign rows_left = layer.out_h - band_first_row;

    // Prepare the next segment's offsets and sizes. They only change at a
    // segment end, which is followed by one idle cycle, so they have settled
    // by the next segment end.
    always_ff @(posedge clk) begin
        ten_widths        <= {9'd0, layer.out_w, 3'd0} + {11'd0, layer.out_w, 1'b0};
        next_row_offset   <= segment_start + layer.out_row_bytes;
        next_block_offset <= block_start + ten_widths;
        next_band_offset  <= row_base + layer.out_row_bytes;
        row_last          <= band_row + 8'd1 == band_rows;
        block_last        <= block + 16'd1 == layer.blocks;
        band_final        <= band_first_row + 12'(band_rows) == layer.out_h;
        next_band_rows    <= (rows_left - 12'(band_rows) < 12'(layer.band)) ? 8'(rows_left - 12'(band_rows))
                                                                             : layer.band;
        next_block_size   <= (channels_left - 16'd10 < 16'd10) ? 4'(channels_left - 16'd10) : 4'd10;
        first_block_size  <= (layer.out_c < 16'd10) ? layer.out_c[3:0] : 4'd10;
        words_single      <= layer.pixel_words == 12'd1;
        pair_single       <= block_size < 4'd3;
        next_pair_single  <= next_block_size < 4'd3;
        first_pair_single <= first_block_size < 4'd3;
    end

    assign last_pixel_of_word = (PIXELS == 1) || wide_step || pixel || (last_word && layer.out_w[0]);
    assign segment_end        = last_pair && last_pixel_of_word && last_word;

    // the next pixel has a single lane pair
    assign single_next = (!segment_end || !row_last) ? pair_single
                       : !block_last ? next_pair_single : first_pair_single;

    assign step       = active && result_valid && room && !flush && !settle;
    assign result_pop = step && last_pair && last_pixel_of_word;

    // the last lane pair of an odd block holds one byte
    assign half_step = last_pair && block_size[0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active         <= 1'b0;
            settle         <= 1'b0;
            band_rows      <= '0;
            band_row       <= '0;
            band_first_row <= '0;
            block          <= '0;
            channels_left  <= '0;
            block_size     <= '0;
            band_base      <= '0;
            row_base       <= '0;
            block_start    <= '0;
            segment_start  <= '0;
            word_x         <= '0;
            last_word      <= 1'b0;
            pixel          <= 1'b0;
            pair           <= '0;
            last_pair      <= 1'b0;
            offset         <= '0;
        end else if (flush) begin
            active <= 1'b0;
        end else if (layer_start) begin
            active         <= 1'b1;
            settle         <= 1'b1;
            band_rows      <= (layer.out_h < 12'(layer.band)) ? layer.out_h[7:0] : layer.band;
            band_row       <= '0;
            band_first_row <= '0;
            block          <= '0;
            channels_left  <= layer.out_c;
            block_size     <= (layer.out_c < 16'd10) ? layer.out_c[3:0] : 4'd10;
            band_base      <= '0;
            row_base       <= '0;
            block_start    <= '0;
            segment_start  <= '0;
            word_x         <= '0;
            last_word      <= layer.pixel_words == 12'd1;
            pixel          <= 1'b0;
            pair           <= '0;
            last_pair      <= layer.out_c < 16'd3;
            offset         <= '0;
        end else begin
            settle <= step && segment_end;
            if (step) begin
                offset <= offset + (wide_step ? 24'd4 : half_step ? 24'd1 : 24'd2);

                // the last lane pair of a pixel, for the block size that comes next
                if (!last_pair) begin
                    pair      <= pair + 3'd1;
                    last_pair <= {pair, 1'b0} + 4'd4 >= block_size;
                end else begin
                    pair      <= '0;
                    last_pair <= single_next;
                end
                if (last_pair) pixel <= !last_pixel_of_word;
                if (last_pair && last_pixel_of_word) begin
                    if (last_word) begin
                        word_x    <= '0;
                        last_word <= words_single;
                    end else begin
                        word_x    <= word_x + 12'd1;
                        last_word <= word_x + 12'd2 == layer.pixel_words;
                    end
                end

                // next row of this block, or the next block of the band, or the next band
                if (segment_end) begin
                    if (!row_last) begin
                        band_row      <= band_row + 8'd1;
                        row_base      <= next_band_offset;
                        segment_start <= next_row_offset;
                        offset        <= next_row_offset;
                    end else if (!block_last) begin
                        band_row      <= '0;
                        block         <= block + 16'd1;
                        channels_left <= channels_left - 16'd10;
                        block_size    <= next_block_size;
                        row_base      <= band_base;
                        block_start   <= next_block_offset;
                        segment_start <= next_block_offset;
                        offset        <= next_block_offset;
                    end else begin
                        band_row       <= '0;
                        block          <= '0;
                        channels_left  <= layer.out_c;
                        block_size     <= first_block_size;
                        band_base      <= next_band_offset;
                        row_base       <= next_band_offset;
                        block_start    <= next_band_offset;
                        segment_start  <= next_band_offset;
                        offset         <= next_band_offset;
                        band_first_row <= band_first_row + 12'(band_rows);
                        band_rows      <= next_band_rows;
                        if (band_final) active <= 1'b0;
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Take two requantized lanes into each halfword

    logic                    take_valid, take_single, take_end;
    logic [HALVES-1:0][15:0] take_data;
    logic [23:0]             take_offset;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) take_valid <= 1'b0;
        else        take_valid <= step;
    end

    always_ff @(posedge clk) begin
        take_offset <= offset;
        take_single <= half_step;
        take_end    <= segment_end;
    end

    generate
        if (PIXELS == 1) begin : g_plain_select
            always_ff @(posedge clk) take_data[0] <= result_data[8*(LANES*pixel + 2*pair) +: 16];
        end else begin : g_pair_select
            // Lane pair of each halfword in the result word, 5 · pixel + pair,
            // prepared a step ahead. A wide step covers halfwords 2 · pair and
            // 2 · pair + 1 of the result, pixel 0's lane pairs first.
            logic [3:0] select [HALVES];
            logic [2:0] half;

            assign half = block_size[3:1];

            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    select[0] <= '0;
                    select[1] <= '0;
                end else if (layer_start) begin
                    select[0] <= '0;
                    select[1] <= (layer.out_c == 16'd2) ? 4'd5 : 4'd1;
                end else if (step) begin
                    if (!last_pair) begin
                        select[0] <= wide_step ? lane_pair({pair, 1'b0} + 4'd2, half) : select[0] + 4'd1;
                        select[1] <= lane_pair({pair, 1'b1} + 4'd2, half);
                    end else if (!last_pixel_of_word) begin
                        select[0] <= 4'd5;
                    end else begin
                        select[0] <= '0;
                        select[1] <= single_next ? 4'd5 : 4'd1;
                    end
                end
            end

            always_ff @(posedge clk) begin
                for (int k = 0; k < HALVES; k++) take_data[k] <= result_data[16*select[k] +: 16];
            end
        end
    endgenerate

    // ------------------------------------------------------------------
    // Align the bytes to memory words

    // An odd block or an odd row start puts bytes at odd offsets. A byte at
    // an even offset waits for the next one, and the words at either end of
    // a segment get a strobe only for their own bytes. A segment that ends
    // with both bytes of a step at an odd offset needs a second word, which
    // goes out in the idle cycle after the segment.
    logic                    word_valid, word_end;
    logic [HALVES-1:0][15:0] word_data;
    logic [HALVES-1:0][1:0]  word_strb;
    logic [23:0]             word_addr;
    logic                    carry_valid, carry_flush;
    logic [7:0]              carry_byte;
    logic                    take_odd, take_split;

    assign take_odd   = take_offset[0];
    assign take_split = take_odd && !take_single && take_end;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_valid  <= 1'b0;
            carry_valid <= 1'b0;
            carry_flush <= 1'b0;
        end else if (flush || layer_start) begin
            word_valid  <= 1'b0;
            carry_valid <= 1'b0;
            carry_flush <= 1'b0;
        end else begin
            word_valid  <= carry_flush || (take_valid && (wide_step || take_odd || !take_single || take_end));
            carry_flush <= take_valid && take_split;
            if (take_valid)       carry_valid <= !wide_step && (take_odd ? !take_single : take_single && !take_end);
            else if (carry_flush) carry_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (take_valid) carry_byte <= take_odd ? take_data[0][15:8] : take_data[0][7:0];
        if (carry_flush) begin
            word_addr    <= word_addr + 24'd2;
            word_data[0] <= {8'h00, carry_byte};
            word_strb[0] <= 2'b01;
            word_end     <= 1'b1;
        end else begin
            word_addr <= {take_offset[23:1], 1'b0};
            word_end  <= take_end && !take_split;
            if (wide_step) begin
                word_data[0] <= take_data[0];
                word_strb[0] <= 2'b11;
            end else if (take_odd) begin
                word_data[0] <= {take_data[0][7:0], carry_valid ? carry_byte : 8'h00};
                word_strb[0] <= {1'b1, carry_valid};
            end else begin
                word_data[0] <= {take_single ? 8'h00 : take_data[0][15:8], take_data[0][7:0]};
                word_strb[0] <= {!take_single, 1'b1};
            end
        end
        for (int k = 1; k < HALVES; k++) begin
            word_data[k] <= take_data[k];
            word_strb[k] <= 2'b11;
        end
    end

    // ------------------------------------------------------------------
    // Cut bursts at segment ends and 128-byte boundaries

    logic                    place_valid, place_chunk_end, word_first;
    logic [HALVES-1:0][15:0] place_data;
    logic [HALVES-1:0][1:0]  place_strb;
    logic [23:0]             place_addr, place_chunk_start, chunk_start;
    logic                    chunk_first;

    assign chunk_first = word_addr[6:0] == 7'd0 || word_first;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            place_valid <= 1'b0;
            word_first  <= 1'b1;
            chunk_start <= '0;
        end else if (flush || layer_start) begin
            place_valid <= 1'b0;
            word_first  <= 1'b1;
        end else begin
            place_valid <= word_valid;
            if (word_valid) word_first <= word_end;
            if (word_valid && chunk_first) chunk_start <= word_addr;
        end
    end

    always_ff @(posedge clk) begin
        place_data        <= word_data;
        place_strb        <= word_strb;
        place_addr        <= word_addr;
        place_chunk_end   <= word_addr[6:0] == (wide_step ? 7'd124 : 7'd126) || word_end;
        place_chunk_start <= chunk_first ? word_addr : chunk_start;
    end

    logic                    word_port;
    logic [22:0]             chunk_addr;
    logic [6:0]              chunk_len;
    logic                    push_valid, push_chunk_end, push_port;
    logic [HALVES-1:0][15:0] push_data;
    logic [HALVES-1:0][1:0]  push_strb;
    logic [22:0]             push_addr;
    logic [6:0]              push_len;

    assign chunk_len = 7'(place_addr - place_chunk_start + (wide_step ? 24'd3 : 24'd1));

    generate
        if (PIXELS == 1) begin : g_plain
            assign word_port  = 1'b0;
            assign chunk_addr = layer.out_base + place_chunk_start[22:0];
        end else begin : g_striped
            assign word_port  = place_addr[7];
            assign chunk_addr = layer.out_base + {place_chunk_start[23:8], place_chunk_start[6:0]};
        end
    endgenerate

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) push_valid <= 1'b0;
        else        push_valid <= place_valid && !flush;
    end

    always_ff @(posedge clk) begin
        push_data      <= place_data;
        push_strb      <= place_strb;
        push_chunk_end <= place_chunk_end;
        push_port      <= word_port;
        push_addr      <= chunk_addr;
        push_len       <= chunk_len;
    end

    // ------------------------------------------------------------------
    // Per port: words, then the burst once its last word is in

    logic [PORTS-1:0] port_room;
    logic [PORTS-1:0] port_pending;

    for (genvar p = 0; p < PORTS; p++) begin : g_port
        logic        push;
        logic        data_valid, data_room, data_pending;
        logic [4:0]  chunk_count;
        logic        chunk_valid;
        logic [29:0] chunk_head;

        assign push = push_valid && push_port == 1'(p);

        if (!WIDE) begin : g_single
            logic [9:0] data_count;

            engine_fifo #(.WIDTH(18), .ADDR_WIDTH(9)) data_fifo (
                .clk, .rst_n, .flush,
                .push, .push_data({push_strb[0], push_data[0]}),
                .pop(write_word_pop[p] && data_valid), .head_valid(data_valid),
                .head({write_strb[p], write_word[p]}), .count(data_count));

            assign data_room    = data_count < 10'd480;
            assign data_pending = data_valid || data_count != 0;
        end else begin : g_lanes
            // Halfwords go to two lanes in turn, and a wide step fills both,
            // so that the oldest is always at the head of pop_lane. A pop of
            // an empty lane, as in an abort, changes nothing in it.
            logic        push_lane, pop_lane;
            logic [1:0]  lane_valid;
            logic [17:0] lane_head [2];
            logic [8:0]  lane_count [2];

            for (genvar l = 0; l < 2; l++) begin : g_lane
                engine_fifo #(.WIDTH(18), .ADDR_WIDTH(8)) lane_fifo (
                    .clk, .rst_n, .flush,
                    .push(push && (wide_step || push_lane == 1'(l))),
                    .push_data((push_lane == 1'(l)) ? {push_strb[0], push_data[0]} : {push_strb[1], push_data[1]}),
                    .pop(write_word_pop[p] && pop_lane == 1'(l)),
                    .head_valid(lane_valid[l]), .head(lane_head[l]), .count(lane_count[l]));
            end

            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    push_lane <= 1'b0;
                    pop_lane  <= 1'b0;
                end else if (flush) begin
                    push_lane <= 1'b0;
                    pop_lane  <= 1'b0;
                end else begin
                    if (push && !wide_step) push_lane <= !push_lane;
                    if (write_word_pop[p] && data_valid) pop_lane <= !pop_lane;
                end
            end

            assign data_valid    = lane_valid[pop_lane];
            assign {write_strb[p], write_word[p]} = lane_head[pop_lane];
            assign data_room     = lane_count[0] < 9'd240 && lane_count[1] < 9'd240;
            assign data_pending  = |lane_valid || lane_count[0] != 0 || lane_count[1] != 0;
        end

        engine_fifo #(.WIDTH(30), .ADDR_WIDTH(4)) chunk_fifo (
            .clk, .rst_n, .flush,
            .push(push && push_chunk_end),
            .push_data({push_addr, push_len}),
            .pop(write_taken[p]), .head_valid(chunk_valid), .head(chunk_head),
            .count(chunk_count));

        assign write_valid[p]  = chunk_valid;
        assign write_addr[p]   = chunk_head[29:7];
        assign write_len[p]    = chunk_head[6:0];
        assign port_room[p]    = data_room && chunk_count < 5'd8;
        assign port_pending[p] = data_pending || chunk_valid;
    end

    // The fill levels leave room for the words still in the pipeline and for
    // the cycle that this flag lags
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) room <= 1'b0;
        else        room <= &port_room;
    end
    assign busy = active || take_valid || word_valid || carry_flush || place_valid || push_valid
                  || |port_pending;

endmodule

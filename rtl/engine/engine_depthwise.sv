// Depthwise unit and first-convolution patch

module engine_depthwise
    import engine_pkg::*;
#(
    parameter int PIXELS = 1
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  flush,
    input  logic                  layer_start,
    input  layer_t                layer,
    output logic                  busy,

    // line buffer and kernel writes from the reader
    input  logic                  line_write,
    input  logic [2:0]            line_slot,
    input  logic [12:0]           line_byte,
    input  logic [15:0]           line_data,
    input  logic [15:0]           line_data_high,
    input  logic                  line_pair,
    input  logic [11:0]           rows_received,
    input  logic                  kernel_write,
    input  logic [8:0]            kernel_addr,
    input  logic [103:0]          kernel_data,
    input  logic                  kernels_loaded,
    output logic [11:0]           issue_row,

    // bank handshake
    input  logic [15:0]           bands_released,
    output logic [15:0]           filling_band,
    output logic [7:0]            rows_written,

    // bank write port
    output logic                  bank_write,
    output logic [9:0]            bank_addr,
    output logic [8*PIXELS-1:0]   bank_enable,
    output logic [256*PIXELS-1:0] bank_data
);

    localparam int CHANNELS   = (PIXELS == 1) ? 4 : 16;
    localparam int COLUMNS    = (PIXELS == 1) ? 1 : 4;
    localparam int ROWS       = 5;
    localparam int SLOT_BITS  = (PIXELS == 1) ? 10 : 9;
    localparam int LINE_DEPTH = ROWS << SLOT_BITS;
    localparam int ROW_BITS   = $clog2(ROWS);
    localparam int DWORD_BITS = SLOT_BITS + $clog2(COLUMNS);
    localparam int REQUANT    = PIXELS;
    localparam int STEPS      = CHANNELS / REQUANT;
    localparam int PIECES     = 8 * PIXELS;

    // ------------------------------------------------------------------
    // Line buffer, split in columns of consecutive dwords

    logic [DWORD_BITS-1:0] write_dword;
    logic [COLUMNS-1:0][31:0] line_q;
    logic [DWORD_BITS-1:0] read_dword;
    logic [2:0]            read_slot;

    assign write_dword = line_byte[DWORD_BITS+1:2];

    // upper halfword, or the second word of a pair in F
    logic        high_write;
    logic [15:0] high_data;

    if (PIXELS == 1) begin : g_half_writes
        assign high_write = line_byte[1];
        assign high_data  = line_data;
    end else begin : g_pair_writes
        assign high_write = line_byte[1] || line_pair;
        assign high_data  = line_pair ? line_data_high : line_data;
    end

    for (genvar c = 0; c < COLUMNS; c++) begin : g_column
        (* no_rw_check *) logic [31:0] line_buffer [LINE_DEPTH];
        logic [SLOT_BITS-1:0] write_row_addr, read_row_addr;
        logic                 selected;
        logic [31:0]          line_word, line_hold;

        if (COLUMNS == 1) begin : g_one
            assign selected      = 1'b1;
            assign read_row_addr = read_dword;
        end else begin : g_many
            assign selected      = write_dword[1:0] == 2'(c);
            logic [DWORD_BITS-1:0] shifted;

            assign shifted       = read_dword + DWORD_BITS'(COLUMNS - 1 - c);
            assign read_row_addr = shifted[DWORD_BITS-1:2];

            logic unused_low;
            assign unused_low = &shifted[1:0];
        end
        assign write_row_addr = write_dword[DWORD_BITS-1:DWORD_BITS-SLOT_BITS];

        always_ff @(posedge clk) begin
            if (line_write && selected && !line_byte[1])
                line_buffer[{line_slot[ROW_BITS-1:0], write_row_addr}][15:0] <= line_data;
            if (line_write && selected && high_write)
                line_buffer[{line_slot[ROW_BITS-1:0], write_row_addr}][31:16] <= high_data;
            line_word <= line_buffer[{read_slot[ROW_BITS-1:0], read_row_addr}];
        end

        // register the read word again, ahead of the rotation
        always_ff @(posedge clk) line_hold <= line_word;

        assign line_q[c] = line_hold;
    end

    // ------------------------------------------------------------------
    // Kernel records, one per channel: bias in [103:72], taps in [71:0]

    (* no_rw_check *) logic [103:0] kernel_store [512];
    logic [8:0]   kernel_read_addr;
    logic [103:0] kernel_q;

    always_ff @(posedge clk) begin
        if (kernel_write) kernel_store[kernel_addr] <= kernel_data;
        kernel_q <= kernel_store[kernel_read_addr];
    end

    // Load the next group's kernels while the current group runs
    logic [71:0] next_kernel [CHANNELS];
    logic [31:0] next_bias [CHANNELS];
    logic [71:0] rotating_kernel [CHANNELS];
    logic [31:0] bias [CHANNELS];
    logic        next_valid, next_loading, next_arriving, next_shifting;
    logic [103:0] kernel_record;
    logic [4:0]  next_count;
    logic [7:0]  next_group;
    logic        switch_group;
    logic [31:0] dw_round;

    always_ff @(posedge clk) dw_round <= rounding(layer.dw_shift);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_valid       <= 1'b0;
            next_loading     <= 1'b0;
            next_arriving    <= 1'b0;
            next_shifting    <= 1'b0;
            next_count       <= '0;
            next_group       <= '0;
            kernel_read_addr <= '0;
        end else if (flush || layer_start) begin
            next_valid    <= 1'b0;
            next_loading  <= 1'b0;
            next_arriving <= 1'b0;
            next_shifting <= 1'b0;
            next_count    <= '0;
            next_group    <= '0;
        end else begin
            next_arriving <= next_loading;
            next_shifting <= next_arriving;
            if (!next_valid && !next_loading && !next_arriving && !next_shifting && kernels_loaded && !layer.conv1
                && !switch_group) begin
                next_loading     <= 1'b1;
                next_count       <= '0;
                kernel_read_addr <= 9'(next_group) << $clog2(CHANNELS);
            end else if (next_loading) begin
                kernel_read_addr <= kernel_read_addr + 9'd1;
                next_count       <= next_count + 5'd1;
                if (next_count == 5'(CHANNELS - 1)) next_loading <= 1'b0;
            end
            if (next_shifting && !next_arriving) next_valid <= 1'b1;
            if (switch_group) begin
                next_valid <= 1'b0;
                next_group <= (next_group + 8'd1 == layer.dw_groups) ? 8'd0 : next_group + 8'd1;
            end
        end
    end

    // Register each record as it leaves the kernel store, before its bias
    // takes the rounding term
    always_ff @(posedge clk) begin
        kernel_record <= kernel_q;
        if (next_shifting) begin
            for (int i = 0; i < CHANNELS - 1; i++) begin
                next_kernel[i] <= next_kernel[i+1];
                next_bias[i]   <= next_bias[i+1];
            end
            next_kernel[CHANNELS-1] <= kernel_record[71:0];
            next_bias[CHANNELS-1]   <= kernel_record[103:72] + dw_round;
        end
    end

    // ------------------------------------------------------------------
    // Issue one tap per cycle: band, row, group, pixel, tap

    typedef enum logic [2:0] {ISSUE_IDLE, ISSUE_BAND, ISSUE_ROW, ISSUE_GROUP, ISSUE_RUN} issue_state_t;

    issue_state_t       state;
    logic [15:0]        band;
    logic [7:0]         band_rows, band_row;
    logic [11:0]        out_row, out_x;
    logic [7:0]         group;
    logic [1:0]         ky, kx;
    logic [2:0]         slot_top;
    logic signed [13:0] top_row, left_x;
    logic [12:0]        x_dword, group_dword;
    logic [9:0]         row_word_base, pixel_word;
    logic [12:0]        rows_needed, rows_wanted;
    logic               issue;
    logic [8:0]         channel_dwords;
    logic [11:0]        rows_left;
    logic               x_last, group_last, band_row_last, out_row_last, width_single, groups_single;
    logic               band_free, rows_ready, tap_last;
    logic [1:0]         waited;

    logic [3:0] slot_step;
    logic [2:0] next_slot_top;

    assign slot_step     = {1'b0, slot_top} + (layer.stride2 ? 4'd2 : 4'd1);
    assign next_slot_top = (slot_step >= 4'(ROWS)) ? 3'(slot_step - 4'(ROWS)) : slot_step[2:0];

    assign channel_dwords = layer.conv1 ? 9'd1 : {1'b0, layer.in_c[9:2]};
    assign rows_left      = layer.out_h - out_row;
    assign issue          = state == ISSUE_RUN && !flush;
    assign issue_row      = out_row;

    // A row needs the input rows up to two below its top, or the whole
    // input when that is shorter
    assign rows_wanted = layer.stride2 ? {out_row, 1'b0} + 13'd2 : {1'b0, out_row} + 13'd2;

    // Band, row and position checks are registered. The band and row
    // checks follow counters that change just before them, so the band
    // state waits one cycle and the row state two for the registers to
    // catch up.
    always_ff @(posedge clk) begin
        rows_needed   <= rows_wanted;
        band_free     <= band < bands_released + 16'd2;
        rows_ready    <= {1'b0, rows_received} >= rows_needed || rows_received == layer.in_h;
        band_row_last <= band_row + 8'd1 == band_rows;
        out_row_last  <= out_row + 12'd1 == layer.out_h;
        width_single  <= layer.out_w == 12'd1;
        groups_single <= layer.dw_groups == 8'd1;
    end

    assign switch_group = state == ISSUE_GROUP && next_valid && !flush;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state         <= ISSUE_IDLE;
            band          <= '0;
            band_rows     <= '0;
            band_row      <= '0;
            out_row       <= '0;
            out_x         <= '0;
            x_last        <= 1'b0;
            group         <= '0;
            group_last    <= 1'b0;
            ky            <= '0;
            kx            <= '0;
            slot_top      <= '0;
            top_row       <= '0;
            left_x        <= '0;
            x_dword       <= '0;
            group_dword   <= '0;
            row_word_base <= '0;
            pixel_word    <= '0;
            waited        <= 2'd0;
            tap_last      <= 1'b0;
        end else if (flush) begin
            state <= ISSUE_IDLE;
        end else if (layer_start) begin
            state         <= ISSUE_BAND;
            band          <= '0;
            band_row      <= '0;
            out_row       <= '0;
            out_x         <= '0;
            x_last        <= layer.out_w == 12'd1;
            group         <= '0;
            group_last    <= layer.dw_groups == 8'd1;
            ky            <= '0;
            kx            <= '0;
            slot_top      <= 3'(ROWS - 1);
            top_row       <= -14'sd1;
            left_x        <= -14'sd1;
            x_dword       <= '0;
            group_dword   <= '0;
            row_word_base <= '0;
            pixel_word    <= '0;
            waited        <= 2'd0;
            tap_last      <= 1'b0;
        end else begin
            case (state)
                ISSUE_BAND: begin
                    waited <= 2'd1;
                    if (waited != 0 && band_free) begin
                        state     <= ISSUE_ROW;
                        waited    <= 2'd0;
                        band_rows <= (rows_left < 12'(layer.band)) ? rows_left[7:0] : layer.band;
                        band_row  <= '0;
                        row_word_base <= '0;
                    end
                end
                ISSUE_ROW: begin
                    if (waited != 2'd2) waited <= waited + 2'd1;
                    if (waited == 2'd2 && rows_ready) begin
                        waited <= 2'd0;
                        if (layer.conv1) state <= ISSUE_RUN;
                        else state <= ISSUE_GROUP;
                    end
                end
                ISSUE_GROUP: begin
                    if (next_valid) state <= ISSUE_RUN;
                end
                ISSUE_RUN: begin
                    kx       <= (kx == 2'd2) ? 2'd0 : kx + 2'd1;
                    tap_last <= kx == 2'd1 && ky == 2'd2;
                    if (kx == 2'd2) ky <= (ky == 2'd2) ? 2'd0 : ky + 2'd1;
                    if (tap_last) begin
                        if (!x_last) begin
                            out_x   <= out_x + 12'd1;
                            x_last  <= out_x + 12'd2 == layer.out_w;
                            left_x  <= left_x + (layer.stride2 ? 14'sd2 : 14'sd1);
                            x_dword <= x_dword + (layer.stride2 ? 13'({channel_dwords, 1'b0})
                                                                : 13'(channel_dwords));
                            if (PIXELS == 1 || out_x[0]) pixel_word <= pixel_word + 10'(layer.slices);
                        end else begin
                            out_x      <= '0;
                            x_last     <= width_single;
                            left_x     <= -14'sd1;
                            x_dword    <= '0;
                            pixel_word <= '0;
                            if (!group_last) begin
                                group       <= group + 8'd1;
                                group_last  <= group + 8'd2 == layer.dw_groups;
                                group_dword <= group_dword + 13'(CHANNELS / 4);
                                state       <= ISSUE_GROUP;
                            end else begin
                                group         <= '0;
                                group_last    <= groups_single;
                                group_dword   <= '0;
                                out_row       <= out_row + 12'd1;
                                top_row       <= top_row + (layer.stride2 ? 14'sd2 : 14'sd1);
                                slot_top      <= next_slot_top;
                                row_word_base <= row_word_base + layer.row_words;
                                band_row      <= band_row + 8'd1;
                                if (band_row_last) begin
                                    band  <= band + 16'd1;
                                    if (out_row_last) state <= ISSUE_IDLE;
                                    else state <= ISSUE_BAND;
                                end else begin
                                    state <= ISSUE_ROW;
                                end
                            end
                        end
                    end
                end
                default: ;
            endcase
        end
    end

    // Address of this tap, registered with the issue
    logic signed [13:0] tap_row, tap_x;
    logic               tap_pad;
    logic [12:0]        tap_dword;
    logic [2:0]         tap_slot;
    logic [3:0]         slot_sum;

    assign tap_row  = top_row + 14'(ky);
    assign tap_x    = left_x + 14'(kx);
    assign tap_pad  = tap_row < 0 || tap_row >= $signed({2'b0, layer.in_h})
                      || tap_x < 0 || tap_x >= $signed({2'b0, layer.in_w});
    assign slot_sum = {1'b0, slot_top} + {2'b0, ky};
    assign tap_slot = (slot_sum >= 4'(ROWS)) ? 3'(slot_sum - 4'(ROWS)) : slot_sum[2:0];

    always_comb begin
        case (kx)
            2'd0:    tap_dword = x_dword + group_dword - 13'(channel_dwords);
            2'd1:    tap_dword = x_dword + group_dword;
            default: tap_dword = x_dword + group_dword + 13'(channel_dwords);
        endcase
    end

    always_ff @(posedge clk) begin
        read_dword <= tap_dword[DWORD_BITS-1:0];
        read_slot  <= tap_slot;
    end

    // Rotate each channel's kernel by one tap per issue
    always_ff @(posedge clk) begin
        for (int i = 0; i < CHANNELS; i++) begin
            if (switch_group) begin
                rotating_kernel[i] <= next_kernel[i];
                bias[i]            <= next_bias[i];
            end else if (issue) begin
                rotating_kernel[i] <= {rotating_kernel[i][7:0], rotating_kernel[i][71:8]};
            end
        end
    end

    // ------------------------------------------------------------------
    // Pipeline: read, align, multiply, accumulate

    typedef struct packed {
        logic       valid;
        logic       first;
        logic       last;
        logic       pad;
        logic       row_end;
        logic       band_end;
        logic       odd_pixel;
        logic [1:0] rotation;
        logic [7:0] group;
        logic [9:0] word;
    } tap_t;

    tap_t        tap0, tap_issued, tap_read, tap1, tap2, tap3;
    logic [7:0]  kernel_byte_issued [CHANNELS];
    logic [7:0]  kernel_byte_read [CHANNELS];
    logic [7:0]  kernel_byte1 [CHANNELS];
    logic [7:0]  kernel_byte2 [CHANNELS];
    logic [7:0]  activation [CHANNELS];
    logic [15:0] product [CHANNELS];
    logic [31:0] accumulator [CHANNELS];
    logic [31:0] accumulator_next [CHANNELS];
    logic [9:0]  slice_word;

    assign slice_word = layer.conv1 ? 10'd0 : ((PIXELS == 1) ? 10'(group[7:3]) : 10'(group[7:1]));

    always_comb begin
        tap0.valid     = issue;
        tap0.first     = ky == 2'd0 && kx == 2'd0;
        tap0.last      = tap_last;
        tap0.pad       = tap_pad;
        tap0.row_end   = x_last && group_last;
        tap0.band_end  = band_row_last;
        tap0.odd_pixel = out_x[0];
        tap0.rotation  = tap_dword[1:0];
        tap0.group     = group;
        tap0.word      = {band[0], 9'(row_word_base + pixel_word + slice_word)};
    end

    // The line buffer read is registered at both ends, so two stages come
    // before the alignment
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tap_issued <= '0;
            tap_read   <= '0;
            tap1       <= '0;
            tap2       <= '0;
            tap3       <= '0;
        end else begin
            tap_issued <= flush ? '0 : tap0;
            tap_read   <= flush ? '0 : tap_issued;
            tap1       <= flush ? '0 : tap_read;
            tap2       <= flush ? '0 : tap1;
            tap3       <= flush ? '0 : tap2;
        end
    end

    // align the read dwords and blank padding taps
    logic [32*COLUMNS-1:0] aligned;

    always_comb begin
        for (int k = 0; k < COLUMNS; k++) aligned[32*k +: 32] = line_q[(k + int'(tap1.rotation)) % COLUMNS];
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < CHANNELS; i++) begin
            kernel_byte_issued[i] <= rotating_kernel[i][7:0];
            kernel_byte_read[i]   <= kernel_byte_issued[i];
            kernel_byte1[i]       <= kernel_byte_read[i];
            kernel_byte2[i] <= kernel_byte1[i];
            activation[i]   <= tap1.pad ? 8'd0 : aligned[8*i +: 8];
            product[i]      <= 16'($signed(activation[i]) * $signed(kernel_byte2[i]));
        end
    end

    // The bias of a group is taken at the first tap of a pixel, which always
    // reaches this stage before the next group switch can change it.
    always_comb begin
        for (int i = 0; i < CHANNELS; i++)
            accumulator_next[i] = (tap3.first ? bias[i] : accumulator[i]) + {{16{product[i][15]}}, product[i]};
    end

    always_ff @(posedge clk) begin
        if (tap3.valid) for (int i = 0; i < CHANNELS; i++) accumulator[i] <= accumulator_next[i];
    end

    // ------------------------------------------------------------------
    // Requantize the finished channels a few at a time

    logic [31:0]          hold [CHANNELS];
    logic [4:0]           hold_steps;
    tap_t                 hold_tap;
    logic [8*CHANNELS-1:0] piece;
    logic                 piece_ready;
    tap_t                 piece_tap;
    logic [31:0]          shifted [REQUANT];
    logic                 shifted_valid;

    logic last_shift;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_steps    <= '0;
            hold_tap      <= '0;
            shifted_valid <= 1'b0;
            last_shift    <= 1'b0;
            piece_ready   <= 1'b0;
            piece_tap     <= '0;
        end else if (flush) begin
            hold_steps    <= '0;
            shifted_valid <= 1'b0;
            last_shift    <= 1'b0;
            piece_ready   <= 1'b0;
        end else begin
            shifted_valid <= hold_steps != 0 && !(tap3.valid && tap3.last && !layer.conv1);
            last_shift    <= hold_steps == 5'd1 && !(tap3.valid && tap3.last && !layer.conv1);
            piece_ready   <= last_shift;
            if (last_shift) piece_tap <= hold_tap;
            if (tap3.valid && tap3.last && !layer.conv1) begin
                hold_steps <= 5'(STEPS);
                hold_tap   <= tap3;
            end else if (hold_steps != 0) begin
                hold_steps <= hold_steps - 5'd1;
            end
        end
    end

    // Shift in one cycle, saturate in the next. Bytes enter the piece at the
    // top, so channel 0 ends at the bottom.
    always_ff @(posedge clk) begin
        if (tap3.valid && tap3.last && !layer.conv1) begin
            for (int i = 0; i < CHANNELS; i++) hold[i] <= accumulator_next[i];
        end else if (hold_steps != 0) begin
            for (int i = 0; i < CHANNELS - REQUANT; i++) hold[i] <= hold[i+REQUANT];
        end
        for (int r = 0; r < REQUANT; r++) shifted[r] <= shift_down(hold[r], layer.dw_shift);
        if (shifted_valid) begin
            piece <= piece >> (8 * REQUANT);
            for (int r = 0; r < REQUANT; r++)
                piece[8*(CHANNELS-REQUANT+r) +: 8] <= saturate(shifted[r], layer.dw_relu);
        end
    end

    // ------------------------------------------------------------------
    // First convolution: collect 27 taps, then spread them over 14 groups

    logic [215:0] patch_taps;
    logic [255:0] patch_slice [2];
    logic         patch_ready, patch_second;
    tap_t         patch_tap;

    always_ff @(posedge clk) begin
        if (tap2.valid && layer.conv1) begin
            patch_taps <= {activation[2] ^ 8'(!tap2.pad) << 7, activation[1] ^ 8'(!tap2.pad) << 7,
                           activation[0] ^ 8'(!tap2.pad) << 7, patch_taps[215:24]};
        end
    end

    always_ff @(posedge clk) begin
        if (tap3.valid && tap3.last && layer.conv1) begin
            for (int g = 0; g < 8; g++)
                patch_slice[0][32*g +: 32] <= {16'd0, patch_taps[16*g +: 16]};
            for (int g = 0; g < 8; g++)
                patch_slice[1][32*g +: 32] <= (g < 5) ? {16'd0, patch_taps[16*(g+8) +: 16]}
                                            : (g == 5) ? {24'd0, patch_taps[208 +: 8]} : 32'd0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            patch_ready  <= 1'b0;
            patch_second <= 1'b0;
            patch_tap    <= '0;
        end else if (flush) begin
            patch_ready  <= 1'b0;
            patch_second <= 1'b0;
        end else begin
            patch_ready  <= tap3.valid && tap3.last && layer.conv1;
            patch_second <= patch_ready;
            if (tap3.valid && tap3.last && layer.conv1) patch_tap <= tap3;
        end
    end

    // ------------------------------------------------------------------
    // Bank writes and row count

    logic row_done;

    always_comb begin
        bank_write  = 1'b0;
        bank_addr   = '0;
        bank_enable = '0;
        bank_data   = '0;
        row_done    = 1'b0;
        if (piece_ready) begin
            bank_write = 1'b1;
            bank_addr  = piece_tap.word;
            bank_data  = {(256 * PIXELS / (8 * CHANNELS)){piece}};
            if (PIXELS == 1) bank_enable = PIECES'(1) << piece_tap.group[2:0];
            else bank_enable = PIECES'(4'hF) << {piece_tap.odd_pixel, piece_tap.group[0], 2'b00};
            row_done   = piece_tap.row_end;
        end else if (patch_ready || patch_second) begin
            bank_write = 1'b1;
            bank_addr  = patch_tap.word + 10'(patch_second);
            bank_data  = {PIXELS{patch_slice[patch_second]}};
            if (PIXELS == 1) bank_enable = '1;
            else bank_enable = patch_tap.odd_pixel ? PIECES'(16'hFF00) : PIECES'(16'h00FF);
            row_done   = patch_second && patch_tap.row_end;
        end
    end

    logic [11:0] rows_done;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            filling_band <= '0;
            rows_written <= '0;
            rows_done    <= '0;
        end else if (flush || layer_start) begin
            filling_band <= '0;
            rows_written <= '0;
            rows_done    <= '0;
        end else if (row_done) begin
            rows_done <= rows_done + 12'd1;
            if (piece_ready ? piece_tap.band_end : patch_tap.band_end) begin
                filling_band <= filling_band + 16'd1;
                rows_written <= '0;
            end else begin
                rows_written <= rows_written + 8'd1;
            end
        end
    end

    assign busy = rows_done != layer.out_h;

endmodule

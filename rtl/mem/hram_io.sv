// HyperRAM I/O block

module hram_io (
    input  logic             clk_mem,
    input  logic             clk_cap,
    input  logic             mem_reset_request,
    input  logic             cap_reset_request,

    // bus slots from the controller, on clk_mem
    input  logic [1:0]       bus_cs,
    input  logic             bus_ck,
    input  logic [15:0]      bus_dq,
    input  logic [1:0]       bus_dq_oe,
    input  logic [1:0]       bus_rwds,
    input  logic [1:0]       bus_rwds_oe,
    input  logic             bus_capture,
    input  logic [6:0]       bus_words,
    input  logic             bus_delay_load,
    input  logic             bus_delay_move,
    input  logic             sample_edge,

    // read words to the controller
    output logic             io_up,
    output logic [7:0][15:0] capture_words,
    output logic [3:0]       capture_count,
    output logic [3:0]       capture_marks,
    output logic             delay_flag,

    // device pins
    output wire              hr_cs_n,
    output wire              hr_ck,
    output wire              hr_ck_n,
    inout  wire              hr_rwds,
    inout  wire  [7:0]       hr_dq
);

    logic       cap_rst;
    // The cells' reset starts set, as a flip-flop with an asynchronous set
    // does after configuration, so that CS# is high before the first edge.
    /* verilator lint_off PROCASSINIT */
    logic       cap_reset = 1'b1;
    /* verilator lint_on PROCASSINIT */
    logic       toggle_rst_n;

    logic       toggle;
    logic       toggle_sample;
    logic       toggle_last;
    logic       phase;
    logic       phase_next;

    logic       cs_n_out;
    logic       ck_first, ck_second;
    logic       ck_n_first, ck_n_second;
    logic [7:0] dq_out;
    logic       dq_release;
    logic       rwds_out;
    logic       rwds_release;
    logic       window_out;

    logic [7:0] dq_pad, dq_delayed, dq_rise, dq_fall;
    logic [7:0] dq_tristate;
    logic [7:0] dq_flag;
    logic       rwds_pad, rwds_delayed, rwds_rise, rwds_fall;
    logic       rwds_tristate;
    logic       rwds_flag;
    logic       delay_loadn;
    logic       delay_move;

    logic [7:0] sample_dq;
    logic       sample_rwds;
    logic [2:0] window_delay;
    logic [7:0] last_index;
    logic       more_bytes;
    logic       started;
    logic       stopped;
    logic [7:0] byte_index;
    logic       take_byte;
    logic       marker_wrong;

    logic [7:0] half_byte;
    logic       word_valid;
    logic [15:0] word_data;

    // Both sides of the clk_mem crossing close on either request.
    rst_sync_high cap_reset_sync (
        .clk(clk_cap), .rst_req(mem_reset_request | cap_reset_request), .rst(cap_rst));
    rst_sync toggle_reset_sync (
        .clk(clk_mem), .rst_req(mem_reset_request | cap_reset_request), .rst_n(toggle_rst_n));

    always_ff @(posedge clk_cap or posedge cap_rst) begin
        if (cap_rst) io_up <= 1'b0;
        else            io_up <= 1'b1;
    end

    // phase indicator, 0 in the clk_cap cycle that starts on a clk_mem edge
    always_ff @(posedge clk_mem or negedge toggle_rst_n) begin
        if (!toggle_rst_n) toggle <= 1'b0;
        else               toggle <= ~toggle;
    end

    assign phase_next = toggle_sample == toggle_last;

    always_ff @(posedge clk_cap or posedge cap_rst) begin
        if (cap_rst) begin
            toggle_sample <= 1'b0;
            toggle_last   <= 1'b0;
            phase         <= 1'b0;
        end else begin
            toggle_sample <= toggle;
            toggle_last   <= toggle_sample;
            phase         <= phase_next;
        end
    end

    // Load the first half of a slot at the end of phase 0 and the second half
    // at the end of phase 1, one clk_mem cycle after the slot was registered.
    always_ff @(posedge clk_cap or posedge cap_rst) begin
        if (cap_rst) begin
            cs_n_out     <= 1'b1;
            ck_first     <= 1'b0;
            ck_second    <= 1'b0;
            ck_n_first   <= 1'b1;
            ck_n_second  <= 1'b1;
            dq_out       <= '0;
            dq_release   <= 1'b1;
            rwds_out     <= 1'b0;
            rwds_release <= 1'b1;
            window_out   <= 1'b0;
        end else begin
            cs_n_out     <= !bus_cs[phase];
            dq_out       <= phase ? bus_dq[15:8] : bus_dq[7:0];
            dq_release   <= !bus_dq_oe[phase];
            rwds_out     <= bus_rwds[phase];
            rwds_release <= !bus_rwds_oe[phase];
            window_out   <= bus_capture;

            // CK rises in the middle of the first half and falls in the
            // middle of the second, so it only ever changes on a falling edge
            ck_first    <= phase && bus_ck;
            ck_second   <= !phase && bus_ck;
            ck_n_first  <= !(phase && bus_ck);
            ck_n_second <= !(!phase && bus_ck);
        end
    end

    // Hold CS# high and release DQ and RWDS while the I/O block is in reset.
    // CK and CK# have cells of their own and follow their registers instead,
    // because a reset would pull CK# low. The cells take their reset from a
    // register of their own, which the placer can put beside the pins.
    (* keep = "true" *)
    always_ff @(posedge clk_cap or posedge cap_rst) begin
        if (cap_rst) cap_reset <= 1'b1;
        else            cap_reset <= 1'b0;
    end

    // output cells
    OFS1P3BX cs_cell (.SCLK(clk_cap), .SP(1'b1), .PD(cap_reset), .D(cs_n_out), .Q(hr_cs_n));
    ODDRX1F ck_cell (.SCLK(clk_cap), .RST(1'b0), .D0(ck_first), .D1(ck_second), .Q(hr_ck));
    ODDRX1F ck_n_cell (.SCLK(clk_cap), .RST(1'b0), .D0(ck_n_first), .D1(ck_n_second), .Q(hr_ck_n));

    // Delay controls, one set for all nine cells. A slot's level lasts two
    // clk_cap cycles, which makes each MOVE pulse and each load two cycles
    // long. DIRECTION stays low, so every move lengthens the delay.
    always_ff @(posedge clk_cap or posedge cap_rst) begin
        if (cap_rst) begin
            delay_loadn <= 1'b1;
            delay_move  <= 1'b0;
            delay_flag  <= 1'b0;
        end else begin
            delay_loadn <= !bus_delay_load;
            delay_move  <= bus_delay_move;
            delay_flag  <= |{dq_flag, rwds_flag};
        end
    end

    // DQ cells, single-rate out, delayed and both edges in
    for (genvar i = 0; i < 8; i++) begin : dq_bit
        logic dq_driven;

        ODDRX1F out_cell (.SCLK(clk_cap), .RST(cap_reset), .D0(dq_out[i]), .D1(dq_out[i]), .Q(dq_driven));
        OFS1P3BX tristate_cell (
            .SCLK(clk_cap), .SP(1'b1), .PD(cap_reset), .D(dq_release), .Q(dq_tristate[i]));
        BB pad (.I(dq_driven), .T(dq_tristate[i]), .O(dq_pad[i]), .B(hr_dq[i]));
        DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) delay (
            .A(dq_pad[i]), .LOADN(delay_loadn), .MOVE(delay_move), .DIRECTION(1'b0),
            .Z(dq_delayed[i]), .CFLAG(dq_flag[i]));
        IDDRX1F in_cell (.SCLK(clk_cap), .RST(cap_reset), .D(dq_delayed[i]), .Q0(dq_rise[i]), .Q1(dq_fall[i]));
    end

    // RWDS cell, delayed like DQ
    logic rwds_driven;

    ODDRX1F rwds_out_cell (.SCLK(clk_cap), .RST(cap_reset), .D0(rwds_out), .D1(rwds_out), .Q(rwds_driven));
    OFS1P3BX rwds_tristate_cell (
        .SCLK(clk_cap), .SP(1'b1), .PD(cap_reset), .D(rwds_release), .Q(rwds_tristate));
    BB rwds_pad_cell (.I(rwds_driven), .T(rwds_tristate), .O(rwds_pad), .B(hr_rwds));
    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) rwds_delay (
        .A(rwds_pad), .LOADN(delay_loadn), .MOVE(delay_move), .DIRECTION(1'b0),
        .Z(rwds_delayed), .CFLAG(rwds_flag));
    IDDRX1F rwds_in_cell (.SCLK(clk_cap), .RST(cap_reset), .D(rwds_delayed), .Q0(rwds_rise), .Q1(rwds_fall));

    // keep the trained edge's samples, and line the window up with them
    always_ff @(posedge clk_cap or posedge cap_rst) begin
        if (cap_rst) begin
            sample_dq    <= '0;
            sample_rwds  <= 1'b0;
            window_delay <= '0;
        end else begin
            sample_dq    <= sample_edge ? dq_fall : dq_rise;
            sample_rwds  <= sample_edge ? rwds_fall : rwds_rise;
            window_delay <= {window_delay[1:0], window_out};
        end
    end

    // Byte 0 is the first sample in the window with RWDS high, and every
    // cycle after it gives one byte until the read has 2N. RWDS must be high
    // with the even bytes and low with the odd ones. A wrong level stops the
    // read, so the controller ends it with an abort. Whether a byte is still
    // owed is kept in a register, so that the compare with 2N stays off the
    // path to the word register's enable.
    assign take_byte    = window_delay[2] && !stopped && (started || sample_rwds) && more_bytes;
    assign marker_wrong = sample_rwds != !byte_index[0];

    always_ff @(posedge clk_cap or posedge cap_rst) begin
        if (cap_rst) begin
            last_index    <= '0;
            more_bytes    <= 1'b0;
            started       <= 1'b0;
            stopped       <= 1'b0;
            byte_index    <= '0;
            half_byte     <= '0;
            word_valid    <= 1'b0;
            word_data     <= '0;
            capture_marks <= '0;
        end else begin
            word_valid <= 1'b0;
            if (!window_delay[2]) begin
                last_index   <= {bus_words, 1'b0} - 8'd1;
                more_bytes   <= bus_words != '0;
                started      <= 1'b0;
                stopped      <= 1'b0;
                byte_index   <= '0;
            end else if (take_byte) begin
                started    <= 1'b1;
                byte_index <= byte_index + 8'd1;
                more_bytes <= byte_index != last_index;
                if (marker_wrong) begin
                    stopped       <= 1'b1;
                    capture_marks <= capture_marks + 4'd1;
                end else if (byte_index[0]) begin
                    word_valid <= 1'b1;
                    word_data  <= {sample_dq, half_byte};
                end else begin
                    half_byte <= sample_dq;
                end
            end
        end
    end

    // Write each word a cycle after it is paired, so that the enables of the
    // buffer come straight from registers. The controller reads the buffer on
    // clk_mem, so the placer spreads it toward the controller.
    always_ff @(posedge clk_cap or posedge cap_rst) begin
        if (cap_rst) begin
            capture_words <= '0;
            capture_count <= '0;
        end else if (word_valid) begin
            capture_words[capture_count[2:0]] <= word_data;
            capture_count <= capture_count + 4'd1;
        end
    end

`ifndef SYNTHESIS
    // check the phase indicator against clk_mem once the toggle is running
    logic phase_valid;

    always_ff @(posedge clk_cap or posedge cap_rst) begin
        if (cap_rst)                           phase_valid <= 1'b0;
        else if (toggle_sample != toggle_last) phase_valid <= 1'b1;
    end

    // Check only out of reset: before the first clk_cap edge the flag holds
    // its power-up value, which a simulator may start at 1.
    /* verilator lint_off SYNCASYNCNET */
    always @(posedge clk_mem) begin
        if (!cap_rst && phase_valid)
            assert (phase && !phase_next)
            else $error("hram_io: phase is not 0 in the clk_cap cycle after a clk_mem edge");
    end
    /* verilator lint_on SYNCASYNCNET */
`endif

endmodule

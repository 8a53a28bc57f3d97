// ECP5 primitive models for simulation

`timescale 1ps / 1ps

module EHXPLLL #(
    parameter integer CLKI_DIV = 1,
    parameter integer CLKFB_DIV = 1,
    parameter integer CLKOP_DIV = 8,
    parameter integer CLKOS_DIV = 8,
    parameter integer CLKOS2_DIV = 8,
    parameter integer CLKOS3_DIV = 8,
    parameter CLKOP_ENABLE = "ENABLED",
    parameter CLKOS_ENABLE = "DISABLED",
    parameter CLKOS2_ENABLE = "DISABLED",
    parameter CLKOS3_ENABLE = "DISABLED",
    parameter integer CLKOP_CPHASE = 0,
    parameter integer CLKOS_CPHASE = 0,
    parameter integer CLKOS2_CPHASE = 0,
    parameter integer CLKOS3_CPHASE = 0,
    parameter integer CLKOP_FPHASE = 0,
    parameter integer CLKOS_FPHASE = 0,
    parameter integer CLKOS2_FPHASE = 0,
    parameter integer CLKOS3_FPHASE = 0,
    parameter FEEDBK_PATH = "CLKOP",
    parameter PLLRST_ENA = "DISABLED",
    parameter INT_LOCK_STICKY = "ENABLED",
    parameter STDBY_ENABLE = "DISABLED",
    parameter DPHASE_SOURCE = "DISABLED",
    parameter OUTDIVIDER_MUXA = "DIVA",
    parameter OUTDIVIDER_MUXB = "DIVB",
    parameter OUTDIVIDER_MUXC = "DIVC",
    parameter OUTDIVIDER_MUXD = "DIVD",
    parameter real REFERENCE_PERIOD_PS = 40000.0
) (
    input  CLKI, CLKFB, PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG,
    input  STDBY, PLLWAKESYNC, RST, ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3,
    output logic CLKOP, CLKOS, CLKOS2, CLKOS3,
    output logic LOCK,
    output INTLOCK, REFCLK, CLKINTFB
);

    // Derive the VCO from the divider settings and a fixed reference period;
    // the model does not track the reference input.
    localparam integer FEEDBACK_DIV =
        (FEEDBK_PATH == "CLKOS")  ? CLKOS_DIV  :
        (FEEDBK_PATH == "CLKOS2") ? CLKOS2_DIV :
        (FEEDBK_PATH == "CLKOS3") ? CLKOS3_DIV : CLKOP_DIV;
    localparam real VCO_PERIOD_PS = REFERENCE_PERIOD_PS * CLKI_DIV / (CLKFB_DIV * FEEDBACK_DIV);

    assign INTLOCK = LOCK;
    assign REFCLK = CLKI;
    assign CLKINTFB = 1'b0;

    initial begin
        LOCK = 1'b0;
        #(2000000);
        LOCK = 1'b1;
    end

    pll_output #(.VCO_PERIOD_PS(VCO_PERIOD_PS), .DIVIDER(CLKOP_DIV), .CPHASE(CLKOP_CPHASE), .FPHASE(CLKOP_FPHASE)) op (.clock(CLKOP));
    pll_output #(.VCO_PERIOD_PS(VCO_PERIOD_PS), .DIVIDER(CLKOS_DIV), .CPHASE(CLKOS_CPHASE), .FPHASE(CLKOS_FPHASE)) os (.clock(CLKOS));
    pll_output #(.VCO_PERIOD_PS(VCO_PERIOD_PS), .DIVIDER(CLKOS2_DIV), .CPHASE(CLKOS2_CPHASE), .FPHASE(CLKOS2_FPHASE)) os2 (.clock(CLKOS2));
    pll_output #(.VCO_PERIOD_PS(VCO_PERIOD_PS), .DIVIDER(CLKOS3_DIV), .CPHASE(CLKOS3_CPHASE), .FPHASE(CLKOS3_FPHASE)) os3 (.clock(CLKOS3));

endmodule

module pll_output #(
    parameter real VCO_PERIOD_PS = 1000.0,
    parameter integer DIVIDER = 8,
    parameter integer CPHASE = 0,
    parameter integer FPHASE = 0
) (
    output logic clock
);

    localparam real HALF_PERIOD_PS = VCO_PERIOD_PS * DIVIDER / 2.0;
    localparam real OFFSET_PS = VCO_PERIOD_PS * (CPHASE + FPHASE / 8.0);

    initial begin
        clock = 1'b0;
        #(1000000 + OFFSET_PS);
        forever begin
            clock = 1'b1;
            #(HALF_PERIOD_PS);
            clock = 1'b0;
            #(HALF_PERIOD_PS);
        end
    end

endmodule

module ODDRX1F #(parameter GSR = "ENABLED") (
    input SCLK, RST, D0, D1,
    output logic Q
);

    // Drive the pin from one register per edge, so that the output changes
    // once per edge and never shows the old D0 at the rising edge.
    logic second;

    always @(posedge SCLK or posedge RST) begin
        if (RST) begin
            Q      <= 1'b0;
            second <= 1'b0;
        end else begin
            Q      <= D0;
            second <= D1;
        end
    end

    always @(negedge SCLK or posedge RST) begin
        if (RST) Q <= 1'b0;
        else     Q <= second;
    end

endmodule

module IDDRX1F #(parameter GSR = "ENABLED") (
    input D, SCLK, RST,
    output logic Q0, Q1
);

    logic rising, falling;

    always @(posedge SCLK or posedge RST) begin
        if (RST) rising <= 1'b0;
        else     rising <= D;
    end

    always @(negedge SCLK or posedge RST) begin
        if (RST) falling <= 1'b0;
        else     falling <= D;
    end

    // present both samples on the next rising edge
    always @(posedge SCLK or posedge RST) begin
        if (RST) begin
            Q0 <= 1'b0;
            Q1 <= 1'b0;
        end else begin
            Q0 <= rising;
            Q1 <= falling;
        end
    end

endmodule

module DELAYG #(
    parameter DEL_MODE = "USER_DEFINED",
    parameter integer DEL_VALUE = 0,
    parameter integer STEP_PS = 25
) (
    input A,
    output Z
);

    assign #(DEL_VALUE * STEP_PS) Z = A;

endmodule

// Ports and attributes as the ECP5 and ECP5-5G High-Speed I/O Interface
// technical note lists them for the input delay. The step, the sense of
// DIRECTION and the end flag are assumed (interface timing, HyperRAM read
// capture).
module DELAYF #(
    parameter DEL_MODE = "USER_DEFINED",
    parameter integer DEL_VALUE = 0
) (
    input A, LOADN, MOVE, DIRECTION,
    output logic Z,
    output logic CFLAG
);

    localparam int LAST_CODE = 127;

    // Step, tolerance and mismatch are assumed, as in the read-capture
    // budget. Each cell scales the nominal step by its own mismatch, and each
    // of its steps varies by the tolerance, both drawn once at random.
    int step_ps = 25;
    int tolerance_percent = 10;
    int mismatch_percent = 5;
    int code = DEL_VALUE;
    real cell_step;
    int delay_ps [0:LAST_CODE];

    function automatic real spread();
        int draw;
        draw = $urandom_range(2000);
        return (draw - 1000) / 1000.0;
    endfunction

    initial begin
        real total;

        void'($value$plusargs("delayf_step_ps=%d", step_ps));
        void'($value$plusargs("delayf_tolerance_percent=%d", tolerance_percent));
        void'($value$plusargs("delayf_mismatch_percent=%d", mismatch_percent));
        cell_step = step_ps * (1.0 + mismatch_percent * spread() / 100.0);
        total = 0.0;
        delay_ps[0] = 0;
        for (int c = 1; c <= LAST_CODE; c++) begin
            total += cell_step * (1.0 + tolerance_percent * spread() / 100.0);
            delay_ps[c] = int'(total);
        end
        Z = 1'b0;
        CFLAG = 1'b0;
    end

    // Delay every edge by the current code, as a transport delay so that a
    // change of code never swallows a pulse.
    always @(A)
        Z <= #(delay_ps[code]) A;

    // load to DEL_VALUE while LOADN is low
    always @(negedge LOADN) begin
        code = DEL_VALUE;
        CFLAG = 1'b0;
    end

    // One step a MOVE pulse. Raise CFLAG instead of passing either end.
    always @(posedge MOVE) begin
        if (LOADN) begin
            if (!DIRECTION) begin
                if (code == LAST_CODE) CFLAG = 1'b1;
                else                   code = code + 1;
            end else begin
                if (code == 0) CFLAG = 1'b1;
                else           code = code - 1;
            end
        end
    end

endmodule

module DCCA (
    input CLKI, CE,
    output CLKO
);

    assign CLKO = CLKI & CE;

endmodule

module OFS1P3BX #(parameter GSR = "ENABLED") (
    input D, SP, SCLK, PD,
    output logic Q
);

    // global set at configuration
    initial Q = 1'b1;

    always @(posedge SCLK or posedge PD) begin
        if (PD)      Q <= 1'b1;
        else if (SP) Q <= D;
    end

endmodule

module BB (
    input I, T,
    output O,
    inout B
);

    assign B = T ? 1'bz : I;
    assign O = B;

endmodule

module ECLKSYNCB (
    input ECLKI, STOP,
    output ECLKO
);

    // gate on the low phase, so that a stop never cuts a pulse short
    logic enable = 1'b0;

    always @(negedge ECLKI or posedge STOP) begin
        if (STOP) enable <= 1'b0;
        else      enable <= 1'b1;
    end

    assign ECLKO = ECLKI & enable;

endmodule

module CLKDIVF #(parameter GSR = "DISABLED", parameter DIV = "2.0") (
    input CLKI, RST, ALIGNWD,
    output logic CDIVX
);

    // Only the divide-by-2 setting is modelled. +clkdivf_skip makes the
    // divider start one edge late, to try the other phase against a
    // slower clock of the same PLL.
    int skip;
    int skipped;

    initial begin
        CDIVX = 1'b0;
        skip = 0;
        void'($value$plusargs("clkdivf_skip=%d", skip));
        if (DIV != "2.0") $fatal(1, "CLKDIVF model: DIV %s is not modelled", DIV);
    end

    always @(posedge CLKI or posedge RST) begin
        if (RST) begin
            CDIVX   <= 1'b0;
            skipped <= 0;
        end else if (skipped < skip) begin
            skipped <= skipped + 1;
        end else begin
            CDIVX <= !CDIVX;
        end
    end

endmodule

module IDDRX2F #(parameter GSR = "ENABLED") (
    input D, SCLK, ECLK, RST, ALIGNWD,
    output logic Q0, Q1, Q2, Q3
);

    // Sample on both ECLK edges and present the four samples of each
    // SCLK period on its rising edge, Q0 first in time. An undriven pad
    // reads as a random level.
    logic       falling;
    logic [3:0] history;

    function automatic logic level(logic value);
        if (value === 1'b1) return 1'b1;
        if (value === 1'b0) return 1'b0;
        return 1'($urandom);
    endfunction

    always @(negedge ECLK or posedge RST) begin
        if (RST) falling <= 1'b0;
        else     falling <= level(D);
    end

    always @(posedge ECLK or posedge RST) begin
        if (RST) history <= '0;
        else     history <= {history[1:0], falling, level(D)};
    end

    always @(posedge SCLK or posedge RST) begin
        if (RST) {Q0, Q1, Q2, Q3} <= '0;
        else     {Q0, Q1, Q2, Q3} <= history;
    end

endmodule

module ODDRX2F #(parameter GSR = "ENABLED") (
    input SCLK, ECLK, RST, D0, D1, D2, D3,
    output logic Q
);

    // Take D0 to D3 on the rising SCLK edge and send them from the next one,
    // D0 first, one per ECLK edge. The ECLK edge that starts a word is the
    // one at which SCLK is about to rise.
    logic [3:0] taken;
    logic [3:0] word;

    always @(posedge SCLK or posedge RST) begin
        if (RST) taken <= '0;
        else     taken <= {D3, D2, D1, D0};
    end

    always @(posedge ECLK or negedge ECLK or posedge RST) begin
        if (RST) begin
            Q    <= 1'b0;
            word <= '0;
        end else if (ECLK) begin
            if (!SCLK) begin
                word <= taken;
                Q    <= taken[0];
            end else begin
                Q <= word[2];
            end
        end else begin
            Q <= SCLK ? word[1] : word[3];
        end
    end

endmodule

module MULT18X18D #(
    parameter REG_INPUTA_CLK = "NONE",
    parameter REG_INPUTA_CE = "CE0",
    parameter REG_INPUTA_RST = "RST0",
    parameter REG_INPUTB_CLK = "NONE",
    parameter REG_INPUTB_CE = "CE0",
    parameter REG_INPUTB_RST = "RST0",
    parameter REG_INPUTC_CLK = "NONE",
    parameter REG_INPUTC_CE = "CE0",
    parameter REG_INPUTC_RST = "RST0",
    parameter REG_PIPELINE_CLK = "NONE",
    parameter REG_PIPELINE_CE = "CE0",
    parameter REG_PIPELINE_RST = "RST0",
    parameter REG_OUTPUT_CLK = "NONE",
    parameter REG_OUTPUT_CE = "CE0",
    parameter REG_OUTPUT_RST = "RST0",
    parameter CLK0_DIV = "ENABLED",
    parameter CLK1_DIV = "ENABLED",
    parameter CLK2_DIV = "ENABLED",
    parameter CLK3_DIV = "ENABLED",
    parameter HIGHSPEED_CLK = "NONE",
    parameter GSR = "ENABLED",
    parameter CAS_MATCH_REG = "FALSE",
    parameter SOURCEB_MODE = "B_SHIFT",
    parameter MULT_BYPASS = "DISABLED",
    parameter RESETMODE = "SYNC"
) (
    input  A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0,
    input  B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0,
    input  C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0,
    input  SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
    input  CLK3, CLK2, CLK1, CLK0, CE3, CE2, CE1, CE0, RST3, RST2, RST1, RST0,
    output P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18,
    output P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0,
    output SIGNEDP
);

    // The model covers the input A and B registers and the output register on
    // any clock, enable and reset, and stops on settings that it leaves out.
    initial
        if (REG_INPUTC_CLK != "NONE" || REG_PIPELINE_CLK != "NONE" || MULT_BYPASS != "DISABLED"
            || HIGHSPEED_CLK != "NONE")
            $fatal(1, "MULT18X18D %m: C or pipeline registers, bypass and the high-speed clock are not modelled");

    wire [3:0] clocks  = {CLK3, CLK2, CLK1, CLK0};
    wire [3:0] enables = {CE3, CE2, CE1, CE0};
    wire [3:0] resets  = {RST3, RST2, RST1, RST0};

    wire [17:0] a = {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
    wire [17:0] b = {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};

    // register each operand with its sign control
    wire [18:0] a_held, b_held;

    mult18x18d_register #(.WIDTH(19), .CLOCK(REG_INPUTA_CLK), .ENABLE(REG_INPUTA_CE), .RESET(REG_INPUTA_RST),
                          .RESETMODE(RESETMODE)) input_a (
        .clocks(clocks), .enables(enables), .resets(resets), .d({SIGNEDA, a}), .q(a_held));

    mult18x18d_register #(.WIDTH(19), .CLOCK(REG_INPUTB_CLK), .ENABLE(REG_INPUTB_CE), .RESET(REG_INPUTB_RST),
                          .RESETMODE(RESETMODE)) input_b (
        .clocks(clocks), .enables(enables), .resets(resets), .d({SIGNEDB, b}), .q(b_held));

    // multiply, each operand signed or unsigned by its own control
    wire signed [18:0] a_extended = {a_held[18] & a_held[17], a_held[17:0]};
    wire signed [18:0] b_extended = {b_held[18] & b_held[17], b_held[17:0]};
    wire signed [37:0] product = a_extended * b_extended;

    // register the product with its sign
    wire [36:0] result;

    mult18x18d_register #(.WIDTH(37), .CLOCK(REG_OUTPUT_CLK), .ENABLE(REG_OUTPUT_CE), .RESET(REG_OUTPUT_RST),
                          .RESETMODE(RESETMODE)) output_p (
        .clocks(clocks), .enables(enables), .resets(resets), .d({a_held[18] | b_held[18], product[35:0]}),
        .q(result));

    assign {P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18,
            P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} = result[35:0];
    assign SIGNEDP = result[36];

endmodule

module mult18x18d_register #(
    parameter int WIDTH = 1,
    parameter CLOCK = "NONE",
    parameter ENABLE = "CE0",
    parameter RESET = "RST0",
    parameter RESETMODE = "SYNC"
) (
    input  [3:0]       clocks,
    input  [3:0]       enables,
    input  [3:0]       resets,
    input  [WIDTH-1:0] d,
    output [WIDTH-1:0] q
);

    localparam int CLOCK_INDEX  = CLOCK == "CLK1" ? 1 : CLOCK == "CLK2" ? 2 : CLOCK == "CLK3" ? 3 : 0;
    localparam int ENABLE_INDEX = ENABLE == "CE1" ? 1 : ENABLE == "CE2" ? 2 : ENABLE == "CE3" ? 3 : 0;
    localparam int RESET_INDEX  = RESET == "RST1" ? 1 : RESET == "RST2" ? 2 : RESET == "RST3" ? 3 : 0;
    localparam bit ASYNC = RESETMODE == "ASYNC";

    initial
        if (!(CLOCK == "NONE" || CLOCK == "CLK0" || CLOCK == "CLK1" || CLOCK == "CLK2" || CLOCK == "CLK3")
            || !(ENABLE == "CE0" || ENABLE == "CE1" || ENABLE == "CE2" || ENABLE == "CE3")
            || !(RESET == "RST0" || RESET == "RST1" || RESET == "RST2" || RESET == "RST3")
            || !(RESETMODE == "SYNC" || RESETMODE == "ASYNC"))
            $fatal(1, "MULT18X18D %m: register setting %s, %s, %s, %s is not known", CLOCK, ENABLE, RESET, RESETMODE);

    if (CLOCK == "NONE") begin : direct
        assign q = d;
    end else begin : registered
        wire clock = clocks[CLOCK_INDEX];
        wire enable = enables[ENABLE_INDEX];
        wire reset = resets[RESET_INDEX];
        wire async_reset = ASYNC && reset;
        logic [WIDTH-1:0] value;

        // the registers start at zero after configuration
        initial value = '0;

        always @(posedge clock or posedge async_reset)
            if (reset)       value <= '0;
            else if (enable) value <= d;

        assign q = value;
    end

endmodule

// Pack test: the built HyperRAM unit on the HyperRAM 0 pins
module built_pack (
    input  wire       clk_ref,
    output wire [0:0] hr_cs_n,
    output wire [0:0] hr_ck,
    output wire [0:0] hr_ck_n,
    inout  wire [0:0] hr_rwds,
    inout  wire [7:0] hr_dq,
    output wire       hr_reset_n
);
    wire clk_mem, clk_cap, lock;

    (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(4), .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"),  .CLKOP_DIV(6),   .CLKOP_CPHASE(5),   .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"),  .CLKOS_DIV(3),   .CLKOS_CPHASE(2),   .CLKOS_FPHASE(0)
    ) pll (
        .CLKI(clk_ref), .CLKFB(clk_mem), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
        .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(clk_mem), .CLKOS(clk_cap), .LOCK(lock));

    // drive the four ports from a counter, so that no port logic is removed
    logic [31:0] count = '0;

    always_ff @(posedge clk_mem) count <= count + 32'd1;

    logic [3:0]       cmd_ready, wr_ready, rd_valid, resp_valid, resp_abort;
    logic [15:0]      rd_data;
    logic             train_start, capture_fault, parked;
    logic [31:0]      capture_state;

    hram_unit #(.LINKED_PORTS(4'b1100)) unit (
        .clk_mem(clk_mem), .clk_cap(clk_cap), .mem_reset_request(!lock), .cap_reset_request(count[31]),
        .device_ready(lock), .drain_request(count[30]), .parked(parked),
        .port_open(count[29:26]), .cmd_valid(count[3:0]), .cmd_ready(cmd_ready), .cmd_write(count[7:4]),
        .cmd_addr({4{count[22:0]}}), .cmd_len({4{count[14:8]}}), .wr_data({4{count[15:0]}}),
        .wr_strb({4{count[17:16]}}), .wr_ready(wr_ready), .rd_valid(rd_valid), .rd_data(rd_data),
        .resp_valid(resp_valid), .resp_abort(resp_abort),
        .train_request(count[25]), .train_start(train_start), .capture_state(capture_state),
        .capture_fault(capture_fault),
        .hr_cs_n(hr_cs_n[0]), .hr_ck(hr_ck[0]), .hr_ck_n(hr_ck_n[0]), .hr_rwds(hr_rwds[0]), .hr_dq(hr_dq));

    // fold every output into the reset pin
    logic folded = 1'b0;

    always_ff @(posedge clk_mem)
        folded <= ^{cmd_ready, wr_ready, rd_valid, resp_valid, resp_abort, rd_data, train_start, capture_fault,
                    parked, capture_state};

    assign hr_reset_n = folded;
endmodule

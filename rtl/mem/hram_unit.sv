// HyperRAM controller with its I/O block

module hram_unit #(
    parameter int         RECOVERY_SLOTS   = 4,
    parameter int         READ_TIMEOUT     = 8,
    parameter logic [3:0] LINKED_PORTS     = 4'b0000
) (
    input  logic             clk_mem,
    input  logic             clk_cap,
    input  logic             mem_reset_request,
    input  logic             cap_reset_request,
    input  logic             device_ready,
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

    // device pins
    output wire              hr_cs_n,
    output wire              hr_ck,
    output wire              hr_ck_n,
    inout  wire              hr_rwds,
    inout  wire  [7:0]       hr_dq
);

    logic [1:0]       bus_cs;
    logic             bus_ck;
    logic [15:0]      bus_dq;
    logic [1:0]       bus_dq_oe;
    logic [1:0]       bus_rwds;
    logic [1:0]       bus_rwds_oe;
    logic             bus_capture;
    logic             io_up;
    logic [7:0][15:0] capture_words;
    logic [3:0]       capture_count;
    logic [6:0]       bus_words;
    logic             bus_delay_load;
    logic             bus_delay_move;
    logic             sample_edge;
    logic [3:0]       capture_marks;
    logic             delay_flag;

    hram_ctrl #(.RECOVERY_SLOTS(RECOVERY_SLOTS), .READ_TIMEOUT(READ_TIMEOUT), .LINKED_PORTS(LINKED_PORTS))
        controller (
        .clk_mem, .mem_reset_request, .cap_reset_request, .device_ready,
        .drain_request, .parked, .port_open, .cmd_valid, .cmd_ready, .cmd_write, .cmd_addr, .cmd_len,
        .wr_data, .wr_strb, .wr_ready, .rd_valid, .rd_data, .resp_valid, .resp_abort,
        .train_request, .train_start, .capture_state, .capture_fault,
        .bus_cs, .bus_ck, .bus_dq, .bus_dq_oe, .bus_rwds, .bus_rwds_oe, .bus_capture,
        .bus_words, .bus_delay_load, .bus_delay_move, .sample_edge,
        .io_up, .capture_words, .capture_count, .capture_marks, .delay_flag);

    hram_io io (
        .clk_mem, .clk_cap, .mem_reset_request, .cap_reset_request,
        .bus_cs, .bus_ck, .bus_dq, .bus_dq_oe, .bus_rwds, .bus_rwds_oe, .bus_capture,
        .bus_words, .bus_delay_load, .bus_delay_move, .sample_edge,
        .io_up, .capture_words, .capture_count, .capture_marks, .delay_flag,
        .hr_cs_n, .hr_ck, .hr_ck_n, .hr_rwds, .hr_dq);

endmodule

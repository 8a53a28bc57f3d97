// Port rules around resets

`timescale 1ps / 1ps

`include "tb_macros.svh"

package port_rules_pkg;

    import tb_pkg::*;

    typedef enum int {
        FIFO_WRITE,
        FIFO_READ,
        BUS_SOURCE,
        BUS_DELIVERY,
        SLICE_INPUT,
        CONTROLLER_PORT,
        IO_RESET_ABORT,
        ENGINE_PORT,
        ENGINE_DELIVERY,
        INTERFACE_START,
        INTERFACE_REPORT,
        CAMERA_PIXELS,
        SPI_DECODE,
        RESULT_QUEUE,
        RESPONSE_OWED,
        ENGINE_RESPONSE_OWED,
        ENGINE_WORD_RESPONSE,
        ENGINE_COMMAND_RATE,
        RULE_COUNT
    } rule_t;

    function automatic string rule_name(int rule);
        case (rule)
            FIFO_WRITE: return "cdc_fifo write side";
            FIFO_READ: return "cdc_fifo read side";
            BUS_SOURCE: return "cdc_bus source side (crossings with a requester)";
            BUS_DELIVERY: return "cdc_bus delivery";
            SLICE_INPUT: return "burst_slice requester side";
            CONTROLLER_PORT: return "controller port (both partners)";
            IO_RESET_ABORT: return "command taken while the I/O block is in reset ends with an abort, or waits before a passing training";
            ENGINE_PORT: return "engine memory port, engine side";
            ENGINE_DELIVERY: return "engine memory port, words and responses to the engine";
            INTERFACE_START: return "engine interface start";
            INTERFACE_REPORT: return "engine interface reports to the scheduler";
            CAMERA_PIXELS: return "camera pixel crossing";
            SPI_DECODE: return "SPI decode after a reset cut its transaction";
            RESULT_QUEUE: return "result queue to the output reader";
            RESPONSE_OWED: return "every command taken at a controller port answered within 20 us outside trainings and start-up holds";
            ENGINE_RESPONSE_OWED: return "every command taken from an engine answered within 20 us outside trainings and start-up holds";
            ENGINE_WORD_RESPONSE: return "engine memory port, clk_mem side: no read word in the cycle of a response";
            ENGINE_COMMAND_RATE: return "engine memory port takes a command in the cycle after a take while two places are free";
            default: return "unknown rule";
        endcase
    endfunction

    // Each violation fails the run. Only the first few of a rule are printed,
    // because a broken rule fires in every cycle of a reset.
    localparam int PRINT_LIMIT = 8;

    longint accepts    [RULE_COUNT];
    int     violations [RULE_COUNT];

    // The rules start once the pin reset has been released. Before the first
    // clock edge in the pin reset the design holds its random initial values,
    // and the pin reset resets every partner at once.
    bit     armed;

    function automatic void violation(rule_t rule, realtime at, string text);
        if (!armed)
            return;
        violations[rule]++;
        if (violations[rule] <= PRINT_LIMIT)
            fail_at(at, $sformatf("port rule, %s: %s", rule_name(rule), text));
        else
            checks_failed++;
    endfunction

    // set at the end of a run, for the controllers to print their state
    bit          report_state;

    // setters, because Icarus takes no package variable on the left of an assignment
    function automatic void ask_for_state();
        report_state = 1'b1;
    endfunction

    // levels that the scenarios watch, copied from the design by the probe
    bit          probes_bound;
    logic        mem_rst_n;
    logic        eng_rst_n;
    logic        eth_rst_n;
    logic        ctl_rst_n;
    logic        rxc_rst_n;
    logic [3:0]  cam_rst_n;
    logic [3:0]  cam_fifo_open;
    logic [3:0]  unit_mem_request;
    logic [3:0]  unit_cap_request;
    logic [3:0]  io_reset;
    logic [3:0]  controller_rst_n;
    logic [8:0]  reset_bits;
    logic        drain;
    logic        res_valid;
    logic        res_taken;
    logic [3:0]  wait_valid;
    logic [3:0]  sched_open;
    logic [3:0]  start_taken;
    logic [3:0]  outstanding;
    logic [3:0]  running_copies;
    logic [3:0][6:0] burst_words;
    logic [3:0]  burst_write;
    logic [3:0]  running_at_reset;
    logic [3:0]  training_now;
    logic [3:0]  capture_up;
    logic [3:0]  capture_down;
    logic [3:0]  window_waiting;
    longint      capture_up_rise [0:3];
    longint      window_taken_time [0:3];
    int          overflows [0:3];

    // set by a scenario: the first command each controller takes once its I/O block is up
    // again must end without an abort
    bit          check_first_after_io;
    bit   [3:0]  first_after_io_seen;

    function automatic void check_io_return();
        check_first_after_io = 1'b1;
    endfunction

    // times of the last change, in ps
    longint reset_bits_changed;
    longint mem_rst_rise;
    longint mem_request_rise;
    longint cap_request_rise;
    longint start_time [0:3];
    longint open_time [0:3];
    longint res_taken_time;
    longint eth_rst_rise;
    longint ctl_rst_fall;

    // Time in which a controller trained its read capture, or had its I/O
    // block closed before a training had passed, summed apiece and for any
    // of them. Both hold the ports, so the answer rules leave that time out.
    longint training_ps [0:3];
    longint any_training_ps;

endpackage

// Icarus has neither bind nor several constructs of these checkers, so the
// rules are built in Verilator only.
`ifndef __ICARUS__

// every cdc_fifo: both sides must be out of reset at an accept
module rule_fifo (
    input logic wr_clk,
    input logic wr_rst_n,
    input logic wr_valid,
    input logic wr_ready,
    input logic rd_clk,
    input logic rd_rst_n,
    input logic rd_valid,
    input logic rd_ready
);
    import port_rules_pkg::*;

    always @(posedge wr_clk)
        if (wr_valid && wr_ready) begin
            if (armed) accepts[FIFO_WRITE]++;
            if (!(wr_rst_n && rd_rst_n))
                violation(FIFO_WRITE, $realtime, $sformatf("%m took a word with write reset %b, read reset %b",
                                                           !wr_rst_n, !rd_rst_n));
        end

    always @(posedge rd_clk)
        if (rd_valid && rd_ready) begin
            if (armed) accepts[FIFO_READ]++;
            if (!(wr_rst_n && rd_rst_n))
                violation(FIFO_READ, $realtime, $sformatf("%m gave a word with write reset %b, read reset %b",
                                                          !wr_rst_n, !rd_rst_n));
        end
endmodule

// A cdc_bus takes a word only with both sides up. The rule is bound per
// crossing with a requester, because a configuration copy offers its word in
// every cycle, in reset too, and only its delivery matters.
module rule_bus_source (
    input logic src_clk,
    input logic src_rst_n,
    input logic src_valid,
    input logic src_ready,
    input logic dst_rst_n
);
    import port_rules_pkg::*;

    always @(posedge src_clk)
        if (src_valid && src_ready) begin
            if (armed) accepts[BUS_SOURCE]++;
            if (!(src_rst_n && dst_rst_n))
                violation(BUS_SOURCE, $realtime, $sformatf("%m took a word with source reset %b, destination reset %b",
                                                           !src_rst_n, !dst_rst_n));
        end
endmodule

// every cdc_bus delivers a word only with both sides up
module rule_bus_delivery (
    input logic src_rst_n,
    input logic dst_clk,
    input logic dst_rst_n,
    input logic dst_valid
);
    import port_rules_pkg::*;

    always @(posedge dst_clk)
        if (dst_valid) begin
            if (armed) accepts[BUS_DELIVERY]++;
            if (!(src_rst_n && dst_rst_n))
                violation(BUS_DELIVERY, $realtime, $sformatf("%m delivered a word with source reset %b, destination reset %b",
                                                             !src_rst_n, !dst_rst_n));
        end
endmodule

// every burst_slice: the requester side takes nothing while the slice is in reset or closed
module rule_slice (
    input logic clk,
    input logic rst_n,
    input logic port_open,
    input logic in_cmd_valid,
    input logic in_cmd_ready,
    input logic in_wr_ready
);
    import port_rules_pkg::*;

    always @(posedge clk)
        if ((in_cmd_valid && in_cmd_ready) || in_wr_ready) begin
            if (armed) accepts[SLICE_INPUT]++;
            if (!(rst_n && port_open))
                violation(SLICE_INPUT, $realtime, $sformatf("%m took a %s with reset %b, port_open %b",
                                                            in_wr_ready ? "word" : "command", !rst_n, port_open));
        end
endmodule

// mem_port_cdc: the engine side and the clk_mem side are partners of every engine transfer
module rule_engine_port (
    input logic clk_eng,
    input logic eng_reset_request,
    input logic mem_reset_request,
    input logic eng_rst_n,
    input logic eng_link_rst_n,
    input logic mem_rst_n,
    input logic eng_cmd_valid,
    input logic eng_cmd_ready,
    input logic eng_wr_ready,
    input logic eng_rd_valid,
    input logic eng_resp_valid
);
    import port_rules_pkg::*;

    // every command taken from the engine is answered, with an abort if need be
    longint taken_at [$];
    longint taken_clock [$];
    bit     owed_reported;

    always @(posedge clk_eng) begin
        if (!eng_rst_n) begin
            taken_at.delete();
            taken_clock.delete();
            owed_reported = 1'b0;
        end else begin
            if (eng_resp_valid && taken_at.size() > 0) begin
                void'(taken_at.pop_front());
                void'(taken_clock.pop_front());
                owed_reported = 1'b0;
                if (armed) accepts[ENGINE_RESPONSE_OWED]++;
            end
            if (eng_cmd_valid && eng_cmd_ready) begin
                taken_at.push_back($time);
                taken_clock.push_back($time - any_training_ps);
            end
            if (taken_at.size() > 0 && !owed_reported
                && longint'($time) - any_training_ps - taken_clock[0] > 20 * tb_pkg::US) begin
                owed_reported = 1'b1;
                violation(ENGINE_RESPONSE_OWED, $realtime,
                          $sformatf("%m: the command taken at %0.3f us has no response", taken_at[0] / 1.0e6));
            end
        end
    end

    always @(posedge clk_eng) begin
        if ((eng_cmd_valid && eng_cmd_ready) || eng_wr_ready) begin
            if (armed) accepts[ENGINE_PORT]++;
            if (eng_reset_request || mem_reset_request || !eng_link_rst_n || !mem_rst_n)
                violation(ENGINE_PORT, $realtime,
                          $sformatf("%m took a %s with engine request %b, clk_mem request %b, clk_mem side reset %b",
                                    eng_wr_ready ? "write word" : "command", eng_reset_request,
                                    mem_reset_request, !mem_rst_n));
        end
        if (eng_rd_valid || eng_resp_valid) begin
            if (armed) accepts[ENGINE_DELIVERY]++;
            if (eng_reset_request || !eng_rst_n)
                violation(ENGINE_DELIVERY, $realtime, $sformatf("%m gave the engine a %s while it is in reset",
                                                                eng_rd_valid ? "read word" : "response"));
        end
    end
endmodule

// eng_if_cdc: a start is taken and delivered, and a report delivered, only with both sides up
module rule_interface (
    input logic clk_mem,
    input logic clk_eng,
    input logic mem_reset_request,
    input logic eng_reset_request,
    input logic eng_rst_n,
    input logic eng_cross_rst_n,
    input logic mem_cross_rst_n,
    input logic mem_start,
    input logic mem_start_ready,
    input logic eng_start,
    input logic mem_conv1_done,
    input logic mem_done
);
    import port_rules_pkg::*;

    always @(posedge clk_mem) begin
        if (mem_start && mem_start_ready) begin
            if (armed) accepts[INTERFACE_START]++;
            if (mem_reset_request || eng_reset_request || !eng_cross_rst_n || !mem_cross_rst_n)
                violation(INTERFACE_START, $realtime, $sformatf("%m took a start with clk_mem request %b, clk_eng request %b",
                                                                mem_reset_request, eng_reset_request));
        end
        if (mem_conv1_done || mem_done) begin
            if (armed) accepts[INTERFACE_REPORT]++;
            if (mem_reset_request || !mem_cross_rst_n)
                violation(INTERFACE_REPORT, $realtime, $sformatf("%m gave the scheduler a report while it is in reset"));
        end
    end

    always @(posedge clk_eng)
        if (eng_start) begin
            if (armed) accepts[INTERFACE_START]++;
            if (eng_reset_request || !eng_rst_n)
                violation(INTERFACE_START, $realtime, $sformatf("%m gave the engine a start while it is in reset"));
        end
endmodule

// cam_port: an entry crosses only while the capture side and the clk_mem side are both up
module rule_camera (
    input logic cam_pclk,
    input logic clk_mem,
    input logic cam_reset_request,
    input logic mem_reset_request,
    input logic cam_rst_n,
    input logic mem_rst_n,
    input logic entry_valid,
    input logic entry_ready,
    input logic fifo_valid
);
    import port_rules_pkg::*;

    always @(posedge cam_pclk)
        if (entry_valid && entry_ready) begin
            if (armed) accepts[CAMERA_PIXELS]++;
            if (cam_reset_request || mem_reset_request || !cam_rst_n || !mem_rst_n)
                violation(CAMERA_PIXELS, $realtime,
                          $sformatf("%m took an entry with camera request %b, clk_mem request %b, clk_mem side reset %b",
                                    cam_reset_request, mem_reset_request, !mem_rst_n));
        end

    always @(posedge clk_mem)
        if (fifo_valid) begin
            if (armed) accepts[CAMERA_PIXELS]++;
            if (cam_reset_request || mem_reset_request || !mem_rst_n)
                violation(CAMERA_PIXELS, $realtime,
                          $sformatf("%m gave the clk_mem side an entry with camera request %b, clk_mem request %b",
                                    cam_reset_request, mem_reset_request));
        end
endmodule

// spi_slave: nothing of a transaction that a reset cut is decoded
module rule_spi (
    input logic clk,
    input logic rst_n,
    input logic spi_cs_n,
    input logic bus_write,
    input logic window_write,
    input logic control_reset
);
    import port_rules_pkg::*;

    bit cut;

    // a transaction that a reset meets, or that starts during one, is cut
    always @(negedge rst_n)
        if (spi_cs_n === 1'b0)
            cut = 1'b1;

    always @(negedge spi_cs_n)
        if (!rst_n)
            cut = 1'b1;

    always @(posedge rst_n)
        if (spi_cs_n === 1'b1)
            cut = 1'b0;

    always @(posedge spi_cs_n)
        if (rst_n)
            cut = 1'b0;

    always @(posedge clk)
        if (bus_write || window_write || control_reset) begin
            if (armed) accepts[SPI_DECODE]++;
            if (!rst_n || cut)
                violation(SPI_DECODE, $realtime, $sformatf("%m decoded a %s from a transaction cut by the reset",
                                                           bus_write ? "register write" : window_write ? "window byte"
                                                                                                       : "control reset"));
        end
endmodule

// eth_unit: a result is taken only while the reader and the framer are both up
module rule_network (
    input logic clk_mem,
    input logic mem_reset_request,
    input logic eth_reset_request,
    input logic mem_rst_n,
    input logic eth_rst_n,
    input logic link_eth_rst_n,
    input logic res_valid,
    input logic res_ready
);
    import port_rules_pkg::*;

    always @(posedge clk_mem)
        if (res_valid && res_ready) begin
            if (armed) accepts[RESULT_QUEUE]++;
            if (mem_reset_request || eth_reset_request || !mem_rst_n || !eth_rst_n || !link_eth_rst_n)
                violation(RESULT_QUEUE, $realtime, $sformatf("%m took a result with clk_mem request %b, clk_eth request %b",
                                                             mem_reset_request, eth_reset_request));
        end
endmodule

// hcnn_top: the controller ports against the resets of both partners, and the probes
// The engine side ends a read after the words that its response counts, so a
// word that came with its response would be delivered after the read ended.
module rule_engine_words (
    input logic clk_mem,
    input logic mem_rst_n,
    input logic mem_rd_valid,
    input logic mem_resp_valid
);
    import port_rules_pkg::*;

    always @(posedge clk_mem) begin
        if (mem_rst_n && mem_resp_valid) begin
            if (armed) accepts[ENGINE_WORD_RESPONSE]++;
            if (mem_rd_valid)
                violation(ENGINE_WORD_RESPONSE, $realtime, $sformatf("%m: a read word and a response in one cycle"));
        end
    end
endmodule

// The crossing's ready counts the command taken in its cycle, so an offer in
// the cycle after a take is taken while at most six commands are outstanding,
// the crossing is open and no reset is asked for. The count here sees each
// response a cycle after the crossing does, so it never lets a refusal pass.
module rule_engine_rate (
    input logic clk_eng,
    input logic eng_rst_n,
    input logic eng_closing,
    input logic eng_port_open,
    input logic eng_cmd_valid,
    input logic eng_cmd_ready,
    input logic eng_resp_valid
);
    import port_rules_pkg::*;

    localparam int LIMIT = 8;

    int  outstanding;
    bit  taken_last;
    bit  room_last;
    longint takes;
    longint offers_after_take;
    longint back_to_back;
    int  most_outstanding;
    int  histogram [0:8];

    always @(posedge clk_eng) begin
        if (!eng_rst_n) begin
            outstanding = 0;
            taken_last = 1'b0;
            room_last = 1'b0;
        end else begin
            // count and judge an offer that follows a take
            if (taken_last && eng_cmd_valid) begin
                offers_after_take++;
                histogram[outstanding > 8 ? 8 : outstanding]++;
            end
            if (taken_last && room_last && eng_cmd_valid && eng_port_open) begin
                if (armed) accepts[ENGINE_COMMAND_RATE]++;
                if (eng_cmd_ready)
                    back_to_back++;
                else
                    violation(ENGINE_COMMAND_RATE, $realtime,
                              $sformatf("%m refused a command after a take with %0d outstanding", outstanding));
            end

            // count the commands without a response
            if (eng_resp_valid && outstanding > 0)
                outstanding--;
            taken_last = eng_cmd_valid && eng_cmd_ready;
            if (taken_last) begin
                outstanding++;
                takes++;
            end
            if (outstanding > most_outstanding)
                most_outstanding = outstanding;
            room_last = outstanding <= LIMIT - 2 && eng_port_open && !eng_closing;
        end
    end

    // print the measured rate, with the offers after a take counted by the commands outstanding
    always @(posedge report_state) begin
        tb_pkg::note_at($realtime, $sformatf("%m: %0d commands taken, %0d offered in the cycle after a take, %0d of these with room and taken, at most %0d outstanding",
                                             takes, offers_after_take, back_to_back, most_outstanding));
        tb_pkg::note_at($realtime, $sformatf("%m: offers after a take with 0 to 8 outstanding: %0d %0d %0d %0d %0d %0d %0d %0d %0d",
                                             histogram[0], histogram[1], histogram[2], histogram[3], histogram[4],
                                             histogram[5], histogram[6], histogram[7], histogram[8]));
    end
endmodule

module rule_top (
    input logic             pin_rst_n,
    input logic             clk_mem,
    input logic             clk_ctl,
    input logic             mem_rst_n,
    input logic             eng_rst_n,
    input logic             eth_rst_n,
    input logic             ctl_rst_n,
    input logic             rxc_rst_n,
    input logic [3:0]       cam_rst_n,
    input logic [3:0]       cam_fifo_open,
    input logic [3:0]       controller_rst_n,
    input logic [3:0]       training,
    input logic [3:0]       io_reset,
    input logic [3:0]       io_open,
    input logic [3:0]       engine_side_rst_n,
    input logic [3:0]       unit_mem_request,
    input logic [3:0]       unit_cap_request,
    input logic             mem_request,
    input logic             cap_request,
    input logic [8:0]       reset_bits,
    input logic [3:0][3:0]  port_open,
    input logic [3:0][3:0]  cmd_valid,
    input logic [3:0][3:0]  cmd_ready,
    input logic [3:0][3:0]  wr_ready,
    input logic [3:0][3:0]  rd_valid,
    input logic [3:0][3:0]  resp_valid,
    input logic [3:0][3:0]  resp_abort,
    input logic             res_valid,
    input logic             res_ready,
    input logic [3:0]       wait_valid,
    input logic [3:0]       sched_open,
    input logic [3:0]       sched_start,
    input logic [3:0]       sched_start_ready,
    input logic [3:0]       outstanding,
    input logic [3:0]       run_valid,
    input logic [3:0][6:0]  burst_words,
    input logic [3:0]       burst_write,
    input logic [3:0][31:0] capture_state,
    input logic [3:0]       window_held,
    input logic [3:0]       window_accept,
    input logic [3:0]       camera_overflow
);
    import tb_pkg::*;
    import port_rules_pkg::*;

    localparam string PORT_NAMES [4] = '{"camera", "engine", "output reader", "window"};

    // ports 0, 2 and 3 have requesters reset with clk_mem, port 1 the engine crossing's clk_mem side
    function automatic bit requester_up(int device, int port);
        return port == 1 ? engine_side_rst_n[device] : mem_rst_n && !mem_request;
    endfunction

    always @(posedge clk_mem)
        for (int d = 0; d < 4; d++)
            for (int p = 0; p < 4; p++) begin
                bit moved;
                string what;
                moved = (cmd_valid[d][p] && cmd_ready[d][p]) || wr_ready[d][p] || rd_valid[d][p] || resp_valid[d][p];
                if (!moved)
                    continue;
                if (armed) accepts[CONTROLLER_PORT]++;
                if (!controller_rst_n[d] || unit_mem_request[d] || !requester_up(d, p)) begin
                    what = (cmd_valid[d][p] && cmd_ready[d][p]) ? "took a command" : wr_ready[d][p] ? "took a write word"
                         : rd_valid[d][p] ? "gave a read word" : "gave a response";
                    violation(CONTROLLER_PORT, $realtime,
                              $sformatf("HyperRAM %0d %s port %s with controller reset %b, requester reset %b",
                                        d, PORT_NAMES[p], what, !controller_rst_n[d] || unit_mem_request[d],
                                        !requester_up(d, p)));
                end
            end

    // Commands taken while the I/O block is in reset must end with an abort,
    // and in scenarios that ask for it the first command taken once the I/O
    // block is up again must not. The answers of one port come in the order
    // its commands were taken, and a reset of the controller or a closed
    // port drops the answers owed.
    localparam int ANY_END  = 0;
    localparam int ABORT    = 1;
    localparam int NO_ABORT = 2;
    localparam int UNLESS_DOWN = 3;

    int     expected_end [4][4][$];
    longint taken_at [4][4][$];
    longint taken_clock [4][4][$];
    bit     owed_reported [4][4];
    longint last_mem_edge;

    // add up the time each controller trains or holds its commands
    logic [3:0] holding;

    always @(posedge clk_mem) begin
        for (int d = 0; d < 4; d++) begin
            holding[d] = training[d] || (!io_open[d] && !capture_state[d][16] && !capture_state[d][18]);
            if (holding[d])
                training_ps[d] += $time - last_mem_edge;
        end
        if (|holding)
            any_training_ps += $time - last_mem_edge;
        last_mem_edge = $time;
    end
    bit     [3:0] io_returned;
    int     owed_cycles;

    // A command still unanswered 20 us after it was taken, with the time of
    // trainings left out, is lost: the longest wait behind three other ports
    // is about 3 us.
    always @(posedge clk_mem) begin
        owed_cycles++;
        if (owed_cycles >= 100) begin
            owed_cycles = 0;
            for (int d = 0; d < 4; d++)
                for (int p = 0; p < 4; p++)
                    if (taken_at[d][p].size() > 0 && !owed_reported[d][p]
                        && longint'($time) - training_ps[d] - taken_clock[d][p][0] > 20 * US) begin
                        owed_reported[d][p] = 1'b1;
                        violation(RESPONSE_OWED, $realtime,
                                  $sformatf("HyperRAM %0d %s port: the command taken at %0.3f us has no response",
                                            d, PORT_NAMES[p], taken_at[d][p][0] / 1.0e6));
                    end
        end
    end

    always @(posedge clk_mem)
        for (int d = 0; d < 4; d++) begin
            if (io_reset[d])
                io_returned[d] = check_first_after_io;
            for (int p = 0; p < 4; p++) begin
                if (!controller_rst_n[d] || !port_open[d][p]) begin
                    expected_end[d][p].delete();
                    taken_at[d][p].delete();
                    taken_clock[d][p].delete();
                    owed_reported[d][p] = 1'b0;
                    continue;
                end
                if (resp_valid[d][p] && expected_end[d][p].size() > 0) begin
                    int expected;
                    longint taken;
                    if (armed) accepts[IO_RESET_ABORT]++;
                    if (armed) accepts[RESPONSE_OWED]++;
                    taken = taken_at[d][p].pop_front();
                    void'(taken_clock[d][p].pop_front());
                    owed_reported[d][p] = 1'b0;
                    expected = expected_end[d][p].pop_front();
                    // A command that the slice took in the last cycles of
                    // the I/O block's reset reaches the controller after the
                    // opening, and then waits for the start-up training.
                    if (expected == ABORT && !resp_abort[d][p] && capture_up_rise[d] < taken)
                        violation(IO_RESET_ABORT, $realtime,
                                  $sformatf("HyperRAM %0d %s port: a command taken while the I/O block was in reset ended without an abort",
                                            d, PORT_NAMES[p]));
                    if (expected == NO_ABORT && resp_abort[d][p])
                        violation(IO_RESET_ABORT, $realtime,
                                  $sformatf("HyperRAM %0d %s port: the first command taken after the I/O block came up ended with an abort",
                                            d, PORT_NAMES[p]));
                    if (expected == UNLESS_DOWN && resp_abort[d][p] && !capture_state[d][18])
                        violation(IO_RESET_ABORT, $realtime,
                                  $sformatf("HyperRAM %0d %s port: a command taken while the I/O block was in reset, before a training had passed, ended with an abort",
                                            d, PORT_NAMES[p]));
                end
                if (cmd_valid[d][p] && cmd_ready[d][p]) begin
                    taken_at[d][p].push_back($time);
                    taken_clock[d][p].push_back($time - training_ps[d]);
                    if (io_reset[d] && !capture_state[d][16] && !capture_state[d][18]) begin
                        expected_end[d][p].push_back(UNLESS_DOWN);
                    end else if (io_reset[d]) begin
                        expected_end[d][p].push_back(ABORT);
                    end else if (io_returned[d] && io_open[d]) begin
                        expected_end[d][p].push_back(NO_ABORT);
                        io_returned[d] = 1'b0;
                        first_after_io_seen[d] = 1'b1;
                    end else begin
                        expected_end[d][p].push_back(ANY_END);
                    end
                end
            end
        end

    // copy the levels that the scenarios watch
    always @* begin
        port_rules_pkg::mem_rst_n        = mem_rst_n;
        port_rules_pkg::eng_rst_n        = eng_rst_n;
        port_rules_pkg::eth_rst_n        = eth_rst_n;
        port_rules_pkg::ctl_rst_n        = ctl_rst_n;
        port_rules_pkg::rxc_rst_n        = rxc_rst_n;
        port_rules_pkg::cam_rst_n        = cam_rst_n;
        port_rules_pkg::cam_fifo_open    = cam_fifo_open;
        port_rules_pkg::unit_mem_request = unit_mem_request;
        port_rules_pkg::unit_cap_request = unit_cap_request;
        port_rules_pkg::io_reset         = io_reset;
        port_rules_pkg::controller_rst_n = controller_rst_n;
        port_rules_pkg::reset_bits       = reset_bits;
        port_rules_pkg::res_valid        = res_valid;
        port_rules_pkg::wait_valid       = wait_valid;
        port_rules_pkg::sched_open       = sched_open;
        port_rules_pkg::outstanding      = outstanding;
        port_rules_pkg::running_copies   = run_valid;
        port_rules_pkg::burst_words      = burst_words;
        port_rules_pkg::burst_write      = burst_write;
        port_rules_pkg::training_now     = training;
        for (int d = 0; d < 4; d++) begin
            port_rules_pkg::capture_up[d]     = capture_state[d][16];
            port_rules_pkg::capture_down[d]   = capture_state[d][18];

        end
    end

    // when each device's training last passed, when its window port last
    // took a command, and the frames that found a camera's buffer full
    logic [3:0] capture_up_last;

    always @(posedge clk_mem)
        for (int d = 0; d < 4; d++) begin
            if (capture_state[d][16] && !capture_up_last[d])
                capture_up_rise[d] = $time;
            capture_up_last[d] = capture_state[d][16];
            if (window_accept[d])
                window_taken_time[d] = $time;
            port_rules_pkg::window_waiting[d] = window_held[d];
            if (camera_overflow[d])
                overflows[d]++;
        end

    // keep the running copies of the last cycle out of reset, for the moment the reset hits
    logic [3:0] run_valid_last;

    always @(posedge clk_mem)
        if (mem_rst_n)
            run_valid_last <= run_valid;

    always @(negedge mem_rst_n)
        running_at_reset = run_valid_last;

    initial probes_bound = 1'b1;

    always @(posedge report_state)
        note_at($realtime, $sformatf("scheduler: running 0x%0x, waiting 0x%0x, outstanding 0x%0x, interfaces open 0x%0x",
                                     run_valid, wait_valid, outstanding, sched_open));

    // the pin starts high at time zero, so only a later rise counts
    always @(posedge pin_rst_n)
        if ($time > 0)
            armed = 1'b1;

    always @(reset_bits)
        reset_bits_changed = $time;

    always @(posedge mem_rst_n)
        mem_rst_rise = $time;

    always @(posedge eth_rst_n)
        eth_rst_rise = $time;

    always @(negedge ctl_rst_n)
        ctl_rst_fall = $time;

    always @(posedge unit_mem_request[0])
        mem_request_rise = $time;

    always @(posedge unit_cap_request[0])
        cap_request_rise = $time;

    always @(posedge clk_mem) begin
        for (int k = 0; k < 4; k++) begin
            if (sched_start[k] && sched_start_ready[k])
                start_time[k] = $time;
            port_rules_pkg::start_taken[k] = sched_start[k] && sched_start_ready[k];
        end
        if (res_valid && res_ready)
            res_taken_time = $time;
        port_rules_pkg::res_taken = res_valid && res_ready;
    end

    for (genvar k = 0; k < 4; k++) begin : g_open
        always @(posedge sched_open[k])
            open_time[k] = $time;
    end
endmodule

// print each controller's state at the end of a run, to show where one stopped
module rule_controller (
    input logic       rst_n,
    input logic [2:0] state,
    input logic       reading,
    input logic       admit,
    input logic       configured,
    input logic       drain_seen,
    input logic       io_open,
    input logic       parked
);
    import port_rules_pkg::*;

    always @(posedge report_state)
        tb_pkg::note_at($realtime, $sformatf("%m: state %0d, reading %b, admit %b, configured %b, drain seen %b, I/O open %b, parked %b",
                                             state, reading, admit, configured, drain_seen, io_open, parked));
endmodule

// print each engine memory crossing's outstanding commands at the end of a run
module rule_engine_state (
    input logic       eng_port_open,
    input logic       mem_port_open,
    input logic [3:0] eng_count,
    input logic [3:0] mem_count,
    input logic       closing
);
    import port_rules_pkg::*;

    always @(posedge report_state)
        tb_pkg::note_at($realtime, $sformatf("%m: open %b at the engine, %b at clk_mem, %0d commands outstanding at the engine, %0d at clk_mem, closing %b",
                                             eng_port_open, mem_port_open, eng_count, mem_count, closing));
endmodule

bind cdc_fifo rule_fifo rule (.*);
bind cdc_bus rule_bus_delivery rule (.*);
bind eng_if_cdc rule_bus_source start_rule (
    .src_clk(clk_mem), .src_rst_n(start_crossing.src_rst_n), .src_valid(start_crossing.src_valid),
    .src_ready(start_crossing.src_ready), .dst_rst_n(start_crossing.dst_rst_n));
bind eng_if_cdc rule_bus_source report_rule (
    .src_clk(clk_eng), .src_rst_n(report_crossing.src_rst_n), .src_valid(report_crossing.src_valid),
    .src_ready(report_crossing.src_ready), .dst_rst_n(report_crossing.dst_rst_n));
bind mem_window rule_bus_source command_rule (
    .src_clk(clk_ctl), .src_rst_n(command_crossing.src_rst_n), .src_valid(command_crossing.src_valid),
    .src_ready(command_crossing.src_ready), .dst_rst_n(command_crossing.dst_rst_n));
bind mem_window rule_bus_source response_rule (
    .src_clk(clk_mem), .src_rst_n(response_crossing.src_rst_n), .src_valid(response_crossing.src_valid),
    .src_ready(response_crossing.src_ready), .dst_rst_n(response_crossing.dst_rst_n));
bind eth_unit rule_bus_source descriptor_rule (
    .src_clk(clk_mem), .src_rst_n(descriptor_crossing.src_rst_n), .src_valid(descriptor_crossing.src_valid),
    .src_ready(descriptor_crossing.src_ready), .dst_rst_n(descriptor_crossing.dst_rst_n));
bind burst_slice rule_slice rule (.*);
bind mem_port_cdc rule_engine_port rule (.*);
bind eng_if_cdc rule_interface rule (.*);
bind cam_port rule_camera rule (.*);
bind spi_slave rule_spi rule (.*);
bind eth_unit rule_network rule (.*);
bind mem_port_cdc rule_engine_words words_rule (.*);
bind mem_port_cdc rule_engine_rate rate_rule (.*);
bind mem_port_cdc rule_engine_state state_rule (.eng_port_open(eng_port_open), .mem_port_open(mem_port_open),
    .eng_count(4'(eng_count)), .mem_count(4'(mem_count)), .closing(closing));
bind hram_ctrl rule_controller rule (.rst_n(rst_n), .state(state), .reading(reading), .admit(admit),
    .configured(configured), .drain_seen(drain_seen), .io_open(io_open), .parked(parked));

bind hcnn_top rule_top rule (
    .pin_rst_n        (rst_n),
    .clk_mem          (clk_mem),
    .clk_ctl          (clk_ctl),
    .mem_rst_n        (mem_rst_n),
    .eng_rst_n        (eng_rst_n),
    .eth_rst_n        (eth_rst_n),
    .ctl_rst_n        (ctl_rst_n),
    .rxc_rst_n        (network.receive.rst_n),
    .cam_rst_n        ({camera[3].port.cam_rst_n, camera[2].port.cam_rst_n,
                        camera[1].port.cam_rst_n, camera[0].port.cam_rst_n}),
    .cam_fifo_open    ({camera[3].port.fifo_write_open, camera[2].port.fifo_write_open,
                        camera[1].port.fifo_write_open, camera[0].port.fifo_write_open}),
    .controller_rst_n ({memory[3].unit.controller.rst_n, memory[2].unit.controller.rst_n,
                        memory[1].unit.controller.rst_n, memory[0].unit.controller.rst_n}),
    .training         ({memory[3].unit.controller.training, memory[2].unit.controller.training,
                        memory[1].unit.controller.training, memory[0].unit.controller.training}),
    .io_reset         ({memory[3].unit.io.cap_rst, memory[2].unit.io.cap_rst,
                        memory[1].unit.io.cap_rst, memory[0].unit.io.cap_rst}),
    .io_open          ({memory[3].unit.controller.io_open, memory[2].unit.controller.io_open,
                        memory[1].unit.controller.io_open, memory[0].unit.controller.io_open}),
    .engine_side_rst_n({engine_cross[3].port.mem_rst_n, engine_cross[2].port.mem_rst_n,
                        engine_cross[1].port.mem_rst_n, engine_cross[0].port.mem_rst_n}),
    .unit_mem_request (memory_mem_request),
    .unit_cap_request (memory_cap_request),
    .mem_request      (mem_request),
    .cap_request      (cap_request),
    .reset_bits       (reset_bits),
    .port_open        (port_open),
    .cmd_valid        (cmd_valid),
    .cmd_ready        (cmd_ready),
    .wr_ready         (wr_ready),
    .rd_valid         (rd_valid),
    .resp_valid       (resp_valid),
    .resp_abort       (resp_abort),
    .res_valid        (res_valid),
    .res_ready        (res_ready),
    .wait_valid       (scheduler.wait_valid),
    .sched_open       (sched_open),
    .sched_start      (sched_start),
    .sched_start_ready(sched_start_ready),
    .outstanding      (sched_outstanding),
    .run_valid        (scheduler.run_valid),
    .burst_words      ({memory[3].unit.controller.words, memory[2].unit.controller.words,
                        memory[1].unit.controller.words, memory[0].unit.controller.words}),
    .burst_write      ({memory[3].unit.controller.write, memory[2].unit.controller.write,
                        memory[1].unit.controller.write, memory[0].unit.controller.write}),
    .capture_state    (capture_state),
    .window_held      ({memory[3].unit.controller.slice_cmd_valid[3], memory[2].unit.controller.slice_cmd_valid[3],
                        memory[1].unit.controller.slice_cmd_valid[3], memory[0].unit.controller.slice_cmd_valid[3]}),
    .window_accept    ({memory[3].unit.controller.slice_cmd_ready[3], memory[2].unit.controller.slice_cmd_ready[3],
                        memory[1].unit.controller.slice_cmd_ready[3], memory[0].unit.controller.slice_cmd_ready[3]}),
    .camera_overflow  ({camera[3].port.overflow, camera[2].port.overflow,
                        camera[1].port.overflow, camera[0].port.overflow})
);

`endif

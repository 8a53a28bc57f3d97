// Engine memory crossing command rate

`timescale 1ps / 1ps

`include "tb_macros.svh"

module tb_port_cdc;

    import tb_pkg::*;

    localparam int LIMIT = 8;

    // clk_eng at 90 MHz and clk_mem at 100 MHz, with unrelated phases
    logic clk_eng = 1'b0;
    logic clk_mem = 1'b0;

    initial begin
        #(3217);
        forever #(5556) clk_eng = ~clk_eng;
    end

    initial forever #(5000) clk_mem = ~clk_mem;

    logic        eng_reset_request = 1'b1;
    logic        mem_reset_request = 1'b1;
    logic        mem_closing = 1'b0;
    logic        eng_port_open;
    logic        eng_cmd_valid;
    logic        eng_cmd_ready;
    logic [22:0] eng_cmd_addr;
    logic [15:0] eng_rd_data;
    logic        eng_wr_ready;
    logic        eng_rd_valid;
    logic        eng_resp_valid;
    logic        eng_resp_abort;
    logic        mem_port_open;
    logic        mem_cmd_valid;
    logic        mem_cmd_ready;
    logic        mem_cmd_write;
    logic [22:0] mem_cmd_addr;
    logic [6:0]  mem_cmd_len;
    logic [15:0] mem_wr_data;
    logic [1:0]  mem_wr_strb;
    logic        mem_rd_valid;
    logic [15:0] mem_rd_data;
    logic        mem_resp_valid;

    mem_port_cdc dut (
        .clk_eng          (clk_eng),
        .eng_reset_request(eng_reset_request),
        .clk_mem          (clk_mem),
        .mem_reset_request(mem_reset_request),
        .mem_closing      (mem_closing),
        .eng_port_open    (eng_port_open),
        .eng_cmd_valid    (eng_cmd_valid),
        .eng_cmd_ready    (eng_cmd_ready),
        .eng_cmd_write    (1'b0),
        .eng_cmd_addr     (eng_cmd_addr),
        .eng_cmd_len      (7'd1),
        .eng_wr_data      (16'h0),
        .eng_wr_strb      (2'b11),
        .eng_wr_ready     (eng_wr_ready),
        .eng_rd_valid     (eng_rd_valid),
        .eng_rd_data      (eng_rd_data),
        .eng_resp_valid   (eng_resp_valid),
        .eng_resp_abort   (eng_resp_abort),
        .mem_port_open    (mem_port_open),
        .mem_cmd_valid    (mem_cmd_valid),
        .mem_cmd_ready    (mem_cmd_ready),
        .mem_cmd_write    (mem_cmd_write),
        .mem_cmd_addr     (mem_cmd_addr),
        .mem_cmd_len      (mem_cmd_len),
        .mem_wr_data      (mem_wr_data),
        .mem_wr_strb      (mem_wr_strb),
        .mem_wr_ready     (1'b0),
        .mem_rd_valid     (mem_rd_valid),
        .mem_rd_data      (mem_rd_data),
        .mem_resp_valid   (mem_resp_valid),
        .mem_resp_abort   (1'b0)
    );

    // Controller model: take every command at once and answer each one-word
    // read after a delay, one at a time, its word one cycle before its
    // response.
    int     delay = 30;
    longint due [$];
    logic [22:0] taken_addr [$];
    longint last_due;
    longint mem_cycle;

    assign mem_cmd_ready = 1'b1;

    always @(posedge clk_mem) begin
        mem_cycle++;
        mem_rd_valid <= 1'b0;
        mem_resp_valid <= 1'b0;
        if (mem_cmd_valid && mem_cmd_ready) begin
            last_due = mem_cycle + delay > last_due + 2 ? mem_cycle + delay : last_due + 2;
            due.push_back(last_due);
            taken_addr.push_back(mem_cmd_addr);
        end
        if (due.size() > 0 && mem_cycle == due[0]) begin
            mem_rd_valid <= 1'b1;
            mem_rd_data <= 16'(taken_addr[0]);
        end
        if (due.size() > 0 && mem_cycle == due[0] + 1) begin
            mem_resp_valid <= 1'b1;
            void'(due.pop_front());
            void'(taken_addr.pop_front());
        end
    end

    // Requester: offer the next command in the cycle of each take, as the
    // copy's port does, while offering is on.
    bit     offering;
    int     taken;
    int     answered;
    longint eng_cycle;
    longint take_cycle [$];

    always @(posedge clk_eng) begin
        eng_cycle++;
        if (eng_cmd_valid && eng_cmd_ready) begin
            taken++;
            take_cycle.push_back(eng_cycle);
            eng_cmd_addr <= eng_cmd_addr + 23'd2;
        end
        eng_cmd_valid <= offering && eng_port_open;
        if (eng_resp_valid)
            answered++;
    end

    // The rate rule: an offer in the cycle after a take is taken while at
    // most six commands are outstanding counting that take.
    int  outstanding;
    bit  taken_last;
    bit  room_last;
    int  judged;
    int  refused;

    always @(posedge clk_eng) begin
        if (taken_last && room_last && eng_cmd_valid) begin
            judged++;
            if (!eng_cmd_ready) begin
                refused++;
                if (refused <= 4)
                    `FAIL($sformatf("command refused in the cycle after a take with %0d outstanding", outstanding));
            end
        end
        if (eng_resp_valid && outstanding > 0)
            outstanding--;
        taken_last = eng_cmd_valid && eng_cmd_ready;
        if (taken_last)
            outstanding++;
        room_last = outstanding <= LIMIT - 2 && eng_port_open && !dut.eng_closing;
    end

    // offer count commands from an idle crossing and return the cycles they took
    task automatic run_commands(int count, output longint cycles);
        longint first;
        int     start;

        wait (outstanding == 0);
        repeat (4) @(posedge clk_eng);
        start = take_cycle.size();
        offering = 1'b1;
        wait (taken >= start + count);
        offering = 1'b0;
        first = take_cycle[start];
        cycles = take_cycle[start + count - 1] - first + 1;
        wait (answered >= taken);
    endtask

    initial begin
        longint cycles;
        int     back_to_back;

        if ($test$plusargs("fail_fast"))
            fail_fast = 1'b1;
        eng_cmd_valid = 1'b0;
        eng_cmd_addr = '0;
        #(200 * NS);
        eng_reset_request = 1'b0;
        mem_reset_request = 1'b0;
        wait (eng_port_open);
        `NOTE("crossing open");

        // a burst from idle: the first commands go in consecutive cycles
        run_commands(LIMIT, cycles);
        back_to_back = 0;
        for (int i = 1; i < LIMIT; i++)
            if (take_cycle[i] == take_cycle[i - 1] + 1)
                back_to_back++;
        `NOTE($sformatf("%0d commands from idle in %0d clk_eng cycles, %0d taken in the cycle after the one before",
                        LIMIT, cycles, back_to_back));
        `CHECK(back_to_back >= LIMIT - 3, $sformatf("%0d of the first %0d commands taken back to back, at least %0d expected",
                                                    back_to_back, LIMIT, LIMIT - 3));

        // a long run at two controller delays: the limit and the round trip set the rate
        for (int round = 0; round < 2; round++) begin
            delay = round == 0 ? 4 : 40;
            run_commands(400, cycles);
            `NOTE($sformatf("controller delay of %0d clk_mem cycles: 400 commands in %0d clk_eng cycles, %0.3f a cycle",
                            delay, cycles, 400.0 / cycles));
        end

        // Ask for a clk_mem reset's drain while offering. The engine side
        // stops taking once the request has crossed, three clk_eng cycles.
        begin
            int taken_before;
            delay = 4;
            wait (outstanding == 0);
            offering = 1'b1;
            wait (taken >= 2);
            mem_closing = 1'b1;
            repeat (4) @(posedge clk_eng);
            taken_before = taken;
            repeat (100) @(posedge clk_eng);
            `CHECK(taken == taken_before, $sformatf("%0d commands taken while a clk_mem reset was asked for",
                                                    taken - taken_before));
            offering = 1'b0;
            mem_closing = 1'b0;
            wait (answered >= taken);
        end

        `CHECK(judged > 0 && refused == 0, $sformatf("%0d offers after a take with room, %0d refused", judged, refused));
        `NOTE($sformatf("%0d offers after a take with room judged", judged));
        `CHECK(answered == taken, $sformatf("%0d commands taken, %0d answered", taken, answered));
        $display("summary: %0d passed, %0d failed", checks_passed, checks_failed);
        if (checks_failed > 0)
            $fatal(1, "tb_port_cdc: %0d checks failed", checks_failed);
        $finish;
    end

    initial begin
        #(2 * MS);
        `FAIL("time limit of 2 ms reached");
        $display("summary: %0d passed, %0d failed", checks_passed, checks_failed);
        $fatal(1, "tb_port_cdc: time limit");
    end

endmodule

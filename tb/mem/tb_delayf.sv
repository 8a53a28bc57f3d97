// DELAYF model check

`timescale 1ps / 1ps

module tb_delayf;

    logic a = 1'b0;
    logic loadn = 1'b1;
    logic move = 1'b0;
    logic direction = 1'b0;
    wire  z;
    wire  flag;
    int   failed = 0;
    int   step_ps = 25;

    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) delay (
        .A(a), .LOADN(loadn), .MOVE(move), .DIRECTION(direction), .Z(z), .CFLAG(flag));

    task automatic pulse_moves(input int count);
        repeat (count) begin
            #5000 move = 1'b1;
            #5000 move = 1'b0;
        end
    endtask

    // time from an edge of A to the same edge of Z
    task automatic measure(output longint delay_ps);
        longint start;
        #20000 a = !a;
        start = $time;
        @(z);
        delay_ps = $time - start;
    endtask

    task automatic check(input bit ok, input string text);
        if (ok) begin
            $display("tb_delayf: ok, %s", text);
        end else begin
            $display("tb_delayf: FAIL, %s", text);
            failed++;
        end
    endtask

    initial begin
        longint delay_ps;

        void'($value$plusargs("delayf_step_ps=%d", step_ps));

        // load, then ten moves up
        #10000 loadn = 1'b0;
        #10000 loadn = 1'b1;
        measure(delay_ps);
        check(delay_ps == 0, $sformatf("code 0 after a load, %0d ps", delay_ps));
        pulse_moves(10);
        measure(delay_ps);
        check(delay_ps == 10 * step_ps && !flag, $sformatf("ten moves up, %0d ps, flag %0d", delay_ps, flag));

        // up to the last code, then one more raises the flag
        pulse_moves(117);
        measure(delay_ps);
        check(delay_ps == 127 * step_ps && !flag, $sformatf("code 127, %0d ps, flag %0d", delay_ps, flag));
        pulse_moves(1);
        check(flag, "a move past code 127 raises the flag");

        // a load clears it, and a move down at code 0 raises it
        #10000 loadn = 1'b0;
        #10000 loadn = 1'b1;
        check(!flag, "a load clears the flag");
        direction = 1'b1;
        pulse_moves(1);
        measure(delay_ps);
        check(flag && delay_ps == 0, $sformatf("a move down at code 0 raises the flag, %0d ps", delay_ps));

        $display("summary: %0d failed", failed);
        $finish;
    end

endmodule

// DELAYF model check

`timescale 1ps / 1ps

module tb_delayf;

    localparam int CELLS = 9;

    logic a = 1'b0;
    logic loadn = 1'b1;
    logic move = 1'b0;
    logic direction = 1'b0;
    wire  [CELLS-1:0] z;
    wire  [CELLS-1:0] flag;
    int   failed = 0;
    int   step_ps = 25;
    int   tolerance_percent = 10;
    int   mismatch_percent = 5;
    longint changed [CELLS];
    longint delays [CELLS];
    real    cell_steps [CELLS];
    int     tables [CELLS][128];

    // nine cells on shared controls, as in a device's I/O block
    for (genvar i = 0; i < CELLS; i++) begin : g_cell
        DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) delay (
            .A(a), .LOADN(loadn), .MOVE(move), .DIRECTION(direction), .Z(z[i]), .CFLAG(flag[i]));

        // copy each cell's drawn step and delays once they are set
        initial begin
            #1;
            cell_steps[i] = delay.cell_step;
            for (int c = 0; c < 128; c++)
                tables[i][c] = delay.delay_ps[c];
        end
    end

    // note when each output last changed
    logic [CELLS-1:0] z_last = '0;

    always @(z) begin
        for (int i = 0; i < CELLS; i++)
            if (z[i] !== z_last[i])
                changed[i] = $time;
        z_last = z;
    end

    task automatic pulse_moves(input int count);
        repeat (count) begin
            #5000 move = 1'b1;
            #5000 move = 1'b0;
        end
    endtask

    // time from an edge of A to the same edge of each Z
    task automatic measure();
        longint start;
        #20000 a = !a;
        start = $time;
        #10000;
        for (int i = 0; i < CELLS; i++)
            delays[i] = changed[i] - start;
    endtask

    task automatic check(input bit ok, input string text);
        if (ok) begin
            $display("tb_delayf: ok, %s", text);
        end else begin
            $display("tb_delayf: FAIL, %s", text);
            failed++;
        end
    endtask

    // Every cell's delay at a code lies inside the bounds that the tolerance
    // and the mismatch allow, and equals the cell's own table.
    task automatic check_code(input int code);
        real nominal;
        real low;
        real high;
        longint least;
        longint most;
        bit bounded;
        bit own;

        nominal = code * step_ps;
        low = nominal * (1.0 - mismatch_percent / 100.0) * (1.0 - tolerance_percent / 100.0) - 1.0;
        high = nominal * (1.0 + mismatch_percent / 100.0) * (1.0 + tolerance_percent / 100.0);
        least = delays[0];
        most = delays[0];
        bounded = 1'b1;
        own = 1'b1;
        for (int i = 0; i < CELLS; i++) begin
            if (delays[i] < low || delays[i] > high)
                bounded = 1'b0;
            if (delays[i] < least)
                least = delays[i];
            if (delays[i] > most)
                most = delays[i];
        end
        for (int i = 0; i < CELLS; i++)
            if (delays[i] != tables[i][code])
                own = 1'b0;
        check(bounded && own, $sformatf("code %0d: %0d to %0d ps over the nine cells, bounds %0.0f to %0.0f ps",
                                       code, least, most, low, high));
        if (tolerance_percent == 0 && mismatch_percent == 0)
            check(least == most && least == code * step_ps,
                  $sformatf("code %0d without tolerance or mismatch: %0d ps", code, least));
        else if (code > 0)
            check(most > least, $sformatf("code %0d: the nine cells differ by %0d ps", code, most - least));
    endtask

    initial begin
        int uneven;
        int outside;
        real least_step;
        real most_step;

        void'($value$plusargs("delayf_step_ps=%d", step_ps));
        void'($value$plusargs("delayf_tolerance_percent=%d", tolerance_percent));
        void'($value$plusargs("delayf_mismatch_percent=%d", mismatch_percent));
        $display("tb_delayf: step %0d ps, tolerance %0d %%, mismatch %0d %%", step_ps, tolerance_percent,
                 mismatch_percent);

        // load, then ten moves up
        #10000 loadn = 1'b0;
        #10000 loadn = 1'b1;
        measure();
        check_code(0);
        pulse_moves(10);
        measure();
        check_code(10);
        check(flag == '0, "no flag after ten moves");

        // up to the last code, then one more raises the flag
        pulse_moves(117);
        measure();
        check_code(127);
        check(flag == '0, "no flag at code 127");
        pulse_moves(1);
        check(flag == '1, "a move past code 127 raises every flag");

        // Every cell's step lies within the mismatch of the nominal one, and
        // each of its steps within the tolerance of its own step.
        outside = 0;
        uneven = 0;
        least_step = cell_steps[0];
        most_step = cell_steps[0];
        for (int i = 0; i < CELLS; i++) begin
            if (cell_steps[i] < least_step)
                least_step = cell_steps[i];
            if (cell_steps[i] > most_step)
                most_step = cell_steps[i];
            if (cell_steps[i] < step_ps * (1.0 - mismatch_percent / 100.0)
                || cell_steps[i] > step_ps * (1.0 + mismatch_percent / 100.0))
                outside++;
            for (int c = 1; c < 128; c++) begin
                if (tables[i][c] - tables[i][c - 1] < cell_steps[i] * (1.0 - tolerance_percent / 100.0) - 1.0
                    || tables[i][c] - tables[i][c - 1] > cell_steps[i] * (1.0 + tolerance_percent / 100.0) + 1.0)
                    outside++;
                if (tables[i][c] - tables[i][c - 1] != tables[i][1])
                    uneven++;
            end
        end
        check(outside == 0, $sformatf("%0d cell steps or code steps outside their bounds", outside));
        check(mismatch_percent == 0 ? most_step == least_step : most_step > least_step,
              $sformatf("cell steps %0.2f to %0.2f ps", least_step, most_step));
        if (tolerance_percent > 0)
            check(uneven > 127 * CELLS / 2,
                  $sformatf("%0d of %0d code steps differ from their cell's first", uneven, 127 * CELLS));

        // a load clears it, and a move down at code 0 raises it
        #10000 loadn = 1'b0;
        #10000 loadn = 1'b1;
        check(flag == '0, "a load clears the flags");
        direction = 1'b1;
        pulse_moves(1);
        measure();
        check(flag == '1 && delays[0] == 0, $sformatf("a move down at code 0 raises the flag, %0d ps", delays[0]));

        $display("summary: %0d failed", failed);
        $finish;
    end

endmodule

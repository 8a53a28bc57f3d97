// Capture pacer check

`timescale 1ps / 1ps

module tb_pacer;

    localparam int LIMIT_US = 100000;

    logic       clk = 1'b0;
    logic       rst_n = 1'b0;
    logic       time_bit = 1'b0;
    logic [3:0] camera_enable = 4'h0;
    logic       stripe = 1'b0;
    logic [3:0] frame_done = 4'h0;
    logic [3:0] train_start = 4'h0;
    logic [3:0] train_request;
    int         failed = 0;
    int         passed = 0;

    capture_pacer #(.LIMIT_US(LIMIT_US)) dut (
        .clk, .rst_n, .time_bit, .camera_enable, .stripe, .frame_done, .train_start, .train_request);

    always #5000 clk = !clk;

    // TIME's bit toggles every fourth cycle here, so that 100,000 ticks
    // take 4 ms of simulation
    int   ticks;
    int   request_tick [4];
    logic [3:0] request_last;

    always @(posedge clk) begin
        if (rst_n && ($time / 10000) % 4 == 0) begin
            time_bit <= !time_bit;
            ticks <= ticks + 1;
        end
        for (int d = 0; d < 4; d++)
            if (train_request[d] && !request_last[d])
                request_tick[d] = ticks;
        request_last <= train_request;
    end

    // a striped pair always asks together
    int pair_split;

    always @(posedge clk)
        if (rst_n && stripe && (train_request[0] != train_request[1] || train_request[2] != train_request[3]))
            pair_split++;

    task automatic check(input bit ok, input string text);
        if (ok) begin
            $display("tb_pacer: ok, %s", text);
            passed++;
        end else begin
            $display("tb_pacer: FAIL, %s", text);
            failed++;
        end
    endtask

    task automatic start(input logic [3:0] devices);
        @(negedge clk);
        train_start = devices;
        @(negedge clk);
        train_start = 4'h0;
    endtask

    task automatic frame(input logic [3:0] cameras);
        @(negedge clk);
        frame_done = cameras;
        @(negedge clk);
        frame_done = 4'h0;
    endtask

    task automatic wait_ticks(input int count);
        int last_tick;
        last_tick = ticks + count;
        while (ticks < last_tick)
            @(posedge clk);
    endtask

    // requests seen within a few cycles of a pulse
    task automatic requests_after(output logic [3:0] seen);
        seen = 4'h0;
        repeat (4) begin
            @(posedge clk);
            seen |= train_request;
        end
    endtask

    initial begin
        logic [3:0] seen;
        int started_at [4];

        // Own timers: each device asks exactly 100,000 ticks after its last
        // start, and asks until it starts again.
        #20000 rst_n = 1'b1;
        start(4'b0001);
        started_at[0] = ticks;
        wait_ticks(65);
        start(4'b0010);
        started_at[1] = ticks;
        wait (train_request[1]);
        repeat (2) @(posedge clk);
        check(request_tick[0] - started_at[0] == LIMIT_US && request_tick[1] - started_at[1] == LIMIT_US,
              $sformatf("own timers: devices 0 and 1 ask %0d and %0d ticks after their starts, limit %0d",
                        request_tick[0] - started_at[0], request_tick[1] - started_at[1], LIMIT_US));
        check(request_tick[1] - request_tick[0] == 65, $sformatf("own timers: the two requests %0d ticks apart",
                                                                 request_tick[1] - request_tick[0]));
        wait_ticks(10);
        check(train_request[0] && train_request[1], "own timers: a request is held until its training starts");
        start(4'b1111);
        repeat (3) @(posedge clk);
        check(train_request == 4'h0, $sformatf("own timers: requests 0x%0x after the starts", train_request));

        // own cameras: a frame_done asks for its own device alone
        camera_enable = 4'b1111;
        frame(4'b0100);
        requests_after(seen);
        check(seen == 4'b0100, $sformatf("own cameras: camera 2's frame_done asks for 0x%0x", seen));

        // Striped pairs: a start of either device restarts the pair's one
        // timer, and both ask in the same cycle when it runs out.
        stripe = 1'b1;
        camera_enable = 4'b0000;
        pair_split = 0;
        start(4'b0101);
        started_at[0] = ticks;
        wait_ticks(65);
        start(4'b0010);
        started_at[1] = ticks;
        wait (train_request[0] || train_request[1]);
        repeat (2) @(posedge clk);
        check(request_tick[0] == request_tick[1] && request_tick[1] - started_at[1] == LIMIT_US,
              $sformatf("striped: devices 0 and 1 ask at ticks %0d and %0d, %0d after device 1's start, limit %0d",
                        request_tick[0] - started_at[0], request_tick[1] - started_at[0],
                        request_tick[1] - started_at[1], LIMIT_US));
        start(4'b0001);
        repeat (3) @(posedge clk);
        check(train_request[1:0] == 2'b00, $sformatf("striped: requests 0x%0x after device 0 alone started",
                                                     train_request));
        check(request_tick[2] == request_tick[3] && request_tick[2] - started_at[0] == LIMIT_US,
              $sformatf("striped: devices 2 and 3 ask %0d and %0d ticks after device 2 started",
                        request_tick[2] - started_at[0], request_tick[3] - started_at[0]));
        start(4'b1100);

        // a pair follows its enabled camera, and each camera asks for both
        camera_enable = 4'b0001;
        frame(4'b0001);
        requests_after(seen);
        check(seen == 4'b0011, $sformatf("striped, camera 0 alone: its frame_done asks for 0x%0x", seen));
        start(4'b0011);
        camera_enable = 4'b0010;
        frame(4'b0010);
        requests_after(seen);
        check(seen == 4'b0011, $sformatf("striped, camera 1 alone: its frame_done asks for 0x%0x", seen));
        frame(4'b0001);
        requests_after(seen);
        check(seen == 4'b0000, $sformatf("striped, camera 0 disabled: its frame_done asks for 0x%0x", seen));
        check(pair_split == 0, $sformatf("striped: the devices of a pair asked apart in %0d cycles", pair_split));

        $display("summary: %0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule

// Read-capture training requests

module capture_pacer #(
    parameter int LIMIT_US = 100000
) (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       time_bit,
    input  logic [3:0] camera_enable,
    input  logic       stripe,
    input  logic [3:0] frame_done,
    input  logic [3:0] train_start,
    output logic [3:0] train_request
);

    logic        tick;
    logic        time_last;
    logic [3:0]  frame_seen;
    logic [3:0]  start_seen;
    logic [3:0]  paced;
    logic [3:0]  started;
    logic [3:0]  expired;
    logic [3:0][16:0] elapsed;

    // one tick a microsecond
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) time_last <= 1'b0;
        else        time_last <= time_bit;
    end

    assign tick = time_bit != time_last;

    // Register the events where they arrive, because they come from the
    // camera boxes and the pacer sits in the hub.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_seen <= '0;
            start_seen <= '0;
        end else begin
            frame_seen <= frame_done;
            start_seen <= train_start;
        end
    end

    // A device follows its own camera, or its partner's when striped and
    // its own is off. A striped pair shares its events and its timer, so
    // that both devices always train together.
    always_comb begin
        for (int d = 0; d < 4; d++) begin
            if (camera_enable[d])                    paced[d] = frame_seen[d];
            else if (stripe && camera_enable[d ^ 1]) paced[d] = frame_seen[d ^ 1];
            else                                     paced[d] = 1'b0;
        end
        for (int d = 0; d < 4; d++) begin
            started[d] = stripe ? start_seen[d] || start_seen[d ^ 1] : start_seen[d];
            expired[d] = elapsed[d] == 17'(LIMIT_US);
            if (stripe) expired[d] = elapsed[d & 2] == 17'(LIMIT_US);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            elapsed       <= '0;
            train_request <= '0;
        end else begin
            for (int d = 0; d < 4; d++) begin
                if (started[d])                elapsed[d] <= '0;
                else if (tick && !expired[d])  elapsed[d] <= elapsed[d] + 17'd1;
                train_request[d] <= expired[d] || (stripe ? paced[d] || paced[d ^ 1] : paced[d]);
            end
        end
    end

endmodule

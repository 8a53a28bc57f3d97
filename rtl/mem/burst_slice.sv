// Burst port register slice

module burst_slice #(
    parameter int DEPTH_LOG2  = 4,
    parameter int HOLD_CYCLES = 96
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        port_open,

    // requester side
    input  logic        in_cmd_valid,
    output logic        in_cmd_ready,
    input  logic        in_cmd_write,
    input  logic [22:0] in_cmd_addr,
    input  logic [6:0]  in_cmd_len,
    input  logic [15:0] in_wr_data,
    input  logic [1:0]  in_wr_strb,
    output logic        in_wr_ready,

    // controller side
    output logic        out_cmd_valid,
    input  logic        out_cmd_ready,
    output logic        out_cmd_write,
    output logic [22:0] out_cmd_addr,
    output logic [6:0]  out_cmd_len,
    output logic [15:0] out_wr_data,
    output logic [1:0]  out_wr_strb,
    input  logic        out_wr_ready
);

    localparam int DEPTH = 1 << DEPTH_LOG2;

    logic [17:0]           words [DEPTH];
    logic [DEPTH_LOG2-1:0] write_pointer, read_pointer;
    logic [DEPTH_LOG2:0]   count, count_next;
    logic [6:0]            owed, owed_left, owed_next;
    logic [6:0]            hold, hold_next;
    logic                  take, pop, full_next;
    logic                  cmd_ready_reg, wr_ready_reg;

    // The readies fall with the port in the cycle it closes, so that no
    // command or word is taken that the slice then drops.
    assign in_cmd_ready = cmd_ready_reg && port_open;
    assign in_wr_ready  = wr_ready_reg && port_open;

    assign take = in_cmd_valid && in_cmd_ready;
    assign pop  = out_wr_ready && count != 0;

    assign full_next  = take || (out_cmd_valid && !out_cmd_ready);
    assign owed_left  = owed - 7'(in_wr_ready);
    assign owed_next  = take && in_cmd_write ? hram_pkg::span_words(in_cmd_addr[6:0], in_cmd_len)
                                             : owed_left;
    assign count_next = count + (DEPTH_LOG2+1)'(in_wr_ready) - (DEPTH_LOG2+1)'(pop);
    assign hold_next  = hold == 0 ? 7'd0 : hold - 7'd1;

    // Both readies are registers, decided from this cycle's next state, so
    // that no path runs from the controller to a requester across the die.
    // After a reset or a close the port must be open for HOLD_CYCLES before
    // the slice takes a command, longer than the controller takes to drain
    // and answer a command it took from the closed port.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cmd_ready_reg <= 1'b0;
            wr_ready_reg  <= 1'b0;
            out_cmd_valid <= 1'b0;
            out_cmd_write <= 1'b0;
            out_cmd_addr  <= '0;
            out_cmd_len   <= '0;
            owed          <= '0;
            count         <= '0;
            write_pointer <= '0;
            read_pointer  <= '0;
            hold          <= 7'(HOLD_CYCLES);
        end else if (!port_open) begin
            cmd_ready_reg <= 1'b0;
            wr_ready_reg  <= 1'b0;
            out_cmd_valid <= 1'b0;
            owed          <= '0;
            count         <= '0;
            write_pointer <= '0;
            read_pointer  <= '0;
            hold          <= 7'(HOLD_CYCLES);
        end else begin
            hold <= hold_next;

            if (take) {out_cmd_write, out_cmd_addr, out_cmd_len} <= {in_cmd_write, in_cmd_addr, in_cmd_len};
            out_cmd_valid <= full_next;
            owed          <= owed_next;
            count         <= count_next;
            if (in_wr_ready) write_pointer <= write_pointer + 1'b1;
            if (pop)         read_pointer  <= read_pointer + 1'b1;

            wr_ready_reg  <= owed_next != 0 && count_next != (DEPTH_LOG2+1)'(DEPTH);
            cmd_ready_reg <= hold_next == 0 && !full_next && owed_left == 0;
        end
    end

    // write words, taken in the cycle the ready is high
    always_ff @(posedge clk) begin
        if (in_wr_ready) words[write_pointer] <= {in_wr_strb, in_wr_data};
    end

    assign {out_wr_strb, out_wr_data} = words[read_pointer];

`ifndef SYNTHESIS
    // the controller takes only words the slice holds, but for the words it
    // drains for a command of a port that was closed
    /* verilator lint_off SYNCASYNCNET */
    always @(posedge clk) begin
        if (rst_n && port_open && hold == 0 && out_wr_ready)
            assert (count != 0)
            else $error("burst_slice: controller took a word the slice does not hold");
    end
    /* verilator lint_on SYNCASYNCNET */
`endif

endmodule

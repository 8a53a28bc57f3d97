// Engine burst port

module engine_port (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        flush,

    // reads from the fetcher
    input  logic        read_valid,
    input  logic [22:0] read_addr,
    input  logic [6:0]  read_len,
    output logic        read_taken,

    // writes from the output writer
    input  logic        write_valid,
    input  logic [22:0] write_addr,
    input  logic [6:0]  write_len,
    output logic        write_taken,
    input  logic [15:0] write_word,
    input  logic [1:0]  write_strb,
    output logic        write_word_pop,

    // state seen by the sequencer
    output logic        quiet,
    output logic        aborted,

    // burst port
    input  logic        port_open,
    output logic        cmd_valid,
    input  logic        cmd_ready,
    output logic        cmd_write,
    output logic [22:0] cmd_addr,
    output logic [6:0]  cmd_len,
    output logic [15:0] wr_data,
    output logic [1:0]  wr_strb,
    input  logic        wr_ready,
    input  logic        resp_valid,
    input  logic        resp_abort
);

    logic [5:0]  outstanding;
    logic [10:0] owed, owed_plus, owed_less;
    logic        owed_any;
    logic        prefer_write;
    logic        offer_free;
    logic        take_write, take_read;
    logic [6:0]  offer_words;
    logic        room;

    // Offer one command at a time and take the next one in the cycle the
    // current one is accepted. Reads and writes alternate when both wait.
    assign offer_free  = !cmd_valid || cmd_ready;
    assign take_write  = offer_free && port_open && !flush && room && write_valid
                         && (prefer_write || !read_valid);
    assign take_read   = offer_free && port_open && !flush && room && read_valid
                         && !take_write;
    assign write_taken = take_write;
    assign read_taken  = take_read;

    // Words of the offered command, worked out when it is loaded
    always_ff @(posedge clk) begin
        if (offer_free && take_write)
            offer_words <= 7'((({6'd0, write_addr[0]} + write_len) >> 1) + 7'd1);
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cmd_valid    <= 1'b0;
            cmd_write    <= 1'b0;
            cmd_addr     <= '0;
            cmd_len      <= '0;
            prefer_write <= 1'b0;
        end else if (!port_open || flush) begin
            cmd_valid <= 1'b0;
        end else if (offer_free) begin
            cmd_valid <= take_write || take_read;
            if (take_write) begin
                cmd_write    <= 1'b1;
                cmd_addr     <= write_addr;
                cmd_len      <= write_len;
                prefer_write <= 1'b0;
            end else if (take_read) begin
                cmd_write    <= 1'b0;
                cmd_addr     <= read_addr;
                cmd_len      <= read_len;
                prefer_write <= 1'b1;
            end
        end
    end

    // Count commands until their response, and write words owed to the port.
    // A closed port has lost everything in flight. The room flag is
    // registered from the count that the next cycle will see.
    logic [5:0] outstanding_next;

    assign outstanding_next = outstanding + 6'(cmd_valid && cmd_ready) - 6'(resp_valid && outstanding != 0);

    // The word pop reaches the writer's lanes, so it selects between two
    // sums worked out without it, and the owed count has a flag of its own
    // for not zero. A compare and a carry chain behind the pop made a path
    // to the writer and back that missed the engine's clock.
    assign owed_plus = owed + ((cmd_valid && cmd_ready && cmd_write) ? 11'(offer_words) : 11'd0);
    assign owed_less = owed_plus - 11'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            outstanding <= '0;
            owed        <= '0;
            owed_any    <= 1'b0;
            room        <= 1'b1;
        end else if (!port_open) begin
            outstanding <= '0;
            owed        <= '0;
            owed_any    <= 1'b0;
            room        <= 1'b1;
        end else begin
            outstanding <= outstanding_next;
            room        <= outstanding_next < 6'd30;
            owed        <= write_word_pop ? owed_less : owed_plus;
            owed_any    <= write_word_pop ? owed_less != 0 : owed_plus != 0;
        end
    end

    // Words of an accepted write are always in the writer's FIFO. During an
    // abort the FIFO is empty and the owed words go out as zeros, so the
    // crossing still sees every word it was promised.
    assign write_word_pop = wr_ready && owed_any && port_open;
    assign wr_data = flush ? 16'd0 : write_word;
    assign wr_strb = flush ? 2'b11 : write_strb;

    assign quiet = outstanding == 0 && !owed_any && !cmd_valid;

    // Register the abort, because the open level and the responses come from
    // the crossing in the shell's box, across the die from the sequencer. The
    // port itself still stops taking commands and words in the cycle it closes.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) aborted <= 1'b0;
        else        aborted <= !port_open || (resp_valid && resp_abort);
    end

`ifndef SYNTHESIS
    /* verilator lint_off SYNCASYNCNET */
    always @(posedge clk) begin
        if (rst_n)
            assert (owed_any == (owed != 0))
            else $error("engine_port: owed flag %0d with %0d words owed", owed_any, owed);
    end
    /* verilator lint_on SYNCASYNCNET */
`endif

endmodule

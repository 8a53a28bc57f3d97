// Reset synchronizer, active-high output

module rst_sync_high #(
    parameter int STAGES = 2
) (
    input  logic clk,
    input  logic rst_req,
    output logic rst
);

    // The ECP5 flip-flop's reset input is active high, so a domain on this
    // output needs no inverter between the synchronizer and its flip-flops.
    /* verilator lint_off PROCASSINIT */
    (* async_reg = "true" *) logic [STAGES-1:0] chain = '1;
    /* verilator lint_on PROCASSINIT */

    (* keep = "true" *)
    always_ff @(posedge clk or posedge rst_req) begin
        if (rst_req) chain <= '1;
        else         chain <= {chain[STAGES-2:0], 1'b0};
    end

    assign rst = chain[STAGES-1];

endmodule

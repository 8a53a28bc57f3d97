// RGMII receive clock stand-in

module rxc_design (
    input  wire       rgmii_rxc,
    input  wire [3:0] rgmii_rxd,
    output reg  [3:0] rxd_out
);
    reg [3:0] first, second;

    always @(posedge rgmii_rxc) begin
        first   <= rgmii_rxd;
        second  <= first;
        rxd_out <= first ^ second;
    end
endmodule

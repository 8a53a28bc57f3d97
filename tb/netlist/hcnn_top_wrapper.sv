// Netlist top-level wrapper

module hcnn_top #(
    parameter VARIANT = `HCNN_NETLIST_VARIANT,
    parameter int HRAM_POWERUP_CYCLES = `HCNN_NETLIST_POWERUP_CYCLES
) (
    input  logic        clk_ref,
    input  logic        rst_n,

    input  logic [3:0]  cam_pclk,
    input  logic [3:0]  cam_hsync,
    input  logic [3:0]  cam_vsync,
    input  logic [63:0] cam_data,

    output wire  [3:0]  hr_cs_n,
    output wire  [3:0]  hr_ck,
    output wire  [3:0]  hr_ck_n,
    inout  wire  [3:0]  hr_rwds,
    inout  wire  [31:0] hr_dq,
    output wire         hr_reset_n,

    output wire         rgmii_txc,
    output wire  [3:0]  rgmii_txd,
    output wire         rgmii_tx_ctl,
    input  logic        rgmii_rxc,
    input  logic [3:0]  rgmii_rxd,
    input  logic        rgmii_rx_ctl,
    output wire         mdc,
    inout  wire         mdio,
    output wire         phy_reset_n,
    input  logic        phy_int_n,

    input  logic        spi_sclk,
    input  logic        spi_cs_n,
    input  logic        spi_mosi,
    output wire         spi_miso,
    output wire         host_irq_n
);

    // Stop when the testbench asks for parameters other than those the netlist was
    // synthesized with, because they cannot be changed after synthesis.
    initial begin
        if (VARIANT != `HCNN_NETLIST_VARIANT)
            $fatal(1, "hcnn_top: testbench asks for variant %s, netlist is variant %s",
                   VARIANT, `HCNN_NETLIST_VARIANT);
        if (HRAM_POWERUP_CYCLES != `HCNN_NETLIST_POWERUP_CYCLES)
            $fatal(1, "hcnn_top: testbench asks for %0d power-up cycles, netlist has %0d",
                   HRAM_POWERUP_CYCLES, `HCNN_NETLIST_POWERUP_CYCLES);
    end

    hcnn_netlist netlist (.*);

endmodule

// Register map and configuration layout

/* verilator lint_off UNUSEDPARAM */
package hcnn_regs_pkg;

    // control and status
    localparam logic [15:0] ADDR_ID         = 16'h000;
    localparam logic [15:0] ADDR_ENGINE     = 16'h004;
    localparam logic [15:0] ADDR_CONTROL    = 16'h008;
    localparam logic [15:0] ADDR_STATUS     = 16'h00C;
    localparam logic [15:0] ADDR_RESET      = 16'h010;
    localparam logic [15:0] ADDR_FLAGS      = 16'h014;
    localparam logic [15:0] ADDR_IRQ_EN     = 16'h018;
    localparam logic [15:0] ADDR_LAYERS     = 16'h01C;
    localparam logic [15:0] ADDR_WAIT_LIMIT = 16'h020;
    localparam logic [15:0] ADDR_LINK_LIMIT = 16'h024;
    localparam logic [15:0] ADDR_TIME       = 16'h028;
    localparam logic [15:0] ADDR_TAP_BASE   = 16'h030;
    localparam logic [15:0] ADDR_TAP_LEN    = 16'h034;
    localparam logic [15:0] ADDR_FINAL_BASE = 16'h038;
    localparam logic [15:0] ADDR_FINAL_LEN  = 16'h03C;

    // counters, four per camera where indexed
    localparam logic [15:0] ADDR_CAPTURED   = 16'h040;
    localparam logic [15:0] ADDR_DROPPED    = 16'h050;
    localparam logic [15:0] ADDR_ABORTED    = 16'h060;
    localparam logic [15:0] ADDR_REFUSED    = 16'h070;
    localparam logic [15:0] ADDR_STALE      = 16'h074;
    localparam logic [15:0] ADDR_TX_FRAMES  = 16'h078;
    localparam logic [15:0] ADDR_RX_FRAMES  = 16'h07C;
    localparam logic [15:0] ADDR_RX_ERRORS  = 16'h080;
    localparam logic [15:0] ADDR_SKIPPED    = 16'h084;
    localparam logic [15:0] ADDR_LOST       = 16'h094;

    // read capture, four per device
    localparam logic [15:0] ADDR_CAPTURE        = 16'h0A0;
    localparam logic [15:0] ADDR_CAPTURE_FAULTS = 16'h0B0;

    // camera blocks at ADDR_CAMERA + k * CAMERA_STRIDE
    localparam logic [15:0] ADDR_CAMERA        = 16'h100;
    localparam logic [15:0] CAMERA_STRIDE      = 16'h020;
    localparam logic [4:0]  OFFSET_CROP_ORIGIN = 5'h00;
    localparam logic [4:0]  OFFSET_CROP_SIZE   = 5'h04;
    localparam logic [4:0]  OFFSET_OUT_SIZE    = 5'h08;
    localparam logic [4:0]  OFFSET_STEP_X      = 5'h0C;
    localparam logic [4:0]  OFFSET_STEP_Y      = 5'h10;

    // network and PHY
    localparam logic [15:0] ADDR_MAC_DST_HI = 16'h200;
    localparam logic [15:0] ADDR_MAC_DST_LO = 16'h204;
    localparam logic [15:0] ADDR_MAC_SRC_HI = 16'h208;
    localparam logic [15:0] ADDR_MAC_SRC_LO = 16'h20C;
    localparam logic [15:0] ADDR_IP_SRC     = 16'h210;
    localparam logic [15:0] ADDR_IP_DST     = 16'h214;
    localparam logic [15:0] ADDR_UDP_PORTS  = 16'h218;
    localparam logic [15:0] ADDR_MDIO_CMD   = 16'h21C;
    localparam logic [15:0] ADDR_MDIO_DATA  = 16'h220;
    localparam logic [15:0] ADDR_PHY_CTRL   = 16'h224;

    // memory window and descriptor store
    localparam logic [15:0] ADDR_WIN_ADDR   = 16'h300;
    localparam logic [15:0] ADDR_WIN_CTRL   = 16'h304;
    localparam logic [15:0] ADDR_WIN_STATUS = 16'h308;
    localparam logic [15:0] ADDR_DESC_ADDR  = 16'h310;
    localparam logic [15:0] ADDR_DESC_DATA  = 16'h314;

    // reset values
    localparam logic [31:0] ID_VALUE              = 32'h48434E4E;
    localparam logic [15:0] WAIT_LIMIT_RESET      = 16'd30000;
    localparam logic [16:0] LINK_LIMIT_RESET      = 17'd50000;
    localparam logic [22:0] TAP_BASE_RESET        = 23'h400000;
    localparam logic [22:0] FINAL_BASE_RESET      = 23'h410000;

    // FLAGS and IRQ_EN bits
    localparam int FLAG_DESC_REFUSED   = 0;
    localparam int FLAG_MEMORY_REFUSED = 1;
    localparam int FLAG_LINK_LOST      = 2;
    localparam int FLAG_DROPPED        = 6;
    localparam int FLAG_ABORTED        = 7;
    localparam int FLAG_STALE          = 8;
    localparam int FLAG_WINDOW_ERROR   = 9;
    localparam int FLAG_CAPTURE_FAULT  = 10;
    localparam int FLAG_COUNT          = 11;

    // reset request index, as in the reset wiring table
    localparam int RESET_CTL   = 0;
    localparam int RESET_MEM   = 1;
    localparam int RESET_CAP   = 2;
    localparam int RESET_ENG   = 3;
    localparam int RESET_ETH   = 4;
    localparam int RESET_RXC   = 5;
    localparam int RESET_CAM   = 6;
    localparam int RESET_COUNT = 10;

    // STATUS[23:16] crossing-open bits; rgmii_rxc has no bit
    localparam int OPEN_MEM   = 0;
    localparam int OPEN_CAP   = 1;
    localparam int OPEN_ENG   = 2;
    localparam int OPEN_ETH   = 3;
    localparam int OPEN_CAM   = 4;
    localparam int OPEN_COUNT = 8;

    // Configuration for clk_mem: bit offset of the least significant bit
    // of each field.
    localparam int CFG_MEM_RUN           = 0;
    localparam int CFG_MEM_STRIPE        = 1;
    localparam int CFG_MEM_CAMERA_ENABLE = 2;     // 4 bits
    localparam int CFG_MEM_WAIT_LIMIT    = 6;     // 16 bits
    localparam int CFG_MEM_LINK_LIMIT    = 22;    // 17 bits
    localparam int CFG_MEM_TAP_BASE      = 39;    // 23 bits
    localparam int CFG_MEM_TAP_LEN       = 62;    // 23 bits
    localparam int CFG_MEM_FINAL_BASE    = 85;    // 23 bits
    localparam int CFG_MEM_FINAL_LEN     = 108;   // 23 bits
    localparam int CFG_MEM_CAMERA        = 131;   // CFG_CAMERA_WIDTH bits per camera
    localparam int CFG_MEM_WIDTH         = 611;

    // camera k's fields, from CFG_MEM_CAMERA + k * CFG_CAMERA_WIDTH
    localparam int CFG_CAMERA_CROP_X0      = 0;   // 11 bits
    localparam int CFG_CAMERA_CROP_Y0      = 11;  // 11 bits
    localparam int CFG_CAMERA_CROP_WIDTH   = 22;  // 11 bits
    localparam int CFG_CAMERA_CROP_HEIGHT  = 33;  // 11 bits
    localparam int CFG_CAMERA_OUT_WIDTH    = 44;  // 11 bits
    localparam int CFG_CAMERA_OUT_HEIGHT   = 55;  // 11 bits
    localparam int CFG_CAMERA_STEP_X       = 66;  // 27 bits
    localparam int CFG_CAMERA_STEP_Y       = 93;  // 27 bits
    localparam int CFG_CAMERA_WIDTH        = 120;

    // configuration for clk_eng
    localparam int CFG_ENG_LAYERS = 0;            // 5 bits
    localparam int CFG_ENG_STRIPE = 5;
    localparam int CFG_ENG_WIDTH  = 6;

    // Configuration for clk_eth. MAC addresses have byte 0, the first on
    // the wire, in bits [47:40].
    localparam int CFG_ETH_MAC_DST   = 0;         // 48 bits
    localparam int CFG_ETH_MAC_SRC   = 48;        // 48 bits
    localparam int CFG_ETH_IP_SRC    = 96;        // 32 bits
    localparam int CFG_ETH_IP_DST    = 128;       // 32 bits
    localparam int CFG_ETH_UDP_DST   = 160;       // 16 bits
    localparam int CFG_ETH_UDP_SRC   = 176;       // 16 bits
    localparam int CFG_ETH_WIDTH     = 192;

endpackage
/* verilator lint_on UNUSEDPARAM */

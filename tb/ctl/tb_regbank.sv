// Register bank check

`timescale 1ps / 1ps

module tb_regbank;

    import hcnn_regs_pkg::*;

    logic        clk = 1'b0;
    logic        pin_rst_n = 1'b0;
    logic        rst_n = 1'b0;
    logic [15:0] bus_addr = '0;
    logic        bus_write = 1'b0;
    logic [31:0] bus_wdata = '0;
    logic [31:0] bus_rdata;

    logic [3:0]  captured_event = '0, dropped_event = '0, aborted_event = '0, stale_event = '0;
    logic [3:0]  skipped_event = '0, link_lost_event = '0, capture_fault_event = '0;
    logic        tx_frame_event = 1'b0, rx_frame_event = 1'b0, rx_error_event = 1'b0;
    logic        mem_reset_request = 1'b0;
    logic [3:0]  outstanding = '0;
    logic [3:0][31:0] capture_state;
    logic [31:0] time_gray = '0;

    logic        store_write;
    logic [9:0]  store_address;
    logic [31:0] store_write_data;
    logic [31:0] store_read_data;
    logic        host_irq_n;
    logic [8:0]  reset_bits;
    logic [31:0] desc_data;

    int failed = 0;
    int passed = 0;

    always #5000 clk = !clk;

    regbank bank (
        .clk(clk), .pin_rst_n(pin_rst_n), .rst_n(rst_n),
        .bus_addr(bus_addr), .bus_write(bus_write), .bus_wdata(bus_wdata), .bus_rdata(bus_rdata),
        .engine_info(17'h10A12), .engine_present(4'h3), .engine_idle(4'h3),
        .sched_running(1'b0), .link_up(4'h5), .time_gray(time_gray), .outstanding(outstanding),
        .mem_reset_request(mem_reset_request), .plls_locked(1'b1), .crossing_open(8'hFF),
        .captured_event(captured_event), .dropped_event(dropped_event), .aborted_event(aborted_event),
        .stale_event(stale_event), .skipped_event(skipped_event), .link_lost_event(link_lost_event),
        .tx_frame_event(tx_frame_event), .rx_frame_event(rx_frame_event), .rx_error_event(rx_error_event),
        .capture_fault_event(capture_fault_event), .capture_state(capture_state),
        .window_start(), .window_start_write(), .window_device(), .window_address(), .window_length(),
        .window_busy(1'b0), .window_done(1'b0), .window_aborted(1'b0), .window_error(1'b0),
        .store_write(store_write), .store_address(store_address), .store_write_data(store_write_data),
        .store_read_data(store_read_data),
        .mdio_start(), .mdio_read(), .mdio_phy_address(), .mdio_register(), .mdio_write_data(),
        .mdio_read_data(16'h1234), .mdio_busy(1'b0),
        .phy_reset(), .host_irq_n(host_irq_n), .reset_bits(reset_bits),
        .cfg_mem(), .cfg_eng(), .cfg_eth());

    desc_store store (
        .clk_ctl(clk), .host_write(store_write), .host_address(store_address),
        .host_write_data(store_write_data), .host_read_data(store_read_data),
        .clk_eng(clk), .desc_addr(8'd0), .desc_data(desc_data));

    // Held registers of the interface document: address, implemented bits
    // and reset value
    localparam int HELD = 40;
    logic [15:0] held_address [HELD];
    logic [31:0] held_mask [HELD];
    logic [31:0] held_reset [HELD];
    int          held_count;

    task automatic add_held(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] reset_value);
        held_address[held_count] = address;
        held_mask[held_count] = mask;
        held_reset[held_count] = reset_value;
        held_count++;
    endtask

    // Counters: address and a distinct number of events for each
    localparam int COUNTER_TOTAL = 26;
    logic [15:0] counter_address [COUNTER_TOTAL];

    // The SPI slave holds an address for a whole byte before it writes or
    // samples, so every access here does the same.
    task automatic write_register(input logic [15:0] address, input logic [31:0] value);
        @(negedge clk);
        bus_addr = address;
        repeat (8) @(negedge clk);
        bus_wdata = value;
        bus_write = 1'b1;
        @(negedge clk);
        bus_write = 1'b0;
        repeat (4) @(negedge clk);
    endtask

    task automatic read_register(input logic [15:0] address, output logic [31:0] value);
        @(negedge clk);
        bus_addr = address;
        repeat (16) @(negedge clk);
        value = bus_rdata;
    endtask

    task automatic check(input bit ok, input string text);
        if (ok) begin
            passed++;
        end else begin
            $display("tb_regbank: FAIL, %s", text);
            failed++;
        end
    endtask

    task automatic pulse(ref logic [3:0] events, input int index);
        @(negedge clk);
        events[index] = 1'b1;
        @(negedge clk);
        events[index] = 1'b0;
        repeat (6) @(negedge clk);
    endtask

    task automatic pulse_bit(ref logic event_bit);
        @(negedge clk);
        event_bit = 1'b1;
        @(negedge clk);
        event_bit = 1'b0;
        repeat (6) @(negedge clk);
    endtask

    // every held register against its value and every counter against its count
    task automatic check_all(input logic [31:0] expected [HELD], input int counts [COUNTER_TOTAL], input string when);
        logic [31:0] value;
        int wrong;

        wrong = 0;
        for (int i = 0; i < held_count; i++) begin
            read_register(held_address[i], value);
            if (value != expected[i]) begin
                wrong++;
                $display("tb_regbank: 0x%03x reads 0x%08x, expected 0x%08x %s", held_address[i], value, expected[i], when);
            end
        end
        for (int i = 0; i < COUNTER_TOTAL; i++) begin
            read_register(counter_address[i], value);
            if (value != counts[i]) begin
                wrong++;
                $display("tb_regbank: counter 0x%03x reads %0d, expected %0d %s", counter_address[i], value, counts[i], when);
            end
        end
        check(wrong == 0, $sformatf("%0d of %0d registers wrong %s", wrong, held_count + COUNTER_TOTAL, when));
        $display("tb_regbank: %0d held registers and %0d counters read %s, %0d wrong", held_count, COUNTER_TOTAL,
                 when, wrong);
    endtask

    initial begin
        logic [31:0] expected [HELD];
        logic [31:0] value;
        int counts [COUNTER_TOTAL];

        // the register map
        add_held(ADDR_CONTROL, 32'h0000_00F3, 32'h0);
        add_held(ADDR_RESET, 32'h0000_0F1F, 32'h0);
        add_held(ADDR_IRQ_EN, 32'h0000_07FF, 32'h0);
        add_held(ADDR_LAYERS, 32'h0000_001F, 32'h0);
        add_held(ADDR_WAIT_LIMIT, 32'h0000_FFFF, 32'd30000);
        add_held(ADDR_LINK_LIMIT, 32'h0001_FFFF, 32'd50000);
        add_held(ADDR_TAP_BASE, 32'h007F_FFFF, 32'h400000);
        add_held(ADDR_TAP_LEN, 32'h007F_FFFF, 32'h0);
        add_held(ADDR_FINAL_BASE, 32'h007F_FFFF, 32'h410000);
        add_held(ADDR_FINAL_LEN, 32'h007F_FFFF, 32'h0);
        for (int k = 0; k < 4; k++) begin
            add_held(16'h100 + 16'h20 * k, 32'h07FF_07FF, 32'h0);
            add_held(16'h104 + 16'h20 * k, 32'h07FF_07FF, 32'h0);
            add_held(16'h108 + 16'h20 * k, 32'h07FF_07FF, 32'h0);
            add_held(16'h10C + 16'h20 * k, 32'h07FF_FFFF, 32'h0);
            add_held(16'h110 + 16'h20 * k, 32'h07FF_FFFF, 32'h0);
        end
        add_held(ADDR_MAC_DST_HI, 32'h0000_FFFF, 32'h0);
        add_held(ADDR_MAC_DST_LO, 32'hFFFF_FFFF, 32'h0);
        add_held(ADDR_MAC_SRC_HI, 32'h0000_FFFF, 32'h0);
        add_held(ADDR_MAC_SRC_LO, 32'hFFFF_FFFF, 32'h0);
        add_held(ADDR_IP_SRC, 32'hFFFF_FFFF, 32'h0);
        add_held(ADDR_IP_DST, 32'hFFFF_FFFF, 32'h0);
        add_held(ADDR_UDP_PORTS, 32'hFFFF_FFFF, 32'h0);
        add_held(ADDR_PHY_CTRL, 32'h0000_0001, 32'h1);
        add_held(ADDR_WIN_ADDR, 32'h037F_FF80, 32'h0);
        for (int k = 0; k < 4; k++) begin
            counter_address[k] = 16'h040 + 16'(4 * k);
            counter_address[4 + k] = 16'h050 + 16'(4 * k);
            counter_address[8 + k] = 16'h060 + 16'(4 * k);
            counter_address[12 + k] = 16'h084 + 16'(4 * k);
            counter_address[16 + k] = 16'h0B0 + 16'(4 * k);
        end
        counter_address[20] = 16'h070;
        counter_address[21] = 16'h074;
        counter_address[22] = 16'h078;
        counter_address[23] = 16'h07C;
        counter_address[24] = 16'h080;
        counter_address[25] = 16'h094;
        for (int d = 0; d < 4; d++)
            capture_state[d] = 32'h0101_0000 * (d + 1) + 32'h3E + d;

        #20000 pin_rst_n = 1'b1;
        rst_n = 1'b1;

        // reset values
        for (int i = 0; i < held_count; i++)
            expected[i] = held_reset[i];
        check_all(expected, counts, "after the pin reset");

        // read-only registers
        read_register(ADDR_ID, value);
        check(value == 32'h48434E4E, $sformatf("ID reads 0x%08x", value));
        read_register(ADDR_ENGINE, value);
        check(value == 32'h10A12, $sformatf("ENGINE reads 0x%08x", value));
        for (int d = 0; d < 4; d++) begin
            read_register(ADDR_CAPTURE + 16'(4 * d), value);
            check(value == capture_state[d], $sformatf("CAPTURE[%0d] reads 0x%08x, expected 0x%08x", d, value,
                                                       capture_state[d]));
        end

        // Write every held register with ones, then with a pattern of its
        // own, and read all of them back each time, so that two registers
        // that share a slot show.
        for (int i = 0; i < held_count; i++) begin
            write_register(held_address[i], 32'hFFFF_FFFF);
            expected[i] = held_mask[i];
        end
        check_all(expected, counts, "after writing ones");
        for (int i = 0; i < held_count; i++) begin
            value = 32'h9E37_79B9 * (i + 1) ^ 32'h5A5A_0000;
            write_register(held_address[i], value);
            expected[i] = value & held_mask[i];
        end
        check_all(expected, counts, "after writing a pattern");

        // Count events: k + 1 of CAPTURED[k], and so on, each counter a
        // number of its own.
        for (int k = 0; k < 4; k++) begin
            repeat (k + 1) pulse(captured_event, k);
            repeat (k + 2) pulse(dropped_event, k);
            repeat (k + 3) pulse(aborted_event, k);
            repeat (k + 4) pulse(skipped_event, k);
            repeat (k + 5) pulse(capture_fault_event, k);
            counts[k] = k + 1;
            counts[4 + k] = k + 2;
            counts[8 + k] = k + 3;
            counts[12 + k] = k + 4;
            counts[16 + k] = k + 5;
        end
        @(negedge clk);
        stale_event = 4'b1011;
        @(negedge clk);
        stale_event = 4'b0000;
        counts[21] = 3;
        repeat (2) pulse_bit(tx_frame_event);
        repeat (3) pulse_bit(rx_frame_event);
        repeat (4) pulse_bit(rx_error_event);
        counts[22] = 2;
        counts[23] = 3;
        counts[24] = 4;
        outstanding = 4'b0101;
        repeat (4) @(negedge clk);
        mem_reset_request = 1'b1;
        repeat (8) @(negedge clk);
        mem_reset_request = 1'b0;
        counts[25] = 2;

        // a descriptor write while running is refused and counts
        write_register(ADDR_CONTROL, 32'h1);
        expected[0] = 32'h1;
        write_register(ADDR_DESC_DATA, 32'hDEAD_BEEF);
        counts[20] = 1;
        repeat (40) @(negedge clk);
        check_all(expected, counts, "after the counted events");

        // FLAGS bit 10 and its interrupt
        read_register(ADDR_FLAGS, value);
        check(value[10] && value[1:0] == 2'b01, $sformatf("FLAGS reads 0x%08x after capture faults", value));
        check(!host_irq_n, "host_irq_n asserted with IRQ_EN written with ones");
        write_register(ADDR_FLAGS, 32'h0000_0400);
        read_register(ADDR_FLAGS, value);
        check(!value[10], $sformatf("FLAGS reads 0x%08x after clearing bit 10", value));

        // Clear every counter by writing it, one at a time, and check that
        // the others and the held registers stay.
        for (int i = 0; i < COUNTER_TOTAL; i++) begin
            write_register(counter_address[i], 32'hFFFF_FFFF);
            counts[i] = 0;
        end
        check_all(expected, counts, "after clearing the counters");

        // descriptors through DESC_ADDR and DESC_DATA, not running
        write_register(ADDR_CONTROL, 32'h0);
        expected[0] = 32'h0;
        write_register(ADDR_DESC_ADDR, 32'h10);
        for (int i = 0; i < 4; i++)
            write_register(ADDR_DESC_DATA, 32'hC0DE_0000 + i);
        read_register(ADDR_DESC_ADDR, value);
        check(value == 32'h20, $sformatf("DESC_ADDR reads 0x%03x after four writes from 0x010", value));
        for (int i = 0; i < 4; i++) begin
            write_register(ADDR_DESC_ADDR, 32'h10 + 4 * i);
            read_register(ADDR_DESC_DATA, value);
            check(value == 32'hC0DE_0000 + i, $sformatf("descriptor word 0x%03x reads 0x%08x", 16 + 4 * i, value));
        end
        check_all(expected, counts, "after the descriptor writes");

        $display("summary: %0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule

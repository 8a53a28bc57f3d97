// HyperRAM device model

`timescale 1ps / 1ps

`include "tb_macros.svh"

module hyperram_model #(
    parameter int INDEX = 0
) (
    input  wire       cs_n,
    input  wire       ck,
    input  wire       ck_n,
    inout  wire       rwds,
    inout  wire [7:0] dq,
    input  wire       reset_n
);

    import tb_pkg::*;

    // fixed limits; the read timing and power-up time come from the package
    int     setup_ps = 1000;
    int     hold_ps = 1000;
    int     half_min_ps = 4500;
    int     half_max_ps = 5500;
    int     cs_high_min_ps = 40000;
    longint cs_max_ps = 1 * US;
    int     refresh_percent = 30;

    // Configuration register 0: written by the host, or the power-up value,
    // which has variable latency where the scenario asks for it
    logic [15:0] cr0_written;
    bit          cr0_loaded;
    int          latency;

    longint bytes_read;
    longint bytes_written;

    // pin drivers
    logic [7:0] dq_out;
    logic       dq_enable;
    logic       rwds_out;
    logic       rwds_enable;

    // A failed device, set by a scenario at run time: -1 leaves its drivers alone, otherwise
    // RWDS or DQ holds this level whenever the device drives it. Commands and writes still
    // reach the array, so a device that fails this way keeps its contents.
    int stuck_rwds = -1;
    int stuck_dq = -1;

    assign dq = dq_enable ? (stuck_dq < 0 ? dq_out : 8'(stuck_dq)) : 8'hzz;
    assign rwds = rwds_enable ? (stuck_rwds < 0 ? rwds_out : stuck_rwds[0]) : 1'bz;

    // transfer state
    bit          active;
    int          transfer;
    int          edge_count;
    longint      cs_fall;
    longint      cs_rise;
    longint      last_edge;
    longint      powerup_start;
    longint      dq_change;
    longint      rwds_change;
    logic [47:0] command;
    bit          reading;
    bit          register_write;
    int          register_address;
    logic [15:0] register_value;
    bit          register_reported;
    bit          doubled;
    int          first_data_edge;
    int          data_edges;
    int          start_byte;
    bit          block_reported;

    // Delayed pin changes run in fixed processes, one per read edge parity and one each for
    // the RWDS latency indication and the release. Forked processes are not used, because
    // Icarus shares a task's arguments among them, and overlapping intra-assignment delays
    // are not kept by Verilator.
    int         slot_delay [0:1][0:2];
    logic [7:0] slot_value [0:1][0:1];
    logic       slot_rising [0:1];
    event       even_start;
    event       odd_start;
    int         indication_delay;
    logic       indication_level;
    bit         indication_drive;
    event       indication_start;
    int         release_delay;
    event       release_start;

    // apply one read edge's three changes in time order
    task automatic run_slot(int parity);
        int delay [0:2];
        logic [7:0] value [0:1];
        logic rising;
        int now;
        int next;
        bit [2:0] done;

        for (int i = 0; i < 3; i++)
            delay[i] = slot_delay[parity][i];
        value[0] = slot_value[parity][0];
        value[1] = slot_value[parity][1];
        rising = slot_rising[parity];
        now = 0;
        done = 3'b000;
        for (int step = 0; step < 3; step++) begin
            next = -1;
            for (int i = 0; i < 3; i++)
                if (!done[i] && (next < 0 || delay[i] < delay[next]))
                    next = i;
            if (delay[next] > now)
                #(delay[next] - now);
            now = delay[next];
            done[next] = 1'b1;
            if (next == 2) begin
                rwds_out = rising;
                rwds_enable = 1'b1;
            end else begin
                dq_out = value[next];
                dq_enable = 1'b1;
            end
        end
    endtask

    always @(even_start)
        run_slot(0);

    always @(odd_start)
        run_slot(1);

    always @(indication_start) begin
        #(indication_delay);
        rwds_out = indication_level;
        rwds_enable = indication_drive;
    end

    always @(release_start) begin
        #(release_delay);
        dq_enable = 1'b0;
        rwds_enable = 1'b0;
    end

    task automatic indicate(int delay, logic level, bit drive);
        indication_delay = delay;
        indication_level = level;
        indication_drive = drive;
        -> indication_start;
    endtask

    // catch a CS# that stays low, even when it never rises
    bit long_reported;

    always #(100 * NS)
        if (active && !cs_n && !long_reported && $time - cs_fall > cs_max_ps) begin
            long_reported = 1'b1;
            error($sformatf("CS# low longer than %0.3f us", cs_max_ps / 1.0e6));
        end

    function automatic void error(string text);
        hram_errors[INDEX]++;
        `FAIL($sformatf("hyperram %0d: %s", INDEX, text));
    endfunction

    // read and write the array directly
    function automatic void poke(int address, byte unsigned value);
        hram_mem[INDEX][address] = value;
    endfunction

    function automatic byte unsigned peek(int address);
        return hram_mem[INDEX][address];
    endfunction

    function automatic logic [15:0] cr0();
        if (cr0_loaded)
            return cr0_written;
        return hram_variable[INDEX] ? 16'h8F17 : 16'h8F1F;
    endfunction

    // initial latency in clocks from CR0[7:4], 0 for a code the device lacks
    function automatic int latency_clocks(logic [3:0] code);
        case (code)
            4'b0000: return 5;
            4'b0001: return 6;
            4'b0010: return 7;
            4'b1110: return 3;
            4'b1111: return 4;
            default: return 0;
        endcase
    endfunction

    initial begin
        dq_enable = 1'b0;
        rwds_enable = 1'b0;
        dq_out = 8'h00;
        rwds_out = 1'b0;
        powerup_start = 0;
        cs_rise = -1 * US;
    end

    always @(posedge reset_n)
        powerup_start = $time;

    always @(dq)
        dq_change = $time;

    always @(rwds)
        rwds_change = $time;

    // start a transfer
    always @(negedge cs_n) begin
        if (reset_n !== 1'b1) begin
            error("CS# asserted while hr_reset_n is low");
        end else begin
            if ($time - powerup_start < hram_powerup_ps[INDEX])
                error($sformatf("command %0.3f us after power-up, before the %0.3f us limit",
                                ($time - powerup_start) / 1.0e6, hram_powerup_ps[INDEX] / 1.0e6));
            if ($time - cs_rise < cs_high_min_ps)
                error($sformatf("CS# high for %0d ps between transfers", $time - cs_rise));
            if (ck !== 1'b0)
                error("CK is not low when CS# falls");

            transfer++;
            active = 1'b1;
            edge_count = 0;
            data_edges = 0;
            cs_fall = $time;
            hram_last_fall[INDEX] = $time;
            command = '0;
            block_reported = 1'b0;
            register_write = 1'b0;
            register_reported = 1'b0;
            hram_cr0[INDEX] = cr0();
            // Icarus takes no select of a function's result
            latency = latency_clocks(hram_cr0[INDEX][7:4]);
            doubled = hram_cr0[INDEX][3] ? 1'b1 : ($urandom % 100) < refresh_percent;
            first_data_edge = 4 + 2 * latency * (doubled ? 2 : 1) + 1;
            long_reported = 1'b0;

            // latency indication on RWDS during the command
            indicate(1000, doubled, 1'b1);
        end
    end

    // sample every CK edge while selected
    always @(posedge ck or negedge ck) begin
        if (active && cs_n === 1'b0 && reset_n === 1'b1)
            clock_edge();
    end

    // check CK# against CK
    always @(ck)
        if (active && !cs_n)
            #(200) if (ck_n !== ~ck)
                error("CK# is not the complement of CK");

    task automatic clock_edge();
        int index;
        int address;

        edge_count++;
        if (edge_count > 1 && ($time - last_edge < half_min_ps || $time - last_edge > half_max_ps))
            error($sformatf("CK edge %0d of transfer %0d after %0d ps, outside %0d to %0d ps",
                            edge_count, transfer, $time - last_edge, half_min_ps, half_max_ps));
        last_edge = $time;

        // shift in the command and address, most significant byte first
        if (edge_count <= 6) begin
            if ($time - dq_change < setup_ps)
                error($sformatf("DQ setup %0d ps at command edge %0d", $time - dq_change, edge_count));
            if ($isunknown(dq))
                error($sformatf("DQ unknown at command edge %0d", edge_count));
            command = {command[39:0], dq};
            if (edge_count == 6)
                decode();
            return;
        end

        if (edge_count < first_data_edge)
            return;

        // a register write takes one word, high byte first
        if (register_write) begin
            index = edge_count - first_data_edge;
            data_edges++;
            if ($time - dq_change < setup_ps)
                error($sformatf("DQ setup %0d ps at register data edge %0d", $time - dq_change, index));
            if ($isunknown(dq))
                error($sformatf("DQ unknown at register data edge %0d", index));
`ifdef VERILATOR
            // Two-state nets read an undriven RWDS as 0, so only a host that
            // drives it high shows here.
            if (!rwds_enable && rwds === 1'b1)
`else
            if (!rwds_enable && rwds !== 1'bz)
`endif
                error("host drives RWDS in a register write");
            if (index == 0)
                register_value[15:8] = dq;
            else if (index == 1)
                register_value[7:0] = dq;
            else if (!register_reported) begin
                error("register write longer than one word");
                register_reported = 1'b1;
            end
            return;
        end

        index = edge_count - first_data_edge;
        address = start_byte + index;
        data_edges++;
        if (!block_reported && (address >> 7) != (start_byte >> 7)) begin
            error($sformatf("burst at 0x%06x crosses a 128-byte block", start_byte));
            block_reported = 1'b1;
        end
        if (address >= HRAM_BYTES)
            address -= HRAM_BYTES;

        if (reading) begin
            // A planted marker error keeps RWDS high on byte 1 of the next
            // read below the result area, which is an engine read.
            if (hram_flip_rwds[INDEX] && index == 1 && start_byte < 'h400000) begin
                hram_flip_rwds[INDEX] = 1'b0;
                hram_rwds_flips[INDEX]++;
                drive_read(hram_mem[INDEX][address], 1'b0, 1'b1);
            end else begin
                drive_read(hram_mem[INDEX][address], index[0] == 1'b0, index[0] == 1'b0);
            end
            bytes_read++;
            hram_read_bytes[INDEX]++;
        end else begin
            if ($time - dq_change < setup_ps || $time - rwds_change < setup_ps)
                error($sformatf("write setup %0d ps at data edge %0d", $time - dq_change, index));
            if ($isunknown(rwds) || $isunknown(dq))
                error($sformatf("DQ or RWDS unknown at write data edge %0d", index));
            if (rwds !== 1'b1) begin
                hram_mem[INDEX][address] = dq;
                if (hram_guarded[INDEX] && !writable(INDEX, address))
                    outside_write(address);
            end
            bytes_written++;
            hram_written_bytes[INDEX]++;
        end
    endtask

    // report the first byte written outside the writable ranges, and count the rest
    function automatic void outside_write(int address);
        if (hram_outside_bytes[INDEX] == 0) begin
            hram_outside_first[INDEX] = address;
            `FAIL($sformatf("hyperram %0d: write at 0x%06x, outside every output map, frame slot and the training pattern",
                            INDEX, address));
        end
        hram_outside_bytes[INDEX]++;
    endfunction

    // check hold on the inputs the host drives
    always @(dq)
        if (active && !cs_n && !dq_enable && edge_count > 0 && $time - last_edge < hold_ps
            && (edge_count <= 6 || (!reading && edge_count >= first_data_edge)))
            error($sformatf("DQ hold %0d ps after edge %0d", $time - last_edge, edge_count));

    always @(rwds)
        if (active && !cs_n && !rwds_enable && !reading && !register_write && edge_count >= first_data_edge
            && $time - last_edge < hold_ps)
            error($sformatf("RWDS hold %0d ps after edge %0d", $time - last_edge, edge_count));

    task automatic decode();
        logic [31:0] word_address;

        reading = command[47];
        word_address = {command[44:16], command[2:0]};
        start_byte = int'(word_address[21:0]) * 2;
        if (!command[45])
            error("wrapped burst");
        if (command[15:3] != 0)
            error($sformatf("reserved command bits set, CA 0x%012x", command));
        if (word_address[31:22] != 0)
            error($sformatf("word address 0x%08x beyond 8 MB", word_address));

        // register writes have no latency and no mask
        if (command[46]) begin
            if (reading)
                error("register space read");
            else if (word_address != 32'h800 && word_address != 32'h801)
                error($sformatf("register write to word address 0x%08x, not CR0 or CR1", word_address));
            register_write = 1'b1;
            register_address = int'(word_address);
            first_data_edge = 7;
            indicate(hram_tckd_ps[INDEX], 1'b0, 1'b0);
            return;
        end

        if (!cr0_loaded)
            hram_before_cr0[INDEX]++;
        if (!doubled)
            hram_single[INDEX]++;
        if (reading) begin
            hram_reads[INDEX]++;
            indicate(hram_tckd_ps[INDEX], 1'b0, 1'b1);
        end else begin
            hram_writes[INDEX]++;
            indicate(hram_tckd_ps[INDEX], 1'b0, 1'b0);
        end
    endtask

    // drive a read byte, RWDS toggling with it and DQ uncertain around the transition
    task automatic drive_read(input byte unsigned value, input bit rising, input bit level);
        int settle;
        int uncertain;
        int parity;

        settle = hram_tckd_ps[INDEX] + hram_skew_ps[INDEX];
        uncertain = hram_tdss_ps[INDEX];
        parity = rising ? 0 : 1;
        slot_delay[parity][0] = settle - uncertain;
        slot_delay[parity][1] = settle + uncertain;
        slot_delay[parity][2] = hram_tckd_ps[INDEX];
        slot_value[parity][0] = uncertain > 0 ? value ^ 8'h5A ^ 8'($urandom) : value;
        slot_value[parity][1] = value;
        slot_rising[parity] = level;
        if (rising)
            -> even_start;
        else
            -> odd_start;
    endtask

    // end a transfer
    int release_ps;

    always @(posedge cs_n) begin
        if (active) begin
            active = 1'b0;
            cs_rise = $time;
            hram_busy_ps[INDEX] += cs_rise - cs_fall;
            if (reset_n === 1'b1) begin
                if (edge_count < first_data_edge)
                    error($sformatf("CS# rose after %0d CK edges, before the first data word", edge_count));
                else if (data_edges % 2 != 0)
                    error($sformatf("burst ended after %0d bytes, not whole words", data_edges));
                if (ck !== 1'b0)
                    error("CK is not low when CS# rises");
                if ($time - cs_fall > cs_max_ps)
                    error($sformatf("CS# low for %0.3f us", ($time - cs_fall) / 1.0e6));
                if (register_write && data_edges == 2)
                    load_register(register_address, register_value);
            end

            // release the bus once the last read byte has been driven
            release_ps = hram_tckd_ps[INDEX] + hram_skew_ps[INDEX] + hram_tdss_ps[INDEX] + 500;
            release_delay = release_ps;
            -> release_start;
        end
    end

    // take a register word; CR1 is accepted and not modelled
    function automatic void load_register(int address, logic [15:0] value);
        hram_config_writes[INDEX]++;
        if (address != 32'h800)
            return;
        if (!value[15])
            error($sformatf("CR0 0x%04x enters deep power down", value));
        if (value[11:8] != 4'hF)
            error($sformatf("CR0 0x%04x with reserved bits 11:8 not all set", value));
        if (latency_clocks(value[7:4]) == 0)
            error($sformatf("CR0 0x%04x with an initial latency code the device lacks", value));
        cr0_written = value;
        cr0_loaded = 1'b1;
        hram_cr0[INDEX] = value;
    endfunction

    // abandon a transfer on reset, and load the power-up CR0
    always @(negedge reset_n) begin
        cr0_loaded = 1'b0;
        active = 1'b0;
        dq_enable = 1'b0;
        rwds_enable = 1'b0;
    end

    function automatic string summary();
        return $sformatf("hyperram %0d: %0d reads (%0d bytes), %0d writes (%0d bytes), %0d single-latency, %0d register writes, CR0 0x%04x, %0d errors",
                         INDEX, hram_reads[INDEX], bytes_read, hram_writes[INDEX], bytes_written,
                         hram_single[INDEX], hram_config_writes[INDEX], cr0(), hram_errors[INDEX]);
    endfunction

endmodule

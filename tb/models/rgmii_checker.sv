// RGMII checker and receive source

`timescale 1ps / 1ps

`include "tb_macros.svh"

module rgmii_checker (
    input  wire        txc,
    input  wire  [3:0] txd,
    input  wire        tx_ctl,
    output logic       rxc,
    output logic [3:0] rxd,
    output logic       rx_ctl,
    input  wire        mdc,
    inout  wire        mdio,
    input  wire        phy_reset_n
);

    import tb_pkg::*;

    localparam int MAX_FRAME = 2048;
    localparam int PAYLOAD = 1024;

    longint latency_limit = 100 * MS;
    longint timestamp_tolerance = 4 * US;
    int     setup_ps = 1200;
    int     hold_ps = 1200;
    bit     checking;
    bit     verbose;

    // transmit capture
    byte unsigned frame [0:MAX_FRAME-1];
    int     length;
    bit     in_frame;
    bit     frame_error;
    int     idle_bytes = 12;
    logic [3:0] low_nibble;
    logic   enable_rising;
    longint txc_edge;
    longint data_change;
    longint frame_start;
    longint last_byte;
    int     timing_violations;
    int     idle_violations;

    // sequence state per camera
    bit          open_frame     [0:3];
    int          open_index     [0:3];
    logic [15:0] open_sequence  [0:3];
    logic [31:0] open_timestamp [0:3];
    int          open_image     [0:3];
    int          next_tensor    [0:3];
    int          next_offset    [0:3];
    longint      open_last      [0:3];
    int          sequence_base  [0:3];
    bit          sequence_known [0:3];

    // a scenario that runs descriptors the model cannot follow only counts the payloads that differ
    bit          skip_bytes     [0:3];
    int          payloads_unchecked;
    int          payloads_differing;

    logic [31:0] last_timestamp [0:3];
    int          last_epoch     [0:3];
    bit          have_timestamp [0:3];
    int          open_camera = -1;
    int          open_tensor = -1;
    logic [15:0] next_ident;
    bit          ident_restart;
    int          cut_frames;

    initial begin
        for (int k = 0; k < 4; k++) begin
            sequence_known[k] = 1'b1;
            sequence_base[k] = 0;
        end
        next_ident = 16'd0;
        txc_edge = -1 * US;
        data_change = -1 * US;
    end

    function automatic int get16(int at);
        return {frame[at], frame[at + 1]};
    endfunction

    function automatic logic [31:0] get32(int at);
        return {frame[at], frame[at + 1], frame[at + 2], frame[at + 3]};
    endfunction

    // sample TXD and TX_CTL on both TXC edges
    always @(txd or tx_ctl) begin
        if (checking && $time - txc_edge < hold_ps) begin
            if (in_frame)
                timing_violations++;
            else
                idle_violations++;
        end
        data_change = $time;
    end

    always @(posedge txc) begin
        if (checking && $time - data_change < setup_ps) begin
            if (in_frame)
                timing_violations++;
            else
                idle_violations++;
        end
        txc_edge = $time;
        low_nibble = txd;
        enable_rising = tx_ctl;
    end

    always @(negedge txc) begin
        if (checking && $time - data_change < setup_ps) begin
            if (in_frame)
                timing_violations++;
            else
                idle_violations++;
        end
        txc_edge = $time;
        if (enable_rising === 1'b1) begin
            if (!in_frame) begin
                in_frame = 1'b1;
                length = 0;
                frame_error = 1'b0;
                timing_violations = 0;
                frame_start = $time;
                if (checking)
                    `CHECK(idle_bytes >= 12 || in_loss_window($time),
                          $sformatf("inter-frame gap of %0d bytes", idle_bytes));
            end
            if (tx_ctl !== 1'b1)
                frame_error = 1'b1;
            if (length < MAX_FRAME)
                frame[length] = {txd, low_nibble};
            length++;
            last_byte = $time;
        end else begin
            if (checking && tx_ctl === 1'b1 && !in_loss_window($time))
                `FAIL("TX_ER asserted outside a frame");
            if (in_frame) begin
                in_frame = 1'b0;
                idle_bytes = 0;
                if (checking)
                    process_frame();
            end
            idle_bytes++;
        end
    end

    // find the camera frame named by a timestamp, then compare with the sequence number
    int identified_epoch;
    bit timestamp_noted;

    function automatic int identify(int camera, logic [15:0] sequence_number, logic [31:0] timestamp);
        int epoch;
        int by_time;
        int by_sequence;
        longint predicted;
        longint distance;
        longint slack;

        // the timestamp may be taken at the last pixel of the crop window or of the frame
        by_time = -1;
        epoch = -1;
        slack = crop_slack(camera);
        for (int c = calibrations - 1; c >= 0 && by_time < 0; c--) begin
            predicted = calibration_zero[c] + longint'(timestamp) * US;
            for (int f = cam_frames[camera] - 1; f >= 0 && f < MAX_FRAMES; f--) begin
                if (cam_frame_last[camera][f] < calibration_from[c] - timestamp_tolerance)
                    break;
                if (predicted >= cam_frame_last[camera][f] - slack - timestamp_tolerance
                    && predicted <= cam_frame_last[camera][f] + timestamp_tolerance) begin
                    by_time = f;
                    epoch = c;
                    distance = cam_frame_last[camera][f] - predicted;
                    if (!timestamp_noted) begin
                        timestamp_noted = 1'b1;
                        `NOTE($sformatf("camera %0d: timestamp %0.3f us before the last active pixel, the crop window ends %0.3f us before it",
                                        camera, distance / 1.0e6, slack / 1.0e6));
                    end
                    break;
                end
            end
        end

        if (by_time >= 0 && !sequence_known[camera]) begin
            sequence_base[camera] = by_time - int'(sequence_number);
            sequence_known[camera] = 1'b1;
            `NOTE($sformatf("camera %0d: sequence numbers restart, number %0d is camera frame %0d",
                           camera, sequence_number, by_time));
        end
        by_sequence = int'(sequence_number) + sequence_base[camera];
        if (by_sequence < 0 || by_sequence >= cam_frames[camera])
            by_sequence = -1;

        if (by_time >= 0) begin
            `CHECK(by_sequence == by_time,
                  $sformatf("camera %0d: sequence number %0d names camera frame %0d, the timestamp %0d names frame %0d",
                            camera, sequence_number, by_sequence, timestamp, by_time));
            identified_epoch = epoch;
            return by_time;
        end
        `FAIL($sformatf("camera %0d: timestamp %0d matches no captured frame (sequence number %0d)",
                       camera, timestamp, sequence_number));
        identified_epoch = -1;
        return by_sequence;
    endfunction

    // close a frame that stopped before its last payload
    task automatic close_incomplete(int camera, string reason);
        if (in_loss_window(open_last[camera])) begin
            cut_frames++;
            `NOTE($sformatf("camera %0d: frame %0d cut short by a reset (%s)", camera, open_index[camera], reason));
        end else begin
            `FAIL($sformatf("camera %0d: frame %0d incomplete, tensor %0d offset %0d missing (%s)",
                           camera, open_index[camera], next_tensor[camera], next_offset[camera], reason));
        end
        open_frame[camera] = 1'b0;
        if (open_camera == camera) begin
            open_camera = -1;
            open_tensor = -1;
        end
    endtask

    task automatic process_frame();
        int n;
        logic [31:0] crc;
        logic [31:0] fcs;
        logic [31:0] sum;
        int total_length;
        int udp_length;
        int payload_length;
        int camera;
        int tensor;
        int last;
        logic [15:0] sequence_number;
        logic [31:0] timestamp;
        int offset;
        int ident;
        int index;
        int epoch;
        int image;
        int tensor_length;
        int base;
        int mismatches;
        int first_mismatch;
        int wire_length;
        bit ok;

        n = length;
        ethernet_frames_seen++;

        // accept truncated or errored frames only around a reset
        if (n > MAX_FRAME || n < 8 + 64 || frame_error) begin
            if (in_loss_window($time)) begin
                cut_frames++;
                `NOTE($sformatf("frame of %0d bytes cut short inside a reset window", n));
            end else begin
                `FAIL($sformatf("frame of %0d bytes is %s", n, frame_error ? "marked with TX_ER" : "outside the size limits"));
            end
            return;
        end

        // check the preamble and start delimiter
        ok = frame[7] == 8'hD5;
        for (int i = 0; i < 7; i++)
            ok &= frame[i] == 8'h55;
        `CHECK(ok, "bad preamble or start delimiter");

        // check the FCS over destination MAC to the end of the data
        crc = 32'hFFFFFFFF;
        for (int i = 8; i < n - 4; i++)
            crc = crc32_byte(crc, frame[i]);
        crc = ~crc;
        fcs = {frame[n - 1], frame[n - 2], frame[n - 3], frame[n - 4]};
        if (crc != fcs) begin
            if (in_loss_window($time)) begin
                cut_frames++;
                `NOTE("frame with a bad FCS inside a reset window");
            end else begin
                `FAIL($sformatf("bad FCS 0x%08x, expected 0x%08x, frame of %0d bytes", fcs, crc, n));
            end
            return;
        end
        checks_passed++;

        // check the Ethernet header
        `CHECK({frame[8], frame[9], frame[10], frame[11], frame[12], frame[13]} == mac_dst
              && {frame[14], frame[15], frame[16], frame[17], frame[18], frame[19]} == mac_src
              && get16(20) == 16'h0800,
              $sformatf("Ethernet header %02x%02x%02x%02x%02x%02x %02x%02x%02x%02x%02x%02x type %04x",
                        frame[8], frame[9], frame[10], frame[11], frame[12], frame[13],
                        frame[14], frame[15], frame[16], frame[17], frame[18], frame[19], get16(20)));

        // check the IPv4 header
        total_length = get16(24);
        ident = get16(26);
        sum = 0;
        for (int i = 22; i < 42; i += 2)
            sum += get16(i);
        `CHECK(frame[22] == 8'h45 && frame[23] == 8'h00 && get16(28) == 16'h4000
              && frame[30] == 8'd64 && frame[31] == 8'd17
              && get32(34) == ip_src && get32(38) == ip_dst,
              $sformatf("IPv4 header fields: %02x %02x flags %04x ttl %0d protocol %0d source %08x destination %08x",
                        frame[22], frame[23], get16(28), frame[30], frame[31], get32(34), get32(38)));
        `CHECK(fold(sum) == 16'hFFFF, $sformatf("IPv4 header checksum %04x", get16(32)));
        `CHECK(16'(ident) == next_ident || (ident_restart && ident == 0),
              $sformatf("IPv4 identification %0d, expected %0d", ident, next_ident));
        next_ident = 16'(ident + 1);
        ident_restart = 1'b0;

        // check the lengths
        wire_length = 14 + total_length;
        if (wire_length < 60)
            wire_length = 60;
        if (total_length < 20 + 8 + 16 + 1 || 8 + wire_length + 4 != n) begin
            `FAIL($sformatf("IPv4 total length %0d disagrees with a frame of %0d bytes", total_length, n));
            return;
        end
        udp_length = get16(46);
        payload_length = udp_length - 8 - 16;

        // check the UDP header and the checksum over the pseudo-header
        `CHECK(get16(42) == udp_src && get16(44) == udp_dst && udp_length == total_length - 20,
              $sformatf("UDP header ports %0d %0d length %0d", get16(42), get16(44), udp_length));
        sum = ip_src[31:16] + ip_src[15:0] + ip_dst[31:16] + ip_dst[15:0] + 17 + udp_length;
        for (int i = 42; i < 42 + udp_length; i += 2)
            sum += (i + 1 < 42 + udp_length) ? get16(i) : {frame[i], 8'h00};
        `CHECK(fold(sum) == 16'hFFFF && get16(48) != 0,
              $sformatf("UDP checksum %04x", get16(48)));

        // check the payload header
        camera = frame[51];
        tensor = frame[52];
        last = frame[53];
        sequence_number = 16'(get16(54));
        timestamp = get32(58);
        offset = get32(62);
        if (!(frame[50] == 8'd1 && camera < 4 && tensor < 2 && last < 2 && get16(56) == 0)) begin
            `FAIL($sformatf("payload header: version %0d camera %0d tensor %0d flags %02x reserved %04x",
                           frame[50], camera, tensor, last, get16(56)));
            return;
        end
        if (!control_value[4 + camera]) begin
            `FAIL($sformatf("datagram of camera %0d, which is not enabled", camera));
            return;
        end
        datagrams_seen++;

        // close the open frame when a later one starts, and catch interleaved tensors
        if (open_frame[camera] && (sequence_number != open_sequence[camera] || timestamp != open_timestamp[camera]))
            close_incomplete(camera, "a later frame started");
        if (open_camera >= 0 && (open_camera != camera || open_tensor != tensor)) begin
            if (in_loss_window($time))
                `NOTE("tensor interleaved after a reset");
            else
                `FAIL($sformatf("camera %0d tensor %0d interleaved inside camera %0d tensor %0d",
                               camera, tensor, open_camera, open_tensor));
            open_camera = -1;
            open_tensor = -1;
        end

        if (!open_frame[camera]) begin
            index = identify(camera, sequence_number, timestamp);
            epoch = identified_epoch;
            if (index < 0)
                return;
            for (int s = 0; s < sent_frames[camera]; s++)
                `CHECK(sent_frame[camera][s] != index,
                      $sformatf("camera %0d: frame %0d sent again", camera, index));
            if (have_timestamp[camera] && last_epoch[camera] == epoch)
                `CHECK($signed(timestamp - last_timestamp[camera]) > 0,
                      $sformatf("camera %0d: timestamp %0d does not follow %0d", camera, timestamp, last_timestamp[camera]));
            have_timestamp[camera] = 1'b1;
            last_timestamp[camera] = timestamp;
            last_epoch[camera] = epoch;
            open_frame[camera] = 1'b1;
            open_index[camera] = index;
            open_sequence[camera] = sequence_number;
            open_timestamp[camera] = timestamp;
            open_image[camera] = cam_frame_image[camera][index] % expected_images[camera];
            next_tensor[camera] = 0;
            next_offset[camera] = 0;
        end
        open_last[camera] = $time;

        // check the order inside the frame
        `CHECK(tensor == next_tensor[camera] && offset == next_offset[camera],
              $sformatf("camera %0d frame %0d: tensor %0d offset %0d, expected tensor %0d offset %0d",
                        camera, open_index[camera], tensor, offset, next_tensor[camera], next_offset[camera]));

        // check size and position inside the tensor
        image = open_image[camera];
        tensor_length = expected_length[camera][image][tensor];
        if (offset % PAYLOAD != 0 || offset >= tensor_length) begin
            `FAIL($sformatf("camera %0d: offset %0d outside tensor %0d of %0d bytes", camera, offset, tensor, tensor_length));
            return;
        end
        `CHECK(payload_length == ((tensor_length - offset < PAYLOAD) ? tensor_length - offset : PAYLOAD)
              && last == (offset + payload_length >= tensor_length),
              $sformatf("camera %0d tensor %0d offset %0d: %0d bytes, last flag %0d, tensor of %0d bytes",
                        camera, tensor, offset, payload_length, last, tensor_length));

        // compare the tensor bytes with the model
        base = expected_offset[camera][image][tensor] + offset;
        mismatches = 0;
        first_mismatch = -1;
        for (int i = 0; i < payload_length && offset + i < tensor_length; i++) begin
            if (frame[66 + i] != expected_data[base + i]) begin
                if (first_mismatch < 0)
                    first_mismatch = i;
                mismatches++;
            end
        end
        if (skip_bytes[camera]) begin
            payloads_unchecked++;
            if (mismatches > 0)
                payloads_differing++;
        end else if (mismatches == 0) begin
            checks_passed++;
        end else begin
            `FAIL($sformatf("camera %0d frame %0d image %0d tensor %0d offset %0d: %0d bytes differ, first at %0d (0x%02x, model 0x%02x)",
                           camera, open_index[camera], image, tensor, offset, mismatches,
                           offset + first_mismatch, frame[66 + first_mismatch],
                           expected_data[base + first_mismatch]));
        end
        if (verbose)
            `NOTE($sformatf("datagram camera %0d sequence %0d tensor %0d offset %0d checked", camera, sequence_number, tensor, offset));

        // advance to the next payload
        if (last) begin
            open_camera = -1;
            open_tensor = -1;
            if (tensor == 0) begin
                next_tensor[camera] = 1;
                next_offset[camera] = 0;
                `NOTE($sformatf("camera %0d: tap of frame %0d (image %0d) checked", camera, open_index[camera], image));
            end else begin
                finish_frame(camera);
            end
        end else begin
            open_camera = camera;
            open_tensor = tensor;
            next_tensor[camera] = tensor;
            next_offset[camera] = offset + PAYLOAD;
        end
    endtask

    task automatic finish_frame(int camera);
        int index;
        longint latency;

        index = open_index[camera];
        latency = last_byte - cam_frame_last[camera][index];
        if (latency > latency_max)
            latency_max = latency;
        if (latency > cam_latency_max[camera])
            cam_latency_max[camera] = latency;
        `CHECK(latency < latency_limit,
              $sformatf("camera %0d frame %0d: latency %0.3f us", camera, index, latency / 1.0e6));
        if (sent_frames[camera] < MAX_FRAMES) begin
            sent_frame[camera][sent_frames[camera]] = index;
            sent_sequence[camera][sent_frames[camera]] = open_sequence[camera];
            sent_end[camera][sent_frames[camera]] = last_byte;
        end
        sent_frames[camera]++;
        open_frame[camera] = 1'b0;
        `NOTE($sformatf("camera %0d: frame %0d (image %0d) checked, latency %0.3f us",
                       camera, index, open_image[camera], latency / 1.0e6));
    endtask

    // check that every selected frame is sent or counted, and no other frame is sent
    task automatic check_selection(int camera, int counted);
        int missing;
        int segment;
        int first;
        int last;
        int parity;
        bit sent;
        bit [MAX_FRAMES-1:0] was_sent;
        longint from;
        longint to;

        was_sent = '0;
        for (int s = 0; s < sent_frames[camera] && s < MAX_FRAMES; s++)
            was_sent[sent_frame[camera][s]] = 1'b1;

        missing = 0;
        for (segment = 0; segment <= restarts[camera]; segment++) begin
            from = segment == 0 ? 0 : restart_time[camera][segment - 1];
            to = segment == restarts[camera] ? 64'h7FFFFFFFFFFFFFFF : restart_time[camera][segment];

            // find the frames that started and ended inside the segment
            first = -1;
            last = -1;
            for (int f = 0; f < cam_frames[camera] && f < MAX_FRAMES; f++)
                if (cam_frame_start[camera][f] >= from && cam_frame_last[camera][f] < to) begin
                    if (first < 0)
                        first = f;
                    last = f;
                end
            if (first < 0)
                continue;

            parity = -1;
            for (int f = first; f <= last; f++)
                if (was_sent[f]) begin
                    if (parity < 0)
                        parity = f % 2;
                    else
                        `CHECK(f % 2 == parity,
                              $sformatf("camera %0d: frame %0d sent although the frames sent alternate from frame %0d",
                                        camera, f, first + ((parity != first % 2) ? 1 : 0)));
                end
            // with nothing sent in the segment the alternation's phase is unknown, so take the
            // smaller of the two counts
            if (parity < 0)
                missing += (last - first + 1) / 2;
            else
                for (int f = first; f <= last; f++)
                    if (f % 2 == parity && !was_sent[f])
                        missing++;
        end
        `CHECK(missing <= counted + lost_allowed[camera],
              $sformatf("camera %0d: %0d selected frames neither sent nor counted (%0d dropped or aborted, %0d allowed lost)",
                        camera, missing, counted, lost_allowed[camera]));
        `NOTE($sformatf("camera %0d: %0d frames captured, %0d sent, %0d selected frames not sent",
                       camera, cam_frames[camera], sent_frames[camera], missing));
    endtask

    // let the scenario restart sequence numbers and identification
    function automatic void sequence_restart(int camera);
        sequence_known[camera] = 1'b0;
    endfunction

    function automatic void ident_restarts();
        ident_restart = 1'b1;
    endfunction

    function automatic bit idle();
        for (int k = 0; k < 4; k++)
            if (open_frame[k])
                return 1'b0;
        return !in_frame;
    endfunction

    // close open frames and check timing outside frames at the end
    task automatic finish();
        for (int k = 0; k < 4; k++)
            if (open_frame[k])
                close_incomplete(k, "end of run");
        `CHECK(idle_violations == 0,
              $sformatf("%0d TXC setup or hold violations outside frames", idle_violations));
    endtask

    always @(negedge in_frame)
        if (checking)
            `CHECK(timing_violations == 0 || in_loss_window($time),
                  $sformatf("%0d TXC setup or hold violations in a frame", timing_violations));

    // drive RXC with its own phase and the receive data centred on both edges
    real    rx_half_ps = 4000.0;
    real    rx_phase_ps = 1700.0;
    byte unsigned rx_frame [0:MAX_FRAME-1];
    int     rx_length;
    int     rx_position;
    int     rx_error_at = -1;
    bit     rx_pending;
    int     rx_good;
    int     rx_bad;

    initial begin
        real edge_time;

        rxc = 1'b0;
        rxd = 4'h0;
        rx_ctl = 1'b0;
        #(rx_phase_ps);
        edge_time = $realtime;
        forever begin
            byte unsigned value;
            bit valid;
            bit sending;

            sending = rx_pending;
            valid = sending && rx_position < rx_length;
            value = valid ? rx_frame[rx_position] : 8'h00;

            rxd = value[3:0];
            rx_ctl = valid;
            edge_time += rx_half_ps / 2.0;
            #(edge_time - $realtime);
            rxc = 1'b1;
            edge_time += rx_half_ps / 2.0;
            #(edge_time - $realtime);

            rxd = value[7:4];
            rx_ctl = valid ^ (valid && rx_position == rx_error_at);
            edge_time += rx_half_ps / 2.0;
            #(edge_time - $realtime);
            rxc = 1'b0;
            edge_time += rx_half_ps / 2.0;
            #(edge_time - $realtime);

            if (sending) begin
                rx_position++;
                if (rx_position >= rx_length + 12)
                    rx_pending = 1'b0;
            end
        end
    end

    // send one frame of the given data length to the FPGA, with a good or a bad FCS
    task automatic send_rx(input int data_bytes, input bit bad_fcs);
        send_rx_frame(data_bytes, bad_fcs, 1'b0, 1'b0);
    endtask

    // RX_ER is signalled on one byte in the middle of the frame; a frame without its start
    // delimiter is sent as 0x55 bytes alone, so that no 0xD5 appears in it
    task automatic send_rx_frame(input int data_bytes, input bit bad_fcs, input bit rx_error,
                                 input bit no_delimiter);
        logic [31:0] crc;
        int n;

        wait (!rx_pending);
        if (no_delimiter) begin
            for (n = 0; n < data_bytes + 26; n++)
                rx_frame[n] = 8'h55;
            rx_length = n;
            rx_error_at = -1;
            rx_position = 0;
            rx_pending = 1'b1;
            wait (!rx_pending);
            return;
        end
        n = 0;
        for (int i = 0; i < 7; i++)
            rx_frame[n++] = 8'h55;
        rx_frame[n++] = 8'hD5;
        for (int i = 5; i >= 0; i--)
            rx_frame[n++] = mac_src[8 * i +: 8];
        for (int i = 5; i >= 0; i--)
            rx_frame[n++] = mac_dst[8 * i +: 8];
        rx_frame[n++] = 8'h88;
        rx_frame[n++] = 8'hB5;
        for (int i = 0; i < data_bytes; i++)
            rx_frame[n++] = 8'($urandom);
        crc = 32'hFFFFFFFF;
        for (int i = 8; i < n; i++)
            crc = crc32_byte(crc, rx_frame[i]);
        crc = ~crc;
        if (bad_fcs)
            crc[5] = ~crc[5];
        for (int i = 0; i < 4; i++)
            rx_frame[n++] = crc[8 * i +: 8];
        rx_length = n;
        rx_error_at = rx_error ? n / 2 : -1;
        rx_position = 0;
        rx_pending = 1'b1;
        if (bad_fcs)
            rx_bad++;
        else
            rx_good++;
        wait (!rx_pending);
    endtask

    // MDIO management interface of the PHY, clause 22, answering at mdio_address. Read data
    // changes mdio_delay_ps after the MDC edge that ends the previous bit and holds random
    // values before that, as the PHY's output delay allows.
    int          mdio_address = 1;
    int          mdio_delay_ps = 300000;
    logic [15:0] mdio_registers [0:31];
    int          mdio_frames;
    int          mdio_reads;
    int          mdio_writes;
    int          mdio_errors;

    logic   mdio_out;
    bit     mdio_drive;
    logic   mdio_next;
    bit     mdio_next_drive;
    event   mdio_step;
    longint mdc_rise = -1 * MS;
    longint mdc_fall = -1 * MS;
    longint mdio_change = -1 * MS;
    int     mdio_ones;
    int     mdio_bit = -1;
    logic [15:0] mdio_shift;
    bit     mdio_read;
    bit     mdio_ours;
    int     mdio_register;
    bit     mdc_high_reported;

    assign mdio = mdio_drive ? mdio_out : 1'bz;

    initial begin
        for (int i = 0; i < 32; i++)
            mdio_registers[i] = 16'h7000 ^ (16'(i) * 16'h0123);
        mdio_drive = 1'b0;
        mdio_out = 1'b1;
    end

    // report only once the testbench checks, because MDC is unknown before the pin reset
    function automatic void mdio_error(string text);
        if (!checking)
            return;
        mdio_errors++;
        `FAIL($sformatf("MDIO: %s", text));
    endfunction

    // change the PHY's output after its delay
    always @(mdio_step) begin
        mdio_out = 1'($urandom);
        mdio_drive = 1'b1;
        #(mdio_delay_ps);
        mdio_out = mdio_next;
        mdio_drive = mdio_next_drive;
    end

    task automatic mdio_schedule(logic value, bit drive);
        mdio_next = value;
        mdio_next_drive = drive;
        -> mdio_step;
    endtask

    always @(mdio)
        if (!mdio_drive)
            mdio_change = $time;

    // check that the host's MDIO holds for 10 ns after MDC rises
    always @(mdio)
        if (!mdio_drive && !(mdio_read && mdio_bit >= 13) && mdio_bit >= 0 && $time - mdc_rise < 10 * NS)
            mdio_error($sformatf("hold %0d ps after MDC rose, bit %0d", $time - mdc_rise, mdio_bit));

    always @(negedge mdc) begin
        if ($time - mdc_rise < 160 * NS)
            mdio_error($sformatf("MDC high for %0d ns", ($time - mdc_rise) / NS));
        mdc_fall = $time;
    end

    // MDC rests low between frames
    always #(1 * US)
        if (checking && mdc === 1'b1 && $time - mdc_rise > 500 * NS && !mdc_high_reported) begin
            mdc_high_reported = 1'b1;
            mdio_error("MDC rests high");
        end

    always @(posedge mdc) begin
        logic value;

        value = mdio;

        // a pause longer than a few bits ends a frame in progress
        if ((mdio_bit >= 0 || mdio_ones > 0) && $time - mdc_rise > 2 * US) begin
            if (mdio_bit >= 0)
                `NOTE($sformatf("MDIO: frame cut after bit %0d", mdio_bit));
            mdio_bit = -1;
            mdio_ones = 0;
        end
        if ((mdio_bit >= 0 || mdio_ones > 0) && ($time - mdc_rise < 396 * NS || $time - mdc_rise > 404 * NS))
            mdio_error($sformatf("MDC period %0d ns inside a frame, not 400 ns", ($time - mdc_rise) / NS));
        if ($time - mdc_fall < 160 * NS)
            mdio_error($sformatf("MDC low for %0d ns", ($time - mdc_fall) / NS));
        if (!mdio_drive && !(mdio_read && mdio_bit >= 13) && $time - mdio_change < 10 * NS)
            mdio_error($sformatf("setup %0d ps before MDC rose, bit %0d", $time - mdio_change, mdio_bit + 1));
        mdc_rise = $time;
        mdio_sample(value);
    end

    task automatic mdio_sample(input logic value);
        // count the preamble, then take the first start bit
        if (mdio_bit < 0) begin
            if (value === 1'b1) begin
                mdio_ones++;
            end else if (value === 1'b0) begin
                if (mdio_ones < 32)
                    mdio_error($sformatf("preamble of %0d ones", mdio_ones));
                mdio_bit = 0;
                mdio_ones = 0;
                mdio_shift = 16'd0;
                mdio_read = 1'b0;
                mdio_ours = 1'b0;
            end else begin
                mdio_error($sformatf("MDIO %b in the preamble", value));
            end
            return;
        end

        // bits from the second start bit on: opcode 2 and 3, PHY address 4 to 8, register
        // 9 to 13, turnaround 14 and 15, data 16 to 31
        mdio_bit++;
        if ((mdio_bit >= 2 && mdio_bit <= 13) || mdio_bit >= 16)
            mdio_shift = {mdio_shift[14:0], value};
        if (mdio_bit == 1 && value !== 1'b1)
            mdio_error($sformatf("start bits 0%b", value));
        if (mdio_bit == 8) begin
            if (mdio_shift[6:5] != 2'b01 && mdio_shift[6:5] != 2'b10)
                mdio_error($sformatf("opcode %b", mdio_shift[6:5]));
            mdio_read = mdio_shift[6:5] == 2'b10;
            mdio_ours = mdio_shift[4:0] == 5'(mdio_address) && phy_reset_n === 1'b1;
        end
        if (mdio_bit == 13)
            mdio_register = mdio_shift[4:0];

        // turnaround: the host releases MDIO in a read and drives 10 in a write
        if (mdio_bit == 14) begin
            if (value !== 1'b1)
                mdio_error($sformatf("MDIO %b in the first turnaround bit of a %s", value, mdio_read ? "read" : "write"));
            if (mdio_read && mdio_ours)
                mdio_schedule(1'b0, 1'b1);
        end
        if (mdio_bit == 15) begin
            if (value !== 1'b0 && (!mdio_read || mdio_ours))
                mdio_error($sformatf("MDIO %b in the second turnaround bit of a %s", value, mdio_read ? "read" : "write"));
            if (mdio_read && mdio_ours)
                mdio_schedule(mdio_registers[mdio_register][15], 1'b1);
            mdio_shift = 16'd0;
        end

        // read data, driven by the PHY a bit at a time
        if (mdio_bit >= 16 && mdio_read && value === 1'bx)
            mdio_error($sformatf("MDIO unknown in data bit %0d of a read, both sides drive it", mdio_bit - 16));
        if (mdio_bit >= 16 && mdio_bit <= 30 && mdio_read && mdio_ours)
            mdio_schedule(mdio_registers[mdio_register][30 - mdio_bit], 1'b1);

        // end of the frame
        if (mdio_bit == 31) begin
            mdio_frames++;
            if (mdio_read && mdio_ours) begin
                mdio_reads++;
                mdio_schedule(1'b1, 1'b0);
            end else if (!mdio_read && mdio_ours) begin
                mdio_registers[mdio_register] = mdio_shift;
                mdio_writes++;
            end
            if (verbose)
                `NOTE($sformatf("MDIO: %s of register %0d, PHY address %s", mdio_read ? "read" : "write",
                                mdio_register, mdio_ours ? "ours" : "not ours"));
            mdio_bit = -1;
            mdio_ones = 0;
        end
    endtask

endmodule

// Top-level testbench shared state

`timescale 1ps / 1ps

package tb_pkg;

    localparam longint NS = 1000;
    localparam longint US = 1000 * NS;
    localparam longint MS = 1000 * US;

    localparam int MAX_FRAMES = 8192;
    localparam int MAX_IMAGES = 16;
    localparam int MAX_EVENTS = 64;
    localparam int HRAM_BYTES = 8 * 1024 * 1024;

    // check counters
    int checks_passed;
    int checks_failed;
    int fail_messages;
    int fail_message_limit = 200;
    bit fail_fast;

    // callers pass the time, because Icarus reports an error for $realtime in a package
    // flush every line, so that a run stopped by its time limit keeps its log
    function automatic void note_at(realtime at, string text);
        $display("[%10.3f us] %s", at / 1.0e6, text);
        $fflush();
    endfunction

    function automatic void fail_at(realtime at, string text);
        checks_failed++;
        fail_messages++;
        if (fail_messages <= fail_message_limit) begin
            $display("[%10.3f us] FAIL %s", at / 1.0e6, text);
            $fflush();
        end
        else if (fail_messages == fail_message_limit + 1)
            $display("[%10.3f us] FAIL (further failure messages suppressed)", at / 1.0e6);
        if (fail_fast) begin
            $display("[%10.3f us] stopped at the first failed check (+fail_fast)", at / 1.0e6);
            $display("summary: %0d passed, %0d failed", checks_passed, checks_failed);
            $fatal(1, "tb: stopped at the first failed check");
        end
    endfunction

    function automatic void check_at(realtime at, bit ok, string text);
        if (ok)
            checks_passed++;
        else
            fail_at(at, text);
    endfunction

    // HyperRAM arrays, one per device, shared with the backdoor
    bit [7:0] hram_mem [0:3][0:HRAM_BYTES-1];

    // camera controls, one set per camera model
    string  cam_path       [0:3];
    bit     cam_load       [0:3];
    bit     cam_loaded     [0:3];
    int     cam_width      [0:3];
    int     cam_height     [0:3];
    int     cam_h_blank    [0:3] = '{32, 32, 32, 32};
    int     cam_v_blank    [0:3] = '{4, 4, 4, 4};
    real    cam_period_ps  [0:3] = '{13468.013, 13468.013, 13468.013, 13468.013};
    real    cam_ppm        [0:3];
    real    cam_swing_ppm  [0:3];
    real    cam_swing_ps   [0:3] = '{1.0e9, 1.0e9, 1.0e9, 1.0e9};
    real    cam_phase_ps   [0:3];
    bit     cam_running    [0:3];
    bit     cam_hold       [0:3];
    bit     cam_hold_fine  [0:3];
    bit     cam_holding    [0:3];
    int     cam_drop_line  [0:3] = '{-1, -1, -1, -1};
    longint cam_drop_ps    [0:3];
    bit     cam_drop_release [0:3];
    bit     cam_dropped    [0:3];
    longint cam_drop_time  [0:3];
    longint cam_resume_time [0:3];
    bit     cam_drop_blank [0:3];
    bit     cam_drop_clocked [0:3];
    int     cam_short_lines [0:3] = '{-1, -1, -1, -1};
    int     cam_starts     [0:3];
    longint cam_start_time [0:3];
    longint cam_short_start [0:3];
    longint cam_short_end  [0:3];
    longint cam_start_ps   [0:3];
    int     cam_stop_frames;

    // Pixel clocks from the VSYNC fall to the first HSYNC rise, taken in turn
    // frame by frame. Without a list the first line has the usual blanking.
    localparam int MAX_GAPS = 8;
    int     cam_first_gaps [0:3][0:MAX_GAPS-1];
    int     cam_gap_count  [0:3];

    // HyperRAM timing and statistics, one set per device model
    int     hram_tckd_ps   [0:3] = '{3000, 3000, 3000, 3000};
    int     hram_skew_ps   [0:3];
    int     hram_tdss_ps   [0:3] = '{450, 450, 450, 450};
    longint hram_powerup_ps [0:3] = '{150 * US, 150 * US, 150 * US, 150 * US};
    bit     hram_variable  [0:3];
    bit     hram_flip_rwds [0:3];
    int     hram_rwds_flips [0:3];
    int     hram_errors    [0:3];

    logic [15:0] hram_cr0  [0:3];
    int     hram_config_writes [0:3];
    int     hram_before_cr0 [0:3];
    int     hram_reads     [0:3];
    int     hram_writes    [0:3];
    int     hram_single    [0:3];
    longint hram_last_fall [0:3];
    longint hram_read_bytes    [0:3];
    longint hram_written_bytes [0:3];
    longint hram_busy_ps       [0:3];

    // Ranges that the FPGA may write in each device. While a scenario guards
    // the devices, every byte written elsewhere is counted.
    localparam int MAX_WRITABLE = 40;
    bit     hram_guarded       [0:3];
    int     hram_writable_count [0:3];
    int     hram_writable_from [0:3][0:MAX_WRITABLE-1];
    int     hram_writable_to   [0:3][0:MAX_WRITABLE-1];
    int     hram_outside_bytes [0:3];
    int     hram_outside_first [0:3];

    function automatic void add_writable(int device, int from, int to);
        if (hram_writable_count[device] < MAX_WRITABLE && to > from) begin
            hram_writable_from[device][hram_writable_count[device]] = from;
            hram_writable_to[device][hram_writable_count[device]] = to;
            hram_writable_count[device]++;
        end
    endfunction

    function automatic bit writable(int device, int address);
        for (int i = 0; i < hram_writable_count[device]; i++)
            if (address >= hram_writable_from[device][i] && address < hram_writable_to[device][i])
                return 1'b1;
        return 1'b0;
    endfunction

    // camera records: complete frames since the pin reset
    int     cam_images      [0:3];
    int     cam_frames      [0:3];
    int     cam_frame_image [0:3][0:MAX_FRAMES-1];
    longint cam_frame_start [0:3][0:MAX_FRAMES-1];
    longint cam_frame_last  [0:3][0:MAX_FRAMES-1];
    int     cam_frame_gap   [0:3][0:MAX_FRAMES-1];

    // expected tensors
    byte unsigned expected_data [];
    int expected_offset [0:3][0:MAX_IMAGES-1][0:1];
    int expected_length [0:3][0:MAX_IMAGES-1][0:1];
    int expected_images [0:3];

    // network registers, taken from the host set-up
    logic [47:0] mac_dst;
    logic [47:0] mac_src;
    logic [31:0] ip_src;
    logic [31:0] ip_dst;
    logic [15:0] udp_src;
    logic [15:0] udp_dst;
    logic [31:0] control_value;
    logic [31:0] tap_length;
    logic [31:0] final_length;
    logic [31:0] crop_origin [0:3];
    logic [31:0] crop_size   [0:3];
    logic [31:0] out_size    [0:3];
    logic [31:0] step_y      [0:3];

    // TIME calibration: TIME reads 0 at calibration_zero, valid from calibration_from
    int     calibrations;
    longint calibration_from [0:MAX_EVENTS-1];
    longint calibration_zero [0:MAX_EVENTS-1];

    // selection restarts and windows in which results may be lost
    int     restarts       [0:3];
    longint restart_time   [0:3][0:MAX_EVENTS-1];
    int     loss_windows;
    longint loss_from      [0:MAX_EVENTS-1];
    longint loss_to        [0:MAX_EVENTS-1];
    int     lost_allowed   [0:3];

    // frames sent, as seen by the checker
    int     sent_frames    [0:3];
    int     sent_frame     [0:3][0:MAX_FRAMES-1];
    int     sent_sequence  [0:3][0:MAX_FRAMES-1];
    longint sent_end       [0:3][0:MAX_FRAMES-1];
    longint latency_max;
    longint cam_latency_max [0:3];
    int     datagrams_seen;
    int     ethernet_frames_seen;

    // layer budget of the case in clk_eng cycles (depthwise, pointwise, memory, layer)
    localparam int MAX_LAYERS = 32;
    int     budget_layers;
    longint budget_cycles [0:MAX_LAYERS-1][0:3];

    // engine figures per copy, summed over the frames that completed
    int     engine_frames        [0:3];
    int     engine_aborts        [0:3];
    bit     engine_running       [0:3];
    longint engine_frame_sum     [0:3];
    longint engine_frame_max     [0:3];
    longint engine_layer_sum     [0:3][0:MAX_LAYERS-1];
    longint engine_layer_max     [0:3][0:MAX_LAYERS-1];
    longint engine_stall_sum     [0:3][0:MAX_LAYERS-1];
    longint engine_busy_ps_sum   [0:3][0:MAX_LAYERS-1];
    int     engine_layers_seen   [0:3];

    function automatic void add_restart(int camera, longint at);
        if (restarts[camera] < MAX_EVENTS) begin
            restart_time[camera][restarts[camera]] = at;
            restarts[camera]++;
        end
    endfunction

    function automatic void add_loss_window(longint from, longint to);
        if (loss_windows < MAX_EVENTS) begin
            loss_from[loss_windows] = from;
            loss_to[loss_windows] = to;
            loss_windows++;
        end
    endfunction

    function automatic bit in_loss_window(longint at);
        for (int i = 0; i < loss_windows; i++)
            if (at >= loss_from[i] && at <= loss_to[i])
                return 1'b1;
        return 1'b0;
    endfunction

    function automatic void add_calibration(longint from, longint zero);
        if (calibrations < MAX_EVENTS) begin
            calibration_from[calibrations] = from;
            calibration_zero[calibrations] = zero;
            calibrations++;
        end
    endfunction

    // update the Ethernet CRC-32 by one byte
    function automatic logic [31:0] crc32_byte(logic [31:0] crc, byte unsigned value);
        crc = crc ^ {24'd0, value};
        for (int bit_index = 0; bit_index < 8; bit_index++)
            crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
        return crc;
    endfunction

    // fold a 32-bit ones-complement sum to 16 bits
    function automatic logic [15:0] fold(logic [31:0] sum);
        while (sum[31:16] != 0)
            sum = {16'd0, sum[15:0]} + {16'd0, sum[31:16]};
        return sum[15:0];
    endfunction

    // keep the registers the checker needs from the host set-up
    function automatic void take_register(logic [31:0] address, logic [31:0] value);
        case (address)
            32'h008: control_value = value;
            32'h034: tap_length = value;
            32'h03C: final_length = value;
            32'h200: mac_dst[47:32] = value[15:0];
            32'h204: mac_dst[31:0] = value;
            32'h208: mac_src[47:32] = value[15:0];
            32'h20C: mac_src[31:0] = value;
            32'h210: ip_src = value;
            32'h214: ip_dst = value;
            32'h218: begin
                udp_src = value[31:16];
                udp_dst = value[15:0];
            end
            default: begin
                if (address >= 32'h100 && address < 32'h180 && address[4:0] == 5'h00)
                    crop_origin[address[6:5]] = value;
                if (address >= 32'h100 && address < 32'h180 && address[4:0] == 5'h04)
                    crop_size[address[6:5]] = value;
                if (address >= 32'h100 && address < 32'h180 && address[4:0] == 5'h08)
                    out_size[address[6:5]] = value;
                if (address >= 32'h100 && address < 32'h180 && address[4:0] == 5'h10)
                    step_y[address[6:5]] = value;
            end
        endcase
    endfunction

    // compute the time from the last pixel of the crop window to the last active pixel
    function automatic longint crop_slack(int camera);
        longint needed;
        int last_row;
        int last_column;
        real line_ps;

        // the timestamp is taken at the last source row the resampler reads
        last_row = crop_origin[camera][26:16] + crop_size[camera][26:16] - 1;
        if (out_size[camera][26:16] != 0 && step_y[camera] != 0) begin
            needed = ((longint'(out_size[camera][26:16]) - 1) * step_y[camera][26:0]) >>> 16;
            needed = needed + 1;
            if (needed > crop_size[camera][26:16] - 1)
                needed = crop_size[camera][26:16] - 1;
            last_row = crop_origin[camera][26:16] + int'(needed);
        end
        last_column = crop_origin[camera][10:0] + crop_size[camera][10:0] - 1;
        if (crop_size[camera] == 0 || last_row >= cam_height[camera] || last_column >= cam_width[camera])
            return 0;
        line_ps = cam_period_ps[camera] * (cam_width[camera] + cam_h_blank[camera]);
        return longint'((cam_height[camera] - 1 - last_row) * line_ps
                        + (cam_width[camera] - 1 - last_column) * cam_period_ps[camera]);
    endfunction

    // load the expected tensors of a case
    task automatic load_expected(string path);
        int handle;
        int camera, image, tensor, length;
        int total;
        int value;
        string token;

        handle = $fopen(path, "r");
        if (handle == 0) begin
            fail_at(0.0, $sformatf("cannot open %s", path));
            return;
        end
        void'($fgets(token, handle));
        for (int k = 0; k < 4; k++)
            expected_images[k] = 0;
        total = 0;
        expected_data = new[0];

        while ($fscanf(handle, "%s", token) == 1) begin
            if (token != "T") begin
                fail_at(0.0, $sformatf("%s: record does not start with T", path));
                break;
            end
            if ($fscanf(handle, "%d %d %d %d", camera, image, tensor, length) != 4
                || camera > 3 || image >= MAX_IMAGES || tensor > 1) begin
                fail_at(0.0, $sformatf("%s: bad record header", path));
                break;
            end
            expected_data = new[total + length](expected_data);
            expected_offset[camera][image][tensor] = total;
            expected_length[camera][image][tensor] = length;
            if (image + 1 > expected_images[camera])
                expected_images[camera] = image + 1;
            for (int i = 0; i < length; i++) begin
                if ($fscanf(handle, "%h", value) != 1) begin
                    fail_at(0.0, $sformatf("%s: record %0d %0d %0d ends early", path, camera, image, tensor));
                    break;
                end
                expected_data[total + i] = value[7:0];
            end
            total += length;
        end
        $fclose(handle);
        note_at(0.0, $sformatf("loaded %0d expected bytes from %s", total, path));
    endtask

endpackage

// Camera model

`timescale 1ps / 1ps

`include "tb_macros.svh"

module cam_model #(
    parameter int INDEX = 0
) (
    output logic        pclk,
    output logic        hsync,
    output logic        vsync,
    output logic [15:0] data
);

    import tb_pkg::*;

    logic [15:0] pixels [];
    int width;
    int height;
    int images;
    int frames_started;
    longint last_rise;
    real edge_ps;

    task automatic load(string path);
        int handle;
        int value;
        string line;

        handle = $fopen(path, "r");
        if (handle == 0) begin
            `FAIL($sformatf("camera %0d: cannot open %s", INDEX, path));
            return;
        end
        void'($fgets(line, handle));
        if ($fscanf(handle, "%d %d %d", width, height, images) != 3) begin
            `FAIL($sformatf("camera %0d: bad header in %s", INDEX, path));
            $fclose(handle);
            return;
        end
        pixels = new[width * height * images];
        for (int i = 0; i < width * height * images; i++) begin
            if ($fscanf(handle, "%h", value) != 1) begin
                `FAIL($sformatf("camera %0d: %s ends at pixel %0d", INDEX, path, i));
                break;
            end
            pixels[i] = value[15:0];
        end
        $fclose(handle);
        cam_images[INDEX] = images;
        cam_width[INDEX] = width;
        cam_height[INDEX] = height;
        `NOTE($sformatf("camera %0d: %0d images of %0dx%0d from %s", INDEX, images, width, height, path));
    endtask

    // compute the half period with the drifting ppm offset
    function automatic real half_period();
        real ppm;
        ppm = cam_ppm[INDEX]
            + cam_swing_ppm[INDEX] * $sin(6.283185307179586 * $realtime / cam_swing_ps[INDEX]);
        return cam_period_ps[INDEX] * (1.0 + ppm * 1.0e-6) / 2.0;
    endfunction

    // drive one pixel clock, the outputs changing on its falling edge
    task automatic cycle(input bit line_valid, input bit frame_blank, input logic [15:0] word);
        pclk = 1'b0;
        hsync = line_valid;
        vsync = frame_blank;
        data = word;
        edge_ps += half_period();
        #(edge_ps - $realtime);
        pclk = 1'b1;
        last_rise = $time;
        edge_ps += half_period();
        #(edge_ps - $realtime);
    endtask

    task automatic blank_line();
        for (int x = 0; x < width + cam_h_blank[INDEX]; x++)
            cycle(1'b0, 1'b1, 16'h0000);
    endtask

    // Stop clock and syncs for the drop time, or until released. With cam_drop_clocked the
    // clock keeps running and only HSYNC and VSYNC stay low.
    task automatic link_down();
        longint resume_at;

        cam_dropped[INDEX] = 1'b1;
        cam_drop_time[INDEX] = $time;
        pclk = 1'b0;
        hsync = 1'b0;
        vsync = 1'b0;
        data = 16'h0000;
        `NOTE($sformatf("camera %0d: link dropped%s", INDEX, cam_drop_clocked[INDEX] ? ", clock running" : ""));
        resume_at = $time + cam_drop_ps[INDEX];
        if (cam_drop_clocked[INDEX]) begin
            while (cam_drop_ps[INDEX] > 0 ? $time < resume_at : !cam_drop_release[INDEX])
                cycle(1'b0, 1'b0, 16'h0000);
        end else if (cam_drop_ps[INDEX] > 0) begin
            #(cam_drop_ps[INDEX]);
        end else begin
            wait (cam_drop_release[INDEX]);
        end
        cam_drop_release[INDEX] = 1'b0;
        cam_drop_line[INDEX] = -1;
        cam_dropped[INDEX] = 1'b0;
        cam_resume_time[INDEX] = $time;
        if (!cam_drop_clocked[INDEX])
            edge_ps = $realtime;
        cam_drop_clocked[INDEX] = 1'b0;
        `NOTE($sformatf("camera %0d: link back", INDEX));
    endtask

    // send one frame, dropping the link half way through a chosen line
    task automatic send_frame(input int image, output bit complete);
        int base;
        int frame;
        int gap;
        longint started;

        base = image * width * height;
        gap = cam_h_blank[INDEX];
        if (cam_gap_count[INDEX] > 0)
            gap = cam_first_gaps[INDEX][frames_started % cam_gap_count[INDEX]];
        started = $time;
        complete = 1'b0;
        cam_start_time[INDEX] = started;
        cam_starts[INDEX]++;
        for (int y = 0; y < height; y++) begin
            // end a short frame early with VSYNC, as a frame with too few lines
            if (y == cam_short_lines[INDEX]) begin
                cam_short_lines[INDEX] = -1;
                cam_short_start[INDEX] = started;
                cam_short_end[INDEX] = $time;
                `NOTE($sformatf("camera %0d: short frame of %0d lines sent, image %0d", INDEX, y, image));
                return;
            end
            for (int x = 0; x < (y == 0 ? gap : cam_h_blank[INDEX]); x++)
                cycle(1'b0, 1'b0, 16'h0000);
            for (int x = 0; x < width; x++) begin
                if (y == cam_drop_line[INDEX] && x == width / 2) begin
                    link_down();
                    return;
                end
                cycle(1'b1, 1'b0, pixels[base + y * width + x]);
            end
        end

        // record the frame at the edge that samples its last pixel
        frame = cam_frames[INDEX];
        if (frame < MAX_FRAMES) begin
            cam_frame_image[INDEX][frame] = image;
            cam_frame_start[INDEX][frame] = started;
            cam_frame_last[INDEX][frame] = last_rise;
            cam_frame_gap[INDEX][frame] = gap;
        end
        cam_frames[INDEX] = frame + 1;
        complete = 1'b1;
        if (cam_gap_count[INDEX] > 0)
            `NOTE($sformatf("camera %0d: frame %0d sent, image %0d, first line %0d clocks after the VSYNC fall",
                            INDEX, frame, image, gap));
        else
            `NOTE($sformatf("camera %0d: frame %0d sent, image %0d", INDEX, frame, image));
    endtask

    initial begin
        bit complete;

        pclk = 1'b0;
        hsync = 1'b0;
        vsync = 1'b1;
        data = 16'h0000;
        cam_frames[INDEX] = 0;
        wait (cam_load[INDEX]);
        load(cam_path[INDEX]);
        cam_loaded[INDEX] = 1'b1;
        #(cam_phase_ps[INDEX]);
        edge_ps = $realtime;

        forever begin
            // blank between frames, longer while idle or held, dropping the link half way when asked
            for (int line = 0; line < cam_v_blank[INDEX]; line++) begin
                if (cam_drop_blank[INDEX] && line == cam_v_blank[INDEX] / 2) begin
                    cam_drop_blank[INDEX] = 1'b0;
                    link_down();
                end
                blank_line();
            end
            // hold in whole lines, or cycle by cycle where a scenario starts the frame on one edge
            while (!cam_running[INDEX] || cam_hold[INDEX]) begin
                cam_holding[INDEX] = 1'b1;
                if (cam_hold_fine[INDEX])
                    cycle(1'b0, 1'b1, 16'h0000);
                else
                    blank_line();
            end
            cam_holding[INDEX] = 1'b0;

            // delay the first frame by the start phase, with the clock running
            if (frames_started == 0)
                repeat (longint'(cam_start_ps[INDEX] / cam_period_ps[INDEX]))
                    cycle(1'b0, 1'b1, 16'h0000);

            send_frame(frames_started % images, complete);
            frames_started++;

            // stop after the last frame a run asks for
            if (cam_stop_frames > 0 && cam_frames[INDEX] >= cam_stop_frames)
                cam_hold[INDEX] = 1'b1;
        end
    end

endmodule

// Engine copy monitor

`timescale 1ps / 1ps

`include "tb_macros.svh"

module engine_monitor #(
    parameter int COPY = 0,
    parameter int PORTS = 1,
    parameter int FIRST_DEVICE = 0
) (
    input logic                   clk,
    input logic                   rst_n,
    input logic                   idle,
    input logic                   start,
    input logic                   done,
    input logic                   done_abort,
    input logic [3:0]             state,
    input logic [4:0]             layer_index,
    input logic [PORTS-1:0]       cmd_valid,
    input logic [PORTS-1:0]       cmd_ready,
    input logic [PORTS-1:0]       cmd_write,
    input logic [PORTS-1:0][22:0] cmd_addr,
    input logic [PORTS-1:0][6:0]  cmd_len,
    input logic [PORTS-1:0]       wr_ready,
    input logic [PORTS-1:0]       rd_valid,
    input logic [PORTS-1:0]       resp_valid,
    input logic [PORTS-1:0]       training
);

    import tb_pkg::*;

    // the sequencer state that ends a layer (COPY_NEXT)
    localparam logic [3:0] LAYER_END = 4'd7;

    longint cycle;
    bit     running;
    longint frame_start;
    longint frame_start_time;
    longint layer_start;
    longint layer_stalls;
    longint layer_training;
    longint layer_busy_mark [0:PORTS-1];
    longint frame_layer_cycles [0:MAX_LAYERS-1];
    longint frame_layer_stalls [0:MAX_LAYERS-1];
    longint frame_layer_busy [0:MAX_LAYERS-1];
    longint frame_layer_training [0:MAX_LAYERS-1];
    int     frame_layers;
    int     read_owed [0:PORTS-1];
    int     write_owed [0:PORTS-1];

    function automatic int words_of(logic [22:0] address, logic [6:0] length);
        return (int'(address[0]) + int'(length)) / 2 + 1;
    endfunction

    // mark the CS# time of the copy's devices at a layer start
    function automatic void mark_devices();
        for (int p = 0; p < PORTS; p++)
            layer_busy_mark[p] = hram_busy_ps[FIRST_DEVICE + p];
    endfunction

    function automatic longint busiest_device();
        longint busiest = 0;
        for (int p = 0; p < PORTS; p++)
            if (hram_busy_ps[FIRST_DEVICE + p] - layer_busy_mark[p] > busiest)
                busiest = hram_busy_ps[FIRST_DEVICE + p] - layer_busy_mark[p];
        return busiest;
    endfunction

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running = 1'b0;
            engine_running[COPY] = 1'b0;
            for (int p = 0; p < PORTS; p++) begin
                read_owed[p] = 0;
                write_owed[p] = 0;
            end
        end else begin
            bit waiting;
            bit moved;

            cycle++;

            // count a stall when a port waits on memory and no word moves
            waiting = 1'b0;
            moved = 1'b0;
            for (int p = 0; p < PORTS; p++) begin
                if ((cmd_valid[p] && !cmd_ready[p]) || read_owed[p] > 0 || write_owed[p] > 0)
                    waiting = 1'b1;
                if (rd_valid[p] || wr_ready[p])
                    moved = 1'b1;
            end
            if (running && waiting && !moved)
                layer_stalls++;

            // count the cycles in which a device of the copy trains its read capture
            if (running && |training)
                layer_training++;

            // follow the words owed on each port
            for (int p = 0; p < PORTS; p++) begin
                if (cmd_valid[p] && cmd_ready[p]) begin
                    if (cmd_write[p])
                        write_owed[p] += words_of(cmd_addr[p], cmd_len[p]);
                    else
                        read_owed[p] += words_of(cmd_addr[p], cmd_len[p]);
                end
                if (rd_valid[p])
                    read_owed[p]--;
                if (wr_ready[p])
                    write_owed[p]--;
            end

            // start a frame
            if (start && idle && !running) begin
                running = 1'b1;
                engine_running[COPY] = 1'b1;
                frame_start = cycle;
                frame_start_time = $time;
                layer_start = cycle;
                layer_stalls = 0;
                layer_training = 0;
                frame_layers = 0;
                mark_devices();
            end

            // close a layer
            if (running && state == LAYER_END && frame_layers < MAX_LAYERS) begin
                frame_layer_cycles[frame_layers] = cycle - layer_start;
                frame_layer_stalls[frame_layers] = layer_stalls;
                frame_layer_busy[frame_layers] = busiest_device();
                frame_layer_training[frame_layers] = layer_training;
                frame_layers++;
                layer_start = cycle;
                layer_stalls = 0;
                layer_training = 0;
                mark_devices();
            end

            // end a frame, and keep its layers only when it was not aborted
            if (running && done) begin
                longint frame_cycles;

                running = 1'b0;
                engine_running[COPY] = 1'b0;
                frame_cycles = cycle - frame_start;
                if (done_abort) begin
                    engine_aborts[COPY]++;
                    `NOTE($sformatf("engine copy %0d: frame aborted after %0d cycles", COPY, frame_cycles));
                end else begin
                    engine_frames[COPY]++;
                    engine_frame_sum[COPY] += frame_cycles;
                    if (frame_cycles > engine_frame_max[COPY])
                        engine_frame_max[COPY] = frame_cycles;
                    engine_layers_seen[COPY] = frame_layers;
                    for (int layer = 0; layer < frame_layers; layer++) begin
                        engine_layer_sum[COPY][layer] += frame_layer_cycles[layer];
                        engine_stall_sum[COPY][layer] += frame_layer_stalls[layer];
                        engine_busy_ps_sum[COPY][layer] += frame_layer_busy[layer];
                        if (frame_layer_cycles[layer] > engine_layer_max[COPY][layer])
                            engine_layer_max[COPY][layer] = frame_layer_cycles[layer];
                    end
                    `NOTE($sformatf("engine copy %0d: frame done after %0d cycles (%0.3f ms), %0d layers",
                                    COPY, frame_cycles, ($time - frame_start_time) / 1.0e9, frame_layers));

                    // print the frame's layers, so that a run cut short keeps them
                    for (int layer = 0; layer < frame_layers; layer++)
                        $display("engine copy %0d frame %0d layer %0d: %0d cycles, %0d stall cycles, busier device busy %0.1f %%, training %0d cycles",
                                 COPY, engine_frames[COPY] - 1, layer, frame_layer_cycles[layer],
                                 frame_layer_stalls[layer],
                                 100.0 * frame_layer_busy[layer] / (frame_layer_cycles[layer] * 1.0e6 / 90.0),
                                 frame_layer_training[layer]);
                end
            end
        end
    end

endmodule

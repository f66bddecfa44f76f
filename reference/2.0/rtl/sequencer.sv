// Generated from commit d01d133 by scripts/reference_2_0.sh, not to be edited
// CCD timing sequencer: walks the 32-step table, drives the 12 phases and
// sends the tag and marks of each step to ingress.
// The step machine runs in clk one ccd_clk period ahead of the pins: one clk
// cycle after each rising edge of ccd_clk it decides which step owns the next
// period, and at the next ccd_clk edge the phase registers and the undelayed
// tag take those values together. The next table entry is fetched
// from regs within the four clk cycles of a period.
module sequencer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        ccd_clk,
    input  logic        ccd_rst_n,
    input  logic        ccd_phase_enable,
    input  logic        frame_sync,

    input  logic        seq_run,
    input  logic        wait_sync,
    input  logic [8:0]  pixel_loop,
    input  logic [9:0]  row_loop,
    input  logic [7:0]  stretch_add,
    input  logic [7:0]  stretch_modulus,
    input  logic [5:0]  tag_delay,

    output logic [4:0]  seq_index,
    input  logic [31:0] seq_entry,

    output logic [11:0] ccd_phase,
    output logic [1:0]  tag,
    output logic        pixel_mark,
    output logic        row_mark,
    output logic        frame_mark
);

    // Step entry fields
    logic [11:0] entry_phases;
    logic [1:0]  entry_tag;
    logic [2:0]  entry_marks;
    logic        entry_stretch;
    logic [6:0]  entry_duration;
    logic [4:0]  entry_target;
    logic [1:0]  entry_loop;

    assign entry_phases = seq_entry[11:0];
    assign entry_tag = seq_entry[13:12];
    assign entry_marks = seq_entry[16:14];
    assign entry_stretch = seq_entry[17];
    assign entry_duration = seq_entry[24:18];
    assign entry_target = seq_entry[29:25];
    assign entry_loop = seq_entry[31:30];

    // Step state, clocked once per ccd_clk period. It moves one clk cycle
    // after the ccd_clk edge, so the phase registers never sample it on the
    // edge where it changes, in simulation as well as in silicon.
    logic step_enable;
    logic step_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_enable <= 1'b0;
        end else begin
            step_enable <= ccd_phase_enable;
        end
    end

    clock_gate u_gate_step (
        .clk         (clk),
        .enable      (step_enable),
        .test_enable (scan_en),
        .gated_clk   (step_clk)
    );

    logic        running;
    logic        waiting;
    logic [4:0]  step;
    logic [7:0]  remaining;
    logic [1:0]  step_loop;
    logic [4:0]  step_target;
    logic [8:0]  pixel_count;
    logic [9:0]  row_count;
    logic [7:0]  stretch_acc;
    logic [11:0] next_phases;
    logic [1:0]  next_tag;
    logic [2:0]  next_marks;

    // Values prepared in clk for the next period
    logic       pixel_jump;
    logic       row_jump;
    logic [8:0] stretch_sum;
    logic       stretch_hit;
    logic [7:0] stretch_acc_next;
    logic       fetch_run;
    logic       entry_run;
    logic       sync_seen;

    logic load_step;
    logic stopping;
    logic step_ends;

    assign step_ends = running & ~waiting & remaining == 8'd0;
    assign load_step = (~running & entry_run)
                     | (waiting & entry_run & sync_seen)
                     | (step_ends & entry_run & ~(step_loop == 2'd3 & wait_sync));
    assign stopping = ~running | ((waiting | step_ends) & ~entry_run);

    always_ff @(posedge step_clk or negedge rst_n) begin
        if (!rst_n) begin
            waiting <= 1'b0;
            next_marks <= 3'd0;
        end else if (load_step) begin
            waiting <= 1'b0;
            next_marks <= entry_marks;
        end else if (stopping) begin
            // Stopped, or stopping: stand at step 0 with its live phases
            waiting <= 1'b0;
            next_marks <= 3'd0;
        end else if (step_ends) begin
            // End of frame with wait_sync: hold the phases and the tag
            waiting <= 1'b1;
            next_marks <= 3'd0;
        end else begin
            next_marks <= 3'd0;
        end
    end

    // Step, phases and tag
    logic step_update;
    logic step_update_clk;

    assign step_update = step_enable & (load_step | stopping);

    clock_gate u_gate_step_update (
        .clk         (clk),
        .enable      (step_update),
        .test_enable (scan_en),
        .gated_clk   (step_update_clk)
    );

    always_ff @(posedge step_update_clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            step <= 5'd0;
            next_phases <= 12'd0;
            next_tag <= 2'd0;
        end else if (load_step) begin
            running <= 1'b1;
            step <= seq_index;
            next_phases <= entry_phases;
            next_tag <= entry_tag;
        end else begin
            running <= 1'b0;
            step <= 5'd0;
            next_phases <= entry_phases;
            next_tag <= 2'd0;
        end
    end

    // Loop kind and target
    logic target_load;
    logic target_clk;

    assign target_load = step_enable & load_step;

    clock_gate u_gate_target (
        .clk         (clk),
        .enable      (target_load),
        .test_enable (scan_en),
        .gated_clk   (target_clk)
    );

    always_ff @(posedge target_clk or negedge rst_n) begin
        if (!rst_n) begin
            step_loop <= 2'd0;
            step_target <= 5'd0;
        end else begin
            step_loop <= entry_loop;
            step_target <= entry_target;
        end
    end

    // Periods left in the step
    logic remaining_update;
    logic remaining_clk;

    assign remaining_update = step_enable & (load_step | stopping | (~step_ends & ~waiting));

    clock_gate u_gate_remaining (
        .clk         (clk),
        .enable      (remaining_update),
        .test_enable (scan_en),
        .gated_clk   (remaining_clk)
    );

    always_ff @(posedge remaining_clk or negedge rst_n) begin
        if (!rst_n) begin
            remaining <= 8'd0;
        end else if (load_step) begin
            remaining <= {1'b0, entry_duration} + {7'd0, entry_stretch & stretch_hit};
        end else if (stopping) begin
            remaining <= 8'd0;
        end else begin
            remaining <= remaining - 8'd1;
        end
    end

    // Loop counters and stretch accumulator. A start from the stopped state
    // is both a load and a stop and leaves them as they are, so the load
    // decides first in each enable.
    logic pixel_update;
    logic row_update;
    logic stretch_update;
    logic pixel_clk;
    logic row_clk;
    logic stretch_clk;

    assign pixel_update = step_enable & (load_step ? step_ends & step_loop == 2'd1 : stopping);
    assign row_update = step_enable & (load_step ? step_ends & step_loop == 2'd2 : stopping);
    assign stretch_update = step_enable & (load_step ? entry_stretch : stopping);

    clock_gate u_gate_pixel (
        .clk         (clk),
        .enable      (pixel_update),
        .test_enable (scan_en),
        .gated_clk   (pixel_clk)
    );

    always_ff @(posedge pixel_clk or negedge rst_n) begin
        if (!rst_n) begin
            pixel_count <= 9'd0;
        end else if (load_step) begin
            pixel_count <= pixel_jump ? pixel_count + 9'd1 : 9'd0;
        end else begin
            pixel_count <= 9'd0;
        end
    end

    clock_gate u_gate_row (
        .clk         (clk),
        .enable      (row_update),
        .test_enable (scan_en),
        .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk or negedge rst_n) begin
        if (!rst_n) begin
            row_count <= 10'd0;
        end else if (load_step) begin
            row_count <= row_jump ? row_count + 10'd1 : 10'd0;
        end else begin
            row_count <= 10'd0;
        end
    end

    clock_gate u_gate_stretch (
        .clk         (clk),
        .enable      (stretch_update),
        .test_enable (scan_en),
        .gated_clk   (stretch_clk)
    );

    always_ff @(posedge stretch_clk or negedge rst_n) begin
        if (!rst_n) begin
            stretch_acc <= 8'd0;
        end else if (load_step) begin
            stretch_acc <= stretch_acc_next;
        end else begin
            stretch_acc <= 8'd0;
        end
    end

    // Loop decisions and stretch, ahead of the period edge
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pixel_jump <= 1'b0;
            row_jump <= 1'b0;
            stretch_sum <= 9'd0;
            stretch_hit <= 1'b0;
            stretch_acc_next <= 8'd0;
        end else begin
            pixel_jump <= pixel_count < pixel_loop;
            row_jump <= row_count < row_loop;
            stretch_sum <= {1'b0, stretch_acc} + {1'b0, stretch_add};
            stretch_hit <= stretch_modulus != 8'd0 && stretch_sum >= {1'b0, stretch_modulus};
            if (stretch_modulus == 8'd0) begin
                stretch_acc_next <= stretch_acc;
            end else if (stretch_sum >= {1'b0, stretch_modulus}) begin
                stretch_acc_next <= 8'(stretch_sum - {1'b0, stretch_modulus});
            end else begin
                stretch_acc_next <= stretch_sum[7:0];
            end
        end
    end

    // Table fetch. seq_run is sampled with the index and follows the entry
    // through regs, so the decision at the period edge always matches the
    // entry it loads.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seq_index <= 5'd0;
            fetch_run <= 1'b0;
            entry_run <= 1'b0;
        end else begin
            fetch_run <= seq_run;
            entry_run <= fetch_run;
            if (!running || !seq_run) begin
                seq_index <= 5'd0;
            end else if (waiting) begin
                seq_index <= step_target;
            end else begin
                case (step_loop)
                    2'd1: seq_index <= pixel_jump ? step_target : step + 5'd1;
                    2'd2: seq_index <= row_jump ? step_target : step + 5'd1;
                    2'd3: seq_index <= step_target;
                    default: seq_index <= step + 5'd1;
                endcase
            end
        end
    end

    // Frame sync
    logic frame_sync_sync;
    logic frame_sync_last;

    sync_2ff #(
        .WIDTH (1)
    ) u_frame_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .async_in (frame_sync),
        .sync_out (frame_sync_sync)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_sync_last <= 1'b0;
            sync_seen <= 1'b0;
        end else begin
            frame_sync_last <= frame_sync_sync;
            if (!waiting) begin
                sync_seen <= 1'b0;
            end else if (frame_sync_sync && !frame_sync_last) begin
                sync_seen <= 1'b1;
            end
        end
    end

    // Undelayed tag and marks, changing with the phases
    logic [1:0] tag_now;
    logic [2:0] marks_now;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_now <= 2'd0;
            marks_now <= 3'd0;
        end else if (ccd_phase_enable) begin
            tag_now <= next_tag;
            marks_now <= next_marks;
        end else begin
            marks_now <= 3'd0;
        end
    end

    // Tag delay line. A sample reaches ingress about three clk cycles after
    // it is at the pads (capture, FIFO write and the pointer synchronizer),
    // so the tag takes those cycles on top and TAG_DELAY covers the board alone.
    localparam int CAPTURE_LATENCY = 3;
    localparam int DELAY_DEPTH = 63 + CAPTURE_LATENCY;

    logic [4:0] delay_line [1:DELAY_DEPTH];
    logic [4:0] delay_tap;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 1; i <= DELAY_DEPTH; i++) begin
                delay_line[i] <= 5'd0;
            end
        end else begin
            delay_line[1] <= {tag_now, marks_now};
            for (int i = 2; i <= DELAY_DEPTH; i++) begin
                delay_line[i] <= delay_line[i - 1];
            end
        end
    end

    assign delay_tap = delay_line[7'(tag_delay) + 7'(CAPTURE_LATENCY)];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag <= 2'd0;
            frame_mark <= 1'b0;
            row_mark <= 1'b0;
            pixel_mark <= 1'b0;
        end else begin
            tag <= delay_tap[4:3];
            frame_mark <= delay_tap[2];
            row_mark <= delay_tap[1];
            pixel_mark <= delay_tap[0];
        end
    end

    // Phase registers on ccd_clk
    always_ff @(posedge ccd_clk or negedge ccd_rst_n) begin
        if (!ccd_rst_n) begin
            ccd_phase <= 12'd0;
        end else begin
            ccd_phase <= next_phases;
        end
    end

endmodule

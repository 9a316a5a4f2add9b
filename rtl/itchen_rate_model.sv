// Rate-buffer model of one slice.
// The fullness moves once per beat by the payload bits of the beat less the
// drain, and saturates at 0 and at the buffer size. The drain of the next beat
// is prepared a beat ahead from a fraction accumulator, so the fullness loop is
// only the add, the saturation compare and the select.
module itchen_rate_model (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        ring_rst,
  input  logic        refresh,
  input  logic        event_slot,

  input  logic        beat,
  input  logic [6:0]  payload_bits,
  input  logic        restart,
  input  logic        restart_armed,

  input  logic [19:0] drain,
  input  logic [15:0] delay,
  input  logic [15:0] line_period,
  input  logic [15:0] line_active,
  input  logic [15:0] lines_per_frame,
  input  logic [19:0] rc_size,
  input  logic [19:0] threshold,

  input  logic        ready,
  input  logic [8:0]  packet_bytes,
  input  logic        limit_load,
  output logic        qualify,

  output logic        event_high,
  output logic        event_low
);

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_WAIT,
    PHASE_DECODE
  } phase_t;

  // fullness, and fullness less the buffer size
  logic        [19:0] fullness;
  logic signed [21:0] headroom;

  // drain of the coming beat
  logic        draining;
  logic [11:0] fraction;
  logic [20:0] fraction_next;
  logic [8:0]  drain_bits;

  assign drain_bits = draining ? fraction_next[20:12] : 9'd0;

  // fullness loop
  logic signed [21:0] level;
  logic signed [21:0] level_over;
  logic               below_zero;
  logic               above_size;

  assign level = $signed({2'b00, fullness}) + $signed({15'd0, payload_bits}) - $signed({13'd0, drain_bits});
  assign level_over = headroom + $signed({15'd0, payload_bits}) - $signed({13'd0, drain_bits});
  assign below_zero = level[21];
  assign above_size = !level_over[21] && (level_over != 22'sd0);

  // The level and the line schedule move only on a beat, a refresh or a clear.
  logic level_load;
  logic level_gated_clk;

  assign level_load = clear || refresh || beat;

  clock_gate u_level_gate (
    .clk         (clk),
    .enable      (level_load),
    .test_enable (scan_en),
    .gated_clk   (level_gated_clk)
  );

  always_ff @(posedge level_gated_clk) begin
    if (clear) begin
      fullness <= '0;
      headroom <= -$signed({2'b00, rc_size});
    end else if (refresh) begin
      headroom <= $signed({2'b00, fullness}) - $signed({2'b00, rc_size});
    end else if (beat) begin
      if (below_zero) begin
        fullness <= '0;
        headroom <= -$signed({2'b00, rc_size});
      end else if (above_size) begin
        fullness <= rc_size;
        headroom <= '0;
      end else begin
        fullness <= level[19:0];
        headroom <= level_over;
      end
    end
  end

  // Saturation events wait for the next event slot, so that two flips of a
  // toggle never fall within one period of the much slower ring clock.
  logic high_pending;
  logic low_pending;

  always_ff @(posedge clk) begin
    if (ring_rst) begin
      high_pending <= 1'b0;
      low_pending <= 1'b0;
      event_high <= 1'b0;
      event_low <= 1'b0;
    end else begin
      high_pending <= (high_pending && !event_slot) || (beat && !clear && above_size && !below_zero);
      low_pending <= (low_pending && !event_slot) || (beat && !clear && below_zero);
      if (event_slot && high_pending) begin
        event_high <= !event_high;
      end
      if (event_slot && low_pending) begin
        event_low <= !event_low;
      end
    end
  end

  // packet threshold
  logic signed [20:0] limit;
  logic               limit_ready;

  // The threshold and packet bytes are registers, and limit_load marks the
  // cycle after either was clocked, the only time that the limit can move.
  logic limit_gated_clk;

  clock_gate u_limit_gate (
    .clk         (clk),
    .enable      (limit_load),
    .test_enable (scan_en),
    .gated_clk   (limit_gated_clk)
  );

  always_ff @(posedge limit_gated_clk) begin
    limit <= $signed({1'b0, threshold}) - $signed({9'd0, packet_bytes, 3'b000});
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      limit_ready <= 1'b0;
    end else begin
      limit_ready <= ready;
    end
  end

  assign qualify = limit_ready && ($signed({1'b0, fullness}) <= limit);

  // drain schedule
  phase_t      phase;
  logic [15:0] wait_left;
  logic [15:0] line_left;
  logic [15:0] active_left;
  logic [15:0] lines_left;

  // The restart applies from the beat after the first payload beat, which
  // still drains under the state it found. A new line timing or delay is
  // loaded when the next line or wait starts, so a line in progress keeps its
  // length.
  always_ff @(posedge level_gated_clk) begin
    if (clear) begin
      phase <= PHASE_IDLE;
      draining <= 1'b0;
      line_left <= '0;
      active_left <= '0;
    end else if (beat && restart) begin
      phase <= (delay == 16'd0) ? PHASE_DECODE : PHASE_WAIT;
      draining <= (delay == 16'd0) && (line_active != 16'd0);
      line_left <= line_period;
      active_left <= line_active;
    end else if (beat) begin
      case (phase)
        PHASE_WAIT: begin
          if (wait_left == 16'd1) begin
            phase <= PHASE_DECODE;
            draining <= line_active != 16'd0;
            line_left <= line_period;
            active_left <= line_active;
          end
        end
        PHASE_DECODE: begin
          if (line_left == 16'd1) begin
            if (lines_left == 16'd1) begin
              phase <= PHASE_IDLE;
              draining <= 1'b0;
            end else begin
              draining <= line_active != 16'd0;
              line_left <= line_period;
              active_left <= line_active;
            end
          end else begin
            draining <= active_left > 16'd1;
            line_left <= line_left - 16'd1;
            if (active_left != 16'd0) begin
              active_left <= active_left - 16'd1;
            end
          end
        end
        default: begin
          draining <= 1'b0;
        end
      endcase
    end
  end

  // The wait and line counts move only at a restart, in a wait and at the
  // end of a line. The gates take the restart from registers alone, a little
  // early, to keep the beat decision off their enable paths.
  logic frame_load;
  logic frame_gated_clk;

  assign frame_load = clear || (beat && (restart_armed || (phase == PHASE_WAIT) || ((phase == PHASE_DECODE) && (line_left == 16'd1))));

  clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (frame_load),
    .test_enable (scan_en),
    .gated_clk   (frame_gated_clk)
  );

  always_ff @(posedge frame_gated_clk) begin
    if (clear) begin
      wait_left <= '0;
      lines_left <= '0;
    end else if (beat && restart) begin
      wait_left <= delay;
      lines_left <= lines_per_frame;
    end else if (beat && phase == PHASE_WAIT) begin
      if (wait_left == 16'd1) begin
        lines_left <= lines_per_frame;
      end else begin
        wait_left <= wait_left - 16'd1;
      end
    end else if (beat && phase == PHASE_DECODE && line_left == 16'd1 && lines_left != 16'd1) begin
      lines_left <= lines_left - 16'd1;
    end
  end

  // fraction accumulator, one draining beat ahead
  logic fraction_load;
  logic fraction_gated_clk;

  assign fraction_load = clear || refresh || (beat && (restart_armed || draining));

  clock_gate u_fraction_gate (
    .clk         (clk),
    .enable      (fraction_load),
    .test_enable (scan_en),
    .gated_clk   (fraction_gated_clk)
  );

  always_ff @(posedge fraction_gated_clk) begin
    if (clear) begin
      fraction <= '0;
      fraction_next <= {1'b0, drain};
    end else if (refresh) begin
      fraction_next <= {9'd0, fraction} + {1'b0, drain};
    end else if (beat && restart) begin
      fraction <= '0;
      fraction_next <= {1'b0, drain};
    end else if (beat && draining) begin
      fraction <= fraction_next[11:0];
      fraction_next <= {9'd0, fraction_next[11:0]} + {1'b0, drain};
    end
  end

endmodule

// Register ring node, staged configuration, apply handshakes and status
//
// Bytes pass through four registers, so ring_out is ring_in four cycles late.
// A frame addressed to this node is decoded as it passes, and the register
// address is known a cycle before the command byte reaches the output
// register, so the reply and a read's data are spliced in on the way out. A
// write takes effect once its last data byte has arrived. Configuration is
// staged here and reaches the dp and core domains only through an apply.
module itchen_ring #(
  parameter int NUM_SLICES = 8
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic [7:0]                  ring_in,
  output logic [7:0]                  ring_out,

  output logic                        cfg_ingest_enable,
  output logic                        cfg_rate,
  output logic [11:0]                 cfg_chunk_size,
  output logic [3:0]                  cfg_slices_per_line,
  output logic [15:0]                 cfg_lines_per_frame,
  output logic [15:0]                 cfg_line_period,
  output logic [15:0]                 cfg_line_active,
  output logic [19:0]                 cfg_rc_size,
  output logic [NUM_SLICES-1:0][10:0] cfg_region_base,
  output logic [NUM_SLICES-1:0][11:0] cfg_region_size,
  output logic [NUM_SLICES-1:0][19:0] cfg_drain,
  output logic [NUM_SLICES-1:0][19:0] cfg_threshold,
  output logic [NUM_SLICES-1:0][15:0] cfg_delay,

  output logic                        dp_apply_req,
  input  logic                        dp_apply_ack,
  output logic                        core_apply_req,
  input  logic                        core_apply_ack,

  input  logic                        dp_configured,
  input  logic                        core_configured,
  input  logic                        drained,
  input  logic                        event_overflow,
  input  logic                        event_line_error,
  input  logic                        event_frame_error,
  input  logic                        event_layout_refused,
  input  logic                        event_underrun,
  input  logic [NUM_SLICES-1:0]       event_model_high,
  input  logic [NUM_SLICES-1:0]       event_model_low
);

  import itchen_frl_pkg::*;

  localparam logic [7:0] COMMAND_WRITE = 8'h01;
  localparam logic [7:0] COMMAND_READ = 8'h02;
  localparam logic [7:0] REPLY_DONE = 8'h80;
  localparam logic [7:0] REPLY_REFUSED = 8'hC0;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_APPLY = 8'h02;
  localparam logic [7:0] ADDRESS_STATUS = 8'h03;
  localparam logic [7:0] ADDRESS_MODEL_HIGH = 8'h04;
  localparam logic [7:0] ADDRESS_MODEL_LOW = 8'h05;
  localparam logic [7:0] ADDRESS_DROPPED_LINES = 8'h06;
  localparam logic [7:0] ADDRESS_UNDERRUNS = 8'h07;
  localparam logic [7:0] ADDRESS_CHUNK = 8'h08;
  localparam logic [7:0] ADDRESS_FRAME = 8'h09;
  localparam logic [7:0] ADDRESS_LINE = 8'h0A;
  localparam logic [7:0] ADDRESS_RC_SIZE = 8'h0B;

  localparam logic [11:0] DEFAULT_REGION_SIZE = 12'(POOL_WORDS / NUM_SLICES);
  localparam logic [31:0] ID_VALUE = {8'h49, 8'h46, 8'(NUM_SLICES), RING_VERSION};

  // byte pipeline
  logic       rst_held;
  logic [7:0] in_byte;
  logic [7:0] pipe1_byte;
  logic [7:0] pipe2_byte;

  // frame position of the bytes in pipe1 and pipe2, and of in_byte
  logic       pipe1_in_frame;
  logic [2:0] pipe1_position;
  logic       pipe2_in_frame;
  logic [2:0] pipe2_position;
  logic       in_frame;
  logic [2:0] in_position;

  // decoded frame
  logic        addressed;
  logic        command_write;
  logic        command_read;
  logic        accepted;
  logic [7:0]  register_address;
  logic [31:0] read_value;
  logic [23:0] write_low_bytes;
  logic        write_strobe;
  logic [31:0] write_value;

  // address decode of in_byte
  logic        slice_register;
  logic [3:0]  slice_index;
  logic        is_config;
  logic        is_writable;
  logic        is_readable;
  logic [31:0] register_value;

  // handshakes and status
  logic                  dp_apply_ack_sync;
  logic                  core_apply_ack_sync;
  logic                  apply_pending;
  logic                  dp_configured_sync;
  logic                  core_configured_sync;
  logic                  drained_sync;
  logic [4:0]            status_event_sync;
  logic [4:0]            status_event_seen;
  logic [4:0]            status_flags;
  logic [NUM_SLICES-1:0] model_high_sync;
  logic [NUM_SLICES-1:0] model_high_seen;
  logic [NUM_SLICES-1:0] model_high_flags;
  logic [NUM_SLICES-1:0] model_low_sync;
  logic [NUM_SLICES-1:0] model_low_seen;
  logic [NUM_SLICES-1:0] model_low_flags;

  // event counters
  logic                  overflow_event;
  logic                  underrun_event;
  logic [15:0]           dropped_lines;
  logic [15:0]           underruns;

  // Input bytes are ignored for one cycle after the synchronized reset falls,
  // so three cycles in all after ring_rst_n rises.
  always_ff @(posedge clk) begin
    rst_held <= rst;
    if (rst || rst_held) begin
      in_byte <= 8'h00;
    end else begin
      in_byte <= ring_in;
    end
    pipe1_byte <= in_byte;
    pipe2_byte <= pipe1_byte;
  end

  // frame tracking
  always_comb begin
    if (pipe1_in_frame && pipe1_position != 3'd7) begin
      in_frame    = 1'b1;
      in_position = pipe1_position + 3'd1;
    end else begin
      in_frame    = (in_byte == RING_SOF);
      in_position = 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pipe1_in_frame <= 1'b0;
      pipe2_in_frame <= 1'b0;
    end else begin
      pipe1_in_frame <= in_frame;
      pipe2_in_frame <= pipe1_in_frame;
    end
    pipe1_position <= in_position;
    pipe2_position <= pipe1_position;
  end

  // register address decode
  always_comb begin
    slice_register = (in_byte[7:6] == 2'b00) && (in_byte[5:2] >= 4'd4) &&
                     (5'(in_byte[5:2]) < 5'(4 + NUM_SLICES));
    slice_index    = in_byte[5:2] - 4'd4;
    is_config      = slice_register ||
                     (in_byte == ADDRESS_CONTROL) ||
                     (in_byte == ADDRESS_CHUNK) ||
                     (in_byte == ADDRESS_FRAME) ||
                     (in_byte == ADDRESS_LINE) ||
                     (in_byte == ADDRESS_RC_SIZE);
    is_writable    = is_config ||
                     (in_byte == ADDRESS_APPLY) ||
                     (in_byte == ADDRESS_STATUS) ||
                     (in_byte == ADDRESS_MODEL_HIGH) ||
                     (in_byte == ADDRESS_MODEL_LOW) ||
                     (in_byte == ADDRESS_DROPPED_LINES) ||
                     (in_byte == ADDRESS_UNDERRUNS);
    is_readable    = is_writable || (in_byte == ADDRESS_ID);
  end

  always_comb begin
    register_value = '0;
    if (slice_register) begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        if (slice_index == 4'(s)) begin
          case (in_byte[1:0])
            2'd0: begin
              register_value[10:0]  = cfg_region_base[s];
              register_value[27:16] = cfg_region_size[s];
            end
            2'd1:    register_value[19:0] = cfg_drain[s];
            2'd2:    register_value[19:0] = cfg_threshold[s];
            default: register_value[15:0] = cfg_delay[s];
          endcase
        end
      end
    end else begin
      case (in_byte)
        ADDRESS_ID: register_value = ID_VALUE;
        ADDRESS_CONTROL: begin
          register_value[0] = cfg_ingest_enable;
          register_value[1] = cfg_rate;
        end
        ADDRESS_APPLY: begin
          register_value[0] = apply_pending;
          register_value[1] = dp_configured_sync;
          register_value[2] = core_configured_sync;
          register_value[3] = drained_sync;
        end
        ADDRESS_STATUS:     register_value[4:0] = status_flags;
        ADDRESS_MODEL_HIGH: register_value[NUM_SLICES-1:0] = model_high_flags;
        ADDRESS_MODEL_LOW:  register_value[NUM_SLICES-1:0] = model_low_flags;
        ADDRESS_DROPPED_LINES: register_value[15:0] = dropped_lines;
        ADDRESS_UNDERRUNS:     register_value[15:0] = underruns;
        ADDRESS_CHUNK: begin
          register_value[11:0]  = cfg_chunk_size;
          register_value[19:16] = cfg_slices_per_line;
        end
        ADDRESS_FRAME:   register_value[15:0] = cfg_lines_per_frame;
        ADDRESS_LINE:    register_value = {cfg_line_active, cfg_line_period};
        ADDRESS_RC_SIZE: register_value[19:0] = cfg_rc_size;
        default:         register_value = '0;
      endcase
    end
  end

  // frame decode, one byte position at a time
  always_ff @(posedge clk) begin
    if (rst) begin
      addressed     <= 1'b0;
      command_write <= 1'b0;
      command_read  <= 1'b0;
      accepted      <= 1'b0;
    end else if (in_frame) begin
      case (in_position)
        3'd1: addressed <= (in_byte == RING_NODE_ADDRESS);
        3'd2: begin
          command_write <= (in_byte == COMMAND_WRITE);
          command_read  <= (in_byte == COMMAND_READ);
        end
        3'd3: begin
          accepted <= addressed &&
                      ((command_read && is_readable) ||
                       (command_write && is_writable && !(is_config && apply_pending)));
        end
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (in_frame && in_position == 3'd3) begin
      register_address <= in_byte;
      read_value       <= is_readable ? register_value : '0;
    end
    if (in_frame && in_position >= 3'd4) begin
      write_low_bytes <= {in_byte, write_low_bytes[23:8]};
    end
  end

  assign write_strobe = in_frame && (in_position == 3'd7) && addressed && command_write && accepted;
  assign write_value  = {in_byte, write_low_bytes};

  // output splice: reply in the command byte, read data in bytes 4 to 7
  always_ff @(posedge clk) begin
    if (rst) begin
      ring_out <= 8'h00;
    end else if (pipe2_in_frame && addressed && pipe2_position == 3'd2) begin
      ring_out <= pipe2_byte | (accepted ? REPLY_DONE : REPLY_REFUSED);
    end else if (pipe2_in_frame && addressed && command_read && pipe2_position >= 3'd4) begin
      case (pipe2_position[1:0])
        2'd0:    ring_out <= read_value[7:0];
        2'd1:    ring_out <= read_value[15:8];
        2'd2:    ring_out <= read_value[23:16];
        default: ring_out <= read_value[31:24];
      endcase
    end else begin
      ring_out <= pipe2_byte;
    end
  end

  // staged configuration
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_ingest_enable   <= 1'b0;
      cfg_rate            <= 1'b0;
      cfg_chunk_size      <= DEFAULT_CHUNK_SIZE;
      cfg_slices_per_line <= 4'(NUM_SLICES);
      cfg_lines_per_frame <= DEFAULT_LINES_PER_FRAME;
      cfg_line_period     <= DEFAULT_LINE_PERIOD;
      cfg_line_active     <= DEFAULT_LINE_ACTIVE;
      cfg_rc_size         <= DEFAULT_RC_SIZE;
    end else if (write_strobe) begin
      case (register_address)
        ADDRESS_CONTROL: begin
          cfg_ingest_enable <= write_value[0];
          cfg_rate          <= write_value[1];
        end
        ADDRESS_CHUNK: begin
          cfg_chunk_size      <= write_value[11:0];
          cfg_slices_per_line <= write_value[19:16];
        end
        ADDRESS_FRAME:   cfg_lines_per_frame <= write_value[15:0];
        ADDRESS_LINE: begin
          cfg_line_period <= write_value[15:0];
          cfg_line_active <= write_value[31:16];
        end
        ADDRESS_RC_SIZE: cfg_rc_size <= write_value[19:0];
        default: ;
      endcase
    end
  end

  for (genvar s = 0; s < NUM_SLICES; s++) begin : slice
    localparam logic [5:0] WORD_GROUP = 6'(4 + s);

    always_ff @(posedge clk) begin
      if (rst) begin
        cfg_region_base[s] <= 11'(s * (POOL_WORDS / NUM_SLICES));
        cfg_region_size[s] <= DEFAULT_REGION_SIZE;
        cfg_drain[s]       <= '0;
        cfg_threshold[s]   <= DEFAULT_THRESHOLD;
        cfg_delay[s]       <= '0;
      end else if (write_strobe && register_address[7:2] == WORD_GROUP) begin
        case (register_address[1:0])
          2'd0: begin
            cfg_region_base[s] <= write_value[10:0];
            cfg_region_size[s] <= write_value[27:16];
          end
          2'd1:    cfg_drain[s]     <= write_value[19:0];
          2'd2:    cfg_threshold[s] <= write_value[19:0];
          default: cfg_delay[s]     <= write_value[15:0];
        endcase
      end
    end
  end

  // apply handshakes
  sync_bits #(.WIDTH(2)) u_apply_ack_sync (
    .clk   (clk),
    .clear (1'b0),
    .d     ({dp_apply_ack, core_apply_ack}),
    .q     ({dp_apply_ack_sync, core_apply_ack_sync})
  );

  assign apply_pending = (dp_apply_req != dp_apply_ack_sync) || (core_apply_req != core_apply_ack_sync);

  // A ring reset reloads each request from its acknowledge, so that no
  // domain can mistake the reset for a new apply.
  always_ff @(posedge clk) begin
    if (rst) begin
      dp_apply_req   <= dp_apply_ack_sync;
      core_apply_req <= core_apply_ack_sync;
    end else if (write_strobe && register_address == ADDRESS_APPLY && write_value[0] && !apply_pending) begin
      dp_apply_req   <= ~dp_apply_req;
      core_apply_req <= ~core_apply_req;
    end
  end

  // status levels
  sync_bits #(.WIDTH(3)) u_level_sync (
    .clk   (clk),
    .clear (1'b0),
    .d     ({dp_configured, core_configured, drained}),
    .q     ({dp_configured_sync, core_configured_sync, drained_sync})
  );

  // sticky flags from event toggles, bit order as in STATUS
  sync_bits #(.WIDTH(5)) u_status_sync (
    .clk   (clk),
    .clear (1'b0),
    .d     ({event_layout_refused, event_underrun, event_frame_error, event_line_error, event_overflow}),
    .q     (status_event_sync)
  );

  sync_bits #(.WIDTH(2 * NUM_SLICES)) u_model_sync (
    .clk   (clk),
    .clear (1'b0),
    .d     ({event_model_high, event_model_low}),
    .q     ({model_high_sync, model_low_sync})
  );

  always_ff @(posedge clk) begin
    status_event_seen <= status_event_sync;
    model_high_seen   <= model_high_sync;
    model_low_seen    <= model_low_sync;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      status_flags     <= '0;
      model_high_flags <= '0;
      model_low_flags  <= '0;
    end else begin
      status_flags     <= status_flags | (status_event_sync ^ status_event_seen);
      model_high_flags <= model_high_flags | (model_high_sync ^ model_high_seen);
      model_low_flags  <= model_low_flags | (model_low_sync ^ model_low_seen);
      if (write_strobe) begin
        case (register_address)
          ADDRESS_STATUS: begin
            status_flags <= (status_flags & ~write_value[4:0]) | (status_event_sync ^ status_event_seen);
          end
          ADDRESS_MODEL_HIGH: begin
            model_high_flags <= (model_high_flags & ~write_value[NUM_SLICES-1:0]) |
                                (model_high_sync ^ model_high_seen);
          end
          ADDRESS_MODEL_LOW: begin
            model_low_flags <= (model_low_flags & ~write_value[NUM_SLICES-1:0]) |
                               (model_low_sync ^ model_low_seen);
          end
          default: ;
        endcase
      end
    end
  end

  // event counters, on the terms that set overflow and underrun
  assign overflow_event = status_event_sync[0] ^ status_event_seen[0];
  assign underrun_event = status_event_sync[3] ^ status_event_seen[3];

  // A clearing write and an event at one edge leave a count of 1, since the
  // clear is taken first.
  always_ff @(posedge clk) begin
    if (rst) begin
      dropped_lines <= '0;
      underruns     <= '0;
    end else begin
      if (write_strobe && register_address == ADDRESS_DROPPED_LINES) begin
        dropped_lines <= 16'(overflow_event);
      end else if (overflow_event && dropped_lines != 16'hFFFF) begin
        dropped_lines <= dropped_lines + 16'd1;
      end
      if (write_strobe && register_address == ADDRESS_UNDERRUNS) begin
        underruns <= 16'(underrun_event);
      end else if (underrun_event && underruns != 16'hFFFF) begin
        underruns <= underruns + 16'd1;
      end
    end
  end

endmodule

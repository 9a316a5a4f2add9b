// Version 02 event counters as logic added to the ring of the 1.1 netlist
//
// The module holds the two counters and what they add to the ring's read data
// and acceptance, and nothing else. Its inputs come from the ring's flops, whose
// only output is QN, so they arrive inverted. The two outputs replace the D
// of read_value[15:0] and of accepted, and equal the 1.1 next values except
// in a frame's address cycle at 00, 06 and 07.
module itchen_ring_eco (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  in_byte_n,
  input  logic        pipe1_in_frame_n,
  input  logic [2:0]  pipe1_position_n,
  input  logic        addressed_n,
  input  logic        command_read_n,
  input  logic        command_write_n,
  input  logic        accepted_n,
  input  logic [7:0]  register_address_n,
  input  logic        overflow_sync_n,
  input  logic        overflow_seen_n,
  input  logic        underrun_sync_n,
  input  logic        underrun_seen_n,
  input  logic [15:0] read_value_next,
  input  logic        accepted_next,
  output logic [15:0] read_value_patched,
  output logic        accepted_patched
);

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_DROPPED_LINES = 8'h06;
  localparam logic [7:0] ADDRESS_UNDERRUNS = 8'h07;

  logic        rst;
  logic [7:0]  in_byte;
  logic [7:0]  register_address;
  logic        address_cycle;
  logic        write_strobe;
  logic        overflow_event;
  logic        underrun_event;
  logic        select_id;
  logic        select_dropped_lines;
  logic        select_underruns;
  logic [15:0] dropped_lines;
  logic [15:0] underruns;

  assign rst              = !rst_n;
  assign in_byte          = ~in_byte_n;
  assign register_address = ~register_address_n;

  // The ring's in_position is pipe1_position + 1 inside a frame, so position
  // 3 (address byte in in_byte) is pipe1 at 2 and position 7 is pipe1 at 6.
  assign address_cycle = !pipe1_in_frame_n && (~pipe1_position_n == 3'd2);
  assign write_strobe  = !pipe1_in_frame_n && (~pipe1_position_n == 3'd6) &&
                         !addressed_n && !command_write_n && !accepted_n;

  // event terms, as for the sticky flags
  assign overflow_event = overflow_sync_n ^ overflow_seen_n;
  assign underrun_event = underrun_sync_n ^ underrun_seen_n;

  // counters, clear ahead of the event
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

  // address decode
  assign select_id            = address_cycle && (in_byte == ADDRESS_ID);
  assign select_dropped_lines = address_cycle && (in_byte == ADDRESS_DROPPED_LINES);
  assign select_underruns     = address_cycle && (in_byte == ADDRESS_UNDERRUNS);

  // The 1.1 read data is 0 at 06 and 07, so the counters are simply OR'ed in.
  // At 00 the version byte changes from 01 to 02.
  always_comb begin
    read_value_patched = read_value_next |
                         ({16{select_dropped_lines}} & dropped_lines) |
                         ({16{select_underruns}} & underruns);
    read_value_patched[0] = read_value_patched[0] && !select_id;
    read_value_patched[1] = read_value_patched[1] || select_id;
  end

  // acceptance of reads and writes at 06 and 07, also while an apply is pending
  assign accepted_patched = accepted_next ||
                            (!rst && !addressed_n && (!command_read_n || !command_write_n) &&
                             (select_dropped_lines || select_underruns));

endmodule

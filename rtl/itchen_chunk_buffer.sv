// Chunk buffer: 16 chunk_ram, written on dp_clk and read on the core clock
//
// Pool word A lives in macro A[3:0] at row A[10:4]. Every macro has its own
// input registers for both ports, placed in its channel, so hold into the
// macro pins is met on one clock leaf. A read returns three core cycles
// after the core's address register: the per-macro input register, the macro,
// then a 4:1 mux per group of four macros and a 4:1 mux over the groups into
// the read data register, which holds its value between reads. A macro's
// address and data registers are clocked only for that macro's own access.
module itchen_chunk_buffer (
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [10:0] write_address,
  input  logic [63:0] write_data,
  input  logic        read_clk,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [10:0] read_address,
  output logic [63:0] read_data
);

  localparam int BANKS = 16;
  localparam int GROUPS = 4;

  logic [BANKS-1:0][63:0] bank_read_data;
  logic [GROUPS-1:0][63:0] group_read_data;

  // bank select pipeline, alongside the macro input registers and the macro
  logic       read_pending;
  logic [3:0] read_bank;
  logic       read_done;
  logic [1:0] group_select;

  for (genvar k = 0; k < BANKS; k++) begin : bank
    logic        write_select;
    logic        write_gated_clk;
    logic        write_enable_q;
    logic [6:0]  write_address_q;
    logic [63:0] write_data_q;
    logic        read_select;
    logic        read_gated_clk;
    logic        read_enable_q;
    logic [6:0]  read_address_q;

    assign write_select = write_enable && (write_address[3:0] == k);
    assign read_select = read_enable && (read_address[3:0] == k);

    // The enables stay on the free clocks, so that they return to 0.
    always_ff @(posedge write_clk) begin
      write_enable_q <= write_select;
    end

    always_ff @(posedge read_clk) begin
      read_enable_q <= read_select;
    end

    // write inputs
    clock_gate u_write_gate (
      .clk         (write_clk),
      .enable      (write_select),
      .test_enable (scan_en),
      .gated_clk   (write_gated_clk)
    );

    always_ff @(posedge write_gated_clk) begin
      write_address_q <= write_address[10:4];
      write_data_q    <= write_data;
    end

    // read address
    clock_gate u_read_gate (
      .clk         (read_clk),
      .enable      (read_select),
      .test_enable (scan_en),
      .gated_clk   (read_gated_clk)
    );

    always_ff @(posedge read_gated_clk) begin
      read_address_q <= read_address[10:4];
    end

    chunk_ram u_ram (
      .write_clk     (write_clk),
      .write_enable  (write_enable_q),
      .write_address (write_address_q),
      .write_data    (write_data_q),
      .read_clk      (read_clk),
      .read_enable   (read_enable_q),
      .read_address  (read_address_q),
      .read_data     (bank_read_data[k])
    );
  end

  always_ff @(posedge read_clk) begin
    read_pending <= read_enable;
    read_bank    <= read_address[3:0];
    read_done    <= read_pending;
    group_select <= read_bank[3:2];
  end

  // first mux level, one per group of four macros in the channels
  for (genvar g = 0; g < GROUPS; g++) begin : group
    logic [1:0] select;

    always_ff @(posedge read_clk) begin
      select <= read_bank[1:0];
    end

    always_comb begin
      case (select)
        2'd0:    group_read_data[g] = bank_read_data[4 * g];
        2'd1:    group_read_data[g] = bank_read_data[4 * g + 1];
        2'd2:    group_read_data[g] = bank_read_data[4 * g + 2];
        default: group_read_data[g] = bank_read_data[4 * g + 3];
      endcase
    end
  end

  // last mux level into the read data register
  logic read_data_gated_clk;

  clock_gate u_read_data_gate (
    .clk         (read_clk),
    .enable      (read_done),
    .test_enable (scan_en),
    .gated_clk   (read_data_gated_clk)
  );

  always_ff @(posedge read_data_gated_clk) begin
    read_data <= group_read_data[group_select];
  end

endmodule

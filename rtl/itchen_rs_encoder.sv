// RS(200,192) encoder over GF(2^8), 8 symbols a beat.
// Eight steps of the division circuit are folded into one GF(2) matrix, built
// at elaboration from the generator polynomial. Stream beats pass through and
// update the parity; the parity slot leaves with the parity and clears it.
module itchen_rs_encoder (
  input  logic             clk,
  input  logic             clear,

  input  logic             in_valid,
  input  logic             in_parity,
  input  logic [3:0][16:0] in_chars,

  output logic             out_valid,
  output logic [3:0][16:0] out_chars
);

  // field arithmetic, polynomial 0x11D
  function automatic logic [7:0] gf_multiply(logic [7:0] a, logic [7:0] b);
    logic [7:0] product;
    logic [7:0] term;
    product = '0;
    term = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) begin
        product = product ^ term;
      end
      term = {term[6:0], 1'b0} ^ (term[7] ? 8'h1D : 8'h00);
    end
    return product;
  endfunction

  // generator (x + 1)(x + a)...(x + a^7), coefficient i of x^i, leading 1 dropped
  function automatic logic [7:0][7:0] generator();
    logic [8:0][7:0] coefficient;
    logic [7:0]      root;
    coefficient = '0;
    coefficient[0] = 8'd1;
    root = 8'd1;
    for (int r = 0; r < 8; r++) begin
      for (int i = 8; i > 0; i--) begin
        coefficient[i] = coefficient[i-1] ^ gf_multiply(coefficient[i], root);
      end
      coefficient[0] = gf_multiply(coefficient[0], root);
      root = gf_multiply(root, 8'd2);
    end
    return coefficient[7:0];
  endfunction

  // One beat through the serial circuit. Parity byte k, the coefficient of
  // x^(7-k), sits on bits 8k+7 to 8k of the state, as on the parity beat.
  function automatic logic [63:0] step(logic [63:0] state, logic [63:0] message);
    logic [7:0][7:0] g;
    logic [7:0][7:0] remainder;
    logic [7:0]      feedback;
    g = generator();
    for (int i = 0; i < 8; i++) begin
      remainder[i] = state[8*(7-i) +: 8];
    end
    for (int k = 0; k < 8; k++) begin
      feedback = message[8*k +: 8] ^ remainder[7];
      for (int i = 7; i > 0; i--) begin
        remainder[i] = remainder[i-1] ^ gf_multiply(feedback, g[i]);
      end
      remainder[0] = gf_multiply(feedback, g[0]);
    end
    for (int i = 0; i < 8; i++) begin
      step[8*(7-i) +: 8] = remainder[i];
    end
  endfunction

  // row j: the state and message bits that feed next-state bit j
  function automatic logic [63:0][127:0] update_matrix();
    logic [63:0][127:0] matrix;
    logic [127:0]       unit;
    logic [63:0]        column;
    matrix = '0;
    for (int b = 0; b < 128; b++) begin
      unit = 128'd1 << b;
      column = step(unit[127:64], unit[63:0]);
      for (int j = 0; j < 64; j++) begin
        matrix[j][b] = column[j];
      end
    end
    return matrix;
  endfunction

  localparam logic [63:0][127:0] MATRIX = update_matrix();

  // parity state
  logic [63:0]  parity;
  logic [63:0]  message;
  logic [127:0] inputs;
  logic [63:0]  parity_next;

  for (genvar i = 0; i < 4; i++) begin : g_message
    assign message[16*i +: 16] = in_chars[i][15:0];
  end

  assign inputs = {parity, message};

  for (genvar j = 0; j < 64; j++) begin : g_update
    assign parity_next[j] = ^(inputs & MATRIX[j]);
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      parity <= '0;
    end else if (in_valid && in_parity) begin
      parity <= '0;
    end else if (in_valid) begin
      parity <= parity_next;
    end
  end

  // beat out
  always_ff @(posedge clk) begin
    if (clear) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && in_parity) begin
      for (int i = 0; i < 4; i++) begin
        out_chars[i] <= {1'b0, parity[16*i +: 16]};
      end
    end else if (in_valid) begin
      out_chars <= in_chars;
    end
  end

endmodule

// Clock pins of the register file macros, bound into every instance
`timescale 1ns / 1ps

// Each port of a macro may be clocked only on a rising edge of its own root,
// and only while its registered enable is set.
module macro_clock_check #(
  parameter string WRITE_ROOT = "dp",
  parameter string READ_ROOT = "core"
) (
  input logic write_clock,
  input logic write_enable,
  input logic read_clock,
  input logic read_enable
);

  function automatic bit root_high(string root);
    if (itchen_frl_tb.scan_mode)
      return itchen_frl_tb.scan_clk;
    case (root)
      "dp": return itchen_frl_tb.dp_clk;
      "phy": return itchen_frl_tb.phy_clk;
      default: return itchen_frl_tb.core_fast_clk | itchen_frl_tb.core_slow_clk;
    endcase
  endfunction

  always @(posedge write_clock)
    if (itchen_frl_tb.macro_checks_on) begin
      itchen_frl_tb.macro_clock_edges++;
      if (write_enable !== 1'b1 || !root_high(WRITE_ROOT))
        itchen_frl_tb.macro_clock_fault($sformatf("%m: write clock rose with enable %b and %s root %b", write_enable,
                                                  WRITE_ROOT, root_high(WRITE_ROOT)));
    end

  always @(posedge read_clock)
    if (itchen_frl_tb.macro_checks_on) begin
      itchen_frl_tb.macro_clock_edges++;
      if (read_enable !== 1'b1 || !root_high(READ_ROOT))
        itchen_frl_tb.macro_clock_fault($sformatf("%m: read clock rose with enable %b and %s root %b", read_enable,
                                                  READ_ROOT, root_high(READ_ROOT)));
    end

endmodule

bind fakeregfile_128x64 macro_clock_check #(.WRITE_ROOT("dp"), .READ_ROOT("core")) u_clock_check (
  .write_clock  (wclk),
  .write_enable (wen_in),
  .read_clock   (rclk),
  .read_enable  (ren_in)
);

bind fakeregfile_64x64 macro_clock_check #(.WRITE_ROOT("core"), .READ_ROOT("phy")) u_clock_check (
  .write_clock  (wclk),
  .write_enable (wen_in),
  .read_clock   (rclk),
  .read_enable  (ren_in)
);

// ============================================================================
// sram_256x32.sv   256x32 SRAM, write port and captured read port
// ============================================================================

module sram_256x32 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        write_enable,
  input  logic [7:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [7:0]  read_addr,
  output logic [31:0] read_data
);

  logic        write_select_n;
  logic        read_select_n;
  logic [31:0] macro_dout;

  // both ports deselected in test mode
  assign write_select_n = ~(write_enable & ~test_mode);
  assign read_select_n  = ~(read_enable & ~test_mode);

  // write-only port 0, read-only port 1
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (write_select_n),
    .web0   (1'b0),
    .wmask0 (4'hf),
    .addr0  (write_addr),
    .din0   (write_data),
    .dout0  (),
    .clk1   (clk),
    .csb1   (read_select_n),
    .addr1  (read_addr),
    .dout1  (macro_dout)
  );

  // Read data settles after the falling edge. It is captured on the ungated
  // clock with nothing ahead of the register, because every reader shares it.
  always_ff @(posedge clk)
    read_data <= macro_dout;

endmodule

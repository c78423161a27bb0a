// ============================================================================
// template_store.sv   expected transient and derivative, four paths
// ============================================================================

module template_store (
  input  logic         clk,
  input  logic         test_mode,

  // control accesses
  input  logic         ctl_write,
  input  logic         ctl_read,
  input  logic [10:0]  ctl_addr,
  input  logic [31:0]  ctl_wdata,

  // estimator reads
  input  logic [3:0]   pass_select,
  input  logic [8:0]   pass_addr,

  output logic [127:0] rdata
);

  logic [8:0] read_addr;
  logic [3:0] write_enable;
  logic [3:0] read_enable;

  // control reads never meet a pass, so the control address simply wins
  assign read_addr = ctl_read ? ctl_addr[8:0] : pass_addr;

  for (genvar path = 0; path < 4; path++) begin : g_path
    assign write_enable[path] = ctl_write & (ctl_addr[10:9] == 2'(path));
    assign read_enable[path]  = pass_select[path] | (ctl_read & (ctl_addr[10:9] == 2'(path)));
  end

  // ==========================================================================
  // Memories T0 to T3
  // ==========================================================================

  sram_512x32 u_mem0 (
    .clk          (clk),
    .test_mode    (test_mode),
    .write_enable (write_enable[0]),
    .write_addr   (ctl_addr[8:0]),
    .write_data   (ctl_wdata),
    .read_enable  (read_enable[0]),
    .read_addr    (read_addr),
    .read_data    (rdata[31:0])
  );

  sram_512x32 u_mem1 (
    .clk          (clk),
    .test_mode    (test_mode),
    .write_enable (write_enable[1]),
    .write_addr   (ctl_addr[8:0]),
    .write_data   (ctl_wdata),
    .read_enable  (read_enable[1]),
    .read_addr    (read_addr),
    .read_data    (rdata[63:32])
  );

  sram_512x32 u_mem2 (
    .clk          (clk),
    .test_mode    (test_mode),
    .write_enable (write_enable[2]),
    .write_addr   (ctl_addr[8:0]),
    .write_data   (ctl_wdata),
    .read_enable  (read_enable[2]),
    .read_addr    (read_addr),
    .read_data    (rdata[95:64])
  );

  sram_512x32 u_mem3 (
    .clk          (clk),
    .test_mode    (test_mode),
    .write_enable (write_enable[3]),
    .write_addr   (ctl_addr[8:0]),
    .write_data   (ctl_wdata),
    .read_enable  (read_enable[3]),
    .read_addr    (read_addr),
    .read_data    (rdata[127:96])
  );

endmodule

// ============================================================================
// ctl_monitor.sv   control-port handshake rule checker
// ============================================================================

`timescale 1ns/1ps

module ctl_monitor (
  input  logic        ctl_clk,
  input  logic        ctl_rst_n,
  input  logic        ctl_req,
  input  logic        ctl_ack,
  input  logic [31:0] ctl_rdata,
  input  logic        enable,
  output int          violations
);

  logic        req_seen      = 1'b0;
  logic        req_before    = 1'b0;
  logic        ack_before    = 1'b0;
  logic [31:0] rdata_before  = '0;
  bit          skip          = 1'b1;
  int          reported      = 0;

  initial violations = 0;

  function automatic void violation(string text);
    violations++;
    reported++;
    if (reported <= 10)
      $display("BENCH FAIL ctl handshake: %s (at %0.3f ns)", text, $realtime);
  endfunction

  // Reset drops the outputs at once
  always @(negedge ctl_rst_n) begin
    skip = 1'b1;
    #0.5;
    if (enable && !ctl_rst_n && (ctl_ack !== 1'b0 || ctl_rdata !== 32'h0))
      violation("ctl_ack or ctl_rdata not 0 right after ctl_rst_n fell");
  end

  // Rules at every ctl_clk edge
  always @(posedge ctl_clk) begin
    req_seen = ctl_req;
    #1.0;
    if (!enable || !ctl_rst_n || skip) begin
      if (enable && !ctl_rst_n && (ctl_ack !== 1'b0 || ctl_rdata !== 32'h0))
        violation("ctl_ack or ctl_rdata not 0 during ctl_rst_n");
      skip = !ctl_rst_n || !enable;
    end else begin
      if (req_seen && !req_before && ack_before)
        violation("bench raised ctl_req while ctl_ack was 1");
      if (!ack_before && ctl_ack === 1'b1 && !req_seen)
        violation("ctl_ack rose at an edge that saw ctl_req at 0");
      if (ack_before && !req_seen && ctl_ack !== 1'b0)
        violation("ctl_ack did not fall at the first edge that saw ctl_req at 0");
      if (ack_before && req_seen && ctl_ack !== 1'b1)
        violation("ctl_ack fell while ctl_req was 1");
      if (ack_before && ctl_ack === 1'b1 && ctl_rdata !== rdata_before)
        violation($sformatf("ctl_rdata changed from 0x%08h to 0x%08h while ctl_ack was 1",
                            rdata_before, ctl_rdata));
    end
    req_before   = req_seen;
    ack_before   = (ctl_ack === 1'b1);
    rdata_before = ctl_rdata;
  end

endmodule

// ----------------------------------------------------------------------------
// fakeregfile_128x64.sv : two-port 128x64 register file model
// ----------------------------------------------------------------------------
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [128];

  // bitwise write under mask
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // A word read while it is written returns its inverse, so that a design
  // that uses such data shows the fault in two-state simulation.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && (waddr_in == raddr_in)) begin
        rdata_out <= ~mem[raddr_in];
      end else begin
        rdata_out <= mem[raddr_in];
      end
    end
  end

`ifndef SYNTHESIS
`ifndef SCAN_SHIFT
  // access rules
  // The rules hold in functional operation. In scan shift the enables carry
  // chain data, so the scan shift check defines SCAN_SHIFT. The pins are
  // arbitrary until the design's reset has acted, and the design holds both
  // enables low while it is in reset. The rules therefore start after 8
  // consecutive edges with both enables known low.
  logic [3:0] idle_edges = '0;
  logic       armed      = 1'b0;
  logic       last_read  = 1'b0;
  logic [6:0] last_addr  = '0;

  always_ff @(posedge rclk) begin
    if ((ren_in === 1'b0) && (wen_in === 1'b0)) begin
      if (idle_edges != 4'd8) begin
        idle_edges <= idle_edges + 4'd1;
      end
    end else begin
      idle_edges <= '0;
    end
    if (idle_edges == 4'd8) begin
      armed <= 1'b1;
    end

    if (armed && (ren_in === 1'b1)) begin
      if ((wen_in === 1'b1) && (waddr_in == raddr_in)) begin
        $error("%m: word %0d read and written in one cycle", raddr_in);
      end
      if (last_read && (last_addr == raddr_in)) begin
        $error("%m: word %0d read in two consecutive cycles", raddr_in);
      end
    end
    last_read <= (ren_in === 1'b1);
    last_addr <= raddr_in;
  end
`endif
`endif

endmodule

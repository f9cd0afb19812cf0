// ----------------------------------------------------------------------------
// rop_sram_2p_128x64.sv : two-port 128x64 register file wrapper
// ----------------------------------------------------------------------------
module rop_sram_2p_128x64 (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [6:0]  read_addr,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_addr),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

  // The macro gives no defined data for a word read while it is written.
  always_ff @(posedge clk) begin
    assert (!((read_enable === 1'b1) && (write_enable === 1'b1) && (read_addr === write_addr)))
      else $error("read and write of one word in one cycle");
  end

endmodule

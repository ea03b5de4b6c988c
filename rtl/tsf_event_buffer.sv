// Event buffer of one plane, port A writes and port B reads
module tsf_event_buffer (
  input  logic clk,
  input  logic scan_en,

  input  logic write_enable,
  input  logic [8:0] write_address,
  input  logic [19:0] write_data,

  input  logic read_enable,
  input  logic [8:0] read_address,
  output logic [19:0] read_data
);

  logic write_active;
  logic read_active;
  logic [31:0] ram_read_data;

  // enables held off during scan shift
  assign write_active = write_enable & ~scan_en;
  assign read_active = read_enable & ~scan_en;

  RM_IHPSG13_2P_512x32_c2_bm_bist u_ram (
    .A_CLK(clk),
    .A_MEN(write_active),
    .A_WEN(write_active),
    .A_REN(1'b0),
    .A_ADDR(write_address),
    .A_DIN({12'b0, write_data}),
    .A_DLY(1'b1),
    .A_DOUT(),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(9'b0),
    .A_BIST_DIN(32'b0),
    .A_BIST_BM(32'b0),
    .B_CLK(clk),
    .B_MEN(read_active),
    .B_WEN(1'b0),
    .B_REN(read_active),
    .B_ADDR(read_address),
    .B_DIN(32'b0),
    .B_DLY(1'b1),
    .B_DOUT(ram_read_data),
    .B_BM({32{1'b1}}),
    .B_BIST_CLK(1'b0),
    .B_BIST_EN(1'b0),
    .B_BIST_MEN(1'b0),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(1'b0),
    .B_BIST_ADDR(9'b0),
    .B_BIST_DIN(32'b0),
    .B_BIST_BM(32'b0)
  );

  // Capture flop at the macro's pins. It has no reset, because the 6.6 ns clock-to-output leaves no room for
  // reset logic in front of it; the readout only uses it behind its own valid bits.
  always_ff @(posedge clk) begin
    read_data <= ram_read_data[19:0];
  end

endmodule

// Two-port SRAM 512 by 32

module jd_sram_2p_512x32 (
  // write side
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,

  // read side
  input  logic        read_clk,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data
);

  logic        write_memory_enable;
  logic        write_write_enable;
  logic [8:0]  write_address_q;
  logic [31:0] write_data_q;
  logic [31:0] macro_read_data;

  // Register the write request
  always_ff @(posedge write_clk) begin
    write_memory_enable <= write_enable;
    write_write_enable <= write_enable;
  end

  always_ff @(posedge write_clk) begin
    if (write_enable) begin
      write_address_q <= write_address;
      write_data_q <= write_data;
    end
  end

  // Macro, port A writes and port B reads
  // The read request arrives from the core's request register and drives the macro
  // pins directly. A register here would add a cycle to the burst read, which the
  // bank select register in the MAC array takes instead.
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (write_clk),
    .A_MEN       (write_memory_enable),
    .A_WEN       (write_write_enable),
    .A_REN       (1'b0),
    .A_ADDR      (write_address_q),
    .A_DIN       (write_data_q),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0),
    .B_CLK       (read_clk),
    .B_MEN       (read_enable),
    .B_WEN       (1'b0),
    .B_REN       (read_enable),
    .B_ADDR      (read_address),
    .B_DIN       ('0),
    .B_DLY       (1'b1),
    .B_DOUT      (macro_read_data),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR ('0),
    .B_BIST_DIN  ('0),
    .B_BIST_BM   ('0)
  );

  // Capture read data at the macro pins
  always_ff @(posedge read_clk) begin
    read_data <= macro_read_data;
  end

endmodule

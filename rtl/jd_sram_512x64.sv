// SRAM 512 by 64

module jd_sram_512x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic        memory_enable;
  logic        write_enable;
  logic        read_enable;
  logic [8:0]  address_q;
  logic [63:0] write_data_q;
  logic [63:0] macro_read_data;

  // Register the request
  always_ff @(posedge clk) begin
    memory_enable <= enable;
    write_enable <= enable & write;
    read_enable <= enable & ~write;
  end

  // Load address and data only on an access
  always_ff @(posedge clk) begin
    if (enable) begin
      address_q <= address;
    end
  end

  always_ff @(posedge clk) begin
    if (enable & write) begin
      write_data_q <= write_data;
    end
  end

  // Macro
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (memory_enable),
    .A_WEN       (write_enable),
    .A_REN       (read_enable),
    .A_ADDR      (address_q),
    .A_DIN       (write_data_q),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_read_data),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0)
  );

  // Capture read data at the macro pins
  always_ff @(posedge clk) begin
    read_data <= macro_read_data;
  end

endmodule

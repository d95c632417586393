// Doline-JD joint detector

module doline_jd (
  // clocks and resets
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        fe_clk,
  input  logic        fe_rst_n,
  input  logic        bus_clk,
  input  logic        bus_rst_n,

  // samples in
  input  logic        smp_valid,
  input  logic [11:0] smp_i,
  input  logic [11:0] smp_q,
  input  logic        smp_slot_mark,
  input  logic        smp_field_mark,

  // taps in
  input  logic        tap_valid,
  output logic        tap_ready,
  input  logic [15:0] tap_re,
  input  logic [15:0] tap_im,
  input  logic [3:0]  tap_index,

  // symbols out
  output logic        sym_valid,
  input  logic        sym_ready,
  output logic [15:0] sym_re,
  output logic [15:0] sym_im,
  output logic [3:0]  sym_code,
  output logic [5:0]  sym_index,

  // control bus
  input  logic        bus_req,
  output logic        bus_ack,
  input  logic        bus_we,
  input  logic [7:0]  bus_addr,
  input  logic [31:0] bus_wdata,
  output logic [31:0] bus_rdata,

  // test
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

endmodule

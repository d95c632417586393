// Four-state reset bench

`timescale 1ns / 1ps

module four_state_tb;

  // reset minimum of the specification, 8 fe_clk cycles
  localparam real RESET_NS = 261.0;
  localparam real IDLE_NS = 20000.0;

  // clocks at their own periods and phases
  reg core_clk = 1'b0;
  reg fe_clk = 1'b0;
  reg bus_clk = 1'b0;

  always #4.16667 core_clk = ~core_clk;

  initial begin
    #3.1;
    forever #16.27604 fe_clk = ~fe_clk;
  end

  initial begin
    #1.7;
    forever #8.13802 bus_clk = ~bus_clk;
  end

  // idle stimulus
  reg core_rst_n = 1'b0;
  reg fe_rst_n = 1'b0;
  reg bus_rst_n = 1'b0;
  reg smp_valid = 1'b0;
  reg [11:0] smp_i = 12'd0;
  reg [11:0] smp_q = 12'd0;
  reg smp_slot_mark = 1'b0;
  reg smp_field_mark = 1'b0;
  reg tap_valid = 1'b0;
  reg [15:0] tap_re = 16'd0;
  reg [15:0] tap_im = 16'd0;
  reg [3:0] tap_index = 4'd0;
  reg sym_ready = 1'b1;
  reg bus_req = 1'b0;
  reg bus_we = 1'b0;
  reg [7:0] bus_addr = 8'd0;
  reg [31:0] bus_wdata = 32'd0;
  reg scan_en = 1'b0;
  reg scan_mode = 1'b0;
  reg [7:0] scan_in = 8'd0;

  wire tap_ready;
  wire sym_valid;
  wire [15:0] sym_re;
  wire [15:0] sym_im;
  wire [3:0] sym_code;
  wire [5:0] sym_index;
  wire bus_ack;
  wire [31:0] bus_rdata;
  wire [7:0] scan_out;

  doline_jd dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fe_clk(fe_clk),
    .fe_rst_n(fe_rst_n),
    .bus_clk(bus_clk),
    .bus_rst_n(bus_rst_n),
    .smp_valid(smp_valid),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .smp_slot_mark(smp_slot_mark),
    .smp_field_mark(smp_field_mark),
    .tap_valid(tap_valid),
    .tap_ready(tap_ready),
    .tap_re(tap_re),
    .tap_im(tap_im),
    .tap_index(tap_index),
    .sym_valid(sym_valid),
    .sym_ready(sym_ready),
    .sym_re(sym_re),
    .sym_im(sym_im),
    .sym_code(sym_code),
    .sym_index(sym_index),
    .bus_req(bus_req),
    .bus_ack(bus_ack),
    .bus_we(bus_we),
    .bus_addr(bus_addr),
    .bus_wdata(bus_wdata),
    .bus_rdata(bus_rdata),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // unknown control outputs once armed
  reg armed = 1'b0;
  integer unknown = 0;
  integer samples = 0;
  integer data_unknown = 0;
  integer rdata_unknown = 0;
  reg [8*24-1:0] phase = "power-on";

  task check_outputs(input [8*16-1:0] edge_name);
    begin
      samples = samples + 1;
      // Icarus 13 gives $isunknown of a concatenation as 1, so test a reduction instead
      if ((^{tap_ready, sym_valid, bus_ack, scan_out}) === 1'bx) begin
        if (unknown < 10) begin
          $display("four_state: %0.1f ns %0s, %0s edge: tap_ready %b sym_valid %b bus_ack %b scan_out %b",
                   $realtime, phase, edge_name, tap_ready, sym_valid, bus_ack, scan_out);
        end
        unknown = unknown + 1;
      end
      if ((^{sym_re, sym_im, sym_code, sym_index}) === 1'bx) begin
        data_unknown = data_unknown + 1;
      end
      if ((^bus_rdata) === 1'bx) begin
        rdata_unknown = rdata_unknown + 1;
      end
    end
  endtask

  // Sample the outputs just before every clock edge and at every change
  always @(negedge core_clk) if (armed) check_outputs("core_clk");
  always @(negedge fe_clk) if (armed) check_outputs("fe_clk");
  always @(negedge bus_clk) if (armed) check_outputs("bus_clk");
  always @(tap_ready or sym_valid or bus_ack or scan_out) if (armed) #0.01 check_outputs("output");

  // Hold one or more resets for the minimum length, then run idle
  task reset_and_idle(input core, input fe, input bus, input [8*24-1:0] name);
    begin
      phase = name;
      $display("four_state: %0.1f ns %0s asserted", $realtime, name);
      if (core) core_rst_n = 1'b0;
      if (fe) fe_rst_n = 1'b0;
      if (bus) bus_rst_n = 1'b0;
      #(RESET_NS);
      armed = 1'b1;
      check_outputs("reset end");
      core_rst_n = 1'b1;
      fe_rst_n = 1'b1;
      bus_rst_n = 1'b1;
      #(IDLE_NS);
      $display("four_state: %0.1f ns %0s done, %0d unknown samples so far", $realtime, name, unknown);
    end
  endtask

  // One bus read, so that bus_ack toggles
  task read_id;
    integer wait_cycles;
    begin
      @(negedge bus_clk);
      bus_req = 1'b1;
      bus_addr = 8'h00;
      wait_cycles = 0;
      @(negedge bus_clk);
      while (bus_ack !== 1'b1 && wait_cycles < 20) begin
        @(negedge bus_clk);
        wait_cycles = wait_cycles + 1;
      end
      if (bus_ack !== 1'b1) begin
        $display("four_state: %0.1f ns no bus_ack for a read of ID", $realtime);
        unknown = unknown + 1;
      end
      bus_req = 1'b0;
      #(1000.0);
    end
  endtask

  initial begin
    $display("four_state: all resets from power-on");
    reset_and_idle(1'b1, 1'b1, 1'b1, "all resets");
    read_id;
    reset_and_idle(1'b1, 1'b0, 1'b0, "core_rst_n alone");
    read_id;
    reset_and_idle(1'b0, 1'b1, 1'b0, "fe_rst_n alone");
    read_id;
    reset_and_idle(1'b0, 1'b0, 1'b1, "bus_rst_n alone");
    read_id;
    reset_and_idle(1'b1, 1'b1, 1'b1, "all resets again");
    $display("RESULT samples %0d unknown %0d data_unknown %0d rdata_unknown %0d", samples, unknown, data_unknown, rdata_unknown);
    $finish;
  end

endmodule

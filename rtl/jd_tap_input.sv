// Tap input register

module jd_tap_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         enable,

  // tap port
  input  logic         tap_valid,
  output logic         tap_ready,
  input  logic [15:0]  tap_re,
  input  logic [15:0]  tap_im,
  input  logic [3:0]   tap_index,

  // tap set to the core
  output logic         tap_set_valid,
  output logic [255:0] tap_set_re,
  output logic [255:0] tap_set_im,
  input  logic         tap_set_take,

  // status
  output logic         tap_error
);

  // Check the index of a transfer at the port
  logic       transfer;
  logic [3:0] expected;
  logic       in_order;
  logic       store;
  logic       completes;

  assign transfer = tap_valid & tap_ready;
  assign in_order = tap_index == expected;
  assign store = transfer & enable & (in_order | (tap_index == 4'd0));
  assign completes = store & (tap_index == 4'd15);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expected <= '0;
      tap_error <= 1'b0;
    end else begin
      tap_error <= transfer & enable & ~in_order;
      if (transfer) begin
        expected <= store ? tap_index + 4'd1 : 4'd0;
      end else if (!enable) begin
        expected <= '0;
      end
    end
  end

  // Stage the stored tap, then write it into its slot
  logic        stage_valid;
  logic        stage_last;
  logic [3:0]  stage_index;
  logic [15:0] stage_re;
  logic [15:0] stage_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_last <= 1'b0;
    end else begin
      stage_valid <= store;
      stage_last <= completes;
    end
  end

  always_ff @(posedge clk) begin
    if (store) begin
      stage_index <= tap_index;
      stage_re <= tap_re;
      stage_im <= tap_im;
    end
  end

  // Clock each tap only when it is written, because the register is always on
  for (genvar l = 0; l < 16; l++) begin : g_tap
    logic        tap_clk;
    logic [15:0] tap_re_q;
    logic [15:0] tap_im_q;

    jd_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_valid & (stage_index == 4'(l)) | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (tap_clk)
    );

    always_ff @(posedge tap_clk) begin
      tap_re_q <= stage_re;
      tap_im_q <= stage_im;
    end

    assign tap_set_re[16*l +: 16] = tap_re_q;
    assign tap_set_im[16*l +: 16] = tap_im_q;
  end

  // Set valid until the core takes it, port ready otherwise
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_set_valid <= 1'b0;
      tap_ready <= 1'b0;
    end else begin
      if (stage_last) begin
        tap_set_valid <= 1'b1;
      end else if (tap_set_take) begin
        tap_set_valid <= 1'b0;
      end
      if (completes) begin
        tap_ready <= 1'b0;
      end else if (!tap_set_valid || tap_set_take) begin
        tap_ready <= ~stage_last;
      end
    end
  end

endmodule

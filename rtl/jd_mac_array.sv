// Complex MAC array

module jd_mac_array
  import jd_pkg::*;
  import jd_core_pkg::*;
#(
  parameter int LANE_COUNT = LANES
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // operations as issued, three cycles ahead of the macro read data
  input  lane_op_t               issue_op [LANE_COUNT],
  input  logic [LANE_COUNT-1:0]  issue_valid,
  input  broadcast_t             issue_broadcast,
  input  logic                   pair_mode,
  input  logic [15:0]            constant,

  // read buses
  input  logic [127:0]           burst_data,
  input  logic [63:0]            mfsol_data,
  input  logic [31:0]            factor0_data,
  input  logic [31:0]            factor1_data,
  input  logic [31:0]            taps_data,
  input  logic [63:0]            pilots_data,
  input  logic [383:0]           h12_bank,
  input  logic [23:0]            pilot_chip,
  output broadcast_t             remod_broadcast,

  // pivots, read on ports 0 and 1 only
  output logic [5:0]             pivot_index [LANE_COUNT],
  input  logic [15:0]            pivot_value [LANE_COUNT],

  // results
  output logic [79:0]            accumulator [LANE_COUNT],
  output logic [LANE_COUNT-1:0]  wide_valid,
  output tag_t                   wide_tag [LANE_COUNT],
  output logic [LANE_COUNT-1:0]  solved_valid,
  output logic [31:0]            solved_value [LANE_COUNT],
  output tag_t                   solved_tag [LANE_COUNT],
  output logic [LANE_COUNT-1:0]  chain_update
);

  // Delay operations to meet the read data: one request register, three macro cycles and the
  // bus register below. The burst wrappers have no request register, and the burst read takes
  // that cycle in the register after the bank select instead.
  localparam int DELAY = 5;

  // The bus selects are decoded from the third stage, so the descriptor needs only three
  localparam int BROADCAST_DELAY = DELAY - 2;

  lane_op_t                  delay_op [DELAY][LANE_COUNT];
  logic [LANE_COUNT-1:0]     delay_valid [DELAY];
  broadcast_t                delay_broadcast [BROADCAST_DELAY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int d = 0; d < DELAY; d++) begin
        delay_valid[d] <= '0;
      end
    end else begin
      delay_valid[0] <= issue_valid;
      for (int d = 1; d < DELAY; d++) begin
        delay_valid[d] <= delay_valid[d - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    delay_op[0] <= issue_op;
    for (int d = 1; d < DELAY; d++) begin
      delay_op[d] <= delay_op[d - 1];
    end
  end

  always_ff @(posedge clk) begin
    delay_broadcast[0] <= issue_broadcast;
    for (int d = 1; d < BROADCAST_DELAY; d++) begin
      delay_broadcast[d] <= delay_broadcast[d - 1];
    end
  end

  // The remodulator takes three cycles from its request to the pilot chip
  assign remod_broadcast = delay_broadcast[0];

  // Broadcast bus
  logic [23:0]      broadcast_operand;
  logic [63:0]      broadcast_raw;
  logic [23:0]      chip;
  logic signed [12:0] chip_re;
  logic signed [12:0] chip_im;
  logic signed [15:0] edge_re;
  logic signed [15:0] edge_im;
  logic signed [17:0] clean_re;
  logic signed [17:0] clean_im;
  logic [31:0]      raw_half;

  // Decode the bus selects a cycle ahead, so that each select starts from a flop
  logic [7:0]       source_select;
  logic [15:0]      h12_select;
  logic [3:0]       chip_select;
  logic             high_half;
  logic             edge_select;

  always_ff @(posedge clk) begin
    source_select <= 8'd1 << delay_broadcast[BROADCAST_DELAY - 1].source;
    h12_select <= 16'd1 << delay_broadcast[BROADCAST_DELAY - 1].index[3:0];
    high_half <= delay_broadcast[BROADCAST_DELAY - 1].index[0];
    edge_select <= delay_broadcast[BROADCAST_DELAY - 1].edge_valid;
  end

  // Decode the bank select two cycles ahead, as the burst data arrives a cycle early
  always_ff @(posedge clk) begin
    chip_select <= 4'd1 << delay_broadcast[BROADCAST_DELAY - 2].index[1:0];
  end

  // Select the bank and register the chip
  // The banks sit in two corners of the west edge, so the select and the edge
  // subtraction get a cycle each to keep every cycle to one leg across the die.
  logic [23:0]      chip_q;

  always_comb begin
    chip = 24'd0;
    for (int i = 0; i < 4; i++) begin
      chip = chip | (burst_data[32 * i +: 24] & {24{chip_select[i]}});
    end
  end

  always_ff @(posedge clk) begin
    chip_q <= chip;
  end

  // Remove the edge term from a received chip
  always_comb begin
    chip_re = 13'($signed(chip_q[11:0]));
    chip_im = 13'($signed(chip_q[23:12]));
    edge_re = edge_select ? $signed(taps_data[15:0]) : 16'sd0;
    edge_im = edge_select ? $signed(taps_data[31:16]) : 16'sd0;
    clean_re = 18'(chip_re) - 18'(edge_re);
    clean_im = 18'(chip_im) - 18'(edge_im);
  end

  // Select the word of the raw bus
  logic             constant_source;

  assign constant_source = |source_select[3:0];

  always_comb begin
    broadcast_raw = (pilots_data & {64{source_select[BC_PILOTS_WORD]}})
                  | (mfsol_data & {64{source_select[BC_MFSOL_WORD]}})
                  | ({taps_data, taps_data} & {64{source_select[BC_TAPS_WORD]}})
                  | ({factor1_data, factor0_data} & {64{source_select[BC_FACTOR_WORD]}})
                  | ({48'd0, constant} & {64{constant_source}});
    raw_half = high_half ? broadcast_raw[63:32] : broadcast_raw[31:0];
  end

  // Select the operand
  logic [23:0]      h12_entry;
  logic             word_source;

  assign word_source = |source_select[7:4];

  always_comb begin
    h12_entry = 24'd0;
    for (int i = 0; i < 16; i++) begin
      h12_entry = h12_entry | (h12_bank[24 * i +: 24] & {24{h12_select[i]}});
    end
    broadcast_operand = (h12_entry & {24{source_select[BC_H12]}})
                      | ({saturate12(clean_im), saturate12(clean_re)} & {24{source_select[BC_CHIP]}})
                      | (pilot_chip & {24{source_select[BC_PILOT]}})
                      | ({raw_half[31:20], raw_half[15:4]} & {24{word_source}});
  end

  // Register the buses once before they fan out to the lanes
  logic [23:0]      broadcast_operand_q;
  logic [63:0]      broadcast_raw_q;
  logic [31:0]      factor0_q;
  logic [31:0]      factor1_q;
  logic [63:0]      mfsol_q;
  logic [23:0]      pilot_chip_q;

  always_ff @(posedge clk) begin
    broadcast_operand_q <= broadcast_operand;
    broadcast_raw_q <= broadcast_raw;
    factor0_q <= factor0_data;
    factor1_q <= factor1_data;
    mfsol_q <= mfsol_data;
    pilot_chip_q <= pilot_chip;
  end

  function automatic logic [11:0] saturate12(input logic signed [17:0] value);
    if (value > 18'sd2047) begin
      return 12'h7ff;
    end else if (value < -18'sd2048) begin
      return 12'h800;
    end else begin
      return value[11:0];
    end
  endfunction

  // Pairing of lanes for two-bus substitution, held in a register; the merge flag of an
  // operation selects the partner's sum, so only the register-file copy needs it
  logic pair_mode_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_mode_q <= 1'b0;
    end else begin
      pair_mode_q <= pair_mode;
    end
  end

  // Lanes
  logic [LANE_COUNT-1:0] solved_to_regfile;
  logic [4:0]            solved_address [LANE_COUNT];
  logic [LANE_COUNT-1:0] next_pivot_request;
  logic [5:0]            next_pivot_index [LANE_COUNT];
  logic [15:0]           lane_pivot_value [LANE_COUNT];
  logic [5:0]            next_shared_index;
  logic [5:0]            own_pivot_index;
  logic [5:0]            shared_pivot_index;
  logic [79:0]           next_sum [LANE_COUNT];
  logic [LANE_COUNT-1:0] substitution_write;

  // Lane 0 reads port 0; the other lanes share port 1, as every lane that finishes a
  // scaled result alongside another one uses the same pivot
  always_comb begin
    next_shared_index = next_pivot_index[1];
    for (int l = LANE_COUNT - 1; l >= 1; l--) begin
      if (next_pivot_request[l]) begin
        next_shared_index = next_pivot_index[l];
      end
    end
  end

  // Register both read indexes a cycle ahead of the accumulate stage
  always_ff @(posedge clk) begin
    own_pivot_index <= next_pivot_index[0];
    shared_pivot_index <= next_shared_index;
  end

  always_comb begin
    for (int l = 0; l < LANE_COUNT; l++) begin
      pivot_index[l] = 6'd0;
    end
    pivot_index[0] = own_pivot_index;
    pivot_index[1] = shared_pivot_index;
  end

  for (genvar lane = 0; lane < LANE_COUNT; lane++) begin : g_pivot
    if (lane == 0) begin : g_own
      assign lane_pivot_value[lane] = pivot_value[0];
    end else begin : g_shared
      assign lane_pivot_value[lane] = pivot_value[1];

      // Check that the sharing lanes agree on the pivot
      assert property (@(posedge clk) disable iff (!rst_n)
        !(next_pivot_request[lane] && next_pivot_index[lane] != next_shared_index));
    end
  end

  for (genvar lane = 0; lane < LANE_COUNT; lane++) begin : g_lane
    logic [79:0] partner_accumulator;
    logic        external_write;
    logic [4:0]  external_address;
    logic [23:0] external_data;

    // Pair lanes 0 and 1 with lanes 2 and 3 for two-bus substitution
    if (lane < 2) begin : g_merge
      // Copy the partner's substitution sum as it is written, so that the long wire between
      // the lanes ends in a flop beside the adder. The copy takes only substitution writes,
      // which keeps synthesis from merging it back into the partner's own accumulator.
      always_ff @(posedge clk) begin
        if (substitution_write[lane + 2]) begin
          partner_accumulator <= next_sum[lane + 2];
        end
      end

      assign external_write = 1'b0;
      assign external_address = 5'd0;
      assign external_data = 24'd0;
    end else if (lane < 4) begin : g_follow
      assign partner_accumulator = 80'd0;

      // Copy the partner's solved value a cycle late, which the lane's operand bypass
      // still covers, so that the long wire between the lanes starts from a flop
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          external_write <= 1'b0;
        end else begin
          external_write <= pair_mode_q & solved_to_regfile[lane - 2];
        end
      end

      always_ff @(posedge clk) begin
        external_address <= solved_address[lane - 2];
        external_data <= {solved_value[lane - 2][31:20], solved_value[lane - 2][15:4]};
      end
    end else begin : g_single
      assign partner_accumulator = 80'd0;
      assign external_write = 1'b0;
      assign external_address = 5'd0;
      assign external_data = 24'd0;
    end

    jd_mac_lane u_lane (
      .clk                 (clk),
      .rst_n               (rst_n),
      .op                  (delay_op[DELAY - 1][lane]),
      .op_valid            (delay_valid[DELAY - 1][lane]),
      .broadcast_operand   (broadcast_operand_q),
      .broadcast_raw       (broadcast_raw_q),
      .solution_data       (mfsol_q),
      .pilot_chip          (pilot_chip_q),
      .factor0_data        (factor0_q),
      .factor1_data        (factor1_q),
      .next_pivot_request  (next_pivot_request[lane]),
      .next_pivot_index    (next_pivot_index[lane]),
      .pivot_value         (lane_pivot_value[lane]),
      .partner_accumulator (partner_accumulator),
      .external_write      (external_write),
      .external_address    (external_address),
      .external_data       (external_data),
      .accumulator         (accumulator[lane]),
      .next_sum            (next_sum[lane]),
      .substitution_write  (substitution_write[lane]),
      .wide_valid          (wide_valid[lane]),
      .wide_tag            (wide_tag[lane]),
      .solved_valid        (solved_valid[lane]),
      .solved_to_regfile   (solved_to_regfile[lane]),
      .solved_address      (solved_address[lane]),
      .solved_value        (solved_value[lane]),
      .solved_tag          (solved_tag[lane]),
      .chain_update        (chain_update[lane])
    );
  end

endmodule

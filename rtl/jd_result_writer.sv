// Lane result write-back

module jd_result_writer
  import jd_pkg::*;
  import jd_core_pkg::*;
#(
  parameter int LANE_COUNT = LANES
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // lane results
  input  logic [LANE_COUNT-1:0] solved_valid,
  input  logic [31:0]           solved_value [LANE_COUNT],
  input  tag_t                  solved_tag [LANE_COUNT],
  input  logic [LANE_COUNT-1:0] wide_valid,
  input  tag_t                  wide_tag [LANE_COUNT],
  input  logic [79:0]           accumulator [LANE_COUNT],

  // matched-filter outputs to the despreader
  output logic                  chip_valid,
  output logic [31:0]           chip_value,
  output logic                  chip_field,
  output logic [8:0]            chip_word,

  // wide results
  output logic                  autocorrelation_write,
  output logic [3:0]            autocorrelation_index,
  output logic [79:0]           autocorrelation_value,
  output logic                  pivot_start,
  output logic [39:0]           pivot_argument,
  output logic [5:0]            pivot_index,

  // solutions to the slicer
  output logic                  slice_valid,
  output logic [63:0]           slice_value,
  output logic [8:0]            slice_word,

  // memory writes
  output logic                  write_valid,
  output logic [2:0]            write_destination,
  output logic [1:0]            write_select,
  output logic [8:0]            write_address,
  output logic [63:0]           write_data,
  input  logic                  solution_blocked,
  output logic [LANE_COUNT-1:0] waiting
);

  // Pass matched-filter outputs straight on
  always_comb begin
    chip_valid = 1'b0;
    chip_value = 32'd0;
    chip_field = 1'b0;
    chip_word = 9'd0;
    for (int l = 0; l < LANE_COUNT; l++) begin
      if (solved_valid[l] && solved_tag[l].destination == DEST_RESPONSE) begin
        chip_valid = 1'b1;
        chip_value = solved_value[l];
        chip_field = solved_tag[l].select[0];
        chip_word = solved_tag[l].address;
      end
    end
  end

  // Wide results go to the autocorrelation bank or the pivot unit
  always_comb begin
    autocorrelation_write = 1'b0;
    autocorrelation_index = 4'd0;
    autocorrelation_value = 80'd0;
    pivot_start = 1'b0;
    pivot_argument = 40'd0;
    pivot_index = 6'd0;
    for (int l = 0; l < LANE_COUNT; l++) begin
      if (wide_valid[l] && wide_tag[l].destination == DEST_PIVOT) begin
        pivot_start = 1'b1;
        pivot_argument = accumulator[l][39:0];
        pivot_index = wide_tag[l].address[5:0];
      end
      if (wide_valid[l] && wide_tag[l].destination == DEST_RESPONSE) begin
        autocorrelation_write = 1'b1;
        autocorrelation_index = wide_tag[l].address[3:0];
        autocorrelation_value = accumulator[l];
      end
    end
  end

  // Hold memory results until the port takes them
  logic [LANE_COUNT-1:0] pending;
  logic [31:0]           pending_value [LANE_COUNT];
  tag_t                  pending_tag [LANE_COUNT];
  logic [LANE_COUNT-1:0] taking;
  logic                  found;
  int                    chosen;

  always_comb begin
    found = 1'b0;
    chosen = 0;
    for (int l = LANE_COUNT - 1; l >= 0; l--) begin
      if (pending[l]) begin
        found = 1'b1;
        chosen = l;
      end
    end
  end

  // Write both fields of a pair together
  always_comb begin
    taking = '0;
    write_valid = found && !(solution_blocked && pending_tag[chosen].destination == DEST_MFSOL);
    write_destination = pending_tag[chosen].destination;
    write_select = pending_tag[chosen].select;
    write_address = pending_tag[chosen].address;
    write_data = {pending_value[chosen], pending_value[chosen]};
    if (write_valid) begin
      taking[chosen] = 1'b1;
      if (pending_tag[chosen].destination == DEST_MFSOL && pending_tag[chosen].select[1] && chosen + 1 < LANE_COUNT) begin
        write_data = {pending_value[chosen + 1], pending_value[chosen]};
        taking[chosen + 1] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      for (int l = 0; l < LANE_COUNT; l++) begin
        if (solved_valid[l] && solved_tag[l].destination != DEST_RESPONSE && solved_tag[l].destination != DEST_NONE) begin
          pending[l] <= 1'b1;
        end else if (taking[l]) begin
          pending[l] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANE_COUNT; l++) begin
      if (solved_valid[l]) begin
        pending_value[l] <= solved_value[l];
        pending_tag[l] <= solved_tag[l];
      end
    end
  end

  assign waiting = pending;

  // Solutions of both fields to the slicer
  assign slice_valid = write_valid & (write_destination == DEST_MFSOL) & write_select[1];
  assign slice_value = write_data;
  assign slice_word = write_address;

  // A new result must never meet an unwritten one
  for (genvar l = 0; l < LANE_COUNT; l++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n)
      !(solved_valid[l] && solved_tag[l].destination != DEST_RESPONSE && solved_tag[l].destination != DEST_NONE && pending[l] && !taking[l]));
  end

endmodule

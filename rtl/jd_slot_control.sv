// Slot start logic

module jd_slot_control (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         enable,

  // slot events
  input  logic         event_valid,
  input  logic         event_dropped,
  input  logic         event_pair,
  output logic         release_valid,
  output logic         release_pair,

  // descriptor
  input  logic         descriptor_pending,
  input  logic [15:0]  descriptor_code_mask,
  input  logic [15:0]  descriptor_modulation_mask,
  input  logic [15:0]  descriptor_scramble,
  input  logic [15:0]  descriptor_noise,
  input  logic [14:0]  descriptor_midamble_head,
  input  logic [14:0]  descriptor_midamble_tail,
  output logic         descriptor_take,

  // tap sets
  input  logic         tap_set_valid,
  output logic         tap_set_take,

  // processing
  output logic         slot_start,
  output logic [94:0]  slot_descriptor,
  input  logic         taps_consumed,
  input  logic         release_request,
  input  logic         release_request_pair,
  input  logic         processing_done,
  input  logic         output_busy,
  output logic         processing,

  // status
  output logic         slot_dropped,
  output logic         slot_unassigned,
  output logic         busy
);

  // Two slots at most: one processing, one waiting
  logic [94:0] queue [2];
  logic [1:0]  count;
  logic        head;
  logic [2:0]  taps_to_discard;
  logic        push;
  logic        pop;
  logic        flush;
  logic        discard_taps;

  // Pair each complete slot with the pending descriptor
  assign push = event_valid && !event_dropped && enable && descriptor_pending;
  assign descriptor_take = descriptor_pending && ((event_valid && (event_dropped || enable)) || !enable);
  assign slot_dropped = event_valid && event_dropped;
  assign slot_unassigned = event_valid && !event_dropped && enable && !descriptor_pending;

  // Start a slot when its taps are in and the previous output has drained
  assign slot_start = enable && (count != 2'd0) && tap_set_valid && (taps_to_discard == 3'd0) && !processing && !output_busy;
  assign pop = slot_start;
  assign flush = !enable && (count != 2'd0) && !processing;
  assign slot_descriptor = queue[head];

  always_ff @(posedge clk) begin
    if (push) begin
      queue[head ^ count[0]] <= {event_pair, descriptor_midamble_tail, descriptor_midamble_head,
                                 descriptor_noise, descriptor_scramble, descriptor_modulation_mask,
                                 descriptor_code_mask};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 2'd0;
      head <= 1'b0;
    end else begin
      count <= count + 2'(push) - 2'(pop | flush);
      if (pop | flush) begin
        head <= ~head;
      end
    end
  end

  // Discard one tap set for each dropped slot that took a descriptor, and all while disabled
  assign discard_taps = tap_set_valid && ((taps_to_discard != 3'd0) || !enable);
  assign tap_set_take = discard_taps || taps_consumed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taps_to_discard <= 3'd0;
    end else begin
      taps_to_discard <= taps_to_discard
                         + 3'(event_valid && event_dropped && descriptor_pending)
                         + 3'(flush)
                         - 3'(discard_taps && (taps_to_discard != 3'd0));
    end
  end

  // Processing runs from the start to the end of pass 2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      processing <= 1'b0;
    end else if (slot_start) begin
      processing <= 1'b1;
    end else if (processing_done) begin
      processing <= 1'b0;
    end
  end

  // Release banks of unassigned, flushed and finished slots, one per cycle
  logic        release_waiting;
  logic        release_waiting_pair;
  logic        immediate;
  logic        immediate_pair;

  always_comb begin
    immediate = event_valid && !event_dropped && !(enable && descriptor_pending);
    immediate_pair = event_pair;
    if (flush) begin
      immediate = 1'b1;
      immediate_pair = queue[head][94];
    end
  end

  // Hold a finished slot's release while an immediate one uses the port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_waiting <= 1'b0;
      release_waiting_pair <= 1'b0;
    end else if (immediate || release_waiting) begin
      if (release_request) begin
        release_waiting <= 1'b1;
        release_waiting_pair <= release_request_pair;
      end else if (!immediate) begin
        release_waiting <= 1'b0;
      end
    end
  end

  always_comb begin
    release_valid = immediate || release_waiting || release_request;
    if (immediate) begin
      release_pair = immediate_pair;
    end else if (release_waiting) begin
      release_pair = release_waiting_pair;
    end else begin
      release_pair = release_request_pair;
    end
  end

  assign busy = processing || (count != 2'd0) || output_busy;

endmodule

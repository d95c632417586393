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
  logic [3:0]  owed_count;
  logic [7:0]  owed_use;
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
  assign slot_start = enable && (count != 2'd0) && tap_set_valid && (owed_count != 4'd0) && owed_use[0] && !processing && !output_busy;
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

  // Tap sets arrive in slot order, so each goes to the oldest event still owed one: an assigned
  // slot uses it, a dropped slot whose descriptor was taken discards it. A disable forgets every
  // owed tap set, since pairing starts again at tap index 0 after the restart.
  logic        owe_use;
  logic        owe_discard;
  logic        owed_pop;

  assign owe_use = push;
  assign owe_discard = event_valid && event_dropped && descriptor_pending;
  assign discard_taps = tap_set_valid && (!enable || ((owed_count != 4'd0) && !owed_use[0]));
  assign tap_set_take = discard_taps || taps_consumed;
  assign owed_pop = tap_set_take && (owed_count != 4'd0);

  logic [7:0]  owed_shifted;
  logic [3:0]  owed_remaining;
  logic [7:0]  owed_next;

  always_comb begin
    owed_shifted = owed_pop ? {1'b0, owed_use[7:1]} : owed_use;
    owed_remaining = owed_pop ? owed_count - 4'd1 : owed_count;
    owed_next = owed_shifted;
    if (owe_use || owe_discard) begin
      owed_next[owed_remaining[2:0]] = owe_use;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owed_count <= 4'd0;
      owed_use <= 8'd0;
    end else if (!enable) begin
      owed_count <= 4'd0;
      owed_use <= 8'd0;
    end else begin
      owed_use <= owed_next;
      owed_count <= owed_remaining + 4'(owe_use || owe_discard);
    end
  end

  // At most eight tap sets can be owed
  assert property (@(posedge clk) disable iff (!rst_n) !((owe_use || owe_discard) && owed_remaining == 4'd8));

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

  // Release banks of unassigned, flushed and finished slots, one per cycle.
  // An event, a flush and a finished slot can meet in one cycle, each on
  // another pair, so every pair keeps its own owed bit until the port takes it.
  logic        release_event;
  logic [1:0]  release_new;
  logic [1:0]  release_owed;
  logic [1:0]  release_all;

  assign release_event = event_valid && !event_dropped && !(enable && descriptor_pending);

  always_comb begin
    release_new = 2'b00;
    if (release_event) begin
      release_new[event_pair] = 1'b1;
    end
    if (flush) begin
      release_new[queue[head][94]] = 1'b1;
    end
    if (release_request) begin
      release_new[release_request_pair] = 1'b1;
    end
  end

  assign release_all = release_owed | release_new;
  assign release_valid = release_all != 2'b00;
  assign release_pair = !release_all[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_owed <= 2'b00;
    end else begin
      release_owed <= release_all & ~(2'b01 << release_pair);
    end
  end

  assign busy = processing || (count != 2'd0) || output_busy;

endmodule

// Core ends of the crossings

module jd_core_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        status_rst_n,
  input  logic        scan_en,

  // enable level from the bus domain
  input  logic        enable_async,
  output logic        enable,

  // slot event from the front-end domain
  input  logic        event_toggle,
  input  logic        event_dropped_held,
  input  logic        event_overrun_held,
  input  logic        event_framing_held,
  input  logic        event_pair_held,
  output logic        event_valid,
  output logic        event_dropped,
  output logic        event_pair,

  // bank pair release to the front-end domain
  input  logic        release_valid,
  input  logic        release_pair,
  output logic [1:0]  release_toggle,

  // descriptor from the bus domain
  input  logic        commit_toggle,
  input  logic [15:0] held_code_mask,
  input  logic [15:0] held_modulation_mask,
  input  logic [15:0] held_scramble,
  input  logic [15:0] held_noise,
  input  logic [14:0] held_midamble_head,
  input  logic [14:0] held_midamble_tail,
  output logic        descriptor_pending,
  output logic [15:0] descriptor_code_mask,
  output logic [15:0] descriptor_modulation_mask,
  output logic [15:0] descriptor_scramble,
  output logic [15:0] descriptor_noise,
  output logic [14:0] descriptor_midamble_head,
  output logic [14:0] descriptor_midamble_tail,
  input  logic        descriptor_take,
  output logic        taken_toggle,

  // status sources in the core domain
  input  logic        slot_done,
  input  logic        slot_dropped,
  input  logic        slot_unassigned,
  input  logic        busy,
  input  logic        tap_error,

  // status to the bus domain, held and qualified by the toggle
  output logic        status_toggle,
  output logic [3:0]  status_done,
  output logic [3:0]  status_dropped,
  output logic [3:0]  status_unassigned,
  output logic        status_busy,
  output logic        status_enabled,
  output logic        status_overrun,
  output logic        status_tap_error,
  output logic        status_frame_error
);

  // Keep each status update this many cycles apart, longer than three bus_clk
  // cycles plus the crossing bound, so that the bus side captures it held.
  localparam int UPDATE_SPACING = 16;

  // ENABLED waits this long after the enable level settles, which covers the
  // front-end synchronizer (three fe_clk cycles are 98 ns).
  localparam int ENABLED_DELAY = 15;

  // Crossing ends
  logic event_sync;
  logic event_seen;
  logic commit_sync;
  logic commit_seen;

  jd_sync u_enable_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (enable_async),
    .sync_out (enable)
  );

  // The slot event end and the status path keep the bus reset only, so that
  // a drop or a status event sent before a partner reset still reaches the
  // kept counters and sticky bits.
  jd_sync u_event_sync (
    .clk      (clk),
    .rst_n    (status_rst_n),
    .async_in (event_toggle),
    .sync_out (event_sync)
  );

  jd_sync u_commit_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (commit_toggle),
    .sync_out (commit_sync)
  );

  // Slot event, flags captured with the toggle edge
  logic event_overrun;
  logic event_framing;

  always_ff @(posedge clk or negedge status_rst_n) begin
    if (!status_rst_n) begin
      event_seen <= 1'b0;
      event_valid <= 1'b0;
      event_dropped <= 1'b0;
      event_overrun <= 1'b0;
      event_framing <= 1'b0;
      event_pair <= 1'b0;
    end else begin
      event_seen <= event_sync;
      event_valid <= event_sync ^ event_seen;
      if (event_sync ^ event_seen) begin
        event_dropped <= event_dropped_held;
        event_overrun <= event_overrun_held;
        event_framing <= event_framing_held;
        event_pair <= event_pair_held;
      end
    end
  end

  // Bank pair release, one toggle per pair
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_toggle <= '0;
    end else if (release_valid) begin
      release_toggle[release_pair] <= ~release_toggle[release_pair];
    end
  end

  // Descriptor capture and take
  logic commit;

  assign commit = commit_sync ^ commit_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_seen <= 1'b0;
      descriptor_pending <= 1'b0;
      taken_toggle <= 1'b0;
    end else begin
      commit_seen <= commit_sync;
      if (commit) begin
        descriptor_pending <= 1'b1;
      end else if (descriptor_take) begin
        descriptor_pending <= 1'b0;
        taken_toggle <= ~taken_toggle;
      end
    end
  end

  // Clock the descriptor copy only at a commit
  logic descriptor_clk;

  jd_clock_gate u_descriptor_gate (
    .clk         (clk),
    .enable      (commit | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk or negedge rst_n) begin
    if (!rst_n) begin
      descriptor_code_mask <= '0;
      descriptor_modulation_mask <= '0;
      descriptor_scramble <= '0;
      descriptor_noise <= '0;
      descriptor_midamble_head <= '0;
      descriptor_midamble_tail <= '0;
    end else begin
      descriptor_code_mask <= held_code_mask;
      descriptor_modulation_mask <= held_modulation_mask;
      descriptor_scramble <= held_scramble;
      descriptor_noise <= held_noise;
      descriptor_midamble_head <= held_midamble_head;
      descriptor_midamble_tail <= held_midamble_tail;
    end
  end

  // ENABLED once the enable level has been stable long enough
  logic [3:0] enabled_count;
  logic       enabled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enabled_count <= '0;
      enabled <= 1'b0;
    end else if (enable == enabled) begin
      enabled_count <= '0;
    end else if (enabled_count == 4'(ENABLED_DELAY)) begin
      enabled_count <= '0;
      enabled <= enable;
    end else begin
      enabled_count <= enabled_count + 4'd1;
    end
  end

  // Sample the core's status sources in registers that a core reset clears
  logic [4:0] source;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      source <= '0;
    end else begin
      source <= {slot_done, slot_unassigned, tap_error, busy, enabled};
    end
  end

  // Take them into the status path through two stages of its own. A core
  // reset clears the sources at any time in the cycle, so a register here
  // that sampled core logic directly could take half an update or go
  // metastable. Each source falls only, and only the first stage sees it.
  logic [4:0] source_sync;
  logic       done_seen;
  logic       unassigned_seen;
  logic       tap_error_sync;
  logic       busy_sync;
  logic       enabled_sync;

  jd_sync #(.WIDTH(5)) u_source_sync (
    .clk      (clk),
    .rst_n    (status_rst_n),
    .async_in (source),
    .sync_out (source_sync)
  );

  assign {done_seen, unassigned_seen, tap_error_sync, busy_sync, enabled_sync} = source_sync;

  // Status accumulators
  logic [3:0] done_count;
  logic [3:0] dropped_count;
  logic [3:0] unassigned_count;
  logic       overrun_seen;
  logic       tap_error_seen;
  logic       frame_error_seen;
  logic [4:0] spacing;
  logic       changed;
  logic       send;

  assign changed = (done_count != 0) | (dropped_count != 0) | (unassigned_count != 0)
                 | overrun_seen | tap_error_seen | frame_error_seen
                 | (busy_sync != status_busy) | (enabled_sync != status_enabled);
  assign send = changed & (spacing == 0);

  // Count events, starting again after each send
  always_ff @(posedge clk or negedge status_rst_n) begin
    if (!status_rst_n) begin
      done_count <= '0;
      dropped_count <= '0;
      unassigned_count <= '0;
      overrun_seen <= 1'b0;
      tap_error_seen <= 1'b0;
      frame_error_seen <= 1'b0;
    end else begin
      done_count <= (send ? 4'd0 : done_count) + 4'(done_seen);
      dropped_count <= (send ? 4'd0 : dropped_count) + 4'(slot_dropped);
      unassigned_count <= (send ? 4'd0 : unassigned_count) + 4'(unassigned_seen);
      overrun_seen <= (overrun_seen & ~send) | (event_valid & event_overrun);
      tap_error_seen <= (tap_error_seen & ~send) | tap_error_sync;
      frame_error_seen <= (frame_error_seen & ~send) | (event_valid & event_framing);
    end
  end

  // Send the held status and hold it for the spacing
  always_ff @(posedge clk or negedge status_rst_n) begin
    if (!status_rst_n) begin
      spacing <= '0;
      status_toggle <= 1'b0;
      status_done <= '0;
      status_dropped <= '0;
      status_unassigned <= '0;
      status_busy <= 1'b0;
      status_enabled <= 1'b0;
      status_overrun <= 1'b0;
      status_tap_error <= 1'b0;
      status_frame_error <= 1'b0;
    end else if (send) begin
      spacing <= 5'(UPDATE_SPACING - 1);
      status_toggle <= ~status_toggle;
      status_done <= done_count;
      status_dropped <= dropped_count;
      status_unassigned <= unassigned_count;
      status_busy <= busy_sync;
      status_enabled <= enabled_sync;
      status_overrun <= overrun_seen;
      status_tap_error <= tap_error_seen;
      status_frame_error <= frame_error_seen;
    end else if (spacing != 0) begin
      spacing <= spacing - 5'd1;
    end
  end

endmodule

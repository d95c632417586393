// Sample ingest

module jd_ingest (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        status_rst_n,

  // control from the bus domain
  input  logic        enable,

  // samples in
  input  logic        smp_valid,
  input  logic [11:0] smp_i,
  input  logic [11:0] smp_q,
  input  logic        smp_slot_mark,
  input  logic        smp_field_mark,

  // burst buffer write side
  output logic [3:0]  burst_write_enable,
  output logic [8:0]  burst_write_address,
  output logic [31:0] burst_write_data,

  // slot event to the core domain
  output logic        event_toggle,
  output logic        event_dropped,
  output logic        event_overrun,
  output logic        event_framing,
  output logic        event_pair,

  // bank pair release from the core domain
  input  logic [1:0]  release_toggle
);

  localparam int LAST_CHIP = jd_pkg::CHIPS_PER_SLOT - 1;
  localparam int FIELD2_CHIP = jd_pkg::FIELD2_OFFSET;

  // Crossing ends
  logic       enable_sync;
  logic [1:0] release_sync;
  logic [1:0] release_seen;

  jd_sync u_enable_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (enable),
    .sync_out (enable_sync)
  );

  jd_sync #(.WIDTH(2)) u_release_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (release_toggle),
    .sync_out (release_sync)
  );

  // Input register
  logic        input_valid;
  logic [11:0] input_i;
  logic [11:0] input_q;
  logic        input_slot_mark;
  logic        input_field_mark;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= smp_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_i <= smp_i;
    input_q <= smp_q;
    input_slot_mark <= smp_slot_mark;
    input_field_mark <= smp_field_mark;
  end

  // Slot state
  logic       in_slot;
  logic [9:0] chip;
  logic       pair;
  logic       dropping;
  logic       drop_overrun;
  logic       drop_framing;
  logic [1:0] pair_busy;

  // Decode the chip in the input register
  logic       slot_start;
  logic       slot_chip;
  logic       early_mark;
  logic       field_error;
  logic       last_chip;
  logic       start_pair;
  logic       start_overrun;
  logic [1:0] released;

  assign slot_start = enable_sync & input_valid & input_slot_mark;
  assign slot_chip = enable_sync & input_valid & ~input_slot_mark & in_slot;
  assign early_mark = slot_start & in_slot;
  assign field_error = slot_chip & (input_field_mark ^ (chip == 10'(FIELD2_CHIP)));
  assign last_chip = slot_chip & (chip == 10'(LAST_CHIP));
  assign released = release_sync ^ release_seen;

  // Pick a free pair at the slot mark, pair 0 first
  assign start_pair = pair_busy[0];
  assign start_overrun = pair_busy[0] & pair_busy[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_slot <= 1'b0;
      chip <= '0;
      pair <= 1'b0;
      dropping <= 1'b0;
      drop_overrun <= 1'b0;
      drop_framing <= 1'b0;
    end else if (!enable_sync) begin
      in_slot <= 1'b0;
    end else if (slot_start) begin
      in_slot <= 1'b1;
      chip <= 10'd1;
      pair <= start_pair;
      dropping <= start_overrun;
      drop_overrun <= start_overrun;
      drop_framing <= 1'b0;
    end else if (slot_chip) begin
      chip <= chip + 10'd1;
      if (field_error) begin
        dropping <= 1'b1;
        drop_framing <= 1'b1;
      end
      if (last_chip) begin
        in_slot <= 1'b0;
      end
    end
  end

  // Bank pair ownership
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_seen <= '0;
      pair_busy <= '0;
    end else begin
      release_seen <= release_sync;
      for (int p = 0; p < 2; p++) begin
        if (last_chip && !dropping && !field_error && pair == p[0]) begin
          pair_busy[p] <= 1'b1;
        end else if (released[p]) begin
          pair_busy[p] <= 1'b0;
        end
      end
    end
  end

  // Write the chip, even chips to the first macro of the pair
  logic       write_now;
  logic       write_pair;
  logic [9:0] write_chip;

  assign write_now = (slot_start & ~start_overrun) | (slot_chip & ~dropping & ~field_error);
  assign write_pair = slot_start ? start_pair : pair;
  assign write_chip = slot_start ? 10'd0 : chip;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_write_enable <= '0;
    end else begin
      burst_write_enable <= '0;
      if (write_now) begin
        burst_write_enable[{write_pair, write_chip[0]}] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_now) begin
      burst_write_address <= write_chip[9:1];
      burst_write_data <= {8'b0, input_q, input_i};
    end
  end

  // Slot event request
  logic       request_valid;
  logic [3:0] request_flags;

  assign request_valid = early_mark | last_chip;

  always_comb begin
    if (early_mark) begin
      request_flags = {1'b1, drop_overrun, 1'b1, pair};
    end else begin
      request_flags = {dropping | field_error, drop_overrun, drop_framing | field_error, pair};
    end
  end

  // Delay every event until the last chip of a slot is in the macro.
  // Three stages cover the wrapper register and the macro write edge. The
  // event path from here on keeps the bus reset only, so that a drop sent
  // before a partner reset still reaches the core's status counts.
  logic [2:0] delay_valid;
  logic [3:0] delay_flags [3];

  always_ff @(posedge clk or negedge status_rst_n) begin
    if (!status_rst_n) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[1:0], request_valid};
    end
  end

  always_ff @(posedge clk) begin
    delay_flags[0] <= request_flags;
    delay_flags[1] <= delay_flags[0];
    delay_flags[2] <= delay_flags[1];
  end

  // Space events two cycles apart so that the core captures the held flags.
  // A third event in a row, only possible with slot marks on consecutive chips,
  // merges its flags into the waiting one.
  logic       hold_valid;
  logic [3:0] hold_flags;
  logic       sent_last_cycle;
  logic       send;
  logic [3:0] send_flags;
  logic       arriving;

  assign arriving = delay_valid[2];
  assign send = (hold_valid | arriving) & ~sent_last_cycle;
  assign send_flags = hold_valid ? hold_flags : delay_flags[2];

  always_ff @(posedge clk or negedge status_rst_n) begin
    if (!status_rst_n) begin
      hold_valid <= 1'b0;
      hold_flags <= '0;
      sent_last_cycle <= 1'b0;
    end else begin
      sent_last_cycle <= send;
      if (send) begin
        hold_valid <= hold_valid & arriving;
        hold_flags <= delay_flags[2];
      end else if (arriving) begin
        hold_valid <= 1'b1;
        hold_flags <= hold_valid ? (hold_flags | delay_flags[2]) : delay_flags[2];
      end
    end
  end

  // Held event registers
  always_ff @(posedge clk or negedge status_rst_n) begin
    if (!status_rst_n) begin
      event_toggle <= 1'b0;
      event_dropped <= 1'b0;
      event_overrun <= 1'b0;
      event_framing <= 1'b0;
      event_pair <= 1'b0;
    end else if (send) begin
      event_toggle <= ~event_toggle;
      event_dropped <= send_flags[3];
      event_overrun <= send_flags[2];
      event_framing <= send_flags[1];
      event_pair <= send_flags[0];
    end
  end

endmodule
